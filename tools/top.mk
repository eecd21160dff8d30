# tl1_top through placement: gatesyn, then the OpenROAD flow scripts run by laypnr.
# Targets: top-synth, top-floorplan, top-place. A stage is redone only when the content of
# its inputs changes: each stage keeps a digest of its inputs and settings.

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

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/partial
	mkdir -p $(@D)/partial
	SYNTH_DIR=$(@D)/partial SYNTH_FILES='$(TOP_RTL)' SYNTH_LIBS='$(TOP_SYNTH_LIBS)' SYNTH_LEFS='$(TOP_LEFS)' \
	  SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SIGNOFF_MODE=func SCAN_EN_FREE=1 NUM_CORES=$(TOP_THREADS) \
	  /usr/bin/time -f 'top-synth: %e s, %M kB' gatesyn tools/top_synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001|^top-synth' $(@D)/synth.log
	mv $(@D)/partial/stages $(@D)/stages
	mv $(@D)/partial/tl1_top.v $@
	rmdir $(@D)/partial

# FLOORPLAN
# A new netlist, constraints, view or hook throws away the flow's results from the floorplan on.
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/floorplan.sha: $(TOP_NETLIST) FORCE
	$(call top_digest,$(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) flow/top/config.mk flow/top/geometry.tcl \
	  flow/common/scan_swap.tcl flow/top/macro_place.tcl flow/top/keepout.tcl \
	  flow/top/pdn.tcl flow/top/pins.tcl,$(TOP_DONT_USE) $(TOP_VTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/floorplan.sha
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	/usr/bin/time -f 'top-floorplan: %e s, %M kB' $(TOP_ORFS) floorplan

# PLACEMENT
top-place: $(TOP_DEF)

$(TOP_RESULTS)/place.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_digest,$(TOP_RESULTS)/2_floorplan.odb flow/top/regions.tcl flow/top/scan_stitch.tcl flow/top/place_report.tcl,$(TOP_DENSITY))

$(TOP_DEF): $(TOP_RESULTS)/place.sha
	rm -f $(TOP_RESULTS)/3_*
	/usr/bin/time -f 'top-place: %e s, %M kB' $(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.def $@
	cd $(TOP_BUILD)/place && QT_QPA_PLATFORM=offscreen TOP_DEF=3_place.def \
	  TOP_LEFS='$(abspath $(TOP_LEFS))' TOP_IMAGE=top.png openroad -no_splash -exit $(CURDIR)/flow/top/picture.tcl > picture.log 2>&1 \
	  || { tail -20 picture.log; exit 1; }
	@grep -h -E '^(wns|tns|utilization|routability)' $(TOP_REPORTS)/top_place.rpt
