# Sintra-TL1 build: every result is rebuilt from the committed files
.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
-include model/murphi/model.mk

help:
	@echo "make ci | bench | model | bank-place | top-place | signoff"
.PHONY: help

# CI: function checks, the bank through global placement, equivalence, early sign-off, floorplan check
ci:
	scripts/ci.sh
.PHONY: ci
