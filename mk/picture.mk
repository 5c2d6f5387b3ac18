# Layout pictures of the top

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PICTURE_LEFS := $(addprefix $(PICTURE_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef) build/epoch_bank/results/epoch_bank.lef build/slot_tracker/results/slot_tracker.lef

.PHONY: layout-pictures

# Draw both revisions' placement, pins and partitions into runs/
layout-pictures:
	$(PICTURE_PYTHON) scripts/layout_picture.py --def build/cuyo_rou/results/6_final.def --lef $(PICTURE_LEFS) \
	  --out runs/cuyo_rou.png
	$(PICTURE_PYTHON) scripts/layout_picture.py --def build/eco/results/6_final.def --lef $(PICTURE_LEFS) \
	  --out runs/cuyo_rou_eco.png
