# Revision 3 as a functional ECO on release 1.1's routed top: the patched copy, its synthesis by gatesyn, the cone
# patch and the layout stage run by laypnr through the flow. Targets: eco-src, eco-synth, eco-patch, eco-layout.

ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := eco/revision3.patch
ECO_COPIED   := rtl tb model designs
ECO_NETLIST  := $(ECO_BUILD)/synth/tl1_top.v
ECO_DATA     := $(ECO_BUILD)/patch/patch.tcl
ECO_FINAL    := $(ECO_BUILD)/final
ECO_RESULTS  := $(TOP_WORK)/results/asap7/tl1_top/eco
ECO_LOGS     := $(TOP_WORK)/logs/asap7/tl1_top/eco
ECO_ORFS     = $(TOP_LATE_ORFS) FLOW_VARIANT=eco
ECO_TOP_RTL  = $(call design_field,$(ECO_SRC)/designs/tl1_top.json,files)
ECO_CELL_LEFS = $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

.PHONY: eco-src eco-synth eco-patch eco-layout

# PATCHED COPY
# The frozen sources are copied and patched; the copy's design file names its own sources, so that sign-off's bench
# and the simulator read the patched RTL and bench.
eco-src: $(ECO_SRC)/designs/tl1_top.json

$(ECO_BUILD)/src.sha: FORCE
	$(call top_digest,$(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f) $(ECO_PATCHES),)

