Release 1.2 speed grade (p0, b0 to b7)
======================================

Release 1.2 builds one layout to the 150 MHz grade (clk_core and the quadrant clock at
6.667 ns) and signs it off at that period and at the specification's 7.5 ns. p0 timed release
run r12's layouts at 6.667 ns with sign-off's slack group alone. b0 to b7 each built both
levels from a clean clone of the commit named, then ran sign-off's slack group (and from b6 on
its electrical group) at 6.667 ns and the own flat timing and crosstalk checks on the result.
The candidate and release runs are described at the end.

Paths at 6.667 ns before any fix
--------------------------------

Release 1.1's layouts (p0) fail in both levels and flat, all on the dump data. The table
groups sign-off's ends by start and end register, with scripts/path_table.py.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - worst ns
     - from
     - to
     - cause
   * - quadrant
     - setup, slow
     - -0.034
     - u_zone3.u_hist.u_sram.u_mem (also zones 0 and 2)
     - u_dump.dmp_data
     - logic depth and wire: 5.59 ns of SRAM access, a 4:1 merge and the wire from the
       farthest zone
   * - top
     - setup, slow
     - -0.334
     - u_quad0/dmp_data
     - u_readout.wr_data
     - load: the quadrant pin drives 0.192 pF with a 1.21 ns edge (2.29 ns), then two
       buf_2 on 0.16 and 0.34 pF, an a22oi_1 on 0.105 pF (1.62 ns) and a 0.73 ns hold delay
       cell after the merge
   * - flat
     - setup, slow
     - -0.439
     - u_quad0/u_dump.dmp_data
     - u_readout.wr_data
     - the same path
   * - top
     - setup, slow
     - +0.083 to +0.255
     - u_quad3/dmp_data, u_readout.tag4, u_quad3/st_data, u_readout.dump_busy
     - wr_data, u_rate_est.data, u_ctrl.zone
     - within 0.3 ns, same kinds

Nothing else at either level is within 0.3 ns of failing. Hold does not depend on the period
and reads as in r12 (quadrant +0.048 ns, top +0.110 ns).

Rebuilt at 6.667 ns with release 1.1's settings (b0, 7f260c2), the quadrant closes by itself
(+0.094 ns) and the top does not (-0.312 ns, the same dump path from u_quad3). The router's own
report after the ECO read that end at +0.153 ns.

Fixes
-----

Quadrant output loads (b1). The quadrant closed its outputs against 10 fF. Its SDC now takes
each group's load from the routed top at each corner, the largest of the four copies rounded
up (scripts/quadrant_budgets.tcl, make quadrant-budgets), and holds their edges to 0.4 ns at
the slow corner. The quadrant's repair then drives its pins itself. The top went from -0.312
to +0.240 ns at sign-off.

The delay cell on the shared end. In r12 and b0 a 0.71 to 0.80 ns delay cell sat after the
merge on every failing u_readout.wr_data end. Sign-off's hold on those ends at the fast corner
was still +0.53 ns with it, so it came from the router's padding of ends that met hold
narrowly, not from the near quadrants. Once hold repair padded only the ends that miss its
margin (b5), no delay cell was left on any of the 64 wr_data ends (counted in b7 and r13),
and none had to move onto the near quadrants' branches. The merge and the FIFO stay where timing-driven placement puts
them in the south strip. With the quadrant's outputs driven from their own loads and the
register stage below, the release top closes that path by more than 1 ns at 6.667 ns.

Extraction (b2). The router's own extraction read the top's quadrant wires about 10% lighter
than sign-off (0.171 against 0.192 pF on u_quad3/dmp_data[41]), which made the end 0.46 ns
kinder. The routed stages now extract with OpenROAD's extractor and the kit's rules, as
sign-off does. Sign-off also times the slow corner on 1.12 times the extracted capacitance and
the fast corner on 0.88 times (the C_UNIT of its SPEF files). The flow missed that until b7, so
up to b6 its slow corner still read about 12% light.

