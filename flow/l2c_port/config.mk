# Top-level settings

export DESIGN_NAME     = l2c_port
export DESIGN_NICKNAME = l2c_port
export PLATFORM        = asap7

TOP_FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# Synthesis, with the bank partition as a black box
export VERILOG_FILES       = $(TOP_SOURCES)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_FLOW_SDC)
export CORNER              = WC

# Libraries, low threshold first so flops and clock buffers come from it
export ASAP7_USE_VT = LVT RVT SLVT

# Bank views: the outline LEF and the slow Liberty view, from the folder
# that the make include chooses
TOP_BANK_ABSTRACT ?= $(TOP_FLOW_DIR)/../build/bank/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(TOP_BANK_ABSTRACT)/l2c_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(TOP_BANK_ABSTRACT)/l2c_bank_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# The finished bank's layout, merged into the top's GDS
TOP_BANK_GDS ?= $(TOP_FLOW_DIR)/../build/bank/results/asap7/l2c_bank/eco/6_final.gds
export ADDITIONAL_GDS = $(TOP_BANK_GDS)

# Flops without a scan twin stay out of repair too, and so do the cells
# wider than the 1.566 um that an outer strip's rows hold between their end
# taps
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DFFASR* \
                        BUFx24_* CKINVDCx16_* CKINVDCx20_* ICGx*DC_* SDFHx4_*

# Floorplan. The partitions' size is read from their abstract. The width
# holds two outer strips, the two partition columns and the spine. A strip
# is 3.888 um, nine times the common step of the sites and the M5 tracks, so
# that the partitions stay on the top's tracks. At 3.024 um its rows had no
# room left for the clock-gate copies' enable buffers and the repair
# buffers of the array port, which then stood in the spine and drew wires
# across the partitions (runs top-32 and top-33). The height holds the
# south region, the near partitions, the middle channel, the far partitions
# and the north region. With 51.96 by 394.2 um partitions the die is
# 121.696 by 908.55 um (110,567 um2, 1:7.5).
export TOP_STRIP_WIDTH    = 3.888
export TOP_SPINE_WIDTH    = 10.0
export TOP_SOUTH_HEIGHT   = 90.18
export TOP_CHANNEL_HEIGHT = 9.99
export TOP_NORTH_HEIGHT   = 19.98
TOP_BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_BANK_ABSTRACT)/l2c_bank.lef)
ifeq ($(words $(TOP_BANK_SIZE)),2)
TOP_DIE_SIZE := $(shell echo $(TOP_BANK_SIZE) | awk '{ \
  printf "%.3f %.3f", 2 * $(TOP_STRIP_WIDTH) + 2 * $$1 + $(TOP_SPINE_WIDTH), \
    $(TOP_SOUTH_HEIGHT) + 2 * $$2 + $(TOP_CHANNEL_HEIGHT) + $(TOP_NORTH_HEIGHT) }')
export DIE_AREA  = 0 0 $(TOP_DIE_SIZE)
export CORE_AREA = 0 0 $(TOP_DIE_SIZE)
endif
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Partitions and FIFO macros. The macro placer's halo would block the 10 um
# channels and the outer strips, so it is 0, and rows stop 0.648 um short
# of a macro, where the grid beside the partitions ends.
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/scripts/top_macros.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 0.648
export MACRO_ROWS_HALO_Y   = 0.27
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/scripts/top_regions.tcl

# Pins, by data flow
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/scripts/top_pins.tcl
export IO_PLACER_H    = M4 M6
export IO_PLACER_V    = M5 M7

