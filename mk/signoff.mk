# Whole sign-off

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs
SIGNOFF_TABLE := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_MAKE = $(MAKE) --no-print-directory
SIGNOFF_ECO := $(and $(wildcard signoff/cuyo_rou_eco.toml),$(wildcard mk/eco.mk))

.PHONY: signoff

# Build every level to its layout stream, run sign-off on each level, one at a
# time, and then the project's own checks
# Every item runs, in this order, unless an item that it needs has failed, and
# the table at the end gives each verdict. A sign-off run passes only on
# SIGNOFF PASS, so an open item fails the target too.
signoff: SHELL := /bin/bash
signoff:
	@mkdir -p $(SIGNOFF_LOGS); : > $(SIGNOFF_TABLE); \
	item() { \
	  local name=$$1 needs=$$2 need log=$(SIGNOFF_LOGS)/$$1.log start=$$SECONDS verdict status; \
	  shift 2; \
	  for need in $$needs; do \
	    if ! grep -q "^$$need pass" $(SIGNOFF_TABLE); then \
	      echo "-- $$name not run, because $$need failed"; \
	      echo "$$name FAIL 0 not run, $$need failed" >> $(SIGNOFF_TABLE); \
	      return; \
	    fi; \
	  done; \
	  echo "== $$name: $$* (log $$log)"; \
	  "$$@" > $$log 2>&1; status=$$?; \
	  verdict=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	  if [[ $$name == signoff-* ]]; then \
	    verdict=$$(tail -n 1 $$log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	    verdict=$$([ "$$verdict" = PASS ] && echo pass || echo "$${verdict:-FAIL}"); \
	  fi; \
	  echo "$$name $$verdict $$(( (SECONDS - start + 30) / 60 )) exit $$status" >> $(SIGNOFF_TABLE); \
	  echo "-- $$name: $$verdict in $$(( (SECONDS - start + 30) / 60 )) min"; \
	  [ $$verdict = pass ] || tail -n 5 $$log | sed 's/^/   /'; \
	}; \
	item build-epoch_bank "" $(SIGNOFF_MAKE) final-epoch_bank gds-epoch_bank views-epoch_bank; \
	item build-slot_tracker "" $(SIGNOFF_MAKE) final-slot_tracker gds-slot_tracker views-slot_tracker; \
	item build-cuyo_rou "build-epoch_bank build-slot_tracker" $(SIGNOFF_MAKE) final-cuyo_rou gds-cuyo_rou; \
	$(if $(SIGNOFF_ECO),item build-cuyo_rou_eco build-cuyo_rou $(SIGNOFF_MAKE) eco-cuyo_rou;) \
	for level in epoch_bank slot_tracker cuyo_rou $(if $(SIGNOFF_ECO),cuyo_rou_eco); do \
	  item signoff-$$level build-$$level \
	    signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level -j $(SIGNOFF_JOBS); \
	done; \
	item check-floorplan build-cuyo_rou $(SIGNOFF_MAKE) check-floorplan; \
	item check-targets build-cuyo_rou $(SIGNOFF_MAKE) check-targets SIGNOFF_OUT=$(SIGNOFF_OUT); \
	$(if $(SIGNOFF_ECO),item check-targets-eco build-cuyo_rou_eco \
	  $(SIGNOFF_MAKE) check-targets-eco SIGNOFF_OUT=$(SIGNOFF_OUT);) \
	item check-flat-clock build-cuyo_rou $(SIGNOFF_MAKE) check-flat-clock SIGNOFF_OUT=$(SIGNOFF_OUT); \
	item flat-timing build-cuyo_rou $(SIGNOFF_MAKE) flat-timing FLAT_SOURCE=signoff SIGNOFF_OUT=$(SIGNOFF_OUT); \
	$(if $(SIGNOFF_ECO),item flat-timing-eco build-cuyo_rou_eco \
	  $(SIGNOFF_MAKE) flat-timing-eco FLAT_SOURCE=signoff SIGNOFF_OUT=$(SIGNOFF_OUT);) \
	for level in epoch_bank slot_tracker cuyo_rou; do \
	  item scan-$$level build-$$level $(SIGNOFF_MAKE) scan-$$level; \
	done; \
	$(if $(SIGNOFF_ECO),item scan-cuyo_rou_eco build-cuyo_rou_eco \
	  $(SIGNOFF_MAKE) scan-cuyo_rou SCAN_NETLIST=build/eco/results/6_final.v SCAN_WORK=build/work_scan/eco;) \
	item xcheck "" sh tools/xcheck.sh build/xcheck; \
	echo; printf '%-20s %-8s %8s  %s\n' item verdict minutes note; \
	while read -r name verdict minutes note; do \
	  printf '%-20s %-8s %8s  %s\n' $$name $$verdict $$minutes "$$note"; \
	done < $(SIGNOFF_TABLE); \
	failed=$$(awk '$$2 != "pass"' $(SIGNOFF_TABLE) | wc -l); \
	echo "$$failed of $$(wc -l < $(SIGNOFF_TABLE)) items failed, table in $(SIGNOFF_TABLE)"; \
	[ $$failed -eq 0 ]
