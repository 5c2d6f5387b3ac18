# Cuyo-ROU build

# Partitions and their stages
LEVELS := epoch_bank slot_tracker
LEVEL_STAGES := synth floorplan place cts groute route fill final gds views check equiv report image
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/common/level.mk

.PHONY: ci-flow $(foreach stage,$(LEVEL_STAGES),$(addprefix $(stage)-,$(LEVELS)))

# Stages of each level, as synth-epoch_bank or place-slot_tracker
$(foreach stage,$(LEVEL_STAGES),$(eval $(addprefix $(stage)-,$(LEVELS)): $(stage)-%: ; +$$(LEVEL_MAKE) LEVEL=$$* $(stage)))

# Continuous integration: the epoch bank through placement and its checks
ci-flow:
	+$(LEVEL_MAKE) LEVEL=epoch_bank check

# The top level's stages, and targets of other parts of the project
-include flow/cuyo_rou/top.mk
-include mk/*.mk
