# Grayling-EOC: RTL to GDS and sign-off of eoc_partition and eoc_top
SHELL := /bin/bash
.DEFAULT_GOAL := all
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Stages follow the content of their committed inputs, not their dates, so
# that a build folder kept over a fresh checkout is rebuilt only where a file
# changed. Each input is stood in for by a stamp that changes with its hash.
STAMPS := build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include g140/g140.mk
include eco/eco2.mk
include eco/eco3.mk

.PHONY: all bench ci ci-bench ci-flow ci-equiv ci-early ci-checks ci-late signoff handoff

all: eco3-layout g140-eco3-layout

# testbench in Verilator, every run, on the 1.0 sources
bench:
	tb/run_bench.sh

# continuous integration, on releases 1.3 and 2.2
ci: ci-bench ci-flow ci-equiv ci-early ci-checks ci-late

ci-bench: $(ECO3)/design.json $(G140_ECO3)/design.json
	$(SIGNOFF) run signoff/eoc_top_eco3.toml --only lock,design,bench,coverage,mutants --out build/ci/top_eco3_bench
	$(SIGNOFF) run signoff/eoc_top_g140_eco3.toml --only design,bench --out build/ci/top_g140_eco3_bench

ci-flow:
	$(MAKE) eco3-placed g140-eco3-placed

ci-equiv:
	$(MAKE) eco3-equiv g140-eco3-equiv

# The tops' early runs read the partitions' views, so both partitions are
# laid out first.
ci-early:
	$(MAKE) eco3-partition g140-eco3-partition eco3-synth g140-eco3-synth
	$(SIGNOFF) run signoff/eoc_partition_eco3.toml --early $(ECO3)/eoc_partition/stitch.def --out build/ci/partition_eco3_early
	$(SIGNOFF) run signoff/eoc_partition_g140_eco3.toml --early $(G140_ECO3)/eoc_partition/stitch.def --out build/ci/partition_g140_eco3_early
	$(SIGNOFF) run signoff/eoc_top_eco3.toml --early $(ECO3_TOP_NETLIST) --out build/ci/top_eco3_early
	$(SIGNOFF) run signoff/eoc_top_g140_eco3.toml --early $(G140_ECO3_TOP_NETLIST) --out build/ci/top_g140_eco3_early

# The floorplan check runs on both products' placed partitions, and its bad
# cases on release 2.2's.
ci-checks: checks-bad handoff-bad rdc-check-before
	$(ECO3_MAKE) flow-check-partition
	$(G140_ECO3_MAKE) flow-check-partition flow-check-bad
	$(MAKE) rdc-check RDC_COPY=$(ECO3)
	$(MAKE) rdc-check RDC_COPY=$(G140_ECO3)

# The function's runs on both products: the regression and scan-rate
# benches, ECO 2's completeness runs and ECO 3's runs, the pointer bench's
# among them. None of them makes a
# copy or a stamp, so they go side by side once the copies are made.
ci-late:
	$(MAKE) eco3-src
	$(MAKE) -j4 ci-eco3-regress ci-g140-eco3-regress ci-eco3-faults ci-g140-eco3-faults
	$(MAKE) -j3 ci-eco3-clear ci-eco3-match ci-eco3-pointer

.PHONY: ci-eco3-regress ci-g140-eco3-regress ci-eco3-faults ci-g140-eco3-faults ci-eco3-clear ci-eco3-match \
  ci-eco3-pointer
ci-eco3-regress:
	$(call regress,$(ECO3))

ci-g140-eco3-regress:
	$(call regress,$(G140_ECO3))

# ECO 2's completeness runs with its settings runs, which release 1.3 and
# 2.2 pass
ci-eco3-faults ci-g140-eco3-faults: ECO2_FAULT_RUNS += $(ECO2_SETTINGS_RUNS)

ci-eco3-faults:
	$(call eco2_faults,$(ECO3))

ci-g140-eco3-faults:
	$(call eco2_faults,$(G140_ECO3))

ci-eco3-clear:
	$(MAKE) eco3-clear

ci-eco3-match:
	$(MAKE) eco3-match

ci-eco3-pointer:
	$(MAKE) eco3-pointer

# Sign-off of both levels of releases 1.3 and 2.2 from their layouts, then
# the project's own checks on each. Every part runs, and those of a release
# go side by side under make -j; the target fails if any part fails. A top
# runs after its partition, whose report it reads.
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_PARTS := eco3-partition eco3-top eco3-checks g140-eco3-partition g140-eco3-top g140-eco3-checks

# $(call signoff_part,NAME,COMMAND): runs one part and notes its exit status
define signoff_part
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	$(2); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

.PHONY: $(addprefix signoff-,$(SIGNOFF_PARTS))
signoff-eco3-partition: eco3-partition
	$(call signoff_part,eco3-partition,$(SIGNOFF) run signoff/eoc_partition_eco3.toml)

signoff-eco3-top: eco3-top signoff-eco3-partition
	$(call signoff_part,eco3-top,$(SIGNOFF) run signoff/eoc_top_eco3.toml)

signoff-eco3-checks: signoff-eco3-top
	$(call signoff_part,eco3-checks,$(MAKE) -k eco3-checks)

signoff-g140-eco3-partition: g140-eco3-partition
	$(call signoff_part,g140-eco3-partition,$(SIGNOFF) run signoff/eoc_partition_g140_eco3.toml)

signoff-g140-eco3-top: g140-eco3-top signoff-g140-eco3-partition
	$(call signoff_part,g140-eco3-top,$(SIGNOFF) run signoff/eoc_top_g140_eco3.toml)

signoff-g140-eco3-checks: signoff-g140-eco3-top
	$(call signoff_part,g140-eco3-checks,$(MAKE) -k g140-eco3-checks)

# $(call signoff_summary,PARTS)
define signoff_summary
	@status=0; for part in $(1); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "$$part: exit $$result"; [ "$$result" = 0 ] || status=1; \
	done; exit $$status
endef

signoff: $(addprefix signoff-,$(SIGNOFF_PARTS))
	$(call signoff_summary,$(SIGNOFF_PARTS))
