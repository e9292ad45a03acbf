SHELL = /bin/bash

include flow/platform.mk
include tools/tools.mk
include flow/$(LEVEL).mk

L = $(BUILD_DIR)/$(LEVEL)
SDC = constraints/$(LEVEL).func.sdc
SHIFT_SDC = constraints/$(LEVEL).shift.sdc
RTL_INCLUDE = $(RTL_DIR)/common
SIGNOFF_SDC_DIR = /opt/signoff
SYNTH_DONT_USE = $(DONT_USE)
PNR_DONT_USE = $(filter-out SDF*,$(DONT_USE)) SDFL*
MACRO_LIBS ?= $(call macro_libs,$(MACROS))
MACRO_LEFS ?= $(call macro_lefs,$(MACROS))

NETLIST = $(L)/synth/$(TOP).v
CELL_REPORT = $(L)/synth/cells.txt
PLAN_DIR = $(L)/plan
LAYOUT = $(L)/layout
REPORTS = $(L)/reports
FLOW_DIR = flow

export THREADS TOP RTL_FILES RTL_INCLUDE PARAMETERS BLACKBOXES SDC SHIFT_SDC SIGNOFF_SDC_DIR
export LIBS_SS LIBS_FF LIBS_TT MACRO_LIBS MACRO_LIBS_FF TECH_LEF CELL_LEFS MACRO_LEFS MACROS
export SYNTH_DONT_USE PNR_DONT_USE PORT_BUFFER SITE TAP_CELL TRACKS_TCL RC_TCL
export NETLIST CELL_REPORT PLAN_DIR REPORTS FLOW_DIR

stamp = python3 flow/stamp.py

.PHONY: synth place FORCE
FORCE:

# synthesis

synth: $(NETLIST)

$(NETLIST): $(L)/synth/inputs.key
	@rm -rf $(@D)/stages
	@echo "$(LEVEL) synthesis"
	@SYNTH_DIR=$(@D) $(call run_synth,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(L)/synth/inputs.key: $(SYNTH_INPUTS) FORCE
	@$(stamp) $@ $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(SYNTH_INPUTS) -- \
	  "parameters=$(PARAMETERS)" "blackboxes=$(BLACKBOXES)" "dont_use=$(SYNTH_DONT_USE)" "libs=$(LIBS_SS)"

# placement, one database and DEF a stage; a stage runs again only when the
# content of its inputs changes: the stage before, its scripts and its settings

# A level whose stages time blocks by views of their own (the top's
# partitions) names those views in OPEN_VIEWS, so that each stage is redone
# when a view changes, even where the netlist does not.
OPEN_VIEWS ?=
OPEN = flow/open.tcl flow/save.tcl $(SDC) $(NETLIST) $(OPEN_VIEWS)

1_floorplan_input = $(NETLIST)
1_floorplan_plan = floorplan
1_floorplan_files += $(CELL_REPORT) flow/tracks.tcl
2_macros_plan = macros
3_pins_plan = pins
5_grid_files = $(GRID_TCL)
6_global_files += flow/port_registers.tcl
# a level may stitch its chains with a script of its own
SCAN_SCRIPT ?= flow/scan.py
7_scan_files = flow/chain_procs.tcl flow/scan.py $(filter-out flow/scan.py,$(SCAN_SCRIPT)) flow/design.py

define stage
$(1)_input ?= $(LAYOUT)/$(2).odb
$(1)_script ?= flow/$(1).tcl
$(1)_before = $(if $(2),$(LAYOUT)/$(2).def)

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).key
	$(if $($(1)_plan),python3 flow/$($(1)_plan).py $(LEVEL) $(PLAN_DIR))
	$(if $(filter 7_scan,$(1)),python3 $(SCAN_SCRIPT) $(LEVEL) $(PLAN_DIR) $(LAYOUT)/6_global.def)
	@echo "$(LEVEL) $(1)"
	@INPUT=$$($(1)_input) OUTPUT=$(LAYOUT)/$(1) \
	  $$(call run_pnr,$$($(1)_script)) > $(LAYOUT)/$(1).log 2>&1 || { tail -30 $(LAYOUT)/$(1).log; exit 1; }

