// Original and mutated bank queue on the same inputs. Every output counts in every cycle.
module queue_miter #(
  parameter int PEAK_LANES = 2,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [PEAK_LANES-1:0]               merged_valid,
  input  logic [PEAK_LANES-1:0][11:0]         merged_bin,
  input  logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
  output logic                                differ
);

  typedef struct packed {
    logic                  issue_valid;
    logic [8:0]            issue_address;
    logic [SUM_BITS-1:0]   issue_increment;
    logic                  busy;
    logic [PEAK_LANES-1:0] accepted;
  } seen_t;

  seen_t original_seen;
  seen_t mutated_seen;

  original u_original (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .merged_valid     (merged_valid),
    .merged_bin       (merged_bin),
    .merged_intensity (merged_intensity),
    .issue_valid      (original_seen.issue_valid),
    .issue_address    (original_seen.issue_address),
    .issue_increment  (original_seen.issue_increment),
    .busy             (original_seen.busy),
    .accepted         (original_seen.accepted)
  );

  mutated u_mutated (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .merged_valid     (merged_valid),
    .merged_bin       (merged_bin),
    .merged_intensity (merged_intensity),
    .issue_valid      (mutated_seen.issue_valid),
    .issue_address    (mutated_seen.issue_address),
    .issue_increment  (mutated_seen.issue_increment),
    .busy             (mutated_seen.busy),
    .accepted         (mutated_seen.accepted)
  );

  assign differ = original_seen != mutated_seen;

endmodule
