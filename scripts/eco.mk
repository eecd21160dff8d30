# ECO REPORT
# The nets that the ECO rerouted, the scan outputs' slack in both modes at SS and FF before and after, the load and
# transition of every spare that drives a new connection, and the delay from scan_en to each scan output. Timing
# reads each sign-off run's own netlist and parasitics.
ECO_REPORT_OUT ?= build/eco_report
ECO_TIMING = sta -no_init -no_splash -threads 2 -exit scripts/eco_timing.tcl
ECO_LIB_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_MEMORIES := fakeram_256x128 fakeram7_128x64 fakeram7_64x28

# $(1) is the corner, SS or FF
eco_cells = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(ECO_LIB_KIT)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
corner_suffix = $(if $(filter SS,$(1)),ss,ff)

# $(1) is the sign-off configuration, $(2) its design, $(3) the bank views it reads, $(4) the ECO folder whose
# report names the spare gates in use (empty before the ECO)
define eco_timing_rules
eco_libs.$(1).SS = $$(call eco_cells,SS) $$(if $$(filter tl1_bank,$(2)),$$(foreach memory,$$(ECO_MEMORIES),\
  $$(ECO_LIB_KIT)/$$(memory).lib),$(3)/tl1_bank_ss.lib views/tl1_sensor_ss.lib)
eco_libs.$(1).FF = $$(call eco_cells,FF) $$(if $$(filter tl1_bank,$(2)),$$(foreach memory,$$(ECO_MEMORIES),\
  $$(ECO_LIB_KIT)/$$(memory).lib),$(3)/tl1_bank_ff.lib views/tl1_sensor_ff.lib)

