// Link-domain registers of one link's PCS: control, status, alignment and the PCS counters.
module link_pcs_registers (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic [3:0]  link_number,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,

  input  logic        snapshot,
  input  logic        snapshot_clear,

  // PCS
  input  logic [2:0]  training_step,
  input  logic        link_up,
  input  logic [13:0] lane_tap,
  input  logic [7:0]  lane_bit_slip,
  input  logic [5:0]  lane_gearbox_phase,
  input  logic [2:0]  deskew_delay,
  input  logic        deskew_lane,
  input  logic [1:0]  code_error,
  input  logic        retrain_event,

  // framer
  input  logic        xoff_received,
  input  logic        xoff_sent,

  output logic        training_enable,
  output logic        retrain,         // one-cycle strobe
  output logic [15:0] asymmetry        // picoseconds, signed
);

  // Offsets 0 to 7, 11 and 15 answer here; the framer's register block
  // answers 8 to 10 and 12 to 14 on the same request.
  localparam logic [4:0] LINK_CONTROL = 5'd0;
  localparam logic [4:0] LINK_STATUS  = 5'd1;
  localparam logic [4:0] LANE_ALIGN_0 = 5'd2;
  localparam logic [4:0] LANE_ALIGN_1 = 5'd3;
  localparam logic [4:0] DESKEW       = 5'd4;
  localparam logic [4:0] ASYMMETRY    = 5'd5;
  localparam logic [4:0] CODE_ERRORS  = 5'd11;
  localparam logic [4:0] RETRAINS     = 5'd15;

  // COUNTERS
  // The counts clear to zero on link_reset and on a snapshot with clear, so
  // that the adders need no load path. An event in the cycle of a clear
  // waits a cycle and is then added, so a snapshot in the very next cycle
  // would show it only in the snapshot after. Snapshots come from separate
  // host accesses and are never that close.
  logic [31:0] code_errors, retrains, code_errors_held, retrains_held;
  logic [1:0]  code_errors_waiting;
  logic        retrains_waiting, clear;

  assign clear = link_reset || (snapshot && snapshot_clear);

  always_ff @(posedge link_clk) begin
    if (clear) begin
      code_errors <= 32'd0;
      retrains    <= 32'd0;
    end else begin
      code_errors <= code_errors + 32'(code_error[0]) + 32'(code_error[1]) + 32'(code_errors_waiting);
      retrains    <= retrains + 32'(retrain_event) + 32'(retrains_waiting);
    end
    code_errors_waiting <= clear ? 2'(code_error[0]) + 2'(code_error[1]) : 2'd0;
    retrains_waiting    <= clear && retrain_event;
  end

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      code_errors_held <= 32'd0;
      retrains_held    <= 32'd0;
    end else if (snapshot) begin
      code_errors_held <= code_errors;
      retrains_held    <= retrains;
    end

  // DECODE
  // Each register's select already carries the access checks, so that the
  // read data is an OR of selected fields.
  logic        own, read, missing;
  logic [4:0]  offset;
  logic [15:0] select;
  logic [31:0] read_value;

  assign offset  = reg_address[4:0];
  assign own     = reg_valid && reg_address[15:5] == 11'(6'd32 + 6'(link_number));
  assign read    = own && !reg_write;
  assign missing = offset == 5'd6 || offset == 5'd7;

  always_comb
    for (int i = 0; i < 16; i++) select[i] = read && offset == 5'(i);

  assign read_value = ({32{select[4'(LINK_CONTROL)]}} & {31'd0, training_enable}) |
                      ({32{select[4'(LINK_STATUS)]}}  & {25'd0, xoff_sent, xoff_received, link_up, 1'b0, training_step}) |
                      ({32{select[4'(LANE_ALIGN_0)]}} & {17'd0, lane_gearbox_phase[2:0], lane_bit_slip[3:0], 1'b0, lane_tap[6:0]}) |
                      ({32{select[4'(LANE_ALIGN_1)]}} & {17'd0, lane_gearbox_phase[5:3], lane_bit_slip[7:4], 1'b0, lane_tap[13:7]}) |
                      ({32{select[4'(DESKEW)]}}       & {28'd0, deskew_lane, deskew_delay}) |
                      ({32{select[4'(ASYMMETRY)]}}    & {{16{asymmetry[15]}}, asymmetry}) |
                      ({32{select[4'(CODE_ERRORS)]}}  & code_errors_held) |
                      ({32{select[4'(RETRAINS)]}}     & retrains_held);

  // ACCESS
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      reg_done        <= 1'b0;
      reg_read_data   <= 32'd0;
      reg_status      <= 2'd0;
      training_enable <= 1'b1;
      retrain         <= 1'b0;
      asymmetry       <= 16'd0;
    end else begin
      reg_done      <= own && (offset <= 5'd7 || offset == CODE_ERRORS || offset == RETRAINS);
      reg_read_data <= read_value;
      reg_status    <= (own && missing) ? 2'd2 : 2'd0;
      retrain       <= 1'b0;
      if (own && reg_write) begin
        if (offset == LINK_CONTROL) begin
          training_enable <= reg_write_data[0];
          retrain         <= reg_write_data[1];
        end
        if (offset == ASYMMETRY) asymmetry <= reg_write_data[15:0];
      end
    end

  logic unused;
  assign unused = ^reg_write_data[31:16];

endmodule
