Design review
=============

The plan was read against the requirements by reviewers who had no part in it. Each
finding below gives the failing case, its severity, the fix that the plan and the interface
note now carry, and the testbench run or flow run that covers it. Testbench runs are named
by their plusargs (see the testbench section of the README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - u_quad2 is stopped mid-frame, so gclk_q2 is off. At frame end the dump reaches its
       slot and either waits for a quadrant with no clock (deadlock) or streams 512 copies of a
       frozen register.
     - serious
     - The dump reads a quadrant only while it is in RUN. A quadrant not in RUN when its
       slot starts, or leaving RUN during it, gives zero beats for the rest of the slot and
       sets its flag in the status beat.
     - +test=review: stop u_quad2, cross a frame end, restart in the gap; stream length,
       zero beats and flags
   * - DR-2
     - A restart of u_quad0 requested 17 cycles before frame end is in CLEAR on both SRAM
       ports when the dump wants them. Waiting would delay the last beat to about 2,154
       clk_rd cycles.
     - serious
     - As DR-1. The dump never touches a quadrant that is not in RUN.
     - +test=sweep: a restart of u_quad0 in each of the last 150 cycles of a frame, every
       dump within 2,100 clk_rd cycles; assertions in ccr_hist that no SRAM port has two
       users
   * - DR-3
     - After one commit and one restart both hclk toggles are 1. hresetn alone returns them
       to 0, and clk_core sees a restart and a commit of default values.
     - serious
     - The hclk ends of every crossing are reset by por_n alone. hresetn resets only the
       bus state, the software-visible registers and irq.
     - +test=resets: hresetn alone after odd and even request counts and in each cycle of a
       commit in flight, running quadrants bit-exact
   * - DR-4
     - por_n is asserted while hresetn is high. A write to a restart register completes with
       OKAY and is lost.
     - serious
     - The response logic is reset by hresetn alone. While power-on reset holds the register
       file, a selected transfer gets the two-cycle ERROR response.
     - +test=ahb: reads and writes during por_n alone and in the first hclk cycle after its
       release
   * - DR-5
     - Measured to the first accepted event, a restart requested 100 cycles before frame
       end or in the gap takes about 2,700 cycles.
     - serious
     - restart_cycles runs from the request to RUN. Requests in the gap are served at once.
     - +test=workload: requests mid-frame, near frame end and in the gap; worst case printed
       as restart_cycles
   * - DR-6
     - A south-strip register and a quadrant register share only the pin buffer, about
       4.3 ns unshared. The 5% derates add 0.43 ns to a nominal 0.6 ns.
     - serious
     - Skew is measured at the slow corner with derates and common-path credit. The plan
       keeps the unshared latency near 3.2 ns and the nominal spread within 0.35 ns.
     - the project's clock script on the routed levels: 0.425 ns of clk_core skew with
       derates and common-path credit
   * - DR-7
     - A gclk_q synchronizer clocked at the root gate output (about 2.0 ns) releases rst_n
       into flops clocked at about 4.5 ns. Removal would need 2.9 ns of distribution delay.
     - serious
     - The synchronizers are sinks of gclk_q that the top's tree balances to the
       quadrant's leaf latency, so removal needs only the skew.
     - recovery and removal slack on every quadrant reset pin at both corners in the flat
       timing run: removal +1.009 ns (slow) and +0.342 ns (fast)
   * - DR-8
     - With 6 row pairs an end SPAD has one neighbour and cannot reach k = 4.
     - minor
     - The column pairs are listed with the end columns first, so 8 pairs form a ring.
       Below 8 pairs the rate table must not use k above 2.
     - +test=limits: k = 4 that needs an end SPAD's acceptance at NEIGHBOR_PAIRS = 8
   * - DR-9
     - Two toggles flipped by one write resolve in either order.
     - minor
     - One coded command per write crosses with held data, and RESTART wins.
     - +test=review: STOP and RESTART in one write, expecting a restart
   * - DR-10
     - Frame N's last update writes word 0x40. Frame N+1's first update hits the same word,
       matches a stale forwarding entry and writes the old count plus one.
     - minor
     - Forwarding holds only the writes of one and two cycles before, and clears enter it.
     - +test=review: last update of one frame and first of the next on one word
   * - DR-11
     - A quadrant restarted mid-frame reports partial singles, and the next frame's W and k
       differ from the model.
     - minor
     - Zones of a quadrant that was outside RUN in the frame keep their W and k.
     - +test=workload: the restarted quadrant checked bit-exact from the next frame on
   * - DR-12
     - The front end launches at 5.1 ns of insertion. With event registers at about 4 ns
       the capture window is up to 1 ns shorter than 3.9 ns.
     - minor
     - The event input delay is 3.4 ns plus 5.1 ns less the mean clk_core arrival.
     - the constraints and their derivation; setup slack on the event registers at sign-off
   * - DR-13
     - Two macros in a 1,490 um quadrant leave 84 um of gaps, about 351 tracks on Metal2 and
       Metal4, against at least 248 signals crossing the lower row.
     - minor
     - A serial status bus and a 1,520 um quadrant with about 114 um of gaps.
     - the quadrant's global-route congestion map and overflow at the first placed run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - clk_rd has only a latency ceiling. If our tree lands at 1.5 ns, rdo_data changes
       about 2.0 ns after the edge while the neighbour captures at 2.7 ns, a hold miss that a
       minimum output delay of 0 does not show. rdo_ready loses the same difference.
     - serious
     - The rdo_* output minimum delay is the mean clk_rd arrival less 2.7 ns, and the
       rdo_ready maximum input delay is 4.0 ns plus 2.7 ns less the mean arrival, as for the
       events.
     - the constraints; output hold and rdo_ready setup at sign-off
   * - R2-2
     - The plan counted the event itself. With k = 2 and W = 20, two lone events at 100 and
       110 would each count 2 and be accepted, although each has one neighbour event.
     - serious
     - The count is taken over neighbours' events only, in the RTL, the model and the
       interface note. With 6 or 7 pairs an end SPAD reaches at most 2.
     - model self-test; +test=limits (two lone events rejected at k = 2, accepted with a
       third in the window)
   * - R2-3
     - hresetn rises just after an hclk edge and a NONSEQ write is sampled at the next edge
       while the bus state is still in reset. hreadyout is 1, so the write ends OKAY and is
       lost.
     - serious
     - The response logic is reset by hresetn directly, released on an hclk edge. While the
       synchronized register reset is still on, a selected transfer gets wait states until
       it ends.
     - +test=ahb: a write in the first hclk cycles after hresetn rises
   * - R2-4
     - An asynchronous hresetn assertion clears the address flops unevenly, so the decode can
       briefly match the command register and a toggle captures a false command.
     - serious
     - A captured command or commit is staged in por_n-only flops and sent only if a
       synchronized copy of hresetn stays high for the next three hclk cycles.
     - +test=resets: hresetn asserted in each cycle of a QCMD write (zero-delay simulation
       cannot show the glitch itself, which rests on the staging rule)
   * - R2-5
     - STOP then RESTART in consecutive hclk cycles change the held command while it is
       being sampled, and a queued second RESTART would reach RUN after about 279 cycles.
     - serious
     - A second write of QCMD or COMMIT waits (wait states) for the first's acknowledge, so
       the latest command wins. STOP goes to STOP from any state. A RESTART during a
       restart is merged with it.
     - +test=ahb: a second QCMD or COMMIT waits; +test=control: a second RESTART during a
       restart and a STOP during CLEAR; +test=workload: restart_cycles
   * - R2-6
     - A quadrant stopped across a frame end returns frozen counters, and the estimator sets
       W and k from them. The keep rule then preserves the wrong values for one more frame.
     - serious
     - Every zone whose quadrant was outside RUN at any time from the frame's start to the
       end of the status read keeps its W and k, and its counts are ignored.
     - +test=review: u_quad1 stopped in frame N and restarted in N+1, W and k checked

Third review
------------

The third review read the plan's changes since the first one (NEIGHBOR_PAIRS 8, the south
strip at 280 um, the clock insertion split, and the port budgets that rest on the
neighbours' latencies at each corner) against the requirements and the plan, without
running anything. The outline arithmetic, the clock split and the channel widths showed no
fault. Four findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - At 8 pairs the pairs form a ring, so each SPAD has two neighbours and at most four
       comparisons. Eight SPADs firing once within 1 LSB in one cycle with nothing in the
       cycle before, at W = 4, all count 2, so k = 2 accepts all eight and k = 3 or 4 none.
     - reported serious, held
     - No design change, because the requirements accept 6 to 16 pairs and the sizing rule
       sets 8. The interface note states which counts each k can reach at 8 pairs.
     - model: the directed case at k = 2, 3 and 4
   * - RV-2
     - The quadrant's event input delay counted from a planned 1.7 ns of top clock up to
       the gclk pin and 0.4 ns of top wiring at every corner. As built the pin's clock is
       about 3.5 ns late at the slow corner, so the quadrant's budget did not match the top.
     - minor
     - The quadrant's event budget takes the top's wiring and gclk insertion per corner from
       the routed top, rounded against the quadrant, with the front end's launch scaled per
       corner.
     - quadrant event slack beside the flat slack of the same paths (run record q12/t18)
   * - RV-3
     - The front end's launch (5.1 ns) and the readout neighbour's clk_rd insertion
       (2.7 ns) were held at every corner, while our own trees scale from 4.6 ns to 2.0 ns.
       ev_code_start missed setup by 0.041 ns at the fast corner, and hold repair delayed
       the stream outputs against a neighbour clock later than its own tree can be.
     - serious
     - Both neighbour figures hold at the slow corner and scale at typical and fast by a
       clock-buffer chain's delay against slow (0.67 and 0.46). The flow's hold pass at the
       fast corner's budgets is removed.
     - sign-off setup and output hold at every corner; flat timing (run record t18)
   * - RV-4
     - The flow reads the SDC once with the slow corner's budgets, so a short rdo_ready path
       could pass the flow's hold repair at the fast corner and fail sign-off.
     - minor
     - With the scaled figures the two readings differ by at most 0.08 ns, the slow reading
       being the harder one for hold; rdo_ready's minimum is 0 at every corner. The top
       flow times a report scene under the fast corner's own reading.
     - the flow's fast-budget hold report against sign-off's fast hold (run record t18)

Fourth review
-------------

The fourth review read the requirements, the plan's section on release 1.1 (area recovery),
the locked top limits with the new shift-mode event budget, and the constraints, cell
accounting and run records of release 1.0, looking for what fails if the change is carried
out. Sharing tie cells showed no fault, given a tie net of at most 8 loads and no tie net
across an SRAM row. The plan was changed on every finding below. The release run of 1.1 (r12)
covers each of them (run record, Release 1.1 area recovery). In r12 the own flat timing gives
event hold at the fast corner of +0.298 ns in func and +0.328 ns in shift with no hold cell on
the event inputs, the top keeps its 2,321 antenna diodes, clk_core insertion is 4.904 ns with
0.395 ns of skew, TopMetal2 keeps
its spacing, the quadrant's supply points match the new top, and the quadrant's global route
has no overflow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-5
     - The two levels count the event hold minimum from different clocks. The top counts
       the 0.4 ns from its reference register, which ticks about 0.2 ns before the
       quadrant's leaves on the worst event path, and the top's buffers fill that gap. If
       both levels trim to their own budgets, flat event hold falls to about -0.1 to
       -0.2 ns, or the top's repair puts the delay back and nothing is saved.
     - serious
     - The quadrant's event budget stays as in release 1.0 (0.4 ns in func and 0 in shift,
       from its own mean gclk arrival). Only the top's shift minimum moves to 0.4 ns. The
       change is accepted on own flat event hold of at least 0 at the fast corner in both
       modes, with the cells counted after the top was rebuilt on the new quadrant views.
     - own flat timing (events_to_quadrants, func and shift, fast) and the cell accounting,
       before and after, in the release run
   * - RV-6
     - The top's antenna diodes removed on the strength of LEF gate areas alone. On a
       quadrant input such as cfg_win, with about 150 um of top route and about 60 um inside
       the quadrant, the kit's cumulative ratio is about 166 at the top alone and about 232
       for the whole net, over the limit of 200, and a LEF without the quadrant's metal
       areas would hide it from the antenna check.
     - serious
     - The diodes stay, as the protection of nets across a hardened block's edge. Removing
       them would need cumulative partial metal areas in the LEF and a GDS-level antenna
       check that sign-off does not make.
     - the cell accounting keeps the diodes as a group of their own with this reason
   * - RV-7
     - A shallower south strip against the clock tree and the supply grid. The removed top
       cells are mostly in the north band, so the strip's logic barely shrinks, and a deeper
       tree under the single south tap would eat into the 5.1 ns insertion and 0.7 ns skew,
       slide the southmost TopMetal2 pair against the ring (TM2.bR) and move the quadrant's
       supply points.
     - minor
     - The strip keeps its 280 um. Only the quadrant outline changes (three rows less), so the
       top is 11.34 um shorter, and the quadrant's supply points are regenerated from the new
       top and held to it by the own check.
     - own clock tree, TopMetal2 and supply point checks of the release run
   * - RV-8
     - Moving the quadrants' south pins to shorten the runs to the shared units. The four
       quadrants are one block, so a pin move that helps u_quad0 hurts u_quad3, and the far
       pins sit in the side gaps because the middle gap of the lower SRAM row overflowed
       (run q01).
     - minor
     - The south pins stay where their own routing gaps put them.
     - no change to the pins; the quadrant's global route has no overflow in the release run
   * - RV-9
     - Raising the fanout setting to remove repair buffers. The limit of 8 is the library's,
       sign-off's electrical check enforces it on every net, and the event registers drive
       the neighbours' comparators, so their buffers are needed.
     - serious
     - The saving is sought on slew and load repair only, and the fanout buffers stay.
     - sign-off's electrical check, and the cell accounting split into the least trees
       that the limit asks for and the buffers beyond them

