Testbench of the final revision (ITP regeneration), for patch -p1 from the repository root.
Generated from the revision's sources with: git diff BASE FINAL -- tb

diff --git a/tb/far_unit.sv b/tb/far_unit.sv
index 3bbe603..6437182 100644
--- a/tb/far_unit.sv
+++ b/tb/far_unit.sv
@@ -81,6 +81,20 @@ module far_unit
   int last_free_slots = -1;
   int last_free_headers = -1;
 
+  // The host's ITPs, as a host-side unit forwards them: one every host_itp_period cycles once
+  // host_itp_next is reached, numbered from host_itp_index. The bench moves the index to make it
+  // jump and changes the period to make it slip. The end word of each ITP frame is logged with
+  // the time of the clock edge that drives it.
+  int          host_itp_period = 0;
+  longint unsigned host_itp_next = 0;
+  logic [13:0] host_itp_index = 14'd0;
+  int          host_itps_sent = 0;
+  realtime     itp_end_time_q[$];
+  logic [13:0] itp_end_index_q[$];
+  longint unsigned itp_end_mark[$];
+  logic [13:0] itp_end_mark_index[$];
+  longint unsigned wq_popped = 0;
+
   function automatic void fail(string text);
     errors++;
     $display("BENCH FAIL fiber %0t ns cycle %0d: %s", $realtime, cycle, text);
