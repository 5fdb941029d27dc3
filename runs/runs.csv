run,date,commit_or_snapshot,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,note
place_first,2026-12-20,rtl of 00:52 (REPLAY_WINDOW 32),place,0.000,0.000,-0.503,not read,not run,718388,37059,plan outline 2640 x 1320 um; setup worst slack +0.113 ns func slow; utilization 0.537 rules the outline out; 2618 tie cells
replay_window_16,2026-12-20,rtl md5 19253a46,place,0.000,0.000,-0.554,0.099,not run,678829,33816,REPLAY_WINDOW 16 by override; setup worst slack +0.291 ns func slow; utilization 0.484; hold not repaired
replay_window_32,2026-12-20,rtl md5 19253a46,place,0.000,0.000,-0.488,0.098,not run,705330,35210,REPLAY_WINDOW 32 by override; setup worst slack +0.151 ns func slow; utilization 0.492; hold not repaired
replay_window_64,2026-12-20,rtl md5 19253a46,place,0.000,0.000,-0.499,0.099,not run,757276,37502,REPLAY_WINDOW 64 by override; setup worst slack +0.254 ns func slow; utilization 0.506; hold not repaired
place_trial,2026-12-20,d3e3aaa (rtl),place,0.000,0.000,-0.517,0.099,not run,682356,34366,default build on the 2750 x 1375 um outline with REPLAY_WINDOW 16 from the RTL; setup worst slack +0.272 ns func slow; utilization 0.485; 797 tie cells; hold not repaired
cts_first,2026-12-20,d3e3aaa (rtl),cts,0.000,0.000,0.063,not run,not run,788841,,SRAM lead 0.825 ns slow mean; register spread 0.868 ns slow; 804 hold buffers (1.67% of cell area); fast setup +1.844 hold +0.048
groute_first,2026-12-20,d3e3aaa (rtl),groute,-3.150,-1854,-0.437,4169,not run,788841,,stopped with GRT-0116 after 50 passes; figures from a 10-pass test (overflow 3245); Metal4 hot spots
groute_corridors,2026-12-20,3505eaa (rtl) d6379cd (flow) less scan stitching,droute,-0.135,-3.73,-0.210,0,0 router,,,trial of the corridor fix on 2750 x 1375 um; global route without overflow in 101 s; hold -0.038 slow and -0.210 fast after global route; detailed route clean after 17 min with 22 antenna nets left; runs/groute_corridors.rst
first_full_pass,2026-12-20,d6379cd (rtl) f315d94+ (flow),gds,-0.850,-38.17,-0.450,0,6 (partial deck),847630,40195,2750 x 1375 um; extracted slack from the final stage; routed utilization 53.0%; 2483 hold buffers (4.79%); partial sign-off run: lvs pass; 9774 minimum-area errors from extraction before the database write; runs/first_full_pass.rst
first_signoff,2026-12-20,4f76850 (rtl) 5cf2747 (flow),signoff,-0.207,-3.98,-0.074,0,0,849277,40413,make signoff on a clean checkout; 2790 x 1395 um; routed utilization 51.43%; SIGNOFF FAIL on structure (fixed after the run by an allow entry) antenna slack clocks electrical; fast hold -0.051 ns; port skew 0.588 ns; 2423 hold buffers (4.66%); IR 0.20%; runs/signoff_first_pass.rst
trial_gate_copies,2026-12-20,4f76850 (rtl) uncommitted flow,cts,,,,,,,,gate copies of at most 8 registers at their centre; 482 copies; 471 gates moved up; register spread 0.818 ns and mean 3.348 ns slow at the tree stage (placement estimate); port registers -0.43 to +0.07 ns from the mean; runs/closure_trials.rst
trial_gate_copies_groute,2026-12-20,4f76850 (rtl) uncommitted flow,groute,-0.052,-0.109,-0.102,0,,,,656 pins over their slew limit after global route; 562 SCE pins of gate copies on the unrepaired scan enable tree; runs/closure_trials.rst
trial_port_stages,2026-12-20,4f76850 (rtl) uncommitted flow,groute,-0.035,-0.035,-0.148,0,,,35095,interface pin stretches and port registers held beside their pins; electrical repair with scan_en and test_mode released; 4 slew violations at the second repair; register spread 0.867 ns; hold fast +0.060 after the fast-only session; runs/closure_trials.rst
trial_repair,2026-12-20,4f76850 (rtl) uncommitted flow,repair,0.05,0.0,0.02,0,0 router,,,repair stage on the gate-copy trial's detailed route: setup -0.489 to +0.05 ns and hold -0.161 to +0.02 ns on the flow's extraction; slew 1011 to 50 pins; 920 nets routed again; antenna 0 after a diode and a buffer round; runs/closure_trials.rst
closure_signoff,2026-12-20,ca3ec40 (rtl) 5ba04bb (flow),signoff,-0.913,-2.41,-0.008,0,0,920817,43418,make signoff with the repair stage; SIGNOFF FAIL on slack (counter carry chains; shift hold 8 ps) electrical (8 SRAM pins 0.641 ns) clocks (port skew 0.519 ns on 1 register) antenna (1 net); DRC LVS IR pass; routed utilization 53.30% over 52%; register spread 1.520 ns; 2861 hold buffers (5.06%); runs/signoff_closure.rst
trial_repair_no_buffering,2026-12-20,ca3ec40 (rtl) repair stage of f453795 less its shift hold and alternating antenna rounds,repair,-0.11,-0.11,0.04,0,0 router,,,repair stage again on the closure run detailed route with setup repair by sizing swaps cloning and removal only; flow extraction scaled on capacitance only; antenna 0 after 3 rounds; 8 SRAM slew pins unchanged; sign-off not run; runs/closure_trials.rst
trial_tree_root_nets,2026-12-20,ca3ec40 (rtl) uncommitted flow,cts,0.038,0.0,0.048,,,777432,,tree on the two root nets only with buf_4 leaves and one buf_4 below each gate copy; trunk every 200 um; 222 far-driven SRAM inputs buffered; spread 0.754 ns mean 2.974 ns on placement wires; 458 hold buffers; runs/closure_trials.rst
run_e6b80da,2026-12-20,ca3ec40 (rtl) e6b80da (flow),droute (stopped),-0.342,-1.149,-0.208,0,,,,make signoff stopped in detailed routing: the fast-only hold pass at global route put seven delay cells on an SRAM read-enable path (-4.431 ns on a fresh route); register arrivals 2.124 to 3.549 ns on global-route wires; runs/closure_trials.rst
run_9e9fb34,2026-12-20,ca3ec40 (rtl) 9e9fb34 (flow),droute (failed),-0.340,,-0.142,0,,,,global route met setup (+0.005 ns) before the second hold pass; detailed route stopped with DRT-0222 on five clock buffers left without a load; runs/closure_trials.rst
signoff_4362054,2026-12-20,ca3ec40 (rtl) 4362054 (flow),signoff,0.036,0.0,0.019,0,0,794217,40143,make signoff of the base revision (continued in the build folder of the 9e9fb34 run from the tree stage); SIGNOFF FAIL on clocks (port skew 1.119 ns on 7 west-edge registers) and three stale pending rows; electrical open (26 pins up to 1.532 ns); DRC LVS IR antenna pass; utilization 49.99%; register spread 1.684 ns; hold buffers 1.85%; runs/signoff.rst
signoff_eco_4fb4227,2026-12-20,ca3ec40 (rtl) 4fb4227 (eco on the 4362054 base),signoff,0.191,0.0,0.039,0,0,800014,40493,ECO revision by make eco handoff then make signoff-eco; SIGNOFF FAIL on clocks alone (port skew 1.182 ns on the base's 7 west-edge registers); frozen 6/6; transition within 0.8 ns; hold with 0.06 ns uncertainty met; 602 instances touched (1.50%); check-eco pass; runs/signoff.rst
signoff_143a1ba,2026-12-21,ca3ec40 (rtl) 143a1ba (flow),signoff,-0.023,-0.038,0.052,0,0,798018,40384,make signoff on a clean checkout: branch clock buffers moved to their loads and the second repair round; SIGNOFF FAIL on setup (vid0_tready path with two hold delay cells) and a stale pending row; electrical met; port skew open at 0.673 ns on 5 registers; ECO revision failed the same setup path (-0.019 ns) and port skew (0.647 ns); 587 ECO-touched; runs/closure_trials.rst
signoff_c632876,2026-12-21,ca3ec40 (rtl) 149ab49 (through repair) c632876 (from repair2),signoff,0.090,0.0,0.039,0,0,799387,40391,make signoff of the base with express clock branches and the second repair round with setup repair; SIGNOFF PASS on the repeated run with the pending list of 9a62e79 (the first failed only on two stale rows); port registers within the window; register spread 1.335 ns and own IR estimate 3.04% open; hold buffers 2.25%; utilization 50.12%; runs/signoff.rst
eco_c632876,2026-12-21,ca3ec40 (rtl) c632876 (eco on the c632876 base),signoff,-0.229,-0.458,0.049,0,not run,,,ECO revision (two rounds) on the signed-off base; SIGNOFF FAIL on electrical (20 pins up to 1.552 ns on nets to SRAM input buffers driven by an sg13g2_buf_1 from the resizer's fanout repair) and setup through them; clocks frozen equiv LVS IR pass; 564 touched by the script's count; run stopped before DRC; runs/signoff.rst
eco_0eb0415,2026-12-21,ca3ec40 (rtl) 0eb0415 (three ECO rounds),eco,-0.468,-1.549,0.052,0,not run,,,a third ECO round on the same base; its own extraction read setup -0.468 ns and 19 pins over 0.8 ns (two more sg13g2_buf_1 fanout buffers); sign-off stopped; reverted; runs/signoff.rst
eco_58b5441,2026-12-21,ca3ec40 (rtl) 58b5441 (eco on the c632876 base),eco,-0.626,-3.144,0.051,0,not run,,,ECO with sg13g2_buf_1 and _2 barred from its electrical repair and the start's SPEF read without the nets changed in the round; its own extraction read 20 pins up to 1.42 ns and setup -0.626 ns: the fanout repair took sg13g2_dlygate4sd3_1 (fanout18662 and fanout18666) instead; runs/eco.rst
run_58b5441,2026-12-21,ca3ec40 (rtl) 58b5441 (flow),droute (stopped),,,,,,,,make signoff on a clean checkout; stopped in detailed routing once the ECO trial of the same commit showed the delay-cell fanout buffers; no figures kept
trial_late_registers,2026-12-21,ca3ec40 (rtl) b6a884b with express branches to every clk_core register over 0.5 ns after the mean (uncommitted),cts,,,,,,,,tree stage on the c632876 placement: 274 late registers gave 24 express branches (92 sinks) and 83 repeaters; register arrivals on the global route 2.470 to 3.823 ns (1.353 ns) against 2.399 to 4.238 ns (1.839 ns) on the c632876 tree with the same script; not routed; runs/signoff.rst
eco_b6a884b,2026-12-21,ca3ec40 (rtl) b6a884b (eco on the c632876 base),eco,0.098,0.000,-0.013,0,not run,,,ECO with buf_1 buf_2 and the three delay cells barred from its electrical repair; its own extraction read no pin over 0.8 ns and setup +0.098 ns but hold -0.013 ns at fast on one endpoint (u_reasm.launch_data_q[68] to pair_data_q[196]) whose hold delay cell hold17875 the pass had swapped for sg13g2_buf_4; runs/eco.rst
run_b6a884b,2026-12-21,ca3ec40 (rtl) b6a884b (flow),repair (stopped),,,,,,,,make signoff on a clean checkout; stopped in the repair stage once the ECO trial of the same commit showed the hold miss; no figures kept
eco_06fc5ba,2026-12-21,ca3ec40 (rtl) 06fc5ba (eco on the c632876 base),eco,0.114,0.000,0.051,0,see record,,,ECO with the weak buffers and delay cells barred from its electrical repair and the start's delay cells held through it; its own extraction read setup +0.114 ns hold +0.216 slow +0.051 fast and no pin over 0.8 ns in either mode; 543 instances touched by the script's count; runs/eco.rst
signoff_06fc5ba,2026-12-21,ca3ec40 (rtl) 06fc5ba (flow),signoff,0.090,0.0,0.039,0,0,799387,40391,one make signoff THREADS=8 on a clean checkout; base SIGNOFF PASS (29 checks); final netlist and DEF equal to those of c632876; own checks fail on the register spread (1.335 ns) and the own IR estimate (3.04%); runs/signoff.rst
signoff_eco_06fc5ba,2026-12-21,ca3ec40 (rtl) 06fc5ba (eco on the base of the same run),signoff,0.114,0.0,0.051,0,0,805659,40727,ECO revision in the same make signoff; SIGNOFF PASS (30 checks) with 0.06 ns hold uncertainty and 0.8 ns transition; frozen 6/6; 578 instances touched by the frozen figures (1.43%); hold buffers 2.39%; utilization 50.29%; runs/signoff.rst
trial_late_registers_routed,2026-12-21,ca3ec40 (rtl) 58b5441 with express branches to every clk_core register over 0.5 ns after the mean (uncommitted; the tree change of 6246215 on the old grid),repair,0.137,,0.050,0,not run,,,routed through the repair stage in a build of its own; hold +0.106 ns slow and +0.050 fast on its extraction; check-clock on the extracted wires read a register spread of 1.127 ns (2.517 to 3.644 ns; mean 2.961 ns) against 1.335 ns on 06fc5ba; late end u_egress.g_read[2].read_capture_q[60] behind a chain of wire buffers 500 um from its leaf; early end u_replay.g_entry[1] behind clock_gate_buffer_455 at 2.42 to 2.52 ns; no sign-off run; runs/clock_spread.rst
run_6246215,2026-12-21,ca3ec40 (rtl) 6246215 (flow),eco (stopped),0.221,,0.051,0,,,,make signoff THREADS=8 on a clean checkout; repair stage on extraction setup +0.221 ns hold +0.170 slow +0.051 fast; own ir-estimate PASS 8.6 mV VDD (0.72%) and 9.8 mV VSS (0.81%) at 197 mW on the new grid; check-clock FAIL spread 1.349 ns (2.425 to 3.774 ns; mean 2.908 ns) with SRAM lead 0.625 ns; the ECO's first round stopped on RSZ-3006 (net u_reasm.launch_data_q[68] with the held delay cell hold17540 as a load); the base's sign-off result was lost with the machine; runs/eco.rst
run_75fc077,2026-12-21,ca3ec40 (rtl) 75fc077 (flow; 6246215 without the late-register branches; a commit of a run folder that was not kept),repair (stopped),,,,,,,,make signoff THREADS=8 on a clean checkout; stopped in the repair stage when the machine was replaced; no figures kept
eco_retry_6246215,2026-12-21,ca3ec40 (rtl) 6246215 with the RSZ-3006 retry of 4ad7f93 (eco on the run_6246215 base),eco (stopped),,,,,,,,make eco THREADS=8 on a copy of the run_6246215 base; stopped when the machine was replaced; no figures kept
run_4ad7f93,2026-12-21,ca3ec40 (rtl) 4ad7f93 (flow),signoff,0.225,0.0,0.046,0,0,799552,40367,make signoff THREADS=8 on a clean checkout; base SIGNOFF FAIL (28 passed; clocks): u_replay.store_data_q[0][3] 0.655 ns after the mean at slow (2 of 600 port registers over 0.5 ns) behind express branch 9 which the tree stage had planned 0.615 ns early; hold +0.168 slow; IR 0.17%; own ir-estimate PASS (VDD 0.72%) and check-clock FAIL spread 1.349 ns; base figures equal to run_6246215; runs/grid_change.rst
signoff_eco_4ad7f93,2026-12-21,ca3ec40 (rtl) 4ad7f93 (eco on the base of the same run),signoff,0.300,0.0,0.049,0,,,,ECO revision in the same make signoff; the RSZ-3006 retry let go one held delay cell (hold17540) and both rounds finished; 561 instances touched by the script's count; SIGNOFF FAIL on electrical (net14025: 3 pins at 0.848 ns against 0.8) and on clocks (the base's tree); runs/eco.rst
run_ed923da,2026-12-21,ca3ec40 (rtl) ed923da (flow; 4ad7f93 without the late-register branches; a commit of a run folder that was not kept),repair (stopped),,,,0,,,,make signoff THREADS=8 from the tree stage on the placement of run_4ad7f93 (same inputs through placement); on the detailed route's extraction u_replay.store_data_q[0][9] arrived at 3.712 ns against a register mean of 2.909 ns (+0.80 ns; the port window is 0.5 ns) and the register spread read 1.473 ns (2.450 to 3.923 ns); stopped in the repair stage since no later stage changes the tree; runs/grid_change.rst
run_acf3bf9,2026-12-21,ca3ec40 (rtl) acf3bf9 (flow; 4ad7f93 with express branches routed north to south only in columns clear of the SRAMs; the flow of d77c56a),signoff,0.255,0.0,0.050,0,0,801976,40443,make THREADS=8 from the tree stage on the placement of run_4ad7f93 (same inputs through placement) and then make signoff; base SIGNOFF PASS (29 checks); latest port register +0.497 ns (u_egress.g_read[1].read_capture_q[9]); on the detailed route's extraction register spread 1.301 ns with 30 registers outside the best 1.0 ns window against 77 on run_4ad7f93; own check-clock spread 1.291 ns (2.437 to 3.728 ns); own ir-estimate PASS (VDD 0.72%); scan-shift failed first on a missing chain report (not copied with the placement) and passed once it was copied from run_4ad7f93; runs/signoff_acf3bf9.rst
signoff_eco_acf3bf9,2026-12-21,ca3ec40 (rtl) acf3bf9 (eco on the base of the same run),signoff,0.290,0.0,0.046,0,0,808615,40810,ECO revision in the same make signoff; SIGNOFF PASS (30 checks) with 0.06 ns hold uncertainty and 0.8 ns transition; frozen 6/6; 606 instances touched by the frozen figures (1.50%); hold buffers 2.66%; utilization 50.36%; runs/signoff_acf3bf9.rst
run_43d57ff,2026-12-21,ca3ec40 (rtl) 43d57ff (flow of acf3bf9),droute (stopped),,,,,,,,make signoff THREADS=8 on a clean checkout to confirm the landed figures; its placement stage was stopped by mistake with a process meant for a scratch run and the run was started again; stopped in detailed routing when the tree change of 56b7a5d was taken up; no figures kept
trial_light_taps,2026-12-21,ca3ec40 (rtl) 56b7a5d (flow; run by hand in a scratch folder with 6 threads),droute,,,,,0,,,tree stage global route and detailed route of the tree change on the placement of run_4ad7f93; register spread on a fresh global route of the tree stage's result 0.991 ns against 1.395 ns for the tree of acf3bf9 and latest port register +0.224 ns against +0.536 ns; on the detailed route's extraction register spread 0.940 ns (2.668 to 3.608 ns; mean 2.954 ns) against 1.301 ns and latest port register +0.274 ns against +0.497 ns; not repaired or signed off; runs/clock_spread.rst
run_56b7a5d,2026-12-21,ca3ec40 (rtl) 56b7a5d (flow),signoff,0.087,0.0,0.050,0,0,808009,40788,one make signoff THREADS=8 on a clean checkout with an empty build folder; placement equal to run_4ad7f93; tree stage 29 express branches for 121 sinks with 165 buffers and trim buffers on 58 early groups; base SIGNOFF PASS (29 checks); latest port register +0.264 ns (u_egress.ctl_delivered_q); own checks all PASS: check-clock register spread 0.956 ns (2.677 to 3.633 ns; mean 2.965 ns) and SRAM lead 0.619 ns; ir-estimate 0.72%; hold +0.116 slow; setup worst u_rx.check_valid_q to u_reasm.g_video[1].desc_head_q[167] captured behind express branch 17; runs/signoff_56b7a5d.rst
signoff_eco_56b7a5d,2026-12-21,ca3ec40 (rtl) 56b7a5d (eco on the base of the same run),signoff,0.278,0.0,0.049,0,0,814279,41129,ECO revision in the same make signoff; SIGNOFF PASS (30 checks) with 0.06 ns hold uncertainty and 0.8 ns transition; frozen 6/6; 563 instances touched by the frozen figures (1.38%); 540 by the script's count; no held delay cell let go; hold buffers 2.76%; utilization 50.51%; check-eco PASS; runs/signoff_56b7a5d.rst
release_56b7a5d,2026-12-21,ca3ec40 (rtl) 56b7a5d (sign-off of the run_56b7a5d build),signoff --release,0.087,0.0,0.050,0,0,808009,40788,signoff run --release of both revisions on the build of run_56b7a5d with output folders of their own; base SIGNOFF PASS (30 checks; record found its 20 figures equal to runs/signoff.csv); ECO SIGNOFF PASS (31 checks); the kit's extra DRC rules left out by sign-off for a design of over 10000 cells; runs/signoff_56b7a5d.rst
run_5d9891f,2026-12-22,ca3ec40 (rtl) 5d9891f (flow of 56b7a5d),signoff,0.087,0.0,0.050,0,0,808009,40788,second clean make signoff THREADS=8 of release 1.0 in a fresh clone with an empty build folder on a faster machine; 96 minutes; base SIGNOFF PASS (29 checks) and ECO SIGNOFF PASS (30 checks; setup +0.278 ns; hold +0.049 ns; 281 added 204 resized 78 moved); every own check PASS with the release figures; runs/signoff.csv rewritten byte-equal; runs/release_1.0.rst
eco2_trial,2026-12-22,eco/ack_slot_rtl.patch on ca3ec40 (rtl) b575297 (flow; eco2 on the ECO database of run_5d9891f),signoff (trial),0.164,0.0,0.049,0,0,,,palette_pkt_eco2 built by flow/eco2.tcl: 2 cells added and 3 removed by scripts/eco_patch.py (verified on 262144 patterns); no sizing or repair; 7 nets rerouted; 0 antenna violations; signoff 30 passed and 2 failed (frozen on the 3 removed cells which frozen.except now lists; record with no row yet); --only frozen then PASS 7/7; worst setup u_up.u_eth_ingress.desc_head_q[0] to u_replay.send_q[4] through the new o21ai; runs/release_1.1.rst
run_85eb0f4,2026-12-22,ca3ec40 (rtl) 85eb0f4 (flow; release 1.1),signoff,0.087,0.0,0.050,0,0,808009,40788,one make signoff THREADS=8 on a fresh clone with an empty build folder; exit 0 after 165 minutes; base SIGNOFF PASS (29 checks) with the figures of run_56b7a5d; every own check PASS (register spread 0.956 ns; SRAM lead 0.619 ns; ir-estimate 0.72%); runs/signoff.csv rows of both 1.0 revisions byte-equal; runs/release_1.1.rst
signoff_eco_85eb0f4,2026-12-22,ca3ec40 (rtl) 85eb0f4 (eco on the base of the same run),signoff,0.278,0.0,0.049,0,0,814279,41129,ECO revision in the same make signoff; SIGNOFF PASS (30 checks); 281 added 204 resized 78 moved (1.38%); check-eco PASS; figures equal to signoff_eco_56b7a5d; runs/release_1.1.rst
signoff_eco2_85eb0f4,2026-12-22,eco/ack_slot_rtl.patch on ca3ec40 (rtl) 85eb0f4 (eco2 on the ECO database of the same run),signoff,0.164,0.0,0.049,0,0,814263,41128,release 1.1 revision in the same make signoff; patch of 2 added and 3 removed cells derived by scripts/eco_patch.py (34 changed compare points; verified on 262144 patterns); flow/eco2.tcl 264 s with no sizing or repair; 7 nets routed again; 0 antenna; SIGNOFF PASS (31 checks; frozen 7/7 with 3 listed removals; faults 2/2; bench 16/16 with ack_slot); check-eco2 5 touched of 41144 (limit 41); worst setup u_up.u_eth_ingress.desc_head_q[0] to u_replay.send_q[4] through eco2_g2; runs/release_1.1.rst
synth_buffers_1.1_base,2026-12-22,8fd4690 with the eco/ patches (1.1 rtl),place,0.000,0.000,-0.67,not read,not run,712522,35457,released flow at 7.30 ns on 1 thread; 7778 synthesis buffers removed at floorplan; 6425 placed buffers against 6436 for the 1.0 rtl; setup worst slack +0.30 ns; runs/synth_buffers.rst
synth_buffers_grade_flow,2026-12-22,8fd4690 with the eco/ patches (1.1 rtl),place,0.000,0.000,-0.69,not read,not run,723494,36259,speed grade at 6.66 ns with flow/synth.tcl on 1 thread; 7778 synthesis buffers; placed counts equal to the main build's grade run on 8 threads; setup worst slack +0.03 ns; runs/synth_buffers.rst
synth_buffers_grade_no_wire_loads,2026-12-22,8fd4690 with the eco/ patches (1.1 rtl),place,0.000,0.000,-0.69,not read,not run,720819,36197,speed grade at 6.66 ns with grade150/flow/synth.tcl (abc without wire loads) on 1 thread; 1850 synthesis buffers; 7148 placed buffers; setup worst slack +0.24 ns; runs/synth_buffers.rst
grade150_spares_place,2026-12-22,ee8b01f (from the 4_pdn.odb of 8fd4690),place,0.000,0.000,-0.689,not read,not run,731619,36813,palette_pkt_150 with 416 spare cells in 32 groups; setup worst slack +0.032 ns func slow as without spares; utilization 0.483 against 0.481
grade150_trial1,2026-12-22,eb8a629 (1.1 rtl; released scripts with the production pins),groute,-0.300,-32.5,not read,not read,not run,723494,36259,palette_pkt_150 at 6.66 ns; placed setup +0.229 ns func slow; tree stage +0.143/+0.051 ns; global-route repair 51 endpoints short (worst u_up.u_ctl_ingress.tready_q); hold repair stopped after 27 min; launch register 1.7 ns late behind two trim chains; runs/grade150_trials.rst
grade150_trial2,2026-12-22,7636dbe,groute,not read,not read,not read,3 gcells,not run,779089,36613,upstream restructure + synthesis without wire loads + spares + repair without buf_1/buf_2; placed +0.27 ns at 49.6% utilization; tree stage +0.137/+0.061 ns spread 1.156 ns; first global route stopped with GRT-0116 at the u_eth_lo corner; runs/grade150_trials.rst
grade150_trial3,2026-12-22,5e28f01 (buf_1 and buf_2 barred),groute,not read,not read,not read,8 gcells,not run,813847,39411,placed at 50.5% utilization (buf_2 barred as well; 49.6% with buf_1 alone in a placement-only trial); global route over capacity by one track at the Ethernet corridor mouths; the incremental routes of repair crawled and the run was stopped; runs/grade150_first_full.rst
grade150_first_full,2026-12-22,20db95f,signoff,0.140,0.0,0.050,0,0,898289,45584,palette_pkt_150 at 6.66 ns; sign-off slack 39/39 (setup +0.140 ns; hold +0.072/+0.050 ns; recovery +1.444 ns; removal +0.230 ns); frozen 4/4 against palette_pkt_eco2; FAIL electrical (clk_ring root fanout 32) and clocks (port registers 0.608 ns); own checks FAIL spread 1.031 ns and utilization 52.71%; bench open (locked reset_core run); runs/grade150_first_full.rst
grade150_clock_correct_trial,2026-12-23,214b8fb scripts on the 8_route.odb of 20db95f,droute,0.08,not read,-0.46,0,not run,not read,not read,palette_pkt_150 clock correction on the first full run's extracted route in a scratch session (changed nets estimated): register spread 1.088 -> 0.903 ns; port registers +0.712 -> +0.277 ns after the mean; 37 trims removed; 2 added; 44 inputs moved up one level; moves of up to three levels overshot (spread 1.154 ns); runs/grade150_second_full.rst
grade150_second_full,2026-12-23,214b8fb,signoff,0.213,0.0,0.036,0,0,896450,45490,palette_pkt_150 from the tree stage with the clock fanout split and the routed clock correction; sign-off slack 39/39 (setup +0.213 ns; hold +0.067/+0.036 ns; recovery +1.454 ns; removal +0.230 ns); electrical and clocks pass (port registers 0.363 ns); frozen 4/4; DRC 0; own spread 0.978 ns; own utilization 52.66% FAIL; bench open (locked reset_core run); runs/grade150_second_full.rst
clean_b803f5f_partial,2026-12-23,b803f5f (fresh clone; empty build),signoff,not read,not read,not read,not read,not read,not read,not read,make signoff THREADS=8 stopped at the landing during palette_pkt_eco's sign-off; palette_pkt SIGNOFF PASS (28 passed); final DEF and netlist of all four revisions byte-equal to the main build's (palette_pkt_150 equal to the second full run); runs/grade150_second_full.rst
grade150_area_trial,2026-12-23,d16ebde worktree with recover_power at placement (uncommitted),groute,-2.41,not read,-0.43,1009,not run,867013,43957,palette_pkt_150 third utilization attempt; repair_timing -recover_power 100 with buf_1 allowed after the placement repair (4 threads): placed 49.60% -> 49.32% and setup +0.26 -> +0.11 ns; after the tree 51.89% (second run 52.03%) with 318 buf_16 long-wire repeaters; global route overflow 1009 and setup -2.41 ns before repair (second run 0 and -1.62 ns); stopped in the groute repair as not converging; area and cells are the tree stage's; runs/grade150_area_trial.rst
clean_d16ebde,2026-12-23,d16ebde (fresh clone; empty build),signoff,0.213,0.0,0.036,0,0,896451,45490,make signoff THREADS=8 complete (08:54 to 11:59): palette_pkt PASS (28); palette_pkt_eco PASS (29); palette_pkt_eco2 PASS (30); palette_pkt_150 OPEN (26 passed; open bench coverage mutants gatesim on the locked bench); runs/signoff.csv rewritten byte-equal; own checks pass except palette_pkt_150 utilization 52.66%; final DEF and netlist of all four byte-equal to the signed-off builds; timing figures are the grade's; runs/clean_d16ebde.rst
