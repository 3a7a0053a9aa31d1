# sign-off of every level from a clean checkout, outside CI: each level and
# the ECO are rebuilt to their streams, the sign-off runs follow, then the
# project's own scripts on their results; every step runs after a failure, so
# that every verdict is known, and the summary fails at the end
SIGNOFF_REPORTS := $(BUILD)/signoff
SIGNOFF_LOGS := $(SIGNOFF_REPORTS)/logs
# eight threads unless THREADS is given, in place of the flow's default of four
SIGNOFF_THREADS := $(if $(filter file,$(origin THREADS)),8,$(THREADS))
SIGNOFF_MAKE := $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS)
SIGNOFF_RUN := signoff run
# --record renews runs/signoff.csv, after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-summary signoff-summary-bad

# one step: name, command; its log and exit status go to the logs folder
define signoff_step
	@echo "=== $(1)"
	@start=$$(date +%s); ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	echo $$status > $(SIGNOFF_LOGS)/$(1).status; \
	tail -n 3 $(SIGNOFF_LOGS)/$(1).log; \
	echo "=== $(1): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# the base levels and the 1.2 GHz grade are two chains; with
# SIGNOFF_PARALLEL=1 they run side by side, each at SIGNOFF_THREADS
SIGNOFF_PARALLEL ?=
# set on use, since mk/grade.mk defines GRADE_PERIOD after this file
GRADE_RUN = CORE_PERIOD=$(GRADE_PERIOD)

.PHONY: signoff-chains signoff-base signoff-grade

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory $(if $(filter 1,$(SIGNOFF_PARALLEL)),-j 2) signoff-chains
	@$(MAKE) --no-print-directory signoff-summary

signoff-chains: signoff-base signoff-grade

signoff-base:
	$(call signoff_step,slice-layout,$(SIGNOFF_MAKE) slice-final slice-views)
	$(call signoff_step,top-layout,$(SIGNOFF_MAKE) top-final)
	$(call signoff_step,eco1-layout,$(SIGNOFF_MAKE) eco1-sources eco1 eco1-synth)
	$(call signoff_step,signoff-slice,$(SIGNOFF_RUN) signoff/rdh_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_REPORTS)/rdh_slice)
	$(call signoff_step,signoff-top,$(SIGNOFF_RUN) signoff/rdh_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_REPORTS)/rdh_top)
	$(call signoff_step,signoff-eco1,$(SIGNOFF_RUN) signoff/rdh_top_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_REPORTS)/rdh_top_eco1)
	$(call signoff_step,flat,$(SIGNOFF_MAKE) -k flat FLAT_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,flat-eco1,$(SIGNOFF_MAKE) -k flat FLAT=$(BUILD)/flat_eco1 FLAT_TOP_NETLIST=$(SIGNOFF_REPORTS)/rdh_top_eco1/layout/final.v FLAT_TOP_PARASITICS=$(SIGNOFF_REPORTS)/rdh_top_eco1/parasitics FLAT_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,four-state,$(SIGNOFF_MAKE) bench-four-state BENCH_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,four-state-eco1,$(SIGNOFF_MAKE) eco1-four-state BENCH_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,scan-shift,$(SIGNOFF_MAKE) scan-shift SCAN_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,scan-shift-eco1,$(SIGNOFF_MAKE) scan-shift SCAN_BUILD=$(BUILD)/scan_eco1 SCAN_TOP_NETLIST=$(ECO1)/6_final.v SCAN_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,layout-slice,$(SIGNOFF_MAKE) check-layout-slice)
	$(call signoff_step,layout-top,$(SIGNOFF_MAKE) check-layout-top)
	$(call signoff_step,layout-eco1,$(SIGNOFF_MAKE) check-layout-top CHECK_TOP_DEF=$(ECO1)/6_final.def)
	$(call signoff_step,ir-slice,$(SIGNOFF_MAKE) check-ir-slice)
	$(call signoff_step,ir-top,$(SIGNOFF_MAKE) check-ir-top)
	$(call signoff_step,ir-eco1,$(SIGNOFF_MAKE) check-ir-top CHECK_TOP_REPORT=$(SIGNOFF_REPORTS)/rdh_top_eco1)
	$(call signoff_step,access,$(SIGNOFF_MAKE) check-access BENCH_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,equivalence-top,$(SIGNOFF_MAKE) equivalence-top)

