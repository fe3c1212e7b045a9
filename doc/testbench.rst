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

Release 1.5 partial flags
-------------------------

Release 1.5 sets PARTIAL in the status beat, bit 21+q for quadrant q, and ID reads 0x0CC2_0002.
rtl/, tb/, tests/cases and the model stay as release 1.4 has them, and the change is a patch
set in eco/partial_flags that ``make eco2-source`` applies in build/eco/partial_flags
(rtl.patch, then model.patch, tb.patch and cases.patch). The ECO top's design file
(designs/ccr_top_eco2.json, from ``make grade-designs``) runs the eleven released runs and
+test=partial on the patched bench and cases.

PARTIAL[q] is set when quadrant q is outside RUN in any clk_core cycle from the one before the
sequencer's frame_start to the one before its slot opens. Slot q opens in the first dump cycle
with dump_busy set and the readout's beat counter at 512q or more. In the steps of the event
pins this span starts with the frame's first accumulating step, and slot 0 opens 15 steps after
the first gap step. The not-read flags keep their rules.

Replaced checks
~~~~~~~~~~~~~~~

The patched bench keeps every check of the locked one but these two, each with its reason
beside it in the code:

.. list-table::
   :header-rows: 1
   :widths: 24 24 24 28

   * - check
     - locked bench
     - patched bench
     - reason
   * - status beat upper bits
     - [63:21] zero
     - [63:25] zero
     - [24:21] carry PARTIAL
   * - ID
     - 0x0CC2_0001, after each reset, in the register check and after a write to ID
     - 0x0CC2_0002 in the same three reads
     - the release's ID

