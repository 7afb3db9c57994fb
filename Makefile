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
# grade's (anther_partition_1100, anther_mmu_1100), the grade's with the
# bench and gate simulation from the grade tree. All four levels are built
# to GDS first, and the frozen release's layouts, which the [frozen] tables
# compare with (flow/frozen.mk). Each top's sign-off reads its partition's,
# and the own checks read both levels' sign-off folders. Each step writes
# its exit status to build/signoff/status and does not stop the others;
# the target prints every step's status and fails if any step did. With
# make -j the two speeds' steps run side by side.
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_STEPS  := anther_partition anther_mmu anther_partition_1100 anther_mmu_1100 checks grade_checks

# Step name, command
signoff_step = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); ( $(2) ); echo $$? > $(SIGNOFF_STATUS)/$(1)

.PHONY: signoff-partition-1000 signoff-mmu-1000 signoff-checks-1000 \
        signoff-partition-1100 signoff-mmu-1100 signoff-checks-1100

signoff-partition-1000: partition-final partition-views frozen-layouts
	@$(call signoff_step,anther_partition,$(SIGNOFF) signoff/anther_partition.toml $(RELEASE) -j $(THREADS) --out build/signoff/anther_partition)

signoff-mmu-1000: signoff-partition-1000 top-final frozen-layouts
	@$(call signoff_step,anther_mmu,$(SIGNOFF) signoff/anther_mmu.toml $(RELEASE) -j $(THREADS) --out build/signoff/anther_mmu)

signoff-checks-1000: signoff-mmu-1000
	@$(call signoff_step,checks,$(MAKE) --no-print-directory checks)

signoff-partition-1100: partition-final grade-partition
	@$(call signoff_step,anther_partition_1100,$(MAKE) --no-print-directory grade-signoff-partition)

signoff-mmu-1100: signoff-partition-1100 top-final grade-top
	@$(call signoff_step,anther_mmu_1100,$(MAKE) --no-print-directory grade-signoff-top)

signoff-checks-1100: signoff-mmu-1100
	@$(call signoff_step,grade_checks,$(MAKE) --no-print-directory grade-checks)

signoff: signoff-checks-1000 signoff-checks-1100
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo "no status"); \
	  echo "signoff: $$step exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
