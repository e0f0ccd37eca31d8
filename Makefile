SHELL := /bin/bash
.DEFAULT_GOAL := ci
SMOOTH_WIDTH ?= 8
PYTHON ?= python3

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/route.mk
include signoff.mk

# SIGN-OFF GROUPS RUN BY CI
.PHONY: signoff-function ci
signoff-function:
	signoff run signoff/kde_engine.toml --only lock,design,bench,goals,mutants

ci: model-test signoff-function place equivalence early check-floorplan
