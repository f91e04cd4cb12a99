# ============================================================================
# u_lane1.toml: lane drop fed at the top's straps over u_lane1
# ============================================================================

include = ["signoff/lzd_lane.toml", "signoff/feed/u_lane1.sources.toml"]
