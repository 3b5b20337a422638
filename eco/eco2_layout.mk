# ECO 2 laid into the routed databases of releases 1.1 and 2.0. Included by
# eco/eco2.mk after flow/eco/eco_flow.mk and g140/g140.mk, whose stages and
# folders it uses.

ECO2_THREADS := 4

# Release 1.1 holds ECO 1's cells and nets (eco1_*), so ECO 2 names its own
# eco2_*. The stages take the prefix from the patch, which they source.
ECO2_PREFIX := eco2

# $(call eco2_endpoints,TOP,BEFORE,AFTER,ROUTED,BLOCKS): the changed endpoints
# and the patch of their cones, into $(@D)
define eco2_endpoints
	@mkdir -p $(@D)
	@echo "changed endpoints of $(1) -> $@"
	@python3 flow/eco/changed_endpoints.py --top $(1) --before $(2) --after $(3) --routed $(4) \
	  --liberty $(STDCELL_SLOW_LIB) --blocks $(5) --yosys "$(YOSYS)" --work $(@D) --prefix $(ECO2_PREFIX) \
	  > $(@D)/changed_endpoints.log 2>&1 || { tail -20 $(@D)/changed_endpoints.log; exit 1; }
	@echo "set eco_prefix $(ECO2_PREFIX)" >> $@
	@tail -4 $(@D)/changed_endpoints.log
endef

# $(call eco2_top_netlist,RELEASE_NETLIST,SDC,RTL): the top's RTL is its
# release's, so the copy's netlist must come out as the release's. Where the
# fresh netlist equals it, the release's is taken; otherwise the fresh one
# stands, and the top's changed endpoints show what differs.
define eco2_top_netlist
	rm -rf $(@D) && mkdir -p $(@D)/fresh
	SYNTH_RESETS="rst_ro_n rst_bx_n rst_link_n" SYNTH_BLACKBOXES=eoc_partition \
	  $(SYNTH) eoc_top $(@D)/fresh $(2) $(3) > $(@D)/fresh/synth.log 2>&1 \
	  || { tail -20 $(@D)/fresh/synth.log; exit 1; }
	@if cmp -s $(@D)/fresh/synth.v $(1); then \
	  cp $(1) $@; echo "eoc_top: the netlist equals $(1), which is taken"; \
	else \
	  cp $(@D)/fresh/synth.v $@; echo "eoc_top: the netlist differs from $(1); the ECO stage takes the fresh one"; \
	fi
endef

# $(call eco2_gds,TOP,DIR,EXTRA_LEFS,EXTRA_GDS)
define eco2_gds
	$(GDS_MERGE) --def $(2)/final.def --top $(1) --map $(KIT_MAP) --lef $(KIT_LEFS) $(3) --gds $(KIT_GDS) $(4) \
	  --out $@ > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }
endef

# $(call eco2_utilization,DIR): the release's utilization window binds the ECO
# too. A layout outside it is removed, so that the next make does not take it
# for done.
define eco2_utilization
	@CHECK_LAYOUT=$@ CHECK_WINDOW="$(UTILIZATION_WINDOW)" $(CHECK_RUN) scripts/utilization.tcl \
	  > $(1)/logs/utilization.log 2>&1 || { tail -5 $(1)/logs/utilization.log; rm $@; exit 1; }
	@tail -2 $(1)/logs/utilization.log
endef

# $(call eco2_slack,DIR,SIGNOFF_RUN): the ECO stage's worst setup and hold on
# its final database beside sign-off's on the same database
define eco2_slack
	python3 flow/eco/slack_against_signoff.py --stage $(1)/reports/eco_slack.tsv \
	  --signoff $(2)/report.json --def $(1)/final.def --out $(1)/reports/slack_against_signoff.tsv
endef

# release 1.2: synthesis of the copy
ECO2_PARTITION_RTL = $(addprefix $(ECO2_SRC)/,$(PARTITION_RTL))
ECO2_TOP_RTL = $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_PARTITION_NETLIST := $(ECO2)/synth/eoc_partition/synth.v
ECO2_TOP_NETLIST := $(ECO2)/synth/eoc_top/synth.v

$(sort $(ECO2_PARTITION_RTL) $(ECO2_TOP_RTL)): $(ECO2)/design.json ;

$(ECO2_PARTITION_NETLIST): $(call content,$(ECO2_PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n" \
	  $(SYNTH) eoc_partition $(@D) $(firstword $(PARTITION_SDC)) $(ECO2_PARTITION_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

$(ECO2_TOP_NETLIST): $(call content,$(ECO2_TOP_RTL) $(TOP_SDC) tools/synth.tcl) $(ECO1_TOP_NETLIST)
	$(call eco2_top_netlist,$(ECO1_TOP_NETLIST),$(firstword $(TOP_SDC)),$(ECO2_TOP_RTL))

# release 1.2: ECO stage on release 1.1's routed databases
ECO2_PARTITION := $(ECO2)/eoc_partition
ECO2_TOP := $(ECO2)/eoc_top
ECO2_VIEWS := $(ECO2_PARTITION)/views
ECO2_VIEW_FILES := $(ECO2_VIEWS)/eoc_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_VIEWS)/eoc_partition_$(corner).lib)

