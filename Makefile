# Adularia-DQ build entry point. Each area keeps its targets in mk/.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
THREADS ?= 8

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@grep -h -E '^[a-zA-Z0-9_.-]+:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort
