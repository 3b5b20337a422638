# Probes of the grade's function: copies of the grade's sources with a probe
# patch on top, run at 7.142 ns and at 8.474 ns. They read the design's own
# signals, so they are measurements beside the locked bench, not part of it.
# Included from g140/g140.mk, after eco/eco.mk.

G140_PROBES ?= build/g140/probes
G140_PROBE_PATCHES = $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(ECO1_BENCH_PATCH) g140/clock.patch
G140_PROBE_SOURCES = $(call content,$(G140_PROBE_PATCHES) eco/copy_sources.py) \
  $(call content,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.sv) design.json designs/eoc_partition.json tb/run_bench.sh)
G140_PROBE_PERIODS := 7.142 8.474

# The bench script builds with one job per core, and nproc follows
# OMP_NUM_THREADS, so this keeps a probe build to four jobs.
G140_PROBE_BUILD = OMP_NUM_THREADS=4 BENCH_DIR=build/tb/verilator tb/run_bench.sh

# saturated at the grade's ratio
# The key trace follows hit 12750bba of seed 3 through the buffer and the
# matcher, and counts at both periods the stamps that recur in one region and
# the lookups at which captured hits share a key. The target's verdict is
# that of the counts, not of the bench.
.PHONY: g140-key-trace
g140-key-trace: $(call content,g140/probes/key_trace.patch) $(G140_PROBE_SOURCES)
	python3 eco/copy_sources.py $(G140_PROBES)/key_trace/src $(G140_PROBE_PATCHES) g140/probes/key_trace.patch > /dev/null
	cd $(G140_PROBES)/key_trace/src && { $(G140_PROBE_BUILD) saturated > ../build.log 2>&1 || true; }
	test -x $(G140_PROBES)/key_trace/src/build/tb/verilator/obj/Veoc_tb || { tail -20 $(G140_PROBES)/key_trace/build.log; exit 1; }
	cd $(G140_PROBES)/key_trace/src && for period in $(G140_PROBE_PERIODS); do \
	  build/tb/verilator/obj/Veoc_tb +test=saturated +seed=3 +trace_key=2750bba +period_ns=$$period > ../trace_$$period.log 2>&1; \
	  echo "period $$period ns:"; \
	  grep -E '^(TRACE|ERROR)|^BENCH' ../trace_$$period.log; \
	  grep -q '^TRACE captured hits' ../trace_$$period.log || { echo "no recurrence count at $$period ns"; exit 1; }; \
	done
	cd $(G140_PROBES)/key_trace/src && for period in $(G140_PROBE_PERIODS); do \
	  failed=0; collided=0; \
	  for seed in $$(seq 1 30); do \
	    build/tb/verilator/obj/Veoc_tb +test=saturated +seed=$$seed +period_ns=$$period > ../seed.log 2>&1; \
	    grep -q '^TRACE key collisions' ../seed.log || { echo "seed $$seed at $$period ns printed no count"; exit 1; }; \
	    grep -q '^BENCH PASS' ../seed.log || failed=$$((failed + 1)); \
	    grep -q 'lookup: 0$$' ../seed.log || collided=$$((collided + 1)); \
	  done; \
	  echo "saturated, seeds 1 to 30 at $$period ns: $$failed fail, $$collided with a key collision at the lookup"; \
	done

# The locked bench over more seeds: every run at 8.474 ns, and saturated at
# the grade's ratio with seeds 1 to 30. Until the model took its lookup by
# window (runs/g140_function.rst), equal keys failed saturated at 7.142 ns.
.PHONY: g140-seeds
g140-seeds: $(G140_PROBE_SOURCES)
	python3 eco/copy_sources.py $(G140_PROBES)/seeds/src $(G140_PROBE_PATCHES) > /dev/null
	cd $(G140_PROBES)/seeds/src && $(G140_PROBE_BUILD)
	cd $(G140_PROBES)/seeds/src && sed -n '/^runs="/,/"$$/p' tb/run_bench.sh | sed 's/^runs="//; s/"$$//' > ../runs.txt
	cd $(G140_PROBES)/seeds/src && failed=""; while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+test=//; s/ .*//'); \
	  build/tb/verilator/obj/Veoc_tb $$args +period_ns=8.474 > ../$$name.8.474.log 2>&1; \
	  grep -q '^BENCH PASS' ../$$name.8.474.log || failed="$$failed $$name"; \
	done < ../runs.txt; \
	test -s ../runs.txt || { echo "no runs found in tb/run_bench.sh"; exit 1; }; \
	if [ -n "$$failed" ]; then echo "failing at 8.474 ns:$$failed"; exit 1; fi; \
	echo "every run passes at 8.474 ns"
	cd $(G140_PROBES)/seeds/src && failed=""; for seed in $$(seq 1 30); do \
	  build/tb/verilator/obj/Veoc_tb +test=saturated +seed=$$seed +period_ns=7.142 > ../seed.log 2>&1; \
	  grep -q '^BENCH PASS' ../seed.log || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "saturated fails at 7.142 ns with seeds$$failed"; exit 1; fi; \
	echo "saturated passes at 7.142 ns with seeds 1 to 30"

