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
lib = { slow = "build/ingest/ingest_slow.lib", fast = "build/ingest/ingest_fast.lib" }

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
