run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,note
r01a,rpe_region_table,place,-57.8,-1265.5,12.3,,,603.0,39.0,3627,RTL ebc29d6; 82 x 282 um core; port buffers on inputs
r01b,rpe_region_table,place,5.2,0.0,-7.2,,,584.7,38.9,3440,inputs unbuffered; SLVT 34.7%
r01c,rpe_region_table,place,-48.1,-48.1,-7.2,,,569.6,52.8,3385,core 56.8 x 299.7 um; SLVT 35.3%
r01d,rpe_region_table,place,-50.7,-51.8,-7.2,,,577.4,52.9,3449,no SLVT in mapping
r01e,rpe_region_table,place,-40.7,-520.3,-7.2,,,577.4,52.9,3449,BUFx4f output buffers
r02,rpe_top,synth,,,,,,4866.9,,32499,RTL 1baa6ad; partitions black boxes; 9831 flops
r03a,rpe_slice,place,-511.8,-986250.4,-6.4,,,13120.0,55.0,82954,first slice RTL (uncommitted); 76006 cells at synthesis
r03b,rpe_slice,place,-579.5,-1338568.7,-5.0,,,12900.3,54.4,80538,later slice RTL; memory row in the wrong order
r05a,rpe_slice,place,-545.3,-785830.1,-3.9,,,11200.5,53.6,65830,RTL c9bfe81; core 71 um high for a 3:2 top; 63923 cells at synthesis
r05b,rpe_region_table,place,-72.8,-472.7,-7.2,,,,,,core 326.5 um high to match the slice stack
r05c,rpe_top,place,,,,,,,,32553,global placement done; detailed placement failed DPL-0036
