# Sintra-TL1 build: every result is rebuilt from the committed files
.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include tools/sim.mk
include formal/formal.mk

# The own checks read the platform from the flow's folder.
export FLOW_HOME
-include model/murphi/model.mk

help:
	@echo "make ci | bench | model | formal-mutants | bank-place | top-place | signoff"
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
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_LEFS='$(PICTURE_LEFS)' TOP_IMAGE=$@ TOP_FRAMES=$(@D)/spare_frames.txt \
	  openroad -no_splash -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	test -s $(@D)/spare_frames.txt

# The picture spans the die at 0.25 um a pixel, so a frame's corners in um map straight onto pixels.
doc/layout_top.png: build/tl1_top/final/top.png
	height=$$(identify -format %h $<); \
	frames=$$(awk -v h=$$height '{ printf "rectangle %d,%d %d,%d ", $$2 / 0.25, h - $$5 / 0.25, $$4 / 0.25, h - $$3 / 0.25 }' \
	  build/tl1_top/final/spare_frames.txt); \
	convert $< -fill none -stroke yellow -strokewidth 3 -draw "$$frames" -resize 480x480 -colors 64 $@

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

# A setup uncertainty that no path meets, and a bank input budget of 300 ps, must fail
flat-timing-cases:
	mkdir -p build/flat
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORT=$(CURDIR)/build/flat/case_tight.rpt FLAT_INPUT_BUDGET=300 \
	  FLAT_SDC=$(CURDIR)/tests/cases/flat_timing_tight.sdc $(FLAT_TIMING) > build/flat/case_tight.log 2>&1
	grep -E '^FAIL all max: -[0-9]' build/flat/case_tight.log
	grep -E '^FAIL budget request_in: .* \(at most 300\)' build/flat/case_tight.log
.PHONY: flat-timing flat-timing-cases

