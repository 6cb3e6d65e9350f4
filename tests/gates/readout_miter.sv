// Release 1.2's readout and the gated readout on the same inputs. Every output counts in every cycle.
module readout_miter (
  input  logic             rst_n,
  input  logic             merged_end,
  input  logic             fe_idle,
  input  logic             read_start,
  input  logic [7:0]       queue_busy,
  input  logic [7:0]       bank_busy,
  input  logic [7:0][31:0] bank_read_data,
  input  logic             spec_ready,
  output logic             differ
);

  typedef struct packed {
    logic        be_busy;
    logic        readout_done;
    logic        st_clearing;
    logic        st_pass;
    logic        ev_acq_done;
    logic [7:0]  op_valid;
    logic        op_clear;
    logic [8:0]  op_address;
    logic [31:0] spec_data;
    logic        spec_valid;
    logic        spec_last;
  } seen_t;

  seen_t reference_seen;
  seen_t gated_seen;

  // Both copies run on the global clock of the proof. Their core_clk only opens the latches of
  // the clock gates, and held low it leaves them open, so each gate acts as its enable.
  reference u_reference (
    .core_clk       (1'b0),
    .rst_n          (rst_n),
    .merged_end     (merged_end),
    .fe_idle        (fe_idle),
    .read_start     (read_start),
    .be_busy        (reference_seen.be_busy),
    .readout_done   (reference_seen.readout_done),
    .st_clearing    (reference_seen.st_clearing),
    .st_pass        (reference_seen.st_pass),
    .ev_acq_done    (reference_seen.ev_acq_done),
    .queue_busy     (queue_busy),
    .bank_busy      (bank_busy),
    .op_valid       (reference_seen.op_valid),
    .op_clear       (reference_seen.op_clear),
    .op_address     (reference_seen.op_address),
    .bank_read_data (bank_read_data),
    .spec_data      (reference_seen.spec_data),
    .spec_valid     (reference_seen.spec_valid),
    .spec_last      (reference_seen.spec_last),
    .spec_ready     (spec_ready)
  );

  gated u_gated (
    .core_clk       (1'b0),
    .rst_n          (rst_n),
    .merged_end     (merged_end),
    .fe_idle        (fe_idle),
    .read_start     (read_start),
    .be_busy        (gated_seen.be_busy),
    .readout_done   (gated_seen.readout_done),
    .st_clearing    (gated_seen.st_clearing),
    .st_pass        (gated_seen.st_pass),
    .ev_acq_done    (gated_seen.ev_acq_done),
    .queue_busy     (queue_busy),
    .bank_busy      (bank_busy),
    .op_valid       (gated_seen.op_valid),
    .op_clear       (gated_seen.op_clear),
    .op_address     (gated_seen.op_address),
    .bank_read_data (bank_read_data),
    .spec_data      (gated_seen.spec_data),
    .spec_valid     (gated_seen.spec_valid),
    .spec_last      (gated_seen.spec_last),
    .spec_ready     (spec_ready)
  );

  assign differ = reference_seen != gated_seen;

endmodule
