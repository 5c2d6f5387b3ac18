# Project checks beside sign-off

SIGNOFF_OUT ?= build/signoff
FLOORPLAN_LEVELS := epoch_bank slot_tracker cuyo_rou
FINAL_DEF = build/$(1)/results/6_final.def
KIT_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
KIT_LEFS := $(addprefix $(KIT_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
PARTITION_COPIES := u_bank0=epoch_bank u_bank1=epoch_bank u_bank2=epoch_bank u_bank3=epoch_bank u_slot_tracker=slot_tracker

.PHONY: check-floorplan check-targets check-targets-eco check-flat-clock check-selftests flat-timing flat-timing-eco \
  flat-timing-selftest check-eco-budgets check-targets-a1 check-targets-eco-a1 flat-timing-a1 flat-timing-eco-a1 \
  check-eco-budgets-a1 check-views

# Floorplan and scan targets of every level's final layout
check-floorplan:
	@status=0; for level in $(FLOORPLAN_LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level --def $(call FINAL_DEF,$$level) \
	    --settings flow/common/platform.mk flow/$$level/config.mk || status=1; \
	done; exit $$status

# SLVT share, the L and its channels, and the IR split from sign-off's reports
check-targets:
	python3 scripts/check_targets.py slvt $(foreach level,$(FLOORPLAN_LEVELS),$(call FINAL_DEF,$(level)))
	python3 scripts/check_targets.py top $(call FINAL_DEF,cuyo_rou) --lef $(KIT_LEFS) \
	  build/epoch_bank/results/epoch_bank.lef build/slot_tracker/results/slot_tracker.lef
	python3 scripts/check_targets.py ir $(SIGNOFF_OUT)/cuyo_rou/report.json \
	  $(SIGNOFF_OUT)/epoch_bank/report.json $(SIGNOFF_OUT)/slot_tracker/report.json

# The IR split of the ECO revision
check-targets-eco:
	python3 scripts/check_targets.py ir $(SIGNOFF_OUT)/cuyo_rou_eco/report.json \
	  $(SIGNOFF_OUT)/epoch_bank/report.json $(SIGNOFF_OUT)/slot_tracker/report.json

# The IR split of stepping A1 in both revisions
check-targets-a1:
	python3 scripts/check_targets.py ir $(SIGNOFF_OUT)/cuyo_rou_a1/report.json \
	  $(SIGNOFF_OUT)/epoch_bank/report.json $(SIGNOFF_OUT)/slot_tracker/report.json

check-targets-eco-a1:
	python3 scripts/check_targets.py ir $(SIGNOFF_OUT)/cuyo_rou_eco_a1/report.json \
	  $(SIGNOFF_OUT)/epoch_bank/report.json $(SIGNOFF_OUT)/slot_tracker/report.json

# Insertion delay at SS over the whole hierarchy, from sign-off's netlists and parasitics
check-flat-clock:
	python3 scripts/check_flat_clock.py \
	  --netlist $(SIGNOFF_OUT)/epoch_bank/layout/final.v $(SIGNOFF_OUT)/slot_tracker/layout/final.v \
	    $(SIGNOFF_OUT)/cuyo_rou/layout/final.v \
	  --spef cuyo_rou=$(SIGNOFF_OUT)/cuyo_rou/parasitics/SS.spef \
	    $(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst =, ,$(copy)))=$(SIGNOFF_OUT)/$(word 2,$(subst =, ,$(copy)))/parasitics/SS.spef)

# Setup at SS and hold at FF in both modes, timed flat over every level
# The netlists and parasitics come from sign-off's runs. FLAT_SOURCE=flow takes
# the flow's final netlists and its one extracted SPEF at both corners.
FLAT_SOURCE ?= signoff
FLAT_TIMING_WORK ?= build/flat_timing
FLAT_THREADS ?= 3
flat_netlist = $(if $(filter flow,$(FLAT_SOURCE)),$(2)/6_final.v,$(SIGNOFF_OUT)/$(1)/layout/final.v)
flat_spef = $(if $(filter flow,$(FLAT_SOURCE)),$(2)/6_final.spef,$(SIGNOFF_OUT)/$(1)/parasitics/{corner}.spef)
FLAT_PARTITIONS = --netlist $(call flat_netlist,epoch_bank,build/epoch_bank/results) \
  $(call flat_netlist,slot_tracker,build/slot_tracker/results)
FLAT_COPIES = $(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst =, ,$(copy)))=$(call \
  flat_spef,$(word 2,$(subst =, ,$(copy))),build/$(word 2,$(subst =, ,$(copy)))/results))

