# OWN CHECKS
# Targets of the specification that sign-off does not measure. Each check prints one line a figure and fails on a
# miss, or when an input is missing or unreadable. The lane's checks read its sign-off run, and the top's read
# both runs.

OWN_DIR ?= build/own_checks
OWN_THREADS ?= 3
CORNERS ?= SS TT FF
MODES ?= func shift
LANES = 0 1 2 3 4 5 6 7

# LIMITS
# The specification's targets, in ps and percent. Insertion and skew are judged in the functional mode only.
LANE_INSERTION ?= lnk_clk 350
LANE_SKEW ?= core_clk 80 lnk_clk 80
FLAT_INSERTION ?= core_clk 595 axi_clk 715
FLAT_SKEW ?= core_clk 100
LANE_HOLD_PCT ?= 8
TOP_HOLD_PCT ?= 10
SLVT_PCT ?= 32
IDLE_PCT ?= 15
LANE_IR_PCT ?= 1
TOP_IR_PCT ?= 2
SUM_IR_PCT ?= 3

# INPUTS
# Every input comes from the level's sign-off run. Its copy of the database is the one that its SPEF is extracted
# from, after sign-off has undone the slashes that the tree builder escapes under a kept module, so their names
# agree. The kit has one set of extraction rules, so the three corner files hold the same SPEF.
LANE_OUT ?= build/signoff/spy_lane
TOP_OUT ?= build/signoff/castres_spy
LANE_DB ?= $(LANE_OUT)/layout/final.odb
TOP_DB ?= $(TOP_OUT)/layout/final.odb
LANE_NETLIST ?= $(LANE_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
LANE_PARASITICS ?= $(LANE_OUT)/parasitics/CORNER.spef
TOP_PARASITICS ?= $(TOP_OUT)/parasitics/CORNER.spef
FLAT_PARASITICS ?= $(TOP_PARASITICS) $(foreach lane,$(LANES),u_lane$(lane)=$(LANE_PARASITICS))
LANE_LIB ?= build/spy_lane/views/spy_lane_CORNER_nldm.lib
# OpenSTA passes no edge through a clock gate whose SE is held, which leaves the gated registers untimed in mode
# shift with the kit's Liberty. Every check that reads the Liberty takes sign-off's copies from the level's run.
LANE_LIBERTY_COPIES ?= $(LANE_OUT)/liberty
TOP_LIBERTY_COPIES ?= $(TOP_OUT)/liberty
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
HOLD_CELL_PATTERN ?= hold[0-9]* eco_hold_*

OPENROAD_RUN = openroad -no_init -exit
STA_RUN = sta -no_init -exit

# In the flat runs the functional mode holds the test inputs low, as sign-off does, and both modes repeat the
# lane's crossing exceptions in every copy.
FLAT = NETLISTS="$(TOP_NETLIST) $(LANE_NETLIST)" TOP=castres_spy MACRO_LIBS="$(SRAM_LIBS)"
FLAT_func = HOLD_LOW="scan_en test_mode" LANE_SDC=constraints/spy_lane.func.sdc LANE_MODULE=spy_lane \
	LANE_SECTION="CLOCK DOMAIN CROSSINGS"
FLAT_shift = LANE_SDC=constraints/spy_lane.shift.sdc LANE_MODULE=spy_lane LANE_SECTION="CLOCK DOMAIN CROSSINGS"

# The top from its database on the lane views, and the flat hierarchy from the netlists. $(1) is the corner, $(2)
# the mode.
top_load = CORNER=$(1) MODE=$(2) DESIGN_DB=$(TOP_DB) LIBERTY_COPIES=$(TOP_LIBERTY_COPIES) MACRO_LIBS="$(SRAM_LIBS) $(LANE_LIB)" \
	SDC=constraints/castres_spy.$(2).sdc PARASITICS="$(subst CORNER,$(1),$(TOP_PARASITICS))"
flat_load = CORNER=$(1) MODE=$(2) LIBERTY_COPIES=$(TOP_LIBERTY_COPIES) $(FLAT) $(FLAT_$(2)) SDC=constraints/castres_spy.$(2).sdc \
	PARASITICS="$(subst CORNER,$(1),$(FLAT_PARASITICS))"

# Runs one check into its log, shows its figures and notes a failure. $(1) is the log's name, $(2) the command,
# $(3) the pattern of the lines to show if they are not the verdicts.
OWN_CHECK_LINES = ' (PASS|FAIL)|^Error|no set_max_transition'
define own_check
	env THREADS=$(OWN_THREADS) $(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E $(or $(3),$(OWN_CHECK_LINES)) $(OWN_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL (exit $$status), see $(OWN_DIR)/$(1).log"; failed=1; fi
endef

# Makes every target of $(1), and fails after the last if any failed.
define make_each
	@failed=0; \
	for target in $(1); do $(MAKE) --no-print-directory $$target || failed=1; done; \
	exit $$failed
endef

# CLOCK TREES
# Insertion and skew of the lane's own clocks in its database, and of core_clk and axi_clk from the top's ports
# in the flat hierarchy. Clock-pin slew is judged in both where the constraints limit it.
.PHONY: check-clocks check-clocks-lane check-clocks-flat
check-clocks:
	$(call make_each,check-clocks-lane check-clocks-flat)

check-clocks-lane:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(call own_check,clocks_lane_$(corner)_$(mode), \
	    CORNER=$(corner) MODE=$(mode) DESIGN_DB=$(LANE_DB) SDC=constraints/spy_lane.$(mode).sdc \
	    LIBERTY_COPIES=$(LANE_LIBERTY_COPIES) PARASITICS="$(subst CORNER,$(corner),$(LANE_PARASITICS))" \
	    INSERTION_LIMITS="$(if $(filter func,$(mode)),$(LANE_INSERTION))" \
	    SKEW_LIMITS="$(if $(filter func,$(mode)),$(LANE_SKEW))" \
	    WORK_DIR=$(OWN_DIR) $(OPENROAD_RUN) scripts/clock_tree_report.tcl);)) \
	exit $$failed

check-clocks-flat:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(call own_check,clocks_flat_$(corner)_$(mode), \
	    $(call flat_load,$(corner),$(mode)) \
	    INSERTION_LIMITS="$(if $(filter func,$(mode)),$(FLAT_INSERTION))" \
	    SKEW_LIMITS="$(if $(filter func,$(mode)),$(FLAT_SKEW))" \
	    WORK_DIR=$(OWN_DIR) $(STA_RUN) scripts/clock_tree_report.tcl);)) \
	exit $$failed

