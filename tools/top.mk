# tl1_top: gatesyn, then the OpenROAD flow scripts run by laypnr.
# Targets: top-synth, top-floorplan, top-place, top-cts, top-route, top-final. A stage is redone only when the
# content of its inputs changes: each stage keeps a digest of its inputs and settings.

FLOW_HOME    ?= /opt/orfs/flow
LAYPNR       ?= /usr/local/bin/laypnr
TOP_THREADS  ?= 4
TOP_BUILD    := build/tl1_top
TOP_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tl1_top.json"))["files"]))')
TOP_SDC      ?= constraints/tl1_top.sdc
BANK_VIEWS   ?= build/tl1_bank/views
SENSOR_VIEWS ?= views
TOP_VTS      ?= LVT RVT SLVT
TOP_DENSITY  ?= 0.60

TOP_NETLIST  := $(TOP_BUILD)/synth/tl1_top.v
TOP_DEF      := $(TOP_BUILD)/place/3_place.def
TOP_WORK     := $(CURDIR)/$(TOP_BUILD)/place
TOP_RESULTS  := $(TOP_WORK)/results/asap7/tl1_top/base
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/tl1_top/base
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR  := $(TOP_PLATFORM)/lib/NLDM

TOP_VIEWS    = $(BANK_VIEWS)/tl1_bank.lef $(BANK_VIEWS)/tl1_bank_ss.lib $(BANK_VIEWS)/tl1_bank_ff.lib \
               $(SENSOR_VIEWS)/tl1_sensor.lef $(SENSOR_VIEWS)/tl1_sensor_ss.lib $(SENSOR_VIEWS)/tl1_sensor_ff.lib
TOP_LEFS     = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
               $(BANK_VIEWS)/tl1_bank.lef $(SENSOR_VIEWS)/tl1_sensor.lef

# SYNTHESIS SETTINGS
# Slow corner, the first threshold gives the flops; the black boxes' views come last, since the
# first file sets the units. DFFHQx4 has no scan twin.
TOP_SYNTH_LIBS = $(foreach vt,$(TOP_VTS),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
                   INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                   SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(TOP_LIB_DIR)/asap7sc7p5t_$(group))) \
                 $(BANK_VIEWS)/tl1_bank_ss.lib $(SENSOR_VIEWS)/tl1_sensor_ss.lib
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*

# FLOW SETTINGS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. The scan
# flops stay free for sizing once they are swapped in.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' ASAP7_USE_VT='$(TOP_VTS)' PLACE_DENSITY=$(TOP_DENSITY) \
  TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) TOP_SDC=$(CURDIR)/$(TOP_SDC) \
  BANK_VIEWS=$(CURDIR)/$(BANK_VIEWS) SENSOR_VIEWS=$(CURDIR)/$(SENSOR_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Writes the digest of files and settings to $@, touching it only when the digest changes.
define top_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*\// /'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place FORCE
FORCE:

# SYNTHESIS
top-synth: $(TOP_NETLIST)

# The bank's views come from its placed database.
$(TOP_BUILD)/synth/inputs.sha: FORCE | $(BANK_VIEWS)/tl1_bank.lef
	$(call top_digest,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_LIBS) $(TOP_LEFS) tools/top_synth.tcl,$(TOP_SYNTH_DONT_USE))

# $(1) the netlist, $(2) the name of the variable that lists its RTL, $(3) the step's name in the log
define top_synth_rule
$(1): $(dir $(1))inputs.sha
	rm -rf $$(@D)/stages $$(@D)/partial
	mkdir -p $$(@D)/partial
	SYNTH_DIR=$$(@D)/partial SYNTH_FILES='$$($(2))' SYNTH_LIBS='$$(TOP_SYNTH_LIBS)' SYNTH_LEFS='$$(TOP_LEFS)' \
	  SYNTH_DONT_USE='$$(TOP_SYNTH_DONT_USE)' SYNTH_SDC=$$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SIGNOFF_MODE=func SCAN_EN_FREE=1 NUM_CORES=$$(TOP_THREADS) \
	  /usr/bin/time -f '$(3): %e s, %M kB' gatesyn tools/top_synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001|^$(3)' $$(@D)/synth.log
	mv $$(@D)/partial/stages $$(@D)/stages
	mv $$(@D)/partial/tl1_top.v $$@
	rmdir $$(@D)/partial
