# Receive coalescer build
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: flow
.PHONY: all

# build folders of the two levels, named here because every mk file uses them
BUILD := build
LANE := $(BUILD)/rxc_lane
TOP := $(BUILD)/rxc_top

include mk/*.mk
