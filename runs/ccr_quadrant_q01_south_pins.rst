Quadrant placement: south pins and the lower middle gap
=======================================================

Runs q01 and q02 took the quadrant from synthesis to detailed placement with timing repair.
In q01 all 156 south pins sat in one group of 300 um centred on the die. Every one of them
had to cross the lower SRAM row through its 54 um middle gap, and the global route
overflowed there.

The congestion report of q01 put all of the overflow on Metal2 and Metal4 in that gap:

.. code-block:: text

   Metal2           91090         25369           27.85%             0 /  6 / 687
   Total           854362        149545           17.50%             1 /  7 / 712

The tightest area, (748.8, 86.4) to (777.6, 115.2) um, was at 99% of what detailed
routing can fill. Metal2 keeps only 35% of its tracks for routing in the global route,
so that cell pins stay reachable, and the gaps hold no cells, so the shortage is of the
adjusted capacity alone.

Fix
---

We moved the window and threshold pins of zones 0 and 1 (cfg_win[11:0], cfg_kcode[3:0])
into the west side gap and those of zones 2 and 3 into the east side gap. Their registers
feed logic on that side of the quadrant, so these 32 wires now cross both SRAM rows beside
the SRAMs. The middle group keeps the dump, status, control and scan pins (124 pins over
200 um).

.. list-table::
   :header-rows: 1

   * - figure
     - q01
     - q02
   * - overflow over the adjusted capacity (tracks)
     - 670
     - 60
   * - tightest area, share of what detailed routing can fill
     - 99%
     - 80%
   * - setup WNS at slow (ns)
     - -0.264
     - -0.264
   * - register to register WNS at slow (ns)
     - not reported
     - +0.66
   * - placed utilization
     - 52.7%
     - 52.5%

The RTL changed between the two runs (19,139 to 19,123 synthesized cells). The change was
in buffers only, which the floorplan stage removes, and the placed area of q02 equals that
of a later run on the same netlist to the square micron.

Timing
------

Only the 417 event input registers miss setup, all by the same 0.26 ns:

.. code-block:: text

   max_delay/setup group inputs
   ev_time_q[352]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.95    7.21   -0.26 (VIOLATED)
   max_delay/setup group gclk
   u_dump.dmp_data[17]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.97    6.30    0.66 (MET)

This is the constraints, not the RTL. Before the clock tree is built the mean clock
arrival reads 0, so the event input delay comes to 3.8 + 5.1 - 1.7 = 7.2 ns against an
ideal clock and leaves 0.1 ns for the wire from the pin to its register. The same paths
meet by 0.72 ns once the tree is built (run q04). We have not relaxed anything in the flow.
The constraints need a planned arrival in place of the measured one until the tree exists.

Not checked
-----------

* The design is not routed, so no DRC count exists yet.
* Hold is reported with ideal clocks and means little before the tree.
* The overflow map is in build/ccr_quadrant/place/ccr_quadrant_congestion.png. Its only
  overflow lies along the edges of the lower middle gap, one or two tracks per gcell.