# Release 1.1's partition lies about 220 um2 under the window's top, less than
# the change needs. Repair buffers, hold buffers and inverter pairs that no
# longer pay go first, and the tie cells of neighbouring SRAM pins are shared
# (8,836 um2 on release 1.1's database); then cells on paths with slack take
# smaller drives. The
# matrix outputs meet the top's ports by abutment, so their buffers drive no
# wire of the top and may shrink too.
ECO2_UNBUFFER_UM2 := 7500
ECO2_RECOVERY_UM2 := 2000

# The partition's repair may spend area on the patch's paths: 1% of the
# period is worth 20% of area in its price (tools/hooks/repair_price.tcl).
ECO2_REPAIR_PRICE := 20
ECO2_RECOVERY_OUTPUTS := mx_ack* mx_ts*
ECO2_PARTITION_ENV = FLOW_THREADS=$(ECO2_THREADS) FLOW_GRADE= FLOW_RESULTS=$(ECO2_PARTITION) \
  FLOW_SETTINGS=$(PARTITION_SETTINGS) FLOW_SDC=$(firstword $(PARTITION_SDC)) \
  FLOW_SHIFT_SDC=$(PARTITION_SHIFT_SDC) FLOW_CAPTURE_SDC=$(PARTITION_CAPTURE_SDC) \
  ECO_START=$(ECO2_PARTITION)/priced.odb ECO_PATCH=$(ECO2_PARTITION)/endpoints/patch.tcl \
  ECO_CHAINS=$(ECO1_PARTITION)/reports/scan_chains.tsv ECO_UTILIZATION_TOP=$(lastword $(UTILIZATION_WINDOW))
ECO2_TOP_ENV = FLOW_THREADS=$(ECO2_THREADS) FLOW_GRADE= FLOW_RESULTS=$(ECO2_TOP) FLOW_SETTINGS=$(TOP_SETTINGS) \
  FLOW_SDC=$(firstword $(TOP_SDC)) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_CAPTURE_SDC=$(TOP_CAPTURE_SDC) \
  FLOW_PARTITION_VIEWS=$(ECO2_VIEWS) ECO_CROSSINGS=flow/top/crossings.tcl \
  ECO_START=$(ECO1_TOP)/final.odb ECO_PATCH=$(ECO2_TOP)/endpoints/patch.tcl \
  ECO_CHAINS=$(ECO1_TOP)/reports/scan_chains.tsv
ECO2_PARTITION_CONSTRAINTS := $(PARTITION_SDC)
ECO2_TOP_CONSTRAINTS := $(TOP_SDC)

