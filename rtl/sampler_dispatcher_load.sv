// ----------------------------------------------------------------------------
// sampler_dispatcher_load.sv    Tile parser, vector fetch and load entries
// ----------------------------------------------------------------------------

module sampler_dispatcher_load #(
  parameter int LOAD_QUEUE_DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Tile stream
  input  logic             tile_valid,
  output logic             tile_ready,
  input  logic [127:0]     tile_data,
  input  logic             tile_user,

  input  logic [2:0]       margin,

  // Vector store
  output logic             vector_request,
  output logic             vector_buffer,
  output logic [9:0]       vector_word,
  input  logic             vector_grant,
  input  logic             vector_data_valid,
  input  logic [63:0]      vector_data,
  input  logic             write_buffer,
  input  logic             other_valid,
  output logic             zero_tile,

  // Lane feedback
  input  logic [3:0]       load_credit,
  input  logic [3:0]       released_valid,
  input  logic [3:0]       released_slot,

  // Load entries, broadcast to every lane
  output logic             load_valid,
  output logic [1:0]       load_kind,
  output logic             load_slot,
  output logic [8:0]       load_address,
  output logic             load_last,
  output logic [127:0]     load_data,

  // Tile settings for the address side
  output logic [1:0][7:0]  slot_tile_width,
  output logic [1:0]       slot_parity
);

  localparam logic [1:0] KIND_HEADER       = 2'd0;
  localparam logic [1:0] KIND_VECTORS_LOW  = 2'd1;
  localparam logic [1:0] KIND_VECTORS_HIGH = 2'd2;
  localparam logic [1:0] KIND_BEAT         = 2'd3;

  typedef enum logic [1:0] {
    HEADER,
    RELEASE,
    BODY
  } state_t;

  state_t            state;
  logic              slot;
  logic [73:0]       header;
  logic signed [8:0] low_x;
  logic signed [8:0] high_x;
  logic signed [8:0] low_y;
  logic signed [8:0] high_y;
  logic [1:0][3:0]   released;
  logic [3:0][3:0]   credit;
  logic              credit_ready;

  logic              header_seen;
  logic              header_zero;
  logic signed [7:0] header_tbx;
  logic signed [6:0] header_tby;
  logic signed [7:0] header_base_vx;
  logic signed [7:0] header_base_vy;
  logic signed [3:0] header_margin;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  // A size of 16 reads as 0 in four bits, and minus one still gives 15
  logic [3:0]  a_word_last;
  logic [3:0]  a_pair_last;
  logic [3:0]  b_word_last;
  logic [3:0]  b_pair_last;

  assign a_word_last = header[14:11] - 4'd1;
  assign a_pair_last = header[29:26] - 4'd1;
  assign b_word_last = header[46:43] - 4'd1;
  assign b_pair_last = header[61:58] - 4'd1;

  assign header_seen = state == HEADER && tile_valid && tile_user;
  assign header_zero = tile_data[64] == write_buffer || !other_valid;
  assign header_tbx  = tile_data[10:3];
  assign header_tby  = tile_data[25:19];

  assign header_base_vx = tile_data[81:74];
  assign header_base_vy = tile_data[89:82];
  assign header_margin  = {1'b0, margin};

  // ==========================================================================
  // Vector fetch
  // ==========================================================================

  // Two words cover the four blocks of a tile row, because the vectors of a
  // block row are packed four to a word and 120 is a multiple of four.
  logic [3:0]         read_index;
  logic [2:0]         response_index;
  logic signed [11:0] read_row_word;
  logic [1:0]         word_valid;
  logic [3:0]         column_valid;
  logic [3:0]         row_valid;
  logic [1:0]         shift;
  logic [63:0]        low_word;
  logic [3:0][63:0]   table_row;
  logic [3:0]         row_ready;
  logic [63:0]        row_vectors;
  logic [9:0]         read_word;

  assign read_word      = read_row_word[9:0] + 10'(read_index[0]);
  assign vector_request = !read_index[3];
  assign vector_word    = (row_valid[read_index[2:1]] && word_valid[read_index[0]]) ? read_word : 10'd0;
  assign vector_buffer  = header[64];

  always_comb begin
    logic [127:0] both;
    logic [63:0]  picked;
    both   = {vector_data, low_word};
    picked = 64'(both >> {shift, 4'd0});
    for (int block = 0; block < 4; block++) begin
      logic [15:0]       vector;
      logic signed [7:0] vx;
      logic signed [7:0] vy;
      vector = picked[16*block +: 16];
      if (zero_tile || !column_valid[block] || !row_valid[response_index[2:1]]) begin
        vector = '0;
      end
      vx = vector[7:0];
      vy = vector[15:8];
      if (9'(vx) < low_x || 9'(vx) > high_x || 9'(vy) < low_y || 9'(vy) > high_y) begin
        vector = 16'h8080;
      end
      row_vectors[16*block +: 16] = vector;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index     <= 4'd8;
      response_index <= '0;
      row_ready      <= '0;
    end else if (header_seen) begin
      read_index     <= header_zero ? 4'd8 : 4'd0;
      response_index <= '0;
      row_ready      <= header_zero ? 4'b1111 : 4'b0000;
    end else begin
      if (vector_request && vector_grant) begin
        read_index <= read_index + 4'd1;
      end
      if (vector_data_valid) begin
        response_index <= response_index + 3'd1;
        if (response_index[0]) begin
          row_ready[response_index[2:1]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_seen) begin
      read_row_word <= 12'(header_tby) * 12'sd30 + 12'(header_tbx >>> 2);
      shift         <= header_tbx[1:0];
      for (int index = 0; index < 4; index++) begin
        column_valid[index] <= in_range(10'(header_tbx) + 10'(index), 10'sd119);
        row_valid[index]    <= in_range(10'(header_tby) + 10'(index), 10'sd33);
      end
      for (int index = 0; index < 2; index++) begin
        word_valid[index] <= in_range(10'(header_tbx >>> 2) + 10'(index), 10'sd29);
      end
    end else if (vector_request && vector_grant && read_index[0]) begin
      read_row_word <= read_row_word + 12'sd30;
    end
  end

  // Header and vector table banks
  logic       header_clk;
  logic       low_word_clk;
  logic [3:0] table_clk;

  sampler_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_seen),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // The bounds take MARGIN at the header, not at each vector, to keep the
  // adders off the vector path. MARGIN changes only between fields.
  always_ff @(posedge header_clk) begin
    header <= tile_data[73:0];
    low_x  <= 9'(header_base_vx) - 9'(header_margin);
    high_x <= 9'(header_base_vx) + 9'(header_margin);
    low_y  <= 9'(header_base_vy) - 9'(header_margin);
    high_y <= 9'(header_base_vy) + 9'(header_margin);
  end

  sampler_clock_gate u_low_word_gate (
    .clk         (clk),
    .enable      (vector_data_valid && !response_index[0]),
    .test_enable (scan_en),
    .gated_clk   (low_word_clk)
  );

  always_ff @(posedge low_word_clk) begin
    low_word <= vector_data;
  end

  // A zero tile fills its table in the cycle after the header, once the bounds
  // are registered, so that its zero vectors pass the same margin test. The
  // first vector entry leaves two cycles after the header at the earliest.
  for (genvar row = 0; row < 4; row++) begin : g_table
    sampler_clock_gate u_gate (
      .clk         (clk),
      .enable      (zero_tile || (vector_data_valid && response_index == 3'(2 * row + 1))),
      .test_enable (scan_en),
      .gated_clk   (table_clk[row])
    );

    logic [63:0] vectors;

    always_ff @(posedge table_clk[row]) begin
      vectors <= row_vectors;
    end

    assign table_row[row] = vectors;
  end

  function automatic logic in_range(input logic signed [9:0] value, input logic signed [9:0] limit);
    return value >= 0 && value <= limit;
  endfunction

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic send;

  assign credit_ready = credit[0] != 0 && credit[1] != 0 && credit[2] != 0 && credit[3] != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        credit[lane] <= 4'(LOAD_QUEUE_DEPTH);
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        credit[lane] <= credit[lane] - 4'(send) + 4'(load_credit[lane]);
      end
    end
  end

  // ==========================================================================
  // Entry selection
  // ==========================================================================

  logic       field;
  logic [3:0] pair_count;
  logic [3:0] word_count;
  logic       beat_last;
  logic       row_end;
  logic       field_end;
  logic       vectors_low_sent;
  logic       vectors_high_sent;
  logic       send_header;
  logic       send_low;
  logic       send_high;
  logic       send_beat;

  assign row_end   = word_count == (field ? b_word_last : a_word_last);
  assign field_end = row_end && pair_count == (field ? b_pair_last : a_pair_last);
  assign beat_last = field && field_end;

  // The last beat waits for both vector entries so that the lane's loaded
  // report covers its vector table too.
  assign send_header = state == RELEASE && credit_ready && released[slot] == 4'b1111;
  assign send_low    = state == BODY && credit_ready && !vectors_low_sent && row_ready[1:0] == 2'b11;
  assign send_high   = state == BODY && credit_ready && !send_low && !vectors_high_sent && row_ready[3:2] == 2'b11;
  assign send_beat   = state == BODY && credit_ready && !send_low && !send_high && tile_valid
                     && (!beat_last || (vectors_low_sent && vectors_high_sent));
  assign send        = send_header || send_low || send_high || send_beat;

  assign tile_ready  = state == HEADER || send_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= HEADER;
      slot              <= 1'b0;
      released          <= '1;
      field             <= 1'b0;
      pair_count        <= '0;
      word_count        <= '0;
      vectors_low_sent  <= 1'b0;
      vectors_high_sent <= 1'b0;
      zero_tile         <= 1'b0;
      slot_tile_width   <= '0;
      slot_parity       <= '0;
    end else begin
      zero_tile <= header_seen && header_zero;

      for (int lane = 0; lane < 4; lane++) begin
        if (released_valid[lane]) begin
          released[released_slot[lane]][lane] <= 1'b1;
        end
      end

      case (state)
        HEADER: begin
          if (header_seen) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (send_header) begin
            released[slot]        <= '0;
            slot_tile_width[slot] <= header[73:66];
            slot_parity[slot]     <= header[65];
            field                 <= 1'b0;
            pair_count            <= '0;
            word_count            <= '0;
            vectors_low_sent      <= 1'b0;
            vectors_high_sent     <= 1'b0;
            state                 <= BODY;
          end
        end

        default: begin
          if (send_low) begin
            vectors_low_sent <= 1'b1;
          end
          if (send_high) begin
            vectors_high_sent <= 1'b1;
          end
          if (send_beat) begin
            if (beat_last) begin
              slot  <= !slot;
              state <= HEADER;
            end else if (field_end) begin
              field      <= 1'b1;
              pair_count <= '0;
              word_count <= '0;
            end else if (row_end) begin
              pair_count <= pair_count + 4'd1;
              word_count <= '0;
            end else begin
              word_count <= word_count + 4'd1;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Load entry
  // ==========================================================================

  // The strip registers capture the entry, so it leaves here unregistered
  assign load_valid   = send;
  assign load_slot    = slot;
  assign load_address = {field, pair_count, word_count};
  assign load_last    = send_beat && beat_last;

  always_comb begin
    if (send_header) begin
      load_kind = KIND_HEADER;
      load_data = {54'd0, header};
    end else if (send_low) begin
      load_kind = KIND_VECTORS_LOW;
      load_data = {table_row[1], table_row[0]};
    end else if (send_high) begin
      load_kind = KIND_VECTORS_HIGH;
      load_data = {table_row[3], table_row[2]};
    end else begin
      load_kind = KIND_BEAT;
      load_data = tile_data;
    end
  end

endmodule
