Release 1.7 sign-off
====================

Release run r19 built commit ced48e1 from a clean checkout beside the lock, with build/ linked
to an empty folder, by ``make signoff`` (45 minutes) and then ``make handoff``. Both ended with
exit status 0, and the checkout stayed clean. The flow ran on 8 threads, the two quadrant
sign-off runs side by side on 6 each, each top's run on 12, and the own checks two at a time
on 3 each.

.. code-block:: text

   rebuild: 7 of 7 files as released
   SIGNOFF PASS ccr_quadrant_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ccr_top_2x2_150: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all 12 pass
   own checks: all 12 pass
   own checks: all 12 pass
   own checks: all 12 pass
   check_views.py: ccr_top: LEF, DEF, Liberty at slow typ fast and netlists agree
   handoff.py: manifest of 21 files at commit ced48e1798e6b4cc063538ebb1cb4c71ab93dc9a

The rebuild line is the quadrant's seven files against release 1.4's checksums. The four own
check lines are the 1x4 top at 7.5 and 6.667 ns and the derivative at both, in that order.

ccr_top_150, the 1x4 top at 150 MHz, item by item where the release changed most:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 92 s
   PASS  electrical   19 of 19 items passed, 92 s
   PASS  gatesim      24 of 24 items passed, 182 s
   PASS  ir           2 of 2 items passed, 219 s
   PASS  drc          3 of 3 items passed, 290 s
   PASS  clocks       16 of 16 items passed, 291 s
   PASS  lvs          11 of 11 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 401 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Its own crosstalk check, which run k7 had failed on the estimator's compare:

.. code-block:: text

   ccr_top       func   slow    setup         7148  2.759     2.656  0.103   u_ahb.hrdata[1]$_DFF_PN0_/D
   PASS: 0 ends below 0 after the crosstalk delta, 0 problems

Layouts
-------

r19's GDS and DEF of both tops equal those of runs k8 and m6 by sha256 (1x4 GDS b2584288...,
DEF b6e2d392...; derivative GDS 36a36900..., DEF c18fe31e...), and every figure of its six
reports equals runs/signoff.csv. The README's 1.7 table gives them.

The 1x4 top's LEF differs from release 1.4's (sha256 d85e3337...) only in the pins' antenna
lines: the view written from release 1.4's rebuilt top by the same rule equals release 1.4's
checksum, and with the ANTENNA lines left out the two files are equal, as are the DEFs' PINS
sections and die areas. The derivative's LEF was not compared with release 1.6's.

More checks on the release GDS
------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - check
     - result
   * - sa3
     - stricter antenna deck on the 1x4 top's GDS (make signoff-top-strict-antenna, 3 threads)
     - PASS, 0 markers in 31 categories; its selftest failed the 100 um plate as it must
   * - sa4
     - the same on the derivative's GDS (STRICT_ANTENNA_TOP=ccr_top_2x2)
     - PASS, 0 markers in 31 categories
   * - x7
     - the kit's extra DRC rules on the derivative's GDS (make signoff-top-extra-drc
       EXTRA_DRC_TOP=ccr_top_2x2, 4 threads)
     - PASS: 862 rules, 0 markers, 685 s
   * - x8
     - the same on the 1x4 top's GDS (EXTRA_DRC_TOP=ccr_top)
     - PASS: 862 rules, 0 markers, 1,462 s
   * - r19r
     - the sign-off command with --release on ccr_top, ccr_top_150, ccr_top_2x2 and
       ccr_top_2x2_150, on r19's build
     - SIGNOFF PASS on all four, 31 items each

The stricter antenna deck ran on the GDS of runs k8 and m6 in the development checkout, the
extra DRC rules and --release on r19's build. The GDS are the same files by sha256.