Fifth review
------------

The fifth review read the requirements, the plan's section on release 1.2 (the 150 MHz
grade), the four locked limits files, the locked testbench with its case generator, the
released constraints and run records, and sign-off's documentation, and recomputed the
budgets at 6.667 ns. It found no fault in the SRAM read, the increment loop, the event inputs,
rst_n at the quadrant pins, the crossings or the root gate enable, and found one layout
signable under both sets of limits. The plan was changed on every finding below. The release
run of 1.2 covers each of them (run records, Release 1.2 speed grade and Release 1.2
crosstalk check).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-10
     - The locked testbench cannot pass at the grade's clock ratio. Sign-off appends the
       design file's period to every run. At 6.667 ns with hclk still at 20 ns, the control
       case sees the first accepted cycle after a restart at 158 steps against its window of
       156 to 157, and the stream case, which converts clk_rd time at 10 / 7.5, starts a frame
       after a stalled dump one code period late.
     - serious
     - The grade's design files state 6.667 ns and run the workload at it. Every other run
       carries +period_ns=7.5 ahead of the appended period. The testbench notes and the README
       say that only the workload runs at the grade's ratios.
     - the grade's bench item (clk_core applied, updates_per_us at least 2,394; run g1 on the
       RTL and the release run on the final netlists)
   * - RV-11
     - A top configuration takes whichever quadrant run finished last. With the order
       ccr_quadrant, ccr_quadrant_150, ccr_top, the 133 MHz top would count 150 MHz quadrants
       in its power and take their verdict in its levels item.
     - serious
     - Each top configuration names its own grade's quadrant report under [[macro]]
       ccr_quadrant.
     - the levels and power items of ccr_top and ccr_top_150 in the release run
   * - RV-12
     - The router's slack cannot decide crosstalk. On r12 its timing after the ECO had no end
       below +1.00 ns at the slow corner, while sign-off read the same top at +0.499 ns.
     - serious
     - The router gives only each end's crosstalk delta, its timing with the crosstalk terms on
       and off. Each end is judged on sign-off's slack less that delta, setup and hold, at
       every corner, mode and grade.
     - the own check check-crosstalk, seen failing on a doctored input, in the release run
   * - RV-13
     - The plan's starting slacks were the router's. Sign-off on r12 reads the quadrant at
       -0.034 ns and the top at -0.334 ns at 6.667 ns, on the dump data, where the quadrant's
       pin drives 0.172 pF with a 1.08 ns edge because the quadrant closed against 10 fF, and
       a 0.71 ns delay cell sits after the merge.
     - serious
     - The plan starts from sign-off and flat timing. The quadrant takes its output loads and
       edges from the routed top, and the flow times on sign-off's extraction.
     - the path table before the fixes and the figures of each run in the run record

