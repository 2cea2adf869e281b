Testbench: credits across a link down, required UpdateFC, NAK loop with the wait apart, tests run in sequence

diff -ruN a/tb/pcie_dll_tb.sv b/tb/pcie_dll_tb.sv
--- a/tb/pcie_dll_tb.sv
+++ b/tb/pcie_dll_tb.sv
@@ -131,6 +131,7 @@
   int      violations_excused = 0;
   int      error_count = 0;
   longint  watchdog_cycles = 400000;
+  longint  test_start_cycle = 0;
   bit      reset_seen = 1'b0;
 
   function automatic void fail(string message);
@@ -165,12 +166,17 @@
   // Watchdog
   initial begin : watchdog
     wait (core_cycle > 0);
-    wait (core_cycle >= watchdog_cycles);
+    wait (core_cycle - test_start_cycle >= watchdog_cycles);
     fail($sformatf("watchdog expired after %0d core cycles in test %s", core_cycle, test_name));
     $display("BENCH FAIL");
     $finish;
   end
 
+  // A test that moves its own limit gives the cycles from now
+  function automatic void watchdog_after(longint cycles);
+    watchdog_cycles = core_cycle - test_start_cycle + cycles;
+  endfunction
+
   task automatic core_cycles(int count);
     repeat (count) @(posedge clk_core);
   endtask
@@ -513,10 +519,107 @@
     longint    due;
     fc_class_t kind;
     int        data;
+    int        epoch;
   } credit_return_t;
 
   credit_return_t credit_returns[$];
 
+  // Transaction-layer queue model
+  // Posted and non-posted credits, indexed as the partner's gates: 2 * class for headers, one more
+  // for data. The queue is as large as FC_INIT_P and FC_INIT_NP say.
+  bit      rx_free_hold = 1'b0;
+  int      rx_free_allowed[3] = '{default: 0};
+  bit      credit_check_on = 1'b0;
+  int      queue_capacity[4] = '{24, 320, 16, 16};
+  int      queue_held[4] = '{default: 0};
+  int      freed_this_link[4] = '{default: 0};
+  int      rx_link_epoch = 0;
+  int      rx_head_epoch = 0;
+  bit      rx_head_tagged = 1'b0;
+  bit      limit_error_seen[4] = '{default: 1'b0};
+  logic    epoch_link_up = 1'b0;
+
+  function automatic void scoreboard_error(string message);
+    error_count++;
+    $error("[%0t] %s", $time, message);
+  endfunction
+
+  // A link epoch ends when tl_link_up falls. A TLP belongs to the epoch in which its first beat
+  // showed on tl_rx, taken or not, because the block counts its credits as owed from then.
+  always @(negedge clk_core) begin : rx_epoch_monitor
+    if (!rst_core_n) begin
+      rx_head_tagged = 1'b0;
+      queue_held = '{default: 0};
+    end
+    else if (reset_seen) begin
+      if (epoch_link_up === 1'b1 && tl_link_up !== 1'b1) begin
+        rx_link_epoch++;
+        freed_this_link = '{default: 0};
+      end
+      if (tl_rx_valid === 1'b1 && tl_rx_sop === 1'b1 && !rx_head_tagged) begin
+        rx_head_epoch = rx_link_epoch;
+        rx_head_tagged = 1'b1;
+      end
+    end
+    epoch_link_up = tl_link_up;
+  end
+
+  function automatic void queue_take(fc_class_t kind, int data);
+    if (kind == FC_COMPLETION)
+      return;
+    queue_held[2 * kind] += 1;
+    queue_held[2 * kind + 1] += data;
+    if (!credit_check_on)
+      return;
+    for (int index = 2 * kind; index <= 2 * kind + 1; index++)
+      if (queue_held[index] > queue_capacity[index])
+        scoreboard_error($sformatf("transaction-layer queue overrun: %0d %s credits held, the queue takes %0d",
+                                   queue_held[index], credit_name(index), queue_capacity[index]));
+  endfunction
+
+  function automatic void queue_free(credit_return_t credit);
+    if (credit.kind == FC_COMPLETION)
+      return;
+    queue_held[2 * credit.kind] -= 1;
+    queue_held[2 * credit.kind + 1] -= credit.data;
+    if (credit.epoch == rx_link_epoch) begin
+      freed_this_link[2 * credit.kind] += 1;
+      freed_this_link[2 * credit.kind + 1] += credit.data;
+    end
+  endfunction
+
+  function automatic string credit_name(int index);
+    case (index)
+      0: return "posted header";
+      1: return "posted data";
+      2: return "non-posted header";
+      default: return "non-posted data";
+    endcase
+  endfunction
+
+  // What the partner may send on this link is the queue's size plus what the queue has freed of
+  // this link's TLPs. Returns of TLPs from before the last link down must not add to it.
+  always @(negedge clk_core) begin : advertised_limit_check
+    int bits;
+    int allowed;
+    int beyond;
+    if (credit_check_on && tl_link_up === 1'b1 && u_partner.link_up) begin
+      for (int index = 0; index < 4; index++) begin
+        bits = index % 2 == 0 ? 8 : 12;
+        if (u_partner.dut_credit_limit[index] >= 0) begin
+          allowed = (queue_capacity[index] + freed_this_link[index]) % (1 << bits);
+          beyond = (u_partner.dut_credit_limit[index] - allowed) & ((1 << bits) - 1);
+          if (beyond != 0 && beyond <= (1 << (bits - 1)) && !limit_error_seen[index]) begin
+            limit_error_seen[index] = 1'b1;
+            scoreboard_error($sformatf("advertised %s limit %0d is %0d beyond the queue: capacity %0d, %0d freed on this link",
+                                       credit_name(index), u_partner.dut_credit_limit[index], beyond,
+                                       queue_capacity[index], freed_this_link[index]));
+          end
+        end
+      end
+    end
+  end
+
   always @(posedge clk_core) begin : tl_rx_ready_driver
     if (rx_ready_hold)
       tl_rx_ready <= 1'b0;
@@ -616,6 +719,7 @@
     // Credits go back once the transaction layer has taken the TLP
     if (rx_collected.size() > 0) begin
       credit.due = core_cycle + rx_return_delay;
+      credit.epoch = rx_head_tagged ? rx_head_epoch : rx_link_epoch;
       credit.kind = header_class(rx_collected[0]);
       if (credit.kind == FC_COMPLETION) begin
         credit.data = stored_beats(rx_collected.size());
@@ -625,8 +729,10 @@
       else begin
         credit.data = (header_payload_dw(rx_collected[0]) + 3) / 4;
       end
+      queue_take(credit.kind, credit.data);
       credit_returns.push_back(credit);
     end
+    rx_head_tagged = 1'b0;
     rx_collected.delete();
   endfunction
 
@@ -665,10 +771,14 @@
     data_sum = '{default: 8'd0};
     remaining.delete();
     foreach (credit_returns[i]) begin
