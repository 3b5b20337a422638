# ECO stage on the routed release of each level: changed endpoints, their
# cones, placement and routing, timing repair, fill and checks, GDS and the
# partition's views. Included by eco/eco.mk, after tools/tools.mk,
# flow/flow.mk, flow/backend.mk and scripts/checks.mk, whose commands,
# directories and stage environments it uses.

# formal comparison of the changed endpoints
YOSYS ?= yosys -q

ECO1_PARTITION := $(ECO1)/eoc_partition
ECO1_TOP := $(ECO1)/eoc_top
ECO1_VIEWS := $(ECO1_PARTITION)/views
ECO1_VIEW_FILES := $(ECO1_VIEWS)/eoc_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_VIEWS)/eoc_partition_$(corner).lib)
ECO_SCRIPTS := flow/eco/common.tcl flow/eco/settings.tcl $(FLOW_COMMON)
PARTITION_CAPTURE_SDC ?= constraints/eoc_partition_capture.sdc
TOP_CAPTURE_SDC ?= constraints/eoc_top_capture.sdc

ECO1_PARTITION_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(ECO1_PARTITION) FLOW_SETTINGS=$(PARTITION_SETTINGS) \
  FLOW_SDC=$(PARTITION_FUNC_SDC) FLOW_SHIFT_SDC=$(PARTITION_SHIFT_SDC) FLOW_CAPTURE_SDC=$(PARTITION_CAPTURE_SDC) \
  ECO_START=$(PARTITION_DIR)/final.odb ECO_PATCH=$(ECO1_PARTITION)/endpoints/patch.tcl \
  ECO_CHAINS=$(PARTITION_DIR)/reports/scan_chains.tsv ECO_UTILIZATION_TOP=$(lastword $(UTILIZATION_WINDOW))
ECO1_TOP_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(ECO1_TOP) FLOW_SETTINGS=$(TOP_SETTINGS) \
  FLOW_SDC=$(TOP_FUNC_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_CAPTURE_SDC=$(TOP_CAPTURE_SDC) \
  FLOW_PARTITION_VIEWS=$(ECO1_VIEWS) ECO_CROSSINGS=flow/top/crossings.tcl \
  ECO_START=$(TOP_DIR)/final.odb ECO_PATCH=$(ECO1_TOP)/endpoints/patch.tcl \
  ECO_CHAINS=$(TOP_DIR)/reports/scan_chains.tsv

# $(call changed_endpoints,TOP,BEFORE,AFTER,ROUTED,BLOCKS): the endpoints
# whose function changed, and the patch of their cones, into $(@D)
define changed_endpoints
	@mkdir -p $(@D)
	@echo "changed endpoints of $(1) -> $@"
	@python3 flow/eco/changed_endpoints.py --top $(1) --before $(2) --after $(3) --routed $(4) \
	  --liberty $(STDCELL_SLOW_LIB) --blocks $(5) --yosys "$(YOSYS)" --work $(@D) > $(@D)/changed_endpoints.log 2>&1 \
	  || { tail -20 $(@D)/changed_endpoints.log; exit 1; }
	@tail -4 $(@D)/changed_endpoints.log
endef

.PHONY: eco1-layout eco1-partition eco1-top eco1-endpoints
eco1-layout: eco1-partition eco1-top
eco1-partition: $(ECO1_PARTITION)/final.gds $(ECO1_VIEW_FILES)
eco1-top: $(ECO1_TOP)/final.gds
eco1-endpoints: $(ECO1_PARTITION)/endpoints/patch.tcl $(ECO1_TOP)/endpoints/patch.tcl

# partition
$(ECO1_PARTITION)/endpoints/patch.tcl: $(call content,flow/eco/changed_endpoints.py $(PARTITION_NETLIST) $(ECO1_PARTITION_NETLIST)) \
    $(PARTITION_DIR)/final.odb
	$(call changed_endpoints,eoc_partition,$(PARTITION_NETLIST),$(ECO1_PARTITION_NETLIST),$(PARTITION_DIR)/final.v,$(KIT_SRAM_LEF))

$(ECO1_PARTITION)/cones.odb: $(call content,flow/eco/bring_cones.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(ECO1_PARTITION)/endpoints/patch.tcl $(PARTITION_DIR)/final.odb
	$(call run_stage,$(ECO1_PARTITION_ENV),flow/eco/bring_cones.tcl,$(ECO1_PARTITION)/logs/cones.log)

$(ECO1_PARTITION)/route.odb: $(call content,flow/eco/place_route.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) $(PARTITION_CONSTRAINTS)) \
    $(ECO1_PARTITION)/cones.odb
	$(call run_stage,$(ECO1_PARTITION_ENV),flow/eco/place_route.tcl,$(ECO1_PARTITION)/logs/route.log)

$(ECO1_PARTITION)/repair.odb: $(call content,flow/eco/repair.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) $(PARTITION_CONSTRAINTS)) \
    $(call content,$(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) $(ECO1_PARTITION)/route.odb
	$(call run_stage,$(ECO1_PARTITION_ENV),flow/eco/repair.tcl,$(ECO1_PARTITION)/logs/repair.log)

# The utilization window of the release binds the ECO too. A layout outside
# it is removed, so that the next make does not take it for done.
$(ECO1_PARTITION)/final.odb: $(call content,flow/eco/finish.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) scripts/utilization.tcl) \
    $(ECO1_PARTITION)/repair.odb
	$(call run_stage,$(ECO1_PARTITION_ENV),flow/eco/finish.tcl,$(ECO1_PARTITION)/logs/finish.log)
	@CHECK_LAYOUT=$@ CHECK_WINDOW="$(UTILIZATION_WINDOW)" $(CHECK_RUN) scripts/utilization.tcl \
	  > $(ECO1_PARTITION)/logs/utilization.log 2>&1 || { tail -5 $(ECO1_PARTITION)/logs/utilization.log; rm $@; exit 1; }
	@tail -2 $(ECO1_PARTITION)/logs/utilization.log

