# Top-level flow. Unit fragments in mk/ add their own targets.
BUILD ?= build
export BUILD

# Simulation builds keep loops of more than 16 steps rolled. Verilator would
# otherwise unroll the 32-step INITVAL loop of the EBR models in every RAM
# instance, which made 290 MB of C++ for the top-level testbench.
VERILATOR_UNROLL := --unroll-count 16

.PHONY: all test model full
all: test

include $(sort $(wildcard mk/*.mk))
