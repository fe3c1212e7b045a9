Firebrick-CCR integration
=========================

Firebrick-CCR is handed to the chip as one hard block, ccr_top, with its four quadrants
already merged into its layout and its netlists. The chip places it with its north edge
towards the TDC front end and its south edge towards the AHB-Lite bus and the readout
neighbour, and feeds its supply on TopMetal2. This note gives what the chip needs to place,
power, clock and time the block. Ports and registers are described in Firebrick-CCR
interface, and the derivation of every budget in Firebrick-CCR constraints.

Every figure is taken from release run r13 (release 1.2), built from commit 3004dce in a clean
clone. That run took both levels to GDS once, ran the sign-off command on each level at both
speed grades (ccr_quadrant and ccr_top at 7.5 ns, ccr_quadrant_150 and ccr_top_150 at
6.667 ns), ran the project's own checks at both periods on the final layouts as the sign-off
command extracted them (make signoff), and then collected the hand-off (make handoff). Each
table names the report that it was read from. Where a figure is the same at both grades, it is
given once. A sign-off run writes nothing outside build/, so the checkout stayed clean and the
manifests give the commit as 3004dce without -dirty.

Release 1.2 adds a 150 MHz speed grade to the specification's 133 MHz. There is one layout,
built with clk_core and the quadrant clocks at 6.667 ns, and it is signed off at 6.667 ns and
at 7.5 ns. For the chip the changes are these:

* The hand-off carries the constraints of both grades, ccr_top.sdc and ccr_top_shift.sdc at
  7.5 ns and ccr_top_150.sdc and ccr_top_150_shift.sdc at 6.667 ns. Only the figures that are
  shares of clk_core's period or bounds tied to it differ between them: the budgets of the scan
  ports on clk_core, the bound on por_n and the bounds on the crossings.
* Every SDC holds data edges to 0.5 ns at the slow corner, at the block's ports as well as
  inside (Port budgets).
* The quadrant's SDC loads its outputs with the largest loads that the routed top puts on them
  instead of 10 fF (0.22 pF on dmp_data, st_data and ctl_clear_done and 0.14 pF on scan_out at
  the slow corner), and holds their edges to 0.4 ns. This changes the quadrant's constraints
  and layout only. The block's own outputs still carry 10 fF.
* The dump path of the RTL takes one register stage more. A dump read at the quadrant's pins
  now returns its word four cycles later instead of three. This is not visible at the block's
  ports, except that a dump takes one clk_rd cycle more (2,070 cycles at 133 MHz instead of
  2,069).

The outline, the signal and supply pins and the keep-outs are those of release 1.1.

Release 1.3
-----------

Release 1.3 adds RESTART_DONE (IRQ_STATUS[2], IRQ_ENABLE[2]) by a functional ECO of the
routed release 1.2 top (interface notes, Restart done). For the chip:

* No pin, port, outline, keep-out, supply pin, clock, mode or constraint changed. The ECO top's
  LEF is release 1.2's byte for byte (sha256 441f0917...), and so are the SDC files of both
  modes at both grades. The quadrant's GDS, LEF and views are release 1.2's.
* irq can now also rise for RESTART_DONE, once firmware sets IRQ_ENABLE[2]. Both new bits
  reset to 0, so software written for release 1.2 sees no change.
* The new views are the ECO top's: ccr_top.gds, ccr_top.def, the netlists, the SPEF files of
  each corner and the Liberty of each corner, collected by make handoff into
  build/handoff_eco1/ccr_top with release 1.2's quadrant beside them in
  build/handoff_eco1/ccr_quadrant.
* The scan chain on hclk (scan_in[18] to scan_out[18]) holds 892 flops instead of 886. The
  chip's scan patterns must take the new length.
* Boundary timing moved a little, because the router moved wires beside the change. The
  latest valid time of the AHB outputs after hclk rose from 2.042 to 2.092 ns at the slow
  corner and from 0.810 to 0.828 ns at the fast corner (hrdata[1]), and the earliest by 2 ps
  or less. The event inputs and the stream outputs read as in release 1.2
  (ccr_top_view_timing.rpt of r13 and r14). Every port budget is met with more than 8 ns to
  spare on the AHB outputs, and the ECO top's Liberty carries the new figures.

Release 1.4
-----------

Release 1.4 is the next base. RESTART_DONE is in the RTL, and both levels are laid out again
with spare cells, so that a later fix can be made in the metal layers only. For the chip:

* No port, pin, pin order, outline, keep-out, supply pin, clock, mode or constraint changed.
  The LEF pins and sizes of both levels are release 1.3's. Only the antenna figures of the
  pins differ, because the wires behind them were routed again.
* The function is release 1.3's, so software sees no change. The scan chains have the lengths
  of release 1.3: 813 or 814 flops on each quadrant chain, and 643, 650, 892 and 388 flops on
  the top's chains 16 to 19. Spare flops are on no chain.
* Every view is new: GDS, DEF, netlists, SPEF and Liberty of both levels (make handoff into
  build/handoff, run r15). The SDC files of both modes at both grades are release 1.3's byte
  for byte.
