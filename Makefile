# grebe-ccu build

LEVEL ?= ccu_slice
PARTITIONS := ccu_slice ccu_sched
BUILD := build/$(LEVEL)
REPORTS := $(BUILD)/reports
FINAL := $(BUILD)/final
LOGS := $(BUILD)/logs

include tools/tools.mk

.PHONY: synth floorplan global_place place cts global_route route eco final views gds image check_floorplan test_floorplan_check clean FORCE
.DELETE_ON_ERROR:

# Platform files
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow-, typical- and fast-corner libraries of each threshold in use
# RVT comes first, so it gives the flops and the clock buffers. SLVT is left
# out while LVT closes the period, which keeps its share at 0.
VTS ?= RVT LVT
cell_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
CELL_LIBS := $(foreach vt,$(VTS),$(call cell_libs,$(vt),SS))
TYPICAL_CELL_LIBS := $(foreach vt,$(VTS),$(call cell_libs,$(vt),TT))
FAST_CELL_LIBS := $(foreach vt,$(VTS),$(call cell_libs,$(vt),FF))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib

# The SRAM's one typical view serves every corner. The router reads a library
# name only once, so the fast corner reads a copy under a name of its own.
# The typical corner is only ever loaded alone and reads the view itself.
FAST_MACRO_LIBS := build/macros/fakeregfile_128x64_fast.lib
build/macros/%_fast.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '1s/^library *( *$* *)/library($*_fast)/' $< > $@
# The SRAM's typical view for the power and drop analysis of sign-off: the
# kit's view without internal power and leakage, since the analysis adds the
# requirements' 2 mW to each macro
SRAM_POWER_VIEW := build/macros/fakeregfile_128x64_power.lib
$(SRAM_POWER_VIEW): $(LIB_DIR)/fakeregfile_128x64.lib scripts/sram_power_view.py
	mkdir -p $(@D)
	python3 scripts/sram_power_view.py $< $@
.PHONY: signoff_inputs
signoff_inputs: $(SRAM_POWER_VIEW)

CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(LEF_DIR)/fakeregfile_128x64.lef

# Cells kept out of synthesis
# Flops without a scan twin (DFFHQx4, the asynchronous-reset DFFASRHQN and the
# falling-edge DFFL), latches, the scan flops that the swap puts in later, and
# the smallest cells, which crowd the pins. AOI221x1 goes too: in two
# scheduler layouts the one violation that detailed routing could not clear
# was an M1 corner spacing at its pins.
DONT_USE := DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7* AOI221x1_ASAP7*
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))

# Sources, as the level's design description lists them
# A functional ECO names the descriptions of its patched copy.
DESIGNS ?= designs
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(LEVEL).json)
SDC := flow/constraints/$(LEVEL).sdc $(if $(filter $(LEVEL),$(PARTITIONS)),flow/constraints/partition_budgets.tcl)
SETTINGS := flow/settings/$(LEVEL).tcl $(if $(filter $(LEVEL),$(PARTITIONS)),flow/settings/partitions.tcl) flow/settings/spares.tcl

# Partition views at the top
# The top's own stages read only the slow and fast models; its typical view
# reads the partitions' typical models.
VIEW_CORNERS := slow typical fast
ifeq ($(LEVEL),grebe_ccu)
BLACKBOXES := $(PARTITIONS)
VIEWS := $(foreach part,$(PARTITIONS),$(foreach view,.lef _slow.lib _typical.lib _fast.lib,build/$(part)/final/$(part)$(view)))
else
BLACKBOXES :=
VIEWS :=
endif
LEFS := $(CELL_LEFS) $(filter %.lef,$(VIEWS))
SLOW_LIBS := $(CELL_LIBS) $(MACRO_LIBS) $(filter %_slow.lib,$(VIEWS))
TYPICAL_LIBS := $(TYPICAL_CELL_LIBS) $(MACRO_LIBS) $(filter %_typical.lib,$(VIEWS))
FAST_LIBS := $(FAST_CELL_LIBS) $(FAST_MACRO_LIBS) $(filter %_fast.lib,$(VIEWS))

