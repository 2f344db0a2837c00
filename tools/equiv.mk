# Equivalence of a level's last netlist with its RTL (eqcheck)

# The CI flow ends at global placement, after the scan swap and stitch. The
# proof runs in functional mode, with scan enable and test mode held low and
# the scan outputs taken off both sides.
EQUIV_STAGE ?= 3_3_global_place
EQUIV_DIR := build/equiv/$(LEVEL)
EQUIV_CONSTANTS := scan_en test_mode
EQUIV_REMOVED_PORTS := scan_out
EQUIV_THREADS := 4
EQUIV_STAGES := $(BUILD)/1_synth_stages
EQUIV_WALL_S := 900

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))]

# Take every clock of the level from its design description
EQUIV_CLOCKS := $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(LEVEL).json)

# Write the stage's netlist and the copy to compare
# eqcheck refuses inputs in its working folder, so they go one folder below.
$(EQUIV_DIR)/in/netlist.v: $(BUILD)/$(EQUIV_STAGE).odb tools/equiv.tcl tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: netlist of $(LEVEL) $(EQUIV_STAGE)"
	@SLOW_LIBS="$(SLOW_LIBS)" RESULTS_DIR=$(BUILD) EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_DIR=$(EQUIV_DIR) \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(PNR_CMD) tools/equiv.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)

# Write the reference from the RTL, with the partitions and the SRAM as boxes
$(EQUIV_DIR)/in/reference.v: designs/$(LEVEL).json $(RTL) tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference of $(LEVEL)"
	@gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_DIR)/reference_findings.txt \
	  -o $@ $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)

# Prove the copy equal to the reference
# With two clocks the control rule must be off, so glitches and crossings are
# left to the crossing check of sign-off. Where synthesis wrote its stages
# (synthesize -stages), they go in as hints, which eqcheck checks rather than
# trusts. Without them the search found the proof only under a budget of about
# 650 s or more (600 s gave no answer), hence 900 s.
# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs
# in the real folder. Only exit 0 is a pass: 2 is no answer, not a pass.
$(EQUIV_DIR)/equiv.rpt: $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/netlist.v designs/$(LEVEL).json tools/equiv.mk
	@rm -rf $(EQUIV_DIR)/in/stages
	@if [ -f $(EQUIV_STAGES)/hints.lec ]; then cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages; fi
	@( echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: $(LEVEL)"; \
	   echo "verilog_design2_top: $(LEVEL)"; \
	   echo "liberty_files: $(call equiv_list,$(CELL_LIBS) $(MACRO_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call equiv_list,$(EQUIV_CLOCKS))"; \
	   $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
	   echo "constants: {$(subst :,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(addsuffix :0,$(EQUIV_CONSTANTS))))}"; \
	   if [ -d $(EQUIV_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	   echo "no_guess: true"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log" ) > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving $(LEVEL) $(EQUIV_STAGE) against the RTL, clocks $(EQUIV_CLOCKS)"
	@if [ -d $(EQUIV_DIR)/in/stages ]; then echo "equiv: hints from $(EQUIV_STAGES)"; else echo "equiv: no stages from synthesis, so no hints"; fi
	@cd "$$(realpath $(EQUIV_DIR))" && /usr/bin/time -f "equiv: %e s" eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out | sed 's/^.*Verdict/Verdict/'; tail -1 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equiv: eqcheck exit $$status"; exit 1; fi
	@( echo "$(LEVEL) $(EQUIV_STAGE) against the RTL: equivalent"; grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out | sed 's/^.*Verdict/Verdict/'; \
	   tail -1 $(EQUIV_DIR)/eqcheck.out ) > $@
