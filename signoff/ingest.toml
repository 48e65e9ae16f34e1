include = "signoff/ingest.limits.toml"
design = "designs/ingest.json"
patience = 4

[files]
synth = "build/ingest/synth.v"
def = "build/ingest/final.def"
gds = "build/ingest/final.gds"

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