# partition
$(ECO2_PARTITION)/unbuffer.odb: $(call content,flow/eco/unbuffer.tcl tools/hooks/trial.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(call content,$(ECO2_PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) $(ECO1_PARTITION)/final.odb
	$(call run_stage,$(ECO2_PARTITION_ENV) ECO_START=$(ECO1_PARTITION)/final.odb ECO_UNBUFFER_UM2=$(ECO2_UNBUFFER_UM2),flow/eco/unbuffer.tcl,$(ECO2_PARTITION)/logs/unbuffer.log)

$(ECO2_PARTITION)/recover.odb: $(call content,flow/eco/recover.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(call content,$(ECO2_PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) $(ECO2_PARTITION)/unbuffer.odb
	$(call run_stage,$(ECO2_PARTITION_ENV) ECO_START=$(ECO2_PARTITION)/unbuffer.odb ECO_RECOVERY_UM2=$(ECO2_RECOVERY_UM2) \
	  ECO_RECOVERY_OUTPUTS="$(ECO2_RECOVERY_OUTPUTS)",flow/eco/recover.tcl,$(ECO2_PARTITION)/logs/recover.log)

$(ECO2_PARTITION)/endpoints/patch.tcl: $(call content,flow/eco/changed_endpoints.py $(ECO1_PARTITION_NETLIST) $(ECO2_PARTITION_NETLIST)) \
    $(ECO1_PARTITION)/final.odb
	$(call eco2_endpoints,eoc_partition,$(ECO1_PARTITION_NETLIST),$(ECO2_PARTITION_NETLIST),$(ECO1_PARTITION)/final.v,$(KIT_SRAM_LEF))

$(ECO2_PARTITION)/priced.odb: $(call content,flow/eco/price.tcl tools/hooks/repair_price.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(ECO2_PARTITION)/recover.odb
	$(call run_stage,$(ECO2_PARTITION_ENV) ECO_PRICE_FROM=$(ECO2_PARTITION)/recover.odb ECO_PRICE_TO=$@ \
	  ECO_REPAIR_PRICE=$(ECO2_REPAIR_PRICE),flow/eco/price.tcl,$(ECO2_PARTITION)/logs/price.log)

# The cones, their placement and routing, and the first repair run in a
# folder of their own, so that the retiming stage leaves the repaired
# database that the finish stage reads.
ECO2_PRE := $(ECO2_PARTITION)/pre
ECO2_PRE_ENV = $(ECO2_PARTITION_ENV) FLOW_RESULTS=$(ECO2_PRE)

$(ECO2_PRE)/cones.odb: $(call content,flow/eco/bring_cones.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(ECO2_PARTITION)/endpoints/patch.tcl $(ECO2_PARTITION)/priced.odb
	$(call run_stage,$(ECO2_PRE_ENV),flow/eco/bring_cones.tcl,$(ECO2_PRE)/logs/cones.log)

$(ECO2_PRE)/route.odb: $(call content,flow/eco/place_route.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) $(ECO2_PARTITION_CONSTRAINTS)) \
    $(ECO2_PRE)/cones.odb
	$(call run_stage,$(ECO2_PRE_ENV),flow/eco/place_route.tcl,$(ECO2_PRE)/logs/route.log)

$(ECO2_PRE)/repair.odb: $(call content,flow/eco/repair.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) $(ECO2_PARTITION_CONSTRAINTS)) \
    $(call content,$(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) $(ECO2_PRE)/route.odb
	$(call run_stage,$(ECO2_PRE_ENV),flow/eco/repair.tcl,$(ECO2_PRE)/logs/repair.log)

# Retiming moves cells on the first repair's parasitics, and release 1.1's
# crowded partition routes its moved cones with longer detours than release
# 2.0's. So the retimed database is routed, extracted and repaired once more
# by the repair stage itself, whose area recovery also brings the partition
# back under the window's top.
ECO2_MID := $(ECO2_PARTITION)/mid
ECO2_MID_ENV = $(ECO2_PARTITION_ENV) FLOW_RESULTS=$(ECO2_MID)

$(ECO2_MID)/repair.odb: $(call content,flow/eco/retime.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) $(ECO2_PARTITION_CONSTRAINTS)) \
    $(call content,$(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) $(ECO2_PRE)/repair.odb
	$(call run_stage,$(ECO2_MID_ENV) ECO_RETIME_FROM=$(ECO2_PRE),flow/eco/retime.tcl,$(ECO2_MID)/logs/retime.log)

$(ECO2_PARTITION)/route.odb: $(ECO2_MID)/repair.odb
	mkdir -p $(@D)/reports
	cp $(ECO2_MID)/reports/start_cells.tsv $(@D)/reports/start_cells.tsv
	sort -u $(ECO2_MID)/reports/route_nets.txt $(ECO2_MID)/reports/repair_nets.txt > $(@D)/reports/route_nets.txt
	cp $< $@

$(ECO2_PARTITION)/repair.odb: $(call content,flow/eco/repair.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) $(ECO2_PARTITION_CONSTRAINTS)) \
    $(call content,$(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) $(ECO2_PARTITION)/route.odb
	$(call run_stage,$(ECO2_PARTITION_ENV),flow/eco/repair.tcl,$(ECO2_PARTITION)/logs/repair.log)

$(ECO2_PARTITION)/final.odb: $(call content,flow/eco/finish.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) scripts/utilization.tcl) \
    $(ECO2_PARTITION)/repair.odb
	$(call run_stage,$(ECO2_PARTITION_ENV),flow/eco/finish.tcl,$(ECO2_PARTITION)/logs/finish.log)
	$(call eco2_utilization,$(ECO2_PARTITION))

$(ECO2_PARTITION)/final.gds: $(call content,flow/gds.py) $(ECO2_PARTITION)/final.odb
	$(call eco2_gds,eoc_partition,$(ECO2_PARTITION))

# Each view is written in a session of its own.
$(ECO2_VIEWS)/eoc_partition.lef: $(call content,flow/partition/views.tcl) $(ECO2_PARTITION)/final.odb
	$(call run_stage,$(ECO2_PARTITION_ENV) FLOW_VIEW=lef,flow/partition/views.tcl,$(ECO2_PARTITION)/logs/views_lef.log)

$(ECO2_VIEWS)/eoc_partition_%.lib: $(call content,flow/partition/views.tcl $(ECO2_PARTITION_CONSTRAINTS)) $(ECO2_PARTITION)/final.odb
	$(call run_stage,$(ECO2_PARTITION_ENV) FLOW_VIEW=$*,flow/partition/views.tcl,$(ECO2_PARTITION)/logs/views_$*.log)

# top
$(ECO2_TOP)/endpoints/patch.tcl: $(call content,flow/eco/changed_endpoints.py $(ECO1_TOP_NETLIST) $(ECO2_TOP_NETLIST)) \
    $(call content,$(ECO2_PARTITION_NETLIST)) $(ECO1_TOP)/final.odb
	$(call eco2_endpoints,eoc_top,$(ECO1_TOP_NETLIST),$(ECO2_TOP_NETLIST),$(ECO1_TOP)/final.v,$(KIT_SRAM_LEF) $(ECO2_PARTITION_NETLIST))

$(ECO2_TOP)/cones.odb: $(call content,flow/eco/bring_cones.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS)) \
    $(ECO2_TOP)/endpoints/patch.tcl $(ECO1_TOP)/final.odb $(ECO2_VIEW_FILES)
	$(call run_stage,$(ECO2_TOP_ENV),flow/eco/bring_cones.tcl,$(ECO2_TOP)/logs/cones.log)

$(ECO2_TOP)/route.odb: $(call content,flow/eco/place_route.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS) $(ECO2_TOP_CONSTRAINTS)) \
    $(ECO2_TOP)/cones.odb
	$(call run_stage,$(ECO2_TOP_ENV),flow/eco/place_route.tcl,$(ECO2_TOP)/logs/route.log)

$(ECO2_TOP)/repair.odb: $(call content,flow/eco/repair.tcl flow/top/crossings.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS) $(ECO2_TOP_CONSTRAINTS)) \
    $(call content,$(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC)) $(ECO2_TOP)/route.odb $(ECO2_VIEW_FILES)
	$(call run_stage,$(ECO2_TOP_ENV),flow/eco/repair.tcl,$(ECO2_TOP)/logs/repair.log)

$(ECO2_TOP)/final.odb: $(call content,flow/eco/finish.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS)) $(ECO2_TOP)/repair.odb
	$(call run_stage,$(ECO2_TOP_ENV),flow/eco/finish.tcl,$(ECO2_TOP)/logs/finish.log)

