Top global route: the FIFO SRAMs and the depth of the south strip
=================================================================

t07 was the first global route of the top with its clock tree, and it overflowed by 945
tracks. The congestion map put nearly all of it in three columns, each 20 to 30 um wide,
over the south strip's rows above the FIFO SRAMs' corners: the west corner of the upper SRAM
(x = 2338 um) and the two inner corners on either side of the 120 um gap between them.

.. code-block:: text

   Metal3          495801         87042           17.56%             2 /  0 / 246
   Metal5          547612        123181           22.49%             3 /  0 / 413
   Total          1771516        289967           16.37%             5 /  7 / 945
   [INFO GRT-9011] Tightest area (2808.0, 115.2) (2836.8, 144.0) um: 120% of what detailed
   routing can fill; 0.8% of the die is above 100%.

The strip's logic fills x = 1730 to 4000 um, and 1,525 um of that lay over the SRAMs, where
only 135 um of rows are left and only Metal3 and Metal5 run east and west. The nets over the
limit are the strip's own buses: the commit and snapshot crossings, the controller's zone
registers and the estimator. They converge on the middle of the strip and had to cross the
SRAMs' corners to reach the full-height rows.

Fix
---

* t08 put a soft blockage over the gap between the SRAMs, as for a channel between macros.
  It made the overflow worse (3,181 tracks, setup -1.9 ns), because the logic it moved went
  over the SRAMs. It was taken out.
* t09 moved the SRAMs apart, so that the middle of the strip has its full height. The
  overflow fell with the gap: 66 tracks at 400 um, 9 at 600 um and 7 at 700 um, where setup
  began to suffer from the longer FIFO wiring (-0.04 ns). The gap is 600 um.
* t10 made the south strip 75 rows deep (283.5 um) instead of 72, which gives the corner
  columns 11 more um of tracks. The die grows from 1,315.44 to 1,326.78 um.

Four trials that did not help were dropped:

.. list-table::
   :header-rows: 1

   * - trial on t10
     - overflow (tracks)
     - setup WNS at global route (ns)
   * - t10 as kept
     - 4
     - 0.13
   * - placement density 0.55
     - 3
     - -0.18, with 1,900 more cells
   * - clock layers Metal3 to Metal5
     - 5
     - 0.01
   * - Metal3 adjustment 0.15
     - 6
     - 0.23
   * - a site of padding on the crossings, controller and estimator
     - 4
     - 0.21

The last few tracks stay in one column at x = 3081 to 3103 um, on Metal5, under the
channel between u_quad1 and u_quad2. The nets there are again the middle of the strip's own
buses. Every edge over the limit is over by one track and has free tracks, and detailed
routing closed with no violation in under a minute in every later run, so routing went
ahead with them. The global route in the routing stage of t16 reports 28 such tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - t07
     - t08
     - t09
     - t10
   * - FIFO SRAM gap, south strip (um)
     - 120, 272.2
     - 120, 272.2, blockage
     - 600, 272.2
     - 600, 283.5
   * - global route overflow (tracks)
     - 945
     - 3,181
     - 9
     - 4
   * - setup WNS at global route, slow (ns)
     - 0.31
     - -1.90
     - 0.39
     - 0.13
