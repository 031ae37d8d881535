// ----------------------------------------------------------------------------
// sampler_motion.sv    Motion estimator, reference band and vector store
// ----------------------------------------------------------------------------

module sampler_motion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        luma_tvalid,
  output logic        luma_tready,
  input  logic [31:0] luma_tdata,
  input  logic        luma_tuser,
  input  logic        luma_tlast,
  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tuser,
  input  logic        ref_tlast,
  input  logic [6:0]  columns,
  input  logic        vector_request,
  input  logic        vector_buffer,
  input  logic [9:0]  vector_word,
  output logic        vector_grant,
  output logic        vector_data_valid,
  output logic [63:0] vector_data,
  input  logic        diag_request,
  input  logic        diag_buffer,
  input  logic [11:0] diag_index,
  output logic        diag_grant,
  output logic        diag_data_valid,
  output logic [15:0] diag_data,
  output logic        write_buffer,
  output logic        other_valid,
  output logic        field_done
);

  // Field starts follow from the block and line counts, so the start-of-field
  // markers are not stored.
  logic unused_marker;

  assign unused_marker = luma_tuser ^ ref_tuser;

  // --------------------------------------------------------------------------
  // Stream inputs
  // --------------------------------------------------------------------------

  logic        luma_valid;
  logic        luma_pop;
  logic [31:0] luma_beat;
  logic        luma_last;

  sampler_motion_skid #(
    .WIDTH (33)
  ) u_luma_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (luma_tvalid),
    .in_ready  (luma_tready),
    .in_data   ({luma_tlast, luma_tdata}),
    .out_valid (luma_valid),
    .out_ready (luma_pop),
    .out_data  ({luma_last, luma_beat})
  );

  logic        ref_valid;
  logic        ref_pop;
  logic [63:0] ref_beat;
  logic        ref_last;

  sampler_motion_skid #(
    .WIDTH (65)
  ) u_ref_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ref_tvalid),
    .in_ready  (ref_tready),
    .in_data   ({ref_tlast, ref_tdata}),
    .out_valid (ref_valid),
    .out_ready (ref_pop),
    .out_data  ({ref_last, ref_beat})
  );

  // --------------------------------------------------------------------------
  // Luma block buffers
  // --------------------------------------------------------------------------

  logic [7:0][63:0] rows;
  logic             block_take;

  sampler_motion_block u_block (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (luma_pop),
    .beat    (luma_beat),
    .take    (block_take),
    .rows    (rows)
  );

  // --------------------------------------------------------------------------
  // Reference band
  // --------------------------------------------------------------------------

  logic [8:0]       line_limit;
  logic             band_restart;
  logic [8:0]       lines;
  logic [4:0]       read_enable;
  logic [4:0][8:0]  read_address;
  logic [4:0][63:0] read_data;

  sampler_motion_band u_band (
    .clk          (clk),
    .rst_n        (rst_n),
    .ref_valid    (ref_valid),
    .ref_pop      (ref_pop),
    .ref_data     (ref_beat),
    .ref_last     (ref_last),
    .line_limit   (line_limit),
    .restart      (band_restart),
    .read_enable  (read_enable),
    .read_address (read_address),
    .lines        (lines),
    .read_data    (read_data)
  );

  // --------------------------------------------------------------------------
  // Search control and SAD
  // --------------------------------------------------------------------------

  logic            token_valid;
  logic [2:0]      token_phase;
  logic [2:0]      token_candidate;
  logic [9:0]      token_vector;
  logic [7:0][2:0] row_macro;
  logic [7:0]      row_held;
  logic [7:0][3:0] byte_index;
  logic            result_valid;
  logic [2:0]      result_candidate;
  logic [9:0]      result_vector;
  logic [13:0]     result_sad;
  logic            estimator_request;
  logic            estimator_write;
  logic            estimator_other;
  logic [11:0]     estimator_index;
  logic [15:0]     estimator_vector;
  logic            estimator_last;
  logic            estimator_grant;
  logic            estimator_valid;
  logic [15:0]     estimator_data;

  sampler_motion_estimator u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .columns          (columns),
    .luma_valid       (luma_valid),
    .luma_last        (luma_last),
    .luma_pop         (luma_pop),
    .block_take       (block_take),
    .line_limit       (line_limit),
    .band_restart     (band_restart),
    .lines            (lines),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .token_valid      (token_valid),
    .token_phase      (token_phase),
    .token_candidate  (token_candidate),
    .token_vector     (token_vector),
    .row_macro        (row_macro),
    .row_held         (row_held),
    .byte_index       (byte_index),
    .result_valid     (result_valid),
    .result_candidate (result_candidate),
    .result_vector    (result_vector),
    .result_sad       (result_sad),
    .vector_request   (estimator_request),
    .vector_write     (estimator_write),
    .vector_other     (estimator_other),
    .vector_index     (estimator_index),
    .vector_value     (estimator_vector),
    .vector_last      (estimator_last),
    .vector_grant     (estimator_grant),
    .vector_valid     (estimator_valid),
    .vector_data      (estimator_data)
  );

  sampler_motion_sad u_sad (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_data        (read_data),
    .rows             (rows),
    .token_valid      (token_valid),
    .token_phase      (token_phase),
    .token_candidate  (token_candidate),
    .token_vector     (token_vector),
    .row_macro        (row_macro),
    .row_held         (row_held),
    .byte_index       (byte_index),
    .result_valid     (result_valid),
    .result_candidate (result_candidate),
    .result_vector    (result_vector),
    .result_sad       (result_sad)
  );

  // --------------------------------------------------------------------------
  // Vector store
  // --------------------------------------------------------------------------

  sampler_motion_vectors u_vectors (
    .clk                (clk),
    .rst_n              (rst_n),
    .dispatcher_request (vector_request),
    .dispatcher_buffer  (vector_buffer),
    .dispatcher_word    (vector_word),
    .dispatcher_grant   (vector_grant),
    .dispatcher_valid   (vector_data_valid),
    .dispatcher_data    (vector_data),
    .estimator_request  (estimator_request),
    .estimator_write    (estimator_write),
    .estimator_other    (estimator_other),
    .estimator_index    (estimator_index),
    .estimator_vector   (estimator_vector),
    .estimator_last     (estimator_last),
    .estimator_grant    (estimator_grant),
    .estimator_valid    (estimator_valid),
    .estimator_data     (estimator_data),
    .diagnostic_request (diag_request),
    .diagnostic_buffer  (diag_buffer),
    .diagnostic_index   (diag_index),
    .diagnostic_grant   (diag_grant),
    .diagnostic_valid   (diag_data_valid),
    .diagnostic_data    (diag_data),
    .write_buffer       (write_buffer),
    .other_valid        (other_valid),
    .field_done         (field_done)
  );

endmodule
