# ============================================================================
# scrx_eco1.toml : sign-off configuration of ECO 1 on the top
# ============================================================================

include = ["signoff/scrx.limits.toml", "signoff/scrx_common.toml"]
design = "eco/eco1.json"
patience = 4

# The routed lane's views of release 1.0, the released top's flow results
# (its copy of the register file abstract) and the ECO's results
[vars]
lane_views = "build/lane/abstract"
top = "build/top"
eco = "build/eco1"

# The patched RTL synthesized, and the layout after the ECO
[files]
synth = "$eco/synth/scrx.v"
def = "$eco/final/scrx.def"
gds = "$eco/final/scrx.gds"

# The start is the final database of release 1.0, after its own ECO rounds
[frozen]
start = "build/top/final/scrx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.0 has filler and decap cells in every free site and no spare cells, so the ECO removes them, places the new gates and fills again; every base cell keeps its place, and the fill is not a cell of the placement check"

# Goals of the ECO plan (ECO 1 Plan, section 4): the edit adds 408 cells and
# touches 710 nets, and the rounds that mend limits and hold may add a few
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 760
