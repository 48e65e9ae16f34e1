set place_density 0.60
set scan_chain_count 8
