BENCH_DIR ?= build/bench
BENCH_THREADS ?= 3
BENCH_SEED ?= 1
# the core clock period in ns that the runs apply, as sign-off adds it
BENCH_PERIOD ?= 1
BENCH_RUNS := frames dense latency edges commit core_reset fabric_reset errors backpressure workload ahb saturation
BENCH_FOUR_STATE_RUN := core_reset

BENCH_TB := tb/rdh_model_pkg.sv tb/rdh_tb_stimulus_pkg.sv tb/rdh_top_tb.sv
BENCH_RTL_ALL := $(wildcard rtl/*.sv) $(wildcard models/*.sv)
BENCH_RTL := $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))
BENCH_BIN := $(BENCH_DIR)/obj/rdh_top_tb

.PHONY: bench bench-build bench-four-state bench-hold-bad bench-saturation-bad bench-stall-bad $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

# the bench's main initial block becomes one C++ function of some 350,000 lines, which takes
# the compiler a quarter of an hour at -Os and about a minute at -O0. It runs no slower
# unoptimised, so its object alone is built at -O0 and without the precompiled header, which
# is made at -Os.
BENCH_SLOW_OBJECT := Vrdh_top_tb___024root__0.o

$(BENCH_BIN): $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/obj
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rdh_top_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o rdh_top_tb \
	  $(BENCH_TB) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)
	@printf '%s\n' '$(BENCH_SLOW_OBJECT): OPT_FAST := -O0' '$(BENCH_SLOW_OBJECT): VK_PCH_I_FAST :=' \
	  > $(BENCH_DIR)/obj/bench_objects.mk
	$(MAKE) -C $(BENCH_DIR)/obj -f Vrdh_top_tb.mk -f bench_objects.mk -j $(BENCH_THREADS) rdh_top_tb \
	  >> $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

# a run at a seed other than 1 keeps a log of its own (frames_seed4.log)
BENCH_LOG_NAME = $*$(if $(filter-out 1,$(BENCH_SEED)),_seed$(BENCH_SEED))

# a run passes only when its last line is BENCH PASS; the simulator's own report lines,
# which start with '- ', follow $finish and are skipped
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(BENCH_LOG_NAME).log 2>&1; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if grep -v '^- ' $(BENCH_DIR)/logs/$(BENCH_LOG_NAME).log | tail -n 1 | grep -qx 'BENCH PASS' && \
	  ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$(BENCH_LOG_NAME).log; then \
	  echo "$(BENCH_LOG_NAME) PASS $$seconds s"; \
	else \
	  echo "$(BENCH_LOG_NAME) FAIL $$seconds s"; grep -m 8 -E 'ERROR|FAIL|Error' $(BENCH_DIR)/logs/$(BENCH_LOG_NAME).log; false; \
	fi
	@grep -E '^(FIGURE|DENSE|VIRUS|LATENCY|WORKLOAD|ACCESS)' $(BENCH_DIR)/logs/$(BENCH_LOG_NAME).log || true

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=1; \
	done; \
	test $$failed = 0

# four-state run of the reset case: no control output may be unknown once reset has acted
bench-four-state: $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(abspath $(BENCH_TB) $(BENCH_RTL)) > $(BENCH_DIR)/poppy/files.f
	cd $(BENCH_DIR)/poppy && poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f files.f \
	  --top rdh_top_tb --seed $(BENCH_SEED) +test=$(BENCH_FOUR_STATE_RUN) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	  > run.log 2>&1; \
	status=$$?; tail -n 3 run.log; \
	test $$status = 0 && grep -v '^- ' run.log | tail -n 1 | grep -qx 'BENCH PASS'

# the backpressure run on a merger whose port register takes the next beat while
# m_axis_tready is low; the run must end in BENCH FAIL with the hold message
BENCH_HOLD_BAD := $(BENCH_DIR)/hold_bad

bench-hold-bad:
	@mkdir -p $(BENCH_HOLD_BAD)
	patch -s -o - rtl/rdh_merger.sv tests/cases/bench_hold_bad/rdh_merger.patch > $(BENCH_HOLD_BAD)/rdh_merger.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-backpressure BENCH_DIR=$(BENCH_HOLD_BAD) \
	  BENCH_RTL="$(filter-out rtl/rdh_merger.sv,$(BENCH_RTL)) $(BENCH_HOLD_BAD)/rdh_merger.sv" \
	  > $(BENCH_HOLD_BAD)/make.log 2>&1
	@grep -q '^BENCH FAIL backpressure' $(BENCH_HOLD_BAD)/logs/backpressure.log
	@! grep -q '^BENCH PASS' $(BENCH_HOLD_BAD)/logs/backpressure.log
	@grep -m 3 'm_axis beat changed while not taken' $(BENCH_HOLD_BAD)/logs/backpressure.log
	@echo "bench-hold-bad: the beat changed under a low m_axis_tready was rejected"

# the saturation run on a merger whose error counters wrap; the run must end
# in BENCH FAIL on the error register
BENCH_SATURATION_BAD := $(BENCH_DIR)/saturation_bad

bench-saturation-bad:
	@mkdir -p $(BENCH_SATURATION_BAD)
	patch -s -o - rtl/rdh_merger.sv tests/cases/bench_saturation_bad/rdh_merger.patch > $(BENCH_SATURATION_BAD)/rdh_merger.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-saturation BENCH_DIR=$(BENCH_SATURATION_BAD) \
	  BENCH_RTL="$(filter-out rtl/rdh_merger.sv,$(BENCH_RTL)) $(BENCH_SATURATION_BAD)/rdh_merger.sv" \
	  > $(BENCH_SATURATION_BAD)/make.log 2>&1
	@grep -q '^BENCH FAIL saturation' $(BENCH_SATURATION_BAD)/logs/saturation.log
	@! grep -q '^BENCH PASS' $(BENCH_SATURATION_BAD)/logs/saturation.log
	@grep -m 2 'register 040 reads\|register 044 reads' $(BENCH_SATURATION_BAD)/logs/saturation.log
	@echo "bench-saturation-bad: the wrapping error counters were rejected"

# the latency run on an ingress that never takes a frame start; the stall check must end
# the run with its own message long before the run's time limit
BENCH_STALL_BAD := $(BENCH_DIR)/stall_bad

bench-stall-bad:
	@mkdir -p $(BENCH_STALL_BAD)
	patch -s -o - rtl/rdh_ingress.sv tests/cases/bench_stall_bad/rdh_ingress.patch > $(BENCH_STALL_BAD)/rdh_ingress.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-latency BENCH_DIR=$(BENCH_STALL_BAD) \
	  BENCH_RTL="$(filter-out rtl/rdh_ingress.sv,$(BENCH_RTL)) $(BENCH_STALL_BAD)/rdh_ingress.sv" \
	  > $(BENCH_STALL_BAD)/make.log 2>&1
	@grep -m 1 '^BENCH FAIL latency: stall' $(BENCH_STALL_BAD)/logs/latency.log
	@! grep -q '^BENCH PASS' $(BENCH_STALL_BAD)/logs/latency.log
	@echo "bench-stall-bad: the stalled input was named by the stall check"
