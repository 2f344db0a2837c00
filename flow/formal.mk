# Formal proofs of the window tracker

# A proof reads its sources from a tree that holds rtl/, models/ and formal/,
# so a patched copy is run exactly as the design itself.
FORMAL_DIR := $(CURDIR)/build/formal
FORMAL_JOBS ?= 4
SBY := sby -f -j $(FORMAL_JOBS)

.PHONY: formal formal_window

formal: formal_window

# Run tasks of ccu_window.sby: $(1) tree, $(2) run prefix, $(3) tasks
formal_run = cd $(1)/formal && $(SBY) --prefix $(2) ccu_window.sby $(3) > $(2).log 2>&1; \
	grep -E '\] (summary: (engine|successful|  )|DONE)' $(2).log

# Require one status of every task: $(1) run prefix, $(2) status, $(3) tasks
formal_expect = for task in $(3); do \
	  if [ -f $(1)_$$task/$(2) ]; then echo "formal: $$task $(2)"; \
	  else echo "formal: $$task did not report $(2), see $(1).log"; exit 1; fi; \
	done

# Prove the bound on the design, one place to spare, and reach that place
formal_window:
	@echo "formal: status queue of the window tracker"
	@mkdir -p $(FORMAL_DIR)
	@-$(call formal_run,$(CURDIR),$(FORMAL_DIR)/window,depth spare near_full)
	@$(call formal_expect,$(FORMAL_DIR)/window,PASS,depth spare near_full)
