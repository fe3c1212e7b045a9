Firebrick-CCR own sign-off checks
=================================

The sign-off command judges the quadrant and the top each on its own, and reads the top's
quadrants through their timing views. Timing across the partition boundary, the clock tree as
a whole and the scan chains are therefore not judged there, and neither is a simulation in four
states. We cover these with short scripts of our own, which ``make own-checks`` runs after
sign-off. It fails when any of them fails, and a check that cannot run (a missing file, an
unreadable line, a crash) fails too.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - target
     - what is measured
     - limit
     - scripts
   * - check-flat-timing
     - setup, hold, recovery and removal slack of the whole block, and of the paths into and out
       of the quadrants and the rst_n release, in both modes at both corners
     - no negative slack
     - flat_timing.tcl, check_flat_timing.py
   * - check-clock-tree
     - clock insertion from the block pin to every register and SRAM clock pin, and skew with
       common-path credit, func mode at the slow corner
     - clk_core 5.1 ns and 0.7 ns, clk_rd 2.7 ns and 0.6 ns, hclk skew 0.6 ns
     - clock_tree.tcl, check_clock_tree.py
   * - check-clock-slew
     - slew at every clock tree pin of each level, in both modes at the slow, typical and fast
       corners, on the final layouts with the sign-off extraction
     - the SDC's clock-path maximum transition
     - clock_slew.tcl, clock_tree.tcl, check_clock_slew.py
   * - check-crosstalk
     - setup, hold, recovery and removal slack of every end of each level as sign-off times it,
       less the crosstalk delta that the router finds on the same extraction, in both modes at
       the slow, typical and fast corners
     - no negative slack
     - crosstalk_delta.tcl, check_crosstalk.py
   * - check-scan-shift
     - a random pattern shifted through each of the 20 chains comes out after exactly the
       chain's length
     - every bit of 64 a chain
     - scan_chains.py, tests/ccr_shift_tb.sv
   * - check-reset-x
     - hreadyout, hresp, irq, rdo_valid, rdo_last and each quadrant's ctl_clear_done are never
       X or Z once reset has acted, and IRQ_STATUS and IRQ_ENABLE read after each reset have
       no unknown bit
     - none unknown
     - tests/ccr_xcheck_tb.sv
   * - check-tm2
     - TopMetal2 lines wider than 5 um that run side by side for over 50 um (TM2.bR)
     - 5 um apart
     - check_tm2.py (top flow)
   * - check-channels
     - width of the channels between neighbouring quadrants
     - 40 um
     - check_channels.py (top flow)
   * - check-quadrant-sources
     - the quadrant's supply feed points in its sign-off configuration against the top's
       TopMetal2 vias over every quadrant copy
     - the same points
     - quadrant_sources.py (top flow)
   * - check-ties
     - loads of every net that a tie cell drives, and the side of each row of blocks that its
       pins lie on, in the quadrant's and the top's final DEF
     - 1 to 8 loads, one side of every row
     - check_ties.py
   * - check-spares
     - the spare clusters of each level against its spare map: their mix, ties and open outputs,
       the path around the macros from every register to a spare flop, and from the clock cell of
       every full cluster to a parent clock net with room; the spares that a change uses
     - the map's counts and reaches
     - check_spares.py
   * - check-signoff-margins
     - the worst setup and hold slack of every mode and corner in each level's sign-off run
     - +0.05 ns setup, +0.02 ns hold
     - check_signoff_margins.py

The limits are the specification's (Targets). The clock limits are typed once, in the
``CLOCK_INSERTION`` and ``CLOCK_SKEW`` variables of signoff.mk.

Since release 1.4 the checks also hold the margins that the base keeps for a later metal-only
change (plan, Margins for a metal-only change). They are typed once, in the ``MARGIN_*``
variables of signoff.mk: check-clock-tree takes 50 ps off every insertion and skew limit
(``--margin``), check-clock-slew 20 ps off every clock-path limit (``--margin``),
check-flat-timing asks +0.05 ns of setup and +0.02 ns of hold (``--setup-margin``,
``--hold-margin``) and keeps recovery and removal at zero, and check-signoff-margins reads each
level's report.json for the same setup and hold figures. check-signoff-margins fails on a run
that did not pass, and its selftest (make check-signoff-margins-selftest) feeds it a report
whose shift-mode hold at the fast corner is 12 ps and passes only if the check fails there.
The margin options were seen failing on the layouts of development run s6 (runs, Release 1.4
spare cells) with margins set past the figures: check-clock-tree with ``--margin 0.11`` gave
"clk_rd: insertion 2.600 ns over 2.59 ns", check-clock-slew with ``--margin 0.05`` gave
"clkbuf_leaf_199_gclk/A (gclk) slew 0.1058 ns over 0.1500 ns less 0.05 ns", and
check-flat-timing with ``--hold-margin 0.06`` gave "hold slack 0.057 ns under 0.06 ns".

make own-check-selftests runs the selftests of the checks that release 1.4 added or changed
(check-spares, the scan exemption, check-signoff-margins and the unclocked-pin gate) and of the
mask check of release 1.5, and CI runs it.

Unclocked-pin gate
~~~~~~~~~~~~~~~~~~

The flow stops after global placement, and again after the spare cells in the place stage,
when the timer's check_setup reports anything (flow/scripts/check_reports.py). The spare
flops' clock pins are tied, so the timer lists them as unclocked register pins. The place stage
writes the clock pins of the spare flops whose every input is on a spare tie net
(reports/spare_flops.rpt), and the gate exempts exactly those: the warning's count must equal
the pins listed under it, every tied spare flop must be among them, and any other unclocked pin,
a spare flop with one input off its ties included, still stops the flow. make check-gate-selftest feeds it the cases in tests/gate: two tied spare flops
pass, and a register left unclocked (u_dump.dmp_data[14]) or a spare flop missing from the
stage's list fails with "check_setup: unclocked" and the pin.

Running
-------

``CHECK_LAYOUT`` chooses the layouts that the checks read:

* ``final`` reads each level's netlist and its slow and fast parasitics as the sign-off command
  extracted them, so a whole sign-off run of both levels must come first. This is the setting for
  sign-off.
* ``routed`` reads the flow's final databases with the flow's own extraction, the same for both
  corners.
* ``placed`` (the default until both levels are routed) reads the placed databases. Their wires are
  estimated from placement by the router's timer, the same for both corners, and the clock trees
  are not built yet.

Each variable that names an input (``QUADRANT_NETLIST``, ``QUADRANT_SPEF_slow``, ``TOP_SPEF_fast``,
``PLACED_DB_ccr_top`` and so on) can be set on the command line, so that one level can be taken
from another stage. Outputs go to build/checks. The timer and the simulator take
``CHECK_THREADS`` threads (3 by default). A whole run takes about a minute on the placed layouts.

Speed grades
~~~~~~~~~~~~

One layout is signed off at the specification's 133 MHz and at the 150 MHz grade, and
``make signoff`` runs every own check at both periods, each on the sign-off runs of its grade:

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - target
     - CORE_PERIOD
     - sign-off runs read
     - outputs
   * - own-checks-133
     - 7.5
     - build/signoff/ccr_quadrant, build/signoff/ccr_top
     - build/checks
   * - own-checks-150
     - 6.667
     - build/signoff/ccr_quadrant_150, build/signoff/ccr_top_150
     - build/checks_150

