# Hilversum-PFC block build
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
BUILD := build

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make model       Murphi models of the tracking protocol"
	@echo "make units       unit tests"
	@echo "make bench       signoff lock, design and bench checks"
	@echo "make synth       synthesis"
	@echo "make place       floorplan, power grid and global placement"
	@echo "make check       what CI runs"
