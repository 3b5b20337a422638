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
include eco/eco3_match.mk

.PHONY: all bench ci ci-bench ci-flow ci-equiv ci-early ci-checks ci-g140 ci-eco2 signoff handoff

all: layout

# testbench in Verilator, every run
bench:
	tb/run_bench.sh

# continuous integration
ci: ci-bench ci-flow ci-equiv ci-early ci-checks ci-late

ci-bench: $(ECO1)/design.json
	$(SIGNOFF) run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench
	$(SIGNOFF) run signoff/eoc_top_eco1.toml --only design,bench --out build/ci/top_eco1_bench

ci-flow: $(PARTITION_DIR)/stitch.odb

ci-equiv: equiv-partition-placed

ci-early: $(PARTITION_DIR)/stitch.odb $(HANDOFF_VIEWS) build/synth/eoc_top/synth.v
	$(SIGNOFF) run signoff/eoc_partition.toml --early $(PARTITION_DIR)/stitch.def --out build/ci/partition_early
	$(SIGNOFF) run signoff/eoc_top.toml --early build/synth/eoc_top/synth.v --out build/ci/top_early

ci-checks: flow-check-partition flow-check-bad checks-bad handoff-bad rdc-check-before

# The grade G140: its bench at 7.142 ns, the regression benches at 1.1's
# ratio and at the grade's, and its
# partition placed, proved equal to the grade's RTL, held to the floorplan
# and scan targets and checked early. The four parts go side by side once the
# grade's copy is made.
ci-g140:
	$(MAKE) g140-src
	$(MAKE) ci-g140-parts

ci-g140-parts:
	$(MAKE) -j4 ci-g140-bench $(addprefix g140-regress-copy-,$(REGRESS_BENCHES)) ci-g140-flow

.PHONY: ci-late ci-g140-parts ci-eco2-parts ci-g140-bench ci-g140-flow
ci-g140-bench:
	$(SIGNOFF) run signoff/eoc_top_g140.toml --only design,bench --out build/ci/top_g140_bench

ci-g140-flow:
	$(MAKE) g140-placed
	$(MAKE) g140-equiv
	$(G140_MAKE) flow-check-partition
	$(SIGNOFF) run signoff/eoc_partition_g140.toml --early $(G140)/eoc_partition/stitch.def --out build/ci/partition_g140_early

# ECO 2: the locked bench with ECO 2's bench patch and the completeness runs,
# on release 1.2 at 8.474 ns and release 2.1 at 7.142 ns
ci-eco2:
	$(MAKE) eco2-src
	$(MAKE) ci-eco2-parts

ci-eco2-parts:
	$(MAKE) -j4 ci-eco2-bench ci-g140-eco2-bench ci-eco2-faults ci-g140-eco2-faults

# The grade's and ECO 2's parts go side by side once their copies are made.
# None of them makes a copy or a stamp, so they cannot race on one.
ci-late:
	$(MAKE) g140-src
	$(MAKE) eco2-src
	$(MAKE) -j2 ci-g140-parts ci-eco2-parts

.PHONY: ci-eco2-bench ci-g140-eco2-bench ci-eco2-faults ci-g140-eco2-faults
ci-eco2-bench:
	$(SIGNOFF) run signoff/eoc_top_eco2.toml --only design,bench --out build/ci/top_eco2_bench

ci-g140-eco2-bench:
	$(SIGNOFF) run signoff/eoc_top_g140_eco2.toml --only design,bench --out build/ci/top_g140_eco2_bench

ci-eco2-faults:
	$(call eco2_faults,$(ECO2))

ci-g140-eco2-faults:
	$(call eco2_faults,$(G140_ECO2))

# Sign-off of both levels of release 1.0, of ECO 1 and of the speed grade
# G140, from their layouts, then the project's own checks on each. Every part
# runs, and those of a release, ECO or grade go side by side under make -j;
# the target fails if any part fails. A top runs after its partition, whose
# report it reads. ECO 2's levels on release 1.1 and on the grade have parts
# of their own, run by make signoff-eco2 until their layouts close
# (runs/eco2.rst).
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_PARTS := partition top checks eco1-partition eco1-top eco1-checks g140-partition g140-top g140-checks
ECO2_SIGNOFF_PARTS := eco2-partition eco2-top eco2-checks g140-eco2-partition g140-eco2-top g140-eco2-checks

# $(call signoff_part,NAME,COMMAND): runs one part and notes its exit status
define signoff_part
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	$(2); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

.PHONY: $(addprefix signoff-,$(SIGNOFF_PARTS) $(ECO2_SIGNOFF_PARTS)) signoff-eco2
signoff-partition: layout-partition
	$(call signoff_part,partition,$(SIGNOFF) run signoff/eoc_partition.toml)

signoff-top: layout-top signoff-partition
	$(call signoff_part,top,$(SIGNOFF) run signoff/eoc_top.toml)

signoff-checks: signoff-top
	$(call signoff_part,checks,$(MAKE) -k checks)

signoff-eco1-partition: eco1-partition
	$(call signoff_part,eco1-partition,$(SIGNOFF) run signoff/eoc_partition_eco1.toml)

signoff-eco1-top: eco1-top signoff-eco1-partition
	$(call signoff_part,eco1-top,$(SIGNOFF) run signoff/eoc_top_eco1.toml)

signoff-eco1-checks: signoff-eco1-top
	$(call signoff_part,eco1-checks,$(MAKE) -k eco1-checks)

signoff-g140-partition: g140-partition
	$(call signoff_part,g140-partition,$(SIGNOFF) run signoff/eoc_partition_g140.toml)

signoff-g140-top: g140-top signoff-g140-partition
	$(call signoff_part,g140-top,$(SIGNOFF) run signoff/eoc_top_g140.toml)

signoff-g140-checks: signoff-g140-top
	$(call signoff_part,g140-checks,$(MAKE) -k g140-checks)

signoff-eco2-partition: eco2-partition
	$(call signoff_part,eco2-partition,$(SIGNOFF) run signoff/eoc_partition_eco2.toml)

signoff-eco2-top: eco2-top signoff-eco2-partition
	$(call signoff_part,eco2-top,$(SIGNOFF) run signoff/eoc_top_eco2.toml)

signoff-eco2-checks: signoff-eco2-top
	$(call signoff_part,eco2-checks,$(MAKE) -k eco2-checks)

signoff-g140-eco2-partition: g140-eco2-partition
	$(call signoff_part,g140-eco2-partition,$(SIGNOFF) run signoff/eoc_partition_g140_eco2.toml)

signoff-g140-eco2-top: g140-eco2-top signoff-g140-eco2-partition
	$(call signoff_part,g140-eco2-top,$(SIGNOFF) run signoff/eoc_top_g140_eco2.toml)

signoff-g140-eco2-checks: signoff-g140-eco2-top
	$(call signoff_part,g140-eco2-checks,$(MAKE) -k g140-eco2-checks)

# $(call signoff_summary,PARTS)
define signoff_summary
	@status=0; for part in $(1); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "$$part: exit $$result"; [ "$$result" = 0 ] || status=1; \
	done; exit $$status
endef

signoff: $(addprefix signoff-,$(SIGNOFF_PARTS))
	$(call signoff_summary,$(SIGNOFF_PARTS))

signoff-eco2: $(addprefix signoff-,$(ECO2_SIGNOFF_PARTS))
	$(call signoff_summary,$(ECO2_SIGNOFF_PARTS))