Each runs ``make own-checks CHECK_LAYOUT=final`` with ``CORE_PERIOD``, ``CHECK_DIR``,
``SIGNOFF_QUADRANT`` and ``SIGNOFF_TOP`` set as above. ``TOP_BUILD`` names the top's build
folder (build/ccr_top unless set). Release 1.3 ran the same checks on its ECO top too
(own-checks-eco1-133 and own-checks-eco1-150), on the sign-off runs ccr_top_eco1 and
ccr_top_eco1_150, with ``TOP_BUILD`` set to the ECO stage's folder and the reset check on the
patched RTL. ``CORE_PERIOD`` is 7.5 when it is not
given. The SDC files read the period from the Tcl variable CORE_PERIOD, as the sign-off modes
set it. The flat sessions get it through ``FLAT_CORE_PERIOD`` and the clock slew sessions
through ``SLEW_VARS``, which set it in Tcl before the SDC is read. The Tcl variable wins over
the environment in the SDC, so a CORE_PERIOD left in the shell (the flow exports 6.667) does
not reach the checks. A session is run again when the period differs from the one in
``CHECK_DIR``/core_period. The flat sessions write the period of every clock as read, and
check_flat_timing.py fails when clk_core in a func session is not at ``CORE_PERIOD``
(``--core-period``) or has no period line.

The checks that time nothing (scan shift, control outputs after reset, TopMetal2, channels,
feed points, tie cells and spare cells) read the same layout at both grades and give the same
results.
They are run twice so that the outputs of each grade are complete on their own.

Flat timing
-----------

Four sessions are run, one for each mode (func, shift) and corner (slow, fast), so that every
library view and SPEF belongs to one corner. Each session reads the quadrant's netlist and the
top's, links the top with its four quadrant instances, reads the quadrant's parasitics under
u_quad0 to u_quad3 and the top's own, and reads the mode's SDC with its 5% derates. The clocks
are propagated. The SDC's port budgets count from the mean clock arrival, so the SDC is read
after the parasitics, and the parasitics are read once more after it, because a load set in the
SDC is only timed right after that.

The checks at asynchronous set and reset pins are counted as recovery and removal, all others as
setup and hold. Besides the whole block, each session reports four groups of boundary paths:

* into_quadrants: through the quadrants' inputs other than gclk, rst_n and the events, which are
  the top's registers feeding the quadrants' south edge;
* events_to_quadrants: through the ev_* pins of the quadrants;
* from_quadrants: through every quadrant output;
* quadrant_reset: through rst_n, the release from the gclk_q synchronizers to the quadrant flops.

In shift mode scan_mode holds every reset synchronizer released, so quadrant_reset has no timed
path there. Every other group must have paths, and every driven net must have parasitics (tie
cells aside, since the placement estimate skips constant nets).

Clock insertion and skew
------------------------

The func session at the slow corner walks each clock from its port down its nets, through the
quadrants' hierarchical pins, and through every buffer, inverter, clock gate and mux whose
output carries the clock. A generated clock (gclk_q0 to gclk_q3) takes over at its gate output,
so the clk_core tree holds the top's registers, the FIFO SRAMs' write clocks, the gclk_q
synchronizers and every quadrant register and SRAM clock pin. The hclk and clk_rd trees start at
their ports and pass their test clock muxes.

Insertion is the late arrival at a sink less the arrival at the port. Skew is the late arrival
of one sink less the early arrival of another, less the difference between late and early
arrival at the last node that both share. This is the nominal spread plus about a tenth of the
latency that the two sinks do not share, as the implementation plan (Clocks) budgets it. The
worst pair is found over all pairs of sinks, also pairs that no timing path joins.

Clock slew
----------

Each level is timed on its own, as the sign-off command times it, in one session for each mode
(func, shift) and corner (slow, typical, fast). A session reads the level's netlist from the
sign-off layout export and its extracted parasitics of that corner, with the quadrant's timing
view of the corner inside the top. The mode's SDC is read with the variables that sign-off sets,
in Tcl and in the environment:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - value
   * - SCAN_EN
     - 0 in func, 1 in shift
   * - CORE_PERIOD
     - the grade's clk_core period, 7.5 or 6.667 ns
   * - SIGNOFF_MODE
     - func or shift
   * - SIGNOFF_CORNER
     - slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
   * - SIGNOFF_ROLE
     - slow, typical or fast

The clocks are propagated and the parasitics are read once more after the SDC, as in the flat
sessions. The clock walk of the flat sessions then lists every pin of every tree: the port,
buffer and inverter inputs and outputs, clock gates, clock muxes, and the clock pins of flops,
SRAMs and, at the top, the quadrant instances. The top's antenna diodes on the gclk_q nets are
listed with them. The timer's max slew report gives the slew at each pin and the tightest limit
that applies there, and the timer's own copy of the SDC (write_sdc) gives each clock's
clock-path maximum transition.

The check fails in a session where a pin is over its limit, where no tree pin was measured,
where the SDC as read sets no clock-path maximum transition or leaves a clock of the tree
without one, where a tree pin has no limit in the report or a looser one than its clock's,
and where a clock net has no parasitics. The report gives, for each level, mode and corner, the
pins measured, the worst slew with its pin and the limit there, and the count over the limit.

This check does not follow ``CHECK_LAYOUT``. It always reads the sign-off runs' exports in
``SIGNOFF_QUADRANT`` and ``SIGNOFF_TOP``, because only they carry a typical corner, and it fails
when they are missing. ``SLEW_SDC_<level>_<mode>`` (``SLEW_SDC_ccr_top_func`` and so on) replaces
a mode's SDC. The twelve sessions take about 30 seconds.

Crosstalk
---------

Sign-off times each level without crosstalk, and since release 1.1 the router no longer cures
nets against it. The router can still time crosstalk, but its own slack is not sign-off's (on
r12 it reads no end below +1.00 ns at the slow corner, where sign-off reads the top at
+0.499 ns), so we take from it only the difference that crosstalk makes to each end. The
judged slack of an end is sign-off's slack less that delta, and it must not be negative:

* setup, recovery and output setup: sign-off's slack less the late delta;
* hold, removal and output hold: sign-off's slack less the early delta.

Each level, mode and corner is timed on the level's routed database with the sign-off
extraction of the corner, the quadrant's timing view inside the top, and the mode's SDC and
variables, with the sign-off command's on-chip variation and its recovery, removal and clock
gating checks. The database gives the router each wire's neighbours, whose timing windows then
count. Timed on the export's netlist alone, as the first version of the check did, the router
takes every neighbour to switch against the net and read up to 1.7 ns more delta on the top's
AHB-Lite read paths (b3). ``CORE_PERIOD`` goes in with the mode's variables. The router's sign-off
aim is then turned on and every constrained end is listed twice, once with the aim's crosstalk
terms and once without. The delta of an end is its slack without the terms less its slack with
them, each the worst over the end's path groups.

The aim has more than crosstalk in it. Its fitted terms (a factor on late data of 0.94 below
1.2 V, stacked inputs, early edges, further hold checks) go out with the crosstalk terms, so
they are kept off in both runs. The run without crosstalk then equals the router's plain
timing end by end. Both runs give common-path credit only between like clock edges, as the
aim does once its crosstalk terms are off, although on these layouts it changes no end. The
router's own settings are in its hook (tools/README.rst).