# the grade's own checks read its layouts, its sign-off runs and its patched
# sources, and time at its period
signoff-grade:
	$(call signoff_step,grade-slice-layout,$(SIGNOFF_MAKE) grade-sources grade-slice-final grade-slice-views)
	$(call signoff_step,grade-top-layout,$(SIGNOFF_MAKE) grade-top-final grade-top-synth)
	$(call signoff_step,signoff-slice-1200,$(SIGNOFF_RUN) signoff/rdh_slice_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_REPORTS)/rdh_slice_1200)
	$(call signoff_step,signoff-top-1200,$(SIGNOFF_RUN) signoff/rdh_top_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_REPORTS)/rdh_top_1200)
	$(call signoff_step,flat-1200,$(GRADE_RUN) $(SIGNOFF_MAKE) -k flat FLAT=$(BUILD)/flat_1200 \
	  FLAT_TOP_NETLIST=$(SIGNOFF_REPORTS)/rdh_top_1200/layout/final.v FLAT_TOP_PARASITICS=$(SIGNOFF_REPORTS)/rdh_top_1200/parasitics \
	  FLAT_SLICE_NETLIST=$(SIGNOFF_REPORTS)/rdh_slice_1200/layout/final.v FLAT_SLICE_PARASITICS=$(SIGNOFF_REPORTS)/rdh_slice_1200/parasitics \
	  FLAT_SLICE_VIEW=$(GRADE_SLICE)/rdh_slice_SS.lib FLAT_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,four-state-1200,$(SIGNOFF_MAKE) grade-four-state BENCH_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,scan-shift-1200,$(SIGNOFF_MAKE) scan-shift SCAN_BUILD=$(BUILD)/scan_1200 \
	  SCAN_SLICE_NETLIST=$(GRADE_SLICE)/6_1_eco.v SCAN_TOP_NETLIST=$(GRADE_TOP)/6_1_eco.v SCAN_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,layout-slice-1200,$(SIGNOFF_MAKE) check-layout-slice CHECK_SLICE_DEF=$(GRADE_SLICE)/6_1_eco.def)
	$(call signoff_step,layout-top-1200,$(SIGNOFF_MAKE) check-layout-top CHECK_TOP_DEF=$(GRADE_TOP)/6_1_eco.def \
	  CHECK_SLICE_DEF=$(GRADE_SLICE)/6_1_eco.def CHECK_SLICE_LEF=$(GRADE_SLICE)/rdh_slice.lef)
	$(call signoff_step,ir-slice-1200,$(SIGNOFF_MAKE) check-ir-slice CHECK_SLICE_REPORT=$(SIGNOFF_REPORTS)/rdh_slice_1200)
	$(call signoff_step,ir-top-1200,$(SIGNOFF_MAKE) check-ir-top CHECK_TOP_REPORT=$(SIGNOFF_REPORTS)/rdh_top_1200)
	$(call signoff_step,equivalence-top-1200,$(SIGNOFF_MAKE) equivalence-top EQUIV_TOP_DIR=$(GRADE_TOP)/equivalence \
	  EQUIV_TOP_NETLIST=$(GRADE_TOP)/1_synth.v EQUIV_TOP_STAGES=$(GRADE_TOP)/synth/stages \
	  'EQUIV_TOP_RTL=$$(GRADE_RTL)' 'EQUIV_TOP_LIBS=$$(GRADE_CELL_LIBS)')

signoff-summary:
	@echo "=== summary"
	python3 scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) \
	  --slice-signoff $(SIGNOFF_REPORTS)/rdh_slice --top-signoff $(SIGNOFF_REPORTS)/rdh_top \
	  --eco1-signoff $(SIGNOFF_REPORTS)/rdh_top_eco1 \
	  --slice1200-signoff $(SIGNOFF_REPORTS)/rdh_slice_1200 --top1200-signoff $(SIGNOFF_REPORTS)/rdh_top_1200 \
	  --slice-gds $(SLICE)/6_1_eco.gds --top-gds $(TOP)/6_final.gds --eco1-gds $(ECO1)/6_final.gds \
	  --slice1200-gds $(GRADE_SLICE)/6_1_eco.gds --top1200-gds $(GRADE_TOP)/6_1_eco.gds \
	  --out $(SIGNOFF_REPORTS)/summary.txt

