run,step,netlist,netlist_cells,registers,place_density,late_change_padding,utilization_pct,placed_cells,setup_wns_ps,setup_tns_ps,free_area_ratio,clock_insertion_ps,clock_skew_ps,result,note
P1,placement and trial tree,scratch synthesis,96195,20953,0.60,,62.00,,-10.3,-10.3,,381.6,51.5,fail,SRAM clocks one level above the nearest leaf through a buffer at the pin; insertion and skew read with the late derate
P2,trial tree,scratch synthesis,96195,20953,0.60,,62.00,,,,,378.7,52.3,pass,as P1 with insertion and skew read without derates (397.6 and 54.9 with them)
P3,trial tree,scratch synthesis,96195,20953,0.60,,62.00,,,,,386.8,56.0,fail,SRAM buffer halfway to the nearest driver one level above the leaves
P4,placement and trial tree,scratch synthesis,96195,20953,0.60,,62.00,102043,10.9,0.0,,368.9,42.7,pass,SRAM buffer tried on the nearest tree nets and the nets above them
P5,placement and trial tree,scratch synthesis,96195,20953,0.60,,62.00,102043,10.9,0.0,,368.9,42.7,pass,clean rerun of P4; every figure repeated
P6,placement and trial tree,build/syn 0800c95da395,97283,21131,0.60,,61.99,,-47.4,-785.5,,379.3,78.7,fail,SRAMs behind their own gates left on the tree builder came 45 to 65 ps late
P7,trial tree,build/syn 0800c95da395,97283,21131,0.60,,61.99,,,,,345.6,42.4,pass,P6 placement; gates that clock SRAMs alone move up the tree (9 of 13 moved)
P8,placement,build/syn 0800c95da395,97283,21131,0.45,,61.99,,17.9,0.0,,,,pass,density sweep from the P6 scan swap
P9,placement,build/syn 0800c95da395,97283,21131,0.50,,61.99,,-6.6,-21.7,,,,pass,density sweep from the P6 scan swap
P10,placement,build/syn 0800c95da395,97283,21131,0.55,,61.99,,12.3,0.0,,,,pass,density sweep from the P6 scan swap
P11,placement,build/syn 0800c95da395,97283,21131,0.70,,61.99,,-29.3,-566.4,,,,pass,density sweep from the P6 scan swap
P12,placement and trial tree,build/syn 0800c95da395,97283,21131,0.55,1,61.99,,2.3,0.0,0.90,383.2,47.6,fail,SRAM buffers at the pin loaded their tree nets and made flops late
P13,placement,build/syn 0800c95da395,97283,21131,0.55,4,61.99,,-38.3,-644.1,0.94,,,pass,padding sweep
P14,placement,build/syn 0800c95da395,97283,21131,0.55,8,61.99,,12.5,0.0,0.99,,,pass,padding sweep
P15,placement,build/syn 0800c95da395,97283,21131,0.55,12,61.99,,11.2,0.0,1.04,,,pass,padding sweep
P16,placement,build/syn 0800c95da395,97283,21131,0.55,16,61.99,,-26.0,-119.9,1.08,,,pass,padding sweep
P17,placement,build/syn 0800c95da395,97283,21131,0.55,20,61.99,,-26.1,-118.3,1.12,,,pass,padding sweep
P18,placement and trial tree,build/syn 0800c95da395,97283,21131,0.55,24,61.99,,15.1,0.0,1.15,392.4,65.1,fail,SRAM buffer beside the tree driver; two tile 2 SRAMs 46 and 52 ps late
P19,trial tree,build/syn 0800c95da395,97283,21131,0.55,24,61.99,,,,,360.5,33.2,pass,P18 placement; latest net that is not late plus delay buffers
P20,placement and trial tree,build/syn 1c7b016c24cd,93824,21127,0.55,24,61.99,100574,-5.7,-5.7,1.14,362.5,36.2,pass,final settings from an empty build/pnr; a rerun after the last script change gave the same figures
P21,placement and trial tree,build/syn 09f7e1eb5388,85170,19178,0.55,24,62.03,,-16.8,-50.3,1.14,351.3,41.9,fail,first run at D = 56 from an empty build/pnr; after the tree -147.2 ps on the gating check of u_frame.u_pixel_gate (in_valid) and -29.1 ps on tile gates (synchronized reset)
P22,placement and trial tree,"build/syn, hash not kept",84836,19504,0.55,24,62.03,,18.4,0.0,1.13,357.2,27.4,pass,registered gate enables and a local reset copy in each unit; matching cost counted in half words at the end of cycle B; after the tree -20.9 ps and every gating check met (worst +30.9 ps)
P23,placement and trial tree,build/syn 4f78df96afbb,84836,19504,0.55,24,62.03,,18.3,0.0,1.14,363.7,33.3,pass,cells beside the census gradient inputs padded as well; after the tree -15.4 ps; hold -12.2 ps
P24,placement and trial tree,build/syn 4f78df96afbb,84836,19504,0.55,24,62.03,,18.3,0.0,1.14,363.7,33.3,pass,rerun of P23 from global placement with the free area reported per unit (census 1.26 and aggregation 1.13); every figure repeated
P25,placement and trial tree,build/syn 3cd68694cf43,84309,19504,0.55,24,62.03,91353,23.9,0.0,1.16,354.6,30.4,fail,lane_odd on the slot clock of its loads; after the tree -39.7 ps on the gating check of g_tile[0] u_gate_ab (slot_b) and -10.2 ps on u_pixel_gate because the tree builder moved gates by up to 132 um and left their enables on long wires (600 ps slew at the pixel gate); check_floorplan failed on a chain through CKINVDCx16
P26,trial tree,build/syn 3cd68694cf43,84309,19504,0.55,24,62.03,91353,23.9,0.0,1.16,354.7,29.4,pass,P25 placement; repair_design after the tree; after the tree -8.4 ps and every gating check met (worst +46.9 ps); check_floorplan follows CKINV cells
P27,placement and trial tree,build/syn 5a2f01d94c8a,84821,19504,0.55,24,61.98,91532,19.0,0.0,1.13,362.0,29.8,pass,frame buffer head on the free clock; final settings from an empty build/pnr; repair_design after the tree added 3 buffers and resized 3 cells; after the tree -11.8 ps (TNS -121.1 ps) and hold -27.4 ps before repair; every gating check met (worst +39.9 ps)
