Top sign-off
============

We ran the whole sign-off of the top once, on the layout of t16 (the quadrant's routed
views and GDS, 20,644 placed cells, 81.2% utilization), with 8 cores. It took 2 h 48 min,
of which the DRC decks took 2 h 42 min on the 8.2 mm2 die with the four quadrants' GDS.

Every layout check passes: placement, macros, grid, routing (no router violation),
antenna, DRC (no marker in any deck), power and IR drop. Timing passes in both modes at the
slow and typical corners, and hold passes everywhere. The verdict is FAIL on five items:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], htrans[0]
   ERROR lvs          11 of 12 items passed
         error inside/ccr_quadrant: nothing shows that this macro is clean: give its SPICE as netlist, or give its
         gds and sign that off first
   FAIL  slack        47 of 48 items passed
         fail setup/func/fast_1p32V_m40C: -0.040526 ns (at least 0), ev_code_start to u_ctrl.code_start_q$_DFF_PP0_/D;
         3 of 7116 endpoints miss, by 0.09838 ns in all
   PASS  drc          3 of 3 items passed, 9722 s
   FAIL  levels       0 of 1 items passed
         fail ccr_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for ccr_top: run once with --record, and commit it
   SIGNOFF FAIL ccr_top (not signed off): 26 passed; failed: structure, lvs, slack, levels, record

* The unread AHB bits are listed with their reason in the configuration since this run.
* LVS and levels wait for a whole run of the quadrant that passes on the GDS that the top
  merges. The top's own extraction matched in the other eleven items.
* The setup miss at the fast corner is the event budget described in
  ccr_top_t11_corner_budgets: the three ends are ev_code_start into u_ctrl, u_quad3 and
  u_quad0. The same paths have 1.3 ns at the slow corner.
* The record needs a run with --record.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS, func (ns)
     - +0.113
     - +0.456
     - -0.041
   * - hold WNS, func (ns)
     - +0.321
     - +0.189
     - +0.072
   * - hold WNS, shift (ns)
     - +0.321
     - +0.189
     - +0.109
   * - mean arrival, clk_core (ns)
     - 4.662
     - 2.932
     - 2.010
   * - mean arrival, clk_rd (ns)
     - 2.535
     - 1.568
     - 1.040

Clock and supply figures from the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - clock_latency_ns (largest mean, shift mode at slow)
     - 4.685
     - at most 5.1
   * - clock_skew_ns
     - 0.261
     - at most 0.7
   * - port_skew_ns
     - 0.092
     - within the clocks check's bounds
   * - clock pin slew at typical (ps)
     - 84
     - at most 150
   * - static IR drop, worst rail (%)
     - 0.043 (VSS), 0.03 (VDD)
     - at most 1.0 at the top
   * - power (mW)
     - 20.8, the top alone
     -

Sign-off's clock figures count only the top's own registers. From the flow's extracted
report at the slow corner with derates, clk_core reaches every sink, the quadrants' own
leaves included, within 4.28 to 4.83 ns on the rising edge (5.03 ns on the falling edge),
and clk_rd within 2.32 to 2.64 ns (2.74 ns on the falling edge). These are figures of the
flow, not of sign-off.

Not checked
-----------

* The IR drop is fed over all 24 TopMetal2 straps of each rail as ideal sources, and the
  quadrants' power is only what their views state, so the figure is an estimate.
* The stricter antenna deck of the kit, which would show diodes that the quadrant's LEF
  hides, was not run on the top's GDS. The top puts a diode beside each of the 1,896
  quadrant inputs and beside each of the 406 cells that quadrant outputs drive.
* Flat timing across the levels is the project's own script and was not part of this run.
