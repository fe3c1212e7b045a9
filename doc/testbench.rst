Firebrick-CCR testbench
=======================

The testbench (tb/ccr_tb.sv) drives ccr_top at its pins only. It plays a schedule of
event profiles, code starts, AHB-Lite transfers, resets and stream ready patterns, and it
compares every beat of every dump with the data that the reference model gives for the same
inputs. It is written from the interface note and does not look inside the design. Each run
ends with BENCH PASS or with BENCH FAIL lines that name the frame, beat, register or cycle.

How the expected data are made
------------------------------

tests/gen_cases.py builds each run as a list of operations by clk_core step and runs the
reference model (model/ccr_model.py, NEIGHBOR_PAIRS = 8) over the same steps. Both the
script and the testbench draw the events from one xorshift stream a zone, so the model sees
exactly the events on the pins. In noisy zones some events lie 0x800 >> n counts (n = 0 to 7)
from the rest, so that every high bit of a time difference decides a comparison somewhere.
The script writes three files a run to tests/cases:

* NAME_sched.hex, the operations;
* NAME_frames.hex, a word a frame with the frame number, the overrun bit and a class for each
  quadrant;
* NAME_exp.hex, the non-zero beats of every dump.

``make cases`` rebuilds them in about two minutes. The script also checks the schedule
itself: bus operations that overlap, commits near a frame start, dumps that may end too
close to a decision of the sequencer, and restarts whose timing would make the estimator's
choice uncertain all stop it with an error.

A restart takes a quadrant out of RUN for a time that the pins do not fix to the cycle, so
the script gives each quadrant of each frame a class, and the testbench checks what the
class allows:

.. list-table::
   :header-rows: 1

   * - class
     - beats
     - flag in the status beat
   * - exact
     - equal to the model
     - clear
   * - zero+flag, zero
     - all zero
     - set, clear
   * - prefix
     - equal to the model up to a cut, zero after it
     - set
   * - flag+tail, any
     - not compared
     - set (flag+tail), free (any); a set flag needs a zero last beat
   * - noflag
     - not compared
     - clear
   * - probe
     - zero but for the probe zone, which must count from one cycle on (see below)
     - clear

Every dump must have 2,049 beats with rdo_last on the last one only, the frame number of its
frame and the expected overrun bit. The stream protocol, rdo_valid low in reset and
hreadyout high while hresetn is low are checked by assertions in the testbench.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - +test=workload
     - all 16 zones saturated, estimator levels with one zone's singles and another's drops
       exactly on their thresholds, restarts mid-frame, near the frame end and in the gap, a
       quadrant stopped across a frame end; the activity for power
   * - +test=resets +seed=1, +seed=2
     - random start state; hresetn alone in mid-traffic after odd and even request counts and
       with a write in its first cycle; hresetn swept over a COMMIT and a QCMD crossing, into
       the write and after it; por_n swept over a COMMIT and a QCMD crossing and over stream
       beats, alone and with hresetn; por_n during a restart
   * - +test=review
     - a stop with full queues; a quadrant stopped across a frame end and restarted in the gap
       (DR-1); STOP and RESTART in one write (DR-9); one word hit every cycle across a frame end
       (DR-10); a quadrant stopped in one frame and restarted in the next (R2-6); restarts
       inside the quadrant's own dump slot and 215 cycles before the gap ends
   * - +test=sweep
     - a restart of u_quad0 in each of the last 150 cycles of a frame, one a frame (DR-2)
   * - +test=control
     - the estimator with counts set exactly on or one above the thresholds: a zone with few
       singles and drops one above DROP_THR goes to level 3, a zone with singles and drops on
       RATE_THR2 and DROP_THR stays at level 2, and one with singles on RATE_THR1 at level 1;
       the first cycle in RUN after a restart of u_quad2 alone and of all four quadrants in
       one write; a second RESTART during a restart; a STOP during CLEAR
   * - +test=limits
     - a saturated bin with a full queue, back-to-back and one-apart hits to one word, W = 1, 63
       and 0, k = 4 reached only by an end SPAD (DR-8), k code 3, two lone events rejected at
       k = 2 (R2-2), times that wrap, BIN_SHIFT 3, ZONE_ACT, eight SPADs within 1 LSB at
       k = 2, 3 and 4 (RV-1)
   * - +test=stream
     - a stall in mid-dump that the gap absorbs, a stall past the gap (OVERRUN and the late
       frame), a stuttering ready, ENABLE cleared while the next frame waits for the dump and a
       commit that takes effect at once while idle
   * - +test=ahb
     - the register map, transfer sizes, no wait states for a QCMD write with none in flight,
       at least four for a second QCMD or COMMIT (the first is sent three hclk cycles after its
       capture at the earliest and is then acknowledged), hresetn with a write in its first
       cycle, transfers during and just after por_n and por_n in the wait states of a write,
       FRAME_DONE and irq, ENABLE cleared and set again

