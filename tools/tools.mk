# Synthesis, layout, simulation and equivalence commands, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

# Slow-corner views for synthesis; the SRAM's comes last
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# RTL lists come from the design descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call design_files,designs/eoc_partition.json)
TOP_RTL := $(call design_files,design.json)

SYNTH = SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl
REFERENCE = $(GATESYN) ref --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB)
EQUIV = $(EQCHECK) --config
PNR = $(LAYPNR) -threads $(THREADS) -no_init -exit
# Procedures that hold the layout tool's own commands, sourced by the flow's
# scripts
export FLOW_HOOKS := $(CURDIR)/tools/hooks
SIM = $(POPPY) sim
VERILATE = $(POPPY) verilate

# Synthesis
PARTITION_SDC = constraints/eoc_partition_func.sdc constraints/eoc_partition_ports.sdc
TOP_SDC = constraints/eoc_top_func.sdc constraints/eoc_top_ports.sdc

build/synth/eoc_partition/synth.v: $(call content,$(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n" \
	  $(SYNTH) eoc_partition $(@D) $(firstword $(PARTITION_SDC)) $(PARTITION_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

build/synth/eoc_top/synth.v: $(call content,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n rst_link_n" SYNTH_BLACKBOXES=eoc_partition \
	  $(SYNTH) eoc_top $(@D) $(firstword $(TOP_SDC)) $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

.PHONY: synth equiv-partition equiv-top
synth: build/synth/eoc_partition/synth.v build/synth/eoc_top/synth.v

# Equivalence of the partition netlist with its RTL. The checker refuses
# inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level down.
PARTITION_EQUIV = build/synth/eoc_partition/equiv

equiv-partition: build/synth/eoc_partition/synth.v
	rm -rf $(PARTITION_EQUIV) && mkdir -p $(PARTITION_EQUIV)/in
	$(REFERENCE) --top eoc_partition -o $(PARTITION_EQUIV)/in/ref.v \
	  --findings $(PARTITION_EQUIV)/in/findings.txt $(PARTITION_RTL)
	cp $< $(PARTITION_EQUIV)/in/synth.v
	cp -r $(<D)/stages $(PARTITION_EQUIV)/in/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  tools/eqcheck/eoc_partition.yaml > $(PARTITION_EQUIV)/job.yaml
	cd $$(realpath $(PARTITION_EQUIV)) && $(EQUIV) job.yaml

# The top is proved with the partitions as boxes, compared at their pins.
TOP_EQUIV = build/synth/eoc_top/equiv

equiv-top: build/synth/eoc_top/synth.v
	rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in
	$(REFERENCE) --top eoc_top --blackbox eoc_partition -o $(TOP_EQUIV)/in/ref.v \
	  --findings $(TOP_EQUIV)/in/findings.txt $(TOP_RTL)
	cp $< $(TOP_EQUIV)/in/synth.v
	cp -r $(<D)/stages $(TOP_EQUIV)/in/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  tools/eqcheck/eoc_top.yaml > $(TOP_EQUIV)/job.yaml
	cd $$(realpath $(TOP_EQUIV)) && $(EQUIV) job.yaml

# Project checks (scripts/checks.mk): at most four threads a run
CHECK_PNR = $(LAYPNR) -threads 4 -no_init -exit
CHECK_SIM = $(POPPY) sim -notimingchecks --threads 4 --build-threads 4 --seed 1 --top {top} -f {files}

# Equivalence of the partition after placement and scan stitching with its
# RTL, in functional mode: scan_en held low and the scan outputs taken off
# both sides. A grade passes its own folders and RTL copy.
PARTITION_DIR ?= build/eoc_partition
PARTITION_NETLIST ?= build/synth/eoc_partition/synth.v
PLACED_EQUIV = $(PARTITION_DIR)/equiv
PLACED_EQUIV_RTL ?= $(PARTITION_RTL)

equiv-partition-placed: $(PARTITION_DIR)/stitch.odb $(PARTITION_NETLIST)
	rm -rf $(PLACED_EQUIV) && mkdir -p $(PLACED_EQUIV)/in
	CHECK_LAYOUT=$(PARTITION_DIR)/stitch.odb CHECK_NETLIST=$(PLACED_EQUIV)/stitched.v \
	  $(LAYPNR) -threads 4 -no_init -exit scripts/write_netlist.tcl > $(PLACED_EQUIV)/write_netlist.log 2>&1
	python3 tools/eqcheck/drop_port.py $(PLACED_EQUIV)/stitched.v eoc_partition scan_out $(PLACED_EQUIV)/in/placed.v
	$(REFERENCE) --top eoc_partition --remove-port scan_out -o $(PLACED_EQUIV)/in/ref.v \
	  --findings $(PLACED_EQUIV)/in/findings.txt $(PLACED_EQUIV_RTL)
	cp -r $(dir $(PARTITION_NETLIST))stages $(PLACED_EQUIV)/in/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  -e 's|in/synth.v|in/placed.v|' tools/eqcheck/eoc_partition.yaml > $(PLACED_EQUIV)/job.yaml
	echo "constants: {scan_en: 0}" >> $(PLACED_EQUIV)/job.yaml
	cd $$(realpath $(PLACED_EQUIV)) && $(EQUIV) job.yaml

# GDS merge, in KLayout's Python
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) flow/gds.py
