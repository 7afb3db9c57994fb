# ============================================================================
# block_eco.mk
# Frozen block top on the ECO'd partition's views
# ============================================================================

# Included after flow/top.mk, eco/eco.mk and eco/partition_eco.mk, whose
# frozen top, patched copy and ECO'd partition it reads.
ifeq ($(and $(TOP_ECO_ODB),$(TOP_SCRIPTS),$(ECO_TREE),$(ECO_PART_VIEWS),$(SIGNOFF)),)
$(error eco/block_eco.mk must be included after flow/top.mk, eco/eco.mk and eco/partition_eco.mk)
endif

ECO_BLOCK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_BLOCK_BUILD    := build/eco_mmu
ECO_BLOCK_FINAL    := $(ECO_BLOCK_BUILD)/final
ECO_BLOCK_REPORTS  := $(ECO_BLOCK_BUILD)/reports
ECO_BLOCK_LOGS     := $(ECO_BLOCK_BUILD)/logs
ECO_BLOCK_ODB      := $(ECO_BLOCK_FINAL)/anther_mmu.odb
ECO_BLOCK_GDS      := $(ECO_BLOCK_FINAL)/anther_mmu.gds
ECO_BLOCK_DESIGN   := $(ECO_BLOCK_BUILD)/anther_mmu_eco.json
ECO_BLOCK_TREE     := $(patsubst $(ECO_BLOCK_ROOT)/%,%,$(ECO_TREE))
ECO_BLOCK_SIGNOFF  := build/signoff/anther_mmu_eco
ECO_BLOCK_THREADS  := 6
ECO_BLOCK_LIBS     := $(foreach corner,ss tt ff,$(ECO_PART_VIEWS)/anther_partition_$(corner).lib)

.PHONY: eco-block eco-block-signoff

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# The frozen top's last ECO round goes through the frozen final stage
# unchanged. Only the partition's Liberty, LEF and GDS are the ECO'd ones,
# and the router markers are those of the frozen round.
eco-block: $(ECO_BLOCK_ODB) $(ECO_BLOCK_GDS)

# Partition views, partition GDS, reports, final folder, logs
eco_block_final = \
	mkdir -p $(4) $(3) $(5); \
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) TOP_THREADS=$(ECO_BLOCK_THREADS) \
	  TOP_ECO_ODB=$(TOP_ECO_ODB) TOP_ECO_DRC=$(TOP_ECO_DRC) TOP_SDC=$(TOP_SDC) \
	  PARTITION_VIEWS=$(1) PARTITION_GDS=$(2) \
	  TOP_REPORTS=$(3) TOP_FINAL=$(4) TOP_FINAL_ODB=$(4)/anther_mmu.odb TOP_FINAL_GDS=$(4)/anther_mmu.gds \
	  /usr/bin/time -f 'elapsed %e s, peak %M kB' \
	  openroad -exit -no_init -no_splash -threads $(ECO_BLOCK_THREADS) -log $(5)/6_final.log $(TOP_SCRIPTS)/top_final.tcl

$(ECO_BLOCK_ODB) $(ECO_BLOCK_GDS) &: $(TOP_ECO_ODB) $(TOP_SDC) $(ECO_BLOCK_LIBS) $(ECO_PART_VIEWS)/anther_partition.lef \
                                    $(ECO_PART_FINAL)/anther_partition.gds \
                                    $(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_rc.tcl \
                                    $(TOP_SCRIPTS)/top_checks.tcl $(TOP_SCRIPTS)/partition_gds.py
	$(call eco_block_final,$(ECO_PART_VIEWS),$(ECO_PART_FINAL)/anther_partition.gds,$(ECO_BLOCK_REPORTS),$(ECO_BLOCK_FINAL),$(ECO_BLOCK_LOGS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The block's design file is the patched copy's, with its paths under
# build/eco_tree. The bench test demotion reads its case table from the
# working folder, which only the patched copy holds, so it is left out here
# and run from build/eco_tree below, as for the ECO'd partition.
$(ECO_BLOCK_DESIGN): $(ECO_TREE)/applied
	mkdir -p $(@D)
	sed -e 's#"\(rtl\|tb\|models\|tests\)/#"$(ECO_BLOCK_TREE)/\1/#' -e '/"+test=demotion",$$/d' \
	  $(ECO_TREE)/designs/anther_mmu.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	mv $@.new $@

# The ECO'd partition's sign-off (make eco-partition-signoff) must have
# passed on its current GDS and RTL first, because the check levels reads
# its report. The second run goes on when the first fails, and the target
# fails if either did.
# Configuration, output folder, output folder of the run from the copy
eco_block_signoff = \
	@status=0; \
	$(SIGNOFF) $(1) $(RELEASE) -j $(ECO_BLOCK_THREADS) --out $(2) || status=1; \
	( cd $(ECO_TREE) && $(SIGNOFF) $(ECO_BLOCK_ROOT)/$(1) \
	    -D root=$(ECO_BLOCK_ROOT) -D design=designs/anther_mmu.json \
	    --only bench,gatesim -j $(ECO_BLOCK_THREADS) --out $(ECO_BLOCK_ROOT)/$(3) ) || status=1; \
	exit $$status

eco-block-signoff: $(ECO_BLOCK_ODB) $(ECO_BLOCK_GDS) $(ECO_BLOCK_DESIGN)
	$(call eco_block_signoff,signoff/anther_mmu_eco.toml,$(ECO_BLOCK_SIGNOFF),$(ECO_BLOCK_BUILD)/signoff_tree)
