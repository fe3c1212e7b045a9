Release 1.4 spare cells
=======================

Release 1.4 lays both levels out again with spare clusters (plan, Release 1.4). This record
covers the development runs s1 to s6, from the first layout with spares to the candidate that
the release run repeated, with what failed on the way and what each fix changed. Every run
built both levels from the RTL with eight threads, except s4.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - what changed
     - what it showed
   * - s1
     - the spare stage on both levels, 28 full and 4 gate-only clusters in the quadrant, 31 at
       the top; clk_rd aimed at 2.33 ns
     - The first sign-off stopped in the netlist reader: a tie net named like its tie cell
       ("Cannot add cell spare_c06_tie0 because a signal with the same name was already
       created"). With the nets renamed to low<k>, both levels passed every item but the
       record. The south rows had 4 gate-only clusters where the map asked 6, from an integer
       division in the grid. The spare check then failed on the top, where legalization had
       pushed two clusters' cells into the congested region and the estimator's registers lay
       up to 428 um from a spare flop (reach 260 um).
   * - s2
     - the clusters' clock cell inv_4 instead of inv_2
     - The quadrant's tree had used inv_4 for most leaves in s1 and went back to inv_2 in s2.
       The tree builder sizes each leaf on its own, so the check now asks the clock cell to be
       one of the tree's leaf types.
   * - s3
     - clusters FIRM, the top's clusters at the macros' 2 um halo
     - The estimator's worst register came to 230 um, within 260 um. The ties of three top
       clusters spilled into a third row, above the two-row footprint that the search had
       checked, and into the congested region's exclusion.
   * - s4
     - CTS_BUF_DISTANCE 200 um in the quadrant, quadrant only, four threads
     - A trial against the quadrant's clock-path slew at the typical corner, 0.1297 ns in s1
       (20.3 ps inside 0.15 ns), at a parent net that runs from the channel around the lower
       SRAM row to the south rows. The tree grew to 683 buffers and 18 levels (s2: 639 and
       6), which would add insertion and fill the leaves, so it was not adopted.
   * - s5
     - clusters packed into exactly two rows; the top's map counts 33 clusters
     - Both spare checks passed. The quadrant passed every sign-off item but the record. The
       top failed the data slew limit on five pins behind the scan_en port buffer, which the
       clock tree stage's shift-mode hold repair had sized down from buf_16 to buf_1, and
       whose four later loads read 0.70 ns at the slow corner. Repair had skipped the net,
       because the stage held scan_en constant by case analysis.
   * - s6
     - electrical repair lifts scan_en's case analysis too
     - The scan_en port buffer came back to buf_4 in global routing. Both levels passed every
       sign-off item at both grades but the record, whose figures had moved with the spares, and
       the top's levels item, which reads the quadrant's verdict. The own checks passed at both
       periods but check-signoff-margins, which reads those verdicts, while the slack under it
       met the margins. make record then took s6's figures into runs/signoff.csv.

Clusters of the release
-----------------------

Release run r15 repeated s6: both levels' GDS are equal by sha256. The pictures show the
quadrant's clusters and the middle of the top's south strip, with the macros and the spare
cells alone (make doc-images):

.. image:: ../doc/img/ccr_quadrant_spares.png
   :alt: The quadrant's 34 spare clusters

.. image:: ../doc/img/ccr_top_spares.png
   :alt: Spare clusters in the middle of the top's south strip

The spare check of r15 reads, for each region, the worst register against the map's reach:

.. code-block:: text

   region         kind  clusters registers  worst um  reach um
   south_west     gates        3        15     590.0     600.0
   south_east     gates        3        13     528.0     600.0
   south          none         0        16     324.0     600.0
   channel        full         7       576     140.0     180.0
   north          full        21      2634     190.0     200.0
   north0..3      full       1 each    2 each   14.0     120.0
   estimator      none         0       776     234.0     260.0
   strip          full        29      1797     250.0     260.0

The nearest parent clock net with a free load is at most 124 um from a quadrant cluster
(gclk), and at the top 124 um (clk_core), 186 um (hclk) and 192 um (clk_rd).

Not run: the extra DRC rules ran once, on s6's top GDS. The quadrant's spare picture shows
cells only, not the tie nets.
