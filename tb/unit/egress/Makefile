ROOT  := $(abspath ../../..)
BUILD ?= $(abspath build)
OUT   := $(BUILD)/egress_tb

RTL := $(ROOT)/rtl/common/sync_level.sv \
       $(ROOT)/rtl/common/cdc_fifo.sv \
       $(sort $(wildcard $(ROOT)/rtl/egress/*.sv))
TB  := tb_egress.sv

.PHONY: test faults mutants lint timing clean

# The C++ is built without optimisation, because the build takes most of
# the wall time and the whole run only a few seconds.
VERILATE := verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tb_egress -I.

$(OUT)/Vtb_egress: $(RTL) $(TB) tb_egress_tests.svh
	mkdir -p $(OUT)
	$(VERILATE) -Mdir $(OUT) $(RTL) $(TB) > $(OUT)/build.log 2>&1 \
	  || (tail -40 $(OUT)/build.log; exit 1)

# Tests that fail on the design as it stands, listed in the README's known
# issues. The test target passes when every failure is one of them and each
# of them still fails, and a fault or mutant counts as caught only by
# another failure.
KNOWN_FAILURES := catch_up_start

# $(1) log: the failures other than the known ones.
empty :=
space := $(empty) $(empty)
ifeq ($(strip $(KNOWN_FAILURES)),)
new_failures = grep -E '^FAIL' $(1)
else
new_failures = grep -E '^FAIL' $(1) | grep -vE '^FAIL ($(subst $(space),|,$(strip $(KNOWN_FAILURES)))):'
endif

# The simulator's own note on $finish is dropped, so that the count is the
# last line printed.
test: $(OUT)/Vtb_egress
	$(OUT)/Vtb_egress +verilator+quiet | grep -v 'Verilog \$$finish' | tee $(OUT)/test.log
	tail -n 1 $(OUT)/test.log | grep -Eq '^[1-9][0-9]* passed, [0-9]+ failed$$'
	if $(call new_failures,$(OUT)/test.log); then echo "failures beyond the known ones"; exit 1; fi
	for known in $(KNOWN_FAILURES); do \
	  if grep -q "^FAIL $$known:" $(OUT)/test.log; then echo "known failure $$known still fails"; \
	  else echo "known failure $$known passed: take it off the list"; exit 1; fi; \
	done

# The planted checker fault must make a test fail that passes without it.
faults: $(OUT)/Vtb_egress
	$(OUT)/Vtb_egress +verilator+quiet +fault=1 | grep -v 'Verilog \$$finish' > $(OUT)/fault_1.log
	if $(call new_failures,$(OUT)/fault_1.log) > /dev/null; then \
	  echo "planted fault 1 caught: $$($(call new_failures,$(OUT)/fault_1.log) | head -n 1)"; \
	else \
	  echo "planted fault 1 was not caught"; exit 1; \
	fi

# Each design mutant must make a test fail that passes without it: the
# merge's decision without the check against the read point, the decision
# not checked against a change of the channel's state or the end of its
# window, the merge's valid bit set a cycle late and winning over the
# playout's clear of the same slot, and the buffer write three cycles after
# the valid bit. A late valid bit alone is allowed, because the cell then
# plays filler and its slot is cleared with the last word.
MUTANTS := no_read_point_check window_end_unchecked set_wins_over_clear buffer_write_late

mutants:
	for mutant in $(MUTANTS); do \
	  dir=$(BUILD)/mutant_$$mutant; mkdir -p $$dir/rtl; \
	  cp $(RTL) $$dir/rtl/; \
	  case $$mutant in \
	    no_read_point_check) file=egress_merge.sv; lines=1; \
	      sed -i 's/assign late_now      = is_late || passed || state_changed || (at_read_point \&\& !slot_valid);/assign late_now      = is_late || state_changed;/' $$dir/rtl/$$file ;; \
	    window_end_unchecked) file=egress_merge.sv; lines=1; \
	      sed -i 's/assign state_changed = window_closed ? window_cut || (view_state != WINDOW \&\& view_state != PLAYING) : view_state != expected_state;/assign state_changed = 1'"'"'b0;/' \
	        $$dir/rtl/$$file ;; \
	    set_wins_over_clear) file=egress_merge.sv; lines=3; \
	      sed -i -e 's/assign slot_write   = write_valid;/assign slot_write   = write_valid_late;/' \
	             -e 's/assign slot_address = write_valid ? write_slot : slot;/assign slot_address = write_valid_late ? write_slot : slot;/' \
	             -e '/^  logic        lowest_write;/a\  logic        write_valid_late;  always_ff @(posedge core_clk) write_valid_late <= write_valid;' \
	             $$dir/rtl/$$file; \
	      sed -i 's/if (port_b_write) bits\[port_b_slot\] <= port_b_data;/if (port_b_write \&\& !(port_a_write \&\& port_a_data \&\& port_a_slot == port_b_slot)) bits[port_b_slot] <= port_b_data;/' \
	        $$dir/rtl/egress_slot_table.sv; \
	      if cmp -s $$dir/rtl/egress_slot_table.sv $(ROOT)/rtl/egress/egress_slot_table.sv; then echo "mutant $$mutant did not apply"; exit 1; fi ;; \
	    buffer_write_late) file=egress_buffer.sv; lines=2; \
	      sed -i -e 's/row_write_enable\[k\]  <= write_valid;/row_write_enable[k]  <= write_valid_late[2];/' \
	             -e '/^  logic \[7:0\]  row_write_enable;/a\  logic [2:0]  write_valid_late;  always_ff @(posedge core_clk) write_valid_late <= {write_valid_late[1:0], write_valid};' \
	             $$dir/rtl/$$file ;; \
	  esac; \
	  if [ $$(diff $(ROOT)/rtl/egress/$$file $$dir/rtl/$$file | grep -c '^>') -ne $$lines ]; then \
	    echo "mutant $$mutant did not apply"; exit 1; \
	  fi; \
	  $(VERILATE) -Mdir $$dir/obj $$(for f in $(RTL); do echo $$dir/rtl/$$(basename $$f); done) $(TB) > $$dir/build.log 2>&1 || exit 1; \
	  timeout 600 $$dir/obj/Vtb_egress +verilator+quiet | grep -v 'Verilog \$$finish' > $$dir/test.log; \
	  if $(call new_failures,$$dir/test.log) > /dev/null; then \
	    echo "mutant $$mutant caught: $$($(call new_failures,$$dir/test.log) | head -n 1)"; \
	  else \
	    echo "mutant $$mutant was not caught"; exit 1; \
	  fi; \
	done

lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --top-module egress $(sort $(wildcard $(ROOT)/rtl/egress/*.sv))

# OUT-OF-CONTEXT TIMING
# The unit goes through the project's synthesis script with its own top and
# is placed and routed alone on each seed of SEEDS, side by side, since
# nextpnr uses one core. The flow fails below the 100 MHz core clock.
DEVICE := --85k --package CABGA554 --speed 7
SEEDS  ?= 1 2

timing:
	mkdir -p $(OUT)/timing
	sed "s/sar_top/egress/g" $(ROOT)/flow/synth.ys > $(OUT)/timing/egress.ys
	yosys -q -l $(OUT)/timing/egress.yosys.log -p "read_slang $(RTL) --top egress; \
	  script $(OUT)/timing/egress.ys; tee -o $(OUT)/timing/egress.stat.txt stat; \
	  write_json $(OUT)/timing/egress.json"
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 $(DEVICE) --json $(OUT)/timing/egress.json --out-of-context --placer static --freq 100 \
	    --seed $$seed --report $(OUT)/timing/egress_$$seed.report.json --detailed-timing-report \
	    --log $(OUT)/timing/egress_$$seed.nextpnr.log > /dev/null 2>&1 & \
	done; wait
	@for seed in $(SEEDS); do \
	  echo "seed $$seed:"; grep -E 'Total LUT4s:|TRELLIS_COMB:|Max frequency for clock' \
	    $(OUT)/timing/egress_$$seed.nextpnr.log | tail -n 3; \
	done
	@for seed in $(SEEDS); do \
	  grep -E "Max frequency for clock 'core_clk'" $(OUT)/timing/egress_$$seed.nextpnr.log | tail -n 1 | \
	    awk -v seed=$$seed '/MHz/ { found = 1; if ($$7 + 0 < 100.0) { print "seed " seed " below 100 MHz"; bad = 1 } } \
	      END { if (!found) { print "seed " seed ": no core_clk figure"; exit 1 } exit bad }' || exit 1; \
	done

clean:
	rm -rf $(OUT)
