# ============================================================================
# Makefile : darkhan-mbx build, simulation, flow and sign-off
# ============================================================================
# Tool names and tool-specific rules live in tools/tools.mk; each area adds its
# own targets in mk/*.mk.

SHELL   := /bin/bash
ROOT    := $(CURDIR)
BUILD   ?= build
THREADS ?= 4

.PHONY: all ci clean

all: ci

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
