# rate tests of the RTL bench over many seeds, outside the landing checks
BENCH_SEEDS ?= 200

.PHONY: bench-seeds
bench-seeds:
	scripts/bench_seeds.sh $(BENCH_SEEDS)
