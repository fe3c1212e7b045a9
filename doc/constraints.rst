Firebrick-CCR constraints
=========================

Each level has one SDC file for each mode. The functional files are the ones that the
flow reads for synthesis and layout, and sign-off reads all four.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - file
     - clocks
   * - ccr_top
     - func
     - constraints/ccr_top.sdc
     - clk_core 7.5 ns, gclk_q0 to gclk_q3, hclk 20 ns, clk_rd 10 ns
   * - ccr_top
     - shift
     - constraints/ccr_top_shift.sdc
     - clk_core 40 ns
   * - ccr_quadrant
     - func
     - constraints/ccr_quadrant.sdc
     - gclk 7.5 ns
   * - ccr_quadrant
     - shift
     - constraints/ccr_quadrant_shift.sdc
     - gclk 40 ns

Every file sets its clocks, the test controls, drivers and loads, the 5% early and late
derates on cells and nets, and then the port budgets. The budgets count from the mean clock
arrival at the registers, through the sign-off helper's at_mean_arrival and
mean_clock_arrival, so that they stay right wherever the clock tree lands. Before the tree
is built the mean arrival reads 0 and the delays are taken as written.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period
     - setup / hold uncertainty
   * - clk_core
     - port clk_core
     - 7.5 ns
     - 0.2 / 0.05 ns
   * - gclk_q0 to gclk_q3
     - GCLK pin of the gate cell in u_gate_q0 to u_gate_q3, divide by 1 from clk_core
     - 7.5 ns
     - 0.2 / 0.05 ns
   * - hclk
     - port hclk
     - 20 ns
     - 0.5 / 0.05 ns
   * - clk_rd
     - port clk_rd
     - 10 ns
     - 0.3 / 0.05 ns
   * - gclk (quadrant)
     - port gclk
     - 7.5 ns
     - 0.2 / 0.05 ns

The generated clocks name the leaf pin of the root gate cell (u_gate_q0.u_cg/GCLK), because
sign-off reads the layout flat and a module pin does not exist there. hclk and clk_rd are
defined on their ports and reach their trees through the test clock muxes, which
scan_mode = 0 holds on the functional input. clk_core, hclk and clk_rd are unrelated, and
the gclk_q clocks belong to clk_core.

Port budgets
------------

All delays are in ns. The minimum input delay and the minimum output delay count from the
same mean arrival as the maximum.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - max
     - min
   * - top
     - ev_valid, ev_time, ev_code_start (in)
     - clk_core
     - 3.4 + 5.1 - mean
     - 0.4
   * - top
     - AHB-Lite inputs and hresetn (in)
     - hclk
     - 10.0
     - 0.0
   * - top
     - hreadyout, hrdata, hresp, irq (out)
     - hclk
     - 10.0
     - 0.0
   * - top
     - rdo_data, rdo_valid, rdo_last (out)
     - clk_rd
     - 4.0
     - mean - 2.7
   * - top
     - rdo_ready (in)
     - clk_rd
     - 4.0 + 2.7 - mean
     - 0.0
   * - top
     - scan_en, scan_in[17:0] (in), scan_out[17:0] (out)
     - clk_core
     - 3.75
     - 0.0
   * - top
     - scan_in[18] (in), scan_out[18] (out)
     - hclk
     - 10.0
     - 0.0
   * - top
     - scan_in[19] (in), scan_out[19] (out)
     - clk_rd
     - 5.0
     - 0.0
   * - quadrant
     - ev_valid, ev_time, ev_code_start (in)
     - gclk
     - 3.8 + 5.1 - 1.7 - mean
     - 0.4
   * - quadrant
     - rst_n (in)
     - gclk
     - 1.5
     - 0.0
   * - quadrant
     - cfg_*, ctl_clear, dmp_rd, dmp_pair, dmp_addr, st_sel (in)
     - gclk
     - 3.75
     - 0.0
   * - quadrant
     - ctl_clear_done, dmp_data, st_data (out)
     - gclk
     - 3.75
     - 0.0
   * - quadrant
     - scan_en, scan_in (in), scan_out (out)
     - gclk
     - 3.75
     - 0.0

In shift mode every port other than the clocks, por_n and scan_mode has 10 ns in and out at
both levels, against clk_core at the top and gclk in the quadrant. Clock ports are driven by
sg13g2_buf_8, every other input by sg13g2_buf_4, and every output carries 10 fF.

Events at the top
~~~~~~~~~~~~~~~~~

