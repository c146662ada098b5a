rtl/agg_array.sv:59:15: '<= P2_RESET' -> '<= '0'	until the band's first pixel loads it, p2_band reaches only slots without a pixel of the band and that first pixel, where every path restarts
rtl/agg_array.sv:60:17: '<= THRESHOLD_RESET' -> '<= '0'	the band's first pixel compares with the active threshold itself, and the register is loaded in the same slot
rtl/agg_array.sv:74:41: '&&' -> '||'	the active configuration changes only at the first input beat of a band, and bands never share the pipeline, so the active threshold equals the band's copy for every pixel
rtl/agg_array.sv:78:23: '1'b0' -> '1'b1'	the gradient flags shift in every slot, so their reset values are gone long before a band's first pixel reaches aggregation, 514 slots after its first beat
rtl/agg_array.sv:79:23: '1'b0' -> '1'b1'	the gradient flags shift in every slot, so their reset values are gone long before a band's first pixel reaches aggregation, 514 slots after its first beat
rtl/agg_array.sv:80:21: '1'b0' -> '1'b1'	the gradient flags shift in every slot, so their reset values are gone long before a band's first pixel reaches aggregation, 514 slots after its first beat
rtl/agg_array.sv:102:10: '<= P2_RESET' -> '<= '0'	the tiles' P2 is loaded in every slot, so its reset value is gone long before a band's first pixel reaches aggregation
rtl/agg_array.sv:110:33: '+' -> '-'	the sum of P1 and P2 is loaded in every slot, so its reset value is gone long before a band's first pixel reaches aggregation
rtl/agg_array.sv:110:17: '1'b0' -> '1'b1'	the sum of P1 and P2 is loaded in every slot, so its reset value is gone long before a band's first pixel reaches aggregation
rtl/agg_array.sv:110:36: '1'b0' -> '1'b1'	the sum of P1 and P2 is loaded in every slot, so its reset value is gone long before a band's first pixel reaches aggregation
rtl/agg_array.sv:373:24: '1'b0' -> '1'b1'	at a path restart the previous path costs are zero, so the smallest of the P2 term and a zero cost is zero whether the term is P2 or P2 + 256
