Release 1.5 ECO stage
=====================

Release 1.5 wires spare cells of the routed release 1.4 top into the partial-frame flags and
the new ID, with every cell and every base layer as released and the new wires on Metal1 to
Metal4 (plan, Release 1.5). This record covers how the stage came to work, from the first
edits on r15's database to the candidate that the sign-off configurations judged. The slew and
fanout rework of the edit list has a record of its own (Release 1.5 ECO, data slew and fanout).

Base
----

A clean clone of 22d28a7 ran ``make top`` and the top's views (run rb). Its top GDS has sha256
6e092517736e4b8aeae48d7a80092abaf3333a55dbef95670d44e4fac82702e9, which starts with the
prefix that release run r15 recorded, and every other file (both levels' GDS, DEF and final
netlists, the quadrant's LEF and Liberty, the top's LEF and Liberty) equals r15's build byte for
byte. Those sums are committed as the ECO's rebuild gate, and ``make check-release-1-4`` passed
10 of 10 in every later workspace.

Holding the other wires
-----------------------

The router moves neighbours to make room, with dont_touch on them or without. On r15's top, an
inverter and a flop of c17 wired to quad_outside[0] and a clock parent net moved three
neighbours (net4019, net8652, net4442), and the parent clock net got a new Metal5 stub and
Via4s. The stage therefore copies every other net's wire into special wires shape by shape,
so that the router sees fixed metal, and the splice takes those nets' text from the released
DEF. With that, only the changed nets' wires differ.

A released net with wire above Metal4 cannot be routed again within Metal1 to Metal4 without
losing that wire: on clknet_5_11 a layer limit on the net rerouted all of it and removed its
Metal5. Such a net is left held and its new pins join it by a branch from one of its pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - try
     - branch tap
     - result
   * - e1
     - each net's pin nearest the new pins, its wire held whole
     - DRT-0073: 24 tap pins without access point, shut in by the net's own via
   * - e3
     - as e1, the tap's Metal1 and Via1 left out of the held copy
     - the same 24 pins without access
   * - e4
     - the net's driver
     - 4 pins without access: two spare buf_2 outputs and two drivers
   * - e5
     - driver, one named pin; nets within Metal1 to Metal4 routed again whole
     - routed; the router's check on the spliced DEF found 2 Metal2 spacing faults at taps,
       where the branch's via sat 0.28 um from the released via that the held copy had left out
   * - e6
     - as e5, the tap's vias kept in the held copy
     - 29 faults in the session, all between a held net and its branch at the tap pin; none
       after the splice (router check 0, wiring check 0 faults, antenna check clean)

Two faults of the stage itself were found on the way. The pin comparison walked the supply
nets' 260,000 pins with a list search and took ten minutes, so supply nets are left out of it.
The first report session read the SDC without holding scan_en, which timed shift paths at the
functional period and read -5.05 ns; report.tcl sets scan_en as the flow's last stage does,
and the figures then equal release 1.4's (setup +1.07 ns, hold +0.09 ns in the flow's reports).

First full check
----------------

The e6 edit list ran through ``make eco2`` (workspace dev15) and sign-off's checks on
ccr_top_eco2 without the bench: structure, equivalence with the patched RTL synthesized whole,
rtl, crossings, frozen (12 of 12, 128 nets rerouted against a bound of 128), placement, grid,
routing, antenna, DRC, LVS, corners, parasitics, slack (setup +1.500 ns, hold +0.086 ns),
clocks, SDC, constrained and exceptions passed. electrical failed on 105 slew pins (worst
1.75 ns against 0.5 ns at the slow corner) and on beat[9] and beat[10] at a fanout of 10. The
mask check passed with Metal1 to Metal4 and Via1 to Via3 changed and every other layer equal.
The own crosstalk check read -0.783 ns at hrdata[0]/D, where a 0.73 ns edge from an a21oi_1
over 216 um of new wire met a neighbour. The rework of the edit list cured all of these.

