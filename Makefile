# Vervain-ITM build
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "targets: test model synth place signoff clean"

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