# HOLD REPAIR
# Each level's share of hold cells, at every corner, with the hold slack of each mode beside it.
.PHONY: check-hold check-hold-lane check-hold-top
check-hold:
	$(call make_each,check-hold-lane check-hold-top)

check-hold-lane:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(call own_check,hold_lane_$(corner)_$(mode), \
	    CORNER=$(corner) MODE=$(mode) DESIGN_DB=$(LANE_DB) SDC=constraints/spy_lane.$(mode).sdc \
	    LIBERTY_COPIES=$(LANE_LIBERTY_COPIES) PARASITICS="$(subst CORNER,$(corner),$(LANE_PARASITICS))" \
	    HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' \
	    HOLD_LIMIT_PCT=$(LANE_HOLD_PCT) $(OPENROAD_RUN) scripts/hold_repair_area.tcl);)) \
	exit $$failed

check-hold-top:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(call own_check,hold_top_$(corner)_$(mode), \
	    $(call top_load,$(corner),$(mode)) HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' HOLD_LIMIT_PCT=$(TOP_HOLD_PCT) \
	    $(OPENROAD_RUN) scripts/hold_repair_area.tcl);)) \
	exit $$failed

# THRESHOLD MIX
.PHONY: check-vt check-vt-lane check-vt-top
check-vt:
	$(call make_each,check-vt-lane check-vt-top)

check-vt-lane:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(call own_check,vt_lane,DESIGN_DB=$(LANE_DB) SLVT_LIMIT_PCT=$(SLVT_PCT) $(OPENROAD_RUN) scripts/vt_share.tcl); \
	exit $$failed

check-vt-top:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(call own_check,vt_top,DESIGN_DB=$(TOP_DB) SLVT_LIMIT_PCT=$(SLVT_PCT) $(OPENROAD_RUN) scripts/vt_share.tcl); \
	exit $$failed

# IR DROP
# The lane alone against its own limit, then both levels with their drops added rail by rail.
.PHONY: check-ir check-ir-lane
check-ir-lane:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(call own_check,ir_lane,LEVELS="spy_lane=$(LANE_OUT)/report.json:$(LANE_IR_PCT)" python3 scripts/ir_split.py); \
	exit $$failed

check-ir:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(call own_check,ir,LEVELS="spy_lane=$(LANE_OUT)/report.json:$(LANE_IR_PCT) castres_spy=$(TOP_OUT)/report.json:$(TOP_IR_PCT)" \
	    IR_SUM_LIMIT_PCT=$(SUM_IR_PCT) python3 scripts/ir_split.py); \
	exit $$failed

# FLAT TIMING
.PHONY: check-flat
check-flat:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(call own_check,flat_$(corner)_$(mode), \
	    $(call flat_load,$(corner),$(mode)) $(STA_RUN) scripts/flat_timing.tcl);)) \
	exit $$failed

