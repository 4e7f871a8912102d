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
	@echo "make cts         clock gate clones, clock trees, SRAM taps, timing repair"
	@echo "make route       global and detailed routing, fill"
	@echo "make eco         setup repair on the routed block by SLVT swaps, hold checked in each mode"
	@echo "make eco_hold    hold repair on the routed block by delay cells, routed again, in rounds while hold misses"
	@echo "make eco_late    setup repair by SLVT swaps once more, on the hold ECO's result, hold checked in each mode"
	@echo "make gds         final report and GDS"
	@echo "make signoff     the block to GDS, then the sign-off command and the own checks"
	@echo "make handoff     views by mode and corner in build/handoff, from the final database"
	@echo "make check-handoff  the hand-off views against the database they came from"
	@echo "make pictures RUN=name  the final database by unit and its clock trees"
	@echo "make metrics     own checks: four-state run, scan shift, skew, cell mix"
	@echo "make check       what CI runs"
