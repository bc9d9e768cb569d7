# ============================================================================
# scrx.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/scrx.limits.toml", "signoff/scrx_common.toml"]
design = "design.json"
patience = 4

# The routed lane's views (continuous integration gives the placed lane's)
# and the results of the top flow (-D top=FOLDER judges a copy of them)
[vars]
lane_views = "build/lane/abstract"
top = "build/top"

# Results of the top flow
[files]
synth = "$top/synth/scrx.v"
def = "$top/final/scrx.def"
gds = "$top/final/scrx.gds"