# SHIFT CROSSINGS
# The lane's crossings have no hold check in mode shift. Each endpoint of those exceptions must be the D pin of a
# scan flop whose SE the mode holds at 1 and whose Liberty function then takes SI. HOLD_LOW, given to make, holds
# more inputs low on top of the constraints, as in the flat runs.
.PHONY: check-shift-crossings
check-shift-crossings:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(CORNERS),$(call own_check,shift_crossings_$(corner), \
	    CORNER=$(corner) MODE=shift DESIGN_DB=$(LANE_DB) SDC=constraints/spy_lane.shift.sdc \
	    LIBERTY_COPIES=$(LANE_LIBERTY_COPIES) PARASITICS="$(subst CORNER,$(corner),$(LANE_PARASITICS))" \
	    $(OPENROAD_RUN) scripts/shift_crossings.tcl);) \
	exit $$failed

# HOLD CLASSES
# A measurement, not an own check: the worst hold slack and the violating endpoints of each class, at the top on
# the lane views and in the flat hierarchy for the lanes' scan crossings, in one session at a time. Both read the
# Liberty copies of the top's sign-off run, without which mode shift leaves the gated registers untimed.
HOLD_CLASSES_DIR ?= build/hold_classes
HOLD_CLASS_LINES = '^hold_class|^Error'
.PHONY: hold-classes
hold-classes: OWN_DIR = $(HOLD_CLASSES_DIR)
hold-classes:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES), \
	    $(call own_check,top_$(corner)_$(mode),$(call top_load,$(corner),$(mode)) \
	        $(OPENROAD_RUN) scripts/hold_classes.tcl,$(HOLD_CLASS_LINES)); \
	    $(call own_check,flat_$(corner)_$(mode),$(call flat_load,$(corner),$(mode)) \
	        $(STA_RUN) scripts/hold_classes.tcl,$(HOLD_CLASS_LINES));)) \
	exit $$failed

