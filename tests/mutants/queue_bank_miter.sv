// Original and mutated queue with its bank on the same inputs and the same memory read data.
// The outputs count in every cycle, and so do the memory's enables.
module queue_bank_miter #(
  parameter int PEAK_LANES = 2,
  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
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

  seen_t original_seen;
  seen_t mutated_seen;

  original u_original (
    .core_clk                       (core_clk),
    .rst_n                          (rst_n),
    .scan_en                        (scan_en),
    .merged_valid                   (merged_valid),
    .merged_bin                     (merged_bin),
    .merged_intensity               (merged_intensity),
    .op_valid                       (op_valid),
    .op_clear                       (op_clear),
    .op_address                     (op_address),
    .cfg_test_pattern               (cfg_test_pattern),
    .cfg_clear_value                (cfg_clear_value),
    .accepted                       (original_seen.accepted),
    .queue_busy                     (original_seen.queue_busy),
    .read_data                      (original_seen.read_data),
    .bank_busy                      (original_seen.bank_busy),
    .\u_bank.u_sram.clk             (),
    .\u_bank.u_sram.read_enable     (original_seen.read_enable),
    .\u_bank.u_sram.read_address    (original_seen.read_address),
    .\u_bank.u_sram.read_data       (sram_read_data),
    .\u_bank.u_sram.write_enable    (original_seen.write_enable),
    .\u_bank.u_sram.write_address   (original_seen.write_address),
    .\u_bank.u_sram.write_data      (original_seen.write_data)
  );

  mutated u_mutated (
    .core_clk                       (core_clk),
    .rst_n                          (rst_n),
    .scan_en                        (scan_en),
    .merged_valid                   (merged_valid),
    .merged_bin                     (merged_bin),
    .merged_intensity               (merged_intensity),
    .op_valid                       (op_valid),
    .op_clear                       (op_clear),
    .op_address                     (op_address),
    .cfg_test_pattern               (cfg_test_pattern),
    .cfg_clear_value                (cfg_clear_value),
    .accepted                       (mutated_seen.accepted),
    .queue_busy                     (mutated_seen.queue_busy),
    .read_data                      (mutated_seen.read_data),
    .bank_busy                      (mutated_seen.bank_busy),
    .\u_bank.u_sram.clk             (),
    .\u_bank.u_sram.read_enable     (mutated_seen.read_enable),
    .\u_bank.u_sram.read_address    (mutated_seen.read_address),
    .\u_bank.u_sram.read_data       (sram_read_data),
    .\u_bank.u_sram.write_enable    (mutated_seen.write_enable),
    .\u_bank.u_sram.write_address   (mutated_seen.write_address),
    .\u_bank.u_sram.write_data      (mutated_seen.write_data)
  );

  // The macro ignores its read address while the read is off and its write address and data
  // while the write is off, so these count only while enabled. Equal pins then give equal
  // contents and read data, which is why one input feeds both copies.
  assign differ = original_seen.accepted != mutated_seen.accepted
               || original_seen.queue_busy != mutated_seen.queue_busy
               || original_seen.read_data != mutated_seen.read_data
               || original_seen.bank_busy != mutated_seen.bank_busy
               || original_seen.read_enable != mutated_seen.read_enable
               || (original_seen.read_enable
                   && original_seen.read_address != mutated_seen.read_address)
               || original_seen.write_enable != mutated_seen.write_enable
               || (original_seen.write_enable
                   && (original_seen.write_address != mutated_seen.write_address
                       || original_seen.write_data != mutated_seen.write_data));

endmodule
