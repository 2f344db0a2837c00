# Formal proofs of the window tracker

# A proof reads its sources from a tree that holds rtl/, models/ and formal/,
# so a patched copy is run exactly as the design itself.
FORMAL_DIR := $(CURDIR)/build/formal
FORMAL_JOBS ?= 4
SBY := sby -f -j $(FORMAL_JOBS)

.PHONY: formal formal_window formal_survivor4 formal_fault

formal: formal_window formal_survivor4

# Run tasks of ccu_window.sby: $(1) tree, $(2) run prefix, $(3) tasks
formal_run = cd $(1)/formal && $(SBY) --prefix $(2) ccu_window.sby $(3) > $(2).log 2>&1; \
	grep -E '\] (summary: (engine|successful|  )|DONE)' $(2).log

# Require one status of every task: $(1) run prefix, $(2) status, $(3) tasks
formal_expect = for task in $(3); do \
	  if [ -f $(1)_$$task/$(2) ]; then echo "formal: $$task $(2)"; \
	  else echo "formal: $$task did not report $(2), see $(1).log"; exit 1; fi; \
	done

# Copy the sources and apply patches: $(1) tree, $(2) patches
formal_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl models formal $(1)/ && \
	for patch in $(2); do echo "formal: applying $$patch"; patch -s -p1 -d $(1) < $$patch || exit 1; done

# Prove the bound on the design, one place to spare, and reach that place
formal_window:
	@echo "formal: status queue of the window tracker"
	@mkdir -p $(FORMAL_DIR)
	@-$(call formal_run,$(CURDIR),$(FORMAL_DIR)/window,depth spare near_full)
	@$(call formal_expect,$(FORMAL_DIR)/window,PASS,depth spare near_full)

# Prove the bound on survivor 4's mutant, and reach a full queue
SURVIVOR4_PATCHES_bank0 := formal/survivor4_mutant.patch
SURVIVOR4_PATCHES_bank1 := formal/survivor4_mutant.patch formal/survivor4_mutant_bank1.patch
SURVIVOR4_PATCHES_both_banks := formal/survivor4_mutant.patch formal/survivor4_mutant_both_banks.patch

formal_survivor4: formal_survivor4_bank0 formal_survivor4_bank1 formal_survivor4_both_banks

formal_survivor4_%:
	@echo "formal: status queue of survivor 4's mutant, $*"
	@test -n "$(SURVIVOR4_PATCHES_$*)"
	@$(call formal_copy,$(FORMAL_DIR)/survivor4_$*/tree,$(SURVIVOR4_PATCHES_$*))
	@-$(call formal_run,$(FORMAL_DIR)/survivor4_$*/tree,$(FORMAL_DIR)/survivor4_$*/run,depth full)
	@$(call formal_expect,$(FORMAL_DIR)/survivor4_$*/run,PASS,depth full)

# Fail the bound on a deliberate overfill bug
# Only a counterexample passes. A proof, or an undecided or broken run, fails.
formal_fault:
	@echo "formal: status queue with a deliberate overfill bug"
	@$(call formal_copy,$(FORMAL_DIR)/fault/tree,tests/faults/window_queue_overfill.patch)
	@-$(call formal_run,$(FORMAL_DIR)/fault/tree,$(FORMAL_DIR)/fault/run,depth)
	@$(call formal_expect,$(FORMAL_DIR)/fault/run,FAIL,depth)
	@grep -qE 'failed assertion .*ccu_window_props' $(FORMAL_DIR)/fault/run.log
	@test -f $(FORMAL_DIR)/fault/run_depth/engine_0/trace.vcd
	@echo "formal: counterexample in $(FORMAL_DIR)/fault/run_depth/engine_0/trace.vcd"
