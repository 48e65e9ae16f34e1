DRB_BUILD ?= $(BUILD)/drb
DRB_REPORTS = $(DRB_BUILD)/reports

DRB_SDC_FUNC = constraints/drb_func.sdc
DRB_SDC_SHIFT = constraints/drb_shift.sdc

# The partition is a black box in the top, timed by the abstract and
# timing view that its own flow writes.
DRB_RTL ?= $(wildcard rtl/common/*_pkg.sv rtl/ingest/*_pkg.sv rtl/drb/*_pkg.sv) \
  $(filter-out %_pkg.sv rtl/common/sram_%.sv,$(wildcard rtl/common/*.sv rtl/drb/*.sv)) \
  rtl/ingest/ingest.sv

# The top works on its own copy of the partition's hand-off views, so that
# a partition rebuilt during a top run or its sign-off cannot mix versions.
# The floorplan and every later stage, the GDS and sign-off read the copy.
DRB_PARTITION = $(DRB_BUILD)/partition

$(DRB_PARTITION)/%: $(INGEST_BUILD)/%
	mkdir -p $(@D)
	cp $< $@

DRB_PARTITION_LEF ?= $(DRB_PARTITION)/ingest.lef
DRB_PARTITION_LIB ?= $(DRB_PARTITION)/ingest_slow.lib
DRB_PARTITION_TYP_LIB ?= $(DRB_PARTITION)/ingest_typ.lib
DRB_PARTITION_FAST_LIB ?= $(DRB_PARTITION)/ingest_fast.lib
DRB_PARTITION_GDS ?= $(DRB_PARTITION)/final.gds

DRB_SYNTH_DONT_USE ?= sg13g2_sdf*
DRB_LIBS = $(CELL_LIB_SLOW) $(DRB_PARTITION_LIB)

# scan chains are stitched after global placement; 0 leaves them open
DRB_SCAN_STITCH ?= 1

DRB_ENV = DESIGN=drb LEVEL_BUILD=$(DRB_BUILD) MACRO_LEFS="$(DRB_PARTITION_LEF)" \
  LIBS="$(DRB_LIBS)" SDC_FUNC=$(DRB_SDC_FUNC) SCAN_STITCH=$(DRB_SCAN_STITCH)

define drb_layout_stage
	mkdir -p $(DRB_REPORTS)
	$(DRB_ENV) $(PNR) -log $(DRB_BUILD)/$(1).log $(2)
endef

.PHONY: drb drb-synth drb-floorplan drb-scan drb-pdn drb-place drb-check drb-picture drb-clean

drb: drb-synth drb-check drb-picture

drb-synth: $(DRB_BUILD)/synth.v
drb-floorplan: $(DRB_BUILD)/1_floorplan.odb
drb-scan: $(DRB_BUILD)/2_scan.odb
drb-pdn: $(DRB_BUILD)/3_pdn.odb
drb-place: $(DRB_BUILD)/4_place.odb
drb-check: $(DRB_REPORTS)/floorplan_check.rpt $(DRB_REPORTS)/checks.rpt
drb-picture: $(DRB_BUILD)/drb_place.png

# $(1) output folder, $(2) RTL files
define drb_synthesis
	mkdir -p $(1)
	DESIGN=drb SYNTH_OUT=$(1) RTL_FILES="$(2)" SYNTH_BLACKBOXES=ingest \
	  SYNTH_LIBS="$(DRB_LIBS)" SYNTH_DONT_USE="$(DRB_SYNTH_DONT_USE)" \
	  SDC_FILE=$(DRB_SDC_FUNC) SDC_DIR=/opt/signoff \
	  $(SYNTHESIZE) 2>&1 | tee $(1)/synth.log
endef

# the RTL's own netlist, which sign-off compares the final layout with
$(DRB_BUILD)/synth.v: $(DRB_RTL) $(DRB_PARTITION_LIB) $(DRB_SDC_FUNC) tools/synth.tcl
	$(call drb_synthesis,$(DRB_BUILD),$(DRB_RTL))

# The layout is synthesized from the RTL without the changes in eco/, which
# are taken back out of a copy, and each change is then made on the routed
# database by a stage of its own after the routed repair. A new layout of the
# whole top for the register port's synchronizer came out slower at the hit
# inputs and in flat timing (run record "Top: register port change as an ECO
# of the routed layout").
DRB_ECO_PATCHES = eco/drb_register_sync.patch
DRB_LAYOUT_RTL_DIR = $(DRB_BUILD)/layout_rtl
DRB_LAYOUT_RTL = $(addprefix $(DRB_LAYOUT_RTL_DIR)/,$(DRB_RTL))
DRB_LAYOUT_SYNTH = $(DRB_BUILD)/layout_synth

$(DRB_LAYOUT_RTL_DIR)/ready: $(DRB_RTL) $(DRB_ECO_PATCHES)
	rm -rf $(DRB_LAYOUT_RTL_DIR)
	mkdir -p $(DRB_LAYOUT_RTL_DIR)
	cp --parents $(DRB_RTL) $(DRB_LAYOUT_RTL_DIR)
	for change in $(DRB_ECO_PATCHES); do patch -R -p1 -d $(DRB_LAYOUT_RTL_DIR) < $$change || exit 1; done
	touch $@

$(DRB_LAYOUT_SYNTH)/synth.v: $(DRB_LAYOUT_RTL_DIR)/ready $(DRB_PARTITION_LIB) $(DRB_SDC_FUNC) tools/synth.tcl
	$(call drb_synthesis,$(DRB_LAYOUT_SYNTH),$(DRB_LAYOUT_RTL))

$(DRB_BUILD)/1_floorplan.odb: $(DRB_LAYOUT_SYNTH)/synth.v $(DRB_PARTITION_LEF) flow/drb/floorplan.tcl \
  flow/drb/settings.tcl flow/common/tracks.tcl $(DRB_SDC_FUNC)
	$(call drb_layout_stage,1_floorplan,flow/drb/floorplan.tcl)

$(DRB_BUILD)/2_scan.odb: $(DRB_BUILD)/1_floorplan.odb flow/drb/scan.tcl flow/common/scan_swap.tcl \
  flow/common/scan_cells.tcl
	$(call drb_layout_stage,2_scan,flow/drb/scan.tcl)

$(DRB_BUILD)/3_pdn.odb: $(DRB_BUILD)/2_scan.odb flow/drb/pdn.tcl
	$(call drb_layout_stage,3_pdn,flow/drb/pdn.tcl)

$(DRB_BUILD)/4_place.odb: $(DRB_BUILD)/3_pdn.odb flow/drb/place.tcl \
  flow/common/scan_stitch.tcl flow/common/report_stage.tcl
	$(call drb_layout_stage,4_place,flow/drb/place.tcl)

# floorplan and scan targets of the placed top, and of the partition once
# its global placement exists
DRB_PARTITION_DEF ?= $(INGEST_BUILD)/4_1_global.def

$(DRB_REPORTS)/floorplan_check.rpt: $(DRB_BUILD)/4_place.odb $(INGEST_BUILD)/4_place.odb tests/floorplan_check.tcl flow/drb/settings.tcl \
  $(INGEST_RESET_LOADS)
	$(DRB_ENV) CHECK_LEVEL=drb CHECK_DEF=$(DRB_BUILD)/4_place.def CHECK_REPORT=$@.drb \
	  $(PNR) -log $(DRB_BUILD)/floorplan_check.log tests/floorplan_check.tcl
	$(INGEST_ENV) CHECK_LEVEL=ingest CHECK_DEF=$(DRB_PARTITION_DEF) CHECK_REPORT=$@.ingest CHECK_RESET_LOADS=$(INGEST_RESET_LOADS) \
	  $(PNR) -log $(DRB_BUILD)/floorplan_check_ingest.log tests/floorplan_check.tcl
	cat $@.drb $@.ingest > $@

# each mode's constraints against the placed database
$(DRB_REPORTS)/checks.rpt: $(DRB_BUILD)/4_place.odb flow/common/check_placed.tcl $(DRB_SDC_FUNC) $(DRB_SDC_SHIFT)
	$(DRB_ENV) CHECK_STAGE=4_place CHECK_MODE=func CHECK_SDC=$(DRB_SDC_FUNC) \
	  $(PNR) -log $(DRB_BUILD)/check_func.log flow/common/check_placed.tcl
	$(DRB_ENV) CHECK_STAGE=4_place CHECK_MODE=shift CHECK_SDC=$(DRB_SDC_SHIFT) \
	  $(PNR) -log $(DRB_BUILD)/check_shift.log flow/common/check_placed.tcl
	cat $(DRB_REPORTS)/checks_func.rpt $(DRB_REPORTS)/checks_shift.rpt > $@

$(DRB_BUILD)/drb_place.png: $(DRB_BUILD)/4_place.odb flow/common/picture.tcl
	$(DRB_ENV) PICTURE_DEF=$(DRB_BUILD)/4_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/common/picture.tcl

drb-clean:
	rm -rf $(DRB_BUILD)

# clock tree to GDS
# From the clock tree on, every stage loads the fast corner too, so that
# hold is repaired where it binds.
DRB_FAST_LIBS = $(CELL_LIB_FAST) $(DRB_PARTITION_FAST_LIB)
DRB_CLOSING = flow/drb/settings.tcl flow/drb/scan_timing.tcl flow/drb/summary.tcl \
  flow/common/load.tcl flow/common/read_constraints.tcl flow/common/report_stage.tcl
DRB_ROUTED = $(DRB_CLOSING) flow/common/lef_resistance.tcl

define drb_closing_stage
	mkdir -p $(DRB_REPORTS)
	$(DRB_ENV) FAST_LIBS="$(DRB_FAST_LIBS)" $(PNR) -log $(DRB_BUILD)/$(1).log $(2)
endef

.PHONY: drb-cts drb-grt drb-route drb-finish drb-final drb-gds drb-routed-picture

drb-cts: $(DRB_BUILD)/5_cts.odb
drb-grt: $(DRB_BUILD)/6_grt.odb
drb-route: $(DRB_BUILD)/7_route.odb
drb-finish: $(DRB_BUILD)/8_finish.def
drb-final: $(DRB_BUILD)/final.def
drb-gds: $(DRB_BUILD)/final.gds $(DRB_PARTITION_TYP_LIB)
drb-routed-picture: $(DRB_BUILD)/drb_routed.png

$(DRB_BUILD)/5_cts.odb: $(DRB_BUILD)/4_place.odb flow/drb/cts.tcl $(DRB_CLOSING) $(DRB_PARTITION_FAST_LIB)
	$(call drb_closing_stage,5_cts,flow/drb/cts.tcl)

$(DRB_BUILD)/6_grt.odb: $(DRB_BUILD)/5_cts.odb flow/drb/global_route.tcl $(DRB_CLOSING)
	$(call drb_closing_stage,6_grt,flow/drb/global_route.tcl)

$(DRB_BUILD)/7_route.odb: $(DRB_BUILD)/6_grt.odb flow/drb/route.tcl $(DRB_ROUTED) $(ROUTED_REPAIR)
	$(call drb_closing_stage,7_route,flow/drb/route.tcl)

$(DRB_BUILD)/8_finish.def: $(DRB_BUILD)/7_route.odb flow/drb/finish.tcl $(DRB_ROUTED) tools/def_order.py
	$(call drb_closing_stage,8_finish,flow/drb/finish.tcl)
	$(DEF_ORDER) $@

# sign-off's own extraction of the filled layout, for the routed repair
DRB_ROUTED_SIGNOFF = $(BUILD)/signoff/$(notdir $(DRB_BUILD))_routed
DRB_ROUTED_SPEF = $(DRB_ROUTED_SIGNOFF)/parasitics/slow_1p08V_125C.spef
DRB_REPAIR_ENV = LIBS="$(DRB_LIBS)" FAST_LIBS="$(DRB_FAST_LIBS)" SIGNOFF_PARASITICS=$(DRB_ROUTED_SIGNOFF)/parasitics

# sign-off reads the partition's view of every corner
$(DRB_ROUTED_SPEF): $(DRB_BUILD)/8_finish.def signoff/drb.toml $(DRB_PARTITION_LIB) $(DRB_PARTITION_TYP_LIB) $(DRB_PARTITION_FAST_LIB)
	$(SIGNOFF) run signoff/drb.toml --only parasitics -D layout=8_finish -D top_build=$(DRB_BUILD) \
	  -D partition_views=$(DRB_PARTITION) -j $(THREADS) --out $(DRB_ROUTED_SIGNOFF)

$(DRB_BUILD)/9_repair.odb: $(DRB_BUILD)/8_finish.def $(DRB_ROUTED_SPEF) flow/drb/repair.tcl $(DRB_ROUTED) \
  flow/common/fences.tcl
	mkdir -p $(DRB_REPORTS)
	$(DRB_ENV) $(DRB_REPAIR_ENV) $(PNR) -log $(DRB_BUILD)/9_repair.log flow/drb/repair.tcl

# the changes of eco/ on the routed database
$(DRB_BUILD)/10_eco.odb: $(DRB_BUILD)/9_repair.odb flow/drb/register_sync_eco.tcl $(DRB_ROUTED)
	$(call drb_closing_stage,10_eco,flow/drb/register_sync_eco.tcl)

# the south band's TopMetal2 pair moved apart, supply wires alone
$(DRB_BUILD)/final.def: $(DRB_BUILD)/10_eco.odb flow/drb/south_band.tcl flow/drb/wide_spacing.tcl $(DRB_ROUTED) tools/def_order.py
	$(call drb_closing_stage,11_south_band,flow/drb/south_band.tcl)
	$(DEF_ORDER) $@

# GDS from the final DEF, the kit's cells and the partition's own layout
$(DRB_BUILD)/final.gds: $(DRB_BUILD)/final.def flow/common/merge_gds.py $(DRB_PARTITION_GDS)
	klayout -zz -r flow/common/merge_gds.py -rd routed=$< -rd top=drb \
	  -rd lefs="$(realpath $(TECH_LEF) $(CELL_LEF) $(DRB_PARTITION_LEF))" \
	  -rd gds="$(CELL_GDS) $(DRB_PARTITION_GDS)" -rd map=$(GDS_MAP) -rd out=$@ \
	  2>&1 | tee $(DRB_BUILD)/gds.log

$(DRB_BUILD)/drb_routed.png: $(DRB_BUILD)/final.def flow/common/picture.tcl
	$(DRB_ENV) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/common/picture.tcl

doc/images/drb_routed.png: $(DRB_BUILD)/drb_routed.png
	$(shrink_picture)

# hand-off views of the top, from its final database as for the partition:
# the abstract, one timing view a corner and session on sign-off's
# extraction, and the pin order
DRB_VIEW_LIBS_slow = $(DRB_LIBS)
DRB_VIEW_LIBS_typ = $(CELL_LIB_TYP) $(DRB_PARTITION_TYP_LIB)
DRB_VIEW_LIBS_fast = $(DRB_FAST_LIBS)
DRB_FINAL_SIGNOFF = $(BUILD)/signoff/$(notdir $(DRB_BUILD))_final
DRB_FINAL_SPEF_slow = $(DRB_FINAL_SIGNOFF)/parasitics/slow_1p08V_125C.spef
DRB_FINAL_SPEF_typ = $(DRB_FINAL_SIGNOFF)/parasitics/typ_1p20V_25C.spef
DRB_FINAL_SPEF_fast = $(DRB_FINAL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(DRB_FINAL_SPEF_slow): $(DRB_BUILD)/final.def signoff/drb.toml $(DRB_PARTITION_LIB) $(DRB_PARTITION_TYP_LIB) $(DRB_PARTITION_FAST_LIB)
	$(SIGNOFF) run signoff/drb.toml --only parasitics -D top_build=$(DRB_BUILD) -D partition_views=$(DRB_PARTITION) \
	  -j $(THREADS) --out $(DRB_FINAL_SIGNOFF)

$(DRB_FINAL_SPEF_typ) $(DRB_FINAL_SPEF_fast): $(DRB_FINAL_SPEF_slow) ;

.PHONY: drb-views
drb-views: $(DRB_BUILD)/drb.lef $(foreach corner,slow typ fast,$(DRB_BUILD)/drb_$(corner).lib) $(DRB_BUILD)/drb_pins.txt

$(DRB_BUILD)/drb_view.sdc: $(DRB_SDC_FUNC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(DRB_BUILD)/drb.lef: $(DRB_BUILD)/final.def flow/common/abstract.tcl
	$(DRB_ENV) VIEW_STAGE=final $(PNR) -log $(DRB_BUILD)/abstract.log flow/common/abstract.tcl

$(DRB_BUILD)/drb_%.lib: $(DRB_BUILD)/final.def $(DRB_BUILD)/drb_view.sdc $(DRB_PARTITION)/ingest_%.lib flow/common/timing_view.tcl \
  $(DRB_FINAL_SPEF_slow)
	$(DRB_ENV) CORNER=$* VIEW_SDC=$(DRB_BUILD)/drb_view.sdc VIEW_STAGE=final VIEW_WIRES=signoff \
	  VIEW_SPEF=$(DRB_FINAL_SPEF_$*) VIEW_DIR=$(DRB_BUILD) LIBS="$(DRB_VIEW_LIBS_$*)" \
	  $(PNR) -log $(DRB_BUILD)/view_$*.log flow/common/timing_view.tcl

$(DRB_BUILD)/drb_pins.txt: $(DRB_BUILD)/final.def flow/common/pin_order.tcl
	echo 'read_db $(DRB_BUILD)/final.odb; source flow/common/pin_order.tcl' > $(DRB_BUILD)/pin_order_run.tcl
	PIN_ORDER=$@ $(PNR) -log $(DRB_BUILD)/pin_order.log $(DRB_BUILD)/pin_order_run.tcl
