`timescale 1ps/1ps

// Four-state check: after all three resets, with every input at a known idle value, no control output of the
// block may be unknown. Data buses may be, as long as their valid is low.
module reset_xcheck_tb;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_pclk_n = 1'b0;

  wire [15:0]  scan_out;
  wire [127:0] pipe_tx_data;
  wire [15:0]  pipe_tx_datak;
  wire [3:0]   pipe_tx_start_block;
  wire [7:0]   pipe_tx_sync_header;
  wire [3:0]   pipe_tx_data_valid;
  wire [3:0]   pipe_tx_elec_idle;
  wire         pipe_tx_detect_rx;
  wire [71:0]  pipe_tx_deemph;
  wire [2:0]   pipe_rate;
  wire [1:0]   pipe_power_down;
  wire [3:0]   pipe_rx_polarity;
  wire         tl_tx_ready;
  wire [7:0]   tl_tx_fc_ph;
  wire [11:0]  tl_tx_fc_pd;
  wire [7:0]   tl_tx_fc_nph;
  wire [11:0]  tl_tx_fc_npd;
  wire [7:0]   tl_tx_fc_cplh;
  wire [11:0]  tl_tx_fc_cpld;
  wire [127:0] tl_rx_data;
  wire         tl_rx_valid;
  wire         tl_rx_sop;
  wire         tl_rx_eop;
  wire [1:0]   tl_rx_end_dw;
  wire         tl_link_up;
  wire         cfg_awready;
  wire         cfg_wready;
  wire         cfg_bvalid;
  wire [1:0]   cfg_bresp;
  wire         cfg_arready;
  wire         cfg_rvalid;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_irq;
  int errors = 0;

  // clk_cfg rises with every second clk_core edge
  always #470.588 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  // pclk at 32 GT/s unless +pclk_half_ps says otherwise
  longint pclk_half_ps = 500;

  initial begin
    void'($value$plusargs("pclk_half_ps=%d", pclk_half_ps));
    forever #(pclk_half_ps) pclk = ~pclk;
  end

  pcie_dll dut (
    .clk_core, .clk_cfg, .pclk,
    .rst_core_n, .rst_cfg_n, .rst_pclk_n,
    .scan_en(1'b0), .scan_in('0), .scan_out,
    .pipe_tx_data, .pipe_tx_datak, .pipe_tx_start_block, .pipe_tx_sync_header, .pipe_tx_data_valid,
    .pipe_tx_elec_idle, .pipe_tx_detect_rx, .pipe_tx_deemph, .pipe_rate, .pipe_power_down, .pipe_rx_polarity,
    .pipe_rx_data('0), .pipe_rx_datak('0), .pipe_rx_start_block('0), .pipe_rx_sync_header('0),
    .pipe_rx_data_valid('0), .pipe_rx_valid('0), .pipe_rx_elec_idle('1), .pipe_rx_status('0), .pipe_phy_status('0),
    .tl_tx_data('0), .tl_tx_valid(1'b0), .tl_tx_ready, .tl_tx_sop(1'b0), .tl_tx_eop(1'b0), .tl_tx_end_dw('0),
    .tl_tx_fc_ph, .tl_tx_fc_pd, .tl_tx_fc_nph, .tl_tx_fc_npd, .tl_tx_fc_cplh, .tl_tx_fc_cpld,
    .tl_rx_data, .tl_rx_valid, .tl_rx_ready(1'b0), .tl_rx_sop, .tl_rx_eop, .tl_rx_end_dw,
    .tl_rx_fc_ph(1'b0), .tl_rx_fc_pd('0), .tl_rx_fc_nph(1'b0), .tl_rx_fc_npd('0),
    .tl_link_up,
    .cfg_awvalid(1'b0), .cfg_awready, .cfg_awaddr('0), .cfg_wvalid(1'b0), .cfg_wready, .cfg_wdata('0), .cfg_wstrb('0),
    .cfg_bvalid, .cfg_bready(1'b0), .cfg_bresp, .cfg_arvalid(1'b0), .cfg_arready, .cfg_araddr('0),
    .cfg_rvalid, .cfg_rready(1'b0), .cfg_rdata, .cfg_rresp, .cfg_irq
  );

  task automatic known(string name, logic [127:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        $display("%s[%0d] is unknown after reset", name, bit_index);
        errors++;
        return;
      end
    end
  endtask

  // The three resets fall together and each rises after the shortest time that the interface allows:
  // rst_pclk_n after +reset_pclk_cycles (5), rst_core_n after four cycles, +reset_core_ns (32) and rst_pclk_n
  // (or before it with +core_first), rst_cfg_n after four cycles.
  initial begin
    int reset_cycles;
    longint core_reset_ps;
    int core_reset_ns;

    if (!$value$plusargs("reset_pclk_cycles=%d", reset_cycles))
      reset_cycles = 5;
    if (!$value$plusargs("reset_core_ns=%d", core_reset_ns))
      core_reset_ns = 32;
    core_reset_ps = 1000 * core_reset_ns;
    fork
      begin
        repeat (reset_cycles) @(posedge pclk);
        rst_pclk_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_core);
        if ($time < core_reset_ps)
          #(core_reset_ps - $time);
        // asserted together, the two resets are held together
        if (!$test$plusargs("core_first"))
          wait (rst_pclk_n);
        @(posedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    repeat (40) @(posedge pclk);
    @(negedge clk_core);
    known("pipe_tx_elec_idle", pipe_tx_elec_idle, 4);
    known("pipe_tx_data_valid", pipe_tx_data_valid, 4);
    known("pipe_tx_start_block", pipe_tx_start_block, 4);
    known("pipe_tx_detect_rx", pipe_tx_detect_rx, 1);
    known("pipe_rate", pipe_rate, 3);
    known("pipe_power_down", pipe_power_down, 2);
    known("pipe_rx_polarity", pipe_rx_polarity, 4);
    known("tl_tx_ready", tl_tx_ready, 1);
    known("tl_rx_valid", tl_rx_valid, 1);
    known("tl_link_up", tl_link_up, 1);
    known("tl_tx_fc_ph", tl_tx_fc_ph, 8);
    known("tl_tx_fc_pd", tl_tx_fc_pd, 12);
    known("tl_tx_fc_nph", tl_tx_fc_nph, 8);
    known("tl_tx_fc_npd", tl_tx_fc_npd, 12);
    known("tl_tx_fc_cplh", tl_tx_fc_cplh, 8);
    known("tl_tx_fc_cpld", tl_tx_fc_cpld, 12);
    known("cfg_awready", cfg_awready, 1);
    known("cfg_wready", cfg_wready, 1);
    known("cfg_bvalid", cfg_bvalid, 1);
    known("cfg_arready", cfg_arready, 1);
    known("cfg_rvalid", cfg_rvalid, 1);
    known("cfg_irq", cfg_irq, 1);
    known("scan_out", scan_out, 16);
    if (tl_rx_valid === 1'b1) begin
      known("tl_rx_sop", tl_rx_sop, 1);
      known("tl_rx_eop", tl_rx_eop, 1);
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end
endmodule
