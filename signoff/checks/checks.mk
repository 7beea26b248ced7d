CHECK_DIR := $(BUILD)/checks
CLOCK_CORNERS := slow fast typical
TIMING_CORNERS := slow fast
TIMING_MODES := func shift

.PHONY: checks check-clock-tree check-flat-timing check-vt check-scan check-ir-acc_top
.PHONY: $(foreach level,$(LEVELS),check-clock-tree-$(level) check-flat-timing-$(level) check-vt-$(level) check-scan-$(level) check-floorplan-$(level))

checks: check-clock-tree check-flat-timing check-vt check-scan check-ir-acc_top $(foreach level,$(LEVELS),check-floorplan-$(level))

# FINAL VIEWS
# Each level's final netlist, and its parasitics by corner. The timing checks read the top flat, with the slice's
# views under each slice instance.
final_netlist = $(BUILD)/$(1)/6_final.v

# SIGN-OFF'S PARASITICS
# SPEF_DIR_LEVEL names the output folder of a sign-off run that extracted the level (such as --only slack), and
# the timing checks then read its parasitics/CORNER.spef in place of the flow's. The top needs the slice's too.
SPEF_DIR_acc_slice ?=
SPEF_DIR_acc_top ?=
spef_dirs = $(if $(SPEF_DIR_$(1)),SPEF_DIR=$(abspath $(SPEF_DIR_$(1)))) \
  $(if $(and $(filter acc_top,$(1)),$(SPEF_DIR_acc_slice)),SLICE_SPEF_DIR=$(abspath $(SPEF_DIR_acc_slice)))

# TIMING SESSIONS
# $(call timing_sessions,SCRIPT,LEVEL,CORNERS,MODES,NAME) loads one corner and one mode a session, runs every
# session even after a failure so that all figures are written, and fails at the end.
define timing_sessions
@mkdir -p $(CHECK_DIR); failed=0; \
for corner in $(3); do \
  for mode in $(4); do \
    log=$(CHECK_DIR)/$(2).$$$$mode.$$$$corner.$(5).log; \
    env LEVEL=$(2) CORNER=$$$$corner MODE=$$$$mode BUILD=$(BUILD) CHECK_OUT=$(CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(call spef_dirs,$(2)) \
      sta -no_splash -exit -threads $(THREADS) signoff/checks/$(1) > $$$$log 2>&1 || failed=1; \
    grep -h -E '^(CLOCK TREE|FLAT TIMING|  (earliest|latest|flops|SRAMs|fail:))' $$$$log || tail -5 $$$$log; \
  done; \
done; \
exit $$$$failed
endef

define timing_rules
check-clock-tree-$(1):
	$(call timing_sessions,clock_tree.tcl,$(1),$(CLOCK_CORNERS),func,clock_tree)

check-flat-timing-$(1):
	$(call timing_sessions,flat_timing.tcl,$(1),$(TIMING_CORNERS),$(TIMING_MODES),flat_timing)
endef

$(foreach level,$(LEVELS),$(eval $(call timing_rules,$(level))))

# CLOCK TREE
# Insertion delay and skew over every flop and SRAM clock pin, at every corner.
check-clock-tree: $(foreach level,$(LEVELS),check-clock-tree-$(level))

# FLAT TIMING
# Setup and hold across the hierarchy, and every register clocked and every endpoint timed; the slice's own run
# serves as a trial of the script.
check-flat-timing: check-flat-timing-acc_top

# A scan flop behind a clock gate and one not, in tests/cases: with scan_en held at 1 the completeness part of
# the flat check must fail on the gated flop, and with scan_en free it must pass.
.PHONY: check-flat-timing-case
check-flat-timing-case:
	@mkdir -p $(CHECK_DIR)
	@for free in 0 1; do \
	  log=$(CHECK_DIR)/gated_scan_pair.free$$free.log; \
	  env NETLIST=tests/cases/gated_scan_pair.v TOP=gated_scan_pair SDC=tests/cases/gated_scan_pair.shift.sdc \
	    SCAN_EN_FREE=$$free PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_splash -exit signoff/checks/endpoint_case.tcl > $$log 2>&1; \
	  echo "exit $$?" >> $$log; \
	  grep -h -E '^(ENDPOINTS|  fail:)' $$log; \
	done
	@grep -q -x 'exit 1' $(CHECK_DIR)/gated_scan_pair.free0.log && grep -q 'no clock edge, such as u_gated/CLK' $(CHECK_DIR)/gated_scan_pair.free0.log \
	  || { echo "the check did not fail on the gated flop with scan_en held at 1"; exit 1; }
	@grep -q -x 'exit 0' $(CHECK_DIR)/gated_scan_pair.free1.log && grep -q '^ENDPOINTS PASS' $(CHECK_DIR)/gated_scan_pair.free1.log \
	  || { echo "the check did not pass with scan_en free"; exit 1; }

# THRESHOLD MIX
# The top counts its own cells and every slice's.
check-vt: $(foreach level,$(LEVELS),check-vt-$(level))

check-vt-acc_slice:
	python3 signoff/checks/vt_mix.py $(call final_netlist,acc_slice)

check-vt-acc_top:
	python3 signoff/checks/vt_mix.py $(call final_netlist,acc_top) $(call final_netlist,acc_slice)

# SCAN SHIFT
# Every chain of the routed netlist flushed at 100 MHz. At the top, chains 0 to 31 run through the slices.
check-scan: $(foreach level,$(LEVELS),check-scan-$(level))

check-scan-acc_slice:
	python3 signoff/checks/scan_shift/scan_shift.py --level acc_slice \
	  --netlist $(call final_netlist,acc_slice) \
	  --chains $(BUILD)/acc_slice/scan_chains.tsv \
	  --clock core_clk --high scan_en core_rst_n \
	  --models sim/fakeram7_64x256.sv \
	  --platform $(PLATFORM_DIR) --threads $(THREADS) --out $(CHECK_DIR)/scan_shift/acc_slice

check-scan-acc_top:
	python3 signoff/checks/scan_shift/scan_shift.py --level acc_top \
	  --netlist $(call final_netlist,acc_top) $(call final_netlist,acc_slice) \
	  --chains $(BUILD)/acc_top/scan_chains.tsv \
	  --slice-chains $(BUILD)/acc_slice/scan_chains.tsv --slices 4 \
	  --clock core_clk reg_clk --high scan_en scan_mode core_rst_n reg_rst_n \
	  --models sim/fakeram7_64x256.sv sim/fakeram7_2048x39.sv \
	  --platform $(PLATFORM_DIR) --threads $(THREADS) --out $(CHECK_DIR)/scan_shift/acc_top

# FLOORPLAN
# The placed design and the flow's settings against the floorplan targets of each level.
define floorplan_rules
check-floorplan-$(1):
	python3 signoff/checks/floorplan.py --target signoff/checks/$(1).floorplan.toml \
	  --def $(BUILD)/$(1)/$(FILE_place).def \
	  --lef $(CELL_LEF) $(MACRO_LEF_$(1)) $(if $(filter acc_top,$(1)),$(BUILD)/acc_slice/acc_slice.lef) \
	  --settings flow/common.tcl flow/$(1)/floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_rules,$(level))))

