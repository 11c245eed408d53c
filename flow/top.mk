# TOP LEVEL
# The lanes and SRAMs enter the top as black boxes. Until the lane flow has written its views, an estimated lane
# outline and Liberty, made from the lane's port list, stand in for them.

TOP_DIR := build/castres_spy
TOP_JSON := design.json
TOP_ESTIMATE_DIR := $(TOP_DIR)/lane_estimate
TOP_LANE_VIEWS := build/spy_lane/views
TOP_LANE_ESTIMATE_UM := 126 63

ifneq ($(wildcard $(TOP_LANE_VIEWS)/spy_lane.lef),)
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/spy_lane.lef
TOP_LANE_LIB := $(TOP_LANE_VIEWS)/spy_lane_SS_nldm.lib
else
TOP_LANE_LEF := $(TOP_ESTIMATE_DIR)/spy_lane.lef
TOP_LANE_LIB := $(TOP_ESTIMATE_DIR)/spy_lane.lib
endif

top_files = $(filter-out rtl/lane/%,$(shell jq -r '.files[]' $(TOP_JSON)))
top_lane_files = $(shell jq -r '.files[]' designs/spy_lane.json)
TOP_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(TOP_LANE_LIB)

TOP_ENV = LEVEL=top_settings BUILD_DIR=$(TOP_DIR) TOP=castres_spy LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) \
	TMPDIR=/tmp
TOP_COMMON = flow/platform.tcl flow/top_settings.tcl flow/open.tcl flow/checks.tcl flow/top_checks.tcl \
	$(TOP_LANE_LEF) $(TOP_LANE_LIB)
TOP_SDC = constraints/castres_spy.func.sdc constraints/castres_spy.shift.sdc

# Runs one stage of the top with its log and wall time.
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "castres_spy: $(1)"
	@/usr/bin/time -f "%e" -o $(TOP_DIR)/reports/$(1).seconds $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

# LANE ESTIMATE
$(TOP_ESTIMATE_DIR)/spy_lane_ports.v: designs/spy_lane.json $(top_lane_files)
	@mkdir -p $(@D)
	yosys -q -p "read_slang -D SYNTHESIS --ignore-assertions --top spy_lane $(top_lane_files); \
		hierarchy -top spy_lane; blackbox spy_lane; write_verilog -noattr -blackboxes $@"

$(TOP_ESTIMATE_DIR)/spy_lane.lef $(TOP_ESTIMATE_DIR)/spy_lane.lib &: $(TOP_ESTIMATE_DIR)/spy_lane_ports.v \
		flow/top_lane_estimate.tcl flow/platform.tcl
	env LANE_ESTIMATE_DIR=$(TOP_ESTIMATE_DIR) LANE_PORTS=$< \
		LANE_WIDTH=$(word 1,$(TOP_LANE_ESTIMATE_UM)) LANE_HEIGHT=$(word 2,$(TOP_LANE_ESTIMATE_UM)) \
		openroad -no_init -exit flow/top_lane_estimate.tcl > $(TOP_ESTIMATE_DIR)/estimate.log 2>&1 \
		|| { tail -20 $(TOP_ESTIMATE_DIR)/estimate.log; exit 1; }

# A stamp holds the hashes of a top stage's inputs and is rewritten only when they change.
define top_hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOP_ENV)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of castres_spy $(basename $(@F)) changed"; fi
endef

