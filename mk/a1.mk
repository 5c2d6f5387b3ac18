# Stepping A1 of the top

A1_DIR := build/a1
A1_SRC := $(A1_DIR)/src
A1_SYNTH := $(A1_DIR)/synth
A1_STAMP := flow/common/stamp.sh
A1_RTL_PATCH := eco/a1/rtl.patch
A1_TB_PATCH ?= eco/a1/tb.patch
A1_METAL := eco/a1/metal.mk
A1_METAL_MAKE = $(MAKE) --no-print-directory -f $(A1_METAL)
A1_SOURCES := $(sort $(shell find rtl tb -type f))

.PHONY: a1-src synth-a1 a1-cuyo_rou a1-cuyo_rou_eco FORCE
FORCE:

$(A1_RTL_PATCH) $(A1_TB_PATCH) $(A1_METAL):
	@echo "a1: $@ is missing"; exit 1

# Patched copies of the RTL and the testbench
# The key holds the sums of rtl/, tb/ and both patches, so the copies are
# made again on a change of content and never on a change of date alone.
# Each patch must apply without fuzz, because A1 is A0 with its own edits
# and nothing else.
a1-src: $(A1_SRC)/patched

$(A1_DIR)/src.key: $(A1_RTL_PATCH) $(A1_TB_PATCH) FORCE
	@mkdir -p $(@D)
	@$(A1_STAMP) $@ $(A1_SOURCES) $(A1_RTL_PATCH) $(A1_TB_PATCH)

$(A1_SRC)/patched: $(A1_DIR)/src.key
	@echo "a1: patching copies of rtl/ and tb/ into $(A1_SRC)"
	rm -rf $(A1_SRC) $(A1_SRC).new
	mkdir -p $(A1_SRC).new
	cp -r rtl tb $(A1_SRC).new/
	patch -d $(A1_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(A1_RTL_PATCH))
	patch -d $(A1_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(A1_TB_PATCH))
	mv $(A1_SRC).new $(A1_SRC)
	touch $@

# Synthesis of the A1 top, by the A0 top's own stage and settings
# The file list is the one of flow/cuyo_rou/config.mk, taken from the patched
# copy. It is expanded only when the recipe runs, after the copy exists.
A1_TOP_RTL = $(A1_SRC)/rtl/rou_pkg.sv \
  $(filter-out $(A1_SRC)/rtl/rou_pkg.sv,$(wildcard $(A1_SRC)/rtl/rou_*.sv)) \
  $(wildcard $(A1_SRC)/rtl/top_*.sv) $(A1_SRC)/rtl/cuyo_rou.sv

synth-a1: a1-src
	+$(TOP_MAKE) synth WORK_DIR=$(A1_SYNTH) RESULTS_DIR=$(A1_SYNTH) REPORTS_DIR=$(A1_SYNTH)/reports \
	  LOG_DIR=$(A1_SYNTH)/logs VERILOG_FILES="$(A1_TOP_RTL)"

# Metal-only change on A0's final databases of both revisions
# One make of the top brings both the final database and its stream up, so
# that a parallel make never runs the final stage twice.
a1-cuyo_rou: $(A1_METAL)
	+$(TOP_MAKE) final gds
	+$(A1_METAL_MAKE) REVISION=base

a1-cuyo_rou_eco: eco-cuyo_rou $(A1_METAL)
	+$(A1_METAL_MAKE) REVISION=eco
