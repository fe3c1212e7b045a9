Firebrick-CCR release 1.0
=========================

Release 1.0 is commit 4831d6e. It holds the photon-coincidence correlator as a hard macro
(ccr_top) with four hardened quadrant partitions (ccr_quadrant), in IHP SG13G2 at 133 MHz,
signed off at both levels.

Contents
--------

* RTL of both levels (rtl/), unchanged since the RTL freeze at commit 1d1086f.
* The reference model (model/), the testbench (tb/) and its generated expected data
  (tests/cases/, made by tests/gen_cases.py), and the checks inside the RTL (make rtl-checks).
* Constraints for the func and shift modes of both levels (constraints/).
* The flow from RTL to GDS (flow/, with the tool layer in tools/), the sign-off configurations
  and locked limits (signoff/), and the project's own checks (signoff.mk, scripts/).
* The hand-off views that ``make handoff`` collects into build/handoff/LEVEL/, listed in
  the integration notes (Hand-off files).

Release run
-----------

Run r1 built commit 4831d6e from a clean checkout, with build/ linked to an empty folder, by
``make signoff`` and then ``make handoff``, at eight threads for the flow and twelve for the
sign-off command. It took 24 minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ccr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   own checks: all 8 pass

On the same build the sign-off command was then run once more on each level with --release,
whose bars fail any open item and which compare the figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS ccr_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock item is not applicable in a checkout outside the project's workspace, which holds
the locked limits. The limits files in signoff/ are the locked ones: the lock check passed on
both levels in the workspace at the same commit (--only lock).

.. list-table::
   :header-rows: 1

   * - figure
     - ccr_quadrant
     - ccr_top
   * - worst setup slack, every mode and corner (ns)
     - +0.841
     - +0.670
   * - worst hold slack, every mode and corner (ns)
     - +0.078
     - +0.076
   * - synthesized cells
     - 16,944
     - 10,633
   * - placed cells (no fill)
     - 22,209
     - 22,544
   * - utilization
     - 52.19%
     - 81.31%
   * - die area (um2)
     - 1,482,521
     - 8,228,159
   * - static IR drop
     - 0.046%
     - 0.041%
   * - power on the workload (mW)
     - 31.0
     - 146.0 (four quadrants included)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The testbench's workload run gives 2,140 updates per us, 2,069 clk_rd cycles for a full dump
and 176 clk_core cycles from a restart request to RUN, on the RTL and on the final netlists.
The project's own checks give clk_core 4.998 ns of insertion and 0.523 ns of skew, clk_rd
2.654 ns, and flat setup and hold of +0.670 ns and +0.075 ns across the partitions.

The manifests of the hand-off name the commit as 4831d6e with "-dirty", because the run itself
rewrites three tracked files (the two layout pictures in doc/img/ and runs/signoff.csv). No
source file differed from the commit. The rewritten files were committed after the run.

Known limitations
-----------------

* The kit's extra DRC rules are left out at the top, as a release of over 10,000 cells does.
  They ran with no marker on an earlier top layout (t17), and the quadrant runs them.
* The top's IR drop is fed at its own TopMetal2 pins. The chip's grid must reach them; the
  quadrant's share is fed at the top's vias onto its pins.
* The top's pin placement in this release walks a set of names, whose order follows Python's
  string hashing, so a rebuild of 4831d6e can give another top layout (c2, of the same flow
  inputs, did, and passed sign-off too). Commit 5340e54 sorts the names. Builds after it (c3
  and c4, under other hash seeds) reproduce r1's DEF, netlist and GDS byte for byte.
* Mutants that no pin test can show stay listed in the testbench notes (Surviving mutants) with their reasons.
* No miss stands in signoff/pending.