$(LAYOUT)/$(1).key: $$($(1)_before:.def=.odb) $(NETLIST) FORCE
	@mkdir -p $(LAYOUT) $(PLAN_DIR) $(REPORTS)
	@$(stamp) $$@ $$($(1)_script) $(OPEN) $$($(1)_before) $$($(1)_files) \
	  $(if $($(1)_plan),flow/$($(1)_plan).py flow/design.py) -- \
	  $$(foreach v,$$($(1)_settings),"$$(v)=$$($$(v))") "dont_use=$(PNR_DONT_USE)"
endef

$(eval $(call stage,1_floorplan,))
$(eval $(call stage,2_macros,1_floorplan))
$(eval $(call stage,3_pins,2_macros))
$(eval $(call stage,4_tapcells,3_pins))
$(eval $(call stage,5_grid,4_tapcells))
$(eval $(call stage,6_global,5_grid))
$(eval $(call stage,7_scan,6_global))
$(eval $(call stage,8_repair,7_scan))
$(eval $(call stage,9_detail,8_repair))

# clock tree, routing and finish; a level may name its own tree script
CTS_TCL ?= flow/10_cts.tcl
SCENES = flow/open_scenes.tcl flow/reports.tcl $(SHIFT_SDC) $(PNR_HOOKS)/repair_settings.tcl $(SCENE_LIBS)
10_cts_script = $(CTS_TCL)
10_cts_files += $(SCENES) $(PNR_HOOKS)/clock_tree.tcl
11_global_route_files += $(SCENES) $(PNR_HOOKS)/clock_routing.tcl
12_detail_route_files += $(SCENES) $(PNR_HOOKS)/routed_repair.tcl
12_eco_files += $(SCENES) $(PNR_HOOKS)/release_repair.tcl
# cells that the ECO may move to a faster threshold
ECO_CELLS ?= ^BUF\w+_ASAP7_75t_R$$
export ECO_CELLS
ECO_ROUNDS ?= 1
ECO_HOLD_AT ?= endpoint
ECO_HOLD_MARGIN ?= $(HOLD_MARGIN)
ECO_HOLD_SWAPS ?= 0
ECO_SETUP_MARGIN ?= $(SETUP_MARGIN)
ECO_HOLD_TARGET ?= 0
ECO_HOLD_SIZING ?= 0
ECO_HOLD_SIZING_AREA ?= 1
ECO_SETUP_TARGET ?= 0
ECO_SETUP_SIZING ?= 0
ECO_FAST_GATES ?=
ECO_SETUP_SIZING_AREA ?= 4
ECO_TRIM_PORTS ?=
ECO_TRIM_SETUP ?= 0
ECO_TRIM_HOLD ?= 0
ECO_PORT_HOLD_TARGET ?= 0
ECO_PORT_HOLD_SETUP ?= 0
ECO_RELEASE_HOLD ?= 0
ECO_RELEASE_SETUP ?= 0
ECO_RELEASE_SLEW ?= 0
ECO_RELEASE_REPAIR ?= 0
ECO_PORT_INSERT_BELOW ?= 0
ECO_CLOCK_CLUSTER_PADDING ?= 0
ECO_CLOCK_CLUSTER_RADIUS ?= 4
ECO_CLOCK_CLUSTER_COUNT ?= 2
export ECO_SETUP_TARGET ECO_ROUNDS ECO_HOLD_AT ECO_HOLD_MARGIN ECO_HOLD_SWAPS ECO_SETUP_MARGIN ECO_HOLD_TARGET ECO_HOLD_SIZING ECO_HOLD_SIZING_AREA \
  ECO_SETUP_SIZING ECO_SETUP_SIZING_AREA ECO_FAST_GATES ECO_TRIM_PORTS ECO_TRIM_SETUP ECO_TRIM_HOLD ECO_PORT_HOLD_TARGET ECO_PORT_HOLD_SETUP ECO_RELEASE_HOLD ECO_RELEASE_SETUP ECO_RELEASE_SLEW ECO_RELEASE_REPAIR ECO_PORT_INSERT_BELOW \
  ECO_CLOCK_CLUSTER_PADDING ECO_CLOCK_CLUSTER_RADIUS ECO_CLOCK_CLUSTER_COUNT
