run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane-trial-synth,kcal_lane,synth,b74605f,,,,,,210242,14188 cells (13296 without ABC buffers) and 1937 flops at NTAP 2
lane-trial-place,kcal_lane,place,d41b14c,0.911,0,-0.195,,,248188,func slow with ideal clocks; hold not yet repaired
lane-trial-cts,kcal_lane,cts,d41b14c,-0.621,-0.621,0.174,,,287789,func slow; root clock gate enable path; fixed in RTL at f127e32
lane-trial-grt,kcal_lane,grt,d41b14c,-0.502,,,0,,288002,ORFS repair figure with global-route parasitics
top-place-margins,kinglet_cal,place,891cb46,0.507,0,0.169,2,,163606,"every mode, slow and fast, placement parasitics, ideal clocks; 120.48 um west and east margins, die 3479.52 x 1712.34; overflow is 2 spine gcells after 50 rounds with Metal3 derated 0.3"
top-cts,kinglet_cal,cts,891cb46,0.039,0,0.051,,,184437,"every mode, slow and fast, placement parasitics, built tree; clk latency 1.43 to 4.01 ns with the lanes' insertion delay; 593 lane-edge diodes"
top-grt,kinglet_cal,grt,e1dfafe,0.034,0,0.051,0,,184437,"every mode, slow and fast, placement parasitics; Metal3 derated 0.2; incremental repair skipped after GRT-0183"
lane-cts,kcal_lane,cts,b79b3ac,0.081,0,0.051,,,267653,"flow SDC, slow and fast, placement parasitics after the tree; root-gate enable shortened in RTL; buf_2/4/8 tree"
lane-grt,kcal_lane,grt,b79b3ac,0.192,0,0.051,0,,268078,"func slow setup, fast hold, global-route parasitics, one session per mode and corner"
lane-route,kcal_lane,route,b79b3ac,0.309,0,-0.017,,0,268116,"sign-off timing on the routed base variant: one fast-corner scan hold miss, 4 slew and capacitance misses at the state macro"
lane-eco,kcal_lane,eco,900a9c6,0.261,0,0.050,,0,268589,"eco variant, extracted, own report; 14 hold buffers, 5 repair buffers, 24 upsized macro drivers"
lane-signoff,kcal_lane,signoff,900a9c6,0.309,0,0.050,,0,268589,"signoff run on the eco database: all layout, deck and timing checks pass; mutants 25 of 30 (bench); IR 0.044%"
top-route,kinglet_cal,route,e1dfafe,-2.363,-16.78,0.008,0,0,185232,"sign-off timing, layout and logic on the routed 132.3 um spine: 238 slew and 161 capacitance misses on nets that detour around the lane rows through the margins; router 0 violations"
top-tall-place,kinglet_cal,place,e1dfafe,,,,0,,,"170.1 um spine, die 3479.52 x 1750.14: 0 overflow in spine and channels, 502 nets across the middle, IR estimate 0.91% VDD and 0.72% VSS at full load"
top-route-tall,kinglet_cal,route,30817d2,-0.969,-22.52,-0.007,0,0,186740,"sign-off timing, layout and logic on the routed 170.1 um spine before the ECO: 7 slew, 9 capacitance and 2 fanout misses; IR 1.12% (13.43 mV) at 168.7 mW"
top-eco-first,kinglet_cal,eco,30817d2,-0.154,-0.90,0.044,0,,188790,"first ECO pass, 0.05 ns margin: m_axis_tready paths miss; 2 clock roots at fanout 16, 4 unbuffered scan ports, 1 clock pin at 150.4 ps; full sign-off on it: LVS passes, DRC has 4 Slt.c.TM1 markers on the 57 um ring sides"
top-eco,kinglet_cal,eco,71123f9,-0.519,-25.6,0.005,0,,195846,"ECO with 0.3 ns margin, clock root split, scan port and gate buffers: clocks and fanout pass, 1 slew and 1 capacitance pin left; setup worse on m_axis_tready paths once the new buffers are extracted"
lane-frozen,kcal_lane,signoff,a66e6d0,0.238,0,0.050,,0,268790,"lane rebuilt from the frozen RTL of f39df42 with the unchanged flow; full sign-off fails only on mutants (25 of 30, 13 of 20)"
top-frozen,kinglet_cal,eco,567ad9f,0.187,0,0.094,,0,187550,"two ring strips a net (Slt.c.TM1 clean), stream clock delay, sample hold margin; full sign-off: 3 slew pins over, level check behind the lane"
top-eco-slew,kinglet_cal,eco,e905e89,0.196,0,0.091,,0,187770,"ECO buffers loads over 2.0 ns; full sign-off passes but for the lane level; flat clock tree 0.61 ns over its 0.5 ns"
top-lane-align,kinglet_cal,eco,b3edc5d,-0.108,-0.397,0.080,,,,"lane clock pins aligned with the top's registers; a hold delay cell on the ready trunk; 1 capacitance pin; slack, electrical and clocks only"
top-ready-hold,kinglet_cal,eco,56502ce,0.609,0,0.079,,,,"ready nets kept out of hold repair; 1 capacitance pin at 310.8 fF; slack, electrical and clocks only"
top-final,kinglet_cal,signoff,ef729dd,0.354,0,0.080,,0,186950,"ECO buffers loads over 1.8 ns; SIGNOFF PASS; IR 1.28%; flat timing, flat clock tree and netlist checks pass"
lane-final,kcal_lane,signoff,ef729dd,0.238,0,0.050,,0,268790,"lane SRAMs by the bench model and the lane-level extra bench; SIGNOFF PASS, mutants 26 of 30 and 14 of 20"
make-signoff-clean,both,signoff,ef729dd,0.354,0,0.080,,0,186950,"make signoff on a clean clone in 86 minutes: both levels rebuilt to ECO GDS, SIGNOFF PASS at both levels with --record (lane +0.238 ns setup, +0.050 ns hold), every own check and fault case passes; figures equal the development runs"
lane-pins-place,kcal_lane,grt,179ca77,0.170,0,0.049,0,,,"fixed lane pin plan, control group at 940.80 um; 0 overflow; floorplan check passes and fails on its fault (runs/kcal_lane_pins.rst)"
top-ir-map-ef729dd,kinglet_cal,signoff,ef729dd,,,,,,,"routed IR map of the signed-off top: VDD 15.40 mV, VSS 14.46 mV; with underlay, edge taps and spokes of both nets applied to the same database 9.47 and 9.56 mV (runs/kinglet_cal_ir_routed.rst)"
lane-dev-release,kcal_lane,signoff,d761486,0.184,0,0.049,,0,270133,"state-read fix and fixed pins; signoff --release SIGNOFF PASS (30 passed), IR 0.070%, 36.85 mW"
top-dev-grid,kinglet_cal,signoff,f9e3bbd,,,,,0,,"new grid and lane views; top ECO routing hung in its antenna round (one worker over 30 minutes at 26 violations), stopped"
top-dev-antennas,kinglet_cal,signoff,71ab990,,,,,0,,"diodes routed in a new session (0 violations); sign-off: DRC, LVS, routing, IR (VDD 0.85%, VSS 0.74%) pass, slack pass, electrical FAIL: 5 slew pins (diodes on a 0.74 pF scan net) and 29 capacitance pins (an output buffer on 1.3 mm)"
top-dev-footprint,kinglet_cal,eco,8f70095,-0.154,,0.066,,,,"last ECO repair allowed to resize: electrical still fails on the same nets and setup -0.154 ns; replaced by a repair on the routed wires (eco_electrical.tcl)"
top-dev-electrical,kinglet_cal,eco,84fd851,0.137,0,0.066,,,,"electrical stage (one pass) on the ECO variant of 8f70095: slack passes, 2 capacitance pins over (303.6 and 328.2 fF); parasitics, corners, electrical and slack only"
release-84fd851,both,eco,84fd851,,,,,,,"make signoff --release --record on a clean clone (lane and top base at 71ab990, same inputs); stopped in the top ECO: second antenna round hung on one thread over 20 minutes"
top-eco-d96102a,kinglet_cal,eco,d96102a,-0.560,-0.691,0.025,,,,"ECO with two electrical passes and antenna rounds in new sessions, 46 minutes; sign-off of parasitics, corners, electrical, slack and antenna: 2 capacitance pins at 324 fF, setup -0.560 ns on 2 endpoints, 1 antenna net"
top-dev-incremental,kinglet_cal,eco,ed306f5,,,,,,,"electrical stage on the extracted ECO wires, only changed nets routed again; incremental global route stalled on clock-net NDRs (GRT-0273) until they were taken off; 252 nets buffered, 112 diodes, antenna round 1 router stalled over 15 minutes, stopped"
top-dev-watch,kinglet_cal,signoff,2dbcaa6,0.022,,0.055,,,,"bounds 0.26 pF and 2.1 ns (176 nets), stalled rounds routed again with the next seed (none stalled); sign-off of parasitics, corners, electrical, slack and antenna: 2 capacitance pins over (312.2 and 310.2 fF), antenna clean"
lane-dev-a69c8e0,kcal_lane,signoff,a69c8e0,0.184,0,0.049,,0,270133,"lane built from the inputs of 71ab990 (equal at a69c8e0); signoff --release SIGNOFF PASS, 30 passed, figures equal those of d761486"
top-dev-two-pass,kinglet_cal,signoff,a69c8e0,0.104,0,0.055,,0,192390,"second electrical pass (c60cbf3); signoff --release: 30 checks pass, record fails only against the recorded figures of ef729dd (setup 0.354, cell area 186950); IR VDD 0.81% and VSS 0.72%, 170.3 mW"
release-1.0,both,signoff,3e8a5bd,0.104,0,0.055,,0,192390,"make signoff SIGNOFF_FLAGS=--release on a clean clone in 130 minutes: SIGNOFF PASS kcal_lane (30 checks, setup +0.184, hold +0.049) and kinglet_cal (31 checks, record included); every own check and fault case, the workload table and the hand-off check pass; figures equal the development runs of a69c8e0's layouts (runs/release_1_0.rst)"
top-eco1-dev-1,kinglet_cal-eco1,signoff,8258c3c,0.084,0,0.071,,0,195050,"first 1.1 layout (counter east of the register file), development signoff --record: 29 checks pass, FAIL on clocks (transfer flop port skew 0.669 ns of 0.5) and antenna (released net5183, ratio 217); 186 cells added, 0 removed/moved/resized, 677 nets rerouted; IR 0.81%/0.72%, 170.4 mW; netlist checks, TM2.bR and the stale-file fault pass (runs/kinglet_cal_eco1.rst)"
top-eco1-dev-2,kinglet_cal-eco1,signoff,e619703,0.086,0,0.068,,0,195086,"transfer flop clock delayed into the port window; development signoff --record: SIGNOFF PASS (31 checks), port skew 466 ps, 190 cells added, 0 removed/moved/resized, 699 nets rerouted, IR 0.81%/0.72%, 170.4 mW; make eco1-checks on this layout (scripts of db067be) passed every check and fault case: flat setup +0.006 ns, flat hold +0.028 ns, combined drop 1.10%/0.97%"
release-1.1-db067be,kinglet_cal-eco1,signoff,86fe124,0.086,0,0.068,,0,195086,"make signoff-eco1 SIGNOFF_FLAGS=--release: a clean clone of db067be built every stage from an empty build folder and gave SIGNOFF PASS of kcal_lane, kinglet_cal and kinglet_cal-eco1, then stopped at release 1.0's workload table (netlist power log missing); 86fe124 (release target only) in the same clone, every stage kept: SIGNOFF PASS of all three again and eco1-checks PASS, figures equal the development runs (runs/release_1_1.rst)"
release-1.1,both,signoff,e3ceb1a,0.086,0,0.068,,0,195086,"make signoff-eco1 SIGNOFF_FLAGS=--release on a clean clone, build folder empty, 229 minutes: SIGNOFF PASS kcal_lane (30), kinglet_cal (31) and kinglet_cal-eco1 (32, record included); 1.0 netlist power and workloads; eco1-checks PASS; databases bit for bit those of the earlier runs, every figure equal (runs/release_1_1.rst)"
compact-lane-trial-grt,kcal_lane_compact,grt,a911a13,-0.139,,0.100,0,,250895,"160 rows without spares: 66.5% of the core at placement, 0 overflow (Metal2 49.5%, Metal3 53.1%); ORFS figures after the tree, root-gate enable path"
compact-lane-trial-eco,kcal_lane_compact,eco,a911a13,0.072,0,0.100,,0,,"trial lane without spares through its ECO and views, for the top's trial floorplan and drop; ECO report, both corners"
compact-top-trial-place,kinglet_cal_compact,place,a911a13,,,,0,,,"trial top on the trial lane: 3479.52 x 1515.78 um, 0 overflow in spine and channels, 522 nets across the middle; IR estimate 0.74% VDD and 0.56% VSS at 170.4 mW, 0.78% and 0.71% with 60.48 um west and east margins"
compact-top-trial-cts,kinglet_cal_compact,cts,a911a13,-0.052,,0.043,,,,"trial top after the tree, one corner a session: six hold delays at D on m_axis_tready paths; flat func +0.076 setup and +0.001 hold"
compact-top-trial-branch,kinglet_cal_compact,cts,e39ab5f,0.194,0,0.057,,,,"hold delays moved off the ready paths, port-input hold branches: flat func +0.323 setup and +0.057 hold"
compact-lane,kcal_lane_compact,signoff,a2dcc34,0.054,0,0.099,0,0,277422,"SIGNOFF PASS kcal_lane-compact (29 passed, --record): 979,384 um2, 69.3% after routing, 37.00 mW, IR 0.049%; 20 spare groups"
compact-top-cts,kinglet_cal_compact,cts,a2dcc34,,,0.037,,,,"make compact-flat-timing-cts on the built tree: flat fast hold +0.037 ns (lane 2 up_rdata to the top's read register), every mode passes the floors"
compact-top-eco-pinswap,kinglet_cal_compact,eco,a2dcc34,,,,,,,"first top ECO stopped with ODB-0372: the setup repair's pin swap tried to move a load off the held m_axis_tready net; the 2.0 ECO swaps no pins from 0b9bc86"
compact-top,kinglet_cal_compact,signoff,5c2adc7,0.415,0,0.066,0,0,199960,"SIGNOFF PASS kinglet_cal-compact (30 passed, --record): 5,274,187 um2, port skew 322 ps, IR 0.83%, 170.51 mW; flat +0.309 / +0.034 ns; compact-checks PASS; five antenna rounds, none routed twice"
release-2.0,both,signoff,5c2adc7,0.415,0,0.066,0,0,199960,"make signoff-compact SIGNOFF_FLAGS=--release on a clean clone in 121 minutes: SIGNOFF PASS kcal_lane-compact (30) and kinglet_cal-compact (31), compact-checks PASS; databases equal the development build"
regport-answer-next-edge,kinglet_cal_compact,bench,5586adb,,,,,,,"first 2.1 attempt, reg_ack one edge after the request was withdrawn: test=resets failed with 7 errors (reg_ack rose in the core reset, writes met by rst_n lost); dropped"
regport-skew,kinglet_cal_compact,bench,5ab81f1,,,,,,,"make regport-skew on the 2.1 sources: 2943 cases, 0 failing; make regport-skew-fault on 2.0's: 1377 of 3771 failing (306 second acknowledges, 612 lost requests)"
compact-lane-2.1,kcal_lane_compact,signoff,df0773d,0.054,0,0.099,0,0,277422,"lane rebuilt beside the 2.1 top: SIGNOFF PASS kcal_lane-compact (--record) with release 2.0's figures and spare table"
compact-top-2.1,kinglet_cal_compact,signoff,df0773d,0.202,0,0.072,0,0,199967,"SIGNOFF PASS kinglet_cal-compact (30 passed, --record) on the 2.1 sources: 5,274,187 um2, port skew 452 ps, IR 0.84%, 170.41 mW; flat +0.110 / +0.031 ns; compact-checks PASS; five antenna rounds, none routed twice"
release-2.1,both,signoff,df0773d,0.202,0,0.072,0,0,199967,"make signoff-compact SIGNOFF_FLAGS=--release on a clean clone in 129 minutes: SIGNOFF PASS kcal_lane-compact (30) and kinglet_cal-compact (31), compact-checks PASS with regport-skew; databases equal the development build"
regport-host-wait,kinglet_cal_compact,bench,9aed08a,,,,,,,"probe of the host wait on release 2.0's port (runs/kinglet_cal_regport_wait.patch): 3 edges after 7 clk periods lose B in 21 of 40 runs at 20 MHz; 4 and 5 edges lose none at 20, 10 and 4 MHz; release 2.1 PASS in 40 runs"
top-2.1-crossing-reason,kinglet_cal_compact,signoff,9aed08a,,,,,,,"signoff run --only crossings with the corrected core reset reason on the 2.1 development database: crossings pass (PARTIAL, 1 passed)"
release-2.1-7f3d00c,both,signoff,7f3d00c,0.202,0,0.072,0,0,199967,"make signoff-compact SIGNOFF_FLAGS=--release on a clean clone of 7f3d00c (corrected core reset crossing reason) in 119 minutes: SIGNOFF PASS kcal_lane-compact (30) and kinglet_cal-compact (31), compact-checks PASS; databases and sign-off figures equal df0773d's release run"
