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
