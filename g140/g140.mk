# Speed grade G140: release 1.1's function with clk_ro at 140 MHz, both
# levels implemented afresh. The sources are copied and patched as for
# ECO 1, then the grade's clock patch and its own timing patch go on top.
# Layout reuses the release's stages in a make of its own, with the grade's
# folders, constraints and settings. Included by the Makefile after
# eco/eco.mk.

G140 := build/g140
G140_SRC := $(G140)/src
G140_CLOCK_PATCH := g140/clock.patch
G140_TIMING_PATCH := $(wildcard g140/timing.patch)
G140_PATCHES := $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(ECO1_BENCH_PATCH) $(G140_CLOCK_PATCH) $(G140_TIMING_PATCH)

# patched copy
$(G140)/design.json: $(call content,$(G140_PATCHES) eco/copy_sources.py) \
    $(call content,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.sv) design.json designs/eoc_partition.json tb/run_bench.sh)
	python3 eco/copy_sources.py $(G140_SRC) $(G140_PATCHES)

# The locked bench at the grade's ratio: its runs take clk_ro's period from
# the copy's design description.
.PHONY: g140-bench-run
g140-bench-run: $(G140)/design.json
	cd $(G140_SRC) && BENCH_DIR=build/tb/verilator tb/run_bench.sh

# synthesis at the grade's period
G140_PARTITION_FUNC_SDC := constraints/eoc_partition_g140_func.sdc
G140_TOP_FUNC_SDC := constraints/eoc_top_g140_func.sdc
G140_PARTITION_SDC := $(G140_PARTITION_FUNC_SDC) constraints/eoc_partition_ports.sdc
G140_TOP_SDC := $(G140_TOP_FUNC_SDC) constraints/eoc_top_ports.sdc
G140_PARTITION_RTL = $(addprefix $(G140_SRC)/,$(PARTITION_RTL))
G140_TOP_RTL = $(addprefix $(G140_SRC)/,$(TOP_RTL))
G140_PARTITION_NETLIST := $(G140)/synth/eoc_partition/synth.v
G140_TOP_NETLIST := $(G140)/synth/eoc_top/synth.v

$(sort $(G140_PARTITION_RTL) $(G140_TOP_RTL)): $(G140)/design.json ;

