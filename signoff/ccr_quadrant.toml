include = ["signoff/ccr_quadrant.limits.toml", "signoff/ccr_quadrant_common.toml"]
design = "designs/ccr_quadrant.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccr_quadrant.sdc"]
vars = { SCAN_EN = "0", CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/ccr_quadrant_shift.sdc"]
vars = { SCAN_EN = "1", CORE_PERIOD = "7.5" }
