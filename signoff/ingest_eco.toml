include = ["signoff/ingest.limits.toml", "$frozen_except"]
design = "designs/ingest.json"
patience = 4

# kit is the variant that flow/kit.mk writes. frozen_start is the frozen
# partition's routed layout, layout_def the ECO's, which the ECO stage also
# points at its swapped layout for sign-off's extraction.
# frozen_except holds the frozen check's except list, which make
# ingest-eco-except writes from the ECO's netlist.
[vars]
kit = "build/kit"
frozen_start = "build/ingest/final.def"
layout_def = "build/ingest_eco/final.def"
frozen_except = "build/ingest_eco/frozen_except.toml"

[files]
synth = "build/ingest/synth.v"
def = "$layout_def"
gds = "build/ingest_eco/final.gds"

# the removed cells' abstracts and Liberty (build/eco/removed_cells*) are read
# only so that the frozen check can read the start's layout and logic. the
# targets check fails on any of them in the ECO's netlists.
[platform]
lef = ["$kit/platform/lef/sg13g2_tech.lef", "$kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "build/eco/removed_cells.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = "build/eco/removed_cells_slow_1p08V_125C.lib"
rcx = "$kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = "build/eco/removed_cells_typ_1p20V_25C.lib"
rcx = "$kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = "build/eco/removed_cells_fast_1p32V_m40C.lib"
rcx = "$kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

[frozen]
start = "$frozen_start"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update removes cells and raises wire capacitance after sign-off, so the ECO may only swap, add and legalize cells and reroute their nets. sg13g2_a221oi_1 is removed and has no other size, so each one is split into two cells that make eco-split-proof proves equal to it. frozen_except lists exactly the registers whose logic, or whose clock gate enable, passes through a split cell (flow/eco/frozen_except.py on the final netlist)"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ingest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingest_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["drain_slice[4]"]
reason = "the interface carries five slice bits, but the partition holds 16 slices and is drained only for a slice with a nonzero count, so the top bit is always low here"

# port budgets derived from the top: hit pins take the top's 3.75 ns plus
# its port buffer and edge wire, rst_n the wire from the top's core reset
# synchronizer at the spine's centre, other spine pins half the period each
# side
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.083]
output_ns = [0.0, 2.083]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[decks]
extra_rules = false

# hand-off views kept in the repository, the netlist as its checksum
[[rebuilt]]
committed = "handoff/ingest_eco/ingest.lef"
built = "build/handoff/ingest_eco/ingest.lef"

[[rebuilt]]
committed = "handoff/ingest_eco/ingest_*.lib"
built = "build/handoff/ingest_eco/ingest_*.lib"

[[rebuilt]]
committed = "handoff/ingest_eco/ingest_pins.txt"
built = "build/handoff/ingest_eco/ingest_pins.txt"

[[rebuilt]]
committed = "handoff/ingest_eco/ingest_*.sdc"
built = "build/handoff/ingest_eco/ingest_*.sdc"

[[rebuilt]]
committed = "handoff/ingest_eco/ingest.v.sha256"
built = "build/handoff/ingest_eco/ingest.v.sha256"
