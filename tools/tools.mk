# SETTINGS
NUM_CORES ?= 5
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
EQCHECK_BUDGET_S ?= 3600
CTS_MAX_SKEW ?= 20
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
SYNTH_VTS := LVT RVT SLVT

# Slow-corner cells of every threshold, LVT first. The macros' views come last, because the first file sets the
# units, and DFFHQx4 is barred since it has no scan twin.
kit_libs = $(foreach vt,$(SYNTH_VTS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
kit_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*

comma := ,
space := $(subst x,,x) $(subst x,,x)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
# A macro's view comes from the kit, from views/ or from a hardened level's build.
macro_view = $(firstword $(wildcard $(2) views/$(1)$(3) build/$(1)/views/$(1)$(3)) $(2))
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
tool_versions = $(shell gatesyn --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Writes a hash of the named files and words. The stamp changes only when they do, so a stage reruns on a change of
# content and never on a date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# LEVEL RULES
# $(1) is the level (bank), $(2) its module. A level has designs/$(2).json, constraints/$(2).sdc and flow/$(1)/.
define level_rules
$(1)_BUILD := build/$(2)
$(1)_RTL ?= $$(call design_field,designs/$(2).json,files)
$(1)_MACROS ?= $$(call design_field,designs/$(2).json,macros)
$(1)_SDC ?= constraints/$(2).sdc
$(1)_LIBS = $$(kit_libs) $$(foreach macro,$$($(1)_MACROS),$$(call macro_view,$$(macro),$$(KIT_LIB)/$$(macro).lib,_ss.lib))
$(1)_LEFS = $$(kit_lefs) $$(foreach macro,$$($(1)_MACROS),$$(call macro_view,$$(macro),$$(KIT)/lef/$$(macro).lef,.lef))
# Every other script in flow/common is a floorplan input, so one that only reads a finished stage goes here.
$(1)_OUTPUT_SCRIPTS = flow/common/place_outputs.tcl flow/common/abstract.tcl
$(1)_CTS_FILES = flow/$(1)/route.mk flow/common/cts_prepare.tcl flow/common/cts_repair.tcl
$(1)_ROUTE_FILES = flow/$(1)/route.mk $$(wildcard flow/$(1)/sram_straps.tcl)
$(1)_FINAL_FILES = flow/$(1)/route.mk flow/common/final_timing.tcl
$(1)_FLOW_FILES = $$(filter-out $$($(1)_OUTPUT_SCRIPTS) $$($(1)_CTS_FILES) $$($(1)_ROUTE_FILES) $$($(1)_FINAL_FILES),\
  $$(wildcard flow/$(1)/*.mk flow/$(1)/*.tcl flow/common/*.tcl flow/common/*.py))
$(1)_ORFS_ARGS = -f $$(FLOW_HOME)/Makefile WORK_HOME=$$(CURDIR)/$$($(1)_BUILD)/place FLOW_HOME=$$(FLOW_HOME) \
  OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(NUM_CORES) SYNTH_NETLIST_FILES=$$(CURDIR)/$$($(1)_BUILD)/synth/$(2).v \
  SDC_FILE=$$(CURDIR)/$$($(1)_SDC)
$(1)_ORFS = $$(MAKE) --no-print-directory $$($(1)_ORFS_ARGS) DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk
# The stages from the clock tree on read flow/$(1)/route.mk, which adds their settings to the level's own, so that
# a change there leaves the placement alone. The tree builder spends skew on setup unless -max_skew bounds it.
$(1)_LATE_ORFS = $$(MAKE) --no-print-directory $$($(1)_ORFS_ARGS) DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/route.mk \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew $$(CTS_MAX_SKEW)'
$(1)_RESULTS = $$($(1)_BUILD)/place/results/asap7/$(2)/base
$(1)_EQ = $$(realpath build)/$(2)/eqcheck

# SYNTHESIS
$$($(1)_BUILD)/synth/inputs.sha: FORCE
	$$(call write_stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl,$$($(1)_LIBS) $$(SYNTH_DONT_USE) $$(tool_versions))

$$($(1)_BUILD)/synth/$(2).v: $$($(1)_BUILD)/synth/inputs.sha
	rm -rf $$(@D)/stages $$(@D)/partial
	mkdir -p $$(@D)/partial
	@echo "gatesyn tools/synth.tcl >$$(@D)/synth.log"
	@SYNTH_TOP=$(2) SYNTH_DIR=$$(@D)/partial SYNTH_FILES="$$($(1)_RTL)" SYNTH_LIBS="$$($(1)_LIBS)" \
	  SYNTH_LEFS="$$($(1)_LEFS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_SDC_DIR=/opt/signoff SIGNOFF_MODE=func SCAN_EN_FREE=1 NUM_CORES=$$(NUM_CORES) \
	  gatesyn tools/synth.tcl >$$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $$(@D)/synth.log
	mv $$(@D)/partial/stages $$(@D)/stages
	mv $$(@D)/partial/$(2).v $$@
	rmdir $$(@D)/partial

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_BUILD)/synth/$(2).v

# FLOORPLAN
# The stock flow reruns every stage on each call, so it is called by stage and never asked to synthesize.
$$($(1)_BUILD)/place/floorplan.sha: FORCE | $$($(1)_BUILD)/synth/$(2).v
	$$(call write_stamp,$$($(1)_BUILD)/synth/$(2).v $$($(1)_SDC) $$($(1)_FLOW_FILES),$$(tool_versions))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_BUILD)/place/floorplan.sha
	mkdir -p $$(@D)
	cp $$($(1)_BUILD)/synth/$(2).v $$(@D)/1_2_yosys.v
	cp $$($(1)_SDC) $$(@D)/1_2_yosys.sdc
	$$($(1)_ORFS) -o $$(@D)/1_2_yosys.v -o $$(@D)/1_2_yosys.sdc do-1_synth do-floorplan

.PHONY: $(1)-floorplan
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb

# PLACEMENT
# CI stops after global placement, and sign-off reads the placed DEF.
$$($(1)_BUILD)/place/outputs.sha: FORCE
	$$(call write_stamp,flow/common/place_outputs.tcl,)

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_BUILD)/place/3_place.def: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_BUILD)/place/outputs.sha
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/common/place_outputs.tcl PLACE_OUT=$$(CURDIR)/$$(@D) \
	  RUN_LOG_NAME_STEM=3_place_outputs
	test -s $$@ && test -s $$(@D)/3_place.v
	grep -A1 '^==' $$(@D)/3_place_timing.rpt

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: $(1)-place $(1)-place-full
$(1)-place: $$($(1)_BUILD)/place/3_place.def
$(1)-place-full: $$($(1)_RESULTS)/3_place.odb

# CLOCK TREE
$$($(1)_BUILD)/place/cts.sha: FORCE
	$$(call write_stamp,$$($(1)_CTS_FILES),$$(CTS_MAX_SKEW) $$(tool_versions))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_BUILD)/place/cts.sha
	$$($(1)_LATE_ORFS) do-cts
	grep -h -E '^clock tree:' $$($(1)_BUILD)/place/logs/asap7/$(2)/base/4_1_cts.log

.PHONY: $(1)-cts
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb

# ROUTING
$$($(1)_BUILD)/place/route.sha: FORCE
	$$(call write_stamp,$$($(1)_ROUTE_FILES),$$(tool_versions))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_BUILD)/place/route.sha
	$$($(1)_LATE_ORFS) do-route
	grep -h -E 'DRT-0199|Total wire length' $$($(1)_BUILD)/place/logs/asap7/$(2)/base/5_2_route.log | tail -3

.PHONY: $(1)-route
$(1)-route: $$($(1)_RESULTS)/5_route.odb

# FINAL
# The GDS is streamed from the final DEF with the platform's layer map, the cells kept as instances. Timing is
# reported again with each corner's parasitics, as sign-off reads them.
$$($(1)_BUILD)/final/inputs.sha: FORCE
	$$(call write_stamp,$$($(1)_FINAL_FILES),$$(tool_versions))

$$($(1)_BUILD)/final/$(2).def: $$($(1)_RESULTS)/5_route.odb $$($(1)_BUILD)/final/inputs.sha
	rm -f $$($(1)_RESULTS)/6_* $$(@D)/$(2).* $$(@D)/timing.rpt
	$$($(1)_LATE_ORFS) do-finish do-gds
	! grep -E '^\[ERROR\]' $$($(1)_BUILD)/place/logs/asap7/$(2)/base/6_1_merge.log
	$$($(1)_LATE_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/common/final_timing.tcl \
	  TIMING_REPORT=$$(CURDIR)/$$(@D)/timing.rpt RUN_LOG_NAME_STEM=6_final_timing
	$$(foreach kind,odb gds v,cp $$($(1)_RESULTS)/6_final.$$(kind) $$(@D)/$(2).$$(kind) &&) true
	cp $$($(1)_RESULTS)/6_final.def $$@
	grep -E '^scene' $$(@D)/timing.rpt

.PHONY: $(1)-final
$(1)-final: $$($(1)_BUILD)/final/$(2).def

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder with its
# inputs one below. Scan is held off, and the scan outputs, which only the layout drives, leave both sides.
$$($(1)_BUILD)/eqcheck/%.pass: $$($(1)_BUILD)/eqcheck/in/%.v $$($(1)_BUILD)/eqcheck/in/ref.v
	rm -f $$@
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/$$*.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(2)" "verilog_design2_top: $(2)" "liberty_files: [$$(call yaml_list,$$($(1)_LIBS))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk]" "constants: {scan_en: 0}" \
	  "hints: [in/stages]" "budget_wall_s: $$(EQCHECK_BUDGET_S)" "threads: $$(NUM_CORES)" \
	  "report_json: $$*.json" "log_file: $$*.log" >$$($(1)_EQ)/$$*.yaml
	cd $$($(1)_EQ) && eqcheck --config $$*.yaml
	touch $$@

$$($(1)_BUILD)/eqcheck/in/ref.v: $$($(1)_BUILD)/synth/inputs.sha | $$($(1)_BUILD)/synth/$(2).v
	rm -rf $$(@D)
	mkdir -p $$(@D)
	gatesyn ref --top $(2) $$(foreach lib,$$($(1)_LIBS),--lib $$(lib)) --remove-port scan_out \
	  --findings $$@.findings -o $$@ $$($(1)_RTL)
	cp -r $$($(1)_BUILD)/synth/stages $$(@D)/stages

$$($(1)_BUILD)/eqcheck/in/synth.v: $$($(1)_BUILD)/synth/inputs.sha $$($(1)_BUILD)/eqcheck/in/ref.v
	$$(PYTHON) tools/drop_port.py scan_out $$($(1)_BUILD)/synth/$(2).v $$@

$$($(1)_BUILD)/eqcheck/in/place.v: $$($(1)_BUILD)/place/3_place.def $$($(1)_BUILD)/eqcheck/in/ref.v
	$$(PYTHON) tools/drop_port.py scan_out $$($(1)_BUILD)/place/3_place.v $$@

.PHONY: $(1)-eqcheck $(1)-eqcheck-place $(1)-equiv
$(1)-equiv: $(1)-eqcheck $(1)-eqcheck-place
$(1)-eqcheck: $$($(1)_BUILD)/eqcheck/synth.pass
$(1)-eqcheck-place: $$($(1)_BUILD)/eqcheck/place.pass

# VIEWS
# One session a corner: with several loaded, the fast view takes the slow clock-to-output. The views come from the
# routed level, or from the global placement with $(1)_VIEWS_FROM=place, which is as far as CI goes.
$(1)_VIEWS_FROM ?= final
$(1)_VIEW_FINAL = $$(filter final,$$($(1)_VIEWS_FROM))
$(1)_VIEW_SOURCE = $$(if $$($(1)_VIEW_FINAL),$$($(1)_BUILD)/final/$(2).def,$$($(1)_RESULTS)/3_3_place_gp.odb)

$$($(1)_BUILD)/views/inputs.sha: FORCE
	$$(call write_stamp,flow/common/abstract.tcl $$($(1)_SDC),$$($(1)_VIEWS_FROM))

$$($(1)_BUILD)/views/$(2).lef: $$($(1)_VIEW_SOURCE) $$($(1)_BUILD)/views/inputs.sha
	rm -f $$(@D)/$(2)*.lib $$@
	$$(foreach corner,slow:ss typical:tt fast:ff,$$(if $$($(1)_VIEW_FINAL),$$($(1)_LATE_ORFS),$$($(1)_ORFS)) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/abstract.tcl VIEW_DB=$$(if $$($(1)_VIEW_FINAL),6_final.odb,3_3_place_gp.odb) \
	  CORNERS=$$(word 1,$$(subst :, ,$$(corner))) VIEW_LIB=$$(CURDIR)/$$(@D)/$(2)_$$(word 2,$$(subst :, ,$$(corner))).lib \
	  VIEW_LEF=$$(CURDIR)/$$@ RUN_LOG_NAME_STEM=abstract_$$(word 2,$$(subst :, ,$$(corner))) &&) true
	test -s $$@ && test -s $$(@D)/$(2)_ss.lib && test -s $$(@D)/$(2)_tt.lib && test -s $$(@D)/$(2)_ff.lib

.PHONY: $(1)-abstract $(1)-abstract-final $(1)-abstract-place
$(1)-abstract: $$($(1)_BUILD)/views/$(2).lef
$(1)-abstract-final:
	$$(MAKE) --no-print-directory $(1)-abstract $(1)_VIEWS_FROM=final
$(1)-abstract-place:
	$$(MAKE) --no-print-directory $(1)-abstract $(1)_VIEWS_FROM=place

endef

$(eval $(call level_rules,bank,tl1_bank))
include tools/top.mk
