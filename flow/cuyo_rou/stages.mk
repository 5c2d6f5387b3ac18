# Stages of the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LEVEL := cuyo_rou

export FLOW_DIR := flow
include $(FLOW_DIR)/common/platform.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk
include tools/tools.mk

# Build folders
export WORK_DIR := build/$(LEVEL)
export RESULTS_DIR := $(WORK_DIR)/results
export REPORTS_DIR := $(WORK_DIR)/reports
export LOG_DIR := $(WORK_DIR)/logs
export SYNTH_NETLIST := $(RESULTS_DIR)/1_synth.v
export PRIMARY_SUFFIX

STAMP := $(FLOW_DIR)/common/stamp.sh
LEVEL_DIR := $(FLOW_DIR)/$(LEVEL)
FLOORPLAN_DB := $(RESULTS_DIR)/2_floorplan.odb
PLACE_DB := $(RESULTS_DIR)/3_place.odb

.PHONY: synth floorplan place check report image FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# Synthesis, by the partitions' own stage with the partitions as blocks
$(SYNTH_NETLIST): $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) FORCE
	+$(MAKE) --no-print-directory -f $(FLOW_DIR)/common/level.mk LEVEL=$(LEVEL) synth

# Partition views come from the partitions' own flows
$(PARTITION_LEFS) $(PARTITION_SLOW_LIBS):
	@echo "missing partition view $@: build the partitions' views first"; false

# Floorplan: the L, partitions, scan swap, taps, spares, power grid and pins
$(WORK_DIR)/2_floorplan.key: $(SYNTH_NETLIST) $(PARTITION_LEFS) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_FILE) $(PARTITION_LEFS) $(FLOW_DIR)/common/load.tcl \
	  $(FLOW_DIR)/common/scan_swap.tcl $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/partitions.tcl \
	  $(LEVEL_DIR)/spares.tcl $(LEVEL_DIR)/pdn.tcl $(LEVEL_DIR)/pins.tcl $(PNR_TOOL_FILES) \
	  LIBS="$(SLOW_LIB_FILES)" LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" COMMAND="$(RUN_PNR)" \
	  DONT_USE="$(LAYOUT_DONT_USE_CELLS)" TAP="$(TAP_CELL_NAME)" TAP_DISTANCE=$(TAP_DISTANCE) \
	  MARGIN=$(DIE_MARGIN) CENTRE=$(CENTRE_CHANNEL) HORIZONTAL=$(HORIZONTAL_CHANNEL) \
	  WEST=$(WEST_STRIP) HUB=$(HUB_WIDTH) HALO=$(PARTITION_HALO) SETBACK=$(NOTCH_PIN_SETBACK) \
	  LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

$(FLOORPLAN_DB): $(WORK_DIR)/2_floorplan.key
	@echo "floorplan of $(LEVEL)"
	$(RUN_PNR) $(LEVEL_DIR)/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

# Placement: first placement, scan stitch, timing-driven placement and repair
$(WORK_DIR)/3_place.key: $(FLOORPLAN_DB) $(PARTITION_SLOW_LIBS) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(SDC_FILE) $(PARTITION_SLOW_LIBS) $(FLOW_DIR)/common/load.tcl \
	  $(LEVEL_DIR)/place.tcl $(LEVEL_DIR)/scan_stitch.tcl $(PNR_TOOL_FILES) COMMAND="$(RUN_PNR)" \
	  LIBS="$(SLOW_LIB_FILES)" DENSITY=$(PLACE_DENSITY) EDGE=$(SCAN_PORT_EDGE) NO_END="$(SCAN_NO_END)"

$(PLACE_DB): $(WORK_DIR)/3_place.key
	@echo "placement of $(LEVEL)"
	$(RUN_PNR) $(LEVEL_DIR)/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

# Checks of the placed top: constraints in every mode, partitions, supplies
export MACRO_ORIENTATIONS := R0 MY
export SUPPLY_PIN_LAYER := M7
check: $(PLACE_DB)
	@echo "checks of $(LEVEL)"
	LOAD_DB=$(PLACE_DB) $(RUN_PNR) $(FLOW_DIR)/common/check.tcl 2>&1 | tee $(LOG_DIR)/3_check.log

# Timing by mode, threshold flavours and congestion of the placed top
report: $(PLACE_DB)
	$(RUN_PNR) $(FLOW_DIR)/common/report.tcl 2>&1 | tee $(LOG_DIR)/3_report.log

# Picture of the placed top
OPENROAD_EXE ?= openroad
image: $(PLACE_DB)
	IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$(REPORTS_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/common/image.tcl 2>&1 | tee $(LOG_DIR)/3_image.log
