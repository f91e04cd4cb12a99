# ============================================================================
# u_transposer.toml: transposer drop fed at the top's straps over it
# ============================================================================

include = ["signoff/lzd_transposer.toml", "signoff/feed/u_transposer.sources.toml"]
