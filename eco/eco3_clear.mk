# Clear, clk_bx reset and LATENCY raise tests at the ports of eoc_top.
# Included from eco/eco3.mk, after the copies' rules.
#
# eoc_clear_tb runs each test at the clk_ro period of the copy that it is
# built on, and every copy is built at staging depths 2 and 3. The tests fail
# on releases 1.2 and 2.1 (eco3-clear-before, kept out of CI), where
# latency_raise_later fails because its trigger A ends untruncated without a
# hit of its window. latency_raise_later also fails on releases 1.3 and 2.2
# without the restore mend (eco3-restore-before, also kept out of CI), because
# the later trigger B ends truncated without its hits. latency_raise_shared
# fails on releases 1.3 and 2.2 without the record mend (eco3-record-before,
# also kept out of CI), because a later trigger sends again the hits of an
# ended window that it shares. link_reset_expired and
# latency_raise_equal_notes fail on releases 1.3 and 2.2 without the
# ended-window mend (eco3-ended-before, also kept out of CI). In the first, a
# trigger that expired in the queue during a long link reset is recorded with
# a wrapped age, and a later trigger sends again the hits of the trigger
# before it. In the second, a trigger after a raise of LATENCY sends again the
# hits of an ended window that lies more than 16 crossings before the recorded
# one, because no word was written between the two start notes. Every test
# must pass on the ECO 3 copies (eco3-clear), whose folders ECO3 and G140_ECO3
# name.
#
# Each test runs at its default seed. CLEAR_SEEDS adds runs at other seeds, as
# test:seed, wherever its test is among CLEAR_TESTS. Seed 9 of
# link_reset_expired gives an expired head that starts 256 or more crossings
# after its start note. A matcher that judges that note by its 8-bit age takes
# a newer note of the same count for the head's own, and counts 14 and 16 then
# end truncated without their hits. Such a matcher still passes at seed 3.
CLEAR_TESTS := clear_full_rate reset_bx_full_rate reset_bx_open latency_raise latency_raise_deep latency_raise_later \
  latency_raise_shared link_reset_expired latency_raise_equal_notes
CLEAR_SEEDS := link_reset_expired:9
CLEAR_DEPTHS := 2 3
CLEAR_JOBS := 2
CLEAR_BUILD_JOBS := 3

# The runs of CLEAR_TESTS: each test, then each entry of CLEAR_SEEDS whose
# test is among them
clear_runs = $(CLEAR_TESTS) $(foreach run,$(CLEAR_SEEDS),$(if $(filter $(firstword $(subst :, ,$(run))),$(CLEAR_TESTS)),$(run)))

