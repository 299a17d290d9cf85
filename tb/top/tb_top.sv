// Top-level testbench of the SAR line card, driving and watching the pins of sar_top.
`timescale 1ps / 1ps

module tb_top #(
  parameter int PCS_EYE_SYMBOLS    = 1024,  // sar_top defaults, shortened by the CI build
  parameter int PCS_ALIGN_SYMBOLS  = 256,
  parameter int PCS_SETTLE_SYMBOLS = 256,
  parameter int PCS_SET_COUNT      = 16
);

  import "DPI-C" function longint tb_control(input longint now, input bit miso, input bit alarm,
                                             output bit reset, output bit reference_left,
                                             output bit reference_right, output bit sck, output bit cs,
                                             output bit mosi, output bit finish);
  import "DPI-C" function longint tb_ingress(input longint now, output bit clock, output bit valid,
                                             output bit [4:0] channel, output bit [31:0] data);
  import "DPI-C" function longint tb_host_clock(input longint now, output bit clock);
  import "DPI-C" function void tb_egress(input longint now, input bit rising, input bit valid,
                                         input bit [4:0] channel, input bit [31:0] data);
  import "DPI-C" function void tb_link_tx(input longint now, input bit [19:0] bits);
  import "DPI-C" function longint tb_link_rx(input longint now, output bit [19:0] bits);
  import "DPI-C" function longint tb_reference_skew();
  import "DPI-C" function void tb_training(input int eye_symbols, input int align_symbols,
                                           input int settle_symbols, input int set_count);
  import "DPI-C" function void tb_dpll_cycle(input int tick, input int tick_before, input bit start,
                                             input int start_channel, input int start_due, input int start_sequence,
                                             input int stop, input bit header, input int header_channel,
                                             input bit header_missing, input longint header_word, input bit sample,
                                             input int sample_channel, input shortint sample_error,
                                             input int sample_tick, input longint sample_residue, input bit base,
                                             input int base_channel, input longint base_value, input bit load,
                                             input int load_channel, input longint load_value);
  import "DPI-C" function void tb_dpll_request(input bit [166:0] data);
  import "DPI-C" function void tb_card_time(input longint now, input longint nanoseconds, input int fraction);

  // The harness returns every delay below and never returns zero.
  /* verilator lint_off ZERODLY */

  // PADS
  logic        ref_clk_left = 1'b0;
  logic        ref_clk_right = 1'b0;
  logic        host_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        ingress_clk = 1'b0;
  logic        ingress_valid = 1'b0;
  logic [4:0]  ingress_channel = '0;
  logic [31:0] ingress_data = '0;
  wire         egress_clk;
  wire         egress_valid;
  wire  [4:0]  egress_channel;
  wire  [31:0] egress_data;
  wire  [19:0] link_tx_p;
  logic [19:0] link_rx_p = '0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         alarm_n;

  // A stand-in top has no training to shorten.
`ifdef TB_STAND_IN
  sar_top dut (
`else
  sar_top #(
    .PCS_EYE_SYMBOLS    (PCS_EYE_SYMBOLS),
    .PCS_ALIGN_SYMBOLS  (PCS_ALIGN_SYMBOLS),
    .PCS_SETTLE_SYMBOLS (PCS_SETTLE_SYMBOLS),
    .PCS_SET_COUNT      (PCS_SET_COUNT)
  ) dut (
`endif
    .ref_clk_left    (ref_clk_left),
    .ref_clk_right   (ref_clk_right),
    .host_clk        (host_clk),
    .reset_n         (reset_n),
    .ingress_clk     (ingress_clk),
    .ingress_valid   (ingress_valid),
    .ingress_channel (ingress_channel),
    .ingress_data    (ingress_data),
    .egress_clk      (egress_clk),
    .egress_valid    (egress_valid),
    .egress_channel  (egress_channel),
    .egress_data     (egress_data),
    .link_tx_p       (link_tx_p),
    .link_rx_p       (link_rx_p),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .alarm_n         (alarm_n)
  );

  // The fabric trains with the card's own set count.
  initial tb_training(PCS_EYE_SYMBOLS, PCS_ALIGN_SYMBOLS, PCS_SETTLE_SYMBOLS, PCS_SET_COUNT);

  // TAPS INSIDE THE TOP
  // The DPLL check needs every sample as it completes and the request that each engine takes, and the
  // servo check needs card time between snapshots, none of which a register shows. The recorder model
  // steps on every core cycle, so the DPLL tap is called on each one.