Sixth review
------------

The sixth review read the requirements, the plan's section on release 1.3 (the restart-done
interrupt as a functional ECO of the released top) and sign-off's documentation of the frozen
and equivalence checks, and worked restarts, resets and the physical ECO through them. It found
no fault in the restart window against the snapshot's lag, STOP alone, merged restarts,
hresetn alone, a set against a clear, the read path and irq within hclk's budget, the
crossings, scan shift, the frozen table's kinds or the equivalence of the patched netlist. The
plan was changed on each finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-14
     - The power-on interrupt is lost when hresetn is released after the quadrants reach RUN.
       With por_n released at 0 and hresetn at 2 us, a snapshot shows RUN after about 1 us, the
       previous-state flops (reset by por_n only) load RUN while IRQ_STATUS is still held by
       hresetn, and every later snapshot equals the previous one, so RESTART_DONE is never set
       and boot firmware that waits for it hangs. A bench that releases both resets together
       cannot see it.
     - serious
     - The previous-state flops are reset to not RUN by por_n and load only while the
       registers' synchronized reset is released, so the first RUN seen after both releases
       sets the bit. A quadrant that leaves RUN and returns entirely while hresetn is held is not
       reported, and the interface notes say so (Restart done).
     - the patched bench's restart_resets run: hresetn released 2 us after por_n, a restart in
       flight across an hresetn pulse, and hresetn alone; the mutants on the patched RTL
   * - RV-15
     - A checksum gate on the rebuilt release 1.2 GDS fails if the writer stamps the date.
       GDSII carries its write time in BGNLIB and BGNSTR, so a rebuild on a later day would
       differ from r13 with the scripts unchanged, and the quadrant's byte-for-byte claim would
       fail the same way.
     - moderate
     - Release 1.2's runs c7 and r13 wrote byte-identical GDS, DEF and netlists, and the GDS
       writer stamps no date, so checksums stay the gate. The comparison reads the date records
       of both GDS files, and a GDS that differs only in them is compared with its dates zeroed,
       which is stricter than a zero-difference XOR.
     - check-release-1-2 in make signoff, seen failing on a changed GDS and passing a dated
       copy, and its lines in the release run
   * - RV-16
     - The ECO's acceptance left out the crosstalk judgement. The ECO places cells in the south
       strip and routes nets there again. A moved net beside a wire from the quadrants' dump
       data to the readout becomes a new aggressor on the path with the least margin at
       150 MHz, which SIGNOFF PASS on ccr_top_eco1_150 cannot see.
     - serious
     - The crosstalk judgement runs on the ECO top at both grades, both modes and every corner,
       and is part of the acceptance.
     - check-crosstalk on the ECO top (make own-checks-eco1-133 and own-checks-eco1-150) in
       the release run

