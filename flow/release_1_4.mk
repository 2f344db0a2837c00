# Release 1.4: the slice's STATUS bit 1, as a metal-only change of release
# 1.3's slice on its spare cells
# Release 1.3 builds from its own commit, exported with git into a folder of
# its own under build/. Its scheduler and top are copied into build/ as they
# are, and its slice is changed there: the tree's RTL is synthesized, the
# change is derived from the two netlists and mapped onto spare cells, and
# only the nets that it touches are routed again.

include tools/eco.mk

RELEASE_1_3_COMMIT := 875a14a
RELEASE_1_3 := build/release_1_3
RELEASE_1_3_SRC := $(RELEASE_1_3)/src
RELEASE_1_3_BUILD ?= $(RELEASE_1_3_SRC)/build
SPARE_ECO_ROUNDS := 3
SPARE_ECO_BASE := $(RELEASE_1_3_BUILD)/$(LEVEL)

# Release 1.3's scheduler and top keep their routed databases
RELEASE_1_4_KEEP := HELD_LEVELS="ccu_sched grebe_ccu"

.PHONY: release_1_3_src release_1_3_handoff release_1_3_files release_1_4_levels release_1_4_files spare_eco

release_1_3_src: $(RELEASE_1_3_SRC)/commit.txt
$(RELEASE_1_3_SRC)/commit.txt:
	@rm -rf $(RELEASE_1_3_SRC)
	@mkdir -p $(RELEASE_1_3_SRC)
	@git rev-parse --verify -q $(RELEASE_1_3_COMMIT)^{commit} > /dev/null \
	  || { echo "releases: commit $(RELEASE_1_3_COMMIT) is not in this checkout's history"; exit 1; }
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_SRC)
	@git rev-parse $(RELEASE_1_3_COMMIT) > $@

# Release 1.3 to GDS with its hand-off views, against its lists
release_1_3_handoff: release_1_3_src
	$(MAKE) -C $(RELEASE_1_3_SRC) --no-print-directory handoff
	$(MAKE) --no-print-directory release_1_3_files

release_1_3_files:
	python3 scripts/release_files.py compare --root $(RELEASE_1_3_SRC) --build $(RELEASE_1_3_BUILD) \
	  --lists runs/release_1_3 $(RELEASE_LEVELS)

# Release 1.4's levels in build/
# The scheduler and the top are release 1.3's databases. The top's stream
# takes the changed slice's layout, and its timing views the slice's new ones.
release_1_4_levels: release_1_3_handoff
	rm -rf build/ccu_sched && cp -a $(RELEASE_1_3_BUILD)/ccu_sched build/ccu_sched
	$(MAKE) --no-print-directory synth LEVEL=ccu_slice
	$(MAKE) --no-print-directory spare_eco LEVEL=ccu_slice
	$(MAKE) --no-print-directory final gds views image files LEVEL=ccu_slice $(RELEASE_1_4_KEEP)
	$(MAKE) --no-print-directory gds views image files LEVEL=ccu_sched $(RELEASE_1_4_KEEP)
	rm -rf build/grebe_ccu && cp -a $(RELEASE_1_3_BUILD)/grebe_ccu build/grebe_ccu
	rm -f build/grebe_ccu/final/grebe_ccu.gds build/grebe_ccu/6_3_gds.stamp
	$(MAKE) --no-print-directory gds views image files LEVEL=grebe_ccu $(RELEASE_1_4_KEEP)
	cmp $(RELEASE_1_3_BUILD)/grebe_ccu/final/grebe_ccu.def build/grebe_ccu/final/grebe_ccu.def \
	  && echo "release 1.4: the top's layout is release 1.3's, byte for byte"

# Release 1.4's hand-off files as rebuilt, against the lists of its clean run
release_1_4_files:
	python3 scripts/release_files.py compare --lists runs/release_1_4 $(RELEASE_LEVELS)

# The change of the level on its spare cells
spare_eco: $(BUILD)/5_5_eco.odb

ifneq ($(filter $(LEVEL),$(SPARE_ECO_LEVELS)),)

