// Unit testbench of the transmit data link
`timescale 1ps/1ps

module tb_dltx;

  import pcie_pkg::*;

  class tlp_record;
    int          len_dw;
    int          fc_class;
    int          data_credits;
    logic [31:0] dw[$];
  endclass

  logic clk = 1'b0;
  always #500 clk = ~clk;

  logic             rst;
  logic             scan_en;
  logic             dl_down;
  logic             dl_active;
  logic             link_l0;
  logic [15:0]      reg_replay_timeout;
  logic [127:0]     tl_tx_data;
  logic             tl_tx_valid;
  logic             tl_tx_ready;
  logic             tl_tx_sop;
  logic             tl_tx_eop;
  logic [1:0]       tl_tx_end_dw;
  logic [7:0]       tl_tx_fc_ph;
  logic [11:0]      tl_tx_fc_pd;
  logic [7:0]       tl_tx_fc_nph;
  logic [11:0]      tl_tx_fc_npd;
  logic [7:0]       tl_tx_fc_cplh;
  logic [11:0]      tl_tx_fc_cpld;
  logic             rx_acknak_valid;
  logic             rx_acknak_nak;
  logic [11:0]      rx_acknak_seq;
  logic [1:0]       rx_fc_update_valid;
  logic [1:0][1:0]  rx_fc_type;
  logic [1:0][7:0]  rx_fc_hdr;
  logic [1:0][11:0] rx_fc_data;
  logic [1:0]       rx_fc_init;
  logic             nt_valid;
  logic             nt_ready;
  logic [127:0]     nt_data;
  logic             nt_sop;
  logic             nt_eop;
  logic [1:0]       nt_end_dw;
  logic [11:0]      nt_seq;
  logic [6:0]       nt_len_dw;
  logic [31:0]      nt_lcrc;
  logic             nt_credit_ok;
  logic             rp_valid;
  logic             rp_ready;
  logic [127:0]     rp_data;
  logic             rp_sop;
  logic             rp_eop;
  logic [1:0]       rp_end_dw;
  logic [11:0]      rp_seq;
  logic [6:0]       rp_len_dw;
  logic [31:0]      rp_lcrc;
  logic             rp_first;
  logic             replay_rollover_retrain;
  logic             replay_empty;
  logic             event_replay;
  logic             event_rollover;
  logic             event_dllp_protocol_error;

  pcie_dltx dut (.*);

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [31:0] reference_lcrc(logic [11:0] seq, tlp_record tlp);
    logic [31:0] crc;
    crc = lcrc_seed_seq(seq);
    foreach (tlp.dw[i]) begin
      crc = lcrc_dw(crc, tlp.dw[i]);
    end
    return lcrc_final(crc);
  endfunction

  // TLP generator
  tlp_record generated[$];

  function automatic tlp_record make_tlp(int kind, int payload_dw, bit digest);
    tlp_record tlp;
    logic [2:0] fmt;
    logic [4:0] kind_type;
    int header_dw;
    int data_dw;
    tlp = new();
    case (kind)
      0: begin fmt = 3'b010; kind_type = 5'b00000; tlp.fc_class = 0; end
      1: begin fmt = 3'b011; kind_type = 5'b00000; tlp.fc_class = 0; end
      2: begin fmt = 3'b000; kind_type = 5'b00000; tlp.fc_class = 1; end
      3: begin fmt = 3'b001; kind_type = 5'b00000; tlp.fc_class = 1; end
      4: begin fmt = 3'b010; kind_type = 5'b01010; tlp.fc_class = 2; end
      5: begin fmt = 3'b000; kind_type = 5'b01010; tlp.fc_class = 2; end
      6: begin fmt = 3'b001; kind_type = 5'b10000; tlp.fc_class = 0; end
      default: begin fmt = 3'b010; kind_type = 5'b00100; tlp.fc_class = 1; end
    endcase
    header_dw = fmt[0] ? 4 : 3;
    data_dw = fmt[1] ? payload_dw : 0;
    tlp.data_credits = (data_dw + 3) / 4;
    tlp.len_dw = header_dw + data_dw + (digest ? 1 : 0);
    for (int i = 0; i < tlp.len_dw; i++) begin
      tlp.dw.push_back($urandom());
    end
    tlp.dw[0] = {8'(payload_dw), digest, 5'd0, 2'(payload_dw >> 8), 8'd0, fmt, kind_type};
    return tlp;
  endfunction

  function automatic tlp_record random_tlp();
    int kind;
    int payload;
    kind = $urandom_range(0, 7);
    payload = $urandom_range(1, 64);
    if (kind == 7) begin
      payload = 1;
    end
    return make_tlp(kind, payload, $urandom_range(0, 3) == 0);
  endfunction

  // transaction layer driver
  tlp_record tl_queue[$];
  tlp_record tl_current;
  int  tl_beat = 0;
  bit  tl_active = 0;
  int  tl_gap_pct = 20;
  bit  tl_respect_fc = 1;
  bit  drop_valid = 0;

  function automatic bit tl_has_credit(tlp_record tlp);
    case (tlp.fc_class)
      0: return tl_tx_fc_ph != 0 && tl_tx_fc_pd >= tlp.data_credits;
      1: return tl_tx_fc_nph != 0 && tl_tx_fc_npd >= tlp.data_credits;
      default: return tl_tx_fc_cplh != 0 && tl_tx_fc_cpld >= tlp.data_credits;
    endcase
  endfunction

  task automatic tl_present(tlp_record tlp, int beat);
    logic [127:0] data;
    int beats;
    beats = (tlp.len_dw + 3) / 4;
    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int i = 0; i < 4; i++) begin
      if (beat * 4 + i < tlp.len_dw) begin
        data[32 * i +: 32] = tlp.dw[beat * 4 + i];
      end
    end
    tl_tx_data <= data;
    tl_tx_valid <= 1'b1;
    tl_tx_sop <= beat == 0;
    tl_tx_eop <= beat == beats - 1;
    tl_tx_end_dw <= 2'((tlp.len_dw - 1) % 4);
  endtask

  always @(posedge clk) begin
    if (rst || dl_down) begin
      tl_active <= 0;
      tl_tx_valid <= 1'b0;
    end else begin
      automatic bit accepted = tl_tx_valid && tl_tx_ready;
      automatic int beat = tl_beat;
      automatic bit active = tl_active;
      if (accepted) begin
        if (tl_tx_eop) begin
          active = 0;
        end else begin
          beat = beat + 1;
        end
      end
      if (active && drop_valid && beat > 0) begin
        tl_tx_valid <= 1'b0;
        drop_valid = 0;
      end else if (active) begin
        tl_present(tl_current, beat);
      end else if (tl_queue.size() != 0 && $urandom_range(0, 99) >= tl_gap_pct
                   && (!tl_respect_fc || tl_has_credit(tl_queue[0]))) begin
        tl_current = tl_queue.pop_front();
        beat = 0;
        active = 1;
        tl_present(tl_current, 0);
      end else begin
        tl_tx_valid <= 1'b0;
        tl_tx_data <= {4{$urandom()}};
        tl_tx_sop <= 1'($urandom_range(0, 1));
      end
      tl_beat <= beat;
      tl_active <= active;
    end
  end

  // arbiter model
  bit arb_in_nt = 0;
  bit arb_in_rp = 0;
  bit stall = 0;
  int stall_pct = 0;
  bit arb_hold = 0;

  always_comb begin
    nt_ready = 1'b0;
    rp_ready = 1'b0;
    if (arb_in_nt) begin
      nt_ready = ~stall;
    end else if (arb_in_rp) begin
      rp_ready = ~stall;
    end else if (arb_hold) begin
      nt_ready = 1'b0;
    end else if (rp_valid) begin
      rp_ready = ~stall;
    end else if (nt_valid && nt_credit_ok) begin
      nt_ready = ~stall;
    end
  end

  always @(posedge clk) begin
    stall <= $urandom_range(0, 99) < stall_pct;
    if (rst || dl_down) begin
      arb_in_nt <= 0;
      arb_in_rp <= 0;
    end else begin
      if (nt_valid && nt_ready) begin
        if (!arb_in_nt && !nt_sop) fail("nt beat at a packet boundary without sop");
        arb_in_nt <= !nt_eop;
      end
      if (rp_valid && rp_ready) begin
        if (!arb_in_rp && !rp_sop) fail("rp beat at a packet boundary without sop");
        arb_in_rp <= !rp_eop;
      end
      if (arb_in_rp && !rp_valid) fail("rp_valid fell inside a TLP");
    end
  end

  // link monitor: TLPs as the arbiter takes them
  typedef struct {
    logic [11:0] seq;
    int          len_dw;
    logic [31:0] lcrc;
    bit          replay;
    bit          first;
    longint      arrival;
  } link_header_t;

  link_header_t link_headers[$];
  tlp_record    link_bodies[$];
  tlp_record    building;
  link_header_t building_header;
  int nt_count = 0;
  int nt_beats = 0;
  longint last_nt_beat_cycle = 0;
  int rp_count = 0;
  int rp_first_count = 0;
  int rp_first_seqs[$];
  int link_delay = 8;
  longint nt_eop_cycle[int];
  int monitor_nt_index = 0;

  task automatic collect_beat(logic [127:0] data, logic sop, logic eop, logic [1:0] end_dw, logic [11:0] seq,
                              logic [6:0] len, logic [31:0] lcrc, bit replay, bit first);
    int count;
    if (sop) begin
      building = new();
      building_header.seq = seq;
      building_header.len_dw = len;
      building_header.replay = replay;
      building_header.first = first;
    end
    count = eop ? end_dw + 1 : 4;
    for (int i = 0; i < count; i++) begin
      building.dw.push_back(data[32 * i +: 32]);
    end
    if (eop) begin
      building.len_dw = building.dw.size();
      building_header.lcrc = lcrc;
      building_header.arrival = cycle + link_delay;
      link_headers.push_back(building_header);
      link_bodies.push_back(building);
    end
  endtask

  always @(posedge clk) begin
    if (!rst && !dl_down) begin
      if (nt_valid && nt_ready) begin
        nt_beats++;
        last_nt_beat_cycle = cycle;
        collect_beat(nt_data, nt_sop, nt_eop, nt_end_dw, nt_seq, nt_len_dw, nt_lcrc, 0, 0);
        if (nt_eop) begin
          nt_eop_cycle[monitor_nt_index] = cycle;
          monitor_nt_index++;
        end
      end
      if (rp_valid && rp_ready) begin
        collect_beat(rp_data, rp_sop, rp_eop, rp_end_dw, rp_seq, rp_len_dw, rp_lcrc, 1, rp_first);
      end
    end
  end

  // partner model: sequence check, ACK/NAK and credit returns
  int  next_rcv_index = 0;
  bit  nak_scheduled = 0;
  bit  ack_due = 0;
  bit  nak_due = 0;
  int  corrupt_pct = 0;
  int  drop_acknak_pct = 0;
  bit  partner_auto = 0;
  int  ack_interval = 12;
  int  ack_timer = 0;
  int  returned_header[3];
  int  returned_data[3];
  int  initial_header[3];
  int  initial_data[3];
  bit  return_credits = 0;
  int  fc_timer = 0;
  int  acked_index = -1;

  // TLPs transmitted at least once, by generation index
  function automatic int index_of_seq(logic [11:0] seq);
    for (int i = nt_count - 1; i > acked_index - 70 && i >= 0; i--) begin
      if (12'(i) == seq) return i;
    end
    return -1;
  endfunction

  task automatic partner_receive(link_header_t header, tlp_record body);
    int index;
    logic [11:0] expected;
    index = index_of_seq(header.seq);
    if (index < 0) begin
      fail($sformatf("TLP with sequence %0d never sent new", header.seq));
      return;
    end
    if (body.len_dw != header.len_dw) fail($sformatf("seq %0d length field %0d, %0d DW sent", header.seq,
                                                     header.len_dw, body.len_dw));
    if (body.len_dw != generated[index].len_dw) fail($sformatf("seq %0d length %0d, generated %0d",
                                                               header.seq, body.len_dw, generated[index].len_dw));
    else begin
      foreach (body.dw[i]) begin
        if (body.dw[i] !== generated[index].dw[i]) begin
          fail($sformatf("seq %0d DW %0d is %h, generated %h (replay %0d)", header.seq, i, body.dw[i],
                         generated[index].dw[i], header.replay));
          break;
        end
      end
    end
    if (header.lcrc !== reference_lcrc(header.seq, body)) begin
      fail($sformatf("seq %0d LCRC %h, expected %h (replay %0d)", header.seq, header.lcrc,
                     reference_lcrc(header.seq, body), header.replay));
    end
    if (!partner_auto) return;
    expected = 12'(next_rcv_index);
    if (corrupt_pct != 0 && $urandom_range(0, 99) < corrupt_pct) begin
      if (!nak_scheduled) begin
        nak_scheduled = 1;
        nak_due = 1;
      end
    end else if (header.seq == expected) begin
      next_rcv_index++;
      nak_scheduled = 0;
      nak_due = 0;
      ack_due = 1;
      if (return_credits) begin
        returned_header[generated[index].fc_class] += 1;
        returned_data[generated[index].fc_class] += generated[index].data_credits;
      end
    end else if (12'(expected - header.seq) <= 12'd2048) begin
      ack_due = 1;
    end else if (!nak_scheduled) begin
      nak_scheduled = 1;
      nak_due = 1;
    end
  endtask

  // ACK/NAK and UpdateFC into the unit
  bit direct_acknak = 0;
  bit acknak_stream = 0;
  logic [11:0] stream_seq;
  logic direct_nak;
  logic [11:0] direct_seq;
  bit direct_fc = 0;
  logic [1:0] direct_fc_valid;
  logic [1:0][1:0] direct_fc_type;
  logic [1:0][7:0] direct_fc_hdr;
  logic [1:0][11:0] direct_fc_data;
  logic [1:0] direct_fc_init;

  always @(posedge clk) begin
    rx_acknak_valid <= 1'b0;
    rx_fc_update_valid <= 2'b00;
    if (!rst && !dl_down) begin
      while (link_headers.size() != 0 && link_headers[0].arrival <= cycle) begin
        partner_receive(link_headers.pop_front(), link_bodies.pop_front());
      end
      if (direct_acknak) begin
        rx_acknak_valid <= 1'b1;
        rx_acknak_nak <= direct_nak;
        rx_acknak_seq <= direct_seq;
        direct_acknak = 0;
      end else if (acknak_stream) begin
        rx_acknak_valid <= 1'b1;
        rx_acknak_nak <= 1'b0;
        rx_acknak_seq <= stream_seq;
      end else if (partner_auto) begin
        ack_timer = ack_timer + 1;
        if (nak_due || (ack_due && ack_timer >= ack_interval)) begin
          if (drop_acknak_pct == 0 || $urandom_range(0, 99) >= drop_acknak_pct) begin
            rx_acknak_valid <= 1'b1;
            rx_acknak_nak <= nak_due;
            rx_acknak_seq <= 12'(next_rcv_index - 1);
          end
          nak_due = 0;
          ack_due = 0;
          ack_timer = 0;
          acked_index = next_rcv_index - 1;
        end
      end
      if (direct_fc) begin
        rx_fc_update_valid <= direct_fc_valid;
        rx_fc_type <= direct_fc_type;
        rx_fc_hdr <= direct_fc_hdr;
        rx_fc_data <= direct_fc_data;
        rx_fc_init <= direct_fc_init;
        direct_fc = 0;
      end else if (return_credits) begin
        fc_timer = fc_timer + 1;
        if (fc_timer >= 20) begin
          automatic int first_class = $urandom_range(0, 2);
          automatic int second_class = (first_class + $urandom_range(0, 2)) % 3;
          fc_timer = 0;
          rx_fc_update_valid <= 2'b11;
          rx_fc_init <= 2'b00;
          rx_fc_type[0] <= 2'(first_class);
          rx_fc_hdr[0] <= 8'(initial_header[first_class] + returned_header[first_class]);
          rx_fc_data[0] <= 12'(initial_data[first_class] + returned_data[first_class]);
          rx_fc_type[1] <= 2'(second_class);
          rx_fc_hdr[1] <= 8'(initial_header[second_class] + returned_header[second_class]);
          rx_fc_data[1] <= 12'(initial_data[second_class] + returned_data[second_class]);
        end
      end
    end
  end

  // checks on new TLPs and on the credit gate
  int gate_limit_header[3];
  int gate_limit_data[3];
  int gate_used_header[3];
  int gate_used_data[3];
  bit gate_infinite_header[3];
  bit gate_infinite_data[3];
  bit gate_initialized[3];

  always @(posedge clk) begin
    if (rst || dl_down) begin
      for (int k = 0; k < 3; k++) begin
        gate_used_header[k] = 0;
        gate_used_data[k] = 0;
        gate_initialized[k] = 0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (rx_fc_update_valid[slot] && rx_fc_type[slot] != 2'd3) begin
          automatic int k = rx_fc_type[slot];
          if (rx_fc_init[slot] && !gate_initialized[k]) begin
            gate_initialized[k] = 1;
            gate_infinite_header[k] = rx_fc_hdr[slot] == 0;
            gate_infinite_data[k] = rx_fc_data[slot] == 0;
            gate_limit_header[k] = rx_fc_hdr[slot];
            gate_limit_data[k] = rx_fc_data[slot];
          end else if (!rx_fc_init[slot]) begin
            if (!gate_infinite_header[k]) gate_limit_header[k] = rx_fc_hdr[slot];
            if (!gate_infinite_data[k]) gate_limit_data[k] = rx_fc_data[slot];
          end
        end
      end
      if (nt_valid && nt_ready && nt_sop) begin
        automatic tlp_record tlp = generated[nt_count];
        automatic int k = tlp.fc_class;
        if (dut.u_replay.replaying) fail("new TLP taken during a replay");
        if (nt_seq != 12'(nt_count)) fail($sformatf("new TLP seq %0d, expected %0d", nt_seq, 12'(nt_count)));
        if (nt_len_dw != 7'(tlp.len_dw)) fail($sformatf("new TLP len %0d, expected %0d", nt_len_dw, tlp.len_dw));
        if (!gate_infinite_header[k] && 8'(gate_limit_header[k] - gate_used_header[k] - 1) > 8'd128)
          fail($sformatf("header credit of class %0d exceeded", k));
        if (!gate_infinite_data[k] && 12'(gate_limit_data[k] - gate_used_data[k] - tlp.data_credits) > 12'd2048)
          fail($sformatf("data credit of class %0d exceeded", k));
        gate_used_header[k] += 1;
        gate_used_data[k] += tlp.data_credits;
        nt_count++;
      end
    end
  end

  // intake latency: sop accepted on tl_tx to sop offered on nt_*
  longint tl_sop_cycle[int];
  int tl_sop_index = 0;
  int intake_latency[int];

  always @(posedge clk) begin
    if (rst || dl_down) begin
      tl_sop_index = 0;
    end else begin
      if (tl_tx_valid && tl_tx_ready && tl_tx_sop) begin
        tl_sop_cycle[tl_sop_index] = cycle;
        tl_sop_index++;
      end
      if (nt_valid && nt_sop && !intake_latency.exists(nt_seq)) begin
        intake_latency[nt_seq] = int'(cycle - tl_sop_cycle[nt_seq]);
      end
    end
  end

  // NAK latency
  longint nak_cycle = -1;
  int latency = -1;

  always @(posedge clk) begin
    if (rx_acknak_valid && rx_acknak_nak && nak_cycle < 0) begin
      nak_cycle <= cycle;
    end
    if (rp_valid && rp_first && rp_sop && nak_cycle >= 0 && latency < 0) begin
      latency <= int'(cycle - nak_cycle);
    end
  end

  // event counters
  int replay_events = 0;
  int rollover_events = 0;
  int retrain_pulses = 0;
  int protocol_errors = 0;

  always @(posedge clk) begin
    if (event_replay) replay_events++;
    if (event_rollover) rollover_events++;
    if (replay_rollover_retrain) retrain_pulses++;
    if (event_dllp_protocol_error) protocol_errors++;
    if (rp_valid && rp_ready && rp_sop && !rst && !dl_down) begin
      if (12'(dut.u_replay.ackd_seq - rp_seq) < 12'd2048) fail($sformatf("acknowledged TLP %0d replayed", rp_seq));
      if (rp_first && rp_seq != 12'(dut.u_replay.ackd_seq + 1))
        fail($sformatf("replay starts at %0d, oldest unacknowledged is %0d", rp_seq, 12'(dut.u_replay.ackd_seq + 1)));
    end
    if (rp_valid && rp_ready && rp_sop) begin
      rp_count++;
      if (rp_first) begin
        rp_first_count++;
        rp_first_seqs.push_back(rp_seq);
      end
    end
  end

  // helpers for the directed cases
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic acknak(bit nak, int seq);
    @(negedge clk);
    direct_nak = nak;
    direct_seq = 12'(seq);
    direct_acknak = 1;
    cycles(4);
    #1;
  endtask

  task automatic flow_control(bit [1:0] valid, int type0, int hdr0, int data0, int type1, int hdr1, int data1,
                              bit init);
    @(negedge clk);
    direct_fc_valid = valid;
    direct_fc_type[0] = 2'(type0);
    direct_fc_hdr[0] = 8'(hdr0);
    direct_fc_data[0] = 12'(data0);
    direct_fc_type[1] = 2'(type1);
    direct_fc_hdr[1] = 8'(hdr1);
    direct_fc_data[1] = 12'(data1);
    direct_fc_init = {init, init};
    direct_fc = 1;
    @(posedge clk);
    #1;
  endtask

  task automatic link_down_and_init(int ph, int pd, int nph, int npd, int cplh, int cpld);
    @(negedge clk);
    dl_down = 1'b1;
    dl_active = 1'b0;
    generated.delete();
    tl_queue.delete();
    link_headers.delete();
    link_bodies.delete();
    nt_count = 0;
    monitor_nt_index = 0;
    intake_latency.delete();
    next_rcv_index = 0;
    acked_index = -1;
    nak_scheduled = 0;
    nak_due = 0;
    ack_due = 0;
    nak_cycle = -1;
    latency = -1;
    rp_first_seqs.delete();
    initial_header = '{ph, nph, cplh};
    initial_data = '{pd, npd, cpld};
    returned_header = '{0, 0, 0};
    returned_data = '{0, 0, 0};
    cycles(3);
    @(negedge clk);
    dl_down = 1'b0;
    if (tl_tx_ready) fail("tl_tx_ready high while the data link is down");
    flow_control(2'b11, 0, ph, pd, 1, nph, npd, 1);
    flow_control(2'b01, 2, cplh, cpld, 0, 0, 0, 1);
    cycles(2);
    if (tl_tx_ready) fail("tl_tx_ready high before DL_Active");
    @(negedge clk);
    dl_active = 1'b1;
    cycles(2);
  endtask

  task automatic queue_tlp(tlp_record tlp);
    generated.push_back(tlp);
    tl_queue.push_back(tlp);
  endtask

  task automatic wait_new(int count, int limit);
    int waited;
    waited = 0;
    while (nt_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (nt_count < count) fail($sformatf("only %0d of %0d new TLPs sent", nt_count, count));
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while ((link_headers.size() != 0 || rp_valid || arb_in_rp || arb_in_nt || dut.u_replay.replaying)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    cycles(2);
  endtask

  // directed and random cases
  int random_tlps = 5000;
  int case_errors;

  task automatic report(string name);
    $display("CASE %-28s %s", name, (errors == case_errors) ? "pass" : "FAIL");
    case_errors = errors;
  endtask

  initial begin
    void'($value$plusargs("tlps=%d", random_tlps));
    if ($test$plusargs("drop_valid")) begin
      drop_valid = 1;
    end
    rst = 1'b1;
    scan_en = 1'b0;
    dl_down = 1'b1;
    dl_active = 1'b0;
    link_l0 = 1'b1;
    reg_replay_timeout = 16'd1500;
    tl_tx_valid = 1'b0;
    rx_acknak_valid = 1'b0;
    rx_fc_update_valid = 2'b00;
    cycles(4);
    if (tl_tx_ready) fail("tl_tx_ready high in reset");
    @(negedge clk);
    rst = 1'b0;
    case_errors = 0;

    // intake and LCRC with random TLPs, then a NAK replay of everything unacknowledged
    link_down_and_init(0, 0, 0, 0, 0, 0);
    tl_gap_pct = 30;
    stall_pct = 20;
    for (int i = 0; i < 40; i++) queue_tlp(random_tlp());
    wait_new(40, 4000);
    wait_quiet(200);
    if (tl_tx_fc_cplh != 8'hFF || tl_tx_fc_cpld != 12'hFFF) fail("infinite completion credits not shown as FF/FFF");
    stall_pct = 0;
    acknak(1, 9);
    wait_quiet(2000);
    if (rp_first_seqs.size() != 1 || rp_first_seqs[0] != 10) fail("NAK 9 did not replay from 10");
    if (rp_count != 30) fail($sformatf("NAK replayed %0d TLPs, expected 30", rp_count));
    report("intake LCRC and NAK replay");

    // ACK purge: ACK 29 leaves 30..39, NAK 29 replays them
    rp_count = 0;
    rp_first_seqs.delete();
    acknak(0, 29);
    cycles(4);
    acknak(1, 29);
    wait_quiet(2000);
    if (rp_count != 10 || rp_first_seqs.size() != 1 || rp_first_seqs[0] != 30)
      fail($sformatf("after ACK 29, NAK replayed %0d TLPs", rp_count));
    acknak(0, 39);
    cycles(6);
    if (!replay_empty) fail("replay_empty low with everything acknowledged");
    report("ACK purge");

    // NAK latency between packets
    nak_cycle = -1;
    latency = -1;
    rp_first_seqs.delete();
    for (int i = 0; i < 3; i++) queue_tlp(make_tlp(1, 16, 0));
    wait_new(43, 400);
    wait_quiet(200);
    acknak(1, 40);
    wait_quiet(400);
    $display("FIGURE nak_to_rp_valid_cycles %0d", latency);
    $display("FIGURE tl_tx_sop_to_nt_valid_cycles %0d", intake_latency[40]);
    if (intake_latency[40] != 4) fail("intake latency is not 4 cycles");
    if (latency != 4) fail($sformatf("rx_acknak_valid to rp_valid with rp_first took %0d cycles, planned 4", latency));
    if (rp_first_seqs.size() != 1 || rp_first_seqs[0] != 41) fail("latency replay did not start at 41");
    acknak(0, 42);
    report("NAK latency");

    // full rate: back-to-back TLPs of 32 bytes of payload, then of one beat
    begin
      automatic int beats_before = nt_beats;
      automatic longint start_cycle;
      tl_gap_pct = 0;
      for (int i = 0; i < 60; i++) queue_tlp(make_tlp(1, 8, 0));
      while (!(nt_valid && nt_sop)) @(posedge clk);
      start_cycle = cycle;
      wait_new(43 + 60, 1000);
      wait_quiet(100);
      $display("FIGURE nt_beats_per_cycle_3beat %0.3f", real'(nt_beats - beats_before) / real'(last_nt_beat_cycle - start_cycle + 1));
      if (last_nt_beat_cycle - start_cycle + 1 != nt_beats - beats_before) fail("gaps between 3-beat TLPs");
      acknak(0, 42 + 60);
      beats_before = nt_beats;
      for (int i = 0; i < 60; i++) queue_tlp(make_tlp(2, 0, 0));
      while (!(nt_valid && nt_sop)) @(posedge clk);
      start_cycle = cycle;
      wait_new(43 + 120, 1000);
      wait_quiet(100);
      $display("FIGURE nt_beats_per_cycle_1beat %0.3f", real'(nt_beats - beats_before) / real'(last_nt_beat_cycle - start_cycle + 1));
      if (last_nt_beat_cycle - start_cycle + 1 != nt_beats - beats_before) fail("gaps between 1-beat TLPs");
      acknak(0, 42 + 120);
      tl_gap_pct = 30;
    end
    report("full rate");

    // NAK during a replay takes effect after the TLP being replayed
    rp_count = 0;
    rp_first_seqs.delete();
    for (int i = 0; i < 4; i++) queue_tlp(make_tlp(1, 64, 1));
    wait_new(167, 1000);
    wait_quiet(200);
    acknak(1, 162);
    cycles(12);
    acknak(1, 163);
    wait_quiet(2000);
    if (rp_first_seqs.size() != 2 || rp_first_seqs[0] != 163 || rp_first_seqs[1] != 164)
      fail($sformatf("NAK during replay: %0d replay starts", rp_first_seqs.size()));
    if (rp_count != 1 + 3) fail($sformatf("NAK during replay sent %0d TLPs, expected 4", rp_count));
    acknak(0, 166);
    report("NAK during replay");

    // replay timer, and ACK during a timer replay skips acknowledged TLPs
    reg_replay_timeout = 16'd200;
    rp_count = 0;
    rp_first_seqs.delete();
    replay_events = 0;
    for (int i = 0; i < 5; i++) queue_tlp(make_tlp(1, 64, 0));
    wait_new(172, 1000);
    stall_pct = 0;
    arb_hold = 1;
    while (!rp_valid) @(posedge clk);
    $display("FIGURE timer_replay_after_first_tlp_cycles %0d", cycle - nt_eop_cycle[167]);
    if (cycle - nt_eop_cycle[167] < 200 || cycle - nt_eop_cycle[167] > 215) fail("replay timer length off");
    acknak(0, 168);
    arb_hold = 0;
    wait_quiet(2000);
    if (rp_first_seqs.size() != 1 || rp_first_seqs[0] != 169) fail("timer replay did not move on to 169");
    if (rp_count != 3) fail($sformatf("ACK during timer replay: %0d TLPs replayed, expected 3", rp_count));
    acknak(0, 171);
    cycles(5);
    report("timer replay and ACK skip");

    // two TLPs, timer replay, ACK for the first after it is replayed
    rp_count = 0;
    rp_first_seqs.delete();
    for (int i = 0; i < 2; i++) queue_tlp(make_tlp(0, 8, 0));
    wait_new(174, 1000);
    while (!(rp_valid && rp_ready && rp_eop)) @(posedge clk);
    acknak(0, 172);
    wait_quiet(400);
    if (rp_count != 2) fail($sformatf("ACK after first replayed TLP: %0d TLPs replayed", rp_count));
    acknak(0, 173);
    for (int i = 0; i < 2; i++) queue_tlp(make_tlp(0, 8, 0));
    wait_new(176, 400);
    acknak(0, 175);
    cycles(4);
    report("ACK after first replayed TLP");

    // the replay timer holds while the link is out of L0
    queue_tlp(make_tlp(0, 8, 0));
    wait_new(177, 400);
    cycles(20);
    @(negedge clk);
    link_l0 = 1'b0;
    cycles(100);
    @(negedge clk);
    link_l0 = 1'b1;
    while (!rp_valid) @(posedge clk);
    $display("FIGURE timer_replay_with_100_cycles_out_of_l0 %0d", cycle - nt_eop_cycle[176]);
    if (cycle - nt_eop_cycle[176] < 300 || cycle - nt_eop_cycle[176] > 315) fail("replay timer did not hold outside L0");
    wait_quiet(400);
    acknak(0, 176);
    report("replay timer outside L0");

    // rollover after four replays without progress
    replay_events = 0;
    rollover_events = 0;
    retrain_pulses = 0;
    queue_tlp(make_tlp(0, 4, 0));
    wait_new(178, 400);
    while (replay_events < 3) @(posedge clk);
    cycles(3);
    if (retrain_pulses != 0) fail("rollover before the fourth replay");
    while (replay_events < 4) @(posedge clk);
    cycles(3);
    if (retrain_pulses != 1 || rollover_events != 1)
      fail($sformatf("rollover: %0d retrain pulses after 4 replays", retrain_pulses));
    while (replay_events < 5) @(posedge clk);
    cycles(3);
    if (retrain_pulses != 1) fail("rollover repeated on the fifth replay");
    acknak(0, 177);
    wait_quiet(400);
    reg_replay_timeout = 16'd1500;
    report("REPLAY_NUM rollover");

    // a NAK that acknowledges everything starts no replay
    replay_events = 0;
    rp_count = 0;
    acknak(1, 177);
    cycles(10);
    if (replay_events != 0 || rp_count != 0) fail("a NAK of the last sent TLP started a replay");
    report("NAK of everything");

    // protocol error: out-of-range ACK changes nothing
    protocol_errors = 0;
    rp_count = 0;
    for (int i = 0; i < 2; i++) queue_tlp(make_tlp(0, 8, 0));
    wait_new(180, 400);
    wait_quiet(100);
    acknak(0, 221);
    acknak(0, 176);
    cycles(4);
    if (protocol_errors != 2) fail($sformatf("%0d protocol errors, expected 2", protocol_errors));
    acknak(1, 177);
    wait_quiet(400);
    if (rp_count != 2) fail("state changed by an out-of-range ACK");
    acknak(0, 179);
    report("ACK/NAK out of range");

    // index full at 64 TLPs, then released by an ACK
    for (int i = 0; i < 70; i++) queue_tlp(make_tlp(2, 0, 0));
    cycles(400);
    if (nt_count != 180 + 64) fail($sformatf("%0d TLPs sent with 64 entries free", nt_count - 180));
    if (tl_tx_ready) fail("tl_tx_ready high with the index full");
    acknak(0, 179 + 10);
    cycles(100);
    if (nt_count != 180 + 70) fail($sformatf("after ACK, %0d of 70 sent", nt_count - 180));
    acknak(0, 179 + 70);
    cycles(4);
    report("index full");

    // buffer full at 512 beats: 18-beat TLPs, 28 fit
    for (int i = 0; i < 30; i++) queue_tlp(make_tlp(1, 64, 1));
    cycles(1000);
    if (nt_count != 250 + 28) fail($sformatf("%0d 18-beat TLPs sent into 512 beats", nt_count - 250));
    acknak(0, 250);
    cycles(200);
    if (nt_count != 250 + 29) fail("ACK of one 18-beat TLP did not let one more in");
    acknak(0, 278);
    wait_new(280, 200);
    acknak(0, 279);
    wait_quiet(1000);
    report("buffer full");

    // credit gate: header and data limits, infinite, two UpdateFCs in one cycle, InitFC once
    link_down_and_init(2, 40, 0, 0, 0, 0);
    if (tl_tx_fc_nph != 8'hFF || tl_tx_fc_npd != 12'hFFF) fail("infinite NP credits not shown");
    if (tl_tx_fc_ph != 8'd2 || tl_tx_fc_pd != 12'd40) fail("posted credits not shown");
    tl_respect_fc = 0;
    for (int i = 0; i < 3; i++) queue_tlp(make_tlp(0, 16, 0));
    queue_tlp(make_tlp(2, 0, 0));
    cycles(100);
    if (nt_count != 2) fail($sformatf("%0d posted TLPs passed 2 header credits", nt_count));
    if (nt_credit_ok) fail("nt_credit_ok high without credit");
    if (tl_tx_ready) fail("tl_tx_ready high while the TLP at the arbiter has no credit");
    flow_control(2'b11, 0, 3, 40, 1, 9, 9, 0);
    cycles(30);
    if (nt_count != 4) fail("UpdateFC did not release the posted TLP");
    if (tl_tx_fc_ph != 8'd0 || tl_tx_fc_pd != 12'd28) fail("posted credits left wrong after UpdateFC");
    flow_control(2'b11, 0, 5, 40, 0, 6, 44, 0);
    cycles(4);
    if (tl_tx_fc_ph != 8'd3 || tl_tx_fc_pd != 12'd32) fail("second UpdateFC of a cycle did not win");
    flow_control(2'b01, 0, 1, 4, 0, 0, 0, 1);
    cycles(4);
    if (tl_tx_fc_ph != 8'd3 || tl_tx_fc_pd != 12'd32) fail("a second InitFC changed the limits");
    for (int i = 0; i < 3; i++) queue_tlp(make_tlp(0, 64, 0));
    cycles(100);
    if (nt_count != 6) fail($sformatf("%0d of 3 posted TLPs passed 32 data credits", nt_count - 4));
    flow_control(2'b01, 0, 6, 60, 0, 0, 0, 0);
    cycles(60);
    if (nt_count != 7) fail("data UpdateFC did not release the posted TLP");
    tl_respect_fc = 1;
    acknak(0, 6);
    report("credit gates");

    // a NAK replay restarts the timer from the end of the replayed TLP
    reg_replay_timeout = 16'd200;
    queue_tlp(make_tlp(2, 0, 0));
    wait_new(8, 400);
    cycles(150);
    acknak(1, 6);
    while (!(rp_valid && rp_ready && rp_eop)) @(posedge clk);
    begin
      automatic longint replayed_eop = cycle;
      cycles(2);
      while (!rp_valid) @(posedge clk);
      $display("FIGURE timer_replay_after_nak_replay_cycles %0d", cycle - replayed_eop);
      if (cycle - replayed_eop < 200) fail("the NAK replay did not restart the replay timer");
    end
    wait_quiet(400);
    acknak(0, 7);
    reg_replay_timeout = 16'd1500;
    report("timer after NAK replay");

    // an index entry still in the holding register is forwarded to a NAK lookup
    acknak_stream = 1;
    stream_seq = 12'd7;
    cycles(3);
    queue_tlp(make_tlp(2, 0, 0));
    wait_new(9, 200);
    cycles(5);
    rp_count = 0;
    rp_first_seqs.delete();
    @(negedge clk);
    acknak_stream = 0;
    direct_nak = 1'b1;
    direct_seq = 12'd7;
    direct_acknak = 1;
    cycles(4);
    wait_quiet(200);
    if (rp_count != 1 || rp_first_seqs.size() != 1 || rp_first_seqs[0] != 8) fail("forwarded index entry: replay wrong");
    acknak(0, 8);
    report("index forwarding");

    // a NAK for the TLP still arriving: the replay waits for its last beat
    flow_control(2'b01, 0, 100, 2000, 0, 0, 0, 0);
    queue_tlp(make_tlp(1, 64, 1));
    while (!(nt_valid && nt_ready && nt_sop)) @(posedge clk);
    stall_pct = 100;
    rp_count = 0;
    acknak(1, 8);
    cycles(20);
    stall_pct = 0;
    wait_quiet(400);
    if (rp_count != 1) fail("NAK of a TLP in progress: no replay");
    acknak(0, 9);
    report("replay of a TLP in progress");

    // a new TLP waiting at the arbiter stays behind a replay of one-beat TLPs
    for (int i = 0; i < 3; i++) queue_tlp(make_tlp(2, 0, 0));
    wait_new(13, 200);
    wait_quiet(100);
    arb_hold = 1;
    queue_tlp(make_tlp(2, 0, 0));
    cycles(10);
    rp_count = 0;
    acknak(1, 9);
    arb_hold = 0;
    wait_quiet(400);
    if (rp_count != 3) fail("replay of three one-beat TLPs");
    wait_new(14, 200);
    acknak(0, 13);
    report("new TLP behind a replay");

    // a NAK during a replay drops the TLPs read but not yet on the link
    for (int i = 0; i < 5; i++) queue_tlp(make_tlp(2, 0, 1));
    wait_new(19, 200);
    wait_quiet(100);
    rp_count = 0;
    rp_first_seqs.delete();
    acknak(1, 13);
    while (!(rp_valid && rp_ready && rp_sop)) @(posedge clk);
    stall_pct = 100;
    cycles(1);
    acknak(1, 15);
    cycles(6);
    stall_pct = 0;
    wait_quiet(400);
    if (rp_count != 4 || rp_first_seqs.size() != 2 || rp_first_seqs[0] != 14 || rp_first_seqs[1] != 16)
      fail($sformatf("NAK during a replay of short TLPs: %0d TLPs, %0d starts", rp_count, rp_first_seqs.size()));
    acknak(0, 18);
    report("NAK drops reads not on the link");

    // random run with NAKs, lost DLLPs, timer replays, credit returns and wraparound
    link_down_and_init(8, 64, 6, 40, 0, 0);
    partner_auto = 1;
    return_credits = 1;
    corrupt_pct = 3;
    drop_acknak_pct = 5;
    stall_pct = 15;
    tl_gap_pct = 10;
    reg_replay_timeout = 16'd600;
    replay_events = 0;
    rp_count = 0;
    for (int i = 0; i < random_tlps; i++) queue_tlp(random_tlp());
    begin
      automatic int waited = 0;
      while (next_rcv_index < random_tlps && waited < random_tlps * 200) begin
        @(posedge clk);
        waited++;
      end
    end
    if (next_rcv_index != random_tlps) fail($sformatf("partner received %0d of %0d TLPs", next_rcv_index, random_tlps));
    corrupt_pct = 0;
    drop_acknak_pct = 0;
    cycles(2000);
    if (!replay_empty) fail("replay_empty low at the end of the random run");
    $display("random run: %0d TLPs, %0d replays, %0d replayed TLPs", random_tlps, replay_events, rp_count);
    report("random traffic");

    // dl_down in mid traffic
    partner_auto = 0;
    return_credits = 0;
    for (int i = 0; i < 20; i++) queue_tlp(random_tlp());
    cycles(30);
    link_down_and_init(8, 64, 6, 40, 0, 0);
    for (int i = 0; i < 5; i++) queue_tlp(make_tlp(0, 4, 0));
    wait_new(5, 400);
    report("link down in mid traffic");

    // core reset in mid traffic, and a TLP in the first cycle after it
    for (int i = 0; i < 20; i++) queue_tlp(random_tlp());
    cycles(30);
    @(negedge clk);
    rst = 1'b1;
    cycles(1);
    generated.delete();
    tl_queue.delete();
    link_headers.delete();
    link_bodies.delete();
    nt_count = 0;
    monitor_nt_index = 0;
    intake_latency.delete();
    cycles(3);
    if (tl_tx_ready || nt_valid || rp_valid) fail("ports active during reset");
    @(negedge clk);
    rst = 1'b0;
    flow_control(2'b11, 0, 0, 0, 1, 0, 0, 1);
    flow_control(2'b01, 2, 0, 0, 0, 0, 0, 1);
    tl_gap_pct = 0;
    for (int i = 0; i < 5; i++) queue_tlp(make_tlp(0, 4, 0));
    wait_new(5, 400);
    acknak(0, 4);
    cycles(4);
    if (!replay_empty) fail("replay_empty low after reset and ACK");
    report("core reset in mid traffic");

    $display("RESULT %s errors=%0d", (errors == 0) ? "PASS" : "FAIL", errors);
    if (errors != 0) $fatal(1, "unit testbench failed");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $fatal(1, "unit testbench timed out");
  end

endmodule
