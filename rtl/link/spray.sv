// Round-robin spray of new and re-sprayed cells over the links.

// The counters take core_reset as a synchronous clear as well.
/* verilator lint_off SYNCASYNCNET */
module spray (
  input  logic          core_clk,
  input  logic          core_reset,

  // new cells from segmentation
  input  logic          seg_valid,
  input  logic          seg_first,
  input  logic [63:0]   seg_data,
  output logic          seg_ready,

  // cells to the link queues
  output logic [9:0]    cell_valid,
  output logic          cell_first,
  output logic [63:0]   cell_data,
  input  logic [9:0]    cell_ready,

  // re-sprayed cells from the link queues
  input  logic [9:0]    respray_pending,
  output logic [9:0]    respray_ready,
  input  logic [9:0]    respray_valid,
  input  logic [9:0]    respray_first,
  input  logic [10*64-1:0] respray_data,
  input  logic [9:0]    queue_up,
  output logic [9:0]    respray_blocked,

  input  logic          snapshot,
  input  logic          snapshot_clear,

  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [15:0]   reg_address,
  input  logic [31:0]   reg_write_data,
  output logic          reg_done,
  output logic [31:0]   reg_read_data,
  output logic [1:0]    reg_status
);

  localparam int LINKS = 10;
  localparam logic [3:0] NEW_CELL = 4'd15;  // source code of the segmentation stream

  logic [9:0] link_enable;

  // ROUND ROBIN
  function automatic logic [3:0] lowest(input logic [9:0] request);
    logic [3:0] pick;
    pick = 4'd0;
    for (int l = LINKS - 1; l >= 0; l--)
      if (request[l]) pick = 4'(l);
    return pick;
  endfunction

  // first requester after the last one served, in link order
  function automatic logic [3:0] next_after(input logic [9:0] request, input logic [3:0] last);
    logic [9:0] after;
    after = 10'h3FF;
    for (int l = 0; l < LINKS; l++)
      if (4'(l) <= last) after[l] = 1'b0;
    return (|(request & after)) ? lowest(request & after) : lowest(request);
  endfunction

  logic [9:0] eligible;
  logic [3:0] last_target;
  logic [3:0] last_source;
  logic [3:0] target_choice;
  logic [3:0] source_choice;

  assign eligible      = cell_ready & link_enable;
  assign target_choice = next_after(eligible, last_target);
  assign source_choice = next_after(respray_pending, last_source);

  // A queue whose re-spray has no other link to go to drops its cells when
  // its own link comes up again.
  always_comb
    for (int l = 0; l < LINKS; l++)
      respray_blocked[l] = !(|(queue_up & link_enable & ~(10'd1 << l)));

  // OFFERS
  // An offer raised in cycle c lets a cell start in c+1. A re-spray offer
  // always starts a cell, a segmentation offer only if a cell is waiting.
  logic       offer_new;          // drives seg_ready
  logic       offered_new;        // offer_new one cycle late
  logic [9:0] offered_respray;    // respray_ready one cycle late
  logic [3:0] offer_source;
  logic [3:0] offered_source;
  logic [9:0] source_path;        // queue of the current cell, none for a new cell
  logic [3:0] offer_target;
  logic [3:0] offered_target;
  logic [2:0] remaining;          // words of the current cell still to come
  logic [3:0] target;
  logic       start_new;
  logic       start_respray;
  logic       start;
  logic       free_soon;
  logic       offer_new_next;
  logic       offer_respray_next;

  assign seg_ready     = offer_new;
  assign start_new     = offered_new && seg_valid && seg_first;
  assign start_respray = |offered_respray;
  assign start         = start_new || start_respray;

  // no word of the current cell two cycles on, and nothing can start next cycle but a new cell
  assign free_soon = !start && remaining <= 3'd2 && !(|respray_ready);

  assign offer_respray_next = free_soon && !offer_new && (|respray_pending) && (|eligible);
  assign offer_new_next     = free_soon && !(|respray_pending) && (|eligible);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      offer_new       <= 1'b0;
      offered_new     <= 1'b0;
      respray_ready   <= 10'd0;
      offered_respray <= 10'd0;
      source_path     <= 10'd0;
      offer_source    <= NEW_CELL;
      offered_source  <= NEW_CELL;
      offer_target    <= 4'd0;
      offered_target  <= 4'd0;
      remaining       <= 3'd0;
      target          <= 4'd0;
      last_target     <= 4'd9;
      last_source     <= 4'd9;
    end else begin
      offer_new       <= offer_new_next;
      offered_new     <= offer_new;
      respray_ready   <= offer_respray_next ? 10'(1) << source_choice : 10'd0;
      offered_respray <= respray_ready;
      offer_source    <= offer_respray_next ? source_choice : NEW_CELL;
      offered_source  <= offer_source;
      offer_target    <= target_choice;
      offered_target  <= offer_target;

      if (start) begin
        remaining   <= 3'd7;
        source_path <= offered_respray;
        target      <= offered_target;
        last_target <= offered_target;
        if (start_respray) last_source <= offered_source;
      end else if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end
    end

  // CELL PATH
  logic [9:0]  word_path;
  logic [3:0]  word_target;
  logic        word_valid;
  logic        word_first;
  logic [63:0] word_data;

  assign word_valid  = start || remaining != 3'd0;
  assign word_path   = (remaining != 3'd0) ? source_path : offered_respray;
  assign word_target = (remaining != 3'd0) ? target : offered_target;

  // one-hot select as AND-OR, which maps to fewer LUTs than a binary mux
  always_comb begin
    word_first = seg_first && !(|word_path);
    word_data  = seg_data & {64{!(|word_path)}};
    for (int l = 0; l < LINKS; l++) begin
      word_first = word_first | (respray_first[l] & word_path[l]);
      word_data  = word_data | (respray_data[64*l +: 64] & {64{word_path[l]}});
    end
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) cell_valid <= 10'd0;
    else            cell_valid <= word_valid ? 10'(1) << word_target : 10'd0;

  always_ff @(posedge core_clk) begin
    cell_first <= word_first;
    cell_data  <= word_data;
  end

  // REGISTERS
  spray_registers registers (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .link_enable    (link_enable),
    .cell_sprayed   (start_new),
    .cell_resprayed (start_respray),
    .snapshot       (snapshot),
    .snapshot_clear (snapshot_clear),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_status     (reg_status)
  );

  logic unused;
  assign unused = ^respray_valid;

endmodule
