# Proposed fixes of the grade's two known losses, tried on copies of the
# grade's sources and never applied to the design. Each copy takes one fix or
# both, is synthesized at the grade's period for its registers and estimate,
# and runs the fault bench and the locked bench. The target reports what
# passes and fails. It fails only when a build or a verdict is missing.
# Included from g140/g140.mk after g140/faults.mk.
G140_FIXES := $(G140)/fixes
G140_FIX_one_merge := g140/fixes/one_merge.patch
G140_FIX_deep_latency := g140/fixes/deep_latency.patch
G140_FIX_both := g140/fixes/one_merge.patch g140/fixes/deep_latency.patch
G140_FIX_TRIALS := one_merge deep_latency both

.PHONY: g140-fix-trial $(addprefix g140-fix-trial-,$(G140_FIX_TRIALS)) $(addprefix g140-fix-faults-,$(G140_FIX_TRIALS))
g140-fix-trial: $(addprefix g140-fix-trial-,$(G140_FIX_TRIALS))
	@for trial in $(G140_FIX_TRIALS); do \
	  echo "fix $$trial:"; \
	  sed 's/^/  /' $(G140_FIXES)/$$trial/summary.txt; \
	done

$(addprefix g140-fix-trial-,$(G140_FIX_TRIALS)): g140-fix-trial-%: $(call content,g140/fixes/one_merge.patch g140/fixes/deep_latency.patch) $(G140_PROBE_SOURCES)
	rm -rf $(G140_FIXES)/$* && mkdir -p $(G140_FIXES)/$*
	python3 eco/copy_sources.py $(G140_FIXES)/$*/src $(G140_PROBE_PATCHES) $(G140_FIX_$*) > /dev/null

	# synthesis of the partition at the grade's period
	mkdir -p $(G140_FIXES)/$*/synth
	SYNTH_RESETS="rst_ro_n rst_bx_n" $(SYNTH) eoc_partition $(G140_FIXES)/$*/synth \
	  $(G140_PARTITION_FUNC_SDC) $(addprefix $(G140_FIXES)/$*/src/,$(PARTITION_RTL)) > $(G140_FIXES)/$*/synth/synth.log 2>&1 \
	  || { tail -20 $(G140_FIXES)/$*/synth/synth.log; exit 1; }

	# fault bench, then the locked bench
	$(MAKE) --no-print-directory g140-fix-faults-$* > $(G140_FIXES)/$*/faults.log 2>&1 || true
	cd $(G140_FIXES)/$*/src && OMP_NUM_THREADS=4 BENCH_DIR=build/tb/verilator tb/run_bench.sh > ../bench.log 2>&1 || true

	# summary
	{ grep -E '^(registers|cells|worst slack)' $(G140_FIXES)/$*/synth/results.txt | tr '\n' ',' | sed 's/,$$/\n/'; \
	  grep -E '^[a-z_]+ at [0-9.]+ ns: ' $(G140_FIXES)/$*/faults.log; \
	  echo "locked bench: $$(grep -c ' s  BENCH PASS$$' $(G140_FIXES)/$*/bench.log) of $$(grep -cE '^[a-z_0-9]+ +[0-9.]+ s  ' $(G140_FIXES)/$*/bench.log) runs pass $$(grep '^failing runs' $(G140_FIXES)/$*/bench.log)"; \
	} > $(G140_FIXES)/$*/summary.txt
	test $$(grep -c ' at .* ns: ' $(G140_FIXES)/$*/summary.txt) -eq $(words $(FAULT_RUNS)) || { echo "fault bench verdicts missing"; tail -20 $(G140_FIXES)/$*/faults.log; exit 1; }
	grep -q '^locked bench: [0-9]* of 12 runs' $(G140_FIXES)/$*/summary.txt || { echo "locked bench verdicts missing"; tail -20 $(G140_FIXES)/$*/bench.log; exit 1; }
	cat $(G140_FIXES)/$*/summary.txt

$(addprefix g140-fix-faults-,$(G140_FIX_TRIALS)): g140-fix-faults-%:
	$(call faults,$(G140_FIXES)/$*)