Crosstalk (b3 to b7). The new own check judges each end on sign-off's slack less the router's
crosstalk delta (Release 1.2 crosstalk check). On b1 it failed by 1.46 ns in the quadrant and
2.64 ns at the top. We took three attempts at the cause before the release, each on top of the
last:

* b3 repaired under the crosstalk terms in the ECO of both levels: -0.457 / -2.594 ns
  (quadrant / top), with 3,179 delay cells at the top for hold against a 0.05 ns margin.
* b4 and b5 repaired under the terms on global routes too, let that repair spend more area for
  time, gave long late nets a spacing rule, and stopped the padding of ends that meet hold
  narrowly: -0.414 / -0.544 ns in b4 (top 24,619 cells, 5,328 delay cells on the event
  inputs) and -0.327 / -0.707 ns in b5 (top 18,864 cells).
* b6a and b6b held data edges to 0.5 ns and 0.8 ns at the slow corner. The paths that failed
  carried 1.0 to 1.4 ns edges on long nets, and the router's delta grows with the edge.
  0.5 ns gave -0.098 / -0.362 ns with 24 ends failing and no hold end, 0.8 ns gave
  -0.016 / -0.380 ns with 72 ends failing, 59 of them hold.

b7 keeps 0.5 ns and times each corner on sign-off's capacitance scale. The top then passed the
crosstalk judgement at every end (worst +0.111 ns at u_rate_est.level, slow corner), and the
quadrant failed at four ends of one path: the SRAMs' read data through the merge of the zones
into u_dump.dmp_data (sign-off +0.092 ns, delta 0.166 ns, judged -0.075 ns). Its ECO could not
repair that path under the crosstalk terms ("further steps gained less than they cost" at 10%
of area for 1% of period). Two layout fixes followed and failed:

* b8 clocked the dump registers one buffer later than their leaves. The south pins that they
  launch to keep 1.9 ns. The tree placed the SRAM clocks about 0.1 ns later as well, the gain
  was 0.06 ns, and the judged slack fell to -0.183 ns with 41 ends.
* b9 moved the SRAM clock pins two stages up the tree, which the plan allows. The nets that had
  room under the fanout limit were driven by small inverters far from the SRAMs, so the SRAM
  clock came 0.2 ns later with a 0.80 ns edge, and the flow's own setup read -0.51 ns after the
  tree. The run was stopped there.

The dump path is not throughput-bound, so the RTL took a register stage there (x5, then
196434e): the dump registers take the zones' read registers, which sit at the SRAM pins, two
cycles after the read instead of the SRAM outputs one cycle after it, and the readout captures
one cycle later and counts the extra read in flight toward a lost slot. The locked testbench
passed on the RTL at both grades (dump 2,070 clk_rd cycles at 133 MHz, 2,068 at 150 MHz), and
so did make rtl-checks. On x5's layout the quadrant read +0.149 ns at sign-off and no setup end
failed the crosstalk judgement. Three shift-mode hold ends at the top's slow corner came out
8 ps short, so the top's hold margin under the crosstalk terms went from 0.02 to 0.05 ns.

