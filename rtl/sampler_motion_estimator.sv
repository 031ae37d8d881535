// ----------------------------------------------------------------------------
// sampler_motion_estimator.sv    Block search control and band addressing
// ----------------------------------------------------------------------------

module sampler_motion_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0]       columns,

  input  logic             luma_valid,
  input  logic             luma_last,
  output logic             luma_pop,
  output logic             block_take,

  output logic [8:0]       line_limit,
  output logic             band_restart,
  input  logic [8:0]       lines,
  output logic [4:0]       read_enable,
  output logic [4:0][8:0]  read_address,

  output logic             token_valid,
  output logic [2:0]       token_phase,
  output logic [2:0]       token_candidate,
  output logic [9:0]       token_vector,
  output logic [7:0][2:0]  row_macro,
  output logic [7:0]       row_held,
  output logic [7:0][3:0]  byte_index,
  input  logic             result_valid,
  input  logic [2:0]       result_candidate,
  input  logic [9:0]       result_vector,
  input  logic [13:0]      result_sad,

  output logic             vector_request,
  output logic             vector_write,
  output logic             vector_other,
  output logic [11:0]      vector_index,
  output logic [15:0]      vector_value,
  output logic             vector_last,
  input  logic             vector_grant,
  input  logic             vector_valid,
  input  logic [15:0]      vector_data
);

  // Vectors are held clamped as {vy[3:0], vx[5:0]}.

  function automatic logic [9:0] clamp_vector(input logic signed [7:0] vx,
                                              input logic signed [7:0] vy);
    logic [5:0] x;
    logic [3:0] y;
    if (vx < -8'sd32) begin
      x = 6'b100000;
    end else if (vx > 8'sd31) begin
      x = 6'b011111;
    end else begin
      x = vx[5:0];
    end
    if (vy < -8'sd6) begin
      y = 4'b1010;
    end else if (vy > 8'sd6) begin
      y = 4'b0110;
    end else begin
      y = vy[3:0];
    end
    return {y, x};
  endfunction

  // --------------------------------------------------------------------------
  // Block position
  // --------------------------------------------------------------------------

  logic [6:0]  column;
  logic [5:0]  row;
  logic [11:0] row_base;
  logic [4:0]  row_slot;
  logic        last_column;
  logic        last_block;
  logic        finish;

  assign last_column = column == columns - 7'd1;
  assign last_block  = last_column && row == 6'd33;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column   <= 7'd0;
      row      <= 6'd0;
      row_base <= 12'd0;
      row_slot <= 5'd0;
    end else if (finish) begin
      if (!last_column) begin
        column <= column + 7'd1;
      end else if (row == 6'd33) begin
        column   <= 7'd0;
        row      <= 6'd0;
        row_base <= 12'd0;
        row_slot <= 5'd0;
      end else begin
        column   <= 7'd0;
        row      <= row + 6'd1;
        row_base <= row_base + 12'd120;
        row_slot <= (row_slot >= 5'd12) ? row_slot - 5'd12 : row_slot + 5'd8;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Band and block readiness
  // --------------------------------------------------------------------------

  // Row r needs lines up to 8r+13. Lines for the next row are let in only
  // after the current row is finished, because they replace lines it reads.
  // A block is copied to the current buffer when its search starts, which
  // frees the next buffer for the following block.

  logic block_loaded;
  logic running;
  logic start;

  assign line_limit   = (row == 6'd33) ? 9'd270 : {row, 3'd0} + 9'd14;
  assign band_restart = finish & last_block;
  assign luma_pop     = luma_valid & ~block_loaded;
  assign start        = !running && block_loaded && lines == line_limit;
  assign block_take   = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_loaded <= 1'b0;
    end else if (luma_pop && luma_last) begin
      block_loaded <= 1'b1;
    end else if (start) begin
      block_loaded <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stored candidates
  // --------------------------------------------------------------------------

  logic       above_valid;
  logic [1:0] temporal_valid;
  logic [9:0] above_vector;
  logic [9:0] temporal_vector [2];
  logic [9:0] left_vector;
  logic [9:0] base_vector;
  logic       base_valid;
  logic [2:0] read_pending;
  logic       write_pending;
  logic [9:0] response;

  assign response = clamp_vector(vector_data[7:0], vector_data[15:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_valid    <= 1'b0;
      temporal_valid <= 2'b00;
    end else if (start) begin
      above_valid    <= row == 6'd0;
      temporal_valid <= 2'b00;
    end else if (vector_valid) begin
      if (!above_valid) begin
        above_valid <= 1'b1;
      end else if (!temporal_valid[0]) begin
        temporal_valid[0] <= 1'b1;
      end else begin
        temporal_valid[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      above_vector <= 10'd0;
    end else if (vector_valid) begin
      if (!above_valid) begin
        above_vector <= response;
      end else if (!temporal_valid[0]) begin
        temporal_vector[0] <= response;
      end else begin
        temporal_vector[1] <= response;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector store requests
  // --------------------------------------------------------------------------

  logic [9:0]  write_vector;
  logic [11:0] write_index;
  logic        write_last;
  logic [6:0]  above_column;
  logic [11:0] index_base;
  logic [6:0]  index_column;

  assign above_column = last_column ? column : column + 7'd1;

  always_comb begin
    index_base   = row_base;
    index_column = column;
    if (read_pending[0]) begin
      index_base   = row_base - 12'd120;
      index_column = above_column;
    end else if (read_pending[1]) begin
      index_base   = row_base;
    end else if (row != 6'd33) begin
      index_base   = row_base + 12'd120;
    end
  end

  assign vector_request = write_pending | (|read_pending);
  assign vector_write   = write_pending;
  assign vector_other   = ~write_pending & ~read_pending[0];
  assign vector_index   = write_pending ? write_index : index_base + {5'd0, index_column};
  assign vector_value   = {{4{write_vector[9]}}, write_vector[9:6],
                           {2{write_vector[5]}}, write_vector[5:0]};
  assign vector_last    = write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 3'b000;
      write_pending <= 1'b0;
    end else begin
      if (start) begin
        read_pending <= {2'b11, row != 6'd0};
      end else if (vector_grant && !write_pending) begin
        if (read_pending[0]) begin
          read_pending[0] <= 1'b0;
        end else if (read_pending[1]) begin
          read_pending[1] <= 1'b0;
        end else begin
          read_pending[2] <= 1'b0;
        end
      end
      if (finish) begin
        write_pending <= 1'b1;
      end else if (vector_grant) begin
        write_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate selection
  // --------------------------------------------------------------------------

  logic [3:0]        next_candidate;
  logic              available;
  logic [9:0]        source;
  logic [2:0]        update;
  logic signed [7:0] update_x;
  logic signed [7:0] update_y;

  // The update step (3n + i) mod 8 with n = 120r + c needs only the column,
  // because 120 is a multiple of 8.
  assign update = 3'(3 * column[2:0]) + 3'(next_candidate - 4'd5);

  always_comb begin
    case (update)
      3'd0:    {update_x, update_y} = {8'sd1,  8'sd0};
      3'd1:    {update_x, update_y} = {-8'sd1, 8'sd0};
      3'd2:    {update_x, update_y} = {8'sd0,  8'sd1};
      3'd3:    {update_x, update_y} = {8'sd0,  -8'sd1};
      3'd4:    {update_x, update_y} = {8'sd2,  8'sd0};
      3'd5:    {update_x, update_y} = {-8'sd2, 8'sd0};
      3'd6:    {update_x, update_y} = {8'sd0,  8'sd2};
      default: {update_x, update_y} = {8'sd0,  -8'sd2};
    endcase
  end

  always_comb begin
    available = 1'b1;
    source    = 10'd0;
    case (next_candidate)
      4'd0: source = 10'd0;
      4'd1: source = (column == 7'd0) ? 10'd0 : left_vector;
      4'd2: begin
        available = above_valid;
        source    = above_vector;
      end
      4'd3: begin
        available = temporal_valid[0];
        source    = temporal_vector[0];
      end
      4'd4: begin
        available = temporal_valid[1];
        source    = temporal_vector[1];
      end
      4'd5, 4'd6, 4'd7: begin
        available = base_valid;
        source    = clamp_vector(8'(signed'(base_vector[5:0])) + update_x,
                                 8'(signed'(base_vector[9:6])) + update_y);
      end
      default: available = 1'b0;
    endcase
    available = available & running;
  end

  // --------------------------------------------------------------------------
  // Candidate pipeline
  // --------------------------------------------------------------------------

  // Three stages carry a candidate to the issue: the clamped vector, the
  // line and word origins, and the per-row band geometry.

  logic              vector_stage_valid;
  logic [2:0]        vector_stage_candidate;
  logic [9:0]        vector_stage_value;
  logic              origin_valid;
  logic [2:0]        origin_candidate;
  logic [9:0]        origin_vector;
  logic signed [9:0] origin_line;
  logic [4:0]        origin_slot;
  logic signed [8:0] origin_word;
  logic              issuing;
  logic [2:0]        phase;
  logic              geometry_load;
  logic              origin_load;
  logic              vector_load;

  assign geometry_load = origin_valid && (!issuing || phase == 3'd4);
  assign origin_load   = vector_stage_valid && (!origin_valid || geometry_load);
  assign vector_load   = available && (!vector_stage_valid || origin_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_candidate     <= 4'd0;
      vector_stage_valid <= 1'b0;
      origin_valid       <= 1'b0;
      issuing            <= 1'b0;
      phase              <= 3'd0;
    end else begin
      if (start) begin
        next_candidate <= 4'd0;
      end else if (vector_load) begin
        next_candidate <= next_candidate + 4'd1;
      end
      vector_stage_valid <= vector_load | (vector_stage_valid & ~origin_load);
      origin_valid       <= origin_load | (origin_valid & ~geometry_load);
      issuing            <= geometry_load | (issuing & phase != 3'd4);
      phase              <= geometry_load ? 3'd0 : phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_load) begin
      vector_stage_candidate <= next_candidate[2:0];
      vector_stage_value     <= source;
    end
  end

  // Origins
  logic signed [9:0] line_sum;
  logic signed [5:0] slot_sum;

  assign line_sum = signed'({1'b0, row, 3'd0}) + 10'(signed'(vector_stage_value[9:6]));
  assign slot_sum = signed'({1'b0, row_slot}) + 6'(signed'(vector_stage_value[9:6]));

  always_ff @(posedge clk) begin
    if (origin_load) begin
      origin_candidate <= vector_stage_candidate;
      origin_vector    <= vector_stage_value;
      origin_line      <= line_sum;
      if (slot_sum < 0) begin
        origin_slot <= 5'(slot_sum + 6'sd20);
      end else if (slot_sum >= 6'sd20) begin
        origin_slot <= 5'(slot_sum - 6'sd20);
      end else begin
        origin_slot <= 5'(slot_sum);
      end
      origin_word <= signed'({2'b00, column}) + 9'(signed'(vector_stage_value[5:3]));
    end
  end

  // --------------------------------------------------------------------------
  // Band geometry
  // --------------------------------------------------------------------------

  // Lines outside 0 to 269 read line 0 or 269 (slot 9). Samples left of the
  // picture take index 0 (first byte of word 0), samples right of it take
  // index 15 (last byte of the last word), since both words are clamped.

  logic [7:0][2:0] next_macro;
  logic [7:0][1:0] next_quarter;
  logic [7:0]      next_repeat;
  logic [7:0]      next_held;
  logic [7:0][3:0] next_byte_index;
  logic [6:0]      next_word_a;
  logic [6:0]      next_word_b;
  logic signed [8:0] last_word;

  assign last_word = signed'({2'b00, columns}) - 9'sd1;

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      logic [4:0] slot;
      if (origin_line < -10'(y)) begin
        slot = 5'd0;
      end else if (origin_line > 10'sd269 - 10'(y)) begin
        slot = 5'd9;
      end else if (origin_slot + 5'(y) >= 5'd20) begin
        slot = origin_slot + 5'(y) - 5'd20;
      end else begin
        slot = origin_slot + 5'(y);
      end
      next_repeat[y] = y > 0 && (origin_line <= -10'(y) || origin_line >= 10'sd270 - 10'(y));
      next_held[y]   = next_repeat[y] && (y % 2 == 0 || next_repeat[(y > 0) ? y - 1 : 0]);
      if (slot >= 5'd15) begin
        next_quarter[y] = 2'd3;
        next_macro[y]   = 3'(slot - 5'd15);
      end else if (slot >= 5'd10) begin
        next_quarter[y] = 2'd2;
        next_macro[y]   = 3'(slot - 5'd10);
      end else if (slot >= 5'd5) begin
        next_quarter[y] = 2'd1;
        next_macro[y]   = 3'(slot - 5'd5);
      end else begin
        next_quarter[y] = 2'd0;
        next_macro[y]   = 3'(slot);
      end
    end

    if (origin_word < 0) begin
      next_word_a = 7'd0;
    end else if (origin_word > last_word) begin
      next_word_a = 7'(last_word);
    end else begin
      next_word_a = 7'(origin_word);
    end
    if (origin_word < -9'sd1) begin
      next_word_b = 7'd0;
    end else if (origin_word >= last_word) begin
      next_word_b = 7'(last_word);
    end else begin
      next_word_b = 7'(origin_word + 9'sd1);
    end

    for (int x = 0; x < 8; x++) begin
      logic [3:0] offset;
      offset = {1'b0, origin_vector[2:0]} + 4'(x);
      if (origin_word < -9'sd1 || (origin_word == -9'sd1 && !offset[3])) begin
        next_byte_index[x] = 4'd0;
      end else if (origin_word > last_word || (origin_word == last_word && offset[3])) begin
        next_byte_index[x] = 4'd15;
      end else begin
        next_byte_index[x] = offset;
      end
    end
  end

  logic            geometry_clk;
  logic [7:0][2:0] issue_macro;
  logic [7:0][1:0] issue_quarter;
  logic [7:0]      issue_held;
  logic [7:0][3:0] issue_index;
  logic [6:0]      issue_word_a;
  logic [6:0]      issue_word_b;
  logic [2:0]      issue_candidate;
  logic [9:0]      issue_vector;

  sampler_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (geometry_load),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    issue_macro     <= next_macro;
    issue_quarter   <= next_quarter;
    issue_held      <= next_held;
    issue_index     <= next_byte_index;
    issue_word_a    <= next_word_a;
    issue_word_b    <= next_word_b;
    issue_candidate <= origin_candidate;
    issue_vector    <= origin_vector;
  end

  // --------------------------------------------------------------------------
  // Band read issue
  // --------------------------------------------------------------------------

  // A candidate takes five cycles. Phase p reads the first words of rows
  // 2p and 2p+1 and the second words of rows 2p-2 and 2p-1. These are four
  // consecutive lines, so they never share a macro. Rows that repeat a
  // clamped line are not read again.

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      logic [1:0] quarter;
      logic       second;
      read_enable[m] = 1'b0;
      quarter        = 2'd0;
      second         = 1'b0;
      for (int y = 0; y < 8; y++) begin
        if (issuing && !issue_held[y] && issue_macro[y] == 3'(m)) begin
          if (3'(y / 2) == phase) begin
            read_enable[m] = 1'b1;
            quarter        = quarter | issue_quarter[y];
          end
          if (3'(y / 2 + 1) == phase) begin
            read_enable[m] = 1'b1;
            quarter        = quarter | issue_quarter[y];
            second         = 1'b1;
          end
        end
      end
      read_address[m] = {quarter, 7'd0} - {4'd0, quarter, 3'd0}
                      + {2'd0, second ? issue_word_b : issue_word_a};
    end
  end

  // --------------------------------------------------------------------------
  // Read tokens
  // --------------------------------------------------------------------------

  // A token follows each issue cycle and reaches the SAD with the read data,
  // three cycles later. The SAD registers both on arrival.

  logic [2:0]      delay_valid;
  logic [2:0][2:0] delay_phase;
  logic            assemble_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 3'b000;
    end else begin
      delay_valid <= {delay_valid[1:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    delay_phase <= {delay_phase[1:0], phase};
  end

  assign token_valid = delay_valid[2];
  assign token_phase = delay_phase[2];

  // The SAD pipeline's copy of the geometry is loaded at the end of issue
  // phase 3. Behind the SAD's input register, that is after the previous
  // candidate's last token and before this candidate's first.
  sampler_clock_gate u_assemble_gate (
    .clk         (clk),
    .enable      (issuing && phase == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (assemble_clk)
  );

  always_ff @(posedge assemble_clk) begin
    row_macro       <= issue_macro;
    row_held        <= issue_held;
    byte_index      <= issue_index;
    token_candidate <= issue_candidate;
    token_vector    <= issue_vector;
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  // Candidates arrive in order, so a strict comparison keeps the earlier
  // one on a tie.

  logic [13:0] best_sad;
  logic [9:0]  best_vector;
  logic        better;
  logic [9:0]  chosen;

  assign better = result_candidate == 3'd0 || result_sad < best_sad;
  assign chosen = better ? result_vector : best_vector;
  assign finish = result_valid && result_candidate == 3'd7;

  always_ff @(posedge clk) begin
    if (result_valid && better) begin
      best_sad    <= result_sad;
      best_vector <= result_vector;
    end
    if (result_valid && result_candidate == 3'd4) begin
      base_vector <= chosen;
    end
    if (finish) begin
      left_vector  <= chosen;
      write_vector <= chosen;
      write_index  <= row_base + {5'd0, column};
      write_last   <= last_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
      if (start) begin
        base_valid <= 1'b0;
      end else if (result_valid && result_candidate == 3'd4) begin
        base_valid <= 1'b1;
      end
    end
  end

endmodule
