// Playout buffer of 2,048 slots of eight words, with pipelined fan-out and read mux.
module egress_buffer (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        write_capture,    // a whole cell in write_cell
  input  logic        write_valid,      // the captured cell is written, the cycle after
  input  logic [10:0] write_slot,
  input  logic [8*72-1:0] write_cell,

  input  logic        read_valid,    // payload word read_word (1 to 7) of read_slot
  input  logic        read_header,   // header of read_slot alongside
  input  logic [10:0] read_slot,
  input  logic [2:0]  read_word,
  output logic        payload_valid,
  output logic [71:0] payload,
  output logic        header_valid,
  output logic [71:0] header
);

  // Word k of every slot lives in row k, so a header and a payload word of one
  // slot can be read in the same cycle. A write reaches its blocks on the
  // second edge after write_valid, a read on the third edge after its
  // request, and read data appears six cycles after a request.

  // WRITE FAN-OUT
  // A cell is written whole, each word into its row, in one cycle. Each row
  // takes its word on the capture and its own copy of the slot and the
  // enable on the decision a cycle later. The slot copies reset to
  // different values, so that synthesis keeps them apart and each can sit
  // beside its row.
  logic [7:0]  row_write_enable;
  logic [10:0] row_write_address [8];
  logic [71:0] row_write_data [8];

  for (genvar k = 0; k < 8; k++) begin : write_row
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        row_write_enable[k]  <= 1'b0;
        row_write_address[k] <= 11'(k);
      end else begin
        row_write_enable[k]  <= write_valid;
        row_write_address[k] <= write_slot;
      end

    always_ff @(posedge core_clk)
      if (write_capture) row_write_data[k] <= write_cell[72*k +: 72];
  end

  // READ FAN-OUT
  logic [1:0]  half_read_valid;
  logic        half_read_header;
  logic [10:0] half_read_slot [2];
  logic [2:0]  half_read_word [2];
  logic [7:0]  row_read_enable;
  logic [10:0] row_read_address [8];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) half_read_header <= 1'b0;
    else            half_read_header <= read_header;

  for (genvar h = 0; h < 2; h++) begin : read_half
    logic take;
    logic take_header;
    assign take        = read_valid && (read_word[2] == h[0]);
    assign take_header = (h == 0) && read_header;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) half_read_valid[h] <= 1'b0;
      else            half_read_valid[h] <= take;

    always_ff @(posedge core_clk)
      if (take || take_header) begin
        half_read_slot[h] <= read_slot;
        half_read_word[h] <= read_word;
      end
  end

  for (genvar k = 0; k < 8; k++) begin : read_row
    logic take;
    if (k == 0) begin : header_row
      assign take = half_read_header;
    end else begin : payload_row
      assign take = half_read_valid[k/4] && (half_read_word[k/4][1:0] == 2'(k % 4));
    end

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) row_read_enable[k] <= 1'b0;
      else            row_read_enable[k] <= take;

    always_ff @(posedge core_clk)
      if (take) row_read_address[k] <= half_read_slot[k/4];
  end

  // ROWS
  logic [71:0] row_read_data [8];
  logic [71:0] row_output [8];
  logic [7:0]  block_select;
  logic [7:0]  output_select;

  for (genvar k = 0; k < 8; k++) begin : row
    egress_buffer_row storage (
      .core_clk,
      .write_enable  (row_write_enable[k]),
      .write_address (row_write_address[k]),
      .write_data    (row_write_data[k]),
      .read_enable   (row_read_enable[k]),
      .read_address  (row_read_address[k]),
      .read_data     (row_read_data[k])
    );

    // Each block output goes straight into a register beside it, because the
    // block's clock-to-output leaves no time for logic on the way. A payload
    // row that was not read registers zero, so the read mux below is a plain
    // OR.
    if (k == 0) begin : header_output
      always_ff @(posedge core_clk) row_output[k] <= row_read_data[k];
    end else begin : payload_output
      always_ff @(posedge core_clk)
        if (!block_select[k]) row_output[k] <= '0;
        else                  row_output[k] <= row_read_data[k];
    end
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      block_select  <= '0;
      output_select <= '0;
    end else begin
      block_select  <= row_read_enable;
      output_select <= block_select;
    end

  // READ MUX
  logic [71:0] low_group;
  logic [71:0] high_group;
  logic [71:0] header_stage;
  logic        payload_stage_valid;
  logic        header_stage_valid;

  always_ff @(posedge core_clk) begin
    low_group  <= row_output[1] | row_output[2] | row_output[3] | row_output[4];
    high_group <= row_output[5] | row_output[6] | row_output[7];
    header_stage <= row_output[0];
    payload     <= low_group | high_group;
    header      <= header_stage;
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      payload_stage_valid <= 1'b0;
      header_stage_valid  <= 1'b0;
      payload_valid       <= 1'b0;
      header_valid        <= 1'b0;
    end else begin
      payload_stage_valid <= |output_select[7:1];
      header_stage_valid  <= output_select[0];
      payload_valid       <= payload_stage_valid;
      header_valid        <= header_stage_valid;
    end

endmodule
