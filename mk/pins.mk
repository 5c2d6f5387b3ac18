# Pin order tables

PIN_TABLES := cuyo_rou cuyo_rou_eco epoch_bank slot_tracker cuyo_rou_b0 epoch_bank_b0
PIN_ORDER = python3 scripts/pin_order.py

# Layout, abstract and title of each table
pin_def_cuyo_rou := build/cuyo_rou/results/6_final.def
pin_lef_cuyo_rou := build/handoff/base/cuyo_rou.lef
pin_title_cuyo_rou := --level cuyo_rou
pin_def_cuyo_rou_eco := build/eco/results/6_final.def
pin_lef_cuyo_rou_eco := build/handoff/eco/cuyo_rou.lef
pin_title_cuyo_rou_eco := --level cuyo_rou --revision ECO
pin_def_epoch_bank := build/epoch_bank/results/6_final.def
pin_lef_epoch_bank := build/epoch_bank/results/epoch_bank.lef
pin_title_epoch_bank := --level epoch_bank
pin_def_slot_tracker := build/slot_tracker/results/6_final.def
pin_lef_slot_tracker := build/slot_tracker/results/slot_tracker.lef
pin_title_slot_tracker := --level slot_tracker
pin_def_cuyo_rou_b0 := build/b0/cuyo_rou/results/6_final.def
pin_lef_cuyo_rou_b0 := build/handoff/b0/cuyo_rou.lef
pin_title_cuyo_rou_b0 := --level cuyo_rou --revision B0
pin_def_epoch_bank_b0 := build/b0/epoch_bank/results/6_final.def
pin_lef_epoch_bank_b0 := build/b0/epoch_bank/results/epoch_bank.lef
pin_title_epoch_bank_b0 := --level epoch_bank --revision B0

# The ECO revision also holds its moved group to the order of its own placement script
pin_extra_cuyo_rou_eco := --order eco/pins.tcl eco_pins south

.PHONY: pin-orders check-pin-orders pin-orders-selftest

# Write every table from its routed layout
pin-orders:
	$(foreach table,$(PIN_TABLES),$(PIN_ORDER) --def $(pin_def_$(table)) $(pin_title_$(table)) \
	  --write doc/pins/$(table).rst &&) true

# Check every table against its layout and abstract, and go on past a failure
check-pin-orders:
	@status=0; $(foreach table,$(PIN_TABLES),$(PIN_ORDER) --def $(pin_def_$(table)) $(pin_title_$(table)) \
	  --check doc/pins/$(table).rst --lef $(pin_lef_$(table)) $(pin_extra_$(table)) || status=1;) exit $$status

# Show that the check fails on each broken case
pin-orders-selftest:
	$(PIN_ORDER) --selftest
