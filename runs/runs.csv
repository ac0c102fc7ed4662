run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
stock_tree,l1_bank,cts,,,,,,,"trial: stock tree builder; latency 345-353 ps at SS, gates 254 ps ahead of their flops"
first_route,l1_bank,route,-18.9,-23.5,-5.9,0,0,19737,"trial folder: hand-laid H-tree; global-route estimate after detailed routing; 6% of the die over 100%, worst 136%"
v1,l1_bank,finish,7.6,0.0,5.2,0,0,19475,"hand-laid H-tree; 10060 hold buffers (11.5% of cell area); sign-off: tree net names clash, 4 bare ports, FF hold -3 ps on 8 scan links"
early_inputs,l1_bank,cts,5.5,0.0,5.2,,,,"trial: input registers one tree level early; 1910 hold endpoints against 1029, dropped"
hold_cells,l1_bank,route,-100.8,-51771.0,6.9,0,0,,"trial: HB hold cells freed; boundary inputs miss setup at SS through chains of HB4, dropped"
leaf_chains_htree,l1_bank,route,-141.0,,-56.8,0,,,"trial: chains by leaf on the hand-laid H-tree; registers spread 249-456 ps at global route"
v2,l1_bank,finish,19.2,0.0,10.2,0,0,19202,"gate copies, tree builder, macros on the register tree, chains by leaf; not equivalent: some macro clocks fed from below a clock gate"
macros_ungated,l1_bank,route,-236.3,-1293.2,10.3,0,0,,"macros fed on the ungated tree; data macro address net left routing with 157 fF and 714 ps of wire"
v3,l1_bank,finish,16.5,0.0,10.4,0,0,19202,"long nets buffered at 150 um; hold buffers 5.9% of cell area, SLVT 12.1%, register latency 247-292 ps at SS; sign-off: clock slew 76 ps at TT on one pin, static drop 1.31%"
v4,l1_bank,finish,6.6,0.0,10.1,0,0,19266,"tree built for 50 ps of slew at SS; worst clock pin 53 ps at TT; hold buffers 5.9%, SLVT 10.2%, register latency 253-299 ps at SS"
place_no_guide,l1_bank,place,,,,,,,"trial: placer left to itself on earlier netlists; trial global route 6-8% of the area over capacity at the near channel mouths; tag read to tag write -30 to +20 ps"
place_mirrored_row,l1_bank,place,,,,,,,"trial: near data macro row mirrored about x; placed as well, lost 100-300 ps at a trial global route, dropped"
place_scan_en_timed,l1_bank,place,,,,,,,"trial: scan_en setup timed at 833 ps; up to 4.5 ns of TNS on scan-enable paths, setup cut"
place,l1_bank,place,78.3,0.0,-10.8,0,,18423,"50% guide over the near channels; ideal clock; hold before the tree; trial global route 3.0% over capacity, worst 119%, +49.6 ps before repair"
place_1,highworth_l1,place,-957.6,-695498,,,,,"64 um spine; stock place stage timed from the start, chains in slabs"
place_2,highworth_l1,place,-3122,-5919846,,,,,"fences for each column and the strips; legaliser moved cells up to 667 um, dropped"
place_3,highworth_l1,place,-230.0,-40496,,,,,"flops placed first, chains stitched, second placement; no timing in either"
place_4,highworth_l1,place,-166.5,-778,,,,,"second placement timed"
place_5,highworth_l1,place,-160.7,-469,,,,,"chain ends beside the scan ports; scan_in and scan_out misses gone"
place_6,highworth_l1,place,-194.3,-48454,,,,,"trial: fabric_ack registers locked beside fab_req_ready, dropped"
place_7a,highworth_l1,place,-225.1,-35782,,,,,"trial: run 6 at density 0.55"
place_7b,highworth_l1,place,-214.2,-68001,,,,,"trial: run 6 at density 0.45"
place_8,highworth_l1,place,-174.7,-738,,,,,"run 5 with 0.312 um M5 straps at 10.8 um; worst static drop 3.16% VDD on the 64 um floorplan"
place_9,highworth_l1,place,-160.4,-2092,,,,,"trial: run 8 routability-driven; trial global route 28% over capacity, up to 302%, dropped"
place_10,highworth_l1,place,-186.5,-3145,,42538,,,"run 8 with an 84 um spine; synthesis of 85049 cells; trial global route 21% over capacity, up to 202%"
place_11,highworth_l1,place,-221.6,-4333,18.3,5,,261577,"run 8 with a 100 um spine; 151 failing endpoints; trial global route 18% over capacity, up to 140%"
place_12,highworth_l1,place,-190.5,-59284,0.7,,,,"second reset synchroniser, registered fabric acknowledge, port registers held beside their pins"
place_13,highworth_l1,place,-226.2,-219892,-7.0,,,,"trial: fabric output register 40 um in, response data registers free, dropped"
place_14,highworth_l1,place,-187.7,-85944.6,0.7,,,262695,"run 12 again on the same inputs; place stage failed its setup check, no stamp; in the build folder"
place_15,highworth_l1,place,-783.5,-782835.9,-6.5,,,267789,"rst_n repeater chain, read select per slice, fabric relay; timed second placement drew the columns into the west strip (HPWL 4.13 to 11.13 m), dropped"
place_16,highworth_l1,place,,,,,,,"trial: run 15 without register spreading; same wire length, stopped before repair"
place_17,highworth_l1,place,-76.4,-2111.0,0.6,,,261967,"trial: second placement by wire length alone"
place_18,highworth_l1,place,32.4,0.0,0.6,,,262270,"trial: run 17 with clock gates timed at their flops' edge and reachable ends closed"
place_19,highworth_l1,place,,,,,,,"trial: run 18 with a timed second placement; HPWL 11.10 m again, stopped"
place_20,highworth_l1,place,42.7,0.0,-6.0,,,262700,"run 18 with a register for each fill beat at the port; replaced"
v5,l1_bank,finish,23.3,0.0,10.1,0,0,19207,"tag macros moved under a VSS and VDD strap pair; static drop 0.56% VDD and 0.57% VSS (was 1.31% and 1.16%); views timed on the extraction; hold buffers 5.7%, SLVT 11.2%"
place_21,highworth_l1,place,-12.7,-12.7,-5.9,,,262802,"run 20 with grant port copies per slice and short group register enables; one end (fab_req_ready to out_valid); in the build folder"
place_22,highworth_l1,place,38.8,0.0,-5.9,,,,"run 21 with a 5 um soft blockage at 30% along each bank pin edge"
place_23,highworth_l1,place,9.2,0.0,-6.0,,,262617,"run 22 with the band at 8 um and 20%; routed"
cts_20,highworth_l1,cts,-146.6,-16863.2,6.4,,,,"gate copies, bank H-tree, 10 delay buffers; 29233 hold buffers (8.33% of cell area), chains not yet by leaf"
cts_21,highworth_l1,cts,-82.1,-82.1,10.0,90,,265675,"chains stitched again by leaf: 12423 hold buffers (3.62%); trunks on M6-M7, global route 90 edges short"
cts_22,highworth_l1,cts,2.6,0.0,10.0,147,,,"trunks on M4-M7 for routing: global route 147 edges short (10 with M2-M7)"
cts_23,highworth_l1,cts,-0.9,-2.6,-0.8,23,,267166,"trunks on M2-M7 for routing; 24289 hold buffers (7.05%), SLVT 22.5%"
cts_23b,highworth_l1,cts,-1.4,-7.1,2.3,5,,,"placement 23 balanced with trunks priced on M2-M7: bank pins 396 ps, top registers 644 ps; route stopped before the detailed route"
place_24,highworth_l1,place,8.6,0.0,-6.0,,,263342,"run 23 with a 130 um spine, die 842.4 x 526.5 um; in the build folder"
cts_24,highworth_l1,cts,-0.7,-1.8,1.8,,,266603,"130 um spine; bank pins 427 ps, top registers 681 ps, over the 640 ps limit"
route_23,highworth_l1,route,-516.1,-1089453.8,-10.6,4,1235530,273562,"detailed route on the 100 um spine rested after its first pass: 590683 shorts, most on M2, M4 and M6 in the spine; 50878 hold buffers at global route"
route_24,highworth_l1,route,-123.8,-69437.5,-36.5,1,206603,,"130 um spine; detailed route stopped at 1500 s; 20803 hold buffers at global route; finish could not extract (45536 shorts)"
route_25,highworth_l1,route,-93.5,-41148.1,3.2,0,0,270229,"tree stage of run 24 with global routing cuts (0.5 on M2 to 0.15 on M7), crosstalk cures off and a full global route after the repairs; detailed route clean after 370 s (70685 after the first pass); 28598 hold buffers at global route"
finish_25,highworth_l1,finish,-93.5,-41148.1,3.2,,0,270229,"extraction clean; hold buffers 13.35% of cell area; 202 pins over the slew limit; GDS with all eight banks and views written"
eco_26,highworth_l1,eco,3.0,0.0,10.1,,0,267566,"ECO on the routed database of run 25: 32962 of 51200 hold buffers trimmed where both corners keep 25 ps of hold, 4 rounds of repair on extracted wires; 0 router violations, 0 wiring faults; 204 pins over the slew limit (bank outputs)"
finish_26,highworth_l1,finish,3.0,0.0,10.1,,0,267566,"hold +22.7 ps SS; 165377 cells, hold buffers 5.11% of cell area, SLVT 22.5%; GDS 809 s and views written"
eco_27,highworth_l1,eco,-84.7,-10403.7,10.1,,0,,"trial: BANK_CLOCK_LATENCY 321 (was 250) at the tree stage of placement 24; route -95.5 ps; ECO trim 46094 of 63739 hold buffers; worst paths top-internal, response buffer read select to east group; not kept"
eco_28,highworth_l1,eco,0.1,0.0,10.1,,0,267513,"ECO of run 26 on the same route (repeated exactly), plus the two reset bypass OA222 gates rebuilt as AO22 so that test_mode = 0 blocks rst_n; 0 router violations, 0 wiring faults; 204 pins over the slew limit; sign-off crossings 3/3 pass"
finish_28,highworth_l1,finish,0.1,0.0,10.1,,0,267513,"165297 cells, hold buffers 5.17% of cell area, SLVT 22.24%; GDS 493 s and views written; latest clock pin 770.1 ps, skew across 138.6 ps"
eco_30,highworth_l1,eco,0.1,0.0,4.3,,0,268001,"ECO of the same route (run 25) with sign-off margins: hold uncertainty 25 ps at the bank clock pins, setup margin 8 ps, 6 rounds; hold buffers that drive a port kept (32 outputs); 0 router violations, 0 wiring faults; 208 pins over limits"
finish_30,highworth_l1,finish,0.1,0.0,4.3,,0,268001,"170687 cells, hold buffers 6.51% of cell area, SLVT 21.7%"
eco_31,highworth_l1,eco,0.3,0.0,-4.5,,0,267985,"ECO of the same route (run 25) as run 30, plus the read data inputs timed 20 ps earlier for hold (1793 ports); hold figure with the margins in force, u_fill_buffer.beat_data[11]; 0 router violations"
finish_31,highworth_l1,finish,0.3,0.0,2.8,,0,267985,"170553 cells, hold buffers 6.54% of cell area, SLVT 21.57%; OpenSTA on an OpenRCX extraction with sign-off's cut resistances: hold +2.7 ps at FF, setup -2.2 ps at SS (8 endpoints)"
eco_32,highworth_l1,eco,0.7,0.0,-4.5,,0,,"trial: run 31 with ECO_REPAIR_ROUNDS 8; round 7 kept (+0.6 ps), round 8 undone; hold buffers 6.59%; not kept"
eco_33,highworth_l1,eco,0.1,0.0,-3.6,,0,,"trial: run 31 with the ECO's rounds told to buy slack on the worst paths once setup is met; setup met only in round 5 (+0.002 ps), round 6 undone, so no such round ran; hold buffers 6.52%; not kept"
eco_34,highworth_l1,eco,-3.0,,-4.5,,0,,"trial: run 31 with every round that gains kept and the narrow miss worked on at the end; rounds 5 and 6 undone, ends at -3.0 ps; hold buffers 6.49%; not kept"
eco_35,highworth_l1,eco,0.4,,-12.3,,0,,"trial: run 31 plus the slow buffers on setup paths under 8 ps sized up (149 to BUFx4f), from any startpoint; input paths from fab_fill_data sped up, hold -12.3 ps with the input margin in force; sign-off-like OpenSTA: setup -1.7 ps SS, hold +2.7 ps FF; the worst path read +8.9 ps in the flow, so its buffers were not touched; not kept"
eco_36,highworth_l1,eco,0.3,0.0,-4.5,,0,267992,"ECO of the same route (run 25) as run 31, plus the slow buffers on setup paths from the banks under 25 ps sized up (184 to BUFx4f_ASAP7_75t_SL); 0 router violations"
finish_36,highworth_l1,finish,0.3,0.0,2.8,,0,267992,"170553 cells, hold buffers 6.54% of cell area, SLVT 21.66%; OpenSTA on an OpenRCX extraction with sign-off's cut resistances: setup +1.6 ps at SS, hold +2.7 ps at FF"
v7_100,l1_bank,route,-214.9,-1387.1,9.8,,0,,"trial: repairs asked for 100 ps at the functional output pins (OUTPUT_MAX_SLEW); 104 nets repaired at placement; a 58 fF detoured net before a data macro's write data; not kept"
v7,l1_bank,finish,18.8,0.0,10.1,,0,,"trial: repairs asked for 200 ps at the functional output pins; slow view's worst output transition 104.9 ps (v5 318.3); skew 105.0 ps, data macro 4 73.2 ps ahead; not in the committed settings"
place_t1,highworth_l1,place,-19.7,,,,,,"trial on bank v7: fab_req_ready to u_fabric_port.out_valid through gates 240 um west of the pin; -40.1 ps after the tree; not kept"
eco_t2,highworth_l1,eco,-153.2,-53187.0,1.3,,0,268110,"trial on bank v7 with the gates ahead of fab_req_ready set beside its pin (PORT_INPUT_GROUPS): place +29.7, tree +0.2 (hold -8.2), route -161.8 (hold -37.5, 4 pins at limits); worst lane[1].u_east_group.out_valid to lane[1].u_response_port.u_response, capture clocked 112 ps before launch (run 36: 102.7 ps, met with BUFx12f repeaters), here a BUFx2 chain on the long wire; not kept"
eco_t3,highworth_l1,eco,-84.2,,1.2,,0,,"trial: ECO of trial 2's route with ECO_LATE_BUFFERS {25 40 BUFx4f_ASAP7_75t_SL {BUFx2_* BUFx3_*} *[./]*}: 2617 buffers sized up; worst fab_fill_data[29] to u_fill_buffer.beat_data[29] through two BUFx2_ASAP7_75t_R; not kept"
eco_t4,highworth_l1,eco,-66.1,,1.0,,0,,"trial: as trial 3 from any startpoint: 2641 buffers sized up at the step's 1000 endpoints; not kept"
route_t5,highworth_l1,route,-163.8,,-24.9,,0,,"trial on bank v7 with PORT_INPUT_GROUPS, trial 4's late buffer step and BUFx2_*/BUFx3_* barred at the top: place +58.3, tree -4.6 (hold -6.7); ECO stopped at the reset bypass step on a gate that synthesis mapped differently; not kept"
v9_062,l1_bank,route,-71.2,-569.2,9.7,,25,,"mended tag pipeline (29953 cells) at density 0.62 with the committed v5 settings: 8% of the die over capacity after the repairs, up to 136% at (112.9 176.7); 25 markers after 5 rounds; not kept"
v9_reroute,l1_bank,route,,,,,,,"trial: density 0.62 with every net routed again after the repairs; 74 markers in the twelfth iteration, stopped"
v9,l1_bank,finish,2.8,0.0,10.2,,0,19247,"density 0.58 and every net routed again after the repairs; sign-off setup +8.6 ps SS, hold +4.9 ps FF; flat -0.5 ps at fab_data[170]; skew 118.8 ps, data macro 2 82.8 ps early; hold buffers 5.21%, SLVT 13.73%"
place_37,highworth_l1,place,38.1,,,,,,"committed flow on bank v9"
cts_37,highworth_l1,cts,-25.3,,0.8,,,,"fab_req_ready to the fabric port's skid register"
route_37,highworth_l1,route,-187.7,-95298.5,9.8,,0,,"response buffer entries to the east groups over weak repair cells on long wires"
eco_37,highworth_l1,eco,-108.0,,0.7,,0,,"rounds stall at -150.7 ps; ends within reach to -108.0 ps; 1075 endpoints"
finish_37,highworth_l1,finish,-108.0,,6.6,,0,268198,"171801 cells, hold buffers 7.30%, SLVT 26.20%; latest clock pin 768.5 ps"
eco_37a,highworth_l1,eco,-98.8,,-10.0,,0,,"trial: ECO_LATE_BUFFERS {120 60 BUFx4f_ASAP7_75t_SL {BUFx2_* BUFx3_*} *}: 735 buffers sized up; hold broken; not kept"
eco_38e1,highworth_l1,eco,-72.4,,0.7,,0,,"trial on run 37's route: one weak-driver pass (BUFx2 to BUFx4f over 40 ps to BUFx6f, INVx1 to INVx3 to INVx6); 153 endpoints"
eco_38e2,highworth_l1,eco,-21.7,-673.2,1.8,,0,,"trial on run 37's route: two passes, the second over 30 ps to BUFx12f and INVx11"
eco_38e3,highworth_l1,eco,-16.5,-385.5,2.4,,0,,"trial on run 37's route: three passes, the third with BUFx5 to BUFx10 and INVx8; hold buffers 6.64%"
eco_38,highworth_l1,eco,-16.5,-385.5,2.4,,0,,"committed flow on run 37's route with ECO_WEAK_DRIVERS; repeats trial E3; 78 endpoints"
finish_38,highworth_l1,finish,-16.5,,6.8,,0,268511,"hold buffers 6.64%, SLVT 26.77%; latest clock pin 759.4 ps, skew 118.7 ps in each bank and 131.7 ps across"
eco_39,highworth_l1,eco,-16.5,-385.5,2.4,,0,,"run 38 with a buffer at each output port that a gate drives: rsp0_valid and rsp1_valid"
finish_39,highworth_l1,finish,-16.5,,6.8,,0,,"committed flow; sign-off not run on it"
v5_rebuilt,l1_bank,finish,23.3,0.0,10.1,,0,19207,"bank v5 rebuilt by the committed flow on the frozen RTL (commit 9f52945); repeats v5: 38803 cells, SLVT 11.2%, hold buffers 5.67%"
run36_rebuilt,highworth_l1,finish,0.3,,2.8,,0,267992,"top run 36 rebuilt by the committed flow on bank v5: tree -0.7 ps, route -93.5 ps, ECO +0.3 ps and hold -4.5 ps with its margins; 170553 cells, SLVT 21.7%, hold buffers 6.54%"
eco_cone,l1_bank_eco,eco,-683.7,-102177.4,10.1,,9762,,"ECO trial: the new netlist's cone copied at each of 183 changed pins (816 cells added, 730 removed); the router gave up with 9762 markers in the control column"
eco_gated,l1_bank_eco,eco,-91.6,,10.1,,0,,"ECO trial: the completion gate ANDed into the target's terms (28 cells); routed clean, but the gate waits for install_candidate and hit_any, and the tag write data had 33 to 38 ps; not equivalent at one pin"
eco_tree,l1_bank_eco,route,16.7,,10.4,,0,,"ECO trial on bank v5's tree database, then the route stage: bank setup +16.7 ps, but its outputs moved and the top read -103.5 ps on run 36; not kept"
eco_choice_layout,l1_bank_eco,eco,2.5,,10.1,,0,,"ECO trial: 2:1 choices at the injection XORs' word inputs with values from the layout's own nets (267 cells); not equivalent at one pin"
eco_v5,l1_bank_eco,eco,1.9,,10.1,,0,19245,"kept: choices at 188 write-data pins with values from the probe's kept wires only (329 cells, 13 repair buffers); 0 wiring faults; final netlist proved equal to the patched RTL in 20 s"
finish_eco_v5,l1_bank_eco,finish,1.9,,10.1,,0,,"39145 cells, SLVT 11.4%, hold buffers 5.65%; flat setup +1.9 ps SS, hold +10.1 ps FF; skew 94.8 ps; scan 2 of 2, reset-x pass"
eco_36,highworth_l1_eco,eco,0.3,,2.8,,0,267992,"top run 36 with the banks of eco_v5: no sink of the top changes, so its layout stays; setup and hold as run 36"
eco_spacing,l1_bank_eco,eco,-1.2,,10.1,,0,,"ECO trial (ECO_NET_SPACING M2 0.036 M3 0.036 M4 0.048 M5 0.048): wider spacing on the 728 nets that the ECO routes; clock nets +22.4 fF against bank v5 (kept ECO +10.4 fF), register clock mean +0.308 ps (kept ECO +0.224 ps); not kept"
eco_keepout1,l1_bank_eco,eco,1.7,,10.1,,0,,"ECO trial (ECO_CLOCK_KEEPOUT clk clknet_*): the free track beside every clock wire blocked while routing, 28588 pieces; clock nets +0.4 fF, but clknet_2_1_0_clk +0.33 fF from nets two tracks away; register clock mean +0.198 ps; not kept"
eco_keepout2,l1_bank_eco,eco,-56.4,,1.9,,26,,"ECO trial (ECO_CLOCK_KEEPOUT clk clknet_*, ECO_CLOCK_KEEPOUT_TRACKS 2): two tracks beside every clock wire, 16322 pieces; the routed repairs end with markers; not kept"
eco_keepout2_trunk,l1_bank_eco,eco,-206.3,,4.7,,19,,"ECO trial (ECO_CLOCK_KEEPOUT clk clknet_[0-9]*, ECO_CLOCK_KEEPOUT_TRACKS 2): two tracks beside the trunk nets only, 8500 pieces; the routed repairs end with markers; not kept"
eco_trunk_3,l1_bank_eco,eco,0.6,,10.1,,0,,"ECO trial (ECO_CLOCK_KEEPOUT clknet_2_1_0_clk, ECO_CLOCK_KEEPOUT_TRACKS 3), blockages at the layer's spacing from the trunk: 36 pieces; the router moved the trunk itself (its non-default rule wants double spacing), clknet_2_1_0_clk 11.33 fF against 10.11 on bank v5; top flat -44.9 ps setup, -33.8 ps hold at SS; not kept"
eco_trunk_2,l1_bank_eco,eco,0.6,,10.1,,0,,"ECO trial (as eco_trunk_3 with 2 tracks, 22 pieces): trunk moved, 12.60 fF; top flat -46.3 ps setup, -35.3 ps hold at SS; not kept"
eco_ndr_trunk_2,l1_bank_eco,eco,0.8,,10.1,,0,,"ECO trial (blockages at the non-default rule's spacing; clknet_2_1_0_clk, 2 tracks, 22 pieces): trunk still moved, 11.20 fF; top flat -44.7 ps setup, -33.6 ps hold at SS; not kept"
eco_ndr_clknet_1,l1_bank_eco,eco,0.6,,10.1,,0,,"ECO trial (blockages at the non-default rule's spacing; clk clknet_*, 1 track, 28407 pieces): trunk wires unchanged, clock nets +0.08 fF against bank v5, register clock mean +0.064 ps; top flat -42.6 ps setup, -31.6 ps hold at SS, -60.6 ps hold at FF; not kept"
eco_ndr_clock_1,l1_bank_eco,eco,1.1,,10.1,,0,,"ECO trial (blockages at the non-default rule's spacing; every net of type CLOCK, gated branches too, 1 track, 59434 pieces): clock nets +0.27 fF, register clock mean +0.051 ps, reference register of the top's port budgets +0.072 ps; top flat -42.6 ps setup, -31.6 ps hold at SS, -60.6 ps hold at FF; best of the trials, not kept (its adoption redoes both levels' sign-off)"
eco_ndr_clock_2,l1_bank_eco,eco,-6.9,,,,20,,"ECO trial (as eco_ndr_clock_1 with 2 tracks, 35525 pieces): the routed repairs end with 20 markers; not kept"
eco_ndr_wide_trunk,l1_bank_eco,eco,-206.9,,6.6,,63,,"ECO trial (every CLOCK net 1 track, and 2 tracks beside clknet_0_clk clknet_1_* clknet_2_* with ECO_CLOCK_KEEPOUT_WIDE, 1424 + 59737 pieces): -206.9 ps setup after the ECO's route, and 63 markers still open in the router's tenth round of repair; stopped as not converging; not kept"
eco_hold_wires_1,l1_bank_eco,eco,0.6,,10.1,,0,,"ECO trial (as eco_ndr_clock_1, and every net that keeps its wires held as special in the first route, 38119 nets, those within 1 um of a new cell free; flow/trials/eco_hold_wires.patch): 1096 nets with unchanged pins moved, against 992; top flat -43.1 ps setup, -32.1 ps hold at SS, -61.2 ps hold at FF; not kept"
