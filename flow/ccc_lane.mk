# synthesis
TOP = ccc_lane
RTL_SOURCES = $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/lane/*.sv)
RTL_FILES = $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
MACROS = $(LANE_MACROS)
PARAMETERS =
BLACKBOXES =

# the router's result depends on its thread count, so the lane is always
# built with the count of its recorded runs
override THREADS := 6

# floorplan
include flow/strip.mk
UTILIZATION = 0.57
CELL_GROWTH = 1.10
MIN_CORE_WIDTH = 0
1_floorplan_settings = CORE_HEIGHT CORE_MARGIN UTILIZATION CELL_GROWTH MIN_CORE_WIDTH

# macros
TEMPLATE_A = ^u_spill[.]
TEMPLATE_B = ^u_fill[.]
LINE_ROW_Y = 16.2
MACRO_HALO = 4.0
MACRO_HALO_Y = 2.0
2_macros_settings = TEMPLATE_A TEMPLATE_B LINE_ROW_Y MACRO_HALO

# tapcells
TAP_DISTANCE = 25
4_tapcells_settings = TAP_DISTANCE MACRO_HALO MACRO_HALO_Y

# power grid; the pitch and offset keep every row that ends beside a memory
# within 3.2 um of a strap of each supply (5.3 um at 5.4 and 1.0)
GRID_TCL = flow/grid_partition.tcl
STRAP_PITCH = 4.32
STRAP_OFFSET = 0.7
5_grid_settings = STRAP_PITCH STRAP_OFFSET

# pins, with M5 pins kept this far from the M5 straps
PIN_STRAP_CLEAR = 0.1
export PIN_STRAP_CLEAR
3_pins_settings = PIN_STRAP_CLEAR STRAP_PITCH STRAP_OFFSET CORE_MARGIN

# routing layers, which placement estimates by
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5

# global placement, with room for hold cells beside the port registers
PLACE_DENSITY = 0.65
PORT_REGISTER_ROOM = 2
6_global_settings = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_REGISTER_SKIP PORT_REGISTER_ROOM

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

# global routing, with clock trunks kept to M4 and M5 and every clock net
# within a quarter over its pins' spanning tree
ROUTE_ADJUSTMENT = 0.25
MIN_CLOCK_LAYER = M4
CLOCK_ROUTE_STRETCH = 1.25
11_global_route_settings = ROUTE_ADJUSTMENT MIN_CLOCK_LAYER SETUP_MARGIN HOLD_MARGIN CLOCK_ROUTE_STRETCH

# detailed routing
12_detail_route_settings = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN

# ECO on the routed design: paths under 2 ps of setup take faster buffers,
# since sign-off read the worst input 0.4 ps below the flow
ECO_SETUP_TARGET = 2

# finish, with fill cells of each threshold, since the filler keeps implants apart
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
13_finish_settings = FILL_CELLS
