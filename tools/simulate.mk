# The simulator's command line (included from tools/tools.mk)

SIM_THREADS ?= 2
SIM_SEED ?= 1

# Sources in SOURCES are compiled in order. Each file in LIBRARIES only gives
# the modules that are instantiated, as cell libraries do. Timing is off, so
# the kit's models run with zero delay.
# $(call simulate,SOURCES,LIBRARIES,TOP)
simulate = $(SIM) sim -f $(1) $$(sed 's/^/-v /' $(2)) --top $(3) --seed $(SIM_SEED) -nospecify \
  --threads $(SIM_THREADS)
