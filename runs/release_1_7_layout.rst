Release 1.7 layout
==================

Both tops of release 1.7 were laid out anew from the patched sources synthesized whole
(10,856 cells), on release 1.4's quadrant, by release 1.4's top stages (1x4, runs k1 to k8) and
release 1.6's (derivative, runs m1 to m6). Each run took about 2.5 minutes from synthesis to GDS
on 8 threads. Figures are the flow's own at the 150 MHz build period unless a sign-off run is
named.

1x4 top: the far FIFO SRAM's read clock
---------------------------------------

Run k1, the first from the new netlist, routed clean, and sign-off of ccr_top failed only its
record item, as a new layout must. The flow's clock report read clk_rd up to 2.811 ns, at
u_sram_hi's B_CLK, against the specification's 2.7 ns and the margins' 2.65 ns (release 1.4:
2.600 ns, also at u_sram_hi):

.. code-block:: text

   2.355         network latency u_readout.u_fifo.u_sram_lo.u_mem/B_CLK
           2.811 network latency u_readout.u_fifo.u_sram_hi.u_mem/B_CLK

u_sram_hi lies 1.0 mm west of every clk_rd register, and the builder gave the two SRAM pins a
macro tree of their own. Its branch to u_sram_hi ran ten inverter levels across 1.5 mm, one of
them an inv_1, where release 1.4's had nine. The fix takes the far SRAM off the builder's tree.

.. list-table::
   :header-rows: 1

   * - run
     - u_sram_hi's clock
     - result on the flow's extraction
   * - k2
     - joined to the nearest register leaf with room, 1,070 um away
     - 2.636 ns, but 0.28 ns of slew at the pin (limit 0.22, 0.20 with the margin)
   * - k3
     - a line of three trunk buffers (buf_8) off the mux output
     - 2.791 ns; each stage 0.25 ns at the slow corner, and the mux output's slew 0.24 ns
   * - k4
     - two root-size buffers (buf_16), the last driving 837 um to the pin
     - 2.485 ns, 0.29 ns of slew at the pin and 0.26 ns at the mux
   * - k5
     - both SRAMs off the tree: u_sram_lo on a leaf, u_sram_hi on three buf_8 with one at the
       pin, three delay stages behind the mux for the registers
     - u_sram_hi 2.226 ns, u_sram_lo on its leaf 2.592 ns, skew 0.578 ns; shift mode's line
       0.281 ns over its aim at its least length
   * - k6
     - only an SRAM with no clk_rd register within 300 um leaves the tree (u_sram_hi), and two
       delay stages sit behind the mux
     - clk_rd 2.039 to 2.503 ns, shift line 0.122 ns over its aim; sign-off of both grades failed
       only the record item

The own checks of k6 at 7.5 ns then failed the tie check on one net, and the margins check on
the sign-off verdict that the record item had failed:

.. code-block:: text

   ties: 238 tie cells drive 1606 pins; nets by load count {1: 6, 2: 1, 6: 66, 7: 119, 8: 45, 9: 1}; 2 block rows
     tie net net147 has 9 loads, over 8

net147 ties eight BIST pins of u_sram_hi low, and the route stage's antenna repair had added a
diode to it, which counts as a load. Run k7 groups the top's ties by seven. Its sign-off runs
at both grades failed only the record item, and its own checks at 7.5 ns passed all but the
margins check on that verdict.

1x4 top: crosstalk at 150 MHz
-----------------------------

k7's own crosstalk check at 6.667 ns found 12 ends below 0, all of the estimator's level
registers:

.. code-block:: text

   ccr_top/func/slow  setup  1.002     1.165  -0.163  u_rate_est.level[3][1]$_DFFE_PP0P_/D   u_rate_est.data[1]$_DFF_PP0_/Q

The path is the compare of a singles count against the three thresholds, 36 cells deep, and
the router's crosstalk delta adds 0.02 to 0.25 ns on nearly every cell of it. The ECO's repair
saw it at -0.190 ns before its route and took its steps back as not worth their area (RSZ-9930);
with the area price raised from 10 to 30 it did the same. A setup repair after the route alone
changed no cell. Run k8 clocks the 32 level registers two delay buffers after their leaves,
which moved the worst end to the status bus from u_quad3 into u_rate_est.data[11] (-0.015 ns
on the flow's extraction), and then repairs setup once more under the crosstalk terms on the
routed wires, which sized that path up and routed 19 nets again:

.. list-table::
   :header-rows: 1

   * - run
     - worst end under the crosstalk terms, flow's extraction at 6.667 ns
   * - k7
     - -0.164 ns at u_rate_est.level[3][1]
   * - level registers late, no last repair
     - -0.015 ns at u_rate_est.data[11]
   * - k8
     - +0.132 ns at u_readout.wr_data[11]

Derivative: slew after the ECO and in the south tree
----------------------------------------------------

Run m1's sign-off failed the electrical item at the slow corner, in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst wire8939/A 0.5158 ns (at most 0.5), _15485_/Y 0.5154 ns (at most 0.5)

_15485_ is an a22oi_1, of which the library has no larger size, between the FIFO SRAMs. The ECO's
repair had buffered its net with wire8939, 110 um away, and the route of the rest took vias up to
TopMetal1. The flow's own ECO report showed the same miss.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - m2
     - a second ECO round repairing the whole design on the extracted wires
     - 19 buffers on nets that only the margin flagged, slew 0.75 ns on the same driver, setup
       0.34 ns and fast hold -0.03 ns: dropped
   * - m3
     - a buffer at the driver's place on each net still over the limit
     - legalizing among locked cells put it 90 um away, 0.52 ns remains
   * - m4
     - the same, with the cells within 10 um of the driver free to move
     - no slew or load miss; sign-off PASS at both grades, but the own clock slew check failed
       at 7.5 ns
   * - m5
     - tree drivers sized up at the ECO on the extracted wires
     - nine drivers sized, and the ECO's reroute left two new slew misses (0.69 ns): dropped
   * - m6
     - tree drivers sized up at the tree stage on the placement's estimate, m4's second round
     - 11 drivers sized; no miss after the ECO's first round, so the second did nothing

m4's clock slew check read 0.208 ns at the slow corner and 0.141 ns at the typical one, over the
limits less 20 ps, on 16 and 27 pins of the south tree. The placement's estimate had shown the
same drivers at 0.17 to 0.195 ns: inv_4 driving seven leaves each.

.. code-block:: text

   FAIL ccr_top/func/slow: clkbuf_leaf_25_clk_south_tap/A (clk_core) slew 0.2083 ns over 0.2200 ns less 0.02 ns
   SLEW 0.195434 clknet_5_3__f_clk_south_tap {clkbuf_5_3__f_clk_south_tap sg13g2_inv_4} 8

Runs k8 and m6 are the release layouts. Their sign-off and own-check figures are in the run
record Release 1.7 sign-off.

Not done
--------

* The 1x4 top's south line landed 38 ps before the quadrant leaves (release 1.4: 7 ps), within
  its half stage, and the events' hold at the quadrants' pins, which counts from the top's mean
  arrival, took most of the ECO's hold buffers (1,412 in k7, release 1.4: 507). No finer
  balance was tried.
* Useful skew and the last repair are set for the 1x4 top only. The derivative's worst end
  under the crosstalk terms at 150 MHz is +0.110 ns without them.
