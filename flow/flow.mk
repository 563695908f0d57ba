# Layout flow of the bank partition

BANK_BUILD    ?= $(abspath $(BUILD))/bank
BANK_FLOW_DIR := $(CURDIR)/flow
BANK_RESULTS   = $(BANK_BUILD)/results/asap7/l2c_bank/base
BANK_NETLIST  ?= $(BANK_BUILD)/synth/l2c_bank.v
BANK_SOURCES   = $(CURDIR)/rtl/l2c_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) $(wildcard $(CURDIR)/rtl/bank/*.sv)

# The flow's SDC, kept with the constraints
BANK_FLOW_SDC ?= $(CURDIR)/constraints/l2c_bank.flow.sdc

PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
BANK_SYNTH_LIBS = $(foreach vt,L R SL, \
  $(PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
BANK_MACRO_LIBS = $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_LIBS)/$(m).lib)
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The memories' M4 rails, copied into a finished bank's GDS for the top's
# DRC, which sees the GDS alone: $(call BANK_MACRO_RAILS,results)
BANK_MACRO_RAILS = $(GDS_PYTHON) $(BANK_FLOW_DIR)/scripts/macro_rails.py $(1)/6_final.def $(1)/6_final.gds \
  $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_LEFS)/$(macro).lef)
BANK_SYNTH_LEFS = $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_LEFS)/$(m).lef)

# Margin of the miss-status loop, which synthesis and placement repair add
BANK_SYNTH_MARGIN ?= $(BANK_FLOW_DIR)/l2c_bank/t3_margin.sdc

# Flops without a scan twin, and cells that the platform bars
BANK_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

# The stock flow, with the gate netlist as its synthesis result. Because
# make takes that netlist as old (-o), a new one removes 1_synth.odb, which
# reruns every stage after it.
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_FLOW_DIR)/l2c_bank/config.mk \
  WORK_HOME=$(BANK_BUILD) FLOW_HOME=$(FLOW_HOME) \
  BANK_FLOW_DIR=$(BANK_FLOW_DIR) BANK_NETLIST=$(BANK_NETLIST) \
  BANK_SOURCES="$(BANK_SOURCES)" BANK_FLOW_SDC=$(BANK_FLOW_SDC) \
  NUM_CORES=$(THREADS) \
  -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc
BANK_MAKE = $(BANK_ORFS) $(LAYOUT_FLOW_VARS)

.PHONY: synth-bank floorplan-bank gpl-bank place-bank cts-bank route-bank final-bank views-bank signoff-bank image-bank image-routed-bank check-spares-bank test-check-spares-bank port-clock-bank test-port-clock-bank redo-bank-cts redo-bank-route route-estimate-bank check-floorplan-bank test-check-floorplan-bank test-stage-gate-bank equiv-bank ci-bank clean-bank redo-bank-floorplan redo-bank-place

synth-bank: $(BANK_NETLIST)

$(BANK_NETLIST): $(BANK_SOURCES) $(BANK_FLOW_SDC) $(BANK_SYNTH_MARGIN) tools/synth.tcl
	@echo "== synthesis of l2c_bank"
	mkdir -p $(BANK_BUILD)/synth $(BANK_RESULTS)
	SYNTH_TOP=l2c_bank SYNTH_SOURCES="$(BANK_SOURCES)" SYNTH_SDC=$(BANK_FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@ \
	SYNTH_STAGES=$(BANK_BUILD)/synth/stages SYNTH_REPORTS=$(BANK_BUILD)/synth/reports \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(BANK_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(BANK_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(BANK_SYNTH_DONT_USE)" SYNTH_EXTRA_SDC="$(BANK_SYNTH_MARGIN)" \
	SYNTH_LEFS="$(BANK_SYNTH_LEFS)" \
	$(SYNTH_RUN) > $(BANK_BUILD)/synth/synth.log 2>&1 || (tail -30 $(BANK_BUILD)/synth/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(BANK_BUILD)/synth/synth.log
	cp -p $@ $(BANK_RESULTS)/1_2_yosys.v
	cp -p $(BANK_FLOW_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	rm -f $(BANK_RESULTS)/1_synth.odb

# Stages: floorplan with grid, global placement (CI), detailed placement.
# The floorplan ends with its DEF, both placements with the stage report,
# its gate, a DEF and a netlist.
floorplan-bank: synth-bank
	$(BANK_MAKE) $(BANK_RESULTS)/2_floorplan.odb
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_def.tcl \
	  REPORT_STAGE=2_floorplan RUN_LOG_NAME_STEM=2_floorplan_def

gpl-bank: synth-bank
	$(BANK_MAKE) $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	  REPORT_STAGE=3_3_place_gp REPORT_SOURCE_SDC=$(BANK_FLOW_SDC) RUN_LOG_NAME_STEM=3_3_stage_report

place-bank: synth-bank
	$(BANK_MAKE) $(BANK_RESULTS)/3_place.odb
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	  REPORT_STAGE=3_place REPORT_SOURCE_SDC=$(BANK_FLOW_SDC) RUN_LOG_NAME_STEM=3_5_stage_report

# Clock tree with spares, timing repair after it, and the stage report
cts-bank: place-bank
	$(BANK_MAKE) $(LAYOUT_CTS_ARGS) $(BANK_RESULTS)/4_cts.odb
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	  REPORT_STAGE=4_cts REPORT_SOURCE_SDC=$(BANK_FLOW_SDC) RUN_LOG_NAME_STEM=4_stage_report

# Routing to a filled layout, then the finished layout with its GDS, DEF,
# netlist and reports
route-bank: cts-bank
	$(BANK_MAKE) $(BANK_RESULTS)/5_route.odb
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	  REPORT_STAGE=5_route REPORT_SOURCE_SDC=$(BANK_FLOW_SDC) RUN_LOG_NAME_STEM=5_stage_report

final-bank: route-bank
	$(BANK_MAKE) finish
	$(MAKE) --no-print-directory check-spares-bank BANK_SPARES_DEF=$(BANK_RESULTS)/6_final.def

# Timing ECO of the finished bank, in three rounds, on a copy of its database
# in the flow variant eco, whose 6_final files then stand beside the base's.
# Each round repairs what the one before it moved in routing (bank-39 ended
# its one round at -5.2 ps; the first layout of twelve array credits went
# from -23.1 ps through -20.1 ps to -2.4 ps in two, on a 315 um input path
# of repeaters). Margins
# are in ps and are repaired at both corners, and paths into the
# miss-status table from registers keep the loop's margin for the respin. The memories' M4 supply
# rails are then copied from their LEF into the GDS, because a parent's
# check sees no black box inside the partition.
.PHONY: eco-bank
BANK_ECO_RESULTS = $(BANK_BUILD)/results/asap7/l2c_bank/eco
BANK_ECO_SETUP_MARGIN ?= 20
BANK_ECO_MARGIN ?= $(BANK_FLOW_DIR)/l2c_bank/t3_margin_eco.sdc
BANK_ECO_HOLD_MARGIN ?= 3
BANK_RAIL_END_INSET ?= 1.0
# The feedthroughs' repeaters and port buffers, which repair keeps, may
# take their SLVT twins in the ECO, because their 394 um runs come within
# a few ps of the 390 ps that their budget leaves (bank-39)
BANK_ECO_FAST_CELLS ?= ft_*
BANK_ECO_MAKE = $(BANK_MAKE) FLOW_VARIANT=eco
eco-bank: $(BANK_RESULTS)/6_final.odb
	mkdir -p $(BANK_ECO_RESULTS)
	cp -p $(BANK_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/6_0_routed.odb
	cp -p $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/6_0_routed.sdc
	rm -f $(BANK_ECO_RESULTS)/6_1_fill.odb $(BANK_ECO_RESULTS)/6_final.*
	$(BANK_ECO_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_INPUT=6_0_routed ECO_SETUP_MARGIN=$(BANK_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(BANK_FLOW_SDC) ECO_MARGIN_SDC=$(BANK_ECO_MARGIN) ECO_SETTINGS_TCL=$(BANK_ECO_SETTINGS_TCL) \
	  ECO_MOVE_TCL=$(BANK_FLOW_DIR)/scripts/bank_rail_ends.tcl BANK_RAIL_END_INSET=$(BANK_RAIL_END_INSET) \
	  ECO_FAST_CELLS="$(BANK_ECO_FAST_CELLS)" ECO_ALLOW_MISSES=1
	cp -p $(BANK_ECO_RESULTS)/6_1_fill.odb $(BANK_ECO_RESULTS)/6_0_first.odb
	cp -p $(BANK_ECO_RESULTS)/6_0_routed.sdc $(BANK_ECO_RESULTS)/6_0_first.sdc
	$(BANK_ECO_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_second \
	  ECO_INPUT=6_0_first ECO_SETUP_MARGIN=$(BANK_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(BANK_FLOW_SDC) ECO_MARGIN_SDC=$(BANK_ECO_MARGIN) ECO_SETTINGS_TCL=$(BANK_ECO_SETTINGS_TCL) \
	  ECO_MOVE_TCL=$(BANK_FLOW_DIR)/scripts/bank_rail_ends.tcl BANK_RAIL_END_INSET=$(BANK_RAIL_END_INSET) \
	  ECO_FAST_CELLS="$(BANK_ECO_FAST_CELLS)" ECO_ALLOW_MISSES=1
	cp -p $(BANK_ECO_RESULTS)/6_1_fill.odb $(BANK_ECO_RESULTS)/6_0_second.odb
	cp -p $(BANK_ECO_RESULTS)/6_0_routed.sdc $(BANK_ECO_RESULTS)/6_0_second.sdc
	$(BANK_ECO_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_third \
	  ECO_INPUT=6_0_second ECO_SETUP_MARGIN=$(BANK_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(BANK_FLOW_SDC) ECO_MARGIN_SDC=$(BANK_ECO_MARGIN) ECO_SETTINGS_TCL=$(BANK_ECO_SETTINGS_TCL) \
	  ECO_MOVE_TCL=$(BANK_FLOW_DIR)/scripts/bank_rail_ends.tcl BANK_RAIL_END_INSET=$(BANK_RAIL_END_INSET) \
	  ECO_FAST_CELLS="$(BANK_ECO_FAST_CELLS)"
	cp -p $(BANK_ECO_RESULTS)/6_0_routed.sdc $(BANK_ECO_RESULTS)/6_1_fill.sdc
	cp -p $(BANK_ECO_RESULTS)/6_0_routed.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ECO_MAKE) do-6_report do-gds
	$(call BANK_MACRO_RAILS,$(BANK_ECO_RESULTS))
	$(BANK_ECO_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	  REPORT_STAGE=6_1_fill REPORT_SOURCE_SDC=$(BANK_FLOW_SDC) RUN_LOG_NAME_STEM=6_1_stage_report
	$(MAKE) --no-print-directory check-spares-bank BANK_SPARES_DEF=$(BANK_ECO_RESULTS)/6_final.def
	cat $(BANK_BUILD)/reports/asap7/l2c_bank/eco/eco_timing.rpt $(BANK_BUILD)/reports/asap7/l2c_bank/eco/6_1_fill_summary.txt

# Abstract and timing views of the bank after its ECO, each corner in a
# session of its own
BANK_VIEWS ?= $(BANK_BUILD)/abstract
BANK_VIEW_CORNERS = slow typ fast
views-bank:
	$(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_ECO_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/block_views.tcl \
	  VIEW_CORNER=$(corner) VIEW_CORNERS="$(BANK_VIEW_CORNERS)" VIEW_DIR=$(BANK_VIEWS) VIEW_CELL=l2c_bank \
	  VIEW_SDC=$(CURDIR)/constraints/l2c_bank.views.sdc RUN_LOG_NAME_STEM=7_views_$(corner) &&) true
	python3 $(BANK_FLOW_DIR)/scripts/abstract_pin_access.py $(BANK_VIEWS)/l2c_bank.lef
	ls -l $(BANK_VIEWS)/l2c_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/l2c_bank_$(corner).lib)

# Parasitics of a finished layout at each view corner, from the router's
# own extraction, beside the timing views:
# $(call BLOCK_SPEF,flow make,cell,folder)
BLOCK_SPEF = $(1) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/block_parasitics.tcl \
  SPEF_CELL=$(2) SPEF_DIR=$(3) SPEF_CORNERS="$(BANK_VIEW_CORNERS)" RUN_LOG_NAME_STEM=7_parasitics

.PHONY: parasitics-bank parasitics-top
parasitics-bank:
	$(call BLOCK_SPEF,$(BANK_ECO_MAKE),l2c_bank,$(BANK_VIEWS))
	ls -l $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/l2c_bank_$(corner).spef)

# The whole sign-off run of the finished bank. SIGNOFF_RECORD=--record
# writes each whole run's figures to runs/signoff.csv, which the record
# check of every later run compares against
SIGNOFF_RECORD ?=
signoff-bank:
	$(SIGNOFF) run signoff/l2c_bank.toml -j 8 $(SIGNOFF_RECORD)

# Spare share and reach on a layout's DEF
BANK_SPARES_DEF ?= $(BANK_ECO_RESULTS)/6_final.def
check-spares-bank:
	CHECK_DEF=$(BANK_SPARES_DEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_spares.tcl

# The check must refuse a layout whose only spare group is small and far
test-check-spares-bank:
	! $(MAKE) --no-print-directory check-spares-bank \
	  BANK_SPARES_DEF=$(CURDIR)/tests/cases/bank_spares_far.def > $(BANK_BUILD)/check_spares_far.log 2>&1
	grep "FAIL  spare share" $(BANK_BUILD)/check_spares_far.log
	grep "FAIL  .* cells farther than 30 um" $(BANK_BUILD)/check_spares_far.log

# Skew and insertion delay at the port registers, after the tree
BANK_PORT_CLOCK_DB ?= $(BANK_ECO_RESULTS)/6_final.odb
BANK_PORT_CLOCK_CORNER ?= slow
port-clock-bank:
	$(BANK_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/port_clock.tcl RUN_LOG_NAME_STEM=port_clock_$(BANK_PORT_CLOCK_CORNER) \
	  PORT_CLOCK_DB=$(BANK_PORT_CLOCK_DB) PORT_CLOCK_CORNER=$(BANK_PORT_CLOCK_CORNER) PORT_CLOCK_SDC=$(BANK_FLOW_SDC) \
	  | grep -E "^(Port|Insertion|Skew|FAIL)"; exit $${PIPESTATUS[0]}

# The check must refuse the placement, which has no tree yet
test-port-clock-bank:
	! $(MAKE) --no-print-directory port-clock-bank BANK_PORT_CLOCK_DB=$(BANK_RESULTS)/3_place.odb \
	  > $(BANK_BUILD)/port_clock_untreed.log 2>&1
	grep "FAIL  no clock tree" $(BANK_BUILD)/port_clock_untreed.log

# Picture of the routed bank, small enough to keep with the run records
image-routed-bank:
	QT_QPA_PLATFORM=offscreen $(BANK_ORFS) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=bank_routed_image \
	  IMAGE_DEF=$(BANK_ECO_RESULTS)/6_final.def IMAGE_PNG=$(BANK_BUILD)/l2c_bank_routed_full.png
	convert $(BANK_BUILD)/l2c_bank_routed_full.png -resize 35% -colors 64 runs/bank_routed.png

# Global route of the placed bank, for congestion and wire delay
route-estimate-bank:
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/route_estimate.tcl \
	  REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_place_route_estimate

# Picture of the placed bank, drawn by OpenROAD from the DEF
image-bank:
	QT_QPA_PLATFORM=offscreen $(BANK_ORFS) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=bank_image \
	  IMAGE_DEF=$(BANK_RESULTS)/3_place.def IMAGE_PNG=$(BANK_BUILD)/l2c_bank_placed_full.png
	convert $(BANK_BUILD)/l2c_bank_placed_full.png -resize 35% -colors 64 $(BANK_BUILD)/l2c_bank_placed.png

clean-bank:
	rm -rf $(BANK_BUILD)

# Restart from a stage that changed: make redo-bank-floorplan, redo-bank-place
redo-bank-floorplan:
	$(BANK_ORFS) clean_floorplan clean_place

redo-bank-place:
	$(BANK_ORFS) clean_place clean_cts clean_route clean_finish

redo-bank-cts:
	$(BANK_ORFS) clean_cts clean_route clean_finish

redo-bank-route:
	$(BANK_ORFS) clean_route clean_finish

# Floorplan and scan check of the placed bank, run by OpenROAD on the DEF
BANK_CHECK_DEF ?= $(BANK_RESULTS)/3_place.def
check-floorplan-bank:
	CHECK_DEF=$(BANK_CHECK_DEF) CHECK_CONFIG=$(BANK_FLOW_DIR)/l2c_bank/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

# The check must refuse a register file turned with its pins to the east edge
test-check-floorplan-bank:
	! $(MAKE) --no-print-directory check-floorplan-bank \
	  BANK_CHECK_DEF=$(CURDIR)/tests/cases/bank_macro_turned.def > $(BANK_BUILD)/check_turned.log 2>&1
	grep "FAIL  u_sector_dirty.u_macro is MY" $(BANK_BUILD)/check_turned.log

.PHONY: check-ft-pins-bank test-check-ft-pins-bank

# Feedthrough pin pairs of the placed bank: each north pin at the x and on
# the layer of the south pin that it faces in the copy above
BANK_FT_PINS_DEF ?= $(BANK_RESULTS)/3_place.def
check-ft-pins-bank:
	CHECK_DEF=$(BANK_FT_PINS_DEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_feedthrough_pins.tcl

# The check must refuse a north pin off its partner's track and a pair on
# two layers
test-check-ft-pins-bank:
	mkdir -p $(BANK_BUILD)
	! $(MAKE) --no-print-directory check-ft-pins-bank \
	  BANK_FT_PINS_DEF=$(CURDIR)/tests/cases/bank_ft_pins_shifted.def > $(BANK_BUILD)/check_ft_pins_shifted.log 2>&1
	grep -F "FAIL  xbar_line[0] / ft_north_out[1]: x 0.585 against 0.657 um" $(BANK_BUILD)/check_ft_pins_shifted.log
	grep -F "FAIL  ft_north_in[0] / next_miss_valid: M5 against M3" $(BANK_BUILD)/check_ft_pins_shifted.log

.PHONY: ft-report-bank

# Feedthrough figures of a placed stage: longest run between two stops,
# worst slew on a feedthrough pin and delay from pin to pin at the slow
# corner, on placement wires or, with BANK_FT_ROUTE=1, on a global route
BANK_FT_STAGE ?= 3_place
BANK_FT_ROUTE ?= 0
ft-report-bank:
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/bank_feedthrough_report.tcl \
	  REPORT_STAGE=$(BANK_FT_STAGE) REPORT_GLOBAL_ROUTE=$(BANK_FT_ROUTE) \
	  RUN_LOG_NAME_STEM=$(BANK_FT_STAGE)_feedthrough_$(BANK_FT_ROUTE) \
	  | grep -E "^Feedthrough|^worst slack|FLW-08"; exit $${PIPESTATUS[0]}

# Equivalence of the last placed netlist with the RTL, scan outputs taken off
# and scan_en held at 0
BANK_EQ_STAGE ?= 3_3_place_gp
equiv-bank:
	$(call EQUIV_NETLIST,l2c_bank,$(BANK_RESULTS)/$(BANK_EQ_STAGE).v,$(BANK_BUILD)/equivalence,$(BANK_BUILD)/synth/stages,scan_out,scan_en=0,$(BANK_SYNTH_LIBS) $(BANK_MACRO_LIBS),$(BANK_SOURCES))

# The stage gate must refuse an SDC with a name that matches nothing and a
# port left without its budget
test-stage-gate-bank:
	! $(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	  REPORT_STAGE=3_3_place_gp REPORT_SOURCE_SDC=$(CURDIR)/tests/cases/bank_gate_faults.sdc \
	  RUN_LOG_NAME_STEM=gate_faults > $(BANK_BUILD)/gate_faults.log 2>&1
	grep "Problem: SDC: .*xbar_missing" $(BANK_BUILD)/gate_faults.log
	grep "Problem: constraints: .*unconstrained endpoint" $(BANK_BUILD)/gate_faults.log

# What CI runs for the bank: placement through global placement with its
# gate, the floorplan check on that DEF, both checks on their fault cases,
# the equivalence of that netlist, and the early sign-off (constraints.mk)
ci-bank: gpl-bank
	$(MAKE) --no-print-directory check-floorplan-bank BANK_CHECK_DEF=$(BANK_RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory test-check-floorplan-bank
	$(MAKE) --no-print-directory test-stage-gate-bank
	$(MAKE) --no-print-directory equiv-bank BANK_EQ_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory early-bank

# ---------------------------------------------------------------------------
# Top level

TOP_BUILD    ?= $(abspath $(BUILD))/top
TOP_FLOW_DIR := $(CURDIR)/flow
TOP_RESULTS   = $(TOP_BUILD)/results/asap7/l2c_port/base
TOP_NETLIST  ?= $(TOP_BUILD)/synth/l2c_port.v
TOP_FLOW_SDC ?= $(CURDIR)/constraints/l2c_port.flow.sdc
# The top's runs take the same thread count as the bank's, since a run
# repeats exactly only at the thread count that made it (top-41: 8)
TOP_THREADS  ?= $(THREADS)

# The bank partition stands in synthesis as the cell of its timing view, so
# only the text of its top module is read
TOP_SOURCES = $(CURDIR)/rtl/l2c_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) \
  $(CURDIR)/rtl/bank/l2c_bank.sv $(wildcard $(CURDIR)/rtl/port/*.sv)

# The bank's views. The placed top is timed with ideal clocks, so it reads
# views written from the bank's placement, which has ideal clocks too. The
# finished bank's views ($(BANK_VIEWS)) carry its clock tree and serve once
# the top has its own.
TOP_EARLY_VIEWS = $(TOP_BUILD)/bank_abstract
TOP_BANK_ABSTRACT ?= $(TOP_EARLY_VIEWS)
TOP_BANK_STAGE ?= 3_place
TOP_MACRO_LIBS = $(PLATFORM_LIBS)/fakeregfile_64x64.lib $(TOP_BANK_ABSTRACT)/l2c_bank_slow.lib

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/l2c_port/config.mk \
  WORK_HOME=$(TOP_BUILD) FLOW_HOME=$(FLOW_HOME) \
  TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SOURCES="$(TOP_SOURCES)" TOP_FLOW_SDC=$(TOP_FLOW_SDC) \
  TOP_BANK_ABSTRACT=$(TOP_BANK_ABSTRACT) NUM_CORES=$(TOP_THREADS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_MAKE = $(TOP_ORFS) $(TOP_LAYOUT_FLOW_VARS)

.PHONY: views-top-early synth-top place-top cts-top grt-top route-top final-top views-top signoff-top port-clock-top clock-branches-top test-clock-branches-top ir-top image-top image-routed-top clean-top redo-top-cts redo-top-route

# Bank views from its placement, one corner a session
views-top-early: $(TOP_EARLY_VIEWS)/l2c_bank_slow.lib

$(TOP_EARLY_VIEWS)/l2c_bank_slow.lib: $(BANK_RESULTS)/$(TOP_BANK_STAGE).odb
	$(foreach corner,slow typ fast,$(BANK_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_bank_views.tcl \
	  VIEW_CORNER=$(corner) VIEW_DB=$< VIEW_DIR=$(TOP_EARLY_VIEWS) \
	  VIEW_SDC=$(CURDIR)/constraints/l2c_bank.views.sdc RUN_LOG_NAME_STEM=top_views_$(corner) &&) true
	python3 $(TOP_FLOW_DIR)/scripts/abstract_pin_access.py $(TOP_EARLY_VIEWS)/l2c_bank.lef

synth-top: $(TOP_RESULTS)/1_2_yosys.v

# The flow takes the netlist as its synthesis result. A new one removes
# 1_synth.odb, which reruns every stage after it.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_FLOW_SDC)
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_NETLIST) $@
	cp -p $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb

$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_FLOW_SDC) $(TOP_BANK_ABSTRACT)/l2c_bank_slow.lib tools/synth.tcl
	@echo "== synthesis of l2c_port"
	mkdir -p $(TOP_BUILD)/synth $(TOP_RESULTS)
	SYNTH_TOP=l2c_port SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@ \
	SYNTH_STAGES=$(TOP_BUILD)/synth/stages SYNTH_REPORTS=$(TOP_BUILD)/synth/reports \
	SYNTH_THREADS=$(TOP_THREADS) SYNTH_LIBS="$(BANK_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(BANK_SYNTH_DONT_USE)" \
	$(SYNTH_RUN) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(TOP_BUILD)/synth/synth.log

# Placement with setup repair, then the stage report and its DEF
place-top: synth-top
	$(TOP_MAKE) $(TOP_RESULTS)/3_place.odb
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_report.tcl \
	  TOP_STAGE=3_place RUN_LOG_NAME_STEM=3_top_report

# From the clock tree on, the top reads the finished bank's views, whose
# clock pins carry the latency of the bank's own tree
TOP_FINISH_MAKE = $(TOP_ORFS) TOP_BANK_ABSTRACT=$(BANK_VIEWS) TOP_BANK_GDS=$(BANK_ECO_RESULTS)/6_final.gds $(TOP_LAYOUT_FLOW_VARS)

# Clock tree with timing repair after it, and the stage report
cts-top: place-top
	$(TOP_FINISH_MAKE) $(TOP_LAYOUT_CTS_ARGS) $(TOP_RESULTS)/4_cts.odb
	$(TOP_FINISH_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_report.tcl \
	  TOP_STAGE=4_cts RUN_LOG_NAME_STEM=4_top_report

# Global route alone, with its congestion check and the stage report, to
# judge a layout before any detailed route
grt-top: cts-top
	$(TOP_FINISH_MAKE) $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FINISH_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_report.tcl \
	  TOP_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_top_report

# Routing, then the finished layout with its GDS, DEF, netlist and reports
route-top: cts-top
	$(TOP_FINISH_MAKE) $(TOP_RESULTS)/5_route.odb
	$(TOP_FINISH_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_report.tcl \
	  TOP_STAGE=5_route RUN_LOG_NAME_STEM=5_top_report

final-top: route-top
	$(TOP_FINISH_MAKE) finish

# Timing ECO of the finished top, in three rounds, on a copy of its
# database in the flow variant eco. Setup and hold are repaired at both corners, and
# new cells join the region they stand in. The second round repairs what
# the first one's routing moved (top-41 ended one round at -0.68 ps of hold
# at FF on eight array outputs). Misses that remain are reported for
# sign-off to judge.
.PHONY: eco-top
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/l2c_port/eco
TOP_ECO_SETUP_MARGIN ?= 10
# Hold is repaired to 8 ps: with 3 ps the ECO read +3.0 ps at FF and
# sign-off -0.04 ps at an AHB-Lite input (top-41 ECO of e46813d)
TOP_ECO_HOLD_MARGIN ?= 8
# Every cell on a path short of the margin may take its SLVT twin, the
# launching register too: sizing alone left the far banks' ack credits at
# -18.5 ps behind an SDFHx1 of 102 ps clock to output (top-39)
TOP_ECO_FAST_CELLS ?= *
# A third round takes the setup margin to 25 ps, because flat timing read
# the far banks' ack credits 16 ps worse than the partitions' views do
# (-5.4 ps against +11.3 ps on top-41), and puts a repeater on each long net
# whose far loads still see 300 ps of slew (0.43 ns at a crossing repeater
# and 0.37 ns at a trunk buffer on top-41)
TOP_ECO_LAST_SETUP_MARGIN ?= 25
TOP_ECO_SLEW_LIMIT ?= 300
TOP_ECO_SLEW_BUFFER ?= BUFx12f_ASAP7_75t_SL
# The far partitions' clock pins are driven by small RVT buffers, which
# clock them later: their ack credits come through the near partitions'
# feedthroughs and missed by 1.0 ps with every cell on the path SLVT, while
# every path out of them kept 32 ps or more (top-39). On the base that keeps
# the atomic join terms, a BUFx12f left bank 1's credit at -4.0 ps and a
# BUFx3 gives +6.0 ps in, +15.1 ps out and +8.9 ps of hold in (top-45).
# The strip leaves that drive spare groups spread along a strip read up to
# 60.6 ps of clock slew at TT on top-41, against 60 ps, and those over
# 56 ps get a BUFx6f; the crossbar gate copy at 59.5 ps gets an ICGx4.
# Strips are numbered anew in each layout, so a name here holds for the
# layout of the repaired RTL (top-50) only, and a name that a layout lacks
# is warned of and passed by. There, coalescer slot 3's gate copy 8 read
# 61.0 ps at TT in sign-off (86.8 ps at SS in the flow's timer) and takes
# an ICGx4; strip 37's leaf 2 (82.6 ps at SS; 60.8 ps at TT in the respin
# top) and strip 55's leaf 2 (80.4 ps at SS) take a BUFx6f.
# The respin's atomic masks and read-back load base nets whose drivers the
# base sized for their own loads: in the respin of top-50 the flow's timer
# read -17.2 ps from coalescer slot 3's op[0] through a mask to ingress 3's
# head-gate enable (the mask's taps remap6168, a NAND2xp33 at 68 ps, _30804_
# and _30801_ drive it), and -6.6 ps from ahb_haddr[4] to hrdata[0] past the
# read-back's decode tap _42373_. The base gives those drivers the drive
# that the respin's loads need: the enable then read +22.0 ps, and hrdata[0]
# -3.5 ps from ahb_haddr[7] past the other decode tap, remap11955, whose
# next gate, an AND3x2 of low threshold at 57.7 ps, takes its SLVT twin.
TOP_ECO_MASTERS ?= clock_pin_u_bank1:BUFx3_ASAP7_75t_R clock_pin_u_bank3:BUFx3_ASAP7_75t_R \
                   clock_strip_0_leaf_0:BUFx6f_ASAP7_75t_SL clock_strip_0_leaf_2:BUFx6f_ASAP7_75t_SL \
                   clock_strip_37_leaf_2:BUFx6f_ASAP7_75t_SL clock_strip_55_leaf_2:BUFx6f_ASAP7_75t_SL \
                   u_crossbar.g_lane[3].u_lane_gate.u_icg_copy_2:ICGx4_ASAP7_75t_SL \
                   u_coalescer.g_slot[3].u_slot_gate.u_icg_copy_8:ICGx4_ASAP7_75t_SL \
                   remap6168:NAND2x1_ASAP7_75t_SL _30804_:INVx2_ASAP7_75t_SL _30801_:OR2x4_ASAP7_75t_SL \
                   _42373_:NOR2x2_ASAP7_75t_SL _42387_:AND3x2_ASAP7_75t_SL
# Rounds of routing again where the router left violations: the layout of
# the repaired RTL (top-48) left shorts over two partitions, where repair
# had put the repeaters of two bank reset nets in the outer strips
TOP_ECO_ROUTE_RETRIES ?= 3
TOP_ECO_MAKE = $(TOP_FINISH_MAKE) FLOW_VARIANT=eco
eco-top: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_ECO_RESULTS)
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_routed.odb
	cp -p $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_routed.sdc
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.*
	$(foreach round,first second,$(TOP_ECO_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_$(round) ECO_INPUT=$(if $(filter first,$(round)),6_0_routed,6_0_first) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(TOP_FLOW_SDC) ECO_SETTINGS_TCL=$(TOP_ECO_SETTINGS_TCL) \
	  ECO_PLACE_TCL=$(TOP_FLOW_DIR)/scripts/top_region_join.tcl ECO_FAST_CELLS="$(TOP_ECO_FAST_CELLS)" ECO_FAST_ROUNDS=10 ECO_RESIZE_AFTER_SWAP=1 \
	  ECO_MASTERS="$(TOP_ECO_MASTERS)" ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) ECO_ALLOW_MISSES=1 && \
	  cp -p $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_first.odb && \
	  cp -p $(TOP_ECO_RESULTS)/6_0_routed.sdc $(TOP_ECO_RESULTS)/6_0_first.sdc &&) true
	$(TOP_ECO_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_third \
	  ECO_INPUT=6_0_first ECO_SETUP_MARGIN=$(TOP_ECO_LAST_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(TOP_FLOW_SDC) ECO_SETTINGS_TCL=$(TOP_ECO_SETTINGS_TCL) \
	  ECO_PLACE_TCL=$(TOP_FLOW_DIR)/scripts/top_region_join.tcl ECO_FAST_CELLS="$(TOP_ECO_FAST_CELLS)" ECO_FAST_ROUNDS=10 ECO_RESIZE_AFTER_SWAP=1 \
	  ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) \
	  ECO_ALLOW_MISSES=1
	cp -p $(TOP_ECO_RESULTS)/6_0_routed.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp -p $(TOP_ECO_RESULTS)/6_0_routed.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_MAKE) do-6_report do-gds
	cat $(TOP_BUILD)/reports/asap7/l2c_port/eco/eco_timing.rpt

# The top's own abstract and timing views for chip integration, each
# corner in a session of its own
TOP_VIEWS ?= $(TOP_BUILD)/views
views-top:
	$(foreach corner,$(BANK_VIEW_CORNERS),$(TOP_ECO_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/block_views.tcl \
	  VIEW_CORNER=$(corner) VIEW_CORNERS="$(BANK_VIEW_CORNERS)" VIEW_DIR=$(TOP_VIEWS) VIEW_CELL=l2c_port \
	  VIEW_SDC=$(CURDIR)/constraints/l2c_port.views.sdc RUN_LOG_NAME_STEM=7_views_$(corner) &&) true
	ls -l $(TOP_VIEWS)/l2c_port.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(TOP_VIEWS)/l2c_port_$(corner).lib)

parasitics-top:
	$(call BLOCK_SPEF,$(TOP_ECO_MAKE),l2c_port,$(TOP_VIEWS))
	ls -l $(foreach corner,$(BANK_VIEW_CORNERS),$(TOP_VIEWS)/l2c_port_$(corner).spef)

# The whole sign-off run of the partition's respin, against its base
.PHONY: signoff-respin-bank
signoff-respin-bank:
	$(SIGNOFF) run signoff/l2c_bank_respin.toml -j 4 $(SIGNOFF_RECORD)

# The whole sign-off run of the finished top, after the bank's
signoff-top:
	$(SIGNOFF) run signoff/l2c_port.toml -j 4 $(SIGNOFF_RECORD)

# The whole sign-off run of the top's respin over the respin partitions
.PHONY: signoff-respin-top
signoff-respin-top:
	$(SIGNOFF) run signoff/l2c_port_respin.toml -j 4 $(SIGNOFF_RECORD)

# Skew and insertion delay at the top's port registers, after the tree
TOP_PORT_CLOCK_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_PORT_CLOCK_CORNER ?= slow
port-clock-top:
	$(TOP_FINISH_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/port_clock.tcl RUN_LOG_NAME_STEM=port_clock_$(TOP_PORT_CLOCK_CORNER) \
	  PORT_CLOCK_DB=$(TOP_PORT_CLOCK_DB) PORT_CLOCK_CORNER=$(TOP_PORT_CLOCK_CORNER) PORT_CLOCK_SDC=$(TOP_FLOW_SDC) \
	  | grep -E "^(Port|Insertion|Skew|FAIL)"; exit $${PIPESTATUS[0]}

# Clock arrival of each branch against the partitions' registers, one
# corner a run
TOP_CLOCK_DB ?= $(TOP_RESULTS)/4_cts.odb
TOP_CLOCK_CORNER ?= slow
clock-branches-top:
	$(TOP_FINISH_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=clock_branches_$(TOP_CLOCK_CORNER) \
	  CLOCK_REPORT_DB=$(TOP_CLOCK_DB) CLOCK_REPORT_CORNER=$(TOP_CLOCK_CORNER) \
	  | grep -E "^(Partition|Aim|Branch|FAIL)"; exit $${PIPESTATUS[0]}

# The report must refuse the placement, which has no tree yet
test-clock-branches-top:
	! $(MAKE) --no-print-directory clock-branches-top TOP_CLOCK_DB=$(TOP_RESULTS)/3_place.odb \
	  > $(TOP_BUILD)/clock_branches_untreed.log 2>&1
	grep "FAIL  no clock tree taps" $(TOP_BUILD)/clock_branches_untreed.log

# Restart from a stage that changed
redo-top-cts:
	$(TOP_ORFS) clean_cts clean_route clean_finish

redo-top-route:
	$(TOP_ORFS) clean_route clean_finish

# Picture of the routed top
image-routed-top:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_image.tcl RUN_LOG_NAME_STEM=top_routed_image \
	  IMAGE_DEF=$(TOP_ECO_RESULTS)/6_final.def IMAGE_PNG=$(TOP_BUILD)/l2c_port_routed.png \
	  IMAGE_RESOLUTION=0.5
	convert $(TOP_BUILD)/l2c_port_routed.png -colors 64 runs/top_routed.png

# Static IR drop of the placed top, each rail fed at its bumps
ir-top:
	$(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/ir_top.tcl RUN_LOG_NAME_STEM=ir_top \
	  IR_DB=$(TOP_RESULTS)/3_place.odb IR_SDC=$(TOP_RESULTS)/2_floorplan.sdc IR_OUT=$(TOP_BUILD)/ir

# Picture of the placed top, drawn by OpenROAD from the DEF
image-top:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/top_image.tcl RUN_LOG_NAME_STEM=top_image \
	  IMAGE_DEF=$(TOP_RESULTS)/3_place.def IMAGE_PNG=$(TOP_BUILD)/l2c_port_placed.png \
	  IMAGE_RESOLUTION=0.5

clean-top:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_BUILD)/synth
