# ============================================================================
# checks.mk
# Project checks beside sign-off, and their self-test
# ============================================================================

CHECKS_BUILD    := build/checks
CHECKS_SCRATCH  := build/checks_scratch
CHECKS_THREADS  ?= 4
CHECKS_OPENROAD  = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)

.PHONY: checks check-scan check-reset check-flat-timing check-targets \
        check-flat-inputs check-selftest

checks: check-scan check-reset check-flat-timing check-targets

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The netlists that sign-off writes from the final databases, so the check
# follows both sign-off runs.
SCAN_PARTITION_INPUT ?= build/signoff/anther_partition/layout/final.v
SCAN_TOP_INPUT       ?= build/signoff/anther_mmu/layout/final.v

check-scan:
	@status=0; \
	THREADS=$(CHECKS_THREADS) scripts/scan_shift_sim.sh partition $(CHECKS_BUILD)/scan_partition \
	  $(SCAN_PARTITION_INPUT) || status=1; \
	THREADS=$(CHECKS_THREADS) scripts/scan_shift_sim.sh top $(CHECKS_BUILD)/scan_top \
	  $(SCAN_PARTITION_INPUT) $(SCAN_TOP_INPUT) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

RESET_TOP_NETLIST       ?= $(or $(TOP_NETLIST),build/anther_mmu/orfs/results/asap7/anther_mmu/base/1_2_yosys.v)
RESET_PARTITION_NETLIST ?= build/anther_partition/results/1_synth.v

check-reset:
	@scripts/reset_x_sim.sh $(CHECKS_BUILD)/reset rtl $(RESET_TOP_NETLIST) $(RESET_PARTITION_NETLIST)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# final: the levels' routed netlists and extracted parasitics as sign-off
# writes them. placed: netlists of the placed databases with parasitics
# estimated from placement and ideal clocks, for work before routing.
FLAT_INPUTS          ?= final
FLAT_SIGNOFF_TOP     ?= build/signoff/anther_mmu
FLAT_SIGNOFF_PART    ?= build/signoff/anther_partition
FLAT_PLACED_TOP      ?= build/anther_mmu/3_place.odb
FLAT_PLACED_PART     ?= build/anther_partition/placed.odb
FLAT_PLACED_DIR      := $(CHECKS_BUILD)/flat_inputs
FLAT_CONFIG_PART     ?= signoff/anther_partition.toml

ifeq ($(FLAT_INPUTS),placed)
FLAT_ENV = FLAT_INPUTS="placed databases, estimated parasitics, ideal clocks" \
           FLAT_TOP_NETLIST=$(FLAT_PLACED_DIR)/anther_mmu.v \
           FLAT_PARTITION_NETLIST=$(FLAT_PLACED_DIR)/anther_partition.v \
           FLAT_TOP_SPEF=$(FLAT_PLACED_DIR)/anther_mmu.spef \
           FLAT_PARTITION_SPEF=$(FLAT_PLACED_DIR)/anther_partition.spef \
           FLAT_PROPAGATED=0 \
           FLAT_PARTITION_CONFIG=$(FLAT_CONFIG_PART)
FLAT_PREREQUISITES = check-flat-inputs
else
FLAT_ENV = FLAT_INPUTS="routed netlists and extracted parasitics" \
           FLAT_TOP_NETLIST=$(FLAT_SIGNOFF_TOP)/layout/final.v \
           FLAT_PARTITION_NETLIST=$(FLAT_SIGNOFF_PART)/layout/final.v \
           FLAT_TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/CORNER.spef \
           FLAT_PARTITION_SPEF=$(FLAT_SIGNOFF_PART)/parasitics/CORNER.spef \
           FLAT_PROPAGATED=1 \
           FLAT_PARTITION_CONFIG=$(FLAT_CONFIG_PART)
FLAT_PREREQUISITES =
endif

check-flat-timing: $(FLAT_PREREQUISITES)
	@$(FLAT_ENV) FLAT_OUT=$(CHECKS_BUILD)/flat_timing THREADS=$(CHECKS_THREADS) \
	  sta -no_splash -exit scripts/flat_timing.tcl

