# Layout stages of both levels, from the synthesized netlists through placement
# PNR (the layout tool's batch command) comes from tools/tools.mk.

ifndef PNR
$(error PNR is not set: include tools/tools.mk first)
endif

OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff
FLOW_THREADS ?= 8

PARTITION_NETLIST ?= build/synth/eoc_partition/synth.v
TOP_NETLIST ?= build/synth/eoc_top/synth.v
PARTITION_FUNC_SDC ?= constraints/eoc_partition_func.sdc
TOP_FUNC_SDC ?= constraints/eoc_top_func.sdc
PARTITION_DIR := build/eoc_partition
TOP_DIR := build/eoc_top

# A grade's or product's own settings follow the release's, so every stage
# follows them too.
FLOW_COMMON := flow/common.tcl $(wildcard $(if $(FLOW_GRADE),flow/partition/settings_$(FLOW_GRADE).tcl flow/top/settings_$(FLOW_GRADE).tcl))
PARTITION_SETTINGS := flow/partition/settings.tcl
TOP_SETTINGS := flow/top/settings.tcl
PARTITION_CONSTRAINTS := $(PARTITION_FUNC_SDC) constraints/eoc_partition_ports.sdc
TOP_CONSTRAINTS := $(TOP_FUNC_SDC) constraints/eoc_top_ports.sdc
PARTITION_SHIFT_SDC ?= constraints/eoc_partition_shift.sdc
TOP_SHIFT_SDC ?= constraints/eoc_top_shift.sdc

# The top is floorplanned, placed and timed against the routed partition's
# views, so the partition is finished first.
HANDOFF_DIR := $(PARTITION_DIR)/views
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(HANDOFF_DIR)/eoc_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eoc_partition_$(corner).lib)

PARTITION_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(PARTITION_DIR) FLOW_SETTINGS=$(PARTITION_SETTINGS) \
  FLOW_NETLIST=$(PARTITION_NETLIST) FLOW_SDC=$(PARTITION_FUNC_SDC) FLOW_SHIFT_SDC=$(PARTITION_SHIFT_SDC)
TOP_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(TOP_DIR) FLOW_SETTINGS=$(TOP_SETTINGS) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_FUNC_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) \
  FLOW_PARTITION_VIEWS=$(HANDOFF_DIR)

# $(call run_stage,ENVIRONMENT,SCRIPT,LOG): runs one stage and shows the log's end if it fails
define run_stage
	@mkdir -p $(dir $(3))
	@echo "stage $(2) -> $(3)"
	@env $(1) $(PNR) $(2) > $(3) 2>&1 || { tail -40 $(3); echo "stage $(2) failed, see $(3)"; exit 1; }
endef

.PHONY: flow-partition flow-partition-views flow-top flow-check flow-check-bad flow-early flow-ci

flow-partition: $(PARTITION_DIR)/place.odb
flow-partition-views: $(HANDOFF_VIEWS)
flow-top: $(TOP_DIR)/place.odb
flow-ci: flow-partition flow-check-partition flow-early

# partition
$(PARTITION_DIR)/floorplan.odb: $(call content,flow/partition/floorplan.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) \
    $(call content,$(PARTITION_CONSTRAINTS)) $(PARTITION_NETLIST)
	$(call run_stage,$(PARTITION_ENV),flow/partition/floorplan.tcl,$(PARTITION_DIR)/logs/floorplan.log)

$(PARTITION_DIR)/scan.odb: $(call content,flow/scan_swap.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) $(PARTITION_DIR)/floorplan.odb
	$(call run_stage,$(PARTITION_ENV),flow/scan_swap.tcl,$(PARTITION_DIR)/logs/scan_swap.log)

$(PARTITION_DIR)/pdn.odb: $(call content,flow/partition/pdn.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) $(PARTITION_DIR)/scan.odb
	$(call run_stage,$(PARTITION_ENV),flow/partition/pdn.tcl,$(PARTITION_DIR)/logs/pdn.log)

