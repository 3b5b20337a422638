# Trigger matching at the ports: where each hit goes and what the end words
# count, in tests/bench/eoc_match_tb.sv at staging depths 2 and 3. The runs
# fail on releases 1.2 and 2.1 (eco3-match-before), except
# k1_latency_restore, whose fault came with ECO 3's first restore, and
# overlap_after_quiet, which passes there because the queue's lap notes that
# it checks came with ECO 3's ended-window mend. All must pass on releases
# 1.3 and 2.2 (eco3-match, in CI). Included from eco/eco3.mk.
MATCH_RUNS := alias_backlog alias_burst alias_unmask alias_reset k2_window_lower \
  window_raise window_lower lost_overlap k1_latency_restore overlap_after_quiet
MATCH_DEPTHS := 2 3
MATCH_JOBS := 2

# $(call eco3_match,COPY): for each depth, copies COPY/src to
# COPY/match/depthD with STAGING_DEPTH set to D, builds the bench there and
# runs every test at the period in COPY/design.json. One verdict line per
# test and depth; a log without a verdict counts as a failure.
define eco3_match
	@test -n "$(1)" -a -f "$(1)/design.json" || { echo "no copy with a design.json in '$(1)'"; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=""; \
	for depth in $(MATCH_DEPTHS); do \
	  folder=$(1)/match/depth$$depth; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(1)/src $$folder/src; \
	  sed -i "s/localparam int STAGING_DEPTH = [0-9]*;/localparam int STAGING_DEPTH = $$depth;/" $$folder/src/rtl/eoc_pkg.sv; \
	  grep -q "localparam int STAGING_DEPTH = $$depth;" $$folder/src/rtl/eoc_pkg.sv \
	    || { echo "STAGING_DEPTH could not be set to $$depth in $$folder"; exit 1; }; \
	  files=$$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(1)/design.json $(1)/src/ $$folder/src/); \
	  start=$$(date +%s); \
	  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -Itests/bench --top-module eoc_match_tb -Mdir $$folder/obj \
	      $$files tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $$folder/src/model/eoc_model.sv $$folder/src/tb/eoc_stimulus.sv \
	      tests/bench/eoc_match_tb.sv $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $$folder/build.log 2>&1; then \
	    tail -30 $$folder/build.log; failed="$$failed build-depth$$depth"; continue; \
	  fi; \
	  built=$$(date +%s); \
	  for run in $(MATCH_RUNS); do echo "$$folder/obj/Veoc_match_tb $$run $$period $$folder/$$run.log"; done \
	    | xargs -P $(MATCH_JOBS) -L 1 sh -c '"$$0" +test=$$1 +period_ns=$$2 > "$$3" 2>&1' || true; \
	  echo "depth $$depth at $$period ns: built in $$((built - start)) s, ran in $$(($$(date +%s) - built)) s"; \
	  for run in $(MATCH_RUNS); do \
	    log=$$folder/$$run.log; \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    echo "$$run at depth $$depth, $$period ns: $${last:-no verdict}"; \
	    grep -h '^SUMMARY' $$log | grep -v 'failures 0$$' | sed 's/^SUMMARY /  failed: /'; \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run-depth$$depth"; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "failing runs at $$period ns:$$failed"; exit 1; }
endef

# Releases 1.2 and 2.1; every test but k1_latency_restore and
# overlap_after_quiet fails at least where its fault shows.
# Both copies run even when the first fails.
.PHONY: eco3-match-before eco3-match-before-eco2 eco3-match-before-g140-eco2
eco3-match-before:
	$(MAKE) --no-print-directory -k eco3-match-before-eco2 eco3-match-before-g140-eco2

eco3-match-before-eco2: $(ECO2)/design.json
	$(call eco3_match,$(ECO2))

eco3-match-before-g140-eco2: $(G140_ECO2)/design.json
	$(call eco3_match,$(G140_ECO2))

# Releases 1.3 and 2.2: every run must pass.
.PHONY: eco3-match eco3-match-eco3 eco3-match-g140-eco3
eco3-match:
	$(MAKE) --no-print-directory -k eco3-match-eco3 eco3-match-g140-eco3

eco3-match-eco3:
	$(call eco3_match,$(ECO3))

eco3-match-g140-eco3:
	$(call eco3_match,$(G140_ECO3))
