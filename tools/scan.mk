SCAN_BUILD := $(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(SCAN_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(SCAN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)
SCAN_OWN_MODELS := models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv

# the latest layout netlist of each level; the top links the slice's under
# every slice instance, so each slice chain is shifted through the hierarchy
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/rdh_slice/6_1_eco.v) $(BUILD)/rdh_slice/3_place.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/rdh_top/6_final.v) $(BUILD)/rdh_top/3_place.v)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad reset-x-bad

# usage: $(call scan_shift,folder,top module,chains,netlists,define)
define scan_shift
	@mkdir -p $(1)
	python3 scripts/scan_shift.py prepare --top $(2) --chains $(3) --build $(1) \
	  $(foreach netlist,$(4),--netlist $(netlist)) $(foreach lib,$(SCAN_LIBERTY),--liberty $(lib)) \
	  $(foreach model,$(SCAN_OWN_MODELS),--skip-model $(basename $(notdir $(model))))
	@printf '%s\n' $(abspath tb/scan/scan_shift_tb.sv $(1)/cells.v $(SCAN_OWN_MODELS) $(4)) > $(1)/files.f
	@start=$$(date +%s); tools/scan_sim.sh $(1) $(SCAN_THREADS) $(5); status=$$?; \
	  echo "scan: simulation of $(2) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  test $$status = 0 || { tail -n 20 $(1)/shift.log; false; }
	python3 scripts/scan_shift.py check --build $(1) --log $(1)/shift.log
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(call scan_shift,$(SCAN_BUILD)/slice,rdh_slice,4,$(SCAN_SLICE_NETLIST))

scan-shift-top:
	$(call scan_shift,$(SCAN_BUILD)/top,rdh_top,35,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),SCAN_TOP)

# a three-flop chain set with a flop that never sees scan_en and a flop cut
# out of its chain; exactly chains 1 and 2 must fail
scan-shift-bad:
	@mkdir -p $(SCAN_BUILD)/bad
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-slice SCAN_BUILD=$(SCAN_BUILD)/bad \
	  SCAN_SLICE_NETLIST=tests/cases/scan_bad/rdh_slice.v > $(SCAN_BUILD)/bad/make.log 2>&1
	@grep -E '^(chain|SCAN)' $(SCAN_BUILD)/bad/make.log
	@grep -qE '^chain  0 .* PASS$$' $(SCAN_BUILD)/bad/make.log
	@grep -qE '^chain  1 .* FAIL$$' $(SCAN_BUILD)/bad/make.log
	@grep -qE '^chain  2 .* FAIL$$' $(SCAN_BUILD)/bad/make.log
	@grep -qE '^chain  3 .* PASS$$' $(SCAN_BUILD)/bad/make.log
	@grep -qx 'SCAN FAIL' $(SCAN_BUILD)/bad/make.log
	@echo "scan-shift-bad: the broken chains were rejected"

# the four-state reset run on a top whose m_axis_tvalid has an unreset term;
# the design is renamed to rdh_top_core in the build folder and wrapped
RESET_X_BAD := $(SCAN_BUILD)/reset_x_bad

reset-x-bad:
	@mkdir -p $(RESET_X_BAD)
	sed 's/^module rdh_top (/module rdh_top_core (/' rtl/rdh_top.sv > $(RESET_X_BAD)/rdh_top_core.sv
	grep -q '^module rdh_top_core (' $(RESET_X_BAD)/rdh_top_core.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-four-state BENCH_DIR=$(RESET_X_BAD) \
	  BENCH_RTL="$(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv rtl/rdh_top.sv,$(wildcard rtl/*.sv)) \
	  $(wildcard models/*.sv) $(RESET_X_BAD)/rdh_top_core.sv tests/cases/reset_x_bad/rdh_top.sv" \
	  > $(RESET_X_BAD)/make.log 2>&1
	@grep -m 3 'unknown s_axis_tready or m_axis_tvalid after reset' $(RESET_X_BAD)/poppy/run.log
	@echo "reset-x-bad: the unknown control output was rejected"
