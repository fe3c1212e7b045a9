Quadrant SRAM power at 150 MHz
==============================

Release 1.2 left one power figure unexplained: the quadrant's power at 150 MHz is 1.126 times
its 133 MHz figure, 0.1% over the period ratio, and its SRAM group rose 13.5% against 12.5% for
the other groups. This record traces the cause from release run r13's power reports and
activity. No layout was changed and no flow or sign-off run was made for it.

What was read
-------------

The two power sessions of r13's quadrant runs (build/signoff/ccr_quadrant/power and
ccr_quadrant_150/power) differ only in their activity file. They read the same final
database, the same SRAM Liberty (macro0.lib, identical), the same port constraints, and SPEF
files that differ in their date line alone. The published figures come out exactly:

.. list-table::
   :header-rows: 1

   * - figure
     - 7.5 ns
     - 6.667 ns
     - ratio
     - source
   * - quadrant power
     - 31.198 mW
     - 35.138 mW
     - 1.1263
     - report.json, power_mw
   * - SRAM group (four macros)
     - 4.0357 mW
     - 4.5793 mW
     - 1.1347
     - report.json, macro_power_mw
   * - the other groups
     - 27.163 mW
     - 30.559 mW
     - 1.1250
     - power_mw less macro_power_mw
   * - SRAM internal, switching, leakage
     - 4,034.3, 0.81, 0.64 uW
     - 4,577.8, 0.92, 0.64 uW
     - 1.1347, 1.138, 1.000
     - power/instances.tsv
   * - gclk transitions per us
     - 239.20
     - 269.17
     - 1.1253
     - activity.tcl
   * - workload window in clk_core cycles
     - 25,548.0
     - 25,619.4
     - +71.4 cycles
     - activity/run.log, at 7.5 and 6.668 ns
   * - mean duty of the SRAMs' A_MEN
     - 0.37135
     - 0.37293
     - 1.0043
     - activity.tcl

Every SRAM pin is annotated at both periods (unannotated.txt is empty in both runs). About 99%
of the SRAM power is clock pin energy, which the Liberty gives per rising edge of A_CLK and
B_CLK by the state of MEN, WEN and REN. Every internal power table of the SRAM is scalar, so
slew and load change nothing.

Cause
-----

Two effects add up, and neither is in the layout, the timing or the SRAM:

* The workload holds more clk_core cycles at 150 MHz. About 4.3 us of the bench run is timed
  in ns rather than in clk_core steps, mostly the 400 clk_rd cycles (clk_rd keeps 10 ns) that
  the bench waits after the last dump, and the power-on reset. At the bench's 6.668 ns that
  time holds 71 more clk_core cycles, accumulation is still on in them and events keep
  arriving, so each zone makes 58 to 70 more SRAM updates. The SRAMs' enabled share of the
  window rises by 0.43%, while the rest of the quadrant changes its energy per cycle by
  0.02%.
* The timer weights each access state of the SRAM by the product of the enable pins' duties,
  as if MEN, WEN and REN were independent. In ccr_sram_2p WEN and REN follow from MEN, so the
  weight of an access is the square of the enable duty, and the 0.43% counts twice.

Together: 1.1248 (7.5 / 6.668 ns) x 1.0005 (gclk runs a slightly larger share of the window)
x 1.0043 (more enabled cycles) x 1.0040 (the squared duty) = 1.1347. A power session by hand on
r13's database (OpenROAD, four threads), with the 150 MHz toggle rates and the 133 MHz enable
duties, gave 4.5415 mW, 1.1253 times the 133 MHz figure, which is the clock ratio. A model of
the timer's rule, written from the Liberty and the activity files, gave each SRAM's internal
power at both periods to six digits. The quadrant's 0.1% over the period ratio is this SRAM
term (+0.11%) and the larger gclk share (+0.05%), less the rounding of the period to 6.668 ns
and the other groups.

Weakness found
--------------

The same rule lowers the absolute SRAM figure. With the enables counted as the wrapper drives
them, the Liberty's energies give about 10.65 mW for the four SRAMs at 7.5 ns against the
published 4.04 mW, which would put a quadrant near 37.8 mW and the block about 26 mW above its
published 145.7 mW. This is an estimate: it takes each enable's state at the clock edge as its
share of time, it was not checked against a waveform, and OpenSTA's source was not read. The
published figures stay the sign-off command's, and the README lists this with the open items.

Not checked
-----------

* No waveform or windowed run of the bench was made. That the extra cycles lie in the tail
  after the last dump and in the reset is read from the activity counts and the bench's
  source.
* Only the typical corner and the quadrant were traced. The top's power at both periods was
  not examined, and glitch power is left out at both.
* The analysis scripts and the session were run by hand on r13's build and are not kept.
