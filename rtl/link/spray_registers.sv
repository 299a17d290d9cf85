// LINK_ENABLE and the spray's cell counters in the core domain.
module spray_registers (
  input  logic        core_clk,
  input  logic        core_reset,

  output logic [9:0]  link_enable,
  input  logic        cell_sprayed,      // strobes
  input  logic        cell_resprayed,

  input  logic        snapshot,
  input  logic        snapshot_clear,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status
);

  localparam logic [15:0] LINK_ENABLE   = 16'h0104;
  localparam logic [15:0] RESPRAY_CELLS = 16'h0115;
  localparam logic [15:0] CELLS_SPRAYED = 16'h0116;

  // COUNTERS
  // A snapshot with clear restarts a counter at the increment of its cycle.
  // The restart is written as a mask, so that synthesis keeps it in logic
  // and does not join it with the link counters' clear into one net across
  // the die.
  logic        restart;
  logic [31:0] respray_count, respray_held;
  logic [31:0] sprayed_count, sprayed_held;

  assign restart = snapshot && snapshot_clear;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      respray_held  <= 32'd0;
      sprayed_held  <= 32'd0;
      respray_count <= 32'd0;
      sprayed_count <= 32'd0;
    end else begin
      if (snapshot) begin
        respray_held <= respray_count;
        sprayed_held <= sprayed_count;
      end
      respray_count <= (respray_count & {32{!restart}}) + 32'(cell_resprayed);
      sprayed_count <= (sprayed_count & {32{!restart}}) + 32'(cell_sprayed);
    end

  // REGISTER DECODE
  logic hit_enable, hit_respray, hit_sprayed;

  assign hit_enable  = reg_valid && reg_address == LINK_ENABLE;
  assign hit_respray = reg_valid && reg_address == RESPRAY_CELLS;
  assign hit_sprayed = reg_valid && reg_address == CELLS_SPRAYED;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      link_enable <= 10'h3FF;
      reg_done    <= 1'b0;
    end else begin
      if (hit_enable && reg_write) link_enable <= reg_write_data[9:0];
      reg_done <= hit_enable || hit_respray || hit_sprayed;
    end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)                                                           reg_read_data <= 32'd0;
    else if (reg_write || !(hit_enable || hit_respray || hit_sprayed))        reg_read_data <= 32'd0;
    else if (hit_enable)                                                      reg_read_data <= {22'd0, link_enable};
    else if (hit_respray)                                                     reg_read_data <= respray_held;
    else                                                                      reg_read_data <= sprayed_held;

  assign reg_status = 2'd0;

  logic unused;
  assign unused = ^reg_write_data[31:10];

endmodule
