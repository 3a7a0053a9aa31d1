# release 1.2: the 1.2 GHz speed grade of the revision 2 design, levels
# rdh_slice-1200 and rdh_top-1200. Its function is rtl/ with the ECO 1 patch
# and then the grade's own patch applied to a copy in the grade top's own
# folder, and its bench the bench with the ECO 1 bench patch applied the same
# way; rtl/, tb/, the base constraints and the base layout scripts stay as
# released 1.1. The grade reads the same constraint files with CORE_PERIOD
# set to its period in ps.
# The grade's patch changes the distributor alone: its next credits, frames
# in flight and ready are computed for both values of take from registers,
# and the late s_axis_tvalid and s_axis_tlast select among them last (the
# plan, section Release 1.2 speed grade); make proof-ingress-1200 proves it
# equal to revision 2's distributor.
GRADE_RTL_PATCHES := eco/eco1_rtl.patch grade/rdh_1200_rtl.patch
GRADE_PERIOD := 833
GRADE_SLICE := $(BUILD)/rdh_slice_1200
GRADE_TOP := $(BUILD)/rdh_top_1200
GRADE_SOURCES := $(GRADE_TOP)/src
GRADE_RTL := $(TOP_RTL:%=$(GRADE_SOURCES)/%)
GRADE_TB := $(BENCH_TB:%=$(GRADE_SOURCES)/%)
GRADE_BENCH_RTL := $(GRADE_RTL) $(wildcard models/*.sv)
GRADE_BENCH := BENCH_DIR=$(GRADE_TOP)/bench BENCH_TB="$(GRADE_TB)" BENCH_RTL="$(GRADE_BENCH_RTL)" BENCH_PERIOD=0.833

# the grade's layout scripts; the grade's own library reads the SLVT data cells
GRADE_LIB := flow/grade/slvt.tcl
GRADE_SLICE_SETUP := flow/rdh_slice_1200/setup.tcl $(GRADE_LIB) $(filter-out flow/lib/clock.tcl,$(FLOW_LIB))
GRADE_TOP_SETUP := flow/rdh_top_1200/setup.tcl $(GRADE_LIB) $(FLOW_LIB)

# synthesis maps to LVT and RVT and places SLVT where a path needs it
GRADE_CELL_LIBS := $(CELL_LIBS) \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz

.PHONY: grade grade-sources grade-bench grade-bench-seeds grade-bench-seeds-bad grade-four-state \
  grade-slice grade-slice-synth grade-slice-place grade-slice-timing grade-slice-repair grade-slice-grt grade-slice-final grade-slice-views \
  grade-top grade-top-synth grade-top-place grade-top-timing grade-top-repair grade-top-grt grade-top-final

grade: grade-slice grade-top
grade-sources: $(GRADE_RTL) $(GRADE_TB)
grade-slice: grade-slice-repair grade-slice-final grade-slice-views
grade-slice-synth: $(GRADE_SLICE)/1_synth.v
grade-slice-place: $(GRADE_SLICE)/3_place.odb
grade-slice-timing: $(GRADE_SLICE)/3_place.func.timing.rpt $(GRADE_SLICE)/3_place.shift.timing.rpt $(GRADE_SLICE)/3_place.png
grade-slice-repair: $(GRADE_SLICE)/4_1_repair.func.timing.rpt $(GRADE_SLICE)/4_1_repair.shift.timing.rpt $(GRADE_SLICE)/4_1_repair.png
grade-slice-grt: $(GRADE_SLICE)/5_1_grt.odb
grade-slice-final: $(GRADE_SLICE)/6_1_eco.gds $(GRADE_SLICE)/6_1_eco.png
grade-slice-views: $(GRADE_SLICE)/rdh_slice.lef
grade-top: grade-top-repair grade-top-final
grade-top-synth: $(GRADE_TOP)/1_synth.v
grade-top-place: $(GRADE_TOP)/3_place.odb
grade-top-timing: $(GRADE_TOP)/3_place.func.timing.rpt $(GRADE_TOP)/3_place.shift.timing.rpt $(GRADE_TOP)/3_place.png
grade-top-repair: $(GRADE_TOP)/4_1_repair.func.timing.rpt $(GRADE_TOP)/4_1_repair.shift.timing.rpt $(GRADE_TOP)/4_1_repair.png
grade-top-grt: $(GRADE_TOP)/5_1_grt.odb
grade-top-final: $(GRADE_TOP)/6_1_eco.gds $(GRADE_TOP)/6_1_eco.png

# patched copies: folder, patches in order; a copy is rewritten only when
# its content changes, so that what reads it is rebuilt only then
define grade_patched_copy
	@rm -rf $(GRADE_TOP)/patching/$(1)
	@mkdir -p $(GRADE_TOP)/patching/$(1) $(GRADE_SOURCES)/$(1)
	@cp $(1)/*.sv $(GRADE_TOP)/patching/$(1)/
	$(foreach patch,$(2),patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_TOP)/patching < $(patch)
	)
	@for file in $(GRADE_TOP)/patching/$(1)/*.sv; do \
	  cmp -s $$file $(GRADE_SOURCES)/$(1)/$${file##*/} || cp $$file $(GRADE_SOURCES)/$(1)/; \
	done