A sanity session times a small case (tests/cases/crosstalk_sanity) at each corner, three
times: without the terms, with them, and without them again. Two of its paths end behind a
coupled pair of wires, and one path and an output port have no wire at all. The check fails
unless both runs without the terms agree everywhere, the delta at the wireless ends is zero,
and the delta behind the coupled wire is at least 1 ps. With the fitted terms left on in the
run with crosstalk, the wireless hold end took 4 to 5 ps of delta at the three corners and the
sanity part failed.

The judge reads sign-off's timing file of each session (timing/MODE/CORNER/sta.tsv). It holds
one line per end and path group for every constrained end, and ends with an end mark. The check
fails where a file is missing or cut short, where a line cannot be read, where the router
times an end that sign-off's file lacks or the other way round, where an end has another kind
of check in the two, and where the clocks or their periods differ from those that sign-off
timed (a ``CORE_PERIOD`` that does not match the sign-off run). An end that gains slack with
crosstalk keeps sign-off's slack and is counted in the report. The report
(build/checks/crosstalk/PERIOD/crosstalk.rpt) gives the sanity figures, the worst judged end and
the largest delta of each session and side, the worst end of each kind of check with sign-off's
slack, the delta and the judged slack, and the worst ends below zero.

``SIGNOFF_QUADRANT``, ``SIGNOFF_TOP`` and ``CORE_PERIOD`` choose the grade, for example
``make check-crosstalk SIGNOFF_QUADRANT=build/signoff/ccr_quadrant_150
SIGNOFF_TOP=build/signoff/ccr_top_150 CORE_PERIOD=6.667``. Outputs of each period go to a
folder of their own. The 12 sessions and the sanity sessions took 34 s at two sessions side by
side with 3 threads each.

Figures
~~~~~~~

On release run r12 at 7.5 ns, and on the timing runs of the same layout at 6.667 ns (p0), the
check fails at both grades. The worst judged slack of each level, over both modes and all
three corners:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - level
     - grade
     - setup side
     - ends below 0
     - hold side
     - ends below 0
   * - ccr_quadrant
     - 7.5 ns
     - +0.326 (slow)
     - 0
     - -0.048 (slow)
     - 10
   * - ccr_top
     - 7.5 ns
     - -3.004 (slow)
     - 420
     - -0.052 (slow)
     - 4
   * - ccr_quadrant
     - 6.667 ns
     - -0.549 (slow)
     - 168
     - -0.048 (slow)
     - 10
   * - ccr_top
     - 6.667 ns
     - -4.068 (slow)
     - 687
     - -0.052 (slow)
     - 4

Ends below zero are counted over all sessions, so an end that fails in both modes counts twice.
The top's worst ends are the readout FIFO's write data and the rate estimator's inputs, fed from
the quadrants' dmp_data and st_data ports over the longest wires of the top. There the router
puts up to 4.0 ns of late delta at the slow corner. The worst hold ends are SRAM inputs at both
levels (u_zone0.u_hist.u_sram.u_mem/B_DIN[30] in the quadrant,
u_readout.u_fifo.u_sram_hi.u_mem/B_ADDR[0] at the top), short by 6 to 52 ps. The run record
Release 1.2 crosstalk check gives every session.

What the check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Glitch noise. A quiet net that a neighbour pulls, such as a reset, a clock gate enable or a
  scan enable, is not analysed. Only the delay of switching nets is.
* Neighbours and their timing windows. The router's delta follows each net's share of wire
  capacitance as if every neighbour switched against it in the same window. Coupling pairs make
  no difference to its timing: with the pairs of the sign-off extraction kept
  (``-keep_capacitive_coupling``), with the router's own extraction and its pairs, and with the
  routing database's wires removed, the delta of every quadrant end came out the same. The
  delta is therefore an upper bound, and large on long wires.
* Couplings across the partition boundary. Inside the top the quadrants are timing views, and
  the top's extraction holds the top's nets alone. Top nets over a quadrant and the quadrant's
  own nets below them couple in neither level's extraction.
* The delay model is the router's, not sign-off's. Only the difference is taken from it, on
  sign-off's netlist and extraction.
* Terms that the aim adds with its crosstalk and that are not crosstalk stay in the delta, such
  as the cost of slow edges at output ports below 1.2 V. They can only lower the judged slack.
* Slews and their limits do not change with the terms, so the slew checks are not repeated.

Scan shift
----------

scan_chains.py traces each chain in the stitched netlists, from scan_in through scan flops,
buffers and inverters to scan_out, across the quadrant ports. It fails on a chain that forks,
breaks or ends at another scan_out, and on a scan flop that is on no chain. The testbench
runs ccr_top in shift mode (scan_mode and scan_en at 1, clk_core at 40 ns), shifts a random bit
into every chain at each cycle, and compares each scan_out with the bit sent one chain length
earlier, for 64 cycles once the chain is full. The simulator runs four states from X.

The cells come from the typical Liberty, converted by Yosys, with a model of our own for the
latch-based clock gate, which the conversion leaves out. The kit's own cell models update a
flop's output in the same step as its clock edge, so a flop behind a longer branch of a
zero-delay clock tree can take its neighbour's new value.

Spare flops stay off the chains. A scan flop whose instance name begins with ``spare_`` (after
its hierarchy) and whose CLK, SCD and SCE are on tie nets, nets that only sg13g2_tielo or
sg13g2_tiehi outputs drive, is listed apart in the report ("spare flops, tied, on no chain" with
the count in each quadrant copy and at the top, then the names). Any other flop on no chain
fails the check, and so does a spare flop with an untied clock or scan pin. The quadrant's
netlist is one module used four times, so each of its spare flops is listed once a copy.
``make check-scan-exempt-selftest`` traces three small netlists in tests/spares, each with a
quadrant module used twice and a top:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - netlist
     - what it holds
     - result
   * - scan_tied.v
     - two tied spare flops in the quadrant module and one at the top
     - passes, 5 spare flops listed
   * - scan_untied.v
     - the top's spare flop clocked from the clk port
     - fails, spare_c00_flop0 with CLK not on a tie net
   * - scan_stray.v
     - a flop with tied pins and no spare name in the quadrant module
     - fails in both copies

The testbench reads only the length and inversion of each of the 20 chains from the trace's
table, and compares scan_out alone. A spare flop is on no chain, its output is open and its
clock and reset are tied low, so it holds 0 and reaches no scan_out. We added three full
clusters to the quadrant module and two to the top of the sign-off netlists of release run r14
(28 spare flops in the flat design) and ran ``make check-scan-shift`` with ``LAYOUT_NETLISTS``
set to the two copies. The trace wrote the same chains.hex as r14 and listed the 28 flops, and
the shift run gave SHIFT PASS with none of the 64 bits wrong on any chain.

Control outputs after reset
---------------------------

The testbench holds por_n and hresetn low with every clock running, releases them, reads
IRQ_STATUS and IRQ_ENABLE, runs one short frame with every interrupt enabled and sparse random
events until its dump has left on the stream, restarts u_quad1, pulses hresetn alone and reads
STATUS, IRQ_STATUS and IRQ_ENABLE. A read with an unknown bit counts as an unknown output. From the end of the specification's shortest por_n pulse
(60 ns) on, the control outputs are sampled at every falling edge of clk_core, hclk and clk_rd.
The run is repeated on the RTL, on the synthesized netlists with the kit's cell models, and on
the layout's netlists with the cells from Liberty as above. A run that never sees the dump end is
too short to judge and fails.

Release 1.2 rebuilt
-------------------