# $(call clear_tests,COPY): copies COPY's RTL into COPY/clear_depthN with
# STAGING_DEPTH set to N, builds the bench there and runs every run of
# clear_runs at the copy's period, two at a time. A run at another seed logs
# to TEST_seedN.log. One verdict line per run and depth; a log without a
# verdict counts as a failure. The seed's plusarg brings its own leading
# space, because xargs -L joins a line that ends in a blank to the next one.
define clear_tests
	@test -n "$(1)" && test -f "$(1)/design.json" || { echo "no copy in '$(1)': $(1)/design.json is missing"; exit 1; }
	@for depth in $(CLEAR_DEPTHS); do \
	  folder=$(1)/clear_depth$$depth; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(1)/src/rtl $$folder/rtl || exit 1; \
	  sed -i 's/^\( *localparam int STAGING_DEPTH = \)[0-9]*;/\1'$$depth';/' $$folder/rtl/eoc_pkg.sv; \
	  grep -q "^ *localparam int STAGING_DEPTH = $$depth;" $$folder/rtl/eoc_pkg.sv \
	    || { echo "STAGING_DEPTH is not $$depth in $$folder/rtl/eoc_pkg.sv"; exit 1; }; \
	  files=$$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(1)/design.json $$folder/rtl) || exit 1; \
	  echo "building eoc_clear_tb on $(1) at staging depth $$depth"; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CLEAR_BUILD_JOBS) -Itests/bench --top-module eoc_clear_tb -Mdir $$folder/obj \
	    $$files tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(1)/src/model/eoc_model.sv $(1)/src/tb/eoc_stimulus.sv \
	    $(1)/src/tb/eoc_matrix_model.sv tests/bench/eoc_clear_tb.sv \
	    $(REGRESS_CELLS)/sg13g2_stdcell.v $(REGRESS_CELLS)/sg13g2_udp.v > $$folder/build.log 2>&1 \
	    || { tail -30 $$folder/build.log; exit 1; }; \
	done
	@period=$$(python3 -c 'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])'); \
	{ for depth in $(CLEAR_DEPTHS); do for run in $(clear_runs); do \
	    test=$${run%%:*}; seed=$${run#$$test}; seed=$${seed#:}; \
	    echo "$(1)/clear_depth$$depth/obj/Veoc_clear_tb $$test $$period $(1)/clear_depth$$depth/$$test$${seed:+_seed$$seed}.log$${seed:+ +seed=$$seed}"; \
	  done; done; } \
	  | xargs -P $(CLEAR_JOBS) -L 1 sh -c '"$$0" +test=$$1 $$4 +period_ns=$$2 > "$$3" 2>&1' || true; \
	failed=""; \
	for depth in $(CLEAR_DEPTHS); do for run in $(clear_runs); do \
	  test=$${run%%:*}; seed=$${run#$$test}; seed=$${seed#:}; \
	  log=$(1)/clear_depth$$depth/$$test$${seed:+_seed$$seed}.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  echo "$$test$${seed:+ seed $$seed} depth $$depth at $$period ns: $$last"; \
	  grep -h "^$$test: " $$log | sed 's/^/  /'; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run/$$depth"; \
	done; done; \
	[ -z "$$failed" ] || { echo "failing runs at $$period ns (test[:seed]/depth):$$failed"; exit 1; }
endef

# Releases 1.2 and 2.1, which have the faults; expected to fail. On release
# 1.2 link_reset_expired fails only at seed 9, where the three triggers after
# the link reset end untruncated without their hits. Both copies run even
# when the first fails.
.PHONY: eco3-clear-before eco3-clear-before-eco2 eco3-clear-before-g140-eco2
eco3-clear-before:
	$(MAKE) --no-print-directory -k eco3-clear-before-eco2 eco3-clear-before-g140-eco2

eco3-clear-before-eco2: $(ECO2)/design.json
	$(call clear_tests,$(ECO2))

eco3-clear-before-g140-eco2: $(G140_ECO2)/design.json
	$(call clear_tests,$(G140_ECO2))

# latency_raise_later on releases 1.3 and 2.2 without the restore mend;
# expected to fail. Both copies run even when the first fails.
.PHONY: eco3-restore-before eco3-restore-before-eco3 eco3-restore-before-g140-eco3
eco3-restore-before:
	$(MAKE) --no-print-directory -k eco3-restore-before-eco3 eco3-restore-before-g140-eco3

eco3-restore-before-eco3: CLEAR_TESTS := latency_raise_later
eco3-restore-before-eco3: $(ECO3_UNMENDED)/design.json
	$(call clear_tests,$(ECO3_UNMENDED))

eco3-restore-before-g140-eco3: CLEAR_TESTS := latency_raise_later
eco3-restore-before-g140-eco3: $(G140_ECO3_UNMENDED)/design.json
	$(call clear_tests,$(G140_ECO3_UNMENDED))

# latency_raise_shared on releases 1.3 and 2.2 without the record mend;
# expected to fail. Both copies run even when the first fails.
.PHONY: eco3-record-before eco3-record-before-eco3 eco3-record-before-g140-eco3
eco3-record-before:
	$(MAKE) --no-print-directory -k eco3-record-before-eco3 eco3-record-before-g140-eco3

eco3-record-before-eco3: CLEAR_TESTS := latency_raise_shared
eco3-record-before-eco3: $(ECO3_PRE_RECORD)/design.json
	$(call clear_tests,$(ECO3_PRE_RECORD))

eco3-record-before-g140-eco3: CLEAR_TESTS := latency_raise_shared
eco3-record-before-g140-eco3: $(G140_ECO3_PRE_RECORD)/design.json
	$(call clear_tests,$(G140_ECO3_PRE_RECORD))

# The ECO 3 copies at 8.474 and 7.142 ns; every test must pass. The copies'
# own rules make them. Their folders are read when the recipe runs, so the
# rules may be defined after this file.
.PHONY: eco3-clear eco3-clear-eco3 eco3-clear-g140-eco3
eco3-clear:
	$(MAKE) --no-print-directory -k eco3-clear-eco3 eco3-clear-g140-eco3

eco3-clear-eco3:
	@test -n "$(ECO3)" || { echo "ECO3 names no copy folder"; exit 1; }
	$(MAKE) --no-print-directory $(ECO3)/design.json
	$(call clear_tests,$(ECO3))

eco3-clear-g140-eco3:
	@test -n "$(G140_ECO3)" || { echo "G140_ECO3 names no copy folder"; exit 1; }
	$(MAKE) --no-print-directory $(G140_ECO3)/design.json
	$(call clear_tests,$(G140_ECO3))

# link_reset_expired and latency_raise_equal_notes on releases 1.3 and 2.2
# without the ended-window mend; expected to fail. Both copies run even when
# the first fails.
.PHONY: eco3-ended-before eco3-ended-before-eco3 eco3-ended-before-g140-eco3
eco3-ended-before:
	$(MAKE) --no-print-directory -k eco3-ended-before-eco3 eco3-ended-before-g140-eco3

eco3-ended-before-eco3: CLEAR_TESTS := link_reset_expired latency_raise_equal_notes
eco3-ended-before-eco3: $(ECO3_PRE_ENDED)/design.json
	$(call clear_tests,$(ECO3_PRE_ENDED))

eco3-ended-before-g140-eco3: CLEAR_TESTS := link_reset_expired latency_raise_equal_notes
eco3-ended-before-g140-eco3: $(G140_ECO3_PRE_ENDED)/design.json
	$(call clear_tests,$(G140_ECO3_PRE_ENDED))
