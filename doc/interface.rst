Firebrick-CCR interface
=======================

Firebrick-CCR takes 128 event channels from the TDC front end, accepts the events that
coincide with their neighbours, histograms the accepted arrival times in 16 zones and
streams the histograms out at the end of each frame. This note gives what is seen at the
ports and registers, fully enough to verify the block from. The structure behind it is in
the implementation plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - use
   * - clk_core
     - 133.33 MHz (7.5 ns)
     - events, histograms, frame sequencer, dump engine, FIFO write side
   * - hclk
     - 50 MHz (20 ns), asynchronous
     - AHB-Lite slave and its registers
   * - clk_rd
     - 100 MHz (10 ns), asynchronous
     - readout stream, FIFO read side
   * - por_n
     - asynchronous, active low
     - power-on reset of every domain
   * - hresetn
     - active low, asserted asynchronously, released on an hclk edge as AHB-Lite prescribes
     - bus reset of the slave, its software-visible registers and irq

Each of the seven clock domains (clk_core, the four quadrant clocks, hclk, clk_rd) releases
por_n through a reset synchronizer of its own, two flops deep. por_n must be held low for
at least 60 ns (three hclk cycles) with every clock running; a shorter pulse clears the
flops but is not guaranteed to restart every handshake. hresetn must be held low for at
least two hclk cycles.

In shift mode (scan_mode = 1) clk_core runs at 25 MHz, every quadrant clock is forced on,
every reset synchronizer output is held deasserted, and clk_core also clocks the hclk and
clk_rd registers, so that every scan chain shifts on the clk_core pin. por_n and hresetn must
be held high through shift and capture, because the slave's bus-state flops take hresetn
directly and the synchronizers' own flops take por_n.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ev_valid
     - in
     - 128
     - clk_core
     - event valid, one bit a channel
   * - ev_time
     - in
     - 1536
     - clk_core
     - arrival time of channel c at [12c+11:12c], 62.5 ps a count, from the last code start
   * - ev_code_start
     - in
     - 1
     - clk_core
     - the cycle that carries it starts a code period
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hrdata[31:0], hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - rdo_data
     - out
     - 64
     - clk_rd
     - stream data
   * - rdo_valid, rdo_last
     - out
     - 1
     - clk_rd
     - stream valid and last beat of a dump
   * - rdo_ready
     - in
     - 1
     - clk_rd
     - stream ready
   * - scan_en, scan_mode
     - in
     - 1
     - clk_core
     - scan shift enable and test mode; both 0 in function
   * - scan_in, scan_out
     - in, out
     - 20
     - clk_core
     - scan chains; scan_out is 0 in function

Channel c belongs to quadrant c/32 and zone c/8 (zone z of the block is zone z%4 of
quadrant z/4), and is SPAD s = c%8 of its zone, at row s/4 and column s%4 of the zone's
2 x 4 array.

Event acceptance
----------------

An event is at the pins in cycle t when ev_valid[c] is 1 at the clk_core edge that ends
cycle t. For SPAD s of a zone with window W and threshold k, the neighbour count of its
event in cycle t is

* one for each neighbour n whose event of cycle t is valid with \|T(s,t) - T(n,t)\| <= W,
* plus one for each neighbour n whose event of cycle t-1 is valid with
  \|T(s,t) - T(n,t-1)\| <= W, except in a cycle that carries ev_code_start.

The event itself is not counted. The event is accepted when it is valid, its count is at
least k, the frame is accumulating in cycle t and the event's quadrant is in RUN in
cycle t. Times are compared as unsigned 12-bit numbers.

The neighbours of a SPAD are given by the first NEIGHBOR_PAIRS entries (a build parameter,
6 to 16, set to 8) of this list of SPAD pairs:

.. list-table::
   :header-rows: 1

   * - entries
     - pairs
   * - 1 to 6 (rows)
     - 0-1, 1-2, 2-3, 4-5, 5-6, 6-7
   * - 7 to 10 (columns, end columns first)
     - 0-4, 3-7, 1-5, 2-6
   * - 11 to 16 (diagonals)
     - 0-5, 1-4, 1-6, 2-5, 2-7, 3-6

From 8 pairs up every SPAD has at least two neighbours, so a count of 4 can be reached. With
6 or 7 pairs an end SPAD (0, 3, 4 or 7) has one neighbour and reaches at most 2, and the
rate table must then not use k above 2.

