# TARGET CHECKS
# SLVT share, utilization, sensor keep-out and clearance, and IR drop at the sensor pins
TARGETS_BUILD ?= build/targets
TARGETS_BANK_DEF ?= build/tl1_bank/final/tl1_bank.def
TARGETS_TOP_DEF ?= build/tl1_top/final/tl1_top.def
TARGETS_BANK_NETLIST ?= build/tl1_bank/synth/tl1_bank.v
TARGETS_TOP_NETLIST ?= build/tl1_top/synth/tl1_top.v
TARGETS_BANK_LEF ?= build/tl1_bank/views/tl1_bank.lef
TARGETS_SIGNOFF ?= build/signoff/tl1_top

CELL_CHECK := python3 scripts/check_cells.py
SENSOR_CHECK := openroad -no_init -exit scripts/check_sensor.tcl
SENSOR_IR_CHECK := python3 scripts/check_sensor_ir.py

# Every check runs, and the target fails at the end if any of them failed.
check-targets:
	status=0; \
	$(CELL_CHECK) --bank-def $(TARGETS_BANK_DEF) --top-def $(TARGETS_TOP_DEF) --bank-netlist $(TARGETS_BANK_NETLIST) \
	  --top-netlist $(TARGETS_TOP_NETLIST) --bank-lef $(TARGETS_BANK_LEF) || status=1; \
	SENSOR_DEF=$(TARGETS_TOP_DEF) SENSOR_BANK_LEF=$(TARGETS_BANK_LEF) $(SENSOR_CHECK) || status=1; \
	$(SENSOR_IR_CHECK) --out $(TARGETS_SIGNOFF) || status=1; \
	exit $$status

# Each bad case must fail the check, and on the item it was made for
CASES_LOG := $(TARGETS_BUILD)/cases

check-targets-cases:
	mkdir -p $(CASES_LOG)
	! $(CELL_CHECK) --bank-def tests/cases/targets_bank_bad.def --top-def tests/cases/targets_top_bad.def \
	  --bank-netlist tests/cases/targets_bank_bad.v --top-netlist tests/cases/targets_top_bad.v \
	  --bank-lef tests/cases/floorplan_bank_outline.lef > $(CASES_LOG)/cells.log
	for item in slvt_bank slvt_top slvt_design outline_bank start_bank utilization_bank; do \
	  grep "^FAIL $$item:" $(CASES_LOG)/cells.log || exit 1; \
	done
	! SENSOR_DEF=tests/cases/targets_sensor_bad.def SENSOR_BANK_LEF=tests/cases/floorplan_bank_outline.lef \
	  $(SENSOR_CHECK) > $(CASES_LOG)/sensor.log
	grep -E "^FAIL sensor_keepout: .* u_near " $(CASES_LOG)/sensor.log
	grep -E "^FAIL sensor_clearance: .*\(M2 1 M4 1\)" $(CASES_LOG)/sensor.log
	! $(SENSOR_IR_CHECK) --ir tests/cases/targets_ir_drop --def tests/cases/targets_sensor_bad.def > $(CASES_LOG)/ir_drop.log
	grep "^FAIL sensor_ir_vdd: 1.143% .* of u_sensor " $(CASES_LOG)/ir_drop.log
	grep "^FAIL sensor_ir_vss: 1.143% .* on the sensor's VSS pins " $(CASES_LOG)/ir_drop.log
	! $(SENSOR_IR_CHECK) --ir tests/cases/targets_ir_missing --def tests/cases/targets_sensor_bad.def > $(CASES_LOG)/ir_missing.log
	grep "^FAIL sensor_ir_vdd: no row" $(CASES_LOG)/ir_missing.log
.PHONY: check-targets check-targets-cases

