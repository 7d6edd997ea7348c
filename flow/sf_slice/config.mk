# ----------------------------------------------------------------------------
# config.mk  Layout flow settings of the slice partition
# ----------------------------------------------------------------------------

SLICE_FLOW   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_COMMON  := $(abspath $(SLICE_FLOW)/../common)
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export DESIGN_NAME      = sf_slice
export DESIGN_NICKNAME  = sf_slice
export PLATFORM         = asap7
export SDC_FILE        ?= $(PROJECT_ROOT)/build/synth/sf_slice/flow.sdc
export FLOW_SDC         = $(SDC_FILE)

export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/setrc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds cells and tag RAMs at 54%, in a 1:1.8 rectangle.
#
#   synthesized cells (30,131, 5,968 registers)      4,279 um2
#   scan twins, +0.073 um2 on each of 5,961 flops      435 um2
#   eight RAMs, 16.72 x 84 um                       11,236 um2
#   total                                           15,949 um2
#   core at 54%                                     29,536 um2
#   width  sqrt(29,536 / 1.8)                        128.1 um, 2,372 sites
#   height 1.8 x width                               230.6 um, 854 rows
#
# The die adds two rows (0.54 um) on every side, so that the straps and the
# outer rows stay clear of abutting slices.
export DIE_AREA         = 0 0 129.168 231.66
export CORE_AREA        = 0.54 0.54 128.628 231.12

# Tag RAMs, found by master and by bank and way pair in the instance name.
# A channel of 18 um leaves 14 um of rows between the 2 um keep-outs, the
# narrowest strip that still gets taps.
export SLICE_RAM_MASTER  = fakeram_256x128
export SLICE_RAM_PATTERN = g_bank\[([01])\].*g_pair\[([0-3])\]
export SLICE_RAM_CHANNEL = 18.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Pins keep these distances (um) from the core's side edges and the RAM rows.
export SLICE_LANE_MARGIN = 1.0
export SLICE_PIN_MARGIN  = 3.0

export FOOTPRINT_TCL        = $(SLICE_FLOW)/lanes.tcl
export MACRO_PLACEMENT_TCL  = $(SLICE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/pins.tcl

# Straps: width, spacing, pitch, offset from the core edge (um)
# The M5 straps run at a third of the M6 pitch. At 5.4 um, rows that start
# beside a RAM's keep-out were fed from one side over up to 4.5 um of M2
# rail, and the static drop there reached 0.65% against the slice's 0.4%.
export SLICE_M5_STRAPS  = 0.12 0.072 1.8 0.9
export SLICE_M6_STRAPS  = 0.288 0.096 5.4 2.7
export PDN_TCL          = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL     = $(FLOW_COMMON)/check_grid.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CLOCK        = clk
export SCAN_ENABLE       = scan_en
export SCAN_IN           = scan_in
export SCAN_OUT          = scan_out
export SCAN_CHAINS       = 8
export SCAN_MAP          = DFFHQN SDFH
# Synchronizer stages stay off the chains.
export SCAN_EXCLUDE      = *u_start_sync.* *u_done_sync.* *u_rst_sync.*
export SCAN_LOCKUP       = DLLx1_ASAP7_75t_R
export SCAN_STRIP_HEIGHT = 2.7
export SCAN_DESCRIPTION  = $(WORK_HOME)/scan_chains.json

export POST_FLOORPLAN_TCL            = $(FLOW_COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Lane port buffers, placed at their pins ahead of the repair
export PRE_RESIZE_TCL      = $(SLICE_FLOW)/lane_buffers.tcl
export LANE_IN_BUFFER      = BUFx4f_ASAP7_75t_R
export LANE_OUT_BUFFER     = BUFx4f_ASAP7_75t_R
export LANE_OUT_BUFFER_FAR = BUFx12f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export RAM_MASTERS            = $(SLICE_RAM_MASTER)
export RAM_CLOCK_PIN          = clk
export PRE_CTS_TCL            = $(FLOW_COMMON)/ram_clocks.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is held to 20 ps of skew and 60 ps of slew at the slow corner, so
# that every port register stays within 30 ps of the mean clock arrival and
# the clock pins stay well under 60 ps at typical (SDC units are ps).
export CTS_ARGS               = -max_skew 20 -max_sink_slew 60

# Hold is repaired 10 ps past the 8 ps of uncertainty (SDC units are ps).
export HOLD_SLACK_MARGIN      = 10

# Lane inputs are repaired against 45 ps more, because the lane_out of the
# slice below reaches them with no cell between and the top cannot pad that
# path. With 15 and 30 ps the top's lane inputs still missed hold by 14 and
# 10 ps, since the estimates behind the repair fall short of the routed
# delays.
export EXTRA_HOLD_PORTS       = lane_in*
export EXTRA_HOLD_MARGIN      = 45
