ROOT  := $(abspath ../../..)
BUILD ?= $(abspath build)
OUT   := $(abspath $(BUILD))
SHARE := $(shell yosys-config --datdir)

CODEC  := $(addprefix $(ROOT)/rtl/link/, encoder_8b10b.sv encoder_8b10b_table.sv decoder_8b10b.sv)
UNIT   := $(addprefix $(ROOT)/rtl/link/, link_pcs.sv link_pcs_training.sv link_pcs_receive.sv \
            link_pcs_transmit.sv deskew.sv lane_rx.sv lane_tx.sv gearbox_4to10.sv gearbox_10to4.sv) $(CODEC)
PCS    := $(UNIT) $(ROOT)/rtl/link/link_pcs_registers.sv
MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))

VERILATE := verilator --binary --timing -O2 -Wno-ZERODLY -j 2
DEVICE   := --85k --package CABGA554 --speed 7
SUMMARY  := ^[0-9]+ passed, [0-9]+ failed$$

.PHONY: test faults short full icarus lint timing clean

# BENCHES
$(OUT)/codec/tb_codec: tb_codec.sv $(CODEC)
	mkdir -p $(OUT)/codec
	$(VERILATE) --top-module tb_codec -Mdir $(OUT)/codec -o tb_codec tb_codec.sv $(CODEC) > $(OUT)/codec/build.log 2>&1 \
	  || (tail -40 $(OUT)/codec/build.log; exit 1)

$(OUT)/models/tb_models: tb_models.sv $(MODELS)
	mkdir -p $(OUT)/models
	$(VERILATE) --top-module tb_models -Mdir $(OUT)/models -o tb_models tb_models.sv $(MODELS) > $(OUT)/models/build.log 2>&1 \
	  || (tail -40 $(OUT)/models/build.log; exit 1)

$(OUT)/models/tb_models.vvp: tb_models.sv $(MODELS)
	mkdir -p $(OUT)/models
	iverilog -g2012 -o $@ tb_models.sv $(MODELS)

$(OUT)/link/tb_link_pcs: tb_link_pcs.sv $(PCS) $(MODELS) $(ROOT)/rtl/common/reset_sync.sv
	mkdir -p $(OUT)/link
	$(VERILATE) --top-module tb_link_pcs -Mdir $(OUT)/link -o tb_link_pcs tb_link_pcs.sv $(MODELS) \
	  $(ROOT)/rtl/common/reset_sync.sv $(PCS) > $(OUT)/link/build.log 2>&1 \
	  || (tail -40 $(OUT)/link/build.log; exit 1)

$(OUT)/short/tb_link_pcs: tb_link_pcs.sv $(PCS) $(MODELS) $(ROOT)/rtl/common/reset_sync.sv
	mkdir -p $(OUT)/short
	$(VERILATE) +define+SHORT --top-module tb_link_pcs -Mdir $(OUT)/short -o tb_link_pcs tb_link_pcs.sv $(MODELS) \
	  $(ROOT)/rtl/common/reset_sync.sv $(PCS) > $(OUT)/short/build.log 2>&1 \
	  || (tail -40 $(OUT)/short/build.log; exit 1)

$(OUT)/full/tb_link_pcs: tb_link_pcs.sv $(PCS) $(MODELS) $(ROOT)/rtl/common/reset_sync.sv
	mkdir -p $(OUT)/full
	$(VERILATE) +define+FULL --top-module tb_link_pcs -Mdir $(OUT)/full -o tb_link_pcs tb_link_pcs.sv $(MODELS) \
	  $(ROOT)/rtl/common/reset_sync.sv $(PCS) > $(OUT)/full/build.log 2>&1 \
	  || (tail -40 $(OUT)/full/build.log; exit 1)

