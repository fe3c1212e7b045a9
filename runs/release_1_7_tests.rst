Release 1.7 tests
=================

These runs decided the tests of the reset crossings' mend (eco/reset_crossings). They were run
on the copy that make crossings-source writes from commit 40e0013 with the test patches of the
next commits, and on release 1.5's patched sources (build/eco/partial_flags), which carry both
faults.

The faults
----------

* After power-on reset the snapshot crossing's destination register held zeros until the first
  snapshot arrived, a few hclk cycles after the registers began to answer. Zero is RUN in the
  state code and W = 0 in a zone, so the first reads that ended OKAY gave STATUS 0x0000_0000
  and ZONE_ACT 0x000 while the quadrants were in RESET and every zone at W = 8, k = 2. Firmware
  that polls STATUS for RUN after power-on could go on about 1 us early.
* A second QCMD or COMMIT write waits while the first is staged or unacknowledged, and its
  capture was held off by hreadyout alone. If hresetn sets hreadyout before it clears
  phase_state, phase_write and phase_addr, the capture pulses, loads the hold register over the
  command in flight and restarts its staging, so the clk_core side takes the waiting write's
  data. For COMMIT the hold register loads registers that hreg_rst_n is clearing. Zero-delay
  simulation of the RTL cannot show this fault.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - mended copy
     - release 1.5's RTL
   * - sign-off bench, twelve runs
     - all pass, 9.1 to 9.7 s of simulation
     - all fail
   * - four-state simulator, twelve runs
     - all pass
     - all fail
   * - checks inside the RTL, twelve runs and selftest
     - all pass
     - not run
   * - capture proof
     - six properties proved, six covers reached
     - six properties fail
   * - skew case
     - clk_core side takes 0x04
     - clk_core side takes 0x30 and restarts u_quad2

Lines from release 1.5's RTL. The first two come at the start of every run, the third from
both resets released together in +test=restart_resets and the fourth from por_n alone in
+test=resets +seed=1:

.. code-block:: text

   BENCH FAIL: ZONE_ACT[7] read 91.6 ns after por_n rose gave 0x00000000, expected 0x00000008 (at 192.1 ns, step 0)
   BENCH FAIL: STATUS read 111.6 ns after por_n rose gave 0x00000000 (u_quad0 in RUN before RESET and CLEAR), expected each quadrant in RESET, CLEAR and RUN in that order and bits [31:16] zero (at 212.1 ns, step 0)
   BENCH FAIL: STATUS read 115.3 ns after por_n rose gave 0x00000000 (u_quad0 in RUN before RESET and CLEAR), expected each quadrant in RESET, CLEAR and RUN in that order and bits [31:16] zero (at 45532.1 ns, step 5608)
   BENCH FAIL: ZONE_ACT[5] read 78.4 ns after por_n rose gave 0x00000000, expected 0x00000008 (at 120392.1 ns, step 9980)
   failed assertion capture_check.qcmd_no_load at capture_check.sv:123.7-123.69 step 2
   failed assertion capture_check.commit_hold_kept at capture_check.sv:126.7-126.98 step 3

Sign-off's coverage and mutants on the mended copy cover 842 of 842 lines and 299 of 299
branches, and catch 27 of 30 general mutants (one proved equivalent, one set aside) and 20 of 20
in control logic. The survivors are release 1.4's top 12, 16 and 28. No mutant of the draw lies
in the mend. Faults made by hand in the mend were caught:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - reset image with every quadrant in CLEAR
     - bench, 12 of 12 runs (``u_quad0 back in RESET after CLEAR``)
   * - reset image with u_quad3 in RUN
     - bench, 12 of 12 runs
   * - reset image with zone 9 at 0x00
     - bench, both resets runs
   * - reset image with frame number 1
     - bench, both resets runs and restart_resets
   * - QCMD capture without ~qcmd_pending
     - proof, the three QCMD properties
   * - COMMIT capture gated by commit_busy alone
     - proof, the three COMMIT properties

The sign-off bench, the four-state simulator and the checks inside the RTL ran with 4 threads.
The bench's gate-level runs on the final netlists are sign-off's gatesim item of each top's run,
recorded in the run record Release 1.7 sign-off.