`ifndef TB_STAND_IN
  logic [31:0] tap_tick_before = '0;
  logic [31:0] tap_record_tick = '0;  // record tick of the sample that sample_valid shows
  logic [47:0] tap_residue = '0;      // and its residue
  logic [9:0]  tap_count = '0;

  always @(posedge dut.core_clk) begin
    if (!dut.core_reset)
      tb_dpll_cycle(dut.tick, tap_tick_before, dut.egress_unit.start_valid, int'(dut.egress_unit.start_channel),
                    int'(dut.egress_unit.start_due), int'(dut.egress_unit.set_sequence),
                    int'(dut.egress_unit.stop),
                    dut.egress_unit.output_stage.data_valid && dut.egress_unit.output_stage.out_first,
                    int'(dut.egress_unit.output_stage.out_channel), dut.egress_unit.output_stage.out_missing,
                    longint'(dut.egress_unit.output_stage.header_data), dut.egress_unit.sample_valid,
                    int'(dut.egress_unit.sample_channel), shortint'(dut.egress_unit.sample_error),
                    int'(tap_record_tick), longint'(tap_residue), dut.base_valid, int'(dut.base_channel),
                    longint'(dut.base_value), dut.dpll_increment_valid, int'(dut.dpll_increment_channel),
                    longint'(dut.dpll_increment_value));
    tap_tick_before <= dut.tick;
    tap_record_tick <= dut.egress_unit.output_stage.sample_tick_held;
    tap_residue <= dut.egress_unit.output_stage.sample_residue_held;
    tap_count <= tap_count + 10'd1;
    if (tap_count == '0)
      tb_card_time($time, longint'(dut.time_keeper.card_time[79:16]), int'(dut.time_keeper.card_time[15:0]));
  end

  always @(posedge dut.arith_clk)
    if (!dut.arith_reset && dut.request_valid && dut.request_ready)
      tb_dpll_request(dut.request_data);
`endif

  // REFERENCE CLOCKS
  // One 25 MHz source feeds both sides, and the right copy arrives later by the board skew.
  logic reference_left_on = 1'b1;
  logic reference_right_on = 1'b1;

  initial forever begin
    #20000;
    ref_clk_left = reference_left_on ? ~ref_clk_left : 1'b0;
  end

  initial begin
    longint skew;
    skew = tb_reference_skew();
    #(skew);
    forever begin
      #20000;
      ref_clk_right = reference_right_on ? ~ref_clk_right : 1'b0;
    end
  end

  // HOST CLOCK
  initial begin
    longint delay;
    bit     level;
    forever begin
      delay = tb_host_clock($time, level);
      host_clk = level;
      #(delay);
    end
  end

  // FRAMER INGRESS BUS
  initial begin
    longint    delay;
    bit        clock, valid;
    bit [4:0]  channel;
    bit [31:0] data;
    forever begin
      delay = tb_ingress($time, clock, valid, channel, data);
      ingress_clk = clock;
      ingress_valid = valid;
      ingress_channel = channel;
      ingress_data = data;
      #(delay);
    end
  end

  // FRAMER EGRESS BUS
  always @(posedge egress_clk)
    tb_egress($time, 1'b1, egress_valid, egress_channel, egress_data);

  always @(negedge egress_clk)
    tb_egress($time, 1'b0, 1'b0, 5'd0, egress_data);

  // FABRIC LANES
  always @(link_tx_p)
    tb_link_tx($time, link_tx_p);

  initial begin
    longint    delay;
    bit [19:0] bits;
    forever begin
      delay = tb_link_rx($time, bits);
      link_rx_p = bits;
      #(delay);
    end
  end

  // HOST PORT, RESET AND CASE CONTROL
  initial begin
    longint delay;
    bit     reset, left, right, sck, cs, mosi, finish;
    forever begin
      delay = tb_control($time, spi_miso, alarm_n, reset, left, right, sck, cs, mosi, finish);
      reset_n = reset;
      reference_left_on = left;
      reference_right_on = right;
      spi_sck = sck;
      spi_cs_n = cs;
      spi_mosi = mosi;
      if (finish) $finish;
      #(delay);
    end
  end

endmodule
