Firebrick-CCR integration
=========================

Firebrick-CCR is handed to the chip as one hard block, ccr_top, with its four quadrants
already merged into its layout and its netlists. The chip places it with its north edge
towards the TDC front end and its south edge towards the AHB-Lite bus and the readout
neighbour, and feeds its supply on TopMetal2. This note gives what the chip needs to place,
power, clock and time the block. Ports and registers are described in Firebrick-CCR
interface, and the derivation of every budget in Firebrick-CCR constraints.

Every figure is taken from release run r12 (release 1.1), built from commit 0c9c721 in a clean
clone. That run took both levels to GDS, ran the sign-off command on each, ran the project's
own checks on the final layouts as the sign-off command extracted them (make signoff), and then
collected the hand-off (make handoff). Each table names the report that it was read from. A
sign-off run writes nothing outside build/, so the checkout stayed clean and the manifests give
the commit as 0c9c721 without -dirty.

Release 1.1 changes the layout and not the RTL or the function. Tie cells are shared, with at
most 8 pins each, the router's crosstalk cures are off, the quadrant repairs hold only where an
end is short of its margin, and the top's slew margin is 60% instead of 80%. The top's ECO no
longer pads narrowly met hold ends, and no hold cell sits on the event inputs. The quadrant is
three rows lower (1,520.16 x 963.90 um) and the top's south strip keeps its 280 um, so the
block is 11.34 um lower than in release 1.0. The signal pins keep their positions along the
edges. In shift mode the event inputs now take the specification's minimum of 0.4 ns, as in
func.

Hand-off files
--------------

make handoff collects each level into build/handoff/LEVEL (HANDOFF_DIR sets the folder)
once make signoff has run. Only the top's LEF and Liberty are written there. Everything else
is copied from the final layouts and from the last sign-off run. A file that a sign-off run
read must still be the file that it judged, and so must the quadrant's views from which the
top's are written, or the target fails. The quadrant's files are included because the top's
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
     - timing model, one session per corner, from the routed top with the flow's extraction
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
       tree) and its sha256, headed by the verdict of each sign-off run read
     - make handoff

The flow writes no power-aware netlist of its own. ccr_top_pg.v is the one that the sign-off
command writes from the final layout. The sign-off command's LVS compares the extracted GDS
with the layout database and not with this netlist, which is handed off for the chip's own LVS
and simulation. The SDC files
source the sign-off command's helper (sdc.tcl) for at_mean_arrival and mean_clock_arrival,
which count the port budgets from the mean clock arrival at the block's registers.

scripts/check_views.py checks the views against each other before the manifest is written:
the LEF's pins, their layers, their sides and every shape against the routed DEF, every
routed layer against the LEF's obstructions, and the Liberty's pins, directions, clock pins
and supply pins against the netlists' ports, the SDC's clocks and the LEF. It fails on any
difference, and when it reads nothing from a file.

Outline and pins
----------------

The block is 6,201.60 x 1,315.44 um (8,157,833 um2), with its origin at the lower left.
Every signal pin is a 0.20 x 0.72 um rectangle at the edge, on Metal2 or Metal4, and
neighbouring pins are at least 0.96 um apart.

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

On the testbench's workload at the typical corner the block draws 144.3 mW in r12 (146.0 mW
in release 1.0). The quadrants take 4 x 30.95 mW and the top's own logic and FIFO SRAMs
20.48 mW. The groups below are read from each level's report.json. At the top the macro group
holds the four quadrants and the two FIFO SRAMs. Glitch power is left out, because the
activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - level
     - clock (mW)
     - sequential (mW)
     - combinational (mW)
     - macro (mW)
     - total (mW)
   * - ccr_quadrant
     - 4.44
     - 18.49
     - 3.99
     - 4.04
     - 30.95
   * - ccr_top
     - 4.61
     - 10.58
     - 1.01
     - 128.10
     - 144.30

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
     - 7.5 ns / 40 ns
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
of r12 read these means at every corner (clock_arrival_* in report.json, in ns). At the top they
cover the top's own registers only, and the quadrant's gclk is measured from the quadrant's pin.

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - clk_core
     - 4.493
     - 2.816
     - 1.929
   * - gclk_q0 to gclk_q3
     - 4.479 to 4.486
     - 2.796 to 2.800
     - 1.892 to 1.895
   * - hclk
     - 1.059
     - 0.661
     - 0.440
   * - clk_rd
     - 2.412
     - 1.515
     - 1.034
   * - gclk, inside the quadrant
     - 0.664
     - 0.428
     - 0.296