# IR DROP
# Static drop of the top's grid from its own supply pins, with each slice's current spread evenly over the vias
# that land on the slice's supply pins, and the slice's own drop added to the drop at its crossings. This stands
# in for the sign-off's ir check at the top (see signoff/pending). Instance powers are the per-instance table of
# the sign-off's power check, at its corner and with the workload's activity. tests/cases/ir_sparse_grid.py makes
# a grid with most top straps removed, on which this check must fail.
check-ir-acc_top:
	@mkdir -p $(CHECK_DIR)
	env OPENBLAS_NUM_THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS) python3 signoff/checks/ir_drop.py \
	  --def $(BUILD)/acc_top/6_final.def \
	  --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEF_acc_top) $(BUILD)/acc_slice/acc_slice.lef \
	  --rc $(PLATFORM_DIR)/setRC.tcl --liberty $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	  --power $(BUILD)/signoff/acc_top/power/instances.tsv --limits signoff/acc_top.limits.toml \
	  --block acc_slice $(BUILD)/signoff/acc_slice/report.json signoff/acc_slice.limits.toml \
	  --map $(CHECK_DIR)/ir_drop

# REVISION WITH AXI4 ON THE EAST EDGE
# Cells added, removed, resized or moved at each level against the base, with the slices and SRAMs fixed and the
# outline and power grid as in the base. The revision takes the base's slices as they are, so the slice's own
# layout is compared with the one it uses.
REVISION_SLICE_DEF := $(BUILD)/acc_slice/6_final.def

.PHONY: check-revision check-disturbance-acc_top_eco check-clock-compare-acc_top_eco
check-revision: check-disturbance-acc_top_eco check-clock-compare-acc_top_eco

check-disturbance-acc_top_eco: $(BUILD)/acc_top_eco/6_final.done
	@mkdir -p $(CHECK_DIR)
	python3 signoff/checks/disturbance.py --level acc_top --base $(BUILD)/acc_top/6_final.def \
	  --revision $(BUILD)/acc_top_eco/6_final.def --limit 6 --fixed acc_slice 'fakeram7_*' --same DIEAREA SPECIALNETS \
	  --list $(CHECK_DIR)/acc_top_eco.disturbance.tsv
	python3 signoff/checks/disturbance.py --level acc_slice --base $(BUILD)/acc_slice/6_final.def \
	  --revision $(REVISION_SLICE_DEF) --limit 3 --fixed 'fakeram7_*' --same DIEAREA SPECIALNETS

# Every flop and SRAM clock pin's arrival, flat with the slices, at every corner, within 10 ps of the base. Each
# layout and corner is read in a session of its own.
check-clock-compare-acc_top_eco: $(BUILD)/acc_top_eco/6_final.done
	@mkdir -p $(CHECK_DIR)
	@for layout in acc_top acc_top_eco; do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(CHECK_DIR)/$$layout.$$corner.clock_arrivals.log; \
	    env LEVEL=acc_top CORNER=$$corner BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	      NETLIST=$(BUILD)/$$layout/6_final.v SPEF=$(BUILD)/$$layout/6_final.$$corner.spef \
	      ARRIVALS=$(CHECK_DIR)/$$layout.$$corner.clock_arrivals.tsv \
	      sta -no_splash -exit -threads $(THREADS) signoff/checks/clock_arrivals.tcl > $$log 2>&1 \
	      || { tail -5 $$log; exit 1; }; \
	    grep -h '^CLOCK ARRIVALS' $$log; \
	  done; \
	done
	python3 signoff/checks/clock_compare.py --level acc_top $(foreach corner,$(CLOCK_CORNERS),--corner $(corner)) \
	  --base $(CHECK_DIR)/acc_top.CORNER.clock_arrivals.tsv --revision $(CHECK_DIR)/acc_top_eco.CORNER.clock_arrivals.tsv \
	  --limit 10
