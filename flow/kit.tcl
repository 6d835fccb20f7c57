set platform_dir $::env(FLOW_HOME)/platforms/asap7

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set sram_lefs [list $platform_dir/lef/fakeram_256x64.lef]

# liberty by corner, every threshold flavor
set corner_libs [dict create]
foreach corner {SS TT FF} {
  set libs {}
  foreach flavor {RVT LVT SLVT} {
    lappend libs \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  # the macro has a typical view only, used at every corner
  lappend libs $platform_dir/lib/NLDM/fakeram_256x64.lib
  dict set corner_libs $corner $libs
}

# the same cells that synthesis leaves out, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set sram_master fakeram_256x64
# macro and partition pins lie on the M4 and M5 tracks only where their origins are whole numbers of this pitch
set macro_track_pitch 0.048

# scan cells: the kit's scan flop has only QN, like the flops it replaces
set scan_swap_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_buffer BUFx2_ASAP7_75t_R
set input_port_buffer BUFx2_ASAP7_75t_R

set filler_cells {}
foreach flavor {R L SL} {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${size}_ASAP7_75t_$flavor
  }
}