At 8 pairs the pairs form a ring (0-1-2-3-7-6-5-4-0), so every SPAD has exactly two
neighbours and a count of 0 to 4. This cycle contributes at most 2 and the cycle before at
most 2, which gives each k the following reach when ZONE_CFG and RATE_LVL are programmed:

.. list-table::
   :header-rows: 1

   * - k
     - counts accepted
     - neighbour events needed within W
   * - 2
     - 2, 3, 4
     - any two, of this cycle or the cycle before
   * - 3
     - 3, 4
     - both neighbours in one of the two cycles and one of them in the other
   * - 4
     - 4
     - both neighbours in this cycle and in the cycle before

k = 3 and k = 4 therefore accept nothing in a cycle that carries ev_code_start, nor from a
burst with nothing in the cycle before. For example, when all eight SPADs of a zone fire
once within 1 LSB with W = 4 and nothing in the cycle before, every count is 2. k = 2 then
accepts all eight (four enter the queue and four are drops), and k = 3 or 4 accepts none.

Histograms
----------

Every zone has a histogram of 512 bins of 16 bits. An accepted event with time T goes to
bin (T >> BIN_SHIFT) mod 512. Bins saturate at 0xFFFF. Each zone takes the accepted events
of a cycle into a queue of four entries, after that cycle's update has left it, in SPAD
order while there is room; the rest are counted as drops. The queue issues one update a
cycle, so the occupancy after cycle t is min(4, max(0, occ(t-1) - 1) + accepted(t)) and
the drops of cycle t are the excess over 4. Every entry in the queue is counted, also when
the frame ends before it leaves. Updates to one bin, back to back or in any other pattern,
all count; the order of updates is free, since the result does not depend on it.

Each zone also counts, over the accumulating cycles of a frame, its singles (valid events,
accepted or not) and its drops, in 32-bit counters that wrap. They are cleared when a frame
starts.

Frames
------

With ENABLE set, the frame sequencer waits for a code start, and frame 0 begins in that
cycle. A frame accumulates for FRAME_CODES code periods: the cycle that carries the
FRAME_CODES-th code start after the frame's first is the first cycle of the readout gap and
is not accumulated. The gap lasts GAP_CODES code periods, and the next frame begins in the
cycle that carries the GAP_CODES-th code start after the gap's first cycle, if the dump of the
frame before is complete. If it
is not (the stream stalled), the next frame begins at the first code start after the dump
completes, and OVERRUN is set. An overrun is raised only when a next frame is due, so not
after ENABLE has been cleared, and a commit that arrives during the wait takes effect at the
delayed frame start. With ENABLE cleared, the frame in progress finishes, its dump
runs, and no new frame begins. When ENABLE is committed again, the next frame begins at the
first code start after any dump still running has completed, and frame numbers go on
counting from where they stopped.

At the end of each frame the background-rate estimator reads each zone's singles and drops
and, with EST_EN set, chooses the W and k of that zone for the next frame: level L is the
number of the three thresholds RATE_THR0 to RATE_THR2 that the singles count exceeds, and
is 3 whenever the drops exceed DROP_THR; the zone then takes the W and k of RATE_LVL[L].
A zone whose quadrant was outside RUN in any cycle from F-1 (Readout stream) to the end of
the status read keeps its W and k, and its counts are not used. Counted as F is, with E the
cycle in which the frame sequencer ends the frame, the status read begins in cycle E+13 and
takes the quadrants' states up to cycle E+48, so the window is F-1 to E+48.
The estimator reads the zones' counters in turn over each quadrant's serial status bus.

Readout stream
--------------

The dump of a frame starts 16 clk_core cycles after the frame's end, once the queues have
drained, and is complete when its status beat has been written into the readout FIFO.
FRAME_NUM then counts up, and the next frame may begin while up to 256 beats are still in
the FIFO. The status beat carries the number of its own frame. It reads and clears every histogram and
sends 2,049 beats: 2,048 data beats and one status beat with rdo_last set. The data beats
go in the order quadrant 0 to 3, then zone pair (zones 0 and 1 of the quadrant, then 2 and
3), then word 0 to 255. A beat holds word w of both zones of the pair:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - bin 2w of the even zone
   * - [31:16]
     - bin 2w+1 of the even zone
   * - [47:32]
     - bin 2w of the odd zone
   * - [63:48]
     - bin 2w+1 of the odd zone

