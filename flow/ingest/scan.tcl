set stage_input 1_floorplan
source flow/common/load.tcl

set scan_enable_port scan_en
source flow/common/scan_swap.tcl

# every register of the partition is on clk_core and must be in a chain
if {[llength $left]} {
  error "[llength $left] flops were not swapped"
}

write_db $build/2_scan.odb
write_def $build/2_scan.def
