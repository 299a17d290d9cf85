ROOT  := $(abspath ../../..)
BUILD ?= $(abspath build)
OUT   := $(BUILD)/link_queue_tb

RTL := $(ROOT)/rtl/common/sync_level.sv \
       $(ROOT)/rtl/common/cdc_fifo.sv \
       $(sort $(wildcard $(ROOT)/rtl/link/link_queue*.sv)) \
       $(sort $(wildcard $(ROOT)/rtl/link/link_framer*.sv)) \
       $(sort $(wildcard $(ROOT)/rtl/link/spray*.sv))
TB  := tb_link_channel.sv tb_link_queue.sv

.PHONY: test faults mutants lint clean

$(OUT)/Vtb_link_queue: $(RTL) $(TB) tb_link_queue_tests.svh
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_link_queue -Mdir $(OUT) -I. $(RTL) $(TB) > $(OUT)/build.log 2>&1 \
	  || (tail -40 $(OUT)/build.log; exit 1)

# Whole runs of some tests also start at each of these offsets in ns. The
# clocks and the line's take pattern repeat every 40 ns, and some faults show
# from a few of the offsets only.
PHASES      := 0 4 8 12 16 20 24 28 32 36
PHASE_TESTS := two_way_replay two_way_xoff far_core_reset_phases

# Tests that fail on the design as it stands, listed in the README's known
# issues. The test target passes when every failure is one of them and each
# of them still fails somewhere, and a fault or mutant counts as caught only
# by another failure. The list is empty at present.
KNOWN_FAILURES :=

# $(1) simulator command, $(2) log: the whole sequence, then each phase test
# from each offset, one PASS or FAIL line a run.
define run_all
	$(1) > $(2); \
	for t in $(PHASE_TESTS); do for p in $(PHASES); do \
	  $(1) +test=$$t +offset=$$p | awk -v p=$$p '/^(PASS|FAIL)/ {print $$0 " from " p " ns"}' >> $(2); \
	done; done
endef

# $(1) log: the failures other than the known ones.
empty :=
space := $(empty) $(empty)
ifeq ($(strip $(KNOWN_FAILURES)),)
new_failures = grep -E '^FAIL' $(1)
else
new_failures = grep -E '^FAIL' $(1) | grep -vE '^FAIL ($(subst $(space),|,$(strip $(KNOWN_FAILURES))))( |$$)'
endif

test: $(OUT)/Vtb_link_queue
	$(call run_all,$(OUT)/Vtb_link_queue,$(OUT)/test.log)
	grep -E '^(PASS|FAIL|[0-9]+ passed)' $(OUT)/test.log
	grep -Eq '^[1-9][0-9]* passed, [0-9]+ failed$$' $(OUT)/test.log
	if $(call new_failures,$(OUT)/test.log); then echo "failures beyond the known ones"; exit 1; fi
	for known in $(KNOWN_FAILURES); do \
	  if grep -q "^FAIL $$known\( \|$$\)" $(OUT)/test.log; then echo "known failure $$known still fails"; \
	  else echo "known failure $$known passed: take it off the list"; exit 1; fi; \
	done

# Each planted checker fault must make a test fail that passes without it.
faults: $(OUT)/Vtb_link_queue
	for fault in 1 2 3 4; do \
	  $(OUT)/Vtb_link_queue +fault=$$fault > $(OUT)/fault_$$fault.log; \
	  if $(call new_failures,$(OUT)/fault_$$fault.log) > /dev/null; then \
	    echo "planted fault $$fault caught: $$($(call new_failures,$(OUT)/fault_$$fault.log) | head -n 1)"; \
	  else \
	    echo "planted fault $$fault was not caught"; exit 1; \
	  fi; \
	done

# Each design mutant must make a test fail that passes without it: ack taken
# at accept instead of after the merge's read, a replay timer that never
# expires, an ack after a replay checked against the next frame from before
# the replay, and XOFF sent from 32 cells instead of 48.
MUTANTS := ack_at_accept no_replay ack_after_replay xoff_early

mutants:
	for mutant in $(MUTANTS); do \
	  dir=$(BUILD)/mutant_$$mutant; mkdir -p $$dir/rtl; \
	  cp $(RTL) $$dir/rtl/; \
	  case $$mutant in \
	    ack_at_accept)    sed -i 's/ack_out <= {~expected_last\[6\], expected_last\[5:0\]} + larger;/ack_out <= expected;/' $$dir/rtl/link_framer.sv ;; \
	    no_replay)        sed -i 's/assign replay = session /assign replay = 1'"'"'b0 /' $$dir/rtl/link_framer.sv ;; \
	    ack_after_replay) sed -i 's/(replayed ? ack_new : ack_passes_next)/ack_passes_next/' $$dir/rtl/link_framer.sv ;; \
	    xoff_early)       sed -i 's/assign xoff_above = free_cells <= 7.d16;/assign xoff_above = free_cells <= 7'"'"'d32;/' $$dir/rtl/link_framer.sv ;; \
	  esac; \
	  if cmp -s $$dir/rtl/link_framer.sv $(ROOT)/rtl/link/link_framer.sv; then echo "mutant $$mutant did not apply"; exit 1; fi; \
	  verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_queue \
	    -Mdir $$dir/obj -I. $$(for f in $(RTL); do echo $$dir/rtl/$$(basename $$f); done) $(TB) > $$dir/build.log 2>&1 || exit 1; \
	  $(call run_all,timeout 900 $$dir/obj/Vtb_link_queue,$$dir/test.log); \
	  if $(call new_failures,$$dir/test.log) > /dev/null; then \
	    echo "mutant $$mutant caught: $$($(call new_failures,$$dir/test.log) | head -n 1)"; \
	  else \
	    echo "mutant $$mutant was not caught"; exit 1; \
	  fi; \
	done

# PROCASSINIT is waived for the configuration-time initial values of rtl/common.
lint:
	for top in link_queue link_framer spray; do \
	  verilator --lint-only -Wall -Wno-PROCASSINIT --top-module $$top $(RTL) || exit 1; \
	done

clean:
	rm -rf $(OUT)
