# Stages of one partition

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LEVEL ?= epoch_bank

export FLOW_DIR := flow
include $(FLOW_DIR)/common/platform.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk

# A speed grade's settings, over the level's own, and its own build folder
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
export SYNTH_STAGES := $(RESULTS_DIR)/1_synth_stages
export SDC_HELPER_DIR := /opt/signoff

# Checks of the placed partition
export SCAN_NO_END ?= *.stage1*
export MACRO_ORIENTATIONS ?= R0 MY
export SUPPLY_PIN_LAYER ?= M6

STAMP := $(FLOW_DIR)/common/stamp.sh
LEVEL_DIR := $(FLOW_DIR)/$(LEVEL)
LIB_SETTINGS = LIBS="$(SLOW_LIB_FILES)" LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)"

.PHONY: synth check report image FORCE
FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)

$(WORK_DIR)/1_synth.key: FORCE
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@$(STAMP) $@ $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_TOOL_FILES) $(SYNTH_VIEW_FILES) $(LIB_SETTINGS) \
	  FILES="$(VERILOG_FILES)" DONT_USE="$(DONT_USE_CELLS)" TIES="$(TIE_LOW) $(TIE_HIGH)" \
	  COMMAND="$(RUN_SYNTH)"

$(SYNTH_NETLIST): $(WORK_DIR)/1_synth.key
	@echo "synthesis of $(LEVEL)"
	rm -rf $(SYNTH_STAGES)
	$(RUN_SYNTH) 2>&1 | tee $(LOG_DIR)/1_synth.log

# Layout stages
# Each stage runs flow/common/NAME.tcl on the result of the one before and
# writes its own database. Its key holds the content of that result, of its
# scripts and of its settings, so a stage is redone only when one of these
# changes. Arguments: number, name, input, further files, settings.
define layout_stage
$(WORK_DIR)/$(1)_$(2).key: $(3) FORCE
	@$$(STAMP) $$@ $(3) $$(SDC_FILE) $$(FLOW_DIR)/common/load.tcl $$(FLOW_DIR)/common/$(2).tcl $(4) \
	  $$(wildcard $$(TOOL_HOOKS)/$(2).tcl) \
	  $$(LIB_SETTINGS) DONT_USE="$$(LAYOUT_DONT_USE_CELLS)" COMMAND="$$(RUN_PNR)" $(5)

$(RESULTS_DIR)/$(1)_$(2).odb: $(WORK_DIR)/$(1)_$(2).key
	@echo "$(2) of $$(LEVEL)"
	$$(RUN_PNR) $$(FLOW_DIR)/common/$(2).tcl 2>&1 | tee $$(LOG_DIR)/$(1)_$(2).log

.PHONY: $(2)
$(2): $(RESULTS_DIR)/$(1)_$(2).odb
endef

# Floorplan: outline, macros, scan swap, taps, power grid and pins
FLOORPLAN_DB := $(RESULTS_DIR)/2_floorplan.odb
$(eval $(call layout_stage,2,floorplan,$(SYNTH_NETLIST), \
  $(FLOW_DIR)/common/scan_swap.tcl $(LEVEL_DIR)/macros.tcl $(LEVEL_DIR)/pdn.tcl $(LEVEL_DIR)/pins.tcl \
  $(if $(PINS_DEF),$(FLOW_DIR)/common/pins_from_def.tcl $(PINS_DEF)), \
  TAP="$(TAP_CELL_NAME)" UTILIZATION=$(CORE_UTILIZATION) ASPECT=$(CORE_ASPECT_RATIO) \
  GROWTH=$(PLACE_GROWTH) TAP_DISTANCE=$(TAP_DISTANCE) HALO=$(MACRO_ROWS_HALO) \
  LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) $(if $(CORE_SIZE),CORE_SIZE="$(CORE_SIZE)") \
  $(if $(PINS_DEF),PINS_DEF=$(PINS_DEF))))

# Placement: first placement, scan stitch, timing-driven placement and repair
PLACE_DB := $(RESULTS_DIR)/3_place.odb
$(eval $(call layout_stage,3,place,$(FLOORPLAN_DB), \
  $(FLOW_DIR)/common/scan_stitch.tcl, \
  DENSITY=$(PLACE_DENSITY) CHAINS=$(SCAN_CHAINS) EDGE=$(SCAN_PORT_EDGE) NO_END="$(SCAN_NO_END)" \
  TIES="$(TIE_LOW) $(TIE_HIGH)"))

# Clock tree: tree, port budgets from the mean arrival, setup and hold repair
CTS_DB := $(RESULTS_DIR)/4_cts.odb
$(eval $(call layout_stage,4,cts,$(PLACE_DB),, \
  CLOCK_LAYER=$(CTS_CLOCK_LAYER) BUFFERS="$(CTS_BUF_LIST)" ROOT=$(CTS_ROOT_BUF) \
  CLUSTER=$(CTS_SINK_CLUSTER_SIZE)/$(CTS_SINK_CLUSTER_DIAMETER) HOLD_MARGIN=$(HOLD_SLACK_MARGIN) \
  FAST_LIBS="$(FAST_LIB_FILES)"))

# Global route, which stops on overflow, with limit, setup and hold repair
GROUTE_DB := $(RESULTS_DIR)/5_1_groute.odb
$(eval $(call layout_stage,5_1,groute,$(CTS_DB),, \
  ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT) HOLD_MARGIN=$(HOLD_SLACK_MARGIN) FAST_LIBS="$(FAST_LIB_FILES)"))

