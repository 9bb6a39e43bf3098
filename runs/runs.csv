run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,note
lane-synth-1,2026-12-25,5da1e2c,qev_lane,synthesis,,,,,,6303,"48,268 cells, 8,130 flops, WORD_BITS 32"
lane-place-1,2026-12-25,915e787,qev_lane,detailed placement,4.3,0,,,,6901,"SS, ideal clocks, func SDC; utilization 52.5% (project), 64.8% (macros counted)"
lane-cts-trial-1,2026-12-25,7494961,qev_lane,trial clock tree,-33.9,-4749,,,,,"insertion 227-326 ps, skew 99 ps, with ICGx1 gates and sink clustering"
lane-cts-trial-2,2026-12-25,7f8aff8,qev_lane,trial clock tree,-26.6,-3086,,,,,"insertion 192-275 ps (mean 239), skew 83.5 ps; all misses on res_in_valid to res_out_data"
cluster-synth-1,2026-12-25,5da1e2c,qev_cluster,synthesis,,,,,,2577,"19,215 cells, lanes as black boxes"
cluster-place-1,2026-12-25,dca05d3,qev_cluster,detailed placement,37.3,0,,,,,"die 425.14 x 337.77 um, channels 11.83 um; lane views from lane-cts-trial-2"
lane-cts-1,2026-12-25,bddc843,qev_lane,clock tree,1.2,0,14.5,,,,"SLVT tree, SDC read again, repair at SS and FF; register skew 83 ps"
lane-grt-1,2026-12-25,4761453,qev_lane,global route,10.0,0,14.6,0,,,"M2 to M6, no overflow, no antenna violation"
lane-place-2,2026-12-25,64521cb,qev_lane,detailed placement,12.7,0,,,,6240,"CI run from a clean clone; 47,671 cells; utilization 52.8% (project), 65.0% (macros counted); SLVT 1.8%"
lane-route-1,2026-12-25,e753385,qev_lane,detailed route and GDS,24.0,0,7.3,0,0,,"RTL before the west result register; clock tree 192-275 ps at registers; router clean in seven iterations, but 2,084 SRAM signal nets open: the turned macros' M4 pins have no access"
lane-synth-2,2026-12-26,23f8552,qev_lane,synthesis,,,,,,6243,"current RTL; output registers take _reg"
lane-place-3,2026-12-26,b7f1669,qev_lane,detailed placement,18.3,0,,,,,"SRAMs upright (MY west, R0 east); 8 scan chains of 1,016 and 1,017 with 8 lockups; 48,761 cells; utilization 50.3% (project), 63.4% (macros counted); SLVT 2.1%"
lane-cts-2,2026-12-26,b7f1669,qev_lane,clock tree,2.5,0,13.3,,,,"register latency 198-260 ps, skew 62.2 ps; SRAM clock lead 24.3-26.2 ps; 7,950 hold buffers"
lane-grt-2,2026-12-26,f1a82c2,qev_lane,global route,-8.0,-319.4,0.5,0,,,"a tenth of each layer held back; a quarter overflowed at the SRAM corners (232 after three iterations)"
cluster-place-2,2026-12-26,33b25b9,qev_cluster,detailed placement,-19.7,,,,,,"scan segments of 558 and 559 with 10 lockups; clock multiplexer below the vertical channel; die 422.87 x 336.69 um; lane views of lane-cts-2; WNS on the scan hops between lanes"
cluster-cts-1,2026-12-26,33b25b9,qev_cluster,clock tree,-103.3,-2357.1,14.3,,,,"own trunk to 4 lane pins and 7 region taps; top registers 522-572 ps, lanes' registers 536 ps mean at SS, estimated; 36,260 instances with 5,608 hold buffers; WNS on the scan hops between lanes"
cluster-grt-1,2026-12-26,2beb298,qev_cluster,global route,,,,9922,,,"stopped at the 13th extra iteration; overflow after three iterations in a diagnostic run; M7 over the lanes counted as blocked"
lane-route-2,2026-12-26,ed27d69,qev_lane,detailed route and GDS,-35.3,,0.3,0,129,,"ten router iterations, 129 violations within 15 um of the west edge pins; first whole sign-off run SIGNOFF FAIL on slack and drc; second, with those pending, SIGNOFF OPEN, recorded in runs/signoff.csv"
cluster-place-3,2026-12-26,4637831,qev_cluster,detailed placement,109.9,0,,,,,"lanes linked by the routing abstract, M6 obstructed at the top; lane views of lane-route-2 (mean register latency 218.5 ps at SS)"
cluster-cts-2,2026-12-26,4637831,qev_cluster,clock tree,8.2,0,13.9,,,,"branch means 540-556 ps at SS; 4,133 hold buffers; SRAM clock lead 22.4-33.9 ps"
cluster-grt-2,2026-12-26,4637831,qev_cluster,global route,7.3,0,14.4,0,,,"no overflow with M7 free over the lanes (9,922 in cluster-grt-1)"
cluster-route-1,2026-12-26,4637831,qev_cluster,detailed route,77.2,0,2.4,0,116,,"ten iterations; 116 violations, nearly all M6 at the lanes' M6 pins, where the top's M6 obstruction covers the pin"
cluster-eco-1,2026-12-26,1bf9f8c,qev_cluster,ECO,77.2,0,10.2,,112,,"violation nets routed again; 112 violations left, the same cause"
lane-cts-3,2026-12-26,1bf9f8c,qev_lane,clock tree,2.1,0,13.4,,,,"HB delay cells for hold: 4,910 hold buffers (7,950 in lane-cts-2); skew 62.2 ps; SRAM clock lead 24.3-26.2 ps; SRAM lead search of 4637831"
lane-grt-3,2026-12-26,1bf9f8c,qev_lane,global route,0.4,0,11.6,0,,,
lane-route-3,2026-12-26,1bf9f8c,qev_lane,detailed route,-15.9,-687.9,3.2,0,0,,"router clean after five iterations (129 left after ten in lane-route-2)"
lane-eco-1,2026-12-26,1bf9f8c,qev_lane,ECO and GDS,15.5,0,8.3,,0,,"setup, slew and hold repair on extracted parasitics; 57,316 instances; router clean"
cluster-place-4,2026-12-26,2045d51,qev_cluster,detailed placement,13.1,0,,,,,"reset registers of clu_resets cleared by the synchronized reset; lane views of lane-eco-1 (mean register latency 219.0 ps at SS); -153.6 ps on scan_en after global placement, repaired"
cluster-cts-3,2026-12-26,2045d51,qev_cluster,clock tree,3.8,0,13.2,,,,"branch means 532-548 ps at SS; 3,416 hold buffers; SRAM clock lead 23.4-29.0 ps with the wider search"
cluster-grt-3,2026-12-26,2045d51,qev_cluster,global route,0.1,0,14.3,0,,,
cluster-route-2,2026-12-26,2045d51,qev_cluster,detailed route,60.6,,-6.5,0,3225,,"M6 obstruction cut around each lane pin: 3,149 M6 spacing violations at the cut edges; database not kept"
cluster-route-3,2026-12-26,0132a36,qev_cluster,detailed route,60.6,,-6.5,0,100,,"M6 obstruction returned into the lane abstract before detailed routing; 91 of the 100 violations at the east edges of lanes 0 and 2"
cluster-eco-2,2026-12-26,b04075b,qev_cluster,ECO and GDS,29.3,0,10.3,,101,,"setup, slew and hold repair on extracted parasitics; the 56 nets of the violations routed again, 101 violations left at the lanes' M6 pins"
lane-place-4,2026-12-26,cb49829,qev_lane,detailed placement,0.0,0,,,,,"rebuilt from an empty build folder on a new machine; chains of 1,016 and 1,017"
lane-cts-4,2026-12-26,cb49829,qev_lane,clock tree,2.1,0,13.3,,,,"SRAM clock lead 24.3 to 26.2 ps after the tree"
lane-grt-4,2026-12-26,cb49829,qev_lane,global route,2.6,0,14.9,0,,,
lane-route-4,2026-12-26,cb49829,qev_lane,detailed route,-7.3,-29.7,9.5,0,0,,
lane-eco-2,2026-12-26,cb49829,qev_lane,ECO and GDS,-1.2,,7.5,,0,,"repair to 0 ps: +0.1 ps, -1.2 ps after rerouting; sign-off slack -8.1 ps at SS on res_out_ready into the result registers (52 endpoints), whole run stopped there"
lane-eco-3,2026-12-26,2b83753,qev_lane,ECO and GDS,57.5,0,7.5,,0,,"setup repaired to a 15 ps margin; whole sign-off run SIGNOFF PASS: setup +53.1 ps at SS, hold +7.5 ps at FF, 45.5 mW, recorded in runs/signoff.csv; mean register latency 216.3 ps at SS in the views"
cluster-place-5,2026-12-26,273d78a,qev_cluster,detailed placement,0.3,0,,,,,"lane views of lane-eco-2; M8 and M9 straps of 1.8 um every 10 um a rail, a 2.16 um grid halo round the lanes; the test_mode net repaired once without its case analysis"
cluster-cts-4,2026-12-26,273d78a,qev_cluster,clock tree,4.9,0,14.0,,,,"branch means 541-555 ps at SS; 3,915 hold buffers in the flow constraints, then 7,192 in scan capture and scan shift (hold -649.7 ps at SS before, +56.0 after); SRAM clock lead 21.4 to 25.8 ps"
cluster-grt-4,2026-12-26,273d78a,qev_cluster,global route,0.4,0,16.3,0,,,
cluster-route-4,2026-12-26,273d78a,qev_cluster,detailed route,32.4,0,7.3,0,6,,"ten iterations; 6 violations, all M6 shorts of one net at the west edges of lanes 0 and 2 (100 at the lanes' M6 pins in cluster-route-3)"
cluster-eco-3,2026-12-26,2b83753,qev_cluster,ECO and GDS,32.4,0,10.8,,6,,"the 8 nets of the violations routed again, the same 6 left; GDS with the lane of lane-eco-3"
cluster-place-6,2026-12-26,e4b4a5a,qev_cluster,detailed placement,0.3,0,,,,,"lane views of lane-eco-3; the grid drawn with an M6 keep-out over each lane and 1.08 um round it, and a 1.08 um halo for the rails: no core M6 shape over a lane"
cluster-cts-5,2026-12-26,e4b4a5a,qev_cluster,clock tree,4.9,0,14.0,,,,"as cluster-cts-4: 3,915 hold buffers, then 7,192 in the scan modes (hold -649.7 ps at SS before, +56.0 after)"
cluster-grt-5,2026-12-26,e4b4a5a,qev_cluster,global route,0.4,0,15.8,0,,,
cluster-route-5,2026-12-26,e4b4a5a,qev_cluster,detailed route,32.9,0,7.9,0,6,,"ten iterations; the same 6 M6 shorts of row_dsp_lane[0] at the west edges of lanes 0 and 2"
cluster-eco-4,2026-12-26,e4b4a5a,qev_cluster,ECO and GDS,32.9,0,10.1,,6,,"the 8 nets of the violations routed again, the same 6 left"
cluster-place-7,2026-12-26,b119d07,qev_cluster,detailed placement,0.3,0,,,,,"lane views of lane-eco-3; M7 keep-outs 1 um to either side of the lanes' pin edges; tck to the core multiplexer by 2 repeaters and a copy of its select gate, the 63 TAP clock loads under tck_tap_root"
cluster-cts-6,2026-12-26,b119d07,qev_cluster,clock tree,4.4,0,13.8,,,,"no delay buffers on the tck branch; 3,934 hold buffers, then 6,383 in the scan modes (scan capture hold -395.5 ps at SS before, +56.0 after)"
cluster-grt-6,2026-12-26,b119d07,qev_cluster,global route,3.8,0,16.2,0,,,
cluster-route-6,2026-12-26,b119d07,qev_cluster,detailed route,72.6,0,11.4,0,0,,"8,851 violations after the first pass, 23 after the fourth, 0 after the seventh"
cluster-eco-5,2026-12-26,b119d07,qev_cluster,ECO and GDS,72.6,0,11.4,,0,,"no router violation to mend and no repair; the wires of 2 nets routed again"
cluster-eco-6,2026-12-26,f38fe84,qev_cluster,ECO test-mode pass and GDS,,,20.3,,0,,"second ECO pass on cluster-eco-5 in the scan capture and scan shift constraints: 15 hold buffers, hold at FF +11.4 -> +20.3 ps (flow extraction, test modes); routed with 18 violations after the first pass, 0 after the fourth"
cluster-eco-7,2026-12-26,266c947,qev_cluster,ECO test-mode pass and GDS,,,27.4,,0,,"first pass as cluster-eco-5; second pass in scan capture (100 hold buffers, hold at FF -0.1 -> +30.0 ps) then scan shift (50); routed from 803 violations after the first pass to 0 after the fourth; hold at FF +27.4 ps in the test modes after routing (flow extraction)"
lane-place-5,2026-12-27,46f2b7e,qev_lane,detailed placement,0.0,0,,,,,"rebuilt from an empty build folder; core 147.69 um square (die 149.85 um, 22,455 um2) from the measured cell growth of 1.17"
lane-cts-5,2026-12-27,46f2b7e,qev_lane,clock tree,14.9,0,9.5,,,,"chains reordered by clock leaf (leaf changes 4,575 -> 984), 10 ps hold margin: 1,928 hold buffers (4,910 in lane-cts-4); branch choice read on stale parasitics, SRAM leads -2.3 to 7.9 ps; stopped at global route"
lane-cts-6,2026-12-27,c7d98be,qev_lane,clock tree,14.7,0,9.4,,,,"branches re-estimated after each change: SRAM leads 23.8 to 33.4 ps, port-register groups 227.0 to 252.0 ps against a 245.1 ps mean; 1,618 hold buffers"
lane-grt-5,2026-12-27,c7d98be,qev_lane,global route,2.3,0,12.6,0,,,
lane-route-5,2026-12-27,c7d98be,qev_lane,detailed route,-0.1,-0.1,9.0,0,0,,
lane-eco-4,2026-12-27,99a4e0a,qev_lane,ECO and GDS,,,,,267,,"branch buffers resized (20); detailed routing stopped on DRT-1231 at a scan-enable pin beside a resized buffer, and the restart left 267 violations; not kept"
lane-eco-5,2026-12-27,0f6b8f4,qev_lane,ECO and GDS,36.5,0,7.3,,0,7760,"nets of cells abutting resized ones routed again: router clean; 2,920 hold buffers (5,526 in lane-eco-3); utilization 52.2%; SRAM lead 22.4 to 26.5 ps flat at SS; sign-off hold at SS -2.5 ps (branch buffers sized after the repair); not kept"
lane-eco-6,2026-12-27,ccac0cb,qev_lane,ECO and GDS,36.0,0,7.1,,0,,"ccac0cb without its BUFx4 floor: branch buffers sized before the repair; sign-off hold at SS -2.0 ps on dsp_in_index[6] into dsp_out_index_reg[6], clocked by a BUFx3 with a 145 ps edge; not kept"
lane-eco-7,2026-12-27,ccac0cb,qev_lane,ECO and GDS,37.5,0,7.0,,0,7760,"group buffers BUFx4 or stronger; router clean; 2,919 hold buffers; SRAM lead 22.4 to 26.5 ps and skew 71.4 ps flat at SS"
cluster-place-8,2026-12-27,99a4e0a,qev_cluster,detailed placement,,,,,,,"lane views of lane-eco-5 (149.85 um); die 429.57 x 342.90 um, channels 10.85 and 11.43 um; 25 ps minimum input delays, which sign-off's port limits do not allow"
cluster-cts-7,2026-12-27,99a4e0a,qev_cluster,clock tree,4.6,0,9.5,,,,"chains reordered by leaf (1,653 -> 331 changes); 1,980 hold buffers in the flow's constraints; fabric and TAP trees delayed by 24 and 18 buffers in scan capture (means 607.1 and 604.5 ps against 613.2 ps), then 1,008 in the scan modes (3,934 and 6,383 in cluster-cts-6); SRAM leads 16.9 to 26.2 ps"
cluster-grt-7,2026-12-27,99a4e0a,qev_cluster,global route,2.2,0,14.4,0,,,
cluster-route-7,2026-12-27,99a4e0a,qev_cluster,detailed route,18.6,0,-6.8,0,0,,"0 violations after the fourth iteration"
cluster-eco-8,2026-12-27,ccac0cb,qev_cluster,ECO,15.8,0,5.8,,0,,"lane views of lane-eco-6; 65 hold buffers; SRAM lead buffers sized to 17.4 to 27.2 ps on the routed parasitics; test-mode pass 66 hold buffers (scan capture 50, scan shift 16), stopped while routing them, since its constraints were not the committed ones"
lane-eco-8,2026-12-27,181945d,qev_lane,ECO and GDS,35.7,0,5.6,,0,7769,"committed 0 ps minimum input delays; group buffers BUFx12f or stronger; SRAM lead buffers out of the macro halos; router clean; 2,986 hold buffers; utilization 52.2%; SRAM lead 22.6 to 26.4 ps and skew 83.3 ps (over 80) flat at SS"
lane-place-6,2026-12-27,88762c8,qev_lane,detailed placement,,,,,,,"clean checkout and empty build folder, make -j2 -k signoff; scan stitched, 8 chains"
lane-cts-7,2026-12-27,88762c8,qev_lane,clock tree,14.6,0,8.8,,,,"1,883 hold buffers at 10 ps; leaf changes 4,575 -> 984; SRAM leads 22.9 to 31.6 ps and 18 port-register branches on placement parasitics"
lane-grt-6,2026-12-27,88762c8,qev_lane,global route,-1.0,-1.0,14.6,0,,,"1,365 hold buffers at its 15 ps margin, 236 repair buffers; 0 antenna violations"
lane-route-6,2026-12-27,88762c8,qev_lane,detailed route,12.5,0,3.2,,0,,"21,759 violations after the first iteration, 0 at the end"
lane-eco-9,2026-12-27,88762c8,qev_lane,ECO and GDS,19.1,0,7.2,,0,7736,"7 hold buffers (3,255 in all); SRAM leads 22.4 to 33.0 ps; sign-off FAIL on clocks only: 103.6 ps clock edge at TT behind clock_early_17 (8 pins over 60 ps); slack passes, hold at FF +7.2 ps; utilization 52.4%"
lane-eco-10,2026-12-27,f2fb422,qev_lane,ECO and GDS,12.5,0,6.8,,0,,"from lane-route-6; clock_early_17 split (2 registers on clock_early_18); SRAM lead buffers BUFx5 L, BUFx2 SL, BUFx4 L, BUFx5 SL at 28.3, 22.4, 22.1 and 25.9 ps on the extraction; 53 hold buffers (3,301 in all)"
cluster-place-9,2026-12-27,f2fb422,qev_cluster,detailed placement,,,,,,,"on the views of lane-eco-10 (lane latency 218.2 ps at SS); make -j2 -k signoff"
cluster-cts-8,2026-12-27,f2fb422,qev_cluster,clock tree,11.2,0,-158.7,,,,"stage failed: port-register branches on the tree root and trunk nets spread the core tree over 389 ps (484.3 to 873.3 ps at SS); hold repair stopped at -204.4 ps at SS with 2,793 endpoints (RSZ-0064); the test-mode balance stopped after 40 rounds"
cluster-cts-9,2026-12-27,df013f0,qev_cluster,clock tree,6.2,0,9.5,,,,"branches fed only from clknet nets (group means 532.4 to 554.4 ps against 552.9 ps); 3,121 hold buffers in the flow's constraints, then fabric and TAP strings of 30 and 25 buffers and 308 and 114 in scan capture and shift; SRAM leads 14.9 to 25.1 ps; run by its own commands in a scratch folder"
cluster-grt-8,2026-12-27,df013f0,qev_cluster,global route,-19.6,-104.5,14.0,0,,,"1,863 hold buffers at its 15 ps margin; 69 repair buffers; 0 antenna violations"
cluster-route-8,2026-12-27,df013f0,qev_cluster,detailed route,18.3,0,-4.8,,0,,"8,064 violations after the first iteration, 0 at the end"
cluster-eco-9,2026-12-27,df013f0,qev_cluster,ECO and GDS,18.2,0,9.2,,0,,"33 hold buffers (func), 77 (test modes), 5,539 in all; SRAM leads 22.0 to 27.8 ps but u_stage.u_ram_lo 56.4 ps (fed from core_clk); sign-off: slack passes, electrical fails (0.603 ns edge at clock_lead_3/A); flat: setup +18.2 ps, hold +0.7 ps; insertion 599.1 ps and skew 112.8 ps at SS; sign-off FAIL on ir (VDD 1.91% at u_lane2) and electrical, 27 checks passed"
lane-cts-8,2026-12-27,d5c623c,qev_lane,clock tree,14.6,0,8.8,,,,"trial in a scratch folder on lane-place-6: SRAM leads fed only from nets the tree builder drove; report equal to lane-cts-7"
cluster-cts-10,2026-12-27,d5c623c,qev_cluster,clock tree,21.0,0,9.5,,,,"trial in a scratch folder on cluster-place-9 and the views of lane-eco-10: u_stage.u_ram_lo lead from clknet_1_1_0_clock_tap_west_south_out; 2,774 hold buffers in the functional repair (3,121 in cluster-cts-9); core reset synchronizer clocked at 550.0 ps at SS (650.3 ps)"
cluster-grt-9,2026-12-27,d5c623c,qev_cluster,global route,-19.9,,14.5,0,,,"trial; 1,616 hold buffers"
cluster-route-9,2026-12-27,d5c623c,qev_cluster,detailed route,31.5,0,-4.8,,0,,"trial"
cluster-eco-10,2026-12-27,d5c623c,qev_cluster,ECO,31.1,0,8.1,,0,,"trial; SRAM leads 19.9 to 24.9 ps on the extraction; not signed off"
lane-place-7,2026-12-27,3f63cfb,qev_lane,detailed placement,,,,,,,"release run: fresh clone, empty build folder, make -j2 -k signoff; equal to lane-place-6"
lane-cts-9,2026-12-27,3f63cfb,qev_lane,clock tree,14.6,0,8.8,,,,"release run; report equal to lane-cts-7; 1,883 hold buffers"
lane-grt-7,2026-12-27,3f63cfb,qev_lane,global route,-1.0,-1.0,14.6,0,,,"release run; report equal to lane-grt-6; 1,365 hold buffers"
lane-route-7,2026-12-27,3f63cfb,qev_lane,detailed route,13.8,0,3.0,,0,,"release run; 21,739 violations after the first iteration, 0 at the end"
lane-eco-11,2026-12-27,3f63cfb,qev_lane,ECO and GDS,15.9,0,-0.7,,0,,"release run, first attempt: 76 hold buffers; hold at FF +10.0 ps after repair, -0.7 ps after routing 1,318 nets; stopped, not kept"
lane-eco-12,2026-12-27,91bea42,qev_lane,ECO and GDS,15.5,0,8.4,,0,7745.5,"release run at 91bea42 on the same build folder: first pass as lane-eco-11, last pass 22 hold buffers; 3,346 hold buffers; utilization 52.5%; SIGNOFF PASS (28 checks) and --release SIGNOFF PASS (29); sign-off setup +16.9 ps SS, hold +8.4 ps FF"
cluster-place-10,2026-12-27,91bea42,qev_cluster,detailed placement,,,,,,,"release run, on the views of lane-eco-12 (lane latency 218.3 ps at SS); die 429.57 x 342.90 um as before"
cluster-cts-11,2026-12-27,91bea42,qev_cluster,clock tree,11.6,0,9.5,,,,"release run; SRAM leads 19.7 to 25.0 ps on placement parasitics, all from clknet nets; 2,481 hold buffers in the flow's constraints, 549 in the test modes (fabric and TAP strings of 24 and 18 buffers); 3,030 after the tree"
cluster-grt-10,2026-12-27,91bea42,qev_cluster,global route,2.3,,13.7,0,,,"release run; 1,535 hold buffers at its 15 ps margin"
cluster-route-10,2026-12-27,91bea42,qev_cluster,detailed route,64.0,0,1.9,,0,,"release run; 7,285 violations after the first iteration, 0 at the end"
cluster-eco-11,2026-12-27,91bea42,qev_cluster,ECO and GDS,63.9,0,8.7,,0,3508.6,"release run: 7 hold buffers (func), 1 (test modes, capture hold +4.1 ps at SS), last pass nothing to repair; 4,628 hold buffers; SRAM leads 21.1 to 27.5 ps on the extraction; sign-off FAIL on clocks only (61.3 ps edge at TT at four bus_rdata clock pins), setup +64.1 ps, hold +1.5 ps, and --release FAIL on the same item (29 passed); insertion 524.9 ps, hierarchy skew 98.7 ps flat"
lane-eco-13,2026-12-27,abc1797,qev_lane,ECO (trial),15.5,0,8.4,,0,7745.5,"trial in a scratch folder on lane-route-7 with the stray-leaf rule: worst leaf edge 34.1 ps at SS, no leaf moved; first and last pass equal to lane-eco-12 line for line, database byte-equal"
cluster-eco-12,2026-12-27,abc1797,qev_cluster,ECO (trial),64.7,0,7.8,,0,,"trial in a scratch folder on cluster-route-10: clkbuf_leaf_14 (65.0 ps at SS) keeps 16 sinks, the four bus_rdata registers move to clknet_leaf_0; worst leaf edge 48.6 ps after routing; signoff --only clocks,slack,electrical: slack and electrical pass, clocks passes but for the pending row of the old failure"
lane-place-8,2026-12-27,abc1797,qev_lane,detailed placement,,,,,,,"release run at abc1797: fresh clone, empty build folder, make -j2 -k signoff without a stop; netlist and databases byte-equal to lane-place-7"
lane-cts-10,2026-12-27,abc1797,qev_lane,clock tree,14.6,0,8.8,,,,"release run; database byte-equal to lane-cts-9; 1,883 hold buffers"
lane-grt-8,2026-12-27,abc1797,qev_lane,global route,-1.0,-1.0,14.6,0,,,"release run; database byte-equal to lane-grt-7"
lane-route-8,2026-12-27,abc1797,qev_lane,detailed route,13.8,0,3.0,,0,,"release run; database byte-equal to lane-route-7"
lane-eco-14,2026-12-27,abc1797,qev_lane,ECO and GDS,15.5,0,8.4,,0,7745.5,"release run; no leaf moved (34.1 ps); database byte-equal to lane-eco-12; 3,346 hold buffers; utilization 52.5%; SIGNOFF PASS (28 checks) and --release SIGNOFF PASS (29); sign-off setup +16.9 ps SS, hold +8.4 ps FF"
cluster-place-11,2026-12-27,abc1797,qev_cluster,detailed placement,,,,,,,"release run, on the views of lane-eco-14; databases byte-equal to cluster-place-10"
cluster-cts-12,2026-12-27,abc1797,qev_cluster,clock tree,11.6,0,9.5,,,,"release run; database byte-equal to cluster-cts-11; clkbuf_leaf_14 again drives 16 u_collect and four bus_rdata registers 100 um apart"
cluster-grt-11,2026-12-27,abc1797,qev_cluster,global route,2.3,,13.7,0,,,"release run; database byte-equal to cluster-grt-10; 1,535 hold buffers"
cluster-route-11,2026-12-27,abc1797,qev_cluster,detailed route,64.0,0,1.9,,0,,"release run; database byte-equal to cluster-route-10"
cluster-eco-13,2026-12-27,abc1797,qev_cluster,ECO and GDS,64.7,0,7.8,,0,3508.9,"release run; ECO database byte-equal to trial cluster-eco-12: the four bus_rdata registers moved to clknet_leaf_0, 7 hold buffers (func), 1 (test modes), last pass nothing to repair; 4,628 hold buffers; SIGNOFF PASS (29 checks) and --release SIGNOFF PASS (30), setup +65.1 ps, hold +1.8 ps; IR VDD 1.55%, VSS 1.45%; flat setup +45.8 ps SS, hold +8.4 ps"
lane-grt-9,2026-12-28,1cee4c5,qev_lane,global route,-1.0,-1.0,14.6,0,,,"scratch check of the edited global-route script on the tree-stage database of lane-cts-10, six threads: database byte-equal to lane-grt-8 (the lane keeps its 15 ps margin)"
cluster-cts-13,2026-12-28,1cee4c5,qev_cluster,clock tree,11.7,0,-2.0,,,,"scratch rebuild from cluster-place-11 (views of lane-eco-14) in a copy of the release build folder, ten threads; HB delay cells: 1,106 hold cells in the flow's constraints (2,481 in cluster-cts-12) and 189 in the test modes (549); hold -2.0 ps at FF after the last detailed placement"
cluster-grt-12,2026-12-28,1cee4c5,qev_cluster,global route,1.8,0,9.7,0,,,"hold margin 10 ps: 23 hold cells (1,535 at 15 ps in cluster-grt-11)"
cluster-route-12,2026-12-28,1cee4c5,qev_cluster,detailed route,64.3,0,-1.8,,0,,"7,331 violations after the first iteration, 0 at the end"
cluster-eco-14,2026-12-28,1cee4c5,qev_cluster,ECO and GDS,64.4,0,7.7,,0,3311.9,"45 hold cells (func), 15 (test modes), last pass nothing to repair; 1,378 hold cells (4,632 in cluster-eco-13); SIGNOFF PASS (29 checks), setup +64.9 ps, hold +9.9 ps, IR VDD 1.55% VSS 1.45%, 214.52 mW; own checks pass but clock-insertion: skew across the hierarchy 103.4 ps and tck insertion 599.6 ps at SS, from doubled coupling on the clock entry and trunk wires"
cluster-cts-14,2026-12-28,94728a7,qev_cluster,clock tree,11.7,0,-2.0,,,,"second scratch rebuild from cluster-place-11; as cluster-cts-13 with the 35 trunk nets under a twice-minimum-spacing rule on M4 to M7"
cluster-grt-13,2026-12-28,94728a7,qev_cluster,global route,-17.7,-117.3,9.7,0,,,"28 hold cells; setup on the router's estimate"
cluster-route-13,2026-12-28,94728a7,qev_cluster,detailed route,-1.0,-3.1,3.4,,0,,"7,489 violations after the first iteration, 0 at the end; setup -1.0 ps on a u_collect path through a long wire"
cluster-eco-15,2026-12-28,94728a7,qev_cluster,ECO and GDS,50.8,0,9.2,,0,3315.5,"first pass: setup repaired from -1.0 to +41.5 ps, hold at 67 endpoints (17 insertion points), 666 nets routed again; test-mode pass 4 points, 262 nets; last pass nothing to repair; 1,415 hold cells (92 new in the ECO); SIGNOFF PASS (29 checks), setup +50.8 ps, hold +9.2 ps, IR VDD 1.55% VSS 1.45%, 214.48 mW, clock edge 40.6 ps; own checks pass but the pending lane skew and SRAM lead; insertion 498.9 ps from clk and 545.1 ps from tck at SS, skew across the hierarchy 93.5 ps"
lane-cts-11,2026-12-28,62905b4,qev_lane,clock tree,14.6,0,8.8,,,,"scratch trial of GATE_BALANCE on the placement of an interrupted attempt at e67e9f2, six threads: gated registers' mean 228.1 to 248.0 ps against 254.5 ps free, register spread 61.2 to 40.3 ps at SS on placement parasitics; 1,789 hold buffers (1,883 in lane-cts-10)"
lane-place-9,2026-12-28,62905b4,qev_lane,placement,,,,,,,"release attempt from an empty build folder; databases byte-equal to the interrupted attempt at e67e9f2"
lane-cts-12,2026-12-28,62905b4,qev_lane,clock tree,14.6,0,8.8,,,,"release attempt; logs and reports equal to trial lane-cts-11, database differs in 80 bytes"
lane-eco-15,2026-12-28,62905b4,qev_lane,ECO and GDS,-678.4,,-20.8,,2782,7730.4,"release attempt: the first pass's routing stopped on a pin access point (DRT-1231), its retry ended with 3,277 violations; the last pass padded 5,518 cells and moved 3,903, and ended with 2,782 violations; SIGNOFF FAIL (slack, clocks, electrical); the top's ECO on these views failed at -433.1 ps; not a release"
lane-eco-16,2026-12-28,6869b1e,qev_lane,ECO and GDS,15.4,0,10.1,,0,7730.4,"on lane-route-9 of the failed attempt at 62905b4 (inputs byte-equal), GATE_BALANCE on; first pass as lane-eco-15 (117 hold buffers, 1,669 nets), its router stopped at u_colbuf.ram_rdata[869]/SE and the pass went on in a new session with net888 listed: no violation; last pass 22 hold buffers, 320 nets, no violation; 3,198 hold buffers (1,789 after the tree); utilization 52.4%; SIGNOFF PASS (28 checks), setup +15.4 ps SS, hold +10.1 ps FF, clock edge 45.1 ps at TT; skew within each lane 65.6 ps at SS and 61.9 ps at FF, flat"
cluster-place-12,2026-12-28,6869b1e,qev_cluster,detailed placement,56.8,,,,,,"on the views of lane-eco-16; synthesis kept from the attempt at 62905b4 (inputs byte-equal)"
cluster-cts-15,2026-12-28,6869b1e,qev_cluster,clock tree,1.4,0,1.7,,,,"1,140 hold cells in the flow's constraints, 182 and 4 in the test modes"
cluster-grt-14,2026-12-28,6869b1e,qev_cluster,global route,0.5,0,10.0,0,,,"30 hold cells"
cluster-route-14,2026-12-28,6869b1e,qev_cluster,detailed route,55.6,0,-19.7,,0,,"7,998 violations after the first iteration, 0 at the end; hold -33.4 ps at SS and -19.7 ps at FF before the ECO"
cluster-eco-16,2026-12-28,6869b1e,qev_cluster,ECO and GDS,55.7,0,9.0,,0,3310.9,"first pass: 27 hold buffers, 413 nets routed again (no router stop), setup after routing -94.5 ps at SS on scan_en into the hrdata scan enables; test-mode pass 21 hold buffers, 113 nets; last pass resized the first pass's delay cell hold7346 (HB4xp67) on scan_en to BUFx4_SL, +55.5 ps; 1,404 hold cells (1,326 after the tree); SIGNOFF PASS (29 checks), setup +55.7 ps, hold +9.0 ps, IR VDD 1.55% VSS 1.45%, 214.6 mW, clock edge 43.3 ps at TT; own checks pass but the SRAM lead in clock-insertion: insertion 499.3 ps from clk and 549.1 ps from tck at SS, skew across the hierarchy 91.0 ps"
lane-eco-17,2026-12-28,271497f,qev_lane,ECO last pass and GDS (trial),15.5,0,9.9,,0,7730.4,"trial of the SRAM lead trim on a copy of lane-eco-16's final database, four threads: clock_lead_1 BUFx5_L to BUFx2_SL, clock_lead_2 BUFx4_L to BUFx3_SL, clock_lead_3 BUFx3_SL to BUFx5_SL, 32 nets routed again, no violation; leads 19.0 to 28.1 ps at SS and 20.3 to 29.0 ps at FF (17.5 to 36.5 and 18.3 to 37.2 ps before); SIGNOFF PASS (29 checks); not a flow run"
lane-place-10,2026-12-28,7690008,qev_lane,placement,,,,,,,"release 1.1 from an empty build folder; placement database byte-equal to lane-place-9"
lane-cts-13,2026-12-28,7690008,qev_lane,clock tree,14.6,0,8.8,,,,"release 1.1; 1,789 hold buffers; log equal to lane-cts-12, database differs from it in 80 bytes (DEF byte-equal); a second run on the same placement wrote a database byte-equal to this one"
lane-grt-11,2026-12-28,7690008,qev_lane,global route,-0.2,,14.1,0,,,"release 1.1; 1,270 hold buffers"
lane-route-10,2026-12-28,7690008,qev_lane,detailed route,16.0,0,3.7,,0,,"release 1.1; track assignment 35,333 vertical wires against 35,411 in lane-route-9, from there a different route"
lane-eco-18,2026-12-28,7690008,qev_lane,ECO and GDS,16.1,0,9.8,,0,7729.9,"release 1.1; first pass 110 hold buffers, 1,711 nets, router stopped at u_colbuf.ram_rdata[869]/SE and went on in a new session with net888: no violation; last pass 19 hold buffers, 234 nets; 3,188 hold buffers; SIGNOFF PASS (28), --release SIGNOFF PASS (29, record 15 of 15); clock edge 46.2 ps at TT; SRAM lead 16.7 to 38.3 ps at SS (pending)"
cluster-place-13,2026-12-28,7690008,qev_cluster,detailed placement,46.4,,,,,,"release 1.1, on the views of lane-eco-18"
cluster-cts-16,2026-12-28,7690008,qev_cluster,clock tree,10.3,0,-0.5,,,,"release 1.1; 1,155 hold cells in the flow's constraints, 137 and 3 in the test modes"
cluster-grt-15,2026-12-28,7690008,qev_cluster,global route,15.0,0,10.1,0,,,"release 1.1; 40 hold cells"
cluster-route-15,2026-12-28,7690008,qev_cluster,detailed route,53.8,0,-2.0,,0,,"release 1.1"
cluster-eco-17,2026-12-28,7690008,qev_cluster,ECO and GDS,54.8,0,8.2,,0,3313.9,"release 1.1; first pass 72 hold cells, 867 nets, router stopped at u_collect.pre_data[162]/SI and went on in a new session with _02575_: no violation, +53.7 ps; test-mode pass 17 hold cells, 146 nets; last pass nothing to repair; SIGNOFF PASS (29); IR VDD 1.55% VSS 1.45%, 214.67 mW, clock edge 41.1 ps at TT; flat timing 48 of 48; SRAM lead 11.9 to 22.5 ps at FF (pending)"
cluster-eco-19,2026-12-29,22b50dc,qev_cluster,ECO last pass twice (trial),53.7,0,7.4,,0,,"uncommitted variant of the last pass on a copy of cluster-eco-17's final database, eight threads: u_stage lead buffers moved beside their input nets' drivers; leads u_ram_lo 17.1/11.9 to 10.2/5.0 ps, u_ram_hi 20.2/13.8 to 19.1/12.2 ps (SS/FF); not kept; not a flow run"
cluster-eco-20,2026-12-29,22b50dc,qev_cluster,ECO last pass twice (trial),53.3,0,9.6,,0,,"uncommitted variant of a69a40f (earlier input net predicted by the tree cells' delay alone) on a copy of cluster-eco-17's final database, eight threads: u_ram_lo predicted 22.2/22.8 ps, read 51.6/50.2 ps, u_ram_hi predicted 27.7/18.9, read 38.9/29.1; second pass sized them for 29.5/40.3 and 24.7/24.0 ps, not read after routing; not a flow run"
cluster-eco-21,2026-12-29,a69a40f,qev_cluster,ECO last pass twice (trial),51.3,0,9.6,,0,,"trial of the earlier input net on a copy of cluster-eco-17's final database, eight threads: u_ram_lo to clknet_0_clock_tap_west_south_out, 24.4/32.9 ps after the second pass (17.1/11.9), u_ram_hi to clock_tap_west_north_out, 23.3/23.6 ps (20.2/13.8), ECO's reading; signoff not run; not a flow run"
lane-eco-20,2026-12-29,a69a40f,qev_lane,ECO second last pass (trial),15.8,0,9.7,,0,,"second last pass on a copy of lane-eco-19's database, four threads: leads 20.6 to 29.4 ps at SS and 20.2 to 30.8 ps at FF, none short, nothing changed; not a flow run"
lane-place-11,2026-12-29,22b50dc,qev_lane,placement,,,,,,,"release attempt from an empty build folder; placement database byte-equal to lane-place-10"
lane-cts-14,2026-12-29,22b50dc,qev_lane,clock tree,14.6,0,8.8,,,,"release attempt; 1,789 hold buffers; database byte-equal to lane-cts-13"
lane-grt-12,2026-12-29,22b50dc,qev_lane,global route,-0.2,,14.1,0,,,"release attempt; 1,270 hold buffers"
lane-route-11,2026-12-29,22b50dc,qev_lane,detailed route,16.0,0,3.7,,0,,"release attempt; database byte-equal to lane-route-10"
lane-eco-19,2026-12-29,22b50dc,qev_lane,ECO and GDS,15.4,0,9.7,,0,7729.8,"release attempt; first pass 110 hold buffers, router stopped at u_colbuf.ram_rdata[869]/SE and went on in a new session: no violation; last pass 18 hold buffers; 3,187 hold buffers; SIGNOFF PASS (28), --release SIGNOFF PASS (29, record 15 of 15); SRAM lead 20.6 to 29.4 ps at SS, 20.2 to 30.8 ps at FF, flat (pending)"
cluster-place-14,2026-12-29,22b50dc,qev_cluster,detailed placement,,,,,,,"release attempt, on the views of lane-eco-19"
cluster-cts-17,2026-12-29,22b50dc,qev_cluster,clock tree,4.9,0,2.3,,,,"release attempt; 1,219 hold cells in the flow's constraints, 154 in the test modes"
cluster-grt-16,2026-12-29,22b50dc,qev_cluster,global route,4.8,0,10.1,0,,,"release attempt; 36 hold cells"
cluster-route-16,2026-12-29,22b50dc,qev_cluster,detailed route,48.3,0,-8.6,,0,,"release attempt"
cluster-eco-18,2026-12-29,22b50dc,qev_cluster,ECO and GDS,54.5,0,10.0,,0,3322.1,"release attempt; first pass 56 hold cells, slew repair 7 nets; test-mode pass 25 hold cells; last pass nothing to repair; SIGNOFF FAIL (28 passed): electrical, slew 338.3 ps against 320 ps at _26169_/B and _26172_/B (net3609, rerouted in the first pass); 214.62 mW; flat timing +53.2 ps SS, +9.7 ps FF; SRAM lead 16.1 to 28.1 ps at SS, 10.5 to 25.1 ps at FF, flat (pending); runs/2026-12-29-release-attempt.rst"
cluster-eco-22,2026-12-29,7ef36a1,qev_cluster,ECO last pass twice and GDS (trial),54.4,0,8.0,,0,3321.9,"last pass of 7ef36a1 run twice on a copy of cluster-eco-18's final database, ten threads: slew over its limit at 2 pins, repair_design 4 nets and 1 buffer, 0 after; u_stage lead buffers on earlier input nets; SIGNOFF PASS (30, record 16 of 16), electrical 25 of 25, IR VDD 1.55% VSS 1.45%, 214.6 mW, clock edge 46.0 ps at TT; top SRAM leads 24.0 to 28.1 ps at SS, 22.0 to 26.0 ps at FF, flat; not a flow run"
lane-place-12,2026-12-29,7ef36a1,qev_lane,placement,,,,,,,"release 1.2 from an empty build folder; placement database byte-equal to lane-place-11"
lane-cts-15,2026-12-29,7ef36a1,qev_lane,clock tree,14.6,0,8.8,,,,"release 1.2; 1,789 hold buffers; database byte-equal to lane-cts-14"
lane-grt-13,2026-12-29,7ef36a1,qev_lane,global route,-0.2,,14.1,0,,,"release 1.2; 1,270 hold buffers"
lane-route-12,2026-12-29,7ef36a1,qev_lane,detailed route,16.0,0,3.7,,0,,"release 1.2; database byte-equal to lane-route-11"
lane-eco-21,2026-12-29,7ef36a1,qev_lane,ECO and GDS,15.4,0,9.7,,0,7729.8,"release 1.2; ECO database byte-equal to lane-eco-19 (router stop at u_colbuf.ram_rdata[869]/SE, new session, no violation; second last pass nothing to repair); 3,187 hold buffers; SIGNOFF PASS (28), --release SIGNOFF PASS (29, record 15 of 15); IR VSS 0.55% VDD 0.41%, clock edge 46.2 ps at TT; SRAM lead 20.6 to 29.4 ps at SS, 20.2 to 30.8 ps at FF, flat (pending)"
cluster-place-15,2026-12-29,7ef36a1,qev_cluster,detailed placement,,,,,,,"release 1.2, on the views of lane-eco-21; placement database byte-equal to cluster-place-14"
cluster-cts-18,2026-12-29,7ef36a1,qev_cluster,clock tree,4.9,0,2.3,,,,"release 1.2; 1,219 hold cells in the flow's constraints, 154 in the test modes; log and report equal to cluster-cts-17, database differs in 291,705 bytes of the same length"
cluster-grt-17,2026-12-29,7ef36a1,qev_cluster,global route,4.8,0,10.1,0,,,"release 1.2; 36 hold cells; report equal to cluster-grt-16"
cluster-route-17,2026-12-29,7ef36a1,qev_cluster,detailed route,44.2,0,-9.1,,0,,"release 1.2"
cluster-eco-23,2026-12-29,7ef36a1,qev_cluster,ECO and GDS,39.9,0,8.2,,0,3322.1,"release 1.2; first pass 57 hold cells, +54.3 ps before its rerouting and +38.5 ps after; test-mode pass 25 hold cells; last pass: slew over its limit at 2 pins repaired (4 nets, 1 buffer), u_stage lead buffers on earlier input nets; 1,491 hold cells; SIGNOFF PASS (29), --release SIGNOFF PASS (30, record 16 of 16); IR VDD 1.55% VSS 1.45%, 214.6 mW, clock edge 45.9 ps at TT; flat timing 48 of 48, +39.9 ps SS, +9.7 ps FF; SRAM lead 23.9 to 28.1 ps at SS, 22.0 to 26.0 ps at FF, flat"
lane-place-13,2026-12-30,53bf2d6,qev_lane,placement,,,,,,,"port defects mended (sequencer follows WORD_BITS, no logic change at 32), from an empty build folder"
lane-cts-16,2026-12-30,53bf2d6,qev_lane,clock tree,14.6,0,8.8,,,,"1,789 hold buffers; report equal to lane-cts-15"
lane-grt-14,2026-12-30,53bf2d6,qev_lane,global route,-0.2,,14.1,0,,,"1,270 hold buffers; report equal to lane-grt-13"
lane-route-13,2026-12-30,53bf2d6,qev_lane,detailed route,16.0,0,3.7,,0,,"report equal to lane-route-12"
lane-eco-22,2026-12-30,53bf2d6,qev_lane,ECO and GDS,15.4,0,9.7,,0,7729.8,"110 and 18 hold buffers in the ECO, 3,187 in all, as in release 1.2; SIGNOFF PASS (28), --release SIGNOFF PASS (29); figures in runs/signoff.csv unchanged by --record"
cluster-place-16,2026-12-30,53bf2d6,qev_cluster,detailed placement,,,,,,,"port defects mended: hreadyout held by hresetn, synchronizers cleared in their own domain, core held through a core reset with MBIST_RUN at 1; on the views of lane-eco-22"
cluster-cts-19,2026-12-30,53bf2d6,qev_cluster,clock tree,0.6,0,2.2,,,,"1,316 hold cells after the stage (hold classes script)"
cluster-grt-18,2026-12-30,53bf2d6,qev_cluster,global route,1.1,0,10.0,0,,,"28 hold cells"
cluster-route-18,2026-12-30,53bf2d6,qev_cluster,detailed route,67.3,0,-15.3,,0,,"worst hold a scan input from a port"
cluster-eco-24,2026-12-30,53bf2d6,qev_cluster,ECO and GDS,66.0,0,8.6,,0,3343.8,"sign-off figures (flow +64.1 ps, +9.8 ps); first pass 40 hold cells, +67.3 ps before and after its rerouting; test-mode pass 31; last pass two lead buffers sized, clock_lead_3 on an earlier input net, second run nothing to change; 1,415 hold cells; SIGNOFF PASS (29), 214.61 mW, no --release run; flat timing 48 of 48, +53.2 ps SS, +9.7 ps FF; top SRAM lead 22.4 to 27.6 ps at SS, 20.8 to 25.9 ps at FF, flat; runs/2026-12-30-port-defects.rst"
lane-place-14,2026-12-30,2b49ea1,qev_lane,placement,,,,,,,"from an empty build folder on a new machine; the lane's inputs are unchanged at commits bb34b0f and f234217"
lane-cts-17,2026-12-30,2b49ea1,qev_lane,clock tree,14.6,0,8.8,,,,"1,789 hold buffers; report equal to lane-cts-16"
lane-grt-15,2026-12-30,2b49ea1,qev_lane,global route,-0.2,,14.1,0,,,"1,270 hold buffers; report equal to lane-grt-14"
lane-route-14,2026-12-30,2b49ea1,qev_lane,detailed route,16.0,0,3.7,,0,,"report equal to lane-route-13"
lane-eco-23,2026-12-30,2b49ea1,qev_lane,ECO and GDS,15.4,0,9.7,,0,7729.8,"sign-off figures; 110 and 18 hold buffers in the ECO, 3,187 in all; router stop at u_colbuf.ram_rdata[869]/SE and a new session, as in lane-eco-22; last pass +15.2 ps SS and +9.7 ps FF after routing, nothing to repair in its second run; signoff run --release SIGNOFF PASS (29, record 15 of 15), 46.0 mW, every sign-off figure equal to lane-eco-22"
cluster-place-17,2026-12-30,bb34b0f,qev_cluster,detailed placement,,,,,,,"fabric-side core-state and acknowledge copies cleared by the hresetn pin; on the views of lane-eco-23; crossings on this database failed until f234217 named the copies' second stages"
cluster-cts-20,2026-12-30,bb34b0f,qev_cluster,clock tree,6.4,0,1.2,,,,"1,237 hold buffers in the flow's constraints, 134 in the test modes"
cluster-grt-19,2026-12-30,bb34b0f,qev_cluster,global route,-32.0,-32.0,10.0,0,,,"64 hold buffers; one endpoint over, u_collect.u_ram.compare_odd to collect_error across the die"
cluster-route-19,2026-12-30,bb34b0f,qev_cluster,detailed route,45.8,0,-0.6,,0,,""
cluster-eco-25,2026-12-30,bb34b0f,qev_cluster,ECO and GDS,23.1,0,6.0,,0,,"flow figures of the last pass (its setup at SS is scan_en to a scan-enable pin, which the flow's constraints leave free and sign-off's func mode holds at 0); first pass 35 hold buffers, +46.2 ps before its rerouting and -22.9 ps after, on that scan_en path behind two hold buffers; test-mode pass 14; last pass: three lead buffers sized, clock_lead_2 on an earlier input net, slew at 2 pins repaired, +23.6 ps; its second run nothing to repair; 1,490 HB cells in the final netlist"
