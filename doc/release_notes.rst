Firebrick-CCR release notes
===========================

Release 1.7
-----------

Release 1.7 is commit ced48e1. It mends two faults in the crossings between hclk and clk_core
that releases 1.4 to 1.6 carry, in both physical forms (plan, Release 1.7; interface notes,
Registers, Commands and commits and Where requests meet):

* After power-on reset, STATUS, FRAME_NUM and ZONE_ACT read zeros until the first copy of the
  clk_core side arrived: every quadrant in RUN and W = 0 in every zone, for the first reads
  that ended OKAY. They now read the clk_core side's reset values until then, so STATUS shows
  RESET, CLEAR and RUN in that order and ZONE_ACT reads 0x008.
* hresetn asserted while a second QCMD or COMMIT write waited could, through skew in the
  hresetn tree, load the waiting write over the command in flight. No write is now captured
  while one of the same register is pending.

Ports, registers, ID (0x0CC2_0002), clocks, modes, constraints and limits do not change.
Software cannot tell release 1.7 from 1.5 or 1.6 by a register.

What changed
~~~~~~~~~~~~

* Sources: the patch set eco/reset_crossings, applied after release 1.5's to a copy of rtl/,
  tb/, tests and the model. rtl/, tb/, tests/cases and eco/partial_flags are unchanged.
* Tests: the bench checks every read from the first OKAY after each power-on reset in every run
  (no run added), a proof shows that no QCMD or COMMIT capture touches a pending command under
  any order in which hresetn clears the bus state, and a simulation gives the hresetn skew case
  its delays. Each fails on release 1.5's RTL (run record, Release 1.7 tests). CI runs them.
* Layout: both tops are laid out anew from the patched sources synthesized whole, the 1x4 top
  by release 1.4's stages and the derivative by release 1.6's, on release 1.4's quadrant (make
  checks its seven files against release 1.4's checksums). Outlines, pins, power grids, spare
  maps and clock trunks are as released. The stages gained the far FIFO SRAM's own clk_rd line,
  tree-driver sizing by slew, a second ECO round for routed slew, tie groups of seven, useful
  skew for the estimator's level registers and a last setup repair under the crosstalk terms
  at the 1x4 top (plan, Release 1.7; run record, Release 1.7 layout).
* Sign-off: ccr_top, ccr_top_150, ccr_top_2x2 and ccr_top_2x2_150 now judge the new tops, with
  the patched sources' design files (designs/ccr_top_crossings.json and its 150 MHz copy).
  Release 1.5's ECO stage, its configurations ccr_top_eco2 and ccr_top_eco2_150, its hand-off
  and own checks stay in the tree and are not built; they run at commit 1ec0129.
* Documents: the interface and integration notes give the outcomes and bounds that a reader had
  to guess (the registers' lag, a command's window to the clk_core side and which frame a commit
  makes, the most wait states, the power-on bound to RUN, the estimator's window, the held
  rdo_valid, the reads of QCMD, COMMIT and reserved bits, por_n in a data phase's last cycle,
  and por_n and hresetn held high through shift and capture).

Release run
~~~~~~~~~~~

Run r19 built commit ced48e1 from a clean checkout beside the lock, with build/ linked to an
empty folder, by ``make signoff`` (45 minutes) and then ``make handoff``. Both ended with exit
status 0, and the checkout stayed clean:

