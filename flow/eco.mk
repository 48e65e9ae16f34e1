# the kit update's ECO on the routed databases of both levels, with the
# variant kit that flow/kit.mk writes
ECO_KIT ?= $(BUILD)/kit
ECO_PLATFORM_DIR ?= $(ECO_KIT)/platform
ECO_KIT_DIR ?= $(ECO_KIT)/libs.ref
ECO_TECH_LEF ?= $(ECO_PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO_CELL_LEF ?= $(ECO_KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ECO_CELL_LIB_SLOW ?= $(ECO_KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CELL_LIB_FAST ?= $(ECO_KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ECO_CELL_LIB_TYP ?= $(ECO_KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# the variant's record stands for its views, whose own rule has no recipe
# and would remake every stage at each call
ECO_KIT_FILES = $(ECO_KIT)/variant.json

ECO_PLATFORM_ENV = PLATFORM_DIR=$(ECO_PLATFORM_DIR) TECH_LEF=$(ECO_TECH_LEF) CELL_LEF=$(ECO_CELL_LEF)
ECO_SCRIPTS = flow/eco/load.tcl flow/eco/edits.tcl flow/common/read_constraints.tcl flow/common/lef_resistance.tcl
ECO_SWAP_SETTINGS = flow/eco/settings/kit.tcl
ECO_REPAIR_SETTINGS = flow/eco/settings/kit.tcl flow/eco/settings/repair.tcl
ECO_FINISH_SETTINGS = flow/eco/settings/finish.tcl

# sign-off reads the same kit through its [vars]
ECO_SIGNOFF_VARS = -D kit=$(ECO_KIT) -D frozen_except=$(ECO_NO_EXCEPT)

# the abstracts of the removed cells alone, from the installed platform.
# sign-off reads them beside the variant's so that the frozen check can read
# the start layout, which still holds those cells.
ECO_REMOVED_LEF = $(BUILD)/eco/removed_cells.lef
ECO_REMOVED_CELLS = sg13g2_(inv_1|buf_1|dlygate4sd[123]_1|a221oi_1)

$(ECO_REMOVED_LEF): $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
	mkdir -p $(@D)
	awk '/^(VERSION|BUSBITCHARS|DIVIDERCHAR)/ { print } \
	  /^MACRO / { keep = ($$2 ~ /^$(ECO_REMOVED_CELLS)$$/) } \
	  keep { print } \
	  /^END / && keep && $$2 ~ /^$(ECO_REMOVED_CELLS)$$/ { keep = 0; print "" } \
	  END { print "END LIBRARY" }' $< > $@
	test $$(grep -c '^MACRO' $@) -eq 6

# and their Liberty, cut from the installed kit's, by which sign-off's frozen
# check reads the start's logic. the variant's own Liberty still times the
# ECO's layout.
ECO_REMOVED_LIBS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(BUILD)/eco/removed_cells_$(corner).lib)

$(BUILD)/eco/removed_cells_%.lib: $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_%.lib flow/eco/removed_cells.py
	mkdir -p $(@D)
	python3 flow/eco/removed_cells.py $< --cells '$(ECO_REMOVED_CELLS)' \
	  --library removed_cells_$* --out $@

ECO_REMOVED = $(ECO_REMOVED_LEF) $(ECO_REMOVED_LIBS)

# sign-off reads the frozen check's except list from the level's build
# folder (frozen_except.toml). runs ahead of the list read an empty one.
ECO_NO_EXCEPT = $(BUILD)/eco/no_except.toml
ECO_REMOVED += $(ECO_NO_EXCEPT)

$(ECO_NO_EXCEPT):
	mkdir -p $(@D)
	printf '[frozen]\nexcept = []\n' > $@

# sign-off's slow-corner parasitics carry 12 % more capacitance than the
# same rules give (0.514 against 0.457 pF on the drain reader's longest
# pocket net), so the routed repair extracts with rules scaled to match
ECO_RULES_FACTOR ?= 1.12
ECO_FLOW_RULES = $(BUILD)/eco/flow_rules_$(ECO_RULES_FACTOR).rules

$(ECO_FLOW_RULES): $(ECO_KIT_FILES) flow/eco/scale_rules.py
	mkdir -p $(@D)
	python3 flow/eco/scale_rules.py $(ECO_PLATFORM_DIR)/rcx_patterns.rules --factor $(ECO_RULES_FACTOR) --out $@

# the split of sg13g2_a221oi_1, proved against the cell it replaces
ECO_PROOF = $(BUILD)/eco_proof

.PHONY: eco-split-proof
eco-split-proof: $(ECO_PROOF)/passed

$(ECO_PROOF)/passed: flow/eco/split_proof.tcl flow/eco/split_proof.v $(CELL_LIB_SLOW)
	mkdir -p $(@D)
	CELL_LIB=$(CELL_LIB_SLOW) yosys -q -l $(ECO_PROOF)/proof.log -c flow/eco/split_proof.tcl
	touch $@

# partition
INGEST_ECO_BUILD ?= $(BUILD)/ingest_eco
INGEST_ECO_REPORTS = $(INGEST_ECO_BUILD)/reports
INGEST_ECO_START ?= $(INGEST_BUILD)/9_repair.odb
INGEST_ECO_START_DEF ?= $(INGEST_BUILD)/final.def
INGEST_ECO_SIGNOFF = $(BUILD)/signoff/ingest_eco

INGEST_ECO_ENV = DESIGN=ingest LEVEL_BUILD=$(INGEST_ECO_BUILD) $(ECO_PLATFORM_ENV) \
  MACRO_LEFS="$(SRAM_LEF)" SDC_FUNC=$(INGEST_SDC_FUNC) \
  LIBS="$(ECO_CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" FAST_LIBS="$(ECO_CELL_LIB_FAST) $(SRAM_LIB_FAST)"
INGEST_ECO_SCRIPTS = $(ECO_SCRIPTS) flow/eco/ingest.tcl flow/common/fences.tcl $(INGEST_SETTINGS)/groute.tcl

# the swap times the frozen layout, whose removed cells only the installed
# kit's Liberty describes
INGEST_ECO_START_LIBS = LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" FAST_LIBS="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"

define ingest_eco_stage
	mkdir -p $(INGEST_ECO_REPORTS)
	$(INGEST_ECO_ENV) $(3) $(PNR) -log $(INGEST_ECO_BUILD)/$(1).log $(2)
endef

.PHONY: ingest-eco ingest-eco-except ingest-eco-before ingest-eco-swap ingest-eco-repair ingest-eco-finish ingest-eco-views ingest-eco-clean

ingest-eco: ingest-eco-finish ingest-eco-views ingest-eco-except $(ECO_REMOVED) eco-split-proof
ingest-eco-swap: $(INGEST_ECO_BUILD)/eco_1_swap.odb
ingest-eco-repair: $(INGEST_ECO_BUILD)/eco_2_repair.odb
ingest-eco-finish: $(INGEST_ECO_BUILD)/final.gds $(INGEST_ECO_BUILD)/ingest_routed.png
ingest-eco-views: $(INGEST_ECO_BUILD)/ingest.lef $(foreach corner,slow typ fast,$(INGEST_ECO_BUILD)/ingest_$(corner).lib) \
  $(INGEST_ECO_BUILD)/ingest_pins.txt

# the frozen layout at the new capacitance, timed by sign-off
ingest-eco-before: $(ECO_KIT_FILES) $(ECO_REMOVED)
	$(SIGNOFF) run signoff/ingest_eco.toml --only parasitics,slack,electrical $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(INGEST_ECO_START_DEF) -j 8 --out $(BUILD)/signoff/ingest_eco_before

$(INGEST_ECO_BUILD)/eco_1_swap.odb: $(INGEST_ECO_START) flow/eco/swap.tcl $(ECO_SWAP_SETTINGS) $(INGEST_ECO_SCRIPTS) $(ECO_KIT_FILES)
	$(call ingest_eco_stage,eco_1_swap,flow/eco/swap.tcl,ECO_INPUT=$(INGEST_ECO_START) $(INGEST_ECO_START_LIBS))

$(INGEST_ECO_BUILD)/eco_1_swap.def: $(INGEST_ECO_BUILD)/eco_1_swap.odb ;

# sign-off's extraction of the swapped layout at the new capacitance
INGEST_ECO_SWAP_SIGNOFF = $(BUILD)/signoff/$(notdir $(INGEST_ECO_BUILD))_swap
INGEST_ECO_SWAP_SPEF = $(INGEST_ECO_SWAP_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(INGEST_ECO_SWAP_SPEF): $(INGEST_ECO_BUILD)/eco_1_swap.def signoff/ingest_eco.toml $(ECO_REMOVED)
	$(SIGNOFF) run signoff/ingest_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(INGEST_ECO_BUILD)/eco_1_swap.def -j $(THREADS) --out $(INGEST_ECO_SWAP_SIGNOFF)

$(INGEST_ECO_BUILD)/eco_2_repair.odb: $(INGEST_ECO_BUILD)/eco_1_swap.odb $(INGEST_ECO_SWAP_SPEF) $(ECO_FLOW_RULES) \
  flow/eco/repair.tcl $(ECO_REPAIR_SETTINGS) $(ECO_ROUTED_REPAIR) $(INGEST_ECO_SCRIPTS)
	$(call ingest_eco_stage,eco_2_repair,flow/eco/repair.tcl,ECO_INPUT=$(INGEST_ECO_BUILD)/eco_1_swap.odb \
	  ECO_PARASITICS=$(INGEST_ECO_SWAP_SIGNOFF)/parasitics ECO_RULES=$(ECO_FLOW_RULES))

$(INGEST_ECO_BUILD)/eco_2_repair.def: $(INGEST_ECO_BUILD)/eco_2_repair.odb ;

# sign-off's extraction of the repaired layout, and a repair on it
INGEST_ECO_REPAIR_SIGNOFF = $(BUILD)/signoff/$(notdir $(INGEST_ECO_BUILD))_repair
INGEST_ECO_REPAIR_SPEF = $(INGEST_ECO_REPAIR_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(INGEST_ECO_REPAIR_SPEF): $(INGEST_ECO_BUILD)/eco_2_repair.def signoff/ingest_eco.toml $(ECO_REMOVED)
	$(SIGNOFF) run signoff/ingest_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(INGEST_ECO_BUILD)/eco_2_repair.def -j $(THREADS) --out $(INGEST_ECO_REPAIR_SIGNOFF)

$(INGEST_ECO_BUILD)/eco_3_signoff_repair.odb: $(INGEST_ECO_BUILD)/eco_2_repair.odb $(INGEST_ECO_REPAIR_SPEF) flow/eco/signoff_repair.tcl \
  $(ECO_REPAIR_SETTINGS) $(ECO_KEEP_LOGIC) $(INGEST_ECO_SCRIPTS)
	$(call ingest_eco_stage,eco_3_signoff_repair,flow/eco/signoff_repair.tcl,ECO_INPUT=$(INGEST_ECO_BUILD)/eco_2_repair.odb \
	  ECO_PARASITICS=$(INGEST_ECO_REPAIR_SIGNOFF)/parasitics)

$(INGEST_ECO_BUILD)/final.odb: $(INGEST_ECO_BUILD)/eco_3_signoff_repair.odb flow/eco/finish.tcl $(ECO_FINISH_SETTINGS) $(INGEST_ECO_SCRIPTS)
	$(call ingest_eco_stage,eco_4_finish,flow/eco/finish.tcl,ECO_INPUT=$(INGEST_ECO_BUILD)/eco_3_signoff_repair.odb)

$(INGEST_ECO_BUILD)/final.def $(INGEST_ECO_BUILD)/final.v: $(INGEST_ECO_BUILD)/final.odb ;

$(INGEST_ECO_BUILD)/final.gds: $(INGEST_ECO_BUILD)/final.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd routed=$< -rd top=ingest \
	  -rd lefs="$(realpath $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(SRAM_LEF))" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd map=$(GDS_MAP) -rd out=$@ \
	  2>&1 | tee $(INGEST_ECO_BUILD)/gds.log

$(INGEST_ECO_BUILD)/ingest_routed.png: $(INGEST_ECO_BUILD)/final.def flow/common/picture.tcl
	$(INGEST_ECO_ENV) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/common/picture.tcl

doc/images/ingest_eco_routed.png: $(INGEST_ECO_BUILD)/ingest_routed.png
	$(shrink_picture)

# views, each timing view in a session of its own
$(INGEST_ECO_BUILD)/ingest.lef: $(INGEST_ECO_BUILD)/final.odb flow/common/abstract.tcl
	$(call ingest_eco_stage,abstract,flow/common/abstract.tcl,VIEW_STAGE=final)

# as at the frozen level, the timing views are written on sign-off's
# extraction of the final layout
INGEST_ECO_LIBS_slow = $(ECO_CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
INGEST_ECO_LIBS_fast = $(ECO_CELL_LIB_FAST) $(SRAM_LIB_FAST)
INGEST_ECO_LIBS_typ = $(ECO_CELL_LIB_TYP) $(SRAM_LIB_TYP)
INGEST_ECO_FINAL_SIGNOFF = $(BUILD)/signoff/$(notdir $(INGEST_ECO_BUILD))_final
INGEST_ECO_FINAL_SPEF_slow = $(INGEST_ECO_FINAL_SIGNOFF)/parasitics/slow_1p08V_125C.spef
INGEST_ECO_FINAL_SPEF_typ = $(INGEST_ECO_FINAL_SIGNOFF)/parasitics/typ_1p20V_25C.spef
INGEST_ECO_FINAL_SPEF_fast = $(INGEST_ECO_FINAL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(INGEST_ECO_FINAL_SPEF_slow): $(INGEST_ECO_BUILD)/final.def signoff/ingest_eco.toml $(ECO_REMOVED)
	$(SIGNOFF) run signoff/ingest_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(INGEST_ECO_BUILD)/final.def -j $(THREADS) --out $(INGEST_ECO_FINAL_SIGNOFF)

$(INGEST_ECO_FINAL_SPEF_typ) $(INGEST_ECO_FINAL_SPEF_fast): $(INGEST_ECO_FINAL_SPEF_slow) ;

$(INGEST_ECO_BUILD)/ingest_%.lib: $(INGEST_ECO_BUILD)/final.odb $(INGEST_BUILD)/ingest_view.sdc flow/common/timing_view.tcl \
  $(INGEST_ECO_FINAL_SPEF_slow)
	$(INGEST_ECO_ENV) CORNER=$* VIEW_SDC=$(INGEST_BUILD)/ingest_view.sdc VIEW_STAGE=final VIEW_WIRES=signoff \
	  VIEW_SPEF=$(INGEST_ECO_FINAL_SPEF_$*) VIEW_DIR=$(INGEST_ECO_BUILD) LIBS="$(INGEST_ECO_LIBS_$*)" \
	  $(PNR) -log $(INGEST_ECO_BUILD)/view_$*.log flow/common/timing_view.tcl

$(INGEST_ECO_BUILD)/ingest_pins.txt: $(INGEST_ECO_BUILD)/final.odb flow/common/pin_order.tcl
	echo 'read_db $(INGEST_ECO_BUILD)/final.odb; source flow/common/pin_order.tcl' > $(INGEST_ECO_BUILD)/pin_order_run.tcl
	PIN_ORDER=$@ $(PNR) -log $(INGEST_ECO_BUILD)/pin_order.log $(INGEST_ECO_BUILD)/pin_order_run.tcl

# the registers whose logic passes through a split cell, named as the frozen
# logic check prints them, for the except list of signoff/ingest_eco.toml.
# the list follows whatever netlist the stages built.
ingest-eco-except: $(INGEST_ECO_BUILD)/frozen_except.toml

$(INGEST_ECO_BUILD)/frozen_except.toml: $(INGEST_ECO_BUILD)/final.v flow/eco/frozen_except.py
	python3 flow/eco/frozen_except.py $< --lib $(ECO_CELL_LIB_SLOW) --out $@

ingest-eco-clean:
	rm -rf $(INGEST_ECO_BUILD)

# top, on the partition's ECO views
DRB_ECO_BUILD ?= $(BUILD)/drb_eco
DRB_ECO_REPORTS = $(DRB_ECO_BUILD)/reports
DRB_ECO_START ?= $(DRB_BUILD)/final.odb
DRB_ECO_START_DEF ?= $(DRB_BUILD)/final.def
DRB_ECO_START_PARTITION ?= $(DRB_PARTITION)
DRB_ECO_PARTITION = $(DRB_ECO_BUILD)/partition

# the top's own copy of the partition's ECO views, as in the frozen flow
$(DRB_ECO_PARTITION)/%: $(INGEST_ECO_BUILD)/%
	mkdir -p $(@D)
	cp $< $@

DRB_ECO_ENV = DESIGN=drb LEVEL_BUILD=$(DRB_ECO_BUILD) $(ECO_PLATFORM_ENV) \
  MACRO_LEFS="$(DRB_ECO_PARTITION)/ingest.lef" SDC_FUNC=$(DRB_SDC_FUNC) \
  LIBS="$(ECO_CELL_LIB_SLOW) $(DRB_ECO_PARTITION)/ingest_slow.lib" \
  FAST_LIBS="$(ECO_CELL_LIB_FAST) $(DRB_ECO_PARTITION)/ingest_fast.lib"
DRB_ECO_SCRIPTS = $(ECO_SCRIPTS) flow/eco/drb.tcl flow/drb/settings.tcl flow/drb/scan_timing.tcl
DRB_ECO_VIEWS = $(addprefix $(DRB_ECO_PARTITION)/,ingest.lef ingest_slow.lib ingest_typ.lib ingest_fast.lib)

DRB_ECO_START_LIBS = LIBS="$(CELL_LIB_SLOW) $(DRB_ECO_START_PARTITION)/ingest_slow.lib" \
  FAST_LIBS="$(CELL_LIB_FAST) $(DRB_ECO_START_PARTITION)/ingest_fast.lib"

define drb_eco_stage
	mkdir -p $(DRB_ECO_REPORTS)
	$(DRB_ECO_ENV) $(3) $(PNR) -log $(DRB_ECO_BUILD)/$(1).log $(2)
endef

.PHONY: drb-eco drb-eco-except drb-eco-before drb-eco-swap drb-eco-repair drb-eco-finish drb-eco-views drb-eco-clean

drb-eco: drb-eco-finish drb-eco-views drb-eco-except $(ECO_REMOVED)
drb-eco-swap: $(DRB_ECO_BUILD)/eco_1_swap.odb
drb-eco-repair: $(DRB_ECO_BUILD)/eco_2_repair.odb
drb-eco-finish: $(DRB_ECO_BUILD)/final.gds $(DRB_ECO_BUILD)/drb_routed.png
drb-eco-views: $(DRB_ECO_BUILD)/drb.lef $(foreach corner,slow typ fast,$(DRB_ECO_BUILD)/drb_$(corner).lib) $(DRB_ECO_BUILD)/drb_pins.txt

# the frozen top at the new capacitance, with the partition views it was
# built with
drb-eco-before: $(ECO_KIT_FILES) $(ECO_REMOVED)
	$(SIGNOFF) run signoff/drb_eco.toml --only parasitics,slack,electrical $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(DRB_ECO_START_DEF) -D partition_views=$(DRB_ECO_START_PARTITION) \
	  -j 8 --out $(BUILD)/signoff/drb_eco_before

$(DRB_ECO_BUILD)/eco_1_swap.odb: $(DRB_ECO_START) $(DRB_ECO_VIEWS) flow/eco/swap.tcl $(ECO_SWAP_SETTINGS) $(DRB_ECO_SCRIPTS) $(ECO_KIT_FILES)
	$(call drb_eco_stage,eco_1_swap,flow/eco/swap.tcl,ECO_INPUT=$(DRB_ECO_START) $(DRB_ECO_START_LIBS))
	$(DEF_ORDER) $(DRB_ECO_BUILD)/eco_1_swap.def

$(DRB_ECO_BUILD)/eco_1_swap.def: $(DRB_ECO_BUILD)/eco_1_swap.odb ;

DRB_ECO_SWAP_SIGNOFF = $(BUILD)/signoff/$(notdir $(DRB_ECO_BUILD))_swap
DRB_ECO_SWAP_SPEF = $(DRB_ECO_SWAP_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(DRB_ECO_SWAP_SPEF): $(DRB_ECO_BUILD)/eco_1_swap.def $(DRB_ECO_PARTITION)/final.gds signoff/drb_eco.toml $(ECO_REMOVED)
	$(SIGNOFF) run signoff/drb_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(DRB_ECO_BUILD)/eco_1_swap.def -j $(THREADS) --out $(DRB_ECO_SWAP_SIGNOFF)

$(DRB_ECO_BUILD)/eco_2_repair.odb: $(DRB_ECO_BUILD)/eco_1_swap.odb $(DRB_ECO_SWAP_SPEF) $(ECO_FLOW_RULES) \
  flow/eco/repair.tcl $(ECO_REPAIR_SETTINGS) $(ECO_ROUTED_REPAIR) $(DRB_ECO_SCRIPTS)
	$(call drb_eco_stage,eco_2_repair,flow/eco/repair.tcl,ECO_INPUT=$(DRB_ECO_BUILD)/eco_1_swap.odb \
	  ECO_PARASITICS=$(DRB_ECO_SWAP_SIGNOFF)/parasitics ECO_RULES=$(ECO_FLOW_RULES))

$(DRB_ECO_BUILD)/eco_2_repair.def: $(DRB_ECO_BUILD)/eco_2_repair.odb ;

DRB_ECO_REPAIR_SIGNOFF = $(BUILD)/signoff/$(notdir $(DRB_ECO_BUILD))_repair
DRB_ECO_REPAIR_SPEF = $(DRB_ECO_REPAIR_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(DRB_ECO_REPAIR_SPEF): $(DRB_ECO_BUILD)/eco_2_repair.def signoff/drb_eco.toml $(ECO_REMOVED)
	$(DEF_ORDER) $(DRB_ECO_BUILD)/eco_2_repair.def
	$(SIGNOFF) run signoff/drb_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(DRB_ECO_BUILD)/eco_2_repair.def -j $(THREADS) --out $(DRB_ECO_REPAIR_SIGNOFF)

$(DRB_ECO_BUILD)/eco_3_signoff_repair.odb: $(DRB_ECO_BUILD)/eco_2_repair.odb $(DRB_ECO_REPAIR_SPEF) flow/eco/signoff_repair.tcl \
  $(ECO_REPAIR_SETTINGS) $(ECO_KEEP_LOGIC) $(DRB_ECO_SCRIPTS)
	$(call drb_eco_stage,eco_3_signoff_repair,flow/eco/signoff_repair.tcl,ECO_INPUT=$(DRB_ECO_BUILD)/eco_2_repair.odb \
	  ECO_PARASITICS=$(DRB_ECO_REPAIR_SIGNOFF)/parasitics)

$(DRB_ECO_BUILD)/final.odb: $(DRB_ECO_BUILD)/eco_3_signoff_repair.odb flow/eco/finish.tcl $(ECO_FINISH_SETTINGS) $(DRB_ECO_SCRIPTS) tools/def_order.py
	$(call drb_eco_stage,eco_4_finish,flow/eco/finish.tcl,ECO_INPUT=$(DRB_ECO_BUILD)/eco_3_signoff_repair.odb)
	$(DEF_ORDER) $(DRB_ECO_BUILD)/final.def

$(DRB_ECO_BUILD)/final.def $(DRB_ECO_BUILD)/final.v: $(DRB_ECO_BUILD)/final.odb ;

$(DRB_ECO_BUILD)/final.gds: $(DRB_ECO_BUILD)/final.def flow/common/merge_gds.py $(DRB_ECO_PARTITION)/final.gds
	klayout -zz -r flow/common/merge_gds.py -rd routed=$< -rd top=drb \
	  -rd lefs="$(realpath $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(DRB_ECO_PARTITION)/ingest.lef)" \
	  -rd gds="$(CELL_GDS) $(DRB_ECO_PARTITION)/final.gds" -rd map=$(GDS_MAP) -rd out=$@ \
	  2>&1 | tee $(DRB_ECO_BUILD)/gds.log

$(DRB_ECO_BUILD)/drb_routed.png: $(DRB_ECO_BUILD)/final.def flow/common/picture.tcl
	$(DRB_ECO_ENV) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/common/picture.tcl

doc/images/drb_eco_routed.png: $(DRB_ECO_BUILD)/drb_routed.png
	$(shrink_picture)

DRB_ECO_VIEW_LIBS_slow = $(ECO_CELL_LIB_SLOW) $(DRB_ECO_PARTITION)/ingest_slow.lib
DRB_ECO_VIEW_LIBS_typ = $(ECO_CELL_LIB_TYP) $(DRB_ECO_PARTITION)/ingest_typ.lib
DRB_ECO_VIEW_LIBS_fast = $(ECO_CELL_LIB_FAST) $(DRB_ECO_PARTITION)/ingest_fast.lib
DRB_ECO_FINAL_SIGNOFF = $(BUILD)/signoff/$(notdir $(DRB_ECO_BUILD))_final
DRB_ECO_FINAL_SPEF_slow = $(DRB_ECO_FINAL_SIGNOFF)/parasitics/slow_1p08V_125C.spef
DRB_ECO_FINAL_SPEF_typ = $(DRB_ECO_FINAL_SIGNOFF)/parasitics/typ_1p20V_25C.spef
DRB_ECO_FINAL_SPEF_fast = $(DRB_ECO_FINAL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(DRB_ECO_FINAL_SPEF_slow): $(DRB_ECO_BUILD)/final.def $(DRB_ECO_PARTITION)/final.gds signoff/drb_eco.toml $(ECO_REMOVED)
	$(SIGNOFF) run signoff/drb_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) \
	  -D layout_def=$(DRB_ECO_BUILD)/final.def -j $(THREADS) --out $(DRB_ECO_FINAL_SIGNOFF)

$(DRB_ECO_FINAL_SPEF_typ) $(DRB_ECO_FINAL_SPEF_fast): $(DRB_ECO_FINAL_SPEF_slow) ;

$(DRB_ECO_BUILD)/drb.lef: $(DRB_ECO_BUILD)/final.odb flow/common/abstract.tcl
	$(DRB_ECO_ENV) VIEW_STAGE=final $(PNR) -log $(DRB_ECO_BUILD)/abstract.log flow/common/abstract.tcl

$(DRB_ECO_BUILD)/drb_%.lib: $(DRB_ECO_BUILD)/final.odb $(DRB_BUILD)/drb_view.sdc $(DRB_ECO_PARTITION)/ingest_%.lib flow/common/timing_view.tcl \
  $(DRB_ECO_FINAL_SPEF_slow)
	$(DRB_ECO_ENV) CORNER=$* VIEW_SDC=$(DRB_BUILD)/drb_view.sdc VIEW_STAGE=final VIEW_WIRES=signoff \
	  VIEW_SPEF=$(DRB_ECO_FINAL_SPEF_$*) VIEW_DIR=$(DRB_ECO_BUILD) LIBS="$(DRB_ECO_VIEW_LIBS_$*)" \
	  $(PNR) -log $(DRB_ECO_BUILD)/view_$*.log flow/common/timing_view.tcl

$(DRB_ECO_BUILD)/drb_pins.txt: $(DRB_ECO_BUILD)/final.odb flow/common/pin_order.tcl
	echo 'read_db $(DRB_ECO_BUILD)/final.odb; source flow/common/pin_order.tcl' > $(DRB_ECO_BUILD)/pin_order_run.tcl
	PIN_ORDER=$@ $(PNR) -log $(DRB_ECO_BUILD)/pin_order.log $(DRB_ECO_BUILD)/pin_order_run.tcl

drb-eco-except: $(DRB_ECO_BUILD)/frozen_except.toml

$(DRB_ECO_BUILD)/frozen_except.toml: $(DRB_ECO_BUILD)/final.v flow/eco/frozen_except.py
	python3 flow/eco/frozen_except.py $< --lib $(ECO_CELL_LIB_SLOW) --out $@

drb-eco-clean:
	rm -rf $(DRB_ECO_BUILD)
