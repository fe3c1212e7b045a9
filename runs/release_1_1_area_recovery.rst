Release 1.1 area recovery (a1 to a12, c5, r11)
===============================================

Release 1.0 (r1) placed 111,380 cells against the specification's estimate of about 81,000,
while synthesis stayed within it. We traced each group that the layout adds to the step that
made it and fixed what serves no function at that step. Runs a1 to a12 were trials on one
level or both, each to GDS with the flow's own timing. c5 is the candidate: a clean checkout of
1af09d0, ``make signoff`` with --record and the project's own checks, then the top rebuilt and
signed off again after each of the two fixes at the end of this record (the working tree then
equal to 07da699). r11 is the release run of release 1.1 (a clean checkout of 639f7a0,
``make signoff`` without --record, then ``make handoff``), which gave c5's layouts byte for
byte. Every figure in the tables below comes from r1 and r11 as named.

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
buffers in r1 to 99 in r11 (none in a8), and the quadrant's hold cells from 828 to 385. At the top the padding stays (HOLD_NARROW_PADDING): without it (a8) the event inputs
left global routing just at the margin, detailed routing moved them under it, and the ECO
then put 3,441 delay cells on them, against 1,039 with the padding (a10).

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
     - r11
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
pins of all four SRAMs face one channel) and stay: 530 in r11. Setup repair took 951 buffers
in r11 against 634 in r1, so all repair of the quadrant together (slew, load, fanout, setup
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
modes, because sign-off's hold into the FIFO SRAMs reads up to 0.1 ns below the flow's.
With equal minimums both modes read about the same on the event inputs, and the func pass of
the ECO on the routed top is the one that adds the remaining event hold cells:

.. code-block:: text

   cts     func   158 ends under 0.1 ns, 302 hold cells
   cts     shift  236 ends under 0.1 ns, 114 hold cells; func again: none under
   groute  func   3 and 14 ends, 2 and 120 hold cells
   groute  shift  153 ends, 177 hold cells; func again: 1 narrow end padded, 1 cell
   eco     func   23 ends under 0.1 ns, 109 hold cells
   eco     shift  none under 0.1 ns; 229 narrow ends padded, 147 cells
   eco     func   none under 0.1 ns; 1,046 narrow ends padded, 1,045 cells

Every hold cell of the top is added at the fast corner. The ECO's last functional check pads
the ends that meet narrowly for crosstalk and variation (HOLD_NARROW_PADDING) and adds 1,045
cells, most on the event inputs, which leave it at about +0.3 ns flat. Of the top's 2,016 hold
cells in r11, 1,039 sit on the event inputs (2,278 in r1). Own flat timing on r11 gives event
hold at the fast corner of +0.299 ns in func and +0.329 ns in shift (+0.539 and +0.177 ns in
r1), and the block's worst hold is +0.100 ns in both modes, into a quadrant SRAM.

The top's slew margin
---------------------

The top's repair kept 80% of every slew limit in hand (edges of 0.5 ns), after sign-off's
slow edges had moved long strip nets by half a nanosecond. In r1 that put 1,914 slew buffers
beyond the least trees on nets of a few loads. At 60% (edges within 1 ns) the top's repair
buffers fell from 3,182 to 1,990 in a10, with setup at +0.70 ns in the flow, and to 1,751 in
r11, where sign-off reads the top's setup at +0.613 ns.

Outline
-------

The quadrant loses three rows (963.90 um high, 1,465,282 um2) to bring the utilization back to
about 52%, and the top is 11.34 um shorter (8,157,633 um2). The south strip keeps its depth and
the quadrants' south pins stay (design review, RV-7 and RV-8). The quadrant's supply points
were regenerated from the new top and are held to it by check-quadrant-sources.

Before and after
----------------

Placed cells without fill, from the cell accounting (scripts/cell_accounting.py, r1 against
r11), and the sign-off figures of each run:

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r11
   * - quadrant placed cells (tie, hold, repair)
     - 22,209 (1,012, 828, 2,308)
     - 20,946 (132, 385, 2,000)
   * - top placed cells (tie, hold, repair)
     - 22,544 (516, 3,067, 3,182)
     - 19,561 (73, 2,016, 1,751)
   * - whole design, four quadrants
     - 111,380
     - 103,345
   * - quadrant outline, utilization
     - 1,482,521 um2, 52.19%
     - 1,465,282 um2, 52.10%
   * - top outline
     - 8,228,159 um2
     - 8,157,833 um2
   * - setup, quadrant and top
     - +0.841, +0.670 ns
     - +0.799, +0.613 ns
   * - hold, quadrant and top
     - +0.078, +0.076 ns
     - +0.048, +0.110 ns
   * - flat setup and hold (own check)
     - +0.670, +0.075 ns
     - +0.508, +0.100 ns
   * - clk_core insertion and skew, clk_rd insertion (own check)
     - 4.998, 0.523, 2.654 ns
     - 4.904, 0.394, 2.611 ns
   * - IR drop, quadrant and top
     - 0.046%, 0.041%
     - 0.040%, 0.053%
   * - workload power, quadrant and top (typical corner)
     - 31.02, 146.00 mW
     - 30.95, 144.52 mW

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
   * - ccr_quadrant r11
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
   * - ccr_top r11
     - 4.61
     - 10.58
     - 1.23
     - 128.10
     - 144.52

The top's macro group holds the four quadrants at the quadrant's own total and the two FIFO
SRAMs. The power falls with the cells, mostly the top's combinational group (the delay cells
that were port buffers on the events).

The candidate c5 needed two changes to the top's clock trunk and ECO before its own checks
and sign-off passed: the balance left each shift line at one stage in the middle of the line,
so their shared driver saw 1.6 mm of wire (0.251 ns against 0.22 ns at the slow corner), and
setup repair left a size-1 buffer on a net that sign-off read at 310.2 fF against 300 fF. Each
shift line now keeps two stages stepped from the driver, and the ECO repairs slew and load
once more after timing repair.

Failed or not checked
---------------------

* The event hold cells remain the top's largest group of added cells. The padding of narrow
  ends in the ECO's last functional check adds about 1,000 of them and leaves the event
  inputs 0.3 ns above hold. Without the padding at every stage (a8, a9, at a slew margin of
  80%) the ECO needed 3,441 delay cells, but a top without the padding in the ECO alone, at
  the 60% slew margin, was not run. A hold margin for the event inputs apart from the FIFO
  SRAMs' was not tried either.
* The crosstalk that the cures guarded against is not analysed anywhere in the project's
  sign-off, before or after this change.