# Pins stand three tracks apart. A pin on M7 drops to M5 through a stub on
# the lowest M6 track, which the minimum area makes 0.068 um long, and two
# such stubs need 0.05 um of end-of-line keep-out between them. At the
# default of two tracks (0.128 um) neighbours on the south edge broke both
# rules in run top-24.
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# Scan: swap after the floorplan, then add the spare groups and stitch the
# top's flops by location after the first global placement, ahead of chain i
# of the near west partition
export POST_FLOORPLAN_TCL            = $(TOP_FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scripts/top_scan_stitch.tcl
export SCAN_CHAINS            = 8
export SCAN_INVERTER          = INVx1_ASAP7_75t_R
export TOP_SCAN_FIRST_BANK    = u_bank0
export TOP_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export TOP_SCAN_ENABLE_FANOUT = 32
# The share is of the placed cell area, which the hold buffers after the
# tree nearly double
export TOP_SPARE_SHARE        = 0.07
export TOP_SPARE_FLOPS        = 2
export TOP_SPARE_NEAR_SETS    = 3

# Power grid and taps
export PDN_TCL     = $(TOP_FLOW_DIR)/scripts/top_pdn.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/scripts/top_tapcell.tcl

# Placement. Every port is registered inside, so the flow's port buffers
# stay off, and the inputs that meet a gate get a buffer after the tree.
# Timing-driven global placement stays off, because the buffers that it
# adds land over the partitions and legalize into the spine.
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/scripts/top_region_join.tcl
export PRE_RESIZE_TCL         = $(TOP_FLOW_DIR)/scripts/top_long_wires.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW_DIR)/scripts/top_region_join.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/scripts/top_place_repair.tcl
export PLACE_DENSITY          = 0.60
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Corners: repair at both, each with the partitions' view of that corner
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(TOP_BANK_ABSTRACT)/l2c_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(TOP_BANK_ABSTRACT)/l2c_bank_fast.lib
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(TOP_BANK_ABSTRACT)/l2c_bank_typ.lib

# Clock tree: a trunk up the spine to the middle channel, and from there a
# branch of matched stages to each partition pin and to a tap in each of
# the top's regions. The tree builder works under the south and north
# taps, and the strips are clocked by hand. Each clock gate is copied for
# every group of TOP_CLOCK_GATE_FLOPS registers, and the tree is built of
# SLVT buffers. After the tree each region branch gets stages until its
# registers meet the partitions', and delay cells trim at most
# TOP_TRIM_LIMIT ps a branch. The FIFO macros hang on the register tree,
# and the port budgets are read again once the tree stands, before timing
# repair.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/scripts/top_cts_prepare.tcl
export TOP_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_SL
export TOP_TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export TOP_TRUNK_STEP         = 10
export TOP_TRUNK_PITCH        = 150
export TOP_TRIM_LIMIT         = 40
export TOP_STRIP_PITCH        = 60
export TOP_STRIP_LEAF_BUFFER  = BUFx4_ASAP7_75t_SL
export TOP_STRIP_LEAF_SINKS   = 8
export TOP_GATE_CELL          = ICGx3_ASAP7_75t_SL
export TOP_CLOCK_GATE_FLOPS   = 12
export TOP_CLOCK_GATE_SPAN    = 60
export TOP_GATE_ENABLE_COPIES = 4
export TOP_GATE_ENABLE_BUFFER = BUFx6f_ASAP7_75t_SL
export TOP_CLOCK_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/scripts/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export TOP_PORT_BUFFER        = BUFx4_ASAP7_75t_R
export TOP_LINK_BUFFER        = BUFx8_ASAP7_75t_R
export TOP_REPAIR_MOVE        = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/scripts/top_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/scripts/congestion_check.tcl
# The global route leaves about 50 tracks over at the top of the south
# region (x 46 to 72 um, y 78 to 90 um) once the partitions' reset stages
# stand in the spine, and the detailed route clears them (top-30: no
# router violation), so the route goes on past that overflow.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose -allow_congestion
export ROUTE_WITH_OVERFLOW   = 1
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/scripts/top_route_finish.tcl
export TOP_ROUTE_RETRIES    ?= 3

# Final report: resistance for the straps on M8 and M9
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/scripts/top_final_report_prepare.tcl

# The flow's repairs after global routing legalize their new cells without
# a region, which moves them out of the regions' boxes. The top's timing is
# repaired after the tree, where new cells join their regions first.
export SKIP_INCREMENTAL_REPAIR = 1