@@ -639,6 +653,18 @@ module far_unit
     if (debug)
       $display("%0t far tx frame seq %0d carries %s", $realtime, seq, hdr_text(p.hdr));
     push_frame(p.has_data ? FR_DATA : FR_HDR, seq, {4'h0, tx_epoch}, body, corrupt, 1);
+    // only a frame that the proxy's receiver takes counts
+    if (p.hdr[4:0] == TYPE_ITP && !corrupt && (!mirror_valid || (mirror_open && seq == 8'(mirror_expected)))) begin
+      itp_end_mark.push_back(wq_popped + wq.size());
+      itp_end_mark_index.push_back(p.hdr[18:5]);
+    end
+  endfunction
+
+  function automatic void wq_flush();
+    wq_popped += wq.size();
+    wq.delete();
+    itp_end_mark.delete();
+    itp_end_mark_index.delete();
   endfunction
 
   function automatic void push_ack(bit nak, bit start_ack, logic [3:0] epoch, logic [7:0] ack_seq);
@@ -812,7 +838,7 @@ module far_unit
 
   function automatic void drop_link(int cycles);
     link_down_cycles = cycles;
-    wq.delete();
+    wq_flush();
     if (in_frame && fstart[15:8] inside {FR_HDR, FR_DATA})
       frames_cut_by_drop++;
     in_frame = 0;
@@ -839,7 +865,7 @@ module far_unit
     context_keys.delete();
     stream_halted.delete();
     restarted.delete();
-    wq.delete();
+    wq_flush();
     win.delete();
     win_seq.delete();
     replay_pos = -1;
@@ -889,7 +915,7 @@ module far_unit
     link_start_gap_min = 1000000;
     link_start_gap_max = 0;
     tx_state = TX_DOWN;
-    wq.delete();
+    wq_flush();
     win.delete();
     win_seq.delete();
     replay_pos = -1;
@@ -972,6 +998,10 @@ module far_unit
     frames_discarded_by_dut = 0;
     replay_rounds = 0;
     max_held_slots = 0;
+    host_itp_period = 0;
+    host_itps_sent = 0;
+    itp_end_time_q.delete();
+    itp_end_index_q.delete();
   endfunction
 
   function automatic void far_reset();
@@ -1624,6 +1654,14 @@ module far_unit
         src_next[i]++;
       end
 
+    // the host's ITPs
+    if (host_itp_period > 0 && cycle >= host_itp_next) begin
+      send_header(make_itp(host_itp_index, 13'(host_itps_sent * 977)));
+      host_itp_index++;
+      host_itps_sent++;
+      host_itp_next += longint'(host_itp_period);
+    end
+
     // transmit
     if (wq.size() == 0 && link_up && link_down_cycles == 0)
       schedule_frame();
@@ -1632,6 +1670,13 @@ module far_unit
     end
     else if (wq.size() > 0) begin
       word = wq.pop_front();
+      wq_popped++;
+      if (itp_end_mark.size() > 0 && itp_end_mark[0] == wq_popped) begin
+        itp_end_time_q.push_back($realtime);
+        itp_end_index_q.push_back(itp_end_mark_index[0]);
+        void'(itp_end_mark.pop_front());
+        void'(itp_end_mark_index.pop_front());
+      end
       if (drop_tx_countdown > 0) begin
         drop_tx_countdown--;
         if (drop_tx_countdown == 0)
diff --git a/tb/prx_tb.sv b/tb/prx_tb.sv
index 3ec562c..83effbd 100644
--- a/tb/prx_tb.sv
+++ b/tb/prx_tb.sv
@@ -294,6 +294,329 @@ module prx_tb;
                u_far.src_dir[i], u_far.src_next[i], u_far.src_total[i]);
   endtask
 
+  // ITP regeneration at the device side. The boundaries, the index and the stamp are modelled
+  // here from the interface document, and every ITP that reaches the USB partner is checked.
+  localparam int ITP_INTERVAL = 15625;     // pcs cycles per bus interval
+  localparam int ITP_TAKE_LIMIT = 256;     // host ITP end word to its index in use, at most
+  localparam int ITP_EARLY = 100;          // an ITP this early may have been taken before its boundary
+  localparam int ITP_HOST_PHASE = 5000;    // host ITP end words this far into the device side's intervals
+  localparam int ITP_RELEASE_TRIES = 10;
+
+  typedef struct packed {
+    logic        held;
+    logic [13:0] index;
+    logic        taken;
+    logic [13:0] taken_index;
+  } itp_state_t;
+
+  int          itp_role = 0;
+  int          itp_high_edges = 0;
+  int          itp_phase = 0;
+  longint      itp_now = 0;
+  itp_state_t  itp_st = '0;
+  itp_state_t  itp_alt = '0;
+  bit          itp_alt_valid = 1'b0;
+
+  // boundaries as pin cycles, each with the index of its interval
+  longint      itp_bnd_cycle[$];
+  bit          itp_bnd_held[$];
+  logic [13:0] itp_bnd_index[$];
+  bit          itp_bnd_alt[$];
+  logic [13:0] itp_bnd_alt_index[$];
+  int          itp_bnd_late[$];
+
+  // host ITPs: pin cycle of the frame's end word, index, whether the other outcome took it
+  longint      itp_event_cycle[$];
+  logic [13:0] itp_event_index[$];
+  bit          itp_event_alt[$];
+
+  // checked ITPs
+  int          itp_checked = 0;
+  int          itp_new_seen = 0;
+  real         itp_error_max = 0.0;
+  longint      itp_last_start = 0;
+  longint      itp_last_k = 0;
+  int          itp_last_bnd = -1;
+
+  function automatic longint pin_cycle_at(realtime t);
+    return longint'($floor((t - PCS_OFFSET - PCS_PERIOD / 2.0) / PCS_PERIOD + 0.5));
+  endfunction
+
+  function automatic itp_state_t itp_advance(itp_state_t s);
+    itp_state_t n;
+    n = s;
+    if (s.taken) begin
+      n.held = 1;
+      n.index = s.taken_index + 14'd1;
+    end
+    else if (s.held)
+      n.index = s.index + 14'd1;
+    n.taken = 0;
+    return n;
+  endfunction
+
+  function automatic void itp_set_role(int r);
+    itp_role = r;
+    if (r == 0) begin
+      itp_st = '0;
+      itp_alt = '0;
+      itp_alt_valid = 0;
+    end
+  endfunction
+
+  function automatic void itp_boundary(longint p);
+    bit near;
+    near = 0;
+    foreach (itp_event_cycle[i])
+      if (itp_event_cycle[i] < p && !itp_event_alt[i])
+        near = 1;
+    if (near && itp_alt_valid)
+      fail("bench: a host ITP near a boundary before the one near the boundary before was resolved");
+    else if (near) begin
+      itp_alt = itp_st;
+      foreach (itp_event_cycle[i])
+        if (itp_event_cycle[i] < p) begin
+          itp_alt.taken = 1;
+          itp_alt.taken_index = itp_event_index[i];
+          itp_event_alt[i] = 1;
+        end
+      itp_alt_valid = 1;
+    end
+    itp_st = itp_advance(itp_st);
+    if (itp_alt_valid)
+      itp_alt = itp_advance(itp_alt);
+    itp_bnd_cycle.push_back(p);
+    itp_bnd_held.push_back(itp_st.held);
+    itp_bnd_index.push_back(itp_st.index);
+    itp_bnd_alt.push_back(itp_alt_valid && itp_alt.held);
+    itp_bnd_alt_index.push_back(itp_alt.index);
+    itp_bnd_late.push_back(0);
+    if (u_usb.debug)
+      $display("%0t itp boundary at pin cycle %0d: held %0d index %0d%s", $realtime, p, itp_st.held, itp_st.index,
+               itp_alt_valid ? $sformatf(" or %0d", itp_alt.index) : "");
+  endfunction
+
+  // the other outcome of a host ITP that ended just before a boundary is settled by the first ITP
+  function automatic void itp_resolve(bit alt_taken);
+    if (alt_taken) begin
+      itp_st = itp_alt;
+      for (int i = itp_event_cycle.size() - 1; i >= 0; i--)
+        if (itp_event_alt[i]) begin
+          itp_event_cycle.delete(i);
+          itp_event_index.delete(i);
+          itp_event_alt.delete(i);
+        end
+    end
+    else
+      foreach (itp_event_alt[i])
+        itp_event_alt[i] = 0;
+    itp_alt_valid = 0;
+  endfunction
+
+  always @(posedge pcs_clk) begin
+    longint p;
+    bit boundary;
+    p = pin_cycle_at($realtime);
+    itp_now = p;
+    while (u_far.itp_end_time_q.size() > 0) begin
+      logic [13:0] index;
+      realtime t;
+      t = u_far.itp_end_time_q.pop_front();
+      index = u_far.itp_end_index_q.pop_front();
+      if (itp_role == 1) begin
+        itp_event_cycle.push_back(pin_cycle_at(t));
+        itp_event_index.push_back(index);
+        itp_event_alt.push_back(0);
+      end
+    end
+    if (pcs_rst_n !== 1'b1)
+      itp_high_edges = 0;
+    else begin
+      itp_high_edges++;
+      boundary = 0;
+      if (itp_high_edges == 2) begin
+        itp_phase = 0;
+        boundary = 1;
+      end
+      else if (itp_high_edges > 2) begin
+        itp_phase = (itp_phase + 1) % ITP_INTERVAL;
+        boundary = itp_phase == 0;
+      end
+      while (itp_event_cycle.size() > 0 && itp_event_cycle[0] + ITP_TAKE_LIMIT <= p) begin
+        if (itp_role == 1 && !itp_event_alt[0]) begin
+          itp_st.taken = 1;
+          itp_st.taken_index = itp_event_index[0];
+        end
+        void'(itp_event_cycle.pop_front());
+        void'(itp_event_index.pop_front());
+        void'(itp_event_alt.pop_front());
+      end
+      if (boundary && itp_high_edges >= 2)
+        itp_boundary(p);
+    end
+  end
+
+  // every ITP at the USB partner, against the interval in which its start word was at the pin
+  function automatic void itp_check(logic [95:0] h, realtime sample_time, bit is_new);
+    longint s;
+    longint k;
+    int b;
+    int delta;
+    real exact;
+    real error;
+    bit match;
+    bit match_alt;
+    s = pin_cycle_at(sample_time - PCS_PERIOD / 2.0);
+    b = -1;
+    for (int i = itp_bnd_cycle.size() - 1; i >= 0; i--)
+      if (itp_bnd_cycle[i] <= s) begin
+        b = i;
+        break;
+      end
+    if (b < 0) begin
+      fail($sformatf("ITP at pin cycle %0d before any bus interval boundary: %s", s, hdr_text(h)));
+      return;
+    end
+    k = s - itp_bnd_cycle[b];
+    if (k >= ITP_INTERVAL) begin
+      fail($sformatf("ITP at pin cycle %0d, %0d cycles after the last boundary the bench knows", s, k));
+      return;
+    end
+    delta = int'(h[31:19]);
+    exact = 12.0 * real'(k) / 25.0;
+    error = real'(delta) - exact;
+    if (error < 0.0)
+      error = -error;
+    if (error > itp_error_max)
+      itp_error_max = error;
+    itp_checked++;
+    if (u_usb.debug)
+      $display("%0t itp at pin cycle %0d, %0d cycles into interval %0d: index %0d delta %0d%s", $realtime, s, k,
+               itp_bnd_index[b], h[18:5], delta, is_new ? "" : " (not taken by the link)");
+    if (h[4:0] != TYPE_ITP || h[95:32] != 64'd0)
+      fail($sformatf("regenerated ITP with other fields than index and delta: %s", hdr_text(h)));
+    if (delta != (12 * int'(k)) / 25)
+      fail($sformatf("ITP starting %0d cycles after its boundary has delta %0d, expected %0d (%0.2f units off)",
+                     k, delta, (12 * int'(k)) / 25, error));
+    match = itp_bnd_held[b] && h[18:5] == itp_bnd_index[b];
+    match_alt = itp_bnd_alt[b] && h[18:5] == itp_bnd_alt_index[b];
+    if (!itp_bnd_held[b] && !itp_bnd_alt[b])
+      fail($sformatf("ITP with index %0d in an interval in which the device side holds no index", h[18:5]));
+    else if (!match && !match_alt)
+      fail($sformatf("ITP %0d cycles into its interval has index %0d, expected %0d%s", k, h[18:5], itp_bnd_index[b],
+                     itp_bnd_alt[b] ? $sformatf(" or %0d", itp_bnd_alt_index[b]) : ""));
+    else if (itp_alt_valid && itp_bnd_alt[b] && match != match_alt)
+      itp_resolve(match_alt);
+    if (is_new) begin
+      itp_new_seen++;
+      itp_last_start = s;
+      itp_last_k = k;
+      itp_last_bnd = b;
+      if (k >= ITP_EARLY) begin
+        itp_bnd_late[b]++;
+        if (itp_bnd_late[b] > 1)
+          fail($sformatf("a second ITP in one interval, %0d cycles after its boundary", k));
+      end
+    end
+  endfunction
+
+  always @(posedge pcs_clk)
+    while (u_usb.itp_hdr_q.size() > 0)
+      itp_check(u_usb.itp_hdr_q.pop_front(), u_usb.itp_time_q.pop_front(), u_usb.itp_new_q.pop_front());
+
+  // helpers of the ITP parts
+  function automatic longint itp_last_boundary();
+    return itp_bnd_cycle.size() > 0 ? itp_bnd_cycle[itp_bnd_cycle.size()-1] : 0;
+  endfunction
+
+  // the host's ITPs from the far unit, ending about phase cycles into the device side's intervals
+  task automatic itp_host_at(int phase, logic [13:0] index);
+    longint target;
+    @(negedge pcs_clk);
+    target = itp_last_boundary() + phase;
+    while (target < itp_now + 200)
+      target += ITP_INTERVAL;
+    u_far.host_itp_index = index;
+    u_far.host_itp_next = u_far.cycle + longint'(target - itp_now) - 12;
+    u_far.host_itp_period = ITP_INTERVAL;
+  endtask
+
+  task automatic itp_wait_boundary(string what);
+    int n;
+    n = itp_bnd_cycle.size();
+    while (itp_bnd_cycle.size() == n && !finished) begin
+      if (itp_now > itp_last_boundary() + 2 * ITP_INTERVAL) begin
+        fail($sformatf("%s: no bus interval boundary", what));
+        return;
+      end
+      @(negedge pcs_clk);
+    end
+  endtask
+
+  task automatic itp_wait_new(int limit, string what);
+    int n;
+    int seen;
+    seen = itp_new_seen;
+    n = 0;
+    while (itp_new_seen == seen && n < limit) begin
+      @(negedge pcs_clk);
+      n++;
+    end
+    if (itp_new_seen == seen)
+      fail($sformatf("%s: no ITP within %0d cycles", what, limit));
+  endtask
+
+  // the ITP of the next boundary, which must start in that interval
+  task automatic itp_expect_next(string what);
+    int b;
+    itp_wait_boundary(what);
+    b = itp_bnd_cycle.size() - 1;
+    while (itp_last_bnd < b && itp_now < itp_bnd_cycle[b] + 3000)
+      @(negedge pcs_clk);
+    if (itp_last_bnd != b)
+      fail($sformatf("%s: no ITP in the interval that starts at pin cycle %0d", what, itp_bnd_cycle[b]));
+  endtask
+
+  // device side with the host's ITPs coming in, up to the first regenerated ITP
+  task automatic itp_bring_up(logic [13:0] host_index);
+    bring_up(1);
+    u_usb.random_lanes = 0;
+    itp_host_at(ITP_HOST_PHASE, host_index);
+    while (!itp_st.taken && !finished) begin
+      if (itp_now > itp_last_boundary() + 2 * ITP_INTERVAL) begin
+        fail("no host ITP taken two intervals after the far unit started them");
+        return;
+      end
+      @(negedge pcs_clk);
+    end
+    itp_expect_next("first ITP");
+  endtask
+
+  // the proxy's header credits used up, so that its next ITP waits for an LCRD
+  task automatic itp_hold_credits();
+    int n;
+    u_usb.withhold_lcrd = 1;
+    n = u_usb.lcrd_granted - u_usb.headers_accepted_since_u0;
+    for (int i = 0; i < n; i++)
+      far_send_delivered(make_tp(7'd21, 4'd0, 1'b0, SUB_PING, 5'(i), 5'd0, 1'b0));
+    n = 0;
+    while (u_usb.headers_accepted_since_u0 < u_usb.lcrd_granted && n < 4000) begin
+      @(negedge pcs_clk);
+      n++;
+    end
+    if (n >= 4000)
+      fail("the proxy's header credits were not used up");
+  endtask
+
+  // releases one LCRD in pin cycle at, and returns the start of the ITP that it lets go
+  task automatic itp_release(longint at, output longint start);
+    while (itp_now < at)
+      @(negedge pcs_clk);
+    u_usb.release_one_lcrd();
+    itp_wait_new(3000, "ITP held for an LCRD");
+    start = itp_last_start;
+  endtask
+
   // reset and bring-up
   task automatic release_core_reset();
     @(posedge core_clk);
@@ -312,6 +635,7 @@ module prx_tb;
     note_reset();
     core_rst_n = 1'b0;
     pcs_rst_n = 1'b0;
+    itp_set_role(0);
     pcs_cycles(8);
     #0.7;
     pcs_rst_n = 1'b1;
@@ -320,8 +644,10 @@ module prx_tb;
     u_far.note_dut_reset();
     u_far.dut_replay_cycles = int'(2048.0 * core_period / PCS_PERIOD);
     core_cycles(2);
-    if (side != 0)
+    if (side != 0) begin
       u_ahb.write(REG_ROLE, 32'd1);
+      itp_set_role(1);
+    end
     pcs_cycles(4);
     u_far.link_up = 1;
     u_usb.request_u0 = 1;
@@ -459,6 +785,10 @@ module prx_tb;
       fail($sformatf("LGOOD %0d pcs cycles after its header", u_usb.lgood_turnaround_max));
     $display("run %s: usb errors %0d, fiber errors %0d, ahb errors %0d, bench errors %0d", test, u_usb.errors,
              u_far.errors, u_ahb.errors, tb_errors);
+    if (itp_checked > 0) begin
+      $display("FIGURE itp_delta_error %0.2f", itp_error_max);
+      $display("FIGURE itp_count %0d", itp_checked);
+    end
     if (total_errors() == 0)
       $display("BENCH PASS");
     else
@@ -955,9 +1285,10 @@ module prx_tb;
                      u_usb.lrty_received - lrty, u_usb.delayed_resends - resends));
   endtask
 
-  // A link initialization while the proxy still waits for the partner's advertisement empties
-  // the retry buffer, with one header in it that had no credit to go, and the headers after it
-  // go for the first time without the Delayed bit.
+  // A link initialization while the proxy still waits for the partner's advertisement, with one
+  // header that has no credit to go. This revision keeps it out of the retry buffer, so it goes
+  // after the initialization like the headers behind it, for the first time and without the
+  // Delayed bit.
   task automatic restart_init_in_wait();
     int inits;
     int n;
@@ -973,7 +1304,7 @@ module prx_tb;
       n++;
     end
     h = make_tp(7'd22, 4'(1 + restart_headers / 32), 1'b1, SUB_STATUS, 5'(restart_headers), 5'd0, 1'b0);
-    u_far.send_header(h);
+    far_send_delivered(h);
     restart_headers++;
     pcs_cycles(150);
     u_usb.enter_polling(60);
@@ -1380,8 +1711,6 @@ module prx_tb;
     int out_ep;
     int in_ep;
     int n;
-    int resends;
-    logic [95:0] itp;
     watchdog_ns = $realtime + 300000.0;
     bring_up(0);
     u_usb.gap_percent = 3;
@@ -1461,27 +1790,6 @@ module prx_tb;
     check_counter(CNT_USB_CRC_ERRORS, 3, "USB_CRC_ERRORS after payloads of the wrong length");
     check_counter(CNT_PAYLOAD_ABORTS, 4, "PAYLOAD_ABORTS after payloads of the wrong length");
 
-    // ITPs from the fiber carry the Delayed bit, sent first and resent after LRTY
-    itp = '0;
-    itp[4:0] = TYPE_ITP;
-    itp[18:5] = 14'd9000;
-    itp[31:19] = 13'd1234;
-    resends = u_usb.delayed_resends;
-    for (int k = 0; k < 2; k++) begin
-      u_usb.lbad_next_rx_header = k == 1;
-      far_send_delivered(itp);
-      n = 0;
-      while (u_usb.expect_hdr_q.size() != 0 && n < 4000) begin
-        pcs_cycles(8);
-        n += 8;
-      end
-      settle();
-      itp[18:5] = itp[18:5] + 14'd1;
-    end
-    if (u_usb.delayed_itps != 3 || u_usb.delayed_resends != resends + 1)
-      fail($sformatf("%0d ITPs and %0d resent headers checked for the Delayed bit, expected 3 and 1",
-                     u_usb.delayed_itps, u_usb.delayed_resends - resends));
-
     quiesce_and_check();
     check_link_counters(1, 0, 1);
     check_counters_kept(CNT_USB_HEADERS_RX);
@@ -6444,6 +6752,380 @@ module prx_tb;
     end
   endtask
 
+  // ITP parts, final revision
+
+  // the far unit stops its ITPs and the links drain
+  task automatic itp_finish(string what);
+    u_far.host_itp_period = 0;
+    u_usb.release_lcrd();
+    quiesce_and_check();
+    $display("%s: %0d ITPs checked, %0d taken by the link, largest delta error %0.2f units", what, itp_checked,
+             itp_new_seen, itp_error_max);
+  endtask
+
+  // OUT payloads to the device around each boundary, so that ITPs are taken between them.
+  // Eight endpoints take the eight contexts first, so the 512-byte payloads of a ninth pass
+  // through without one, and each slot is freed by the LGOOD of its DPH once the payload has
+  // been read. An ITP's LGOOD must free none.
+  task automatic run_itp_payload();
+    int out_ep;
+    int source;
+    int itps;
+    int n;
+    logic [31:0] misses;
+    watchdog_ns = $realtime + 1500000.0;
+    itp_bring_up(14'd3000);
+    for (int k = 1; k <= 8; k++) begin
+      void'(u_usb.ep_add(7'd24, 4'(k), 1'b0, 1, 64, 1));
+      void'(u_far.src_add(7'd24, 4'(k), 1'b0, 1, 64, 0));
+    end
+    wait_for_done(8000, "itp_payload, one packet to each of eight endpoints");
+    out_ep = u_usb.ep_add(7'd24, 4'd9, 1'b0, 0, 512, 24);
+    source = u_far.src_add(7'd24, 4'd9, 1'b0, 0, 512, 0);
+    for (int k = 1; k <= 24; k++)
+      u_far.maybe_hdr_q.push_back(make_tp(7'd24, 4'd9, 1'b0, SUB_ACK, 5'(k), 5'd1, 1'b0));
+    itps = itp_new_seen;
+    for (int batch = 1; batch <= 3; batch++) begin
+      itp_wait_boundary("itp_payload");
+      while (itp_now < itp_last_boundary() + ITP_INTERVAL - 400 && !finished)
+        @(negedge pcs_clk);
+      u_far.src_total[source] = 8 * batch;
+      u_usb.ep_total[out_ep] = 8 * batch;
+    end
+    n = 0;
+    while (u_usb.ep_delivered[out_ep] < 24 && n < 3 * ITP_INTERVAL) begin
+      @(negedge pcs_clk);
+      n++;
+    end
+    if (u_usb.ep_delivered[out_ep] < 24)
+      fail($sformatf("itp_payload: %0d of 24 OUT packets reached the device", u_usb.ep_delivered[out_ep]));
+    if (itp_new_seen - itps < 3)
+      fail($sformatf("itp_payload: %0d ITPs taken while the payloads went out, expected 3 or more",
+                     itp_new_seen - itps));
+    u_ahb.read(CNT_CONTEXT_MISSES, misses);
+    if (misses < 24)
+      fail($sformatf("itp_payload: %0d context misses, so not every payload passed without a context", misses));
+
+    // then one packet at a time across a boundary, each slot back before the next packet
+    itps = itp_new_seen;
+    for (int k = 25; k <= 36; k++) begin
+      u_far.maybe_hdr_q.push_back(make_tp(7'd24, 4'd9, 1'b0, SUB_ACK, 5'(k), 5'd1, 1'b0));
+      u_far.src_total[source] = k;
+      u_usb.ep_total[out_ep] = k;
+      n = 0;
+      while (u_usb.ep_delivered[out_ep] < k && n < 4000) begin
+        @(negedge pcs_clk);
+        n++;
+      end
+      pcs_cycles(1500);
+      if (u_usb.ep_delivered[out_ep] < k || u_far.last_free_slots != 16)
+        fail($sformatf("itp_payload: %0d free slots advertised after OUT packet %0d of 36 (%0d delivered), expected 16",
+                       u_far.last_free_slots, k, u_usb.ep_delivered[out_ep]));
+    end
+    if (itp_new_seen == itps)
+      fail("itp_payload: no ITP taken between the single packets");
+    itp_finish("itp_payload");
+  endtask
+
+  // an ITP at the start of an interval, and one held by credit to the end of the next
+  task automatic run_itp_interval();
+    longint b;
+    longint start;
+    watchdog_ns = $realtime + 900000.0;
+    itp_bring_up(14'd9000);
+    if (itp_last_k >= 1000)
+      fail($sformatf("itp_interval: the first ITP started %0d cycles into its interval", itp_last_k));
+    itp_hold_credits();
+    itp_wait_boundary("itp_interval");
+    b = itp_last_boundary();
+    itp_release(b + ITP_INTERVAL - 500, start);
+    if (start - b < ITP_INTERVAL - 500 || start - b >= ITP_INTERVAL)
+      fail($sformatf("itp_interval: the held ITP started %0d cycles into its interval, not at its end", start - b));
+    u_usb.release_lcrd();
+    itp_expect_next("itp_interval, ITP after the held one");
+    itp_finish("itp_interval");
+  endtask
+
+  // a held ITP released so that it starts in the cycle before a boundary and in the boundary cycle
+  task automatic run_itp_release();
+    longint b;
+    longint target;
+    longint at;
+    longint start;
+    int ahead;
+    bit hit_before;
+    bit hit_on;
+    watchdog_ns = $realtime + 2200000.0;
+    itp_bring_up(14'd200);
+    itp_hold_credits();
+    itp_wait_boundary("itp_release");
+    b = itp_last_boundary();
+    ahead = 40;
+    hit_before = 0;
+    hit_on = 0;
+    for (int t = 0; t < ITP_RELEASE_TRIES && !(hit_before && hit_on) && !finished; t++) begin
+      target = b + ITP_INTERVAL - (hit_before ? 0 : 1);
+      at = target - ahead;
+      itp_release(at, start);
+      if (start == b + ITP_INTERVAL - 1)
+        hit_before = 1;
+      if (start == b + ITP_INTERVAL)
+        hit_on = 1;
+      $display("itp_release: try %0d, LCRD %0d cycles ahead of the aim, ITP started %0d cycles from the boundary",
+               t, ahead, start - (b + ITP_INTERVAL));
+      if (start - at > 4 && start - at < 400)
+        ahead = int'(start - at);
+
+      // An ITP that started by the boundary was taken before it, and the boundary generated the
+      // next one. A later one held the boundary's ITP back, which then waits for the next.
+      if (start <= b + ITP_INTERVAL + 4) begin
+        while (itp_last_boundary() < b + ITP_INTERVAL)
+          @(negedge pcs_clk);
+        b = b + ITP_INTERVAL;
+      end
+      else begin
+        itp_wait_boundary("itp_release");
+        b = itp_last_boundary();
+      end
+    end
+    if (!hit_before)
+      fail("itp_release: no held ITP started in the cycle before a boundary");
+    if (!hit_on)
+      fail("itp_release: no held ITP started in a boundary cycle");
+    itp_finish("itp_release");
+  endtask
+
+  // host ITPs whose index jumps, and host ITPs that slip against the device side's count
+  task automatic run_itp_index();
+    logic [13:0] last;
+    watchdog_ns = $realtime + 2000000.0;
+    itp_bring_up(14'd9000);
+
+    // jump: the host's next ITP says 16,382
+    u_far.host_itp_index = 14'd16382;
+    itp_expect_next("itp_index, jump");
+    last = itp_bnd_index[itp_last_bnd];
+    if (last != 14'd16383)
+      fail($sformatf("itp_index: index %0d after the host jumped to 16,382", last));
+
+    // host slower: an interval with no host ITP, counted locally (wrapping to 0), then a repeat
+    itp_host_at(ITP_INTERVAL + 1375, u_far.host_itp_index);
+    itp_expect_next("itp_index, interval without a host ITP");
+    if (itp_bnd_index[itp_last_bnd] != last + 14'd1)
+      fail("itp_index: an interval without a host ITP did not count on");
+    last = itp_bnd_index[itp_last_bnd];
+    itp_expect_next("itp_index, repeat");
+    if (itp_bnd_index[itp_last_bnd] != last)
+      fail("itp_index: no repeated index after the host's ITP slipped into the next interval");
+
+    // host faster: two host ITPs in one interval, and an index is skipped
+    while (u_far.host_itps_sent < 4 && !finished)
+      @(negedge pcs_clk);
+    last = itp_bnd_index[itp_last_bnd];
+    while (u_far.hdr_q.size() > 0 || itp_now < itp_last_boundary() + 1600)
+      @(negedge pcs_clk);
+    itp_host_at(9000, u_far.host_itp_index);
+    itp_expect_next("itp_index, skip");
+    if (itp_bnd_index[itp_last_bnd] != last + 14'd2)
+      fail("itp_index: no skipped index after two host ITPs in one interval");
+    itp_finish("itp_index");
+  endtask
+
+  // an ITP answered with LBAD and resent after LRTY
+  task automatic run_itp_retry();
+    int seen;
+    int retries;
+    watchdog_ns = $realtime + 700000.0;
+    itp_bring_up(14'd500);
+    seen = u_usb.itp_seen;
+    retries = u_usb.lrty_received;
+    u_usb.lbad_next_itp = 1;
+    itp_expect_next("itp_retry, ITP resent after LRTY");
+    if (u_usb.lrty_received == retries)
+      fail("itp_retry: no LRTY after the ITP was answered with LBAD");
+    if (u_usb.itp_seen < seen + 2)
+      fail("itp_retry: the ITP answered with LBAD was not resent");
+    itp_finish("itp_retry");
+  endtask
+
+  // an ITP held by Recovery for 200 us past its boundary, then usb_u0 low for 380 us
+  task automatic run_itp_recovery();
+    int n;
+    int b;
+    watchdog_ns = $realtime + 1600000.0;
+    itp_bring_up(14'd700);
+
+    // Recovery from the boundary cycle on
+    itp_wait_boundary("itp_recovery");
+    u_usb.request_recovery_cycles = 25000;
+    u_usb.request_recovery = 1;
+    u_usb.checks_relaxed = 1;
+    b = itp_bnd_cycle.size() - 1;
+    n = itp_new_seen;
+    itp_wait_boundary("itp_recovery, boundary inside Recovery");
+    itp_wait_new(20000, "itp_recovery, ITP after Recovery");
+    u_usb.checks_relaxed = 0;
+    if (itp_new_seen != n + 1 || itp_last_bnd != b + 1)
+      fail("itp_recovery: the ITP after Recovery is not the only one, in the interval after its own");
+    else if (itp_last_k < 9375 || itp_last_k > 9375 + 2000)
+      fail($sformatf("itp_recovery: the ITP after Recovery started %0d cycles into its interval", itp_last_k));
+    pcs_cycles(400);
+    if (itp_new_seen != n + 1)
+      fail("itp_recovery: more than one ITP after Recovery");
+
+    // usb_u0 low from the next boundary cycle, over three more boundaries. The rise after it is
+    // a link initialization, which empties the retry buffer, so the ITP of that boundary is held
+    // for a credit and stays pending through the outage.
+    itp_hold_credits();
+    itp_wait_boundary("itp_recovery");
+    u_usb.link_off();
+    u_usb.checks_relaxed = 1;
+    b = itp_bnd_cycle.size() - 1;
+    n = itp_new_seen;
+    pcs_cycles(47500);
+    u_usb.request_u0 = 1;
+    itp_wait_new(3000, "itp_recovery, ITP after usb_u0 rises");
+    u_usb.release_lcrd();
+    u_usb.checks_relaxed = 0;
+    if (itp_last_bnd != b + 3)
+      fail($sformatf("itp_recovery: the ITP after the link came back is %0d intervals after the one it waited from",
+                     itp_last_bnd - b));
+    pcs_cycles(400);
+    if (itp_new_seen != n + 1)
+      fail($sformatf("itp_recovery: %0d ITPs after usb_u0 was low over three boundaries, expected 1",
+                     itp_new_seen - n));
+    itp_expect_next("itp_recovery, ITP after the held one");
+    itp_finish("itp_recovery");
+  endtask
+
+  // core_rst_n alone in mid-ITP, then ROLE 1 again and the first ITP after the reset
+  task automatic run_itp_reset_core();
+    int n;
+    int cut;
+    watchdog_ns = $realtime + 1000000.0;
+    itp_bring_up(14'd1200);
+    itp_wait_boundary("itp_reset_core");
+    n = 0;
+    while (!u_usb.in_header() && n < 3000) begin
+      @(negedge pcs_clk);
+      n++;
+    end
+    if (n >= 3000)
+      fail("itp_reset_core: no ITP to cut");
+    cut = u_usb.truncated_packets;
+    #3.1;
+    note_reset();
+    u_usb.init_after_recovery = 1;
+    u_far.cut_frames_allowed = 1;
+    u_far.requeue_on_restart = 0;
+    u_far.checks_relaxed = 1;
+    u_usb.checks_relaxed = 1;
+    core_rst_n = 1'b0;
+    itp_set_role(0);
+    core_cycles(16);
+    if (u_usb.truncated_packets == cut)
+      fail("itp_reset_core: the core reset did not cut the ITP at the pins");
+    release_core_reset();
+    u_far.note_dut_reset();
+    core_cycles(2);
+    u_ahb.write(REG_ROLE, 32'd1);
+    itp_set_role(1);
+    u_far.checks_relaxed = 0;
+    wait_reset_recovery("itp_reset_core");
+    wait_session(12000, "itp_reset_core, after core reset");
+    u_usb.checks_relaxed = 0;
+    n = 0;
+    while (!itp_st.taken && !itp_st.held && n < 3 * ITP_INTERVAL) begin
+      @(negedge pcs_clk);
+      n++;
+    end
+    if (!itp_st.taken && !itp_st.held)
+      fail("itp_reset_core: no host ITP taken after the reset");
+    itp_expect_next("itp_reset_core, first ITP after the reset");
+    itp_finish("itp_reset_core");
+  endtask
+
+  // pcs_rst_n alone in mid-ITP, the cut ITP after Recovery and the first one generated after
+  task automatic run_itp_reset_pcs();
+    int n;
+    int cut;
+    int b;
+    watchdog_ns = $realtime + 900000.0;
+    itp_bring_up(14'd1500);
+    itp_wait_boundary("itp_reset_pcs");
+    n = 0;
+    while (!u_usb.in_header() && n < 3000) begin
+      @(negedge pcs_clk);
+      n++;
+    end
+    if (n >= 3000)
+      fail("itp_reset_pcs: no ITP to cut");
+    cut = u_usb.truncated_packets;
+    #2.3;
+    pcs_rst_n = 1'b0;
+    note_reset();
+    u_far.mirror_valid = 0;
+    u_far.cut_frames_allowed = 1;
+    u_usb.checks_relaxed = 1;
+    u_far.checks_relaxed = 1;
+    u_usb.request_recovery_cycles = 1000000;
+    u_usb.request_recovery = 1;
+    pcs_cycles(12);
+    @(negedge pcs_clk);
+    #1.9;
+    pcs_rst_n = 1'b1;
+    b = itp_bnd_cycle.size();
+    pcs_cycles(PCS_RESET_SYNC - 1);
+    u_usb.link_timer = 0;
+    pcs_cycles(40);
+    if (u_usb.truncated_packets == cut)
+      fail("itp_reset_pcs: the pcs reset did not cut the ITP at the pins");
+    u_usb.checks_relaxed = 0;
+    u_far.checks_relaxed = 0;
+    wait_reset_recovery("itp_reset_pcs");
+    wait_session(8000, "itp_reset_pcs, after pcs reset");
+    n = 0;
+    while (itp_last_bnd < b && n < 6000) begin
+      @(negedge pcs_clk);
+      n++;
+    end
+    if (itp_last_bnd != b)
+      fail("itp_reset_pcs: the cut ITP was not sent again in the first interval after the reset");
+    itp_expect_next("itp_reset_pcs, first ITP generated after the reset");
+    itp_finish("itp_reset_pcs");
+  endtask
+
+  // ROLE to 0 and back to 1: no ITP without an index, and ITPs from the USB port as each role has them
+  task automatic run_itp_role();
+    int seen;
+    watchdog_ns = $realtime + 800000.0;
+    itp_bring_up(14'd2000);
+    pcs_cycles(1000);
+
+    // host side: the host's ITPs are forwarded, ITPs from the fiber are dropped
+    u_ahb.write(REG_ROLE, 32'd0);
+    itp_set_role(0);
+    seen = u_usb.itp_seen;
+    send_forwarded(make_itp(14'd77, 13'd5));
+    itp_wait_boundary("itp_role, host side");
+    pcs_cycles(1000);
+    if (u_usb.itp_seen != seen)
+      fail("itp_role: an ITP reached the USB port at the host side");
+    if (u_far.expect_hdr_q.size() != 0)
+      fail("itp_role: the host side did not forward the host's ITP");
+
+    // device side again: ITPs from the device are dropped, and none is sent before a host ITP
+    u_ahb.write(REG_ROLE, 32'd1);
+    itp_set_role(1);
+    u_usb.send_header(make_itp(14'd78, 13'd6));
+    while (!itp_st.taken && itp_now < itp_last_boundary() + 2 * ITP_INTERVAL)
+      @(negedge pcs_clk);
+    if (u_usb.itp_seen != seen)
+      fail("itp_role: an ITP reached the USB port before a host ITP was taken");
+    itp_expect_next("itp_role, first ITP after ROLE returns to 1");
+    itp_finish("itp_role");
+  endtask
+
   // Port configuration LMPs after a link initialization, at both roles. The partner sends its
   // Port Capability and, as the host, its Port Configuration once the proxy's Port Capability
   // is in.
@@ -6925,15 +7607,20 @@ module prx_tb;
   endtask
 
   // run selection
-  // The sign-off command takes at most twelve runs, so the review's directed runs and the
-  // data-path cases go in as parts of other runs. Each part still runs alone by its own name.
+  // The sign-off command takes at most twelve runs, so the review's directed runs, the
+  // data-path cases and the ITP cases go in as parts of other runs. Each part still runs alone
+  // by its own name.
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "workload";
     $display("run %s", test);
     case (test)
       "workload":      run_workload();
-      "latency":       run_latency();
+      "latency": begin
+        run_latency();
+        run_itp_interval();
+        run_itp_release();
+      end
       "back_to_back": begin
         run_back_to_back();
         run_long_payload();
@@ -6944,17 +7631,21 @@ module prx_tb;
         run_reset_core();
         run_reset_loss();
         run_halt_queue();
+        run_itp_reset_core();
         run_reset_skp();
         run_far_reset_slots();
       end
       "reset_pcs": begin
         run_reset_pcs();
         run_retry_session();
+        run_itp_reset_pcs();
       end
       "recovery": begin
         run_recovery();
         run_link_restart();
         run_link_timeouts();
+        run_itp_retry();
+        run_itp_recovery();
         run_port_config();
       end
       "usb_errors": begin
@@ -7007,8 +7698,13 @@ module prx_tb;
       "epoch": begin
         run_epoch();
         run_link_drop();
+        run_itp_index();
+        run_itp_payload();
+      end
+      "registers": begin
+        run_registers();
+        run_itp_role();
       end
-      "registers":     run_registers();
       "control_order": run_control_order();
       "link_drop":     run_link_drop();
       "credit_return": run_credit_return();
@@ -7051,6 +7747,15 @@ module prx_tb;
       "ack_interval":  run_ack_interval();
       "link_restart":  run_link_restart();
       "long_payload":  run_long_payload();
+      "itp_interval":  run_itp_interval();
+      "itp_release":   run_itp_release();
+      "itp_index":     run_itp_index();
+      "itp_retry":     run_itp_retry();
+      "itp_recovery":  run_itp_recovery();
+      "itp_reset_core": run_itp_reset_core();
+      "itp_reset_pcs": run_itp_reset_pcs();
+      "itp_role":      run_itp_role();
+      "itp_payload":   run_itp_payload();
       "retry_session": run_retry_session();
       "control_read_status": run_control_read_status();
       "ack_nump_zero": run_ack_nump_zero();
diff --git a/tb/prx_tb_pkg.sv b/tb/prx_tb_pkg.sv
index 6d239e0..608fe7f 100644
--- a/tb/prx_tb_pkg.sv
+++ b/tb/prx_tb_pkg.sv
@@ -285,6 +285,18 @@ package prx_tb_pkg;
     return h;
   endfunction
 
+  // An ITP as the host sends it. DW1 and DW2 carry bits that a regenerated ITP must not copy.
+  function automatic logic [95:0] make_itp(logic [13:0] index, logic [12:0] delta);
+    logic [95:0] h;
+    h = '0;
+    h[4:0] = TYPE_ITP;
+    h[18:5] = index;
+    h[31:19] = delta;
+    h[63:32] = 32'h0081_0A5A;
+    h[95:64] = 32'h0000_0C03;
+    return h;
+  endfunction
+
   function automatic logic [95:0] make_lmp(logic [6:0] dev, logic [15:0] tag);
     logic [95:0] h;
     h = '0;
diff --git a/tb/usb_partner.sv b/tb/usb_partner.sv
index 95e46a5..8d90809 100644
--- a/tb/usb_partner.sv
+++ b/tb/usb_partner.sv
@@ -22,11 +22,13 @@ module usb_partner
   logic [31:0] tx_data_sample;
   logic [3:0]  tx_datak_sample;
   logic        recovery_req_sample = 1'b0;
+  realtime     tx_sample_time = 0;
 
   always @(negedge pcs_clk) begin
     tx_data_sample = usb_tx_data;
     tx_datak_sample = usb_tx_datak;
     recovery_req_sample = usb_recovery_req;
+    tx_sample_time = $realtime;
   end
 
   // configuration, set by the bench
@@ -89,16 +91,23 @@ module usb_partner
   logic [95:0] lmp_log[$];
   int          lmp_delay[$];
 
-  // Delayed bit: a header number seen whole and not taken comes again with the bit, and in the
-  // base revision every ITP has it. After the end of Recovery a header seen for the first time
-  // may have it too, since the link may have taken it before the lane dropped it, until the
-  // first one without it.
+  // Delayed bit: a header number seen whole and not taken comes again with the bit. After the
+  // end of Recovery a header seen for the first time may have it too, since the link may have
+  // taken it before the lane dropped it, until the first one without it.
   bit dl_resend[8];
   bit dl_free = 1'b0;
   bit dl_strict = 1'b0;
   bit recovery_on_lbad = 1'b0;
   int delayed_resends = 0;
-  int delayed_itps = 0;
+
+  // ITPs from the proxy: every complete one with a good CRC-16, with the time at which its start
+  // word was sampled, and whether the link took it as a new header. The bench checks the stamps.
+  logic [95:0] itp_hdr_q[$];
+  realtime     itp_time_q[$];
+  bit          itp_new_q[$];
+  int          itp_new = 0;
+  int          itp_seen = 0;
+  bit          lbad_next_itp = 1'b0;
 
   function automatic void fail(string text);
     errors++;
@@ -134,11 +143,9 @@ module usb_partner
     bit wanted;
     string found;
     resent = dl_resend[control[2:0]];
-    wanted = resent | (h[4:0] == TYPE_ITP);
+    wanted = resent;
     if (resent)
       delayed_resends++;
-    if (h[4:0] == TYPE_ITP)
-      delayed_itps++;
     if (control[9] == wanted) begin
       if (!wanted)
         dl_free = 0;
@@ -237,6 +244,9 @@ module usb_partner
 
   // receive state
   logic [35:0] raw_q[$];
+  realtime     raw_time_q[$];
+  realtime     word_time = 0;
+  realtime     rx_start_time = 0;
   bit          rx_locked = 1'b0;
   logic [15:0] rx_lfsr;
   logic [2:0]  rx_hseq = 0;
@@ -466,6 +476,7 @@ module usb_partner
     tx_hseq = 0;
     rx_locked = 0;
     raw_q.delete();
+    raw_time_q.delete();
     rx_state = RX_IDLE;
     rx_dph_pending = 0;
     rx_wait_lrty = 0;
@@ -509,6 +520,15 @@ module usb_partner
     return link_state == LINK_U0;
   endfunction
 
+  function automatic bit in_header();
+    return rx_state == RX_HDR;
+  endfunction
+
+  // usb_u0 falls, without Recovery, until request_u0
+  function automatic void link_off();
+    link_state = LINK_OFF;
+  endfunction
+
   function automatic bit rx_in_payload();
     return rx_state == RX_DPP;
   endfunction
@@ -945,6 +965,7 @@ module usb_partner
     rx_wait_lrty = 0;
     rx_locked = 0;
     raw_q.delete();
+    raw_time_q.delete();
     rx_state = RX_IDLE;
     rx_dph_pending = 0;
     words_since_skp = 0;
@@ -1113,6 +1134,10 @@ module usb_partner
   function automatic void take_header(logic [95:0] h, logic [15:0] crc, logic [15:0] control);
     if (debug)
       $display("%0t usb rx hdr seq %0d %s", $realtime, control[2:0], hdr_text(h));
+    if (crc != header_crc16(h) && checks_relaxed) begin
+      truncated_packets++;
+      return;
+    end
     if (crc != header_crc16(h)) begin
       fail($sformatf("header with bad CRC-16 %h, expected %h: %s", crc, header_crc16(h), hdr_text(h)));
       return;
@@ -1123,10 +1148,22 @@ module usb_partner
     end
     check_delayed(h, control);
     dl_resend[control[2:0]] = 1;
+    if (h[4:0] == TYPE_ITP && is_host)
+      fail($sformatf("ITP sent to the host: %s", hdr_text(h)));
+    if (h[4:0] == TYPE_ITP) begin
+      itp_hdr_q.push_back(h);
+      itp_time_q.push_back(rx_start_time);
+      itp_new_q.push_back(!rx_wait_lrty && control[2:0] == rx_hseq && !lbad_next_itp);
+      itp_seen++;
+    end
     if (rx_wait_lrty) begin
       rx_dph_dropped = h[4:0] == TYPE_DPH;
       return;
     end
+    if (h[4:0] == TYPE_ITP && lbad_next_itp) begin
+      lbad_next_itp = 0;
+      lbad_next_rx_header = 1;
+    end
     if (control[2:0] != rx_hseq) begin
       fail($sformatf("header sequence %0d, expected %0d", control[2:0], rx_hseq));
       lc_q.push_back(LC_LBAD);
@@ -1169,6 +1206,10 @@ module usb_partner
       lcrd_granted++;
     end
     rx_dph_dropped = 0;
+    if (h[4:0] == TYPE_ITP) begin
+      itp_new++;
+      return;
+    end
     taken_log.push_back(h);
     taken_cycle.push_back(cycle);
     if (h[4:0] == TYPE_LMP)
@@ -1181,6 +1222,15 @@ module usb_partner
       header_from_dut(h);
   endfunction
 
+  function automatic void release_one_lcrd();
+    if (lcrd_owed > 0) begin
+      lc_q.push_back(LC_LCRD | lcrd_tx_index);
+      lcrd_tx_index++;
+      lcrd_granted++;
+      lcrd_owed--;
+    end
+  endfunction
+
   function automatic logic [95:0] make_port_lmp(logic [31:0] dw0, logic [31:0] dw1);
     return {32'd0, dw1, dw0};
   endfunction
@@ -1728,6 +1778,7 @@ module usb_partner
               return;
             end
             rx_count = 0;
+            rx_start_time = word_time;
             if (s == K_SHP) begin
               if (rx_dph_pending) begin
                 dph_without_dpp++;
@@ -1938,12 +1989,14 @@ module usb_partner
     if (usb_u0 && !usb_recovery && link_state == LINK_U0) begin
       if (!rx_locked) begin
         raw_q.push_back(word);
+        raw_time_q.push_back(tx_sample_time);
         if (raw_q.size() % 48 == 0) begin
           int d;
           d = find_offset();
           if (d < 0 && raw_q.size() >= 720) begin
             fail("transmit scrambler not found seeded at the U0 entry");
             raw_q.delete();
+            raw_time_q.delete();
           end
           else if (d >= 0) begin
             if (scrambler_offset >= 0 && d != scrambler_offset)
@@ -1952,14 +2005,19 @@ module usb_partner
             rx_locked = 1;
             rx_lfsr = 16'hFFFF;
             rx_words_since_skp = 0;
-            for (int n = d; n < raw_q.size(); n++)
+            for (int n = d; n < raw_q.size(); n++) begin
+              word_time = raw_time_q[n];
               take_raw(raw_q[n]);
+            end
             raw_q.delete();
+            raw_time_q.delete();
           end
         end
       end
-      else
+      else begin
+        word_time = tx_sample_time;
         take_raw(word);
+      end
     end
     else if (rx_state != RX_IDLE) begin
       truncated_packets++;
