# Cuyo-ROU top stages

TOP_MAKE = $(MAKE) --no-print-directory -f flow/cuyo_rou/stages.mk

.PHONY: synth-cuyo_rou floorplan-cuyo_rou place-cuyo_rou check-cuyo_rou report-cuyo_rou image-cuyo_rou

# Stages of the top, as floorplan-cuyo_rou or place-cuyo_rou
synth-cuyo_rou floorplan-cuyo_rou place-cuyo_rou check-cuyo_rou report-cuyo_rou image-cuyo_rou: %-cuyo_rou:
	+$(TOP_MAKE) $*
