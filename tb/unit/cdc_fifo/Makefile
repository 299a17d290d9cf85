SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(abspath build)
OUT   := $(BUILD)/cdc_fifo_tb
SEED  ?= 1

# FIFO can name a copy of the FIFO to run the same bench against.
FIFO ?= $(ROOT)/rtl/common/cdc_fifo.sv
RTL  := $(ROOT)/rtl/common/sync_level.sv $(ROOT)/rtl/common/reset_sync.sv $(FIFO)
TB   := cdc_fifo_bench.sv tb_cdc_fifo.sv

.PHONY: test lint clean

$(OUT)/Vtb_cdc_fifo: $(RTL) $(TB) main.cpp
	mkdir -p $(OUT)
	verilator --cc --exe --build -j 2 --timing -O2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_cdc_fifo -Mdir $(OUT) $(RTL) $(TB) main.cpp -MAKEFLAGS "OPT_FAST=-O1" > $(OUT)/build.log 2>&1 \
	  || (tail -40 $(OUT)/build.log; exit 1)

# The bench exits non-zero on any failed test; its last line gives the counts.
test: $(OUT)/Vtb_cdc_fifo
	set -o pipefail; $(OUT)/Vtb_cdc_fifo +seed=$(SEED) | tee $(OUT)/test.log
	tail -n 1 $(OUT)/test.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# Pointers and flush states take their value at configuration and are never
# reset, so their initializers are intended (PROCASSINIT).
lint:
	for params in "-GCOMMIT=0 -GDEPTH_LOG2=4" "-GCOMMIT=1 -GDEPTH_LOG2=3" "-GCOMMIT=0 -GDEPTH_LOG2=2" "-GCOMMIT=1 -GDEPTH_LOG2=9" \
	  "-GCOMMIT=1 -GDEPTH_LOG2=9 -GRELEASE_ON_TAKE=1" "-GCOMMIT=0 -GDEPTH_LOG2=2 -GRELEASE_ON_TAKE=1"; do \
	  verilator --lint-only -Wall -Wno-PROCASSINIT --top-module cdc_fifo $$params $(RTL) || exit 1; \
	done

clean:
	rm -rf $(OUT)
