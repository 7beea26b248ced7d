SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# SYNTHESIS
# $(call synthesize,LEVEL) writes the netlist, its stages and the reports into $(BUILD)/LEVEL.
SYNTH_EFFORT ?= high

define synthesize
env TMPDIR=/tmp THREADS=$(THREADS) \
  SYNTH_TOP=$(TOP_$(1)) \
  SYNTH_OUT=$(BUILD)/$(1) \
  SYNTH_RTL="$(RTL_$(1))" \
  SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
  SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
  SYNTH_RESETS="$(RESETS_$(1))" \
  SYNTH_SDC=$(SDC_FUNC_$(1)) \
  SYNTH_LIBERTY="$(LIBERTY_SLOW)" \
  SYNTH_MACRO_LIBERTY="$(MACRO_LIBERTY_SLOW_$(1))" \
  SYNTH_TECH_LEF=$(TECH_LEF) \
  SYNTH_CELL_LEF="$(CELL_LEF) $(MACRO_LEF_$(1))" \
  SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1
endef

# RTL LINT
# The kit cells and SRAMs that the wrappers instantiate are read from their models, as trusted sources.
define lint
$(SYNTH) lint --rules chip $(foreach model,$(LINT_MODELS),--ours $(model)) $(foreach top,$(LINT_TOPS),--top $(top)) $(RTL_LINT)
endef

# PLACE AND ROUTE
# $(call place_and_route,LEVEL,STAGE) runs the stage's script, flow/LEVEL/STAGE.tcl unless the Makefile names
# another, with the level's files in the environment.
define place_and_route
env LEVEL=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(STAGE_HOOKS) \
  NETLIST=$(BUILD)/$(1)/1_synth.v \
  SDC=$(SDC_FUNC_$(1)) \
  SHIFT_SDC=$(SDC_SHIFT_$(1)) \
  IN=$(if $(filter-out synth,$(PREVIOUS_$(2))),$(BUILD)/$(1)/$(FILE_$(PREVIOUS_$(2))).odb) \
  OUT=$(BUILD)/$(1) \
  $(PNR) -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1)/$(FILE_$(2)).log $(call stage_script,$(1),$(2)) > /dev/null
endef

# REVISION
# $(call revise,REVISION,SCRIPT,BASE,OUT) runs a revision's script on the base's final database, with the
# revision's constraints, and writes the revised layout into OUT.
define revise
env THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC=$(SDC_FUNC_$(1)) \
  SHIFT_SDC=$(SDC_SHIFT_$(1)) \
  IN=$(3) \
  OUT=$(4) \
  $(PNR) -threads $(THREADS) -no_splash -exit -log $(4)/6_final.log $(2) > /dev/null
endef

# TIMING VIEWS
# $(call timing_view,LEVEL,CORNER,LEF) writes the level's Liberty view at one corner in a session of its own, and
# its abstract as LEF where one is named.
define timing_view
env LEVEL=$(1) CORNER=$(2) LEF=$(3) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC=$(SDC_FUNC_$(1)) \
  IN=$(BUILD)/$(1)/6_final.odb \
  OUT=$(BUILD)/$(1) \
  $(PNR) -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1)/$(1)_$(2).log flow/$(1)/views.tcl > /dev/null
endef

# EQUIVALENCE
# $(call layout_netlist,DATABASE,NETLIST) writes a layout database out as Verilog for the checker, and beside it
# the macro scan inputs that the layout feeds from its own scan stops (NETLIST without .v, plus .rewired).
define layout_netlist
mkdir -p $(dir $(2))
env DATABASE=$(1) NETLIST=$(2) REWIRED=$(basename $(2)).rewired $(PNR) -threads $(THREADS) -no_splash -exit -log $(2).log tools/eqcheck/layout_netlist.tcl > /dev/null
endef

# $(call equivalence,LEVEL,NETLIST,FOLDER) proves NETLIST against the RTL of LEVEL in FOLDER. The checker refuses
# paths through symbolic links and inputs in its own folder, so it runs in the real folder and reads its inputs,
# the synthesis stages among them, from a folder below. The scan outputs come off both designs, since the RTL
# ties them low, and the scan controls are held low. Macro scan inputs that the layout rewired to its scan stops
# are driven with x in the reference, the netlist and the stages alike, so that exactly those pins are left out of
# the comparison. The checker refuses an x in the reference alone, and loses its ladder without one in the stages.
define equivalence
rm -rf $(3)/in $(3)/job.yaml $(3)/eq.log
mkdir -p $(3)/in
env TMPDIR=/tmp $(SYNTH) ref --top $(TOP_$(1)) \
  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
  $(foreach parameter,$(PARAMETERS_$(1)),-G $(parameter)) \
  $(foreach lib,$(LIBERTY_SLOW) $(MACRO_LIBERTY_SLOW_$(1)),--lib $(lib)) \
  --remove-port scan_out --findings $(3)/in/findings.txt \
  -o $(3)/in/reference.v $(RTL_$(1)) > $(3)/reference.log 2>&1 \
  || { tail -20 $(3)/reference.log; exit 1; }
perl -0pe 's{^(module\s+\S+\s*\()([^;]*)\);}{my ($$h, $$p) = ($$1, $$2); $$p =~ s/\s*\bscan_out\b\s*,?//; $$p =~ s/,\s*$$//; "$$h$$p);"}me; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
  $(2) > $(3)/in/netlist.v
cp -r $(BUILD)/$(1)/1_synth.stages $(3)/in/stages
if [ -s $(basename $(2)).rewired ]; then \
  tclsh tools/eqcheck/free_pins.tcl $(3)/in/reference.v.boxes $(basename $(2)).rewired \
    $(3)/in/reference.v $(3)/in/netlist.v $(3)/in/stages/*.v; \
fi
sed -e 's|@TOP@|$(TOP_$(1))|g' \
  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW) $(MACRO_LIBERTY_SLOW_$(1)),'$(lib)'))|" \
  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(CLOCKS_$(1)))|' \
  -e 's|@CONSTANTS@|$(subst |, ,$(subst $(space),$(comma)|,$(foreach name,$(SCAN_CONTROLS_$(1)),$(name):|0)))|' \
  -e 's|@CONTROL_RULE@|$(if $(word 2,$(CLOCKS_$(1))),off,on)|' \
  -e 's|@THREADS@|$(THREADS)|' \
  tools/eqcheck/job.yaml > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml > eq.log 2>&1 || { tail -40 eq.log; exit 1; }
grep -h 'Verdict' $(3)/eq.log
endef

space := $(empty) $(empty)
comma := ,