* Boundary timing moved as the table gives it (ccr_top_view_timing.rpt of r14 and r15). The
  AHB outputs are valid up to 0.58 ns later, because hclk's tree is longer (insertion
  1.355 ns at the latest register against 1.144 ns) and the routes to the output buffers
  changed. They keep 6.8 ns of the 9.5 ns that the slave has to hrdata. The readout's earliest
  output moved 0.113 ns later and its latest 0.034 ns earlier, with clk_rd aimed 70 ps earlier.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 18 18

   * - corner
     - group
     - figure (ns)
     - release 1.3 (r14)
     - release 1.4 (r15)
   * - slow
     - events
     - setup, hold
     - -3.334, +4.250
     - -3.352, +4.339
   * - slow
     - stream
     - latest, earliest
     - 4.698, 3.670
     - 4.664, 3.783
   * - slow
     - ahb
     - latest, earliest
     - 2.093, 1.367
     - 2.675, 1.655
   * - fast
     - events
     - setup, hold
     - -1.415, +1.851
     - -1.428, +1.881
   * - fast
     - stream
     - latest, earliest
     - 1.958, 1.520
     - 1.922, 1.565
   * - fast
     - ahb
     - latest, earliest
     - 0.829, 0.579
     - 1.056, 0.704


Release 1.5
-----------

Release 1.5 adds PARTIAL to the status beat ([24:21]) and moves ID to 0x0CC2_0002 (interface
notes, Readout stream and Registers) by a metal-only ECO of the routed release 1.4 top. For the
chip:

* Masks: Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3 change, and only in the top cell
  (the mask check, ccr_top_masks.rpt in the hand-off). Every base layer, Metal5, TopMetal1,
  TopMetal2, Via4, TopVia1 and TopVia2 are release 1.4's. Seven masks are to be ordered.
