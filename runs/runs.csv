run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,note
r01a,rpe_region_table,place,-57.8,-1265.5,12.3,,,603.0,39.0,3627,RTL ebc29d6; 82 x 282 um core; port buffers on inputs
r01b,rpe_region_table,place,5.2,0.0,-7.2,,,584.7,38.9,3440,inputs unbuffered; SLVT 34.7%
r01c,rpe_region_table,place,-48.1,-48.1,-7.2,,,569.6,52.8,3385,core 56.8 x 299.7 um; SLVT 35.3%
r01d,rpe_region_table,place,-50.7,-51.8,-7.2,,,577.4,52.9,3449,no SLVT in mapping
r01e,rpe_region_table,place,-40.7,-520.3,-7.2,,,577.4,52.9,3449,BUFx4f output buffers
r02,rpe_top,synth,,,,,,4866.9,,32499,RTL 1baa6ad; partitions black boxes; 9831 flops
r03a,rpe_slice,place,-511.8,-986250.4,-6.4,,,13120.0,55.0,82954,first slice RTL (uncommitted); 76006 cells at synthesis
r03b,rpe_slice,place,-579.5,-1338568.7,-5.0,,,12900.3,54.4,80538,later slice RTL; memory row in the wrong order
r03c,rpe_slice,place,,,,,,,,,regions during global placement: GPL-0307 divergence
r03d,rpe_slice,place,,,,,,,,,regions with max_phi_coef 1.0: repair stalled 20 min and was stopped
r03e,rpe_slice,place,-1539.9,-2266654.1,,,,,54.6,,port flops pulled after global placement; chains left behind
r03f,rpe_slice,place,-942.2,-1052003.2,,,,,54.3,,chains pulled; wo_count pulled with its internal loads
r04,rpe_slice,checks,,,,,,,,,four broken inputs fail the flow checks; clean run passes
r05a,rpe_slice,place,-545.3,-785830.1,-3.9,,,11200.5,53.6,65830,RTL c9bfe81; core 71 um high for a 3:2 top; 63923 cells at synthesis
r05b,rpe_region_table,place,-72.8,-472.7,-7.2,,,,,,core 326.5 um high to match the slice stack
r05c,rpe_top,place,,,,,,,,32553,global placement done; detailed placement failed DPL-0036
r06a,rpe_region_table,place,-11.8,-25.4,-7.2,,,636.3,53.1,3983,port cells held in 20 um windows; output buffers at the pins
r06a,rpe_slice,place,-544.8,-783033.6,-3.9,,,11200.5,53.6,65830,RTL c9bfe81; port cells held in 20 um windows; wo_data output -249.6 to -32.7 ps
r06b,rpe_region_table,place,-90.9,-3622.8,-7.2,,,,,,synthesis buffers removed before placement; reverted
r06b,rpe_slice,place,-1421.0,-3393337.9,,,,,54.1,,synthesis buffers removed before placement; reverted
r06c,rpe_top,place,,,,,,,,32553,global placement done; 614 cells over the partitions; legalization with 60 um displacement stopped after 20 min
r08a,rpe_top,place,,,,,,,,,hard blockages over the partitions; cells moved off them; each group member to its nearest box; DPL-0036 on 35 ingress flops in the middle channel's mouth
r08b,rpe_top,place,-344.3,-90421.5,-7.2,,,6408.4,83.6,35425,group boxes filled evenly by row area; west strip 11.66 um; legal; worst read_pointer to base_value
r08c,rpe_top,place,-371.6,-103879.4,-7.2,,,6360.3,83.6,35182,port registers held in 20 um windows at their pins
r08d,rpe_top,place,,,,,,,,,rx_credit_reg held at its pin; its input path -576.0 ps before repair; stopped
r08e,rpe_top,place,-90.0,-127.8,-7.2,,,6367.0,83.6,35242,setup repair at the end of placement; kept; worst wr0_bid to wr0_bready_reg (RTL); SLVT 11.9%
r08f,rpe_top,place,-273.7,-14456.1,-7.2,,,6336.6,83.6,35095,B channel pins at the slices' east end; bready path +14.8; read_pointer to reply_address -273.7
r08g,rpe_top,place,-1121.6,-98227.0,-7.2,,,6398.0,83.6,35386,configuration registers fenced in the north strip; state machine paths; dropped
r08h,rpe_top,place,,,,,,,,,only configuration operand registers fenced; -623.6 ps at the region table's cfg_index during repair; stopped
r08i,rpe_top,place,-273.8,-14218.1,-7.2,,,6336.7,83.6,35095,r08f with rx_credit_reg in the ingress group; dropped
r08j,rpe_top,scan,,,,,,,,,r08e stitched: 16 chains of 5094 to 5095; shift simulation 16 of 16 chains pass; floorplan check 18 of 18
r07a,rpe_region_table,cts,-137.5,-1380.4,4.2,,,714.0,53.5,4778,memory clocks fed from above the leaves through own buffers; 702 hold buffers; setup misses only on scan ports
r07a,rpe_region_table,grt,-126.3,-2467.4,4.4,0,,714.0,53.5,4778,adjustments M2 0.45 M3 0.3 M4 to M6 0.25
r07a,rpe_region_table,route,-114.7,-821.6,-3.1,0,6,,95.1,4786,after repair on global routes; 20 router passes; six M4 markers at stacked memory pins; utilization counts fill
r07a,rpe_region_table,final,-88.5,-342.4,-7.4,0,6,,95.1,4786,extracted; signoff FAIL on electrical (scan_en slew 13 ns and 13 unbuffered inputs) slack routing gatesim mutants record
r07b,rpe_slice,place,-413.9,-372690.6,-6.2,,,11939.6,53.9,71249,working-tree RTL ahead of dbee764
r07b,rpe_slice,cts,-286.0,-278361.6,-153.9,,,13823.2,59.7,93761,memories fed from one level-2 net; 527 ps skew; 20677 hold buffers; stopped
r07c,rpe_slice,cts,,,,,,,,,nine register files on one shared leaf: their clocks 350 to 420 ps late; stopped in setup repair
r07d,rpe_region_table,final,-91.3,-314.1,-32.6,0,6,,95.1,5225,scan_en repaired; input buffers; hold margin 25; setup repair on global routes removed port buffers (hold SS -38.5)
r07e,rpe_region_table,cts,-137.0,-2259.3,14.8,,,766.0,53.8,5325,setup repair keeps buffers; shift pass 92 hold misses and 112 buffers
r07e,rpe_region_table,grt,-120.4,-4123.8,13.7,0,,766.0,53.8,5325,
r07e,rpe_region_table,route,-117.3,-1008.8,6.7,0,6,791.7,54.0,5362,8 router passes; cell area and utilization before fill
r07e,rpe_region_table,final,-81.5,-467.6,8.0,0,6,791.7,54.0,5362,extracted; hold SS 0.9; GDS vias checked; views written
r07f,rpe_slice,place,-580.9,-421409.8,-5.0,,,12097.5,54.0,70998,RTL dbee764
r07f,rpe_slice,cts,-375.1,-199062.8,-185.1,,,13999.9,59.8,91620,each memory on a leaf of its own; 360 ps skew between registers; 17578 hold buffers; stopped before the shift pass
r08k,rpe_top,cts,-7446.6,,,,,,,,clock tree on the slice placed view (1564 ps insertion delay): 2582 delay buffers; 13.8 ns register latency; 15811 hold endpoints; stopped
r07g,rpe_region_table,cts,-135.2,-2107.5,14.5,,,772.2,53.9,5357,first repair with 20% slew margin; shift pass 90 hold misses and 106 buffers
r07g,rpe_region_table,grt,-115.8,-3782.5,15.0,0,,772.2,53.9,5357,
r07g,rpe_region_table,route,-115.8,-933.6,7.7,0,6,795.4,54.0,5384,8 router passes; cell area and utilization before fill
r07g,rpe_region_table,final,-77.1,-434.5,9.1,0,6,795.4,54.0,5384,extracted; hold SS -1.1; GDS vias checked; views written
r09,rpe_slice,place,-580.9,-421409.8,-5.0,,,12097.5,54.0,70998,RTL dbee764; placement unchanged from r07f
r09,rpe_slice,cts,-374.7,-105743.1,-137.8,,,13671.9,58.8,85027,func pass; memory buffers beside their feeds one level above the leaves; hold margin 0 and cap of 12% reached at 9678 buffers
r09,rpe_slice,cts,-426.0,-471694.5,-69.8,,,14462.2,61.2,95868,after the shift pass (cap reached at 10841 buffers); 20519 hold buffers; 335 ps hold skew at one long leaf; views_cts written
r09,rpe_slice,grt,,,,145358,,14462.2,61.2,95868,first pass of the global router; 87% at the write-combining tag table (128 gated rows); stage stopped in its congestion iterations
r10a,rpe_top,place,-143.7,-10912.1,,,,,86.9,,RTL f41a743; slice outline 463.10 um from its floorplan with the old slice timing view; west strip 5.62 um; trial
r10b,rpe_top,place,-122.2,-4365.1,-7.7,,,6402.1,86.9,36515,new slice placed abstract; west 5.62 middle 4.32 east 1.46 um; 134 failing endpoints; worst held_packet to reply_address; SLVT 6.5%
r10c,rpe_top,scan,,,,,,,,,r10b stitched: 16 chains of 5112 to 5113; shift simulation 16 of 16; floorplan check 18 of 18; early signoff 5 passed
r10d,rpe_top,cts,,,,,,,,,slice views from its tree database; scan net repair made no progress in 33 min; stopped
r11a,rpe_slice,place,-474.1,-48248.8,-4.7,,,12196.8,54.3,71383,RTL 0496199; core fixed at 460.94 x 71.28 um; routability-driven placement
r11b,rpe_slice,cts,-405.7,-68387.5,-93.4,,,14698.4,61.9,96978,clusters of 20 within 40 um with level balancing; register clocks 482 to 638 ps (1% to 99%) and memories 626 to 717 ps at SS; 20743 hold buffers at the 12% cap
r11c,rpe_slice,grt,,,,,,14698.4,61.9,96978,adjustments M2 0.45 M3 0.3 M4 to M6 0.25: 50 congestion passes left overflow and a second round began as clock NDRs were dropped; stopped after 70 min
r11d,rpe_slice,grt,-765.3,-343578.7,-333.7,5022,,14698.4,61.9,96978,adjustments M2 0.25 M3 0.15 M4 to M6 0.15; clock NDRs removed; 10 passes; overflow kept (M4 2705 M2 1192 M6 1026)
r11e,rpe_region_table,final,-77.1,-434.5,9.1,0,6,795.4,54.0,5384,r07g run again on a new machine with identical figures; whole sign-off OPEN on routing slack electrical (all pending)
r11f,rpe_slice,place,-418.8,-12328.3,,,,,54.6,,slice RTL with 15 reset copies (trial placement); no failing path starts at a reset register
r12a,rpe_top,place,-33.9,-96.2,-7.3,,,6402.3,86.9,36518,slice placed abstract of 463.10 um and routed region table views
r12b,rpe_top,cts,-567.7,-384242.9,-403.1,,,,88.2,58549,partitions on the tree: top flops 0.98 to 1.59 ns late after 207 delay buffers for the slices' insertion; 15041 hold buffers at the 30% cap; stopped
r12c,rpe_top,cts,-201.3,-15748.6,-256.9,,,,88.1,57756,partition clock pins fed after the tree (slices from the root and the region table two levels up); top flops 0.59 to 0.70 ns; 14857 hold buffers at 30%; shift pass failed legalization in the west strip
r12d,rpe_top,cts,-276.2,-34047.4,-168.8,,,8489.4,88.0,55500,hold repair capped at 12% with no margin (12601 buffers); -198.4 ps after the func pass
r11g,rpe_slice,route,-765.3,-343599.5,-333.7,5022,55206,14698.4,61.9,96978,detailed routing from the r11d global routes with two passes (105721 then 55206 violations); 36 GB at eight threads; cell area and utilization before fill
r11h,rpe_slice,final,-695.0,-553577.2,-321.7,5022,55206,14698.4,61.9,96978,extracted; GDS vias checked; routed views one corner a session; whole sign-off FAIL (see signoff/pending)
r12e,rpe_top,grt,-619.9,-478376.0,-183.4,,,8489.4,88.0,55500,adjustments M2 0.3 M3 0.2 M4 to M7 0.15; 10 passes; overflow kept; repair on the global routes stalled in route updates and was stopped
r12f,rpe_top,route,,,,,,,,,detailed routing from the r12e global routes; three sessions ran out of memory; the last grew to 32 GB at seven threads in 30 min without a tenth of its first pass
r13a,rpe_region_table,final,-77.2,-359.5,-2.3,0,6,761.5,53.1,5238,core 52.06 x 332.10 um for the new slice outline; arrays mapped at RTL width; grouped scan chains; whole sign-off OPEN on routing slack electrical (all pending); cell area and utilization before fill
r13b,rpe_slice,place,-522.9,-90322.5,-6.7,,,12117.9,54.1,70910,frozen RTL 12c6d06 with arrays mapped at RTL width; core 454.03 x 72.36 um; write-out pin band 240 um; worst paths in u_tracker (pending_side to counter 17 levels)
r13b,rpe_slice,cts,-290.3,-82026.1,-37.4,,,14449.4,61.1,95276,memories fed one level up with the buffer at the feed: all 11 on one net up to 130 um away and clocked at 866 ps against 476 at their write registers; 20327 hold buffers (func stopped at the 12% cap; shift 10687 for 2056 endpoints); stopped at global route
r13c,rpe_slice,cts,,,,,,,,,memories fed from register leaves with the buffer at the memory: leaves 65 to 142 um away and memory clocks at 748 ps against 411; stopped after the hook-up
r13d,rpe_slice,cts,-290.3,-79565.5,-39.8,,,13468.7,58.2,81757,memories fed four levels up through a buffer at the feed and one at the memory; grouped chains: 132 shift hold endpoints and 208 buffers; 6751 hold buffers in all
r13e,rpe_top,place,-50.7,-350.8,-7.3,,,6486.4,84.6,36461,die 536.22 x 357.48 um on the new slice outline; west strip 11.66 um and 52.0% full (5.62 um and 63.6% in r12a); grouped chains 1196 clock group changes against 6189 by location
r13e,rpe_top,cts,-5414.8,-14085537.3,,,,,85.6,,on the slice's placed abstract: a slice clock pin loaded with every register had 18.5 ns of slew and 6.27 ns of latency; stopped
r13d,rpe_slice,grt,-744.2,-131362.1,-204.7,257,,13468.7,58.2,81757,10 passes with adjustments M2 0.25 M3 0.15 M4 to M6 0.15; overflow M4 112 M2 76 M6 57 (5022 in r11d); one -744 ps path from s4_valid to the cache's miss gate and -373 ps after it
r13f,rpe_top,cts,-520.8,-62817.2,-0.6,,,8038.4,85.4,51951,on the slices' clock-tree views; 10856 hold buffers (func stopped at the 12% cap); worst paths rx_data to u_ingress.pin_beat through 28 hold buffers that shift-mode hold repair added against a leaf 250 ps later than the mean
r13f,rpe_top,grt,-998.2,-688589.7,-511.3,1142529,,8038.4,85.4,51951,10 passes; overflow M3 858708 (103% of its capacity) M5 169804 M2 73838 M4 32451 while M7 is 11.9% used; beat spine and write-port crossbar nets lead the congested ones
r13g,rpe_slice,route,,,,257,7564,13468.7,58.2,81757,six detailed passes from the r13d global routes (76688 33089 33734 13478 8908 7564 violations) in 107 min at eight threads and up to 35 GB; cell area and utilization before fill
r13g,rpe_slice,final,-644.7,-201885.3,-189.5,257,7564,13468.7,58.2,81757,extracted; GDS vias checked; routed views one corner a session; whole sign-off FAIL only on the pending row of the register match; which now passes (the row is removed); all else OPEN in pending
r13h,rpe_top,grt,,,,1281131,,,,,trial with the slices' beat pins four M5 tracks apart (125 um band; slice placed and built to its tree only): overflow M3 883387 M5 231849 M2 106417 and M7 still 12.7% used; not kept
r13g,rpe_slice,signoff,-644.7,,-189.5,257,7564,13313,,,whole sign-off run again after the register-match row was removed: OPEN with 20 checks passed
r13i,rpe_top,grt,-922.1,-848994.5,,1249026,,8038.4,85.4,51951,trial from the r13f tree with the west strip's M3 and M5 adjusted to 0.8: overflow M3 909830 M5 236697 M2 59011 and M7 16.4% used; not kept
r14a,rpe_top,grt,,,,,,,,,trial from the r13f tree with CUGR in place of FastRoute (scratch session without pin access or timing): 9834 route guides on M7 over the partitions against 445; CUGR wire overflow 366272 with 20712 nets overflowing after pattern routing; on the r14b tree adjustments of 0 and 0.1 on every layer and 0.5 on M2 gave 372893 434932 and 380094 in scratch sessions
r14b,rpe_top,cts,-251.4,-61847.5,-126.5,,,8360.5,85.6,54462,tree balanced to the partitions' routed views (r13a and r13g); 12915 hold buffers; top registers up to 751 ps against 204 ps at the slices' clock pins; worst setup wr0_wready into the write port's tail gate enable
r14b,rpe_top,grt,-6498.6,-5802932.7,-1458.7,447535,,8360.5,85.6,54462,CUGR: wire overflow 447535 (its own measure) and 45551 nets overflowing after maze routing; horizontal M4 over 85% of capacity in 67% of channel and 78% of south-strip gcells and M3 in 75% of the west strip; detours of 200 to 300 um load the write ports' nets (197 fF) and the clock
r14b,rpe_top,route,,,,447535,529673,8360.5,85.6,54462,one detailed pass from the CUGR routes in 85 min at eight threads and up to 39 GB; 529673 violations by the router's count (its report lists at most 10000 of each kind); cell area and utilization before fill
r14b,rpe_top,final,-9706.8,-10048169.3,-1922.7,447535,529673,8360.5,85.6,54462,extracted; GDS with every signal via and the partitions' streams; flat timing on the sign-off netlists and parasitics: -9706.9 ps setup and -1922.7 ps hold at SS in func; top registers clocked 665 to 2965 ps at SS
r14b,rpe_top,signoff,-9706.8,,-1922.7,447535,529673,,,,whole sign-off run stopped by the machine's memory (the sign-off process at 46.7 GB during its DRC step) after 24 checks (and three N/A): 16 passed and 8 failed (structure and crossings on entries that the configuration lacked and now has; equiv and rtl on 16 lockup latches; slack electrical clocks ir); routing check then ran one 28.8 um strip in 17.5 min (43712 markers) and was stopped
r14b,rpe_top,drc,,,,,,,,,sign-off drc apart (389 of 1944 windows in 73 min): 31 of 34 items fail; 1244887 V1.S.1 and 1237490 V1.S.2 markers where the top's M1 and M2 followpins run across the partitions (2476 of 2634 rail pieces cross one) over the partitions' own rails; levels OPEN and goals pass run apart
r14c,rpe_top,place,-121.1,-1561.7,,,,,84.6,,floorplan with the rows cut before the grid (64ccada): 7398 M1 and M2 rail pieces and none over a partition; the same placement as r13e by its tree's figures; read with the partitions' routed views in place of their placed abstracts; worst u_write_port0.u_data.tail_valid_reg to wr0_wstrb; why worse than r13e not found
r14c,rpe_top,grt,-6935.4,-5368014.6,,451142,,8360.5,85.6,54462,CUGR on the same tree as r14b (-251.4 ps after it; 12915 hold buffers): 45718 nets overflowing after maze routing and 2.54 m of wire; the rails over the partitions did not cause the congestion; not routed further in this pass
r15a,rpe_top,cts,-214.3,-63567.2,,,,7937.7,85.4,47330,scratch clock tree on the r14c placement with the HB delay cells freed for hold repair: 4831 hold buffers in the func pass and 949 in the shift pass (12915 in r14b); the input flops at 930 ps keep -152 ps of hold; -balance_levels gave the same tree; func figures from the func pass
r15b,rpe_top,place,-166.8,-4124.6,-7.2,,,6463.3,84.6,36389,RTL fcdcf71 (u_lockup_top after the region table); chains of 5170 to 5171 flops end with the top's own segment and shift 16 of 16; worst u_write_port0.u_data.tail_valid_reg to wr0_wstrb
r15b,rpe_top,cts,-582.9,-122825.5,0.0,,,7922.0,85.4,47717,HB delay cells for hold repair: 4549 hold buffers in the func pass and 958 in the shift pass; port registers 652 to 920 ps at SS around a median of 808 ps (7 of 733 moved onto a nearer leaf); the shift pass's hold repair on the input paths took func setup from -427.5 to -582.9 ps (rx_data to u_ingress.pin_beat)
r15b,rpe_top,grt,-6825.8,-4900618.0,-1431.8,376051,,7922.0,85.4,47717,CUGR: 39742 nets overflowing after maze routing (45718 in r14c) and wire overflow 376051 (451142)
r15b,rpe_top,route,,,,376051,330019,7922.0,85.4,47717,one detailed pass in 54 min at eight threads; peak 23.4 GB (r14b: 85 min; 41.6 GB); 330019 violations by the router's count (the flow's capped count 64647); cell area and utilization before fill
r15b,rpe_top,final,-9610.4,-8566636.1,-1919.0,376051,330019,7922.0,85.4,47717,extracted; GDS with the partitions' streams; setup and hold set by nets that detour around full channels
r15b,rpe_top,signoff,-9610.4,,-1919.0,376051,126150,,,,whole sign-off run (four jobs) stopped by the machine's memory after 30 min (the sign-off process at 46 GB): lock size design equiv structure crossings placement grid bench gatesim coverage macros rtl parasitics corners power passed and slack and electrical were open on their rows; apart: routing 126150 markers and 66807 shorts (552 s); exceptions constrained sdc passed; clocks (port skew 0.873 ns) ir (14.4% VDD) and levels open; lvs alone reached 35 GB and was stopped by the machine after 22 min
r16a,rpe_region_table,final,1.0,0.0,12.6,0,0,,,5070,scan pins on the west edge at the heights of their chains (chain ends within 12 um of their pins; 41 to 145 um of scan wire a chain against 480 to 735); memories 0.48 um apart in each column; flow slew limit 280 ps; the router finished clean in its second pass
r16a,rpe_region_table,signoff,2.5,,11.0,0,0,,,,whole sign-off run SIGNOFF PASS with 27 checks passed (drc lvs routing slack electrical among them); setup +2.45 ps at SS (scan_in[15] to cfg_rdata[21]_reg/SI); worst slew 289 ps; figures renewed in runs/signoff.csv
r16b,rpe_top,grt,,,,95611,,,,,scratch CUGR runs on r15b's tree: with M1 below the signal layers (pin access only) M2 carries wires and the wire overflow falls from 374138 to 95611; with the write ports' gates moved to the south strip as well 32097 (29714 nets overflowing and 2155 mm of wire against 2423 mm); no detailed route or timing on these
r16c,rpe_top,place,-224.8,-3198.7,,7873,,,84.6,,trial placement in a scratch build with the write ports' fan-in in their group (7210 gates joined) and the partitions' views of r13g and r16a; worst u_config.state[0]_reg to rx_credit_reg (17 levels; -83.8 ps in r15b); CUGR on the placement without a tree: wire overflow 7873; south strip 43.2% filled and channel3 12.7% (28.7% in r15b)
r16d,rpe_top,place,-263.1,-54170.0,,8579,,,,,trial placement (scratch): the decoder's sequencer with its whole fan-in in channel2; gates shared with the reply and table registers moved west and the slices' idle to reply_valid_reg failed by 263 ps; dropped
r16e,rpe_top,place,-164.1,-1190.0,,6578,,,,,trial placement (scratch): the config copy (u_ingress.held_packet) in the north strip; the decoder's operand registers with their fan-in at the north strip's east end; the sequencer's flops and their gates toward the FIFO in channel2 east of the FIFO's mouth; channel2 filled 16.4% (19.3% in r16c); worst beat_valid[1]_reg to u_config.state[1]_reg (11 levels); kept
r16,rpe_slice,place,-547.5,-60731.8,,,,,54.2,,placement density 0.55 (0.62 in r13b) for the tag table's window; the window 49.5% filled before the tree
r16,rpe_slice,cts,-397.0,-114048.5,,,,13730.9,59.0,84968,9743 hold buffers (8541 func and 1202 shift); the tag table's window back to about 70% filled; most hold buffers there leading to scan inputs between clock gates
r16,rpe_slice,grt,-679.8,-492084.2,,2454,,13730.9,59.0,84968,overflow moved from the tag table to the macro row at x 210 to 235 um (bitmap inputs and write-combining read data over the memories on M6)
r16,rpe_slice,route,,,,2454,443,,,,detailed passes 0 to 12 left 73138 23235 22112 4493 2571 1748 1435 1167 1046 940 762 606 443 violations; in the 13th pass the kernel stopped the router (30 GB) when make ci ran beside it; no database written
r16f,rpe_top,place,-139.1,-1260.0,,6125,,,,,trial placement (scratch) on r16e: the sequencer's fan-in gates whose loads stay with the sequencer or the FIFO's flops (30 gates); beat_hold to rx_credit still -60.4 ps; TNS up from eight wr0_wstrb endpoints; dropped
r16g,rpe_top,place,-155.8,-860.0,,6813,,,,,trial placement (scratch) on r16e: as r16f with the FIFO's and steering's clock gates counted in (75 gates); no beat_hold path among the worst 120; worst the u_lockup_top chain-0 latch to scan_out[0] before stitching; kept
r16h,rpe_top,cts,-660.6,-147664.7,,,,,85.6,,scratch build of the r16e floorplan with the r15c tree and the slice's r13g views: 6090 hold buffers (6036 func and 54 shift); port registers 668 to 827 ps; worst u_slice0/beat_hold to the steering and ingress clock-gate enables (11 to 14 levels)
r16h,rpe_top,grt,-17209.3,-11264982.3,,35746,,,85.6,,CUGR with M1 below: wire overflow 35746 (376051 in r15b) and 2181 mm of wire (2438 mm); horizontal use over capacity south strip 0.76 channel3 0.75 channel2 0.64 channel1 0.59 (r15b 0.86 0.96 0.81 0.56); some short nets in full spots got guides of about 1 mm (net161: 1190 um for a 25 um connection; 13 um in r15b) and set the global-route timing
r16i,rpe_slice,grt,-629.6,-864711.4,,176,,,59.8,,scratch trial at four threads with the bitmap memory facing east toward its logic: overflow 176 (2454 in r16); placement -620.3 ps (-547.5); 13534 hold buffers after the tree (9639 func and 3895 shift; 9743 in r16); kept for routability
r16j,rpe_slice,place,-620.3,-106543.2,,,,,54.1,,project build with the bitmap facing east (6940f03) at eight threads: the same placement figures as r16i at four; worst u_outq.count_inverse[1]_reg to u_tracker.pending_s4_bit[28]_reg (27 levels)
r16j,rpe_slice,cts,-422.4,,-89.0,,,,59.8,88773,13534 hold buffers (9639 func and 3895 shift); same tree figures as the four-thread trial r16i
r16j,rpe_slice,grt,-629.6,-864711.4,,176,,,59.8,88773,overflow 176 (2454 in r16); the slice's detailed route is left for the next pass: about three hours of routing would not end before this pass closes
r17a,rpe_region_table,final,1.0,0.0,12.6,0,0,,,5070,new machine with an empty build: make rebuilt the table from 9214f24 in 13 min with the same final figures as r16a; the router finished clean
r17a,rpe_region_table,signoff,2.5,,11.0,0,0,,,,whole sign-off run SIGNOFF PASS with 27 checks passed in about 9 min at four jobs; the same figures as r16a (runs/signoff.csv unchanged)
r17b,rpe_slice,place,-620.3,-106543.2,,,,14005.5,54.1,,new machine: make rebuilt the slice from 9214f24 with the same placement as r16j
r17b,rpe_slice,cts,-422.4,-420001.7,-89.0,,,,59.8,88773,the same tree as r16j (9639 func and 3895 shift hold buffers); the stage's worst path in a new session is the input wo_grant to u_outq.u_head_gate (its budget counts from the port registers' mean arrival)
r17b,rpe_slice,grt,-629.6,-864711.4,,176,,14005.5,59.8,88773,the same global routes as r16j
r17c,rpe_top,place,-157.1,-744.7,-7.2,,,6546.4,84.7,36700,project build (floorplan of r16g) with the slice's placed abstract of r17b and the region table's routed views of r17a
r17c,rpe_top,cts,-350.6,-23643.2,-1.9,,,8063.2,85.5,46505,trial without stamps on the slice's clock-tree views of r17b (TREE_VIEWS=1): 3639 hold buffers (3416 func and 223 shift; 6090 in r16h); worst a u_lockup_top latch to beat_offset[31]_reg/SI then u_slice0/beat_hold to the ingress and steering clock-gate enables
r17c,rpe_top,grt,-7684.4,-3556033.6,-2402.2,15350,,8063.2,85.5,46505,trial: CUGR wire overflow 15350 (35746 in r16h) and 2028 mm of wire (2181); worst u_ingress.entry[2506]_reg to u_ingress.return_count[2]_reg in the west strip (16 levels) on detoured guides; not taken to detailed routing
r17d,rpe_slice,cts,-422.4,-426631.8,-82.2,,,,58.7,81343,scratch trial from the r17b stitched database at three threads: HB delay cells for hold repair and the shift pass on scan links only; 6104 hold cells (6037 func and 67 shift; 13534 in r17b) and repair no longer stopped at its cap
r17f,rpe_slice,cts,-333.4,-221267.6,-163.5,,,,58.4,80583,scratch trial: r17d and gate levelling (53 clock gates moved up 87 tree buffers; 23 buffers removed); 5365 hold cells; worst hold the input invalidate to u_tcache.invalidate_q_reg
r17g,rpe_slice,cts,-331.0,-77178.4,-156.2,,,,58.5,80773,scratch trial: r17f and the port registers held to their median (2651 registers; 504 to 619 ps after against 497 to 723 before); 5457 hold cells; worst hold rst_n to reset_n_reg; committed on branch slice-tree (bc11bba)
r17g,rpe_slice,grt,-493.0,-328498.9,,109,,,58.5,80773,scratch: the branch slice-tree (bc11bba) built again at four threads (tree figures as above); overflow 109 (176 in r17b) and 1410 mm of wire (1427); not taken to detailed routing
r17b,rpe_slice,route,,,,176,120,14005.5,59.8,88773,20 detailed passes in 2 h 53 min at eight threads and up to 35.2 GB (443 left after 13 passes in r16; 7564 after six in r13g); 117 of the 120 over the write-combining tag table at x 375 to 425 um; cell area before fill
r17b,rpe_slice,final,-658.1,-977443.2,-284.3,176,120,14005.5,59.8,88773,extracted; GDS; views one corner a session; picture runs/rpe_slice_route.png
r17b,rpe_slice,signoff,-567.3,,-284.3,176,110,13857.6,,,whole sign-off run in 43 min at four jobs: OPEN with 20 checks passed; routing (110 markers) ir drc lvs (11 shorts) slack clocks electrical open on their pending rows; worst hold from u_wcbuf.g_data[1] read data to its write_data registers
r17h,rpe_top,place,-157.0,-4713.4,-7.2,,,6535.0,84.7,36675,project build on the slice's routed views of r17b and the region table's of r17a (make final-rpe_top); placed again since the views are floorplan inputs
r17h,rpe_top,cts,-329.6,-122203.7,-60.3,,,8383.1,85.6,49735,6692 hold cells (6271 func and 421 shift; 3639 in r17c on the clock-tree views); port registers' median 694.5 ps (654.0 in r17c) with 1170 in 84 groups fed by buffers of their own (526 in 41); the slice's routed views read 1009.7 to 1093.0 ps for its longest clock-tree path against 698.9 to 773.0 in its clock-tree views
r17h,rpe_top,grt,-19553.2,-12463877.3,-3182.0,45841,,8383.1,85.6,49735,CUGR wire overflow 45841 (15350 in r17c) and 2206 mm of wire (2028); one detailed pass follows
r17h,rpe_top,route,,,,45841,140057,8383.1,85.6,49735,one detailed pass in 40 min at eight threads and up to 21.9 GB: 140057 violations by the router's count (the flow's capped count 61716; r15b: 330019); cell area before fill
r17h,rpe_top,final,-15608.9,-14201005.8,-3744.5,45841,140057,8383.1,85.6,49735,extracted; GDS with the partitions' streams; -20266.5 ps of setup at FF; setup and hold set by nets that detour around full strips
r17h,rpe_top,signoff,-15609.0,,-3744.5,45841,140057,,,,whole sign-off run (four jobs) stopped by the kernel after 37 min with the sign-off process at 45.7 GiB while routing and drc ran: 19 checks passed and slack electrical clocks open; no report
r17h,rpe_top,signoff,-15609.0,,-3744.5,45841,82524,,,,apart: --only routing ir levels in its own folder (15 min): routing open with 82524 markers and 23790 shorts; ir 14.44% VDD and 215.8% VSS; levels open on the slice; flat timing on r17a and r17b and r17h in runs/r17-flat-timing.txt
r17i,rpe_slice,cts,-331.0,-77166.9,-128.5,,,,58.5,80780,scratch: r17g with rst_n among the port registers (branch slice-tree 78bc749); worst hold the region table answer into u_tcache.fill_frame_q; 5463 hold cells
r18a,rpe_region_table,signoff,2.45,,11.0,,0,,,,whole sign-off run after the tree stage ran again on the merged clock-tree script (e55e356): SIGNOFF PASS with 27 passed and the same figures as r16a and r17a
r18b,rpe_slice,cts,-331.0,-77166.9,-128.5,,,13595.0,58.5,80780,make on e55e356 (branch slice-tree merged): repeats trial r17i; 53 clock gates moved up 87 tree buffers; 5463 hold cells
r18b,rpe_slice,grt,-723.2,-260698.9,-371.1,101,,13595.0,58.5,80780,overflow 101 in 87 gcells over the tag table (x 375 to 425 um) and beside the mask and bitmap memories (x 200 to 250 um); clocks on M2 to M6
r18c,rpe_slice,grt,-658.1,-235287.8,,341,,13595.0,58.5,80780,scratch: r18b's tree with clocks on M4 to M6; latest register clock 921.8 ps against 1086.0 on M2 to M6 and median 699.9 against 718.1; overflow 341 (M4 173 M5 73 M6 65); not taken further
r18d,rpe_top,cts,-271.0,-7003.8,,,,,85.6,,scratch: main-mode tree session on the r17h placement and the r17b slice views with the slices fed from the clock port (forty levels up); 6064 hold cells below the cap (6271 at the cap in r17h); slices' clock pins at 199 to 285 ps
r18d,rpe_top,grt,-17115.5,-6854220.4,,27682,,,85.6,,scratch: CUGR on r18d's tree without the shift pass; overflow 27682 (45841 in r17h); guide demand in runs/r18-slice-tree-route-and-top.rst
r18a,rpe_region_table,signoff,2.45,,11.0,,0,,,,whole sign-off run again after the routing ECO stage (a pass-through here) streamed its GDS anew (3d96911): SIGNOFF PASS with 27 passed and the same figures
r18b,rpe_slice,route,-723.2,-260719.9,-371.1,101,69,26196.0,96.9,80780,20 detailed passes in 2 h 49 min at eight threads (peak 34.6 GB): 64708 20995 20078 4469 ... 88 69; all 69 over the tag table; cell area and utilization with fill
r18b,rpe_slice,eco,,,,101,69,,,,routing ECO on 1171 nets (45 named): first try stopped on DRT-1231 at u_rotator.s2_data[399]_reg/SE; second try routed the whole die again (15380 violations at 30% of its first pass) and was stopped after 25 min; the stage is left to levels that set route_eco 1
r18b,rpe_slice,final,-655.2,-326826.5,-260.5,101,69,13447.2,,80780,extracted; GDS; views one corner a session; -263.7 ps hold at FF
r18b,rpe_slice,signoff,-655.2,,-263.7,101,62,13447.2,,,whole sign-off run in 57 min at four jobs: OPEN with 20 checks passed; routing (62 markers) ir drc lvs (5 shorts) slack clocks electrical open on their pending rows; pulse width now passes
r18e,rpe_top,place,-146.6,-730.7,-7.2,,,6536.5,84.7,36688,make on 3d96911: placed again since the slice's views changed; slices fed from the clock port (7a822ee)
r18e,rpe_top,cts,-328.7,-14901.7,-61.3,,,8264.7,85.6,48681,5747 hold cells (5720 func and 27 shift; 6692 in r17h); port registers' median 682.2 ps with 496 in 38 groups fed by buffers of their own
r18e,rpe_top,grt,-11515.0,-5605878.4,,34662,,8264.7,85.6,48681,CUGR wire overflow 34662 (45841 in r17h); one detailed pass follows
r18e,rpe_top,route,,,,34662,109210,8264.7,85.6,48681,one detailed pass in 49 min at eight threads and up to 21.9 GB: 109210 violations by the router's count (the flow's capped count 54992; r17h: 140057)
r18e,rpe_top,final,-10963.2,-5864084.4,-2433.6,34662,109210,8264.7,85.6,48681,extracted; GDS with the partitions' streams; -9227.2 ps of setup and -2164.1 ps of hold at FF (r17h: -15608.9 and -3744.5 ps at SS)
r18e,rpe_top,signoff,-10963.0,,-2433.6,34662,109210,,,,whole sign-off run (four jobs) alone on the machine stopped by the kernel after 37 min with the sign-off process at 47.8 GB: 20 checks passed and electrical slack clocks ir open; no report
r19a,rpe_slice,eco,,,,,53030,,,,trial scripts/eco_route_held.tcl on r18b's routing (69 violations): 2910 nets rerouted (pins and wires within 2 um of a marker) with 79676 held as fixed metal; 53030 violations after the first pass; stopped in the second
r19b,rpe_slice,eco,,,,,22108,,,,trial as r19a with pins within 1 um only: 1171 nets; 28708 violations after the first pass and 22108 after the second; 20 min and 19.5 GB at eight threads; the 81413 held wires came back unchanged
r19c,rpe_slice,eco,,,,,,,,,trial as r19b keeping the nets' old guides: the first pass's counts at 30% and 60% equalled r19b's; stopped
r19d,rpe_slice,eco,,,,,1701,,,,trial with the 45 named nets and 5 with a pin on a marker (50 nets) and their old guides: 1701 violations after the first pass; at least 1619 name a rerouted net
r19e,rpe_top,route,,,,34662,47861,8264.7,85.6,48681,five detailed passes on r18e's tree and global routes in 3 h 56 min at eight threads and up to 23.4 GB: 109210 66556 66568 52478 47861 violations by the router's count (the flow's capped count 32314); 16679 shorts (33856 after r18e's one pass)
r19e,rpe_top,final,-11205.0,-6040388.6,-2441.2,34662,47861,8264.7,85.6,48681,extracted; GDS with the partitions' streams; -9449.5 ps of setup and -2170.0 ps of hold at FF (r18e: -10963.2 and -2433.6 ps at SS)
r19e,rpe_top,signoff,-11205.0,,-2441.2,34662,47861,7996.4,85.6,48683,whole sign-off run (eight jobs) alone on the machine: SIGNOFF OPEN in 1 h 51 min with the sign-off process at 24.6 GB; 21 passed; routing (61410 markers in 37 of 40 items) drc (5805 markers in 21 of 24 items in 389 of 1944 windows) lvs (430 shorts) slack ir clocks electrical and levels open
r19e,rpe_top,flat,-11205.3,-10796889.0,-2441.2,,,,,,flat timing on the sign-off netlists and parasitics of r18a r18b and r19e (make project-checks at four threads: 48 min and 7.7 GB); top registers clocked 603.4 to 3496.2 ps at SS; R12 answer into u_slice0 -824.9 ps and miss from u_slice0 -1025.5 ps; runs/r19-flat-timing.txt
r20a,rpe_top,grt,-17162.3,-3005615.6,-704.7,75409,,8107.4,85.5,47735,trial on 9aa2989 from a scratch worktree at eight threads: ingress pins in four groups of 161 at the beat strips' mouths; placed -286.9 ps; 4977 hold cells; west strip M3 85% of its tracks; hottest bins at channel1's mouth
r20b,rpe_top,grt,-14665.3,-11204664.6,-3016.6,107731,,7935.3,85.4,46259,trial as r20a with each group's FIFO entries and spine flops held to the west strip beside the group and the mouth (90 um) and the decoder's copied bits in the north group; placed -238.9 ps; bins at the mouths' west ends at two to four times their M2 and M3 tracks
r20c,rpe_top,grt,-23207.8,-2544083.4,-2014.9,127901,,7843.9,85.3,45409,trial as r20b with the groups held to the mouths only (150 um) and r20e's write-port pins; 1583 of 5144 entries left in the west strip by legalization; bins up to seven times their M2 tracks
r20d,rpe_top,grt,-8822.7,-6887368.3,-2882.6,44302,,8279.6,85.6,48520,trial on r19e's pins with the spine flops held in 8 um boxes over their beat pins and r20e's write-port pins (seven threads); the spine's M3 guides in the west strip rose from 15229 to 19477 um
r20e,rpe_top,grt,-8890.2,-7098135.5,-4606.2,30674,,8293.7,85.6,48856,trial on r19e's floorplan with the 76 unsourced write-port pins four M5 tracks apart west of wo_grant (seven threads); placed -142.3 ps; tree -214.7 ps; 5742 hold cells; the same routes with region adjustments of 0.5 on M3 and M5 in the west and middle strips
r20f,rpe_top,grt,-4951.6,-3849080.3,-2063.1,44415,,8293.7,85.6,48856,r20e's tree routed with M3 at 0.5 and M5 at 0.35: west strip M3 66% and M5 59% of its tracks (92% and 72% in r20e); M3 bins over 100% 5 (56); overflow counted against the smaller capacity
r20h,rpe_top,grt,-7448.0,-6901393.6,-3519.6,58418,,8293.7,85.6,48856,r20f with M4 at 0.3 as well (seven threads): M4 bins over 100% 14 (98) but M2 bins 22 (11); not kept
r20g,rpe_top,grt,-4951.6,-3849080.3,-2063.1,44415,,8293.7,85.6,48856,make grt-rpe_top on 214fb3b at eight threads (47 min and 2.7 GB at most): r20e placement and tree and r20f global routes exactly; placed -142.3 ps; tree -214.7 ps with 5742 hold cells; not routed in detail
r21a,rpe_slice,place,-474.4,-90014.1,-7.2,,,12450.6,55.1,71282,retimed rotator tracker and queue with the queue's count and read pointer clocked every cycle (two threads; 44 min; 1.4 GB): rotator S2 to S3 +341.3; tracker -317.6 at pending_s4; wo_grant to count_port_n[1] -283.7 and S1 to S2 -252.8; not kept
r21b,rpe_slice,place,-341.5,-40802.9,-7.2,,,12526.9,55.3,71030,r21a with the three queue clock gates back and the S1 word select one-hot per line word (two threads; 36 min; 1.5 GB): rotator S2 to S3 +367.6 and S1 to S2 +36.9; tracker -341.5 at pending_s4 from queue_count through the stall decode; wo_grant +50.2; wo outputs -9.1
r23a,rpe_slice,place,-329.2,-9659.9,-7.2,,,12710.2,55.9,75711,make place-rpe_slice THREADS=2 on 27e0d5f (stall decided a cycle ahead in 13 copies; WRITE_QUEUE_DEPTH 4): worst sweep_allow_reg to u_wcbuf.g_data[0] ren_in; copies' inputs at -325.0 ps from s3_line[4] through the S3 limit check; 73226 cells synthesized
r23b,rpe_slice,place,-535.2,-17617.7,-7.2,,,12589.6,55.5,74315,as r23a on 923d9e0 (queue term on any full line in S4): worst u_tracker.counter_busy[33] through total_high_next to former_move_reg; 71850 cells synthesized
r23c,rpe_slice,place,-1133.7,-34978.9,-6.5,,,12708.2,55.8,75325,as r23a on 88ad9d4 (total without the cycle's response): worst u_tcache.fill_limit_q[4] to s4_push_possible_reg with 831 ps slew left by electrical repair; copies' inputs at -419.6 ps from u_wcbuf.s6_hit; 72685 cells synthesized
r22a,rpe_top,grt,-4910.4,-2156775.1,-3800.2,21037,,8150.1,85.5,47274,tree from r20g's scan database at four threads with the top's registers brought to the slices' register arrival (12 chain buffers per root; slices 982 to 993 ps and the top 972 ps late at SS) and port registers to the mean of all registers; tree -497.3 ps with 4268 hold cells; west strip M3 61% of its tracks
r22b,rpe_top,grt,-5367.5,-3300656.8,-2907.8,20150,,8113.5,85.5,46928,r22a with the clock gates levelled (18 gates up 26 buffers); tree -420.8 ps with 3940 hold cells (426 at slice pins); clocks on the global routes 907 to 3783 ps against 769 to 1110 ps at the tree; 423 of 2067 port registers beyond 45.5 ps of the mean at SS after the tree (457 in r20g); R12 miss of u_slice0 -81.6 ps hold after the tree
r22c,rpe_top,cts,-571.4,-31384.9,-145.0,,,8131.3,85.5,47085,r22b with input registers 35 ps ahead of the mean and 12 feed-correction rounds: feeds of 23 groups changed in every round; 4087 hold cells; 421 port registers beyond the window; not kept and global route stopped
r22d,rpe_top,grt,-5367.5,-3300656.8,-2907.8,20150,,8113.5,85.5,46928,r22b's flow as committed (0a7883c) run again: the same tree and global routes to the last figure
r22e,rpe_top,cts,-577.5,-37510.7,-119.6,,,8099.0,85.5,46838,r22b with every port register 40 ps ahead of the mean: input hold -163.2 to -119.6 ps and output setup -70.5 to -20.6 ps but 818 port registers beyond 45.5 ps of the mean and the scan inputs' path into u_slice0 at -577.5 ps; 3888 hold cells; not kept and global route stopped
r25a,rpe_top,grt,-5367.5,-3301646.5,-2907.8,20150,,8113.5,85.5,46928,r22d's tree routed again at four threads (TNS -3301.6 ns against the -3300.7 ns recorded for r22d and every other figure the same); the 1123 clock nets take 85775 um of route with 14548 um on M2 and M3 where alone they take 58005 um on M4 to M7; ingress entry leaves up to 8.8 times their own route; register clocks 960 to 3993 ps late at SS
r25b,rpe_top,grt,-5505.9,-3035328.1,-2359.2,20397,,8110.2,85.5,46926,tree again from r20g's scan database with the lockup latches' paths cut in the main mode; tree -517.2 ps (rst_n's one-period bound since the scan inputs' -420.8 ps are gone) with TNS -3.77 ns and 3940 hold cells; input hold -163.5 ps after the tree
r25c,rpe_top,grt,-5666.3,-2143684.7,-313.0,17478,,8113.5,85.5,46928,probes on r22d's global-route database without pin access; clock nets routed alone in a session of their own and held as obstructions while the other nets route (r25d's flow); a second global_route in one session gave 62225 with or without the obstructions; an incremental route after the clock pass reroutes in FastRoute and was stopped after 14 min; critical nets at 10% 24786 and -4935.3 ps; clocks from M5 22346 and from M6 25517; the clock NDR and -resistance_aware change nothing; with the clocks first M2 at 0.15 gave 14372 and -4877.3 ps and M2 at 0.15 with M4 at 0.05 gave 13297 and -6697.1 ps
r25d,rpe_top,grt,-4489.8,-2479519.3,-313.4,17052,,8110.2,85.5,46926,r25b's tree with route_clocks_first (8 min 38 s): clock nets 58007 um on M4 to M7 and held as obstructions; register clocks 839 to 1296 ps late at SS (mean 998.3 ps); hold at FF -255.1 ps; worst paths pin_beat[155] into the FIFO entries; read_guides after the route dropped every signal net's guides (fixed in r25e)
r25e,rpe_top,grt,-7405.5,-2250248.1,-313.3,15025,,8110.2,85.5,46926,r25d with M2 held back by 0.15 in place of 0.3 at CUGR's M2 bottleneck by the west strip: worst a scan link into beat_byte_en[31]_reg/SI and the worst signal path -6603.0 ps; M2 bins over 100% 27 and M4 135; not kept
r25f,rpe_top,grt,-4489.8,-2479519.3,-313.4,17052,,8110.2,85.5,46926,r25d's flow as committed with the clock guides read before the other nets route (7 min 55 s): r25d's figures exactly; guides on all but 89 of 49331 signal nets; M2 bins over 100% 3 and M4 138 against 5 and 79 in r25a; west strip M3 60% and M5 60% of their tracks
r25g,rpe_top,grt,-4350.8,-2002433.6,-313.4,16372,,8110.2,85.5,46926,r25f with M3 held back by 0.4 in place of 0.5 (7 min 46 s) as its probe on r25f's database gave to the last figure; west strip M3 guides 69% of its tracks (60% in r25f) with one M3 bin over 100% and M4 140; probes on the same database with M5 at 0.25 gave 15068 and -4650.6 ps and with both 15227 and -5914.8 ps