# The ECO's partition GDS takes the place of its abstract.
$(ECO2_TOP)/final.gds: $(call content,flow/gds.py) $(ECO2_TOP)/final.odb $(ECO2_PARTITION)/final.gds $(ECO2_VIEWS)/eoc_partition.lef
	$(call eco2_gds,eoc_top,$(ECO2_TOP),$(ECO2_VIEWS)/eoc_partition.lef,$(ECO2_PARTITION)/final.gds)

# routed ECO against the change, functional mode
$(ECO2_PARTITION)/verify/verify.txt: $(call content,flow/eco/changed_endpoints.py $(ECO2_PARTITION_NETLIST)) $(ECO2_PARTITION)/final.odb
	$(call verify_layout,eoc_partition,$(ECO2_PARTITION_NETLIST),$(ECO2_PARTITION)/final.v,$(KIT_SRAM_LEF))

$(ECO2_TOP)/verify/verify.txt: $(call content,flow/eco/changed_endpoints.py $(ECO2_TOP_NETLIST) $(ECO2_PARTITION_NETLIST)) \
    $(ECO2_TOP)/final.odb
	$(call verify_layout,eoc_top,$(ECO2_TOP_NETLIST),$(ECO2_TOP)/final.v,$(KIT_SRAM_LEF) $(ECO2_PARTITION_NETLIST))

ECO2_FILES := $(ECO2_PARTITION_NETLIST) $(ECO2_TOP_NETLIST) \
  $(foreach level,$(ECO2_PARTITION) $(ECO2_TOP),$(addprefix $(level)/,endpoints/patch.tcl cones.odb route.odb repair.odb final.odb final.gds)) \
  $(ECO2_PARTITION)/recover.odb $(ECO2_VIEW_FILES)
$(ECO2_FILES): THREADS := $(ECO2_THREADS)

.PHONY: eco2-synth eco2-layout eco2-partition eco2-top eco2-verify eco2-slack eco2-checks
eco2-synth: $(ECO2_PARTITION_NETLIST) $(ECO2_TOP_NETLIST)
eco2-layout: eco2-partition eco2-top
eco2-partition: $(ECO2_PARTITION)/final.gds $(ECO2_VIEW_FILES)
eco2-top: $(ECO2_TOP)/final.gds
eco2-verify: $(ECO2_PARTITION)/verify/verify.txt $(ECO2_TOP)/verify/verify.txt

# after sign-off of both levels
eco2-slack:
	$(call eco2_slack,$(ECO2_PARTITION),build/signoff/eoc_partition_eco2)
	$(call eco2_slack,$(ECO2_TOP),build/signoff/eoc_top_eco2)

