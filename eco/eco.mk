# Release 1.2: the scheduler's SLOT_CYCLES range, as a functional ECO on the
# routed database of release 1.1

include tools/eco.mk

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/slot_cycles.patch
ECO_SCHED := $(ECO)/ccu_sched
ECO_RELEASE := build/ccu_sched
ECO_ROUNDS := 3
# Python with the klayout module, for the picture
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: eco eco_src eco_synth eco_layout

# Patched copy of the RTL, testbench, models and specification
# The design descriptions of release 1.2 name the files of the copy.
eco_src: $(ECO_SRC)/patched.txt
$(ECO_SRC)/patched.txt: $(ECO_PATCH) $(wildcard rtl/*.sv tb/* models/*.v doc/*.rst designs/*.json) scripts/eco_designs.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/designs
	@cp -r rtl tb models doc $(ECO_SRC)/
	@echo "eco: applying $(ECO_PATCH) to a copy in $(ECO_SRC)"
	@patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SRC)/patch.log || (cat $(ECO_SRC)/patch.log; exit 1)
	@python3 scripts/eco_designs.py --source $(ECO_SRC) --out $(ECO_SRC)/designs designs/*.json
	@cp $(ECO_SRC)/patch.log $@

# The scheduler of release 1.1 to GDS, then the ECO on its routed database,
# then the views of the changed scheduler
eco: eco_src
	@$(MAKE) --no-print-directory gds views files LEVEL=ccu_sched
	@$(MAKE) --no-print-directory eco_synth
	@$(MAKE) --no-print-directory $(ECO_SCHED)/eco_plan.tcl
	@$(MAKE) --no-print-directory eco_layout LEVEL=ccu_sched BUILD=$(ECO_SCHED) DESIGNS=$(ECO_SRC)/designs
	@$(MAKE) --no-print-directory gds views image files LEVEL=ccu_sched BUILD=$(ECO_SCHED) DESIGNS=$(ECO_SRC)/designs \
	  -o $(ECO_SCHED)/6_1_finish.odb
	@$(MAKE) --no-print-directory $(ECO_SCHED)/final/ccu_sched_changes.png

# Picture of the cells that the ECO added and removed
$(ECO_SCHED)/final/ccu_sched_changes.png: $(ECO_SCHED)/6_0_eco.txt eco/eco_picture.py
	@$(PYTHON_EXE) eco/eco_picture.py --before $(ECO_RELEASE)/final/ccu_sched.def --after $(ECO_SCHED)/final/ccu_sched.def \
	  --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) --out $@

# Synthesis of the patched scheduler, with release 1.1's script and settings
eco_synth: $(ECO_SRC)/patched.txt
	@$(MAKE) --no-print-directory synth LEVEL=ccu_sched BUILD=$(ECO_SCHED) DESIGNS=$(ECO_SRC)/designs

# Cones to bring into the routed database
# The routed netlist of release 1.1 is compared with the new synthesis
# register by register. The changed endpoints' cones are added to a copy of
# the routed netlist, which is compared again, until no point differs.
$(ECO_SCHED)/eco_plan.tcl: $(ECO_SCHED)/1_synth.v $(ECO_RELEASE)/final/ccu_sched.v scripts/eco_cones.py tools/eco_diff.sh
	@rm -f $(ECO_SCHED)/eco_points.txt $@
	@touch $(ECO_SCHED)/eco_points.txt
	@candidate=$(ECO_RELEASE)/final/ccu_sched.v; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "eco: comparing round $$round"; \
	  $(ECO_DIFF_CMD) $(ECO_SCHED)/diff_$$round $(ECO_SCHED)/1_synth.v $$candidate ccu_sched $(ECO_SCHED)/diff_$$round.txt \
	    $(CELL_LIBS) $(MACRO_LIBS); \
	  status=$$?; \
	  if [ $$status = 0 ] && [ $$round = 1 ]; then echo "eco: the new synthesis equals the release; nothing to change"; exit 1; fi; \
	  if [ $$status = 0 ]; then mv $@.new $@; echo "eco: the planned netlist equals the new synthesis"; exit 0; fi; \
	  if [ $$status != 1 ]; then exit 1; fi; \
	  cat $(ECO_SCHED)/diff_$$round.txt >> $(ECO_SCHED)/eco_points.txt; \
	  python3 scripts/eco_cones.py --points $(ECO_SCHED)/eco_points.txt --new $(ECO_SCHED)/1_synth.v \
	    --routed $(ECO_RELEASE)/final/ccu_sched.v --top ccu_sched --lef $(CELL_LEFS) \
	    --out $@.new --report $(ECO_SCHED)/eco_plan.txt --netlist-out $(ECO_SCHED)/eco_netlist.v || exit 1; \
	  candidate=$(ECO_SCHED)/eco_netlist.v; \
	done; \
	echo "eco: points still differ after $(ECO_ROUNDS) rounds"; exit 1

# The ECO on a copy of the release's routed database
eco_layout: $(BUILD)/6_0_eco.txt
$(BUILD)/6_0_eco.stamp: eco/functional_eco.tcl $(BUILD)/eco_plan.tcl $(ECO_RELEASE)/6_1_finish.odb $(ECO_RELEASE)/final/ccu_sched_slow.spef $(COMMON)
$(BUILD)/6_0_eco.txt: $(BUILD)/6_0_eco.stamp
	@echo "layout: $(LEVEL) functional ECO on $(ECO_RELEASE)"
	@cp $(ECO_RELEASE)/6_1_finish.odb $(BUILD)/6_0_release.odb
	@$(LAYOUT_ENV) CORNERS="slow fast" STAGE=eco ECO_PLAN=$(BUILD)/eco_plan.tcl \
	  /usr/bin/time -f "6_0_eco: %e s" $(PNR_CMD) eco/functional_eco.tcl > $(LOGS)/6_0_eco.log 2>&1 || (tail -30 $(LOGS)/6_0_eco.log; exit 1)
	@tail -1 $(LOGS)/6_0_eco.log
	@cp $(REPORTS)/6_0_eco_changes.txt $@
	@head -1 $@

# The top of release 1.2: release 1.1's routed top, copied, and streamed
# again with the changed scheduler's layout in place of the old one
ECO_TOP := $(ECO)/grebe_ccu
ECO_TOP_LEFS := $(CELL_LEFS) build/ccu_slice/final/ccu_slice.lef $(ECO_SCHED)/final/ccu_sched.lef
ECO_TOP_GDS := build/ccu_slice/final/ccu_slice.gds $(ECO_SCHED)/final/ccu_sched.gds
.PHONY: eco_top
eco_top: $(ECO_TOP)/grebe_ccu.gds
$(ECO_TOP)/grebe_ccu.def: build/grebe_ccu/final/grebe_ccu.def
	@mkdir -p $(ECO_TOP)
	@cp $< $@
	@cmp $< $@ && echo "eco: the top's layout is release 1.1's, byte for byte"
$(ECO_TOP)/grebe_ccu.gds: $(ECO_TOP)/grebe_ccu.def $(ECO_TOP_LEFS) $(ECO_TOP_GDS) flow/finish_gds.py
	@mkdir -p $(ECO_TOP)/logs
	@echo "layout: grebe_ccu stream with the changed scheduler"
	@/usr/bin/time -f "eco top stream: %e s" $(GDS_CMD) flow/finish_gds.py -rd design=$(ECO_TOP)/grebe_ccu.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_TOP_LEFS)" -rd gds="$(CELL_GDS) $(ECO_TOP_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  > $(ECO_TOP)/logs/gds.log 2>&1 || (tail -30 $(ECO_TOP)/logs/gds.log; exit 1)
	@tail -1 $(ECO_TOP)/logs/gds.log

# The levels of release 1.2 side by side, for the checks that read a build
# folder: the slice and top of release 1.1 and the changed scheduler
ECO_LEVELS := $(ECO)/levels
.PHONY: eco_levels eco_scripts eco_flat_timing eco_clock_report
eco_levels:
	@mkdir -p $(ECO_LEVELS)
	@ln -sfn ../../ccu_slice $(ECO_LEVELS)/ccu_slice
	@ln -sfn ../ccu_sched $(ECO_LEVELS)/ccu_sched
	@ln -sfn ../../grebe_ccu $(ECO_LEVELS)/grebe_ccu

# The project's own checks on release 1.2
# Scan shift runs through every chain of the changed scheduler's database
# and of the top with it; the counts, the reset simulation of the patched
# RTL and the bus plan run as for release 1.1.
ECO_SCRIPTS_OUT := $(ECO)/signoff_scripts
eco_scripts: eco_levels
	@failed=""; \
	for level in $(PARTITIONS) $(TOP_LEVEL); do \
	  python3 scripts/scan_shift.py --level $$level $$([ $$level = $(TOP_LEVEL) ] && echo --partitions $(PARTITIONS)) \
	    --build $(ECO_LEVELS) --stages $(CHECK_STAGES) --router "$(PNR_CMD)" --lef $(CELL_LEFS) \
	    --cell-models $(PLATFORM_DIR)/verilog/stdcell --sram-model models/fakeregfile_128x64.v \
	    --out $(ECO_SCRIPTS_OUT)/scan_shift/$$level --sim "$(SIM_GATE_CMD)" || failed="$$failed scan_shift:$$level"; \
	done; \
	python3 scripts/layout_counts.py --level ccu_slice --def build/ccu_slice/6_1_finish.def --synth build/ccu_slice/1_synth.v \
	  --targets scripts/floorplan_targets.toml --lef $(CELL_LEFS) || failed="$$failed layout_counts:ccu_slice"; \
	python3 scripts/layout_counts.py --level ccu_sched --def $(ECO_SCHED)/6_1_finish.def --synth $(ECO_SCHED)/1_synth.v \
	  --targets scripts/floorplan_targets.toml --lef $(CELL_LEFS) || failed="$$failed layout_counts:ccu_sched"; \
	python3 scripts/layout_counts.py --level grebe_ccu --def build/grebe_ccu/6_1_finish.def --synth build/grebe_ccu/1_synth.v \
	  --targets scripts/floorplan_targets.toml --lef $(CELL_LEFS) build/ccu_slice/final/ccu_slice.lef $(ECO_SCHED)/final/ccu_sched.lef \
	  --partition-defs ccu_slice=build/ccu_slice/6_1_finish.def ccu_sched=$(ECO_SCHED)/6_1_finish.def || failed="$$failed layout_counts:grebe_ccu"; \
	python3 scripts/reset_x.py --design $(ECO_SRC)/designs/$(TOP_LEVEL).json \
	  --models models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
	  --out $(ECO_SCRIPTS_OUT)/reset_x --sim "$(SIM_CMD)" || failed="$$failed reset_x"; \
	$(MAKE) --no-print-directory bus_plan || failed="$$failed bus_plan"; \
	if [ -n "$$failed" ]; then echo "eco_scripts: FAIL:$$failed"; exit 1; fi; \
	echo "eco_scripts: PASS"

# Flat timing of the assembled release 1.2, with the changed scheduler's
# netlist and parasitics at its instance
eco_flat_timing: eco_levels
	@$(MAKE) --no-print-directory flat_timing_routed FLAT=$(ECO)/flat FLAT_BUILD=$(ECO_LEVELS)

# Clock arrivals of the changed scheduler; the slice and the top keep
# release 1.1's databases and so its report
eco_clock_report:
	@$(MAKE) --no-print-directory clock_report_level LEVEL=ccu_sched BUILD=$(ECO_SCHED) DESIGNS=$(ECO_SRC)/designs \
	  CLOCK_REPORT_DIR=$(ECO)/clock_report -o $(ECO_SCHED)/6_1_finish.odb

# Files of the changed scheduler come from make eco alone
$(ECO_SCHED)/final/%:
	@test -f $@ || { echo "eco: $@ is missing; make eco writes it"; exit 1; }

# Release 1.1's hand-off files as rebuilt, against the lists of the release
.PHONY: release_1_1_files
release_1_1_files:
	python3 scripts/release_files.py compare --lists runs/release_1_1 $(RELEASE_1_1)
