Release 1.6 floorplan: the 2x2 outline, the strip's depth and the FIFO SRAMs
============================================================================

The derivative's top was taken from the patched sources (synthesized whole; the netlist equals
the ECO top's synthesis byte for byte) through the top's stages with its own floorplan, pin,
power grid and clock trunk scripts (flow/ccr_top_2x2). Every run here used 6 or 4 threads for
the stages and 8 for detailed routing, and the grade of the layout, clk_core at 6.667 ns.
Figures of global routing are the router's own totals; "adjusted capacity" is the capacity left
after the top's layer adjustments (flow/ccr_top/route_adjust.tcl).

Outline
-------

Two quadrant rows of 255 rows each, a channel of 30.24 um in each row (the quadrant pitch on
the site grid), bands of 8 rows (30.24 um) above the north row and below the south row, and
release 1.4's margins (15.36 um at the sides, 18.90 um at the top and bottom). The width is
2 x 1,520.16 + 30.24 + 2 x 15.36 = 3,101.28 um; the height is 1,927.80 + 2 x 30.24 + 2 x 18.90
plus the strip. The locked ceiling of 7,440,000 um2 allows a strip of at most 95 rows
(359.10 um; 7,397,111 um2).

The south row was placed mirrored about the x axis (MX) with the placer's own place_macro; it
took the orientation without a message, and so did the sign-off command's checks of placement,
macros, DRC and LVS in runs d3 to d6 and the release run (run record, Release 1.6 sign-off). The
quadrant's LEF gives no SYMMETRY; nothing here read that as a refusal, and R180 was not needed.

FIFO SRAM arrangements and the strip's depth
--------------------------------------------

The SRAMs are stacked, the lower mirrored (MX, pins up) and the upper R0 (pins down), with
their pins facing rows of FIFO logic between them, and kept FIFO_CLEARANCE (3 rows, 11.34 um;
4 rows in f1 and f2) from the quadrant edges for the quadrant pins' wires.

.. list-table::
   :header-rows: 1

   * - run
     - strip
     - arrangement
     - between the SRAMs
     - global route
   * - f1
     - 85 rows
     - A, east end
     - 17.12 um
     - failed: 4,582 tracks over; "545 nets must cross the edge of the area from (2368.8,
       1152.0) to (3052.8, 1188.0) um, but at these settings the router counts 323 tracks
       across it", up to 238% near (2592.0, 1180.8)
   * - f2
     - 85 rows
     - B, middle span
     - 17.12 um
     - not reached: spare clusters fell into the 4-row clearances, outside rows (placement
       check DPL-0033); the spare map now keeps clusters off the stack and its clearances
   * - f3
     - 95 rows
     - A
     - 62.48 um
     - 0 tracks over
   * - f4
     - 95 rows
     - B
     - 62.48 um
     - failed: 917 tracks over; tightest (1584.0, 1368.0) - (1612.8, 1396.8) um at 168%, the
       north channel's mouth
   * - f5
     - 90 rows
     - A
     - 43.58 um
     - 5 tracks over the adjusted capacity, all within free tracks; tightest (2390.4, 1180.8) at
       107%, the west mouth of the gap between the SRAMs
   * - f6
     - 92 rows
     - A
     - 51.14 um
     - 0 tracks over; tightest (2433.6, 1166.4) at 102%
   * - f9
     - 91 rows
     - A
     - 47.36 um
     - 1 track over the adjusted capacity, within free tracks; tightest (2419.2, 1180.8) at 102%
   * - f10
     - 93 rows
     - A
     - 54.92 um
     - 14 tracks over the adjusted capacity, within free tracks; tightest (1468.8, 1022.4) at 97%

f3 to f6 ran with the first power grid of d1 below; f9, f10 and d3 with the final one, whose
TopMetal2 straps run across the quadrants (the power grid costs no signal layer, but the
placement differs with it). Between neighbouring depths the overflow moved by up to 14 tracks
with the placement, so no single run decides a depth; the smallest depth at which a run reached
no overflow is 92 rows, which is kept. Its run with the final grid (d3) had 1 track over the
adjusted capacity on one gcell edge near the north channel's mouth, with free tracks there, and
detailed routing finished with no violation.

