CHECKS_CASES := tests/cases

# the last database of each level; the slice's ECO, where it has run, is what
# is streamed out
CHECK_SLICE_DEF ?= $(firstword $(wildcard $(SLICE)/6_1_eco.def) $(SLICE)/6_final.def)
CHECK_TOP_DEF ?= $(TOP)/6_final.def
CHECK_SLICE_LEF ?= $(SLICE)/rdh_slice.lef
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/rdh_slice
CHECK_TOP_REPORT ?= $(BUILD)/signoff/rdh_top
CHECK_WORKLOAD_LOG ?= $(BENCH_DIR)/logs/workload.log

.PHONY: check-layout-slice check-layout-top check-ir-slice check-ir-top check-access \
  check-layout-bad check-ir-bad check-access-bad

# slvt share, utilisation and channels
check-layout-slice:
	python3 scripts/check_layout.py --level slice --def $(CHECK_SLICE_DEF)

check-layout-top:
	python3 scripts/check_layout.py --level top --def $(CHECK_TOP_DEF) \
	  --lef $(CHECK_SLICE_LEF) --slice-def $(CHECK_SLICE_DEF)

check-layout-bad:
	python3 scripts/check_layout.py --level slice --def $(CHECKS_CASES)/layout_good_slice/rdh_slice.def
	python3 scripts/check_layout.py --level top --def $(CHECKS_CASES)/layout_good_top/rdh_top.def \
	  --lef $(CHECKS_CASES)/layout_good_top/rdh_slice.lef
	python3 scripts/check_layout.py --level slice --expect-failure figures \
	  --def $(CHECKS_CASES)/layout_bad_slice/rdh_slice.def
	python3 scripts/check_layout.py --level top --expect-failure figures \
	  --def $(CHECKS_CASES)/layout_bad_top/rdh_top.def --lef $(CHECKS_CASES)/layout_bad_top/rdh_slice.lef
	python3 scripts/check_layout.py --level top --expect-failure read \
	  --def $(CHECKS_CASES)/layout_bad_top/rdh_top.def
	python3 scripts/check_layout.py --level slice --expect-failure read \
	  --def $(CHECKS_CASES)/layout_bad_read/missing.def
	for layout in $(sort $(wildcard $(CHECKS_CASES)/layout_bad_read/*.def)); do \
	  python3 scripts/check_layout.py --level slice --expect-failure read --def $$layout || exit 1; \
	done

# worst static drop per rail, from the sign-off run's voltage maps
check-ir-slice:
	python3 scripts/check_ir.py --report $(CHECK_SLICE_REPORT) --limits signoff/rdh_slice.limits.toml

check-ir-top:
	python3 scripts/check_ir.py --report $(CHECK_TOP_REPORT) --limits signoff/rdh_top.limits.toml

check-ir-bad:
	python3 scripts/check_ir.py --report $(CHECKS_CASES)/ir_good --limits signoff/rdh_slice.limits.toml
	python3 scripts/check_ir.py --expect-failure figures --report $(CHECKS_CASES)/ir_bad_drop \
	  --limits signoff/rdh_slice.limits.toml
	python3 scripts/check_ir.py --expect-failure read --report $(CHECKS_CASES)/ir_bad_read/missing \
	  --limits signoff/rdh_slice.limits.toml
	python3 scripts/check_ir.py --expect-failure read --report $(CHECKS_CASES)/ir_good \
	  --limits $(CHECKS_CASES)/ir_bad_limits/rdh_slice.limits.toml
	for report in $(sort $(wildcard $(CHECKS_CASES)/ir_bad_read/*/)); do \
	  python3 scripts/check_ir.py --expect-failure read --report $$report --limits signoff/rdh_slice.limits.toml || exit 1; \
	done

# access rate of every SRAM in the workload run
check-access: bench-workload
	python3 scripts/check_access.py --log $(CHECK_WORKLOAD_LOG)

