Top routing, ECO and the port budgets at each corner
====================================================

t11 was the first top taken to GDS: detailed routing with 8 threads closed with no router
violation and no antenna violation in 23 s, the ECO on extracted wires left
0.09 ns of setup and 0.11 ns of hold, and KLayout merged the kit's cells, the SRAMs and the
quadrant's GDS. Sign-off's timing groups between layouts then showed what the flow did not
see:

.. code-block:: text

   fail output_hold/func/fast_1p32V_m40C: -1.1581 ns (at least 0), u_readout.u_fifo.rdo_data[63]$_DFFE_PP0P_/Q
        to rdo_data[63]; 66 of 121 endpoints miss, by 70.01 ns in all
   fail output_hold/func/typ_1p20V_25C: -0.35899 ns (at least 0), ...rdo_data[63]; 66 of 121 endpoints miss
   fail setup/func/fast_1p32V_m40C: -0.05596 ns (at least 0), ev_code_start to u_quad0/ev_code_start
   fail port_buffers: 893 ports meet logic with no buffer or pad between: ev_time[1003], ...

Cause
-----

Sign-off reads the SDC once for each corner, and at_mean_arrival then counts the port
budgets from that corner's own mean arrival. The flow loads both corners in one session and
reads the SDC once, at the slow corner's budgets. Two budgets in the SDC depend on the mean
and a fixed figure of a neighbour:

* The stream outputs' minimum delay is the clk_rd mean less 2.7 ns. At the fast corner our
  clk_rd tree is 1.03 ns, so the data must hold until 2.7 ns, about 1.5 ns after it leaves.
* The events' maximum delay is 8.5 ns less the clk_core mean. At the fast corner our tree is
  2.0 ns, so ev_code_start has about 0.45 ns to cross 2.3 mm to u_quad0, u_quad3 and the
  controller.

Fixes
-----

* Every port gets a buffer of its own (buffer_ports, t12), of size 4 (t14), since the
  smallest one cost ev_code_start 0.23 ns at the fast corner.
* The leaves aim at 4.7 ns instead of 4.4 ns (t12), which gives the events 0.13 ns more at
  the fast corner and keeps the falling edges under 5.1 ns.
* The ECO repairs hold once more with the SDC read at the fast corner's budgets, with a
  hold margin of 0.03 ns and a setup margin of 0.15 ns (t12, t13). The slow corner pays
  about 2.7 times the added delay out of a 5 ns window, so without the setup margin the
  outputs then missed setup at the slow corner by 0.04 ns.
* A test clock branch feeds the clk_core inputs of the hclk and clk_rd muxes (t13). In t12
  those trees sat behind the whole south tree in shift mode, and sign-off read a
  clock_latency_ns of 5.076 ns (the shift mode's mean) and a clock_skew_ns of 1.19 ns.
* Repair keeps 0.1 ns of setup, and slews and loads keep margins of 80% and 20% below the
  cells' limits (t16). In t14 a net of the estimator ran at 1.1 ns of slew, and sign-off's
  maximum RC moved that path by 0.67 ns (u_rate_est.tag3[0] to u_rate_est.data[27], -0.066
  ns), and one load reached 318 fF against 300.

t15 tried a third timing scene (the fast libraries under the fast corner's budgets) in every
repair. Hold repair then broke setup at the slow corner by 2 ns on the stream outputs, so
the scene stays in the reports only (setup fast_budget in the slack report), where it
foretold sign-off's fast corner within 10 ps.

.. list-table::
   :header-rows: 1

   * - sign-off, --only slack,electrical,clocks
     - t11
     - t12
     - t13
     - t14
     - t16
   * - setup slow, func (ns)
     - pass
     - -0.044
     - pass
     - -0.066
     - pass
   * - setup fast, func (ns)
     - -0.056
     - 0.073
     - -0.138
     - -0.105
     - -0.041
   * - hold fast, func (ns)
     - -1.158
     - 0.077
     - pass
     - 0.046
     - 0.072
   * - electrical
     - 893 ports without buffer
     - pass
     - pass
     - 318 fF on one pin
     - pass
   * - clock_latency_ns, clock_skew_ns
     - not read
     - 5.076, 1.195
     - not read
     - not read
     - 4.685, 0.261

What is left
------------

At t16 three ends miss setup at the fast corner, all on ev_code_start:

.. code-block:: text

   slack max setup -0.040526 u_ctrl.code_start_q$_DFF_PP0_/D     ev_code_start
   slack max setup -0.033137 u_quad3/ev_code_start               ev_code_start
   slack max setup -0.024721 u_quad0/ev_code_start               ev_code_start

The path is a hold buffer from the shift mode's pass (0.04 ns), the port buffer and the
repair's inverters. The requirements hold setup targets at the slow corner, where the same
paths have 1.3 ns. The fast corner's shortfall follows from holding the front end's launch
at 5.1 ns while our own tree scales with the corner, so it stands in signoff/pending with
that cause, and the constraint is for the constraints' owner to judge.
