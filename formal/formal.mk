# MUTANT PROOFS
# Each case pairs the original bank with one mutant (formal/tl1_bank_pair.sv). A proof case must end in a proof by
# k-induction, and a bad case in a counterexample from reset.
FORMAL_BUILD := build/formal
FORMAL_TIMEOUT_S ?= 1800
FORMAL_RTL = $(call design_field,designs/tl1_bank.json,files)
FORMAL_SOURCES := formal/tl1_formal_cells.sv formal/tl1_bank_pair.sv formal/pair_model.py formal/mutate.sh

FORMAL_PROOFS := mode_capture lru_write lru_wrong
FORMAL_BAD := crossed_stuck lru_claimed
FORMAL_DEEP := count_claimed

# The RTL's own checks are proved on the original, except these four, which would need the rule that a line is held
# in one place at most. The mutant's copies of the checks are dropped, since its registers follow the original's.
FORMAL_UNPROVED := u_tags.single_way u_tags.invalid_when_written0 u_tags.invalid_when_written1 u_victim.single_match

# Per case: the mutant, the relations of the pair that it needs, and the mutant registers that stay its own
formal_mutant.mode_capture := mode_capture
formal_define.mode_capture := MUTANT_MODE_CAPTURE
formal_keep.mode_capture := u_miss.mode_q,u_miss.set_count_q,u_conflict.count_q

formal_mutant.lru_write := lru_write
formal_define.lru_write := MUTANT_LRU_WRITE
formal_keep.lru_write := u_tags.lru_q,u_miss.way_q,u_miss.evict_line_q

formal_mutant.lru_wrong := lru_wrong
formal_define.lru_wrong := MUTANT_LRU_WRITE
formal_keep.lru_wrong := u_tags.lru_q,u_miss.way_q,u_miss.evict_line_q

# The fill_ready pin stays up for a cycle after the fourth beat, which the pair must find.
formal_mutant.crossed_stuck := crossed_stuck
formal_keep.crossed_stuck := u_miss.crossed_q

# The LRU write mutant with its LRU bits claimed equal to the original's, which they are not from the first L.
formal_mutant.lru_claimed := lru_write
formal_keep.lru_claimed := u_miss.way_q,u_miss.evict_line_q

# The mode capture mutant with its counters claimed equal to the original's. They part only at the first swap in a
# moved set, about 60 cycles from reset, so this case runs in its own target.
formal_mutant.count_claimed := mode_capture
formal_keep.count_claimed := u_miss.mode_q,u_miss.set_count_q

# $(1) is the case. The mutant's copies are read beside the whole original bank, and both are flattened into the pair.
formal_read = read_slang $(if $(formal_define.$(1)),-D$(formal_define.$(1))) $(FORMAL_RTL) \
  $$(echo $(FORMAL_BUILD)/$(1)/rtl/*_mut.sv) formal/tl1_formal_cells.sv formal/tl1_bank_pair.sv --top tl1_bank_pair; \
  hierarchy -top tl1_bank_pair; proc; flatten; \
  chformal -remove n:u_mut.* $(addprefix n:u_orig.,$(FORMAL_UNPROVED)); opt_clean; \
  write_json $(FORMAL_BUILD)/$(1)/pair_flat.json

$(FORMAL_BUILD)/%/pair.json: $(FORMAL_SOURCES) $(FORMAL_RTL) designs/tl1_bank.json formal/formal.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	formal/mutate.sh $(formal_mutant.$*) $(@D)/rtl
	yosys -q -l $(@D)/read.log -p "$(call formal_read,$*)"
	$(PYTHON) formal/pair_model.py $(@D)/pair_flat.json $@ --top tl1_bank_pair --keep '$(formal_keep.$*)' \
	  | tee $(@D)/model.log

.SECONDARY: $(foreach case,$(FORMAL_PROOFS) $(FORMAL_BAD) $(FORMAL_DEEP),$(FORMAL_BUILD)/$(case)/pair.json)

# The proofs run again on every call. sby's log ends in DONE (PASS), DONE (FAIL) or DONE (UNKNOWN), and the result
# file keeps that line, the failed assertions and the time.
$(FORMAL_BUILD)/%/result: $(FORMAL_BUILD)/%/pair.json formal/pair.sby FORCE
	cd $(@D) && timeout $(FORMAL_TIMEOUT_S) sby -f $(CURDIR)/formal/pair.sby -d sby $* > sby.log 2>&1 || true
	@{ grep -h -E 'DONE \(|Elapsed clock time|failed assertion|successful proof' $(@D)/sby.log \
	  || echo 'no verdict (time-out or crash)'; } | sed -e 's/^SBY *[0-9:]* \[[^]]*\] *//' > $@
	@sed -e 's/^/$*: /' $@

formal-mutants: $(foreach case,$(FORMAL_PROOFS) $(FORMAL_BAD),$(FORMAL_BUILD)/$(case)/result)
	@status=0; \
	for case in $(FORMAL_PROOFS); do \
	  if grep -q '^DONE (PASS, rc=0)' $(FORMAL_BUILD)/$$case/result \
	    && grep -q '^summary: successful proof by k-induction' $(FORMAL_BUILD)/$$case/result; then \
	    echo "PASS $$case: proved"; \
	  else \
	    echo "FAIL $$case: no proof, see $(FORMAL_BUILD)/$$case/sby.log"; status=1; \
	  fi; \
	done; \
	for case in $(FORMAL_BAD); do \
	  if grep -q '^DONE (FAIL, rc=2)' $(FORMAL_BUILD)/$$case/result; then \
	    echo "PASS $$case: counterexample found, as it must be"; \
	  else \
	    echo "FAIL $$case: the bad case was not refuted, see $(FORMAL_BUILD)/$$case/sby.log"; status=1; \
	  fi; \
	done; \
	exit $$status

formal-mutants-deep: $(foreach case,$(FORMAL_DEEP),$(FORMAL_BUILD)/$(case)/result)
	@status=0; \
	for case in $(FORMAL_DEEP); do \
	  if grep -q '^DONE (FAIL, rc=2)' $(FORMAL_BUILD)/$$case/result; then \
	    echo "PASS $$case: counterexample found, as it must be"; \
	  else \
	    echo "FAIL $$case: the bad case was not refuted, see $(FORMAL_BUILD)/$$case/sby.log"; status=1; \
	  fi; \
	done; \
	exit $$status
.PHONY: formal-mutants formal-mutants-deep
