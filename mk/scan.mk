# Scan shift simulation

SCAN_WORK := build/work_scan
SCAN_STAGE ?= 6_final
SCAN_THREADS ?= 2
SCAN_LEVELS := epoch_bank slot_tracker cuyo_rou
SCAN_PARTITION_NETLISTS ?= build/epoch_bank/results/$(SCAN_STAGE).v build/slot_tracker/results/$(SCAN_STAGE).v
scan_chain_count_epoch_bank := 2
scan_chain_count_slot_tracker := 4
scan_chain_count_cuyo_rou := 16

.PHONY: $(addprefix scan-,$(SCAN_LEVELS)) scan-selftest

# Flush every chain of one level
# SCAN_NETLIST picks another netlist, as in
# make scan-epoch_bank SCAN_NETLIST=build/epoch_bank/results/4_cts.v
# The top also reads the partitions' netlists, from SCAN_PARTITION_NETLISTS.
$(addprefix scan-,$(SCAN_LEVELS)): scan-%:
	python3 scripts/scan_shift.py --level $* --chains $(scan_chain_count_$*) \
	  --netlist $(or $(SCAN_NETLIST),build/$*/results/$(SCAN_STAGE).v) \
	  $(if $(filter cuyo_rou,$*),--partition $(SCAN_PARTITION_NETLISTS)) \
	  --work $(SCAN_WORK)/$* --threads $(SCAN_THREADS)

# Show that the check fails on broken chains and passes on good ones
scan-selftest:
	python3 scripts/scan_shift.py --selftest --work $(SCAN_WORK)/selftest --threads $(SCAN_THREADS)
