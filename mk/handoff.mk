# Hand-off views

.PHONY: handoff handoff-base handoff-eco handoff-selftest

ifndef HANDOFF_VIEWS

# Views of both revisions, each read back and its model timed against the routed top
# The views need the platform's settings, which stay out of the main make file.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f mk/handoff.mk HANDOFF_VIEWS=1

handoff handoff-base handoff-eco handoff-selftest:
	+$(HANDOFF_MAKE) $@

else

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
LEVEL := cuyo_rou

export FLOW_DIR := flow
include $(FLOW_DIR)/common/platform.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk
include tools/tools.mk
export NUM_CORES = 4

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/work_handoff
CORNERS := SS TT FF
COPIES := u_bank0=epoch_bank u_bank1=epoch_bank u_bank2=epoch_bank u_bank3=epoch_bank \
  u_slot_tracker=slot_tracker
ROUTING_LAYERS := M1 M2 M3 M4 M5 M6 M7

# Library files of each corner, the kit's alone and with the partitions' views
export SS_KIT_LIBS := $(call corner_libs,SS) $(MACRO_LIBS)
export TT_KIT_LIBS := $(call corner_libs,TT) $(MACRO_LIBS)
export FF_KIT_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)
SS_LIBS := $(SLOW_LIB_FILES)
TT_LIBS := $(TYPICAL_LIB_FILES)
FF_LIBS := $(FAST_LIB_FILES)
export HANDOFF_PARTITIONS := $(PARTITIONS)
export HANDOFF_COPIES := $(COPIES)

# Revisions, their routed results and their constraints
REVISIONS := base eco
base_SOURCE := build/$(LEVEL)/results
eco_SOURCE := build/eco/results
base_SDC := $(SDC_FILE)
eco_SDC := $(SDC_FILE) eco/cuyo_rou_eco.sdc
base_BUILD := make gds-$(LEVEL)
eco_BUILD := make eco-$(LEVEL)

# Stop with the target that builds a missing database
PARTITION_SOURCES := $(foreach part,$(PARTITIONS),$(addprefix $(PARTITION_DIR)/$(part)/results/, \
  6_final.v 6_final.spef $(foreach corner,$(CORNERS),$(part)_$(corner).lib)))
$(PARTITION_SOURCES):
	@echo "handoff: $@ is missing, build the partition with make gds-LEVEL and views-LEVEL first"; exit 1

# Views of one revision
# Arguments: revision.
define revision_views
$(1)_DIR := $(HANDOFF_DIR)/$(1)
$(1)_WORK := $(HANDOFF_WORK)/$(1)
$(1)_SOURCES := $(addprefix $$($(1)_SOURCE)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)
$(1)_VIEWS := $$(addprefix $$($(1)_DIR)/,$(LEVEL).gds $(LEVEL).lef $(LEVEL).v \
  $(addsuffix .v,$(PARTITIONS)) $(LEVEL)_func.sdc $(LEVEL)_shift.sdc \
  $(foreach corner,$(CORNERS),$(LEVEL)_$(corner).lib \
    $(foreach level,$(LEVEL) $(PARTITIONS),$(level)_$(corner).spef)) README.txt)

$$($(1)_SOURCES):
	@echo "handoff: $$@ is missing, build the $(1) revision with $$($(1)_BUILD) first"; exit 1

handoff-$(1): $$($(1)_VIEWS) $$($(1)_WORK)/readback.done $$($(1)_WORK)/model_check.done
	@echo "handoff: $(1) revision in $$($(1)_DIR)"

# Copy the layout, the netlists and the parasitics
$$($(1)_DIR)/$(LEVEL).gds: $$($(1)_SOURCE)/6_final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $(1) layout"
	cp $$< $$@

$$($(1)_DIR)/$(LEVEL).v: $$($(1)_SOURCE)/6_final.v
	@mkdir -p $$(@D)
	@echo "handoff: $(1) netlist of $(LEVEL)"
	cp $$< $$@

$$($(1)_DIR)/$(LEVEL)_%.spef: $$($(1)_SOURCE)/6_final.spef
	@mkdir -p $$(@D)
	@echo "handoff: $(1) parasitics of $(LEVEL) at $$*"
	cp $$< $$@

# Write the abstract from the routed layout
$$($(1)_DIR)/$(LEVEL).lef: $$($(1)_SOURCE)/6_final.def scripts/write_top_lef.py
	@mkdir -p $$(@D)
	@echo "handoff: $(1) abstract"
	python3 scripts/write_top_lef.py --def $$< --layers $(ROUTING_LAYERS) --out $$@

# Resolve the constraints of each mode on the routed top
$$($(1)_DIR)/$(LEVEL)_%.sdc: $$($(1)_SOURCE)/6_final.odb $$($(1)_SOURCE)/6_final.spef $$($(1)_SDC) \
  $(PARTITION_SLOW_LIBS) flow/handoff/sdc.tcl
	@mkdir -p $$(@D) $$($(1)_WORK)
	@echo "handoff: $(1) constraints of mode $$*"
	HANDOFF_MODE=$$* HANDOFF_DB=$$< HANDOFF_SPEF=$$($(1)_SOURCE)/6_final.spef \
	  HANDOFF_SDC_FILES="$$($(1)_SDC)" HANDOFF_SDC_OUT=$$@ \
	  $$(RUN_PNR) flow/handoff/sdc.tcl 2>&1 | tee $$($(1)_WORK)/sdc_$$*.log