* No cell is added, removed, resized or moved, and no port, pin, pin order, outline, keep-out,
  supply pin, clock, mode or constraint changes. The top's LEF is release 1.4's byte for byte
  (the hand-off checks it against release 1.4's checksum), and so are the SDC files of both
  modes at both grades. The quadrant's GDS, LEF and views are release 1.4's.
* Software: the status beat's bits [24:21] were always 0 and now carry PARTIAL, and ID reads
  0x0CC2_0002. Nothing else that software sees changes.
* The new views are the ECO top's: ccr_top.gds, ccr_top.def, the netlists, the SPEF and the
  Liberty of each corner, collected by make handoff into build/handoff_eco2/ccr_top with
  release 1.4's quadrant in build/handoff_eco2/ccr_quadrant, and the change lists
  (ccr_top_changes.tsv, one line a rewired pin; ccr_top_nets.tsv, every net the change routed;
  ccr_top_spares.txt, the spare cells used).
* The top's scan chain 17 (scan_in[17] to scan_out[17]) holds 655 flops instead of 650. The
  other chains keep their lengths, and the chip's scan patterns must take the new one.
* Boundary timing: the change touches no port's path, and the tree of clk_core gains three
  leaves on parent nets with room. The ECO top's views give every port figure of release 1.4's
  table to within 1 ps (ccr_top_view_timing.rpt of release run r17).

The change uses 54 spare cells of clusters c16 to c22 in the south strip, one spare flop of
each of c17 to c21, and the inv_4 of c17 to c22 (three as new clock leaves, the others as
repeaters). Every cluster keeps a spare flop, and the spare check on the ECO top passes with
every register within its region's reach of an unused spare flop. Clusters c19, c20 and c22
have few gates left, and the parent nets clknet_5_11, 5_23 and 5_25 each have one free load
less.


Release 1.6: the derivative in a 2x2 outline
--------------------------------------------

Release 1.6 is the same block in a near-square outline for the family's sensor whose front end
is split into a north half (channels 0 to 63) and a south half (64 to 127), with the MCU fabric
to the west and the readout neighbour to the east (interface notes, Physical form of the 2x2
derivative). Function, ports, registers, ID (0x0CC2_0002), clocks, modes, resets, port budgets
and constraints are release 1.5's; the SDC files of both modes at both grades are the same files.
The quadrant is release 1.4's ccr_quadrant, GDS, LEF and views byte for byte, placed R0 in the
north row and mirrored about the x axis (MX) in the south row. make handoff collects the
derivative in build/handoff_2x2/ccr_top, beside release 1.4's quadrant in
build/handoff_2x2/ccr_quadrant, with a manifest of each.

Pin map
~~~~~~~

The block is 3,101.28 x 2,373.84 um (7,361,943 um2), origin at the lower left. Pins are 0.20 x
0.72 um rectangles at the edge: on Metal2 and Metal4 on the north and south edges (at least
0.96 um apart between neighbours on one layer), and on Metal3 and Metal5 on the west and east
edges, alternating, 0.84 um apart.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - pins
     - count
     - edge
     - position along the edge (um)
   * - ev_valid, ev_time of channels 0 to 63
     - 832
     - north
     - x 21.12 to 3,080.16, straight above the u_quad0 and u_quad1 pins that they feed, in
       channel order
   * - clk_core, ev_code_start
     - 2
     - north
     - x 1,550.40 and 1,551.36 (Metal2), over the north channel
   * - ev_valid, ev_time of channels 64 to 127
     - 832
     - south
     - x 21.12 to 3,080.16, straight below the u_quad2 and u_quad3 pins that they feed, in
       channel order (the mirrored row keeps each pin's x)
   * - hclk, hresetn, the AHB-Lite slave, irq
     - 89
     - west
     - y 1,152.90 to 1,226.82
   * - por_n, scan_mode, scan_en
     - 3
     - west
     - y 1,150.38 to 1,152.06
   * - scan_in, scan_out of u_quad0, u_quad2 and chains 16 and 18
     - 20
     - west
     - y 1,140.30 to 1,233.54, u_quad0's above the bus pins and the rest below
   * - clk_rd, rdo_ready, rdo_valid, rdo_last, rdo_data
     - 68
     - east
     - y 1,158.78 to 1,215.06, facing the rows between the FIFO SRAMs
   * - scan_in, scan_out of u_quad1, u_quad3 and chains 17 and 19
     - 20
     - east
     - y 1,148.70 to 1,221.78

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole outline, as release 1.4's
does, so chip wires reach the pins from outside the edges.

Clock entry and event budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_core enters at the north edge's centre and runs down the north channel to a split at the
strip's centre, from which equal lines go up the north channel and down the south channel to
each row's root gates (plan, Release 1.6). Both front-end halves therefore see one clk_core
pin and one insertion: the event budget of each half is release 1.4's (input delay 3.4 ns
maximum and 0.4 ns minimum after the front end's clk_core edge, whose insertion is 5.1 ns), the
north half's pins on the north edge and the south half's on the south edge. The south half's
events cross the south band only, as the north half's cross the north band. ev_code_start comes
from the north edge's centre to all four quadrants and the controller, about 3.1 mm to the south
row. hclk enters on the west edge and clk_rd on the east edge, each behind its test clock mux;
in shift mode both trees hang on clk_core. The figures of the release run are in the README's
1.6 table.

Supply
~~~~~~

The supply pins VDD and VSS are the top's TopMetal2 straps across the whole width (0.36 to
3,100.92 um), 10 um wide in pairs 6 um apart every 60 um, with the ring's lines. They come in
three sets: over the south row and the south band, VDD first (the pair's lower strap) from
y = 31.02 um (strap centres) in 17 pairs; over the strip, 6 pairs; over the north row and the
north band, VSS first from y = 1,366.82 um in 17 pairs. Neighbouring sets keep at least 6 um
(TM2.bR). Over each quadrant the straps land on its TopMetal1 supply pins at release 1.4's
points in the quadrant's own frame (304 VDD and 320 VSS vias a copy), so the quadrant's
signed-off IR share holds as it is (make check-quadrant-sources).

Spare cells for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each quadrant holds 34 clusters (28 full, 6 gate-only) and the top 33 full ones, placed on the
grid of each level's spare map (plan, Spare map). A full cluster has two inv_1, two nand2_1,
two nor2_1, an a21oi_1, an o21ai_1, a mux2_1, an xor2_1, a buf_2, two sdfrbpq_1 and one inv_4
clock driver, with five tielo cells. A gate-only cluster has the gates and three tielo cells.

* Instances are named spare_<cluster>_<role>, for example spare_c12_nand0 or spare_c12_flop1,
  and their tie nets spare_<cluster>_low<k>. The top's netlist carries the quadrants' spares
  under each quadrant instance (u_quad0/spare_c12_nand0).
* Every input is on a tie net of its own cluster and every output is open. A change takes an
  input off its tie net and onto a signal, and connects an output. A tie net keeps at most 8
  loads (7 at release 1.7's 1x4 top), so freeing an input never breaks the tie rules.
* A spare flop is held in reset (RESET_B low), its clock and scan pins are tied low, and it is
  on no chain. A change that uses one connects RESET_B to the domain's reset, CLK to a clock
  net and, for test, SCD and SCE into a chain of the same clock.
* Clock: within about 100 um of a leaf with a free load (fewer than 8), a spare flop may hang
  on that leaf. Farther away, or where the leaves are full, the cluster's inv_4 becomes a new
  leaf fed from a parent net of the domain with a free load. The own spare check lists, for
  every full cluster, the nearest such parent net and its distance, at most 200 um in a
  quadrant and 300 um at the top.
* The layout keeps clock insertion and skew 50 ps inside their limits, clock-path slew 20 ps
  inside, and setup and hold at least +0.05 and +0.02 ns at both grades (plan, Margins for a
  metal-only change), as room for the load that a change adds.

Release 1.7: the reset crossings mended
---------------------------------------

Release 1.7 mends two faults in the crossings between hclk and clk_core, in both forms
(interface notes, Registers and Commands and commits). After power-on reset STATUS, FRAME_NUM and
ZONE_ACT read the clk_core side's reset values until the first copy arrives, so firmware that
polls STATUS for RUN after power-on sees RESET and CLEAR first, and an hresetn assertion while a
second QCMD or COMMIT write waits no longer replaces the command in flight. ID stays
0x0CC2_0002, so firmware cannot tell release 1.7 from 1.5 or 1.6 by a register.

Both tops are laid out anew from the mended sources on release 1.4's quadrant, which is
unchanged. Outlines, pin places and names, supply straps, keep-outs, clocks, modes, port budgets
and the SDC files are those of release 1.4's top and of release 1.6's derivative, so the chip's
floorplan and constraints stay. GDS, DEF, netlists, SPEF and the tops' timing views are new and
must be taken from build/handoff and build/handoff_2x2 of release run r19. The spare clusters
are in the same places and all unused. At the 1x4 top the estimator's level registers are
clocked two delay buffers late (plan, Release 1.7), which sets the top's clk_core insertion at
4.941 ns at the slow corner, under the 5.1 ns that the front end's launch is balanced to.

Every figure in the sections below is release 1.2's (run r13) unless it names release 1.3's
run r14, and was not measured again for release 1.4. Release 1.4's figures are in the README's
tables and the run record Release 1.4 sign-off (run r15). The ECO top measured the same worst setup and hold slack as release 1.2 at both
grades, the same clk_core and clk_rd insertion and skew, and hclk insertion and skew of
1.144 and 0.178 ns against 1.090 and 0.133 ns.

Hand-off files
--------------

make handoff collects each level into build/handoff/LEVEL (HANDOFF_DIR sets the folder)
once make signoff has run. Only the top's LEF and Liberty, their timing against flat and the
constraints of each grade are written there. Everything else is copied from the final layouts
and from the last sign-off runs. A file that a sign-off run read must still be the file that it
judged, and so must the quadrant's views from which the top's are written, or the target
fails. The quadrant's files are included because the top's
sign-off reads them. The chip needs only ccr_top.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - file
     - content
     - made by
   * - ccr_top.gds
     - layout with the kit's cells, the SRAMs and the quadrants merged
     - make top
   * - ccr_top.def
     - routed layout, the reference for the LEF check
     - make top
   * - ccr_top.lef
     - abstract: outline, signal pins, supply pins and obstructions
     - make handoff
   * - ccr_top_slow.lib, ccr_top_typ.lib, ccr_top_fast.lib
     - timing model, one session per corner under the 133 MHz constraints, from the routed top
       with the flow's extraction of that corner
     - make handoff
   * - ccr_top_CORNER_latency.rpt
     - clock latency of the top's own sinks in each view's session
     - make handoff
   * - ccr_top.v
     - final netlist without physical cells
     - make signoff-top
   * - ccr_top_physical.v
     - final netlist with the fill cells
     - make top
   * - ccr_top_pg.v
     - power-aware netlist without physical cells
     - make signoff-top
   * - ccr_top_slow.spef, ccr_top_typ.spef, ccr_top_fast.spef
     - the sign-off command's extraction at each corner, named as in ccr_top.v
     - make signoff-top
   * - ccr_top.sdc, ccr_top_shift.sdc
     - constraints of the func and shift modes at 133 MHz, with clk_core's period written in
     - make handoff
   * - ccr_top_150.sdc, ccr_top_150_shift.sdc
     - the same at the 150 MHz grade
     - make handoff
   * - ccr_top_views.rpt, ccr_top_view_timing.rpt
     - the views checked against each other, and the Liberty against flat timing
     - make handoff
   * - manifest.tsv
     - every file with the make target that made it, the commit (with -dirty for a changed
       tree) and its sha256, headed by the verdict of each of the four sign-off runs
     - make handoff

The flow writes no power-aware netlist of its own. ccr_top_pg.v is the one that the sign-off
command writes from the final layout. The netlists and SPEF files are those of the 133 MHz
sign-off run, and the 150 MHz run writes the same files from the same layout. The sign-off
command's LVS compares the extracted GDS with the layout database and not with this netlist,
which is handed off for the chip's own LVS and simulation. The SDC files source the sign-off
command's helper (sdc.tcl) for at_mean_arrival and mean_clock_arrival, which count the port
budgets from the mean clock arrival at the block's registers.

scripts/check_views.py checks the views against each other before the manifest is written:
the LEF's pins, their layers, their sides and every shape against the routed DEF, every
routed layer against the LEF's obstructions, and the Liberty's pins, directions, clock pins
and supply pins against the netlists' ports, the SDC's clocks and the LEF. It fails on any
difference, and when it reads nothing from a file.

Outline and pins
----------------

The block is 6,201.60 x 1,315.44 um (8,157,833 um2), with its origin at the lower left. The
figures of this section are read from ccr_top.lef and ccr_top.def. Every signal pin is a 0.20 x
0.72 um rectangle at the edge, on Metal2 or Metal4, and neighbouring pins are at least 0.96 um
apart.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - pins
     - count
     - edge
     - position along the edge (um from the west corner)
   * - ev_valid, ev_time
     - 1,664
     - north
     - 21.02 to 6,179.42, above the channels that they feed
   * - clk_core, ev_code_start
     - 2
     - north
     - 3,100.22 and 3,101.18 (Metal2)
   * - scan_in, scan_out
     - 40
     - south
     - 863.42 to 5,524.22, in pairs along the edge
   * - hclk, hresetn and the AHB-Lite slave, irq
     - 89
     - south
     - 1,993.34 to 2,085.50
   * - por_n, scan_mode, scan_en
     - 3
     - south
     - 3,095.90 to 3,097.82
   * - clk_rd, rdo_ready, rdo_valid, rdo_last, rdo_data
     - 68
     - south
     - 4,124.06 to 4,188.38

Keep-outs and routing
~~~~~~~~~~~~~~~~~~~~~

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the block
leaves no routing layer to the chip, and chip wires reach the pins from outside the edge. The
block's own shapes come closest to its edge as follows:

* the signal pins, which touch the north and south edges
* the power ring on TopMetal1 and TopMetal2, 0.36 um inside the east and west edges and
  1.90 um inside the north and south edges
* the standard-cell rows, 15.36 um inside the east and west edges and 18.90 um inside the
  north and south edges

The chip keeps its own shapes on each layer at least the kit's spacing away from these. We
ask for no halo beyond that. Abutment against chip wiring has not been checked.

Supply
------

The supply pins VDD and VSS are the top's TopMetal2 straps. They run east to west over the
whole width, from 0.36 um to 6,201.24 um, in pairs of 10 um straps 6 um apart every 60 um.
The ring's two 5 um lines of each net are part of the pins.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - shapes
     - width
   * - VDD
     - TopMetal2
     - 21 straps and 2 ring lines
     - 10 um and 5 um
   * - VSS
     - TopMetal2
     - 21 straps and 2 ring lines
     - 10 um and 5 um

The chip's TopMetal2 supply continues each strap across the east edge, the west edge or both.
TopMetal2 is the kit's top layer and the straps of both nets alternate over the whole height,
so no chip supply line can reach them from above or cross the block north to south. Inside
the block the TopMetal2 straps reach the TopMetal1 grid and ring by vias, and each quadrant's
supply pins (19 VDD and 20 VSS straps of TopMetal1, 4 um wide) are joined from the TopMetal2
straps above by TopVia2 alone.

On the testbench's workload at the typical corner the block draws 145.7 mW at 133 MHz (144.3 mW
in release 1.1) and 163.7 mW at 150 MHz, where the workload runs clk_core at the grade's period
and hclk and clk_rd at 20 ns and 10 ns as before. At 133 MHz the quadrants take 4 x 31.20 mW
and the top's own logic and FIFO SRAMs 20.88 mW, and at 150 MHz 4 x 35.14 mW and 23.19 mW. The
groups below are read from the report.json of each sign-off run. At the top the macro group
holds the four quadrants and the two FIFO SRAMs. Glitch power is left out, because the activity
comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - clock (mW)
     - sequential (mW)
     - combinational (mW)
     - macro (mW)
     - total (mW)
   * - ccr_quadrant
     - 133 MHz
     - 4.47
     - 18.54
     - 4.15
     - 4.04
     - 31.20
   * - ccr_quadrant
     - 150 MHz
     - 5.03
     - 20.85
     - 4.68
     - 4.58
     - 35.14
   * - ccr_top
     - 133 MHz
     - 4.66
     - 10.60
     - 1.34
     - 129.07
     - 145.67
   * - ccr_top
     - 150 MHz
     - 5.07
     - 11.50
     - 1.53
     - 145.64
     - 163.74

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func / shift
     - uncertainty, setup / hold
   * - clk_core
     - clk_core, north
     - 7.5 ns, 6.667 ns at 150 MHz / 40 ns
     - 0.2 / 0.05 ns
   * - hclk
     - hclk, south
     - 20 ns / clk_core in its place
     - 0.5 / 0.05 ns
   * - clk_rd
     - clk_rd, south
     - 10 ns / clk_core in its place
     - 0.3 / 0.05 ns

clk_core, hclk and clk_rd are unrelated. Each quadrant is clocked by its own root gate, a
latch-based gating cell (u_gate_q0.u_cg to u_gate_q3.u_cg), on whose output the constraints
define gclk_q0 to gclk_q3 as clk_core divided by 1. A trunk buffer after each gate drives the
quadrant's gclk pin. hclk and clk_rd reach their trees through the test clock muxes
u_hclk_mux and u_clk_rd_mux, which pass clk_core in their place when scan_mode is 1. The two
shift lines from the clk_core trunk to these muxes keep at least two stages each, spaced
evenly from their shared driver towards each mux.

The port budgets count from the mean clock arrival at each clock's registers. The sign-off runs
of r13 read these means at every corner (clock_arrival_* in report.json, in ns), with the same
figures at both grades. At the top they cover the top's own registers only, and the quadrant's
gclk is measured from the quadrant's pin.

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - clk_core
     - 4.409
     - 2.770
     - 1.900
   * - gclk_q0 to gclk_q3
     - 4.379 to 4.419
     - 2.731 to 2.756
     - 1.847 to 1.863
   * - hclk
     - 0.993
     - 0.631
     - 0.433
   * - clk_rd
     - 2.460
     - 1.537
     - 1.040
   * - gclk, inside the quadrant
     - 0.648
     - 0.425
     - 0.302

The hand-off Liberty of r13 gives the insertion from the pin at each corner as below. Each
range runs from the smaller of the rise and fall min_clock_tree_path to the larger of the rise
and fall max_clock_tree_path, at a pin slew of 0 (ccr_top_slow.lib, ccr_top_typ.lib and
ccr_top_fast.lib). The figures are nominal.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - clk_core
     - 4.343 to 4.629
     - 2.716 to 2.958
     - 1.840 to 2.004
   * - hclk
     - 0.939 to 1.077
     - 0.595 to 0.696
     - 0.406 to 0.477
   * - clk_rd
     - 2.392 to 2.651
     - 1.493 to 1.662
     - 1.006 to 1.094

The own clock check walks the whole block flat at the slow corner with the 5% derates, the
quadrants' trees included. On r13 it read the following at both periods (clock_tree.rpt):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion (ns)
     - limit (ns)
     - skew with common-path credit (ns)
     - limit (ns)
   * - clk_core
     - 14,351
     - 4.781
     - 5.1
     - 0.357
     - 0.7
   * - hclk
     - 886
     - 1.090
     - none
     - 0.133
     - 0.6
   * - clk_rd
     - 390
     - 2.698
     - 2.7
     - 0.211
     - 0.6

The constraints hold every pin of the block's clock trees to a transition of 0.22 ns at the
slow corner and 0.15 ns at the typical and fast corners. On r13 the worst pin of the top is
0.188, 0.125 and 0.085 ns at the three corners (u_gate_q3.u_cg/CLK), and the worst pin of the
quadrant is 0.150, 0.108 and 0.089 ns (clock_slew.rpt), in both modes and at both periods. The
clock pins are timed as driven by sg13g2_buf_8, and a chip clock with slower edges at the pins
is outside what was checked.

The constraints assume two neighbours, whose clock trees are of the same library and follow
the corner as ours does. Their figures hold at the slow corner and are scaled by s, 0.67 at
the typical and 0.46 at the fast corner (Firebrick-CCR constraints, Neighbour clocks at each
corner):

.. list-table::
   :header-rows: 1

   * - neighbour figure
     - slow
     - typical
     - fast
   * - front end's launch, its clk_core insertion (ns)
     - 5.100
     - 3.417
     - 2.346
   * - readout neighbour's clk_rd insertion (ns)
     - 2.700
     - 1.809
     - 1.242

The scaling assumes that our own trees scale no slower than the neighbours'. On r13 the mean
arrival of clk_core falls to 0.628 of its slow figure at the typical corner and 0.431 at the
fast corner, and that of clk_rd to 0.625 and 0.423, all below s.

Port budgets
------------

Delays are in ns and count from the mean clock arrival at the block's registers of that
clock (mean below), at each corner. Inputs are driven by sg13g2_buf_4 and clocks by
sg13g2_buf_8, and every output carries 10 fF. The 5% early and late derates apply to cells
and nets. Data edges are held to 0.5 ns at the slow corner, 0.4 ns at typical and 0.35 ns at
fast, so an input driven with slower edges at the pin is outside what was checked. Where a
budget depends on the grade, the table gives it at 133 MHz and then at 150 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 20 16

   * - ports
     - clock
     - func, max
     - func, min
     - shift, max / min
   * - ev_valid, ev_time, ev_code_start (in)
     - clk_core
     - 3.4 + 5.1 s - mean
     - 0.4
     - 10 / 0.4
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hresetn (in)
     - hclk
     - 10.0
     - 0.0
     - 10 / 0
   * - hreadyout, hrdata, hresp, irq (out)
     - hclk
     - 10.0
     - 0.0
     - 10 / 0
   * - rdo_data, rdo_valid, rdo_last (out)
     - clk_rd
     - 4.0
     - mean - 2.7 s
     - 10 / 0
   * - rdo_ready (in)
     - clk_rd
     - 4.0 + 2.7 s - mean
     - 0.0
     - 10 / 0
   * - scan_en, scan_in[17:0] (in), scan_out[17:0] (out)
     - clk_core
     - 3.75, 3.333
     - 0.0
     - 10 / 0
   * - scan_in[18] (in), scan_out[18] (out)
     - hclk
     - 10.0
     - 0.0
     - 10 / 0
   * - scan_in[19] (in), scan_out[19] (out)
     - clk_rd
     - 5.0
     - 0.0
     - 10 / 0
   * - por_n (in)
     - none
     - 7.5, 6.667 to every synchronizer, clock latency ignored
     - not checked
     - the same

In shift mode every budget counts against clk_core at 40 ns. The mean arrival is that of each
corner, so the budgets follow the block's own tree wherever it lands. On r13 the budgets that
depend on the corner come to the following delays in ns at both grades, as each sign-off
session applied them (effective.sdc of the func mode at each corner):

.. list-table::
   :header-rows: 1

   * - corner
     - events, max
     - rdo_data, rdo_valid, rdo_last, min
     - rdo_ready, max
   * - slow
     - 4.091
     - -0.240
     - 4.240
   * - typical
     - 4.047
     - -0.272
     - 4.272
   * - fast
     - 3.846
     - -0.202
     - 4.202

The Liberty against flat timing
-------------------------------

make handoff times the port paths of three interfaces through the top's Liberty and flat, with
both netlists linked and the quadrant's extraction read under each copy, as the flat timing
check does. Both sides take the clocks, case analysis, derates and output load of the 133 MHz
SDC, and each port is timed from a delay of 0 at its clock's edge. An input gives the setup
time before the clock edge at the pin and the hold time after it (a negative setup time means
the data may come after the edge), and an output its latest and earliest valid time after the
edge. The flat side reads the same netlists and extraction that the views were written from, so
the difference is that of the model alone. The table gives the worst port of each side and the
largest difference on any one port (ccr_top_view_timing.rpt of r13).

.. list-table::
   :header-rows: 1

   * - ports
     - figure (ns)
     - corner
     - flat
     - Liberty
     - largest difference
   * - events (1,665)
     - setup time
     - slow
     - -3.326
     - -3.334
     - -0.009
   * - events
     - hold time
     - slow
     - 4.240
     - 4.250
     - +0.010
   * - events
     - setup time
     - fast
     - -1.411
     - -1.415
     - -0.006
   * - events
     - hold time
     - fast
     - 1.847
     - 1.851
     - +0.007
   * - rdo_* (66)
     - latest, earliest valid
     - slow
     - 4.696, 3.670
     - 4.698, 3.670
     - +0.004, -0.004
   * - rdo_*
     - latest, earliest valid
     - fast
     - 1.956, 1.520
     - 1.958, 1.520
     - +0.002, -0.001
   * - hrdata, hreadyout (33)
     - latest, earliest valid
     - slow
     - 2.042, 1.365
     - 2.043, 1.365
     - +0.001, 0.000
   * - hrdata, hreadyout
     - latest, earliest valid
     - fast
     - 0.810, 0.579
     - 0.810, 0.579
     - 0.000, 0.000

The Liberty follows flat timing within 10 ps on every port at both corners, and within 4 ps
outside the event inputs. The typical corner and the other ports were not compared. The model's
delays are nominal and its checks hold the derates, so the chip's own derates must act on cell
delays alone (set_timing_derate -cell_delay), as they do in this comparison.
The views are written under the 133 MHz constraints. Apart from por_n's, their arcs do not
depend on clk_core's period, so the same Liberty serves both grades. The model writer leaves
out path exceptions with -through or -to. In this SDC those are the crossings between the
block's own clocks, which reach no port. por_n appears in the Liberty with setup arcs to all
three clocks, from the 133 MHz bound of 7.5 ns. It is asynchronous, and the chip should time it
as the constraints of its grade do (6.667 ns at 150 MHz). haddr[0], haddr[1] and htrans[0] are
not read and have no arc, and scan_mode has none, since the constraints hold it at 0.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - pin
     - behaviour
     - shortest assertion
     - timing
   * - por_n
     - power-on reset, active low, asserted at any time and released through a two-flop
       synchronizer in each of the seven clock domains
     - 60 ns (three hclk cycles) with every clock running
     - bound of one clk_core period (7.5 ns, 6.667 ns at 150 MHz) to every synchronizer, no
       hold check
   * - hresetn
     - AHB-Lite bus reset, asserted asynchronously and released on an hclk edge
     - two hclk cycles
     - an hclk input of 10 ns, recovery and removal checked at its flops

Test
----

scan_mode and scan_en are 0 in function. With scan_mode at 1 the root gates are forced on,
every reset synchronizer output is held released, and the test clock muxes pass clk_core
into the hclk and clk_rd trees, so every chain shifts on the clk_core pin. scan_en selects
shift. por_n and hresetn must be held high through shift and capture, because the slave's
bus-state flops take hresetn directly and the synchronizers' own flops take por_n. The shift clock is 25 MHz (40 ns) at clk_core, and the longest chain takes
886 x 40 ns = 35.4 us to load. The chains below were traced by the own scan shift check on
r13 (chains.rpt). The RTL change of the dump path adds two flops to each quadrant and five to
the top against release 1.1.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clock in function
     - where
   * - 0 to 15
     - 813 (even), 814 (odd)
     - gclk_q0 to gclk_q3, four chains each
     - u_quad0 (0 to 3) to u_quad3 (12 to 15)
   * - 16, 17
     - 643, 650
     - clk_core
     - top
   * - 18
     - 886
     - hclk
     - top
   * - 19
     - 388
     - clk_rd
     - top

Power integrity
---------------

The specification allows 2.5% of static IR drop inside the block, shared as 1.5% in the
quadrant and 1.0% at the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worse rail, 133 MHz
     - other rail, 133 MHz
     - worse rail, 150 MHz
     - other rail, 150 MHz
   * - ccr_quadrant
     - 1.5%
     - 0.052% (0.629 mV, VDD)
     - 0.041% (0.495 mV, VSS)
     - 0.059% (0.708 mV, VDD)
     - 0.046% (0.557 mV, VSS)
   * - ccr_top
     - 1.0%
     - 0.047% (0.559 mV, VDD)
     - 0.032% (0.380 mV, VSS)
     - 0.052% (0.629 mV, VDD)
     - 0.036% (0.427 mV, VSS)
   * - block
     - 2.5%
     - 0.099%
     - sum of the worse rails
     - 0.111%
     - sum of the worse rails

The figures are from the ir check of each sign-off run in r13, each on the power of its own
grade. The block uses 0.099% of its 2.5% at 133 MHz and 0.111% at 150 MHz, which leaves
2.40% and 2.39% unused. The quadrant is fed from ideal sources at the 304 VDD and 320 VSS vias
by which the top's TopMetal2 straps reach its TopMetal1 pins. The top is fed at its own
TopMetal2 pin shapes (23 VDD, 23 VSS). The drop of the chip's grid up to those pins comes on
top of these figures.

What was checked
----------------

Both levels pass their whole sign-off runs at both grades in r13 (SIGNOFF PASS), with DRC,
LVS, antenna, IR drop, power, equivalence, the gate-level testbench and timing in both modes at
the slow, typical and fast corners among the checks. The quadrant passed 29 checks and the top
30 in each run. The rest had nothing to judge and were not applicable (lock, frozen, rebuilt
and faults at both levels, and levels at the quadrant, which holds no hardened block). The
table gives the release 1.1 figures of r12 below those of r13 (report.json of each run). Hold
and utilization do not depend on the grade.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - worst setup (ns)
     - worst hold (ns)
     - utilization
   * - ccr_quadrant
     - r13, 133 MHz
     - 0.982, func, slow
     - 0.030, shift, fast
     - 52.82%
   * -
     - r13, 150 MHz
     - 0.149, func, slow
     - 0.030, shift, fast
     - 52.82%
   * -
     - r12
     - 0.799, func, slow
     - 0.048, shift, fast
     - 52.10%
   * - ccr_top
     - r13, 133 MHz
     - 1.448, func, slow
     - 0.076, func and shift, fast
     - 81.05%
   * -
     - r13, 150 MHz
     - 1.031, func, slow
     - 0.076, func and shift, fast
     - 81.05%
   * -
     - r12
     - 0.499, func, slow
     - 0.110, func and shift, fast
     - 80.53%

The top's utilization counts the quadrants as macros. Besides sign-off, we checked:

* all ten own checks at both periods on the r13 layouts as the sign-off command extracted them
  (make own-checks-133 and own-checks-150). Flat timing has no negative slack in either mode at
  the slow and fast corners (worst setup 1.063 ns at 7.5 ns and 0.230 ns at 6.667 ns, worst
  hold 0.066 ns). Clock insertion, skew and slew are as given under Clocks. A pattern passes
  through all 20 scan chains, and the control outputs are never unknown after reset on the RTL,
  the synthesized and the layout netlists. TopMetal2 keeps its spacing, the channels are
  29.76 um wide, and the quadrant's supply feed points match the top's vias (304 VDD, 320 VSS).
  Every tie net has 1 to 8 loads and keeps to one side of each row of blocks (132 tie cells for
  1,012 pins in the quadrant, 73 for 516 at the top).
* crosstalk at both periods (crosstalk.rpt). Every end of both levels, in both modes and at
  every corner, still meets setup and hold after the router's crosstalk delta is taken from
  its sign-off slack. At 6.667 ns the worst setup ends are left with 0.087 ns in the quadrant
  and 0.138 ns at the top, and the worst hold ends with 0.028 ns and 0.048 ns.
* the hand-off views against each other (ccr_top_views.rpt and ccr_quadrant_views.rpt, both
  VIEWS PASS), and the top's Liberty against flat timing (above).

What was not checked
--------------------

* The sign-off runs of make signoff were made without --record, so r13 wrote no figures of its
  own. runs/signoff.csv holds those of candidate run c7, written from its four reports by make
  record. c7 was built from commit d5d0842 with the same flow inputs and gave the same GDS and
  DEF of both levels byte for byte, and the record check of each r13 run found its figures
  equal to the recorded ones. The sign-off command's --release bars, run on the same build
  (r13r), passed on all four configurations.
* The kit's extra DRC rules were left out of the top's sign-off runs, as the sign-off command
  does for a design of over 10,000 cells. They are run on this top's GDS in a run of their own
  (make signoff-top-extra-drc), which on r13's GDS ran 862 rules with no marker (x3). The
  quadrant runs them in its own sign-off.
* Neither level has metal fill, and DRC did not check density.
* DRC and LVS take the kit's SRAM as a black box. At the top they also take the quadrant as a
  black box, which passed in its own run.
* A stricter copy of the kit's antenna deck, which counts each layer with only the diodes that
  the layers up to it join and reads the quadrant's cells in the GDS, ran on the GDS of release
  1.4's top and of the ECO top from release run r17 (make signoff-top-strict-antenna, run
  sa1): 31 rule categories, no marker on either (checks notes, Stricter antenna deck). The top
  puts a diode beside each of the 1,896 quadrant inputs and beside each of the 408 cells that
  quadrant outputs drive.
* The IR drop of each level is fed from ideal sources (Power integrity), and the top counts
  each quadrant with the power of the quadrant's run at the same grade (31.20 mW at 133 MHz,
  35.14 mW at 150 MHz).
