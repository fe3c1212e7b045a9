Release 1.2 sign-off
====================

Short excerpts of the four sign-off reports of release run r13 (commit 3004dce), made by
``make signoff`` from a clean checkout, in the order that the run made them. Each shows the
testbench, the power and the slack groups with the binding setup and hold ends of each mode,
and the verdict. The whole reports stay in build/signoff/NAME/report.json of the run, and
their figures in runs/signoff.csv. At 6.667 ns the quadrant binds on its event inputs (the
front end's launch does not scale with our clock) and the top on a scan input of the
quadrants.

ccr_quadrant:

.. code-block:: text

   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
   PASS  slack       42 of 42 items passed
         pass setup/func/slow_1p08V_125C: 0.9823 ns (at least 0), ev_time[10] to ev_time_q[10]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.07337 ns (at least 0), ctl_clear to u_clear.ctl_clear_q$_DFF_PN0_/D
         pass setup/shift/slow_1p08V_125C: 28.758 ns (at least 0), st_sel[2] to u_dump.select_q[2]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.029704 ns (at least 0), ev_time[36] to ev_time_q[36]$_DFF_PN0_/D
   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ccr_quadrant_150:

.. code-block:: text

   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
   PASS  slack       42 of 42 items passed
         pass setup/func/slow_1p08V_125C: 0.1493 ns (at least 0), ev_time[10] to ev_time_q[10]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.07337 ns (at least 0), ctl_clear to u_clear.ctl_clear_q$_DFF_PN0_/D
         pass setup/shift/slow_1p08V_125C: 28.758 ns (at least 0), st_sel[2] to u_dump.select_q[2]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.029704 ns (at least 0), ev_time[36] to ev_time_q[36]$_DFF_PN0_/D
   SIGNOFF PASS ccr_quadrant_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ccr_top:

.. code-block:: text

   PASS  bench       14 of 14 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.4476 ns (at least 0), scan_in[13] to u_quad3/scan_in[1]
         pass hold/func/fast_1p32V_m40C: 0.075527 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/
         pass setup/shift/slow_1p08V_125C: 23.004 ns (at least 0), haddr[3] to u_ahb.hrdata[9]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.07555 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A
   PASS  levels      1 of 1 items passed
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

ccr_top_150:

.. code-block:: text

   PASS  bench       14 of 14 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.0311 ns (at least 0), scan_in[13] to u_quad3/scan_in[1]
         pass hold/func/fast_1p32V_m40C: 0.075527 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/
         pass setup/shift/slow_1p08V_125C: 23.004 ns (at least 0), haddr[3] to u_ahb.hrdata[9]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.07555 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A
   PASS  levels      1 of 1 items passed
   SIGNOFF PASS ccr_top_150: 30 passed; not applicable: lock, frozen, rebuilt, faults

On the same build each configuration was signed off once more with --release (r13r), whose
bars fail any open item:

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 30 passed; not applicable: lock, frozen, rebuilt, faults

The kit's extra DRC rules, which the top's sign-off leaves out, ran on r13's top GDS in a run
of their own (x3, make signoff-top-extra-drc) with the quadrant and the SRAMs as black boxes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2199 s
         deck pass ran 862 KLayout rules
