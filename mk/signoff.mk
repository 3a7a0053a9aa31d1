# sign-off of every level from a clean checkout, outside CI: each level is
# rebuilt to its stream, both sign-off runs follow, then the project's own
# scripts on their results; every step runs after a failure, so that every
# verdict is known, and the summary fails at the end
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

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,slice-layout,$(SIGNOFF_MAKE) slice-final slice-views)
	$(call signoff_step,top-layout,$(SIGNOFF_MAKE) top-final)
	$(call signoff_step,signoff-slice,$(SIGNOFF_RUN) signoff/rdh_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_REPORTS)/rdh_slice)
	$(call signoff_step,signoff-top,$(SIGNOFF_RUN) signoff/rdh_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_REPORTS)/rdh_top)
	$(call signoff_step,flat,$(SIGNOFF_MAKE) flat FLAT_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,four-state,$(SIGNOFF_MAKE) bench-four-state BENCH_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,scan-shift,$(SIGNOFF_MAKE) scan-shift SCAN_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,layout-slice,$(SIGNOFF_MAKE) check-layout-slice)
	$(call signoff_step,layout-top,$(SIGNOFF_MAKE) check-layout-top)
	$(call signoff_step,ir-slice,$(SIGNOFF_MAKE) check-ir-slice)
	$(call signoff_step,ir-top,$(SIGNOFF_MAKE) check-ir-top)
	$(call signoff_step,access,$(SIGNOFF_MAKE) check-access BENCH_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,equivalence-top,$(SIGNOFF_MAKE) equivalence-top)
	@$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@echo "=== summary"
	python3 scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) \
	  --slice-signoff $(SIGNOFF_REPORTS)/rdh_slice --top-signoff $(SIGNOFF_REPORTS)/rdh_top \
	  --slice-gds $(SLICE)/6_1_eco.gds --top-gds $(TOP)/6_final.gds --out $(SIGNOFF_REPORTS)/summary.txt

# the summary on a complete set of passing logs, and on sets that each break
# one item, which it must reject; a bad set is the good one with its own
# files laid over it
SUMMARY_CASES := tests/cases
SUMMARY_BAD := $(BUILD)/summary-bad

define summary_reject
	@rm -rf $(SUMMARY_BAD)/$(1)
	@mkdir -p $(SUMMARY_BAD)/$(1)
	@cp -r $(SUMMARY_CASES)/summary_good/. $(SUMMARY_BAD)/$(1)/
	@$(if $(wildcard $(SUMMARY_CASES)/summary_$(1)),cp -r $(SUMMARY_CASES)/summary_$(1)/. $(SUMMARY_BAD)/$(1)/)
	python3 scripts/signoff_summary.py --expect-failure $(2) --logs $(SUMMARY_BAD)/$(1)/logs \
	  --slice-signoff $(SUMMARY_BAD)/$(1)/$(or $(3),rdh_slice) --top-signoff $(SUMMARY_BAD)/$(1)/rdh_top \
	  --slice-gds $(SUMMARY_BAD)/$(1)/rdh_slice.gds --top-gds $(SUMMARY_BAD)/$(1)/rdh_top.gds \
	  > $(SUMMARY_BAD)/$(1).log || { cat $(SUMMARY_BAD)/$(1).log; exit 1; }
	@tail -n 1 $(SUMMARY_BAD)/$(1).log
endef

signoff-summary-bad:
	@mkdir -p $(SUMMARY_BAD)
	python3 scripts/signoff_summary.py --logs $(SUMMARY_CASES)/summary_good/logs \
	  --slice-signoff $(SUMMARY_CASES)/summary_good/rdh_slice --top-signoff $(SUMMARY_CASES)/summary_good/rdh_top \
	  --slice-gds $(SUMMARY_CASES)/summary_good/rdh_slice.gds --top-gds $(SUMMARY_CASES)/summary_good/rdh_top.gds \
	  > $(SUMMARY_BAD)/good.log || { cat $(SUMMARY_BAD)/good.log; exit 1; }
	@tail -n 1 $(SUMMARY_BAD)/good.log
	$(call summary_reject,open_verdict,figures)
	$(call summary_reject,failed_step,figures)
	$(call summary_reject,equivalence,figures)
	$(call summary_reject,stale_report,read)
	$(call summary_reject,unparsed_flat,read)
	$(call summary_reject,missing_report,read,missing)
	@echo "signoff-summary-bad: every bad input was rejected"
