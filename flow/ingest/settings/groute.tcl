# Metal2 keeps the most in reserve for pin access. Metal3 and Metal5 carry
# every wire into the pin channels and the central band, so they keep little.
set groute_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