Release 1.3 was an ECO on release 1.2's routed top, which its make rebuilt from the locked RTL
and the unchanged scripts. Before the ECO stage, release 1.3 ran ``make check-release-1-2``,
which compared the rebuild with the SHA-256 sums of release 1.2: the GDS, DEF and flow netlist of
both levels and the quadrant's LEF and Liberty views. Its script also read the date records
(BGNLIB, BGNSTR) of both GDS files and said whether they were zero. A GDS that differed only
in them was hashed again with its dates zeroed and passed if that equalled the release's, which
holds dates of zero. Every other difference, a missing file or a line that it could not read
failed. After make handoff, the same script held the ECO top's LEF to release 1.2's. The check
and its sums left main with the rest of the ECO once RESTART_DONE was folded into the sources,
and they stand at commit 6e24245 (release notes, Rebuilding release 1.3).

Cell accounting
---------------

``make cell-accounting`` counts the placed instances of each level by the step of the flow that
made them, from the final DEF in build/<level>/final and the synthesized netlist in
build/<level>/synth, and writes the tables as RST (build/checks/cell_accounting.rst). It judges
no limit, so own-checks does not run it. Each instance falls in the first group that claims it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - recognized by
   * - antenna diodes
     - master sg13g2_antennanp, from the router's repair and the top's quadrant pin diodes
   * - tie cells
     - masters sg13g2_tiehi and sg13g2_tielo, whatever made them
   * - synthesized cells
     - a name of the synthesized netlist, which the scan flops keep when they are swapped
   * - scan insertion
     - scan_out_buffer<n> (the flow adds no lockup latch)
   * - clock tree
     - clkbuf_* from the tree builder, clk_*_buf from the top's trunk, and any other buffer or
       inverter on a net that the DEF marks as a clock net
   * - port buffers
     - input<n> and output<n>
   * - hold buffers
     - hold<n>
   * - repair buffers, setup
     - rebuffer<n>
   * - repair buffers, slew, load and fanout
     - load_slew<n>, max_cap<n>, fanout<n> and wire<n> (long wires)
   * - rebuilt logic, setup
     - remap<n>, the gates with which setup repair rebuilds cones of logic

With ``--split`` (as ``make cell-accounting`` runs it) the repair buffers of slew, load and
fanout are also shown by the step that added them, which names them (fanout<n>, load_slew<n>,
max_cap<n>, wire<n>), and against the least trees that the fanout limit of 8 asks for. Each
repair buffer is traced back through the other added buffers to its driver, the driver's load
count is read from the placed netlist before repair (build/<level>/gplace), and a driver with
n loads is granted the buffers of a tree of full groups of 8 (465 for 3,252 loads). What a
driver's tree holds beyond that is counted as slew and load repair, and the largest shares
are named. ``CELL_RUNS`` takes LABEL=BUILD for each run to show side by side, so that the plan
can show release 1.0 and 1.1 in one table.

Fill (sg13g2_fill_*), decap (sg13g2_decap_*) and tap cells, and the macros, are counted apart and
left out of the placed cells. The kit has no tap cell, so that row stays at zero. An instance
that no group claims is counted as other, and the first eight are named under the table. The
script fails where a file is missing, where the DEF lists another number of components or nets
than it declares, where an instance is not placed, and where no instance carries a synthesized
name. ``CELL_DEF`` and ``CELL_SYNTH`` take LABEL:LEVEL=PATH in place of a run's files. It was
seen to fail on a copy of the quadrant's DEF with one component line removed, and to count one
other instance when a hold buffer was renamed.

Quadrant supply feed points
---------------------------

The quadrant's static drop is judged at its own sign-off, and the chip's supply reaches it only
through the top's TopMetal2 straps. Its sign-off configuration therefore lists as power sources
the vias that the top's grid puts onto the quadrant's TopMetal1 pins (304 on VDD, 320 on VSS),
which flow/scripts/quadrant_sources.py generates from the routed top's DEF. The check runs the
same script with ``--check`` and fails where the list differs from the top that was built, where
the copies of the quadrant get different points, or where the DEF has no via over a copy.

In the 2x2 derivative (release 1.6) the south row is mirrored about the x axis, placed FS in the
DEF. The script reads a via over an FS copy back into the quadrant's own frame (its y measured
down from the copy's north edge), so that the mirrored copies are held to the same list as the
others; an orientation other than N and FS stops it. On the derivative's first power grid
(before run d1), whose strap offsets had been taken as strap edges, the check failed with
"u_quad2 gets other VDD points than the first copy", as it must; on the kept grid all four copies
give the list's 304 VDD and 320 VSS points.

Channels in rows
----------------

check_channels.py takes the quadrants of the top's DEF row by row: quadrants whose spans in y
overlap form a row, rows must not overlap, and within a row the gap between neighbours in x is
a channel, at most 40 um and more than 0. Release 1.4's top has one row of four; the 2x2
derivative has two rows of two, so its two channels are measured, and the strip between the
rows, which lies between partitions one above the other, is no channel (design review, RV-29).
A quadrant alone in its row is printed. ``make check-channels-selftest`` writes three
placements of four quadrants (tests/channels/selftest.py): two rows of two with 30 um channels
must pass, a south row with a 50 um channel and two overlapping rows must fail; CI runs it with
the other selftests.

Shared tie cells
----------------

Place shares the tie cells, so each drives up to 8 constant pins (flow/common/tie_share.tcl).
check_ties.py reads a final DEF with the LEFs of its cells and blocks, and fails where a tie
net has no load or more than 8, reaches a port, has more than one tie cell, or has pins both
south and north of a row of blocks (blocks that overlap in height form one row, and a block's
pin counts on the side of the edge it lies on). At the top the quadrants form one row and the
FIFO SRAMs another.

Spare cells
-----------

From release 1.4 on, the spare stage places clusters of spare cells in both levels and writes
each level's spare map (flow/ccr_quadrant/spare_map.txt and flow/ccr_top/spare_map.txt).
check_spares.py reads a level's DEF with the LEFs of its cells and blocks, and the map.
``make check-spares`` runs it on the quadrant and on the top, takes ``QUADRANT_DEF``, ``TOP_DEF``
and the LEFs as check-ties does, and writes a report for each level to
build/checks/spares_LEVEL.rpt. ``SPARE_MAP_ccr_quadrant`` and ``SPARE_MAP_ccr_top`` name other
maps. A run takes about 2 s on the quadrant and 5 s on the top.

Conventions
~~~~~~~~~~~

A cluster has an id, ``c<NN>`` for a full cluster and ``g<NN>`` for a gate-only one, with two
digits or more. Every spare instance is named ``spare_<id>_<role>``, and every net that only
spares use is named ``spare_<id>_<something>``. A full cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - role
     - master
     - inputs
   * - inv0, inv1
     - sg13g2_inv_1
     - 1 each
   * - nand0, nand1
     - sg13g2_nand2_1
     - 2 each
   * - nor0, nor1
     - sg13g2_nor2_1
     - 2 each
   * - a21oi
     - sg13g2_a21oi_1
     - 3
   * - o21ai
     - sg13g2_o21ai_1
     - 3
   * - mux
     - sg13g2_mux2_1
     - 3
   * - xor
     - sg13g2_xor2_1
     - 2
   * - buf
     - sg13g2_buf_2
     - 1
   * - flop0, flop1
     - sg13g2_sdfrbpq_1
     - 5 each (CLK, D, SCD, SCE, RESET_B)
   * - clock
     - the level's clock tree leaf driver, sg13g2_inv_2 in the quadrant and sg13g2_inv_4 at the top
     - 1
   * - tie0, tie1, ...
     - sg13g2_tielo, one for each 8 inputs
     -