Runs with ``+verilator+rand+reset+2`` start from a random state. por_n falls 0.5 ns into the
run, before any clock edge, so that the asynchronous resets act on an edge. The design's own
assertions are switched off until por_n is released. From a random start the controller's
quadrant reset can already be asserted, so the raw input of a quadrant's reset synchronizer is
low from time 0 and never falls. The synchronizer is then cleared only at its first clock edge,
and Verilator judges the assertions of that edge on the random state, before the reset has
acted.

Special cases
-------------

Restarts. wait_quadrants polls STATUS after a QCMD write. A restart must pass STOP, RESET
and CLEAR once each in that order, and a state seen again after a later one fails the run.
A second RESTART is written while the first is in CLEAR, early (at once) and late (80 cycles
on), and the quadrant must reach RUN no later than after a single restart measured just
before, with 12 cycles allowed for polling. A STOP that lands in CLEAR must leave the quadrant
in STOP for the next 40 reads, and with the rest of the frame's data still in the SRAM, the
restart in the gap after the next frame must clear all of it (class zero for that frame).

First cycle in RUN. The pins do not show the cycle in which a quadrant enters RUN: the
command crosses from hclk through a toggle synchronizer, and STATUS lags through the
snapshot crossing by a varying number of cycles. We therefore test the next best thing. In
the probe zone all eight SPADs fire every cycle at one time equal to the step, so each of the
last 512 cycles of the frame has a bin of its own. After the restart the first cycle in RUN
finds the queue empty and counts 4, and every later cycle counts 1. The testbench finds that
cycle from the bins, checks that no cycle after it is missing, and checks that it lies after
the QCMD write, no later than the STATUS read that first showed RUN, and within the
specification's 270 cycles of the request.

The cycle is also held to 156 or 157 cycles after the step at the end of the QCMD write.
The five hclk cycles of staging take 13 or 14 clk_core steps, depending on the phase of
hclk against clk_core, and 143 cycles follow: four to take the command, STOP for 2, RESET
for 7, CLEAR for 128 and two to enter RUN and accept. These are the restart budget of the
implementation plan and the STOP and RESET durations that the interface note gives for
STATUS, so a STOP or RESET of another length moves the cycle out of the window.
+test=control probes u_quad2 alone in frame 4 and restarts all four quadrants in one write
in frame 7, with zone 1 of each as the probe. In the run every probe lies 157 cycles after
the request and 19 before the STATUS read. The other six hclk phases that +seed selects,
run on copies of the case, give 156 or 157.

DR-8 at eight pairs. The first eight pairs form a ring, so SPAD 0 has SPADs 1 and 4 as its
only neighbours. In +test=limits zone 3 has SPADs 0, 1 and 4 valid at one time every cycle
with k = 4. SPAD 0 counts 4 (both neighbours in this cycle and the last), SPADs 1 and 4 count
2, so only the end SPAD is accepted. Every cycle but the code starts adds one to its bin
(64,890 in the long frame). Below 8 pairs SPAD 0 would count at most 2 and the bin would
stay empty.

