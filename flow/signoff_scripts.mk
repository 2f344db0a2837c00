# Project checks beside sign-off

include tools/sim.mk

.PHONY: scan_shift reset_x bus_plan layout_counts spare_check signoff_scripts test_signoff_scripts

SCRIPTS_OUT := build/signoff_scripts
TOP_LEVEL := grebe_ccu

# Layout stages that the checks read, earliest first
# Each check reads the latest layout as it stands and never asks make to
# rebuild it, so a change in the flow cannot start a layout run from here. A
# stage counts once its database is written: a stage that stopped on its
# checks leaves a DEF behind but no database.
CHECK_STAGES := 3_5_detail_place 4_2_cts_repair 6_1_finish
latest_stage = $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard build/$(1)/$(stage).odb),$(stage))))
partition_lefs = $(foreach part,$(PARTITIONS),build/$(part)/final/$(part).lef)

# Scan shift simulation of the netlist of the level's latest layout, with
# the partitions' netlists linked in at the top
scan_shift:
	python3 scripts/scan_shift.py --level $(LEVEL) $(if $(filter $(LEVEL),$(TOP_LEVEL)),--partitions $(PARTITIONS)) \
	  --stages $(CHECK_STAGES) --router "$(PNR_CMD)" --lef $(CELL_LEFS) \
	  --cell-models $(PLATFORM_DIR)/verilog/stdcell --sram-model models/fakeregfile_128x64.v \
	  --out $(SCRIPTS_OUT)/scan_shift/$(LEVEL) --sim "$(SIM_GATE_CMD)"

# Reset of the RTL top from unknown state
reset_x:
	python3 scripts/reset_x.py --design designs/$(TOP_LEVEL).json \
	  --models models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
	  --out $(SCRIPTS_OUT)/reset_x --sim "$(SIM_CMD)"

# Buses of the synthesized top and of its latest layout against the bus plan
BUS_PLAN_STAGE = $(call latest_stage,$(TOP_LEVEL))
bus_plan:
	python3 scripts/bus_plan_check.py --bus-plan doc/bus_plan.rst --plan doc/plan.rst \
	  --netlist build/$(TOP_LEVEL)/1_synth.v $(if $(BUS_PLAN_STAGE),--def build/$(TOP_LEVEL)/$(BUS_PLAN_STAGE).def) \
	  --lef $(CELL_LEFS) $(partition_lefs)

# SLVT share and utilization of the level's latest layout, with every
# partition instance counted at the top
COUNT_STAGE = $(call latest_stage,$(LEVEL))
COUNT_PARTS = $(if $(filter $(LEVEL),$(TOP_LEVEL)),$(foreach part,$(PARTITIONS),$(part)=build/$(part)/$(call latest_stage,$(part)).def))
layout_counts:
	@test -n "$(COUNT_STAGE)" || { echo "layout_counts: $(LEVEL): FAIL: no layout database of $(LEVEL) among $(CHECK_STAGES)"; exit 1; }
	python3 scripts/layout_counts.py --level $(LEVEL) --def build/$(LEVEL)/$(COUNT_STAGE).def --synth build/$(LEVEL)/1_synth.v \
	  --targets scripts/floorplan_targets.toml --lef $(CELL_LEFS) $(if $(COUNT_PARTS),$(partition_lefs) --partition-defs $(COUNT_PARTS))

# Spare cells of the level's latest layout against the spare plan
spare_check:
	@test -n "$(COUNT_STAGE)" || { echo "spare_check: $(LEVEL): FAIL: no layout database of $(LEVEL) among $(CHECK_STAGES)"; exit 1; }
	python3 scripts/spare_check.py --level $(LEVEL) --def build/$(LEVEL)/$(COUNT_STAGE).def \
	  --targets scripts/floorplan_targets.toml --lef $(CELL_LEFS) $(if $(filter $(LEVEL),$(TOP_LEVEL)),$(partition_lefs))

# Pictures of each level's spare cells on its final layout
# runs/img/LEVEL_spares.png are copies of these from a run's build.
.PHONY: spare_pictures
spare_pictures:
	@for level in $(PARTITIONS) $(TOP_LEVEL); do \
	  python3 scripts/spare_picture.py --def build/$$level/final/$$level.def --lef $(CELL_LEFS) \
	    $$([ $$level = $(TOP_LEVEL) ] && echo $(partition_lefs)) --out build/$$level/final/$${level}_spares.png || exit 1; \
	done

# Every check at every level
signoff_scripts:
	@failed=""; \
	for level in $(PARTITIONS) $(TOP_LEVEL); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan_shift LEVEL=$$level || failed="$$failed scan_shift:$$level"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory layout_counts LEVEL=$$level || failed="$$failed layout_counts:$$level"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory spare_check LEVEL=$$level || failed="$$failed spare_check:$$level"; \
	done; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset_x || failed="$$failed reset_x"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bus_plan || failed="$$failed bus_plan"; \
	if [ -n "$$failed" ]; then echo "signoff_scripts: FAIL:$$failed"; exit 1; fi; \
	echo "signoff_scripts: PASS"

# Each check on its good and bad cases
test_signoff_scripts:
	@failed=""; \
	for test in scan_shift reset_x bus_plan layout_counts spare_check route_overflow flat_judge crosstalk_judge release_files def_pins; do \
	  SIM_CMD="$(SIM_CMD)" SIM_GATE_CMD="$(SIM_GATE_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    python3 tests/$${test}_test.py || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "test_signoff_scripts: FAIL:$$failed"; exit 1; fi; \
	echo "test_signoff_scripts: PASS"
