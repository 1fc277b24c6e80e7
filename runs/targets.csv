target,specification,base_run,base_commit,base_figure,final_run,final_commit,final_figure,change_from_1.5,v1.5_base_run,v1.5_base_commit,v1.5_base_figure,v1.5_final_run,v1.5_final_commit,v1.5_final_figure,v1.4_base_run,v1.4_base_commit,v1.4_base_figure,v1.4_final_run,v1.4_final_commit,v1.4_final_figure,v1.3_base_run,v1.3_base_commit,v1.3_base_figure,v1.3_final_run,v1.3_final_commit,v1.3_final_figure,v1.2_base_run,v1.2_base_commit,v1.2_base_figure,v1.2_final_run,v1.2_final_commit,v1.2_final_figure,v1.1_base_run,v1.1_base_commit,v1.1_base_figure,v1.1_final_run,v1.1_final_commit,v1.1_final_figure,v1.0_base_run,v1.0_base_commit,v1.0_base_figure,v1.0_final_run,v1.0_final_commit,v1.0_final_figure
core_clk setup,"115 MHz, 3% uncertainty",16-base3,25486e6,"met, worst register +0.228 ns",16-final1,25486e6,"met, worst register +0.161 ns","base +0.113 ns (now the descriptor map's parser into its table), final -0.041 ns (the fiber transmitter's state into its FIFO)",15-base4,11f0494,"met, worst register +0.115 ns",15-final2,11f0494,"met, worst register +0.202 ns",14-base2,56724e0,"met, worst register +0.255 ns",14-final1,56724e0,"met, worst register +0.233 ns",13-base10,d4f950d,"met, worst register +0.355 ns",13-final6,d4f950d,"met, worst register +0.098 ns",base_delayed1,0563712,"met, worst register +0.241 ns",final_delayed1,0563712,"met, worst register +0.413 ns",base12,681d3a1,"met, worst register +0.099 ns",final13,fe01eaa,"met, worst register +0.392 ns",base9,b0896f9,"met, worst register +0.184 ns",final1,9445e8a,"met, worst register +0.147 ns"
pcs_clk setup,"125 MHz, 3% uncertainty",16-base3,25486e6,"met, +1.862 ns",16-final1,25486e6,"met, +1.902 ns","base +0.250 ns, final +0.619 ns (both the transmit FIFOs into their lanes)",15-base4,11f0494,"met, +1.612 ns",15-final2,11f0494,"met, +1.283 ns",14-base2,56724e0,"met, +2.871 ns",14-final1,56724e0,"met, +1.866 ns",13-base10,d4f950d,"met, +2.429 ns",13-final6,d4f950d,"met, +1.656 ns",base_delayed1,0563712,"met, +3.088 ns",final_delayed1,0563712,"met, +1.261 ns",base12,681d3a1,"met, +3.012 ns",final13,fe01eaa,"met, +1.683 ns",base9,b0896f9,"met, +3.244 ns",final1,9445e8a,"met, +1.815 ns"
"Hold, both modes",50 ps uncertainty,16-base3,25486e6,"met, +0.113 ns",16-final1,25486e6,"met, +0.104 ns on data paths, removal +0.096 ns (core_rst_n into the ITP timer's synchronizer, shift mode)","base +0.009 ns, final -0.008 ns on data paths and +0.073 ns removal",15-base4,11f0494,"met, +0.104 ns",15-final2,11f0494,"met, +0.112 ns on data paths, removal +0.023 ns (core_rst_n into the ITP timer's synchronizer, shift mode)",14-base2,56724e0,"met, +0.108 ns",14-final1,56724e0,"met, +0.113 ns on data paths, removal +0.029 ns (core_rst_n into the ITP timer's synchronizer, shift mode)",13-base10,d4f950d,"met, +0.105 ns",13-final6,d4f950d,"met, +0.108 ns on data paths, removal +0.025 ns (core_rst_n into the ITP timer's synchronizer, shift mode)",base_delayed1,0563712,"met, +0.108 ns",final_delayed1,0563712,"met, +0.105 ns",base12,681d3a1,"met, +0.105 ns",final13,fe01eaa,"met, +0.098 ns",base9,b0896f9,"met, +0.108 ns",final1,9445e8a,"met, +0.108 ns"
Scan shift,"25 MHz, full scan, eight balanced chains",16-base3,25486e6,"met, +3.568 ns; 8 chains of 1,421 to 1,422",16-final1,25486e6,"met, +3.494 ns; 8 chains of 1,454 to 1,455","base +0.013 ns, final +0.745 ns (both pcs_rst_n recovery into a FIFO's crossing); 61 more registers in each chain",15-base4,11f0494,"met, +3.555 ns; 8 chains of 1,360 to 1,361",15-final2,11f0494,"met, +2.749 ns; 8 chains of 1,393 to 1,394",14-base2,56724e0,"met, +3.798 ns; 8 chains of 1,353 to 1,354",14-final1,56724e0,"met, +3.674 ns; 8 chains of 1,386 to 1,387",13-base10,d4f950d,"met, +3.823 ns; 8 chains of 1,346 to 1,347",13-final6,d4f950d,"met, +4.199 ns; 8 chains of 1,379 to 1,380",base_delayed1,0563712,"met, +4.675 ns; 8 chains of 1,333 to 1,334",final_delayed1,0563712,"met, +3.316 ns; 8 chains of 1,366 to 1,367",base12,681d3a1,"met, +4.548 ns; 8 chains of 1,318 to 1,319",final13,fe01eaa,"met, +3.789 ns; 8 chains of 1,351 to 1,352",base9,b0896f9,"met, +3.559 ns; 8 chains of 1,313",final1,9445e8a,"met, +1.765 ns; 8 chains of 1,346 to 1,347"
USB symbol ports,3.2 ns input and output delay on pcs_clk,16-base3,25486e6,"inputs +3.174 ns, outputs +3.150 ns",16-final1,25486e6,"inputs +3.080 ns, outputs +3.440 ns","inputs base +0.290 ns, final +0.061 ns; outputs base -0.327 ns, final +0.015 ns",15-base4,11f0494,"inputs +2.884 ns, outputs +3.477 ns",15-final2,11f0494,"inputs +3.019 ns, outputs +3.425 ns",14-base2,56724e0,"inputs +3.031 ns, outputs +3.525 ns",14-final1,56724e0,"inputs +3.013 ns, outputs +3.391 ns",13-base10,d4f950d,"inputs +2.960 ns, outputs +3.684 ns",13-final6,d4f950d,"inputs +3.224 ns, outputs +3.324 ns",base_delayed1,0563712,"inputs +3.103 ns, outputs +3.473 ns",final_delayed1,0563712,"inputs +3.179 ns, outputs +3.607 ns",base12,681d3a1,"inputs +3.422 ns, outputs +2.871 ns",final13,fe01eaa,"inputs +3.262 ns, outputs +2.761 ns",base9,b0896f9,"inputs +3.333 ns, outputs +2.821 ns",final1,9445e8a,"inputs +3.293 ns, outputs +3.263 ns"
Fiber symbol ports,3.2 ns input and output delay on pcs_clk,16-base3,25486e6,"inputs +3.033 ns, outputs +3.418 ns",16-final1,25486e6,"inputs +3.045 ns, outputs +3.142 ns","inputs base +0.140 ns, final -0.128 ns; outputs base -0.159 ns, final -0.105 ns",15-base4,11f0494,"inputs +2.893 ns, outputs +3.577 ns",15-final2,11f0494,"inputs +3.173 ns, outputs +3.247 ns",14-base2,56724e0,"inputs +3.130 ns, outputs +3.699 ns",14-final1,56724e0,"inputs +2.914 ns, outputs +3.340 ns",13-base10,d4f950d,"inputs +3.318 ns, outputs +3.123 ns",13-final6,d4f950d,"inputs +3.256 ns, outputs +3.489 ns",base_delayed1,0563712,"inputs +3.073 ns, outputs +3.501 ns",final_delayed1,0563712,"inputs +3.220 ns, outputs +3.410 ns",base12,681d3a1,"inputs +3.334 ns, outputs +2.980 ns",final13,fe01eaa,"inputs +3.506 ns, outputs +2.427 ns",base9,b0896f9,"inputs +3.287 ns, outputs +3.292 ns",final1,9445e8a,"inputs +2.861 ns, outputs +3.251 ns"
AHB-Lite ports,"4.8 ns input, 4.3 ns output delay",16-base3,25486e6,"inputs +0.530 ns, outputs +2.694 ns",16-final1,25486e6,"inputs +0.369 ns, outputs +3.307 ns","inputs base -0.345 ns, final -0.252 ns; outputs base -0.474 ns, final +0.441 ns",15-base4,11f0494,"inputs +0.875 ns, outputs +3.168 ns",15-final2,11f0494,"inputs +0.621 ns, outputs +2.866 ns",14-base2,56724e0,"inputs +0.539 ns, outputs +3.244 ns",14-final1,56724e0,"inputs +0.839 ns, outputs +3.200 ns",13-base10,d4f950d,"inputs +0.900 ns, outputs +3.115 ns",13-final6,d4f950d,"inputs +0.736 ns, outputs +3.166 ns",base_delayed1,0563712,"inputs +0.953 ns, outputs +3.185 ns",final_delayed1,0563712,"inputs +0.255 ns, outputs +3.127 ns",base12,681d3a1,"inputs +0.584 ns, outputs +2.975 ns",final13,fe01eaa,"inputs +0.462 ns, outputs +3.226 ns",base9,b0896f9,"inputs +0.336 ns, outputs +3.259 ns",final1,9445e8a,"inputs +0.603 ns, outputs +2.906 ns"
"core_rst_n, timed as an AHB input",4.8 ns input delay (the project's budget),16-base3,25486e6,recovery +1.298 ns,16-final1,25486e6,recovery +0.611 ns (into the USB transmit FIFO's reset synchronizer),"base -0.133 ns, final +0.216 ns",15-base4,11f0494,recovery +1.431 ns,15-final2,11f0494,"recovery +0.395 ns (into the ITP timer's synchronizer, behind the ECO's removal delay cells)",14-base2,56724e0,recovery +0.623 ns,14-final1,56724e0,recovery +0.583 ns,13-base10,d4f950d,recovery +0.712 ns,13-final6,d4f950d,recovery +0.735 ns,base_delayed1,0563712,recovery +1.355 ns,final_delayed1,0563712,recovery +0.462 ns,base12,681d3a1,recovery +0.670 ns,final13,fe01eaa,recovery +0.518 ns,base9,b0896f9,recovery +1.162 ns,final1,9445e8a,recovery +0.358 ns
"Port hold, every interface",0 ns minimum delay,16-base3,25486e6,+0.141 ns or more,16-final1,25486e6,"+0.171 ns or more on the symbol and AHB-Lite ports, +0.125 ns on the scan inputs (core_rst_n removal in the hold row)","base -0.040 ns, final -0.017 ns and -0.021 ns",15-base4,11f0494,+0.181 ns or more,15-final2,11f0494,"+0.188 ns or more on the symbol and AHB-Lite ports, +0.146 ns on the scan inputs (core_rst_n removal in the hold row)",14-base2,56724e0,+0.163 ns or more,14-final1,56724e0,+0.187 ns or more on the symbol and AHB-Lite ports (core_rst_n removal in the hold row),13-base10,d4f950d,+0.146 ns or more,13-final6,d4f950d,+0.141 ns or more,base_delayed1,0563712,+0.134 ns or more,final_delayed1,0563712,+0.145 ns or more,base12,681d3a1,+0.109 ns or more,final13,fe01eaa,+0.143 ns or more,base9,b0896f9,+0.124 ns or more,final1,9445e8a,+0.134 ns or more
Symbol port registers,spread of the clock at them,16-base3,25486e6,0.154 ns (pcs_clk),16-final1,25486e6,0.125 ns (pcs_clk),"base -0.075 ns, final -0.060 ns",15-base4,11f0494,0.229 ns (pcs_clk),15-final2,11f0494,0.185 ns (pcs_clk),14-base2,56724e0,0.161 ns (pcs_clk),14-final1,56724e0,0.077 ns (pcs_clk),13-base10,d4f950d,0.073 ns (pcs_clk),13-final6,d4f950d,0.089 ns (pcs_clk),base_delayed1,0563712,0.103 ns (pcs_clk),final_delayed1,0563712,0.089 ns (pcs_clk),base12,681d3a1,0.042 ns (pcs_clk),final13,fe01eaa,0.076 ns (pcs_clk),base9,b0896f9,0.116 ns (pcs_clk),final1,9445e8a,0.104 ns (pcs_clk)
Outline,"rectangle, 1.5:1, the same in both",16-base3,25486e6,"die 2,366.88 x 1,577.92 um",16-final1,25486e6,"the same; pins, pin order and outline frozen",unchanged; both frozen to release 1.0's reference,15-base4,11f0494,"die 2,366.88 x 1,577.92 um",15-final2,11f0494,"the same; pins, pin order and outline frozen",14-base2,56724e0,"die 2,366.88 x 1,577.92 um",14-final1,56724e0,"the same; pins, pin order and outline frozen",13-base10,d4f950d,"die 2,366.88 x 1,577.92 um",13-final6,d4f950d,"the same; pins, pin order and outline frozen",base_delayed1,0563712,"die 2,366.88 x 1,577.92 um",final_delayed1,0563712,"the same; pins, pin order and outline frozen",base12,681d3a1,"die 2,366.88 x 1,577.92 um",final13,fe01eaa,"the same; pins, pin order and outline frozen",base9,b0896f9,"die 2,366.88 x 1,577.92 um",final1,9445e8a,"the same; pins, pin order and outline frozen"
Die area (locked goal),"at most 3,734,748 um2",16-base3,25486e6,"3,734,747 um2",16-final1,25486e6,"3,734,747 um2",unchanged,15-base4,11f0494,"3,734,747 um2",15-final2,11f0494,"3,734,747 um2",14-base2,56724e0,"3,734,747 um2",14-final1,56724e0,"3,734,747 um2",13-base10,d4f950d,"3,734,747 um2",13-final6,d4f950d,"3,734,747 um2",base_delayed1,0563712,"3,734,747 um2",final_delayed1,0563712,"3,734,747 um2",base12,681d3a1,"3,734,747 um2",final13,fe01eaa,"3,734,747 um2",base9,b0896f9,"3,734,747 um2",final1,9445e8a,"3,734,747 um2"
"Utilization, cells over core less SRAMs","50% base, about 54% final",16-base3,25486e6,"missed: 60.5% with the spares, 59.5% without (check 50 +- 3)",16-final1,25486e6,"missed: 61.1% with the spares, 60.1% without (check 54 +- 3)","base +5.2 points, final +4.9 points (the descriptor map and the repair cells of its paths)",15-base4,11f0494,"missed: 55.3% with the spares, 54.3% without (check 50 +- 3)",15-final2,11f0494,"56.2% with the spares, 55.2% without (check 54 +- 3)",14-base2,56724e0,"missed: 54.8% with the spares, 53.8% without (check 50 +- 3)",14-final1,56724e0,"56.1% with the spares, 55.1% without (check 54 +- 3)",13-base10,d4f950d,"missed: 54.2% with the spares, 53.2% without (check 50 +- 3)",13-final6,d4f950d,"55.2% with the spares, 54.2% without (check 54 +- 3)",base_delayed1,0563712,"52.9% with the spares, 51.9% without (check 50 +- 3)",final_delayed1,0563712,"55.0% with the spares, 54.0% without (check 54 +- 3)",base12,681d3a1,52.6% (check 50 +- 3),final13,fe01eaa,54.0% (check 54 +- 3),base9,b0896f9,52.4% (check 50 +- 3),final1,9445e8a,54.1% (check 54 +- 3)
Edges,"USB west, fiber east, AHB-Lite and scan north",16-base3,25486e6,met (floorplan check),16-final1,25486e6,"met, pins as the base's",unchanged,15-base4,11f0494,met (floorplan check),15-final2,11f0494,"met, pins as the base's",14-base2,56724e0,met (floorplan check),14-final1,56724e0,"met, pins as the base's",13-base10,d4f950d,met (floorplan check),13-final6,d4f950d,"met, pins as the base's",base_delayed1,0563712,met (floorplan check),final_delayed1,0563712,"met, pins as the base's",base12,681d3a1,met (floorplan check),final13,fe01eaa,"met, pins as the base's",base9,b0896f9,met (floorplan check),final1,9445e8a,"met, pins as the base's"
Layers,signals Metal1 to Metal5; grid Metal5 and TopMetal1,16-base3,25486e6,met (routing on Metal2 to Metal5),16-final1,25486e6,met,"laid out again, no metal-only ECO",15-base4,11f0494,met (routing on Metal2 to Metal5),15-final2,11f0494,met,14-base2,56724e0,met (routing on Metal2 to Metal5),14-final1,56724e0,met,13-base10,d4f950d,met (routing on Metal2 to Metal5),13-final6,d4f950d,met,base_delayed1,0563712,met; the ECO changed Metal1 to Metal5 and Via1 to Via4,final_delayed1,0563712,met; the ECO changed Metal1 to Metal4 and Via1 to Via3,base12,681d3a1,"met, no wire above Metal5",final13,fe01eaa,met,base9,b0896f9,"met, no wire above Metal5",final1,9445e8a,met
Static IR drop,2% per rail,16-base3,25486e6,0.072%,16-final1,25486e6,0.100%,"base +0.026 points, final +0.041 points",15-base4,11f0494,0.046%,15-final2,11f0494,0.059%,14-base2,56724e0,0.064%,14-final1,56724e0,0.054%,13-base10,d4f950d,0.062%,13-final6,d4f950d,0.062%,base_delayed1,0563712,0.082%,final_delayed1,0563712,0.052%,base12,681d3a1,0.075%,final13,fe01eaa,0.050%,base9,b0896f9,0.049%,final1,9445e8a,0.061%
Header forwarding latency,at most 8 core cycles,16-base3,25486e6,7,16-final1,25486e6,7,unchanged,15-base4,11f0494,7,15-final2,11f0494,7,14-base2,56724e0,7,14-final1,56724e0,7,13-base10,d4f950d,7,13-final6,d4f950d,7,base_delayed1,0563712,7,final_delayed1,0563712,7,base12,681d3a1,7,final13,fe01eaa,7,base9,b0896f9,7,final1,9445e8a,7
Payload at a transmit port (locked goal),"256 pcs_clk cycles for 1,024 bytes",16-base3,25486e6,256,16-final1,25486e6,256,unchanged,15-base4,11f0494,256,15-final2,11f0494,256,14-base2,56724e0,256,14-final1,56724e0,256,13-base10,d4f950d,256,13-final6,d4f950d,256,,,,,,,,,,,,,,,,,,
Line rate,"a sustained stream of one endpoint at the receiving USB port, 289 pcs_clk cycles a 1,024-byte packet (plan, Line rate), short fiber and 32 us round trip",16-base3,25486e6,"missed between two units (runs out_rate_pair and in_rate_pair): OUT 302 and 662, IN 301 and 352; OUT 302 up to a round trip of 10 us, 388 at 16 us, 467 at 20 us, 592 at 28 us. The single-unit part line_rate, whose far unit answers sooner, gives IN 293 and 330, OUT 301 and 306",16-final1,25486e6,"missed; the two-unit runs were made on the base RTL only, whose proxy and long link the final revision keeps","OUT slower from a round trip of about 10 us (348 at 32 us in 1.5), since a lone OUT stream now has 7 far slots; IN unchanged",15-base4,11f0494,"missed between two units (runs out_rate_pair and in_rate_pair): OUT 302 and 348, IN 301 and 352; OUT 302 up to a round trip of 20 us, 310 at 28 us, 328 at 30 us. The single-unit part line_rate, whose far unit answers sooner, gives IN 293 and 330, OUT 301 and 306",15-final2,11f0494,"missed; the two-unit runs were made on the base RTL only, whose proxy and long link the final revision keeps; single-unit part IN 292 and 330, OUT 300 and 306",14-base2,56724e0,"missed (part line_rate): IN 293 and 330, OUT 301 and 306",14-final1,56724e0,"missed (the same part): IN 292 and 330, OUT 300 and 306",13-base10,d4f950d,"missed (part line_rate): IN 293 and 330, OUT 314 and 314",13-final6,d4f950d,"missed (the same part): IN 292 and 330, OUT 314 and 314",base_delayed1,0563712,256,final_delayed1,0563712,256,base12,681d3a1,256,final13,fe01eaa,256,base9,b0896f9,256,final1,9445e8a,256
"Back-to-back data packets (plan, Line rate)",at most 289 pcs_clk cycles a packet at the USB port,16-base3,25486e6,282.2 (part out_rate),16-final1,25486e6,282.2,unchanged,15-base4,11f0494,282.2 (part out_rate),15-final2,11f0494,282.2,14-base2,56724e0,282.2 (part out_rate),14-final1,56724e0,282.2,,,,,,,,,,,,,,,,,,,,,,,,
Endpoint contexts,match and update in one cycle,16-base3,25486e6,"met (bench run back_to_back, 115 MHz)",16-final1,25486e6,met,unchanged,15-base4,11f0494,"met (bench run back_to_back, 115 MHz)",15-final2,11f0494,met,14-base2,56724e0,"met (bench run back_to_back, 115 MHz)",14-final1,56724e0,met,13-base10,d4f950d,"met (bench run back_to_back, 115 MHz)",13-final6,d4f950d,met,base_delayed1,0563712,"met (bench run back_to_back, 115 MHz)",final_delayed1,0563712,met,base12,681d3a1,"met (bench run back_to_back, 115 MHz)",final13,fe01eaa,met,base9,b0896f9,"met (bench run back_to_back, 115 MHz)",final1,9445e8a,met
ITP delta,within one timestamp unit of the start,16-base3,25486e6,not in the base,16-final1,25486e6,"0.92 units at most, 8 ITPs (goal at most 1)",unchanged,15-base4,11f0494,not in the base,15-final2,11f0494,"0.92 units at most, 8 ITPs (goal at most 1)",14-base2,56724e0,not in the base,14-final1,56724e0,"0.92 units at most, 8 ITPs (goal at most 1)",13-base10,d4f950d,not in the base,13-final6,d4f950d,"0.76 units at most, 8 ITPs (goal at most 1)",base_delayed1,0563712,not in the base,final_delayed1,0563712,"0.92 units at most, 8 ITPs (goal at most 1)",base12,681d3a1,not in the base,final13,fe01eaa,"0.92 units at most, 8 ITPs (goal at most 1)",base9,b0896f9,not in the base,final1,9445e8a,"0.92 units at most, 8 ITPs (goal at most 1)"
Last USB transmit stage (plan),1 ns of slack kept for the ITP stamp,16-base3,25486e6,"+2.708 ns (word select), +3.571 ns (output register)",16-final1,25486e6,"+3.150 ns (word select), +3.076 ns (output register)","base -0.087 and +0.089 ns, final +0.090 and +0.123 ns",15-base4,11f0494,"+2.795 ns (word select), +3.482 ns (output register)",15-final2,11f0494,"+3.060 ns (word select), +2.953 ns (output register)",14-base2,56724e0,"+2.972 ns (word select), +3.718 ns (output register)",14-final1,56724e0,"+3.371 ns (word select), +2.951 ns (output register)",13-base10,d4f950d,"+3.617 ns (word select), +3.453 ns (output register)",13-final6,d4f950d,"+2.970 ns (word select), +3.516 ns (output register)",base_delayed1,0563712,"+3.544 ns (word select), +3.540 ns (output register)",final_delayed1,0563712,"+3.414 ns (word select), +3.513 ns (output register)",base12,681d3a1,"+3.147 ns (word select), +3.485 ns (output)",final13,fe01eaa,"+2.894 ns (ITP stamp), +3.312 ns (output)",base9,b0896f9,"+4.098 ns (word select), +3.746 ns (output)",final1,9445e8a,"+2.778 ns (ITP stamp), +3.362 ns (output)"
SRAM read clocks (plan),lead of 0 to 0.2 ns over the capture registers,16-base3,25486e6,0.034 to 0.191 ns,16-final1,25486e6,0.012 to 0.126 ns,"lowest lead base +0.029 ns, final -0.008 ns",15-base4,11f0494,0.005 to 0.168 ns,15-final2,11f0494,0.020 to 0.174 ns,14-base2,56724e0,0.014 to 0.144 ns,14-final1,56724e0,0.030 to 0.154 ns,13-base10,d4f950d,0.010 to 0.178 ns,13-final6,d4f950d,0.013 to 0.139 ns,base_delayed1,0563712,0.030 to 0.155 ns,final_delayed1,0563712,0.032 to 0.169 ns,base12,681d3a1,0.057 to 0.161 ns,final13,fe01eaa,0.047 to 0.173 ns,base9,b0896f9,0.009 to 0.146 ns,final1,9445e8a,0.020 to 0.172 ns
Spare cells (plan),clusters on a lattice over every standard-cell region,16-base3,25486e6,"122 clusters of 13 cells, 1,586 cells, 1.00 point",16-final1,25486e6,the same places,unchanged,15-base4,11f0494,"122 clusters of 13 cells, 1,586 cells, 1.00 point",15-final2,11f0494,the same places,14-base2,56724e0,"122 clusters of 13 cells, 1,586 cells, 1.00 point",14-final1,56724e0,the same places,13-base10,d4f950d,"122 clusters of 13 cells, 1,586 cells, 1.00 point",13-final6,d4f950d,the same places,base_delayed1,0563712,"122 clusters of 13 cells, 1,586 cells, 1.00 point",final_delayed1,0563712,the same places,,,,,,,,,,,,
Delayed bit (interface),"set with its CRC-5 in resent headers, and in the base in every ITP",16-base3,25486e6,in the RTL; bench parts pass,16-final1,25486e6,in the RTL; bench parts pass,unchanged,15-base4,11f0494,in the RTL; bench parts pass,15-final2,11f0494,in the RTL; bench parts pass,14-base2,56724e0,in the RTL; bench parts pass,14-final1,56724e0,in the RTL; bench parts pass,13-base10,d4f950d,in the RTL; bench parts pass,13-final6,d4f950d,in the RTL; bench parts pass,base_delayed1,0563712,"metal-only ECO, 37 spares, 85 nets rerouted; bench parts pass",final_delayed1,0563712,"metal-only ECO, 10 spares, 27 nets rerouted; bench parts pass",,,,,,,,,,,,
"DRC, LVS",clean,16-base3,25486e6,clean (main rules),16-final1,25486e6,clean (main rules),unchanged,15-base4,11f0494,clean (main rules),15-final2,11f0494,clean (main rules),14-base2,56724e0,clean (main rules),14-final1,56724e0,clean (main rules),13-base10,d4f950d,clean (main rules),13-final6,d4f950d,clean (main rules),base_delayed1,0563712,clean (main rules),final_delayed1,0563712,clean (main rules),base12,681d3a1,clean (main rules),final13,fe01eaa,clean (main rules),base9,b0896f9,clean (main rules),final1,9445e8a,clean (main rules)
"Coverage, lines and branches",90% each (sign-off's bar),16-base3,25486e6,"99.15%, 97.64%",16-final1,25486e6,"99.17%, 97.80%","base -0.06 and +0.07 points, final -0.06 and +0.06 points",15-base4,11f0494,"99.21%, 97.57%",15-final2,11f0494,"99.23%, 97.74%",14-base2,56724e0,"99.20%, 97.55%",14-final1,56724e0,"99.22%, 97.72%",13-base10,d4f950d,"99.19%, 97.59%",13-final6,d4f950d,"99.21%, 97.76%",base_delayed1,0563712,"99.13%, 97.21%",final_delayed1,0563712,"99.16%, 97.41%",base12,681d3a1,"99.12%, 97.19%",final13,fe01eaa,"99.15%, 97.41%",base9,b0896f9,"99.15%, 97.26%",final1,9445e8a,"99.18%, 97.47%"
"Mutants caught, all and control",85% and 70% (sign-off's bars),16-base3,25486e6,"28 of 30, 20 of 20",16-final1,25486e6,"28 of 30, 20 of 20",unchanged,15-base4,11f0494,"28 of 30, 20 of 20",15-final2,11f0494,"28 of 30, 20 of 20",14-base2,56724e0,"28 of 30, 20 of 20",14-final1,56724e0,"28 of 30, 20 of 20",13-base10,d4f950d,"27 of 30, 20 of 20",13-final6,d4f950d,"28 of 30, 20 of 20",base_delayed1,0563712,"27 of 30, 20 of 20",final_delayed1,0563712,"27 of 30, 20 of 20",base12,681d3a1,"27 of 30, 20 of 20",final13,fe01eaa,"27 of 30, 20 of 20",base9,b0896f9,"27 of 30, 19 of 20",final1,9445e8a,"26 of 30, 20 of 20"
"Power, workload run, typical corner",reported,16-base3,25486e6,41.83 mW,16-final1,25486e6,43.77 mW,"base +10.0%, final +11.1%",15-base4,11f0494,38.02 mW,15-final2,11f0494,39.39 mW,14-base2,56724e0,38.12 mW,14-final1,56724e0,40.15 mW,13-base10,d4f950d,37.29 mW,13-final6,d4f950d,40.22 mW,base_delayed1,0563712,37.56 mW,final_delayed1,0563712,39.85 mW,base12,681d3a1,37.46 mW,final13,fe01eaa,38.70 mW,base9,b0896f9,36.69 mW,final1,9445e8a,39.13 mW
Size,"about 30,500 base, 33,000 final",16-base3,25486e6,"67,157 placed and 1,586 spares, 52,106 synthesized (open)",16-final1,25486e6,"67,256 placed and 1,586 spares, 54,421 synthesized (open)","base +8,907 placed, final +7,919 placed (the descriptor map, about 500 registers and 4,500 synthesized cells, and the repair of its paths)",15-base4,11f0494,"58,250 placed and 1,586 spares, 47,020 synthesized (open)",15-final2,11f0494,"59,337 placed and 1,586 spares, 48,287 synthesized (open)",14-base2,56724e0,"57,692 placed and 1,586 spares, 46,565 synthesized (open)",14-final1,56724e0,"58,960 placed and 1,586 spares, 47,484 synthesized (open)",13-base10,d4f950d,"56,493 placed and 1,586 spares, 45,388 synthesized (open)",13-final6,d4f950d,"57,469 placed and 1,586 spares, 46,501 synthesized (open)",base_delayed1,0563712,"53,645 placed and 1,586 spares, 43,365 synthesized (open)",final_delayed1,0563712,"57,824 placed and 1,586 spares, 44,449 synthesized (open)",base12,681d3a1,"55,009 placed, 43,326 synthesized (open)",final13,fe01eaa,"56,417 placed, 44,383 synthesized (open)",base9,b0896f9,"53,510 placed, 42,928 synthesized (open)",final1,9445e8a,"56,098 placed, 43,820 synthesized (open)"
