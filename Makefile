# Karaganda-L2C

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test

all: test

# What CI runs: the sources at both levels, the partition through global
# placement with its checks and equivalence, and the early sign-off of both
# levels
TEST_STEPS ?= signoff-sources ci-bank early-top

test:
	scripts/run_tests.sh $(TEST_STEPS)

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include constraints/constraints.mk
-include eco/eco.mk
-include scripts/checks.mk
