Reset crossings (release 1.7)
=============================

Release 1.7 resets the snapshot crossing's destination to the controller's reset image, so that
STATUS, FRAME_NUM and ZONE_ACT read the clk_core side's reset values until the first copy
arrives after por_n, and takes no QCMD or COMMIT capture while one of that register is staged
or unacknowledged (interface notes, Registers and Commands and commits). The change and its
tests are patches to a copy of release 1.5's patched sources. ``make crossings-source`` copies
build/eco/partial_flags to build/eco/reset_crossings and applies the patches below in order,
without fuzz. rtl/, tb/, tests/cases and eco/partial_flags stay as they are, and both tops of
release 1.7 are laid out from the copy.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - rtl.patch
     - the mend: the snapshot crossing's destination reset to the controller's reset image, and
       no QCMD or COMMIT capture while one of that register is pending
   * - tb.patch
     - the testbench's reads after power-on reset (tb/ccr_tb_por.svh and its calls)
   * - capture_check.sv, capture_check.sby
     - the formal check of the captures under hresetn skew
   * - skew_tb.sv
     - the simulation of the skewed hresetn case, which reaches inside the design
   * - crossings.mk
     - the make rules, included by the Makefile; make crossings-checks runs every test of the
       mend but sign-off's bench, which make bench runs

Testbench checks
----------------

After a power-on reset the bench reads back to back from the first hclk cycle, with STATUS in
every other read and ZONE_ACT[z] and FRAME_NUM in turn between. Reads that end in ERROR are
allowed until the first OKAY. From then on:

* each quadrant shows RESET, CLEAR and RUN in that order, never STOP, and bits [31:16] and the
  unused state bits read 0. When the first OKAY comes within 500 ns of the release, each quadrant
  must be seen in RESET or CLEAR before RUN, since CLEAR alone lasts about 1 us;
* ZONE_ACT reads 0x0000_0008 and FRAME_NUM reads 0.

The first read of a reset is STATUS, ZONE_ACT or FRAME_NUM in turn, and the zone moves on by 7 a
reset. The reads run while wait_registers already waits 400 clk_core edges, so every run keeps
its timing: end times and figures are those of release 1.5's bench. In restart_resets, whose
resets read IRQ_STATUS and STATUS in pairs, the poll for the first OKAY reads STATUS instead of
ID, and every STATUS of the pairs is held to the same order.

No run was added. The checks act at every power-on reset of the twelve runs:

.. list-table::
   :header-rows: 1

   * - run
     - resets checked
     - first OKAY after por_n rose
   * - every run
     - the reset at its start, with hresetn released two hclk cycles after por_n
     - 91.6 ns (92.8 ns with +seed=2)
   * - +test=resets, +seed=1 and +seed=2
     - 20 more each, por_n alone over commits, QCMDs, a restart and stream beats, two of them
       with hresetn
     - 70.8 to 92.8 ns
   * - +test=ahb
     - 1 more, por_n for 400 ns in the wait states of a write
     - 96.9 ns
   * - +test=stream
     - 1 more, por_n alone
     - 85.3 ns
   * - +test=restart_resets
     - 3 more, both resets together, por_n alone, and hresetn released 2 us after por_n
     - 115.3 ns, 95.3 ns and 2,055 ns

Each run prints the number of resets checked and the range of their first OKAY before its
last line.

Formal check of the captures
----------------------------

capture_check.sv holds ccr_ahb_slave and the QCMD and COMMIT ccr_cdc_hold instances. The
script cuts phase_state, phase_write, phase_addr and hreadyout, so they take any value in every
cycle, which covers every order in which hresetn clears them. It also cuts both acknowledge
synchronizers, so the busy flags are free. hresetn, hreg_rst_n and the bus inputs are free, and
every trace starts in power-on reset.

.. list-table::
   :header-rows: 1

   * - property
     - rule, for QCMD and for COMMIT
   * - qcmd_no_load, commit_no_load
     - no load of the hold register while a command of that register is staged or busy
   * - qcmd_hold_kept, commit_hold_kept
     - the hold register keeps its value across an edge at which that register was pending
   * - qcmd_no_restart, commit_no_restart
     - the staging never goes back to stage 1 from another stage

Task mended proves them with abc pdr, which decides the 316-bit compare. Task reach covers a
send of each register and hresetn low both while one is staged and while a write of it waits.
Task unmended runs the same proof on release 1.5's RTL.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - passes when
   * - crossings-bench
     - the model's tests and sign-off's bench on the mended copy pass
   * - crossings-bench-selftest
     - the bench on release 1.5's RTL with tb.patch fails every run first on a read after
       power-on reset, and STATUS and ZONE_ACT also fail after a later reset
   * - crossings-proof
     - tasks mended and reach end PASS. A time-out (900 s), an error or an undecided property
       fails it
   * - crossings-proof-selftest
     - task unmended ends FAIL, with every assertion failed and a trace
   * - crossings-skew-sim
     - skew_tb.sv in the simulator sends the first QCMD alone on the mended copy and the waiting
       write's 0x30 on release 1.5's (tools/crossings_sim.mk)

The skew case writes QCMD 0x04 (STOP u_quad1) and at once 0x30 (RESTART u_quad2), which waits.
Edges are counted from the end of the first write. hreadyout is forced to 1 at 0.1 ns before
edge 5, the edge at which the first command is sent, and the design's hresetn falls 0.1 ns after
it. Without the force release 1.5's RTL passes the case, as zero-delay RTL does.

The runs of these checks, with the lines that release 1.5's RTL fails on and the faults made
by hand in the mend, are in the run record Release 1.7 tests.

Weak points
-----------

* A reset image fault in one zone or in the frame number shows only where its read falls
  before the first snapshot arrives, which only the two resets runs reach for most zones.
* The proof cuts the bus state and the busy flags, so it over-approximates and says nothing on
  whether the waiting write itself is dropped. It shows that no capture, wanted or not, can
  touch a pending command. The clk_core side of the crossings is not in it.
* por_n is asserted only at the start of a proof trace, and the edges around a later por_n are
  not judged.
