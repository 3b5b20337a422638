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

.PHONY: all bench ci ci-bench ci-flow ci-equiv ci-early ci-checks signoff handoff

all: layout

# testbench in Verilator, every run
bench:
	tb/run_bench.sh

# continuous integration
ci: ci-bench ci-flow ci-equiv ci-early ci-checks

ci-bench:
	$(SIGNOFF) run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench

ci-flow: $(PARTITION_DIR)/stitch.odb

ci-equiv: equiv-partition-placed

ci-early: $(PARTITION_DIR)/stitch.odb $(HANDOFF_VIEWS) build/synth/eoc_top/synth.v
	$(SIGNOFF) run signoff/eoc_partition.toml --early $(PARTITION_DIR)/stitch.def --out build/ci/partition_early
	$(SIGNOFF) run signoff/eoc_top.toml --early build/synth/eoc_top/synth.v --out build/ci/top_early

ci-checks: flow-check-partition flow-check-bad checks-bad handoff-bad

# Sign-off of both levels from the layouts, then the project's own checks.
# Every part runs; the target fails if any part fails.
signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/eoc_partition.toml || status=1; \
	$(SIGNOFF) run signoff/eoc_top.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
