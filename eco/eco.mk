# Cuyo-ROU ECO stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LEVEL := cuyo_rou

export FLOW_DIR := flow
include $(FLOW_DIR)/common/platform.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk
include tools/tools.mk

# Threads
ECO_THREADS ?= 2
export NUM_CORES = $(ECO_THREADS)

# Base revision
# The base is built by its own flow, unchanged, and the ECO starts from its
# routed database, before fill. BASE_DIR can name a copy of its results.
BASE_DIR ?= build/$(LEVEL)/results
export ECO_BASE_DB := $(BASE_DIR)/5_2_route.odb
export ECO_BASE_SPEF := $(BASE_DIR)/5_2_route.spef
BASE_NETLIST := $(BASE_DIR)/6_final.v

# ECO folders and constraints
export ECO_DIR := eco
export ECO_SDC := $(ECO_DIR)/cuyo_rou_eco.sdc
export WORK_DIR := build/eco
export RESULTS_DIR := $(WORK_DIR)/results
export REPORTS_DIR := $(WORK_DIR)/reports
export LOG_DIR := $(WORK_DIR)/logs
ECO_DB := $(RESULTS_DIR)/6_final.odb
ECO_GDS := $(RESULTS_DIR)/6_final.gds
ECO_NETLIST := $(RESULTS_DIR)/6_final.v
PARTITION_GDS := $(foreach part,$(PARTITIONS),$(PARTITION_DIR)/$(part)/results/6_final.gds)
STAMP := $(FLOW_DIR)/common/stamp.sh

.PHONY: eco FORCE
FORCE:

eco: $(ECO_GDS)

# Pins, repair, incremental route, fill and final database
$(WORK_DIR)/eco.key: $(ECO_BASE_DB) $(ECO_BASE_SPEF) FORCE
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@$(STAMP) $@ $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(SDC_FILE) $(ECO_SDC) $(FLOW_DIR)/common/load.tcl \
	  $(FLOW_DIR)/$(LEVEL)/clocks.tcl $(ECO_DIR)/eco.tcl $(ECO_DIR)/pins.tcl $(PARTITION_SLOW_LIBS) \
	  $(PARTITION_FAST_LIBS) $(wildcard $(TOOL_HOOKS)/route.tcl) COMMAND="$(RUN_PNR)" LIBS="$(SLOW_LIB_FILES)" \
	  FAST_LIBS="$(FAST_LIB_FILES)" DONT_USE="$(LAYOUT_DONT_USE_CELLS)" FILL="$(FILL_CELLS)" \
	  HOLD_MARGIN=$(HOLD_SLACK_MARGIN) LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) RULES=$(RCX_RULES)

$(ECO_DB): $(WORK_DIR)/eco.key
	@echo "ECO of $(LEVEL)"
	$(RUN_PNR) $(ECO_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log

$(ECO_NETLIST): $(ECO_DB)

# Layout stream, with the cells' and the partitions' own layouts merged in
$(WORK_DIR)/gds.key: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DB) $(FLOW_DIR)/$(LEVEL)/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  $(GDS_FILES) $(PARTITION_GDS) EMPTY="$(GDS_ALLOW_EMPTY)"

$(ECO_GDS): $(WORK_DIR)/gds.key
	@echo "layout stream of the $(LEVEL) ECO"
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/$(LEVEL)/gds.py --def $(RESULTS_DIR)/6_final.def --top $(DESIGN_NAME) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(GDS_FILES) \
	  --blocks $(PARTITION_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(LOG_DIR)/gds.log

# Static IR drop of the ECO's grid, by the top's own script
IR_PARTITION_REPORTS ?= $(foreach part,$(PARTITIONS),build/signoff/$(part)/report.json)
.PHONY: ir
ir: $(ECO_DB)
	@echo "IR drop of the $(LEVEL) ECO"
	IR_DB=$(ECO_DB) IR_SPEF=$(RESULTS_DIR)/6_final.spef IR_SUPPLY_V=0.7 IR_INPUT_ACTIVITY=0.2 \
	  IR_PARTITION_MW="$$(python3 scripts/partition_power.py $(IR_PARTITION_REPORTS))" \
	  $(RUN_PNR) $(FLOW_DIR)/$(LEVEL)/ir.tcl 2>&1 | tee $(LOG_DIR)/ir.log

# Equivalence of the ECO netlist with the base netlist
include tools/eco.mk
