include = ["signoff/ccr_top_2x2_150.limits.toml", "signoff/ccr_top_common.toml"]
# The derivative: the same sources and bench as the 1x4 top, in the 2x2 outline
design = "designs/ccr_top_crossings_150.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccr_top.sdc"]
vars = { SCAN_EN = "0", CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/ccr_top_shift.sdc"]
vars = { SCAN_EN = "1", CORE_PERIOD = "6.667" }

# QUADRANT
# Release 1.4's quadrant, judged by this grade's quadrant run, placed R0 in the north row and
# mirrored about the x axis in the south row.
[[macro]]
name = "ccr_quadrant"
lef = "build/ccr_quadrant/views/ccr_quadrant.lef"
gds = "build/ccr_quadrant/final/ccr_quadrant.gds"
lib = { slow = "build/ccr_quadrant/views/ccr_quadrant_slow.lib", typical = "build/ccr_quadrant/views/ccr_quadrant_typ.lib", fast = "build/ccr_quadrant/views/ccr_quadrant_fast.lib" }
report = "build/signoff/ccr_quadrant_150/report.json"

# The patched RTL synthesized whole, and the derivative's layout
[files]
synth = "build/2x2/ccr_top/synth/ccr_top.v"
def = "build/2x2/ccr_top/final/ccr_top.def"
gds = "build/2x2/ccr_top/final/ccr_top.gds"

# POWER
# The workload run, named as sign-off names it with the patched copy's cases
[power]
mode = "func"
workload = "test=workload,cases=cases"
