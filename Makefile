# ============================================================================
# Makefile
# Anther-MMU build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
SIGNOFF := signoff run
RELEASE := --release

export FLOW_HOME ?= /opt/orfs/flow

include flow/stamps.mk
include flow/partition.mk
include flow/partition_backend.mk
include flow/top.mk
include scripts/checks.mk
include grade_1100/grade.mk
include flow/handoff.mk
include flow/frozen.mk

.PHONY: all test bench mutants coverage early check-floorplan check-floorplan-selftest signoff views clean

all: partition-place top-place

# ----------------------------------------------------------------------------
# Tests run on every landing
# ----------------------------------------------------------------------------

test: bench mutants coverage partition-place check-floorplan check-floorplan-selftest early

bench:
	$(SIGNOFF) signoff/anther_partition.toml --only lock,design,bench --out build/signoff/bench_partition
	$(SIGNOFF) signoff/anther_mmu.toml --only lock,design,bench --out build/signoff/bench_mmu

mutants:
	$(SIGNOFF) signoff/anther_mmu.toml --only mutants -j $(THREADS) --out build/signoff/mutants_mmu

coverage:
	$(SIGNOFF) signoff/anther_mmu.toml --only coverage -j $(THREADS) --out build/signoff/coverage_mmu

check-floorplan: $(PARTITION_BUILD)/placed.odb
	CHECK_LEVEL=partition CHECK_DB=$(PARTITION_BUILD)/placed.odb \
	CHECK_CONFIG=flow/partition/config.mk CHECK_STAGE=place \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on settings that break the targets.
check-floorplan-selftest: $(PARTITION_BUILD)/placed.odb
	! CHECK_LEVEL=partition CHECK_DB=$(PARTITION_BUILD)/placed.odb \
	  CHECK_CONFIG=tests/cases/floorplan_bad_settings.mk CHECK_STAGE=place \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# CI places only the partition, so the top is synthesized and judged early
# against views of the placed partition, in folders of their own.
CI_VIEWS   := build/ci/views
CI_TOP     := build/ci/anther_mmu
CI_NETLIST := $(CI_TOP)/orfs/results/asap7/anther_mmu/base/1_2_yosys.v

$(CI_VIEWS)/anther_partition_ss.lib $(CI_VIEWS)/anther_partition.lef &: $(PARTITION_BUILD)/placed.odb flow/top/top_abstract.tcl flow/scripts/view_limits.tcl
	mkdir -p $(CI_VIEWS) $(CI_TOP)/logs
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner PARTITION_DB=$(PARTITION_BUILD)/placed.odb PARTITION_VIEWS=$(abspath $(CI_VIEWS)) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) -log $(CI_TOP)/logs/views_$$corner.log \
	    flow/top/top_abstract.tcl || exit 1; \
	done

# The inner make reaches this file again with TOP_NETLIST set to the same
# path, so the rule is left out there and top.mk's synthesis rule serves.
ifndef CI_INNER
$(CI_NETLIST): $(CI_VIEWS)/anther_partition_ss.lib
	$(MAKE) --no-print-directory top-synth CI_INNER=1 PARTITION_VIEWS=$(CI_VIEWS) TOP_BUILD=$(CI_TOP) TOP_NETLIST=$(CI_NETLIST) \
	  $(foreach view,anther_partition.lef anther_partition_ss.lib anther_partition_tt.lib anther_partition_ff.lib,-o $(CI_VIEWS)/$(view))
endif

early: $(PARTITION_BUILD)/placed.odb $(CI_NETLIST)
	$(SIGNOFF) signoff/anther_partition.toml --early $(PARTITION_BUILD)/placed.odb --out build/signoff/early_partition
	$(SIGNOFF) signoff/anther_mmu.toml --early $(CI_NETLIST) -D partition_views=$(CI_VIEWS) --out build/signoff/early_mmu

# ----------------------------------------------------------------------------
# Sign-off of both levels, partition first
# ----------------------------------------------------------------------------

# Every configuration whose figures runs/signoff.csv records is signed off:
# both levels at 1000 MHz (anther_partition, anther_mmu) and the 1100 MHz
# grade's (anther_partition_1100, anther_mmu_1100). All four levels are
# built to GDS first, and the frozen release's layouts, which the [frozen]
# tables compare with (flow/frozen.mk). Every sign-off and own check runs
# even when an earlier one fails, and the target fails if any did. Each
# top's sign-off reads its partition's.
signoff: partition-final partition-views top-final frozen-layouts grade-top
	@status=0; \
	$(SIGNOFF) signoff/anther_partition.toml $(RELEASE) -j $(THREADS) --out build/signoff/anther_partition || status=1; \
	$(SIGNOFF) signoff/anther_mmu.toml $(RELEASE) -j $(THREADS) --out build/signoff/anther_mmu || status=1; \
	$(MAKE) --no-print-directory grade-signoff-partition || status=1; \
	$(MAKE) --no-print-directory grade-signoff-top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
