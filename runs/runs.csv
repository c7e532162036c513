run,rtl,stage,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
s1-synth,first integration (3b87022 RTL),synthesis,,,,,,15608,112549,first cell count at LANES = 4
s1-floorplan,first integration (3b87022 RTL),floorplan,-234,-372,,,,,,outline 256.9 x 205.5 um; worst path in a level-2 lane
t2-place,working tree after 3b87022 (level 2/3 mid-change),placement,-258.9,-150.6,,,,18658,119180,north row; level-2 seam write data worst; scan_en and scan_mode left unbuffered
t2-south,working tree after 3b87022 (as t2-place),placement with the memory row on the south edge,-259.8,-152.1,,,,18646,119077,floorplan alternative; 2.5% more wire than the north row; not adopted
t3-synth,6a63855,synthesis,,,,,,17758,127866,committed RTL with the 80-entry LL1 FIFO and the two reader fixes
t3-a,6a63855,global placement (timing-driven),,,,,,,,failed in the post-placement hook: MIN_BUF_CELL_AND_PORTS erased by the placement stage
t3-b,1c6a887 (RTL of 6a63855),global placement without timing-driven GP,,,,,,,,failed in the post-placement hook: EST-0104 inconsistent parasitics state
t3-place,73ebe34 (RTL of 6a63855),placement without timing-driven GP,-511.4,-580.7,,,,20767,128229,clones and scan chains in; stage spread 237.4 ps; stopped by hand in the repair after the tree at -332 ps
t4-place,59960f0,placement without timing-driven GP,-306.9,-59.2,,,,21738,135164,levels 2 and 3 pipelined; worst path at clones of a packer read index; stage spread 307.0 ps
t5-place,59960f0,placement,-57.0,-2.3,,,,21538,132040,timing-driven placement; worst paths at steering copies; stage spread 170.9 ps
t5-cts,59960f0,clock tree with repair,-31.7,-0.03,-122.2,,,24552,,24648 hold buffers; hold not met at SS (-109.9 ps) or FF; clk setup skew 294.7 ps
t5-grt,59960f0,global route (before its repairs),,,,0,,,,no overflow; 20% of the routing resource; 1119297 um over 161835 nets; stopped by the end of the session
r1-place,049db25 (RTL of 59960f0),placement,-57.0,-2.3,,,,21538,132040,repeats t5 to the picosecond at 11 threads
r1-cts,1128557 (RTL of 59960f0),clock tree with repair,-33.2,,-49.4,,,,,memories clocked five levels up; scan_en free and HB delay cells in the repair; 10544 hold buffers; hold misses left at memory write data (RSZ-0064)
r1-grt,1128557 (RTL of 59960f0),global route with repair,-34.0,,,0,,,,3985 more hold buffers (162923 cells in the legaliser's count); no hold miss within the 10 ps margin at global-route parasitics; setup miss at one level-1 clock-gate enable
r1-route,1128557 (RTL of 59960f0),detailed route and GDS; full signoff run unfinished,-37.2,-0.07,-12.4,0,0,,,router violations 46993 then 5472 3554 66 16 10 0; signoff slack on the extracted block: 8 setup endpoints and one hold endpoint (scan_in[1]) miss; hold -16.0 ps at SS
r1-signoff,1128557 (RTL of 59960f0),full signoff run in both modes (from 2678ef8),-37.2,-0.07,-16.0,0,0,24896,,SIGNOFF FAIL: rtl slack clocks electrical failed; goals open; figures in runs/signoff.csv
keepdc,9cfd8e8 (RTL of 59960f0),synthesis and floorplan with constant flip-flops kept,,,,,,28829,138560,the sign-off's rtl check passes on the floorplan database; 54.8% of the frozen outline
r1-checks,1128557 (RTL of 59960f0),project checks on the routed block,,,,,,,,stage spread 134.8 ps (FAIL); SLVT 7.3%; steering fanout within 32; scan shift PASS; floorplan check PASS after its tracer followed more buffers
r2-cts,a46a9c0 (RTL of 59960f0),clock tree with repair (constant flip-flops kept; outline 273.240 x 218.700 um),-12.5,,-20.2,,,,,938 hold cells (+5.9% area); hold left short of its 10 ps margin (RSZ-0064); setup miss at the level-1 slot-pipe clock-gate enable from s_axis_tvalid
r2-grt,a46a9c0 (RTL of 59960f0),global route with repair,-23.6,,10.0,0,,,,1030 more hold cells; hold met within its 10 ps margin at global-route parasitics; setup miss left at the level-1 slot-pipe clock-gate enable; 1153400 um; detailed route stopped by hand to free memory for the ECO route
eco1,5f4f5dc on r1's routed block,ECO repairs and incremental detailed route,-2.6,,5.0,,2864,,,flow timer with the sign-off's extractions after repair; route passes left 27863 then 2864 violations and the third stopped at a pin without an access point (DRT-1231); not judged by signoff
r1-reports,1128557 (RTL of 59960f0),make reports and make views on the routed block,-37.2,-0.07,-19.0,,,,,flow STA with the sign-off's extractions: setup as signoff; hold at scan_in[1] about 6 ps worse than signoff's; shift mode met (hold 8.0 ps at FF); views written per corner
r1-reports2,7dc6529 on r1's routed block,make reports one corner a session with the extraction read before the constraints,-37.2,-0.074,-12.4,,,,,flow STA now equals the sign-off's setup and hold (-16.0 ps SS; -12.4 ps FF) with the same extractions
r2-pre1,9e00abc on r2's global route,repairs before detailed route (route_pre.tcl),0.0,,-27.2,,,,,stopped before detailed routing: timing repaired on the placement's estimate of the moved cells' nets read scan-shift hold -27.2 ps at FF once they were globally routed
r2-pre2,f8ec2cd on r2's global route,repairs before detailed route with repair rounds on the new global route,0.0,,10.0,,,,,stopped 13 minutes into detailed routing: repair_design had left the scan_mode net to 25 clock-gate test enables at 475 ps of slew at SS (case analysis holds it constant)
r2-route,12ec629 from r2's global route (RTL of 59960f0),repairs before detailed route and detailed route,0.0,,10.0,,0,,,route_pre.tcl on the global route (flow timer); detailed route 3 h 23 min at 12 threads with 48.9 GB peak; 875678 um; no violations after the seventh pass
r2-signoff,12ec629 on r2's routed block,full signoff run,-12.5,-0.045,-2.3,,0,,,SIGNOFF FAIL: electrical clean (only a stale pending row); one clock gate left unclocked by the tree step fails structure crossings equiv gatesim constrained rtl; port registers moved onto a trunk net fail clocks (62.0 ps late; 196.6 ps slew at TT)
eco-clock,813030e on r2's routed block,ECO putting the unclocked gate on its neighbour's clock net,,,,,,,,stopped: the incremental detailed route went through the whole block like a full route (10% after 3.7 min; 18.5 GB)
r2-checks,12ec629 and 80ddc50's stage-spread script on r2's routed block,project checks on the routed block,,,,,,,,floorplan check PASS (53.9%; 31228 scan flops in nine chains); stage spread 226.5 ps with the sign-off's SS extraction and propagated clocks (FAIL; 164.3 ps by the older script's placement parasitics); SLVT share steering fanout scan shift reports and views not run
p1-try,1cc1f0d (level-1 selects),placement with a D gate for each steering copy,-135.4,-9.5,,,,,,branch issue2-stages; stage spread 163.0 ps; the same global placement resized with the committed clone step read -87.1 ps and -3.2 ns; D-gate copies dropped
p1-place,bb989ec (level-1 selects one-hot),placement,-112.8,-5.5,,,,21245,133722,branch issue2-stages; stage spread 128.3 ps (r2 placement read the same way: 195.7 ps); worst endpoints level-2 and level-3 steering copies; 53.7% utilisation; cells without taps
p1-b93f1ec,b93f1ec (same logic as bb989ec),placement,-217.5,-14.3,,,,,,branch issue2-stages; stage spread 120.7 ps with every stage lower (p26 75.1 ps to p15 195.8 ps); worst endpoints level-2 store_slot copies; paths and floorplan check not examined
r3-route,f0e50dd from r2's placement and r3's global route at 3ba5a57 (RTL of 59960f0),repairs before detailed route and detailed route,15.1,,10.0,0,0,,,tree step mended the unclocked gate; port registers on leaf buffers of their own in two passes; setup repaired to a 15 ps margin; detailed route 3 h 1 min at 12 threads with 48.6 GB peak; 876324 um; no violations after the seventh pass
r3-signoff,f0e50dd and 82012fc on r3's routed block,full signoff run,9.2,,-1.7,,0,25188,163386,SIGNOFF FAIL at f0e50dd only on six stale pending rows (their items pass) and SIGNOFF OPEN at 82012fc with the rows rewritten; open: hold -1.7 ps at two level-2 paths; one clock pin 78.4 ps at TT; equiv 627 and rtl 13073 registers unproved (register copies without a partner); tile goal
r3-checks,f0e50dd's scripts (unchanged at 82012fc) on r3's routed block,project checks on the routed block,,,,,,,,floorplan check PASS (53.9%); SLVT 9.7%; steering fanout PASS (32); scan shift PASS; stage spread 204.2 ps FAIL
r4-place,a4f9ed8 (RTL of 59960f0; synthesis and floorplan at a5df2e4),placement with setup repaired after detailed placement,11.3,0.0,,,,,135675,new machine at 8 threads; before the repair -85.9 ps and -4.80 ns as r2's placement; 54% utilisation (31873 um2 with macros); stage spread 196.7 ps
r4-equiv,a4f9ed8 on r4's placement,signoff equiv and rtl with the placed database as the final one,,,,,,,,equiv 627 and rtl 13073 registers unproved as on r3's routed block: the clone step's copies cause both; copies renamed NAME_cloneN$SUFFIX read the same
r4-cts,7e51d4b (RTL of 59960f0),clock tree with repair,-3.1,,-11.2,,,,,no gate left unclocked; three trunk nets had a register each and each got a leaf buffer; hold repair from -83.4 ps at 22359 endpoints (+5.9% area)
r4-grt,7e51d4b (RTL of 59960f0),global route with repair,-14.9,,,0,,,,no overflow; 1152367 um; setup miss left at the level-1 slot-pipe gate 1 enable
r4-pre,955779b from r4's global route,repairs before detailed route with hold to 16 ps,15.3,,14.6,,,,,first try at 6f077a6 crashed in repair_delay_cells after 25 min (freed path ends); hold repair from 6181 endpoints under 16 ps (+1.7% area); port registers within 35 ps
r4-route,955779b from r4's global route (RTL of 59960f0),repairs before detailed route and detailed route,15.3,,14.6,0,0,,,detailed route 2 h 41 min at 12 threads with 48.9 GB peak (40 GB swap file added by hand); 885038 um; no violations after the eighth pass; fill and GDS by make finish
r4-timing,337c760 on r4's routed block (flow of 955779b),signoff --only slack and clocks,-10.5,-0.036,,,0,,,"slack: hold met at every corner in both modes; setup at SS misses at 4 endpoints from the LL1 FIFO's fourth_index[2] (global route had read +15.3 ps); clocks passes every item (it failed only on r3's pending row, removed)"
clock-ck1,77ff259 on r4's placement (RTL of 59960f0),clock tree with repair (chains stitched again after the tree),-12.7,-0.017,9.7,,,,,hold repair from 5968 endpoints under 10 ps: 2396 insertions and 5488 delay cells (+1.7% design area; r4's 7652 insertions were 19254 cells); shift paths leaving their leaf 4075 (r4: 25455); make scan-shift passes; setup miss at the slot-pipe gate 1 enable as on r4 (-9.0 ps read the same way)
clock-ck2,53ceebd on r4's placement (RTL of 59960f0),clock tree with repair (gates balanced and chains stitched again),-17.8,-0.018,9.0,,,,,294 balance buffers; gated minus free registers +4.8 ps at SS (r4: -27.3); port registers within 17 ps of the mean; hold repair from 6181 endpoints: 1556 insertions and 5801 delay cells (+1.8%); make scan-shift passes; setup miss only at the slot-pipe gate 1 enable
clock-ck3,53ceebd with a branch step of 30 um on r4's placement (RTL of 59960f0),clock tree with repair (gates balanced and chains stitched again),-18.2,-0.018,9.2,,,,,not adopted: 1499 insertions and 5376 delay cells (ck2: 5801) for 103817 um of scan wire (ck2: 96907)
clock-ck1-grt,77ff259 from clock-ck1's tree,global route with repair,-19.6,,10.0,0,,,,1154373 um (r4: 1152367); hold repair from 325 endpoints: 307 buffers (r4: 1044); 5794 hold cells in all (r4: 20298); setup miss at the slot-pipe gate 1 enable as on r4
clock-ck2-grt,53ceebd from clock-ck2's tree,global route with repair,-19.1,,10.0,0,,,,1156699 um; hold repair from 224 endpoints: 229 buffers; 6030 hold cells in all; setup miss at the slot-pipe gate 1 enable as on r4
r5-place,8f62aa4 (RTL of 8e3f824: selects a stage earlier and fixed lane fields),placement,-2.4,-0.006,,,,,134791,synthesis 134791 cells; 1110 copies of 239 registers; -107.8 ps before the placement's repair; stage spread 138.6 ps; signoff equiv passes every item at the placement and rtl leaves 13029 of 30633 next states (runs/spread.rst)
r5f-place,34a6fed (r5 and the LL1 FIFO read selects from registers),placement,0.1,0,,,,,,1137 copies of 244 registers; -93.7 ps before the placement's repair; stage spread 186.9 ps (p14 57.0 and p25 70.1 ps)
r5f-spread,f164a8e's stage_margin.tcl and power_recover.tcl on r5f's placement,placement,2.1,0,,,,,,floor of 110 ps on level-1 stage inputs (6 threshold swaps) and 7461 cells one threshold up; leakage at SS 2.50 to 2.27 mW; stage spread 70.0 ps (PASS)
r4e,ae44338 on r4's routed block (RTL of 59960f0),ECO stage and full signoff run,0.001,0,4.0,0,0,25766,169070,one threshold swap (_179254_ AND2x2 R to SL) with no new wire; SIGNOFF OPEN with 25 passed: equiv rtl goals open; project checks pass but the stage spread (204.5 ps)
r5f-cts,34a6fed (RTL of 968d754),clock tree with repair (chains restitched and gates balanced),,,10.0,,,,,379 balance buffers; gated branches 10.0 ps ahead to 40.0 ps behind the free registers; 6606 endpoints under 10 ps; 6579 hold cells (+2.1% area; r4: 19254)
r5f-grt,34a6fed (RTL of 968d754),global route and the repairs before detailed routing,18.0,,6.5,0,,,,global route 15.5 min with no overflow and 1142838 um; 2624 hold buffers and 16 delay cells; the repair loop stopped after one round with hold under its 16 ps margin (fixed in 526a8a6)
r5f-route,34a6fed (RTL of 968d754),detailed route at 8 threads (stopped),,,,,,,,"first pass stopped by hand past 70%, 28 minutes in, to free the machine; resident memory 45.7 GB at its peak (r2 to r4 at 12 threads: 48.6 to 48.9 GB)"
r5f-vp,79b6d4a from r5f's resized placement,detailed placement with its repair (stage floor and leakage recovery in the flow),2.1,0,,,,,,-93.7 ps before the repair; 7461 cells one threshold up; stage spread 70.0 ps (PASS) as with the script outside the flow
r5f-vp-cts,7fae5e4 and 641eba3 from r5f-vp's placement,clock tree with repair,,,,,,,,both write the same database (md5); 379 balance buffers; 3936 shift paths leave their leaf; 6522 hold cells (r5f: 6579)
r5f-vp-grt,7fae5e4 from r5f-vp-cts,global route and the repairs before detailed routing,29.3,,5.9,0,,,,global route 19 min with no overflow and 1142300 um; two repair rounds with 3042 and 64 hold buffers; hold at FF stays under the 16 ps margin (+16.0 at SS); detailed route not run
r4e-try1,6a59b53's eco.tcl on r4's routed block,ECO with incremental detailed route (stopped),0.0,,5.9,,,,,one threshold swap and one hold buffer sent 668 nets to the incremental router at 6 threads; pin access 35 min; the first pass grew about 2.5 GB a minute (37 GB resident and 8.5 GB swap at 20%) and was stopped
r4e-try2,5e96fc4 on r4's routed block,ECO of one threshold swap without routing,0.0,,4.0,,,,,signoff lvs and parasitics found three nets open around the swapped cell: the incremental global route had taken their wires; the sign-off was stopped after those checks
r4e-try3,ae44338's predecessor (global route started after the swaps),ECO repair session,,,,,,,,the resizer's threshold swap crashed (signal 11) in the global router's callback grt::GlobalRouter::addDirtyNet
drt-probe-arena,r5f's 5_1_grt_repair.odb with MALLOC_ARENA_MAX=2,detailed route alone at 8 threads (stopped),,,,,,,,pin access several times slower (10000 of 82217 groups in 16 min) and stopped before the first pass
drt-probe-t4,r5f's 5_1_grt_repair.odb,detailed route alone at 4 threads (stopped),,,,,,,,first pass 13.4 GB at 10% and 34.5 GB at 30% (8 threads: 17.0 and 38.1 GB); stopped 30 minutes in
hold-probe-order,7c0dc20's route_pre.tcl with hold repaired after setup on r5f-vp's global route,repairs before detailed routing (first round read),12.8,,11.7,,,,,round 1 with setup repaired before hold: FF hold +11.7 ps on the global route against +7.4 ps with hold first; the loop then stopped after one round though hold was under 16 ps (worst_slack read through time_sta_ui)
c1-pre20,8aa7f03 on c1's global route,repairs before detailed routing with hold to 20 ps (stopped),28.9,,,,,,,"hold repair to 20 ps found 22,145 endpoints under it against 4,357 under 16 ps and had added 4.3% of cell area when the route stage was stopped"
c1-grt,968d754 (closing run at 7c0dc20 and b9183c5),global route and the repairs before detailed routing (two rounds),6.0,,7.9,0,,,,same placement and tree as r5f-vp (6522 hold cells); the global route of the repaired nets took 22.7 ps of setup and 8.1 ps of FF hold from the repair's own estimate
c1,968d754 (closing run at 1c30839),detailed route and the sign-off's extraction,11.9,0.0,1.6,,0,,146913,12 threads in 2 h 43 min; 891963 um; router peak 47731 MB and up to 59.9 GB with swap; every slack item passed
c1-eco,1c30839 on c1's routed block,ECO stage (stopped),14.5,,-10.7,,,,,the ECO's own timing with scan_en free read -10.7 ps at FF at one scan input that the sign-off's shift mode does not miss; one hold buffer and a moved leaf clock buffer sent 3351 nets to the incremental detailed route
eco-hold-test,785dc18's eco.tcl on r4e's routed block with ECO_HOLD_MARGIN=10,ECO stage analysis only,0.0,,10.3,,,,,28 hold threshold swaps took FF hold from +4.0 to +10.3 ps with setup unchanged; no cell moved or added; before arrivals and delays were invalidated the worst slack read a setup miss of -593.4 ps that no path had
c2,968d754 (closing run at 7c03446),detailed route (stopped),,,,,,,,new machine; global route 1142300 um and the first pass's 53801 violations as c1; stopped 82 min into the detailed route at 48.5 GB resident and 9.2 GB of swap because the session could not land the rest
c2-spread-probe,968d754 with the ECO's stage-spread swaps,global route (placement parasitics),-1.1,,-1.6,,,,,level-1 spread 116.9 ps before and 105.0 ps after 4 threshold swaps on the worst paths of p19 p22 p07; block setup and hold unchanged; not a routed figure
ci-7c03446,968d754,CI (.ci/run),,,,,,,,every step passed in 21 minutes at CI_THREADS=3 on the new machine beside c2
ci-508e71b,968d754 (0742142 with the Makefile of 508e71b),CI (.ci/run),,,,,,,,every step passed in 15 min 46 s at CI_THREADS=3 with the function sign-off and the flow side by side at 2 threads each; beside c3's global placement
c3,968d754 (closing run from 0742142; rest of the recipe at e9478c4),final after ECO (full sign-off),11.9,0,4.3,0,0,23678,146913,SIGNOFF OPEN (26 passed; open rtl goals); 43 threshold swaps in the ECO (18 hold; 25 stage spread); stage spread 105.2 ps; route 2 h 37 min at 12 threads with 48.9 GB resident and up to 63.9 GB with swap; make signoff stopped at the swap step's name parse and the rest was run by hand
ci-9bc08c8,968d754,CI (.ci/run),,,,,,,,every step passed in 16 min 4 s at CI_THREADS=3 with the function sign-off and the flow side by side; beside c3's release run
c4,968d754 (closing and release run; make signoff from a clean clone at 5a686e3),final after ECO (full sign-off),11.9,0,4.3,0,0,23678,146913,SIGNOFF OPEN (26 passed; open rtl goals); make signoff ran uninterrupted in 5 h 4 min 34 s with exit status 0; every stage database the same as c3's; 43 threshold swaps in the ECO (18 hold; 25 stage spread); stage spread 105.2 ps; route 2 h 30 min at 12 threads with 48.9 GB resident and up to 64.7 GB with swap
ci-6192454,968d754,CI (.ci/run),,,,,,,,"every step passed in 17 min 1 s at CI_THREADS=3 from a fresh clone at 6192454 (code of the release commit 5a686e3), beside c4's release run and views"
ci-e38bab2,968d754,CI (.ci/run),,,,,,,,"every step passed in 27 min 36 s at CI_THREADS=3 from a fresh clone at e38bab2 (documents and limits after the release; one comment in flow/setup.tcl), beside c5's synthesis and global placement at 12 threads"
c5,"968d754 (make signoff from a clean clone at 7e9d551, code of 5a686e3)",repairs before detailed routing (stopped before the router's first iteration),6.0,,7.9,0,,,,"stopped by hand at 22:21 because this machine runs each stage about twice as long as c4 and make signoff would need about ten hours; global route 1,142,300 um and the round-2 repair lines the same as c4's record and all six as c1's; no final database, so ir and the layout items of goals were not run under the tightened limits"
ci-4657942,968d754,CI (landing),,,,,,,,"the landing of 4657942 reported the CI test passed in 1,429 s (23 min 49 s); thread count and load not given by the report and no log kept; over the 20 minutes aimed at (row ci-time)"
