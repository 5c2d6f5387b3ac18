# Stages of the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LEVEL := cuyo_rou

export FLOW_DIR := flow
include $(FLOW_DIR)/common/platform.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk

# A speed grade's settings, over the top's own, and its own build folder
GRADE ?=
# Stepping B0 keeps its settings in a folder of its own
SETTINGS_DIR ?= $(if $(filter b0,$(GRADE)),stepping_b0,grade_$(GRADE))
ifneq ($(GRADE),)
include $(FLOW_DIR)/$(SETTINGS_DIR)/$(LEVEL).mk
endif
include tools/tools.mk

# Build folders
export WORK_DIR := build/$(if $(GRADE),$(GRADE)/)$(LEVEL)
export RESULTS_DIR := $(WORK_DIR)/results
export REPORTS_DIR := $(WORK_DIR)/reports
export LOG_DIR := $(WORK_DIR)/logs
export SYNTH_NETLIST := $(RESULTS_DIR)/1_synth.v
export PRIMARY_SUFFIX

STAMP := $(FLOW_DIR)/common/stamp.sh
LEVEL_DIR := $(FLOW_DIR)/$(LEVEL)
FLOORPLAN_DB := $(RESULTS_DIR)/2_floorplan.odb
PLACE_DB := $(RESULTS_DIR)/3_place.odb

.PHONY: synth floorplan place cts groute route fill final gds ir check report image FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# Synthesis, by the partitions' own stage with the partitions as blocks
$(SYNTH_NETLIST): $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) FORCE
	+$(MAKE) --no-print-directory -f $(FLOW_DIR)/common/level.mk LEVEL=$(LEVEL) GRADE=$(GRADE) synth

# Partition views come from the partitions' own flows
$(PARTITION_LEFS) $(PARTITION_SLOW_LIBS):
	@echo "missing partition view $@: build the partitions' views first"; false

# Floorplan: the L, partitions, scan swap, taps, spares, power grid and pins
$(WORK_DIR)/2_floorplan.key: $(SYNTH_NETLIST) $(PARTITION_LEFS) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_FILE) $(PARTITION_LEFS) $(FLOW_DIR)/common/load.tcl \
	  $(FLOW_DIR)/common/scan_swap.tcl $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/partitions.tcl \
	  $(LEVEL_DIR)/spares.tcl $(LEVEL_DIR)/pdn.tcl $(LEVEL_DIR)/pins.tcl $(PNR_TOOL_FILES) \
	  $(if $(PINS_DEF),$(FLOW_DIR)/common/pins_from_def.tcl $(PINS_DEF) PINS_DEF=$(PINS_DEF)) \
	  $(if $(PIN_ORDER_DEF),$(PIN_ORDER_DEF) PIN_ORDER_DEF=$(PIN_ORDER_DEF)) \
	  $(if $(PIN_ORDER_TABLE),$(PIN_ORDER_TABLE) PIN_ORDER_TABLE=$(PIN_ORDER_TABLE)) \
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

# Layout stages after placement
# Each stage runs flow/cuyo_rou/NAME.tcl on the result of the one before and
# writes its own database. Its key holds the content of that result, of the
# partitions' timing views, of its scripts and of its settings. Arguments:
# number, name, input, further files, settings.
PARTITION_VIEWS := $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)
define top_stage
$(WORK_DIR)/$(1)_$(2).key: $(3) FORCE
	@$$(STAMP) $$@ $(3) $$(SDC_FILE) $$(PARTITION_VIEWS) $$(FLOW_DIR)/common/load.tcl $$(LEVEL_DIR)/$(2).tcl \
	  $$(LEVEL_DIR)/clocks.tcl $(4) $$(wildcard $$(TOOL_HOOKS)/$(2).tcl) COMMAND="$$(RUN_PNR)" \
	  LIBS="$$(SLOW_LIB_FILES)" FAST_LIBS="$$(FAST_LIB_FILES)" DONT_USE="$$(LAYOUT_DONT_USE_CELLS)" $(5)

$(RESULTS_DIR)/$(1)_$(2).odb: $(WORK_DIR)/$(1)_$(2).key
	@echo "$(2) of $$(LEVEL)"
	$$(RUN_PNR) $$(LEVEL_DIR)/$(2).tcl 2>&1 | tee $$(LOG_DIR)/$(1)_$(2).log

$(2): $(RESULTS_DIR)/$(1)_$(2).odb
endef

# Clock tree: both trees, port budgets from the mean arrival, setup and hold repair
CTS_DB := $(RESULTS_DIR)/4_cts.odb
$(eval $(call top_stage,4,cts,$(PLACE_DB),, \
  CLOCK_LAYER=$(CTS_CLOCK_LAYER) BUFFERS="$(CTS_BUF_LIST)" ROOT=$(CTS_ROOT_BUF) \
  CLUSTER=$(CTS_SINK_CLUSTER_SIZE)/$(CTS_SINK_CLUSTER_DIAMETER) HOLD_MARGIN=$(HOLD_SLACK_MARGIN)))

