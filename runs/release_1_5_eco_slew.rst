Release 1.5 ECO, data slew and fanout
=====================================

The release 1.5 ECO builds the four PARTIAL flags and the status-word select of ccr_readout
from spare cells of the routed release 1.4 top. The first edit list was correct in function,
DRC, LVS and timing, but the stage's electrical report (eco2_electrical.rpt) had 105 slew
violations at the slow corner and two nets over the library's fanout of 8.

Cause
-----

The first list decoded the slot of each quadrant in the cluster of its flag, so beat[9],
beat[10], beat[11] and dump_busy each ran to four clusters up to 800 um away, and beat[9] and
beat[10] reached a fanout of 10. Each flag's Q then crossed 300 to 700 um to its buffer, the
status-word select buffer drove 963 um with four loads, and the ID gates in c15 sat 150 um from
their a21oi_1 and nand4_1 drivers. The worst lines were:

.. code-block:: text

   spare_c16_o21ai/A1                      0.50    1.75   -1.25 (VIOLATED)
   u_readout.beat[11]$_DFFE_PP0P_/Q        0.50    1.71   -1.21 (VIOLATED)
   u_readout.dump_busy$_DFFE_PP0P_/Q       0.50    0.86   -0.36 (VIOLATED)
   u_readout.beat[10]$_DFFE_PP0P_/Q          8     10     -2 (VIOLATED)

Fix
---

We measured the first result to size every hop (slow corner, routed length): inv_1 0.32 ns at
199 um, mux2_1 0.45 ns at 284 um, buf_2 0.47 ns at 710 um with one load, and a spare
sdfrbpq_1 0.54 ns at 323 um with three loads. The edit list was then rewritten as follows.

- The slots are decoded once, in c20, the only cluster that beat[11:9] reach. The decode
  takes the release's own ~beat[11], ~(beat[10] | beat[9]) and beat[10] & beat[9] nets, so
  beat[9] gains no load and beat[10] gains one (fanout 8).
- Quadrant 0's flag is in c17, beside quad_outside[0] and a west copy of ~quad_run[0]
  (net7326). Quadrants 1 and 3 are in c19 and quadrant 2 in c20, beside the run decodes of
  ccr_ctrl. quad_outside[1] and dump_busy come over through buf_2 repeaters.
- Every flag leaves its cluster through a repeater beside the flop (buf_2, inv_4 or an inverter
  pair) and reaches the FIFO's data pins, which are at c22.
- The status-word muxes are at c21 and c22 in front of each wr_data hold chain (bit 23 after
  its first buffer). Bits 22 and 23 are nor2 and nand2 muxes, because c22 has one mux2.
- The ID gates move to c16, next to the address 0 decode (_01132_). Bit 1 takes the other input
  of its OR (_09810_/A, driven by _01542_).
- partial[q] now takes quad_outside[q] | ~quad_run[q]. A quadrant that leaves RUN stays out at
  least two cycles, so the ~quad_run_q term covers no further frame. The RTL patch drops the
  term and the quad_run_q port to match.

Four tries failed on the way and are fixed in the list. spare_c21_buf/X still has no pin
access. With bit 24's mux after the first two cells of its hold chain, the status_sel and flag
paths to A_DIN[24] skipped the delay gates and had -0.02 ns of hold at the fast corner. The
reset and scan picks next to c20 fell on FIFO registers of the read clock, which the
equivalence check reported as a reset difference on partial[2] and status_sel. A net from
spare_c18_inv0 towards c17 was routed through a Via4 to Metal5 twice, which the frozen check
failed, so that inverter is not used.

Results
-------

Stage reports of build/eco2 after `make build/eco2/ccr_top/stamps/eco.done`, against the first
ECO result.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - first ECO
     - this list
   * - slew violations (eco2_electrical.rpt)
     - 105, worst 1.75 ns
     - 0
   * - fanout violations
     - beat[9], beat[10] at 10
     - 0
   * - setup, slow corner (ns)
     - +1.07
     - +1.07
   * - hold, fast corner (ns)
     - +0.09
     - +0.09
   * - router's check (eco_drc_count.rpt)
     - 0
     - 0
   * - spare cells used, clusters
     - c15 to c23
     - 54 cells, c16 to c22
   * - nets of the change (new, routed again, branched)
     - not recorded
     - 54, 66, 6

Sign-off was run as `signoff run signoff/ccr_top_eco2.toml --only
equiv,rtl,structure,electrical,frozen -j 4`, with designs/ccr_top_eco2.json written by
scripts/eco_design.py from a plusargs file outside the repository, since the design's
plusargs list is not on main yet. All five checks passed (structure 7 of 7, frozen 12 of 12,
equiv 6 of 6, rtl 6 of 6, electrical 19 of 19). The rtl check proves the ECO netlist equal to
the patched RTL, so the nor2, nand2 and a21oi forms are the same functions as the muxes. A
timing session of our own on the stage's database gave at least 0.18 ns of hold at the fast
corner at the D and SCD pins of the five new flops and at A_DIN[21] to A_DIN[24].

Open points
-----------

- The bench, gate simulation, DRC, LVS and the other sign-off checks were not run on this
  list.
- clknet_5_11, 5_23 and 5_25 each lose a free load to a new leaf. The c20 leaf is a branch of
  about 150 um from the clknet_5_25 driver.
- The inv_4 of c18, c21 and c22 are used as data repeaters, so those clusters can no longer
  make a leaf. c20 has only its xor2 left, and c19 its nand2 and xor2.
- beat[10] is at the fanout limit.
