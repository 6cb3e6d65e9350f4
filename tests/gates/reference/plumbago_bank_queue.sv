// Release 1.2 plumbago_bank_queue.sv, written by tests/gates/reference.sh from commit c6c298a.
// Eight-entry update queue of one bank, filled in lane order.
module plumbago_bank_queue #(
  parameter int PEAK_LANES = 2,
  parameter int BANK = 0,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
) (
  input  logic                                 core_clk,
  input  logic                                 rst_n,

  input  logic [PEAK_LANES-1:0]                merged_valid,
  input  logic [PEAK_LANES-1:0][11:0]          merged_bin,
  input  logic [PEAK_LANES-1:0][SUM_BITS-1:0]  merged_intensity,

  output logic                                 issue_valid,
  output logic [8:0]                           issue_address,
  output logic [SUM_BITS-1:0]                  issue_increment,

  output logic                                 busy,
  output logic [PEAK_LANES-1:0]                accepted
);

  // Every cycle that holds an update issues one, so at most seven are held
  // at the start of a cycle, and the eighth slot takes the one written while
  // the head leaves.
  logic [7:0][8:0]          entry_address;
  logic [7:0][SUM_BITS-1:0] entry_increment;
  logic [2:0]               head;
  logic [7:0]               tail;     // one-hot
  logic [6:0]               filled;   // thermometer: filled[j] while more than j updates are held
  logic                     issue;

  assign issue = filled[0];

  // OFFER IN LANE ORDER

  // Counts are kept as thermometers, so no adder sits between the merged
  // lanes and the slot steering. offered_before[i][k]: more than k of the
  // lanes below lane i are offered to this bank.
  logic [PEAK_LANES-1:0]                 offered;
  logic [PEAK_LANES-1:0][PEAK_LANES-1:0] offered_before;
  logic [PEAK_LANES-1:0]                 offered_total;
  logic [PEAK_LANES-1:0][PEAK_LANES-1:0] offered_as;      // lane i is the k-th offered
  logic [PEAK_LANES-1:0]                 room;
  logic [PEAK_LANES-1:0]                 position_taken;

  // room[k]: a (k+1)-th update fits beside what the queue held at the start
  // of the cycle, so the slot freed by this cycle's issue is not reused
  always_comb begin
    room[0] = 1'b1;
    for (int k = 1; k < PEAK_LANES; k++) begin
      room[k] = !filled[7 - k];
    end
  end

  always_comb begin
    logic [PEAK_LANES-1:0] running;

    running = '0;
    for (int i = 0; i < PEAK_LANES; i++) begin
      offered[i] = merged_valid[i] && merged_bin[i][2:0] == 3'(BANK);
      offered_before[i] = running;
      if (offered[i]) begin
        running = {running[PEAK_LANES-2:0], 1'b1};
      end
    end
    offered_total = running;

    for (int k = 0; k < PEAK_LANES; k++) begin
      for (int i = 0; i < PEAK_LANES; i++) begin
        if (k == 0) begin
          offered_as[k][i] = offered[i] && !offered_before[i][0];
        end else begin
          offered_as[k][i] = offered[i] && offered_before[i][k - 1] && !offered_before[i][k];
        end
      end
      position_taken[k] = room[k] && offered_total[k];
    end
  end

  always_comb begin
    accepted = '0;
    for (int k = 0; k < PEAK_LANES; k++) begin
      if (position_taken[k]) begin
        accepted = accepted | offered_as[k];
      end
    end
  end

  // SLOT STEERING

  // Slot s is the k-th slot after the tail when tail[s-k] is set. The lane
  // select of each slot is found first and then steers every bit.
  logic [7:0]                       slot_write;
  logic [7:0][PEAK_LANES-1:0]       slot_lane;
  logic [7:0][8:0]                  slot_address;
  logic [7:0][SUM_BITS-1:0]         slot_increment;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_write[s] = 1'b0;
      slot_lane[s] = '0;
      for (int k = 0; k < PEAK_LANES; k++) begin
        if (tail[(s - k) & 7]) begin
          slot_write[s] = slot_write[s] || position_taken[k];
          slot_lane[s] = slot_lane[s] | offered_as[k];
        end
      end

      slot_address[s] = '0;
      slot_increment[s] = '0;
      for (int i = 0; i < PEAK_LANES; i++) begin
        if (slot_lane[s][i]) begin
          slot_address[s] = slot_address[s] | merged_bin[i][11:3];
          slot_increment[s] = slot_increment[s] | merged_intensity[i];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slot_write[s]) begin
        entry_address[s] <= slot_address[s];
        entry_increment[s] <= slot_increment[s];
      end
    end
  end

  // POINTERS AND FILL

  // position_taken is a thermometer too. Its edge gives the number of
  // accepted updates as one-hot, which turns the tail, and the new fill is
  // the old one less the issue, moved up by that number.
  logic [PEAK_LANES:0] taken_exactly;
  logic [7:0]          tail_next;
  logic [6:0]          filled_after_issue;
  logic [6:0]          filled_next;

  always_comb begin
    taken_exactly[0] = !position_taken[0];
    for (int a = 1; a < PEAK_LANES; a++) begin
      taken_exactly[a] = position_taken[a - 1] && !position_taken[a];
    end
    taken_exactly[PEAK_LANES] = position_taken[PEAK_LANES - 1];

    tail_next = '0;
    for (int a = 0; a <= PEAK_LANES; a++) begin
      if (taken_exactly[a]) begin
        tail_next = tail_next | 8'((tail << a) | (tail >> (8 - a)));
      end
    end
  end

  assign filled_after_issue = filled >> 1;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      filled_next[j] = filled_after_issue[j];
      for (int a = 1; a <= PEAK_LANES; a++) begin
        if (position_taken[a - 1]) begin
          if (j < a) begin
            filled_next[j] = 1'b1;
          end else if (filled_after_issue[j - a]) begin
            filled_next[j] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 8'd1;
      filled <= 7'd0;
    end else begin
      if (issue) begin
        head <= head + 3'd1;
      end
      tail <= tail_next;
      filled <= filled_next;
    end
  end

  // ISSUE REGISTER

  // The head is registered here because the bank sits up to a millimetre
  // away at the SRAM pin edge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_address <= entry_address[head];
    issue_increment <= entry_increment[head];
  end

  assign busy = issue || issue_valid;

endmodule
