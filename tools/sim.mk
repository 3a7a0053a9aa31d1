BENCH_DIR ?= build/bench
BENCH_THREADS ?= 3
BENCH_SEED ?= 1
BENCH_RUNS := frames dense latency edges commit core_reset fabric_reset errors backpressure workload ahb
BENCH_POPPY_RUN := core_reset

BENCH_TB := tb/rdh_model_pkg.sv tb/rdh_tb_stimulus_pkg.sv tb/rdh_top_tb.sv
BENCH_RTL_ALL := $(wildcard rtl/*.sv) $(wildcard models/*.sv)
BENCH_RTL := $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))
BENCH_BIN := $(BENCH_DIR)/obj/rdh_top_tb

.PHONY: bench bench-build bench-poppy $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rdh_top_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o rdh_top_tb \
	  $(BENCH_TB) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

# a run passes only when its last line is BENCH PASS; the simulator's own report lines,
# which start with '- ', follow $finish and are skipped
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$* +seed=$(BENCH_SEED) +period_ns=1 > $(BENCH_DIR)/logs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if grep -v '^- ' $(BENCH_DIR)/logs/$*.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	  ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$*.log; then \
	  echo "$* PASS $$seconds s"; \
	else \
	  echo "$* FAIL $$seconds s"; grep -m 8 -E 'ERROR|FAIL|Error' $(BENCH_DIR)/logs/$*.log; false; \
	fi
	@grep -E '^(FIGURE|DENSE|VIRUS|LATENCY|WORKLOAD|ACCESS)' $(BENCH_DIR)/logs/$*.log || true

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=1; \
	done; \
	test $$failed = 0

# four-state run of the reset case: no control output may be unknown once reset has acted
bench-poppy: $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(abspath $(BENCH_TB) $(BENCH_RTL)) > $(BENCH_DIR)/poppy/files.f
	cd $(BENCH_DIR)/poppy && poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f files.f \
	  --top rdh_top_tb --seed $(BENCH_SEED) +test=$(BENCH_POPPY_RUN) +seed=$(BENCH_SEED) +period_ns=1 \
	  > run.log 2>&1; \
	status=$$?; tail -n 3 run.log; \
	test $$status = 0 && grep -v '^- ' run.log | tail -n 1 | grep -qx 'BENCH PASS'
