# ASAP7 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# The first threshold voltage gives the flops, clock buffers, taps and ties.
set vt_list {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]

proc stdcell_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

set seq_lib_slow $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set stdcell_lefs {}
foreach vt $vt_list {
  lappend stdcell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# Memories have a typical view only, used at every corner.
proc macro_lib {name} { return $::lib_dir/$name.lib }
proc macro_lef {name} { return $::lef_dir/$name.lef }

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tie_high "TIEHIx1_ASAP7_75t_$primary_tag H"
set tie_low "TIELOx1_ASAP7_75t_$primary_tag L"
set min_buffer "BUFx2_ASAP7_75t_$primary_tag A Y"
set clock_gate_cell ICGx1_ASAP7_75t_$primary_tag
set flop_cell DFFHQNx1_ASAP7_75t_$primary_tag

# Fractional-drive cells are barred for congestion, as in the platform. DFFHQx4 has no
# scan twin, so every flop maps to DFFHQNx1 and is swapped to SDFHx1 later.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Buffers and inverters that the flow inserts stay off SLVT, which is kept for the logic
# that needs it (at most 32% of the cells).
lappend dont_use_place BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
