# One bench run on the RTL from random register values; the sign-off bench starts the RTL from zeros

RANDOM_START_DIR ?= build/random_start
RANDOM_START_TEST ?= latency
RANDOM_START_SEED ?= 7

.PHONY: bench-random-start

# Every variable that the code leaves uninitialized starts from the seeded draw, so this run
# catches logic or checks that act before reset has. It passes on a zero exit and BENCH PASS as
# the last line of the bench. The simulator's own closing lines, which begin with "- ", are
# skipped. The large evaluation function takes minutes to compile with optimization, and the
# run is short, so the model is compiled at -O0.
bench-random-start:
	rm -rf $(RANDOM_START_DIR)
	mkdir -p $(RANDOM_START_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(RANDOM_START_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -Itb --top-module bi_flow_checker_tb \
	  --Mdir $(RANDOM_START_DIR)/obj -o bench -f $(RANDOM_START_DIR)/files.f \
	  > $(RANDOM_START_DIR)/build.log 2>&1 || (tail -20 $(RANDOM_START_DIR)/build.log; exit 1)
	status=0; \
	$(RANDOM_START_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+$(RANDOM_START_SEED) +verilator+quiet \
	  +test=$(RANDOM_START_TEST) +period_ns=1 > $(RANDOM_START_DIR)/run.log 2>&1 || status=1; \
	grep -v '^- ' $(RANDOM_START_DIR)/run.log | tail -n 1 > $(RANDOM_START_DIR)/last.txt; \
	grep -m 5 "Assertion failed\|BENCH FAIL" $(RANDOM_START_DIR)/run.log; \
	echo "random start, seed $(RANDOM_START_SEED), test $(RANDOM_START_TEST): $$(cat $(RANDOM_START_DIR)/last.txt)"; \
	grep -qx 'BENCH PASS' $(RANDOM_START_DIR)/last.txt || status=1; \
	exit $$status