# Stages in order, each saved as build/LEVEL/STAGE.odb and .def
FLOORPLAN_STAGES := 2_1_floorplan 2_2_tapcell 2_3_pdn 2_4_pins 2_5_scan_swap
PLACE_STAGES := 3_1_global_place_initial 3_2_scan_stitch 3_3_global_place 3_4_repair_design 3_5_detail_place
CTS_STAGES := 4_1_cts 4_2_cts_repair
ROUTE_STAGES := 5_1_route_global 5_2_route_repair 5_3_route_detail 5_4_route_fill
ECO_STAGES := 5_5_eco
FINISH_STAGES := 6_1_finish
STAGES := $(FLOORPLAN_STAGES) $(PLACE_STAGES) $(CTS_STAGES) $(ROUTE_STAGES) $(ECO_STAGES) $(FINISH_STAGES)
script_of = flow/$(shell echo $(1) | sed 's/^[0-9]_[0-9]_//').tcl
STAGE_PAIRS := $(filter-out :%,$(join $(STAGES),$(addprefix :,none $(STAGES))))
# Levels whose routed database is taken as it is from an earlier release
# They have no layout stages, so that no make call can lay them out again
# when a partition's views change; their views and stream still follow.
HELD_LEVELS ?=
ifneq ($(filter $(LEVEL),$(HELD_LEVELS)),)
STAGE_PAIRS :=
endif

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_5_scan_swap.odb
global_place: $(BUILD)/3_3_global_place.odb
place: $(BUILD)/3_5_detail_place.odb
cts: $(BUILD)/4_2_cts_repair.odb
global_route: $(BUILD)/5_2_route_repair.odb
route: $(BUILD)/5_4_route_fill.odb
eco: $(BUILD)/5_5_eco.odb
final: $(BUILD)/6_1_finish.odb
views: $(FINAL)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(LEVEL)_$(corner).lib) $(foreach mode,$(MODES),$(FINAL)/$(LEVEL)_$(mode).sdc)
gds: $(FINAL)/$(LEVEL).gds
image: $(FINAL)/$(LEVEL).png

$(REPORTS) $(LOGS):
	mkdir -p $@

# Stamps
# A stage reruns when the content of its inputs changes. Its stamp holds their
# checksums and is written only when these differ, so a rebuilt input with the
# same content leaves the later stages alone.
$(BUILD)/%.stamp: FORCE | $(REPORTS) $(LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings that reach the tools only through the environment
# Each list is written to a file whose content the stages' stamps include, so
# a change in the cells kept out or in the libraries reruns what reads them.
$(BUILD)/synth_settings.txt: FORCE | $(REPORTS)
	@printf '%s\n' $(DONT_USE) $(CELL_LIBS) $(MACRO_LIBS) $(BLACKBOXES) $(SYNTH_EFFORT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/layout_settings.txt: FORCE | $(REPORTS)
	@printf '%s\n' $(LAYOUT_DONT_USE) $(LEFS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/1_synth.stamp: $(DESIGNS)/$(LEVEL).json $(RTL) $(SDC) tools/synth.tcl tools/tools.mk scripts/cell_counts.py $(BUILD)/synth_settings.txt
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@echo "synthesis: $(LEVEL)"
	@SYNTH_TOP=$(LEVEL) SYNTH_RTL="$(RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_SDC=$(firstword $(SDC)) \
	  SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=/opt/signoff \
	  THREADS=$(THREADS) /usr/bin/time -f "synthesis: %e s" $(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@tail -1 $(LOGS)/1_synth.log
	python3 scripts/cell_counts.py $@ --top $(LEVEL) --out $(REPORTS)/synth_counts.txt

# Layout stages
LAYOUT_ENV = LEVEL=$(LEVEL) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) NETLIST=$(BUILD)/1_synth.v \
  LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  DONT_USE="$(LAYOUT_DONT_USE)" THREADS=$(THREADS) \
  FINAL_DIR=$(FINAL) STAGE_HOOK=$(CURDIR)/$(PNR_HOOK) PLACE_SEED=$(PLACE_SEED)

# Stages from the clock tree on repair and report at both corners
corners_of = $(if $(filter $(1),$(CTS_STAGES) $(ROUTE_STAGES) $(ECO_STAGES) $(FINISH_STAGES)),slow fast,slow)
# A partition's views feed the timing of every stage at the top, not only its
# floorplan, so each stage reruns when they change.
COMMON := flow/common.tcl $(SETTINGS) $(SDC) $(PNR_HOOK) $(VIEWS) $(BUILD)/layout_settings.txt

$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v $(VIEWS) $(if $(filter $(LEVEL),$(PARTITIONS)),flow/outline_partition.tcl,flow/outline_top.tcl)
$(BUILD)/2_3_pdn.stamp: flow/grid_partition.tcl flow/grid_top.tcl
$(BUILD)/2_4_pins.stamp: $(wildcard flow/settings/$(LEVEL)_pins.tcl)
$(BUILD)/3_3_global_place.stamp: flow/spares.tcl
define stage_rule
$(BUILD)/$(1).stamp: $(call script_of,$(1)) $(COMMON) flow/port_aims.tcl $(if $(2),$(BUILD)/$(2).odb) $(if $(filter fast,$(call corners_of,$(1))),$(FAST_MACRO_LIBS))
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@echo "layout: $(LEVEL) $(1)"
	@$(LAYOUT_ENV) CORNERS="$(call corners_of,$(1))" STAGE=$(basename $(notdir $(call script_of,$(1)))) /usr/bin/time -f "$(1): %e s" \
	  $(PNR_CMD) $(call script_of,$(1)) > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
	@tail -1 $(LOGS)/$(1).log
endef
$(foreach pair,$(STAGE_PAIRS),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(pair))),$(filter-out none,$(word 2,$(subst :, ,$(pair)))))))

