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
       the first cycles in RUN after a restart; a second RESTART during a restart; a STOP
       during CLEAR
   * - +test=limits
     - a saturated bin with a full queue, back-to-back and one-apart hits to one word, W = 1, 63
       and 0, k = 4 reached only by an end SPAD (DR-8), k code 3, two lone events rejected at
       k = 2 (R2-2), times that wrap, BIN_SHIFT 3, ZONE_ACT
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
specification's 270 cycles of the request. In the run it is 157 cycles after the request and
19 before the STATUS read.

DR-8 at eight pairs. The first eight pairs form a ring, so SPAD 0 has SPADs 1 and 4 as its
only neighbours. In +test=limits zone 3 has SPADs 0, 1 and 4 valid at one time every cycle
with k = 4. SPAD 0 counts 4 (both neighbours in this cycle and the last), SPADs 1 and 4 count
2, so only the end SPAD is accepted. Every cycle but the code starts adds one to its bin
(64,890 in the long frame). Below 8 pairs SPAD 0 would count at most 2 and the bin would
stay empty.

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
tools/ says which simulator that is. Together the runs take about 12 s in Verilator.

Surviving mutants
-----------------

The bars are met at both levels (top: 26 of 30 general and 18 of 20 control; quadrant: 29
of 30 and 15 of 20). We read each survivor and found none that the pins can show:

* the readout's first in-flight tag, whose loss the second tag covers one cycle later;
* u_quad0's root gate test pin inverted, which keeps the clock running in STOP and changes
  only power;
* a quadrant reset synchronizer stuck released, a queue, cfg_acc_q or valid_2 without
  reset: the RESET state clocks seven cycles with accumulation off, which drains the
  pipeline, and CLEAR then rewrites every word;
* the controller's step counter bits, which change STOP from 2 to 6 cycles or RESET from 7
  to 5, below what STATUS polling (about every 11 cycles) resolves;
* idle port A reads, pair-1 dump reads that also re-read and re-clear words of zones 0 and 1
  already cleared in the same slot, and CLEAR running one or two cycles into RUN over words
  0 to 3 before any update reaches the SRAM.

The exact first cycle in RUN and the two- and seven-cycle STATUS durations cannot be
checked from the pins; the probe zone in +test=control bounds the first cycle instead.
