set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set corner $::env(CORNER)

read_views $corner
read_db final.odb

# A driving cell on the clock port would be counted into every arc of the view.
# The constraints are copied without set_driving_cell, with the files they source.
file mkdir abstract_sdc
foreach source_file [glob [file dirname $sdc_func]/*.sdc] {
  set sdc_in [open $source_file r]
  set sdc_out [open abstract_sdc/[file tail $source_file] w]
  while {[gets $sdc_in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
}
read_tree_constraints abstract_sdc/[file tail $sdc_func]
read_spef final.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $design_name.lef
  open_pin_windows $design_name.lef $pin_layer $pin_window_margin $pin_window_depth
}
write_timing_model -library_name ${design_name}_$corner $design_name.$corner.lib
