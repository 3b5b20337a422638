# ECO 3: mends of the delivered function (clears, reset crossings, stamp
# ages, settings between triggers, lost counts) and the partition's Metal5
# grid. One RTL patch serves both products, which are laid out afresh from
# their copies: release 1.3 at 8.474 ns on release 1.2's sources and release
# 2.2 at 7.142 ns on release 2.1's. Included by the Makefile after
# eco/eco2.mk.

# The restore mend (eco3_restore_rtl.patch) keeps a restore from moving the
# release pointer forward, and the record mend (eco3_record_rtl.patch) keeps
# the ended window that ends latest as the matcher's record. The ended-window
# mend (eco3_ended_rtl.patch) saturates the age of a head that expired in the
# queue and refuses words that an ended scan passed and that lie before the
# record's marks. Each has a patch of its own so that its test can be shown
# failing on the copies without it.
ECO3_RTL_PATCH := $(wildcard eco/eco3_rtl.patch)
ECO3_RESTORE_PATCH := eco/eco3_restore_rtl.patch
ECO3_RECORD_PATCH := eco/eco3_record_rtl.patch
ECO3_ENDED_PATCH := eco/eco3_ended_rtl.patch
ECO3_PATCHES := $(ECO2_PATCHES) $(ECO3_RTL_PATCH) $(ECO3_RESTORE_PATCH) $(ECO3_RECORD_PATCH) $(ECO3_ENDED_PATCH)
ECO3_SOURCES = $(ECO2_SOURCES)

# release 1.3
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_COPY_PATCHES := $(ECO1_RTL_PATCH) $(ECO1_MODEL_PATCH) $(ECO1_BENCH_PATCH) $(ECO3_PATCHES)