# Hand-off views of a level
# Each corner's timing model is written in a session that has loaded that
# corner alone, because with several loaded every model takes the slow
# clock-to-output.
$(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_2_views_$(corner).stamp): flow/finish_views.tcl $(COMMON) $(BUILD)/6_1_finish.odb
$(FINAL)/$(LEVEL)_%.lib: $(BUILD)/6_2_views_%.stamp
	@echo "layout: $(LEVEL) $* view"
	@$(LAYOUT_ENV) CORNERS=$* STAGE=finish_views /usr/bin/time -f "6_2_views_$*: %e s" \
	  $(PNR_VIEW_CMD) flow/finish_views.tcl > $(LOGS)/6_2_views_$*.log 2>&1 || (tail -30 $(LOGS)/6_2_views_$*.log; exit 1)
	@tail -1 $(LOGS)/6_2_views_$*.log
$(FINAL)/$(LEVEL).lef: $(FINAL)/$(LEVEL)_slow.lib ;
$(FINAL)/$(LEVEL)_typical.spef: $(FINAL)/$(LEVEL)_typical.lib ;
$(FINAL)/$(LEVEL).v $(FINAL)/$(LEVEL).def $(FINAL)/$(LEVEL)_slow.spef $(FINAL)/$(LEVEL)_fast.spef: $(BUILD)/6_1_finish.odb ;

# Hand-off constraints of each mode, written from the final database
MODES := func shift
$(foreach mode,$(MODES),$(BUILD)/6_2_sdc_$(mode).stamp): flow/finish_sdc.tcl $(COMMON) $(BUILD)/6_1_finish.odb
$(FINAL)/$(LEVEL)_%.sdc: $(BUILD)/6_2_sdc_%.stamp
	@echo "layout: $(LEVEL) $* constraints"
	@$(LAYOUT_ENV) CORNERS=slow SDC_MODE=$* STAGE=finish_views \
	  $(PNR_VIEW_CMD) flow/finish_sdc.tcl > $(LOGS)/6_2_sdc_$*.log 2>&1 || (tail -30 $(LOGS)/6_2_sdc_$*.log; exit 1)

# A partition's own make call names its build folder and the flow's own
# placement draw, since a top's BUILD or PLACE_SEED on the command line would
# reach it too.
build/%.lef build/%_slow.lib build/%_typical.lib build/%_fast.lib: FORCE
	@$(MAKE) --no-print-directory views LEVEL=$(firstword $(subst /, ,$*)) BUILD=build/$(firstword $(subst /, ,$*)) PLACE_SEED=

# Layout stream, with every cell's layout merged in
# The SRAM has no layout in the kit, so it stays an empty cell that sign-off
# takes as a black box; any other cell without a layout stops the merge.
GDS_ALLOW_EMPTY := fakeregfile_.*
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS := $(foreach part,$(BLACKBOXES),build/$(part)/final/$(part).gds)
$(BUILD)/6_3_gds.stamp: flow/finish_gds.py $(BUILD)/6_1_finish.odb $(BLOCK_GDS)
$(FINAL)/$(LEVEL).gds: $(BUILD)/6_3_gds.stamp
	@echo "layout: $(LEVEL) stream"
	@/usr/bin/time -f "6_3_gds: %e s" $(GDS_CMD) flow/finish_gds.py -rd design=$(FINAL)/$(LEVEL).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS) $(BLOCK_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  > $(LOGS)/6_3_gds.log 2>&1 || (tail -30 $(LOGS)/6_3_gds.log; exit 1)
	@tail -1 $(LOGS)/6_3_gds.log

build/%.gds: FORCE
	@$(MAKE) --no-print-directory gds LEVEL=$(firstword $(subst /, ,$*)) BUILD=build/$(firstword $(subst /, ,$*)) PLACE_SEED=

# List of the hand-off files of the level, with their sizes and checksums
HANDOFF_FILES = $(FINAL)/$(LEVEL).gds $(FINAL)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(LEVEL)_$(corner).lib) \
  $(FINAL)/$(LEVEL).v $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(MODES),$(FINAL)/$(LEVEL)_$(mode).sdc)
