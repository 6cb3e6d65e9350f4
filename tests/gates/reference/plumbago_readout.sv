// Release 1.2 plumbago_readout.sv, written by tests/gates/reference.sh from commit c6c298a.
// Clear, drain and readout sequencer with the spectrum link's output buffer.
module plumbago_readout (
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 merged_end,
  input  logic                 fe_idle,
  input  logic                 read_start,
  output logic                 be_busy,
  output logic                 readout_done,
  output logic                 st_clearing,
  output logic                 st_pass,
  output logic                 ev_acq_done,

  input  logic [7:0]           queue_busy,
  input  logic [7:0]           bank_busy,
  output logic [7:0]           op_valid,
  output logic                 op_clear,
  output logic [8:0]           op_address,
  input  logic [7:0][31:0]     bank_read_data,

  output logic [31:0]          spec_data,
  output logic                 spec_valid,
  output logic                 spec_last,
  input  logic                 spec_ready
);

  // Words issued and not yet transferred never exceed this. A credit comes
  // back the cycle after its word leaves, five cycles after its issue.
  localparam logic [2:0] CREDITS = 3'd5;

  typedef enum logic [1:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_FLUSH,
    STATE_PASS
  } state_e;

  state_e      state;
  logic [11:0] step;
  logic        issue_done;
  logic [2:0]  credits;
  logic        settled;
  logic        drained;
  logic        flush_to_pass;
  logic        from_acquisition;
  logic        op_read;
  logic        op_last;
  logic [2:0]  op_bank;

  // DRAIN DETECT

  // Registered, so one cycle of the flush state passes before it is trusted.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= queue_busy == 8'd0 && bank_busy == 8'd0 && op_valid == 8'd0;
    end
  end

  // ISSUE

  logic transfer;
  logic issue;

  assign transfer = spec_valid && spec_ready;
  assign issue = state == STATE_PASS && !issue_done && credits != 3'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 3'(issue) + 3'(transfer);
    end
  end

  // SEQUENCER

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      step <= 12'd0;
      issue_done <= 1'b0;
      settled <= 1'b0;
      flush_to_pass <= 1'b0;
      from_acquisition <= 1'b0;
      op_valid <= 8'd0;
      op_clear <= 1'b0;
      op_read <= 1'b0;
      op_last <= 1'b0;
      op_bank <= 3'd0;
      op_address <= 9'd0;
    end else begin
      op_valid <= 8'd0;
      op_read <= 1'b0;

      case (state)
        STATE_CLEAR: begin
          op_valid <= 8'hFF;
          op_clear <= 1'b1;
          op_address <= step[8:0];
          step <= step + 12'd1;
          if (step[8:0] == 9'd511) begin
            state <= STATE_FLUSH;
            step <= 12'd0;
            flush_to_pass <= 1'b0;
          end
        end

        STATE_IDLE: begin
          if (merged_end) begin
            state <= STATE_FLUSH;
            flush_to_pass <= 1'b1;
            from_acquisition <= 1'b1;
          end else if (read_start && fe_idle) begin
            state <= STATE_FLUSH;
            flush_to_pass <= 1'b1;
            from_acquisition <= 1'b0;
          end
        end

        STATE_FLUSH: begin
          settled <= 1'b1;
          if (settled && drained) begin
            settled <= 1'b0;
            state <= flush_to_pass ? STATE_PASS : STATE_IDLE;
          end
        end

        default: begin
          if (issue) begin
            op_valid <= 8'd1 << step[2:0];
            op_clear <= 1'b0;
            op_read <= 1'b1;
            op_bank <= step[2:0];
            op_address <= step[11:3];
            op_last <= step == 12'd4095;
            step <= step + 12'd1;
            if (step == 12'd4095) begin
              issue_done <= 1'b1;
            end
          end
          if (transfer && spec_last) begin
            state <= STATE_IDLE;
            issue_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ LATENCY

  // The bank holds the word in rd_q two cycles after the operation.
  logic       fetch_read;
  logic       fetch_last;
  logic [2:0] fetch_bank;
  logic       data_read;
  logic       data_last;
  logic [2:0] data_bank;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      data_read <= 1'b0;
    end else begin
      fetch_read <= op_read;
      data_read <= fetch_read;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_last <= op_last;
    fetch_bank <= op_bank;
    data_last <= fetch_last;
    data_bank <= fetch_bank;
  end

  // OUTPUT BUFFER

  // Four words behind the output register take what is in flight when the
  // receiver stops, one for each credit beyond the output register's own.
  logic [3:0][31:0] buffer_data;
  logic [3:0]       buffer_last;
  logic [1:0]       buffer_read;
  logic [1:0]       buffer_write;
  logic [2:0]       buffer_count;
  logic             out_free;
  logic             pop;
  logic             push;
  logic [31:0]      incoming_data;

  assign incoming_data = bank_read_data[data_bank];
  assign out_free = !spec_valid || spec_ready;
  assign pop = out_free && buffer_count != 3'd0;
  assign push = data_read && !(out_free && buffer_count == 3'd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
      spec_data <= 32'd0;
      spec_last <= 1'b0;
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (out_free) begin
        spec_valid <= pop || data_read;
        if (pop) begin
          spec_data <= buffer_data[buffer_read];
          spec_last <= buffer_last[buffer_read];
        end else if (data_read) begin
          spec_data <= incoming_data;
          spec_last <= data_last;
        end
      end
      if (pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      buffer_count <= buffer_count - 3'(pop) + 3'(push);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      buffer_data[buffer_write] <= incoming_data;
      buffer_last[buffer_write] <= data_last;
    end
  end

  // PASS END

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_done <= 1'b0;
      ev_acq_done <= 1'b0;
    end else begin
      readout_done <= transfer && spec_last;
      ev_acq_done <= transfer && spec_last && from_acquisition;
    end
  end

  // STATUS

  assign be_busy = state != STATE_IDLE;
  assign st_clearing = state == STATE_CLEAR;
  assign st_pass = (state == STATE_FLUSH || state == STATE_PASS) && flush_to_pass && !from_acquisition;

endmodule
