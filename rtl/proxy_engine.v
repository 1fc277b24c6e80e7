// Protocol proxy between the local USB link and the long link. Every header
// passes one match port, where its endpoint context is found or allocated,
// read and updated in the same cycle, u2f headers first and f2u headers at
// most one cycle later. Whatever waits does so behind the match, in the
// forwarding queue toward the fiber transmitter, the answer queue toward the
// USB transmitter, or the parking queue for f2u data whose context queue is
// full, so a u2f header reaches fwd_valid one cycle after hdr_valid. Payload
// outcomes arrive through the commit port, and idle cycles send the answers
// that waited for buffer room. A TP from the fiber waits in the parking queue
// behind older data of its endpoint. After a reset of either unit the host
// side answers the endpoints that may have lost data with STALL until the host
// restarts them at SeqNum 0.
module proxy_engine #(
  parameter EP_CONTEXTS = 16
) (
  input          core_clk,
  input          core_rst_n,
  input          scan_en,

  // configuration
  input          cfg_role,
  input  [1:0]   cfg_prefetch_depth,

  // u2f headers and payload outcome from the USB receiver
  input          hdr_valid,
  input  [95:0]  hdr_data,
  input          pl_end,
  input          pl_good,
  input          pl_valid,
  input          pl_first,
  input  [63:0]  pl_data,

  // u2f packet buffer
  output         store,
  input  [3:0]   u2f_wr_slot,
  input  [4:0]   u2f_free_slots,

  // a DATA frame ended because its payload never began
  input          payload_late,
  input  [3:0]   payload_late_slot,

  // payload end of a forwarded DPH with DataLength 0
  output         zero_length_end,
  output         zero_length_good,

  // f2u packet buffer
  output         f2u_free_valid,
  output [3:0]   f2u_free_slot,
  input          f2u_rd_start,
  input  [3:0]   f2u_rd_slot,
  input          f2u_rd_valid,
  input          f2u_rd_ready,
  input  [63:0]  f2u_rd_data,

  // long-link resets: a flagged LINK_START taken, a START_ACK with HALTED
  input          far_reset,
  input          far_halted,
  output         context_held,

  // f2u headers from the fiber receiver
  input          frx_valid,
  input  [95:0]  frx_hdr,
  input          frx_has_data,
  input  [3:0]   frx_slot,
  input  [10:0]  frx_length,
  output         frx_ready,

  // forwarding to the fiber transmitter
  output         fwd_valid,
  output [95:0]  fwd_hdr,
  output         fwd_has_data,
  output [3:0]   fwd_slot,
  output [10:0]  fwd_length,
  input          fwd_ready,
  input  [4:0]   far_slot_credit,
  input  [7:0]   far_hdr_credit,

  // headers to the USB transmitter
  output         tx_valid,
  output [95:0]  tx_hdr,
  output         tx_has_data,
  output [3:0]   tx_slot,
  output [10:0]  tx_length,
  input          tx_ready,
  input          tx_done,
  output         hdr_space_ok,

  // counter events
  output         cnt_nrdy_sent,
  output         cnt_erdy_sent,
  output         cnt_context_misses,
  output         cnt_payload_aborts
);

  localparam N = EP_CONTEXTS;

  function integer index_width;
    input integer count;
    begin
      index_width = 1;
      while ((1 << index_width) < count)
        index_width = index_width + 1;
    end
  endfunction

  localparam [4:0] TYPE_LMP = 5'h00;
  localparam [4:0] TYPE_TP  = 5'h04;
  localparam [4:0] TYPE_DPH = 5'h08;
  localparam [1:0] SUB_STALL = 2'd0;
  localparam [1:0] SUB_ACK   = 2'd1;
  localparam [1:0] SUB_NRDY  = 2'd2;
  localparam [1:0] SUB_ERDY  = 2'd3;
  localparam [3:0] CODE_STALL = 4'd5;

  localparam FWD_DEPTH    = 4;
  localparam ANSWER_DEPTH = 8;
  localparam DONE_DEPTH   = 8;
  localparam PARK_DEPTH   = 16;
  localparam INDEX_WIDTH  = index_width(N);
  localparam PARK_WIDTH   = INDEX_WIDTH + 17;

  integer i;
  integer j;
  integer k;
  genvar index;

  // answer descriptor: {is_dph, subtype[1:0], address[6:0], endpoint[3:0],
  // direction, sequence[4:0], nump, retry, zero_length, slot[3:0]}, where
  // subtype 0 stands for STALL. A DPH has no NumP or Retry, so those two
  // bits carry its Setup and EOB/LPF flags.
  localparam ANSWER_WIDTH = 27;

  // ---------------------------------------------------------------------
  // contexts

  wire [N-1:0]    ctx_hit;
  wire [N-1:0]    ctx_endpoint_hit;
  wire [N-1:0]    ctx_halted;
  wire [N-1:0]    ctx_stalled;
  wire [N-1:0]    ctx_zeroed;
  wire [N-1:0]    ctx_loose;
  wire [N-1:0]    ctx_arrival_equal;
  wire [N-1:0]    ctx_sequence_equal;
  wire [N-1:0]    ctx_dph_sequence_equal;
  wire [N-1:0]    ctx_entry0_older;
  wire [N-1:0]    ctx_entry1_older;
  wire [N-1:0]    ctx_entry0_equal;
  wire [N-1:0]    ctx_entry1_equal;
  wire [N-1:0]    ctx_valid;
  wire [N*7-1:0]  ctx_address;
  wire [N*4-1:0]  ctx_endpoint;
  wire [N-1:0]    ctx_direction;
  wire [N*5-1:0]  ctx_expected;
  wire [N*5-1:0]  ctx_accepted;
  wire [N*5-1:0]  ctx_far_sequence;
  wire [N-1:0]    ctx_far_stop;
  wire [N*5-1:0]  ctx_far_count;
  wire [N-1:0]    ctx_far_idle;
  wire [N-1:0]    ctx_nrdy;
  wire [N-1:0]    ctx_request;
  wire [N-1:0]    ctx_prefetched;
  wire [N-1:0]    ctx_asked;
  wire [N*2-1:0]  ctx_count;
  wire [N*12-1:0] ctx_entry0;
  wire [N*12-1:0] ctx_entry1;
  wire [N-1:0]    ctx_write;
  wire [N-1:0]    ctx_allocate;
  wire [N-1:0]    ctx_clear;
  wire [N-1:0]    ctx_commit;
  wire [N-1:0]    ctx_zero;
  wire [N-1:0]    ctx_loose_mark;
  wire [N-1:0]    ctx_arrive;

  // ---------------------------------------------------------------------
  // state

  reg              store_reg;
  reg              payload_active;
  reg  [N-1:0]     payload_context;
  reg              resources_ok;
  reg  [7:0]       slot_margin;
  reg  [7:0]       local_margin;
  reg  [9:0]       header_margin;
  reg  [1:0]       asks_last;
  reg  [4:0]       asked_count;
  reg  [4:0]       owed_count;
  reg  [7:0]       pool_slot_margin;
  reg  [7:0]       pool_local_margin;
  wire [7:0]       pool_slot_left;
  wire [7:0]       pool_local_left;
  wire             ask_match;
  wire             ask_scan;
  wire [7:0]       slot_left;
  wire             far_first_room;
  wire             far_more_room;
  wire [7:0]       local_left;
  wire [9:0]       header_left;
  wire             request_ok;
  wire             request_ok_match;
  wire             dph_room;
  wire             ask_now;
  wire             ack_nump_zero;
  reg  [N-1:0]     scan_waiting;
  reg              answer_waiting;
  reg              reset_apply;
  wire             commit_ask;
  wire             commit_retry;
  wire             commit_defer;
  wire             pool_ok;
  wire             halt_all;

  // f2u holding register
  reg              hold_valid;
  reg              hold_deliver;
  reg              hold_free;
  reg              hold_unpark;
  reg  [95:0]      hold_hdr;
  reg              hold_has_data;
  reg  [3:0]       hold_slot;
  reg  [10:0]      hold_length;
  reg              hold_zero;
  wire             hold_setup;
  wire             hold_eob;
  reg              hold_stale;

  // parking queue of f2u packets and TPs that wait for their endpoint, oldest
  // first: {context index, TP, fields}. It has an entry for each f2u slot, so
  // data packets with a payload always find room and never hold up the
  // headers of other endpoints. The fields of a data packet are
  // {4'd0, EOB/LPF, Setup, zero length, slot, SeqNum}, those of a TP
  // {SubType, Dir, Retry, NumP, SeqNum}.
  wire [PARK_DEPTH*PARK_WIDTH-1:0] park_entries;
  wire [PARK_DEPTH-1:0]  park_stale;
  reg  [4:0]             park_count;
  reg  [N-1:0]           context_room;
  reg  [N-1:0]           context_empty;
  reg  [N-1:0]           parked_contexts;
  reg  [PARK_DEPTH-1:0]  park_first;
  reg  [PARK_DEPTH-1:0]  park_halted;
  reg  [INDEX_WIDTH-1:0] park_other_index;
  reg  [PARK_DEPTH-1:0]  park_ready;
  reg  [PARK_DEPTH-1:0]  park_pick;
  reg  [PARK_WIDTH-1:0]  park_out;
  reg  [INDEX_WIDTH-1:0] park_entry_index;
  reg  [PARK_DEPTH-1:0]  park_shift;
  reg  [PARK_WIDTH-1:0]  park_in;
  reg  [INDEX_WIDTH-1:0] hit_index;
  reg  [6:0]             unpark_address;
  reg  [3:0]             unpark_endpoint;
  reg                    unpark_direction;

  wire [INDEX_WIDTH-1:0] unpark_index;
  wire                   unpark_tp;
  wire                   unpark_stale;
  wire                   unpark_zero;
  wire [3:0]             unpark_slot;
  wire [4:0]             unpark_sequence;
  wire                   park_push;
  wire [4:0]             park_place;
  wire [(1 << INDEX_WIDTH)-1:0] zero_index;

  // forwarding queue
  wire [FWD_DEPTH*100-1:0] fwd_entries;
  reg  [1:0]       fwd_head;
  reg  [1:0]       fwd_tail;
  reg  [2:0]       fwd_count;

  // answer queue and side register
  wire [ANSWER_DEPTH*ANSWER_WIDTH-1:0] answer_entries;
  reg  [2:0]       answer_head;
  reg  [2:0]       answer_tail;
  reg  [3:0]       answer_count;

  // slots freed when usb_tx reports a delivered header
  reg  [5:0]       done_entry [0:DONE_DEPTH-1];
  reg  [2:0]       done_head;
  reg  [2:0]       done_tail;
  reg  [15:0]      release_pending;
  reg              release_valid;
  reg  [3:0]       release_slot;

  // counter pulses
  reg              nrdy_pulse;
  reg              erdy_pulse;
  reg              miss_pulse;
  reg              abort_pulse;

  // ---------------------------------------------------------------------
  // match port source

  wire        commit;
  wire        device_side;
  wire        answer_room_load;
  wire        answer_room_scan;
  wire        f2u_go;
  wire [4:0]  lookup_type;
  wire [6:0]  lookup_address;
  wire [3:0]  lookup_subtype;
  wire        lookup_direction;
  wire [3:0]  lookup_endpoint;
  wire [4:0]  lookup_sequence;
  wire [4:0]  lookup_dph_sequence;
  wire [4:0]  lookup_tp_sequence;
  wire        sequence_zero;
  wire        lookup_setup;
  wire        lookup_long;
  wire        is_dph;
  wire        is_lmp;
  wire        is_ack;
  wire        is_nrdy;
  wire        is_erdy;
  wire        is_tp;
  wire        is_stall;
  wire        u2f_context;
  wire        f2u_context;
  wire        needs_context;

  assign device_side = cfg_role;
  assign commit      = pl_end & payload_active;

  // A payload whose DATA frame has already ended with EDB is committed as a
  // bad one, so the local side resends it.
  reg        payload_void;
  reg  [3:0] payload_slot;
  wire       commit_good;

  assign commit_good = pl_good & ~payload_void;

  // Room in the answer queue is kept for an answer to each header the USB
  // partner may still send, for the commit of a running payload and for the
  // header in the hold register. An f2u header is therefore taken, and an
  // idle-cycle answer sent, only below that.
  assign answer_room_load = ({1'b0, answer_count} + {4'd0, payload_active} <= ANSWER_DEPTH - 6);
  assign answer_room_scan = ({1'b0, answer_count} + {4'd0, payload_active} <= ANSWER_DEPTH - 5);

  // An f2u header waits only for a u2f header in the same cycle.
  assign f2u_go = hold_valid & ~hold_deliver & ~hdr_valid;

  assign lookup_type      = hdr_valid ? hdr_data[4:0] : hold_hdr[4:0];
  assign lookup_address   = hdr_valid ? hdr_data[31:25] : hold_hdr[31:25];
  assign lookup_subtype   = hdr_valid ? hdr_data[35:32] : hold_hdr[35:32];
  assign lookup_direction = hdr_valid ? hdr_data[39] : hold_hdr[39];
  assign lookup_endpoint  = hdr_valid ? hdr_data[43:40] : hold_hdr[43:40];

  // SeqNum sits in DW1[4:0] of a DPH and DW1[25:21] of a TP ACK. Both are read
  // straight from the header, and the Type picks the result of each test.
  assign lookup_dph_sequence = hdr_valid ? hdr_data[36:32] : hold_hdr[36:32];
  assign lookup_tp_sequence  = hdr_valid ? hdr_data[57:53] : hold_hdr[57:53];
  assign lookup_sequence     = is_dph ? lookup_dph_sequence : lookup_tp_sequence;
  assign sequence_zero       = is_dph ? (lookup_dph_sequence == 5'd0) : (lookup_tp_sequence == 5'd0);

  // the Setup flag and a DataLength above 1,024 of a u2f DPH
  assign lookup_setup = hdr_valid & hdr_data[47];
  assign lookup_long  = (hdr_data[63:59] != 5'd0) | (hdr_data[58] & (hdr_data[57:48] != 10'd0));
  assign hold_setup   = hold_hdr[47];
  assign hold_eob     = hold_hdr[38];

  assign ack_nump_zero = (hdr_data[52:48] == 5'd0);

  assign is_dph  = (lookup_type == TYPE_DPH);
  assign is_lmp  = (lookup_type == TYPE_LMP);
  assign is_ack  = (lookup_type == TYPE_TP) & (lookup_subtype == {2'd0, SUB_ACK});
  assign is_nrdy = (lookup_type == TYPE_TP) & (lookup_subtype == {2'd0, SUB_NRDY});
  assign is_erdy = (lookup_type == TYPE_TP) & (lookup_subtype == {2'd0, SUB_ERDY});
  assign is_tp    = (lookup_type == TYPE_TP);
  assign is_stall = (lookup_type == TYPE_TP) & (lookup_subtype == CODE_STALL);

  assign u2f_context   = is_dph | is_ack | (device_side & (is_nrdy | is_erdy));
  assign f2u_context   = hold_has_data | (device_side & is_ack);
  assign needs_context = hdr_valid ? u2f_context : (f2u_go & f2u_context);

  // ---------------------------------------------------------------------
  // context selection and read

  reg  [N-1:0] free_context;
  reg          any_free;
  reg  [4:0]   hit_expected;
  reg  [4:0]   hit_accepted;
  reg  [4:0]   hit_far_sequence;
  reg          hit_far_stop;
  reg          hit_nrdy;
  reg          hit_request;
  reg          hit_prefetched;
  reg          hit_asked;
  reg          hit_halted;
  reg          hit_stalled;
  reg          hit_zeroed;
  reg  [1:0]   hit_count;
  reg  [11:0]  hit_entry0;
  reg  [11:0]  hit_entry1;
  reg          hit_sequence_equal;
  reg          hit_dph_sequence_equal;
  reg          hit_loose;
  reg          hit_arrival_equal;
  reg          hit_entry0_older;
  reg          hit_entry1_older;
  reg          hit_entry0_equal;
  reg          hit_entry1_equal;
  reg          lost;

  wire         any_hit;
  wire         read_parked;
  wire         have_context;
  wire         no_context;
  wire [N-1:0] select;
  wire         restart_type;
  wire         control_type;
  wire         restart;
  wire         fresh;
  wire         start_halted;
  wire [4:0]   read_expected;
  wire [4:0]   read_accepted;
  wire [4:0]   read_far_sequence;
  wire         read_far_stop;
  wire         read_nrdy;
  wire         read_request;
  wire         read_prefetched;
  wire         read_asked;
  wire         read_asked_now;
  wire         read_halted;
  wire         read_stalled;
  wire [1:0]   read_count;
  wire [11:0]  read_entry0;
  wire [11:0]  read_entry1;
  wire         read_sequence_equal;
  wire         read_entry0_older;
  wire         read_entry1_older;
  wire         read_entry0_equal;
  wire         read_entry1_equal;

  always @(*) begin
    free_context = {N{1'b0}};
    any_free     = 1'b0;
    for (i = N - 1; i >= 0; i = i - 1) begin
      if (!ctx_valid[i]) begin
        free_context = {N{1'b0}};
        free_context[i] = 1'b1;
        any_free = 1'b1;
      end
    end
  end

  assign any_hit      = |ctx_hit;
  assign have_context = needs_context & (any_hit | any_free);
  assign no_context   = needs_context & ~any_hit & ~any_free;
  assign select       = any_hit ? ctx_hit : free_context;
  assign read_parked  = |(ctx_hit & parked_contexts);

  always @(*) begin
    hit_expected       = 5'd0;
    hit_accepted       = 5'd0;
    hit_far_sequence   = 5'd0;
    hit_far_stop       = 1'b0;
    hit_nrdy           = 1'b0;
    hit_request        = 1'b0;
    hit_prefetched     = 1'b0;
    hit_asked          = 1'b0;
    hit_halted         = 1'b0;
    hit_stalled        = 1'b0;
    hit_zeroed         = 1'b0;
    hit_count          = 2'd0;
    hit_entry0         = 12'd0;
    hit_entry1         = 12'd0;
    hit_sequence_equal = 1'b0;
    hit_dph_sequence_equal = 1'b0;
    hit_loose          = 1'b0;
    hit_arrival_equal  = 1'b0;
    hit_entry0_older   = 1'b0;
    hit_entry1_older   = 1'b0;
    hit_entry0_equal   = 1'b0;
    hit_entry1_equal   = 1'b0;
    for (i = 0; i < N; i = i + 1) begin
      if (ctx_hit[i]) begin
        hit_expected       = hit_expected | ctx_expected[i*5 +: 5];
        hit_accepted       = hit_accepted | ctx_accepted[i*5 +: 5];
        hit_far_sequence   = hit_far_sequence | ctx_far_sequence[i*5 +: 5];
        hit_far_stop       = hit_far_stop | ctx_far_stop[i];
        hit_nrdy           = hit_nrdy | ctx_nrdy[i];
        hit_request        = hit_request | ctx_request[i];
        hit_prefetched     = hit_prefetched | ctx_prefetched[i];
        hit_asked          = hit_asked | ctx_asked[i];
        hit_halted         = hit_halted | ctx_halted[i];
        hit_stalled        = hit_stalled | ctx_stalled[i];
        hit_zeroed         = hit_zeroed | ctx_zeroed[i];
        hit_count          = hit_count | ctx_count[i*2 +: 2];
        hit_entry0         = hit_entry0 | ctx_entry0[i*12 +: 12];
        hit_entry1         = hit_entry1 | ctx_entry1[i*12 +: 12];
        hit_sequence_equal = hit_sequence_equal | ctx_sequence_equal[i];
        hit_dph_sequence_equal = hit_dph_sequence_equal | ctx_dph_sequence_equal[i];
        hit_loose          = hit_loose | ctx_loose[i];
        hit_arrival_equal  = hit_arrival_equal | ctx_arrival_equal[i];
        hit_entry0_older   = hit_entry0_older | ctx_entry0_older[i];
        hit_entry1_older   = hit_entry1_older | ctx_entry1_older[i];
        hit_entry0_equal   = hit_entry0_equal | ctx_entry0_equal[i];
        hit_entry1_equal   = hit_entry1_equal | ctx_entry1_equal[i];
      end
    end
  end

  // TP from the fiber behind older data of its endpoint. The stages of a
  // control transfer share Dir 0, so on endpoint 0 data of either direction
  // holds a TP back. On any other number IN and OUT are two endpoints.
  reg  [N-1:0]           endpoint_busy;
  reg  [INDEX_WIDTH-1:0] busy_index;
  wire                   tp_wait;

  always @(*) begin
    for (i = 0; i < N; i = i + 1) begin
      endpoint_busy[i] = ((lookup_endpoint == 4'd0) ? ctx_endpoint_hit[i] : ctx_hit[i])
                       & ((ctx_count[i*2 +: 2] != 2'd0) | (parked_contexts[i] & ~hold_unpark));
    end
    busy_index = {INDEX_WIDTH{1'b0}};
    for (i = N - 1; i >= 0; i = i - 1) begin
      if (endpoint_busy[i])
        busy_index = i[INDEX_WIDTH-1:0];
    end
  end

  // A DEV_NOTIFICATION names no endpoint, so it never waits.
  assign tp_wait = is_tp & ~hold_has_data & (lookup_subtype != 4'd6) & (endpoint_busy != {N{1'b0}});

  // A halted context restarts on a data header with SeqNum 0, which the host
  // sends only once it has cleared the halt. The host side first answers
  // STALL at least once, since SeqNum 0 may also be the next number of a host
  // that has not yet seen the halt. A packet marked stale never restarts one.
  // A context whose sequence number a standard request has reset (zeroed)
  // restarts on its next such header with SeqNum 0 as well.
  // Every SETUP starts a control transfer over, and its data stage starts at
  // SeqNum 0 again, so endpoint 0 restarts on a local SETUP or DPH with
  // SeqNum 0, and at the device side on a forwarded request with SeqNum 0.
  assign restart_type = hdr_valid ? (~device_side & (is_dph | is_ack))
                                  : (device_side & ~hold_stale & ~tp_wait & (hold_has_data | is_ack));
  assign control_type = hdr_valid ? is_dph : (device_side & ~hold_stale & ~tp_wait & ~hold_has_data & is_ack);
  // A SetInterface may concern any endpoint of the device, so its contexts
  // keep their packets and restart only on a SeqNum 0 that does not follow
  // from what they hold: at the host side a DPH other than the expected one,
  // or a request that neither frees nor asks for a queued packet, at the
  // device side data other than the next to arrive, or a request other than
  // the expected one.
  wire loose_follows;
  wire loose_restart;

  assign loose_follows = hdr_valid ? (is_dph ? hit_dph_sequence_equal
                                             : ((hit_count == 2'd0) | hit_entry0_older | hit_entry0_equal | hit_entry1_equal))
                                   : (hold_has_data ? hit_arrival_equal : hit_sequence_equal);
  assign loose_restart = any_hit & hit_loose & sequence_zero & ~loose_follows & restart_type;

  assign restart      = any_hit
                      & ((sequence_zero & ((hit_halted & (device_side | hit_stalled)) | hit_zeroed) & restart_type)
                         | ((lookup_endpoint == 4'd0) & control_type & (sequence_zero | lookup_setup)))
                      | loose_restart;

  // A new context, or a restarted one, starts from the header's own sequence
  // number. At the host side it starts halted while the unit is lost.
  assign fresh        = ~any_hit | restart;
  assign start_halted = ~device_side & lost & (lookup_endpoint != 4'd0) & ~any_hit;

  assign read_expected       = fresh ? lookup_sequence : hit_expected;
  assign read_accepted       = fresh ? lookup_sequence : hit_accepted;
  assign read_far_sequence   = fresh ? lookup_sequence : hit_far_sequence;
  assign read_far_stop       = ~device_side & ~fresh & hit_far_stop;
  assign read_nrdy           = ~fresh & hit_nrdy;
  assign read_request        = ~fresh & hit_request;
  assign read_prefetched     = ~fresh & hit_prefetched;
  assign read_asked          = ~fresh & hit_asked;
  assign read_asked_now      = read_asked | (commit_ask & |(ctx_hit & payload_context));
  assign read_halted         = (~fresh & hit_halted) | start_halted;
  assign read_stalled        = ~fresh & hit_stalled;
  assign read_count          = fresh ? 2'd0 : hit_count;
  assign read_entry0         = hit_entry0;
  assign read_entry1         = hit_entry1;
  assign read_sequence_equal = fresh | (is_dph ? hit_dph_sequence_equal : hit_sequence_equal);
  assign read_entry0_older   = ~fresh & hit_entry0_older;
  assign read_entry1_older   = ~fresh & hit_entry1_older;
  assign read_entry0_equal   = ~fresh & hit_entry0_equal;
  assign read_entry1_equal   = ~fresh & hit_entry1_equal;


  // ---------------------------------------------------------------------
  // actions of the match port

  reg [4:0]  new_expected;
  reg [4:0]  new_accepted;
  reg [4:0]  new_far_sequence;
  reg        new_nrdy;
  reg        new_request;
  reg        new_prefetched;
  reg        new_asked;
  reg        new_halted;
  reg        new_stalled;
  reg [1:0]  new_count;
  reg [11:0] new_entry0;
  reg [11:0] new_entry1;
  reg        write_context;
  reg        forward;
  reg        answer;
  reg        answer_dph;
  reg [1:0]  answer_subtype;
  reg [4:0]  answer_sequence;
  reg        answer_nump;
  reg        answer_retry;
  reg        answer_zero;
  reg [3:0]  answer_slot;
  reg        store_decided;
  reg        store_value;
  reg        payload_start;
  reg        free_first;
  reg        free_second;
  reg        drop_slot;
  reg        stall_mark;
  reg        hold_consume;
  reg        hold_to_deliver;
  reg        hold_free_at_done;
  reg        park;
  reg        count_miss;
  reg        count_refused;

  // A device's TP ACK on endpoint 0 while no OUT packet of the context
  // waits is its answer to a STATUS.
  wire        status_ack;
  wire [4:0]  far_advance;
  wire [4:0]  far_window;
  wire        far_in_window;

  assign status_ack = (lookup_endpoint == 4'd0) & (read_count == 2'd0) & ~read_parked;

  // A far device's TP ACK moves far_sequence up to its SeqNum, as long as
  // that lies between far_sequence and expected. A late one is ignored.
  assign far_advance   = lookup_tp_sequence - hit_far_sequence;
  assign far_window    = hit_expected - hit_far_sequence;
  assign far_in_window = (far_advance <= far_window);

  // queue entry: {EOB/LPF, Setup, zero length, slot, SeqNum}
  wire [11:0] head_entry;
  wire        head_is_requested;
  wire        setup_head;
  wire [1:0]  count_after_free;
  wire [11:0] arriving_entry;

  // Queue after an ACK has freed the entries before its number. A SETUP ends
  // its own numbering, because the data stage starts at SeqNum 0 again, so
  // an ACK of a SETUP at the head frees it alone and sends the next packet.
  assign setup_head        = read_entry0_older & read_entry0[10];
  assign count_after_free  = read_count - {1'b0, read_entry0_older} - {1'b0, read_entry1_older & ~setup_head};
  assign head_entry        = read_entry0_older ? read_entry1 : read_entry0;
  assign head_is_requested = setup_head ? (read_count == 2'd2)
                                        : (read_entry0_older ? read_entry1_equal : read_entry0_equal);
  assign arriving_entry    = {hold_eob, hold_setup, hold_zero, hold_slot, lookup_sequence};

  always @(*) begin
    new_expected        = read_expected;
    new_accepted        = read_accepted;
    new_far_sequence    = read_far_sequence;
    new_nrdy            = read_nrdy;
    new_request         = read_request;
    new_prefetched      = read_prefetched;
    new_asked           = read_asked;
    new_halted          = read_halted;
    new_stalled         = read_stalled;
    new_count           = read_count;
    new_entry0          = read_entry0;
    new_entry1          = read_entry1;
    write_context       = have_context;
    forward             = 1'b0;
    answer              = 1'b0;
    answer_dph          = 1'b0;
    answer_subtype      = SUB_ACK;
    answer_sequence     = read_expected;
    answer_nump         = 1'b1;
    answer_retry        = 1'b0;
    answer_zero         = 1'b0;
    answer_slot         = 4'd0;
    store_decided       = 1'b0;
    store_value         = 1'b0;
    payload_start       = 1'b0;
    free_first          = 1'b0;
    free_second         = 1'b0;
    drop_slot           = 1'b0;
    stall_mark          = 1'b0;
    hold_consume        = 1'b0;
    hold_to_deliver     = 1'b0;
    hold_free_at_done   = 1'b0;
    park                = 1'b0;
    count_miss          = no_context;
    count_refused       = 1'b0;

    if (hdr_valid) begin
      // u2f header
      if (is_lmp) begin
        write_context = 1'b0;
      end else if (is_dph) begin
        store_decided  = 1'b1;
        new_asked      = 1'b0;
        new_prefetched = 1'b0;
        if (no_context) begin
          store_value   = resources_ok & ~lookup_long;
          forward       = resources_ok & ~lookup_long;
          count_refused = lookup_long;
        end else if (read_halted) begin
          // dropped, and answered STALL at the host side
          answer          = ~device_side;
          answer_subtype  = SUB_STALL;
          answer_sequence = lookup_sequence;
          answer_nump     = 1'b0;
          new_stalled     = ~device_side;
        end else if (!read_sequence_equal || lookup_long) begin
          // A DataLength above 1,024 is refused here, before it takes a slot.
          answer        = 1'b1;
          answer_retry  = 1'b1;
          new_asked     = device_side;
          count_refused = lookup_long;
        end else if (!dph_room || read_far_stop || (!device_side && read_request && lookup_endpoint != 4'd0)) begin
          // The device side answers nothing, since NRDY is a device's answer, and
          // asks for the packet again once there is room. At the host side a
          // pending request of an OUT endpoint is the far device's NRDY, and the
          // endpoint takes no far slot until its ERDY. Nor does one that
          // far_stop refuses, so held endpoints, however many, leave a far slot
          // to every context that holds none, and two to endpoint 0.
          answer         = ~device_side;
          answer_subtype = SUB_NRDY;
          new_nrdy       = ~device_side | read_nrdy;
          new_request    = device_side | read_request;
        end else begin
          store_value   = 1'b1;
          forward       = 1'b1;
          payload_start = 1'b1;
          new_expected  = lookup_sequence + 5'd1;
        end
      end else if (have_context && read_halted) begin
        // a TP ACK at the host side gets STALL, the device's TPs are ignored
        answer          = ~device_side & is_ack;
        answer_subtype  = SUB_STALL;
        answer_sequence = lookup_sequence;
        answer_nump     = 1'b0;
        new_stalled     = read_stalled | (~device_side & is_ack);
      end else if (have_context && is_ack) begin
        // At the host side any request from the host ends the room that an
        // ERDY reserved, since a host answers an IN ERDY with a TP ACK.
        new_asked   = device_side & read_asked;
        free_first  = read_entry0_older & ~read_entry0[9];
        free_second = read_entry1_older & ~read_entry1[9] & ~setup_head;
        new_count   = count_after_free;
        new_entry0  = head_entry;
        if (head_is_requested && (!device_side || !ack_nump_zero || setup_head)) begin
          answer              = 1'b1;
          answer_dph          = 1'b1;
          answer_sequence     = head_entry[4:0];
          answer_nump         = head_entry[10];
          answer_retry        = head_entry[11];
          answer_zero         = head_entry[9];
          answer_slot         = head_entry[8:5];
          new_nrdy            = 1'b0;
        end else if (!device_side) begin
          answer          = 1'b1;
          answer_subtype  = SUB_NRDY;
          answer_sequence = lookup_sequence;
          new_nrdy        = 1'b1;
          new_request     = 1'b1;
          forward         = ~read_request;
        end else begin
          // A device's TP ACK on endpoint 0 with no OUT packet queued or
          // parked acknowledges no data, so it answers the host's STATUS
          // and goes across. It ends the control transfer, so nothing is
          // owed to it or asked of it any more. An ACK with NumP 0 holds
          // the next OUT packet until the device's ERDY.
          forward     = status_ack;
          new_nrdy    = ack_nump_zero & ~setup_head & ~status_ack;
          new_request = read_request & ~status_ack;
          new_asked   = read_asked & ~status_ack;
        end
        // At the device side an OUT endpoint's TP ACK also goes across, whether
        // or not it sends the next packet, so that the host side counts the
        // endpoint's packets that are still here.
        if (device_side && !lookup_direction && lookup_endpoint != 4'd0)
          forward = 1'b1;
      end else if (have_context && is_nrdy) begin
        // The device owes no packet until its ERDY. Endpoint 0 carries Dir 0 in
        // both stages, so an ask that its NRDY answers is kept as a pending
        // request, for the ERDY to ask again.
        new_nrdy    = 1'b1;
        new_asked   = 1'b0;
        new_request = read_request | (read_asked & (lookup_endpoint == 4'd0));
        // The NRDY and ERDY of an OUT endpoint other than 0 also go across, so
        // that the host side stops taking its packets while the device holds it.
        forward     = ~lookup_direction & (lookup_endpoint != 4'd0);
      end else if (have_context && is_erdy) begin
        new_nrdy = 1'b0;
        forward  = ~lookup_direction & (lookup_endpoint != 4'd0);
        // Once a standard request has reset the endpoint's numbering, an ERDY
        // asks for nothing, because the next packet's number is the far side's.
        if (!hit_zeroed && (lookup_direction || read_request)) begin
          answer      = ask_now & ~read_asked;
          new_asked   = read_asked | ask_now;
          new_request = ~read_asked & ~ask_now;
        end else if (read_count != 2'd0) begin
          answer              = 1'b1;
          answer_dph          = 1'b1;
          answer_sequence     = read_entry0[4:0];
          answer_nump         = read_entry0[10];
          answer_retry        = read_entry0[11];
          answer_zero         = read_entry0[9];
          answer_slot         = read_entry0[8:5];
        end
      end else begin
        // A STALL from the device halts its context on the way across, and
        // answers whatever the context still waited for.
        stall_mark    = is_stall & any_hit;
        write_context = stall_mark;
        new_halted    = 1'b1;
        new_nrdy      = 1'b0;
        new_request   = 1'b0;
        new_asked     = 1'b0;
        forward       = 1'b1;
      end
    end else if (f2u_go) begin
      // f2u header
      if (hold_stale) begin
        // left over from before a reset
        hold_consume = 1'b1;
        write_context = 1'b0;
        drop_slot    = hold_has_data & ~hold_zero;
      end else if (tp_wait) begin
        hold_consume  = 1'b1;
        write_context = 1'b0;
        park          = 1'b1;
      end else if (no_context) begin
        hold_to_deliver   = 1'b1;
        hold_free_at_done = hold_has_data & ~hold_zero;
      end else if (hold_has_data) begin
        hold_consume = 1'b1;
        if (read_halted) begin
          drop_slot = ~hold_zero;
        end else if ((read_count == 2'd2) || (read_parked && !hold_unpark && !loose_restart)) begin
          // full queue, or older packets of this context still parked, unless
          // a restart has just made them stale
          write_context = 1'b0;
          park          = 1'b1;
        end else begin
          new_count    = read_count + 2'd1;
          if (read_count == 2'd0)
            new_entry0 = arriving_entry;
          else
            new_entry1 = arriving_entry;
          if (!device_side) begin
            new_request    = 1'b0;
            new_nrdy       = 1'b0;
            answer         = read_nrdy;
            answer_subtype = SUB_ERDY;
          end else if (read_count == 2'd0 && (!read_nrdy || hold_setup)) begin
            // A SETUP starts a control transfer over, so it goes to the
            // device whatever the last transfer left in the context.
            new_nrdy            = 1'b0;
            new_request         = 1'b0;
            new_asked           = 1'b0;
            answer              = 1'b1;
            answer_dph          = 1'b1;
            answer_sequence     = lookup_sequence;
            answer_nump         = arriving_entry[10];
            answer_retry        = arriving_entry[11];
            answer_zero         = arriving_entry[9];
            answer_slot         = hold_slot;
          end
        end
      end else if (have_context) begin
        // A forwarded request. A packet that is already asked for, by a
        // prefetch or at a commit in this cycle, or that waits for the
        // device's ERDY, is what the request wants, and is not asked again.
        // Nor is one whose DPH has already been matched, since the request's
        // SeqNum then lies below expected.
        hold_consume = 1'b1;
        if (!read_halted) begin
          if (!read_asked_now && !read_nrdy && read_sequence_equal) begin
            new_request = ~(request_ok_match & ~answer_waiting);
            new_asked   = request_ok_match & ~answer_waiting;
            answer      = request_ok_match & ~answer_waiting;
          end
        end
      end else if (!device_side && any_hit && (is_nrdy || is_erdy || is_ack) && !lookup_direction
                   && lookup_endpoint != 4'd0) begin
        // The far device holds an OUT endpoint from its NRDY, or from a TP ACK
        // with NumP 0, to its ERDY. Its TP ACKs also return the endpoint's far
        // slots.
        hold_consume  = 1'b1;
        write_context = 1'b1;
        if (!is_ack) begin
          new_request = is_nrdy;
        end else if (far_in_window) begin
          new_request      = (hold_hdr[52:48] == 5'd0);
          new_far_sequence = lookup_tp_sequence;
        end
      end else begin
        // A STALL on its way to the host halts its context. The host has
        // seen it, so the next header with SeqNum 0 restarts the context.
        hold_to_deliver = 1'b1;
        stall_mark      = is_stall & any_hit;
        write_context   = stall_mark;
        new_halted      = 1'b1;
        new_stalled     = ~device_side;
        new_nrdy        = 1'b0;
        new_request     = 1'b0;
        new_asked       = 1'b0;
      end
    end
  end

  // the device's answer to a STATUS, which ends a control transfer
  wire status_answer;

  assign status_answer = is_ack & (lookup_endpoint == 4'd0)
                       & (device_side ? (hdr_valid & status_ack) : (f2u_go & hold_to_deliver & ~hold_has_data));

  assign ctx_write    = select & {N{write_context}};
  assign ctx_arrive   = select & {N{f2u_go & hold_has_data & ~hold_stale & ~tp_wait & ~hold_unpark & have_context}};
  assign ctx_allocate = select & {N{write_context & ~any_hit}};
  assign ctx_commit   = payload_context & {N{commit}};

  // ---------------------------------------------------------------------
  // requests to the device and the prefetch pool

  // A context at the device side is marked asked from the TP ACK that asks
  // its device for a packet until that packet's header arrives. The margins
  // count every asked packet as already holding a local and a far slot, and
  // they are a cycle old, so the asks of the last cycle are taken off again.
  always @(*) begin
    asked_count = 5'd0;
    owed_count  = 5'd0;
    for (i = 0; i < N; i = i + 1) begin
      asked_count = asked_count + {4'd0, ctx_asked[i]};
      owed_count  = owed_count + {4'd0, ctx_valid[i] & (ctx_direction[i] | ctx_request[i]) & ctx_nrdy[i]};
    end
  end

  assign ask_match   = device_side & answer & ~answer_dph & (hdr_valid | f2u_go);
  assign slot_left   = slot_margin - {6'd0, asks_last};
  assign local_left  = local_margin - {6'd0, asks_last};
  assign header_left = header_margin - {8'd0, asks_last};

  // Far slots at the host side. The OUT endpoints other than 0 share 14 of
  // the 16, and every context that holds none keeps one of those in reserve
  // for its first packet. A first packet therefore needs only the packets
  // that the far devices have not acknowledged, with the ERDYs' reserved
  // room, to number at most 13, and a further packet also the contexts that
  // hold none. Whatever the far devices hold, every other endpoint still
  // finds a slot and endpoint 0 finds two. The count follows the TP ACKs
  // rather than the far slot credit, which comes back later. Both sums are a
  // cycle old, so the DPH and the ERDY of the last cycle are added.
  reg  [6:0] far_unacked;
  reg  [4:0] far_idle_count;
  reg  [6:0] far_total;
  reg  [6:0] far_reserved;
  reg        far_taken_last;
  wire [6:0] far_recent;

  always @(*) begin
    far_unacked    = 7'd0;
    far_idle_count = 5'd0;
    for (i = 0; i < N; i = i + 1) begin
      far_unacked    = far_unacked + {2'd0, ctx_far_count[i*5 +: 5]};
      far_idle_count = far_idle_count + {4'd0, ctx_far_idle[i]};
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      far_total      <= 7'd0;
      far_reserved   <= 7'd0;
      far_taken_last <= 1'b0;
    end else begin
      far_total      <= far_unacked + {2'd0, asked_count};
      far_reserved   <= far_unacked + {2'd0, asked_count} + {2'd0, far_idle_count};
      far_taken_last <= payload_start & ~device_side & ~lookup_direction & (lookup_endpoint != 4'd0);
    end
  end

  assign far_recent     = {6'd0, far_taken_last} + {5'd0, asks_last};
  assign far_first_room = (far_total + far_recent) < 7'd14;
  assign far_more_room  = (far_reserved + far_recent) < 7'd14;

  // a packet can be asked for, and can be asked for beyond two kept slots
  assign request_ok = ~slot_left[7] & (slot_left != 8'd0) & ~local_left[7] & (local_left != 8'd0)
                    & ~header_left[9] & (header_left != 10'd0);
  // An IN context whose device answered NRDY holds no ask, but prefetch still
  // leaves room for the packet that its ERDY will ask for.
  assign pool_slot_left  = pool_slot_margin - {6'd0, asks_last};
  assign pool_local_left = pool_local_margin - {6'd0, asks_last};
  assign pool_ok         = request_ok & ~pool_slot_left[7] & (pool_slot_left[6:0] > 7'd2)
                         & ~pool_local_left[7] & (pool_local_left[6:0] > 7'd2);

  // A data packet from the host takes only the room that no ERDY has
  // reserved, and none while another context waits for its ERDY, unless an
  // ERDY has reserved room for this context.
  assign dph_room = (device_side | read_asked) ? resources_ok : (request_ok & ~answer_waiting);

  // An ask at a match goes out only while no other request waits, so waiting
  // requests are served in the scan's turn.
  assign ask_now = request_ok & ~answer_waiting;

  // A commit can ask in the same cycle as a forwarded request, and both read the counts of the
  // cycle before. The request is then asked only if those leave room for two, and otherwise
  // waits for the idle-cycle scan.
  assign request_ok_match = request_ok
                          & (~commit_ask | ((slot_left[6:0] > 7'd1) & (local_left[6:0] > 7'd1)
                                            & (header_left[8:0] > 9'd1)));

  // ---------------------------------------------------------------------
  // commit port

  reg       commit_asked;
  reg       demand_waiting;
  reg       prefetch_waiting;
  reg [6:0] payload_address;
  reg [3:0] payload_endpoint;
  reg       payload_direction;
  reg [4:0] payload_next;
  reg [4:0] payload_accepted;

  wire      commit_stream;
  wire      commit_prefetch;
  wire      commit_owed;
  wire [ANSWER_WIDTH-1:0] commit_answer;

  always @(*) begin
    commit_asked     = |(payload_context & ctx_asked);
    demand_waiting   = |(ctx_valid & ctx_request & ~ctx_nrdy);
    prefetch_waiting = |(ctx_valid & ctx_prefetched & ~ctx_asked & ~ctx_nrdy & ~ctx_halted);
  end

  // Every good payload from the device asks it for the next packet, so a
  // stream fills the shared part of the pool without waiting for the host's
  // requests to cross the fiber. A waiting request goes first, and so does an
  // earlier prefetch that waits for room. Without room the context's
  // prefetched flag is set, and the idle-cycle scan asks once there is room.
  // A context that a request has asked while its payload ran already waits
  // for that packet. Endpoint 0 moves one packet at a time and its data
  // stage has no end that the proxy can see, so it is never prefetched.
  assign commit_stream   = commit & commit_good & device_side & (cfg_prefetch_depth != 2'd0)
                         & (payload_endpoint != 4'd0) & ~commit_asked;
  assign commit_prefetch = commit_stream & pool_ok & ~demand_waiting & ~prefetch_waiting;
  assign commit_owed     = commit_stream & ~commit_prefetch;

  // The TP ACK to the device asks for another packet. The retry of a failed
  // payload needs the room of any other ask, and without it waits as a
  // pending request, since a resent packet that finds no slot would be
  // dropped without an answer.
  assign commit_retry = commit & device_side & ~commit_good;
  assign commit_defer = commit_retry & ~request_ok;
  assign commit_ask   = (commit_retry & request_ok) | commit_prefetch;

  // The key and both sequence numbers are taken when the payload starts,
  // since nothing else moves them while the payload runs.
  assign commit_answer = {1'b0, SUB_ACK, payload_address, payload_endpoint, payload_direction,
                          commit_good ? payload_next : payload_accepted,
                          ~device_side | ~commit_good | commit_prefetch, ~commit_good, 5'd0};

  // ---------------------------------------------------------------------
  // idle-cycle scan for answers that waited for room

  reg [N-1:0] scan_candidate;
  reg [N-1:0] scan_prefetch;
  reg [N-1:0] scan_pool;
  reg [N-1:0] scan_later;
  reg [N-1:0] scan_select;
  reg [N-1:0] scan_next;
  reg [N-1:0] prefetch_next;
  reg [N-1:0] scan_following;
  reg         scan_any;
  reg         scan_request;
  reg         scan_later_any;
  reg         scan_halted;
  reg [4:0]   scan_expected;
  reg [6:0]   scan_address;
  reg [3:0]   scan_endpoint;
  reg         scan_direction;

  wire        scan_apply;
  wire [ANSWER_WIDTH-1:0] scan_answer;

  always @(*) begin
    for (i = 0; i < N; i = i + 1) begin
      // A request that the device answered NRDY waits for its ERDY. At the host
      // side a context with a forwarded request gets its ERDY from its DATA.
      if (device_side)
        scan_waiting[i] = ctx_valid[i] & ctx_request[i] & ~ctx_nrdy[i] & ~ctx_halted[i];
      else
        scan_waiting[i] = ctx_valid[i] & ctx_nrdy[i] & ~ctx_request[i] & ~ctx_halted[i] & ~ctx_far_stop[i];
      scan_candidate[i] = (scan_waiting[i] & request_ok) | (~device_side & ctx_valid[i] & ctx_nrdy[i] & ctx_halted[i]);

      // A prefetch that waited for room goes only while no request waits.
      scan_prefetch[i] = device_side & ctx_valid[i] & ctx_prefetched[i] & ~ctx_asked[i] & ~ctx_nrdy[i]
                       & ~ctx_halted[i] & pool_ok & ~demand_waiting & (cfg_prefetch_depth != 2'd0);
    end
    answer_waiting = |scan_waiting;
    scan_request   = |scan_candidate;
    scan_pool      = scan_request ? scan_candidate : scan_prefetch;

    // Requests and prefetches each take turns: the lowest above the one of
    // their kind served last, else the lowest of all.
    scan_later     = scan_pool & (scan_request ? scan_next : prefetch_next);
    scan_later_any = |scan_later;
    scan_select    = {N{1'b0}};
    scan_any       = 1'b0;
    for (i = N - 1; i >= 0; i = i - 1) begin
      if (scan_later_any ? scan_later[i] : scan_pool[i]) begin
        scan_select = {N{1'b0}};
        scan_select[i] = 1'b1;
        scan_any = 1'b1;
      end
    end
    scan_following[0] = 1'b0;
    for (i = 1; i < N; i = i + 1)
      scan_following[i] = scan_following[i-1] | scan_select[i-1];
    scan_expected  = 5'd0;
    scan_address   = 7'd0;
    scan_endpoint  = 4'd0;
    scan_direction = 1'b0;
    scan_halted    = 1'b0;
    for (i = 0; i < N; i = i + 1) begin
      if (scan_select[i]) begin
        scan_halted    = scan_halted | ctx_halted[i];
        scan_expected  = scan_expected | ctx_expected[i*5 +: 5];
        scan_address   = scan_address | ctx_address[i*7 +: 7];
        scan_endpoint  = scan_endpoint | ctx_endpoint[i*4 +: 4];
        scan_direction = scan_direction | ctx_direction[i];
      end
    end
  end

  assign scan_apply  = scan_any & ~hdr_valid & ~f2u_go & ~commit & answer_room_scan & ~reset_apply;

  // An ERDY reserves the room of one packet for its context, counted like
  // an ask, until the context's next DPH or TP ACK.
  assign ask_scan    = scan_apply & (device_side | ~scan_halted);
  // A host waiting for ERDY on a halted endpoint gets STALL instead.
  assign scan_answer = {1'b0, device_side ? SUB_ACK : (scan_halted ? SUB_STALL : SUB_ERDY), scan_address,
                        scan_endpoint, scan_direction, scan_expected, ~scan_halted, 1'b0, 5'd0};
  assign ctx_clear   = scan_select & {N{scan_apply}};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_next     <= {N{1'b0}};
      prefetch_next <= {N{1'b0}};
    end else if (scan_apply & scan_request) begin
      scan_next <= scan_following;
    end else if (scan_apply) begin
      prefetch_next <= scan_following;
    end
  end

  // ---------------------------------------------------------------------
  // request timer

  // At the host side a forwarded IN request that its DATA has not answered
  // within two ticks ends, and the idle-cycle scan gives the host its ERDY.
  // The host then asks again, and that request is forwarded, because the far
  // unit drops a device's packet that finds no far slot and no context.
  localparam REQUEST_TICK_WIDTH = 12;

  reg  [REQUEST_TICK_WIDTH-1:0] request_timer;
  wire                          request_tick;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      request_timer <= {REQUEST_TICK_WIDTH{1'b0}};
    else
      request_timer <= request_timer + {{(REQUEST_TICK_WIDTH-1){1'b0}}, 1'b1};
  end

  assign request_tick = ~device_side & (request_timer == {REQUEST_TICK_WIDTH{1'b1}});

  // ---------------------------------------------------------------------
  // contexts

  generate
    for (index = 0; index < N; index = index + 1) begin : g_context
      proxy_context u_context (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .lookup_address   (lookup_address),
        .lookup_endpoint  (lookup_endpoint),
        .lookup_direction (lookup_direction),
        .lookup_sequence  (lookup_tp_sequence),
        .lookup_dph_sequence (lookup_dph_sequence),
        .hit              (ctx_hit[index]),
        .endpoint_hit     (ctx_endpoint_hit[index]),
        .sequence_equal   (ctx_sequence_equal[index]),
        .dph_sequence_equal (ctx_dph_sequence_equal[index]),
        .entry0_older     (ctx_entry0_older[index]),
        .entry1_older     (ctx_entry1_older[index]),
        .entry0_equal     (ctx_entry0_equal[index]),
        .entry1_equal     (ctx_entry1_equal[index]),
        .commit_here      (ctx_commit[index]),
        .commit_good      (commit_good),
        .commit_prefetch  (commit_owed),
        .commit_ask       (commit_ask),
        .commit_request   (commit_defer),
        .write_here       (ctx_write[index]),
        .allocate_here    (ctx_allocate[index]),
        .clear_here       (ctx_clear[index]),
        .new_expected     (new_expected),
        .new_accepted     (new_accepted),
        .new_far_sequence (new_far_sequence),
        .new_nrdy         (new_nrdy),
        .new_request      (new_request),
        .new_prefetched   (new_prefetched),
        .new_asked        (new_asked),
        .clear_asked      (device_side | ~scan_halted),
        .new_halted       (new_halted),
        .new_stalled      (new_stalled),
        .halt_all         (halt_all),
        .halt_device_side (device_side),
        .request_tick     (request_tick),
        .zero_here        (ctx_zero[index]),
        .loose_here       (ctx_loose_mark[index]),
        .arrive_here      (ctx_arrive[index]),
        .arrive_next      (lookup_dph_sequence + 5'd1),
        .zero_clear       (restart_type),
        .new_count        (new_count),
        .new_entry0       (new_entry0),
        .new_entry1       (new_entry1),
        .far_first_room   (far_first_room),
        .far_more_room    (far_more_room),
        .valid            (ctx_valid[index]),
        .address          (ctx_address[index*7 +: 7]),
        .endpoint         (ctx_endpoint[index*4 +: 4]),
        .direction        (ctx_direction[index]),
        .expected         (ctx_expected[index*5 +: 5]),
        .accepted         (ctx_accepted[index*5 +: 5]),
        .far_sequence     (ctx_far_sequence[index*5 +: 5]),
        .far_stop         (ctx_far_stop[index]),
        .far_count        (ctx_far_count[index*5 +: 5]),
        .far_idle         (ctx_far_idle[index]),
        .nrdy             (ctx_nrdy[index]),
        .request          (ctx_request[index]),
        .prefetched       (ctx_prefetched[index]),
        .asked            (ctx_asked[index]),
        .halted           (ctx_halted[index]),
        .stalled          (ctx_stalled[index]),
        .zeroed           (ctx_zeroed[index]),
        .loose            (ctx_loose[index]),
        .arrival_equal    (ctx_arrival_equal[index]),
        .count            (ctx_count[index*2 +: 2]),
        .entry0           (ctx_entry0[index*12 +: 12]),
        .entry1           (ctx_entry1[index*12 +: 12])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------
  // resets of the far unit

  reg  held;

  // After our own reset we can't tell which endpoints lost data, so the far
  // unit reports with HALTED that it held contexts, and from then on every
  // new endpoint starts halted until the next core reset.
  assign halt_all = far_reset | (far_halted & ~device_side);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost <= 1'b0;
      held <= 1'b0;
    end else begin
      lost <= lost | (far_halted & ~device_side);
      held <= 1'b0;
      for (i = 0; i < N; i = i + 1) begin
        if (ctx_valid[i] && ctx_endpoint[i*4 +: 4] != 4'd0)
          held <= 1'b1;
      end
    end
  end

  assign context_held = held;

  // ---------------------------------------------------------------------
  // store, payload and resource flags

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_reg         <= 1'b0;
      payload_active    <= 1'b0;
      payload_void      <= 1'b0;
      payload_slot      <= 4'd0;
      payload_context   <= {N{1'b0}};
      resources_ok      <= 1'b0;
      slot_margin       <= 8'd0;
      local_margin      <= 8'd0;
      pool_slot_margin  <= 8'd0;
      pool_local_margin <= 8'd0;
      header_margin     <= 10'd0;
      asks_last         <= 2'd0;
    end else begin
      if (store_decided)
        store_reg <= store_value;
      if (payload_start) begin
        payload_active  <= 1'b1;
        payload_context <= select;
      end else if (pl_end | (hdr_valid & is_dph)) begin
        payload_active  <= 1'b0;
      end
      if (payload_start) begin
        payload_void <= 1'b0;
        payload_slot <= u2f_wr_slot;
      end else if (payload_late & payload_active & (payload_late_slot == payload_slot)) begin
        payload_void <= 1'b1;
      end
      resources_ok <= (u2f_free_slots != 5'd0) & (far_slot_credit > {2'd0, fwd_count})
                    & (far_hdr_credit > {5'd0, fwd_count});
      slot_margin   <= {3'd0, far_slot_credit} - {5'd0, fwd_count} - {3'd0, asked_count};
      local_margin  <= {3'd0, u2f_free_slots} - {3'd0, asked_count};
      header_margin <= {2'd0, far_hdr_credit} - {7'd0, fwd_count} - {5'd0, asked_count};
      pool_slot_margin  <= {3'd0, far_slot_credit} - {5'd0, fwd_count} - {3'd0, asked_count}
                         - {3'd0, owed_count};
      pool_local_margin <= {3'd0, u2f_free_slots} - {3'd0, asked_count} - {3'd0, owed_count};
      asks_last     <= {1'b0, ask_match | ask_scan} + {1'b0, commit_ask};
    end
  end

  assign store = store_reg;

  always @(posedge core_clk) begin
    if (payload_start) begin
      payload_address   <= lookup_address;
      payload_endpoint  <= lookup_endpoint;
      payload_direction <= lookup_direction;
      payload_next      <= lookup_sequence + 5'd1;
      payload_accepted  <= read_accepted;
    end
  end

  // ---------------------------------------------------------------------
  // f2u holding register

  wire        tx_from_answers;
  wire        tx_take;
  wire        unpark_ready;
  wire        unpark_load;
  wire        hold_load;
  wire        hold_clk;
  wire [95:0] unpark_hdr;

  // A parked packet goes first, so that the context queue it waits for is
  // filled before any newer header can take the room.
  assign frx_ready   = ~hold_valid & ~unpark_ready & answer_room_load & (park_count != PARK_DEPTH);
  assign unpark_load = ~hold_valid & unpark_ready & answer_room_load;
  assign hold_load   = unpark_load | (frx_valid & frx_ready);

  // A TP is rebuilt with its own fields and the key of the context it waited for.
  wire [95:0] unpark_tp_hdr;
  wire [95:0] unpark_data_hdr;

  assign unpark_tp_hdr   = {32'd0, 6'd0, unpark_sequence, park_out[9:5], 4'd0, unpark_endpoint, park_out[11],
                            park_out[10], 2'd0, park_out[15:12], unpark_address, 20'd0, TYPE_TP};
  assign unpark_data_hdr = {32'd0, 16'd0, park_out[10], 3'd0, unpark_endpoint, unpark_direction, park_out[11], 1'b0,
                            unpark_sequence, unpark_address, 20'd0, TYPE_DPH};
  assign unpark_hdr      = unpark_tp ? unpark_tp_hdr : unpark_data_hdr;

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_hdr      <= unpark_load ? unpark_hdr : frx_hdr;
    hold_has_data <= unpark_load ? ~unpark_tp : frx_has_data;
    hold_slot     <= unpark_load ? unpark_slot : frx_slot;
    hold_length   <= frx_length;
    hold_zero     <= unpark_load ? unpark_zero : (frx_length == 11'd0);
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_valid   <= 1'b0;
      hold_deliver <= 1'b0;
      hold_free    <= 1'b0;
      hold_unpark  <= 1'b0;
      hold_stale   <= 1'b0;
    end else if (hold_load) begin
      hold_valid   <= 1'b1;
      hold_deliver <= 1'b0;
      hold_free    <= 1'b0;
      hold_unpark  <= unpark_load;
      hold_stale   <= unpark_load & unpark_stale;
    end else if (f2u_go & hold_consume) begin
      hold_valid   <= 1'b0;
    end else if (f2u_go & hold_to_deliver) begin
      hold_deliver <= 1'b1;
      hold_free    <= hold_free_at_done;
    end else if (tx_take & ~tx_from_answers) begin
      hold_valid   <= 1'b0;
      hold_deliver <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // parking queue

  // A packet leaves the queue once its context has room, the oldest such
  // first, and the entries behind it move up. Packets of one context leave in
  // the order in which they arrived, and a held context never holds up the
  // packets of another. At most one unparked packet is on its way at a time,
  // because the next leaves only once the hold register is empty again.

  always @(*) begin
    for (i = 0; i < N; i = i + 1) begin
      context_room[i]  = (ctx_count[i*2 +: 2] != 2'd2);
      context_empty[i] = (ctx_count[i*2 +: 2] == 2'd0);
    end
    parked_contexts = {N{1'b0}};
    park_ready      = {PARK_DEPTH{1'b0}};
    park_first      = {PARK_DEPTH{1'b0}};
    park_halted     = {PARK_DEPTH{1'b0}};
    for (k = 0; k < PARK_DEPTH; k = k + 1) begin
      park_entry_index = park_entries[(k+1)*PARK_WIDTH-1 -: INDEX_WIDTH];
      park_first[k]    = 1'b1;
      for (j = 0; j < k; j = j + 1) begin
        park_other_index = park_entries[(j+1)*PARK_WIDTH-1 -: INDEX_WIDTH];
        if (park_other_index == park_entry_index)
          park_first[k] = 1'b0;
      end
      if (k < park_count) begin
        for (i = 0; i < N; i = i + 1) begin
          if (park_entry_index == i[INDEX_WIDTH-1:0]) begin
            parked_contexts[i] = 1'b1;
            park_halted[k]     = ctx_halted[i];
            if (park_entries[k*PARK_WIDTH + 16])
              park_ready[k] = context_empty[i];
            else
              park_ready[k] = context_room[i] | ctx_halted[i];
          end
        end
        park_ready[k] = park_stale[k] | (park_first[k] & park_ready[k]);
      end
    end
    park_pick = {PARK_DEPTH{1'b0}};
    for (k = PARK_DEPTH - 1; k >= 0; k = k - 1) begin
      if (park_ready[k]) begin
        park_pick = {PARK_DEPTH{1'b0}};
        park_pick[k] = 1'b1;
      end
    end
    park_out   = {PARK_WIDTH{1'b0}};
    park_shift = {PARK_DEPTH{1'b0}};
    for (k = 0; k < PARK_DEPTH; k = k + 1) begin
      if (park_pick[k])
        park_out = park_out | park_entries[k*PARK_WIDTH +: PARK_WIDTH];
      park_shift[k] = park_pick[k] | ((k > 0) && park_shift[k-1]);
    end
  end

  assign unpark_ready    = (park_ready != {PARK_DEPTH{1'b0}});
  assign unpark_index    = park_out[PARK_WIDTH-1 -: INDEX_WIDTH];
  assign unpark_tp       = park_out[16];
  assign unpark_stale    = |(park_pick & park_stale);
  assign unpark_zero     = park_out[9];
  assign unpark_slot     = park_out[8:5];
  assign unpark_sequence = park_out[4:0];

  // key of the unparked packet's context
  always @(*) begin
    unpark_address   = 7'd0;
    unpark_endpoint  = 4'd0;
    unpark_direction = 1'b0;
    for (i = 0; i < N; i = i + 1) begin
      if (unpark_index == i[INDEX_WIDTH-1:0]) begin
        unpark_address   = ctx_address[i*7 +: 7];
        unpark_endpoint  = ctx_endpoint[i*4 +: 4];
        unpark_direction = ctx_direction[i];
      end
    end
    hit_index = {INDEX_WIDTH{1'b0}};
    for (i = 0; i < N; i = i + 1) begin
      if (ctx_hit[i])
        hit_index = hit_index | i[INDEX_WIDTH-1:0];
    end
    if (tp_wait)
      park_in = {busy_index, 1'b1, hold_hdr[35:32], hold_hdr[39], hold_hdr[38], hold_hdr[52:48], hold_hdr[57:53]};
    else
      park_in = {hit_index, 1'b0, 4'd0, hold_eob, hold_setup, hold_zero, hold_slot, lookup_sequence};
  end

  assign park_push  = f2u_go & park;
  assign park_place = park_count - {4'd0, unpark_load};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      park_count <= 5'd0;
    end else begin
      park_count <= park_count + {4'd0, park_push} - {4'd0, unpark_load};
    end
  end

  // Unpark and park never fall in one cycle, since both need the hold register.
  generate
    for (index = 0; index < PARK_DEPTH; index = index + 1) begin : g_park
      wire                  entry_clk;
      wire                  entry_new;
      wire [PARK_WIDTH-1:0] entry_next;
      reg  [PARK_WIDTH-1:0] entry;

      assign entry_new = park_push & (park_place == index);

      if (index < PARK_DEPTH - 1) begin : g_shift
        assign entry_next = park_entries[(index+1)*PARK_WIDTH +: PARK_WIDTH];
      end else begin : g_last
        assign entry_next = park_in;
      end

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (entry_new | (unpark_load & park_shift[index])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= entry_new ? park_in : entry_next;

      assign park_entries[index*PARK_WIDTH +: PARK_WIDTH] = entry;

      // A reset of either unit makes every parked packet stale, and a STALL
      // those of its own context. Stale entries leave at once and are dropped.
      wire                   stale_shift;
      wire                   stale_kept;
      wire [INDEX_WIDTH-1:0] stored_index;

      if (index < PARK_DEPTH - 1) begin : g_stale_shift
        assign stale_shift = park_stale[index+1];
      end else begin : g_stale_last
        assign stale_shift = 1'b0;
      end

      assign stale_kept   = entry_new ? 1'b0 : ((unpark_load & park_shift[index]) ? stale_shift : park_stale[index]);
      assign stored_index = entry_new ? park_in[PARK_WIDTH-1 -: INDEX_WIDTH]
                                      : ((unpark_load & park_shift[index]) ? entry_next[PARK_WIDTH-1 -: INDEX_WIDTH]
                                                                           : entry[PARK_WIDTH-1 -: INDEX_WIDTH]);

      reg stale;

      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          stale <= 1'b0;
        else
          stale <= stale_kept | halt_all | ((stall_mark | loose_restart) & (stored_index == hit_index)) | zero_index[stored_index];
      end

      assign park_stale[index] = stale;
    end
  endgenerate

  // A context marked by a standard request drops its parked packets as well.
  assign zero_index = ctx_zero;

  // ---------------------------------------------------------------------
  // forwarding queue

  wire fwd_write;
  wire fwd_push;
  wire fwd_pop;
  wire [99:0] fwd_out;

  // The entry is written for every u2f header and only counted when the
  // match forwards it, which keeps the wide write enable off the match path.
  // The queue always has room for it, because LCRD is held back below.
  assign fwd_write = hdr_valid;
  assign fwd_push  = hdr_valid & forward;
  assign fwd_pop   = fwd_valid & fwd_ready;

  generate
    for (index = 0; index < FWD_DEPTH; index = index + 1) begin : g_fwd
      wire       entry_clk;
      reg [99:0] entry;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (fwd_write & (fwd_tail == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= {u2f_wr_slot, hdr_data};

      assign fwd_entries[index*100 +: 100] = entry;
    end
  endgenerate

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fwd_head  <= 2'd0;
      fwd_tail  <= 2'd0;
      fwd_count <= 3'd0;
    end else begin
      if (fwd_push)
        fwd_tail <= fwd_tail + 2'd1;
      if (fwd_pop)
        fwd_head <= fwd_head + 2'd1;
      fwd_count <= fwd_count + {2'd0, fwd_push} - {2'd0, fwd_pop};
    end
  end

  assign fwd_out      = fwd_entries[fwd_head*100 +: 100];
  assign fwd_valid    = (fwd_count != 3'd0);
  assign fwd_hdr      = fwd_out[95:0];
  assign fwd_has_data = fwd_valid & (fwd_out[4:0] == TYPE_DPH);
  assign fwd_slot     = fwd_out[99:96];
  // DataLength's low 11 bits, since a DPH above 1,024 is never forwarded
  assign fwd_length   = fwd_has_data ? fwd_out[58:48] : 11'd0;

  // The fiber transmitter ends the DATA frame of a DPH with DataLength 0 only once it
  // learns how the payload ended. These outcomes leave in the order of the DPHs, and a
  // DPH that arrives while a payload is still open ends that payload as a bad one.
  reg  zero_open;
  reg  zero_end_reg;
  reg  zero_good_reg;
  wire zero_push;
  wire zero_close;

  assign zero_push  = fwd_push & is_dph & (hdr_data[63:48] == 16'd0);
  assign zero_close = pl_end | (hdr_valid & is_dph);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      zero_open     <= 1'b0;
      zero_end_reg  <= 1'b0;
      zero_good_reg <= 1'b0;
    end else begin
      zero_end_reg  <= zero_open & zero_close;
      zero_good_reg <= pl_end & pl_good;
      if (zero_push)
        zero_open <= 1'b1;
      else if (zero_close)
        zero_open <= 1'b0;
    end
  end

  assign zero_length_end  = zero_end_reg;
  assign zero_length_good = zero_good_reg;

  // ---------------------------------------------------------------------
  // answer queue

  wire                    answer_a;
  wire                    answer_b;
  wire                    write_a;
  wire [2:0]              position_a;
  wire [ANSWER_WIDTH-1:0] descriptor_a;
  wire [ANSWER_WIDTH-1:0] match_descriptor;
  wire                    answer_pop;
  wire [ANSWER_WIDTH-1:0] answer_out;

  assign match_descriptor = {answer_dph, answer_subtype, lookup_address, lookup_endpoint, lookup_direction,
                             answer_sequence, answer_nump, answer_retry, answer_zero, answer_slot};

  // Two answers can enter in one cycle, the commit's (port B) ahead of the
  // match's or the idle-cycle scan's (port A). Port A's entry is written in
  // every match cycle and only counted when the match answers, which keeps
  // the wide write enable off the match path. The room kept for the headers
  // in flight makes both entries free whenever they are written.
  assign answer_a     = answer | scan_apply;
  assign answer_b     = commit & ~commit_defer;
  assign write_a      = hdr_valid | f2u_go | scan_apply;
  assign position_a   = answer_tail + {2'd0, answer_b};
  assign descriptor_a = scan_apply ? scan_answer : match_descriptor;
  assign answer_pop   = tx_take & tx_from_answers;

  generate
    for (index = 0; index < ANSWER_DEPTH; index = index + 1) begin : g_answer
      wire                    entry_clk;
      wire                    entry_b;
      reg  [ANSWER_WIDTH-1:0] entry;

      assign entry_b = answer_b & (answer_tail == index);

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (entry_b | (write_a & (position_a == index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= entry_b ? commit_answer : descriptor_a;

      assign answer_entries[index*ANSWER_WIDTH +: ANSWER_WIDTH] = entry;
    end
  endgenerate

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer_head  <= 3'd0;
      answer_tail  <= 3'd0;
      answer_count <= 4'd0;
    end else begin
      answer_tail  <= answer_tail + {2'd0, answer_a} + {2'd0, answer_b};
      if (answer_pop)
        answer_head <= answer_head + 3'd1;
      answer_count <= answer_count + {3'd0, answer_a} + {3'd0, answer_b} - {3'd0, answer_pop};
    end
  end

  // ---------------------------------------------------------------------
  // payload length of each f2u slot, kept here rather than in every context

  wire [16*11-1:0] slot_lengths;
  wire             length_write;

  assign length_write = f2u_go & hold_consume & hold_has_data & ~hold_zero & ~hold_unpark;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_length
      reg [10:0] length;

      always @(posedge core_clk) begin
        if (length_write & (hold_slot == index))
          length <= hold_length;
      end

      assign slot_lengths[index*11 +: 11] = length;
    end
  endgenerate

  // ---------------------------------------------------------------------
  // header toward the USB transmitter

  wire        out_dph;
  wire [1:0]  out_subtype;
  wire [6:0]  out_address;
  wire [3:0]  out_endpoint;
  wire        out_direction;
  wire [4:0]  out_sequence;
  wire        out_nump;
  wire        out_retry;
  wire        out_zero;
  wire [3:0]  out_slot;
  wire [10:0] out_length;
  wire [3:0]  out_code;
  wire [95:0] built_hdr;

  assign answer_out    = answer_entries[answer_head*ANSWER_WIDTH +: ANSWER_WIDTH];
  assign out_dph       = answer_out[26];
  assign out_subtype   = answer_out[25:24];
  assign out_address   = answer_out[23:17];
  assign out_endpoint  = answer_out[16:13];
  assign out_direction = answer_out[12];
  assign out_sequence  = answer_out[11:7];
  assign out_nump      = answer_out[6];
  assign out_retry     = answer_out[5];
  assign out_zero      = answer_out[4];
  assign out_slot      = answer_out[3:0];
  assign out_length    = (out_dph & ~out_zero) ? slot_lengths[out_slot*11 +: 11] : 11'd0;

  // Only an ACK has Retry and SeqNum, and only an ACK and an ERDY have NumP.
  wire        out_ack;
  wire        out_erdy;
  wire [31:0] built_dph_dw1;
  wire [31:0] built_tp_dw1;

  assign out_ack          = out_subtype == SUB_ACK;
  assign out_erdy         = out_subtype == SUB_ERDY;
  assign out_code         = (out_subtype == SUB_STALL) ? CODE_STALL : {2'd0, out_subtype};
  assign built_dph_dw1    = {5'd0, out_length, out_nump, 3'd0, out_endpoint, out_direction, out_retry, 1'b0,
                             out_sequence};
  assign built_tp_dw1     = {6'd0, out_ack ? out_sequence : 5'd0, {4'd0, out_nump & (out_ack | out_erdy)}, 4'd0,
                             out_endpoint, out_direction, out_retry & out_ack, 2'd0, out_code};
  assign built_hdr[31:0]  = {out_address, 20'd0, out_dph ? TYPE_DPH : TYPE_TP};
  assign built_hdr[63:32] = out_dph ? built_dph_dw1 : built_tp_dw1;
  assign built_hdr[95:64] = 32'd0;

  assign tx_from_answers = (answer_count != 4'd0);
  assign tx_valid        = tx_from_answers | hold_deliver;
  assign tx_take         = tx_valid & tx_ready;
  assign tx_hdr          = tx_from_answers ? built_hdr : hold_hdr;
  assign tx_has_data     = tx_from_answers ? out_dph : (hold_deliver & hold_has_data);
  assign tx_slot         = tx_from_answers ? out_slot : hold_slot;
  assign tx_length       = tx_from_answers ? out_length : hold_length;

  // LCRD is held back unless the queues can take the four headers that the
  // partner may still send on its credits, and the answer queue also the
  // commit of a running payload and the header in the hold register. usb_tx
  // sends an LCRD only after the LGOOD of a header that has already passed
  // the match, so these counts include every header that the LCRD follows.
  assign hdr_space_ok = (fwd_count == 3'd0)
                      & ({1'b0, answer_count} + {4'd0, payload_active} + {4'd0, hold_valid & ~hold_deliver}
                         <= ANSWER_DEPTH - 4);

  // ---------------------------------------------------------------------
  // f2u slot releases: entries freed by a TP ACK and deliveries reported done

  wire        done_push;
  wire [5:0]  done_out;
  wire        tx_payload;

  // A DPH with a payload reads its slot until its LGOOD has come back.
  assign tx_payload = tx_from_answers ? (out_dph & ~out_zero) : (hold_has_data & ~hold_zero);
  assign done_push  = tx_take;
  assign done_out   = done_entry[done_head];

  always @(posedge core_clk) begin
    if (done_push)
      done_entry[done_tail] <= {tx_payload, ~tx_from_answers & hold_free, tx_slot};
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_head <= 3'd0;
      done_tail <= 3'd0;
    end else begin
      if (done_push)
        done_tail <= done_tail + 3'd1;
      if (tx_done)
        done_head <= done_head + 3'd1;
    end
  end

  // Slots still to be sent or read. A DPH answer names its slot from the
  // answer queue until the USB transmitter takes it, and from the done queue
  // until its LGOOD, after which the packet buffer holds a free until the
  // read ends. A free of such a slot, by a restart or a standard request's
  // mark, waits here, so the DPH still leaves with its own payload.
  reg  [15:0] sending_slots;
  reg  [2:0]  queue_offset;
  reg  [2:0]  done_count;

  always @(*) begin
    sending_slots = 16'd0;
    done_count    = done_tail - done_head;
    for (i = 0; i < ANSWER_DEPTH; i = i + 1) begin
      queue_offset = i[2:0] - answer_head;
      if ({1'b0, queue_offset} < answer_count && answer_entries[i*ANSWER_WIDTH + 26] && !answer_entries[i*ANSWER_WIDTH + 4])
        sending_slots[answer_entries[i*ANSWER_WIDTH +: 4]] = 1'b1;
    end
    for (i = 0; i < DONE_DEPTH; i = i + 1) begin
      queue_offset = i[2:0] - done_head;
      if (queue_offset < done_count && done_entry[i][5])
        sending_slots[done_entry[i][3:0]] = 1'b1;
    end
  end

  // A slot is released at most once while it is held, so one pending bit per
  // slot keeps every release, however many arrive in one cycle.
  reg  [15:0] release_new;
  reg  [15:0] release_ready;
  reg  [15:0] release_first;
  reg  [3:0]  release_index;

  always @(*) begin
    release_new = 16'd0;
    if (hdr_valid & free_first)
      release_new[read_entry0[8:5]] = 1'b1;
    if (hdr_valid & free_second)
      release_new[read_entry1[8:5]] = 1'b1;
    if ((hdr_valid | f2u_go) & restart & (hit_count != 2'd0) & ~hit_entry0[9])
      release_new[hit_entry0[8:5]] = 1'b1;
    if ((hdr_valid | f2u_go) & restart & (hit_count == 2'd2) & ~hit_entry1[9])
      release_new[hit_entry1[8:5]] = 1'b1;
    if (f2u_go & drop_slot)
      release_new[hold_slot] = 1'b1;
    for (i = 0; i < N; i = i + 1) begin
      if (ctx_zero[i] && ctx_count[i*2 +: 2] != 2'd0 && !ctx_entry0[i*12 + 9])
        release_new[ctx_entry0[i*12 + 5 +: 4]] = 1'b1;
      if (ctx_zero[i] && ctx_count[i*2 +: 2] == 2'd2 && !ctx_entry1[i*12 + 9])
        release_new[ctx_entry1[i*12 + 5 +: 4]] = 1'b1;
    end
    if (tx_done & done_out[4])
      release_new[done_out[3:0]] = 1'b1;
    release_ready = release_pending & ~sending_slots;
    release_first = 16'd0;
    release_index = 4'd0;
    for (i = 15; i >= 0; i = i - 1) begin
      if (release_ready[i]) begin
        release_first = 16'd0;
        release_first[i] = 1'b1;
        release_index = i[3:0];
      end
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_pending <= 16'd0;
      release_valid   <= 1'b0;
      release_slot    <= 4'd0;
    end else begin
      release_pending <= (release_pending & ~release_first) | release_new;
      release_valid   <= (release_ready != 16'd0);
      release_slot    <= release_index;
    end
  end

  assign f2u_free_valid = release_valid;
  assign f2u_free_slot  = release_slot;

  // ---------------------------------------------------------------------
  // standard requests that reset sequence numbers

  // ClearFeature(ENDPOINT_HALT) resets the endpoint that wIndex names, and
  // SetConfiguration every endpoint of the device. SetInterface resets the
  // endpoints of one interface, which the descriptor map names. Without a
  // map of the selected configuration it marks every endpoint of the device
  // loosely (see loose_restart). The request is read from the SETUP's data
  // on its way through, from the host at the host side and toward the device
  // at the device side. As in USB 3 it takes effect when the status stage
  // ends, at the device's TP ACK to the STATUS.
  reg        payload_setup;
  reg        setup_read_wait;
  reg        setup_read_first;
  reg  [3:0] setup_read_slot;
  reg  [6:0] setup_read_address;
  reg        reset_seen;
  reg        reset_armed;
  reg        reset_all;
  reg        reset_loose;
  reg  [6:0] reset_address;
  reg  [3:0] reset_endpoint;
  reg        reset_direction;
  reg  [7:0] reset_index;
  reg  [7:0] reset_value;

  wire        setup_word_valid;
  wire [63:0] setup_word;
  wire        clear_halt_request;
  wire        device_request;
  wire        interface_request;
  wire        configuration_request;
  wire        descriptor_request;

  assign setup_word_valid   = device_side ? (f2u_rd_valid & setup_read_first)
                                          : (pl_valid & pl_first & payload_active & payload_setup);
  assign setup_word         = device_side ? f2u_rd_data : pl_data;
  assign clear_halt_request = (setup_word[7:0] == 8'h02) & (setup_word[15:8] == 8'h01) & (setup_word[31:16] == 16'd0);
  assign interface_request  = (setup_word[7:0] == 8'h01) & (setup_word[15:8] == 8'h0B);
  assign configuration_request = (setup_word[7:0] == 8'h00) & (setup_word[15:8] == 8'h09);
  assign device_request     = interface_request | configuration_request;
  assign descriptor_request = (setup_word[7:0] == 8'h80) & (setup_word[15:8] == 8'h06) & (setup_word[31:24] == 8'h02);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      payload_setup      <= 1'b0;
      setup_read_wait    <= 1'b0;
      setup_read_first   <= 1'b0;
      setup_read_slot    <= 4'd0;
      setup_read_address <= 7'd0;
      reset_seen         <= 1'b0;
      reset_armed        <= 1'b0;
      reset_all          <= 1'b0;
      reset_loose        <= 1'b0;
      reset_address      <= 7'd0;
      reset_endpoint     <= 4'd0;
      reset_direction    <= 1'b0;
      reset_index        <= 8'd0;
      reset_value        <= 8'd0;
      reset_apply        <= 1'b0;
    end else begin
      if (payload_start)
        payload_setup <= lookup_setup & (lookup_endpoint == 4'd0);

      // device side, the first payload word read for a SETUP sent to the device
      if (tx_take & tx_from_answers & out_dph & out_nump & ~out_zero) begin
        setup_read_wait    <= 1'b1;
        setup_read_slot    <= out_slot;
        setup_read_address <= out_address;
      end else if (f2u_rd_start & (f2u_rd_slot == setup_read_slot)) begin
        setup_read_wait <= 1'b0;
      end
      if (f2u_rd_start)
        setup_read_first <= setup_read_wait & (f2u_rd_slot == setup_read_slot);
      else if (f2u_rd_valid)
        setup_read_first <= 1'b0;

      // decode, armed at the host side once the SETUP's payload is good
      if (setup_word_valid) begin
        reset_seen      <= clear_halt_request | device_request;
        reset_armed     <= device_side & (clear_halt_request | device_request);
        reset_all       <= device_request;
        reset_loose     <= interface_request;
        reset_address   <= device_side ? setup_read_address : payload_address;
        reset_endpoint  <= setup_word[35:32];
        reset_direction <= setup_word[39];
        reset_index     <= setup_word[39:32];
        reset_value     <= setup_word[23:16];
      end else if (commit & payload_setup) begin
        reset_armed <= commit_good & reset_seen;
      end else if (reset_apply) begin
        reset_armed <= 1'b0;
      end

      // The mark waits for a cycle without a match, so that no header writes
      // a context whose queue the mark frees.
      reset_apply <= (reset_apply & (hdr_valid | f2u_go)) | (status_answer & reset_armed & (lookup_address == reset_address));
    end
  end

  generate
    for (index = 0; index < N; index = index + 1) begin : g_zero
      wire marked;

      assign marked = reset_apply & ~hdr_valid & ~f2u_go & ctx_valid[index] & (ctx_address[index*7 +: 7] == reset_address)
                    & (ctx_endpoint[index*4 +: 4] != 4'd0)
                    & (reset_all | ((ctx_endpoint[index*4 +: 4] == reset_endpoint)
                                    & (ctx_direction[index] == reset_direction)));

      assign ctx_zero[index]       = marked & (~reset_loose | (map_usable & map_member[{ctx_direction[index], ctx_endpoint[index*4 +: 4]}]));
      assign ctx_loose_mark[index] = marked & reset_loose & ~map_usable;
    end
  endgenerate

  // ---------------------------------------------------------------------
  // descriptor map

  // The configuration descriptor comes from the device in the data stage
  // of a GET_DESCRIPTOR, at the device side as the device's payload and at
  // the host side as it is read toward the host. At the host side a packet
  // is read again when the host asks with Retry, so only the next SeqNum of
  // the data stage is parsed. A bad payload, or a read cut by a link
  // restart, leaves the map unknown until the host reads it again.
  reg         descriptor_seen;
  reg         map_reading;
  reg  [6:0]  map_address;
  reg  [4:0]  map_sequence;
  reg         map_payload;
  reg         map_read_wait;
  reg         map_read_active;
  reg  [3:0]  map_read_slot;
  reg  [10:0] map_bytes_left;
  reg         selected_valid;
  reg  [6:0]  selected_address;
  reg  [7:0]  selected_value;

  wire        map_start;
  wire        map_word_valid;
  wire [63:0] map_word;
  wire [3:0]  map_word_bytes;
  wire        map_fault;
  wire        map_known;
  wire [7:0]  map_value;
  wire [31:0] map_member;
  wire        map_usable;
  wire        map_host_word;
  wire        map_host_take;
  wire        map_configured;

  assign map_start      = setup_word_valid & descriptor_request & device_side
                        | (commit & payload_setup & commit_good & descriptor_seen & ~device_side);
  assign map_host_take  = ~device_side & tx_take & tx_from_answers & out_dph & ~out_zero & map_reading
                        & (out_address == map_address) & (out_endpoint == 4'd0) & (out_sequence == map_sequence);
  assign map_host_word  = ~device_side & map_read_active & f2u_rd_valid & f2u_rd_ready;
  assign map_word_valid = device_side ? (pl_valid & payload_active & map_payload) : map_host_word;
  assign map_word       = device_side ? pl_data : f2u_rd_data;
  assign map_word_bytes = (map_bytes_left >= 11'd8) ? 4'd8 : map_bytes_left[3:0];
  assign map_fault      = device_side ? (commit & map_payload & ~commit_good)
                                      : (map_read_active & f2u_rd_start);
  assign map_configured = selected_valid & (selected_address == reset_address) & (selected_value == map_value);
  assign map_usable     = map_known & (map_address == reset_address) & map_configured;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      descriptor_seen  <= 1'b0;
      map_reading      <= 1'b0;
      map_address      <= 7'd0;
      map_sequence     <= 5'd0;
      map_payload      <= 1'b0;
      map_read_wait    <= 1'b0;
      map_read_active  <= 1'b0;
      map_read_slot    <= 4'd0;
      map_bytes_left   <= 11'd0;
      selected_valid   <= 1'b0;
      selected_address <= 7'd0;
      selected_value   <= 8'd0;
    end else begin
      if (setup_word_valid)
        descriptor_seen <= descriptor_request;

      // Any other SETUP to the device ends the read.
      if (map_start) begin
        map_reading  <= 1'b1;
        map_address  <= device_side ? setup_read_address : payload_address;
        map_sequence <= 5'd0;
      end else if (setup_word_valid & (device_side ? (setup_read_address == map_address)
                                                   : (payload_address == map_address))) begin
        map_reading <= 1'b0;
      end

      // device side, the device's payload on endpoint 0
      if (payload_start) begin
        map_payload <= device_side & map_reading & (lookup_address == map_address) & (lookup_endpoint == 4'd0);
      end

      // host side, the read toward the host of the next packet of the data stage
      if (map_host_take) begin
        map_read_wait <= 1'b1;
        map_read_slot <= out_slot;
      end else if (f2u_rd_start) begin
        map_read_wait <= 1'b0;
      end
      if (f2u_rd_start)
        map_read_active <= map_read_wait & (f2u_rd_slot == map_read_slot);
      else if (map_host_word & (map_bytes_left <= 11'd8))
        map_read_active <= 1'b0;
      if (map_host_word & (map_bytes_left <= 11'd8))
        map_sequence <= map_sequence + 5'd1;

      // bytes left in the packet whose words the map takes
      if (device_side & payload_start)
        map_bytes_left <= hdr_data[58:48];
      else if (map_host_take)
        map_bytes_left <= out_length;
      else if (map_word_valid)
        map_bytes_left <= map_bytes_left - 11'd8;

      // the configuration that SetConfiguration selected
      if (reset_apply & ~hdr_valid & ~f2u_go & reset_all & ~reset_loose) begin
        selected_valid   <= 1'b1;
        selected_address <= reset_address;
        selected_value   <= reset_value;
      end
    end
  end

  descriptor_map u_map (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .start            (map_start),
    .word_valid       (map_word_valid),
    .word             (map_word),
    .word_bytes       (map_word_bytes),
    .fault            (map_fault),
    .known            (map_known),
    .config_value     (map_value),
    .select_interface (reset_index),
    .member           (map_member)
  );

  // ---------------------------------------------------------------------
  // counter events

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      nrdy_pulse  <= 1'b0;
      erdy_pulse  <= 1'b0;
      miss_pulse  <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      nrdy_pulse  <= answer & ~answer_dph & (answer_subtype == SUB_NRDY);
      erdy_pulse  <= (answer & ~answer_dph & (answer_subtype == SUB_ERDY)) | (scan_apply & ~device_side & ~scan_halted);
      miss_pulse  <= count_miss;
      abort_pulse <= (commit & ~commit_good) | (hdr_valid & count_refused);
    end
  end

  assign cnt_nrdy_sent      = nrdy_pulse;
  assign cnt_erdy_sent      = erdy_pulse;
  assign cnt_context_misses = miss_pulse;
  assign cnt_payload_aborts = abort_pulse;

endmodule
