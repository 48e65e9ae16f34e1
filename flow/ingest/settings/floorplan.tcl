# outline
set target_utilization 0.52
# tie cells and the timing-driven placer's buffers add this share of cell
# area before utilization is measured after global placement
set placement_growth 1.10
set height_over_width 1.5
set core_margin_x 4.8
set core_margin_y 7.56
# the die width frozen with the outline at the second RTL freeze, which the
# die-area goal holds. the area above only checks that the netlist still
# fits it.
set frozen_die_width 1565.76

# sram column
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_bank_pattern {bank[^0-9]*([0-9]+)}
set pin_channel 240.0
set central_band 260.0
set sram_halo 10.0

# pins
set pin_layer Metal3
set east_pin_pitch 0.84