# SYNTHESIS
$(TOP_DIR)/stamps/synth.hash: $(TOP_JSON) $(top_files) flow/synth.tcl flow/top_synth.tcl $(TOP_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.hash
	$(call top_stage,synth,env $(TOP_ENV) PERIOD_PS=891 MACRO_LIBS="$(TOP_MACRO_LIBS)" SOURCES="$(top_files)" \
		yosys -c flow/top_synth.tcl)
	@tail -4 $(TOP_DIR)/reports/synth_stat.txt

# PLACE STAGES
$(TOP_DIR)/stamps/floorplan.hash: $(TOP_DIR)/synth.v $(TOP_SDC) flow/top_floorplan.tcl $(TOP_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/scan.hash: $(TOP_DIR)/floorplan.odb $(TOP_SDC) flow/scan.tcl $(TOP_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/pdn.hash: $(TOP_DIR)/scan.odb flow/top_pdn.tcl $(TOP_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/place_global.hash: $(TOP_DIR)/pdn.odb $(TOP_SDC) flow/top_place_global.tcl $(TOP_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/placed.hash: $(TOP_DIR)/place_global.odb $(TOP_SDC) flow/top_place.tcl $(TOP_COMMON) FORCE
	$(top_hash_inputs)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan.hash
	$(call top_stage,floorplan,env $(TOP_ENV) $(OPENROAD) flow/top_floorplan.tcl)
	@cat $(TOP_DIR)/reports/floorplan.txt
$(TOP_DIR)/scan.odb: $(TOP_DIR)/stamps/scan.hash
	$(call top_stage,scan,env $(TOP_ENV) $(OPENROAD) flow/scan.tcl)
	@cat $(TOP_DIR)/reports/scan.txt
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/stamps/pdn.hash
	$(call top_stage,pdn,env $(TOP_ENV) $(OPENROAD) flow/top_pdn.tcl)
$(TOP_DIR)/place_global.odb: $(TOP_DIR)/stamps/place_global.hash
	$(call top_stage,place_global,env $(TOP_ENV) $(OPENROAD) flow/top_place_global.tcl)
$(TOP_DIR)/placed.odb: $(TOP_DIR)/stamps/placed.hash
	$(call top_stage,placed,env $(TOP_ENV) $(OPENROAD) flow/top_place.tcl)

# CLOCK TREE, ROUTING AND FILL
# The lane's scripts serve from global route on, with the top's settings.
TOP_FINISH_COMMON = $(TOP_COMMON) flow/finish.tcl flow/top_settings_finish.tcl $(subst _SS_,_FF_,$(TOP_LANE_LIB))

$(TOP_DIR)/stamps/stitched.hash: $(TOP_DIR)/placed.odb $(TOP_SDC) flow/top_stitch.tcl flow/scan_stitch.tcl $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/cts.hash: $(TOP_DIR)/stitched.odb $(TOP_SDC) flow/top_cts.tcl flow/top_hold.tcl $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/hold_shift.hash: $(TOP_DIR)/cts.odb $(TOP_SDC) flow/hold_shift.tcl $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/grouted.hash: $(TOP_DIR)/hold_shift.odb $(TOP_SDC) flow/route_global.tcl flow/wide_split.tcl $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/routed.hash: $(TOP_DIR)/grouted.odb $(TOP_SDC) flow/route.tcl flow/top_names.tcl $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
TOP_ECO_SCRIPTS = flow/extract.tcl flow/top_eco.tcl flow/top_eco_list.tcl flow/top_eco_patch.tcl \
	flow/top_eco_settings.tcl flow/wide_split.tcl
$(TOP_DIR)/stamps/eco1.hash: $(TOP_DIR)/routed.odb $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/eco2.hash: $(TOP_DIR)/eco1.odb $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/eco3.hash: $(TOP_DIR)/eco2.odb $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/eco.hash: $(TOP_DIR)/eco3.odb $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/stamps/final.hash: $(TOP_DIR)/eco.odb $(TOP_SDC) flow/final.tcl $(TOP_FINISH_COMMON) FORCE
	$(top_hash_inputs)

$(TOP_DIR)/stitched.odb: $(TOP_DIR)/stamps/stitched.hash
	$(call top_stage,stitched,env $(TOP_ENV) $(OPENROAD) flow/top_stitch.tcl)
	@cat $(TOP_DIR)/reports/stitched.txt
$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts.hash
	$(call top_stage,cts_tree,env $(TOP_ENV) $(OPENROAD) flow/top_cts.tcl)
	@cat $(TOP_DIR)/reports/cts_repair.txt
	$(call top_stage,cts,env $(TOP_ENV) $(OPENROAD) flow/top_hold.tcl)
	@cat $(TOP_DIR)/reports/cts.txt
$(TOP_DIR)/hold_shift.odb: $(TOP_DIR)/stamps/hold_shift.hash
	$(call top_stage,hold_shift,env $(TOP_ENV) REPAIR_CORNERS="ss ff" $(OPENROAD) flow/hold_shift.tcl)
	@cat $(TOP_DIR)/reports/hold_shift.txt
$(TOP_DIR)/grouted.odb: $(TOP_DIR)/stamps/grouted.hash
	$(call top_stage,grouted,env $(TOP_ENV) $(OPENROAD) flow/route_global.tcl)
	@cat $(TOP_DIR)/reports/grouted.txt
$(TOP_DIR)/routed.odb: $(TOP_DIR)/stamps/routed.hash
	$(call top_stage,routed,env $(TOP_ENV) $(OPENROAD) flow/route.tcl)
	$(call top_stage,names,env $(TOP_ENV) $(OPENROAD) flow/top_names.tcl)
	@cat $(TOP_DIR)/reports/routed.txt
# POST-ROUTE STAGES
# Threshold swaps at the slow corner, with no routing (flow/top_eco.tcl), on the routed wires' extraction, made in a
# session of its own (flow/extract.tcl). Then the patch (flow/top_eco_patch.tcl): port registers' clocks, clock leaves, slew repair and
# hold chains from single-corner lists (flow/top_eco_list.tcl), legalized, and routed again on the kept guides.
# Three rounds (flow/top_eco_settings.tcl, ROUNDS): the first from the routed database to eco1, the second from eco1
# to eco2, the third from eco2 to eco3; then the threshold swaps alone on eco3's extraction, whose result is the
# post-route stages' result, eco.odb. Each round is a target of its own (top-eco1, top-eco2, top-eco3), so that a
# build that stops between rounds goes on from the last round written.
define top_eco_round
	$(call top_stage,eco$(1)_rc,env $(TOP_ENV) EXTRACT_STAGE=$(2) $(OPENROAD) flow/extract.tcl)
	$(call top_stage,eco$(1)_swap,env $(TOP_ENV) ECO_ROUND=$(1) $(OPENROAD) flow/top_eco.tcl)
	@cat $(TOP_DIR)/reports/eco$(1)_swap.txt
	$(call top_stage,eco$(1)_port_clock,env $(TOP_ENV) ECO_ROUND=$(1) ECO_LIST=port_clock $(OPENROAD) flow/top_eco_list.tcl)
	@grep '^#' $(TOP_DIR)/reports/eco$(1)_port_clock.txt
	$(call top_stage,eco$(1)_clock_slew,env $(TOP_ENV) ECO_ROUND=$(1) ECO_LIST=clock_slew $(OPENROAD) flow/top_eco_list.tcl)
	$(call top_stage,eco$(1)_hold_func,env $(TOP_ENV) ECO_ROUND=$(1) ECO_LIST=hold_func $(OPENROAD) flow/top_eco_list.tcl)
	$(call top_stage,eco$(1)_hold_shift,env $(TOP_ENV) ECO_ROUND=$(1) ECO_LIST=hold_shift $(OPENROAD) flow/top_eco_list.tcl)
	$(call top_stage,eco$(1)_setup,env $(TOP_ENV) ECO_ROUND=$(1) ECO_LIST=setup $(OPENROAD) flow/top_eco_list.tcl)
	$(call top_stage,eco$(1)_patch,env $(TOP_ENV) ECO_ROUND=$(1) $(OPENROAD) flow/top_eco_patch.tcl)
	@cat $(TOP_DIR)/reports/eco$(1).txt
endef
$(TOP_DIR)/eco1.odb: $(TOP_DIR)/stamps/eco1.hash
	$(call top_eco_round,1,routed)
$(TOP_DIR)/eco2.odb: $(TOP_DIR)/stamps/eco2.hash
	$(call top_eco_round,2,eco1)
$(TOP_DIR)/eco3.odb: $(TOP_DIR)/stamps/eco3.hash
	$(call top_eco_round,3,eco2)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/stamps/eco.hash
	$(call top_stage,eco4_rc,env $(TOP_ENV) EXTRACT_STAGE=eco3 $(OPENROAD) flow/extract.tcl)
	$(call top_stage,eco4_swap,env $(TOP_ENV) ECO_ROUND=4 $(OPENROAD) flow/top_eco.tcl)
	@cat $(TOP_DIR)/reports/eco4_swap.txt
	cp $(TOP_DIR)/eco4_swapped.odb $@
$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/final.hash
	$(call top_stage,final,env $(TOP_ENV) $(OPENROAD) flow/final.tcl)
	@cat $(TOP_DIR)/reports/final.txt

# GDS
# The lane's own layout is read under its instances. The SRAMs are black boxes with no layout.
$(TOP_DIR)/stamps/gds.hash: $(TOP_DIR)/final.odb flow/stream.py build/spy_lane/final.gds FORCE
	$(top_hash_inputs)
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds.hash
	@echo "castres_spy: gds"
	@/usr/bin/time -f "%e" -o $(TOP_DIR)/reports/gds.seconds env STREAM_DEF=$(TOP_DIR)/final.def \
		STREAM_LEFS=$(TOP_DIR)/lefs.txt STREAM_TOP=castres_spy STREAM_GDS=$@ \
		STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_BLACK_BOXES="fakeram_256x128 fakeram7_64x256" \
		STREAM_CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		STREAM_BLOCK_GDS=build/spy_lane/final.gds \
		klayout -zz -r flow/stream.py > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log

# PICTURE
$(TOP_DIR)/stamps/placed_png.hash: $(TOP_DIR)/placed.odb flow/picture.py FORCE
	$(top_hash_inputs)
$(TOP_DIR)/reports/placed.png: $(TOP_DIR)/stamps/placed_png.hash
	env PICTURE_DEF=$(TOP_DIR)/placed.def PICTURE_LEFS=$(TOP_DIR)/lefs.txt PICTURE_PNG=$@ klayout -zz -r flow/picture.py

# TIMING AT EACH CORNER
# As sign-off reads it, one corner and one mode a session, on the extracted parasitics.
TOP_TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP_DIR)/reports/timing_$(mode)_$(corner).txt))
.PRECIOUS: $(TOP_DIR)/stamps/timing_%.hash
$(TOP_DIR)/stamps/timing_%.hash: $(TOP_DIR)/final.odb flow/corner_timing.tcl flow/open_corner.tcl $(TOP_SDC) FORCE
	$(top_hash_inputs)
$(TOP_DIR)/reports/timing_%.txt: $(TOP_DIR)/stamps/timing_%.hash
	$(call top_stage,timing_$*,env $(TOP_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) flow/corner_timing.tcl)
	@cat $@

# TARGETS
.PHONY: top-lane-estimate top-synth top-floorplan top-scan top-pdn top-place-global top-place
.PHONY: top-stitch top-cts top-route-global top-route top-eco1 top-eco2 top-eco3 top-final top-gds top-timing top-finish
top-lane-estimate: $(TOP_ESTIMATE_DIR)/spy_lane.lef
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-scan: $(TOP_DIR)/scan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place-global: $(TOP_DIR)/place_global.odb
top-place: $(TOP_DIR)/placed.odb $(TOP_DIR)/reports/placed.png
top-stitch: $(TOP_DIR)/stitched.odb
top-cts: $(TOP_DIR)/hold_shift.odb
top-route-global: $(TOP_DIR)/grouted.odb
top-route: $(TOP_DIR)/routed.odb
top-eco1: $(TOP_DIR)/eco1.odb
top-eco2: $(TOP_DIR)/eco2.odb
top-eco3: $(TOP_DIR)/eco3.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/reports/final.png
top-gds: $(TOP_DIR)/final.gds
top-timing: $(TOP_TIMING_REPORTS)
top-finish: top-final top-gds top-timing

$(TOP_DIR)/stamps/final_png.hash: $(TOP_DIR)/final.odb flow/picture.py FORCE
	$(top_hash_inputs)
$(TOP_DIR)/reports/final.png: $(TOP_DIR)/stamps/final_png.hash
	env PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_LEFS=$(TOP_DIR)/lefs.txt PICTURE_PNG=$@ klayout -zz -r flow/picture.py
