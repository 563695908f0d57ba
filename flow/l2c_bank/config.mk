# Bank partition settings

export DESIGN_NAME     = l2c_bank
export DESIGN_NICKNAME = l2c_bank
export PLATFORM        = asap7

# Synthesis
export VERILOG_FILES       = $(BANK_SOURCES)
export SYNTH_NETLIST_FILES = $(BANK_NETLIST)
export SDC_FILE            = $(BANK_FLOW_SDC)
export CORNER              = WC

# Libraries, low threshold first so flops and clock buffers come from it
export ASAP7_USE_VT = LVT RVT SLVT
BANK_MACROS = fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: a 51.96 x 394.2 um column, core on the die edge, 1460 rows of
# 0.27 um. The height was derived from the routed cells and macros of run
# bank-17 (10,879.1 um2) with the feedthrough buffers added, at 54%; the
# routed bank-27 fills 53.0% of it. The width is half an M5 pitch over a
# whole number of pitches, so that a mirrored copy on the top's M5 grid
# keeps its pins on the top's tracks.
export DIE_AREA  = 0 0 51.960 394.200
export CORE_AREA = 0 0 51.960 394.200
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Macros: one column along the east edge, its foot above the crossbar
# channel, with a gap between the tag, state and line-buffer groups
export PRE_FLOORPLAN_TCL   = $(BANK_FLOW_DIR)/scripts/bank_keep_macros.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/scripts/bank_macros.tcl
export BANK_MACRO_BASE_Y   = 12.96
export BANK_MACRO_GROUP_GAP = 6.48
export BANK_MACRO_EDGE_GAP = 1.0
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Power grid and taps
export PDN_TCL    = $(BANK_FLOW_DIR)/scripts/bank_pdn.tcl
export TAPCELL_TCL = $(BANK_FLOW_DIR)/scripts/bank_tapcell.tcl

# Pins: the south and north edges are placed by the pin script on M3 and
# M5, each north pin on the track of the south pin that it faces across
# the middle channel; the io placer puts the east and west pins on M6
export IO_PLACER_H        = M6
export IO_PLACER_V        = M5
export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/scripts/bank_pins.tcl

# Clock pin height on an M6 track, clear of the M6 supply straps. Straps
# pair up every 5.4 um, here and at the top, and cover 0.37 to 1.04 um of
# each period. The near copies stand 3.84 um into a top period and the far
# ones 3.0 um, so a pin 4.632 um into a period lies at least 1.1 um from a
# strap of the partition and of the top in both copies.
export BANK_CLOCK_PIN_Y   = 204.432

# Scan: swap after the floorplan, stitch after the first placement
export POST_FLOORPLAN_TCL           = $(BANK_FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_INVERTER = INVx1_ASAP7_75t_R

# Feedthroughs: after global placement, a port buffer beside each pin and
# one repeater in each of three fixed blocks, so that no wire between two
# of them runs past 120 um at placement. The blocks stand at these fractions of the
# height, the first in the rows between the tags and the state group. Each
# path's repeater stands at its share of the way from its south pin's x to
# its north pin's x, a small share first, where the run is longest.
export POST_GLOBAL_PLACE_TCL      = $(BANK_FLOW_DIR)/scripts/bank_feedthrough.tcl
export BANK_FEEDTHROUGH_CELL      = BUFx12f_ASAP7_75t_L
export BANK_FEEDTHROUGH_PORT_CELL = BUFx8_ASAP7_75t_L
export BANK_FEEDTHROUGH_ROWS      = 0.28 0.5 0.74
export BANK_FEEDTHROUGH_SHARES    = 0.1 0.5 0.8

# Placement, with setup repair after legalization
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW_DIR)/scripts/bank_place_repair.tcl
export BANK_T3_MARGIN_SDC    = $(BANK_FLOW_DIR)/l2c_bank/t3_margin.sdc
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Reports: the miss-status loop ends at the table's registers
export REPORT_LOOP_PINS    = u_miss_table.*/D
export SKIP_REPORT_METRICS = 0

# Clock tree: spares, copies of the clock gates and SRAM clock pins before
# the tree, then the SRAM clocks, the scan chains in leaf order and timing
# repair after it with the constraints read again. SDC_FILE is gone by
# then, so the flow passes the SDC as BANK_FLOW_SDC. The SRAM setup to keep
# is in ps, before repair.
export PRE_CTS_TCL            = $(BANK_FLOW_DIR)/scripts/bank_cts_prepare.tcl
export POST_CTS_TCL           = $(BANK_FLOW_DIR)/scripts/bank_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SPARE_SHARE       = 0.04
export BANK_SPARE_PITCH       = 34
export BANK_SPARE_FLOPS       = 4
export BANK_CLOCK_GATE_FLOPS  = 12
export BANK_CLOCK_GATE_CELL   = ICGx2_ASAP7_75t_SL
export BANK_SRAM_CLOCK_LEVELS = 2
# A BUFx16f there took 0.48% of the supply at its row's end beside the tag
# SRAMs (bank-27 sign-off); a BUFx8 keeps the drop under 0.4%
export BANK_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export BANK_SRAM_SETUP_KEEP   = 40
export BANK_CLOCK_BUFFERS     = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Hold margin in ps, repaired at both corners. The routed bank kept 8 ps of
# it at sign-off (run bank-17), so it covers the step from estimated to
# extracted wires and no more.
export HOLD_SLACK_MARGIN = 20

# Routing: detailed routing starts only after a global route without overflow
export PRE_GLOBAL_ROUTE_TCL  = $(BANK_FLOW_DIR)/scripts/bank_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/scripts/bank_route_check.tcl

# Views: one session for each corner, typical included
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