Seventh review
--------------

The seventh review read the requirements, the plan's section on release 1.4 (a base with spare
cells), sign-off's notes on spares and metal-only changes, the flow's stage and check scripts,
and a fresh build of release 1.3's layout. It found sound the utilization with the spares
(about 53.3% routed against 54%), sign-off's structure, equivalence, constraint and crossing
checks with tied and unobserved spares, the tie rules, room for clusters in the top's north
band, fanout room on the parent clock nets, and clk_rd's insertion pulled 50 ps inside against
its slack. The plan was changed on each finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-17
     - Spares inserted where the first plan put them break the flow's own stages. Before the
       scan stitch, the stitch chains every sdfrbpq, spares included. After it, the unclocked-pin
       gate reads 54 unclocked register pins a quadrant and fails, the next tie sharing moves
       every tie load and stops on a dont_touch spare, the supply connection skips dont_touch
       cells and leaves 648 supply pins open, repair splits a free cluster tie into one tie a
       load, and the top's global route stage clears dont_touch on every cell.
     - serious
     - The spares go in after the tie sharing and before port buffering and repair. Supplies are
       connected before dont_touch is set, cluster ties and tie nets are dont_touch, the top's
       global route stage sets it again after its antenna repair, the scan swap and stitch skip
       every ``spare_`` instance, and the unclocked-pin gate runs again after the spares and
       exempts exactly the clock pins of the spare flops whose inputs are all on spare tie nets.
     - the quadrant flow in CI through placement, with the gate; the full flow of both levels
       and the spare check on both final layouts in the release run
   * - RV-18
     - The own scan-shift check fails on every spare flop. It counts every sdf instance and fails
       if any is on no chain, so the spares give "276 scan flops are on no chain".
     - serious
     - The chain tracing exempts exactly the ``spare_`` flops whose clock and scan pins are on tie
       nets, lists them, and still fails on any other unchained flop.
     - check-scan-shift in the release run; its selftest, which fails on an untied spare flop
   * - RV-19
     - The 200 um reach cannot hold where the registers are. In the quadrant, 44 registers
       (u_dump.dmp_data, cfg_win_q and others) sit in the nine south rows under the 156 south
       pins, about 187 um from the nearest site beyond the pin field and about 310 um by the
       route through the SRAM row's middle gap, which overflowed in release 1.3. At the top, the
       estimator, controller and bus registers lie in the one overflow region, so a cluster
       beside each and a cluster off the congestion contradict.
     - moderate
     - Reach is measured as a route would run around the macros, per region of a spare map
       (plan, Spare map). Gate-only clusters go into the south rows where the pins are sparse,
       and the top's clusters for the congested region sit at its south edge.
     - the spare check on both final layouts, against each region's figure in the map
   * - RV-20
     - A spare flop hung on an existing leaf breaks the clock slew limit at the planned reach.
       474 of 517 quadrant leaves are inv_2 with 6 or 7 loads. A flop 200 um away adds about
       63 fF at the slow corner, which takes the far pin to about 0.23 ns against the clock-path
       limit of 0.22 ns, and 26 leaves already drive eight loads.
     - moderate
     - Beyond about 100 um, or where the leaves are full, a metal-only change makes a new leaf
       from the cluster's spare clock driver fed from a parent net with a free load. The base
       keeps such a net within reach of every cluster and clock-path slew 20 ps inside its limit.
     - the own clock slew check with its 20 ps margin in the release run; the spare check's
       nearest parent net with room for each cluster
   * - RV-21
     - "At least as in release 1.3" is no target the flow aims at. The quadrant's last repair
       stops at margins of 0.05 ns setup and 0.02 ns hold, and layout changes of this size moved
       the quadrant's 150 MHz slack between +0.023 and +0.149 ns in release 1.2. A quadrant
       landing at +0.06 and +0.022 ns meets every limit and fails the plan.
     - moderate
     - The margins are figures: setup at least +0.05 ns and hold at least +0.02 ns at both
       grades, every level and flat, crosstalk-judged slack at least 0, clock insertion and skew
       50 ps inside, clock-path slew 20 ps inside. The flow's own margins and the own checks'
       criteria are set to them.
     - check-signoff-margins, check-flat-timing, check-clock-tree, check-clock-slew and
       check-crosstalk at both grades in the release run; the README's 1.4 table