RV-1 at eight pairs. On the ring every SPAD has two neighbours, so a burst with nothing in
the cycle before counts at most 2. In frame 2 of +test=limits all eight SPADs of zones 0 to
2 fire every fourth cycle at 0x2A0 or 0x2A1 with W = 4, and the zones use k = 2, 3 and 4.
Every count is 2, so zone 0 accepts all eight, queues four and drops four (513 and 511 in
bins 160 and 161, 1,024 drops over the frame), and zones 1 and 2 stay empty. The model's
self-test has the same case at each k (test_ring_counts).

Figures
-------

.. list-table::
   :header-rows: 1

   * - FIGURE line
     - run
     - measured
     - target
   * - updates_per_us
     - +test=workload, over frame 0 with every zone saturated
     - 2,140
     - at least 2,128
   * - dump_rd_cycles
     - every run, worst dump with rdo_ready held high
     - 2,069
     - at most 2,100
   * - restart_cycles
     - every run with restarts, worst request-to-RUN time seen in STATUS
     - 176
     - at most 270

restart_cycles is counted to the end of the STATUS read that first shows RUN, so it is an
upper bound. The probe above puts the first accepted cycle 157 cycles after the request.

Running
-------

The sign-off command builds the testbench in Verilator and runs every entry of design.json:
``signoff run signoff/ccr_top.toml --only lock,design,bench``. ``make sim`` runs the same
entries in the four-state simulator, with its own random start for the two resets runs.
tools/ says which simulator that is. Together the runs take about 11 s in Verilator.
``make -f tests/rtl_checks.mk rtl-checks`` runs them again in Verilator with the checks on
internal signals described below. The four-state simulator has no target for these checks
yet, and they were run in it by hand with the file list of ``make sim``.

150 MHz grade
~~~~~~~~~~~~~

The sign-off command appends the design file's clk_core period to every run as
``+period_ns``, and the testbench takes the first ``+period_ns`` on its command line. In the
grade's design file (designs/ccr_top_150.json) every entry but ``+test=workload`` therefore
starts with ``+period_ns=7.5``. Only the workload runs at the grade's ratios, with clk_core at
6.667 ns against the same 20 ns hclk and 10 ns clk_rd, and it gives the grade's
updates_per_us (at least 2,394). ``signoff run signoff/ccr_top_150.toml --only
lock,design,bench`` runs the grade's entries.

``make grade-designs`` writes both of the grade's design files from design.json,
designs/ccr_quadrant.json and the grade's locked clock period (scripts/grade_design.py), and
``make check-grade-designs``, which CI runs, fails when a committed file differs from what
they give. It was seen to fail after a run was added to design.json and after the quadrant's
file was edited by hand.

The other runs are written for clk_core, hclk and clk_rd at 7.5, 20 and 10 ns, and their
expected results do not hold at other ratios:

* +test=control holds the first cycle in RUN to 156 or 157 steps after the QCMD write. The
  five hclk cycles of staging are 13 or 14 steps only at 7.5 ns. At 6.667 ns they take 15
  or 16, and every probe lands at 159.
* +test=stream converts clk_rd time to clk_core steps at 10 / 7.5 when the cases are made
  (tests/gen_cases.py), so its stalls meet other beats and the expected overrun bits and
  dump contents no longer match.
* +test=review and +test=ahb read FRAME_NUM one frame late at 6.667 ns, and +test=ahb also
  sees dumps end up to 2,154 clk_rd cycles after the frame end.

+test=limits, +test=sweep and both +test=resets runs still pass at 6.667 ns. These were run
with the testbench that sign-off built for the grade, given ``+period_ns=6.667`` alone.

Checks on internal signals
--------------------------

