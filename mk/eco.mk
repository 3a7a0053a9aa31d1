# functional ECO 1: interface revision 2, made on the routed top of release
# 1.0.1; rtl/ and tb/ stay as released, and the ECO reads patched copies
ECO1 := $(BUILD)/rdh_top_eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_RTL := $(TOP_RTL:%=$(ECO1_SOURCES)/%)
ECO1_TB := $(BENCH_TB:%=$(ECO1_SOURCES)/%)
ECO1_BENCH_RTL := $(ECO1_RTL) $(wildcard models/*.sv)
ECO1_BENCH := BENCH_DIR=$(ECO1)/bench BENCH_TB="$(ECO1_TB)" BENCH_RTL="$(ECO1_BENCH_RTL)"

.PHONY: eco1-sources eco1-synth eco1 eco1-bench eco1-bench-bad eco1-four-state

eco1-sources: $(ECO1_RTL) $(ECO1_TB)
eco1-synth: $(ECO1)/1_synth.v
eco1: $(ECO1)/6_final.gds $(ECO1)/6_final.png

# patched copies: folder, patch; a copy is rewritten only when its content
# changes, so that what reads it is rebuilt only then
define patched_copy
	@rm -rf $(ECO1)/patching/$(1)
	@mkdir -p $(ECO1)/patching/$(1) $(ECO1_SOURCES)/$(1)
	@cp $(1)/*.sv $(ECO1)/patching/$(1)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1)/patching < $(2)
	@for file in $(ECO1)/patching/$(1)/*.sv; do \
	  cmp -s $$file $(ECO1_SOURCES)/$(1)/$${file##*/} || cp $$file $(ECO1_SOURCES)/$(1)/; \
	done
endef

$(ECO1)/rtl.stamp: $(TOP_RTL) eco/eco1_rtl.patch FORCE
	$(call stamp)
$(ECO1_RTL) &: $(ECO1)/rtl.stamp
	$(call patched_copy,rtl,eco/eco1_rtl.patch)

$(ECO1)/tb.stamp: $(BENCH_TB) eco/eco1_bench.patch FORCE
	$(call stamp)
$(ECO1_TB) &: $(ECO1)/tb.stamp
	$(call patched_copy,tb,eco/eco1_bench.patch)

# the patched bench on the patched RTL
eco1-bench: $(ECO1_TB) $(ECO1_RTL)
	$(MAKE) --no-print-directory bench $(ECO1_BENCH)

# four-state run of the reset case on the patched RTL
eco1-four-state: $(ECO1_TB) $(ECO1_RTL)
	$(MAKE) --no-print-directory bench-four-state $(ECO1_BENCH)

# the patched bench on the released RTL: the errors run must fail on trailer
# bit 67 and the ahb run on the ID value
ECO1_BENCH_BAD := $(ECO1)/bench_bad

eco1-bench-bad: $(ECO1_TB)
	@mkdir -p $(ECO1_BENCH_BAD)
	@for run in errors ahb; do \
	  ! $(MAKE) --no-print-directory bench-$$run BENCH_DIR=$(ECO1_BENCH_BAD) BENCH_TB="$(ECO1_TB)" \
	    BENCH_RTL="$(TOP_RTL) $(wildcard models/*.sv)" > $(ECO1_BENCH_BAD)/$$run.make.log 2>&1 || exit 1; \
	  grep -q "^BENCH FAIL $$run" $(ECO1_BENCH_BAD)/logs/$$run.log || exit 1; \
	  ! grep -q '^BENCH PASS' $(ECO1_BENCH_BAD)/logs/$$run.log || exit 1; \
	done
	@grep -m 2 'list errors 0 with' $(ECO1_BENCH_BAD)/logs/errors.log
	@grep -m 1 'register 000 reads 52444801, expected 52444802' $(ECO1_BENCH_BAD)/logs/ahb.log
	@echo "eco1-bench-bad: the released RTL was rejected on trailer bit 67 and on ID"