The front end launches its events at 5.1 ns of clock insertion, and they reach our pins
3.4 ns later at the latest. A capture register whose clock arrives at latency L sees the
next edge at 7.5 + L, so the path from the pin has 7.5 + L - 0.2 - (5.1 + 3.4) ns. That is
the specification's 3.9 ns only if the register sits at 5.1 ns, and our event registers sit
nearer 4 ns. Written against the mean arrival, the input delay that puts the data where the
front end really launches it is therefore 3.4 + (5.1 - mean). With the planned 3.9 ns of
insertion this gives 4.6 ns, and the pin to register path keeps 2.7 ns.

The minimum stays at the specification's 0.4 ns. Counting it from our own mean arrival
instead of the front end's later launch makes hold pessimistic by 5.1 - mean, which we
accept because the event registers have short paths from the pins and hold buffers there
are cheap.

Events at the quadrant
~~~~~~~~~~~~~~~~~~~~~~

The top spends at most 0.4 ns of wiring between its event pins and a quadrant's, so the
data is at the quadrant pin 3.4 + 0.4 = 3.8 ns after a launch at 5.1 ns. The quadrant
counts time from its own gclk pin, which the top's tree reaches after the planned 0.7 ns of
shared driver and 1.0 ns of trunk and root gate. In the quadrant's frame the launch is thus
at 5.1 - 1.7 = 3.4 ns, and the input delay is 3.8 + 3.4 - mean, with mean the quadrant's own
mean gclk arrival. At the planned 2.2 ns inside the quadrant this is 5.0 ns, and the path
from pin to register keeps 7.5 - 0.2 - 5.0 = 2.3 ns. That is the top's 2.7 ns less the
0.4 ns of top wiring. The sign-off budget of the quadrant
asks for at least 3.8 ns, so a quadrant tree longer than 3.4 ns fails it.

Readout stream
~~~~~~~~~~~~~~

The readout neighbour clocks its side with 2.7 ns of insertion, and our clk_rd tree is
capped at the same figure. The neighbour captures rdo_* at 2.7 ns, so hold must hold
against that edge and not against our mean arrival. The output minimum is written as
mean - 2.7, which makes the check require the data to stay until 2.7 ns after the clock
edge at the pin. This is never above 0 while the tree meets its cap, as the specification's
budget requires. The output maximum stays at 4.0 ns, which is pessimistic by 2.7 - mean.

rdo_ready is launched at the neighbour's 2.7 ns, so its maximum input delay is
4.0 + (2.7 - mean), never below the specification's 4.0 ns. At a mean of 1.5 ns the input
delay is 5.2 ns, and the path from rdo_ready to its register keeps 10 - 0.3 - 5.2 = 4.5 ns.

AHB-Lite
~~~~~~~~

The MCU sits across the die, so AHB-Lite has 10 ns in and out. The slave keeps
20 - 10 - 0.5 = 9.5 ns from an input to its register and from its register to hrdata.
hresetn is timed as an hclk input with the same budget. It is asserted asynchronously, but
AHB-Lite releases it on an hclk edge, so its release is checked as recovery and removal at
the response flops and at the hclk reset synchronizer.

Quadrant south edge
~~~~~~~~~~~~~~~~~~~

The cfg_*, ctl_*, dmp_* and st_* ports run register to register between the top's south
strip and the quadrant. Each side gets half of the period, 3.75 ns, so a path keeps
7.5 - 3.75 - 0.2 = 3.55 ns inside the quadrant. At the top these pins are timed through the
quadrant's timing views, which hold the quadrant's half, and the top's half is what is left
of the cycle.

Quadrant reset
~~~~~~~~~~~~~~

rst_n comes from the top's gclk_q synchronizer, which is clocked by gclk_q, sits beside the
root gate and is balanced to the quadrant's leaf latency. Its clock-to-output and the short
wire to the north edge pin are given 1.5 ns, which leaves 7.5 - 1.5 - 0.2 = 5.8 ns of
recovery for the distribution to about 4,000 flops. The minimum of 0 assumes a release at
the mean arrival with no clock-to-output at all, so removal at the quadrant flops needs
only the quadrant's own skew, the removal time and 0.05 ns.

Scan ports
~~~~~~~~~~

In functional mode the scan ports are idle, and the specification gives such ports half of
the period of their clock. Chains 0 to 15 run through the quadrants and chains 16 and 17 on
the top's clk_core registers. Chain 18 is on the hclk tree and chain 19 on the clk_rd tree,
so their ends are timed against hclk and clk_rd. Against clk_core, the last flop of chain 19
would drive scan_out[19] as an unlisted crossing in functional mode, where scan_en = 0
does not block it. In shift mode every port has 10 ns in and out against the 40 ns
clk_core.

Modes and test controls
-----------------------

