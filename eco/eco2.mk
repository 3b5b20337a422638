# Functional ECO 2: the matcher's end moment follows its merge's last wait on
# a full buffer. One RTL patch and one bench patch serve both products. Release
# 1.2 is release 1.1's copy with them at 8.474 ns, release 2.1 the grade's
# copy with them at 7.142 ns. Included by the Makefile after g140/g140.mk.

ECO2_RTL_PATCH := eco/eco2_rtl.patch
ECO2_MODEL_PATCH := $(wildcard eco/eco2_model.patch)
ECO2_BENCH_PATCH := $(wildcard eco/eco2_bench.patch)
ECO2_PATCHES := $(ECO2_RTL_PATCH) $(ECO2_MODEL_PATCH) $(ECO2_BENCH_PATCH)
ECO2_SOURCES = $(call content,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.sv) design.json designs/eoc_partition.json tb/run_bench.sh)

# release 1.2: release 1.1's copy with ECO 2
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_COPY_PATCHES := $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(ECO1_BENCH_PATCH) $(ECO2_PATCHES)

$(ECO2)/design.json: $(call content,$(ECO2_COPY_PATCHES) eco/copy_sources.py) $(ECO2_SOURCES)
	python3 eco/copy_sources.py $(ECO2_SRC) $(ECO2_COPY_PATCHES)

# release 2.1: the grade's copy with ECO 2
G140_ECO2 := build/g140_eco2
G140_ECO2_SRC := $(G140_ECO2)/src
G140_ECO2_COPY_PATCHES := $(G140_PATCHES) $(ECO2_PATCHES)

$(G140_ECO2)/design.json: $(call content,$(G140_ECO2_COPY_PATCHES) eco/copy_sources.py) $(ECO2_SOURCES)
	python3 eco/copy_sources.py $(G140_ECO2_SRC) $(G140_ECO2_COPY_PATCHES)

.PHONY: eco2-src eco2-bench g140-eco2-bench
eco2-src: $(ECO2)/design.json $(G140_ECO2)/design.json

# the locked bench with ECO 2's bench patch, at each product's ratio
eco2-bench: $(ECO2)/design.json
	cd $(ECO2_SRC) && BENCH_DIR=build/tb/verilator tb/run_bench.sh

g140-eco2-bench: $(G140_ECO2)/design.json
	cd $(G140_ECO2_SRC) && BENCH_DIR=build/tb/verilator tb/run_bench.sh

# the regression and scan-rate benches at each product's period
.PHONY: eco2-regress g140-eco2-regress
eco2-regress: $(ECO2)/design.json
	$(call regress,$(ECO2))

g140-eco2-regress: $(G140_ECO2)/design.json
	$(call regress,$(G140_ECO2))

# The grade's probes on the ECO 2 RTL, at both periods (the RTL of releases
# 1.2 and 2.1 is the same): onset of a full buffer and truncation, trail of a
# hit behind its stamp, trigger train and scan cost. The probes patch the
# locked bench, so the copies take ECO 1's bench without ECO 2's, and the
# scan cost the 1.0 bench, as for the grade.
ECO2_PROBE_MAKE = $(MAKE) --no-print-directory G140_PROBES=$(ECO2)/probes \
  G140_PROBE_PATCHES="$(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(ECO1_BENCH_PATCH) $(G140_CLOCK_PATCH) $(ECO2_RTL_PATCH) $(ECO2_MODEL_PATCH)" \
  G140_SCAN_PATCHES="eco/scan_cost.patch $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(G140_CLOCK_PATCH) $(ECO2_RTL_PATCH) $(ECO2_MODEL_PATCH) g140/probes/scan_end.patch"

.PHONY: eco2-probes
eco2-probes:
	$(ECO2_PROBE_MAKE) g140-probes

# The scan of late_quiet's filled_window load, whose margin to the age limit
# the bench patch states: the locked bench with a probe bound to each
# partition's matcher, at both periods
ECO2_WINDOW_PROBE := $(ECO2)/probes/filled_window

.PHONY: eco2-window-probe
eco2-window-probe: $(ECO2)/design.json $(call content,eco/probes/eoc_scan_probe.sv)
	rm -rf $(ECO2_WINDOW_PROBE) && mkdir -p $(ECO2_WINDOW_PROBE)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module eoc_tb -Mdir $(ECO2_WINDOW_PROBE)/obj \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))') \
	  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(ECO2_SRC)/model/eoc_model.sv $(ECO2_SRC)/tb/eoc_stimulus.sv \
	  $(ECO2_SRC)/tb/eoc_matrix_model.sv $(ECO2_SRC)/tb/eoc_tb.sv eco/probes/eoc_scan_probe.sv \
	  $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $(ECO2_WINDOW_PROBE)/build.log 2>&1 \
	  || { tail -30 $(ECO2_WINDOW_PROBE)/build.log; exit 1; }
	for period in 8.474 7.142; do \
	  log=$(ECO2_WINDOW_PROBE)/late_quiet_$$period.log; \
	  $(ECO2_WINDOW_PROBE)/obj/Veoc_tb +test=late_quiet +seed=11 +period_ns=$$period > $$log 2>&1; \
	  echo "late_quiet at $$period ns: $$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)"; \
	  grep 'SCAN_PROBE .*LATENCY 150 .*truncated 0' $$log | sed 's/^SCAN_PROBE eoc_tb.dut.u_partition_\([0-3]\)[^ ]* /  partition \1 /' \
	    || { echo "no untruncated scan at LATENCY 150 in $$log"; exit 1; }; \
	done

include eco/eco2_faults.mk
