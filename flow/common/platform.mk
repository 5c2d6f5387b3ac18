# ASAP7 platform settings

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export NUM_CORES ?= 8

# Threshold flavours
# The first flavour gives the tap, tie and filler cells. SLVT joins only where
# a level's placed slack needs it.
VT_FLAVORS ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_SUFFIX := $(call vt_tag,$(firstword $(VT_FLAVORS)))

# Physical views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Timing views
# The slow corner (SS, 0.63 V, 100 C) times setup and the fast one (FF) hold;
# the typical one (TT) serves power and the partitions' typical views.
# The register file ships a typical view only, which stands in at every corner.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VT_FLAVORS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(call corner_libs,SS) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(call corner_libs,TT) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call corner_libs,FF) $(MACRO_LIBS)

# Parasitics
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cell choice
# Flops keep to DFFHQN, whose scan twin SDFH replaces them after the floorplan.
# Negative-edge and set-reset flops, latches and the fractional sizes stay out.
# ICG stays usable in synthesis, where the clock gate wrapper names it.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export LAYOUT_DONT_USE_CELLS = $(DONT_USE_CELLS) ICG*
export TIE_LOW = TIELOx1_ASAP7_75t_$(PRIMARY_SUFFIX) L
export TIE_HIGH = TIEHIx1_ASAP7_75t_$(PRIMARY_SUFFIX) H
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PRIMARY_SUFFIX)

# Routing layers
export MIN_ROUTING_LAYER ?= M2
export MIN_CLK_ROUTING_LAYER ?= M4
export MAX_ROUTING_LAYER ?= M6

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, and the tree is
# built of LVT buffers, whose shorter delay keeps the insertion delay down.
export CTS_CLOCK_LAYER ?= M5
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF ?= BUFx16f_ASAP7_75t_L
export CTS_SINK_CLUSTER_SIZE ?= 24
export CTS_SINK_CLUSTER_DIAMETER ?= 40

# Hold is repaired at the fast corner with a margin for the top's flat timing,
# where hold inside a block reads a few ps worse than alone.
export HOLD_SLACK_MARGIN ?= 10

# Routing
# Global routing holds back a quarter of each layer's tracks for the detailed
# router, as the platform does.
export ROUTING_LAYER_ADJUSTMENT ?= 0.25
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Fill
# Each gap takes the fillers of its neighbours' flavour, so that the threshold
# implants run on unbroken.
export FILL_CELLS = $(foreach vt,$(VT_FLAVORS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))

# Layout stream
# The register file ships no layout, so its cell stays empty in the stream.
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export GDS_ALLOW_EMPTY = fakeregfile_128x64
export GDS_PIN_DATATYPE = 251
export GDS_METAL_DATATYPE = 0
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