Eighth review
-------------

The eighth review read the requirements, the plan's section on release 1.5 (partial-frame flags
and the metal revision as a metal-only ECO of the top), sign-off's notes on metal-only changes
and frozen layouts, the released RTL, testbench and records, and the final layout of a clean
rebuild of release 1.4. It found sound that the next frame cannot start before the status beat
is written, so a flag held from the frame cannot be overwritten; that overrun waits, a cleared
ENABLE and stops in the gap do not reach quad_outside; free loads on the clk_core reset tree and
on scan_en within 85 um of the clusters by the readout; logic taps without Metal5 for frame_end
and quad_outside; Metal3 room across the release 1.3 overflow column; antenna ratios with layer
hops up to Metal4; frozen placement and base layers with all four cell goals at 0 and spare
names kept; equivalence with renamed registers; and the ID change under each reset. The plan was
changed on each finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-22
     - A restart after the frame's end streams a zeroed histogram with no flag. A RESTART of
       u_quad3 100 cycles after the frame's end reaches RUN about 240 cycles after it, and its
       CLEAR zeroes the histogram before quadrant 3's slot opens about 1,730 cycles after the
       frame's end. The slot streams 512 zero beats with NOT_READ clear, and a PARTIAL taken at
       the frame's end is clear too. A STOP in the last accumulating cycle is also missing from
       quad_outside at the frame's end, since it ORs run_q, which is one cycle late.
     - serious
     - PARTIAL covers every cycle from the one before the frame's start until the quadrant's
       slot opens, and NOT_READ covers the slot. The interface notes (Readout stream) state the
       cycle boundaries, and the model follows them.
     - the patched testbench's partial-frame run: restarts of each quadrant either side of the
       frame's end, 13 and 300 cycles after it, 150 cycles before its slot and either side of the
       slot's opening, with PARTIAL compared exactly with the model on every status beat
   * - RV-23
     - The testbench patch cannot only add. The locked bench fails every status beat whose bits
       [63:21] are not zero, and the workload run restarts quadrants mid-frame, so PARTIAL fails
       it. It also checks ID against 0x0CC2_0001 in three places. The NOT_READ flags are checked
       by class rules, not bit for bit.
     - serious
     - The patch replaces exactly two checks (zero from [63:25], and ID 0x0CC2_0002), each with
       its reason, compares PARTIAL exactly on every beat and keeps the NOT_READ rules. The
       locked bench is run once on the patched RTL to show that only those two checks fail.
     - that run's log in the run record (Release 1.5 ECO), then the patched bench's runs
   * - RV-24
     - The new flops' clock tap breaks the layer limit. 147 clk_core leaves in the south strip
       carry 8 loads, three have one free load, and one of them lies within 100 um of a cluster.
       Most new flops therefore need a cluster's inv_4 on a parent net, and the parent nets carry
       Metal5 and Via4 under the tree's non-default rule (clknet_5_27 has 125 um of Metal5 and
       10 Via4 cuts). Destroying and rerouting a touched net changes Metal5 and Via4, so the mask
       check and the held layers fail and the parent's delay moves.
     - serious
     - A net with wire above Metal4 may only gain pins, keeps its wire, and is joined by a branch
       from one of its pins routed in Metal1 to Metal4. The ECO stage holds every other net as
       fixed metal while it routes.
     - the mask check, the frozen layer items and the own clock insertion, skew and slew checks
       on the ECO top
   * - RV-25
     - Only one entry point keeps the dump data path free of a new gate, and it needs the hold
       chain. wr_data[21]/D is driven by a nand2 fed by u_quad0's dump data over a Metal5
       repeater chain, so OR-ing PARTIAL into D puts a gate on the path that has +0.023 ns
       crosstalk-judged slack at 150 MHz. Behind wr_data the FIFO SRAM's data pins need about
       0.37 ns of hold at the fast corner, which the released paths meet with delay cells
       (0.358 ns). A mux at A_DIN would leave the new flops' paths about 0.18 ns short.
     - moderate
     - The mux sits between wr_data[21+q]/Q and the head of each bit's hold-delay chain,
       selected by a flop that marks the status word.
     - flat hold at the fast corner in both modes and setup at 150 MHz on those ends, in the
       ECO's sign-off and own flat timing
   * - RV-26
     - Nothing was committed to compare the rebuilt base against. The records held only a
       16-digit prefix of the top GDS's sha256, and no DEF, netlist, view or quadrant checksum
       of release 1.4.
     - moderate
     - The full sha256 of both levels' GDS, DEF, final netlists and views were taken from a
       clean rebuild of 22d28a7 whose top GDS equals the recorded prefix, and committed
       (eco/partial_flags/release_1_4.sha256). The ECO's make rule checks the rebuild against
       them before its stage runs, and the hand-off checks the top's views.
     - check-release-1-4 in make signoff and the hand-off's check of the top views, up to commit
       1ec0129; from release 1.7 on, check-release-1-4-quadrant in make signoff on the seven
       quadrant files that both tops stand on