# HAND-OFF CONSTRAINTS
# Each written SDC is read into OpenSTA alone, with its level's final netlist and parasitics at SS, and must give the
# worst setup slack of the project's own constraints within 1 ps.
READBACK = sta -no_init -no_splash -threads 4 -exit scripts/sdc_readback.tcl
READBACK_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
READBACK_CELLS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(READBACK_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

readback_libs.tl1_bank = $(READBACK_CELLS) \
  $(foreach memory,fakeram_256x128 fakeram7_128x64 fakeram7_64x28,$(READBACK_KIT)/$(memory).lib)
readback_libs.tl1_top = $(READBACK_CELLS) build/tl1_bank/views/tl1_bank_ss.lib views/tl1_sensor_ss.lib
# The bank's timing views have no rule of their own, so the top's read-back waits for their LEF.
readback_views.tl1_top = build/tl1_bank/views/tl1_bank.lef
readback_spef.tl1_bank = build/tl1_bank/place/results/asap7/tl1_bank/base/6_final.spef
readback_spef.tl1_top = build/tl1_top/final/tl1_top.spef

# $(1) is the level. Each mode's constraints are written as plain SDC in an OpenSTA session at SS on the routed
# level. The router's own session chose a reference register for the port budgets whose arrival in OpenSTA lay
# 1.24 ps from the mean, and the bank's read-back failed on it (run 021). The project's constraints give the
# reference slack of each mode, and the written file is then judged.
define readback_rules
build/$(1)/sdc/readback.sha: FORCE
	$$(call write_stamp,scripts/sdc_readback.tcl constraints/$(1).sdc,$$(readback_libs.$(1)))

build/$(1)/sdc/$(1).%.sdc: build/$(1)/sdc/readback.sha build/$(1)/final/$(1).def \
  $$(filter-out build/%,$$(readback_libs.$(1))) $$(readback_views.$(1))
	rm -f $$@
	@echo "constraints of $(1) $$*: $$@.log"
	@READBACK_DESIGN=$(1) READBACK_MODE=$$* READBACK_NETLIST=build/$(1)/final/$(1).v READBACK_SPEF=$$(readback_spef.$(1)) \
	  READBACK_LIBS='$$(readback_libs.$(1))' READBACK_REFERENCE=$$(@D)/$$*.reference READBACK_WRITE=$$@ \
	  $$(READBACK) > $$@.log 2>&1 || { rm -f $$@; tail -20 $$@.log; exit 1; }
	test -s $$@

build/$(1)/sdc/%.reference: build/$(1)/sdc/readback.sha build/$(1)/final/$(1).def \
  $$(filter-out build/%,$$(readback_libs.$(1))) $$(readback_views.$(1))
	@echo "reference slack of $(1) $$*: $$@.log"
	@READBACK_DESIGN=$(1) READBACK_MODE=$$* READBACK_NETLIST=build/$(1)/final/$(1).v READBACK_SPEF=$$(readback_spef.$(1)) \
	  READBACK_LIBS='$$(readback_libs.$(1))' READBACK_REFERENCE=$$@ $$(READBACK) > $$@.log 2>&1 \
	  || { rm -f $$@; tail -20 $$@.log; exit 1; }
	grep '^slack ' $$@.log

build/$(1)/sdc/%.pass: build/$(1)/sdc/$(1).%.sdc build/$(1)/sdc/%.reference
	rm -f $$@
	@echo "read-back of $$<: $$@.log"
	@READBACK_DESIGN=$(1) READBACK_MODE=$$* READBACK_NETLIST=build/$(1)/final/$(1).v READBACK_SPEF=$$(readback_spef.$(1)) \
	  READBACK_LIBS='$$(readback_libs.$(1))' READBACK_REFERENCE=build/$(1)/sdc/$$*.reference READBACK_SDC=$$< \
	  $$(READBACK) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep -E '^(slack|PASS) ' $$@.log
	touch $$@
endef
$(foreach level,tl1_bank tl1_top,$(eval $(call readback_rules,$(level))))

READBACK_PASSES := $(foreach level,tl1_bank tl1_top,$(foreach mode,func shift,build/$(level)/sdc/$(mode).pass))
.SECONDARY: $(READBACK_PASSES:.pass=.reference)

sdc-readback: $(READBACK_PASSES)

bank-sdc: build/tl1_bank/sdc/tl1_bank.func.sdc build/tl1_bank/sdc/tl1_bank.shift.sdc
top-sdc: build/tl1_top/sdc/tl1_top.func.sdc build/tl1_top/sdc/tl1_top.shift.sdc
.PHONY: bank-sdc top-sdc

# A copy of the bank's functional SDC with 5 ps more setup uncertainty must fail. The copy is made from the written
# file at run time, so that it follows the layout's reference register.
SDC_CASE := build/tl1_bank/sdc/case_uncertainty.sdc

sdc-readback-cases: build/tl1_bank/sdc/func.reference build/tl1_bank/sdc/tl1_bank.func.sdc
	sed -e 's/^set_clock_uncertainty -setup 25.0000 clk$$/set_clock_uncertainty -setup 30.0000 clk/' \
	  build/tl1_bank/sdc/tl1_bank.func.sdc > $(SDC_CASE)
	grep -q -x 'set_clock_uncertainty -setup 30.0000 clk' $(SDC_CASE)
	@echo "read-back of $(SDC_CASE): build/tl1_bank/sdc/case_uncertainty.log"
	@! READBACK_DESIGN=tl1_bank READBACK_MODE=func READBACK_NETLIST=build/tl1_bank/final/tl1_bank.v \
	  READBACK_SPEF=$(readback_spef.tl1_bank) READBACK_LIBS='$(readback_libs.tl1_bank)' \
	  READBACK_REFERENCE=build/tl1_bank/sdc/func.reference READBACK_SDC=$(SDC_CASE) \
	  $(READBACK) > build/tl1_bank/sdc/case_uncertainty.log 2>&1
	grep -E '^FAIL readback tl1_bank func: .* [4-6]\.[0-9]+ ps apart' build/tl1_bank/sdc/case_uncertainty.log
.PHONY: sdc-readback sdc-readback-cases

# DRC DRAWS
# The deck samples windows. More draws of one level's final layout, each with its own seed, and the windows of the
# die's grid that sign-off's own draw and the finished seeds reached together.
DRC_SEEDS ?= 2 3 4
DRC_LEVEL ?= tl1_bank
DRC_CORES ?= 4
DRC_GRID_JOBS ?= 2
DRC_WINDOWS = $(PYTHON_EXE) scripts/eco_windows.py --jobs $(DRC_GRID_JOBS)

drc-draws:
	test -s build/signoff/$(DRC_LEVEL)/report.json
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DRC_LEVEL).toml --only drc --seed $$seed -j $(DRC_CORES) \
	    --out build/drc/$(DRC_LEVEL)_seed$$seed > build/drc_$(DRC_LEVEL)_seed$$seed.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory drc-windows