* Equivalence and the comparison with the RTL hold scan_en and scan_mode at 0, so the scan_out
  ports are not compared there. The scan shift check covers the chains.
* The crossings check reads structure only. Gray coding, pulse widths and the stability of the
  held data are left to the testbench, and the por_n crossing is listed with its reason and
  not verified.
* The Liberty views carry the flow's extraction, scaled as sign-off scales it at the slow and
  fast corners (1.12 and 0.88), and were written and compared with flat timing under the
  133 MHz constraints only. The SPEF files are the sign-off command's, one for each corner.
* The sign-off command does not analyse crosstalk. The own crosstalk check judges every end on
  sign-off's slack less the router's crosstalk delta.
* The block was not abutted to chip wiring, and the chip's grid was not checked against the
  TopMetal2 pins.

Open items
----------

signoff/pending is empty. Both levels pass sign-off at every corner and at both grades in r13,
and all ten own checks pass at both periods, so no miss is listed. The items closed before
release 1.0 stay closed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - r13
   * - flat timing, func, fast corner
     - setup +2.857 ns at 7.5 ns and +2.024 ns at 6.667 ns from ev_code_start into the
       quadrants (flat_timing.rpt), with the neighbour clocks scaled by corner. The top's worst
       setup at the fast corner in sign-off is +2.759 ns and +2.028 ns.
   * - clk_rd insertion
     - 2.698 ns against 2.7 ns