ECO2_CHECK_INPUTS = CHECKS=build/checks/eco2 RESET_DESIGN=$(ECO2)/design.json \
  PARTITION_LAYOUT=$(ECO2_PARTITION)/final.odb TOP_LAYOUT=$(ECO2_TOP)/final.odb \
  PARTITION_FINAL_NETLIST=$(ECO2_PARTITION)/final.v TOP_FINAL_NETLIST=$(ECO2_TOP)/final.v \
  PARTITION_CHAINS=$(ECO2_PARTITION)/reports/scan_chains.tsv TOP_CHAINS=$(ECO2_TOP)/reports/scan_chains.tsv \
  PARTITION_SIGNOFF=build/signoff/eoc_partition_eco2 TOP_SIGNOFF=build/signoff/eoc_top_eco2

eco2-checks: $(ECO2)/design.json
	$(MAKE) -k checks eco2-verify eco2-slack $(ECO2_CHECK_INPUTS)

# release 2.1: synthesis of the copy at the grade's period
G140_ECO2_PARTITION_RTL = $(addprefix $(G140_ECO2_SRC)/,$(PARTITION_RTL))
G140_ECO2_TOP_RTL = $(addprefix $(G140_ECO2_SRC)/,$(TOP_RTL))
G140_ECO2_PARTITION_NETLIST := $(G140_ECO2)/synth/eoc_partition/synth.v
G140_ECO2_TOP_NETLIST := $(G140_ECO2)/synth/eoc_top/synth.v

$(sort $(G140_ECO2_PARTITION_RTL) $(G140_ECO2_TOP_RTL)): $(G140_ECO2)/design.json ;

