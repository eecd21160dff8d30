# The scan-output gates as a metal-only ECO on the routed base levels (release 1.3's bank, the top laid out in
# release 1.5), run by laypnr through the flow, each level in a build folder of its own. Targets: bank-eco, bank-eco-abstract, top-eco, top-eco-abstract.
# Each final GDS is written with its dates at zero, so that a rebuild gives the same file that the DRC draws read.

ECO_SCRIPT := flow/eco/scan_gate.tcl

# BANK
BANK_ECO         := build/tl1_bank_eco
BANK_ECO_WORK    := $(CURDIR)/$(BANK_ECO)/place
BANK_ECO_RESULTS := $(BANK_ECO_WORK)/results/asap7/tl1_bank/base
BANK_ECO_LOGS    := $(BANK_ECO_WORK)/logs/asap7/tl1_bank/base
BANK_ECO_VIEWS   := $(BANK_ECO)/views
BANK_ECO_ORFS     = $(subst WORK_HOME=$(CURDIR)/build/tl1_bank/place,WORK_HOME=$(BANK_ECO_WORK),$(bank_LATE_ORFS))

.PHONY: bank-eco bank-eco-abstract top-eco top-eco-abstract
bank-eco: $(BANK_ECO)/final/tl1_bank.def
bank-eco-abstract: $(BANK_ECO_VIEWS)/tl1_bank.lef

$(BANK_ECO)/final/inputs.sha: FORCE
	$(call write_stamp,$(ECO_SCRIPT) scripts/gds_dates.py flow/bank/route.mk flow/bank/config.mk flow/common/final_timing.tcl \
	  build/tl1_bank/final/tl1_bank.odb build/tl1_bank/place/results/asap7/tl1_bank/base/6_final.sdc,$(tool_versions))

# $(1) the ECO's folder, $(2) the design, $(3) its flow call, $(4) its results, $(5) its logs, $(6) the start's
# results, $(7) the chain ends that get a gate
define eco_stage
	rm -rf $(4) $(5) $(@D)/$(2).* $(@D)/timing.rpt $(@D)/eco.rpt
	mkdir -p $(4) $(@D)
	cp $(strip $(6))/6_final.sdc $(4)/6_1_fill.sdc
	/usr/bin/time -f '$(2) eco: %e s, %M kB' $(3) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) \
	  ECO_START_DB=$(strip $(6))/6_final.odb ECO_START_SDC=$(strip $(6))/6_final.sdc ECO_CHAIN_ENDS=$(7) \
	  ECO_REPORT=$(CURDIR)/$(@D)/eco.rpt RUN_LOG_NAME_STEM=6_0_eco > $(@D)/eco_edit.log 2>&1 \
	  || { tail -30 $(@D)/eco_edit.log; exit 1; }
	test -s $(4)/6_1_fill.odb
	/usr/bin/time -f '$(2) eco final: %e s, %M kB' $(3) do-6_report do-gds > $(@D)/eco_final.log 2>&1 \
	  || { tail -30 $(@D)/eco_final.log; exit 1; }
	! grep -E '^\[ERROR\]' $(5)/6_1_merge.log
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/common/final_timing.tcl TIMING_REPORT=$(CURDIR)/$(@D)/timing.rpt \
	  RUN_LOG_NAME_STEM=6_final_timing > $(@D)/eco_timing.log 2>&1 || { tail -30 $(@D)/eco_timing.log; exit 1; }
	$(foreach kind,odb gds v spef,cp $(4)/6_final.$(kind) $(@D)/$(2).$(kind) &&) true
	$(PYTHON) scripts/gds_dates.py $(@D)/$(2).gds
	cp $(4)/6_final.def $@
	grep -E '^(gates needed|gate |use |antenna)' $(@D)/eco.rpt
	grep -E '^scene' $(@D)/timing.rpt
endef

$(BANK_ECO)/final/tl1_bank.def: $(BANK_ECO)/final/inputs.sha build/tl1_bank/final/tl1_bank.def
	$(call eco_stage,$(BANK_ECO),tl1_bank,$(BANK_ECO_ORFS),$(BANK_ECO_RESULTS),$(BANK_ECO_LOGS),\
	  $(CURDIR)/build/tl1_bank/place/results/asap7/tl1_bank/base,4)

# The ECO bank's LEF and Liberty, one session a corner
$(BANK_ECO_VIEWS)/tl1_bank.lef: $(BANK_ECO)/final/tl1_bank.def flow/common/abstract.tcl constraints/tl1_bank.sdc
	rm -f $(@D)/tl1_bank* $(@D)/abstract.log
	mkdir -p $(@D)
	$(foreach corner,slow:ss typical:tt fast:ff,$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  VIEW_DB=6_final.odb CORNERS=$(word 1,$(subst :, ,$(corner))) \
	  VIEW_LIB=$(CURDIR)/$(@D)/tl1_bank_$(word 2,$(subst :, ,$(corner))).lib VIEW_LEF=$(CURDIR)/$@ \
	  RUN_LOG_NAME_STEM=abstract_$(word 2,$(subst :, ,$(corner))) >> $(@D)/abstract.log 2>&1 &&) true
	test -s $@ && test -s $(@D)/tl1_bank_ss.lib && test -s $(@D)/tl1_bank_tt.lib && test -s $(@D)/tl1_bank_ff.lib

