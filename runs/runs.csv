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