12_eco_settings = HOLD_MARGIN ECO_CELLS ECO_SETUP_TARGET ECO_ROUNDS ECO_HOLD_AT ECO_HOLD_MARGIN ECO_HOLD_SWAPS ECO_SETUP_MARGIN ECO_HOLD_TARGET \
  ECO_HOLD_SIZING ECO_HOLD_SIZING_AREA ECO_SETUP_SIZING ECO_SETUP_SIZING_AREA ECO_FAST_GATES ECO_TRIM_PORTS ECO_TRIM_SETUP ECO_TRIM_HOLD ECO_PORT_HOLD_TARGET ECO_PORT_HOLD_SETUP ECO_RELEASE_HOLD ECO_RELEASE_SETUP ECO_RELEASE_SLEW ECO_RELEASE_REPAIR ECO_PORT_INSERT_BELOW \
  ECO_CLOCK_CLUSTER_PADDING ECO_CLOCK_CLUSTER_RADIUS ECO_CLOCK_CLUSTER_COUNT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
13_finish_files += $(SCENES) $(PNR_HOOKS)/routed_checks.tcl

$(eval $(call stage,10_cts,9_detail))
$(eval $(call stage,11_global_route,10_cts))
$(eval $(call stage,12_detail_route,11_global_route))
$(eval $(call stage,12_eco,12_detail_route))
$(eval $(call stage,13_finish,12_eco))

place: $(L)/placed.def

.PHONY: cts
cts: $(LAYOUT)/10_cts.odb

$(L)/placed.def: $(LAYOUT)/9_detail.odb
	cp $(LAYOUT)/9_detail.def $@
	python3 flow/paths.py $(REPORTS)/placed_paths.txt > $(REPORTS)/placed_paths_summary.txt

# routed design under the names that sign-off reads, and the run's figures
FINAL = $(L)/final

.PHONY: route gds
route: $(FINAL).def

$(FINAL).def: $(LAYOUT)/13_finish.odb flow/route_summary.py
	cp $(LAYOUT)/13_finish.v $(FINAL).v
	cp $(LAYOUT)/13_finish.spef $(FINAL).spef
	cp $(LAYOUT)/13_finish.def $@
	python3 flow/route_summary.py $(LEVEL) $(REPORTS) | tee $(REPORTS)/routed_summary.txt

# the kit's cell layouts merged by KLayout; the memories have none and stay
# empty cells drawn by their LEF pins at sign-off
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS = fake.*$(foreach block,$(EMPTY_BLOCKS),|$(block))

gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(if $(BLOCK_GDS),--blocks $(BLOCK_GDS)) --allow-empty '$(EMPTY_CELLS)' --top $(TOP) $< $@

export TEMPLATE_A TEMPLATE_B LINE_ROW_Y BANK_CHANNEL MACRO_HALO MACRO_HALO_Y
export CORE_HEIGHT CORE_MARGIN UTILIZATION CELL_GROWTH MIN_CORE_WIDTH NORTH_BAND SOUTH_BAND CHANNEL END_MARGIN
PORT_REGISTER_SKIP ?= clk scan_*
PORT_REGISTER_ROOM ?= 1
PORT_REGISTER_THROUGH ?= 0
PORT_REGISTER_ROWS ?= 40
PORT_REGISTER_CONES ?=
KEEPOUT_UNITS ?=
KEEPOUT_WIDTH ?= 0
export PORT_REGISTER_SKIP PORT_REGISTER_ROOM PORT_REGISTER_THROUGH PORT_REGISTER_ROWS PORT_REGISTER_CONES KEEPOUT_UNITS KEEPOUT_WIDTH
STRAP_OFFSET ?= 1.0
export TAP_DISTANCE GRID_TCL STRAP_PITCH STRAP_OFFSET PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_PORT SETUP_MARGIN HELD_PORTS
CLOCK_ROUTE_STRETCH ?=
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_LATENCY CTS_ROOT_DELAY CTS_HOLD_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT MIN_CLOCK_LAYER FILL_CELLS RCX_RULES
export CLOCK_ROUTE_STRETCH
export LANE_LEF ALLOC_LEF PNR_HOOKS