Arrangement A is kept. In B the stack fills the middle span, where the clock split, the
channels' mouths and the shared units meet, so the buses from the quadrants' strip-side pins
and the units between them are pushed round the stack and gather at the north channel's mouth
(f4: 917 tracks over). In A the middle span is open and the stack sits by the readout's pins
and clk_rd. The other judgements, on the global routes of f3 and f4 at 6.667 ns (the router
kept f4's congested routes for its reports), by flow/ccr_top_2x2/first_place_report.tcl and the
stage's clock reports:

.. list-table::
   :header-rows: 1

   * - figure
     - A (f3)
     - B (f4)
   * - overflow
     - 0
     - 917 tracks
   * - clk_rd insertion, latest register, slow corner (aim 2.65 ns)
     - 2.317 ns after the tree
     - 2.388 ns at global route
   * - readout outputs, worst slack of the 4.0 ns budget, slow corner
     - +3.086 ns
     - +3.190 ns
   * - dump data into u_readout.wr_data at 150 MHz, worst of the four quadrants, slow / fast
     - +3.537 / +5.737 ns
     - +3.819 / +5.742 ns

In B the clk_rd line ran from the east edge's pin towards the mux (1.3 mm) in place of the
delay line, and the balance set its length in delay cells as in A (14 cells in both). The
readout's clock, its outputs and the dump path differ by less than 0.3 ns and meet with room
in both, so overflow decides.

First placement (d3, the kept floorplan)
----------------------------------------

Before the tree, by flow/ccr_top_2x2/first_place_report.tcl on the placed database (make
run-tcl with STAGE_IN_DB set to build/2x2/ccr_top/place/ccr_top.odb and REPORT_OUT), at the
slow and fast corners of the flow, ideal clocks, worst slack:

.. list-table::
   :header-rows: 1

   * - path
     - 150 MHz slow
     - 150 MHz fast
     - 133 MHz slow
     - 133 MHz fast
   * - ev_code_start to u_quad0 / u_quad1
     - +0.750 / +0.761
     - +1.367 / +1.365
     - +1.583 / +1.594
     - +2.200 / +2.198
   * - ev_code_start to u_quad2 / u_quad3 (about 3.1 mm)
     - +0.239 / +0.235
     - +1.024 / +1.022
     - +1.072 / +1.068
     - +1.857 / +1.855
   * - ev_code_start to the controller
     - +0.534
     - +1.264
     - +1.367
     - +2.097
   * - dump data into u_readout.wr_data, from u_quad0 / 1 / 2 / 3
     - +3.703 / +4.545 / +3.624 / +4.221
     - +5.288 / +5.671 / +5.269 / +5.534
     - +4.536 / +5.378 / +4.457 / +5.054
     - +6.121 / +6.504 / +6.102 / +6.367
   * - root gate enables
     - +3.942
     - +5.336
     - +4.775
     - +6.169
   * - readout stream outputs
     - +3.993
     - +4.996
     - +3.993
     - +4.996

ev_code_start to the south row is the shortest of these, as planned (0.24 ns at 150 MHz, slow
corner, before the tree), and needed none of the remedies. The quadrant budgets (event wiring,
clock at gclk, output loads) read the sign-off extraction and were taken on the routed layout
(Release 1.6 sign-off), not at placement.

Power grid
----------

d1 (95 rows, routed) gave each quadrant an instance grid of TopMetal2 straps in its row's
pattern. The straps then ended at the quadrant's outermost pins, and sign-off's grid check
failed: "connected/VDD: 144 pins and shapes are cut off: u_quad2/VDD, u_quad0/VDD, ...". Runs
with the straps extended to the core ring and with a halo over the side margins left them cut
off as well, and lost the VSS strap at the quadrant's south edge (300 of 320 VSS points). The
kept grid (flow/ccr_top_2x2/pdn.tcl, from d2) has three sets of straps in the core grid, each
across the whole core to the ring: the south row's (VDD first, 17 sets from the south band),
the strip's (6 sets) and the north row's (VSS first, 17 sets into the north band), spaced 6 um
apart at their meeting. On d2 the grid and IR items passed (static drop 0.046%), and the
supply-point check (make check-quadrant-sources) found each quadrant's 304 VDD and 320 VSS
points equal to release 1.4's, in both rows. The first try, with the offsets taken as strap
edges rather than centres, failed that check ("u_quad2 gets other VDD points than the first
copy"), as it must.
