# synthesis
TOP = ccc_alloc
RTL_SOURCES = $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/alloc/*.sv)
RTL_FILES = $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
MACROS = $(ALLOC_MACROS)
PARAMETERS =
BLACKBOXES =

# placement and routing depend on the thread count, so the allocator is
# always built with the count of its recorded runs
override THREADS := 6

# floorplan
include flow/strip.mk
UTILIZATION = 0.63
CELL_GROWTH = 1.10
MIN_CORE_WIDTH = 0
1_floorplan_settings = CORE_HEIGHT CORE_MARGIN UTILIZATION CELL_GROWTH MIN_CORE_WIDTH

# macros
BANK_CHANNEL = 13.3
MACRO_HALO = 4.0
MACRO_HALO_Y = 2.0
2_macros_settings = BANK_CHANNEL MACRO_HALO

# tapcells
TAP_DISTANCE = 25
4_tapcells_settings = TAP_DISTANCE MACRO_HALO MACRO_HALO_Y

# power grid
GRID_TCL = flow/grid_partition.tcl
# the offset puts a strap pair in each bank channel's rows within 3.3 um of
# both ends
STRAP_PITCH = 4.32
STRAP_OFFSET = 1.468
5_grid_settings = STRAP_PITCH STRAP_OFFSET

# pins, with M5 pins kept this far from the M5 straps
PIN_STRAP_CLEAR = 0.1
export PIN_STRAP_CLEAR
3_pins_settings = PIN_STRAP_CLEAR STRAP_PITCH STRAP_OFFSET CORE_MARGIN

# routing layers, which placement estimates by
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5

# global placement
PLACE_DENSITY = 0.70
PORT_REGISTER_THROUGH = 1
PORT_REGISTER_ROOM = 2
PORT_REGISTER_ROWS = 80
6_global_settings = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_REGISTER_SKIP PORT_REGISTER_THROUGH \
  PORT_REGISTER_ROOM PORT_REGISTER_ROWS KEEPOUT_UNITS KEEPOUT_WIDTH
6_global_files = flow/keepouts.tcl

# The free stacks' channel carries their macros' pins south, and cells
# placed in it add nets that must leave it the same way, so global placement
# keeps out of it.
KEEPOUT_UNITS = u_stacks.u_window
KEEPOUT_WIDTH = 0

# scan
SCAN_CHAINS = 8
SCAN_FIRST_PORT = 0
7_scan_settings = SCAN_CHAINS SCAN_FIRST_PORT

# repair
SETUP_MARGIN = 0
HELD_PORTS = scan_en
8_repair_settings = SETUP_MARGIN HELD_PORTS

# clock tree in the fastest threshold, delayed at its root to the insertion
# delay that every level aims at; one root buffer takes about 15 ps
CTS_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CTS_MAX_SKEW = 40
CTS_LATENCY = 370
CTS_ROOT_DELAY = 15
CTS_HOLD_MARGIN = 0
HOLD_MARGIN = 5
10_cts_settings = CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_LATENCY CTS_ROOT_DELAY SETUP_MARGIN CTS_HOLD_MARGIN

# global routing, with clock trunks kept to M4 and M5
ROUTE_ADJUSTMENT = 0.25
MIN_CLOCK_LAYER = M4
11_global_route_settings = ROUTE_ADJUSTMENT MIN_CLOCK_LAYER SETUP_MARGIN HOLD_MARGIN

# detailed routing
12_detail_route_settings = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN

# ECO on the routed design, on every cell of a missing path, in two rounds.
# The lookup inputs' window between setup at SS and hold at FF is narrower
# than the hold margin, so a swap keeps 2 ps of hold at the cell's own output.
# Hold misses there, where a buffer would break setup, take slower thresholds
# or another size of a cell, at any threshold for finer steps, until they
# have 3 ps, since sign-off read the worst of them 0.8 ps below the flow.
ECO_CELLS = _ASAP7_75t_(R|L)$$
ECO_ROUNDS = 2
ECO_HOLD_AT = pins
ECO_HOLD_MARGIN = 2
ECO_HOLD_SWAPS = 1
ECO_SETUP_MARGIN = 1
ECO_HOLD_TARGET = 3
ECO_HOLD_SIZING = 2
# The lookup inputs that still miss setup run at the fastest threshold through
# a small buffer that drives the long wire to their registers, so those cells
# take a larger size until the path has 2 ps, as the lane's setup target asks,
# since sign-off read the lane's setup 0.4 ps below its flow at b0e64a3.
ECO_SETUP_SIZING = 1
ECO_SETUP_TARGET = 2
# Seven buffers of the tree stood within 4 um of each other between bank 2's
# memories and the top edge, where the static IR drop read 1.19% on VDD and
# 1.35% on VSS at sign-off against the allocator's 1%. Padding the clock
# buffers with five others within 4 um by 25 sites in the clock stage read
# 0.85% and 0.82%, but the new tree cost the lookup inputs' window, so the
# buffers move apart on the routed design instead.
ECO_CLOCK_CLUSTER_PADDING = 25
ECO_CLOCK_CLUSTER_RADIUS = 4
ECO_CLOCK_CLUSTER_COUNT = 5

# finish, with fill cells of each threshold, since the filler keeps implants apart
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
13_finish_settings = FILL_CELLS
