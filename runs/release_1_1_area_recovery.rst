Release 1.1 area recovery (a1 to a13, c5, c6, r11, r12)
=======================================================

Release 1.0 (r1) placed 111,380 cells against the specification's estimate of about 81,000,
while synthesis stayed within it. We traced each group that the layout adds to the step that
made it and fixed what serves no function at that step. Runs a1 to a12 were trials on one
level or both, each to GDS with the flow's own timing. c5 was the first candidate: a clean
checkout of 1af09d0, ``make signoff`` with --record and the project's own checks, then the top
rebuilt and signed off again after each of the two fixes at the end of this record (the working
tree then equal to 07da699). r11 built 639f7a0 from a clean checkout and passed. Trial a13 then
showed that the top's ECO added about 1,000 hold cells that no end needed, so c6 (c5's build
with the top rebuilt on 149df06) and the release run r12 (a clean checkout of 0c9c721,
``make signoff`` without --record, then ``make handoff``) followed. r12 gave c6's layouts byte
for byte. Every figure in the tables below comes from r1 and r12 as named.

Tie cells
---------

Cause. The floorplan gives every constant input its own tie cell, so that global placement
puts it beside its pin. All 1,012 of the quadrant's and 506 of the top's 516 tie cells drive
one SRAM pin each (bit masks, BIST inputs, the write port's unused data). The router's own
sharing command left them alone, and its repair parts any shared tie into one a load again
(it reported "Tie cells held too many pins or too much wire" for every shared one, with no
limit of the library or of sign-off behind it).

Fix. Place gathers the loads of each polarity along one edge of one SRAM (or in one 40 um
bin for standard cells), cuts them into groups of at most 8 pins, keeps the tie nearest the
middle of each group and sets it dont_touch, so that repair leaves it. The own check
check-ties holds every tie net to 1 to 8 loads and to one side of each row of blocks. It
was seen failing on a net of 14 loads and on a tie moved south of the SRAM row it serves.

Crosstalk cures and padding
---------------------------

Cause. Without a sign-off aim the router still buffers reset nets and nets into or over
blocks against crosstalk ("nets ahead of set or reset pins ... that switching neighbours could
flip", "nets into or over blocks that need sharper edges"), and a hold repair that finds no
end under its margin pads the ends that meet narrowly "for coupling and variation". Neither
the specification nor sign-off times crosstalk. In the quadrant these cures made the reset
tree 254 buffers larger than the least tree that the fanout limit asks for (r1), and the
padding took about 270 hold cells.

Fix. The floorplan sets the router's noise cures off at both levels, and the quadrant's flow
repairs hold only where an end is short of the margin. a1 (cures off alone) took the quadrant
from 22,209 to 22,007 placed cells. The reset tree's excess over the least tree fell from 254
buffers in r1 to 99 in r12 (none in a8), and the quadrant's hold cells from 828 to 385.

At the top the padding stays up to global routing (HOLD_NARROW_PADDING) and the ECO leaves it
out. Without it at every stage and at the old slew margin of 80% (a8), the ECO put 3,441 delay
cells on the event inputs. With the padding and the 80% margin (a9) it did the same, and at a
margin of 60% (a10) it put 1,039, so the slew margin, not the padding, set that count.

Repair buffers of the quadrant
------------------------------

The repair names each buffer by the step that added it. We count, for each driver of the
placed netlist before repair, the least tree that the fanout limit of 8 asks for (a net of
3,252 loads needs 465 buffers), and take what the repair built beyond that as slew and load
repair.

.. list-table:: ccr_quadrant repair buffers (cell accounting, scripts/cell_accounting.py)
   :header-rows: 1

   * - group
     - r1
     - r12
   * - added by the fanout step
     - 824
     - 851
   * - added by the slew step
     - 1,376
     - 1,062
   * - added by the load step
     - 108
     - 87
   * - total
     - 2,308
     - 2,000
   * - the least trees for the fanout limit
     - 1,380
     - 1,259
   * - beyond the least trees
     - 928
     - 741

Most buffers that the slew step adds belong to the trees of rst_n, scan_en and the
configuration registers, which reach every zone: they are fanout repair under another name,
and the least-tree count takes them as such. Of what lay beyond the least trees in r1, 254
buffers were the reset tree's crosstalk cure (fixed above) and 580 drive nets of at most 8
loads over long wires, such as the write data from the histogram pipelines to the SRAMs' B_DIN
pins and the SRAMs' read data to the dump path. Those wires follow from the floorplan (the
pins of all four SRAMs face one channel) and stay: 530 in r12. Setup repair took 951 buffers
in r12 against 634 in r1, so all repair of the quadrant together (slew, load, fanout, setup
and rebuilt logic) fell only from 3,142 to 3,047 cells. The quadrant's saving is in its tie
and hold cells.

Two trials built our own balanced trees for rst_n and scan_en (a3 with buf_2 leaves, a4 with
buf_1): the repair then had fewer buffers, but the whole quadrant came out at 21,477 and
21,167 placed cells against a2's 21,203, and a3 lost 0.36 ns of setup. They were not adopted.

Event hold at the top
---------------------

Cause. r1's top gave the event inputs a minimum of 0 in shift, so shift bound their hold
repair: own flat timing at the fast corner gave event hold of +0.539 ns in func and +0.177 ns
in shift, and about 2,300 hold cells sat on the event inputs.

Fix. The shift SDC gives ev_* the specification's 0.4 ns minimum, as the locked top limits now
allow. The quadrant's event budget stays as in release 1.0 (design review, RV-5).

What binds now. The top's hold repair keeps a margin of 0.1 ns at the fast corner in both
modes, because sign-off's hold into the FIFO SRAMs reads up to 0.1 ns below the flow's. With
equal minimums both modes read the same on the event inputs. The passes of r12 at the fast
corner, from the stage logs:

.. code-block:: text

   cts     func   158 ends under 0.1 ns, 302 hold cells
   cts     shift  236 ends under 0.1 ns, 114 hold cells; func again: none under
   groute  func   3 and 14 ends, 2 and 120 hold cells
   groute  shift  153 ends, 177 hold cells; func again: 1 narrow end padded, 1 cell
   eco     func   23 ends under 0.1 ns, 109 hold cells
   eco     shift  none under 0.1 ns (worst +0.110 ns), no padding
   eco     func   none under 0.1 ns (worst +0.110 ns), no padding

In r11 the two last ECO passes padded 229 and 1,046 narrowly met ends with 147 and 1,045
delay cells, nearly all on the event inputs, whose flat hold stayed about 0.3 ns all the same.
Trial a13 left that padding out of the ECO and gave the same flat event hold with 1,192 fewer
cells, and r12 follows it. No hold cell of r12 sits on an event input (2,278 in r1). Of its
824 hold cells, 317 delay register inputs inside the top, 246 the FIFO SRAMs' data and
pointers and 153 the outputs to the readout neighbour and the AHB bus. Own flat timing on r12
gives event hold at the fast corner of +0.298 ns in func and +0.328 ns in shift (+0.539 and
+0.177 ns in r1). The block's worst hold is +0.100 ns in func, into a quadrant SRAM, and
+0.081 ns in shift, at a scan input of the clk_rd reset synchronizer.

The top's slew margin
---------------------

The top's repair kept 80% of every slew limit in hand (edges of 0.5 ns), after sign-off's
slow edges had moved long strip nets by half a nanosecond. In r1 that put 1,914 slew buffers
beyond the least trees on nets of a few loads. At 60% (edges within 1 ns) the top's repair
buffers fell from 3,182 to 1,990 in a10, with setup at +0.70 ns in the flow, and to 1,751 in
r12, where sign-off reads the top's setup at +0.499 ns.

Outline
-------

The quadrant loses three rows (963.90 um high, 1,465,282 um2) to bring the utilization back to
about 52%, and the top is 11.34 um shorter (8,157,633 um2). The south strip keeps its depth and
the quadrants' south pins stay (design review, RV-7 and RV-8). The quadrant's supply points
were regenerated from the new top and are held to it by check-quadrant-sources.

Before and after
----------------

Placed cells without fill, from the cell accounting (scripts/cell_accounting.py, r1 against
r12), and the sign-off figures of each run:

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r12
   * - quadrant placed cells (tie, hold, repair)
     - 22,209 (1,012, 828, 2,308)
     - 20,946 (132, 385, 2,000)
   * - top placed cells (tie, hold, repair)
     - 22,544 (516, 3,067, 3,182)
     - 18,369 (73, 824, 1,751)
   * - whole design, four quadrants
     - 111,380
     - 102,153
   * - quadrant outline, utilization
     - 1,482,521 um2, 52.19%
     - 1,465,282 um2, 52.10%
   * - top outline
     - 8,228,159 um2
     - 8,157,833 um2
   * - setup, quadrant and top
     - +0.841, +0.670 ns
     - +0.799, +0.499 ns
   * - hold, quadrant and top
     - +0.078, +0.076 ns
     - +0.048, +0.110 ns
   * - flat setup and hold (own check)
     - +0.670, +0.075 ns
     - +0.394, +0.081 ns
   * - clk_core insertion and skew, clk_rd insertion (own check)
     - 4.998, 0.523, 2.654 ns
     - 4.904, 0.395, 2.610 ns
   * - IR drop, quadrant and top
     - 0.046%, 0.041%
     - 0.040%, 0.053%
   * - workload power, quadrant and top (typical corner)
     - 31.02, 146.00 mW
     - 30.95, 144.30 mW

.. list-table:: workload power by group, mW (sign-off's power check, typical corner)
   :header-rows: 1

   * - level and run
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - ccr_quadrant r1
     - 4.46
     - 18.44
     - 4.09
     - 4.04
     - 31.02
   * - ccr_quadrant r12
     - 4.44
     - 18.49
     - 3.99
     - 4.04
     - 30.95
   * - ccr_top r1
     - 4.74
     - 10.58
     - 2.31
     - 128.38
     - 146.00
   * - ccr_top r12
     - 4.61
     - 10.58
     - 1.01
     - 128.10
     - 144.30

The top's macro group holds the four quadrants at the quadrant's own total and the two FIFO
SRAMs. The power falls with the cells, mostly the top's combinational group (the delay cells
that were port buffers on the events).

Flat setup fell from +0.508 ns in r11 to +0.394 ns in r12, on the dump data into the readout
(u_quad0/u_dump.dmp_data to u_readout.wr_data at the slow corner), and the top's sign-off setup
from +0.613 to +0.499 ns. Both keep the ECO's setup aim of 0.1 ns.

The candidate c5 needed two changes to the top's clock trunk and ECO before its own checks
and sign-off passed: the balance left each shift line at one stage in the middle of the line,
so their shared driver saw 1.6 mm of wire (0.251 ns against 0.22 ns at the slow corner), and
setup repair left a size-1 buffer on a net that sign-off read at 310.2 fF against 300 fF. Each
shift line now keeps two stages stepped from the driver, and the ECO repairs slew and load
once more after timing repair.

Failed or not checked
---------------------

* The kit's extra DRC rules ran on the top's GDS of c5 and of c6 (the same file as r12's) in
  runs of their own, the quadrant and the SRAMs taken as black boxes.
* The flow's padding of narrow hold ends stays at the top up to global routing. A top
  without it at every stage was only run at the old slew margin (a8, a9).
* The crosstalk that the cures guarded against is not analysed anywhere in the project's
  sign-off, before or after this change.
