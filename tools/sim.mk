# the simulator behind tests/run_bench.sh, which names only these targets and variables

BENCH_SIMULATOR ?= poppy
BENCH_THREADS ?= 4
BENCH_TOP ?= rsi_tb
BENCH_CACHE ?= build/tb/cache

.PHONY: bench-run

# one run, compiled and simulated at once in four states; the cache keeps the compiled bench between runs
bench-run:
	$(BENCH_SIMULATOR) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  --timescale 1ns/1ps --seed 1 --cache $(BENCH_CACHE) --top $(BENCH_TOP) \
	  $(BENCH_FILES) $(BENCH_PLUSARGS)
