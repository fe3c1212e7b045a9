# ECO OF THE RELEASED TOP
# The start is release 1.4's top as make rebuilds it, which is checked against the release's
# checksums before the ECO stage runs. The change is metal-only: every cell and every base layer
# stays, and so do Metal5, both top metals and their vias.
[frozen]
start = "build/ccr_top/final/ccr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]

# The ECO's own goals. No cell is added, removed, resized or moved. The nets that the change
# routes are those of its net list (plan, Release 1.5): 54 new nets, 33 released nets that
# gain or lose a pin and lie within Metal1 to Metal4, the 35 tie nets of the seven clusters
# that it uses, and 6 released nets with wire above Metal4 that gain a branch, 128 in all.
[[goal]]
figure = "cells_added"
max = 0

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
max = 128