The status beat holds these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - frame number
   * - [19:16]
     - NOT_READ, quadrant q at bit 16+q
   * - [20]
     - this dump's overrun
   * - [24:21]
     - PARTIAL, quadrant q at bit 21+q (release 1.5; zero in releases 1.0 to 1.4)
   * - [63:25]
     - zero

A quadrant that is not in RUN when its 512-beat slot starts, or that leaves RUN during the
slot, sends zero data for the rest of the slot and has its NOT_READ flag set. The length of a
dump is always 2,049 beats. Each histogram word is cleared once it has been read, so the next
frame starts from zero.

PARTIAL marks a histogram that misses counts of its frame before its slot opens. We count in
clk_core cycles. F is the cycle in which the frame sequencer starts the frame, so
ccr_ctrl's accumulating register reads 1 from F+1. S_q is the cycle in which quadrant q's
slot opens: the first cycle of the frame's dump in which the readout is busy (dump_busy) and
its beat counter has reached 512·q, which for quadrant 0 is the cycle after dump_start.
PARTIAL[q] is 1 when the state of quadrant q (QUAD_STATE) is other than RUN in at least one
cycle t with F-1 <= t <= S_q-1. Cycle F-1 counts because the state in it gates the frame's
first accumulating cycle, since ccr_ctrl registers RUN one cycle late into cfg_acc and
quad_outside. So:

* a STOP or RESTART anywhere from the frame's start, its last accumulating cycle included,
  to the cycle before the slot opens sets PARTIAL;
