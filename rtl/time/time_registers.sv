// Core-domain registers of the time unit, 0x0A00 to 0x0AFF, and TICK at 0x0105.
module time_registers (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,

  input  logic        snapshot,
  input  logic        snapshot_clear,

  input  logic [79:0] card_time,
  input  logic [31:0] tick,

  // servo
  output logic        servo_enabled,
  output logic        servo_forced,
  output logic [3:0]  servo_forced_link,
  input  logic [1:0]  servo_state,
  input  logic [3:0]  servo_link,
  output logic [3:0]  offset_address,
  input  logic [31:0] offset_data,
  input  logic        offset_busy,

  // event log
  input  logic [9:0]  event_count,
  input  logic [63:0] event_ns,
  input  logic [31:0] event_code,
  output logic        event_remove
);

  localparam logic [15:0] TICK               = 16'h0105;
  localparam logic [7:0]  CARD_TIME_HIGH     = 8'h00;
  localparam logic [7:0]  CARD_TIME_LOW      = 8'h01;
  localparam logic [7:0]  CARD_TIME_FRACTION = 8'h02;
  localparam logic [7:0]  SERVO_CONTROL      = 8'h03;
  localparam logic [7:0]  SERVO_STATE        = 8'h04;
  localparam logic [7:0]  LINK_OFFSET        = 8'h10;
  localparam logic [7:0]  EVENT_COUNT        = 8'h20;
  localparam logic [7:0]  EVENT_TIME_HIGH    = 8'h21;
  localparam logic [7:0]  EVENT_TIME_LOW     = 8'h22;
  localparam logic [7:0]  EVENT_CODE         = 8'h23;

  // SNAPSHOT
  logic [79:0] card_held;
  logic [31:0] tick_held;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      card_held <= 80'd0;
      tick_held <= 32'd0;
    end else if (snapshot) begin
      card_held <= card_time;
      tick_held <= tick;
    end

  // DECODE
  // The address is decoded into a registered one-hot select on the first
  // cycle and the answer is formed from it on the second, so the read is a
  // plain AND-OR of registered selects.
  localparam int SOURCES = 11;

  logic        block, hit, missing;
  logic [7:0]  offset;
  logic [SOURCES-1:0] select;

  assign block  = reg_address[15:8] == 8'h0A;
  assign offset = reg_address[7:0];

  always_comb begin
    hit     = reg_valid && block;
    missing = 1'b0;
    select  = '0;
    if (reg_valid && reg_address == TICK) begin
      hit       = 1'b1;
      select[0] = 1'b1;
    end else
      case (offset)
        CARD_TIME_HIGH:     select[1] = 1'b1;
        CARD_TIME_LOW:      select[2] = 1'b1;
        CARD_TIME_FRACTION: select[3] = 1'b1;
        SERVO_CONTROL:      select[4] = 1'b1;
        SERVO_STATE:        select[5] = 1'b1;
        EVENT_COUNT:        select[6] = 1'b1;
        EVENT_TIME_HIGH:    select[7] = 1'b1;
        EVENT_TIME_LOW:     select[8] = 1'b1;
        EVENT_CODE:         select[9] = 1'b1;
        default:
          if (offset[7:4] == LINK_OFFSET[7:4] && offset[3:0] < 4'd10) select[10] = 1'b1;
          else missing = 1'b1;
      endcase
  end

  // ACCESS
  // A read of LINK_OFFSET waits while the servo writes the table after an
  // update, which takes ten cycles at most, so that it never returns a mix
  // of old and new offsets.
  logic               hit_held, missing_held, control_write, waiting;
  logic [SOURCES-1:0] select_held;
  logic [5:0]         control_held;      // forced link, forced, enabled
  logic [31:0]        read_value;

  always_comb begin
    read_value = ({20'd0, servo_forced_link, 3'd0, servo_forced, 3'd0, servo_enabled} & {32{select_held[4]}}) |
                 ({20'd0, servo_link, 6'd0, servo_state} & {32{select_held[5]}}) |
                 ({22'd0, event_count} & {32{select_held[6]}}) |
                 ({16'd0, card_held[15:0]} & {32{select_held[3]}});
    read_value = read_value | (tick_held & {32{select_held[0]}}) | (card_held[79:48] & {32{select_held[1]}}) |
                 (card_held[47:16] & {32{select_held[2]}}) | (event_ns[63:32] & {32{select_held[7]}}) |
                 (event_ns[31:0] & {32{select_held[8]}}) | (event_code & {32{select_held[9]}}) |
                 (offset_data & {32{select_held[10]}});
  end

  assign waiting = select_held[10] && offset_busy;

  always_ff @(posedge core_clk) begin
    control_held <= {reg_write_data[11:8], reg_write_data[4], reg_write_data[0]};
    if (!waiting) offset_address <= offset[3:0];
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      hit_held          <= 1'b0;
      missing_held      <= 1'b0;
      select_held       <= '0;
      control_write     <= 1'b0;
      reg_done          <= 1'b0;
      reg_read_data     <= 32'd0;
      reg_status        <= 2'd0;
      servo_enabled     <= 1'b1;
      servo_forced      <= 1'b0;
      servo_forced_link <= 4'd0;
      event_remove      <= 1'b0;
    end else begin
      hit_held      <= hit || waiting;
      missing_held  <= hit && missing;
      if (!waiting) select_held <= (hit && !reg_write) ? select : '0;
      control_write <= hit && reg_write && block && offset == SERVO_CONTROL;
      event_remove  <= hit && !reg_write && block && offset == EVENT_CODE;

      reg_done      <= hit_held && !waiting;
      reg_read_data <= read_value;
      reg_status    <= missing_held ? 2'd2 : 2'd0;
      if (control_write) begin
        servo_enabled     <= control_held[0];
        servo_forced      <= control_held[1];
        servo_forced_link <= control_held[5:2];
      end
    end

  logic unused;
  assign unused = ^{snapshot_clear, reg_write_data[31:12], reg_write_data[7:5], reg_write_data[3:1]};

endmodule
