# Restharrow-HAT build
SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/attribution_slice.mk
-include flow/restharrow_hat.mk

.PHONY: help
help:
	@echo "targets: model bench synth floorplan place early check"