.. code-block:: text

   rebuild: 7 of 7 files as released (release 1.4's quadrant)
   SIGNOFF PASS ccr_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_2x2_150: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all 12 pass (both tops at both periods)
   handoff.py: manifest of 21 files at commit ced48e1798e6b4cc063538ebb1cb4c71ab93dc9a

Both tops' GDS and DEF equal those of runs k8 and m6. Excerpts of the reports, the LEF
comparison with release 1.4's and the checks run on the GDS beside it are in the run record
Release 1.7 sign-off, and the figures in the README's 1.7 table.

Release 1.6
-----------

Release 1.6 is commit 1ec0129. It is a derivative of release 1.5 in a near-square outline
(ccr_top_2x2), for a sensor of the family whose TDC front end is split into north and south
halves (plan, Release 1.6; interface notes, Physical form of the 2x2 derivative). Function,
ports, registers, ID, clocks, modes, resets, budgets and constraints are release 1.5's; only the
physical form changes. Releases 1.4 and 1.5 stay as released and are rebuilt by make signoff.

What changed
~~~~~~~~~~~~

* Layout: a new top of 3,101.28 x 2,373.84 um (7,361,943 um2, 9.8% under release 1.4's), with
  release 1.4's quadrant as a hard macro in two rows, the south row mirrored, a 92-row middle
  strip with every shared unit and the FIFO SRAMs stacked at its east end, and 30 um channels.
  The scripts are in flow/ccr_top_2x2; the other stage scripts are release 1.4's top's, unchanged.
* Clock tree: clk_core runs from the north edge's centre down the channel to a split at the
  strip's centre, which carries the shared delay; equal branches go to the two rows.
* Power grid: three sets of TopMetal2 straps, so that each quadrant, mirrored or not, gets
  release 1.4's supply points.
* Sign-off: ccr_top_2x2 and ccr_top_2x2_150 with their locked limits (ccr_top's but for the
  die-area ceiling of 7,440,000 um2), the patched sources and the bench's twelve runs. make
  signoff runs them after the six released configurations, and the own checks of the
  derivative at both periods after those of the other tops.
* Release 1.5's ECO top is checked against full checksums of its GDS, DEF and final netlist
  (make check-release-1-5, taken from release run r17) and at the hand-off against those of its
  LEF and views.
* Checks: the channel check takes the quadrants row by row (with a selftest), and the supply
  point check reads mirrored quadrants. CI adds the derivative's synthesis and early constraint
  run.
* Hand-off: make handoff collects the derivative in build/handoff_2x2.
* Fixes from the release 1.5 review: the patch set's file table names the modules rtl.patch
  changes, and release 1.3 is named by its commit alone, since no tag is part of what lands.

Release run
~~~~~~~~~~~

Run r18 built commit 1ec0129 from a clean checkout beside the lock, with build/ linked to an
empty folder, by ``make signoff`` (102 minutes) and then ``make handoff``. Both ended with exit
status 0, and the checkout stayed clean:

.. code-block:: text

   rebuild: 10 of 10 files as released (release 1.4)
   rebuild: 3 of 3 files as released (release 1.5's ECO top: GDS, DEF, final netlist)
   SIGNOFF PASS ccr_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ccr_top_eco2_150: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ccr_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_2x2_150: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all 12, 13 and 12 pass (release 1.4's top, the ECO top, the derivative; both periods)
   rebuild: 4 of 4 files as released (release 1.4's top views)
   rebuild: 1 of 1 and 4 of 4 files as released (the ECO top's LEF and views)
   handoff.py: manifest of 21 files at commit 1ec0129f2d97479cd0f23e4fa472be301b662863

The derivative's GDS and DEF equal those of run d6, on which the kit's extra DRC rules (862
rules, run d6x) and the stricter antenna deck (run sa2) found no marker. Excerpts of the eight
reports are in the run record Release 1.6 sign-off, and the figures in the README's 1.6 table.

Release 1.5
-----------

Release 1.5 is commit ff87092. It adds PARTIAL, a flag for each quadrant in bits [24:21] of
the status beat, and moves ID to 0x0CC2_0002, by a metal-only ECO of the routed release 1.4
top (plan, Release 1.5; interface notes, Readout stream). make signoff still builds release 1.4
first, and the quadrant is release 1.4's.

What changed
~~~~~~~~~~~~

* Sources: rtl/, tb/, tests/cases and the model stay as release 1.4 has them. The change is the
  patch set in eco/partial_flags, which make applies to a copy under build/. The ECO top's
  design files name that copy and a twelfth bench run, +test=partial.
* make signoff still builds release 1.4 first, from the locked RTL and the unchanged scripts,
  and checks both levels' GDS, DEF, netlists and the quadrant's views against release 1.4's
  checksums (make check-release-1-4) before the ECO stage runs. The hand-off checks the top's
  views against them too.
* ECO stage: edits on 54 spare cells of the top's south strip, routed on Metal2 to Metal4 with
  every other net held as fixed metal, spliced into the released DEF. No cell is added,
  removed, resized or moved. Masks Metal1 to Metal4 and Via1 to Via3 change.
* Sign-off: ccr_top_eco2 and ccr_top_eco2_150 with the locked limits of ccr_top and
  ccr_top_150, a frozen table on the rebuilt 1.4 top and the ECO's goals. make signoff runs six
  configurations and the own checks of both tops at both periods.
* Checks: a mask check against release 1.4's top GDS, and the spare check with the used spares
  named; both have selftests in CI. CI also applies the patches, runs the patched bench and
  runs the checks inside the patched RTL on all twelve runs. The stricter antenna deck runs on
  either top's GDS (make signoff-top-strict-antenna), with a selftest of its own.
* Hand-off: make handoff collects the ECO top in build/handoff_eco2 with release 1.4's quadrant,
  the mask report and the change lists, and checks the top's LEF against release 1.4's.

Release run
~~~~~~~~~~~

Run r17 built commit ff87092 from a clean checkout beside the lock, with build/ linked to an
empty folder, by ``make signoff`` (87 minutes) and then ``make handoff``. Both ended with exit
status 0:

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ccr_top_eco2_150: 32 passed; not applicable: rebuilt, faults
   own checks: all 12 pass (release 1.4's top, 7.5 and 6.667 ns)
   own checks: all 13 pass (the ECO top, 7.5 and 6.667 ns)
   PASS  build/handoff_eco2/views/ccr_top.lef: sha256 d85e333731a04d86 as released
   rebuild: 4 of 4 files as released (release 1.4's top views)

The rebuild of release 1.4 equalled its checksums in 10 of 10 files before the ECO stage, and
all four hand-off manifests name ff87092 without "-dirty". Excerpts of the six reports are in
the run record Release 1.5 sign-off. On r17's GDS of the ECO top, the kit's extra DRC rules
(make signoff-top-extra-drc EXTRA_DRC_TOP=ccr_top_eco2, run r17x) ran 862 rules with no marker,
and the stricter antenna deck (run sa1) found no marker on either top.

The first release run, r16, built commit 2d79e4e the same way. Its make signoff passed with the
same verdicts and figures, but make handoff failed in its last step:

.. code-block:: text

   FAIL  build/handoff_eco2/views/ccr_top.lef: sha256 fea288ca68d92cb9, released d85e333731a04d86

That LEF had the same 1,868 PIN blocks and the same other text as release 1.4's, but listed VDD
and VSS first, because the ECO's database is read back from its DEF, which lists pins by name.
The read-back now makes both supply pins again after the signal pins, with the same net, type,
direction, status and shapes (commit 0a0d309). Tried on r16's ECO DEF, that gave release 1.4's
LEF. r17's ECO DEF and GDS equal r16's by sha256, and so does every sign-off figure and every
own-check report but the mask check's run time. CI (.ci/run in a fresh clone, HOME unset) passed
9 of 9 steps on commit b9bd442, which holds the release's code, the new step for the checks
inside the patched RTL and the stricter antenna deck's rules.

Release 1.4
-----------

Release 1.4 is commit 22d28a7. It is the next base after release 1.3: RESTART_DONE is in the
RTL, and both levels are laid out again with spare cells, so that a later fix can be made in
the metal layers only. No function, port, clock, mode, constraint or limit changed, and every
figure of release 1.3 is met at both grades with the margins that the plan sets for a
metal-only change (plan, Release 1.4).

What changed
~~~~~~~~~~~~

* Sources: release 1.3's patch set is folded into rtl/, the model, tb/ and tests/cases, and the
  lock holds the same files. The bench has 11 runs in the design file. The patch set, the ECO
  stage, the rebuild check of release 1.2 and the ECO top's configurations left main, and the
  ECO's generic procedures stay in flow/common/eco_procedures.tcl.
* Spare cells: a place stage inserts 34 clusters in each quadrant (28 full, 6 gate-only) and 33
  full ones at the top, 616 and 627 cells, on each level's spare map. The clusters are FIRM,
  tied and dont_touch where the flow needs it, and no spare is on a clock, reset or scan net.
* Flow: the unclocked-pin gate runs again after the spares and exempts exactly the tied spare
  flops. The scan swap and stitch of both levels share their procedures and skip the spares.
  Electrical repair lifts scan_en's case analysis as it did scan_mode's. clk_rd is aimed at
  2.33 ns instead of 2.40 ns.
* Checks: a new spare check, a check of the sign-off margins, and margins in the clock tree,
  clock slew and flat timing checks, twelve own checks in all. The scan-shift check exempts the
  tied spare flops. Each new or changed check has a selftest on bad inputs, which CI runs.
* CI runs the quadrant through placement, where the spares and the gate run.

Release run
~~~~~~~~~~~

Run r15 built commit 22d28a7 from a clean checkout, with build/ linked to an empty folder, by
``make signoff`` and then ``make handoff``, at eight threads for the flow, six for each of the
two quadrant sign-off runs side by side and twelve for each top's. make signoff took 48 minutes
(2,905 s) and ended with exit status 0, make handoff followed in 32 s, and the checkout stayed
clean, so every manifest names commit 22d28a7 without "-dirty".

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own checks: all 12 pass (7.5 ns)
   own checks: all 12 pass (6.667 ns)

The run was made without --record, so the record item compared every figure with
runs/signoff.csv, which development run s6 wrote, and passed. r15's GDS of both levels equals
s6's by sha256, and so does every sign-off figure. The lock item is not applicable in a
checkout outside the project's workspace, which holds the locked files. The kit's extra DRC
rules ran on s6's top GDS, the same file, with no marker. On the same commit CI (.ci/run in a
fresh clone, HOME unset) passed 7 of 7 steps, and the four-state simulator (make sim) passed
all 11 bench runs. Excerpts of the four reports are in the run record Release 1.4 sign-off, and
the development runs s1 to s6 in the run record Release 1.4 spare cells.

Release 1.3
-----------

Release 1.3 is commit 6e24245. It adds one interrupt source, RESTART_DONE (IRQ_STATUS[2] and
IRQ_ENABLE[2]), which is set when a status snapshot shows a quadrant back in RUN after STOP,
RESET or CLEAR (interface notes, Restart done). The change is a functional ECO of release
1.2's routed top, and every other figure of release 1.2 is kept at both grades.

What changed
~~~~~~~~~~~~

* Nothing under rtl/, tb/, tests/cases or model/ changed, and rtl/ is now locked with the
  testbench. The change is a patch set in eco/restart_done (RTL of ccr_ahb_slave, model, case
  generator, testbench and cases) that make applies to a copy in build/eco/restart_done.
* make rebuilds release 1.2 from the unchanged scripts and compares the GDS, DEF and netlists of
  both levels and the quadrant's views with release 1.2's checksums before the ECO starts.
* The ECO stage (eco/restart_done/eco.tcl) splices the added logic, synthesized on its own, into
  the rebuilt top by query: 63 cells, six of them scan flops on the hclk chain and one a new
  hclk leaf, no released cell moved, resized or removed, 111 nets routed again by the stage and
  140 changed by the router in all (plan, Release 1.3).
* Sign-off: ccr_top_eco1 and ccr_top_eco1_150 include the same locked limits as ccr_top and
  ccr_top_150, read the patched copy and the ECO top, and carry a [frozen] table against the
  rebuilt 1.2 top and the ECO's own goals. Each top configuration now names its own files and
  power workload. make signoff runs six configurations and the own checks of both tops at both
  periods, and make handoff adds the ECO top's views in build/handoff_eco1.
* Testbench: two new runs on the patched RTL (testbench notes, Restart-done runs).
  The reset check of the own checks also reads IRQ_STATUS and IRQ_ENABLE after each reset.
* CI applies the patch set and runs lock, design and the patched bench of ccr_top_eco1.

Release run
~~~~~~~~~~~

Run r14 built commit 6e24245 from a clean checkout, with build/ linked to an empty folder, by
``make signoff`` and then ``make handoff``, at eight threads for the flow and the ECO stage,
six for each of the two quadrant sign-off runs side by side and twelve for each top's. It took
64 minutes and ended with exit status 0, and it left the checkout clean, so every manifest
names commit 6e24245 without "-dirty".

.. code-block:: text

   rebuild: 10 of 10 files as released
   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS ccr_top_eco1_150: 31 passed; not applicable: lock, rebuilt, faults
   own checks: all 10 pass (7.5 ns, released top)
   own checks: all 10 pass (6.667 ns, released top)
   own checks: all 10 pass (7.5 ns, ECO top)
   own checks: all 10 pass (6.667 ns, ECO top)
   PASS  build/handoff_eco1/views/ccr_top.lef: sha256 441f091772cadc08 as released

On the same build the sign-off command was run once more on both ECO configurations with
--release (r14r), whose bars fail any open item, and gave SIGNOFF PASS on both with the same
counts.

The run was made without --record, so the record item compared every figure with
runs/signoff.csv, which holds release 1.2's figures for the four released configurations and
those of the candidate run c1 for the two ECO configurations, and passed. c1's ECO top had one
cell fewer (run record, Release 1.3 ECO). The ECO top of r14 is byte for byte the one that the
workspace's run e7 made. The lock item is not applicable in a checkout outside the project's
workspace, which holds the locked files. The kit's extra DRC rules were not run on the ECO
top. Excerpts of the six reports are in the run record Release 1.3 sign-off, the change list
and the figures before and after in the run record Release 1.3 ECO.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

After release 1.3 the change was folded into the RTL, model, testbench and cases on main, and
the patch set, the ECO stage, the rebuild check of release 1.2 and the ECO top's
configurations were taken out. Release 1.3 is therefore rebuilt from a checkout of its commit,
6e24245, with make signoff and make handoff, as its README gives them:

.. code-block:: text

   git checkout 6e24245
   make signoff
   make handoff

The lock item of that sign-off must be judged against the lock of its time, which held release
1.2's RTL, testbench and cases, because release 1.3 left them unchanged. Today's lock holds
release 1.3's RTL, testbench and cases, so it does not match the sources of that checkout.
Outside the project's workspace the item is not applicable, as in release run r14.

Run v13r repeated the rebuild after release 1.5, from a clean clone checked out at 6e24245
outside the workspace, with ``make signoff`` (72 minutes, exit 0) and ``make handoff`` (exit
0). It gave r14's verdicts: release 1.2 rebuilt 10 of 10, SIGNOFF PASS on all six
configurations with the lock not applicable, own checks 10 of 10 on both tops at both periods,
the ECO top's LEF equal to release 1.2's (sha256 441f0917...), and manifests at 6e24245
without "-dirty".

Release 1.2
-----------

Release 1.2 is commit 3004dce. It adds a 150 MHz speed grade to the specification's
133 MHz: one layout, built to clk_core and the quadrant clocks at 6.667 ns, is signed off at
6.667 ns under the grade's locked limits and at 7.5 ns under the specification's. Every other
figure of the specification is kept.

What changed
~~~~~~~~~~~~

* Constraints: every SDC reads clk_core's period from CORE_PERIOD (7.5 ns unless set), and
  the shares of the period and the crossing and por_n bounds follow it. Data edges are held
  to 0.5 ns at the slow corner, and the quadrant's south outputs take the routed top's loads
  and a 0.4 ns edge limit instead of 10 fF (constraints notes, The 150 MHz grade).
* RTL: the quadrant's dump data leave one cycle later, from the zones' read registers at the
  SRAM pins, and the readout captures them one cycle later. A dump read at the quadrant's
  pins now returns its word four cycles later instead of three. The merge of the zones' SRAM
  outputs was the one path that layout could not close against the crosstalk delta. The
  locked testbench passes unchanged at both grades, and the dump takes one clk_rd cycle
  more (2,070 at 133 MHz).
* Flow: the routed stages extract with OpenROAD's extractor and the kit's rules and time each
  corner on sign-off's capacitance scale (1.12 slow, 0.88 fast), as sign-off does. The
  router's own extraction read the top's long wires about 10% light and the slow corner
  another 12% light. Repairs on global routes and in the ECO run under the router's crosstalk
  terms, hold repair pads only the ends that miss its margin, and the top buffers its
  scan_mode nets too.
* Checks: a new own check judges every end on sign-off's slack less the router's crosstalk
  delta (check-crosstalk), and every own check runs at both periods. make quadrant-budgets
  measures the quadrant's event budget and output loads on the routed top.
* Sign-off: ccr_quadrant_150 and ccr_top_150 include the grade's locked limits and read the
  same files as ccr_quadrant and ccr_top, and each top names its own grade's quadrant run.
  Only the workload runs at the grade's clock ratios (testbench notes). make signoff runs
  all four and the own checks of both grades, make record records all four, and make handoff
  writes the SDCs of both modes at both grades.

Release run
~~~~~~~~~~~

Run r13 built commit 3004dce from a clean checkout, with build/ linked to an empty folder, by
``make signoff`` and then ``make handoff``, at eight threads for the flow, six for each of the
two quadrant sign-off runs side by side and twelve for each top's. It took 43 minutes
and ended with exit status 0, and it left the checkout clean, so both manifests name commit
3004dce without "-dirty".

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own checks: all 10 pass (7.5 ns)
   own checks: all 10 pass (6.667 ns)

On the same build the sign-off command was run once more on each configuration with
--release (r13r), whose bars fail any open item, and gave SIGNOFF PASS on all four with the
same counts. The kit's extra DRC rules ran on r13's top GDS in a run of their own (x3, make
signoff-top-extra-drc): 862 rules, no marker, 37 minutes.

The run was made without --record, so the record item compared every figure with
runs/signoff.csv, which holds the figures of the candidate run c7 (commit d5d0842, with the
same flow inputs; the commit that records its figures calls it c3), and passed. c7 and r13 gave the same DEF, netlists and GDS at both levels.
The lock item is not applicable in a checkout outside the project's workspace, which holds the
locked limits. The path table at 6.667 ns, each fix with its figures before and after, and
what failed are in the run records Release 1.2 speed grade and Release 1.2 crosstalk check,
the cells by group in the plan (Cell accounting).

Release 1.1
-----------

Release 1.1 is commit 0c9c721. It holds the same RTL, testbench and function as release 1.0
and the same targets, signed off at both levels, with the cells that served no function
removed from the layouts. The whole design places 102,153 cells without fill, against 111,380
in release 1.0 and the specification's limit of 105,000 for this release.

What changed
~~~~~~~~~~~~

* Tie cells are shared: each drives up to 8 constant pins along one SRAM edge (1,012 to 132 in
  a quadrant, 516 to 73 at the top). An own check holds every tie net to 8 loads and to one
  side of each row of blocks.
* The router's crosstalk cures are off at both levels. The quadrant repairs hold only where an
  end is short of the margin (hold cells 828 to 385), and so does the top's ECO.
* The top's shift mode gives the event inputs the specification's 0.4 ns minimum, as func
  does, and the event inputs carry no hold cell any more (2,278 in release 1.0). The quadrant's
  event budget stays as in release 1.0.
* The top's repair keeps 60% of the slew limit in hand instead of 80% (its repair buffers of
  slew, load and fanout 3,182 to 1,751).
* The quadrant is three rows lower (1,520.16 x 963.90 um, 52.10% utilization) and the top
  11.34 um shorter (6,201.60 x 1,315.44 um). The south strip and the quadrants' pins are
  unchanged, and the quadrant's supply feed points follow the new top.
* The top's clock trunk keeps two stages on each shift line, stepped from their shared driver,
  and the top's ECO repairs slew and load once more after timing repair.
* The two levels share their make rules and their hold repair in other modes.
* ``make signoff`` writes nothing outside build/, so the hand-off manifests name a clean
  commit. ``make record`` writes runs/signoff.csv and ``make doc-images`` the pictures.

Release run
~~~~~~~~~~~

Run r12 built commit 0c9c721 from a clean checkout, with build/ linked to an empty folder, by
``make signoff`` and then ``make handoff``, at eight threads for the flow and twelve for the
sign-off command. It took 27 minutes and ended with exit status 0, and it left the checkout
clean, so both manifests name commit 0c9c721 without "-dirty".

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own checks: all 9 pass

On the same build the sign-off command was run once more on each level with --release (r12r),
whose bars fail any open item:

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The run was made without --record, so the record item compared every figure with
runs/signoff.csv, which holds the figures of the candidate run c6 of the same flow, and
passed. c6 and r12 gave the same DEF, netlists and GDS at both levels, the same recorded
figures, and the same pictures from make doc-images. The lock item is not applicable in a
checkout outside the project's workspace, which holds the locked limits. In the workspace, at
the release commit, the lock item passed on both levels (--only lock). An earlier build of
release 1.1 (r11, commit 639f7a0) passed the same way, but its top's ECO padded about 1,000
narrowly met hold ends that no end needed, so it was not released.

.. list-table::
   :header-rows: 1

   * - figure
     - ccr_quadrant r1
     - ccr_quadrant r12
     - ccr_top r1
     - ccr_top r12
   * - worst setup slack (ns)
     - +0.841
     - +0.799
     - +0.670
     - +0.499
   * - worst hold slack (ns)
     - +0.078
     - +0.048
     - +0.076
     - +0.110
   * - placed cells (no fill)
     - 22,209
     - 20,946
     - 22,544
     - 18,369
   * - utilization
     - 52.19%
     - 52.10%
     - 81.31%
     - 80.53%
   * - die area (um2)
     - 1,482,521
     - 1,465,282
     - 8,228,159
     - 8,157,833
   * - static IR drop
     - 0.046%
     - 0.040%
     - 0.041%
     - 0.053%
   * - power on the workload (mW)
     - 31.02
     - 30.95
     - 146.00
     - 144.30

The testbench figures are unchanged (2,140 updates per us, 2,069 clk_rd cycles for a dump,
176 clk_core cycles from a restart request to RUN, on the RTL and the final netlists). The own
checks give clk_core 4.904 ns of insertion and 0.395 ns of skew, clk_rd 2.610 ns, flat setup
+0.394 ns and flat hold +0.081 ns, with event hold at the fast corner of +0.298 ns in func and
+0.328 ns in shift.

The kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells, were
run on the top's GDS of c6 (the same file as r12's, by its md5 sum) by ``make
signoff-top-extra-drc``. All 862 rules ran in 38 minutes with no marker. The same rules had
passed on the top of r11 (c5's file) too.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2296 s
           note: black boxes, not checked inside: ccr_quadrant
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top keeps the router's padding of narrowly met hold ends up to global routing (run
  record, Release 1.1 area recovery).
* Crosstalk is analysed nowhere in the project's sign-off, and the router no longer cures it.
* The top's scan swap and stitch scripts still repeat the quadrant's.
* The top's IR drop is fed at its own TopMetal2 pins, as in release 1.0.

Release 1.0
-----------

Release 1.0 is commit 4831d6e. It holds the photon-coincidence correlator as a hard macro
(ccr_top) with four hardened quadrant partitions (ccr_quadrant), in IHP SG13G2 at 133 MHz,
signed off at both levels.

Contents
~~~~~~~~

* RTL of both levels (rtl/), unchanged since the RTL freeze at commit 1d1086f.
* The reference model (model/), the testbench (tb/) and its generated expected data
  (tests/cases/, made by tests/gen_cases.py), and the checks inside the RTL (make rtl-checks).
* Constraints for the func and shift modes of both levels (constraints/).
* The flow from RTL to GDS (flow/, with the tool layer in tools/), the sign-off configurations
  and locked limits (signoff/), and the project's own checks (signoff.mk, scripts/).
* The hand-off views that ``make handoff`` collects into build/handoff/LEVEL/, listed in
  the integration notes (Hand-off files).

Release run
~~~~~~~~~~~

Run r1 built commit 4831d6e from a clean checkout, with build/ linked to an empty folder, by
``make signoff`` and then ``make handoff``, at eight threads for the flow and twelve for the
sign-off command. It took 24 minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ccr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   own checks: all 8 pass

On the same build the sign-off command was then run once more on each level with --release,
whose bars fail any open item and which compare the figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock item is not applicable in a checkout outside the project's workspace, which holds
the locked limits. The limits files in signoff/ are the locked ones: the lock check passed on
both levels in the workspace at the same commit (--only lock).

.. list-table::
   :header-rows: 1

   * - figure
     - ccr_quadrant
     - ccr_top
   * - worst setup slack, every mode and corner (ns)
     - +0.841
     - +0.670
   * - worst hold slack, every mode and corner (ns)
     - +0.078
     - +0.076
   * - synthesized cells
     - 16,944
     - 10,633
   * - placed cells (no fill)
     - 22,209
     - 22,544
   * - utilization
     - 52.19%
     - 81.31%
   * - die area (um2)
     - 1,482,521
     - 8,228,159
   * - static IR drop
     - 0.046%
     - 0.041%
   * - power on the workload (mW)
     - 31.0
     - 146.0 (four quadrants included)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The testbench's workload run gives 2,140 updates per us, 2,069 clk_rd cycles for a full dump
and 176 clk_core cycles from a restart request to RUN, on the RTL and on the final netlists.
The project's own checks give clk_core 4.998 ns of insertion and 0.523 ns of skew, clk_rd
2.654 ns, and flat setup and hold of +0.670 ns and +0.075 ns across the partitions.

The manifests of the hand-off name the commit as 4831d6e with "-dirty", because the run itself
rewrites three tracked files (the two layout pictures in doc/img/ and runs/signoff.csv). No
source file differed from the commit. The rewritten files were committed after the run.

Known limitations
~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules are left out at the top, as a release of over 10,000 cells does.
  They ran with no marker on an earlier top layout (t17), and the quadrant runs them.
* The top's IR drop is fed at its own TopMetal2 pins. The chip's grid must reach them; the
  quadrant's share is fed at the top's vias onto its pins.
* The top's pin placement in this release walks a set of names, whose order follows Python's
  string hashing, so a rebuild of 4831d6e can give another top layout (c2, of the same flow
  inputs, did, and passed sign-off too). Commit 5340e54 sorts the names. Builds after it (c3
  and c4, under other hash seeds) reproduce r1's DEF, netlist and GDS byte for byte.
* Mutants that no pin test can show stay listed in the testbench notes (Surviving mutants) with their reasons.
* No miss stands in signoff/pending.