# IDLE POWER
# The bench runs on one level's final netlist with the other level in RTL, with cell models that Yosys writes from
# the typical Liberty, and records the activity of that level's nets as SAIF. For the lane, u_lane0 alone is the
# netlist (its module renamed), since eight netlists took hours to compile. Each level's standard-cell power at
# every corner, with its own parasitics, is then compared between the idle and workload runs.
POWER_DIR ?= $(OWN_DIR)/power
POWER_CORNERS ?= SS TT FF
POWER_CORNER ?= TT
DESIGN_RTL = $(shell jq -r '.files[]' design.json)
LANE_RTL = $(shell jq -r '.files[]' designs/spy_lane.json)
POWER_BENCH = tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/spy_tb_pkg.sv tb/link_clock_source.sv \
	tb/castres_spy_tb.sv scripts/power_trace.sv
POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
power_netlist_lane = $(LANE_NETLIST)
power_netlist_top = $(TOP_NETLIST)
power_sources_lane = $(filter-out rtl/top/castres_spy.sv,$(DESIGN_RTL)) $(POWER_DIR)/lane/castres_spy.sv \
	$(POWER_DIR)/lane/spy_lane_gates.v
power_sources_top = $(TOP_NETLIST) $(LANE_RTL)
power_scope_lane = power_trace/bench/dut/u_lane0
power_scope_top = power_trace/bench/dut

# read_saif takes activity from cell pins, so each cell's ports are traced and its insides are not. Tracing is
# turned off at the first declaration or statement that is not a port.
CELL_PORTS_ONLY = /^module / { print "/*verilator tracing_on*/"; split("", port); off = 0 } \
	/^  (input|output) / { name = $$NF; sub(/;$$/, "", name); port[name] = 1 } \
	!off && ($$1 == "assign" || $$1 == "always" || (($$1 == "reg" || $$1 == "wire") && !(substr($$NF, 1, length($$NF) - 1) in port))) \
	{ print "/*verilator tracing_off*/"; off = 1 } \
	{ print }

$(POWER_DIR)/cells.v: $(POWER_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(POWER_DIR)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func -overwrite $(lib);) write_verilog -noattr $(@).new"
	awk '$(CELL_PORTS_ONLY)' $(@).new > $@ && rm $(@).new

# Liberty gives the clock gates no function, so each ICG in the netlist gets a latch model.
.SECONDEXPANSION:
$(POWER_DIR)/%/clock_gates.v: $$(power_netlist_$$*)
	@mkdir -p $(@D)
	for cell in `grep -ohE '\bICG\w+_ASAP7_75t_\w+' $^ | sort -u`; do \
	    printf '/*verilator tracing_on*/\nmodule %s (input CLK, input ENA, input SE, output GCLK);\n/*verilator tracing_off*/\n  reg open;\n  always @(CLK or ENA or SE)\n    if (!CLK)\n      open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n' $$cell; \
	done > $@

.PRECIOUS: $(POWER_DIR)/%/clock_gates.v $(POWER_DIR)/%/trace.vlt

