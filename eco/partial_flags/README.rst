Partial-frame flags and metal revision (release 1.5)
====================================================

Release 1.5 adds PARTIAL to the status beat ([24:21], quadrant q at bit 21+q) and moves ID to
0x0CC2_0002 (interface notes, Readout stream and Registers). It is made as a metal-only ECO of
the routed release 1.4 top: every cell and every base layer stays as released, spare cells of
release 1.4 take the new logic, and the new wires lie on Metal1 to Metal4. rtl/, tb/,
tests/cases and model/ stay as release 1.4 has them. This folder holds the change:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - rtl.patch
     - ccr_readout: the PARTIAL registers, the status-word select and the mux in front of the
       FIFO; ccr_top: the controller's existing quad_outside fed to the readout (ccr_ctrl is
       not changed); ccr_ahb_slave: the ID value
   * - model.patch
     - the reference model and the case generator
   * - tb.patch
     - the testbench's new checks and the two checks that it replaces
   * - cases.patch
     - the case files as the patched generator writes them
   * - plusargs.txt
     - the bench runs that the patch adds, appended to the released list in the ECO top's
       design files (designs/ccr_top_eco2.json and its 150 MHz copy)
   * - edits.tcl
     - the change as edits of the released netlist, each a pin moved onto a net
   * - eco.tcl
     - the ECO stage: the edits, and the route of the changed nets with every other net held
   * - import.tcl, report.tcl
     - the spliced DEF read back, and its checks, extraction and reports
   * - release_1_4.sha256, release_1_4_top_views.sha256
     - release 1.4's checksums of the files that the rebuild must reproduce
   * - eco.mk
     - the make rules, included by the Makefile

How make applies it
-------------------

* ``make eco2-source`` copies rtl, tb, tests and model to build/eco/partial_flags and applies
  the four patches in the order above, without fuzz. A patch that does not apply stops the
  build. Files whose content is unchanged keep their dates.
* ``make check-release-1-4`` rebuilds release 1.4 from the locked RTL and the unchanged scripts
  (``make top``) and compares both levels' GDS, DEF, final netlists and the quadrant's views
  with release 1.4's checksums. The hand-off compares the top's views.
* ``make eco2`` synthesizes the patched RTL whole (build/eco2/ccr_top/synth, the netlist that
  sign-off proves the ECO top equal to), runs the ECO stage on the rebuilt 1.4 top, and makes
  the GDS and the pictures of the change by the top's own rules.
* ``make eco2-bench`` runs the patched model's tests and the patched bench on the patched RTL,
  as CI does.
* At commit 1ec0129, ``make signoff`` and ``make handoff`` include all of it. Later commits
  build only ``make eco2-source``, as the base of release 1.7's patch set (Reset crossings).

The ECO stage
-------------

The edit list was written by hand from the patched RTL and is proved equal to it by sign-off's
equivalence check, which compares the ECO top with the patched RTL synthesized whole. The ID's
decode of read address 0 was found in the released netlist by random simulation of the read
data's logic (scripts/find_decode_net.py), and the proof settles it.

eco.tcl opens the rebuilt 1.4 top and applies the edits. Each edit takes a spare pin off its tie
net or an output pin off nothing and connects it, or moves a released pin onto a new net; no
cell is created, removed, resized or moved. The stage then sorts the nets that changed:

* a new net, and a released net whose wire lies within Metal1 to Metal4, is routed again whole;
* a released net with wire above Metal4 may only gain pins. It keeps its wire, and its new pins
  and its driver (or a pin that the edits name) form a branch that is routed on its own;
* the tie nets of every cluster that gives a cell to the change are routed again, so that their
  wires can move off the pins that the change uses.

Every other net is made special for the session, its wire copied shape by shape, so that the
router treats it as fixed metal. The changed nets are routed on Metal2 to Metal4. The released
DEF then takes the new wiring of the changed nets, and each branch is appended to its net
(scripts/eco_splice.py), so that every other net keeps its released wiring text for text. The
result is read back, and the router's own check, the antenna check, a wiring check for opens
and dead ends, extraction and the flow's timing reports run on it.
