include flow/flow.mk
include flow/top.mk
include flow/views.mk
include formal/Makefile.model
include scripts/checks.mk
include scripts/scan.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

# TESTS
# The landing test: model tests, four-state check, bench, coverage and mutants on both levels,
# the bench again under the gated-clock watch, the lane through global placement with its floor plan check, and
# early sign-off of both levels' constraints on the stitched lane and the top's netlist.
.PHONY: test test-python test-xcheck test-function test-gates test-flow test-early
test: test-python test-xcheck test-function test-gates test-flow test-early

test-python:
	python3 -m pytest -q tests

test-xcheck:
	scripts/xcheck_icarus.sh

# The parts are independent, so CI runs them side by side (make -j).
.PHONY: test-function-top test-function-lane
test-function: test-function-top test-function-lane

test-function-top:
	$(SIGNOFF) run signoff/castres_spy.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/castres_spy.function

test-function-lane:
	$(SIGNOFF) run signoff/spy_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/spy_lane.function

# CLOCK GATES
# Every run of the bench again, inside a watch that counts the edges of each gated clock while its gate must be
# closed. The watch probes the gate outputs inside the design, which the sign-off bench may not do, since
# sign-off also runs it on netlists and on flattened mutants. GATES_RTL takes another copy of the RTL.
GATES_DIR ?= build/gates
GATES_RTL ?= $(DESIGN_RTL)
GATES_BENCH = $(SRAM_MODELS) $(shell jq -r '.bench.files[]' design.json) tb/gated_clock_watch.sv
GATES_RUNS = $(shell jq -r '.bench.plusargs[]' design.json | sed 's/^+test=//')
GATES_PERIOD = $(shell jq -r '.clocks[0].period_ns' design.json)
GATES_THREADS ?= 4

$(GATES_DIR)/obj/sim: $(GATES_RTL) $(GATES_BENCH)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -j $(GATES_THREADS) --top-module gated_clock_watch \
	    --Mdir $(@D) -o sim $(GATES_RTL) $(GATES_BENCH) > $(GATES_DIR)/build.log 2>&1 \
	    || { tail -20 $(GATES_DIR)/build.log; exit 1; }

test-gates: $(GATES_DIR)/obj/sim
	@failed=0; \
	for run in $(GATES_RUNS); do \
	    log=$(GATES_DIR)/$$run.log; \
	    $< +test=$$run +period_ns=$(GATES_PERIOD) > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "gates $$run: PASS"; \
	    else \
	        grep 'BENCH FAIL' $$log || tail -3 $$log; echo "gates $$run: FAIL, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

test-flow: ci-lane

# The lane's early run reads the stitched database, because the scan ports' exceptions match paths only once the
# chains exist.
test-early: ci-lane top-synth
	$(MAKE) --no-print-directory stitch LEVEL=spy_lane
	$(SIGNOFF) run signoff/spy_lane.toml --early build/spy_lane/stitched.odb -j $(SIGNOFF_CORES) \
		--out build/signoff/spy_lane.early
	$(SIGNOFF) run signoff/castres_spy.toml --early build/castres_spy/synth.v -j $(SIGNOFF_CORES) \
		--out build/signoff/castres_spy.early
