export PLATFORM = asap7
export DESIGN_NAME = jmx_top
export DESIGN_NICKNAME = jmx_top
export NUM_CORES = 5

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROJECT_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export JMX_ROOT = $(PROJECT_ROOT)

# sources
# The partition is a macro here. Its own files stay out, and yosys takes its
# ports from the abstract's Liberty view.
PART_SOURCES = jmx_part.sv jmx_bank.sv jmx_lane.sv
TOP_SOURCES ?= $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,jmx_pkg.sv $(PART_SOURCES)),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/jmx_pkg.sv $(TOP_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/jmx_top.sdc
export TOP_SDC = $(SDC_FILE)

# macros
# The partition comes as its hand-off views, whose Liberty views come from
# sessions of one corner each, and its GDS is merged into the top's.
PART_ABSTRACT ?= $(PROJECT_ROOT)/build/jmx_top/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PART_ABSTRACT)/jmx_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PART_ABSTRACT)/jmx_part_slow.lib
export ADDITIONAL_GDS = $(PART_ABSTRACT)/jmx_part.gds
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PART_ABSTRACT)/jmx_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PART_ABSTRACT)/jmx_part_fast.lib

# threshold voltages and cells kept out, as in the partition
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
  DFFHQx4_ASAP7_75t_* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL

# synthesis
# The shared script adds clock gates with their test enable on scan_en.
export ABC_CLOCK_PERIOD_IN_PS = 853
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_SCRIPTS)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT = scan_en

# floorplan
# The die follows from the partition's outline: two columns of four pairs
# with TOP_CHANNEL um between pairs and the spine between the columns. The
# first global route (top-grt-1) found 6,750 to 8,600 nets crossing each
# row beside a spread hub and 4,000 to 4,300 elsewhere, against about 4,600
# vertical tracks in a 96 um spine, hence 128 um.
export TOP_SPINE_WIDTH ?= 128
export TOP_CHANNEL = 10
export TOP_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/top_floorplan.tcl
export SCAN_FLOP_MAP = DFFHQN SDFH
# The scan swap hangs every scan enable on scan_en before any buffering, so
# repair at this stage would only chase that net. The synthesis buffers are
# removed instead, and placement buffers and repairs.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(PROJECT_SCRIPTS)/top_pins.tcl
export TOP_PIN_KEEPOUT = 4
export MAX_ROUTING_LAYER = M7

# the M6 reservation and the M6 strap track of the partition, as it keeps them
export M6_RESERVE_PERIOD := $(shell sed -n 's/^export M6_RESERVE_PERIOD = //p' $(PROJECT_ROOT)/flow/jmx_part/config.mk)
export M6_RESERVE_TRACKS := $(shell sed -n 's/^export M6_RESERVE_TRACKS = //p' $(PROJECT_ROOT)/flow/jmx_part/config.mk)
export PDN_M6_TRACK := $(shell sed -n 's/^export PDN_M6_TRACK = //p' $(PROJECT_ROOT)/flow/jmx_part/config.mk)

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/top_macros.tcl
export TOP_STORE_GAP = 12
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PROJECT_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT_SCRIPTS)/top_pdn_post.tcl

# placement
# The registers of the south end and of the north output are guided by
# regions of the given heights across the spine in global placement, and the
# hub by its context stores and its connections. A hub region, at 70 um and a
# density of 0.6 (top-place-4) or 96 um and 0.5 (top-place-5), put 7,300 to
# 9,100 nets across the spine at its edges; without one at most 3,451 cross
# anywhere (top-place-7).
export PLACE_DENSITY = 0.5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_SCRIPTS)/top_regions.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_SCRIPTS)/top_regions_release.tcl
# Setup and design-rule repair after detailed placement is bounded, because
# the hub's grant paths that it cannot fix held it for over half an hour.
export POST_DETAIL_PLACE_TCL = $(PROJECT_SCRIPTS)/top_place_repair.tcl
export TOP_PLACE_REPAIR_ITERATIONS ?= 200
export TOP_SOUTH_HEIGHT = 40
export TOP_NORTH_HEIGHT = 16

