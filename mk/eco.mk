# ECO revision of the top

ECO_MAKE = $(MAKE) --no-print-directory -f eco/eco.mk

.PHONY: eco-cuyo_rou equiv-eco ir-eco

# Move retire and release to the south edge on the base's routed database
eco-cuyo_rou: final-cuyo_rou
	+$(ECO_MAKE) eco

# Prove the ECO netlist equal to the base netlist
equiv-eco: eco-cuyo_rou
	+$(ECO_MAKE) eco-equiv

# IR drop of the ECO's grid
ir-eco: eco-cuyo_rou
	+$(ECO_MAKE) ir