The hand-off Liberty of r12 gives the insertion from the pin at each corner as below. Each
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
     - 4.361 to 4.650
     - 2.741 to 2.986
     - 1.877 to 2.014
   * - hclk
     - 0.945 to 1.069
     - 0.598 to 0.685
     - 0.402 to 0.457
   * - clk_rd
     - 2.306 to 2.511
     - 1.455 to 1.609
     - 0.993 to 1.079

The own clock check walks the whole block flat at the slow corner with the 5% derates, the
quadrants' trees included. On r12 it read the following (clock_tree.rpt):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion (ns)
     - limit (ns)
     - skew with common-path credit (ns)
     - limit (ns)
   * - clk_core
     - 14,338
     - 4.904
     - 5.1
     - 0.395
     - 0.7
   * - hclk
     - 886
     - 1.147
     - none
     - 0.139
     - 0.6
   * - clk_rd
     - 390
     - 2.610
     - 2.7
     - 0.144
     - 0.6

The constraints hold every pin of the block's clock trees to a transition of 0.22 ns at the
slow corner and 0.15 ns at the typical and fast corners. On r12 the worst pin of the top is
0.171, 0.109 and 0.074 ns at the three corners (u_gate_q0.u_cg/CLK), and the worst pin of the
quadrant is 0.159, 0.108 and 0.089 ns (clock_slew.rpt), in both modes. In release 1.0 the
top's worst pin was on the hclk shift line, with 0.149 ns at the typical corner. The clock pins
are timed as driven by sg13g2_buf_8, and a chip clock with slower edges at the pins is outside
what was checked.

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

The scaling assumes that our own trees scale no slower than the neighbours'. On r12 the mean
arrival of clk_core falls to 0.627 of its slow figure at the typical corner and 0.429 at the
fast corner, and that of clk_rd to 0.628 and 0.429, all below s.

Port budgets
------------

Delays are in ns and count from the mean clock arrival at the block's registers of that
clock (mean below), at each corner. Inputs are driven by sg13g2_buf_4 and clocks by
sg13g2_buf_8, and every output carries 10 fF. The 5% early and late derates apply to cells
and nets.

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
     - 3.75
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
     - 7.5 to every synchronizer, clock latency ignored
     - not checked
     - the same

In shift mode every budget counts against clk_core at 40 ns. The mean arrival is that of each
corner, so the budgets follow the block's own tree wherever it lands. On r12 the budgets that
depend on the corner come to the following delays in ns, as each sign-off session applied them
(effective.sdc of the func mode at each corner):

.. list-table::
   :header-rows: 1

   * - corner
     - events, max
     - rdo_data, rdo_valid, rdo_last, min
     - rdo_ready, max
   * - slow
     - 4.007
     - -0.288
     - 4.288
   * - typical
     - 4.001
     - -0.294
     - 4.294
   * - fast
     - 3.818
     - -0.208
     - 4.208

The Liberty against flat timing
-------------------------------

