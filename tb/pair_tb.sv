// Two-unit testbench: a host-side and a device-side prx joined by a fiber
`timescale 1ns/1ps

module prx_pair_tb;
  import prx_tb_pkg::*;

  localparam real PCS_PERIOD = 8.0;
  localparam real PCS_OFFSET = 1.3;
  localparam int LINE_RATE_CYCLES = 289;

  typedef int intlist_t[$];

  // clocks, shared by both units
  real  core_period = 8.695;
  logic core_clk = 1'b0;
  logic pcs_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(PCS_OFFSET);
    forever #(PCS_PERIOD / 2.0) pcs_clk = ~pcs_clk;
  end

  // resets and scan, shared
  logic        core_rst_n = 1'b0;
  logic        pcs_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic        fiber_up = 1'b0;

  // host-side unit
  wire  [7:0]  host_scan_out;
  wire  [31:0] host_usb_rx_data;
  wire  [3:0]  host_usb_rx_datak;
  wire         host_usb_rx_valid;
  wire         host_usb_u0;
  wire         host_usb_recovery;
  wire  [31:0] host_usb_tx_data;
  wire  [3:0]  host_usb_tx_datak;
  wire         host_usb_recovery_req;
  logic [31:0] host_fib_rx_data = FIB_IDLE;
  logic [3:0]  host_fib_rx_datak = 4'h1;
  wire  [31:0] host_fib_tx_data;
  wire  [3:0]  host_fib_tx_datak;
  wire         host_hsel;
  wire  [11:0] host_haddr;
  wire  [1:0]  host_htrans;
  wire         host_hwrite;
  wire  [2:0]  host_hsize;
  wire  [31:0] host_hwdata;
  wire  [31:0] host_hrdata;
  wire         host_hreadyout;
  wire         host_hresp;

  // device-side unit
  wire  [7:0]  device_scan_out;
  wire  [31:0] device_usb_rx_data;
  wire  [3:0]  device_usb_rx_datak;
  wire         device_usb_rx_valid;
  wire         device_usb_u0;
  wire         device_usb_recovery;
  wire  [31:0] device_usb_tx_data;
  wire  [3:0]  device_usb_tx_datak;
  wire         device_usb_recovery_req;
  logic [31:0] device_fib_rx_data = FIB_IDLE;
  logic [3:0]  device_fib_rx_datak = 4'h1;
  wire  [31:0] device_fib_tx_data;
  wire  [3:0]  device_fib_tx_datak;
  wire         device_hsel;
  wire  [11:0] device_haddr;
  wire  [1:0]  device_htrans;
  wire         device_hwrite;
  wire  [2:0]  device_hsize;
  wire  [31:0] device_hwdata;
  wire  [31:0] device_hrdata;
  wire         device_hreadyout;
  wire         device_hresp;

  prx unit_host (
    .core_clk(core_clk),
    .pcs_clk(pcs_clk),
    .core_rst_n(core_rst_n),
    .pcs_rst_n(pcs_rst_n),
    .usb_rx_data(host_usb_rx_data),
    .usb_rx_datak(host_usb_rx_datak),
    .usb_rx_valid(host_usb_rx_valid),
    .usb_u0(host_usb_u0),
    .usb_recovery(host_usb_recovery),
    .usb_tx_data(host_usb_tx_data),
    .usb_tx_datak(host_usb_tx_datak),
    .usb_recovery_req(host_usb_recovery_req),
    .fib_rx_data(host_fib_rx_data),
    .fib_rx_datak(host_fib_rx_datak),
    .fib_rx_valid(1'b1),
    .fib_link_up(fiber_up),
    .fib_tx_data(host_fib_tx_data),
    .fib_tx_datak(host_fib_tx_datak),
    .ahb_hsel(host_hsel),
    .ahb_haddr(host_haddr),
    .ahb_htrans(host_htrans),
    .ahb_hwrite(host_hwrite),
    .ahb_hsize(host_hsize),
    .ahb_hwdata(host_hwdata),
    .ahb_hready(host_hreadyout),
    .ahb_hrdata(host_hrdata),
    .ahb_hreadyout(host_hreadyout),
    .ahb_hresp(host_hresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(host_scan_out)
  );

  prx unit_device (
    .core_clk(core_clk),
    .pcs_clk(pcs_clk),
    .core_rst_n(core_rst_n),
    .pcs_rst_n(pcs_rst_n),
    .usb_rx_data(device_usb_rx_data),
    .usb_rx_datak(device_usb_rx_datak),
    .usb_rx_valid(device_usb_rx_valid),
    .usb_u0(device_usb_u0),
    .usb_recovery(device_usb_recovery),
    .usb_tx_data(device_usb_tx_data),
    .usb_tx_datak(device_usb_tx_datak),
    .usb_recovery_req(device_usb_recovery_req),
    .fib_rx_data(device_fib_rx_data),
    .fib_rx_datak(device_fib_rx_datak),
    .fib_rx_valid(1'b1),
    .fib_link_up(fiber_up),
    .fib_tx_data(device_fib_tx_data),
    .fib_tx_datak(device_fib_tx_datak),
    .ahb_hsel(device_hsel),
    .ahb_haddr(device_haddr),
    .ahb_htrans(device_htrans),
    .ahb_hwrite(device_hwrite),
    .ahb_hsize(device_hsize),
    .ahb_hwdata(device_hwdata),
    .ahb_hready(device_hreadyout),
    .ahb_hrdata(device_hrdata),
    .ahb_hreadyout(device_hreadyout),
    .ahb_hresp(device_hresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(device_scan_out)
  );

  usb_partner usb_host (
    .pcs_clk(pcs_clk),
    .usb_rx_data(host_usb_rx_data),
    .usb_rx_datak(host_usb_rx_datak),
    .usb_rx_valid(host_usb_rx_valid),
    .usb_u0(host_usb_u0),
    .usb_recovery(host_usb_recovery),
    .usb_tx_data(host_usb_tx_data),
    .usb_tx_datak(host_usb_tx_datak),
    .usb_recovery_req(host_usb_recovery_req)
  );

  usb_partner usb_device (
    .pcs_clk(pcs_clk),
    .usb_rx_data(device_usb_rx_data),
    .usb_rx_datak(device_usb_rx_datak),
    .usb_rx_valid(device_usb_rx_valid),
    .usb_u0(device_usb_u0),
    .usb_recovery(device_usb_recovery),
    .usb_tx_data(device_usb_tx_data),
    .usb_tx_datak(device_usb_tx_datak),
    .usb_recovery_req(device_usb_recovery_req)
  );

  ahb_master ahb_host (
    .core_clk(core_clk),
    .ahb_hsel(host_hsel),
    .ahb_haddr(host_haddr),
    .ahb_htrans(host_htrans),
    .ahb_hwrite(host_hwrite),
    .ahb_hsize(host_hsize),
    .ahb_hwdata(host_hwdata),
    .ahb_hrdata(host_hrdata),
    .ahb_hreadyout(host_hreadyout),
    .ahb_hresp(host_hresp)
  );

  ahb_master ahb_device (
    .core_clk(core_clk),
    .ahb_hsel(device_hsel),
    .ahb_haddr(device_haddr),
    .ahb_htrans(device_htrans),
    .ahb_hwrite(device_hwrite),
    .ahb_hsize(device_hsize),
    .ahb_hwdata(device_hwdata),
    .ahb_hrdata(device_hrdata),
    .ahb_hreadyout(device_hreadyout),
    .ahb_hresp(device_hresp)
  );

  // Fiber delay line, one queue each way. A word is taken at the falling edge and reaches the
  // other unit's input after the next rising edge, so a delay of 0 words is one register stage.
  int          fiber_words = 0;
  logic [35:0] toward_device[$];
  logic [35:0] toward_host[$];

  always @(negedge pcs_clk) begin
    toward_device.push_back({host_fib_tx_datak, host_fib_tx_data});
    toward_host.push_back({device_fib_tx_datak, device_fib_tx_data});
  end

  always @(posedge pcs_clk) begin
    logic [35:0] word;
    word = {4'h1, FIB_IDLE};
    if (toward_device.size() > fiber_words)
      word = toward_device.pop_front();
    device_fib_rx_data <= #(usb_host.DRIVE_DELAY) word[31:0];
    device_fib_rx_datak <= #(usb_host.DRIVE_DELAY) word[35:32];
    word = {4'h1, FIB_IDLE};
    if (toward_host.size() > fiber_words)
      word = toward_host.pop_front();
    host_fib_rx_data <= #(usb_host.DRIVE_DELAY) word[31:0];
    host_fib_rx_datak <= #(usb_host.DRIVE_DELAY) word[35:32];
  end

  // The partners queue headers for a far-unit model to expect. The other unit stands in its
  // place here, so the queues are dropped and the partners check what reaches them.
  always @(posedge pcs_clk) begin
    usb_host.maybe_forward_q.delete();
    usb_device.maybe_forward_q.delete();
    usb_host.device_ack_q.delete();
    usb_device.device_ack_q.delete();
  end

  // bench state
  string test = "out_rate_pair";
  int    tb_errors = 0;
  real   watchdog_ns = 100000.0;
  bit    finished = 1'b0;

  function automatic void fail(string text);
    tb_errors++;
    $display("BENCH FAIL %s %0t ns: %s", test, $realtime, text);
  endfunction

  function automatic int total_errors();
    return tb_errors + usb_host.errors + usb_device.errors + ahb_host.errors + ahb_device.errors;
  endfunction

  // helpers
  longint unsigned core_count = 0;

  always @(posedge core_clk)
    core_count++;

  task automatic pcs_cycles(int n);
    repeat (n) @(negedge pcs_clk);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // core cycles of a fiber round trip, plus the margin that the specification asks for
  function automatic int replay_timeout_for(int words);
    return 2 * words * 8 * 1000 / 8696 + 1500;
  endfunction

  function automatic real round_trip_us(int words);
    return 2.0 * real'(words) * PCS_PERIOD / 1000.0;
  endfunction

  task automatic report_state();
    $display("state: host usb credits %0d rb %0d pending %0d; device usb credits %0d rb %0d pending %0d",
             usb_host.credits, usb_host.rb.size(), usb_host.pending_q.size(), usb_device.credits,
             usb_device.rb.size(), usb_device.pending_q.size());
    for (int i = 0; i < usb_host.ep_count; i++)
      $display("  host ep %0d/%0d dir %0d: next %0d acked %0d total %0d wait_erdy %0d request %0d nrdy %0d erdy %0d",
               usb_host.ep_dev[i], usb_host.ep_num[i], usb_host.ep_dir[i], usb_host.ep_next[i], usb_host.ep_acked[i],
               usb_host.ep_total[i], usb_host.ep_wait_erdy[i], usb_host.ep_request_out[i], usb_host.ep_nrdy[i],
               usb_host.ep_erdy[i]);
    for (int i = 0; i < usb_device.ep_count; i++)
      $display("  device ep %0d/%0d dir %0d: next %0d acked %0d delivered %0d total %0d busy %0d",
               usb_device.ep_dev[i], usb_device.ep_num[i], usb_device.ep_dir[i], usb_device.ep_next[i],
               usb_device.ep_acked[i], usb_device.ep_delivered[i], usb_device.ep_total[i], usb_device.ep_busy[i]);
  endtask

  // reset and bring-up
  int host_rises_at_reset = 0;
  int device_rises_at_reset = 0;
  int host_recoveries = 0;
  int device_recoveries = 0;

  task automatic wait_reset_recovery();
    int n;
    n = 0;
    while (!(usb_host.recovery_req_rises > host_rises_at_reset && host_usb_recovery_req === 1'b0 && usb_host.in_u0()
             && usb_device.recovery_req_rises > device_rises_at_reset && device_usb_recovery_req === 1'b0
             && usb_device.in_u0()) && n < 3000) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_host.recovery_req_rises == host_rises_at_reset)
      fail("bring-up: no Recovery request from the host-side unit after reset");
    if (usb_device.recovery_req_rises == device_rises_at_reset)
      fail("bring-up: no Recovery request from the device-side unit after reset");
    usb_host.recovery_req_allowed = 0;
    usb_device.recovery_req_allowed = 0;
  endtask

  // Both USB links in U0 with their credits, and the long-link session open in both directions
  task automatic wait_session(int limit);
    logic [31:0] host_status;
    logic [31:0] device_status;
    longint unsigned start;
    start = core_count;
    host_status = 0;
    device_status = 0;
    while (core_count - start <= longint'(limit)) begin
      ahb_host.read(REG_STATUS, host_status);
      ahb_device.read(REG_STATUS, device_status);
      if (host_status[2] && device_status[2] && usb_host.rx_locked && usb_device.rx_locked
          && usb_host.credits + usb_host.rb.size() >= 4 && usb_device.credits + usb_device.rb.size() >= 4)
        break;
      core_cycles(30);
    end
    $display("bring-up: STATUS host %h device %h after %0d core cycles", host_status, device_status,
             core_count - start);
    if (!(host_status[2] && device_status[2])) begin
      fail($sformatf("bring-up: fiber session not open after %0d core cycles (STATUS host %h, device %h)", limit,
                     host_status, device_status));
      finish_run();
    end
    if (host_status[1:0] != 2'b11 || device_status[1:0] != 2'b11)
      fail($sformatf("bring-up: USB or fiber link down in STATUS (host %h, device %h)", host_status, device_status));
    if (host_status[7:4] == 0 || host_status[11:8] == 0 || device_status[7:4] == 0 || device_status[11:8] == 0)
      fail($sformatf("bring-up: an open session with epoch 0 (STATUS host %h, device %h)", host_status,
                     device_status));
    if (host_status[7:4] != device_status[11:8] || device_status[7:4] != host_status[11:8])
      fail($sformatf("bring-up: transmit and receive epochs differ across the fiber (STATUS host %h, device %h)",
                     host_status, device_status));
    if (!(usb_host.rx_locked && usb_device.rx_locked))
      fail("bring-up: a USB partner never found the unit's scrambler");
  endtask

  task automatic bring_up(int words, int timeout);
    usb_host.power_down();
    usb_device.power_down();
    usb_host.is_host = 1;
    usb_device.is_host = 0;
    // The host stops an endpoint's queued packets at its NRDY or Retry, as a host controller
    // does, so a stream of eight unacknowledged packets does not loop on Retry.
    usb_host.rewind_queued = 1;
    fiber_up = 1'b0;
    fiber_words = words;
    toward_device.delete();
    toward_host.delete();
    host_rises_at_reset = usb_host.recovery_req_rises;
    device_rises_at_reset = usb_device.recovery_req_rises;
    usb_host.recovery_req_allowed = 1;
    usb_device.recovery_req_allowed = 1;

    // resets, pcs first
    core_rst_n = 1'b0;
    pcs_rst_n = 1'b0;
    pcs_cycles(8);
    #0.7;
    pcs_rst_n = 1'b1;
    core_cycles(6);
    @(posedge core_clk);
    core_rst_n <= #(ahb_host.DRIVE_DELAY) 1'b1;
    core_cycles(2);

    // role and replay timeout
    ahb_device.write(REG_ROLE, 32'd1);
    ahb_host.write(REG_REPLAY_TIMEOUT, 32'(timeout));
    ahb_device.write(REG_REPLAY_TIMEOUT, 32'(timeout));
    ahb_host.expect_read(REG_ROLE, 32'd0, "host-side ROLE");
    ahb_device.expect_read(REG_ROLE, 32'd1, "device-side ROLE");
    ahb_host.expect_read(REG_REPLAY_TIMEOUT, 32'(timeout), "host-side REPLAY_TIMEOUT");
    ahb_device.expect_read(REG_REPLAY_TIMEOUT, 32'(timeout), "device-side REPLAY_TIMEOUT");

    // links up
    pcs_cycles(4);
    fiber_up = 1'b1;
    usb_host.request_u0 = 1;
    usb_device.request_u0 = 1;
    wait_reset_recovery();
    wait_session(4 * timeout + 4000);
    host_recoveries = usb_host.recoveries;
    device_recoveries = usb_device.recoveries;
  endtask

  // unit counters, read with the links idle
  task automatic check_counter(bit device, logic [11:0] addr, int expected, string name);
    logic [31:0] value;
    if (device)
      ahb_device.read(addr, value);
    else
      ahb_host.read(addr, value);
    if (value !== 32'(expected))
      fail($sformatf("%s-side counter %s reads %0d, expected %0d", device ? "device" : "host", name, value,
                     expected));
  endtask

  task automatic read_counter(bit device, logic [11:0] addr, output int value);
    logic [31:0] word;
    if (device)
      ahb_device.read(addr, word);
    else
      ahb_host.read(addr, word);
    value = int'(word);
  endtask

  // No link errors and no replays in either unit, the USB counters as the partners saw them,
  // and every frame that one unit sent taken by the other
  task automatic check_clean_links(string what);
    int frames_tx;
    int frames_rx;
    for (int side = 0; side < 2; side++) begin
      // A device may still be sending a packet that a prefetch asked for, whose LGOOD is on its
      // way, so the count is read again a few times before it fails.
      for (int tries = 0; tries < 4; tries++) begin
        int headers;
        read_counter(side, CNT_USB_HEADERS_RX, headers);
        if (headers == (side ? usb_device.lgood_received : usb_host.lgood_received))
          break;
        pcs_cycles(700 + 2 * fiber_words);
      end
      check_counter(side, CNT_USB_HEADERS_RX, side ? usb_device.lgood_received : usb_host.lgood_received,
                    "USB_HEADERS_RX");
      check_counter(side, CNT_USB_CRC_ERRORS, 0, "USB_CRC_ERRORS");
      check_counter(side, CNT_USB_LBAD_SENT, 0, "USB_LBAD_SENT");
      check_counter(side, CNT_USB_RETRIES, 0, "USB_RETRIES");
      check_counter(side, CNT_FIB_REPLAYS, 0, "FIB_REPLAYS");
      check_counter(side, CNT_FIB_ERRORS, 0, "FIB_ERRORS");
      check_counter(side, CNT_CONTEXT_MISSES, 0, "CONTEXT_MISSES");
      check_counter(side, CNT_PAYLOAD_ABORTS, 0, "PAYLOAD_ABORTS");
      check_counter(side, CNT_NRDY_SENT, side ? usb_device.nrdy_received : usb_host.nrdy_received, "NRDY_SENT");
      check_counter(side, CNT_ERDY_SENT, side ? usb_device.erdy_received : usb_host.erdy_received, "ERDY_SENT");
      // A device side may still send prefetched packets that the host never reads.
      for (int tries = 0; tries < 4; tries++) begin
        read_counter(side, CNT_FIB_FRAMES_TX, frames_tx);
        read_counter(!side, CNT_FIB_FRAMES_RX, frames_rx);
        if (frames_tx == frames_rx)
          break;
        pcs_cycles(700 + 2 * fiber_words);
      end
      if (frames_tx != frames_rx)
        fail($sformatf("%s: the %s-side unit sent %0d frames and the other took %0d", what,
                       side ? "device" : "host", frames_tx, frames_rx));
    end
    if (usb_host.recoveries != host_recoveries || usb_device.recoveries != device_recoveries)
      fail($sformatf("%s: %0d Recoveries at the host's port and %0d at the device's after bring-up", what,
                     usb_host.recoveries - host_recoveries, usb_device.recoveries - device_recoveries));
  endtask

  // both USB partners have nothing left to send or to have acknowledged, and the last frames
  // and ACK frames have crossed the fiber
  task automatic wait_quiet(string what);
    int n;
    n = 0;
    while ((usb_host.rb.size() > 0 || usb_host.pending_q.size() > 0 || usb_device.rb.size() > 0
            || usb_device.pending_q.size() > 0) && n < 20000) begin
      pcs_cycles(16);
      n += 16;
    end
    if (n >= 20000)
      fail($sformatf("%s: the USB links did not drain", what));
    pcs_cycles(700 + 2 * fiber_words);
  endtask

  // Bulk streams of one endpoint through both units, 200 packets of 1,024 bytes. The figure is
  // the mean spacing of packets 50 to 150 at the receiving USB port.
  localparam int STREAM_PACKETS = 200;
  localparam int FIGURE_FIRST = 50;
  localparam int FIGURE_LAST = 150;

  // data packets of one endpoint that a partner put on the link, resends included
  function automatic int data_packets_sent(bit device, logic [11:0] stream);
    int count;
    count = 0;
    if (device) begin
      foreach (usb_device.sent_log[k])
        if (hdr_type(usb_device.sent_log[k]) == TYPE_DPH && hdr_stream(usb_device.sent_log[k]) == stream)
          count++;
    end
    else begin
      foreach (usb_host.sent_log[k])
        if (hdr_type(usb_host.sent_log[k]) == TYPE_DPH && hdr_stream(usb_host.sent_log[k]) == stream)
          count++;
    end
    return count;
  endfunction

  // mean pcs_clk cycles a packet between two packets of a stream
  // The figures that the README and the integration notes give for two units, in pcs_clk cycles a
  // 1,024-byte packet, by fiber delay in words. A stream may not be slower. Line rate (289) is
  // missed on every fiber and is the single-unit line_rate part's listed miss, so it is only
  // reported here.
  function automatic int stated_cycles(bit in_direction, int words);
    case (words)
      8, 500: return in_direction ? 301 : 303;
      1250:   return in_direction ? 301 : 468;
      1750:   return in_direction ? 318 : 593;
      1875:   return in_direction ? 335 : 628;
      2000:   return in_direction ? 353 : 663;
      default:      return 0;
    endcase
  endfunction

  function automatic real stream_figure(longint unsigned times[$], int first, int last, string name, bit in_direction,
                                        int words);
    real figure;
    int stated;
    figure = real'(times[last] - times[first]) / real'(last - first);
    stated = stated_cycles(in_direction, words);
    $display("FIGURE %s %0.1f", name, figure);
    if (figure > real'(LINE_RATE_CYCLES))
      $display("%s: %0.1f pcs cycles a 1,024-byte packet, line rate %0d missed", name, figure, LINE_RATE_CYCLES);
    if (stated == 0)
      $display("%s: no figure is stated for a fiber of %0d words", name, words);
    else if (figure > real'(stated))
      fail($sformatf("%s: %0.1f pcs cycles a 1,024-byte packet, the documents state %0d", name, figure, stated));
    return figure;
  endfunction

  // The partners' logs of headers sent and taken, merged in time order over one stretch
  task automatic trace_headers(longint unsigned from, longint unsigned to);
    int next[4];
    string label[4];
    label = '{"host sends  ", "host takes  ", "device sends", "device takes"};
    next = '{0, 0, 0, 0};
    forever begin
      longint unsigned cycle[4];
      logic [95:0] header[4];
      int first;
      cycle = '{default: 64'hFFFF_FFFF_FFFF_FFFF};
      if (next[0] < usb_host.sent_log.size()) begin
        cycle[0] = usb_host.sent_cycle[next[0]];
        header[0] = usb_host.sent_log[next[0]];
      end
      if (next[1] < usb_host.taken_log.size()) begin
        cycle[1] = usb_host.taken_cycle[next[1]];
        header[1] = usb_host.taken_log[next[1]];
      end
      if (next[2] < usb_device.sent_log.size()) begin
        cycle[2] = usb_device.sent_cycle[next[2]];
        header[2] = usb_device.sent_log[next[2]];
      end
      if (next[3] < usb_device.taken_log.size()) begin
        cycle[3] = usb_device.taken_cycle[next[3]];
        header[3] = usb_device.taken_log[next[3]];
      end
      first = 0;
      for (int k = 1; k < 4; k++)
        if (cycle[k] < cycle[first])
          first = k;
      if (cycle[first] > to)
        break;
      if (cycle[first] >= from)
        $display("trace %0d %s %s", cycle[first], label[first], hdr_text(header[first]));
      next[first]++;
    end
  endtask

  task automatic trace_stream(longint unsigned times[$]);
    for (int k = 1; k < times.size(); k++)
      $display("trace packet %0d at cycle %0d, %0d after the one before", k, times[k], times[k] - times[k-1]);
    trace_headers(times[FIGURE_FIRST], times[FIGURE_FIRST + 4]);
  endtask

  // runs

  int out_window = 8;
  localparam logic [6:0] STREAM_DEV = 7'd42;

  int fiber_list[$] = '{8, 500, 1250, 1750, 1875, 2000};

  // the fiber lengths of a run, or the one that +fiber_words gives
  function automatic intlist_t fibers(intlist_t list);
    int words;
    if ($value$plusargs("fiber_words=%d", words))
      return '{words};
    return list;
  endfunction

  task automatic out_rate(int words);
    int timeout;
    int host_ep;
    int device_ep;
    int seen;
    int n;
    string name;
    longint unsigned times[$];
    real figure;
    timeout = replay_timeout_for(words);
    name = $sformatf("out_pair_d%0d", words);
    watchdog_ns = $realtime + 1500000.0 + 200.0 * real'(words);
    bring_up(words, timeout);

    device_ep = usb_device.ep_add(STREAM_DEV, 4'd1, 1'b0, STREAM_PACKETS, 1024, 1);
    host_ep = usb_host.ep_add(STREAM_DEV, 4'd1, 1'b0, STREAM_PACKETS, 1024, out_window);
    seen = 0;
    n = 0;
    while (times.size() < STREAM_PACKETS && n < 1000 * STREAM_PACKETS) begin
      pcs_cycles(1);
      n++;
      if (usb_device.ep_delivered[device_ep] != seen) begin
        if (usb_device.ep_delivered[device_ep] != seen + 1)
          fail($sformatf("%s: the device's count of packets went from %0d to %0d in one cycle", name, seen,
                         usb_device.ep_delivered[device_ep]));
        seen = usb_device.ep_delivered[device_ep];
        times.push_back(usb_device.cycle);
      end
    end
    if (times.size() < STREAM_PACKETS) begin
      fail($sformatf("%s: %0d of %0d OUT packets reached the device", name, times.size(), STREAM_PACKETS));
      report_state();
      return;
    end
    n = 0;
    while (usb_host.ep_acked[host_ep] < STREAM_PACKETS && n < 20000) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_host.ep_acked[host_ep] != STREAM_PACKETS)
      fail($sformatf("%s: the host had %0d of %0d packets acknowledged", name, usb_host.ep_acked[host_ep],
                     STREAM_PACKETS));
    if ($test$plusargs("trace"))
      trace_stream(times);
    figure = stream_figure(times, FIGURE_FIRST, FIGURE_LAST, name, 1'b0, words);
    $display("out_rate_pair: fiber %0d words each way, round trip %0.3f us, REPLAY_TIMEOUT %0d: %0.1f pcs_clk cycles a packet at the device's port (packets %0d to %0d); host got %0d NRDY and %0d ERDY and sent %0d data packets for %0d",
             words, round_trip_us(words), timeout, figure, FIGURE_FIRST, FIGURE_LAST, usb_host.ep_nrdy[host_ep],
             usb_host.ep_erdy[host_ep], data_packets_sent(0, {1'b0, STREAM_DEV, 4'd1}), STREAM_PACKETS);
    wait_quiet(name);
    check_clean_links(name);
  endtask

  task automatic in_rate(int words);
    int timeout;
    int host_ep;
    int device_ep;
    int seen;
    int n;
    string name;
    longint unsigned times[$];
    real figure;
    timeout = replay_timeout_for(words);
    name = $sformatf("in_pair_d%0d", words);
    watchdog_ns = $realtime + 1500000.0 + 200.0 * real'(words);
    bring_up(words, timeout);

    // The device has more packets than the host reads, so that every ask of the device side finds one.
    device_ep = usb_device.ep_add(STREAM_DEV, 4'd2, 1'b1, STREAM_PACKETS + 16, 1024, 1);
    host_ep = usb_host.ep_add(STREAM_DEV, 4'd2, 1'b1, STREAM_PACKETS, 1024, 1);
    seen = 0;
    n = 0;
    while (times.size() < STREAM_PACKETS && n < 1000 * STREAM_PACKETS) begin
      pcs_cycles(1);
      n++;
      if (usb_host.ep_next[host_ep] != seen) begin
        if (usb_host.ep_next[host_ep] != seen + 1)
          fail($sformatf("%s: the host's count of packets went from %0d to %0d in one cycle", name, seen,
                         usb_host.ep_next[host_ep]));
        seen = usb_host.ep_next[host_ep];
        times.push_back(usb_host.cycle);
      end
    end
    if (times.size() < STREAM_PACKETS) begin
      fail($sformatf("%s: %0d of %0d IN packets reached the host", name, times.size(), STREAM_PACKETS));
      report_state();
      return;
    end
    if ($test$plusargs("trace"))
      trace_stream(times);
    figure = stream_figure(times, FIGURE_FIRST, FIGURE_LAST, name, 1'b1, words);
    $display("in_rate_pair: fiber %0d words each way, round trip %0.3f us, REPLAY_TIMEOUT %0d: %0.1f pcs_clk cycles a packet at the host's port (packets %0d to %0d); host got %0d NRDY and %0d ERDY, the device sent %0d data packets",
             words, round_trip_us(words), timeout, figure, FIGURE_FIRST, FIGURE_LAST, usb_host.ep_nrdy[host_ep],
             usb_host.ep_erdy[host_ep], data_packets_sent(1, {1'b1, STREAM_DEV, 4'd2}));
    wait_quiet(name);
    check_clean_links(name);
  endtask

  task automatic run_rates(bit in_direction);
    int list[$];
    list = fibers(fiber_list);
    foreach (list[k])
      if (in_direction)
        in_rate(list[k]);
      else
        out_rate(list[k]);
  endtask

  // Control transfer without data stage from the host: the SETUP on endpoint 0, which the host
  // side acknowledges, then the STATUS once the SETUP is acknowledged, and the device's answer
  // to the STATUS (TP ACK with SeqNum 1 and NumP 0), which crosses back to the host.
  int control_host_ep = -1;
  logic [95:0] control_status;
  logic [95:0] control_answer;

  task automatic start_control(logic [6:0] dev, logic [63:0] request);
    request_bytes[{stream_of(dev, 4'd0, 1'b0), SETUP_INDEX}] = request;
    // the device counts no SETUP as a delivered packet
    void'(usb_device.ep_add(dev, 4'd0, 1'b0, 0, 8, 1));
    control_host_ep = usb_host.ep_add(dev, 4'd0, 1'b0, 1, 8, 1);
    usb_host.ep_setup[control_host_ep] = 1;
    usb_host.ep_payload_base[control_host_ep] = SETUP_INDEX;
    control_status = make_tp(dev, 4'd0, 1'b0, SUB_STATUS, 5'd0, 5'd0, 1'b0);
    control_answer = make_tp(dev, 4'd0, 1'b0, SUB_ACK, 5'd1, 5'd0, 1'b0);
  endtask

  // one step of the control transfer a cycle: 0 waits for the SETUP's ACK, 1 for the STATUS at
  // the device, 2 for the answer at the host, 3 is done
  function automatic int control_step(int step);
    if (step == 0 && usb_host.ep_acked[control_host_ep] == 1) begin
      usb_device.expect_hdr_q.push_back(control_status);
      usb_host.send_header(control_status);
      return 1;
    end
    if (step == 1 && usb_device.expect_hdr_q.size() == 0) begin
      usb_host.expect_hdr_q.push_back(control_answer);
      usb_device.send_header(control_answer);
      return 2;
    end
    if (step == 2 && usb_host.expect_hdr_q.size() == 0)
      return 3;
    return step;
  endfunction

  function automatic logic [11:0] stream_of(logic [6:0] dev, logic [3:0] ep, logic dir);
    return {dir, dev, ep};
  endfunction

  // SeqNums of the data packets of one stream that the device has taken, in order
  function automatic string device_sequence(logic [11:0] stream);
    string text;
    text = "";
    foreach (usb_device.taken_log[k])
      if (hdr_type(usb_device.taken_log[k]) == TYPE_DPH && hdr_stream(usb_device.taken_log[k]) == stream)
        text = {text, $sformatf(" %0d", hdr_seq(usb_device.taken_log[k]))};
    return text;
  endfunction

  // Two OUT endpoints held by their device at once, A (1) and C (3), each written by the host
  // until the host side answers NRDY. A may take 14 of the device side's slots and C one, so
  // the last slot carries the SETUP, which must cross within a fiber delay and a margin, and then
  // the packet of endpoint B (2), which waits for the SETUP's slot to come back and must cross
  // within three. The STATUS must be answered. After the device's ERDYs both endpoints must go
  // on once and in order.
  localparam int HELD_FAR_SLOTS = 15;
  localparam int HELD_PACKETS = 24;
  localparam int HELD_MARGIN = 1000;
  localparam logic [63:0] SET_REMOTE_WAKEUP = 64'h0000_0000_0001_0300;

  task automatic two_held(int words, int length);
    logic [6:0] dev;
    int timeout;
    int host_a;
    int host_c;
    int host_b;
    int device_a;
    int device_b;
    int device_c;
    int taken_a;
    int taken_c;
    int setups;
    int crossed;
    int setup_crossed;
    int other_crossed;
    int answered;
    int step;
    int n;
    int known_a;
    int known_c;
    longint unsigned crossed_a;
    longint unsigned crossed_c;
    string what;
    dev = 7'd61;
    timeout = replay_timeout_for(words);
    what = $sformatf("two_held_pair: %0d words, %0d-byte packets", words, length);
    watchdog_ns = $realtime + 3000000.0 + 2000.0 * real'(words);
    bring_up(words, timeout);

    // A until the host side answers NRDY, then C the same way
    device_a = usb_device.ep_add(dev, 4'd1, 1'b0, HELD_PACKETS, length, 1);
    device_c = usb_device.ep_add(dev, 4'd3, 1'b0, HELD_PACKETS, length, 1);
    usb_device.ep_busy[device_a] = 1;
    usb_device.ep_busy[device_c] = 1;
    // The host side may give a held endpoint an ERDY until the device's NRDY has crossed, when a
    // context that kept a far slot in reserve gives it up. The ERDYs are counted once the NRDY
    // is surely back, as three_held_pair waits for it.
    host_a = usb_host.ep_add(dev, 4'd1, 1'b0, HELD_PACKETS, length, 1);
    crossed_a = usb_host.cycle + longint'(3000 + 2 * words);
    n = 0;
    while (usb_host.ep_nrdy[host_a] == 0 && n < 20000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_host.ep_nrdy[host_a] == 0)
      fail($sformatf("%s: the host side took %0d packets of held endpoint A and answered no NRDY", what,
                     usb_host.ep_acked[host_a]));
    host_c = usb_host.ep_add(dev, 4'd3, 1'b0, HELD_PACKETS, length, 1);
    crossed_c = usb_host.cycle + longint'(3000 + 2 * words);
    n = 0;
    while (usb_host.ep_nrdy[host_c] == 0 && n < 20000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_host.ep_nrdy[host_c] == 0)
      fail($sformatf("%s: the host side took %0d packets of held endpoint C and answered no NRDY", what,
                     usb_host.ep_acked[host_c]));
    taken_a = usb_host.ep_acked[host_a];
    taken_c = usb_host.ep_acked[host_c];

    // SETUP and B while both are held
    setups = usb_device.setups_received;
    start_control(dev, SET_REMOTE_WAKEUP);
    device_b = usb_device.ep_add(dev, 4'd2, 1'b0, 1, 100, 1);
    host_b = usb_host.ep_add(dev, 4'd2, 1'b0, 1, 100, 1);
    crossed = -1;
    setup_crossed = -1;
    other_crossed = -1;
    answered = -1;
    known_a = -1;
    known_c = -1;
    step = 0;
    n = 0;
    while ((answered < 0 || other_crossed < 0 || known_a < 0 || known_c < 0) && n < 4 * (words + HELD_MARGIN)) begin
      if (known_a < 0 && usb_host.cycle >= crossed_a)
        known_a = usb_host.ep_erdy[host_a];
      if (known_c < 0 && usb_host.cycle >= crossed_c)
        known_c = usb_host.ep_erdy[host_c];
      step = control_step(step);
      if (setup_crossed < 0 && usb_device.setups_received > setups)
        setup_crossed = n;
      if (other_crossed < 0 && usb_device.ep_delivered[device_b] == 1)
        other_crossed = n;
      if (crossed < 0 && setup_crossed >= 0 && other_crossed >= 0)
        crossed = n;
      if (answered < 0 && step == 3)
        answered = n;
      pcs_cycles(1);
      n++;
    end
    $display("%s: A took %0d and C %0d of the device side's slots before their NRDY; SETUP across in %0d cycles, B in %0d, STATUS answered in %0d (-1: not within %0d)",
             what, taken_a, taken_c, setup_crossed, other_crossed, answered, 4 * (words + HELD_MARGIN));
    if (taken_a + taken_c > HELD_FAR_SLOTS)
      fail($sformatf("%s: held endpoints A and C took %0d and %0d slots, more than %0d together", what, taken_a,
                     taken_c, HELD_FAR_SLOTS));
    if (setup_crossed < 0 || setup_crossed > words + HELD_MARGIN || other_crossed < 0 || other_crossed > 3 * words + HELD_MARGIN)
      fail($sformatf("%s: the SETUP did not cross in %0d cycles or the packet of B in %0d while A and C were held (SETUP %0d, B %0d of 1; host got %0d and %0d NRDY)",
                     what, words + HELD_MARGIN, 3 * words + HELD_MARGIN, usb_device.setups_received - setups,
                     usb_device.ep_delivered[device_b], usb_host.ep_nrdy[control_host_ep], usb_host.ep_nrdy[host_b]));
    if (answered < 0 || answered > 2 * (words + HELD_MARGIN))
      fail($sformatf("%s: the STATUS was not answered in %0d cycles while A and C were held", what,
                     2 * (words + HELD_MARGIN)));
    if (known_a < 0 || known_c < 0)
      fail($sformatf("%s: the device's NRDYs were not yet back after %0d cycles", what, 4 * (words + HELD_MARGIN)));
    else if (usb_host.ep_erdy[host_a] != known_a || usb_host.ep_erdy[host_c] != known_c)
      fail($sformatf("%s: the host got %0d ERDY for A and %0d for C after the device's NRDYs were back", what,
                     usb_host.ep_erdy[host_a] - known_a, usb_host.ep_erdy[host_c] - known_c));

    // the device's ERDYs, and the rest of A and C once and in order
    usb_device.ep_busy[device_a] = 0;
    usb_device.ep_busy[device_c] = 0;
    n = 0;
    while (!(usb_host.all_done() && usb_device.all_done() && step == 3) && n < 100000 + 40 * words) begin
      step = control_step(step);
      pcs_cycles(1);
      n++;
    end
    if (step != 3)
      fail($sformatf("%s: the control transfer stopped at step %0d after the device's ERDYs", what, step));
    $display("%s: after the ERDYs the device got %0d of A and %0d of C of %0d each, SeqNums of A%s, of C%s", what,
             usb_device.ep_delivered[device_a], usb_device.ep_delivered[device_c], HELD_PACKETS,
             device_sequence(stream_of(dev, 4'd1, 1'b0)), device_sequence(stream_of(dev, 4'd3, 1'b0)));
    if (!(usb_host.all_done() && usb_device.all_done())) begin
      fail($sformatf("%s: A and C not done after the device's ERDYs", what));
      report_state();
      return;
    end
    wait_quiet(what);
    check_clean_links(what);
  endtask

  task automatic run_two_held();
    int list[$];
    list = fibers('{2000, 2300, 2600});
    foreach (list[k]) begin
      two_held(list[k], 1024);
      two_held(list[k], 200);
    end
  endtask

  // The contexts of a unit, from 25 IN requests of distinct endpoints at the host side: those
  // that find a context get NRDY, the others cross unanswered and count as misses. It is
  // measured once a run.
  int contexts_found = 0;

  task automatic find_contexts(output int contexts);
    int answers;
    int n;
    logic [31:0] misses;
    if (contexts_found > 0) begin
      contexts = contexts_found;
      return;
    end
    watchdog_ns = $realtime + 500000.0;
    bring_up(8, replay_timeout_for(8));
    answers = usb_host.unexpected_headers;
    usb_host.checks_relaxed = 1;
    usb_device.checks_relaxed = 1;
    for (int k = 0; k < 25; k++)
      usb_host.send_header(make_tp(7'(30 + k / 15), 4'(1 + k % 15), 1'b1, SUB_ACK, 5'd0, 5'd1, 1'b0));
    n = 0;
    while ((usb_host.pending_q.size() > 0 || usb_host.rb.size() > 0) && n < 8000) begin
      pcs_cycles(8);
      n += 8;
    end
    pcs_cycles(1000);
    usb_host.checks_relaxed = 0;
    usb_device.checks_relaxed = 0;
    ahb_host.read(CNT_CONTEXT_MISSES, misses);
    contexts = 25 - int'(misses);
    answers = usb_host.unexpected_headers - answers;
    if (answers != contexts)
      fail($sformatf("%0d answers for %0d requests that found a context", answers, contexts));
    contexts_found = contexts;
  endtask

  // Three OUT endpoints held by their device at once, A (3), C (4) and D (7), each written by
  // the host until the host side answers NRDY. Two far slots are kept for control transfers and
  // every context that holds none keeps one for its first packet, so A, C and D together may
  // take the device side's slots less those two and one for each context still free. Once the
  // device's NRDYs have crossed back, the SETUP must cross within a fiber delay and a margin, the
  // packet of endpoint B (2) within three, and the STATUS be answered within two. After the
  // device's ERDYs all three must go on once and in order.
  localparam int FAR_SLOTS = 16;
  localparam int CONTROL_SLOTS = 2;

  task automatic three_held(int words, int length);
    logic [6:0] dev;
    logic [3:0] numbers[3];
    int host_held[3];
    int device_held[3];
    int taken[3];
    int contexts;
    int bound;
    int total;
    int erdys;
    int timeout;
    int host_b;
    int device_b;
    int setups;
    int setup_crossed;
    int other_crossed;
    int answered;
    int step;
    int n;
    string what;
    find_contexts(contexts);
    dev = 7'd63;
    numbers = '{4'd3, 4'd4, 4'd7};
    timeout = replay_timeout_for(words);
    what = $sformatf("three_held_pair: %0d words, %0d-byte packets", words, length);
    watchdog_ns = $realtime + 3000000.0 + 2000.0 * real'(words);
    bring_up(words, timeout);

    // A, C and D in turn, each until the host side answers NRDY
    foreach (numbers[k]) begin
      device_held[k] = usb_device.ep_add(dev, numbers[k], 1'b0, HELD_PACKETS, length, 1);
      usb_device.ep_busy[device_held[k]] = 1;
    end
    total = 0;
    foreach (numbers[k]) begin
      host_held[k] = usb_host.ep_add(dev, numbers[k], 1'b0, HELD_PACKETS, length, 1);
      n = 0;
      while (usb_host.ep_nrdy[host_held[k]] == 0 && n < 20000 + 4 * words) begin
        pcs_cycles(1);
        n++;
      end
      taken[k] = usb_host.ep_acked[host_held[k]];
      total += taken[k];
      if (usb_host.ep_nrdy[host_held[k]] == 0)
        fail($sformatf("%s: the host side took %0d packets of held endpoint %0d and answered no NRDY", what, taken[k],
                       numbers[k]));
    end
    bound = FAR_SLOTS - CONTROL_SLOTS - (contexts - 3);

    // SETUP and B once the device's NRDYs are back at the host side
    pcs_cycles(3000 + 2 * words);
    setups = usb_device.setups_received;
    start_control(dev, SET_REMOTE_WAKEUP);
    device_b = usb_device.ep_add(dev, 4'd2, 1'b0, 1, 100, 1);
    host_b = usb_host.ep_add(dev, 4'd2, 1'b0, 1, 100, 1);
    setup_crossed = -1;
    other_crossed = -1;
    answered = -1;
    step = 0;
    n = 0;
    while ((answered < 0 || setup_crossed < 0 || other_crossed < 0) && n < 4 * (words + HELD_MARGIN)) begin
      step = control_step(step);
      if (setup_crossed < 0 && usb_device.setups_received > setups)
        setup_crossed = n;
      if (other_crossed < 0 && usb_device.ep_delivered[device_b] == 1)
        other_crossed = n;
      if (answered < 0 && step == 3)
        answered = n;
      pcs_cycles(1);
      n++;
    end
    erdys = 0;
    foreach (host_held[k])
      erdys += usb_host.ep_erdy[host_held[k]];
    $display("%s: A, C and D took %0d, %0d and %0d of the device side's slots before their NRDYs, %0d together, rule %0d with %0d contexts; SETUP across in %0d cycles, B in %0d, STATUS answered in %0d (-1: not within %0d)",
             what, taken[0], taken[1], taken[2], total, bound, contexts, setup_crossed, other_crossed, answered,
             4 * (words + HELD_MARGIN));
    if (total > bound)
      fail($sformatf("%s: held endpoints A, C and D took %0d, %0d and %0d slots, %0d together, more than the %0d that %0d contexts leave",
                     what, taken[0], taken[1], taken[2], total, bound, contexts));
    if (setup_crossed < 0 || setup_crossed > words + HELD_MARGIN)
      fail($sformatf("%s: the SETUP did not cross in %0d cycles while A, C and D were held (in %0d, host got %0d NRDY)",
                     what, words + HELD_MARGIN, setup_crossed, usb_host.ep_nrdy[control_host_ep]));
    if (other_crossed < 0 || other_crossed > 3 * words + HELD_MARGIN)
      fail($sformatf("%s: the packet of B did not cross in %0d cycles while A, C and D were held (in %0d, host got %0d NRDY)",
                     what, 3 * words + HELD_MARGIN, other_crossed, usb_host.ep_nrdy[host_b]));
    if (answered < 0 || answered > 2 * (words + HELD_MARGIN))
      fail($sformatf("%s: the STATUS was not answered in %0d cycles while A, C and D were held (in %0d)", what,
                     2 * (words + HELD_MARGIN), answered));
    if (erdys != 0)
      fail($sformatf("%s: the host got %0d ERDY for A, C and D while the device held them", what, erdys));

    // the device's ERDYs, then A, C and D once and in order
    foreach (device_held[k])
      usb_device.ep_busy[device_held[k]] = 0;
    n = 0;
    while (!(usb_host.all_done() && usb_device.all_done() && step == 3) && n < 150000 + 60 * words) begin
      step = control_step(step);
      pcs_cycles(1);
      n++;
    end
    if (step != 3)
      fail($sformatf("%s: the control transfer stopped at step %0d after the device's ERDYs", what, step));
    $display("%s: after the ERDYs the device got %0d of A, %0d of C and %0d of D of %0d each, SeqNums of A%s, of C%s, of D%s",
             what, usb_device.ep_delivered[device_held[0]], usb_device.ep_delivered[device_held[1]],
             usb_device.ep_delivered[device_held[2]], HELD_PACKETS, device_sequence(stream_of(dev, numbers[0], 1'b0)),
             device_sequence(stream_of(dev, numbers[1], 1'b0)), device_sequence(stream_of(dev, numbers[2], 1'b0)));
    if (!(usb_host.all_done() && usb_device.all_done())) begin
      fail($sformatf("%s: A, C and D not done after the device's ERDYs", what));
      report_state();
      return;
    end
    wait_quiet(what);
    check_clean_links(what);
  endtask

  task automatic run_three_held();
    int list[$];
    list = fibers('{2000, 2234});
    foreach (list[k]) begin
      three_held(list[k], 1024);
      three_held(list[k], 200);
    end
  endtask

  // SetInterface to interface 1 while OUT endpoint W (5) of another interface is held by its
  // device with packets 0 to 2 at the device side (two queued, one parked). Only the endpoints
  // of interface 1 restart, so W's packets 0 to 5 must all reach the device once and in order.
  // Endpoint X (1) of interface 1 moved two packets before the request and holds nothing; the
  // host restarts it at SeqNum 0 and its packets 0 and 1 must reach the device.
  localparam logic [63:0] SET_INTERFACE = 64'h0000_0001_0001_0B01;  // SetInterface, alternate 1 of interface 1
  localparam int SET_INTERFACE_TIMEOUT = 3000;

  task automatic set_interface(int words);
    logic [6:0] dev;
    int host_w;
    int host_x;
    int device_w;
    int device_x;
    int step;
    int n;
    string what;
    dev = 7'd62;
    what = $sformatf("set_interface_pair: %0d words", words);
    watchdog_ns = $realtime + 1000000.0 + 200.0 * real'(words);
    bring_up(words, replay_timeout_for(words) > SET_INTERFACE_TIMEOUT ? replay_timeout_for(words)
                                                                       : SET_INTERFACE_TIMEOUT);

    // X moves two packets
    device_x = usb_device.ep_add(dev, 4'd1, 1'b0, 2, 1024, 1);
    host_x = usb_host.ep_add(dev, 4'd1, 1'b0, 2, 1024, 1);
    n = 0;
    while (!(usb_host.ep_done(host_x) && usb_device.ep_done(device_x)) && n < 20000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_device.ep_delivered[device_x] != 2)
      fail($sformatf("%s: %0d of 2 packets of X reached the device before the request", what,
                     usb_device.ep_delivered[device_x]));

    // W's packets 0 to 2, the device answers packet 0 NRDY
    device_w = usb_device.ep_add(dev, 4'd5, 1'b0, 6, 512, 1);
    usb_device.ep_vary[device_w] = 1;
    usb_device.ep_busy[device_w] = 1;
    host_w = usb_host.ep_add(dev, 4'd5, 1'b0, 3, 512, 1);
    usb_host.ep_vary[host_w] = 1;
    n = 0;
    while (!(usb_host.ep_acked[host_w] == 3 && usb_device.ep_nrdy_given[device_w] > 0) && n < 20000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_device.ep_nrdy_given[device_w] == 0)
      fail($sformatf("%s: packet 0 of W never reached the device (host acknowledged %0d)", what,
                     usb_host.ep_acked[host_w]));
    pcs_cycles(2 * words + 500);

    // SetInterface, its STATUS and the device's answer
    start_control(dev, SET_INTERFACE);
    step = 0;
    n = 0;
    while (step != 3 && n < 20000 + 4 * words) begin
      step = control_step(step);
      pcs_cycles(1);
      n++;
    end
    if (step != 3)
      fail($sformatf("%s: the SetInterface transfer stopped at step %0d", what, step));
    pcs_cycles(2 * words + 500);

    // the device's ERDY for W, then W's packets 3 to 5, and X from SeqNum 0
    usb_device.ep_busy[device_w] = 0;
    n = 0;
    while (usb_device.ep_owes_erdy[device_w] && n < 2000) begin
      pcs_cycles(1);
      n++;
    end
    usb_host.ep_total[host_w] = 6;
    usb_host.restart_ep(host_x);
    usb_device.restart_ep(device_x);
    n = 0;
    while (!(usb_host.all_done() && usb_device.all_done()) && n < 40000 + 8 * words) begin
      pcs_cycles(16);
      n += 16;
    end
    $display("%s: the device got %0d of W's 6 packets, SeqNums%s; %0d of X's 2 packets after the request", what,
             usb_device.ep_delivered[device_w], device_sequence(stream_of(dev, 4'd5, 1'b0)),
             usb_device.ep_delivered[device_x]);
    if (usb_device.ep_delivered[device_w] != 6)
      fail($sformatf("%s: %0d of W's 6 packets reached the device", what, usb_device.ep_delivered[device_w]));
    if (usb_device.ep_delivered[device_x] != 2)
      fail($sformatf("%s: %0d of X's 2 packets after the request reached the device", what,
                     usb_device.ep_delivered[device_x]));
    if (!(usb_host.all_done() && usb_device.all_done())) begin
      report_state();
      return;
    end
    wait_quiet(what);
    check_clean_links(what);
  endtask

  task automatic run_set_interface();
    int list[$];
    list = fibers('{40, 340});
    foreach (list[k])
      set_interface(list[k]);
  endtask

  // SetInterface on a device with two interfaces, through both units. The host reads the
  // configuration descriptor and sets configuration 1 first. Bulk IN endpoint X (0x8F) belongs
  // to interface 0 and bulk OUT endpoint V (0x0C) to interface 1, whose alternate setting 1 adds
  // bulk IN endpoint 0x83. Selecting alternate setting 1 of interface 1 restarts V alone.
  typedef logic [7:0] bytes_t[$];
  localparam logic [15:0] DESCRIPTOR_INDEX = 16'hFFE0;  // payload index of the descriptor's packet
  localparam int DESCRIPTOR_LENGTH = 88;
  localparam int INTERFACE_PACKETS = 48;
  localparam int INTERFACE_SERVE = 20000;   // pcs cycles for the packets after the request, plus eight fiber delays
  localparam logic [63:0] SET_CONFIGURATION = 64'h0000_0000_0001_0900;  // SetConfiguration(1)

  function automatic bytes_t interface_descriptor();
    return '{8'h09, 8'h02, 8'h58, 8'h00, 8'h02, 8'h01, 8'h00, 8'h80, 8'h32,  // configuration, 88 bytes
             8'h09, 8'h04, 8'h00, 8'h00, 8'h01, 8'hFF, 8'h00, 8'h00, 8'h00,  // interface 0, setting 0
             8'h07, 8'h05, 8'h8F, 8'h02, 8'h00, 8'h04, 8'h00,                // bulk IN 0x8F, 1,024 bytes
             8'h06, 8'h30, 8'h0F, 8'h00, 8'h00, 8'h00,                       // companion, bursts of 16
             8'h09, 8'h04, 8'h01, 8'h00, 8'h01, 8'hFF, 8'h00, 8'h00, 8'h00,  // interface 1, setting 0
             8'h07, 8'h05, 8'h0C, 8'h02, 8'h00, 8'h04, 8'h00,                // bulk OUT 0x0C
             8'h06, 8'h30, 8'h0F, 8'h00, 8'h00, 8'h00,
             8'h09, 8'h04, 8'h01, 8'h01, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,  // interface 1, setting 1
             8'h07, 8'h05, 8'h0C, 8'h02, 8'h00, 8'h04, 8'h00,                // bulk OUT 0x0C
             8'h06, 8'h30, 8'h0F, 8'h00, 8'h00, 8'h00,
             8'h07, 8'h05, 8'h83, 8'h02, 8'h00, 8'h04, 8'h00,                // bulk IN 0x83
             8'h06, 8'h30, 8'h0F, 8'h00, 8'h00, 8'h00};
  endfunction

  // GET_DESCRIPTOR(CONFIGURATION) for wLength bytes
  function automatic logic [63:0] get_configuration(logic [15:0] length);
    return {length, 16'h0000, 16'h0200, 8'h06, 8'h80};
  endfunction

  // DW0_DW1 of a header
  function automatic string dw_text(logic [95:0] h);
    return $sformatf("%h_%h", h[31:0], h[63:32]);
  endfunction

  // a control transfer without data stage, to the device's answer to its STATUS at the host
  task automatic control_request(logic [6:0] dev, logic [63:0] request, string what);
    int step;
    int n;
    start_control(dev, request);
    step = 0;
    n = 0;
    while (step != 3 && n < 20000 + 4 * fiber_words) begin
      step = control_step(step);
      pcs_cycles(1);
      n++;
    end
    if (step != 3)
      fail($sformatf("%s: the control transfer of %h stopped at step %0d", what, request, step));
  endtask

  // A control read of the descriptor: the SETUP, the data stage, which the host checks byte by
  // byte and ends with its TP ACK with NumP 0, and the STATUS
  task automatic read_descriptor(logic [6:0] dev, int length, string what);
    int reader;
    int reads;
    int reply;
    int n;
    reply = length < DESCRIPTOR_LENGTH ? length : DESCRIPTOR_LENGTH;
    reads = usb_device.descriptor_reads;
    start_control(dev, get_configuration(16'(length)));
    n = 0;
    while (!(usb_host.ep_acked[control_host_ep] == 1 && usb_device.descriptor_reads > reads) && n < 20000 + 4 * fiber_words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_device.descriptor_reads == reads) begin
      fail($sformatf("%s: GET_DESCRIPTOR for %0d bytes never reached the device", what, length));
      return;
    end

    // the SETUP's entry becomes the read's, with Dir 0 in its headers
    usb_host.ep_wire_dir[control_host_ep] = 1'b1;
    reader = usb_host.ep_add(dev, 4'd0, 1'b1, 1, reply, 1);
    usb_host.ep_wire_dir[reader] = 1'b0;
    usb_host.ep_payload_base[reader] = DESCRIPTOR_INDEX;
    n = 0;
    while (!usb_host.ep_done(reader) && n < 20000 + 4 * fiber_words) begin
      pcs_cycles(1);
      n++;
    end
    if (!usb_host.ep_done(reader)) begin
      fail($sformatf("%s: the host never got the %0d descriptor bytes", what, reply));
      return;
    end

    usb_device.expect_hdr_q.push_back(control_status);
    usb_host.send_header(control_status);
    n = 0;
    while (usb_device.expect_hdr_q.size() != 0 && n < 20000 + 4 * fiber_words) begin
      pcs_cycles(1);
      n++;
    end
    usb_host.expect_hdr_q.push_back(control_answer);
    usb_device.send_header(control_answer);
    n = 0;
    while (usb_host.expect_hdr_q.size() != 0 && n < 20000 + 4 * fiber_words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_device.expect_hdr_q.size() != 0 || usb_host.expect_hdr_q.size() != 0)
      fail($sformatf("%s: the status stage of GET_DESCRIPTOR did not end", what));
  endtask

  // enumeration: the descriptor in one read, or 9 bytes and then all of it, and SetConfiguration
  task automatic enumerate(logic [6:0] dev, bit split, string what);
    usb_host.descriptor_bytes = interface_descriptor();
    usb_host.descriptor_key = {stream_of(dev, 4'd0, 1'b0), DESCRIPTOR_INDEX};
    usb_device.descriptor_bytes = interface_descriptor();
    usb_device.descriptor_key = {stream_of(dev, 4'd0, 1'b0), DESCRIPTOR_INDEX};
    if (split)
      read_descriptor(dev, 9, what);
    read_descriptor(dev, split ? DESCRIPTOR_LENGTH : 255, what);
    control_request(dev, SET_CONFIGURATION, what);
  endtask

  // X at the wrap of its numbering. The host reads packets 0 to 31, and the device answers the
  // device side's ask ahead for packet 0 with NRDY. The STATUS of SetInterface reaches the
  // device, and the host then takes packet 31 and asks for packet 0 as the device answers the
  // STATUS and sends its ERDY. The device side has then asked for packet 0 and acknowledged it
  // when the host's forwarded request arrives. That request must not ask the device again, and
  // the host must get every packet of X once and in order.
  task automatic interface_in_pair(int words);
    logic [6:0] dev;
    int host_x;
    int device_x;
    int step;
    int n;
    string what;
    dev = 7'd63;
    what = $sformatf("interface_in_pair: %0d words", words);
    watchdog_ns = $realtime + 3000000.0 + 400.0 * real'(words);
    bring_up(words, replay_timeout_for(words));
    enumerate(dev, 1, what);

    // packets 0 to 31, then NRDY
    device_x = usb_device.ep_add(dev, 4'd15, 1'b1, INTERFACE_PACKETS + 16, 512, 1);
    usb_device.ep_vary[device_x] = 1;
    usb_device.ep_strict_asks[device_x] = 1;
    host_x = usb_host.ep_add(dev, 4'd15, 1'b1, INTERFACE_PACKETS, 512, 1);
    usb_host.ep_vary[host_x] = 1;
    usb_host.ep_request_hold[host_x] = 32;
    n = 0;
    while (usb_device.ep_next[device_x] < 32 && n < 100000 + 40 * words) begin
      pcs_cycles(1);
      n++;
    end
    usb_device.ep_busy[device_x] = 1;
    n = 0;
    while (!(usb_host.ep_next[host_x] == 32 && usb_device.ep_nrdy_given[device_x] > 0) && n < 20000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_host.ep_next[host_x] != 32 || usb_device.ep_nrdy_given[device_x] == 0) begin
      fail($sformatf("%s: the host read %0d of X's packets 0 to 31, and the device answered %0d asks with NRDY",
                     what, usb_host.ep_next[host_x], usb_device.ep_nrdy_given[device_x]));
      report_state();
      return;
    end

    // SetInterface up to its STATUS at the device
    start_control(dev, SET_INTERFACE);
    step = 0;
    n = 0;
    while (step == 0 && n < 20000 + 4 * words) begin
      step = control_step(step);
      pcs_cycles(1);
      n++;
    end
    while (usb_device.expect_hdr_q.size() != 0 && n < 20000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    if (step != 1 || usb_device.expect_hdr_q.size() != 0)
      fail($sformatf("%s: the STATUS of SetInterface did not reach the device", what));

    // the host's request for packet 0, the device's answer to the STATUS and its ERDY
    usb_host.ep_request_hold[host_x] = -1;
    usb_device.ep_busy[device_x] = 0;
    step = control_step(step);
    n = 0;
    while (!(step == 3 && usb_host.ep_done(host_x)) && n < INTERFACE_SERVE + 8 * words) begin
      step = control_step(step);
      pcs_cycles(1);
      n++;
    end
    $display("%s: the host read %0d of X's %0d packets, %0d twice, in %0d cycles after the device's ERDY; the device was asked %0d times again for a packet that it had had acknowledged",
             what, usb_host.ep_next[host_x], INTERFACE_PACKETS, usb_host.ep_duplicates[host_x], n,
             usb_device.ep_back_asks[device_x]);
    if (usb_device.ep_back_asks[device_x] > 0)
      fail($sformatf("%s: the device side asked the device again for X's packet 0 with %s (SeqNum %0d, NumP %0d, Retry %0d) after acknowledging packet 0",
                     what, dw_text(usb_device.back_ask_log[0]), hdr_seq(usb_device.back_ask_log[0]),
                     hdr_nump(usb_device.back_ask_log[0]), hdr_retry(usb_device.back_ask_log[0])));
    if (step != 3)
      fail($sformatf("%s: the SetInterface transfer stopped at step %0d", what, step));
    if (!usb_host.ep_done(host_x) || usb_host.ep_duplicates[host_x] != 0) begin
      fail($sformatf("%s: after SetInterface the host read %0d of X's %0d packets in %0d cycles, %0d of them twice",
                     what, usb_host.ep_next[host_x], INTERFACE_PACKETS, INTERFACE_SERVE + 8 * words,
                     usb_host.ep_duplicates[host_x]));
      report_state();
      return;
    end
    wait_quiet(what);
    check_clean_links(what);
  endtask

  // V has moved packets 0 to 29, and the device answers packet 30 with NRDY, so that packets 30
  // and 31, both acknowledged to the host, wait at the device side when SetInterface restarts
  // V. The device sends no ERDY, or the ERDY that it owed, and the host goes on with new packets
  // 0 to 2. They must reach the device in order, and packets 30 and 31 must never reach it.
  task automatic interface_out_pair(int words, bit erdy);
    logic [6:0] dev;
    int host_v;
    int device_v;
    int log_start;
    int first;
    int n;
    string what;
    dev = 7'(64 + erdy);
    what = $sformatf("interface_out_pair: %0d words, no ERDY", words);
    if (erdy)
      what = $sformatf("interface_out_pair: %0d words, ERDY after the request", words);
    watchdog_ns = $realtime + 2000000.0 + 200.0 * real'(words);
    bring_up(words, replay_timeout_for(words) > SET_INTERFACE_TIMEOUT ? replay_timeout_for(words)
                                                                       : SET_INTERFACE_TIMEOUT);
    enumerate(dev, 0, what);

    // packets 0 to 29, then 30 and 31 held by the device
    device_v = usb_device.ep_add(dev, 4'd12, 1'b0, 32, 512, 1);
    usb_device.ep_vary[device_v] = 1;
    host_v = usb_host.ep_add(dev, 4'd12, 1'b0, 30, 512, 1);
    usb_host.ep_vary[host_v] = 1;
    n = 0;
    while (!(usb_host.ep_acked[host_v] == 30 && usb_device.ep_delivered[device_v] == 30) && n < 40000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    pcs_cycles(2 * words + 500);
    usb_device.ep_busy[device_v] = 1;
    usb_host.ep_total[host_v] = 32;
    n = 0;
    while (!(usb_host.ep_acked[host_v] == 32 && usb_device.ep_nrdy_given[device_v] > 0) && n < 20000 + 4 * words) begin
      pcs_cycles(1);
      n++;
    end
    if (usb_host.ep_acked[host_v] != 32 || usb_device.ep_nrdy_given[device_v] == 0) begin
      fail($sformatf("%s: the host had %0d of V's packets 0 to 31 acknowledged, the device took %0d and answered %0d NRDY",
                     what, usb_host.ep_acked[host_v], usb_device.ep_delivered[device_v],
                     usb_device.ep_nrdy_given[device_v]));
      report_state();
      return;
    end
    pcs_cycles(2 * words + 500);

    // SetInterface, then V from SeqNum 0 at both ends
    control_request(dev, SET_INTERFACE, what);
    log_start = usb_device.dph_log.size();
    usb_device.restart_ep(device_v);
    usb_device.ep_total[device_v] = 3;
    usb_device.ep_owes_erdy[device_v] = erdy;
    usb_device.ep_busy[device_v] = 0;
    usb_host.restart_ep(host_v);
    usb_host.ep_total[host_v] = 3;
    n = 0;
    while (!(usb_device.ep_delivered[device_v] == 3 && usb_host.ep_acked[host_v] == 3) && n < INTERFACE_SERVE + 8 * words) begin
      pcs_cycles(1);
      n++;
    end
    first = -1;
    for (int i = log_start; i < usb_device.dph_log.size(); i++)
      if (hdr_stream(usb_device.dph_log[i]) == stream_of(dev, 4'd12, 1'b0)) begin
        first = i;
        break;
      end
    $display("%s: the device took %0d of V's 3 new packets in %0d cycles, SeqNums%s, the first DPH of V after the request %s; the host saw %0d acknowledged, %0d NRDY and %0d ERDY",
             what, usb_device.ep_delivered[device_v], n, device_sequence(stream_of(dev, 4'd12, 1'b0)),
             first < 0 ? "none" : hdr_text(usb_device.dph_log[first]), usb_host.ep_acked[host_v],
             usb_host.ep_nrdy[host_v], usb_host.ep_erdy[host_v]);
    if (first >= 0 && hdr_seq(usb_device.dph_log[first]) != 5'd0)
      fail($sformatf("%s: the device got %s (V's old packet %0d) where the new packet 0 was due", what,
                     dw_text(usb_device.dph_log[first]), hdr_seq(usb_device.dph_log[first])));
    if (usb_device.ep_delivered[device_v] != 3 || usb_host.ep_acked[host_v] != 3) begin
      fail($sformatf("%s: after SetInterface the device took %0d of V's 3 new packets in %0d cycles, the host had %0d acknowledged with %0d NRDY and %0d ERDY",
                     what, usb_device.ep_delivered[device_v], INTERFACE_SERVE + 8 * words, usb_host.ep_acked[host_v],
                     usb_host.ep_nrdy[host_v], usb_host.ep_erdy[host_v]));
      report_state();
      return;
    end
    wait_quiet(what);
    check_clean_links(what);
  endtask

  task automatic run_interface_in();
    int list[$];
    list = fibers('{600, 1263, 1500});
    foreach (list[k])
      interface_in_pair(list[k]);
  endtask

  task automatic run_interface_out();
    int list[$];
    list = fibers('{40, 340});
    foreach (list[k]) begin
      interface_out_pair(list[k], 0);
      interface_out_pair(list[k], 1);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("run %s: usb errors %0d host %0d device, ahb errors %0d host %0d device, bench errors %0d", test,
             usb_host.errors, usb_device.errors, ahb_host.errors, ahb_device.errors, tb_errors);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test, total_errors());
    $finish;
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "out_rate_pair";
    if ($value$plusargs("out_window=%d", out_window))
      $display("host window of %0d OUT packets", out_window);
    $display("run %s", test);
    case (test)
      "out_rate_pair": run_rates(0);
      "in_rate_pair":  run_rates(1);
      "two_held_pair": run_two_held();
      "three_held_pair": run_three_held();
      "set_interface_pair": run_set_interface();
      "interface_in_pair": run_interface_in();
      "interface_out_pair": run_interface_out();
      default:         fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        report_state();
        finish_run();
      end
    end
  end

endmodule