# Every bench must end on its own summary line with nothing failed, and the
# last line printed here adds them up.
test: $(OUT)/codec/tb_codec $(OUT)/models/tb_models $(OUT)/models/tb_models.vvp $(OUT)/link/tb_link_pcs
	$(OUT)/codec/tb_codec > $(OUT)/codec.log
	$(OUT)/models/tb_models > $(OUT)/models.log
	vvp -n $(OUT)/models/tb_models.vvp > $(OUT)/models_icarus.log
	$(OUT)/link/tb_link_pcs | tee $(OUT)/link.log
	@passed=0; failed=0; \
	for log in codec models models_icarus link; do \
	  line=$$(grep -E '$(SUMMARY)' $(OUT)/$$log.log | tail -n 1); \
	  [ -n "$$line" ] || { echo "$$log: no summary line"; exit 1; }; \
	  echo "$$log: $$line"; \
	  passed=$$((passed + $${line%% passed*})); \
	  rest=$${line#*, }; failed=$$((failed + $${rest%% failed*})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Each planted fault must make its bench fail.
faults: $(OUT)/codec/tb_codec $(OUT)/models/tb_models $(OUT)/link/tb_link_pcs
	@set -e; for run in codec/tb_codec:1 models/tb_models:1 link/tb_link_pcs:1 link/tb_link_pcs:2 link/tb_link_pcs:3; do \
	  bench=$${run%%:*}; fault=$${run##*:}; log=$(OUT)/fault_$$(basename $$bench)_$$fault.log; \
	  if $(OUT)/$$bench +fault=$$fault > $$log 2>&1; then \
	    echo "planted fault $$fault in $$(basename $$bench) was not caught"; exit 1; \
	  fi; \
	  echo "planted fault $$fault in $$(basename $$bench) caught: $$(grep FAIL $$log | head -n 3 | sed 's/.*FAIL //' | paste -sd ';')"; \
	done

# The short training counts that a top-level testbench may pass, outside CI.
short: $(OUT)/short/tb_link_pcs
	$(OUT)/short/tb_link_pcs | tee $(OUT)/short.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(OUT)/short.log

# The specification's sweep of 1,024 symbols a tap, outside CI.
full: $(OUT)/full/tb_link_pcs
	$(OUT)/full/tb_link_pcs | tee $(OUT)/full.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(OUT)/full.log

# The same bench four-state in Icarus, outside CI (about six minutes).
icarus: tb_link_pcs.sv $(PCS) $(MODELS) $(ROOT)/rtl/common/reset_sync.sv
	mkdir -p $(OUT)/icarus
	iverilog -g2012 -s tb_link_pcs -o $(OUT)/icarus/tb_link_pcs.vvp tb_link_pcs.sv $(MODELS) \
	  $(ROOT)/rtl/common/reset_sync.sv $(PCS) 2> $(OUT)/icarus/build.log || (cat $(OUT)/icarus/build.log; exit 1)
	vvp -n $(OUT)/icarus/tb_link_pcs.vvp | tee $(OUT)/icarus.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(OUT)/icarus.log

lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --timing --top-module link_pcs $(MODELS) $(UNIT)
	verilator --lint-only -Wall -Wno-PROCASSINIT --timing --top-module link_pcs_registers $(ROOT)/rtl/link/link_pcs_registers.sv
	for model in $(MODELS); do \
	  verilator --lint-only -Wall -Wno-PROCASSINIT --timing --top-module $$(basename $$model .v) $$model || exit 1; \
	done

# OUT-OF-CONTEXT TIMING at a third over 125 MHz
# The I/O cells need pins, which an out-of-context run does not have, so
# their connections are turned into ports of the unit before placement.
timing:
	mkdir -p $(OUT)/timing
	yosys -q -l $(OUT)/timing/yosys.log -p "read_slang --empty-blackboxes $(SHARE)/ecp5/cells_bb.v $(UNIT) --top link_pcs; \
	  synth_ecp5 -nowidelut -top link_pcs; expose -evert t:DELAYF t:IDDRX2F t:ODDRX2F; opt_clean; \
	  tee -o $(OUT)/timing/link_pcs_stat.txt stat; write_json $(OUT)/timing/link_pcs.json"
	nextpnr-ecp5 $(DEVICE) --json $(OUT)/timing/link_pcs.json --out-of-context --placer static --freq 167 \
	  --report $(OUT)/timing/link_pcs_report.json --log $(OUT)/timing/link_pcs_nextpnr.log
	yosys -q -l $(OUT)/timing/registers_yosys.log -p "read_slang $(ROOT)/rtl/link/link_pcs_registers.sv --top link_pcs_registers; \
	  synth_ecp5 -nowidelut -top link_pcs_registers; tee -o $(OUT)/timing/registers_stat.txt stat; \
	  write_json $(OUT)/timing/registers.json"
	nextpnr-ecp5 $(DEVICE) --json $(OUT)/timing/registers.json --out-of-context --placer static --freq 167 \
	  --report $(OUT)/timing/registers_report.json --log $(OUT)/timing/registers_nextpnr.log
	@for unit in link_pcs registers; do \
	  echo "$$unit: $$(grep 'Max frequency' $(OUT)/timing/$${unit}_nextpnr.log | tail -n 1 | sed 's/.*: //')"; \
	done

clean:
	rm -rf $(OUT)
