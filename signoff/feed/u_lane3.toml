# ============================================================================
# u_lane3.toml: lane drop fed at the top's straps over u_lane3
# ============================================================================

include = ["signoff/lzd_lane.toml", "signoff/feed/u_lane3.sources.toml"]
