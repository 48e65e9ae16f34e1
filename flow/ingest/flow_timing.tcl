# scan_en only moves in shift mode, whose 40 ns period sign-off times. at the
# functional period its setup paths drew chains of repair buffers across the
# die, so from the tree on they keep their hold checks and lose setup.
set_false_path -setup -from [get_ports scan_en]

# sign-off extracts the slow corner with its maximum wires, which read up to
# 0.36 ns later than the flow's nominal extraction on the SRAM read paths.
# the flow alone derates late wires by that much more.
set_timing_derate -late -net_delay 1.17
