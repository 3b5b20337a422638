# Hand-off views of both levels, from their final routed databases.
# Included after flow/flow.mk, flow/backend.mk and scripts/checks.mk, whose
# directories, corners and checks it uses.

ifndef CHECK_PNR
$(error CHECK_PNR is not set: include tools/tools.mk first)
endif

# Release 1.3's views unless a product's make names its own (eco/eco3.mk)
HANDOFF := build/eco3/handoff
HANDOFF_ECO := release 1.3, clk_ro at 118 MHz
HANDOFF_PARTITION_DIR := build/eco3/eoc_partition
HANDOFF_TOP_DIR := build/eco3/eoc_top
HANDOFF_PARTITION_VIEWS := $(HANDOFF_PARTITION_DIR)/views
HANDOFF_FLAT := build/checks/eco3/flat
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_STAMPS := $(HANDOFF_LOGS)/stamps.tsv
HANDOFF_MODES := func shift capture
HANDOFF_ABSTRACT_CORNERS := slow fast
HANDOFF_RUN = FLOW_THREADS=4 timeout 1800 $(CHECK_PNR)
# $(call mode_sdc,LEVEL,MODE): a level's constraints in one mode, where the
# functional ones follow the release or grade being built
mode_sdc = $(if $(filter func,$(2)),$($(1)_FUNC_SDC),constraints/eoc_$(call lowercase,$(1))_$(2).sdc)
lowercase = $(subst PARTITION,partition,$(subst TOP,top,$(1)))
PARTITION_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,PARTITION,$(mode))) constraints/eoc_partition_ports.sdc
TOP_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,TOP,$(mode))) constraints/eoc_top_ports.sdc
PARTITION_ENV_HANDOFF = HANDOFF_OUT=$(HANDOFF) HANDOFF_LEVEL=eoc_partition HANDOFF_LAYOUT=$(HANDOFF_PARTITION_DIR)/final.odb
TOP_ENV_HANDOFF = HANDOFF_OUT=$(HANDOFF) HANDOFF_LEVEL=eoc_top HANDOFF_LAYOUT=$(HANDOFF_TOP_DIR)/final.odb

# The commit of the tree, noted as dirty where it holds changes or files
# that are not committed
handoff_commit = $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo " (tree dirty)")

# $(call handoff_record,STAGE,FILES): notes the stage and commit that made each file
define handoff_record
	@commit="$(handoff_commit)"; for file in $(2); do \
	  printf '%s\t%s\t%s\n' "$${file#$(HANDOFF)/}" "$(1)" "$$commit" >> $(HANDOFF_STAMPS); \
	done
endef

# $(call handoff_run,ENVIRONMENT,SCRIPT,LOG,FILES): runs one stage at four
# threads. A stage that fails shows its log's end and leaves none of its
# files behind.
define handoff_run
	@mkdir -p $(dir $(3)) $(HANDOFF_LOGS)
	@echo "stage $(2) -> $(3)"
	@env $(1) $(HANDOFF_RUN) $(2) > $(3) 2>&1 || { tail -40 $(3); rm -f $(4); echo "stage $(2) failed, see $(3)"; exit 1; }
endef

# $(call handoff_stage,ENVIRONMENT,SCRIPT,LOG,FILES): the same, and records
# what the stage made
define handoff_stage
$(call handoff_run,$(1),$(2),$(3),$(4))
$(call handoff_record,$(2),$(4))
endef

# $(call handoff_copy,STAGE): copies the first prerequisite in. The flow
# stamps no commit on its outputs, so a copy records the tree's at the copy.
define handoff_copy
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@
	$(call handoff_record,$(1),$@)
endef

level_views = $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib $(HANDOFF)/spef/$(1)_$(corner).spef) \
  $(HANDOFF)/verilog/$(1).v $(HANDOFF)/verilog/$(1)_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(1)_$(mode).sdc) $(HANDOFF)/reports/$(1)_hold_buffers.txt
HANDOFF_ALL_VIEWS := $(call level_views,eoc_partition) $(call level_views,eoc_top) \
  $(HANDOFF)/reports/eoc_top_keepout.txt

.PHONY: handoff-abstract handoff-bad

