run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
synth_depth,synthesis,,,,,,454320,REORDER_DEPTH 11: 30641 cells without buffers
place_1,placement,-0.674,-194.153,-0.595,,,575537,one sizing pass; merge loop over 5%
place_2,placement,-0.267,-4.863,-0.594,,,582733,full setup repair; waiting rule
cts_current,placement,-0.462,-4.074,-0.614,,,,current RTL; ideal clocks
cts_current,clock tree,-0.002,-0.002,-0.364,,,,slow; fast hold -0.428; 496 hold cells
route_grt,global route,-2.931,-822.53,-0.431,0,,,before repair
route_grt,global route repaired,-1.093,-146.69,0.078,0,,,fast hold -0.142; detailed route not started
route_old,global route,-16.451,-3572.61,-2.599,0,,,older RTL; scan_in 16 ns budget in func
tree_repair,clock tree,0.123,0.000,0.102,,,,merge-fanout RTL; FIFO A north; sink balancing; skew 0.310/0.397; fast hold 0.092; shift hold 0.103/0.100
grt_fifo_north,global route,-1.462,-27.26,-0.104,0,,,before repair; FIFO A at the north edge
grt_fifo_north,global route repaired,-0.252,-1.00,0.030,0,,,fast hold -0.042; stopped in antenna repair
first_route,detailed route,-1.794,-338.33,-0.026,0,0,,RTL before the merge change; FIFO A mid-height; extracted; fast hold -0.097
frozen_place,placement,-0.001,-0.001,-0.575,,,588838,RTL 9efd818; scan enable repaired; utilisation 52.0% at floorplan
frozen_cts,clock tree,0.195,0.000,0.156,,,,fast hold 0.044; shift hold 0.173/0.100; skew 0.397; insertion 3.811 at placement
frozen_grt,global route,-1.605,-33.18,-0.250,0,,,before repair
frozen_grt,global route repaired,-0.135,-1.43,0.069,0,,,fast hold 0.001; gate met
frozen_route,detailed route,0.328,0.000,0.021,0,0,,flow's nominal extraction; fast hold 0.024; 144 antenna nets cleared in 2 rounds
frozen_signoff,sign-off,-0.111,-0.260,-0.359,0,15,718660,sign-off extraction; hold miss is shift only; routed skew 0.608
eco_trial_1,ECO round 1 (frozen layout),-0.173,-0.451,0.069,0,,,sign-off checks on the result; shift hold met; clocks met; 14 capacitance pins (build/eco5)
eco_trial_2,ECO round 2 (frozen layout),0.081,0.000,-0.068,0,,,sign-off checks; shift hold -0.068 on spi_mosi after the func repair rebuffered it (build/eco5r2)
closing_eco_1,ECO round 1,-0.941,-2.49,0.079,0,0,,flow's nominal extraction after the reroute; 254 cells repaired
closing_eco_2,ECO round 2,-0.649,-1.59,0.085,0,0,,flow's nominal extraction; sign-off checks -0.658 on 3 spi_mosi endpoints
signoff_eco_1,ECO round 1 (budgeted shift-hold cells),0.458,0.000,0.026,0,0,,flow's nominal extraction after the reroute; 256 cells repaired; sign-off checks on the result: setup 0.142 hold 0.033 and no electrical miss
signoff_pass,sign-off (make signoff),0.142,0.000,0.033,0,0,724731,SIGNOFF PASS with --record; every own check passes; runs/signoff_pass.rst
tree_A,clock tree (1.0 placed database),,,,,,,six groups by unit name; core_clk 3.632-4.350 ns (placement RC); 60 balancing buffers
tree_B,clock tree (1.0 placed database),,,,,,,eight groups by position; core_clk 2.698-2.998 ns; 1091 buf_8 tree cells
tree_E,clock tree (1.0 placed database),-0.103,-0.185,0.095,,,,sized cells and inner leaves; core_clk 2.909-3.315 ns; own check skew 0.371 (slow) 0.187 (fast)
tree_E_grt,global route (1.0 placed database),-0.250,-2.13,0.095,0,,,the tree of run E through global route and repair
pass1_1.1_cts,clock tree (make signoff at fe3cd61),0.133,0.000,0.088,,,,62 gates; own check core_clk 2.887-3.256 ns skew 0.369 (slow) 0.254 (fast)
pass1_1.1_grt,global route (make signoff at fe3cd61),-0.090,-0.09,-0.002,0,,,after repair; 3135499 um of wire
pass1_1.1_route,detailed route (make signoff at fe3cd61),-0.116,-0.14,-0.015,0,0,,sign-off extraction; SPI clock slew 729 ps on 56 pins; ECO stopped with GRT-0116
pass2_1.1_grt_a,global route (make signoff at b1436dc),-0.323,-2.74,0.069,0,,,after hold repair; below the -0.3 ns routing gate
pass2_1.1_grt,global route (make signoff at 5a14888),-0.054,-0.05,0.069,0,,,second setup round after hold repair
pass2_1.1_route,detailed route (make signoff at 5a14888),-0.006,-0.01,-0.016,0,0,,sign-off extraction; 24 clock pins over 150 ps at typical; electrical near-misses
pass2_1.1_eco_1,ECO round 1 (make signoff at ac18526),-0.773,-10.77,0.050,0,0,,sign-off extraction; clocks and electrical pass; power 54.688 mW (clock 7.778); grid: 119 VSS pins and shapes cut off
pass2_1.1_eco_2,ECO round 2 (make signoff at ac18526),-0.042,,0.023,0,0,,sign-off extraction; frontier paths mended; register file response path and two electrical near-misses left
pass3_1.1_grt,global route (make signoff at e0a62c0),-0.097,-0.29,0.035,0,,,floorplan with the row under the keep-out cut back
pass3_1.1_route,detailed route (make signoff at a5e1565),0.340,0,-0.054,0,0,,sign-off extraction; 53 clock pins over 150 ps at typical (decision port leaves); 20 electrical near-misses
pass3_1.1_eco_1,ECO round 1 (make signoff at 9bc3de7),0.224,0,0.081,0,0,,sign-off extraction; 2 link A clock pins at 156.6 ps behind a buf_16; 1 capacitance near-miss
pass3_1.1_eco_2,ECO round 2 (make signoff at 9bc3de7),-0.107,-0.11,0.080,0,0,,sign-off extraction; register file response path after the reroute; clocks and electrical pass
pass3_1.1_eco_3,ECO round 3 (make signoff at 9bc3de7),0.485,0,0.089,0,0,,sign-off's parasitics slack clocks and electrical checks pass (83 items)
release_1.1,make signoff at 9bc3de7,0.485,0,0.089,0,0,615249,SIGNOFF PASS 29 checks; power 54.72 mW (clock 7.84); every own check passes
pass4_1.1_tree,tree stage (runs I to S on the third pass's placement),,,,,,,run R: core_clk 2.514 to 2.778 ns on placement parasitics (new clock wire estimate); 15 trunk and 74 balancing buffers
pass4_1.1_grt,global route (make signoff at 1cfd99d),-0.086,-0.16,0.031,0,,,core_clk sinks 2.673 to 3.057 ns on global-route parasitics
pass4_1.1_route,detailed route (make signoff at 1cfd99d),-0.126,-0.48,-0.072,0,0,,sign-off extraction; core_clk 2.371 to 2.656 ns (skew 0.285); 7 clock pins over 150 ps at typical; 14 capacitance near-misses
pass4_1.1_eco_1,ECO round 1 (make signoff at 1cfd99d),0.427,0,0.069,0,0,,sign-off's parasitics slack clocks and electrical checks pass (83 items); core_clk 2.330 to 2.710 ns (skew 0.381)
release_1.1_pass4,make signoff at 1cfd99d,0.427,0,0.069,0,0,615140,SIGNOFF PASS 29 checks; power 54.92 mW (clock 8.09); core_clk 2.330 to 2.710 ns (skew 0.381); every own check and the per-cycle current report pass
pass_1.2_route,detailed route (make gds views at 1340f6d),-0.454,,-0.037,0,0,,sign-off extraction; new pass from synthesis with the merge fix; setup from access_address[0] to response_data[1]; hold and removal misses and 8 clock pins over 150 ps at typical
pass_1.2_eco_1,ECO round 1 (make gds views at 1340f6d),,,,0,0,,all slack and clock items pass; one register output at 307.6 fF against 300 fF (thresholds[12])
pass_1.2_eco_2,ECO round 2 (make gds views at 1340f6d),0.316,0,0.091,0,0,,sign-off's parasitics slack clocks and electrical checks pass (83 items)
release_1.2,make signoff at f14a110,0.316,0,0.091,0,0,615564,SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30; power 54.65 mW (clock 7.75); core_clk 2.355 to 2.729 ns (skew 0.374); check-sdf failed (see runs/sdf_sim.rst)
eco_1.3,decision clock ECO on the release 1.2 database (make eco-layout at cbb3e05),0.316,0,0.091,0,0,615591,2 cells added and 3 nets routed in 723 s; sign-off on the ECO configuration passed every check but record (exceptions 13 against 11 recorded); pad waveform 47.0/46.2/46.6% duty
signoff_1.3_eco,make signoff at 53d5dda from the release 1.2 databases,0.316,0,0.091,0,0,615591,SIGNOFF PASS 30 checks on the ECO configuration; every own check and the pad waveform pass; SDF runs pass; 7273 s
release_1.3,make signoff from an empty folder at b70d891,0.316,0,0.091,0,0,615591,SIGNOFF PASS 30 checks on the ECO configuration; every own check and the pad waveform (47.0/46.2/46.6%) and SDF runs pass; same netlist DEF and GDS as signoff_1.3_eco; 15752 s
release_1.4_first,make signoff from an empty folder at 540a0f1,,,,0,,,stopped after 5469 s in repair round 1: a held route of 20 antenna-diode nets left a Metal2 short at a link A clock tap (runs/release_1.4_first_run.rst); route 2284 s; placement -0.003 ns; 829 of 40312 nets routed in the round before it
signoff_1.4_9bd60a8,make signoff at 9bd60a8 on the first release run folder (repair round 1 done),0.156,,-0.024,0,,,round 1 routed 851 of 40312 nets in 3066 s (runs/signoff_1.4_attempts.rst); sign-off parasitics found 77 nets open after its antenna step; stopped in round 2
signoff_1.4_fb2491f,make signoff at fb2491f on the first release run folder,,,,0,,,round 1 antenna step: 39 diodes and 97 nets to route (77 without wires); 67 of them had no guides and stayed unrouted; fell back to the whole-die route and was stopped there
signoff_1.4_f4fcbf2,make signoff at f4fcbf2 on the first release run folder,,,,0,,,round 1 routed 829 nets then antenna round 0 (39 diodes; 97 nets all routed; 2-net short turned to non-default-rule spacing by the second try) and round 1 (13 diodes; 29 nets); still running at the stop
release_1.4_empty,make signoff from an empty folder at 9c2dd4d,0.666,0.000,0.093,0,0,631812,3 h 5 min; sign-off PASS (28 checks); own checks failed on the spare flops (clock tree and recovery) and a pad simulation step; round 1 held route fell back to the whole die (2312 s); round 2 routed 303 of 40382 nets in 981 s
release_1.4,make signoff at 51799d6 on the same folder (nothing rebuilt),0.666,0.000,0.093,0,0,631812,make signoff PASS in 4340 s; SIGNOFF PASS (29 checks) and every own check; --release SIGNOFF PASS (30 checks) in 1726 s; power 55.22 mW; clock power 8.15 mW
release_1.5,signoff run --release at 8f03c07 on the release 1.4 layout,0.666,0.000,0.093,0,0,631812,SIGNOFF PASS (30 checks) in 1511 s; record 24 of 24 within tolerance; documents only
tagloss_empty,make signoff from an empty folder at 943667a,-1.489,-4.090,0.101,,,,5491 s; synthesis 32096 cells 477804 um2; routed setup -1.489 ns (sign-off RC); stopped in repair round 2 by an internal error of the antenna step's whole global route after an incremental one
tagloss_rounds,make signoff at b86958d on the same folder from the repair rounds,-0.607,,0.101,,,,round 1 whole die 2172 s; round 2 292 nets 1078 s; round 3 52 nets 631 s; setup -0.718/-0.614/-0.607 ns on sign-off RC against +0.050/+0.091/+0.099 ns on the flow's RC; register read path access_address to response_data
release_1.6_empty,make signoff from an empty folder at cd6a205,0.317,0.000,0.101,0,0,663611,8506 s; synthesis 31940 cells 477111 um2; routed setup -0.784 ns (sign-off RC); round 1 1222 nets held 1215 s; round 2 241 nets held 893 s; nothing sized; SIGNOFF PASS (29 checks)
release_1.6_judged,make signoff at 3955e7f on the same folder,0.317,0.000,0.101,0,0,663611,5488 s; nothing rebuilt; SIGNOFF PASS (29 checks) with the backlog run; every own check and six SDF replays passed
removal_empty_2,make signoff from an empty folder at cdcbe61 (flow and RTL of 22b531f),,,,,,,final database in 18441 s and GDS in 18903 s on 8 threads; every stage verdict as at 22b531f (route -0.788; rounds -0.018/-0.554/-0.373; size_1 _39607_ and 28 removal delay cells; size_2 pass 83 items); stopped 24 min into sign-off with 6 checks passed
