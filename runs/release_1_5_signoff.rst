Release 1.5 sign-off
====================

Release run r17 built commit ff87092 from a clean checkout at a sibling of the lock, with
build/ linked to an empty folder, by ``make signoff`` (87 minutes, exit 0) and then
``make handoff`` (exit 0). make signoff rebuilt release 1.4 and checked it against the
release's checksums (10 of 10 files), made the ECO top, ran the sign-off command on the six
configurations and the own checks of both tops at both periods. Its verdicts:

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ccr_top_eco2_150: 32 passed; not applicable: rebuilt, faults

The lines below are short excerpts of the six sign-off reports, taken from the run's
build/signoff/NAME/report.json: each check's verdict for the lock, bench, power, slack, clocks,
electrical, levels, frozen, goals and record, with the binding setup end at the slow corner
and hold end at the fast corner of each mode, the frozen items and the ECO's goals. The whole
reports stay in the run's build folder, and their figures are in runs/signoff.csv. Every
figure of every report equals release run r16's (commit 2d79e4e), whose ECO stage gave the same
DEF and GDS; only the bench's simulation times differ.

ccr_quadrant:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 63 locked files are missing or changed
   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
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
         pass files: 0 of 63 locked files are missing or changed
   PASS  bench       12 of 12 items passed
   PASS  power       3 of 3 items passed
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
         pass files: 0 of 63 locked files are missing or changed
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
   PASS  goals       6 of 6 items passed
   PASS  record      18 of 18 items passed

ccr_top_150:

.. code-block:: text

   PASS  lock        3 of 3 items passed
         pass files: 0 of 63 locked files are missing or changed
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
   PASS  goals       6 of 6 items passed
   PASS  record      18 of 18 items passed

ccr_top_eco2:

.. code-block:: text

   PASS  lock        2 of 2 items passed
         pass files: 0 of 63 locked files are missing or changed
   PASS  bench       17 of 17 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.5016 ns (at least 0), scan_in[6] to u_quad1/scan_in[2]
         pass hold/func/fast_1p32V_m40C: 0.089734 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
         pass setup/shift/slow_1p08V_125C: 22.802 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.089754 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  frozen      12 of 12 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, base_layers 0 changes
         layer/Metal5 0 changes, layer/TopMetal1 0 changes, layer/TopMetal2 0 changes, layer/Via4 0 changes, layer/TopVia1 0 changes, layer/TopVia2 0 changes
   PASS  goals       11 of 11 items passed
         pass cells_added: 0 (at most 0)
         pass cells_removed: 0 (at most 0)
         pass cells_resized: 0 (at most 0)
         pass cells_moved: 0 (at most 0)
         pass nets_rerouted: 128 (at most 128)
   PASS  record      18 of 18 items passed

ccr_top_eco2_150:

.. code-block:: text

   PASS  lock        2 of 2 items passed
         pass files: 0 of 63 locked files are missing or changed
   PASS  bench       17 of 17 items passed
   PASS  power       5 of 5 items passed
   PASS  slack       48 of 48 items passed
         pass setup/func/slow_1p08V_125C: 1.0668 ns (at least 0), ev_code_start to u_ctrl.code_start_q$_DFF_PP0_/D
         pass hold/func/fast_1p32V_m40C: 0.089734 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
         pass setup/shift/slow_1p08V_125C: 22.802 ns (at least 0), haddr[3] to u_ahb.hrdata[10]$_DFF_PN0_/D
         pass hold/shift/fast_1p32V_m40C: 0.089754 ns (at least 0), u_readout.wr_data[18]$_DFF_PP0_/Q to u_readout.u_fifo.u_sram_lo.u_mem/A_DIN[18]
   PASS  clocks      16 of 16 items passed
   PASS  electrical  19 of 19 items passed
   PASS  levels      1 of 1 items passed
   PASS  frozen      12 of 12 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, base_layers 0 changes
         layer/Metal5 0 changes, layer/TopMetal1 0 changes, layer/TopMetal2 0 changes, layer/Via4 0 changes, layer/TopVia1 0 changes, layer/TopVia2 0 changes
   PASS  goals       11 of 11 items passed
         pass cells_added: 0 (at most 0)
         pass cells_removed: 0 (at most 0)
         pass cells_resized: 0 (at most 0)
         pass cells_moved: 0 (at most 0)
         pass nets_rerouted: 128 (at most 128)
   PASS  record      18 of 18 items passed

The own checks on the ECO top printed these lines, once at 7.5 ns (make own-checks-eco2-133)
and once at 6.667 ns (own-checks-eco2-150). Their reports equal r16's byte for byte, but for
the mask check's run time. On release 1.4's top all 12 checks passed at both periods, with
reports equal to r16's.

