# ============================================================================
# u_lane0.toml: lane drop fed at the top's straps over u_lane0
# ============================================================================

include = ["signoff/lzd_lane.toml", "signoff/feed/u_lane0.sources.toml"]
