# Failing runs of the grade's two known losses, on release 1.1's copy at
# 8.474 ns and on the grade's at 7.142 ns. These are listed misses and stay
# out of CI, so each target fails while a run fails. Included from
# g140/g140.mk after the regress macro.
FAULT_RUNS := one_merge deep_latency one_merge_small one_merge_latency deep_latency_small

# $(call faults,COPY): builds the fault bench on the copy whose description
# is COPY/design.json and runs it in COPY/faults
define faults
	rm -rf $(1)/faults && mkdir -p $(1)/faults
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Itests/bench --top-module eoc_fault_tb -Mdir $(1)/faults/obj \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))') \
	  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(1)/src/model/eoc_model.sv $(1)/src/tb/eoc_stimulus.sv \
	  $(1)/src/tb/eoc_matrix_model.sv tests/bench/eoc_fault_tb.sv \
	  $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $(1)/faults/build.log 2>&1 \
	  || { tail -30 $(1)/faults/build.log; exit 1; }
	period=$$(python3 -c 'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=""; \
	for run in $(FAULT_RUNS); do \
	  $(1)/faults/obj/Veoc_fault_tb +test=$$run +period_ns=$$period > $(1)/faults/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(1)/faults/$$run.log | grep -v '^$$' | tail -1); \
	  echo "$$run at $$period ns: $$last"; \
	  grep -E "^$$run: |^SUMMARY (exact_set|lone_trigger|key_lookup)" $(1)/faults/$$run.log; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "failing runs:$$failed"; exit 1; }
endef

.PHONY: eco1-faults g140-faults g140-faults-run
eco1-faults: $(ECO1)/design.json
	$(call faults,$(ECO1))

g140-faults:
	$(G140_MAKE) g140-faults-run

g140-faults-run: $(G140)/design.json
	$(call faults,$(G140))

# Traces of the two losses at the grade's ratio: the fault bench with a trace
# patch follows one lost hit through partition 0's buffers and matcher.
# They read the design's own signals, so they are probes and not tests.
G140_TRACES := $(G140)/probes/loss_trace
G140_TRACE_ARGS_one_merge := +test=one_merge +trace_from=370 +trace_to=680 +trace_stamp=219 +trace_column=0
G140_TRACE_ARGS_deep_latency := +test=deep_latency +trace_from=760 +trace_to=990 +trace_stamp=254 +trace_column=4

.PHONY: g140-loss-trace
g140-loss-trace: $(call content,g140/probes/trace_one_merge.patch g140/probes/trace_deep_latency.patch tests/bench/eoc_fault_tb.sv)
	test -f $(G140)/design.json || { echo "no copy in $(G140): make g140-src first"; exit 1; }
	rm -rf $(G140_TRACES) && mkdir -p $(G140_TRACES)
	for loss in one_merge deep_latency; do \
	  mkdir -p $(G140_TRACES)/$$loss/tests/bench && cp tests/bench/eoc_fault_tb.sv $(G140_TRACES)/$$loss/tests/bench/ && \
	  (cd $(G140_TRACES)/$$loss && patch -s -p1 < $(CURDIR)/g140/probes/trace_$$loss.patch) && \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Itests/bench --top-module eoc_fault_tb -Mdir $(G140_TRACES)/$$loss/obj \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(G140)/design.json"))["files"]))') \
	    tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(G140)/src/model/eoc_model.sv $(G140)/src/tb/eoc_stimulus.sv \
	    $(G140)/src/tb/eoc_matrix_model.sv $(G140_TRACES)/$$loss/tests/bench/eoc_fault_tb.sv \
	    $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $(G140_TRACES)/$$loss/build.log 2>&1 \
	    || { tail -30 $(G140_TRACES)/$$loss/build.log; exit 1; }; \
	done
	$(G140_TRACES)/one_merge/obj/Veoc_fault_tb $(G140_TRACE_ARGS_one_merge) +period_ns=7.142 > $(G140_TRACES)/one_merge.log 2>&1 || true
	$(G140_TRACES)/deep_latency/obj/Veoc_fault_tb $(G140_TRACE_ARGS_deep_latency) +period_ns=7.142 > $(G140_TRACES)/deep_latency.log 2>&1 || true
	for loss in one_merge deep_latency; do \
	  test $$(grep -c '^TRACE' $(G140_TRACES)/$$loss.log) -gt 0 || { echo "no trace lines for $$loss"; exit 1; }; \
	  echo "$$loss: $$(grep -c '^TRACE' $(G140_TRACES)/$$loss.log) trace lines in $(G140_TRACES)/$$loss.log, $$(grep -E "^$$loss: " $(G140_TRACES)/$$loss.log)"; \
	done
