# Cuyo-ROU top stages

TOP_MAKE = $(MAKE) --no-print-directory -f flow/cuyo_rou/stages.mk

TOP_TARGETS := synth floorplan place cts groute route fill final gds ir check report image

.PHONY: $(addsuffix -cuyo_rou,$(TOP_TARGETS))

# Stages of the top, as floorplan-cuyo_rou or route-cuyo_rou
$(addsuffix -cuyo_rou,$(TOP_TARGETS)): %-cuyo_rou:
	+$(TOP_MAKE) $*