# Figures of the probes below, read from their logs. The script fails when a
# log, a figure line or a run's verdict is missing.
G140_PROBE_SUMMARY = python3 g140/probes/summarize.py $(G140_PROBES)

G140_PROBE_RUN = build/tb/verilator/obj/Veoc_tb +seed=3

# G2: every double column of partition 0 saturated, 16 trigger phases at each
# LATENCY. AGE_LIMIT follows as min(87, 187 - LATENCY), which keeps
# LATENCY + AGE_LIMIT - WINDOW - SETTLE at 123 or less. Merge 0 alone
# saturated at the reset settings is run as well.
G140_ONSET_LATENCIES := 100 $(shell seq 105 143)

.PHONY: g140-onset
g140-onset: $(call content,g140/probes/onset.patch g140/probes/summarize.py) $(G140_PROBE_SOURCES)
	python3 eco/copy_sources.py $(G140_PROBES)/onset/src $(G140_PROBE_PATCHES) g140/probes/onset.patch > /dev/null
	cd $(G140_PROBES)/onset/src && $(G140_PROBE_BUILD) onset > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }
	cd $(G140_PROBES)/onset/src && for period in $(G140_PROBE_PERIODS); do \
	  for latency in $(G140_ONSET_LATENCIES); do echo "$$period $$latency 16"; done; \
	  echo "$$period 100 8"; \
	done | while read -r period latency columns; do \
	  $(G140_PROBE_RUN) +test=onset +latency=$$latency +columns=$$columns +period_ns=$$period \
	    > ../onset_$${period}_$${latency}_$$columns.log 2>&1; \
	done
	$(G140_PROBE_SUMMARY) onset --latencies $(G140_ONSET_LATENCIES)

# G3: every double column of every partition saturated at the reset settings,
# with no trigger during the load and with two
.PHONY: g140-trail
g140-trail: $(call content,g140/probes/trail.patch g140/probes/summarize.py) $(G140_PROBE_SOURCES)
	python3 eco/copy_sources.py $(G140_PROBES)/trail/src $(G140_PROBE_PATCHES) g140/probes/trail.patch > /dev/null
	cd $(G140_PROBES)/trail/src && $(G140_PROBE_BUILD) trail > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }
	cd $(G140_PROBES)/trail/src && for period in $(G140_PROBE_PERIODS); do \
	  for count in 0 2; do \
	    $(G140_PROBE_RUN) +test=trail +triggers=$$count +period_ns=$$period > ../trail_$${period}_$$count.log 2>&1; \
	  done; \
	done
	$(G140_PROBE_SUMMARY) trail

# G4: every buffer of every partition written at the full rate, 24 triggers
# 88 crossings apart, the link draining at its own rate
.PHONY: g140-train
g140-train: $(call content,g140/probes/train.patch g140/probes/summarize.py) $(G140_PROBE_SOURCES)
	python3 eco/copy_sources.py $(G140_PROBES)/train/src $(G140_PROBE_PATCHES) g140/probes/train.patch > /dev/null
	cd $(G140_PROBES)/train/src && $(G140_PROBE_BUILD) train > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }
	cd $(G140_PROBES)/train/src && for period in $(G140_PROBE_PERIODS); do \
	  $(G140_PROBE_RUN) +test=train +triggers=24 +spacing=88 +period_ns=$$period > ../train_$$period.log 2>&1; \
	done
	$(G140_PROBE_SUMMARY) train

# Scan cost of ECO 1 at the grade's ratio. The scan-cost run applies to the
# 1.0 bench, so the copy takes ECO 1's RTL and model patches without its
# bench patch, as eco1-scan-cost does.
G140_SCAN_PATCHES = eco/scan_cost.patch $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) g140/clock.patch \
  g140/probes/scan_end.patch

.PHONY: g140-scan-cost
g140-scan-cost: $(call content,$(G140_SCAN_PATCHES) g140/probes/summarize.py) $(G140_PROBE_SOURCES)
	python3 eco/copy_sources.py $(G140_PROBES)/scan_cost/src $(G140_SCAN_PATCHES) > /dev/null
	cd $(G140_PROBES)/scan_cost/src && $(G140_PROBE_BUILD) none > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }
	cd $(G140_PROBES)/scan_cost/src && for period in $(G140_PROBE_PERIODS); do \
	  for run in scan_one scan_both; do \
	    $(G140_PROBE_RUN) +test=$$run +period_ns=$$period > ../$${run}_$$period.log 2>&1; \
	  done; \
	done
	$(G140_PROBE_SUMMARY) scan_cost

.PHONY: g140-probes
g140-probes: g140-onset g140-trail g140-train g140-scan-cost
	$(G140_PROBE_SUMMARY) onset trail train scan_cost --latencies $(G140_ONSET_LATENCIES)
