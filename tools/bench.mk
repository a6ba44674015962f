# Testbench runs with Poppy

BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_TIMEOUT_S ?= 600

# Compile and run one testbench in one command: $(call bench_sim,TOP,FILES,PLUSARGS,OPTIONS).
# The design starts from random two-state values, as in the sign-off
# command's gate runs.
bench_sim = timeout $(BENCH_TIMEOUT_S) poppy sim --threads $(BENCH_THREADS) --timescale 1ns/1ps \
  --seed $(BENCH_SEED) --two-state=random:$(BENCH_SEED) --two-state-module ring_stop $(4) \
  $(2) --top $(1) $(3)

# Options for a netlist with the kit's cell models
bench_netlist_options = -nospecify
