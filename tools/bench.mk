# SIMULATOR BINDINGS FOR THE BENCH
# A four-state run of the bench: file list, top and seed.
SIM_BENCH_ARGS = sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --seed $(3)

# The slice starts from a random two-state value while the bench stays four-state.
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module sector_agent
