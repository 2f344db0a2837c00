# Checks across the levels: flat timing, crosstalk and equivalence

include tools/flat_timing.mk
include tools/crosstalk.mk
include tools/equiv.mk

.PHONY: flat_timing flat_export equiv

CHECK_THREADS := 4

# Flat timing at placement
# Each level's placed netlist and wires are written by its own make call, so
# that the level's layout settings apply. The top is then timed with the
# partitions linked in as modules.
FLAT := build/flat
FLAT_STAGE := 3_5_detail_place
FLAT_TOP := grebe_ccu
FLAT_LEVELS := $(PARTITIONS) $(FLAT_TOP)
FLAT_REPORT := $(FLAT)/flat_timing.rpt
FLAT_SDC := flow/constraints/$(FLAT_TOP).sdc

# Least setup slack across the levels, 5% of the 1,205 ps period
FLAT_SETUP_FLOOR := -60

flat_timing:
	@for level in $(FLAT_LEVELS); do $(MAKE) --no-print-directory flat_export LEVEL=$$level || exit 1; done
	@$(MAKE) --no-print-directory $(FLAT_REPORT)
	@head -2 $(FLAT_REPORT)
	@awk -v floor=$(FLAT_SETUP_FLOOR) '/^flat setup WNS/ { found = 1; if ($$4 < floor) { print "flat timing: setup below " floor " ps"; exit 1 } } \
	  END { if (!found) { print "flat timing: no summary in $(FLAT_REPORT)"; exit 1 } }' $(FLAT_REPORT)

flat_export: $(FLAT)/$(LEVEL).v

$(FLAT)/$(LEVEL).v $(FLAT)/$(LEVEL).spef &: $(BUILD)/$(FLAT_STAGE).odb scripts/flat_timing.tcl $(COMMON)
	@mkdir -p $(FLAT)/logs
	@echo "flat timing: netlist and wires of $(LEVEL) $(FLAT_STAGE)"
	@$(LAYOUT_ENV) STAGE_HOOK= THREADS=$(CHECK_THREADS) FLAT_STEP=export FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(FLAT) \
	  $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT)/logs/export_$(LEVEL).log 2>&1 || (tail -20 $(FLAT)/logs/export_$(LEVEL).log; exit 1)

$(FLAT_REPORT): $(foreach level,$(FLAT_LEVELS),$(FLAT)/$(level).v $(FLAT)/$(level).spef) scripts/flat_timing.tcl $(FLAT_SDC) $(FLAT_TIMING_HOOK)
	@mkdir -p $(FLAT)/logs
	@echo "flat timing: $(FLAT_TOP) with $(PARTITIONS)"
	@rm -f $@
	@FLAT_STEP=time FLAT_SOURCE=placed FLAT_CORNER=slow FLAT_DIR=$(FLAT) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITIONS="$(PARTITIONS)" FLAT_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$@ SIGNOFF_MODE=func THREADS=$(CHECK_THREADS) STAGE_HOOK=$(CURDIR)/$(FLAT_TIMING_HOOK) \
	  /usr/bin/time -f "flat timing: %e s" $(FLAT_TIMING_CMD) scripts/flat_timing.tcl > $(FLAT)/logs/flat_timing.log 2>&1 \
	  || (tail -30 $(FLAT)/logs/flat_timing.log; exit 1)
	@tail -1 $(FLAT)/logs/flat_timing.log

# Flat timing of the routed levels
# Each level's final netlist is read with its extracted wires, the
# partitions' at every instance, in both modes and one corner a session.
# Setup is judged at the slow corner, hold at the slow and fast corners, and
# every figure must be at least 0.
FLAT_ROUTED_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_ROUTED_REPORTS := $(foreach run,$(FLAT_ROUTED_RUNS),$(FLAT)/routed_$(run).rpt)
FLAT_BUILD ?= build
FLAT_ROUTED_INPUTS := $(foreach level,$(FLAT_LEVELS),$(FLAT_BUILD)/$(level)/final/$(level).v \
  $(foreach corner,slow fast,$(FLAT_BUILD)/$(level)/final/$(level)_$(corner).spef))
flat_lib_of = $(if $(filter fast,$(1)),$(FAST_CELL_LIBS) $(FAST_MACRO_LIBS),$(CELL_LIBS) $(MACRO_LIBS))

