export PLATFORM = asap7
export DESIGN_NAME = jmx_part
export DESIGN_NICKNAME = jmx_part
export NUM_CORES = 4

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROJECT_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,jmx_pkg.sv jmx_bank.sv jmx_lane.sv jmx_part.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/jmx_part.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
# Synthesis maps at the slow corner, and repair sees both. The SRAM has a
# single typical view, which serves at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# threshold voltages, the first for flops, clock buffers and ties
export ASAP7_USE_VT = LVT RVT SLVT

# cells kept out
# The platform sets this list after this file, hence the override. DFFHQx4
# has no scan twin, and SDFH stays allowed so that repair can size the scan
# flops. The RVT XOR and XNOR cells are left out because their fast Liberty
# has other arcs than the slow one, which a session with both corners times
# with slow delays.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
  DFFHQx4_ASAP7_75t_* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

# synthesis
# The SDC computes its period per mode, which the flow cannot parse.
export ABC_CLOCK_PERIOD_IN_PS = 853
export SYNTH_SCRIPT = $(PROJECT_SCRIPTS)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Mapped with all three flavours, ABC made 54% of the cells SLVT. It maps
# with LVT and RVT only, and repair takes SLVT for single cells on late paths.
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL

# clock gates and scan
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_FLOP_MAP = DFFHQN SDFH
export PRE_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_replace.tcl

# floorplan
export DIE_AREA = 0 0 88.668 177.336
export CORE_AREA = 1.08 1.08 87.588 176.04
export MAX_ROUTING_LAYER = M6

# The swap hangs about 3,000 scan enables on scan_en before any buffering,
# so timing repair at this stage would only chase that net. The synthesis
# buffers are removed instead, and placement buffers and repairs.
export REMOVE_ABC_BUFFERS = 1

# pins and the M6 reservation
export FOOTPRINT_TCL = $(PROJECT_SCRIPTS)/floorplan.tcl
export PIN_LAYERS = M4 M6
export PIN_CENTRE = clk
export PIN_ORDER = clk rst_n wr_valid wr_row wr_half hrd_valid hrd_row hrd_bus \
  crd_valid crd_row crd_bus crd_rot crd_first crd_count crd_dir \
  wr_data line_valid line_bus line_data tap_data \
  res_valid res_run res_full scan_en test_mode scan_in scan_out
export M6_RESERVE_PERIOD = 90
export M6_RESERVE_TRACKS = 30
export PDN_M6_TRACK = 60

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# The channel in front of the east column holds its drivers and, later, the
# hold buffers of its inputs.
export MACRO_MIN_CHANNEL = 8

# power grid
export PDN_TCL = $(PROJECT_SCRIPTS)/pdn.tcl

# placement
# After global placement the chains are stitched by location, and the gate
# then stops the flow on an unconstrained endpoint, an unmatched constraint,
# an illegal macro or an unconnected supply.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/part_global_place.tcl
export SCAN_CHAINS = 4
export PLACE_DENSITY_LB_ADDON = 0.2

# clock tree
# The SRAM clock pins leave the tree before it is built and join it after,
# about SRAM_CLOCK_LEAD ps ahead of the port registers. Timing is repaired in
# the post-CTS hook, once the SDC has been read again with the tree built.
export PRE_CTS_TCL = $(PROJECT_SCRIPTS)/part_pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/part_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 40
export PART_SDC = $(PROJECT_ROOT)/constraints/jmx_part.sdc

# Port registers came 263 ps after the clock pin at SS in part-route-5, over
# an RVT gate and three BUFx24_L levels below it. SLVT buffers, a stronger
# SLVT gate and clusters of up to 40 sinks within 60 um bring them to about
# 210 ps, of which 35 ps is the driving cell's (part-clock-1).
export PART_CLOCK_GATE = ICGx4_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 60

# repair, both corners
# Hold inside the partition reads a few ps worse in flat timing than alone,
# and a margin of 10 ps left +1.9 ps at sign-off (part-signoff-10).
export HOLD_SLACK_MARGIN = 20

# Repair removes no buffers. In part-route-2 it removed only scan-enable
# buffers, chasing scan_en paths that sign-off holds at a constant, and after
# global routing left two BUFx5 with 57 and 62 loads and 282 ps of slew.
export SKIP_BUFFER_REMOVAL = 1

# Repair aims 30% under the SDC's 200 ps slew limit. Repaired to the limit
# itself, routed wires put 22 pins up to 7 ps over it (part-route-1), and at
# 10% under it a 51-load net at 150.5 ps on the global-route estimate routed
# at 207.6 ps (part-route-3).
export SLEW_MARGIN = 30

# routing and views
# The fakeram macros have no layout, so the GDS merge leaves them empty.
export GDS_ALLOW_EMPTY = fakeram.*

# eco
include $(PROJECT_ROOT)/flow/eco_settings.mk
