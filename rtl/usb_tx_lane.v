// Transmit lane of the USB link, in the pcs_clk domain.
// Units from the crossing FIFO are split into 32-bit words and sent back to
// back. A unit that carries a payload waits until the FIFO has filled, so
// that the payload leaves without a gap. SKP words go between units, and the
// scrambler and the output registers sit right at the pins.
module usb_tx_lane #(
  parameter START_WAIT = 20,
  parameter SKP_LIMIT  = 152
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             u0,
  input             recovery,
  input             core_alive,
  input             recovery_wanted,
  output reg        recovery_seen,
  input             fifo_valid,
  input      [75:0] fifo_data,
  input             fifo_full,
  output            fifo_ready,
  output reg [31:0] tx_data,
  output reg [3:0]  tx_datak,
  output reg        recovery_req
);

  // pin registers
  reg  pin_u0;
  reg  pin_recovery;
  reg  u0_seen;
  wire link_ok = pin_u0 & ~pin_recovery;
  wire u0_rise = pin_u0 & ~u0_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_u0 <= 1'b0;
      pin_recovery <= 1'b0;
      u0_seen <= 1'b0;
    end else begin
      pin_u0 <= u0;
      pin_recovery <= recovery;
      u0_seen <= pin_u0;
    end
  end

  // Recovery request after a lane reset, or for the core after a core reset or
  // a link fault. The core's request shows only in U0.
  reg lane_wanted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_wanted <= 1'b1;
      recovery_seen <= 1'b0;
      recovery_req <= 1'b0;
    end else begin
      lane_wanted <= lane_wanted & ~pin_recovery;
      recovery_seen <= recovery_wanted & (recovery_seen | pin_recovery);
      recovery_req <= (lane_wanted | (recovery_wanted & ~recovery_seen & pin_u0)) & ~pin_recovery;
    end
  end

  // current FIFO word
  reg        word_valid;
  reg [63:0] word_data;
  reg [7:0]  word_k;
  reg        word_high;
  reg        word_sop;
  reg        word_eop;
  reg        word_long;
  reg        half;
  reg        in_unit;
  reg [4:0]  wait_count;
  reg [8:0]  skp_count;

  wire skp_due = skp_count >= SKP_LIMIT;
  // A payload unit starts once the FIFO behind it is full, or after
  // START_WAIT cycles at the head. The core fills the FIFO faster than the
  // lane drains it, so a full FIFO needs no further wait.
  wire wait_done = (wait_count == START_WAIT) | fifo_full;
  wire unit_head = word_valid & word_sop & ~in_unit;

  // A core reset flushes the FIFO, so a unit in flight is dropped and the
  // lane sends logical idle until the core is back. The link stays in U0
  // through the reset, so SKP words still go out on time.
  wire core_down = ~core_alive;

  reg  send_low;
  reg  send_high;
  reg  send_skp;
  reg  consume;
  reg  in_unit_next;

  always @* begin
    send_low = 1'b0;
    send_high = 1'b0;
    send_skp = 1'b0;
    consume = 1'b0;
    in_unit_next = in_unit;
    if (!link_ok) begin
      consume = word_valid;
      in_unit_next = 1'b0;
    end else if (core_down) begin
      send_skp = skp_due & ~in_unit;
      consume = word_valid;
      in_unit_next = 1'b0;
    end else if (in_unit) begin
      if (word_valid) begin
        send_low = ~half;
        send_high = half;
        consume = half | ~word_high;
        if (consume && word_eop) in_unit_next = 1'b0;
      end
    end else if (skp_due || (unit_head && word_long && (wait_count == 5'd0) && (skp_count != 9'd0))) begin
      send_skp = 1'b1;
    end else if (word_valid && !word_sop) begin
      consume = 1'b1;
    end else if (unit_head && (!word_long || wait_done)) begin
      send_low = 1'b1;
      consume = ~word_high;
      in_unit_next = ~(consume & word_eop);
    end
  end

  assign fifo_ready = ~word_valid | consume;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_k <= 8'h00;
      word_high <= 1'b0;
      word_sop <= 1'b0;
      word_eop <= 1'b0;
      word_long <= 1'b0;
      half <= 1'b0;
      in_unit <= 1'b0;
      wait_count <= 5'd0;
      skp_count <= 9'd0;
    end else begin
      in_unit <= in_unit_next;
      if (fifo_ready) begin
        word_valid <= fifo_valid;
        word_k <= fifo_data[71:64];
        word_high <= fifo_data[72];
        word_eop <= fifo_data[73];
        word_sop <= fifo_data[74];
        word_long <= fifo_data[75];
      end
      if (consume) half <= 1'b0;
      else if (send_low) half <= 1'b1;
      if (unit_head && word_long && link_ok && !wait_done) wait_count <= wait_count + 5'd1;
      else if (!unit_head) wait_count <= 5'd0;
      if (send_skp || !link_ok) skp_count <= 9'd0;
      else if (!skp_count[8]) skp_count <= skp_count + 9'd1;
    end
  end

  wire word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fifo_ready & fifo_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word_data <= fifo_data[63:0];
  end

  // word to send
  reg [31:0] sel_data;
  reg [3:0]  sel_k;
  reg        sel_skp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_data <= 32'h0;
      sel_k <= 4'h0;
      sel_skp <= 1'b0;
    end else begin
      sel_skp <= send_skp;
      if (send_low) begin
        sel_data <= word_data[31:0];
        sel_k <= word_k[3:0];
      end else if (send_high) begin
        sel_data <= word_data[63:32];
        sel_k <= word_k[7:4];
      end else begin
        sel_data <= 32'h0;
        sel_k <= 4'h0;
      end
    end
  end

  // scrambler and output registers
  reg  [15:0] lfsr;
  wire [15:0] lfsr_now = u0_rise ? 16'hFFFF : lfsr;
  wire [31:0] mask;
  wire [15:0] lfsr_next;
  wire [31:0] data_mask = {{8{~sel_k[3]}}, {8{~sel_k[2]}}, {8{~sel_k[1]}}, {8{~sel_k[0]}}};

  usb_scrambler u_scrambler (
    .lfsr_in  (lfsr_now),
    .mask     (mask),
    .lfsr_out (lfsr_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hFFFF;
      tx_data <= 32'h0;
      tx_datak <= 4'h0;
    end else begin
      lfsr <= sel_skp ? lfsr_now : lfsr_next;
      tx_data <= sel_skp ? 32'h3C3C3C3C : sel_data ^ (mask & data_mask);
      tx_datak <= sel_skp ? 4'hF : sel_k;
    end
  end

endmodule
