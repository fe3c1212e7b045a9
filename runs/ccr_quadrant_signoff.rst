Quadrant sign-off
=================

We ran the whole sign-off of the quadrant twice. The first run (q09) was on the netlist with
NEIGHBOR_PAIRS = 10. The second (q10) was on the netlist with NEIGHBOR_PAIRS = 8, which
synthesizes to 16,944 cells against the specification's 17,000. Both layouts came from the
same flow, without a change of setting.

Run q10
-------

Every layout and timing check passes. The verdict is FAIL on two items, and neither is a
fault of the layout:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  bench        12 of 14 items passed
         fail pending/run/test=resets*: nothing fails under the pending row ccr_*:bench:run/test=resets*: remove the row
         fail pending/run/test=limits: nothing fails under the pending row ccr_*:bench:run/test=limits: remove the row
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL ccr_quadrant (not signed off): 27 passed; failed: bench, structure

* scan_mode is a port of the quadrant with no load inside it. The quadrant has no clock
  gate and no reset bypass, because both sit at the top. The configuration needs an
  allowance for this input with that reason. Until then the item stands in the pending
  list.
* The RTL change that came with NEIGHBOR_PAIRS = 8 mended the reset and register read-back
  faults, so the testbench's two pending rows now match nothing and must be removed.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS, func (ns)
     - +0.173
     - +0.172
     - +0.167
   * - hold WNS, func (ns)
     - +0.372
     - +0.221
     - +0.120
   * - hold WNS, shift (ns)
     - +0.251
     - +0.135
     - +0.066
   * - mean clock arrival (ns)
     - 0.805
     - 0.520
     - 0.359

Setup is worst on the event inputs at every corner, because their budget counts from the
mean arrival. Shift hold is worst on the same paths at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - q09 (10 pairs)
     - q10 (8 pairs)
   * - synthesized cells
     - 19,120
     - 16,944
   * - placed cells (fill excluded)
     - 23,917
     - 22,302
   * - utilization
     - 53.45%
     - 52.19%
   * - setup WNS, all corners and modes (ns)
     - +0.109
     - +0.167
   * - hold WNS, all corners and modes (ns)
     - +0.067
     - +0.066
   * - clock skew (ns)
     - 0.091
     - 0.108
   * - clock pin slew at typical (ps)
     - 79.7
     - 85.0
   * - router violations, DRC markers, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean
     - clean
   * - static IR drop, VDD (limit 1.5%)
     - 0.041%
     - 0.049%
   * - power (mW)
     - 31.5
     - 30.0
   * - failed checks
     - structure, coverage, mutants, gatesim, record (bench open)
     - structure, bench

In q09 coverage, mutants and gatesim failed because the testbench's reset runs failed on
the RTL of the time, and record failed because runs/signoff.csv had no row yet. q10 was run
with --record and wrote that row.

Not checked
-----------

* DRC did not check metal density, because the quadrant has no metal fill yet.
* The SRAMs are black boxes in DRC and LVS, taken from the kit.
* IR drop was computed with every TopMetal1 pin shape as an ideal source, so it leaves out
  the top's share of the drop.
* Glitch power is left out, because the workload's activity comes from a run without cell
  delays.
* Equivalence and the RTL check held scan_en and scan_mode at 0, and did not compare
  scan_out. The scan chains themselves are not traced by sign-off.

Run q11
-------

After the configuration listed scan_mode with its reason and the testbench's pending rows
were removed, the whole run on the same layout passed, with --record:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 11 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  bench        12 of 12 items passed, 153 s
   PASS  lvs          10 of 10 items passed, 241 s
   PASS  gatesim      18 of 18 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 454 s
   PASS  drc          3 of 3 items passed, 626 s
   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are those of q10: setup +0.167 ns and hold +0.066 ns over every mode and corner,
31.0 mW on the workload, 16,944 cells.
