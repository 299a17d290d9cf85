// Ingress SAR: the ingress CDC FIFO, segmentation into the cell pool and the cell stream to the spray.
module ingress_sar (
    input  logic        ingress_clk,
    input  logic        ingress_reset,
    input  logic        bus_valid,
    input  logic [4:0]  bus_channel,
    input  logic [63:0] bus_data,

    input  logic        core_clk,
    input  logic        core_reset,
    input  logic [31:0] tick,

    output logic        seg_valid,
    output logic        seg_first,
    output logic [63:0] seg_data,
    input  logic        seg_ready,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic [31:0] reg_read_data,
    output logic [1:0]  reg_status,
    input  logic        snapshot,
    input  logic        snapshot_clear,

    output logic        ingress_overflow,   // core strobe, words were lost ahead of the core
    output logic        pool_overflow       // core strobe, a word found no free slot
);
    // INGRESS SIDE
    // Words that find the FIFO full or flushing are counted here and the
    // count follows as a record entry at the next idle bus cycle.
    logic        write_ready, write_flushing;
    logic [9:0]  write_free;
    logic [15:0] lost;
    logic        lost_any;          // lost is not zero, kept apart for timing

    // The FIFO sees a reset through its own synchronizer, so words are held
    // off here for as long as the reset is asserted.
    wire bus_word     = bus_valid && !ingress_reset;
    wire record_write = !bus_valid && lost_any && write_ready;
    wire [69:0] write_entry = bus_valid ? {1'b0, bus_channel, bus_data} : {1'b1, 5'd0, 48'd0, lost};

    always_ff @(posedge ingress_clk or posedge ingress_reset)
        if (ingress_reset) begin
            lost     <= 16'd0;
            lost_any <= 1'b0;
        end else if (bus_valid && !write_ready) begin
            lost     <= (lost == 16'hFFFF) ? lost : lost + 16'd1;
            lost_any <= 1'b1;
        end else if (record_write) begin
            lost     <= 16'd0;
            lost_any <= 1'b0;
        end

    // INGRESS FIFO
    // The FIFO takes the framer's catch-up burst after a bus stall, since
    // segmentation reads only seven words in eight cycles at W = 7. 512
    // entries of 70 bits fill two EBR.
    logic        fifo_valid, fifo_ready, fifo_flushing;
    logic [69:0] fifo_data;
    logic [9:0]  fifo_level;

    cdc_fifo #(.WIDTH(70), .DEPTH_LOG2(9), .COMMIT(0)) u_fifo (
        .write_clk(ingress_clk), .write_reset(ingress_reset),
        .write_valid(bus_word || record_write), .write_data(write_entry),
        .write_commit(1'b0), .write_abort(1'b0),
        .write_ready(write_ready), .write_free(write_free), .write_flushing(write_flushing),
        .read_clk(core_clk), .read_reset(core_reset),
        .read_valid(fifo_valid), .read_data(fifo_data), .read_ready(fifo_ready), .read_hold(1'b0),
        .read_level(fifo_level), .read_flushing(fifo_flushing)
    );

    // SEGMENTATION
    logic [31:0] channel_enable, discard_request;
    logic [95:0] channel_words;
    logic        pool_write_enable;
    logic [9:0]  pool_write_address, pool_read_address;
    logic [63:0] pool_write_data, pool_read_data;
    logic        ready_push, ready_pop, ready_not_empty;
    logic [6:0]  ready_slot, ready_head;
    logic [7:0]  ready_count;
    logic        release_valid;
    logic [6:0]  release_slot;
    logic        counter_read_request, counter_read_grant, counter_read_select, counter_read_done;
    logic [4:0]  counter_read_channel;
    logic [31:0] counter_read_data;
    logic        counter_update_valid, counter_update_cells;
    logic [4:0]  counter_update_channel;
    logic [31:0] counter_update_select;
    logic [2:0]  counter_update_drops;
    logic        ingress_drop_valid, pool_drop;
    logic [15:0] ingress_drop_amount;

    ingress_segmenter u_segmenter (
        .clk(core_clk), .reset(core_reset), .tick(tick),
        .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_flushing(fifo_flushing), .fifo_ready(fifo_ready),
        .channel_enable(channel_enable), .channel_words(channel_words), .discard_request(discard_request),
        .pool_write_enable(pool_write_enable), .pool_write_address(pool_write_address),
        .pool_write_data(pool_write_data),
        .ready_push(ready_push), .ready_slot(ready_slot),
        .release_valid(release_valid), .release_slot(release_slot),
        .counter_read_request(counter_read_request), .counter_read_channel(counter_read_channel),
        .counter_read_grant(counter_read_grant),
        .counter_update_valid(counter_update_valid), .counter_update_channel(counter_update_channel),
        .counter_update_select(counter_update_select),
        .counter_update_cells(counter_update_cells), .counter_update_drops(counter_update_drops),
        .ingress_drop_valid(ingress_drop_valid), .ingress_drop_amount(ingress_drop_amount),
        .pool_drop(pool_drop)
    );

    ingress_cell_pool u_pool (
        .clk(core_clk),
        .write_enable(pool_write_enable), .write_address(pool_write_address), .write_data(pool_write_data),
        .read_address(pool_read_address), .read_data(pool_read_data)
    );

    ingress_slot_queue u_ready (
        .clk(core_clk), .reset(core_reset),
        .push(ready_push), .push_slot(ready_slot),
        .pop(ready_pop), .head_slot(ready_head), .not_empty(ready_not_empty), .count(ready_count)
    );

    // CELL STREAM
    ingress_cell_reader u_reader (
        .clk(core_clk), .reset(core_reset),
        .queue_not_empty(ready_not_empty), .queue_head(ready_head), .queue_pop(ready_pop),
        .pool_read_address(pool_read_address), .pool_read_data(pool_read_data),
        .release_valid(release_valid), .release_slot(release_slot),
        .seg_valid(seg_valid), .seg_first(seg_first), .seg_data(seg_data), .seg_ready(seg_ready)
    );

    // REGISTERS AND COUNTERS
    ingress_channel_counters u_counters (
        .clk(core_clk), .reset(core_reset),
        .snapshot(snapshot), .snapshot_clear(snapshot_clear),
        .update_valid(counter_update_valid), .update_channel(counter_update_channel),
        .update_select(counter_update_select),
        .update_cells(counter_update_cells), .update_drops(counter_update_drops),
        .read_valid(counter_read_grant), .read_select(counter_read_select),
        .read_done(counter_read_done), .read_data(counter_read_data)
    );

    ingress_registers u_registers (
        .clk(core_clk), .reset(core_reset),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_read_data(reg_read_data),
        .reg_status(reg_status), .snapshot(snapshot), .snapshot_clear(snapshot_clear),
        .channel_enable(channel_enable), .channel_words(channel_words), .discard_request(discard_request),
        .counter_read_request(counter_read_request), .counter_read_channel(counter_read_channel),
        .counter_read_select(counter_read_select), .counter_read_done(counter_read_done),
        .counter_read_data(counter_read_data),
        .ingress_drop_valid(ingress_drop_valid), .ingress_drop_amount(ingress_drop_amount),
        .pool_drop(pool_drop)
    );

    always_ff @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            ingress_overflow <= 1'b0;
            pool_overflow    <= 1'b0;
        end else begin
            ingress_overflow <= ingress_drop_valid && ingress_drop_amount != 16'd0;
            pool_overflow    <= pool_drop;
        end

    wire unused = &{1'b0, write_free, write_flushing, fifo_level, ready_count};
endmodule
