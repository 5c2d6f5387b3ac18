# Hand-off views

.PHONY: handoff handoff-base handoff-eco handoff-selftest handoff-a1 handoff-base_a1 handoff-eco_a1 handoff-1ghz handoff-b0

ifndef HANDOFF_VIEWS

# Views of both revisions, each read back and its model timed against the routed top
# The views need the platform's settings, which stay out of the main make file.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f mk/handoff.mk HANDOFF_VIEWS=1

handoff handoff-base handoff-eco handoff-selftest handoff-a1 handoff-base_a1 handoff-eco_a1:
	+$(HANDOFF_MAKE) $@

# The speed grade's top, with the grade's settings and partitions
handoff-1ghz:
	+$(HANDOFF_MAKE) GRADE=1ghz $@

# Stepping B0's top, with its own settings and partitions
handoff-b0:
	+$(HANDOFF_MAKE) GRADE=b0 $@

else

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
LEVEL := cuyo_rou

export FLOW_DIR := flow
include $(FLOW_DIR)/common/platform.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk
GRADE ?=
# Stepping B0 keeps its settings in a folder of its own
SETTINGS_DIR ?= $(if $(filter b0,$(GRADE)),stepping_b0,grade_$(GRADE))
ifneq ($(GRADE),)
include $(FLOW_DIR)/$(SETTINGS_DIR)/$(LEVEL).mk
endif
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

# Stepping A1 of both revisions, each with its A0 revision's constraints
A1_REVISIONS := base_a1 eco_a1
base_a1_SOURCE := build/a1/base/results
eco_a1_SOURCE := build/a1/eco/results
base_a1_SDC := $(base_SDC)
eco_a1_SDC := $(eco_SDC)
base_a1_BUILD := make a1-$(LEVEL)
eco_a1_BUILD := make a1-$(LEVEL)_eco

# A speed grade: its top, with its own constraints, flavours and partitions.
# Its views are made in a make of their own, since the libraries differ.
$(GRADE)_SOURCE := build/$(GRADE)/$(LEVEL)/results
$(GRADE)_SDC := $(SDC_FILE)
$(GRADE)_BUILD := make $(if $(filter b0,$(GRADE)),b0,grade)-$(LEVEL)
VIEW_REVISIONS := $(if $(GRADE),$(GRADE),$(REVISIONS) $(A1_REVISIONS))

# Stop with the target that builds a missing database
PARTITION_SOURCES := $(foreach part,$(PARTITIONS),$(addprefix $(PARTITION_DIR)/$(part)/results/, \
  6_final.v 6_final.spef $(foreach corner,$(CORNERS),$(part)_$(corner).lib)))
$(PARTITION_SOURCES):
	@echo "handoff: $@ is missing, build the partition with make gds-LEVEL and views-LEVEL first"; exit 1

# Input keys
# Each view depends on a key that holds the sums of its input files and its
# settings. The key is touched only when they change, so a view is redone on
# a change of content and never on a change of date alone.
# Arguments: key file, input files, settings.
STAMP := $(FLOW_DIR)/common/stamp.sh
define input_key
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(2) $(3)
endef

.PHONY: FORCE
FORCE:

# Views of one revision
# Arguments: revision.
define revision_views
$(1)_DIR := $(HANDOFF_DIR)/$(1)
$(1)_WORK := $(HANDOFF_WORK)/$(1)
$(1)_KEYS := $(HANDOFF_WORK)/$(1)/keys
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
$$(eval $$(call input_key,$$($(1)_KEYS)/gds.key,$$($(1)_SOURCE)/6_final.gds))
$$($(1)_DIR)/$(LEVEL).gds: $$($(1)_KEYS)/gds.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) layout"
	cp $$($(1)_SOURCE)/6_final.gds $$@

$$(eval $$(call input_key,$$($(1)_KEYS)/netlist.key,$$($(1)_SOURCE)/6_final.v))
$$($(1)_DIR)/$(LEVEL).v: $$($(1)_KEYS)/netlist.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) netlist of $(LEVEL)"
	cp $$($(1)_SOURCE)/6_final.v $$@

