Neighbour clocks per corner, clock-path slew and the top's trees (q12, t18 to t20)
==================================================================================

Cause
-----

Run t17 missed setup at the fast corner by 0.041 ns on three ends fed by ev_code_start. The
SDC held the front end's launch at 5.1 ns and the readout neighbour's clk_rd insertion at
2.7 ns at every corner, while our clk_core tree is about 2.0 ns at the fast corner. The event
budget there left ev_code_start about 0.45 ns to cross the top. The same model asked the
stream outputs to hold until 2.7 ns at the fast corner, which the flow met with a hold pass at
the fast corner's budgets. Its delay cost the stream outputs their slow-corner setup margin
(0.113 ns at t17, the top's worst setup there).

No SDC set a clock-path slew limit, so our slew check measured nothing.

Fix
---

* Both neighbour figures hold at the slow corner and scale by a clock-buffer chain's delay
  against slow (0.67 typical, 0.46 fast), derived in the constraints notes (Neighbour clocks at each corner). The interface delays
  stay unscaled. The fast-budget hold pass is removed from the top's ECO.
* The quadrant's event budget takes the top's event wiring and gclk insertion per corner from
  the routed top (finding RV-2).
* Every SDC sets a clock-path maximum transition (0.22 ns slow, 0.15 ns typical and fast).
* t18: a trunk buffer after each root gate drives the quadrant's gclk pin, which the one size of
  scan clock gate drove with a 0.357 ns edge at the slow corner.
* t19: repair had put two buffers (0.37 ns) on the net between each root gate and its new
  driver, which pushed clk_core's insertion to 5.30 ns. That net now joins the trunk's untouched
  nets.
* t20: the tree builder cuts its wires at 300 um and trunk lines get a repeater every 600 um,
  since the south strip's upper tree levels reached 0.27 ns at the slow corner. The quadrant
  leaves aim at 4.6 ns (4.7 gave 5.103 ns of insertion) and clk_rd at 2.40 ns.

Port paths before and after
---------------------------

Worst slack in ns on the sign-off extraction, from scripts/port_paths.tcl. Before is the t17
layout with its own SDC. Only the fast corner's extraction of t17 was kept, so the slow and
typical figures before are the paths as they stand in t17's own timing reports, and a dash
marks a path that those reports do not show.

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - t17 (before)
     - t20 (after)
   * - ev_code_start, setup
     - slow
     - 1.430 (to u_quad3)
     - 0.924 (to u_ctrl.code_start_q)
   * - ev_code_start, setup
     - typical
     - 0.456
     - 1.883
   * - ev_code_start, setup
     - fast
     - -0.041
     - 2.577
   * - rdo_* outputs, setup
     - slow
     - 0.113
     - 3.058
   * - rdo_* outputs, setup
     - typical
     - 2.238
     - 4.092
   * - rdo_* outputs, setup
     - fast
     - 3.406
     - 4.651
   * - rdo_* outputs, hold
     - slow
     - \-
     - 1.557
   * - rdo_* outputs, hold
     - typical
     - \-
     - 0.831
   * - rdo_* outputs, hold
     - fast
     - 0.072
     - 0.511
   * - rdo_ready, hold
     - fast
     - 0.252
     - 0.261
   * - rdo_ready, setup
     - fast
     - 2.668
     - 4.488

At the slow corner ev_code_start now ends at u_ctrl.code_start_q with 0.924 ns, because the
quadrant leaves aim 0.1 ns earlier and the event budget counts from the tree's mean.

Quadrant events against flat timing (RV-2)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - quadrant sign-off, worst event setup (q12)
     - flat, worst event setup into the quadrants (t19 own checks)
   * - slow
     - 1.087
     - 1.123
   * - fast
     - 2.520
     - 2.735

The quadrant's own budget is the harder of the two at both corners, as intended.

Flow against sign-off at the fast corner (RV-4)
-----------------------------------------------

The flow's ECO report on t20 reads fast-corner hold 0.08 ns under the slow corner's budgets
and 0.08 ns under the fast corner's own (the report scene). Sign-off reads +0.076 ns of
hold over all modes and corners on the same layout.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - t18
     - t19
     - t20
   * - clk_core insertion (ns)
     - 5.1
     - 5.301
     - 5.103
     - 4.998
   * - clk_core skew (ns)
     - 0.7
     - 0.708
     - 0.497
     - 0.523
   * - clk_rd insertion (ns)
     - 2.7
     - 2.603
     - 2.547
     - 2.654
   * - worst clock-path slew at slow (ns)
     - 0.22
     - 0.290
     - 0.270
     - within
   * - sign-off setup / hold (ns)
     - 0
     - +0.829 / +0.018
     - +0.548 / +0.099
     - +0.670 / +0.076

The figures are from the project's own checks (make own-checks CHECK_LAYOUT=final) and from
sign-off's slack, clocks and electrical checks, each run with --only on its own output
folder. The whole runs that followed are listed in runs.csv.

Whole runs from a clean checkout
--------------------------------

Each run cloned the commit into an empty folder, linked build/ to an empty folder, and ran
``make signoff`` (8 threads for the flow, 12 for the sign-off command).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - quadrant
     - top
     - own checks
     - time
   * - c1
     - b1d91e2
     - PASS
     - FAIL on the record item only (a pending row whose miss was gone)
     - not reached
     - 25 min
   * - c2
     - 35dd44e
     - PASS
     - PASS, setup +0.977 ns, hold +0.105 ns
     - 7 of 7
     - 25 min
   * - r1
     - 4831d6e
     - PASS
     - PASS, setup +0.670 ns, hold +0.076 ns
     - 8 of 8, then make handoff
     - 24 min
   * - c3
     - f736b19
     - PASS
     - PASS, setup +0.670 ns, hold +0.076 ns
     - 8 of 8
     - 21 min

c1 built the same top as the incremental t18, to the last digit. r1 built the same top as the
incremental t20, while c2, whose flow inputs match r1's, came out different (0.977 against
0.670 ns of setup). The logs of a third build of the same inputs, which matched c2, part from
r1's at the top's clock tree balance, and the files part at the floorplan: the pin script
walked a set of quadrant pin names, whose order follows Python's string hashing, so pins with
the same wanted x were legalized in another order. Commit 5340e54 sorts the names. c3 (make
signoff) and c4 (make top under PYTHONHASHSEED=7) of the commit after it both gave r1's top
DEF, netlist and GDS byte for byte.

Not checked
-----------

The t17 extraction at the slow and typical corners was not kept, so those rows of the table
above come from t17's reports and not from a fresh query.