# Only the level's own nets are traced, and the later of two matching lines wins. A net named after a flattened
# instance (u_spine.grant) counts as one level deeper than its module, so the scopes are given by pattern and not
# with -levels. At the top, u_lane? leaves out the RTL lanes and not u_lane_spine.
power_trace_lane = 'tracing_on -scope "power_trace.bench.dut.u_lane0*"'
power_trace_top = 'tracing_on -scope "power_trace.bench.dut*"' 'tracing_off -scope "power_trace.bench.dut.u_lane?"'
.PHONY: FORCE
FORCE:
$(POWER_DIR)/%/trace.vlt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '`verilator_config' 'tracing_off -scope "*"' $(power_trace_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# At the top the SRAMs and lanes are read as empty modules whose outputs are driven by buffers (power_stub_N)
# with open inputs. OpenSTA spreads activity only from inputs, registers and clock gates, and never past a macro's
# clock-to-output arcs, so with the macros' timing models every cell behind them would be left without activity
# whatever the SAIF says. The buffers are not counted.
STUB_OUTPUTS = /^  output / { wide = $$2 ~ /^\[/; name = wide ? $$3 : $$2; sub(/;$$/, "", name); low = 0; high = 0; \
	    if (wide) { split(substr($$2, 2, length($$2) - 2), range, ":"); low = range[1] < range[2] ? range[1] : range[2]; \
	    high = range[1] + range[2] - low } \
	    for (bit = low; bit <= high; bit++) outputs[++count] = wide ? name "[" bit "]" : name } \
	/^endmodule/ { for (buffer = 1; buffer <= count; buffer++) \
	    printf "  BUFx2_ASAP7_75t_R power_stub_%d (.A(), .Y(%s));\n", buffer, outputs[buffer]; count = 0 } \
	{ print }
SRAM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv

$(POWER_DIR)/top/macros.v: $(LANE_NETLIST) $(SRAM_MODELS)
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -lib $(LANE_NETLIST); read_verilog -sv -lib $(SRAM_MODELS); write_verilog -noattr -blackboxes $(@).new"
	awk '$(STUB_OUTPUTS)' $(@).new > $@ && rm $(@).new
	grep -q power_stub $@

$(POWER_DIR)/lane/spy_lane_gates.v: $(LANE_NETLIST)
	@mkdir -p $(@D)
	sed 's/^module spy_lane\b/module spy_lane_gates/' $< > $@
$(POWER_DIR)/lane/castres_spy.sv: rtl/top/castres_spy.sv
	@mkdir -p $(@D)
	sed 's/^\(\s*\)spy_lane u_lane0 (/\1spy_lane_gates u_lane0 (/' $< > $@
	grep -q 'spy_lane_gates u_lane0' $@

$(POWER_DIR)/%/obj/sim: $(POWER_BENCH) $(POWER_DIR)/cells.v $(POWER_DIR)/%/clock_gates.v $(POWER_DIR)/%/trace.vlt \
		$$(power_sources_$$*)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j $(OWN_THREADS) \
	    --top-module power_trace --Mdir $(POWER_DIR)/$*/obj -o sim $(power_sources_$*) $(filter-out $(power_sources_$*),$^) \
	    > $(POWER_DIR)/$*/build.log 2>&1 || { tail -20 $(POWER_DIR)/$*/build.log; exit 1; }

# A run that does not end in BENCH PASS gives no activity. Verilator's own lines follow the bench's last one.
$(POWER_DIR)/%.saif: $$(@D)/obj/sim
	$< +test=$(notdir $*) +activity=$@ > $(basename $@).log 2>&1; \
	    if ! grep -qx 'BENCH PASS' $(basename $@).log || grep -q 'BENCH FAIL' $(basename $@).log; then \
	        tail -5 $(basename $@).log; rm -f $@; exit 1; fi

# $(1) is the corner.
POWER_RUNS = CORNER=$(1) MODE=func IDLE_LIMIT_PCT=$(IDLE_PCT)
power_lane = NETLISTS=$(LANE_NETLIST) TOP=spy_lane SDC=constraints/spy_lane.func.sdc \
	PARASITICS=$(subst CORNER,$(1),$(LANE_PARASITICS)) ACTIVITY_SCOPE=$(power_scope_lane) \
	IDLE_ACTIVITY=$(POWER_DIR)/lane/idle.saif WORKLOAD_ACTIVITY=$(POWER_DIR)/lane/workload.saif
power_top = NETLISTS="$(TOP_NETLIST) $(POWER_DIR)/top/macros.v" TOP=castres_spy \
	SDC=constraints/castres_spy.func.sdc PARASITICS=$(subst CORNER,$(1),$(TOP_PARASITICS)) \
	ACTIVITY_SCOPE=$(power_scope_top) \
	IDLE_ACTIVITY=$(POWER_DIR)/top/idle.saif WORKLOAD_ACTIVITY=$(POWER_DIR)/top/workload.saif

.PHONY: check-idle-power check-idle-power-lane check-idle-power-top
check-idle-power:
	$(call make_each,check-idle-power-lane check-idle-power-top)

power_inputs_top = $(POWER_DIR)/top/macros.v
check-idle-power-lane check-idle-power-top: check-idle-power-%: $(POWER_DIR)/%/idle.saif $(POWER_DIR)/%/workload.saif \
		$$(power_inputs_$$*)
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,$(POWER_CORNERS),$(call own_check,power_$*_$(corner),$(call POWER_RUNS,$(corner)) \
	    $(call power_$*,$(corner)) $(STA_RUN) scripts/idle_power.tcl);) \
	exit $$failed

# The top's idle and workload power by kind of cell and register group, on the check's inputs. It measures and
# judges nothing, so it is not one of the own checks.
POWER_GROUPS_LOG = $(OWN_DIR)/power_groups_top.log
.PHONY: idle-power-groups-top
idle-power-groups-top: $(POWER_DIR)/top/idle.saif $(POWER_DIR)/top/workload.saif $(power_inputs_top)
	@mkdir -p $(OWN_DIR)
	env THREADS=$(OWN_THREADS) $(call POWER_RUNS,$(POWER_CORNER)) $(call power_top,$(POWER_CORNER)) \
	    HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' \
	    $(STA_RUN) scripts/idle_power_groups.tcl > $(POWER_GROUPS_LOG) 2>&1 \
	    || { grep ^Error $(POWER_GROUPS_LOG) || tail -3 $(POWER_GROUPS_LOG); exit 1; }
	@sed -n '/^activity /,$$p' $(POWER_GROUPS_LOG)

# SRAM POWER
# Each SRAM's power in idle and under the workload at TT, on the power check's activity. The SRAMs have typical
# views only, so the figures are estimates. It measures and judges nothing, so it is not one of the own checks.
SRAM_POWER_LOG = $(OWN_DIR)/sram_power.log
.PHONY: sram-power
sram-power: $(POWER_DIR)/top/idle.saif $(POWER_DIR)/top/workload.saif
	@mkdir -p $(OWN_DIR)
	env THREADS=$(OWN_THREADS) CORNER=TT MODE=func NETLISTS=$(TOP_NETLIST) TOP=castres_spy \
	    MACRO_LIBS="$(SRAM_LIBS) $(LANE_LIB)" SDC=constraints/castres_spy.func.sdc \
	    PARASITICS=$(subst CORNER,TT,$(TOP_PARASITICS)) ACTIVITY_SCOPE=$(power_scope_top) \
	    IDLE_ACTIVITY=$(POWER_DIR)/top/idle.saif WORKLOAD_ACTIVITY=$(POWER_DIR)/top/workload.saif \
	    $(STA_RUN) scripts/sram_power.tcl > $(SRAM_POWER_LOG) 2>&1 \
	    || { grep ^Error $(SRAM_POWER_LOG) || tail -3 $(SRAM_POWER_LOG); exit 1; }
	@grep ^sram_power $(SRAM_POWER_LOG)

# ALL
# The lane's checks need only its own sign-off run, so they can run while the top is still being built.
OWN_CHECKS_LANE = check-clocks-lane check-hold-lane check-vt-lane check-ir-lane check-shift-crossings \
	check-idle-power-lane
OWN_CHECKS_TOP = check-clocks-flat check-hold-top check-vt-top check-ir check-flat check-idle-power-top
.PHONY: own-checks own-checks-lane own-checks-top
own-checks:
	$(call make_each,$(OWN_CHECKS_LANE) $(OWN_CHECKS_TOP))
own-checks-lane:
	$(call make_each,$(OWN_CHECKS_LANE))
own-checks-top:
	$(call make_each,$(OWN_CHECKS_TOP))

# SIGN-OFF
# Both levels in full, with their figures recorded in runs/signoff.csv, then every own check on those runs. The
# lane goes first, because the top's levels check reads the lane's run. Every step runs even after a failure,
# and the steps that failed are listed at the end. The sign-off runs stay on lines of their own, because make -n
# carries out every line that holds $(MAKE).
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_LANE_OUT = build/signoff/spy_lane
SIGNOFF_TOP_OUT = build/signoff/castres_spy
SIGNOFF_FAILED = $(OWN_DIR)/signoff_failed.txt
.PHONY: signoff signoff-lane signoff-top
signoff:
	@mkdir -p $(OWN_DIR); rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-lane
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks LANE_OUT=$(SIGNOFF_LANE_OUT) TOP_OUT=$(SIGNOFF_TOP_OUT) \
	    || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
# Each level alone, so that the lane's run can go beside the top's build (scripts/release.sh). A failed run is
# listed and the target still ends, so that the next step runs.
signoff-lane:
	@mkdir -p $(OWN_DIR)
	$(SIGNOFF) run signoff/spy_lane.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_LANE_OUT) \
	    || echo "signoff spy_lane" >> $(SIGNOFF_FAILED)
