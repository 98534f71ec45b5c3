run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
iotlb_port_synth_01,iotlb_port,synthesis,,,,,,2891.6,21407,first RTL; 3835 flops; cells per unit in iotlb_port_synth_01.rst
iotlb_port_place_01,iotlb_port,placement,0.0091,0.0,,,,3021,20247,RTL of 2774 um2; worst setup slack at SS with ideal clocks; utilization 53.0% in 80.028 x 71.55 um; supply pins of placement cells open; early sign-off FAIL
iotlb_port_place_02,iotlb_port,placement,0.0208,0.0,,,,3278,22151,RTL of 3009 um2; utilization 63.1% in 76.356 x 68.04 um; early sign-off PARTIAL
iotlb_port_place_03,iotlb_port,placement,0.0189,0.0,,,,3251,21878,RTL of 2973 um2 and 22495 cells; utilization 57.5% in 79.596 x 71.01 um; clk_port slack 0.1547; early sign-off PARTIAL
bagot_iotlb_synth_01,bagot_iotlb,synthesis,,,,,,7594,65027,first compiling top RTL; 57788 cells without buffers; 8493 flops; partition as a placeholder Liberty view
bagot_iotlb_place_01,bagot_iotlb,placement,-1.1186,-3895.82,0.0357,,,10886,93650,placeholder partition views; detailed placement failed on the pass-through fences (DPL-0033); figures after resizing
bagot_iotlb_synth_02,bagot_iotlb,synthesis,,,,,,7766,61556,55340 cells without buffers; 9678 flops
bagot_iotlb_place_02,bagot_iotlb,placement,-1.0558,-2051.30,0.0354,135,,10086,76150,partition views from its placed database; utilization 51.5% in 444.42 x 222.21 um; early sign-off PARTIAL
bagot_iotlb_synth_03,bagot_iotlb,synthesis,,,,,,6662,48693,revised RTL; 44403 cells without buffers; 9992 flops
bagot_iotlb_place_03,bagot_iotlb,placement,-0.3319,-162.53,0.0445,159,,8442,58042,utilization 49.9% in 444.42 x 222.21 um; core then derived again as 435.24 x 217.62 um
bagot_iotlb_place_03_repair,bagot_iotlb,placement repair,-0.0173,-0.1837,0.0445,140,,8453,58062,repair_timing after placement; 44 endpoints fail; overflow on M2 over u_port3; early sign-off PARTIAL
bagot_iotlb_place_04_row_chains,bagot_iotlb,placement repair,-0.0055,-0.0746,0.0434,282,,8811,62033,core 435.24 x 217.62 um at 52.4%; 40 top scan chains in horizontal bands; 140 of the overflow on one APB net across u_port1
bagot_iotlb_place_04,bagot_iotlb,placement repair,-0.0058,-0.0178,0.0433,169,,8788,61168,core 435.24 x 217.62 um at 52.4%; 40 top scan chains in upright bands; all 104 chains flush; early sign-off PARTIAL
iotlb_port_route_01,iotlb_port,route,0.0128,0.0,0.0067,0,0,3587,25242,GDS; full sign-off FAIL on mutants (23/30) and record only; utilization 63.9%; IR 0.43%; hold buffers 4.84%
iotlb_port_mutants_01,iotlb_port,mutants,,,,,,,,partition draw 23/30 and 14/20 before the new micro-TLB rounds; 26/30 and 18/20 after; top unchanged at 29/30 and 20/20
bagot_iotlb_cts_01,bagot_iotlb,clock tree,-0.3076,-337.95,,,,,,first top trees; registers 689 ps mean at SS (placement estimate); 2624 setup and 7943 hold endpoints fail; repair off for the first pass
bagot_iotlb_route_01,bagot_iotlb,global route,,,,9,,,,first pass with repair off; global route stopped with 9 overflows (M4 7 and M6 2) after 30 extra iterations; netlist sign-off: gatesim 12 of 13 (final netlist missing)
bagot_iotlb_cts_02,bagot_iotlb,clock tree,-0.2608,-47.76,-0.0890,,,,,second trees: clk_core registers 556 ps and partitions 550 to 557 ps at SS (placement estimate); SRAMs tapped from their input registers' shared tree net; 3745 hold buffers (2.73%); setup repair off
bagot_iotlb_route_02,bagot_iotlb,detailed route (stopped),-0.2803,,-0.0879,0,8830,,,global route without overflow after 5 rounds (5% kept above M3); WNS and hold at global route; detailed route 37355 violations after round 1 and 8830 after round 2 (2 h 22 min with 12 threads); stopped in round 3 at the session's end
bagot_iotlb_route_03,bagot_iotlb,detailed route (stopped),,,,0,6455,,,same global-routed database as bagot_iotlb_route_02 with 12 threads beside other runs: round 1 37355 violations (76 min) and round 2 8830 (98 min) as before; stopped in round 3 at 80% with 6455 to free the cores for the new RTL
bagot_iotlb_mutants_02,bagot_iotlb,mutants,,,,,,,,allocation RTL: 28/30 and 19/20 with survivors 24 28 111; test dirty_fault_entries added; 29/30 and 19/20 after (survivors: link open one cycle early per port reset and an equivalent drain counter)
bagot_iotlb_place_05,bagot_iotlb,placement,-0.0025,,,,,8157.5,55464,allocation RTL; pass-through fences 160 sites; routability loop off; density 0.55; 3 threads; utilization 51.7%
bagot_iotlb_cts_03,bagot_iotlb,clock tree,-0.0133,-0.054,-0.0425,,,,,on place_05; setup repair on after the tree: 336 endpoints and -81.6 ps before repair; 3453 hold buffers (2.71%) at the 5% cap; registers 539.4 ps at SS (placement estimate); 3 threads
bagot_iotlb_route_04,bagot_iotlb,global route,-0.1760,,-0.0501,0,,,,on cts_03: no overflow after 13 extra rounds (20 min) at density 0.55; worst path bank 0 hit into the scoreboard page select (fixed in the RTL after this run)
bagot_iotlb_place_06,bagot_iotlb,placement,-0.0078,,,,,,,allocation RTL at density 0.45; 2 threads; utilization 51.8%
bagot_iotlb_cts_04,bagot_iotlb,clock tree,-0.0132,-0.053,-0.0681,,,,,on place_06 with 8 threads and a hold cap of 8%: 5587 hold buffers (4.25%); bank 0 SRAM taps lost their lead (to -79.8 ps) and the tap check that moved them up left two SRAMs 30 and 43 ps late; tap check dropped after this run
bagot_iotlb_route_05,bagot_iotlb,global route,-0.1149,,-0.0728,0,,,,on cts_04 (density 0.45): no overflow after 11 extra rounds (11.7 min with 8 threads); RTL before the registered page select
bagot_iotlb_cts_05,bagot_iotlb,clock tree,-0.0132,-0.059,-0.0667,,,,,registered page select on a placement at 0.45 with 4 threads: 554 setup endpoints before repair and 20 min of repair (800 passes at -62.5 ps); 5603 hold buffers (4.26%) at the 8% cap; SRAM leads 17.1 to 126.4 ps without the tap check
bagot_iotlb_route_06,bagot_iotlb,global route,-0.1440,,-0.0847,0,,,,on cts_05 (registered page select): no overflow after 10 min with 4 threads
bagot_iotlb_route_07,bagot_iotlb,detailed route and sign-off,-0.2232,-80.8,-0.1034,0,17777,9588.5,63895,route_06's database (RTL of 02c287b) routed with the router stopped after two rounds (49084 then 17777 violations; 2 h 39 min with 12 threads); GDS; sign-off: setup -223 ps at SS; hold -92 ps at FF and -103 ps in shift; 994 slew pins; LVS 502 shorts and 528 untapped n-wells; flat timing and clock report run and fail; hold buffers 4.42%; IR 1.40%
bagot_iotlb_place_07,bagot_iotlb,placement,0.0023,0.0,,,,8387.3,56699,staged crossbar input and fill unit (commit d837486); density 0.45; 8 threads; utilization 51.9%
bagot_iotlb_cts_06,bagot_iotlb,clock tree,-0.0131,-0.055,-0.0756,,,,,on place_07: 251 setup endpoints and 239 s of setup repair; 5632 hold buffers at the 8% cap (6174 endpoints); SRAM lead trim tried (27 buffers; four tag SRAMs ended 3 to 41 ps behind their registers) and taken out
bagot_iotlb_route_08,bagot_iotlb,global route,-0.3490,,-0.2344,0,,,,on cts_06: no overflow after 23 extra rounds (1259 mm); bank answer fan-out to the fault record, scoreboard and fill entries fails by 250 to 349 ps; a hold repair at global route was tried and stopped (25 buffers a minute)
iotlb_port_route_02,iotlb_port,detailed route and views,0.0128,0.0,,0,0,3614,,rebuilt from a clean build folder on a new machine by make port-route port-views with 6 threads: 8753 to 0 router violations in 5 rounds (47 min); worst setup +12.8 ps as in route_01; 1 h 35 min beside other runs
bagot_iotlb_place_08,bagot_iotlb,placement,0.0013,0.0,,,,8498.3,65796,bank outcome registers and crossbar bank bits (commit 9b686a3) on the rebuilt partition's routed views; make top-grt with 8 threads; utilization 51.7%
bagot_iotlb_cts_07,bagot_iotlb,clock tree,-0.0132,-0.0549,-0.0733,,,,,on place_08: 304 setup endpoints and 93 s of setup repair; 5421 hold buffers (4.18%) at the 8% cap with 5924 endpoints under the margin; pass-through leaves span 214 um
bagot_iotlb_route_09,bagot_iotlb,global route,-0.0147,,-0.0813,0,,9594.7,73666,on cts_07: 16 extra rounds (1194 mm); -97.3 ps before the new repair in the global-route hook and -14.7 ps after it (cluster outputs only); 809 hold endpoints at FF; utilization 52.9%
bagot_iotlb_cts_08,bagot_iotlb,clock tree,-0.0132,-0.0542,-0.0502,,,,,on place_08: 16 spread clock leaves split (pass-through leaves of 214 and 211 um); 9488 hold buffers (7.08%) at the new 14% cap with 5908 endpoints under the margin
bagot_iotlb_route_10,bagot_iotlb,global route,-0.0147,,-0.0582,0,,9896.1,77747,on cts_08: 16 extra rounds (1199 mm); -83.4 ps before repair and -14.7 ps after (cluster outputs only); hold at FF 98 endpoints (route_09: 809); worst register clock slew at TT 123 ps (227 ps); utilization 53.2%
bagot_iotlb_cts_09,bagot_iotlb,clock tree,-0.0132,-0.0542,0.0133,,,9371.4,,on place_08: scan chains ordered by clock arrival (1229 shifts into a later leaf to 0; links 61 to 102 mm) and SRAM clock chains; 3970 hold buffers (3.09%) below the cap with 2397 endpoints under the margin (cts_08: 9488 at the cap); worst register clock slew at TT 108 ps
iotlb_port_mutants_02,iotlb_port,mutants,,,,,,,,partition bench at its own ports as an extra bench: draw 26/30 and 17/20 before and 28/30 and 18/20 after; the top's bench alone gives 26/30 and 17/20 and binds at a release
bagot_iotlb_cts_10,bagot_iotlb,global route,-0.0132,-0.0542,0.0133,34,,9371.4,,cts_09's tree (scan chains in clock order at 5 ps steps) to global route with 4 threads: failed with congestion after 30 extra rounds (591 to 34 overflows) in the centre band east of the SRAMs; 1288 mm (route_10: 1199); SRAM pins 76 ps of clock slew at TT behind a BUFx2 trim that took 80 ps
bagot_iotlb_route_11,bagot_iotlb,detailed route,-0.0147,,-0.0582,0,20073,9896.1,77747,route_10's database with 11 threads: round 0 50628 violations in 70 min and round 1 20073 in 90 min; stopped in round 2; 10897 of the markers in six tiles (x 240-280 um y 80-140 um) around the fill unit's miss table east of the SRAMs
bagot_iotlb_place_09,bagot_iotlb,placement and global route,,,,202,,,,routability-driven global placement of the frozen netlist; global route without a tree: 596 then 202 overflows after 5 and 10 extra rounds in the SRAM bands (place_08: 167 then 3, none after 11); stopped and not taken
bagot_iotlb_cts_11,bagot_iotlb,clock tree,-0.0132,-0.0542,0.0138,,,9308.3,,on place_08: chains in clock order at 15 ps steps (links 61 to 85 mm; 258 shifts into a later leaf); SRAM lead trim ahead of the chain's last buffer (leads 37 to 76 ps); spread leaves cut into runs; pass-through input registers 40 ps ahead of the mean; 3067 hold buffers (2.40%) with every endpoint at the 15 ps margin
bagot_iotlb_route_12,bagot_iotlb,global route,-0.0147,,-0.0378,0,,,,on cts_11 with 6 threads: 17 extra rounds (1251 mm); setup at SS -14.7 ps on the cluster outputs; hold at FF 328 functional endpoints below 0 (worst -37.8 ps fill unit to crossbar); register clock slew at TT worst 111 ps (23 pins); SRAM clock pins 18 to 81 ps
bagot_iotlb_cts_12,bagot_iotlb,clock tree,-0.0132,-0.0542,0.0150,,,9597.2,,on cts_11's database in a scratch session: test-mode hold repair on the func constraints (hold_test_modes.tcl); 3963 more hold buffers (7030; 5.34%); shift and capture below 0 only on the 220 cluster outputs left out for func setup (-72.2 ps at FF; -66.3 ps at SS); func setup and hold unchanged
bagot_iotlb_route_13,bagot_iotlb,detailed route,,,,0,34616,,,route_12's database with the core grid's M5 straps every 5.4 um instead of 2.16 um and M4 kept 30% at global route: no overflow after 24 extra rounds (1273 mm); round 0 with 7 threads left 34616 violations in 85 min (route_11: 50628); M4 end-of-line keep-outs 4848 to 1794; stopped in round 1
bagot_iotlb_place_10,bagot_iotlb,placement,-0.0098,-0.0307,,,,8251.7,54910,frozen RTL with the M5 straps every 20 rows and placement density 0.38 (from 0.45); make top-place with 8 threads; utilization 51.8%; global route without a tree and with M4 kept 30%: 436 then 1 overflow after 5 and 10 extra rounds, none after 11 (1226 mm)
bagot_iotlb_cts_13,bagot_iotlb,clock tree,-0.0132,-0.0540,0.0141,,,9449.6,,on place_10 with 8 threads (make top-grt at 4d92d63): 3493 hold buffers (2.69%) with every endpoint at the 15 ps margin; scan links 79 mm before ordering and 105 mm after; 2 SRAM tap moves and 43 lead trim buffers; 40 min
bagot_iotlb_cts_14,bagot_iotlb,clock tree,-0.0132,-0.0540,0.0138,,,9721.9,,on place_10 with the test-mode hold repair wired into the tree stage (3 threads; scratch copy): 3735 more hold buffers for shift and capture (7228 in all; 5.42%); shift and capture 0 below 0 apart from the 220 cluster outputs left out; func hold worst +13.8 ps; 56 min
bagot_iotlb_place_11,bagot_iotlb,placement,,,,,,,,cell padding of one site on place_10: global placement diverged (GPL-0307); detailed placement alone failed on the fenced pass-through registers (DPL-0033) and with those at no padding moved cells 0.2 um on average and left the centre band's column at 437 um2 (from 442); not taken
iotlb_port_eco_01,iotlb_port,ECO after detailed route,0.0128,0.0,0.0101,,0,,,ECO on route_02's router output with 2 threads; clean database passed through byte for byte in 1.2 min; scratch SDC (95% periods; req_iova min input -28 ps) setup at SS -49.7 to -12.4 ps (158 to 44 endpoints) and hold at FF -7.5 to +5.4 ps; 28 cells inserted and 242 resized; 479 nets routed again; router 452/83/93/0; 59.5 min and 9.2 GB
bagot_iotlb_route_14,bagot_iotlb,detailed route,-0.1418,,-0.0113,0,7451,,,place_10 and cts_13 through make top-grt and make top-route (8 and 12 threads): global route 13 extra rounds (1345 mm) and hold repaired on its parasitics (328 to 5 functional endpoints at FF); setup at SS -141.8 ps on the banks' stage1_write (late leaf and an INVx1 on a long wire); router round 0 34649 in 61 min and round 1 7451 in 78 min; still routing
bagot_iotlb_route_15,bagot_iotlb,global route,-0.1535,,-0.1216,0,,,,cts_15 (equal to cts_14; 37 min at 8 threads) and make top-grt with the second setup pass (faa74cc): -78.2/+2.2 ps after the first incremental route and -153.5/-121.6 ps after the second; GRT-0273 on a clock root net; router killed in round 0 when the machine stopped; logs lost with the machine
iotlb_port_route_03,iotlb_port,detailed route and sign-off,0.0128,0.0,0.0067,0,0,3614,,rebuilt from an empty build folder on a new machine by make port-route port-views (6 threads) in 33.6 min; router 8753 to 0 in 5 rounds (17.6 min); SIGNOFF PASS under signoff 1.6d in 12.1 min
bagot_iotlb_cts_16,bagot_iotlb,clock tree,,,0.0138,,,9721.9,,make top-cts on the new machine (8 threads) in 26.3 min; every figure equal to cts_14; global route not started
bagot_iotlb_route_16,bagot_iotlb,detailed route,-0.1623,,-0.0470,0,4,,,empty build on a new machine; global route with clock cells held (1762c29) -107.6/-71.3 ps; router 34210 to 4 in 2 h 11 min at 14 threads (M4 spacing at the abutting tag SRAM stacks); figures are OpenRCX before the ECO; scratch full reroute of 5_1_grt.odb -68.0/-20.4 ps
bagot_iotlb_route_16_signoff,bagot_iotlb,sign-off without the ECO,-0.16228,,-0.073041,0,4,,,router database copied as 5_2_route.odb by hand; SIGNOFF FAIL (18 passed; equiv 401 registers and gatesim broken by the scan reorder fault; rtl; power and ir not run; drc passes its windows); hold share 5.66%; clk_core flops 214 ps apart at SS
bagot_iotlb_cts_17,bagot_iotlb,clock tree,,,0.0045,,,9709.9,,scratch tree stage with the scan order fix (placement of route_16); 250 repeaters removed; functional input pins with a changed driver 12 (pin swaps) against 83 in route_16; 7232 hold buffers 5.43%
bagot_iotlb_grt_17,bagot_iotlb,global route,-0.0563,,-0.0519,,,,,scratch: tree of cts_17 (scan order fix) and grt.tcl with the full route at the end; -257.2/-45.9 before repair, -68.0/-30.8 after the first incremental route; hold paths not read
bagot_iotlb_cts_18a,bagot_iotlb,global route (scratch),-0.1815,,-0.0229,,,,,tree of 0ca3e0a on route_18's placement then a plain global route; clk_core flops 501.2-652.2 ps and SRAMs 497.3-526.3 ps at SS on global-route parasitics; SRAM leads 26-42 ps at the tree stage; figures before repair
bagot_iotlb_cts_18b,bagot_iotlb,global route (scratch),-0.2824,,-0.0157,,,,,cts_18a with late gates moved up and relay buffers for far split runs (not committed); flops 499.3-646.3 ps; setup before repair 100 ps worse
iotlb_port_route_04,iotlb_port,sign-off,0.0128,,0.0067,0,0,,,RVT taps (TAP_CELL_NAME) for the top's well check; views byte-identical; SIGNOFF PASS 28 passed
bagot_iotlb_route_18,bagot_iotlb,global route; detailed route unfinished,-0.0353,,-0.0121,0,323,,,parted tag stacks (235bee7) and scan order fix; closing full route with 10 rounds allowing congestion (e8b21a3); GRT stage 67.6 min; router 36284/9137/7858/2036/1190/851/731/586/431/323 after rounds 0-9, stopped in round 10; 839 of 851 after round 5 at x 240-280 y 80-140 um
bagot_iotlb_spot_19a,bagot_iotlb,detailed route round 0 (scratch),,,,11,40480,,,route_18's global-route database routed again globally (10 rounds) and round 0 at 7 threads; baseline for C
bagot_iotlb_spot_19b,bagot_iotlb,global route (scratch),,,,,,,,M2-M3 0.35 and M4 0.40: overflow not cleared in 10 rounds and clock routing rules dropped (GRT-0273); rejected
bagot_iotlb_spot_19c,bagot_iotlb,detailed route round 0 (scratch),,,,,39152,,,a site of padding on every cell on route_18's placement; round 0 at 7 threads 3.3% below A
bagot_iotlb_spot_19d,bagot_iotlb,detailed route round 1 (scratch),,,,,11308,,,three sites of padding on the 1503 clock tree cells; rounds 0-1 at 14 threads 39199/11308 against route_18's 36284/9137; 6604 in the spot after round 1
bagot_iotlb_spot_19e,bagot_iotlb,detailed route round 1 (scratch),,,,,13181,,,two sites of padding on the 6834 compare cells (XOR2 XNOR2 OR4 AO22 AO221 OAI22) with clock cells held; rounds 0-1 at 14 threads 43144/13181; 8477 in the spot after round 1
bagot_iotlb_spot_19f,bagot_iotlb,detailed route round 1 (scratch),,,,,9137,,,route_18's global-route database routed by the router alone at 14 threads; repeats route_18 (36284/9137); 5004 in the spot after round 1
bagot_iotlb_spot_19g,bagot_iotlb,global placement (scratch),,,,,,,,route_20's placed input with GPL_ROUTABILITY_DRIVEN=1 and the layer adjustments set first; GPL-0089 target not reached; spot pins/um2 15.8 to 11.6 but HPWL 939394 to 1317511 um (+40%); later stages not run
bagot_iotlb_spot_19h,bagot_iotlb,detailed route round 1 (scratch),,,,,6766,,,tree builder's double-spacing rule taken off the 311 clock nets that carry it on route_18's global-route database; rounds 0-1 at 14 threads 30280/6766 against 36284/9137; 3022 in the spot after round 1 against 5004; taken into cts_post.tcl
bagot_iotlb_route_19,bagot_iotlb,global route (stopped),,,,,,,,tree of 0ca3e0a with CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1 (fence members unpadded after DPL-0011 on 288); first global route kept its overflow after 30 rounds and dropped a clock NDR (GRT-0273), as route_20 without padding did; stopped; padding taken out
bagot_iotlb_route_20,bagot_iotlb,global route (failed),-0.0142,,0.0050,,,,,committed flow with the tree of 0ca3e0a; 7153 hold buffers (5.34%); first global route kept its overflow after 30 rounds and dropped the NDR of clknet_0_u_fill.g_entry[1].page_clk (GRT-0273); 326 of 1502 clock nets carry the tree's double-spacing rule; repair -193.7 to -14.2 ps setup and hold +5.0 ps on the first routes; the incremental route after repair stopped the stage (GRT-0116) after 94 min; incremental routes now allow congestion
bagot_iotlb_route_21,bagot_iotlb,detailed route,-0.0757,,-0.0453,63,0,,,tree stage with the spacing rule off 326 clock nets (7bd9039) and incremental routes allowing overflow (f6b6d9f); first global route clear after 16 rounds; GRT stage 53.4 min (-129.1 then -14.7 ps after the repairs; closing route 63 edges over and -75.7/-45.3 ps); router 31939/6386/4745/216/30/4/0 after rounds 0-6 in 33.2 min at 14 threads (30.3 GB); figures are global route before the ECO
bagot_iotlb_route_21_signoff,bagot_iotlb,sign-off without the ECO,-0.17137,,-0.13146,0,0,9832.6,,router database copied as 5_2_route.odb by hand; SIGNOFF FAIL only on slack clocks electrical record and seven pending rows that no longer held (equiv rtl gatesim power lvs ir routing pass; 157.5 mW; IR 1.39% VDD); hold share 5.53%; flat func -171.4/-48.0 ps; clk_core flops 180.8 ps apart at SS
bagot_iotlb_route_21_eco,bagot_iotlb,ECO (scratch attempts),-0.7236,,-0.3253,0,0,,,RSZ-0074 on guides read back; placement estimates then GRT-0703; global router kept out of the repair: repair -11.6/+5.0 ps but rerouted clock nets left -723.6/-325.3 ps after extraction; with clock nets kept -807.7/-23.3 ps (signal nets rerouted at 60-80 fF; router 35121 after round 0); nets now compared by pin shapes
bagot_iotlb_route_21_eco8,bagot_iotlb,ECO (scratch attempt),,,,,,,,nets compared by pin shapes and only neighbours of new or reshaped cells rerouted: 3387 nets; router stopped in round 0 on DRT-1231 (u_fill.entry_waiting[181] SE); the retry never matches since the Tcl error holds only the code; change taken out
iotlb_port_route_05,iotlb_port,sign-off,0.0128,,0.0067,0,0,3587.1,25242,rebuilt from an empty build folder in 34 min; ECO found nothing to repair; SIGNOFF PASS 28 passed; hold share 4.84% and SLVT 0.1% on 6_final.odb (own checks now run there)
bagot_iotlb_route_22,bagot_iotlb,detailed route,-0.0628,,-0.0165,17,0,9860.3,,RTL with the APB and retry-counter fixes from an empty folder; tree stage 17.1 min with 8205 hold buffers (6.07%); GRT 51.3 min (-377.6 before repair; closing route 17 edges over); router 27916/4536/3201/90/18/18 then 1-2 for 16 rounds then 0 in 36.6 min at 14 threads (34.3 GB); figures are global route
bagot_iotlb_route_22_eco,bagot_iotlb,ECO (hold alone),-0.1222,,-0.0178,0,2193,,,before the ECO -122.2 ps setup (273) and -17.8 ps hold at FF (89); 147 cells and 1028 nets; DRT-1231 on u_xbar.context_vpn[479] SE read from the log and retried; router 9290/2528/2397/2199 then 2193 to round 64; router's database kept (FLW-1022)
bagot_iotlb_route_22_signoff,bagot_iotlb,sign-off,-0.13925,,-0.13142,0,0,9860.3,,router's database; SIGNOFF FAIL 24 passed; ir 1.535% VDD; levels (partition GDS written again after its sign-off; passes after the partition signed off again); open slack clocks (slew 119.0 ps TT) electrical (677 slew) record; port skew passes; shift setup passes with the committed constraints; flat func -218.5/-24.7 and test modes -141.6 ps hold; hold share 6.78%
bagot_iotlb_route_23_eco,bagot_iotlb,ECO (func and test-mode hold; full route),-0.1416,,0.0021,0,0,,,on route_22's router database at commit 7870b3a; own flow constraints read on the extracted parasitics (setup -139.0 before); 1077 hold buffers (test modes 484 endpoints from -35.4 to +10.0 ps); every net routed again from its guides 29130/4457/3237/62/7/3/2/2/0 in 39.0 min (32.1 GB); kept (FLW-1023)
bagot_iotlb_route_23_signoff,bagot_iotlb,sign-off,-0.14163,,-0.13134,0,0,9970.2,,SIGNOFF FAIL 24 passed; levels failed (partition signed off beside it) and passes after; open slack (hold inside met in every mode; cluster inputs from the ideal edge; 220 cluster outputs in test modes -101.9) clocks (slew 117.5 ps TT) electrical (659 slew) ir (1.538% VDD) record; flat func -211.1/-4.1 and test modes -112.0 SS/-92.4 FF (input ports); hold share 7.81%; scan flush 104 chains; hand-off passes
bagot_iotlb_route_24_first,bagot_iotlb,clock tree (stopped),,,,,,,,M5 phase from the macro channels at commit 56de6ca with rows 1.0 um from macros; pdn_check rail test found 9 rails beside macro top and bottom edges without a via stack; stopped for MACRO_ROWS_HALO_Y 1.2
bagot_iotlb_route_24_grt,bagot_iotlb,global route,-0.0252,,-0.0190,0,,,,M5 two straps per channel; rows 1.2 um from macro edges; return registers at the partition pins; tree stage -112.6 ps after repair; 7816 hold buffers
bagot_iotlb_route_24_eco,bagot_iotlb,ECO (func and test-mode hold; full route),-0.0769,,0.0047,0,0,,,before -67.0 ps SS / -30.9 ps FF hold; 357 cells; full route 0 violations; kept
bagot_iotlb_route_24_signoff,bagot_iotlb,sign-off,-0.076871,,-0.13187,0,0,9724.1,,SIGNOFF FAIL 25 passed; ir passes (VDD 1.385% VSS 1.242%; failed only on its stale pending row); flat func -76.9 SS and FF passes; worse: clk_core spread 216.3 ps; port skew 85.7 ps; clock slew 144.4 ps TT; shift hold -17.6 ps on 5 inputs; flat test modes -150.4/-117.0; hold share 6.55%
bagot_iotlb_route_25_grt,bagot_iotlb,global route,-0.0140,,-0.0010,0,,,,route_24's placed top with the tree of a11250f: three wide tree nets split; 11 split buffers; 16 gates moved up a level; west pass-through 526.2 to 556.8 ps at a mean of 581.2 ps; 8009 hold buffers (5.90%); tree stage setup after repair -113.15 ps
bagot_iotlb_route_25_eco,bagot_iotlb,ECO (func and test-mode hold; full route),-0.0685,,0.0022,0,0,,,router 25054/4164/2800/134/0 in 36.3 min (28.4 GB); before -77.8 ps SS (121) / -15.4 ps FF hold (152); 682 cells; full route 25089/4162/3025/134/19/1/1/0; 332 slew; kept
bagot_iotlb_route_25_eco2,bagot_iotlb,second ECO (changed nets routed),-0.0688,,0.0020,0,0,,,commit 8d334e8; 13 test-mode hold buffers; 26 nets changed and 98 routed; route 656/45/12/0; 348 slew and 1 capacitance; kept; flat func -68.8 SS; clk_core flops 511.6 to 687.9 ps; flat test modes -118.4 SS / -94.9 FF; hold share 6.87%
bagot_iotlb_route_25_signoff,bagot_iotlb,sign-off (not finished),,,,,,,,rtl item passed; stopped when the machine holding the databases was replaced; no other item read
iotlb_port_route_05_rebuild,iotlb_port,sign-off,0.012814,,0.006706,0,0,3587.1,25242,commit 4046045 from an empty build folder on a new machine (port to GDS in about 58 min at 6 threads beside other runs); SIGNOFF PASS 28 passed with the same figures as iotlb_port_route_05; hold share and SLVT share pass
bagot_iotlb_route_25_rebuild,bagot_iotlb,detailed route (stopped),-0.0140,,-0.0047,0,,,,commit 4046045 from an empty build folder on a new machine; tree stage and global route equal to route_25 (8009 hold buffers; -14.0/-4.7 ps); router round 0 25054 as route_25; tree stage 60 min and global route 35 min on this machine; stopped in round 1 at the end of the session
bagot_iotlb_route_25_rebuild2,bagot_iotlb,first ECO (stopped),-0.0140,,-0.0047,0,0,,,commit cb7ebe5 from an empty build folder on a new machine; tree stage (8009 hold buffers); global route and detailed route (25054/4164/2800/134/0) equal to route_25; tree stage 59 min; global route 35 min; detailed route 67 min at 14 threads; clock arrivals dumped on the estimate; the global route and the extraction (bagot_iotlb_route_26.rst); first ECO stopped for route_26
bagot_iotlb_route_26_grt,bagot_iotlb,global route (stopped),-0.0140,,-0.0071,0,,,,route_25's placed top; the wide-net split reads clock slew on global routes of the tree; four splits (route_25's three and clknet_4_12 with 24 loads at 122.9 ps); 8047 hold buffers (5.93%); on global routes of the finished tree the latest top register 723.7 ps against route_25's 734.2 and the 99th percentile 712.1 against 726.9 (late at SS with 5% derate); not detailed routed
