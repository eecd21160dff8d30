# SETTINGS
POPPY ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 4
SIM_TIMEOUT_S ?= 300
SIM_SEED ?= 1
SIM_BUILD := build/sim
SIM_BANK_NETLIST ?= build/tl1_bank/final/tl1_bank.v
SIM_TOP_NETLIST ?= build/tl1_top/final/tl1_top.v
SCAN_BANK_OUT ?= $(SIM_BUILD)/scan_bank
SCAN_TOP_OUT ?= $(SIM_BUILD)/scan_top
RESET_RTL_OUT ?= $(SIM_BUILD)/reset_rtl
RESET_GATE_OUT ?= $(SIM_BUILD)/reset_gate
ALARM_GATE_OUT ?= $(SIM_BUILD)/alarm_gate
START_SEEDS ?= 1 2
START_TESTS ?= random reset alarm
START_OUT ?= $(SIM_BUILD)/random_start

# CELL MODELS
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave alike, so their models are the RVT files
# with the cell names changed, written under build/sim/cells at run time.
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_FILES := $(sort $(wildcard $(SIM_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(SIM_KIT_MODELS)/empty.v
SIM_VT_FILES := $(foreach vt,L SL,$(addprefix $(SIM_BUILD)/cells/$(vt)_,$(notdir $(SIM_KIT_FILES))))

$(SIM_BUILD)/cells/L_%.v: $(SIM_KIT_MODELS)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< >$@

$(SIM_BUILD)/cells/SL_%.v: $(SIM_KIT_MODELS)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< >$@

# SOURCES
# Netlists run from X without specify blocks. The memories and the sensor are the bench's models.
SIM_FLAGS = sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_RUN = timeout $(SIM_TIMEOUT_S) $(POPPY) $(SIM_FLAGS)
SIM_MODELS := tb/tl1_sim_pkg.sv $(sort $(wildcard tb/models/*.sv))
SIM_CELLS = $(SIM_KIT_FILES) $(SIM_VT_FILES)
SIM_TOP_RTL = $(filter-out rtl/tl1_sensor.sv,$(call design_field,designs/tl1_top.json,files))
SIM_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

define newline


endef

# Fails with a message when a netlist is missing or empty
define sim_need
	@for netlist in $(1); do test -s $$netlist || { echo "FAIL no netlist $$netlist"; exit 1; }; done
endef

# Runs the simulator into $(2)/sim.log and shows its tail when it fails or times out
define sim_run
	@echo "$(POPPY) sim --top $(word 2,$(1)) >$(2)/sim.log"
	@$(SIM_RUN) $(1) >$(2)/sim.log 2>&1 || { tail -30 $(2)/sim.log; echo "FAIL simulation in $(2)/sim.log"; exit 1; }
endef

.PHONY: scan-sim-bank scan-sim-top reset-xsim reset-xsim-rtl reset-xsim-gate alarm-gatesim sim-cases \
  random-start random-start-cases bench-monitor bench-monitor-gate bench-cases

# SCAN SHIFT
# SCAN_GATED=1 also checks that every scan_out is 0 while scan_en is 0, as the release 1.4 ECO's gates hold it.
# Release 1.3's scan_out follows the chain end in functional mode, so its netlists run without it.
SCAN_GATED ?= 0

# $(1) level, $(2) netlists, $(3) output folder, $(4) testbench
define scan_sim
	$(call sim_need,$(2))
	rm -rf $(3)
	mkdir -p $(3)
	$(PYTHON) scripts/scan_chains.py --top $(1) --table $(3)/chains.txt --ends $(3)/chain_ends.sv $(2) \
	  | tee $(3)/trace.log; test $${PIPESTATUS[0]} -eq 0
	$(call sim_run,--top $(4) $(SIM_MODELS) $(SIM_CELLS) tb/scan/tl1_scan_shift.sv tb/scan/$(4).sv $(2) \
	  $(3)/chain_ends.sv +chains=$(3)/chains.txt +seed=$(SIM_SEED) $(if $(filter 1,$(SCAN_GATED)),+scan_gated),$(3))
	grep -E '^(PASS|FAIL) chain|^scan shift:' $(3)/sim.log
	grep -q -E '^scan shift: [0-9]+ passed, 0 failed$$' $(3)/sim.log
endef

scan-sim-bank: $(SIM_VT_FILES)
	$(call scan_sim,tl1_bank,$(SIM_BANK_NETLIST),$(SCAN_BANK_OUT),tl1_bank_scan_tb)

scan-sim-top: $(SIM_VT_FILES)
	$(call scan_sim,tl1_top,$(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST),$(SCAN_TOP_OUT),tl1_top_scan_tb)

# RESET FROM X
# $(1) design files, $(2) output folder
define reset_sim
	rm -rf $(2)
	mkdir -p $(2)
	$(call sim_run,--top tl1_reset_tb $(SIM_MODELS) $(SIM_CELLS) tb/reset/tl1_reset_tb.sv $(1),$(2))
	grep -E '^(PASS|FAIL|NOT CHECKED) |^reset from X' $(2)/sim.log
	grep -q -E '^reset from X, .*: [0-9]+ passed, 0 failed$$' $(2)/sim.log
endef

reset-xsim: reset-xsim-rtl reset-xsim-gate

reset-xsim-rtl: $(SIM_VT_FILES)
	$(call reset_sim,$(SIM_TOP_RTL),$(RESET_RTL_OUT))

# RESET_SCAN_OUT=1 counts scan_out among the outputs that must be known, as it must be once the scan outputs are gated.
reset-xsim-gate: $(SIM_VT_FILES)
	$(call sim_need,$(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST))
	$(call reset_sim,$(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST) $(if $(filter 1,$(RESET_SCAN_OUT)),+scan_out_known),$(RESET_GATE_OUT))

# ALARM STALL AND HOLD AT GATE LEVEL
alarm-gatesim: $(SIM_VT_FILES)
	$(call sim_need,$(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST))
	rm -rf $(ALARM_GATE_OUT)
	mkdir -p $(ALARM_GATE_OUT)
	$(call sim_run,--top tl1_tb $(SIM_BENCH) $(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST) +test=alarm +seed=$(SIM_SEED),\
	  $(ALARM_GATE_OUT))
	$(PYTHON) scripts/check_figure.py $(ALARM_GATE_OUT)/sim.log alarm_stall_cycles 2
	$(PYTHON) scripts/check_figure.py $(ALARM_GATE_OUT)/sim.log alarm_hold_cycles 16 --min 16

# THE TESTBENCH
# tb/tl1_bank_monitor.sv binds a check of the fill_ready rule to every tl1_bank. Sign-off's bench must not reach
# inside the design, so only the runs here load it. A run passes when the simulator exits 0, which it does not after
# an \$$error or a failed assertion, and the bench prints BENCH PASS with no error of its own.
SIM_BENCH = $(SIM_MODELS) $(SIM_CELLS) model/tl1_ref_pkg.sv tb/tl1_bank_monitor.sv tb/tl1_tb.sv

# $(1) design files, $(2) output folder, $(3) options and plusargs
define bench_sim
	@mkdir -p $(2)
	@echo "$(POPPY) sim $(3) >$(2)/sim.log"
	@$(SIM_RUN) --top tl1_tb $(SIM_BENCH) $(1) $(3) >$(2)/sim.log 2>&1; echo "exit $$?" >>$(2)/sim.log
endef

define bench_pass
	@grep -E '^(random start|test |FIGURE fill_hold|BENCH |exit )' $(1)/sim.log
	@grep -q '^BENCH PASS$$' $(1)/sim.log && ! grep -q -E '^(BENCH FAIL|ERROR)' $(1)/sim.log \
	  && grep -q '^exit 0$$' $(1)/sim.log || { tail -30 $(1)/sim.log; echo "FAIL $(1)/sim.log"; exit 1; }
endef

# A bad case: the run in $(1) must fail, with a line that holds $(2)
define bench_fail
	@! { grep -q '^BENCH PASS$$' $(1)/sim.log && ! grep -q -E '^(BENCH FAIL|ERROR)' $(1)/sim.log \
	  && grep -q '^exit 0$$' $(1)/sim.log; } || { echo "FAIL $(1)/sim.log passed"; exit 1; }
	grep -m1 -F $(2) $(1)/sim.log
endef

# RANDOM START
# The RTL bench from a random state. The simulator draws every flop, latch and memory word of the top, reset or
# not, from the seed, and the SRAM models fill their rows from the same seed, which the log prints at the start. A
# single run is repeated with START_SEEDS=N START_TESTS=NAME.
START_STATE = $(SIM_TOP_RTL) --two-state-module tl1_top

random-start: $(SIM_VT_FILES)
	rm -rf $(START_OUT)
	$(foreach seed,$(START_SEEDS),$(foreach test,$(START_TESTS),\
	  $(call bench_sim,$(START_STATE),$(START_OUT)/$(test).$(seed),\
	    --two-state=random:$(seed) +test=$(test) +seed=$(seed) +start_seed=$(seed))$(newline)\
	  $(call bench_pass,$(START_OUT)/$(test).$(seed))$(newline)))
	@echo "random-start: $(words $(START_SEEDS)) seeds of $(START_TESTS) passed"

# The bad case expects 0 in every SRAM row that is read before its first write, which no reset clears. It passes
# from a zero start and must fail from a random one.
START_CASES := $(SIM_BUILD)/random_start_cases

random-start-cases: $(SIM_VT_FILES)
	rm -rf $(START_CASES)
	$(call bench_sim,$(START_STATE),$(START_CASES)/zero,--two-state=0 +test=random +seed=1 +start_expect_zero)
	$(call bench_pass,$(START_CASES)/zero)
	$(call bench_sim,$(START_STATE),$(START_CASES)/random,\
	  --two-state=random:1 +test=random +seed=1 +start_seed=1 +start_expect_zero)
	$(call bench_fail,$(START_CASES)/random,'read before its first write holds')
	@echo "random-start-cases: the bad case failed as expected"

# BANK MONITOR
# Every run of the sign-off bench on the RTL, and some on the bank's synthesized netlist, where tl1_bank is a netlist
# with the same ports. The simulator reads a disable iff on the reset after the edge, so an assertion that must not
# start on the edge that releases the reset also needs the reset as sampled in its antecedent (tl1_alarm).
MONITOR_OUT ?= $(SIM_BUILD)/bank_monitor
MONITOR_GATE_OUT ?= $(SIM_BUILD)/bank_monitor_gate
MONITOR_GATE_TESTS ?= victim hit_behind_miss reset
SIM_BANK_SYNTH ?= build/tl1_bank/synth/tl1_bank.v
SIM_SPINE_RTL = $(filter-out $(call design_field,designs/tl1_bank.json,files),$(SIM_TOP_RTL)) rtl/tl1_clock_gate.sv

# the plusargs of each run, joined by commas
bench_runs = $(shell $(PYTHON) -c 'import json, sys; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
run_folder = $(subst +,,$(subst =,-,$(subst $(comma),.,$(1))))

MONITOR_RUNS = $(call bench_runs,designs/tl1_top.json)

bench-monitor: $(SIM_VT_FILES)
	rm -rf $(MONITOR_OUT)
	$(foreach run,$(MONITOR_RUNS),\
	  $(call bench_sim,$(SIM_TOP_RTL),$(MONITOR_OUT)/$(call run_folder,$(run)),$(subst $(comma), ,$(run)))$(newline)\
	  $(call bench_pass,$(MONITOR_OUT)/$(call run_folder,$(run)))$(newline))
	@echo "bench-monitor: all $(words $(MONITOR_RUNS)) runs of the sign-off bench passed with the bank monitor"

bench-monitor-gate: $(SIM_VT_FILES)
	$(call sim_need,$(SIM_BANK_SYNTH))
	rm -rf $(MONITOR_GATE_OUT)
	$(foreach test,$(MONITOR_GATE_TESTS),\
	  $(call bench_sim,$(SIM_SPINE_RTL) $(SIM_BANK_SYNTH),$(MONITOR_GATE_OUT)/$(test),+test=$(test))$(newline)\
	  $(call bench_pass,$(MONITOR_GATE_OUT)/$(test))$(newline))
	@echo "bench-monitor-gate: $(MONITOR_GATE_TESTS) passed on $(SIM_BANK_SYNTH) with the bank monitor"

# BENCH BAD CASES
# The directed fill hold case stays below its bound (53 of 67 cycles), so a bound 22 cycles lower must fail it. A bank
# whose fill-beat count never advances keeps fill_ready up after the fourth beat, which the bank monitor must report.
# Its RTL is a copy of the bank's sequencer made here with that count held. The alarm run must fail an alarm unit with
# a hold of 15 or 17 edges and release 1.1's unit, which has none, and a collision replay that ignores the hold must
# fail +test=alarm_raise. Release 1.1's unit is read from git, so that case needs the checkout's history, and it gains
# the output of the next cycle's stall that the ready flops now take, which in that unit is the sensor's alarm.
# The take rule's cases change one line of the crossbar. An arbiter that grants the youngest read, that orders reads of
# one edge by port number instead of from tie, or that orders by age alone with no late class, must fail the bench's
# grant order. A due test that lets two reads of one bank enter at an edge, that ignores a read that stays at another
# head unoffered (the random run, where ports reach their limit of 8), or that takes the grant of the read ahead of a
# staying read for its dispatch while the alarm stall or the bank holds it, must fail the ready model. One that lets a
# late read that stays at its head be due must fail the ready model and, in the late head run, the latency of the read
# its port takes behind it. Without the valve a late read beside three streams to its bank is never dispatched while
# they last. Release 1.6's valve stops every port, so its crossbar must fail the rate of a port on a bank of its own
# beside a starved bank, and the ready model. A valve that looks at the bank of the head before the edge instead of
# after it must fail the ready model, though only where port 0's stream ends and its head empties. A bound of 15 cycles
# on a late read's wait at its head must fail the late bound run, where the wait reaches 16. The crossbar of release
# 1.5, read from git with the rest of its RTL, must fail the throughput bounds of random banks (2.6 quads a cycle), of a
# port beside a parked miss or beside contention in another bank (1 a cycle), and of k ports on one bank (1 a cycle).
# The RTL of release 1.4 takes into the second skid entry and must fail the latency rule with hits of 12 or 13 cycles. A
# bench that ignores the age of the offered reads must fail the stream run. A bank whose guard fires after 6 waits
# instead of 8 (guard cycles 8 apart) must fail the spacing of guard cycles in the stream run, where three ports stream
# hits beside a fetch.
BENCH_CASES := $(SIM_BUILD)/bench_cases
RELEASE_1_1_ALARM := $(BENCH_CASES)/alarm_no_hold/tl1_alarm.sv
RELEASE_1_4_RTL := $(BENCH_CASES)/release_1_4/rtl
RELEASE_1_5_RTL := $(BENCH_CASES)/release_1_5/rtl
RELEASE_1_6_RTL := $(BENCH_CASES)/release_1_6/rtl

# lines of the crossbar with a parenthesis or comma that a call would take as its end
YOUNGEST_FROM := == late_q\[q\]) \& older_q\[p\]\[q\]
YOUNGEST_TO := == late_q[q]) \& older_q[q][p]
BY_AGE_FROM := first_q\[p\]\[q\] = (p != q) .*;
BY_AGE_TO := first_q[p][q] = older_q[p][q];
BANK_OPEN_FROM := == 3'd1) \& bank_valid\[b\]);
BANK_OPEN_TO := == 3'd1));
STAY_GO_FROM := !(grant\[b\]\[q\] \&\& go\[b\])
STAY_GO_TO := !grant[b][q]
STAY_LATE_FROM := stay_due\[p\] = head_read\[p\] \& ~count_hold\[p\]\[3\] \& ~late_q\[p\] \& ~port_parked\[p\];
STAY_LATE_TO := stay_due[p] = head_read[p] \& ~count_hold[p][3];
NEXT_BANK_FROM := next_bank\[p\] = (dispatch\[p\] | ~head_stays\[p\]) ? free_bank\[p\] : head_bank\[p\];
NEXT_BANK_TO := next_bank[p] = head_bank[p];

# $(1) case, $(2) RTL file, $(3) its line, $(4) the line in the copy, $(5) plusargs, $(6) the reason
define changed_rtl_case
	mkdir -p $(BENCH_CASES)/$(1)
	sed -e "s/$(3)/$(4)/" $(2) >$(BENCH_CASES)/$(1)/$(notdir $(2))
	grep -F "$(subst \,,$(4))" $(BENCH_CASES)/$(1)/$(notdir $(2))
	$(call bench_sim,$(filter-out $(2),$(SIM_TOP_RTL)) $(BENCH_CASES)/$(1)/$(notdir $(2)),$(BENCH_CASES)/$(1),$(5))
	$(call bench_fail,$(BENCH_CASES)/$(1),$(6))
endef

# $(1) release, $(2) its RTL folder, $(3) test, $(4) the reason. The old arbiters fail the grant order every few
# cycles, and the random-bank run must still reach its figure.
define release_case
	$(call bench_sim,$(addprefix $(2)/,$(notdir $(SIM_TOP_RTL))),$(BENCH_CASES)/$(1)_$(3),+test=$(3) +max_errors=100000)
	$(call bench_fail,$(BENCH_CASES)/$(1)_$(3),$(4))
endef

bench-cases: $(SIM_VT_FILES)
	rm -rf $(BENCH_CASES)
	$(call bench_sim,$(SIM_TOP_RTL),$(BENCH_CASES)/fill_hold,+test=hit_behind_miss +fill_hold_less=22)
	$(call bench_fail,$(BENCH_CASES)/fill_hold,"held the fill buffer's head for")
	$(call changed_rtl_case,crossed_held,rtl/tl1_bank_miss.sv,crossed_q + 3'(fill_take),crossed_q + 3'(1'b0),\
	  +test=victim,'with no fetch pending')
	$(call changed_rtl_case,hold_15,rtl/tl1_alarm.sv,HOLD = 5'd16;,HOLD = 5'd15;,+test=alarm,\
	  'but the alarm held dispatch in cycle')
	$(call changed_rtl_case,hold_17,rtl/tl1_alarm.sv,HOLD = 5'd16;,HOLD = 5'd17;,+test=alarm,\
	  'dispatch may resume at edge')
	mkdir -p $(dir $(RELEASE_1_1_ALARM))
	git show 6fcac48:rtl/tl1_alarm.sv | sed -e 's/^  output logic       stall$$/&,\n  output logic       stall_next/' \
	  -e 's/^  assign stall = alarm_q;$$/&\n  assign stall_next = rst_n \& alarm;/' >$(RELEASE_1_1_ALARM)
	grep -F 'assign stall = alarm_q;' $(RELEASE_1_1_ALARM)
	grep -F 'assign stall_next = rst_n & alarm;' $(RELEASE_1_1_ALARM)
	$(call bench_sim,$(filter-out rtl/tl1_alarm.sv,$(SIM_TOP_RTL)) $(RELEASE_1_1_ALARM),$(BENCH_CASES)/alarm_no_hold,\
	  +test=alarm +max_errors=1000)
	$(call bench_fail,$(BENCH_CASES)/alarm_no_hold,'a hold of 0 cycles')
	$(call bench_sim,$(SIM_TOP_RTL),$(BENCH_CASES)/replay_no_hold,+test=alarm_raise +bad=replay_no_hold)
	$(call bench_fail,$(BENCH_CASES)/replay_no_hold,': latency ')
	$(call changed_rtl_case,youngest_first,rtl/tl1_req_xbar.sv,$(YOUNGEST_FROM),$(YOUNGEST_TO),+test=contention,\
	  'but the arbiter should have granted')
	$(call changed_rtl_case,tie_by_port,rtl/tl1_req_xbar.sv,tie_pos\[p\]  = 2'(p) - tie_q;,tie_pos[p]  = 2'(p);,\
	  +test=stream,'but the arbiter should have granted')
	$(call changed_rtl_case,no_late_class,rtl/tl1_req_xbar.sv,$(BY_AGE_FROM),$(BY_AGE_TO),+test=contention,\
	  'but the arbiter should have granted')
	$(call changed_rtl_case,no_valve,rtl/tl1_req_xbar.sv,starved = starved | head_bank\[p\];,starved = starved;,\
	  +test=late_valve +max_errors=50,'the valve allows')
	$(call changed_rtl_case,due_any_enter,rtl/tl1_req_xbar.sv,first_enter\[p\] = 1'b0;,first_enter[p] = 1'b1;,\
	  +test=take_random,'the take rule gives')
	$(call changed_rtl_case,due_bank_open,rtl/tl1_req_xbar.sv,$(BANK_OPEN_FROM),$(BANK_OPEN_TO),+test=random +seed=1,\
	  'the take rule gives')
	$(call changed_rtl_case,due_stay_no_go,rtl/tl1_req_xbar.sv,$(STAY_GO_FROM),$(STAY_GO_TO),+test=alarm,\
	  'the take rule gives')
	$(call changed_rtl_case,due_stay_late,rtl/tl1_req_xbar.sv,$(STAY_LATE_FROM),$(STAY_LATE_TO),\
	  +test=late_head +max_errors=50,'a late read of bank')
	grep -m1 -E 'late head: read [0-9]+ of port [0-3] to bank [0-3] took [0-9]+ cycles' $(BENCH_CASES)/due_stay_late/sim.log
	! grep -F 'bench: late head' $(BENCH_CASES)/due_stay_late/sim.log
	mkdir -p $(RELEASE_1_5_RTL)
	for file in $(filter rtl/%,$(SIM_TOP_RTL)); do git show c1bc8d0:$$file >$(RELEASE_1_5_RTL)/$$(basename $$file); done
	grep -F 'take_ok[p] = clear & own_ok[p]' $(RELEASE_1_5_RTL)/tl1_req_xbar.sv
	$(call release_case,release_1_5,$(RELEASE_1_5_RTL),take_random,'to random banks returned')
	$(call release_case,release_1_5,$(RELEASE_1_5_RTL),beside_parked,'beside a parked miss: port 0 returned')
	$(call release_case,release_1_5,$(RELEASE_1_5_RTL),beside_contention,'beside contention: port 0 returned')
	$(call release_case,release_1_5,$(RELEASE_1_5_RTL),contention,'below one a cycle')
	mkdir -p $(RELEASE_1_6_RTL)
	for file in $(filter rtl/%,$(SIM_TOP_RTL)); do git show dca0750:$$file >$(RELEASE_1_6_RTL)/$$(basename $$file); done
	grep -F 'starved = starved | passed_q[p][3];' $(RELEASE_1_6_RTL)/tl1_req_xbar.sv
	$(call release_case,release_1_6,$(RELEASE_1_6_RTL),own_bank_valve,'own bank beside a starved bank: port 0 returned')
	grep -m1 -F 'own bank beside misses: port 0 returned' $(BENCH_CASES)/release_1_6_own_bank_valve/sim.log
	grep -m1 -F 'the take rule gives' $(BENCH_CASES)/release_1_6_own_bank_valve/sim.log
	$(call changed_rtl_case,valve_head_now,rtl/tl1_req_xbar.sv,$(NEXT_BANK_FROM),$(NEXT_BANK_TO),\
	  +test=own_bank_valve +max_errors=50,'the take rule gives')
	$(call bench_sim,$(SIM_TOP_RTL),$(BENCH_CASES)/late_wait_15,+test=late_bound +late_wait_less=1 +max_errors=100)
	$(call bench_fail,$(BENCH_CASES)/late_wait_15,'the valve allows 15')
	grep -E '^FIGURE late_bound_wait_cycles 16$$' $(BENCH_CASES)/late_wait_15/sim.log
	mkdir -p $(RELEASE_1_4_RTL)
	for file in $(filter rtl/%,$(SIM_TOP_RTL)); do git show 5c8f929:$$file >$(RELEASE_1_4_RTL)/$$(basename $$file); done
	grep -F 'ready_q <= ~second_valid_next;' $(RELEASE_1_4_RTL)/tl1_port_in.sv
	$(call release_case,release_1_4,$(RELEASE_1_4_RTL),contention,'the latency rule allows 9')
	grep -E '^FIGURE hit_latency_max_cycles 1[23]$$' $(BENCH_CASES)/release_1_4_contention/sim.log
	$(call bench_sim,$(SIM_TOP_RTL),$(BENCH_CASES)/no_age,+test=stream +bad=no_age)
	$(call bench_fail,$(BENCH_CASES)/no_age,'but the arbiter should have granted')
	$(call changed_rtl_case,guard_6,rtl/tl1_bank_miss.sv,GUARD = 4'd8;,GUARD = 4'd6;,+test=stream +max_errors=50,\
	  'the guard falls at most once in 9 cycles')
	@echo "bench-cases: every bad case failed as expected"

# BAD CASES
# Each case must fail, and for the reason named in its log. The gated bank of tests/cases must pass with
# SCAN_GATED=1 first. Each copy of it changes one line: a gate's side input on a tie net, on a functional net or on
# inverted scan_en must stop the trace, and a chain end left ungated must fail the check that scan_out is 0 while
# scan_en is 0.
SIM_CASES := $(SIM_BUILD)/cases
SCAN_ECO_CASE := tests/cases/scan_bank_eco.v

# $(1) case, $(2) the text in the gated bank, $(3) the text in the copy
define scan_eco_case
	sed -e 's/$(2)/$(3)/' $(SCAN_ECO_CASE) >$(SIM_CASES)/$(1).v
	grep -F '$(3)' $(SIM_CASES)/$(1).v
	! $(SIM_MAKE) scan-sim-bank SIM_BANK_NETLIST=$(SIM_CASES)/$(1).v SCAN_BANK_OUT=$(SIM_CASES)/$(1) SCAN_GATED=1 \
	  >$(SIM_CASES)/$(1).log 2>&1
endef

sim-cases:
	rm -rf $(SIM_CASES)
	mkdir -p $(SIM_CASES)
	! $(SIM_MAKE) scan-sim-bank SIM_BANK_NETLIST=tests/cases/scan_bank_crossed.v \
	  SCAN_BANK_OUT=$(SIM_CASES)/scan_bank_crossed >$(SIM_CASES)/scan_bank_crossed.log 2>&1
	grep -F 'FAIL chain 1: scan_in[1] ends at scan_out[2]' $(SIM_CASES)/scan_bank_crossed.log
	! $(SIM_MAKE) scan-sim-bank SIM_BANK_NETLIST=tests/cases/scan_bank_unclocked.v \
	  SCAN_BANK_OUT=$(SIM_CASES)/scan_bank_unclocked >$(SIM_CASES)/scan_bank_unclocked.log 2>&1
	grep -E '^PASS chain 1: 2 flops, inverting' $(SIM_CASES)/scan_bank_unclocked.log
	grep -E '^FAIL chain 2: 2 flops' $(SIM_CASES)/scan_bank_unclocked.log
	! $(SIM_MAKE) scan-sim-top SIM_TOP_NETLIST=tests/cases/scan_top_unreached.v \
	  SIM_BANK_NETLIST=tests/cases/scan_bank_unclocked.v SCAN_TOP_OUT=$(SIM_CASES)/scan_top_unreached \
	  >$(SIM_CASES)/scan_top_unreached.log 2>&1
	grep -F 'FAIL 1 scan flops or level inputs on no chain, for example spare_q' $(SIM_CASES)/scan_top_unreached.log
	! $(SIM_MAKE) reset-xsim-gate SIM_TOP_NETLIST=tests/cases/reset_top_unknown.v \
	  SIM_BANK_NETLIST=tests/cases/scan_bank_unclocked.v RESET_GATE_OUT=$(SIM_CASES)/reset_top_unknown \
	  >$(SIM_CASES)/reset_top_unknown.log 2>&1
	grep -E '^FAIL l2_fill_credit: unknown' $(SIM_CASES)/reset_top_unknown.log
	test $$(grep -c '^PASS ' $(SIM_CASES)/reset_top_unknown.log) -eq 10
	! $(PYTHON) scripts/check_figure.py tests/cases/alarm_stall_3.log alarm_stall_cycles 2
	! $(PYTHON) scripts/check_figure.py tests/cases/alarm_no_figure.log alarm_stall_cycles 2
	! $(PYTHON) scripts/check_figure.py tests/cases/alarm_hold_15.log alarm_hold_cycles 16 --min 16 \
	  >$(SIM_CASES)/alarm_hold_15.log
	grep -F 'FAIL alarm_hold_cycles 15: 15 is below the least of 16' $(SIM_CASES)/alarm_hold_15.log
	! $(PYTHON) scripts/check_figure.py tests/cases/alarm_hold_17.log alarm_hold_cycles 16 --min 16 \
	  >$(SIM_CASES)/alarm_hold_17.log
	grep -F 'FAIL alarm_hold_cycles 17: 17 is above the limit of 16' $(SIM_CASES)/alarm_hold_17.log
	$(SIM_MAKE) scan-sim-bank SIM_BANK_NETLIST=$(SCAN_ECO_CASE) SCAN_BANK_OUT=$(SIM_CASES)/scan_bank_eco SCAN_GATED=1 \
	  >$(SIM_CASES)/scan_bank_eco.log 2>&1 || { tail -20 $(SIM_CASES)/scan_bank_eco.log; exit 1; }
	grep -F 'chain 1: scan_in[1] to scan_out[1], 2 flops, inverting, gated by spare_01_nand2_0 (ends)' \
	  $(SIM_CASES)/scan_bank_eco.log
	grep -E '^scan shift: 4 passed, 0 failed$$' $(SIM_CASES)/scan_bank_eco.log
	$(call scan_eco_case,scan_bank_eco_tie,.B(scan_en_1),.B(spare_01_hi))
	grep -F 'FAIL chain 1: ends nowhere after 2 flops at net chain1_2, spare_01_nand2_0 (NAND2x2_ASAP7_75t_L) does not pass it: B is on tie net spare_01_hi, not on scan_en' \
	  $(SIM_CASES)/scan_bank_eco_tie.log
	$(call scan_eco_case,scan_bank_eco_functional,.A2(scan_en_0),.A2(idle))
	grep -F 'FAIL chain 0: ends nowhere after 2 flops at net chain0_2, spare_00_ao22 (AO22x2_ASAP7_75t_L) does not pass it: A2 is on the functional net idle, driven by idle_gate (NOR2xp33_ASAP7_75t_R)' \
	  $(SIM_CASES)/scan_bank_eco_functional.log
	$(call scan_eco_case,scan_bank_eco_inverted,.B1(scan_en_1),.B1(scan_en_n))
	grep -F 'FAIL chain 2: ends nowhere after 2 flops at net chain2_2, spare_02_ao22 (AO22x2_ASAP7_75t_L) does not pass it: B1 is on net scan_en_n, which carries scan_en inverted' \
	  $(SIM_CASES)/scan_bank_eco_inverted.log
	$(call scan_eco_case,scan_bank_eco_ungated,.A(eco_scan_out_3),.A(chain3_held))
	grep -E '^scan chains of tl1_bank: 4 chains, 8 flops, 0 problems$$' $(SIM_CASES)/scan_bank_eco_ungated.log
	grep -E '^FAIL chain 3: 2 flops, not inverting, [0-9]+ bits checked, scan_out\[3\] is 1 while scan_en is 0, before the capture edge$$' \
	  $(SIM_CASES)/scan_bank_eco_ungated.log
	test $$(grep -c '^PASS chain' $(SIM_CASES)/scan_bank_eco_ungated.log) -eq 3
	@echo "sim-cases: every bad case failed as expected"
