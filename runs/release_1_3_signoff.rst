Release 1.3 sign-off
====================

Short excerpts of the six sign-off reports of release run r14 (commit 6e24245), made by
``make signoff`` from a clean checkout, in the order that the run made them. Each shows the
testbench, the power and the slack groups with the binding setup and hold ends of each mode,
the ECO top's frozen and goals items, and the verdict. The whole reports stay in
build/signoff/NAME/report.json of the run, and their figures in runs/signoff.csv. The four
released configurations read release 1.2 as make rebuilt it, which equals release 1.2 byte for
byte, and give release 1.2's figures.

ccr_quadrant:

.. code-block:: text

   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
   PASS  slack       42 of 42 items passed
         pass setup/func/slow_1p08V_125C: 0.9823 ns (at least 0), ev_time[10] to ev_time_q[10]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.07337 ns (at least 0), ctl_clear to u_clear.ctl_clear_q$_DFF_PN0_/D
         pass setup/shift/slow_1p08V_125C: 28.758 ns (at least 0), st_sel[2] to u_dump.select_q[2]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.029704 ns (at least 0), ev_time[36] to ev_time_q[36]$_DFF_PN0_/D
   PASS  goals       3 of 3 items passed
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
   PASS  goals       3 of 3 items passed
   SIGNOFF PASS ccr_quadrant_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ccr_top:

.. code-block:: text

   PASS  bench       14 of 14 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.4476 ns (at least 0), scan_in[13] to u_quad3/scan_in[1]
         pass hold/func/fast_1p32V_m40C: 0.075527 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
         pass setup/shift/slow_1p08V_125C: 23.004 ns (at least 0), haddr[3] to u_ahb.hrdata[9]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.07555 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
   PASS  goals       6 of 6 items passed
   PASS  levels      1 of 1 items passed
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

ccr_top_150:

.. code-block:: text

   PASS  bench       14 of 14 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.0311 ns (at least 0), scan_in[13] to u_quad3/scan_in[1]
         pass hold/func/fast_1p32V_m40C: 0.075527 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
         pass setup/shift/slow_1p08V_125C: 23.004 ns (at least 0), haddr[3] to u_ahb.hrdata[9]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.07555 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
   PASS  goals       6 of 6 items passed
   PASS  levels      1 of 1 items passed
   SIGNOFF PASS ccr_top_150: 30 passed; not applicable: lock, frozen, rebuilt, faults

ccr_top_eco1:

.. code-block:: text

   PASS  bench       16 of 16 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.4475 ns (at least 0), scan_in[13] to u_quad3/scan_in[1]
         pass hold/func/fast_1p32V_m40C: 0.075527 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
         pass setup/shift/slow_1p08V_125C: 22.636 ns (at least 0), haddr[3] to u_ahb.hrdata[2]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.07555 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
   PASS  frozen      5 of 5 items passed
         pass ports: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass placement: 0 changes
   PASS  goals       11 of 11 items passed
         pass cells_added: 63 (at most 66)
         pass cells_removed: 0 (at most 0)
         pass cells_resized: 0 (at most 0)
         pass cells_moved: 0 (at most 0)
         pass nets_rerouted: 140 (at most 174)
   PASS  levels      1 of 1 items passed
   SIGNOFF PASS ccr_top_eco1: 31 passed; not applicable: lock, rebuilt, faults

ccr_top_eco1_150:

.. code-block:: text

   PASS  bench       16 of 16 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.031 ns (at least 0), scan_in[13] to u_quad3/scan_in[1]
         pass hold/func/fast_1p32V_m40C: 0.075527 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
         pass setup/shift/slow_1p08V_125C: 22.636 ns (at least 0), haddr[3] to u_ahb.hrdata[2]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.07555 ns (at least 0), u_readout.wr_data[0]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[0]
   PASS  frozen      5 of 5 items passed
         pass ports: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass placement: 0 changes
   PASS  goals       11 of 11 items passed
         pass cells_added: 63 (at most 66)
         pass cells_removed: 0 (at most 0)
         pass cells_resized: 0 (at most 0)
         pass cells_moved: 0 (at most 0)
         pass nets_rerouted: 140 (at most 174)
   PASS  levels      1 of 1 items passed
   SIGNOFF PASS ccr_top_eco1_150: 31 passed; not applicable: lock, rebuilt, faults

Own checks on the ECO top (make own-checks-eco1-133 and own-checks-eco1-150), the lines that
cover the ECO's acceptance:

.. code-block:: text

   ccr_top/func/slow setup: worst judged 0.542 ns at u_ahb.hrdata[2]$_DFF_PN0_/D, ... 0 of 9840 ends below 0   (7.5 ns)
   ccr_top/func/slow setup: worst judged 0.137 ns at u_rate_est.data[11]$_DFF_PP0_/D, ... 0 of 9840 ends below 0 (6.667 ns)
   ccr_top/func/fast hold: worst judged 0.047 ns at u_readout.u_fifo.u_sram_hi.u_mem/A_ADDR[7], ... 0 of 9810 ends below 0
   PASS: 0 ends below 0 after the crosstalk delta, 0 problems
   hclk: sinks 892 (892 on hclk)
     insertion 1.144 ns at u_ahb.irq_enable[2]$_DFFE_PP0P_/CLK
     skew 0.178 ns, u_ahb.irq_enable[2]$_DFFE_PP0P_/CLK late against u_cdc_commit.hold[25]$_DFFE_PP0P_/CLK early
   chain 18:   892 flops, u_cdc_snapshot.dst_data[102]$_DFFE_PP0P_ to u_cdc_commit.hold[93]$_DFFE_PP0P_
   SHIFT PASS
   7263 samples, 0 unknown, 2356 stream beats, 1 dumps   (RTL, synthesized and layout netlists)
   own checks: all 10 pass

The crosstalk judgement covers RV-16: no end of the ECO top falls below 0 at either grade in
either mode at any corner once the router's crosstalk delta is taken off. On the dump data
from the quadrants to the readout, the worst end at 6.667 ns (u_readout.wr_data[13]) reads
0.187 ns of setup slack in the router's timing with the crosstalk terms on, against 0.191 ns
on release 1.2's top (the sessions' .delta files), and the top's worst judged end stays
u_rate_est.data[11], as in release 1.2.
