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

# FLOORPLAN CHECK
# The bank is checked after global placement; the top only where its placed DEF exists.
FLOORPLAN_CHECK := openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: bank-place bank-abstract
	FLOORPLAN_LEVEL=bank $(FLOORPLAN_CHECK)
	if [ -f build/tl1_top/place/3_place.def ]; then FLOORPLAN_LEVEL=top $(FLOORPLAN_CHECK); fi
	$(MAKE) --no-print-directory check-floorplan-cases

# Each bad case must fail the check
check-floorplan-cases:
	! FLOORPLAN_LEVEL=bank FLOORPLAN_DEF=tests/cases/floorplan_bank_bad.def \
	  FLOORPLAN_CONFIG=tests/cases/floorplan_bank_bad.mk $(FLOORPLAN_CHECK)
	! FLOORPLAN_LEVEL=top FLOORPLAN_DEF=tests/cases/floorplan_top_bad.def \
	  FLOORPLAN_BANK_LEF=tests/cases/floorplan_bank_outline.lef $(FLOORPLAN_CHECK)
.PHONY: check-floorplan check-floorplan-cases

# LAYOUT PICTURE
# doc/layout_top_placed.png is generated here from the placed top's picture
doc/layout_top_placed.png: build/tl1_top/place/top.png
	convert $< -resize 480x480 -colors 64 $@

picture: doc/layout_top_placed.png
.PHONY: picture