endef

$(GRADE_TOP)/rtl.stamp: $(TOP_RTL) $(GRADE_RTL_PATCHES) FORCE
	$(call stamp)
$(GRADE_RTL) &: $(GRADE_TOP)/rtl.stamp
	$(call grade_patched_copy,rtl,$(GRADE_RTL_PATCHES))

$(GRADE_TOP)/tb.stamp: $(BENCH_TB) eco/eco1_bench.patch FORCE
	$(call stamp)
$(GRADE_TB) &: $(GRADE_TOP)/tb.stamp
	$(call grade_patched_copy,tb,eco/eco1_bench.patch)

# the patched bench on the patched RTL at the grade's period
grade-bench: $(GRADE_TB) $(GRADE_RTL)
	$(MAKE) --no-print-directory bench $(GRADE_BENCH)

# further seeds of the grade's bench, as run:seed. The frames run at seed 4
# meets slice 2's matcher with the records that show mutant 26, which every
# run at seed 1 misses.
GRADE_SEED_RUNS := frames:4

grade-bench-seeds: $(GRADE_TB) $(GRADE_RTL)
	@failed=0; \
	for pair in $(GRADE_SEED_RUNS); do \
	  $(MAKE) --no-print-directory bench-$${pair%:*} BENCH_SEED=$${pair#*:} $(GRADE_BENCH) || failed=1; \
	done; \
	test $$failed = 0

# the same runs on a copy with mutant 26 (bit 7 of the fold-0 target inverted in
# lane 1's difference), each of which must fail. The matcher is one file for all
# eight slices, so the copy carries the change in every slice, and slice 2 must
# show it as the mutant does.
GRADE_MUTANT := $(GRADE_TOP)/mutant26
GRADE_MUTANT_PATCH := tests/cases/grade_bench_seeds_bad/rdh_residue_matcher.patch
GRADE_MUTANT_RTL := $(GRADE_RTL:$(GRADE_SOURCES)/%=$(GRADE_MUTANT)/src/%)
GRADE_MUTANT_BENCH := BENCH_DIR=$(GRADE_MUTANT)/bench BENCH_TB="$(GRADE_TB)" \
  BENCH_RTL="$(GRADE_MUTANT_RTL) $(wildcard models/*.sv)" BENCH_PERIOD=0.833

$(GRADE_MUTANT_RTL) &: $(GRADE_RTL) $(GRADE_MUTANT_PATCH)
	@rm -rf $(GRADE_MUTANT)/src
	@mkdir -p $(GRADE_MUTANT)/src/rtl
	@cp $(GRADE_RTL) $(GRADE_MUTANT)/src/rtl/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_MUTANT)/src < $(GRADE_MUTANT_PATCH)

grade-bench-seeds-bad: $(GRADE_TB) $(GRADE_MUTANT_RTL)
	@mkdir -p $(GRADE_MUTANT)/bench
	@for pair in $(GRADE_SEED_RUNS); do \
	  run=$${pair%:*}; \
	  seed=$${pair#*:}; \
	  ! $(MAKE) --no-print-directory bench-$$run BENCH_SEED=$$seed $(GRADE_MUTANT_BENCH) \
	    > $(GRADE_MUTANT)/bench/$${run}_seed$$seed.make.log 2>&1 || exit 1; \
	  log=$(GRADE_MUTANT)/bench/logs/$${run}_seed$$seed.log; \
	  ! grep -q '^BENCH PASS' $$log || exit 1; \
	  grep -m 1 -E "^BENCH FAIL $$run: (stopped after )?[0-9]+ errors" $$log || exit 1; \
	  grep -m 1 'ERROR cycle [0-9]*: frame [0-9]* peak [0-9]*: got' $$log || exit 1; \
	done
	@grep -m 1 'frame 9 peak 13: got range 2528 .* h -2 res 1 .*, expected range 2528 .* h 0 res 1 ' \
	  $(GRADE_MUTANT)/bench/logs/frames_seed4.log
	@echo "grade-bench-seeds-bad: every seed run rejected mutant 26, slice 2 included"

# four-state run of the reset case on the patched RTL at the grade's period
grade-four-state: $(GRADE_TB) $(GRADE_RTL)
	$(MAKE) --no-print-directory bench-four-state $(GRADE_BENCH)
