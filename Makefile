# Sintra-TL1 build: every result is rebuilt from the committed files
.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include tools/sim.mk
include tools/eco.mk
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

# Each bad case must fail the check. In the gated banks chain 0's AO22 must pass and chain 1's NAND2 must stop the
# trace, for the reason its side input gives.
FLOORPLAN_CASES ?= build/floorplan_cases

check-floorplan-cases:
	! FLOORPLAN_LEVEL=bank FLOORPLAN_DEF=tests/cases/floorplan_bank_bad.def \
	  FLOORPLAN_CONFIG=tests/cases/floorplan_bank_bad.mk $(FLOORPLAN_CHECK)
	! FLOORPLAN_LEVEL=top FLOORPLAN_DEF=tests/cases/floorplan_top_bad.def \
	  FLOORPLAN_BANK_LEF=tests/cases/floorplan_bank_outline.lef $(FLOORPLAN_CHECK)
	mkdir -p $(FLOORPLAN_CASES)
	! FLOORPLAN_LEVEL=bank FLOORPLAN_DEF=tests/cases/floorplan_bank_eco_tie.def $(FLOORPLAN_CHECK) \
	  >$(FLOORPLAN_CASES)/bank_eco_tie.log
	grep -F 'FAIL scan_chains: 2 chains of 2/2 flops; scan_in[1] ends at 0 next stages after 2 flops, spare_01_nand2_0 (NAND2x2_ASAP7_75t_L) does not pass it: B is on tie net spare_01_hi, not on scan_en' \
	  $(FLOORPLAN_CASES)/bank_eco_tie.log
	! FLOORPLAN_LEVEL=bank FLOORPLAN_DEF=tests/cases/floorplan_bank_eco_functional.def $(FLOORPLAN_CHECK) \
	  >$(FLOORPLAN_CASES)/bank_eco_functional.log
	grep -F 'FAIL scan_chains: 2 chains of 2/2 flops; scan_in[1] ends at 0 next stages after 2 flops, spare_01_nand2_0 (NAND2x2_ASAP7_75t_L) does not pass it: B is on the functional net idle, driven by idle_gate (NOR2xp33_ASAP7_75t_R)' \
	  $(FLOORPLAN_CASES)/bank_eco_functional.log

# Both ECO layouts, the top with the ECO bank's LEF
check-floorplan-eco:
	FLOORPLAN_LEVEL=bank FLOORPLAN_DEF=build/tl1_bank_eco/final/tl1_bank.def $(FLOORPLAN_CHECK)
	FLOORPLAN_LEVEL=top FLOORPLAN_DEF=build/tl1_top_eco/final/tl1_top.def \
	  FLOORPLAN_BANK_LEF=build/tl1_bank_eco/views/tl1_bank.lef $(FLOORPLAN_CHECK)
.PHONY: check-floorplan check-floorplan-cases check-floorplan-eco

# LAYOUT PICTURE
# doc/layout_top.png is generated here from the routed ECO top: macros, cells and signal wires, with a frame
# round every spare cluster of the top and of each bank copy, red where the ECO uses one of its gates
PICTURE_TOP := build/tl1_top_eco/final
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  build/tl1_bank_eco/views/tl1_bank.lef views/tl1_sensor.lef

$(PICTURE_TOP)/top.png: $(PICTURE_TOP)/tl1_top.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_LEFS='$(PICTURE_LEFS)' TOP_IMAGE=$@ \
	  openroad -no_splash -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

$(PICTURE_TOP)/spare_frames.txt: $(PICTURE_TOP)/tl1_top.def build/tl1_bank_eco/final/tl1_bank.def scripts/picture_frames.py
	$(PYTHON_EXE) scripts/picture_frames.py --top $< --bank build/tl1_bank_eco/final/tl1_bank.def \
	  --top-report $(PICTURE_TOP)/eco.rpt --bank-report build/tl1_bank_eco/final/eco.rpt \
	  --lef build/tl1_bank_eco/views/tl1_bank.lef --out $@