make handoff times the port paths of three interfaces through the top's Liberty and flat,
with both netlists linked and the quadrant's extraction read under each copy, as the flat
timing check does. Both sides take the SDC's clocks, case analysis, derates and output load,
and each port is timed from a delay of 0 at its clock's edge. An input gives the setup time
before the clock edge at the pin and the hold time after it (a negative setup time means the
data may come after the edge), and an output its latest and earliest valid time after the
edge. The flat side reads the same netlists and extraction that the views were written from,
so the difference is that of the model alone. The table gives the worst port of each side and
the largest difference on any one port (ccr_top_view_timing.rpt of r12).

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
     - -3.243
     - -3.246
     - -0.003
   * - events
     - hold time
     - slow
     - 4.299
     - 4.302
     - +0.004
   * - events
     - setup time
     - fast
     - -1.395
     - -1.398
     - -0.003
   * - events
     - hold time
     - fast
     - 1.851
     - 1.854
     - +0.003
   * - rdo_* (66)
     - latest, earliest valid
     - slow
     - 4.895, 3.974
     - 4.898, 3.971
     - +0.004, -0.004
   * - rdo_*
     - latest, earliest valid
     - fast
     - 2.076, 1.695
     - 2.077, 1.694
     - +0.002, -0.002
   * - hrdata, hreadyout (33)
     - latest, earliest valid
     - slow
     - 2.031, 1.419
     - 2.032, 1.419
     - +0.001, 0.000
   * - hrdata, hreadyout
     - latest, earliest valid
     - fast
     - 0.847, 0.596
     - 0.847, 0.596
     - 0.000, 0.000

The Liberty follows flat timing within 4 ps on every port at both corners. The typical
corner and the other ports were not compared. The model's delays are nominal and its checks
hold the derates, so the chip's own derates must act on cell delays alone
(set_timing_derate -cell_delay), as they do in this comparison.
The model writer leaves out path exceptions with -through or -to. In this SDC those are the
crossings between the block's own clocks, which reach no port. por_n appears in the Liberty
with setup arcs to all three clocks, from its 7.5 ns bound. It is asynchronous, and the chip
should time it as the constraints do. haddr[0], haddr[1] and htrans[0] are not read and have
no arc, and scan_mode has none, since the constraints hold it at 0.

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
     - bound of 7.5 ns to every synchronizer, no hold check
   * - hresetn
     - AHB-Lite bus reset, asserted asynchronously and released on an hclk edge
     - two hclk cycles
     - an hclk input of 10 ns, recovery and removal checked at its flops

Test
----

scan_mode and scan_en are 0 in function. With scan_mode at 1 the root gates are forced on,
every reset synchronizer output is held released, and the test clock muxes pass clk_core
into the hclk and clk_rd trees, so every chain shifts on the clk_core pin. scan_en selects
shift. The shift clock is 25 MHz (40 ns) at clk_core, and the longest chain takes
886 x 40 ns = 35.4 us to load. The chains below were traced by the own scan shift check on
r12 (chains.rpt). Their lengths are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clock in function
     - where
   * - 0 to 15
     - 813
     - gclk_q0 to gclk_q3, four chains each
     - u_quad0 (0 to 3) to u_quad3 (12 to 15)
   * - 16, 17
     - 639, 649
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
     - worse rail
     - other rail
   * - ccr_quadrant
     - 1.5%
     - 0.040% (0.484 mV, VDD)
     - 0.037% (0.440 mV, VSS)
   * - ccr_top
     - 1.0%
     - 0.053% (0.639 mV, VDD)
     - 0.031% (0.377 mV, VSS)
   * - block
     - 2.5%
     - 0.094%
     - sum of the worse rails

The figures are from the ir check of each level's sign-off run in r12. The block uses 0.094% of
its 2.5%, which leaves 2.41% unused. The quadrant is fed from ideal sources at the 304 VDD and
320 VSS vias by which the top's TopMetal2 straps reach its TopMetal1 pins. These points were
regenerated from the release 1.1 top. The top is fed at its own TopMetal2 pin shapes (23 VDD,
23 VSS). The drop of the chip's grid up to those pins comes on top of these figures.

What was checked
----------------

