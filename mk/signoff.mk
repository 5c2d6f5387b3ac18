# Whole sign-off

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff

# Build every level and the ECO revision, sign each off and run the own checks
signoff:
	SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_JOBS=$(SIGNOFF_JOBS) MAKE="$(MAKE)" bash scripts/signoff.sh
