# The simulator's command line for the power-virus activity (included from the Makefile after tools/tools.mk)

# Registers of the kit's cell models start from a seeded random value, not x,
# as a powered-up chip does. Registers without a reset otherwise hold x until
# first loaded, and a payload register that goes x between valid beats hides
# its toggles from the activity.
ACTIVITY_START ?= random:$(SIM_SEED)

# $(call simulate_activity,SOURCES,LIBRARIES,TOP)
simulate_activity = $(call simulate,$(1),$(2),$(3)) $(if $(filter x,$(ACTIVITY_START)),,-initreg $(ACTIVITY_START))
