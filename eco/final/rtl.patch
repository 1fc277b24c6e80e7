RTL of the final revision (ITP regeneration), for patch -p1 from the repository root.
Generated from the revision's sources with: git diff BASE FINAL -- rtl design.json

diff --git a/design.json b/design.json
index 6221534..c57a580 100644
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
   "rtl/usb_rx.v",
   "rtl/usb_tx_link.v",
   "rtl/usb_tx_lane.v",
+  "rtl/itp_timer.v",
   "rtl/usb_tx.v",
   "rtl/fib_rx_lane.v",
   "rtl/fib_rx.v",
@@ -26,6 +27,7 @@
   "rtl/descriptor_map.v",
   "rtl/proxy_context.v",
   "rtl/proxy_engine.v",
+  "rtl/itp_source.v",
   "rtl/ahb_counter.v",
   "rtl/ahb_regs.v",
   "rtl/prx.v"
diff --git a/rtl/fib_rx.v b/rtl/fib_rx.v
index 6da17f2..291ffd3 100644
--- a/rtl/fib_rx.v
+++ b/rtl/fib_rx.v
@@ -29,6 +29,8 @@ module fib_rx (
   output [3:0]   frx_slot,
   output [10:0]  frx_length,
   input          frx_ready,
+  output         itp_valid,
+  output [13:0]  itp_index,
 
   // f2u packet buffer
   output         pl_valid,
@@ -348,7 +350,12 @@ module fib_rx (
   wire        deliver_load;
   wire [111:0] deliver_source;
 
-  assign deliver_load = header_ok | (data_ok & ~payload_open) | data_accept;
+  // An ITP is never delivered, and only its index goes on.
+  wire itp_frame = header[4:0] == 5'h0C;
+
+  assign itp_valid = header_ok & itp_frame;
+  assign itp_index = header[18:5];
+  assign deliver_load = (header_ok & ~itp_frame) | (data_ok & ~payload_open) | data_accept;
   assign deliver_source = {frame_type == TYPE_DATA, data_accept ? wr_slot : 4'd0, data_length, header};
 
   assign stall = data_wait | data_wait_end | deliver_valid;
diff --git a/rtl/itp_source.v b/rtl/itp_source.v
new file mode 100644
index 0000000..6bb7cf2
--- /dev/null
+++ b/rtl/itp_source.v
@@ -0,0 +1,102 @@
+// ITP handling of the final revision, in the core_clk domain.
+// No ITP from the fiber reaches the proxy, and at the device side none from
+// the USB port either. The device side passes the index of each host ITP from
+// the fiber to the bus interval timer, and turns each boundary of the timer
+// into one pending ITP that the USB transmitter takes ahead of the proxy's
+// headers. Its fields are left zero for the transmit lane to stamp, and its
+// LGOOD is kept from the proxy, which counts only its own headers.
+module itp_source (
+  input         clk,
+  input         rst_n,
+  input         role,
+
+  // host ITPs from the fiber, to the timer
+  input         fiber_itp,
+  input  [13:0] fiber_index,
+  output reg    index_valid,
+  output reg [13:0] index_data,
+
+  // headers from the USB port
+  input         hdr_valid,
+  input  [4:0]  hdr_type,
+  output        proxy_hdr_valid,
+
+  // headers toward the USB transmitter
+  input         boundary,
+  input         proxy_tx_valid,
+  input  [95:0] proxy_tx_hdr,
+  input         proxy_tx_has_data,
+  input  [3:0]  proxy_tx_slot,
+  input  [10:0] proxy_tx_length,
+  output        proxy_tx_ready,
+  output        proxy_tx_done,
+  output        tx_valid,
+  output [95:0] tx_hdr,
+  output        tx_has_data,
+  output [3:0]  tx_slot,
+  output [10:0] tx_length,
+  input         tx_ready,
+  input         tx_done
+);
+
+  localparam [4:0] TYPE_ITP = 5'h0C;
+
+  assign proxy_hdr_valid = hdr_valid & ~(role & (hdr_type == TYPE_ITP));
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      index_valid <= 1'b0;
+      index_data <= 14'd0;
+    end else begin
+      index_valid <= fiber_itp & role;
+      if (fiber_itp) index_data <= fiber_index;
+    end
+  end
+
+  // at most one ITP pending, from its boundary until the transmitter takes it
+  reg  pending;
+  wire accept = tx_valid & tx_ready;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending <= 1'b0;
+    end else if (!role || (accept && pending)) begin
+      pending <= 1'b0;
+    end else if (boundary) begin
+      pending <= 1'b1;
+    end
+  end
+
+  assign tx_valid = pending | proxy_tx_valid;
+  assign tx_hdr = pending ? {64'd0, 27'd0, TYPE_ITP} : proxy_tx_hdr;
+  assign tx_has_data = ~pending & proxy_tx_has_data;
+
+  // An ITP carries no data, so its slot and length are never read, and the
+  // proxy's pass straight through, off the path into the transmitter's pick.
+  assign tx_slot = proxy_tx_slot;
+  assign tx_length = proxy_tx_length;
+  assign proxy_tx_ready = tx_ready & ~pending;
+
+  // Headers are acknowledged in the order taken, so one flag per header
+  // taken tells whose LGOOD comes next. The retry buffer holds four.
+  reg  [7:0] taken_itp;
+  reg  [2:0] taken_head;
+  reg  [2:0] taken_tail;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taken_itp <= 8'd0;
+      taken_head <= 3'd0;
+      taken_tail <= 3'd0;
+    end else begin
+      if (accept) begin
+        taken_itp[taken_tail] <= pending;
+        taken_tail <= taken_tail + 3'd1;
+      end
+      if (tx_done) taken_head <= taken_head + 3'd1;
+    end
+  end
+
+  assign proxy_tx_done = tx_done & ~taken_itp[taken_head];
+
+endmodule
diff --git a/rtl/itp_timer.v b/rtl/itp_timer.v
new file mode 100644
index 0000000..2770c4f
--- /dev/null
+++ b/rtl/itp_timer.v
@@ -0,0 +1,188 @@
+// Bus interval timer of the device side, in the pcs_clk domain beside the USB
+// transmit lane. The boundary count runs from the lane's reset, 15,625 cycles
+// an interval, and is kept as the delta and its fraction three cycles ahead
+// of the pins. The index of each new interval is the old one plus one, or the
+// latest host ITP's index plus one. The stamp registers hold index and delta
+// of the cycle after next, with the CRC-16 change that they make to an ITP
+// whose fields are zero, and each boundary in U0 asks the core for an ITP.
+module itp_timer (
+  input             pcs_clk,
+  input             pcs_rst_n,
+  input             core_clk,
+  input             core_rst_n,
+  input             scan_mode,
+  input             role,
+  input             index_valid,
+  input      [13:0] index_data,
+  output            boundary,
+  input             link_ok,
+  output reg        stamp_enable,
+  output reg [26:0] stamp,
+  output reg [15:0] stamp_crc
+);
+
+  localparam [12:0] LAST_DELTA = 13'd7499;
+
+  // The index outlives a pcs reset, so its registers and the host index
+  // crossing are reset by the core reset alone, synchronized to pcs_clk.
+  wire index_rst_n;
+
+  reset_sync u_index_reset (
+    .clk       (pcs_clk),
+    .rst_n     (core_rst_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (index_rst_n)
+  );
+
+  wire enable;
+
+  bit_sync u_role_sync (
+    .clk   (pcs_clk),
+    .rst_n (index_rst_n),
+    .d     (role),
+    .q     (enable)
+  );
+
+  // host index into the pcs domain
+  wire        host_valid;
+  wire [13:0] host_data;
+
+  cdc_fifo #(
+    .WIDTH      (14),
+    .DEPTH_LOG2 (2)
+  ) u_index_fifo (
+    .wr_clk    (core_clk),
+    .wr_rst_n  (core_rst_n),
+    .wr_valid  (index_valid),
+    .wr_data   (index_data),
+    .wr_ready  (),
+    .wr_empty  (),
+    .rd_clk    (pcs_clk),
+    .rd_rst_n  (index_rst_n),
+    .rd_valid  (host_valid),
+    .rd_data   (host_data),
+    .rd_ready  (1'b1),
+    .scan_mode (scan_mode)
+  );
+
+  // Boundary count, three cycles ahead: the lane's first cycle is count 0, so
+  // the registers start at count 3 (delta 1, fraction 11).
+  reg  [12:0] delta;
+  reg  [4:0]  fraction;
+  reg         running;
+  reg         started;
+  wire        carry = fraction >= 5'd13;
+  wire        wrap = carry & (delta == LAST_DELTA);
+
+  always @(posedge pcs_clk or negedge pcs_rst_n) begin
+    if (!pcs_rst_n) begin
+      delta <= 13'd1;
+      fraction <= 5'd11;
+      running <= 1'b0;
+      started <= 1'b0;
+    end else begin
+      fraction <= carry ? fraction - 5'd13 : fraction + 5'd12;
+      delta <= wrap ? 13'd0 : delta + {12'd0, carry};
+      running <= 1'b1;
+      started <= running;
+    end
+  end
+
+  // The boundary in the lane's first cycle cannot be seen ahead, so its index
+  // step follows one cycle late, before any ITP can reach the pins.
+  wire advance = wrap | (running & ~started);
+
+  // index of the interval three cycles ahead
+  reg         held;
+  reg  [13:0] index;
+  reg         host_new;
+  reg  [13:0] host_index;
+
+  always @(posedge pcs_clk or negedge index_rst_n) begin
+    if (!index_rst_n) begin
+      held <= 1'b0;
+      index <= 14'd0;
+      host_new <= 1'b0;
+      host_index <= 14'd0;
+    end else if (!enable) begin
+      held <= 1'b0;
+      index <= 14'd0;
+      host_new <= 1'b0;
+    end else begin
+      if (advance) begin
+        held <= held | host_new;
+        index <= (host_new ? host_index : index) + 14'd1;
+      end
+      if (host_valid) begin
+        host_new <= 1'b1;
+        host_index <= host_data;
+      end else if (advance) begin
+        host_new <= 1'b0;
+      end
+    end
+  end
+
+  // stamp of the cycle after next, with its CRC-16 change
+  wire [15:0] crc_change;
+
+  usb_crc16 #(.BYTES(12)) u_stamp_crc16 (
+    .crc_in  (16'h0000),
+    .data    ({64'd0, delta, index, 5'd0}),
+    .crc_out (crc_change)
+  );
+
+  always @(posedge pcs_clk or negedge pcs_rst_n) begin
+    if (!pcs_rst_n) begin
+      stamp_enable <= 1'b0;
+      stamp <= 27'd0;
+      stamp_crc <= 16'd0;
+    end else begin
+      stamp_enable <= enable & held;
+      stamp <= {delta, index};
+      stamp_crc <= crc_change;
+    end
+  end
+
+  // A boundary's own cycle comes four cycles after its wrap, and the link
+  // state is read then. Each boundary flips a toggle for the core. The
+  // toggle is reset with the index, by the core reset alone, so neither
+  // reset makes a false boundary on the other side.
+  reg  [3:0] boundary_delay;
+  reg        boundary_toggle;
+  wire       boundary_sync;
+  reg        boundary_seen;
+
+  always @(posedge pcs_clk or negedge pcs_rst_n) begin
+    if (!pcs_rst_n) begin
+      boundary_delay <= 4'd0;
+    end else begin
+      boundary_delay <= {boundary_delay[2:0], wrap};
+    end
+  end
+
+  always @(posedge pcs_clk or negedge index_rst_n) begin
+    if (!index_rst_n) begin
+      boundary_toggle <= 1'b0;
+    end else if (boundary_delay[3] && enable && held && link_ok) begin
+      boundary_toggle <= ~boundary_toggle;
+    end
+  end
+
+  bit_sync u_boundary_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n),
+    .d     (boundary_toggle),
+    .q     (boundary_sync)
+  );
+
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      boundary_seen <= 1'b0;
+    end else begin
+      boundary_seen <= boundary_sync;
+    end
+  end
+
+  assign boundary = boundary_sync ^ boundary_seen;
+
+endmodule
diff --git a/rtl/prx.v b/rtl/prx.v
index 48f8979..d362def 100644
--- a/rtl/prx.v
+++ b/rtl/prx.v
@@ -89,6 +89,21 @@ module prx #(
     wire [4:0]  far_slot_credit;
     wire [7:0]  far_hdr_credit;
 
+    // ITP regeneration
+    wire        proxy_tx_valid;
+    wire [95:0] proxy_tx_hdr;
+    wire        proxy_tx_has_data;
+    wire [3:0]  proxy_tx_slot;
+    wire [10:0] proxy_tx_length;
+    wire        proxy_tx_ready;
+    wire        proxy_tx_done;
+    wire        proxy_hdr_valid;
+    wire        fiber_itp;
+    wire [13:0] fiber_itp_index;
+    wire        itp_index_valid;
+    wire [13:0] itp_index_data;
+    wire        itp_boundary;
+
     // fiber receive to proxy
     wire        frx_valid;
     wire [95:0] frx_hdr;
@@ -292,7 +307,39 @@ module prx #(
         .rd_last          (f2u_rd_last),
         .rd_ready         (f2u_rd_ready),
         .tx_done          (usb_tx_done),
-        .cnt_retries      (cnt_usb_retries)
+        .cnt_retries      (cnt_usb_retries),
+        .itp_role         (cfg_role),
+        .itp_index_valid  (itp_index_valid),
+        .itp_index_data   (itp_index_data),
+        .itp_boundary     (itp_boundary)
+    );
+
+    itp_source u_itp_source (
+        .clk               (core_clk),
+        .rst_n             (core_rst_n),
+        .role              (cfg_role),
+        .fiber_itp         (fiber_itp),
+        .fiber_index       (fiber_itp_index),
+        .index_valid       (itp_index_valid),
+        .index_data        (itp_index_data),
+        .hdr_valid         (usb_hdr_valid),
+        .hdr_type          (usb_hdr_data[4:0]),
+        .proxy_hdr_valid   (proxy_hdr_valid),
+        .boundary          (itp_boundary),
+        .proxy_tx_valid    (proxy_tx_valid),
+        .proxy_tx_hdr      (proxy_tx_hdr),
+        .proxy_tx_has_data (proxy_tx_has_data),
+        .proxy_tx_slot     (proxy_tx_slot),
+        .proxy_tx_length   (proxy_tx_length),
+        .proxy_tx_ready    (proxy_tx_ready),
+        .proxy_tx_done     (proxy_tx_done),
+        .tx_valid          (usb_tx_valid),
+        .tx_hdr            (usb_tx_hdr),
+        .tx_has_data       (usb_tx_has_data),
+        .tx_slot           (usb_tx_slot),
+        .tx_length         (usb_tx_length),
+        .tx_ready          (usb_tx_ready),
+        .tx_done           (usb_tx_done)
     );
 
     packet_buffer u_buf_u2f (
@@ -383,7 +430,7 @@ module prx #(
         .scan_en            (scan_en),
         .cfg_role           (cfg_role),
         .cfg_prefetch_depth (cfg_prefetch_depth),
-        .hdr_valid          (usb_hdr_valid),
+        .hdr_valid          (proxy_hdr_valid),
         .hdr_data           (usb_hdr_data),
         .pl_end             (usb_pl_end),
         .pl_good            (usb_pl_good),
@@ -421,13 +468,13 @@ module prx #(
         .fwd_ready          (fwd_ready),
         .far_slot_credit    (far_slot_credit),
         .far_hdr_credit     (far_hdr_credit),
-        .tx_valid           (usb_tx_valid),
-        .tx_hdr             (usb_tx_hdr),
-        .tx_has_data        (usb_tx_has_data),
-        .tx_slot            (usb_tx_slot),
-        .tx_length          (usb_tx_length),
-        .tx_ready           (usb_tx_ready),
-        .tx_done            (usb_tx_done),
+        .tx_valid           (proxy_tx_valid),
+        .tx_hdr             (proxy_tx_hdr),
+        .tx_has_data        (proxy_tx_has_data),
+        .tx_slot            (proxy_tx_slot),
+        .tx_length          (proxy_tx_length),
+        .tx_ready           (proxy_tx_ready),
+        .tx_done            (proxy_tx_done),
         .hdr_space_ok       (proxy_hdr_space_ok),
         .cnt_nrdy_sent      (cnt_nrdy_sent),
         .cnt_erdy_sent      (cnt_erdy_sent),
@@ -528,6 +575,8 @@ module prx #(
         .frx_slot             (frx_slot),
         .frx_length           (frx_length),
         .frx_ready            (frx_ready),
+        .itp_valid            (fiber_itp),
+        .itp_index            (fiber_itp_index),
         .pl_valid             (f2u_pl_valid),
         .pl_data              (f2u_pl_data),
         .pl_first             (f2u_pl_first),
diff --git a/rtl/usb_tx.v b/rtl/usb_tx.v
index 5da9c00..2dc8e08 100644
--- a/rtl/usb_tx.v
+++ b/rtl/usb_tx.v
@@ -43,7 +43,11 @@ module usb_tx (
   input         rd_last,
   output        rd_ready,
   output        tx_done,
-  output        cnt_retries
+  output        cnt_retries,
+  input         itp_role,
+  input         itp_index_valid,
+  input  [13:0] itp_index_data,
+  output        itp_boundary
 );
 
   wire        lane_rst_n;
@@ -64,6 +68,10 @@ module usb_tx (
   wire        timer_step;
   wire        link_usable;
   wire        lane_empty;
+  wire        lane_link_ok;
+  wire        itp_stamp_enable;
+  wire [26:0] itp_stamp;
+  wire [15:0] itp_stamp_crc;
 
   reset_sync u_lane_reset (
     .clk       (pcs_clk),
@@ -236,7 +244,27 @@ module usb_tx (
     .fifo_ready      (lane_ready),
     .tx_data         (usb_tx_data),
     .tx_datak        (usb_tx_datak),
-    .recovery_req    (usb_recovery_req)
+    .recovery_req    (usb_recovery_req),
+    .itp_link_ok     (lane_link_ok),
+    .itp_enable      (itp_stamp_enable),
+    .itp_stamp       (itp_stamp),
+    .itp_stamp_crc   (itp_stamp_crc)
+  );
+
+  itp_timer u_itp_timer (
+    .pcs_clk      (pcs_clk),
+    .pcs_rst_n    (lane_rst_n),
+    .core_clk     (core_clk),
+    .core_rst_n   (core_rst_n),
+    .scan_mode    (scan_mode),
+    .role         (itp_role),
+    .index_valid  (itp_index_valid),
+    .index_data   (itp_index_data),
+    .boundary     (itp_boundary),
+    .link_ok      (lane_link_ok),
+    .stamp_enable (itp_stamp_enable),
+    .stamp        (itp_stamp),
+    .stamp_crc    (itp_stamp_crc)
   );
 
 endmodule
diff --git a/rtl/usb_tx_lane.v b/rtl/usb_tx_lane.v
index 1d54183..bd81537 100644
--- a/rtl/usb_tx_lane.v
+++ b/rtl/usb_tx_lane.v
@@ -2,7 +2,10 @@
 // Units from the crossing FIFO are split into 32-bit words and sent back to
 // back. A unit that carries a payload waits until the FIFO has filled, so
 // that the payload leaves without a gap. SKP words go between units, and the
-// scrambler and the output registers sit right at the pins.
+// scrambler and the output registers sit right at the pins. At the device
+// side the word stage writes the bus interval index and delta into each ITP
+// and corrects its CRC-16, from a stamp read ahead to the start word's cycle
+// at the pins.
 module usb_tx_lane #(
   parameter START_WAIT = 20,
   parameter SKP_LIMIT  = 152
@@ -21,7 +24,11 @@ module usb_tx_lane #(
   output            fifo_ready,
   output reg [31:0] tx_data,
   output reg [3:0]  tx_datak,
-  output reg        recovery_req
+  output reg        recovery_req,
+  output            itp_link_ok,
+  input             itp_enable,
+  input      [26:0] itp_stamp,
+  input      [15:0] itp_stamp_crc
 );
 
   // pin registers
@@ -31,6 +38,8 @@ module usb_tx_lane #(
   wire link_ok = pin_u0 & ~pin_recovery;
   wire u0_rise = pin_u0 & ~u0_seen;
 
+  assign itp_link_ok = link_ok;
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pin_u0 <= 1'b0;
@@ -167,6 +176,38 @@ module usb_tx_lane #(
     word_data <= fifo_data[63:0];
   end
 
+  // ITP stamp: the header start goes to the pins two cycles after its
+  // send_low, so the stamp taken then is that of the start word's cycle. The
+  // template's fields are zero, so the stamp and its CRC change are XORed in.
+  // The CRC-16 field is the remainder bit-reversed, so the change is too.
+  reg  [26:0] itp_fields;
+  reg  [15:0] itp_crc;
+  wire [15:0] stamp_crc_field;
+
+  genvar field_bit;
+  generate
+    for (field_bit = 0; field_bit < 16; field_bit = field_bit + 1) begin : g_stamp_crc_field
+      assign stamp_crc_field[field_bit] = itp_stamp_crc[15 - field_bit];
+    end
+  endgenerate
+
+  wire        itp_head = itp_enable & (word_k[3:0] == 4'hF) & (word_data[7:0] == 8'hFB)
+                       & (word_data[36:32] == 5'h0C);
+  wire        itp_start = send_low & ~in_unit & itp_head;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      itp_fields <= 27'd0;
+      itp_crc <= 16'd0;
+    end else begin
+      itp_fields <= itp_start ? itp_stamp : 27'd0;
+      if (itp_start) itp_crc <= stamp_crc_field;
+      else if ((send_low && word_eop) || !link_ok || core_down) itp_crc <= 16'd0;
+    end
+  end
+
+  wire [15:0] crc_fix = itp_crc & {16{word_eop}};
+
   // word to send
   reg [31:0] sel_data;
   reg [3:0]  sel_k;
@@ -180,10 +221,10 @@ module usb_tx_lane #(
     end else begin
       sel_skp <= send_skp;
       if (send_low) begin
-        sel_data <= word_data[31:0];
+        sel_data <= {word_data[31:16], word_data[15:0] ^ crc_fix};
         sel_k <= word_k[3:0];
       end else if (send_high) begin
-        sel_data <= word_data[63:32];
+        sel_data <= {word_data[63:37] ^ itp_fields, word_data[36:32]};
         sel_k <= word_k[7:4];
       end else begin
         sel_data <= 32'h0;
diff --git a/rtl/usb_tx_link.v b/rtl/usb_tx_link.v
index 3b6a7cc..d0d8c55 100644
--- a/rtl/usb_tx_link.v
+++ b/rtl/usb_tx_link.v
@@ -120,7 +120,6 @@ module usb_tx_link (
   reg  [2:0] ack_ptr;
   reg  [2:0] send_ptr;
   reg  [2:0] sent_ptr;
-  reg  [2:0] resend_end;
   reg  [2:0] ack_seq;
   reg  [2:0] credits;
   reg  [1:0] lcrd_expect;
@@ -137,13 +136,12 @@ module usb_tx_link (
   reg        advert_wait;
   reg        halted;
   reg  [3:0] release_owed;
-  reg        buffer_ready;
+  wire       buffer_ready;
   reg        lmp_due;
   wire       lmp_take;
 
   wire       accept = (tx_valid & tx_ready) | lmp_take;
   wire       outstanding = ack_ptr != sent_ptr;
-  wire       resend_left = sent_ptr != resend_end;
 
   // The partner's advertisement is the first LGOOD after the restart. It
   // may acknowledge any header that was sent and is still held, so the
@@ -195,7 +193,6 @@ module usb_tx_link (
   wire         answer_next = ~init_release & (answer_asked | (answer_due & ~(lmp_take & ~capability_due)));
 
   assign lmp_take = buffer_ready & lmp_due & ~restart;
-  assign tx_ready = buffer_ready & ~lmp_due;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -240,6 +237,7 @@ module usb_tx_link (
   reg  [1:0]   hdr_index;
   reg  [95:0]  hdr;
 
+  // a new header is read from the input, a resent one from its entry
   always @* begin
     case (send_ptr[1:0])
       2'd0:    entry_out = entry0[111:96];
@@ -247,6 +245,7 @@ module usb_tx_link (
       2'd2:    entry_out = entry2[111:96];
       default: entry_out = entry3[111:96];
     endcase
+    if (send_ptr == wr_ptr) entry_out = entry_in[111:96];
   end
 
   // An entry stays unchanged until its LGOOD, so the header being sent is
@@ -280,9 +279,9 @@ module usb_tx_link (
   wire       pick_lcrd = pick_ok & ~lbad_pending & (lgood_pending == 3'd0) & ~lrty_pending
                        & (lcrd_owed != 3'd0) & hq_space_ok & ~advert_wait;
   wire       pick_command = pick_lbad | pick_lgood | pick_lrty | pick_lcrd;
-  wire       pick_header = pick_ok & ~pick_command & ~lbad_pending & (lgood_pending == 3'd0)
-                         & ~(lcrd_owed != 3'd0 & hq_space_ok) & header_waiting & settled
-                         & (~entry_out[0] | lane_clear);
+  wire       header_turn = pick_ok & ~pick_command & ~lbad_pending & (lgood_pending == 3'd0)
+                         & ~(lcrd_owed != 3'd0 & hq_space_ok) & settled;
+  wire       pick_header = header_turn & (header_waiting | accept) & (~entry_out[0] | lane_clear);
   wire       new_header = send_ptr == sent_ptr;
 
   reg [10:0] command;
@@ -313,22 +312,18 @@ module usb_tx_link (
   reg  [15:0] hdr_lcw;
   wire [4:0]  lcw_crc5;
 
-  // Delayed bit: a header sent before, or any ITP, since the base revision
-  // only forwards them. The pick sets hdr_lcw[9] for a resend, and an ITP
-  // sets it from its start word, which waits in fifo_data while the second
-  // header word is formed, in time for the link control word in HDR2.
-  wire        itp_start = fifo_data[74] & ~fifo_data[73] & (fifo_data[36:32] == 5'h0C);
-  wire        hdr_delayed = hdr_lcw[9] | itp_start;
-
   usb_crc5 u_lcw_crc5 (
-    .data ({1'b0, hdr_delayed, 6'd0, hdr_seq}),
+    .data ({1'b0, hdr_lcw[9], 6'd0, hdr_seq}),
     .crc  (lcw_crc5)
   );
 
+  // Delayed bit, from the pick to the next. A new header is taken in the
+  // cycle in which it starts, so a header picked from the retry buffer has
+  // been sent before.
   always @(posedge clk) begin
     hdr_lcw[15:11] <= lcw_crc5;
     hdr_lcw[10] <= 1'b0;
-    hdr_lcw[9] <= pick_header ? ~new_header | resend_left : hdr_delayed;
+    if (pick_header) hdr_lcw[9] <= send_ptr != wr_ptr;
     hdr_lcw[8:0] <= {6'd0, hdr_seq};
   end
 
@@ -638,29 +633,15 @@ module usb_tx_link (
   end
 
   wire [2:0] wr_ptr_next = accept ? wr_ptr + 3'd1 : wr_ptr;
-  wire [2:0] fill_next = wr_ptr_next - ack_ptr_next;
+  wire [2:0] fill = wr_ptr - ack_ptr;
   wire       credit_used = pick_header & new_header;
-  reg  [2:0] sent_ptr_next;
 
-  always @* begin
-    if (restart) sent_ptr_next = link_resume ? sent_ptr : ack_ptr_next;
-    else if (advert_release) sent_ptr_next = ack_ptr_next;
-    else if (credit_used) sent_ptr_next = sent_ptr + 3'd1;
-    else sent_ptr_next = sent_ptr;
-  end
-
-  // The advertisement sets sent_ptr back, and the headers left go again as
-  // new headers. resend_end keeps how far they had been sent, through later
-  // Recoveries too, until sent_ptr is back there. A link initialization
-  // empties the retry buffer, so it is not held then.
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) resend_end <= 3'd0;
-    else if (!link_resume || !(advert_wait || resend_left)) resend_end <= sent_ptr_next;
-  end
-
-  // The free entry may be the one being sent, if it was acknowledged during
-  // a resend, so it is not refilled while its header words are read.
-  wire       header_reading = pick_header | (unit == UNIT_HDR0) | (unit == UNIT_HDR1);
+  // A new header is taken only in the cycle in which it starts, after the
+  // advertisement, with nothing left to resend, a credit and a free entry,
+  // so a header offered later (an ITP) never waits behind one already taken.
+  // The unit is idle then, so no entry is being read.
+  assign buffer_ready = header_turn & ~lrty_pending & (send_ptr == wr_ptr) & (credits != 3'd0) & (fill != 3'd4);
+  assign tx_ready = buffer_ready & ~lmp_due & (~tx_has_data | lane_clear);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -682,14 +663,11 @@ module usb_tx_link (
       halted <= 1'b0;
       release_owed <= 4'd0;
       link_fault <= 1'b0;
-      buffer_ready <= 1'b0;
       tx_done <= 1'b0;
       cnt_retries <= 1'b0;
     end else begin
       wr_ptr <= wr_ptr_next;
       ack_ptr <= ack_ptr_next;
-      sent_ptr <= sent_ptr_next;
-      buffer_ready <= (fill_next != 3'd4) & ~((fill_next == 3'd3) & header_reading);
       tx_done <= lgood_done | (release_owed != 4'd0);
       release_owed <= release_owed + {1'b0, release_count} - {3'd0, release_done};
       link_fault <= fault;
@@ -701,7 +679,10 @@ module usb_tx_link (
       // partner can acknowledge.
       if (restart) begin
         send_ptr <= ack_ptr_next;
-        if (!link_resume) ack_seq <= 3'd0;
+        if (!link_resume) begin
+          sent_ptr <= ack_ptr_next;
+          ack_seq <= 3'd0;
+        end
         credits <= 3'd0;
         lcrd_expect <= 2'd0;
         lcrd_owed <= 3'd4;
@@ -728,6 +709,9 @@ module usb_tx_link (
         else if (pick_header) send_ptr <= send_ptr + 3'd1;
         else if (lgood_accept && (send_ptr == ack_ptr)) send_ptr <= send_ptr + 3'd1;
 
+        if (advert_release) sent_ptr <= ack_ptr_next;
+        else if (credit_used) sent_ptr <= sent_ptr + 3'd1;
+
         credits <= credits + {2'd0, lcrd_accept} - {2'd0, credit_used};
         if (lcrd_accept) lcrd_expect <= lcrd_expect + 2'd1;
 