$(G140_ECO2_PARTITION_NETLIST): $(call content,$(G140_ECO2_PARTITION_RTL) $(G140_PARTITION_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n" \
	  $(SYNTH) eoc_partition $(@D) $(G140_PARTITION_FUNC_SDC) $(G140_ECO2_PARTITION_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

$(G140_ECO2_TOP_NETLIST): $(call content,$(G140_ECO2_TOP_RTL) $(G140_TOP_SDC) tools/synth.tcl) $(G140_TOP_NETLIST)
	$(call eco2_top_netlist,$(G140_TOP_NETLIST),$(G140_TOP_FUNC_SDC),$(G140_ECO2_TOP_RTL))

# release 2.1: ECO stage on release 2.0's routed databases, with the grade's
# settings and constraints. Its targets run in the grade's make, whose stamps
# stand for release 2.0's files.
G140_ECO2_PARTITION := $(G140_ECO2)/eoc_partition
G140_ECO2_TOP := $(G140_ECO2)/eoc_top
G140_ECO2_VIEWS := $(G140_ECO2_PARTITION)/views
G140_ECO2_VIEW_FILES := $(G140_ECO2_VIEWS)/eoc_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(G140_ECO2_VIEWS)/eoc_partition_$(corner).lib)
G140_RELEASE_PARTITION := $(G140)/eoc_partition
G140_RELEASE_TOP := $(G140)/eoc_top

G140_ECO2_PARTITION_ENV = FLOW_THREADS=$(ECO2_THREADS) FLOW_GRADE=g140 FLOW_RESULTS=$(G140_ECO2_PARTITION) \
  FLOW_SETTINGS=$(PARTITION_SETTINGS) FLOW_SDC=$(G140_PARTITION_FUNC_SDC) \
  FLOW_SHIFT_SDC=$(PARTITION_SHIFT_SDC) FLOW_CAPTURE_SDC=$(PARTITION_CAPTURE_SDC) \
  ECO_START=$(G140_ECO2_PARTITION)/priced.odb ECO_PATCH=$(G140_ECO2_PARTITION)/endpoints/patch.tcl \
  ECO_CHAINS=$(G140_RELEASE_PARTITION)/reports/scan_chains.tsv ECO_UTILIZATION_TOP=$(lastword $(UTILIZATION_WINDOW))
G140_ECO2_PRE := $(G140_ECO2_PARTITION)/pre
G140_ECO2_PRE_ENV = $(G140_ECO2_PARTITION_ENV) FLOW_RESULTS=$(G140_ECO2_PRE)
G140_ECO2_TOP_ENV = FLOW_THREADS=$(ECO2_THREADS) FLOW_GRADE=g140 FLOW_RESULTS=$(G140_ECO2_TOP) FLOW_SETTINGS=$(TOP_SETTINGS) \
  FLOW_SDC=$(G140_TOP_FUNC_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_CAPTURE_SDC=$(TOP_CAPTURE_SDC) \
  FLOW_PARTITION_VIEWS=$(G140_ECO2_VIEWS) ECO_CROSSINGS=flow/top/crossings.tcl \
  ECO_START=$(G140_RELEASE_TOP)/final.odb ECO_PATCH=$(G140_ECO2_TOP)/endpoints/patch.tcl \
  ECO_CHAINS=$(G140_RELEASE_TOP)/reports/scan_chains.tsv
G140_ECO2_PARTITION_CONSTRAINTS := $(G140_PARTITION_SDC)
G140_ECO2_TOP_CONSTRAINTS := $(G140_TOP_SDC)

# partition
$(G140_ECO2_PARTITION)/endpoints/patch.tcl: \
    $(call content,flow/eco/changed_endpoints.py $(G140_PARTITION_NETLIST) $(G140_ECO2_PARTITION_NETLIST)) \
    $(G140_RELEASE_PARTITION)/final.odb
	$(call eco2_endpoints,eoc_partition,$(G140_PARTITION_NETLIST),$(G140_ECO2_PARTITION_NETLIST),$(G140_RELEASE_PARTITION)/final.v,$(KIT_SRAM_LEF))

$(G140_ECO2_PARTITION)/priced.odb: $(call content,flow/eco/price.tcl tools/hooks/repair_price.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(call content,flow/partition/settings_g140.tcl) $(G140_RELEASE_PARTITION)/final.odb
	$(call run_stage,$(G140_ECO2_PARTITION_ENV) ECO_PRICE_FROM=$(G140_RELEASE_PARTITION)/final.odb ECO_PRICE_TO=$@ \
	  ECO_REPAIR_PRICE=$(ECO2_REPAIR_PRICE),flow/eco/price.tcl,$(G140_ECO2_PARTITION)/logs/price.log)

# The cones, their placement and routing, and the first repair run in a
# folder of their own, so that the retiming stage leaves the repaired
# database that the finish stage reads.
$(G140_ECO2_PRE)/cones.odb: $(call content,flow/eco/bring_cones.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(call content,flow/partition/settings_g140.tcl) $(G140_ECO2_PARTITION)/endpoints/patch.tcl $(G140_ECO2_PARTITION)/priced.odb
	$(call run_stage,$(G140_ECO2_PRE_ENV),flow/eco/bring_cones.tcl,$(G140_ECO2_PRE)/logs/cones.log)

$(G140_ECO2_PRE)/route.odb: $(call content,flow/eco/place_route.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(call content,flow/partition/settings_g140.tcl $(G140_ECO2_PARTITION_CONSTRAINTS)) $(G140_ECO2_PRE)/cones.odb
	$(call run_stage,$(G140_ECO2_PRE_ENV),flow/eco/place_route.tcl,$(G140_ECO2_PRE)/logs/route.log)

$(G140_ECO2_PRE)/repair.odb: $(call content,flow/eco/repair.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(call content,flow/partition/settings_g140.tcl $(G140_ECO2_PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) \
    $(G140_ECO2_PRE)/route.odb
	$(call run_stage,$(G140_ECO2_PRE_ENV),flow/eco/repair.tcl,$(G140_ECO2_PRE)/logs/repair.log)

$(G140_ECO2_PARTITION)/repair.odb: $(call content,flow/eco/retime.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS)) \
    $(call content,flow/partition/settings_g140.tcl $(G140_ECO2_PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC) $(PARTITION_CAPTURE_SDC)) \
    $(G140_ECO2_PRE)/repair.odb
	$(call run_stage,$(G140_ECO2_PARTITION_ENV) ECO_RETIME_FROM=$(G140_ECO2_PRE),flow/eco/retime.tcl,$(G140_ECO2_PARTITION)/logs/retime.log)

$(G140_ECO2_PARTITION)/final.odb: $(call content,flow/eco/finish.tcl $(ECO_SCRIPTS) $(PARTITION_SETTINGS) scripts/utilization.tcl) \
    $(call content,flow/partition/settings_g140.tcl) $(G140_ECO2_PARTITION)/repair.odb
	$(call run_stage,$(G140_ECO2_PARTITION_ENV),flow/eco/finish.tcl,$(G140_ECO2_PARTITION)/logs/finish.log)
	$(call eco2_utilization,$(G140_ECO2_PARTITION))

$(G140_ECO2_PARTITION)/final.gds: $(call content,flow/gds.py) $(G140_ECO2_PARTITION)/final.odb
	$(call eco2_gds,eoc_partition,$(G140_ECO2_PARTITION))

$(G140_ECO2_VIEWS)/eoc_partition.lef: $(call content,flow/partition/views.tcl) $(G140_ECO2_PARTITION)/final.odb
	$(call run_stage,$(G140_ECO2_PARTITION_ENV) FLOW_VIEW=lef,flow/partition/views.tcl,$(G140_ECO2_PARTITION)/logs/views_lef.log)

$(G140_ECO2_VIEWS)/eoc_partition_%.lib: $(call content,flow/partition/views.tcl $(G140_ECO2_PARTITION_CONSTRAINTS)) \
    $(G140_ECO2_PARTITION)/final.odb
	$(call run_stage,$(G140_ECO2_PARTITION_ENV) FLOW_VIEW=$*,flow/partition/views.tcl,$(G140_ECO2_PARTITION)/logs/views_$*.log)

# top
$(G140_ECO2_TOP)/endpoints/patch.tcl: $(call content,flow/eco/changed_endpoints.py $(G140_TOP_NETLIST) $(G140_ECO2_TOP_NETLIST)) \
    $(call content,$(G140_ECO2_PARTITION_NETLIST)) $(G140_RELEASE_TOP)/final.odb
	$(call eco2_endpoints,eoc_top,$(G140_TOP_NETLIST),$(G140_ECO2_TOP_NETLIST),$(G140_RELEASE_TOP)/final.v,$(KIT_SRAM_LEF) $(G140_ECO2_PARTITION_NETLIST))

$(G140_ECO2_TOP)/cones.odb: $(call content,flow/eco/bring_cones.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS) flow/top/settings_g140.tcl) \
    $(G140_ECO2_TOP)/endpoints/patch.tcl $(G140_RELEASE_TOP)/final.odb $(G140_ECO2_VIEW_FILES)
	$(call run_stage,$(G140_ECO2_TOP_ENV),flow/eco/bring_cones.tcl,$(G140_ECO2_TOP)/logs/cones.log)

$(G140_ECO2_TOP)/route.odb: $(call content,flow/eco/place_route.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS) flow/top/settings_g140.tcl) \
    $(call content,$(G140_ECO2_TOP_CONSTRAINTS)) $(G140_ECO2_TOP)/cones.odb
	$(call run_stage,$(G140_ECO2_TOP_ENV),flow/eco/place_route.tcl,$(G140_ECO2_TOP)/logs/route.log)

$(G140_ECO2_TOP)/repair.odb: $(call content,flow/eco/repair.tcl flow/top/crossings.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS)) \
    $(call content,flow/top/settings_g140.tcl $(G140_ECO2_TOP_CONSTRAINTS) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC)) \
    $(G140_ECO2_TOP)/route.odb $(G140_ECO2_VIEW_FILES)
	$(call run_stage,$(G140_ECO2_TOP_ENV),flow/eco/repair.tcl,$(G140_ECO2_TOP)/logs/repair.log)

$(G140_ECO2_TOP)/final.odb: $(call content,flow/eco/finish.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS) flow/top/settings_g140.tcl) \
    $(G140_ECO2_TOP)/repair.odb
	$(call run_stage,$(G140_ECO2_TOP_ENV),flow/eco/finish.tcl,$(G140_ECO2_TOP)/logs/finish.log)

$(G140_ECO2_TOP)/final.gds: $(call content,flow/gds.py) $(G140_ECO2_TOP)/final.odb $(G140_ECO2_PARTITION)/final.gds \
    $(G140_ECO2_VIEWS)/eoc_partition.lef
	$(call eco2_gds,eoc_top,$(G140_ECO2_TOP),$(G140_ECO2_VIEWS)/eoc_partition.lef,$(G140_ECO2_PARTITION)/final.gds)

# routed ECO against the change, functional mode
$(G140_ECO2_PARTITION)/verify/verify.txt: $(call content,flow/eco/changed_endpoints.py $(G140_ECO2_PARTITION_NETLIST)) \
    $(G140_ECO2_PARTITION)/final.odb
	$(call verify_layout,eoc_partition,$(G140_ECO2_PARTITION_NETLIST),$(G140_ECO2_PARTITION)/final.v,$(KIT_SRAM_LEF))

$(G140_ECO2_TOP)/verify/verify.txt: $(call content,flow/eco/changed_endpoints.py $(G140_ECO2_TOP_NETLIST)) \
    $(call content,$(G140_ECO2_PARTITION_NETLIST)) $(G140_ECO2_TOP)/final.odb
	$(call verify_layout,eoc_top,$(G140_ECO2_TOP_NETLIST),$(G140_ECO2_TOP)/final.v,$(KIT_SRAM_LEF) $(G140_ECO2_PARTITION_NETLIST))

G140_ECO2_FILES := $(G140_ECO2_PARTITION_NETLIST) $(G140_ECO2_TOP_NETLIST) \
  $(G140_ECO2_PARTITION)/priced.odb $(addprefix $(G140_ECO2_PRE)/,cones.odb route.odb repair.odb) \
  $(foreach level,$(G140_ECO2_PARTITION) $(G140_ECO2_TOP),$(addprefix $(level)/,endpoints/patch.tcl cones.odb route.odb repair.odb final.odb final.gds)) \
  $(G140_ECO2_VIEW_FILES)
$(G140_ECO2_FILES): THREADS := $(ECO2_THREADS)

# The grade's make runs after its own partition or top, so that no two makes
# build a release 2.0 file at once. The copy is this make's, as for the bench,
# and the grade's make takes it as it stands.
G140_ECO2_MAKE = $(G140_MAKE) -o $(G140_ECO2)/design.json

.PHONY: g140-eco2-synth g140-eco2-layout g140-eco2-partition g140-eco2-top g140-eco2-verify g140-eco2-slack g140-eco2-checks
g140-eco2-synth: $(G140_ECO2)/design.json
	$(G140_ECO2_MAKE) $(G140_ECO2_PARTITION_NETLIST) $(G140_ECO2_TOP_NETLIST)

g140-eco2-layout: g140-eco2-partition g140-eco2-top

g140-eco2-partition: g140-partition $(G140_ECO2)/design.json
	$(G140_ECO2_MAKE) $(G140_ECO2_PARTITION)/final.gds $(G140_ECO2_VIEW_FILES)

g140-eco2-top: g140-eco2-partition g140-top
	$(G140_ECO2_MAKE) $(G140_ECO2_TOP)/final.gds

g140-eco2-verify: $(G140_ECO2)/design.json
	$(G140_ECO2_MAKE) $(G140_ECO2_PARTITION)/verify/verify.txt $(G140_ECO2_TOP)/verify/verify.txt

g140-eco2-slack:
	$(call eco2_slack,$(G140_ECO2_PARTITION),build/signoff/eoc_partition_g140_eco2)
	$(call eco2_slack,$(G140_ECO2_TOP),build/signoff/eoc_top_g140_eco2)

# The own checks of the grade's levels, less the floorplan checks of placed
# levels, since an ECO does not place its levels afresh
G140_ECO2_CHECK_INPUTS = CHECKS=build/checks/g140_eco2 RESET_DESIGN=$(G140_ECO2)/design.json \
  PARTITION_LAYOUT=$(G140_ECO2_PARTITION)/final.odb TOP_LAYOUT=$(G140_ECO2_TOP)/final.odb \
  PARTITION_FINAL_NETLIST=$(G140_ECO2_PARTITION)/final.v TOP_FINAL_NETLIST=$(G140_ECO2_TOP)/final.v \
  PARTITION_CHAINS=$(G140_ECO2_PARTITION)/reports/scan_chains.tsv TOP_CHAINS=$(G140_ECO2_TOP)/reports/scan_chains.tsv \
  PARTITION_SIGNOFF=build/signoff/eoc_partition_g140_eco2 TOP_SIGNOFF=build/signoff/eoc_top_g140_eco2

g140-eco2-checks: $(G140_ECO2)/design.json
	$(G140_ECO2_MAKE) -k checks $(G140_ECO2_PARTITION)/verify/verify.txt $(G140_ECO2_TOP)/verify/verify.txt g140-eco2-slack \
	  $(G140_ECO2_CHECK_INPUTS)

# Release 2.1's partition for the documents. The picture is made in the
# grade's make, as every file that depends on release 2.0's.
.PHONY: g140-eco2-pictures
g140-eco2-pictures: $(G140_ECO2)/design.json
	$(G140_ECO2_MAKE) $(G140_ECO2_PARTITION)/final.png
	convert $(G140_ECO2_PARTITION)/final.png -colors 16 PNG8:doc/images/eoc_partition_g140_eco2.png

$(G140_ECO2_PARTITION)/final.png: $(call content,flow/picture.tcl) $(G140_ECO2_PARTITION)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(G140_ECO2_PARTITION)/final.def FLOW_PICTURE_WIDTH=700 FLOW_PICTURE_CELLS=1 \
	  FLOW_PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(G140_ECO2_PARTITION)/logs/picture.log 2>&1

# Hand-off views of release 2.1, and its top timed over the partition's views
# against flat timing. Release 1.2 follows once its layout closes.
G140_ECO2_HANDOFF = HANDOFF=$(G140_ECO2)/handoff HANDOFF_ECO="ECO 2 on release 2.0 (release 2.1), clk_ro at 140 MHz" \
  HANDOFF_PARTITION_DIR=$(G140_ECO2_PARTITION) HANDOFF_TOP_DIR=$(G140_ECO2_TOP) HANDOFF_FLAT=build/checks/g140_eco2/flat

.PHONY: g140-eco2-handoff
g140-eco2-handoff: $(G140_ECO2)/design.json
	$(G140_ECO2_MAKE) handoff handoff-abstract $(G140_ECO2_HANDOFF)

ifndef FLOW_GRADE
handoff: g140-eco2-handoff
endif
