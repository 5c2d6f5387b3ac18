# Stepping A1 stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LEVEL := cuyo_rou

export FLOW_DIR := flow
include $(FLOW_DIR)/common/platform.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk
include tools/tools.mk

# Threads
A1_THREADS ?= 4
export NUM_CORES = $(A1_THREADS)

# Start database of each revision
# A1 of the base revision starts from the base's final database, and A1 of
# the ECO revision from the ECO's, each with its own constraints.
REVISION ?= base
ifeq ($(REVISION),base)
START_DIR ?= build/$(LEVEL)/results
export A1_EXTRA_SDC :=
else ifeq ($(REVISION),eco)
START_DIR ?= build/eco/results
export A1_EXTRA_SDC := eco/cuyo_rou_eco.sdc
else
$(error REVISION must be base or eco, not $(REVISION))
endif
export A1_START_DB := $(START_DIR)/6_final.odb
export A1_START_SPEF := $(START_DIR)/6_final.spef

# A1 folders
export WORK_DIR := build/a1/$(REVISION)
export RESULTS_DIR := $(WORK_DIR)/results
export REPORTS_DIR := $(WORK_DIR)/reports
export LOG_DIR := $(WORK_DIR)/logs
A1_DB := $(RESULTS_DIR)/6_final.odb
A1_GDS := $(RESULTS_DIR)/6_final.gds
PARTITION_GDS := $(foreach part,$(PARTITIONS),$(PARTITION_DIR)/$(part)/results/6_final.gds)
STAMP := $(FLOW_DIR)/common/stamp.sh

.PHONY: a1 FORCE
.DEFAULT_GOAL := a1
FORCE:

a1: $(A1_GDS) $(REPORTS_DIR)/spare_table.rst

# Spare wiring, routing of the changed nets, and the final database
# The edit and the final timing read the start database. The touched nets
# are routed in a session of their own from DEF, in which every other net
# is held as special wiring, and their routes are spliced back.
$(WORK_DIR)/a1.key: $(A1_START_DB) $(A1_START_SPEF) FORCE
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@$(STAMP) $@ $(A1_START_DB) $(A1_START_SPEF) $(SDC_FILE) $(A1_EXTRA_SDC) $(FLOW_DIR)/common/load.tcl \
	  $(FLOW_DIR)/$(LEVEL)/clocks.tcl eco/a1/metal.tcl eco/a1/points.tcl eco/a1/hold_wires.py eco/a1/route.tcl \
	  eco/a1/def_to_db.tcl eco/a1/final.tcl $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) $(PARTITION_LEFS) \
	  COMMAND="$(RUN_PNR)" LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" FILL="$(FILL_CELLS)" \
	  LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) RULES=$(RCX_RULES)

$(A1_DB): $(WORK_DIR)/a1.key
	@echo "A1 of the $(REVISION) revision of $(LEVEL)"
	$(RUN_PNR) eco/a1/metal.tcl 2>&1 | tee $(LOG_DIR)/a1_edit.log
	python3 eco/a1/hold_wires.py hold --edit $(WORK_DIR)/a1_edit.def --touched $(WORK_DIR)/a1_touched.txt \
	  --tech-lef $(TECH_LEF) --out $(WORK_DIR)/a1_held.def 2>&1 | tee $(LOG_DIR)/a1_hold.log
	$(RUN_PNR) eco/a1/route.tcl 2>&1 | tee $(LOG_DIR)/a1_route.log
	python3 eco/a1/hold_wires.py splice --edit $(WORK_DIR)/a1_edit.def --routed $(WORK_DIR)/a1_routed.def \
	  --touched $(WORK_DIR)/a1_touched.txt --out $(RESULTS_DIR)/6_final.def 2>&1 | tee $(LOG_DIR)/a1_splice.log
	$(RUN_PNR) eco/a1/def_to_db.tcl 2>&1 | tee $(LOG_DIR)/a1_db.log
	$(RUN_PNR) eco/a1/final.tcl 2>&1 | tee $(LOG_DIR)/a1_final.log

# Spare map, read from the final database
$(REPORTS_DIR)/spare_table.rst: $(A1_DB) eco/a1/spare_table.tcl
	A1_DB=$(A1_DB) A1_REVISION=$(REVISION) A1_TABLE=$@ $(RUN_PNR) eco/a1/spare_table.tcl 2>&1 | \
	  tee $(LOG_DIR)/spare_table.log

# Layout stream, with the cells' and the partitions' own layouts merged in
$(WORK_DIR)/gds.key: $(A1_DB) FORCE
	@$(STAMP) $@ $(A1_DB) $(FLOW_DIR)/$(LEVEL)/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  $(GDS_FILES) $(PARTITION_GDS) EMPTY="$(GDS_ALLOW_EMPTY)"

$(A1_GDS): $(WORK_DIR)/gds.key
	@echo "layout stream of A1 of the $(REVISION) revision"
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/$(LEVEL)/gds.py --def $(RESULTS_DIR)/6_final.def --top $(DESIGN_NAME) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(GDS_FILES) \
	  --blocks $(PARTITION_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(LOG_DIR)/gds.log