Ninth review
------------

The ninth review read the requirements, the plan's section on release 1.6 (the derivative in a
2x2 outline), the proposed locked limits of ccr_top_2x2 and ccr_top_2x2_150, and the kit's SRAM
views for their sizes. It found sound the outline and its area at 72 rows of strip and the 95
rows that the ceiling allows, the pin counts of each edge and the channel width, ev_code_start
at the slow corner (about 3.1 mm), the root-gate enables, the readout and bus budgets, and scan
shift. The plan was changed on each finding below. Each row names the run or check that now
covers it; the figures are in the run records (Release 1.6 floorplan, Release 1.6 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-27
     - A root in the north band leaves the top about 50 ps of clk_core balance. With the split
       there, the south gates sit about 2.2 mm farther than the north ones; the north branches
       are padded to match, about 4.0 ns of the leaves' 4.7 ns is unshared, and the derates add
       about 0.40 ns of skew (release 1.4: 0.32 ns) against the 0.65 ns aim, with 0.2 ns used
       inside the frozen quadrant.
     - serious
     - clk_core runs from the north edge's centre down the north channel to a split at the
       strip's centre. The delay that brings the leaves near the cap sits on that shared line,
       ahead of the root driver. Equal lines run up the north channel and down the south channel
       to a tap over each channel in the bands, each tap midway between its row's two root gates;
       the strip's sinks hang below a tap at the split. No branch is padded
       (flow/ccr_top_2x2/clock_trunk.tcl).
     - the own clock insertion and skew checks over all four quadrants, the strip and both bands
       at both grades, and sign-off's clocks group, in the release run
   * - RV-28
     - The FIFO SRAMs fit nowhere the plan allowed, and the 72-row strip is no estimate. Side by
       side they need 1,405.7 um, more than any clear span between the quadrants' strip-side pin
       clusters; stacked they need 273.9 um before halos.
     - serious
     - The SRAMs are stacked, the lower mirrored and the upper R0, pins facing rows of FIFO
       logic between them. Both arrangements went to global route: the stack at the east end
       routed and the stack in the middle span overflowed by 917 tracks at the north channel's
       mouth, with clk_rd, the readout outputs and the 150 MHz dump path met in both. The east
       end is kept, and the strip is 92 rows deep, the least depth that routed without overflow
       (85 rows with 17 um between the SRAMs overflowed by 4,582 tracks at the stack).
     - the run record Release 1.6 floorplan; the own clock checks, sign-off's port budgets and
       flat timing at 150 MHz in the release run
   * - RV-29
     - The derivative contradicts the requirements' Physical paragraph (a long rectangle, the
       partitions along the north edge, a south strip), and read against "top channels at most
       40 um" the strip between the rows fails, or the channel check is quietly redefined.
     - serious
     - The specification states the derivative's physical form in a section of its own
       (interface notes, Physical form of the 2x2 derivative): the outline, the pin edges, and
       the middle strip as the top's placement region, which lies between partitions one above
       the other and is no channel. Every other target holds. The channel check takes the
       quadrants row by row and measures the space between the two of each row.
     - the specification's section; the README's list of what the derivative changes; the own
       channel check in both rows and its selftest (a 50 um channel in the south row and
       overlapping rows fail)
   * - RV-30
     - The reused quadrant's 1.5% IR share rests on release 1.4's supply points. In the
       derivative the north row sits higher and the south row is mirrored, so the straps cross
       each quadrant at other offsets unless the pattern is placed per row.
     - minor
     - The TopMetal2 straps come in three sets across the core: the south row's, mirrored (VDD
       below VSS), the strip's, and the north row's, so that each quadrant's supply points in its
       own frame are release 1.4's. No quadrant needed its drop run again.
     - make check-quadrant-sources (each copy's 304 VDD and 320 VSS points equal to those in the
       quadrant's sign-off configuration, mirrored copies read back into the quadrant's frame);
       the top's IR item in sign-off