# The picture spans the die at 0.25 um a pixel, so a frame's corners in um map straight onto pixels.
picture_frame = awk -v h=$$height -v kind=$(1) '$$6 == kind { printf "rectangle %d,%d %d,%d ", $$2 / 0.25, \
  h - $$5 / 0.25, $$4 / 0.25, h - $$3 / 0.25 }' $(PICTURE_TOP)/spare_frames.txt

doc/layout_top.png: $(PICTURE_TOP)/top.png $(PICTURE_TOP)/spare_frames.txt
	height=$$(identify -format %h $<); \
	free=$$($(call picture_frame,free)); used=$$($(call picture_frame,used)); \
	test -n "$$used" && \
	convert $< -fill none -strokewidth 3 -stroke yellow -draw "$$free" -stroke red -draw "$$used" -resize 480x480 \
	  -colors 64 $@

picture: doc/layout_top.png
.PHONY: picture

# OWN TARGET CHECKS
include scripts/targets.mk
include scripts/eco.mk

# FLAT TIMING
# Both levels' final netlists with each copy's parasitics, from the full sign-off runs of each level
FLAT_TOP_DIR ?= build/signoff/tl1_top
FLAT_BANK_DIR ?= build/signoff/tl1_bank
FLAT_TIMING = FLAT_TOP_DIR=$(CURDIR)/$(FLAT_TOP_DIR) FLAT_BANK_DIR=$(CURDIR)/$(FLAT_BANK_DIR) \
  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

FLAT_OUT ?= build/flat

flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CURDIR)/$(FLAT_OUT)/$$mode.$$corner.rpt \
	    $(FLAT_TIMING) > $(FLAT_OUT)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|result|clock|tns) ' $(FLAT_OUT)/$$mode.$$corner.log || status=1; \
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
	$$(call write_stamp,scripts/sdc_readback.tcl constraints/$(2).sdc,$$(readback_libs.$(1)))

build/$(1)/sdc/$(2).%.sdc: build/$(1)/sdc/readback.sha build/$(1)/final/$(2).def \
  $$(filter-out build/%,$$(readback_libs.$(1))) $$(readback_views.$(1))
	rm -f $$@
	@echo "constraints of $(1) $$*: $$@.log"
	@READBACK_DESIGN=$(2) READBACK_MODE=$$* READBACK_NETLIST=build/$(1)/final/$(2).v READBACK_SPEF=$$(readback_spef.$(1)) \
	  READBACK_LIBS='$$(readback_libs.$(1))' READBACK_REFERENCE=$$(@D)/$$*.reference READBACK_WRITE=$$@ \
	  $$(READBACK) > $$@.log 2>&1 || { rm -f $$@; tail -20 $$@.log; exit 1; }
	test -s $$@

build/$(1)/sdc/%.reference: build/$(1)/sdc/readback.sha build/$(1)/final/$(2).def \
  $$(filter-out build/%,$$(readback_libs.$(1))) $$(readback_views.$(1))
	@echo "reference slack of $(1) $$*: $$@.log"
	@READBACK_DESIGN=$(2) READBACK_MODE=$$* READBACK_NETLIST=build/$(1)/final/$(2).v READBACK_SPEF=$$(readback_spef.$(1)) \
	  READBACK_LIBS='$$(readback_libs.$(1))' READBACK_REFERENCE=$$@ $$(READBACK) > $$@.log 2>&1 \
	  || { rm -f $$@; tail -20 $$@.log; exit 1; }
	grep '^slack ' $$@.log

build/$(1)/sdc/%.pass: build/$(1)/sdc/$(2).%.sdc build/$(1)/sdc/%.reference
	rm -f $$@
	@echo "read-back of $$<: $$@.log"
	@READBACK_DESIGN=$(2) READBACK_MODE=$$* READBACK_NETLIST=build/$(1)/final/$(2).v READBACK_SPEF=$$(readback_spef.$(1)) \
	  READBACK_LIBS='$$(readback_libs.$(1))' READBACK_REFERENCE=build/$(1)/sdc/$$*.reference READBACK_SDC=$$< \
	  $$(READBACK) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep -E '^(slack|PASS) ' $$@.log
	touch $$@
