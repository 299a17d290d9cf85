// PCS and line model of one link between two framers, pair by pair in both directions.
`timescale 1ns/1ps
module tb_link_channel #(
  parameter int TRAIN = 400         // link cycles from a good line to link up
) (
  input  logic        link_clk,
  input  int          delay,         // link cycles of PCS and line delay each way
  input  logic        line_good,     // both ends out of reset and the line not cut
  input  int          corrupt_forward,   // one pair in this many is corrupted, 0 for none
  input  int          corrupt_reverse,
  input  int          up_skew,       // far end comes up this many cycles after the near end

  // near end
  input  logic [15:0] near_tx_data,
  input  logic [1:0]  near_tx_k,
  output logic        near_tx_take,
  output logic        near_rx_valid,
  output logic [15:0] near_rx_data,
  output logic [1:0]  near_rx_k,
  output logic        near_rx_error,
  output logic        near_up,

  // far end
  input  logic [15:0] far_tx_data,
  input  logic [1:0]  far_tx_k,
  output logic        far_tx_take,
  output logic        far_rx_valid,
  output logic [15:0] far_rx_data,
  output logic [1:0]  far_rx_k,
  output logic        far_rx_error,
  output logic        far_up,

  output int          corrupted,

  // While high, the first body pair of each time message on that line has a bit flipped.
  input  logic        damage_time_forward,
  input  logic        damage_time_reverse,
  output int          time_damaged_forward,
  output int          time_damaged_reverse,

  // link headers as sent, one-cycle strobes
  output logic        near_header_valid,
  output logic        near_header_frame,   // cell frame, else idle set
  output logic        near_header_intact,  // frame: sequence byte top bit clear, idle set: complement
  output logic        near_header_xoff,
  output logic [6:0]  near_header_ack,
  output logic        far_header_valid,
  output logic        far_header_frame,
  output logic        far_header_intact,
  output logic        far_header_xoff,
  output logic [6:0]  far_header_ack
);

  localparam logic [7:0] COM = 8'hBC;
  localparam logic [7:0] SCF = 8'hFB;
  localparam logic [7:0] STM = 8'hF7;

  longint now = 0;
  logic   near_after_stm = 1'b0;
  logic   far_after_stm  = 1'b0;
  int     good_for = 0;
  int     phase = 0;

  typedef struct {
    longint      due;
    logic [15:0] data;
    logic [1:0]  k;
    logic        error;
  } pair_t;

  pair_t forward_line[$];
  pair_t reverse_line[$];

  initial begin
    near_tx_take  = 1'b0;
    far_tx_take   = 1'b0;
    near_rx_valid = 1'b0;
    far_rx_valid  = 1'b0;
    near_rx_error = 1'b0;
    far_rx_error  = 1'b0;
    near_rx_data  = '0;
    far_rx_data   = '0;
    near_rx_k     = '0;
    far_rx_k      = '0;
    near_up       = 1'b0;
    far_up        = 1'b0;
    corrupted     = 0;
    time_damaged_forward = 0;
    time_damaged_reverse = 0;
    near_header_valid = 1'b0;
    far_header_valid  = 1'b0;
  end

  // A damaged pair has a bit flipped or, one time in four, a code error.
  function automatic pair_t damage(input pair_t pair, input int rate, inout int count);
    pair_t result;
    result = pair;
    if (rate > 0 && pair.k == 2'b00 && ($urandom % rate) == 0) begin
      if (($urandom % 4) == 0) result.error = 1'b1;
      else                     result.data  = pair.data ^ (16'h0001 << ($urandom % 16));
      count++;
    end
    return result;
  endfunction

  always @(posedge link_clk) begin
    pair_t pair;
    now <= now + 1;

    // Training: both ends go down at once and come up TRAIN cycles after the line is good.
    if (!line_good) good_for <= 0;
    else if (good_for < TRAIN + up_skew + 1) good_for <= good_for + 1;
    near_up <= line_good && good_for >= TRAIN;
    far_up  <= line_good && good_for >= TRAIN + up_skew;
    if (!line_good) begin
      forward_line.delete();
      reverse_line.delete();
    end

    // Two pairs every five cycles, never on two cycles in a row.
    phase <= (phase + 1) % 5;
    near_tx_take <= near_up && (phase == 0 || phase == 2);
    far_tx_take  <= far_up && (phase == 1 || phase == 3);

    if (near_tx_take) near_after_stm <= near_tx_k == 2'b11 && near_tx_data == {STM, STM};
    if (far_tx_take)  far_after_stm  <= far_tx_k == 2'b11 && far_tx_data == {STM, STM};

    if (near_tx_take && line_good) begin
      pair.due   = now + delay;
      pair.data  = near_tx_data;
      pair.k     = near_tx_k;
      pair.error = 1'b0;
      if (near_after_stm && damage_time_forward) begin
        pair.data[3] = !pair.data[3];
        time_damaged_forward++;
      end
      forward_line.push_back(damage(pair, corrupt_forward, corrupted));
    end
    if (far_tx_take && line_good) begin
      pair.due   = now + delay;
      pair.data  = far_tx_data;
      pair.k     = far_tx_k;
      pair.error = 1'b0;
      if (far_after_stm && damage_time_reverse) begin
        pair.data[12] = !pair.data[12];
        time_damaged_reverse++;
      end
      reverse_line.push_back(damage(pair, corrupt_reverse, corrupted));
    end

    far_rx_valid <= 1'b0;
    if (forward_line.size() > 0 && forward_line[0].due <= now) begin
      pair = forward_line.pop_front();
      far_rx_valid <= far_up;
      far_rx_data  <= pair.data;
      far_rx_k     <= pair.k;
      far_rx_error <= pair.error;
    end
    near_rx_valid <= 1'b0;
    if (reverse_line.size() > 0 && reverse_line[0].due <= now) begin
      pair = reverse_line.pop_front();
      near_rx_valid <= near_up;
      near_rx_data  <= pair.data;
      near_rx_k     <= pair.k;
      near_rx_error <= pair.error;
    end
  end

  // HEADER PARSE
  // The pair after K27.7 K27.7 carries {xoff, ack} on lane 1, the pair after
  // K28.5 K28.5 carries it on lane 0. Pairs are read as taken from the
  // framer, ahead of any damage on the line.
  logic near_after_start = 1'b0, near_after_comma = 1'b0;
  logic far_after_start  = 1'b0, far_after_comma  = 1'b0;

  always @(posedge link_clk) begin
    near_header_valid <= 1'b0;
    if (near_tx_take) begin
      near_after_start <= near_tx_k == 2'b11 && near_tx_data == {SCF, SCF};
      near_after_comma <= near_tx_k == 2'b11 && near_tx_data == {COM, COM};
      if (near_tx_k == 2'b00 && near_after_start) begin
        near_header_valid  <= 1'b1;
        near_header_frame  <= 1'b1;
        near_header_intact <= !near_tx_data[7];
        near_header_xoff   <= near_tx_data[15];
        near_header_ack    <= near_tx_data[14:8];
      end else if (near_tx_k == 2'b00 && near_after_comma) begin
        near_header_valid  <= 1'b1;
        near_header_frame  <= 1'b0;
        near_header_intact <= near_tx_data[15:8] == ~near_tx_data[7:0];
        near_header_xoff   <= near_tx_data[7];
        near_header_ack    <= near_tx_data[6:0];
      end
    end

    far_header_valid <= 1'b0;
    if (far_tx_take) begin
      far_after_start <= far_tx_k == 2'b11 && far_tx_data == {SCF, SCF};
      far_after_comma <= far_tx_k == 2'b11 && far_tx_data == {COM, COM};
      if (far_tx_k == 2'b00 && far_after_start) begin
        far_header_valid  <= 1'b1;
        far_header_frame  <= 1'b1;
        far_header_intact <= !far_tx_data[7];
        far_header_xoff   <= far_tx_data[15];
        far_header_ack    <= far_tx_data[14:8];
      end else if (far_tx_k == 2'b00 && far_after_comma) begin
        far_header_valid  <= 1'b1;
        far_header_frame  <= 1'b0;
        far_header_intact <= far_tx_data[15:8] == ~far_tx_data[7:0];
        far_header_xoff   <= far_tx_data[7];
        far_header_ack    <= far_tx_data[6:0];
      end
    end
  end

endmodule
