// Release 1.2 plumbago_regs.sv, written by tests/gates/reference.sh from commit c6c298a.
// Register file, event counters and the core end of the APB handshake.
module plumbago_regs #(
  parameter int PEAK_LANES = 2
) (
  input  logic             core_clk,
  input  logic             rst_n,

  // handshake from the APB side
  input  logic             request,
  input  logic [9:0]       address,
  input  logic             write,
  input  logic [31:0]      write_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,

  // configuration
  output logic             cfg_acq_en,
  output logic             cfg_test_pattern,
  output logic [15:0]      cfg_shot_count,
  output logic [23:0]      cfg_window_start,
  output logic [2:0]       cfg_bin_shift,
  output logic [15:0]      cfg_peak_thresh,
  output logic [11:0]      cfg_sat_code,
  output logic [15:0]      cfg_gain_ratio,
  output logic [3:0]       cfg_bl_shift,
  output logic [11:0]      cfg_bl_thresh_hg,
  output logic [11:0]      cfg_bl_thresh_lg,
  output logic [31:0]      cfg_clear_value,
  output logic             bl_write_hg,
  output logic             bl_write_lg,
  output logic [15:0]      bl_write_data,
  output logic             read_start,
  input  logic [15:0]      baseline_hg,
  input  logic [15:0]      baseline_lg,

  // status
  input  logic             st_clearing,
  input  logic             st_armed,
  input  logic             st_acquiring,
  input  logic             st_readout,
  input  logic             st_pass,
  input  logic [15:0]      st_shots,

  // events
  input  logic [2:0]       ev_accepted,
  input  logic [2:0]       ev_lane_drop,
  input  logic [2:0]       ev_window_drop,
  input  logic [2:0]       ev_dead_drop,
  input  logic             ev_acq_done,
  input  logic [7:0][2:0]  ev_queue_drop
);

  localparam int COUNTERS = 13;

  // word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SHOT_COUNT = 10'h002;
  localparam logic [9:0] WINDOW_START = 10'h003;
  localparam logic [9:0] BIN_SHIFT = 10'h004;
  localparam logic [9:0] PEAK_THRESH = 10'h005;
  localparam logic [9:0] SAT_CODE = 10'h006;
  localparam logic [9:0] GAIN_RATIO = 10'h007;
  localparam logic [9:0] BL_SHIFT = 10'h008;
  localparam logic [9:0] BL_THRESH_HG = 10'h009;
  localparam logic [9:0] BL_THRESH_LG = 10'h00A;
  localparam logic [9:0] BASELINE_HG = 10'h00B;
  localparam logic [9:0] BASELINE_LG = 10'h00C;
  localparam logic [9:0] CLEAR_VALUE = 10'h00D;
  localparam logic [9:0] INFO = 10'h00E;
  localparam logic [9:0] PEAKS_ACCEPTED = 10'h010;
  localparam logic [9:0] QUEUE_DROPS = 10'h018;

  logic                      request_sync;
  logic                      request_seen_low;
  logic                      access;
  logic                      write_access;
  logic                      clear_counters;
  logic [3:0]                bl_shift_written;
  logic [31:0]               status_word;
  logic [31:0]               selected;
  logic [COUNTERS-1:0][2:0]  event_count;
  logic [COUNTERS-1:0][31:0] counter;

  // HANDSHAKE
  // Reset high and armed only by a low request, so that a request still high from before the
  // core reset is never taken a second time.
  plumbago_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign access = request_sync && request_seen_low && !acknowledge;
  assign write_access = access && write;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // CONFIGURATION
  always_comb begin
    if (write_data[3:0] < 4'd4) begin
      bl_shift_written = 4'd4;
    end else if (write_data[3:0] > 4'd10) begin
      bl_shift_written = 4'd10;
    end else begin
      bl_shift_written = write_data[3:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_acq_en <= 1'b0;
      cfg_test_pattern <= 1'b0;
      cfg_shot_count <= 16'd1;
      cfg_window_start <= 24'd0;
      cfg_bin_shift <= 3'd0;
      cfg_peak_thresh <= 16'h0040;
      cfg_sat_code <= 12'hFC0;
      cfg_gain_ratio <= 16'h4CCD;
      cfg_bl_shift <= 4'd6;
      cfg_bl_thresh_hg <= 12'd0;
      cfg_bl_thresh_lg <= 12'd0;
      cfg_clear_value <= 32'd0;
    end else if (write_access) begin
      case (address)
        CTRL: begin
          cfg_acq_en <= write_data[0];
          cfg_test_pattern <= write_data[1];
        end
        SHOT_COUNT: cfg_shot_count <= write_data[15:0];
        WINDOW_START: cfg_window_start <= write_data[23:0];
        BIN_SHIFT: cfg_bin_shift <= write_data[2:0];
        PEAK_THRESH: cfg_peak_thresh <= write_data[15:0];
        SAT_CODE: cfg_sat_code <= write_data[11:0];
        GAIN_RATIO: cfg_gain_ratio <= write_data[15:0];
        BL_SHIFT: cfg_bl_shift <= bl_shift_written;
        BL_THRESH_HG: cfg_bl_thresh_hg <= write_data[11:0];
        BL_THRESH_LG: cfg_bl_thresh_lg <= write_data[11:0];
        CLEAR_VALUE: cfg_clear_value <= write_data;
        default: ;
      endcase
    end
  end

  // COMMAND PULSES
  // READ_START written together with ACQ_EN set is refused here, the other refusals are the
  // back end's.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      bl_write_hg <= 1'b0;
      bl_write_lg <= 1'b0;
    end else begin
      read_start <= write_access && address == CTRL && write_data[8] && !write_data[0];
      bl_write_hg <= write_access && address == BASELINE_HG;
      bl_write_lg <= write_access && address == BASELINE_LG;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bl_write_data <= 16'd0;
    end else if (write_access && (address == BASELINE_HG || address == BASELINE_LG)) begin
      bl_write_data <= write_data[15:0];
    end
  end

  // COUNTERS
  // The clear takes effect in the cycle of the write and drops that cycle's events.
  assign clear_counters = write_access && address == CTRL && write_data[9];

  always_comb begin
    event_count[0] = ev_accepted;
    event_count[1] = ev_lane_drop;
    event_count[2] = ev_window_drop;
    event_count[3] = ev_dead_drop;
    event_count[4] = {2'd0, ev_acq_done};
    for (int n = 0; n < 8; n++) begin
      event_count[5+n] = ev_queue_drop[n];
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter[i]} + {30'd0, event_count[i]};

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (clear_counters) begin
        counter[i] <= 32'd0;
      end else if (sum[32]) begin
        counter[i] <= 32'hFFFF_FFFF;
      end else begin
        counter[i] <= sum[31:0];
      end
    end
  end

  // READ
  assign status_word = {st_shots, 12'd0, st_readout || st_pass, st_acquiring, st_armed, st_clearing};

  always_comb begin
    selected = 32'd0;
    case (address)
      CTRL: selected = {30'd0, cfg_test_pattern, cfg_acq_en};
      STATUS: selected = status_word;
      SHOT_COUNT: selected = {16'd0, cfg_shot_count};
      WINDOW_START: selected = {8'd0, cfg_window_start};
      BIN_SHIFT: selected = {29'd0, cfg_bin_shift};
      PEAK_THRESH: selected = {16'd0, cfg_peak_thresh};
      SAT_CODE: selected = {20'd0, cfg_sat_code};
      GAIN_RATIO: selected = {16'd0, cfg_gain_ratio};
      BL_SHIFT: selected = {28'd0, cfg_bl_shift};
      BL_THRESH_HG: selected = {20'd0, cfg_bl_thresh_hg};
      BL_THRESH_LG: selected = {20'd0, cfg_bl_thresh_lg};
      BASELINE_HG: selected = {16'd0, baseline_hg};
      BASELINE_LG: selected = {16'd0, baseline_lg};
      CLEAR_VALUE: selected = cfg_clear_value;
      INFO: selected = {29'd0, 3'(PEAK_LANES)};
      default: begin
        if (address >= PEAKS_ACCEPTED && address < PEAKS_ACCEPTED + 10'd5) begin
          selected = counter[address[2:0]];
        end else if (address >= QUEUE_DROPS && address < QUEUE_DROPS + 10'd8) begin
          selected = counter[5 + address[2:0]];
        end
      end
    endcase
  end

  // Held for the APB side while the acknowledge is high, so it needs no reset.
  always_ff @(posedge core_clk) begin
    if (access && !write) begin
      read_data <= selected;
    end
  end

endmodule