$$(eval $$(call input_key,$$($(1)_KEYS)/spef.key,$$($(1)_SOURCE)/6_final.spef))
$(foreach corner,$(CORNERS),$$($(1)_DIR)/$(LEVEL)_$(corner).spef): $$($(1)_KEYS)/spef.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) parasitics of $(LEVEL) as $$(@F)"
	cp $$($(1)_SOURCE)/6_final.spef $$@

# Write the abstract from the routed layout
$$(eval $$(call input_key,$$($(1)_KEYS)/lef.key,$$($(1)_SOURCE)/6_final.def scripts/write_top_lef.py,\
  LAYERS="$(ROUTING_LAYERS)"))
$$($(1)_DIR)/$(LEVEL).lef: $$($(1)_KEYS)/lef.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) abstract"
	python3 scripts/write_top_lef.py --def $$($(1)_SOURCE)/6_final.def --layers $(ROUTING_LAYERS) --out $$@

# Resolve the constraints of each mode on the routed top
$(foreach mode,func shift,
$$(eval $$(call input_key,$$($(1)_KEYS)/sdc_$(mode).key,$$($(1)_SOURCE)/6_final.odb $$($(1)_SOURCE)/6_final.spef \
  $$($(1)_SDC) $(PARTITION_SLOW_LIBS) flow/handoff/sdc.tcl,MODE=$(mode) COMMAND="$$(RUN_PNR)"))
$$($(1)_DIR)/$(LEVEL)_$(mode).sdc: $$($(1)_KEYS)/sdc_$(mode).key
	@mkdir -p $$(@D) $$($(1)_WORK)
	@echo "handoff: $(1) constraints of mode $(mode)"
	HANDOFF_MODE=$(mode) HANDOFF_DB=$$($(1)_SOURCE)/6_final.odb HANDOFF_SPEF=$$($(1)_SOURCE)/6_final.spef \
	  HANDOFF_SDC_FILES="$$($(1)_SDC)" HANDOFF_SDC_OUT=$$@ \
	  $$(RUN_PNR) flow/handoff/sdc.tcl 2>&1 | tee $$($(1)_WORK)/sdc_$(mode).log
)

# Write the timing model of each corner, one corner in each session
$(foreach corner,$(CORNERS),
$$(eval $$(call input_key,$$($(1)_KEYS)/lib_$(corner).key,$$($(1)_SOURCE)/6_final.odb $$($(1)_SOURCE)/6_final.spef \
  $$($(1)_DIR)/$(LEVEL)_func.sdc $(PARTITION_SLOW_LIBS) $(PARTITION_TYPICAL_LIBS) $(PARTITION_FAST_LIBS) \
  flow/handoff/model.tcl,CORNER=$(corner) LIBS="$$($(corner)_LIBS)" COMMAND="$$(RUN_PNR)"))
$$($(1)_DIR)/$(LEVEL)_$(corner).lib: $$($(1)_KEYS)/lib_$(corner).key
	@mkdir -p $$($(1)_WORK)
	@echo "handoff: $(1) timing model at $(corner)"
	HANDOFF_CORNER=$(corner) HANDOFF_DB=$$($(1)_SOURCE)/6_final.odb HANDOFF_SPEF=$$($(1)_SOURCE)/6_final.spef \
	  HANDOFF_LIB_FILES="$$($(corner)_LIBS)" HANDOFF_SDC=$$($(1)_DIR)/$(LEVEL)_func.sdc HANDOFF_WORK=$$($(1)_WORK) \
	  HANDOFF_LIB_OUT=$$@ $$(RUN_PNR) flow/handoff/model.tcl 2>&1 | tee $$($(1)_WORK)/model_$(corner).log
)

# Say what each view holds and how to read it
$$(eval $$(call input_key,$$($(1)_KEYS)/readme.key,scripts/handoff.py,COPIES="$(COPIES)"))
$$($(1)_DIR)/README.txt: $$($(1)_KEYS)/readme.key
	@mkdir -p $$(@D)
	python3 scripts/handoff.py readme --views $$(@D) --revision $(1) --copies $(COPIES)

