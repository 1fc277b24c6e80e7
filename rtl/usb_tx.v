// USB link transmitter: link layer and payload framing in core_clk, a crossing
// FIFO of 64-bit unit words, and the lane with SKP insertion and scrambler in
// pcs_clk.
module usb_tx (
  input         pcs_clk,
  input         pcs_rst_n,
  input         core_clk,
  input         core_rst_n,
  input         scan_mode,
  input         scan_en,
  input         usb_u0,
  input         usb_recovery,
  input         link_up,
  input         link_resume,
  input  [2:0]  rx_last_seq,
  input         lgood_rx_valid,
  input  [2:0]  lgood_rx_seq,
  input         lcrd_rx_valid,
  input  [1:0]  lcrd_rx_index,
  input         lrty_rx,
  input         lbad_rx,
  input         send_lgood_valid,
  input  [2:0]  send_lgood_seq,
  input         send_lbad,
  input         hq_space_ok,
  input         role,
  input         rx_hdr_valid,
  input  [8:0]  rx_hdr_head,
  output [31:0] usb_tx_data,
  output [3:0]  usb_tx_datak,
  output        usb_recovery_req,
  input         tx_valid,
  input  [95:0] tx_hdr,
  input         tx_has_data,
  input  [3:0]  tx_slot,
  input  [10:0] tx_length,
  output        tx_ready,
  output        rd_start,
  output [3:0]  rd_slot,
  output [7:0]  rd_words,
  input         rd_valid,
  input  [63:0] rd_data,
  input         rd_last,
  output        rd_ready,
  output        tx_done,
  output        cnt_retries
);

  wire        lane_rst_n;
  wire        step_sync;
  wire        link_valid;
  wire [75:0] link_data;
  wire        link_ready;
  wire        lane_valid;
  wire [75:0] lane_data;
  wire        lane_ready;
  wire        lane_full;
  wire [3:0]  lane_level;
  wire        core_alive_sync;
  wire        recovery_wanted_sync;
  wire        recovery_seen;
  wire        recovery_seen_sync;
  wire        link_fault;
  wire        timer_step;
  wire        link_usable;
  wire        lane_empty;

  reset_sync u_lane_reset (
    .clk       (pcs_clk),
    .rst_n     (pcs_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n)
  );

  usb_tx_link u_link (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_up          (link_usable),
    .link_resume      (link_resume),
    .rx_last_seq      (rx_last_seq),
    .lgood_rx_valid   (lgood_rx_valid),
    .lgood_rx_seq     (lgood_rx_seq),
    .lcrd_rx_valid    (lcrd_rx_valid),
    .lcrd_rx_index    (lcrd_rx_index),
    .lbad_rx          (lbad_rx),
    .send_lgood_valid (send_lgood_valid),
    .send_lgood_seq   (send_lgood_seq),
    .send_lbad        (send_lbad),
    .timer_step       (timer_step),
    .hq_space_ok      (hq_space_ok),
    .role             (role),
    .rx_hdr_valid     (rx_hdr_valid),
    .rx_hdr_head      (rx_hdr_head),
    .lane_empty       (lane_empty),
    .lane_level       (lane_level),
    .tx_valid         (tx_valid),
    .tx_hdr           (tx_hdr),
    .tx_has_data      (tx_has_data),
    .tx_slot          (tx_slot),
    .tx_length        (tx_length),
    .tx_ready         (tx_ready),
    .rd_start         (rd_start),
    .rd_slot          (rd_slot),
    .rd_words         (rd_words),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_last          (rd_last),
    .rd_ready         (rd_ready),
    .tx_done          (tx_done),
    .cnt_retries      (cnt_retries),
    .link_fault       (link_fault),
    .fifo_valid       (link_valid),
    .fifo_data        (link_data),
    .fifo_ready       (link_ready)
  );

  cdc_fifo #(
    .WIDTH      (76),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (link_valid),
    .wr_data   (link_data),
    .wr_ready  (link_ready),
    .wr_empty  (lane_empty),
    .wr_level  (lane_level),
    .rd_clk    (pcs_clk),
    .rd_rst_n  (lane_rst_n),
    .rd_valid  (lane_valid),
    .rd_data   (lane_data),
    .rd_full   (lane_full),
    .rd_ready  (lane_ready),
    .scan_mode (scan_mode)
  );

  // Steps of four pcs_clk cycles for the link timers, so that they count
  // pcs_clk whatever the ratio of the clocks. Each level lasts four pcs
  // cycles, which the core samples at least twice.
  reg  [2:0] step_count;
  reg        step_q;

  always @(posedge pcs_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) step_count <= 3'd0;
    else step_count <= step_count + 3'd1;
  end

  assign timer_step = step_sync ^ step_q;

  bit_sync u_step_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (step_count[2]),
    .q     (step_sync)
  );

  // Recovery request after a core reset, raised once the reset has ended
  // (a Recovery inside the reset would restart the partner's credits while
  // the receiver cannot count them), or after a link fault, and held until
  // the lane has seen usb_recovery. A link fault's request is withdrawn once
  // the link is down, since the restart at the next U0 entry clears the
  // fault, so that a request still on its way can't bring a second Recovery.
  reg       core_alive;
  reg [1:0] alive_age;
  reg       reset_wanted;
  reg       fault_wanted;
  reg       recovery_wanted;
  reg       seen_q;
  reg       link_held;
  wire      seen_rise = recovery_seen_sync & ~seen_q;
  wire      reset_wanted_next = ~core_alive | (reset_wanted & ~seen_rise);
  wire      fault_wanted_next = link_up & (link_fault | (fault_wanted & ~seen_rise));

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      alive_age <= 2'b00;
      reset_wanted <= 1'b0;
      fault_wanted <= 1'b0;
      recovery_wanted <= 1'b0;
      seen_q <= 1'b1;
      link_held <= 1'b1;
      step_q <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      alive_age <= {alive_age[0], core_alive};
      seen_q <= recovery_seen_sync;
      step_q <= step_sync;
      reset_wanted <= reset_wanted_next;
      fault_wanted <= fault_wanted_next;
      recovery_wanted <= reset_wanted_next | fault_wanted_next;
      if (link_fault) link_held <= 1'b1;
      else if (alive_age[1] && !link_up) link_held <= 1'b0;
    end
  end

  // The link layer starts only at a rise of U0, so a U0 that outlasts a
  // core reset, or one that follows a fault, is held back until the link
  // goes down. link_up is read once its synchronizer has left reset.
  assign link_usable = link_up & ~link_held;

  bit_sync u_alive_sync (
    .clk   (pcs_clk),
    .rst_n (lane_rst_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  bit_sync u_wanted_sync (
    .clk   (pcs_clk),
    .rst_n (lane_rst_n),
    .d     (recovery_wanted),
    .q     (recovery_wanted_sync)
  );

  bit_sync u_seen_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (recovery_seen),
    .q     (recovery_seen_sync)
  );

  usb_tx_lane u_lane (
    .clk             (pcs_clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .u0              (usb_u0),
    .recovery        (usb_recovery),
    .core_alive      (core_alive_sync),
    .recovery_wanted (recovery_wanted_sync),
    .recovery_seen   (recovery_seen),
    .fifo_valid      (lane_valid),
    .fifo_data       (lane_data),
    .fifo_full       (lane_full),
    .fifo_ready      (lane_ready),
    .tx_data         (usb_tx_data),
    .tx_datak        (usb_tx_datak),
    .recovery_req    (usb_recovery_req)
  );

endmodule
