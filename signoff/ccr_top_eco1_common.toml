# ECO OF THE RELEASED TOP
# The start is release 1.2's top as make rebuilds it, which is checked against the release's
# checksums before the ECO stage runs.
[frozen]
start = "build/ccr_top/final/ccr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own goals, from the change's netlist difference: the patched RTL synthesized whole
# has 55 cells more than the released RTL, and repair may add a fifth to that. Every released
# cell stays as it was. The changed logic has 87 nets, and the router may move about one
# neighbour for each.
[[goal]]
figure = "cells_added"
max = 66

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 174
