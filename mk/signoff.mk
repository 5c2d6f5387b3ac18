# Whole sign-off

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv (--record)
SIGNOFF_RECORD ?=

.PHONY: signoff

# Build every level and the ECO revision, sign each off and run the own checks
signoff:
	SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) MAKE="$(MAKE)" bash scripts/signoff.sh
