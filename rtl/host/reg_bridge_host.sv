// Host side of the register bridge: routes an access to its domain and waits for the answer.
module reg_bridge_host (
    input  logic          host_clk,
    input  logic          host_reset,

    input  logic          access_valid,          // one cycle, never while busy
    input  logic          access_write,
    input  logic [15:0]   access_address,
    input  logic [31:0]   access_write_data,
    output logic          access_done,           // one cycle
    output logic [31:0]   access_read_data,
    output logic [2:0]    access_status,         // {time-out, no such register, domain in reset}
    output logic          busy,

    input  logic          snapshot,              // one cycle, sent to every domain that is up
    input  logic          snapshot_clear,

    // domains 0 core, 1 left links, 2 right links, 3 arith
    input  logic [3:0]    domain_clk,
    input  logic [3:0]    domain_reset,
    output logic [3:0]    request_valid,
    output logic [4*54-1:0] request_data,
    input  logic [3:0]    request_ready,
    input  logic [3:0]    response_valid,
    input  logic [4*38-1:0] response_data,
    output logic [3:0]    response_ready
);
    localparam int CORE  = 0;
    localparam int LEFT  = 1;
    localparam int RIGHT = 2;
    localparam int ARITH = 3;

    localparam logic [1:0] KIND_READ           = 2'd0;
    localparam logic [1:0] KIND_WRITE          = 2'd1;
    localparam logic [1:0] KIND_SNAPSHOT       = 2'd2;
    localparam logic [1:0] KIND_SNAPSHOT_CLEAR = 2'd3;
    localparam logic [1:0] IN_RESET            = 2'd1;
    localparam logic [1:0] NO_SUCH_REGISTER    = 2'd2;
    localparam logic [6:0] TIME_OUT            = 7'd64;

    // ADDRESS DECODE
    // 0x0100-0x03FF core; link l at 0x0400 + 32l, offsets 0-15 in the link
    // domain of its side (links 0-4 left, 5-9 right) and 16-31 in the core;
    // 0x0800-0x08FF arith; 0x0A00-0x0AFF core (time); 0x8000-0x9FFF core (page table).
    function automatic logic [2:0] domain_of(input logic [15:0] address);
        if (address >= 16'h0100 && address <= 16'h03FF) return {1'b1, 2'(CORE)};
        if (address >= 16'h0400 && address <= 16'h053F) begin
            if (address[4]) return {1'b1, 2'(CORE)};
            return (address < 16'h04A0) ? {1'b1, 2'(LEFT)} : {1'b1, 2'(RIGHT)};
        end
        if (address >= 16'h0800 && address <= 16'h08FF) return {1'b1, 2'(ARITH)};
        if (address >= 16'h0A00 && address <= 16'h0AFF) return {1'b1, 2'(CORE)};
        if (address >= 16'h8000 && address <= 16'h9FFF) return {1'b1, 2'(CORE)};
        return 3'b000;
    endfunction

    // CROSSINGS
    // A request FIFO and a response FIFO per domain; a domain is down while
    // either FIFO flushes or its reset is seen in the host domain.
    logic [3:0]      push, write_ready, write_flushing, read_flushing, reset_seen, down;
    logic [53:0]     push_data [4];
    logic [4*38-1:0] answer_data;
    logic [3:0]      answer_valid;

    for (genvar d = 0; d < 4; d++) begin : g_domain
        logic [2:0] request_free;
        logic [2:0] request_level, response_free, response_level;
        logic       request_flushing, response_flushing;

        cdc_fifo #(.WIDTH(54), .DEPTH_LOG2(2)) request_fifo (
            .write_clk(host_clk), .write_reset(host_reset),
            .write_valid(push[d]), .write_data(push_data[d]), .write_commit(1'b0), .write_abort(1'b0),
            .write_ready(write_ready[d]), .write_free(request_free), .write_flushing(write_flushing[d]),
            .read_clk(domain_clk[d]), .read_reset(domain_reset[d]),
            .read_valid(request_valid[d]), .read_data(request_data[54*d +: 54]), .read_ready(request_ready[d]),
            .read_hold(1'b0), .read_level(request_level), .read_flushing(request_flushing)
        );

        cdc_fifo #(.WIDTH(38), .DEPTH_LOG2(2)) response_fifo (
            .write_clk(domain_clk[d]), .write_reset(domain_reset[d]),
            .write_valid(response_valid[d]), .write_data(response_data[38*d +: 38]),
            .write_commit(1'b0), .write_abort(1'b0),
            .write_ready(response_ready[d]), .write_free(response_free), .write_flushing(response_flushing),
            .read_clk(host_clk), .read_reset(host_reset),
            .read_valid(answer_valid[d]), .read_data(answer_data[38*d +: 38]), .read_ready(1'b1),
            .read_hold(1'b0), .read_level(response_level), .read_flushing(read_flushing[d])
        );

        sync_level reset_sync (.clk(host_clk), .in(domain_reset[d]), .out(reset_seen[d]));

        wire unused = &{1'b0, request_free, request_level, response_free, response_level,
                        request_flushing, response_flushing};
    end

    assign down = write_flushing | read_flushing | reset_seen;

    // ACCESS
    // One access is outstanding at a time. Answers carry the request's tag,
    // so that a late answer to an access that timed out is dropped.
    typedef enum logic [1:0] {IDLE, SEND, WAIT} state_t;
    state_t      state;
    logic [1:0]  target;
    logic [3:0]  tag;
    logic [6:0]  waited;
    logic [53:0] request;

    wire [2:0] decoded = domain_of(access_address);
    assign busy = state != IDLE;

    wire [37:0] answer     = answer_data[38*target +: 38];
    wire        answered   = answer_valid[target] && answer[37:34] == tag;

    always_comb begin
        for (int d = 0; d < 4; d++) begin
            push[d]      = 1'b0;
            push_data[d] = request;
            if (state == SEND && target == 2'(d)) push[d] = write_ready[d];
            if (snapshot && state == IDLE && !down[d]) begin
                push[d]      = write_ready[d];
                push_data[d] = {tag, snapshot_clear ? KIND_SNAPSHOT_CLEAR : KIND_SNAPSHOT, 48'd0};
            end
        end
    end

    always_ff @(posedge host_clk or posedge host_reset)
        if (host_reset) begin
            state            <= IDLE;
            target           <= 2'd0;
            tag              <= 4'd0;
            waited           <= 7'd0;
            request          <= '0;
            access_done      <= 1'b0;
            access_read_data <= 32'd0;
            access_status    <= 3'd0;
        end else begin
            access_done <= 1'b0;
            case (state)
                IDLE:
                    if (access_valid) begin
                        access_read_data <= 32'd0;
                        access_status    <= 3'd0;
                        if (!decoded[2]) begin
                            access_done      <= 1'b1;
                            access_status[1] <= 1'b1;
                        end else if (down[decoded[1:0]]) begin
                            access_done      <= 1'b1;
                            access_status[0] <= 1'b1;
                        end else begin
                            state   <= SEND;
                            target  <= decoded[1:0];
                            tag     <= tag + 4'd1;
                            waited  <= 7'd0;
                            request <= {tag + 4'd1, access_write ? KIND_WRITE : KIND_READ,
                                        access_address, access_write_data};
                        end
                    end
                default: begin
                    waited <= waited + 7'd1;
                    if (state == SEND && write_ready[target]) state <= WAIT;
                    if (down[target]) begin
                        state            <= IDLE;
                        access_done      <= 1'b1;
                        access_status[0] <= 1'b1;
                    end else if (state == WAIT && answered) begin
                        state            <= IDLE;
                        access_done      <= 1'b1;
                        access_read_data <= answer[31:0];
                        access_status[1] <= answer[33:32] == NO_SUCH_REGISTER;
                        access_status[0] <= answer[33:32] == IN_RESET;
                    end else if (waited == TIME_OUT - 7'd1) begin
                        state            <= IDLE;
                        access_done      <= 1'b1;
                        access_status[2] <= 1'b1;
                    end
                end
            endcase
        end
endmodule
