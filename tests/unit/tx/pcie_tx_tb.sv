// Unit testbench of the transmit arbiter, framer and DLLP builder
`timescale 1ns / 1ps

module pcie_tx_tb;
  import pcie_pkg::*;

  // clock, reset and link state
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic mode_130 = 1'b1;
  logic link_l0 = 1'b0;
  logic end_data_stream = 1'b0;
  logic end_data_stream_done;
  logic tx_block_tlps = 1'b0;

  always #0.5 clk = ~clk;

  // DUT ports
  logic rp_valid;
  logic rp_ready;
  logic [127:0] rp_data;
  logic rp_sop;
  logic rp_eop;
  logic [1:0] rp_end_dw;
  logic [11:0] rp_seq;
  logic [6:0] rp_len_dw;
  logic [31:0] rp_lcrc;
  logic rp_first;
  logic nt_valid;
  logic nt_ready;
  logic [127:0] nt_data;
  logic nt_sop;
  logic nt_eop;
  logic [1:0] nt_end_dw;
  logic [11:0] nt_seq;
  logic [6:0] nt_len_dw;
  logic [31:0] nt_lcrc;
  logic nt_credit_ok = 1'b1;
  logic ack_req = 1'b0;
  logic ack_nak = 1'b0;
  logic [11:0] ack_seq = 12'd0;
  logic ack_done;
  logic [2:0] fc_req_required = 3'b000;
  logic [2:0] fc_req_routine = 3'b000;
  logic [2:0][7:0] fc_hdr = '0;
  logic [2:0][11:0] fc_data = '0;
  logic [1:0] fc_init_phase = 2'd0;
  logic [2:0] fc_done;
  logic pm_req = 1'b0;
  logic [2:0] pm_type = 3'd0;
  logic pm_done;
  logic os_valid;
  logic os_ready;
  logic [127:0] os_data;
  logic [15:0] os_k;
  logic os_ordered_set;
  logic os_block_start;
  logic [4:0] tx_fifo_free;
  logic tx_beat_valid;
  logic [127:0] tx_beat_data;
  logic [15:0] tx_beat_k;
  logic tx_beat_os;
  logic tx_beat_block_start;

  pcie_tx dut (.*);

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("too many errors");
      $finish;
    end
  endfunction

  // TLP payload, made up from the TLP's id so that the checker needs no copy
  function automatic logic [31:0] tlp_dw(input int id, input int index);
    logic [31:0] h;
    h = id * 32'h9E37_79B1 + index * 32'h85EB_CA77 + 32'h1234_5678;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    return h ^ (h >> 16);
  endfunction

  function automatic logic [31:0] tlp_lcrc(input int id, input int len, input logic [11:0] seq);
    logic [31:0] crc;
    crc = lcrc_seed_seq(seq);
    for (int i = 0; i < len; i++) begin
      crc = lcrc_dw(crc, tlp_dw(id, i));
    end
    return lcrc_final(crc);
  endfunction

  typedef struct packed {
    logic [31:0] id;
    logic [6:0] len;
    logic [11:0] seq;
    logic first;
    logic replay;
  } tlp_t;

  // sources: index 0 new TLPs, index 1 replay
  tlp_t source_queue_new [$];
  tlp_t source_queue_replay [$];
  tlp_t current [2];
  logic active [2];
  int beat [2];
  int gap [2];
  int gap_max [2];
  int next_id = 1;

  function automatic logic [127:0] beat_data(input tlp_t tlp, input int index);
    logic [127:0] data;
    for (int i = 0; i < 4; i++) begin
      data[32*i +: 32] = (4 * index + i < int'(tlp.len)) ? tlp_dw(tlp.id, 4 * index + i) : 32'h0;
    end
    return data;
  endfunction

  assign nt_valid = active[0];
  assign nt_data = beat_data(current[0], beat[0]);
  assign nt_sop = beat[0] == 0;
  assign nt_eop = beat[0] == (int'(current[0].len) - 1) / 4;
  assign nt_end_dw = 2'((int'(current[0].len) - 1) % 4);
  assign nt_seq = current[0].seq;
  assign nt_len_dw = current[0].len;
  assign nt_lcrc = tlp_lcrc(current[0].id, int'(current[0].len), current[0].seq);
  assign rp_valid = active[1];
  assign rp_data = beat_data(current[1], beat[1]);
  assign rp_sop = beat[1] == 0;
  assign rp_eop = beat[1] == (int'(current[1].len) - 1) / 4;
  assign rp_end_dw = 2'((int'(current[1].len) - 1) % 4);
  assign rp_seq = current[1].seq;
  assign rp_len_dw = current[1].len;
  assign rp_lcrc = tlp_lcrc(current[1].id, int'(current[1].len), current[1].seq);
  assign rp_first = current[1].first;

  tlp_t expected_tlps [$];
  logic sources_run = 1'b1;

  function automatic void add_tlp(input int source, input int len, input logic first);
    tlp_t tlp;
    tlp.id = next_id;
    tlp.len = 7'(len);
    tlp.seq = 12'(next_id);
    tlp.first = first;
    tlp.replay = source == 1;
    next_id++;
    if (source == 0) begin
      source_queue_new.push_back(tlp);
    end else begin
      source_queue_replay.push_back(tlp);
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        active[s] <= 1'b0;
        beat[s] <= 0;
        gap[s] <= 0;
      end
    end else begin
      if (nt_valid && nt_ready && nt_sop) begin
        expected_tlps.push_back(current[0]);
        if (tx_block_tlps) begin
          fail("new TLP started while tx_block_tlps");
        end
      end
      if (rp_valid && rp_ready && rp_sop) begin
        expected_tlps.push_back(current[1]);
      end
      for (int s = 0; s < 2; s++) begin
        logic ready;
        logic eop;
        ready = (s == 0) ? nt_ready : rp_ready;
        eop = (s == 0) ? nt_eop : rp_eop;
        if (active[s] && ready) begin
          if (eop) begin
            int next_gap;
            next_gap = (gap_max[s] == 0) ? 0 : int'($urandom_range(0, gap_max[s]));
            beat[s] <= 0;
            gap[s] <= next_gap;
            active[s] <= 1'b0;
            if (next_gap == 0 && sources_run && s == 0 && source_queue_new.size() > 0) begin
              current[0] <= source_queue_new.pop_front();
              active[0] <= 1'b1;
            end
            if (next_gap == 0 && sources_run && s == 1 && source_queue_replay.size() > 0) begin
              current[1] <= source_queue_replay.pop_front();
              active[1] <= 1'b1;
            end
          end else begin
            beat[s] <= beat[s] + 1;
          end
        end else if (!active[s] && gap[s] > 0) begin
          gap[s] <= gap[s] - 1;
        end else if (!active[s] && sources_run) begin
          if (s == 0 && source_queue_new.size() > 0) begin
            current[0] <= source_queue_new.pop_front();
            active[0] <= 1'b1;
          end
          if (s == 1 && source_queue_replay.size() > 0) begin
            current[1] <= source_queue_replay.pop_front();
            active[1] <= 1'b1;
          end
        end
      end
    end
  end

  // ordered-set generator model: training sets, or SDS and idle data before L0
  localparam int OS_TRAINING = 0;
  localparam int OS_IDLE = 1;
  int cycle_count = 0;
  logic os_run = 1'b0;
  int os_mode = OS_TRAINING;
  int os_mode_request = OS_TRAINING;
  logic os_sds_sent = 1'b0;
  int os_number = 0;
  int os_beat_index = 0;
  int os_length = 4;
  logic os_stop_request = 1'b0;
  typedef struct packed {
    logic [31:0] cycle;
    logic [127:0] data;
    logic [15:0] k;
    logic ordered_set;
    logic block_start;
  } os_beat_t;
  os_beat_t expected_os [$];

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  logic os_idle_unit;
  logic os_sds_unit;

  assign os_sds_unit = os_mode == OS_IDLE && mode_130 && !os_sds_sent;
  assign os_idle_unit = os_mode == OS_IDLE && !os_sds_unit;
  assign os_valid = os_run && !(os_stop_request && os_beat_index == 0);
  always_comb begin
    if (os_idle_unit) begin
      os_data = 128'h0;
    end else if (os_sds_unit) begin
      os_data = (os_beat_index == 0) ? {{12{OS_SDS_BODY}}, {4{OS_SDS}}} : {16{OS_SDS_BODY}};
    end else begin
      os_data = {tlp_dw(os_number + 32'h4000_0000, 4 * os_beat_index + 3),
                 tlp_dw(os_number + 32'h4000_0000, 4 * os_beat_index + 2),
                 tlp_dw(os_number + 32'h4000_0000, 4 * os_beat_index + 1),
                 (os_beat_index == 0 && !mode_130) ? {24'h0000_00, K_COM} :
                 tlp_dw(os_number + 32'h4000_0000, 4 * os_beat_index)};
    end
  end
  assign os_k = (os_beat_index == 0 && !mode_130 && !os_idle_unit) ? 16'h0001 : 16'h0000;
  assign os_ordered_set = !os_idle_unit;
  assign os_block_start = os_beat_index == 0;

  always @(posedge clk) begin
    if (os_valid && os_ready) begin
      os_beat_t accepted;
      accepted.cycle = cycle_count;
      accepted.data = os_data;
      accepted.k = os_k;
      accepted.ordered_set = os_ordered_set;
      accepted.block_start = os_block_start;
      expected_os.push_back(accepted);
      if (os_beat_index == os_length - 1) begin
        os_beat_index <= 0;
        os_number <= os_number + 1;
        os_mode <= os_mode_request;
        if (os_mode_request != os_mode) begin
          os_sds_sent <= 1'b0;
        end else if (os_sds_unit) begin
          os_sds_sent <= 1'b1;
        end
        if (mode_130) begin
          os_length <= 4;
        end else if (os_mode == OS_IDLE) begin
          os_length <= 1;
        end else begin
          os_length <= ($urandom_range(0, 1) == 0) ? 1 : 4;
        end
      end else begin
        os_beat_index <= os_beat_index + 1;
      end
    end
    if (os_stop_request && os_beat_index == 0) begin
      os_run <= 1'b0;
    end
    if (os_beat_index == 0 && !(os_valid && os_ready) && os_mode != os_mode_request) begin
      os_mode <= os_mode_request;
      os_sds_sent <= 1'b0;
    end
  end

  // the link layer expects its answer within a few cycles of asking
  int done_pulses = 0;

  always @(posedge clk) begin
    if (end_data_stream_done) begin
      done_pulses++;
    end
  end

  // DLLP requesters
  typedef struct packed {
    logic ack_req;
    logic ack_nak;
    logic [11:0] ack_seq;
    logic [2:0][7:0] fc_hdr;
    logic [2:0][11:0] fc_data;
    logic [1:0] fc_init_phase;
    logic [2:0] pm_type;
  } request_sample_t;

  request_sample_t history [2];
  logic [31:0] expected_dllps [$];
  int dllp_percent = 0;

  function automatic logic [31:0] fc_body(input request_sample_t sample, input int fc_type);
    logic [3:0] base;
    base = (sample.fc_init_phase == 2'd1) ? DLLP_INITFC1 : (sample.fc_init_phase == 2'd2) ? DLLP_INITFC2 : DLLP_UPDATEFC;
    return {sample.fc_data[fc_type][7:0], sample.fc_hdr[fc_type][1:0], 2'b00, sample.fc_data[fc_type][11:8],
            2'b00, sample.fc_hdr[fc_type][7:2], base | 4'(fc_type), 4'h0};
  endfunction

  // A DLLP taken by the arbiter carries the requests of the cycle before the take. Its done pulse follows
  // the take by one cycle, and only while the request still holds the value sent.
  int dones_held_back = 0;
  logic [4:0] taken;

  assign taken = dut.dllp_builder.taken_last;

  always @(posedge clk) begin
    request_sample_t sample;
    if (taken[0]) begin
      expected_dllps.push_back({history[1].ack_seq[7:0], 4'h0, history[1].ack_seq[11:8], 8'h00,
                                history[1].ack_nak ? DLLP_NAK : DLLP_ACK});
      if (ack_done != ({ack_nak, ack_seq} == {history[1].ack_nak, history[1].ack_seq})) begin
        fail("ack_done does not match the value sent");
      end
      dones_held_back += int'(!ack_done);
    end else if (ack_done) begin
      fail("ack_done without an ACK taken");
    end
    if (pm_done != taken[1]) begin
      fail("pm_done does not follow the PM DLLP");
    end
    if (taken[1]) begin
      expected_dllps.push_back({24'h0, 8'h20 | {5'b0, history[1].pm_type}});
    end
    for (int t = 0; t < 3; t++) begin
      if (taken[2 + t]) begin
        expected_dllps.push_back(fc_body(history[1], t));
        if (fc_done[t] != ({fc_hdr[t], fc_data[t]} == {history[1].fc_hdr[t], history[1].fc_data[t]})) begin
          fail("fc_done does not match the value sent");
        end
        dones_held_back += int'(!fc_done[t]);
      end else if (fc_done[t]) begin
        fail("fc_done without an FC DLLP taken");
      end
    end
    if (int'(taken[0]) + int'(taken[1]) + int'(taken[2]) + int'(taken[3]) + int'(taken[4]) > 1) begin
      fail("two DLLPs taken in one cycle");
    end
    sample.ack_req = ack_req;
    sample.ack_nak = ack_nak;
    sample.ack_seq = ack_seq;
    sample.fc_hdr = fc_hdr;
    sample.fc_data = fc_data;
    sample.fc_init_phase = fc_init_phase;
    sample.pm_type = pm_type;
    history[1] <= history[0];
    history[0] <= sample;

    // requests held to their done pulse, new events at random
    if (!rst) begin
      if (ack_done) begin
        ack_req <= 1'b0;
      end else if (dllp_percent > 0 && int'($urandom_range(0, 999)) < dllp_percent) begin
        ack_req <= 1'b1;
        ack_nak <= $urandom_range(0, 3) == 0;
        ack_seq <= 12'($urandom);
      end
      if (pm_done) begin
        pm_req <= 1'b0;
      end else if (!pm_req && dllp_percent > 0 && int'($urandom_range(0, 999)) < dllp_percent / 4) begin
        pm_req <= 1'b1;
        pm_type <= ($urandom_range(0, 1) == 0) ? 3'd0 : 3'd4;
      end
      for (int t = 0; t < 3; t++) begin
        if (fc_done[t]) begin
          fc_req_required[t] <= 1'b0;
          fc_req_routine[t] <= 1'b0;
        end else if (dllp_percent > 0 && int'($urandom_range(0, 999)) < dllp_percent / 2) begin
          if ($urandom_range(0, 1) == 0) begin
            fc_req_required[t] <= 1'b1;
          end else begin
            fc_req_routine[t] <= 1'b1;
          end
          fc_hdr[t] <= 8'($urandom);
          fc_data[t] <= 12'($urandom);
        end
      end
    end
  end

  // TX FIFO and link model
  logic fifo_reading = 1'b0;
  real read_rate = 0.9267;
  real read_credit = 0.0;
  int fifo_used = 0;
  int fifo_max_used = 0;
  int writes_counted = 0;
  int reads_counted = 0;
  logic [3:0] write_delay = 4'b0000;
  logic [15:0] read_delay = 16'h0000;
  int read_sync = 4;
  int free_override = -1;
  int underruns = 0;
  int read_slots = 0;
  logic measure = 1'b0;

  assign tx_fifo_free = (free_override >= 0) ? 5'(free_override) : 5'(16 - (writes_counted - reads_counted));

  always @(posedge clk) begin
    logic read_now;
    read_now = 1'b0;
    if (fifo_reading) begin
      read_credit = read_credit + read_rate;
      if (read_credit >= 1.0) begin
        read_credit = read_credit - 1.0;
        if (measure) begin
          read_slots++;
        end
        if (fifo_used > 0) begin
          read_now = 1'b1;
        end else if (measure) begin
          underruns++;
        end
      end
    end
    fifo_used = fifo_used + int'(tx_beat_valid) - int'(read_now);
    if (fifo_used > 16) begin
      fail("TX FIFO overflow");
    end
    if (fifo_used > fifo_max_used) begin
      fifo_max_used = fifo_used;
    end
    write_delay <= {write_delay[2:0], tx_beat_valid};
    read_delay <= {read_delay[14:0], read_now};
    writes_counted <= writes_counted + int'(pcie_tx_pkg::FIFO_FREE_DELAY == 1 ? tx_beat_valid : write_delay[pcie_tx_pkg::FIFO_FREE_DELAY - 2]);
    reads_counted <= reads_counted + int'(read_delay[read_sync - 1]);
  end

  // checker: decodes every beat written to the FIFO back into packets
  int beats_seen = 0;
  int block_beat = 0;
  logic block_os = 1'b0;
  logic data_stream = 1'b0;
  logic eds_seen = 1'b0;
  logic expect_skp_block = 1'b0;
  int skp_beat = -1;
  int sds_beat = -1;
  int beats_since_skp = -1;
  int skp_count = 0;
  int skp_min = 1 << 30;
  int skp_max = 0;
  int packet_kind = 0;
  logic [7:0] packet_bytes [$];
  int tlp_dw_words = 0;
  int dllp_dw_words = 0;
  int idle_dw_words = 0;
  int tlps_checked = 0;
  int dllps_checked = 0;
  int dllp_offsets_130 [4] = '{0, 0, 0, 0};
  int dllp_offsets_8b10b [4] = '{0, 0, 0, 0};
  int measured_tlp_dw = 0;
  int measured_beats = 0;
  string stream_log [$];
  logic log_stream = 1'b0;

  // frame CRC by a serial x^4+x+1 register, length bit 0 first as it goes on the link
  function automatic logic [3:0] serial_frame_crc(input logic [10:0] length);
    logic [3:0] remainder;
    remainder = 4'h0;
    for (int i = 0; i < 11; i++) begin
      logic feedback;
      feedback = remainder[3] ^ length[i];
      remainder = {remainder[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return remainder;
  endfunction

  function automatic void check_tlp(input logic [11:0] seq, input int len, input logic [31:0] words [$],
                                    input logic [31:0] lcrc);
    tlp_t tlp;
    logic [31:0] crc;
    crc = lcrc_seed_seq(seq);
    for (int i = 0; i < len; i++) begin
      crc = lcrc_dw(crc, words[i]);
    end
    if (lcrc_final(crc) != lcrc) begin
      fail($sformatf("LCRC mismatch on TLP seq %0d", seq));
    end
    if (expected_tlps.size() == 0) begin
      fail("TLP on the link that no source offered");
      return;
    end
    tlp = expected_tlps.pop_front();
    if (log_stream) begin
      stream_log.push_back($sformatf("%s%0d", tlp.replay ? "R" : "N", tlp.id));
    end
    if (tlp.seq != seq || int'(tlp.len) != len) begin
      fail($sformatf("TLP out of order: got seq %0d len %0d, expected seq %0d len %0d", seq, len, tlp.seq, tlp.len));
      return;
    end
    for (int i = 0; i < len; i++) begin
      if (words[i] != tlp_dw(tlp.id, i)) begin
        fail($sformatf("TLP seq %0d DW %0d wrong", seq, i));
        return;
      end
    end
    tlps_checked++;
  endfunction

  function automatic void check_dllp(input logic [47:0] bytes, input int offset);
    logic [31:0] body;
    logic [15:0] crc;
    logic [31:0] expected;
    body = bytes[31:0];
    crc = bytes[47:32];
    if (dllp_crc(body) != crc) begin
      fail("DLLP CRC wrong");
    end
    if (expected_dllps.size() == 0) begin
      fail("DLLP on the link with no done pulse");
      return;
    end
    expected = expected_dllps.pop_front();
    if (log_stream) begin
      stream_log.push_back($sformatf("D%02x", body[7:0]));
    end
    if (expected != body) begin
      fail($sformatf("DLLP %08x, expected %08x", body, expected));
    end
    if (mode_130) begin
      dllp_offsets_130[offset]++;
    end else begin
      dllp_offsets_8b10b[offset]++;
    end
    dllps_checked++;
  endfunction

  logic [11:0] packet_seq;
  int packet_length;
  logic [31:0] packet_words [$];
  int packet_offset;

  function automatic void decode_dw_130(input logic [31:0] word, input int position);
    if (packet_kind == 0) begin
      if (word == 32'h0) begin
        idle_dw_words++;
      end else if (word == TOKEN_EDS) begin
        if (position != 3 || block_beat != 3) begin
          fail("EDS not in the last DW of a block");
        end
        eds_seen = 1'b1;
      end else if (word[3:0] == 4'hF) begin
        logic [10:0] length;
        logic [3:0] fcrc;
        length = {word[14:8], word[7:4]};
        fcrc = word[23:20];
        if (fcrc != serial_frame_crc(length)) begin
          fail($sformatf("STP frame CRC %h, expected %h for length %0d", fcrc, serial_frame_crc(length), length));
        end
        if (word[15] != ^{length, fcrc}) begin
          fail("STP frame parity wrong");
        end
        if (length < 3) begin
          fail("STP length below 3");
        end
        packet_kind = 1;
        packet_seq = {word[19:16], word[31:24]};
        packet_length = int'(length) - 2;
        packet_words.delete();
        tlp_dw_words++;
      end else if (word[15:0] == {TOKEN_SDP1, TOKEN_SDP0}) begin
        packet_kind = 2;
        packet_offset = position;
        packet_words.delete();
        packet_words.push_back(word);
        dllp_dw_words++;
      end else begin
        fail($sformatf("unexpected DW %08x between packets", word));
      end
    end else if (packet_kind == 1) begin
      tlp_dw_words++;
      if (packet_words.size() == packet_length) begin
        check_tlp(packet_seq, packet_length, packet_words, word);
        packet_kind = 0;
      end else begin
        packet_words.push_back(word);
      end
    end else begin
      dllp_dw_words++;
      check_dllp({word, packet_words[0][31:16]}, packet_offset);
      packet_kind = 0;
    end
  endfunction

  function automatic void decode_dw_8b10b(input logic [31:0] word, input logic [3:0] k, input int position);
    int start_kind;
    start_kind = packet_kind;
    for (int b = 0; b < 4; b++) begin
      logic [7:0] value;
      value = word[8*b +: 8];
      if (packet_kind == 0) begin
        if (b != 0) begin
          if (k[b] || value != 8'h00) begin
            fail("packet start not on lane 0");
          end
        end else if (k[0] && value == K_STP) begin
          packet_kind = 1;
          packet_bytes.delete();
        end else if (k[0] && value == K_SDP) begin
          packet_kind = 2;
          packet_offset = position;
          packet_bytes.delete();
        end else if (k[0] || value != 8'h00) begin
          fail($sformatf("unexpected symbol %02x k %0d between packets", value, k[0]));
        end
      end else if (k[b]) begin
        if (value != K_END || b != 3) begin
          fail($sformatf("K symbol %02x inside a packet at byte %0d", value, b));
          packet_kind = 0;
        end else if (packet_kind == 1) begin
          int length;
          logic [31:0] words [$];
          length = (packet_bytes.size() - 6) / 4;
          if (packet_bytes.size() != 4 * length + 6 || length < 1) begin
            fail("8b/10b TLP not a whole number of DW");
          end
          if (packet_bytes[0][7:4] != 4'h0) begin
            fail("reserved sequence bits set");
          end
          for (int i = 0; i < length; i++) begin
            words.push_back({packet_bytes[2 + 4*i + 3], packet_bytes[2 + 4*i + 2], packet_bytes[2 + 4*i + 1],
                             packet_bytes[2 + 4*i]});
          end
          check_tlp({packet_bytes[0][3:0], packet_bytes[1]}, length, words,
                    {packet_bytes[4*length + 5], packet_bytes[4*length + 4], packet_bytes[4*length + 3],
                     packet_bytes[4*length + 2]});
          packet_kind = 0;
        end else begin
          if (packet_bytes.size() != 6) begin
            fail("8b/10b DLLP not six bytes");
          end else begin
            check_dllp({packet_bytes[5], packet_bytes[4], packet_bytes[3], packet_bytes[2], packet_bytes[1],
                        packet_bytes[0]}, packet_offset);
          end
          packet_kind = 0;
        end
      end else begin
        packet_bytes.push_back(value);
      end
    end
    if (start_kind == 0) begin
      start_kind = packet_kind;
    end
    if (start_kind == 1) begin
      tlp_dw_words++;
    end else if (start_kind == 2) begin
      dllp_dw_words++;
    end else begin
      idle_dw_words++;
    end
  endfunction

  // a beat taken from the generator leaves four cycles after it was accepted
  function automatic logic os_beat_passed();
    os_beat_t front;
    if (expected_os.size() == 0 || int'(expected_os[0].cycle) != cycle_count - 4) begin
      return 1'b0;
    end
    front = expected_os.pop_front();
    if (front.data != tx_beat_data || front.k != tx_beat_k || front.block_start != tx_beat_block_start ||
        front.ordered_set != tx_beat_os) begin
      fail("ordered set beat changed");
    end
    return 1'b1;
  endfunction

  function automatic logic is_own_skp_130(input logic [127:0] data, input int index);
    if (index < 3) begin
      return data == {16{OS_SKP}};
    end
    return data == {96'h0, {4{OS_SKP_END}}};
  endfunction

  always @(posedge clk) begin
    if (tx_beat_valid) begin
      beats_seen++;
      if (measure) begin
        measured_beats++;
      end
      if (beats_since_skp >= 0) begin
        beats_since_skp++;
      end
      if (mode_130) begin
        if (tx_beat_block_start) begin
          if (block_beat != 3 && beats_seen > 1) begin
            fail("block start not four beats after the last");
          end
          block_beat = 0;
          block_os = tx_beat_os;
          if (data_stream && tx_beat_os && !eds_seen) begin
            fail("ordered-set block inside the data stream without EDS");
          end
          if (data_stream && !tx_beat_os && eds_seen) begin
            fail("data block after EDS");
          end
          if (eds_seen && packet_kind != 0) begin
            fail("EDS inside a packet");
          end
        end else begin
          block_beat++;
          if (block_beat > 3) begin
            fail("block longer than four beats");
          end
        end
        if (tx_beat_k != 16'h0) begin
          fail("K flag in 128b/130b");
        end
        if (block_os) begin
          logic from_generator;
          from_generator = os_beat_passed();
          if (block_beat == 0) begin
            skp_beat = -1;
            sds_beat = -1;
            if (!from_generator && tx_beat_data == {16{OS_SKP}}) begin
              skp_beat = 0;
              if (beats_since_skp > 0 && data_stream) begin
                if (beats_since_skp < skp_min) skp_min = beats_since_skp;
                if (beats_since_skp > skp_max) skp_max = beats_since_skp;
              end
              beats_since_skp = 0;
              skp_count++;
            end else if (from_generator && tx_beat_data == {{12{OS_SDS_BODY}}, {4{OS_SDS}}}) begin
              sds_beat = 0;
            end
            if (eds_seen && skp_beat < 0) begin
              data_stream = 1'b0;
            end
            eds_seen = 1'b0;
          end else begin
            if (skp_beat >= 0) skp_beat++;
            if (sds_beat >= 0) sds_beat++;
          end
          if (skp_beat >= 0) begin
            if (from_generator || !is_own_skp_130(tx_beat_data, skp_beat)) begin
              fail("SKP ordered set wrong");
            end
          end else if (!from_generator) begin
            fail("ordered set that the generator did not offer");
          end else if (sds_beat == 3) begin
            data_stream = 1'b1;
          end
        end else begin
          if (!data_stream) begin
            fail("data block outside a data stream");
          end
          void'(os_beat_passed());
          for (int i = 0; i < 4; i++) begin
            decode_dw_130(tx_beat_data[32*i +: 32], i);
          end
        end
      end else begin
        if (tx_beat_os) begin
          if (packet_kind != 0) begin
            fail("ordered set inside a packet");
          end
          if (os_beat_passed()) begin
            if (tx_beat_data == {{12{K_SKP}}, {4{K_COM}}}) begin
              fail("SKP from the generator");
            end
          end else if (tx_beat_data == {{12{K_SKP}}, {4{K_COM}}} && tx_beat_k == 16'hFFFF) begin
            if (beats_since_skp > 0 && data_stream) begin
              if (4 * beats_since_skp < skp_min) skp_min = 4 * beats_since_skp;
              if (4 * beats_since_skp > skp_max) skp_max = 4 * beats_since_skp;
            end
            beats_since_skp = 0;
            skp_count++;
          end else begin
            fail("ordered set that the generator did not offer");
          end
        end else begin
          data_stream = 1'b1;
          void'(os_beat_passed());
          for (int i = 0; i < 4; i++) begin
            decode_dw_8b10b(tx_beat_data[32*i +: 32], tx_beat_k[4*i +: 4], i);
          end
        end
      end
    end
  end

  // measurement of TLP framing DWs during the full-rate run
  int tlp_words_at_start = 0;

  // helpers
  function automatic string encoding_name();
    if (mode_130) begin
      return "128b/130b";
    end
    return "8b/10b";
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((source_queue_new.size() > 0 || source_queue_replay.size() > 0 || active[0] || active[1] ||
            expected_tlps.size() > 0 || expected_dllps.size() > 0 || ack_req || pm_req ||
            fc_req_required != 3'b000 || fc_req_routine != 3'b000) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic not drained: %0d TLPs and %0d DLLPs expected", expected_tlps.size(),
                     expected_dllps.size()));
    end
  endtask

  task automatic reset_link(input logic encoding_130);
    rst = 1'b1;
    mode_130 = encoding_130;
    link_l0 = 1'b0;
    end_data_stream = 1'b0;
    os_run = 1'b0;
    os_stop_request = 1'b0;
    fifo_reading = 1'b0;
    free_override = -1;
    dllp_percent = 0;
    source_queue_new.delete();
    source_queue_replay.delete();
    expected_tlps.delete();
    expected_dllps.delete();
    expected_os.delete();
    cycles(4);
    fifo_used = 0;
    writes_counted = 0;
    reads_counted = 0;
    packet_kind = 0;
    data_stream = 1'b0;
    eds_seen = 1'b0;
    block_beat = 3;
    beats_seen = 0;
    beats_since_skp = -1;
    skp_min = 1 << 30;
    skp_max = 0;
    skp_count = 0;
    rst = 1'b0;
  endtask

  // training sets pass, then SDS and idle, then the data stream takes over in L0
  task automatic train_and_open(input int training_cycles);
    os_mode_request = OS_TRAINING;
    os_run = 1'b1;
    fifo_reading = 1'b1;
    cycles(training_cycles);
    os_mode_request = OS_IDLE;
    cycles(40);
    os_stop_request = 1'b1;
    link_l0 = 1'b1;
    while (os_run) @(posedge clk);
    os_stop_request = 1'b0;
    cycles(20);
    if (!data_stream) begin
      fail("data stream did not open");
    end
  endtask

  // the LTSSM asks for the end of the data stream, then sends its ordered sets
  task automatic close_stream();
    int waited;
    int pulses;
    underruns = 0;
    measure = 1'b1;
    pulses = done_pulses;
    end_data_stream = 1'b1;
    waited = 0;
    while (done_pulses == pulses && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (done_pulses == pulses) begin
      fail("no end_data_stream_done");
    end
    cycles(2);
    end_data_stream = 1'b0;
    link_l0 = 1'b0;
    os_mode_request = OS_TRAINING;
    cycles(2);
    os_run = 1'b1;
    cycles(60);
    measure = 1'b0;
    if (underruns != 0) begin
      fail("link ran dry at the end of the data stream");
    end
    if (mode_130 && data_stream) begin
      fail("data stream did not close");
    end
    if (done_pulses != pulses + 1) begin
      fail("more than one end_data_stream_done");
    end
    os_stop_request = 1'b1;
    while (os_run) @(posedge clk);
    os_stop_request = 1'b0;
    cycles(40);
    if (expected_os.size() != 0) begin
      fail("ordered sets lost");
    end
  endtask

  // random traffic: TLPs of 1 to 69 DW from both sources, DLLPs, credit and block gaps
  task automatic random_traffic(input int count, input int run_cycles);
    gap_max[0] = 3;
    gap_max[1] = 2;
    dllp_percent = 30;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(0, 5) == 0) begin
        int burst;
        burst = int'($urandom_range(1, 3));
        for (int j = 0; j < burst; j++) begin
          add_tlp(1, int'($urandom_range(1, 69)), j == 0);
        end
      end else begin
        add_tlp(0, int'($urandom_range(1, 69)), 1'b0);
      end
    end
    for (int c = 0; c < run_cycles; c++) begin
      @(posedge clk);
      nt_credit_ok <= $urandom_range(0, 7) != 0;
      if ($urandom_range(0, 499) == 0) begin
        tx_block_tlps <= ~tx_block_tlps;
      end
      if ($urandom_range(0, 999) == 0) begin
        read_rate = 0.05 + 0.88 * real'($urandom_range(0, 100)) / 100.0;
      end
    end
    tx_block_tlps <= 1'b0;
    nt_credit_ok <= 1'b1;
    dllp_percent = 0;
    read_rate = 0.9267;
    wait_drained(40000);
  endtask

  // priority order with all candidates present at one decision
  task automatic priority_order();
    string expected_order [$];
    gap_max[0] = 0;
    gap_max[1] = 0;
    fifo_reading = 1'b0;
    cycles(30);
    free_override = 0;
    sources_run = 1'b0;
    add_tlp(1, 6, 1'b1);
    add_tlp(1, 5, 1'b0);
    add_tlp(0, 7, 1'b0);
    expected_order = '{$sformatf("D%02x", DLLP_ACK), $sformatf("R%0d", next_id - 3),
                       $sformatf("D%02x", {DLLP_UPDATEFC | 4'd1, 4'h0}), $sformatf("R%0d", next_id - 2),
                       $sformatf("N%0d", next_id - 1), $sformatf("D%02x", {DLLP_UPDATEFC, 4'h0})};
    sources_run = 1'b1;
    ack_req <= 1'b1;
    ack_nak <= 1'b0;
    ack_seq <= 12'd77;
    fc_req_required <= 3'b010;
    fc_req_routine <= 3'b001;
    cycles(10);
    stream_log.delete();
    log_stream = 1'b1;
    free_override = -1;
    fifo_reading = 1'b1;
    wait_drained(2000);
    cycles(20);
    log_stream = 1'b0;
    begin
      string got;
      logic same;
      got = "";
      same = stream_log.size() == expected_order.size();
      foreach (stream_log[i]) begin
        got = {got, " ", stream_log[i]};
        if (i < expected_order.size() && stream_log[i] != expected_order[i]) begin
          same = 1'b0;
        end
      end
      $display("%s: priority order seen:%s", encoding_name(), got);
      if (!same) begin
        fail("priority order wrong");
      end
    end
  endtask

  // replay's first beat reaches the FIFO four cycles after it is offered, even at the reserve
  function automatic logic beat_has_stp(input logic [11:0] seq);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word;
      word = tx_beat_data[32*i +: 32];
      if (mode_130 && word[3:0] == 4'hF && word[31:24] == seq[7:0] && word[19:16] == seq[11:8]) begin
        return 1'b1;
      end
      if (!mode_130 && tx_beat_k[4*i] && word[7:0] == K_STP && word[23:16] == seq[7:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic replay_latency(input logic fill_fifo);
    int waited;
    logic [11:0] seq;
    logic found;
    gap_max[0] = 0;
    fifo_reading = 1'b0;
    cycles(60);
    if (fill_fifo) begin
      add_tlp(0, 6, 1'b0);
      cycles(40);
      if (fifo_used != 14) begin
        fail($sformatf("FIFO holds %0d beats after a new TLP, expected 14", fifo_used));
      end
    end
    add_tlp(1, 8, 1'b1);
    seq = 12'(next_id - 1);
    while (!(rp_valid && rp_first)) @(posedge clk);
    waited = 0;
    found = 1'b0;
    while (!found && waited < 40) begin
      @(posedge clk);
      waited++;
      found = tx_beat_valid && beat_has_stp(seq);
    end
    $display("%s: replay's first STP written %0d cycles after it was offered, FIFO %s",
             encoding_name(), waited, fill_fifo ? string'("at the packet limit") : string'("at the idle level"));
    if (waited != 4) begin
      fail($sformatf("replay's first beat took %0d cycles, expected 4", waited));
    end
    cycles(20);
    if (fifo_used != (fill_fifo ? 15 : 14)) begin
      fail($sformatf("FIFO holds %0d beats after the replay's first beat", fifo_used));
    end
    fifo_reading = 1'b1;
    wait_drained(4000);
  endtask

  task automatic idle_level();
    fifo_reading = 1'b0;
    cycles(60);
    if (fifo_used != 12) begin
      fail($sformatf("idle fill stopped at %0d beats, expected 12", fifo_used));
    end
    fifo_reading = 1'b1;
    cycles(20);
  endtask

  task automatic init_fc_loop();
    fc_init_phase <= 2'd1;
    cycles(30);
    fc_init_phase <= 2'd2;
    cycles(30);
    fc_init_phase <= 2'd0;
    cycles(20);
    wait_drained(200);
  endtask

  // 32-byte payload TLPs back to back against a link taking 64 of 65 slots at 1 GHz
  task automatic full_rate();
    int tlp_words;
    real share;
    gap_max[0] = 0;
    read_rate = (64.0 / 65.0) * (1000.0 / 1062.5);
    for (int i = 0; i < 4000; i++) begin
      add_tlp(0, (i % 2 == 0) ? 11 : 12, 1'b0);
    end
    cycles(200);
    tlp_words = tlp_dw_words;
    underruns = 0;
    read_slots = 0;
    measured_beats = 0;
    measure = 1'b1;
    cycles(10000);
    measure = 1'b0;
    tlp_words = tlp_dw_words - tlp_words;
    share = 100.0 * real'(tlp_words) / (4.0 * real'(measured_beats));
    $display("full rate, %s: %0d link slots, %0d underruns, %0d beats written, %.2f%% of written DWs carry TLPs",
             encoding_name(), read_slots, underruns, measured_beats, share);
    if (underruns != 0) begin
      fail("link starved while TLPs waited");
    end
    if (share < 99.0) begin
      fail("framing overhead above 1%");
    end
    source_queue_new.delete();
    wait_drained(20000);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // cycles until the lanes' read count reaches tx_fifo_free
    if ($value$plusargs("read_sync=%d", read_sync)) begin
      $display("read count reaches tx_fifo_free after %0d cycles", read_sync);
    end
    gap_max[0] = 0;
    gap_max[1] = 0;

    for (int encoding = 1; encoding >= 0; encoding--) begin
      int tlps_before;
      int dllps_before;
      tlps_before = tlps_checked;
      dllps_before = dllps_checked;
      reset_link(encoding == 1);
      train_and_open(mode_130 ? 1800 : 400);
      if (skp_count == 0) begin
        fail("no SKP during training");
      end
      idle_level();
      init_fc_loop();
      priority_order();
      replay_latency(1'b0);
      replay_latency(1'b1);
      if (mode_130) begin
        full_rate();
      end
      random_traffic(1500, 30000);
      $display("%s: %0d TLPs, %0d DLLPs checked, SKP interval %0d to %0d %s, FIFO peak %0d",
               encoding_name(), tlps_checked - tlps_before, dllps_checked - dllps_before, skp_min, skp_max,
               mode_130 ? string'("beats") : string'("symbols"), fifo_max_used);
      if (mode_130 && (skp_min < 1480 || skp_max > 1480 + 48)) begin
        fail("SKP interval outside 370 to 382 blocks");
      end
      if (!mode_130 && (skp_min < 1180 || skp_max > 1538)) begin
        fail("SKP interval outside 1180 to 1538 symbols");
      end
      close_stream();
    end

    for (int i = 0; i < 4; i++) begin
      if (dllp_offsets_130[i] == 0 || dllp_offsets_8b10b[i] == 0) begin
        fail($sformatf("no DLLP seen at DW offset %0d", i));
      end
    end
    $display("done pulses held back for a newer value: %0d", dones_held_back);
    $display("DLLP offsets 128b/130b %0d %0d %0d %0d, 8b/10b %0d %0d %0d %0d", dllp_offsets_130[0],
             dllp_offsets_130[1], dllp_offsets_130[2], dllp_offsets_130[3], dllp_offsets_8b10b[0],
             dllp_offsets_8b10b[1], dllp_offsets_8b10b[2], dllp_offsets_8b10b[3]);
    if (errors == 0) begin
      $display("PASS tx unit: %0d TLPs, %0d DLLPs", tlps_checked, dllps_checked);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL tx unit: %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "tx unit test failed");
    end
    $finish;
  end

endmodule