# Detailed route on the partition's layers, timed on extracted wires
ROUTE_DB := $(RESULTS_DIR)/5_2_route.odb
$(eval $(call layout_stage,5_2,route,$(GROUTE_DB),, \
  LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) RULES=$(RCX_RULES) FAST_LIBS="$(FAST_LIB_FILES)"))

# Filler cells in every gap of the rows
FILL_DB := $(RESULTS_DIR)/5_3_fill.odb
$(eval $(call layout_stage,5_3,fill,$(ROUTE_DB),, FILL="$(FILL_CELLS)"))

# Final database, DEF, netlist and parasitics, with the routing checks
FINAL_DB := $(RESULTS_DIR)/6_final.odb
$(eval $(call layout_stage,6,final,$(FILL_DB),, \
  FILL="$(FILL_CELLS)" RULES=$(RCX_RULES) FAST_LIBS="$(FAST_LIB_FILES)"))

# Layout stream, with the cells' own layouts merged in
FINAL_GDS := $(RESULTS_DIR)/6_final.gds
.PHONY: gds
gds: $(FINAL_GDS)

$(WORK_DIR)/6_gds.key: $(FINAL_DB) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(FLOW_DIR)/common/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  $(GDS_FILES) EMPTY="$(GDS_ALLOW_EMPTY)" DATATYPES=$(GDS_PIN_DATATYPE)/$(GDS_METAL_DATATYPE)

$(FINAL_GDS): $(WORK_DIR)/6_gds.key
	@echo "layout stream of $(LEVEL)"
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/common/gds.py --def $(RESULTS_DIR)/6_final.def --top $(DESIGN_NAME) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --pin-datatype $(GDS_PIN_DATATYPE) --metal-datatype $(GDS_METAL_DATATYPE) \
	  --out $@ 2>&1 | tee $(LOG_DIR)/6_gds.log

# Views for the top: a LEF abstract and one timing model for each corner
# They come from the routed database and its parasitics. VIEW_STAGE=4_cts
# gives early views of the clock tree, with estimated wires, so that the top
# can start before the partition is routed.
VIEW_STAGE ?= 6_final
export VIEW_SOURCE_DB := $(RESULTS_DIR)/$(VIEW_STAGE).odb
export VIEW_PARASITICS := $(if $(filter 6_final,$(VIEW_STAGE)),$(RESULTS_DIR)/6_final.spef)
VIEW_FILES := $(RESULTS_DIR)/$(DESIGN_NAME).lef \
  $(foreach suffix,SS TT FF,$(RESULTS_DIR)/$(DESIGN_NAME)_$(suffix).lib)

.PHONY: views
views: $(VIEW_FILES)

$(WORK_DIR)/7_views.key: $(VIEW_SOURCE_DB) FORCE
	@$(STAMP) $@ $(VIEW_SOURCE_DB) $(VIEW_PARASITICS) $(SDC_FILE) $(FLOW_DIR)/common/load.tcl \
	  $(FLOW_DIR)/common/views.tcl $(LIB_SETTINGS) TYPICAL="$(TYPICAL_LIB_FILES)" FAST="$(FAST_LIB_FILES)" \
	  COMMAND="$(RUN_PNR)"

$(VIEW_FILES) &: $(WORK_DIR)/7_views.key
	@echo "views of $(LEVEL) from $(VIEW_STAGE)"
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(RUN_PNR) $(FLOW_DIR)/common/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_$$corner.log || exit 1; \
	done

# Checks of the placed partition: constraints in every mode, macros, supplies
check: $(PLACE_DB)
	@echo "checks of $(LEVEL)"
	LOAD_DB=$(PLACE_DB) $(RUN_PNR) $(FLOW_DIR)/common/check.tcl 2>&1 | tee $(LOG_DIR)/3_check.log

# Timing by mode, threshold flavours and congestion of the placed partition
report: $(PLACE_DB)
	$(RUN_PNR) $(FLOW_DIR)/common/report.tcl 2>&1 | tee $(LOG_DIR)/3_report.log

# Setup slack at the clock gates' enables of stepping B0, at one stage
GATING_STAGE ?= 3_place
.PHONY: gating
# It reads the stage's database as it stands and never builds one, since a
# different thread count would change the stage's key.
gating:
	@test -f $(RESULTS_DIR)/$(GATING_STAGE).odb || { echo "gating: no $(RESULTS_DIR)/$(GATING_STAGE).odb"; exit 1; }
	GATING_STAGE=$(GATING_STAGE) $(RUN_PNR) $(FLOW_DIR)/stepping_b0/gating.tcl 2>&1 | tee $(LOG_DIR)/$(GATING_STAGE)_gating.log

# Picture of the partition, routed by default
# IMAGE_STAGE=3_place draws the placed one. At 0.3 um a pixel the routed
# picture stays small enough to keep with the documents.
OPENROAD_EXE ?= openroad
IMAGE_STAGE ?= 6_final
export IMAGE_RESOLUTION ?= 0.3
image: $(RESULTS_DIR)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(RESULTS_DIR)/$(IMAGE_STAGE).def IMAGE_FILE=$(REPORTS_DIR)/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/common/image.tcl 2>&1 | tee $(LOG_DIR)/$(IMAGE_STAGE)_image.log