A gate-only cluster has neither flops nor clock cell. A full cluster thus has 33 inputs and 5 tie
cells, a gate-only one 22 inputs and 3 tie cells. Every input of a spare is on a tie net of its
own cluster, every output of a gate, flop or clock cell is open, and no net joins a spare pin to
any other pin, so no spare is on a clock, reset, scan or functional net.

Spare map
~~~~~~~~~

Coordinates are in um in the level's own die, and '#' starts a comment.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - line
     - meaning
   * - pitch <um>
     - the clusters' pitch, reported but not judged
   * - region <name> <full|gates|none> <x0> <y0> <x1> <y1> <reach_um>
     - a box, the clusters it takes (full and gate-only, gate-only, none) and the reach of its
       registers
   * - exclude <x0> <y0> <x1> <y1>
     - a box in which no spare cell may stand
   * - parent_reach <um>
     - the longest path from a full cluster's clock cell to a parent clock net
   * - clusters <full_count> <gate_count>
     - the number of clusters of each kind

A register belongs to the first region in file order whose box holds the centre of its cell,
and a cluster to the first that holds the mean of its cells' centres. A line that cannot be read,
a box with no area, a second pitch, parent_reach or clusters line, and a map without one of
them or without a region fail the check.

What is judged
~~~~~~~~~~~~~~

* The number of full and gate-only clusters equals the map's, and each cluster holds exactly its
  mix with the masters above and as many tie cells as its inputs need.
* Every spare input is on a net that exactly one tie cell of its own cluster drives. Every output
  of a spare gate, flop or clock cell has no net, or a net with no other pin. No net joins a spare
  pin with a pin of another cell or a port. A tie net has 1 to 8 loads, all in its cluster, and a
  net of spares alone carries its cluster's id in its name.
* A full cluster lies in a full region, a gate-only one in a full or gates region, and none in a
  region of kind none. No spare cell's centre lies in an exclude box.
* Every register lies in a region, and its path to the nearest spare flop is at most the
  region's reach. The registers are the standard cells sg13g2_sdf*, sg13g2_df* and sg13g2_dl*
  other than spares, less the delay cells sg13g2_dlygate*, which share the latches' prefix.
* The level's clock cell, which the map names, drives at least one register clock net. The
  tree builder sizes each leaf on its own and mixes inv_2 and inv_4 leaves, so the cell must be
  one of the tree's leaf types, not the most common one. The report gives its share.
* For every full cluster and every clock domain with a register within the cluster's region
  reach of its flops, the path from the cluster's clock cell to the nearest pin of a parent
  clock net of that domain is at most parent_reach.

Paths are Manhattan paths around the macro bodies (the SRAMs, and at the top the four
quadrants), found by a breadth-first search on a raster of 2 um. They run from cell centre to
cell centre, and to the pins of the parent nets. Each end can be off by up to one raster step,
and a point inside a macro, such as a block pin, moves to the nearest free raster cell within
20 um. For each region the report gives its clusters and registers, the worst path with its
register, and the reach. The five registers with the least margin follow, each with its
distance straight to the nearest spare flop beside the path around the macros.

The clock domains are gclk in the quadrant and clk_core, hclk and clk_rd at the top. Each is
walked forward from its port through buffers, inverters, clock gates and muxes. The test clock
muxes of hclk and clk_rd take clk_core on A1, and where two domains meet at a mux only the one
on A0 goes on, so clk_core stops at u_hclk_mux.u_mux and u_clk_rd_mux.u_mux. A parent clock net
is a net of the domain's walk that is marked USE CLOCK, is driven by a buffer, inverter, clock
gate or mux, feeds at least one more such cell, and has fewer than 8 loads. A net driven from a
port is not a parent, because its load belongs to the chip. The top's nets from the quadrant
clock gates to their buffers (``_00836_`` to ``_00839_``) are marked USE SIGNAL in the DEF, so
they are left out, and the report says how many walked nets it left out this way. The quadrants'
own trees lie inside the blocks, so at the top only the top's nets count.

With ``CHECK_LAYOUT=placed`` the check reads the placed DEFs, which have no clock tree yet. It
then leaves out the clock drivers and the parent nets, and the report and the verdict say so.

Used spares
~~~~~~~~~~~

Release 1.5 wires some spares into the released top in its metal layers. The check finds the
used spares itself. A gate, flop or clock cell is used when one of its outputs drives a pin, or
one of its inputs is on a net that no spare tie drives. A tie cell is used when its net reaches
a pin of the design. An input left open or moved to another cluster's tie is no use and fails as
before.

The change names the spares that it means to use, with ``--expect-used NAME ...`` or
``--expect-used-file FILE`` (one name a line, '#' starts a comment), and gives the released DEF
with ``--base``. ``make check-spares`` passes them on from ``SPARE_USED_ccr_top`` (a file) and
``SPARE_BASE_ccr_top``, and the same for ccr_quadrant. Without these options the check runs as
it did for release 1.4. With them, the rules apply as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - rule
     - unused spares
     - used spares that the change names
   * - mix of each cluster and its tie cells
     - counted over all cells of the cluster, used ones included
     - as for unused spares
   * - inputs on a tie of the own cluster, outputs open, no net shared with the design
     - judged
     - not judged
   * - a tie cell drives at least one load
     - judged, except in a cluster that holds a used spare
     - not judged
   * - path from every register to the nearest unused spare flop
     - judged
     - a used spare flop counts as a register
   * - path from a full cluster's clock cell to a parent clock net with room
     - judged
     - left out for a cluster whose clock cell is used
   * - master, place and orientation against ``--base``
     - judged
     - judged

The clock walk then goes through the used spares, and only the unused ones are skipped. The
check fails on a rewired spare that the change does not name, and such a spare also meets the
rules of unused spares, so their own messages come with it. It fails on a named spare that is
wired as released or does not exist, and with ``--base`` on a spare of the released layout that
is missing, has another master, place or orientation, or on a spare that the released layout
lacks. The report lists every used spare with its master and the net on each pin:

.. code-block:: text

   used spares: 2, 2 of them among the 2 that the change names
     spare_c00_flop0 sg13g2_sdfrbpq_1 CLK=clk_leaf_sw_y D=q_reg_s1 Q=eco_spare_c00_flop0 RESET_B=rst_n SCD=spare_c00_tie3 SCE=spare_c00_tie3
     spare_c00_nor0 sg13g2_nor2_1 A=q_reg_s1 B=spare_c00_tie0 Y=eco_spare_c00_nor0

Without named spares, a released layout and a used spare, the report has no such lines, so a
release 1.4 layout gives the same report as before.

Test cases
~~~~~~~~~~