# Placement estimates hold no corner, so one file serves SS and FF.
define CHECKS_FLAT_INPUT_TCL
read_db $$::env(INPUT_DB)
foreach lib [glob $$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  read_liberty $$lib
}
foreach lib $$::env(INPUT_LIBS) {
  read_liberty $$lib
}
source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $$::env(INPUT_OUT).spef
write_verilog $$::env(INPUT_OUT).v
endef
export CHECKS_FLAT_INPUT_TCL

check-flat-inputs:
	mkdir -p $(FLAT_PLACED_DIR)
	printf '%s\n' "$$CHECKS_FLAT_INPUT_TCL" > $(FLAT_PLACED_DIR)/write_inputs.tcl
	INPUT_DB=$(FLAT_PLACED_PART) INPUT_OUT=$(FLAT_PLACED_DIR)/anther_partition \
	  INPUT_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" \
	  $(CHECKS_OPENROAD) $(FLAT_PLACED_DIR)/write_inputs.tcl > $(FLAT_PLACED_DIR)/anther_partition.log 2>&1
	INPUT_DB=$(FLAT_PLACED_TOP) INPUT_OUT=$(FLAT_PLACED_DIR)/anther_mmu \
	  INPUT_LIBS="build/anther_partition/views/anther_partition_ss.lib" \
	  $(CHECKS_OPENROAD) $(FLAT_PLACED_DIR)/write_inputs.tcl > $(FLAT_PLACED_DIR)/anther_mmu.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGETS_PARTITION_DB    ?= build/anther_partition/final/anther_partition.odb
TARGETS_PARTITION_START ?= build/anther_partition/scan.odb
TARGETS_PARTITION_CTS   ?= build/anther_partition/cts.odb
TARGETS_TOP_DB          ?= build/anther_mmu/final/anther_mmu.odb
TARGETS_TOP_CTS         ?= $(or $(TOP_CTS_ODB),build/anther_mmu/4_cts.odb)
TARGETS_VIEWS           ?= build/anther_partition/views

check-targets:
	@status=0; \
	TARGETS_LEVEL=partition TARGETS_DB=$(TARGETS_PARTITION_DB) TARGETS_START_DB=$(TARGETS_PARTITION_START) \
	  TARGETS_CTS_DB=$(TARGETS_PARTITION_CTS) TARGETS_OUT=$(CHECKS_BUILD)/targets THREADS=$(CHECKS_THREADS) \
	  $(CHECKS_OPENROAD) scripts/check_targets.tcl 2>&1 | grep -E '^(PASS|FAIL|NOTE|TARGETS)'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_CTS_DB=$(TARGETS_TOP_CTS) \
	  TARGETS_VIEWS=$(TARGETS_VIEWS) TARGETS_OUT=$(CHECKS_BUILD)/targets THREADS=$(CHECKS_THREADS) \
	  $(CHECKS_OPENROAD) scripts/check_targets.tcl 2>&1 | grep -E '^(PASS|FAIL|NOTE|TARGETS)'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# ============================================================================
# Self-test: every check fails on a planted bad input
# ============================================================================

# A scan flop of a linked netlist loses its scan input (cut) or gets its
# scan enable tied low (enable).
define CHECKS_SCAN_PLANT_TCL
set platform $$::env(FLOW_HOME)/platforms/asap7
read_lef $$platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $$platform/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef
}
read_lef $$platform/lef/fakeram_256x128.lef
read_lef $$platform/lef/fakeregfile_128x64.lef
read_verilog $$::env(PLANT_NETLIST)
link_design anther_partition
set block [ord::get_db_block]
set flop [$$block findInst $$::env(PLANT_FLOP)]
if {$$::env(PLANT_KIND) eq "cut"} {
  set pin [$$flop findITerm SI]
  $$pin disconnect
  $$pin connect [odb::dbNet_create $$block planted_open]
} else {
  set pin [$$flop findITerm SE]
  $$pin disconnect
  set tie [odb::dbInst_create $$block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] planted_tie]
  set low [odb::dbNet_create $$block planted_low]
  [$$tie findITerm L] connect $$low
  $$pin connect $$low
}
write_verilog $$::env(PLANT_OUTPUT)
endef
export CHECKS_SCAN_PLANT_TCL

