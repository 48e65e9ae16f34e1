# scan_en is timed against clk_core, which has no common edge with clk_link
# or clk_reg in function mode. Its paths into those domains are timed in
# shift mode alone, so here they only get their buffer tree.
set_false_path -from [get_ports scan_en] -to [concat [all_registers -clock clk_link] [all_registers -clock clk_reg]]

# From the clock tree on, scan_en gets four clk_core cycles, close to the
# 40 ns shift period in which sign-off times it. It is held low in function
# mode, and a one-cycle budget only piles buffers onto its tree across the
# spine and into the reset pins.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold -from [get_ports scan_en]
}
