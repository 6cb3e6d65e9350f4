// Release 1.2's queue and the gated queue, each with its bank, on the same inputs and memory read data.
module queue_bank_miter #(
  parameter int PEAK_LANES = 2,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
) (
  input  logic                                rst_n,
  input  logic [PEAK_LANES-1:0]               merged_valid,
  input  logic [PEAK_LANES-1:0][11:0]         merged_bin,
  input  logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
  input  logic                                op_valid,
  input  logic                                op_clear,
  input  logic [8:0]                          op_address,
  input  logic                                cfg_test_pattern,
  input  logic [31:0]                         cfg_clear_value,
  input  logic [31:0]                         sram_read_data,
  output logic                                differ
);

  typedef struct packed {
    logic [PEAK_LANES-1:0] accepted;
    logic                  queue_busy;
    logic [31:0]           read_data;
    logic                  bank_busy;
    logic                  read_enable;
    logic [8:0]            read_address;
    logic                  write_enable;
    logic [8:0]            write_address;
    logic [31:0]           write_data;
  } seen_t;

  seen_t reference_seen;
  seen_t gated_seen;

  // The reference sees zero bin and intensity on every empty lane and the gated queue sees the
  // raw lanes, so a gated queue that reads an empty lane shows a difference.
  logic [PEAK_LANES-1:0][11:0]         valid_bin;
  logic [PEAK_LANES-1:0][SUM_BITS-1:0] valid_intensity;

  always_comb begin
    for (int i = 0; i < PEAK_LANES; i++) begin
      valid_bin[i] = merged_valid[i] ? merged_bin[i] : '0;
      valid_intensity[i] = merged_valid[i] ? merged_intensity[i] : '0;
    end
  end

  // Both copies run on the global clock of the proof. Their core_clk only opens the latches of
  // the clock gates, and held low it leaves them open, so each gate acts as its enable.
  reference u_reference (
    .core_clk                       (1'b0),
    .rst_n                          (rst_n),
    .merged_valid                   (merged_valid),
    .merged_bin                     (valid_bin),
    .merged_intensity               (valid_intensity),
    .op_valid                       (op_valid),
    .op_clear                       (op_clear),
    .op_address                     (op_address),
    .cfg_test_pattern               (cfg_test_pattern),
    .cfg_clear_value                (cfg_clear_value),
    .accepted                       (reference_seen.accepted),
    .queue_busy                     (reference_seen.queue_busy),
    .read_data                      (reference_seen.read_data),
    .bank_busy                      (reference_seen.bank_busy),
    .\u_bank.u_sram.clk             (),
    .\u_bank.u_sram.read_enable     (reference_seen.read_enable),
    .\u_bank.u_sram.read_address    (reference_seen.read_address),
    .\u_bank.u_sram.read_data       (sram_read_data),
    .\u_bank.u_sram.write_enable    (reference_seen.write_enable),
    .\u_bank.u_sram.write_address   (reference_seen.write_address),
    .\u_bank.u_sram.write_data      (reference_seen.write_data)
  );

  gated u_gated (
    .core_clk                       (1'b0),
    .rst_n                          (rst_n),
    .merged_valid                   (merged_valid),
    .merged_bin                     (merged_bin),
    .merged_intensity               (merged_intensity),
    .op_valid                       (op_valid),
    .op_clear                       (op_clear),
    .op_address                     (op_address),
    .cfg_test_pattern               (cfg_test_pattern),
    .cfg_clear_value                (cfg_clear_value),
    .accepted                       (gated_seen.accepted),
    .queue_busy                     (gated_seen.queue_busy),
    .read_data                      (gated_seen.read_data),
    .bank_busy                      (gated_seen.bank_busy),
    .\u_bank.u_sram.clk             (),
    .\u_bank.u_sram.read_enable     (gated_seen.read_enable),
    .\u_bank.u_sram.read_address    (gated_seen.read_address),
    .\u_bank.u_sram.read_data       (sram_read_data),
    .\u_bank.u_sram.write_enable    (gated_seen.write_enable),
    .\u_bank.u_sram.write_address   (gated_seen.write_address),
    .\u_bank.u_sram.write_data      (gated_seen.write_data)
  );

  // The macro ignores its read address while the read is off and its write address and data
  // while the write is off, so these count only while enabled.
  assign differ = reference_seen.accepted != gated_seen.accepted
               || reference_seen.queue_busy != gated_seen.queue_busy
               || reference_seen.read_data != gated_seen.read_data
               || reference_seen.bank_busy != gated_seen.bank_busy
               || reference_seen.read_enable != gated_seen.read_enable
               || (reference_seen.read_enable
                   && reference_seen.read_address != gated_seen.read_address)
               || reference_seen.write_enable != gated_seen.write_enable
               || (reference_seen.write_enable
                   && (reference_seen.write_address != gated_seen.write_address
                       || reference_seen.write_data != gated_seen.write_data));

endmodule