``make check-spares-selftest`` adds clusters to tests/spares/spare_case.def with
tests/spares/add_spares.py, on the map spare_case_map.txt. The case is 1000 by 400 um, with one
SRAM across the middle, a gclk tree of one root and four leaf inverters, and 13 registers north
and south of the SRAM. The target writes a good case and one case for each fault to
build/checks/spares_selftest, and passes when the check passes the good case and fails each
other case with its message:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - case
     - change
     - message
   * - good
     - 4 full and 4 gate-only clusters, a pitch of 250 um
     - passes
   * - missing_gate
     - c00 without nor1
     - cluster c00 lacks nor1 (sg13g2_nor2_1)
   * - foreign_tie
     - spare_c01_nand0/A on a tie net of c00
     - spare_c01_nand0/A is tied by spare_c00_tie4 of cluster c00
   * - output_on_net
     - spare_c00_buf/X on the functional net q_reg_s5
     - spare_c00_buf/X drives net q_reg_s5 with 3 other pins
   * - far_register
     - no cluster north of the SRAM
     - region north: 5 registers beyond its reach of 500 um, the worst reg_n4 at 698.0 um
   * - parent_far
     - parent_reach of 100 um
     - cluster c01: the nearest parent net of gclk is clk_root_y at 142.0 um, beyond 100 um
   * - clock_cell
     - clock cell sg13g2_inv_4 on a tree of sg13g2_inv_2
     - no register clock is driven by the clock cell sg13g2_inv_4; most often by sg13g2_inv_2
   * - map_line
     - a line "cluster 1 1" in the map
     - cannot read 'cluster 1 1'
   * - no_map
     - no map
     - spare map ... is missing

In far_register, reg_n4 is 290 um straight from the nearest spare flop and 698 um around the
SRAM. The target needs only Python with numpy and the kit's LEFs, so CI can run it.

Five more cases wire spares of c00 into the design with add_spares.py ``--use``, as a change
would. The flop takes gclk's south-west leaf, q_reg_s1 and rst_n on CLK, D and RESET_B and
keeps its scan pins on the tie. The gate takes q_reg_s1 on its first input. Each output takes
over the scan input of a register. The good case stands for the released layout:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - case
     - change, named spares and released layout
     - message
   * - used
     - spare_c00_nor0 and spare_c00_flop0 used, both named in a file, ``--base`` good
     - passes and lists both with their nets
   * - used_unnamed
     - both used, only spare_c00_nor0 named
     - spare_c00_flop0 is used (CLK=clk_leaf_sw_y ...), but the change does not name it
   * - named_unused
     - spare_c00_nor0 used, spare_c01_inv0 named too
     - spare_c01_inv0 is named as used, but its pins are wired as released
   * - used_moved
     - spare_c00_nor0 used and 4.8 um to the east, ``--base`` good
     - used spare spare_c00_nor0 is at (136.32, 71.82) N, released at (131.52, 71.82) N
   * - used_resized
     - spare_c00_nor0 used as sg13g2_nor2_2, ``--base`` good
     - used spare spare_c00_nor0 is a sg13g2_nor2_2, released as a sg13g2_nor2_1

A case made by hand with add_spares.py and not kept used c01's clock cell and both its flops.
The report left c01 out of the parent-net rule, and region south failed with 5 registers beyond
its reach of 350 um (reg_s5 at 544 um), since its nearest unused flops were then farther away.

Runs
~~~~

Before the spare stage existed, we ran the check on the final DEFs of release run r14 (the
released top, without the ECO) with clusters that add_spares.py placed on the trial maps
tests/spares/trial_ccr_quadrant_map.txt and trial_ccr_top_map.txt. Both levels passed:

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - level
     - clusters
     - worst path against reach
     - farthest parent net
   * - ccr_quadrant
     - 19 full, 17 gate-only
     - channel 198 of 250 um, logic 244 of 250 um, SRAM rows 584 of 600 um
     - gclk 88 um, 110 parent nets with room
   * - ccr_top
     - 35 full, 37 gate-only
     - strip 346 of 400 um, north edge 1,938 of 2,100 um
     - clk_core 302 um, hclk and clk_rd 312 um (parent_reach 350 um)

The same quadrant with a gate missing, a foreign tie and a spare output on a functional net
(net2412) failed with the messages of the small cases, and the top with no cluster failed on
both counts and on "no spare flop to reach". On r14's top the eight reset synchronizer flops of
the quadrants (u_rst_q0 to u_rst_q3) stand on the north edge, 1,938 um around the quadrants
from the nearest flop in the south strip. The spare map of release 1.4 gives them clusters of
their own.

The first release 1.4 quadrant with spares fails the check on two points in its final DEF, and
on the second in its placed DEF. Its 28 full and 6 gate-only clusters match its map, their mix,
158 tie nets of 6 to 8 loads and open outputs are clean, and every full cluster is within 124 um
of a parent net (parent_reach 200 um).

* Register clocks are driven most often by sg13g2_inv_4 (379 drivers, against 41 of
  sg13g2_inv_2), while the clusters' clock cell is sg13g2_inv_2. The tree or the clock cell of
  the quadrant must change. The placed DEF has no tree, so this point is not judged there.
* 19 registers under the lower SRAM row (regions south_west and south_east) are up to 590 um
  around the SRAMs from a spare flop, against a reach of 350 um. The worst,
  u_zone1.u_hist.read_2[15], is 210 um straight from one. The gate-only clusters there have no
  flop.

Both points were settled in the flow and the map (run record, Release 1.4 spare cells): the
clock cell must now be one of the tree's leaf types, and the south rows' reach is 600 um, as
measured. In release run r15 the check passed on both levels at both periods:

.. code-block:: text

   spare check: PASS: 28 full and 6 gate-only clusters, 3254 registers within their region's reach, least margin 10.0 um, every full cluster within 200 um of a parent clock net
   spare check: PASS: 33 full and 0 gate-only clusters, 2581 registers within their region's reach, least margin 10.0 um, every full cluster within 300 um of a parent clock net

With the used spares added, we ran ``make check-spares CHECK_LAYOUT=final`` on the final DEFs of
release run r15 (``QUADRANT_DEF``, ``TOP_DEF`` and ``QUADRANT_VIEWS`` set to that run's build
folder), once with the script of commit 2ccb007 and once with the new one. Both reports and the
output were the same byte for byte, the two PASS lines above included. With an empty list of
named spares and each level's own DEF as ``--base`` (``SPARE_USED_*`` and ``SPARE_BASE_*``),
both levels passed with "0 used spares as named, every spare in its released place" (616 spare
cells in the quadrant, 627 at the top). No ECO layout of release 1.5 existed to run it on.

Masks of a metal-only change
----------------------------

Release 1.5 changes release 1.4's top in its metal only. No cell is added, removed, resized or
moved, and new wires and vias lie on Metal1 to Metal4 and Via1 to Via3. Metal5, TopMetal1,
TopMetal2, their vias and every base layer up to Cont stay as released. check_masks.py holds
the ECO top's GDS against the released one and fails where anything else changed.

``make check-masks MASK_ECO_GDS=GDS`` runs it with the Python that has the klayout module
(``PYTHON_EXE``) and writes build/checks/masks.rpt. ``MASK_BASE_GDS`` names the released GDS,
build/ccr_top/final/ccr_top.gds unless set. ``MASK_ECO_GDS`` has no default, and the rule fails
without it. The layers that may change are given on the command line (``MASK_ALLOW``) by the
kit's names, which the script maps to the kit's GDS layer numbers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - allowed
     - GDS layer
   * - Metal1, Metal2, Metal3, Metal4
     - 8, 10, 30, 50
   * - Via1, Via2, Via3
     - 19, 29, 49

A layer is judged with all its datatypes (drawing, pin, text and the rest). The top GDS holds
the quadrant's and the SRAMs' GDS merged in, 63 MB, so the compare follows the hierarchy:

