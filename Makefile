# Karaganda-L2C

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test ci-top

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

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include constraints/constraints.mk
-include eco/eco.mk
-include scripts/checks.mk
