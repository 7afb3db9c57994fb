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

.PHONY: frozen-layouts

frozen-layouts: $(FROZEN_SRC)/Makefile
	$(MAKE) --no-print-directory -C $(FROZEN_SRC) partition-final partition-views top-final

$(FROZEN_SRC)/Makefile:
	rm -rf $(FROZEN_SRC)
	mkdir -p $(FROZEN_SRC) $(FROZEN_BUILD)
	git archive --format=tar $(FROZEN_COMMIT) | tar -x -C $(FROZEN_SRC)
	ln -sfn ../build $(FROZEN_SRC)/build
