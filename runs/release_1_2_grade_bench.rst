150 MHz grade: the workload on the RTL and the first sign-off (g1 to g3)
========================================================================

Before any layout work for the 150 MHz grade we ran the testbench on the RTL under the new
sign-off configurations, to see whether the design as it stands reaches the grade's
throughput. g1 ran ``signoff run signoff/ccr_top_150.toml --only lock,design,bench`` into
build/signoff/bench_150, and g2 ran the same groups of signoff/ccr_top.toml into
build/signoff/bench_133 for comparison. Both were run on commit 0ade3f8, with the grade's
design file from scripts/grade_design.py.

In g1 only +test=workload runs at 6.667 ns. The other eight entries of the grade's design
file start with ``+period_ns=7.5``, ahead of the period that sign-off appends, so they run at
the ratios that their expected data were made for (see Firebrick-CCR testbench, 150 MHz
grade). The sign-off command's log shows both periods on the command line:

.. code-block:: text

   bench +verilator+seed+1 +test=workload +period_ns=6.667
   bench +verilator+seed+1 +period_ns=7.5 +test=control +period_ns=6.667

Results
-------

Both runs passed design (14 of 14 items) and bench (14 of 14 items). The lock group was not
applicable, as the checkout holds no locked copy to compare with. From g1's report:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 33 s
   figures: bench_updates_per_us=2407 bench_dump_rd_cycles=2068 bench_restart_cycles=180
   clock/clk_core: period_ns is 6.667; the runs applied 6.668, 7.5 ns

.. list-table::
   :header-rows: 1

   * - figure
     - g2, 133 MHz
     - g1, 150 MHz
     - limit, 133 MHz
     - limit, 150 MHz
   * - updates_per_us
     - 2,140
     - 2,407
     - at least 2,128
     - at least 2,394
   * - dump_rd_cycles
     - 2,069
     - 2,068
     - at most 2,100
     - at most 2,100
   * - restart_cycles
     - 176
     - 180
     - at most 270
     - at most 270
   * - clk_core applied (ns)
     - 7.5
     - 6.668 (workload), 7.5
     - 7.5
     - 6.667

The RTL meets the grade's throughput with 13 updates per us to spare, so the throughput
needs no RTL change. updates_per_us scales with the clock (2,140 x 7.5 / 6.667 = 2,407). The testbench
waits half a period at a 1 ps resolution, so clk_core runs at 6.668 ns in the workload, and
the figure is slightly low rather than high. restart_cycles rises by four because the hclk part
of a restart (the command's staging and the STATUS read) takes more clk_core cycles at the
faster clock.

Not checked
-----------

* Coverage and mutants were not run at the grade. The grade's coverage comes from the same
  runs, eight of them at 7.5 ns.
* The control, stream, review and ahb cases fail at 6.667 ns (the bench of g1 run by hand with
  ``+period_ns=6.667`` alone). The control case lands every probe at 159 steps against its
  window of 156 to 157, and the stream case gets other overrun bits and dump contents. These
  cases stay at 7.5 ns in the grade.
* The four-state simulator and the checks on internal signals (rtl-checks) still run every
  case at 7.5 ns only.

Both grades on the release 1.1 layout (g3)
------------------------------------------

g3 ran the four configurations on release run r12's layout, which was built to 7.5 ns, one
after the other as ``make signoff`` runs them, and then ``make own-checks-133`` and
``make own-checks-150`` (the configurations of 0ade3f8 and the own checks of 84edf67). It
tries the configurations and own checks of both grades and gives the slack
that the layout work for the grade starts from. At 133 MHz both levels pass and the own
checks pass 9 of 9. At 150 MHz:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - worst setup slack (ns)
     - failed
   * - ccr_quadrant_150
     - FAIL
     - -0.034 (u_zone3 SRAM A_DOUT[15] to u_dump.dmp_data[47])
     - slack, record
   * - ccr_top_150
     - FAIL
     - -0.334 (u_quad0/dmp_data[16] to u_readout.wr_data[16])
     - slack, levels, record
   * - own-checks-150
     - 8 of 9 pass
     - -0.439 flat, on the same path
     - check-flat-timing

The top's levels item names the quadrant run of its own grade
(``build/signoff/ccr_quadrant_150/report.json says FAIL``), while the 133 MHz top passes
levels on its quadrant run. record fails at the grade until runs/signoff.csv holds rows for
ccr_quadrant_150 and ccr_top_150, which ``make record`` writes from the grade's release runs.
Every flat session at the grade reports clk_core at 6.667 ns, and the clock slew sessions'
SDC as read has clk_core, gclk and the por_n bound at 6.6670.