# scan chains
# After global placement the top's flops are stitched by location. Each chain
# through the partitions takes a flop about every TOP_SCAN_HOP um on the way
# from its scan_in to the north pair, and TOP_SCAN_TAIL flops beside its
# scan_out. Registers that sample a reset pin never end a chain.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/top_scan_stitch.tcl
export PART_SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS = //p' $(PROJECT_ROOT)/flow/jmx_part/config.mk)
export TOP_SCAN_CLOCK = clk
export TOP_SCAN_RESETS = rst_n axi_aresetn
export TOP_SCAN_HOP = 10
export TOP_SCAN_TAIL = 4

# clock tree and later repair
# The tree is built as the clock plan lays it out: the pre-CTS hook takes the
# partitions and the context stores off clk and gives each group of top
# registers a root and a clock of its own, the tree builder clocks the groups,
# and the post-CTS hook builds the trunk and the partition branches by hand
# and brings each group, and the registers below each clock gate, to the
# partitions' port-register arrival.
export PRE_CTS_TCL = $(PROJECT_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/top_post_cts.tcl
# SLVT buffers are about a quarter faster than LVT ones, and the SLVT share
# is near 1% against a limit of 32%.
export TOP_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export TOP_CLOCK_GATE = ICGx4_ASAP7_75t_SL
# The tree builder adds no dummy loads, which would drive nothing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list $(TOP_CLOCK_BUFFER) \
  -root_buf $(TOP_CLOCK_ROOT_BUFFER)
# The trunk from the west pin to the root at the hub is about 155 um.
export TOP_CLOCK_TRUNK_STAGES = 2
# Clock nets route from M4 up. Held to M6 and M7, the global route after the
# tree did not end (top-grt-3), and from M4 it ended without overflow in 7
# minutes (top-grt-4), with the trunk and the pair lines on M5. The tree is
# therefore estimated on M5.
export MIN_CLK_ROUTING_LAYER = M4
export TOP_CLOCK_LAYER = M5
export TOP_CLOCK_BRANCH_SPLIT = 1
# Tree nets whose loads span more than this many um, across and along, are
# split by the post-CTS hook.
export TOP_CLOCK_NET_SPAN = 90
export TOP_STORE_CLOCK_LEAD = 40
# Top registers are clocked this many ps ahead of the partitions' port
# registers, to keep inside the skew window that the partitions' SRAMs open.
export TOP_REGISTER_LEAD = 20
# A gate whose registers miss the target by more than TOP_GATE_TOLERANCE ps
# is hung on an earlier net of its branch within TOP_GATE_REACH um, or
# delayed.
export TOP_GATE_TOLERANCE = 10
export TOP_GATE_REACH = 60
# The stock metrics report after the tree did not end within 15 minutes on
# this design, so it is skipped, and the project's own report gives timing.
export SKIP_REPORT_METRICS = 1
# Port budgets follow the built tree, so the flow repairs timing only after
# reading the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair after the tree is bounded to 6% of the instances in buffers,
# as the resizer counts them. It reaches the bound, since this two-corner
# session also sees misses that one-corner timing does not. At 2% it added
# 1,623 buffers and left a hold TNS of -34.1 ns at FF on the global route
# (top-grt-27); at 6% it added 9,395 and left -9.4 ns (top-grt-29).
export TOP_CTS_HOLD_REPAIR ?= 1
export TOP_HOLD_BUFFER_PERCENT = 6
export HOLD_SLACK_MARGIN = 10
# Repair works on the worst tenth of the failing endpoints, because paths
# that only the RTL can fix would otherwise hold each stage for an hour.
export TNS_END_PERCENT = 10

# global route
# The flow's incremental repair after global routing repairs timing too, so
# it is skipped, and the post-route hook repairs the design rules alone on
# the global route's parasitics, 20% under each limit.
export SKIP_INCREMENTAL_REPAIR = 1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_route_layers.tcl
export TOP_UPPER_LAYER_ADJUSTMENT = 0.10
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_grt_repair.tcl
export TOP_GRT_REPAIR_ITERATIONS ?= 1000
export TOP_GRT_HOLD_BUFFER_PERCENT = 3
# Longest wire between repeaters after global routing, in um.
export TOP_MAX_WIRE_LENGTH = 200

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_SCRIPTS)/top_final_rc.tcl

# eco
include $(PROJECT_ROOT)/flow/eco_settings.mk
# The routed top keeps 160 M6 faults at partition pins that no reroute
# clears, so the ECO's detailed route never reaches zero violations and would
# run all 64 iterations, each about a minute on eight threads late in
# top-route-17. The partition's ECO routes ended in four.
export ECO_ROUTE_END_ITERATION ?= 8
