# Levels of the slot that this flow builds. LEVEL chooses one; each sets
# core_clk's period, the design description that sign-off reads, the core
# outline, the starting utilization that sizes the stream strips and that the
# floorplan check holds, the global placement density, the build folder and
# the view names. The pins spread over the core height less 1 um at each end,
# so their spread follows the outline. Releases 1.0 to 1.3 are built by the
# make of their own commits (README, Releases).
LEVEL ?= compact

ifeq ($(LEVEL),compact)
# The compact slot: release 1.3's function at 1.1 GHz in a core of 365 sites
# by 56 rows (plan, Derivative: the compact slot). The density is the fill of
# the rows that the banks and halos leave, about 65%, plus the slot's margin.
LEVEL_NAME := mmse_slot_compact
CORE_PERIOD_PS := 909
CORE_WIDTH_UM := 157.680
CORE_HEIGHT_UM := 120.960
START_UTILIZATION_PCT := 62
PLACE_DENSITY := 0.69
DESIGN_JSON := design.json
else ifeq ($(LEVEL),1g2)
# The 1.2 GHz grade in release 1.2's outline. Its release is built by the
# make of its commit; here the level serves the early check of its
# constraints.
LEVEL_NAME := mmse_slot_1g2
CORE_PERIOD_PS := 833
CORE_WIDTH_UM := 167.184
CORE_HEIGHT_UM := 127.440
START_UTILIZATION_PCT := 56
PLACE_DENSITY := 0.62
DESIGN_JSON := design_1g2.json
else
$(error LEVEL=$(LEVEL): the levels are compact and 1g2)
endif

LEVEL_SETTINGS := LEVEL LEVEL_NAME CORE_PERIOD_PS CORE_WIDTH_UM CORE_HEIGHT_UM START_UTILIZATION_PCT \
  PLACE_DENSITY DESIGN_JSON
export $(LEVEL_SETTINGS)