-      if (credit_returns[i].due <= core_cycle && !header_done[credit_returns[i].kind]
+      if ((!rx_free_hold || rx_free_allowed[credit_returns[i].kind] > 0) && credit_returns[i].due <= core_cycle
+          && !header_done[credit_returns[i].kind]
           && int'(data_sum[credit_returns[i].kind]) + credit_returns[i].data <= 255) begin
+        if (rx_free_hold)
+          rx_free_allowed[credit_returns[i].kind]--;
         header_done[credit_returns[i].kind] = 1'b1;
         data_sum[credit_returns[i].kind] += 8'(credit_returns[i].data);
+        queue_free(credit_returns[i]);
       end
       else begin
         remaining.push_back(credit_returns[i]);
@@ -1039,19 +1149,8 @@
 
   // ---------------------------------------------------------------------------
   // Test selection
-  initial begin : main
-    int seed;
-    seed = 1;
-    if ($value$plusargs("test=%s", test_name))
-      ;
-    if ($value$plusargs("seed=%d", seed))
-      ;
-    if ($value$plusargs("rate_cap=%d", rate_cap))
-      note($sformatf("rates capped at %0d", rate_cap));
-    void'($urandom(seed));
-    note($sformatf("test %s, seed %0d, core period %0.1f ps", test_name, seed, core_period_ps));
-
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "train":           test_train();
       "workload":        test_workload();
       "errors":          test_errors();
@@ -1068,8 +1167,61 @@
       "lane_skew":       lane_skew_limit();
       "link_disable":    test_link_disable();
       "pad":             test_pad();
-      default:           fail($sformatf("unknown test %s", test_name));
+      "credits_link_down": test_credits_link_down();
+      "nak_points":      test_nak_points();
+      default:           fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // The next test of a list starts once both directions are drained, with the traffic, credit and
+  // link counters of the bench as at time 0. Each test resets the block and the partner itself.
+  task automatic restart_bench(input string name);
+    traffic_run = 1'b0;
+    drain($sformatf("before %s", name));
+    settle();
+    rx_ready_hold = 1'b0;
+    rx_free_hold = 1'b0;
+    rx_free_allowed = '{default: 0};
+    credit_check_on = 1'b0;
+    credit_returns.delete();
+    queue_held = '{default: 0};
+    limit_error_seen = '{default: 1'b0};
+    link_up_falls = 0;
+    link_up_rises = 0;
+    watchdog_cycles = 400000;
+    test_start_cycle = core_cycle;
+  endtask
+
+  initial begin : main
+    int seed;
+    string tests[$];
+    int from;
+    seed = 1;
+    if ($value$plusargs("test=%s", test_name))
+      ;
+    if ($value$plusargs("seed=%d", seed))
+      ;
+    if ($value$plusargs("rate_cap=%d", rate_cap))
+      note($sformatf("rates capped at %0d", rate_cap));
+    void'($urandom(seed));
+    note($sformatf("test %s, seed %0d, core period %0.1f ps", test_name, seed, core_period_ps));
+
+    // +test=first,second runs the tests in turn
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        restart_bench(tests[i]);
+        note($sformatf("test %s", tests[i]));
+      end
+      run_test(tests[i]);
+    end
 
     finish_run();
   end
diff -ruN a/tb/pcie_dll_tb_tests.svh b/tb/pcie_dll_tb_tests.svh
--- a/tb/pcie_dll_tb_tests.svh
+++ b/tb/pcie_dll_tb_tests.svh
@@ -2767,7 +2767,7 @@
   endtask
 
   task automatic lane_detection_checks();
-    watchdog_cycles = core_cycle + 120000;
+    watchdog_after(120000);
     for (int lane = 0; lane < 4; lane++)
       lock_loss_check(lane, $sformatf("lanes: lane %0d out of lock for one block", lane));
     ts_run_across_gap_check("lanes: eight TS2 across a data-valid gap");
@@ -2781,7 +2781,7 @@
   task automatic lane_skew_limit();
     int trainings;
 
-    watchdog_cycles = core_cycle + 220000;
+    watchdog_after(220000);
     u_partner.polling_compliance_lanes = 4'h0;
     u_partner.polling_compliance_ts1 = 0;
     u_partner.phase2_reports_preset = 1'b0;
@@ -2867,7 +2867,7 @@
 
   // From L0 at 32 GT/s; the link ends in L0 at 2.5 GT/s
   task automatic link_disable_checks();
-    watchdog_cycles = core_cycle + 300000;
+    watchdog_after(300000);
     link_disable_at(0, "link_disable at 32 GT/s");
     link_disable_at(0, "link_disable at 2.5 GT/s");
     check_counter(REG_ERR_LCRC, 0, "link_disable");
@@ -2908,7 +2908,7 @@
 
   // With the link in L0 at 2.5 GT/s
   task automatic pad_checks();
-    watchdog_cycles = core_cycle + 80000;
+    watchdog_after(80000);
     pad_in_tlp_check("pad: PAD inside a TLP");
     for (int b = 0; b < 4; b++)
       idle_symbol_check({24'h000000, pcie_ref_pkg::K_PAD} << (8 * b), 4'(1 << b),
@@ -2924,3 +2924,604 @@
     clear_counters();
     pad_checks();
   endtask
+
+  // ---------------------------------------------------------------------------
+  // credits_link_down: a TLP of the old link still held by the transaction layer at DL_Init
+
+  tlp_item held_tlp;
+
+  // The held TLP's first beats are taken and the rest waits behind a low tl_rx_ready. A non-posted
+  // request is one beat, so it is held before any beat is taken. The TLPs behind it have not started
+  // and go down with the link.
+  task automatic hold_rx_tlp(input bit non_posted, input int behind, input string what);
+    longint start;
+
+    drain({what, ": idle"});
+    settle();
+    rx_ready_hold = 1'b1;
+    rx_free_hold = 1'b1;
+    if (non_posted)
+      held_tlp = build_tlp(TLP_MRD, 16, 1'b0, 1'b1, ++rx_tag);
+    else
+      held_tlp = build_tlp(TLP_MWR, 64, 1'b0, 1'b1, ++rx_tag);
+    partner_send(held_tlp);
+    repeat (behind)
+      partner_send(build_tlp(TLP_MWR, 16, 1'b0, 1'b0, ++rx_tag));
+
+    start = core_cycle;
+    while (!(sampled_rx_valid === 1'b1 && sampled_rx_sop === 1'b1) && core_cycle - start < 20000)
+      @(posedge clk_core);
+    if (sampled_rx_valid !== 1'b1)
+      fail($sformatf("%s: the partner's TLP never showed on tl_rx", what));
+    if (!non_posted) begin
+      rx_ready_hold = 1'b0;
+      while (rx_collected.size() < 12 && core_cycle - start < 40000)
+        @(posedge clk_core);
+      rx_ready_hold = 1'b1;
+      core_cycles(4);
+      if (!rx_in_packet)
+        fail($sformatf("%s: the held TLP is not in the middle of its delivery", what));
+    end
+    core_cycles(200);
+  endtask
+
+  // The transaction layer takes the rest of the held TLP once the link is down, and keeps its credits
+  task automatic take_held_tlp(input string what);
+    longint start;
+
+    if (tl_link_up === 1'b1)
+      fail($sformatf("%s: tl_link_up still high", what));
+    if (sampled_rx_valid !== 1'b1)
+      fail($sformatf("%s: the started TLP is no longer offered on tl_rx after the link down", what));
+    core_cycles(300);
+    rx_ready_hold = 1'b0;
+    start = core_cycle;
+    while ((rx_in_packet || credit_returns.size() == 0) && core_cycle - start < 5000)
+      @(posedge clk_core);
+    if (credit_returns.size() != 1 || credit_returns[0].epoch == rx_link_epoch)
+      fail($sformatf("%s: the held TLP did not finish on tl_rx after the link down (%0d credit returns waiting)", what,
+                     credit_returns.size()));
+
+    // Only the started TLP may show after the link down
+    core_cycles(500);
+    if (rx_in_packet) begin
+      scoreboard_error($sformatf("%s: a TLP that had not started at the link down began on tl_rx and stopped after %0d DW",
+                                 what, rx_collected.size()));
+      rx_in_packet = 1'b0;
+      rx_collected.delete();
+    end
+  endtask
+
+  // The credits go back once the data link is up again, which a correct block never allows, or once
+  // the LTSSM has been in L0 long enough for DL_Init to have run.
+  task automatic free_held_tlp(input string what);
+    logic [5:0] state;
+    bit dl_active;
+    bit link_l0;
+    logic [2:0] rate;
+    bit in_l1;
+    longint start;
+    longint l0_since;
+
+    start = core_cycle;
+    l0_since = -1;
+    forever begin
+      core_cycles(100);
+      if (tl_link_up === 1'b1) begin
+        scoreboard_error($sformatf("%s: the data link came up while the credits of a TLP from before the link down were owed",
+                                   what));
+        break;
+      end
+      read_status(state, dl_active, link_l0, rate, in_l1);
+      if (state == LTSSM_L0 && link_l0) begin
+        if (l0_since < 0)
+          l0_since = core_cycle;
+        else if (core_cycle - l0_since > 4000)
+          break;
+      end
+      if (core_cycle - start > 250000) begin
+        fail($sformatf("%s: the LTSSM did not reach L0 (state %h, partner %s)", what, state, u_partner.ltssm));
+        break;
+      end
+    end
+    if (l0_since >= 0 && tl_link_up !== 1'b1 && dl_active)
+      fail($sformatf("%s: STATUS shows the data link active while tl_link_up is low", what));
+    note($sformatf("%s: the held TLP's credits go back, tl_link_up %b", what, tl_link_up));
+    rx_free_hold = 1'b0;
+  endtask
+
+  // Everything the advertised credits allow, with tl_rx stalled and then with nothing freed: posted
+  // (24 headers, 319 data), non-posted (16 headers) and the completion reserve, which together fill the
+  // receive buffer exactly. Four posted writes and two reads beyond the credits must wait.
+  task automatic flood_advertised(input string what);
+    int sent_before;
+    int delivered_before;
+    logic [31:0] dropped;
+    longint start;
+
+    drain({what, ": idle"});
+    settle();
+    rx_ready_hold = 1'b1;
+    rx_free_hold = 1'b1;
+    sent_before = u_partner.tlps_sent;
+    delivered_before = rx_delivered;
+    for (int i = 0; i < 19; i++)
+      partner_send(build_tlp(TLP_MWR, 64, 1'b0, 1'b1, ++rx_tag));
+    for (int i = 0; i < 5; i++)
+      partner_send(build_tlp(TLP_MWR, 12, 1'b0, 1'b0, ++rx_tag));
+    for (int i = 0; i < 16; i++)
+      partner_send(build_tlp(TLP_MRD, 16, 1'b0, i % 2, ++rx_tag));
+    for (int i = 0; i < 24; i++)
+      partner_send(build_tlp(TLP_CPLD, 13, 1'b0, 1'b0, ++rx_tag));
+    for (int i = 0; i < 4; i++)
+      partner_send(build_tlp(TLP_MWR, 16, 1'b0, 1'b0, ++rx_tag));
+    for (int i = 0; i < 2; i++)
+      partner_send(build_tlp(TLP_MRD, 1, 1'b0, 1'b0, ++rx_tag));
+    wait_partner_quiet();
+    if (u_partner.tlps_sent - sent_before != 64)
+      scoreboard_error($sformatf("%s: the partner sent %0d TLPs with tl_rx stalled, the credits and the completion reserve allow 64",
+                                 what, u_partner.tlps_sent - sent_before));
+    read_register(REG_DROPPED, dropped);
+    if (dropped[15:0] != 0)
+      scoreboard_error($sformatf("%s: %0d TLPs dropped with tl_rx stalled (DROPPED)", what, dropped[15:0]));
+
+    // tl_rx runs, nothing is freed
+    rx_ready_hold = 1'b0;
+    start = core_cycle;
+    while (rx_delivered - delivered_before < 64 && core_cycle - start < 20000)
+      @(posedge clk_core);
+    core_cycles(2000);
+    if (rx_delivered - delivered_before != 64)
+      scoreboard_error($sformatf("%s: %0d TLPs delivered on tl_rx with nothing freed, expected 64", what,
+                                 rx_delivered - delivered_before));
+    if (queue_held[0] != queue_capacity[0] || queue_held[2] != queue_capacity[2])
+      fail($sformatf("%s: the queue holds %0d posted and %0d non-posted headers, expected %0d and %0d", what,
+                     queue_held[0], queue_held[2], queue_capacity[0], queue_capacity[2]));
+
+    rx_free_hold = 1'b0;
+    drain(what);
+    read_register(REG_DROPPED, dropped);
+    if (dropped[15:0] != 0)
+      scoreboard_error($sformatf("%s: %0d TLPs dropped (DROPPED)", what, dropped[15:0]));
+    if (rx_expected.size() != 0)
+      scoreboard_error($sformatf("%s: %0d partner TLPs never delivered on tl_rx", what, rx_expected.size()));
+  endtask
+
+  // One way down and up again, with a TLP held across it
+  task automatic credits_across(input string way, input bit non_posted, input int behind);
+    string what;
+    int rate;
+    int falls;
+    longint start;
+
+    what = $sformatf("credits_link_down, %s", way);
+    rate = link_rate_now;
+    clear_counters();
+    hold_rx_tlp(non_posted, behind, what);
+    falls = link_up_falls;
+
+    case (way)
+      "disable", "cfg_reset": begin
+        write_register(REG_CONTROL, control_word(rate, 1'b0, 1'b0, 1'b0, 1'b0));
+      end
+      "partner": begin
+        excuse_violations(1'b1);
+        partner_rst_n = 1'b0;
+      end
+      "pclk_reset": begin
+        excuse_violations(1'b1);
+        @(posedge pclk);
+        rst_pclk_n <= 1'b0;
+      end
+      default: fail($sformatf("%s: unknown way down", what));
+    endcase
+
+    start = core_cycle;
+    while (link_up_falls == falls && core_cycle - start < 200000)
+      @(posedge clk_core);
+    if (link_up_falls == falls)
+      fail($sformatf("%s: tl_link_up did not fall", what));
+    take_held_tlp(what);
+
+    case (way)
+      "disable": begin
+        core_cycles(12000);
+        write_register(REG_CONTROL, control_word(rate));
+      end
+      "cfg_reset": begin
+        core_cycles(12000);
+        @(posedge clk_cfg);
+        rst_cfg_n <= 1'b0;
+        repeat (8) @(posedge clk_cfg);
+        rst_cfg_n <= 1'b1;
+        set_fast_tick();
+        if (rate != 4)
+          write_register(REG_CONTROL, control_word(rate));
+      end
+      "partner": begin
+        wait (pipe_tx_elec_idle === 4'b1111);
+        core_cycles(300);
+        partner_rst_n = 1'b1;
+      end
+      "pclk_reset": begin
+        core_cycles(300);
+        @(posedge pclk);
+        rst_pclk_n <= 1'b1;
+      end
+    endcase
+
+    free_held_tlp(what);
+    wait_link(rate, what);
+    if (way == "partner" || way == "pclk_reset") begin
+      core_cycles(3000);
+      excuse_violations(1'b0);
+    end
+    flood_advertised(what);
+  endtask
+
+  // Required UpdateFC after the partner has used up a type
+  function automatic int updatefcs_seen(input int kind);
+    int count;
+    count = 0;
+    foreach (u_partner.fc_updates[i])
+      if (u_partner.fc_updates[i].kind == kind)
+        count++;
+    return count;
+  endfunction
+
+  function automatic int partner_credits_left(input int index);
+    int bits;
+    bits = index % 2 == 0 ? 8 : 12;
+    return (u_partner.dut_credit_limit[index] - u_partner.dut_credit_consumed[index]) & ((1 << bits) - 1);
+  endfunction
+
+  // Waits for an UpdateFC of the type, and returns the cycles it took or -1
+  task automatic wait_updatefc(input int kind, input int count, input int limit, output int cycles);
+    longint start;
+    start = core_cycle;
+    cycles = -1;
+    while (core_cycle - start < limit) begin
+      @(posedge clk_core);
+      if (updatefcs_seen(kind) > count) begin
+        cycles = int'(core_cycle - start);
+        break;
+      end
+    end
+  endtask
+
+  // The partner uses up the posted data credits exactly, with headers to spare, and the transaction
+  // layer frees one TLP's worth, below both thresholds: the UpdateFC is required, so it goes ahead of
+  // our own TLPs on a saturated tl_tx. Freeing one non-posted read, with the type not used up, is
+  // routine and waits behind them. The update timer is slowed so that it cannot stand in for either.
+  // The required one may wait for a TLP of up to 64 DW under way and the TX FIFO's beats ahead of it,
+  // then takes the credit round trip.
+  localparam int UPDATEFC_ROUTINE_WINDOW = 2000;
+
+  task automatic required_updatefc_check(input string what);
+    int headers;
+    int data;
+    int count;
+    int cycles;
+    int sent;
+    int delivered;
+    int bound;
+    int depth;
+    bit data_only;
+    int min_dw;
+    int max_dw;
+    longint start;
+
+    drain({what, ": idle"});
+    settle();
+    write_register(REG_TICK_DIVISOR, 64);
+    u_partner.us_ps = longint'(64 * 941.176);
+    write_register(REG_FC_UPDATE_INTERVAL, 255);
+    wait_updatefc(pcie_ref_pkg::FC_P, updatefcs_seen(pcie_ref_pkg::FC_P), 20000, cycles);
+    if (cycles < 0)
+      fail($sformatf("%s: no UpdateFC from the update timer", what));
+
+    // posted data used up exactly
+    rx_free_hold = 1'b1;
+    headers = partner_credits_left(0);
+    data = partner_credits_left(1);
+    if ((data + 15) / 16 >= headers)
+      fail($sformatf("%s: %0d posted headers left for %0d data credits", what, headers, data));
+    sent = u_partner.tlps_sent;
+    delivered = rx_delivered;
+    count = 0;
+    while (data > 0) begin
+      partner_send(build_tlp(TLP_MWR, 4 * (data < 16 ? data : 16), 1'b0, 1'b1, ++rx_tag));
+      data -= data < 16 ? data : 16;
+      count++;
+    end
+    start = core_cycle;
+    while (rx_delivered - delivered < count && core_cycle - start < 10000)
+      @(posedge clk_core);
+    core_cycles(100);
+    if (rx_delivered - delivered != count || u_partner.tlps_sent - sent != count)
+      fail($sformatf("%s: %0d of %0d posted writes sent and %0d delivered", what, u_partner.tlps_sent - sent, count,
+                     rx_delivered - delivered));
+    if (partner_credits_left(1) != 0)
+      fail($sformatf("%s: the partner has %0d posted data credits left, expected none", what, partner_credits_left(1)));
+
+    // tl_tx saturated
+    depth = traffic_rx_depth;
+    data_only = traffic_data_only;
+    min_dw = traffic_min_dw;
+    max_dw = traffic_max_dw;
+    traffic_rx_depth = 0;
+    traffic_data_only = 1'b1;
+    traffic_min_dw = 32;
+    traffic_max_dw = 64;
+    traffic_run = 1'b1;
+    core_cycles(300);
+    bound = 64 + int'((LONGEST_TLP_BEATS + TX_FIFO_PACKET_ENTRIES) * beat_cycles());
+
+    // one posted TLP freed
+    count = updatefcs_seen(pcie_ref_pkg::FC_P);
+    rx_free_allowed[FC_POSTED] = 1;
+    wait_updatefc(pcie_ref_pkg::FC_P, count, UPDATEFC_ROUTINE_WINDOW, cycles);
+    if (cycles < 0) begin
+      scoreboard_error($sformatf("%s: no posted UpdateFC in %0d core cycles after the return, although the partner had used up posted data",
+                                 what, UPDATEFC_ROUTINE_WINDOW));
+    end
+    else begin
+      note($sformatf("%s: posted UpdateFC %0d core cycles after one TLP freed with posted data used up, bound %0d",
+                     what, cycles, bound));
+      if (cycles > bound)
+        scoreboard_error($sformatf("%s: the required posted UpdateFC came %0d core cycles after the return, bound %0d",
+                                   what, cycles, bound));
+      else if (partner_credits_left(1) == 0)
+        scoreboard_error($sformatf("%s: the posted UpdateFC gave no data credits back", what));
+    end
+
+    // one non-posted read freed, the type not used up
+    delivered = rx_delivered;
+    partner_send(build_tlp(TLP_MRD, 16, 1'b0, 1'b1, ++rx_tag));
+    start = core_cycle;
+    while (rx_delivered == delivered && core_cycle - start < 5000)
+      @(posedge clk_core);
+    core_cycles(50);
+    count = updatefcs_seen(pcie_ref_pkg::FC_NP);
+    rx_free_allowed[FC_NONPOSTED] = 1;
+    wait_updatefc(pcie_ref_pkg::FC_NP, count, UPDATEFC_ROUTINE_WINDOW, cycles);
+    if (cycles < 0)
+      note($sformatf("%s: no non-posted UpdateFC in %0d core cycles after one read freed", what, UPDATEFC_ROUTINE_WINDOW));
+    else
+      scoreboard_error($sformatf("%s: a non-posted UpdateFC went ahead of our TLPs %0d cycles after one read was freed, with the type not used up",
+                                 what, cycles));
+
+    traffic_run = 1'b0;
+    traffic_rx_depth = depth;
+    traffic_data_only = data_only;
+    traffic_min_dw = min_dw;
+    traffic_max_dw = max_dw;
+    rx_free_hold = 1'b0;
+    rx_free_allowed = '{default: 0};
+    drain(what);
+    set_fast_tick();
+    write_register(REG_FC_UPDATE_INTERVAL, 30);
+  endtask
+
+  task automatic test_credits_link_down();
+    string way;
+    int behind;
+
+    watchdog_cycles = 2000000;
+    way = "all";
+    behind = 0;
+    if ($value$plusargs("link_down=%s", way))
+      ;
+    if ($value$plusargs("rx_behind=%d", behind))
+      ;
+    bring_up(2);
+    credit_check_on = 1'b1;
+    if (way == "all") begin
+      credits_across("disable", 1'b0, behind);
+      credits_across("partner", 1'b1, behind);
+      credits_across("pclk_reset", 1'b0, behind);
+      credits_across("cfg_reset", 1'b1, behind);
+    end
+    else begin
+      credits_across(way, way == "partner" || way == "cfg_reset", behind);
+    end
+    required_updatefc_check("credits_link_down, UpdateFC");
+    check_state_l0("credits_link_down end");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // nak_points: the NAK loop at the lane FIFO boundaries, at every rate
+
+  int  point_figures[$];
+  int  point_waits[$];
+  bit  point_behind_skp[$];
+  bit  point_reserve[$];
+  int  point_fill[$];
+
+`ifdef PCIE_DLL_TB_PROBES
+  // Probes inside the block, so this run needs the RTL: a netlist keeps neither these names nor the
+  // hierarchy. Cycle 0 is the deskew read of the beat that holds the NAK's last DW, and the figure is
+  // the cycle whose end writes the replayed STP into the TX FIFO. The wait is the run of cycles, from
+  // the one in which the replay's first TLP is offered to the arbiter, spent on a TLP or our own SKP
+  // that was already under way then; it is reported apart and taken off the figure.
+  localparam bit PROBES_COMPILED = 1'b1;
+
+  longint probe_cycle = 0;
+  bit     probe_read_previous = 1'b0;
+  logic [127:0] probe_beat_previous = '0;
+  bit     probe_armed = 1'b0;
+  longint probe_nak_cycle = 0;
+  int     probe_replay_seq = 0;
+  bit     probe_reserve_seen = 1'b0;
+  bit     probe_offered = 1'b0;
+  bit     probe_waiting = 1'b0;
+  int     probe_wait = 0;
+  bit     probe_behind_skp = 1'b0;
+
+  function automatic bit beat_ends_nak(logic [127:0] previous, logic [127:0] current, output int seq);
+    logic [255:0] window;
+    logic [7:0] b[6];
+    logic [31:0] dllp;
+    window = {current, previous};
+    seq = 0;
+    for (int p = 11; p <= 26; p++) begin
+      for (int k = 0; k < 6; k++)
+        b[k] = window[8 * (p + k) +: 8];
+      if (b[0] == pcie_ref_pkg::DLLP_NAK && b[1] == 8'h00 && b[2][7:4] == 4'h0) begin
+        dllp = {b[3], b[2], b[1], b[0]};
+        if (pcie_ref_pkg::dllp_crc(dllp) == {b[5], b[4]}) begin
+          seq = int'({b[2][3:0], b[3]});
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit beat_has_stp(logic [127:0] data, logic [15:0] k, int seq);
+    logic [31:0] token;
+    for (int j = 0; j < 4; j++) begin
+      token = data[32 * j +: 32];
+      if (pipe_rate >= 3'd2) begin
+        if (pcie_ref_pkg::stp_token_ok(token) && pcie_ref_pkg::stp_seq(token) == seq)
+          return 1'b1;
+      end
+      else if (k[4 * j] && token[7:0] == pcie_pkg::K_STP && int'({token[11:8], token[23:16]}) == seq) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  always @(posedge clk_core) begin : nak_point_probe
+    int seq;
+    probe_cycle++;
+    if (rst_core_n && dut.lanes.rx_beat_valid === 1'b1
+        && beat_ends_nak(probe_beat_previous, dut.lanes.rx_beat_data, seq)) begin
+      if (!probe_read_previous)
+        fail("nak_points: the NAK beat reached the beat register without a deskew read");
+      probe_armed = 1'b1;
+      probe_nak_cycle = probe_cycle - 1;
+      probe_replay_seq = (seq + 1) % 4096;
+      probe_reserve_seen = 1'b0;
+      probe_offered = 1'b0;
+      probe_waiting = 1'b0;
+      probe_wait = 0;
+      probe_behind_skp = 1'b0;
+    end
+    if (dut.lanes.rx_beat_valid === 1'b1)
+      probe_beat_previous = dut.lanes.rx_beat_data;
+    if (probe_armed) begin
+      if (dut.transmit.arbiter.reserve_ok === 1'b1)
+        probe_reserve_seen = 1'b1;
+
+      // wait behind what was under way at the offer
+      if (!probe_offered && dut.transmit.arbiter.rp_first_valid === 1'b1) begin
+        probe_offered = 1'b1;
+        probe_waiting = 1'b1;
+      end
+      if (probe_waiting) begin
+        if (dut.transmit.arbiter.own_os_active === 1'b1)
+          probe_behind_skp = 1'b1;
+        if (dut.transmit.arbiter.in_packet === 1'b1 || dut.transmit.arbiter.own_os_active === 1'b1)
+          probe_wait++;
+        else
+          probe_waiting = 1'b0;
+      end
+
+      if (dut.lanes.tx_write === 1'b1 && beat_has_stp(dut.lanes.tx_beat_data, dut.lanes.tx_beat_k, probe_replay_seq)) begin
+        point_figures.push_back(int'(probe_cycle - probe_nak_cycle));
+        point_waits.push_back(probe_wait);
+        point_behind_skp.push_back(probe_behind_skp);
+        point_reserve.push_back(probe_reserve_seen);
+        point_fill.push_back(16 - int'(dut.lanes.tx_fifo_free));
+        probe_armed = 1'b0;
+      end
+      else if (probe_cycle - probe_nak_cycle > 2000) begin
+        probe_armed = 1'b0;
+      end
+    end
+    probe_read_previous = dut.lanes.deskew.read === 1'b1;
+  end
+`else
+  localparam bit PROBES_COMPILED = 1'b0;
+`endif
+
+  // The NAKs of nak_idle_once, with the TX FIFO at its limit behind a due ACK
+  task automatic nak_points_at(input int rate, input int iterations);
+    int cycles;
+    int cycles_high;
+    int loop;
+    int worst;
+    int worst_wait;
+    int wait_at_worst;
+    int raw_worst;
+    int first;
+    bit reserve;
+    int fill;
+    string behind;
+
+    if (rate > 0) begin
+      drain($sformatf("nak_points before rate %0d", rate));
+      settle();
+    end
+    reset_all(rate);
+    wait_link(rate, $sformatf("nak_points at rate %0d", rate));
+    write_register(REG_ACK_LATENCY, 2);
+    write_register(REG_REPLAY_TIMEOUT, 30000);
+    first = point_figures.size();
+    for (int i = 0; i < iterations; i++)
+      nak_idle_once(rate, i - iterations / 2, cycles, cycles_high);
+    write_register(REG_REPLAY_TIMEOUT, 1500);
+    write_register(REG_ACK_LATENCY, 300);
+
+    if (point_figures.size() - first != iterations) begin
+      fail($sformatf("nak_points at rate %0d: %0d of %0d NAKs measured at the FIFO boundaries", rate,
+                     point_figures.size() - first, iterations));
+      return;
+    end
+
+    // worst loop without the wait, and the worst wait
+    worst = 0;
+    wait_at_worst = 0;
+    worst_wait = 0;
+    raw_worst = 0;
+    reserve = 1'b0;
+    fill = 0;
+    for (int i = first; i < point_figures.size(); i++) begin
+      loop = point_figures[i] - point_waits[i];
+      behind = point_waits[i] == 0 ? "no wait"
+               : $sformatf("%0d behind %s under way", point_waits[i], point_behind_skp[i] ? "our SKP" : "a TLP");
+      note($sformatf("nak_points at rate %0d: NAK %0d, %0d core cycles, %s, reserve_ok %0d, %0d TX FIFO entries in use at the write",
+                     rate, i - first, point_figures[i], behind, point_reserve[i], point_fill[i]));
+      if (loop >= worst) begin
+        worst = loop;
+        wait_at_worst = point_waits[i];
+        fill = point_fill[i];
+      end
+      if (point_waits[i] > worst_wait)
+        worst_wait = point_waits[i];
+      if (point_figures[i] > raw_worst)
+        raw_worst = point_figures[i];
+      if (point_reserve[i])
+        reserve = 1'b1;
+    end
+    $display("FIGURE nak_replay_points_rate%0d %0d", rate, worst);
+    $display("FIGURE nak_replay_wait_rate%0d %0d", rate, worst_wait);
+    note($sformatf("nak_points at rate %0d: worst loop %0d core cycles from RX FIFO read to TX FIFO write (RTL probes) with %0d of wait taken off, worst wait %0d, worst with the wait %0d, reserve_ok %s, %0d entries in use",
+                   rate, worst, wait_at_worst, worst_wait, raw_worst, reserve ? "reached" : "not reached", fill));
+    if (worst > NAK_REPLAY_LIMIT)
+      scoreboard_error($sformatf("nak_points: NAK to replay takes %0d core cycles between packets at rate %0d, limit %0d",
+                                 worst, rate, NAK_REPLAY_LIMIT));
+  endtask
+
+  task automatic test_nak_points();
+    watchdog_cycles = 2000000;
+    if (!PROBES_COMPILED) begin
+      scoreboard_error("nak_points: the FIFO-boundary probes are compiled only for RTL runs with PCIE_DLL_TB_PROBES defined; nothing measured");
+      return;
+    end
+    for (int rate = 0; rate <= 4; rate++)
+      nak_points_at(rate, 8);
+    check_counter(REG_DROPPED, 0, "nak_points");
+  endtask