endef
$(eval $(call top_synth_rule,$(TOP_NETLIST),TOP_RTL,top-synth))

# FLOORPLAN
# A new netlist, constraints, view or hook throws away the flow's results from the floorplan on.
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/floorplan.sha: $(TOP_NETLIST) FORCE
	$(call top_digest,$(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) flow/top/config.mk flow/top/geometry.tcl \
	  flow/common/scan_swap.tcl flow/top/macro_place.tcl flow/top/keepout.tcl \
	  flow/top/pdn.tcl flow/top/pins.tcl,$(TOP_DONT_USE) $(TOP_VTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/floorplan.sha
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_* $(TOP_RESULTS)/place.sha $(TOP_DEF)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	/usr/bin/time -f 'top-floorplan: %e s, %M kB' $(TOP_ORFS) floorplan

# PLACEMENT
top-place: $(TOP_DEF)

$(TOP_RESULTS)/place.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_digest,$(TOP_RESULTS)/2_floorplan.odb flow/common/spares.tcl flow/common/spare_cover.py \
	  flow/top/regions.tcl flow/top/scan_stitch.tcl flow/top/place_report.tcl,$(TOP_DENSITY))

$(TOP_DEF): $(TOP_RESULTS)/place.sha
	rm -f $(TOP_RESULTS)/3_*
	/usr/bin/time -f 'top-place: %e s, %M kB' $(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.def $@
	cd $(TOP_BUILD)/place && QT_QPA_PLATFORM=offscreen TOP_DEF=3_place.def \
	  TOP_LEFS='$(abspath $(TOP_LEFS))' TOP_IMAGE=top.png openroad -no_splash -exit $(CURDIR)/flow/top/picture.tcl > picture.log 2>&1 \
	  || { tail -20 picture.log; exit 1; }
	@grep -h -E '^(wns|tns|utilization|routability)' $(TOP_REPORTS)/top_place.rpt

# LATER STAGES
# From the clock tree on, the flow reads flow/top/route.mk, which adds the stages' settings to the top's own, so that
# a change there leaves the placement alone.
TOP_LATE_ORFS = $(subst flow/top/config.mk,flow/top/route.mk,$(TOP_ORFS)) \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW)'
TOP_LOGS     := $(TOP_WORK)/logs/asap7/tl1_top/base
TOP_FINAL    := $(TOP_BUILD)/final
BANK_FINAL   := build/tl1_bank/final

.PHONY: top-place-full top-cts top-route top-final

# DETAILED PLACEMENT
top-place-full: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_DEF)
	test -s $@

# CLOCK TREE
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/cts.sha: FORCE
	$(call top_digest,flow/top/route.mk flow/top/cts_prepare.tcl flow/common/cts_prepare.tcl flow/common/cts_repair.tcl,$(CTS_MAX_SKEW))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/cts.sha
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	/usr/bin/time -f 'top-cts: %e s, %M kB' $(TOP_LATE_ORFS) do-cts
	grep -h -E '^clock tree:' $(TOP_LOGS)/4_1_cts.log

# ROUTING
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/route.sha: FORCE
	$(call top_digest,flow/top/route.mk,)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/route.sha
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	/usr/bin/time -f 'top-route: %e s, %M kB' $(TOP_LATE_ORFS) do-route
	grep -h -E 'DRT-0199|Total wire length' $(TOP_LOGS)/5_2_route.log | tail -3

# FINAL
# The GDS is the top's layout with the bank's GDS merged in. Timing is reported again with each corner's parasitics,
# as sign-off reads them.
top-final: $(TOP_FINAL)/tl1_top.def

$(TOP_FINAL)/inputs.sha: FORCE
	$(call top_digest,flow/top/route.mk flow/common/final_timing.tcl flow/top/layer_rc.tcl $(BANK_FINAL)/tl1_bank.gds,)