* a RESTART after the frame's end whose CLEAR zeroes the histogram before the slot opens sets
  PARTIAL (up to about 1,600 cycles after the frame's end for quadrant 3);
* a STOP or RESTART that begins at or after S_q does not set it, and NOT_READ covers the slot
  by its own rule from S_q on;
* the next frame's states never reach this beat, since the next frame starts only after the
  beat has been written.

PARTIAL and NOT_READ together flag every slot whose data misses counts of its frame. Neither
depends on EST_EN or the estimator.

The stream follows the valid/ready rule: a beat moves on a clk_rd edge where rdo_valid and
rdo_ready are both 1, and rdo_valid, rdo_data and rdo_last hold while rdo_valid is 1 and
rdo_ready is 0. With rdo_ready held at 1 the stream moves a beat every clk_rd cycle, and the last beat of
a dump is accepted within 2,100 clk_rd cycles of the frame's end. rdo_valid is 0 while the
clk_rd domain is in reset.

Quadrant control
----------------

Each quadrant is in one of four states: RUN, STOP (clock off), RESET and CLEAR. After
power-on reset every quadrant goes through RESET and CLEAR to RUN within 270 clk_core cycles
of por_n's release (139 cycles in this design). A STOP command takes the
quadrant from any state to STOP, and it stays there until a RESTART, also when the STOP
arrives during the RESET or CLEAR that follows power-on reset. A RESTART command takes it from any state through STOP,
RESET and CLEAR to RUN, and a quadrant in RUN accepts events again within 270 clk_core
cycles of the end of the AHB write that requested it. CLEAR zeroes the quadrant's four
histograms. A stopped quadrant ignores events and is not read. A RESTART that arrives
while an earlier restart of the same quadrant is still in STOP, RESET or CLEAR is merged
with it and does not extend it, since the clear that follows serves both. The RESET and CLEAR
after power-on reset count as such a restart.

Registers
---------

All registers are 32 bits wide, at word addresses. Transfers of another size get an ERROR
response. Reads of unmapped addresses return 0 and writes to them or to read-only
registers are ignored, both with OKAY. QCMD and COMMIT read as 0. Reserved bits read as 0,
and writes to them are ignored. Fields marked "committed" are held in shadow
registers and reach the clk_core side only when COMMIT is written.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x0CC2_0002 (release 1.5; releases 1.0 to 1.4 read 0x0CC2_0001)
   * - 0x004
     - CTRL
     - RW, committed
     - [0] ENABLE, [1] EST_EN, reset 0
   * - 0x008
     - FRAME
     - RW, committed
     - [15:0] FRAME_CODES (0 counts as 1), [23:16] GAP_CODES (0 counts as 1); reset 16 and 4
   * - 0x00C
     - HIST
     - RW, committed
     - [1:0] BIN_SHIFT, reset 0
   * - 0x010
     - COMMIT
     - WO
     - [0] 1 sends every committed field to the clk_core side
   * - 0x014
     - QCMD
     - WO
     - two bits for quadrant q at [2q+1:2q]: bit 2q STOP, bit 2q+1 RESTART
   * - 0x018
     - STATUS
     - RO
     - [4q+1:4q] state of quadrant q (0 RUN, 1 STOP, 2 RESET, 3 CLEAR), [16] frame accumulating, [17] OVERRUN (sticky)
   * - 0x01C
     - FRAME_NUM
     - RO
     - [15:0] number of dumps completed since power-on reset
   * - 0x020
     - IRQ_STATUS
     - RW1C
     - [0] FRAME_DONE, [1] OVERRUN, [2] RESTART_DONE (release 1.3); writing 1 clears the bit and, for [1], STATUS.OVERRUN
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [0] FRAME_DONE, [1] OVERRUN, [2] RESTART_DONE (release 1.3); irq is the OR of the enabled status bits
   * - 0x040 + 4z
     - ZONE_CFG[z], z = 0 to 15
     - RW, committed
     - [5:0] W (0 counts as 1), [9:8] k - 2 (3 counts as k = 4); reset W = 8, k = 2
   * - 0x080 + 4l
     - RATE_LVL[l], l = 0 to 3
     - RW, committed
     - [5:0] W, [9:8] k - 2, as ZONE_CFG; reset W = 8, k = 2
   * - 0x090 + 4i
     - RATE_THR[i], i = 0 to 2
     - RW, committed
     - [31:0] singles threshold of level i + 1; reset 0xFFFF_FFFF
   * - 0x09C
     - DROP_THR
     - RW, committed
     - [31:0] drops threshold for level 3; reset 0xFFFF_FFFF
   * - 0x0C0 + 4z
     - ZONE_ACT[z]
     - RO
     - W and k in use in zone z, laid out as ZONE_CFG; a W of 0 reads as 1, and a k code of 3 reads as 3 and counts as k = 4

STATUS, FRAME_NUM and ZONE_ACT are copied from the clk_core side continuously, so they lag
it. A read whose address phase starts 8 hclk cycles plus 4 clk_core cycles or more after the
clk_core edge that changes a value (190 ns at 133 MHz) shows the new value. Until the first
copy after power-on reset has arrived they read the clk_core side's reset values: RESET in
every quadrant, frame number 0, frame not accumulating, and W = 8 and k = 2 in every zone
(ZONE_ACT reads 0x008). So from the first read that ends OKAY after por_n, STATUS shows each
quadrant in RESET, then CLEAR, then RUN. During a restart STATUS shows STOP for two cycles and
RESET for seven (four with the reset asserted and three for its release). FRAME_DONE is set
when FRAME_NUM changes, and OVERRUN when the clk_core side reports an overrun. When a
hardware set and a write of 1 to clear meet in one cycle, the set wins. irq is driven from
a register one hclk cycle after IRQ_STATUS. STATUS.OVERRUN is software-visible state and is
reset by hresetn as well as por_n. The committed fields are read back as written, and the
substitutions (W = 0 as 1, k code 3 as 4) apply where they are used.

Restart done
------------

RESTART_DONE (IRQ_STATUS[2] and IRQ_ENABLE[2]) was added in release 1.3. Releases 1.0 to 1.2
read both bits as 0. It tells firmware that a quadrant is back in RUN after a restart, so
that it does not have to poll STATUS.

* RESTART_DONE is set, as FRAME_DONE is, by a status snapshot that shows a quadrant in RUN
  which the previous snapshot showed in STOP, RESET or CLEAR. It is one bit
  for the four quadrants, and STATUS tells which quadrants are in RUN.
* The previous state of each quadrant is kept in a flag that por_n alone resets (to not
  RUN) and that follows the snapshots only while the registers' synchronized reset is
  released. After por_n every quadrant goes through RESET and CLEAR to RUN, so the first
  snapshot that shows a quadrant in RUN after both resets are released sets RESTART_DONE,
  whichever reset is released last.
* A restart keeps its quadrant out of RUN for over 0.9 us, and the snapshot lags the
  clk_core side by at most 8 hclk cycles plus 4 clk_core cycles, so every restart is seen. The testbench allows 24
  hclk cycles from the STATUS read that first shows the quadrant back in RUN to the set. A STOP alone
  never sets the bit. Restarts that are merged into one set it once, and restarts of two
  quadrants whose returns are seen in one snapshot set it once.
* hresetn alone never sets RESTART_DONE, and it clears the bit with the other
  software-visible registers.
* irq follows IRQ_STATUS and IRQ_ENABLE one hclk cycle after either changes, so it also
  follows a write of IRQ_ENABLE one cycle after the register takes it.
* Leaving and returning to RUN are counted as the snapshots show them, not as the quadrant
  makes them, so a restart whose leaving RUN no snapshot shows before hresetn falls, and which
  returns while hresetn is held, is not reported.
* FRAME_DONE is made differently across hresetn: the frame number that it compares with follows
  the snapshots while hresetn is held, so a dump that completes while hresetn is held never
  sets FRAME_DONE.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - por_n and hresetn released together
     - set once the quadrants reach RUN after power-on
   * - hresetn released after the quadrants reach RUN (for example 2 us after por_n)
     - set by the first snapshot after the registers' reset ends
   * - hresetn pulsed while every quadrant stays in RUN
     - not set
   * - a restart that a snapshot shows out of RUN before an hresetn pulse, and that returns
       during the pulse or after it
     - set by the first snapshot after the registers' reset ends
   * - a restart that leaves RUN and returns entirely while hresetn is held
     - not reported
   * - a hardware set and a write of 1 to IRQ_STATUS[2] in one cycle
     - the set wins, as for the other two bits

Commands and commits
--------------------

A write of QCMD or COMMIT is captured at the end of its data phase, crosses to clk_core
as one coded command with held data, and is acknowledged back. A second write of the same
register while the first is not yet acknowledged gets wait states until it is, at most ten
hclk cycles, so commands to the quadrants take effect one at a time and in the order
written, and the latest command wins. No write is captured while one of the same register
is staged or unacknowledged. A QCMD write with both bits of a quadrant set is a RESTART.

A command reaches the clk_core side between 5 hclk cycles plus 2 clk_core cycles and 5 hclk
cycles plus 4 clk_core cycles after the end of its write's data phase: five hclk cycles of
staging, then the two-flop synchronizer. A committed configuration takes effect at the next
frame start, or at once while no frame is running (ENABLE clear, or before frame 0). A frame
start before that window uses the configuration from before the commit, and one after it the
new one, always whole. A COMMIT write that ends 5 hclk cycles plus 5 clk_core cycles or more
before the clk_core edge that takes the frame's code start from the pins (137.5 ns, about 18
clk_core cycles at 133 MHz) is used by that frame, and one that ends 5 hclk cycles plus 3
clk_core cycles or less before it (122.5 ns) is not. A commit during a frame or its gap takes
effect whole at the code start where the next frame would begin, also when it clears ENABLE,
and the finishing frame keeps its W, k and BIN_SHIFT. At a frame start that has both a
committed configuration and the estimator's choice, the committed ZONE_CFG values are used for
every zone, and the estimator chooses again at the end of that frame.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - updates to one word or one bin in consecutive cycles, or two cycles apart
     - every update counts
   * - STOP and RESTART for one quadrant in one write
     - RESTART
   * - STOP, then RESTART of one quadrant in consecutive writes
     - the second write waits for the first's acknowledge; the quadrant restarts
   * - RESTART while the quadrant's dump slot is running
     - the rest of the slot is zero and the quadrant's flag is set; the restart does not wait
   * - RESTART in the readout gap
     - served at once; the quadrant is in RUN before the gap ends when the request comes at least 200 cycles before that
   * - COMMIT during a frame
     - takes effect at the next frame start
   * - ZONE_CFG committed while EST_EN is set
     - the committed values are used for the next frame; the estimator sets the one after
   * - a quadrant stopped or restarted in a frame
     - its zones keep W and k for the next frame
   * - the dump not finished when the gap ends
     - the next frame waits for it; OVERRUN and the status beat's overrun bit are set
   * - a transfer while power-on reset holds the registers (por_n low, or its hclk synchronizer not yet released)
     - ERROR response in two cycles; a write has no effect
   * - a transfer in the first hclk cycles after hresetn rises, while the registers' synchronized reset is still on
     - wait states until it ends, then the transfer completes normally
   * - hresetn low
     - hreadyout is 1; no transfer is taken
   * - por_n asserted while a transfer is in wait states
     - the transfer ends with ERROR and has no effect
   * - por_n asserted in the last cycle of a data phase (hreadyout already 1)
     - the transfer ends OKAY and has no effect
   * - hresetn asserted while a second QCMD or COMMIT write waits for the first
     - the first is sent with its own data if it was captured more than three hclk cycles
       before hresetn fell, and the waiting write makes no command
   * - reads of STATUS, FRAME_NUM or ZONE_ACT in the first hclk cycles after por_n
     - the clk_core side's reset values until its first copy arrives (Registers)
   * - a QCMD write of all zeros, or a COMMIT write with bit 0 clear
     - the QCMD write crosses and changes nothing, and a COMMIT with bit 0 clear does nothing; both wait while an earlier one is in flight

