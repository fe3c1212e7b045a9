Firebrick-CCR implementation plan
=================================

Firebrick-CCR histograms photon coincidences for a 16-zone SPAD ranging sensor in IHP
SG13G2 at 133 MHz. Four identical quadrant partitions of four zones each take the 128
event channels of the TDC front end on the north edge. A strip of shared logic along the
south edge sets each frame's coincidence window, dumps the histograms to the readout
neighbour and holds the AHB-Lite registers. The block has about 81,000 cells and 18
two-port 256x32 SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um each).
What is seen at the ports and registers is specified in the interface note (Firebrick-CCR
interface); this note gives the structure, the budgets and the floorplan behind it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
   * - partition
     - ccr_quadrant
     - u_quad0 to u_quad3
     - 17,000 each
     - 4, one a zone
   * - top
     - ccr_top
     - one
     - 13,000 of its own
     - 2, the readout FIFO

The quadrant holds four zones (ccr_zone, u_zone0 to u_zone3) and ccr_quad_dump, which reads
two zones side by side for the dump and serves the serial status bus. A zone holds:

* ccr_coinc, the coincidence unit, which compares each event with its neighbours' events of
  the same and the previous cycle, three comparisons a pair;
* ccr_upd_queue, the four-entry update queue with its drop count;
* ccr_hist, the read-modify-write pipeline on the zone's SRAM, with the clear and dump port;
* ccr_zone_stats, the singles and drop counters.

The top holds ccr_ahb_slave (hclk), ccr_ctrl (quadrant controller and frame sequencer),
ccr_rate_est (background-rate estimator) and ccr_readout (dump sequencer on clk_core,
dual-clock FIFO on two SRAMs, stream on clk_rd). SRAMs, clock gates, clock muxes and
synchronizers sit behind the wrappers ccr_sram_2p, ccr_clk_gate, ccr_clk_mux, ccr_sync and
ccr_rst_sync.

The sizing parameter is NEIGHBOR_PAIRS (6 to 16). The count of an event is taken over its
neighbours' events only, so the highest count is twice the number of neighbours. From 8
pairs up the pairs form a ring and k = 4 is reachable for every SPAD. The requirements
planned 10 pairs and left the figure to the first synthesis. At 10 pairs the quadrant
synthesized to 19,139 cells, 13% over the 17,000 of the estimate, and the placed quadrant
reached 52.6% utilization before its clock tree and hold repair, above the 52% target. We
set NEIGHBOR_PAIRS to 8, the ring, which is the count nearest 17,000 cells (the runs table
in runs/ has both figures) and still reaches k = 4 at every SPAD.

Histogram pipeline
------------------

The SRAM's clock-to-output is about 5.3 ns at the slow corner, so the read data of port A
is registered next to the macro pins. The increment stage then runs from that register
through the saturating 16-bit incrementer and the forwarding mux to the data pins of
port B in one cycle, so that an update never waits. The write of the cycle before and the
write two cycles before are held in a two-entry shift of (word, data). A read whose word
matches one of them takes the newer forwarded data instead of the SRAM's, which covers
back-to-back and one-apart hits and the undefined read of a word that port B writes in the
same cycle. Clears from CLEAR and from the dump enter the same shift with zero data, so no
stale word survives a frame's readout gap.

Frames, dump and restart budgets
--------------------------------

The dump starts 16 clk_core cycles after the frame's end, once every queue and pipeline
has drained. Its first beat reaches the stream about 20 clk_rd cycles after the frame's
end (16 clk_core cycles, four cycles of quadrant read latency, the FIFO write, two
synchronizer stages of the Gray pointer, the SRAM read and the output register). The
write side delivers up to 1.33 beats per clk_rd cycle, so the FIFO does not run dry and the
2,049 beats follow one a cycle. The last beat is therefore accepted about 2,070 clk_rd
cycles after the frame's end, against the specification's 2,100.

A restart is counted from the end of the AHB write that requests it:

.. list-table::
   :header-rows: 1

   * - step
     - clk_core cycles
   * - staging in hclk (five hclk cycles, so that an hresetn assertion in the three cycles after the write, seen through a two-flop synchronizer, can cancel it)
     - 13
   * - toggle synchronizer and decode
     - 4
   * - STOP (root gate off)
     - 2
   * - RESET (reset asserted, gate on)
     - 4
   * - release through the gclk_q synchronizer and distribution
     - 3
   * - CLEAR, two ports, 256 words
     - 128
   * - entry into RUN
     - 2
   * - total
     - about 156, against 270

A single-port clear would take 256 cycles and miss the target alone, so CLEAR writes even
words through port A and odd words through port B.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - insertion
     - skew
   * - clk_core
     - port clk_core
     - 7.5 ns
     - 0.2 / 0.05 ns
     - at most 5.1 ns to every sink
     - 0.7 ns over clk_core and every gclk_q
   * - gclk_q0 to gclk_q3
     - generated at each root gate output, divide by 1
     - 7.5 ns
     - 0.2 / 0.05 ns
     - included above
     - included above
   * - hclk
     - port hclk, through the test clock mux
     - 20 ns
     - 0.5 / 0.05 ns
     - none stated
     - 0.6 ns
   * - clk_rd
     - port clk_rd, through the test clock mux
     - 10 ns
     - 0.3 / 0.05 ns
     - at most 2.7 ns
     - 0.6 ns

The clk_core insertion budget is 0.7 ns shared ahead of the first split, 1.0 ns of trunk
and root gate, and 2.2 ns inside a quadrant, about 3.9 ns nominal and 4.1 ns with the 5%
late derate, against 5.1 ns. Skew is measured at the slow corner with the 5% derates and
common-path credit. Two sinks share only the first 0.7 ns, so about 3.2 ns of their
latency is unshared, and the derates add 0.05 x 3.2 ns on each side, about 0.32 ns. The
nominal spread must therefore stay within 0.35 ns, of which 0.2 ns is inside a quadrant and
0.15 ns between the quadrant pins and the south-strip sinks. The fanout limit of 8 of the
cell library applies to clock nets too.

As built, the split differs from this budget. The quadrant's own tree is 0.85 ns at the
slow corner rather than the 2.2 ns planned. Every nanosecond that our tree is shorter than
the front end's 5.1 ns comes off the events' capture window (a first tree with leaves at
2.07 ns missed ev_code_start by 0.62 ns), so the top puts about 2.9 ns of shared delay ahead
of the first split and aims the leaves at 4.6 ns (run records t04 and t18 to t20). A trunk
buffer after each root gate drives the quadrant's gclk pin. Shared delay adds no skew,
because the derates on the common path earn common-path credit. On the sign-off extraction
of both levels in release run r1 the project's clock script reads 4.998 ns of clk_core
insertion and 0.523 ns of skew with derates and common-path credit.

The four gclk_q reset synchronizers sit beside their root gates and are clocked by gclk_q.
The top's tree balances them to the quadrant's leaf latency, so the removal check on the
quadrant's flops sees only the skew, and recovery sees one cycle less the distribution
delay of rst_n to about 4,000 flops.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - event pin to quadrant input register
     - 7.5 - 3.4 - 0.2 = 3.9 ns after a launch at 5.1 ns of insertion, of which at most 0.4 ns of top wiring
   * - SRAM clock to read data register
     - about 5.3 ns of 7.3 ns
   * - read data register through increment and forwarding to port B
     - one cycle
   * - quadrant rst_n from the top synchronizer to its flops
     - one gclk cycle (recovery), at least the skew plus removal (removal)
   * - rdo_ready to its register
     - 10 - 4.0 - 0.3 = 5.7 ns, against the neighbour's launch at 2.7 ns of insertion
   * - AHB input to register, and register to hrdata
     - 20 - 10 - 0.5 = 9.5 ns

The front end launches events at 5.1 ns of clock insertion, and our event registers sit
nearer 4 ns. The event input delay is therefore written as 3.4 ns plus the difference
between 5.1 ns and the mean clk_core arrival at the registers, which keeps the capture
window right wherever the tree lands. The 0.4 ns minimum stays as stated.