$(PARTITION_DIR)/place.odb: $(call content,flow/partition/place.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) \
    $(call content,$(PARTITION_CONSTRAINTS)) $(PARTITION_DIR)/pdn.odb
	$(call run_stage,$(PARTITION_ENV),flow/partition/place.tcl,$(PARTITION_DIR)/logs/place.log)

# top
$(TOP_DIR)/floorplan.odb: $(call content,flow/top/floorplan.tcl $(TOP_SETTINGS) $(FLOW_COMMON)) $(TOP_NETLIST) \
    $(call content,$(TOP_CONSTRAINTS)) $(HANDOFF_DIR)/eoc_partition.lef $(HANDOFF_DIR)/eoc_partition_slow.lib
	$(call run_stage,$(TOP_ENV),flow/top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log)

$(TOP_DIR)/scan.odb: $(call content,flow/scan_swap.tcl $(TOP_SETTINGS) $(FLOW_COMMON)) $(TOP_DIR)/floorplan.odb
	$(call run_stage,$(TOP_ENV),flow/scan_swap.tcl,$(TOP_DIR)/logs/scan_swap.log)

$(TOP_DIR)/pdn.odb: $(call content,flow/top/pdn.tcl $(TOP_SETTINGS) $(FLOW_COMMON)) $(TOP_DIR)/scan.odb
	$(call run_stage,$(TOP_ENV),flow/top/pdn.tcl,$(TOP_DIR)/logs/pdn.log)

$(TOP_DIR)/place.odb: $(call content,flow/top/place.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_CONSTRAINTS)) \
    $(HANDOFF_DIR)/eoc_partition_slow.lib $(TOP_DIR)/pdn.odb
	$(call run_stage,$(TOP_ENV),flow/top/place.tcl,$(TOP_DIR)/logs/place.log)

# floorplan and scan targets
.PHONY: flow-check-partition flow-check-top
flow-check: flow-check-partition flow-check-top

flow-check-partition: $(PARTITION_DIR)/place.odb
	CHECK_LEVEL=partition CHECK_DEF=$(PARTITION_DIR)/place.def $(OPENROAD) scripts/check_floorplan.tcl

flow-check-top: $(TOP_DIR)/place.odb
	CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/place.def CHECK_LEFS=$(HANDOFF_DIR)/eoc_partition.lef \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a partition whose west SRAM is turned by 90 degrees,
# and on one whose vertical Metal5 straps are taken out.
flow-check-bad: $(PARTITION_DIR)/place.odb
	@mkdir -p build/flow/cases
	tclsh tests/cases/turn_sram.tcl $(PARTITION_DIR)/place.def build/flow/cases/turned_sram.def
	tclsh tests/cases/drop_metal5_straps.tcl $(PARTITION_DIR)/place.def build/flow/cases/no_metal5.def
	@for case in turned_sram no_metal5; do \
	  if CHECK_LEVEL=partition CHECK_DEF=build/flow/cases/$$case.def $(OPENROAD) scripts/check_floorplan.tcl \
	      > build/flow/cases/$$case.log 2>&1; then \
	    echo "the floorplan check passed the case $$case"; exit 1; \
	  else \
	    grep -E "^FAIL|passed" build/flow/cases/$$case.log; \
	  fi; \
	done

flow-early: $(PARTITION_DIR)/place.odb
	$(SIGNOFF) run signoff/eoc_partition.toml --early $(PARTITION_DIR)/place.def

# scan chains, stitched by location after global placement
$(PARTITION_DIR)/stitch.odb: $(call content,flow/scan_stitch.tcl $(FLOW_COMMON)) $(PARTITION_DIR)/place.odb
	$(call run_stage,$(PARTITION_ENV),flow/scan_stitch.tcl,$(PARTITION_DIR)/logs/scan_stitch.log)

$(TOP_DIR)/stitch.odb: $(call content,flow/scan_stitch.tcl $(FLOW_COMMON)) $(TOP_DIR)/place.odb
	$(call run_stage,$(TOP_ENV),flow/scan_stitch.tcl,$(TOP_DIR)/logs/scan_stitch.log)
