Release 1.6 sign-off: closing the derivative and its release run
================================================================

The derivative's layout (run record, Release 1.6 floorplan) was closed in four whole runs of
the flow, each signed off at both grades and checked by the project's own checks
(own-checks-2x2-133 and own-checks-2x2-150). Each run used 8 threads for the flow and 12 for each
sign-off run, one sign-off run at a time.

Closing runs
------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - run
     - change
     - result
   * - d3
     - 92-row strip, the kept power grid
     - sign-off: 30 of 31 items at both grades, the record missing (no row yet for the new
       configurations, written then by make record). Own checks: clk_rd insertion 2.746 ns at
       u_readout.u_fifo.pin_data[30], over 2.65 ns (and over the 2.7 ns limit); the spare check
       failed with 28 full clusters, short of the map's 34, and 203 strip registers beyond the
       260 um reach, the worst the FIFO's rdo_data[30] at 890 um, between the SRAMs. clk_core
       4.790 / 0.328 ns.
   * - d4
     - clk_rd aimed at 2.15 ns; a spare map with a region of its own between the FIFO SRAMs
     - stopped at global route: -0.37 ns at rdo_data[25]. Hold repair had put three delay cells
       on the output (its launch moved ahead of the neighbour's 2.7 ns insertion, which the
       outputs' minimum delay holds), and the cells drove long wires with 1.7 ns edges.
   * - d5
     - clk_rd back at 2.33 ns, its delay line beside its mux instead of spread from the pin over
       680 um (where each stage's wire was priced 19 ps low by the placement estimate)
     - sign-off: 30 of 31 at both grades (the record, its figures being d3's). Own checks: all
       but the clock slew, 0.2037 ns at u_gate_q0 and u_gate_q1 at the slow corner, over the
       0.22 ns limit less the 20 ps margin; each north root gate hangs 775 um from its row's tap.
       clk_rd 2.459 ns, clk_core 4.800 / 0.374 ns, 30 full clusters.
   * - d6
     - the row taps of the root driver's size (buf_16 for buf_8)
     - sign-off: 30 of 31 at both grades (the record, its figures being d5's); figures recorded
       (make record, commit 1ec0129). Own checks: 12 of 12 pass but the margins check, which
       failed only on the runs' verdicts. Slew 0.157 ns (top, slow), clk_rd 2.452 ns, clk_core
       4.746 / 0.321 ns.

The record item compares each run with runs/signoff.csv, so every change of the layout left it
failing until the figures were written again; the release run is the first whole run of d6's
layout with its own figures committed.

Release run r18
---------------

Release run r18 built commit 1ec0129 from a clean checkout at a sibling of the lock, with build/
linked to an empty folder, by ``make signoff`` (102 minutes, exit 0) and then ``make handoff``
(exit 0); the checkout stayed clean. make signoff rebuilt release 1.4 and checked it against its
checksums (10 of 10 files), made release 1.5's ECO top and checked it against its checksums (GDS,
DEF and final netlist, 3 of 3), laid out the derivative, ran the sign-off command on the eight
configurations and the own checks of the three tops at both periods. make handoff found release
1.4's rebuilt top views (4 of 4) and the ECO top's LEF (release 1.4's) and views (4 of 4, release
1.5's) as released, and wrote build/handoff_2x2 with a manifest at 1ec0129. Its verdicts:

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ccr_top_eco2_150: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ccr_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_2x2_150: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all 12 pass (release 1.4's top, 7.5 and 6.667 ns)
   own checks: all 13 pass (the ECO top, 7.5 and 6.667 ns)
   own checks: all 12 pass (the derivative, 7.5 and 6.667 ns)

The derivative's GDS, DEF and final netlist equal run d6's by sha256 (GDS a3d4c93e6f27fdb3...,
DEF 62414072bd8f6073...), and every own-check report of the derivative equals d6's but the
margins check's, which judged d6's runs FAIL on their record. The figures of all eight reports
equal those that runs/signoff.csv holds (make record's script run on r18's reports, writing into
a file outside the checkout, and compared).

The lines below are short excerpts of the eight sign-off reports, taken from the run's
build/signoff/NAME/report.json: each check's verdict for the lock, bench, power, IR drop, grid,
DRC, LVS, placement, slack, clocks, electrical, levels, frozen, goals and record, with the static
drop of each supply, the binding setup end at the slow corner and hold end at the fast corner of
each mode, the ECO's frozen items and the derivative's goals. The whole reports stay in the run's
build folder, and their figures are in runs/signoff.csv.

ccr_quadrant:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.04725 % (at most 1.5), 0.567 mV at clkbuf_leaf_573_gclk (1494.7, 800.913)
         pass drop/VSS: 0.035167 % (at most 1.5), 0.422 mV at ev_time_q[20]$_DFF_PN0_ (86.456, 940.917)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         10 of 10 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       42 of 42 items passed
         pass setup/func/slow_1p08V_125C: 1.0269 ns (at least 0), ev_time[32] to ev_time_q[32]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.073599 ns (at least 0), cfg_win[20] to cfg_win_q[20]$_DFF_PN0_/D
         pass setup/shift/slow_1p08V_125C: 28.752 ns (at least 0), cfg_win[19] to cfg_win_q[19]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.042674 ns (at least 0), ev_time[343] to ev_time_q[343]$_DFF_PN0_/D
   PASS  clocks      10 of 10 items passed
   PASS  electrical  19 of 19 items passed
   PASS  goals       3 of 3 items passed
   PASS  record      17 of 17 items passed

ccr_quadrant_150:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.053083 % (at most 1.5), 0.637 mV at clkbuf_leaf_573_gclk (1494.7, 800.913)
         pass drop/VSS: 0.0395 % (at most 1.5), 0.474 mV at ev_time_q[13]$_DFF_PN0_ (67.623, 941.522)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         10 of 10 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       42 of 42 items passed
         pass setup/func/slow_1p08V_125C: 0.19394 ns (at least 0), ev_time[32] to ev_time_q[32]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.073599 ns (at least 0), cfg_win[20] to cfg_win_q[20]$_DFF_PN0_/D
         pass setup/shift/slow_1p08V_125C: 28.752 ns (at least 0), cfg_win[19] to cfg_win_q[19]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.042674 ns (at least 0), ev_time[343] to ev_time_q[343]$_DFF_PN0_/D
   PASS  clocks      10 of 10 items passed
   PASS  electrical  19 of 19 items passed
   PASS  goals       3 of 3 items passed
   PASS  record      17 of 17 items passed

ccr_top:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       16 of 16 items passed
   PASS  power       5 of 5 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.049083 % (at most 1), 0.589 mV at clk_root_line_10_buf (3084.07, 1293.04)
         pass drop/VSS: 0.0315 % (at most 1), 0.378 mV at clk_root_line_9_buf (3079.86, 1296.23)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.5046 ns (at least 0), scan_in[6] to u_quad1/scan_in[2]
         pass hold/func/fast_1p32V_m40C: 0.085746 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
         pass setup/shift/slow_1p08V_125C: 22.804 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.085768 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  goals       6 of 6 items passed
   PASS  record      18 of 18 items passed

ccr_top_150:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       16 of 16 items passed
   PASS  power       5 of 5 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.055167 % (at most 1), 0.662 mV at clk_root_line_10_buf (3084.07, 1293.04)
         pass drop/VSS: 0.035417 % (at most 1), 0.425 mV at clk_root_line_9_buf (3079.86, 1296.23)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.067 ns (at least 0), ev_code_start to u_ctrl.code_start_q$_DFF_PP0_/D
         pass hold/func/fast_1p32V_m40C: 0.085746 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
         pass setup/shift/slow_1p08V_125C: 22.804 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.085768 ns (at least 0), u_readout.wr_data[2]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[2]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  goals       6 of 6 items passed
   PASS  record      18 of 18 items passed

ccr_top_eco2:

.. code-block:: text

   PASS  lock        2 of 2 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       17 of 17 items passed
   PASS  power       5 of 5 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.049083 % (at most 1), 0.589 mV at clk_root_line_10_buf (3084.07, 1293.04)
         pass drop/VSS: 0.0315 % (at most 1), 0.378 mV at clk_root_line_9_buf (3079.86, 1296.23)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.5016 ns (at least 0), scan_in[6] to u_quad1/scan_in[2]
         pass hold/func/fast_1p32V_m40C: 0.089734 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
         pass setup/shift/slow_1p08V_125C: 22.802 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.089754 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  frozen      12 of 12 items passed
         pass ports: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass placement: 0 changes
         pass base_layers: 0 changes
         pass layer/Metal5: 0 changes
         pass layer/TopMetal1: 0 changes
         pass layer/TopMetal2: 0 changes
         pass layer/Via4: 0 changes
         pass layer/TopVia1: 0 changes
         pass layer/TopVia2: 0 changes
   PASS  goals       11 of 11 items passed
   PASS  record      18 of 18 items passed

ccr_top_eco2_150:

.. code-block:: text

   PASS  lock        2 of 2 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       17 of 17 items passed
   PASS  power       5 of 5 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.055167 % (at most 1), 0.662 mV at clk_root_line_10_buf (3084.07, 1293.04)
         pass drop/VSS: 0.035417 % (at most 1), 0.425 mV at clk_root_line_9_buf (3079.86, 1296.23)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.0668 ns (at least 0), ev_code_start to u_ctrl.code_start_q$_DFF_PP0_/D
         pass hold/func/fast_1p32V_m40C: 0.089734 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
         pass setup/shift/slow_1p08V_125C: 22.802 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.089754 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  frozen      12 of 12 items passed
         pass ports: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass placement: 0 changes
         pass base_layers: 0 changes
         pass layer/Metal5: 0 changes
         pass layer/TopMetal1: 0 changes
         pass layer/TopMetal2: 0 changes
         pass layer/Via4: 0 changes
         pass layer/TopVia1: 0 changes
         pass layer/TopVia2: 0 changes
   PASS  goals       11 of 11 items passed
   PASS  record      18 of 18 items passed

ccr_top_2x2:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       17 of 17 items passed
   PASS  power       5 of 5 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.039833 % (at most 1), 0.478 mV at clk_south_line_2_buf (1567.64, 1186.47)
         pass drop/VSS: 0.035583 % (at most 1), 0.427 mV at clk_nrow_1_buf (1558.04, 1773.12)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.2932 ns (at least 0), scan_in[12] to u_quad3/scan_in[0]
         pass hold/func/fast_1p32V_m40C: 0.10763 ns (at least 0), u_readout.wr_data[32]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_hi.u_mem/A_DIN[0]
         pass setup/shift/slow_1p08V_125C: 23.95 ns (at least 0), haddr[3] to u_ahb.hrdata[5]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.081165 ns (at least 0), u_readout.u_fifo.wr_gray[5]$_DFFE_PP0P_/Q to u_readout.u_fifo.g_wr_ptr_sync[5].u_sync.meta$_DFF_PP0_/D
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  goals       6 of 6 items passed
         pass bench_updates_per_us: 2140 (at least 2128)
         pass bench_dump_rd_cycles: 2070 (at most 2100)
         pass bench_restart_cycles: 176 (at most 270)
         pass die_area_um2: 7.3619e+06 (at most 7.44e+06)
         pass clock_latency_ns: 4.4722 (at most 5.1)
         pass clock_skew_ns: 0.17652 (at most 0.7)
   PASS  record      18 of 18 items passed

ccr_top_2x2_150:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 72 locked files are missing or changed
   PASS  bench       17 of 17 items passed
   PASS  power       5 of 5 items passed
   PASS  ir          2 of 2 items passed
         pass drop/VDD: 0.044417 % (at most 1), 0.533 mV at clk_south_line_3_buf (1573.88, 1186.47)
         pass drop/VSS: 0.04 % (at most 1), 0.48 mV at clk_nrow_1_buf (1558.04, 1773.12)
   PASS  grid        7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  placement   3 of 3 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 0.87674 ns (at least 0), scan_in[12] to u_quad3/scan_in[0]
         pass hold/func/fast_1p32V_m40C: 0.10763 ns (at least 0), u_readout.wr_data[32]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_hi.u_mem/A_DIN[0]
         pass setup/shift/slow_1p08V_125C: 23.95 ns (at least 0), haddr[3] to u_ahb.hrdata[5]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.081165 ns (at least 0), u_readout.u_fifo.wr_gray[5]$_DFFE_PP0P_/Q to u_readout.u_fifo.g_wr_ptr_sync[5].u_sync.meta$_DFF_PP0_/D
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  goals       6 of 6 items passed
         pass bench_updates_per_us: 2407 (at least 2394)
         pass bench_dump_rd_cycles: 2068 (at most 2100)
         pass bench_restart_cycles: 180 (at most 270)
         pass die_area_um2: 7.3619e+06 (at most 7.44e+06)
         pass clock_latency_ns: 4.4722 (at most 5.1)
         pass clock_skew_ns: 0.17652 (at most 0.7)
   PASS  record      18 of 18 items passed

Runs on the same layout
-----------------------

* Quadrant budgets (make quadrant-budgets with SIGNOFF_TOP=build/signoff/ccr_top_2x2 and _150,
  in r18's checkout, writing only into its build folder), the same at both grades, against the
  figures that the released quadrant's SDC assumes:

  .. code-block:: text

     corner     event_wire  gclk_insertion  ctl_clear_done  dmp_data   st_data    scan_out
     slow       0.812 ns    3.629 ns        0.0837 pF       0.1760 pF  0.1790 pF  0.0752 pF
     typical    0.544 ns    2.267 ns        0.0754 pF       0.1590 pF  0.1635 pF  0.0700 pF
     fast       0.394 ns    1.531 ns        0.0672 pF       0.1421 pF  0.1482 pF  0.0651 pF
     SDC        1.3/0.8/0.6 3.5/2.2/1.5 min 0.22/0.22/0.17 max        0.14/0.14/0.11 max

  Every figure is within the SDC's; the longest event wire is ev_code_start to u_quad3 (about
  3.1 mm), and no path needed judging by flat timing on that account.
* d6x: the kit's extra DRC rules (make signoff-top-extra-drc EXTRA_DRC_TOP=ccr_top_2x2) on run
  d6's GDS, equal to r18's: PASS, "ran 862 KLayout rules", no marker, 984 s on four threads.
* sa2: the stricter antenna deck (make signoff-top-strict-antenna STRICT_ANTENNA_TOP=ccr_top_2x2)
  on the same GDS: its selftest passed the 1 um pad and failed the 100 um plate and the layout
  without Metal2 as it must, then 31 categories, 0 markers.
* r18r: the sign-off command with ``--release`` on ccr_top_2x2 and ccr_top_2x2_150 in r18's
  checkout, each with an output folder of its own (build/signoff_release):

  .. code-block:: text

     SIGNOFF PASS ccr_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
     SIGNOFF PASS ccr_top_2x2_150: 31 passed; not applicable: frozen, rebuilt, faults

* The derivative rebuilt from commit b1dc403 (make top-2x2 in the development build, whose
  stamps took the clock trunk's changed comment as a change): its clock-tree stage's database
  came out as before, so the later stages were not run again, and the GDS and DEF equal r18's
  by sha256.