# abstract of a partition for the top: LEF and one timing view a corner, from
# constraints without the port drivers, which the top's own cells replace

ABSTRACT = $(L)/abstract
ABSTRACT_FROM ?= route
# from placement (no tree), from the clock stage (the tree, wires estimated)
# or from the routed design with its extracted wires
ABSTRACT_STAGE = $(or $(if $(filter place,$(ABSTRACT_FROM)),9_detail),$(if $(filter cts,$(ABSTRACT_FROM)),10_cts),13_finish)
ABSTRACT_SPEF = $(if $(filter route,$(ABSTRACT_FROM)),$(LAYOUT)/13_finish.spef)
ABSTRACT_TREE = $(if $(filter place,$(ABSTRACT_FROM)),0,1)
CORNERS = ss ff tt
ss_libs = $(LIBS_SS)
ff_libs = $(LIBS_FF)
tt_libs = $(LIBS_TT)

.PHONY: abstract
abstract: $(ABSTRACT)/$(TOP).lef $(foreach c,$(CORNERS),$(ABSTRACT)/$(TOP)_$(c).lib)

$(ABSTRACT)/view.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC) > $@

$(ABSTRACT)/$(TOP).lef: $(LAYOUT)/$(ABSTRACT_STAGE).odb flow/abstract_lef.tcl flow/strip.mk
	@mkdir -p $(@D)
	@echo "abstract of $(LEVEL)"
	@INPUT=$< OUTPUT=$@ $(call run_pnr,flow/abstract_lef.tcl) > $(ABSTRACT)/lef.log 2>&1 || { tail -20 $(ABSTRACT)/lef.log; exit 1; }

$(ABSTRACT)/$(TOP)_%.lib: $(LAYOUT)/$(ABSTRACT_STAGE).odb $(ABSTRACT)/view.sdc flow/timing_view.tcl
	@echo "timing view of $(LEVEL) at $*"
	@INPUT=$< OUTPUT=$@ CORNER=$* CORNER_LIBS="$($*_libs)" VIEW_SDC=$(ABSTRACT)/view.sdc SPEF=$(ABSTRACT_SPEF) TREE=$(ABSTRACT_TREE) \
	  $(call run_pnr,flow/timing_view.tcl) > $(ABSTRACT)/$*.log 2>&1 || { tail -20 $(ABSTRACT)/$*.log; exit 1; }

# floorplan and scan targets, held on the placed design

UTILIZATION_TOLERANCE ?= 0.05
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER UTILIZATION_TOLERANCE

SLVT_LIMIT = 0.35
CHECK_DEF = $(L)/placed.def

.PHONY: check
check: $(CHECK_DEF)
	python3 flow/check_floorplan.py $(LEVEL) $(CHECK_DEF) > $(REPORTS)/floorplan_check.txt; \
	  status=$$?; cat $(REPORTS)/floorplan_check.txt; exit $$status
	python3 flow/vt_mix.py $(CHECK_DEF) $(SLVT_LIMIT) | tee $(REPORTS)/vt_mix.txt; exit $${PIPESTATUS[0]}

# targets that sign-off does not measure, held on the routed design: the
# hold buffers' share of cell area and the SLVT share of cells; a share over
# its limit passes only under its own row of the pending list

