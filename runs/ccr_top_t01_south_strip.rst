Top placement: depth of the south strip
=======================================

Runs t01 to t03 took the top from synthesis to detailed placement with timing repair: the
quadrants as black boxes by their Liberty view, floorplan with pins and root gates, scan
swap, power grid, global placement with chain stitching, repair at the slow and fast
corners and detailed placement. The quadrant's own views did not exist yet, so all three
runs used an interim abstract of 1,520.16 x 975.24 um with the pin order of the quadrant's
pin script. Its timing tables are guesses, so every timing figure here is an estimate.

t01 used the plan's outline: a south strip of about 230 um and the two FIFO SRAMs 30 um
apart at the centre. The global route overflowed by 23,332 tracks:

.. code-block:: text

   Total          1311155        305271           23.28%            13 / 12 / 23332
   [INFO GRT-9011] Tightest area (3153.6, 115.2) (3182.4, 144.0) um: 182% of what detailed
   routing can fill; 4.2% of the die is above 100%.

The congestion report names the wide buses of the south strip: the held data of the
configuration commit and of the status snapshot, the zone configuration and the rate
estimator's zone registers. These buses join the AHB slave, the controller, the estimator
and the readout, which all gather round the FIFO SRAMs in the middle of the strip. The
SRAMs block Metal1 to Metal4 over the lower 137 um of the strip, so above them only 93 um of
rows were left, with Metal3 and Metal5 as the only horizontal layers.

Fix
---

* Soft blockages over the three channels (in all three runs). Global placement had filled
  the channel between u_quad1 and u_quad2 with logic from the crowded middle.
* The FIFO SRAMs stand 120 um apart, and the top keeps 80% of Metal3 for the global route
  instead of the quadrant's 50% (t02).
* The south strip is 72 rows (272.16 um) deep instead of 61 (230.58 um), which leaves
  135 um of rows above the SRAMs (t03). The die grows from 1,273.86 to 1,315.44 um.

A lower placement density (0.4 and 0.35 against 0.6) spread the cells but made the
overflow worse (5% of the die above 100%), so the density stays at 0.6.

.. list-table::
   :header-rows: 1

   * - figure
     - t01
     - t02
     - t03
   * - south strip, FIFO SRAM gap (um)
     - 230.58, 30
     - 230.58, 120
     - 272.16, 120
   * - global route overflow (tracks)
     - 23,332
     - 7,667
     - 879, all on edges with free tracks
   * - tightest area, share of what detailed routing can fill
     - 182%
     - 204%
     - 120%
   * - die above 100%
     - 4.2%
     - 4.2%
     - 0.8%
   * - setup WNS at slow (ns)
     - -2.298
     - -2.300
     - -2.068
   * - placed design area, macros included (um2)
     - 6,380,051
     - 6,379,997
     - 6,377,041

Floorplan of t03
----------------

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - um
   * - core width
     - 4 x 1,520.16 + 3 x 29.76, on 12,856 sites
     - 6,170.88
   * - core height
     - 72 rows of south strip, 975.24 of quadrant, north band rounded to 338 rows
     - 1,277.64
   * - channel
     - widest quadrant pitch on the site grid (1,549.92) less the quadrant
     - 29.76
   * - north band
     - 338 rows less the strip and the quadrant
     - 30.24
   * - side margin
     - ring on TopMetal1: offset 2, two lines of 5 with 3 between, on 32 sites
     - 15.36
   * - edge margin
     - ring on TopMetal2: offset 4, two lines of 5 with 3 between, on 5 rows
     - 18.90
   * - die
     - core and margins
     - 6,201.60 x 1,315.44

The TopMetal2 straps are 10 um wide with 6 um between VDD and VSS and a pair every 60 um,
one pair over the north band. A TopMetal1 pair (4 um lines, 6 um apart) runs down the middle
of each channel and repeats every 59.61 um over the strip and the band. The root gates sit
in the second row of the north band, centred over each quadrant's gclk pin (x = 775.68 um
for u_quad0), with the gclk_q synchronizer and its release gate in the row above.

Timing
------

At the slow corner four endpoints miss setup, all fed by ev_code_start:

.. code-block:: text

   u_ctrl.code_start_q$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.918    8.991   -2.072 (VIOLATED)
   u_quad3/ev_code_start (ccr_quadrant)    9.200    9.814   -0.614 (VIOLATED)
   u_quad0/ev_code_start (ccr_quadrant)    9.200    9.400   -0.200 (VIOLATED)
   u_quad2/ev_code_start (ccr_quadrant)    9.200    9.342   -0.142 (VIOLATED)

This is the event budget before the tree. The constraints give the events an input delay
of 3.4 + 5.1 ns less the mean clock arrival, and the mean arrival reads 0 until the tree is
built, so the events arrive 8.5 ns after an ideal edge. With the plan's 3.9 ns at the top's
registers and 1.7 ns at the quadrant clock pins, the same paths keep at least 1.0 ns. Every
other setup endpoint at the slow corner meets, the next worst by 0.77 ns (scan_out outputs).
Nearly all of the 683.6 ns of TNS comes from the 1,668 event inputs of the quadrants at the
fast corner, where the interim abstract's setup figures are guesses. Hold (-2.59 ns, on the rdo_data outputs) is
taken against ideal clocks and means nothing before the tree.

Checks and scan
---------------

* TopMetal2 spacing on the grid's DEF: 46 shapes, 42 wider than 5 um, no run over 50 um
  closer than 5 um. The closest wide lines are the 6 um gaps inside each strap pair.
* Channels: 29.76 um each.
* No slew, capacitance or fanout miss is left after repair.
* Both checks fail on their inputs in tests/cases: tm2_spacing.def gives two gaps of 3.0 and
  4.0 um, and channels_wide.def a channel of 45.12 um.
* 2,560 flops were swapped to scan flops. The eight gclk_q synchronizer flops stay plain,
  because they are leaves of the quadrant trees. Chains 16 and 17 hold 639 and 649 flops on
  clk_core, chain 18 884 on the hclk tree and chain 19 388 on the clk_rd tree. scan_en drives
  three buffers at its port.

Not checked
-----------

* No run with the quadrant's own views, so the outline, the pin places and every timing
  figure still rest on the interim abstract.
* Not routed, so no DRC count. Static IR drop was not analysed.
* The chains were not shifted in simulation, and the placed top was not checked for
  equivalence.