$(ECO3)/design.json: $(call content,$(ECO3_COPY_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(ECO3_SRC) $(ECO3_COPY_PATCHES)

# release 2.2
G140_ECO3 := build/g140_eco3
G140_ECO3_SRC := $(G140_ECO3)/src
G140_ECO3_COPY_PATCHES := $(G140_PATCHES) $(ECO3_PATCHES)

$(G140_ECO3)/design.json: $(call content,$(G140_ECO3_COPY_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(G140_ECO3_SRC) $(G140_ECO3_COPY_PATCHES)

# releases 1.3 and 2.2 without the restore mend, on which its test fails
# (eco3-restore-before, kept out of CI)
ECO3_UNMENDED := build/eco3_unmended
G140_ECO3_UNMENDED := build/g140_eco3_unmended
ECO3_UNMENDED_PATCHES := $(filter-out $(ECO3_RESTORE_PATCH),$(ECO3_COPY_PATCHES))
G140_ECO3_UNMENDED_PATCHES := $(filter-out $(ECO3_RESTORE_PATCH),$(G140_ECO3_COPY_PATCHES))

$(ECO3_UNMENDED)/design.json: $(call content,$(ECO3_UNMENDED_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(ECO3_UNMENDED)/src $(ECO3_UNMENDED_PATCHES)

$(G140_ECO3_UNMENDED)/design.json: $(call content,$(G140_ECO3_UNMENDED_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(G140_ECO3_UNMENDED)/src $(G140_ECO3_UNMENDED_PATCHES)

# releases 1.3 and 2.2 without the record mend, on which its test fails
# (eco3-record-before, kept out of CI). The ended-window mend builds on the
# record mend, so these copies leave out both.
ECO3_PRE_RECORD := build/eco3_pre_record
G140_ECO3_PRE_RECORD := build/g140_eco3_pre_record
ECO3_PRE_RECORD_PATCHES := $(filter-out $(ECO3_RECORD_PATCH) $(ECO3_ENDED_PATCH),$(ECO3_COPY_PATCHES))
G140_ECO3_PRE_RECORD_PATCHES := $(filter-out $(ECO3_RECORD_PATCH) $(ECO3_ENDED_PATCH),$(G140_ECO3_COPY_PATCHES))

$(ECO3_PRE_RECORD)/design.json: $(call content,$(ECO3_PRE_RECORD_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(ECO3_PRE_RECORD)/src $(ECO3_PRE_RECORD_PATCHES)

$(G140_ECO3_PRE_RECORD)/design.json: $(call content,$(G140_ECO3_PRE_RECORD_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(G140_ECO3_PRE_RECORD)/src $(G140_ECO3_PRE_RECORD_PATCHES)

# releases 1.3 and 2.2 without the ended-window mend, on which its tests fail
# (eco3-ended-before, kept out of CI)
ECO3_PRE_ENDED := build/eco3_pre_ended
G140_ECO3_PRE_ENDED := build/g140_eco3_pre_ended
ECO3_PRE_ENDED_PATCHES := $(filter-out $(ECO3_ENDED_PATCH),$(ECO3_COPY_PATCHES))
G140_ECO3_PRE_ENDED_PATCHES := $(filter-out $(ECO3_ENDED_PATCH),$(G140_ECO3_COPY_PATCHES))

$(ECO3_PRE_ENDED)/design.json: $(call content,$(ECO3_PRE_ENDED_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(ECO3_PRE_ENDED)/src $(ECO3_PRE_ENDED_PATCHES)

$(G140_ECO3_PRE_ENDED)/design.json: $(call content,$(G140_ECO3_PRE_ENDED_PATCHES) eco/copy_sources.py) $(ECO3_SOURCES)
	python3 eco/copy_sources.py $(G140_ECO3_PRE_ENDED)/src $(G140_ECO3_PRE_ENDED_PATCHES)

# ECO 3's runs: clears, resets and settings (eoc_clear_tb) and where each
# hit goes (eoc_match_tb), at both staging depths
include eco/eco3_clear.mk
include eco/eco3_match.mk
include eco/eco3_mutants.mk

.PHONY: eco3-src eco3-bench g140-eco3-bench eco3-regress g140-eco3-regress
eco3-src: $(ECO3)/design.json $(G140_ECO3)/design.json

# the locked bench with ECO 2's bench patch, at each product's ratio
eco3-bench: $(ECO3)/design.json
	cd $(ECO3_SRC) && BENCH_DIR=build/tb/verilator tb/run_bench.sh

g140-eco3-bench: $(G140_ECO3)/design.json
	cd $(G140_ECO3_SRC) && BENCH_DIR=build/tb/verilator tb/run_bench.sh

eco3-regress: $(ECO3)/design.json
	$(call regress,$(ECO3))

g140-eco3-regress: $(G140_ECO3)/design.json
	$(call regress,$(G140_ECO3))

# synthesis of each product at its period
ECO3_PARTITION_RTL = $(addprefix $(ECO3_SRC)/,$(PARTITION_RTL))
ECO3_TOP_RTL = $(addprefix $(ECO3_SRC)/,$(TOP_RTL))
ECO3_PARTITION_NETLIST := $(ECO3)/synth/eoc_partition/synth.v
ECO3_TOP_NETLIST := $(ECO3)/synth/eoc_top/synth.v
G140_ECO3_PARTITION_RTL = $(addprefix $(G140_ECO3_SRC)/,$(PARTITION_RTL))
G140_ECO3_TOP_RTL = $(addprefix $(G140_ECO3_SRC)/,$(TOP_RTL))
G140_ECO3_PARTITION_NETLIST := $(G140_ECO3)/synth/eoc_partition/synth.v
G140_ECO3_TOP_NETLIST := $(G140_ECO3)/synth/eoc_top/synth.v

$(sort $(ECO3_PARTITION_RTL) $(ECO3_TOP_RTL)): $(ECO3)/design.json ;
$(sort $(G140_ECO3_PARTITION_RTL) $(G140_ECO3_TOP_RTL)): $(G140_ECO3)/design.json ;

# $(call synth_partition,NETLIST,SDC,RTL[,ENVIRONMENT]) and $(call synth_top,NETLIST,SDC,RTL)
ECO3_SYNTH_AREA := SYNTH_GOAL=area SYNTH_EFFORT=high

define synth_partition
	rm -rf $(dir $(1)) && mkdir -p $(dir $(1))
	$(4) SYNTH_RESETS="rst_ro_n rst_bx_n" \
	  $(SYNTH) eoc_partition $(dir $(1)) $(2) $(3) > $(dir $(1))synth.log 2>&1 \
	  || { tail -20 $(dir $(1))synth.log; exit 1; }
	grep -h FLOW-040 $(dir $(1))synth.log
endef

define synth_top
	rm -rf $(dir $(1)) && mkdir -p $(dir $(1))
	SYNTH_RESETS="rst_ro_n rst_bx_n rst_link_n" SYNTH_BLACKBOXES=eoc_partition \
	  $(SYNTH) eoc_top $(dir $(1)) $(2) $(3) > $(dir $(1))synth.log 2>&1 \
	  || { tail -20 $(dir $(1))synth.log; exit 1; }
	grep -h FLOW-040 $(dir $(1))synth.log
endef

# Release 1.3's partition meets 8.474 ns with time to spare but fills its
# outline's rows, so its synthesis builds for area first.
$(ECO3_PARTITION_NETLIST): $(call content,$(ECO3_PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl)
	$(call synth_partition,$@,$(firstword $(PARTITION_SDC)),$(ECO3_PARTITION_RTL),$(ECO3_SYNTH_AREA))

$(ECO3_TOP_NETLIST): $(call content,$(ECO3_TOP_RTL) $(TOP_SDC) tools/synth.tcl)
	$(call synth_top,$@,$(firstword $(TOP_SDC)),$(ECO3_TOP_RTL))

$(G140_ECO3_PARTITION_NETLIST): $(call content,$(G140_ECO3_PARTITION_RTL) $(G140_PARTITION_SDC) tools/synth.tcl)
	$(call synth_partition,$@,$(G140_PARTITION_FUNC_SDC),$(G140_ECO3_PARTITION_RTL))

$(G140_ECO3_TOP_NETLIST): $(call content,$(G140_ECO3_TOP_RTL) $(G140_TOP_SDC) tools/synth.tcl)
	$(call synth_top,$@,$(G140_TOP_FUNC_SDC),$(G140_ECO3_TOP_RTL))

# Every layout target of a product runs in a make of its own, with the
# product's folders, netlists, constraints and settings, as for the grade.
ECO3_MAKE = $(MAKE) --no-print-directory STAMPS=$(ECO3)/stamps FLOW_GRADE=eco3 \
  PARTITION_DIR=$(ECO3)/eoc_partition TOP_DIR=$(ECO3)/eoc_top \
  PARTITION_NETLIST=$(ECO3_PARTITION_NETLIST) TOP_NETLIST=$(ECO3_TOP_NETLIST)

G140_ECO3_MAKE = $(MAKE) --no-print-directory STAMPS=$(G140_ECO3)/stamps FLOW_GRADE=g140 \
  PARTITION_DIR=$(G140_ECO3)/eoc_partition TOP_DIR=$(G140_ECO3)/eoc_top \
  PARTITION_NETLIST=$(G140_ECO3_PARTITION_NETLIST) TOP_NETLIST=$(G140_ECO3_TOP_NETLIST) \
  PARTITION_FUNC_SDC=$(G140_PARTITION_FUNC_SDC) TOP_FUNC_SDC=$(G140_TOP_FUNC_SDC)

.PHONY: eco3-synth eco3-placed eco3-partition eco3-top eco3-layout
.PHONY: g140-eco3-synth g140-eco3-placed g140-eco3-partition g140-eco3-top g140-eco3-layout
eco3-synth:
	$(ECO3_MAKE) $(ECO3_PARTITION_NETLIST) $(ECO3_TOP_NETLIST)

eco3-placed:
	$(ECO3_MAKE) $(ECO3)/eoc_partition/stitch.odb

eco3-partition:
	$(ECO3_MAKE) layout-partition

eco3-top: eco3-partition
	$(ECO3_MAKE) layout-top

eco3-layout:
	$(ECO3_MAKE) layout

g140-eco3-synth:
	$(G140_ECO3_MAKE) $(G140_ECO3_PARTITION_NETLIST) $(G140_ECO3_TOP_NETLIST)

g140-eco3-placed:
	$(G140_ECO3_MAKE) $(G140_ECO3)/eoc_partition/stitch.odb

g140-eco3-partition:
	$(G140_ECO3_MAKE) layout-partition

g140-eco3-top: g140-eco3-partition
	$(G140_ECO3_MAKE) layout-top

g140-eco3-layout:
	$(G140_ECO3_MAKE) layout

# The placed and stitched partition of each product against its RTL
.PHONY: eco3-equiv g140-eco3-equiv
eco3-equiv:
	$(ECO3_MAKE) equiv-partition-placed PLACED_EQUIV_RTL="$(ECO3_PARTITION_RTL)"

g140-eco3-equiv:
	$(G140_ECO3_MAKE) equiv-partition-placed PLACED_EQUIV_RTL="$(G140_ECO3_PARTITION_RTL)"

# The project's own checks on each product's levels, from their databases
# and sign-off runs, with the floorplan and pin checks of both placed levels
ECO3_CHECK_INPUTS = CHECKS=build/checks/eco3 RESET_DESIGN=$(ECO3)/design.json \
  PARTITION_SIGNOFF=build/signoff/eoc_partition_eco3 TOP_SIGNOFF=build/signoff/eoc_top_eco3
G140_ECO3_CHECK_INPUTS = CHECKS=build/checks/g140_eco3 RESET_DESIGN=$(G140_ECO3)/design.json \
  PARTITION_SIGNOFF=build/signoff/eoc_partition_g140_eco3 TOP_SIGNOFF=build/signoff/eoc_top_g140_eco3

.PHONY: eco3-checks g140-eco3-checks
eco3-checks: $(ECO3)/design.json
	$(ECO3_MAKE) -k checks flow-check $(ECO3_CHECK_INPUTS)

g140-eco3-checks: $(G140_ECO3)/design.json
	$(G140_ECO3_MAKE) -k checks flow-check $(G140_ECO3_CHECK_INPUTS)

# hand-off views of each product, with the top timed over the partition's
# views against flat timing
ECO3_HANDOFF = HANDOFF=$(ECO3)/handoff HANDOFF_ECO="release 1.3, clk_ro at 118 MHz" \
  HANDOFF_PARTITION_DIR=$(ECO3)/eoc_partition HANDOFF_TOP_DIR=$(ECO3)/eoc_top HANDOFF_FLAT=build/checks/eco3/flat
G140_ECO3_HANDOFF = HANDOFF=$(G140_ECO3)/handoff HANDOFF_ECO="release 2.2, clk_ro at 140 MHz" \
  HANDOFF_PARTITION_DIR=$(G140_ECO3)/eoc_partition HANDOFF_TOP_DIR=$(G140_ECO3)/eoc_top HANDOFF_FLAT=build/checks/g140_eco3/flat

.PHONY: eco3-handoff g140-eco3-handoff
eco3-handoff:
	$(ECO3_MAKE) handoff handoff-abstract $(ECO3_HANDOFF)

g140-eco3-handoff:
	$(G140_ECO3_MAKE) handoff handoff-abstract $(G140_ECO3_HANDOFF)

# pictures of the routed levels for the documents
.PHONY: eco3-pictures
eco3-pictures:
	$(ECO3_MAKE) $(ECO3)/eoc_top/final.png $(ECO3)/eoc_partition/final.png
	$(G140_ECO3_MAKE) $(G140_ECO3)/eoc_top/final.png $(G140_ECO3)/eoc_partition/final.png
	convert $(ECO3)/eoc_partition/final.png -colors 16 PNG8:doc/images/eoc_partition_eco3.png
	convert $(ECO3)/eoc_top/final.png -colors 16 PNG8:doc/images/eoc_top_eco3.png
	convert $(G140_ECO3)/eoc_partition/final.png -colors 16 PNG8:doc/images/eoc_partition_g140_eco3.png
	convert $(G140_ECO3)/eoc_top/final.png -colors 16 PNG8:doc/images/eoc_top_g140_eco3.png
