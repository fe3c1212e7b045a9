Quadrant utilization after the clock tree
=========================================

The utilization target of 52% (50 to 54) counts standard cells, fill and decap excluded,
and the four SRAMs over the core of the routed quadrant. The flow stops at detailed
placement, so run q04 took the placed database of q02 through a trial clock tree and a
hold repair with a 0.1 ns margin, to see how much the later stages add. The script is not
part of the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - cell area (um2)
     - utilization
   * - synthesis
     - 313,058
     - 47.6%
   * - global placement (scan flops, tie cells)
     - 360,331
     - 50.9%
   * - detailed placement with repair
     - 384,675
     - 52.5%
   * - trial clock tree and hold repair
     - 399,924
     - 53.6%

The SRAMs add 385,067 um2 and the core is 1,465,455 um2. The scan swap alone adds
14.5 um2 to each of the 3,276 flops, and the tie cells of the SRAMs' unused BIST pins
add about 7,400 um2. The trial placed 145 hold buffers and left setup at +0.64 ns and hold
at +0.10 ns over all paths.

Routing repair and antenna diodes will add more, so the routed quadrant will land at
about 54%, the top of the window. There are two ways to 52%:

* NEIGHBOR_PAIRS is due to be set from this first synthesis. The quadrant has 19,123
  cells against the planned 17,000, and fewer pairs shrink the coincidence units.
* If NEIGHBOR_PAIRS stays at 10, the die grows by eight rows to 1,520.16 x 1,005.48 um
  (DIE_AREA and CORE_AREA in flow/ccr_quadrant/config.mk), which gives about 52% routed.

The windows that check_floorplan.py holds each stage to follow from these figures: 47 to
51% after global placement and 48.5 to 52.5% after detailed placement, so that the routed
design stays within 50 to 54%.

Not checked
-----------

The trial tree was built with default settings, not the tree that the flow will build, and
nothing was routed.
