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
same mean arrival as the maximum. s is the corner's scale of the neighbours' clock trees,
and w and g are the top's event wiring and gclk insertion, both given below.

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
     - 3.4 + 5.1 s - mean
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
     - mean - 2.7 s
   * - top
     - rdo_ready (in)
     - clk_rd
     - 4.0 + 2.7 s - mean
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
     - 3.4 + 5.1 s + w - g - mean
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
both levels, against clk_core at the top and gclk in the quadrant, with a minimum of 0. The
top's event inputs are the exception. The front end drives them from the same clock in both
modes, so they keep the specification's 0.4 ns minimum in shift. Until release 1.1 they had 0
there, and shift then bound the top's event hold repair (at the fast corner of release 1.0
the flat event hold was +0.539 ns in func and +0.177 ns in shift). The quadrant keeps 0 in
shift and 0.4 ns in func on its event inputs, counted from its own mean gclk arrival, as in
release 1.0 (design review, RV-5). Clock ports are driven by
sg13g2_buf_8, every other input by sg13g2_buf_4, and every output carries 10 fF.

Clock slew
~~~~~~~~~~

Every SDC sets a clock-path maximum transition on all of its clocks. Sign-off holds register
clock pins to 150 ps at the typical corner. We hold every pin of the clock trees to the same
figure (buffers, inverters, gates, muxes, SRAM and quadrant clock pins), because a slow edge
anywhere on the tree spreads into skew at the leaves. At the slow corner the figure is
scaled by the output edge of the chain below (slow 107.5 ps against typical 74.1 ps). At the
fast corner we keep the typical figure: the chain's edge there is 0.70 of typical (51.8 ps),
but the quadrant's leaf nets are dominated by their wires and scale by 0.84, so a cell-based
scale would bind on wires that no cell can speed up.

.. list-table::
   :header-rows: 1

   * - corner
     - clock-path max transition (ns)
   * - slow
     - 0.22
   * - typical
     - 0.15
   * - fast
     - 0.15

On the layouts before this limit (q11, t16) the quadrant's worst clock pin was 0.161 ns at
the slow corner, and the top's was 0.357 ns at the four root gate outputs, where the one
size of scan clock gate drives a quadrant's gclk pin (42 fF). The top's trunk now puts a
buffer beside each root gate to drive the pin.

Neighbour clocks at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives the front end's launch at 5.1 ns of insertion and the readout
neighbour's clk_rd insertion at 2.7 ns. Both neighbours sit on this die and are clocked by
trees of the same library, so they see the same corner as our trees and scale with it. We
take both figures as the slow corner's and scale them at typical and fast by the delay of a
clock-buffer chain against slow: two sg13g2_buf_16 and ten sg13g2_inv_4 stages, each loaded
by three inverters and 20 fF of wire, timed in sta on the kit's Liberty with an 80 ps input
edge.

.. list-table::
   :header-rows: 1

   * - corner
     - chain delay (ns)
     - against slow
     - s used
     - our clk_core mean against slow (run t16)
   * - slow
     - 1.638
     - 1.000
     - 1.00
     - 1.000
   * - typical
     - 1.087
     - 0.664
     - 0.67
     - 0.631
   * - fast
     - 0.742
     - 0.453
     - 0.46
     - 0.432

The ratio is rounded up. A larger s launches the events later and moves the neighbour's
capture of rdo_* later, so it is the pessimistic side for event setup and for stream hold
alike. Our own trees scale slightly faster than the chain because the wires' RC falls from
the maximum to the minimum extraction as well.

.. list-table:: Neighbour figures and budgets by corner
   :header-rows: 1

   * - corner
     - front end launch (ns)
     - clk_rd neighbour (ns)
     - events max (top)
     - rdo_* min (top)
     - rdo_ready max (top)
   * - slow
     - 5.100
     - 2.700
     - 8.500 - mean
     - mean - 2.700
     - 6.700 - mean
   * - typical
     - 3.417
     - 1.809
     - 6.817 - mean
     - mean - 1.809
     - 5.809 - mean
   * - fast
     - 2.346
     - 1.242
     - 5.746 - mean
     - mean - 1.242
     - 5.242 - mean