# TOP
# The top's ECO times the banks by the ECO bank's views and merges the ECO bank's GDS.
TOP_ECO         := build/tl1_top_eco
TOP_ECO_WORK    := $(CURDIR)/$(TOP_ECO)/place
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/asap7/tl1_top/base
TOP_ECO_LOGS    := $(TOP_ECO_WORK)/logs/asap7/tl1_top/base
ECO_BANK_GDS    := $(BANK_ECO)/final/tl1_bank.gds
TOP_ECO_ORFS     = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(TOP_ECO_WORK),$(subst \
  BANK_VIEWS=$(CURDIR)/$(BANK_VIEWS),BANK_VIEWS=$(CURDIR)/$(BANK_ECO_VIEWS),$(TOP_LATE_ORFS))) \
  BANK_GDS=$(CURDIR)/$(ECO_BANK_GDS)

top-eco: $(TOP_ECO)/final/tl1_top.def
top-eco-abstract: $(TOP_ECO)/final/views/tl1_top.lef

$(TOP_ECO)/final/inputs.sha: FORCE
	$(call write_stamp,$(ECO_SCRIPT) scripts/gds_dates.py flow/top/route.mk flow/top/config.mk flow/common/final_timing.tcl \
	  flow/top/layer_rc.tcl $(TOP_FINAL)/tl1_top.odb $(TOP_RESULTS)/6_final.sdc $(ECO_BANK_GDS) \
	  $(BANK_ECO_VIEWS)/tl1_bank_ss.lib $(BANK_ECO_VIEWS)/tl1_bank_ff.lib,$(tool_versions))

$(TOP_ECO)/final/tl1_top.def: $(TOP_ECO)/final/inputs.sha $(TOP_FINAL)/tl1_top.def $(BANK_ECO_VIEWS)/tl1_bank.lef
	$(call eco_stage,$(TOP_ECO),tl1_top,$(TOP_ECO_ORFS),$(TOP_ECO_RESULTS),$(TOP_ECO_LOGS),$(TOP_RESULTS),10)

TOP_ECO_VIEWS_ORFS = $(subst flow/top/route.mk,flow/top/views.mk,$(TOP_ECO_ORFS))

$(TOP_ECO)/final/views/tl1_top.lef: $(TOP_ECO)/final/tl1_top.def flow/common/abstract.tcl flow/top/views.mk $(TOP_SDC)
	rm -f $(@D)/*
	mkdir -p $(@D)
	$(foreach corner,slow:ss typical:tt fast:ff,$(TOP_ECO_VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  VIEW_DB=6_final.odb CORNERS=$(word 1,$(subst :, ,$(corner))) \
	  VIEW_LIB=$(CURDIR)/$(@D)/tl1_top_$(word 2,$(subst :, ,$(corner))).lib VIEW_LEF=$(CURDIR)/$@ \
	  RUN_LOG_NAME_STEM=abstract_$(word 2,$(subst :, ,$(corner))) >> $(@D)/../abstract.log 2>&1 &&) true
	test -s $@ && test -s $(@D)/tl1_top_ss.lib && test -s $(@D)/tl1_top_tt.lib && test -s $(@D)/tl1_top_ff.lib

# PATCHED TESTBENCH
include tools/eco_bench.mk

# BAD CASES OF THE SIMULATIONS
# Release 1.3's netlists must fail the reset run that counts scan_out, and its bank the scan run that holds scan_out
# at 0 while scan_en is low.
ECO_SIM_CASES := $(SIM_BUILD)/eco/cases

eco-sim-cases: $(SIM_VT_FILES)
	mkdir -p $(ECO_SIM_CASES)
	! $(SIM_MAKE) reset-xsim-gate RESET_SCAN_OUT=1 RESET_GATE_OUT=$(ECO_SIM_CASES)/reset_release_1_3 \
	  > $(ECO_SIM_CASES)/reset_release_1_3.log 2>&1
	grep -E '^FAIL scan_out: unknown in [0-9]+ cycles' $(ECO_SIM_CASES)/reset_release_1_3.log
	! $(SIM_MAKE) scan-sim-bank SCAN_GATED=1 SCAN_BANK_OUT=$(ECO_SIM_CASES)/scan_release_1_3 \
	  > $(ECO_SIM_CASES)/scan_release_1_3.log 2>&1
	grep -E 'scan_out\[[0-9]+\] is [01x] while scan_en is 0' $(ECO_SIM_CASES)/scan_release_1_3.log
.PHONY: eco-sim-cases