# SPARE CLUSTERS
# Clusters, their distances to every register and signal pin and the spare flops' clock leaves, read from each
# level's final layout. The tables in build/spares are the ones the integration notes quote.
SPARE_OUT := build/spares
SPARE_CASES := $(SPARE_OUT)/cases
SPARE_KIT := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELL_LEFS := $(foreach vt,L R SL,--lef $(SPARE_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare_lefs.tl1_bank := $(SPARE_CELL_LEFS) \
  $(foreach memory,fakeram_256x128 fakeram7_128x64 fakeram7_64x28,--lef $(SPARE_KIT)/$(memory).lef)
spare_lefs.tl1_top := $(SPARE_CELL_LEFS) --lef build/tl1_bank/views/tl1_bank.lef --lef views/tl1_sensor.lef
spare_bounds.tl1_bank := --bound 20
spare_bounds.tl1_top := --bound 25 --near u_alarm:10

# $(1) is the level, $(2) the DEF and $(3) the netlist
spare_check = python3 scripts/spare_ready.py --def $(2) --netlist $(3) $(spare_lefs.$(1)) $(spare_bounds.$(1))

spare-ready:
	mkdir -p $(SPARE_OUT)
	status=0; \
	$(foreach level,tl1_bank tl1_top,\
	  $(call spare_check,$(level),build/$(level)/final/$(level).def,build/$(level)/final/$(level).v) \
	    --table $(SPARE_OUT)/$(level).txt > $(SPARE_OUT)/$(level).log || status=1; \
	  grep -E '^(FAIL|PASS (register_distance|pin_distance|near_|spare_use|spare_share)|spare check)' \
	    $(SPARE_OUT)/$(level).log; ) \
	exit $$status

# Bad cases, copied from the bank's final layout at run time. Each must fail on its own item.
SPARE_BANK := build/tl1_bank/final/tl1_bank
SPARE_CLUSTER := spare_00

# Drops the COMPONENTS statements whose line starts with prefix and mends the count; fails unless it drops
# exactly the number wanted.
SPARE_DROP = awk -v prefix="$(1)" -v wanted=$(2) ' \
  FNR == NR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; \
    if (inside && index($$0, prefix) == 1) dropped++; next } \
  /^COMPONENTS / { inside = 1; print "COMPONENTS", $$2 - dropped, ";"; next } \
  /^END COMPONENTS/ { inside = 0 } \
  inside && index($$0, prefix) == 1 { if ($$NF != ";") bad = 1; next } \
  { print } \
  END { exit (bad || dropped != wanted) }'

spare-ready-cases:
	mkdir -p $(SPARE_CASES)
	@echo "case: the first cluster that is the only one within the bound of some register or pin, removed"
	$(call spare_check,tl1_bank,$(SPARE_BANK).def,$(SPARE_BANK).v) --table $(SPARE_CASES)/tl1_bank.txt \
	  > $(SPARE_CASES)/tl1_bank.log || true
	cluster=$$(awk '$$1 ~ /^spare_[0-9]+$$/ && $$NF > 0 { print $$1; exit }' $(SPARE_CASES)/tl1_bank.txt); \
	test -n "$$cluster" || { echo "no cluster is the only cover of a register or pin"; exit 1; }; \
	echo "removed $$cluster"; \
	$(call SPARE_DROP,    - $${cluster}_,14) $(SPARE_BANK).def $(SPARE_BANK).def > $(SPARE_CASES)/removed.def && \
	! $(call spare_check,tl1_bank,$(SPARE_CASES)/removed.def,$(SPARE_BANK).v) > $(SPARE_CASES)/removed.log && \
	! grep "^PASS spare_cluster: $$cluster " $(SPARE_CASES)/removed.log && \
	grep -E "^FAIL (register|pin)_distance: .* [1-9][0-9,]* of [0-9,]+ (register|pin)s beyond the bound" \
	  $(SPARE_CASES)/removed.log
	@echo "case: $(SPARE_CLUSTER)_flop clocked from the output of the bank's first clock gate"
	gated=$$(awk '$$1 ~ /^ICG/ { inside = 1 } \
	  inside && match($$0, /\.GCLK\([A-Za-z_][A-Za-z0-9_]*\)/) { print substr($$0, RSTART + 6, RLENGTH - 7); exit }' \
	  $(SPARE_BANK).v); \
	test -n "$$gated" && \
	sed '/^ SDFH[^ ]* $(SPARE_CLUSTER)_flop (/,/;$$/ s/\.CLK([^)]*)/.CLK('"$$gated"')/' $(SPARE_BANK).v \
	  > $(SPARE_CASES)/gated.v && \
	grep -q " $(SPARE_CLUSTER)_flop (.CLK($$gated)" $(SPARE_CASES)/gated.v && \
	! $(call spare_check,tl1_bank,$(SPARE_BANK).def,$(SPARE_CASES)/gated.v) > $(SPARE_CASES)/gated.log && \
	grep -E "^FAIL spare_clock: $(SPARE_CLUSTER)_flop CLK on $$gated: clock gate " $(SPARE_CASES)/gated.log
	@echo "case: $(SPARE_CLUSTER)_xor2 removed from the layout and the netlist"
	$(call SPARE_DROP,    - $(SPARE_CLUSTER)_xor2 ,1) $(SPARE_BANK).def $(SPARE_BANK).def > $(SPARE_CASES)/kind.def
	sed '/^ [A-Za-z0-9_]* $(SPARE_CLUSTER)_xor2 (/,/;$$/d' $(SPARE_BANK).v > $(SPARE_CASES)/kind.v
	! grep -q " $(SPARE_CLUSTER)_xor2 " $(SPARE_CASES)/kind.v
	! $(call spare_check,tl1_bank,$(SPARE_CASES)/kind.def,$(SPARE_CASES)/kind.v) > $(SPARE_CASES)/kind.log
	grep -E "^FAIL spare_cluster: $(SPARE_CLUSTER) no xor2; " $(SPARE_CASES)/kind.log
	@echo "case: a netlist statement that the reader does not take, and a missing DEF"
	sed 's/^endmodule$$/ assign scan_out[0] = scan_in[0];\nendmodule/' $(SPARE_BANK).v > $(SPARE_CASES)/assign.v
	! $(call spare_check,tl1_bank,$(SPARE_BANK).def,$(SPARE_CASES)/assign.v) > $(SPARE_CASES)/assign.log
	grep -E "^FAIL read: .*'assign' not read" $(SPARE_CASES)/assign.log
	! $(call spare_check,tl1_bank,$(SPARE_CASES)/none.def,$(SPARE_BANK).v) > $(SPARE_CASES)/missing.log
	grep "^FAIL setup: cannot read $(SPARE_CASES)/none.def" $(SPARE_CASES)/missing.log
	@echo "case: $(SPARE_CLUSTER)_nor2_0 B moved onto its cluster's other tie net, in the netlist and the DEF"
	sed '/^ [A-Za-z0-9_]* $(SPARE_CLUSTER)_nor2_0 (/,/;$$/ s/\.B($(SPARE_CLUSTER)_lo)/.B($(SPARE_CLUSTER)_hi)/' \
	  $(SPARE_BANK).v > $(SPARE_CASES)/other_tie.v
	grep -q "^    .B($(SPARE_CLUSTER)_hi));" $(SPARE_CASES)/other_tie.v
	sed -e 's/ ( $(SPARE_CLUSTER)_nor2_0 B )//' \
	  -e 's/^    - $(SPARE_CLUSTER)_hi ( $(SPARE_CLUSTER)_tiehi H )/& ( $(SPARE_CLUSTER)_nor2_0 B )/' \
	  $(SPARE_BANK).def > $(SPARE_CASES)/other_tie.def
	test $$(grep -c " ( $(SPARE_CLUSTER)_nor2_0 B )" $(SPARE_CASES)/other_tie.def) = 1
	! $(call spare_check,tl1_bank,$(SPARE_CASES)/other_tie.def,$(SPARE_CASES)/other_tie.v) \
	  > $(SPARE_CASES)/other_tie.log
	grep "^PASS def_spare_nets: " $(SPARE_CASES)/other_tie.log
	grep "^FAIL spare_fix: $(SPARE_CLUSTER)_nor2_0 in use " $(SPARE_CASES)/other_tie.log | \
	  grep -F "(B on $(SPARE_CLUSTER)_hi, placed on $(SPARE_CLUSTER)_lo)"
	@echo "case: the same move in the netlist alone"
	! $(call spare_check,tl1_bank,$(SPARE_BANK).def,$(SPARE_CASES)/other_tie.v) > $(SPARE_CASES)/netlist_only.log
	grep "^FAIL def_spare_nets: " $(SPARE_CASES)/netlist_only.log | \
	  grep -F "($(SPARE_CLUSTER)_nor2_0 B on $(SPARE_CLUSTER)_hi in the netlist, $(SPARE_CLUSTER)_lo in the DEF)"
.PHONY: spare-ready spare-ready-cases

# ECO LEVELS
# The same check on the ECO's layouts, with the report of the spare cells that each fix takes. The files can be
# pointed elsewhere on the command line.
SPARE_ECO_OUT := build/spares_eco
SPARE_ECO_BANK_DEF ?= build/tl1_bank_eco/final/tl1_bank.def
SPARE_ECO_BANK_NETLIST ?= build/tl1_bank_eco/final/tl1_bank.v
SPARE_ECO_BANK_USED ?= build/tl1_bank_eco/final/eco.rpt
SPARE_ECO_BANK_LEF ?= build/tl1_bank_eco/views/tl1_bank.lef
SPARE_ECO_TOP_DEF ?= build/tl1_top_eco/final/tl1_top.def
SPARE_ECO_TOP_NETLIST ?= build/tl1_top_eco/final/tl1_top.v
SPARE_ECO_TOP_USED ?= build/tl1_top_eco/final/eco.rpt
spare_lefs.tl1_bank_eco = $(spare_lefs.tl1_bank)
spare_lefs.tl1_top_eco = $(SPARE_CELL_LEFS) --lef $(SPARE_ECO_BANK_LEF) --lef views/tl1_sensor.lef
spare_bounds.tl1_bank_eco = $(spare_bounds.tl1_bank)
spare_bounds.tl1_top_eco = $(spare_bounds.tl1_top)
SPARE_ECO_SHOWN := ^(FAIL|PASS ((register|pin)_distance|near_|def_spare_nets|spare_fix|spare_use)|figure|spare check)

spare-ready-eco:
	mkdir -p $(SPARE_ECO_OUT)
	status=0; \
	$(call spare_check,tl1_bank_eco,$(SPARE_ECO_BANK_DEF),$(SPARE_ECO_BANK_NETLIST)) --used $(SPARE_ECO_BANK_USED) \
	  --table $(SPARE_ECO_OUT)/tl1_bank.txt > $(SPARE_ECO_OUT)/tl1_bank.log || status=1; \
	grep -E '$(SPARE_ECO_SHOWN)' $(SPARE_ECO_OUT)/tl1_bank.log; \
	$(call spare_check,tl1_top_eco,$(SPARE_ECO_TOP_DEF),$(SPARE_ECO_TOP_NETLIST)) --used $(SPARE_ECO_TOP_USED) \
	  --table $(SPARE_ECO_OUT)/tl1_top.txt > $(SPARE_ECO_OUT)/tl1_top.log || status=1; \
	grep -E '$(SPARE_ECO_SHOWN)' $(SPARE_ECO_OUT)/tl1_top.log; \
	exit $$status

# Bad cases, made from the bank's ECO report at run time
SPARE_ECO_CASES := $(SPARE_ECO_OUT)/cases
spare_eco_bank = $(call spare_check,tl1_bank_eco,$(SPARE_ECO_BANK_DEF),$(SPARE_ECO_BANK_NETLIST)) --used $(1)

spare-ready-eco-cases:
	mkdir -p $(SPARE_ECO_CASES)
	@echo "case: the first use line dropped from the bank's report"
	awk -v line=$(SPARE_ECO_CASES)/dropped.line '$$1 == "use" && !done { done = 1; print > line; next } { print }' \
	  $(SPARE_ECO_BANK_USED) > $(SPARE_ECO_CASES)/dropped.rpt
	test -s $(SPARE_ECO_CASES)/dropped.line
	! $(call spare_eco_bank,$(SPARE_ECO_CASES)/dropped.rpt) > $(SPARE_ECO_CASES)/dropped.log
	for cell in $$(awk '{ for (field = 3; field <= NF; field++) print $$field }' $(SPARE_ECO_CASES)/dropped.line); do \
	  grep -E "^FAIL spare_fix: $$cell in use .*, and no use line of $(SPARE_ECO_CASES)/dropped.rpt lists it" \
	    $(SPARE_ECO_CASES)/dropped.log || exit 1; \
	done
	@echo "case: a free xor2 and a cell of no cluster added to the first use line"
	$(call spare_eco_bank,$(SPARE_ECO_BANK_USED)) --table $(SPARE_ECO_CASES)/tl1_bank.txt \
	  > $(SPARE_ECO_CASES)/tl1_bank.log || true
	free=$$(awk '$$1 ~ /^spare_[0-9]+$$/ { print $$1 "_xor2"; exit }' $(SPARE_ECO_CASES)/tl1_bank.txt); \
	test -n "$$free" && ! grep -q "^$$free " $(SPARE_ECO_CASES)/tl1_bank.txt && \
	awk -v extra="$$free spare_99_ao22" '$$1 == "use" && !done { done = 1; $$0 = $$0 " " extra } { print }' \
	  $(SPARE_ECO_BANK_USED) > $(SPARE_ECO_CASES)/extra.rpt && \
	! $(call spare_eco_bank,$(SPARE_ECO_CASES)/extra.rpt) > $(SPARE_ECO_CASES)/extra.log && \
	grep -E "^FAIL spare_fix: $$free, listed for .*, is unused: " $(SPARE_ECO_CASES)/extra.log && \
	grep -E "^FAIL spare_fix: spare_99_ao22, listed for .*, is no spare cell of tl1_bank" $(SPARE_ECO_CASES)/extra.log
	@echo "case: a use line without a cell, and a missing report"
	sed '$$a use scan_out[9]' $(SPARE_ECO_BANK_USED) > $(SPARE_ECO_CASES)/short.rpt
	! $(call spare_eco_bank,$(SPARE_ECO_CASES)/short.rpt) > $(SPARE_ECO_CASES)/short.log
	grep -E "^FAIL read: $(SPARE_ECO_CASES)/short.rpt:[0-9]+: 'use scan_out\[9\]' not read" $(SPARE_ECO_CASES)/short.log
	! $(call spare_eco_bank,$(SPARE_ECO_CASES)/none.rpt) > $(SPARE_ECO_CASES)/missing.log
	grep "^FAIL setup: cannot read $(SPARE_ECO_CASES)/none.rpt" $(SPARE_ECO_CASES)/missing.log
.PHONY: spare-ready-eco spare-ready-eco-cases

# SPARE DRIVES
# The table of the specification (Spare cells): each kind's transition at SS into the load of a fix at the bound
SPARE_LIBS := $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
  AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,\
  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))
SPARE_CANDIDATES := inv=INVx1:Y inv=INVx2:Y buf=BUFx2:Y buf=BUFx3:Y nand2=NAND2x1:Y nand2=NAND2x2:Y \
  nor2=NOR2x1:Y nor2=NOR2x2:Y aoi22=AOI22x1:Y oai22=OAI22x1:Y xor2=XOR2x1:Y xor2=XOR2x2:Y ao22=AO22x1:Y \
  ao22=AO22x2:Y flop=SDFHx1:QN flop=SDFHx2:QN

spare-drives:
	python3 scripts/spare_drives.py $(SPARE_LIBS) --limit 100 \
	  $(foreach entry,$(SPARE_CANDIDATES),$(subst :,_ASAP7_75t_L:,$(entry)))
.PHONY: spare-drives
