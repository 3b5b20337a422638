# The project's own checks beside sign-off

# CHECK_PNR runs the layout tool on a script. CHECK_SIM runs the simulator,
# with {top} and {files} filled in by the scripts.
ifndef CHECK_PNR
$(error CHECK_PNR is not set: include tools/tools.mk first)
endif
ifndef CHECK_SIM
$(error CHECK_SIM is not set: include tools/tools.mk first)
endif

CHECKS := build/checks
comma := ,
# A run that hangs fails after half an hour.
CHECK_RUN = FLOW_THREADS=4 timeout 1800 $(CHECK_PNR)

# inputs
PARTITION_DIR ?= build/eoc_partition
TOP_DIR ?= build/eoc_top
PARTITION_SIGNOFF ?= build/signoff/eoc_partition
TOP_SIGNOFF ?= build/signoff/eoc_top
PARTITION_LAYOUT ?= $(PARTITION_DIR)/final.odb
TOP_LAYOUT ?= $(TOP_DIR)/final.odb
PARTITION_FINAL_NETLIST ?= $(PARTITION_DIR)/final.v
TOP_FINAL_NETLIST ?= $(TOP_DIR)/final.v
PARTITION_CHAINS ?= $(PARTITION_DIR)/reports/scan_chains.tsv
TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.tsv
UTILIZATION_WINDOW ?= 0.51 0.53
RESET_DESIGN ?= design.json

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODEL_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MODEL_SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(CHECKS)/models/cells.v
SRAM_STUB := $(CHECKS)/models/sram_ports.v

# $(call run_check,LOG,COMMAND): runs a check, prints its verdict lines, and
# the log's end where it stopped without one
define run_check
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -hE "^(PASS|FAIL|FLOW-ERROR)|^(scan|xcheck_reset|reset check|utilization)" $(1) \
	    || tail -5 $(1); \
	  exit $$status
endef

.PHONY: checks check-scan check-scan-partition check-scan-top check-scan-stitched check-reset \
  check-flat-timing check-utilization check-channels check-hold-buffers check-clock-tree \
  checks-bad checks-bad-flat

checks: check-scan check-reset check-flat-timing check-utilization check-channels \
  check-hold-buffers check-clock-tree

