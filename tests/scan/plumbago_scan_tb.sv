`timescale 1ns/1ps

module plumbago_scan_tb;

  // PORTS
  // Shift mode throughout, with both resets inactive; scan_mode takes the reset ports past
  // their synchronizers, so no flop is held in reset.
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [95:0] adc_hg_sample = '0;
  logic [95:0] adc_lg_sample = '0;
  logic        adc_shot_start = 1'b0;
  logic [31:0] spec_data;
  logic        spec_valid;
  logic        spec_last;
  logic        spec_ready = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  plumbago dut (.*);

  localparam int CHAINS = 9;
  localparam int APB_CHAIN = 8;
  localparam realtime HALF_PERIOD = 20ns;  // shift clock of 25 MHz
  localparam int FLUSH_MARGIN = 8;
  localparam int MARKER_BITS = 16;
  localparam int REPORTED_ERRORS = 10;

  // CHAIN LENGTHS FROM THE NETLIST
  int length [CHAINS];
  bit inverted [CHAINS];
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", chain);
      end
    end
  end

  // STREAMS
  // Per chain, the bits driven on scan_in and the bits seen on scan_out before each rising edge,
  // and the stage that each driven bit belongs to.
  typedef enum {ZEROS, ONES, MARKER, PATTERN, TAIL} stage_t;
  logic   sent [CHAINS][$];
  logic   seen [CHAINS][$];
  stage_t stage_of [$];

  // The marker carries the chain number, so bits that reach another chain's output show.
  function automatic logic marker_bit(int chain, int index);
    logic [MARKER_BITS-1:0] marker = {4'b1110, 4'(chain), 4'b0111, 4'b0100};
    return marker[MARKER_BITS - 1 - index];
  endfunction

  // One shift cycle on one clock: scan_in set while the clock is low, scan_out read just before
  // the rising edge.
  task automatic shift_cycle(input bit apb, input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] out);
    scan_in = data;
    #(HALF_PERIOD / 2);
    out = scan_out;
    #(HALF_PERIOD / 2);
    if (apb) begin
      apb_pclk = 1'b1;
    end else begin
      core_clk = 1'b1;
    end
    #(HALF_PERIOD);
    apb_pclk = 1'b0;
    core_clk = 1'b0;
  endtask

  function automatic bit in_domain(bit apb, int chain);
    return (chain == APB_CHAIN) == apb;
  endfunction

  // Shifts every chain of one clock domain: zeros, ones, the marker, 0011 repeated and zeros
  // again, each long enough to pass the longest chain of the domain. The other domain's clock
  // stays low, so its outputs must hold.
  task automatic shift_domain(input bit apb);
    int longest = 0;
    int cycles;
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] out;
    logic [CHAINS-1:0] held;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (in_domain(apb, chain) && length[chain] > longest) begin
        longest = length[chain];
      end
      sent[chain].delete();
      seen[chain].delete();
    end
    stage_of.delete();
    for (int index = 0; index < longest + FLUSH_MARGIN; index++) begin
      stage_of.push_back(ZEROS);
    end
    for (int index = 0; index < longest + FLUSH_MARGIN; index++) begin
      stage_of.push_back(ONES);
    end
    for (int index = 0; index < MARKER_BITS; index++) begin
      stage_of.push_back(MARKER);
    end
    for (int index = 0; index < longest + FLUSH_MARGIN; index++) begin
      stage_of.push_back(PATTERN);
    end
    for (int index = 0; index < longest + FLUSH_MARGIN; index++) begin
      stage_of.push_back(TAIL);
    end
    cycles = stage_of.size();

    held = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int offset = cycle - 2 * (longest + FLUSH_MARGIN);
      data = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (stage_of[cycle])
          ZEROS: data[chain] = 1'b0;
          ONES: data[chain] = 1'b1;
          MARKER: data[chain] = marker_bit(chain, offset);
          PATTERN: data[chain] = ((offset - MARKER_BITS) % 4) >= 2;
          TAIL: data[chain] = 1'b0;
        endcase
      end
      shift_cycle(apb, data, out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (in_domain(apb, chain)) begin
          sent[chain].push_back(data[chain]);
          seen[chain].push_back(out[chain]);
        end else if (out[chain] !== held[chain]) begin
          errors++;
          if (errors <= REPORTED_ERRORS) begin
            $error("SCAN FAIL: scan_out[%0d] moved from %b to %b while its clock was stopped",
                   chain, held[chain], out[chain]);
          end
        end
      end
    end
  endtask

  // Every bit seen from the chain's length on must equal the bit driven that many cycles
  // earlier; the chain's first bits are unknown and not judged. The length is also measured as
  // the delay at which the marker and the pattern come out.
  task automatic check_chain(input int chain);
    int mismatches [5] = '{default: 0};
    int measured = -1;
    int unknown = 0;
    int first = 0;
    int count = sent[chain].size();
    int window_start;
    int window_end;
    string result;
    for (int cycle = length[chain]; cycle < count; cycle++) begin
      int source = cycle - length[chain];
      logic expected = sent[chain][source] ^ inverted[chain];
      if ($isunknown(seen[chain][cycle])) begin
        unknown++;
      end
      if (seen[chain][cycle] !== expected) begin
        mismatches[stage_of[source]]++;
        errors++;
        if (errors <= REPORTED_ERRORS) begin
          $error("SCAN FAIL: chain %0d, cycle %0d: scan_out %b, %b expected from cycle %0d (%s)",
                 chain, cycle, seen[chain][cycle], expected, source, stage_of[source].name());
        end
      end
    end

    while (first < count && stage_of[first] != MARKER) begin
      first++;
    end
    window_start = first;
    window_end = first;
    while (window_end < count && stage_of[window_end] inside {MARKER, PATTERN}) begin
      window_end++;
    end
    for (int delay = 1; delay + window_end <= count && measured < 0; delay++) begin
      bit same = 1'b1;
      for (int index = window_start; index < window_end && same; index++) begin
        same = seen[chain][index + delay] === (sent[chain][index] ^ inverted[chain]);
      end
      if (same) begin
        measured = delay;
      end
    end
    if (measured != length[chain]) begin
      errors++;
      $error("SCAN FAIL: chain %0d delivers the marker after %0d cycles, its netlist has %0d flops",
             chain, measured, length[chain]);
    end

    result = (mismatches[ZEROS] + mismatches[ONES] + mismatches[MARKER] + mismatches[PATTERN]
              + mismatches[TAIL] == 0 && measured == length[chain]) ? "ok" : "FAIL";
    $display("SCAN chain %0d on %s: %0d flops, marker after %0d cycles, mismatches zeros %0d ones %0d marker %0d pattern %0d tail %0d, unknown %0d, %s",
             chain, chain == APB_CHAIN ? "apb_pclk" : "core_clk", length[chain], measured,
             mismatches[ZEROS], mismatches[ONES], mismatches[MARKER], mismatches[PATTERN],
             mismatches[TAIL], unknown, result);
  endtask

  initial begin
    #1;
    shift_domain(1'b0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!in_domain(1'b1, chain)) begin
        check_chain(chain);
      end
    end

    shift_domain(1'b1);
    check_chain(APB_CHAIN);

    $display("SCAN %0d mismatches in %0d chains, %0.1f us shifted", errors, CHAINS, $realtime / 1us);
    if (errors != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