# the summary on a complete set of passing logs, and on sets that each break
# one item, which it must reject for that item alone; a bad set is the good
# one with its own files laid over it, and a set without a report points the
# summary at a folder that is not there
SUMMARY_CASES := tests/cases
SUMMARY_BAD := $(BUILD)/summary-bad

# usage: $(call summary_reject,set,expected failure,item,slice folder,eco1 folder,grade slice folder,grade top folder)
define summary_reject
	@rm -rf $(SUMMARY_BAD)/$(1)
	@mkdir -p $(SUMMARY_BAD)/$(1)
	@cp -r $(SUMMARY_CASES)/summary_good/. $(SUMMARY_BAD)/$(1)/
	@$(if $(wildcard $(SUMMARY_CASES)/summary_$(1)),cp -r $(SUMMARY_CASES)/summary_$(1)/. $(SUMMARY_BAD)/$(1)/)
	python3 scripts/signoff_summary.py --expect-failure $(2) --expect-item $(3) --logs $(SUMMARY_BAD)/$(1)/logs \
	  --slice-signoff $(SUMMARY_BAD)/$(1)/$(or $(4),rdh_slice) --top-signoff $(SUMMARY_BAD)/$(1)/rdh_top \
	  --eco1-signoff $(SUMMARY_BAD)/$(1)/$(or $(5),rdh_top_eco1) \
	  --slice1200-signoff $(SUMMARY_BAD)/$(1)/$(or $(6),rdh_slice_1200) \
	  --top1200-signoff $(SUMMARY_BAD)/$(1)/$(or $(7),rdh_top_1200) \
	  --slice-gds $(SUMMARY_BAD)/$(1)/rdh_slice.gds --top-gds $(SUMMARY_BAD)/$(1)/rdh_top.gds \
	  --eco1-gds $(SUMMARY_BAD)/$(1)/rdh_top_eco1.gds \
	  --slice1200-gds $(SUMMARY_BAD)/$(1)/rdh_slice_1200.gds --top1200-gds $(SUMMARY_BAD)/$(1)/rdh_top_1200.gds \
	  > $(SUMMARY_BAD)/$(1).log || { cat $(SUMMARY_BAD)/$(1).log; exit 1; }
	@tail -n 1 $(SUMMARY_BAD)/$(1).log
endef

signoff-summary-bad:
	@mkdir -p $(SUMMARY_BAD)
	python3 scripts/signoff_summary.py --logs $(SUMMARY_CASES)/summary_good/logs \
	  --slice-signoff $(SUMMARY_CASES)/summary_good/rdh_slice --top-signoff $(SUMMARY_CASES)/summary_good/rdh_top \
	  --eco1-signoff $(SUMMARY_CASES)/summary_good/rdh_top_eco1 \
	  --slice1200-signoff $(SUMMARY_CASES)/summary_good/rdh_slice_1200 \
	  --top1200-signoff $(SUMMARY_CASES)/summary_good/rdh_top_1200 \
	  --slice-gds $(SUMMARY_CASES)/summary_good/rdh_slice.gds --top-gds $(SUMMARY_CASES)/summary_good/rdh_top.gds \
	  --eco1-gds $(SUMMARY_CASES)/summary_good/rdh_top_eco1.gds \
	  --slice1200-gds $(SUMMARY_CASES)/summary_good/rdh_slice_1200.gds \
	  --top1200-gds $(SUMMARY_CASES)/summary_good/rdh_top_1200.gds \
	  > $(SUMMARY_BAD)/good.log || { cat $(SUMMARY_BAD)/good.log; exit 1; }
	@tail -n 1 $(SUMMARY_BAD)/good.log
	$(call summary_reject,open_verdict,figures,signoff-top)
	$(call summary_reject,failed_step,figures,scan-shift)
	$(call summary_reject,equivalence,figures,equivalence-top)
	$(call summary_reject,stale_report,read,signoff-slice)
	$(call summary_reject,unparsed_flat,read,flat)
	$(call summary_reject,missing_report,read,signoff-slice,missing)
	$(call summary_reject,eco1_open,figures,signoff-eco1)
	$(call summary_reject,eco1_four_state,figures,four-state-eco1)
	$(call summary_reject,eco1_wrong_report,read,signoff-eco1)
	$(call summary_reject,eco1_missing,read,signoff-eco1,,missing)
	$(call summary_reject,grade_open,figures,signoff-top-1200)
	$(call summary_reject,grade_missing,read,signoff-slice-1200,,,missing)
	@echo "signoff-summary-bad: every bad input was rejected"
