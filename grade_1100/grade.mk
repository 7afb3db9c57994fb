# ============================================================================
# grade.mk
# Speed grade 1100 MHz on the frozen outline
# ============================================================================

# The grade's own changes (grade_1100/patches) are applied to a copy of
# the sources, the grade tree, and the grade's constraints replace the
# functional ones there. The frozen flow then runs on the tree: the
# partition flow with PARTITION_ROOT set to the tree, and the top flow with
# its scripts and constraints taken from the tree. Released sources and
# builds are never touched.

GRADE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GRADE          := $(GRADE_ROOT)/build/grade_1100
GRADE_TREE     := $(GRADE)/tree
GRADE_STAGING  := $(GRADE)/staging
GRADE_PATCHES  := $(sort $(wildcard $(GRADE_ROOT)/grade_1100/patches/*.patch))
GRADE_BASE     := rtl tb tests signoff designs models doc flow
GRADE_SOURCES  := $(shell find $(addprefix $(GRADE_ROOT)/,$(GRADE_BASE)) $(GRADE_ROOT)/grade_1100 $(GRADE_ROOT)/scripts) \
                  $(GRADE_ROOT)/Makefile
GRADE_PART     := $(GRADE_ROOT)/build/anther_partition_1100
GRADE_TOP      := build/anther_mmu_1100
GRADE_SIGNOFF  := build/signoff
GRADE_THREADS  ?= 8
GRADE_TOP_THREADS ?= 6

.PHONY: grade-tree grade-partition-place grade-partition grade-top-place grade-top grade-gap grade-classes \
        grade-signoff-partition grade-signoff-top grade-checks grade-flat-timing signoff-1100 \
        grade-signoff-partition-status

# ----------------------------------------------------------------------------
# Grade tree
# ----------------------------------------------------------------------------

# The copy is written in a staging folder and synchronised by content, so
# that a file whose content is unchanged keeps its date and the stages that
# read it stand. The list of applied patches is written last.
grade-tree: $(GRADE_TREE)/applied

$(GRADE_TREE)/applied: $(GRADE_SOURCES) $(GRADE_PATCHES)
	rm -rf $(GRADE_STAGING)
	mkdir -p $(GRADE_STAGING) $(GRADE_TREE)
	cd $(GRADE_ROOT) && cp -R $(GRADE_BASE) $(GRADE_STAGING)/
	cp -R $(GRADE_ROOT)/scripts $(GRADE_STAGING)/
	cp $(GRADE_ROOT)/grade_1100/sdc/*.sdc $(GRADE_STAGING)/flow/sdc/
	@for patch_file in $(GRADE_PATCHES); do \
	  echo "grade-tree: applying $${patch_file#$(GRADE_ROOT)/}"; \
	  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(GRADE_STAGING) < $$patch_file; then \
	    echo "grade-tree: $${patch_file#$(GRADE_ROOT)/} does not apply cleanly"; \
	    exit 1; \
	  fi; \
	done
	rsync -rlc --delete --exclude applied $(GRADE_STAGING)/ $(GRADE_TREE)/
	printf '%s\n' $(patsubst $(GRADE_ROOT)/%,%,$(GRADE_PATCHES)) > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The frozen partition flow, with its root at the tree: RTL, flow settings,
# stage scripts and constraints all come from there. Stamps are kept beside
# the tree, so that a tree written again with the same content rebuilds
# nothing.
GRADE_PART_MAKE = $(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile \
                    PARTITION_ROOT=$(GRADE_TREE) PARTITION_BUILD=$(GRADE_PART) \
                    STAMP_DIR=$(GRADE)/stamps PARTITION_THREADS=$(GRADE_THREADS)

grade-partition-place: $(GRADE_TREE)/applied
	$(GRADE_PART_MAKE) partition-place

grade-partition: $(GRADE_TREE)/applied
	$(GRADE_PART_MAKE) partition-final partition-views

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top flow takes the partition's GDS and placed database from the
# environment, where the calling make exports the frozen partition's, so
# both are named here.
GRADE_TOP_MAKE = $(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile \
                   PARTITION_ROOT=$(GRADE_TREE) PARTITION_BUILD=$(GRADE_PART) \
                   STAMP_DIR=$(GRADE)/stamps PARTITION_THREADS=$(GRADE_THREADS) \
                   TOP_BUILD=$(GRADE_TOP) TOP_THREADS=$(GRADE_TOP_THREADS) \
                   TOP_SCRIPTS=$(GRADE_TREE)/flow/top \
                   TOP_SDC=$(GRADE_TREE)/flow/sdc/anther_mmu.sdc \
                   TOP_SHIFT_SDC=$(GRADE_TREE)/flow/sdc/anther_mmu_shift.sdc \
                   PARTITION_SDC=$(GRADE_TREE)/flow/sdc/anther_partition.sdc \
                   PARTITION_GDS=$(GRADE_PART)/final/anther_partition.gds \
                   PARTITION_DB=$(GRADE_PART)/placed.odb

# A third round on the routed top (5_5_eco) swaps flavours alone and keeps
# every wire, and the final stage reads it. On each path under the margin
# the launching register takes its L twin and the capturing register's
# clock buffers their R twins, each kept only where setup improves and
# hold does not fall. At 0.909 ns the first round's full reroute left the
# pool totals' free space at -1.5 ps, on a 20-bit carry chain that is SL
# throughout, and the resizer's own setup repair stopped with a
# segmentation fault on the routed database (run top-1100).
GRADE_TOP_ECO3         := $(GRADE_TOP)/5_5_eco.odb
GRADE_TOP_SETUP_MARGIN ?= 10

# A fourth round (5_6_eco) reads the constraints again over the routed
# parasitics, as sign-off does, puts a repeater midway on each routed wire
# that misses its slew limit or delays a setup miss by more than 20 ps,
# repairs hold to 5 ps and reroutes incrementally; the final stage reads
# it. The second round's
# new nets keep off M6 over the partitions, and one that it split at the
# spine ran 209 um down the spine on M2 to M5 to a south port buffer,
# which left -62.4 ps after that round and -23.6 ps after the third (run
# top-1100-wire).
GRADE_TOP_ECO4         := $(GRADE_TOP)/5_6_eco.odb
GRADE_TOP_MAKE += TOP_ECO_ODB=$(GRADE_TOP_ECO4) TOP_ECO_DRC=$(GRADE_TOP)/reports/5_6_eco_drc.rpt

# The grade's second round keeps one free site beside each new cell, as
# in run signoff-release-2.1, where its router ended the first pass with
# no marker.
GRADE_TOP_MAKE += TOP_ECO2_PADDING=1

$(GRADE_TOP)/5_4_eco.spef: $(GRADE_TOP)/5_4_eco.odb $(GRADE_TREE)/flow/top/top_eco.tcl
	ECO_STEP=extract ECO_INPUT=$< ECO_SPEF=$@ \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(GRADE_TOP)/logs/5_5_extract.log $(GRADE_TREE)/flow/top/top_eco.tcl

$(GRADE_TOP_ECO3): $(GRADE_TOP)/5_4_eco.odb $(GRADE_TOP)/5_4_eco.spef $(GRADE_TREE)/flow/top/top_eco.tcl \
                   $(GRADE_TREE)/flow/sdc/anther_mmu.sdc
	ECO_STEP=repair ECO_REROUTE=none ECO_REPAIR=skew ECO_SETUP_MARGIN=$(GRADE_TOP_SETUP_MARGIN) \
	  ECO_INPUT=$(GRADE_TOP)/5_4_eco.odb ECO_SPEF=$(GRADE_TOP)/5_4_eco.spef ECO_OUTPUT=$@ \
	  ECO_NAME=5_5_eco ECO_MARKERS=$(GRADE_TOP)/reports/5_4_eco_drc.rpt \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(GRADE_TOP)/logs/5_5_eco.log $(GRADE_TREE)/flow/top/top_eco.tcl

$(GRADE_TOP)/5_5_eco.spef: $(GRADE_TOP_ECO3) $(GRADE_TREE)/flow/top/top_eco.tcl
	ECO_STEP=extract ECO_INPUT=$< ECO_SPEF=$@ \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(GRADE_TOP)/logs/5_6_extract.log $(GRADE_TREE)/flow/top/top_eco.tcl

$(GRADE_TOP_ECO4): $(GRADE_TOP_ECO3) $(GRADE_TOP)/5_5_eco.spef $(GRADE_TREE)/flow/top/top_eco.tcl \
                   $(GRADE_TREE)/flow/sdc/anther_mmu.sdc
	ECO_STEP=repair ECO_REROUTE=incremental ECO_REPAIR=wire \
	  ECO_INPUT=$(GRADE_TOP_ECO3) ECO_SPEF=$(GRADE_TOP)/5_5_eco.spef ECO_OUTPUT=$@ \
	  ECO_NAME=5_6_eco ECO_MARKERS=$(GRADE_TOP)/reports/5_5_eco_drc.rpt \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(GRADE_TOP)/logs/5_6_eco.log $(GRADE_TREE)/flow/top/top_eco.tcl

grade-top-place: grade-partition
	$(GRADE_TOP_MAKE) top-place

grade-top: grade-partition
	$(GRADE_TOP_MAKE) top-final

# ----------------------------------------------------------------------------
# Gap at 0.909 ns on the released layouts
# ----------------------------------------------------------------------------

# Times the routed metal-only partition alone, the frozen top alone on the
# partition's view, as sign-off times it, and both flat, on the parasitics
# that their sign-off extracted, with the grade's constraints. Needs the sign-off folders of release 1.1's metal-only
# partition and frozen top.
GRADE_GAP         ?= $(GRADE)/gap
GRADE_GAP_PART    ?= $(GRADE_SIGNOFF)/anther_partition_metal
GRADE_GAP_TOP     ?= $(GRADE_SIGNOFF)/anther_mmu
GRADE_GAP_VIEW    ?= build/anther_partition/views/anther_partition_ss.lib

grade-gap:
	mkdir -p $(GRADE_GAP)
	GAP_SLACK_PS=2000 GAP_OUT=$(GRADE_GAP)/partition_SS.tsv GAP_CORNER=SS GAP_LEVEL=partition \
	  GAP_SDC=grade_1100/sdc/anther_partition.sdc \
	  GAP_NETLIST=$(GRADE_GAP_PART)/layout/final.v GAP_SPEF=$(GRADE_GAP_PART)/parasitics/SS.spef \
	  sta -no_splash -exit -threads 4 grade_1100/flow/gap_timing.tcl > $(GRADE_GAP)/partition_SS.log 2>&1
	GAP_SLACK_PS=2000 GAP_OUT=$(GRADE_GAP)/top_SS.tsv GAP_CORNER=SS GAP_LEVEL=top \
	  GAP_SDC=grade_1100/sdc/anther_mmu.sdc GAP_VIEW=$(GRADE_GAP_VIEW) \
	  GAP_TOP_NETLIST=$(GRADE_GAP_TOP)/layout/final.v GAP_TOP_SPEF=$(GRADE_GAP_TOP)/parasitics/SS.spef \
	  sta -no_splash -exit -threads 4 grade_1100/flow/gap_timing.tcl > $(GRADE_GAP)/top_SS.log 2>&1
	GAP_SLACK_PS=2000 GAP_OUT=$(GRADE_GAP)/flat_SS.tsv GAP_CORNER=SS GAP_LEVEL=flat \
	  GAP_SDC=grade_1100/sdc/anther_mmu.sdc \
	  GAP_TOP_NETLIST=$(GRADE_GAP_TOP)/layout/final.v GAP_PARTITION_NETLIST=$(GRADE_GAP_PART)/layout/final.v \
	  GAP_TOP_SPEF=$(GRADE_GAP_TOP)/parasitics/SS.spef GAP_PARTITION_SPEF=$(GRADE_GAP_PART)/parasitics/SS.spef \
	  sta -no_splash -exit -threads 4 grade_1100/flow/gap_timing.tcl > $(GRADE_GAP)/flat_SS.log 2>&1
	python3 grade_1100/flow/gap_classes.py $(GRADE_GAP)/partition_SS.tsv $(GRADE_GAP)/top_SS.tsv $(GRADE_GAP)/flat_SS.tsv \
	  | tee $(GRADE_GAP)/classes.txt

# The same classes on the grade's own sign-off outputs
grade-classes:
	$(MAKE) --no-print-directory grade-gap GRADE_GAP=$(GRADE)/closed \
	  GRADE_GAP_PART=$(GRADE_SIGNOFF)/anther_partition_1100 GRADE_GAP_TOP=$(GRADE_SIGNOFF)/anther_mmu_1100 \
	  GRADE_GAP_VIEW=$(GRADE_PART)/views/anther_partition_ss.lib

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Design files of the grade, from the tree's, with their paths under the
# tree. The bench test demotion reads its case table from the working
# folder, which only the tree holds, so it is left out here and run from the
# tree below, as for the late change.
GRADE_DESIGNS := $(GRADE)/anther_partition_1100.json $(GRADE)/anther_mmu_1100.json

$(GRADE)/anther_%_1100.json: $(GRADE_TREE)/applied
	mkdir -p $(@D)
	sed -e 's#"flow/sdc/\(anther_[a-z]*\)\.sdc"#"grade_1100/sdc/\1.sdc"#' \
	    -e 's#"\(rtl\|tb\|models\|tests\|flow\)/#"build/grade_1100/tree/\1/#' -e '/"+test=demotion",$$/d' \
	  $(GRADE_TREE)/designs/anther_$*.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	mv $@.new $@

# Configuration, output name. The run from the root is the sign-off; the
# run from the tree adds bench and gate simulation with the demotion test.
# The second run goes on when the first fails, and the target fails if
# either did.
grade_signoff = \
	@status=0; \
	$(SIGNOFF) signoff/$(1).toml $(RELEASE) -j $(GRADE_SIGNOFF_THREADS) --out $(GRADE_SIGNOFF)/$(1) || status=1; \
	( cd $(GRADE_TREE) && $(SIGNOFF) $(GRADE_ROOT)/signoff/$(1).toml \
	    -D root=$(GRADE_ROOT) -D design=designs/$(2).json -D sdc=flow/sdc \
	    --only bench,gatesim -j $(GRADE_SIGNOFF_THREADS) --out $(GRADE_ROOT)/$(GRADE_SIGNOFF)/$(1)_tree ) || status=1; \
	exit $$status

GRADE_SIGNOFF_THREADS ?= $(THREADS)

grade-signoff-partition: $(GRADE_DESIGNS) grade-partition
	$(call grade_signoff,anther_partition_1100,anther_partition)

grade-signoff-top: $(GRADE_DESIGNS) grade-top
	$(call grade_signoff,anther_mmu_1100,anther_mmu)

# ----------------------------------------------------------------------------
# Own checks and flat timing
# ----------------------------------------------------------------------------

# The frozen checks, run from the tree so that their scripts read the
# grade's constraints and the late change's RTL, on the grade's databases,
# netlists and sign-off outputs: scan shift through every chain, four-state
# reset, targets (SLVT share, utilization, pin sides, channel widths, clock
# trees at SS and FF) and flat timing across both levels at 0.909 ns (func
# and shift, SS and FF).
GRADE_CHECKS_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) -f $(GRADE_TREE)/scripts/checks.mk SHELL=/bin/bash \
  CHECKS_BUILD=$(GRADE)/checks CHECKS_THREADS=$(THREADS) \
  SCAN_PARTITION_INPUT=$(GRADE_ROOT)/$(GRADE_SIGNOFF)/anther_partition_1100/layout/final.v \
  SCAN_TOP_INPUT=$(GRADE_ROOT)/$(GRADE_SIGNOFF)/anther_mmu_1100/layout/final.v \
  RESET_TOP_NETLIST=$(GRADE_ROOT)/$(GRADE_TOP)/orfs/results/asap7/anther_mmu/base/1_2_yosys.v \
  RESET_PARTITION_NETLIST=$(GRADE_PART)/results/1_synth.v \
  FLAT_SIGNOFF_TOP=$(GRADE_ROOT)/$(GRADE_SIGNOFF)/anther_mmu_1100 \
  FLAT_SIGNOFF_PART=$(GRADE_ROOT)/$(GRADE_SIGNOFF)/anther_partition_1100 \
  FLAT_CONFIG_PART=$(GRADE_ROOT)/signoff/anther_partition_1100.toml \
  TARGETS_PARTITION_DB=$(GRADE_PART)/final/anther_partition.odb \
  TARGETS_PARTITION_START=$(GRADE_PART)/scan.odb \
  TARGETS_PARTITION_CTS=$(GRADE_PART)/cts.odb \
  TARGETS_TOP_DB=$(GRADE_ROOT)/$(GRADE_TOP)/final/anther_mmu.odb \
  TARGETS_TOP_CTS=$(GRADE_ROOT)/$(GRADE_TOP)/4_cts.odb \
  TARGETS_VIEWS=$(GRADE_PART)/views

# Flat timing reads the sign-off's netlists and parasitics, so it follows
# both sign-off runs.
grade-checks: $(GRADE_TREE)/applied
	$(GRADE_CHECKS_MAKE) checks

grade-flat-timing: $(GRADE_TREE)/applied
	$(GRADE_CHECKS_MAKE) check-flat-timing

# ----------------------------------------------------------------------------
# Release of the grade
# ----------------------------------------------------------------------------

# From an empty build folder: the frozen partition and block (the start of
# each configuration's frozen check) and both levels of the grade to GDS,
# then the sign-off command with --release on both configurations and the
# own checks with flat timing. The partition's sign-off runs beside the
# top's build, and the block's follows, because it reads the partition's
# report. Every step runs even when an earlier one fails, and the target
# fails if any did.
GRADE_PART_STATUS := $(GRADE)/signoff_partition.status

grade-signoff-partition-status: partition-final grade-partition $(GRADE_DESIGNS)
	rm -f $(GRADE_PART_STATUS)
	-$(MAKE) --no-print-directory grade-signoff-partition; echo $$? > $(GRADE_PART_STATUS)

signoff-1100: partition-final top-final grade-top grade-signoff-partition-status
	@status=0; \
	test "$$(cat $(GRADE_PART_STATUS))" = 0 || { echo "signoff-1100: the partition's sign-off failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-signoff-top || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status