# Read every view back, and fail on any file or object that was not read
$$(eval $$(call input_key,$$($(1)_KEYS)/readback.key,$$($(1)_VIEWS) flow/handoff/readback_views.tcl \
  flow/handoff/readback_timing.tcl scripts/handoff.py,COMMAND="$$(RUN_PNR)"))
$$($(1)_WORK)/readback.done: $$($(1)_KEYS)/readback.key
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

# Time the models against the routed top, port group by port group: the SS
# model for setup and the FF model for hold
$$(eval $$(call input_key,$$($(1)_KEYS)/model_check.key,$$($(1)_DIR)/$(LEVEL)_SS.lib $$($(1)_DIR)/$(LEVEL)_FF.lib \
  $$($(1)_DIR)/$(LEVEL).v $$($(1)_DIR)/$(LEVEL)_SS.spef $$($(1)_DIR)/$(LEVEL)_FF.spef $$($(1)_DIR)/$(LEVEL)_func.sdc \
  $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) flow/handoff/port_slack.tcl scripts/handoff.py,\
  LIBS="$(SS_KIT_LIBS)" FAST_LIBS="$(FF_KIT_LIBS)" COMMAND="$$(RUN_PNR)"))
$$($(1)_WORK)/model_check.done: $$($(1)_KEYS)/model_check.key
	@mkdir -p $$(@D)
	@echo "handoff: timing the $(1) model against the routed top"
	rm -f $$@
	python3 scripts/handoff.py model --views $$($(1)_DIR) --revision $(1) --router "$$(RUN_PNR)" \
	  --libs $(SS_KIT_LIBS) --partition-libs $(PARTITION_SLOW_LIBS) \
	  --fast-libs $(FF_KIT_LIBS) --fast-partition-libs $(PARTITION_FAST_LIBS) --work $$(@D)/model_check \
	  --out $$($(1)_DIR)/model_check.txt
	touch $$@
endef
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_views,$(revision))))

# Copy a partition's netlist and parasitics into a revision's folder
# Arguments: revision, partition.
define partition_views
$$(eval $$(call input_key,$$($(1)_KEYS)/$(2)_netlist.key,$(PARTITION_DIR)/$(2)/results/6_final.v))
$$($(1)_DIR)/$(2).v: $$($(1)_KEYS)/$(2)_netlist.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) netlist of $(2)"
	cp $(PARTITION_DIR)/$(2)/results/6_final.v $$@

$$(eval $$(call input_key,$$($(1)_KEYS)/$(2)_spef.key,$(PARTITION_DIR)/$(2)/results/6_final.spef))
$(foreach corner,$(CORNERS),$$($(1)_DIR)/$(2)_$(corner).spef): $$($(1)_KEYS)/$(2)_spef.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) parasitics of $(2) as $$(@F)"
	cp $(PARTITION_DIR)/$(2)/results/6_final.spef $$@
endef
$(foreach revision,$(VIEW_REVISIONS),$(foreach part,$(PARTITIONS),$(eval $(call partition_views,$(revision),$(part)))))

handoff: $(addprefix handoff-,$(REVISIONS))
	@echo "handoff: views of $(REVISIONS) in $(HANDOFF_DIR)"

handoff-a1: $(addprefix handoff-,$(A1_REVISIONS))
	@echo "handoff: views of $(A1_REVISIONS) in $(HANDOFF_DIR)"

# Each check fails on a broken view
handoff-selftest: handoff-base
	python3 scripts/handoff.py selftest --views $(base_DIR) --work $(HANDOFF_WORK)/selftest --router "$(RUN_PNR)" \
	  --libs $(SS_KIT_LIBS) --partition-libs $(PARTITION_SLOW_LIBS) \
	  --fast-libs $(FF_KIT_LIBS) --fast-partition-libs $(PARTITION_FAST_LIBS)

endif
