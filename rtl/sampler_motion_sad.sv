// ----------------------------------------------------------------------------
// sampler_motion_sad.sv    Candidate SAD pipeline
// ----------------------------------------------------------------------------

module sampler_motion_sad (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0][63:0] read_data,
  input  logic [7:0][63:0] rows,
  input  logic             token_valid,
  input  logic [2:0]       token_phase,
  input  logic [2:0]       token_candidate,
  input  logic [9:0]       token_vector,
  input  logic [7:0][2:0]  row_macro,
  input  logic [7:0]       row_held,
  input  logic [7:0][3:0]  byte_index,
  output logic             result_valid,
  output logic [2:0]       result_candidate,
  output logic [9:0]       result_vector,
  output logic [13:0]      result_sad
);

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // The band's macros and read registers spread over 4 mm of the south
  // strip, so their data is registered again on arrival. The wire and the
  // selects below then get a cycle each. The token is delayed to match.

  logic             read_clk;
  logic [4:0][63:0] read_word;
  logic             read_valid;
  logic [2:0]       read_phase;

  sampler_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (token_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_phase <= token_phase;
  end

  // A candidate is read as four pairs of rows. In issue phase p the first
  // words of pair p and the second words of pair p-1 are read, so each cycle
  // completes one pair and the first words wait one cycle in a register.

  logic [1:0] pair;
  logic       second_words;

  assign pair         = 2'(read_phase - 3'd1);
  assign second_words = read_valid && read_phase != 3'd0;

  // --------------------------------------------------------------------------
  // Word capture and byte select
  // --------------------------------------------------------------------------

  logic [1:0][63:0] first_word;
  logic [1:0][63:0] second_word;
  logic [1:0][63:0] selected;
  logic [1:0][63:0] reference;

  for (genvar s = 0; s < 2; s++) begin : g_select
    logic [127:0] both_words;

    // Pairs of one candidate are issued back to back, so the first words
    // are captured every cycle and used in the next.
    always_ff @(posedge clk) begin
      first_word[s] <= read_word[row_macro[2*read_phase[1:0] + s]];
    end

    assign second_word[s] = read_word[row_macro[2*pair + s]];
    assign both_words     = {second_word[s], first_word[s]};

    for (genvar x = 0; x < 8; x++) begin : g_byte
      assign selected[s][8*x +: 8] = both_words[8*byte_index[x] +: 8];
    end
  end

  // A row that repeats the line of the row before it was not read. It takes
  // the previous pair's second row, which is that line.
  always_ff @(posedge clk) begin
    reference[0] <= row_held[2*pair]        ? reference[1] : selected[0];
    reference[1] <= row_held[2*pair + 3'd1] ? reference[1] : selected[1];
  end

  // --------------------------------------------------------------------------
  // Token pipeline
  // --------------------------------------------------------------------------

  logic [2:0]      valid;
  logic [2:0][1:0] stage_pair;
  logic [3:0][2:0] candidate;
  logic [3:0][9:0] vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], second_words};
    end
  end

  always_ff @(posedge clk) begin
    stage_pair <= {stage_pair[1:0], pair};
    candidate  <= {candidate[2:0], token_candidate};
    vector     <= {vector[2:0], token_vector};
  end

  // --------------------------------------------------------------------------
  // Absolute differences
  // --------------------------------------------------------------------------

  // |a - b| is kept as (a + ~b) with its low byte inverted when there is no
  // carry, plus the carry itself, which the row sum adds back.

  logic [1:0][7:0][7:0] folded;
  logic [1:0][7:0]      carry;

  for (genvar s = 0; s < 2; s++) begin : g_difference
    logic [63:0] current;

    assign current = rows[2*stage_pair[0] + s];

    for (genvar x = 0; x < 8; x++) begin : g_sample
      logic [8:0] sum;

      assign sum = {1'b0, current[8*x +: 8]} + {1'b0, ~reference[s][8*x +: 8]};

      always_ff @(posedge clk) begin
        folded[s][x] <= sum[8] ? sum[7:0] : ~sum[7:0];
        carry[s][x]  <= sum[8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row sums and candidate total
  // --------------------------------------------------------------------------

  logic [1:0][10:0] row_sum;
  logic [13:0]      total;

  for (genvar s = 0; s < 2; s++) begin : g_row_sum
    always_ff @(posedge clk) begin
      row_sum[s] <= 11'(folded[s][0]) + 11'(folded[s][1]) + 11'(folded[s][2])
                  + 11'(folded[s][3]) + 11'(folded[s][4]) + 11'(folded[s][5])
                  + 11'(folded[s][6]) + 11'(folded[s][7]) + 11'($countones(carry[s]));
    end
  end

  always_ff @(posedge clk) begin
    total <= (stage_pair[2] == 2'd0 ? 14'd0 : total) + 14'(row_sum[0]) + 14'(row_sum[1]);
  end

  assign result_sad       = total;
  assign result_candidate = candidate[3];
  assign result_vector    = vector[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid[2] && stage_pair[2] == 2'd3;
    end
  end

endmodule