PENDING = signoff/pending
HOLD_SHARE_LIMIT = 7
HOLD_REPORT = $(REPORTS)/routed_hold_cells.txt

.PHONY: routed-check
routed-check: $(FINAL).def
	python3 flow/routed_check.py $(LEVEL) $(HOLD_REPORT) $(FINAL).def $(HOLD_SHARE_LIMIT) $(SLVT_LIMIT) $(PENDING) \
	  | tee $(REPORTS)/routed_check.txt; exit $${PIPESTATUS[0]}

# the routed level's own reports against the pending list: router markers,
# antenna and wiring faults, setup and hold

.PHONY: routed-gate
routed-gate: $(FINAL).def
	python3 flow/routed_gate.py $(LEVEL) $(REPORTS) $(PENDING) | tee $(REPORTS)/routed_gate.txt; exit $${PIPESTATUS[0]}

# picture of the placed design, drawn by openroad

PICTURE_WIDTH = 1000

.PHONY: picture
picture: $(L)/placed.png

$(L)/placed.png: $(L)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(REPORTS)/picture.log 2>&1

.PHONY: routed-picture
routed-picture: $(L)/routed.png

$(L)/routed.png: $(FINAL).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(REPORTS)/routed_picture.log 2>&1

# equivalence of the last netlist of the flow with the RTL, scan held off

EQUIV_DIR = $(L)/equivalence
# the checker runs inside its own folder and refuses links, so libraries go by real path
EQUIV_LIBS = $(LIBS_SS) $(realpath $(MACRO_LIBS))

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(L)/synth/stages $(EQUIV_DIR)/in/stages
	$(call run_equiv,$(EQUIV_DIR))

$(EQUIV_DIR)/job.yaml: $(EQUIV_JOB) $(L)/synth/inputs.key FORCE
	@mkdir -p $(@D)/in
	@$(call write_equiv_job,$(EQUIV_LIBS),$@)

$(EQUIV_DIR)/in/ref.v: $(L)/synth/inputs.key
	@mkdir -p $(@D)
	@$(call run_reference,$(EQUIV_LIBS),$@) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -5 $(EQUIV_DIR)/reference.log; exit 1; }

# the placed netlist, or the routed one with EQUIV_STAGE=13_finish
EQUIV_STAGE ?= 9_detail

$(EQUIV_DIR)/in/net.v: $(LAYOUT)/$(EQUIV_STAGE).odb FORCE
	@mkdir -p $(@D)
	python3 flow/remove_ports.py $(LAYOUT)/$(EQUIV_STAGE).v $@ scan_out

# a level's clock-stage netlist with wires estimated from placement, which
# flat timing can take while the level is not routed; the clock stage is
# taken as it stands and never rebuilt from here

ESTIMATE = $(L)/estimate/$(TOP)

.PHONY: estimate
estimate:
	@test -f $(LAYOUT)/10_cts.odb || { echo "$(LEVEL) has no clock stage"; exit 1; }
	@mkdir -p $(dir $(ESTIMATE))
	@echo "estimate of $(LEVEL)"
	@INPUT=$(LAYOUT)/10_cts.odb OUTPUT=$(ESTIMATE) $(call run_pnr,flow/flat_estimate.tcl) > $(ESTIMATE).log 2>&1 || \
	  { rm -f $(ESTIMATE).v $(ESTIMATE).spef; tail -20 $(ESTIMATE).log; exit 1; }

# flat timing of the top with every partition's netlist and parasitics, one
# session a mode and corner; the levels in FLAT_ESTIMATES are taken from
# their clock stage with estimated wires in place of the routed design

FLAT = $(BUILD_DIR)/flat
FLAT_LEVELS = $(TOP) $(MACROS)
FLAT_ESTIMATES ?=
FLAT_MODES = func shift
FLAT_CORNERS = ss ff
FLAT_SDC = constraints/flat.sdc
flat_base = $(BUILD_DIR)/$(1)/$(if $(filter $(1),$(FLAT_ESTIMATES)),estimate/$(1),final)
flat_files = $(foreach level,$(FLAT_LEVELS),NETLIST_$(level)=$(call flat_base,$(level)).v SPEF_$(level)=$(call flat_base,$(level)).spef)
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))

