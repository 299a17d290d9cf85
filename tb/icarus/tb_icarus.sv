// Four-state run of sar_top that flags any unknown control output once reset is over.
`timescale 1ps / 1ps

module tb_icarus;

  reg         ref_clk = 1'b0;
  reg         host_clk = 1'b0;
  reg         ingress_clk = 1'b0;
  reg         reset_n = 1'b0;
  reg         ingress_valid = 1'b0;
  reg  [4:0]  ingress_channel = 5'd0;
  reg  [31:0] ingress_data = 32'd0;
  reg         spi_sck = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        egress_clk;
  wire        egress_valid;
  wire [4:0]  egress_channel;
  wire [31:0] egress_data;
  wire [19:0] link_tx_p;
  wire [19:0] link_rx_p;
  wire        spi_miso;
  wire        alarm_n;

  // Each lane comes back to its own receiver, so that training and the receive path run.
  assign #1300 link_rx_p = link_tx_p;

  sar_top dut (
    .ref_clk_left    (ref_clk),
    .ref_clk_right   (ref_clk),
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

  // CLOCKS
  always #20000 ref_clk = ~ref_clk;
  always #10000 host_clk = ~host_clk;
  always #5000 ingress_clk = ~ingress_clk;

  // CHECK
  integer settle_ns;
  integer run_ns;
  integer unknown = 0;
  integer samples = 0;
  integer frames = 0;
  reg     checking = 1'b0;
  reg [71:0] response;

  // Samples fall half a nanosecond after the testbench's own pin changes. MISO may float while
  // spi_cs_n is high, so a high impedance counts only where the master samples it.
  initial #500 forever #1000 begin
    if (checking) begin
      samples = samples + 1;
      if ((^{egress_valid, egress_channel, alarm_n, link_tx_p}) === 1'bx || spi_miso === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("tb_icarus: unknown at %0t ps: egress_valid %b egress_channel %b alarm_n %b spi_miso %b link_tx_p %b",
                   $time, egress_valid, egress_channel, alarm_n, spi_miso, link_tx_p);
      end
    end
  end

  // SPI read of ID, mode 0 at 10 MHz, nine bytes with the turnaround byte after the address
  task read_id;
    integer bit_index;
    reg [71:0] frame;
    begin
      frame = {8'h01, 16'h0000, 8'h00, 32'h0, 8'h0};
      spi_cs_n = 1'b0;
      spi_mosi = frame[71];
      #50000;
      for (bit_index = 71; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_sck = 1'b1;
        response = {response[70:0], spi_miso};
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
          unknown = unknown + 1;
          $display("tb_icarus: MISO is %b where the master samples it at %0t ps", spi_miso, $time);
        end
        #50000;
        spi_sck = 1'b0;
        spi_mosi = bit_index > 0 ? frame[bit_index - 1] : 1'b0;
        #50000;
      end
      spi_cs_n = 1'b1;
      frames = frames + 1;
      #200000;
    end
  endtask

  initial begin
    if (!$value$plusargs("settle_ns=%d", settle_ns)) settle_ns = 30000;
    if (!$value$plusargs("run_ns=%d", run_ns)) run_ns = 60000;
    #1000000;
    reset_n = 1'b1;
    #(settle_ns * 1000);
    checking = 1'b1;
    repeat (3) read_id;
    #(run_ns * 1000);
    if (samples == 0) begin
      $display("FAIL icarus_unknown_outputs: no sample was taken");
    end else if (response[39:8] !== 32'h5A520001 || response[0] !== 1'b1) begin
      $display("FAIL icarus_unknown_outputs: ID read as %h with status %h", response[39:8], response[7:0]);
    end else if (unknown != 0) begin
      $display("FAIL icarus_unknown_outputs: %0d of %0d samples after reset had an unknown control output", unknown, samples);
    end else begin
      $display("PASS icarus_unknown_outputs: %0d samples from %0d ns after reset, %0d SPI frames", samples, settle_ns, frames);
    end
    $finish;
  end

endmodule
