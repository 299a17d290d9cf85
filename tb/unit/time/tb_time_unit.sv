// Core side of the time unit with its servo and card clock state brought out for the model comparison.
module tb_time_unit (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [9:0]   entry_valid,
  input  logic [389:0] entry_word,
  output logic [9:0]   entry_take,
  output logic [9:0]   entry_hold,
  input  logic [63:0]  side_phase,
  input  logic         rearm,
  input  logic [4:0]   rearm_channel,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,
  output logic [1:0]   reg_status,
  input  logic         snapshot,
  output logic [31:0]  tick,
  output logic         epoch,
  output logic         epoch_value_valid,
  output logic [31:0]  epoch_value,

  output logic [63:0]  card_tick,
  output logic [35:0]  card_phase,
  output logic [31:0]  slew,
  output logic [79:0]  card_time,
  output logic [63:0]  raw_ns,
  output logic [1:0]   servo_state,
  output logic [3:0]   servo_link,
  output logic [31:0]  servo_integral,
  output logic [31:0]  servo_correction,
  output logic         apply,
  output logic         apply_step,
  output logic [3:0]   commit_step,
  output logic [3:0]   commit_link,
  output logic [46:0]  commit_offset_low
);

  time_unit unit (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .entry_valid       (entry_valid),
    .entry_word        (entry_word),
    .entry_take        (entry_take),
    .entry_hold        (entry_hold),
    .side_phase        (side_phase),
    .rearm             (rearm),
    .rearm_channel     (rearm_channel),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_done          (reg_done),
    .reg_read_data     (reg_read_data),
    .reg_status        (reg_status),
    .snapshot          (snapshot),
    .snapshot_clear    (1'b0),
    .tick              (tick),
    .epoch             (epoch),
    .epoch_value_valid (epoch_value_valid),
    .epoch_value       (epoch_value)
  );

  assign card_tick        = unit.card_clock.card_tick;
  assign card_phase       = unit.card_clock.phase;
  assign slew             = unit.card_clock.slew;
  assign card_time        = unit.card_clock.card_time;
  assign raw_ns           = unit.card_clock.raw_ns;
  assign servo_state      = unit.servo.state;
  assign servo_link       = unit.servo.link;
  assign servo_integral   = unit.servo.integral;
  assign servo_correction = unit.servo.correction;
  assign apply            = unit.servo.apply;
  assign apply_step       = unit.servo.apply_step;
  assign commit_step      = 4'(unit.servo.commit_step);
  assign commit_link      = unit.servo.commit_link;
  assign commit_offset_low = unit.servo.offset_low;

endmodule
