# Speed grade 1 GHz
#
# The base revision with stepping A1's function, built again for a 1.0 ns core
# clock in release 1.2's outlines, with every level in its own folder under
# build/1ghz. Each level's settings over its own are in flow/grade_1ghz.

GRADE_LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/common/level.mk GRADE=1ghz
GRADE_TOP_MAKE = $(MAKE) --no-print-directory -f flow/cuyo_rou/stages.mk GRADE=1ghz

.PHONY: grade-epoch_bank grade-slot_tracker grade-cuyo_rou

# A partition to its layout stream and its views for the top
grade-epoch_bank grade-slot_tracker: grade-%:
	+$(GRADE_LEVEL_MAKE) LEVEL=$* final gds views

# Stages of a grade level, as grade-place-slot_tracker
grade-%-epoch_bank grade-%-slot_tracker:
	+$(GRADE_LEVEL_MAKE) LEVEL=$(lastword $(subst -, ,$@)) $*

# The top, from A1's RTL and the grade partitions' views
grade-cuyo_rou: a1-src
	+$(GRADE_TOP_MAKE) final gds

grade-%-cuyo_rou: a1-src
	+$(GRADE_TOP_MAKE) $*

# Checks of the grade
# Each takes the grade's own builds and sign-off outputs; SIGNOFF_OUT is the
# folder of the sign-off runs, as for release 1.2's checks.
GRADE_LEVELS := epoch_bank slot_tracker cuyo_rou
grade_def = build/1ghz/$(1)/results/6_final.def
GRADE_PARTITION_LEFS := build/1ghz/epoch_bank/results/epoch_bank.lef build/1ghz/slot_tracker/results/slot_tracker.lef

.PHONY: check-views-1ghz check-floorplan-1ghz check-targets-1ghz check-flat-clock-1ghz flat-timing-1ghz flat-kinds-1ghz \
  $(addprefix scan-1ghz-,$(GRADE_LEVELS))

# Utilization at the specification's 50% and 54%, macros, pins, layers and chains
check-floorplan-1ghz:
	@status=0; for level in $(GRADE_LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level --def $(call grade_def,$$level) \
	    --settings flow/common/platform.mk flow/$$level/config.mk flow/grade_1ghz/$$level.mk || status=1; \
	done; exit $$status

# SLVT share of every level, the L and its channels, and the IR split
check-targets-1ghz:
	python3 scripts/check_targets.py slvt $(foreach level,$(GRADE_LEVELS),$(call grade_def,$(level)))
	python3 scripts/check_targets.py top $(call grade_def,cuyo_rou) --lef $(KIT_LEFS) $(GRADE_PARTITION_LEFS)
	python3 scripts/check_targets.py ir $(SIGNOFF_OUT)/cuyo_rou_1ghz/report.json \
	  $(SIGNOFF_OUT)/epoch_bank_1ghz/report.json $(SIGNOFF_OUT)/slot_tracker_1ghz/report.json

# Insertion delay at SS over the whole hierarchy
# Corner order of the grade's partition views and of its hand-off views
check-views-1ghz:
	python3 scripts/view_corners.py --level epoch_bank=build/1ghz/epoch_bank/results \
	  --level slot_tracker=build/1ghz/slot_tracker/results --level cuyo_rou=build/handoff/1ghz

check-flat-clock-1ghz:
	python3 scripts/check_flat_clock.py --sdc constraints/cuyo_rou_1ghz.sdc \
	  --netlist $(SIGNOFF_OUT)/epoch_bank_1ghz/layout/final.v $(SIGNOFF_OUT)/slot_tracker_1ghz/layout/final.v \
	    $(SIGNOFF_OUT)/cuyo_rou_1ghz/layout/final.v \
	  --spef cuyo_rou=$(SIGNOFF_OUT)/cuyo_rou_1ghz/parasitics/SS.spef \
	    $(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst =, ,$(copy)))=$(SIGNOFF_OUT)/$(word 2,$(subst =, ,$(copy)))_1ghz/parasitics/SS.spef)

