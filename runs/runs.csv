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
