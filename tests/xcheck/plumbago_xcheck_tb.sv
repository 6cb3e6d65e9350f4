`timescale 1ns/1ps

module plumbago_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [95:0] adc_hg_sample = '0;
  logic [95:0] adc_lg_sample = '0;
  logic        adc_shot_start = 1'b0;
  logic [31:0] spec_data;
  logic        spec_valid;
  logic        spec_last;
  logic        spec_ready = 1'b1;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  plumbago dut (.*);

  // CLOCKS
  always #4.1665 core_clk = !core_clk;
  always #10 apb_pclk = !apb_pclk;

  // X CHECK
  // Armed once both resets have been applied and released, and kept on through later resets.
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int valid_cycles = 0;
  int last_words = 0;
  int ready_cycles = 0;

  task automatic check_outputs(input string clock_name);
    checked_cycles++;
    if ($isunknown({spec_valid, spec_last, apb_pready, apb_pslverr, scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $error("unknown control output at %0t on %s: spec_valid=%b spec_last=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
               $realtime, clock_name, spec_valid, spec_last, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs("core_clk");
      if (spec_valid === 1'b1) begin
        valid_cycles++;
      end
      if (spec_valid === 1'b1 && spec_last === 1'b1 && spec_ready) begin
        last_words++;
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      check_outputs("apb_pclk");
      if (apb_pready === 1'b1) begin
        ready_cycles++;
      end
    end
  end

  // STIMULUS
  // Random samples near zero with the baseline left at zero give peaks in most cycles.
  always @(posedge core_clk) begin
    spec_ready <= #1 ($urandom_range(0, 7) != 0);
    for (int k = 0; k < 8; k++) begin
      adc_hg_sample[12*k +: 12] <= #1 12'($urandom_range(0, 400));
      adc_lg_sample[12*k +: 12] <= #1 12'($urandom_range(0, 100));
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (apb_pready !== 1'b1 && wait_cycles < 100) begin
      @(posedge apb_pclk);
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      $error("APB transfer to %h did not complete", address);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic shot_start();
    @(posedge core_clk);
    adc_shot_start <= #1 1'b1;
    @(posedge core_clk);
    adc_shot_start <= #1 1'b0;
  endtask

  task automatic configure();
    apb_transfer(1'b1, 12'h008, 32'd2);
    apb_transfer(1'b1, 12'h00C, 32'd0);
    apb_transfer(1'b1, 12'h014, 32'd64);
    apb_transfer(1'b1, 12'h000, 32'd1);
  endtask

  initial begin
    // both resets applied, then released apart
    #3;
    repeat (4) @(posedge apb_pclk);
    #2 core_rst_n = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #3 apb_presetn = 1'b1;
    checking = 1'b1;

    // acquisition of two shots and its whole readout
    configure();
    repeat (600) @(posedge core_clk);
    shot_start();
    repeat (100) @(posedge core_clk);
    shot_start();
    repeat (200) @(posedge core_clk);
    apb_transfer(1'b0, 12'h004, 32'd0);
    apb_transfer(1'b0, 12'h040, 32'd0);
    repeat (5200) @(posedge core_clk);

    // core reset alone in mid-readout, access in the first cycle after it ends
    shot_start();
    repeat (100) @(posedge core_clk);
    shot_start();
    repeat (1500) @(posedge core_clk);
    fork
      apb_transfer(1'b0, 12'h040, 32'd0);
      begin
        #7 core_rst_n = 1'b0;
        repeat (4) @(posedge apb_pclk);
        core_rst_n = 1'b1;
      end
    join
    apb_transfer(1'b0, 12'h004, 32'd0);
    repeat (700) @(posedge core_clk);

    // APB reset alone during a write, access in the first cycle after it ends
    configure();
    fork
      apb_transfer(1'b1, 12'h034, 32'h1234_5678);
      begin
        #25 apb_presetn = 1'b0;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #3 apb_presetn = 1'b1;
    apb_transfer(1'b0, 12'h034, 32'd0);
    repeat (100) @(posedge core_clk);
    shot_start();
    repeat (100) @(posedge core_clk);
    shot_start();
    repeat (200) @(posedge core_clk);
    apb_transfer(1'b0, 12'h040, 32'd0);
    repeat (5200) @(posedge core_clk);

    $display("XCHECK checked %0d clock edges, %0d with an unknown control output", checked_cycles, unknown_cycles);
    $display("XCHECK spec_valid high in %0d cycles, %0d last words, apb_pready high in %0d cycles",
             valid_cycles, last_words, ready_cycles);
    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: unknown control outputs after reset");
    end else if (last_words < 2 || ready_cycles < 10) begin
      $error("XCHECK FAIL: the run did not reach two readout passes and the APB transfers");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