flat-timing:
	python3 scripts/flat_timing.py --work $(FLAT_TIMING_WORK)/cuyo_rou --threads $(FLAT_THREADS) \
	  $(FLAT_PARTITIONS) $(call flat_netlist,cuyo_rou,build/cuyo_rou/results) \
	  --spef cuyo_rou=$(call flat_spef,cuyo_rou,build/cuyo_rou/results) $(FLAT_COPIES)

# The ECO revision, with its overlay of the port budgets
flat-timing-eco:
	python3 scripts/flat_timing.py --work $(FLAT_TIMING_WORK)/cuyo_rou_eco --threads $(FLAT_THREADS) \
	  $(FLAT_PARTITIONS) $(call flat_netlist,cuyo_rou_eco,build/eco/results) \
	  --spef cuyo_rou=$(call flat_spef,cuyo_rou_eco,build/eco/results) $(FLAT_COPIES) \
	  --sdc constraints/cuyo_rou.sdc eco/cuyo_rou_eco.sdc

# Stepping A1 of both revisions, on the databases of the metal-only change
flat-timing-a1:
	python3 scripts/flat_timing.py --work $(FLAT_TIMING_WORK)/cuyo_rou_a1 --threads $(FLAT_THREADS) \
	  $(FLAT_PARTITIONS) $(call flat_netlist,cuyo_rou_a1,build/a1/base/results) \
	  --spef cuyo_rou=$(call flat_spef,cuyo_rou_a1,build/a1/base/results) $(FLAT_COPIES)

flat-timing-eco-a1:
	python3 scripts/flat_timing.py --work $(FLAT_TIMING_WORK)/cuyo_rou_eco_a1 --threads $(FLAT_THREADS) \
	  $(FLAT_PARTITIONS) $(call flat_netlist,cuyo_rou_eco_a1,build/a1/eco/results) \
	  --spef cuyo_rou=$(call flat_spef,cuyo_rou_eco_a1,build/a1/eco/results) $(FLAT_COPIES) \
	  --sdc constraints/cuyo_rou.sdc eco/cuyo_rou_eco.sdc

# Time the broken two-level cases
flat-timing-selftest:
	python3 scripts/flat_timing.py --selftest --work $(FLAT_TIMING_WORK) --threads $(FLAT_THREADS)

# The ECO's 50% budgets on the raster and ticket ports, as sign-off read its constraints
# The locked 40% port entries bind first in sign-off's sdc check, so this reads
# the effective SDC of every mode and corner of the ECO's sign-off run.
check-eco-budgets:
	python3 scripts/check_eco_budgets.py --timing $(SIGNOFF_OUT)/cuyo_rou_eco/timing --def build/eco/results/6_final.def

# The same budgets on the ECO revision's stepping A1
check-eco-budgets-a1:
	python3 scripts/check_eco_budgets.py --timing $(SIGNOFF_OUT)/cuyo_rou_eco_a1/timing \
	  --def build/a1/eco/results/6_final.def

# Corner order of the timing views that the top and the chip read
# Each partition's views and each revision's hand-off views must be faster at
# TT than at SS and at FF than at TT, arc by arc, so that no fast view holds
# the slow corner's delays.
HANDOFF_REVISIONS := base eco base_a1 eco_a1
check-views:
	python3 scripts/view_corners.py --level epoch_bank=build/epoch_bank/results \
	  --level slot_tracker=build/slot_tracker/results \
	  $(foreach revision,$(HANDOFF_REVISIONS),--level cuyo_rou=build/handoff/$(revision))

# Each own check fails on its broken case
check-selftests:
	python3 scripts/check_eco_budgets.py --selftest
	python3 scripts/check_floorplan.py --selftest
	python3 scripts/check_targets.py selftest
	python3 scripts/check_flat_clock.py --selftest
	python3 scripts/view_corners.py --selftest
	python3 scripts/flat_timing.py --selftest --work $(FLAT_TIMING_WORK) --threads $(FLAT_THREADS)