.PHONY: flat_timing_routed
flat_timing_routed: $(FLAT_ROUTED_REPORTS)
	python3 scripts/flat_judge.py $(FLAT_ROUTED_REPORTS)

$(FLAT)/routed_%.rpt: $(FLAT_ROUTED_INPUTS) $(FAST_MACRO_LIBS) scripts/flat_timing.tcl doc/bus_plan.rst $(FLAT_SDC) $(FLAT_TIMING_HOOK)
	@mkdir -p $(FLAT)/logs
	@echo "flat timing: routed $(FLAT_TOP), $(subst _, mode at the ,$*) corner"
	@rm -f $@
	@FLAT_STEP=time FLAT_SOURCE=routed FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_BUILD=$(FLAT_BUILD) FLAT_DIR=$(FLAT) \
	  FLAT_TOP=$(FLAT_TOP) FLAT_PARTITIONS="$(PARTITIONS)" FLAT_LIBS="$(call flat_lib_of,$(word 2,$(subst _, ,$*)))" \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$@ SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) THREADS=$(CHECK_THREADS) \
	  STAGE_HOOK=$(CURDIR)/$(FLAT_TIMING_HOOK) \
	  /usr/bin/time -f "flat timing: %e s" $(FLAT_TIMING_CMD) scripts/flat_timing.tcl > $(FLAT)/logs/routed_$*.log 2>&1 \
	  || (tail -30 $(FLAT)/logs/routed_$*.log; exit 1)
	@tail -1 $(FLAT)/logs/routed_$*.log

# Crosstalk on the buses between the scheduler and the slices
# The routed top is timed alone, from its final netlist with the partitions'
# views and from its final database, which holds the layout too, and flat
# with the partitions' netlists. Each runs in both modes and one corner a
# session, with three settings of the router's timing: the tables alone, its
# sign-off timing with the coupling terms off, and its sign-off timing at the
# coupling factor of sign-off. Setup is judged at the slow corner and hold at
# both, and every bus must meet them with coupling.
XTALK := build/crosstalk
XTALK_BUILD ?= build
XTALK_SCOPES := top layout flat
XTALK_MODES := func shift
XTALK_CORNERS := slow fast
XTALK_SETTINGS := plain without with
XTALK_RUNS := $(foreach scope,$(XTALK_SCOPES),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(foreach setting,$(XTALK_SETTINGS),$(scope)_$(mode)_$(corner)_$(setting)))))
XTALK_REPORTS := $(foreach run,$(XTALK_RUNS),$(XTALK)/$(run).rpt)
XTALK_TABLE := $(XTALK)/crosstalk.rpt
XTALK_INPUTS := $(foreach level,$(FLAT_LEVELS),$(XTALK_BUILD)/$(level)/final/$(level).v \
  $(foreach corner,slow fast,$(XTALK_BUILD)/$(level)/final/$(level)_$(corner).spef)) \
  $(XTALK_BUILD)/$(FLAT_TOP)/6_1_finish.odb \
  $(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(XTALK_BUILD)/$(part)/final/$(part)_$(corner).lib))
xtalk_libs = $(call flat_lib_of,$(2)) $(if $(filter-out flat,$(1)),$(foreach part,$(PARTITIONS),$(XTALK_BUILD)/$(part)/final/$(part)_$(2).lib))

.PHONY: crosstalk
.NOTPARALLEL: crosstalk $(XTALK_TABLE)
crosstalk: $(XTALK_TABLE)
	python3 scripts/crosstalk_judge.py $(XTALK_TABLE)

$(XTALK_TABLE): $(XTALK_REPORTS) scripts/crosstalk_table.py
	python3 scripts/crosstalk_table.py --out $@ $(XTALK_REPORTS)

