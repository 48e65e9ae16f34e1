set place_density 0.60
# the placer's draw. PLACE_SEED gives another draw of the same flow, to
# judge how far a result depends on it
set place_seed 1
if {[info exists ::env(PLACE_SEED)]} {
  set place_seed $::env(PLACE_SEED)
}
set scan_chain_count 8
