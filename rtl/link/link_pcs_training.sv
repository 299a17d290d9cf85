// Link training: eye search, word alignment, deskew, state handshake and link-down detection.
module link_pcs_training #(
  parameter int EYE_SYMBOLS    = 1024,  // symbols counted at each tap
  parameter int ALIGN_SYMBOLS  = 256,   // symbols allowed to find K28.5 at each tap
  parameter int SETTLE_SYMBOLS = 256,   // wait before a sweep, for the far end to send training sets
  parameter int SET_COUNT      = 16     // training sets of word alignment and of each handshake step
) (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic        training_enable,
  input  logic        retrain,

  // lane symbols, lane l in bit l
  input  logic        symbol_valid,
  input  logic [1:0]  lane_comma,      // K28.5 without error
  input  logic [1:0]  lane_error,
  output logic [1:0]  tap_load,
  output logic [1:0]  tap_step,
  output logic [1:0]  slip,
  output logic [13:0] lane_tap,        // lane l in 7l+6:7l, a cycle after each load or step

  // deskewed pairs
  input  logic        pair_valid,
  input  logic        skew_found,
  input  logic        skew_lane,
  input  logic [1:0]  skew_depth,
  output logic [2:0]  deskew_delay,
  output logic        deskew_lane,
  input  logic        set_received,
  input  logic [2:0]  set_state,       // searching, aligned, ready
  input  logic        unready_seen,
  input  logic        error_limit,
  input  logic        start_timeout,
  output logic        monitor_enable,

  // transmit
  input  logic        set_end,
  input  logic [7:0]  set_end_state,
  output logic [7:0]  training_state,

  output logic        link_up,
  output logic [2:0]  training_step,
  output logic        retrain_event
);

  localparam logic [7:0] SEARCHING = 8'h00;
  localparam logic [7:0] ALIGNED   = 8'h01;
  localparam logic [7:0] READY     = 8'h02;

  typedef enum logic [3:0] {
    OFF,
    SWEEP_START,
    SWEEP_SETTLE,
    SWEEP_ALIGN,
    SWEEP_COUNT,
    SWEEP_NEXT,
    SWEEP_MOVE,
    SWEEP_CENTRE,
    RETURN,
    WORD_ALIGN,
    DESKEW_MEASURE,
    DESKEW_CHECK,
    HANDSHAKE_ALIGNED,
    HANDSHAKE_READY,
    UP
  } state_t;

  state_t state;

  always_comb begin
    case (state)
      OFF:               training_step = 3'd0;
      WORD_ALIGN:        training_step = 3'd2;
      DESKEW_MEASURE,
      DESKEW_CHECK:      training_step = 3'd3;
      HANDSHAKE_ALIGNED: training_step = 3'd4;
      HANDSHAKE_READY:   training_step = 3'd5;
      UP:                training_step = 3'd6;
      default:           training_step = 3'd1;
    endcase
    case (state)
      HANDSHAKE_ALIGNED:   training_state = ALIGNED;
      HANDSHAKE_READY, UP: training_state = READY;
      default:             training_state = SEARCHING;
    endcase
  end

  // COUNTDOWN
  // One count serves the symbol waits of the sweep and word alignment and
  // the pair waits of deskew and handshake, which never overlap. It loads on
  // the cycle after the state machine names the wait, to keep the state
  // logic out of its path, and its zero flag is not looked at on that cycle.
  typedef enum logic [2:0] {
    WAIT_SETTLE,
    WAIT_ALIGN,
    WAIT_EYE,
    WAIT_MOVE,
    WAIT_WORD,
    WAIT_SKEW,
    WAIT_CHECK,
    WAIT_SET
  } wait_t;

  function automatic int wait_length(input wait_t name);
    case (name)
      WAIT_SETTLE: wait_length = SETTLE_SYMBOLS;
      WAIT_ALIGN:  wait_length = ALIGN_SYMBOLS;
      WAIT_EYE:    wait_length = EYE_SYMBOLS;
      WAIT_MOVE:   wait_length = 8;
      WAIT_WORD:   wait_length = 65536;
      WAIT_SKEW:   wait_length = 12;
      WAIT_CHECK:  wait_length = 32;
      default:     wait_length = 128;
    endcase
  endfunction

  // The load value of each wait, less one for the symbol or pair of the
  // load cycle, with its zero flag. The table is built from constants, so
  // that the load needs no subtractor.
  function automatic logic [16:0] load_entry(input int index);
    int length;
    length = wait_length(wait_t'(index / 2));
    if (index % 2 == 1 && length > 1) load_entry = {length == 2, 16'(length - 2)};
    else                              load_entry = {length == 1, 16'(length - 1)};
  endfunction

  logic [16:0] load_value [16];

  for (genvar index = 0; index < 16; index++) begin : load_table
    assign load_value[index] = load_entry(index);
  end

  wait_t       wait_name;
  logic [15:0] count;
  logic        count_zero, count_load, count_valid;
  logic        symbols_over, symbols_done, pairs_done;

  assign count_valid  = (wait_name >= WAIT_SKEW) ? pair_valid : symbol_valid;
  assign symbols_over = count_zero && !count_load;
  assign symbols_done = symbol_valid && symbols_over;
  assign pairs_done   = pair_valid && count_zero && !count_load;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      count      <= 16'd0;
      count_zero <= 1'b1;
    end else if (count_load) begin
      {count_zero, count} <= load_value[{wait_name, count_valid}];
    end else if (count_valid && !count_zero) begin
      count      <= count - 16'd1;
      count_zero <= count == 16'd1;
    end

  // PER LANE
  logic [6:0]  sweep_tap;
  logic [1:0]  comma_found, tap_bad, lane_slipping, sets_full, arrived, at_centre;
  logic [1:0]  slipped, settled_comma;
  logic [3:0]  since_comma [2];
  logic [4:0]  good_sets   [2];

  for (genvar l = 0; l < 2; l++) begin : lane_flags
    assign lane_slipping[l] = since_comma[l] == 4'd15;
    assign settled_comma[l] = lane_comma[l] && (!slipped[l] || since_comma[l][3]);
    assign sets_full[l]     = good_sets[l] == 5'(SET_COUNT);
  end

  // A lane's tap follows the sweep until it has arrived at its centre,
  // which the sweep tap held in the cycle before the arrival.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) lane_tap <= 14'd0;
    else
      for (int l = 0; l < 2; l++)
        if (!arrived[l]) lane_tap[7*l +: 7] <= sweep_tap;

  // HANDSHAKE
  logic        skew_seen, best_skew_lane;
  logic [1:0]  best_skew_depth;
  logic [1:0]  sets_checked;
  logic        received_full, sent_full;
  logic [5:0]  slip_count;
  logic [1:0]  attempt;
  logic [1:0]  cycle_count;

  // The handshake counts received sets in good_sets[0] and sent sets in
  // good_sets[1], which word alignment has finished with.
  assign received_full = sets_full[0];
  assign sent_full     = sets_full[1];

  // A link that was up, or a retrain asked for by the host, counts as a
  // retrain. A failed step starts the sweep again without counting. The
  // request is registered, so the restart follows its cause by one cycle.
  logic restart;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) restart <= 1'b0;
    else            restart <= !restart && state != OFF &&
                               (retrain || (state == UP && (error_limit || start_timeout || unready_seen)));

  // EYE RECORD
  // A run of n good taps that ends at the current tap has its centre n/2
  // taps back, rounded down, so the centre of the widest run is taken when
  // the run grows. A run never outgrows the widest, so it takes over when
  // it equals it.

  // The lanes share one datapath. Their records sit in two places and swap
  // in each of two cycles, so that the record in place 0 is always the one
  // updated, lane 0's in the sweep step and lane 1's in the cycle after.
  // The sweep tap has moved on by then unless it was the last, so the
  // second update takes one off.
  logic        eye_first, eye_second, eye_step, clear_first, clear_second, eye_clear;
  logic        tap_moved, eye_bad, eye_take, eye_borrow;
  logic [7:0]  run_length  [2];
  logic [7:0]  best_length [2];
  logic [6:0]  centre      [2];
  logic [7:0]  next_length;
  logic [6:0]  next_centre;

  assign eye_first   = training_enable && !restart && state == SWEEP_NEXT;
  assign clear_first = training_enable && !restart && state == SWEEP_START;
  assign eye_step    = eye_first || eye_second;
  assign eye_clear   = clear_first || clear_second;
  assign eye_bad     = eye_second ? tap_bad[1] : tap_bad[0];
  assign eye_take    = !eye_bad && run_length[0] == best_length[0];
  assign eye_borrow  = eye_second && tap_moved;
  assign next_length = run_length[0] + 8'd1;
  assign next_centre = sweep_tap - next_length[7:1] - 7'(eye_borrow);

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      eye_second   <= 1'b0;
      clear_second <= 1'b0;
      tap_moved    <= 1'b0;
      for (int place = 0; place < 2; place++) begin
        run_length[place]  <= 8'd0;
        best_length[place] <= 8'd0;
        centre[place]      <= 7'd0;
      end
    end else begin
      eye_second   <= eye_first;
      clear_second <= clear_first;
      if (eye_first) tap_moved <= sweep_tap != 7'd127;
      if (eye_clear || eye_step) begin
        run_length[0]  <= run_length[1];
        best_length[0] <= best_length[1];
        centre[0]      <= centre[1];
        run_length[1]  <= (eye_clear || eye_bad) ? 8'd0 : next_length;
        best_length[1] <= eye_clear ? 8'd0 : eye_take ? next_length : best_length[0];
        centre[1]      <= eye_take && !eye_clear ? next_centre : centre[0];
      end
    end

  // The comparison is registered. It is looked at every fourth cycle, and
  // its inputs change only then.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) at_centre <= 2'b00;
    else
      for (int l = 0; l < 2; l++)
        at_centre[l] <= arrived[l] || sweep_tap == centre[l];

  // STATE
  task automatic wait_for(input wait_t name);
    wait_name  <= name;
    count_load <= 1'b1;
  endtask

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      state           <= OFF;
      wait_name       <= WAIT_SETTLE;
      count_load      <= 1'b0;
      cycle_count     <= 2'd0;
      sweep_tap       <= 7'd0;
      slip_count      <= 6'd0;
      attempt         <= 2'd0;
      comma_found     <= 2'b00;
      slipped         <= 2'b00;
      tap_bad         <= 2'b00;
      arrived         <= 2'b00;
      skew_seen       <= 1'b0;
      best_skew_lane  <= 1'b0;
      best_skew_depth <= 2'd0;
      sets_checked    <= 2'd0;
      deskew_delay    <= 3'd0;
      deskew_lane     <= 1'b0;
      tap_load        <= 2'b00;
      tap_step        <= 2'b00;
      slip            <= 2'b00;
      link_up         <= 1'b0;
      monitor_enable  <= 1'b0;
      retrain_event   <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        since_comma[l] <= 4'd0;
        good_sets[l]   <= 5'd0;
      end
    end else begin
      tap_load      <= 2'b00;
      tap_step      <= 2'b00;
      slip          <= 2'b00;
      retrain_event <= 1'b0;
      count_load    <= 1'b0;

      case (state)
        OFF:
          state <= SWEEP_START;

        // EYE SEARCH
        SWEEP_START: begin
          tap_load  <= 2'b11;
          sweep_tap <= 7'd0;
          arrived   <= 2'b00;
          wait_for(WAIT_SETTLE);
          state     <= SWEEP_SETTLE;
        end

        // Symbols still in the pipeline were sampled at the old tap.
        SWEEP_SETTLE, SWEEP_MOVE:
          if (symbols_done) begin
            comma_found <= 2'b00;
            slipped     <= 2'b00;
            wait_for(WAIT_ALIGN);
            for (int l = 0; l < 2; l++) since_comma[l] <= 4'd0;
            state <= SWEEP_ALIGN;
          end

        // Each lane slips until K28.5 lands on a symbol boundary, so that
        // the count that follows sees sampling errors and not framing. For
        // eight symbols after a slip a K28.5 is not taken, because it may
        // still come from the old offset while the slip makes its way down
        // the receive pipeline, and the count would then run misaligned.
        SWEEP_ALIGN:
          if (symbol_valid) begin
            for (int l = 0; l < 2; l++)
              if (settled_comma[l])
                comma_found[l] <= 1'b1;
              else if (!comma_found[l]) begin
                since_comma[l] <= since_comma[l] + 4'd1;
                slip[l]        <= lane_slipping[l];
                if (lane_slipping[l]) slipped[l] <= 1'b1;
              end
            if ((comma_found | settled_comma) == 2'b11 || symbols_over) begin
              tap_bad <= ~(comma_found | settled_comma);
              wait_for(WAIT_EYE);
              state   <= SWEEP_COUNT;
            end
          end

        SWEEP_COUNT:
          if (symbol_valid) begin
            tap_bad <= tap_bad | lane_error;
            if (symbols_over) state <= SWEEP_NEXT;
          end

        SWEEP_NEXT:
          if (sweep_tap == 7'd127)
            state <= SWEEP_CENTRE;
          else begin
            sweep_tap <= sweep_tap + 7'd1;
            tap_step  <= 2'b11;
            wait_for(WAIT_MOVE);
            state     <= SWEEP_MOVE;
          end

        // Lane 1's record is written in this cycle.
        SWEEP_CENTRE:
          if (best_length[1] == 8'd0 || (!eye_take && best_length[0] == 8'd0))
            state <= SWEEP_START;
          else begin
            tap_load    <= 2'b11;
            sweep_tap   <= 7'd0;
            arrived     <= 2'b00;
            cycle_count <= 2'd1;
            state       <= RETURN;
          end

        // Back to tap 0, then one step every fourth cycle for each lane
        // short of its centre. The sweep tap counts the steps.
        RETURN: begin
          cycle_count <= cycle_count + 2'd1;
          if (cycle_count == 2'd0) begin
            tap_step  <= ~at_centre;
            arrived   <= at_centre;
            sweep_tap <= sweep_tap + 7'd1;
            if (at_centre == 2'b11) begin
              slip_count <= 6'd0;
              wait_for(WAIT_WORD);
              for (int l = 0; l < 2; l++) begin
                since_comma[l] <= 4'd0;
                good_sets[l]   <= 5'd0;
              end
              state <= WORD_ALIGN;
            end
          end
        end

        // WORD ALIGNMENT
        WORD_ALIGN:
          if (symbol_valid) begin
            for (int l = 0; l < 2; l++)
              if (lane_comma[l]) begin
                since_comma[l] <= 4'd0;
                if (!sets_full[l]) good_sets[l] <= good_sets[l] + 5'd1;
              end else begin
                since_comma[l] <= since_comma[l] + 4'd1;
                slip[l]        <= lane_slipping[l];
                if (lane_error[l] || lane_slipping[l]) good_sets[l] <= 5'd0;
              end
            if (lane_slipping != 2'b00) slip_count <= slip_count + 6'd1;
            if (sets_full == 2'b11) begin
              wait_for(WAIT_SKEW);
              attempt      <= 2'd0;
              skew_seen    <= 1'b0;
              deskew_delay <= 3'd0;
              deskew_lane  <= 1'b0;
              state        <= DESKEW_MEASURE;
            end else if (slip_count == 6'd40 || symbols_over)
              state <= SWEEP_START;
          end

        // DESKEW
        DESKEW_MEASURE: begin
          if (skew_found && (!skew_seen || skew_depth < best_skew_depth)) begin
            skew_seen       <= 1'b1;
            best_skew_lane  <= skew_lane;
            best_skew_depth <= skew_depth;
          end
          if (pairs_done) begin
            sets_checked <= 2'd0;
            if (skew_seen) begin
              deskew_lane  <= best_skew_lane;
              deskew_delay <= {1'b0, best_skew_depth};
              wait_for(WAIT_CHECK);
              state        <= DESKEW_CHECK;
            end else
              state <= SWEEP_START;
          end
        end

        // The parser reports a set on the cycle after its last pair.
        DESKEW_CHECK: begin
          if (set_received && sets_checked != 2'd2) sets_checked <= sets_checked + 2'd1;
          if (sets_checked == 2'd2) begin
            good_sets[0]   <= 5'd0;
            monitor_enable <= 1'b1;
            wait_for(WAIT_SET);
            state          <= HANDSHAKE_ALIGNED;
          end else if (pairs_done) begin
            wait_for(WAIT_SKEW);
            skew_seen    <= 1'b0;
            deskew_delay <= 3'd0;
            attempt      <= attempt + 2'd1;
            if (attempt == 2'd3) state <= SWEEP_START;
            else                 state <= DESKEW_MEASURE;
          end
        end

        // HANDSHAKE
        HANDSHAKE_ALIGNED:
          if (error_limit || pairs_done) begin
            monitor_enable <= 1'b0;
            state          <= SWEEP_START;
          end else if (set_received) begin
            wait_for(WAIT_SET);
            if (set_state[0])
              good_sets[0] <= 5'd0;
            else if (set_state[1] || set_state[2]) begin
              good_sets[0] <= good_sets[0] + 5'd1;
              if (good_sets[0] == 5'(SET_COUNT - 1)) begin
                good_sets[0] <= 5'd0;
                good_sets[1] <= 5'd0;
                state        <= HANDSHAKE_READY;
              end
            end
          end

        // The far end keeps sending ready sets until it has seen enough of
        // ours, so this end sends as many before it comes up.
        HANDSHAKE_READY:
          if (error_limit || pairs_done) begin
            monitor_enable <= 1'b0;
            state          <= SWEEP_START;
          end else begin
            if (set_received) begin
              wait_for(WAIT_SET);
              if (set_state[0])                        good_sets[0] <= 5'd0;
              else if (set_state[2] && !received_full) good_sets[0] <= good_sets[0] + 5'd1;
            end
            if (set_end && set_end_state == READY && !sent_full)
              good_sets[1] <= good_sets[1] + 5'd1;
            if (set_end && sent_full && received_full) begin
              link_up <= 1'b1;
              state   <= UP;
            end
          end

        UP: ;

        default:
          state <= OFF;
      endcase

      // A disable or a restart takes priority in the state and in every
      // output. The step's own counts and flags may still move in that cycle,
      // because each is set again before it is next used, and this keeps the
      // two conditions out of their logic.
      if (!training_enable || restart) begin
        tap_load       <= 2'b00;
        tap_step       <= 2'b00;
        slip           <= 2'b00;
        sweep_tap      <= sweep_tap;
        arrived        <= arrived;
        deskew_delay   <= deskew_delay;
        deskew_lane    <= deskew_lane;
        link_up        <= 1'b0;
        monitor_enable <= 1'b0;
        retrain_event  <= training_enable;
        state          <= state_t'(training_enable ? SWEEP_START : OFF);
      end
    end

endmodule
