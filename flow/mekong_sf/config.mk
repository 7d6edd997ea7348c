# ----------------------------------------------------------------------------
# config.mk  Layout flow settings of the top level
# ----------------------------------------------------------------------------

TOP_FLOW     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_COMMON  := $(abspath $(TOP_FLOW)/../common)
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export DESIGN_NAME      = mekong_sf
export DESIGN_NICKNAME  = mekong_sf
export PLATFORM         = asap7
export SDC_FILE        ?= $(PROJECT_ROOT)/build/flow/mekong_sf/flow.sdc
export TOP_SDC          = $(SDC_FILE)

# The slices enter as hard macros, by the abstract and the timing views
# written from the slice's own layout.
export SLICE_VIEWS     ?= $(PROJECT_ROOT)/build/views/sf_slice
export TOP_SLICE_LEF    = $(SLICE_VIEWS)/sf_slice.lef

export ASAP7_USE_VT     = RVT LVT
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS  = $(SLICE_VIEWS)/sf_slice_slow.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sf_slice_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sf_slice_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/setrc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two columns of four slices with the spine between them, and a strip of
# cell rows along the south and north edges for the lane port buffers. Rows
# abut, so
#
#   width  = 2 x slice width + spine
#   height = 4 x slice height + 2 x strip
#
# The spine is the nearest whole number of sites to 50 um that also puts
# the mirrored east column's lane pins on the M5 tracks (outline.py).
export TOP_SPINE_NOMINAL = 50.0
export TOP_SITE_WIDTH    = 0.054
export TOP_M5_TRACKS     = 0.012 0.048

# The strip is 21 rows high, and its 4 rows next to the slices are left
# out, so that the lane wires can turn under the strip's M5 straps to reach
# the slices' pins. The 1,152 lane buffers of each edge fill about 12% of
# the other 17. It is the lowest height for which each strip also holds a
# pair of M6 straps outside that halo, at the 5.4 um strap pitch from the
# die's south edge.
export TOP_LANE_STRIP    = 5.67
export TOP_LANE_HALO     = 1.08

# The core stops one row short of the north edge. A rail on the die edge
# got no via from the strip's M5 straps, and the cells of that row read
# 272 mV of drop on VSS (run 033).
export TOP_ROW_HEIGHT    = 0.27

TOP_OUTLINE := $(shell python3 $(TOP_FLOW)/outline.py $(TOP_SLICE_LEF) \
  $(TOP_SPINE_NOMINAL) $(TOP_SITE_WIDTH) $(TOP_M5_TRACKS) $(TOP_LANE_STRIP) $(TOP_ROW_HEIGHT) 2>/dev/null)
