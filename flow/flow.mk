# PHYSICAL FLOW
# Each stage writes build/LEVEL/STAGE.odb. A stage reruns when the hash of its inputs changes, not their dates.

LEVEL ?= spy_lane
DESIGN_JSON ?= designs/$(LEVEL).json
LEVEL_DIR ?= build/$(LEVEL)

design_top = $(shell jq -r .top $(DESIGN_JSON))
design_files = $(shell jq -r '.files[]' $(DESIGN_JSON))

FLOW_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(LEVEL_DIR) TOP=$(design_top) TMPDIR=/tmp
OPENROAD = openroad -no_init -exit
FLOW_COMMON = flow/platform.tcl flow/$(LEVEL).tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/open.tcl flow/checks.tcl
LEVEL_SDC = $(wildcard constraints/$(LEVEL).*.sdc)

# A stamp holds the hashes of its stage's inputs and is rewritten only when they change.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(FLOW_ENV)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Runs one stage with its log and wall time.
define run_stage
	@mkdir -p $(LEVEL_DIR)/logs $(LEVEL_DIR)/reports
	@echo "$(LEVEL): $(1)"
	@/usr/bin/time -f "%e" -o $(LEVEL_DIR)/reports/$(1).seconds $(2) > $(LEVEL_DIR)/logs/$(1).log 2>&1 \
		|| { tail -20 $(LEVEL_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(LEVEL_DIR)/stamps/synth.hash: $(DESIGN_JSON) $(design_files) flow/synth.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(LEVEL_DIR)/synth.v: $(LEVEL_DIR)/stamps/synth.hash
	$(call run_stage,synth,env $(FLOW_ENV) SOURCES="$(design_files)" yosys -c flow/synth.tcl)
	@cat $(LEVEL_DIR)/reports/synth.txt

# PLACE AND ROUTE STAGES
$(LEVEL_DIR)/stamps/floorplan.hash: $(LEVEL_DIR)/synth.v $(LEVEL_SDC) flow/floorplan.tcl $(OPENROAD_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/scan.hash: $(LEVEL_DIR)/floorplan.odb flow/scan.tcl $(OPENROAD_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/pins.hash: $(LEVEL_DIR)/scan.odb flow/pins.tcl $(OPENROAD_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/pdn.hash: $(LEVEL_DIR)/pins.odb flow/pdn.tcl $(OPENROAD_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/place_global.hash: $(LEVEL_DIR)/pdn.odb $(LEVEL_SDC) flow/place_global.tcl $(OPENROAD_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/placed.hash: $(LEVEL_DIR)/place_global.odb $(LEVEL_SDC) flow/place.tcl $(OPENROAD_COMMON) FORCE
	$(hash_inputs)

$(LEVEL_DIR)/floorplan.odb: $(LEVEL_DIR)/stamps/floorplan.hash
	$(call run_stage,floorplan,env $(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl)
	@cat $(LEVEL_DIR)/reports/floorplan.txt
$(LEVEL_DIR)/scan.odb: $(LEVEL_DIR)/stamps/scan.hash
	$(call run_stage,scan,env $(FLOW_ENV) $(OPENROAD) flow/scan.tcl)
	@cat $(LEVEL_DIR)/reports/scan.txt
$(LEVEL_DIR)/pins.odb: $(LEVEL_DIR)/stamps/pins.hash
	$(call run_stage,pins,env $(FLOW_ENV) $(OPENROAD) flow/pins.tcl)
	@cat $(LEVEL_DIR)/reports/pins.txt
$(LEVEL_DIR)/pdn.odb: $(LEVEL_DIR)/stamps/pdn.hash
	$(call run_stage,pdn,env $(FLOW_ENV) $(OPENROAD) flow/pdn.tcl)
$(LEVEL_DIR)/place_global.odb: $(LEVEL_DIR)/stamps/place_global.hash
	$(call run_stage,place_global,env $(FLOW_ENV) $(OPENROAD) flow/place_global.tcl)
	@cat $(LEVEL_DIR)/reports/place_global.txt
$(LEVEL_DIR)/placed.odb: $(LEVEL_DIR)/stamps/placed.hash
	$(call run_stage,placed,env $(FLOW_ENV) $(OPENROAD) flow/place.tcl)
	@cat $(LEVEL_DIR)/reports/placed.txt

# CLOCK TREE, ROUTING AND FILL
# These stages take the level's second settings file, so that a change there reruns neither synthesis nor
# placement.
FINISH_COMMON = $(OPENROAD_COMMON) flow/finish.tcl flow/$(LEVEL)_finish.tcl

$(LEVEL_DIR)/stamps/stitched.hash: $(LEVEL_DIR)/placed.odb $(LEVEL_SDC) flow/stitch.tcl flow/scan_stitch.tcl $(FINISH_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/cts.hash: $(LEVEL_DIR)/stitched.odb $(LEVEL_SDC) flow/cts.tcl $(FINISH_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/hold_shift.hash: $(LEVEL_DIR)/cts.odb $(LEVEL_SDC) flow/hold_shift.tcl $(FINISH_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/grouted.hash: $(LEVEL_DIR)/hold_shift.odb $(LEVEL_SDC) flow/route_global.tcl flow/wide_split.tcl $(FINISH_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/routed.hash: $(LEVEL_DIR)/grouted.odb $(LEVEL_SDC) flow/route.tcl $(FINISH_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/routed_rc.hash: $(LEVEL_DIR)/routed.odb flow/extract.tcl $(FINISH_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/eco.hash: $(LEVEL_DIR)/routed.odb $(LEVEL_DIR)/stamps/routed_rc.hash $(LEVEL_SDC) flow/eco.tcl \
		$(wildcard flow/$(LEVEL)_eco.tcl) $(FINISH_COMMON) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/stamps/final.hash: $(LEVEL_DIR)/eco.odb $(LEVEL_SDC) flow/final.tcl $(FINISH_COMMON) FORCE
	$(hash_inputs)

$(LEVEL_DIR)/stitched.odb: $(LEVEL_DIR)/stamps/stitched.hash
	$(call run_stage,stitched,env $(FLOW_ENV) $(OPENROAD) flow/stitch.tcl)
	@cat $(LEVEL_DIR)/reports/stitched.txt
$(LEVEL_DIR)/cts.odb: $(LEVEL_DIR)/stamps/cts.hash
	$(call run_stage,cts,env $(FLOW_ENV) $(OPENROAD) flow/cts.tcl)
	@cat $(LEVEL_DIR)/reports/cts.txt
$(LEVEL_DIR)/hold_shift.odb: $(LEVEL_DIR)/stamps/hold_shift.hash
	$(call run_stage,hold_shift,env $(FLOW_ENV) $(OPENROAD) flow/hold_shift.tcl)
	@cat $(LEVEL_DIR)/reports/hold_shift.txt
$(LEVEL_DIR)/grouted.odb: $(LEVEL_DIR)/stamps/grouted.hash
	$(call run_stage,grouted,env $(FLOW_ENV) $(OPENROAD) flow/route_global.tcl)
	@cat $(LEVEL_DIR)/reports/grouted.txt
$(LEVEL_DIR)/routed.odb: $(LEVEL_DIR)/stamps/routed.hash
	$(call run_stage,routed,env $(FLOW_ENV) $(OPENROAD) flow/route.tcl)
	@cat $(LEVEL_DIR)/reports/routed.txt
# The routed stage's parasitics, for the leakage recovery in the ECO stage, extracted in a session of their own.
$(LEVEL_DIR)/routed.spef: $(LEVEL_DIR)/stamps/routed_rc.hash
	$(call run_stage,routed_rc,env $(FLOW_ENV) EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl)
$(LEVEL_DIR)/eco.odb: $(LEVEL_DIR)/stamps/eco.hash $(LEVEL_DIR)/routed.spef
	$(call run_stage,eco,env $(FLOW_ENV) $(OPENROAD) flow/eco.tcl)
	@grep -v '^swap ' $(LEVEL_DIR)/reports/eco.txt
$(LEVEL_DIR)/final.odb: $(LEVEL_DIR)/stamps/final.hash
	$(call run_stage,final,env $(FLOW_ENV) $(OPENROAD) flow/final.tcl)
	@cat $(LEVEL_DIR)/reports/final.txt

# GDS
# Streamed with the platform's layer map, each cell an instance of the kit's layout.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(LEVEL_DIR)/stamps/gds.hash: $(LEVEL_DIR)/final.odb flow/stream.py FORCE
	$(hash_inputs)
$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/stamps/gds.hash
	@echo "$(LEVEL): gds"
	@/usr/bin/time -f "%e" -o $(LEVEL_DIR)/reports/gds.seconds env STREAM_DEF=$(LEVEL_DIR)/final.def \
		STREAM_LEFS=$(LEVEL_DIR)/lefs.txt STREAM_TOP=$(design_top) STREAM_GDS=$@ \
		STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		STREAM_CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		klayout -zz -r flow/stream.py > $(LEVEL_DIR)/logs/gds.log 2>&1 || { tail -20 $(LEVEL_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(LEVEL_DIR)/logs/gds.log

# VIEWS FOR THE TOP
# The Liberty model is written from the functional constraints without driving cells, one corner a session. The
# copies below are cheap and follow dates; every stage that runs a tool has a stamp.
VIEWS_DIR = $(LEVEL_DIR)/views
VIEW_CORNERS = SS TT FF
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(design_top)_$(corner)_nldm.lib)

# The writer reads no input or output delay, but the derates step times each input's paths against its input
# delay: set against a register's clock pin, as at_mean_arrival sets it, the delay would carry that register's
# derated latency, which is not part of the lane's paths. The budgets are set against the clock's edge here.
# It is written again at every run and replaced only when its content changes, since its recipe is part of it.
$(VIEWS_DIR)/$(LEVEL).model.sdc: constraints/$(LEVEL).func.sdc FORCE
	@mkdir -p $(@D)
	{ echo "# Generated by flow/flow.mk from $< without set_driving_cell and with budgets against the clock's edge, for write_timing_model"; \
		grep -v '^set_driving_cell' $< | sed 's/\[at_mean_arrival \([A-Za-z0-9_]*\)\]/[list -clock \1]/g'; } > $@.new
	@if tail -n +2 $@.new | grep -n 'set_driving_cell\|at_mean_arrival'; then \
		echo "$<: a driving cell or a mean-arrival budget is left in $@"; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
$(VIEWS_DIR)/$(LEVEL).%.sdc: constraints/$(LEVEL).%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(design_top).v: $(LEVEL_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(LEVEL_DIR)/final.v $@
$(LEVEL_DIR)/stamps/views_lef.hash: $(LEVEL_DIR)/final.odb flow/views_lef.tcl flow/platform.tcl FORCE
	$(hash_inputs)
$(VIEWS_DIR)/$(design_top).lef: $(LEVEL_DIR)/stamps/views_lef.hash
	@mkdir -p $(@D)
	$(call run_stage,views_lef,env $(FLOW_ENV) $(OPENROAD) flow/views_lef.tcl)
$(LEVEL_DIR)/stamps/views_lib_%.hash: $(LEVEL_DIR)/final.odb $(VIEWS_DIR)/$(LEVEL).model.sdc flow/views_lib.tcl \
		flow/views_derates.tcl flow/open_corner.tcl flow/platform.tcl flow/$(LEVEL).tcl flow/$(LEVEL)_finish.tcl FORCE
	$(hash_inputs)
$(VIEWS_DIR)/$(design_top)_%_nldm.lib: $(LEVEL_DIR)/stamps/views_lib_%.hash
	$(call run_stage,views_lib_$*,env $(FLOW_ENV) CORNER=$* $(OPENROAD) flow/views_lib.tcl)

# A stamp that a pattern rule makes would otherwise be deleted as an intermediate file.
.PRECIOUS: $(LEVEL_DIR)/stamps/views_lib_%.hash $(LEVEL_DIR)/stamps/timing_%.hash

# TIMING AT EACH CORNER
# As sign-off reads it, one corner and one mode a session, on the extracted parasitics.
TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(LEVEL_DIR)/reports/timing_$(mode)_$(corner).txt))
$(LEVEL_DIR)/stamps/timing_%.hash: $(LEVEL_DIR)/final.odb flow/corner_timing.tcl flow/open_corner.tcl $(LEVEL_SDC) FORCE
	$(hash_inputs)
$(LEVEL_DIR)/reports/timing_%.txt: $(LEVEL_DIR)/stamps/timing_%.hash
	$(call run_stage,timing_$*,env $(FLOW_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) flow/corner_timing.tcl)
	@cat $@

$(LEVEL_DIR)/stamps/final_png.hash: $(LEVEL_DIR)/final.odb flow/picture.py FORCE
	$(hash_inputs)
$(LEVEL_DIR)/reports/final.png: $(LEVEL_DIR)/stamps/final_png.hash
	env PICTURE_DEF=$(LEVEL_DIR)/final.def PICTURE_LEFS=$(LEVEL_DIR)/lefs.txt PICTURE_PNG=$@ klayout -zz -r flow/picture.py

# PICTURE
$(LEVEL_DIR)/stamps/placed_png.hash: $(LEVEL_DIR)/placed.odb flow/picture.py FORCE
	$(hash_inputs)
$(LEVEL_DIR)/reports/placed.png: $(LEVEL_DIR)/stamps/placed_png.hash
	env PICTURE_DEF=$(LEVEL_DIR)/placed.def PICTURE_LEFS=$(LEVEL_DIR)/lefs.txt PICTURE_PNG=$@ klayout -zz -r flow/picture.py

# FLOOR PLAN CHECK
CHECK_DB ?= $(LEVEL_DIR)/placed.odb
.PHONY: check-floorplan
check-floorplan:
	env $(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# TARGETS
.PHONY: synth floorplan scan pins pdn place-global place picture ci clean-level
.PHONY: stitch cts route-global route final gds views timing finish
stitch: $(LEVEL_DIR)/stitched.odb
cts: $(LEVEL_DIR)/hold_shift.odb
route-global: $(LEVEL_DIR)/grouted.odb
route: $(LEVEL_DIR)/routed.odb
final: $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/reports/final.png
gds: $(LEVEL_DIR)/final.gds
views: $(VIEWS_DIR)/$(design_top).lef $(VIEW_LIBS) $(VIEWS_DIR)/$(design_top).v \
	$(VIEWS_DIR)/$(LEVEL).func.sdc $(VIEWS_DIR)/$(LEVEL).shift.sdc $(VIEWS_DIR)/$(LEVEL).model.sdc
timing: $(TIMING_REPORTS)
finish: final gds views timing
synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/floorplan.odb
scan: $(LEVEL_DIR)/scan.odb
pins: $(LEVEL_DIR)/pins.odb
pdn: $(LEVEL_DIR)/pdn.odb
place-global: $(LEVEL_DIR)/place_global.odb
place: $(LEVEL_DIR)/placed.odb $(LEVEL_DIR)/reports/placed.png

# CI stops at global placement. Its stages fail on an SDC warning, an unclean check_setup, an illegal macro or
# an unconnected supply, and the floor plan check follows.
ci: $(LEVEL_DIR)/place_global.odb
	$(MAKE) --no-print-directory check-floorplan LEVEL=$(LEVEL) CHECK_DB=$(LEVEL_DIR)/place_global.odb

clean-level:
	rm -rf $(LEVEL_DIR)

# LANE
.PHONY: synth-lane place-global-lane place-lane ci-lane check-floorplan-lane finish-lane views-lane
synth-lane place-global-lane place-lane ci-lane check-floorplan-lane finish-lane views-lane:
	$(MAKE) --no-print-directory $(patsubst %-lane,%,$@) LEVEL=spy_lane
