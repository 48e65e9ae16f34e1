yosys read_liberty -ignore_miss_func $::env(CELL_LIB)
yosys read_verilog flow/eco/split_proof.v
yosys flatten
yosys opt_clean
foreach form {split_by_c1 split_by_a split_by_b} {
  yosys miter -equiv -make_assert -flatten split_gold $form ${form}_miter
}
foreach form {split_by_c1 split_by_a split_by_b} {
  yosys sat -verify -prove-asserts -show-ports ${form}_miter
}
