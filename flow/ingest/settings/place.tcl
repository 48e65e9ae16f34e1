set place_density 0.60
# the placer's draw. PLACE_SEED gives another draw of the same flow, to
# judge how far a result depends on it. Draws 1 and 2 of the release on
# the kit's Liberty 0.1.4 met recovery alike, and draw 2 also met setup.
set place_seed 2
if {[info exists ::env(PLACE_SEED)]} {
  set place_seed $::env(PLACE_SEED)
}
set scan_chain_count 8
