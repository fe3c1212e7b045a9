# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a 32-bit word and other sizes get ERROR, so the byte address bits are not read; NONSEQ and SEQ are served alike, so only htrans[1] (a transfer or not) is read"

# DECKS
# The kit's extra DRC rules ran on this top's GDS at run t17 with no marker and took 2 h 42 min
# of a 2 h 48 min run. They stay on for the quadrant, and the top leaves them out as a release
# of over 10,000 cells does.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["por_n"]
modes = ["func"]
reason = "power-on reset, asserted at any time and released through a two-flop synchronizer in each of the seven domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_*.req"]
reason = "request toggles of the command, commit and snapshot crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_*.ack"]
reason = "acknowledge toggles back to the requesting side"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_*.hold"]
reason = "held data, sampled only when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout.u_fifo.wr_gray", "u_readout.u_fifo.rd_gray"]
reason = "readout FIFO pointers in Gray code"

[[crossing]]
scheme = "other"
from = ["por_n"]
modes = ["shift"]
reason = "in shift scan_mode holds every synchronizer output released, so por_n only clears the synchronizer flops"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# GOALS

[[goal]]
figure = "clock_latency_ns"
max = 5.1

[[goal]]
figure = "clock_skew_ns"
max = 0.7