The sign-off command's testbench must not reach inside the design, and its mutants are
simulated on a flattened netlist in which the RTL's internal names are gone. A check on an
internal signal therefore cannot sit in tb/ccr_tb.sv and cannot count towards the mutant
scores. tests/ccr_rtl_tb.sv holds such checks instead. It instantiates the pin testbench
unchanged and samples the RTL halfway through each clk_core cycle, from the release of
power-on reset. It is built on the RTL alone, so the gate-level runs of the pin testbench
are not affected. A failed check prints a BENCH FAIL line with the quadrant and the cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - rule
   * - clock off in STOP
     - gclk_q has no edge at the end of a cycle in which the quadrant is in STOP
   * - STOP and RESET
     - RESET follows two cycles of STOP after the controller takes a RESTART, and CLEAR
       follows seven cycles of RESET. The quadrant reset request is asserted in the first
       four cycles of RESET and at no other time.
   * - reset synchronizer
     - the quadrant's synchronized reset is asserted in the first six cycles of RESET and
       released in the seventh and in every other state
   * - reset empties the pipeline
     - while the quadrant reset is asserted, the update queues, valid_1 and valid_2 of every
       histogram pipeline and cfg_acc_q are zero
   * - CLEAR writes every word
     - the four zones write word pairs 0 to 127 in order, together, before RUN. No clear
       write happens in RUN or RESET, and ctl_clear_done is high only in the last cycle of
       CLEAR and the cycle after it.
   * - dump reads by pair
     - in RUN a dump read of pair p at the quadrant pins reads zones 2p and 2p+1 only, one
       cycle later
   * - no idle SRAM reads
     - port A of a zone's SRAM is enabled only for a clear write, a dump read or an update
   * - slot lost at once
     - a dump read in flight at a quadrant outside RUN marks its slot lost in the next cycle

All nine runs pass with these checks in Verilator and in the four-state simulator. Each
check was seen to fail on a bad input, a copy of the RTL with one change made by hand and
built in a scratch folder. Most of the changes are those of the survivors below:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - bad input
     - runs failing
     - first message
   * - u_quad0 root gate test pin inverted (top 12)
     - 4 of 9
     - gclk toggled at the end of a cycle in STOP
   * - u_rst_q1 output stuck released (top 16)
     - 9 of 9
     - reset synchronizer output 1 in state 2, RESET cycle 0
   * - u_quad3 zone 2 queue without reset (top 26)
     - 1 of 9
     - queues 0f00 ... while in reset (+test=workload)
   * - cfg_acc_q without reset (quadrant 2)
     - 6 of 9
     - queues 0000, update pipeline 00, accumulate 1 while in reset
   * - zone 1 valid_2 without reset (quadrant 110)
     - 6 of 9
     - queues 0000, update pipeline 20, accumulate 0 while in reset
   * - zone 0 port A always enabled (quadrant 91)
     - 9 of 9
     - SRAM port A enabled in zones 0001 with no clear, dump read or update
   * - pair-1 reads of zone 0 or zone 1 (quadrant 101, 105)
     - 9 of 9
     - zones 1101 (1110) read for a dump read 1 of pair 1
   * - zone 0 clear past ctl_clear_done (quadrant 109)
     - 9 of 9
     - clear write in zones 0001 only
   * - STOP of 8 cycles and RESET of 5 in u_quad0 (top 97)
     - 4 of 9
     - RESET entered after 8 cycles of STOP from the RESTART, expected 2
   * - STOP of 6 cycles in u_quad3 (top 103)
     - 5 of 9
     - RESET entered after 6 cycles of STOP from the RESTART, expected 2
   * - clear index skips pair 64
     - 9 of 9
     - clear wrote word pair 65, expected 64
   * - ctl_clear_done falls a cycle late
     - 9 of 9
     - ctl_clear_done high outside the end of CLEAR
   * - ctl_clear_done rises after 127 writes
     - 9 of 9
     - ctl_clear_done high outside the end of CLEAR
   * - slot marked lost a cycle late
     - 2 of 9
     - dump read in flight outside RUN did not mark the slot lost

The last four are not survivors. The check on the lost slot cannot meet top mutant 0 (see
below), so a slot marked lost one cycle late in every case stands in for it.

Surviving mutants
-----------------

The mutants were run with ``signoff run CONFIG --only lock,design,bench,coverage,mutants``
at both levels with the default draw, before and after the restart window, the
all-quadrant probe in +test=control and the RV-1 frame in +test=limits were added.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - top
     - general
     - 26 of 30
     - 26 of 30
   * - top
     - control
     - 18 of 20
     - 20 of 20
   * - quadrant
     - general
     - 29 of 30
     - 29 of 30
   * - quadrant
     - control
     - 15 of 20
     - 15 of 20

