// Egress bus words from the buffer, with SECDED correction, filler and the phase sample completion.
module egress_output (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [15:0] latency,

  // word read issued this cycle
  input  logic        request_valid,
  input  logic [4:0]  request_channel,
  input  logic        request_first,      // first payload word, header read alongside
  input  logic        request_marked,     // the cell completes a phase sample
  // slot check of a first word, two cycles after its request
  input  logic        first_missing,

  input  logic        payload_valid,
  input  logic [71:0] payload,
  input  logic        header_valid,
  input  logic [71:0] header,

  output logic [4:0]  readout_channel,    // the sample's channel
  input  logic [31:0] readout_tick,
  input  logic [47:0] readout_residue,
  output logic        sample_done_valid,
  output logic        sample_done_missing,
  output logic [4:0]  sample_done_channel,

  output logic        egress_valid,
  output logic [4:0]  egress_channel,
  output logic [63:0] egress_data,
  output logic        sample_valid,       // a sample completed, for PHASE_SAMPLE
  output logic [4:0]  sample_channel,
  output logic [15:0] sample_error,
  output logic        phase_valid,        // the same sample with its residue, for the DPLL port
  output logic [4:0]  phase_channel,
  output logic [15:0] phase_error,
  output logic [47:0] phase_residue,
  output logic [31:0] phase_tick,         // its record tick
  output logic [1:0]  ecc_corrected,
  output logic [1:0]  ecc_uncorrected
);

  // A request's buffer words arrive six cycles after it and leave the
  // decoders two cycles later.
  localparam int DEPTH = 8;

  // FILLER DECISION
  // Later words of a cell take the flag that the cell's first word left,
  // which is set one cycle before the second word can look.
  logic [31:0] channel_missing;
  logic        stage_valid [2];
  logic [4:0]  stage_channel [2];
  logic        stage_first [2];
  logic        stage_marked [2];
  logic        word_missing;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      for (int s = 0; s < 2; s++) begin
        stage_valid[s]   <= 1'b0;
        stage_channel[s] <= '0;
        stage_first[s]   <= 1'b0;
        stage_marked[s]  <= 1'b0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_channel[0] <= request_channel;
      stage_first[0]   <= request_first && request_valid;
      stage_marked[0]  <= request_marked && request_valid;
      for (int s = 1; s < 2; s++) begin
        stage_valid[s]   <= stage_valid[s-1];
        stage_channel[s] <= stage_channel[s-1];
        stage_first[s]   <= stage_first[s-1];
        stage_marked[s]  <= stage_marked[s-1];
      end
    end

  assign word_missing = stage_first[1] ? first_missing : channel_missing[stage_channel[1]];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) channel_missing <= '0;
    else if (stage_first[1]) channel_missing[stage_channel[1]] <= first_missing;

  // DELAY TO THE DECODERS
  logic       late_valid [DEPTH-2];
  logic [4:0] late_channel [DEPTH-2];
  logic       late_missing [DEPTH-2];
  logic       late_first [DEPTH-2];
  logic       late_marked [DEPTH-2];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      for (int s = 0; s < DEPTH - 2; s++) begin
        late_valid[s]   <= 1'b0;
        late_channel[s] <= '0;
        late_missing[s] <= 1'b0;
        late_first[s]   <= 1'b0;
        late_marked[s]  <= 1'b0;
      end
    end else begin
      late_valid[0]   <= stage_valid[1];
      late_channel[0] <= stage_channel[1];
      late_missing[0] <= word_missing;
      late_first[0]   <= stage_first[1];
      late_marked[0]  <= stage_marked[1];
      for (int s = 1; s < DEPTH - 2; s++) begin
        late_valid[s]   <= late_valid[s-1];
        late_channel[s] <= late_channel[s-1];
        late_missing[s] <= late_missing[s-1];
        late_first[s]   <= late_first[s-1];
        late_marked[s]  <= late_marked[s-1];
      end
    end

  // DECODERS
  logic        data_valid;
  logic [63:0] data;
  logic        data_corrected, data_uncorrected;
  logic        stamp_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] header_data;          // only the stamp is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic        header_corrected, header_uncorrected;

  egress_secded_decoder payload_decoder (
    .core_clk, .core_reset,
    .word_valid (payload_valid), .word (payload),
    .data_valid, .data, .corrected (data_corrected), .uncorrected (data_uncorrected)
  );

  egress_secded_decoder header_decoder (
    .core_clk, .core_reset,
    .word_valid (header_valid), .word (header),
    .data_valid (stamp_valid), .data (header_data),
    .corrected (header_corrected), .uncorrected (header_uncorrected)
  );

  // EGRESS BUS
  logic [4:0] out_channel;
  logic       out_missing;
  logic       out_first;
  logic       out_marked;

  assign out_channel = late_channel[DEPTH-3];
  assign out_missing = late_missing[DEPTH-3];
  assign out_first   = late_first[DEPTH-3];
  assign out_marked  = late_marked[DEPTH-3];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      egress_valid    <= 1'b0;
      egress_channel  <= '0;
      ecc_corrected   <= '0;
      ecc_uncorrected <= '0;
    end else begin
      egress_valid    <= data_valid;
      egress_channel  <= out_channel;
      ecc_corrected   <= 2'(data_valid && !out_missing && data_corrected)
                       + 2'(stamp_valid && !out_missing && header_corrected);
      ecc_uncorrected <= 2'(data_valid && !out_missing && data_uncorrected)
                       + 2'(stamp_valid && !out_missing && header_uncorrected);
    end

  always_ff @(posedge core_clk) egress_data <= out_missing ? 64'd0 : data;

  // PHASE SAMPLE
  // The sample's tick and residue are read from the NCO a cycle before the
  // header leaves its decoder.
  logic [31:0] sample_tick;
  logic [31:0] sample_tick_held;
  logic [47:0] sample_residue;
  logic [47:0] sample_residue_held;
  logic        complete;
  logic [4:0]  complete_channel;
  logic [31:0] due;
  logic [31:0] difference;

  assign readout_channel = late_channel[DEPTH-5];

  always_ff @(posedge core_clk) begin
    sample_tick    <= readout_tick;
    sample_residue <= readout_residue;
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      complete            <= 1'b0;
      complete_channel    <= '0;
      sample_done_valid   <= 1'b0;
      sample_done_missing <= 1'b0;
      sample_done_channel <= '0;
    end else begin
      complete            <= stamp_valid && out_first && out_marked && !out_missing;
      complete_channel    <= out_channel;
      sample_done_valid   <= data_valid && out_first && out_marked;
      sample_done_missing <= out_missing;
      sample_done_channel <= out_channel;
    end

  always_ff @(posedge core_clk) begin
    due              <= header_data[39:8] + 32'(latency);
    sample_tick_held <= sample_tick;
    sample_residue_held <= sample_residue;
  end

  assign difference = sample_tick_held - due;

  logic [15:0] saturated;

  always_comb
    if (!difference[31] && difference[30:15] != '0)     saturated = 16'h7FFF;
    else if (difference[31] && difference[30:15] != '1) saturated = 16'h8000;
    else                                                saturated = difference[15:0];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      sample_valid   <= 1'b0;
      sample_channel <= '0;
      sample_error   <= '0;
    end else begin
      sample_valid   <= complete;
      sample_channel <= complete_channel;
      sample_error   <= saturated;
    end

  // HAND-OVER
  // The DPLL port keeps each channel's latest sample until the update tick,
  // so a sample goes over in the cycle that it completes.
  always_ff @(posedge core_clk) begin
    phase_residue <= sample_residue_held;
    phase_tick    <= sample_tick_held;
  end

  assign phase_valid   = sample_valid;
  assign phase_channel = sample_channel;
  assign phase_error   = sample_error;

endmodule
