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

# Draw stepping A1 of both revisions, with the used spares and the touched nets
.PHONY: layout-pictures-a1
layout-pictures-a1:
	for revision in base eco; do \
	  $(PICTURE_PYTHON) scripts/layout_picture.py --def build/a1/$$revision/results/6_final.def --lef $(PICTURE_LEFS) \
	    --mark $$(awk '{print $$2}' build/a1/$$revision/reports/a1_spares.txt) \
	    --wires $$(cat build/a1/$$revision/a1_touched.txt) \
	    --out runs/cuyo_rou$$([ $$revision = eco ] && echo _eco)_a1.png || exit 1; \
	done

# Draw the 1 GHz speed grade: its top, with its SLVT logic cells marked (not
# the SLVT fillers beside them), and the
# routed pictures of its partitions
PICTURE_LEFS_1GHZ := $(filter-out build/%,$(PICTURE_LEFS)) \
  build/1ghz/epoch_bank/results/epoch_bank.lef build/1ghz/slot_tracker/results/slot_tracker.lef
.PHONY: layout-pictures-1ghz
layout-pictures-1ghz:
	$(PICTURE_PYTHON) scripts/layout_picture.py --def build/1ghz/cuyo_rou/results/6_final.def --lef $(PICTURE_LEFS_1GHZ) \
	  --mark $$(awk '/^COMPONENTS/,/^END COMPONENTS/' build/1ghz/cuyo_rou/results/6_final.def \
	    | awk '$$1 == "-" && $$3 ~ /_SL$$/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ {print $$2}') \
	  --out runs/cuyo_rou_1ghz.png
	for level in epoch_bank slot_tracker; do \
	  $(MAKE) --no-print-directory grade-image-$$level && cp build/1ghz/$$level/reports/6_final.png runs/$${level}_1ghz.png || exit 1; \
	done

# Draw stepping B0: its top and the routed pictures of its partitions
PICTURE_LEFS_B0 := $(filter-out build/%,$(PICTURE_LEFS)) \
  build/b0/epoch_bank/results/epoch_bank.lef build/b0/slot_tracker/results/slot_tracker.lef
.PHONY: layout-pictures-b0
layout-pictures-b0:
	$(PICTURE_PYTHON) scripts/layout_picture.py --def build/b0/cuyo_rou/results/6_final.def --lef $(PICTURE_LEFS_B0) \
	  --out runs/cuyo_rou_b0.png
	for level in epoch_bank slot_tracker; do \
	  $(MAKE) --no-print-directory b0-image-$$level && cp build/b0/$$level/reports/6_final.png runs/$${level}_b0.png || exit 1; \
	done