# The manifest is made afresh on every call, so that a view that went
# missing or a stray file is seen.
handoff: $(call content,flow/handoff/manifest.py) $(HANDOFF_ALL_VIEWS)
	python3 flow/handoff/manifest.py $(HANDOFF) --stamps $(HANDOFF_STAMPS) --origin "$(HANDOFF_ECO)" --out $(HANDOFF)/MANIFEST.tsv \
	  > $(HANDOFF_LOGS)/manifest.log 2>&1 || { tail -40 $(HANDOFF_LOGS)/manifest.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/manifest.log

# GDS
$(HANDOFF)/gds/eoc_partition.gds: $(HANDOFF_PARTITION_DIR)/final.gds
	$(call handoff_copy,layout GDS merge (flow/gds.py))

$(HANDOFF)/gds/eoc_top.gds: $(HANDOFF_TOP_DIR)/final.gds
	$(call handoff_copy,layout GDS merge (flow/gds.py))

# partition's abstract and timing models
$(HANDOFF)/lef/eoc_partition.lef: $(HANDOFF_PARTITION_VIEWS)/eoc_partition.lef
	$(call handoff_copy,flow/partition/views.tcl)

$(HANDOFF)/lib/eoc_partition_%.lib: $(HANDOFF_PARTITION_VIEWS)/eoc_partition_%.lib
	$(call handoff_copy,flow/partition/views.tcl)

# top's abstract
$(HANDOFF)/lef/eoc_top.lef: $(call content,flow/handoff/top_lef.tcl $(FLOW_COMMON) $(TOP_SETTINGS)) $(HANDOFF_TOP_DIR)/final.odb
	$(call handoff_stage,$(TOP_ENV_HANDOFF),flow/handoff/top_lef.tcl,$(HANDOFF_LOGS)/top_lef.log,$@)

$(HANDOFF)/reports/eoc_top_keepout.txt: $(call content,flow/handoff/check_keepout.tcl $(TOP_SETTINGS)) \
    $(HANDOFF)/lef/eoc_top.lef
	@mkdir -p $(@D)
	@tclsh flow/handoff/check_keepout.tcl $(HANDOFF)/lef/eoc_top.lef > $(HANDOFF_LOGS)/check_keepout.log 2>&1 \
	  || { tail -40 $(HANDOFF_LOGS)/check_keepout.log; exit 1; }
	cp $(HANDOFF_LOGS)/check_keepout.log $@
	@tail -1 $@
	$(call handoff_record,flow/handoff/check_keepout.tcl,$@)

# parasitics
PARTITION_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/eoc_partition_$(corner).spef)
TOP_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/eoc_top_$(corner).spef)

$(PARTITION_HANDOFF_SPEFS) &: $(call content,flow/handoff/spef.tcl $(FLOW_COMMON)) $(HANDOFF_PARTITION_DIR)/final.odb
	$(call handoff_stage,$(PARTITION_ENV_HANDOFF),flow/handoff/spef.tcl,$(HANDOFF_LOGS)/spef_eoc_partition.log,$(PARTITION_HANDOFF_SPEFS))

$(TOP_HANDOFF_SPEFS) &: $(call content,flow/handoff/spef.tcl $(FLOW_COMMON)) $(HANDOFF_TOP_DIR)/final.odb
	$(call handoff_stage,$(TOP_ENV_HANDOFF),flow/handoff/spef.tcl,$(HANDOFF_LOGS)/spef_eoc_top.log,$(TOP_HANDOFF_SPEFS))

# netlists
PARTITION_HANDOFF_NETLISTS := $(HANDOFF)/verilog/eoc_partition.v $(HANDOFF)/verilog/eoc_partition_pg.v
TOP_HANDOFF_NETLISTS := $(HANDOFF)/verilog/eoc_top.v $(HANDOFF)/verilog/eoc_top_pg.v

$(PARTITION_HANDOFF_NETLISTS) &: $(call content,flow/handoff/netlist.tcl $(FLOW_COMMON)) $(HANDOFF_PARTITION_DIR)/final.odb
	$(call handoff_stage,$(PARTITION_ENV_HANDOFF),flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/netlist_eoc_partition.log,$(PARTITION_HANDOFF_NETLISTS))

$(TOP_HANDOFF_NETLISTS) &: $(call content,flow/handoff/netlist.tcl $(FLOW_COMMON)) $(HANDOFF_TOP_DIR)/final.odb
	$(call handoff_stage,$(TOP_ENV_HANDOFF),flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/netlist_eoc_top.log,$(TOP_HANDOFF_NETLISTS))