Both levels pass their whole sign-off runs in r12 (SIGNOFF PASS), with DRC, LVS, antenna, IR
drop, power, equivalence, the gate-level testbench and timing in both modes at the slow,
typical and fast corners among the checks. The quadrant passed 29 checks and the top 30. The
rest had nothing to judge and were not applicable (lock, frozen, rebuilt and faults at both
levels, and levels at the quadrant, which holds no hardened block). The table gives the
release 1.0 figures of r1 below those of r12 (report.json of each run).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - worst setup (ns)
     - worst hold (ns)
     - utilization
   * - ccr_quadrant
     - r12
     - 0.799, func, slow
     - 0.048, shift, fast
     - 52.10%
   * -
     - r1
     - 0.841, func, slow
     - 0.078, shift, fast
     - 52.19%
   * - ccr_top
     - r12
     - 0.499, func, slow
     - 0.110, func and shift, fast
     - 80.53%
   * -
     - r1
     - 0.670, func, slow
     - 0.076, func, fast
     - 81.31%

The top's utilization counts the quadrants as macros. Besides sign-off, we checked:

* all nine own checks on the r12 layouts as the sign-off command extracted them (make
  own-checks CHECK_LAYOUT=final). Flat timing has no negative slack in either mode at the slow
  and fast corners (worst setup 0.394 ns, worst hold 0.081 ns). Clock insertion, skew and slew
  are as given under Clocks. A pattern passes through all 20 scan chains, and the control
  outputs are never unknown after reset on the RTL, the synthesized and the layout netlists.
  TopMetal2 keeps its spacing, the channels are 29.76 um wide, and the quadrant's supply feed
  points match the top's vias (304 VDD, 320 VSS). Every tie net has 1 to 8 loads and keeps to
  one side of each row of blocks (132 tie cells for 1,012 pins in the quadrant, 73 for 516 at
  the top).
* the hand-off views against each other (ccr_top_views.rpt and ccr_quadrant_views.rpt, both
  VIEWS PASS), and the top's Liberty against flat timing (above).

What was not checked
--------------------

* The sign-off runs of make signoff were made without --record, so r12 wrote no figures of its
  own. runs/signoff.csv holds those of candidate run c6, written from its two reports by make
  record. c6 was built from the same sources and flow and gave the same GDS and DEF of both
  levels byte for byte, and the record check of each r12 run found its figures equal to the
  recorded ones. On the same build each level then passed sign-off once more with the sign-off
  command's --release bars, under which nothing may be open (run r12r).
* The kit's extra DRC rules were left out of the top's sign-off run, as the sign-off command
  does for a design of over 10,000 cells. They were run on the r12 top's GDS (the same file as
  candidate c6's) in a run of their own (make signoff-top-extra-drc): 862 rules in 38 minutes,
  with no marker. The quadrant runs them in its own sign-off.
* Neither level has metal fill, and DRC did not check density.
* DRC and LVS take the kit's SRAM as a black box. At the top they also take the quadrant as a
  black box, which passed in its own run.
* The kit's stricter antenna deck, which shows diodes that the quadrant's LEF hides, was not
  run on the top's GDS. The top puts a diode beside each of the 1,896 quadrant inputs and
  beside each of the 408 cells that quadrant outputs drive.
* The IR drop of each level is fed from ideal sources (Power integrity), and the top counts
  each quadrant with the 30.95 mW of the quadrant's own run.
* Equivalence and the comparison with the RTL hold scan_en and scan_mode at 0, so the scan_out
  ports are not compared there. The scan shift check covers the chains.
* The crossings check reads structure only. Gray coding, pulse widths and the stability of the
  held data are left to the testbench, and the por_n crossing is listed with its reason and
  not verified.
* The Liberty views carry the flow's single extraction at every corner. The SPEF files are
  the sign-off command's, one for each corner.
* The block was not abutted to chip wiring, and the chip's grid was not checked against the
  TopMetal2 pins.

Open items
----------

signoff/pending is empty. Both levels pass sign-off at every corner in r12 and all nine own
checks pass, so no miss is listed. The items closed before release 1.0 stay closed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - r12
   * - flat timing, func, fast corner
     - setup +2.849 ns from ev_code_start into the quadrants (flat_timing.rpt), with the
       neighbour clocks scaled by corner. The top's worst setup at the fast corner in sign-off
       is +2.646 ns.
   * - clk_rd insertion
     - 2.610 ns against 2.7 ns
