# Completeness runs of ECO 2 on releases 1.1, 2.0, 1.2 and 2.1
#
# eoc_eco2_tb runs each load at the clk_ro period of the copy that it is built
# on. The runs fail on releases 1.1 and 2.0 (eco2-faults-before, kept out of
# CI) and must pass on releases 1.2 and 2.1 (eco2-faults). Included from
# eco/eco2.mk, after the copies' rules.
ECO2_FAULT_RUNS := one_merge deep_latency one_merge_small one_merge_latency deep_latency_small \
  c1_lone_after_fill derandomizer_wait fill_band reset_ro_traffic long_fill full_hold overlap_wrap
ECO2_RANDOM_SEEDS := $(shell seq 1 40)
ECO2_FAULT_JOBS := 4

# $(call eco2_faults,COPY[,FOLDER]): builds the bench on the copy whose
# description is COPY/design.json, in COPY/FOLDER (eco2_faults unless given),
# and runs every run there at the copy's period, four at a time. A log
# without a verdict counts as a failure.
define eco2_faults
	rm -rf $(1)/$(or $(2),eco2_faults) && mkdir -p $(1)/$(or $(2),eco2_faults)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Itests/bench --top-module eoc_eco2_tb -Mdir $(1)/$(or $(2),eco2_faults)/obj \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))') \
	  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(1)/src/model/eoc_model.sv $(1)/src/tb/eoc_stimulus.sv \
	  $(1)/src/tb/eoc_matrix_model.sv tests/bench/eoc_eco2_tb.sv \
	  $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $(1)/$(or $(2),eco2_faults)/build.log 2>&1 \
	  || { tail -30 $(1)/$(or $(2),eco2_faults)/build.log; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])'); \
	folder=$(1)/$(or $(2),eco2_faults); \
	{ for run in $(ECO2_FAULT_RUNS); do echo "$$folder/obj/Veoc_eco2_tb $$run 3 $$period $$folder/$$run.log"; done; \
	  for seed in $(ECO2_RANDOM_SEEDS); do \
	    echo "$$folder/obj/Veoc_eco2_tb random_completeness $$seed $$period $$folder/random_completeness.$$seed.log"; \
	  done; } \
	  | xargs -P $(ECO2_FAULT_JOBS) -L 1 sh -c '"$$0" +test=$$1 +seed=$$2 +period_ns=$$3 > "$$4" 2>&1' || true; \
	echo "$(words $(ECO2_FAULT_RUNS)) runs and $(words $(ECO2_RANDOM_SEEDS)) random seeds in $$folder"; \
	failed=""; \
	for run in $(ECO2_FAULT_RUNS); do \
	  log=$$folder/$$run.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  echo "$$run at $$period ns: $$last"; \
	  grep -h '^RESULT' $$log | sed 's/^RESULT [a-z_0-9]* at [0-9.]* ns: /  /' || echo "  no result line"; \
	  grep -h '^SUMMARY' $$log | grep -v 'failures 0$$' | sed 's/^SUMMARY /  failed: /'; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	seeds_failed=""; unsent=0; owed=0; truncated=0; framed=0; \
	for seed in $(ECO2_RANDOM_SEEDS); do \
	  log=$$folder/random_completeness.$$seed.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  result=$$(grep -h '^RESULT' $$log); \
	  if [ -n "$$result" ]; then \
	    set -- $$(echo "$$result" | sed 's/.*: \([0-9]*\) triggers framed, \([0-9]*\) truncated.*; \([0-9]*\) owed hits unsent of \([0-9]*\),.*/\1 \2 \3 \4/'); \
	    framed=$$((framed + $$1)); truncated=$$((truncated + $$2)); unsent=$$((unsent + $$3)); owed=$$((owed + $$4)); \
	  fi; \
	  if [ "$$last" != "BENCH PASS" ]; then \
	    seeds_failed="$$seeds_failed $$seed"; \
	    echo "random_completeness seed $$seed at $$period ns: $$last"; \
	    grep -h '^settings\|^RESULT\|^ERROR' $$log | head -4 | sed 's/^/  /'; \
	    grep -h '^SUMMARY' $$log | grep -v 'failures 0$$' | sed 's/^SUMMARY /  failed: /'; \
	  fi; \
	done; \
	echo "random_completeness at $$period ns: $$(echo $$seeds_failed | wc -w) of $(words $(ECO2_RANDOM_SEEDS)) seeds fail, $$unsent owed hits unsent of $$owed, $$truncated of $$framed triggers truncated"; \
	[ -z "$$seeds_failed" ] || failed="$$failed random_completeness"; \
	[ -z "$$failed" ] || { echo "failing runs at $$period ns:$$failed"; exit 1; }
