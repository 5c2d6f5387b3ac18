# Broken epoch bank settings

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Utilization off target and one layer too many
CORE_UTILIZATION = 40
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MACRO_ROWS_HALO = 2
SCAN_CHAINS = 2
