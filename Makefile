# Sintra-TL1 build: every result is rebuilt from the committed files
.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include tools/sim.mk

# The own checks read the platform from the flow's folder.
export FLOW_HOME
-include model/murphi/model.mk

help:
	@echo "make ci | bench | model | bank-place | top-place | signoff"
.PHONY: help

# SIGN-OFF
# Both levels to GDS, the full sign-off of each, the own checks and the hand-off views; outside CI
signoff:
	scripts/signoff.sh
.PHONY: signoff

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
# doc/layout_top.png is generated here from the routed top's DEF: macros, cells and signal wires
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  build/tl1_bank/views/tl1_bank.lef views/tl1_sensor.lef

build/tl1_top/final/top.png: build/tl1_top/final/tl1_top.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_LEFS='$(PICTURE_LEFS)' TOP_IMAGE=$@ \
	  openroad -no_splash -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

doc/layout_top.png: build/tl1_top/final/top.png
	convert $< -resize 480x480 -colors 64 $@

picture: doc/layout_top.png
.PHONY: picture

# OWN TARGET CHECKS
include scripts/targets.mk

# FLAT TIMING
# Both levels' final netlists with each copy's parasitics, from the full sign-off runs of each level
FLAT_TOP_DIR ?= build/signoff/tl1_top
FLAT_BANK_DIR ?= build/signoff/tl1_bank
FLAT_TIMING = FLAT_TOP_DIR=$(CURDIR)/$(FLAT_TOP_DIR) FLAT_BANK_DIR=$(CURDIR)/$(FLAT_BANK_DIR) \
  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

flat-timing:
	mkdir -p build/flat
	status=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CURDIR)/build/flat/$$mode.$$corner.rpt \
	    $(FLAT_TIMING) > build/flat/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|result|clock|tns) ' build/flat/$$mode.$$corner.log || status=1; \
	done; \
	exit $$status

# A setup uncertainty that no path meets must fail
flat-timing-cases:
	mkdir -p build/flat
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORT=$(CURDIR)/build/flat/case_tight.rpt \
	  FLAT_SDC=$(CURDIR)/tests/cases/flat_timing_tight.sdc $(FLAT_TIMING) > build/flat/case_tight.log 2>&1
	grep -E '^FAIL all max: -[0-9]' build/flat/case_tight.log
.PHONY: flat-timing flat-timing-cases