ifeq ($(words $(TOP_OUTLINE)),4)
export TOP_SPINE         = $(word 1,$(TOP_OUTLINE))
export DIE_AREA          = 0 0 $(word 2,$(TOP_OUTLINE)) $(word 3,$(TOP_OUTLINE))
export CORE_AREA         = 0 0 $(word 2,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
else
$(warning No top outline, since $(TOP_SLICE_LEF) gives no slice size.)
endif

# The channel is the strip of the spine beside each slice that keeps no
# rows, so that the slices' pins on M4 and M6 have room to turn north.
export TOP_CHANNEL       = 4.32
export MACRO_ROWS_HALO_X = $(TOP_CHANNEL)
export MACRO_ROWS_HALO_Y = $(TOP_LANE_HALO)

export TOP_SLICE_MASTER  = sf_slice
export TOP_SLICE_PATTERN = g_slice\[([0-7])\]\.u_slice

# The slices' pins on M4 and M6 need the top's tracks laid from each row.
# The platform sets its own track script later, hence the override.
export TOP_SLICE_PIN_LAYERS = M4 M6
override export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl

export FOOTPRINT_TCL        = $(TOP_FLOW)/slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export POST_TAPCELL_TCL     = $(TOP_FLOW)/spine.tcl

# Port logic lies beside the two lower slice rows, which reach the arbiters
# without a spine register. Its 7,200 um2 of placed cells fill those 19,000
# um2 of spine rows to 38%. Above them the spine holds the upper rows' spine
# registers and repeaters at a low density.
export TOP_PORT_ROWS     = 2
export TOP_UPPER_DENSITY = 10

# The decision ports' own registers stay in a band along the south edge.
export TOP_PORT_BAND      = 20.0
export TOP_PORT_REGISTERS = u_dec?_arb.out_data_q* u_dec?_arb.out_valid_q* u_dec?_arb.skid_valid_q*

# Lane ports on the die edges, beside the slices' lane pins
export TOP_LANE_PORT_LAYER  = M3
export TOP_LANE_PORT_LENGTH = 0.084

# Ports other than the lanes: vertical pin layers on the south edge
export TOP_PORT_LAYERS   = M3 M5
export TOP_PORT_MARGIN   = 2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps: width, spacing, pitch, offset (um). M5 and M6 exist in the spine
# and the strips only, since the slices block them. M7 crosses the slices'
# M6 straps, and M8 and M9 carry the bump current. M9 pairs repeat well
# inside a pad width, so every pad covers a strap of its own net. Sign-off
# draws each slice's 57 mW from one node of its grid, where the straps of
# run 032 dropped 2.5% (run 033). Over the slices M7 therefore runs at twice
# the block's density, and M8 everywhere, at the widest strap whose 1 um
# spacing the rules allow, which brings that node to about 1.2%.
export TOP_M5_STRAPS       = 0.12  0.072 5.4  2.7
export TOP_M6_STRAPS       = 0.288 0.096 5.4  2.7
export TOP_M7_STRAPS       = 0.544 4.856 10.8 2.7
export TOP_SLICE_M7_STRAPS = 0.544 2.156 5.4  2.7
export TOP_M8_STRAPS       = 1.7   1.0   5.4  2.7
export TOP_M9_STRAPS       = 1.6   3.8   10.8 2.7
export TOP_V6_CUT_PITCH = 0.078
export TOP_V8_CUT_PITCH = 0.114
export PDN_TCL          = $(TOP_FLOW)/pdn.tcl

# Bump array over the whole block, VDD and VSS alternating
export TOP_BUMP_PITCH     = 50.0
export TOP_BUMP_PAD       = 16.0
export TOP_BUMP_SOURCES   = $(WORK_HOME)/mekong_sf_sources.toml
export TOP_BUMP_COMMITTED = $(PROJECT_ROOT)/signoff/mekong_sf_sources.toml
export POST_PDN_TCL       = $(TOP_FLOW)/bumps.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export TOP_SCAN_CLOCKS   = clk axi_clk
export SCAN_ENABLE       = scan_en
export SCAN_IN           = scan_in
export SCAN_OUT          = scan_out
export SCAN_CHAINS       = 4
export SCAN_MAP          = DFFHQN SDFH
export SCAN_EXCLUDE      = *u_rst_sync* u_tap.*
export SCAN_LOCKUP       = DLLx1_ASAP7_75t_R
export SCAN_LAST_FLOP    = SDFHx1_ASAP7_75t_R
export SCAN_TIE_LOW      = TIELOx1_ASAP7_75t_R L
export SCAN_STRIP_HEIGHT = 2.7
export SCAN_SLICE_PORTS  = 8
export SCAN_DESCRIPTION  = $(WORK_HOME)/scan_chains.json
export SLICE_SCAN_DESCRIPTION ?= $(PROJECT_ROOT)/build/flow/sf_slice/scan_chains.json

export POST_FLOORPLAN_TCL            = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/global_place.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every port but the clocks gets one buffer beside its pin after global
# placement (port_buffers.tcl), the lane ports in the strips. The flow's own
# port buffering is off, because it would place them anywhere.
export DONT_BUFFER_PORTS      = 1
export TOP_PORT_BUFFER        = BUFx4f_ASAP7_75t_R
export TOP_PORT_CLOCKS        = clk axi_clk tck
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The trees below the trunk are held to 25 ps of skew and 60 ps of slew at
# the registers (SDC units are ps), the clock slew limit at typical.
export TOP_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_R
export TOP_TRUNK_STEP         = 120
export TOP_CTS_SKEW           = 25
export TOP_CTS_SINK_SLEW      = 60
export TOP_AXI_TRUNK_OFFSET   = 3.24
export TOP_AXI_DELAY_CELL     = BUFx4f_ASAP7_75t_R
export PRE_CTS_TCL            = $(TOP_FLOW)/trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired 10 ps past the 8 ps of uncertainty (SDC units are ps).
# After routing, setup is repaired 40 ps past its uncertainty, since the
# flow's timing of the crossings between clk and axi_clk came out 28 ps
# better than sign-off's (run 032), and hold only 5 ps past it, since
# padding those crossings further costs them setup. The 5 ps cover the
# port paths that flat timing across the hierarchy reads worse than the
# slice views do (1.2 ps short without them, run 032). The alignment after
# routing sets axi_clk 25 ps ahead of clk (post_route.tcl).
export HOLD_SLACK_MARGIN      = 10
export TOP_HOLD_MARGIN        = 5
export TOP_SETUP_MARGIN       = 40
export TOP_AXI_LEAD           = 25
export TOP_HOLD_BRANCH_CELL   = HB1xp67_ASAP7_75t_R

# Hold repair on the routed wires pads no path below 25 ps of setup at SS.
# Timed flat across the hierarchy, the dec1_ready paths into the decision
# registers read 19.7 ps less setup than the flow's timing gives them, and
# hold buffers on their shared branches had left them 15 ps (run 040).
export TOP_HOLD_SETUP_MARGIN  = 25

# A hold buffer on a short branch after routing goes only where the paths
# through that pin keep 55 ps of setup at SS: 31 ps for the buffer itself
# and about 20 ps by which the flow reads the port paths better than
# sign-off does (run 033).
export TOP_HOLD_BRANCH_SETUP  = 55

# The clock stages ahead of the slices stop where the paths from the slices
# into the spine would keep less than 20 ps of setup at SS in the flow's
# timing, the amount by which it reads the port paths better than sign-off.
export TOP_SLICE_STAGE_MARGIN = 20

# After the last setup repair, the cells on the 20 worst paths of each end
# short of the setup margin go to the low threshold (post_route.tcl).
export TOP_THRESHOLD_PATHS    = 20

# Then the cells of the 300 worst ends still short of it are resized one by
# one, each change kept where the cell and its drivers gain (setup_eco.tcl).
export TOP_ECO_ENDS           = 300

# ----------------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------------
# The slices enter the GDS from their own routed layout, each copy placed
# and mirrored as the DEF gives it.
export SLICE_GDS            ?= $(PROJECT_ROOT)/build/flow/sf_slice/results/asap7/sf_slice/base/6_final.gds
export ADDITIONAL_GDS        = $(SLICE_GDS)

# The clock branches are aligned once more, and setup and hold repaired, on the
# routed and extracted wires.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/post_route.tcl

# The lane nets between stacked slices, joined by abutting pins alone, get
# wires that extraction can see.
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/lane_wires.tcl
