`timescale 1ps/1ps
// Unit testbench of the training and control units with a scripted downstream-port partner
module tb_train;
  import pcie_pkg::*;
  import pcie_train_pkg::*;

  localparam int DETECT_DELAY = 300;
  localparam int ACK_DELAY = 60;
  localparam int TEST_DIVISOR = 4;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("check failed: %s", message);
    end
  endtask

  // clocks: clk_cfg rises on every second clk_core edge
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic pclk = 1'b0;
  logic cfg_level = 1'b0;

  initial begin
    forever begin
      #471;
      clk_core = 1'b1;
      cfg_level = !cfg_level;
      clk_cfg = cfg_level;
      #471;
      clk_core = 1'b0;
    end
  end

  logic [2:0] pipe_rate;

  initial begin
    forever begin
      #($isunknown(pipe_rate) ? 8000 : 8000 >> (pipe_rate > 3'd4 ? 3'd4 : pipe_rate));
      pclk = !pclk;
    end
  end

  // resets
  logic rst_core = 1'b1;
  logic rst_cfg = 1'b1;
  logic rst_pclk = 1'b1;
  logic scan_en = 1'b0;

  // cfg block
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = 12'd0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = 32'd0;
  logic [3:0]  cfg_wstrb = 4'd0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = 12'd0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  logic        cfg_phase;
  logic        cfg_reset_active;
  logic        reg_link_enable;
  logic        reg_l1_enable;
  logic [2:0]  reg_max_rate;
  logic [11:0] reg_tick_divisor;
  logic [15:0] reg_replay_timeout;
  logic [15:0] reg_ack_latency;
  logic [7:0]  reg_fc_update_interval;
  logic [7:0]  reg_fc_init_ph;
  logic [11:0] reg_fc_init_pd;
  logic [7:0]  reg_fc_init_nph;
  logic [11:0] reg_fc_init_npd;
  logic [7:0]  reg_cpl_reserve_entries;
  logic [8:0]  reg_cpl_reserve_beats;
  logic [11:0] reg_eq_preset;
  logic        retrain_toggle;
  logic        l1_request_toggle;
  logic [5:0]  counter_clear_toggle;
  logic [5:0][15:0] counters;
  logic [7:0]  irq_events;
  logic        dl_active = 1'b0;

  logic [5:0]  ltssm_state;
  logic        link_l0;
  logic        mode_130;
  logic [2:0]  link_rate;
  logic        dl_down;
  logic        tx_block_tlps;
  logic        in_l1;
  logic        event_l1_entered;
  logic        event_l1_exited;

  pcie_cfg_regs u_cfg (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .cfg_phase(cfg_phase),
    .cfg_reset_active(cfg_reset_active),
    .reg_link_enable(reg_link_enable),
    .reg_l1_enable(reg_l1_enable),
    .reg_max_rate(reg_max_rate),
    .reg_tick_divisor(reg_tick_divisor),
    .reg_replay_timeout(reg_replay_timeout),
    .reg_ack_latency(reg_ack_latency),
    .reg_fc_update_interval(reg_fc_update_interval),
    .reg_fc_init_ph(reg_fc_init_ph),
    .reg_fc_init_pd(reg_fc_init_pd),
    .reg_fc_init_nph(reg_fc_init_nph),
    .reg_fc_init_npd(reg_fc_init_npd),
    .reg_cpl_reserve_entries(reg_cpl_reserve_entries),
    .reg_cpl_reserve_beats(reg_cpl_reserve_beats),
    .reg_eq_preset(reg_eq_preset),
    .retrain_toggle(retrain_toggle),
    .l1_request_toggle(l1_request_toggle),
    .counter_clear_toggle(counter_clear_toggle),
    .ltssm_state(ltssm_state),
    .dl_active(dl_active),
    .link_l0(link_l0),
    .link_rate(link_rate),
    .in_l1(in_l1),
    .counters(counters),
    .irq_events(irq_events),
    .tx_fc_ph(8'h12),
    .tx_fc_pd(12'h345)
  );

  // data-link events
  logic event_lcrc_error = 1'b0;
  logic event_dllp_error = 1'b0;
  logic event_replay = 1'b0;
  logic event_rollover = 1'b0;
  logic event_tlp_dropped = 1'b0;
  logic event_receiver_error = 1'b0;

  pcie_event_counters u_counters (
    .clk(clk_core),
    .rst(rst_core),
    .event_lcrc_error(event_lcrc_error),
    .event_dllp_error(event_dllp_error),
    .event_replay(event_replay),
    .event_rollover(event_rollover),
    .event_tlp_dropped(event_tlp_dropped),
    .event_receiver_error(event_receiver_error),
    .event_l1_entered(event_l1_entered),
    .event_l1_exited(event_l1_exited),
    .dl_active(dl_active),
    .cfg_phase(cfg_phase),
    .cfg_reset_active(cfg_reset_active),
    .counter_clear_toggle(counter_clear_toggle),
    .counters(counters),
    .irq_events(irq_events)
  );

  logic tick;

  pcie_tick u_tick (
    .clk(clk_core),
    .rst(rst_core),
    .reg_tick_divisor(reg_tick_divisor),
    .tick(tick)
  );

  // partner-side lane detection model
  logic [3:0]       ts_seen = 4'd0;
  logic [3:0]       ts_kind = 4'd0;
  logic [3:0][7:0]  ts_link;
  logic [3:0]       ts_link_pad;
  logic [3:0][4:0]  ts_lane;
  logic [3:0]       ts_lane_pad;
  logic [3:0][4:0]  ts_rates;
  logic [3:0]       ts_speed_change;
  logic [3:0][4:0]  ts_control;
  logic [3:0][31:0] ts_eq;
  logic [3:0]       ts_inverted = 4'd0;
  logic [3:0]       eios_seen = 4'd0;
  logic [3:0]       eieos_seen = 4'd0;
  logic [3:0]       idle_seen = 4'd0;
  logic             ts_clear_ack = 1'b0;
  logic [3:0]       ei_exit = 4'd0;
  logic [3:0]       rx_elec_idle = 4'hF;
  logic [3:0]       rx_valid = 4'hF;
  logic             ts_clear;

  logic             receiver_error = 1'b0;
  logic             replay_rollover_retrain = 1'b0;
  logic             replay_empty = 1'b1;
  logic             rx_pm_request_ack = 1'b0;
  logic             pm_req;
  logic [2:0]       pm_type;
  logic             pm_done = 1'b0;
  logic             end_data_stream;
  logic             end_data_stream_done = 1'b0;

  logic [2:0]       os_command;
  logic             eieos_request;
  logic [7:0]       tx_link;
  logic             tx_link_pad;
  logic             tx_lane_pad;
  logic [7:0]       tx_rates;
  logic [7:0]       tx_control;
  logic [3:0][31:0] tx_eq;
  logic             os_ts_sent;
  logic             os_ts_sent_ts2;
  logic             os_idle_sent;
  logic             os_quiet;
  logic             os_eios_done;

  logic             pipe_request;
  logic [2:0]       pipe_rate_want;
  logic [1:0]       pipe_power_want;
  logic             pipe_detect_want;
  logic [71:0]      pipe_deemph_want;
  logic [3:0]       pipe_polarity_want;
  logic             pipe_done;
  logic [3:0]       pipe_detect_result;

  pcie_ltssm u_ltssm (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .tick(tick),
    .reg_link_enable(reg_link_enable),
    .reg_l1_enable(reg_l1_enable),
    .reg_max_rate(reg_max_rate),
    .reg_eq_preset(reg_eq_preset),
    .retrain_toggle(retrain_toggle),
    .l1_request_toggle(l1_request_toggle),
    .cfg_reset_active(cfg_reset_active),
    .ts_seen(ts_seen),
    .ts_kind(ts_kind),
    .ts_link(ts_link),
    .ts_link_pad(ts_link_pad),
    .ts_lane(ts_lane),
    .ts_lane_pad(ts_lane_pad),
    .ts_rates(ts_rates),
    .ts_speed_change(ts_speed_change),
    .ts_control(ts_control),
    .ts_eq(ts_eq),
    .ts_inverted(ts_inverted),
    .eios_seen(eios_seen),
    .eieos_seen(eieos_seen),
    .idle_seen(idle_seen),
    .ei_exit(ei_exit),
    .rx_elec_idle(rx_elec_idle),
    .rx_valid(rx_valid),
    .ts_clear(ts_clear),
    .ts_clear_ack(ts_clear_ack),
    .receiver_error(receiver_error),
    .replay_rollover_retrain(replay_rollover_retrain),
    .replay_empty(replay_empty),
    .rx_pm_request_ack(rx_pm_request_ack),
    .pm_req(pm_req),
    .pm_type(pm_type),
    .pm_done(pm_done),
    .end_data_stream(end_data_stream),
    .end_data_stream_done(end_data_stream_done),
    .os_command(os_command),
    .eieos_request(eieos_request),
    .tx_link(tx_link),
    .tx_link_pad(tx_link_pad),
    .tx_lane_pad(tx_lane_pad),
    .tx_rates(tx_rates),
    .tx_control(tx_control),
    .tx_eq(tx_eq),
    .os_ts_sent(os_ts_sent),
    .os_ts_sent_ts2(os_ts_sent_ts2),
    .os_idle_sent(os_idle_sent),
    .os_quiet(os_quiet),
    .os_eios_done(os_eios_done),
    .tx_drained(1'b1),
    .pipe_request(pipe_request),
    .pipe_rate_want(pipe_rate_want),
    .pipe_power_want(pipe_power_want),
    .pipe_detect_want(pipe_detect_want),
    .pipe_deemph_want(pipe_deemph_want),
    .pipe_polarity_want(pipe_polarity_want),
    .pipe_done(pipe_done),
    .pipe_detect_result(pipe_detect_result),
    .ltssm_state(ltssm_state),
    .link_l0(link_l0),
    .mode_130(mode_130),
    .link_rate(link_rate),
    .dl_down(dl_down),
    .tx_block_tlps(tx_block_tlps),
    .in_l1(in_l1),
    .event_l1_entered(event_l1_entered),
    .event_l1_exited(event_l1_exited)
  );

  logic             os_valid;
  logic             os_ready = 1'b0;
  logic [127:0]     os_data;
  logic [15:0]      os_k;
  logic             os_ordered_set;
  logic             os_block_start;

  pcie_os_gen u_os_gen (
    .clk(clk_core),
    .rst(rst_core),
    .os_command(os_command),
    .eieos_request(eieos_request),
    .mode_130(mode_130),
    .link_rate(link_rate),
    .tx_link(tx_link),
    .tx_link_pad(tx_link_pad),
    .tx_lane_pad(tx_lane_pad),
    .tx_rates(tx_rates),
    .tx_control(tx_control),
    .tx_eq(tx_eq),
    .os_valid(os_valid),
    .os_ready(os_ready),
    .os_data(os_data),
    .os_k(os_k),
    .os_ordered_set(os_ordered_set),
    .os_block_start(os_block_start),
    .os_ts_sent(os_ts_sent),
    .os_ts_sent_ts2(os_ts_sent_ts2),
    .os_idle_sent(os_idle_sent),
    .os_quiet(os_quiet),
    .os_eios_done(os_eios_done)
  );

  // PIPE control crossing
  logic        request_toggle;
  logic [2:0]  held_rate;
  logic [1:0]  held_power_down;
  logic        held_detect;
  logic [71:0] held_deemph;
  logic [3:0]  held_polarity;
  logic        acknowledge_toggle;
  logic [3:0]  pclk_detect_result;
  logic [3:0]  pclk_phy_status = 4'd0;
  logic [11:0] pclk_rx_status = 12'd0;
  logic [1:0]  pipe_power_down;
  logic        pipe_tx_detect_rx;
  logic [71:0] pipe_tx_deemph;
  logic [3:0]  pipe_rx_polarity;
  logic [2:0]  pclk_rate;
  logic        pclk_core_reset;

  pcie_pipe_ctrl_core u_pipe_core (
    .clk(clk_core),
    .rst(rst_core),
    .request(pipe_request),
    .rate(pipe_rate_want),
    .power_down(pipe_power_want),
    .detect(pipe_detect_want),
    .deemph(pipe_deemph_want),
    .polarity(pipe_polarity_want),
    .done(pipe_done),
    .detect_result(pipe_detect_result),
    .request_toggle(request_toggle),
    .held_rate(held_rate),
    .held_power_down(held_power_down),
    .held_detect(held_detect),
    .held_deemph(held_deemph),
    .held_polarity(held_polarity),
    .acknowledge_toggle(acknowledge_toggle),
    .pclk_detect_result(pclk_detect_result)
  );

  pcie_pipe_ctrl_pclk u_pipe_pclk (
    .pclk(pclk),
    .rst(rst_pclk),
    .rst_core_n(!rst_core),
    .request_toggle(request_toggle),
    .held_rate(held_rate),
    .held_power_down(held_power_down),
    .held_detect(held_detect),
    .held_deemph(held_deemph),
    .held_polarity(held_polarity),
    .acknowledge_toggle(acknowledge_toggle),
    .detect_result(pclk_detect_result),
    .pclk_phy_status(pclk_phy_status),
    .pclk_rx_status(pclk_rx_status),
    .pipe_rate(pipe_rate),
    .pipe_power_down(pipe_power_down),
    .pipe_tx_detect_rx(pipe_tx_detect_rx),
    .pipe_tx_deemph(pipe_tx_deemph),
    .pipe_rx_polarity(pipe_rx_polarity),
    .pclk_rate(pclk_rate),
    .pclk_core_reset(pclk_core_reset)
  );

  // PHY answers rate, power-down and detection with a phy_status pulse
  logic [2:0] phy_rate_seen = 3'd0;
  logic [1:0] phy_power_seen = 2'd2;
  logic       phy_detect_seen = 1'b0;
  int         phy_countdown = 0;
  int         phy_answers = 0;
  logic [3:0] lanes_connected = 4'hF;

  always @(posedge pclk) begin
    pclk_phy_status <= 4'd0;
    phy_rate_seen <= pipe_rate;
    phy_power_seen <= pipe_power_down;
    phy_detect_seen <= pipe_tx_detect_rx;
    if (phy_countdown > 0) begin
      phy_countdown <= phy_countdown - 1;
      if (phy_countdown == 1) begin
        pclk_phy_status <= 4'hF;
        phy_answers <= phy_answers + 1;
        for (int i = 0; i < 4; i++) begin
          pclk_rx_status[3*i +: 3] <= pipe_tx_detect_rx && lanes_connected[i] ? 3'b011 : 3'b000;
        end
      end
    end else if (pipe_rate != phy_rate_seen || pipe_power_down != phy_power_seen ||
                 (pipe_tx_detect_rx && !phy_detect_seen)) begin
      phy_countdown <= 4;
    end
  end

  // what the partner sends, as the lanes would report it: a clear drops every flag, and its echo comes back
  // after the lanes' synchronizers. detect_hold keeps the flags down once the eight sets are in, so that a
  // test can choose the cycle in which they rise.
  logic             partner_valid = 1'b0;
  logic             partner_ts2 = 1'b0;
  logic [7:0]       partner_link = TS_PAD;
  logic [3:0][7:0]  partner_lane = {4{TS_PAD}};
  logic [7:0]       partner_rates = 8'b0011_1110;
  logic [7:0]       partner_control = 8'd0;
  logic [3:0][31:0] partner_eq = '0;
  logic             partner_idle = 1'b0;
  logic [185:0]     partner_previous;
  logic [185:0]     partner_now;
  logic             clear_seen = 1'b0;
  int               clear_delay = 0;
  int               detect_count = 0;
  int               idle_count = 0;
  logic             detect_hold = 1'b0;

  assign partner_now = {partner_valid, partner_ts2, partner_link, partner_lane, partner_rates, partner_control,
                        partner_eq};

  always @(posedge clk_core) begin
    partner_previous <= partner_now;
    if (ts_clear != clear_seen) begin
      clear_seen <= ts_clear;
      clear_delay <= ACK_DELAY;
    end else if (clear_delay > 0) begin
      clear_delay <= clear_delay - 1;
      if (clear_delay == 1) begin
        ts_clear_ack <= clear_seen;
      end
    end
    if (ts_clear != clear_seen || partner_now != partner_previous || !partner_valid) begin
      ts_seen <= 4'd0;
      detect_count <= DETECT_DELAY;
    end else if (detect_count > 0) begin
      detect_count <= detect_count - 1;
    end else if (ts_seen == 4'd0 && !detect_hold) begin
      ts_seen <= 4'hF;
      ts_kind <= {4{partner_ts2}};
      for (int i = 0; i < 4; i++) begin
        ts_link[i] <= partner_link;
        ts_link_pad[i] <= partner_link == TS_PAD;
        ts_lane[i] <= partner_lane[i][4:0];
        ts_lane_pad[i] <= partner_lane[i] == TS_PAD;
        ts_rates[i] <= partner_rates[5:1];
        ts_speed_change[i] <= partner_rates[7];
        ts_control[i] <= partner_control[4:0];
        ts_eq[i] <= partner_eq[i];
      end
    end
    if (ts_clear != clear_seen || !partner_idle) begin
      idle_seen <= 4'd0;
      idle_count <= 40;
    end else if (idle_count > 0) begin
      idle_count <= idle_count - 1;
    end else begin
      idle_seen <= 4'hF;
    end
  end

  // framer model: takes ordered-set beats at the link's pace outside L0
  int   pace = 0;

  always @(posedge clk_core) begin
    pace <= pace + 1;
    os_ready <= !link_l0 && (pace % (16 >> link_rate)) == 0;
    end_data_stream_done <= end_data_stream && pace % 8 == 0 ? 1'b1 : (end_data_stream ? end_data_stream_done : 1'b0);
    pm_done <= pm_req && pace % 16 == 0;
  end

  // ordered sets handed to the framer
  logic [3:0][127:0] unit_beats;
  logic [3:0][15:0]  unit_k;
  int   unit_index = 0;
  int   ts1_count = 0;
  int   ts2_count = 0;
  int   eios_count = 0;
  int   eieos_count = 0;
  int   sds_count = 0;
  int   idle_beats = 0;
  logic last_ts2 = 1'b0;
  logic [3:0][15:0][7:0] last_ts;
  logic [2:0] last_kind_rate = 3'd0;
  string      unit_log = "";

  // units in the order sent: D TS1 with Disable Link on every lane, T other TS1, 2 TS2, E EIOS, I EIEOS, S SDS
  function automatic logic disable_bit_on_all();
    logic all_set;
    all_set = 1'b1;
    for (int l = 0; l < 4; l++) begin
      all_set = all_set && unit_symbol(l, 5) == 8'h02;
    end
    return all_set;
  endfunction

  function automatic logic [7:0] unit_symbol(input int lane, input int symbol);
    return unit_beats[symbol / 4][8*(4*(symbol % 4) + lane) +: 8];
  endfunction

  always @(posedge clk_core) begin
    if (os_valid && os_ready) begin
      int index;
      index = os_block_start ? 0 : unit_index;
      unit_beats[index] = os_data;
      unit_k[index] = os_k;
      unit_index <= index + 1;
      if (!os_ordered_set) begin
        idle_beats <= idle_beats + 1;
      end else if (!mode_130 && index == 0 && os_data[7:0] == K_COM && os_data[39:32] == K_IDL) begin
        eios_count <= eios_count + 1;
        unit_log = {unit_log, "E"};
      end else if (mode_130 && index == 3 && unit_symbol(0, 0) == OS_EIOS) begin
        eios_count <= eios_count + 1;
        unit_log = {unit_log, "E"};
      end else if (index == 3) begin
        logic [7:0] first;
        first = unit_symbol(0, 0);
        if ((mode_130 && first == OS_TS1) || (!mode_130 && first == K_COM && unit_symbol(0, 6) == TS1_ID_8B10B)) begin
          ts1_count <= ts1_count + 1;
          last_ts2 <= 1'b0;
          unit_log = {unit_log, disable_bit_on_all() ? "D" : "T"};
        end else if ((mode_130 && first == OS_TS2) || (!mode_130 && first == K_COM && unit_symbol(0, 6) == TS2_ID_8B10B)) begin
          ts2_count <= ts2_count + 1;
          last_ts2 <= 1'b1;
          unit_log = {unit_log, "2"};
        end else if (mode_130 && first == OS_SDS) begin
          sds_count <= sds_count + 1;
          unit_log = {unit_log, "S"};
        end else begin
          eieos_count <= eieos_count + 1;
          unit_log = {unit_log, "I"};
        end
        if ((mode_130 && (first == OS_TS1 || first == OS_TS2)) ||
            (!mode_130 && first == K_COM && (unit_symbol(0, 6) == TS1_ID_8B10B || unit_symbol(0, 6) == TS2_ID_8B10B))) begin
          for (int l = 0; l < 4; l++) begin
            for (int s = 0; s < 16; s++) begin
              last_ts[l][s] <= unit_symbol(l, s);
            end
          end
        end
      end
    end
  end

  // AXI4-Lite accesses
  // drive one step after the edge, sample at the edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic response_done;
    @(posedge clk_cfg);
    #1;
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    while (!response_done) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready) begin
        address_done = 1'b1;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_done = 1'b1;
      end
      if (cfg_bvalid && cfg_bready) begin
        response_done = 1'b1;
        response = cfg_bresp;
      end
      #1;
      cfg_awvalid = !address_done;
      cfg_wvalid = !data_done;
      cfg_bready = !response_done;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic address_done;
    logic data_done;
    @(posedge clk_cfg);
    #1;
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    cfg_rready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!data_done) begin
      @(posedge clk_cfg);
      if (cfg_arvalid && cfg_arready) begin
        address_done = 1'b1;
      end
      if (cfg_rvalid && cfg_rready) begin
        data_done = 1'b1;
        data = cfg_rdata;
        check(cfg_rresp == 2'b00, "read response OKAY");
      end
      #1;
      cfg_arvalid = !address_done;
      cfg_rready = !data_done;
    end
  endtask

  task automatic pulse(ref logic signal);
    @(posedge clk_core);
    #1;
    signal = 1'b1;
    @(posedge clk_core);
    #1;
    signal = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == 2'b00, $sformatf("write to %03h answered OKAY", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    check(data == expected, $sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_state(input logic [5:0] wanted, input int limit, input string what);
    int waited;
    waited = 0;
    while (ltssm_state != wanted && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(ltssm_state == wanted, $sformatf("%s: state %02h reached (now %02h)", what, wanted, ltssm_state));
  endtask

  task automatic wait_for(input int limit, input string what, ref logic flag);
    int waited;
    waited = 0;
    while (!flag && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(flag, what);
  endtask

  task automatic partner_sends(input logic ts2, input logic [7:0] link, input logic lanes_numbered,
                               input logic speed_change);
    partner_valid = 1'b1;
    partner_ts2 = ts2;
    partner_link = link;
    for (int i = 0; i < 4; i++) begin
      partner_lane[i] = lanes_numbered ? 8'(i) : TS_PAD;
    end
    partner_rates = {speed_change, 7'b011_1110};
  endtask

  function automatic logic [31:0] eq_request(input logic [1:0] ec, input logic use_preset, input logic [3:0] preset,
                                             input logic [5:0] pre, input logic [5:0] main, input logic [5:0] post);
    return {1'b0, 1'b0, post, 2'b00, main, 2'b00, pre, use_preset, preset, 1'b0, ec};
  endfunction

  task automatic partner_sends_eq(input logic [31:0] value);
    for (int i = 0; i < 4; i++) begin
      partner_eq[i] = value;
    end
  endtask

  // cycles spent in Disabled, and those with the data link down
  int disabled_cycles = 0;
  int disabled_down_cycles = 0;

  always @(posedge clk_core) begin
    if (ltssm_state == STATE_DISABLED) begin
      disabled_cycles <= disabled_cycles + 1;
      disabled_down_cycles <= disabled_down_cycles + int'(dl_down && tx_block_tlps && !link_l0);
    end
  end

  // Link disable from a state that transmits: exactly 16 TS1 with Disable Link on all lanes, the EIOS of the
  // rate, electrical idle and Detect.Quiet. One set of the state before may lead, and in 128b/130b an EIEOS
  // may fall among the TS1.
  task automatic disable_link(input logic [31:0] control, input int eios_wanted, input logic [7:0] link,
                              input logic lanes_numbered, input string what);
    string sent;
    string wanted;
    int    cycles_before;
    int    down_before;
    int    first;
    logic  encoding_130;
    @(posedge clk_core);
    #1;
    unit_log = "";
    cycles_before = disabled_cycles;
    down_before = disabled_down_cycles;
    encoding_130 = mode_130;
    write_ok(12'h004, control);
    wait_state(STATE_DETECT_QUIET, 4000, {what, ": Detect.Quiet"});
    wait_core(100);
    check(ltssm_state == STATE_DETECT_QUIET, {what, ": Detect.Quiet held"});
    check(disabled_cycles > cycles_before, {what, ": Disabled on the way"});
    check(disabled_down_cycles - down_before >= disabled_cycles - cycles_before - 1,
          {what, ": data link down and TLPs blocked in Disabled"});
    first = unit_log.len() > 0 && (unit_log[0] == "T" || unit_log[0] == "2") ? 1 : 0;
    sent = "";
    for (int i = first; i < unit_log.len(); i++) begin
      if (!(encoding_130 && unit_log[i] == "I")) begin
        sent = {sent, string'(unit_log[i])};
      end
    end
    wanted = "";
    for (int i = 0; i < 16; i++) begin
      wanted = {wanted, "D"};
    end
    for (int i = 0; i < eios_wanted; i++) begin
      wanted = {wanted, "E"};
    end
    check(sent == wanted, $sformatf("%s: sent %s", what, unit_log));
    for (int l = 0; l < 4; l++) begin
      check(last_ts[l][1] == link && last_ts[l][2] == (lanes_numbered ? 8'(l) : TS_PAD),
            $sformatf("%s: link and lane fields of lane %0d", what, l));
      check(last_ts[l][5] == 8'h02 && !last_ts[l][4][7], $sformatf("%s: control and rate fields of lane %0d", what, l));
    end
  endtask

  // partner leads a fresh link from Detect to L0 at 2.5 GT/s, lane i numbered i unless reversed
  task automatic train_to_l0(input logic reversed);
    partner_valid = 1'b0;
    rx_elec_idle = 4'h0;
    wait_state(STATE_POLLING_ACTIVE, 20000, "Polling.Active after electrical idle exit");
    partner_sends(1'b0, TS_PAD, 1'b0, 1'b0);
    wait_state(STATE_POLLING_CONFIG, 200000, "Polling.Configuration");
    partner_sends(1'b1, TS_PAD, 1'b0, 1'b0);
    wait_state(STATE_CONFIG_LINKWIDTH_START, 20000, "Config.Linkwidth.Start");
    partner_sends(1'b0, 8'd9, 1'b0, 1'b0);
    wait_state(STATE_CONFIG_LINKWIDTH_ACCEPT, 20000, "Config.Linkwidth.Accept");
    partner_sends(1'b0, 8'd9, 1'b1, 1'b0);
    if (reversed) begin
      for (int i = 0; i < 4; i++) begin
        partner_lane[i] = 8'(3 - i);
      end
    end
    wait_state(STATE_CONFIG_LANENUM_WAIT, 20000, "Config.Lanenum.Wait");
    partner_ts2 = 1'b1;
    if (reversed) begin
      return;
    end
    wait_state(STATE_CONFIG_IDLE, 40000, "Config.Idle");
    partner_valid = 1'b0;
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "L0");
    partner_idle = 1'b0;
  endtask

  // L0 as a test sees it from an L1 request until L0 is left. Steps are logged by letter (S start, R run,
  // D drain, P PM, L and E the ends towards L1 and Recovery), and the first TS1 flag by the step and the
  // cycle within it, counted from 0.
  logic       l0_watch = 1'b0;
  string      l0_steps;
  logic [2:0] l0_step_last;
  int         l0_step_cycle;
  string      l0_ts1_at;
  logic       l0_ts1_all;
  logic       l0_ts1_guard;
  int         l0_pm_requests;
  logic       l0_pm_type_ok;
  logic       l0_pm_req_last;
  logic [5:0] l0_left_to;

  function automatic string step_letter(input logic [2:0] step);
    case (step)
      u_ltssm.STEP_START: return "S";
      u_ltssm.STEP_RUN: return "R";
      u_ltssm.STEP_DRAIN: return "D";
      u_ltssm.STEP_PM: return "P";
      u_ltssm.STEP_END_L1: return "L";
      u_ltssm.STEP_END_RECOVERY: return "E";
      default: return "?";
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (l0_watch && ltssm_state == STATE_L0) begin
      if (l0_steps == "" || u_ltssm.step != l0_step_last) begin
        l0_steps = {l0_steps, step_letter(u_ltssm.step)};
        l0_step_cycle = 0;
      end else begin
        l0_step_cycle++;
      end
      l0_step_last = u_ltssm.step;
      if (u_ltssm.cond_any && l0_ts1_at == "") begin
        l0_ts1_at = $sformatf("%s%0d", step_letter(u_ltssm.step), l0_step_cycle);
        l0_ts1_all = u_ltssm.cond_all_ts1;
        l0_ts1_guard = u_ltssm.guard_done;
      end
      if (pm_req && !l0_pm_req_last) begin
        l0_pm_requests++;
        l0_pm_type_ok = l0_pm_type_ok && pm_type == PM_TYPE_ENTER_L1;
      end
      l0_pm_req_last = pm_req;
    end else if (l0_watch && l0_left_to == STATE_L0) begin
      l0_left_to = ltssm_state;
    end
  end

  // An L1 request meets a retrain by the partner. The partner's TS1 are held back until the request has
  // reached the LTSSM and then rise on all lanes so as to show lag cycles into the drain step. A lag of 1
  // keeps the replay buffer busy, since with an empty one the drain step lasts a single cycle.
  task automatic l1_request_meets_ts1(input int lag, input int requests_wanted, input string steps_wanted,
                                      input string what);
    detect_hold = 1'b1;
    replay_empty = lag == 0;
    partner_sends(1'b0, 8'd5, 1'b1, 1'b0);
    wait_core(DETECT_DELAY + 20);
    check(ts_seen == 4'd0 && detect_count == 0 && ltssm_state == STATE_L0 && !tx_block_tlps,
          {what, ": TS1 complete but held back in L0"});

    @(posedge clk_core);
    #1;
    l0_steps = "";
    l0_ts1_at = "";
    l0_pm_requests = 0;
    l0_pm_type_ok = 1'b1;
    l0_pm_req_last = pm_req;
    l0_left_to = STATE_L0;
    l0_watch = 1'b1;
    fork
      write_ok(12'h004, 32'h0000_004D);
      begin
        @(l1_request_toggle);
        repeat (lag) @(posedge clk_core);
        #1;
        detect_hold = 1'b0;
      end
    join
    wait_state(STATE_RECOVERY_RCVRLOCK, 2000, {what, ": Recovery.RcvrLock"});
    @(posedge clk_core);
    #1;
    l0_watch = 1'b0;
    replay_empty = 1'b1;

    // timing, then behaviour
    check(l0_ts1_at == $sformatf("D%0d", lag) && l0_ts1_all && l0_ts1_guard,
          $sformatf("%s: TS1 on all lanes first shown past the clear guard in cycle %0d of the drain step (%s)",
                    what, lag, l0_ts1_at));
    check(l0_pm_requests == requests_wanted && l0_pm_type_ok,
          $sformatf("%s: %0d PM_Enter_L1 requests before Recovery (%0d)", what, requests_wanted, l0_pm_requests));
    check(l0_steps == steps_wanted, $sformatf("%s: L0 steps %s (%s)", what, steps_wanted, l0_steps));
    check(l0_left_to == STATE_RECOVERY_RCVRLOCK,
          $sformatf("%s: L0 left for Recovery.RcvrLock (%02h)", what, l0_left_to));

    // back to L0
    wait_state(STATE_RECOVERY_RCVRCFG, 20000, {what, ": Recovery.RcvrCfg"});
    partner_sends(1'b1, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_IDLE, 40000, {what, ": Recovery.Idle"});
    partner_valid = 1'b0;
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, {what, ": back in L0"});
    partner_idle = 1'b0;
  endtask

  // tests
  logic [31:0] data;
  logic [1:0]  response;
  logic        flag;
  time         start_time;
  int          tick_count;
  int          eios_before;

  initial begin
    #20000;
    rst_pclk = 1'b0;
    rst_core = 1'b0;
    rst_cfg = 1'b0;

    // register map after reset
    expect_read(12'h000, 32'h5044_4C05, "ID");
    expect_read(12'h004, 32'h0000_0041, "CONTROL reset");
    expect_read(12'h00C, 32'd1062, "TICK_DIVISOR reset");
    expect_read(12'h010, 32'd1500, "REPLAY_TIMEOUT reset");
    expect_read(12'h014, 32'd300, "ACK_LATENCY reset");
    expect_read(12'h018, 32'd30, "FC_UPDATE_INTERVAL reset");
    expect_read(12'h01C, {8'd0, 12'd320, 4'd0, 8'd24}, "FC_INIT_P reset");
    expect_read(12'h020, {8'd0, 12'd16, 4'd0, 8'd16}, "FC_INIT_NP reset");
    expect_read(12'h024, {7'd0, 9'd96, 8'd0, 8'd24}, "CPL_RESERVE reset");
    expect_read(12'h048, 32'h0000_0444, "EQ_PRESET reset");
    expect_read(12'h04C, {8'd0, 12'h345, 4'd0, 8'h12}, "TX_CREDITS_P");
    expect_read(12'h0F0, 32'd0, "reserved reads zero");
    write_ok(12'h0F0, 32'hFFFF_FFFF);

    // tick at the reset divisor, then the test divisor
    start_time = $time;
    tick_count = 0;
    while (tick_count < 3) begin
      @(posedge clk_core);
      if (tick) begin
        tick_count++;
        if (tick_count == 1) begin
          start_time = $time;
        end
      end
    end
    check(($time - start_time) == 2 * 1062 * 942, $sformatf("tick period at reset divisor: %0t", ($time - start_time) / 2));
    write_ok(12'h00C, 32'd0);
    wait_core(4);
    flag = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_core);
      flag = flag && tick;
    end
    check(flag, "divisor 0 ticks every cycle");
    write_ok(12'h00C, TEST_DIVISOR);
    expect_read(12'h00C, TEST_DIVISOR, "TICK_DIVISOR written");

    // credit registers and their refusal
    axi_write(12'h01C, {8'd0, 12'd328, 4'd0, 8'd40}, 4'hF, response);
    check(response == 2'b10, "too many headers refused");
    expect_read(12'h01C, {8'd0, 12'd320, 4'd0, 8'd24}, "FC_INIT_P unchanged after refusal");
    axi_write(12'h020, {8'd0, 12'd90, 4'd0, 8'd16}, 4'hF, response);
    check(response == 2'b10, "too many beats refused");
    axi_write(12'h01C, {8'd0, 12'd328, 4'd0, 8'd20}, 4'hF, response);
    check(response == 2'b00, "credits at the beat limit accepted");
    expect_read(12'h01C, {8'd0, 12'd328, 4'd0, 8'd20}, "FC_INIT_P written");
    axi_write(12'h024, 32'h0000_00FF, 4'h1, response);
    check(response == 2'b10, "byte write over the entry limit refused");
    #1;
    dl_active = 1'b1;
    axi_write(12'h01C, {8'd0, 12'd328, 4'd0, 8'd24}, 4'hF, response);
    check(response == 2'b10, "credit write while the link is up refused");
    #1;
    dl_active = 1'b0;
    axi_write(12'h01C, {8'd0, 12'd328, 4'd0, 8'd24}, 4'hF, response);
    check(response == 2'b10, "the reset credit values are 8 beats over the limit when written");
    expect_read(12'h01C, {8'd0, 12'd328, 4'd0, 8'd20}, "FC_INIT_P unchanged");
    write_ok(12'h010, 32'hABCD_1234);
    expect_read(12'h010, 32'h0000_1234, "REPLAY_TIMEOUT keeps 16 bits");
    axi_write(12'h014, 32'h0000_5500, 4'h2, response);
    expect_read(12'h014, 32'h0000_552C, "byte strobe on ACK_LATENCY");

    // read and write taken in the same cycle: the read returns the old value
    @(posedge clk_cfg);
    #1;
    cfg_awvalid = 1'b1;
    cfg_awaddr = 12'h048;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h0000_0567;
    cfg_wstrb = 4'hF;
    cfg_arvalid = 1'b1;
    cfg_araddr = 12'h048;
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
    @(posedge clk_cfg);
    check(cfg_awready && cfg_wready && cfg_arready, "write and read taken together");
    #1;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    do @(posedge clk_cfg); while (!cfg_rvalid);
    check(cfg_rdata == 32'h0000_0444, "read together with a write returns the old value");
    wait_core(8);
    #1;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    expect_read(12'h048, 32'h0000_0567, "EQ_PRESET written");
    write_ok(12'h048, 32'h0000_0444);

    // counters: count, clear, clear together with an event, saturation
    for (int i = 0; i < 5; i++) begin
      @(posedge clk_core);
      #1;
      event_lcrc_error = 1'b1;
      event_replay = i < 2;
      @(posedge clk_core);
      #1;
      event_lcrc_error = 1'b0;
      event_replay = 1'b0;
    end
    expect_read(12'h028, 32'd5, "ERR_LCRC counts");
    expect_read(12'h030, 32'd2, "REPLAYS counts");
    write_ok(12'h028, 32'd0);
    expect_read(12'h028, 32'd0, "ERR_LCRC cleared by a write");
    fork
      write_ok(12'h030, 32'd0);
      begin
        @(u_cfg.counter_clear_toggle[2]);
        #1;
        event_replay = 1'b1;
        @(posedge clk_core);
        #1 event_replay = 1'b0;
      end
    join
    expect_read(12'h030, 32'd1, "clear in the cycle of an event reads 1");
    #1;
    event_dllp_error = 1'b1;
    wait_core(65540);
    #1;
    event_dllp_error = 1'b0;
    expect_read(12'h02C, 32'h0000_FFFF, "ERR_DLLP saturates");

    // interrupts: set, enable, clear; set wins over a clear in the same cycle
    expect_read(12'h040, 32'h0000_0017, "IRQ_STATUS after link up and down, LCRC and DLLP events");
    check(!cfg_irq, "no interrupt while disabled");
    write_ok(12'h044, 32'h0000_0004);
    wait_core(8);
    check(cfg_irq, "interrupt raised when enabled");
    #1;
    event_lcrc_error = 1'b1;
    wait_core(8);
    write_ok(12'h040, 32'h0000_0004);
    wait_core(2);
    #1;
    event_lcrc_error = 1'b0;
    wait_core(8);
    expect_read(12'h040, 32'h0000_0017, "set wins over a clear in the same cycle");
    write_ok(12'h040, 32'h0000_00FF);
    expect_read(12'h040, 32'h0000_0000, "IRQ_STATUS cleared");
    wait_core(8);
    check(!cfg_irq, "interrupt dropped after clear");
    write_ok(12'h02C, 32'd0);
    write_ok(12'h030, 32'd0);

    // detection timeout at the test divisor: 12 ms of ticks
    rst_core = 1'b1;
    wait_core(20);
    rst_core = 1'b0;
    start_time = $time;
    wait_state(STATE_DETECT_ACTIVE, 12000 * TEST_DIVISOR + 2000, "Detect.Quiet times out");
    check(($time - start_time) / 942 >= 64'(12000 * TEST_DIVISOR - TEST_DIVISOR) &&
          ($time - start_time) / 942 <= 12000 * TEST_DIVISOR + 200,
          $sformatf("Detect.Quiet lasted %0d cycles", ($time - start_time) / 942));
    wait_state(STATE_POLLING_ACTIVE, 4000, "receivers detected on all lanes");
    check(pipe_power_down == POWER_P0, "P0 in Polling");
    rx_elec_idle = 4'h0;

    // polling: TS1 with PAD, 1024 sent before moving on
    partner_sends(1'b0, TS_PAD, 1'b0, 1'b0);
    ts_inverted = 4'b0100;
    wait_core(2000);
    ts_inverted = 4'b0000;
    check(pipe_rx_polarity == 4'b0100, "polarity set on the lane with inverted identifiers");
    wait_state(STATE_POLLING_CONFIG, 200000, "Polling.Configuration");
    check(ts1_count >= 1024, $sformatf("1024 TS1 sent in Polling.Active (%0d)", ts1_count));
    check(last_ts[0][1] == TS_PAD && last_ts[2][2] == TS_PAD && last_ts[0][3] == TS_NFTS, "TS1 fields in Polling");
    check(last_ts[1][4] == 8'b0011_1110, "data rates advertised up to 32 GT/s");
    wait_for(20000, "TS2 sent in Polling.Configuration", last_ts2);
    partner_sends(1'b1, TS_PAD, 1'b0, 1'b0);

    // configuration led by the partner
    wait_state(STATE_CONFIG_LINKWIDTH_START, 20000, "Config.Linkwidth.Start");
    partner_sends(1'b0, 8'd5, 1'b0, 1'b0);
    wait_state(STATE_CONFIG_LINKWIDTH_ACCEPT, 20000, "Config.Linkwidth.Accept");
    wait_core(1000);
    check(last_ts[3][1] == 8'd5 && last_ts[3][2] == TS_PAD, "link number echoed, lanes PAD");
    partner_sends(1'b0, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_CONFIG_LANENUM_WAIT, 20000, "Config.Lanenum.Wait");
    wait_core(1000);
    check(last_ts[2][2] == 8'd2 && last_ts[3][2] == 8'd3, "lane numbers sent");
    partner_sends(1'b1, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_CONFIG_COMPLETE, 20000, "Config.Complete");
    wait_state(STATE_CONFIG_IDLE, 40000, "Config.Idle");
    partner_valid = 1'b0;
    wait_core(100);
    check(idle_beats > 0, "logical idle sent in Config.Idle");
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "L0 at 2.5 GT/s");
    partner_idle = 1'b0;
    wait_core(20);
    check(link_l0 && !dl_down && !tx_block_tlps && link_rate == 3'd0, "L0 outputs at 2.5 GT/s");
    expect_read(12'h008, {18'd0, 1'b0, 3'd0, 1'b1, 1'b0, 2'd0, STATE_L0}, "STATUS in L0");

    // speed change to 32 GT/s led by the partner, with an EQ TS2 preset of 7
    partner_sends_eq(eq_request(2'd0, 1'b1, 4'd7, 6'd0, 6'd0, 6'd0));
    partner_sends(1'b0, 8'd5, 1'b1, 1'b1);
    wait_state(STATE_RECOVERY_RCVRLOCK, 20000, "Recovery.RcvrLock from L0");
    check(!link_l0 && !dl_down, "data link stays up in Recovery");
    wait_state(STATE_RECOVERY_RCVRCFG, 20000, "Recovery.RcvrCfg");
    wait_core(1500);
    check(last_ts2 && last_ts[0][4][7], "TS2 with speed_change sent");
    partner_sends(1'b1, 8'd5, 1'b1, 1'b1);
    partner_sends_eq(32'h0000_00B8);
    wait_state(STATE_RECOVERY_SPEED, 40000, "Recovery.Speed");
    partner_valid = 1'b0;
    partner_sends_eq(32'd0);
    wait_core(400);
    check(eios_count == 2, $sformatf("two EIOS before the rate change (%0d)", eios_count));
    rx_elec_idle = 4'hF;
    wait_state(STATE_EQ_PHASE0, 40000, "Equalization Phase 0 at the new rate");
    check(link_rate == 3'd4 && mode_130 && pipe_rate == 3'd4, "32 GT/s in force");
    check(pipe_tx_deemph[17:0] == {6'd5, 6'd17, 6'd2}, "preset 7 from the EQ TS2 applied");
    rx_elec_idle = 4'h0;
    partner_sends(1'b0, 8'd5, 1'b1, 1'b0);
    partner_sends_eq(eq_request(2'd1, 1'b0, 4'd5, 6'd24, 6'd8, 6'd0));
    wait_state(STATE_EQ_PHASE1, 20000, "Equalization Phase 1");
    wait_core(200);
    check(eieos_count > 0, "EIEOS sent at the new rate");
    check(last_ts[0][0] == OS_TS1 && last_ts[0][6][1:0] == 2'd1 && last_ts[0][7] == 8'd24 && last_ts[0][8] == 8'd8,
          "Phase 1 TS1 carries EC 01, FS and LF");
    partner_sends_eq(eq_request(2'd2, 1'b0, 4'd5, 6'd2, 6'd22, 6'd0));
    wait_state(STATE_EQ_PHASE2, 20000, "Equalization Phase 2");
    wait_core(200);
    check(last_ts[1][6] == {1'b1, 4'd4, 1'b0, 2'd2}, "Phase 2 requests preset 4 from EQ_PRESET");
    partner_sends_eq(eq_request(2'd2, 1'b1, 4'd4, 6'd0, 6'd24, 6'd0));
    wait_state(STATE_EQ_PHASE3, 20000, "Equalization Phase 3");
    partner_sends_eq(eq_request(2'd3, 1'b1, 4'd8, 6'd0, 6'd0, 6'd0));
    wait_core(2000);
    check(pipe_tx_deemph[71:54] == {6'd3, 6'd18, 6'd3}, "preset 8 request applied on lane 3");
    check(last_ts[3][6] == {1'b1, 4'd8, 1'b0, 2'd3} && last_ts[3][9][6] == 1'b0, "preset 8 reflected");
    partner_sends_eq(eq_request(2'd3, 1'b0, 4'd0, 6'd10, 6'd14, 6'd0));
    wait_core(2000);
    check(last_ts[0][9][6] == 1'b1 && last_ts[0][7] == 8'd3, "bad coefficients rejected, old kept");
    partner_sends_eq(eq_request(2'd0, 1'b0, 4'd8, 6'd3, 6'd18, 6'd3));
    wait_state(STATE_RECOVERY_RCVRLOCK, 20000, "Recovery.RcvrLock after equalization");
    wait_state(STATE_RECOVERY_RCVRCFG, 20000, "Recovery.RcvrCfg at 32 GT/s");
    partner_sends(1'b1, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_IDLE, 40000, "Recovery.Idle");
    partner_valid = 1'b0;
    wait_core(200);
    check(sds_count == 1, "one SDS before idle");
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "L0 at 32 GT/s");
    partner_idle = 1'b0;
    #1;
    dl_active = 1'b1;
    expect_read(12'h008, {18'd0, 1'b0, 3'd4, 1'b1, 1'b1, 2'd0, STATE_L0}, "STATUS at 32 GT/s");

    // a receiver error in L0 leads to Recovery
    pulse(receiver_error);
    wait_state(STATE_RECOVERY_RCVRLOCK, 2000, "receiver error starts Recovery");
    partner_sends(1'b0, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_RCVRCFG, 20000, "Recovery.RcvrCfg without speed change");
    partner_sends(1'b1, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_IDLE, 40000, "Recovery.Idle");
    partner_valid = 1'b0;
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "back in L0");
    partner_idle = 1'b0;
    check(link_rate == 3'd4, "rate kept through Recovery");

    // L1 entry by PM handshake and exit through Recovery
    write_ok(12'h044, 32'h0000_00C0);
    write_ok(12'h004, 32'h0000_0045);
    write_ok(12'h004, 32'h0000_004D);
    expect_read(12'h004, 32'h0000_0045, "l1_request reads 0");
    wait_for(200, "PM_Enter_L1 requested", pm_req);
    check(tx_block_tlps && pm_type == 3'd0, "TLPs blocked, PM_Enter_L1 type");
    wait_core(100);
    eios_before = eios_count;
    pulse(rx_pm_request_ack);
    wait_state(STATE_L1_ENTRY, 2000, "L1.Entry after PM_Request_Ack");
    wait_core(300);
    check(eios_count - eios_before == 2, $sformatf("two EIOS in L1.Entry (%0d)", eios_count - eios_before));
    rx_elec_idle = 4'hF;
    wait_state(STATE_L1_IDLE, 4000, "L1.Idle");
    wait_core(100);
    check(in_l1 && pipe_power_down == POWER_P1, "P1 in L1.Idle");
    check(cfg_irq, "L1 entered interrupt");
    rx_elec_idle = 4'h0;
    ei_exit = 4'h1;
    wait_state(STATE_RECOVERY_RCVRLOCK, 4000, "L1 exit to Recovery");
    ei_exit = 4'h0;
    check(pipe_power_down == POWER_P0, "P0 after L1 exit");
    partner_sends(1'b0, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_RCVRCFG, 20000, "Recovery.RcvrCfg after L1");
    partner_sends(1'b1, 8'd5, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_IDLE, 40000, "Recovery.Idle after L1");
    partner_valid = 1'b0;
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "L0 after L1");
    partner_idle = 1'b0;
    expect_read(12'h040, 32'h0000_00C1, "link up, L1 entered and exited interrupts");

    // an L1 request that the partner never acknowledges is given up after 2 ms
    write_ok(12'h004, 32'h0000_004D);
    wait_for(200, "PM_Enter_L1 requested again", pm_req);
    wait_core(2000 * TEST_DIVISOR + 200);
    check(ltssm_state == STATE_L0 && !pm_req && !tx_block_tlps, "unanswered L1 request abandoned, TLPs resume");

    // L1 request meeting a partner retrain
    l1_request_meets_ts1(0, 1, "RDPE", "TS1 in the first drain cycle");
    l1_request_meets_ts1(1, 0, "RDE", "TS1 in the second drain cycle");

    // cfg reset alone: training state and PIPE untouched, no spurious retrain
    @(posedge clk_cfg);
    rst_cfg = 1'b1;
    wait_core(40);
    rst_cfg = 1'b0;
    wait_core(400);
    check(ltssm_state == STATE_L0 && link_rate == 3'd4, "cfg reset alone leaves the link in L0");
    expect_read(12'h00C, 32'd1062, "cfg reset returns TICK_DIVISOR");
    write_ok(12'h00C, TEST_DIVISOR);

    // pclk reset alone: the pclk half takes the core's request again
    rst_pclk = 1'b1;
    wait_core(60);
    check(pipe_rate == 3'd0 && pipe_power_down == 2'd2, "pclk reset returns the PIPE controls");
    rst_pclk = 1'b0;
    wait_core(600);
    check(pipe_rate == 3'd4 && pipe_power_down == POWER_P0 && pipe_tx_deemph[71:54] == {6'd3, 6'd18, 6'd3},
          "PIPE controls restored after a pclk reset alone");

    // retrain by register
    write_ok(12'h004, 32'h0000_0043);
    wait_state(STATE_RECOVERY_RCVRLOCK, 2000, "retrain starts Recovery");
    expect_read(12'h004, 32'h0000_0041, "retrain reads 0");

    // core reset alone: PIPE controls return to reset values on the pclk side
    @(posedge clk_core);
    rst_core = 1'b1;
    wait_core(60);
    check(pipe_rate == 3'd0 && pipe_power_down == 2'd2 && pclk_core_reset, "core reset returns the PIPE controls");
    rst_core = 1'b0;
    wait_core(10);
    check(ltssm_state == STATE_DETECT_QUIET && dl_down, "core reset restarts in Detect.Quiet");

    // link disable holds Detect.Quiet
    write_ok(12'h004, 32'h0000_0040);
    rx_elec_idle = 4'h0;
    wait_core(2000);
    check(ltssm_state == STATE_DETECT_QUIET, "disabled link stays in Detect.Quiet");

    // lane reversal is refused in Config.Lanenum.Accept
    write_ok(12'h004, 32'h0000_0041);
    train_to_l0(1'b1);
    wait_state(STATE_DETECT_QUIET, 20000, "reversed lane numbers lead to Detect.Quiet");
    rx_elec_idle = 4'hF;
    wait_core(1000);

    // hot reset from the partner
    train_to_l0(1'b0);
    partner_sends(1'b0, 8'd9, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_RCVRCFG, 40000, "Recovery.RcvrCfg before hot reset");
    partner_control = 8'h01;
    wait_state(STATE_HOT_RESET, 20000, "Hot Reset");
    wait_core(2000);
    check(last_ts[1][5] == 8'h01 && dl_down, "TS1 with Hot Reset sent, data link down");
    partner_control = 8'h00;
    partner_valid = 1'b0;
    rx_elec_idle = 4'hF;
    wait_state(STATE_DETECT_QUIET, 2000 * TEST_DIVISOR + 1000, "Hot Reset ends in Detect.Quiet after 2 ms");

    // equalization timeout falls back to 2.5 GT/s, and no second speed change
    train_to_l0(1'b0);
    partner_sends(1'b0, 8'd9, 1'b1, 1'b1);
    partner_rates = 8'b1000_1110;
    wait_state(STATE_RECOVERY_RCVRCFG, 40000, "Recovery.RcvrCfg for the speed change");
    partner_sends(1'b1, 8'd9, 1'b1, 1'b1);
    partner_rates = 8'b1000_1110;
    wait_state(STATE_RECOVERY_SPEED, 40000, "Recovery.Speed");
    partner_valid = 1'b0;
    rx_elec_idle = 4'hF;
    wait_state(STATE_EQ_PHASE0, 40000, "Phase 0 at 8 GT/s");
    check(link_rate == 3'd2 && pipe_rate == 3'd2, "8 GT/s is the highest common rate");
    rx_elec_idle = 4'h0;
    wait_state(STATE_RECOVERY_SPEED, 12000 * TEST_DIVISOR + 1000, "Phase 0 timeout");
    rx_elec_idle = 4'hF;
    wait_state(STATE_RECOVERY_RCVRLOCK, 40000, "fallback to Recovery.RcvrLock");
    check(link_rate == 3'd0 && pipe_rate == 3'd0 && !mode_130, "back at 2.5 GT/s");
    rx_elec_idle = 4'h0;
    partner_sends(1'b0, 8'd9, 1'b1, 1'b1);
    wait_state(STATE_RECOVERY_RCVRCFG, 40000, "Recovery.RcvrCfg after fallback");
    wait_core(1500);
    check(last_ts2 && !last_ts[0][4][7], "no second speed change directed");
    partner_sends(1'b1, 8'd9, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_IDLE, 40000, "Recovery.Idle after fallback");
    partner_valid = 1'b0;
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "L0 at 2.5 GT/s after fallback");
    partner_idle = 1'b0;

    // speed change to 5 GT/s when CONTROL.max_rate is 1: no equalization, EIEOS in 8b/10b
    disable_link(32'h0000_0010, 1, 8'd9, 1'b1, "disable in L0 at 2.5 GT/s");
    rx_elec_idle = 4'hF;
    write_ok(12'h004, 32'h0000_0011);
    wait_core(200);
    train_to_l0(1'b0);
    check(last_ts[0][4] == 8'b0000_0110, "only 2.5 and 5 GT/s advertised");
    partner_sends(1'b0, 8'd9, 1'b1, 1'b1);
    wait_state(STATE_RECOVERY_RCVRCFG, 40000, "Recovery.RcvrCfg for 5 GT/s");
    partner_sends(1'b1, 8'd9, 1'b1, 1'b1);
    wait_state(STATE_RECOVERY_SPEED, 40000, "Recovery.Speed to 5 GT/s");
    partner_valid = 1'b0;
    rx_elec_idle = 4'hF;
    eios_before = eieos_count;
    wait_state(STATE_RECOVERY_RCVRLOCK, 40000, "Recovery.RcvrLock at 5 GT/s");
    rx_elec_idle = 4'h0;
    check(link_rate == 3'd1 && pipe_rate == 3'd1 && !mode_130, "5 GT/s in 8b/10b");
    wait_core(400);
    check(eieos_count == eios_before + 1, "one EIEOS at 5 GT/s");
    partner_sends(1'b0, 8'd9, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_RCVRCFG, 40000, "Recovery.RcvrCfg at 5 GT/s");
    partner_sends(1'b1, 8'd9, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_IDLE, 40000, "Recovery.Idle at 5 GT/s");
    partner_valid = 1'b0;
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "L0 at 5 GT/s");
    partner_idle = 1'b0;

    // 8 GT/s with the partner skipping phases 2 and 3
    disable_link(32'h0000_0020, 2, 8'd9, 1'b1, "disable in L0 at 5 GT/s");
    rx_elec_idle = 4'hF;
    write_ok(12'h004, 32'h0000_0021);
    wait_core(200);
    train_to_l0(1'b0);
    partner_sends(1'b0, 8'd9, 1'b1, 1'b1);
    wait_state(STATE_RECOVERY_RCVRCFG, 40000, "Recovery.RcvrCfg for 8 GT/s");
    partner_sends(1'b1, 8'd9, 1'b1, 1'b1);
    wait_state(STATE_RECOVERY_SPEED, 40000, "Recovery.Speed to 8 GT/s");
    partner_valid = 1'b0;
    rx_elec_idle = 4'hF;
    wait_state(STATE_EQ_PHASE0, 40000, "Phase 0 at 8 GT/s");
    rx_elec_idle = 4'h0;
    check(link_rate == 3'd2 && pipe_tx_deemph[17:0] == {6'd0, 6'd24, 6'd0}, "8 GT/s with P4 without an EQ TS2");
    partner_sends(1'b0, 8'd9, 1'b1, 1'b0);
    partner_sends_eq(eq_request(2'd1, 1'b0, 4'd4, 6'd24, 6'd8, 6'd0));
    wait_state(STATE_EQ_PHASE1, 20000, "Phase 1 at 8 GT/s");
    partner_sends_eq(eq_request(2'd0, 1'b0, 4'd4, 6'd0, 6'd24, 6'd0));
    wait_state(STATE_RECOVERY_RCVRLOCK, 20000, "Phase 1 ends early on EC 00");
    wait_state(STATE_RECOVERY_RCVRCFG, 20000, "Recovery.RcvrCfg at 8 GT/s");
    partner_sends(1'b1, 8'd9, 1'b1, 1'b0);
    wait_state(STATE_RECOVERY_IDLE, 40000, "Recovery.Idle at 8 GT/s");
    partner_valid = 1'b0;
    partner_idle = 1'b1;
    wait_state(STATE_L0, 20000, "L0 at 8 GT/s");
    partner_idle = 1'b0;
    check(link_rate == 3'd2 && mode_130, "L0 at 8 GT/s");

    // Polling.Active times out to Detect.Quiet without a partner
    disable_link(32'h0000_0040, 1, 8'd9, 1'b1, "disable in L0 at 8 GT/s");
    rx_elec_idle = 4'h0;
    partner_valid = 1'b0;
    write_ok(12'h004, 32'h0000_0041);
    wait_state(STATE_POLLING_ACTIVE, 20000, "Polling.Active without a partner");
    start_time = $time;
    wait_state(STATE_DETECT_QUIET, 24000 * TEST_DIVISOR + 2000, "Polling.Active timeout");
    check(($time - start_time) / 942 >= 64'(24000 * TEST_DIVISOR - TEST_DIVISOR), "Polling.Active lasted 24 ms");

    // link disable in Polling.Active keeps the PAD fields
    write_ok(12'h004, 32'h0000_0041);
    wait_state(STATE_POLLING_ACTIVE, 20000, "Polling.Active again");
    wait_core(500);
    disable_link(32'h0000_0040, 1, TS_PAD, 1'b0, "disable in Polling.Active");

    // link disable in L1.Idle goes straight to Detect.Quiet, the transmitters staying idle
    write_ok(12'h004, 32'h0000_0041);
    train_to_l0(1'b0);
    write_ok(12'h004, 32'h0000_0045);
    write_ok(12'h004, 32'h0000_004D);
    wait_for(200, "PM_Enter_L1 before disable", pm_req);
    wait_core(100);
    pulse(rx_pm_request_ack);
    wait_state(STATE_L1_ENTRY, 2000, "L1.Entry before disable");
    rx_elec_idle = 4'hF;
    wait_state(STATE_L1_IDLE, 4000, "L1.Idle before disable");
    @(posedge clk_core);
    #1;
    unit_log = "";
    tick_count = disabled_cycles;
    write_ok(12'h004, 32'h0000_0044);
    wait_state(STATE_DETECT_QUIET, 200, "disable in L1.Idle: Detect.Quiet");
    wait_core(100);
    check(unit_log == "" && disabled_cycles == tick_count, $sformatf("disable in L1.Idle: nothing sent (%s)", unit_log));

    // link disable in L1.Entry: its own two EIOS, then Detect.Quiet
    write_ok(12'h004, 32'h0000_0045);
    rx_elec_idle = 4'h0;
    train_to_l0(1'b0);
    write_ok(12'h004, 32'h0000_004D);
    wait_for(200, "PM_Enter_L1 before disable in L1.Entry", pm_req);
    wait_core(100);
    @(posedge clk_core);
    #1;
    unit_log = "";
    tick_count = disabled_cycles;
    pulse(rx_pm_request_ack);
    wait_state(STATE_L1_ENTRY, 2000, "L1.Entry before disable");
    write_ok(12'h004, 32'h0000_0044);
    wait_state(STATE_DETECT_QUIET, 200, "disable in L1.Entry: Detect.Quiet");
    wait_core(100);
    check(unit_log == "EE" && disabled_cycles == tick_count, $sformatf("disable in L1.Entry: two EIOS only (%s)", unit_log));

    if (errors != 0) begin
      $fatal(1, "FAIL tb_train: %0d checks failed", errors);
    end
    $display("PASS tb_train");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "testbench timeout");
  end

endmodule
