include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SOURCES
# The patched copy of the ECO, as its generated design description lists it. Everything else is release 1.4's.
PFC_ECO_DESIGN ?= $(PFC_ROOT)/build/eco1/design.json
export VERILOG_FILES := $(addprefix $(PFC_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PFC_ECO_DESIGN)"))["files"]))'))
