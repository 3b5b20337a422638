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
# over the partition's views against flat timing
G140_HANDOFF = HANDOFF=$(G140)/handoff HANDOFF_ECO="speed grade G140 of release 1.1, clk_ro at 140 MHz" \
  HANDOFF_PARTITION_DIR=$(G140)/eoc_partition HANDOFF_TOP_DIR=$(G140)/eoc_top HANDOFF_FLAT=build/checks/g140/flat

.PHONY: g140-handoff
g140-handoff:
	$(G140_MAKE) handoff handoff-abstract $(G140_HANDOFF)


# pictures of the grade's routed levels for the documents
.PHONY: g140-pictures
g140-pictures:
	$(G140_MAKE) $(G140)/eoc_top/final.png $(G140)/eoc_partition/final.png
	convert $(G140)/eoc_top/final.png -colors 16 PNG8:doc/images/eoc_top_g140.png
	convert $(G140)/eoc_partition/final.png -colors 16 PNG8:doc/images/eoc_partition_g140.png
include g140/probes.mk

# Regression benches, run straight in the simulator on a patched copy at its
# own period: release 1.1's copy at 8.474 ns and the grade's at 7.142 ns.
# eoc_regress_tb holds the matcher's release rules and eoc_scan_rate_tb the
# rate of a scan whose buffers share the hit port. Sign-off runs the same
# benches only under coverage and mutants.
REGRESS_BENCHES := eoc_regress_tb eoc_scan_rate_tb
REGRESS_RUNS_eoc_regress_tb := wrap lead phases pairs
REGRESS_RUNS_eoc_scan_rate_tb := shared_port
REGRESS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# $(call regress_bench,COPY,BENCH[,PERIODS]): builds one bench on the copy
# whose description is COPY/design.json, in COPY/regress/BENCH, and runs it
# at each period given, else at the copy's own
define regress_bench
	rm -rf $(1)/regress/$(2) && mkdir -p $(1)/regress/$(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Itests/bench --top-module $(2) -Mdir $(1)/regress/$(2)/obj \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))') \
	  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(1)/src/model/eoc_model.sv $(1)/src/tb/eoc_stimulus.sv \
	  $(1)/src/tb/eoc_matrix_model.sv tests/bench/$(2).sv \
	  $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $(1)/regress/$(2)/build.log 2>&1 \
	  || { tail -30 $(1)/regress/$(2)/build.log; exit 1; }
	periods="$(3)"; \
	[ -n "$$periods" ] || periods=$$(python3 -c 'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=""; \
	for period in $$periods; do \
	  for run in $(REGRESS_RUNS_$(2)); do \
	    log=$(1)/regress/$(2)/$$run.$$period.log; \
	    $(1)/regress/$(2)/obj/V$(2) +test=$$run +period_ns=$$period > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    echo "$(2) $$run at $$period ns: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run@$$period"; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "failing runs of $(2):$$failed"; exit 1; }
endef

# $(call regress,COPY): every regression bench on the copy
define regress
	$(foreach bench,$(REGRESS_BENCHES),$(call regress_bench,$(1),$(bench))
	)
endef

.PHONY: eco1-regress g140-regress g140-regress-run
eco1-regress: $(ECO1)/design.json
	$(call regress,$(ECO1))

g140-regress:
	$(G140_MAKE) g140-regress-run

g140-regress-run: $(G140)/design.json
	$(call regress,$(G140))

# For CI, on the grade's copy already made (make g140-src) and without the
# grade's make, so that it can run beside the grade's layout. The copy's RTL,
# model and bench are release 1.1's, so one build of each bench serves both
# periods, and the two builds can go side by side.
G140_REGRESS_PERIODS := 7.142 8.474

.PHONY: $(addprefix g140-regress-copy-,$(REGRESS_BENCHES))
$(addprefix g140-regress-copy-,$(REGRESS_BENCHES)): g140-regress-copy-%:
	test -f $(G140)/design.json || { echo "no copy in $(G140): make g140-src first"; exit 1; }
	$(call regress_bench,$(G140),$*,$(G140_REGRESS_PERIODS))
include g140/faults.mk
include g140/fixes.mk
