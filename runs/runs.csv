run,level,stage_reached,synth_cells,placed_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,record
q01,ccr_quadrant,placement,19139,772842,52.7,-0.264,-107.800,-0.283,670,not routed,ccr_quadrant_q01_south_pins.rst
q02,ccr_quadrant,placement,19123,769741,52.5,-0.264,-107.829,-0.259,60,not routed,ccr_quadrant_q01_south_pins.rst
q03,ccr_quadrant,power grid (failed),19123,,,,,,,,ccr_quadrant_q03_grid.rst
q04,ccr_quadrant,clock tree and hold repair (trial),19123,784991,53.6,0.64,0.000,0.10,,not routed,ccr_quadrant_q04_utilization.rst
q05,ccr_quadrant,placement,19123,771127,52.6,-0.264,-107.835,-0.259,114,not routed,ccr_quadrant_q05_sram_pins.rst
q06,ccr_quadrant,routed (Metal2 adjustment 0.65),19124,778587,53.1,0.31,0.000,0.04,76,0,ccr_quadrant_q06_route.rst
q07,ccr_quadrant,final with ECO (sign-off timing failed),19124,779037,53.2,0.31,0.000,-0.011,40,0,ccr_quadrant_q06_route.rst
q08,ccr_quadrant,final with ECO (setup failed),19124,783718,53.5,-0.25,-2.480,0.12,2,0,ccr_quadrant_q08_shift_hold.rst
q09,ccr_quadrant,final with ECO and whole sign-off (NEIGHBOR_PAIRS 10),19124,783348,53.5,0.07,0.000,0.07,1,0,ccr_quadrant_q08_shift_hold.rst
q10,ccr_quadrant,final with ECO and whole sign-off (NEIGHBOR_PAIRS 8),16948,764756,52.2,0.14,0.000,0.07,1,0,ccr_quadrant_signoff.rst
t01,ccr_top,placement (interim quadrant abstract),10579,6380051,83.6,-2.298,-683.631,-2.596,23332,not routed,ccr_top_t01_south_strip.rst
t02,ccr_top,placement (interim quadrant abstract),10579,6379997,83.6,-2.300,-683.909,-2.596,7667,not routed,ccr_top_t01_south_strip.rst
t03,ccr_top,placement (interim quadrant abstract),10579,6377041,80.9,-2.068,-683.609,-2.593,879,not routed,ccr_top_t01_south_strip.rst
t04,ccr_top,placement (quadrant's placed views),10612,6381615,81.0,0.232,0.000,-0.698,1333,not routed,ccr_top_t04_clock_tree.rst
t05,ccr_top,placement (quadrant's routed views),10599,,81.0,-0.427,-0.809,-0.697,1442,not routed,ccr_top_t04_clock_tree.rst
t06,ccr_top,clock tree (leaves at 2.07 ns),10599,6397560,81.14,-0.70,-4.160,0.10,,not routed,ccr_top_t04_clock_tree.rst
t07,ccr_top,global route (leaves at 4.4 ns),10599,6415062,81.37,0.31,0.000,0.10,945,not routed,ccr_top_t04_clock_tree.rst
t08,ccr_top,global route (soft blockage in the FIFO gap),10599,6418137,81.41,-1.90,-2.240,0.10,3181,not routed,ccr_top_t08_fifo_gap.rst
t09,ccr_top,global route (FIFO SRAMs 600 um apart),10599,6412072,81.33,0.39,0.000,0.10,9,not routed,ccr_top_t08_fifo_gap.rst
t10,ccr_top,global route (south strip 283.5 um),10599,6411034,80.6,0.13,0.000,0.10,4,not routed,ccr_top_t08_fifo_gap.rst
t11,ccr_top,ECO and GDS (first routed),10599,6419144,80.7,0.09,0.000,0.11,4,0,ccr_top_t11_corner_budgets.rst
t12,ccr_top,ECO and GDS (port buffers and leaves at 4.7 ns),10599,6433289,80.88,0.00,0.000,0.11,3,0,ccr_top_t11_corner_budgets.rst
t13,ccr_top,ECO and GDS (test clock branch),10599,6450974,81.1,0.15,0.000,0.11,2,0,ccr_top_t11_corner_budgets.rst
t14,ccr_top,ECO and GDS (port buffers of size 4),10599,6445970,81.04,0.15,0.000,0.11,6,0,ccr_top_t11_corner_budgets.rst
t15,ccr_top,ECO and GDS (fast budget scene in repair),10599,6488324,81.57,-1.89,-30.400,0.11,27,0,ccr_top_t11_corner_budgets.rst
t16,ccr_top,ECO and GDS (slew and load margins),10599,6459250,81.21,0.15,0.000,0.11,28,0,ccr_top_t11_corner_budgets.rst
t17,ccr_top,whole sign-off of t16 (FAIL: fast setup -0.041 ns; structure; lvs and levels wait on the quadrant's PASS; record),10686,6459250,81.21,-0.041,-0.098,0.072,,0,ccr_top_signoff.rst
q11,ccr_quadrant,whole sign-off of q10 after the configuration fix (PASS),16944,764756,52.19,0.167,0.000,0.066,1,0,ccr_quadrant_signoff.rst
q12,ccr_quadrant,whole sign-off with the event budget per corner and clock-path slew limits (PASS; working tree),16944,764863,52.19,0.841,0.000,0.078,0,0,ccr_top_t18_corner_scaling.rst
t18,ccr_top,ECO and GDS (neighbour clocks per corner; root gate drivers); slack and clocks with --only,10633,6481477,81.49,0.829,0.000,0.018,,0,ccr_top_t18_corner_scaling.rst
t19,ccr_top,ECO and GDS (root gate nets untouched); slack and clocks with --only,10633,,81.29,0.548,0.000,0.099,,0,ccr_top_t18_corner_scaling.rst
t20,ccr_top,ECO and GDS (tree wires cut at 300 um; leaves at 4.6 ns); slack and clocks with --only; own checks pass,10633,,81.31,0.670,0.000,0.076,,0,ccr_top_t18_corner_scaling.rst
c1,both,make signoff from a clean checkout of b1d91e2 (quadrant PASS; top FAIL only on a stale pending row),10633,6481477,81.49,0.829,0.000,0.018,,0,ccr_top_t18_corner_scaling.rst
c2,both,make signoff from a clean checkout of 35dd44e (SIGNOFF PASS at both levels; own checks 7 of 7),10633,6456677,81.17,0.977,0.000,0.105,,0,ccr_top_t18_corner_scaling.rst
r1,both,release 1.0: make signoff and make handoff from a clean checkout of 4831d6e (SIGNOFF PASS at both levels; own checks 8 of 8),10633,6467447,81.31,0.670,0.000,0.076,,0,ccr_top_t18_corner_scaling.rst
r1r,both,sign-off with --release on the build of r1 (SIGNOFF PASS at both levels),10633,6467447,81.31,0.670,0.000,0.076,,0,ccr_top_t18_corner_scaling.rst
c3,both,make signoff from a clean checkout of f736b19 after the pin order fix (SIGNOFF PASS at both levels; own checks 8 of 8; top DEF and GDS identical to r1),10633,6467447,81.31,0.670,0.000,0.076,,0,ccr_top_t18_corner_scaling.rst
c4,both,make top from a clean checkout of f736b19 under PYTHONHASHSEED=7 (DEF and GDS identical to c3 and r1),10633,6467447,81.31,,,,,0,ccr_top_t18_corner_scaling.rst
a1,ccr_quadrant,ECO and GDS (crosstalk cures off; 22 007 placed cells),16944,762635,52.04,0.940,0.000,0.070,0,0,release_1_1_area_recovery.rst
a2,ccr_quadrant,ECO and GDS (a1 with shared tie cells; 21 203 placed cells),16944,757464,51.69,0.930,0.000,0.080,0,0,release_1_1_area_recovery.rst
a3,ccr_quadrant,ECO and GDS (a2 with own fanout trees of buf_2 and buf_4 on rst_n and scan_en; 21 477 placed cells; not adopted),16944,757754,51.71,0.570,0.000,0.070,0,0,release_1_1_area_recovery.rst
a4,ccr_quadrant,ECO and GDS (a2 with own fanout trees of buf_1 and buf_2; 21 167 placed cells; not adopted),16944,755841,51.58,0.760,0.000,0.060,0,0,release_1_1_area_recovery.rst
a5,ccr_quadrant,ECO and GDS (a2 one row lower; 21 169 placed cells),16944,755849,51.78,0.800,0.000,0.060,0,0,release_1_1_area_recovery.rst
a6,ccr_top,ECO and GDS on a5 (shift event minimum 0.4 ns; shared ties; 21 676 placed cells),10633,6423962,81.00,0.720,0.000,0.110,,0,release_1_1_area_recovery.rst
a7,ccr_top,ECO and GDS (a6 with crosstalk cures off; 21 135 placed cells),10633,6418095,80.93,0.910,0.000,0.080,,0,release_1_1_area_recovery.rst
a8,both,ECO and GDS (hold repaired only under the margin at both levels; quadrant 20 926 and top 23 059 placed cells; top not adopted),10633,6433263,81.12,0.900,0.000,0.110,,0,release_1_1_area_recovery.rst
a9,ccr_top,ECO and GDS on a8's quadrant (the top keeps the padding of narrow hold ends; 23 260 placed cells),10633,6434725,81.14,0.900,0.000,0.110,,0,release_1_1_area_recovery.rst
a10,ccr_top,ECO and GDS (a9 with a slew margin of 60 %; 19 722 placed cells),10633,6407074,80.79,0.700,0.000,0.110,,0,release_1_1_area_recovery.rst
a11,ccr_quadrant,whole sign-off of a8's quadrant with --record (PASS; without --record the record item failed on the 2.9 % smaller cell area),16944,754003,51.65,0.787,0.000,0.046,,0,release_1_1_area_recovery.rst
a12,both,ECO and GDS (quadrant three rows lower; quadrant 20 946 and top 19 421 placed cells),10633,6357040,80.63,0.920,0.000,0.110,,0,release_1_1_area_recovery.rst
c5,both,release 1.1 candidate: make signoff with --record from a clean checkout of 1af09d0 with the shift line and ECO load fixes of 07da699 (SIGNOFF PASS at both levels; own checks 9 of 9 after the two fixes),10580,6357527,80.64,0.613,0.000,0.110,,0,release_1_1_area_recovery.rst
r11,both,make signoff and make handoff from a clean checkout of 639f7a0 without --record (SIGNOFF PASS at both levels with the record item; own checks 9 of 9; layouts identical to c5; superseded by r12),10580,6357527,80.64,0.613,0.000,0.110,,0,release_1_1_area_recovery.rst
x1,ccr_top,the kit's extra DRC rules on c5's top GDS (the same file as r11's) with make signoff-top-extra-drc (PASS: 862 rules; no marker; 32 min),10580,6357527,80.64,,,,,0,release_1_1_area_recovery.rst
a13,ccr_top,ECO and GDS on r11's routed top without the padding of narrow hold ends in the ECO (18 369 placed cells; flat event hold +0.308 ns func and +0.338 ns shift at the fast corner on the flow's extraction),10580,6348845,80.53,1.000,0.000,0.110,,0,release_1_1_area_recovery.rst
c6,both,release 1.1 candidate: c5's build with the top rebuilt on 149df06; top sign-off with --record and own checks (SIGNOFF PASS at both levels; own checks 9 of 9),10580,6348845,80.53,0.499,0.000,0.110,,0,release_1_1_area_recovery.rst
r12,both,release 1.1: make signoff and make handoff from a clean checkout of 0c9c721 without --record (SIGNOFF PASS at both levels with the record item; own checks 9 of 9; layouts identical to c6; manifests at a clean commit; 27 min),10580,6348845,80.53,0.499,0.000,0.110,,0,release_1_1_area_recovery.rst
x2,ccr_top,the kit's extra DRC rules on c6's top GDS (the same file as r12's) with make signoff-top-extra-drc (PASS: 862 rules; no marker; 38 min),10580,6348845,80.53,,,,,0,release_1_1_area_recovery.rst
r12r,both,sign-off with --release on the build of r12 (SIGNOFF PASS at both levels),10580,6348845,80.53,0.499,0.000,0.110,,0,release_1_1_area_recovery.rst
g1,ccr_top,RTL testbench at the 150 MHz grade with signoff/ccr_top_150.toml and --only (design and bench PASS; updates_per_us 2407 at clk_core 6.668 ns; dump_rd_cycles 2068; restart_cycles 180; eight cases at 7.5 ns),,,,,,,,,release_1_2_grade_bench.rst
g2,ccr_top,RTL testbench at 133 MHz with signoff/ccr_top.toml and --only for comparison with g1 (design and bench PASS; updates_per_us 2140; dump_rd_cycles 2069; restart_cycles 176),,,,,,,,,release_1_2_grade_bench.rst
g3,both,sign-off of both grades on r12's layout (built to 7.5 ns): the four configurations one after the other and own checks at both periods (133 MHz SIGNOFF PASS at both levels and own checks 9 of 9; 150 MHz FAIL on slack with quadrant -0.034 ns and top -0.334 ns and on levels and record; own checks 8 of 9 with flat setup -0.439 ns),10580,6348845,80.53,-0.334,,0.110,,0,release_1_2_grade_bench.rst
p0,both,sign-off's slack group at 6.667 ns on r12's layouts (quadrant -0.034 ns; top -0.334 ns; own flat -0.439 ns; all on the dump data),10580,6348845,80.53,-0.334,,0.110,,0,release_1_2_speed_grade.rst
b0,both,both levels rebuilt at 6.667 ns with release 1.1's settings (7f260c2); slack group at 6.667 ns (quadrant +0.094 ns; top -0.312 ns; router's own report +0.153 ns on the same end),10737,,80.59,-0.312,,0.109,,0,release_1_2_speed_grade.rst
b1,both,quadrant outputs loaded from the routed top (cde207c); slack at 6.667 ns (quadrant +0.095 ns; top +0.240 ns); crosstalk judged -1.458 / -2.640 ns on the netlist alone,,,80.58,0.240,,0.106,,0,release_1_2_speed_grade.rst
b2,both,routed stages on OpenROAD's extraction (7006d29); flow only,,,80.51,,,,,0,release_1_2_speed_grade.rst
b3,both,ECO under the router's crosstalk terms (5545c28); slack at 6.667 ns (quadrant +0.023 ns; top +0.465 ns); crosstalk judged -0.457 / -2.594 ns; top 21470 cells,,,80.91,0.465,,0.109,,0,release_1_2_speed_grade.rst
b4,both,repair on global routes under the crosstalk terms too (d520e53); slack (quadrant +0.079 ns; top +0.655 ns); crosstalk judged -0.414 / -0.544 ns; top 24619 cells with 5328 delay cells on the event inputs,,,81.22,0.655,,0.092,,0,release_1_2_speed_grade.rst
b5,both,hold repair of missing ends only and a spacing rule on long late nets (c53d52a); slack (quadrant +0.106 ns; top +0.842 ns); crosstalk judged -0.327 / -0.707 ns,,,80.66,0.842,,0.067,,0,release_1_2_speed_grade.rst
b6a,both,data edges held to 0.5 ns at the slow corner (working tree on 88cb32b); crosstalk judged -0.098 / -0.362 ns; electrical failed at both levels,,,80.91,0.944,,0.068,,0,release_1_2_speed_grade.rst
b6b,both,data edges held to 0.8 ns at the slow corner (working tree on 88cb32b); crosstalk judged -0.016 / -0.380 ns with 59 hold ends failing; top electrical failed,,,80.75,0.783,,0.056,,0,release_1_2_speed_grade.rst
b7,both,0.5 ns edges and sign-off's capacitance scale per corner (96695a5); slack (quadrant +0.075 ns; top +0.936 ns); crosstalk met at the top and -0.075 ns in the quadrant's dump path; quadrant electrical failed by 0.059 ns,,,80.94,0.936,,0.058,,0,release_1_2_speed_grade.rst
b8,both,dump registers clocked one buffer later (3d2a511); crosstalk judged -0.183 ns in the quadrant; top electrical failed on a constant scan_mode net,,,80.92,0.724,,0.062,,0,release_1_2_speed_grade.rst
b9,ccr_quadrant,SRAM clock pins moved two tree stages up (9c282db); the flow's setup read -0.51 ns after the tree; stopped,,,,-0.51,,,,,release_1_2_speed_grade.rst
x5,both,register stage on the quadrant's dump data (c339b74 and the RTL change); bench PASS at both grades; slack (quadrant +0.149 ns; top +1.040 ns); crosstalk setup met; 3 top hold ends at -0.008 ns,,,81.02,1.040,,0.054,,0,release_1_2_speed_grade.rst
c7,both,candidate: make signoff from a clean checkout of d5d0842 (45 min): every item of the four configurations passed but record and levels through it; own checks 10 of 10 at both periods,10769,6390330,81.05,1.031,,0.076,,0,release_1_2_speed_grade.rst
r13,both,release 1.2: make signoff and make handoff from a clean checkout of 3004dce without --record (SIGNOFF PASS on ccr_quadrant; ccr_quadrant_150; ccr_top and ccr_top_150 with the record item; own checks 10 of 10 at both periods; layouts identical to c7; manifests at a clean commit; 43 min),10769,6390330,81.05,1.031,0.000,0.076,,0,release_1_2_signoff.rst
r13r,both,sign-off with --release on the build of r13 (SIGNOFF PASS on all four configurations),10769,6390330,81.05,1.031,0.000,0.076,,0,release_1_2_signoff.rst
x3,ccr_top,the kit's extra DRC rules on r13's top GDS with make signoff-top-extra-drc (PASS: 862 rules; no marker; 37 min),10769,6390330,81.05,,,,,0,release_1_2_signoff.rst
rb,both,release 1.2 rebuilt from a clean clone of bbcd85b with make top (4 min): GDS; DEF; netlists and the quadrant's LEF and Liberty equal r13's by sha256 (10 of 10),10769,,,,,,,,release_1_3_eco.rst
e1,ccr_top,release 1.3 ECO stage on the rebuilt top; repair with the flow's margins and nothing held: 156 cells added (98 hold pads on ends the change did not touch); 303 nets routed again,10824,,,1.03,0.000,0.08,,0,release_1_3_eco.rst
e2,ccr_top,ECO stage with repair held to the change: 58 cells added; 105 nets; shift-mode hold -0.06 ns at the fast corner on the scan inputs of the new flops (stage timing),10824,,,1.03,,-0.06,,0,release_1_3_eco.rst
e3,ccr_top,ECO stage with hold repaired in every mode: 60 cells added; 107 nets; equiv and rtl FAIL on u_ahb.hrdata[2]; irq_enable[2]; irq_status[2] (hreadyout read from its complement register),10824,,,1.03,,0.08,,0,release_1_3_eco.rst
e4,ccr_top,ECO stage reading complement registers through their inverter: equiv; rtl; frozen; slack and layout checks PASS; electrical FAIL port_buffers (7 haddr ports read before their buffers),10824,,,1.448,,0.076,,0,release_1_3_eco.rst
e5,ccr_top,ECO stage passing antenna diodes on port nets: stopped on hwdata[2]'s delay-cell port buffer,10824,,,,,,,,release_1_3_eco.rst
e6,ccr_top,ECO stage taking delay cells as port buffers: 62 cells added; 110 nets; 141 rerouted; both ECO configurations PASS every item but the bench items; own checks 10 of 10 at both periods,10824,,,1.448,0.000,0.076,,0,release_1_3_eco.rst
c1,both,candidate: make signoff and make handoff from a clean clone of fbc4cdb: PASS on the four released configurations; both ECO configurations FAIL power; ir (workload name) and record (no rows); own checks 10 of 10 on both tops at both periods; top LEF equal to release 1.2's,10824,,,1.448,0.000,0.076,,0,release_1_3_eco.rst
e7,ccr_top,ECO stage with an inverter of its own on hreadyout's complement register: 63 cells added; 111 nets; 140 rerouted; the same layout as r14,10824,,,1.448,0.000,0.076,,0,release_1_3_eco.rst
r14,both,release 1.3: make signoff and make handoff from a clean checkout of 6e24245 without --record (64 min): release 1.2 rebuilt equal by sha256 (10 of 10); SIGNOFF PASS on ccr_quadrant; ccr_quadrant_150; ccr_top; ccr_top_150 and on ccr_top_eco1 and ccr_top_eco1_150 (63 cells added; none moved; 140 nets rerouted); own checks 10 of 10 on both tops at both periods; top LEF equal to release 1.2's; manifests at a clean commit,10824,,,1.031,0.000,0.076,,0,release_1_3_signoff.rst
r14r,ccr_top,sign-off with --release of ccr_top_eco1 and ccr_top_eco1_150 on r14's build (SIGNOFF PASS on both; 31 items each),10824,,,1.031,0.000,0.076,,0,release_1_3_signoff.rst
s1,ccr_quadrant,final: spare stage first run; 28 full and 6 gate-only clusters after the grid's integer division was fixed; sign-off PASS but the record; tree leaves mostly inv_4,16932,388592,53.42,0.28,0.0,0.04,28,0,release_1_4_spares.rst
s1,ccr_top,final: 31 clusters; sign-off PASS but levels; spare check FAIL (two clusters legalized into the congested region; estimator registers 428 um from a spare flop),10832,335337,81.04,0.96,0.0,0.07,26,0,release_1_4_spares.rst
s2,ccr_quadrant,final: spare clock cell inv_4; the tree's leaves back to mostly inv_2; spare check PASS,16932,388605,53.42,0.23,0.0,0.04,105,0,release_1_4_spares.rst
s3,ccr_top,final: clusters FIRM and at the macros' halo; estimator reach 230 um; ties of three clusters in a third row inside the exclusion,10832,336312,81.05,0.95,0.0,0.07,22,0,release_1_4_spares.rst
s4,ccr_quadrant,final: CTS_BUF_DISTANCE 200 um trial; 683 tree buffers and 18 levels; not adopted,16932,391854,53.64,0.27,0.0,0.03,65,0,release_1_4_spares.rst
s5,ccr_top,final: clusters packed in two rows; spare checks PASS; sign-off FAIL electrical (scan_en port buffer at buf_1: 0.70 ns slew on 5 pins),10832,341574,81.11,1.06,0.0,0.06,16,0,release_1_4_spares.rst
s6,ccr_quadrant,final: the candidate; sign-off PASS but the record at both grades; own checks all but the margins check on verdicts,16932,389122,53.46,0.19,0.0,0.04,36,0,release_1_4_spares.rst
s6,ccr_top,final: scan_en's case analysis lifted for electrical repair; sign-off PASS but levels at both grades; extra DRC rules: 0 markers (862 rules),10832,336372,81.05,1.07,0.0,0.07,20,0,release_1_4_spares.rst
r15,both,release 1.4: make signoff and make handoff from a clean checkout of 22d28a7 (49 min): SIGNOFF PASS on ccr_quadrant; ccr_quadrant_150; ccr_top and ccr_top_150; own checks 12 of 12 at both periods; GDS of both levels equal to s6's by sha256; LEF pins and sizes and SDCs as in release 1.3; manifests at a clean commit,10832,,,1.067,0.000,0.043,,0,release_1_4_signoff.rst
rb,ccr_top,"rebuild of 22d28a7 (make top, then the top's views): every file of both levels equal to r15's by sha256, taken as the checksums of release 1.5's rebuild gate",10832,336372,81.05,1.07,0.0,0.09,,0,release_1_5_eco.rst
e1,ccr_top,"ECO stage on rb, branch taps at the pin nearest the new pins: 24 taps without access point (DRT-0073), no route",10832,336372,81.05,,,,,not routed,release_1_5_eco.rst
e4,ccr_top,"ECO stage, branch taps at the nets' drivers: 4 pins without access point, no route",10832,336372,81.05,,,,,not routed,release_1_5_eco.rst
e5,ccr_top,"ECO stage, nets within Metal1 to Metal4 routed again whole: routed; 2 Metal2 spacing faults at taps after the splice",10832,336372,81.05,1.07,0.0,0.09,,2,release_1_5_eco.rst
e6,ccr_top,"ECO stage, taps' vias kept in the held copy: router check 0 after the splice, wiring check 0 faults, no antenna violation",10832,336372,81.05,1.07,0.0,0.09,,0,release_1_5_eco.rst
e7,ccr_top,"first full check of the e6 list (ccr_top_eco2 without the bench): FAIL electrical (105 slew pins, worst 1.75 ns; fanout 10 on beat[9] and beat[10]); mask check PASS",10806,336372,81.05,1.50,0.0,0.086,,0,release_1_5_eco.rst
e8,ccr_top,"edit list reworked for slew and fanout: 0 electrical violations, equiv, rtl, structure, frozen PASS; own spare check FAIL (180 strip registers beyond reach)",10793,336372,81.05,1.07,0.0,0.09,,0,release_1_5_eco_slew.rst
e9,ccr_top,"one spare flop a cluster (commit 89f1d8a): ccr_top_eco2 and _150 30 items PASS each but the record (no figures yet); own checks 13 of 14 at 7.5 ns (margins on that verdict); extra DRC 862 rules 0 markers; mask check PASS",10793,336372,81.05,1.502,0.0,0.090,,0,release_1_5_eco.rst
r16,both,"release 1.5 run: make signoff from a clean checkout of 2d79e4e beside the lock: SIGNOFF PASS on all six configurations, own checks 12 and 13 of 12 and 13 at both periods; make handoff failed on the ECO top LEF (supply pins listed first)",10793,336372,81.05,1.067,0.0,0.090,,0,release_1_5_eco.rst
r17,both,"release 1.5: make signoff (87 min) and make handoff from a clean checkout of ff87092 beside the lock: release 1.4 rebuilt 10 of 10; SIGNOFF PASS on all six configurations; own checks 12 and 13 of 12 and 13 at both periods; the ECO top's LEF equal to release 1.4's; every figure, DEF and GDS equal to r16's",10793,336372,81.05,1.067,0.0,0.090,,0,release_1_5_signoff.rst
sa1,ccr_top,"stricter antenna deck (make signoff-top-strict-antenna at b9bd442) on r17's GDS of release 1.4's top and of the ECO top: PASS on both; 31 rule categories; 0 markers; 24 min each; its selftest failed the 100 um plate as it must",10793,336372,81.05,,,,,0,release_1_5_signoff.rst
r17x,ccr_top,the kit's extra DRC rules on r17's ECO top GDS with make signoff-top-extra-drc EXTRA_DRC_TOP=ccr_top_eco2 (PASS: 862 rules; no marker; 43 min on four threads),10793,336372,81.05,,,,,0,release_1_5_signoff.rst
r17r,ccr_top,sign-off with --release of ccr_top_eco2 and ccr_top_eco2_150 on r17's build (SIGNOFF PASS on both; 32 items each),10793,336372,81.05,1.067,0.0,0.090,,0,release_1_5_signoff.rst
v13r,both,"release 1.3 rebuilt from a clean clone of 6e24245 outside the workspace with make signoff (72 min) and make handoff: release 1.2 rebuilt 10 of 10; SIGNOFF PASS on all six configurations (lock not applicable); own checks 10 of 10 on both tops at both periods; ECO top LEF equal to release 1.2's",10824,,,1.031,0.000,0.076,,0,release_1_3_signoff.rst
f1,ccr_top_2x2,"global route: strip of 85 rows, FIFO SRAMs stacked at the east end (A) 17.12 um apart: failed, 4,582 tracks over; 545 nets across the stack's gap on 323 tracks",10799,,,,,,4582,not routed,release_1_6_floorplan.rst
f2,ccr_top_2x2,"placement: 85 rows, stack in the middle span (B): placement check failed, spare clusters in the 4-row clearances outside rows",10799,,,,,,,not routed,release_1_6_floorplan.rst
f3,ccr_top_2x2,"global route: 95 rows, A, 62.48 um between the SRAMs: no overflow; clk_rd 2.317 ns after the tree",10799,324023,88.48,0.77,0.0,0.08,0,not routed,release_1_6_floorplan.rst
f4,ccr_top_2x2,"global route: 95 rows, B: 917 tracks over at the north channel's mouth (168%)",10799,,,0.70,0.0,0.08,917,not routed,release_1_6_floorplan.rst
f5,ccr_top_2x2,"global route: 90 rows, A: 5 tracks over the adjusted capacity, at the west mouth of the SRAMs' gap",10799,321902,89.17,0.71,0.0,0.09,5,not routed,release_1_6_floorplan.rst
f6,ccr_top_2x2,"global route: 92 rows, A: no overflow",10799,321230,88.87,0.78,0.0,0.08,0,not routed,release_1_6_floorplan.rst
f9,ccr_top_2x2,"global route: 91 rows, A, final power grid: 1 track over the adjusted capacity",10799,323693,89.05,0.50,0.0,0.08,1,not routed,release_1_6_floorplan.rst
f10,ccr_top_2x2,"global route: 93 rows, A, final power grid: 14 tracks over the adjusted capacity",10799,326621,88.81,0.80,0.0,0.10,14,not routed,release_1_6_floorplan.rst
d1,ccr_top_2x2,"routed at 95 rows with a TopMetal2 instance grid a quadrant: sign-off grid FAIL, the quadrants' supply pins cut off (run stopped after the bench)",10799,324213,88.49,0.72,0.0,0.08,0,0,release_1_6_floorplan.rst
d2,ccr_top_2x2,"routed at 95 rows with three sets of TopMetal2 straps in the core grid: sign-off grid and IR PASS (drop 0.046%); supply points equal to release 1.4's",10799,326327,88.52,0.76,0.0,0.08,0,0,release_1_6_floorplan.rst
d3,ccr_top_2x2,"routed at 92 rows: ccr_top_2x2 and _150 30 of 31 items (the record missing); own checks FAIL: clk_rd 2.746 ns over 2.65, 28 spare clusters with FIFO registers 890 um from a flop",10799,322074,88.89,0.75,0.0,0.07,1,0,release_1_6_signoff.rst
d4,ccr_top_2x2,"clk_rd aim 2.15 ns: hold delay cells on the readout outputs, -0.37 ns at rdo_data[25] at global route; not signed off",10799,337228,89.10,-0.37,-0.37,0.09,0,0,release_1_6_signoff.rst
d5,ccr_top_2x2,"clk_rd line beside its mux, clusters between the FIFO SRAMs: 30 of 31 items at both grades (the record); own checks FAIL in clock slew only, 0.204 ns at the north root gates",10799,335005,89.07,0.77,0.0,0.07,0,0,release_1_6_signoff.rst
d6,ccr_top_2x2,"row taps of the root driver's size",10799,322031,88.89,0.88,0.0,0.08,1,0,release_1_6_signoff.rst
r18,all,"release 1.6: make signoff (102 min) and make handoff from a clean checkout of 1ec0129 beside the lock: release 1.4 rebuilt 10 of 10, release 1.5's ECO top 3 of 3 and its LEF and views at the hand-off; SIGNOFF PASS on all eight configurations; own checks 12, 13 and 12 of 12, 13 and 12 at both periods; the derivative's GDS and DEF equal to d6's; every figure equal to runs/signoff.csv",10793,322031,88.89,0.877,0.0,0.081,1,0,release_1_6_signoff.rst
d6x,ccr_top_2x2,the kit's extra DRC rules on d6's GDS (equal to r18's) with make signoff-top-extra-drc EXTRA_DRC_TOP=ccr_top_2x2 (PASS: 862 rules; no marker; 984 s on four threads),10793,322031,88.89,,,,,0,release_1_6_signoff.rst
sa2,ccr_top_2x2,stricter antenna deck (make signoff-top-strict-antenna STRICT_ANTENNA_TOP=ccr_top_2x2) on d6's GDS (equal to r18's): PASS; 31 categories; 0 markers; its selftest failed the 100 um plate as it must,10793,322031,88.89,,,,,0,release_1_6_signoff.rst
r18r,ccr_top_2x2,sign-off with --release of ccr_top_2x2 and ccr_top_2x2_150 on r18's build (SIGNOFF PASS on both; 31 items each),10793,322031,88.89,0.877,0.0,0.081,,0,release_1_6_signoff.rst
k1,ccr_top,"first 1x4 run from the patched sources: routed clean; ccr_top 30 of 31 items (the record); clk_rd 2.811 ns at u_sram_hi on the flow's extraction, over 2.65",10862,356397,81.30,1.0,0.0,0.08,15,0,release_1_7_layout.rst
k2,ccr_top,"u_sram_hi's clk_rd pin joined to the nearest register leaf with room (1,070 um): 2.636 ns but 0.28 ns of slew at the pin",10856,350566,81.23,0.92,0.0,0.08,8,0,release_1_7_layout.rst
k3,ccr_top,"u_sram_hi on a line of three buf_8 off the clk_rd mux: 2.791 ns, mux output slew 0.24 ns",10856,350281,81.23,0.9,0.0,0.08,6,0,release_1_7_layout.rst
k4,ccr_top,"two buf_16, the last driving 837 um: 2.485 ns, 0.29 ns of slew at the pin",10856,364034,81.4,0.95,0.0,0.08,12,0,release_1_7_layout.rst
k5,ccr_top,"both FIFO SRAMs off the builder's tree, three delay stages behind the mux: clk_rd skew 0.578 ns, shift line 0.281 ns over its aim",10856,353077,81.26,0.88,0.0,0.08,18,0,release_1_7_layout.rst
k6,ccr_top,"only the far SRAM off the tree, two stages behind the mux: clk_rd 2.039 to 2.503 ns; ccr_top and _150 30 of 31 (the record); own checks FAIL in the tie check (a diode made nine loads on a BIST tie net)",10856,353471,81.27,0.93,0.0,0.09,11,0,release_1_7_layout.rst
k7,ccr_top,"ties grouped by seven: both grades 30 of 31 (the record); own checks at 7.5 ns pass but the margins check on that verdict; at 6.667 ns the crosstalk check FAILs, -0.163 ns at u_rate_est.level[3][1]",10856,355818,81.3,0.88,0.0,0.08,14,0,release_1_7_layout.rst
k8,ccr_top,"u_rate_est.level registers two delay buffers late, and a last setup repair under the crosstalk terms after the ECO's route: worst end +0.132 ns on the flow's extraction; both grades 30 of 31 (the record)",10856,348111,81.2,0.89,0.0,0.08,15,0,release_1_7_layout.rst
m1,ccr_top_2x2,"derivative from the patched sources: ccr_top_2x2 FAIL in electrical, slew 0.5158 ns at wire8939/A (limit 0.5)",10856,320628,88.87,0.85,0.0,0.07,0,0,release_1_7_layout.rst
m2,ccr_top_2x2,"second ECO round repairing the whole design on the extracted wires: slew 0.75 ns, setup 0.34 ns, fast hold -0.03 ns; dropped",10856,320770,88.87,0.34,0.0,-0.03,0,0,release_1_7_layout.rst
m3,ccr_top_2x2,"a buffer at the driver of each net still over the limit: legalized 90 um away, 0.52 ns remains",10856,320643,88.87,0.85,0.0,0.07,0,0,release_1_7_layout.rst
m4,ccr_top_2x2,"the cells within 10 um of the driver free to move: no slew miss; SIGNOFF PASS at both grades; own clock slew check FAIL, 0.208 ns at the south tree's leaves",10856,320643,88.87,0.85,0.0,0.07,0,0,release_1_7_layout.rst
m5,ccr_top_2x2,tree drivers sized up at the ECO on the extracted wires: two new slew misses of 0.69 ns after the reroute; dropped,10856,321049,88.87,0.71,0.0,0.07,,0,release_1_7_layout.rst
m6,ccr_top_2x2,tree drivers over 0.15 ns sized up at the tree stage (11): SIGNOFF PASS at both grades; own checks 12 of 12 at both periods,10856,319846,88.85,0.79,0.0,0.08,1,0,release_1_7_layout.rst
r19,all,release 1.7: make signoff (45 min) and make handoff from a clean checkout of ced48e1 beside the lock: release 1.4's quadrant 7 of 7 files as released; SIGNOFF PASS on all six configurations; own checks 12 of 12 on both tops at both periods; both tops' GDS and DEF equal to k8's and m6's; every figure equal to runs/signoff.csv,10856,348111,81.2,0.897,0.0,0.08,15,0,release_1_7_signoff.rst
sa3,ccr_top,stricter antenna deck (make signoff-top-strict-antenna) on k8's GDS (equal to r19's): PASS; 31 categories; 0 markers; its selftest failed the 100 um plate as it must,10856,348111,81.2,,,,,0,release_1_7_signoff.rst
sa4,ccr_top_2x2,stricter antenna deck (STRICT_ANTENNA_TOP=ccr_top_2x2) on m6's GDS (equal to r19's): PASS; 31 categories; 0 markers,10856,319846,88.85,,,,,0,release_1_7_signoff.rst
x7,ccr_top_2x2,the kit's extra DRC rules on r19's GDS with make signoff-top-extra-drc EXTRA_DRC_TOP=ccr_top_2x2 (PASS: 862 rules; no marker; 685 s on four threads),10856,319846,88.85,,,,,0,release_1_7_signoff.rst
x8,ccr_top,the kit's extra DRC rules on r19's GDS with make signoff-top-extra-drc (PASS: 862 rules; no marker; 1462 s on four threads),10856,348111,81.2,,,,,0,release_1_7_signoff.rst
r19r,"ccr_top, ccr_top_2x2","sign-off with --release of ccr_top, ccr_top_150, ccr_top_2x2 and ccr_top_2x2_150 on r19's build (SIGNOFF PASS on all four; 31 items each)",10856,348111,81.2,0.897,0.0,0.08,,0,release_1_7_signoff.rst