signoff-top:
	@mkdir -p $(OWN_DIR)
	$(SIGNOFF) run signoff/castres_spy.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_TOP_OUT) \
	    || echo "signoff castres_spy" >> $(SIGNOFF_FAILED)

# FAILING INPUTS
# Each check must fail on an impossible limit or a broken input, and say why: a case is the target with its
# variables, then the text that its output must hold. A share that can be zero gets a limit of -1. The SAIF files
# of the idle-power check are reused.
BAD_DIR = $(OWN_DIR)/bad
BAD_CASES = \
	"check-clocks-lane CORNERS=SS MODES=func LANE_SKEW='core_clk 0'|skew_core_clk .* FAIL" \
	"check-hold-lane CORNERS=SS MODES=func LANE_HOLD_PCT=-1|hold_repair_area spy_lane .* FAIL" \
	"check-vt-lane SLVT_PCT=-1|slvt_share spy_lane .* FAIL" \
	"check-ir-lane LANE_IR_PCT=0|ir_drop spy_lane .* FAIL" \
	"check-shift-crossings CORNERS=SS HOLD_LOW=scan_en|shift_crossings spy_lane .* FAIL.* SE at 0" \
	"check-idle-power-lane POWER_CORNERS=TT IDLE_PCT=0|idle_power spy_lane .* FAIL" \
	"check-clocks-flat CORNERS=SS MODES=func FLAT_SKEW='core_clk 0'|skew_core_clk .* FAIL" \
	"check-hold-top CORNERS=SS MODES=func TOP_HOLD_PCT=-1|hold_repair_area castres_spy .* FAIL" \
	"check-vt-top SLVT_PCT=-1|slvt_share castres_spy .* FAIL" \
	"check-ir SUM_IR_PCT=0|ir_drop sum .* FAIL" \
	"check-flat CORNERS=SS MODES=func FLAT_PARASITICS='$(TOP_PARASITICS)'|drivers lack parasitics" \
	"check-idle-power-top POWER_CORNERS=TT IDLE_PCT=0|idle_power castres_spy .* FAIL" \
	"sram-power power_scope_top=power_trace/bench|is not annotated by"

.PHONY: own-checks-bad
own-checks-bad:
	@mkdir -p $(BAD_DIR); failed=0; \
	for case in $(BAD_CASES); do \
	    goal=$${case%%|*}; expected=$${case#*|}; log=$(BAD_DIR)/`echo "$$goal" | tr -c 'A-Za-z0-9=\n-' _`.log; \
	    if eval $(MAKE) --no-print-directory $$goal OWN_DIR=$(BAD_DIR) POWER_DIR=$(POWER_DIR) > $$log 2>&1; then \
	        echo "$$goal: passed, but must fail"; failed=1; \
	    elif grep -qE -e "$$expected" $$log; then \
	        echo "$$goal: failed as it must ($$expected)"; \
	    else \
	        echo "$$goal: failed without '$$expected', see $$log"; failed=1; \
	    fi; \
	done; exit $$failed
