Firebrick-CCR implementation plan
=================================

Quadrant ports
--------------

The quadrant (ccr_quadrant) is hardened once and placed four times as u_quad0 to u_quad3.
Every output is driven by a register, and every input goes to a register inside the
quadrant, except gclk, rst_n and the scan controls. Cycle numbers below are gclk cycles at
the quadrant's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - gclk
     - in
     - 1
     - north
     - quadrant clock from its root gate
   * - rst_n
     - in
     - 1
     - north
     - reset from the top's gclk_q synchronizer, asynchronous assert, released on gclk
   * - ev_valid, ev_time, ev_code_start
     - in
     - 32, 384, 1
     - north
     - the quadrant's channels, straight from the block pins
   * - cfg_win
     - in
     - 24
     - south
     - W of zone z at [6z+5:6z]
   * - cfg_kcode
     - in
     - 8
     - south
     - k - 2 of zone z at [2z+1:2z] (3 counts as k = 4)
   * - cfg_bin_shift
     - in
     - 2
     - south
     - BIN_SHIFT
   * - cfg_acc
     - in
     - 1
     - south
     - accumulate: the frame accumulates and the quadrant is in RUN
   * - ctl_clear
     - in
     - 1
     - south
     - held high by the controller in CLEAR
   * - ctl_clear_done
     - out
     - 1
     - south
     - high once the clear has finished, while ctl_clear is high
   * - dmp_rd, dmp_pair, dmp_addr
     - in
     - 1, 1, 8
     - south
     - dump read of word dmp_addr of zones 2 dmp_pair and 2 dmp_pair + 1
   * - dmp_data
     - out
     - 64
     - south
     - the word pair, laid out as a stream beat
   * - st_sel
     - in
     - 3
     - south
     - [2:1] zone, [0] counter (0 singles, 1 drops)
   * - st_data
     - out
     - 32
     - south
     - the selected counter
   * - scan_en, scan_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 4, 4
     - south
     - scan; scan_out is tied low in the RTL and driven by the stitched chains

Alignment at the quadrant pins:

* cfg_acc, cfg_win, cfg_kcode and cfg_bin_shift in cycle c apply to the events that were at
  the quadrant's ev pins in cycle c - 2. The top computes them from its own registered copy
  of ev_code_start, one cycle after the pins, and drives them from registers.
* A dump read at the pins in cycle c returns dmp_data in cycle c + 3, and the word is
  cleared through port B in the cycle after the read. The top issues dump reads only in
  the readout gap, starting 16 cycles after the frame's end, when every queue has drained.
* st_data in cycle c + 2 holds the counter selected by st_sel in cycle c.
* ctl_clear rises at the start of CLEAR, after rst_n has been released. The quadrant then
  writes zeros to every word of its four SRAMs, even words through port A and odd words
  through port B, in 128 cycles, and raises ctl_clear_done. The controller then enters RUN
  and drops ctl_clear, and ctl_clear_done falls in the next cycle.