$(G140_PARTITION_NETLIST): $(call content,$(G140_PARTITION_RTL) $(G140_PARTITION_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n" \
	  $(SYNTH) eoc_partition $(@D) $(G140_PARTITION_FUNC_SDC) $(G140_PARTITION_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

$(G140_TOP_NETLIST): $(call content,$(G140_TOP_RTL) $(G140_TOP_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n rst_link_n" SYNTH_BLACKBOXES=eoc_partition \
	  $(SYNTH) eoc_top $(@D) $(G140_TOP_FUNC_SDC) $(G140_TOP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

# Every target of the grade runs in a make of its own, with the grade's
# folders, constraints and settings in place of the release's, and stamps of
# its own, so that it can run beside the release's.
G140_MAKE = $(MAKE) --no-print-directory STAMPS=$(G140)/stamps FLOW_GRADE=g140 \
  PARTITION_DIR=$(G140)/eoc_partition TOP_DIR=$(G140)/eoc_top \
  PARTITION_NETLIST=$(G140_PARTITION_NETLIST) TOP_NETLIST=$(G140_TOP_NETLIST) \
  PARTITION_FUNC_SDC=$(G140_PARTITION_FUNC_SDC) TOP_FUNC_SDC=$(G140_TOP_FUNC_SDC)

.PHONY: g140-src g140-bench g140-synth g140-placed g140-layout g140-partition g140-top
g140-src:
	$(G140_MAKE) $(G140)/design.json

g140-bench:
	$(G140_MAKE) g140-bench-run

g140-synth:
	$(G140_MAKE) $(G140_PARTITION_NETLIST) $(G140_TOP_NETLIST)

g140-placed:
	$(G140_MAKE) $(G140)/eoc_partition/stitch.odb

g140-partition:
	$(G140_MAKE) layout-partition

g140-top: g140-partition
	$(G140_MAKE) layout-top

g140-layout:
	$(G140_MAKE) layout

# The grade's placed and stitched partition against the grade's RTL, as for
# release 1.0
.PHONY: g140-equiv
g140-equiv:
	$(G140_MAKE) equiv-partition-placed PLACED_EQUIV_RTL="$(G140_PARTITION_RTL)"

# The project's own checks on the grade's levels, from their databases and
# their sign-off runs, and the floorplan and pin checks of both placed levels
G140_CHECK_INPUTS = CHECKS=build/checks/g140 RESET_DESIGN=$(G140)/design.json \
  PARTITION_SIGNOFF=build/signoff/eoc_partition_g140 TOP_SIGNOFF=build/signoff/eoc_top_g140

.PHONY: g140-checks
g140-checks:
	$(G140_MAKE) -k checks flow-check $(G140_CHECK_INPUTS)

# Hand-off views of the grade, beside those of release 1.1, and the top timed
# over the partition's views against flat timing. make handoff builds both.
G140_HANDOFF = HANDOFF=$(G140)/handoff HANDOFF_ECO="speed grade G140 of release 1.1, clk_ro at 140 MHz" \
  HANDOFF_PARTITION_DIR=$(G140)/eoc_partition HANDOFF_TOP_DIR=$(G140)/eoc_top HANDOFF_FLAT=build/checks/g140/flat

.PHONY: g140-handoff
g140-handoff:
	$(G140_MAKE) handoff handoff-abstract $(G140_HANDOFF)

ifndef FLOW_GRADE
handoff: g140-handoff
endif

# pictures of the grade's routed levels for the documents
.PHONY: g140-pictures
g140-pictures:
	$(G140_MAKE) $(G140)/eoc_top/final.png $(G140)/eoc_partition/final.png
	convert $(G140)/eoc_top/final.png -colors 16 PNG8:doc/images/eoc_top_g140.png
	convert $(G140)/eoc_partition/final.png -colors 16 PNG8:doc/images/eoc_partition_g140.png
include g140/probes.mk

# Regression bench of the matcher's release rules, run straight in the
# simulator on a patched copy at its own period: release 1.1's copy at
# 8.474 ns and the grade's at 7.142 ns. Sign-off runs the same bench only
# under coverage and mutants.
REGRESS_RUNS := wrap lead phases pairs
REGRESS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# $(call regress,COPY): builds and runs the bench on the copy whose
# description is COPY/design.json, in COPY/regress
define regress
	rm -rf $(1)/regress && mkdir -p $(1)/regress
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module eoc_regress_tb -Mdir $(1)/regress/obj \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))') \
	  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(1)/src/model/eoc_model.sv $(1)/src/tb/eoc_stimulus.sv \
	  $(1)/src/tb/eoc_matrix_model.sv tests/bench/eoc_regress_tb.sv \
	  $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $(1)/regress/build.log 2>&1 \
	  || { tail -30 $(1)/regress/build.log; exit 1; }
	period=$$(python3 -c 'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=""; \
	for run in $(REGRESS_RUNS); do \
	  $(1)/regress/obj/Veoc_regress_tb +test=$$run +period_ns=$$period > $(1)/regress/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(1)/regress/$$run.log | grep -v '^$$' | tail -1); \
	  echo "$$run at $$period ns: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "failing runs:$$failed"; exit 1; }
endef

.PHONY: eco1-regress g140-regress g140-regress-run g140-regress-copy
eco1-regress: $(ECO1)/design.json
	$(call regress,$(ECO1))

g140-regress:
	$(G140_MAKE) g140-regress-run

g140-regress-run: $(G140)/design.json
	$(call regress,$(G140))

# On a copy already made (make g140-src), without the grade's make, so that
# it can run beside the grade's layout
g140-regress-copy:
	test -f $(G140)/design.json || { echo "no copy in $(G140): make g140-src first"; exit 1; }
	$(call regress,$(G140))
include g140/faults.mk
