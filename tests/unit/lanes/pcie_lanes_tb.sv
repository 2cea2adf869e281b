`timescale 1ps/1ps
// Unit testbench of the lane interface. The transmit PIPE lanes loop back through a four-lane channel
// model with its own skew per lane and SKP insertion and removal, and the receive beats are checked
// against the transmitted data. We run both encodings, each reset alone in mid-traffic, training-set
// detection, TX lockstep and a skew sweep, and print the latencies measured on the way.
module pcie_lanes_tb;

  import pcie_pkg::*;

  localparam int DEPTH = 8;
  localparam int CORE_PERIOD = 941;
  localparam int FRAMER_STAGES = 4;

  // clocks
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  int   pclk_period = 1000;

  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  always begin
    #(pclk_period / 2) pclk = 1'b1;
    #(pclk_period - pclk_period / 2) pclk = 1'b0;
  end

  // resets, synchronized as the top level does
  logic rst_core_n = 1'b0;
  logic rst_pclk_n = 1'b0;
  logic rst_core;
  logic rst_pclk;
  logic pclk_core_reset;

  pcie_reset_sync core_reset_sync (.clk(clk_core), .rst_n_in(rst_core_n), .rst_out(rst_core));
  pcie_reset_sync pclk_reset_sync (.clk(pclk), .rst_n_in(rst_pclk_n), .rst_out(rst_pclk));
  pcie_reset_sync core_reset_in_pclk (.clk(pclk), .rst_n_in(!rst_core), .rst_out(pclk_core_reset));

  // device under test
  logic [127:0] pipe_tx_data;
  logic [15:0]  pipe_tx_datak;
  logic [3:0]   pipe_tx_start_block;
  logic [7:0]   pipe_tx_sync_header;
  logic [3:0]   pipe_tx_data_valid;
  logic [3:0]   pipe_tx_elec_idle;
  logic [127:0] pipe_rx_data;
  logic [15:0]  pipe_rx_datak;
  logic [3:0]   pipe_rx_start_block;
  logic [7:0]   pipe_rx_sync_header;
  logic [3:0]   pipe_rx_data_valid;
  logic [3:0]   pipe_rx_valid;
  logic [3:0]   pipe_rx_elec_idle;
  logic [11:0]  pipe_rx_status;
  logic [3:0]   pipe_phy_status;
  logic [2:0]   pclk_rate;
  logic [11:0]  pclk_rx_status;
  logic [3:0]   pclk_phy_status;
  logic         rx_beat_valid;
  logic [127:0] rx_beat_data;
  logic [15:0]  rx_beat_k;
  logic         rx_beat_os;
  logic         rx_beat_block_start;
  logic         rx_beat_error;
  logic         rx_deskew_ok;
  logic         tx_beat_valid;
  logic [127:0] tx_beat_data;
  logic [15:0]  tx_beat_k;
  logic         tx_beat_os;
  logic         tx_beat_block_start;
  logic [4:0]   tx_fifo_free;
  logic [3:0]       ts_seen;
  logic [3:0]       ts_kind;
  logic [3:0]       ts_inverted;
  logic [3:0][7:0]  ts_link;
  logic [3:0]       ts_link_pad;
  logic [3:0][4:0]  ts_lane;
  logic [3:0]       ts_lane_pad;
  logic [3:0][7:0]  ts_nfts;
  logic [3:0][4:0]  ts_rates;
  logic [3:0]       ts_speed_change;
  logic [3:0][4:0]  ts_control;
  logic [3:0][31:0] ts_eq;
  logic [3:0]       eios_seen;
  logic [3:0]       eieos_seen;
  logic [3:0]       sds_seen;
  logic [3:0]       idle_seen;
  logic [3:0]       ei_exit;
  logic [3:0]       rx_elec_idle;
  logic [3:0]       rx_valid;
  logic             ts_clear = 1'b0;
  logic             ts_clear_ack;

  pcie_lanes #(.LANE_DESKEW_DEPTH(DEPTH)) dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_core(rst_core),
    .rst_pclk(rst_pclk),
    .scan_en(1'b0),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_datak(pipe_tx_datak),
    .pipe_tx_start_block(pipe_tx_start_block),
    .pipe_tx_sync_header(pipe_tx_sync_header),
    .pipe_tx_data_valid(pipe_tx_data_valid),
    .pipe_tx_elec_idle(pipe_tx_elec_idle),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_datak(pipe_rx_datak),
    .pipe_rx_start_block(pipe_rx_start_block),
    .pipe_rx_sync_header(pipe_rx_sync_header),
    .pipe_rx_data_valid(pipe_rx_data_valid),
    .pipe_rx_valid(pipe_rx_valid),
    .pipe_rx_elec_idle(pipe_rx_elec_idle),
    .pipe_rx_status(pipe_rx_status),
    .pipe_phy_status(pipe_phy_status),
    .pclk_rate(pclk_rate),
    .pclk_core_reset(pclk_core_reset),
    .pclk_rx_status(pclk_rx_status),
    .pclk_phy_status(pclk_phy_status),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_data(rx_beat_data),
    .rx_beat_k(rx_beat_k),
    .rx_beat_os(rx_beat_os),
    .rx_beat_block_start(rx_beat_block_start),
    .rx_beat_error(rx_beat_error),
    .rx_deskew_ok(rx_deskew_ok),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_k(tx_beat_k),
    .tx_beat_os(tx_beat_os),
    .tx_beat_block_start(tx_beat_block_start),
    .tx_fifo_free(tx_fifo_free),
    .ts_seen(ts_seen),
    .ts_kind(ts_kind),
    .ts_inverted(ts_inverted),
    .ts_link(ts_link),
    .ts_link_pad(ts_link_pad),
    .ts_lane(ts_lane),
    .ts_lane_pad(ts_lane_pad),
    .ts_nfts(ts_nfts),
    .ts_rates(ts_rates),
    .ts_speed_change(ts_speed_change),
    .ts_control(ts_control),
    .ts_eq(ts_eq),
    .eios_seen(eios_seen),
    .eieos_seen(eieos_seen),
    .sds_seen(sds_seen),
    .idle_seen(idle_seen),
    .ei_exit(ei_exit),
    .rx_elec_idle(rx_elec_idle),
    .rx_valid(rx_valid),
    .ts_clear(ts_clear),
    .ts_clear_ack(ts_clear_ack)
  );

  // results
  int checks_passed = 0;
  int checks_failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Beat program of the transmit side

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  k;
    logic         os;
    logic         block_start;
    int           tag;
  } beat_t;

  beat_t program_beats[$];
  int    data_sequence = 0;

  // one ordered set or block from per-lane symbols: lane i symbol s goes to beat s/4, byte 4*(s%4)+i
  task automatic add_block(input logic [3:0][15:0][7:0] symbols, input logic [3:0][15:0] symbol_k,
                           input bit os, input bit block_130, input int words);
    for (int b = 0; b < words; b++) begin
      beat_t beat;
      beat.data = '0;
      beat.k = '0;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 4; i++) begin
          beat.data[8*(4*n + i) +: 8] = symbols[i][4*b + n];
          beat.k[4*n + i] = symbol_k[i][4*b + n];
        end
      end
      beat.os = os;
      beat.block_start = block_130 && b == 0;
      beat.tag = -1;
      program_beats.push_back(beat);
    end
  endtask

  function automatic logic [127:0] data_pattern(input int number);
    logic [127:0] data;
    logic [15:0]  value;
    value = 16'(number);
    for (int n = 0; n < 4; n++) begin
      data[32*n +: 32] = {value[7:0] ^ 8'h96, value[15:8] ^ 8'(n * 37 + 1), value[7:0], value[15:8] ^ 8'h5A};
    end
    return data;
  endfunction

  function automatic int pattern_sequence(input logic [127:0] data);
    return {data[7:0] ^ 8'h5A, data[15:8]};
  endfunction

  task automatic add_data(input bit block_130, input int beats);
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.data = data_pattern(data_sequence);
      beat.k = '0;
      beat.os = 1'b0;
      beat.block_start = block_130 && b % 4 == 0;
      beat.tag = data_sequence;
      data_sequence = (data_sequence + 1) % 65536;
      program_beats.push_back(beat);
    end
  endtask

  task automatic add_idle(input bit block_130, input int beats);
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.data = '0;
      beat.k = '0;
      beat.os = 1'b0;
      beat.block_start = block_130 && b % 4 == 0;
      beat.tag = -1;
      program_beats.push_back(beat);
    end
  endtask

  localparam logic [7:0] TS_LINK = 8'h01;
  localparam logic [7:0] TS_NFTS = 8'h20;
  localparam logic [7:0] TS_RATE_ID = 8'h9E;
  localparam logic [7:0] TS_CONTROL = 8'h00;
  localparam logic [31:0] TS_EQ_130 = 32'h3322_1124;

  task automatic add_ts_130(input bit ts2);
    logic [3:0][15:0][7:0] symbols;
    for (int i = 0; i < 4; i++) begin
      symbols[i][0] = ts2 ? OS_TS2 : OS_TS1;
      symbols[i][1] = TS_LINK;
      symbols[i][2] = 8'(i);
      symbols[i][3] = TS_NFTS;
      symbols[i][4] = TS_RATE_ID;
      symbols[i][5] = TS_CONTROL;
      {symbols[i][9], symbols[i][8], symbols[i][7], symbols[i][6]} = TS_EQ_130;
      for (int s = 10; s < 16; s++) begin
        symbols[i][s] = ts2 ? OS_TS2 : OS_TS1;
      end
    end
    add_block(symbols, '0, 1'b1, 1'b1, 4);
  endtask

  task automatic add_os_130(input logic [7:0] first, input logic [7:0] rest, input logic [7:0] last);
    logic [3:0][15:0][7:0] symbols;
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 16; s++) begin
        symbols[i][s] = s == 0 ? first : s == 15 ? last : rest;
      end
    end
    add_block(symbols, '0, 1'b1, 1'b1, 4);
  endtask

  task automatic add_skp_130();
    logic [3:0][15:0][7:0] symbols;
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 16; s++) begin
        symbols[i][s] = s < 12 ? OS_SKP : s == 12 ? OS_SKP_END : 8'h00;
      end
    end
    add_block(symbols, '0, 1'b1, 1'b1, 4);
  endtask

  task automatic add_eieos_32g();
    logic [3:0][15:0][7:0] symbols;
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 16; s++) begin
        symbols[i][s] = (s / 4) % 2 == 0 ? 8'h00 : 8'hFF;
      end
    end
    add_block(symbols, '0, 1'b1, 1'b1, 4);
  endtask

  task automatic add_ts_8b10b(input bit ts2, input logic [3:0] inverted = 4'h0);
    logic [3:0][15:0][7:0] symbols;
    logic [3:0][15:0]      symbol_k;
    symbol_k = '0;
    for (int i = 0; i < 4; i++) begin
      symbols[i][0] = K_COM;
      symbol_k[i][0] = 1'b1;
      symbols[i][1] = TS_LINK;
      symbols[i][2] = 8'(i);
      symbols[i][3] = TS_NFTS;
      symbols[i][4] = TS_RATE_ID;
      symbols[i][5] = TS_CONTROL;
      for (int s = 6; s < 16; s++) begin
        symbols[i][s] = ts2 ? TS2_ID_8B10B : TS1_ID_8B10B;
        if (inverted[i]) begin
          symbols[i][s] = ts2 ? 8'hBA : 8'hB5;
        end
      end
    end
    add_block(symbols, symbol_k, 1'b1, 1'b0, 4);
  endtask

  task automatic add_word_os_8b10b(input logic [7:0] second);
    logic [3:0][15:0][7:0] symbols;
    logic [3:0][15:0]      symbol_k;
    symbols = '0;
    symbol_k = '0;
    for (int i = 0; i < 4; i++) begin
      symbols[i][0] = K_COM;
      symbols[i][1] = second;
      symbols[i][2] = second;
      symbols[i][3] = second;
      symbol_k[i][3:0] = 4'hF;
    end
    add_block(symbols, symbol_k, 1'b1, 1'b0, 1);
  endtask

  // training, data stream start and data, as a link partner in training would see them
  task automatic load_program_130(input int data_blocks);
    program_beats.delete();
    data_sequence = 0;
    add_eieos_32g();
    for (int t = 0; t < 24; t++) begin
      add_ts_130(1'b0);
      if (t % 8 == 7) begin
        add_skp_130();
      end
    end
    add_os_130(OS_SDS, OS_SDS_BODY, OS_SDS_BODY);
    add_idle(1'b1, 4);
    for (int d = 0; d < data_blocks; d++) begin
      add_data(1'b1, 4);
      if (d % 16 == 15) begin
        add_skp_130();
      end
    end
    add_os_130(OS_EIOS, OS_EIOS, OS_EIOS);
  endtask

  task automatic load_program_8b10b(input int data_beats);
    program_beats.delete();
    data_sequence = 0;
    // lane 2 first shows the identifiers of a lane with inverted polarity
    for (int t = 0; t < 2; t++) begin
      add_ts_8b10b(1'b0, 4'b0100);
    end
    for (int t = 0; t < 24; t++) begin
      add_ts_8b10b(1'b0);
      if (t % 6 == 5) begin
        add_word_os_8b10b(K_SKP);
      end
    end
    for (int t = 0; t < 16; t++) begin
      add_ts_8b10b(1'b1);
    end
    add_word_os_8b10b(K_SKP);
    add_idle(1'b0, 2);
    for (int d = 0; d < data_beats; d++) begin
      add_data(1'b0, 1);
      if (d % 20 == 19) begin
        add_word_os_8b10b(K_SKP);
      end
    end
    add_word_os_8b10b(K_IDL);
  endtask


  // ---------------------------------------------------------------------------------------------
  // Transmit source: a framer with FRAMER_STAGES cycles between its space check and the FIFO write

  beat_t framer_pipe[FRAMER_STAGES];
  bit    framer_busy[FRAMER_STAGES];
  bit    source_enable = 1'b0;
  int    framer_pipe_out_tag = -1;
  int    in_use_limit = 14;
  int    written_tags[$];
  time   written_times[$];

  initial begin
    tx_beat_valid = 1'b0;
    tx_beat_data = '0;
    tx_beat_k = '0;
    tx_beat_os = 1'b0;
    tx_beat_block_start = 1'b0;
    for (int s = 0; s < FRAMER_STAGES; s++) begin
      framer_busy[s] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    int in_flight;

    // the beat presented in the last cycle is written at this edge
    if (dut.core_hold) begin
      written_tags.delete();
      written_times.delete();
    end else if (dut.tx_write) begin
      written_tags.push_back(framer_pipe_out_tag);
      written_times.push_back($time);
    end

    if (rst_core || !source_enable) begin
      for (int s = 0; s < FRAMER_STAGES; s++) begin
        framer_busy[s] = 1'b0;
      end
    end else begin
      in_flight = 0;
      for (int s = 0; s < FRAMER_STAGES; s++) begin
        in_flight += int'(framer_busy[s]);
      end
      for (int s = FRAMER_STAGES - 1; s > 0; s--) begin
        framer_pipe[s] = framer_pipe[s - 1];
        framer_busy[s] = framer_busy[s - 1];
      end
      framer_busy[0] = 1'b0;
      // entries in use as the arbiter counts them: up to 14 for packets, 12 for idle fill
      if (program_beats.size() != 0 && 16 - int'(tx_fifo_free) + in_flight < in_use_limit) begin
        framer_pipe[0] = program_beats.pop_front();
        framer_busy[0] = 1'b1;
      end
    end
    tx_beat_valid <= framer_busy[FRAMER_STAGES - 1];
    tx_beat_data <= framer_pipe[FRAMER_STAGES - 1].data;
    tx_beat_k <= framer_pipe[FRAMER_STAGES - 1].k;
    tx_beat_os <= framer_pipe[FRAMER_STAGES - 1].os;
    tx_beat_block_start <= framer_pipe[FRAMER_STAGES - 1].block_start;
    framer_pipe_out_tag <= framer_pipe[FRAMER_STAGES - 1].tag;
  end

  // ---------------------------------------------------------------------------------------------
  // Channel and receiving PHY: a queue per lane, skew as the extra fill a lane waits for before it
  // locks, SKP added or removed as whole words, and the one-in-65 data_valid gap in 128b/130b

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  k;
    logic        start_block;
    logic [1:0]  sync_header;
    int          tag;
  } word_t;

  word_t channel[4][$];
  int    lane_skew[4];
  bit    lane_locked[4];
  int    lane_gap_count[4];
  bit    mode_130 = 1'b1;
  bit    skp_changes = 1'b1;
  bit    channel_flush = 1'b0;
  int    skp_added = 0;
  int    skp_removed = 0;
  int    receive_fill = 3;
  time   rx_word_time[int][4];

  // transmit measurements
  time   tx_latency_min = 0;
  time   tx_latency_max = 0;
  int    tx_lockstep_errors = 0;
  int    tx_known_answer_checked = 0;
  int    tx_known_answer_errors = 0;
  bit    tx_after_skp = 1'b0;
  int    tx_words = 0;

  // An 8b/10b SKP ordered set resets the scrambler with its COM, so the channel removes only a
  // repeated one and leaves at least one of each group
  // the transmitters must not fall idle while the program still has beats to send
  int  tx_underflows = 0;
  bit  tx_started = 1'b0;

  always @(posedge pclk) begin
    if (!source_enable) begin
      tx_started = 1'b0;
    end else if (pipe_tx_data_valid[0]) begin
      tx_started = 1'b1;
    end else if (tx_started && program_beats.size() > 8 && pipe_tx_elec_idle[0]) begin
      tx_underflows++;
    end
  end

  function automatic bit skp_word(input word_t word);
    if (mode_130) begin
      return !word.start_block && word.data == {4{OS_SKP}};
    end
    return word.k == 4'hF && word.data == {K_SKP, K_SKP, K_SKP, K_COM};
  endfunction

  function automatic bit removable_skp(input int lane, input word_t word);
    if (mode_130 || channel[lane].size() == 0) begin
      return skp_word(word);
    end
    return skp_word(word) && skp_word(channel[lane][$]);
  endfunction

  initial begin
    pipe_rx_data = '0;
    pipe_rx_datak = '0;
    pipe_rx_start_block = '0;
    pipe_rx_sync_header = '0;
    pipe_rx_data_valid = '0;
    pipe_rx_valid = '0;
    pipe_rx_elec_idle = 4'hF;
    pipe_rx_status = '0;
    pipe_phy_status = '0;
    for (int i = 0; i < 4; i++) begin
      lane_skew[i] = 0;
      lane_locked[i] = 1'b0;
      lane_gap_count[i] = 0;
    end
  end

  always @(posedge pclk) begin
    int tag;
    time written;

    // transmit pins, loaded at the previous edge
    if (!(pipe_tx_data_valid == 4'h0 || pipe_tx_data_valid == 4'hF)
        || !(pipe_tx_elec_idle == 4'h0 || pipe_tx_elec_idle == 4'hF)
        || !(pipe_tx_start_block == 4'h0 || pipe_tx_start_block == 4'hF)) begin
      tx_lockstep_errors++;
    end

    tag = -1;
    if (pipe_tx_data_valid[0] && !pipe_tx_elec_idle[0]) begin
      tx_words++;
      if (written_tags.size() != 0) begin
        tag = written_tags.pop_front();
        written = written_times.pop_front();
        if (tag >= 0) begin
          time latency;
          latency = $time - pclk_period - written;
          if (tx_latency_min == 0 || latency < tx_latency_min) begin
            tx_latency_min = latency;
          end
          if (latency > tx_latency_max) begin
            tx_latency_max = latency;
          end
        end
      end

      // 8b/10b known answer: zero data after a SKP leaves the key FF 17 C0 14
      if (!mode_130) begin
        if (tx_after_skp && tag < 0 && pipe_tx_datak == 16'h0) begin
          tx_known_answer_checked++;
          if (pipe_tx_data != {4{32'h14C0_17FF}}) begin
            tx_known_answer_errors++;
          end
        end
        tx_after_skp = pipe_tx_datak == 16'hFFFF && pipe_tx_data == {4{K_SKP, K_SKP, K_SKP, K_COM}};
      end
    end

    // into the channel
    for (int i = 0; i < 4; i++) begin
      if (channel_flush) begin
        channel[i].delete();
      end else if (pipe_tx_data_valid[i] && !pipe_tx_elec_idle[i]) begin
        word_t word;
        int    choice;
        word.data = pipe_tx_data[32*i +: 32];
        word.k = pipe_tx_datak[4*i +: 4];
        word.start_block = pipe_tx_start_block[i];
        word.sync_header = pipe_tx_sync_header[2*i +: 2];
        word.tag = tag;
        choice = $urandom_range(3, 0);
        if (skp_changes && removable_skp(i, word) && choice == 0
            && channel[i].size() > receive_fill + lane_skew[i]) begin
          skp_removed++;
        end else begin
          channel[i].push_back(word);
          if (skp_changes && skp_word(word) && choice == 1
              && channel[i].size() < receive_fill + lane_skew[i] + 2) begin
            channel[i].push_back(word);
            skp_added++;
          end
        end
      end
    end

    // receiving PHY
    for (int i = 0; i < 4; i++) begin
      if (!lane_locked[i] && channel[i].size() >= receive_fill + lane_skew[i]) begin
        lane_locked[i] = 1'b1;
        lane_gap_count[i] = 0;
      end
      pipe_rx_data_valid[i] <= 1'b0;
      pipe_rx_start_block[i] <= 1'b0;
      if (!lane_locked[i]) begin
        pipe_rx_valid[i] <= 1'b0;
        pipe_rx_elec_idle[i] <= pipe_tx_elec_idle[i] && channel[i].size() == 0;
      end else if (mode_130 && lane_gap_count[i] == 64) begin
        lane_gap_count[i] = 0;
        pipe_rx_valid[i] <= 1'b1;
        pipe_rx_elec_idle[i] <= 1'b0;
      end else if (channel[i].size() == 0) begin
        lane_locked[i] = 1'b0;
        pipe_rx_valid[i] <= 1'b0;
      end else begin
        word_t word;
        word = channel[i].pop_front();
        lane_gap_count[i]++;
        pipe_rx_valid[i] <= 1'b1;
        pipe_rx_elec_idle[i] <= 1'b0;
        pipe_rx_data_valid[i] <= 1'b1;
        pipe_rx_data[32*i +: 32] <= word.data;
        pipe_rx_datak[4*i +: 4] <= word.k;
        pipe_rx_start_block[i] <= word.start_block;
        pipe_rx_sync_header[2*i +: 2] <= word.sync_header;
        if (word.tag >= 0) begin
          rx_word_time[word.tag][i] = $time + pclk_period;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Receive checker

  bit  rx_synced = 1'b0;
  int  rx_next = 0;
  int  rx_first = -1;
  int  rx_data_beats = 0;
  int  rx_sequence_errors = 0;
  int  rx_error_beats = 0;
  int  rx_unaligned_beats = 0;
  time rx_latency_min = 0;
  time rx_latency_max = 0;

  always @(posedge clk_core) begin
    if (rx_beat_valid) begin
      if (rx_beat_error) begin
        rx_error_beats++;
        if (rx_error_beats < 5) begin
          $display("%0t: receive beat %h flagged in error, os %0b k %h", $time, rx_beat_data, rx_beat_os, rx_beat_k);
        end
      end
      if (!rx_deskew_ok) begin
        rx_unaligned_beats++;
      end
      if (!rx_beat_os && rx_beat_k == 16'h0 && rx_beat_data != '0) begin
        int number;
        number = pattern_sequence(rx_beat_data);
        if (rx_beat_data != data_pattern(number)) begin
          rx_sequence_errors++;
          if (rx_sequence_errors < 5) begin
            $display("%0t: receive beat %h does not match any data beat", $time, rx_beat_data);
          end
        end else begin
          time arrival;
          time latency;
          if (!rx_synced) begin
            rx_synced = 1'b1;
            if (rx_first < 0) begin
              rx_first = number;
            end
          end else if (number != rx_next) begin
            rx_sequence_errors++;
            if (rx_sequence_errors < 5) begin
              $display("%0t: receive beat %0d where %0d was due", $time, number, rx_next);
            end
          end
          rx_next = (number + 1) % 65536;
          rx_data_beats++;
          arrival = 0;
          for (int i = 0; i < 4; i++) begin
            if (rx_word_time[number][i] > arrival) begin
              arrival = rx_word_time[number][i];
            end
          end
          latency = $time - CORE_PERIOD - arrival;
          if (rx_latency_min == 0 || latency < rx_latency_min) begin
            rx_latency_min = latency;
          end
          if (latency > rx_latency_max) begin
            rx_latency_max = latency;
          end
        end
      end
    end
    if (!rx_deskew_ok) begin
      rx_synced = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Scenarios

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic clear_counts();
    rx_data_beats = 0;
    rx_sequence_errors = 0;
    rx_error_beats = 0;
    rx_unaligned_beats = 0;
    rx_first = -1;
    tx_lockstep_errors = 0;
    tx_underflows = 0;
  endtask

  task automatic set_rate(input bit use_130, input int period);
    mode_130 = use_130;
    pclk_period = period;
    pclk_rate = use_130 ? RATE_32G : RATE_5G;
  endtask

  task automatic flush_channel();
    @(posedge pclk);
    channel_flush = 1'b1;
    @(posedge pclk);
    channel_flush = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lane_locked[i] = 1'b0;
    end
  endtask

  task automatic start_program(input bit use_130, input int length);
    source_enable = 1'b0;
    wait_core(FRAMER_STAGES + 2);
    rx_word_time.delete();
    if (use_130) begin
      load_program_130(length);
    end else begin
      load_program_8b10b(length);
    end
    source_enable = 1'b1;
  endtask

  task automatic wait_program_sent(input int limit_ns);
    int waited;
    waited = 0;
    while ((program_beats.size() != 0 || tx_fifo_free != 5'd16) && waited < limit_ns) begin
      #1000;
      waited++;
    end
    #(4000 * pclk_period / 1000 + 200000);
  endtask

  task automatic clear_training();
    ts_clear = !ts_clear;
    wait (ts_clear_ack == ts_clear);
    @(posedge clk_core);
    check(ts_seen == 4'h0 && eieos_seen == 4'h0 && sds_seen == 4'h0, "flags low after training-set clear");
  endtask

  task automatic check_training(input bit use_130, input bit ts2);
    int waited;
    waited = 0;
    while ((ts_seen != 4'hF || ts_kind != {4{ts2}}) && waited < 40000) begin
      if (ts_seen == 4'hF) begin
        ts_clear = !ts_clear;
        wait (ts_clear_ack == ts_clear);
      end
      @(posedge clk_core);
      waited++;
    end
    check(ts_seen == 4'hF, $sformatf("eight identical %s seen on every lane", ts2 ? "TS2" : "TS1"));
    for (int i = 0; i < 4; i++) begin
      $display("lane %0d: kind %0b link %h/%0b lane %h/%0b nfts %h rates %h speed %0b control %h eq %h", i, ts_kind[i],
               ts_link[i], ts_link_pad[i], ts_lane[i], ts_lane_pad[i], ts_nfts[i], ts_rates[i], ts_speed_change[i],
               ts_control[i], ts_eq[i]);
      check(ts_kind[i] == ts2 && ts_link[i] == TS_LINK && !ts_link_pad[i] && ts_lane[i] == 5'(i)
            && !ts_lane_pad[i] && ts_nfts[i] == TS_NFTS && ts_rates[i] == TS_RATE_ID[5:1]
            && ts_speed_change[i] == TS_RATE_ID[7] && ts_control[i] == TS_CONTROL[4:0]
            && ts_eq[i] == (use_130 ? TS_EQ_130 : {4{ts2 ? TS2_ID_8B10B : TS1_ID_8B10B}}),
            $sformatf("training-set fields of lane %0d", i));
    end
  endtask

  task automatic check_traffic(input string what, input int least);
    check(rx_data_beats >= least, $sformatf("%s: %0d data beats received, %0d due", what, rx_data_beats, least));
    check(rx_sequence_errors == 0, $sformatf("%s: %0d beats out of sequence", what, rx_sequence_errors));
    check(rx_error_beats == 0, $sformatf("%s: %0d beats flagged in error", what, rx_error_beats));
    check(tx_lockstep_errors == 0, $sformatf("%s: transmit lanes out of step %0d times", what, tx_lockstep_errors));
    check(tx_underflows == 0, $sformatf("%s: transmit FIFO ran empty %0d times in mid-program", what, tx_underflows));
  endtask

  task automatic random_skew(input int most);
    for (int i = 0; i < 4; i++) begin
      lane_skew[i] = $urandom_range(most, 0);
    end
    $display("lane skew in words: %0d %0d %0d %0d", lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
  endtask

  // transmit pins during a reset: electrical idle once the reset has crossed
  task automatic check_idle_in_reset(input string what);
    int busy;
    busy = 0;
    repeat (12) @(posedge pclk);
    repeat (20) begin
      @(posedge pclk);
      if (pipe_tx_elec_idle != 4'hF || pipe_tx_data_valid != 4'h0) begin
        busy++;
      end
    end
    check(busy == 0, $sformatf("%s: transmitters in electrical idle during reset", what));
    check(tx_fifo_free == 5'd0, $sformatf("%s: no transmit space offered during reset", what));
  endtask

  int skew_limit;

  // transmit latency through an empty FIFO: single beats with idle time and a random phase between
  task automatic measure_transmit_latency(input bit use_130);
    tx_latency_min = 0;
    tx_latency_max = 0;
    for (int n = 0; n < 40; n++) begin
      source_enable = 1'b0;
      wait_core(FRAMER_STAGES + 2);
      program_beats.delete();
      add_data(use_130, 1);
      #($urandom_range(3000, 0));
      source_enable = 1'b1;
      wait (program_beats.size() == 0);
      wait_core(40 * pclk_period / 1000 + 20);
    end
    flush_channel();
    if (use_130) begin
      $display("128b/130b: transmit latency through an empty FIFO %0d to %0d ps", tx_latency_min, tx_latency_max);
    end else begin
      $display("8b/10b: transmit latency through an empty FIFO %0d to %0d ps", tx_latency_min, tx_latency_max);
    end
  endtask

  // space is offered again within a few cycles of the reset's end
  task automatic check_space_after_reset(input string what);
    int cycles;
    cycles = 0;
    while (dut.core_hold) begin
      @(posedge clk_core);
    end
    while (tx_fifo_free == 5'd0 && cycles < 20) begin
      @(posedge clk_core);
      cycles++;
    end
    check(cycles <= 2, $sformatf("%s: transmit space offered %0d cycles after the hold ends", what, cycles));
  endtask

  initial begin
    // Skew of up to one word, up to two more from SKP changes and one from the data_valid gaps of
    // the lanes, which keeps within the four words that depth 8 absorbs at 32 GT/s
    set_rate(1'b1, 1000);
    random_skew(1);

    // both resets, then training and data at 32 GT/s
    rst_core_n = 1'b0;
    rst_pclk_n = 1'b0;
    #50000;
    rst_core_n = 1'b1;
    rst_pclk_n = 1'b1;
    wait_core(10);
    check(pipe_tx_elec_idle == 4'hF, "electrical idle after reset with an empty FIFO");
    clear_counts();
    start_program(1'b1, 400);
    check_training(1'b1, 1'b0);
    check(eieos_seen == 4'hF, "EIEOS seen");
    clear_training();

    wait_program_sent(40000);
    check(sds_seen == 4'hF && idle_seen == 4'hF && eios_seen == 4'hF, "SDS, idle data and EIOS seen");
    check(rx_first == 0, $sformatf("data stream aligned from its first beat (first %0d)", rx_first));
    check_traffic("128b/130b", 1600);
    check(ei_exit == 4'hF || rx_elec_idle != 4'h0, "electrical idle exit follows the receivers");

    // core reset alone in mid-traffic; the next program waits at the FIFO from the first cycle after it
    $display("%0t: core reset alone", $time);
    clear_counts();
    start_program(1'b1, 300);
    wait (rx_data_beats > 100);
    rst_core_n = 1'b0;
    check_idle_in_reset("core reset");
    source_enable = 1'b0;
    flush_channel();
    load_program_130(300);
    rx_word_time.delete();
    clear_counts();
    source_enable = 1'b1;
    rst_core_n = 1'b1;
    check_space_after_reset("core reset");
    wait_program_sent(40000);
    check(rx_first == 0, $sformatf("after core reset: aligned from the first beat (first %0d)", rx_first));
    check_traffic("after core reset", 1200);
    check(eios_seen == 4'hF, "EIOS seen");

    // pclk reset alone in mid-traffic
    $display("%0t: pclk reset alone", $time);
    clear_counts();
    start_program(1'b1, 300);
    wait (rx_data_beats > 100);
    rst_pclk_n = 1'b0;
    check_idle_in_reset("pclk reset");
    check(rx_deskew_ok == 1'b0, "deskew dropped during pclk reset");
    source_enable = 1'b0;
    flush_channel();
    wait_core(FRAMER_STAGES + 2);
    load_program_130(300);
    rx_word_time.delete();
    clear_counts();
    source_enable = 1'b1;
    rst_pclk_n = 1'b1;
    check_space_after_reset("pclk reset");
    wait_program_sent(40000);
    check(rx_first == 0, $sformatf("after pclk reset: aligned from the first beat (first %0d)", rx_first));
    check_traffic("after pclk reset", 1200);

    // receivers after the closing EIOS
    #50000;
    check(rx_elec_idle == 4'hF && rx_valid == 4'h0 && ei_exit == 4'h0, "receivers idle after EIOS");
    clear_training();

    $display("128b/130b: receive latency %0d to %0d ps, SKP added %0d removed %0d",
             rx_latency_min, rx_latency_max, skp_added, skp_removed);
    measure_transmit_latency(1'b1);

    // 8b/10b at 5 GT/s
    set_rate(1'b0, 8000);
    random_skew(1);
    tx_latency_min = 0;
    tx_latency_max = 0;
    rx_latency_min = 0;
    rx_latency_max = 0;
    flush_channel();
    clear_counts();
    start_program(1'b0, 600);
    check_training(1'b0, 1'b0);
    check(ts_inverted == 4'b0100, $sformatf("inverted identifiers seen on lane 2 only (%b)", ts_inverted));
    clear_training();
    check(ts_inverted == 4'h0, "inverted flags cleared");
    check_training(1'b0, 1'b1);
    wait_program_sent(400000);
    check(idle_seen == 4'hF, "8b/10b idle data seen");
    check(tx_known_answer_checked > 0 && tx_known_answer_errors == 0,
          $sformatf("8b/10b scrambler key FF 17 C0 14 after SKP (%0d words checked)", tx_known_answer_checked));
    check(rx_first == 0, $sformatf("8b/10b: aligned from the first beat (first %0d)", rx_first));
    check_traffic("8b/10b", 600);
    $display("8b/10b: receive latency %0d to %0d ps", rx_latency_min, rx_latency_max);
    measure_transmit_latency(1'b0);

    // transmission with the FIFO held at the idle-fill limit of 12 entries in use
    set_rate(1'b1, 1000);
    random_skew(1);
    in_use_limit = 12;
    flush_channel();
    clear_counts();
    start_program(1'b1, 300);
    wait_program_sent(40000);
    check_traffic("idle-fill limit", 1200);
    in_use_limit = 14;

    // skew sweep at 32 GT/s with one late lane and no SKP changes
    set_rate(1'b1, 1000);
    skp_changes = 1'b0;
    skew_limit = -1;
    for (int skew = 0; skew <= DEPTH; skew++) begin
      source_enable = 1'b0;
      rst_pclk_n = 1'b0;
      rst_core_n = 1'b0;
      flush_channel();
      wait_core(20);
      for (int i = 0; i < 4; i++) begin
        lane_skew[i] = i == 3 ? skew : 0;
      end
      rst_pclk_n = 1'b1;
      rst_core_n = 1'b1;
      wait_core(10);
      clear_counts();
      start_program(1'b1, 100);
      wait_program_sent(20000);
      if (rx_first == 0 && rx_data_beats >= 400 && rx_sequence_errors == 0 && rx_error_beats == 0) begin
        skew_limit = skew;
      end
      $display("skew %0d words: %0d beats, first %0d, %0d out of sequence, %0d flagged", skew, rx_data_beats,
               rx_first, rx_sequence_errors, rx_error_beats);
    end
    check(skew_limit >= DEPTH - 4, $sformatf("skew of %0d words absorbed at depth %0d", skew_limit, DEPTH));

    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $error("lane unit test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("lane unit test timed out");
    $finish;
  end

endmodule
