# Igloo-TBM build entry points; each area's rules are in mk/

SHELL := /bin/bash
NUM_CORES ?= 4
BUILD := build

.PHONY: all help
all: help

help:
	@echo "make lock bench model synth place signoff"

include $(sort $(wildcard mk/*.mk))
