// Release 1.2's crossbar and the gated crossbar on the same inputs.
module crossbar_miter #(
  parameter int PEAK_LANES = 2,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
) (
  input  logic                                rst_n,
  input  logic [PEAK_LANES-1:0]               lane_valid,
  input  logic [PEAK_LANES-1:0][11:0]         lane_bin,
  input  logic [PEAK_LANES-1:0][16:0]         lane_intensity,
  input  logic                                acq_end,
  input  logic [7:0][PEAK_LANES-1:0]          queue_accepted,
  output logic                                differ
);

  typedef struct packed {
    logic [PEAK_LANES-1:0]               merged_valid;
    logic [PEAK_LANES-1:0][11:0]         merged_bin;
    logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity;
    logic                                merged_end;
    logic [2:0]                          ev_accepted;
    logic [7:0][2:0]                     ev_queue_drop;
  } seen_t;

  seen_t reference_seen;
  seen_t gated_seen;

  // Both copies run on the global clock of the proof. Their core_clk only opens the latches of
  // the clock gates, and held low it leaves them open, so each gate acts as its enable.
  reference u_reference (
    .core_clk         (1'b0),
    .rst_n            (rst_n),
    .lane_valid       (lane_valid),
    .lane_bin         (lane_bin),
    .lane_intensity   (lane_intensity),
    .acq_end          (acq_end),
    .merged_valid     (reference_seen.merged_valid),
    .merged_bin       (reference_seen.merged_bin),
    .merged_intensity (reference_seen.merged_intensity),
    .merged_end       (reference_seen.merged_end),
    .queue_accepted   (queue_accepted),
    .ev_accepted      (reference_seen.ev_accepted),
    .ev_queue_drop    (reference_seen.ev_queue_drop)
  );

  gated u_gated (
    .core_clk         (1'b0),
    .rst_n            (rst_n),
    .lane_valid       (lane_valid),
    .lane_bin         (lane_bin),
    .lane_intensity   (lane_intensity),
    .acq_end          (acq_end),
    .merged_valid     (gated_seen.merged_valid),
    .merged_bin       (gated_seen.merged_bin),
    .merged_intensity (gated_seen.merged_intensity),
    .merged_end       (gated_seen.merged_end),
    .queue_accepted   (queue_accepted),
    .ev_accepted      (gated_seen.ev_accepted),
    .ev_queue_drop    (gated_seen.ev_queue_drop)
  );

  // A merged lane's bin and intensity count only while it is valid. The queue proof shows that
  // the queue reads them no other time.
  logic [PEAK_LANES-1:0] lane_differs;

  always_comb begin
    for (int i = 0; i < PEAK_LANES; i++) begin
      lane_differs[i] = reference_seen.merged_valid[i]
                        && (reference_seen.merged_bin[i] != gated_seen.merged_bin[i]
                            || reference_seen.merged_intensity[i] != gated_seen.merged_intensity[i]);
    end
  end

  assign differ = reference_seen.merged_valid != gated_seen.merged_valid
               || reference_seen.merged_end != gated_seen.merged_end
               || reference_seen.ev_accepted != gated_seen.ev_accepted
               || reference_seen.ev_queue_drop != gated_seen.ev_queue_drop
               || lane_differs != '0;

endmodule