$(XTALK)/%.rpt: $(XTALK_INPUTS) $(FAST_MACRO_LIBS) scripts/crosstalk.tcl flow/settings/$(FLAT_TOP).tcl $(FLAT_SDC) $(XTALK_HOOK)
	@mkdir -p $(XTALK)/logs
	@echo "crosstalk: $(subst _, ,$*)"
	@rm -f $@
	@set -- $(subst _, ,$*); XTALK_SCOPE=$$1 SIGNOFF_MODE=$$2 XTALK_CORNER=$$3 XTALK_SETTING=$$4 \
	  XTALK_LIBS="$(call xtalk_libs,$(word 1,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)))" \
	  XTALK_BUILD=$(XTALK_BUILD) XTALK_TOP=$(FLAT_TOP) XTALK_PARTITIONS="$(PARTITIONS)" XTALK_SDC=$(FLAT_SDC) \
	  XTALK_REPORT=$@ THREADS=$(THREADS) STAGE_HOOK=$(CURDIR)/$(XTALK_HOOK) \
	  /usr/bin/time -f "crosstalk: %e s" $(XTALK_CMD) scripts/crosstalk.tcl > $(XTALK)/logs/$*.log 2>&1 \
	  || (tail -30 $(XTALK)/logs/$*.log; exit 1)
	@tail -1 $(XTALK)/logs/$*.log

# Clock arrivals at the registers on port paths of each level
# One session a corner, on the final layout with its extracted wires
CLOCK_REPORT_DIR := build/clock_report
.PHONY: clock_report clock_report_level
clock_report:
	@for level in $(PARTITIONS) $(FLAT_TOP); do $(MAKE) --no-print-directory clock_report_level LEVEL=$$level || exit 1; done

clock_report_level: $(foreach corner,slow fast,$(CLOCK_REPORT_DIR)/$(LEVEL)_$(corner).rpt)

$(CLOCK_REPORT_DIR)/$(LEVEL)_%.rpt: $(BUILD)/6_1_finish.odb $(FINAL)/$(LEVEL)_%.spef scripts/clock_report.tcl scripts/clock_arrivals.tcl $(COMMON)
	@mkdir -p $(@D)/logs
	@echo "clock report: $(LEVEL), $* corner"
	@rm -f $@
	@$(LAYOUT_ENV) STAGE_HOOK= CORNERS=$* THREADS=$(CHECK_THREADS) CLOCK_REPORT=$@ CLOCK_REPORT_SKIP="$(BLACKBOXES)" \
	  $(PNR_CMD) scripts/clock_report.tcl > $(@D)/logs/$(LEVEL)_$*.log 2>&1 || (tail -20 $(@D)/logs/$(LEVEL)_$*.log; exit 1)
	@test -s $@

# Worst setup paths of the routed top, split into clock and data
# One slow-corner session on the final netlist, the partitions' timing views
# and the extracted wires. TRACE_BUILD names another build folder and
# TRACE_ENDPOINTS adds endpoints, so that two layouts can be compared endpoint
# by endpoint.
TRACE_BUILD ?= build
TRACE_DIR := build/setup_trace
TRACE_NAME ?= $(FLAT_TOP)
TRACE_SPEF ?= $(TRACE_BUILD)/$(FLAT_TOP)/final/$(FLAT_TOP)_slow.spef
TRACE_ENDPOINTS ?=
.PHONY: setup_trace
setup_trace:
	@mkdir -p $(TRACE_DIR)/logs
	@echo "setup trace: $(FLAT_TOP) of $(TRACE_BUILD), slow corner"
	@TRACE_LIBS="$(CELL_LIBS) $(MACRO_LIBS) $(foreach part,$(PARTITIONS),$(TRACE_BUILD)/$(part)/final/$(part)_slow.lib)" \
	  TRACE_NETLIST=$(TRACE_BUILD)/$(FLAT_TOP)/final/$(FLAT_TOP).v TRACE_TOP=$(FLAT_TOP) TRACE_SPEF=$(TRACE_SPEF) \
	  TRACE_SDC=$(FLAT_SDC) TRACE_ENDPOINTS='$(TRACE_ENDPOINTS)' TRACE_OUT=$(TRACE_DIR)/$(TRACE_NAME).tsv \
	  sta -no_splash -exit scripts/setup_trace.tcl > $(TRACE_DIR)/logs/$(TRACE_NAME).log 2>&1 \
	  || (tail -20 $(TRACE_DIR)/logs/$(TRACE_NAME).log; exit 1)
	@grep '^setup_trace:' $(TRACE_DIR)/logs/$(TRACE_NAME).log

# Equivalence of the level's last netlist with its RTL
equiv: $(EQUIV_DIR)/equiv.rpt
