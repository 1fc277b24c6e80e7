// Asynchronous FIFO between two clock domains.
// Storage is one flop row per entry, written through its own clock gate, and read
// through a mux on the read side. Binary pointers are kept beside registered Gray
// copies, and each Gray copy crosses through bit_sync. When either side is in reset
// the other side is held in reset too. Each side passes its reset state from a flop
// of its own domain to a reset synchronizer in the other, so both pointers restart
// together and no half-written entry survives.
module cdc_fifo #(
  parameter WIDTH      = 72,
  parameter DEPTH_LOG2 = 3
) (
  input              wr_clk,
  input              wr_rst_n,
  input              wr_valid,
  input  [WIDTH-1:0] wr_data,
  output             wr_ready,
  output             wr_empty,
  output [DEPTH_LOG2:0] wr_level,
  input              rd_clk,
  input              rd_rst_n,
  output             rd_valid,
  output [WIDTH-1:0] rd_data,
  output             rd_full,
  input              rd_ready,
  input              scan_mode
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  // reset state of each side, as the other side sees it
  reg  wr_running;
  reg  rd_running;
  wire wr_cross_rst_n;
  wire rd_cross_rst_n;
  wire wr_sync_rst_n;
  wire rd_sync_rst_n;
  wire wr_side_rst_n;
  wire rd_side_rst_n;

  // A flop that is cleared with its own side's reset and set one edge after it ends
  // starts the crossing, so the path to the far synchronizer is timed from a clock
  // edge and not from a reset pin that arrives late in the cycle.
  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_running <= 1'b0;
    end else begin
      wr_running <= 1'b1;
    end
  end

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_running <= 1'b0;
    end else begin
      rd_running <= 1'b1;
    end
  end

  // scan shift drives every flop reset from the pins
  assign wr_cross_rst_n = scan_mode ? wr_rst_n : wr_running;
  assign rd_cross_rst_n = scan_mode ? rd_rst_n : rd_running;

  // each side released in its own domain
  assign wr_sync_rst_n = wr_rst_n & rd_cross_rst_n;
  assign rd_sync_rst_n = rd_rst_n & wr_cross_rst_n;

  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_n     (wr_sync_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (wr_side_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_n     (rd_sync_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rd_side_rst_n)
  );

  // write pointer
  reg  [DEPTH_LOG2:0] wr_bin;
  reg  [DEPTH_LOG2:0] wr_gray;
  reg                 wr_live;
  wire [DEPTH_LOG2:0] wr_bin_next;
  wire [DEPTH_LOG2:0] rd_gray_sync;
  wire [DEPTH_LOG2:0] rd_bin_sync;
  wire                full;
  wire                push;

  assign full = (wr_gray == {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync[DEPTH_LOG2-2:0]});
  assign wr_ready = wr_live & ~full;
  assign wr_empty = wr_gray == rd_gray_sync;
  assign wr_level = wr_bin - rd_bin_sync;
  assign push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;

  genvar level_bit;
  generate
    for (level_bit = 0; level_bit <= DEPTH_LOG2; level_bit = level_bit + 1) begin : g_rd_bin
      assign rd_bin_sync[level_bit] = ^rd_gray_sync[DEPTH_LOG2:level_bit];
    end
  endgenerate

  always @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin <= {(DEPTH_LOG2+1){1'b0}};
      wr_gray <= {(DEPTH_LOG2+1){1'b0}};
      wr_live <= 1'b0;
    end else begin
      wr_live <= 1'b1;
      if (push) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // storage rows
  wire [DEPTH*WIDTH-1:0] rows;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_row
      wire             row_clk;
      reg  [WIDTH-1:0] row_data;

      clock_gate u_gate (
        .clk         (wr_clk),
        .enable      (push && wr_bin[DEPTH_LOG2-1:0] == i),
        .test_enable (scan_mode),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row_data <= wr_data;
      end

      assign rows[i*WIDTH +: WIDTH] = row_data;
    end
  endgenerate

  // read pointer
  reg  [DEPTH_LOG2:0] rd_bin;
  reg  [DEPTH_LOG2:0] rd_gray;
  reg                 rd_live;
  wire [DEPTH_LOG2:0] rd_bin_next;
  wire [DEPTH_LOG2:0] wr_gray_sync;
  wire                pop;

  assign rd_valid = rd_live & (rd_gray != wr_gray_sync);
  assign rd_full = rd_gray == {~wr_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], wr_gray_sync[DEPTH_LOG2-2:0]};
  assign pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_data = rows[rd_bin[DEPTH_LOG2-1:0]*WIDTH +: WIDTH];

  always @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_bin <= {(DEPTH_LOG2+1){1'b0}};
      rd_gray <= {(DEPTH_LOG2+1){1'b0}};
      rd_live <= 1'b0;
    end else begin
      rd_live <= 1'b1;
      if (pop) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // pointer crossings
  generate
    for (i = 0; i <= DEPTH_LOG2; i = i + 1) begin : g_sync
      bit_sync u_wr_to_rd (
        .clk   (rd_clk),
        .rst_n (rd_side_rst_n),
        .d     (wr_gray[i]),
        .q     (wr_gray_sync[i])
      );

      bit_sync u_rd_to_wr (
        .clk   (wr_clk),
        .rst_n (wr_side_rst_n),
        .d     (rd_gray[i]),
        .q     (rd_gray_sync[i])
      );
    end
  endgenerate

endmodule
