include = ["signoff/drb.limits.toml", "$frozen_except"]
design = "designs/drb.json"
patience = 6

# kit is the variant that flow/kit.mk writes. partition_views are the top's
# copy of the partition's ECO views. frozen_start is the frozen top's routed
# layout, layout_def the ECO's, which the ECO stage also points at its swapped
# layout for sign-off's extraction.
# frozen_except holds the frozen check's except list, which make
# drb-eco-except writes from the ECO's netlist.
[vars]
kit = "build/kit"
partition_views = "build/drb_eco/partition"
frozen_start = "build/drb/final.def"
layout_def = "build/drb_eco/final.def"
frozen_except = "build/drb_eco/frozen_except.toml"

[files]
synth = "build/drb/synth.v"
def = "$layout_def"
gds = "build/drb_eco/final.gds"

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

[[macro]]
name = "ingest"
lef = "$partition_views/ingest.lef"
gds = "$partition_views/final.gds"
lib = { slow = "$partition_views/ingest_slow.lib", typical = "$partition_views/ingest_typ.lib", fast = "$partition_views/ingest_fast.lib" }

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

# function-mode budget of the scan ports, which carry nothing in that mode,
# and the other ports in shift mode at the function budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# register port bits that the design leaves unread
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port takes word addresses, so reg_addr[1:0] are ignored, and every register is 16 bits wide, so reg_wdata[31:16] are not stored (interface document, register port)"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["spill"]
to = ["u_drain_arbiter.u_spill_sync.first_stage"]
reason = "spill is an asynchronous input and enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.frame_toggle", "u_link_fifo.read_gray", "u_link_fifo.write_gray", "u_reg_port.request_toggle", "u_reg_port.response_toggle"]
reason = "the frame acknowledge and the register request and response are toggles, and the link FIFO pointers are Gray coded, so one bit changes at a time into each two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_up_sync.first_stage"]
reason = "the link reset enters clk_core as data through a two-flop synchronizer, so the FIFO write side and the drain arbiter see it at a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_reset.first_stage", "u_link_reset.second_stage"]
reason = "the link reset asserts asynchronously and is released through its reset synchronizer on clk_link"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage", "u_reg_up_sync.first_stage"]
reason = "the register reset clears the register port's outputs asynchronously through its reset synchronizer on clk_reg, and enters the port's state machine as data through a two-flop synchronizer, so that nothing the core domain samples is cleared between clk_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset asserts asynchronously and is released through the reset synchronizer of each domain, since it also clears both sides of the link FIFO and the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_data", "u_reg_port.held_address"]
to = ["u_reg_port.request_write", "u_reg_port.request_data", "u_reg_port.request_address"]
reason = "held register request, stable from the request toggle until the acknowledge, and taken on clk_core once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "held read data, stable from the response toggle until the next request, and taken on clk_reg once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.g_entry[*].stored"]
reason = "link FIFO words, read on clk_link only behind the synchronized Gray write pointer, so an entry is stable while it is read"

# the kit's extra rules on the flat 11.5 mm2 top had not ended after 95
# minutes with 35 GB of memory; they are left out, as at a release of over
# 10,000 cells, and the run prints that they are
[decks]
extra_rules = false

# hand-off views kept in the repository, the netlist as its checksum
[[rebuilt]]
committed = "handoff/drb_eco/drb.lef"
built = "build/handoff/drb_eco/drb.lef"

[[rebuilt]]
committed = "handoff/drb_eco/drb_*.lib"
built = "build/handoff/drb_eco/drb_*.lib"

[[rebuilt]]
committed = "handoff/drb_eco/drb_pins.txt"
built = "build/handoff/drb_eco/drb_pins.txt"

[[rebuilt]]
committed = "handoff/drb_eco/drb_*.sdc"
built = "build/handoff/drb_eco/drb_*.sdc"

[[rebuilt]]
committed = "handoff/drb_eco/drb.v.sha256"
built = "build/handoff/drb_eco/drb.v.sha256"
