include = "signoff/drb.limits.toml"
design = "designs/drb.json"
patience = 6

[files]
synth = "build/drb/synth.v"
def = "build/drb/final.def"
gds = "build/drb/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ingest"
lef = "build/ingest/ingest.lef"
gds = "build/ingest/final.gds"
lib = { slow = "build/ingest/ingest_slow.lib", typical = "build/ingest/ingest_typ.lib", fast = "build/ingest/ingest_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/drb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by the layout flow"

# function-mode budget of the scan ports, a quarter of the period as in
# shift mode, and the other ports in shift mode at the function budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.08]
output_ns = [0.0, 2.08]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20