The readout neighbour clocks its side with 2.7 ns of insertion and our clk_rd tree has
at most that, usually less. The neighbour therefore captures rdo_* later than our own
edge, which helps setup and hurts hold, and launches rdo_ready later, which shortens our
capture window. The constraints write the rdo_* output minimum delay as the mean clk_rd
arrival less 2.7 ns, so that hold is checked against the neighbour's capture, and the
rdo_ready maximum input delay as 4.0 ns plus 2.7 ns less the mean arrival. The output
maximum delay stays at 4.0 ns.

Crossings are the configuration commit and the quadrant commands (hclk to clk_core, held
data with a toggle and an acknowledge), the status snapshot (clk_core to hclk, the same
scheme), the FIFO's Gray pointers (clk_core and clk_rd) and the resets. Every crossing has a
set_max_delay of at most 7.5 ns.

The 150 MHz grade
-----------------

Release 1.2 builds one layout to a 150 MHz grade and signs it off at 6.667 ns and at the
specification's 7.5 ns. clk_core and the quadrant clocks run at 6.667 ns, every other clock
and the neighbours' figures stay as they are, and so do the clock insertion and skew limits.
The budgets at the slow corner become:

.. list-table::
   :header-rows: 1

   * - path
     - 7.5 ns
     - 6.667 ns
   * - event pin to quadrant input register, after a launch at 5.1 ns of insertion
     - 3.9 ns
     - 6.667 - 3.4 - 0.2 = 3.067 ns
   * - SRAM clock to read data register
     - about 5.3 ns of 7.3 ns
     - about 5.3 ns of 6.467 ns
   * - read data register through increment and forwarding to port B
     - one cycle
     - one cycle
   * - quadrant rst_n from the top synchronizer to its flops
     - 5.8 ns of recovery
     - 4.967 ns of recovery
   * - quadrant south ports, register to register with the top
     - 3.75 ns each side
     - 3.333 ns each side
   * - crossings (set_max_delay)
     - 7.5 ns
     - 6.667 ns
   * - rdo_ready, AHB-Lite
     - 5.7 and 9.5 ns
     - unchanged

The throughput target rises with the clock to 2,394 updates per us, and the restart (270
cycles) and dump (2,100 clk_rd cycles) bounds stay in cycles. The increment loop keeps one
cycle, and the SRAM read keeps its register at the pins. The SRAMs may be clocked ahead of that
register, never after it.

Release 1.1 read about -0.03 ns in the quadrant and -0.33 ns at the top at 6.667 ns, all on the
dump data, because the quadrant closed its outputs against 10 fF and its pins then drove the
top's 0.19 pF wires with 1.2 ns edges. The quadrant now takes its output loads and edges from
the routed top, the flow times on sign-off's extraction and capacitance scale, data edges are
held to 0.5 ns, repair works under the router's crosstalk terms, and the SRAMs are clocked two
tree stages ahead of their leaves (constraints notes, The 150 MHz grade; run record, Release
1.2 speed grade). Power rises with the clock and should stay within 7.5 / 6.667 = 1.125 times
the 133 MHz figure of the same layout.

Quadrant ports
--------------

The quadrant (ccr_quadrant) is hardened once and placed four times as u_quad0 to u_quad3.
Every output is driven by a register, and every input goes to a register inside the
quadrant, except gclk, rst_n and the scan controls. Cycle numbers below are gclk cycles at
the quadrant's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - gclk
     - in
     - 1
     - north
     - quadrant clock from its root gate
   * - rst_n
     - in
     - 1
     - north
     - reset from the top's gclk_q synchronizer, asynchronous assert, released on gclk
   * - ev_valid, ev_time, ev_code_start
     - in
     - 32, 384, 1
     - north
     - the quadrant's channels, straight from the block pins
   * - cfg_win
     - in
     - 24
     - south
     - W of zone z at [6z+5:6z]
   * - cfg_kcode
     - in
     - 8
     - south
     - k - 2 of zone z at [2z+1:2z] (3 counts as k = 4)
   * - cfg_bin_shift
     - in
     - 2
     - south
     - BIN_SHIFT
   * - cfg_acc
     - in
     - 1
     - south
     - accumulate: the frame accumulates and the quadrant is in RUN
   * - ctl_clear
     - in
     - 1
     - south
     - held high by the controller in CLEAR
   * - ctl_clear_done
     - out
     - 1
     - south
     - high once the clear has finished, while ctl_clear is high
   * - dmp_rd, dmp_pair, dmp_addr
     - in
     - 1, 1, 8
     - south
     - dump read of word dmp_addr of zones 2 dmp_pair and 2 dmp_pair + 1
   * - dmp_data
     - out
     - 64
     - south
     - the word pair, laid out as a stream beat
   * - st_sel
     - in
     - 3
     - south
     - [2:1] zone, [0] counter (0 singles, 1 drops)
   * - st_data
     - out
     - 32
     - south
     - the selected counter
   * - scan_en, scan_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 4, 4
     - south
     - scan; scan_out is tied low in the RTL and driven by the stitched chains

Alignment at the quadrant pins:

* cfg_acc, cfg_win, cfg_kcode and cfg_bin_shift in cycle c apply to the events that were at
  the quadrant's ev pins in cycle c - 2. The top computes them from its own registered copy
  of ev_code_start, one cycle after the pins, and drives them from registers.
* A dump read at the pins in cycle c returns dmp_data in cycle c + 4, and the word is
  cleared through port B in the cycle after the read. The top issues dump reads only in
  the readout gap, starting 16 cycles after the frame's end, when every queue has drained.
* st_data in cycle c + 2 holds the counter selected by st_sel in cycle c.
* ctl_clear rises at the start of CLEAR, after rst_n has been released. The quadrant then
  writes zeros to every word of its four SRAMs, even words through port A and odd words
  through port B, in 128 cycles, and raises ctl_clear_done. The controller then enters RUN
  and drops ctl_clear, and ctl_clear_done falls in the next cycle.

Floorplan
---------

The quadrant is about 1,520 x 975 um, close to 3:2. Its core holds 4 x 96,267 = 385,066 um2
of SRAM. At the specification's 52% utilization (standard cells without fill and decap,
plus macros, over the core) the standard cells may take 0.52 x 1,482,000 - 385,066 =
385,574 um2, about 22.7 um2 a cell at 17,000 cells. The outline is fixed from the routed
cell area at RTL freeze (see Outlines below).

* The four SRAMs form two rows of two in the south part. The upper row is in R0 with its
  pins facing down and the lower row is mirrored (MX) with its pins facing up, so that the
  pins of all four face a central channel of about 100 um that holds the four histogram
  pipelines.
* The SRAMs obstruct Metal1 to Metal4 and Metal5 runs horizontally, so north-south wires
  cross a row only in its gaps, on Metal2 and Metal4. Two macros in a 1,520 um row leave
  1,520 - 2 x 702.83 = 114.3 um, split as 30 um at each side and 54 um in the middle.
* The coincidence logic and queues of zones 0 to 3 lie west to east in the north part,
  under their event pins. Updates reach the channel through the upper row's gaps (about 15
  signals a zone). The dump data (75 signals), the configuration (35) and the serial status
  bus (35) cross the lower row's middle gap to the south edge.
* gclk, rst_n, ev_code_start and the events are on the north edge, the events in channel
  order above their zones. Every other pin is on the south edge.

The top is a long rectangle, 6,201.6 x 1,326.8 um (see Outlines). The four quadrants sit
side by side under a north band about 30 um deep, with channels of about 30 um between
them (40 um at most): 4 x 1,520 + 3 x 30 = 6,170 um plus the edge margins. The south strip,
280 um deep, holds the shared logic and the two FIFO SRAMs side by side near the
centre, pins facing north to the readout logic. AHB-Lite, readout, clk_rd, hclk, por_n,
hresetn, irq and the scan pins are on the south edge. Event pins are on the north edge
above the channels they feed, in channel order, and clk_core enters at the north edge
centre.

Outlines
--------

The outlines were derived from the routed layouts of the frozen RTL (runs q10 and t16) for
release 1.0:

* Quadrant: 1,520.16 x 975.24 um, 1,482,521 um2. The routed quadrant holds 379,689 um2 of
  standard cells and 385,067 um2 of SRAM in a core of 1,465,455 um2, which is 52.2%
  utilization against the specification's 52%. The die is a whole number of sites (0.48 um)
  and rows (3.78 um), so the nearest outline with 52.0% would differ by less than one row,
  and we keep this one.
* Top: 6,201.60 x 1,326.78 um, 8,228,160 um2. The width is four quadrants (6,080.64 um),
  three channels of 29.76 um and two side margins of 15.84 um for the ring. The height is
  the quadrant (975.24 um), the north band (30.24 um), a south strip of 280 um and the
  edge margins for the ring. The strip is 50 um deeper than the plan's 230 um, because
  global routing overflowed by 23,332 tracks at 230 um: the configuration, snapshot and
  zone buses gather over the FIFO SRAMs, and the deeper strip with the SRAMs 600 um apart
  gives them horizontal tracks (run record t01).

Release 1.1 removes cells that serve no function (Cell accounting), and the quadrant outline
follows the smaller cell area at 52%:

* Quadrant: 1,520.16 x 963.90 um, 1,465,282 um2, three rows less than in release 1.0. On
  the release 1.0 outline the smaller cell area would give 51.5% (run a11 at one row less gave
  51.65%), and three rows less bring it back to about 52%.
* Top: 6,201.60 x 1,315.44 um, 8,157,633 um2. Only the quadrant's height changes. The south
  strip keeps its 280 um, because the cells that release 1.1 removes at the top are mostly in
  the north band and on the event inputs, so the strip's logic barely shrinks (design
  review, RV-7).

Clock tree
----------

From the clk_core pin a shared driver stage feeds a trunk that runs east and west on Metal5
along the north band to the four root gates (ccr_clk_gate), each placed above its
quadrant's gclk pin at the middle of the north edge. A second branch runs down the channel
between u_quad1 and u_quad2 to the south-strip sinks: the FIFO write port, the controller,
the estimator, the dump sequencer and the clk_core synchronizers. The top's tree balances
the south sinks and the gclk_q synchronizers against the quadrants' internal latency, read
from their timing views. hclk and clk_rd are small trees in the south strip, each behind
its test clock mux.

Power grid
----------

