# ============================================================================
# frozen.mk
# Layouts of the frozen release, which sign-off compares outlines and pins with
# ============================================================================

# The frozen release is commit f6b671b (README, releases). Its partition and
# block at 1000 MHz set the outline, pins and pin order that every later
# layout of both levels keeps. make frozen-layouts takes that commit's files
# from the repository's history (git archive) into build/frozen/src, whose
# build folder is build/frozen/build, and runs that commit's own flow there
# to the final databases, with its own thread counts. The sign-off
# configurations of both 1000 MHz levels read their [frozen] start from
# build/frozen/build (variable frozen).
FROZEN_COMMIT := f6b671b
FROZEN        := build/frozen
FROZEN_SRC    := $(FROZEN)/src
FROZEN_BUILD  := $(FROZEN)/build

# That commit's flow/top.mk takes the partition's placed database and GDS
# from the environment where they are set ('?='), and this tree's
# flow/top.mk exports its own partition's (absolute paths). Every variable
# that flow/top.mk exports, apart from FLOW_HOME and PYTHON_EXE, is taken
# out of the sub-make's environment, so that the frozen block is built on
# the frozen partition alone and does not wait for this tree's partition,
# which make -j builds beside it.
FROZEN_UNSET  := PARTITION_DB PARTITION_GDS PARTITION_SDC PARTITION_VIEWS PARTITION_MACRO_LIBS \
                 TOP_THREADS TOP_NETLIST TOP_SDC TOP_SHIFT_SDC TOP_FLOORPLAN_ODB TOP_PDN_ODB \
                 TOP_PLACE_ODB TOP_REPORTS TOP_SCAN_ODB TOP_CTS_ODB TOP_GRT_ODB TOP_ROUTE_ODB \
                 TOP_ECO_ODB TOP_ECO_DRC TOP_FINAL TOP_FINAL_ODB TOP_FINAL_GDS

.PHONY: frozen-layouts

frozen-layouts: $(FROZEN_SRC)/Makefile
	env $(addprefix -u ,$(FROZEN_UNSET)) \
	  $(MAKE) --no-print-directory -C $(FROZEN_SRC) partition-final partition-views top-final

$(FROZEN_SRC)/Makefile:
	rm -rf $(FROZEN_SRC)
	mkdir -p $(FROZEN_SRC) $(FROZEN_BUILD)
	git archive --format=tar $(FROZEN_COMMIT) | tar -x -C $(FROZEN_SRC)
	ln -sfn ../build $(FROZEN_SRC)/build
