BUILD ?= build
PYTHON ?= python3
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: all
all: cases sim

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include signoff/signoff.mk