.PHONY: files
files: $(FINAL)/files.txt
$(FINAL)/files.txt: $(HANDOFF_FILES)
	@echo "# Hand-off files of $(LEVEL), written by make files: bytes, MD5, path" > $@.new
	@for file in $^; do printf '%s %s %s\n' "$$(stat -c %s $$file)" "$$(md5sum < $$file | cut -d' ' -f1)" "$$file"; done >> $@.new
	@mv $@.new $@
	@echo "files: $(words $^) hand-off files of $(LEVEL) listed in $@"

# Layout picture
$(FINAL)/$(LEVEL).png: $(BUILD)/6_1_finish.odb flow/finish_image.tcl
	@echo "layout: $(LEVEL) picture"
	@/usr/bin/time -f "6_4_image: %e s" env LEFS="$(LEFS)" DEF=$(FINAL)/$(LEVEL).def IMAGE=$@ \
	  $(IMAGE_CMD) flow/finish_image.tcl > $(LOGS)/6_4_image.log 2>&1 || (tail -30 $(LOGS)/6_4_image.log; exit 1)
	@tail -1 $(LOGS)/6_4_image.log

# Floorplan and scan targets of the placed design
check_floorplan: $(BUILD)/3_5_detail_place.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD)/3_5_detail_place.def --lef $(CELL_LEFS) $(filter %.lef,$(VIEWS))

test_floorplan_check:
	python3 tests/floorplan_check_test.py

clean:
	rm -rf $(BUILD)

# Other placement draws of the top through its last global route
# Each draw builds in a folder of its own with the placer seeded. The flow's
# own draw must end without overflow, and so must at least two of the
# others; each one that does not is listed.
PLACE_SEED ?=
TOP_DRAWS := 2 3 4
.PHONY: route_draws
route_draws:
	@for seed in $(TOP_DRAWS); do \
	  $(MAKE) --no-print-directory global_route LEVEL=grebe_ccu BUILD=build/draws/grebe_ccu_$$seed PLACE_SEED=$$seed || exit 1; \
	done
	python3 scripts/route_overflow.py --others 2 draw_flow=build/grebe_ccu/logs/5_2_route_repair.log \
	  $(foreach seed,$(TOP_DRAWS),draw_$(seed)=build/draws/grebe_ccu_$(seed)/logs/5_2_route_repair.log)

include flow/checks.mk
include flow/signoff_scripts.mk
include flow/formal.mk
include flow/releases.mk
include flow/release_1_7.mk
include flow/bus_spacing.mk

# Every level to GDS with its hand-off views, then the project's own checks,
# flat timing, the clock report and the sign-off of each level, partitions
# first, one run at a time, each recording its figures in runs/signoff.csv,
# and last the top's other placement draws
# The release runs each level again under the release bars, which also
# compare the figures with that record, so they follow a recorded sign-off.
# make signoff and make release judge release 1.7: release 1.4's slice and
# top, and the scheduler laid out anew (flow/release_1_7.mk). The top's other
# placement draws run in release 1.3's own tree, whose top layout releases
# 1.4 to 1.7 keep. Releases 1.1 and 1.2 build from their own commit
# (flow/releases.mk), release 1.4 from its own, which builds release 1.3.
.PHONY: signoff release handoff
handoff: release_1_7_levels

RELEASE_LEVELS := ccu_slice ccu_sched grebe_ccu

signoff: handoff signoff_inputs
	$(MAKE) --no-print-directory signoff_scripts $(RELEASE_1_7_KEEP)
	$(MAKE) --no-print-directory flat_timing_routed clock_report $(RELEASE_1_7_KEEP)
	status=0; for config in $(RELEASE_LEVELS); do \
	  signoff run signoff/$$config.toml -j 8 --record || status=1; \
	done; \
	$(MAKE) -C $(RELEASE_1_3_SRC) --no-print-directory route_draws || status=1; \
	exit $$status

release:
	status=0; for config in $(RELEASE_LEVELS); do \
	  signoff run signoff/$$config.toml -j 8 --release || status=1; \
	done; \
	exit $$status
