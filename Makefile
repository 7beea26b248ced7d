BUILD := build
THREADS ?= 4
LEVELS := acc_slice acc_top
STAGES := floorplan pdn place cts route

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE signoff rtl-lint
.PHONY: $(foreach level,$(LEVELS),synth-$(level) $(foreach stage,$(STAGES),$(stage)-$(level)) signoff-$(level) early-$(level) eq-$(level))

# PLATFORM
# LVT comes first and gives the flops and the clock tree; RVT and SLVT follow.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT

liberty = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBERTY_SLOW := $(strip $(call liberty,SS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# LEVELS
# The file list comes from the level's design description once it exists, and until then from every RTL file.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TOP_acc_slice := acc_slice
DESIGN_acc_slice := designs/acc_slice.json
PARAMETERS_acc_slice := LANES=32
RESETS_acc_slice := core_rst_n
CLOCKS_acc_slice := core_clk
SCAN_CONTROLS_acc_slice := scan_en
SRAMS_acc_slice := fakeram7_64x256

# The top is built with the slices as black boxes, since each slice is a hardened block of its own.
TOP_acc_top := acc_top
DESIGN_acc_top := design.json
BLACKBOXES_acc_top := acc_slice
CLOCKS_acc_top := core_clk reg_clk
SCAN_CONTROLS_acc_top := scan_en scan_mode
SRAMS_acc_top := fakeram7_2048x39
UPSTREAM_acc_top = $(wildcard $(BUILD)/acc_slice/acc_slice*.lef $(BUILD)/acc_slice/acc_slice*.lib)

$(foreach level,$(LEVELS), \
  $(eval RTL_$(level) := $(or $(call design_files,$(DESIGN_$(level))),$(sort $(wildcard rtl/*.sv)))) \
  $(eval SDC_FUNC_$(level) := constraints/$(level).func.sdc) \
  $(eval SDC_SHIFT_$(level) := constraints/$(level).shift.sdc) \
  $(eval MACRO_LIBERTY_SLOW_$(level) := $(foreach sram,$(SRAMS_$(level)),$(LIB_DIR)/$(sram).lib)) \
  $(eval MACRO_LEF_$(level) := $(foreach sram,$(SRAMS_$(level)),$(PLATFORM_DIR)/lef/$(sram).lef)))

# STAGES
# Each stage script writes build/LEVEL/FILE.odb and .def, FILE as below, and the next stage reads that database.
FILE_synth := 1_synth
FILE_floorplan := 2_1_floorplan
FILE_pdn := 2_floorplan
FILE_place := 3_place
FILE_cts := 4_cts
FILE_route := 5_route

PREVIOUS_floorplan := synth
PREVIOUS_pdn := floorplan
PREVIOUS_place := pdn
PREVIOUS_cts := place
PREVIOUS_route := cts

# Scan flops replace the plain ones once the floorplan stands, and the chains are stitched by location after
# the first global placement.
STAGE_HOOKS := POST_FLOORPLAN_TCL=flow/scan.tcl POST_GLOBAL_PLACE_TCL=flow/scan.tcl

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or its settings change. Its FILE.hash is written on
# every call but keeps its date unless the sum differs, and the stage's FILE.done stamp depends on it alone.
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(strip $(3))'; sha256sum $(2); } > $(1).new
@cmp -s $(1).new $(1) || mv $(1).new $(1)
@rm -f $(1).new
endef

stage_output = $(BUILD)/$(1)/$(FILE_$(2))$(if $(filter synth,$(2)),.v,.odb)

shared_flow = $(sort $(wildcard flow/*.tcl) \
  $(filter-out $(foreach stage,$(STAGES),flow/$(1)/$(stage).tcl),$(wildcard flow/$(1)/*.tcl)))

# SYNTHESIS
define synthesis_rules
$(BUILD)/$(1)/1_synth.hash: FORCE
	$$(call stamp,$$@,$$(RTL_$(1)) $$(SDC_FUNC_$(1)) tools/synth.tcl tools/tools.mk, \
	  $(TOP_$(1)) $(PARAMETERS_$(1)) $(BLACKBOXES_$(1)) $(RESETS_$(1)) $(SYNTH_EFFORT) \
	  $(LIBERTY_SLOW) $(MACRO_LIBERTY_SLOW_$(1)) $(CELL_LEF) $(MACRO_LEF_$(1)))

$(BUILD)/$(1)/1_synth.done: $(BUILD)/$(1)/1_synth.hash
	@echo "synthesis of $(1), log in $(BUILD)/$(1)/1_synth.log"
	@$$(call synthesize,$(1)) || { tail -30 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@cp $$(SDC_FUNC_$(1)) $(BUILD)/$(1)/1_synth.sdc
	@grep -h FLOW-040 $(BUILD)/$(1)/1_synth.log
	@touch $$@

synth-$(1): $(BUILD)/$(1)/1_synth.done
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# PLACE AND ROUTE
define stage_rules
$(BUILD)/$(1)/$(FILE_$(2)).hash: $(BUILD)/$(1)/$(FILE_$(PREVIOUS_$(2))).done FORCE
	$$(call stamp,$$@,flow/$(1)/$(2).tcl $$(call shared_flow,$(1)) $$(call stage_output,$(1),$(PREVIOUS_$(2))) \
	  $$(SDC_FUNC_$(1)) $$(SDC_SHIFT_$(1)) $$(UPSTREAM_$(1)) tools/tools.mk,$(1) $(2))

$(BUILD)/$(1)/$(FILE_$(2)).done: $(BUILD)/$(1)/$(FILE_$(2)).hash
	@echo "$(2) of $(1), log in $(BUILD)/$(1)/$(FILE_$(2)).log"
	@$$(call place_and_route,$(1),$(2)) || { tail -30 $(BUILD)/$(1)/$(FILE_$(2)).log; exit 1; }
	@test -f $$(call stage_output,$(1),$(2)) || { echo "$(2) of $(1) wrote no $$(call stage_output,$(1),$(2))"; exit 1; }
	@touch $$@

$(2)-$(1): $(BUILD)/$(1)/$(FILE_$(2)).done
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# The floorplan target includes the power grid.
$(foreach level,$(LEVELS),$(eval floorplan-$(level): pdn-$(level)))

# CHECKS
# Early sign-off judges the placed design where one exists, else the synthesized netlist.
latest_layout = $(lastword $(wildcard $(foreach stage,$(STAGES),$(call stage_output,$(1),$(stage)))))
early_input = $(or $(lastword $(wildcard $(foreach stage,place cts route,$(BUILD)/$(1)/$(FILE_$(stage)).def))),$(BUILD)/$(1)/1_synth.v)

define check_rules
signoff-$(1): route-$(1)
	@test -f signoff/$(1).toml || { echo "no sign-off configuration signoff/$(1).toml"; exit 1; }
	signoff run signoff/$(1).toml

early-$(1): synth-$(1)
	@test -f signoff/$(1).toml || { echo "no sign-off configuration signoff/$(1).toml"; exit 1; }
	signoff run signoff/$(1).toml --early $$(call early_input,$(1))

# Equivalence proves the last netlist of the flow, from the latest layout database or else from synthesis, in a
# folder named after that stage.
eq-$(1): synth-$(1)
	$$(if $$(call latest_layout,$(1)),$$(call layout_netlist,$$(call latest_layout,$(1)),$$(basename $$(call latest_layout,$(1))).eq/layout.v))
	$$(call equivalence,$(1),$$(if $$(call latest_layout,$(1)),$$(basename $$(call latest_layout,$(1))).eq/layout.v,$(BUILD)/$(1)/1_synth.v),$$(basename $$(or $$(call latest_layout,$(1)),$(BUILD)/$(1)/1_synth.v)).eq)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

LINT_TOPS = $(foreach level,$(LEVELS),$(if $(wildcard rtl/$(TOP_$(level)).sv),$(TOP_$(level))))
LINT_MODELS := $(foreach model,ICGx2_ASAP7_75t_L fakeram7_64x256 fakeram7_2048x39,sim/$(model).sv)
RTL_LINT = $(sort $(foreach level,$(LEVELS),$(RTL_$(level))))

rtl-lint:
	$(lint)

# The full run, every level from synthesis to the sign-off verdict.
signoff: signoff-acc_slice signoff-acc_top

FORCE:

include signoff/checks/checks.mk

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one landing shows all that is broken. The top is taken as far as it
# has been taken by hand: placement, until it first routes.
CI_STEPS := model bench-acc_top bench-acc_slice flow-acc_slice gate-acc_slice floorplan-acc_slice early-acc_slice \
  flow-acc_top gate-acc_top floorplan-acc_top early-acc_top equivalence-acc_slice
CI_STAGE_acc_slice := route
CI_STAGE_acc_top := place
CI_REPORT_route := 5_route
CI_REPORT_place := 3_place

.PHONY: ci $(foreach step,$(CI_STEPS),ci-$(step))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests

define ci_rules
ci-bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench -j 2 --out $(BUILD)/signoff/ci-bench-$(1)

ci-flow-$(1):
	$(MAKE) --no-print-directory $(CI_STAGE_$(1))-$(1)

ci-gate-$(1):
	python3 signoff/checks/flow_gate.py --level $(1) --stage $(CI_REPORT_$(CI_STAGE_$(1))) --build $(BUILD)

ci-floorplan-$(1): check-floorplan-$(1)

ci-early-$(1):
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/3_place.def -j 2 --out $(BUILD)/signoff/ci-early-$(1)

# An open proof passes CI only while signoff/pending lists it, with its reason.
ci-equivalence-$(1):
	$(MAKE) --no-print-directory eq-$(1) || { grep -q '^equivalence-$(1) ' signoff/pending && echo "equivalence of $(1) is open and listed in signoff/pending"; }
endef

$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))
