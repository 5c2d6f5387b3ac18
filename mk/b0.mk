# Stepping B0: register clock gating

B0_DIR := build/b0
B0_SRC := $(B0_DIR)/src
B0_RTL_PATCH := b0/rtl.patch
B0_TB_PATCH := $(wildcard b0/tb.patch)
B0_LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/common/level.mk GRADE=b0
B0_TOP_MAKE = $(MAKE) --no-print-directory -f flow/cuyo_rou/stages.mk GRADE=b0

.PHONY: b0-src b0-epoch_bank b0-slot_tracker b0-cuyo_rou

# Patched copies of A1's RTL and testbench
# B0 is A1 with its own edits, so its patches apply without fuzz to A1's
# patched copy. The key holds the sums of everything that goes into it.
b0-src: $(B0_SRC)/patched

$(B0_DIR)/src.key: a1-src FORCE
	@mkdir -p $(@D)
	@$(A1_STAMP) $@ $(A1_SOURCES) $(A1_RTL_PATCH) $(A1_TB_PATCH) $(B0_RTL_PATCH) $(B0_TB_PATCH)

$(B0_SRC)/patched: $(B0_DIR)/src.key
	@echo "b0: patching copies of A1's rtl/ and tb/ into $(B0_SRC)"
	rm -rf $(B0_SRC) $(B0_SRC).new
	mkdir -p $(B0_SRC).new
	cp -r $(A1_SRC)/rtl $(A1_SRC)/tb $(B0_SRC).new/
	patch -d $(B0_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(B0_RTL_PATCH))
	$(if $(B0_TB_PATCH),patch -d $(B0_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(B0_TB_PATCH)))
	mv $(B0_SRC).new $(B0_SRC)
	touch $@

# A partition to its layout stream and its views for the top
b0-epoch_bank b0-slot_tracker: b0-%: b0-src
	+$(B0_LEVEL_MAKE) LEVEL=$* final gds views

# Stages of a B0 level, as b0-place-slot_tracker
b0-%-epoch_bank b0-%-slot_tracker: b0-src
	+$(B0_LEVEL_MAKE) LEVEL=$(lastword $(subst -, ,$@)) $*

# The top, from B0's RTL and B0's partitions' views
b0-cuyo_rou: b0-src
	+$(B0_TOP_MAKE) final gds

b0-%-cuyo_rou: b0-src
	+$(B0_TOP_MAKE) $*

# Checks of stepping B0
# Each takes B0's own builds and sign-off outputs; SIGNOFF_OUT is the folder
# of the sign-off runs, as for release 1.2's checks.
B0_LEVELS := epoch_bank slot_tracker cuyo_rou
b0_def = build/b0/$(1)/results/6_final.def
B0_PARTITION_LEFS := build/b0/epoch_bank/results/epoch_bank.lef build/b0/slot_tracker/results/slot_tracker.lef

.PHONY: check-floorplan-b0 check-targets-b0 check-views-b0 check-flat-clock-b0 flat-timing-b0 flat-kinds-b0 \
  leakage-b0 $(addprefix scan-b0-,$(B0_LEVELS))

# Utilization at the specification's 50% and 54%, macros, pins, layers and chains
check-floorplan-b0:
	@status=0; for level in $(B0_LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level --def $(call b0_def,$$level) \
	    --settings flow/common/platform.mk flow/$$level/config.mk flow/stepping_b0/$$level.mk || status=1; \
	done; exit $$status

# SLVT share of every level, the L and its channels, and the IR split
check-targets-b0:
	python3 scripts/check_targets.py slvt $(foreach level,$(B0_LEVELS),$(call b0_def,$(level)))
	python3 scripts/check_targets.py top $(call b0_def,cuyo_rou) --lef $(KIT_LEFS) $(B0_PARTITION_LEFS)
	python3 scripts/check_targets.py ir $(SIGNOFF_OUT)/cuyo_rou_b0/report.json \
	  $(SIGNOFF_OUT)/epoch_bank_b0/report.json $(SIGNOFF_OUT)/slot_tracker_b0/report.json

# Corner order of B0's partition views and of its hand-off views
check-views-b0:
	python3 scripts/view_corners.py --level epoch_bank=build/b0/epoch_bank/results \
	  --level slot_tracker=build/b0/slot_tracker/results --level cuyo_rou=build/handoff/b0

# Insertion delay at SS over the whole hierarchy
check-flat-clock-b0:
	python3 scripts/check_flat_clock.py --sdc constraints/cuyo_rou.sdc \
	  --netlist $(SIGNOFF_OUT)/epoch_bank_b0/layout/final.v $(SIGNOFF_OUT)/slot_tracker_b0/layout/final.v \
	    $(SIGNOFF_OUT)/cuyo_rou_b0/layout/final.v \
	  --spef cuyo_rou=$(SIGNOFF_OUT)/cuyo_rou_b0/parasitics/SS.spef \
	    $(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst =, ,$(copy)))=$(SIGNOFF_OUT)/$(word 2,$(subst =, ,$(copy)))_b0/parasitics/SS.spef)

# Setup at SS and hold at FF in both modes, flat over every level
flat-timing-b0:
	python3 scripts/flat_timing.py --work $(FLAT_TIMING_WORK)/cuyo_rou_b0 --threads $(FLAT_THREADS) \
	  --sdc constraints/cuyo_rou.sdc --paths $(FLAT_PATHS) \
	  --netlist $(SIGNOFF_OUT)/epoch_bank_b0/layout/final.v $(SIGNOFF_OUT)/slot_tracker_b0/layout/final.v \
	    $(SIGNOFF_OUT)/cuyo_rou_b0/layout/final.v \
	  --spef cuyo_rou=$(SIGNOFF_OUT)/cuyo_rou_b0/parasitics/{corner}.spef \
	    $(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst =, ,$(copy)))=$(SIGNOFF_OUT)/$(word 2,$(subst =, ,$(copy)))_b0/parasitics/{corner}.spef)

# The setup paths of B0's flat timing at SS in mode func, by kind
flat-kinds-b0:
	python3 scripts/flat_kinds.py $(FLAT_TIMING_WORK)/cuyo_rou_b0/func_SS.txt

# Scan shift through every chain of each B0 level's routed netlist
$(addprefix scan-b0-,$(B0_LEVELS)): scan-b0-%:
	+$(MAKE) --no-print-directory scan-$* SCAN_NETLIST=build/b0/$*/results/6_final.v \
	  SCAN_PARTITION_NETLISTS="build/b0/epoch_bank/results/6_final.v build/b0/slot_tracker/results/6_final.v" \
	  SCAN_WORK=build/work_scan/b0

# Leakage at SS of each B0 level's routed netlist, and of the whole block,
# by the rule of mk/grade.mk
leakage_netlist_b0 = build/b0/$(1)/results/6_final.v
leakage_views_b0 = build/b0/epoch_bank/results/epoch_bank_SS.lib build/b0/slot_tracker/results/slot_tracker_SS.lib

# Setup slack at the gates' enables of a B0 partition at one stage, at SS in
# func, as b0-gating-slot_tracker GATING_STAGE=3_place
GATING_STAGE ?= 3_place
.PHONY: b0-gating-epoch_bank b0-gating-slot_tracker
b0-gating-epoch_bank b0-gating-slot_tracker: b0-gating-%:
	+$(B0_LEVEL_MAKE) LEVEL=$* gating GATING_STAGE=$(GATING_STAGE)
