run,step,netlist,netlist_cells,registers,place_density,late_change_padding,utilization_pct,design_area_um2,placed_cells,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_markers,free_area_ratio,clock_insertion_ps,clock_skew_ps,result,note
P1,placement and trial tree,scratch synthesis,96195,20953,0.60,,62.00,,,-10.3,-10.3,,,,,381.6,51.5,fail,SRAM clocks one level above the nearest leaf through a buffer at the pin; insertion and skew read with the late derate
P2,trial tree,scratch synthesis,96195,20953,0.60,,62.00,,,,,,,,,378.7,52.3,pass,as P1 with insertion and skew read without derates (397.6 and 54.9 with them)
P3,trial tree,scratch synthesis,96195,20953,0.60,,62.00,,,,,,,,,386.8,56.0,fail,SRAM buffer halfway to the nearest driver one level above the leaves
P4,placement and trial tree,scratch synthesis,96195,20953,0.60,,62.00,,102043,10.9,0.0,,,,,368.9,42.7,pass,SRAM buffer tried on the nearest tree nets and the nets above them
P5,placement and trial tree,scratch synthesis,96195,20953,0.60,,62.00,,102043,10.9,0.0,,,,,368.9,42.7,pass,clean rerun of P4; every figure repeated
P6,placement and trial tree,build/syn 0800c95da395,97283,21131,0.60,,61.99,,,-47.4,-785.5,,,,,379.3,78.7,fail,SRAMs behind their own gates left on the tree builder came 45 to 65 ps late
P7,trial tree,build/syn 0800c95da395,97283,21131,0.60,,61.99,,,,,,,,,345.6,42.4,pass,P6 placement; gates that clock SRAMs alone move up the tree (9 of 13 moved)
P8,placement,build/syn 0800c95da395,97283,21131,0.45,,61.99,,,17.9,0.0,,,,,,,pass,density sweep from the P6 scan swap
P9,placement,build/syn 0800c95da395,97283,21131,0.50,,61.99,,,-6.6,-21.7,,,,,,,pass,density sweep from the P6 scan swap
P10,placement,build/syn 0800c95da395,97283,21131,0.55,,61.99,,,12.3,0.0,,,,,,,pass,density sweep from the P6 scan swap
P11,placement,build/syn 0800c95da395,97283,21131,0.70,,61.99,,,-29.3,-566.4,,,,,,,pass,density sweep from the P6 scan swap
P12,placement and trial tree,build/syn 0800c95da395,97283,21131,0.55,1,61.99,,,2.3,0.0,,,,0.90,383.2,47.6,fail,SRAM buffers at the pin loaded their tree nets and made flops late
P13,placement,build/syn 0800c95da395,97283,21131,0.55,4,61.99,,,-38.3,-644.1,,,,0.94,,,pass,padding sweep
P14,placement,build/syn 0800c95da395,97283,21131,0.55,8,61.99,,,12.5,0.0,,,,0.99,,,pass,padding sweep
P15,placement,build/syn 0800c95da395,97283,21131,0.55,12,61.99,,,11.2,0.0,,,,1.04,,,pass,padding sweep
P16,placement,build/syn 0800c95da395,97283,21131,0.55,16,61.99,,,-26.0,-119.9,,,,1.08,,,pass,padding sweep
P17,placement,build/syn 0800c95da395,97283,21131,0.55,20,61.99,,,-26.1,-118.3,,,,1.12,,,pass,padding sweep
P18,placement and trial tree,build/syn 0800c95da395,97283,21131,0.55,24,61.99,,,15.1,0.0,,,,1.15,392.4,65.1,fail,SRAM buffer beside the tree driver; two tile 2 SRAMs 46 and 52 ps late
P19,trial tree,build/syn 0800c95da395,97283,21131,0.55,24,61.99,,,,,,,,,360.5,33.2,pass,P18 placement; latest net that is not late plus delay buffers
P20,placement and trial tree,build/syn 1c7b016c24cd,93824,21127,0.55,24,61.99,,100574,-5.7,-5.7,,,,1.14,362.5,36.2,pass,final settings from an empty build/pnr; a rerun after the last script change gave the same figures
P21,placement and trial tree,build/syn 09f7e1eb5388,85170,19178,0.55,24,62.03,,,-16.8,-50.3,,,,1.14,351.3,41.9,fail,first run at D = 56 from an empty build/pnr; after the tree -147.2 ps on the gating check of u_frame.u_pixel_gate (in_valid) and -29.1 ps on tile gates (synchronized reset)
P22,placement and trial tree,"build/syn, hash not kept",84836,19504,0.55,24,62.03,,,18.4,0.0,,,,1.13,357.2,27.4,pass,registered gate enables and a local reset copy in each unit; matching cost counted in half words at the end of cycle B; after the tree -20.9 ps and every gating check met (worst +30.9 ps)
P23,placement and trial tree,build/syn 4f78df96afbb,84836,19504,0.55,24,62.03,,,18.3,0.0,,,,1.14,363.7,33.3,pass,cells beside the census gradient inputs padded as well; after the tree -15.4 ps; hold -12.2 ps
P24,placement and trial tree,build/syn 4f78df96afbb,84836,19504,0.55,24,62.03,,,18.3,0.0,,,,1.14,363.7,33.3,pass,rerun of P23 from global placement with the free area reported per unit (census 1.26 and aggregation 1.13); every figure repeated
P25,placement and trial tree,build/syn 3cd68694cf43,84309,19504,0.55,24,62.03,,91353,23.9,0.0,,,,1.16,354.6,30.4,fail,lane_odd on the slot clock of its loads; after the tree -39.7 ps on the gating check of g_tile[0] u_gate_ab (slot_b) and -10.2 ps on u_pixel_gate because the tree builder moved gates by up to 132 um and left their enables on long wires (600 ps slew at the pixel gate); check_floorplan failed on a chain through CKINVDCx16
P26,trial tree,build/syn 3cd68694cf43,84309,19504,0.55,24,62.03,,91353,23.9,0.0,,,,1.16,354.7,29.4,pass,P25 placement; repair_design after the tree; after the tree -8.4 ps and every gating check met (worst +46.9 ps); check_floorplan follows CKINV cells
P27,placement and trial tree,build/syn 5a2f01d94c8a,84821,19504,0.55,24,61.98,,91532,19.0,0.0,,,,1.13,362.0,29.8,pass,frame buffer head on the free clock; final settings from an empty build/pnr; repair_design after the tree added 3 buffers and resized 3 cells; after the tree -11.8 ps (TNS -121.1 ps) and hold -27.4 ps before repair; every gating check met (worst +39.9 ps)
S1,synthesis,scratch synthesis,,,,,,,,,,,,,,,,pass,stand-in modules for the seven units not yet written; flow bring-up only
S2,synthesis,scratch synthesis dea67f092201,96125,21131,,,,,,-66,,,,,,,,fail,D = 64; estimated slack with the default clock tree depth in the estimate; worst path from the core reset synchronizer to out_valid
S3,synthesis,scratch synthesis 961872649dfe,96946,21131,,,,,,20,,,,,,,,pass,as S2 with the tree depth left out of the estimate
S4,synthesis and equivalence,build/syn,97283,21131,,,,,,19,,,,,,,,pass,D = 64; equivalence proved in 53 s with the resets held; no answer in 17.6 min without a reset
S5,synthesis and equivalence,scratch synthesis 1c7b016c24cd,93824,21127,,,,,,16,,,,,,,,pass,D = 64; proved in 63 s with six reset rounds; a copy with the inverter at out_data[3] made a buffer is not equal (6.3 min); one with an AND2 made OR2 got no answer in 60 min
S6,synthesis and equivalence,build/syn 5a2f01d94c8a,84784,19504,,,,37800,,19,,,,,,,,pass,D = 56; 37 macros and 50 clock gates; proved in 50 s; constraint checks pass on the placed layout
R1,routing,build/syn 1c7b016c24cd,93824,21127,,,68.0,,116525,13.5,0.0,6.5,0,1,,,,fail,P20 tree; adjustments 0.3 0.3 0.25 0.2 0.1 0.2 and a full second global route; 11120 and 3175 hold buffers behind the tree and on the global routes; no overflow; one marker between the delay macros 48 nm apart; extracted hold 23.8 ps at SS and 6.5 ps at FF; sign-off electrical and routing pass and slack fails on shift-mode hold from rst_n reg_rst_n scan_in[3] and scan_in[6] (worst -6.5 ps)
R2,routing,build/syn 3cd68694cf43,84309,19504,,,68.3,,107149,20.8,0.0,8.1,0,1,,,,pass,P26 tree; adjustments 0.3 0.3 0.25 0.2 0 0.2 and a full second global route; 11435 and 2931 hold buffers; no overflow; one marker between the delay macros; extracted hold 19.1 ps at SS and 8.1 ps at FF; no sign-off run
R3,routing,build/syn 3cd68694cf43,84309,19504,,,68.3,,107071,15.8,0.0,8.3,,,,,,pass,as R2 with the shift-mode hold exceptions lifted in the flow; 11448 and 3005 hold buffers; extracted hold 22.5 ps at SS and 8.3 ps at FF; wire 898650 um; no sign-off run
R4,routing,build/syn 5a2f01d94c8a,84821,19504,,,68.1,,106517,15.6,0.0,4.3,4,1,,,,fail,P27 tree with the settings of R3; the second global route ended 4 edges over the adjusted capacity and was accepted by the router; one marker between a net and a delay macro; extracted hold 15.9 ps at SS and 4.3 ps at FF
R5,routing,build/syn 5a2f01d94c8a,84821,19504,,,68.1,,106478,15.9,0.0,3.7,0,1,,,,fail,P27 tree; adjustments 0.3 0.3 0.2 0.1 0 0.1 and the repair in an incremental global route; no gcell over capacity; 10852 and 2955 hold buffers; detailed routing 30 s on four threads with one marker (M4 spacing of net _019505_ to u_delay_even at the abutting delay macros); wire 917690 um; extracted hold 18.2 ps at SS and 3.7 ps at FF; GDS with 698170 of 698170 instances; sign-off slack (setup 19.7 ps and hold 6.1 ps) and electrical pass and routing fails on that marker
R6,routing,build/syn 5a2f01d94c8a,84821,19504,,,68.1,,106478,15.9,0.0,3.7,0,,,,,pass,R5 with the router's crosstalk buffering switched off explicitly; cells and slacks and wires the same as R5 through detailed routing
P28,placement and trial tree,build/syn 5a2f01d94c8a,84821,19504,0.55,24,61.98,39968,,21.7,0.0,,,,1.13,362.0,29.8,pass,pixel-delay pair 0.5 um apart (MACRO_STACK_GAP); make route gds from an empty build/pnr
R7,routing,build/syn 5a2f01d94c8a,84821,19504,,,,41309,,15.1,0.0,4.8,0,0,,,,pass,P28 tree with the settings of R5; detailed routing 0 violations; wire 920273 um; extracted hold 19.5 ps at SS and 4.8 ps at FF; memory-input hold 10.7 ps; GDS with 697476 of 697476 instances
E1,ECO netlist on routed database,build/eco/syn,84943,19563,,,,,,,,,,,,,,fail,plain synthesized netlist given to the router's netlist update: all 19504 scan flops turned back into plain flops and the chains dropped; not carried on
E2,ECO through extraction,build/eco/syn,84943,19563,,,,,,9.5,0.0,5.0,,,,,,fail,scan netlist with the routed chains; setup and hold repair over the whole block on global routes resized 6071 cells (3399 to another threshold); extracted hold 5.0 ps at FF; wire 940949 um
E3,ECO through extraction,build/eco/syn,84943,19563,,,,,,14.0,0.0,5.6,,,,,,fail,untouched cells held during repair: 712 resized and 546 buffers on the change's nets; extracted hold 5.6 ps at FF; wire 945726 um; sign-off electrical failed on 10 input ports with new loads beside the port buffer
E4,ECO through sign-off,build/eco/syn,84943,19563,,,,,107181,14.4,0.0,5.0,,0,,,,fail,E3 with the port loads moved behind the buffers; 0 router violations; extracted hold 5.0 ps at FF; wire 945764 um; 1009 cells added 87 removed 84 resized 189 moved; whole sign-off failed clocks only: 97.3 ps clock slew at six pins of u_agg.p2 hung on a leaf 151 um away; skew 48.9 ps
E5,ECO through sign-off,build/eco/syn,84943,19563,,,,,107211,14.6,0.0,5.1,0,0,,,,fail,E4 with every touched flop on the nearest leaf of its clock branch (14 moved); 0 router violations; extracted hold 5.1 ps at FF; memory-input hold 10.4 ps; wire 945188 um; 1045 cells added 93 removed 84 resized 183 moved; outline pins and memories unchanged; whole sign-off failed clocks only: 91.2 ps clock slew at the same six pins, the cycle-A leaves lying 90 to 150 um from the registers; skew 46.6 ps
E6,ECO through sign-off,build/eco/syn,84943,19563,,,,,107145,13.9,0.0,5.3,0,0,,,,pass,E5 with every touched flop moved among its leaf's flops; P2 registers 3 to 25 um from their leaf buffers; 0 router violations; extracted hold 5.3 ps at FF; memory-input hold 10.4 ps; wire 947787 um; 980 cells added 94 removed 84 resized 203 moved; outline pins and memories unchanged; netlist equivalent to the patched RTL; whole sign-off passed (29 checks): setup 17.0 ps hold 5.3 ps skew 23.3 ps clock slew 34.4 ps; power 139.8 mW; IR drop 1.28%; signal wire +2.99% of which 93.7% on new nets
C1,routed clock report,build/syn 5a2f01d94c8a,84821,19504,,,,,,,,,,,,342.5,103.7,fail,R7 final.odb on extracted wires (make clock-routed); flops 314.3 to 342.5 ps; memory clock pins of g_tile[2] u_mem_up g_tile[4] u_mem_ur and g_tile[6] u_mem_ur at 238.8 264.1 and 288.8 ps behind their own buffers from the second tree level; the placed estimate of P28 had read them late; listed in signoff/pending
E7,ECO through extraction,build/eco/syn,84943,19563,,,,,107073,14.8,0.0,5.0,0,0,,343.3,104.0,fail,E6 with the five tied inputs of the netlist update folded into smaller cells and 24 unread cells removed (_137983_ and the 16 scan_out stub buffers among them); check_constants passes; memory-input hold 10.3 ps; wire 946344 um; skew over every sink 104.0 ps on extracted wires
E8,ECO through sign-off,build/eco/syn,84943,19563,,,,41399,107061,14.7,0.0,5.0,0,0,,343.1,44.4,pass,E7 with two buffers at one memory clock pin and one at each of two more; memory clock pins 298.7 to 341.4 ps against flops 314.9 to 343.1 ps; memory-input hold 10.2 ps; wire 946431 um; 908 cells added 106 removed 80 resized 5 changed 211 moved; outline pins and memories unchanged; netlist equivalent to the patched RTL; whole sign-off passed (30 checks): setup 17.9 ps hold 5.3 ps skew 23.3 ps clock slew 34.4 ps; power 139.8 mW; IR drop 1.28%; 105711 stock DRC markers and none beyond
C2,clock estimates against extraction,build/syn 5a2f01d94c8a,84821,19504,,,,,,,,,,,,,,fail,R7 databases at SS without the late derate: the three early memory clock pins read 345.5 348.9 and 351.3 ps on the placement estimate of 11_cts_repair (flops 341.6 to 364.6) and 269.0 292.5 and 309.6 ps on the global routes of 12_global_route (flops 346.4 to 391.0) against 238.8 264.1 and 288.8 ps extracted (flops 314.3 to 342.5); global routes show the early pins but read arrivals 21 to 48 ps late; balancing chosen on extracted wires
R8,routing,build/syn 5a2f01d94c8a,84821,19504,,,61.98,41193,104922,26.0,0.0,7.6,0,0,,339.9,45.5,pass,make route gds from the floorplan with the outline fixed at the frozen die and core and the scan_out stubs removed at stitching; clock balance stage after detailed routing gave 12 buffers at 10 memory clock pins in two rounds (before 188.8 to 339.9 ps and 151.1 ps skew); 0 violations after each round; extracted hold 17.3 ps at SS; memory-input hold 9.8 ps; wire 917199 um; constant and unread-logic check 0 and 0; 3 min 8 s on eight threads; recording sign-off run at 59ed2fa SIGNOFF PASS (27 checks): setup 32.1 ps hold 8.3 ps skew 32.7 ps power 139.3 mW IR drop 1.28%
E9,ECO through extraction,build/eco/syn,84943,19563,,,,,,,,,,,,,,fail,E8 stage without the memory clock mending on R8; one new reg_clk flop took the net of scan_out[15] behind its port buffer so make eco-report failed on that pin
E10,ECO through sign-off,build/eco/syn,84943,19563,,,,41280,105685,21.4,0.0,7.1,0,0,,341.6,45.8,pass,E9 with a flop at the end of a chain put ahead of the scan_out buffers; 844 cells added 81 removed 85 resized 5 changed 212 moved; outline pins and memories unchanged; no memory clock mending; memory-input hold 9.2 ps; wire 945744 um (+3.11% centre line); netlist equivalent to the patched RTL; 1485 nets traced with worst setup 21.4 ps at SS and hold 7.1 ps at FF; recording sign-off run at 59ed2fa SIGNOFF PASS (28 checks): setup 31.1 ps hold 5.9 ps skew 32.0 ps power 139.5 mW IR drop 1.28%
R9,sign-off of slack and electrical,build/syn 5a2f01d94c8a,84821,19504,,,,,,44.4,0.0,6.5,0,,,,,fail,first state not kept in the history: chains ordered by clock branch after the tree; delay cells HB1xp67 to HB4xp67 for hold repair alone; HOLD_SLACK_MARGIN 5 ps; new stage 15_hold_mend; hold repair 3344 cells against 12952 on R8; sign-off --only slack passed (setup 44.4 ps hold 6.5 ps) but electrical failed on one HB1xp67 behind two memory inputs at 351.6 ps slew (limit 320) and check-constants found 33 unread rebuffering inverters
R10,routing,build/syn 5a2f01d94c8a,84821,19504,,,,,,,,,0,0,,,,fail,second state not kept in the history: mending also repairs slew and load and restitching removes inverters; DEF 206128c2917d; make equiv-routed not equivalent and gate-level band_alone 4 mismatches because the walk back from scan_out moved a buffer that also drove functional loads of the last flop
R11,routing,build/syn 5a2f01d94c8a,84821,19504,,,66.46,40536,96450,22.7,0.0,4.3,0,0,,342.4,43.8,pass,flow of e029b7d: the walk back from scan_out stops at a net with more than one load; DEF d09ddef9060f; hold repair 2613 cells behind the tree 1457 on the global routes 1 mending (4071 against 12952 on R8); census 3831 hold cells (scan 14 memory 2583 flop 889 logic 293 mixed 52); scan links 18794 one leaf 657 one gate 37 across gates; SLVT 12.6%; wire 921774 um; recording sign-off run at d5556f9 SIGNOFF PASS (28 checks): setup 18.1 ps hold 1.4 ps skew 38.4 ps power 138.8 mW leakage 4.98 mW cell area 15337.6 um2 IR drop 1.28%
R12,routing,build/syn 5a2f01d94c8a,84821,19504,,,,,97053,28.3,0.0,5.3,0,0,,,,fail,R11 with a BUFx2 beside the launching flop of each restitched scan link of 10 um or more (891 buffers); setup repair behind the tree started at -14.0 ps on 22 ends against -95.9 ps on 727 for R11; hold repair 2635 behind the tree and 1505 on the global routes; the repair on the global routes still swapped to SLVT (13322 cells 13.7%); 603 more cells than R11; not signed off and not kept
E11,ECO through sign-off,build/eco/syn,84943,19563,,,66.61,40625,97238,9.1,0.0,4.4,0,0,,343.5,44.1,pass,flow/eco.tcl on R11; DEF 559a5b90cbd6; 872 cells added 84 removed 60 resized 5 changed 173 moved; outline pins and memories unchanged; wire +2.81% centre line; netlist equivalent to the patched RTL; 1406 nets traced with worst setup 9.1 ps at SS and hold 10.2 ps at FF; census 3845 hold cells; recording sign-off run at d5556f9 SIGNOFF PASS (29 checks): setup 18.2 ps hold 4.3 ps skew 39.1 ps power 139.0 mW leakage 4.98 mW cell area 15426.2 um2 IR drop 1.28%
R13,routing,build/syn 5a2f01d94c8a,84821,19504,,,,,96449,22.1,0.0,4.9,0,0,,,,fail,R11 with repair_timing -recover_power 100 after the setup repair on the global routes; the command repaired setup again and took the result back (it cost hold slack); SLVT cells 12108 as on R11; not kept
S7,synthesis and equivalence,build/syn a7ae67ba3249,84742,19504,,,,,,11,,,,,,,,pass,D = 56 with the register-port mend (reg_ack = ack); 37 macros and 50 clock gates; area 37290.4 um2 by the synthesis count; the synthesis estimate meets 800 ps with 11 ps to spare; proved equal to the RTL
R14,routing,build/syn a7ae67ba3249,84779,19504,,,66.34,40459,95963,18.3,0.0,8.9,0,0,,344.9,44.5,pass,flow of 6c3a969 on S7; DEF 8954a04963dd; detailed placement 26.5 ps; hold repair 2908 cells behind the tree 1184 on the global routes 0 mending; census 3938 hold cells; SLVT 8.1%; setup mending not triggered; recording sign-off run at 6c3a969 SIGNOFF PASS (28 checks): setup 21.6 ps hold 9.0 ps skew 34.7 ps power 191.5 mW with the specification's memory power leakage 4.93 mW cell area 15260.2 um2 IR drop VSS 1.58% VDD 1.41%
E14,ECO through sign-off,build/eco/syn,84535,19563,,,66.47,40544,96696,6.9,0.0,6.5,0,0,,346.7,44.9,pass,flow/eco.tcl on R14 with the OA222 C1 fold (d33ab01); the first state ended at -4.8 ps setup at SS and the mending stage's setup repair (6c3a969) resized one cell; DEF a1f46a2b7c28; 816 cells added 83 removed 59 resized 3 changed 251 moved; wire +2.72% centre line; netlist equivalent to the patched RTL; 1532 nets traced with worst setup 6.9 ps at SS and hold 6.5 ps at FF; census 3944 hold cells; recording sign-off run at 6c3a969 SIGNOFF PASS (29 checks): setup 21.9 ps hold 3.9 ps skew 35.4 ps power 191.7 mW leakage 4.93 mW cell area 15344.9 um2 IR drop VSS 1.58% VDD 1.41%
