SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 4

# process views
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
KIT_DIR ?= /opt/pdk/ihp-sg13g2/libs.ref
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF ?= $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEF ?= $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef
SRAM_LIB_SLOW ?= $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_FAST ?= $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_LIB_TYP ?= $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

# cells barred beyond the dont_use marks of the kit's own Liberty
LAYOUT_DONT_USE ?=

# picture viewer
VIEWER ?= openroad -no_init -no_splash -exit

export PLATFORM_DIR TECH_LEF CELL_LEF THREADS LAYOUT_DONT_USE

# stages follow the content of their inputs, not their dates
CONTENT_DATES := $(shell python3 flow/common/content_dates.py $(BUILD)/content_dates.json && echo ok)
ifneq ($(CONTENT_DATES),ok)
$(error the dates of the sources could not be set from their content)
endif

-include tb/bench.mk
-include tools/sim.mk
include model/model.mk
include tools/tools.mk
include flow/ingest.mk
include flow/drb.mk
include flow/eco.mk
include flow/kit.mk
include flow/handoff.mk
include tests/tests.mk

.PHONY: all
all: ingest

# continuous integration: sign-off's source checks, the partition through
# placement with its equivalence check, and the early constraint checks;
# .ci/run calls each step and counts them
SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD)/signoff
CI_STEPS = ci-function-ingest ci-function-drb ci-flow ci-early-ingest ci-early-drb

.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)

ci-function-ingest:
	$(SIGNOFF) run signoff/ingest.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/ingest_function

ci-function-drb:
	$(SIGNOFF) run signoff/drb.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/drb_function

ci-flow: ingest-check ingest-equiv ingest-floorplan-check

ci-early-ingest: $(INGEST_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/ingest.toml --early $(INGEST_BUILD)/4_place.def --out $(SIGNOFF_OUT)/ingest_early

# the top's early run takes the placed partition's views and a synthesis
# of its own against them, so that CI need not route the partition
CI_DRB_BUILD = $(BUILD)/drb_early

ci-early-drb: ingest-placed-views
	$(MAKE) $(CI_DRB_BUILD)/synth.v DRB_BUILD=$(CI_DRB_BUILD) DRB_PARTITION_LIB=$(INGEST_PLACED_VIEWS)/ingest_slow.lib
	$(SIGNOFF) run signoff/drb.toml --early $(CI_DRB_BUILD)/synth.v -D partition_views=$(INGEST_PLACED_VIEWS) --out $(SIGNOFF_OUT)/drb_early

.PHONY: ci-steps ci-background-steps
ci-steps:
	@echo $(CI_STEPS)

# steps that need only the sources, which CI runs beside the others
CI_BACKGROUND_STEPS = ci-function-drb

ci-background-steps:
	@echo $(CI_BACKGROUND_STEPS)

# small copies of the layout pictures for the documents, written by
# these rules from the flow's pictures
IMAGE_CONVERT ?= convert
shrink_picture = mkdir -p $(@D) && $(IMAGE_CONVERT) $< -resize 500x -colors 32 PNG8:$@

.PHONY: doc-images
doc-images: doc/images/ingest_placed.png doc/images/drb_placed.png \
  doc/images/ingest_routed.png doc/images/drb_routed.png \
  doc/images/ingest_eco_routed.png doc/images/drb_eco_routed.png

doc/images/ingest_placed.png: $(INGEST_BUILD)/ingest_place.png
	$(shrink_picture)

doc/images/drb_placed.png: $(DRB_BUILD)/drb_place.png
	$(shrink_picture)

# packages that the protocol models need, outside CI
.PHONY: setup-model
setup-model:
	apt-get update
	apt-get install -y rumur

# every level from the sources to GDS and its hand-off views, then the
# kit-update ECO of each, the whole sign-off of all four and the project's
# own checks on both. a failing step does not stop the later ones, and the
# target fails at the end if any failed
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed

# --release adds the release bars to every run, so that a clean-checkout run
# also gives the release verdict of each configuration
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) ingest drb drb-final drb-gds drb-views handoff-ingest handoff-drb || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/ingest.toml $(SIGNOFF_RUN_FLAGS) -j 8 --out $(SIGNOFF_OUT)/ingest || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/drb.toml $(SIGNOFF_RUN_FLAGS) -j 8 --out $(SIGNOFF_OUT)/drb || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks || touch $(SIGNOFF_FAILED)
	$(MAKE) kit-check ingest-eco drb-eco handoff-ingest_eco handoff-drb_eco || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/ingest_eco.toml $(SIGNOFF_RUN_FLAGS) -j 8 --out $(SIGNOFF_OUT)/ingest_eco || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/drb_eco.toml $(SIGNOFF_RUN_FLAGS) -j 8 --out $(SIGNOFF_OUT)/drb_eco || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks-eco || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)
