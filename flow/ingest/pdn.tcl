set stage_input 2_scan
source flow/common/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$|^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on Metal1 meet straps on TopMetal1, which are also the partition's
# supply pins. the top joins them from TopMetal2, and a pitch of 50.4 um
# keeps the drop along the rails well inside the partition's share.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# the macros' supply pins are upright stripes on Metal4. straps on Metal5
# cross them every 10 um, so that every VDD! stripe, including the short
# ones at the pin edge, is met, and TopMetal1 feeds the straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