The locked bench and cases were run once on the patched RTL (``make -f tests/partial_flags.mk
eco2-locked-bench`` after ``make eco2-source``, at the merge of main's 4d053b9). Only the two
replaced checks fail. The locked bench stops a run at its 20th error, so the two resets runs and
the sweep were judged only up to there:

.. code-block:: text

   run                                              upper bits   ID  other
   +test=workload                                            4    1      0
   +test=resets +seed=1 +verilator+rand+reset+2              2   18      0 stopped at 20 errors
   +test=resets +seed=2 +verilator+rand+reset+2              2   18      0 stopped at 20 errors
   +test=review                                              4    1      0
   +test=limits                                              0    1      0
   +test=stream                                              0    2      0
   +test=ahb                                                 0    6      0
   +test=control                                             4    1      0
   +test=sweep                                              19    1      0 stopped at 20 errors
   +test=restart_irq                                         1    1      0
   +test=restart_resets +verilator+rand+reset+2              1    4      0
   locked bench: only the two replaced checks fail

The judge of these logs (tests/locked_failures.py) has a selftest on four sets of logs, which
``make -f tests/partial_flags.mk eco2-locked-selftest`` runs. It accepts the replaced checks
failing alone, and refuses another failure, a run with no closing line and logs in which a
replaced check never fails (the released RTL's).

Expected PARTIAL
~~~~~~~~~~~~~~~~

The model steps PARTIAL with the rest of the frame (PartialFlags, one step a cycle). It opens
slot 0 by itself and takes the later slots' openings from its caller, because they hang on the
FIFO and the stream. Eight self-tests cover both edges of the span, a restart whose CLEAR ends
before its slot, the next frame, the overrun's wait, EST_EN and a random check against the rule,
and one of them runs the others on six wrong models (the opening cycle counted, the first step
missed, a flag cleared at its opening, one flag for all quadrants, slot 0 a cycle early or late),
each of which must fail them.

The pins do not show the cycle in which a command takes a quadrant out of RUN, nor when slots 2
and 3 open, so the generator works with bounds:

* A QCMD write from a free bus takes its quadrants out of RUN 22 to 24 cycles after the step of
  its operation, by the phase of hclk, and a restart has them back in RUN 139 cycles later
  (STOP 2, RESET 7, CLEAR 130). Merged restarts, a STOP in CLEAR and the hresetn and
  restart-done operations keep the classes' wider windows.
* Slot 0 opens 15 steps after the frame end and slot 1 512 steps later while the stream keeps
  up. The later slots get bounds from the generator's model of the stream with 4 steps of
  margin.
* PARTIAL is stepped twice, with each quadrant outside RUN only where it surely is and the slots
  opening early, and outside wherever it may be with the slots late. Where the two agree the
  frame word carries the value ([53:50]). Where they differ the quadrant is open ([57:54]).
* For an open quadrant that a single timed QCMD decides, the generator writes an edge operation
  ahead of that QCMD with the model's PARTIAL for each of the 22 to 24 cycles, and marks it in
  [61:58]. The bench picks the value from the step at the end of the write, after which the
  quadrant leaves RUN 18 cycles later at the default hclk phase (157 to RUN in the control run's
  probes, less 139). An edge outside 22 to 24 cycles, or one whose QCMD never runs, fails the run.

The bounds and the 15 and 512 steps were measured on release 1.4's RTL, with a scratch wrapper
that logged the controller's state, frame_start, dump_busy and the beat counter. On those logs
the generator's fixed values agreed with the rule in every frame of the eleven released runs.
The new values change only the frame words of the eight runs with a flag set and, in the sweep,
add the edge operations of its two open frames. No other schedule and no expected beat of a
released run changes.

Checks inside the RTL
~~~~~~~~~~~~~~~~~~~~~

The patch also adds PARTIAL to tests/ccr_rtl_tb.sv. The model cannot run inside a simulation,
so the wrapper evaluates the same rule on the RTL's own quad_run, u_ctrl.frame_start, dump_busy
and u_readout.beat, which gives it every slot's opening as the readout sees it, and compares
every status beat at the pins exactly. The partial run
must reach both sides of every edge in every quadrant, and a side it misses fails the run.
``make -f tests/partial_flags.mk eco2-rtl-checks`` runs all twelve runs of the ECO design file
this way. ``eco2-rtl-checks-selftest`` plays the partial run on the workload's schedule, which
misses all 16 edges and must fail on exactly those.

.. list-table::
   :header-rows: 1

   * - edge, partial run
     - u_quad0
     - u_quad1
     - u_quad2
     - u_quad3
   * - left RUN a cycle before its slot opened (set)
     - 2
     - 2
     - 2
     - 2
   * - left RUN in the cycle its slot opened (clear)
     - 2
     - 2
     - 2
     - 2
   * - back in RUN a cycle before frame_start (clear)
     - 2
     - 1
     - 2
     - 1
   * - back in RUN at frame_start (set)
     - 1
     - 2
     - 1
     - 2

How far the pins fix PARTIAL, from the same runs:

.. list-table::
   :header-rows: 1

   * - run
     - quadrant flags
     - fixed by the bounds
     - decided by their QCMD
     - open at the pins
   * - +test=partial
     - 128
     - 88
     - 28
     - 12
   * - +test=sweep
     - 604
     - 602
     - 2
     - 0
   * - the other ten
     - 244
     - 244
     - 0
     - 0

The twelve open flags in the partial run are the aims at the openings of slots 2 and 3.

The partial run
~~~~~~~~~~~~~~~

+test=partial has 29 frames of 4 codes of 61 cycles with a gap of 49 codes, then three frames
with codes of 256 cycles for the overrun. The period of the first is 1 modulo 8 cycles, so
commands aimed at one edge land on both sides of it over the frames. Each command is aimed at
the cycle in which its quadrant leaves RUN, or returns to RUN for the start edges, and its QCMD
operation is placed 23 cycles earlier.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - PARTIAL of its frame
   * - restart of each quadrant leaving RUN 2 cycles before and after the frame end and 13
       cycles after it
     - set, u_quad0 included, whose slot opens 15 cycles after the end
   * - restart of each quadrant leaving RUN 300 cycles after the frame end
     - clear for u_quad0, whose slot has opened, and set for the others, whose CLEAR ends
       before their slots open (release 1.4 sent zeros with no flag there)
   * - restart 150 cycles before each quadrant's slot opens
     - set
   * - restarts aimed at the cycle before and the cycle of each slot's opening, three frames
       each
     - set before, clear from the opening on, and the not-read flag set either way
   * - restart after each slot has closed
     - clear in this frame and the next
   * - restarts aimed to return to RUN in the cycle before and the cycle of frame_start, two
       frames each
     - clear and set for the new frame
   * - restart of u_quad1 and u_quad3 spanning a frame start
     - set for the new frame only
   * - STOP of u_quad1 in the frame's first accumulating cycle, of u_quad2 in its last
     - set, and not-read set
   * - u_quad3 stopped for a whole frame
     - set, and not-read set
   * - u_quad1 and u_quad2 restarted in one write 300 cycles after the frame end
     - set for both
   * - ENABLE cleared mid-frame with u_quad2 restarted 13 cycles after its end
     - set, and the next frame, enabled again from idle, clear
   * - a dump stalled past the gap, u_quad0 stopped and restarted in the wait after its slot
       closed
     - clear for both frames
   * - ID read
     - 0x0CC2_0002

The run takes about 110,000 clk_core cycles, 2 s in Verilator and 3 s in the four-state
simulator. It runs with the default +seed only, because the 18 cycles from the end of a QCMD
write hold for that hclk phase.

Seen failing
~~~~~~~~~~~~

* The patched bench on release 1.4's RTL fails every run on the ID read, and every run with a
  flag set also on PARTIAL, at the pins and inside the RTL (for example ``frame 0: u_quad3
  PARTIAL 0, expected 1`` and ``frame 0: PARTIAL 0000 at the pins, 1000 inside the RTL`` in
  +test=restart_irq).
* Faults made by hand in the patched RTL (tests/partial_mutants.txt), each built and run on all
  twelve runs with the checks inside the RTL by ``make -f tests/partial_flags.mk
  eco2-hand-mutants``, which fails when a fault is not caught where the list says. A run counts
  at the pins when the pin bench itself fails it. Before the edge operations the pins missed the
  last cycle before the opening and slot 0 a cycle late, which only the checks inside the RTL
  caught. The list first held twelve faults of the RTL patch's three-term flag,
  quad_outside | ~quad_run_q | ~quad_run. The ECO's RTL patch takes quad_outside | ~quad_run
  (plan, Release 1.5), which was that list's fault "cycle two before the opening left out": it
  changed no output, since every span outside RUN lasts at least two cycles. The list now holds
  the eleven others, written against the two-term form, and all eleven were caught where it
  says on the final RTL patch (commit 89f1d8a's patch set):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - fault
     - runs failing at the pins
     - runs failing inside the RTL
     - caught
   * - last cycle before the opening left out
     - 1
     - 1
     - yes
   * - all but the last cycle left out (the controller's record dropped)
     - 9
     - 9
     - yes
   * - slot 1 opens at beat 1024
     - 2
     - 2
     - yes
   * - slot 2 opens at beat 1536
     - 1
     - 2
     - yes
   * - slot 3 opens at beat 2048
     - 1
     - 2
     - yes
   * - slot 0 opens a cycle late
     - 2
     - 2
     - yes
   * - PARTIAL put into the beat before the status beat
     - 10
     - 9
     - yes
   * - PARTIAL bits in reverse order
     - 9
     - 9
     - yes
   * - flags not held once their slot has opened
     - 5
     - 5
     - yes
   * - the controller's outside-RUN record not restarted at frame_start
     - 12
     - 12
     - yes
   * - ID 0x0CC2_0003
     - 12
     - 0
     - yes

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

On the final RTL patch (the two-term flag, commit 89f1d8a), whole sign-off run e9 of
ccr_top_eco2 passed all twelve runs, covered 842 of 842 lines and 299 of 299 branches, and
caught 27 of 30 general mutants and 20 of 20 control mutants, with the same three survivors
(top 12, 16 and 28). Its gate-level runs on the ECO netlist passed 24 of 24.


``signoff run signoff/ccr_top_eco2.toml --only lock,design,bench,coverage,mutants --out
build/signoff/eco2_bench -j 4``, at this branch's commit 1c2d267 (main's 4d053b9 with the
patches), passed all twelve runs and covered 842 of 842 lines and 299 of 299 branches of the
patched RTL. The default draw caught 27 of 30 general mutants (one proved equivalent, top
mutant 0 set aside) and 20 of 20 control mutants (one set aside). The three survivors are
release 1.4's, top 12 (the root gate's test pin), 16 (u_rst_q1's output held released) and 28
(a queue's valid flag never reset), listed with their reasons under Surviving mutants. No
mutant of the default draw lies in the new logic.

.. list-table::
   :header-rows: 1

   * - draw
     - general
     - control
     - in the new logic
   * - default
     - 27 of 30
     - 20 of 20
     - none drawn
   * - seed 2
     - 26 of 30
     - 19 of 20
     - none drawn
   * - seed 3
     - 25 of 30, under the bar of 85%
     - 19 of 20
     - control 90, slot 2's opening stuck at 0 in the flags' hold, caught by +test=review

The survivors of seeds 2 and 3 all lie outside the change: a zone's singles or drops counter
enable stuck (seed 2 general 8, seed 3 general 10), a dump read bit held (seed 2, 10), a
synchronizer clock or reset held (seed 2, 18; seed 3, 14 and 16), a threshold register without
its reset (seed 2, 31), a tag of the slot-loss watch inverted (seed 3, 8), a bit of the rate
table's choice stuck (seed 3, 25), the command crossing's data load inverted (seed 2 control
108) and a histogram's dump clear without its reset (seed 3 control 94). This change gives them
no better tests. Release 1.4's bench on release 1.4's RTL (``signoff run signoff/ccr_top.toml
--only lock,design,mutants --seed N``) gives the seed 2 draw the same scores and survivors. With
seed 3 it catches 24 of 30 and 19 of 20, with the same survivors and one more (u_quad3 zone 1's
SRAM read enable stuck), which the patched RTL's draw sets aside as a change of unused reads.

The four-state simulator passed all twelve runs (``make sim SIM_DESIGN=designs/ccr_top_eco2.json``,
about 37 s with 4 threads), and ``make sim`` still passes release 1.4's eleven. The checks
inside the RTL passed all twelve runs in Verilator, and both selftests passed. Sign-off's gate
runs on the ECO netlists (gatesim) were not run here.

150 MHz grade
~~~~~~~~~~~~~

In the grade's ECO design file (designs/ccr_top_eco2_150.json) every run but the workload
runs at 7.5 ns, the partial run included. The workload passes at 6.667 ns with every flag
fixed and with the checks inside the RTL. The partial run does not hold there, because its
aims are written for 7.5 ns. Its QCMDs leave RUN 25 cycles after their step, outside the cases'
22 to 24, and u_quad0's restart aimed 13 cycles after the end of frame 3 lands after slot 0
opens (``frame 3: u_quad0 PARTIAL 0, expected 1``). ``signoff run signoff/ccr_top_eco2_150.toml
--only lock,design,bench`` at commit 1c2d267 passed all twelve runs, with 2,407 updates per us
and dumps of 2,068 clk_rd cycles from the workload.

Weak points
~~~~~~~~~~~

* Sign-off's bench, its gate-level runs and its mutants see twelve flags of the partial run
  only through the not-read flag and the data, not their PARTIAL. Those are the aims at slots 2
  and 3, whose openings hang on the FIFO and are compared exactly only inside the RTL, in
  Verilator on the RTL. CI runs those checks on all twelve runs, with their selftest
  (``eco2-rtl-checks`` and ``eco2-rtl-checks-selftest``); sign-off does not.
* The bench's 18 cycles from the end of a QCMD write to the quadrant leaving RUN, and the
  generator's 22 to 24 cycles, 139 cycles, 15 steps and 512 steps were measured on the RTL. A
  design that moves them fails the pin check rather than passing it, and the checks inside the
  RTL give the exact cause.
* Which side of an edge a command lands on depends on the phase of hclk, so another +seed would
  reach other sides and could miss one, which the checks inside the RTL then report. Four sides
  of the start edge are reached once only (table above).
* The locked bench stops at 20 errors in the two resets runs and the sweep, so its comparison on
  the patched RTL covers only their first frames.
* The model opens slots 1 to 3 only where its caller names them, and without them the watch runs
  to the next frame start.
* No run sets PARTIAL through an hresetn or restart-done operation near an edge, since those keep
  the wider windows.
* The seed 3 draw falls under the general bar, on survivors outside the change, as it does for
  release 1.4's bench, and none of the extra draws' survivors has a new test.

Release 1.7 power-on reads
--------------------------

Release 1.7's patch set (notes of the patch set, Reset crossings) adds reads after power-on
reset to the patched bench. After every power-on reset of every run the bench reads back to
back from the first hclk cycle, STATUS in every other read and ZONE_ACT[z] and FRAME_NUM in turn
between. Reads that end in ERROR are allowed until the first OKAY. From then on each quadrant
must show RESET, CLEAR and RUN in that order, never STOP, with bits [31:16] and the unused state
bits 0, ZONE_ACT must read 0x008 and FRAME_NUM 0. When the first OKAY comes within 500 ns of the
release, each quadrant must be seen in RESET or CLEAR before RUN.

No run is added, since sign-off allows twelve. The reads fall in the 400 clk_core edges that the
bench already waits after a reset, so every run keeps its timing and figures. The two resets
runs check 20 more power-on resets each (por_n alone, two with hresetn), +test=ahb and
+test=stream one more each, and +test=restart_resets three more (both resets together, por_n
alone, and hresetn released 2 us after por_n). In restart_resets the poll for the first OKAY
reads STATUS instead of ID.

The hresetn skew of the QCMD and COMMIT captures cannot be shown at the pins of a zero-delay
simulation. It is covered by a proof and by a simulation that forces the skew inside the design,
both outside the bench (run record, Release 1.7 tests).