endef
$(foreach level,tl1_bank tl1_top,$(eval $(call readback_rules,$(level),$(level))))

# The ECO levels, the top on the ECO bank's views
readback_libs.tl1_bank_eco = $(readback_libs.tl1_bank)
readback_libs.tl1_top_eco = $(READBACK_CELLS) build/tl1_bank_eco/views/tl1_bank_ss.lib views/tl1_sensor_ss.lib
readback_views.tl1_top_eco = build/tl1_bank_eco/views/tl1_bank.lef
readback_spef.tl1_bank_eco = build/tl1_bank_eco/final/tl1_bank.spef
readback_spef.tl1_top_eco = build/tl1_top_eco/final/tl1_top.spef
$(eval $(call readback_rules,tl1_bank_eco,tl1_bank))
$(eval $(call readback_rules,tl1_top_eco,tl1_top))
ECO_READBACK_PASSES := $(foreach level,tl1_bank_eco tl1_top_eco,$(foreach mode,func shift,build/$(level)/sdc/$(mode).pass))
.SECONDARY: $(ECO_READBACK_PASSES:.pass=.reference)

sdc-readback-eco: $(ECO_READBACK_PASSES)
.PHONY: sdc-readback-eco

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
	$(MAKE) --no-print-directory $(if $(filter %_eco,$(DRC_LEVEL)),eco-windows-$(DRC_LEVEL:tl1_%_eco=%),drc-windows)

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

# Both levels of the ECO. The bank's windows are named on its own grid. The top's are its own changed windows and
# the bank's changes mapped through every bank instance's placement onto the top's grid, and its draws must have run
# with the ECO bank merged. A draw counts once its report.json is written.
WINDOWS_BANK_START ?= build/tl1_bank/final/tl1_bank.def
WINDOWS_BANK_DEF ?= build/tl1_bank_eco/final/tl1_bank.def
WINDOWS_BANK_GDS ?= $(WINDOWS_BANK_DEF:.def=.gds)
WINDOWS_TOP_START ?= build/tl1_top/final/tl1_top.def
WINDOWS_TOP_DEF ?= build/tl1_top_eco/final/tl1_top.def
WINDOWS_TOP_GDS ?= $(WINDOWS_TOP_DEF:.def=.gds)
windows_draws = $$(ls -d build/signoff/$(1)_eco/report.json 2>/dev/null | xargs -r -n 1 dirname) \
  $$(ls -d build/drc/$(1)_eco_seed*/report.json 2>/dev/null | xargs -r -n 1 dirname | sort -V)
WINDOWS_BANK_DRAWS ?= $(call windows_draws,tl1_bank)
WINDOWS_TOP_DRAWS ?= $(call windows_draws,tl1_top)
LEVEL_WINDOWS = $(PYTHON_EXE) scripts/eco_windows.py --jobs $(DRC_GRID_JOBS)
WINDOWS_BANK = --bank-old $(WINDOWS_BANK_START) --bank-new $(WINDOWS_BANK_DEF) --bank-gds $(WINDOWS_BANK_GDS)
WINDOWS_TOP = --old $(WINDOWS_TOP_START) --new $(WINDOWS_TOP_DEF) --gds $(WINDOWS_TOP_GDS)

eco-windows-bank:
	mkdir -p $(ECO_DIR)
	$(LEVEL_WINDOWS) --old $(WINDOWS_BANK_START) --new $(WINDOWS_BANK_DEF) --gds $(WINDOWS_BANK_GDS) \
	  --cache $(ECO_DIR)/tl1_bank_clips.json --out $(ECO_DIR)/tl1_bank_windows.txt $(WINDOWS_BANK_DRAWS)

