Release 1.3 ECO
===============

Release 1.3 adds RESTART_DONE (IRQ_STATUS[2], IRQ_ENABLE[2]) to the routed release 1.2 top
as a functional ECO (plan, Release 1.3). This record covers the stage's runs from the first
try to the release run r14, the netlist difference, the cells added with their places, the
nets routed again, the timing before and after at both grades, and what failed on the way.

Release 1.2 rebuilt
-------------------

Every ECO run starts from release 1.2 as make rebuilds it from the locked RTL and the
unchanged scripts. A clean rebuild (run rb, a clone of bbcd85b) and the release run r14 both
gave the same files as r13:

.. code-block:: text

   PASS  build/ccr_quadrant/final/ccr_quadrant.gds: sha256 4d3e9f14581c5b4f as released, 248 date records, all zero
   PASS  build/ccr_quadrant/final/ccr_quadrant.def: sha256 7637decf0a06255a as released
   PASS  build/ccr_quadrant/final/ccr_quadrant.v: sha256 3bc7d0b656e0602d as released
   PASS  build/ccr_quadrant/views/ccr_quadrant.lef: sha256 e7ca742dc96e5b44 as released
   ...
   PASS  build/ccr_top/final/ccr_top.gds: sha256 9e6683607f8e8202 as released, 502 date records, all zero
   PASS  build/ccr_top/final/ccr_top.def: sha256 b30bdac864a16627 as released
   PASS  build/ccr_top/final/ccr_top.v: sha256 02ac099a1da1bef4 as released
   rebuild: 10 of 10 files as released

The GDS writer stamps no date, so no XOR was needed. scripts/check_rebuild.py was seen
failing on a copy of r13's top GDS with one byte changed near its end, and passing a copy
with a year written into its first BGNLIB record as equal once its dates are zeroed. Neither
copy is kept.

Netlist difference
------------------

Synthesis of the patched RTL gives 10,824 cells against 10,769 for the released RTL, 55 more.
The added logic synthesized on its own (restart_done_logic) has 45 cells, 6 of them
registers, and 87 nets:

.. code-block:: text

   Note: [FLOW-040] 45 cells, 6 of them registers, area 702.0; the clock of 20.00 ns is met with 3.21 ns to spare

The ECO top adds those 45 cells, an inverter that reads hreadyout's complement register, one
hclk leaf and 16 repair buffers (63 in all), removes, resizes and moves none, and changes the D
input of two released flops (u_ahb.hrdata[2] and u_ahb.irq), which now read the OR of the
released next state and the new term. The new flops went into the hclk chain as the stage
printed:

.. code-block:: text

   restart_done: scan u_cdc_snapshot.dst_data[1] -> u_ahb.last_run[0] -> u_ahb.last_frame_num[4]
   restart_done: scan u_ahb.last_run[0] -> u_ahb.last_run[1] -> u_ahb.last_frame_num[4]
   restart_done: scan u_ahb.last_run[1] -> u_ahb.last_run[2] -> u_ahb.last_frame_num[4]
   restart_done: scan u_ahb.last_frame_num[7] -> u_ahb.last_run[3] -> u_ahb.last_frame_num[5]
   restart_done: scan u_cdc_commit.hold[197] -> u_ahb.irq_enable[2] -> u_ahb.hrdata[8]
   restart_done: scan u_ahb.rate_thr[0][9] -> u_ahb.irq_status[2] -> u_ahb.phase_addr[6]

Cells added
-----------

All of them lie in the south strip between x = 1,990 and 2,585 um and y = 75 and 265 um,
north of the FIFO SRAM u_readout.u_fifo.u_sram_hi, where ccr_ahb_slave and the snapshot
crossing sit. The stage lists each with its place in build/eco1/ccr_top/reports/
restart_done_cells.tsv. The legalizer moved the last_run flops up to 91 um from the mean
place of their nets, because the strip is full around the snapshot registers.

.. image:: ../doc/img/ccr_top_eco1_region.png
   :alt: The ECO region of the top with the added cells outlined

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - where
   * - u_ahb.last_run[0] to [3], sdfrbpq_1
     - 4
     - x 2,464 to 2,531 um, y 227 to 265 um, beside u_cdc_snapshot.dst_data[0:7]
   * - u_ahb.irq_status[2] and irq_enable[2], sdfrbpq_1
     - 2
     - x 2,380 and 2,253 um, y 159 and 163 um
   * - logic of the change (restart_done_038 to 076)
     - 39
     - the decode of the read address near the haddr port buffers (x 2,090 um) and the
       status and read logic near u_ahb (x 2,310 to 2,580 um)
   * - restart_done_u_ahb_hreadyout_inv, inv_1
     - 1
     - x 2,223 um, y 174 um, on the Q of u_ahb.hreadyout
   * - clkbuf_leaf_restart_done, inv_4
     - 1
     - x 2,469 um, y 204 um, beside clkbuf_leaf_44
   * - fanout and slew buffers
     - 15
     - on nets of the change and on released nets that it loads past a limit
   * - hold buffer
     - 1
     - on a scan input that the new flops drive

Nets routed again
-----------------

