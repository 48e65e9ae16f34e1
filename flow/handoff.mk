# Hand-off views of the frozen and the ECO level of each design, one folder
# a level under build/handoff: GDS, abstract, a timing view a corner, the
# final netlist and its checksum, the pin order, an SDC a mode and sign-off's
# SPEF a corner.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# the views that the repository keeps, compared with each new build by
# sign-off. the netlist is kept as its checksum.
HANDOFF_KEPT = handoff
handoff_kept_files = $(2).lef $(2)_slow.lib $(2)_typ.lib $(2)_fast.lib $(2)_pins.txt $(2)_func.sdc $(2)_shift.sdc $(2).v.sha256

# the layout program's own first line names its release, which changes
# with the installation and says nothing about the view
HANDOFF_STAMP = sed -E '1s/generated-by: [^ ]+ [^ ]+ source=[0-9a-f]+/written by make handoff from the final layout/'

# level, design, build folder, database, libraries that read its SDC,
# folder of sign-off's extraction of the final layout
define handoff_level
.PHONY: handoff-$(1) handoff-keep-$(1)
handoff-$(1): $(HANDOFF)/$(1)/views.sha256

$(HANDOFF)/$(1)/views.sha256: $(3)/final.gds $(3)/$(2).lef $(3)/$(2)_slow.lib $(3)/$(2)_typ.lib $(3)/$(2)_fast.lib \
  $(3)/final.v $(3)/$(2)_pins.txt $(4) constraints/$(2)_func.sdc constraints/$(2)_shift.sdc flow/common/handoff_sdc.tcl \
  $(6)/slow_1p08V_125C.spef flow/handoff.mk
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2).gds
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2).v
	cp $(3)/$(2)_pins.txt $(HANDOFF)/$(1)/
	for view in $(2).lef $(2)_slow.lib $(2)_typ.lib $(2)_fast.lib; do \
	  $(HANDOFF_STAMP) $(3)/$$$$view > $(HANDOFF)/$(1)/$$$$view || exit 1; \
	done
	for mode in func shift; do \
	  LIBS="$(5)" HANDOFF_DB=$(4) HANDOFF_SDC=constraints/$(2)_$$$$mode.sdc HANDOFF_OUT=$(HANDOFF)/$(1)/sdc_$$$$mode.sdc \
	    $$(PNR) -log $(HANDOFF)/$(1)/sdc_$$$$mode.log flow/common/handoff_sdc.tcl || exit 1; \
	  $(HANDOFF_STAMP) $(HANDOFF)/$(1)/sdc_$$$$mode.sdc > $(HANDOFF)/$(1)/$(2)_$$$$mode.sdc || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(6)/$$$$corner.spef $(HANDOFF)/$(1)/$(2)_$$$$corner.spef || exit 1; \
	done
	rm -f $(HANDOFF)/$(1)/sdc_*
	cd $(HANDOFF)/$(1) && sha256sum $(2).v > $(2).v.sha256
	cd $(HANDOFF)/$(1) && sha256sum $(2).* $(2)_* > views.sha256

# copies the kept views of a new release into the repository
handoff-keep-$(1): $(HANDOFF)/$(1)/views.sha256
	mkdir -p $(HANDOFF_KEPT)/$(1)
	cd $(HANDOFF)/$(1) && cp $(call handoff_kept_files,$(1),$(2)) $(CURDIR)/$(HANDOFF_KEPT)/$(1)/
endef

$(eval $(call handoff_level,ingest,ingest,$(INGEST_BUILD),$(INGEST_BUILD)/9_repair.odb,$(INGEST_LIBS_slow),$(INGEST_FINAL_SIGNOFF)/parasitics))
$(eval $(call handoff_level,drb,drb,$(DRB_BUILD),$(DRB_BUILD)/final.odb,$(DRB_LIBS),$(DRB_FINAL_SIGNOFF)/parasitics))
$(eval $(call handoff_level,ingest_eco,ingest,$(INGEST_ECO_BUILD),$(INGEST_ECO_BUILD)/final.odb,$(ECO_CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(INGEST_ECO_FINAL_SIGNOFF)/parasitics))
$(eval $(call handoff_level,drb_eco,drb,$(DRB_ECO_BUILD),$(DRB_ECO_BUILD)/final.odb,$(ECO_CELL_LIB_SLOW) $(DRB_ECO_PARTITION)/ingest_slow.lib,$(DRB_ECO_FINAL_SIGNOFF)/parasitics))

.PHONY: handoff handoff-keep
handoff: handoff-ingest handoff-drb handoff-ingest_eco handoff-drb_eco
handoff-keep: handoff-keep-ingest handoff-keep-drb handoff-keep-ingest_eco handoff-keep-drb_eco
