include = "signoff/ccr_quadrant.limits.toml"
design = "designs/ccr_quadrant.json"

[files]
synth = "build/ccr_quadrant/synth/ccr_quadrant.v"
def = "build/ccr_quadrant/final/ccr_quadrant.def"
gds = "build/ccr_quadrant/final/ccr_quadrant.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccr_quadrant.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/ccr_quadrant_shift.sdc"]
vars = { SCAN_EN = "1" }

# PORT BUDGETS
[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.4, 3.8]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["gclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to the partition's scan port group; the root gate and the reset synchronizer that it forces sit at the top, so nothing inside the quadrant reads it"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER AND GOALS
[power]
mode = "func"
workload = "test=workload"

[[goal]]
figure = "utilisation_pct"
min = 50.0
max = 54.0