.. list-table:: Sign-off at 6.667 ns and the crosstalk check, by run
   :header-rows: 1

   * - run
     - commit
     - quadrant setup / hold (ns)
     - top setup / hold (ns)
     - judged with crosstalk, quadrant / top (ns)
     - placed cells, quadrant / top
   * - p0
     - r12's layout
     - -0.034 / +0.048
     - -0.334 / +0.110
     - -0.549 / -4.068 (without the routed database)
     - 20,946 / 18,369
   * - b0
     - 7f260c2
     - +0.094 / +0.051
     - -0.312 / +0.109
     - not run
     - 21,223 / 19,096
   * - b1
     - cde207c
     - +0.095 / +0.064
     - +0.240 / +0.106
     - -1.458 / -2.640 (without the routed database)
     - 21,264 / 18,668
   * - b3
     - 5545c28
     - +0.023 / +0.077
     - +0.465 / +0.109
     - -0.457 / -2.594
     - 21,455 / 21,470
   * - b4
     - d520e53
     - +0.079 / +0.041
     - +0.655 / +0.092
     - -0.414 / -0.544
     - 21,071 / 24,619
   * - b5
     - c53d52a
     - +0.106 / +0.024
     - +0.842 / +0.067
     - -0.327 / -0.707
     - 20,741 / 18,864
   * - b6a
     - 88cb32b with 0.5 ns
     - +0.081 / +0.027
     - +0.944 / +0.068
     - -0.098 / -0.362
     - 21,454 / 21,005
   * - b6b
     - 88cb32b with 0.8 ns
     - +0.124 / +0.038
     - +0.783 / +0.056
     - -0.016 / -0.380
     - 20,893 / 19,776
   * - b7
     - 96695a5
     - +0.075 / +0.041
     - +0.936 / +0.058
     - -0.075 / +0.111 (setup); hold met
     - 21,522 / 20,791
   * - b8
     - 3d2a511
     - +0.058 / +0.033
     - +0.724 / +0.062
     - -0.183 / not judged (electrical failed)
     - 21,140 / 20,656
   * - x5
     - c339b74 with the register stage
     - +0.149 / +0.030
     - +1.040 / +0.054
     - setup met at both levels; 3 top hold ends -0.008
     - 21,331 / 21,139

b6a and b6b also failed sign-off's electrical group. At the top, scan_mode's inverted net,
which case analysis holds constant and repair therefore skips, carried 1.10 ns edges, and in
b6a's quadrant one delay cell before an SRAM pin gave 0.575 ns. The top's place stage now
buffers the scan_mode nets with the case analysis lifted, and the quadrant's ECO repairs
edges again after its hold repair. Those two runs were made from a working tree (b6 in
runs.csv), whose settings landed in b7's commit.

Power
-----

The sign-off command's power check runs the workload at each grade's own period on the same
layout, at the typical corner (scripts/power_table.py, release run). Each top counts its
quadrants with its own grade's quadrant run, as the configurations name it (design review,
RV-11), so the top's macro group holds the four quadrants and the two FIFO SRAMs.

.. list-table:: workload power, mW
   :header-rows: 1

   * - level
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - ccr_quadrant, 133 MHz
     - 4.47
     - 18.54
     - 4.15
     - 4.04
     - 31.20
   * - ccr_quadrant, 150 MHz
     - 5.03
     - 20.85
     - 4.68
     - 4.58
     - 35.14
   * - ccr_top, 133 MHz
     - 4.66
     - 10.60
     - 1.34
     - 129.07
     - 145.67
   * - ccr_top, 150 MHz
     - 5.07
     - 11.50
     - 1.53
     - 145.64
     - 163.74

The block draws 1.124 times as much at 150 MHz, within the period ratio of 1.125. The quadrant
alone draws 1.126 times as much. Its clock, sequential and combinational groups rise by 12.5
to 12.6%, but its SRAMs by 13.5%, and we did not trace that difference. At 133 MHz the block
draws 145.7 mW against release 1.1's 144.3 mW on the same workload, from the cells that the
slew limit and the crosstalk repairs added (plan, Cell accounting).

Candidate and release
---------------------

c7 built d5d0842 from a clean checkout with ``make signoff`` in 45 minutes (the commit that
records its figures calls it c3). All four configurations passed every item but record, and
the tops' levels through it, and the own checks passed 10 of 10 at both periods. Its figures
and pictures were committed (3174d62), and the release run r13 built 3004dce, which adds only
documents, in 43 minutes with make handoff. It gave c7's layouts byte for byte and SIGNOFF
PASS on all four configurations (run record, Release 1.2 sign-off).

Not run
-------

* No trial of the speed grade ran the kit's extra DRC rules on the top. The quadrant runs
  them in every sign-off.
* b2 was not signed off; its change was judged on b3 with the next one.
* The crosstalk check reads the router's model only (run record, Release 1.2 crosstalk check).
