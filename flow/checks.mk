# Checks across the levels: flat timing and equivalence

include tools/flat_timing.mk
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
	@FLAT_STEP=time FLAT_DIR=$(FLAT) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITIONS="$(PARTITIONS)" FLAT_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$@ SIGNOFF_MODE=func THREADS=$(CHECK_THREADS) STAGE_HOOK=$(CURDIR)/$(FLAT_TIMING_HOOK) \
	  /usr/bin/time -f "flat timing: %e s" $(FLAT_TIMING_CMD) scripts/flat_timing.tcl > $(FLAT)/logs/flat_timing.log 2>&1 \
	  || (tail -30 $(FLAT)/logs/flat_timing.log; exit 1)
	@tail -1 $(FLAT)/logs/flat_timing.log

# Equivalence of the level's last netlist with its RTL
equiv: $(EQUIV_DIR)/equiv.rpt
