include = "signoff/ingest.limits.toml"
design = "designs/ingest.json"
patience = 4

# the routed repair takes its parasitics from a run on the routed layout before
# it (-D layout=8_finish). partition_build is the partition's build folder,
# which a trial layout can replace
[vars]
layout = "final"
partition_build = "build/ingest"

[files]
synth = "$partition_build/synth.v"
def = "$partition_build/$layout.def"
gds = "$partition_build/final.gds"

# every level is timed with the installed kit's cell Liberty, which the
# layout flow also reads at each stage
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

# the partition holds over 40,000 cells, where a release also leaves out the
# kit's extra rules, which run on one core over the whole 2.3 mm2 die
[decks]
extra_rules = false

# hand-off views kept in the repository, the netlist as its checksum
[[rebuilt]]
committed = "handoff/ingest/ingest.lef"
built = "build/handoff/ingest/ingest.lef"

[[rebuilt]]
committed = "handoff/ingest/ingest_*.lib"
built = "build/handoff/ingest/ingest_*.lib"

[[rebuilt]]
committed = "handoff/ingest/ingest_pins.txt"
built = "build/handoff/ingest/ingest_pins.txt"

[[rebuilt]]
committed = "handoff/ingest/ingest_*.sdc"
built = "build/handoff/ingest/ingest_*.sdc"

[[rebuilt]]
committed = "handoff/ingest/ingest.v.sha256"
built = "build/handoff/ingest/ingest.v.sha256"