check-access-bad:
	python3 scripts/check_access.py --log $(CHECKS_CASES)/access_good/workload.log
	python3 scripts/check_access.py --expect-failure figures --log $(CHECKS_CASES)/access_bad_rates/workload.log
	python3 scripts/check_access.py --expect-failure read --log $(CHECKS_CASES)/access_bad_log/missing.log
	for log in $(sort $(wildcard $(CHECKS_CASES)/access_bad_log/*.log)); do \
	  python3 scripts/check_access.py --expect-failure read --log $$log || exit 1; \
	done

# Mutant 9 of the top's all draw inverts bit 121 of the fetch multiplexer's
# default row in slice 6. This proves, on the RTL that both tops share, that
# slice 6 never loads that row into its row cache in function mode, so the
# mutant cannot change an output. The bad input is slice 7, which loads it at
# the frame's upper edge: there the same assertion must fail.
PROOF_DIR ?= $(BUILD)/proof

.PHONY: proof-default-row proof-default-row-bad

proof-default-row:
	@rm -rf $(PROOF_DIR)/default_row_prove
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d $(abspath $(PROOF_DIR))/default_row_prove default_row.sby prove > $(abspath $(PROOF_DIR))/default_row_prove.log 2>&1 \
	  || { tail -20 $(PROOF_DIR)/default_row_prove.log; exit 1; }
	@grep -q 'successful proof by k-induction' $(PROOF_DIR)/default_row_prove.log
	@grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/default_row_prove.log
	@echo "proof-default-row: slice 6 never loads the default row (k-induction)"

proof-default-row-bad:
	@rm -rf $(PROOF_DIR)/default_row_bad
	@mkdir -p $(PROOF_DIR)
	! { cd formal && sby -f -d $(abspath $(PROOF_DIR))/default_row_bad default_row.sby bad > $(abspath $(PROOF_DIR))/default_row_bad.log 2>&1; }
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/default_row_bad.log
	@grep -m 1 'failed assertion default_row_proof.u_core.* at default_row_core.sv' $(PROOF_DIR)/default_row_bad.log
	@echo "proof-default-row-bad: slice 7 loads the default row, and the proof says so"

# the grade's distributor proved equal to revision 2's, and the same proof on
# two copies it must reject: one whose last beat selects the case of a beat
# that is not the last, and one whose take case reads ready without the
# reset terms of s_axis_tready
INGRESS_PROOF := $(PROOF_DIR)/ingress_1200
INGRESS_BAD := tests/cases/ingress_1200_bad

# usage: $(call ingress_proof,folder,gate source)
define ingress_proof
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp models/ICGx1_ASAP7_75t_R.sv $(1)/icg.sv
	@cp rtl/rdh_clock_gate.sv $(1)/clock_gate.sv
	@cp rtl/rdh_ingress.sv $(1)/gold.sv
	@sed 's/^module rdh_ingress (/module rdh_ingress_1200 (/' $(2) > $(1)/gate.sv
	@grep -q '^module rdh_ingress_1200 (' $(1)/gate.sv
endef

# usage: $(call ingress_reject,patch,signal that must be unproven)
define ingress_reject
	$(call ingress_proof,$(INGRESS_PROOF)_$(1),$(GRADE_SOURCES)/rtl/rdh_ingress.sv)
	patch -s --fuzz=0 $(INGRESS_PROOF)_$(1)/gate.sv < $(INGRESS_BAD)/$(1).patch
	! { cd $(INGRESS_PROOF)_$(1) && yosys -q -l proof.log $(abspath formal/ingress_1200.ys) > /dev/null 2>&1; }
	@grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(INGRESS_PROOF)_$(1)/proof.log
	@grep -m 1 'Unproven $$equiv .* \\$(2)_gold \\$(2)_gate' $(INGRESS_PROOF)_$(1)/proof.log
endef

.PHONY: proof-ingress-1200 proof-ingress-1200-bad

proof-ingress-1200: $(GRADE_RTL)
	$(call ingress_proof,$(INGRESS_PROOF),$(GRADE_SOURCES)/rtl/rdh_ingress.sv)
	cd $(INGRESS_PROOF) && yosys -q -l proof.log $(abspath formal/ingress_1200.ys) > /dev/null 2>&1 \
	  || { tail -5 $(INGRESS_PROOF)/proof.log; exit 1; }
	@grep -q 'Equivalence successfully proven!' $(INGRESS_PROOF)/proof.log
	@grep -h 'are proven and 0 are unproven' $(INGRESS_PROOF)/proof.log
	@echo "proof-ingress-1200: the grade's distributor equals revision 2's"

proof-ingress-1200-bad: $(GRADE_RTL)
	$(call ingress_reject,last_beat_case,ready)
	$(call ingress_reject,take_without_reset,ready)
	@echo "proof-ingress-1200-bad: both wrong copies were rejected"
