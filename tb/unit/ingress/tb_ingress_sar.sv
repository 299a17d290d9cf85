// Self-checking testbench of the ingress SAR.
`timescale 1ns / 1fs
module tb_ingress_sar;
    // CLOCKS AND RESETS
    // The ingress clock runs 50 ppm off the core clock, slow or fast by phase.
    logic core_clk = 1'b0, ingress_clk = 1'b0;
    logic core_reset = 1'b1, ingress_reset = 1'b1;
    realtime ingress_half = 5.00025;

    always #5.0 core_clk = !core_clk;
    always #(ingress_half) ingress_clk = !ingress_clk;

    logic [31:0] tick = 32'd0;
    always @(posedge core_clk) tick <= tick + 32'd1;

    // DEVICE
    logic        bus_valid = 1'b0;
    logic [4:0]  bus_channel = 5'd0;
    logic [63:0] bus_data = 64'd0;
    logic        seg_valid, seg_first, seg_ready;
    logic [63:0] seg_data;
    logic        reg_valid = 1'b0, reg_write = 1'b0;
    logic [15:0] reg_address = 16'd0;
    logic [31:0] reg_write_data = 32'd0;
    logic        reg_done;
    logic [31:0] reg_read_data;
    logic [1:0]  reg_status;
    logic        snapshot = 1'b0, snapshot_clear = 1'b0;
    logic        ingress_overflow, pool_overflow;

    ingress_sar dut (
        .ingress_clk(ingress_clk), .ingress_reset(ingress_reset),
        .bus_valid(bus_valid), .bus_channel(bus_channel), .bus_data(bus_data),
        .core_clk(core_clk), .core_reset(core_reset), .tick(tick),
        .seg_valid(seg_valid), .seg_first(seg_first), .seg_data(seg_data), .seg_ready(seg_ready),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_read_data(reg_read_data),
        .reg_status(reg_status), .snapshot(snapshot), .snapshot_clear(snapshot_clear),
        .ingress_overflow(ingress_overflow), .pool_overflow(pool_overflow)
    );

    // CHECK BOOKKEEPING
    int passed = 0, failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL: %s", name);
        end
    endtask

    // STIMULUS
    // A word carries its channel, an epoch that changes at every reset, and
    // its index in the channel, so that any cell_buffer can be checked on its own.
    int      sent_index [32];
    logic [7:0] epoch = 8'd0;
    int      valid_percent = 70;
    bit      traffic = 1'b0;
    bit      channel_active [32];
    longint  sent_count = 0;            // words sent outside the ingress reset
    int      channel_sent [32];         // sent_index at the start of a phase

    function automatic logic [63:0] word_of(input int channel, input logic [7:0] word_epoch, input int index);
        return {8'(channel), word_epoch, 32'(index), 16'hC0DE};
    endfunction

    int directed [$];

    // Inputs are driven at the falling edge. Monitors of anything that
    // depends on an input sample at the rising edge, as the device does.
    always @(negedge ingress_clk) begin
        bus_valid <= 1'b0;
        if (directed.size() != 0) begin
            int channel;
            channel = directed.pop_front();
            bus_valid   <= 1'b1;
            bus_channel <= 5'(channel);
            bus_data    <= word_of(channel, epoch, sent_index[channel]);
            sent_index[channel]++;
        end else if (traffic && $urandom_range(99) < valid_percent) begin
            int channel, tries;
            tries = 0;
            do begin
                channel = $urandom_range(31);
                tries++;
            end while (!channel_active[channel] && tries < 64);
            if (channel_active[channel]) begin
                bus_valid   <= 1'b1;
                bus_channel <= 5'(channel);
                bus_data    <= word_of(channel, epoch, sent_index[channel]);
                sent_index[channel]++;
            end
        end
    end

    // Words are counted where the device samples them, outside the reset.
    always @(posedge ingress_clk)
        if (bus_valid && !ingress_reset) sent_count++;

    // FIFO WRITE MONITOR
    // Words written to the FIFO and flushed out of it by a reset are lost
    // without a count, like the words on the bus during the reset.
    longint written_words = 0;

    always @(posedge ingress_clk)
        if (dut.u_fifo.write_valid && dut.u_fifo.write_ready && !dut.u_fifo.write_data[69])
            written_words++;

    // FIFO POP MONITOR
    // The stamp reference: the tick of the cycle that each word leaves the FIFO.
    logic [31:0] pop_tick [logic [63:0]];
    longint      popped_words = 0;

    always @(negedge core_clk)
        if (dut.fifo_valid && dut.fifo_ready && !dut.fifo_data[69]) begin
            pop_tick[dut.fifo_data[63:0]] = tick;
            popped_words++;
        end

    // CELL MONITOR
    function automatic logic [7:0] header_check(input logic [55:0] fields);
        logic [7:0] crc = 8'd0;
        for (int i = 55; i >= 0; i--)
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ fields[i]) ? 8'h07 : 8'h00);
        return crc;
    endfunction

    bit          ready_before = 1'b0;
    int          cell_word = 8;
    logic [63:0] cell_buffer [8];
    int          cells_out [32];
    longint      cell_payload_words = 0;
    int          next_sequence [32];
    int          next_index [32];
    bit          gaps_allowed = 1'b0;
    bit          expect_sequence_zero = 1'b1;
    bit          sequence_seen [32];
    logic [7:0]  last_epoch [32];       // epoch of the channel's last cell
    int          sequence_jumps = 0;
    int          bad_format = 0, bad_check = 0, bad_stamp = 0, bad_payload = 0, bad_sequence = 0;
    int          bad_padding = 0, bad_ready = 0;
    int          channel_cells [32];
    longint      channel_words [32];

    always @(negedge core_clk) begin
        ready_before <= seg_ready;
        if (core_reset) begin
            cell_word = 8;
        end else if (seg_valid) begin
            if (seg_first) begin
                if (cell_word != 8) bad_format++;
                if (!ready_before) bad_ready++;
                cell_word = 0;
            end
            if (cell_word >= 8) bad_format++;
            else cell_buffer[cell_word] = seg_data;
            cell_word++;
            if (cell_word == 8) check_cell();
        end else if (cell_word != 8) begin
            bad_format++;
            cell_word = 8;
        end
    end

    task automatic check_cell();
        logic [63:0] header = cell_buffer[0];
        int channel  = int'(header[63:59]);
        int sequence_number = int'(header[58:43]);
        int words    = int'(header[42:40]);
        logic [31:0] stamp = header[39:8];
        int first_index;
        if (header[7:0] != header_check(header[63:8])) bad_check++;
        if (words < 1 || words > 7) begin
            bad_format++;
            return;
        end
        // payload: consecutive words of one channel and epoch
        first_index = int'(cell_buffer[1][47:16]);
        for (int k = 1; k <= words; k++) begin
            if (cell_buffer[k][63:56] != 8'(channel) || cell_buffer[k][55:48] != cell_buffer[1][55:48]
                || int'(cell_buffer[k][47:16]) != first_index + k - 1 || cell_buffer[k][15:0] != 16'hC0DE) begin
                if (bad_payload < 2)
                    $display("bad payload: channel %0d sequence %0d words %0d, word %0d is %h after %h",
                             channel, sequence_number, words, k, cell_buffer[k], cell_buffer[1]);
                bad_payload++;
            end
        end
        for (int k = words + 1; k < 8; k++)
            if (cell_buffer[k] != 64'd0) bad_padding++;
        if (!pop_tick.exists(cell_buffer[1]) || pop_tick[cell_buffer[1]] != stamp) begin
            if (bad_stamp < 3)
                $display("stamp %0d, word left the FIFO at tick %0d", stamp,
                         pop_tick.exists(cell_buffer[1]) ? pop_tick[cell_buffer[1]] : 32'hFFFFFFFF);
            bad_stamp++;
        end
        // The first cell after an ingress reset jumps by 16,384.
        if (sequence_seen[channel] && cell_buffer[1][55:48] != last_epoch[channel]) begin
            if (sequence_number == ((next_sequence[channel] + 16384) & 16'hFFFF)) sequence_jumps++;
            else bad_sequence++;
        end else if (sequence_seen[channel] && sequence_number != (next_sequence[channel] & 16'hFFFF)) begin
            bad_sequence++;
        end
        if (!sequence_seen[channel] && expect_sequence_zero && sequence_number != 0) bad_sequence++;
        if (!gaps_allowed && first_index != next_index[channel]) bad_payload++;
        sequence_seen[channel] = 1'b1;
        last_epoch[channel]    = cell_buffer[1][55:48];
        next_sequence[channel] = sequence_number + 1;
        next_index[channel]    = first_index + words;
        cells_out[channel]++;
        cell_payload_words += words;
        channel_words[channel] += words;
    endtask

    // REGISTER ACCESS
    task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit answered);
        int wait_cycles = 0;
        @(negedge core_clk);
        reg_valid      <= 1'b1;
        reg_write      <= write;
        reg_address    <= address;
        reg_write_data <= data;
        @(negedge core_clk);
        reg_valid <= 1'b0;
        answered  = 1'b0;
        read_data = 32'd0;
        // the answer may come in the cycle of reg_valid or within 16 after it
        if (reg_done) answered = 1'b1;
        while (!answered && wait_cycles < 16) begin
            @(negedge core_clk);
            wait_cycles++;
            if (reg_done) answered = 1'b1;
        end
        if (answered) read_data = reg_read_data;
    endtask

    task automatic reg_write32(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused_data;
        bit answered;
        reg_access(1'b1, address, data, unused_data, answered);
        check(answered, $sformatf("write to 0x%04h answered", address));
    endtask

    function automatic logic [31:0] unused_read(input logic [31:0] value);
        return value;
    endfunction

    task automatic reg_read32(input logic [15:0] address, output logic [31:0] data);
        bit answered;
        reg_access(1'b0, address, 32'd0, data, answered);
        check(answered, $sformatf("read of 0x%04h answered", address));
    endtask

    task automatic take_snapshot(input bit clear);
        @(negedge core_clk);
        snapshot       <= 1'b1;
        snapshot_clear <= clear;
        @(negedge core_clk);
        snapshot       <= 1'b0;
        snapshot_clear <= 1'b0;
    endtask

    task automatic set_channel(input int channel, input bit enable, input int words);
        reg_write32(16'h0200 + 16'(16 * channel), {25'd0, 3'(words), 3'd0, enable});
    endtask

    // HELPERS
    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic reset_scoreboard();
        for (int c = 0; c < 32; c++) begin
            cells_out[c]     = 0;
            next_sequence[c] = 0;
            next_index[c]    = sent_index[c];
            sequence_seen[c] = 1'b0;
            channel_words[c] = 0;
            channel_sent[c]  = sent_index[c];
        end
        cell_payload_words = 0;
        sequence_jumps     = 0;
        popped_words       = 0;
        written_words      = 0;
        sent_count         = 0;
        bad_format = 0; bad_check = 0; bad_stamp = 0; bad_payload = 0; bad_sequence = 0;
        bad_padding = 0; bad_ready = 0;
    endtask

    task automatic check_cells(input string test);
        check(bad_format == 0,   {test, ": cell_buffer stream format"});
        check(bad_ready == 0,    {test, ": cells start only after seg_ready"});
        check(bad_check == 0,    {test, ": header check"});
        check(bad_stamp == 0,    {test, ": stamp is the tick of the first word's FIFO exit"});
        check(bad_payload == 0,  {test, ": payload words in order"});
        check(bad_padding == 0,  {test, ": padding words are zero"});
        check(bad_sequence == 0, {test, ": sequence per channel"});
    endtask

    // Words still in open cells, read from the channel state once idle.
    function automatic longint open_words();
        longint total = 0;
        for (int c = 0; c < 32; c++)
            if (dut.u_segmenter.open_cell[c]) total += longint'(dut.u_segmenter.word_memory[c].position);
        return total;
    endfunction

    function automatic longint open_words_of(input int c);
        return dut.u_segmenter.open_cell[c] ? longint'(dut.u_segmenter.word_memory[c].position) : 0;
    endfunction

    function automatic int free_slots();
        return (128 - int'(dut.u_segmenter.fresh)) + int'(dut.u_segmenter.u_free.count);
    endfunction

    // Disabling a channel discards its open cell, so each phase starts clean.
    task automatic disable_all();
        for (int c = 0; c < 32; c++) set_channel(c, 1'b0, 7);
        wait_core(200);
    endtask

    task automatic drain();
        traffic = 1'b0;
        seg_ready = 1'b1;
        wait_core(3000);
    endtask

    // EXACT COUNTERS
    // Each step of a directed test states what it adds to CELLS_IN and
    // WORD_DROPS of every channel and to the two global drop counters, and
    // the counters are read back against the values of the step before, so
    // that a wrong count fails the step that made it and no other.
    int     step_cells [32];
    int     step_word_drops [32];
    longint step_ingress_drops, step_pool_drops;
    longint read_cells [32];
    longint read_word_drops [32];
    longint read_ingress_drops, read_pool_drops;
    int     monitor_cells [32];

    task automatic new_step();
        for (int c = 0; c < 32; c++) begin
            step_cells[c]      = 0;
            step_word_drops[c] = 0;
        end
        step_ingress_drops = 0;
        step_pool_drops    = 0;
    endtask

    task automatic clear_counters();
        take_snapshot(1'b1);
        for (int c = 0; c < 32; c++) begin
            read_cells[c]      = 0;
            read_word_drops[c] = 0;
            monitor_cells[c]   = cells_out[c];
        end
        read_ingress_drops = 0;
        read_pool_drops    = 0;
        new_step();
    endtask

    task automatic check_counters(input string test);
        logic [31:0] counter;
        string       wrong_cells, wrong_drops, wrong_monitor;
        take_snapshot(1'b0);
        reg_read32(16'h0110, counter);
        check(longint'(counter) - read_ingress_drops == step_ingress_drops,
              $sformatf("%s: INGRESS_DROPS went up by %0d, expected %0d", test, longint'(counter) - read_ingress_drops,
                        step_ingress_drops));
        read_ingress_drops = longint'(counter);
        reg_read32(16'h0111, counter);
        check(longint'(counter) - read_pool_drops == step_pool_drops,
              $sformatf("%s: POOL_DROPS went up by %0d, expected %0d", test, longint'(counter) - read_pool_drops,
                        step_pool_drops));
        read_pool_drops = longint'(counter);
        wrong_cells   = "";
        wrong_drops   = "";
        wrong_monitor = "";
        for (int c = 0; c < 32; c++) begin
            reg_read32(16'h0207 + 16'(16 * c), counter);
            if (longint'(counter) - read_cells[c] != longint'(step_cells[c]))
                wrong_cells = {wrong_cells, $sformatf(" %0d (%0d, expected %0d)", c, longint'(counter) - read_cells[c],
                                                      step_cells[c])};
            read_cells[c] = longint'(counter);
            if (cells_out[c] - monitor_cells[c] != step_cells[c])
                wrong_monitor = {wrong_monitor, $sformatf(" %0d (%0d, expected %0d)", c, cells_out[c] - monitor_cells[c],
                                                          step_cells[c])};
            monitor_cells[c] = cells_out[c];
            reg_read32(16'h0208 + 16'(16 * c), counter);
            if (longint'(counter) - read_word_drops[c] != longint'(step_word_drops[c]))
                wrong_drops = {wrong_drops, $sformatf(" %0d (%0d, expected %0d)", c,
                                                      longint'(counter) - read_word_drops[c], step_word_drops[c])};
            read_word_drops[c] = longint'(counter);
        end
        check(wrong_cells == "", {test, ": CELLS_IN of every channel, wrong in channel", wrong_cells});
        check(wrong_drops == "", {test, ": WORD_DROPS of every channel, wrong in channel", wrong_drops});
        check(wrong_monitor == "", {test, ": cells out of every channel, wrong in channel", wrong_monitor});
        new_step();
    endtask

    // W and open words of the six channels of the discard test
    localparam int DISCARD_WORDS [6] = '{7, 5, 3, 7, 4, 2};
    localparam int DISCARD_OPEN [6]  = '{3, 4, 1, 0, 2, 1};

    // Directed words, one round robin pass over the channels at a time, then
    // time for them to reach the cell stream.
    task automatic send_words(input int counts [32]);
        int  left [32];
        bit  more;
        left = counts;
        do begin
            more = 1'b0;
            for (int c = 0; c < 32; c++)
                if (left[c] > 0) begin
                    directed.push_back(c);
                    left[c]--;
                    more = 1'b1;
                end
        end while (more);
        wait (directed.size() == 0);
        wait_core(300);
    endtask

    // A channel whose open cell was discarded starts its next cell with its
    // next word.
    task automatic restart_channel(input int channel);
        next_index[channel] = sent_index[channel];
    endtask

    localparam int BURST_ABSORBED = 4000;   // 11 us of stall at 5 Gb/s
    localparam int BURST_OVERFLOW = 4500;

    task automatic burst_test(input string test, input int words, input bit overflow);
        logic [31:0] ingress_drops;
        disable_all();
        for (int c = 0; c < 32; c++) channel_active[c] = (c < 12);
        for (int c = 0; c < 12; c++) set_channel(c, 1'b1, 7);
        take_snapshot(1'b1);
        wait_core(20);
        reset_scoreboard();
        gaps_allowed = overflow;
        seg_ready = 1'b1;
        for (int k = 0; k < words; k++) directed.push_back(k % 12);
        wait (directed.size() == 0);
        drain();
        // Words lost in the middle of a cell leave a gap in its payload.
        if (overflow) begin
            check(bad_format == 0 && bad_check == 0 && bad_padding == 0 && bad_sequence == 0,
                  {test, ": cell format, header check, padding and sequence"});
        end else begin
            check_cells(test);
        end
        take_snapshot(1'b0);
        reg_read32(16'h0110, ingress_drops);
        $display("%s: %0d words back to back, %0d in cells, INGRESS_DROPS %0d", test, sent_count,
                 cell_payload_words, ingress_drops);
        if (overflow)
            check(ingress_drops > 0, $sformatf("%s: INGRESS_DROPS %0d counted", test, ingress_drops));
        else
            check(ingress_drops == 0, $sformatf("%s: INGRESS_DROPS %0d, expected none", test, ingress_drops));
        check(cell_payload_words + open_words() + longint'(ingress_drops) == sent_count,
              {test, ": words sent = words in cells + open words + drops"});
        gaps_allowed = 1'b0;
    endtask

    logic [31:0] value;

    // TESTS
    initial begin
        seg_ready = 1'b1;
        for (int c = 0; c < 32; c++) begin
            sent_index[c] = 0;
            channel_active[c] = 1'b0;
        end
        reset_scoreboard();
        #95;
        ingress_reset = 1'b0;
        #20;
        @(negedge core_clk);
        core_reset <= 1'b0;

        // first cycle after the core reset ends: a register access is answered
        begin
            logic [31:0] control;
            reg_read32(16'h0200, control);
            check(control == 32'h70, "INGRESS_CONTROL reset value 0x70, read in the first cycle after reset");
        end
        wait_core(50);

        // MIXED W, INTERLEAVED CHANNELS, STAMPS
        for (int c = 0; c < 12; c++) begin
            set_channel(c, 1'b1, (c % 7) + 1);
            channel_active[c] = 1'b1;
        end
        reset_scoreboard();
        valid_percent = 20;
        fork
            forever begin
                @(negedge core_clk);
                seg_ready <= $urandom_range(99) < 80;
            end
        join_none
        traffic = 1'b1;
        wait_core(20000);
        traffic = 1'b0;
        disable fork;
        drain();
        check_cells("mixed W");
        $display("mixed W: %0d words sent, %0d popped, %0d payload words in cells", sent_count, popped_words,
                 cell_payload_words);
        begin
            int expected_cells, got;
            expected_cells = 0;
            got = 0;
            for (int c = 0; c < 12; c++) expected_cells += sent_index[c] / ((c % 7) + 1);
            for (int c = 0; c < 12; c++) got += cells_out[c];
            check(got == expected_cells, $sformatf("mixed W: %0d cells out, expected %0d", got, expected_cells));
        end
        check(cell_payload_words + open_words() == popped_words, "mixed W: every popped word is in a cell_buffer or an open cell_buffer");
        take_snapshot(1'b0);
        for (int c = 0; c < 12; c++) begin
            reg_read32(16'h0207 + 16'(16 * c), value);
            check(value == 32'(cells_out[c]), $sformatf("CELLS_IN of channel %0d is %0d, expected %0d", c, value, cells_out[c]));
        end
        reg_read32(16'h0208, value);
        check(value == 32'd0, "WORD_DROPS zero without drops");
        reg_read32(16'h0110, value);
        check(value == 32'd0, "INGRESS_DROPS zero without loss");

        // FULL RATE
        expect_sequence_zero = 1'b0;
        // Seven payload words a cell at 78 % of the bus, the 5 Gb/s case:
        // no word may be lost and the cell stream runs at 89 %.
        disable_all();
        for (int c = 0; c < 12; c++) set_channel(c, 1'b1, 7);
        wait_core(20);
        reset_scoreboard();
        valid_percent = 78;
        seg_ready = 1'b1;
        traffic = 1'b1;
        wait_core(30000);
        drain();
        check_cells("full rate");
        check(cell_payload_words + open_words() == sent_count, "full rate: no word lost");
        $display("full rate: %0d words sent, %0d payload words in cells", sent_count, cell_payload_words);
        take_snapshot(1'b0);
        reg_read32(16'h0110, value);
        check(value == 32'd0, "full rate: INGRESS_DROPS zero");
        reg_read32(16'h0111, value);
        check(value == 32'd0, "full rate: POOL_DROPS zero");

        // FAST INGRESS CLOCK
        ingress_half = 4.99975;
        disable_all();
        for (int c = 0; c < 12; c++) set_channel(c, 1'b1, 7);
        wait_core(20);
        reset_scoreboard();
        traffic = 1'b1;
        wait_core(20000);
        drain();
        check_cells("fast ingress clock");
        check(cell_payload_words + open_words() == sent_count, "fast ingress clock: no word lost");

        // CATCH-UP BURST
        // Back-to-back words on the fast ingress clock. Segmentation takes
        // seven words in eight cycles, so the FIFO gains a word in eight.
        burst_test("catch-up burst", BURST_ABSORBED, 1'b0);
        burst_test("long burst", BURST_OVERFLOW, 1'b1);

        // POOL EXHAUSTION
        // With seg_ready low the pool fills; words that would open a cell are
        // then dropped and counted, and open cells are unaffected.
        disable_all();
        for (int c = 0; c < 32; c++) begin
            set_channel(c, 1'b1, 7);
            channel_active[c] = 1'b1;
        end
        take_snapshot(1'b1);
        wait_core(20);
        reset_scoreboard();
        gaps_allowed = 1'b1;
        seg_ready = 1'b0;
        traffic = 1'b1;
        wait_core(4000);
        traffic = 1'b0;
        wait_core(200);
        check(free_slots() == 0, "pool exhaustion: every slot in use");
        drain();
        check_cells("pool exhaustion");
        take_snapshot(1'b0);
        begin
            logic [31:0] pool_drops, ingress_drops, word_drops;
            longint expected_drops;
            int bad_channels;
            reg_read32(16'h0111, pool_drops);
            reg_read32(16'h0110, ingress_drops);
            check(pool_drops > 0, $sformatf("pool exhaustion: POOL_DROPS %0d counted", pool_drops));
            check(ingress_drops == 0, "pool exhaustion: nothing lost ahead of the core");
            check(cell_payload_words + open_words() + longint'(pool_drops) == sent_count,
                  "pool exhaustion: words sent = words in cells + open words + POOL_DROPS");
            bad_channels = 0;
            for (int c = 0; c < 32; c++) begin
                reg_read32(16'h0208 + 16'(16 * c), word_drops);
                expected_drops = longint'(sent_index[c] - channel_sent[c]) - channel_words[c] - open_words_of(c);
                if (longint'(word_drops) != expected_drops) bad_channels++;
            end
            check(bad_channels == 0, "pool exhaustion: WORD_DROPS of every channel");
        end
        gaps_allowed = 1'b0;

        // DISABLE DISCARDS THE OPEN CELL
        disable_all();
        set_channel(20, 1'b1, 7);
        take_snapshot(1'b1);
        wait_core(20);
        repeat (3) directed.push_back(20);
        wait_core(100);
        check(open_words_of(20) == 3, "directed: channel 20 holds an open cell of three words");
        set_channel(20, 1'b0, 7);
        wait_core(50);
        take_snapshot(1'b0);
        reg_read32(16'h0348, value);
        check(value == 32'd3, $sformatf("disable: WORD_DROPS of channel 20 is %0d, expected 3", value));
        check(free_slots() == 128, "disable: every slot is free again");

        // INGRESS RESET MID-CELL
        // Open cells are discarded and counted, the channels restart with
        // their next word, and a word in the first cycle after the reset
        // ends is either taken or counted as lost.
        disable_all();
        for (int c = 0; c < 32; c++) channel_active[c] = (c < 12);
        for (int c = 0; c < 12; c++) set_channel(c, 1'b1, 7);
        take_snapshot(1'b1);
        wait_core(20);
        reset_scoreboard();
        gaps_allowed = 1'b1;
        valid_percent = 60;
        traffic = 1'b1;
        wait_core(3000);
        begin
            int open_before;
            open_before = 0;
            for (int c = 0; c < 12; c++) open_before += int'(dut.u_segmenter.open_cell[c]);
            check(open_before > 0, "ingress reset: cells are open when the reset comes");
        end
        // the reset is moved just after a rising edge, so that the monitors
        // see it exactly as the device does
        @(posedge ingress_clk);
        #1;
        ingress_reset = 1'b1;
        epoch = epoch + 8'd1;
        repeat (200) @(posedge ingress_clk);
        #1;
        valid_percent = 100;
        ingress_reset = 1'b0;
        repeat (4) @(negedge ingress_clk);
        valid_percent = 60;
        wait_core(3000);
        drain();
        check_cells("ingress reset");
        check(sequence_jumps > 0, $sformatf("ingress reset: %0d channels jumped their sequence", sequence_jumps));
        take_snapshot(1'b0);
        begin
            logic [31:0] ingress_drops, pool_drops;
            reg_read32(16'h0110, ingress_drops);
            reg_read32(16'h0111, pool_drops);
            check(ingress_drops > 0, $sformatf("ingress reset: INGRESS_DROPS %0d counted", ingress_drops));
            check(pool_drops == 0, $sformatf("ingress reset: POOL_DROPS %0d with slots to spare", pool_drops));
            $display("ingress reset: %0d sent, %0d written, %0d popped, %0d in cells, %0d open, drops %0d + %0d",
                     sent_count, written_words, popped_words, cell_payload_words, open_words(), ingress_drops,
                     pool_drops);
            check(written_words >= popped_words, "ingress reset: no word popped that was not written");
            check(cell_payload_words + open_words() + longint'(ingress_drops) + longint'(pool_drops)
                  == sent_count - (written_words - popped_words),
                  "ingress reset: words sent = words in cells + open words + drops + words flushed from the FIFO");
        end
        gaps_allowed = 1'b0;

        // DROP COUNTERS AROUND DISCARDS
        // Directed words with the bus idle otherwise, so that each counter
        // has one right value. Six channels of different W hold two closed
        // cells each and, all but channel 3, an open cell.
        begin
            int counts [32];

            disable_all();
            for (int c = 0; c < 32; c++) channel_active[c] = 1'b0;
            for (int c = 0; c < 6; c++) set_channel(c, 1'b1, DISCARD_WORDS[c]);
            wait_core(20);
            reset_scoreboard();
            expect_sequence_zero = 1'b0;
            seg_ready = 1'b1;
            clear_counters();

            for (int c = 0; c < 32; c++) counts[c] = 0;
            for (int c = 0; c < 6; c++) begin
                counts[c]     = 2 * DISCARD_WORDS[c] + DISCARD_OPEN[c];
                step_cells[c] = 2;
            end
            send_words(counts);
            begin
                int wrong_open;
                wrong_open = 0;
                for (int c = 0; c < 6; c++) wrong_open += int'(open_words_of(c) != longint'(DISCARD_OPEN[c]));
                check(wrong_open == 0, "discards: each channel holds the open cell that was sent");
                check_counters("discards, before");
                wrong_open = 0;
                for (int c = 0; c < 6; c++) wrong_open += int'(open_words_of(c) != longint'(DISCARD_OPEN[c]));
                check(wrong_open == 0, "discards: reads of the channel counters leave the open cells alone");
            end

            // Ingress reset with cells open on five channels: their words are
            // discarded and counted, and the closed cells are not touched.
            @(posedge ingress_clk);
            #1;
            ingress_reset = 1'b1;
            epoch = epoch + 8'd1;
            repeat (100) @(posedge ingress_clk);
            #1;
            ingress_reset = 1'b0;
            wait_core(300);
            for (int c = 0; c < 6; c++) begin
                step_word_drops[c] = DISCARD_OPEN[c];
                step_ingress_drops += DISCARD_OPEN[c];
                restart_channel(c);
            end
            check(open_words() == 0, "ingress reset with open cells: no cell left open");
            check(free_slots() == 128, "ingress reset with open cells: every slot free again");
            check_counters("ingress reset with open cells");

            // Every channel starts again with its next word and its next
            // sequence number. Channels 0, 2 and 4 are then left with an
            // open cell, 1, 3 and 5 with none.
            for (int c = 0; c < 6; c++) begin
                counts[c]     = DISCARD_WORDS[c] + ((c % 2 == 0) ? 2 : 0);
                step_cells[c] = 1;
            end
            send_words(counts);
            check(sequence_jumps == 6, $sformatf("after the ingress reset: %0d of 6 channels jumped their sequence",
                                                 sequence_jumps));
            check_counters("after the ingress reset");

            // Disabled with an open cell: its words count in WORD_DROPS only.
            for (int c = 0; c < 6; c += 2) begin
                set_channel(c, 1'b0, DISCARD_WORDS[c]);
                step_word_drops[c] = 2;
            end
            wait_core(100);
            check(open_words() == 0, "disable with an open cell: no cell left open");
            check(free_slots() == 128, "disable with an open cell: every slot free again");
            check_counters("disable with an open cell");

            // Disabled with no open cell, after closed cells of W words, and
            // a channel enabled and disabled again with no word between:
            // nothing is counted.
            set_channel(9, 1'b1, 7);
            for (int c = 1; c < 6; c += 2) set_channel(c, 1'b0, DISCARD_WORDS[c]);
            set_channel(9, 1'b0, 7);
            wait_core(100);
            check(free_slots() == 128, "disable with no open cell: every slot free");
            check_counters("disable with no open cell");

            // Words to a disabled channel are dropped and counted one by one.
            for (int c = 0; c < 32; c++) counts[c] = 0;
            counts[1] = 3;
            counts[4] = 5;
            step_word_drops[1] = 3;
            step_word_drops[4] = 5;
            send_words(counts);
            check_counters("words to a disabled channel");

            // Enabled again, a channel starts a cell with its next word.
            for (int c = 0; c < 2; c++) begin
                set_channel(c, 1'b1, DISCARD_WORDS[c]);
                restart_channel(c);
                sequence_seen[c] = 1'b0;
                counts[c]     = DISCARD_WORDS[c];
                step_cells[c] = 1;
            end
            counts[4] = 0;
            wait_core(20);
            send_words(counts);
            check_counters("enabled again");
            check_cells("discards");

            // Words on the bus while the core is in reset are lost and are
            // counted as ingress drops once the core is up. The words start
            // after the flush has blocked the FIFO and end before the release.
            @(negedge core_clk);
            core_reset <= 1'b1;
            wait_core(40);
            for (int k = 0; k < 6; k++) directed.push_back(2);
            wait (directed.size() == 0);
            wait_core(10);
            core_reset <= 1'b0;
            wait_core(300);
            for (int c = 0; c < 32; c++) begin
                read_cells[c]      = 0;
                read_word_drops[c] = 0;
                monitor_cells[c]   = cells_out[c];
            end
            read_ingress_drops = 0;
            read_pool_drops    = 0;
            step_ingress_drops = 6;
            check_counters("words during a core reset");
        end

        // FIFO OVERFLOW
        // One payload word a cell on every channel at the full bus rate is
        // more than the core takes; the lost words are counted.
        ingress_half = 4.99975;
        disable_all();
        for (int c = 0; c < 32; c++) begin
            set_channel(c, 1'b1, 1);
            channel_active[c] = 1'b1;
        end
        take_snapshot(1'b1);
        wait_core(20);
        reset_scoreboard();
        gaps_allowed = 1'b1;
        valid_percent = 100;
        traffic = 1'b1;
        wait_core(5000);
        drain();
        check_cells("overflow");
        take_snapshot(1'b0);
        begin
            logic [31:0] ingress_drops, pool_drops;
            reg_read32(16'h0110, ingress_drops);
            reg_read32(16'h0111, pool_drops);
            check(ingress_drops > 0, $sformatf("overflow: INGRESS_DROPS %0d counted", ingress_drops));
            check(cell_payload_words + open_words() + longint'(ingress_drops) + longint'(pool_drops) == sent_count,
                  "overflow: words sent = words in cells + open words + drops");
        end
        gaps_allowed = 1'b0;
        valid_percent = 60;

        // CORE RESET MID-TRAFFIC
        // Every core state is cleared: channels come back disabled and
        // sequences restart at zero.
        disable_all();
        for (int c = 0; c < 32; c++) channel_active[c] = (c < 8);
        for (int c = 0; c < 8; c++) set_channel(c, 1'b1, 5);
        wait_core(20);
        traffic = 1'b1;
        wait_core(2000);
        @(negedge core_clk);
        core_reset <= 1'b1;
        wait_core(30);
        core_reset <= 1'b0;
        begin
            logic [31:0] control;
            reg_read32(16'h0230, control);
            check(control == 32'h70, "core reset: INGRESS_CONTROL back to 0x70, read in the first cycle after reset");
        end
        reset_scoreboard();
        expect_sequence_zero = 1'b1;
        gaps_allowed = 1'b1;
        for (int c = 0; c < 8; c++) set_channel(c, 1'b1, 5);
        wait_core(3000);
        drain();
        check_cells("core reset");
        begin
            int first_bad;
            first_bad = 0;
            for (int c = 0; c < 8; c++)
                if (!sequence_seen[c] || cells_out[c] == 0) first_bad++;
            check(first_bad == 0, "core reset: every channel sends cells again");
        end
        gaps_allowed = 1'b0;

        // SLOT CONSERVATION
        disable_all();
        check(free_slots() == 128, "every pool slot is free at the end");

        // SNAPSHOT WITH CLEAR
        begin
            logic [31:0] held_value, later_value;
            take_snapshot(1'b0);
            reg_read32(16'h0207, held_value);
            check(held_value != 32'd0, "snapshot: channel 0 has counted cells");
            take_snapshot(1'b1);
            reg_read32(16'h0207, later_value);
            check(later_value == held_value, "snapshot with clear holds the value at the snapshot");
            take_snapshot(1'b0);
            reg_read32(16'h0207, later_value);
            check(later_value == 32'd0, "counter cleared by the previous snapshot");
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
