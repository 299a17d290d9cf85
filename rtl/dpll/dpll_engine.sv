// PI loop filter of eight DPLL channels, bit-serial, one update at a time.
module dpll_engine #(
  parameter int STAGE_ZERO_UPDATES = 64
) (
  input  logic        arith_clk,
  input  logic        arith_reset,

  input  logic [5:0]  kp,
  input  logic [5:0]  ki,
  input  logic [2:0]  last_stage,

  input  logic        start_valid,
  output logic        start_ready,
  input  logic        start_clear,          // the host wrote the channel's increment
  input  logic [2:0]  start_channel,
  input  logic        start_tag,
  input  logic        start_recentre,       // |e| above the limit
  input  logic [15:0] start_error,
  input  logic [47:0] start_residue,
  input  logic [47:0] start_increment,
  input  logic [47:0] start_base,

  output logic        finish_request,
  input  logic        finish_grant,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [2:0]  result_channel,       // zero unless result_valid
  output logic        result_tag,           // zero unless result_valid
  output logic [47:0] result_increment,     // zero unless result_valid

  input  logic [2:0]  state_channel,
  input  logic        state_selected,
  output logic [2:0]  state_stage,          // zero unless selected, at most three cycles after state_channel
  output logic [23:0] state_integral_high
);

  localparam int COUNT_WIDTH = $clog2(STAGE_ZERO_UPDATES << 12) + 1;
  localparam int STATE_WIDTH = COUNT_WIDTH + 3 + 48;

  typedef enum logic [3:0] {
    IDLE, READ, LOAD, PRODUCT, PROPORTIONAL, INTEGRAL, SUM, CLAMP, FINISH, ANSWER
  } phase_t;

  phase_t phase;

  logic        busy;
  logic        accept;
  logic [2:0]  result_channel_held;
  logic        result_tag_held;
  logic signed [7:0] index;                 // output bit of the running pass

  // OPERANDS
  logic signed [15:0] error;
  logic        [47:0] increment;
  logic        [47:0] residue;
  logic        [47:0] base;                 // rotates
  logic        [5:0]  kp_held;
  logic        [5:0]  ki_held;
  logic        [2:0]  last_held;
  logic               recentre;

  always_ff @(posedge arith_clk)
    if (accept) begin
      result_channel_held <= start_channel;
      result_tag_held     <= start_tag;
      recentre            <= start_recentre;
      error               <= start_error;
      kp_held             <= kp;
      ki_held             <= ki;
      last_held           <= last_stage;
    end

  always_ff @(posedge arith_clk)
    if (accept) begin
      increment <= start_increment;
      residue   <= start_residue;
    end

  always_ff @(posedge arith_clk)
    if (accept)
      base <= start_base;
    else if ((phase == SUM || phase == CLAMP) && index < 8'sd48)
      base <= {base[0], base[47:1]};

  // CHANNEL STATE
  // A channel whose valid bit is clear reads as stage 0 with no integral, so
  // a reset or a host write clears it without touching the memory. Reads and
  // writes never share a cycle, so the block RAM needs no bypass.
  (* ram_style = "block", no_rw_check *)
  logic [STATE_WIDTH-1:0] state_memory [8];
  logic [7:0]             state_valid;
  logic                   state_write;
  logic [2:0]             read_address;
  logic [STATE_WIDTH-1:0] state_read;
  logic                   read_valid;
  logic                   shown_turn;

  assign state_write  = phase == FINISH && finish_grant;
  assign read_address = phase == READ ? result_channel_held : state_channel;

  always_ff @(posedge arith_clk) begin
    if (!state_write) begin
      state_read <= state_memory[read_address];
      read_valid <= state_valid[read_address];
    end
    shown_turn <= phase != READ && !state_write;
  end

  always_ff @(posedge arith_clk)
    if (shown_turn) begin
      if (!(state_selected && read_valid)) begin
        state_stage         <= '0;
        state_integral_high <= '0;
      end else begin
        state_stage         <= state_read[50:48];
        state_integral_high <= state_read[47:24];
      end
    end

  // STAGE
  // A recentring update loads stage 0 with no count. The stage and count
  // move on in the first cycle of the sum pass, after both shifts have used
  // the stage, and are written back as they stand.
  logic [2:0]             stage;
  logic [COUNT_WIDTH-1:0] count;
  logic [6:0]             shift_p;
  logic [6:0]             shift_i;
  logic                   counting;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   advance;

  assign shift_p    = {1'b0, kp_held} + {3'd0, stage, 1'b0};
  assign shift_i    = {1'b0, ki_held} + {2'd0, stage, 2'b0};

  // A stage's count never reaches its length, so equality is enough.
  assign counting   = stage < last_held;
  assign count_next = count + COUNT_WIDTH'(1);
  assign advance    = counting && count_next == COUNT_WIDTH'(STAGE_ZERO_UPDATES) << {stage, 1'b0};

  always_ff @(posedge arith_clk)
    if (phase == LOAD) begin
      if (!read_valid || recentre) begin
        stage <= '0;
        count <= '0;
      end else begin
        stage <= state_read[50:48];
        count <= state_read[STATE_WIDTH-1:51];
      end
    end else if (phase == SUM && index == 8'sd0) begin
      if (advance) begin
        stage <= stage + 3'd1;
        count <= '0;
      end else if (counting) begin
        count <= count_next;
      end
    end

  // SEQUENCE
  logic        cleared;                     // a clear of this channel arrived while busy
  logic [6:0]  position;                    // rotations of the phase error
  logic        rotate;
  logic        last_bit;

  assign busy         = phase != IDLE;
  assign start_ready  = !busy || start_clear;
  assign accept       = start_valid && !start_clear && !busy;
  assign rotate       = !(position[6] && position[1]);

  always_comb
    case (phase)
      PRODUCT:      last_bit = index == 8'sd65;
      PROPORTIONAL,
      INTEGRAL:     last_bit = index == 8'sd66;
      SUM:          last_bit = index == 8'sd50;
      default:      last_bit = index == 8'sd47;
    endcase

  assign finish_request = phase == FINISH;

  always_ff @(posedge arith_clk or posedge arith_reset)
    if (arith_reset) begin
      phase        <= IDLE;
      result_valid <= 1'b0;
      state_valid  <= '0;
      cleared      <= 1'b0;
    end else begin
      case (phase)
        IDLE:         if (accept) phase <= READ;
        READ:         phase <= LOAD;
        LOAD:         phase <= PRODUCT;
        PRODUCT:      if (last_bit) phase <= PROPORTIONAL;
        PROPORTIONAL: if (last_bit) phase <= INTEGRAL;
        INTEGRAL:     if (last_bit) phase <= SUM;
        SUM:          if (last_bit) phase <= CLAMP;
        CLAMP:        if (last_bit) phase <= FINISH;
        FINISH:
          if (finish_grant) begin
            phase                            <= ANSWER;
            result_valid                     <= 1'b1;
            state_valid[result_channel_held] <= !cleared;
          end
        default:
          if (result_ready) begin
            phase        <= IDLE;
            result_valid <= 1'b0;
          end
      endcase
      if (accept) cleared <= 1'b0;
      if (start_valid && start_clear) begin
        state_valid[start_channel] <= 1'b0;
        if (busy && start_channel == result_channel_held) cleared <= 1'b1;
      end
    end

  always_ff @(posedge arith_clk)
    case (phase)
      PRODUCT, PROPORTIONAL, INTEGRAL, SUM, CLAMP: begin
        index    <= last_bit ? (phase == PRODUCT ? -8'(shift_p) : phase == PROPORTIONAL ? -8'(shift_i) : 8'sd0)
                             : index + 8'sd1;
        position <= last_bit ? 7'd0 : rotate ? position + 7'd1 : position;
      end
      default: begin
        index    <= 8'sd0;
        position <= 7'd0;
      end
    endcase

  // OPERAND BITS
  // Multipliers by a one-hot weight pick bit k of I and of a, one multiplier
  // for each 16-bit digit. They replace shift registers whose load
  // multiplexers would cost a LUT for every bit. The pick runs three cycles
  // ahead of the product pass, from the accept on, so that the weight and
  // the multiplier outputs are registered.
  logic [6:0]  pick;
  logic [15:0] pick_weight;
  logic [1:0]  pick_digit [2];
  logic [1:0]  pick_valid;
  logic [31:0] increment_product [3];
  logic [31:0] residue_product [3];
  logic [2:0]  increment_digits;
  logic [2:0]  residue_digits;
  logic        increment_bit;
  logic        residue_bit;

  for (genvar d = 0; d < 3; d++) begin : digit
    assign increment_product[d] = increment[16*d +: 16] * pick_weight;
    assign residue_product[d]   = residue[16*d +: 16] * pick_weight;
  end

  always_ff @(posedge arith_clk) begin
    pick          <= accept || phase == READ || phase == LOAD || phase == PRODUCT ? pick + 7'd1 : 7'd0;
    pick_weight   <= 16'h8000 >> pick[3:0];
    pick_digit[0] <= pick[5:4];
    pick_valid[0] <= pick < 7'd48;

    for (int d = 0; d < 3; d++) begin
      increment_digits[d] <= increment_product[d][15];
      residue_digits[d]   <= residue_product[d][15];
    end
    pick_digit[1] <= pick_digit[0];
    pick_valid[1] <= pick_valid[0];

    increment_bit <= pick_valid[1] && increment_digits[pick_digit[1]];
    residue_bit   <= pick_valid[1] && residue_digits[pick_digit[1]];
  end

  // PHASE ERROR
  // phi = e x I - a, LSB first: a shift-and-add multiplier over the bits of
  // I, then a serial subtract.
  logic signed [16:0] product;
  logic signed [17:0] product_sum;
  logic               borrow;
  logic               phi_bit;
  logic [65:0]        phi;                  // rotates in the shift passes
  logic               phi_sign;

  assign product_sum = 18'(product) + (increment_bit ? 18'(error) : 18'sd0);
  assign phi_bit     = product_sum[0] ^ !residue_bit ^ borrow;

  always_ff @(posedge arith_clk)
    if (phase == LOAD) begin
      product <= '0;
      borrow  <= 1'b1;
    end else if (phase == PRODUCT) begin
      product  <= product_sum[17:1];
      borrow   <= product_sum[0] & !residue_bit | borrow & (product_sum[0] | !residue_bit);
      phi      <= {phi_bit, phi[65:1]};
      phi_sign <= phi_bit;
    end else if ((phase == PROPORTIONAL || phase == INTEGRAL) && rotate) begin
      phi <= {phi[0], phi[65:1]};
    end

  // SHIFTED TERMS
  // Both passes add (phi >>> n) to an operand, LSB first, and keep 48 bits
  // with an overflow flag from bits 47 to 66: p with a zero operand, the
  // integral with z. Bit k of the shifted value is phi[k + n], or the sign
  // once the phase error has made its full turn.
  logic [47:0] proportional;
  logic [47:0] integral;
  logic        integral_sign;               // of z before the update
  logic        shift_active;
  logic        shift_keep;
  logic        term_bit;
  logic        operand_bit;
  logic        shift_sum;
  logic        shift_carry;
  logic        reference;
  logic        mismatch;
  logic        p_overflow, p_sign;
  logic        z_overflow, z_sign;

  assign shift_active = !index[7];
  assign shift_keep   = shift_active && index < 8'sd48;
  assign term_bit     = rotate ? phi[0] : phi_sign;
  assign operand_bit  = phase == INTEGRAL && (index < 8'sd48 ? integral[0] : integral_sign);
  assign shift_sum    = term_bit ^ operand_bit ^ shift_carry;

  always_ff @(posedge arith_clk)
    if (phase == PROPORTIONAL || phase == INTEGRAL) begin
      if (shift_active) begin
        shift_carry <= term_bit & operand_bit | shift_carry & (term_bit | operand_bit);
        if (index == 8'sd47) reference <= shift_sum;
        if (index > 8'sd47)  mismatch  <= mismatch | (shift_sum ^ reference);
      end
      if (last_bit && phase == PROPORTIONAL) begin
        p_overflow <= mismatch | (shift_sum ^ reference);
        p_sign     <= shift_sum;
      end
      if (last_bit && phase == INTEGRAL) begin
        z_overflow <= mismatch | (shift_sum ^ reference);
        z_sign     <= shift_sum;
      end
      if (last_bit) begin
        shift_carry <= 1'b0;
        mismatch    <= 1'b0;
      end
    end else begin
      shift_carry <= 1'b0;
      mismatch    <= 1'b0;
    end

  // SATURATED BITS
  logic sum_low;                            // bits 0 to 47 of the sum and clamp passes
  logic p_bit;
  logic z_bit;

  assign sum_low = index < 8'sd48;
  assign p_bit   = !sum_low ? p_sign : p_overflow ? (index == 8'sd47) == p_sign : proportional[0];
  assign z_bit   = !sum_low ? z_sign : z_overflow ? (index == 8'sd47) == z_sign : integral[0];

  always_ff @(posedge arith_clk)
    if (phase == PROPORTIONAL && shift_keep)
      proportional <= {shift_sum, proportional[47:1]};
    else if (phase == SUM && sum_low)
      proportional <= {proportional[0], proportional[47:1]};

  // The integral pass shifts the new sum in as the old value shifts out, and
  // the sum pass rotates it back with saturation applied, ready to write.
  always_ff @(posedge arith_clk)
    if (phase == LOAD) begin
      integral      <= read_valid ? state_read[47:0] : '0;
      integral_sign <= read_valid && state_read[47];
    end else if (phase == INTEGRAL && shift_keep) begin
      integral <= {shift_sum, integral[47:1]};
    end else if (phase == SUM && sum_low) begin
      integral <= {z_bit, integral[47:1]};
    end

  // SUM AND CLAMP
  // The sum pass forms y = B + p + z and compares it with B - (B >> 13) and
  // B + (B >> 13) over 51 bits. The clamp pass then picks each bit of the
  // result.
  logic       base_bit;
  logic       margin_bit;                   // of B >> 13
  logic       carry_bp, carry_y;
  logic       bp_bit, y_bit;
  logic       carry_low, carry_high;
  logic       low_bit, high_bit;
  logic       carry_below, carry_above;
  logic       below_bit, above_bit;
  logic       below, above, capped, y_large;
  logic [47:0] result;
  logic       result_bit;

  assign base_bit    = sum_low && base[0];
  assign margin_bit  = index < 8'sd35 && base[13];
  assign bp_bit      = base_bit ^ p_bit ^ carry_bp;
  assign y_bit       = bp_bit ^ z_bit ^ carry_y;
  assign low_bit     = base_bit ^ !margin_bit ^ carry_low;
  assign high_bit    = base_bit ^ margin_bit ^ carry_high;
  assign below_bit   = y_bit ^ !low_bit ^ carry_below;
  assign above_bit   = high_bit ^ !y_bit ^ carry_above;
  assign result_bit  = below ? low_bit : above || y_large ? capped || high_bit : result[0];

  always_ff @(posedge arith_clk)
    if (phase == SUM || phase == CLAMP) begin
      carry_bp    <= base_bit & p_bit | carry_bp & (base_bit | p_bit);
      carry_y     <= bp_bit & z_bit | carry_y & (bp_bit | z_bit);
      carry_low   <= base_bit & !margin_bit | carry_low & (base_bit | !margin_bit);
      carry_high  <= base_bit & margin_bit | carry_high & (base_bit | margin_bit);
      carry_below <= y_bit & !low_bit | carry_below & (y_bit | !low_bit);
      carry_above <= high_bit & !y_bit | carry_above & (high_bit | !y_bit);
      if (last_bit) begin
        carry_bp    <= 1'b0;
        carry_y     <= 1'b0;
        carry_low   <= 1'b1;
        carry_high  <= 1'b0;
        carry_below <= 1'b1;
        carry_above <= 1'b1;
      end
    end else begin
      carry_bp    <= 1'b0;
      carry_y     <= 1'b0;
      carry_low   <= 1'b1;
      carry_high  <= 1'b0;
      carry_below <= 1'b1;
      carry_above <= 1'b1;
    end

  // y stays below 2^49, so bits 48 and 49 show whether it reaches 2^48. The
  // upper bound is capped at 2^48 - 1 when B + (B >> 13) reaches bit 48.
  always_ff @(posedge arith_clk)
    if (phase == SUM) begin
      if (index == 8'sd48) begin
        capped  <= high_bit;
        y_large <= y_bit;
      end
      if (index == 8'sd49) y_large <= y_large && !y_bit;
      if (last_bit) begin
        below <= below_bit;
        above <= above_bit;
      end
    end

  always_ff @(posedge arith_clk)
    if (phase == SUM && sum_low)
      result <= {y_bit, result[47:1]};
    else if (phase == CLAMP)
      result <= {result_bit, result[47:1]};

  // ANSWER
  // The outputs read zero except while this engine holds the answer, so the
  // engines' answers can be merged with an OR.
  always_ff @(posedge arith_clk)
    if (phase == FINISH && finish_grant) begin
      result_increment <= result;
      result_channel   <= result_channel_held;
      result_tag       <= result_tag_held;
    end else if (!result_valid || result_ready) begin
      result_increment <= '0;
      result_channel   <= '0;
      result_tag       <= 1'b0;
    end

  always_ff @(posedge arith_clk)
    if (state_write) state_memory[result_channel_held] <= {count, stage, integral};

endmodule
