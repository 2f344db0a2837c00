# Wider spacing of the top's buses on M6 and M7, in metal alone
# A copy of the routed top's final database has the bus wires taken up and
# routed again at BUS_SPACING times the layers' own spacing. Every cell, place
# and fill stays as it is. The partitions' final views are those of the base
# build, linked into the changed build so that make crosstalk can time it.
BUS_SPACING ?= 2
# Both folders are named by absolute path, which keeps the partitions' views
# in them clear of the rules that rebuild build/LEVEL.
BUS_SPACING_BASE ?= $(CURDIR)/build
BUS_SPACING_BUILD = $(CURDIR)/build/bus_spacing_$(BUS_SPACING)
BUS_SPACING_LEVEL = $(BUS_SPACING_BUILD)/$(FLAT_TOP)

.PHONY: bus_spacing bus_spacing_crosstalk bus_spacing_wiring
bus_spacing: $(BUS_SPACING_LEVEL)/6_1_finish.odb

$(BUS_SPACING_LEVEL)/5_6_base.odb: $(BUS_SPACING_BASE)/$(FLAT_TOP)/6_1_finish.odb
	@mkdir -p $(@D)/reports $(@D)/logs
	cp $< $@
	@for part in $(PARTITIONS); do ln -sfn $(BUS_SPACING_BASE)/$$part $(BUS_SPACING_BUILD)/$$part; done

$(BUS_SPACING_LEVEL)/6_1_finish.odb: $(BUS_SPACING_LEVEL)/5_6_base.odb flow/bus_spacing.tcl flow/common.tcl \
  flow/settings/$(FLAT_TOP).tcl flow/constraints/$(FLAT_TOP).sdc $(PNR_HOOK) $(FAST_MACRO_LIBS)
	@echo "layout: $(FLAT_TOP) buses at $(BUS_SPACING) times the spacing"
	@$(MAKE) --no-print-directory -s bus_spacing_session LEVEL=$(FLAT_TOP) \
	  VIEWS="$(foreach part,$(PARTITIONS),$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(BUS_SPACING_BASE)/$(part)/final/$(part)$(view)))"

.PHONY: bus_spacing_session
bus_spacing_session:
	@$(LAYOUT_ENV) RESULTS_DIR=$(BUS_SPACING_LEVEL) REPORTS_DIR=$(BUS_SPACING_LEVEL)/reports FINAL_DIR=$(BUS_SPACING_LEVEL)/final \
	  CORNERS="slow fast" STAGE=eco BUS_SPACING=$(BUS_SPACING) /usr/bin/time -f "bus spacing: %e s" \
	  $(PNR_CMD) flow/bus_spacing.tcl > $(BUS_SPACING_LEVEL)/logs/bus_spacing.log 2>&1 \
	  || (tail -30 $(BUS_SPACING_LEVEL)/logs/bus_spacing.log; exit 1)
	@tail -1 $(BUS_SPACING_LEVEL)/logs/bus_spacing.log

# Wiring of the changed top against its base, by net and layer
bus_spacing_wiring: $(BUS_SPACING_LEVEL)/6_1_finish.odb
	python3 scripts/eco_compare.py --before $(BUS_SPACING_BASE)/$(FLAT_TOP)/final/$(FLAT_TOP).def \
	  --after $(BUS_SPACING_LEVEL)/final/$(FLAT_TOP).def --lef $(CELL_LEFS) --report $(BUS_SPACING_LEVEL)/reports/wiring.txt
	cmp $(BUS_SPACING_BASE)/$(FLAT_TOP)/final/$(FLAT_TOP).v $(BUS_SPACING_LEVEL)/final/$(FLAT_TOP).v \
	  && echo "bus spacing: the netlist is the base's"

# Bus timing with coupling on the changed top
bus_spacing_crosstalk: $(BUS_SPACING_LEVEL)/6_1_finish.odb
	$(MAKE) --no-print-directory crosstalk XTALK_BUILD=$(BUS_SPACING_BUILD) XTALK=$(BUS_SPACING_BUILD)/crosstalk