# Matches every clip to its window and lists each window with the draws that reached it. A seed counts once its
# report.json is written, because the clips appear while the deck runs.
drc-windows:
	mkdir -p build/drc_grid
	$(DRC_WINDOWS) --level $(DRC_LEVEL) --out build/drc_grid/$(DRC_LEVEL)_windows.txt build/signoff/$(DRC_LEVEL) \
	  $$(ls -d build/drc/$(DRC_LEVEL)_seed*/report.json 2>/dev/null | xargs -r -n 1 dirname | sort -V)

# A bank draw with one clip missing must fail its count, and one with a top clip in place of its first must fail
# that clip as matching no window
DRC_CASES := build/drc_grid/cases

drc-windows-cases:
	test -s build/signoff/tl1_bank/report.json
	test -s build/signoff/tl1_top/report.json
	rm -rf $(DRC_CASES)
	for case in missing other_level; do \
	  mkdir -p $(DRC_CASES)/$$case/drc && cp build/signoff/tl1_bank/report.json $(DRC_CASES)/$$case/ && \
	  ln -s $(CURDIR)/build/signoff/tl1_bank/drc/window*.gds $(DRC_CASES)/$$case/drc/ || exit 1; \
	done
	rm $(DRC_CASES)/missing/drc/window0.gds
	ln -sf $(CURDIR)/build/signoff/tl1_top/drc/window0.gds $(DRC_CASES)/other_level/drc/window0.gds
	! $(DRC_WINDOWS) --level tl1_bank --cache $(DRC_CASES)/clips.json $(DRC_CASES)/missing > $(DRC_CASES)/missing.log
	grep -E '^FAIL $(DRC_CASES)/missing/drc: [0-9]+ clips, the report says [0-9]+$$' $(DRC_CASES)/missing.log
	! $(DRC_WINDOWS) --level tl1_bank --cache $(DRC_CASES)/clips.json $(DRC_CASES)/other_level \
	  > $(DRC_CASES)/other_level.log
	grep -x 'FAIL $(DRC_CASES)/other_level/drc/window0.gds holds no window of the tl1_bank grid' \
	  $(DRC_CASES)/other_level.log
.PHONY: drc-draws drc-windows drc-windows-cases

# ECO WINDOWS
# The windows of the top that a metal-only ECO changed against the routed top it started from, and which of them the
# draws of the ECO layout in ECO_DIR reached. Each GDS is read from beside its DEF.
ECO_START_DEF ?= build/tl1_top/final/tl1_top.def
ECO_DEF ?=
ECO_DIR ?= build/drc_eco
ECO_DRAWS ?= $(sort $(wildcard $(ECO_DIR)/seed*/report.json))
ECO_WINDOWS = $(PYTHON_EXE) scripts/eco_windows.py --cache $(ECO_DIR)/clip_windows.json

eco-windows:
	test -n "$(ECO_DEF)" || { echo "FAIL ECO_DEF names no ECO layout"; exit 1; }
	mkdir -p $(ECO_DIR)
	$(ECO_WINDOWS) --old $(ECO_START_DEF) --new $(ECO_DEF) --out $(ECO_DIR)/eco_windows.txt $(dir $(ECO_DRAWS))

# Every clip of one DRC draw must hold the whole of exactly one window of the grid
ECO_GRID_DRAW ?= build/signoff/tl1_top
ECO_GRID_DEF ?= build/tl1_top/final/tl1_top.def

eco-windows-grid:
	mkdir -p $(ECO_DIR)
	$(ECO_WINDOWS) --grid-check $(ECO_GRID_DRAW) --new $(ECO_GRID_DEF) --out $(ECO_DIR)/grid_$(notdir $(ECO_GRID_DRAW)).txt

# The same DEF on both sides, and a missing DEF, must each fail
ECO_CASE_DEF := tests/cases/floorplan_top_bad.def

eco-windows-cases:
	mkdir -p $(ECO_DIR)
	! $(ECO_WINDOWS) --old $(ECO_CASE_DEF) --new $(ECO_CASE_DEF) > $(ECO_DIR)/case_same.log
	grep -F 'FAIL $(ECO_CASE_DEF) and $(ECO_CASE_DEF) hold the same cells and nets' $(ECO_DIR)/case_same.log
	! $(ECO_WINDOWS) --old $(ECO_DIR)/none.def --new $(ECO_CASE_DEF) > $(ECO_DIR)/case_missing.log
	grep -F 'FAIL $(ECO_DIR)/none.def: no such DEF' $(ECO_DIR)/case_missing.log
.PHONY: eco-windows eco-windows-grid eco-windows-cases
