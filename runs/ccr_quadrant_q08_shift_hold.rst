Quadrant sign-off timing: port buffers and hold in shift mode
=============================================================

The routed quadrant of q07 went through the sign-off command's slack, electrical and clock
checks. Clocks passed, and two checks failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 501 ports meet logic with no buffer or pad between: ctl_clear_done,
         dmp_data[0], dmp_data[10], dmp_data[12], dmp_data[13] and 496 more
   FAIL  slack        41 of 42 items passed
         fail hold/shift/fast_1p32V_m40C: -0.011247 ns (at least 0), ev_time[368] to
         ev_time_q[368]$_DFF_PN0_/D; 69 of 6764 endpoints miss, by 0.2791 ns in all

Causes
------

* The quadrant's ports were wired straight to their registers and tie cells. Sign-off asks
  for a buffer at every port that switches.
* The flow times the functional SDC only. Its event inputs have a minimum delay of 0.4 ns,
  and shift mode has none, as the specification's shift budgets say. Hold from the event
  pins at the fast corner was therefore never repaired for shift mode, and missed by up to
  11 ps. The shift budgets are locked, so the layout has to meet them.

Fix
---

* The placement stage puts a buffer on every port before the first repair.
* The clock tree, routing and ECO stages repair hold under the shift SDC as well, and then
  read the functional SDC back and repair its hold once more (flow/common/hold_modes.tcl).

In q08 the shift repair aimed at the same 0.1 ns as the functional one. At 40 ns its
session sees no functional setup, so it turned the event port buffers into delay cells,
and functional setup at the slow corner failed on 43 event registers:

.. code-block:: text

   ev_time_q[382]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.63    7.88   -0.25 (VIOLATED)
     input1377/X (sg13g2_dlygate4sd3_1)    0.639 ns

A delay cell gives about 2.5 times as much at the slow corner as at the fast one, and these
paths have about 0.35 ns of functional setup slack at slow. q09 gives shift mode its own
hold margin of 0.05 ns (HOLD_MODE_MARGIN), which leaves room on both sides.

.. list-table::
   :header-rows: 1

   * - figure
     - q07
     - q08
     - q09
   * - ports without a buffer (sign-off)
     - 501
     - not run
     - 0
   * - setup WNS at slow, func (flow / sign-off, ns)
     - +0.31 / +0.351
     - -0.25 / not run
     - +0.07 / +0.109
   * - setup TNS at slow, func (flow, ns)
     - 0
     - -2.48
     - 0
   * - hold WNS at fast, func (flow / sign-off, ns)
     - +0.13 / +0.117
     - +0.13 / not run
     - +0.13 / +0.113
   * - hold WNS at fast, shift (flow / sign-off, ns)
     - not timed / -0.011
     - +0.12 / not run
     - +0.07 / +0.067
   * - clock insertion at slow, mean (sign-off, ns)
     - not kept
     - not run
     - 0.746
   * - clock skew (sign-off, ns)
     - not kept
     - not run
     - 0.091
   * - utilization, routed
     - 53.16%
     - 53.48%
     - 53.45%

In q09 the sign-off command's slack, electrical and clock checks all pass: setup +0.109 ns
(func, slow, from ev_valid[28]), hold +0.067 ns (shift, fast, from ev_time[146]), recovery
+0.83 ns and removal +0.19 ns on rst_n, clock pin slew 79.7 ps at the typical corner, and
port register skew 0.053 ns. The flow's slack came within 40 ps of the sign-off command's.

Not checked
-----------

* The event input paths are now the closest in both directions: about 0.1 ns of setup at
  slow in functional mode and 0.07 ns of hold at fast in shift mode. A change of the
  event input budgets or of the quadrant's clock insertion moves both.
* These runs used the netlist with NEIGHBOR_PAIRS = 10.
