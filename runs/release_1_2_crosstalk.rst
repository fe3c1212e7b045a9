Release 1.2 crosstalk check (r12, p0, b3 to r13)
================================================

Release 1.1 turned the router's crosstalk cures off, and the sign-off command times no
crosstalk, so the design review asked for a crosstalk check of our own (RV-12). check-crosstalk
times each level as sign-off does, once with the router's crosstalk terms and once without,
and judges every end on sign-off's slack less the difference (Firebrick-CCR own sign-off
checks, Crosstalk). We ran it on the layouts of release run r12 at the specification's 7.5 ns,
with r12's whole sign-off runs, and at the 150 MHz grade's 6.667 ns, with the timing-only
sign-off runs p0 of the same layouts (so_q150 and so_t150). The 150 MHz layout does not exist
yet, and p0 already fails sign-off by 0.034 ns in the quadrant and 0.334 ns at the top.

Both runs fail. The sanity sessions passed at all three corners (no delta behind no wire or
with the terms off twice, 0.497 ns of late and 0.236 ns of early delta behind the coupled wire
at the slow corner), and every end that the router timed was found in sign-off's files, so
the failures are the layouts'.

Results
-------

Worst judged slack in ns. The setup side holds setup, recovery and output setup ends, the hold
side hold, removal and output hold ends.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 14 14 14 14

   * - level
     - mode
     - corner
     - setup side, 7.5 ns
     - hold side, 7.5 ns
     - setup side, 6.667 ns
     - hold side, 6.667 ns
   * - ccr_quadrant
     - func
     - slow
     - +0.326
     - -0.048
     - -0.549
     - -0.048
   * - ccr_quadrant
     - func
     - typ
     - +1.884
     - +0.086
     - +1.052
     - +0.086
   * - ccr_quadrant
     - func
     - fast
     - +2.461
     - -0.006
     - +1.628
     - -0.006
   * - ccr_quadrant
     - shift
     - slow
     - +24.466
     - -0.048
     - +24.466
     - -0.048
   * - ccr_quadrant
     - shift
     - typ
     - +26.480
     - +0.086
     - +26.480
     - +0.086
   * - ccr_quadrant
     - shift
     - fast
     - +27.666
     - -0.006
     - +27.666
     - -0.006
   * - ccr_top
     - func
     - slow
     - -3.004
     - -0.052
     - -4.068
     - -0.052
   * - ccr_top
     - func
     - typ
     - +1.248
     - -0.028
     - +0.415
     - -0.028
   * - ccr_top
     - func
     - fast
     - +2.388
     - -0.034
     - +1.599
     - -0.034
   * - ccr_top
     - shift
     - slow
     - +1.981
     - +0.079
     - +1.148
     - +0.079
   * - ccr_top
     - shift
     - typ
     - +4.147
     - +0.052
     - +3.314
     - +0.052
   * - ccr_top
     - shift
     - fast
     - +5.400
     - +0.007
     - +4.567
     - +0.007

At 7.5 ns the quadrant meets setup with 0.326 ns to spare, and the top misses by 3.004 ns at
the slow corner in func mode, with 420 ends below zero. The worst are the readout FIFO's write
data behind the quadrants' dmp_data ports, which cross the top on its longest wires::

  session            check  sign-off  delta  judged  end                                start
  ccr_top/func/slow  setup  0.499     3.503  -3.004  u_readout.wr_data[16]$_DFF_PP0_/D  u_quad0/dmp_data[16]
  ccr_top/func/slow  setup  1.094     3.343  -2.249  u_readout.wr_data[17]$_DFF_PP0_/D  u_quad0/dmp_data[17]

Hold fails by 1 to 52 ps at SRAM inputs: in the quadrant at the slow and fast corners in both
modes, and at the top in func mode at all three corners::

  ccr_quadrant/func/slow  hold  0.485  0.533  -0.048  u_zone0.u_hist.u_sram.u_mem/B_DIN[30]
  ccr_top/func/slow       hold  0.747  0.799  -0.052  u_readout.u_fifo.u_sram_hi.u_mem/B_ADDR[0]

At 6.667 ns the quadrant's setup side fails too (168 ends, worst -0.549 ns at
u_zone2.u_hist.write_1_data[27] with a delta of 1.231 ns), and the top's worst end falls to
-4.068 ns with 687 ends below zero. The hold figures are those of 7.5 ns, since the hold
checks do not depend on the period.

These first figures timed the export's netlist without the routed database. The router then
prices each net's share of wire capacitance as if every neighbour switched against it in the
same window, and coupling pairs do not change it. A failing end here does not prove a failure
on silicon, but no end can be signed off on the slack that sign-off alone gives.

The routed database
-------------------

From b4 on the check times each level on its routed database, which gives the router the
neighbours of every wire and their timing windows. On b3's top the worst end
(u_ahb.hrdata[0], from hsel) read -3.465 ns on the netlist alone and -2.594 ns on the database,
while its sign-off slack stayed at +1.095 ns. The sanity sessions pass either way, since the
small case has no database and keeps the netlist.

The layouts of release 1.2 were then repaired under the same crosstalk terms (run record,
Release 1.2 speed grade). On the release layout the check passes at both grades:

.. list-table::
   :header-rows: 1

   * - level
     - side
     - 7.5 ns, worst judged end
     - 6.667 ns, worst judged end
   * - ccr_quadrant
     - setup
     - +0.920 (ev_time_q[10], func, slow)
     - +0.087 (ev_time_q[10], func, slow)
   * - ccr_quadrant
     - hold
     - +0.028 (u_zone3 SRAM A_ADDR[0], func, fast)
     - +0.028 (the same end)
   * - ccr_top
     - setup
     - +0.775 (u_quad2/scan_in[0], func, slow)
     - +0.138 (u_rate_est.data[11], func, slow; delta 1.777 ns)
   * - ccr_top
     - hold
     - +0.048 (u_quad2/ev_time[219], func, slow; delta 0.254 ns)
     - +0.048 (the same end)

These figures come from candidate c7 and were the same in the release run (release notes,
Release 1.2).

Runtime
-------

The 12 sessions of a grade and the three sanity sessions took 34 s at 6.667 ns and 34 s at
7.5 ns, two sessions side by side with 3 threads each. A session of the quadrant takes about
5 s and one of the top about 7 s.

Not run
-------

* On r12 and p0 the check ran on its own. Since release 1.2 it runs in ``make signoff`` with
  the other own checks, at both periods.
* Glitch noise and couplings between top wires over a quadrant and the quadrant's own wires
  are not checked (Firebrick-CCR own sign-off checks, Crosstalk).
