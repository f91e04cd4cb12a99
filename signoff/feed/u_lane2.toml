# ============================================================================
# u_lane2.toml: lane drop fed at the top's straps over u_lane2
# ============================================================================

include = ["signoff/lzd_lane.toml", "signoff/feed/u_lane2.sources.toml"]