The stage routed 111 nets again: the nets of the new cells and of the repair buffers, the two
D nets that it moved, the branch of the new leaf and the scan inputs that it rewired
(build/eco1/ccr_top/reports/restart_done_nets.txt). Sign-off's frozen check counts 140 nets
whose wires changed, the router's neighbours included. The supply grid was not touched.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r13)
     - ECO top (r14)
   * - sign-off setup / hold at 7.5 ns
     - +1.448 / +0.076 ns
     - +1.448 / +0.076 ns
   * - sign-off setup / hold at 6.667 ns
     - +1.031 / +0.076 ns
     - +1.031 / +0.076 ns
   * - flat setup / hold at 7.5 ns
     - +1.063 / +0.066 ns
     - +1.063 / +0.067 ns
   * - flat setup / hold at 6.667 ns
     - +0.230 / +0.066 ns
     - +0.230 / +0.067 ns
   * - flat recovery / removal at 7.5 ns and 6.667 ns
     - +2.853 and +2.020 / +0.115 ns
     - +2.850 and +2.017 / +0.113 ns
   * - crosstalk judged, top setup / hold at 7.5 ns
     - +0.775 / +0.048 ns
     - +0.542 / +0.047 ns (setup at u_ahb.hrdata[2])
   * - crosstalk judged, top setup / hold at 6.667 ns
     - +0.138 / +0.048 ns
     - +0.137 / +0.047 ns
   * - hclk insertion / skew (own clock script)
     - 1.090 / 0.133 ns
     - 1.144 / 0.178 ns
   * - hclk port register skew, slow corner (sign-off)
     - 0.044 ns
     - 0.095 ns
   * - clk_core insertion / skew, clk_rd insertion
     - 4.781 / 0.357 ns, 2.698 ns
     - the same
   * - AHB outputs, latest valid time after hclk, slow / fast (port paths, flat)
     - 2.042 / 0.810 ns
     - 2.092 / 0.828 ns
   * - power on the workload at 7.5 / 6.667 ns
     - 145.67 / 163.74 mW
     - 145.70 / 163.77 mW

The new read term makes u_ahb.hrdata[2] the top's worst end at 7.5 ns once the crosstalk
delta is taken off (+0.542 ns, on an hclk path that does not scale with clk_core). The hclk
leaf that the flops hang on is the tree's latest, 54 ps after release 1.2's latest sink,
because its branch now drives nine inverters. The AHB outputs leave up to 50 ps later at the
slow corner, at hrdata[1] and hreadyout, whose nets the router moved beside the change (their
wires gained up to 7 fF); every port budget keeps more than 8 ns.

What failed
-----------

The stage took seven runs in the workspace (e1 to e7) before the release run r14, and the
candidate c1 ran between e6 and e7. Each was judged by the stage's own timing and by a partial sign-off of the ECO top.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - what failed
     - fix
   * - e1
     - Repair with the flow's margins and nothing held added 98 hold buffers on ends that the
       change did not touch (the router pads ends that meet hold narrowly), 156 cells in all,
       with 303 nets to route again.
     - Every released cell and every net that no new cell touches is held during repair.
   * - e2
     - 58 cells added and 105 nets, but shift-mode hold read -0.06 ns at the fast corner on the
       scan inputs that the new flops feed, since hold was repaired in func mode only.
     - Hold is repaired in the other modes as the released ECO stage does (hold_modes.tcl).
   * - e3
     - equiv and rtl failed on u_ahb.hrdata[2], irq_enable[2] and irq_status[2]. The stage
       read hreadyout from its flop's Q, but synthesis keeps a register that resets to 1 as its
       complement.
     - Such registers are read behind the inverter on their Q.
   * - e4
     - equiv, rtl, frozen, slack and the other layout checks passed, and electrical failed on
       port_buffers: the logic read seven haddr ports before their buffers, because an antenna
       diode on the port net hid the buffer from the query.
     - Antenna diodes are passed over when the port buffer is found.
   * - e5
     - The stage stopped on hwdata[2], whose port buffer is a delay cell that hold repair put
       in.
     - Delay cells are taken as port buffers too.
   * - e6
     - Every item of both ECO configurations but the bench items passed, and the own checks
       passed 10 of 10 at both periods.
     - none
   * - c1
     - The stage stopped in a clean clone because its reports folder did not exist. Once
       that was mended, both ECO configurations failed power and ir, whose workload entry
       ``test=workload`` no longer named a run once the runs carry ``+cases``, and record,
       which had no rows for them yet. Everything else passed, and the own checks passed 10 of
       10 on both tops at both periods. The hand-off's port paths read hrdata[1] and hreadyout
       0.052 and 0.047 ns later than release 1.2 at the slow corner.
     - The make rule creates the folder, each top names its own workload, and c1's figures
       were recorded.
   * - e7
     - The stage had read hreadyout behind the released inverter that drives its port
       buffer, which added load there.
     - An inverter of the change's own reads the complement register (63 cells). hreadyout
       then reads 0.030 ns later than release 1.2, and hrdata[1] 0.050 ns, from wires that the
       router moved beside the change.

One more fault was found in the make rules. In e6, the own checks of the ECO top named the
ECO database as an input of the crosstalk check, and make saw a rule for it whose inputs
include the rebuild of release 1.2. Because the own checks run with CORE_PERIOD set to 7.5 on
the command line, the quadrant flow started again at 7.5 ns and overwrote the workspace's
quadrant views while a sign-off run of ccr_top_eco1_150 was reading them. The runs were
stopped, the quadrant was restored from run rb, and the ECO stage's product is now named by a
file of its own (stamps/eco.done), so that no check can make it. The 150 MHz sign-off and the
own checks were then run again.
