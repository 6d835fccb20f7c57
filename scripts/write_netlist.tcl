# netlist of a level from its DEF, with the scan chains as stitched
# usage: openroad -no_init -exit scripts/write_netlist.tcl, with DEF, NETLIST and PARTITION_LEF set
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

# physical cells have no function, so they stay out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