eco-windows-top:
	mkdir -p $(ECO_DIR)
	$(LEVEL_WINDOWS) $(WINDOWS_TOP) $(WINDOWS_BANK) --cache $(ECO_DIR)/tl1_top_clips.json \
	  --out $(ECO_DIR)/tl1_top_windows.txt $(WINDOWS_TOP_DRAWS)

# Bad cases of the top: u_bank0 turned to the other orientation in both top DEFs must fail the placement check
# against the top's GDS, a bank DEF that names no change beside a changed bank GDS must fail the cross-check, and
# release 1.3's top sign-off draw with its report's top GDS set to the ECO top's must fail as run on another bank.
WINDOWS_CASES = $(ECO_DIR)/cases
WINDOWS_TURN = /^ *- u_bank0 /{s/ FN ;$$/ XX ;/;s/ N ;$$/ FN ;/;s/ XX ;$$/ N ;/}
WINDOWS_OLD_BANK = $(WINDOWS_CASES)/old_bank
windows_sha = $$(sha256sum $(1) | cut -c 1-64)
WINDOWS_SHAS = \(sha256 [0-9a-f]{12}, [^ ]+ is [0-9a-f]{12}\)

eco-windows-level-cases:
	rm -rf $(WINDOWS_CASES)
	mkdir -p $(WINDOWS_OLD_BANK)/drc
	sed -e '$(WINDOWS_TURN)' $(WINDOWS_TOP_START) > $(WINDOWS_CASES)/start_turned.def
	sed -e '$(WINDOWS_TURN)' $(WINDOWS_TOP_DEF) > $(WINDOWS_CASES)/eco_turned.def
	! cmp -s $(WINDOWS_TOP_DEF) $(WINDOWS_CASES)/eco_turned.def
	! $(LEVEL_WINDOWS) --old $(WINDOWS_CASES)/start_turned.def --old-gds $(WINDOWS_TOP_START:.def=.gds) \
	  --new $(WINDOWS_CASES)/eco_turned.def --gds $(WINDOWS_TOP_GDS) $(WINDOWS_BANK) > $(WINDOWS_CASES)/turned.log
	grep -E '^FAIL u_bank0: the DEF places tl1_bank F?N at [0-9.]+ [0-9.]+, and no tl1_bank of [^ ]+ is placed so$$' \
	  $(WINDOWS_CASES)/turned.log
	! $(LEVEL_WINDOWS) $(WINDOWS_TOP) --bank-old $(WINDOWS_BANK_START) --bank-new $(WINDOWS_BANK_START) \
	  --bank-gds $(WINDOWS_BANK_GDS) > $(WINDOWS_CASES)/unnamed.log
	grep -E '^FAIL the tl1_bank GDS changed in windows that its DEF does not name: \([0-9]+,[0-9]+\)' \
	  $(WINDOWS_CASES)/unnamed.log
	grep -E '^FAIL the tl1_bank GDS changed in tl1_top windows that are not mapped from its DEF: \([0-9]+,[0-9]+\)' \
	  $(WINDOWS_CASES)/unnamed.log
	sed -e "s/$(call windows_sha,build/tl1_top/final/tl1_top.gds)/$(call windows_sha,$(WINDOWS_TOP_GDS))/" \
	  build/signoff/tl1_top/report.json > $(WINDOWS_OLD_BANK)/report.json
	grep -q -F "$(call windows_sha,$(WINDOWS_TOP_GDS))" $(WINDOWS_OLD_BANK)/report.json
	! $(LEVEL_WINDOWS) $(WINDOWS_TOP) $(WINDOWS_BANK) $(WINDOWS_OLD_BANK) > $(WINDOWS_CASES)/old_bank.log
	grep -E '^FAIL $(WINDOWS_OLD_BANK)/report.json: the draw ran on another tl1_bank.gds $(WINDOWS_SHAS)$$' \
	  $(WINDOWS_CASES)/old_bank.log
.PHONY: eco-windows eco-windows-grid eco-windows-cases eco-windows-bank eco-windows-top eco-windows-level-cases
