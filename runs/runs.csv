run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
study MX 84.24,vma_bank,global placement,133.2,0,-9.2,not run,not run,1117.5,chosen outline and orientation
study R0 84.24,vma_bank,global placement,123.1,0,-9.2,not run,not run,1116.2,
study MY 84.24,vma_bank,global placement,124.0,0,-9.0,not run,not run,1116.0,write pins on the far side
study R180 84.24,vma_bank,global placement,118.9,0,-9.2,not run,not run,1118.1,write pins on the far side
study MX 97.20,vma_bank,global placement,138.8,0,-9.4,not run,not run,1124.0,die 1.10:1
study MX 110.16,vma_bank,floorplan,,,,not run,not run,,inner-edge pins do not fit (PPL-0111)
bank,vma_bank,global placement,133.2,0,-9.2,not run,not run,1117.5,
bank,vma_bank,design repair,108.8,0,-6.1,not run,not run,1146.8,
bank,vma_bank,setup repair,108.8,0,-6.1,not run,not run,1146.8,no setup violation
bank,vma_bank,detailed placement,109.6,0,-6.5,0,not run,1146.8,ideal clocks
top,vma,global placement,30.9,0,-8.1,not run,not run,1785.0,
top,vma,design repair,30.9,0,1.0,not run,not run,1822.3,
top,vma,setup repair,30.9,0,1.0,not run,not run,1822.3,no setup violation
top,vma,detailed placement,30.9,0,1.9,0,not run,1822.3,ideal clocks; bank views from before the bank's clock tree
bank,vma_bank,chain stitched,110.3,0,-5.8,not run,not run,1146.8,one chain of 1625 flops
bank,vma_bank,clock tree and hold repair,56.2,0,6.0,not run,not run,1263.2,645 hold buffers
bank,vma_bank,global route,48.2,0,8.2,0,not run,1263.4,
bank,vma_bank,routed and filled,52.8,0,6.8,0,0,1263.4,router's own check
bank signoff,vma_bank,sign-off,53.4,0,6.8,0,0,1240.6,SIGNOFF PASS; drc_violations 0 (15384 stock markers)
bank tree 1,vma_bank,clock tree and hold repair,48.0,0,9.1,not run,not run,1288.5,SRAM clock behind the write-data gate; chain by location only; 992 hold buffers
bank tree 2,vma_bank,clock tree and hold repair,47.0,0,7.6,not run,not run,,SRAM on a BUFx8 copy of a free leaf at 254 ps (SS); 821 hold buffers
bank signoff 3,vma_bank,sign-off,53.4,0,6.8,0,0,1240.6,SIGNOFF PASS with record compared (28 passed)
top trial banks on clk,vma,clock tree,,,,not run,not run,,tree builder put banks and gates on a macro tree: 262 delay buffers and 2352 ps latency
top final views,vma,placement,22.3,0,-0.6,0,not run,1822.4,final bank views; ideal clocks
top final views,vma,chains stitched,9.1,0,-10.8,not run,not run,1824.3,8 chains of 359 to 362 top flops
top final views,vma,clock tree and repair,9.3,0,9.8,not run,not run,2065.4,own bank trunk; 1838 hold buffers
top final views,vma,global route,4.4,0,8.2,0,not run,2083.9,253 hold buffers
top final views,vma,detailed route,11.5,0,-42.9,0,0,2083.9,extracted; routed trunk 78 ps early against the banks
top final views,vma,ECO swaps,18.7,0,-16.1,0,0,2083.9,13 trunk buffers RVT and 459 tree buffers SLVT
top sign-off,vma,sign-off,-22.5,-22.5,-35.7,0,0,1909.9,SIGNOFF FAIL: slack electrical clocks equiv rtl gatesim ir levels record
top trunk nets renamed,vma,global route,4.4,0,8.2,0,not run,2083.9,build/topdev/c; tree nets no longer share their buffers' names
top trunk nets renamed,vma,detailed route,11.5,0,-12.9,0,0,2083.9,extracted without STA-1652; banks 448.6 ps against interface registers 456.5 ps; no swap
top route hold margin 30,vma,global route,5.1,0,14.1,0,not run,2461.0,build/topdev/hold; 5173 cells added by repair; RSZ-0064 at 14.1 ps
top route hold margin 30,vma,routed and filled,13.5,0,3.2,0,0,2461.0,extracted; no swap after the undo rule (gap 9.0 ps)
top route hold margin 30 sign-off,vma,sign-off,13.5,0,3.2,0,0,2287,SIGNOFF FAIL on stale pending rows for slack and levels; open: gatesim equiv rtl ir clocks electrical record
top third build,vma,global route,2.3,0,6.8,0,not run,2247.2,registers kept; chains bank first; RSZ-0064 at 6.8 ps with a 15 ps margin
top third build,vma,detailed route,20.5,0,4.4,0,0,2247.2,extracted; 12 trunk buffers to RVT; one delay cell for hold
top third build,vma,routed and filled,21.1,0,8.0,0,0,2247.2,every wire cleared and routed again after DRT-1231
top third build sign-off,vma,sign-off,21.1,0,-6.0,0,0,2073.3,SIGNOFF FAIL: hold at ing_* inputs; port skew; 1 slew pin; gatesim from one start; stale rows for equiv rtl ir
top fourth build,vma,global route,0.2,0,14.7,0,not run,2174.0,frozen bank; 598 hold buffers reach the 15 ps margin
top fourth build,vma,detailed route,22.2,0,3.8,0,0,2174.0,extracted; no swap; 7 delay cells judged at FF alone
top fourth build sign-off,vma,sign-off,22.3,0,5.1,0,0,2000.4,22 passed without drc mutants coverage; drc and coverage pass on their own; open: 2 slew pins
top fifth build,vma,global route,0.2,0,15.0,0,not run,2221.2,bank views derated for early clock-to-output; 522 return drivers to BUFx4f
top fifth build,vma,detailed route,25.8,0,2.3,0,0,2221.2,"extracted at FF alone; no swap; 1 delay cell; router's count 89 after the final route, all non-default rule spacing"
top fifth build sign-off,vma,sign-off,25.8,0,8.1,0,0,2047.3,full run; flat timing setup +25.8 ps hold +6.1 ps; own checks pass but the aspect
late kill ECO,vma_bank_eco,sign-off,46.6,0,4.8,0,0,1354.1,934 cells added (131 flops); pins outline placement kept; every signal wire rerouted
late kill ECO top,vma_eco,sign-off,25.8,0,8.1,0,0,2047.3,no delay cell needed; reserved-bit returns 29.4 ps of hold at FF
release 1.0 clean checkout,vma,sign-off,25.8,0,8.1,0,0,2047.3,make signoff from a clean checkout of 72affee in 124 min; all four levels SIGNOFF PASS with every figure as cached; --release passes at every level
ECO route trial A,vma_bank_eco,detailed route,not run,not run,not run,0,403 after pass 2,1354.1,frozen wires kept but 747 nets with M1 or M2 over a new cell; stopped on DRT-1231 at ep_release_q[1] D in pass 3
ECO route trial B,vma_bank_eco,detailed route,not run,not run,not run,0,408 after pass 2,1354.1,as A with M3 and a 36 nm halo (1188 nets cleared); stopped on DRT-1231 at ep_release_q[1] D in pass 3
ECO route trial D,vma_bank_eco,detailed route,not run,not run,not run,0,0,1354.1,as A and 2 nets ending on a pin at a global route cell boundary cleared; 0 violations after 7 passes in 545 s; 91 kept nets moved; rule adopted
ECO route trial E,vma_bank_eco,detailed route,not run,not run,not run,0,0,1354.1,as B and the 2 boundary nets cleared; 0 violations after 7 passes in 628 s; 62 kept nets moved
late kill ECO routed around frozen wires,vma_bank_eco,sign-off,44.3,0,3.9,0,0,1354.1,make bank-eco with the rule of trial D; 1841 nets rerouted against 5920; SIGNOFF PASS 29 passed
late kill ECO top on the new bank,vma_eco,sign-off,25.8,0,8.1,0,0,2047.3,kill_top found no endpoint under 5 ps; SIGNOFF PASS 30 passed
release 1.1 clean checkout,vma_eco,sign-off,25.8,0,8.1,0,0,2047.3,make signoff from a clean checkout of 92df991 in 118 min; all four levels SIGNOFF PASS with every figure as cached; ECO routed around the frozen wires
row bank floorplan 1,vma_bank_row,global placement,100.6,0,-9.2,not run,not run,1269.9,po_grant on the inner edge; po_end register held 98 um from its pin
row bank floorplan 2,vma_bank_row,global placement,106.7,0,-9.0,not run,not run,1268.9,po_grant on the outer edge with its port
row bank floorplan 3,vma_bank_row,global placement,138.4,0,-9.1,not run,not run,1269.3,outer port's control registers at their pins; adopted
row top attempt 1,vma_row,global placement,-46.1,-92.9,-19.2,not run,not run,1879.3,beat counters beside the register block 155 um from the right centre register
row top attempt 2,vma_row,global placement,20.5,0,-18.2,not run,not run,1886.7,beat counters in their bands; decision point met
row top mirrored banks raised,vma_row,global placement,5.7,0,-18.5,not run,not run,1885.9,banks 4 to 7 raised 0.024 um for the clk pin's M4 track after DRT-0073
row top scan_in to bank 7,vma_row,global route,-97.8,-5326.6,-102.6,0,not run,2221.2,scan_in[7] to u_bank7/scan_in 430 um across the row; stopped in hold repair; scan_in[4..7] moved to the north end of the west edge
row bank sign-off,vma_bank_row,sign-off,19.9,0,1.8,0,0,1373.2,SIGNOFF PASS 27 passed; recorded
row top run 5,vma_row,global route,0.1,0,-138.8,0,not run,not recorded,register tree skew 349.9 ps at SS after the tree stage; 2451 hold endpoints left; not routed further in this session
row top run 6 four-way feed,vma_row,global route,-104.2,not recorded,-200.0,0,not run,not recorded,first grouped trees; skew 260.9 ps in the tree report; a leaf net of u_icg_wr 160 um round the first bank; figures before repair; stopped
row top run 6 gate parts,vma_row,global route,-53.6,not recorded,-117.1,0,not run,not recorded,feed wires from the west column round the first bank; figures before repair; stopped
row top run 6 centre spine,vma_row,global route,-126.8,not recorded,-79.5,0,not run,not recorded,the spine's first segment round the first bank (43.8 fF); figures before repair; stopped
row top run 6 band spines,vma_row,global route,-155.2,not recorded,-96.7,0,not run,not recorded,tap net to u_bank4 round the first bank (420 ps slew); figures before repair; stopped
row top run 6 bank taps,vma_row,global route,-130.3,not recorded,-79.0,0,not run,not recorded,a north band spine segment round via y = 101 um (107 ps); figures before repair; stopped
row top run 6 feed on trunk,vma_row,global route,-141.6,not recorded,-58.3,0,not run,not recorded,trunk root wire round the first bank (40.6 fF); figures before repair; stopped
row top run 6 sign-off,vma_row,sign-off,6.0,0,8.4,0,0,2388.7,feed on the trunk and one enable buffer in the ECO; timing met; electrical (22 slew pins) lvs (1 short) routing and IR on VSS (2.43%) fail; not recorded
row top run 6 routed repair trial,vma_row,sign-off of electrical lvs routing and slack only,6.8,0,7.8,0,0,not recorded,"scratch trial of route_eco_row.tcl on the sixth run's routed database: 28 long nets split, 0 router violations, worst slew 264.9 ps; grid as in the sixth run so ir not judged"
row top run 7 released global route,vma_row,global route,-110.2,not recorded,-25.9,not finished,not run,not recorded,"grid with M7 and M8 at 5.4 um; figures on the route's estimate after setup and hold repair; the incremental route after hold repair (7,815 nets) did not clear its overflow in 13 rounds and was stopped after 4 h 15 min"
row top run 8 whole route at 15%,vma_row,ECO,-68.6,not recorded,14.8,0,0,2808.6,"first route at 25% took the trunk root round the north band, and hold repair on its estimate added 4,405 delay cells; whole route after repair at 15% cleared its overflow; worst routed path through seven delay cells; stopped in the final stage; area at global route"
row top run 9 sign-off,vma_row,sign-off,8.3,0,6.3,0,0,2264.9,"both global routes at 15%; stages run by hand in a scratch folder with the committed scripts on 8 threads, then moved into build/vma_row, where make wrote the GDS and chain file; SIGNOFF PASS, 29 passed; drop VSS 1.55% and VDD 1.28%; worst slew 269.7 ps"
row top run 10 sign-off,vma_row,sign-off,8.8,0,8.2,0,0,2287.2,"make row-top-final from the ninth run's detailed route, with 20 ps more hold margin on the ingress inputs in the routed repair (307 more delay cells); SIGNOFF PASS, 29 passed; make signoff-checks-row 8 of 8, flat setup +1.0 ps and hold +1.9 ps"
register reset rebuild banks,vma_bank vma_bank_eco vma_bank_row,sign-off,47.2 44.3 19.9,0,3.9 3.9 1.8,0,0,1225.8 1354.1 1373.2,"make from an empty cache on 8 threads after the register reset change; same figures as the recorded runs; SIGNOFF PASS at all three"
register reset rebuild derivative top,vma_row,sign-off,6.8,0,14.6,0,0,2227.6,"make row-top-final from the tree database with no stage by hand; SIGNOFF PASS, 29 passed; make signoff-checks-row 8 of 8, flat setup +6.8 ps and hold +7.6 ps"
register reset rebuild top 1,vma,sign-off,15.2,0,-2.6,0,0,2104.2,"port skew 69.3 ps (22 right-link registers behind one fifth-level clock net routed on M2 and M3) and ingress hold at FF fail"
register reset rebuild top 2,vma,sign-off,-12.2,not recorded,5.7,0,0,2121.8,"routed repair with a clock repeater and repair_timing hold margin on the ingress inputs; the valid's input net got the buffers and the head clock gate's enable missed setup; port skew passes"
register reset rebuild top 3,vma,sign-off,15.2,0,4.9,0,not recorded,not recorded,"delay cells at the ingress register pins; port skew 47.19 ps against 47.15 ps; stopped after the clocks check"
register reset rebuild top 4,vma,sign-off,15.2,0,4.9,0,1 short,2116.9,"nine leaf buffers to SLVT in the ECO, port skew 45.5 ps; one M3 short from the final stage's one-pass route fails routing and lvs"
register reset rebuild ECO'd top,vma_eco,sign-off,15.2,0,5.1,0,2 shorts,2117.0,"kill_top on the fourth top build with two delay cells; the top's short and one at kill_hold_0 fail routing and lvs; make signoff-checks-eco 6 passed 1 open"
register reset rebuild top 5,vma,sign-off,15.2,0,4.9,0,0,2116.9,"final stage rerun on the fourth build's routed repair with all router passes (23, 1 and 0 violations); SIGNOFF PASS, 29 passed, once the pending rows for the short were removed; make signoff-checks 6 passed 1 open"
register reset rebuild ECO'd top 2,vma_eco,sign-off,15.2,0,5.1,0,0,2117.0,"kill_top with all router passes on the fifth top build (4, 1 and 0 violations); SIGNOFF PASS, 30 passed; make signoff-checks-eco 6 passed 1 open, flat hold +4.6 ps"
register reset rebuild derivative top 2,vma_row,sign-off,6.8,0,14.6,0,0,2227.6,"make row-top-final again after the full-pass final route and a comment change in the routed repair settings; DEF identical to the first rebuild's; SIGNOFF PASS, 29 passed; make signoff-checks-row 8 of 8"
release 2.0 clean checkout,vma,sign-off,15.2,0,4.9,0,0,2116.9,"make signoff from a clean checkout of 493ebac in 182 min, its steps side by side; all six levels SIGNOFF PASS; every final DEF byte for byte as cached; make signoff-checks 6 passed 1 open; --release passes at every level"
release 2.0 clean checkout,vma_eco,sign-off,15.2,0,5.1,0,0,2117.0,"same run; kill_top with two delay cells as before; make signoff-checks-eco 6 passed 1 open"
release 2.0 clean checkout,vma_row,sign-off,6.8,0,14.6,0,0,2227.6,"same run; make signoff-checks-row 8 of 8"
one top route at a time,vma,sign-off,15.2,0,4.9,0,0,2116.9,"make signoff from a clean checkout of 7ce7529 in 203 min, the tops routed one after the other; all six levels SIGNOFF PASS; runs/signoff.csv unchanged by --record; peak 24.3 GB of resident memory, a top's sign-off run beside the next top's route"
one top route at a time,vma_eco,sign-off,15.2,0,5.1,0,0,2117.0,"same run; make signoff-checks-eco 6 passed 1 open"
one top route at a time,vma_row,sign-off,6.8,0,14.6,0,0,2227.6,"same run; make signoff-checks-row 8 of 8"