Resets alone
------------

* por_n resets every domain. All quadrants then go through RESET and CLEAR to RUN, every
  register returns to its reset value, and no frame runs until ENABLE is committed.
* hresetn alone resets the slave's bus state, the software-visible registers (to their
  reset values) and irq. It does not reset the hclk ends of the crossings, so it makes no
  command or commit on the clk_core side, and it leaves the frame sequencer, the quadrants
  and the stream running with the configuration last committed. A command or commit
  captured in the data phase is sent if, and only if, hresetn stays high for the three hclk
  cycles after it, so an hresetn assertion that cuts into a write never makes a command.
* A quadrant reset (the RESET state of a restart) resets only that quadrant. The other
  quadrants' histograms and counts are unchanged.

Physical form of the 2x2 derivative (release 1.6)
-------------------------------------------------

Release 1.6 is a second physical form of the same block, for a sensor of the family whose
TDC front end is split into a north half (channels 0 to 63) and a south half (64 to 127), with
the MCU fabric to the west and the readout neighbour to the east. Everything above this section
holds for it unchanged: function, ports, registers, ID (0x0CC2_0002, as release 1.5), clocks,
modes, resets and the interface budgets. Software cannot tell the two forms apart. This section
takes the place of the requirements' Physical paragraph for the derivative only; every other
target of the requirements holds for it, at both speed grades.

