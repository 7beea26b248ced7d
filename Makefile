BUILD := build
THREADS ?= 4
LEVELS := acc_slice acc_top
STAGES := floorplan pdn place cts route final

include tools/tools.mk
include tools/sim.mk

.DELETE_ON_ERROR:
.PHONY: FORCE signoff rtl-lint
.PHONY: $(foreach level,$(LEVELS),synth-$(level) $(foreach stage,$(STAGES),$(stage)-$(level)) signoff-$(level) early-$(level) eq-$(level))
.PHONY: views-acc_slice $(foreach level,$(LEVELS),picture-$(level))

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
UPSTREAM_acc_top = $(BUILD)/acc_slice/acc_slice.lef $(foreach corner,fast slow typical,$(BUILD)/acc_slice/acc_slice_$(corner).lib)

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
FILE_final := 6_final

PREVIOUS_floorplan := synth
PREVIOUS_pdn := floorplan
PREVIOUS_place := pdn
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_final := route

# The top closes its last misses by an ECO on the routed database, timed with sign-off's own parasitics of the
# routed layout, ahead of the final stage, and by a second pass of the same ECO timed with sign-off's parasitics
# of the first pass's layout. A stage's SETTINGS_STAGE go into its environment.
FILE_closure := 5_3_closure
PREVIOUS_closure := route
FILE_closure2 := 5_5_closure
PREVIOUS_closure2 := closure
SCRIPT_closure2 = flow/$(1)/closure.tcl
SETTINGS_closure2 := CLOSURE_STAGE=5_5_closure CLOSURE_PARASITICS=5_4_parasitics
PREVIOUS_final_acc_top := closure2
previous = $(or $(PREVIOUS_$(2)_$(1)),$(PREVIOUS_$(2)))

# The final stage's script serves both levels.
stage_script = $(or $(call SCRIPT_$(2),$(1)),flow/$(1)/$(2).tcl)
SCRIPT_final := flow/final.tcl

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

