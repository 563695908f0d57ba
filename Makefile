# Karaganda-L2C

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test

all: test

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include constraints/constraints.mk
