module bf_training #(
  parameter int PATTERN_WAIT = 4096,
  parameter int SETTLE_WORDS = 8,
  parameter int RETRY_WAIT = 1 << 20,
  parameter int MIN_EYE = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture_enable_core,
  input  logic         trigger_mode_core,
  input  logic [9:0]   sequence_length_core,
  input  logic [10:0]  window_core,
  input  logic         trigger_trained_core,
  input  logic [6:0]   trigger_tap_core,
  input  logic [6:0]   trigger_offset_core,
  input  logic         training_request_core,
  input  logic [2:0]   check_length_core,
  output logic         capture_enable,
  output logic         pulse_mode,
  output logic [9:0]   sequence_length,
  output logic [10:0]  window,
  input  logic         left_good_async,
  input  logic         right_good_async,
  output logic         left_good,
  output logic         right_good,
  input  logic         capturing,
  input  logic [63:0]  left_words,
  input  logic [3:0]   trigger_word,
  input  logic [63:0]  right_words,
  output logic         fifo_run,
  input  logic         fifo_running,
  input  logic         fifo_stopped,
  output logic [32:0]  delay_loadn,
  output logic [32:0]  delay_move,
  output logic         delay_direction,
  output logic         setting_write,
  output logic [5:0]   setting_index,
  output logic [6:0]   setting_value,
  output logic         train_out,
  output logic         trigger_mute,
  output logic         trained,
  output logic         training,
  output logic         failed,
  output logic [5:0]   fail_stream,
  output logic [32:0][6:0] stream_taps,
  output logic [32:0][7:0] eye_widths,
  output logic [32:0]      eye_limits,
  output logic             eye_limit,
  output logic [32:0][7:0] low_margins,
  output logic [32:0][7:0] high_margins,
  output logic [32:0]      low_estimated,
  output logic [32:0]      high_estimated
);

  // the training of commit 8a078ad, which samples every eye at the centre of its longest run,
  // renamed to bf_training_centre by run.sh centre
  bf_training_centre #(
    .PATTERN_WAIT(PATTERN_WAIT), .SETTLE_WORDS(SETTLE_WORDS), .RETRY_WAIT(RETRY_WAIT), .MIN_EYE(MIN_EYE)
  ) centre (.*);

  assign low_margins = '0;
  assign high_margins = '0;
  assign low_estimated = '0;
  assign high_estimated = '0;

endmodule
