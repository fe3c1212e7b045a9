Top clock tree and the quadrant's own views
===========================================

Runs t04 to t07 replaced the interim quadrant abstract with the quadrant's own views and
built the top's clock tree. t04 used the views of the placed quadrant, and from t05 on the
top reads the views of the routed quadrant (build/ccr_quadrant/views, source.txt names
final/ccr_quadrant.odb). The routed views give a leaf latency inside the quadrant of 0.54 to
0.69 ns at the slow corner, far below the plan's 2.2 ns.

With the real views the placed top needs no repair of real paths. t05 missed only on
scan_en into the outer quadrants in functional mode (-0.43 ns), a path that sign-off does not
have, because its functional mode holds scan_en at 0.

Clock structure
---------------

The tree is built by flow/ccr_top/clock_trunk.tcl and balanced by clock_balance.tcl, both
finding every object by query:

* A line of small buffers from the clk_core pin to a root buffer (sg13g2_buf_16) in the top
  row of the north band. Its length sets the insertion, which both ends of every path share.
* West and east trunk halves on Metal5, each from the centre to a tap midway between its two
  root gates, with a repeater every 800 um at most. The tap feeds both gates, so the four
  gates sit at the same wire length from the root.
* A south line down the channel between u_quad1 and u_quad2 to a tap below the channel's
  mouth. The builder makes the south strip's tree below that tap.
* A line from each root gate output to its gclk_q reset synchronizer, lengthened until the
  synchronizer ticks with the middle of the quadrant's leaves.
* A delay line from the clk_rd pin to the functional input of its test clock mux, and from
  t13 on a test clock branch to both muxes' clk_core inputs (see ccr_top_t11_corner_budgets).

The balance reads the quadrant's leaf latency from its slow view (the middle of
min_clock_tree_path and max_clock_tree_path at the slew on gclk) and sets each line's
length until what it drives arrives within half a stage of the aim.

Insertion aim
-------------

t06 balanced the south strip to the quadrant leaves with no added delay. The leaves then
sat at 2.07 ns, and the event inputs missed:

.. code-block:: text

   u_ctrl.code_start_q$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.80    9.42   -0.62 (VIOLATED)
   u_quad3/ev_code_start (ccr_quadrant)                  8.90    9.51   -0.61 (VIOLATED)
   u_quad0/ev_code_start (ccr_quadrant)                  8.90    9.51   -0.61 (VIOLATED)

The front end launches at its full insertion of 5.1 ns, and the event budget counts from
our own mean arrival, so every nanosecond that our tree is shorter comes off the events'
3.9 ns. ev_code_start must cross 2.3 mm to the outer quadrants and to the controller. The
fix was to aim the leaves near the cap: 4.4 ns in t07 and 4.7 ns from t12 on, with the
added delay in the shared line ahead of the root, where the derates cost no skew. The
plan's split (0.7 ns shared, 1.0 ns trunk and gate, 2.2 ns in the quadrant) is therefore
not kept: the shared part is about 2.9 ns and the quadrant's own part about 0.6 ns.

Scan enable from the tree on
----------------------------

With the tree at full insertion, a free scan_en reached the hclk registers' scan enables as
a clk_core input (-2.27 ns on 1,275 ends in the first t07 attempt). From the tree on, the
flow holds scan_en as sign-off's modes do: 0 under the functional SDC and 1 in the shift
hold pass. The SDC's comment and doc/constraints.rst say so.

.. list-table::
   :header-rows: 1

   * - figure
     - t05 (placed)
     - t06 (tree, leaves at 2.07 ns)
     - t07 (tree, leaves at 4.4 ns)
   * - setup WNS, slow (ns)
     - -0.427 (scan_en only)
     - -0.70 (scan_en and events)
     - 0.62
   * - hold WNS, fast (ns)
     - ideal clocks
     - 0.10
     - 0.10
   * - quadrant leaves, slow (ns)
     - ideal
     - 2.07
     - 4.42

Not checked here
----------------

* The gclk_q synchronizers are balanced to the quadrant's view, not to flat timing. Removal
  at the quadrant's flops rests on the view's figures.
