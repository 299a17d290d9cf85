// Core side of the time unit: raw and card time, the servo, the event log and the time registers.
module time_unit (
  input  logic         core_clk,
  input  logic         core_reset,

  // entries of the ten links from their crossing FIFOs, link l in bits 39l+38:39l
  input  logic [9:0]   entry_valid,
  input  logic [389:0] entry_word,
  output logic [9:0]   entry_take,
  output logic [9:0]   entry_hold,

  input  logic [63:0]  side_phase,        // 2^-16 ns, signed, left in 31:0 and right in 63:32
  input  logic         rearm,             // a channel re-armed, one cycle
  input  logic [4:0]   rearm_channel,

  // register bus
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,
  output logic [1:0]   reg_status,
  input  logic         snapshot,
  input  logic         snapshot_clear,

  // card tick for the rest of the core
  output logic [31:0]  tick,

  // raw time bases of the link sides
  output logic         epoch,
  output logic         epoch_value_valid,
  output logic [31:0]  epoch_value
);

  logic        apply, apply_step, apply_new_slew;
  logic [31:0] apply_slew;
  logic [63:0] step_tick, step_ns, raw_ns;
  logic [15:0] period_tick;
  logic [35:0] step_phase;
  logic [79:0] card_time;

  logic        servo_enabled, servo_forced;
  logic [3:0]  servo_forced_link, servo_link, offset_address;
  logic        offset_busy;
  logic [1:0]  servo_state;
  logic [31:0] offset_data;

  logic        event_valid, event_remove;
  logic [31:0] event_code, oldest_code;
  logic [9:0]  event_count;
  logic [63:0] oldest_ns;

  time_card_clock card_clock (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .apply             (apply),
    .apply_slew        (apply_slew),
    .apply_new_slew    (apply_new_slew),
    .apply_step        (apply_step),
    .step_tick         (step_tick),
    .step_phase        (step_phase),
    .step_ns           (step_ns),
    .period_tick       (period_tick),
    .raw_ns            (raw_ns),
    .tick              (tick),
    .card_time         (card_time),
    .epoch             (epoch),
    .epoch_value_valid (epoch_value_valid),
    .epoch_value       (epoch_value)
  );

  time_servo servo (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .period_tick    (period_tick),
    .raw_ns         (raw_ns),
    .card_time      (card_time),
    .entry_valid    (entry_valid),
    .entry_word     (entry_word),
    .entry_take     (entry_take),
    .entry_hold     (entry_hold),
    .side_phase     (side_phase),
    .enabled        (servo_enabled),
    .forced         (servo_forced),
    .forced_link    (servo_forced_link),
    .apply          (apply),
    .apply_slew     (apply_slew),
    .apply_new_slew (apply_new_slew),
    .apply_step     (apply_step),
    .step_tick      (step_tick),
    .step_phase     (step_phase),
    .step_ns        (step_ns),
    .state          (servo_state),
    .link           (servo_link),
    .offset_address (offset_address),
    .offset_data    (offset_data),
    .offset_busy    (offset_busy),
    .event_valid    (event_valid),
    .event_code     (event_code)
  );

  time_event_log event_log (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .card_ns       (card_time[79:16]),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .rearm         (rearm),
    .rearm_channel (rearm_channel),
    .count         (event_count),
    .oldest_ns     (oldest_ns),
    .oldest_code   (oldest_code),
    .remove        (event_remove)
  );

  time_registers registers (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_done          (reg_done),
    .reg_read_data     (reg_read_data),
    .reg_status        (reg_status),
    .snapshot          (snapshot),
    .snapshot_clear    (snapshot_clear),
    .card_time         (card_time),
    .tick              (tick),
    .servo_enabled     (servo_enabled),
    .servo_forced      (servo_forced),
    .servo_forced_link (servo_forced_link),
    .servo_state       (servo_state),
    .servo_link        (servo_link),
    .offset_address    (offset_address),
    .offset_data       (offset_data),
    .offset_busy       (offset_busy),
    .event_count       (event_count),
    .event_ns          (oldest_ns),
    .event_code        (oldest_code),
    .event_remove      (event_remove)
  );

endmodule