# top's timing models, one corner a session
$(HANDOFF)/lib/eoc_top_%.lib: $(call content,flow/handoff/liberty.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_CONSTRAINTS)) \
    $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF)/spef/eoc_top_%.spef $(HANDOFF)/lib/eoc_partition_%.lib
	$(call handoff_stage,$(TOP_ENV_HANDOFF) HANDOFF_CORNER=$* HANDOFF_SDC=$(TOP_FUNC_SDC) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/eoc_top_$*.spef HANDOFF_PARTITION_LIB=$(HANDOFF)/lib/eoc_partition_$*.lib,flow/handoff/liberty.tcl,$(HANDOFF_LOGS)/liberty_eoc_top_$*.log,$@)

# constraints, written and then timed again from the written file
$(HANDOFF)/sdc/eoc_partition_%.sdc: $(call content,flow/handoff/sdc.tcl $(FLOW_COMMON) $(PARTITION_MODE_SDCS)) \
    $(PARTITION_HANDOFF_SPEFS)
	$(call handoff_stage,$(PARTITION_ENV_HANDOFF) HANDOFF_MODE=$* HANDOFF_STEP=write HANDOFF_SDC=$(call mode_sdc,PARTITION,$*) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/eoc_partition_CORNER.spef HANDOFF_ENDPOINTS=$(HANDOFF_LOGS)/sdc_eoc_partition_$*.endpoints,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/sdc_eoc_partition_$*.log,$@)
	$(call handoff_stage,$(PARTITION_ENV_HANDOFF) HANDOFF_MODE=$* HANDOFF_STEP=check \
	  HANDOFF_SPEF=$(HANDOFF)/spef/eoc_partition_CORNER.spef HANDOFF_ENDPOINTS=$(HANDOFF_LOGS)/sdc_eoc_partition_$*.endpoints,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/sdc_eoc_partition_$*_check.log,$@)

$(HANDOFF)/sdc/eoc_top_%.sdc: $(call content,flow/handoff/sdc.tcl $(FLOW_COMMON) $(TOP_MODE_SDCS)) \
    $(TOP_HANDOFF_SPEFS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/eoc_partition_$(corner).lib)
	$(call handoff_stage,$(TOP_ENV_HANDOFF) HANDOFF_MODE=$* HANDOFF_STEP=write HANDOFF_SDC=$(call mode_sdc,TOP,$*) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/eoc_top_CORNER.spef HANDOFF_PARTITION_LIB=$(HANDOFF)/lib/eoc_partition_CORNER.lib \
	  HANDOFF_ENDPOINTS=$(HANDOFF_LOGS)/sdc_eoc_top_$*.endpoints,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/sdc_eoc_top_$*.log,$@)
	$(call handoff_stage,$(TOP_ENV_HANDOFF) HANDOFF_MODE=$* HANDOFF_STEP=check \
	  HANDOFF_SPEF=$(HANDOFF)/spef/eoc_top_CORNER.spef HANDOFF_PARTITION_LIB=$(HANDOFF)/lib/eoc_partition_CORNER.lib \
	  HANDOFF_ENDPOINTS=$(HANDOFF_LOGS)/sdc_eoc_top_$*.endpoints,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/sdc_eoc_top_$*_check.log,$@)

# hold buffers
$(HANDOFF)/reports/eoc_partition_hold_buffers.txt: $(call content,flow/handoff/hold_buffers.tcl scripts/load_layout.tcl) \
    $(HANDOFF_PARTITION_DIR)/final.odb
	$(call handoff_stage,CHECK_LAYOUT=$(HANDOFF_PARTITION_DIR)/final.odb HANDOFF_REPORT=$@,flow/handoff/hold_buffers.tcl,$(HANDOFF_LOGS)/hold_buffers_eoc_partition.log,$@)

$(HANDOFF)/reports/eoc_top_hold_buffers.txt: $(call content,flow/handoff/hold_buffers.tcl scripts/load_layout.tcl) \
    $(HANDOFF_TOP_DIR)/final.odb
	$(call handoff_stage,CHECK_LAYOUT=$(HANDOFF_TOP_DIR)/final.odb HANDOFF_REPORT=$@,flow/handoff/hold_buffers.tcl,$(HANDOFF_LOGS)/hold_buffers_eoc_top.log,$@)

