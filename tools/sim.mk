# ----------------------------------------------------------------------------
# sim.mk: simulator commands of the own test runs
# ----------------------------------------------------------------------------

# $(call SIM_RTL,FILE_LISTS,TOP,SEED) and $(call SIM_NETLIST,...), followed
# by the sources and plusargs of the run. Both simulate in four states from
# unknown, with a default time unit for sources that set none.
SIM_THREADS ?= 4

SIM_RTL = $(SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps $(addprefix -f ,$(1)) --top $(2) --seed $(3)

# Cells run without their specify blocks, so the netlist has no delays
SIM_NETLIST = $(SIM_RTL) -nospecify
