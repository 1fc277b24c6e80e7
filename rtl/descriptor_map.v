// Endpoint to interface map of one device, read from its configuration
// descriptor as the descriptor passes the unit. The payload words of the
// read arrive in order as one byte stream, and each word is parsed a cycle
// after it arrives. Up to four descriptors start in a word, since every
// bLength is at least 2, and their starts are found by adding the lengths.
// An interface descriptor sets the current interface, and each endpoint
// descriptor after it enters that interface for its address. The map is
// known once wTotalLength bytes have been parsed without a fault.
module descriptor_map (
  input         core_clk,
  input         core_rst_n,

  // descriptor stream
  input         start,
  input         word_valid,
  input  [63:0] word,
  input  [3:0]  word_bytes,
  input         fault,

  // map
  output        known,
  output [7:0]  config_value,
  input  [7:0]  select_interface,
  output [31:0] member
);

  localparam [7:0] TYPE_CONFIGURATION = 8'h02;
  localparam [7:0] TYPE_INTERFACE     = 8'h04;
  localparam [7:0] TYPE_ENDPOINT      = 8'h05;

  integer i;

  // input stage
  reg        in_valid;
  reg [63:0] in_word;
  reg [3:0]  in_bytes;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_word  <= 64'd0;
      in_bytes <= 4'd0;
    end else begin
      in_valid <= word_valid;
      if (word_valid) begin
        in_word  <= word;
        in_bytes <= word_bytes;
      end
    end
  end

  // parse state
  reg        reading;
  reg        known_reg;
  reg [15:0] parsed;
  reg [15:0] total;
  reg [7:0]  config_reg;
  reg [7:0]  current_interface;
  reg [7:0]  remain;
  reg        spill;
  reg        spill_type_next;
  reg [7:0]  spill_type;
  reg [7:0]  spill_length;
  reg        spill_field_second;
  reg [31:0] entry_valid;
  reg [7:0]  entry_interface [0:31];

  wire [7:0] word_byte [0:7];

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_byte
      assign word_byte[b] = in_word[b*8 +: 8];
    end
  endgenerate

  // A descriptor that began in the last word may still owe its type and its
  // third byte, which then lie at the head of this one.
  wire [7:0] carried_type;
  wire [7:0] carried_field;
  wire       carried_interface;
  wire       carried_endpoint;
  wire       carried_fault;

  assign carried_type      = spill_type_next ? word_byte[0] : spill_type;
  assign carried_field     = spill_field_second ? word_byte[1] : word_byte[0];
  assign carried_interface = spill & (carried_type == TYPE_INTERFACE);
  assign carried_endpoint  = spill & (carried_type == TYPE_ENDPOINT);
  assign carried_fault     = (carried_interface & (spill_length != 8'd9))
                           | (carried_endpoint & (spill_length != 8'd7));

  // starts of the descriptors in this word
  reg [8:0] start_at [0:4];
  reg [2:0] found;
  reg       length_fault;
  reg       kind_fault;
  reg       field_interface;
  reg       field_endpoint;
  reg [7:0] field_value;
  reg       trail;
  reg       trail_type_next;
  reg [7:0] trail_type;
  reg [7:0] trail_length;
  reg       trail_field_second;
  reg [7:0] next_remain;

  always @(*) begin
    start_at[0]        = {1'b0, remain};
    found              = 3'd0;
    length_fault       = 1'b0;
    kind_fault         = 1'b0;
    field_interface    = 1'b0;
    field_endpoint     = 1'b0;
    field_value        = 8'd0;
    trail              = 1'b0;
    trail_type_next    = 1'b0;
    trail_type         = 8'd0;
    trail_length       = 8'd0;
    trail_field_second = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      if (start_at[i] < {5'd0, in_bytes}) begin
        found = found + 3'd1;
        start_at[i+1] = start_at[i] + {1'b0, word_byte[start_at[i][2:0]]};
        if (word_byte[start_at[i][2:0]] < 8'd2)
          length_fault = 1'b1;
        if (start_at[i] + 9'd2 < 9'd8) begin
          // type and third byte in this word
          if (word_byte[start_at[i][2:0] + 3'd1] == TYPE_INTERFACE) begin
            field_interface = 1'b1;
            field_value     = word_byte[start_at[i][2:0] + 3'd2];
            kind_fault      = kind_fault | (word_byte[start_at[i][2:0]] != 8'd9);
          end
          if (word_byte[start_at[i][2:0] + 3'd1] == TYPE_ENDPOINT) begin
            field_endpoint = 1'b1;
            field_value    = word_byte[start_at[i][2:0] + 3'd2];
            kind_fault     = kind_fault | (word_byte[start_at[i][2:0]] != 8'd7);
          end
        end else begin
          // the rest follows in the next word
          trail              = 1'b1;
          trail_type_next    = (start_at[i][2:0] == 3'd7);
          trail_type         = word_byte[start_at[i][2:0] + 3'd1];
          trail_length       = word_byte[start_at[i][2:0]];
          trail_field_second = (start_at[i][2:0] == 3'd7);
        end
      end else begin
        start_at[i+1] = start_at[i];
      end
    end
    next_remain = start_at[found][7:0] - 8'd8;
  end

  // The first word of a read holds the configuration descriptor's header.
  wire       first_word;
  wire       header_fault;
  wire [7:0] skip_remain;
  wire       step;
  wire       step_fault;
  wire [7:0] interface_now;
  wire [4:0] carried_index;
  wire [4:0] field_index;

  assign first_word    = (parsed == 16'd0);
  assign header_fault  = first_word & ((in_bytes != 4'd8) | (word_byte[1] != TYPE_CONFIGURATION)
                                       | (word_byte[0] != 8'd9));
  assign skip_remain   = remain - 8'd8;
  assign step          = reading & in_valid;
  assign step_fault    = header_fault | (spill & carried_fault) | ((remain < 8'd8) & (length_fault | kind_fault));
  assign interface_now = carried_interface ? carried_field : current_interface;
  assign carried_index = {carried_field[7], carried_field[3:0]};
  assign field_index   = {field_value[7], field_value[3:0]};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading            <= 1'b0;
      known_reg          <= 1'b0;
      parsed             <= 16'd0;
      total              <= 16'd0;
      config_reg         <= 8'd0;
      current_interface  <= 8'd0;
      remain             <= 8'd0;
      spill              <= 1'b0;
      spill_type_next    <= 1'b0;
      spill_type         <= 8'd0;
      spill_length       <= 8'd0;
      spill_field_second <= 1'b0;
    end else if (start) begin
      reading            <= 1'b1;
      known_reg          <= 1'b0;
      parsed             <= 16'd0;
      current_interface  <= 8'd0;
      remain             <= 8'd0;
      spill              <= 1'b0;
    end else if (reading & (fault | (step & step_fault))) begin
      reading   <= 1'b0;
      known_reg <= 1'b0;
    end else if (step) begin
      parsed <= parsed + {12'd0, in_bytes};
      if (first_word) begin
        total      <= {word_byte[3], word_byte[2]};
        config_reg <= word_byte[5];
      end
      // A short packet ends the data stage, and with it a read that was
      // shorter than wTotalLength.
      if (!first_word && parsed + {12'd0, in_bytes} >= total) begin
        reading   <= 1'b0;
        known_reg <= 1'b1;
      end else if (in_bytes != 4'd8) begin
        reading   <= 1'b0;
      end
      current_interface <= field_interface ? field_value : interface_now;
      if (remain >= 8'd8) begin
        remain <= skip_remain;
        spill  <= 1'b0;
      end else begin
        remain             <= next_remain;
        spill              <= trail;
        spill_type_next    <= trail_type_next;
        spill_type         <= trail_type;
        spill_length       <= trail_length;
        spill_field_second <= trail_field_second;
      end
    end
  end

  // The first word is the configuration descriptor itself, whose third byte
  // is wTotalLength and not an endpoint, so it enters nothing.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= 32'd0;
      for (i = 0; i < 32; i = i + 1)
        entry_interface[i] <= 8'd0;
    end else if (start) begin
      entry_valid <= 32'd0;
    end else if (step & ~step_fault & ~first_word) begin
      for (i = 0; i < 32; i = i + 1) begin
        if (spill && carried_endpoint && carried_index == i[4:0]) begin
          entry_valid[i]     <= 1'b1;
          entry_interface[i] <= current_interface;
        end
        if (remain < 8'd8 && field_endpoint && field_index == i[4:0]) begin
          entry_valid[i]     <= 1'b1;
          entry_interface[i] <= interface_now;
        end
      end
    end
  end

  generate
    for (b = 0; b < 32; b = b + 1) begin : g_member
      assign member[b] = entry_valid[b] & (entry_interface[b] == select_interface) & (b[3:0] != 4'd0);
    end
  endgenerate

  assign known        = known_reg;
  assign config_value = config_reg;

endmodule
