# the bench on the RTL from random starts of the top's flops, latches and memories, with the
# assertions live
RANDOM_SEEDS ?= 1 2 3
RANDOM_JOBS := 4
RANDOM_OUT := build/random_start
RANDOM_SIMULATOR = poppy sim --seed 1 -nospecify --threads 1 --build-threads 1 \
  --two-state=random:{seed} --two-state-module $(TOP)

bench-random:
	@python3 tools/random_start.py --seeds "$(RANDOM_SEEDS)" --jobs $(RANDOM_JOBS) --out $(RANDOM_OUT) \
	  --models "$(MACRO_MODELS)" --library "$(CELL_MODELS)" -- $(RANDOM_SIMULATOR)

.PHONY: bench-random