The restart window catches top mutants 97 and 103, step counter bits of the controller
that make STOP 8 cycles and RESET 5 (u_quad0) and STOP 6 cycles (u_quad3). Both fail
+test=control at frame 7 with the first accepted cycle 161 cycles after the request.

The rest cannot be shown at the pins, and each stays a survivor of the sign-off runs. All
but one are caught by the checks on internal signals:

* Top 12 inverts the test pin of u_quad0's root gate, so the clock runs in STOP, which
  changes only power (clock off in STOP).
* Top 16 holds u_rst_q1's output released, and top 26, quadrant 2 and quadrant 110 take
  the reset from a queue, cfg_acc_q or valid_2. RESET still clocks seven cycles with
  accumulation off, which drains the pipeline, and CLEAR then rewrites every word (reset
  synchronizer, reset empties the pipeline).
* Quadrant 91 adds idle port A reads that no output uses (no idle SRAM reads).
* Quadrant 101 and 105 make pair-1 dump reads also read and clear words of zone 0 or 1,
  which were cleared earlier in the same slot with no update since (dump reads by pair).
* Quadrant 109 runs zone 0's clear one cycle into RUN over word pair 0, before any update
  reaches the SRAM (CLEAR writes every word).

Top mutant 0 drops the first in-flight tag from the readout's slot-loss watch. The lost bit
can then come late only if a quadrant leaves RUN in exactly the cycle after the last read
of its slot was issued, and that read followed a pause of the issue. The second tag sets
the bit one cycle later, still two cycles before the read reaches the FIFO, so no output
changes. The check on the lost slot would see the late bit, but no run produces that cycle,
which needs the command crossing and a stalled stream aligned to one clk_core cycle, and the
mutant stays listed.

Release 1.2 changed the dump path (a register stage on the quadrant's dump data and one more
tag in the readout), so the draws of its sign-off runs (candidate c7 and the release run)
differ in number from those above. The top catches 27 of 30 and 20 of 20, the quadrant 28 of
30 and 15 of 20. The survivors are the same faults as before under new numbers (top 12, 16
and 27; quadrant 2, 91, 101, 105, 108 and 109 for the earlier 2, 91, 101, 105, 109 and 110),
with one new one. Top mutant 0 is now set aside by the sign-off command.

* Quadrant 30 sets bit 45 of u_dump.dmp_data whenever no dump read returns, in the register's
  hold path. The readout takes dmp_data only in the cycle after a read returns it, so the value
  between reads is never seen. A forced bit on the data path itself, with the read enable
  kept, failed every run of the testbench when it was made by hand (x5).

Restart-done runs
-----------------

RESTART_DONE (IRQ_STATUS[2], IRQ_ENABLE[2]) came in release 1.3 with two runs of its own,
+test=restart_irq and +test=restart_resets. Release 1.3 kept them in a patch that make applied
to a copy of the testbench. Since then the RTL, model, testbench and cases hold the change, and
the two runs stand in design.json with the nine above, reading their cases from tests/cases
like the rest. No expected file of the nine changed. The model has a class of its own for
IRQ_STATUS, IRQ_ENABLE and irq, one call per hclk cycle, whose four self-tests follow the rows
of the interface notes' table (Restart done), and the generator plays each new schedule
through it.