# Global route, which stops on overflow, with limit, setup and hold repair
GROUTE_DB := $(RESULTS_DIR)/5_1_groute.odb
$(eval $(call top_stage,5_1,groute,$(CTS_DB),, \
  ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT) HOLD_MARGIN=$(HOLD_SLACK_MARGIN) \
  LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)))

# Detailed route, timed on extracted wires
ROUTE_DB := $(RESULTS_DIR)/5_2_route.odb
$(eval $(call top_stage,5_2,route,$(GROUTE_DB),, \
  LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) RULES=$(RCX_RULES)))

# Filler cells in every gap of the rows
FILL_DB := $(RESULTS_DIR)/5_3_fill.odb
$(eval $(call top_stage,5_3,fill,$(ROUTE_DB),, FILL="$(FILL_CELLS)"))

# Final database, DEF, netlist and parasitics, with the routing check
FINAL_DB := $(RESULTS_DIR)/6_final.odb
$(eval $(call top_stage,6,final,$(FILL_DB),, \
  FILL="$(FILL_CELLS)" TAP=$(TAP_CELL_NAME) RULES=$(RCX_RULES)))

# Layout stream, with the cells' and the partitions' own layouts merged in
FINAL_GDS := $(RESULTS_DIR)/6_final.gds
PARTITION_GDS := $(foreach part,$(PARTITIONS),$(PARTITION_DIR)/$(part)/results/6_final.gds)
gds: $(FINAL_GDS)

$(PARTITION_GDS):
	@echo "missing partition layout $@: stream the partitions first"; false

$(WORK_DIR)/6_gds.key: $(FINAL_DB) $(PARTITION_GDS) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(LEVEL_DIR)/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  $(GDS_FILES) $(PARTITION_GDS) EMPTY="$(GDS_ALLOW_EMPTY)"

$(FINAL_GDS): $(WORK_DIR)/6_gds.key
	@echo "layout stream of $(LEVEL)"
	$(KLAYOUT_PYTHON) $(LEVEL_DIR)/gds.py --def $(RESULTS_DIR)/6_final.def --top $(DESIGN_NAME) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(GDS_FILES) \
	  --blocks $(PARTITION_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(LOG_DIR)/6_gds.log

# Static IR drop of the top's own grid, with each partition copy drawing the
# power of its own whole sign-off run, since sign-off's ir check can't run at
# the top (signoff/pending)
IR_DB ?= $(FINAL_DB)
IR_SPEF ?= $(RESULTS_DIR)/6_final.spef
IR_PARTITION_REPORTS ?= $(foreach part,$(PARTITIONS),build/signoff/$(part)/report.json)
ir: $(IR_DB)
	@echo "IR drop of $(LEVEL)"
	IR_DB=$(IR_DB) IR_SPEF=$(IR_SPEF) IR_SUPPLY_V=0.7 IR_INPUT_ACTIVITY=0.2 \
	  IR_PARTITION_MW="$$(python3 scripts/partition_power.py $(IR_PARTITION_REPORTS))" \
	  $(RUN_PNR) $(LEVEL_DIR)/ir.tcl 2>&1 | tee $(LOG_DIR)/7_ir.log

# Checks of the placed top: constraints in every mode, partitions, supplies
export MACRO_ORIENTATIONS := R0 MY
export SUPPLY_PIN_LAYER := M7
check: $(PLACE_DB)
	@echo "checks of $(LEVEL)"
	LOAD_DB=$(PLACE_DB) $(RUN_PNR) $(FLOW_DIR)/common/check.tcl 2>&1 | tee $(LOG_DIR)/3_check.log

# Timing by mode, threshold flavours and congestion of the placed top
report: $(PLACE_DB)
	$(RUN_PNR) $(FLOW_DIR)/common/report.tcl 2>&1 | tee $(LOG_DIR)/3_report.log

# Picture of the top, routed by default
# IMAGE_STAGE=3_place draws the placed one, and IMAGE_OUT names another file.
OPENROAD_EXE ?= openroad
IMAGE_STAGE ?= 6_final
IMAGE_OUT ?= $(REPORTS_DIR)/$(IMAGE_STAGE).png
image: $(RESULTS_DIR)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(RESULTS_DIR)/$(IMAGE_STAGE).def IMAGE_FILE=$(IMAGE_OUT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -exit -no_init $(LEVEL_DIR)/image.tcl 2>&1 | tee $(LOG_DIR)/$(IMAGE_STAGE)_image.log
