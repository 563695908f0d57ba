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
	$(MAKE) --no-print-directory handoff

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
	$(MAKE) --no-print-directory handoff

# Copy one level and revision: $(call HANDOFF_COPY,cell,revision,results,views)
define HANDOFF_COPY
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp -p $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(1).gds
	cp -p $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(1).v
	cp -p $(4)/$(1).lef $(foreach corner,$(BANK_VIEW_CORNERS),$(4)/$(1)_$(corner).lib $(4)/$(1)_$(corner).spef) \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/$(2)/
endef

# The top's respin is an open item, because its change needs more than 30
# spare gates. The list names it as not built while tb/pending holds its
# row, and fails without the row.
HANDOFF_PENDING ?= tb/pending

# The views that the layout runs leave out, then the copies and the list.
# The sign-off run ends here too.
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory views-respin-bank
	$(MAKE) --no-print-directory parasitics-bank
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory parasitics-top
	rm -rf $(HANDOFF)/l2c_bank $(HANDOFF)/l2c_port $(HANDOFF)/MANIFEST.txt
	$(call HANDOFF_COPY,l2c_bank,base,$(BANK_ECO_RESULTS),$(BANK_VIEWS))
	$(call HANDOFF_COPY,l2c_bank,respin,$(BANK_RESPIN_RESULTS),$(BANK_RESPIN_VIEWS))
	$(call HANDOFF_COPY,l2c_port,base,$(TOP_ECO_RESULTS),$(TOP_VIEWS))
	python3 scripts/handoff_manifest.py $(HANDOFF) --corners $(BANK_VIEW_CORNERS) --pending $(HANDOFF_PENDING) \
	  --built l2c_bank/base $(BANK_ECO_RESULTS)/6_final.odb \
	  --built l2c_bank/respin $(BANK_RESPIN_RESULTS)/6_final.odb \
	  --built l2c_port/base $(TOP_ECO_RESULTS)/6_final.odb \
	  --not-built l2c_port/respin top_respin "the top change needs more than 30 spare gates" \
	  --note "Corners: slow is SS, typ is TT and fast is FF, in the Liberty and SPEF names." \
	  --note "SPEF: the ASAP7 platform has one RC rules file with one model, so every corner's SPEF is the same nominal extraction."
	cat $(HANDOFF)/MANIFEST.txt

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
