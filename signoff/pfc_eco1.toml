include = ["signoff/pfc.common.toml", "signoff/pfc_eco1.except.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/pfc/results/asap7/pfc/base/1_2_yosys.v"
odb = "build/pfc/results/asap7/pfc/eco1/6_final.odb"
gds = "build/pfc/results/asap7/pfc/eco1/6_final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/pfc/results/asap7/pfc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "PF_LIMIT is added as an ECO on release 1.4's routed block, so its ports, pins, outline, placement and clock tree stay as they were"
# The cells that the ECO adds and removes are listed by name in signoff/pfc_eco1.except.toml, which make eco1
# writes from the start and final databases.

# ECO TARGETS
# The planner's estimate on release 1.4's database (scripts/eco_cones.py, runs/eco1.rst): 552 cells copied from
# the patched netlist and 336 left dead. Added and removed cells may reach twice that, hold and slew repair
# included, and no start cell may move.
[[goal]]
figure = "cells_added"
max = 1104

[[goal]]
figure = "cells_removed"
max = 672

[[goal]]
figure = "cells_moved"
max = 0

# The build routes again the changed nets and those of every cell within 1 um of a new one: 9,150 nets on
# release 1.4's database. The hold repair and the router's own moves may reach as many again.
[[goal]]
figure = "nets_rerouted"
max = 18300