.PHONY: flat-timing
flat-timing: $(FLAT)/summary.txt

$(FLAT)/inputs.key: FORCE
	@mkdir -p $(@D)
	@$(stamp) $@ $(foreach level,$(FLAT_LEVELS),$(call flat_base,$(level)).v $(call flat_base,$(level)).spef) \
	  flow/flat_timing.tcl $(FLAT_SDC) $(SDC) $(SHIFT_SDC) -- "estimates=$(FLAT_ESTIMATES)" || { rm -f $(FLAT)/summary.txt; exit 1; }

$(FLAT)/%.txt: $(FLAT)/inputs.key
	@rm -f $(FLAT)/summary.txt
	@echo "flat timing, $*"
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CORNER_LIBS="$($(word 2,$(subst _, ,$*))_libs)" \
	  MODE_SDC=constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc FLAT_SDC=$(FLAT_SDC) MEMORY_LIBS="$(FLAT_MEMORY_LIBS)" \
	  FLAT_LEVELS="$(FLAT_LEVELS)" FLAT_ESTIMATES="$(FLAT_ESTIMATES)" $(flat_files) OUTPUT=$@ \
	  $(call run_pnr,flow/flat_timing.tcl) > $(FLAT)/$*.log 2>&1 || { rm -f $@; tail -20 $(FLAT)/$*.log; exit 1; }

$(FLAT)/summary.txt: $(FLAT_REPORTS) flow/flat_summary.py
	python3 flow/flat_summary.py $(FLAT_REPORTS) > $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@
	cat $@

# every miss of flat timing stands in the pending list with its figure
.PHONY: flat-gate
flat-gate: $(FLAT)/summary.txt
	python3 flow/flat_gate.py $(PENDING) $(FLAT_REPORTS)

# worst slack of a stage, one mode and corner a session as sign-off times
# them, with wires estimated from placement or, on the routed stage, extracted:
# make -f flow/level.mk LEVEL=ccc_top stage-slack SLACK_STAGE=11_global_route

SLACK_STAGE ?= 10_cts
SLACK_RUNS = func_ss func_ff shift_ss shift_ff
SLACK_SPEF = $(if $(filter 13_finish,$(SLACK_STAGE)),$(LAYOUT)/13_finish.spef)

.PHONY: stage-slack
stage-slack: $(foreach run,$(SLACK_RUNS),$(REPORTS)/slack_$(SLACK_STAGE)_$(run).txt)
	@for run in $(SLACK_RUNS); do printf '%-10s' $$run; head -4 $(REPORTS)/slack_$(SLACK_STAGE)_$$run.txt | tr '\n' ' '; echo; done

$(REPORTS)/slack_$(SLACK_STAGE)_%.txt: $(LAYOUT)/$(SLACK_STAGE).odb flow/stage_slack.tcl flow/open_corner.tcl
	@MODE=$(word 1,$(subst _, ,$*)); CORNER=$(word 2,$(subst _, ,$*)); \
	  INPUT=$< OUTPUT=$@ CORNER=$$CORNER CORNER_LIBS="$($(word 2,$(subst _, ,$*))_libs)" SPEF=$(SLACK_SPEF) \
	  MODE_SDC=constraints/$(TOP).$$MODE.sdc $(call run_pnr,flow/stage_slack.tcl) > $(@:.txt=.log) 2>&1 || \
	  { rm -f $@; tail -20 $(@:.txt=.log); exit 1; }

# a session of the router on a saved stage, for a script of one's own:
# make -f flow/level.mk LEVEL=ccc_lane session SCRIPT=my.tcl INPUT=build/ccc_lane/layout/7_scan.odb

.PHONY: session
session:
	INPUT=$(INPUT) OUTPUT=$(OUTPUT) $(call run_pnr,$(SCRIPT))