# Half of the RVT and LVT cells become SLVT.
define CHECKS_SLVT_PLANT_TCL
read_db $$::env(PLANT_DB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_(R|L)$$} [[$$inst getMaster] getName] _ASAP7_75t_SL slvt] && [incr count] % 2 == 0} {
    set master [$$db findMaster $$slvt]
    if {$$master ne "NULL" && ![$$inst isDoNotTouch]} {
      $$inst swapMaster $$master
    }
  }
}
write_db $$::env(PLANT_OUTPUT)
endef
export CHECKS_SLVT_PLANT_TCL

CHECKS_SELFTEST := $(CHECKS_SCRATCH)/selftest

# expect_failure NAME PATTERN COMMAND...: the command must fail with PATTERN in its output
define CHECKS_EXPECT_SH
expect_failure() {
  name=$$1; pattern=$$2; shift 2
  log=$(CHECKS_SELFTEST)/$$name.log
  "$$@" > $$log 2>&1
  code=$$?
  verdict=$$(grep -E "$$pattern" $$log | head -1)
  if [ $$code -ne 0 ] && [ -n "$$verdict" ]; then
    echo "SELFTEST PASS $$name: $$verdict"
  else
    echo "SELFTEST FAIL $$name: exit $$code, no line matching '$$pattern' in $$log"
    failed=1
  fi
}
endef
export CHECKS_EXPECT_SH