endef

# Releases 1.1 and 2.0, which lose owed hits; expected to fail. Both copies
# run even when the first fails.
.PHONY: eco2-faults-before eco2-faults-before-eco1 eco2-faults-before-g140 eco2-faults-before-g140-run
eco2-faults-before:
	$(MAKE) --no-print-directory -k eco2-faults-before-eco1 eco2-faults-before-g140

eco2-faults-before-eco1: $(ECO1)/design.json
	$(call eco2_faults,$(ECO1))

eco2-faults-before-g140:
	$(G140_MAKE) eco2-faults-before-g140-run

eco2-faults-before-g140-run: $(G140)/design.json
	$(call eco2_faults,$(G140))

# Releases 1.2 and 2.1; every run must pass.
.PHONY: eco2-faults eco2-faults-eco2 eco2-faults-g140-eco2
eco2-faults:
	$(MAKE) --no-print-directory -k -j2 eco2-faults-eco2 eco2-faults-g140-eco2

eco2-faults-eco2: $(ECO2)/design.json
	$(call eco2_faults,$(ECO2))

eco2-faults-g140-eco2: $(G140_ECO2)/design.json
	$(call eco2_faults,$(G140_ECO2))

# Review rows J2 and J3: WINDOW or LATENCY changed between two triggers while
# the first one's words are still buffered. Releases 1.2 and 2.1 fail these
# runs (signoff/pending), so they stay out of eco2-faults and CI.
ECO2_SETTINGS_RUNS := window_grow window_shrink latency_grow

.PHONY: eco2-settings-faults eco2-settings-faults-eco2 eco2-settings-faults-g140-eco2
eco2-settings-faults:
	$(MAKE) --no-print-directory -k -j2 eco2-settings-faults-eco2 eco2-settings-faults-g140-eco2

eco2-settings-faults-eco2 eco2-settings-faults-g140-eco2: ECO2_FAULT_RUNS := $(ECO2_SETTINGS_RUNS)
eco2-settings-faults-eco2 eco2-settings-faults-g140-eco2: ECO2_RANDOM_SEEDS :=

eco2-settings-faults-eco2: $(ECO2)/design.json
	$(call eco2_faults,$(ECO2),eco2_settings)

eco2-settings-faults-g140-eco2: $(G140_ECO2)/design.json
	$(call eco2_faults,$(G140_ECO2),eco2_settings)

# The lone trigger after a fill at the design's ports alone, in the fault
# bench, which sign-off could run: at 7.142 ns it must send every hit
# captured in its window. It catches mutant survivor 93 (runs/eco2.rst).
.PHONY: eco2-fill-ports eco2-fill-ports-eco2 eco2-fill-ports-g140-eco2
eco2-fill-ports:
	$(MAKE) --no-print-directory -k -j2 eco2-fill-ports-eco2 eco2-fill-ports-g140-eco2

eco2-fill-ports-eco2 eco2-fill-ports-g140-eco2: FAULT_RUNS := lone_after_fill

eco2-fill-ports-eco2: $(ECO2)/design.json
	$(call faults,$(ECO2))

eco2-fill-ports-g140-eco2: $(G140_ECO2)/design.json
	$(call faults,$(G140_ECO2))
