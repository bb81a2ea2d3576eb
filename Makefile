# SM register file: build, test and sign-off
SHELL := /bin/bash
BUILD ?= build
REVISION ?= base

.PHONY: all help
all: help

help:
	@echo "targets: bench synth place route signoff model formal ci"

-include tools/tools.mk
-include tools/routed.mk
-include tb/bench.mk
-include flow/flow.mk
-include protocol/model.mk
-include formal/formal.mk
-include signoff.mk
-include handoff.mk
-include ci.mk
