// Valid bit of each of the 2,048 buffer slots, one block RAM with a port for the merge and one for playout.
module egress_slot_table (
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        ready,           // every bit cleared since the last reset

  input  logic        merge_write,
  input  logic [10:0] merge_slot,
  input  logic        merge_data,
  output logic        merge_valid,     // bit read at merge_slot two cycles before

  input  logic        playout_write,
  input  logic [10:0] playout_slot,
  input  logic        playout_data,
  output logic        playout_valid    // bit read at playout_slot two cycles before
);

  // The two ports meet on one slot only when a playout read ahead meets the
  // merge's set, and playout takes either value of that read as safe.
  (* no_rw_check *) logic bits [2048];

  // CLEAR AFTER RESET
  // Both ports sweep half the table each, in 1,024 cycles.
  logic [9:0] sweep;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      ready <= 1'b0;
      sweep <= '0;
    end else if (!ready) begin
      sweep <= sweep + 10'd1;
      if (sweep == 10'd1023) ready <= 1'b1;
    end

  // PORTS
  logic        port_a_write, port_b_write;
  logic [10:0] port_a_slot, port_b_slot;
  logic        port_a_data, port_b_data;
  logic        port_a_read, port_b_read;

  assign port_a_write = !ready || merge_write;
  assign port_a_slot  = ready ? merge_slot : {1'b0, sweep};
  assign port_a_data  = ready && merge_data;
  assign port_b_write = !ready || playout_write;
  assign port_b_slot  = ready ? playout_slot : {1'b1, sweep};
  assign port_b_data  = ready && playout_data;

  always_ff @(posedge core_clk) begin
    if (port_a_write) bits[port_a_slot] <= port_a_data;
    port_a_read <= bits[port_a_slot];
    merge_valid <= port_a_read;
  end

  always_ff @(posedge core_clk) begin
    if (port_b_write) bits[port_b_slot] <= port_b_data;
    port_b_read   <= bits[port_b_slot];
    playout_valid <= port_b_read;
  end

endmodule
