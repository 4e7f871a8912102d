# Hilversum-PFC block build
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
BUILD := build

include $(sort $(wildcard mk/*.mk))

.PHONY: help check
check:
	bash scripts/check.sh

help:
	@echo "make model       Murphi models of the tracking protocol"
	@echo "make units       unit tests"
	@echo "make synth       synthesis"
	@echo "make place       floorplan, power grid, placement, scan swap and stitch"
	@echo "make metrics     own checks: four-state run, scan shift, skew, cell mix"
	@echo "make check       what CI runs"
