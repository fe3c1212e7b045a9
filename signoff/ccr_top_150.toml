include = ["signoff/ccr_top_150.limits.toml", "signoff/ccr_top_common.toml"]
# Release 1.7: the sources with release 1.5's and 1.7's patches, and the bench's twelve runs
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
# The levels check reads this grade's quadrant run. Without the report it would take the
# quadrant run of either grade that finished last.
[[macro]]
name = "ccr_quadrant"
lef = "build/ccr_quadrant/views/ccr_quadrant.lef"
gds = "build/ccr_quadrant/final/ccr_quadrant.gds"
lib = { slow = "build/ccr_quadrant/views/ccr_quadrant_slow.lib", typical = "build/ccr_quadrant/views/ccr_quadrant_typ.lib", fast = "build/ccr_quadrant/views/ccr_quadrant_fast.lib" }
report = "build/signoff/ccr_quadrant_150/report.json"

# FILES
[files]
synth = "build/ccr_top/synth/ccr_top.v"
def = "build/ccr_top/final/ccr_top.def"
gds = "build/ccr_top/final/ccr_top.gds"

# POWER
[power]
mode = "func"
# The workload run, named as sign-off names it with the patched copy's cases
workload = "test=workload,cases=cases"
