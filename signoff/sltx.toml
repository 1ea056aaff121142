# ============================================================================
# sltx.toml  Sign-off configuration of the SLTX block
# ============================================================================

include = "signoff/sltx.limits.toml"
design  = "design.json"

[[macro]]
name = "fakeram_256x64"
