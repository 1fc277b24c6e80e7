// One endpoint context of the proxy: key, sequence numbers, flags and the
// queue of up to two f2u slots. It compares itself with the header at the
// match port and precomputes the sequence tests for it, so the engine only
// selects results. The payload commit is applied here and is seen by a match
// in the same cycle. A far unit's reset halts the context unless it belongs to
// endpoint 0. At the host side a request that has waited through two ticks of
// the request timer ends, so that its ERDY lets the host ask again, and an OUT
// endpoint other than 0 counts the packets that its far device has not yet
// acknowledged and tells the engine whether it holds none.
module proxy_context #(
  parameter ENDPOINT_FAR_SLOTS = 14
) (
  input         core_clk,
  input         core_rst_n,
  input         scan_en,

  // match port
  input  [6:0]  lookup_address,
  input  [3:0]  lookup_endpoint,
  input         lookup_direction,
  input  [4:0]  lookup_sequence,
  input  [4:0]  lookup_dph_sequence,
  output        hit,
  output        endpoint_hit,
  output        sequence_equal,
  output        dph_sequence_equal,
  output        entry0_older,
  output        entry1_older,
  output        entry0_equal,
  output        entry1_equal,

  // commit port
  input         commit_here,
  input         commit_good,
  input         commit_prefetch,
  input         commit_ask,
  input         commit_request,

  // update from the engine
  input         write_here,
  input         allocate_here,
  input         clear_here,
  input  [4:0]  new_expected,
  input  [4:0]  new_accepted,
  input  [4:0]  new_far_sequence,
  input         new_nrdy,
  input         new_request,
  input         new_prefetched,
  input         new_asked,
  input         clear_asked,
  input         new_halted,
  input         new_stalled,
  input         halt_all,
  input         halt_device_side,
  input         request_tick,
  input         zero_here,
  input         loose_here,
  input         zero_clear,
  input         arrive_here,
  input  [4:0]  arrive_next,
  input  [1:0]  new_count,
  input  [11:0] new_entry0,
  input  [11:0] new_entry1,
  input         far_first_room,
  input         far_more_room,

  // state, sequence numbers after this cycle's commit
  output        valid,
  output [6:0]  address,
  output [3:0]  endpoint,
  output        direction,
  output [4:0]  expected,
  output [4:0]  accepted,
  output [4:0]  far_sequence,
  output        far_stop,
  output [4:0]  far_count,
  output        far_idle,
  output        nrdy,
  output        request,
  output        prefetched,
  output        asked,
  output        halted,
  output        stalled,
  output        zeroed,
  output        loose,
  output        arrival_equal,
  output [1:0]  count,
  output [11:0] entry0,
  output [11:0] entry1
);

  reg        valid_reg;
  reg [6:0]  address_reg;
  reg [3:0]  endpoint_reg;
  reg        direction_reg;
  reg [4:0]  expected_reg;
  reg [4:0]  accepted_reg;
  reg [4:0]  far_sequence_reg;
  reg        nrdy_reg;
  reg        request_reg;
  reg        prefetched_reg;
  reg        asked_reg;
  reg        halted_reg;
  reg        stalled_reg;
  reg        request_old_reg;
  reg        zeroed_reg;
  reg        loose_reg;
  reg [4:0]  arrival_reg;
  reg [1:0]  count_reg;
  reg [11:0] entry0_reg;
  reg [11:0] entry1_reg;

  wire       context_clk;
  wire       halting;
  wire       halt_clear;
  wire       expire;
  wire       request_next;
  wire [4:0] distance0;
  wire [4:0] distance1;
  wire [4:0] far_outstanding;

  // commit bypass
  assign expected   = (commit_here & ~commit_good) ? accepted_reg : expected_reg;
  assign accepted   = (commit_here & commit_good) ? expected_reg : accepted_reg;

  // match and sequence tests
  assign endpoint_hit = valid_reg & (address_reg == lookup_address) & (endpoint_reg == lookup_endpoint);
  assign hit          = endpoint_hit & (direction_reg == lookup_direction);

  // A TP ACK and a DPH hold SeqNum in different bits, so both are compared and
  // the engine picks the one of the header's Type.
  assign sequence_equal     = (expected == lookup_sequence);
  assign dph_sequence_equal = (expected == lookup_dph_sequence);

  // next SeqNum of the f2u data of this context, queued or parked
  assign arrival_equal = (arrival_reg == lookup_dph_sequence);

  // An entry is older than the header's number when it lies 1 to 16 behind it.
  assign distance0    = lookup_sequence - entry0_reg[4:0];
  assign distance1    = lookup_sequence - entry1_reg[4:0];
  assign entry0_older = (count_reg != 2'd0) & (distance0[4] ? (distance0[3:0] == 4'd0) : (distance0[3:0] != 4'd0));
  assign entry1_older = (count_reg == 2'd2) & (distance1[4] ? (distance1[3:0] == 4'd0) : (distance1[3:0] != 4'd0));
  assign entry0_equal = (count_reg != 2'd0) & (distance0 == 5'd0);
  assign entry1_equal = (count_reg == 2'd2) & (distance1 == 5'd0);

  // Far slots of an OUT endpoint. Only the host side keeps far_sequence up to
  // date, so the engine reads far_stop, far_count and far_idle there alone.
  // A halted context counts nothing, because the far unit's reset or the
  // STALL has ended every packet that it had sent. A context that holds no
  // far slot, free ones included, keeps one in reserve for its first packet,
  // so a first packet needs only far_first_room and a further one
  // far_more_room, unless an ERDY has reserved the slot.
  wire far_endpoint;
  wire far_capable;

  assign far_capable     = ~direction_reg & (endpoint_reg != 4'd0);
  assign far_endpoint    = valid_reg & far_capable & ~halted_reg;
  assign far_outstanding = expected_reg - far_sequence_reg;
  assign far_count       = far_endpoint ? far_outstanding : 5'd0;
  assign far_idle        = ~valid_reg | (far_capable & (far_count == 5'd0));
  assign far_stop        = far_endpoint & ((far_outstanding >= ENDPOINT_FAR_SLOTS)
                                           | (~asked_reg & ((far_outstanding == 5'd0) ? ~far_first_room : ~far_more_room)));

  // Endpoint 0 is never halted, because a control transfer restarts it with
  // every SETUP. At the device side the halt also drops the requests and asks
  // that the far unit's reset has made void.
  assign halting    = halt_all & valid_reg & (endpoint_reg != 4'd0);
  assign halt_clear = halting & halt_device_side;

  // Request timeout, host side only. At the host side a pending request of an
  // OUT endpoint other than 0 is the far device's hold, which only its ERDY
  // ends.
  assign expire       = request_tick & request_old_reg & request_reg & (direction_reg | (endpoint_reg == 4'd0));
  assign request_next = zero_here ? 1'b0
                      : write_here ? ((new_request | (commit_here & commit_request)) & ~halting & ~expire)
                      : clear_here ? 1'b0
                      : ((request_reg | (commit_here & commit_request)) & ~halting & ~expire);

  // state registers
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (write_here | commit_here | clear_here | halting | request_tick | zero_here | loose_here | arrive_here),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always @(posedge context_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_old_reg <= 1'b0;
      zeroed_reg      <= 1'b0;
      loose_reg       <= 1'b0;
      arrival_reg     <= 5'd0;
    end else begin
      request_old_reg <= request_next & (request_tick ? request_reg : request_old_reg);
      zeroed_reg      <= zero_here | (zeroed_reg & ~(write_here & zero_clear));
      loose_reg       <= ~zero_here & (loose_here | (loose_reg & ~(write_here & zero_clear)));
      if (arrive_here)
        arrival_reg <= arrive_next;
    end
  end

  always @(posedge context_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_reg      <= 1'b0;
      address_reg    <= 7'd0;
      endpoint_reg   <= 4'd0;
      direction_reg  <= 1'b0;
      expected_reg   <= 5'd0;
      accepted_reg   <= 5'd0;
      far_sequence_reg <= 5'd0;
      nrdy_reg       <= 1'b0;
      request_reg    <= 1'b0;
      prefetched_reg <= 1'b0;
      asked_reg      <= 1'b0;
      halted_reg     <= 1'b0;
      stalled_reg    <= 1'b0;
      count_reg      <= 2'd0;
      entry0_reg     <= 12'd0;
      entry1_reg     <= 12'd0;
    end else if (zero_here) begin
      // A standard request's mark empties the queue, and the engine frees its
      // slots in the same cycle. The far unit frees the endpoint's packets
      // too, so none of them is outstanding any more.
      far_sequence_reg <= expected;
      nrdy_reg       <= 1'b0;
      request_reg    <= request_next;
      prefetched_reg <= 1'b0;
      asked_reg      <= 1'b0;
      halted_reg     <= halted_reg | halting;
      stalled_reg    <= stalled_reg & ~halting;
      count_reg      <= 2'd0;
      expected_reg   <= expected;
      accepted_reg   <= accepted;
    end else if (write_here) begin
      if (allocate_here) begin
        valid_reg     <= 1'b1;
        address_reg   <= lookup_address;
        endpoint_reg  <= lookup_endpoint;
        direction_reg <= lookup_direction;
      end
      expected_reg   <= new_expected;
      accepted_reg   <= new_accepted;
      far_sequence_reg <= new_far_sequence;
      nrdy_reg       <= new_nrdy & ~halt_clear;
      request_reg    <= request_next;
      prefetched_reg <= (new_prefetched | (commit_here & commit_prefetch)) & ~halt_clear;
      asked_reg      <= (new_asked | (commit_here & commit_ask)) & ~halt_clear;
      halted_reg     <= new_halted | halting;
      stalled_reg    <= new_stalled & ~halting;
      count_reg      <= new_count;
      entry0_reg     <= new_entry0;
      entry1_reg     <= new_entry1;
    end else if (clear_here) begin
      nrdy_reg       <= 1'b0;
      request_reg    <= request_next;
      prefetched_reg <= 1'b0;
      asked_reg      <= clear_asked & ~halt_clear;
      halted_reg     <= halted_reg | halting;
      stalled_reg    <= (stalled_reg | halted_reg) & ~halting;
    end else begin
      expected_reg   <= expected;
      accepted_reg   <= accepted;
      prefetched_reg <= (prefetched_reg & ~halt_clear) | (commit_here & commit_prefetch);
      asked_reg      <= (asked_reg & ~halt_clear) | (commit_here & commit_ask);
      request_reg    <= request_next;
      if (halting) begin
        halted_reg  <= 1'b1;
        stalled_reg <= 1'b0;
        nrdy_reg    <= nrdy_reg & ~halt_device_side;
      end
    end
  end

  assign valid     = valid_reg;
  assign far_sequence = far_sequence_reg;
  assign address   = address_reg;
  assign endpoint  = endpoint_reg;
  assign direction = direction_reg;
  assign prefetched = prefetched_reg;
  assign asked     = asked_reg;
  assign halted    = halted_reg;
  assign stalled   = stalled_reg;
  assign zeroed    = zeroed_reg;
  assign loose     = loose_reg;
  assign nrdy      = nrdy_reg;
  assign request   = request_reg;
  assign count     = count_reg;
  assign entry0    = entry0_reg;
  assign entry1    = entry1_reg;

endmodule