check-selftest: $(FLAT_PREREQUISITES)
	@rm -rf $(CHECKS_SELFTEST) && mkdir -p $(CHECKS_SELFTEST); \
	eval "$$CHECKS_EXPECT_SH"; \
	failed=0; \
	\
	echo "scan: unplanted run on $(SCAN_PARTITION_INPUT)"; \
	THREADS=$(CHECKS_THREADS) scripts/scan_shift_sim.sh partition $(CHECKS_SELFTEST)/scan_good $(SCAN_PARTITION_INPUT) \
	  > $(CHECKS_SELFTEST)/scan_good.log 2>&1; \
	netlist=$$(ls $(CHECKS_SELFTEST)/scan_good/*.v 2>/dev/null | grep -v -e scan_shift_tb -e cells_ | head -1); \
	case "$(SCAN_PARTITION_INPUT)" in *.v) netlist=$(SCAN_PARTITION_INPUT) ;; esac; \
	flop=$$(awk '$$1 == 1 && $$2 == 10 { print $$3 }' $(CHECKS_SELFTEST)/scan_good/chains.txt 2>/dev/null); \
	if ! tail -1 $(CHECKS_SELFTEST)/scan_good.log | grep -q '^SCAN SHIFT PASS' || [ -z "$$flop" ]; then \
	  echo "SELFTEST FAIL scan: the unplanted input does not pass, so nothing can be planted: $$(tail -1 $(CHECKS_SELFTEST)/scan_good.log)"; \
	  failed=1; \
	else \
	  printf '%s\n' "$$CHECKS_SCAN_PLANT_TCL" > $(CHECKS_SELFTEST)/scan_plant.tcl; \
	  for kind in cut enable; do \
	    PLANT_KIND=$$kind PLANT_NETLIST=$$netlist PLANT_FLOP="$$flop" PLANT_OUTPUT=$(CHECKS_SELFTEST)/partition_$$kind.v \
	      $(CHECKS_OPENROAD) $(CHECKS_SELFTEST)/scan_plant.tcl > $(CHECKS_SELFTEST)/scan_plant_$$kind.log 2>&1; \
	  done; \
	  expect_failure scan_cut 'SCAN SHIFT FAIL.*chain 1: ends after 9 flops' \
	    scripts/scan_shift_sim.sh partition $(CHECKS_SELFTEST)/scan_cut $(CHECKS_SELFTEST)/partition_cut.v; \
	  expect_failure scan_enable 'SCAN SHIFT FAIL.*first miss: 1 FAIL' \
	    scripts/scan_shift_sim.sh partition $(CHECKS_SELFTEST)/scan_enable $(CHECKS_SELFTEST)/partition_enable.v; \
	fi; \
	\
	cp -r rtl $(CHECKS_SELFTEST)/rtl_x; \
	sed -i "s/ing_ready <= '0;/ing_ready <= 'x;/" $(CHECKS_SELFTEST)/rtl_x/anther_north_ports.sv; \
	expect_failure reset_forced_x 'RESET X FAIL: rtl unknown: [a-z_, ]*ing_ready' \
	  scripts/reset_x_sim.sh $(CHECKS_SELFTEST)/reset_x $(CHECKS_SELFTEST)/rtl_x none none; \
	\
	expect_failure flat_missing_spef 'FLAT TIMING FAIL: missing .*planted_missing' \
	  env $(FLAT_ENV) FLAT_PARTITION_SPEF=$(CHECKS_SELFTEST)/planted_missing_CORNER.spef FLAT_OUT=$(CHECKS_SELFTEST)/flat_missing \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	$(FLAT_ENV) sh -c 'head -c 200000 $$FLAT_PARTITION_NETLIST' > $(CHECKS_SELFTEST)/partition_cut_short.v; \
	expect_failure flat_broken_netlist 'FLAT TIMING FAIL: .*(sta stopped|no result|Error)' \
	  env $(FLAT_ENV) FLAT_PARTITION_NETLIST=$(CHECKS_SELFTEST)/partition_cut_short.v FLAT_OUT=$(CHECKS_SELFTEST)/flat_broken \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	$(FLAT_ENV) sh -c 'sed "s/(axi_clk)/()/g" $$FLAT_TOP_NETLIST' > $(CHECKS_SELFTEST)/top_axi_clk_open.v; \
	expect_failure flat_no_reference 'FLAT TIMING FAIL: .*no register of the top is clocked by axi_clk' \
	  env $(FLAT_ENV) FLAT_TOP_NETLIST=$(CHECKS_SELFTEST)/top_axi_clk_open.v FLAT_OUT=$(CHECKS_SELFTEST)/flat_no_reference \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	expect_failure flat_unmatched_budget 'FLAT TIMING FAIL: .*port budget credit_\* matches no port' \
	  env $(FLAT_ENV) FLAT_PARTITION_CONFIG=tests/cases/flat_budget_unmatched.toml FLAT_OUT=$(CHECKS_SELFTEST)/flat_unmatched \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	\
	printf '%s\n' "$$CHECKS_SLVT_PLANT_TCL" > $(CHECKS_SELFTEST)/slvt_plant.tcl; \
	PLANT_DB=$(TARGETS_PARTITION_DB) PLANT_OUTPUT=$(CHECKS_SELFTEST)/partition_slvt.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_SELFTEST)/slvt_plant.tcl > $(CHECKS_SELFTEST)/slvt_plant.log 2>&1; \
	expect_failure targets_slvt 'FAIL  SLVT .* above 28' \
	  env TARGETS_LEVEL=partition TARGETS_DB=$(CHECKS_SELFTEST)/partition_slvt.odb \
	  TARGETS_START_DB=$(TARGETS_PARTITION_START) TARGETS_CTS_DB=$(TARGETS_PARTITION_CTS) \
	  TARGETS_OUT=$(CHECKS_SELFTEST)/targets $(CHECKS_OPENROAD) scripts/check_targets.tcl; \
	\
	mkdir -p $(CHECKS_SELFTEST)/views_late; \
	for corner in ss ff; do \
	  perl -0pe 's/(_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([0-9.]+)/$$1 . ($$2 + 200)/ge' \
	    $(TARGETS_VIEWS)/anther_partition_$$corner.lib > $(CHECKS_SELFTEST)/views_late/anther_partition_$$corner.lib; \
	done; \
	expect_failure targets_view_late 'FAIL  clk SS insertion .* from the target, beyond 30' \
	  env TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_CTS_DB=$(TARGETS_TOP_CTS) \
	  TARGETS_VIEWS=$(CHECKS_SELFTEST)/views_late TARGETS_OUT=$(CHECKS_SELFTEST)/targets_late \
	  $(CHECKS_OPENROAD) scripts/check_targets.tcl; \
	\
	exit $$failed
