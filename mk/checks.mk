CHECKS_CASES := tests/cases

# the last database of each level; the slice's ECO, where it has run, is what
# is streamed out
CHECK_SLICE_DEF ?= $(firstword $(wildcard $(SLICE)/6_1_eco.def) $(SLICE)/6_final.def)
CHECK_TOP_DEF ?= $(TOP)/6_final.def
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
	  --lef $(SLICE)/rdh_slice.lef --slice-def $(CHECK_SLICE_DEF)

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
