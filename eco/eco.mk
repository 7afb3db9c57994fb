# ============================================================================
# eco.mk
# Patched copy of the frozen sources for the late change
# ============================================================================

ECO_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_TREE        := $(ECO_ROOT)/build/eco_tree
ECO_FROZEN      := rtl tb tests signoff designs models doc flow
ECO_RTL_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/rtl/*.patch))
ECO_TB_PATCHES  := $(sort $(wildcard $(ECO_ROOT)/eco/tb/*.patch))
ECO_PATCHES     := $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES)

# Every prerequisite is an absolute path. A relative folder name such as
# signoff would name the phony target of the same name and run it.
ECO_INPUTS := $(shell find $(addprefix $(ECO_ROOT)/,$(ECO_FROZEN))) \
              $(wildcard $(ECO_ROOT)/eco/rtl $(ECO_ROOT)/eco/tb) \
              $(ECO_PATCHES) $(ECO_ROOT)/eco/eco.mk

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/applied

# Folders are inputs as well as files, so that a patch or a source that is
# added, removed or renamed also rebuilds the copy. The list of applied
# patches is written last, and only when every patch applied.
$(ECO_TREE)/applied: $(ECO_INPUTS)
	@if [ -z "$(ECO_RTL_PATCHES)" ]; then echo "eco-tree: no patch in eco/rtl"; exit 1; fi
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cd $(ECO_ROOT) && cp -R $(ECO_FROZEN) $(ECO_TREE)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $${patch_file#$(ECO_ROOT)/}"; \
	  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch_file; then \
	    echo "eco-tree: $${patch_file#$(ECO_ROOT)/} does not apply cleanly"; \
	    exit 1; \
	  fi; \
	done
	printf '%s\n' $(patsubst $(ECO_ROOT)/%,%,$(ECO_PATCHES)) > $@

# Bench on the patched copy
.PHONY: eco-bench

eco-bench: $(ECO_TREE)/applied
	cd $(ECO_TREE) && $(SIGNOFF) signoff/anther_partition.toml --only lock,design,bench --out $(ECO_ROOT)/build/signoff/eco_bench_partition
	cd $(ECO_TREE) && $(SIGNOFF) signoff/anther_mmu.toml --only lock,design,bench --out $(ECO_ROOT)/build/signoff/eco_bench_mmu

# Mutants and coverage on the patched copy. The partition's configuration
# sets nothing for either, and its RTL is drawn from within the top's, so
# only the top's configuration is run.
.PHONY: eco-mutants eco-coverage

eco-mutants: $(ECO_TREE)/applied
	cd $(ECO_TREE) && $(SIGNOFF) signoff/anther_mmu.toml --only mutants -j $(THREADS) --out $(ECO_ROOT)/build/signoff/eco_mutants_mmu

eco-coverage: $(ECO_TREE)/applied
	cd $(ECO_TREE) && $(SIGNOFF) signoff/anther_mmu.toml --only coverage -j $(THREADS) --out $(ECO_ROOT)/build/signoff/eco_coverage_mmu