* Outline: a near-square rectangle of 3,101.28 x 2,373.84 um (7,361,943 um2), under the
  derivative's ceiling of 7,440,000 um2.
* Partitions: the four quadrants, release 1.4's ccr_quadrant unchanged, in two rows of two.
  u_quad0 (channels 0 to 31) and u_quad1 (32 to 63) form the north row, as laid out (R0), with
  events, gclk and rst_n on their north edges. u_quad2 (64 to 95) and u_quad3 (96 to 127) form
  the south row, mirrored about the x axis (MX), so that their events, gclk and rst_n face the
  south edge and their dump, configuration, status, control and scan pins face north.
* Channels: the space between the west and east quadrant of each row is a channel, at most
  40 um wide (30.24 um in both rows).
* Bands: 30.24 um along the north edge above the north row and along the south edge below the
  south row, holding each row's root clock gates and gclk_q reset synchronizers.
* Middle strip: the region between the two rows, 92 rows (347.76 um) deep, is the top's
  placement region. It holds every shared unit (bus slave, controller, crossings, rate
  estimator, readout), the two FIFO SRAMs, the hclk and clk_rd trees and the top's spare cells.
  It lies between partitions one above the other, not side by side, and is no channel.
* Pins: ev_valid and ev_time of channels 0 to 63 on the north edge above u_quad0 and u_quad1,
  and of channels 64 to 127 on the south edge below u_quad2 and u_quad3, each in channel order
  west to east, straight above or below the quadrant pin that they feed; clk_core and
  ev_code_start at the north edge's centre; AHB-Lite, hclk, por_n, hresetn, irq, scan_mode,
  scan_en and the scan pins of the west quadrants and of chains 16 and 18 on the west edge,
  within the strip's height; rdo_*, clk_rd and the scan pins of the east quadrants and of
  chains 17 and 19 on the east edge, within the strip's height.
* Supply: TopMetal2 straps across the die carry the chip's supply, as in release 1.4. Over each
  quadrant they land on its TopMetal1 supply pins at the points of release 1.4's top, in the
  quadrant's own frame, in both rows.
* Routing layers, clock limits and interface budgets as for release 1.4's top. The event
  budget counts from the front end's insertion (5.1 ns) for both front-end halves.
