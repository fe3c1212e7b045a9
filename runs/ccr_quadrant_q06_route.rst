Quadrant routing: the lower middle gap and the tree's mean arrival
==================================================================

Runs q06 and q07 took the quadrant past detailed placement for the first time: clock tree
with timing repair, global and detailed routing with antenna repair, fill, the ECO on
extracted wires, the GDS and the timing views. Both routed with no violation left. Two
things had to be mended on the way.

Congestion in the lower middle gap
----------------------------------

In q06 the first global route of the routing stage overflowed the adjusted capacity by
76 tracks, and the placement stage's estimate by 76 as well. Every overflowing gcell edge
was vertical and lay in the middle gap of the lower SRAM row, between x = 734 and 785 um
and y = 36 and 173 um. The nets there are the dump data, the status data, the dump address
and the scan enable, which all cross that row to the south pins, as the design review
foresaw (DR-13). The real tracks were free, and detailed routing ended with no violation.

The adjustments keep 35% of Metal2 for routing, so that cell pins stay reachable. The gap
holds no rows and no pins, so that reserve is lost there, and a lower Metal2 adjustment
gives the gap its tracks back. A regional adjustment over the gaps alone does not serve,
because the router applies it on top of the layer's own and the overflow rose to 283. We
set Metal2 to 0.5 for the whole quadrant in q07.

.. code-block:: text

   q06  Total   854362   155898   18.25%   0 /  3 / 76
   q07  Metal2  130608    27831   21.31%   0 /  1 / 29
   q07  Metal4  221478    41383   18.68%   0 /  1 / 11
   q07  Total   893880   154416   17.27%   0 /  2 / 40

The overflow left in q07 is split between Metal2 and Metal4 in the same gap, so both layers
are near their real capacity there. Detailed routing time did not change (about 2 s).

Port budgets before the wires were known
----------------------------------------

The SDC counts the event input delay from the tree's mean arrival (3.8 + 5.1 - 1.7 - mean).
The routing stage first read the SDC straight after loading the database, when no wire had
a parasitic yet, and mean_clock_arrival gave 0.44 ns at the slow corner instead of 0.78 ns.
The event inputs were thus timed 0.34 ns too late, and setup read +0.05 ns where it was
+0.31 ns.

Once the tree exists, the stages now estimate the wires before the SDC is read, and the
routed stages read the SDC again after the extracted SPEF. The sign-off command reads the
SDC after its own extraction, so this matches it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - q06
     - q07
   * - global route overflow (tracks)
     - 76
     - 40
   * - overflow at placement (tracks)
     - 76
     - 19
   * - router violations
     - 0
     - 0
   * - setup WNS at slow after routing (ns)
     - +0.31
     - +0.31
   * - hold WNS at fast after routing (ns)
     - +0.04
     - +0.03
   * - after the ECO: setup at slow, hold at fast (ns)
     - not run
     - +0.31, +0.13
   * - utilization, routed
     - 53.13%
     - 53.16%

Timing here comes from the router's own extraction with one set of rules. The ECO run of
q07 then went through the sign-off command's timing checks, which the record "Quadrant
sign-off timing: port buffers and hold in shift mode" takes up.

Not checked
-----------

* The tree inside the quadrant reaches its registers after about 0.75 ns at the slow
  corner, not the planned 2.2 ns. The views of the placed database (make views-place)
  still carry the planned 2.2 ns. Those of the final database carry the built tree.
* These runs used the netlist with NEIGHBOR_PAIRS = 10.
