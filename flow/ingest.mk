INGEST_BUILD ?= $(BUILD)/ingest
INGEST_REPORTS = $(INGEST_BUILD)/reports

INGEST_RTL ?= $(wildcard rtl/common/*_pkg.sv rtl/ingest/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/ingest/*.sv))
INGEST_SDC_FUNC = constraints/ingest_func.sdc
INGEST_SDC_SHIFT = constraints/ingest_shift.sdc

# scan flops are left to the layout, which swaps every register for its twin
INGEST_SYNTH_DONT_USE ?= sg13g2_sdf*

INGEST_LIBS_slow = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
INGEST_LIBS_fast = $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
INGEST_LIBS_typ = $(CELL_LIB_TYP) $(SRAM_LIB_TYP)

INGEST_ENV = DESIGN=ingest LEVEL_BUILD=$(INGEST_BUILD) \
  MACRO_LEFS="$(SRAM_LEF)" LIBS="$(INGEST_LIBS_slow)" SDC_FUNC=$(INGEST_SDC_FUNC)

# each stage saves its database and a DEF, and logs beside it
define ingest_layout_stage
	mkdir -p $(INGEST_REPORTS)
	$(INGEST_ENV) $(3) $(PNR) -log $(INGEST_BUILD)/$(1).log $(2)
endef

.PHONY: ingest-placed-views ingest-floorplan-check ingest ingest-synth ingest-floorplan ingest-scan ingest-pdn ingest-place \
  ingest-cts ingest-groute ingest-route ingest-repair ingest-finish \
  ingest-check ingest-picture ingest-equiv ingest-views ingest-clean

ingest: ingest-check ingest-picture ingest-equiv ingest-finish ingest-views

ingest-synth: $(INGEST_BUILD)/synth.v
ingest-floorplan: $(INGEST_BUILD)/1_floorplan.odb
ingest-scan: $(INGEST_BUILD)/2_scan.odb
ingest-pdn: $(INGEST_BUILD)/3_pdn.odb
ingest-place: $(INGEST_BUILD)/4_place.odb
ingest-cts: $(INGEST_BUILD)/5_cts.odb
ingest-groute: $(INGEST_BUILD)/6_groute.odb
ingest-route: $(INGEST_BUILD)/7_route.odb
ingest-repair: $(INGEST_BUILD)/9_repair.odb
ingest-finish: $(INGEST_BUILD)/final.gds $(INGEST_BUILD)/ingest_pins.txt $(INGEST_BUILD)/ingest_routed.png
ingest-check: $(INGEST_REPORTS)/checks.rpt
ingest-picture: $(INGEST_BUILD)/ingest_place.png
ingest-equiv: $(INGEST_BUILD)/equivalence/passed
ingest-views: $(INGEST_BUILD)/ingest.lef $(INGEST_BUILD)/ingest_slow.lib $(INGEST_BUILD)/ingest_typ.lib $(INGEST_BUILD)/ingest_fast.lib \
  $(INGEST_BUILD)/ingest_pins.txt

$(INGEST_BUILD)/synth.v: $(INGEST_RTL) $(INGEST_SDC_FUNC) tools/synth.tcl
	mkdir -p $(INGEST_BUILD)
	DESIGN=ingest SYNTH_OUT=$(INGEST_BUILD) RTL_FILES="$(INGEST_RTL)" \
	  SYNTH_LIBS="$(INGEST_LIBS_slow)" SYNTH_DONT_USE="$(INGEST_SYNTH_DONT_USE)" \
	  SDC_FILE=$(INGEST_SDC_FUNC) SDC_DIR=/opt/signoff \
	  $(SYNTHESIZE) 2>&1 | tee $(INGEST_BUILD)/synth.log
	python3 tools/unit_counts.py $(INGEST_BUILD)/synth_units.rpt $(INGEST_BUILD)/synth_units.txt

INGEST_COMMON = flow/common/load.tcl flow/common/read_constraints.tcl

# settings by stage, each a prerequisite of the stages that read it
INGEST_SETTINGS = flow/ingest/settings

$(INGEST_BUILD)/1_floorplan.odb: $(INGEST_BUILD)/synth.v flow/ingest/floorplan.tcl $(INGEST_COMMON) \
  $(INGEST_SETTINGS)/floorplan.tcl flow/common/tracks.tcl flow/common/scan_cells.tcl
	$(call ingest_layout_stage,1_floorplan,flow/ingest/floorplan.tcl)

$(INGEST_BUILD)/2_scan.odb: $(INGEST_BUILD)/1_floorplan.odb flow/ingest/scan.tcl flow/common/scan_swap.tcl
	$(call ingest_layout_stage,2_scan,flow/ingest/scan.tcl)

$(INGEST_BUILD)/3_pdn.odb: $(INGEST_BUILD)/2_scan.odb flow/ingest/pdn.tcl
	$(call ingest_layout_stage,3_pdn,flow/ingest/pdn.tcl)

$(INGEST_BUILD)/4_place.odb: $(INGEST_BUILD)/3_pdn.odb flow/ingest/place.tcl flow/common/scan_stitch.tcl \
  $(INGEST_SETTINGS)/place.tcl flow/common/report_stage.tcl flow/common/fences.tcl
	$(call ingest_layout_stage,4_place,flow/ingest/place.tcl)

# from the clock tree on, hold is repaired at the fast corner too
INGEST_CORNERS = FAST_LIBS="$(INGEST_LIBS_fast)"

$(INGEST_BUILD)/5_cts.odb: $(INGEST_BUILD)/4_place.odb flow/ingest/5_cts.tcl $(INGEST_COMMON) \
  $(INGEST_SETTINGS)/cts.tcl flow/common/report_stage.tcl flow/common/fences.tcl flow/ingest/flow_timing.tcl
	$(call ingest_layout_stage,5_cts,flow/ingest/5_cts.tcl,$(INGEST_CORNERS))

$(INGEST_BUILD)/6_groute.odb: $(INGEST_BUILD)/5_cts.odb flow/ingest/6_groute.tcl $(INGEST_COMMON) \
  $(INGEST_SETTINGS)/cts.tcl $(INGEST_SETTINGS)/groute.tcl flow/common/report_stage.tcl flow/common/fences.tcl flow/ingest/flow_timing.tcl
	$(call ingest_layout_stage,6_groute,flow/ingest/6_groute.tcl,$(INGEST_CORNERS))

$(INGEST_BUILD)/7_route.odb: $(INGEST_BUILD)/6_groute.odb flow/ingest/7_route.tcl $(INGEST_COMMON) \
  $(INGEST_SETTINGS)/cts.tcl flow/ingest/flow_timing.tcl $(ROUTED_REPAIR)
	$(call ingest_layout_stage,7_route,flow/ingest/7_route.tcl,$(INGEST_CORNERS))

$(INGEST_BUILD)/8_finish.odb: $(INGEST_BUILD)/7_route.odb flow/ingest/8_finish.tcl $(INGEST_COMMON) \
  $(INGEST_SETTINGS)/finish.tcl flow/common/report_stage.tcl flow/ingest/flow_timing.tcl
	$(call ingest_layout_stage,8_finish,flow/ingest/8_finish.tcl,$(INGEST_CORNERS))

# written by the stage itself. the empty recipe makes make read their
# times again, or later rules would not see them change.
$(INGEST_BUILD)/8_finish.def: $(INGEST_BUILD)/8_finish.odb ;

# sign-off's own extraction of the filled layout, for the routed repair
INGEST_ROUTED_SIGNOFF = $(BUILD)/signoff/$(notdir $(INGEST_BUILD))_routed
INGEST_ROUTED_SPEF = $(INGEST_ROUTED_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(INGEST_ROUTED_SPEF): $(INGEST_BUILD)/8_finish.def signoff/ingest.toml
	$(SIGNOFF) run signoff/ingest.toml --only parasitics -D layout=8_finish -D partition_build=$(INGEST_BUILD) \
	  -j $(THREADS) --out $(INGEST_ROUTED_SIGNOFF)

INGEST_REPAIR_ENV = LIBS="$(INGEST_LIBS_slow)" FAST_LIBS="$(INGEST_LIBS_fast)" \
  SIGNOFF_PARASITICS=$(INGEST_ROUTED_SIGNOFF)/parasitics

$(INGEST_BUILD)/9_repair.odb: $(INGEST_BUILD)/8_finish.odb $(INGEST_ROUTED_SPEF) flow/ingest/9_repair.tcl $(INGEST_COMMON) \
  $(addprefix $(INGEST_SETTINGS)/,floorplan.tcl cts.tcl groute.tcl finish.tcl repair.tcl) flow/common/report_stage.tcl flow/common/fences.tcl
	$(call ingest_layout_stage,9_repair,flow/ingest/9_repair.tcl,$(INGEST_REPAIR_ENV))

$(INGEST_BUILD)/final.def $(INGEST_BUILD)/final.v: $(INGEST_BUILD)/9_repair.odb ;

# layout streamed from the final DEF with the kit's cell and SRAM layouts
CELL_GDS ?= $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS ?= $(KIT_DIR)/sg13g2_sram/gds/$(SRAM).gds
GDS_MAP ?= $(PLATFORM_DIR)/sg13g2.map

$(INGEST_BUILD)/final.gds: $(INGEST_BUILD)/final.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd routed=$< -rd top=ingest \
	  -rd lefs="$(realpath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd map=$(GDS_MAP) -rd out=$@ \
	  2>&1 | tee $(INGEST_BUILD)/gds.log

$(INGEST_BUILD)/ingest_pins.txt: $(INGEST_BUILD)/9_repair.odb flow/common/pin_order.tcl
	echo 'read_db $(INGEST_BUILD)/9_repair.odb; source flow/common/pin_order.tcl' > $(INGEST_BUILD)/pin_order_run.tcl
	PIN_ORDER=$@ $(PNR) -log $(INGEST_BUILD)/pin_order.log $(INGEST_BUILD)/pin_order_run.tcl

$(INGEST_BUILD)/ingest_routed.png: $(INGEST_BUILD)/final.def flow/common/picture.tcl
	$(INGEST_ENV) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/common/picture.tcl

doc/images/ingest_routed.png: $(INGEST_BUILD)/ingest_routed.png
	$(shrink_picture)

# each mode's constraints against the placed database
$(INGEST_REPORTS)/checks.rpt: $(INGEST_BUILD)/4_place.odb flow/common/check_placed.tcl $(INGEST_SDC_FUNC) $(INGEST_SDC_SHIFT)
	$(INGEST_ENV) CHECK_STAGE=4_place CHECK_MODE=func CHECK_SDC=$(INGEST_SDC_FUNC) \
	  $(PNR) -log $(INGEST_BUILD)/check_func.log flow/common/check_placed.tcl
	$(INGEST_ENV) CHECK_STAGE=4_place CHECK_MODE=shift CHECK_SDC=$(INGEST_SDC_SHIFT) \
	  $(PNR) -log $(INGEST_BUILD)/check_shift.log flow/common/check_placed.tcl
	cat $(INGEST_REPORTS)/checks_func.rpt $(INGEST_REPORTS)/checks_shift.rpt > $@

$(INGEST_BUILD)/ingest_place.png: $(INGEST_BUILD)/4_place.odb flow/common/picture.tcl
	$(INGEST_ENV) PICTURE_DEF=$(INGEST_BUILD)/4_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/common/picture.tcl

$(INGEST_BUILD)/equivalence/passed: $(INGEST_BUILD)/4_place.odb $(INGEST_RTL)
	$(call equivalence,$(INGEST_BUILD)/equivalence,ingest,$(INGEST_BUILD)/4_place.v,$(INGEST_RTL),$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(INGEST_BUILD)/stages,clk_core,scan_out,scan_en)
	touch $@

# timing views come from an SDC without driving cells, which would
# otherwise be counted into every arc, one corner a session
$(INGEST_BUILD)/ingest_view.sdc: $(INGEST_SDC_FUNC)
	mkdir -p $(INGEST_BUILD)
	grep -v set_driving_cell $< > $@

$(INGEST_BUILD)/ingest.lef: $(INGEST_BUILD)/9_repair.odb flow/common/abstract.tcl
	$(call ingest_layout_stage,abstract,flow/common/abstract.tcl,VIEW_STAGE=9_repair)

# The timing views are written on sign-off's extraction of the final layout.
# On the flow's own extraction the clock-to-output of a long scan_out net
# read 0.45 ns faster than flat timing did.
INGEST_FINAL_SIGNOFF = $(BUILD)/signoff/$(notdir $(INGEST_BUILD))_final
INGEST_FINAL_SPEF_slow = $(INGEST_FINAL_SIGNOFF)/parasitics/slow_1p08V_125C.spef
INGEST_FINAL_SPEF_typ = $(INGEST_FINAL_SIGNOFF)/parasitics/typ_1p20V_25C.spef
INGEST_FINAL_SPEF_fast = $(INGEST_FINAL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(INGEST_FINAL_SPEF_slow): $(INGEST_BUILD)/final.def signoff/ingest.toml
	$(SIGNOFF) run signoff/ingest.toml --only parasitics -D partition_build=$(INGEST_BUILD) \
	  -j $(THREADS) --out $(INGEST_FINAL_SIGNOFF)

$(INGEST_FINAL_SPEF_typ) $(INGEST_FINAL_SPEF_fast): $(INGEST_FINAL_SPEF_slow) ;

$(INGEST_BUILD)/ingest_%.lib: $(INGEST_BUILD)/9_repair.odb $(INGEST_BUILD)/ingest_view.sdc flow/common/timing_view.tcl \
  $(INGEST_FINAL_SPEF_slow)
	$(INGEST_ENV) CORNER=$* VIEW_SDC=$(INGEST_BUILD)/ingest_view.sdc VIEW_STAGE=9_repair VIEW_WIRES=signoff \
	  VIEW_SPEF=$(INGEST_FINAL_SPEF_$*) VIEW_DIR=$(INGEST_BUILD) LIBS="$(INGEST_LIBS_$*)" \
	  $(PNR) -log $(INGEST_BUILD)/view_$*.log flow/common/timing_view.tcl

# early views of the placed partition, which let the top's constraints be
# judged before the partition is routed
INGEST_PLACED_VIEWS = $(INGEST_BUILD)/placed_views

ingest-placed-views: $(foreach corner,slow typ fast,$(INGEST_PLACED_VIEWS)/ingest_$(corner).lib)

$(INGEST_PLACED_VIEWS)/ingest_%.lib: $(INGEST_BUILD)/4_place.odb $(INGEST_BUILD)/ingest_view.sdc flow/common/timing_view.tcl
	mkdir -p $(@D)
	$(INGEST_ENV) CORNER=$* VIEW_SDC=$(INGEST_BUILD)/ingest_view.sdc VIEW_STAGE=4_place VIEW_WIRES=placement \
	  VIEW_DIR=$(@D) LIBS="$(INGEST_LIBS_$*)" \
	  $(PNR) -log $(@D)/view_$*.log flow/common/timing_view.tcl

ingest-clean:
	rm -rf $(INGEST_BUILD)

# floorplan and scan targets of the placed partition
ingest-floorplan-check: $(INGEST_REPORTS)/floorplan_check.rpt

# the load count that the specification states for each local reset register
INGEST_RESET_LOADS ?= tests/cases/local_reset_loads.tcl

$(INGEST_REPORTS)/floorplan_check.rpt: $(INGEST_BUILD)/4_place.odb tests/floorplan_check.tcl \
  $(INGEST_SETTINGS)/floorplan.tcl $(INGEST_SETTINGS)/place.tcl $(INGEST_RESET_LOADS)
	$(INGEST_ENV) CHECK_LEVEL=ingest CHECK_DEF=$(INGEST_BUILD)/4_1_global.def CHECK_REPORT=$@ CHECK_RESET_LOADS=$(INGEST_RESET_LOADS) \
	  $(PNR) -log $(INGEST_BUILD)/floorplan_check.log tests/floorplan_check.tcl

# another placement draw of the same flow, through the routed repair, in a
# build folder of its own
INGEST_DRAW_SEED ?= 1

.PHONY: ingest-draw
ingest-draw:
	PLACE_SEED=$(INGEST_DRAW_SEED) $(MAKE) INGEST_BUILD=$(BUILD)/ingest_draw$(INGEST_DRAW_SEED) ingest-repair
