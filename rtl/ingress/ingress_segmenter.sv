// Cuts the ingress word stream into cells in the pool, one word a cycle.
module ingress_segmenter (
    input  logic        clk,
    input  logic        reset,
    input  logic [31:0] tick,

    input  logic        fifo_valid,
    input  logic [69:0] fifo_data,          // {record, channel[4:0], data[63:0]}
    input  logic        fifo_flushing,
    output logic        fifo_ready,

    input  logic [31:0] channel_enable,
    input  logic [95:0] channel_words,
    input  logic [31:0] discard_request,    // one-cycle strobes, channel disabled

    output logic        pool_write_enable,
    output logic [9:0]  pool_write_address,
    output logic [63:0] pool_write_data,

    output logic        ready_push,
    output logic [6:0]  ready_slot,

    input  logic        release_valid,
    input  logic [6:0]  release_slot,

    input  logic        counter_read_request,
    input  logic [4:0]  counter_read_channel,
    output logic        counter_read_grant,
    output logic        counter_update_valid,
    output logic [4:0]  counter_update_channel,
    output logic [31:0] counter_update_select,      // the same channel, one-hot
    output logic        counter_update_cells,
    output logic [2:0]  counter_update_drops,

    output logic        ingress_drop_valid,
    output logic [15:0] ingress_drop_amount,
    output logic        pool_drop
);
    function automatic logic [7:0] header_check(input logic [55:0] fields);
        logic [7:0] check;
        check = 8'd0;
        for (int i = 55; i >= 0; i--)
            check = {check[6:0], 1'b0} ^ ((check[7] ^ fields[i]) ? 8'h07 : 8'h00);
        return check;
    endfunction

    function automatic logic [4:0] index_of(input logic [31:0] select);
        logic [4:0] index;
        index = 5'd0;
        for (int i = 0; i < 32; i++)
            index = index | (select[i] ? 5'(i) : 5'd0);
        return index;
    endfunction

    // Per-channel bits are picked with a one-hot channel, an AND-OR tree
    // that is shallower than a multiplexer built of LUT4s.
    function automatic logic pick(input logic [31:0] bits, input logic [31:0] select);
        return |(bits & select);
    endfunction

    function automatic logic [2:0] pick_words(input logic [95:0] words, input logic [31:0] select);
        logic [2:0] result;
        result = 3'd0;
        for (int c = 0; c < 32; c++)
            result = result | (select[c] ? words[3*c +: 3] : 3'd0);
        return result;
    endfunction

    typedef struct packed {
        logic        record;
        logic [4:0]  channel;
        logic [63:0] data;
        logic [31:0] stamp;
        logic [31:0] select;     // channel, one-hot
    } entry_t;

    typedef struct packed {
        logic [6:0]  slot;
        logic [2:0]  position;   // payload words written
        logic        closes;     // the next payload word is the last
        logic [2:0]  words;      // W of the open cell
        logic [15:0] sequence_number;
    } channel_t;

    // INPUT SKID
    // The FIFO word is registered first, with the tick of the cycle that it
    // leaves the FIFO as its stamp, and then queued in a skid of three
    // entries. The FIFO is read only while the skid has room for every word
    // in flight, which keeps the FIFO handshake off the decision logic.
    logic        fetch_valid;
    logic        memory_clear;
    logic        fetch_record;
    logic [4:0]  fetch_channel;
    logic [63:0] fetch_data;
    logic [31:0] fetch_stamp;
    entry_t      fetch;
    entry_t      skid [3];
    logic [1:0]  skid_count;
    logic        flush_mode, skid_consume;
    entry_t      skid_head;

    assign fifo_ready = !flush_mode && !memory_clear && (3'(skid_count) + 3'(fetch_valid) <= 3'd2);
    assign skid_head  = skid[0];

    always_ff @(posedge clk or posedge reset)
        if (reset) fetch_valid <= 1'b0;
        else       fetch_valid <= fifo_valid && fifo_ready;

    // The FIFO word goes straight into the fetch register, because the EBR's
    // unregistered output leaves little of the cycle, and is decoded after it.
    always_ff @(posedge clk)
        if (fifo_ready) begin
            fetch_record  <= fifo_data[69];
            fetch_channel <= fifo_data[68:64];
            fetch_data    <= fifo_data[63:0];
            fetch_stamp   <= tick;
        end

    assign fetch = {fetch_record, fetch_channel, fetch_data, fetch_stamp, 32'd1 << fetch_channel};

    wire [1:0] kept = skid_count - 2'(skid_consume);

    always_ff @(posedge clk or posedge reset)
        if (reset) skid_count <= 2'd0;
        else       skid_count <= kept + 2'(fetch_valid);

    always_ff @(posedge clk) begin
        if (skid_consume) begin
            skid[0] <= skid[1];
            skid[1] <= skid[2];
        end
        if (fetch_valid) skid[kept] <= fetch;
    end

    // FREE SLOTS
    // Slots are first handed out in order, then recycled through the free queue.
    logic [7:0] fresh;
    logic       free_pop, free_push, free_not_empty;
    logic [6:0] free_head, free_push_slot;
    logic [7:0] free_count;

    ingress_slot_queue u_free (
        .clk(clk), .reset(reset),
        .push(free_push), .push_slot(free_push_slot),
        .pop(free_pop), .head_slot(free_head), .not_empty(free_not_empty), .count(free_count)
    );

    wire       slot_available = !fresh[7] || free_not_empty;
    wire [6:0] slot_allocated = fresh[7] ? free_head : fresh[6:0];

    // CHANNEL STATE
    channel_t    word_memory [32];      // copies read by the word and by the discard port
    channel_t    discard_memory [32];
    logic [31:0] open_cell, sequence_known;
    logic [31:0] sequence_jump;         // next header jumps, after an ingress flush
    logic        flushing_now, flushing_seen, flush_late;

    // STAGE B1: SELECT
    // B1 picks the next operation and reads its channel's state, B2 carries
    // it out. The word that opens a cell is written behind its header on the
    // next cycle as a replay, while B1 waits for a cycle and reads the held
    // operation's state again. The held operation's open and jump bits need
    // no second read, since only the header's channel changed meanwhile.
    logic        b2_valid, b2_read, b2_discard;
    logic        b2_record;
    logic [63:0] b2_data;
    logic [31:0] b2_stamp;
    logic [4:0]  b2_channel;
    logic [31:0] b2_select;
    channel_t    b2_state;
    logic        b2_open, b2_jump, b2_enabled, b2_flush_discard, b2_word;
    logic        b2_same;           // channel of the B2 operation
    logic [2:0]  b2_words;
    logic        replay;
    logic [4:0]  replay_channel;
    logic [31:0] replay_select;
    logic [63:0] replay_data;

    logic [31:0] discard_pending, discard_flush;
    logic        discard_valid;
    logic [4:0]  discard_channel;
    logic [31:0] discard_select, discard_lowest;
    logic        discard_in_c, held_free_valid, read_pending;
    logic [6:0]  held_free_slot;

    wire discard_allowed  = discard_valid && !(b2_valid && b2_discard) && !discard_in_c && !held_free_valid
                            && !memory_clear;
    // Discards wait for an empty skid. Words of a channel that waits for its
    // discard are dropped anyway, as disabled or in flush mode.
    wire discard_wanted   = !read_pending && discard_allowed && skid_count == 2'd0;
    wire [4:0] b1_channel = discard_wanted ? discard_channel : skid_head.channel;

    // Settings are looked up for the word's channel and for the discard
    // candidate separately, and only then selected, to keep the wide
    // multiplexers off the selection logic.
    wire [4:0] word_channel = skid_head.channel;
    wire [2:0] b1_words     = pick_words(channel_words, skid_head.select);
    wire       b1_enabled   = pick(channel_enable, skid_head.select);
    wire       b1_open      = discard_wanted ? pick(open_cell, discard_select) : pick(open_cell, skid_head.select);
    wire       b1_jump      = discard_wanted ? pick(sequence_jump, discard_select)
                                             : pick(sequence_jump, skid_head.select);

    wire b1_advance     = !replay;
    wire select_read    = b1_advance && read_pending;
    wire select_discard = b1_advance && discard_wanted;
    wire select_word    = b1_advance && !read_pending && skid_count != 2'd0;
    assign skid_consume = select_word;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            b2_valid   <= 1'b0;
            b2_read    <= 1'b0;
            b2_discard <= 1'b0;
        end else if (b1_advance) begin
            b2_valid   <= select_read || select_discard || select_word;
            b2_read    <= select_read;
            b2_discard <= select_discard;
        end

    // The state is read for the word and for the discard candidate from two
    // copies of the memory and selected afterwards, keeping the selection
    // logic off the memory address.
    logic       last_valid;
    logic [4:0] last_channel;
    channel_t   last_state;
    wire  [4:0] word_lookup = replay ? b2_channel : word_channel;
    channel_t   word_state, discard_state, memory_state;
    assign word_state    = word_memory[word_lookup];
    assign discard_state = discard_memory[discard_channel];

    // The memory misses the last two results. The older one is the last
    // result of this cycle and is taken here, so that B2 forwards only one.
    wire same_word    = word_channel == last_channel;
    wire same_discard = discard_channel == last_channel;
    wire fold         = last_valid && (b1_advance ? (discard_wanted ? same_discard : same_word) : b2_same);
    assign memory_state = (b1_advance && discard_wanted) ? discard_state : word_state;

    always_ff @(posedge clk) begin
        b2_state <= fold ? last_state : memory_state;
        if (b1_advance) begin
            b2_same        <= b1_channel == b2_channel;
            b2_open        <= b1_open;
            b2_jump        <= b1_jump;
        end
        if (b1_advance) begin
            b2_record        <= skid_head.record;
            b2_data          <= skid_head.data;
            b2_stamp         <= skid_head.stamp;
            b2_channel       <= b1_channel;
            b2_select        <= discard_wanted ? discard_select : skid_head.select;
            b2_enabled       <= b1_enabled;
            b2_word          <= select_word && !skid_head.record && b1_enabled;
            b2_words         <= b1_words;
            b2_flush_discard <= pick(discard_flush, discard_select);
        end
    end

    // STAGE B2: EXECUTE
    // The channel memory is written a cycle after B2, from the last result.
    // The last result is forwarded when the channel repeats, as are the open
    // and jump bits, which are written at once. A replay always follows its
    // header on the same channel.
    logic       last_open, last_jump, last_write;
    channel_t   state_now, state_next;
    logic       open_after;

    wire        exec_valid    = replay || b2_valid;
    wire [4:0]  exec_channel  = replay ? replay_channel : b2_channel;
    wire [31:0] exec_select   = replay ? replay_select : b2_select;
    wire [63:0] exec_data     = replay ? replay_data : b2_data;
    wire        forward       = replay || (b2_same && last_valid);
    wire        is_open       = forward ? last_open : b2_open;
    wire        is_jump       = forward ? last_jump : b2_jump;
    assign      state_now     = forward ? last_state : b2_state;

    // SEQUENCE JUMP
    // After an ingress flush, every channel that has opened a cell since the
    // core reset moves its sequence on by 16,384 at its next header. The
    // egress takes the new cells as early, and their run re-arms the channel
    // at its new stamps plus L.
    localparam int JUMP_BIT = 14;
    wire [15:0] sequence_start = {state_now.sequence_number[15:JUMP_BIT] + (16 - JUMP_BIT)'(is_jump),
                                  state_now.sequence_number[JUMP_BIT-1:0]};

    wire [2:0] next_position = state_now.position + 3'd1;
    wire       closing       = state_now.closes;

    // The word's class is settled in B1, leaving only the open state and
    // the free slots to B2.
    wire other      = !replay && b2_valid;
    wire word_go    = other && b2_word && !flush_mode;
    wire do_payload = replay || (word_go && is_open);
    wire do_header  = word_go && !is_open && slot_available;
    wire do_read    = other && b2_read;
    wire do_discard = other && b2_discard;
    wire do_flush   = other && !b2_read && !b2_discard && flush_mode;
    wire do_record  = other && !b2_read && !b2_discard && !flush_mode && b2_record;
    wire do_disable = other && !b2_read && !b2_discard && !flush_mode && !b2_record && !b2_enabled;
    wire do_full    = word_go && !is_open && !slot_available;
    wire do_drop    = do_disable || do_full;

    // A header is always followed by its replay, so the free queue is
    // popped a cycle late, in the replay cycle, off the decision logic.
    logic free_pop_late;
    assign free_pop = free_pop_late;

    always_comb begin
        state_next = state_now;
        open_after = is_open;
        if (do_header) begin
            state_next.slot     = slot_allocated;
            state_next.sequence_number = sequence_start;
            state_next.position = 3'd0;
            state_next.closes   = b2_words == 3'd1;
            state_next.words    = b2_words;
            open_after          = 1'b1;
        end else if (do_payload) begin
            state_next.position = next_position;
            state_next.closes   = next_position + 3'd1 == state_now.words;
            if (closing) begin
                state_next.sequence_number = state_now.sequence_number + 16'd1;
                open_after                 = 1'b0;
            end
        end else if (do_discard) begin
            open_after = 1'b0;
        end
    end

    // MEMORY CLEAR
    // The channel memories take no reset. They are cleared a channel a cycle
    // after a core reset, which starts every sequence at zero, and no word or
    // discard is taken meanwhile.
    logic [4:0] clear_channel;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            memory_clear  <= 1'b1;
            clear_channel <= 5'd0;
        end else if (memory_clear) begin
            clear_channel <= clear_channel + 5'd1;
            if (clear_channel == 5'd31) memory_clear <= 1'b0;
        end

    wire state_write = do_header || do_payload;

    always_ff @(posedge clk)
        if (last_write) begin
            word_memory[last_channel]    <= last_state;
            discard_memory[last_channel] <= last_state;
        end else if (memory_clear) begin
            word_memory[clear_channel]    <= '0;
            discard_memory[clear_channel] <= '0;
        end

    always_ff @(posedge clk) begin
        last_state     <= state_next;
        last_channel   <= exec_channel;
        last_open      <= open_after;
        last_jump      <= is_jump && !do_header;
        replay_channel <= b2_channel;
        replay_select  <= b2_select;
        replay_data    <= b2_data;
    end

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            replay         <= 1'b0;
            free_pop_late  <= 1'b0;
            last_valid     <= 1'b0;
            last_write     <= 1'b0;
            open_cell      <= '0;
            sequence_known <= '0;
            sequence_jump  <= '0;
            fresh          <= 8'd0;
        end else begin
            replay        <= do_header;
            free_pop_late <= do_header && fresh[7];
            // A counter read carries no channel of its own, so it neither
            // writes the open bits nor feeds the forwarding path.
            last_valid   <= exec_valid && !do_read;
            last_write   <= state_write;
            if (exec_valid && !do_read) open_cell[exec_channel] <= open_after;
            if (do_header) begin
                sequence_known[exec_channel] <= 1'b1;
                if (!fresh[7]) fresh <= fresh + 8'd1;
            end
            // The set wins, and no header is made in flush mode.
            if (flush_late)
                sequence_jump <= sequence_jump | sequence_known;
            else if (do_header)
                sequence_jump[exec_channel] <= 1'b0;
        end

    // FLUSH AND DISCARD BOOKKEEPING
    // A flush of the ingress FIFO discards every open cell and the words
    // already taken from the FIFO, which belong to the cells cut short. The
    // discard candidate lags the pending bits by two cycles, which is
    // harmless because discards are at least three cycles apart.
    // The open cells are taken a cycle after the flush starts, once the
    // operation in B2 at the start has opened or closed its cell; every
    // word after it is dropped in flush mode.
    wire  flush_start = flushing_now && !flushing_seen;
    wire  b2_has_word = b2_valid && !b2_read && !b2_discard;

    logic [31:0] pending_next;
    always_comb begin
        pending_next = discard_pending;
        if (select_discard) pending_next[discard_channel] = 1'b0;
        pending_next = pending_next | discard_request | (open_cell & {32{flush_late}});
    end

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            flushing_now    <= 1'b0;
            flushing_seen   <= 1'b0;
            flush_late      <= 1'b0;
            flush_mode      <= 1'b0;
            discard_pending <= '0;
            discard_flush   <= '0;
            discard_valid   <= 1'b0;
            discard_channel <= 5'd0;
            discard_select  <= 32'd0;
            discard_lowest  <= 32'd0;
            read_pending    <= 1'b0;
        end else begin
            flushing_now    <= fifo_flushing;
            flushing_seen   <= flushing_now;
            flush_late      <= flush_start;
            discard_pending <= pending_next;
            discard_lowest  <= discard_pending & (~discard_pending + 32'd1);
            discard_valid   <= discard_lowest != 32'd0;
            discard_select  <= discard_lowest;
            discard_channel <= index_of(discard_lowest);
            if (flush_late)
                discard_flush <= open_cell;
            else if (select_discard)
                discard_flush[discard_channel] <= 1'b0;
            if (flush_start)
                flush_mode <= 1'b1;
            else if (!flushing_now && !flush_late && discard_pending == 32'd0 && skid_count == 2'd0
                     && !fetch_valid && !b2_has_word && !replay)
                flush_mode <= 1'b0;
            if (counter_read_request)
                read_pending <= 1'b1;
            else if (select_read)
                read_pending <= 1'b0;
        end

    // STAGE C
    logic        discard_free_valid;
    logic [6:0]  discard_free_slot;
    logic        write_c, header_c, push_c;
    logic [9:0]  address_c;
    logic [63:0] data_c;
    logic [6:0]  push_slot_c;

    wire discard_counts = do_discard && is_open && state_now.position != 3'd0;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            write_c              <= 1'b0;
            push_c               <= 1'b0;
            counter_read_grant   <= 1'b0;
            counter_update_valid <= 1'b0;
            counter_update_cells <= 1'b0;
            counter_update_drops <= 3'd0;
            ingress_drop_valid   <= 1'b0;
            pool_drop            <= 1'b0;
            discard_free_valid   <= 1'b0;
            discard_in_c         <= 1'b0;
        end else begin
            write_c              <= state_write;
            push_c               <= do_payload && closing;
            counter_read_grant   <= do_read;
            counter_update_valid <= (do_payload && closing) || do_drop || discard_counts;
            counter_update_cells <= do_payload && closing;
            counter_update_drops <= do_drop ? 3'd1 : do_discard ? state_now.position : 3'd0;
            ingress_drop_valid   <= do_record || do_flush || (discard_counts && b2_flush_discard);
            pool_drop            <= do_full;
            discard_free_valid   <= do_discard && is_open;
            discard_in_c         <= do_discard;
        end

    always_ff @(posedge clk) begin
        header_c               <= do_header;
        address_c              <= do_header ? {slot_allocated, 3'd0} : {state_now.slot, next_position};
        data_c                 <= do_header ? {b2_channel, sequence_start, b2_words, b2_stamp, 8'd0}
                                            : exec_data;
        push_slot_c            <= state_now.slot;
        counter_update_channel <= do_read ? counter_read_channel : exec_channel;
        counter_update_select  <= do_read ? 32'd1 << counter_read_channel : exec_select;
        discard_free_slot      <= state_now.slot;
        if (do_record || (do_flush && b2_record))
            ingress_drop_amount <= b2_data[15:0];
        else if (do_flush)
            ingress_drop_amount <= 16'd1;
        else
            ingress_drop_amount <= 16'(state_now.position);
    end

    // STAGE D
    // The header check is added on the way to the pool, and a cell is queued
    // on the cycle that its last word is written.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            pool_write_enable <= 1'b0;
            ready_push        <= 1'b0;
        end else begin
            pool_write_enable <= write_c;
            ready_push        <= push_c;
        end

    // Each check bit is the parity of a fixed set of header bits, written
    // out so that synthesis builds balanced trees.
    function automatic logic [55:0] check_mask(input logic [2:0] bit_index);
        logic [55:0] mask;
        logic [7:0]  column;
        for (int j = 0; j < 56; j++) begin
            column  = header_check(56'd1 << j);
            mask[j] = column[bit_index];
        end
        return mask;
    endfunction

    logic [7:0] check_c;
    for (genvar i = 0; i < 8; i++) begin : g_check
        localparam logic [55:0] MASK = check_mask(3'(i));
        assign check_c[i] = ^(data_c[63:8] & MASK);
    end

    always_ff @(posedge clk) begin
        pool_write_address <= address_c;
        pool_write_data    <= header_c ? {data_c[63:8], check_c} : data_c;
        ready_slot         <= push_slot_c;
    end

    // FREE QUEUE WRITES
    // The cell reader and a discard may return a slot in the same cycle, so
    // the discarded slot waits a cycle and no discard starts meanwhile.
    always_comb begin
        free_push      = release_valid || discard_free_valid || held_free_valid;
        free_push_slot = release_valid ? release_slot : held_free_valid ? held_free_slot : discard_free_slot;
    end

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            held_free_valid <= 1'b0;
            held_free_slot  <= 7'd0;
        end else if (release_valid && discard_free_valid) begin
            held_free_valid <= 1'b1;
            held_free_slot  <= discard_free_slot;
        end else if (!release_valid) begin
            held_free_valid <= 1'b0;
        end

    wire unused = &{1'b0, free_count};
endmodule