$$(ECO_REPORT_OUT)/$(1).timing: build/signoff/$(1)/report.json scripts/eco_timing.tcl
	mkdir -p $$(@D)/$(1)
	rm -f $$@
	drivers="$$(if $(4),$$$$(awk '$$$$1 == "use" { for (cell = 3; cell <= NF; cell++) print $$$$cell "/Y" }' $(4)/final/eco.rpt))"; \
	status=0; \
	for run in func:SS func:FF shift:SS shift:FF $(if $(4),enable:SS); do \
	  mode=$$$${run%:*}; corner=$$$${run#*:}; free=0; \
	  if [ $$$$mode = enable ]; then mode=func; free=1; fi; \
	  libs="$$(eco_libs.$(1).SS)"; if [ $$$$corner = FF ]; then libs="$$(eco_libs.$(1).FF)"; fi; \
	  ECO_TIMING_DESIGN=$(2) ECO_TIMING_MODE=$$$$mode ECO_TIMING_CORNER=$$$$corner ECO_TIMING_ENABLE_FREE=$$$$free \
	    ECO_TIMING_WORK=$$(@D)/$(1) ECO_TIMING_LIBS="$$$$libs" ECO_TIMING_NETLIST=build/signoff/$(1)/layout/final.v \
	    ECO_TIMING_SPEF=build/signoff/$(1)/parasitics/$$$$corner.spef ECO_TIMING_DRIVERS="$$$$drivers" \
	    $$(ECO_TIMING) > $$(@D)/$(1)/$$$$run.log 2>&1 || status=1; \
	  grep -E '^(slack|drive|scan_en to|FAIL)' $$(@D)/$(1)/$$$$run.log >> $$@.new || status=1; \
	done; \
	! grep '^FAIL' $$@.new && [ $$$$status -eq 0 ] && mv $$@.new $$@
endef
$(eval $(call eco_timing_rules,tl1_bank,tl1_bank,build/tl1_bank/views,))
$(eval $(call eco_timing_rules,tl1_bank_eco,tl1_bank,build/tl1_bank_eco/views,build/tl1_bank_eco))
$(eval $(call eco_timing_rules,tl1_top,tl1_top,build/tl1_bank/views,))
$(eval $(call eco_timing_rules,tl1_top_eco,tl1_top,build/tl1_bank_eco/views,build/tl1_top_eco))

# $(1) the level, $(2) the design, $(3) the gated chain ends
define eco_report_rules
$$(ECO_REPORT_OUT)/$(1).nets: build/$(1)/final/$(2).def build/$(2)/final/$(2).def scripts/eco_nets.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/eco_nets.py --old build/$(2)/final/$(2).def --new build/$(1)/final/$(2).def > $$@.new
	mv $$@.new $$@

$$(ECO_REPORT_OUT)/$(1).txt: build/$(1)/final/eco.rpt $$(ECO_REPORT_OUT)/$(1).nets $$(ECO_REPORT_OUT)/$(2).timing \
  $$(ECO_REPORT_OUT)/$(1).timing
	{ echo "# $(1): gate choice"; cat build/$(1)/final/eco.rpt; echo "# $(1): rerouted nets"; \
	  cat $$(ECO_REPORT_OUT)/$(1).nets; echo "# $(2), base layout"; cat $$(ECO_REPORT_OUT)/$(2).timing; \
	  echo "# $(1), after the ECO"; cat $$(ECO_REPORT_OUT)/$(1).timing; } > $$@
	test $$$$(grep -c '^drive .* SS:' $$@) -eq $$$$(awk '$$$$1 == "use" { count += NF - 2 } END { print count * 3 }' \
	  build/$(1)/final/eco.rpt)
	test $$$$(grep -c '^slack scan_out' $$(ECO_REPORT_OUT)/$(1).timing) -eq $$$$(grep -c '^slack scan_out' \
	  $$(ECO_REPORT_OUT)/$(2).timing)
	grep -E '^(gates needed|use|nets rerouted)' $$@
endef
$(eval $(call eco_report_rules,tl1_bank_eco,tl1_bank,4))
$(eval $(call eco_report_rules,tl1_top_eco,tl1_top,10))

eco-report: $(ECO_REPORT_OUT)/tl1_bank_eco.txt $(ECO_REPORT_OUT)/tl1_top_eco.txt
.PHONY: eco-report

# REBUILD CHECK
# The base bank is release 1.3's: its DEF and netlist rebuilt byte for byte, and its GDS equal with the dates aside,
# against the digests of run 021. Release 1.3's top lines are left out, since the top is laid out anew from release
# 1.5 on. With REBUILD_REFERENCE naming that run's build folder, the GDS is also compared by KLayout's LayoutDiff.
REBUILD_DIGESTS := runs/release_1_3.sha256
REBUILD_LEVELS ?= tl1_bank
REBUILD_REFERENCE ?=
REBUILD_CHECK = $(PYTHON_EXE) scripts/rebuild_check.py

$(ECO_REPORT_OUT)/rebuild.sha256: $(REBUILD_DIGESTS) FORCE
	mkdir -p $(@D)
	awk '/^#/ || $(foreach level,$(REBUILD_LEVELS),$$2 ~ "^build/$(level)/" ||) 0' $< > $@
	grep -q -v '^#' $@

rebuild-check: $(ECO_REPORT_OUT)/rebuild.sha256
	$(REBUILD_CHECK) --digests $< $(if $(REBUILD_REFERENCE),--reference $(REBUILD_REFERENCE))

# The ECO bank's GDS held against release 1.3's digest must fail, and so must an unread line
rebuild-check-cases:
	mkdir -p $(ECO_REPORT_OUT)/cases
	awk '$$2 == "build/tl1_bank/final/tl1_bank.gds" { print $$1 "  build/tl1_bank_eco/final/tl1_bank.gds" }' \
	  $(REBUILD_DIGESTS) > $(ECO_REPORT_OUT)/cases/eco_bank.sha256
	! $(REBUILD_CHECK) --digests $(ECO_REPORT_OUT)/cases/eco_bank.sha256 > $(ECO_REPORT_OUT)/cases/eco_bank.log
	grep -x 'FAIL build/tl1_bank_eco/final/tl1_bank.gds: differs from the released file (dates aside)' \
	  $(ECO_REPORT_OUT)/cases/eco_bank.log
	{ cat $(REBUILD_DIGESTS); echo "truncated"; } > $(ECO_REPORT_OUT)/cases/unread.sha256
	! $(REBUILD_CHECK) --digests $(ECO_REPORT_OUT)/cases/unread.sha256 > $(ECO_REPORT_OUT)/cases/unread.log
	grep -E '^FAIL .*unread.sha256:[0-9]+: not read: truncated$$' $(ECO_REPORT_OUT)/cases/unread.log
.PHONY: rebuild-check rebuild-check-cases

# HAND-OFF BANK
# The handed-off top GDS must carry the handed-off ECO bank in all four places, and must not match the base bank.
BANK_CHECK = $(PYTHON_EXE) scripts/gds_bank_check.py

handoff-bank-check:
	$(BANK_CHECK) --top build/handoff/gds/tl1_top.gds --bank build/handoff/gds/tl1_bank.gds

handoff-bank-check-cases:
	mkdir -p $(ECO_REPORT_OUT)/cases
	! $(BANK_CHECK) --top build/handoff/gds/tl1_top.gds --bank build/tl1_bank/final/tl1_bank.gds \
	  > $(ECO_REPORT_OUT)/cases/handoff_bank.log
	grep -E '^FAIL the tl1_bank cell of .* differs from build/tl1_bank/final/tl1_bank.gds .*polygons differ' \
	  $(ECO_REPORT_OUT)/cases/handoff_bank.log
.PHONY: handoff-bank-check handoff-bank-check-cases

# CHAIN TABLES
# Every chain keeps the base layout's length and polarity: the trace tables of the scan shift runs before and after the
# ECO must agree in chain, length and inversion.
chain_columns = awk '{ print $$1, $$2, $$3 }' $(1)

eco-chain-tables:
	status=0; \
	for level in bank top; do \
	  if diff <($(call chain_columns,build/sim/scan_$$level/chains.txt)) \
	    <($(call chain_columns,build/sim/eco/scan_$$level/chains.txt)); then \
	    echo "PASS chains of $$level: $$(wc -l < build/sim/eco/scan_$$level/chains.txt) chains, lengths and polarities as in the base layout"; \
	  else echo "FAIL chains of $$level differ from the base layout's"; status=1; fi; \
	done; \
	exit $$status

# A table with chain 0's polarity turned must fail
eco-chain-tables-cases:
	mkdir -p $(ECO_REPORT_OUT)/cases/sim/eco/scan_bank $(ECO_REPORT_OUT)/cases/sim/scan_bank
	awk 'NR == 1 { $$3 = 1 - $$3 } { print }' build/sim/eco/scan_bank/chains.txt \
	  > $(ECO_REPORT_OUT)/cases/sim/eco/scan_bank/chains.txt
	! diff <($(call chain_columns,build/sim/scan_bank/chains.txt)) \
	  <($(call chain_columns,$(ECO_REPORT_OUT)/cases/sim/eco/scan_bank/chains.txt)) > $(ECO_REPORT_OUT)/cases/chains.log
	grep -E '^> 0 [0-9]+ [01]$$' $(ECO_REPORT_OUT)/cases/chains.log
.PHONY: eco-chain-tables eco-chain-tables-cases
