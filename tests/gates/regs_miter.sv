// Release 1.2's register file and the gated register file on the same inputs. Every output counts in every cycle.
module regs_miter #(
  parameter int PEAK_LANES = 2
) (
  input  logic            rst_n,
  input  logic            request,
  input  logic [9:0]      address,
  input  logic            write,
  input  logic [31:0]     write_data,
  input  logic [15:0]     baseline_hg,
  input  logic [15:0]     baseline_lg,
  input  logic            st_clearing,
  input  logic            st_armed,
  input  logic            st_acquiring,
  input  logic            st_readout,
  input  logic            st_pass,
  input  logic [15:0]     st_shots,
  input  logic [2:0]      ev_accepted,
  input  logic [2:0]      ev_lane_drop,
  input  logic [2:0]      ev_window_drop,
  input  logic [2:0]      ev_dead_drop,
  input  logic            ev_acq_done,
  input  logic [7:0][2:0] ev_queue_drop,
  output logic            differ
);

  typedef struct packed {
    logic        acknowledge;
    logic [31:0] read_data;
    logic        cfg_acq_en;
    logic        cfg_test_pattern;
    logic [15:0] cfg_shot_count;
    logic [23:0] cfg_window_start;
    logic [2:0]  cfg_bin_shift;
    logic [15:0] cfg_peak_thresh;
    logic [11:0] cfg_sat_code;
    logic [15:0] cfg_gain_ratio;
    logic [3:0]  cfg_bl_shift;
    logic [11:0] cfg_bl_thresh_hg;
    logic [11:0] cfg_bl_thresh_lg;
    logic [31:0] cfg_clear_value;
    logic        bl_write_hg;
    logic        bl_write_lg;
    logic [15:0] bl_write_data;
    logic        read_start;
  } seen_t;

  seen_t reference_seen;
  seen_t gated_seen;

  // Both copies run on the global clock of the proof. Their core_clk only opens the latches of
  // the clock gates, and held low it leaves them open, so each gate acts as its enable.
  reference u_reference (
    .core_clk         (1'b0),
    .rst_n            (rst_n),
    .request          (request),
    .address          (address),
    .write            (write),
    .write_data       (write_data),
    .acknowledge      (reference_seen.acknowledge),
    .read_data        (reference_seen.read_data),
    .cfg_acq_en       (reference_seen.cfg_acq_en),
    .cfg_test_pattern (reference_seen.cfg_test_pattern),
    .cfg_shot_count   (reference_seen.cfg_shot_count),
    .cfg_window_start (reference_seen.cfg_window_start),
    .cfg_bin_shift    (reference_seen.cfg_bin_shift),
    .cfg_peak_thresh  (reference_seen.cfg_peak_thresh),
    .cfg_sat_code     (reference_seen.cfg_sat_code),
    .cfg_gain_ratio   (reference_seen.cfg_gain_ratio),
    .cfg_bl_shift     (reference_seen.cfg_bl_shift),
    .cfg_bl_thresh_hg (reference_seen.cfg_bl_thresh_hg),
    .cfg_bl_thresh_lg (reference_seen.cfg_bl_thresh_lg),
    .cfg_clear_value  (reference_seen.cfg_clear_value),
    .bl_write_hg      (reference_seen.bl_write_hg),
    .bl_write_lg      (reference_seen.bl_write_lg),
    .bl_write_data    (reference_seen.bl_write_data),
    .read_start       (reference_seen.read_start),
    .baseline_hg      (baseline_hg),
    .baseline_lg      (baseline_lg),
    .st_clearing      (st_clearing),
    .st_armed         (st_armed),
    .st_acquiring     (st_acquiring),
    .st_readout       (st_readout),
    .st_pass          (st_pass),
    .st_shots         (st_shots),
    .ev_accepted      (ev_accepted),
    .ev_lane_drop     (ev_lane_drop),
    .ev_window_drop   (ev_window_drop),
    .ev_dead_drop     (ev_dead_drop),
    .ev_acq_done      (ev_acq_done),
    .ev_queue_drop    (ev_queue_drop)
  );

  gated u_gated (
    .core_clk         (1'b0),
    .rst_n            (rst_n),
    .request          (request),
    .address          (address),
    .write            (write),
    .write_data       (write_data),
    .acknowledge      (gated_seen.acknowledge),
    .read_data        (gated_seen.read_data),
    .cfg_acq_en       (gated_seen.cfg_acq_en),
    .cfg_test_pattern (gated_seen.cfg_test_pattern),
    .cfg_shot_count   (gated_seen.cfg_shot_count),
    .cfg_window_start (gated_seen.cfg_window_start),
    .cfg_bin_shift    (gated_seen.cfg_bin_shift),
    .cfg_peak_thresh  (gated_seen.cfg_peak_thresh),
    .cfg_sat_code     (gated_seen.cfg_sat_code),
    .cfg_gain_ratio   (gated_seen.cfg_gain_ratio),
    .cfg_bl_shift     (gated_seen.cfg_bl_shift),
    .cfg_bl_thresh_hg (gated_seen.cfg_bl_thresh_hg),
    .cfg_bl_thresh_lg (gated_seen.cfg_bl_thresh_lg),
    .cfg_clear_value  (gated_seen.cfg_clear_value),
    .bl_write_hg      (gated_seen.bl_write_hg),
    .bl_write_lg      (gated_seen.bl_write_lg),
    .bl_write_data    (gated_seen.bl_write_data),
    .read_start       (gated_seen.read_start),
    .baseline_hg      (baseline_hg),
    .baseline_lg      (baseline_lg),
    .st_clearing      (st_clearing),
    .st_armed         (st_armed),
    .st_acquiring     (st_acquiring),
    .st_readout       (st_readout),
    .st_pass          (st_pass),
    .st_shots         (st_shots),
    .ev_accepted      (ev_accepted),
    .ev_lane_drop     (ev_lane_drop),
    .ev_window_drop   (ev_window_drop),
    .ev_dead_drop     (ev_dead_drop),
    .ev_acq_done      (ev_acq_done),
    .ev_queue_drop    (ev_queue_drop)
  );

  assign differ = reference_seen != gated_seen;

endmodule