# Setup at SS and hold at FF in both modes, flat over every level.
# FLAT_PATHS=20000 lists every endpoint of the worst 20,000 in each summary,
# which flat-kinds-1ghz sorts by kind.
FLAT_PATHS ?= 5
flat-timing-1ghz:
	python3 scripts/flat_timing.py --work $(FLAT_TIMING_WORK)/cuyo_rou_1ghz --threads $(FLAT_THREADS) \
	  --sdc constraints/cuyo_rou_1ghz.sdc --paths $(FLAT_PATHS) \
	  --netlist $(SIGNOFF_OUT)/epoch_bank_1ghz/layout/final.v $(SIGNOFF_OUT)/slot_tracker_1ghz/layout/final.v \
	    $(SIGNOFF_OUT)/cuyo_rou_1ghz/layout/final.v \
	  --spef cuyo_rou=$(SIGNOFF_OUT)/cuyo_rou_1ghz/parasitics/{corner}.spef \
	    $(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst =, ,$(copy)))=$(SIGNOFF_OUT)/$(word 2,$(subst =, ,$(copy)))_1ghz/parasitics/{corner}.spef)

# The setup paths of the grade's flat timing at SS in mode func, by kind
flat-kinds-1ghz:
	python3 scripts/flat_kinds.py $(FLAT_TIMING_WORK)/cuyo_rou_1ghz/func_SS.txt

# Scan shift through every chain of each grade level's routed netlist
$(addprefix scan-1ghz-,$(GRADE_LEVELS)): scan-1ghz-%:
	+$(MAKE) --no-print-directory scan-$* SCAN_NETLIST=build/1ghz/$*/results/6_final.v \
	  SCAN_PARTITION_NETLISTS="build/1ghz/epoch_bank/results/6_final.v build/1ghz/slot_tracker/results/6_final.v" \
	  SCAN_WORK=build/work_scan/1ghz

# Leakage at SS of each level's routed netlist, for release 1.2 (A1 of the
# base revision) and for the grade, and of the whole block with each
# partition counted once for each copy. The register files' view is typical
# only and stands in at SS.
KIT_LIB_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
LEAKAGE_KIT_LIBS = $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
  $(KIT_LIB_DIR)/fakeregfile_128x64.lib
LEAKAGE_WORK ?= build/leakage
leakage_netlist_release = $(if $(filter cuyo_rou,$(1)),build/a1/base/results/6_final.v,build/$(1)/results/6_final.v)
leakage_netlist_1ghz = build/1ghz/$(1)/results/6_final.v
leakage_views_release = build/epoch_bank/results/epoch_bank_SS.lib build/slot_tracker/results/slot_tracker_SS.lib
leakage_views_1ghz = build/1ghz/epoch_bank/results/epoch_bank_SS.lib build/1ghz/slot_tracker/results/slot_tracker_SS.lib
leakage_copies = $(if $(filter epoch_bank,$(1)),4,1)

.PHONY: leakage-release leakage-1ghz leakage-b0
leakage-release leakage-1ghz leakage-b0: leakage-%:
	@mkdir -p $(LEAKAGE_WORK)/$*
	@set -e; rm -f $(LEAKAGE_WORK)/$*/total.txt; \
	$(foreach level,$(GRADE_LEVELS), \
	  LEAKAGE_LIBS="$(LEAKAGE_KIT_LIBS) $(if $(filter cuyo_rou,$(level)),$(leakage_views_$*))" \
	  LEAKAGE_NETLIST=$(call leakage_netlist_$*,$(level)) LEAKAGE_TOP=$(level) \
	  LEAKAGE_OUT=$(LEAKAGE_WORK)/$*/$(level).txt \
	  sta -no_splash -no_init -exit scripts/leakage.tcl > $(LEAKAGE_WORK)/$*/$(level).log 2>&1; \
	  awk -v copies=$(call leakage_copies,$(level)) '$$1 == "leakage" { printf "%-14s %8.3f mW x %d\n", $$2, $$3 * 1000, copies; \
	    total += $$3 * 1000 * copies } END { if (NR != 1) exit 1 }' $(LEAKAGE_WORK)/$*/$(level).txt \
	    | tee -a $(LEAKAGE_WORK)/$*/total.txt;) \
	awk '{ total += $$2 * $$5 } END { printf "leakage at SS of the block ($*): %.3f mW\n", total }' $(LEAKAGE_WORK)/$*/total.txt