$(ECO_SRC)/designs/tl1_top.json: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(patch) &&) true
	! find $(ECO_SRC) -name '*.rej' | grep .
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/designs/*.json
	grep -c '"$(ECO_SRC)/rtl/' $(ECO_SRC)/designs/tl1_top.json

# SYNTHESIS
# The patched RTL with the release's script, libraries and settings
eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/designs/tl1_top.json FORCE | $(BANK_VIEWS)/tl1_bank.lef
	$(call top_digest,$(ECO_TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_LIBS) $(TOP_LEFS) tools/top_synth.tcl,$(TOP_SYNTH_DONT_USE))

$(eval $(call top_synth_rule,$(ECO_NETLIST),ECO_TOP_RTL,eco-synth))

# CONE PATCH
eco-patch: $(ECO_DATA)

$(ECO_DATA): $(ECO_NETLIST) $(TOP_NETLIST) scripts/eco_cone.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cone.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) --module u_alarm \
	  --lef $(ECO_CELL_LEFS) --out $@ | tee $(@D)/eco_cone.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT
# The ECO stage edits release 1.1's routed database into the flow's variant eco, whose final report and GDS merge
# are the flow's own.
eco-layout: $(ECO_FINAL)/tl1_top.def

$(ECO_FINAL)/inputs.sha: FORCE
	$(call top_digest,$(ECO_DATA) flow/top/eco.tcl flow/top/route.mk flow/common/final_timing.tcl \
	  flow/top/layer_rc.tcl $(TOP_FINAL)/tl1_top.odb $(BANK_FINAL)/tl1_bank.gds,)

$(ECO_FINAL)/tl1_top.def: $(ECO_FINAL)/inputs.sha $(ECO_DATA) $(TOP_FINAL)/tl1_top.def
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(@D)/tl1_top.* $(@D)/timing.rpt $(@D)/eco.rpt
	mkdir -p $(ECO_RESULTS) $(@D)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	/usr/bin/time -f 'eco-layout: %e s, %M kB' $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
	  ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_START_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ECO_PATCH=$(CURDIR)/$(ECO_DATA) ECO_REPORT=$(CURDIR)/$(@D)/eco.rpt RUN_LOG_NAME_STEM=eco_1_edit \
	  > $(@D)/eco_edit.log 2>&1 || { tail -30 $(@D)/eco_edit.log; exit 1; }
	test -s $(ECO_RESULTS)/6_1_fill.odb
	/usr/bin/time -f 'eco-final: %e s, %M kB' $(ECO_ORFS) do-6_report do-gds > $(@D)/eco_final.log 2>&1 \
	  || { tail -30 $(@D)/eco_final.log; exit 1; }
	! grep -E '^\[ERROR\]' $(ECO_LOGS)/6_1_merge.log
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/final_timing.tcl \
	  TIMING_REPORT=$(CURDIR)/$(@D)/timing.rpt RUN_LOG_NAME_STEM=6_final_timing > $(@D)/eco_timing.log 2>&1 \
	  || { tail -30 $(@D)/eco_timing.log; exit 1; }
	$(foreach kind,odb gds v spef,cp $(ECO_RESULTS)/6_final.$(kind) $(@D)/tl1_top.$(kind) &&) true
	cp $(ECO_RESULTS)/6_final.def $@
	grep -E '^(cells added|dead gates|nets rerouted|antenna|fill)' $(@D)/eco.rpt | cut -c1-160
	grep -E '^scene' $(@D)/timing.rpt

# HAND-OFF VIEWS
# The ECO top's LEF and Liberty, one session a corner, and its constraints by mode, as for release 1.1's top
ECO_VIEWS_ORFS = $(TOP_VIEWS_ORFS) FLOW_VARIANT=eco

.PHONY: eco-abstract eco-sdc
eco-abstract: $(ECO_FINAL)/views/tl1_top.lef

ECO_SDC_DIR := $(ECO_BUILD)/sdc
$(eval $(call top_view_rules,$(ECO_FINAL),$(ECO_SDC_DIR),ECO_VIEWS_ORFS,ECO_ORFS))

eco-sdc: $(ECO_SDC_DIR)/tl1_top.func.sdc $(ECO_SDC_DIR)/tl1_top.shift.sdc

# CHECKS ON THE ECO
# Release 1.1's own checks, run on the patched copy's RTL and bench and on the ECO's layout
ECO_SIGNOFF  := build/signoff/tl1_top_eco
ECO_SIM       = $(SIM_BUILD)/eco
ECO_SIM_RTL   = $(filter-out %/tl1_sensor.sv,$(ECO_TOP_RTL))
ECO_SIM_MODELS = $(ECO_SRC)/tb/tl1_sim_pkg.sv $(sort $(wildcard $(ECO_SRC)/tb/models/*.sv))
ECO_SIM_BENCH = $(ECO_SIM_MODELS) $(SIM_CELLS) $(ECO_SRC)/model/tl1_ref_pkg.sv $(ECO_SRC)/tb/tl1_bank_monitor.sv \
  $(ECO_SRC)/tb/tl1_tb.sv
ECO_SIM_MAKE = $(SIM_MAKE) SIM_MODELS='$(ECO_SIM_MODELS)' SIM_BENCH='$(ECO_SIM_BENCH)' SIM_TOP_RTL='$(ECO_SIM_RTL)'
ECO_START_SEEDS ?= 1 2 3 4

.PHONY: eco-scan eco-reset eco-alarm-gatesim eco-bench-monitor eco-random-start eco-bench-cases eco-flat-timing \
  eco-targets eco-floorplan

eco-scan: $(ECO_FINAL)/tl1_top.def
	$(SIM_MAKE) scan-sim-top SIM_TOP_NETLIST=$(ECO_FINAL)/tl1_top.v SCAN_TOP_OUT=$(ECO_SIM)/scan_top

eco-reset: $(ECO_FINAL)/tl1_top.def eco-src
	$(ECO_SIM_MAKE) reset-xsim-rtl RESET_RTL_OUT=$(ECO_SIM)/reset_rtl
	$(ECO_SIM_MAKE) reset-xsim-gate SIM_TOP_NETLIST=$(ECO_FINAL)/tl1_top.v RESET_GATE_OUT=$(ECO_SIM)/reset_gate

# The alarm run on the routed ECO netlist gives both figures: the onset and the hold.
eco-alarm-gatesim: $(ECO_FINAL)/tl1_top.def eco-src
	$(ECO_SIM_MAKE) alarm-gatesim SIM_TOP_NETLIST=$(ECO_FINAL)/tl1_top.v ALARM_GATE_OUT=$(ECO_SIM)/alarm_gate
	$(PYTHON) scripts/check_figure.py $(ECO_SIM)/alarm_gate/sim.log alarm_hold_cycles 16 --min 16

# Every run of the patched bench with the bank monitor, the alarm run among them
eco-bench-monitor: eco-src
	$(ECO_SIM_MAKE) bench-monitor MONITOR_SKIP= MONITOR_DESIGN=$(ECO_SRC)/designs/tl1_top.json \
	  MONITOR_OUT=$(ECO_SIM)/bank_monitor

eco-random-start: eco-src
	$(ECO_SIM_MAKE) random-start START_OUT=$(ECO_SIM)/random_start START_SEEDS='$(ECO_START_SEEDS)'

# BAD CASES
# The patched RTL with a hold of 15 and of 17, and release 1.1's alarm unit with none, must each fail the alarm
# run, and so must a collision replay that ignores the hold; so must a log whose hold figure is 15 or 17.
ECO_CASES = $(ECO_SIM)/cases

define eco_hold_case
	mkdir -p $(ECO_CASES)/hold_$(1)
	sed -e "s/HOLD = 5'd16;/HOLD = 5'd$(1);/" $(ECO_SRC)/rtl/tl1_alarm.sv > $(ECO_CASES)/hold_$(1)/tl1_alarm.sv
	grep -F "HOLD = 5'd$(1);" $(ECO_CASES)/hold_$(1)/tl1_alarm.sv
	$(call bench_sim,$(filter-out %/tl1_alarm.sv,$(ECO_SIM_RTL)) $(ECO_CASES)/hold_$(1)/tl1_alarm.sv,$(ECO_CASES)/hold_$(1),\
	  +test=alarm)
	$(call bench_fail,$(ECO_CASES)/hold_$(1),$(2))
endef

eco-bench-cases: eco-src $(SIM_VT_FILES)
	rm -rf $(ECO_CASES)
	$(call eco_hold_case,15,'but the alarm held dispatch in cycle')
	$(call eco_hold_case,17,'dispatch may resume at edge')
	$(call bench_sim,$(ECO_SIM_RTL),$(ECO_CASES)/replay_no_hold,+test=alarm_raise +bad=replay_no_hold)
	$(call bench_fail,$(ECO_CASES)/replay_no_hold,': latency ')
	$(call bench_sim,$(filter-out %/tl1_alarm.sv,$(ECO_SIM_RTL)) rtl/tl1_alarm.sv,$(ECO_CASES)/release_1_1,+test=alarm)
	$(call bench_fail,$(ECO_CASES)/release_1_1,'a hold of 0 cycles')
	! $(PYTHON) scripts/check_figure.py tests/cases/alarm_hold_15.log alarm_hold_cycles 16 --min 16
	! $(PYTHON) scripts/check_figure.py tests/cases/alarm_hold_17.log alarm_hold_cycles 16 --min 16
	@echo "eco-bench-cases: every bad case failed as expected"
eco-bench-cases: SIM_BENCH = $(ECO_SIM_BENCH)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(ECO_SIGNOFF) FLAT_OUT=$(ECO_BUILD)/flat

eco-targets:
	$(MAKE) --no-print-directory check-targets TARGETS_TOP_DEF=$(ECO_FINAL)/tl1_top.def \
	  TARGETS_TOP_NETLIST=$(ECO_NETLIST) TARGETS_SIGNOFF=$(ECO_SIGNOFF)

eco-floorplan: $(ECO_FINAL)/tl1_top.def
	FLOORPLAN_LEVEL=top FLOORPLAN_DEF=$(ECO_FINAL)/tl1_top.def $(FLOORPLAN_CHECK)