In shift mode clk_core runs at 40 ns on the clk_core pin, and scan_mode = 1 is applied by
case analysis. This forces the root gates on, holds every reset synchronizer output
released and selects clk_core into the hclk and clk_rd trees, so the shift SDC defines only
clk_core and no crossing exception is needed there. In functional mode scan_mode = 0.

Placement reads the functional SDC with scan_en free, so that shift paths are timed and get
hold repair at 7.5 ns along with the functional paths. Sign-off's modes set the Tcl
variable SCAN_EN, and the SDC then holds scan_en at 0 in func and at 1 in shift. The top's
flow sets it the same way from the clock tree on and repairs hold under both SDCs. With the
tree at its full insertion, a free scan_en would reach the hclk registers' scan enables as a
clk_core input in functional mode and fail a path that no mode has.

With several corners loaded in one session, mean_clock_arrival needs the corner that the
budgets follow. A flow that loads slow and fast together must therefore set the Tcl
variable budget_corner to the slow corner's name before it reads the SDC. Sign-off loads
one corner at a time and leaves it unset. The SDC must be read again after clock tree
synthesis, with clock_tree_built set to 1 and before timing repair, so that the budgets
follow the built tree.

Exceptions
----------

Every exception carries its reason in the SDC. The list is complete.

.. list-table::
   :header-rows: 1

   * - exception
     - level and modes
     - reason
   * - set_case_analysis 0 on scan_mode
     - both levels, func
     - the clock muxes pass hclk and clk_rd, and the root gates follow their enables
   * - set_case_analysis 1 on scan_mode
     - both levels, shift
     - every register shifts on clk_core, with the root gates forced on and the resets held released
   * - set_case_analysis on scan_en
     - both levels, sign-off only
     - scan_en is 0 in func and 1 in shift; placement leaves it free
   * - generated clocks on u_gate_q0.u_cg/GCLK to u_gate_q3.u_cg/GCLK
     - top, func
     - each quadrant clock keeps its own name for reports and crossings
   * - set_max_delay 7.5 -ignore_clock_latency and set_false_path -hold from por_n
     - top, both modes
     - por_n is asserted at any time and released through a synchronizer in every domain
   * - set_max_delay 7.5 -ignore_clock_latency and set_false_path -hold between hclk and clk_core, both ways
     - top, func
     - commands, commits and the status snapshot cross as held data behind toggle synchronizers
   * - set_max_delay 7.5 -ignore_clock_latency and set_false_path -hold between clk_core and clk_rd, both ways
     - top, func
     - the readout FIFO's pointers cross as Gray code through two-flop synchronizers

No clock groups and no full false paths are used, so every crossing keeps a bound and is
reported. The hold checks are cut only where the clocks are unrelated or the input is not
clocked.

The bounds are set as follows:

* por_n. The release must reach the seven synchronizers within one clk_core cycle, so the
  clk_core and gclk_q domains leave reset at most one cycle apart. The bound is 7.5 ns.
* Held data. The hold register of a command, commit or snapshot is loaded no later than the
  request toggle. The destination samples it once the toggle has passed two flops, which is
  at least one destination cycle after the toggle can first be captured. A bound of one
  clk_core period (7.5 ns) on both the data and the toggle therefore leaves the data stable
  when it is sampled, at either end.
* Gray pointers. Bounding every bit to 7.5 ns, the shorter of the two periods, keeps the
  skew between bits below one period of either clock, so a capture edge sees at most one
  bit in flight. From clk_rd to clk_core this is tighter than the 10 ns source period, as
  the specification caps every bound at 7.5 ns.

Sign-off configuration
----------------------

signoff/ccr_quadrant.toml and signoff/ccr_top.toml include the locked limits and add the
parts that follow the implementation:

* the two modes, each with its SDC and its SCAN_EN value;
* the quadrant's port budgets from the table above, which the locked quadrant limits leave
  to the project;
* the SRAM at both levels, and at the top the quadrant's LEF, GDS and slow, typical and fast
  timing views;
* the crossings: the request and acknowledge toggles of every ccr_cdc_hold instance and the
  FIFO's Gray pointers as synchronisers, the hold registers as qualified data, and por_n as
  a reset scheme in func with a separate entry in shift, where scan_mode bypasses the
  synchronizers;
* scan as inserted at layout, with scan_en and scan_mode held at 0 for the equivalence
  checks;
* power from the testbench's workload run in func mode;
* goals. The quadrant's utilization must lie between 50% and 54%. At the top, the clock
  latency of the top's own registers must be at most 5.1 ns and their skew at most 0.7 ns.
  Sign-off counts only the level's own registers in these figures, so the insertion and
  skew over the quadrants' sinks are left to the flat timing run.