Spare reach
-----------

After the rework the own spare check failed on the ECO top: with both flops of c19 and c20
used, 180 registers of the south strip were beyond the strip's reach of 260 um from an unused
spare flop (worst u_readout.lost[0] at 414 um). The edit list now takes one flop from each of
five clusters (c17, c18, c19, c20, c21): quadrant 1's flag moves to c18 and quadrant 2's to
c21, each clocked by the new leaf of the cluster whose mux feeds it. The first try chained the
two flops of c18 and c19 as one run, which left quadrant 3's flag driving a chain flop 200 um
away (0.65 ns). Each flag now joins the chain beside itself, and the stage's report has no
electrical violation. The spare check then passed: 33 full clusters, 2,586 registers within
their region's reach, 54 used spares as named and every spare in its released place.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (stage reports)
     - first ECO
     - slew rework
     - one flop a cluster
   * - slew violations, slow corner
     - 105
     - 0
     - 0
   * - fanout violations
     - 2
     - 0
     - 0
   * - setup slow / hold fast (ns)
     - +1.07 / +0.09
     - +1.07 / +0.09
     - +1.07 / +0.09
   * - spare cells used
     - 43
     - 54
     - 54
   * - nets routed: new, again, branched
     - 43, 73, 12
     - 54, 66, 6
     - 54, 68, 6
   * - spare check
     - 
     - FAIL (reach)
     - PASS

Development run e9
------------------

Commit 89f1d8a in a workspace whose base had passed the rebuild gate (10 of 10 files as
released): ``make eco2``, then whole sign-off runs of both ECO configurations side by side, the
own checks at 7.5 ns and the kit's extra DRC rules on the ECO top's GDS.

.. code-block:: text

   SIGNOFF FAIL ccr_top_eco2 (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, faults
   SIGNOFF FAIL ccr_top_eco2_150 (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, faults
   frozen: ports, pins, pin_order, outline, placement, base_layers 0 changes; Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2 0 changes
   goals: cells added 0, removed 0, resized 0, moved 0; nets_rerouted 128 (at most 128)
   mask check: PASS: 7 layers differ, all of them allowed; cells below the top and the top's instances are equal
   spare check: PASS: 33 full and 0 gate-only clusters, 2586 registers within their region's reach, 54 used spares as named
   own checks: FAIL in check-signoff-margins (FAIL ccr_top_eco2: verdict FAIL, not a pass)
   extra DRC: ran 862 KLayout rules, drc_violations 0 (3,034 s)

The record item had no figures of the two new configurations to compare with, so make record
wrote them from e9's reports, and the four released configurations' rows stayed r15's. The
margins check fails on any verdict but PASS. The own checks at 6.667 ns were not run in e9.
Setup and hold at sign-off are +1.502 and +0.090 ns at 133 MHz and +1.067 and +0.090 ns at
150 MHz, against release 1.4's +1.505, +1.067 and +0.086 ns. Clock-tree slew at the registers
rose from 63 to 91 ps at the typical corner (limit 150 ps), from the leaves that reach a flop
of the next cluster. Power is 146.88 and 165.10 mW (1.124 times).

The changed wires, coloured by metal (Metal1 green, Metal2 blue, Metal3 red, Metal4 orange),
over the cell outlines of the south strip, west and east of x 3,100 um:

.. image:: ../doc/img/ccr_top_eco2_west.png
   :alt: New wires of the ECO between x 2,140 and 3,120 um: the ID gates at c16 and the flags of quadrants 0 and 1

.. image:: ../doc/img/ccr_top_eco2_east.png
   :alt: New wires of the ECO between x 3,050 and 4,210 um: the slot decode, the flags of quadrants 2 and 3 and the status-word muxes by the FIFO

What was not checked here: the stricter antenna deck, the crosstalk check at 6.667 ns and the
top's views against flat timing were left to the release run. Release run r17 and run sa1 then
ran all three on the same layout (run record, Release 1.5 sign-off).
