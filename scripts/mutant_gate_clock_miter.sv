// The queue and its changed copy on the same inputs, stepped at both edges of core_clk.
module mutant_gate_clock_miter #(
  parameter int PEAK_LANES = 2,
  parameter int BANKS = 8,
  parameter bit HELD_INPUTS = 1'b1,
  parameter bit SCAN_FREE = 1'b0,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES),
  localparam int ADDRESS_BITS = 12 - $clog2(BANKS)
) (
  input  logic                                global_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [PEAK_LANES-1:0]               merged_valid,
  input  logic [PEAK_LANES-1:0][11:0]         merged_bin,
  input  logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
  output logic                                differ
);

  typedef struct packed {
    logic                    issue_valid;
    logic [ADDRESS_BITS-1:0] issue_address;
    logic [SUM_BITS-1:0]     issue_increment;
    logic                    busy;
    logic [PEAK_LANES-1:0]   accepted;
  } seen_t;

  typedef struct packed {
    logic                                scan_en;
    logic [PEAK_LANES-1:0]               merged_valid;
    logic [PEAK_LANES-1:0][11:0]         merged_bin;
    logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity;
  } driven_t;

  // CLOCK
  // Each step of the proof's global clock is half a cycle: core_clk rises in odd steps and falls
  // in even ones.
  logic core_clk = 1'b0;

  always_ff @(posedge global_clk) begin
    core_clk <= !core_clk;
  end

  // INPUTS
  // Held inputs change only in a step where core_clk rises, as a register on core_clk would.
  // The reset is free in every step, because the reset synchronizer asserts it at any time.
  driven_t free;
  driven_t driven;
  driven_t driven_last = '0;

  assign free = '{scan_en: SCAN_FREE ? scan_en : 1'b0, merged_valid: merged_valid,
                  merged_bin: merged_bin, merged_intensity: merged_intensity};
  assign driven = (!HELD_INPUTS || core_clk) ? free : driven_last;

  always_ff @(posedge global_clk) begin
    driven_last <= driven;
  end

  // COPIES
  seen_t reference_seen;
  seen_t changed_seen;

  reference u_reference (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (driven.scan_en),
    .merged_valid     (driven.merged_valid),
    .merged_bin       (driven.merged_bin),
    .merged_intensity (driven.merged_intensity),
    .issue_valid      (reference_seen.issue_valid),
    .issue_address    (reference_seen.issue_address),
    .issue_increment  (reference_seen.issue_increment),
    .busy             (reference_seen.busy),
    .accepted         (reference_seen.accepted)
  );

  changed u_changed (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (driven.scan_en),
    .merged_valid     (driven.merged_valid),
    .merged_bin       (driven.merged_bin),
    .merged_intensity (driven.merged_intensity),
    .issue_valid      (changed_seen.issue_valid),
    .issue_address    (changed_seen.issue_address),
    .issue_increment  (changed_seen.issue_increment),
    .busy             (changed_seen.busy),
    .accepted         (changed_seen.accepted)
  );

  // Every output in every step, so at both edges.
  assign differ = reference_seen != changed_seen;

endmodule
