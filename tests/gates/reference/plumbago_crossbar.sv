// Release 1.2 plumbago_crossbar.sv, written by tests/gates/reference.sh from commit c6c298a.
// Same-bin merge of one cycle's peak lanes, and the queue event counts.
module plumbago_crossbar #(
  parameter int PEAK_LANES = 2,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)   // exact for PEAK_LANES 17-bit intensities
) (
  input  logic                                core_clk,
  input  logic                                rst_n,

  input  logic [PEAK_LANES-1:0]               lane_valid,
  input  logic [PEAK_LANES-1:0][11:0]         lane_bin,
  input  logic [PEAK_LANES-1:0][16:0]         lane_intensity,
  input  logic                                acq_end,

  output logic [PEAK_LANES-1:0]               merged_valid,
  output logic [PEAK_LANES-1:0][11:0]         merged_bin,
  output logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
  output logic                                merged_end,

  input  logic [7:0][PEAK_LANES-1:0]          queue_accepted,
  output logic [2:0]                          ev_accepted,
  output logic [7:0][2:0]                     ev_queue_drop
);

  localparam int PAIRS = PEAK_LANES * (PEAK_LANES - 1) / 2;

  // Place of the lane pair (i, j), i < j, in the compare vector.
  function automatic int pair(int i, int j);
    return i * (2 * PEAK_LANES - i - 1) / 2 + j - i - 1;
  endfunction

  // SAME-BIN COMPARE

  // The compare has a stage of its own because the masked sum after it
  // would not fit the same cycle at the slow corner.
  logic [PAIRS-1:0]      pair_same;
  logic [PEAK_LANES-1:0] first_of_bin;

  always_comb begin
    pair_same = '0;
    for (int i = 0; i < PEAK_LANES; i++) begin
      for (int j = i + 1; j < PEAK_LANES; j++) begin
        pair_same[pair(i, j)] = lane_valid[i] && lane_valid[j] && lane_bin[i] == lane_bin[j];
      end
    end

    for (int i = 0; i < PEAK_LANES; i++) begin
      first_of_bin[i] = lane_valid[i];
      for (int j = 0; j < i; j++) begin
        if (pair_same[pair(j, i)]) begin
          first_of_bin[i] = 1'b0;
        end
      end
    end
  end

  logic [PEAK_LANES-1:0]       compare_first;
  logic [PAIRS-1:0]            compare_same;
  logic [PEAK_LANES-1:0][11:0] compare_bin;
  logic [PEAK_LANES-1:0][16:0] compare_intensity;
  logic                        compare_end;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_first <= '0;
      compare_same <= '0;
      compare_end <= 1'b0;
    end else begin
      compare_first <= first_of_bin;
      compare_same <= pair_same;
      compare_end <= acq_end;
    end
  end

  always_ff @(posedge core_clk) begin
    compare_bin <= lane_bin;
    compare_intensity <= lane_intensity;
  end

  // MERGE INTO THE FIRST LANE

  // A lane that has no earlier lane of its bin carries the sum of itself and
  // every later lane of its bin.
  logic [PEAK_LANES-1:0][SUM_BITS-1:0] bin_sum;

  always_comb begin
    for (int i = 0; i < PEAK_LANES; i++) begin
      bin_sum[i] = SUM_BITS'(compare_intensity[i]);
      for (int j = i + 1; j < PEAK_LANES; j++) begin
        bin_sum[i] = bin_sum[i] + (compare_same[pair(i, j)] ? SUM_BITS'(compare_intensity[j]) : '0);
      end
    end
  end

  // MERGED LANES

  logic [PAIRS-1:0] merged_same;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= '0;
      merged_same <= '0;
      merged_end <= 1'b0;
    end else begin
      merged_valid <= compare_first;
      merged_same <= compare_same;
      merged_end <= compare_end;
    end
  end

  always_ff @(posedge core_clk) begin
    merged_bin <= compare_bin;
  end

  // A later lane sums fewer lanes, so its register is narrower.
  for (genvar i = 0; i < PEAK_LANES; i++) begin : g_sum
    localparam int WIDTH = 17 + $clog2(PEAK_LANES - i);

    logic [WIDTH-1:0] sum_q;

    always_ff @(posedge core_clk) begin
      sum_q <= WIDTH'(bin_sum[i]);
    end

    assign merged_intensity[i] = SUM_BITS'(sum_q);
  end

  // QUEUE EVENTS

  // Each merged update reaches one queue, which tells whether it took it.
  // Its peaks count as accepted, or as dropped at its bank.
  logic [PEAK_LANES-1:0]      lane_accepted;
  logic [PEAK_LANES-1:0][2:0] lane_peaks;
  logic [2:0]                 accepted_total;
  logic [7:0][2:0]            dropped_total;

  always_comb begin
    lane_accepted = '0;
    for (int n = 0; n < 8; n++) begin
      lane_accepted = lane_accepted | queue_accepted[n];
    end

    for (int i = 0; i < PEAK_LANES; i++) begin
      lane_peaks[i] = 3'd1;
      for (int j = i + 1; j < PEAK_LANES; j++) begin
        lane_peaks[i] = lane_peaks[i] + 3'(merged_same[pair(i, j)]);
      end
    end

    // At most PEAK_LANES peaks reach the queues in a cycle, so three bits hold each total.
    accepted_total = 3'd0;
    dropped_total = '0;
    for (int i = 0; i < PEAK_LANES; i++) begin
      if (merged_valid[i] && lane_accepted[i]) begin
        accepted_total = accepted_total + lane_peaks[i];
      end
      if (merged_valid[i] && !lane_accepted[i]) begin
        dropped_total[merged_bin[i][2:0]] = dropped_total[merged_bin[i][2:0]] + lane_peaks[i];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_accepted <= 3'd0;
      ev_queue_drop <= '0;
    end else begin
      ev_accepted <= accepted_total;
      ev_queue_drop <= dropped_total;
    end
  end

endmodule
