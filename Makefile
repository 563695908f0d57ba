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

# Every level and revision from the RTL to GDS with its respin checks, the
# hand-off views of all four, then the sign-off command on each, partitions
# first because the tops' runs read them, and the project's own checks. The
# views come before the sign-off runs, so that their list names the commit
# before --record writes the run table. The XORs, the views and the
# partitions' runs go side by side, then the two tops' runs.
signoff:
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory views-bank
	$(MAKE) --no-print-directory eco-rtl-bank_fill_no_merge eco-rtl-base eco-synth-bank-bank_fill_no_merge
	$(MAKE) --no-print-directory respin-bank respin-test-bank
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory eco-rtl-port_atomic_alone eco-views eco-synth-port-port_atomic_alone
	$(MAKE) --no-print-directory respin-top respin-test-top
	$(MAKE) --no-print-directory eco-rtl-respin
	$(MAKE) --no-print-directory -j 3 signoff-xor-bank signoff-xor-top signoff-partitions
	$(MAKE) --no-print-directory -j 2 signoff-top signoff-respin-top
	$(MAKE) --no-print-directory own-checks

.PHONY: signoff-xor-bank signoff-xor-top signoff-partitions
signoff-xor-bank:
	$(MAKE) --no-print-directory xor-bank test-xor-bank

signoff-xor-top:
	$(MAKE) --no-print-directory xor-top test-xor-top

signoff-partitions:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j 2 signoff-bank signoff-respin-bank

# Hand-off views of each level and revision under $(HANDOFF): the layouts
# first, then the views, their copies and the file list
HANDOFF ?= $(BUILD)/handoff
views:
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory views-bank
	$(MAKE) --no-print-directory respin-bank
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory respin-top
	$(MAKE) --no-print-directory handoff

# Copy one level and revision: $(call HANDOFF_COPY,cell,revision,results,views)
define HANDOFF_COPY
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp -p $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(1).gds
	cp -p $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(1).v
	cp -p $(4)/$(1).lef $(foreach corner,$(BANK_VIEW_CORNERS),$(4)/$(1)_$(corner).lib $(4)/$(1)_$(corner).spef) \
	  $(4)/sdc/$(1).*.sdc $(HANDOFF)/$(1)/$(2)/
endef

# The views that the layout runs leave out, the mode constraints with their
# reference pins resolved, then the copies, the file list and the check that
# every hand-off SDC reads without the sign-off procedures
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory views-respin-bank
	$(MAKE) --no-print-directory parasitics-bank
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory parasitics-top
	$(MAKE) --no-print-directory views-respin-top
	$(MAKE) --no-print-directory sdc-views-bank sdc-views-respin-bank sdc-views-top sdc-views-respin-top
	rm -rf $(HANDOFF)/l2c_bank $(HANDOFF)/l2c_port $(HANDOFF)/MANIFEST.txt
	$(call HANDOFF_COPY,l2c_bank,base,$(BANK_ECO_RESULTS),$(BANK_VIEWS))
	$(call HANDOFF_COPY,l2c_bank,respin,$(BANK_RESPIN_RESULTS),$(BANK_RESPIN_VIEWS))
	$(call HANDOFF_COPY,l2c_port,base,$(TOP_ECO_RESULTS),$(TOP_VIEWS))
	$(call HANDOFF_COPY,l2c_port,respin,$(TOP_RESPIN_RESULTS),$(TOP_RESPIN_VIEWS))
	python3 scripts/handoff_manifest.py $(HANDOFF) --corners $(BANK_VIEW_CORNERS) --modes $(HANDOFF_SDC_MODES) \
	  --built l2c_bank/base $(BANK_ECO_RESULTS)/6_final.odb \
	  --built l2c_bank/respin $(BANK_RESPIN_RESULTS)/6_final.odb \
	  --built l2c_port/base $(TOP_ECO_RESULTS)/6_final.odb \
	  --built l2c_port/respin $(TOP_RESPIN_RESULTS)/6_final.odb \
	  --note "Corners: slow is SS, typ is TT and fast is FF, in the Liberty, SPEF and SDC names." \
	  --note "SPEF: the ASAP7 platform has one RC rules file with one model, so every corner's SPEF is the same nominal extraction." \
	  --note "SDC: each mode's port budgets count from one register clock pin, resolved on the layout; where the corners chose different pins, each corner has a file of its own."
	$(MAKE) --no-print-directory check-handoff-sdc
	cat $(HANDOFF)/MANIFEST.txt

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include constraints/constraints.mk
-include eco/eco.mk
-include scripts/checks.mk
-include flow/handoff_sdc.mk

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