* Every cell below the top is hashed from its name, its shapes layer by layer and its
  instances, each instance by its child's hash. A cell must be in both files with the same hash.
  The merge adds $1 to a name that the top took first, so a cell that differs only in that suffix
  counts as the same cell, and the report lists it. This happens when the top uses a via that
  only the quadrant used before, such as ``VIA_Via1_s``.
* The top's instances of cells (standard cells, SRAMs, quadrants) must be the same in both
  files, cell by cell and placement by placement.
* The GDS of the top is written from its DEF, which turns every via of the router into a leaf
  cell named ``VIA_<via>``. Their instances in the top are wires, so they are judged with the top's
  own shapes on every layer that the via cell draws on. A via cell that reaches a base layer
  therefore fails on that layer. A via cell that a cell below the top places too is also
  compared as a cell.
* On each layer the top's own shapes, texts and via instances are compared as lists. Where they
  differ, both files are flattened to the top's shapes and vias and XORed within the boxes of the
  shapes and vias that changed, since they are equal everywhere else. Merging the top's Metal2
  and its vias in both files took 15 s, where the boxes take well under a second.

A layer differs when its XOR has area or its texts differ. A layer whose shapes were written
another way with the same geometry (a wire split in two, another net name in the shapes'
properties) is listed apart and does not fail. The check fails when a layer other than the
allowed ones differs in the top cell, when a cell below the top differs, is missing or is new,
when an instance of a cell in the top is missing, new or moved, and when a file has another top
cell. It also fails when it cannot run: a missing or unreadable file, no cell of the given name,
database units that differ, or a layer name that it does not know.

The report says what was compared and how. For each layer that differs it gives whether it may,
the XOR area in um2 and its polygons, the top's shapes in both files, the shapes, vias and texts
removed and added, and the box of the change in um. The layers with the same geometry and the
layers that are equal follow.

Test cases
~~~~~~~~~~

``make check-masks-selftest`` runs the check on the GDS cases in tests/masks and passes when
each case gives its verdict and message. tests/masks/make_cases.py writes the cases with the
klayout module, and the files are committed. The script writes no dates, so it writes the same
bytes again. Each case is held against base.gds, a top with a small cell placed three times, a
block that holds the cell twice and a via of its own, router vias, wires on Metal2, Metal3, Metal5
and both top metals, and a Metal2 pin with its text.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - case
     - change
     - result
   * - same
     - base.gds against itself
     - passes, no layer differs
   * - metal2_via2
     - two Metal2 wires and a Via2 added in the top
     - passes, Metal2 and Via2 differ
   * - new_via
     - a new via cell placed in the top, the block's own via renamed to ``VIA_Via1_s$1``
     - passes, Metal1, Metal2 and Via1 differ, the rename is listed
   * - shared_via
     - the block's own via placed in the top as well
     - passes, Metal1, Metal2 and Via1 differ
   * - metal5_added
     - a Metal5 box added
     - Metal5 67/0 differs in the top cell, 20.000 um2 of XOR
   * - topmetal1_moved
     - the TopMetal1 line moved by 2 um
     - TopMetal1 126/0 differs in the top cell, 236.760 um2 of XOR
   * - instance_moved
     - one instance of case_cell moved by 0.48 um
     - instance of case_cell at r0 15280,10000 is only in eco
   * - child_shape
     - the Metal1 shape of case_cell made longer
     - cell case_cell differs: Metal1 8/0 1 shapes only in base, 1 only in eco
   * - contact_via
     - a via cell from Metal1 down to Activ placed in the top
     - Activ 1/0 differs in the top cell
   * - unreadable
     - base.gds cut after its first half
     - cannot read ... unreadable.gds
   * - missing
     - no file
     - ... missing.gds is missing

Runs
~~~~

We ran the check on the top GDS of release run r15 against itself, and on two copies of it made
in a scratch folder and not kept. In both copies 200 Metal2 wires with a new Via1 via each were
added, 50 Metal2 wires of the top were removed, and the quadrant's ``VIA_Via1_s`` was renamed to
``VIA_Via1_s$1`` with a new ``VIA_Via1_s`` placed in the top. The second copy also has a Metal5 box.
The times are for the whole run on one thread, with about 0.85 GB of memory. The run on r15's
top against itself was ``make check-masks`` with both ``MASK_BASE_GDS`` and ``MASK_ECO_GDS`` set
to that GDS.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - eco GDS
     - result
     - time
   * - r15's top itself
     - PASS, no layer differs, with 478 cells below the top, 130,099 instances of cells and
       209,093 via instances in the top, all equal
     - 15 s
   * - the copy with wires
     - PASS, Metal1, Metal2 and Via1 differ (938.001 um2 of XOR on Metal2), and the rename is
       listed
     - 18 s
   * - the copy with wires and Metal5
     - FAIL, Metal5 67/0 differs in the top cell, 19.005 um2 of XOR in (1000.000 100.000) to
       (1010.000 102.000)
     - 16 s

The first version hashed each cell's layers in the order of the file. The copies were written
by KLayout with the layers in another order, and 257 cells below the top failed. The layers are
now taken in order of number and datatype. With the XOR over the whole layer, the copy with
wires took 39 s and gave the same XOR figures as the bounded XOR. No ECO GDS of release 1.5
existed to run it on then. On the ECO top of release run r17 it passed at both periods with
Metal1 to Metal4 and Via1 to Via3 differing in the top cell alone, in about 20 s (run record,
Release 1.5 sign-off).

Stricter antenna deck
---------------------

The sign-off command's antenna item reads the routed database, where the quadrant is an
abstract without antenna figures, so the nets that cross the quadrant's edge are judged only in
part. The kit's antenna deck reads the GDS flat, the quadrant's and SRAMs' cells included, but
takes a net as protected, at a limit of 20,000, when a diode of more than 0.16 um2 joins it
through any layer. A diode that only a higher metal reaches does not protect the gate while the
lower metals are etched. The top puts a diode beside each of the 1,896 quadrant inputs and beside
each of the 408 cells that quadrant outputs drive, and this check shows whether those and the
flow's own repairs hold in the GDS.

``make signoff-top-strict-antenna`` runs it on the released top's GDS
(build/ccr_top/final/ccr_top.gds), and ``STRICT_ANTENNA_TOP=ccr_top_eco2`` on the ECO top's
(build/eco2/ccr_top/final/ccr_top.gds); ``STRICT_ANTENNA_GDS_<top>`` names another file. The
deck is made at run time in build/strict_antenna from the kit's antenna deck, with four edits:

* the diode flag of each net is 0, so every ratio is held to the limit without a diode (200);
* each layer's ratio is evaluated with the diodes that the layers up to it join, and is 0 where
  those diodes reach more than 0.16 um2;
* the deck's folder of included rule files points at the kit's.

The rule fails when the kit's deck no longer takes one of the edits. The deck runs in the layout
viewer's batch mode on four threads. scripts/check_antenna_markers.py then judges the run from
the marker database and the log. It passes only when the log shows the deck's last rule (Ant.i)
executed and a polygon count above 0 for each of the 16 layers from Activ to TopVia2, when the
marker database parses and lists all 31 rule categories (Ant.a, Ant.c, Ant.b and Ant.e for each
metal, Ant.d and Ant.f for each via, Ant.g to Ant.i), and when no category holds a marker. The
report, build/strict_antenna/<top>/antenna.rpt, gives the polygon counts and the markers of
each category. Nothing in the run is waived: a marker of any ratio fails it.

