# Functional ECO 1 on release 1.0: a patched copy of the sources, its
# synthesis, and the ECO stage on each routed 1.0 database that it changes.
# The 1.0 sources stay as they are; the patches apply to a copy in build/.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_MODEL_PATCH := eco/eco1_model.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch

# patched copy
# build/eco1/design.json and build/eco1/designs/ name the copy's files from
# the project's root, for sign-off.
$(ECO1)/design.json: $(call content,$(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(ECO1_BENCH_PATCH) eco/copy_sources.py) \
    $(call content,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.sv) design.json designs/eoc_partition.json tb/run_bench.sh)
	python3 eco/copy_sources.py $(ECO1_SRC) $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(ECO1_BENCH_PATCH)

# The bench patch alone on the 1.0 RTL and model: the runs that must fail
# before the fix. The model's patch follows the RTL's reset value.
$(ECO1)/before/design.json: $(call content,$(ECO1_BENCH_PATCH) eco/copy_sources.py) \
    $(call content,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.sv) design.json designs/eoc_partition.json tb/run_bench.sh)
	python3 eco/copy_sources.py $(ECO1)/before/src $(ECO1_BENCH_PATCH)

.PHONY: eco1-src eco1-bench eco1-bench-before
eco1-src: $(ECO1)/design.json

eco1-bench: $(ECO1)/design.json
	cd $(ECO1_SRC) && BENCH_DIR=build/tb/verilator tb/run_bench.sh

# Shows the new runs failing on the 1.0 RTL; the target fails if they pass.
eco1-bench-before: $(ECO1)/before/design.json
	cd $(ECO1)/before/src && if BENCH_DIR=build/tb/verilator tb/run_bench.sh > bench.log 2>&1; then \
	  echo "every run passes on the 1.0 RTL"; exit 1; else grep -E "^run |FAIL|^FIGURE" bench.log; fi

# Synthesis of the patched copy, with the same script and constraints
ECO1_PARTITION_RTL = $(addprefix $(ECO1_SRC)/,$(PARTITION_RTL))
ECO1_TOP_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_PARTITION_NETLIST := $(ECO1)/synth/eoc_partition/synth.v
ECO1_TOP_NETLIST := $(ECO1)/synth/eoc_top/synth.v

# Files of the copy come from the copy step; their stamps follow their content.
$(sort $(ECO1_PARTITION_RTL) $(ECO1_TOP_RTL)): $(ECO1)/design.json ;

$(ECO1_PARTITION_NETLIST): $(call content,$(ECO1_PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n" \
	  $(SYNTH) eoc_partition $(@D) $(firstword $(PARTITION_SDC)) $(ECO1_PARTITION_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

$(ECO1_TOP_NETLIST): $(call content,$(ECO1_TOP_RTL) $(TOP_SDC) tools/synth.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RESETS="rst_ro_n rst_bx_n rst_link_n" SYNTH_BLACKBOXES=eoc_partition \
	  $(SYNTH) eoc_top $(@D) $(firstword $(TOP_SDC)) $(ECO1_TOP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h FLOW-040 $(@D)/synth.log

.PHONY: eco1-synth
eco1-synth: $(ECO1_PARTITION_NETLIST) $(ECO1_TOP_NETLIST)

# Scan cost of a saturated partition, measured on copies of the 1.0 RTL and of
# the patched RTL with a run that reads the matcher's own signals
.PHONY: eco1-scan-cost
eco1-scan-cost: $(call content,eco/scan_cost.patch $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) eco/copy_sources.py)
	python3 eco/copy_sources.py $(ECO1)/scan_cost/before/src eco/scan_cost.patch > /dev/null
	python3 eco/copy_sources.py $(ECO1)/scan_cost/after/src eco/scan_cost.patch $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) > /dev/null
	for version in before after; do \
	  (cd $(ECO1)/scan_cost/$$version/src && BENCH_DIR=build/tb/verilator tb/run_bench.sh > ../bench.log 2>&1); \
	  echo "$$version:"; grep -h '^SCAN' $(ECO1)/scan_cost/$$version/src/build/tb/verilator/scan_*.log \
	    || { echo "no scan figures for $$version"; exit 1; }; \
	done

# The project's own checks on the ECO'd levels, from their databases and
# their sign-off runs
ECO1_CHECK_INPUTS = CHECKS=build/checks/eco1 RESET_DESIGN=$(ECO1)/design.json \
  PARTITION_LAYOUT=$(ECO1)/eoc_partition/final.odb TOP_LAYOUT=$(ECO1)/eoc_top/final.odb \
  PARTITION_FINAL_NETLIST=$(ECO1)/eoc_partition/final.v TOP_FINAL_NETLIST=$(ECO1)/eoc_top/final.v \
  PARTITION_CHAINS=$(ECO1)/eoc_partition/reports/scan_chains.tsv TOP_CHAINS=$(ECO1)/eoc_top/reports/scan_chains.tsv \
  PARTITION_SIGNOFF=build/signoff/eoc_partition_eco1 TOP_SIGNOFF=build/signoff/eoc_top_eco1

.PHONY: eco1-checks
eco1-checks: $(ECO1)/design.json
	$(MAKE) -k checks $(ECO1_CHECK_INPUTS)

# ECO stages on the routed 1.0 databases
include flow/eco/eco_flow.mk
