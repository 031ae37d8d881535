// ----------------------------------------------------------------------------
// sampler.sv    Motion-compensated interlaced source sampler
// ----------------------------------------------------------------------------

module sampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Source tiles
  input  logic         tile_tvalid,
  output logic         tile_tready,
  input  logic [127:0] tile_tdata,
  input  logic [0:0]   tile_tuser,
  input  logic         tile_tlast,

  // Reference luma
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [63:0]  ref_tdata,
  input  logic [0:0]   ref_tuser,
  input  logic         ref_tlast,

  // Input luma
  input  logic         luma_tvalid,
  output logic         luma_tready,
  input  logic [31:0]  luma_tdata,
  input  logic [0:0]   luma_tuser,
  input  logic         luma_tlast,

  // Warped addresses
  input  logic         addr_valid,
  output logic         addr_ready,
  input  logic [17:0]  addr_x,
  input  logic [17:0]  addr_y,
  input  logic         addr_last,

  // Pixels
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [9:0]   pix_y,
  output logic [9:0]   pix_c,
  output logic [9:0]   pix_key,
  output logic         pix_last,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ahb_rst_n;

  sampler_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  sampler_reset_sync u_ahb_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .rst_n       (ahb_rst_n)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         tile_valid;
  logic         tile_ready;
  logic [127:0] tile_data;
  logic         tile_user;
  logic         address_valid;
  logic         address_ready;
  logic [17:0]  address_x;
  logic [17:0]  address_y;
  logic         address_last;

  sampler_top_skid #(
    .WIDTH (129)
  ) u_tile_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (tile_tvalid),
    .in_ready  (tile_tready),
    .in_data   ({tile_tuser, tile_tdata}),
    .out_valid (tile_valid),
    .out_ready (tile_ready),
    .out_data  ({tile_user, tile_data})
  );

  sampler_top_skid #(
    .WIDTH (37)
  ) u_addr_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (addr_valid),
    .in_ready  (addr_ready),
    .in_data   ({addr_last, addr_y, addr_x}),
    .out_valid (address_valid),
    .out_ready (address_ready),
    .out_data  ({address_last, address_y, address_x})
  );

  // ==========================================================================
  // Motion estimator and vector store
  // ==========================================================================

  logic [2:0]  margin;
  logic [6:0]  me_columns;
  logic        vector_request;
  logic        vector_buffer;
  logic [9:0]  vector_word;
  logic        vector_grant;
  logic        vector_data_valid;
  logic [63:0] vector_data;
  logic        diag_request;
  logic        diag_buffer;
  logic [11:0] diag_index;
  logic        diag_grant;
  logic        diag_data_valid;
  logic [15:0] diag_data;
  logic        write_buffer;
  logic        other_valid;
  logic        field_done;

  // The estimator registers its own stream ports
  sampler_motion u_motion (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .luma_tvalid       (luma_tvalid),
    .luma_tready       (luma_tready),
    .luma_tdata        (luma_tdata),
    .luma_tuser        (luma_tuser[0]),
    .luma_tlast        (luma_tlast),
    .ref_tvalid        (ref_tvalid),
    .ref_tready        (ref_tready),
    .ref_tdata         (ref_tdata),
    .ref_tuser         (ref_tuser[0]),
    .ref_tlast         (ref_tlast),
    .columns           (me_columns),
    .vector_request    (vector_request),
    .vector_buffer     (vector_buffer),
    .vector_word       (vector_word),
    .vector_grant      (vector_grant),
    .vector_data_valid (vector_data_valid),
    .vector_data       (vector_data),
    .diag_request      (diag_request),
    .diag_buffer       (diag_buffer),
    .diag_index        (diag_index),
    .diag_grant        (diag_grant),
    .diag_data_valid   (diag_data_valid),
    .diag_data         (diag_data),
    .write_buffer      (write_buffer),
    .other_valid       (other_valid),
    .field_done        (field_done)
  );

  // ==========================================================================
  // Tile dispatcher
  // ==========================================================================

  logic         zero_tile;
  logic         load_valid;
  logic [1:0]   load_kind;
  logic         load_slot;
  logic [8:0]   load_address;
  logic         load_last;
  logic [127:0] load_data;
  logic [3:0]   lane_free;
  logic [3:0]   lane_load;
  logic [1:0]   request_kind;
  logic         request_odd;
  logic         request_slot;
  logic [4:0]   request_tag;
  logic [17:0]  request_x0;
  logic [17:0]  request_y0;
  logic [17:0]  request_x1;
  logic [17:0]  request_y1;
  logic [3:0]   load_credit;
  logic [3:0]   loaded_valid;
  logic [3:0]   loaded_slot;
  logic [3:0]   released_valid;
  logic [3:0]   released_slot;
  logic         free_valid;
  logic         reserve_valid;
  logic [4:0]   reserve_tag;
  logic         reserve_pair;
  logic         reserve_last;
  logic [1:0]   reserve_lane;

  sampler_dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_data         (tile_data),
    .tile_user         (tile_user),
    .addr_valid        (address_valid),
    .addr_ready        (address_ready),
    .addr_x            (address_x),
    .addr_y            (address_y),
    .addr_last         (address_last),
    .margin            (margin),
    .vector_request    (vector_request),
    .vector_buffer     (vector_buffer),
    .vector_word       (vector_word),
    .vector_grant      (vector_grant),
    .vector_data_valid (vector_data_valid),
    .vector_data       (vector_data),
    .write_buffer      (write_buffer),
    .other_valid       (other_valid),
    .zero_tile         (zero_tile),
    .load_valid        (load_valid),
    .load_kind         (load_kind),
    .load_slot         (load_slot),
    .load_address      (load_address),
    .load_last         (load_last),
    .load_data         (load_data),
    .lane_free         (lane_free),
    .lane_load         (lane_load),
    .request_kind      (request_kind),
    .request_odd       (request_odd),
    .request_slot      (request_slot),
    .request_tag       (request_tag),
    .request_x0        (request_x0),
    .request_y0        (request_y0),
    .request_x1        (request_x1),
    .request_y1        (request_y1),
    .load_credit       (load_credit),
    .loaded_valid      (loaded_valid),
    .loaded_slot       (loaded_slot),
    .released_valid    (released_valid),
    .released_slot     (released_slot),
    .free_valid        (free_valid),
    .reserve_valid     (reserve_valid),
    .reserve_tag       (reserve_tag),
    .reserve_pair      (reserve_pair),
    .reserve_last      (reserve_last),
    .reserve_lane      (reserve_lane)
  );

  // ==========================================================================
  // Lanes and their strip registers
  // ==========================================================================

  logic [3:0]       result_valid;
  logic [3:0][4:0]  result_tag;
  logic [3:0][29:0] result_pixel0;
  logic [3:0][29:0] result_pixel1;
  logic [3:0][1:0]  result_fallback;

  logic [3:0]        lane_request_valid;
  logic [3:0]        lane_request_ready;
  logic [3:0][1:0]   lane_request_kind;
  logic [3:0]        lane_request_odd;
  logic [3:0]        lane_request_slot;
  logic [3:0][4:0]   lane_request_tag;
  logic [3:0][17:0]  lane_request_x0;
  logic [3:0][17:0]  lane_request_y0;
  logic [3:0][17:0]  lane_request_x1;
  logic [3:0][17:0]  lane_request_y1;
  logic [3:0]        lane_load_credit;
  logic [3:0]        lane_result_valid;
  logic [3:0][4:0]   lane_result_tag;
  logic [3:0][29:0]  lane_result_pixel0;
  logic [3:0][29:0]  lane_result_pixel1;
  logic [3:0][1:0]   lane_result_fallback;
  logic [3:0]        lane_loaded_valid;
  logic [3:0]        lane_loaded_slot;
  logic [3:0]        lane_released_valid;
  logic [3:0]        lane_released_slot;

  // One load register per strip, shared by the two lanes beside it
  logic [1:0]         strip_load_valid;
  logic [1:0][1:0]    strip_load_kind;
  logic [1:0]         strip_load_slot;
  logic [1:0][8:0]    strip_load_address;
  logic [1:0]         strip_load_last;
  logic [1:0][127:0]  strip_load_data;

  for (genvar strip = 0; strip < 2; strip++) begin : g_strip
    sampler_lane_link_load u_load_link (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .load_valid_in   (load_valid),
      .load_kind_in    (load_kind),
      .load_slot_in    (load_slot),
      .load_address_in (load_address),
      .load_last_in    (load_last),
      .load_data_in    (load_data),
      .load_valid      (strip_load_valid[strip]),
      .load_kind       (strip_load_kind[strip]),
      .load_slot       (strip_load_slot[strip]),
      .load_address    (strip_load_address[strip]),
      .load_last       (strip_load_last[strip]),
      .load_data       (strip_load_data[strip])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_link
    sampler_lane_link u_link (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .request_load       (lane_load[lane]),
      .request_free       (lane_free[lane]),
      .request_kind_in    (request_kind),
      .request_odd_in     (request_odd),
      .request_slot_in    (request_slot),
      .request_tag_in     (request_tag),
      .request_x0_in      (request_x0),
      .request_y0_in      (request_y0),
      .request_x1_in      (request_x1),
      .request_y1_in      (request_y1),
      .request_valid      (lane_request_valid[lane]),
      .request_ready      (lane_request_ready[lane]),
      .request_kind       (lane_request_kind[lane]),
      .request_odd        (lane_request_odd[lane]),
      .request_slot       (lane_request_slot[lane]),
      .request_tag        (lane_request_tag[lane]),
      .request_x0         (lane_request_x0[lane]),
      .request_y0         (lane_request_y0[lane]),
      .request_x1         (lane_request_x1[lane]),
      .request_y1         (lane_request_y1[lane]),
      .load_credit_in     (lane_load_credit[lane]),
      .result_valid_in    (lane_result_valid[lane]),
      .result_tag_in      (lane_result_tag[lane]),
      .result_pixel0_in   (lane_result_pixel0[lane]),
      .result_pixel1_in   (lane_result_pixel1[lane]),
      .result_fallback_in (lane_result_fallback[lane]),
      .loaded_valid_in    (lane_loaded_valid[lane]),
      .loaded_slot_in     (lane_loaded_slot[lane]),
      .released_valid_in  (lane_released_valid[lane]),
      .released_slot_in   (lane_released_slot[lane]),
      .load_credit        (load_credit[lane]),
      .result_valid       (result_valid[lane]),
      .result_tag         (result_tag[lane]),
      .result_pixel0      (result_pixel0[lane]),
      .result_pixel1      (result_pixel1[lane]),
      .result_fallback    (result_fallback[lane]),
      .loaded_valid       (loaded_valid[lane]),
      .loaded_slot        (loaded_slot[lane]),
      .released_valid     (released_valid[lane]),
      .released_slot      (released_slot[lane])
    );
  end

  sampler_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .load_valid      (strip_load_valid[0]),
    .load_kind       (strip_load_kind[0]),
    .load_slot       (strip_load_slot[0]),
    .load_address    (strip_load_address[0]),
    .load_last       (strip_load_last[0]),
    .load_data       (strip_load_data[0]),
    .load_credit     (lane_load_credit[0]),
    .request_valid   (lane_request_valid[0]),
    .request_ready   (lane_request_ready[0]),
    .request_kind    (lane_request_kind[0]),
    .request_odd     (lane_request_odd[0]),
    .request_slot    (lane_request_slot[0]),
    .request_tag     (lane_request_tag[0]),
    .request_x0      (lane_request_x0[0]),
    .request_y0      (lane_request_y0[0]),
    .request_x1      (lane_request_x1[0]),
    .request_y1      (lane_request_y1[0]),
    .result_valid    (lane_result_valid[0]),
    .result_tag      (lane_result_tag[0]),
    .result_pixel0   (lane_result_pixel0[0]),
    .result_pixel1   (lane_result_pixel1[0]),
    .result_fallback (lane_result_fallback[0]),
    .loaded_valid    (lane_loaded_valid[0]),
    .loaded_slot     (lane_loaded_slot[0]),
    .released_valid  (lane_released_valid[0]),
    .released_slot   (lane_released_slot[0])
  );

  sampler_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .load_valid      (strip_load_valid[0]),
    .load_kind       (strip_load_kind[0]),
    .load_slot       (strip_load_slot[0]),
    .load_address    (strip_load_address[0]),
    .load_last       (strip_load_last[0]),
    .load_data       (strip_load_data[0]),
    .load_credit     (lane_load_credit[1]),
    .request_valid   (lane_request_valid[1]),
    .request_ready   (lane_request_ready[1]),
    .request_kind    (lane_request_kind[1]),
    .request_odd     (lane_request_odd[1]),
    .request_slot    (lane_request_slot[1]),
    .request_tag     (lane_request_tag[1]),
    .request_x0      (lane_request_x0[1]),
    .request_y0      (lane_request_y0[1]),
    .request_x1      (lane_request_x1[1]),
    .request_y1      (lane_request_y1[1]),
    .result_valid    (lane_result_valid[1]),
    .result_tag      (lane_result_tag[1]),
    .result_pixel0   (lane_result_pixel0[1]),
    .result_pixel1   (lane_result_pixel1[1]),
    .result_fallback (lane_result_fallback[1]),
    .loaded_valid    (lane_loaded_valid[1]),
    .loaded_slot     (lane_loaded_slot[1]),
    .released_valid  (lane_released_valid[1]),
    .released_slot   (lane_released_slot[1])
  );

  sampler_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .load_valid      (strip_load_valid[1]),
    .load_kind       (strip_load_kind[1]),
    .load_slot       (strip_load_slot[1]),
    .load_address    (strip_load_address[1]),
    .load_last       (strip_load_last[1]),
    .load_data       (strip_load_data[1]),
    .load_credit     (lane_load_credit[2]),
    .request_valid   (lane_request_valid[2]),
    .request_ready   (lane_request_ready[2]),
    .request_kind    (lane_request_kind[2]),
    .request_odd     (lane_request_odd[2]),
    .request_slot    (lane_request_slot[2]),
    .request_tag     (lane_request_tag[2]),
    .request_x0      (lane_request_x0[2]),
    .request_y0      (lane_request_y0[2]),
    .request_x1      (lane_request_x1[2]),
    .request_y1      (lane_request_y1[2]),
    .result_valid    (lane_result_valid[2]),
    .result_tag      (lane_result_tag[2]),
    .result_pixel0   (lane_result_pixel0[2]),
    .result_pixel1   (lane_result_pixel1[2]),
    .result_fallback (lane_result_fallback[2]),
    .loaded_valid    (lane_loaded_valid[2]),
    .loaded_slot     (lane_loaded_slot[2]),
    .released_valid  (lane_released_valid[2]),
    .released_slot   (lane_released_slot[2])
  );

  sampler_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .load_valid      (strip_load_valid[1]),
    .load_kind       (strip_load_kind[1]),
    .load_slot       (strip_load_slot[1]),
    .load_address    (strip_load_address[1]),
    .load_last       (strip_load_last[1]),
    .load_data       (strip_load_data[1]),
    .load_credit     (lane_load_credit[3]),
    .request_valid   (lane_request_valid[3]),
    .request_ready   (lane_request_ready[3]),
    .request_kind    (lane_request_kind[3]),
    .request_odd     (lane_request_odd[3]),
    .request_slot    (lane_request_slot[3]),
    .request_tag     (lane_request_tag[3]),
    .request_x0      (lane_request_x0[3]),
    .request_y0      (lane_request_y0[3]),
    .request_x1      (lane_request_x1[3]),
    .request_y1      (lane_request_y1[3]),
    .result_valid    (lane_result_valid[3]),
    .result_tag      (lane_result_tag[3]),
    .result_pixel0   (lane_result_pixel0[3]),
    .result_pixel1   (lane_result_pixel1[3]),
    .result_fallback (lane_result_fallback[3]),
    .loaded_valid    (lane_loaded_valid[3]),
    .loaded_slot     (lane_loaded_slot[3]),
    .released_valid  (lane_released_valid[3]),
    .released_slot   (lane_released_slot[3])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[43:32] = '0;

  // ==========================================================================
  // Output reorder collector
  // ==========================================================================

  logic [3:0] fallback_count;
  logic       pixel_sent;

  sampler_collector u_collector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reserve_valid   (reserve_valid),
    .reserve_tag     (reserve_tag),
    .reserve_pair    (reserve_pair),
    .reserve_last    (reserve_last),
    .reserve_lane    (reserve_lane),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_pixel0   (result_pixel0),
    .result_pixel1   (result_pixel1),
    .result_fallback (result_fallback),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_y           (pix_y),
    .pix_c           (pix_c),
    .pix_key         (pix_key),
    .pix_last        (pix_last),
    .free_valid      (free_valid),
    .fallback_count  (fallback_count),
    .pixel_sent      (pixel_sent)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        request;
  logic        ahb_active;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        acknowledge;
  logic        core_active;
  logic        core_armed;
  logic        core_seen;
  logic [31:0] read_data;

  sampler_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rst_n          (ahb_rst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .request        (request),
    .active         (ahb_active),
    .access_address (access_address),
    .access_write   (access_write),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .core_active    (core_active),
    .core_armed     (core_armed),
    .core_seen      (core_seen),
    .read_data      (read_data)
  );

  sampler_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .ahb_active      (ahb_active),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_data     (access_data),
    .acknowledge     (acknowledge),
    .core_active     (core_active),
    .core_armed      (core_armed),
    .core_seen       (core_seen),
    .read_data       (read_data),
    .margin          (margin),
    .me_columns      (me_columns),
    .fallback_count  (fallback_count),
    .pixel_sent      (pixel_sent),
    .zero_tile       (zero_tile),
    .field_done      (field_done),
    .write_buffer    (write_buffer),
    .other_valid     (other_valid),
    .diag_request    (diag_request),
    .diag_buffer     (diag_buffer),
    .diag_index      (diag_index),
    .diag_grant      (diag_grant),
    .diag_data_valid (diag_data_valid),
    .diag_data       (diag_data)
  );

  // Beat counts come from the header, so tile_tlast is not needed
  logic unused_ports;
  assign unused_ports = &{1'b0, tile_tlast, scan_in[43:32]};

endmodule
