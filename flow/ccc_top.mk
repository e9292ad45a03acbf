# synthesis, with the partitions as hard macros from their abstracts
TOP = ccc_top
RTL_SOURCES = $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/top/*.sv)
RTL_FILES = $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
MACROS = ccc_lane ccc_alloc
LANE_LEF = $(BUILD_DIR)/ccc_lane/abstract/ccc_lane.lef
ALLOC_LEF = $(BUILD_DIR)/ccc_alloc/abstract/ccc_alloc.lef
MACRO_LEFS = $(LANE_LEF) $(ALLOC_LEF)
MACRO_LIBS = $(BUILD_DIR)/ccc_lane/abstract/ccc_lane_ss.lib $(BUILD_DIR)/ccc_alloc/abstract/ccc_alloc_ss.lib
# the fast scenes of the layout stages take the partitions' fast views
MACRO_LIBS_FF = $(BUILD_DIR)/ccc_lane/abstract/ccc_lane_ff.lib $(BUILD_DIR)/ccc_alloc/abstract/ccc_alloc_ff.lib
SCENE_LIBS = $(MACRO_LIBS) $(MACRO_LIBS_FF)
SYNTH_INPUTS = $(MACRO_LIBS)
# every layout stage times the partitions by their views
OPEN_VIEWS = $(MACRO_LIBS)
PARAMETERS =
BLACKBOXES =

# floorplan
include flow/strip.mk
1_floorplan_settings = CORE_MARGIN NORTH_BAND SOUTH_BAND CHANNEL END_MARGIN
1_floorplan_files = $(MACRO_LEFS)
3_pins_files = $(LANE_LEF)

# tapcells
TAP_DISTANCE = 25
MACRO_HALO = 1.08
MACRO_HALO_Y = 0.54
4_tapcells_settings = TAP_DISTANCE MACRO_HALO MACRO_HALO_Y

# power grid
GRID_TCL = flow/grid_top.tcl
STRAP_PITCH = 10.8
# M9 carries the current sideways, and M8 only from the windows to it, so
# M8 stays narrow. At 1.8 um it covered 56% of the area over the top's M7
# wires, and their extracted delays left the repair after detailed routing
# 103.8 ps of setup to win back, against 24.0 ps at 0.6 um.
MESH_TOP_WIDTH = 1.8
MESH_OFFSET_X = 4.0
export MESH_TOP_WIDTH MESH_OFFSET_X
5_grid_settings = STRAP_PITCH MESH_TOP_WIDTH MESH_OFFSET_X $(MESH_SETTINGS)

# bumps of 16 um pads, each supply's every 51.84 um along the die in six rows
.PHONY: bumps
bumps:
	python3 flow/bumps.py signoff/ccc_top.toml --die 914.976 244.08 --pairs 4 --pad 16 --rows 6

# routing layers, which placement estimates by
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# global placement, with the top's registers of partition outputs under their
# pins, two rows clear of the partitions' halo
6_global_script = flow/6_global_top.tcl
6_global_files += flow/partition_registers.tcl
PLACE_DENSITY = 0.50
PARTITION_REGISTER_CLEARANCE = 2
# The configuration bus broadcasts to all five partitions and collects their
# answers. From the west end its wires ran 750 um to u_lane3, twice the
# top's share of a partition path, so its registers stand in the middle.
CENTRED_UNITS = u_cfgbus
export PARTITION_REGISTER_CLEARANCE CENTRED_UNITS
6_global_settings = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_REGISTER_SKIP PARTITION_REGISTER_CLEARANCE \
  CENTRED_UNITS

# scan, the top's own chains after the partitions' forty, each clock net in
# segments of its own and the lite_clk registers and the divider last
SCAN_SCRIPT = flow/scan_clocks.py
SCAN_CHAINS = 4
SCAN_FIRST_PORT = 40
7_scan_settings = SCAN_CHAINS SCAN_FIRST_PORT

# repair
SETUP_MARGIN = 0
HELD_PORTS = scan_en scan_mode
8_repair_settings = SETUP_MARGIN HELD_PORTS

# clock tree, the H-tree and the trees below the top's own two taps, as the
# specification derives them (Clocking)
CTS_TCL = flow/10_cts_top.tcl
HTREE_CELL = BUFx12f_ASAP7_75t_SL
HTREE_SEGMENT = 95
HTREE_LAYERS = M6-M7
HTREE_MATCH = 1
LITE_STAGES = 12
CTS_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW = 30
CTS_HOLD_MARGIN = 15
HOLD_CELLS = HB*xp67_ASAP7_75t_R
# Nets whose pins lie more than LONG_NET_SPAN apart along the strip may be
# kept to M6 and M7. The rule is off (a span longer than the die): at 80 um it
# held the memory-port buses to those two layers, and detailed routing could
# not change their bit order at the allocator's pins there.
LONG_NET_SPAN = 100000
LONG_NET_LAYERS = M6-M7
# The flat design counts the memory ports' outputs from a lane register, 9
# ps after the top's mean arrival at FF and on another branch of the H-tree,
# and on the layout of commit 3c0fcc5 the write data missed hold there by
# 12.1 ps at FF. The write-data registers came out about 16 ps before the
# top's mean at FF once routed, so the write and write-address registers,
# behind these gates, aim 20 ps after it at the clock stage. At 30 ps the
# write data of port 0 came out 50.9 ps after the mean at SS, past the
# specification's port window, and with the read-address gates too the
# read-ready input into its queue missed hold by 2.6 ps in the top's flow.
LATE_GATES = $(foreach port,u_mem0 u_mem1,$(port).u_w_out_icg.u_cell $(port).u_aw_out_icg.u_cell)
LATE_GATE_OFFSET = 20
LATE_GATE_STEP = 15
10_cts_files = flow/htree.tcl $(PNR_HOOKS)/htree_routing.tcl $(PNR_HOOKS)/top_clock_trees.tcl \
  $(PNR_HOOKS)/long_net_routing.tcl $(PNR_HOOKS)/noise_cures.tcl
10_cts_settings = HTREE_CELL HTREE_SEGMENT HTREE_LAYERS HTREE_MATCH LITE_STAGES CTS_BUFFERS CTS_MAX_SKEW \
  SETUP_MARGIN CTS_HOLD_MARGIN HOLD_CELLS LONG_NET_SPAN LONG_NET_LAYERS LATE_GATES LATE_GATE_OFFSET LATE_GATE_STEP
export HTREE_CELL HTREE_SEGMENT HTREE_LAYERS HTREE_MATCH LITE_STAGES CTS_BUFFERS CTS_MAX_SKEW CTS_HOLD_MARGIN PNR_HOOKS
export LATE_GATES LATE_GATE_OFFSET LATE_GATE_STEP
export LONG_NET_SPAN LONG_NET_LAYERS HOLD_CELLS

# global routing; the trees below the taps keep to M4 and above, and the
# H-tree to its own layers
ROUTE_ADJUSTMENT = 0.25
MIN_CLOCK_LAYER = M4
HOLD_MARGIN = 5
11_global_route_settings = ROUTE_ADJUSTMENT MIN_CLOCK_LAYER SETUP_MARGIN HOLD_MARGIN

# detailed routing: the repair on extracted wires after it asks 8 ps of hold,
# since sign-off's extraction read the top's closest hold paths up to 6.7 ps
# below the flow's at commit fc26977 (the allocator's mem1_ar_id[7] into the
# read-address queue of u_mem1: +5.9 ps in the flow, -0.8 ps at sign-off)
ROUTED_HOLD_MARGIN = 8
12_detail_route_settings = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN
$(BUILD_DIR)/ccc_top/layout/12_detail_route.odb: private HOLD_MARGIN = $(ROUTED_HOLD_MARGIN)

# ECO on the routed design: inputs of the memory ports whose registers sit at
# the late end of the top's own tree miss hold at FF with setup to spare, so
# their cells go one threshold slower or take another size, of any threshold,
# until they have 4 ps of hold, since sign-off read them 3.6 to 3.8 ps below
# the flow; the read-ready inputs into the read-address queues' counts leave
# a window of 12 ps between setup at SS and hold at FF at sign-off, which a
# cell of the same threshold steps over, and where a cell of the same area
# can't keep setup, one of up to 1.6 times its area takes its place
# Paths from the configuration bus and the read data into lane 0 missed
# setup by up to 1.2 ps after the ECO on the allocator's views of commit
# a75d2fe, so cells below the fastest threshold go faster until a path has
# 2 ps.
ECO_CELLS = _ASAP7_75t_(R|L)$$
ECO_SETUP_TARGET = 2
ECO_HOLD_SWAPS = 1
ECO_HOLD_SIZING = 2
ECO_HOLD_SIZING_AREA = 1.6
ECO_HOLD_TARGET = 4
ECO_SETUP_MARGIN = 1
# Clock gates whose registers come out late against the top's mean arrival
# go to the super-low threshold. None does on this layout, and the gate of
# entry 1 of the allocator's write queue on memory port 0 made its registers
# early enough to miss setup from the allocator by 5.7 ps.
ECO_FAST_GATES =
# The flat design counts the inputs from a lane register, which at SS lies
# about 32 ps after the top's own reference. On the layout of commit 3c0fcc5
# the memory ports' read data missed setup there by 22.2 ps, behind up to six
# hold cells, though the repairs before routing had left them 31 to 39 ps of
# hold at FF against the 8 ps asked after routing. The ready inputs into the
# queues' counts came next. Cells of input paths go to faster thresholds,
# and their hold cells to faster ones, until the top's own setup has 40 ps,
# keeping 20 ps of hold, since the flat design counts an input's hold from
# a register on another branch of the H-tree, with less pessimism given
# back than the top's own reference.
ECO_TRIM_PORTS = m0_* m1_* cc*
ECO_TRIM_SETUP = 40
ECO_TRIM_HOLD = 20
# The flat design's reference for the inputs lay 9.3 ps before the top's own
# at FF on the layout of commit 9074004, and the read-ready input of port 0
# into its read-address queue's count, with 5.7 ps of the top's own hold,
# missed hold in flat timing by 3.6 ps, with 19.0 ps of setup there. Input
# paths from the same ports get 15 ps of the top's own hold, keeping their
# setup or 10 ps of it, and no hold repair leaves a cell of such a path
# under 10 ps of setup at its output: slowed for the count's bit 0, the
# input's buffer left bit 1 with 2.36 ps of the top's own setup and -1.2 ps
# in flat timing.
ECO_PORT_HOLD_TARGET = 15
ECO_PORT_HOLD_SETUP = 10
# Where no cell of such a path can take a slower size, as on the read-ready
# input into the count (8.1 ps of the top's own hold, -0.6 ps flat, after
# the release of hold cells below), a hold buffer goes in before its
# register where an input has less than 12 ps of the top's own hold.
ECO_PORT_INSERT_BELOW = 12
# The repairs before routing left 17,982 hold cells, 12.83% of the top's
# cell area, on the layout of commit 9074004, many of them with tens of
# picoseconds of hold to spare on the extracted wires. Hold buffers go, or
# take a smaller cell, while their paths keep 20 ps of the top's own hold:
# the flat design counts inputs 9.3 ps earlier at FF, and sign-off's
# extraction read hold up to 3.8 ps below the flow's. A smaller cell keeps
# its output's slew within 100 ps, under a third of the cells' limit, and
# 10 ps of setup. The nets that the removals join are routed anew, which
# left hold at -21.2 ps before the repair that follows. That repair asks
# 16 ps: on the layout of commit 1355aab, which asked 8, sign-off read the
# hold of paths from the partitions' pins into the top's registers 7.5 to
# 13.4 ps below the flow, since its extraction puts the top's own tree
# about 3.5% later (u_alloc/err_write into u_regs.alloc_error_q[0], +10.4
# ps in the flow, -0.3 ps at sign-off).
ECO_RELEASE_HOLD = 20
ECO_RELEASE_SETUP = 10
ECO_RELEASE_SLEW = 100
ECO_RELEASE_REPAIR = 16

# finish, with fill cells of each threshold, since the filler keeps implants apart
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
13_finish_settings = FILL_CELLS

# The partitions' layouts go into the top's GDS. A partition whose views come
# from before routing has none, and stays an empty cell drawn by its LEF.
routed_partitions = $(foreach block,$(MACROS),$(if $(filter route,$(or $(ABSTRACT_FROM_$(block)),$(ABSTRACT_FROM))),$(block)))
BLOCK_GDS = $(foreach block,$(routed_partitions),$(BUILD_DIR)/$(block)/final.gds)
EMPTY_BLOCKS = $(filter-out $(routed_partitions),$(MACROS))

# tap report of the clock stage, one session a corner, and of the routed
# top on its extracted wires
TAP_CORNERS = ss ff
ROUTED_TAPS = $(foreach corner,$(TAP_CORNERS),$(BUILD_DIR)/ccc_top/reports/routed_taps_$(corner).txt)
.PHONY: taps routed-taps
taps: $(foreach corner,$(TAP_CORNERS),$(BUILD_DIR)/ccc_top/reports/taps_$(corner).txt)

# the routed figures are held to the pending list
routed-taps: $(ROUTED_TAPS) flow/routed_taps.py
	python3 flow/routed_taps.py $(LEVEL) $(PENDING) $(ROUTED_TAPS) | tee $(REPORTS)/routed_taps_gate.txt; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/ccc_top/reports/taps_%.txt: $(BUILD_DIR)/ccc_top/layout/10_cts.odb flow/tap_report.tcl flow/open_corner.tcl \
  $(PNR_HOOKS)/repair_settings.tcl
	@INPUT=$< OUTPUT=$@ CORNER=$* CORNER_LIBS="$($*_libs)" BUILD_DIR=$(BUILD_DIR) SPEF= \
	  $(call run_pnr,flow/tap_report.tcl) > $(@:.txt=.log) 2>&1; \
	  status=$$?; cat $@ 2>/dev/null || tail -5 $(@:.txt=.log); \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# The report is written whole at the end of the session and stays when
# figures are over their limits, since routed-taps judges them. A session
# that stops before leaves none.
$(BUILD_DIR)/ccc_top/reports/routed_taps_%.txt: $(BUILD_DIR)/ccc_top/layout/13_finish.odb flow/tap_report.tcl \
  flow/open_corner.tcl $(PNR_HOOKS)/repair_settings.tcl
	@rm -f $@
	@INPUT=$< OUTPUT=$@ CORNER=$* CORNER_LIBS="$($*_libs)" BUILD_DIR=$(BUILD_DIR) SPEF=$(BUILD_DIR)/ccc_top/layout/13_finish.spef \
	  $(call run_pnr,flow/tap_report.tcl) > $(@:.txt=.log) 2>&1; \
	  test -f $@ || { tail -5 $(@:.txt=.log); exit 1; }

# flat timing, with the memories of every partition
FLAT_MEMORY_LIBS = $(call macro_libs,$(LANE_MACROS) $(ALLOC_MACROS))
