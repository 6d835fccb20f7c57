# usage: laypnr -exit scripts/spare_check_test.tcl in a level's build folder, with PROJECT_ROOT,
# BLOCK and CASE set; exits 0 when the stage's spare check judges the altered database as it must
set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_db final.odb
set block [ord::get_db_block]
set spare [$block findInst spare_00_nand2]
$spare setDoNotTouch 0
[$block findNet spare_00_low] setDoNotTouch 0

switch -- $::env(CASE) {
  none {}
  lost {
    odb::dbInst_destroy $spare
  }
  resized {
    $spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
  }
  used {
    [$spare findITerm Y] connect [odb::dbNet_create $block spare_check_load]
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

set refused [catch {check_spares {*}$spare_pitch $spare_min_row_length 0} message]
puts "case $::env(CASE): [expr {$refused ? "refused" : "accepted"}] ($message)"
exit [expr {$refused == ($::env(CASE) ne "none") ? 0 : 1}]