.. code-block:: text

   check_flat_timing.py: setup at least 0.05 ns and hold at least 0.02 ns across the hierarchy, no negative recovery or removal slack
   check_clock_tree.py: insertion and skew within the limits, 0.05 ns inside each
   check_clock_slew.py: every clock tree pin within its clock-path limit, 0.02 ns inside in all 12 sessions
   PASS: 0 ends below 0 after the crosstalk delta, 0 problems
   20 chains, 15594 scan flops on them, 285 scan flops on none
   spare flops, tied, on no chain: 285 (ccr_top 61, u_quad0 56, u_quad1 56, u_quad2 56, u_quad3 56)
   SHIFT PASS
   ties: PASS: every tie net has 1 to 8 loads and stays on one side of each block row
   spare check: PASS: 28 full and 6 gate-only clusters, 3254 registers within their region's reach, least margin 10.0 um, every full cluster within 200 um of a parent clock net
   spare check: PASS: 33 full and 0 gate-only clusters, 2586 registers within their region's reach, least margin 8.0 um, every full cluster within 300 um of a parent clock net, 54 used spares as named, every spare in its released place
   check_signoff_margins.py: setup at least 0.05 ns and hold at least 0.02 ns in every mode and corner of 2 sign-off runs
   mask check: PASS: 7 layers differ, all of them allowed; cells below the top and the top's instances are equal
   own checks: all 13 pass

make handoff then collected both hand-offs and compared the tops' views with release 1.4's.
The ECO top's LEF now equals release 1.4's byte for byte: the ECO's read-back makes the supply
pins again after the signal pins, as the released database has them.

.. code-block:: text

   handoff.py: manifest of 25 files at commit ff8709224aaec67ffe619a971e3da11fe99486c4
   PASS  build/handoff_eco2/views/ccr_top.lef: sha256 d85e333731a04d86 as released
   rebuild: 1 of 1 files as released
   PASS  build/handoff/views/ccr_top.lef: sha256 d85e333731a04d86 as released
   PASS  build/handoff/views/ccr_top_slow.lib: sha256 798e310e5dd5bc15 as released
   PASS  build/handoff/views/ccr_top_typ.lib: sha256 2603b1e023245565 as released
   PASS  build/handoff/views/ccr_top_fast.lib: sha256 cff66e52c8c9581b as released
   rebuild: 4 of 4 files as released

The ECO top's port paths through its fast view against flat timing (ccr_top_view_timing.rpt
of the hand-off), within 5 ps at every port group and corner:

.. code-block:: text

   corner   group  check        ports      flat      view   largest  at
   slow     events setup_ns      1665    -3.352    -3.352    -0.004  ev_time[293]
   slow     events hold_ns       1665     4.335     4.339    +0.005  ev_valid[24]
   slow     stream latest_ns       66     4.662     4.664    +0.004  rdo_data[20]
   slow     ahb    latest_ns       33     2.671     2.675    +0.003  hrdata[1]
   fast     events hold_ns       1665     1.878     1.881    +0.003  ev_time[252]
   fast     ahb    earliest_ns     33     0.704     0.704    +0.000  hrdata[5]

The release run's GDS files equal r16's by sha256: release 1.4's top 6e092517736e4b8a and the
ECO top 9087a717577416e6, the latter also development run e9's. The ECO top's DEF is r16's too
(ca9e43e50c02430c).

Runs on the release build
-------------------------

Three more runs read r17's build folder and changed none of its files:

* r17x: the kit's extra DRC rules, which the top's sign-off leaves out above 10,000 cells, on
  the ECO top's GDS (``make signoff-top-extra-drc EXTRA_DRC_TOP=ccr_top_eco2`` in r17's
  checkout), with the quadrant and the SRAMs as black boxes, 2,597 s on four threads:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 2597 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules

* r17r: the sign-off command with ``--release`` on ccr_top_eco2 and ccr_top_eco2_150, each
  with an output folder of its own (build/signoff_release):

  .. code-block:: text

     SIGNOFF PASS ccr_top_eco2: 32 passed; not applicable: rebuilt, faults
     SIGNOFF PASS ccr_top_eco2_150: 32 passed; not applicable: rebuilt, faults

* sa1: the stricter antenna deck (``make signoff-top-strict-antenna`` from commit b9bd442, with
  ``STRICT_ANTENNA_GDS_<top>`` naming r17's files) on the GDS of release 1.4's top and of the
  ECO top, 24 minutes each. Its selftest failed the 100 um plate first, as it must (checks
  notes, Stricter antenna deck):

  .. code-block:: text

     categories 31, markers 0
     antenna deck: PASS
