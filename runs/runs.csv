run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,die_um2,record,change
place-bank-1,icache_bank,placed,94.1,0,,,,27030.6,place-bank.rst,first outline 176.256 x 153.36 um with 21 um channels
place-bank-2,icache_bank,placed,76.7,0,-5.3,21766,,27792.0,place-bank.rst,height 157.68 um from the placed cell area
place-bank-3,icache_bank,placed,77.5,0,-5.7,1454,,28745.7,place-bank.rst,channels 24 um
place-bank-4,icache_bank,placed,86.5,0,-3.5,17,,29358.8,place-bank.rst,channels 26 um
place-bank-5,icache_bank,placed,103.1,0,-5.5,2335,,27750.1,place-bank.rst,26 um channels at 149.04 um for 54%
place-bank-6,icache_bank,placed,82.0,0,-11.5,19,,27750.1,place-bank.rst,second netlist
place-bank-7,icache_bank,placed,80.2,0,-11.2,44,,27750.1,place-bank.rst,chains start next to their ports
place-bank-8,icache_bank,placed,77.2,0,-11.4,77,,27750.1,place-bank.rst,legalization without improvement
place-bank-9,icache_bank,placed,76.8,0,-7.1,38,,27750.1,place-bank.rst,placer and repair on OpenROAD options only
place-bank-10,icache_bank,placed,66.4,0,-5.7,216,,27750.1,place-bank.rst,rows short of the north and south edges; data macros 2.16 um lower
place-bank-11,icache_bank,placed,57.1,0,-10.0,20,,27750.1,place-bank.rst,north macros at the die edge again
place-top-1,icache,placed,-875.3,-22863.4,-6.7,,,282876.8,place-top.rst,752 x 376 um with the router's bank model
place-top-2,icache,placed,40.9,0,-6.0,,,282876.8,place-top.rst,bank Liberty from OpenROAD
place-top-3,icache,placed,-5.8,-5.8,-5.8,554,,313432.4,place-top.rst,791.856 x 395.82 um for the 26 um bank
place-top-4,icache,placed,41.7,0,-5.8,587,,313432.4,place-top.rst,chains start next to their ports
place-top-5,icache,placed,13.5,0,-6.0,581,,313432.4,place-top.rst,spine M5 to M8 cuts at the wider pitch
place-top-6,icache,placed,63.8,0,-6.0,100,,313432.4,place-top.rst,legalization without improvement
place-top-7,icache,placed,25.7,0,-5.9,97,,313432.4,place-top.rst,placer and repair on OpenROAD options only
place-top-8,icache,placed,85.6,0,-5.8,516,,313432.4,place-top.rst,bank scan pins on the nearer side edge
place-top-9,icache,placed,108.0,0,-5.9,545,,313432.4,place-top.rst,rows one row short of the north and south edges
place-top-10,icache,placed,121.4,0,-5.8,625,,313432.4,place-top.rst,bank with its north macros at the die edge
route-bank-1,icache_bank,cts,31.7,0,-249.4,,,27750.1,route-bank.rst,SRAM clock pins on the nearest register leaf nets
route-bank-2,icache_bank,global route failed,37.2,0,12.0,,,27750.1,route-bank.rst,SRAMs on buffers of their own at the leaves' depth; 3074 hold buffers
route-bank-3,icache_bank,routed,18.8,0,6.6,32,95,27750.1,route-bank.rst,SRAM buffers fed two levels above the leaves
route-bank-4,icache_bank,routed,29.8,0,-2.9,666,4,27750.1,route-bank.rst,pins clear of the M5 straps
signoff-bank-1,icache_bank,sign-off run failed,9.6,0,15.0,666,4,27750.1,signoff-bank.rst,first whole sign-off
route-bank-5,icache_bank,routed,47.4,0,4.1,650,0,27750.1,route-bank.rst,macro rows 0.144 um apart; port buffers; timing-only repair on global routes
signoff-bank-2,icache_bank,sign-off run failed,68.0,0,5.4,650,0,27750.1,signoff-bank.rst,second whole sign-off
route-bank-6,icache_bank,routed,27.2,0,9.6,677,0,27750.1,route-bank.rst,slew and load repaired on the bank's global routes
signoff-bank-3,icache_bank,partial sign-off run,61.9,0,8.3,677,0,27750.1,signoff-bank.rst,timing and layout checks only; IR drop 0.705%
route-top-1,icache,global route,-339.3,-4761.1,11.8,609,,313432.4,route-top.rst,first route; ctrl_clk registers 600 ps ahead of clk
route-top-2,icache,global route,-155.0,-14875.9,11.8,,,313432.4,route-top.rst,ctrl_clk delayed to the mean arrival of clk; repair_design on global routes added 14274 buffers
route-top-3,icache,routed,82.2,0,-1.0,591,0,313432.4,route-top.rst,timing-only repair on global routes; port buffers
route-top-4,icache,routed,-4.6,-4.6,10.1,773,0,313432.4,route-top.rst,SLVT buffers barred at the top; routed bank views
signoff-top-1,icache,sign-off run failed,9.4,0,-12.3,773,1389,313432.4,signoff-top.rst,first whole sign-off; hold at FF on 66 input registers; M6.W.2 at the grid via stacks
route-top-5,icache,routed,-6.7,-6.7,27.6,697,0,313432.4,route-top.rst,hold margin 35 ps at the top
signoff-top-2,icache,partial sign-off run,-5.0,-5.0,-5.0,697,,313432.4,signoff-top.rst,timing checks only; hold margin 35 ps
route-bank-7,icache_bank,routed,2.8,0,10.1,306,0,27750.1,route-bank.rst,tag macros centred under M5 strap pairs; scan_en repaired after the tree
signoff-bank-4,icache_bank,sign-off run failed,16.7,0,7.9,306,0,27750.1,signoff-bank.rst,whole run with --record; all checks pass but the record row of the pending list
route-top-6,icache,routed,11.2,0,24.8,562,0,313432.4,route-top.rst,bank of route-bank-7; grid stacks of six rows; timing ECO; figures on OpenROAD's extraction
signoff-top-2b,icache,partial sign-off run,-10.9,-10.9,24.8,562,,313432.4,signoff-top.rst,slack and electrical only; timing ECO on the router's own extraction
signoff-top-3,icache,sign-off run failed,14.1,0,24.8,562,0,313432.4,signoff-top.rst,whole run with --record; all checks pass but IR drop (VDD 4.83% and VSS 5.02%)
signoff-top-4a,icache,partial sign-off run,,,,,,313432.4,signoff-top.rst,power and IR only; M8 0.6 um every 10.8 um; VDD drop 3.69%
signoff-top-4,icache,sign-off run stopped,,,,,,313432.4,signoff-top.rst,whole run on the 10.8 um grid; stopped after run 4a
signoff-top-4b,icache,partial sign-off run,,,,,,313432.4,signoff-top.rst,power and IR only; M8 0.6 um every 5.4 um; VDD drop 2.59%
route-top-7,icache,routed,15.3,0,29.2,,0,313432.4,route-top.rst,M8 0.6 um every 2.7 um; ctrl_clk chain pins west; figures on OpenROAD's extraction
signoff-top-5,icache,partial sign-off run,,,,,,313432.4,signoff-top.rst,route-top-7; power and IR passed (VDD 1.54% and VSS 2.21%); timing and layout checks in icache_check3
route-top-8,icache,routed,18.6,0,30.0,,0,313432.4,route-top.rst,stacks of seven rows; ECO setup margin 20 ps; figures on OpenROAD's extraction
signoff-bank-5,icache_bank,signed off,16.7,0,7.9,306,0,27750.1,signoff-bank.rst,whole run; SIGNOFF PASS
signoff-bank-6,icache_bank,signed off,16.7,0,7.9,306,0,27750.1,signoff-bank.rst,whole run on the testbench with the victims run; SIGNOFF PASS
route-top-9,icache,routed,25.4,0,30.3,,0,313432.4,route-top.rst,bank views and final reports on OpenROAD's extraction; 5760 hold buffers; figures on OpenROAD's extraction
signoff-top-6,icache,whole sign-off run stopped in DRC,4.5,0,22.9,,,313432.4,signoff-top.rst,route-top-9; every finished check passed (IR VDD 1.54% VSS 2.22%; LVS; routing); no verdict
route-top-10,icache,routed,26.5,0,15.7,,0,313432.4,route-top.rst,hold margin 15 ps at the tree and global route; 4725 hold buffers; figures on OpenROAD's extraction
signoff-top-7,icache,partial sign-off run,22.3,0,15.7,,,313432.4,signoff-top.rst,route-top-10; slack only
signoff-full-1,icache_bank,signed off,16.7,0,7.9,,0,27750.1,signoff-full-1.rst,make signoff from a clean checkout at 0df8457; SIGNOFF PASS (28 checks)
signoff-full-1,icache,signed off,22.3,0,15.7,,0,313432.4,signoff-full-1.rst,make signoff from a clean checkout at 0df8457; SIGNOFF PASS (29 checks); own checks pass (layout figures after the floorplan check's fix)
release-1.0,icache_bank,signed off (release),16.7,0,7.9,,0,27750.1,release-1.0.rst,make signoff --release from a clean checkout at 8840798; SIGNOFF PASS (29 checks); record check passes
release-1.0,icache,signed off (release),22.3,0,15.7,,0,313432.4,release-1.0.rst,make signoff --release from a clean checkout at 8840798; SIGNOFF PASS (30 checks); own checks pass; make handoff and make model-accuracy on the same build
release-1.0-views-a,icache,slack group only (diagnostic),-2.1,-2.1,15.7,,,313432.4,release-1.0.rst,release-1.0's build timed with the bank's hand-off views (late SS and TT; early FF) derated again by the top's SDC; not a sign-off
release-1.0-views-b,icache,slack group only (diagnostic),22.3,0,15.7,,,313432.4,release-1.0.rst,release-1.0's build timed with the bank's hand-off views (early SS and TT; late FF) derated again by the top's SDC; not a sign-off
bank-tree-1,icache_bank,routed,18.1,0,10.1,,0,27750.1,bank-tree.rst,clock tree built from a plan: four cells from the pin (trunk; gate or twin; taps; leaves) and an SRAM branch with channel-foot repeaters; 1167 hold buffers
bank-tree-1,icache_bank,slack group only,17.3,0,11.0,,,27750.1,bank-tree.rst,sign-off slack and electrical groups on the routed bank of bank-tree-1; both pass
route-top-11,icache,routed,29.2,0,16.0,,0,313432.4,route-top.rst,bank's nominal early view at FF from the clock tree on; 4500 hold buffers; figures on OpenROAD's extraction
signoff-top-8,icache,partial sign-off run,29.6,0,16.0,,,313432.4,route-top.rst,route-top-11; slack only (30 of 30 items); bank by its late views at SS and TT and its early view at FF
route-top-12,icache,routed,3.3,0,15.0,,0,313432.4,top-tree.rst,hand-built trunk to the bank pins (wide rule written as taper); builder for the top's registers; ctrl_clk copied from clk; top registers 532.1 ps SS; 3755 hold buffers
route-top-13,icache,routed,22.2,0,11.1,,0,313432.4,top-tree.rst,trunk at single width; delay cells balance the top to the banks; top registers 589.7 ps SS; ctrl_clk -25.9/-11.6/-3.3 ps; 3345 hold buffers; figures after the ECO
route-top-14,icache,routed,27.4,0,16.3,,0,313432.4,top-tree.rst,route-top-13 with the copied nets routed to their models' lengths; ctrl_clk +20.0/+30.4/+36.0 ps; dropped
route-top-16,icache,routed,134.2,0,16.6,,0,313432.4,top-tree.rst,bank-tree-1; the top's registers on nets of their own; top registers 547.1 ps SS; ctrl_clk -50.8/-39.2/-31.9 ps; 3405 hold buffers; flat setup +99.7 ps SS and hold +13.0 ps FF
route-top-17,icache,routed,104.9,0,17.4,,0,313432.4,top-tree.rst,route-top-16 with the bank's early view at FF and the copy's side loads at their distance; ctrl_clk -41.1/-31.5/-25.4 ps; 3466 hold buffers
route-top-18,icache,routed,87.1,0,17.4,,0,313432.4,top-tree.rst,route-top-17 with the copy's last shared stage repeated; top registers 545.3/389.6/299.7 ps; ctrl_clk +10.4/+6.6/+4.4 ps; 3537 hold buffers; flat setup +87.2 ps SS and hold +13.0 ps FF
signoff-bank-7,icache_bank,partial sign-off run,17.3,0,11.0,,,27750.1,top-tree.rst,bank-tree-1; slack (36 of 36) and clocks and electrical pass
signoff-bank-8,icache_bank,partial sign-off run,,,,,,27750.1,top-tree.rst,bank-tree-1; power only: 69.107 mW at the workload (e) against 69.097 in release-1.0; clock-tree cells 0.726 mW (0.669) and hold buffers 0.109 mW (0.167) by the power group's instance table
signoff-top-9,icache,partial sign-off run,87.2,0,17.4,,,313432.4,top-tree.rst,route-top-18 with bank-tree-1; slack (30 of 30) and clocks and electrical pass; ctrl_clk 11.8/7.3/4.8 ps after clk by the command's own figures
signoff-top-10,icache,partial sign-off run,,,,,,313432.4,top-tree.rst,route-top-18; power only: the top's own cells 11.429 mW (12.572 in release-1.0); block 564.3 mW (e) with eight banks of signoff-bank-8
signoff-full-2,icache_bank,signed off,17.3,0,11.0,,0,27750.1,signoff-full-2.rst,make signoff --record at b487cfa on the build of bank-tree-1; SIGNOFF PASS (28 checks); 1167 hold buffers
signoff-full-2,icache,signed off,87.2,0,17.4,,0,313432.4,signoff-full-2.rst,make signoff --record at b487cfa on the build of route-top-18; SIGNOFF PASS (29 checks); own checks flat timing and layout figures pass; 3537 hold buffers; 564.310 mW (e)
release-1.1,icache_bank,signed off (release),17.3,0,11.0,,0,27750.1,release-1.1.rst,make signoff --release from a clean checkout at da00016; SIGNOFF PASS (29 checks); record check passes; 1167 hold buffers
release-1.1,icache,signed off (release),87.2,0,17.4,,0,313432.4,release-1.1.rst,make signoff --release from a clean checkout at da00016; SIGNOFF PASS (30 checks); own checks flat timing and layout figures pass; 3537 hold buffers; 564.310 mW (e); make handoff and make model-accuracy on the same build
route-bank-8,icache_bank,routed,26.7,0,12.2,,0,27750.1,signoff-full-3.rst,the bank's F4 hit and miss cleared in its reset (103ee16); flow of release 1.1 unchanged; 14354 cells
route-top-19,icache,routed,88.6,0,17.2,,0,313432.4,signoff-full-3.rst,retry table and reservation (fcb56ba); 1822 scan flops on chains of 589/589/587 and 57; 20578 cells
route-top-20,icache,routed,69.9,0,17.1,,0,313432.4,signoff-full-3.rst,no reuse in the holding line's bank (ebbd75b); 21042 cells
signoff-bank-9,icache_bank,partial sign-off run,25.6,0,12.6,,,27750.1,signoff-full-3.rst,route-bank-8; slack (36 of 36) and electrical pass
signoff-top-11,icache,partial sign-off run,70.2,0,17.1,,,313432.4,signoff-full-3.rst,route-top-20 with route-bank-8; slack (30 of 30) and electrical pass
signoff-full-3,icache_bank,signed off,25.6,0,12.6,,0,27750.1,signoff-full-3.rst,make signoff --record from a clean checkout at 280b3ab; SIGNOFF PASS (27 checks; lock checked in the working copy); 1356 hold buffers
signoff-full-3,icache,signed off,70.2,0,17.1,,0,313432.4,signoff-full-3.rst,make signoff --record from a clean checkout at 280b3ab; SIGNOFF PASS (28 checks; lock checked in the working copy); own checks flat timing (+37.5 ps SS setup; +4.9 ps SS hold) and layout figures pass; 2974 hold buffers; 565.106 mW (e)
route-top-21,icache,routed,70.6,0,17.1,,0,313432.4,signoff-full-4.rst,sixteen-place retry table (cfa5d8c); 2298 clk scan flops on four chains of 575/575/575/573 and 57 on ctrl_clk; 23929 cells
signoff-top-12,icache,partial sign-off run,70.7,0,17.1,,,313432.4,signoff-full-4.rst,route-top-21 with route-bank-8; slack and electrical pass
signoff-full-4,icache_bank,signed off,25.6,0,12.6,,0,27750.1,signoff-full-4.rst,make signoff --record from a clean checkout at 69607fd; SIGNOFF PASS (27 checks; lock checked in the working copy); layout of route-bank-8 rebuilt byte for byte; 1356 hold buffers
signoff-full-4,icache,signed off,70.7,0,17.1,,0,313432.4,signoff-full-4.rst,make signoff --record from a clean checkout at 69607fd; SIGNOFF PASS (28 checks; lock checked in the working copy); own checks flat timing (+69.3 ps SS setup; +11.3 ps FF hold) and layout figures pass; 2931 hold buffers; 566.025 mW (e)
signoff-full-5,icache_bank,signed off,25.6,0,12.6,,0,27750.1,signoff-full-4.rst,make signoff (no --record) from a clean checkout at 3e7b3c7 on another build machine; SIGNOFF PASS (28 checks with the record check against signoff-full-4); handoff and model accuracy pass
signoff-full-5,icache,signed off,70.7,0,17.1,,0,313432.4,signoff-full-4.rst,make signoff (no --record) from a clean checkout at 3e7b3c7 on another build machine; SIGNOFF PASS (29 checks with the record check against signoff-full-4); own checks flat timing and layout figures pass; top picture byte for byte signoff-full-4's
