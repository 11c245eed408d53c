# SCAN SHIFT
# Flushes every chain of a level's database in a gate-level simulation, with the lengths from the stitch stage.
# Once the level is routed, run it on the final database (DB=build/spy_lane/final.odb).
LEVEL ?= spy_lane
DB ?= build/$(LEVEL)/stitched.odb
SCAN_CHAINS_FILE ?= build/$(LEVEL)/reports/scan_chains.txt
SCAN_SHIFT_DIR ?= build/scan_shift/$(LEVEL)
SCAN_CLOCKS_spy_lane = core_clk lnk_clk
SCAN_CLOCKS_castres_spy = core_clk lnk_clk*
SCAN_CLOCKS ?= $(SCAN_CLOCKS_$(LEVEL))

# The top simulates each lane from its netlist, and the lane's chain file gives the length that it adds to every
# top chain. The SRAMs are empty modules.
SCAN_NETLISTS_castres_spy = build/spy_lane/views/spy_lane.v
SCAN_PARTITIONS_castres_spy = spy_lane=build/spy_lane/reports/scan_chains.txt
SCAN_MACRO_LIBS_castres_spy = $(foreach macro,fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
SCAN_NETLISTS ?= $(SCAN_NETLISTS_$(LEVEL))
SCAN_PARTITIONS ?= $(SCAN_PARTITIONS_$(LEVEL))
SCAN_MACRO_LIBS ?= $(SCAN_MACRO_LIBS_$(LEVEL))

.PHONY: scan-shift scan-shift-bad
scan-shift:
	LEVEL=$(LEVEL) SCAN_DB=$(DB) SCAN_CHAIN_FILE=$(SCAN_CHAINS_FILE) SCAN_DIR=$(SCAN_SHIFT_DIR) \
		SCAN_CLOCKS="$(SCAN_CLOCKS)" SCAN_NETLISTS="$(SCAN_NETLISTS)" SCAN_PARTITIONS="$(SCAN_PARTITIONS)" \
		SCAN_MACRO_LIBS="$(SCAN_MACRO_LIBS)" scripts/scan_shift.sh

# FAILING INPUTS
# The last flop of chain 3 is dropped from a copy of the chain file, so that the file is consistent but one
# short. At the top, the same is done to the first partition's chain file. The other cases lack an input.
SCAN_BAD_DIR ?= build/scan_shift/bad
drop_last_of_chain_3 = awk '$$1 == 3 { last = $$2 } { lines[NR] = $$0; chain[NR] = $$1; position[NR] = $$2 } \
	END { for (line = 1; line <= NR; line++) if (!(chain[line] == 3 && position[line] == last)) print lines[line] }'
$(SCAN_BAD_DIR)/short_chain.txt: $(SCAN_CHAINS_FILE)
	@mkdir -p $(@D)
	$(drop_last_of_chain_3) $< > $@

SCAN_BAD_CASES = "SCAN_CHAINS_FILE=$(SCAN_BAD_DIR)/short_chain.txt SCAN_SHIFT_DIR=$(SCAN_BAD_DIR)/short_chain" \
	"DB=$(SCAN_BAD_DIR)/missing.odb SCAN_SHIFT_DIR=$(SCAN_BAD_DIR)/missing_db" \
	"SCAN_CHAINS_FILE=$(SCAN_BAD_DIR)/missing.txt SCAN_SHIFT_DIR=$(SCAN_BAD_DIR)/missing_chains"
SCAN_BAD_INPUTS = $(SCAN_BAD_DIR)/short_chain.txt

ifneq ($(strip $(SCAN_PARTITIONS)),)
scan_first_partition = $(subst =, ,$(firstword $(SCAN_PARTITIONS)))
$(SCAN_BAD_DIR)/short_partition.txt: $(word 2,$(scan_first_partition))
	@mkdir -p $(@D)
	$(drop_last_of_chain_3) $< > $@
SCAN_BAD_PARTITIONS = $(word 1,$(scan_first_partition))=$(SCAN_BAD_DIR)/short_partition.txt \
	$(wordlist 2,$(words $(SCAN_PARTITIONS)),$(SCAN_PARTITIONS))
SCAN_BAD_CASES += "SCAN_PARTITIONS='$(strip $(SCAN_BAD_PARTITIONS))' SCAN_SHIFT_DIR=$(SCAN_BAD_DIR)/short_partition"
SCAN_BAD_INPUTS += $(SCAN_BAD_DIR)/short_partition.txt
endif

scan-shift-bad: $(SCAN_BAD_INPUTS)
	@for case in $(SCAN_BAD_CASES); do \
	    if eval $(MAKE) --no-print-directory -f scripts/scan.mk scan-shift LEVEL=$(LEVEL) DB=$(DB) $$case \
	        > $(SCAN_BAD_DIR)/last.log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    echo "$$case: failed, `grep -m1 -E 'FAIL' $(SCAN_BAD_DIR)/last.log`"; \
	done