$(TOP_FINAL)/tl1_top.def: $(TOP_RESULTS)/5_route.odb $(TOP_FINAL)/inputs.sha
	rm -f $(TOP_RESULTS)/6_* $(@D)/tl1_top.* $(@D)/timing.rpt
	/usr/bin/time -f 'top-final: %e s, %M kB' $(TOP_LATE_ORFS) do-finish do-gds
	! grep -E '^\[ERROR\]' $(TOP_LOGS)/6_1_merge.log
	$(TOP_LATE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/final_timing.tcl \
	  TIMING_REPORT=$(CURDIR)/$(@D)/timing.rpt RUN_LOG_NAME_STEM=6_final_timing
	$(foreach kind,odb gds v spef,cp $(TOP_RESULTS)/6_final.$(kind) $(@D)/tl1_top.$(kind) &&) true
	cp $(TOP_RESULTS)/6_final.def $@
	grep -E '^scene' $(@D)/timing.rpt

# HAND-OFF
# The routed top's LEF and Liberty, one session a corner, each level's constraints by mode (Makefile), and the files that chip
# integration takes: both levels' GDS, netlists, parasitics and views, and the sensor's views.
TOP_VIEWS_ORFS = $(subst flow/top/config.mk,flow/top/views.mk,$(TOP_ORFS))
HANDOFF := build/handoff

.PHONY: top-abstract handoff
top-abstract: $(TOP_FINAL)/views/tl1_top.lef

$(TOP_FINAL)/views/tl1_top.lef: $(TOP_FINAL)/tl1_top.def flow/common/abstract.tcl flow/top/views.mk $(TOP_SDC)
	rm -f $(@D)/*
	mkdir -p $(@D)
	$(foreach corner,slow:ss typical:tt fast:ff,$(TOP_VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  VIEW_DB=6_final.odb CORNERS=$(word 1,$(subst :, ,$(corner))) \
	  VIEW_LIB=$(CURDIR)/$(@D)/tl1_top_$(word 2,$(subst :, ,$(corner))).lib VIEW_LEF=$(CURDIR)/$@ \
	  RUN_LOG_NAME_STEM=abstract_$(word 2,$(subst :, ,$(corner))) &&) true
	test -s $@ && test -s $(@D)/tl1_top_ss.lib && test -s $(@D)/tl1_top_tt.lib && test -s $(@D)/tl1_top_ff.lib

# The hand-off is the ECO levels, whose written constraints go out only once each has been read back
# against the project's own (sdc-readback-eco).
HANDOFF_TOP  := build/tl1_top_eco
HANDOFF_BANK := build/tl1_bank_eco
HANDOFF_SDC = $(foreach mode,func shift,$(HANDOFF_BANK)/sdc/tl1_bank.$(mode).sdc $(HANDOFF_TOP)/sdc/tl1_top.$(mode).sdc)

handoff: $(HANDOFF_TOP)/final/views/tl1_top.lef $(HANDOFF_BANK)/views/tl1_bank.lef $(HANDOFF_BANK)/final/tl1_bank.def \
  sdc-readback-eco $(HANDOFF_SDC)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(HANDOFF_TOP)/final/tl1_top.gds $(HANDOFF_BANK)/final/tl1_bank.gds $(HANDOFF)/gds/
	cp $(HANDOFF_TOP)/final/views/tl1_top.lef $(SENSOR_VIEWS)/tl1_sensor.lef $(HANDOFF_BANK)/views/tl1_bank.lef \
	  $(HANDOFF)/lef/
	cp $(HANDOFF_TOP)/final/views/tl1_top_*.lib $(SENSOR_VIEWS)/tl1_sensor_*.lib $(HANDOFF_BANK)/views/tl1_bank_*.lib \
	  $(HANDOFF)/lib/
	cp $(HANDOFF_TOP)/final/tl1_top.v $(HANDOFF_BANK)/final/tl1_bank.v $(HANDOFF)/netlist/
	cp $(HANDOFF_TOP)/final/tl1_top.spef $(HANDOFF_BANK)/final/tl1_bank.spef $(HANDOFF)/spef/
	cp $(HANDOFF_SDC) $(HANDOFF)/sdc/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off files in $(HANDOFF):" && cat $(HANDOFF)/MANIFEST | wc -l
