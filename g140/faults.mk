# Failing runs of the grade's two known losses, on release 1.1's copy at
# 8.474 ns and on the grade's at 7.142 ns. These are listed misses and stay
# out of CI, so each target fails while a run fails. Included from
# g140/g140.mk after the regress macro.
FAULT_RUNS := one_merge deep_latency

# $(call faults,COPY): builds the fault bench on the copy whose description
# is COPY/design.json and runs it in COPY/faults
define faults
	rm -rf $(1)/faults && mkdir -p $(1)/faults
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module eoc_fault_tb -Mdir $(1)/faults/obj \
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
