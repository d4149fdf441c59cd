# Sector agent slice: every result is rebuilt from these rules.
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

.PHONY: all
all: place

# TOOL BINDINGS
-include tools/tools.mk

# LAYOUT STAGES
-include flow/flow.mk

# TESTBENCH
-include tb/tb.mk

# PROTOCOL MODELS
-include model/model.mk

# CHECKS
-include .ci/ci.mk
