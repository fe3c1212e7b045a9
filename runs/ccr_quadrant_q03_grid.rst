Quadrant power grid: Metal5 straps over the core
================================================

The first grid had Metal1 rails, Metal5 horizontal straps across the whole core at a
pitch of 37.8 um, and TopMetal1 vertical straps at 76.8 um, with the rails joined to
TopMetal1 by stacked vias. Run q03 repeats it on the current netlist, and the grid stage
stops:

.. code-block:: text

   Remaining channel (2.8800, 7.3400) - (1517.2800, 22.9000) on Metal1 for nets: VDD
   Remaining channel (2.8800, 177.4400) - (1517.2800, 193.0000) on Metal1 for nets: VSS
   Unable to repair all channels.

35 bands of rails, each across the full width, were left without a connection. The Metal5
straps run parallel to the rails, and a stacked via from a rail to TopMetal1 cannot pass a
Metal5 strap of the other net, so the rails under and beside each strap were cut off.

Fix
---

* The Metal5 straps now exist only over the SRAMs, in a grid of their own. They cross
  the SRAMs' upright Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and connect up to the
  TopMetal1 straps. Over the standard cells, the rails connect straight to TopMetal1.
* The gaps beside and between the SRAMs have no rows at all, so no isolated rail piece is
  left there without a TopMetal1 strap above it.

.. list-table::
   :header-rows: 1

   * - figure
     - Metal5 over the core
     - Metal5 over the SRAMs only
   * - rail bands without a connection
     - 35
     - 0
   * - SRAM supply pin shapes without a Metal4 to Metal5 via
     - not reached
     - 0 of 448
   * - supply pins on no net
     - not reached
     - 0

Not checked
-----------

The static IR drop of the grid has not been analysed. The rails run up to 38 um to the next
TopMetal1 strap of their net, and they are the first place to look if the quadrant misses
its 1.5%.