A set bit can only be judged against the snapshot that set it, so the new runs read
IRQ_STATUS and STATUS in pairs: the bit is wrong when set in a pair whose STATUS shows no
quadrant back in RUN, and wrong when clear 24 hclk cycles after STATUS showed one.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it checks
   * - +test=restart_irq
     - IRQ_STATUS reads exactly 0x4 after power-on with both resets released together. A
       RESTART of each quadrant alone sets the bit once STATUS shows it back in RUN, and not
       before, and it stays clear for 8 to 24 more read pairs after a clear. A STOP alone does
       not set it. A RESTART from STOP, a second RESTART 40 cycles into the first (merged) and
       a RESTART of two quadrants in one write each set it once. A RESTART in the readout gap
       sets it and the quadrant's slot is zero. Writes of 0 and 0x3 leave bit 2, a write of
       0x4 leaves FRAME_DONE, and IRQ_ENABLE reads back 0x4, 0x7 and 0. irq stays low with
       the enable at 0x3, follows an enable written while the bit is set, and falls exactly one
       cycle after a clear. Nine restarts each meet a write of 1 aimed at the edge of the set,
       found from irq: where the write lands on that edge the bit stays set, and at least one
       trial must land there.
   * - +test=restart_resets (random start)
     - hresetn alone clears the bit, IRQ_ENABLE and irq, holds irq low and never sets the bit.
       A restart that STATUS shows out of RUN before a 2-cycle hresetn pulse and that returns
       after it is reported, and one that returns during an 80-cycle pulse is reported within
       24 hclk cycles of the release. A restart that leaves and returns while hresetn is held
       for 2 us is not reported, and a probe zone in the frame data shows that it took place.
       Three por_n pulses mid-run follow, with both resets released together, with por_n alone
       and with hresetn released 2 us after por_n, and after each the bit is set within 24 hclk
       cycles of STATUS showing every quadrant in RUN. The access in the first hclk cycle after
       each reset ends gets the released outcome: ERROR in exactly two cycles after por_n alone,
       wait states and then OKAY after hresetn.

Both runs fail on release 1.2's RTL, at step 20 with ``read 0x020 gave 0x00000000,
expected 0x00000004``, and the nine earlier runs pass on the RTL and testbench with
RESTART_DONE. Twenty-three mutants of the new logic made by hand (the previous RUN flags' enable,
reset and reset value, the set without them, inverted or for one quadrant, RUN decoded
wrongly, the clear of bit 2 lost or taken from bit 1, the clear winning over the set, bit 2 of
IRQ_ENABLE not written or not read, irq ignoring bit 2 or unmasked) were each caught. The
check of the two-cycle ERROR after por_n alone also catches control mutant 91 of the released
draw (hpor_rst_n stuck at 1 in the ERROR path), which the released bench let through.

Not covered: the two runs do not run on netlists outside the sign-off command's
gatesim item, two quadrants returning in one snapshot cannot be told apart from the pins, the
exact snapshot that sets the bit is only bounded (24 hclk cycles), and the first access when
both resets end together is left out, since which of them ends last is not defined there.

In release run r14 the ECO top's sign-off ran coverage and mutants on the patched RTL. Lines
(833 of 833) and branches (295 of 295) are all covered. The default draw caught 26 of 30
general mutants (one proved equivalent) and 20 of 20 control mutants, with two of the drawn
mutants in the new logic (bit 2 of the status clear stuck at 0 and irq_status[0] stuck at 1),
both caught. The four survivors are outside the change and are those of the released draw
under their numbers there: top mutant 0 (the readout's first in-flight tag, which the sign-off
command set aside in release 1.2's draw), 12 (the root gate's test pin), 16 (u_rst_q1's
output held released) and 28 (a queue's valid flag never reset). Two more draws on the patched
RTL (seeds 2 and 3) caught every mutant of the new logic that they drew. With seed 3 the
general draw caught 24 of 30, under the bar of 85%, where the released RTL with the released
bench catches 25 of 30 of the same draw. The difference is mutant 0, which the sign-off command
set aside there without a proof, and the draw is not the one that sign-off uses.

With the change folded into the sources, the sign-off command's bench, coverage and mutants
items on ccr_top (``--only lock,design,bench,coverage,mutants`` at commit 83b298c) passed all 11
runs and covered 833 of 833 lines and 295 of 295 branches. The default draw caught 26 of 30
general mutants (one proved equivalent) and 20 of 20 control mutants (one set aside), with the
same two mutants in the interrupt logic caught and the same four survivors as in r14. make
rtl-checks passed all 11 runs in Verilator on the same sources, and the four-state simulator
(make sim) passed all 11 on release 1.4's commit 22d28a7.