The interface delays themselves (3.4 and 0.4 ns on the events, 4.0 ns on the stream) are not
scaled. Every maximum stays at or above the specification's figure and every minimum at or
below it while our trees scale no slower than the neighbours', which the means of each run
show.

Before this change the 5.1 ns and 2.7 ns held at every corner. At the fast corner our
clk_core tree is about 2.0 ns, so ev_code_start had about 0.45 ns to cross 2.3 mm of the top
and missed setup by 0.041 ns, while at the slow corner the same paths kept 1.3 ns. The
stream outputs needed about 1.5 ns of hold delay at the fast corner against a neighbour
clock 1.6 ns later than its own tree can be there, which the flow paid for in a hold pass
of its own at the fast corner's budgets. That pass is gone.

In the flow both corners are loaded in one session, so the SDC is read with the slow
corner's budgets and the fast corner is timed against them. With the scaled figures the two
readings differ by at most 0.08 ns (the rdo_* minimum, which the slow reading makes the
harder one) and the event maximum is also harder in the slow reading, so the flow's fast
corner is no kinder than sign-off's. The top flow keeps a report scene that times the fast
libraries under the fast corner's own reading, which is compared with sign-off's report.

Events at the top
~~~~~~~~~~~~~~~~~

The front end launches its events at 5.1 ns of clock insertion, and they reach our pins
3.4 ns later at the latest. A capture register whose clock arrives at latency L sees the
next edge at 7.5 + L, so the path from the pin has 7.5 + L - 0.2 - (5.1 + 3.4) ns. That is
the specification's 3.9 ns only if the register sits at 5.1 ns, and our event registers sit
nearer 4 ns. Written against the mean arrival, the input delay that puts the data where the
front end really launches it is therefore 3.4 + (5.1 - mean) at the slow corner, and
3.4 + 5.1 s - mean at the others. With the planned 3.9 ns of
insertion this gives 4.6 ns, and the pin to register path keeps 2.7 ns.

The minimum stays at the specification's 0.4 ns. Counting it from our own mean arrival
instead of the front end's later launch makes hold pessimistic by 5.1 - mean, which we
accept because the event registers have short paths from the pins and hold buffers there
are cheap. With the same minimum in shift, the top of release 1.1 needs none on the event
inputs (run r12, flat event hold +0.298 ns at the fast corner).

Events at the quadrant
~~~~~~~~~~~~~~~~~~~~~~

