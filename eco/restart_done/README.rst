Restart-done interrupt (release 1.3)
====================================

Release 1.3 adds IRQ_STATUS[2] and IRQ_ENABLE[2], RESTART_DONE, to the released design as a
functional ECO of its routed top (interface notes, Restart done). rtl/, tb/, tests/cases and
model/ stay as release 1.2 has them. This folder holds the change:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - rtl.patch
     - ccr_ahb_slave: the new status and enable bits, the previous RUN flags and the set
   * - model.patch
     - the reference model and the case generator
   * - tb.patch
     - the testbench's new checks and runs; it only adds to the released bench
   * - cases.patch
     - the case files as the patched generator writes them
   * - plusargs.txt
     - the bench runs that the patch adds, appended to the released list in the ECO top's
       design file (designs/ccr_top_eco1.json)
   * - restart_done_logic.sv
     - the logic that the change adds to the released top, written against its registers
       and ports, for synthesis on its own
   * - eco.tcl
     - the ECO stage on the routed release 1.2 top
   * - region_image.py
     - the picture of the ECO region, with the added cells outlined
   * - release_1_2.sha256, release_1_2_top_lef.sha256
     - release 1.2's checksums of the files that the rebuild and the ECO top must reproduce
   * - eco.mk
     - the make rules, included by the Makefile

How make applies it
-------------------

* ``make eco1-source`` copies rtl, tb, tests and model to build/eco/restart_done and applies
  the four patches in the order above, without fuzz. A patch that does not apply stops the
  build. Files whose content is unchanged keep their dates.
* ``make check-release-1-2`` rebuilds release 1.2 from the locked RTL and the unchanged
  scripts (``make top``) and compares its GDS, DEF, netlists and the quadrant's views with
  release 1.2's checksums.
* ``make eco1`` synthesizes the patched RTL whole (build/eco1/ccr_top/synth, the netlist that
  sign-off proves the ECO top equal to), synthesizes restart_done_logic.sv on its own, and
  runs eco.tcl on the rebuilt 1.2 top. The GDS and pictures follow by the top's own rules.
* ``make eco1-bench`` runs the patched model's tests and the patched bench on the patched RTL,
  as CI does.
* ``make signoff`` and ``make handoff`` include all of it.

The ECO stage
-------------

The change was spliced in by hand rather than by resynthesizing the top, because synthesis of
the whole patched top renames and regroups logic far from ccr_ahb_slave. The added logic is
written as its own module whose ports are the released top's registers, ports and the two
released next-state nets that it extends (read data bit 2 and irq), and is synthesized alone.
eco.tcl finds every object by query, creates the cells under the RTL's register names, turns
the registers into scan flops on the hclk chain next to their nearest ccr_ahb_slave flop,
hangs them on a new leaf beside the nearest hclk leaf, legalizes only the new cells with every
released cell locked, repairs with every released cell and untouched net held, and routes the
changed nets again. The plan gives the change list and the frozen figures (Release 1.3).
