# Receive coalescer build
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: flow
.PHONY: all

include mk/*.mk
