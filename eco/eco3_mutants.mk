# Release, restore and lost-count pointers of the trigger matcher at the
# ports, in tests/bench/eoc_pointer_tb.sv at staging depths 2 and 3, on
# releases 1.3 and 2.2 at their own periods. Each run answers a mutant that
# the other benches let through; the sign-off configurations of both levels
# take the same runs as an extra bench. Included from eco/eco3.mk.
POINTER_RUNS := overlap_span restore_raise lost_share clear_in_start held_release
POINTER_DEPTHS := 2 3
POINTER_JOBS := 2

# $(call eco3_pointer,COPY): for each depth, copies COPY/src to
# COPY/pointer/depthD with STAGING_DEPTH set to D, builds the bench there
# and runs every test at the period in COPY/design.json. One verdict line
# per test and depth; a log without a verdict counts as a failure.
define eco3_pointer
	@test -n "$(1)" -a -f "$(1)/design.json" || { echo "no copy with a design.json in '$(1)'"; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=""; \
	for depth in $(POINTER_DEPTHS); do \
	  folder=$(1)/pointer/depth$$depth; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(1)/src $$folder/src; \
	  sed -i "s/localparam int STAGING_DEPTH = [0-9]*;/localparam int STAGING_DEPTH = $$depth;/" $$folder/src/rtl/eoc_pkg.sv; \
	  grep -q "localparam int STAGING_DEPTH = $$depth;" $$folder/src/rtl/eoc_pkg.sv \
	    || { echo "STAGING_DEPTH could not be set to $$depth in $$folder"; exit 1; }; \
	  files=$$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(1)/design.json $(1)/src/ $$folder/src/); \
	  start=$$(date +%s); \
	  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -Itests/bench --top-module eoc_pointer_tb -Mdir $$folder/obj \
	      $$files tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $$folder/src/model/eoc_model.sv $$folder/src/tb/eoc_stimulus.sv \
	      $$folder/src/tb/eoc_matrix_model.sv tests/bench/eoc_pointer_tb.sv \
	      $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $$folder/build.log 2>&1; then \
	    tail -30 $$folder/build.log; failed="$$failed build-depth$$depth"; continue; \
	  fi; \
	  built=$$(date +%s); \
	  for run in $(POINTER_RUNS); do echo "$$folder/obj/Veoc_pointer_tb $$run $$period $$folder/$$run.log"; done \
	    | xargs -P $(POINTER_JOBS) -L 1 sh -c '"$$0" +test=$$1 +period_ns=$$2 > "$$3" 2>&1' || true; \
	  echo "depth $$depth at $$period ns: built in $$((built - start)) s, ran in $$(($$(date +%s) - built)) s"; \
	  for run in $(POINTER_RUNS); do \
	    log=$$folder/$$run.log; \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    echo "$$run at depth $$depth, $$period ns: $${last:-no verdict}"; \
	    grep -h '^SUMMARY' $$log | grep -v 'failures 0$$' | sed 's/^SUMMARY /  failed: /'; \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run-depth$$depth"; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "failing runs at $$period ns:$$failed"; exit 1; }
endef

# Both copies run even when the first fails.
.PHONY: eco3-pointer eco3-pointer-eco3 eco3-pointer-g140-eco3
eco3-pointer:
	$(MAKE) --no-print-directory -k eco3-pointer-eco3 eco3-pointer-g140-eco3

eco3-pointer-eco3: $(ECO3)/design.json
	$(call eco3_pointer,$(ECO3))

eco3-pointer-g140-eco3: $(G140_ECO3)/design.json
	$(call eco3_pointer,$(G140_ECO3))