The quadrant counts time from its own gclk pin. The events reach that pin 3.4 ns after the
front end's launch plus the top's wiring w, and the pin's clock arrives g after the top's
clk_core port. In the quadrant's frame the input delay is thus 3.4 + 5.1 s + w - g - mean,
with mean the quadrant's own mean gclk arrival. w and g are taken at each corner from the
routed top (run t16, the flow's extraction). w is the latest event arrival at any quadrant
pin less the launch, rounded up, and g is the earliest (early-derated) clock arrival at a
quadrant's gclk pin, rounded down, so the quadrant's budget is never kinder than flat
timing.

.. list-table::
   :header-rows: 1

   * - corner
     - w measured
     - w used
     - g measured
     - g used
   * - slow
     - 1.219
     - 1.3
     - 3.517
     - 3.5
   * - typical
     - 0.786
     - 0.8
     - 2.219
     - 2.2
   * - fast
     - 0.533
     - 0.6
     - 1.511
     - 1.5

The latest event is ev_code_start, which fans out to every quadrant and the controller. The
plan had w at 0.4 ns and g at 1.7 ns. The quadrant's event paths now get 0.9 ns more than
under the plan's figures at the slow corner, and still less than flat timing gives them.

Readout stream
~~~~~~~~~~~~~~

The readout neighbour clocks its side with 2.7 ns of insertion at the slow corner (2.7 s
at the others), and our clk_rd tree is capped at the same figure. The neighbour captures
rdo_* at that edge, so hold must hold against it and not against our mean arrival. The
output minimum is written as mean - 2.7 s, which makes the check require the data to stay
until the neighbour's edge. This is never above 0 while the tree meets its cap, as the specification's
budget requires. The output maximum stays at 4.0 ns, which is pessimistic by 2.7 - mean.

rdo_ready is launched at the neighbour's edge, so its maximum input delay is
4.0 + (2.7 s - mean), never below the specification's 4.0 ns. At a mean of 1.5 ns the input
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

The 150 MHz grade
-----------------

Every SDC reads clk_core's period from CORE_PERIOD: the specification's 7.5 ns where nothing
sets it, 6.667 ns where the flow or a sign-off mode of the grade does. The flow builds both
levels at 6.667 ns, and sign-off reads the same layout at both periods. Only the figures that
are shares of the period, or bounds tied to it, follow it. The front end's launch, its 3.4 ns,
the AHB-Lite and readout budgets and the neighbours' clock trees do not depend on our clock.

.. list-table::
   :header-rows: 1

   * - figure
     - 7.5 ns
     - 6.667 ns
   * - top event inputs, path from pin to register at a mean of 3.9 ns
     - 7.5 - 0.2 - 4.6 = 2.7
     - 6.667 - 0.2 - 4.6 = 1.867
   * - quadrant event inputs, input delay 3.4 + 5.1 + w - g - mean at a mean of 2.2 ns,
       and the path that it leaves
     - 4.1, 3.2
     - 4.1, 2.367
   * - quadrant south edge and scan ports, half the period each side
     - 3.75, path 3.55
     - 3.333, path 3.133
   * - top scan ports on clk_core
     - 3.75
     - 3.333
   * - rst_n at the quadrant, recovery left to the distribution
     - 7.5 - 1.5 - 0.2 = 5.8
     - 6.667 - 1.5 - 0.2 = 4.967
   * - crossing bound and por_n bound (set_max_delay)
     - 7.5
     - 6.667

The event budget at the quadrant still rests on w and g measured on the routed top. We
measured them again on the 6.667 ns top of release run r13 with make quadrant-budgets, which
times the top on sign-off's extraction at each corner. The figures in use stay on the side of the quadrant:

.. list-table::
   :header-rows: 1

   * - corner
     - w measured (r13)
     - w used
     - g measured (r13)
     - g used
   * - slow
     - 0.666
     - 1.3
     - 3.637
     - 3.5
   * - typical
     - 0.445
     - 0.8
     - 2.271
     - 2.2
   * - fast
     - 0.322
     - 0.6
     - 1.538
     - 1.5

Quadrant output loads
~~~~~~~~~~~~~~~~~~~~~

Up to release 1.1 the quadrant closed its outputs against the 10 fF that every output gets.
At the top the dump pins drove up to 0.19 pF, so the quadrant's output buffer gave a 1.2 ns
edge and the top's first stage lost 2 ns (design review, RV-13). The quadrant's SDC now loads
each group of outputs with the largest top load of the four copies at each corner, rounded up
(measured on release 1.1's top r12, and for scan_out on trial b6a), and holds their edges to
0.4 ns at the slow corner (0.27 ns at the others). The top then buffers the quadrant's nets
near the pins, and on the release top its loads stay inside the budget:

.. list-table::
   :header-rows: 1

   * - outputs
     - load used, slow / typical / fast (pF)
     - top's largest load in r13, slow / typical / fast (pF)
   * - ctl_clear_done, dmp_data, st_data
     - 0.22 / 0.22 / 0.17
     - 0.207 / 0.185 / 0.164
   * - scan_out
     - 0.14 / 0.14 / 0.11
     - 0.133 / 0.119 / 0.105

Data slew
~~~~~~~~~

Every SDC holds data edges to 0.5 ns at the slow corner, 0.4 ns at typical and 0.35 ns at
fast, well inside the library's 2.5 ns. Release 1.1's layouts carried 1.0 to 1.4 ns edges on
long nets, and the crosstalk check found those ends moved by up to 3 ns. The figures at the
other corners follow the cells' edge rates against slow (about 0.7 at typical and 0.55 at fast)
with some room, because the flow repairs at the slow corner only.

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

Sign-off's modes also set CORE_PERIOD in Tcl and in the environment: 7.5 ns for the
specification's 133 MHz and 6.667 ns for the 150 MHz grade. Both grades' runs read the same
SDC files, each at its own period.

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

* the two modes, each with its SDC and its SCAN_EN and CORE_PERIOD values. The grade's
  configurations (signoff/ccr_quadrant_150.toml and signoff/ccr_top_150.toml) differ from
  these only in their locked limits, their design files and CORE_PERIOD = 6.667;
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
