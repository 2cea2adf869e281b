// Unit testbench of the receive data link, with a small reference framer
module tb_rx;

  import pcie_pkg::*;

  logic clk = 1'b0;
  always #470 clk = ~clk;

  // DUT signals
  logic              rst;
  logic              mode_130;
  logic              link_l0;
  logic              dl_down;
  logic              tick;
  logic              rx_beat_valid;
  logic [127:0]      rx_beat_data;
  logic [15:0]       rx_beat_k;
  logic              rx_beat_os;
  logic              rx_beat_block_start;
  logic              rx_beat_error;
  logic [127:0]      tl_rx_data;
  logic              tl_rx_valid;
  logic              tl_rx_ready;
  logic              tl_rx_sop;
  logic              tl_rx_eop;
  logic [1:0]        tl_rx_end_dw;
  logic              tl_rx_fc_ph;
  logic [7:0]        tl_rx_fc_pd;
  logic              tl_rx_fc_nph;
  logic [7:0]        tl_rx_fc_npd;
  logic              tl_link_up;
  logic              rx_acknak_valid;
  logic              rx_acknak_nak;
  logic [11:0]       rx_acknak_seq;
  logic [1:0]        rx_fc_update_valid;
  logic [1:0][1:0]   rx_fc_type;
  logic [1:0][7:0]   rx_fc_hdr;
  logic [1:0][11:0]  rx_fc_data;
  logic [1:0]        rx_fc_init;
  logic              dl_active;
  logic              ack_req;
  logic              ack_nak;
  logic [11:0]       ack_seq;
  logic              ack_done;
  logic [2:0]        fc_req_required;
  logic [2:0]        fc_req_routine;
  logic [2:0][7:0]   fc_hdr;
  logic [2:0][11:0]  fc_data;
  logic [1:0]        fc_init_phase;
  logic [2:0]        fc_done;
  logic              rx_pm_request_ack;
  logic              receiver_error;
  logic              event_lcrc_error;
  logic              event_dllp_error;
  logic              event_tlp_dropped;
  logic              event_receiver_error;

  pcie_rx dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .mode_130(mode_130),
    .link_l0(link_l0),
    .dl_down(dl_down),
    .tick(tick),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_data(rx_beat_data),
    .rx_beat_k(rx_beat_k),
    .rx_beat_os(rx_beat_os),
    .rx_beat_block_start(rx_beat_block_start),
    .rx_beat_error(rx_beat_error),
    .reg_ack_latency(16'd300),
    .reg_fc_update_interval(8'd30),
    .reg_fc_init_ph(8'd24),
    .reg_fc_init_pd(12'd328),
    .reg_fc_init_nph(8'd16),
    .reg_fc_init_npd(12'd16),
    .tl_rx_data(tl_rx_data),
    .tl_rx_valid(tl_rx_valid),
    .tl_rx_ready(tl_rx_ready),
    .tl_rx_sop(tl_rx_sop),
    .tl_rx_eop(tl_rx_eop),
    .tl_rx_end_dw(tl_rx_end_dw),
    .tl_rx_fc_ph(tl_rx_fc_ph),
    .tl_rx_fc_pd(tl_rx_fc_pd),
    .tl_rx_fc_nph(tl_rx_fc_nph),
    .tl_rx_fc_npd(tl_rx_fc_npd),
    .tl_link_up(tl_link_up),
    .rx_acknak_valid(rx_acknak_valid),
    .rx_acknak_nak(rx_acknak_nak),
    .rx_acknak_seq(rx_acknak_seq),
    .rx_fc_update_valid(rx_fc_update_valid),
    .rx_fc_type(rx_fc_type),
    .rx_fc_hdr(rx_fc_hdr),
    .rx_fc_data(rx_fc_data),
    .rx_fc_init(rx_fc_init),
    .dl_active(dl_active),
    .ack_req(ack_req),
    .ack_nak(ack_nak),
    .ack_seq(ack_seq),
    .ack_done(ack_done),
    .fc_req_required(fc_req_required),
    .fc_req_routine(fc_req_routine),
    .fc_hdr(fc_hdr),
    .fc_data(fc_data),
    .fc_init_phase(fc_init_phase),
    .fc_done(fc_done),
    .rx_pm_request_ack(rx_pm_request_ack),
    .receiver_error(receiver_error),
    .event_lcrc_error(event_lcrc_error),
    .event_dllp_error(event_dllp_error),
    .event_tlp_dropped(event_tlp_dropped),
    .event_receiver_error(event_receiver_error)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // reference CRCs, reflected form
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  typedef logic [31:0] dw_queue_t[$];

  function automatic logic [31:0] reference_lcrc(input int seq, input dw_queue_t body);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    crc = crc32_byte(crc, {4'h0, 4'(seq >> 8)});
    crc = crc32_byte(crc, 8'(seq));
    foreach (body[i]) begin
      for (int b = 0; b < 4; b++) begin
        crc = crc32_byte(crc, body[i][8*b +: 8]);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] reference_dllp_crc(input logic [31:0] dllp);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < 4; b++) begin
      crc = crc ^ {8'h0, dllp[8*b +: 8]};
      for (int i = 0; i < 8; i++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [3:0] reference_frame_crc(input logic [10:0] length);
    logic [3:0] crc;
    crc = 4'h0;
    for (int i = 0; i < 11; i++) begin
      logic feedback;
      feedback = crc[3] ^ length[i];
      crc = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return crc;
  endfunction

  // DW stream to the DUT
  logic [31:0] stream_data[$];
  logic [3:0]  stream_k[$];
  bit          stream_error[$];

  task automatic push_dw(input logic [31:0] value, input logic [3:0] k);
    stream_data.push_back(value);
    stream_k.push_back(k);
    stream_error.push_back(1'b0);
  endtask

  task automatic push_idle(input int count);
    for (int i = 0; i < count; i++) begin
      push_dw(32'h0, 4'h0);
    end
  endtask

  // kinds of ending
  localparam int TLP_GOOD = 0;
  localparam int TLP_BAD = 1;
  localparam int TLP_NULLIFIED = 2;

  task automatic push_tlp(input int seq, input dw_queue_t body, input int ending);
    logic [31:0] lcrc;
    lcrc = reference_lcrc(seq, body);
    if (ending == TLP_BAD) begin
      lcrc = lcrc ^ 32'h0000_0100;
    end else if (ending == TLP_NULLIFIED) begin
      lcrc = ~lcrc;
    end
    if (mode_130) begin
      logic [10:0] length;
      logic [3:0] fcrc;
      length = 11'(body.size() + 2);
      fcrc = reference_frame_crc(length);
      push_dw({8'(seq), fcrc, 4'(seq >> 8), ^{length, fcrc}, length[10:4], length[3:0], 4'hF}, 4'h0);
      foreach (body[i]) begin
        push_dw(body[i], 4'h0);
      end
      push_dw(lcrc, 4'h0);
      if (ending == TLP_NULLIFIED) begin
        push_dw({4{TOKEN_EDB}}, 4'h0);
      end
    end else begin
      logic [7:0] bytes[$];
      logic       kflag[$];
      bytes.push_back(K_STP);
      kflag.push_back(1'b1);
      bytes.push_back({4'h0, 4'(seq >> 8)});
      kflag.push_back(1'b0);
      bytes.push_back(8'(seq));
      kflag.push_back(1'b0);
      foreach (body[i]) begin
        for (int b = 0; b < 4; b++) begin
          bytes.push_back(body[i][8*b +: 8]);
          kflag.push_back(1'b0);
        end
      end
      for (int b = 0; b < 4; b++) begin
        bytes.push_back(lcrc[8*b +: 8]);
        kflag.push_back(1'b0);
      end
      bytes.push_back(ending == TLP_NULLIFIED ? K_EDB : K_END);
      kflag.push_back(1'b1);
      for (int d = 0; d < bytes.size() / 4; d++) begin
        push_dw({bytes[4*d+3], bytes[4*d+2], bytes[4*d+1], bytes[4*d]},
                {kflag[4*d+3], kflag[4*d+2], kflag[4*d+1], kflag[4*d]});
      end
    end
  endtask

  // DLLP with its CRC; bad_crc flips a CRC bit
  task automatic push_dllp(input logic [31:0] dllp, input bit bad_crc);
    logic [15:0] crc;
    crc = reference_dllp_crc(dllp) ^ (bad_crc ? 16'h0001 : 16'h0000);
    if (mode_130) begin
      push_dw({dllp[15:0], TOKEN_SDP1, TOKEN_SDP0}, 4'h0);
      push_dw({crc, dllp[31:16]}, 4'h0);
    end else begin
      push_dw({dllp[23:0], K_SDP}, 4'b0001);
      push_dw({K_END, crc, dllp[31:24]}, 4'b1000);
    end
  endtask

  function automatic logic [31:0] dllp_acknak(input bit nak, input int seq);
    return {8'(seq), 4'h0, 4'(seq >> 8), 8'h00, nak ? DLLP_NAK : DLLP_ACK};
  endfunction

  function automatic logic [31:0] dllp_fc(input logic [3:0] kind, input int fc_type, input int headers, input int data);
    logic [7:0] h;
    logic [11:0] d;
    h = 8'(headers);
    d = 12'(data);
    return {d[7:0], h[1:0], 2'b00, d[11:8], 2'b00, h[7:2], kind[3:2], 2'(fc_type), 4'h0};
  endfunction

  // beat driver: four DW a beat, idle fill, a bubble now and then
  int  bubble_percent = 7;
  int  block_beat = 0;
  bit  send_os = 1'b0;
  int  os_beats = 0;
  bit  force_beat_error = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      rx_beat_valid <= 1'b0;
      rx_beat_os <= 1'b0;
      rx_beat_block_start <= 1'b0;
      rx_beat_error <= 1'b0;
      block_beat = 0;
    end else if (os_beats > 0) begin
      rx_beat_valid <= 1'b1;
      rx_beat_os <= 1'b1;
      rx_beat_block_start <= (os_beats % 4) == 0;
      rx_beat_data <= {16{8'h1E}};
      rx_beat_k <= 16'h0;
      rx_beat_error <= 1'b0;
      os_beats = os_beats - 1;
      block_beat = 0;
    end else if ($urandom_range(99) < bubble_percent) begin
      rx_beat_valid <= 1'b0;
    end else begin
      logic [127:0] data;
      logic [15:0] k;
      bit lane_error;
      lane_error = force_beat_error;
      for (int i = 0; i < 4; i++) begin
        if (stream_data.size() > 0) begin
          data[32*i +: 32] = stream_data.pop_front();
          k[4*i +: 4] = stream_k.pop_front();
          lane_error |= stream_error.pop_front();
        end else begin
          data[32*i +: 32] = 32'h0;
          k[4*i +: 4] = 4'h0;
        end
      end
      rx_beat_valid <= 1'b1;
      rx_beat_os <= 1'b0;
      rx_beat_block_start <= mode_130 && (block_beat == 0);
      rx_beat_data <= data;
      rx_beat_k <= k;
      rx_beat_error <= lane_error;
      force_beat_error = 1'b0;
      block_beat = (block_beat + 1) % 4;
    end
  end

  // expected tl_rx TLPs in order
  dw_queue_t expected[$];
  dw_queue_t receiving;
  int delivered = 0;
  int ready_percent = 100;
  int extra_header_returns = 0;
  int delivered_posted = 0;
  bit hold_after_sop = 1'b0;
  always @(posedge clk) begin
    tl_rx_fc_ph <= 1'b0;
    tl_rx_fc_pd <= 8'd0;
    tl_rx_fc_nph <= 1'b0;
    tl_rx_fc_npd <= 8'd0;
    if (!rst && tl_rx_valid && tl_rx_ready) begin
      int last;
      if (tl_rx_sop) begin
        if (receiving.size() != 0) begin
          check(1'b0, "sop inside a TLP");
        end
        receiving = {};
        if (hold_after_sop) begin
          ready_percent = 0;
          hold_after_sop = 1'b0;
        end
      end
      last = tl_rx_eop ? int'(tl_rx_end_dw) : 3;
      for (int i = 0; i <= last; i++) begin
        receiving.push_back(tl_rx_data[32*i +: 32]);
      end
      if (tl_rx_eop) begin
        if (expected.size() == 0) begin
          check(1'b0, "TLP delivered but none expected");
        end else begin
          dw_queue_t want;
          want = expected.pop_front();
          if (want != receiving) begin
            check(1'b0, $sformatf("TLP data mismatch, %0d DW delivered, %0d expected", receiving.size(), want.size()));
            for (int i = 0; i < want.size() && i < receiving.size(); i++) begin
              if (want[i] != receiving[i]) begin
                $display("  DW %0d: %h delivered, %h expected", i, receiving[i], want[i]);
              end
            end
          end else begin
            passed++;
          end
          // return its credits
          if (want[0][6] && want[0][4:0] == 5'd0) begin
            delivered_posted++;
            tl_rx_fc_ph <= 1'b1;
            tl_rx_fc_pd <= 8'((want[0][31:24] + 3) / 4);
          end else if (!want[0][6]) begin
            tl_rx_fc_nph <= 1'b1;
          end
        end
        delivered++;
        receiving = {};
      end
    end else if (!rst && extra_header_returns > 0) begin
      tl_rx_fc_ph <= 1'b1;
      extra_header_returns--;
    end
    tl_rx_ready <= !rst && ($urandom_range(99) < ready_percent);
  end

  // DLLP transmitter stand-in: values taken two cycles before the done pulse, requests ignored two cycles after
  int acks_sent = 0;
  int naks_sent = 0;
  logic [11:0] last_ack_seq;
  logic [11:0] last_nak_seq;
  int fc_rotate = 0;
  bit fc_answer = 1'b1;
  int ack_phase = 0;
  logic taken_nak;
  logic [11:0] taken_seq;
  int fc_phase = 0;
  int fc_taken = 0;
  always @(posedge clk) begin
    ack_done <= 1'b0;
    fc_done <= 3'b000;
    if (rst) begin
      ack_phase = 0;
      fc_phase = 0;
    end else begin
      if (ack_phase == 0 && ack_req && $urandom_range(3) == 0) begin
        taken_nak = ack_nak;
        taken_seq = ack_seq;
        ack_phase = 1;
      end else if (ack_phase == 1) begin
        ack_done <= 1'b1;
        if (taken_nak) begin
          naks_sent++;
          last_nak_seq = taken_seq;
        end else begin
          acks_sent++;
          last_ack_seq = taken_seq;
        end
        ack_phase = 2;
      end else if (ack_phase > 0) begin
        ack_phase = (ack_phase + 1) % 5;
      end

      if (fc_phase == 1) begin
        fc_done[fc_taken] <= 1'b1;
        fc_phase = 2;
      end else if (fc_phase > 0) begin
        fc_phase = (fc_phase + 1) % 5;
      end else begin
        fc_rotate++;
        if (fc_init_phase != 2'd0 && fc_rotate % 3 == 0) begin
          fc_taken = (fc_rotate / 3) % 3;
          fc_phase = 1;
        end else if (fc_init_phase == 2'd0 && fc_answer) begin
          for (int t = 0; t < 3; t++) begin
            if ((fc_req_required[t] || (fc_req_routine[t] && $urandom_range(7) == 0)) && $urandom_range(1) == 0) begin
              fc_taken = t;
              fc_phase = 1;
              break;
            end
          end
        end
      end
    end
  end

  // DLLP outputs seen
  logic [12:0] acknak_seen[$];
  logic [21:0] fc_seen[$];
  int receiver_errors = 0;
  int lcrc_errors = 0;
  int dllp_errors = 0;
  int drops = 0;
  always @(posedge clk) begin
    if (!rst) begin
      if (rx_acknak_valid) begin
        acknak_seen.push_back({rx_acknak_nak, rx_acknak_seq});
      end
      for (int s = 0; s < 2; s++) begin
        if (rx_fc_update_valid[s]) begin
          fc_seen.push_back({rx_fc_type[s], rx_fc_hdr[s], rx_fc_data[s]});
        end
      end
      receiver_errors += int'(receiver_error);
      lcrc_errors += int'(event_lcrc_error);
      dllp_errors += int'(event_dllp_error);
      drops += int'(event_tlp_dropped);
    end
  end

  // trace of rejected TLPs
  bit trace = 1'b0;
  always @(posedge clk) begin
    if (trace && dut.verdict_valid) begin
      $display("%0t verdict %0d seq %0d engine %0d deliver %0d stored %0d next %0d", $time, dut.verdict,
               dut.verdict_seq, dut.lcrc_check.step_end_engine, dut.verdict_deliver, dut.verdict_stored, dut.next_rcv_seq);
    end
  end

  always @(posedge clk) begin
    if (trace && dut.seg_start) begin
      $display("%0t start seq %0d alloc %0d dup %0d slots %0d release %0d wp %0d free %0d", $time, dut.seg_start_seq,
               dut.buffer.start_allocate, dut.buffer.start_duplicate, dut.buffer.alloc_slot, dut.buffer.release_slot,
               dut.buffer.write_ptr, dut.buffer.free_ptr);
    end
  end

  always @(posedge clk) begin
    if (trace && dut.buffer.index_write) begin
      $display("%0t index write slot %0d start %0d len %0d seq %0d commit %0d", $time, dut.buffer.index_write_slot,
               dut.buffer.index_write_data[27:19], dut.buffer.index_write_data[18:12], dut.buffer.index_write_data[11:0],
               dut.buffer.commit_ptr);
    end
    if (trace && dut.buffer.index_inflight) begin
      $display("%0t index read start %0d len %0d seq %0d", $time, dut.buffer.index_read_data[27:19],
               dut.buffer.index_read_data[18:12], dut.buffer.index_read_data[11:0]);
    end
  end

  always @(posedge clk) begin
    if (trace && (dut.dl_init.state != 2'd3) && !rst && $time < 2000000) begin
      $display("%0t init state %0d received %b sent %b fc_done %b init_rx %b init2 %b", $time, dut.dl_init.state,
               dut.dl_init.received, dut.dl_init.sent, fc_done, dut.fc_init_received, dut.fc_init2_received);
    end
  end

  // coverage of the buffer's special cases
  int gaps = 0;
  int rewinds = 0;
  int gap_rewinds = 0;
  int double_writes = 0;
  int two_dllp_beats = 0;
  int two_boundary_beats = 0;
  int odd_bank_rejects = 0;
  int full_bank_reads = 0;
  always @(posedge clk) begin
    if (!rst) begin
      full_bank_reads += int'(dut.buffer.current_valid && dut.buffer.current_left != 5'd0
                               && dut.buffer.bank_busy[dut.buffer.current_addr[0]]);
      gaps += int'(dut.buffer.reject && !dut.buffer.rewind);
      rewinds += int'(dut.buffer.rewind);
      gap_rewinds += int'(dut.buffer.rewind && dut.buffer.settled_end != dut.buffer.closing_start[1]);
      double_writes += int'(dut.buffer.write_first && dut.buffer.write_second);
      two_dllp_beats += int'(dut.dllp_valid == 2'b11);
      two_boundary_beats += int'(dut.seg_start && dut.seg_end && dut.seg_end_engine != dut.seg_start_engine);
      odd_bank_rejects += int'(dut.buffer.reject && dut.buffer.closing_start[1][0]);
    end
  end

  // a TLP's end never shares a beat with its start, which the buffer's per-engine record cannot take
  always @(posedge clk) begin
    if (!rst && dut.seg_start && dut.seg_end && dut.seg_start_engine == dut.seg_end_engine) begin
      check(1'b0, "start and end of one engine in a beat");
    end
  end

  // microsecond tick
  int tick_count = 0;
  always @(posedge clk) begin
    tick_count = (tick_count + 1) % 50;
    tick <= tick_count == 0;
  end

  // tl_rx_valid must stay low in reset
  always @(posedge clk) begin
    if (rst && tl_rx_valid) begin
      check(1'b0, "tl_rx_valid in reset");
    end
  end

  // test steps
  int next_seq = 0;
  int write_beats = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream_empty();
    while (stream_data.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_delivered(input int timeout, input string name);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    check(expected.size() == 0, name);
    if (expected.size() != 0) begin
      $display("  %0d TLPs still expected, %0d delivered so far", expected.size(), delivered);
    end
    if (expected.size() != 0) begin
      expected = {};
    end
  endtask

  function automatic dw_queue_t make_body(input int length, input bit posted);
    dw_queue_t body;
    if (posted) begin
      body.push_back({8'(length - 3), 6'h00, 2'(((length - 3) >> 8)), 8'h00, 8'h40});
    end else begin
      body.push_back({8'h01, 8'h00, 8'h00, 8'h00});
    end
    for (int i = 1; i < length; i++) begin
      body.push_back($urandom());
    end
    return body;
  endfunction

  task automatic send_good(input int length);
    dw_queue_t body;
    body = make_body(length, length > 3);
    push_tlp(next_seq, body, TLP_GOOD);
    expected.push_back(body);
    write_beats += (length + 3) / 4;
    next_seq = (next_seq + 1) % 4096;
  endtask

  task automatic start_link(input bit encoding_130);
    rst = 1'b1;
    dl_down = 1'b1;
    link_l0 = 1'b0;
    mode_130 = encoding_130;
    stream_data = {};
    stream_k = {};
    stream_error = {};
    expected = {};
    acknak_seen = {};
    fc_seen = {};
    next_seq = 0;
    write_beats = 0;
    delivered_posted = 0;
    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(3);
    initialize_link();
  endtask

  // data link up from DL_Inactive, as after a retrain
  task automatic initialize_link();
    dl_down = 1'b0;
    link_l0 = 1'b1;
    if (mode_130) begin
      os_beats = 4;
    end
    wait_cycles(8);
    for (int t = 0; t < 3; t++) begin
      push_dllp(dllp_fc(DLLP_INITFC1, t, 40 + t, 400 + t), 1'b0);
    end
    for (int t = 0; t < 3; t++) begin
      push_dllp(dllp_fc(DLLP_INITFC2, t, 40 + t, 400 + t), 1'b0);
    end
    for (int i = 0; i < 1000 && !dl_active; i++) begin
      @(posedge clk);
    end
    check(dl_active, "DL_Active reached");
    @(posedge clk);
    check(tl_link_up, "tl_link_up");
    wait_stream_empty();
  endtask

  // link down and retrain
  task automatic retrain();
    dl_down = 1'b1;
    link_l0 = 1'b0;
    wait_cycles(20);
    next_seq = 0;
    initialize_link();
  endtask

  // random TLPs back to back, DLLPs between some of them
  task automatic random_traffic(input int count);
    int acks_before;
    acks_before = acks_sent;
    for (int n = 0; n < count; n++) begin
      send_good($urandom_range(69, 3));
      if ($urandom_range(3) == 0) begin
        push_dllp(dllp_fc(DLLP_UPDATEFC, $urandom_range(1), 40, 400), 1'b0);
      end
      if (stream_data.size() > 400) begin
        wait_cycles(50);
      end
    end
    wait_delivered(20000, "random traffic delivered");
    wait_cycles(400);
    check(acks_sent > acks_before && last_ack_seq == 12'(next_seq - 1), "random traffic acknowledged");
  endtask

  // two DLLPs at every DW offset
  task automatic dllp_pairs();
    for (int offset = 0; offset < 4; offset++) begin
      logic [12:0] seen;
      wait_stream_empty();
      acknak_seen = {};
      fc_seen = {};
      push_idle(offset);
      push_dllp(dllp_acknak(1'b0, 100 + offset), 1'b0);
      push_dllp(dllp_fc(DLLP_UPDATEFC, 1, 50 + offset, 600 + offset), 1'b0);
      push_dllp(dllp_fc(DLLP_UPDATEFC, 0, 60 + offset, 700 + offset), 1'b0);
      push_dllp(dllp_acknak(1'b1, 200 + offset), 1'b0);
      wait_stream_empty();
      wait_cycles(6);
      check(acknak_seen.size() == 2, $sformatf("ACK and NAK seen at offset %0d", offset));
      if (acknak_seen.size() == 2) begin
        check(acknak_seen[0] == {1'b0, 12'(100 + offset)} && acknak_seen[1] == {1'b1, 12'(200 + offset)},
              $sformatf("ACK/NAK values at offset %0d", offset));
      end
      check(fc_seen.size() == 2, $sformatf("two UpdateFC seen at offset %0d", offset));
      if (fc_seen.size() == 2) begin
        check(fc_seen[0] == {2'd1, 8'(50 + offset), 12'(600 + offset)}
              && fc_seen[1] == {2'd0, 8'(60 + offset), 12'(700 + offset)},
              $sformatf("UpdateFC values at offset %0d", offset));
      end
    end
  endtask

  // second review case 3
  task automatic nak_with_neighbours();
    int errors_before;
    wait_stream_empty();
    acknak_seen = {};
    fc_seen = {};
    push_dllp(dllp_acknak(1'b1, 5), 1'b0);
    push_dllp(dllp_fc(DLLP_UPDATEFC, 0, 70, 800), 1'b0);
    wait_stream_empty();
    wait_cycles(6);
    check(acknak_seen.size() == 1 && acknak_seen[0] == {1'b1, 12'd5}, "NAK(5) with UpdateFC");
    check(fc_seen.size() == 1 && fc_seen[0] == {2'd0, 8'd70, 12'd800}, "UpdateFC with NAK(5)");
    acknak_seen = {};
    errors_before = dllp_errors;
    push_dllp(dllp_acknak(1'b1, 5), 1'b0);
    push_dllp(dllp_acknak(1'b0, 9), 1'b1);
    wait_stream_empty();
    wait_cycles(6);
    check(acknak_seen.size() == 1 && acknak_seen[0] == {1'b1, 12'd5}, "NAK(5) with bad-CRC ACK");
    check(dllp_errors == errors_before + 1, "bad DLLP counted");
  endtask

  // LCRC error on a TLP starting in the odd bank, right after a good one
  task automatic lcrc_odd_bank();
    int naks_before;
    int errors_before;
    dw_queue_t bad_body;
    int length;
    int bad_seq;
    wait_stream_empty();
    ready_percent = 0;
    wait_cycles(4);
    length = ((write_beats % 2) == 0) ? 5 : 9;
    send_good(length);
    bad_body = make_body(11, 1'b1);
    bad_seq = next_seq;
    naks_before = naks_sent;
    errors_before = lcrc_errors;
    push_tlp(bad_seq, bad_body, TLP_BAD);
    wait_stream_empty();
    wait_cycles(40);
    check(naks_sent == naks_before + 1 && last_nak_seq == 12'(bad_seq - 1), "NAK after LCRC error");
    check(lcrc_errors == errors_before + 1, "LCRC error counted");
    push_tlp(bad_seq, bad_body, TLP_GOOD);
    expected.push_back(bad_body);
    write_beats += 3;
    next_seq = (next_seq + 1) % 4096;
    wait_stream_empty();
    wait_cycles(20);
    ready_percent = 100;
    wait_delivered(2000, "good TLP before the bad one intact");
  endtask

  // bad TLP whose successor starts in the same beat: a gap before the good copy
  task automatic lcrc_void();
    dw_queue_t bad_body;
    int bad_seq;
    wait_stream_empty();
    ready_percent = 0;
    send_good(6);
    bad_body = make_body(7, 1'b1);
    bad_seq = next_seq;
    push_tlp(bad_seq, bad_body, TLP_BAD);
    push_tlp(bad_seq, bad_body, TLP_GOOD);
    expected.push_back(bad_body);
    next_seq = (next_seq + 1) % 4096;
    send_good(4);
    wait_stream_empty();
    wait_cycles(30);
    ready_percent = 100;
    wait_delivered(2000, "TLPs around a void entry");
  endtask

  // second review case 2: nullified then good with the same sequence number
  task automatic nullified_then_good();
    for (int length = 3; length < 11; length++) begin
      dw_queue_t body;
      int naks_before;
      int errors_before;
      wait_stream_empty();
      naks_before = naks_sent;
      errors_before = lcrc_errors;
      body = make_body(length, 1'b1);
      push_tlp(next_seq, body, TLP_NULLIFIED);
      push_tlp(next_seq, body, TLP_GOOD);
      expected.push_back(body);
      next_seq = (next_seq + 1) % 4096;
      send_good(length + 2);
      wait_stream_empty();
      wait_delivered(2000, $sformatf("nullified TLP of %0d DW replaced", length));
      wait_cycles(20);
      check(naks_sent == naks_before && lcrc_errors == errors_before, "no NAK and no error for nullified");
    end
  endtask

  // duplicate gets an ACK and is not delivered
  task automatic duplicate();
    dw_queue_t body;
    int acks_before;
    wait_stream_empty();
    wait_cycles(400);
    acks_before = acks_sent;
    body = make_body(8, 1'b1);
    push_tlp((next_seq + 4095) % 4096, body, TLP_GOOD);
    wait_stream_empty();
    wait_cycles(30);
    check(acks_sent == acks_before + 1 && last_ack_seq == 12'(next_seq - 1), "duplicate acknowledged");
    check(expected.size() == 0, "duplicate not expected");
  endtask

  // no room: the TLP is dropped without ACK and replayed later
  task automatic no_room(input int length, input int count);
    dw_queue_t bodies[$];
    int first_seq;
    int drops_before;
    int fit;
    wait_stream_empty();
    wait_delivered(2000, "idle before no-room");
    ready_percent = 0;
    drops_before = drops;
    first_seq = next_seq;
    for (int n = 0; n < count; n++) begin
      dw_queue_t body;
      body = make_body(length, 1'b1);
      bodies.push_back(body);
      push_tlp((first_seq + n) % 4096, body, TLP_GOOD);
    end
    wait_stream_empty();
    wait_cycles(40);
    check(drops == drops_before + 1, $sformatf("one TLP dropped for room, %0d DW", length));
    fit = 0;
    while (fit < count && fit < 64 && (fit + 1) * ((length + 3) / 4) <= 512) begin
      fit++;
    end
    for (int n = 0; n < fit; n++) begin
      expected.push_back(bodies[n]);
    end
    ready_percent = 100;
    wait_delivered(5000, "stored TLPs delivered after no-room");
    for (int n = fit; n < count; n++) begin
      push_tlp((first_seq + n) % 4096, bodies[n], TLP_GOOD);
      expected.push_back(bodies[n]);
    end
    next_seq = (first_seq + count) % 4096;
    wait_delivered(5000, "replayed TLPs delivered after no-room");
  endtask

  // tl_rx_ready low while the partner uses its credits and the completion reserve
  task automatic credits_fill();
    int drops_before;
    wait_stream_empty();
    wait_delivered(2000, "idle before credit fill");
    ready_percent = 0;
    drops_before = drops;
    for (int n = 0; n < 24; n++) begin
      send_good(55);
    end
    for (int n = 0; n < 16; n++) begin
      dw_queue_t body;
      body = make_body(3, 1'b0);
      push_tlp(next_seq, body, TLP_GOOD);
      expected.push_back(body);
      next_seq++;
    end
    for (int n = 0; n < 24; n++) begin
      dw_queue_t body;
      body = make_body(16, 1'b0);
      body[0] = 32'h0D00_004A;
      push_tlp(next_seq, body, TLP_GOOD);
      expected.push_back(body);
      next_seq++;
    end
    wait_stream_empty();
    wait_cycles(40);
    check(drops == drops_before, "credited traffic fits with tl_rx_ready low");
    ready_percent = 100;
    wait_delivered(5000, "credited traffic delivered");
  endtask

  // A TLP whose sop has been taken when the link goes down is finished after the retrain. The partner's
  // first TLP after DL_Init is refused a place until then, and its replay must follow intact. Until the
  // reader's flush, the free beat pointer and the released slot stay at the cut TLP's start, while the
  // write side starts again at 0. A buffer without the refusal therefore finds no room for the new TLP,
  // and drops it by accident, unless the cut TLP starts at beat 520 or more of the 10-bit pointer and in
  // slot 66 or more of the 7-bit index; there the new TLP is stored and acknowledged, and then lost when
  // the flush clears the index. With fill set, the cut TLP is placed there: 64-DW TLPs take the beat
  // pointer to 520..639, then 3-DW TLPs (one beat and one slot each) take the slot to 66..127.
  task automatic down_inside_tlp(input bit fill);
    dw_queue_t body;
    int drops_before;
    int waited;
    int pads;
    wait_stream_empty();
    wait_delivered(2000, "idle before link down");
    pads = 0;
    while (fill && !(dut.buffer.write_ptr >= 10'd520 && dut.buffer.write_ptr < 10'd640) && pads < 80) begin
      send_good(64);
      wait_stream_empty();
      wait_delivered(2000, "64-DW fill before link down");
      pads++;
    end
    while (fill && dut.buffer.alloc_slot < 7'd66 && pads < 220) begin
      send_good(3);
      wait_stream_empty();
      wait_delivered(2000, "3-DW fill before link down");
      pads++;
    end
    if (fill) begin
      check(dut.buffer.write_ptr >= 10'd520 && dut.buffer.write_ptr < 10'd767 && dut.buffer.alloc_slot >= 7'd66,
            $sformatf("cut TLP placed at beat %0d, slot %0d", dut.buffer.write_ptr, dut.buffer.alloc_slot));
    end
    ready_percent = 100;
    hold_after_sop = 1'b1;
    send_good(67);
    waited = 0;
    while (ready_percent != 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(ready_percent == 0, "sop taken before link down");
    wait_cycles(30);

    retrain();
    drops_before = drops;
    body = make_body(40, 1'b1);
    push_tlp(next_seq, body, TLP_GOOD);
    expected.push_back(body);
    wait_stream_empty();
    wait_cycles(60);
    ready_percent = 100;
    waited = 0;
    while (expected.size() > 1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(expected.size() == 1, "TLP cut by link down finished");

    // the partner replays a TLP that got no place
    check(drops == drops_before + 1, "first TLP after retrain dropped while the reader finishes");
    if (drops != drops_before) begin
      wait_cycles(20);
      push_tlp(next_seq, body, TLP_GOOD);
    end
    next_seq = (next_seq + 1) % 4096;
    wait_delivered(2000, "first TLP after retrain intact");
  endtask

  // A 64-DW write that the reader stops in with tl_rx_ready low, then TLPs of which the first is bad and
  // the rest are ahead of NEXT_RCV_SEQ. Their beats and slots must come back for the replay, which has to
  // fit without a drop or a second NAK. Posted writes of 64 DW run out of beats and 3-DW requests out of
  // slots.
  task automatic rejected_run(input int count, input int length);
    dw_queue_t bodies[$];
    int first_seq;
    int drops_before;
    int naks_before;
    int waited;
    wait_stream_empty();
    wait_delivered(2000, "idle before rejected run");
    wait_cycles(400);
    ready_percent = 0;
    drops_before = drops;
    naks_before = naks_sent;
    first_seq = next_seq;
    for (int n = 0; n < count; n++) begin
      bodies.push_back(make_body((n == 0) ? 67 : length, (n == 0) || length > 3));
      push_tlp((first_seq + n) % 4096, bodies[n], (n == 1) ? TLP_BAD : TLP_GOOD);
    end
    wait_stream_empty();
    wait_cycles(40);
    check(naks_sent == naks_before + 1, "NAK for the rejected run");

    for (int n = 1; n < count; n++) begin
      push_tlp((first_seq + n) % 4096, bodies[n], TLP_GOOD);
    end
    wait_stream_empty();
    wait_cycles(40);
    check(drops == drops_before, $sformatf("replay of %0d rejected %0d-DW TLPs fits behind a stuck reader", count - 1, length));
    check(naks_sent == naks_before + 1, "no second NAK for the replay");
    for (int n = 0; n < count; n++) begin
      expected.push_back(bodies[n]);
    end
    ready_percent = 100;
    waited = 0;
    while (expected.size() != 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    check(expected.size() == 0, "rejected run delivered in order after one replay");

    // a second replay as the partner's timer would send it, so that the bench stays in step
    if (expected.size() != 0) begin
      for (int n = count - expected.size(); n < count; n++) begin
        push_tlp((first_seq + n) % 4096, bodies[n], TLP_GOOD);
      end
    end
    next_seq = (first_seq + count) % 4096;
    wait_delivered(5000, "rejected run delivered");
  endtask

  // framing error reaches the LTSSM
  task automatic framing_error();
    int errors_before;
    wait_stream_empty();
    errors_before = receiver_errors;
    if (mode_130) begin
      push_dw(32'h1234_5678, 4'h0);
    end else begin
      push_dw({K_END, 24'h0}, 4'b1000);
    end
    wait_stream_empty();
    wait_cycles(4);
    check(receiver_errors == errors_before + 1, "framing error reported");
  endtask

  // UpdateFC becomes required when freed headers reach the threshold (12 for PH 24)
  task automatic update_threshold();
    bit early;
    wait_stream_empty();
    wait_delivered(2000, "idle before threshold");
    wait_cycles(20);
    fc_answer = 1'b0;
    wait_cycles(4);
    check(fc_req_required[0] == 1'b0 && fc_req_routine[0] == 1'b0, "no posted UpdateFC pending");
    extra_header_returns = 11;
    early = 1'b0;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      early |= fc_req_required[0];
    end
    check(!early && fc_req_routine[0], "11 freed headers: routine UpdateFC");
    check(fc_hdr[0] == 8'(dut.fc_rx.advertised_header[0] + 11), "UpdateFC value counts the freed headers");
    check(fc_hdr[0] == 8'(24 + delivered_posted + 11), "allocated headers follow the returns");
    extra_header_returns = 1;
    wait_cycles(5);
    check(fc_req_required[0], "12 freed headers: required UpdateFC");
    fc_answer = 1'b1;
    wait_cycles(40);
    check(!fc_req_required[0] && !fc_req_routine[0], "UpdateFC sent");
    check(dut.fc_rx.advertised_header[0] == fc_hdr[0], "advertised value is the one sent");
  endtask

  // decode error inside a TLP: abort, NAK, replay
  task automatic beat_error();
    dw_queue_t body;
    int naks_before;
    int errors_before;
    int seq;
    wait_stream_empty();
    wait_cycles(400);
    naks_before = naks_sent;
    errors_before = receiver_errors;
    body = make_body(60, 1'b1);
    seq = next_seq;
    push_tlp(seq, body, TLP_GOOD);
    wait_cycles(6);
    force_beat_error = 1'b1;
    wait_stream_empty();
    wait_cycles(30);
    check(receiver_errors == errors_before + 1, "decode error reported");
    check(naks_sent == naks_before + 1 && last_nak_seq == 12'(seq - 1), "NAK after decode error");
    if (mode_130) begin
      os_beats = 4;
      wait_cycles(6);
    end
    push_tlp(seq, body, TLP_GOOD);
    expected.push_back(body);
    next_seq = (next_seq + 1) % 4096;
    wait_delivered(2000, "TLP after decode error");
  endtask

  // 8b/10b: PAD in any byte between packets is idle, PAD inside a TLP or DLLP is a framing error
  task automatic pad_between_packets();
    dw_queue_t body;
    int errors_before;
    int naks_before;
    int seq;
    int first;
    wait_stream_empty();
    wait_delivered(2000, "idle before PAD");
    errors_before = receiver_errors;
    for (int pattern = 1; pattern < 16; pattern++) begin
      logic [31:0] value;
      for (int b = 0; b < 4; b++) begin
        value[8*b +: 8] = pattern[b] ? K_PAD : 8'h00;
      end
      push_dw(value, 4'(pattern));
      send_good($urandom_range(12, 3));
    end
    wait_stream_empty();
    wait_delivered(2000, "TLPs between PAD delivered");
    check(receiver_errors == errors_before, "PAD in bytes 0 to 3 outside a packet is idle");

    // PAD in byte 1 of a TLP's sixth DW, in the beat after its STP
    wait_cycles(400);
    naks_before = naks_sent;
    errors_before = receiver_errors;
    body = make_body(8, 1'b1);
    seq = next_seq;
    push_tlp(seq, body, TLP_GOOD);
    first = stream_data.size() - (body.size() + 2);
    stream_data[first + 5][15:8] = K_PAD;
    stream_k[first + 5][1] = 1'b1;
    wait_stream_empty();
    wait_cycles(30);
    check(receiver_errors == errors_before + 1, "PAD inside a TLP is a framing error");
    check(naks_sent == naks_before + 1 && last_nak_seq == 12'(seq - 1), "NAK after PAD inside a TLP");
    push_tlp(seq, body, TLP_GOOD);
    expected.push_back(body);
    next_seq = (next_seq + 1) % 4096;
    wait_delivered(2000, "TLP after PAD inside a TLP");

    // PAD in byte 1 of a DLLP's second DW
    errors_before = receiver_errors;
    push_dllp(dllp_fc(DLLP_UPDATEFC, 0, 40, 400), 1'b0);
    stream_data[stream_data.size() - 1][15:8] = K_PAD;
    stream_k[stream_k.size() - 1][1] = 1'b1;
    wait_stream_empty();
    wait_cycles(4);
    check(receiver_errors == errors_before + 1, "PAD inside a DLLP is a framing error");
    send_good(4);
    wait_delivered(2000, "TLP after PAD inside a DLLP");
  endtask

  // TLP cut by a framing error in the beat of its STP, or in 128b/130b the next beat
  // The abort must close the TLP that has just started, not the last one of its engine, and its replay must
  // be delivered with no other TLP before it. A good TLP ending in the DW before the STP (lead) also puts the
  // previous TLP's end in the beat.
  int cuts = 0;

  task automatic cut_tlp(input int stp, input int error_dw, input bit lead);
    dw_queue_t body;
    string name;
    int errors_before;
    int naks_before;
    int seq;
    int first;
    wait_stream_empty();
    wait_cycles(400);
    naks_before = naks_sent;
    errors_before = receiver_errors;
    if (lead) begin
      send_good(4 + (stp + 2) % 4);
    end else begin
      push_idle(stp);
    end

    body = make_body($urandom_range(12, 6), 1'b1);
    seq = next_seq;
    push_tlp(seq, body, TLP_GOOD);
    first = stream_data.size() - (body.size() + 2);
    if (mode_130) begin
      stream_error[first + 4 - stp] = 1'b1;
      name = $sformatf("STP in DW %0d, lane error in the next beat", stp);
    end else begin
      logic [7:0] symbol;
      int b;
      symbol = (cuts % 2 == 0) ? K_PAD : K_COM;
      b = cuts % 4;
      stream_data[first + error_dw - stp][8*b +: 8] = symbol;
      stream_k[first + error_dw - stp][b] = 1'b1;
      name = $sformatf("STP in DW %0d, %s in byte %0d of DW %0d", stp, (symbol == K_PAD) ? "PAD" : "COM", b, error_dw);
      if (lead) begin
        name = {name, " after an END"};
      end
    end
    cuts++;
    wait_stream_empty();
    wait_cycles(30);
    check(receiver_errors == errors_before + 1, {name, ": framing error"});
    check(naks_sent == naks_before + 1 && last_nak_seq == 12'(seq - 1), {name, ": NAK"});

    if (mode_130) begin
      os_beats = 4;
      wait_cycles(6);
    end
    wait_delivered(2000, {name, ": TLP before the cut"});
    push_tlp(seq, body, TLP_GOOD);
    expected.push_back(body);
    next_seq = (next_seq + 1) % 4096;
    send_good($urandom_range(12, 3));
    wait_delivered(2000, {name, ": replay delivered"});
  endtask

  task automatic cut_in_first_beat();
    wait_stream_empty();
    wait_delivered(2000, "idle before cut TLPs");

    // 128b/130b reads no token inside a TLP and flags lane errors by beat, so its earliest cut is the next beat
    if (mode_130) begin
      for (int stp = 0; stp < 4; stp++) begin
        cut_tlp(stp, 4, 1'b0);
      end
    end else begin
      for (int stp = 0; stp < 3; stp++) begin
        for (int error_dw = stp + 1; error_dw < 4; error_dw++) begin
          cut_tlp(stp, error_dw, 1'b0);
          if (stp > 0) begin
            cut_tlp(stp, error_dw, 1'b1);
          end
        end
      end
    end
  endtask

  // 8b/10b TLP cut by PAD in DW 2 of its STP's beat, after its first DW in DW 1, with its replay in the next
  // beat. The DW it brought takes a beat, which stays as a gap while the replay is written behind it. With
  // tl_rx_ready low, 30 TLPs of 68 DW (510 beats) and an 8-DW TLP (2 beats) fill the 512 beats exactly, so
  // the replay behind the cut TLP finds no room for its last beat and is dropped.
  task automatic cut_tlp_room();
    dw_queue_t body;
    int seq;
    int first;
    int drops_before;
    int naks_before;
    int errors_before;
    wait_stream_empty();
    wait_delivered(2000, "idle before cut TLP in a full buffer");
    wait_cycles(400);
    bubble_percent = 0;

    // exact fit without the cut
    ready_percent = 0;
    drops_before = drops;
    for (int n = 0; n < 30; n++) begin
      send_good(68);
    end
    send_good(8);
    wait_stream_empty();
    wait_cycles(40);
    check(drops == drops_before, "510 beats and an 8-DW TLP fit the buffer");
    ready_percent = 100;
    wait_delivered(5000, "exactly full buffer delivered");
    wait_cycles(400);

    // same fill, cut TLP and its replay
    ready_percent = 0;
    drops_before = drops;
    naks_before = naks_sent;
    errors_before = receiver_errors;
    for (int n = 0; n < 30; n++) begin
      send_good(68);
    end
    wait_stream_empty();
    body = make_body(8, 1'b1);
    seq = next_seq;
    push_tlp(seq, body, TLP_GOOD);
    first = stream_data.size() - (body.size() + 2);
    stream_data[first + 2][15:8] = K_PAD;
    stream_k[first + 2][1] = 1'b1;
    stream_data = stream_data[0:first + 3];
    stream_k = stream_k[0:first + 3];
    stream_error = stream_error[0:first + 3];
    push_tlp(seq, body, TLP_GOOD);
    wait_stream_empty();
    wait_cycles(40);
    check(receiver_errors == errors_before + 1, "cut TLP in a full buffer: framing error");
    check(naks_sent == naks_before + 1 && last_nak_seq == 12'(seq - 1), "cut TLP in a full buffer: NAK");
    check(drops == drops_before + 1, "replay behind the cut TLP's beat dropped for room");

    // stored TLPs out, then the partner's replay of the dropped one
    ready_percent = 100;
    wait_delivered(5000, "TLPs before the cut one delivered");
    wait_cycles(100);
    push_tlp(seq, body, TLP_GOOD);
    expected.push_back(body);
    next_seq = (next_seq + 1) % 4096;
    wait_delivered(2000, "dropped TLP delivered from its replay");
    bubble_percent = 7;
  endtask

  // Back-to-back TLPs of 9 DW store 3 beats for every 2.75 on the link, more than the reader's one a
  // cycle, so a bank's write and spill registers fill and must take the bank from the reader.
  task automatic full_bank(input int count);
    int reads_before;
    reads_before = full_bank_reads;
    for (int n = 0; n < count; n++) begin
      send_good(9);
    end
    wait_delivered(2000, "back-to-back 9-DW TLPs delivered");
    check(full_bank_reads > reads_before, "full write and spill registers held their bank");
  endtask

  task automatic run_encoding(input bit encoding_130);
    $display("encoding %s", encoding_130 ? "128b/130b" : "8b/10b");
    start_link(encoding_130);
    random_traffic(300);
    full_bank(40);
    dllp_pairs();
    nak_with_neighbours();
    lcrc_odd_bank();
    lcrc_void();
    nullified_then_good();
    duplicate();
    random_traffic(100);
    no_room(3, 70);
    no_room(69, 30);
    credits_fill();
    rejected_run(20, 67);
    rejected_run(40, 3);
    random_traffic(50);
    update_threshold();
    beat_error();
    random_traffic(20);
    if (!encoding_130) begin
      pad_between_packets();
    end
    cut_in_first_beat();
    if (!encoding_130) begin
      cut_tlp_room();
    end
    down_inside_tlp(1'b0);
    random_traffic(10);
    down_inside_tlp(1'b1);
    random_traffic(20);
    framing_error();
  endtask

  initial begin
    rst = 1'b1;
    ack_done = 1'b0;
    fc_done = 3'b000;
    tl_rx_ready = 1'b0;
    trace = $test$plusargs("trace");
    run_encoding(1'b1);
    run_encoding(1'b0);
    $display("coverage: %0d gaps, %0d rewinds, %0d over a gap, %0d double writes, %0d beats with two DLLPs, %0d with an end and a start, %0d rejects in the odd bank, %0d reads held by a full bank",
             gaps, rewinds, gap_rewinds, double_writes, two_dllp_beats, two_boundary_beats, odd_bank_rejects, full_bank_reads);
    check(gaps > 0 && rewinds > 0 && gap_rewinds > 0 && double_writes > 0 && two_dllp_beats > 0 && two_boundary_beats > 0
          && odd_bank_rejects > 0, "coverage of buffer cases");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("receive unit test failed");
    end
    $finish;
  end

endmodule