# Plan of the change
# The release's routed netlist is compared with the new synthesis register by
# register. The plan maps the differing points onto spare cells, and a copy
# of the routed netlist with the plan in place is compared again, until no
# point differs.
$(BUILD)/eco_plan.tcl: $(BUILD)/1_synth.v $(SPARE_ECO_BASE)/final/$(LEVEL).v $(SPARE_ECO_BASE)/final/$(LEVEL).def \
  scripts/eco_spares.py tools/eco_diff.sh flow/settings/spares.tcl
	@rm -f $(BUILD)/eco_points.txt $@
	@touch $(BUILD)/eco_points.txt
	@for round in $$(seq 1 $(SPARE_ECO_ROUNDS)); do \
	  echo "eco: plan, round $$round"; \
	  python3 scripts/eco_spares.py --routed $(SPARE_ECO_BASE)/final/$(LEVEL).v --new $(BUILD)/1_synth.v \
	    --def $(SPARE_ECO_BASE)/final/$(LEVEL).def --top $(LEVEL) --liberty $(CELL_LIBS) $(MACRO_LIBS) \
	    --spares flow/settings/spares.tcl --points $(BUILD)/eco_points.txt --work $(BUILD)/eco \
	    --out $@.new --report $(REPORTS)/eco_plan.txt --patched $(BUILD)/eco/patched.v > $(LOGS)/eco_plan_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_plan_$$round.log; exit 1; }; \
	  $(ECO_DIFF_CMD) $(BUILD)/eco/diff_$$round $(BUILD)/1_synth.v $(BUILD)/eco/patched.v $(LEVEL) $(BUILD)/eco/diff_$$round.txt \
	    $(CELL_LIBS) $(MACRO_LIBS); \
	  status=$$?; \
	  if [ $$status = 0 ]; then mv $@.new $@; cat $(REPORTS)/eco_plan.txt; echo "eco: the planned netlist equals the new synthesis"; exit 0; fi; \
	  if [ $$status != 1 ]; then exit 1; fi; \
	  cat $(BUILD)/eco/diff_$$round.txt >> $(BUILD)/eco_points.txt; \
	done; \
	echo "eco: points still differ after $(SPARE_ECO_ROUNDS) rounds"; exit 1

# The release's final database, the start of the change
$(BUILD)/5_5_release.odb: $(SPARE_ECO_BASE)/6_1_finish.odb
	@mkdir -p $(@D)
	cp $< $@

# The change on a copy of the release's database
$(BUILD)/5_5_eco.stamp: flow/eco_spares.tcl $(BUILD)/eco_plan.tcl $(BUILD)/5_5_release.odb $(COMMON) $(FAST_MACRO_LIBS)
$(BUILD)/5_5_eco.odb: $(BUILD)/5_5_eco.stamp
	@echo "layout: $(LEVEL) change on spare cells"
	@$(LAYOUT_ENV) CORNERS="slow fast" STAGE=eco ECO_PLAN=$(BUILD)/eco_plan.tcl /usr/bin/time -f "5_5_eco: %e s" \
	  $(PNR_CMD) flow/eco_spares.tcl > $(LOGS)/5_5_eco.log 2>&1 || (tail -30 $(LOGS)/5_5_eco.log; exit 1)
	@tail -1 $(LOGS)/5_5_eco.log
endif

# Release 1.3's level to its final database, in release 1.3's own tree
$(SPARE_ECO_BASE)/6_1_finish.odb $(SPARE_ECO_BASE)/final/$(LEVEL).v $(SPARE_ECO_BASE)/final/$(LEVEL).def &: | $(RELEASE_1_3_SRC)/commit.txt
	$(MAKE) -C $(RELEASE_1_3_SRC) --no-print-directory final LEVEL=$(LEVEL)

# Wiring of the changed level against release 1.3, by net and layer, and a
# picture of the spares used and the wires laid anew
PYTHON_EXE ?= /opt/eda/bin/python3
.PHONY: spare_eco_report
spare_eco_report:
	python3 scripts/eco_compare.py --before $(RELEASE_1_3_BUILD)/ccu_slice/final/ccu_slice.def \
	  --after build/ccu_slice/final/ccu_slice.def --lef $(CELL_LEFS) --report build/ccu_slice/reports/eco_wiring.txt
	$(PYTHON_EXE) scripts/eco_picture.py --before $(RELEASE_1_3_BUILD)/ccu_slice/final/ccu_slice.def \
	  --after build/ccu_slice/final/ccu_slice.def --lef $(CELL_LEFS) --out build/ccu_slice/final/ccu_slice_change.png
