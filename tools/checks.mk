# Simulator runs of the own checks, included by the Makefile

POPPY ?= poppy

# simulate TOP,DEFINES,LIBRARIES,SOURCES,PLUSARGS gives the command that
# compiles and runs a bench at once, in four states. Netlists run without
# their specify blocks, from the cell models that scripts/cell_models.py
# writes.
simulate = $(POPPY) sim -nospecify --top $(1) $(foreach define,$(2),+define+$(define)) \
  --threads 1 --build-threads $(THREADS) $(foreach library,$(3),-v $(library)) $(4) $(5)
