# Constraint checks

SIGNOFF ?= signoff
CONSTRAINTS_BUILD = $(BUILD)/constraints

# Early checks read the latest placed DEF where the flow has written one, else the synthesized netlist
EARLY_BANK ?= $(firstword $(wildcard $(addprefix $(BUILD)/bank/results/asap7/l2c_bank/base/,3_place.def 3_3_place_gp.def)) \
  $(BUILD)/bank/synth/l2c_bank.v)
EARLY_TOP ?= $(firstword $(wildcard $(addprefix $(BUILD)/top/results/asap7/l2c_port/base/,3_place.def 3_3_place_gp.def)) \
  $(BUILD)/top/synth/l2c_port.v)

# The top reads the bank's timing views from here once they exist, and treats the bank as a black box before
EARLY_BANK_VIEWS ?= $(BUILD)/bank/abstract

.PHONY: early early-bank early-top signoff-sources sources-bank sources-top bump-sources

early: early-bank early-top

early-bank:
	@echo "== early sign-off of l2c_bank on $(EARLY_BANK)"
	$(SIGNOFF) run signoff/l2c_bank.toml --early $(EARLY_BANK) --out $(CONSTRAINTS_BUILD)/early-bank

early-top:
	@echo "== early sign-off of l2c_port on $(EARLY_TOP)"
	$(SIGNOFF) run signoff/l2c_port.toml --early $(EARLY_TOP) -D bank_views=$(EARLY_BANK_VIEWS) \
	  --out $(CONSTRAINTS_BUILD)/early-top

# Lock, design description, bench and mutants at both levels, side by side
SOURCES_CHECKS ?= lock,design,bench,coverage,mutants
SOURCES_CORES ?= 6

signoff-sources:
	$(MAKE) --no-print-directory -j2 sources-bank sources-top

sources-bank:
	@echo "== l2c_bank: $(SOURCES_CHECKS)"
	$(SIGNOFF) run signoff/l2c_bank.toml --only $(SOURCES_CHECKS) -j $(SOURCES_CORES) --out $(CONSTRAINTS_BUILD)/sources-bank

sources-top:
	@echo "== l2c_port: $(SOURCES_CHECKS)"
	$(SIGNOFF) run signoff/l2c_port.toml --only $(SOURCES_CHECKS) -j $(SOURCES_CORES) --out $(CONSTRAINTS_BUILD)/sources-top

# Bump feed points of the top, from its DEF, for the [power] table of signoff/l2c_port.toml
BUMP_DEF ?= $(firstword $(wildcard $(BUILD)/top/results/asap7/l2c_port/base/6_final.def $(BUILD)/top/results/asap7/l2c_port/base/3_place.def))

bump-sources:
	@echo "== bump feed points from $(BUMP_DEF)"
	mkdir -p $(CONSTRAINTS_BUILD)
	tclsh constraints/bump_sources.tcl $(BUMP_DEF) > $(CONSTRAINTS_BUILD)/bump_sources.toml
	@echo "== written to $(CONSTRAINTS_BUILD)/bump_sources.toml"