# abstract against flat timing
# The flat logs come from make check-flat-timing, which needs sign-off's run
# folders. A missing flat log, or one older than either final database,
# fails the comparison.
HANDOFF_ABSTRACT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_ABSTRACT_CORNERS),$(mode)-$(corner)))

handoff-abstract: $(call content,flow/handoff/compare_abstract.py) $(foreach run,$(HANDOFF_ABSTRACT_RUNS),$(HANDOFF_LOGS)/abstract/$(run)/timing.rpt)
	python3 flow/handoff/compare_abstract.py --abstract $(HANDOFF_LOGS)/abstract --flat $(HANDOFF_FLAT) \
	  --newer-than $(HANDOFF_PARTITION_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.odb --out $(HANDOFF)/reports/abstract_comparison.txt
	$(call handoff_record,flow/handoff/compare_abstract.py,$(HANDOFF)/reports/abstract_comparison.txt)
	python3 flow/handoff/manifest.py $(HANDOFF) --stamps $(HANDOFF_STAMPS) --origin "$(HANDOFF_ECO)" --out $(HANDOFF)/MANIFEST.tsv \
	  > $(HANDOFF_LOGS)/manifest.log 2>&1 || { tail -40 $(HANDOFF_LOGS)/manifest.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/manifest.log

abstract_mode = $(word 1,$(subst -, ,$(1)))
abstract_corner = $(word 2,$(subst -, ,$(1)))

$(HANDOFF_LOGS)/abstract/%/timing.rpt: $(call content,flow/handoff/abstract_timing.tcl scripts/load_flat.tcl $(FLOW_COMMON)) \
    $(call content,$(TOP_MODE_SDCS)) $(HANDOFF)/verilog/eoc_top.v $(HANDOFF)/lef/eoc_partition.lef \
    $(foreach corner,$(HANDOFF_ABSTRACT_CORNERS),$(HANDOFF)/spef/eoc_top_$(corner).spef $(HANDOFF)/lib/eoc_partition_$(corner).lib)
	$(call handoff_run,HANDOFF_MODE=$(call abstract_mode,$*) HANDOFF_CORNER=$(call abstract_corner,$*) \
	  HANDOFF_SDC=$(call mode_sdc,TOP,$(call abstract_mode,$*)) \
	  HANDOFF_WORK=$(@D) HANDOFF_NETLIST=$(HANDOFF)/verilog/eoc_top.v HANDOFF_PARTITION_LEF=$(HANDOFF)/lef/eoc_partition.lef \
	  HANDOFF_PARTITION_LIB=$(HANDOFF)/lib/eoc_partition_$(call abstract_corner,$*).lib \
	  HANDOFF_SPEF=$(HANDOFF)/spef/eoc_top_$(call abstract_corner,$*).spef,flow/handoff/abstract_timing.tcl,$(HANDOFF_LOGS)/abstract/$*.log,$@)

# bad inputs
# The manifest must refuse a folder with a view missing and one empty, and
# pass the same folder complete. The keep-out check must refuse an abstract
# whose obstructions cross the keep-out and one without obstructions.
HANDOFF_CASES := $(CASES)/handoff

handoff-bad:
	python3 tests/cases/handoff/make_folders.py $(HANDOFF_CASES)
	$(call expect_failure,handoff_incomplete,python3 flow/handoff/manifest.py $(HANDOFF_CASES)/incomplete \
	  --stamps $(HANDOFF_CASES)/incomplete/logs/stamps.tsv --origin "$(HANDOFF_ECO)" --out $(HANDOFF_CASES)/incomplete/MANIFEST.tsv)
	$(call expect_failure,keepout_crossed,tclsh flow/handoff/check_keepout.tcl tests/cases/handoff/keepout_crossed.lef)
	$(call expect_failure,keepout_missing,tclsh flow/handoff/check_keepout.tcl tests/cases/handoff/keepout_missing.lef)
	@echo "the complete folder still passes:"
	@python3 flow/handoff/manifest.py $(HANDOFF_CASES)/complete --stamps $(HANDOFF_CASES)/complete/logs/stamps.tsv \
	  --origin "$(HANDOFF_ECO)" --out $(HANDOFF_CASES)/complete/MANIFEST.tsv