# Scripts that run after the route (final stage, views) and the picture are no input of the stages before them.
late_flow = flow/final.tcl flow/$(1)/closure.tcl flow/$(1)/views.tcl flow/picture.tcl
shared_flow = $(sort $(filter-out $(call late_flow,$(1)),$(wildcard flow/*.tcl)) \
  $(filter-out $(foreach stage,$(STAGES),flow/$(1)/$(stage).tcl) $(call late_flow,$(1)),$(wildcard flow/$(1)/*.tcl)))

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
$(BUILD)/$(1)/$(FILE_$(2)).hash: $(BUILD)/$(1)/$(FILE_$(call previous,$(1),$(2))).done $(UPSTREAM_$(1)) $(AFTER_$(1)_$(2)) FORCE
	$$(call stamp,$$@,$(call stage_script,$(1),$(2)) $$(call shared_flow,$(1)) $$(call stage_output,$(1),$(call previous,$(1),$(2))) \
	  $$(SDC_FUNC_$(1)) $$(SDC_SHIFT_$(1)) $$(UPSTREAM_$(1)) $(INPUTS_$(1)_$(2)) tools/tools.mk,$(1) $(2) $(SETTINGS_$(2)))

$(BUILD)/$(1)/$(FILE_$(2)).done: $(BUILD)/$(1)/$(FILE_$(2)).hash
	@echo "$(2) of $(1), log in $(BUILD)/$(1)/$(FILE_$(2)).log"
	@$(SETTINGS_$(2)) $$(call place_and_route,$(1),$(2)) || { tail -30 $(BUILD)/$(1)/$(FILE_$(2)).log; exit 1; }
	@test -f $$(call stage_output,$(1),$(2)) || { echo "$(2) of $(1) wrote no $$(call stage_output,$(1),$(2))"; exit 1; }
	@touch $$@

$(2)-$(1): $(BUILD)/$(1)/$(FILE_$(2)).done
endef

# SIGN-OFF PARASITICS AND CLOSURE ECO OF THE TOP
# Sign-off extracts the routed top (5_route.def) in a run of its own parasitics item, and the closure stage reads
# that extraction; it extracts the closure's layout (5_3_closure.def) again for the closure's second pass. Each
# SPEF is an input of its pass by content.
# $(call parasitics_rules,FILE,LAYOUT,STAGE): sign-off's parasitics item on build/acc_top/LAYOUT.def into
# build/acc_top/FILE, ahead of the closure pass STAGE.
define parasitics_rules
AFTER_acc_top_$(3) := $(BUILD)/acc_top/$(1).done
INPUTS_acc_top_$(3) := $(BUILD)/acc_top/$(1)/parasitics/SS.spef

$(BUILD)/acc_top/$(1).hash: $(BUILD)/acc_top/$(2).done $(UPSTREAM_acc_top) FORCE
	$$(call stamp,$$@,$(BUILD)/acc_top/$(2).def signoff/acc_top.toml signoff/acc_top.limits.toml design.json \
	  $$(SDC_FUNC_acc_top) $$(SDC_SHIFT_acc_top) $$(UPSTREAM_acc_top),acc_top parasitics)

$(BUILD)/acc_top/$(1).done: $(BUILD)/acc_top/$(1).hash
	@echo "sign-off's parasitics of acc_top's $(2), log in $(BUILD)/acc_top/$(1).log"
	@signoff run signoff/acc_top.toml -D layout=$(BUILD)/acc_top/$(2) --only parasitics -j $(THREADS) \
	  --out $(BUILD)/acc_top/$(1) > $(BUILD)/acc_top/$(1).log 2>&1 || { tail -30 $(BUILD)/acc_top/$(1).log; exit 1; }
	@test -s $(BUILD)/acc_top/$(1)/parasitics/SS.spef || { echo "sign-off wrote no $(BUILD)/acc_top/$(1)/parasitics/SS.spef"; exit 1; }
	@touch $$@
endef

$(eval $(call parasitics_rules,5_2_parasitics,5_route,closure))
$(eval $(call parasitics_rules,5_4_parasitics,5_3_closure,closure2))

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(eval $(call stage_rules,acc_top,closure))
$(eval $(call stage_rules,acc_top,closure2))

# The place-and-route call takes the stage's input from PREVIOUS_final, which for the top is the closure stage
# (private, so that the slice's final stage, a prerequisite through its views, keeps its own).
$(BUILD)/acc_top/6_final.done: private PREVIOUS_final := closure2

# The floorplan target includes the power grid.
$(foreach level,$(LEVELS),$(eval floorplan-$(level): pdn-$(level)))

# GDS
# The final DEF streamed with the kit's cells and each macro's own GDS. The SRAMs ship no GDS and stay empty
# cells; the top takes the slice's GDS as a macro.
PYTHON_EXE ?= python3
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
BLOCK_LEF_acc_top = $(BUILD)/acc_slice/acc_slice.lef
BLOCK_GDS_acc_top = $(BUILD)/acc_slice/6_final.gds
EMPTY_CELLS_acc_slice := $(SRAMS_acc_slice)
EMPTY_CELLS_acc_top := $(SRAMS_acc_top) $(SRAMS_acc_slice)

define gds_rules
$(BUILD)/$(1)/6_final.gds.hash: $(BUILD)/$(1)/6_final.done $$(addsuffix .done,$$(BLOCK_GDS_$(1))) FORCE
	$$(call stamp,$$@,flow/gds.py $(BUILD)/$(1)/6_final.def $$(BLOCK_LEF_$(1)) $$(BLOCK_GDS_$(1)),$(CELL_GDS))

$(BUILD)/$(1)/6_final.gds.done: $(BUILD)/$(1)/6_final.gds.hash
	@echo "GDS of $(1), log in $(BUILD)/$(1)/6_final.gds.log"
	@$(PYTHON_EXE) flow/gds.py --top $(TOP_$(1)) --def $(BUILD)/$(1)/6_final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_$(1)) $$(BLOCK_LEF_$(1)) \
	  --gds $(CELL_GDS) $$(if $$(BLOCK_GDS_$(1)),--block-gds $$(BLOCK_GDS_$(1))) \
	  --allow-empty $(EMPTY_CELLS_$(1)) \
	  --out $(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/6_final.gds.log 2>&1 || { tail -30 $(BUILD)/$(1)/6_final.gds.log; exit 1; }
	@grep -h '^vias' $(BUILD)/$(1)/6_final.gds.log
	@touch $$@

final-$(1): $(BUILD)/$(1)/6_final.gds.done
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# SLICE VIEWS
# The abstract and one Liberty view for each corner, each corner in a process of its own. With several corners in
# one session every view would take the slow corner's clock-to-output.
VIEW_CORNERS := slow typical fast
SLICE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/acc_slice/acc_slice_$(corner).lib)

$(BUILD)/acc_slice/views.hash: $(BUILD)/acc_slice/6_final.done FORCE
	$(call stamp,$@,flow/acc_slice/views.tcl $(BUILD)/acc_slice/6_final.odb $(SDC_FUNC_acc_slice) tools/tools.mk,acc_slice views)

$(BUILD)/acc_slice/acc_slice_slow.lib $(BUILD)/acc_slice/acc_slice.lef &: $(BUILD)/acc_slice/views.hash
	@echo "slow view and abstract of acc_slice, log in $(BUILD)/acc_slice/acc_slice_slow.log"
	@$(call timing_view,acc_slice,slow,$(BUILD)/acc_slice/acc_slice.lef) || { tail -30 $(BUILD)/acc_slice/acc_slice_slow.log; exit 1; }
	@touch $(BUILD)/acc_slice/acc_slice_slow.lib $(BUILD)/acc_slice/acc_slice.lef

$(BUILD)/acc_slice/acc_slice_%.lib: $(BUILD)/acc_slice/views.hash
	@echo "$* view of acc_slice, log in $(BUILD)/acc_slice/acc_slice_$*.log"
	@$(call timing_view,acc_slice,$*,) || { tail -30 $(BUILD)/acc_slice/acc_slice_$*.log; exit 1; }
	@touch $@

views-acc_slice: $(SLICE_VIEWS) $(BUILD)/acc_slice/acc_slice.lef

# PICTURES
# The routed layout of each level for the README, drawn from its final DEF.
define picture_rules
picture-$(1): $(BUILD)/$(1)/6_final.done
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$(1)/6_final.def \
	  BLOCK_LEFS="$$(BLOCK_LEF_$(1))" WIDTH=2000 PNG=doc/images/$(1).png \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# REVISION WITH AXI4 ON THE EAST EDGE
# The revision is a script on the base's final top: the base is built as above, and the script works on a copy
# of its database in a folder of its own. The RTL and the tests are unchanged, so the revision applies no patch,
# and its slices are the base's. Its constraints carry the revision's port budgets.
REVISION := acc_top_eco
TOP_acc_top_eco := acc_top
SDC_FUNC_acc_top_eco := eco/acc_top.func.sdc
SDC_SHIFT_acc_top_eco := eco/acc_top.shift.sdc
MACRO_LEF_acc_top_eco = $(MACRO_LEF_acc_top)
BLOCK_LEF_acc_top_eco = $(BLOCK_LEF_acc_top)
BLOCK_GDS_acc_top_eco = $(BLOCK_GDS_acc_top)
EMPTY_CELLS_acc_top_eco := $(EMPTY_CELLS_acc_top)

$(BUILD)/acc_top_eco/6_final.hash: $(BUILD)/acc_top/6_final.done $(UPSTREAM_acc_top) FORCE
	$(call stamp,$@,eco/eco.tcl $(call shared_flow,acc_top) $(BUILD)/acc_top/6_final.odb \
	  $(SDC_FUNC_acc_top_eco) $(SDC_SHIFT_acc_top_eco) $(UPSTREAM_acc_top) tools/tools.mk,acc_top_eco)

$(BUILD)/acc_top_eco/6_final.done: $(BUILD)/acc_top_eco/6_final.hash
	@echo "revision of acc_top, log in $(BUILD)/acc_top_eco/6_final.log"
	@$(call revise,acc_top_eco,eco/eco.tcl,$(BUILD)/acc_top/6_final.odb,$(BUILD)/acc_top_eco) \
	  || { tail -30 $(BUILD)/acc_top_eco/6_final.log; exit 1; }
	@test -f $(BUILD)/acc_top_eco/6_final.def || { echo "the revision wrote no $(BUILD)/acc_top_eco/6_final.def"; exit 1; }
	@touch $@

$(eval $(call gds_rules,acc_top_eco))

.PHONY: eco eq-acc_top_eco signoff-acc_top_eco
eco: final-acc_top_eco

# The revision's netlist is proved against the unchanged RTL of the top, with the synthesis stages of the base.
eq-acc_top_eco: synth-acc_top $(BUILD)/acc_top_eco/6_final.done
	$(call layout_netlist,$(BUILD)/acc_top_eco/6_final.odb,$(BUILD)/acc_top_eco/6_final.eq/layout.v)
	$(call equivalence,acc_top,$(BUILD)/acc_top_eco/6_final.eq/layout.v,$(BUILD)/acc_top_eco/6_final.eq)

signoff-acc_top_eco: final-acc_top_eco signoff-acc_slice
	signoff run signoff/acc_top_eco.toml

# TOP VIEWS
# The base and the revision write their abstract and Liberty views with the top's script, each from its own final
# database and functional constraints, and with the slices timed by the slice's view at the same corner. The
# recipe runs each level's own script, so the revision's is a link to the top's.
TOP_VIEW_LEVELS := acc_top $(REVISION)

define top_view_rules
$(BUILD)/$(1)/views.hash: $(BUILD)/$(1)/6_final.done $(SLICE_VIEWS) FORCE
	$$(call stamp,$$@,flow/acc_top/views.tcl $(BUILD)/$(1)/6_final.odb $$(SDC_FUNC_$(1)) $(SLICE_VIEWS) tools/tools.mk,$(1) views)

$(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1).lef &: $(BUILD)/$(1)/views.hash
	@echo "slow view and abstract of $(1), log in $(BUILD)/$(1)/$(1)_slow.log"
	@$$(call timing_view,$(1),slow,$(BUILD)/$(1)/$(1).lef) || { tail -30 $(BUILD)/$(1)/$(1)_slow.log; exit 1; }
	@touch $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1).lef

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views.hash
	@echo "$$* view of $(1), log in $(BUILD)/$(1)/$(1)_$$*.log"
	@$$(call timing_view,$(1),$$*,) || { tail -30 $(BUILD)/$(1)/$(1)_$$*.log; exit 1; }
	@touch $$@

views-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(TOP_VIEW_LEVELS),$(eval $(call top_view_rules,$(level))))

# HAND-OFF VIEWS
# Every level of both revisions, copied from the stage outputs into build/views/REVISION/LEVEL under plain names.
# The revision keeps the base's slices, so build/views/base/acc_slice serves both, as the revision's README says.
# A level's copies are made again only when the content of a source changes, and its stamps stay in its build
# folder.
VIEWS_DIR := $(BUILD)/views
REVISION_README := The revision keeps the base's slices, so the views of acc_slice in ../base/acc_slice serve it too.

# $(call handoff_pairs,LEVEL,BUILD_LEVEL) lists SOURCE:NAME for each view.
handoff_pairs = $(BUILD)/$(2)/6_final.gds:$(1).gds \
  $(BUILD)/$(2)/$(2).lef:$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(2)/$(2)_$(corner).lib:$(1)_$(corner).lib) \
  $(BUILD)/$(2)/6_final.v:$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(2)/6_final.$(corner).spef:$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(2)/$(2).$(mode).sdc:$(1).$(mode).sdc)

handoff_sources = $(foreach pair,$(call handoff_pairs,$(1),$(2)),$(firstword $(subst :, ,$(pair))))

# HAND-OFF CONSTRAINTS
# The constraints take their port budgets' reference register from the layout through the sign-off command's
# procedures, which the integrator does not have. Each mode's hand-off SDC names that register instead: the
# generator finds it on the final layout and writes the level's SDC with it, as sign-off reads the file. The
# level's SDC read by sign-off with that register and the hand-off SDC read without the procedures must then give
# the same constraints.
HANDOFF_MODES := func shift
HANDOFF_SLICE_INPUTS := $(BUILD)/acc_slice/acc_slice.lef $(SLICE_VIEWS)

# $(call handoff_sdc,BUILD_LEVEL,LEVEL,MODE,SOURCE,STEP)
define handoff_sdc
env LEVEL=$(2) MODE=$(3) STEP=$(5) SOURCE=$(4) LAYOUT=$(BUILD)/$(1) SLICE_OUT=$(BUILD)/acc_slice \
  OUT=$(BUILD)/$(1)/$(1).$(3).sdc PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  openroad -no_splash -exit flow/handoff/sdc.tcl >> $(BUILD)/$(1)/$(1).$(3).sdc.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(1).$(3).sdc.log; exit 1; }
endef

# $(call handoff_sdc_rules,LEVEL,BUILD_LEVEL,MODE,SOURCE)
define handoff_sdc_rules
$(BUILD)/$(2)/$(2).$(3).sdc.hash: $(BUILD)/$(2)/6_final.done $(if $(filter acc_top,$(1)),$(HANDOFF_SLICE_INPUTS)) FORCE
	$$(call stamp,$$@,flow/handoff/sdc.tcl $(4) $(BUILD)/$(2)/6_final.def \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(2)/6_final.$(corner).spef) \
	  $(if $(filter acc_top,$(1)),$(HANDOFF_SLICE_INPUTS)),$(1) $(3) hand-off constraints)

$(BUILD)/$(2)/$(2).$(3).sdc: $(BUILD)/$(2)/$(2).$(3).sdc.hash
	@echo "hand-off $(3) constraints of $(2), log in $(BUILD)/$(2)/$(2).$(3).sdc.log"
	@rm -f $(BUILD)/$(2)/$(2).$(3).sdc.log
	@for step in write expect compare; do \
	  $$(call handoff_sdc,$(2),$(1),$(3),$(4),$$$$step); \
	done
	@grep -h '^HANDOFF SDC' $(BUILD)/$(2)/$(2).$(3).sdc.log
endef

$(foreach build_level,acc_slice acc_top $(REVISION), \
  $(eval $(call handoff_sdc_rules,$(TOP_$(build_level)),$(build_level),func,$(SDC_FUNC_$(build_level)))) \
  $(eval $(call handoff_sdc_rules,$(TOP_$(build_level)),$(build_level),shift,$(SDC_SHIFT_$(build_level)))))

# $(call handoff_rules,REVISION,LEVEL,BUILD_LEVEL)
define handoff_rules
$(BUILD)/$(3)/handoff.hash: $(BUILD)/$(3)/6_final.gds.done $(BUILD)/$(3)/$(3).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(3)/$(3)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(3)/$(3).$(mode).sdc) FORCE
	$$(call stamp,$$@,$(call handoff_sources,$(2),$(3)),$(1) $(2) hand-off)

$(BUILD)/$(3)/handoff.done: $(BUILD)/$(3)/handoff.hash
	@echo "hand-off views of $(3) in $(VIEWS_DIR)/$(1)/$(2)"
	@rm -rf $(VIEWS_DIR)/$(1)/$(2)
	@mkdir -p $(VIEWS_DIR)/$(1)/$(2)
	@for pair in $(call handoff_pairs,$(2),$(3)); do \
	  source=$$$${pair%%:*}; \
	  test -s $$$$source || { echo "hand-off view $$$$source is missing or empty"; rm -rf $(VIEWS_DIR)/$(1)/$(2); exit 1; }; \
	  cp $$$$source $(VIEWS_DIR)/$(1)/$(2)/$$$${pair#*:} || { rm -rf $(VIEWS_DIR)/$(1)/$(2); exit 1; }; \
	done
	$(if $(filter revision,$(1)),@echo "$(REVISION_README)" > $(VIEWS_DIR)/revision/README)
	@touch $$@

# The collected views must agree pin for pin, and each Liberty view must be of its own corner. Each mode's SDC
# must then load in a plain timer session on the collected netlist, with every query matched and every port
# budget counted from a named register. At the top the slices are read by the base slice's slow view. The check
# must fail on a level's own SDC, which sources the sign-off procedures, and on the copy of a hand-off SDC that
# tests/cases/sdc_unknown_reference.py makes with reference registers that the netlist lacks.
check-views-$(3): $(BUILD)/$(3)/handoff.done $(if $(filter acc_top,$(2)),$(BUILD)/acc_slice/handoff.done)
	python3 signoff/checks/views.py --level $(2) --lef $(VIEWS_DIR)/$(1)/$(2)/$(2).lef \
	  --netlist $(VIEWS_DIR)/$(1)/$(2)/$(2).v \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(VIEWS_DIR)/$(1)/$(2)/$(2)_$(corner).lib)
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  log=$(BUILD)/$(3)/views_sdc.$$$$mode.log; \
	  env LEVEL=$(2) SDC=$(VIEWS_DIR)/$(1)/$(2)/$(2).$$$$mode.sdc NETLIST=$(VIEWS_DIR)/$(1)/$(2)/$(2).v \
	    LIBERTY="$(LIBERTY_SLOW) $(MACRO_LIBERTY_SLOW_$(2)) $(if $(filter acc_top,$(2)),$(VIEWS_DIR)/base/acc_slice/acc_slice_slow.lib)" \
	    sta -no_splash -exit signoff/checks/views_sdc.tcl > $$$$log 2>&1 || failed=1; \
	  grep -h -E '^(VIEWS SDC|  fail:)' $$$$log || tail -5 $$$$log; \
	done; \
	exit $$$$failed
endef

$(eval $(call handoff_rules,base,acc_slice,acc_slice))
$(eval $(call handoff_rules,base,acc_top,acc_top))
$(eval $(call handoff_rules,revision,acc_top,$(REVISION)))

.PHONY: views $(foreach level,$(TOP_VIEW_LEVELS),views-$(level)) $(foreach level,acc_slice $(TOP_VIEW_LEVELS),check-views-$(level))
views: $(foreach level,acc_slice $(TOP_VIEW_LEVELS),check-views-$(level))

# CHECKS
# Early sign-off judges the placed design where one exists, else the synthesized netlist.
latest_layout = $(lastword $(wildcard $(foreach stage,$(STAGES),$(call stage_output,$(1),$(stage)))))
early_input = $(or $(lastword $(wildcard $(foreach stage,place cts route,$(BUILD)/$(1)/$(FILE_$(stage)).def))),$(BUILD)/$(1)/1_synth.v)

define check_rules
signoff-$(1): final-$(1)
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

# The full run, every level from synthesis to the sign-off verdict and the project's own checks, and the revision
# with AXI4 on the east edge with its own checks. The top's runs need the slice's verdict on the same layout.
.DEFAULT_GOAL := signoff
signoff: signoff-acc_slice signoff-acc_top signoff-acc_top_eco checks check-revision
signoff-acc_top: signoff-acc_slice

FORCE:

include signoff/checks/checks.mk

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one landing shows all that is broken. Three lanes run side by side:
# the bench with coverage and mutants and the four-state check, the slice's checks, and the top, which starts once the slice's views exist
# because it reads them. Each level is taken as far as it has been taken by hand.
CI_FUNCTION := model xcheck reload-rate status-swap function-acc_top function-acc_slice
CI_SLICE := gate-acc_slice floorplan-acc_slice equivalence-acc_slice early-acc_slice
CI_TOP := flow-acc_top gate-acc_top floorplan-acc_top equivalence-acc_top early-acc_top
CI_FLOW := flow-acc_slice
CI_STEPS := $(CI_FUNCTION) $(CI_FLOW) $(CI_SLICE) $(CI_TOP)
CI_STAGE_acc_slice := final
CI_STAGE_acc_top := route
CI_REPORT_final := 5_route
CI_REPORT_route := 5_route
CI_REPORT_place := 3_place
CI_CHECKS_acc_top := lock,design,bench,coverage,mutants
CI_CHECKS_acc_slice := lock,design,bench,coverage,mutants
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-lane

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@{ $(MAKE) --no-print-directory ci-lane LANE=function STEPS="$(CI_FUNCTION)" & \
	  { $(MAKE) --no-print-directory ci-lane LANE=slice STEPS="$(CI_FLOW)"; \
	    grep -q '^PASSED $(CI_FLOW) ' $(CI_DIR)/slice.result && views=1 || views=0; \
	    $(MAKE) --no-print-directory ci-lane LANE=slice STEPS="$(CI_SLICE)" & \
	    if [ $$views = 1 ]; then \
	      $(MAKE) --no-print-directory ci-lane LANE=top STEPS="$(CI_TOP)"; \
	    else \
	      for step in $(CI_TOP); do echo "FAILED $$step (the slice's flow failed, so the top has no views)"; done >> $(CI_DIR)/top.result; \
	    fi; \
	    wait; } ; \
	  wait; }
	@for lane in function slice top; do \
	  for log in $$(sed -n 's/^[A-Z]* \([^ ]*\).*/\1/p' $(CI_DIR)/$$lane.result 2>/dev/null); do \
	    echo "=== $$log"; \
	    if [ -f $(CI_DIR)/$$log.log ]; then tail -n 40 $(CI_DIR)/$$log.log; fi; \
	  done; \
	done
	@cat $(CI_DIR)/*.result
	@passed=$$(grep -c '^PASSED' $(CI_DIR)/*.result | awk -F: '{n += $$2} END {print n}'); \
	failed=$$(grep -c '^FAILED' $(CI_DIR)/*.result | awk -F: '{n += $$2} END {print n}'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

# One lane's steps in order, each logged on its own, with its time.
ci-lane:
	@for step in $(STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASSED; else verdict=FAILED; fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - begin )) s" | tee -a $(CI_DIR)/$(LANE).result; \
	done

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests

# Four-state simulation: no valid, ready or acknowledge output, nor axi_wlast or npu_reload_error, is unknown after reset.
ci-xcheck:
	$(MAKE) --no-print-directory sim-xcheck SIM_DIR=$(BUILD)/tb

# The reload rate at every read latency and order, and STATUS in every cycle across the swap.
ci-reload-rate:
	$(MAKE) --no-print-directory sim-reload-rate SIM_DIR=$(BUILD)/tb

ci-status-swap:
	$(MAKE) --no-print-directory sim-status-swap SIM_DIR=$(BUILD)/tb

define ci_rules
ci-function-$(1):
	signoff run signoff/$(1).toml --only $(CI_CHECKS_$(1)) -j 3 --out $(BUILD)/signoff/ci-function-$(1)

ci-flow-$(1):
	$(MAKE) --no-print-directory $(CI_STAGE_$(1))-$(1)$(if $(filter acc_slice,$(1)), views-acc_slice)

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
