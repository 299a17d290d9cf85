// Receive pair handling: training set parser, link monitor and the pair output to the framer.
module link_pcs_receive (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic [2:0]  frame_phase,
  input  logic        link_up,
  input  logic        monitor_enable,

  // deskewed pairs
  input  logic        pair_valid,
  input  logic [15:0] pair_data,       // lane 0 in bits 7:0
  input  logic [1:0]  pair_k,
  input  logic [1:0]  lane_error,

  // to the framer
  output logic        rx_pair_valid,
  output logic [15:0] rx_pair_data,
  output logic [1:0]  rx_pair_k,
  output logic        rx_pair_error,
  output logic        rx_stamp,        // K23.7 pair on the framer outputs
  output logic [2:0]  rx_stamp_phase,  // frame phase of the rx_stamp cycle

  // to the training
  output logic        set_received,    // a whole training set without error
  output logic [2:0]  set_state,       // its state was searching, aligned, ready (one hot)
  output logic        unready_seen,    // a training set with a state other than ready
  output logic        error_limit,     // a lane had 8 errors in a block of 256 pairs
  output logic        start_timeout,   // 128 pairs without a frame or set start
  output logic [1:0]  code_error       // lane l, while the link is up
);

  localparam logic [7:0] COM = 8'hBC;  // K28.5
  localparam logic [7:0] ALN = 8'h7C;  // K28.3
  localparam logic [7:0] SCF = 8'hFB;  // K27.7
  localparam logic [7:0] STM = 8'hF7;  // K23.7

  // PAIR CLASSES, registered with the pair
  logic       valid, clean, control, complement;
  logic       is_com, is_aln, is_stm, is_start, is_complement;
  logic [15:0] data;
  logic [1:0]  k, error;
  logic [7:0]  lane0;

  assign lane0 = data[7:0];

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      valid         <= 1'b0;
      is_com        <= 1'b0;
      is_aln        <= 1'b0;
      is_stm        <= 1'b0;
      is_start      <= 1'b0;
      is_complement <= 1'b0;
    end else begin
      valid         <= pair_valid;
      is_com        <= control && pair_data[7:0] == COM;
      is_aln        <= control && pair_data[7:0] == ALN;
      is_stm        <= control && pair_data[7:0] == STM;
      is_start      <= control && (pair_data[7:0] == COM || pair_data[7:0] == SCF || pair_data[7:0] == STM);
      is_complement <= clean && pair_k == 2'b00 && complement;
    end

  assign clean      = lane_error == 2'b00;
  assign control    = clean && pair_k == 2'b11 && pair_data[7:0] == pair_data[15:8];
  assign complement = pair_data[7:0] == ~pair_data[15:8];

  always_ff @(posedge link_clk) begin
    data  <= pair_data;
    k     <= pair_k;
    error <= lane_error;
  end

  // TRAINING SET PARSER
  localparam logic [7:0] READY = 8'h02;

  logic [1:0] expected;                // pair of the set expected next
  logic [2:0] state_flags;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      expected     <= 2'd0;
      state_flags  <= 3'b000;
      set_received <= 1'b0;
      set_state    <= 3'b000;
      unready_seen <= 1'b0;
    end else begin
      set_received <= 1'b0;
      unready_seen <= 1'b0;
      if (valid) begin
        expected <= 2'd0;
        if (is_com)
          expected <= 2'd1;
        else if (expected == 2'd1 && is_aln)
          expected <= 2'd2;
        else if (expected == 2'd2 && is_complement) begin
          expected     <= 2'd3;
          state_flags  <= {lane0 == 8'h02, lane0 == 8'h01, lane0 == 8'h00};
          unready_seen <= lane0 != READY;
        end else if (expected == 2'd3 && is_complement) begin
          set_received <= 1'b1;
          set_state    <= state_flags;
        end
      end
    end

  // LINK MONITOR
  // An error count stops mattering at eight, because the link then goes
  // down and the monitor is cleared before another eight can arrive, so it
  // is kept in three bits.
  logic [7:0] block_count;
  logic [2:0] lane_errors [2];
  logic [6:0] quiet_count;
  logic       block_end;
  logic [1:0] eighth_error;

  assign block_end = block_count == 8'd255;

  always_comb
    for (int l = 0; l < 2; l++) eighth_error[l] = error[l] && lane_errors[l] == 3'd7;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      block_count    <= 8'd0;
      lane_errors[0] <= 3'd0;
      lane_errors[1] <= 3'd0;
      quiet_count    <= 7'd0;
      error_limit    <= 1'b0;
      start_timeout  <= 1'b0;
    end else begin
      error_limit   <= monitor_enable && valid && !block_end && eighth_error != 2'b00;
      start_timeout <= monitor_enable && valid && !is_start && quiet_count == 7'd127;
      if (!monitor_enable) begin
        block_count    <= 8'd0;
        lane_errors[0] <= 3'd0;
        lane_errors[1] <= 3'd0;
        quiet_count    <= 7'd0;
      end else if (valid) begin
        block_count <= block_count + 8'd1;
        quiet_count <= is_start ? 7'd0 : quiet_count + 7'd1;
        for (int l = 0; l < 2; l++)
          lane_errors[l] <= block_end ? 3'd0 : lane_errors[l] + 3'(error[l]);
      end
    end

  // FRAMER OUTPUT
  // Pairs are held for one pair time so that a K28.5 pair can be recognised
  // as the start of a training set, which is then never passed on.
  logic        held_valid;
  logic [15:0] held_data;
  logic [1:0]  held_k;
  logic        held_error;
  logic        held_com, held_stm;
  logic [1:0]  drop_count;
  logic        drop;

  assign drop = (held_com && is_aln) || drop_count != 2'd0;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      held_valid     <= 1'b0;
      held_com       <= 1'b0;
      held_stm       <= 1'b0;
      drop_count     <= 2'd0;
      rx_pair_valid  <= 1'b0;
      rx_stamp       <= 1'b0;
      code_error     <= 2'b00;
    end else begin
      rx_pair_valid <= 1'b0;
      rx_stamp      <= 1'b0;
      code_error    <= valid && link_up ? error : 2'b00;
      if (valid) begin
        held_valid <= link_up;
        held_com   <= is_com;
        held_stm   <= is_stm;
        if (held_com && is_aln)      drop_count <= 2'd3;
        else if (drop_count != 2'd0) drop_count <= drop_count - 2'd1;
        rx_pair_valid  <= held_valid && link_up && !drop;
        rx_stamp       <= held_valid && link_up && !drop && held_stm;
      end
    end

  assign rx_stamp_phase = frame_phase;

  always_ff @(posedge link_clk) begin
    if (valid) begin
      held_data  <= data;
      held_k     <= k;
      held_error <= error != 2'b00;
    end
    if (valid) begin
      rx_pair_data  <= held_data;
      rx_pair_k     <= held_k;
      rx_pair_error <= held_error;
    end
  end

endmodule
