SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTHESIZE = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl

# layout: one script a call
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# the layout program's own repair on extracted wires, sourced by the route stage
ROUTED_REPAIR ?= tools/hooks/routed_repair.tcl
export ROUTED_REPAIR

# the kit-update ECO's routed repair, and the setting that holds the layout
# program's repairs to what the frozen logic check allows
ECO_ROUTED_REPAIR ?= tools/hooks/eco_routed_repair.tcl
ECO_KEEP_LOGIC ?= tools/hooks/eco_keep_logic.tcl
export ECO_ROUTED_REPAIR ECO_KEEP_LOGIC

# the layout program writes metal patches ahead of a net's paths, which
# OpenROAD cannot order where a macro pin drives the net
DEF_ORDER = python3 tools/def_order.py

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# $(call equivalence,work folder,top,netlist,rtl files,cell libraries,stages,clock,removed ports,held inputs)
# the checker refuses links and inputs in its own folder, so it runs in the
# real path of the work folder with its inputs one folder down
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(5),--lib $(lib)) \
	  $(foreach port,$(8),--remove-port $(port)) \
	  --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(4)
	python3 tools/drop_ports.py $(3) $(1)/in/netlist.v $(8)
	cp -r $(6) $(1)/in/stages
	sed -e "s|@TOP@|$(2)|g" \
	  -e "s|@LIBS@|$(call quoted_list,$(5))|" \
	  -e "s|@CLOCK@|$(7)|" \
	  -e "s|@HELD@|$(subst @, ,$(subst $(space),$(comma)$(space),$(foreach input,$(9),$(input):@0)))|" \
	  tools/equivalence.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equivalence.log
endef
