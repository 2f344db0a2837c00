# Release 1.7: the scheduler laid out anew from the tree's RTL and flow, with
# release 1.4's slice and top
# Release 1.4 builds from its own commit, exported with git into a folder of
# its own under build/, and builds release 1.3 inside that folder in turn. Its
# slice and top are copied into build/ as they are. The scheduler keeps
# release 1.4's pins (flow/settings/ccu_sched_pins.tcl), so its abstract, and
# with it the top's layout, stay the same.

RELEASE_1_4_COMMIT := 065d645
RELEASE_1_4 := build/release_1_4
RELEASE_1_4_SRC := $(RELEASE_1_4)/src
RELEASE_1_4_BUILD := $(RELEASE_1_4_SRC)/build
RELEASE_1_3_SRC := $(RELEASE_1_4_BUILD)/release_1_3/src
RELEASE_1_3_BUILD := $(RELEASE_1_3_SRC)/build

# Release 1.4's slice and top keep their routed databases
RELEASE_1_7_KEEP := HELD_LEVELS="ccu_slice grebe_ccu"

.PHONY: release_1_4_src release_1_4_handoff release_1_4_files release_1_7_levels release_1_7_files sched_pins_check

release_1_4_src: $(RELEASE_1_4_SRC)/commit.txt
$(RELEASE_1_4_SRC)/commit.txt:
	@rm -rf $(RELEASE_1_4_SRC)
	@mkdir -p $(RELEASE_1_4_SRC)
	@git rev-parse --verify -q $(RELEASE_1_4_COMMIT)^{commit} > /dev/null \
	  || { echo "releases: commit $(RELEASE_1_4_COMMIT) is not in this checkout's history"; exit 1; }
	git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4_SRC)
	@git rev-parse $(RELEASE_1_4_COMMIT) > $@

# Release 1.4 to GDS with its hand-off views, against its lists
# Its tree exports release 1.3 with git in turn, from this repository.
release_1_4_handoff: release_1_4_src
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_1_4_SRC) --no-print-directory handoff
	$(MAKE) --no-print-directory release_1_4_files

release_1_4_files:
	python3 scripts/release_files.py compare --root $(RELEASE_1_4_SRC) --build $(RELEASE_1_4_BUILD) \
	  --lists runs/release_1_4 $(RELEASE_LEVELS)

# The scheduler's pin places, written again from release 1.4's layout, must
# equal the committed ones
sched_pins_check:
	python3 scripts/def_pins.py $(RELEASE_1_4_BUILD)/ccu_sched/final/ccu_sched.def --out $(RELEASE_1_4)/ccu_sched_pins.tcl
	cmp flow/settings/ccu_sched_pins.tcl $(RELEASE_1_4)/ccu_sched_pins.tcl \
	  && echo "release 1.7: the scheduler's pin places are those of release 1.4's layout"

# Release 1.7's levels in build/
# The slice and the top are release 1.4's databases. The top's stream takes
# the new scheduler's layout, and its timing views the scheduler's new ones.
release_1_7_levels: release_1_4_handoff
	$(MAKE) --no-print-directory sched_pins_check
	rm -rf build/ccu_slice && cp -a $(RELEASE_1_4_BUILD)/ccu_slice build/ccu_slice
	$(MAKE) --no-print-directory gds views image files LEVEL=ccu_slice $(RELEASE_1_7_KEEP)
	$(MAKE) --no-print-directory final gds views image files LEVEL=ccu_sched $(RELEASE_1_7_KEEP)
	cmp $(RELEASE_1_4_BUILD)/ccu_sched/final/ccu_sched.lef build/ccu_sched/final/ccu_sched.lef \
	  && echo "release 1.7: the scheduler's abstract is release 1.4's, byte for byte"
	rm -rf build/grebe_ccu && cp -a $(RELEASE_1_4_BUILD)/grebe_ccu build/grebe_ccu
	rm -f build/grebe_ccu/final/grebe_ccu.gds build/grebe_ccu/6_3_gds.stamp
	$(MAKE) --no-print-directory gds views image files LEVEL=grebe_ccu $(RELEASE_1_7_KEEP)
	cmp $(RELEASE_1_4_BUILD)/grebe_ccu/final/grebe_ccu.def build/grebe_ccu/final/grebe_ccu.def \
	  && echo "release 1.7: the top's layout is release 1.4's, byte for byte"

# Release 1.7's hand-off files as rebuilt, against the lists of its clean run
release_1_7_files:
	python3 scripts/release_files.py compare --lists runs/release_1_7 $(RELEASE_LEVELS)
