# layout picture of a level from its DEF, for the README and runs/
# usage: openroad -no_init -exit scripts/layout_picture.tcl, with DEF, PICTURE and PARTITION_LEF set
source [file join [file dirname [info script]] .. flow kit.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $sram_lefs {
  read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.5 $::env(PICTURE)
