# hand-off of both levels to chip integration, from the routed databases and
# the sign-off runs; nothing here rebuilds a level, so the flow and the
# sign-off runs come first
HANDOFF := $(BUILD)/handoff
HANDOFF_SLICE_BUILD ?= $(SLICE)
HANDOFF_TOP_BUILD ?= $(TOP)
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/rdh_slice
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/rdh_top
HANDOFF_TOP_STAGE ?= 6_final
HANDOFF_DATABASE_rdh_slice = $(HANDOFF_SLICE_BUILD)/6_1_eco.odb
HANDOFF_DATABASE_rdh_top = $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb
HANDOFF_FLOW_rdh_slice ?= rdh_slice
HANDOFF_FLOW_rdh_top ?= rdh_top
HANDOFF_SLICE_CONFIG ?= signoff/rdh_slice.toml
HANDOFF_SIGNOFF_rdh_slice := $(HANDOFF_SLICE_SIGNOFF)
HANDOFF_SIGNOFF_rdh_top := $(HANDOFF_TOP_SIGNOFF)
HANDOFF_TOP_CONFIG ?= signoff/rdh_top.toml
HANDOFF_LEVELS := rdh_slice rdh_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_STA := sta -no_splash -threads $(THREADS) -exit
HANDOFF_TOLERANCE_PS ?= 2

.PHONY: handoff handoff-level-set handoff-files handoff-views handoff-sdc handoff-activity handoff-ir handoff-sums \
  handoff-readback handoff-readback-place handoff-readback-timing handoff-bad handoff-readback-place-bad \
  $(HANDOFF_MODES:%=handoff-readback-timing-%)

# every file is written afresh, in this order, since the top's views read the
# slice's hand-off views; release 1.1's top is the ECO's, in its own folder
# beside the same slice views, and release 1.2's levels have a folder of their
# own, written at the grade's period by the grade's layout setup
HANDOFF_ECO1 = HANDOFF=$(HANDOFF)/eco1 HANDOFF_TOP_BUILD=$(ECO1) HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/rdh_top_eco1 \
  HANDOFF_TOP_CONFIG=signoff/rdh_top_eco1.toml
HANDOFF_GRADE = HANDOFF=$(HANDOFF)/grade1200 CORE_PERIOD=$(GRADE_PERIOD) \
  HANDOFF_SLICE_BUILD=$(GRADE_SLICE) HANDOFF_TOP_BUILD=$(GRADE_TOP) HANDOFF_TOP_STAGE=6_1_eco \
  HANDOFF_SLICE_SIGNOFF=$(BUILD)/signoff/rdh_slice_1200 HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/rdh_top_1200 \
  HANDOFF_SLICE_CONFIG=signoff/rdh_slice_1200.toml HANDOFF_TOP_CONFIG=signoff/rdh_top_1200.toml \
  HANDOFF_FLOW_rdh_slice=rdh_slice_1200 HANDOFF_FLOW_rdh_top=rdh_top_1200

handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-level-set
	$(MAKE) --no-print-directory handoff-level-set $(HANDOFF_ECO1)
	$(MAKE) --no-print-directory handoff-level-set $(HANDOFF_GRADE)

handoff-level-set:
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-activity
	$(MAKE) --no-print-directory handoff-ir
	$(MAKE) --no-print-directory handoff-sums

# layouts, netlists, parasitics and the slice's views as the flow wrote them
handoff-files:
	@mkdir -p $(HANDOFF)/rdh_slice $(HANDOFF)/rdh_top
	cp $(HANDOFF_SLICE_BUILD)/6_1_eco.gds $(HANDOFF)/rdh_slice/rdh_slice.gds
	cp $(HANDOFF_SLICE_BUILD)/6_1_eco.v $(HANDOFF)/rdh_slice/rdh_slice.v
	cp $(HANDOFF_SLICE_BUILD)/rdh_slice.lef $(HANDOFF_SLICE_BUILD)/rdh_slice_SS.lib \
	  $(HANDOFF_SLICE_BUILD)/rdh_slice_TT.lib $(HANDOFF_SLICE_BUILD)/rdh_slice_FF.lib $(HANDOFF)/rdh_slice/
	cp $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).gds $(HANDOFF)/rdh_top/rdh_top.gds
	cp $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).v $(HANDOFF)/rdh_top/rdh_top.v
	for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    signoff=$(HANDOFF_SLICE_SIGNOFF); test $$level = rdh_top && signoff=$(HANDOFF_TOP_SIGNOFF); \
	    cp $$signoff/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	done

