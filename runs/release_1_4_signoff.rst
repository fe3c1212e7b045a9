Release 1.4 sign-off
====================

Short excerpts of the four sign-off reports of release run r15 (commit 22d28a7), made by
``make signoff`` from a clean checkout, in the order that the run made them, with the binding
setup end at the slow corner and hold end at the fast corner of each mode. The whole reports
stay in build/signoff/NAME/report.json of the run, and their figures in runs/signoff.csv, which
development run s6 wrote and r15 matched in every figure.

ccr_quadrant:

.. code-block:: text

   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
   PASS  slack       42 of 42 items passed
         pass setup/func/slow_1p08V_125C: 1.0269 ns (at least 0), ev_time[32] to ev_time_q[32]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.073599 ns (at least 0), cfg_win[20] to cfg_win_q[20]$_DFF_PN0_/D
         pass setup/shift/slow_1p08V_125C: 28.752 ns (at least 0), cfg_win[19] to cfg_win_q[19]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.042674 ns (at least 0), ev_time[343] to ev_time_q[343]$_DFF_PN0_/D
   PASS  clocks      10 of 10 items passed
   PASS  electrical  19 of 19 items passed
   PASS  record      17 of 17 items passed
   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ccr_quadrant_150:

.. code-block:: text

   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
   PASS  slack       42 of 42 items passed
         pass setup/func/slow_1p08V_125C: 0.19394 ns (at least 0), ev_time[32] to ev_time_q[32]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.073599 ns (at least 0), cfg_win[20] to cfg_win_q[20]$_DFF_PN0_/D
         pass setup/shift/slow_1p08V_125C: 28.752 ns (at least 0), cfg_win[19] to cfg_win_q[19]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.042674 ns (at least 0), ev_time[343] to ev_time_q[343]$_DFF_PN0_/D
   PASS  clocks      10 of 10 items passed
   PASS  electrical  19 of 19 items passed
   PASS  record      17 of 17 items passed
   SIGNOFF PASS ccr_quadrant_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ccr_top:

.. code-block:: text

   PASS  bench       16 of 16 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.5046 ns (at least 0), scan_in[6] to u_quad1/scan_in[2]
         pass hold/func/fast_1p32V_m40C: 0.085746 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
         pass setup/shift/slow_1p08V_125C: 22.804 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.085768 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

ccr_top_150:

.. code-block:: text

   PASS  bench       16 of 16 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.067 ns (at least 0), ev_code_start to u_ctrl.code_start_q$_DFF_PP0_/D
         pass hold/func/fast_1p32V_m40C: 0.085746 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
         pass setup/shift/slow_1p08V_125C: 22.804 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.085768 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS ccr_top_150: 30 passed; not applicable: lock, frozen, rebuilt, faults

The project's own checks ran on the same layouts at both periods (make own-checks-133 and
own-checks-150). The lines that each run printed, once for each period:

.. code-block:: text

   check_flat_timing.py: setup at least 0.05 ns and hold at least 0.02 ns across the hierarchy, no negative recovery or removal slack
   check_clock_tree.py: insertion and skew within the limits, 0.05 ns inside each
   check_clock_slew.py: every clock tree pin within its clock-path limit, 0.02 ns inside in all 12 sessions
   PASS: 0 ends below 0 after the crosstalk delta, 0 problems
   20 chains, 15589 scan flops on them, 290 scan flops on none
   spare flops, tied, on no chain: 290 (ccr_top 66, u_quad0 56, u_quad1 56, u_quad2 56, u_quad3 56)
   SHIFT PASS
   spare check: PASS: 28 full and 6 gate-only clusters, 3254 registers within their region's reach, least margin 10.0 um, every full cluster within 200 um of a parent clock net
   spare check: PASS: 33 full and 0 gate-only clusters, 2581 registers within their region's reach, least margin 10.0 um, every full cluster within 300 um of a parent clock net
   check_signoff_margins.py: setup at least 0.05 ns and hold at least 0.02 ns in every mode and corner of 2 sign-off runs
   own checks: all 12 pass

The kit's extra DRC rules, which the top's sign-off leaves out, ran on the top's GDS of
development run s6 (make signoff-top-extra-drc), whose sha256 6e092517736e4b8a equals that
of r15's top GDS, with the quadrant and the SRAMs as black boxes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2260 s
         deck pass ran 862 KLayout rules
