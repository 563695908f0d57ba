# Karaganda-L2C

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test ci-top signoff views

all: test

# What CI runs: the sources at both levels, the partition through global
# placement with its checks and equivalence, and the early sign-off of both
# levels
TEST_STEPS ?= signoff-sources ci-bank ci-top

test:
	scripts/run_tests.sh $(TEST_STEPS)

# The top in CI: synthesis against the views of the bank's global placement,
# then the early sign-off on that netlist
ci-top:
	$(MAKE) --no-print-directory synth-top TOP_BANK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory early-top EARLY_TOP=$(BUILD)/top/synth/l2c_port.v \
	  EARLY_BANK_VIEWS=$(BUILD)/top/bank_abstract

# Every level from the RTL to GDS, the sign-off command on each, the bank's
# first because the top's run reads it, then the project's own checks
signoff:
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory views-bank
	$(MAKE) --no-print-directory signoff-bank
	$(MAKE) --no-print-directory eco-rtl-bank_fill_no_merge eco-rtl-base eco-synth-bank-bank_fill_no_merge
	$(MAKE) --no-print-directory respin-bank xor-bank test-xor-bank respin-test-bank
	$(MAKE) --no-print-directory signoff-respin-bank
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks

# Hand-off views of both levels, gathered in one folder: GDS, abstract,
# timing view of each corner, netlist, parasitics and the constraints
HANDOFF ?= $(BUILD)/handoff
views:
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory views-bank
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory views-top
	mkdir -p $(HANDOFF)/l2c_bank $(HANDOFF)/l2c_port
	cp $(BANK_ECO_RESULTS)/6_final.gds $(BANK_ECO_RESULTS)/6_final.v $(BANK_ECO_RESULTS)/6_final.spef $(HANDOFF)/l2c_bank/
	cp $(BANK_VIEWS)/l2c_bank.lef $(BANK_VIEWS)/l2c_bank_*.lib constraints/l2c_bank.func.sdc constraints/l2c_bank.shift.sdc $(HANDOFF)/l2c_bank/
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.spef $(HANDOFF)/l2c_port/
	cp $(TOP_VIEWS)/l2c_port.lef $(TOP_VIEWS)/l2c_port_*.lib constraints/l2c_port.func.sdc constraints/l2c_port.shift.sdc $(HANDOFF)/l2c_port/
	ls -l $(HANDOFF)/*

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include constraints/constraints.mk
-include eco/eco.mk
-include scripts/checks.mk

# Floorplan picture of the top from its final DEF, lying down with the south
# edge at the left
FLOORPLAN_DEF   ?= $(TOP_ECO_RESULTS)/6_final.def
FLOORPLAN_CLOCK ?= clock_trunk* clock_stage* clock_root*
FLOORPLAN_PNG   ?= runs/top_floorplan.png
FLOORPLAN_KEY    = south edge at left, west column on top: partitions blue, FIFO macros orange, regions dashed green, \
  spare cells green, clock trunk and taps red, cell density grey
.PHONY: image-floorplan-top
image-floorplan-top:
	mkdir -p $(BUILD)
	python3 scripts/floorplan_image.py $(FLOORPLAN_DEF) $(BUILD)/top_floorplan.ppm \
	  --lef $(TOP_BANK_ABSTRACT)/l2c_bank.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  $(addprefix --clock ,$(FLOORPLAN_CLOCK))
	convert $(BUILD)/top_floorplan.ppm -background white -gravity south -splice 0x20 -font DejaVu-Sans \
	  -pointsize 11 -fill black -annotate +0+3 "$(FLOORPLAN_KEY)" $(FLOORPLAN_PNG)