# virus activity, in the form that sign-off's power analysis reads, with the
# window it was counted over
handoff-activity:
	@mkdir -p $(HANDOFF)/rdh_slice/activity $(HANDOFF)/rdh_top/activity
	python3 scripts/handoff.py activity --config $(HANDOFF_SLICE_CONFIG) --report $(HANDOFF_SLICE_SIGNOFF) \
	  --out $(HANDOFF)/rdh_slice/activity
	python3 scripts/handoff.py activity --config $(HANDOFF_TOP_CONFIG) --report $(HANDOFF_TOP_SIGNOFF) \
	  --out $(HANDOFF)/rdh_top/activity

# worst drop per rail, drop maps, load and sources
handoff-ir:
	@mkdir -p $(HANDOFF)/rdh_slice/ir $(HANDOFF)/rdh_top/ir
	python3 scripts/handoff.py ir --report $(HANDOFF_SLICE_SIGNOFF) --out $(HANDOFF)/rdh_slice/ir
	python3 scripts/handoff.py ir --report $(HANDOFF_TOP_SIGNOFF) --out $(HANDOFF)/rdh_top/ir
	cp signoff/rdh_top.bumps.toml $(HANDOFF)/rdh_top/ir/

handoff-sums:
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS ! -path './logs/*' ! -path './readback/*' ! -path './eco1/*' ! -path './grade1200/*' \
	  | sort | xargs sha256sum > SHA256SUMS
	@wc -l < $(HANDOFF)/SHA256SUMS | xargs echo "handoff: files"

# read-back of the top's hand-off: its abstract and slow view placed once in
# a session of the router, and its netlist, parasitics and constraints timed
# one corner a session against the sign-off run's figures
handoff-readback: handoff-readback-place handoff-readback-timing
	$(MAKE) --no-print-directory handoff-readback-place handoff-readback-timing $(HANDOFF_ECO1)
	$(MAKE) --no-print-directory handoff-readback-place handoff-readback-timing $(HANDOFF_GRADE)

handoff-readback-timing: $(HANDOFF_MODES:%=handoff-readback-timing-%)

$(HANDOFF_MODES:%=handoff-readback-timing-%): handoff-readback-timing-%:
	@mkdir -p $(HANDOFF)/readback
	for corner in SS FF; do \
	  HANDOFF_DIR=$(HANDOFF)/rdh_top HANDOFF_MODE=$* HANDOFF_CORNER=$$corner \
	  $(HANDOFF_STA) flow/handoff/readback_timing.tcl > $(HANDOFF)/readback/timing_$*_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/readback/timing_$*_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff.py compare --mode $* --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --setup-log $(HANDOFF)/readback/timing_$*_SS.log --hold-log $(HANDOFF)/readback/timing_$*_FF.log \
	  --report $(HANDOFF_TOP_SIGNOFF)

# the hand-off scripts on inputs that each must reject
HANDOFF_CASES := tests/cases
handoff-bad: handoff-readback-place-bad
	python3 scripts/handoff.py pins --lef $(HANDOFF_CASES)/handoff_pins_good/rdh_top.lef
	python3 scripts/handoff.py pins --expect-failure figures --lef $(HANDOFF_CASES)/handoff_pins_bad/rdh_top.lef
	python3 scripts/handoff.py pins --expect-failure read --lef $(HANDOFF_CASES)/handoff_pins_bad/missing.lef
	python3 scripts/handoff.py compare --mode func --tolerance-ps 2 --report $(HANDOFF_CASES)/handoff_readback \
	  --setup-log $(HANDOFF_CASES)/handoff_readback/good_SS.log --hold-log $(HANDOFF_CASES)/handoff_readback/good_FF.log
	python3 scripts/handoff.py compare --expect-failure figures --mode func --tolerance-ps 2 \
	  --report $(HANDOFF_CASES)/handoff_readback \
	  --setup-log $(HANDOFF_CASES)/handoff_readback/off_SS.log --hold-log $(HANDOFF_CASES)/handoff_readback/good_FF.log
	python3 scripts/handoff.py compare --expect-failure read --mode func --tolerance-ps 2 \
	  --report $(HANDOFF_CASES)/handoff_readback \
	  --setup-log $(HANDOFF_CASES)/handoff_readback/unfinished_SS.log --hold-log $(HANDOFF_CASES)/handoff_readback/good_FF.log
	python3 scripts/handoff.py activity --expect-failure read --config signoff/rdh_slice.toml \
	  --report $(HANDOFF_CASES)/handoff_activity_bad --out $(BUILD)/handoff-bad/activity
	@echo "handoff-bad: every bad input was rejected"