The quadrant has Metal1 rails, Metal5 horizontal straps, which also cross the SRAMs'
Metal4 supply pins, and TopMetal1 vertical straps, with its supply pins on TopMetal1. The
top carries the chip supply on TopMetal2 horizontal straps and joins the quadrants' TopMetal1
pins by vias only. Wide TopMetal2 lines keep 5 um apart where they run side by side for over
50 um (the kit's TM2.bR). The specification's static IR drop of 2.5% is shared as 1.5% inside
the quadrant and 1.0% at the top, since the drops of the two levels add.

Scan
----

Each quadrant has four chains on gclk. The top adds two on clk_core, one on the hclk tree
and one on the clk_rd tree, 20 in all. In shift mode scan_mode forces the root gates on,
holds the reset synchronizer outputs released and selects clk_core into the hclk and clk_rd
trees, so every chain shifts on the clk_core pin and no chain mixes clock trees. No chain
ends on a synchronizer's first stage. Spare cells (instances named spare_*) are left out of the
scan swap and the chains, so a spare flop never joins a chain, whichever stage inserts it.

Cell accounting
---------------

The specification puts the design at about 81,000 placed instances besides the 18 SRAMs,
which this plan splits as 17,000 cells for each quadrant and 13,000 for the top (Levels and
units). The tables below count the placed instances of each level by the step of the flow that
made them, for release 1.1 (run r12, commit 0c9c721) and release 1.2 (run r13, commit 3004dce).
They are generated by scripts/cell_accounting.py from the flow's final layouts and synthesized
netlists of each run (``make cell-accounting CELL_RUNS='r12=BUILD r13=BUILD'``). Release 1.0
placed 111,380 cells (run r1, release notes, Release 1.1).

.. list-table:: ccr_quadrant
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r12
     - r13
   * - synthesized cells, swapped scan flops included
     - 16,162
     - 16,322
   * - scan insertion
     - 1
     - 1
   * - clock tree
     - 646
     - 627
   * - port buffers
     - 573
     - 488
   * - hold buffers
     - 385
     - 194
   * - repair buffers, setup
     - 951
     - 1,341
   * - repair buffers, slew, load and fanout
     - 2,000
     - 2,221
   * - rebuilt logic, setup
     - 96
     - 5
   * - antenna diodes
     - 0
     - 0
   * - tie cells
     - 132
     - 132
   * - other
     - 0
     - 0
   * - **placed cells** (without fill, decap, tap and macros)
     - **20,946**
     - **21,331**
   * - macros
     - 4
     - 4
   * - fill
     - 51,043
     - 50,099
   * - decap
     - 0
     - 0
   * - tap
     - 0
     - 0

r12: 20 of the port buffers are delay cells.

r13: 20 of the port buffers are delay cells.

.. list-table:: ccr_quadrant: repair buffers
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r12
     - r13
   * - added by the fanout step
     - 851
     - 489
   * - added by the slew step
     - 1,062
     - 1,732
   * - added by the load step
     - 87
     - 0
   * - added by the wire length step
     - 0
     - 0
   * - **repair buffers, slew, load and fanout**
     - **2,000**
     - **2,221**
   * - of these, the least trees that the fanout limit of 8 asks for
     - 1,259
     - 1,287
   * - of these, beyond the least trees
     - 741
     - 934

r12: beyond the least trees, 530 buffers serve nets of at most 8 loads and 4 serve logic rebuilt after placement. The largest shares: rst_n (99 beyond, 3,252 loads), cfg_win_q[8]$_DFF_PN0_/Q (7 beyond, 9 loads), cfg_win_q[13]$_DFF_PN0_/Q (7 beyond, 50 loads), _20911_/Y (7 beyond, 48 loads).

r13: beyond the least trees, 825 buffers serve nets of at most 8 loads and 0 serve logic rebuilt after placement. The largest shares: rst_n (42 beyond, 3,254 loads), _14414_/Y (7 beyond, 45 loads), cfg_win_q[5]$_DFF_PN0_/Q (7 beyond, 47 loads), cfg_win_q[14]$_DFF_PN0_/Q (6 beyond, 44 loads).

.. list-table:: ccr_top
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r12
     - r13
   * - synthesized cells, swapped scan flops included
     - 9,404
     - 9,659
   * - scan insertion
     - 0
     - 0
   * - clock tree
     - 518
     - 521
   * - port buffers
     - 1,859
     - 1,859
   * - hold buffers
     - 824
     - 1,449
   * - repair buffers, setup
     - 1,257
     - 3,172
   * - repair buffers, slew, load and fanout
     - 1,751
     - 2,009
   * - rebuilt logic, setup
     - 362
     - 423
   * - antenna diodes
     - 2,321
     - 2,304
   * - tie cells
     - 73
     - 73
   * - other
     - 0
     - 0
   * - **placed cells** (without fill, decap, tap and macros)
     - **18,369**
     - **21,469**
   * - macros
     - 6
     - 6
   * - fill
     - 110,806
     - 107,550
   * - decap
     - 0
     - 0
   * - tap
     - 0
     - 0

r12: 68 of the port buffers are delay cells.

r13: 52 of the port buffers are delay cells.

.. list-table:: ccr_top: repair buffers
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r12
     - r13
   * - added by the fanout step
     - 238
     - 249
   * - added by the slew step
     - 1,510
     - 1,757
   * - added by the load step
     - 3
     - 3
   * - added by the wire length step
     - 0
     - 0
   * - **repair buffers, slew, load and fanout**
     - **1,751**
     - **2,009**
   * - of these, the least trees that the fanout limit of 8 asks for
     - 852
     - 999
   * - of these, beyond the least trees
     - 899
     - 1,010

r12: beyond the least trees, 644 buffers serve nets of at most 8 loads and 155 serve logic rebuilt after placement. The largest shares: _11420_/X (48 beyond, 190 loads), _10459_/Y (15 beyond, 7 loads).

r13: beyond the least trees, 780 buffers serve nets of at most 8 loads and 69 serve logic rebuilt after placement. The largest shares: _09281_/Y (86 beyond, 3 loads), _13587_/X (29 beyond, 290 loads), _12172_/Y (22 beyond, 316 loads).

.. list-table:: levels
   :header-rows: 1
   :widths: 24 10 10 18 18 20

   * - level
     - run
     - copies
     - synthesized cells
     - placed cells
     - placed, all copies
   * - ccr_quadrant
     - r12
     - 4
     - 16,944
     - 20,946
     - 83,784
   * - ccr_quadrant
     - r13
     - 4
     - 16,928
     - 21,331
     - 85,324
   * - ccr_top
     - r12
     - 1
     - 10,580
     - 18,369
     - 18,369
   * - ccr_top
     - r13
     - 1
     - 10,769
     - 21,469
     - 21,469

.. list-table:: whole design
   :header-rows: 1
   :widths: 60 25 25

   * - figure
     - r12
     - r13
   * - placed cells
     - 102,153
     - 106,793
   * - specification estimate
     - 81,000
     - 81,000
   * - difference
     - +21,153 (+26.1%)
     - +25,793 (+31.8%)

Synthesis stays within the estimate, with 16,944 cells in the quadrant and about 10,600 in the
top (the top's count follows the quadrant's timing views). The difference is what the layout
flow adds. Release 1.1 traced each group to the step that made it (run record, Release 1.1 area
recovery):

* Tie cells. The floorplan gives each constant SRAM pin a tie cell so that placement puts it
  beside the pin, and place then shares them, up to 8 pins along one SRAM edge. Release 1.0
  kept one a pin.
* Hold buffers. In the quadrant, 0.1 ns of margin at the fast corner into the SRAMs. The
  router's padding of narrowly met ends is no longer asked for there. At the top, the 0.1 ns
  margin into the FIFO SRAMs, at register inputs and at the outputs. No hold cell is left on
  the event inputs, which the shift mode's 0 ns minimum had bound in release 1.0 (now the
  specification's 0.4 ns), and the ECO no longer pads narrowly met ends.
* Repair buffers for slew, load and fanout. Most are the trees that the fanout limit of 8 asks
  for (a net of 3,252 loads needs 465 buffers), on the reset, the scan enable, the
  configuration registers and the event registers that feed the comparators (design review,
  RV-9). Beyond the least trees stand buffers on long nets of a few loads, and in release 1.0
  a reset tree enlarged by the router's crosstalk cures (254 buffers) and the top's slew
  margin of 80%.
* Antenna diodes stay at the top, one beside each quadrant input and each cell that a
  quadrant output drives. The quadrant's abstract carries no antenna data, and the kit's rule
  is cumulative over the metals of the whole net, so the diodes are the protection of nets
  across the block's edge. Removing them would need cumulative partial metal areas in the LEF
  and an antenna check on the merged GDS, which sign-off does not make (design review, RV-6).
* Port buffers, the clock trees and setup repair are the flow's usual additions. In release 1.0
  1,755 of the top's port buffers were delay cells put in for hold; in release 1.1 there are 68.

Release 1.2 builds the same RTL, with one register stage on the dump data, to 6.667 ns and
places 4,640 cells more than release 1.1. Synthesis at the shorter period gives 160 cells
more in each quadrant and 255 more at the top. The rest, group by group against r12:

* Setup repair buffers. The top's rose from 1,257 to 3,172 and the quadrant's from 951 to
  1,341. Repair now times at 6.667 ns, on sign-off's extraction and capacitance scale, and
  under the router's crosstalk terms, so long nets that met before on the router's lighter
  reading are cut and their drivers sized up.
* Repair buffers for slew, load and fanout. The top's rose from 1,751 to 2,009 and the
  quadrant's from 2,000 to 2,221, for the 0.5 ns data slew limit at the slow corner. Most of
  the growth sits on long nets of a few loads (beyond the least trees: quadrant 741 to 934,
  top 899 to 1,010). The largest is a reset-release net of three loads across the top's strip
  (86 buffers).
* Hold buffers. The top's rose from 824 to 1,449, because the crosstalk terms take the early
  delta from hold, above all on the event inputs at the slow corner. The quadrant's fell from
  385 to 194, because hold repair now pads only the ends that miss its margin.
* The quadrant's port buffers fell from 573 to 488 and its logic rebuilt for setup from 96 to
  5. Tie cells, antenna diodes and the clock trees are within a few per cent of release 1.1.

Release 1.3: restart-done interrupt
-----------------------------------

Release 1.3 adds one interrupt source, RESTART_DONE (IRQ_STATUS[2] and IRQ_ENABLE[2]), which
tells firmware that a restarted quadrant is back in RUN (interface notes, Restart done). It is
made in ccr_ahb_slave from the hclk copy of the status snapshot that FRAME_DONE and OVERRUN
already use, so no crossing, port, clock, mode or constraint is added. The change is delivered
as a functional ECO of the released top:

* rtl/, the reference model, tb/ and tests/cases stay as release 1.2 has them. The change is a
  patch set in eco/restart_done that make applies to a copy in build/eco/restart_done.
* make rebuilds release 1.2 from the locked RTL and the unchanged scripts and compares the GDS,
  DEF and final netlists of both levels and the quadrant's LEF and Liberty with release 1.2's
  checksums (check-release-1-2). The GDS writer stamps no date, so the checksums are the gate,
  and a GDS that differs only in its date records would be compared with those zeroed.
* The quadrant is not touched. Its GDS, LEF and views are release 1.2's, byte for byte.

Method
~~~~~~

Synthesis of the whole patched top renames and regroups logic far from ccr_ahb_slave, so the
change is spliced in by hand. The added logic is written as a module of its own
(restart_done_logic) whose inputs are the released top's registers and ports and the two
released next-state nets that it extends, the read data bit 2 and irq. It is synthesized on its
own into 45 cells, 6 of them registers. The released read data and irq are 0 wherever the new
bit adds to them, so each new next state is the released one ORed with the new term, and no
released cell changes. The ECO stage (eco/restart_done/eco.tcl) then works on the rebuilt 1.2
top as follows:

* Every object is found by query. A register that resets to 1 is kept by synthesis as its
  complement, because the library's flops reset only to 0, so its value is read through an
  inverter of the change's own on its output. Bus inputs are read behind their port buffers.
* The six registers become scan flops under the names that synthesis of the patched RTL gives
  them (u_ahb.irq_status[2], u_ahb.irq_enable[2] and u_ahb.last_run[0] to [3]), so that the
  equivalence check pairs them. Each is stitched into the hclk chain just ahead of the nearest
  ccr_ahb_slave flop on it and takes that flop's scan enable.
* Every leaf of the hclk tree already drives the library's limit of eight flops, so the new
  flops hang on a new leaf, a copy of the nearest leaf's inverter on the same branch.
* Each new cell starts at the mean place of the cells on its nets and is legalized into free
  sites with every released cell locked. No released cell moves.
* Repair runs under the terms and margins of the released top's own ECO stage, with every
  released cell and every net that no new cell touches held. Only nets that the change loads
  past a limit and ends that it pushed under a margin are repaired.
* The nets of the new cells are routed again incrementally. The supply grid is not touched.

Change list and frozen figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's own goals were set from the change's netlist difference: synthesis of the patched RTL
gives 55 cells more than synthesis of the released RTL, and repair may add a fifth to that, so
at most 66 cells are added. No released cell may be removed, resized or moved. The added logic
has 87 nets, and the router may move about one neighbour for each, so at most 174 nets are
routed again. The goals were written after the first exploratory runs of the stage (run
record, Release 1.3 ECO) and before the first sign-off of the ECO top.

.. list-table::
   :header-rows: 1

   * - cells added by the ECO (release run r14)
     - count
   * - registers, as scan flops on the hclk chain
     - 6
   * - logic of the change
     - 39
   * - inverter on the complement register of hreadyout
     - 1
   * - hclk leaf
     - 1
   * - repair buffers for fanout
     - 3
   * - repair buffers for slew
     - 12
   * - hold buffers
     - 1
   * - **added**
     - **63**

.. list-table::
   :header-rows: 1

   * - frozen figure (sign-off of ccr_top_eco1)
     - goal
     - r14
   * - ports, pins, pin order, outline, placement of every start cell
     - kept
     - kept
   * - cells_added
     - at most 66
     - 63
   * - cells_removed, cells_resized, cells_moved
     - 0
     - 0, 0, 0
   * - nets_rerouted
     - at most 174
     - 140

The hclk chain grows from 886 to 892 flops. hclk's insertion rises from 1.090 to 1.144 ns at
the new leaf and its skew from 0.133 to 0.178 ns, within 0.6 ns. The whole design places
106,856 cells, 63 more than release 1.2.

Release 1.4: a base with spare cells
------------------------------------

Release 1.4 moves RESTART_DONE into the RTL and lays both levels out again with spare cells, so
that a later fix can be made in the metal layers only. No function, port, clock, mode,
constraint or limit changes.

* rtl/, the reference model, tb/ and tests/cases are release 1.3's patch set folded in, and the
  lock holds the same files. The top's bench has 11 runs, the two of release 1.3 included.
* The ECO apparatus of release 1.3 left main. Release 1.3 builds from its own commit (release
  notes, Rebuilding release 1.3), and the generic ECO procedures stay in
  flow/common/eco_procedures.tcl for a later ECO.
* Both levels' scan swap and stitch share their procedures (flow/common/scan_procedures.tcl),
  which skip every ``spare_`` instance.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds a small function and a register's worth of cells. Every input is on one of the
cluster's own tie cells and every output is open.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - role
     - cell
     - count in a full cluster
   * - inv0, inv1
     - sg13g2_inv_1
     - 2
   * - nand0, nand1
     - sg13g2_nand2_1
     - 2
   * - nor0, nor1
     - sg13g2_nor2_1
     - 2
   * - a21oi, o21ai
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
   * - mux, xor, buf
     - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_buf_2
     - 1 each
   * - flop0, flop1
     - sg13g2_sdfrbpq_1
     - 2
   * - clock
     - sg13g2_inv_4, the tree's stronger leaf inverter
     - 1
   * - tie0 to tie4
     - sg13g2_tielo, at most 8 inputs each
     - 5

A full cluster is 19 cells and 274 um2 in two rows of about 37 um. A gate-only cluster has no
flops and no clock cell, 14 cells and 122 um2. Instances are named spare_<cluster>_<role> and
tie nets spare_<cluster>_low<k>, where the cluster is c<NN> for a full and g<NN> for a gate-only
one. The flops' CLK, D, SCD, SCE and RESET_B are tied low, so a spare flop is held in reset, is
no sink of any tree and is on no chain.

The spare clock cell is inv_4. Each leaf of the quadrant's tree is sized on its own, so the
tree mixes inv_2 leaves with inv_4 where a leaf needs more drive, and the top's leaves are
mostly inv_4. An inv_4 can drive a new leaf of eight flops at a cluster's reach within the
clock-path slew limit, where an inv_2 could not (design review, RV-20).

The flow's stage
~~~~~~~~~~~~~~~~

flow/common/spares.tcl runs in the place stage of both levels, after tie sharing and before port
buffering and repair:

* For each region of kind full or gates in the level's spare map, it spreads an even grid of
  points no farther apart than the pitch, and puts a cluster on the free two-row footprint
  nearest each point, inside the region and the core, clear of the macros' halos, the
  placement blockages and the map's exclusions. Everything is found by query.
* The cells are created FIRM on their sites, so that legalization moves the other cells around
  them and no spare drifts into an exclusion.
* Supplies are connected before dont_touch is set, since the supply connection skips a
  dont_touch cell. Spare gates, ties and tie nets are dont_touch. Spare flops stay free,
  because a dont_touch flop stops the tree builder. The top's global route stage clears
  dont_touch for its antenna repair and sets it on the spares again (flow/common/spare_protect.tcl).
* The stage lists the clock pins of the spare flops whose every input is on a spare tie net.
  The unclocked-pin gate runs again after the spares and exempts exactly those pins.

Spare map
~~~~~~~~~

The map of each level (flow/ccr_quadrant/spare_map.txt, flow/ccr_top/spare_map.txt) gives the
pitch of 210 um, the regions, the exclusions and each region's reach: the largest distance from
a register in the region to the nearest spare flop, as a route runs around the macros. A
register belongs to the first region that holds it. The exclusions are the gcells that
overflowed in the release 1.3 routing. The reach figures were set from the layouts of this
release's development runs, with 10 um or more to spare, and the own spare check holds every
register to them.

.. list-table:: ccr_quadrant (x and y in um)
   :header-rows: 1
   :widths: 16 12 30 12 30

   * - region
     - kind
     - box
     - reach
     - clusters and registers
   * - south_west, south_east
     - gates
     - x 40 to 640 and 880 to 1,480, y 3.8 to 27.8
     - 600
     - 3 gate-only clusters each, beside the south pin field (x 650 to 870)
   * - south
     - none
     - the nine south rows
     - 600
     - the registers under the pin field
   * - channel
     - full
     - y 174.8 to 275.9, between the SRAM rows
     - 180
     - 7 clusters
   * - north
     - full
     - y 412.9 to 963.9
     - 200
     - 21 clusters, 7 by 3
   * - lower_row, upper_row
     - none
     - the SRAM rows and their halos
     - 260, 230
     - none, the rows are kept free of cells

The registers of the south rows reach a spare flop only around the lower SRAM row, through its
side gaps or its middle gap. Gate-only clusters serve them for logic, and a change that needs a
flop there routes up to 600 um. The quadrant's exclusion is the lower row's middle gap, which
overflowed in release 1.3.

.. list-table:: ccr_top (x and y in um)
   :header-rows: 1
   :widths: 16 12 30 12 30

   * - region
     - kind
     - box
     - reach
     - clusters and registers
   * - north0 to north3
     - full
     - 200 um of the north band above each quadrant's middle
     - 120
     - 1 cluster each, beside the quadrant's reset synchronizer
   * - estimator
     - none
     - x 2,311 to 3,226, y 166.3 to 302.4, the congested region
     - 260
     - the estimator, controller and bus registers, served from the region's south edge
   * - strip
     - full
     - the south strip
     - 260
     - 29 clusters along y 158.8, four of them between x 2,444 and 3,104 at the congested
       region's south edge, two of those above u_sram_hi
   * - north, channels
     - none
     - the rest of the north band, the channels between the quadrants
     - 1,600, 1,000
     - no register lies there

In all, the quadrant's spares are 616 cells and 8,401 um2 (2.8% of its 21,974 placed cells),
and the top's 627 cells and 9,041 um2 (2.9% of 21,947). The quadrant's utilization with the
spares counted is 53.46% in release run r15, against the limit of 54%, and about 52.9% without
them, so no row was added and both outlines are release 1.3's.

The congested region and the column of gcells at x 3,082 to 3,103 um, both of which overflowed
in release 1.3, are the top's exclusions. The top's clusters keep the macros' halo of 2 um, so
that clusters fit between u_sram_hi and the congested region.

Margins for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change adds load to clock and data nets that the base cannot repair again, so the
base keeps room inside every limit. The flow aims at the figures below, and the own checks hold
the layout to them at both grades (make own-checks-133 and own-checks-150).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 24 24

   * - figure
     - limit
     - target
     - the flow aims with
     - judged by
   * - clk_core insertion, pin to every sink
     - 5.1 ns
     - 5.05 ns
     - CLOCK_LEAF_LATENCY 4.6 ns, leaves about 0.2 ns under the latest sink
     - check-clock-tree --margin 0.05
   * - clk_core skew
     - 0.7 ns
     - 0.65 ns
     - CTS_MAX_SKEW 0.2 ns in the quadrant and 0.1 ns at the top
     - check-clock-tree
   * - clk_rd insertion
     - 2.7 ns
     - 2.65 ns
     - READ_CLOCK_LATENCY 2.33 ns; the sign-off extraction reads the latest register about
       0.3 ns over the mean, and 2.40 ns gave 2.698 ns in release 1.3
     - check-clock-tree
   * - hclk and clk_rd skew
     - 0.6 ns
     - 0.55 ns
     - CTS_MAX_SKEW 0.1 ns at the top
     - check-clock-tree
   * - clock-path slew at every tree pin
     - 0.22 ns slow, 0.15 ns typical and fast
     - 20 ps inside
     - CTS_MAX_SLEW at the registers, CTS_BUF_DISTANCE 300 um on the top's long branches
     - check-clock-slew --margin 0.02
   * - setup, sign-off of each level and flat, both grades
     - 0
     - +0.05 ns
     - ECO_SETUP_MARGIN 0.05 ns in the quadrant and 0.1 ns at the top
     - check-signoff-margins, check-flat-timing
   * - hold, sign-off of each level and flat, both grades
     - 0
     - +0.02 ns
     - HOLD_SLACK_MARGIN 0.1 ns, CROSSTALK_HOLD_MARGIN 0.02 ns in the quadrant and 0.05 ns at
       the top
     - check-signoff-margins, check-flat-timing
   * - setup and hold less the router's crosstalk delta
     - 0
     - 0
     - repair on global routes and in the ECO under the crosstalk terms
     - check-crosstalk

Only clk_rd needed a new aim: its latest register had been 2 ps inside the limit. Its output
budgets follow the tree's mean arrival (constraints notes), so the earlier tree moves the
readout outputs' valid window by the same 70 ps at both ends.

Cell accounting of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables compare release 1.3 (run r14, with its ECO top) and release 1.4 (run r15). They are
generated by scripts/cell_accounting.py from the final layouts and synthesized netlists of each
run (``make cell-accounting CELL_RUNS='r14=BUILD r15=BUILD'``, with CELL_DEF and CELL_SYNTH
naming r14's ECO top), and spare cells are a group of their own. The whole design places
109,843 cells, 2,987 more than release 1.3: the spares add 4 x 616 + 627 = 3,091 and every
other group together 104 fewer. In the quadrant the clock tree grew by 96 cells, since its
leaves now mix inv_2 and inv_4 and drive fewer loads each, and hold repair added 84 buffers.
At the top, hold repair placed 288 fewer buffers, setup repair 255 more and rebuilt logic 210
more. We did not trace those two groups to their paths. The 88 cells of r14's top in the group
"other" are the logic that release 1.3's ECO spliced in under names of its own, which
synthesis now makes.

.. list-table:: ccr_quadrant
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r14
     - r15
   * - synthesized cells, swapped scan flops included
     - 16,322
     - 16,295
   * - scan insertion
     - 1
     - 1
   * - clock tree
     - 627
     - 723
   * - port buffers
     - 488
     - 484
   * - hold buffers
     - 194
     - 278
   * - repair buffers, setup
     - 1,341
     - 1,337
   * - repair buffers, slew, load and fanout
     - 2,221
     - 2,094
   * - rebuilt logic, setup
     - 5
     - 14
   * - antenna diodes
     - 0
     - 0
   * - tie cells
     - 132
     - 132
   * - spare cells, their ties included
     - 0
     - 616
   * - other
     - 0
     - 0
   * - **placed cells** (without fill, decap, tap and macros)
     - **21,331**
     - **21,974**
   * - macros
     - 4
     - 4
   * - fill
     - 50,099
     - 49,530
   * - decap
     - 0
     - 0
   * - tap
     - 0
     - 0

r14: 20 of the port buffers are delay cells.

r15: 15 of the port buffers are delay cells.

.. list-table:: ccr_quadrant: repair buffers
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r14
     - r15
   * - added by the fanout step
     - 489
     - 457
   * - added by the slew step
     - 1,732
     - 1,637
   * - added by the load step
     - 0
     - 0
   * - added by the wire length step
     - 0
     - 0
   * - **repair buffers, slew, load and fanout**
     - **2,221**
     - **2,094**
   * - of these, the least trees that the fanout limit of 8 asks for
     - 1,287
     - 1,247
   * - of these, beyond the least trees
     - 934
     - 847

r14: beyond the least trees, 825 buffers serve nets of at most 8 loads and 0 serve logic rebuilt after placement. The largest shares: rst_n (42 beyond, 3,254 loads), _14414_/Y (7 beyond, 45 loads), cfg_win_q[5]$_DFF_PN0_/Q (7 beyond, 47 loads), cfg_win_q[14]$_DFF_PN0_/Q (6 beyond, 44 loads).

r15: beyond the least trees, 788 buffers serve nets of at most 8 loads and 0 serve logic rebuilt after placement. The largest shares: cfg_win_q[21]$_DFF_PN0_/Q (6 beyond, 54 loads), cfg_win_q[5]$_DFF_PN0_/Q (6 beyond, 47 loads), _19422_/Y (5 beyond, 68 loads), cfg_win_q[16]$_DFF_PN0_/Q (4 beyond, 47 loads).

.. list-table:: ccr_top
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r14
     - r15
   * - synthesized cells, swapped scan flops included
     - 9,617
     - 9,512
   * - scan insertion
     - 0
     - 0
   * - clock tree
     - 522
     - 526
   * - port buffers
     - 1,859
     - 1,859
   * - hold buffers
     - 1,450
     - 1,162
   * - repair buffers, setup
     - 3,172
     - 3,427
   * - repair buffers, slew, load and fanout
     - 2,024
     - 1,824
   * - rebuilt logic, setup
     - 423
     - 633
   * - antenna diodes
     - 2,304
     - 2,304
   * - tie cells
     - 73
     - 73
   * - spare cells, their ties included
     - 0
     - 627
   * - other
     - 88
     - 0
   * - **placed cells** (without fill, decap, tap and macros)
     - **21,532**
     - **21,947**
   * - macros
     - 6
     - 6
   * - fill
     - 107,491
     - 108,146
   * - decap
     - 0
     - 0
   * - tap
     - 0
     - 0

r14: 52 of the port buffers are delay cells.

r14: not classified: _09023_ (sg13g2_inv_2), _09024_ (sg13g2_inv_1), _09026_ (sg13g2_inv_1), _09027_ (sg13g2_xnor2_1), _09028_ (sg13g2_xnor2_1), _09029_ (sg13g2_xnor2_1), _09030_ (sg13g2_xnor2_1), _09031_ (sg13g2_xnor2_1) and more.

r15: 21 of the port buffers are delay cells.

.. list-table:: ccr_top: repair buffers
   :header-rows: 1
   :widths: 60 25 25

   * - group
     - r14
     - r15
   * - added by the fanout step
     - 252
     - 416
   * - added by the slew step
     - 1,769
     - 1,405
   * - added by the load step
     - 3
     - 3
   * - added by the wire length step
     - 0
     - 0
   * - **repair buffers, slew, load and fanout**
     - **2,024**
     - **1,824**
   * - of these, the least trees that the fanout limit of 8 asks for
     - 1,002
     - 787
   * - of these, beyond the least trees
     - 1,022
     - 1,037

r14: beyond the least trees, 785 buffers serve nets of at most 8 loads and 74 serve logic rebuilt after placement. The largest shares: _09281_/Y (87 beyond, 3 loads), _13587_/X (29 beyond, 290 loads), _12172_/Y (22 beyond, 316 loads).

r15: beyond the least trees, 727 buffers serve nets of at most 8 loads and 187 serve logic rebuilt after placement. The largest shares: _09151_/Y (91 beyond, 1 loads), _10740_/Y (27 beyond, 137 loads), _11191_/Y (20 beyond, 8 loads).

.. list-table:: levels
   :header-rows: 1
   :widths: 24 10 10 18 18 20

   * - level
     - run
     - copies
     - synthesized cells
     - placed cells
     - placed, all copies
   * - ccr_quadrant
     - r14
     - 4
     - 16,928
     - 21,331
     - 85,324
   * - ccr_quadrant
     - r15
     - 4
     - 16,928
     - 21,974
     - 87,896
   * - ccr_top
     - r14
     - 1
     - 10,824
     - 21,532
     - 21,532
   * - ccr_top
     - r15
     - 1
     - 10,836
     - 21,947
     - 21,947

.. list-table:: whole design
   :header-rows: 1
   :widths: 60 25 25

   * - figure
     - r14
     - r15
   * - placed cells
     - 106,856
     - 109,843
   * - specification estimate
     - 81,000
     - 81,000
   * - difference
     - +25,856 (+31.9%)
     - +28,843 (+35.6%)


Release 1.5: partial-frame flags and metal revision, a metal-only ECO of the top
--------------------------------------------------------------------------------

Release 1.5 adds PARTIAL to the status beat and moves ID to 0x0CC2_0002 (interface notes,
Readout stream and Registers). A host can then tell a histogram that covers only part of its
frame from a full one. It is made as a metal-only change of the released top: every cell and
every base layer stays as released, spare cells of release 1.4 take the new logic, and the new
wires lie on Metal1 to Metal4. The quadrant is not touched, and no port, clock, mode, crossing,
constraint or limit changes.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - where
     - field
     - change
   * - status beat
     - [24:21] PARTIAL
     - quadrant q at bit 21+q, 1 when quadrant q was outside RUN in any cycle from the one
       before the frame's start until its slot opens
   * - ID (0x000)
     - value
     - 0x0CC2_0002

The patched RTL holds a flag register for each quadrant in ccr_readout. It follows
quad_outside | ~quad_run while the quadrant's slot is not open (dump_busy and a beat count
below 512·q) and holds from the slot's opening to the end of the dump. quad_outside covers the
frame up to two cycles back, because it ORs run_q, and ~quad_run covers the last cycle, so the
flag at the slot's opening covers cycles F-1 to S_q-1 but for S_q-2. No quadrant leaves RUN
for one cycle alone (STOP lasts until a RESTART, and a RESTART passes STOP, RESET and CLEAR),
so a span outside RUN that holds S_q-2 also holds S_q-3 or S_q-1, and the flag equals the
interface notes' rule in every frame. The first patch had a third term, ~quad_run_q, for that
cycle, and the ECO dropped it for the wiring it cost. A
register that marks the status word in wr_data (tag5.status, one cycle later) selects the flags
in a mux between wr_data[24:21] and the FIFO (RV-25), so the dump data path into wr_data gains
no gate and each flag still passes its bit's hold-delay chain to the SRAM.

Method
~~~~~~

* rtl/, tb/, tests/cases and the model stay as released. The change is the patch set in
  eco/partial_flags, applied to a copy under build/.
* make rebuilds release 1.4 from the committed RTL and scripts, and its GDS, DEF, netlists and
  views must equal the release's checksums (RV-26). These were taken from a clean rebuild of
  22d28a7, whose top GDS (sha256 6e092517736e4b8a...) and every other file equal release run
  r15's.
* The ECO stage edits the rebuilt routed top: spare inputs leave their tie nets, spare outputs
  are connected, and the nets that the change touches are rewired. The edit list is written by
  hand and proved equal to the patched RTL synthesized whole by sign-off's equivalence check.
* Only the changed nets are routed, on Metal2 to Metal4, while every other net is held as fixed
  metal. A released net with wire above Metal4 only gains pins and keeps its wire, and a branch
  from one of its pins joins the new pins (RV-24). The clock taps are such branches.
* The new registers are spare sdfrbpq flops of clk_core. Their reset comes from a net of the
  clk_core reset tree with a free load, their clock from a leaf with a free load or the
  cluster's inv_4 made a new leaf on a parent net with room, and they join the clk_core scan
  chain beside a chain flop in place, so the chain lengths change and the scan ports do not.

Layers and goals
~~~~~~~~~~~~~~~~

The base layers (everything up to Cont) cannot change, since no cell moves. Metal5, TopMetal1,
TopMetal2, Via4, TopVia1 and TopVia2 are held by the route (every net with wire there keeps it)
and judged by sign-off's frozen layers and by the mask check, which compares the GDS with
release 1.4's layer by layer.

The sign-off configurations ccr_top_eco2 (133 MHz) and ccr_top_eco2_150 (150 MHz) take the
same locked limits as ccr_top and ccr_top_150, release 1.4's quadrant runs, and a frozen table
whose start is the rebuilt 1.4 top, with ports, pins, pin order, outline, placement and base
layers kept and the layers above Metal4 held. The ECO's own goals are cells added, removed,
resized and moved all 0, and nets rerouted at most the change's net list, which holds 128 nets:
54 new nets, 33 released nets that gain or lose a pin and lie within Metal1 to Metal4, the 35
tie nets of the seven clusters that the change uses, and 6 released nets with wire above
Metal4 that gain a branch.

Release 1.6: a derivative in a 2x2 outline
------------------------------------------

Release 1.6 lays out release 1.5's function again, as a derivative for a sensor whose front end
is split into north and south halves (interface notes, Physical form of the 2x2 derivative). The
top netlist is the patched sources of release 1.5 synthesized whole (the same netlist as the ECO
top's synthesis), the quadrant is release 1.4's, placed as a hard macro, and the top is laid out
anew by the top's stages with the derivative's own floorplan, pin, macro, power grid and clock
trunk scripts (flow/ccr_top_2x2). Releases 1.4 and 1.5 are untouched: their scripts did not
change, and at release 1.6's commit make signoff still rebuilds both and checks them against
their checksums. Its sign-off configurations are ccr_top_2x2 and ccr_top_2x2_150.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - place (um, lower left corner)
   * - die
     - 3,101.28 x 2,373.84 = 7,361,943 um2 (ceiling 7,440,000 um2; release 1.4: 8,157,833)
   * - core
     - 15.36 in from the sides, 18.90 in from the top and bottom (release 1.4's margins); 618 rows
   * - south band
     - y 18.90 to 49.14, 8 rows
   * - u_quad2, u_quad3
     - (15.36, 49.14) and (1,565.76, 49.14), MX
   * - middle strip
     - y 1,013.04 to 1,360.80, 92 rows
   * - u_quad0, u_quad1
     - (15.36, 1,360.80) and (1,565.76, 1,360.80), R0
   * - north band
     - y 2,324.70 to 2,354.94, 8 rows
   * - channels
     - x 1,535.52 to 1,565.76 (30.24 um), in both rows
   * - FIFO SRAMs
     - u_readout.u_fifo.u_sram_hi.u_mem at (2,363.04, 1,024.38) MX and u_sram_lo at
       (2,363.04, 1,212.49) R0; 51.14 um of rows between them, 3 rows to each quadrant row and
       20 um to the core's east edge

The width is two quadrants, the channel and release 1.4's side margins; the height is two
quadrant rows (255 rows each), two bands, the strip and release 1.4's edge margins. The strip's
depth came from global routing (run record, Release 1.6 floorplan): 85 rows, with 17 um between
the SRAMs, overflowed by 4,582 tracks at the stack, where 545 nets had 323 tracks to cross;
depths of 90 to 95 rows with about 44 to 62 um between them overflowed by 0 to 14 tracks, with
the placement's noise; 92 rows is the least that reached no overflow. That is 2 rows over the
plan's estimate of 80 to 90 and 3 under the 95 that the ceiling allows.

The FIFO SRAMs are stacked at the strip's east end (arrangement A), by the readout pins and
clk_rd. The stack in the middle span (arrangement B) overflowed by 917 tracks at the north
channel's mouth, since it fills the span where the clock split, the channels' mouths and the
shared units meet; clk_rd insertion, the readout outputs' budget and the 150 MHz dump path met
with room in both arrangements. The stack overlaps u_quad1's and u_quad3's strip-side pin
clusters (die x 2,226 to 2,426 um and their corner pins at 3,057 to 3,082 um); the 3 rows
between the stack and each quadrant row carry those pins' wires west.

Pins
~~~~

Events on the north and south edges straight over the quadrant pins that they feed, clk_core
and ev_code_start at the north edge's centre, the bus, por_n and the west quadrants' scan pins on
the west edge and the readout stream, clk_rd and the east quadrants' scan pins on the east edge,
all within the strip's height (integration notes, Release 1.6). The readout pins face the rows
between the FIFO SRAMs.

Clock tree
~~~~~~~~~~

clk_core enters at the north edge's centre and runs down the north channel through two trunk
buffers to a split at the strip's centre (RV-27). Ahead of the root driver at the split, a line
of delay cells carries the delay that brings the quadrant leaves to the aim of 4.6 ns (24 cells),
so every pair of sinks shares it. From the root, equal lines of one repeater each run up the
north channel and down the south channel to a tap over each channel in the bands; each tap lies
midway between its row's two root gates and drives both, so the four gates sit at the same wire
length from the root, and no branch is padded. The strip's sinks hang below a tap at the split,
behind a line that the balance sets against the quadrant leaves (9 stages in the release
layout). Each root gate has
a driver beside it and its gclk_q synchronizers in the next row out, on a line balanced against
its quadrant's leaves; the balance reads the leaf latency from the quadrant's slow view, as in
release 1.4. The test clock muxes' inputs get a shift line each from the split, and clk_rd a
line of delay cells beside its mux, whose length the balance sets to the aim of 2.33 ns (14
cells). Each row's tap drives about 1.6 mm of wire to its two root gates, so it is of the root
driver's size. In the release layout clk_core reaches 4.746 ns at the latest sink with 0.321 ns
of skew over the four quadrants' leaves, the strip and both bands (release 1.4: 4.835 / 0.333 ns),
and clk_rd 2.452 ns (own clock check, slow corner, sign-off extraction).

Power grid
~~~~~~~~~~

As release 1.4's: TopMetal2 straps across the die as the supply pins, TopMetal1 straps over the
strip, bands and channels with a pair down each channel, Metal5 straps over the FIFO SRAMs. The
TopMetal2 straps come in three sets so that each quadrant's supply points in its own frame are
release 1.4's in both rows (RV-30; integration notes, Supply). Instance grids per quadrant gave
the right points but left the straps cut off at the quadrants' outer pins, which sign-off's grid
check failed (run record, Release 1.6 floorplan).

Spares
~~~~~~

30 full clusters (570 cells, 2.8% of the top's 20,297 placed cells): one beside each root gate's
synchronizers in each band, four in the rows between the FIFO SRAMs for the FIFO's registers,
and a grid of 22 over the strip west of the stack, by the derivative's spare map
(flow/ccr_top_2x2/spare_map.txt). The SRAMs and their clearances take none. A first map that
kept clusters out of the whole stack left 28 clusters and the FIFO's registers between the SRAMs
up to 890 um from a spare flop (run d3's own spare check), so the rows between them got clusters
of their own.

Release 1.7: reset crossings mended, both tops laid out anew
-------------------------------------------------------------

Release 1.7 mends two faults in the crossings between hclk and clk_core that releases 1.4 to
1.6 carry (interface notes, Registers, Commands and commits and Where requests meet). STATUS,
FRAME_NUM and ZONE_ACT read the clk_core side's reset values until the first copy arrives after
por_n, and a QCMD or COMMIT write is captured only while no command of that register is staged
or unacknowledged. No port, register, clock, mode, constraint or limit changes, and ID stays
0x0CC2_0002.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - where
     - change
   * - ccr_cdc_hold
     - a parameter DST_RESET gives the destination register's reset value, '0 as before by
       default
   * - ccr_top, u_cdc_snapshot
     - DST_RESET is the controller's reset image: every quadrant in RESET (2), frame number 0,
       accumulating and overrun flip 0, every zone 0x08 (W = 8, k = 2)
   * - ccr_ahb_slave
     - qcmd_capture and commit_capture are gated by ~qcmd_pending and ~commit_pending, for both
       the hold register's load and the staging

A proper capture never happens while one of its register is pending, since the write waits for
the acknowledge, so the gate changes nothing in operation. It removes the capture that hresetn
could make while a write waits: hresetn sets hreadyout and clears phase_state, phase_write and
phase_addr asynchronously, and a capture pulses if hreadyout reaches 1 before the three clear.

Method
~~~~~~

* rtl/, tb/, tests/cases, the model and release 1.5's patch set stay as released, since they
  rebuild the released layouts. The mend and its tests are the patch set in
  eco/reset_crossings, applied after release 1.5's to a copy under build/.
* The mend changes the reset value of 20 registers (four state bits and 16 W bits), which a
  metal-only change can only make with two spare inverters and new wiring on each, and release
  1.5's ECO left the spares near the crossings with few gates. Both tops are therefore laid out
  anew from the patched sources synthesized whole: the 1x4 top by release 1.4's top stages
  (build/ccr_top, sign-off configurations ccr_top and ccr_top_150) and the derivative by
  release 1.6's (build/2x2, ccr_top_2x2 and ccr_top_2x2_150). The quadrant is release 1.4's,
  and make checks its seven files against release 1.4's checksums.
* Release 1.5's ECO stage and its sign-off configurations (ccr_top_eco2, ccr_top_eco2_150) are
  no longer built. They stay in the tree and run at commit 1ec0129, as release 1.6 was
  released.

Changes to the 1x4 top's stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1x4 top keeps release 1.4's floorplan, pins, power grid, spare map and clock trunk. Laid
out from the new netlist, three of its stages needed a change, each shown by a run (run record,
Release 1.7 layout):

* FIFO SRAM read clock. The builder gives macro clock pins a tree of their own, and its branch
  to u_sram_hi, 1.0 mm from every clk_rd register, reached the pin at 2.811 ns, over the
  2.65 ns that the margins allow. An SRAM whose clock pin has no clk_rd register within 300 um
  now leaves the builder's tree and takes a line of trunk buffers from the clk_rd mux output,
  one at each end and one for each 900 um between, and two of clk_rd's delay stages sit behind
  the mux in front of the registers' tree (READ_CLOCK_TREE_STAGES), so that the line's 0.6 ns
  fits in the tree's share. u_sram_lo, 23 um from a register, stays on the builder's tree.
* Tree drivers. Drivers of the builder's trees whose pins see more than 0.15 ns at the slow
  corner on the placement's estimate take the next size up before the lines are balanced
  (flow/ccr_top/clock_drivers.tcl). The derivative needed it (11 drivers of its south tree at
  inv_4 with seven leaves, 0.208 ns on sign-off's extraction), the 1x4 top has none.
* Second ECO round. After the ECO's route, a net still over the slew or load limit on the
  extracted wires gets a buffer beside its driver, with the cells around the driver free to
  make room, and only those nets are routed again. The derivative had one such net (0.516 ns
  against 0.5 ns, an a22oi_1 driving a buffer 110 um away between the FIFO SRAMs).
* Tie groups. An antenna diode that the router put on a tie net of u_sram_hi's BIST pins gave
  it nine loads, over the library's fanout limit of 8, so the 1x4 top groups ties by seven.
* Useful skew. The estimator's compare of a singles count against the three thresholds is 36
  cells deep. At 150 MHz it kept 1.0 ns of sign-off setup but lost 1.17 ns to the router's
  crosstalk delta (-0.163 ns judged at u_rate_est.level[3][1]), and the ECO's repair took its
  steps back as not worth their area. The 32 level registers are clocked two delay buffers
  after their leaves (CLOCK_LATE_LOADS, CLOCK_LATE_STAGES). What they launch has time to spare,
  their clock stays under the insertion limit with the margin, and the repair mends the hold
  that the delay costs.
* Crosstalk round. After the ECO's route, setup is repaired once more under the crosstalk terms
  on the extracted wires (ECO_CROSSTALK_ROUND), and the changed nets and any net that took a
  spacing rule are routed again. It sized up the status bus from u_quad3 into u_rate_est.data,
  the worst end once the level registers were late.

The derivative keeps release 1.6's floorplan, power grid, spare map and clock trunk, and takes
the tree-driver sizing and the second ECO round. Its crosstalk-judged setup at 150 MHz is
positive without useful skew or the crosstalk round, and both stay off there.

Event hold
~~~~~~~~~~

The events' minimum input delay counts from the mean clock arrival at the top's clk_core
registers, so the hold margin at the quadrants' event pins follows how close the south line
lands to the quadrant leaves. In release 1.4 it landed 7 ps early, in release 1.7's 1x4 top
38 ps early (half a stage of the line's buffer is about 50 ps), and the ECO's hold repair puts
a delay cell on most event inputs: 1,349 hold buffers in the ECO against release 1.4's 507.
The top holds 1,911 hold cells of 22,517 um2 against release 1.4's 1,192 of 13,461 um2, 2.6% of
its cell area more. No finer balance of the line was tried.
