Quadrant placement: slew and load at the SRAM pins
==================================================

After run q02 the placed quadrant met setup between registers, but the electrical report
had twelve violations, all at SRAM pins:

.. code-block:: text

   u_zone1.u_hist.u_sram.u_mem/B_DIN[15]    0.60    1.44   -0.85 (VIOLATED)
   u_zone0.u_hist.u_sram.u_mem/B_ADDR[6]    0.60    1.33   -0.73 (VIOLATED)
   u_zone2.u_hist.u_sram.u_mem/A_DOUT[17]    0.06    0.14   -0.08 (VIOLATED)

Slew and load were repaired once, before timing repair. Timing repair then resized and
moved the drivers of SRAM inputs, and gave the read data outputs more load than their
0.06 pF limit, and nothing repaired them again.

Fix
---

The placement stage repairs slew and load a second time after timing repair (run q05).

.. list-table::
   :header-rows: 1

   * - figure
     - q02
     - q05
   * - slew and load violations
     - 12
     - 0
   * - register to register WNS at slow (ns)
     - +0.66
     - +0.40
   * - setup WNS and TNS at slow (ns)
     - -0.264, -107.829
     - -0.264, -107.835
   * - cell area (um2)
     - 384,675
     - 386,061
   * - utilization
     - 52.5%
     - 52.6%
   * - overflow over the adjusted capacity (tracks)
     - 60
     - 114

The worst path between registers now runs from the SRAM read data to the dump output
register (u_dump.dmp_data[24], +0.40 ns with ideal clocks). It depends on the SRAM clock
arriving no later than the register's, which the clock tree stage has to keep in view.
Setup still misses only on the 417 event input registers, for the reason given in the
record "Quadrant placement: south pins and the lower middle gap", section Timing.

At 52.6% the placed quadrant is now just over the 48.5 to 52.5% window of detailed
placement, so check_floorplan.py fails on it, as the record "Quadrant utilization after the
clock tree" foresees.
