run,date,commit,stage,wns_core_ns,tns_core_ns,wns_pcs_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,note
synth16,2026-12-19,34a85b9,synthesis,,,,,,,2397534,45600,,first full synthesis at EP_CONTEXTS 16; synthesis estimate -1.84 ns (r01)
synth8,2026-12-19,435d35d,synthesis,,,,,,,2355776,42677,,EP_CONTEXTS 8 (r01)
full1,2026-12-20,889f458,whole sign-off lead-full1,-1.732,,,0.082,,302,1090473,54557,51.1,first routed layout; recovery into SRAM launch registers and a scan head on a falling-edge flop; NW.b1 between back-to-back SRAM rows (r02)
phys0,2026-12-19,8c48cff,global route repaired,-3.433,-5.3,0.000,0.000,1254 edges (1935 tracks),0,1099305,55580,51.5,earlier flow on new RTL; usb_rx crc32_state and core_rst_n through the reset bypass fail
phys1,2026-12-20,6c9ea5a,global route repaired,-3.216,-84.8,0.000,-0.122,3611 edges (6116 tracks),0,1097741,56021,51.8,2.2 um Metal5 straps over the core: overflow tripled; chain 0 fails the shift simulation
phys2a,2026-12-20,6c9ea5a,placement,-1.042,-5.2,0.000,0.000,,,,,,regions over the side columns push the units' logic into the bands; dropped
phys2,2026-12-20,6c9ea5a,global route repaired,-2.107,-18.8,0.000,-0.080,1686 edges (2749 tracks),0,1092980,55221,51.6,1.0 um Metal5 straps over the cells
phys3,2026-12-20,6c9ea5a,sign-off phys-1,-2.321,-16.65,1.705,0.037,,0,1090828,55295,51.5,slow corner; usb_tx crc_state paths on long wires; core_rst_n recovery -0.393; 40 slew and 4 capacitance violations; clocks check passed
phys5,2026-12-20,479a911,global route second repair,-0.594,-1.2,0.000,0.000,1800 edges (2839 tracks),0,1092955,55662,51.6,second repair round on the global routes
phys7,2026-12-20,479a911,sign-off phys-3,-0.648,-2.667,1.451,0.027,1956 edges (3151 tracks),0,1091469,55416,51.5,SRAM clocks balanced on the global routes: none lags after extraction; usb_rx crc32_state paths fail; SRAM output load 68.6 fF
phys8,2026-12-20,479a911,sign-off phys-4,-1.609,-24.16,1.311,0.073,1956 edges (3151 tracks),0,1093956,55578,51.6,shift-mode hold repaired: all hold met; usb_rx crc32_state -1.609; core_rst_n recovery -0.020
phys9,2026-12-20,479a911,global route second repair,0.000,0.000,0.000,0.000,,0,,,,SRAM changes routed before judged: delay cells landed on macros; not signed off
phys10,2026-12-20,479a911,sign-off phys-5,-0.887,-4.793,0.927,0.084,2194 edges (3163 tracks),0,1104924,56792,52.2,wrapper registers in bands at the SRAM pin edges: SRAM read path +0.407 and SRAM loads met; core_rst_n recovery -0.271
phys11a,2026-12-20,479a911,placement,-0.547,-1.0,0.000,0.000,,,,,,side-column regions with each unit's own logic: repair buffers kept out of the regions; dropped
phys12,2026-12-20,479a911,sign-off phys-6,-0.137,-0.270,0.898,0.101,2107 edges (3134 tracks),0,1109005,57023,52.3,narrow SRAM clock window on the global routes: three SRAMs lag once extracted; usb_rx crc32_state -0.137; core_rst_n recovery -0.295 (8)
phys13,2026-12-20,479a911,sign-off phys-7,-0.476,-0.968,,,2284 edges (3417 tracks),0,1106688,56666,52.2,experiment: 0.3 ns setup margin in the route-stage repairs; no gain (core_rst_n recovery -0.102; 6 capacitance pins); not adopted
phys14,2026-12-20,a990300,sign-off phys-8,-2.292,-6.569,1.943,0.088,1814 edges (2906 tracks),0,1112298,57487,52.1,committed flow (57b1f3b) from synthesis; RTL a990300 with an uncommitted proxy_engine.v edit; usb_rx crc32_state -2.292 (8); core_rst_n recovery -0.128 (2); shift pcs_rst_n recovery -0.256 (8); four SRAMs lag once extracted
phys15,2026-12-20,a990300,sign-off phys-9,-2.147,-19.94,,,1848 edges (3080 tracks),0,1112964,57465,52.2,experiment: setup and load repair in shift mode too; shift pcs_rst_n recovery met but func core_rst_n recovery -0.861 (16) and 4 slew pins; not adopted
base1,2026-12-20,a990300,sign-off phys-10,-0.746,-4.991,1.029,0.062,78 edges (93 tracks),0,1121354,57631,51.7,committed flow (57b1f3b) into build/base; RTL a990300 with an uncommitted proxy_engine.v edit; electrical met; all ten SRAM clocks lead by 0.017 to 0.196 ns extracted; core_rst_n recovery -0.008 (2)
phys16,2026-12-20,473c875,sign-off phys2-drc-1,,,,,,0,,,,trial flow with the SRAM row gap and the new chain ends on RTL a990300: kit DRC passes (no NW.b1); scan_out no longer a crossing; ECO stage tried: core_clk -0.453 to 0.000 and resets -1.292 to -0.385 on its own extraction
phys17,2026-12-20,65cd4a4,sign-off phys2-1,-0.450,-2.041,,0.107,,,,,,RTL 8afdd5e; scan shift passes all 8 chains (17 lockup latches); usb_rx crc32_state -0.450 (9) and core_rst_n recovery -0.245 (8) from RTL since changed; 2 capacitance pins
phys18,2026-12-20,3d8ad52,sign-off phys2-3,0.000,0.000,,0.102,,,,,,RTL aa716b2; slack 42 of 42 and electrical 19 of 19 after the ECO's slew and load repair (phys2-2 without it: 6 slew and 2 capacitance pins); four u2f SRAM clocks led by up to 0.35 ns before the ECO balanced them
base3,2026-12-20,9bfb13c,sign-off phys2-5,0.324,0.000,2.749,0.108,,0,1069081,51215,49.3,frozen outline 2366.88 x 1577.92 um on RTL a23b0ee (frozen) in build/base; all slack electrical clocks routing antenna grid placement macros pass; core_clk WNS leaves aside the head lockup latch at 0.000 by time borrowing; USB transmit stage +3.415; scan shift passes; kit DRC passes (phys2-drc-3); LVS passes (phys2-lvs); IR drop VDD 0.086% and VSS 0.040% (phys2-ir); four SRAM clocks lag by up to 0.046 ns
base3w,2026-12-20,6cf9fdb,whole sign-off base-whole,0.000,0.000,,0.108,,0,1069081,51215,49.3,frozen base layout; 28 checks pass; crossings (stale entry) and record (no row) fail; IR 0.086%; power 35.97 mW (r04)
synth-review,2026-12-20,d579d70,synthesis,,,,,,,2313253,40377,,second review's proxy changes; synthesis estimate -1.66 ns (r05)
base4a,2026-12-20,c6ae143,sign-off new-lt,0.000,0.000,,0.073,,,1095484,53948,50.5,netlist after the review in the frozen outline (phys19); all logic layout and timing checks pass but shift-mode recovery from pcs_rst_n -0.102 ns (14 endpoints)
base4b,2026-12-20,9d228bc,sign-off new-slack2,0.000,0.000,,0.073,,,,,,ECO repairs shift-mode setup with a 0.35 ns margin; slack 42 of 42; shift setup +0.150 ns
base4,2026-12-20,15b0c8a,whole sign-off base4-whole,0.000,0.000,,0.070,,0,1100700,54224,50.7,28 checks pass; design fails on 17 bench runs (at most 12); five SRAM read clocks lag by up to 0.170 ns in the project's clock report
base5,2026-12-20,fba11fe,whole sign-off base5-whole,0.000,0.000,,0.070,,0,1100700,54224,50.7,review runs regrouped into twelve; ECO brings lagging SRAM clocks back; electrical fails on a clock leaf with fanout 9 (at most 8)
base6,2026-12-20,84cc959,whole sign-off base6-whole,0.000,0.000,,0.070,,0,1100693,54223,50.7,SIGNOFF PASS (29 checks); power 36.10 mW; IR 0.071%; u2f bank 3 SRAM clock lags by under 0.5 ps (r06)
base7q,2026-12-20,719bfe7,sign-off base7-quick,0.711,0.000,2.674,0.075,,,,,,far header credit race fixed in the proxy; slack 42 of 42 and electrical 19 of 19; every SRAM clock leads by 0.019 to 0.153 ns; core_clk WNS leaves aside the head lockup latch at 0.000
base7,2026-12-20,382d659,whole sign-off base7-whole,0.711,0.000,2.674,0.075,,0,1099753,53614,50.7,SIGNOFF PASS (29 checks); power 35.25 mW; IR 0.061%; every SRAM clock leads by 0.019 to 0.153 ns; symbol port registers within 0.078 ns of their mean; core_clk WNS leaves aside the head lockup latch at 0.000 (r06)
flow-dist-1,2026-12-20,a19a61f,sign-off flow-dist-1 (slack and electrical),,,,0.103,,,,,,planned reset and scan-enable trees; slack 42 of 42 and electrical 19 of 19; flow of a19a61f with the capacitance scale of 3d7bd48 but the kit's Liberty; flow's core_clk slack 0.34 ns below sign-off's (phys20)
flow-dist-2,2026-12-20,3d7bd48,sign-off flow-dist-2 (slack and electrical),,,,0.083,,,,53158,,sign-off's capacitance scale and Liberty in the flow; no shift margin; functional recovery from core_rst_n read 0.37 ns better in the flow than at sign-off (phys20)
flow-dist-3,2026-12-20,a367f1d,sign-off flow-dist-3 (slack and electrical),,,,0.106,,,,53397,,LEF via resistance in the flow's extraction; flow within 0.14 ns of sign-off; one scan_en branch with 0.98 ns slew after the placement moved its loads (phys20)
flow-dist-4,2026-12-20,0ea01bb,sign-off flow-dist-4 (slack and electrical),,,,0.104,,,,53485,,trees built again on the timing-driven placement; recovery 1.083 ns; removal 0.346 ns; shift recovery 3.626 ns with no shift margin; flow within 0.12 ns of sign-off (phys20)
flow-dist-5,2026-12-20,c0a1817,sign-off flow-dist-5 (slack and electrical),,,,0.106,,,,51049,50.4,tie nets cut into groups of eight with a tie cell each (1379 ties; no buffer on a constant); recovery 1.034 ns; removal 0.383 ns; shift recovery 3.079 ns with no shift margin; flow within 0.14 ns of sign-off; utilization from the placement check (phys20)
synth-dp0,2026-12-20,ec85a18,synthesis,,,,,,,2314222,40401,,before the data-path fixes; synthesis estimate -1.76 ns on the core_rst_n path to an f2u bank (r07)
synth-dp1,2026-12-20,73efbf1,synthesis,,,,,,,2318014,40887,,data-path fixes in the proxy; synthesis estimate -1.56 ns on the same path (r07)
synth-itp-base,2026-12-20,b0896f9,synthesis,,,,,,,2345838,42938,,base on main after the second round of data-path fixes; 10504 registers; synthesis estimate -0.62 ns on the core_rst_n path to a u2f bank (r13)
synth-itp-final,2026-12-20,0ca649a,synthesis,,,,,,,2365132,43830,,final revision from eco/final on b0896f9; 10770 registers; synthesis estimate -0.63 ns on the core_rst_n path to an f2u bank (r13)
base8,2026-12-20,5861b49,whole sign-off base8-whole,0.000,0.000,,0.106,,0,1102097,51049,50.4,SIGNOFF FAIL: tie cells and their nets shared names so the netlist could not be read back (rtl structure crossings equiv power ir gatesim parasitics); renamed and those checks passed on a rerun (r14)
base9-trial,2026-12-20,cd635b4,whole sign-off base9-trial,,,,,,0,1139000,,,SIGNOFF FAIL: recovery run missed a one-cycle U0; a scan chain passed from a synchronizer's first stage into a lockup latch (r14)
base9,2026-12-20,b0896f9,whole sign-off base9-whole,0.184,0.000,3.244,0.108,,0,1136883,53510,52.4,SIGNOFF PASS (29 checks); power 36.69 mW; IR 0.049%; SRAM clocks lead by 0.009 to 0.146 ns; shift recovery +3.559 ns with no ECO margin; core_clk WNS leaves aside the head lockup latch at 0.000 (r14)
final1,2026-12-20,9445e8a,whole sign-off final1-whole,0.147,0.000,1.815,0.108,,0,1174448,56098,54.1,SIGNOFF PASS (30 checks) on the final revision in the base outline and pins (frozen pins pin_order outline unchanged); ITP delta error 0.92 units over 8 ITPs; power 39.13 mW; IR 0.061%; last transmit stage +2.778 ns (r15)
rel1,2026-12-20,d4bb609,make signoff from a clean clone,0.184,0.000,3.244,0.108,,0,1136883,53510,52.4,"release run: 9 of 9 steps passed in 48 min; SIGNOFF PASS on base (30 checks) and final (31 checks; final core_clk +0.147 ns, 56098 cells, 54.1%); mutants 27 of 30 and 20 of 20 on both; figures as base9 and final1 (r17)"
rel2,2026-12-20,22b7378,make signoff from a clean clone,,,,0.105,,,1142900,,,stopped after the base steps: record failed (power 37.46 mW against 36.69 recorded) and the clock report found u_buf_f2u bank 1's read clock 3 ps behind its capture registers; the first version of the held free was not released (r18; made again in r23)
rel10,2026-12-20,058aad2,finish and GDS (release 1.0 rebuilt),,,,,,,,,,"release 1.0 rebuilt for the frozen reference signoff/frozen/prx_v1.0.def; clock report: SRAM leads 0.009 to 0.170 ns base, 0.020 to 0.172 ns final; shift recovery from pcs_rst_n in the flow's timing +3.547 ns base, +1.711 ns final (r19, r20)"
eco1,2026-12-20,2f29f4d,finish (clock report),,,,,,,,,,"ECO timing SRAM clocks on its own routing, in rounds, on release 1.0's route stage: every lead 0.036 to 0.172 ns in both revisions; the base's u2f bank 1 from 0.009 to 0.040 ns, the final's u2f header queue from 0.020 to 0.078 ns; the final needed two rounds (r19)"
probe-slot,2026-12-20,2f29f4d,finish (clock report),,,,,,,,,,"probe with the packet buffer of fdd5659 on the base: the old ECO left two SRAM clocks lagging (-0.012 and -0.011 ns), the new one every lead 0.037 to 0.175 ns (r19)"
tree1-base,2026-12-20,c95838d,sign-off timing flow-base-timing,0.051,0.000,2.954,0.102,,,1139777,53725,52.6,"pcs_rst_n tree and the ECO's SRAM clock rounds; 8 timing checks passed; shift recovery from pcs_rst_n +3.719 ns; SRAM clocks lead by 0.023 to 0.167 ns; frozen against release 1.0 passed; cells less fill by flow/cell_count.tcl (r19, r20)"
tree1-final,2026-12-20,c95838d,sign-off timing flow-final-timing,0.405,0.000,1.571,0.095,,,1168673,55584,53.9,"same flow on the final revision; 8 timing checks passed; shift recovery from pcs_rst_n +3.607 ns (+1.765 in final1); core_rst_n into the ITP timer's synchronizer +0.131 ns (+0.358 in final1) after the core_clk tree grew a level; SRAM clocks lead by 0.038 to 0.162 ns; frozen against release 1.0 passed (r19, r20)"
base11,2026-12-20,dca35d3,whole sign-off base11,0.284,0.000,2.880,0.092,,0,1152115,54913,53.1,"SIGNOFF FAIL: crossings (the link timers' step, not listed); floorplan check failed utilization 53.1% against 50 +- 3 (r24)"
final11,2026-12-20,5b3921b,whole sign-off final11,,,,0.105,,0,1181202,56519,54.5,SIGNOFF PASS (30 checks) with release 1.0's tree leaves; superseded by final13 once the leaves changed (r24)
area1,2026-12-20,681d3a1,finish (scratch),,,,,,,1151295,,53.1,trial: repair_timing -recover_power after the tree's setup repair; 800 um2 saved; not kept (r24)
area2,2026-12-20,681d3a1,finish (scratch),,,,,,,1150983,,53.1,"trial: hold margin 0.07 ns; 1,100 um2 saved, hold buffers grew; not kept (r24)"
area3,2026-12-20,681d3a1,finish and sign-off timing area3-timing,0.099,0.000,3.012,0.105,,,1140207,,52.6,trial: tree leaves sg13g2_buf_2 up to 100 um and sg13g2_buf_4 beyond; kept (r24)
base12,2026-12-20,681d3a1,whole sign-off base12,0.099,0.000,3.012,0.105,,0,1140207,55009,52.6,SIGNOFF PASS (30 checks); power 37.46 mW; IR 0.075%; shift recovery +4.548 ns; SRAM clocks lead by 0.057 to 0.161 ns; mutants 27 of 30 and 20 of 20 (r24)
final12,2026-12-20,d3d850d,whole sign-off final12,,,,0.105,,0,,,54.0,"SIGNOFF FAIL: electrical, an SRAM clock pin's slew 0.644 ns (limit 0.595) behind a weak ECO cell at a high net's driver (r24)"
final13,2026-12-20,fe01eaa,whole sign-off final13,0.392,0.000,1.683,0.098,,0,1170901,56417,54.0,SIGNOFF PASS (30 checks) in release 1.0's pins and outline; ITP delta error 0.92 units over 8 ITPs; power 38.70 mW; IR 0.050%; shift recovery +3.789 ns; last transmit stage +2.894 ns (r24)
rel11,2026-12-20,ec31a17,make signoff from a clean clone,0.099,0.000,3.012,0.105,,0,1140207,55009,52.6,"release run of 1.1: 9 of 9 steps passed in 42 min after the clone's builds (12.5 min); SIGNOFF PASS on base (30 checks) and final (30 checks; final core_clk +0.392 ns, 56417 cells, 54.0%); record passed; mutants 27 of 30 and 20 of 20 on both (r25)"
spares1,2026-12-20,dbd2024,finish and sign-off groups spares-1,0.133,0.000,2.964,0.100,,,1153677,55433,53.2,"release 1.1's base with 112 spare clusters (1,344 cells, 19,305 um2, 0.89 points); 52.3% and 54,089 cells without spares; placement, structure, equiv, routing, antenna, electrical and slack pass; floorplan check FAIL on utilization alone (53.2% over 53); chains 1,332 to 1,333; LVS passes (spares-1-lvs); scan shift, four-state start-up, clock report and ci-flow pass (r26)"
final-spares1,2026-12-20,dbd2024,finish and sign-off groups final-spares-1,0.002,0.000,2.014,0.091,,,1198533,59210,55.3,"final revision with the same 112 spare clusters at the same places; 54.4% without spares; placement, structure, equiv, routing, antenna, electrical and slack pass; floorplan check, scan shift, four-state start-up and clock report pass; core_clk worst on the frame CRC path into u_fib_tx.u_fifo (r26)"
area4,2026-12-20,458520a,placement (scratch),,,,,,,1072212,50404,49.4,"trial: timing-driven placement with -keep_resize_below_overflow 0; synthesis's buffers stay and the placement is 3,500 um2 larger; not kept (r27)"
area5,2026-12-20,458520a,clock tree (scratch),,,,,,,1117346,52653,51.5,"trial: clock tree leaves may be sg13g2_buf_2; 2,200 um2 less at the clock tree stage (r27)"
area6,2026-12-20,458520a,clock tree (scratch),,,,,,,1115656,52483,51.4,"trial: sg13g2_buf_2 leaves and clusters up to 200 um; clock trees 49,294 against 54,082 um2; kept (r27)"
area7,2026-12-20,458520a,placement (scratch),,,,,,,1055631,49795,48.7,"trial: core_rst_n tree by name and sg13g2_buf_4 above the scan-enable leaves; recovery +1.09 ns at placement against +0.36 ns; sg13g2_buf_8 kept instead (r27)"
area8,2026-12-20,56735c3,finish,0.089,0.000,,,,,1136564,54841,52.4,"core_rst_n tree by name, sg13g2_buf_8 above the scan-enable leaves; the flow's recovery from core_rst_n +1.440 ns (r27)"
area9,2026-12-20,56735c3,finish (scratch),0.166,0.000,,,,,1128312,54054,52.0,"trial: area8 with the clock tree of area6; clock trees 46,374 um2 (r27)"
area10,2026-12-20,56735c3,placement (scratch),,,,,,,1057960,49856,48.8,"trial: -keep_resize_below_overflow 0.2 on area8's trees; the same area as area8 at placement; not kept (r27)"
area11,2026-12-20,56735c3,finish (scratch),0.299,0.000,,,,,1129560,54464,52.1,"trial: pcs_clk root delayed at the clock tree stage; the global routes undid the balance, shift-mode hold repair 177 cells for 156 ends (r27)"
area12,2026-12-20,9230907,finish and sign-off timing area-1,0.258,0.000,2.711,0.109,,,1125558,53774,51.9,"kept: area9 with the pcs_clk root delayed on the global routes (3 cells); recovery from core_rst_n +1.139 ns; slack, electrical and clocks passed; ci-flow passed (r27)"
area13,2026-12-20,9230907,clock tree (scratch),,,,,,,1104496,52450,50.9,"trial: clock slew aim 0.15 ns; clock trees 2,800 um2 smaller but core_clk skew 172 ps and pcs_clk 0.55 ns earlier; not kept (r27)"
area14,2026-12-20,9230907,finish (scratch),,,,,,,1124008,53913,51.8,"trial: no hold repair at the clock tree stage; 1,358 hold cells against 1,396, 1,500 um2 less, within the spread of runs; not kept (r27)"
area15,2026-12-20,9230907,placement (scratch),,,,,,,1063779,50210,49.0,"trial: every buffer taken out before the timing-driven placement, then -keep_resize_below_overflow 0; 5,800 um2 more than area8 at placement; not kept (r27)"
spares2,2026-12-20,83f0b09,finish and sign-off groups spares2-1,,,,,,,1181864,57330,54.5,"release 1.1's base with 122 spare clusters of the rounded-up lattice, each with a diode (1,586 cells, 21,693 um2, 1.00 points); 53.5% and 55,744 cells without spares; placement, structure, equiv, routing and antenna pass; electrical FAIL on one SRAM clock pin's slew (0.805 ns); floorplan check FAIL on utilization alone (53.0% placed, 54.5% finished); clock report FAIL (4 SRAM clocks outside); core_clk tree 3 levels deeper and 2,554 hold buffers; LVS passes (spares2-lvs); ci-flow fails on utilization alone (r26)"
scan0,2026-12-20,4443947,finish and sign-off timing scan-0,0.374,0.000,,0.100,,,1151122,55966,53.1,"base with spares and the area recovery merged; 2,039 hold cells (17,848 um2), 1,113 of them on scan inputs; 52.2% without spares; floorplan check FAIL on utilization (53.1% over 53); slack, electrical and clocks passed (r27)"
scan1,2026-12-20,2ea8bf1,finish (scratch),,,,,,,1140738,55047,52.6,"trial: the flow of 2ea8bf1 with scan_late_weight 5000 and scan_late_tolerance 0; 1,396 hold cells, 252 on scan inputs, 909 on data inputs (spread); scan wire 405.8 to 368.5 mm; utilization from the cell count; scan shift passed; not kept (r27)"
scan2,2026-12-20,2ea8bf1,finish and sign-off timing scan-1,0.168,0.000,,0.109,,,1142500,55213,52.7,"kept: chains ordered by the clock trees, lateness counted from -0.01 ns at 10,000 um a ns; 1,164 hold cells (9,188 um2), 262 on scan inputs; 51.8% without spares; floorplan check, scan shift, equivalence and early run passed; electrical FAIL (SRAM A_CLK slew 0.917 ns) and clock report FAIL on u_buf_u2f.g_bank[1], set by the ECO's SRAM clock step (r27)"
path1,2026-12-20,f0d58b6,finish and sign-off slack path-1,0.246,0.000,2.856,0.103,,,1158124,55520,53.4,"spares1 with the setup repairs on the global routes sizing up only; worst FIFO-row endpoint +0.133 to +0.246 ns (acked[0] to g_row[1].row_data[51]), other core_clk registers +0.438 ns; recovery of u_fib_tx.u_fifo.u_wr_reset +0.914 to +0.634 ns (unplanned core_rst_n branch); 52.5% without spares; slack group passes, nothing else run (r28)"
final-path1,2026-12-20,f0d58b6,finish and sign-off slack path-final-1,0.337,0.000,2.213,0.098,,,1199023,58007,55.3,"final-spares1 with the same change; worst FIFO-row endpoint +0.002 to +0.337 ns (state[1] to g_row[1].row_data[40]), other core_clk registers +0.496 ns; 54.4% without spares; slack group passes, nothing else run (r28)"
int0,2026-12-20,a7a3d93,finish,,,,,,,1151783,,53.1,"spare cells of the fifth review, area recovery; floorplan check fails utilization, 52.1% without spares; core_clk leaves: 905 sg13g2_buf_8 of 1,876 (r27)"
int0-leaf,2026-12-20,8b934ba,finish,,,,,,,1142976,,52.7,"int0 with sg13g2_buf_4 clock tree leaves; clock trees 52,870 to 49,339 um2, repair buffers 43,488 to 40,062 um2; 51.7% without spares (r27)"
sram0,2026-12-20,f16a005,eco (scratch),,,,,,,,,,"base of 8b934ba laid out again with the ECO's final SRAM clock judgement; 3 SRAM clocks outside on the route stage's wires, 0 after one round, leads 0.022 to 0.155 ns, pin slews 0.054 to 0.131 ns; capture registers spread up to 0.112 ns between branches of the gated subtrees (r29)"
sram1,2026-12-20,85911f1,finish and sign-off electrical and clocks sram-1,,,,,,,,,,"make VARIANT=base finish with only sg13g2_buf_8 and sg13g2_buf_4 beside a high net's driver; same choices and leads as sram0; clock report passed (leads 0.030 to 0.155 ns); electrical 19 of 19 and clocks 13 of 13 passed; nothing else run (r29)"
base13,2026-12-21,867f76b,whole sign-off base13,0.241,0.000,3.088,0.108,,0,1147416,55231,52.9,"SIGNOFF PASS (30 checks): release 1.2 base layers, 122 spare clusters (51.9% without them); power 37.56 mW; IR 0.082%; shift recovery +4.675 ns; core_rst_n recovery +1.355 ns; mutants 27 of 30 and 20 of 20; recorded (r31)"
final14,2026-12-21,867f76b,whole sign-off final14,0.413,0.000,1.261,0.105,,0,1192850,59410,55.0,"SIGNOFF PASS (30 checks): release 1.2 base layers of the final revision, the same spare places (54.0% without them); ITP delta error 0.92 units over 8 ITPs; power 39.85 mW; IR 0.052%; shift recovery +3.316 ns; recorded (r31)"
metal1,2026-12-20,4145854,sign-off metal-3 (frozen routing antenna),,,,,,0,,,,"trial of the metal ECO stage on test spares in the release 1.1 base: toy edit of four spares, 11 nets rerouted, Metal1 to Metal4 and Via1 to Via3 touched, 55,774 other nets unchanged; a moved spare fails base_layers (metal-4) (metal1)"
metal2,2026-12-20,c4e55b2,sign-off metal-5 (frozen routing antenna),,,,,,0,,,,"trial of the stage on the spare clusters of the spares layout (release 1.1 RTL): a NAND and two XORs of one cluster at most 114 um from their places, 10 nets rerouted (metal1)"
metal3,2026-12-21,9485a1a,sign-off metal-13 (19 checks),0.000,,,0.108,,0,1147400,,52.9,"base_delayed: Delayed bit in 37 spares of ten clusters on the 1.2 base layers of 867f76b, 85 nets rerouted, Metal1 to Metal5 and Via1 to Via4 touched; scan shift, four-state start-up, clock report and floorplan check pass (metal2)"
metal4,2026-12-21,9485a1a,sign-off metal-14 (19 checks),0.000,,,0.105,,0,1192900,,55.0,"final_delayed: Delayed bit in 10 spares of four clusters, 27 nets rerouted, Metal1 to Metal4 and Via1 to Via3 touched; scan shift, four-state start-up, clock report and floorplan check pass (metal2)"
base_delayed1,2026-12-21,0563712,whole sign-off base_delayed1,0.241,0.000,3.088,0.108,,0,1147416,55231,52.9,"SIGNOFF PASS (30 checks): the Delayed bit as a metal-only ECO on base13, 37 spares, 85 nets rerouted on Metal1 to Metal5, frozen base layers, pins, pin order, outline and TopVia1 to TopMetal2 unchanged; power 37.56 mW; mutants 27 of 30 and 20 of 20; recorded (r31)"
final_delayed1,2026-12-21,0563712,whole sign-off final_delayed1,0.413,0.000,1.261,0.105,,0,1192850,59410,55.0,"SIGNOFF PASS (30 checks): the Delayed bit as a metal-only ECO on final14, 10 spares, 27 nets rerouted on Metal1 to Metal4; ITP delta error 0.92 units over 8 ITPs; power 39.85 mW; recorded (r31)"
rel12a,2026-12-21,7b9f89f,make signoff from a clean clone,,,,,,,,,,"first attempt of release 1.2's run: build, run, checks and floorplan passed for base and base_delayed (SIGNOFF PASS, 30 checks each), then the machine's disk filled and run-final stopped with an I/O error; run again as rel12 (r32)"
rel12,2026-12-21,7b9f89f,make signoff from a clean clone,0.241,0.000,3.088,0.108,,0,1147416,55231,52.9,"release run of 1.2: 17 of 17 steps passed in 71 min after the clone's builds (23 min); SIGNOFF PASS on base, base_delayed, final and final_delayed (30 checks each); record passed on all four; final_delayed1's DEF rebuilt byte for byte (r32)"
13-base2,2026-12-21,1a783a6,ECO stage,,,,,,,,,,"first base layout of the merged RTL of items 1 to 17: the ECO's SRAM clock step failed with 4 SRAMs outside after 3 rounds, one climbing the tree on estimates (r34)"
13-base5,2026-12-21,1a783a6,ECO stage,,,,,,,,,,"own net first, bans on bare places, plan's window at the end: 1 SRAM outside (header queue -0.039 ns after a move estimated at 0.098) (r34)"
13-base7,2026-12-21,08eb6f6,sign-off base7 (whole),0.000,,,0.107,,0,1168301,,53.9,"routed misses banned: ECO passed, 5 SRAMs within the margin; whole sign-off passed 30 checks, failed record only (figures moved by the mends); utilization 53.9% fails the floorplan check (r34)"
13-final1,2026-12-21,08eb6f6,ECO stage,,,,,,,,,,"final revision: 2 to 3 SRAMs outside 0 to 0.2 ns after 3 and then 6 rounds; capture registers spread 0.17 ns by one early leaf (final1 to final4, r34)"
13-final5,2026-12-21,64f06a7,sign-off final5 (partial),,,,,,0,1194461,,55.1,"capture leaves balanced, dlygate4sd3 and chains: ECO passed, all SRAMs 0.02 to 0.18 ns; sign-off stopped after bench: slack failed on shift-mode removal into the ITP timer synchronizer, -0.042 ns fast (r34, r35)"
13-base8,2026-12-21,64f06a7,floorplan check and clock report,,,,,,,,,,"clock report failed u_buf_f2u.g_bank[1] at -0.000 ns that the ECO read as 0.000: 5 ps guard added (r34)"
13-base10,2026-12-21,d69bc23,whole sign-off 13-base10,0.355,0.000,2.429,0.105,,0,1176328,58069,54.2,"SIGNOFF PASS (30 checks, figures recorded): all 1.3 mends; power 37.29 mW; coverage 99.19/97.59; mutants 27 of 30 and 20 of 20; utilization 54.2% misses 50 +- 3 (pending); DEF rebuilt byte for byte at 55fab54 (r35)"
13-final6,2026-12-21,d69bc23,whole sign-off 13-final6,0.098,0.000,1.656,0.025,,0,1196836,59045,55.2,"SIGNOFF PASS (30 checks, figures recorded): all 1.3 mends in the final revision; hold 0.025 ns is removal of core_rst_n into the ITP timer synchronizer in shift mode, data paths +0.108; ITP delta error 0.76 units over 8 ITPs; power 40.22 mW; mutants 28 of 30 and 20 of 20 (r35)"
rel13,2026-12-21,d4f950d,make signoff from a clean clone,0.355,0.000,2.429,0.105,,0,1176328,58069,54.2,"release run of 1.3 (tag v1.3): 8 of 9 steps passed in 52.5 min; SIGNOFF PASS on base and final (30 checks each, record passed against runs/signoff.csv); both DEFs byte for byte those of 13-base10 and 13-final6; floorplan-base failed on utilization 54.2%, which later commits report as open (r35)"
14-base1,2026-12-21,2b2f4c5,whole sign-off 14-base1,0.255,0.000,2.871,0.108,,0,1189611,59278,54.8,"SIGNOFF FAIL: bench, coverage, mutants and gatesim failed on fiber_errors with seed 1 (FIB_REPLAYS 7 against 5 rounds seen and 1 NAK), a frame cut by the part's link drop that the far unit never counted; bench mended, layout kept (r37)"
14-base2,2026-12-21,15410cc,whole sign-off 14-base2,0.255,0.000,2.871,0.108,,0,1189611,59278,54.8,"SIGNOFF PASS (30 checks, figures recorded): the three mends of release 1.4; out_rate 282.2; power 38.12 mW; coverage 99.20/97.55; mutants 28 of 30 and 20 of 20; utilization 54.8% misses 50 +- 3 (pending) (r37)"
14-final1,2026-12-21,15410cc,whole sign-off 14-final1,0.233,0.000,1.866,0.029,,0,1216492,60546,56.1,"SIGNOFF PASS (30 checks, figures recorded): the three mends in the final revision; hold 0.029 ns is removal of core_rst_n into the ITP timer synchronizer in shift mode, data paths +0.113; ITP delta error 0.92 units over 8 ITPs; power 40.15 mW; coverage 99.22/97.72; mutants 28 of 30 and 20 of 20 (r37)"
rel14,2026-12-21,56724e0,make signoff from a clean clone,0.255,0.000,2.871,0.108,,0,1189611,59278,54.8,"release run of 1.4 (tag v1.4): 9 of 9 steps passed in 52.0 min; SIGNOFF PASS on base and final (30 checks each, record passed against runs/signoff.csv); both DEFs byte for byte those of 14-base2 and 14-final1; floorplan-base passed with utilization open as signoff/pending lists (r37)"
15-base1,2026-12-21,97c30f4,whole sign-off 15-base1,0.186,0.000,2.500,0.104,,0,1185954,58736,54.7,"SIGNOFF FAIL: electrical, scan_in[4] met logic with no buffer (the placement's setup repair took out a buffer that global placement had put on the port); record, wire length 2.4% over release 1.4's (r39)"
15-base2,2026-12-21,a02733f,whole sign-off 15-base2,0.124,0.000,2.723,0.108,,0,1193830,59226,55.0,"SIGNOFF FAIL: antenna, scan_in[2] ratio 886 on Metal5 (the port nets made dont_touch at placement kept the antenna repair off); RTL of the first far-slot mend (r39)"
15-base3,2026-12-21,f5b30e9,whole sign-off 15-base3,0.040,0.000,1.612,0.104,,0,1198776,59826,55.3,"SIGNOFF PASS, but core_clk +0.040 ns on a frame CRC path that the ECO left at its 0.05 ns margin; the ECO now repairs to 0.15 ns (r39)"
15-base4,2026-12-21,11f0494,whole sign-off 15-base4,0.115,0.000,1.612,0.104,,0,1198794,59826,55.3,"SIGNOFF PASS (30 checks, figures recorded): the two proxy mends of release 1.5; coverage 99.21/97.57; mutants 28 of 30 and 20 of 20; bench 40 s; utilization 55.3% misses 50 +- 3 (pending) (r39)"
15-final1,2026-12-21,f5b30e9,whole sign-off 15-final1,,,,,,,,,,"stopped after its frozen check: its layout predated the ECO's margin of 0.15 ns (r39)"
15-final2,2026-12-21,11f0494,whole sign-off 15-final2,0.202,0.000,1.283,0.023,,0,1218680,60913,56.2,"SIGNOFF PASS (30 checks, figures recorded): the two proxy mends in the final revision; hold 0.023 ns is removal of core_rst_n into the ITP timer synchronizer in shift mode behind two ECO delay cells, data paths +0.112; ITP delta error 0.92 units over 8 ITPs; power 39.39 mW (r39)"
rel15,2026-12-22,019a4e2,make signoff from a clean clone,0.115,0.000,1.612,0.104,,0,1198794,59826,55.3,"release run of 1.5 (tag v1.5): 9 of 9 steps passed in 42.3 min; SIGNOFF PASS on base and final (30 checks each, record passed against runs/signoff.csv); both DEFs byte for byte those of 15-base4 and 15-final2; floorplan-base passed with utilization open as signoff/pending lists (r39)"
16-base1,2026-12-25,0e541ee,sign-off slack and electrical,0.228,0.000,1.862,0.113,,0,1311191,,60.5,"electrical FAIL: sg13g2_buf_1 max_cap32413 drove 368 fF of its 300 fF on a scan hop, placed by the ECO's repair on global routes and moved by legalization in the denser placement; slack passed; the first layout of the three mends of release 1.6 (r41)"
16-base2,2026-12-25,0e541ee,ECO stage stopped,,,,,,,,,,"a first version of the ECO's load repair, run after the SRAM clock rounds and not committed, fixed the load but moved the lead of u_buf_f2u.g_bank[1] to -0.002 ns, and the stage failed on it; the repair now runs ahead of the SRAM rounds (r41)"
16-base3,2026-12-25,25486e6,whole sign-off 16-base3,0.228,0.000,1.862,0.113,,0,1311192,68733,60.5,"SIGNOFF PASS (30 checks, figures recorded): the three proxy mends of release 1.6; worst core_clk path in the descriptor map's parser; coverage 99.15/97.64; mutants 28 of 30 and 20 of 20; bench 44 s; utilization open (r41)"
16-final1,2026-12-25,25486e6,whole sign-off 16-final1,0.161,0.000,1.902,0.096,,0,1325492,68832,61.1,"SIGNOFF PASS (30 checks, figures recorded): the three mends in the final revision; hold 0.096 ns is removal of core_rst_n into the ITP timer synchronizer in shift mode; ITP delta 0.92; bench 67 s; utilization open (r41)"
rel16,2026-12-26,f6a997a,make signoff from a clean clone,0.228,0.000,1.862,0.113,,0,1311192,68733,60.5,"release run of 1.6 (tag v1.6): 9 of 9 steps passed in 65 min; SIGNOFF PASS on base and final (30 checks each, record check passed); both DEFs identical to 16-base3 and 16-final1 (r41)"