$(ECO1_PARTITION)/final.gds: $(call content,flow/gds.py) $(ECO1_PARTITION)/final.odb
	$(GDS_MERGE) --def $(ECO1_PARTITION)/final.def --top eoc_partition --map $(KIT_MAP) \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --out $@ > $(ECO1_PARTITION)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_PARTITION)/logs/gds.log; exit 1; }

# Each view is written in a session of its own.
$(ECO1_VIEWS)/eoc_partition.lef: $(call content,flow/partition/views.tcl) $(ECO1_PARTITION)/final.odb
	$(call run_stage,$(ECO1_PARTITION_ENV) FLOW_VIEW=lef,flow/partition/views.tcl,$(ECO1_PARTITION)/logs/views_lef.log)

$(ECO1_VIEWS)/eoc_partition_%.lib: $(call content,flow/partition/views.tcl $(PARTITION_CONSTRAINTS)) $(ECO1_PARTITION)/final.odb
	$(call run_stage,$(ECO1_PARTITION_ENV) FLOW_VIEW=$*,flow/partition/views.tcl,$(ECO1_PARTITION)/logs/views_$*.log)

# top
$(ECO1_TOP)/endpoints/patch.tcl: $(call content,flow/eco/changed_endpoints.py $(TOP_NETLIST) $(ECO1_TOP_NETLIST)) \
    $(call content,$(ECO1_PARTITION_NETLIST)) $(TOP_DIR)/final.odb
	$(call changed_endpoints,eoc_top,$(TOP_NETLIST),$(ECO1_TOP_NETLIST),$(TOP_DIR)/final.v,$(KIT_SRAM_LEF) $(ECO1_PARTITION_NETLIST))

$(ECO1_TOP)/cones.odb: $(call content,flow/eco/bring_cones.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS)) \
    $(ECO1_TOP)/endpoints/patch.tcl $(TOP_DIR)/final.odb $(ECO1_VIEW_FILES)
	$(call run_stage,$(ECO1_TOP_ENV),flow/eco/bring_cones.tcl,$(ECO1_TOP)/logs/cones.log)

$(ECO1_TOP)/route.odb: $(call content,flow/eco/place_route.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS) $(TOP_CONSTRAINTS)) \
    $(ECO1_TOP)/cones.odb
	$(call run_stage,$(ECO1_TOP_ENV),flow/eco/place_route.tcl,$(ECO1_TOP)/logs/route.log)

$(ECO1_TOP)/repair.odb: $(call content,flow/eco/repair.tcl flow/top/crossings.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS) $(TOP_CONSTRAINTS)) \
    $(call content,$(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC)) $(ECO1_TOP)/route.odb $(ECO1_VIEW_FILES)
	$(call run_stage,$(ECO1_TOP_ENV),flow/eco/repair.tcl,$(ECO1_TOP)/logs/repair.log)

$(ECO1_TOP)/final.odb: $(call content,flow/eco/finish.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS)) $(ECO1_TOP)/repair.odb
	$(call run_stage,$(ECO1_TOP_ENV),flow/eco/finish.tcl,$(ECO1_TOP)/logs/finish.log)

# The ECO's partition GDS takes the place of its abstract.
$(ECO1_TOP)/final.gds: $(call content,flow/gds.py) $(ECO1_TOP)/final.odb $(ECO1_PARTITION)/final.gds $(ECO1_VIEWS)/eoc_partition.lef
	$(GDS_MERGE) --def $(ECO1_TOP)/final.def --top eoc_top --map $(KIT_MAP) \
	  --lef $(KIT_LEFS) $(ECO1_VIEWS)/eoc_partition.lef --gds $(KIT_GDS) $(ECO1_PARTITION)/final.gds \
	  --out $@ > $(ECO1_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/gds.log; exit 1; }

# Functional mode of each routed ECO against the change's netlist: every
# endpoint of the change must be proved equal, scan outputs aside.
.PHONY: eco1-verify
eco1-verify: $(ECO1_PARTITION)/verify/verify.txt $(ECO1_TOP)/verify/verify.txt

# $(call verify_layout,TOP,CHANGE,LAYOUT,BLOCKS)
define verify_layout
	@mkdir -p $(@D)
	@echo "routed ECO of $(1) against its change -> $@"
	@python3 flow/eco/changed_endpoints.py --verify --top $(1) --before $(2) --after $(3) \
	  --liberty $(STDCELL_SLOW_LIB) --blocks $(4) --scan-ports scan_out --yosys "$(YOSYS)" --work $(@D) \
	  > $(@D)/verify.log 2>&1 || { tail -5 $(@D)/verify.log; exit 1; }
	@tail -1 $(@D)/verify.log
endef

$(ECO1_PARTITION)/verify/verify.txt: $(call content,flow/eco/changed_endpoints.py $(ECO1_PARTITION_NETLIST)) $(ECO1_PARTITION)/final.odb
	$(call verify_layout,eoc_partition,$(ECO1_PARTITION_NETLIST),$(ECO1_PARTITION)/final.v,$(KIT_SRAM_LEF))

$(ECO1_TOP)/verify/verify.txt: $(call content,flow/eco/changed_endpoints.py $(ECO1_TOP_NETLIST) $(ECO1_PARTITION_NETLIST)) \
    $(ECO1_TOP)/final.odb
	$(call verify_layout,eoc_top,$(ECO1_TOP_NETLIST),$(ECO1_TOP)/final.v,$(KIT_SRAM_LEF) $(ECO1_PARTITION_NETLIST))
