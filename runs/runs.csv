run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC,area (um2)
r01_first_synthesis,synthesis,not timed,not timed,not timed,none,not routed,23450
r02_first_placement,detailed placement,-0.252,-64.6,0.010,0.10,not routed,26424
be01_back_end_bring_up,GDS (54k-cell earlier netlist),-0.484,not recorded,-0.097,0,1,not recorded
r03_retimed_placement,detailed placement,-0.092,-1.95,0.010,not recorded,not routed,26578
r06_placement_repair,detailed placement with setup repair,-0.051,-0.61,0.010,not recorded,not routed,26752
r07_ci_placement,detailed placement with setup repair (clean checkout),-0.044,-0.63,0.010,not recorded,not routed,26751
r07_first_tree,clock tree with repair (placement before repair),-0.071,-8.68,-0.071,not routed,not routed,28598
r08_hold_trial,clock tree (r07 database) with endpoint hold cells,-0.071,-8.68,0.012,not routed,not routed,not recorded
r08_global_route_trial,global route (r07 tree),-0.100,-17.39,-0.068,0,not routed,not recorded
r09_routed_eco_trial,ECO on the 54k-cell trial netlist (stopped in the router),-0.484,-114.7,-0.097,not recorded,901396 part way (stopped),not recorded
r10_first_full_pass,GDS and a whole signoff run (SIGNOFF FAIL),-0.024,-0.135,-0.0033,0,0 router markers; signoff drc passes,28434
r15_routed_eco,routed ECO on the r10 database (5_3_eco; final stage not run),-0.0225,-0.110,0.0050,not recorded,0 router markers,28462
r12_mutant_tests,function checks on the RTL (bench coverage mutants),not timed,not timed,not timed,not routed,not routed,not recorded
r13_planned_size,synthesis of r11 counted by unit against r10,not timed,not timed,not timed,not routed,not routed,not recorded
r14_unit_positions,unit positions of the r10 and r11 placements,+0.006 (r11 placement),0.0,+0.0098,not routed,not routed,26561
r11_second_full_pass,GDS and a whole signoff run (SIGNOFF FAIL: routing lvs parasitics on 32 open nets),+0.0053,0.0,+0.0051,0,0 router markers; signoff drc passes; 32 open nets,27651
r16_clean_signoff,GDS views and make signoff from a clean checkout (SIGNOFF PASS),+0.0052,0.0,+0.0051,0,0 router markers; signoff drc lvs and routing pass,27651
release_1.0,signoff run --release on the r16 build (SIGNOFF PASS 29 checks),+0.0052,0.0,+0.0051,0,0 router markers; signoff drc lvs and routing pass,27651
r17_product_study,synthesis of product forms alone and in the block; s1 to detailed placement,-0.0597 (s1 at detailed placement),-0.975,+0.0099,not routed,not routed,17360 to 15405 (cells at synthesis)
r18_carry_save_lane,global route (stopped in detailed route),-0.0796,-3.908,+0.0111,0,not routed,26015
r19_release_1.1_flow,final stage (routed ECO left 32 router markers; build lost with its machine),+0.0052 (after Vt swaps),0.0,+0.0057,0,32 router markers after the ECO,25731
r20_release_1.1,make signoff from a clean clone of e2f44ab (SIGNOFF PASS 27 checks),+0.0052,0.0,+0.0057,0,32 ECO router markers; signoff routing drc and lvs pass,25731
release_1.1,signoff run --release on the r20 build (SIGNOFF PASS 29 checks),+0.0052,0.0,+0.0057,0,32 ECO router markers; signoff routing drc and lvs pass,25731
r21_port_repairs,make signoff from a clean clone of b80a511 with the Vt-swap and supply-strap stages of 17b4f7b (see record),+0.0051,0.0,+0.0057,0,0 router markers; signoff drc lvs and routing pass (SIGNOFF PASS 28 checks),26003
release_1.2,signoff run --release on the r21 build in a clone of bf15549 (SIGNOFF PASS 29 checks),+0.0051,0.0,+0.0057,0,signoff drc lvs and routing pass,26003
r22_release_1.2_rebuild,make signoff from a clean clone of 3bee8f7 with an empty build (SIGNOFF PASS 28 checks),+0.0051,0.0,+0.0057,0,0 router markers; signoff drc lvs and routing pass,26003
release_1.2_r22,signoff run --release on the r22 build in a clone of 3bee8f7 (SIGNOFF PASS 29 checks),+0.0051,0.0,+0.0057,0,signoff drc lvs and routing pass,26003