Test cases
~~~~~~~~~~

``make check-strict-antenna-selftest`` runs first in every run of the rule.
tests/antenna/make_cases.py writes two layouts of one transistor whose gate a contact joins to a
Metal1 plate, with no diode on the net, into build/selftest/strict_antenna:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - layout
     - result
   * - good
     - a 1 x 1 um plate, a ratio of 5 over the 0.2 um2 gate
     - passes, 31 categories, no marker
   * - good, Metal2 asked for
     - the same run, judged with Metal2 among the layers that must hold polygons
     - fails: metal2_drw has no polygon
   * - plate
     - a 100 x 100 um plate, a ratio of 50,000
     - fails: one marker in each of Ant.b_Metal1 to Ant.b_TopMetal2 (the ratios are
       cumulative), 7 in all

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - GDS
     - result
     - time
   * - release 1.4's top, from release run r17 (sha256 6e092517...)
     - PASS: 31 categories, 0 markers; 5,701,029 Activ and 8,378,738 Metal1 polygons read
     - 24 min, about 2.6 GB
   * - the ECO top, from release run r17 (sha256 9087a717...)
     - PASS: 31 categories, 0 markers
     - 24 min, about 2.6 GB

Both ran as ``make signoff-top-strict-antenna`` on commit b9bd442, with
``STRICT_ANTENNA_GDS_<top>`` naming r17's files (run sa1 in the runs table). The same deck, run
by hand on r16's GDS of both tops, which are the same files by sha256, gave the same result.

Run records
-----------

``make record`` writes runs/signoff.csv from the report.json of the last whole sign-off runs of
both levels at both grades (ccr_quadrant, ccr_quadrant_150, ccr_top and ccr_top_150), with the
figures that the sign-off command marks as recorded, six significant digits, as its own
--record does (for c3 it gave the same bytes). It fails on a missing or unreadable report, on a
run that left checks out, and on two reports of one configuration.
scripts/power_table.py prints the workload power of each level by group from the same reports.

Bad inputs
----------

Each check has been seen to fail on an input kept in tests/cases:

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - input
     - check
     - run
   * - flat_negative_removal.slack
     - check-flat-timing
     - ``scripts/check_flat_timing.py --slack tests/cases/flat_negative_removal.slack --core-period 7.5
       --report R``, which also fails for the missing period line
   * - flat_one_net.spef
     - check-flat-timing
     - ``make check-flat-timing QUADRANT_SPEF_slow=tests/cases/flat_one_net.spef`` with a CHECK_DIR of
       its own
   * - clock_tree_skew.tree
     - check-clock-tree
     - ``scripts/check_clock_tree.py --tree tests/cases/clock_tree_skew.tree`` with the limits above
   * - ccr_top_clock_slew.sdc
     - check-clock-slew
     - ``make check-clock-slew SLEW_SDC_ccr_top_func=tests/cases/ccr_top_clock_slew.sdc`` with a
       CHECK_DIR of its own
   * - crosstalk_victim.tsv
     - check-crosstalk
     - ``scripts/check_crosstalk.py --session crosstalk_sanity/func/slow=tests/cases/crosstalk_sanity.delta,tests/cases/crosstalk_victim.tsv --report R``
   * - scan_chains_short.hex
     - check-scan-shift
     - ``make check-scan-shift SHIFT_TABLE=tests/cases/scan_chains_short.hex``
   * - xcheck_no_reset.args
     - check-reset-x
     - ``make check-reset-x XCHECK_ARGS=+no_reset``
   * - signoff/ccr_top.toml
     - check-quadrant-sources
     - ``flow/scripts/quadrant_sources.py --def D --lef L --check signoff/ccr_top.toml``, a
       configuration with no feed points, fails on both supplies

check_flat_timing.py failed with ``--core-period 7.5`` on the flat sessions of run g3 at the
150 MHz grade (clk_core is timed at 6.667 ns, not 7.5 ns). On a copy of that run's
``CHECK_DIR``, ``make check-flat-timing CORE_PERIOD=7.5`` ran all four flat sessions again,
while check-clock-tree and check-clock-slew at 6.667 ns ran no session.

Release 1.3's rebuild check was seen failing on a copy of release run r13's top GDS with one
byte near its end changed, and passing a copy with a year written into its first BGNLIB record
as equal once its dates are zeroed. The two copies were made by hand in a scratch folder and are not
kept, because each is 60 MB.

check-ties was seen failing on two copies of the quadrant's final DEF of trial a11, made by
hand and not kept: one where a tie net of 8 loads took 6 more SRAM pins (14 loads), and one
where the tie cell of a net on the lower SRAM row's north edge was moved to y = 3.78 um, south
of that row. record_figures.py failed when given the top's report twice.

ccr_top_clock_slew.sdc reads the top's SDC and then sets 0.02 ns on clk_core and the quadrant
clocks, which no clock pin can meet. With 0.3 ns in its place, the func session on layout t16
failed with 16 pins over at the slow corner, at the root gate outputs (0.357 ns). A copy of
constraints/ccr_quadrant.sdc that ends in ``set_max_transition -clock_path 0.02 [all_clocks]``,
given as ``SLEW_SDC_ccr_quadrant_func``, failed in the three sessions that read it, with 4,395,
4,394 and 4,390 of the 4,395 tree pins of layout q11 over the limit.

crosstalk_victim.tsv is a sign-off timing file for the sanity case, made from its run without
the terms, with the victim path's setup slack set to 0.200 ns and the output port q_quiet's hold
line left out. crosstalk_sanity.delta is the slow-corner sanity session. The judge fails with
the victim end at -0.297 ns (a delta of 0.497 ns) and with q_quiet timed by the router and
missing from sign-off.

In clock_tree_skew.tree a quadrant sink and a south-strip sink are 0.40 ns apart at nominal
and share only the first 0.7 ns of trunk, so the derates bring their skew to 0.725 ns. A clk_rd
sink at 2.82 ns is over its insertion limit.

Limits of the checks
--------------------

* On the placed layouts the figures follow unbuilt clock trees and estimated wires, and both
  corners share one estimate. Only final, after the sign-off command's extraction, gives figures to
  sign off with.
* The worst slack of each kind is taken from the worst 200 endpoints of each path group. Where a
  group's worst ends are all of one kind, the other kind's worst in that group can be missed, but
  then the group already holds negative slack.
* The clock walk stops with an error at a cell that is not a buffer, inverter, clock gate or mux,
  and at a clock that leaves a hierarchical instance. Neither is in the design.
* The scan check flushes the chains. It does not test capture or the scan enable's timing.
* The spare check judges the conventions, the counts and the paths of the spare map. It does not
  judge whether the spare cells are legally placed and powered, which the sign-off command's DRC
  and LVS cover, and its paths go around macro bodies only, not around routing blockages.
* The spare check does not judge what a used spare does. Its logic and its nets are the
  equivalence check's and LVS's, and its timing is the sign-off command's.
* The mask check compares the GDS only. Whether the new wires are connected as meant, and are
  DRC and LVS clean, is the sign-off command's. Shapes that change form without a change of
  geometry pass on every layer, and the files' dates and library names are not compared.
* The mask check knows a via cell by its name (``VIA_`` and no child cells) and its place directly
  in the top. Such a cell with a base layer fails on that layer. A cell of another name placed
  in the top is judged as a cell instance, so a change that adds its own via cells under other
  names fails as a new instance.
