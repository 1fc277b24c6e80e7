// Transmit link layer of the USB link, in the core_clk domain.
// Headers from the proxy wait in a four-entry retry buffer until LGOOD, and
// are sent with a credit, a header sequence number, CRC-16 and CRC-5. Link
// commands answer the receiver, and a DPH is followed by its payload, read
// from the packet buffer and closed with CRC-32 and DPPEND. Every unit goes
// into the crossing FIFO as 64-bit words that start with symbol 0. At each
// U0 entry both sides advertise the last header received before any credit
// or header moves, and only the headers that the partner lacks are resent.
// A lost or out-of-order LGOOD or LCRD, found by order or by the two USB 3
// link timers, stops the link and asks for Recovery.
module usb_tx_link (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             link_up,
  input             link_resume,
  input      [2:0]  rx_last_seq,
  input             lgood_rx_valid,
  input      [2:0]  lgood_rx_seq,
  input             lcrd_rx_valid,
  input      [1:0]  lcrd_rx_index,
  input             lbad_rx,
  input             send_lgood_valid,
  input      [2:0]  send_lgood_seq,
  input             send_lbad,
  input             timer_step,
  input             hq_space_ok,
  input             role,
  input             rx_hdr_valid,
  input      [8:0]  rx_hdr_head,
  input             lane_empty,
  input      [3:0]  lane_level,
  input             tx_valid,
  input      [95:0] tx_hdr,
  input             tx_has_data,
  input      [3:0]  tx_slot,
  input      [10:0] tx_length,
  output            tx_ready,
  output reg        rd_start,
  output reg [3:0]  rd_slot,
  output reg [7:0]  rd_words,
  input             rd_valid,
  input      [63:0] rd_data,
  input             rd_last,
  output            rd_ready,
  output reg        tx_done,
  output reg        cnt_retries,
  output reg        link_fault,
  output reg        fifo_valid,
  output reg [75:0] fifo_data,
  input             fifo_ready
);

  localparam [31:0] HPSTART  = 32'hF7FBFBFB;
  localparam [31:0] DPPSTART = 32'hF75C5C5C;
  localparam [31:0] LCSTART  = 32'hF7FEFEFE;
  localparam [7:0]  END      = 8'hFD;
  localparam [7:0]  EPF      = 8'hF7;

  localparam [10:0] CMD_LGOOD = 11'h000;
  localparam [10:0] CMD_LCRD  = 11'h080;
  localparam [10:0] CMD_LRTY  = 11'h100;
  localparam [10:0] CMD_LBAD  = 11'h180;

  localparam [4:0] TYPE_LMP       = 5'h00;
  localparam [3:0] LMP_CAPABILITY = 4'd4;
  localparam [3:0] LMP_CONFIG     = 4'd5;
  localparam [3:0] LMP_RESPONSE   = 4'd6;

  // The payload CRC-32 steps over whole words only. A payload whose length
  // is not a multiple of 8 is taken as if it began with as many zero bytes
  // as its last word lacks, so the data are shifted by that many bytes and
  // the CRC starts from a preset that those zero bytes bring to 0xFFFFFFFF.
  function [31:0] crc32_preset;
    input integer zero_bytes;
    integer n;
    reg [31:0] state;
    begin
      state = 32'hFFFFFFFF;
      for (n = 0; n < 8 * zero_bytes; n = n + 1) begin
        state = state[31] ? ((state ^ 32'hEDB88320) << 1) | 32'd1 : state << 1;
      end
      crc32_preset = state;
    end
  endfunction

  localparam [31:0] PRESET_LEAD0 = 32'hFFFFFFFF;
  localparam [31:0] PRESET_LEAD1 = crc32_preset(1);
  localparam [31:0] PRESET_LEAD2 = crc32_preset(2);
  localparam [31:0] PRESET_LEAD3 = crc32_preset(3);
  localparam [31:0] PRESET_LEAD4 = crc32_preset(4);
  localparam [31:0] PRESET_LEAD5 = crc32_preset(5);
  localparam [31:0] PRESET_LEAD6 = crc32_preset(6);
  localparam [31:0] PRESET_LEAD7 = crc32_preset(7);

  localparam [2:0] UNIT_IDLE  = 3'd0;
  localparam [2:0] UNIT_HDR0  = 3'd1;
  localparam [2:0] UNIT_HDR1  = 3'd2;
  localparam [2:0] UNIT_HDR2  = 3'd3;
  localparam [2:0] UNIT_EMPTY = 3'd4;
  localparam [2:0] UNIT_DATA  = 3'd5;

  // link restart
  reg  link_live;
  reg  link_q;
  wire restart = link_live & ~link_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_live <= 1'b0;
      link_q <= 1'b0;
    end else begin
      link_live <= link_up;
      link_q <= link_live;
    end
  end

  // retry buffer pointers
  reg  [2:0] wr_ptr;
  reg  [2:0] ack_ptr;
  reg  [2:0] send_ptr;
  reg  [2:0] sent_ptr;
  reg  [2:0] resend_end;
  reg  [2:0] ack_seq;
  reg  [2:0] credits;
  reg  [1:0] lcrd_expect;
  reg  [2:0] lcrd_owed;
  reg  [1:0] lcrd_index;
  reg  [2:0] lgood_pending;
  reg  [2:0] lgood_seq;
  reg        lbad_pending;
  reg        lrty_pending;
  reg  [6:0]  pending_steps;
  reg  [17:0] credit_steps;
  reg  [2:0] unit;
  reg        advert_due;
  reg        advert_wait;
  reg        halted;
  reg  [3:0] release_owed;
  reg        buffer_ready;
  reg        lmp_due;
  wire       lmp_take;

  wire       accept = (tx_valid & tx_ready) | lmp_take;
  wire       outstanding = ack_ptr != sent_ptr;
  wire       resend_left = sent_ptr != resend_end;

  // The partner's advertisement is the first LGOOD after the restart. It
  // may acknowledge any header that was sent and is still held, so the
  // window runs from ack_seq - 1 to the last number sent.
  wire       advert_take = lgood_rx_valid & advert_wait & ~restart;
  wire [2:0] advert_count = lgood_rx_seq + 3'd1 - ack_seq;
  wire [2:0] sent_count = sent_ptr - ack_ptr;
  wire       advert_ok = advert_count <= sent_count;
  wire       settled = ~advert_wait & ~halted;

  wire       lgood_in_order = outstanding & (lgood_rx_seq == ack_seq);
  wire       lcrd_in_order = (lcrd_rx_index == lcrd_expect) & (credits != 3'd4);
  wire       lgood_accept = lgood_rx_valid & settled & lgood_in_order & ~restart;
  wire       lcrd_accept = lcrd_rx_valid & settled & lcrd_in_order & ~restart;
  wire       retry_start = link_live & ~restart & settled & lbad_rx;

  // Link timers in steps of four pcs_clk cycles. They start when the core
  // takes a header, up to about 50 pcs cycles before its last symbol
  // leaves the pins (a data packet start and 23 words in the lane), and
  // see an LGOOD or LCRD about 12 cycles after it arrives. The counts cover
  // both, so that PENDING_HP_TIMER (375) and CREDIT_HP_TIMER (625,000) never
  // expire early: 127 steps (503 to 509 cycles) and 156,283 steps.
  localparam [6:0]  PENDING_STEPS = 7'd127;
  localparam [17:0] CREDIT_STEPS = 18'd156283;

  wire       pending_live = link_live & ~restart & ~halted & (advert_wait | (outstanding & ~lrty_pending));
  wire       credit_live = link_live & ~restart & ~halted & (credits != 3'd4);
  wire       pending_expired = pending_live & (pending_steps == PENDING_STEPS);
  wire       credit_expired = credit_live & (credit_steps == CREDIT_STEPS);
  wire       order_fault = settled & ((lgood_rx_valid & ~lgood_in_order) | (lcrd_rx_valid & ~lcrd_in_order));
  wire       fault = link_live & ~restart & ~halted
                   & ((advert_take & ~advert_ok) | pending_expired | credit_expired | order_fault);

  // Port configuration LMPs. Each side sends Port Capability once a link
  // initialization is done. The device side, a downstream port, then sends
  // Port Configuration for the partner's Port Capability, and the host side
  // answers a Port Configuration with an accepting Response. Both speak of
  // 5 Gbps and four header buffers.
  reg          capability_due;
  reg          answer_due;
  reg  [3:0]   entry_lmp;
  wire         init_release = restart & ~link_resume;
  wire         rx_lmp = rx_hdr_valid & (rx_hdr_head[4:0] == TYPE_LMP);
  wire         answer_asked = rx_lmp & (rx_hdr_head[8:5] == (role ? LMP_CAPABILITY : LMP_CONFIG));
  wire [3:0]   lmp_subtype = capability_due ? LMP_CAPABILITY : role ? LMP_CONFIG : LMP_RESPONSE;
  wire [31:0]  lmp_dw0 = {16'd0, 7'd1, lmp_subtype, TYPE_LMP};
  wire [31:0]  lmp_dw1 = capability_due ? {14'd0, ~role, role, 8'd0, 8'd4} : 32'd0;
  wire         capability_next = init_release | (capability_due & ~lmp_take);
  wire         answer_next = ~init_release & (answer_asked | (answer_due & ~(lmp_take & ~capability_due)));

  assign lmp_take = buffer_ready & lmp_due & ~restart;
  assign tx_ready = buffer_ready & ~lmp_due;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capability_due <= 1'b0;
      answer_due <= 1'b0;
      lmp_due <= 1'b0;
      entry_lmp <= 4'd0;
    end else begin
      capability_due <= capability_next;
      answer_due <= answer_next;
      lmp_due <= capability_next | answer_next;
      if (accept) entry_lmp[wr_ptr[1:0]] <= lmp_take;
    end
  end

  // retry buffer entries
  wire [111:0] entry_in = lmp_take ? {16'd0, 32'd0, lmp_dw1, lmp_dw0} : {tx_length, tx_slot, tx_has_data, tx_hdr};
  reg  [111:0] entry0;
  reg  [111:0] entry1;
  reg  [111:0] entry2;
  reg  [111:0] entry3;
  wire [3:0]   entry_clk;
  reg  [15:0]  entry_out;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (accept & (wr_ptr[1:0] == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[index])
      );
    end
  endgenerate

  always @(posedge entry_clk[0]) entry0 <= entry_in;
  always @(posedge entry_clk[1]) entry1 <= entry_in;
  always @(posedge entry_clk[2]) entry2 <= entry_in;
  always @(posedge entry_clk[3]) entry3 <= entry_in;

  reg  [1:0]   hdr_index;
  reg  [95:0]  hdr;

  always @* begin
    case (send_ptr[1:0])
      2'd0:    entry_out = entry0[111:96];
      2'd1:    entry_out = entry1[111:96];
      2'd2:    entry_out = entry2[111:96];
      default: entry_out = entry3[111:96];
    endcase
  end

  // An entry stays unchanged until its LGOOD, so the header being sent is
  // read from the retry buffer rather than copied.
  always @* begin
    case (hdr_index)
      2'd0:    hdr = entry0[95:0];
      2'd1:    hdr = entry1[95:0];
      2'd2:    hdr = entry2[95:0];
      default: hdr = entry3[95:0];
    endcase
  end

  // unit selection
  wire       w_free = ~fifo_valid | fifo_ready;

  // A data packet is picked only once the crossing FIFO is empty or holds
  // nothing but link commands. Each data packet waits up to 20 cycles at the
  // head of the lane, and a link command picked later can't pass it, so this
  // keeps that wait to one data packet. Commands ahead of it are sent while
  // its header crosses.
  reg        fifo_command;
  reg  [3:0] command_run;
  reg        commands_only;
  wire       lane_clear = (lane_empty | commands_only) & ~(fifo_valid & ~fifo_command);
  wire       pick_ok = w_free & (unit == UNIT_IDLE) & link_live & ~restart & ~halted;
  wire       header_waiting = (send_ptr != wr_ptr) & ~lrty_pending & ((send_ptr != sent_ptr) | (credits != 3'd0));
  wire       pick_lgood = pick_ok & (lgood_pending != 3'd0);
  wire       pick_lbad = pick_ok & (lgood_pending == 3'd0) & lbad_pending;
  wire       pick_lrty = pick_ok & ~lbad_pending & (lgood_pending == 3'd0) & lrty_pending;
  wire       pick_lcrd = pick_ok & ~lbad_pending & (lgood_pending == 3'd0) & ~lrty_pending
                       & (lcrd_owed != 3'd0) & hq_space_ok & ~advert_wait;
  wire       pick_command = pick_lbad | pick_lgood | pick_lrty | pick_lcrd;
  wire       pick_header = pick_ok & ~pick_command & ~lbad_pending & (lgood_pending == 3'd0)
                         & ~(lcrd_owed != 3'd0 & hq_space_ok) & header_waiting & settled
                         & (~entry_out[0] | lane_clear);
  wire       new_header = send_ptr == sent_ptr;

  reg [10:0] command;

  always @* begin
    if (lgood_pending != 3'd0) command = CMD_LGOOD | {8'd0, lgood_seq};
    else if (lbad_pending) command = CMD_LBAD;
    else if (lrty_pending) command = CMD_LRTY;
    else command = CMD_LCRD | {9'd0, lcrd_index};
  end

  wire [4:0]  command_crc5;

  usb_crc5 u_command_crc5 (
    .data (command),
    .crc  (command_crc5)
  );

  wire [15:0] command_word = {command_crc5, command};

  // header being sent
  reg         hdr_has_data;
  reg         hdr_empty;
  reg  [8:1]  last_count;
  reg  [2:0]  lead_bytes;
  reg  [2:0]  hdr_seq;
  reg  [15:0] hdr_crc16;
  reg  [15:0] hdr_lcw;
  wire [4:0]  lcw_crc5;

  // Delayed bit: a header sent before, or any ITP, since the base revision
  // only forwards them. The pick sets hdr_lcw[9] for a resend, and an ITP
  // sets it from its start word, which waits in fifo_data while the second
  // header word is formed, in time for the link control word in HDR2.
  wire        itp_start = fifo_data[74] & ~fifo_data[73] & (fifo_data[36:32] == 5'h0C);
  wire        hdr_delayed = hdr_lcw[9] | itp_start;

  usb_crc5 u_lcw_crc5 (
    .data ({1'b0, hdr_delayed, 6'd0, hdr_seq}),
    .crc  (lcw_crc5)
  );

  always @(posedge clk) begin
    hdr_lcw[15:11] <= lcw_crc5;
    hdr_lcw[10] <= 1'b0;
    hdr_lcw[9] <= pick_header ? ~new_header | resend_left : hdr_delayed;
    hdr_lcw[8:0] <= {6'd0, hdr_seq};
  end

  // Header CRC-16 in two steps: the share of each header word is taken in
  // HDR0 and their sum in HDR1, and both hold until the next header, since
  // HDR2 may wait while its retry entry is refilled.
  wire [15:0] dw0_share;
  wire [15:0] dw1_share;
  wire [15:0] dw2_share;
  reg  [47:0] crc16_shares;

  usb_crc16 #(.BYTES(12)) u_dw0_crc16 (
    .crc_in  (16'hFFFF),
    .data    ({64'd0, hdr[31:0]}),
    .crc_out (dw0_share)
  );

  usb_crc16 #(.BYTES(12)) u_dw1_crc16 (
    .crc_in  (16'h0000),
    .data    ({32'd0, hdr[63:32], 32'd0}),
    .crc_out (dw1_share)
  );

  usb_crc16 #(.BYTES(12)) u_dw2_crc16 (
    .crc_in  (16'h0000),
    .data    ({hdr[95:64], 64'd0}),
    .crc_out (dw2_share)
  );

  // payload input stage
  reg         data_active;
  reg         q_valid;
  reg  [63:0] q_data;
  reg         q_last;
  reg         b_valid;
  reg  [63:0] b_data;
  reg         b_last;
  reg         b_phase;
  reg  [31:0] b_crc;
  reg  [31:0] crc_state;
  wire [31:0] crc_next;
  reg  [63:0] crc_word;
  reg         crc_first;
  reg         crc_preset_due;
  reg  [63:0] shifted_word;
  reg  [31:0] crc_preset;
  wire [55:0] prior_word = crc_first ? 56'd0 : q_data[63:8];
  wire        b_to_w = b_valid & (unit == UNIT_DATA) & w_free;
  wire        b_move = b_to_w & (~b_last | b_phase);
  wire        q_move = q_valid & (~b_valid | b_move);
  wire        rd_take = rd_valid & rd_ready;

  assign rd_ready = data_active & (~q_valid | q_move);

  // Each CRC word holds the last lead_bytes bytes of the word before it in
  // the payload, then the first bytes of its own, and is taken beside q_data.
  always @* begin
    case (lead_bytes)
      3'd0:    shifted_word = rd_data;
      3'd1:    shifted_word = {rd_data[55:0], prior_word[55:48]};
      3'd2:    shifted_word = {rd_data[47:0], prior_word[55:40]};
      3'd3:    shifted_word = {rd_data[39:0], prior_word[55:32]};
      3'd4:    shifted_word = {rd_data[31:0], prior_word[55:24]};
      3'd5:    shifted_word = {rd_data[23:0], prior_word[55:16]};
      3'd6:    shifted_word = {rd_data[15:0], prior_word[55:8]};
      default: shifted_word = {rd_data[7:0], prior_word[55:0]};
    endcase
  end

  always @* begin
    case (lead_bytes)
      3'd0:    crc_preset = PRESET_LEAD0;
      3'd1:    crc_preset = PRESET_LEAD1;
      3'd2:    crc_preset = PRESET_LEAD2;
      3'd3:    crc_preset = PRESET_LEAD3;
      3'd4:    crc_preset = PRESET_LEAD4;
      3'd5:    crc_preset = PRESET_LEAD5;
      3'd6:    crc_preset = PRESET_LEAD6;
      default: crc_preset = PRESET_LEAD7;
    endcase
  end

  crc32_d64 u_crc32 (
    .crc_in  (crc_state),
    .data    (crc_word),
    .bytes   (4'd8),
    .crc_out (crc_next)
  );

  // end of payload: CRC-32 and DPPEND after the last data byte
  function [8:0] tail_symbol;
    input [3:0]  position;
    input [31:0] crc;
    begin
      case (position)
        4'd0:    tail_symbol = {1'b0, crc[7:0]};
        4'd1:    tail_symbol = {1'b0, crc[15:8]};
        4'd2:    tail_symbol = {1'b0, crc[23:16]};
        4'd3:    tail_symbol = {1'b0, crc[31:24]};
        4'd7:    tail_symbol = {1'b1, EPF};
        default: tail_symbol = {1'b1, END};
      endcase
    end
  endfunction

  // The last word's data bytes are counted one-hot (last_count), so that
  // each byte of the merged and spill words picks its source by a single
  // count bit: tail position p lands on lane n + p, or on lane n + p - 8 of
  // the spill word.
  wire [15:0] count_bit = {7'd0, last_count, 1'b0};
  wire [7:0]  last_keep;
  reg  [3:0]  lane;
  reg  [3:0]  position;
  reg  [8:0]  symbol;
  reg  [8:0]  spill_symbol;
  reg  [63:0] merged_data;
  reg  [7:0]  merged_k;
  reg  [63:0] spill_data;
  reg  [7:0]  spill_k;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_keep
      assign last_keep[index] = |last_count[8:index+1];
    end
  endgenerate

  always @* begin
    merged_data = 64'h0;
    merged_k = 8'h0;
    spill_data = 64'h0;
    spill_k = 8'h0;
    for (lane = 4'd0; lane < 4'd8; lane = lane + 4'd1) begin
      symbol = {1'b0, b_data[8*lane +: 8]} & {9{last_keep[lane[2:0]]}};
      spill_symbol = 9'h0;
      for (position = 4'd0; position < 4'd8; position = position + 4'd1) begin
        symbol = symbol | ({9{count_bit[lane - position]}} & tail_symbol(position, b_crc));
        spill_symbol = spill_symbol | ({9{count_bit[lane + 4'd8 - position]}} & tail_symbol(position, b_crc));
      end
      merged_data[8*lane +: 8] = symbol[7:0];
      merged_k[lane[2:0]] = symbol[8];
      spill_data[8*lane +: 8] = spill_symbol[7:0];
      spill_k[lane[2:0]] = spill_symbol[8];
    end
  end

  // word for the crossing FIFO: {long, sop, eop, high half valid, k, data}
  reg        w_load;
  reg [75:0] w_next;

  always @* begin
    w_load = 1'b0;
    w_next = {4'b0111, 8'h0F, command_word, command_word, LCSTART};
    if (pick_command) begin
      w_load = 1'b1;
    end else if (w_free) begin
      case (unit)
        UNIT_HDR0: begin
          w_load = 1'b1;
          w_next = {hdr_has_data, 3'b101, 8'h0F, hdr[31:0], HPSTART};
        end
        UNIT_HDR1: begin
          w_load = 1'b1;
          w_next = {4'b0001, 8'h00, hdr[95:32]};
        end
        UNIT_HDR2: begin
          w_load = 1'b1;
          w_next = {2'b00, ~hdr_has_data, hdr_has_data, hdr_has_data ? 8'hF0 : 8'h00,
                    hdr_has_data ? DPPSTART : 32'h0, hdr_lcw, hdr_crc16};
        end
        UNIT_EMPTY: begin
          w_load = 1'b1;
          w_next = {4'b0011, 8'hF0, EPF, END, END, END, 32'h0};
        end
        UNIT_DATA: begin
          if (b_valid) begin
            w_load = 1'b1;
            if (!b_last) w_next = {4'b0001, 8'h00, b_data};
            else if (!b_phase) w_next = {4'b0001, merged_k, merged_data};
            else w_next = {2'b00, 1'b1, |last_count[8:5], spill_k, spill_data};
          end
        end
        default: begin
          w_load = 1'b0;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) fifo_valid <= 1'b0;
    else if (w_load) fifo_valid <= 1'b1;
    else if (fifo_ready) fifo_valid <= 1'b0;
  end

  // Link commands last written to the FIFO, counted up to its depth.
  // commands_only follows the FIFO a cycle late, which keeps the pointer
  // arithmetic off the pick, and a packet word written in that cycle clears
  // it, so it is never set while a packet word is in the FIFO.
  wire       fifo_push = fifo_valid & fifo_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_command <= 1'b0;
      command_run <= 4'd0;
      commands_only <= 1'b0;
    end else begin
      if (w_load) fifo_command <= pick_command;
      if (fifo_push) begin
        if (!fifo_command) command_run <= 4'd0;
        else if (command_run != 4'd8) command_run <= command_run + 4'd1;
      end
      commands_only <= (lane_level <= command_run) & ~(fifo_push & ~fifo_command);
    end
  end

  // unit sequencing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit <= UNIT_IDLE;
      data_active <= 1'b0;
      q_valid <= 1'b0;
      q_last <= 1'b0;
      b_valid <= 1'b0;
      b_last <= 1'b0;
      b_phase <= 1'b0;
      crc_first <= 1'b0;
      crc_preset_due <= 1'b0;
      rd_start <= 1'b0;
      rd_slot <= 4'd0;
      rd_words <= 8'd0;
      hdr_has_data <= 1'b0;
      hdr_empty <= 1'b0;
      last_count <= 8'h80;
      lead_bytes <= 3'd0;
      hdr_seq <= 3'd0;
      hdr_index <= 2'd0;
    end else begin
      rd_start <= pick_header & entry_out[0] & (entry_out[15:5] != 11'd0);
      crc_preset_due <= pick_header;
      if (pick_header) begin
        unit <= UNIT_HDR0;
        hdr_has_data <= entry_out[0];
        hdr_empty <= entry_out[15:5] == 11'd0;
        last_count <= 8'h01 << (entry_out[7:5] - 3'd1);
        lead_bytes <= 3'd0 - entry_out[7:5];
        hdr_seq <= ack_seq + (send_ptr - ack_ptr);
        hdr_index <= send_ptr[1:0];
        rd_slot <= entry_out[4:1];
        rd_words <= entry_out[15:8] + {7'd0, entry_out[7:5] != 3'd0};
        data_active <= entry_out[0] & (entry_out[15:5] != 11'd0);
        crc_first <= 1'b1;
      end else if (w_load) begin
        case (unit)
          UNIT_HDR0: unit <= UNIT_HDR1;
          UNIT_HDR1: unit <= UNIT_HDR2;
          UNIT_HDR2: unit <= !hdr_has_data ? UNIT_IDLE : hdr_empty ? UNIT_EMPTY : UNIT_DATA;
          UNIT_EMPTY: unit <= UNIT_IDLE;
          UNIT_DATA: if (b_last & b_phase) unit <= UNIT_IDLE;
          default: unit <= unit;
        endcase
      end

      if (rd_take) begin
        crc_first <= 1'b0;
        q_valid <= 1'b1;
        q_last <= rd_last;
        if (rd_last) data_active <= 1'b0;
      end else if (q_move) begin
        q_valid <= 1'b0;
      end

      if (q_move) begin
        b_valid <= 1'b1;
        b_last <= q_last;
        b_phase <= 1'b0;
      end else if (b_move) begin
        b_valid <= 1'b0;
      end else if (b_to_w) begin
        b_phase <= 1'b1;
      end
    end
  end

  // link bookkeeping
  // Link initialization releases every entry, the advertisement those it
  // covers. ack_ptr jumps there at once, and their tx_done pulses follow
  // one a cycle from release_owed, after any LGOOD of the same cycle.
  wire       advert_release = advert_take & advert_ok;
  // LMPs are the link's own, so their release gives no tx_done.
  wire [2:0] release_range = init_release ? wr_ptr - ack_ptr : advert_release ? advert_count : 3'd0;
  wire       lgood_done = lgood_accept & ~entry_lmp[ack_ptr[1:0]];
  wire [7:0] lmp_twice = {entry_lmp, entry_lmp};
  wire [3:0] lmp_order = lmp_twice[{1'b0, ack_ptr[1:0]} +: 4];
  wire [3:0] lmp_released = lmp_order & {release_range == 3'd4, release_range > 3'd2, release_range > 3'd1,
                                         release_range != 3'd0};
  wire [2:0] release_count = release_range - {2'd0, lmp_released[0]} - {2'd0, lmp_released[1]}
                           - {2'd0, lmp_released[2]} - {2'd0, lmp_released[3]};

  wire       release_done = (release_owed != 4'd0) & ~lgood_done;
  reg  [2:0] ack_ptr_next;

  always @* begin
    if (init_release) ack_ptr_next = wr_ptr;
    else if (advert_release) ack_ptr_next = ack_ptr + advert_count;
    else if (lgood_accept) ack_ptr_next = ack_ptr + 3'd1;
    else ack_ptr_next = ack_ptr;
  end

  wire [2:0] wr_ptr_next = accept ? wr_ptr + 3'd1 : wr_ptr;
  wire [2:0] fill_next = wr_ptr_next - ack_ptr_next;
  wire       credit_used = pick_header & new_header;
  reg  [2:0] sent_ptr_next;

  always @* begin
    if (restart) sent_ptr_next = link_resume ? sent_ptr : ack_ptr_next;
    else if (advert_release) sent_ptr_next = ack_ptr_next;
    else if (credit_used) sent_ptr_next = sent_ptr + 3'd1;
    else sent_ptr_next = sent_ptr;
  end

  // The advertisement sets sent_ptr back, and the headers left go again as
  // new headers. resend_end keeps how far they had been sent, through later
  // Recoveries too, until sent_ptr is back there. A link initialization
  // empties the retry buffer, so it is not held then.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) resend_end <= 3'd0;
    else if (!link_resume || !(advert_wait || resend_left)) resend_end <= sent_ptr_next;
  end

  // The free entry may be the one being sent, if it was acknowledged during
  // a resend, so it is not refilled while its header words are read.
  wire       header_reading = pick_header | (unit == UNIT_HDR0) | (unit == UNIT_HDR1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 3'd0;
      ack_ptr <= 3'd0;
      send_ptr <= 3'd0;
      sent_ptr <= 3'd0;
      ack_seq <= 3'd0;
      credits <= 3'd0;
      lcrd_expect <= 2'd0;
      lcrd_owed <= 3'd0;
      lcrd_index <= 2'd0;
      lgood_pending <= 3'd0;
      lgood_seq <= 3'd0;
      lbad_pending <= 1'b0;
      lrty_pending <= 1'b0;
      advert_due <= 1'b0;
      advert_wait <= 1'b0;
      halted <= 1'b0;
      release_owed <= 4'd0;
      link_fault <= 1'b0;
      buffer_ready <= 1'b0;
      tx_done <= 1'b0;
      cnt_retries <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      ack_ptr <= ack_ptr_next;
      sent_ptr <= sent_ptr_next;
      buffer_ready <= (fill_next != 3'd4) & ~((fill_next == 3'd3) & header_reading);
      tx_done <= lgood_done | (release_owed != 4'd0);
      release_owed <= release_owed + {1'b0, release_count} - {3'd0, release_done};
      link_fault <= fault;
      cnt_retries <= pick_lrty;

      // Every U0 entry starts with our advertisement, LGOOD of the last
      // header received, then waits for the partner's. After Recovery the
      // retry buffer keeps its numbers, and sent_ptr marks how far the
      // partner can acknowledge.
      if (restart) begin
        send_ptr <= ack_ptr_next;
        if (!link_resume) ack_seq <= 3'd0;
        credits <= 3'd0;
        lcrd_expect <= 2'd0;
        lcrd_owed <= 3'd4;
        lcrd_index <= 2'd0;
        lgood_pending <= 3'd1;
        lgood_seq <= link_resume ? rx_last_seq : 3'd7;
        lbad_pending <= 1'b0;
        lrty_pending <= 1'b0;
        advert_due <= 1'b1;
        advert_wait <= 1'b1;
        halted <= 1'b0;
      end else begin
        // The headers left after the advertisement go again as new headers
        // under their old numbers, each on a fresh credit. A fault stops
        // the link until the Recovery that usb_tx asks for.
        if (advert_take | fault) advert_wait <= 1'b0;
        if (fault) halted <= 1'b1;

        if (advert_release) ack_seq <= lgood_rx_seq + 3'd1;
        else if (lgood_accept) ack_seq <= ack_seq + 3'd1;

        if (advert_release) send_ptr <= ack_ptr_next;
        else if (retry_start) send_ptr <= ack_ptr_next;
        else if (pick_header) send_ptr <= send_ptr + 3'd1;
        else if (lgood_accept && (send_ptr == ack_ptr)) send_ptr <= send_ptr + 3'd1;

        credits <= credits + {2'd0, lcrd_accept} - {2'd0, credit_used};
        if (lcrd_accept) lcrd_expect <= lcrd_expect + 2'd1;

        if (pick_lgood) advert_due <= 1'b0;
        lcrd_owed <= lcrd_owed + {2'd0, pick_lgood & ~advert_due} - {2'd0, pick_lcrd};
        if (pick_lcrd) lcrd_index <= lcrd_index + 2'd1;

        lgood_pending <= lgood_pending + {2'd0, send_lgood_valid} - {2'd0, pick_lgood};
        if (send_lgood_valid && (lgood_pending == 3'd0) && !pick_lgood) lgood_seq <= send_lgood_seq;
        else if (pick_lgood) lgood_seq <= lgood_seq + 3'd1;

        if (send_lbad && !advert_due) lbad_pending <= 1'b1;
        else if (pick_lbad) lbad_pending <= 1'b0;

        if (retry_start) lrty_pending <= 1'b1;
        else if (pick_lrty) lrty_pending <= 1'b0;
      end
    end
  end

  // An LBAD holds PENDING_HP_TIMER at 0 until its LRTY goes, and an LGOOD or
  // LCRD in order restarts its timer. A timer saturates until the fault
  // stops the link.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_steps <= 7'd0;
      credit_steps <= 18'd0;
    end else begin
      if (!pending_live || lgood_accept || advert_take || retry_start) pending_steps <= 7'd0;
      else if (timer_step && !pending_expired) pending_steps <= pending_steps + 7'd1;
      if (!credit_live || lcrd_accept) credit_steps <= 18'd0;
      else if (timer_step && !credit_expired) credit_steps <= credit_steps + 18'd1;
    end
  end

  // gated data registers
  wire q_clk;
  wire b_clk;
  wire w_clk;
  wire crc_clk;
  wire share_clk;
  wire sum_clk;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (q_move | crc_preset_due),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  clock_gate u_share_gate (
    .clk         (clk),
    .enable      (unit == UNIT_HDR0),
    .test_enable (scan_en),
    .gated_clk   (share_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (unit == UNIT_HDR1),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge share_clk) begin
    crc16_shares <= {dw2_share, dw1_share, dw0_share};
  end

  // The field is the inverted remainder bit-reversed, as USB 3 sends it.
  wire [15:0] crc16_sum = ~(crc16_shares[47:32] ^ crc16_shares[31:16] ^ crc16_shares[15:0]);
  wire [15:0] crc16_field;

  genvar field_bit;
  generate
    for (field_bit = 0; field_bit < 16; field_bit = field_bit + 1) begin : g_crc16_field
      assign crc16_field[field_bit] = crc16_sum[15 - field_bit];
    end
  endgenerate

  always @(posedge sum_clk) begin
    hdr_crc16 <= crc16_field;
  end

  clock_gate u_q_gate (
    .clk         (clk),
    .enable      (rd_take),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (q_move),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always @(posedge q_clk) begin
    q_data <= rd_data;
    crc_word <= shifted_word;
  end

  always @(posedge b_clk) begin
    b_data <= q_data;
    b_crc <= ~crc_next;
  end

  // The preset is loaded in the cycle after the pick, before the payload's
  // first word can move on.
  always @(posedge crc_clk) begin
    crc_state <= crc_preset_due ? crc_preset : crc_next;
  end

  always @(posedge w_clk) begin
    fifo_data <= w_next;
  end

endmodule