# Write the timing model of each corner, one corner in each session
$$($(1)_DIR)/$(LEVEL)_%.lib: $$($(1)_SOURCE)/6_final.odb $$($(1)_SOURCE)/6_final.spef $$($(1)_DIR)/$(LEVEL)_func.sdc \
  $(PARTITION_SLOW_LIBS) $(PARTITION_TYPICAL_LIBS) $(PARTITION_FAST_LIBS) flow/handoff/model.tcl
	@mkdir -p $$($(1)_WORK)
	@echo "handoff: $(1) timing model at $$*"
	HANDOFF_CORNER=$$* HANDOFF_DB=$$< HANDOFF_SPEF=$$($(1)_SOURCE)/6_final.spef \
	  HANDOFF_LIB_FILES="$$($$*_LIBS)" HANDOFF_SDC=$$($(1)_DIR)/$(LEVEL)_func.sdc HANDOFF_WORK=$$($(1)_WORK) \
	  HANDOFF_LIB_OUT=$$@ $$(RUN_PNR) flow/handoff/model.tcl 2>&1 | tee $$($(1)_WORK)/model_$$*.log

# Say what each view holds and how to read it
$$($(1)_DIR)/README.txt: scripts/handoff.py
	@mkdir -p $$(@D)
	python3 scripts/handoff.py readme --views $$(@D) --revision $(1) --copies $(COPIES)

# Read every view back, and fail on any file or object that was not read
$$($(1)_WORK)/readback.done: $$($(1)_VIEWS) flow/handoff/readback_views.tcl flow/handoff/readback_timing.tcl
	@mkdir -p $$(@D)
	@echo "handoff: reading back the $(1) views"
	rm -f $$@
	HANDOFF_DIR=$$($(1)_DIR) $$(RUN_PNR) flow/handoff/readback_views.tcl 2>&1 | tee $$(@D)/readback_views.log
	for mode in func shift; do \
	  HANDOFF_DIR=$$($(1)_DIR) HANDOFF_MODE=$$$$mode $$(RUN_PNR) flow/handoff/readback_timing.tcl 2>&1 \
	    | tee $$(@D)/readback_$$$$mode.log || exit 1; \
	done
	python3 scripts/handoff.py logs $$(@D)/readback_views.log $$(@D)/readback_func.log $$(@D)/readback_shift.log
	touch $$@

# Time the SS model against the routed top, port group by port group
$$($(1)_WORK)/model_check.done: $$($(1)_DIR)/$(LEVEL)_SS.lib $$($(1)_DIR)/$(LEVEL).v $$($(1)_DIR)/$(LEVEL)_SS.spef \
  $$($(1)_DIR)/$(LEVEL)_func.sdc $(PARTITION_SLOW_LIBS) flow/handoff/port_slack.tcl scripts/handoff.py
	@mkdir -p $$(@D)
	@echo "handoff: timing the $(1) model against the routed top"
	rm -f $$@
	python3 scripts/handoff.py model --views $$($(1)_DIR) --revision $(1) --router "$$(RUN_PNR)" \
	  --libs $(SS_KIT_LIBS) --partition-libs $(PARTITION_SLOW_LIBS) --work $$(@D)/model_check \
	  --out $$($(1)_DIR)/model_check.txt
	touch $$@
endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_views,$(revision))))

# Copy a partition's netlist and parasitics into a revision's folder
# Arguments: revision, partition.
define partition_views
$$($(1)_DIR)/$(2).v: $(PARTITION_DIR)/$(2)/results/6_final.v
	@mkdir -p $$(@D)
	@echo "handoff: $(1) netlist of $(2)"
	cp $$< $$@

$(foreach corner,$(CORNERS),$$($(1)_DIR)/$(2)_$(corner).spef): $(PARTITION_DIR)/$(2)/results/6_final.spef
	@mkdir -p $$(@D)
	@echo "handoff: $(1) parasitics of $(2) as $$(@F)"
	cp $$< $$@
endef
$(foreach revision,$(REVISIONS),$(foreach part,$(PARTITIONS),$(eval $(call partition_views,$(revision),$(part)))))

handoff: $(addprefix handoff-,$(REVISIONS))
	@echo "handoff: views of $(REVISIONS) in $(HANDOFF_DIR)"

# Each check fails on a broken view
handoff-selftest: handoff-base
	python3 scripts/handoff.py selftest --views $(base_DIR) --work $(HANDOFF_WORK)/selftest --router "$(RUN_PNR)" \
	  --libs $(SS_KIT_LIBS) --partition-libs $(PARTITION_SLOW_LIBS)

endif