# cell models
# Cells come from their Liberty functions. The reader leaves out the clock
# gates, whose models are in scripts/clock_gate_models.v. The scan shift
# needs only the SRAM's ports.
$(CELL_MODELS): $(MODEL_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $<; write_verilog -noattr $@.body"
	{ echo '`timescale 1ns/1ps'; cat $@.body; } > $@ && rm $@.body

$(SRAM_STUB): $(MODEL_SRAM_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $<; write_verilog -noattr -blackboxes $@.body"
	{ echo '`timescale 1ns/1ps'; cat $@.body; } > $@ && rm $@.body

# scan shift
SCAN_SIM = python3 scripts/scan_shift_sim.py --cells $(CELL_MODELS) --models scripts/clock_gate_models.v \
  --models $(SRAM_STUB) --simulator '$(CHECK_SIM)'

check-scan: check-scan-partition check-scan-top

check-scan-partition: $(CELL_MODELS) $(SRAM_STUB)
	$(call run_check,$(CHECKS)/scan/partition.log,$(SCAN_SIM) --top eoc_partition \
	  --netlist $(PARTITION_FINAL_NETLIST) --chains $(PARTITION_CHAINS) --work $(CHECKS)/scan/partition)

check-scan-top: $(CELL_MODELS) $(SRAM_STUB)
	$(call run_check,$(CHECKS)/scan/top.log,$(SCAN_SIM) --top eoc_top \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(PARTITION_FINAL_NETLIST) --chains $(TOP_CHAINS) \
	  --block eoc_partition=$(PARTITION_CHAINS):0$(comma)4$(comma)8$(comma)12 --work $(CHECKS)/scan/top)

# Right after stitching, from the stitched databases of both levels
check-scan-stitched:
	@mkdir -p $(CHECKS)/scan
	CHECK_LAYOUT=$(PARTITION_DIR)/stitch.odb CHECK_NETLIST=$(CHECKS)/scan/eoc_partition_stitch.v \
	  $(CHECK_RUN) scripts/write_netlist.tcl > $(CHECKS)/scan/partition_netlist.log 2>&1
	CHECK_LAYOUT=$(TOP_DIR)/stitch.odb CHECK_NETLIST=$(CHECKS)/scan/eoc_top_stitch.v \
	  $(CHECK_RUN) scripts/write_netlist.tcl > $(CHECKS)/scan/top_netlist.log 2>&1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-scan \
	  PARTITION_FINAL_NETLIST=$(CHECKS)/scan/eoc_partition_stitch.v TOP_FINAL_NETLIST=$(CHECKS)/scan/eoc_top_stitch.v

# reset
check-reset: $(CELL_MODELS)
	$(call run_check,$(CHECKS)/reset/reset.log,python3 scripts/xcheck_reset.py --design $(RESET_DESIGN) --models $(CELL_MODELS) \
	  --models scripts/clock_gate_models.v $(addprefix --models ,$(SRAM_MODELS)) \
	  --work $(CHECKS)/reset --simulator '$(CHECK_SIM)')

# reset-domain crossings of a patched copy's RTL, release 2.1 unless
# RDC_COPY names another copy
RDC_COPY ?= build/g140_eco2
RDC_WORK := $(CHECKS)/rdc
RDC_CHECK = python3 scripts/reset_crossings.py --lib $(MODEL_CELL_LIB) --lib $(MODEL_SRAM_LIB)
RDC_CASES := tests/cases/reset_crossings

.PHONY: rdc-check rdc-check-before
rdc-check: $(RDC_COPY)/design.json
	@mkdir -p $(RDC_WORK)
	$(RDC_CHECK) --design $< --work $(RDC_WORK)/$(notdir $(RDC_COPY)) 2>&1 | tee $(RDC_WORK)/$(notdir $(RDC_COPY)).log; \
	  exit $${PIPESTATUS[0]}

# Releases 1.2 and 2.1 must fail with every crossing that their fault record
# names (delivered.txt), and for no reason but crossings.
rdc-check-before: build/eco2/design.json build/g140_eco2/design.json
	@mkdir -p $(RDC_WORK)
	@for copy in build/eco2 build/g140_eco2; do \
	  log=$(RDC_WORK)/before_$$(basename $$copy).log; \
	  if $(RDC_CHECK) --design $$copy/design.json --work $(RDC_WORK)/before_$$(basename $$copy) > $$log 2>&1; then \
	    echo "$$copy: the check passed, see $$log"; exit 1; \
	  fi; \
	  grep -qx "FAIL reset crossings" $$log || { echo "$$copy: the check did not run, see $$log"; tail -3 $$log; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "$$copy: missing from $$log: $$line"; exit 1; }; \
	  done < $(RDC_CASES)/delivered.txt; \
	  echo "$$copy: fails as it should:"; grep -E "^FAIL crossing|crossings: [0-9]" $$log | sed 's/^/  /'; \
	done

# flat timing, every mode at both corners
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
# $(call flat_inputs,CORNER,PARTITION_RUN,TOP_RUN): the netlists and parasitics
# that sign-off left in its run folders
# Sign-off names its parasitics after the kit's corners.
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_fast := fast_1p32V_m40C
flat_inputs = CHECK_CORNER=$(1) CHECK_PARTITION_NETLIST=$(2)/layout/final.v CHECK_TOP_NETLIST=$(3)/layout/final.v \
  CHECK_PARTITION_SPEF=$(2)/parasitics/$(SPEF_CORNER_$(1)).spef CHECK_TOP_SPEF=$(3)/parasitics/$(SPEF_CORNER_$(1)).spef

check-flat-timing:
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-$$mode-$$corner || failed=1; \
	done; done; exit $$failed

# each mode's top-level constraints
FLAT_SDC_func = $(TOP_FUNC_SDC)
FLAT_SDC_shift = $(TOP_SHIFT_SDC)
FLAT_SDC_capture = $(TOP_CAPTURE_SDC)

check-flat-timing-%:
	$(call run_check,$(CHECKS)/flat/$*.log,CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_SDC=$(FLAT_SDC_$(word 1,$(subst -, ,$*))) \
	  $(call flat_inputs,$(word 2,$(subst -, ,$*)),$(PARTITION_SIGNOFF),$(TOP_SIGNOFF)) CHECK_WORK=$(CHECKS)/flat/$* $(CHECK_RUN) scripts/flat_timing.tcl)

# floorplan targets
# The window holds for the partition. The top's figure is printed only.
check-utilization:
	$(call run_check,$(CHECKS)/floorplan/utilization_top.log,CHECK_LAYOUT=$(TOP_LAYOUT) \
	  $(CHECK_RUN) scripts/utilization.tcl)
	$(call run_check,$(CHECKS)/floorplan/utilization_partition.log,CHECK_WINDOW="$(UTILIZATION_WINDOW)" \
	  CHECK_LAYOUT=$(PARTITION_LAYOUT) $(CHECK_RUN) scripts/utilization.tcl)

check-channels:
	$(call run_check,$(CHECKS)/floorplan/channels.log,CHECK_LAYOUT=$(TOP_LAYOUT) \
	  $(CHECK_RUN) scripts/channels.tcl)

# hold buffers, each level
check-hold-buffers:
	@status=0; \
	$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check-hold-buffers-partition || status=1; \
	$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check-hold-buffers-top || status=1; \
	exit $$status

check-hold-buffers-partition:
	$(call run_check,$(CHECKS)/hold/partition.log,CHECK_LAYOUT=$(PARTITION_LAYOUT) \
	  $(CHECK_RUN) scripts/hold_buffers.tcl)

check-hold-buffers-top:
	$(call run_check,$(CHECKS)/hold/top.log,CHECK_LAYOUT=$(TOP_LAYOUT) $(CHECK_RUN) scripts/hold_buffers.tcl)

# clock trees across both levels, at both corners
check-clock-tree:
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check-clock-tree-$$corner || status=1; \
	done; exit $$status

check-clock-tree-%:
	$(call run_check,$(CHECKS)/clock/$*.log,$(call flat_inputs,$*,$(PARTITION_SIGNOFF),$(TOP_SIGNOFF)) CHECK_WORK=$(CHECKS)/clock \
	  CHECK_SDC=$(FLAT_SDC_func) \
	  $(CHECK_RUN) scripts/clock_tree.tcl)

# bad inputs
# Each check must reject the input made for it under tests/cases.
CASES := $(CHECKS)/cases

# $(call expect_failure,NAME,COMMAND)
define expect_failure
	@mkdir -p $(CASES)
	@if $(2) > $(CASES)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input, see $(CASES)/$(1).log"; exit 1; \
	else \
	  echo "$(1): rejected as it should be:"; \
	  grep -hE "^(FAIL|FLOW-ERROR)|FAIL:|wrong bits|^unknown output" $(CASES)/$(1).log | sed 's/^/  /'; \
	fi
endef

checks-bad: $(CELL_MODELS) $(SRAM_STUB)
	python3 tests/cases/scan_shift/make_cases.py $(CASES)/scan_shift
	python3 tests/cases/xcheck_reset/make_case.py design.json $(CASES)/xcheck_reset
	python3 tests/cases/layout/make_layouts.py $(CASES)/layout
	$(call expect_failure,scan_reset_stage,$(SCAN_SIM) --top scan_case --netlist $(CASES)/scan_shift/reset_stage.v \
	  --chains $(CASES)/scan_shift/chains.tsv --work $(CASES)/scan_shift/reset_stage)
	$(call expect_failure,scan_moved_flop,$(SCAN_SIM) --top scan_case --netlist $(CASES)/scan_shift/good.v \
	  --chains $(CASES)/scan_shift/moved.tsv --work $(CASES)/scan_shift/moved)
	$(call expect_failure,reset_unknown,python3 scripts/xcheck_reset.py --design $(CASES)/xcheck_reset/design.json \
	  --models $(CELL_MODELS) --models scripts/clock_gate_models.v $(addprefix --models ,$(SRAM_MODELS)) \
	  --work $(CASES)/xcheck_reset/work --simulator '$(CHECK_SIM)')
	$(call expect_failure,utilization_crowded,CHECK_WINDOW="$(UTILIZATION_WINDOW)" \
	  CHECK_LAYOUT=$(CASES)/layout/crowded.def $(CHECK_RUN) scripts/utilization.tcl)
	$(call expect_failure,hold_buffers_heavy,CHECK_LAYOUT=$(CASES)/layout/hold_heavy.def \
	  $(CHECK_RUN) scripts/hold_buffers.tcl)
	$(call expect_failure,channels_wide,CHECK_PARTITION=RM_IHPSG13_2P_512x32_c2_bm_bist \
	  CHECK_LAYOUT=$(CASES)/layout/wide_channel.def $(CHECK_RUN) scripts/channels.tcl)
	$(call expect_failure,reset_crossings_unsafe,$(RDC_CHECK) --design $(RDC_CASES)/unsafe.json \
	  --work $(CASES)/reset_crossings/unsafe)
	$(call expect_failure,reset_crossings_unknown_reset,$(RDC_CHECK) --design $(RDC_CASES)/unknown_reset.json \
	  --work $(CASES)/reset_crossings/unknown_reset)
	@echo "the safe reset-crossing case still passes:"
	@$(RDC_CHECK) --design $(RDC_CASES)/safe.json --work $(CASES)/reset_crossings/safe > $(CASES)/reset_crossings_safe.log 2>&1; \
	  status=$$?; tail -1 $(CASES)/reset_crossings_safe.log; exit $$status
	@echo "the good scan case still passes:"
	@$(SCAN_SIM) --top scan_case --netlist $(CASES)/scan_shift/good.v --chains $(CASES)/scan_shift/chains.tsv \
	  --work $(CASES)/scan_shift/good | tail -1

# The flat checks refuse placed levels, whose clock nets have no parasitics yet.
FLAT_CASE := $(CASES)/flat
placed_inputs = CASE_CORNER=slow CASE_LAYOUT=$(2)/place.odb CASE_VIEWS="$(3)" \
  CASE_SPEF=$(FLAT_CASE)/$(1)/parasitics/slow.spef CASE_NETLIST=$(FLAT_CASE)/$(1)/layout/final.v

checks-bad-flat:
	@mkdir -p $(foreach level,partition top,$(FLAT_CASE)/$(level)/layout $(FLAT_CASE)/$(level)/parasitics)
	$(call placed_inputs,partition,$(PARTITION_DIR)) $(CHECK_RUN) tests/cases/flat/estimated_parasitics.tcl \
	  > $(FLAT_CASE)/partition.log 2>&1
	$(call placed_inputs,top,$(TOP_DIR),$(PARTITION_DIR)/views/eoc_partition_CORNER.lib) \
	  $(CHECK_RUN) tests/cases/flat/estimated_parasitics.tcl > $(FLAT_CASE)/top.log 2>&1
	$(call expect_failure,flat_timing_placed,CHECK_MODE=func CHECK_SDC=$(FLAT_SDC_func) $(call flat_inputs,slow,$(FLAT_CASE)/partition,$(FLAT_CASE)/top) \
	  CHECK_WORK=$(FLAT_CASE)/timing $(CHECK_RUN) scripts/flat_timing.tcl)
	$(call expect_failure,clock_tree_placed,CHECK_SDC=$(FLAT_SDC_func) $(call flat_inputs,slow,$(FLAT_CASE)/partition,$(FLAT_CASE)/top) \
	  CHECK_WORK=$(FLAT_CASE)/clock $(CHECK_RUN) scripts/clock_tree.tcl)
