# laypnr's repairs may otherwise swap pins and rebuild cones, which the
# frozen logic check of an ECO does not allow
set_opt_config -keep_logic 1
