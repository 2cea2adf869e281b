`timescale 1ps/1ps

// Scan shift through every chain of the layout netlist. All three clocks run at 100 MHz with scan_en high.
// Zeros flush each chain, then a pseudo-random pattern goes in and must come out whole after the chain's
// length, inverted when that length is odd (the scan flops drive only QN). The total length must equal the
// number of scan flops, given as +scan_flops=N.
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int FLUSH = 2500;
  localparam int PATTERN = 64;
  localparam int WINDOW = 2500;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [PATTERN-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] seen [FLUSH + PATTERN + WINDOW];
  int scan_flops = 0;
  int total = 0;
  int errors = 0;

  always #5000 clk = ~clk;

  pcie_dll dut (
    .clk_core(clk), .clk_cfg(clk), .pclk(clk),
    .rst_core_n(1'b1), .rst_cfg_n(1'b1), .rst_pclk_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .pipe_rx_data('0), .pipe_rx_datak('0), .pipe_rx_start_block('0), .pipe_rx_sync_header('0),
    .pipe_rx_data_valid('0), .pipe_rx_valid('0), .pipe_rx_elec_idle('0), .pipe_rx_status('0), .pipe_phy_status('0),
    .tl_tx_data('0), .tl_tx_valid(1'b0), .tl_tx_sop(1'b0), .tl_tx_eop(1'b0), .tl_tx_end_dw('0),
    .tl_rx_ready(1'b0), .tl_rx_fc_ph(1'b0), .tl_rx_fc_pd('0), .tl_rx_fc_nph(1'b0), .tl_rx_fc_npd('0),
    .cfg_awvalid(1'b0), .cfg_awaddr('0), .cfg_wvalid(1'b0), .cfg_wdata('0), .cfg_wstrb('0), .cfg_bready(1'b0),
    .cfg_arvalid(1'b0), .cfg_araddr('0), .cfg_rready(1'b0)
  );

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "give +scan_flops=N");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = ((chain * 7 + bit_index * 13) % 5 < 2) ^ bit_index[0];
      end
    end

    // flush, pattern, then zeros, driving on the falling edge
    for (int cycle = 0; cycle < FLUSH + PATTERN + WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle >= FLUSH && cycle < FLUSH + PATTERN) ? pattern[chain][cycle - FLUSH] : 1'b0;
      end
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // the pattern's first bit reaches scan_out after the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      for (int delay = 0; delay < WINDOW && length < 0; delay++) begin
        logic matched;
        logic invert;
        invert = delay[0];
        matched = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          if (seen[FLUSH + bit_index + delay - 1][chain] !== (pattern[chain][bit_index] ^ invert)) begin
            matched = 1'b0;
          end
        end
        if (matched && delay > 0) begin
          length = delay;
        end
      end
      if (length < 0) begin
        $display("chain %0d: pattern not seen", chain);
        errors++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
        total += length;
      end
    end
    if (total != scan_flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end
endmodule
