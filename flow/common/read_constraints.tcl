read_sdc $::env(SDC_FUNC)

# the flow frees scan_en, which sign-off holds low, so that the chains are
# timed and repaired at the functional clock and scan_en gets a buffer tree.
# source this again after the clock tree, with ::clock_tree_built set.
unset_case_analysis [get_ports scan_en]
