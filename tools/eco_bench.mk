# SETTINGS
ECO_PATCH := eco/scan_out_func.patch
ECO_SRC ?= build/eco/src
ECO_BENCH_OUT ?= build/eco/bench
ECO_BANK_NETLIST ?= build/tl1_bank_eco/final/tl1_bank.v
ECO_TOP_NETLIST ?= build/tl1_top_eco/final/tl1_top.v
ECO_BANK_TESTS ?= victim reset
ECO_TOP_TESTS ?= reset alarm
ECO_START_BANK ?= build/tl1_bank/final/tl1_bank.v
ECO_START_TOP ?= build/tl1_top/final/tl1_top.v
ECO_CASE_TOP_BANK ?= $(ECO_START_BANK)
ECO_CASE_TEST ?= reset

# PATCHED COPY
# build/eco/src holds tb/ with the patch applied and both designs, whose benches name the copy's tl1_tb.sv. Their
# RTL, models and macros stay on the repository's files. The copy is made aside and moved in whole, so a patch
# that does not apply leaves no copy behind.
ECO_SRC_FILES = $(ECO_PATCH) $(sort $(shell find tb -type f)) $(sort $(wildcard designs/*.json))
eco_design_py = import json, sys; design = json.load(open(sys.argv[1])); files = design["bench"]["files"]; \
  files.count("tb/tl1_tb.sv") == 1 or sys.exit("FAIL " + sys.argv[1] + ": its bench does not name tb/tl1_tb.sv once"); \
  files[files.index("tb/tl1_tb.sv")] = sys.argv[2]; print(json.dumps(design, indent=2))

# $(1) testbench folder, $(2) copy
define eco_copy
rm -rf $(2)/tb $(2)/designs $(2).partial && mkdir -p $(2).partial/designs && cp -r $(1) $(2).partial/tb \
  && { patch -d $(2).partial -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- <$(ECO_PATCH) \
    >$(2).partial/patch.log 2>&1 || { cat $(2).partial/patch.log; echo "FAIL $(ECO_PATCH) does not apply to $(1)"; false; }; } \
  && cat $(2).partial/patch.log \
  && $(foreach design,tl1_bank tl1_top,$(PYTHON) -c '$(eco_design_py)' designs/$(design).json $(2)/tb/tl1_tb.sv \
    >$(2).partial/designs/$(design).json &&) mv $(2).partial/tb $(2).partial/designs $(2)/ && rm -rf $(2).partial
endef

$(ECO_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(ECO_SRC_FILES),$(ECO_SRC))

$(ECO_SRC)/tb/tl1_tb.sv: $(ECO_SRC)/inputs.sha
	@echo "patch -p1 <$(ECO_PATCH) in a copy of tb/ in $(ECO_SRC)"
	@$(call eco_copy,tb,$(ECO_SRC))
	grep -F 'scan_out read at' $@
	diff -r -q -x tl1_tb.sv tb $(ECO_SRC)/tb
	grep -F '"$@"' $(ECO_SRC)/designs/tl1_bank.json $(ECO_SRC)/designs/tl1_top.json

.PHONY: eco-bench-src eco-bench eco-bench-bank eco-bench-top eco-bench-gate eco-bench-cases
eco-bench-src: $(ECO_SRC)/tb/tl1_tb.sv

# RUNS
# The runs here are those of tools/sim.mk with the patched tl1_tb.sv in place of the repository's. Each must also
# print the bench's scan_out summary, which only the patched bench has.
$(if $(filter tb/tl1_tb.sv,$(SIM_BENCH)),,$(error tools/sim.mk must be read before tools/eco_bench.mk))
ECO_BENCH := $(filter-out tb/tl1_tb.sv,$(SIM_BENCH)) $(ECO_SRC)/tb/tl1_tb.sv
eco-bench eco-bench-bank eco-bench-top eco-bench-cases: SIM_BENCH = $(ECO_BENCH)

eco_scan_clean = grep -E '^scan_out read at [1-9][0-9]* edges with scan_en low, 0 of them not 0 .* at 0 edges$$' \
  $(1)/sim.log || { echo "FAIL $(1)/sim.log: no clean scan_out summary"; exit 1; }

define eco_bench_pass
	$(call bench_pass,$(1))
	@$(call eco_scan_clean,$(1))
endef

# $(1) design files, $(2) output folder, $(3) tests
define eco_gate_runs
	$(foreach test,$(3),$(call bench_sim,$(1),$(2)/$(test),+test=$(test))$(newline)\
	  $(call eco_bench_pass,$(2)/$(test))$(newline))
endef

ECO_RUNS = $(call bench_runs,designs/tl1_top.json)

eco-bench: $(SIM_VT_FILES) $(ECO_SRC)/tb/tl1_tb.sv
	rm -rf $(ECO_BENCH_OUT)/rtl
	$(foreach run,$(ECO_RUNS),\
	  $(call bench_sim,$(SIM_TOP_RTL),$(ECO_BENCH_OUT)/rtl/$(call run_folder,$(run)),$(subst $(comma), ,$(run)))$(newline)\
	  $(call eco_bench_pass,$(ECO_BENCH_OUT)/rtl/$(call run_folder,$(run)))$(newline))
	@echo "eco-bench: all $(words $(ECO_RUNS)) runs of the patched bench passed on the RTL"

# The bank netlist stands for every tl1_bank, under the spine's RTL or under the top's netlist.
eco-bench-bank: $(SIM_VT_FILES) $(ECO_SRC)/tb/tl1_tb.sv
	$(call sim_need,$(ECO_BANK_NETLIST))
	rm -rf $(ECO_BENCH_OUT)/bank
	$(call eco_gate_runs,$(SIM_SPINE_RTL) $(ECO_BANK_NETLIST),$(ECO_BENCH_OUT)/bank,$(ECO_BANK_TESTS))
	@echo "eco-bench-bank: $(ECO_BANK_TESTS) passed on $(ECO_BANK_NETLIST)"

eco-bench-top: $(SIM_VT_FILES) $(ECO_SRC)/tb/tl1_tb.sv
	$(call sim_need,$(ECO_TOP_NETLIST) $(ECO_BANK_NETLIST))
	rm -rf $(ECO_BENCH_OUT)/top
	$(call eco_gate_runs,$(ECO_TOP_NETLIST) $(ECO_BANK_NETLIST),$(ECO_BENCH_OUT)/top,$(ECO_TOP_TESTS))
	@echo "eco-bench-top: $(ECO_TOP_TESTS) passed on $(ECO_TOP_NETLIST) with $(ECO_BANK_NETLIST)"

eco-bench-gate: eco-bench-bank eco-bench-top

# BAD CASES
# A bench whose context line has changed must stop the copy, and a run of the repository's bench, which prints no
# scan_out summary, must fail the summary check. Release 1.3's routed bank drives the chain ends onto
# scan_out[3:0] in functional mode, so the patched bench must fail it, alone and under release 1.3's routed top, and
# see a 1 there as well as the X before the first reset. ECO_CASE_TOP_BANK=(the ECO bank) leaves the top's own bits
# 16 to 25 as the only ones that can fail.
ECO_CASES := $(ECO_BENCH_OUT)/cases

eco-bench-cases: $(SIM_VT_FILES) $(ECO_SRC)/tb/tl1_tb.sv
	$(call sim_need,$(ECO_START_BANK) $(ECO_START_TOP))
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	cp -r tb $(ECO_CASES)/tb_changed
	sed -i -e 's|^  // EVERY CYCLE$$|  // EACH CYCLE|' $(ECO_CASES)/tb_changed/tl1_tb.sv
	grep -x '  // EACH CYCLE' $(ECO_CASES)/tb_changed/tl1_tb.sv
	! ( $(call eco_copy,$(ECO_CASES)/tb_changed,$(ECO_CASES)/src) ) >$(ECO_CASES)/patch.log 2>&1
	grep -F 'FAIL $(ECO_PATCH) does not apply to $(ECO_CASES)/tb_changed' $(ECO_CASES)/patch.log
	test ! -e $(ECO_CASES)/src/tb
	mkdir -p $(ECO_CASES)/unpatched
	@echo "$(POPPY) sim +test=passthru >$(ECO_CASES)/unpatched/sim.log"
	@$(SIM_RUN) --top tl1_tb $(filter-out $(ECO_SRC)/tb/tl1_tb.sv,$(ECO_BENCH)) tb/tl1_tb.sv $(SIM_TOP_RTL) +test=passthru \
	  >$(ECO_CASES)/unpatched/sim.log 2>&1
	grep -x 'BENCH PASS' $(ECO_CASES)/unpatched/sim.log
	! ( $(call eco_scan_clean,$(ECO_CASES)/unpatched) ) >$(ECO_CASES)/unpatched.log
	grep -F 'FAIL $(ECO_CASES)/unpatched/sim.log: no clean scan_out summary' $(ECO_CASES)/unpatched.log
	$(call bench_sim,$(SIM_SPINE_RTL) $(ECO_START_BANK),$(ECO_CASES)/bank,+test=$(ECO_CASE_TEST))
	$(call bench_fail,$(ECO_CASES)/bank,'with scan_en low at')
	grep -E '^scan_out read at .* and [1-9][0-9]* with a 1 ' $(ECO_CASES)/bank/sim.log
	$(call bench_sim,$(ECO_START_TOP) $(ECO_CASE_TOP_BANK),$(ECO_CASES)/top,+test=$(ECO_CASE_TEST))
	$(call bench_fail,$(ECO_CASES)/top,'with scan_en low at')
	grep -E '^scan_out read at .* and [1-9][0-9]* with a 1 ' $(ECO_CASES)/top/sim.log
	@echo "eco-bench-cases: every bad case failed as expected"
