# Hand-off views of the frozen and the ECO level of each design, one folder
# a level under build/handoff: GDS, abstract, a timing view a corner, the
# final netlist, the pin order, an SDC a mode and sign-off's SPEF a corner.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# level, design, build folder, database, libraries that read its SDC,
# sign-off configuration and its vars
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/views.sha256

$(HANDOFF)/$(1)/views.sha256: $(3)/final.gds $(3)/$(2).lef $(3)/$(2)_slow.lib $(3)/$(2)_typ.lib $(3)/$(2)_fast.lib \
  $(3)/final.v $(3)/$(2)_pins.txt $(4) constraints/$(2)_func.sdc constraints/$(2)_shift.sdc flow/common/handoff_sdc.tcl
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2).gds
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2).v
	cp $(3)/$(2).lef $(3)/$(2)_slow.lib $(3)/$(2)_typ.lib $(3)/$(2)_fast.lib $(3)/$(2)_pins.txt $(HANDOFF)/$(1)/
	for mode in func shift; do \
	  LIBS="$(5)" HANDOFF_DB=$(4) HANDOFF_SDC=constraints/$(2)_$$$$mode.sdc HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)_$$$$mode.sdc \
	    $$(PNR) -log $(HANDOFF)/$(1)/sdc_$$$$mode.log flow/common/handoff_sdc.tcl || exit 1; \
	done
	$$(SIGNOFF) run signoff/$(6).toml --only parasitics $(7) -j $(THREADS) --out $(BUILD)/signoff/$(1)_handoff
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(BUILD)/signoff/$(1)_handoff/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(2)_$$$$corner.spef || exit 1; \
	done
	rm -f $(HANDOFF)/$(1)/sdc_*.log
	cd $(HANDOFF)/$(1) && sha256sum $(2).* $(2)_* > views.sha256
endef

$(eval $(call handoff_level,ingest,ingest,$(INGEST_BUILD),$(INGEST_BUILD)/9_repair.odb,$(INGEST_LIBS_slow),ingest,))
$(eval $(call handoff_level,drb,drb,$(DRB_BUILD),$(DRB_BUILD)/final.odb,$(DRB_LIBS),drb,))
$(eval $(call handoff_level,ingest_eco,ingest,$(INGEST_ECO_BUILD),$(INGEST_ECO_BUILD)/final.odb,$(ECO_SIGNOFF_CELL_LIB_SLOW) $(SRAM_LIB_SLOW),ingest_eco,$(ECO_SIGNOFF_VARS)))
$(eval $(call handoff_level,drb_eco,drb,$(DRB_ECO_BUILD),$(DRB_ECO_BUILD)/final.odb,$(ECO_SIGNOFF_CELL_LIB_SLOW) $(DRB_ECO_PARTITION)/ingest_slow.lib,drb_eco,$(ECO_SIGNOFF_VARS)))

.PHONY: handoff
handoff: handoff-ingest handoff-drb handoff-ingest_eco handoff-drb_eco
