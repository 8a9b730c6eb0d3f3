// ============================================================================
// scan_flush_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int    CHAINS = 8;
  localparam int    WINDOW = 64;
  localparam real   PERIOD = 40.0;
  localparam [7:0]  MARKER = 8'b1110_1000;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  psync dut (
    .core_clk      (core_clk),
    .rst_n         (1'b1),
    .smp_in_valid  (1'b0),
    .smp_in_ready  (),
    .smp_in_data   (24'd0),
    .smp_out_valid (),
    .smp_out_ready (1'b0),
    .smp_out_data  (),
    .car_tvalid    (1'b0),
    .car_tready    (),
    .car_tdata     (112'd0),
    .car_tlast     (1'b0),
    .car_tuser     (8'd0),
    .req_valid     (1'b0),
    .req_ready     (),
    .req_data      (32'd0),
    .est_tvalid    (),
    .est_tready    (1'b0),
    .est_tdata     (),
    .est_tlast     (),
    .p1_stb        (),
    .p1_data       (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_sdi      (1'b0),
    .ring_sdo      (),
    .ring_sen      (1'b0),
    .ring_upd      (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift pattern
  // --------------------------------------------------------------------------

  // 0011 repeated, broken by one marker byte so that a chain that is a
  // multiple of four flops too long or too short cannot match
  function automatic logic pattern(int position);
    if (position >= 8 && position < 16) begin
      return MARKER[15 - position];
    end
    return position % 4 >= 2;
  endfunction

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          length[chain] < 1) begin
        $fatal(1, "scan_flush: no length for chain %0d", chain);
      end
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Edge n takes pattern bit n-1 into the first flop, so a chain of L
    // flops shows bit n-L at scan_out after edge n.
    scan_in = {CHAINS{pattern(0)}};
    for (int edge_count = 1; edge_count < longest + WINDOW; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count < length[chain] + WINDOW) begin
          if (scan_out[chain] !== (pattern(edge_count - length[chain]) ^ invert[chain][0])) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %5d flops  %2d of %0d bits wrong at scan_out", chain, length[chain],
               errors[chain], WINDOW);
    end
    if (errors.sum() != 0) begin
      $fatal(1, "SCAN FLUSH FAIL");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
