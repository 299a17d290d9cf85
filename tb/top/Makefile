ROOT      := $(abspath ../..)
RTL_ROOT  ?= $(ROOT)
BUILD     ?= $(ROOT)/build/tb
TOP       ?= real
STUB      ?= $(BUILD)/stub/sar_top.sv
JOBS      ?= 6
PARALLEL  ?= 6
CI_WALL   ?= 600
RELEASE_WALL ?= 14400
COVERAGE_GOAL ?= 90
CASES     := $(ROOT)/tests/cases/top
# The longest cases start first, so that none of them is left running alone at the end.
CI_FIRST      := ci_dpll_rearm ci_dpll_missing ci_reset_link_full_fifo ci_burst_xoff ci_slow_beside_fast ci_reset_chip ci_reset_core ci_smoke
CI_ALL        = $(sort $(shell grep -l '^suite *ci' $(CASES)/*.case))
CI_CASES      = $(foreach name,$(CI_FIRST),$(filter %/$(name).case,$(CI_ALL))) \
                $(filter-out $(foreach name,$(CI_FIRST),%/$(name).case),$(CI_ALL))
RELEASE_CASES = $(sort $(shell grep -l '^suite *release' $(CASES)/*.case))

ifeq ($(TOP),real)
DUT_FILES := $(sort $(wildcard $(RTL_ROOT)/rtl/common/*.sv)) \
             $(sort $(filter-out $(RTL_ROOT)/rtl/common/%,$(wildcard $(RTL_ROOT)/rtl/*/*.sv))) \
             $(sort $(wildcard $(RTL_ROOT)/sim/ecp5/*.v))
DUT_CHECK := $(RTL_ROOT)/rtl/top/sar_top.sv
STAND_IN  :=
# The CI binary trains every link with a short eye search, and the release binary keeps the defaults of sar_top.
CI_TRAINING := -GPCS_EYE_SYMBOLS=64 -GPCS_ALIGN_SYMBOLS=64 -GPCS_SETTLE_SYMBOLS=32 -GPCS_SET_COUNT=4
else ifeq ($(TOP),stub)
DUT_FILES := $(STUB) $(wildcard $(dir $(STUB))*.cpp)
DUT_CHECK := $(STUB)
STAND_IN  := +define+TB_STAND_IN
CI_TRAINING :=
else
$(error TOP is real or stub)
endif

HARNESS := $(filter-out %/fabric_selftest.cpp,$(wildcard $(CURDIR)/harness/*.cpp))
MODEL   := $(BUILD)/model/libsarmodel.a
CXXFLAGS_TB := -std=c++20 -O2 -I$(CURDIR)/harness -I$(ROOT)/model/include

# The C++ of initial and settle code runs once, so it is compiled without optimization to save build time.
VERILATOR_FLAGS := --cc --exe --build --timing -j $(JOBS) --x-initial unique --x-assign unique \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_top $(STAND_IN) \
  -CFLAGS "$(filter-out -O%,$(CXXFLAGS_TB))" -LDFLAGS "$(MODEL)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2"

ifeq ($(TRACE),1)
VERILATOR_FLAGS += --trace-fst
endif

BINARY   := $(BUILD)/$(TOP)/tb_top
RELEASE_BINARY := $(BUILD)/$(TOP)_release/tb_top
COVERAGE := $(BUILD)/coverage
SELFTEST := $(BUILD)/fabric_selftest

.PHONY: all test release coverage selftest binary release-binary clean FORCE

all: test

# BUILD
$(MODEL): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model all

binary: $(BINARY)

release-binary: $(RELEASE_BINARY)

$(BINARY): $(MODEL) tb_top.sv $(HARNESS) $(wildcard harness/*.hpp) $(DUT_FILES) FORCE
	@test -f $(DUT_CHECK) || { echo "FAIL build: $(DUT_CHECK) does not exist"; exit 1; }
	@mkdir -p $(BUILD)/$(TOP)/obj
	verilator $(VERILATOR_FLAGS) $(CI_TRAINING) -Mdir $(BUILD)/$(TOP)/obj -o $(BINARY) tb_top.sv $(DUT_FILES) $(HARNESS)

$(RELEASE_BINARY): $(MODEL) tb_top.sv $(HARNESS) $(wildcard harness/*.hpp) $(DUT_FILES) FORCE
	@test -f $(DUT_CHECK) || { echo "FAIL build: $(DUT_CHECK) does not exist"; exit 1; }
	@mkdir -p $(BUILD)/$(TOP)_release/obj
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/$(TOP)_release/obj -o $(RELEASE_BINARY) \
	  tb_top.sv $(DUT_FILES) $(HARNESS)

$(SELFTEST): $(MODEL) harness/fabric_selftest.cpp harness/fabric.cpp harness/common.cpp $(wildcard harness/*.hpp)
	@mkdir -p $(BUILD)
	g++ $(CXXFLAGS_TB) harness/fabric_selftest.cpp harness/fabric.cpp harness/common.cpp $(MODEL) -o $@

# CASES
# Every case runs in its own process. A case that crashes, hangs or prints no verdict counts as failed.
selftest: $(SELFTEST)
	@mkdir -p $(BUILD)/results
	@$(SELFTEST) > $(BUILD)/results/fabric_selftest.log 2>&1; \
	grep -E '^(PASS|FAIL) ' $(BUILD)/results/fabric_selftest.log | tail -1 > $(BUILD)/results/fabric_selftest.verdict; \
	test -s $(BUILD)/results/fabric_selftest.verdict || echo "FAIL fabric_selftest: no verdict" > $(BUILD)/results/fabric_selftest.verdict; \
	cat $(BUILD)/results/fabric_selftest.verdict
	@for plant in loss xoff-ignore; do \
	  if $(SELFTEST) --plant-$$plant > $(BUILD)/results/fabric_selftest_$$plant.log 2>&1; then \
	    echo "FAIL fabric_selftest_$$plant: the planted fault went unnoticed"; \
	  else \
	    echo "PASS fabric_selftest_$$plant: the planted fault was caught"; \
	  fi > $(BUILD)/results/fabric_selftest_$$plant.verdict; \
	  cat $(BUILD)/results/fabric_selftest_$$plant.verdict; \
	done

test: $(BINARY) selftest
	@rm -f $(BUILD)/results/*.case.verdict
	@printf '%s\n' $(CI_CASES) | xargs -P $(PARALLEL) -I{} sh run_case.sh $(BINARY) {} $(BUILD)/results $(CI_WALL)
	@sh summary.sh $(BUILD)/results $(CASES)/known_failures.txt

release: $(RELEASE_BINARY)
	@mkdir -p $(BUILD)/results
	@rm -f $(BUILD)/results/*.verdict
	@printf '%s\n' $(RELEASE_CASES) | xargs -P $(PARALLEL) -I{} sh run_case.sh $(RELEASE_BINARY) {} $(BUILD)/results $(RELEASE_WALL)
	@sh summary.sh $(BUILD)/results $(CASES)/known_failures.txt

# COVERAGE
# Line coverage of the RTL over the CI cases, counted from the lcov file that verilator_coverage writes.
coverage: $(MODEL) FORCE
	@test "$(TOP)" = real || { echo "FAIL coverage: coverage is of the RTL, TOP=real"; exit 1; }
	@test -f $(RTL_ROOT)/rtl/top/sar_top.sv || { echo "FAIL coverage: rtl/top/sar_top.sv does not exist"; exit 1; }
	@mkdir -p $(COVERAGE)/obj
	verilator $(VERILATOR_FLAGS) $(CI_TRAINING) --coverage-line -Mdir $(COVERAGE)/obj -o $(COVERAGE)/tb_top \
	  tb_top.sv $(DUT_FILES) $(HARNESS)
	@mkdir -p $(COVERAGE)/results
	@rm -f $(COVERAGE)/results/*
	@printf '%s\n' $(CI_CASES) | xargs -P $(PARALLEL) -I{} sh run_case.sh $(COVERAGE)/tb_top {} $(COVERAGE)/results $(CI_WALL) coverage
	@sh summary.sh $(COVERAGE)/results || true
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/results/*.dat
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat
	verilator_coverage --annotate $(COVERAGE)/annotated --annotate-min 1 $(COVERAGE)/merged.dat > /dev/null
	@printf '%s\n' $(DUT_FILES) > $(COVERAGE)/files.txt
	@awk -v root=$(RTL_ROOT)/rtl/ -v goal=$(COVERAGE_GOAL) -f line_coverage.awk $(COVERAGE)/merged.info $(COVERAGE)/files.txt

clean:
	rm -rf $(BUILD)/real $(BUILD)/real_release $(BUILD)/stub/obj $(BUILD)/stub_release $(BUILD)/results $(COVERAGE) $(SELFTEST)

FORCE:
