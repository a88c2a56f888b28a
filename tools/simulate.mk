# The simulator's command line (included from tools/tools.mk)

SIM_THREADS ?= 2
SIM_SEED ?= 1

# Sources in SOURCES are compiled in order. Each file in LIBRARIES only gives
# the modules that are instantiated, as cell libraries do. Timing is off, so
# the kit's models run with zero delay.
# $(call simulate,SOURCES,LIBRARIES,TOP)
simulate = $(SIM) sim -f $(1) $$(sed 's/^/-v /' $(2)) --top $(3) --seed $(SIM_SEED) -nospecify \
  --threads $(SIM_THREADS)

# Timed runs take the early (min) or late (max) delays of SDF in the instance
# SCOPE, and the SRAM models in MACROS take the delays and checks at their pins.
# A violation at a cell turns its register unknown, while one at an SRAM
# model's pins is only reported. CHECK_REPORT lists both, a header row and then
# one row a violation.
# $(call simulate_timed,SOURCES,LIBRARIES,TOP,DELAYS,SCOPE,SDF,MACROS,CHECK_REPORT)
simulate_timed = $(SIM) sim -f $(1) $$(sed 's/^/-v /' $(2)) --top $(3) --seed $(SIM_SEED) \
  -sdf $(strip $(4)):$(strip $(5))=$(strip $(6)) -sdf_macro $(subst $(eval) ,$(comma),$(strip $(7))) \
  -tchk_xgen -tchk_report $(8) --threads $(SIM_THREADS)
