// One bank's queue and read-modify-write pipeline, the unit for the proof of the queue's gates.
module queue_bank #(
  parameter int PEAK_LANES = 2,
  parameter int BANK = 0,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [PEAK_LANES-1:0]               merged_valid,
  input  logic [PEAK_LANES-1:0][11:0]         merged_bin,
  input  logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
  input  logic                                op_valid,
  input  logic                                op_clear,
  input  logic [8:0]                          op_address,
  input  logic                                cfg_test_pattern,
  input  logic [31:0]                         cfg_clear_value,
  output logic [PEAK_LANES-1:0]               accepted,
  output logic                                queue_busy,
  output logic [31:0]                         read_data,
  output logic                                bank_busy
);

  logic                issue_valid;
  logic [8:0]          issue_address;
  logic [SUM_BITS-1:0] issue_increment;

  // The ungated queue of release 1.2 has no scan enable.
  plumbago_bank_queue #(
    .PEAK_LANES (PEAK_LANES),
    .BANK       (BANK)
  ) u_queue (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
`ifdef GATED_QUEUE
    .scan_en          (scan_en),
`endif
    .merged_valid     (merged_valid),
    .merged_bin       (merged_bin),
    .merged_intensity (merged_intensity),
    .issue_valid      (issue_valid),
    .issue_address    (issue_address),
    .issue_increment  (issue_increment),
    .busy             (queue_busy),
    .accepted         (accepted)
  );

  plumbago_bank #(
    .BANK     (BANK),
    .SUM_BITS (SUM_BITS)
  ) u_bank (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_address    (issue_address),
    .issue_increment  (issue_increment),
    .op_valid         (op_valid),
    .op_clear         (op_clear),
    .op_address       (op_address),
    .cfg_test_pattern (cfg_test_pattern),
    .cfg_clear_value  (cfg_clear_value),
    .read_data        (read_data),
    .busy             (bank_busy)
  );

endmodule
