# the variant is made from the installed kit, never from PLATFORM_DIR or
# KIT_DIR, because those name the variant itself once the ECO stages take it
KIT_ORIGINAL_PLATFORM ?= /opt/orfs/flow/platforms/ihp-sg13g2
KIT_ORIGINAL_REF ?= /opt/pdk/ihp-sg13g2/libs.ref
KIT_ORIGINAL_RULES ?= /opt/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_BUILD ?= $(BUILD)/kit
KIT_RECORD = $(KIT_BUILD)/variant.json
KIT_CHECK_REPORT ?= $(BUILD)/tests/kit_check.rpt

KIT_SOURCES := $(shell find $(KIT_ORIGINAL_PLATFORM) $(KIT_ORIGINAL_REF) 2>/dev/null) $(KIT_ORIGINAL_RULES)
KIT_ARGUMENTS = --platform $(KIT_ORIGINAL_PLATFORM) --kit $(KIT_ORIGINAL_REF) --rules $(KIT_ORIGINAL_RULES)

.PHONY: kit kit-check

kit: $(KIT_RECORD)

$(KIT_RECORD): flow/kit/variant.py $(KIT_SOURCES)
	mkdir -p $(BUILD)
	python3 flow/kit/variant.py $(KIT_ARGUMENTS) --out $(KIT_BUILD) 2>&1 | tee $(BUILD)/kit.log

# any view of the variant comes with the whole variant
$(KIT_BUILD)/platform/% $(KIT_BUILD)/libs.ref/% $(KIT_BUILD)/libs.tech/%: $(KIT_RECORD) ;

kit-check: $(KIT_RECORD) flow/kit/compare.py
	mkdir -p $(dir $(KIT_CHECK_REPORT))
	python3 flow/kit/compare.py $(KIT_ARGUMENTS) --variant $(KIT_BUILD) --report $(KIT_CHECK_REPORT)
