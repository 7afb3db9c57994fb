# ============================================================================
# Makefile
# Anther-MMU build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
SIGNOFF := signoff run

export FLOW_HOME ?= /opt/orfs/flow

include flow/stamps.mk
include flow/partition.mk
include flow/top.mk
include scripts/checks.mk

.PHONY: all test bench mutants coverage early check-floorplan check-floorplan-selftest signoff views clean

all: partition-place top-place

# ----------------------------------------------------------------------------
# Tests run on every landing
# ----------------------------------------------------------------------------

test: bench mutants partition-place check-floorplan check-floorplan-selftest early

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

early: $(PARTITION_BUILD)/placed.odb $(TOP_NETLIST) $(PARTITION_VIEWS)/anther_partition_tt.lib
	$(SIGNOFF) signoff/anther_partition.toml --early $(PARTITION_BUILD)/placed.odb --out build/signoff/early_partition
	$(SIGNOFF) signoff/anther_mmu.toml --early $(TOP_NETLIST) --out build/signoff/early_mmu

# ----------------------------------------------------------------------------
# Sign-off of both levels, partition first
# ----------------------------------------------------------------------------

signoff:
	$(SIGNOFF) signoff/anther_partition.toml --out build/signoff/anther_partition
	$(SIGNOFF) signoff/anther_mmu.toml --out build/signoff/anther_mmu

clean:
	rm -rf build/*
