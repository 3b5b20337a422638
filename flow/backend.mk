# Layout stages of both levels from the clock tree to GDS and the partition's
# hand-off views. Included after flow/flow.mk, whose directories, stage
# environments and run_stage it uses. GDS_MERGE (the GDS merge's command)
# comes from tools/tools.mk.

ifndef GDS_MERGE
$(error GDS_MERGE is not set: include tools/tools.mk first)
endif

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_SRAM_LEF := $(dir $(KIT_SRAM))lef/$(notdir $(KIT_SRAM)).lef
KIT_SRAM_GDS := $(dir $(KIT_SRAM))gds/$(notdir $(KIT_SRAM)).gds
KIT_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEF)
KIT_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_SRAM_GDS)
KIT_MAP := $(KIT_PLATFORM)/sg13g2.map

.PHONY: layout layout-partition layout-top
layout: layout-partition layout-top
layout-partition: $(PARTITION_DIR)/final.gds $(HANDOFF_VIEWS)
layout-top: $(TOP_DIR)/final.gds

# partition
$(PARTITION_DIR)/cts.odb: $(call content,flow/partition/cts.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) \
    $(call content,$(PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC)) $(PARTITION_DIR)/stitch.odb
	$(call run_stage,$(PARTITION_ENV),flow/partition/cts.tcl,$(PARTITION_DIR)/logs/cts.log)

$(PARTITION_DIR)/route.odb: $(call content,flow/partition/route.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) \
    $(call content,$(PARTITION_CONSTRAINTS)) $(PARTITION_DIR)/cts.odb
	$(call run_stage,$(PARTITION_ENV),flow/partition/route.tcl,$(PARTITION_DIR)/logs/route.log)

$(PARTITION_DIR)/eco.odb: $(call content,flow/partition/eco.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) \
    $(call content,$(PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC)) $(PARTITION_DIR)/route.odb
	$(call run_stage,$(PARTITION_ENV),flow/partition/eco.tcl,$(PARTITION_DIR)/logs/eco.log)

$(PARTITION_DIR)/final.odb: $(call content,flow/partition/finish.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)) \
    $(call content,$(PARTITION_CONSTRAINTS)) $(PARTITION_DIR)/eco.odb
	$(call run_stage,$(PARTITION_ENV),flow/partition/finish.tcl,$(PARTITION_DIR)/logs/finish.log)

$(PARTITION_DIR)/final.gds: $(call content,flow/gds.py) $(PARTITION_DIR)/final.odb
	$(GDS_MERGE) --def $(PARTITION_DIR)/final.def --top eoc_partition --map $(KIT_MAP) \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --out $@ > $(PARTITION_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(PARTITION_DIR)/logs/gds.log; exit 1; }

# Each view is written in a session of its own.
$(HANDOFF_DIR)/eoc_partition.lef: $(call content,flow/partition/views.tcl) $(PARTITION_DIR)/final.odb
	$(call run_stage,$(PARTITION_ENV) FLOW_VIEW=lef,flow/partition/views.tcl,$(PARTITION_DIR)/logs/views_lef.log)

$(HANDOFF_DIR)/eoc_partition_%.lib: $(call content,flow/partition/views.tcl $(PARTITION_CONSTRAINTS)) $(PARTITION_DIR)/final.odb
	$(call run_stage,$(PARTITION_ENV) FLOW_VIEW=$*,flow/partition/views.tcl,$(PARTITION_DIR)/logs/views_$*.log)

# top
$(TOP_DIR)/cts.odb: $(call content,flow/top/cts.tcl flow/top/crossings.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_CONSTRAINTS) $(TOP_SHIFT_SDC)) \
    $(TOP_DIR)/stitch.odb $(HANDOFF_VIEWS)
	$(call run_stage,$(TOP_ENV),flow/top/cts.tcl,$(TOP_DIR)/logs/cts.log)

$(TOP_DIR)/route.odb: $(call content,flow/top/route.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_CONSTRAINTS)) \
    $(TOP_DIR)/cts.odb
	$(call run_stage,$(TOP_ENV),flow/top/route.tcl,$(TOP_DIR)/logs/route.log)

$(TOP_DIR)/eco.odb: $(call content,flow/top/eco.tcl flow/top/crossings.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_CONSTRAINTS) $(TOP_SHIFT_SDC)) \
    $(TOP_DIR)/route.odb
	$(call run_stage,$(TOP_ENV),flow/top/eco.tcl,$(TOP_DIR)/logs/eco.log)

$(TOP_DIR)/final.odb: $(call content,flow/top/finish.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_CONSTRAINTS)) \
    $(TOP_DIR)/eco.odb
	$(call run_stage,$(TOP_ENV),flow/top/finish.tcl,$(TOP_DIR)/logs/finish.log)

# The partition's own GDS takes the place of its abstract.
$(TOP_DIR)/final.gds: $(call content,flow/gds.py) $(TOP_DIR)/final.odb $(PARTITION_DIR)/final.gds $(HANDOFF_DIR)/eoc_partition.lef
	$(GDS_MERGE) --def $(TOP_DIR)/final.def --top eoc_top --map $(KIT_MAP) \
	  --lef $(KIT_LEFS) $(HANDOFF_DIR)/eoc_partition.lef --gds $(KIT_GDS) $(PARTITION_DIR)/final.gds \
	  --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# pictures of the routed levels
# The documents' pictures come from here, reduced to 16 colours so that they
# stay small: the top with its wiring, the partition with its cells alone.
.PHONY: flow-pictures doc-pictures
flow-pictures: $(PARTITION_DIR)/final.png $(TOP_DIR)/final.png
doc-pictures: doc/images/eoc_top.png doc/images/eoc_partition.png

$(PARTITION_DIR)/final.png: $(call content,flow/picture.tcl) $(PARTITION_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(PARTITION_DIR)/final.def FLOW_PICTURE_WIDTH=700 FLOW_PICTURE_CELLS=1 \
	  FLOW_PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(PARTITION_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/final.png: $(call content,flow/picture.tcl) $(TOP_DIR)/final.odb $(HANDOFF_DIR)/eoc_partition.lef
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(TOP_DIR)/final.def FLOW_PICTURE_LEFS=$(HANDOFF_DIR)/eoc_partition.lef \
	  FLOW_PICTURE_WIDTH=1200 FLOW_PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

doc/images/eoc_top.png: $(TOP_DIR)/final.png
	convert $< -colors 16 PNG8:$@

doc/images/eoc_partition.png: $(PARTITION_DIR)/final.png
	convert $< -colors 16 PNG8:$@
