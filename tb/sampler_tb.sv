// ----------------------------------------------------------------------------
// sampler_tb.sv    Self-checking testbench of the sampler top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sampler_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int TILE_DEPTH     = 32768;
  localparam int ADDRESS_DEPTH  = 32768;
  localparam int PIXEL_DEPTH    = 32768;
  localparam int LUMA_DEPTH     = 32768;
  localparam int REF_DEPTH      = 32768;
  localparam int VECTOR_DEPTH   = 16384;
  localparam int SETTING_DEPTH  = 256;
  localparam int GROUP_LIMIT    = 64;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_MARGIN       = 12'h004;
  localparam logic [11:0] REG_ME_COLUMNS   = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_FALLBACK     = 12'h010;
  localparam logic [11:0] REG_ZERO_TILES   = 12'h014;
  localparam logic [11:0] REG_PIXELS       = 12'h018;
  localparam logic [11:0] REG_FIELD_COUNT  = 12'h01C;
  localparam logic [11:0] REG_SCRATCH      = 12'h020;
  localparam logic [11:0] REG_VECTOR_INDEX = 12'h024;
  localparam logic [11:0] REG_VECTOR_DATA  = 12'h028;

  localparam logic [31:0] ID_VALUE        = 32'h5350_0100;
  localparam int          HCLK_HALF_NS    = 5;
  localparam int          AHB_WAIT_LIMIT  = 2000;

  // The vector store serves its least recently granted reader first, so a
  // VECTOR_DATA read waits for two other grants at most. Those two clk
  // cycles and the phase of both crossings add up to 4 hclk wait states
  // over the run's quickest read.
  localparam int          VECTOR_WAIT_SPREAD = 4;

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_CUT     = 2;
  localparam int AHB_TIMEOUT = 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.62;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk at an unrelated phase
  initial begin
    hclk = 1'b0;
    #3.7;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         tile_tvalid;
  logic         tile_tready;
  logic [127:0] tile_tdata;
  logic [0:0]   tile_tuser;
  logic         tile_tlast;

  logic         ref_tvalid;
  logic         ref_tready;
  logic [63:0]  ref_tdata;
  logic [0:0]   ref_tuser;
  logic         ref_tlast;

  logic         luma_tvalid;
  logic         luma_tready;
  logic [31:0]  luma_tdata;
  logic [0:0]   luma_tuser;
  logic         luma_tlast;

  logic         addr_valid;
  logic         addr_ready;
  logic [17:0]  addr_x;
  logic [17:0]  addr_y;
  logic         addr_last;

  logic         pix_valid;
  logic         pix_ready = 1'b0;
  logic [9:0]   pix_y;
  logic [9:0]   pix_c;
  logic [9:0]   pix_key;
  logic         pix_last;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  logic         scan_en;
  logic         test_mode = 1'b0;
  logic [43:0]  scan_in;
  logic [43:0]  scan_out;

  assign scan_en   = 1'b0;
  assign scan_in   = '0;

  sampler dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .tile_tdata  (tile_tdata),
    .tile_tuser  (tile_tuser),
    .tile_tlast  (tile_tlast),
    .ref_tvalid  (ref_tvalid),
    .ref_tready  (ref_tready),
    .ref_tdata   (ref_tdata),
    .ref_tuser   (ref_tuser),
    .ref_tlast   (ref_tlast),
    .luma_tvalid (luma_tvalid),
    .luma_tready (luma_tready),
    .luma_tdata  (luma_tdata),
    .luma_tuser  (luma_tuser),
    .luma_tlast  (luma_tlast),
    .addr_valid  (addr_valid),
    .addr_ready  (addr_ready),
    .addr_x      (addr_x),
    .addr_y      (addr_y),
    .addr_last   (addr_last),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_y       (pix_y),
    .pix_c       (pix_c),
    .pix_key     (pix_key),
    .pix_last    (pix_last),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // AHB-Lite hready
  // ==========================================================================

  // The fabric's multiplexer gives the sampler's hreadyout only in the data
  // phase of a transfer to the sampler. Otherwise, and in reset, the default
  // slave holds hready high, so the first address phase after hresetn is
  // taken whatever the sampler drives.
  logic data_phase_selected = 1'b0;

  always @(posedge hclk or negedge hresetn) begin : hready_multiplexer
    if (!hresetn)
      data_phase_selected <= 1'b0;
    else if (hready)
      data_phase_selected <= hsel;
  end

  assign hready = data_phase_selected ? hreadyout : 1'b1;

  // ==========================================================================
  // Cycle counter
  // ==========================================================================

  longint cycle = 0;
  longint cycle_limit;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================

  string test_name;
  int    failures;
  int    reported;
  int    reset_output_faults = 0;

  task automatic fail(input string message);
    failures++;
    if (reported < 20)
      $display("[%0t] mismatch: %s", $time, message);
    else if (reported == 20)
      $display("[%0t] further mismatches not printed", $time);
    reported++;
  endtask

  task automatic finish_run();
    if (reset_output_faults > 3)
      $display("hreadyout or hresp wrong %0d times while hresetn was low", reset_output_faults);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches", test_name, failures);
    $finish;
  endtask

  // ==========================================================================
  // Case storage
  // ==========================================================================

  string case_name;

  logic [131:0] tile_entry    [TILE_DEPTH];
  logic [43:0]  address_entry [ADDRESS_DEPTH];
  logic [35:0]  pixel_entry   [PIXEL_DEPTH];
  logic [35:0]  luma_entry    [LUMA_DEPTH];
  logic [67:0]  ref_entry     [REF_DEPTH];
  logic [35:0]  vector_entry  [VECTOR_DEPTH];
  logic [47:0]  setting_entry [SETTING_DEPTH];

  int tile_count;
  int address_count;
  int pixel_count;
  int luma_count;
  int ref_count;
  int vector_count;
  int setting_count;

  int tile_group    [TILE_DEPTH];
  int address_group [ADDRESS_DEPTH];
  int luma_field    [LUMA_DEPTH];
  int luma_beat     [LUMA_DEPTH];
  int ref_field     [REF_DEPTH];
  int group_count;
  int luma_fields;
  int ref_fields;
  int tile_group_end    [GROUP_LIMIT];
  int address_group_end [GROUP_LIMIT];
  int group_headers     [GROUP_LIMIT];
  int me_columns;
  int margin;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // A missing file leaves its stream empty, and a case with no tiles and no luma fails.
  task automatic load_case(input string name);
    string folder;
    int    group;
    int    field;

    case_name = name;
    folder = {"tests/cases/", name, "/"};

    // A tile offer made for the previous case must not leak into this one
    group_allowed = 0;

    for (int i = 0; i < TILE_DEPTH; i++) tile_entry[i] = '0;
    for (int i = 0; i < ADDRESS_DEPTH; i++) address_entry[i] = '0;
    for (int i = 0; i < PIXEL_DEPTH; i++) pixel_entry[i] = '0;
    for (int i = 0; i < LUMA_DEPTH; i++) luma_entry[i] = '0;
    for (int i = 0; i < REF_DEPTH; i++) ref_entry[i] = '0;
    for (int i = 0; i < VECTOR_DEPTH; i++) vector_entry[i] = '0;
    for (int i = 0; i < SETTING_DEPTH; i++) setting_entry[i] = '0;

    if (!file_exists({folder, "tile.hex"}) && !file_exists({folder, "luma.hex"}))
      fail({"case ", name, " not found in tests/cases"});

    if (file_exists({folder, "tile.hex"})) $readmemh({folder, "tile.hex"}, tile_entry);
    if (file_exists({folder, "address.hex"})) $readmemh({folder, "address.hex"}, address_entry);
    if (file_exists({folder, "pixel.hex"})) $readmemh({folder, "pixel.hex"}, pixel_entry);
    if (file_exists({folder, "luma.hex"})) $readmemh({folder, "luma.hex"}, luma_entry);
    if (file_exists({folder, "reference.hex"})) $readmemh({folder, "reference.hex"}, ref_entry);
    if (file_exists({folder, "vector.hex"})) $readmemh({folder, "vector.hex"}, vector_entry);
    if (file_exists({folder, "setting.hex"})) $readmemh({folder, "setting.hex"}, setting_entry);

    tile_count = 0;
    while (tile_count < TILE_DEPTH && tile_entry[tile_count][131] === 1'b1) tile_count++;
    address_count = 0;
    while (address_count < ADDRESS_DEPTH && address_entry[address_count][43] === 1'b1) address_count++;
    pixel_count = 0;
    while (pixel_count < PIXEL_DEPTH && pixel_entry[pixel_count][35] === 1'b1) pixel_count++;
    luma_count = 0;
    while (luma_count < LUMA_DEPTH && luma_entry[luma_count][35] === 1'b1) luma_count++;
    ref_count = 0;
    while (ref_count < REF_DEPTH && ref_entry[ref_count][67] === 1'b1) ref_count++;
    vector_count = 0;
    while (vector_count < VECTOR_DEPTH && vector_entry[vector_count][35] === 1'b1) vector_count++;
    setting_count = 0;
    while (setting_count < SETTING_DEPTH && setting_entry[setting_count][47] === 1'b1) setting_count++;

    if (tile_count == TILE_DEPTH || address_count == ADDRESS_DEPTH || pixel_count == PIXEL_DEPTH ||
        luma_count == LUMA_DEPTH || ref_count == REF_DEPTH || vector_count == VECTOR_DEPTH ||
        setting_count == SETTING_DEPTH)
      fail({"case ", name, " is larger than the bench storage"});
    if (pixel_count != address_count)
      fail($sformatf("case %s has %0d addresses but %0d pixels", name, address_count, pixel_count));
    if (tile_count != 0 && pixel_count == 0)
      fail($sformatf("case %s has tiles but no pixels", name));

    // Groups of tiles and addresses
    group = 0;
    for (int i = 0; i < tile_count; i++) begin
      if (tile_entry[i][130]) group++;
      tile_group[i] = group;
    end
    group_count = group;
    if (group_count >= GROUP_LIMIT)
      fail("too many tile groups");
    group = 0;
    for (int i = 0; i < address_count; i++) begin
      if (address_entry[i][42]) group++;
      address_group[i] = group;
    end
    if (group != group_count)
      fail($sformatf("tile stream has %0d groups, address stream %0d", group_count, group));
    for (int g = 0; g < GROUP_LIMIT; g++) begin
      tile_group_end[g] = 0;
      address_group_end[g] = 0;
      group_headers[g] = 0;
    end
    for (int i = 0; i < tile_count; i++) begin
      if (tile_group[i] < GROUP_LIMIT) begin
        tile_group_end[tile_group[i]] = i + 1;
        if (tile_entry[i][128]) group_headers[tile_group[i]]++;
      end
    end
    for (int i = 0; i < address_count; i++)
      if (address_group[i] < GROUP_LIMIT) address_group_end[address_group[i]] = i + 1;

    // Fields of the luma streams
    field = 0;
    for (int i = 0; i < luma_count; i++) begin
      if (luma_entry[i][32]) field++;
      luma_field[i] = field;
      luma_beat[i] = luma_entry[i][32] || i == 0 ? 0 : luma_beat[i - 1] + 1;
    end
    luma_fields = field;
    field = 0;
    for (int i = 0; i < ref_count; i++) begin
      if (ref_entry[i][64]) field++;
      ref_field[i] = field;
    end
    ref_fields = field;

    me_columns = 120;
    margin = 2;
    for (int i = 0; i < setting_count; i++) begin
      if (setting_entry[i][43:32] == REG_ME_COLUMNS) me_columns = int'(setting_entry[i][6:0]);
      if (setting_entry[i][43:32] == REG_MARGIN) margin = int'(setting_entry[i][2:0]);
    end

    $display("case %s: %0d tile beats, %0d addresses, %0d pixels, %0d luma beats, %0d reference beats, %0d groups, %0d fields",
             name, tile_count, address_count, pixel_count, luma_count, ref_count, group_count, luma_fields);
  endtask

  // ==========================================================================
  // Stream producers
  // ==========================================================================

  // Holding the producers restarts them at their first entries.
  bit stream_hold;
  bit luma_hold;
  bit ref_hold;
  int group_allowed;
  int tile_gap_percent;
  int address_gap_percent;
  int address_space_min;
  int address_space_max;
  int luma_gap_percent;

  int      tile_next = 0;
  int      address_next = 0;
  int      luma_next = 0;
  int      ref_next = 0;
  longint  first_address_cycle = 0;
  bit      first_address_seen = 1'b0;

  logic tile_offer = 1'b0;
  logic address_offer = 1'b0;
  logic luma_offer = 1'b0;
  logic ref_offer = 1'b0;

  assign tile_tvalid = tile_offer && !stream_hold;
  assign addr_valid  = address_offer && !stream_hold;
  assign luma_tvalid = luma_offer && !stream_hold && !luma_hold;
  assign ref_tvalid  = ref_offer && !stream_hold && !ref_hold;

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Luma fields gated by tile groups
  function automatic int fields_allowed();
    int allowed;
    if (group_count == 0)
      return 1 << 30;
    allowed = 1;
    for (int g = 1; g <= group_count; g++)
      if (tile_next >= tile_group_end[g]) allowed = g + 1;
    if (allowed > group_count)
      return 1 << 30;
    return allowed;
  endfunction

  // Source tiles
  always @(posedge clk) begin : tile_producer
    int index;
    index = tile_next;
    if (tile_tvalid && tile_tready)
      index++;
    if (stream_hold)
      index = 0;
    if (!(tile_tvalid && !tile_tready))
      tile_offer <= index < tile_count && tile_group[index] <= group_allowed && !chance(tile_gap_percent);
    if (!(tile_tvalid && !tile_tready) && index < TILE_DEPTH) begin
      tile_tdata <= tile_entry[index][127:0];
      tile_tuser <= tile_entry[index][128];
      tile_tlast <= tile_entry[index][129];
    end
    tile_next <= index;
  end

  // Warped addresses
  int address_wait = 0;

  always @(posedge clk) begin : address_producer
    int index;
    int wait_next;
    index = address_next;
    wait_next = address_wait > 0 ? address_wait - 1 : 0;
    if (addr_valid && addr_ready) begin
      index++;
      wait_next = address_space_max > 0 ? int'($urandom_range(address_space_max, address_space_min)) - 1 : 0;
      if (!first_address_seen) begin
        first_address_seen <= 1'b1;
        first_address_cycle <= cycle;
      end
    end
    if (stream_hold) begin
      index = 0;
      wait_next = 0;
    end
    if (!(addr_valid && !addr_ready))
      address_offer <= index < address_count && address_group[index] <= group_allowed &&
                       wait_next == 0 && !chance(address_gap_percent);
    if (!(addr_valid && !addr_ready) && index < ADDRESS_DEPTH) begin
      addr_x    <= address_entry[index][37:20];
      addr_y    <= address_entry[index][17:0];
      addr_last <= address_entry[index][40];
    end
    address_wait <= wait_next;
    address_next <= index;
  end

  // Input luma and block row timing
  longint luma_row_start = 0;
  longint luma_row_sum = 0;
  longint luma_row_max = 0;
  int     luma_row_intervals = 0;

  always @(posedge clk) begin : luma_producer
    int index;
    int beat;
    index = luma_next;
    if (luma_tvalid && luma_tready) begin
      beat = luma_beat[index];
      if (beat % (16 * me_columns) == 0) begin
        if (beat != 0) begin
          luma_row_sum <= luma_row_sum + (cycle - luma_row_start);
          luma_row_intervals <= luma_row_intervals + 1;
          if (cycle - luma_row_start > luma_row_max)
            luma_row_max <= cycle - luma_row_start;
        end
        luma_row_start <= cycle;
      end
      index++;
    end
    if (stream_hold)
      index = 0;
    if (!(luma_tvalid && !luma_tready))
      luma_offer <= index < luma_count && luma_field[index] <= fields_allowed() && !chance(luma_gap_percent);
    if (!(luma_tvalid && !luma_tready) && index < LUMA_DEPTH) begin
      luma_tdata <= luma_entry[index][31:0];
      luma_tuser <= luma_entry[index][32];
      luma_tlast <= luma_entry[index][33];
    end
    luma_next <= index;
  end

  // Reference luma
  always @(posedge clk) begin : ref_producer
    int index;
    index = ref_next;
    if (ref_tvalid && ref_tready)
      index++;
    if (stream_hold)
      index = 0;
    if (!(ref_tvalid && !ref_tready))
      ref_offer <= index < ref_count && ref_field[index] <= fields_allowed() && !chance(luma_gap_percent);
    if (!(ref_tvalid && !ref_tready) && index < REF_DEPTH) begin
      ref_tdata <= ref_entry[index][63:0];
      ref_tuser <= ref_entry[index][64];
      ref_tlast <= ref_entry[index][65];
    end
    ref_next <= index;
  end

  // ==========================================================================
  // Pixel sink and checker
  // ==========================================================================

  int      ready_mode;
  bit      pixel_freeze;
  int      ready_low_left = 0;
  int      pixel_next = 0;
  int      pixel_total = 0;
  int      fallback_total = 0;
  longint  last_pixel_cycle = 0;
  bit      judge;

  always @(posedge clk) begin : pixel_ready_source
    bit ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = !chance(3);
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left <= ready_low_left - 1;
          ready = 1'b0;
        end else if (chance(1)) begin
          ready_low_left <= int'($urandom_range(400, 30));
          ready = 1'b0;
        end else begin
          ready = chance(60);
        end
      end
    endcase
    pix_ready <= ready && !pixel_freeze;
  end

  always @(posedge clk) begin : pixel_checker
    logic [35:0] expected;
    if (stream_hold) begin
      pixel_next <= 0;
    end else if (judge && rst_n && pix_valid && pix_ready) begin
      pixel_total <= pixel_total + 1;
      last_pixel_cycle <= cycle;
      if (pixel_next >= pixel_count) begin
        fail($sformatf("pixel %0d delivered beyond the %0d of the case", pixel_next, pixel_count));
      end else begin
        expected = pixel_entry[pixel_next];
        fallback_total <= fallback_total + int'(expected[33]);
        if (pix_y !== expected[9:0] || pix_c !== expected[19:10] || pix_key !== expected[29:20] ||
            pix_last !== expected[32])
          fail($sformatf("pixel %0d: got Y %0d C %0d K %0d last %0b, expected Y %0d C %0d K %0d last %0b (address x %0d y %0d)",
                         pixel_next, pix_y, pix_c, pix_key, pix_last,
                         expected[9:0], expected[19:10], expected[29:20], expected[32],
                         $signed(address_entry[pixel_next][37:20]), $signed(address_entry[pixel_next][17:0])));
      end
      pixel_next <= pixel_next + 1;
    end
  end

  // Pixel hold check
  logic        pixel_waiting = 1'b0;
  logic [30:0] pixel_waiting_value;

  always @(posedge clk) begin : pixel_protocol
    if (judge && rst_n && pixel_waiting &&
        (pix_valid !== 1'b1 || {pix_last, pix_key, pix_c, pix_y} !== pixel_waiting_value))
      fail("pix_valid or the pixel changed before pix_ready took it");
    pixel_waiting <= rst_n && pix_valid === 1'b1 && pix_ready !== 1'b1;
    pixel_waiting_value <= {pix_last, pix_key, pix_c, pix_y};
  end

  // Outputs during core reset
  int core_reset_edges = 0;

  always @(posedge clk) begin : core_reset_monitor
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 1 &&
          (tile_tready !== 1'b0 || ref_tready !== 1'b0 || luma_tready !== 1'b0 ||
           addr_ready !== 1'b0 || pix_valid !== 1'b0))
        fail($sformatf("core reset: readies tile %b reference %b luma %b address %b, pix_valid %b",
                       tile_tready, ref_tready, luma_tready, addr_ready, pix_valid));
    end else begin
      core_reset_edges <= 0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    cycle_limit = 2_000_000;
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        $display("watchdog: %s stopped after %0d cycles (tiles %0d/%0d, addresses %0d/%0d, pixels %0d/%0d, luma %0d/%0d, reference %0d/%0d)",
                 test_name, cycle, tile_next, tile_count, address_next, address_count, pixel_next, pixel_count,
                 luma_next, luma_count, ref_next, ref_count);
        failures++;
        finish_run();
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int      ahb_last_waits;
  int      ahb_address_waits;
  int      ahb_transfers;
  realtime ahb_address_time;
  realtime ahb_response_time;
  int      ahb_reset_falls = 0;

  always @(negedge hresetn)
    ahb_reset_falls++;

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // One unpipelined transfer. Signals change 0.1 ns after the hclk edge
  // because blocking drives at the edge would race the slave. The master
  // shares hresetn, so it drops the transfer and returns AHB_CUT as soon as
  // hresetn falls, even for a pulse that ends between two edges.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output int status);
    int waits;
    int falls;
    falls = ahb_reset_falls;
    read_data = '0;
    #0.1;
    if (!hresetn || ahb_reset_falls != falls) begin
      status = AHB_CUT;
      return;
    end
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'b010;
    waits = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn || ahb_reset_falls != falls) begin
        ahb_idle();
        status = AHB_CUT;
        return;
      end
      if (hready === 1'b1)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        ahb_idle();
        status = AHB_TIMEOUT;
        return;
      end
    end
    ahb_address_waits = waits;
    ahb_address_time = $realtime;

    #0.1;
    ahb_idle();
    hwdata = write ? write_data : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn || ahb_reset_falls != falls) begin
        status = AHB_CUT;
        return;
      end
      if (hready === 1'b1) begin
        ahb_response_time = $realtime;
        read_data = hrdata;
        status = hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
        break;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        status = AHB_TIMEOUT;
        return;
      end
    end
    ahb_last_waits = waits;
    if (status == AHB_OKAY)
      ahb_transfers++;
  endtask

  // Two-cycle ERROR response check
  logic error_started = 1'b0;

  always @(posedge hclk) begin : ahb_protocol
    if (hresetn && data_phase_selected && hready === 1'b1 && hresp === 1'b1 && !error_started)
      fail("ERROR response without its first cycle");
    error_started <= hresetn && data_phase_selected && hready === 1'b0 && hresp === 1'b1;
  end

  // AHB outputs while hresetn is low
  // Checked 1 ps after every change, which lets the zero-delay updates of
  // one time step settle without hiding a wrong level that lasts.
  bit   watch_reset_outputs = 1'b0;
  logic reset_outputs_wrong;

  assign reset_outputs_wrong = watch_reset_outputs && hresetn === 1'b0 &&
                               (hreadyout !== 1'b1 || hresp !== 1'b0);

  always @(posedge reset_outputs_wrong) begin : ahb_reset_outputs
    #0.001;
    if (reset_outputs_wrong) begin
      reset_output_faults++;
      if (reset_output_faults <= 3)
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      else
        failures++;
    end
  end

  // Core reset edges
  int core_reset_falls = 0;
  int core_reset_rises = 0;

  always @(negedge rst_n)
    core_reset_falls++;

  always @(posedge rst_n)
    core_reset_rises++;

  // Phase of hclk against clk
  localparam int PHASE_STEPS = 25;
  realtime clk_rise_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // Waits for an hclk edge that lags the last clk edge by step x period / 25
  // or up to one step more. The lag grows by 0.38 ns each hclk cycle, less
  // than a step, so 27 edges meet every step.
  task automatic wait_phase(input int step);
    real width;
    real lag;
    width = period_ns / real'(PHASE_STEPS);
    for (int i = 0; i < PHASE_STEPS + 2; i++) begin
      @(posedge hclk);
      lag = $realtime - clk_rise_time;
      if (lag >= real'(step) * width && lag < real'(step + 1) * width)
        return;
    end
    fail($sformatf("no hclk edge found at phase step %0d", step));
  endtask

  function automatic string status_name(input int status);
    case (status)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_CUT:   return "cut off";
      default:   return "timeout";
    endcase
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    ahb_access(1'b1, address, data, unused, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB write 0x%03h: %s", address, status_name(status)));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_access(1'b0, address, 32'h0, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read 0x%03h: %s", address, status_name(status)));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Two transfers, the second a read whose address phase is driven in the
  // data phase of the first, so it is taken at the edge that ends the first.
  task automatic ahb_pipelined_pair(input bit first_write, input logic [11:0] first_address,
                                    input logic [31:0] first_data, input logic [11:0] second_address,
                                    output logic [31:0] first_read, output int first_status,
                                    output logic [31:0] second_read, output int second_status);
    int waits;
    first_read = '0;
    second_read = '0;
    #0.1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = first_address;
    hwrite = first_write;
    hsize  = 3'b010;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits <= AHB_WAIT_LIMIT);

    #0.1;
    hwdata = first_write ? first_data : 32'h0;
    haddr  = second_address;
    hwrite = 1'b0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits <= AHB_WAIT_LIMIT);
    first_read = hrdata;
    first_status = hready !== 1'b1 ? AHB_TIMEOUT : hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;

    #0.1;
    ahb_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits <= AHB_WAIT_LIMIT);
    second_read = hrdata;
    second_status = hready !== 1'b1 ? AHB_TIMEOUT : hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
    ahb_last_waits = waits - 1;
  endtask

  // A transfer that starts while rst_n is low may get either answer, and after ERROR it
  // is offered once more. Every other transfer near the release must get OKAY.
  task automatic ahb_near_release(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                  input logic [31:0] expected, input string when);
    logic [31:0] data;
    int status;
    bit started_low;
    string kind;

    kind = "read";
    if (write)
      kind = "write";
    started_low = rst_n !== 1'b1;
    ahb_access(write, address, write_data, data, status);
    if (started_low && status == AHB_ERROR) begin
      $display("[%0t] %s 0x%03h %s: ERROR, offered again", $time, kind, address, when);
      ahb_access(write, address, write_data, data, status);
    end

    if (status != AHB_OKAY)
      fail($sformatf("%s 0x%03h %s: %s, expected OKAY", kind, address, when, status_name(status)));
    else if (!write && data !== expected)
      fail($sformatf("read 0x%03h %s: 0x%08h, expected 0x%08h", address, when, data, expected));
  endtask

  function automatic string release_offset(input int offset);
    if (offset < 0)
      return "started in the hclk cycle before rst_n rose";
    return $sformatf("in hclk cycle %0d after rst_n rose", offset);
  endfunction

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  int     fields_done;
  longint pixels_base;
  int     fallback_base;

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Release rst_n just after a clk edge, so the next edge is the first one after reset.
  task automatic release_core_reset();
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    stream_hold = 1'b0;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    stream_hold = 1'b1;
    pixels_base = pixel_total;
    fallback_base = fallback_total;
  endtask

  task automatic release_ahb_reset();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    stream_hold = 1'b1;
    ahb_idle();
    haddr  = '0;
    hsize  = 3'b010;
    hwdata = '0;
    wait_clk(12);
    release_ahb_reset();
    wait_hclk(2);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    wait_clk(4);
    judge = 1'b1;
  endtask

  task automatic apply_settings();
    for (int i = 0; i < setting_count; i++)
      ahb_write(setting_entry[i][43:32], setting_entry[i][31:0]);
  endtask

  // RC counters are cleared by a write of any value, and a read leaves them as they are.
  task automatic clear_counters();
    ahb_write(REG_PIXELS, 32'h0);
    ahb_write(REG_FALLBACK, 32'h0);
    ahb_write(REG_ZERO_TILES, 32'h0);
    ahb_write(REG_FIELD_COUNT, 32'h0);
    pixels_base = pixel_total;
    fallback_base = fallback_total;
    fields_done = 0;
  endtask

  // FALLBACK read with the port quiet, against the flags of the case's pixels
  task automatic check_fallback_register(input string what);
    logic [31:0] data;
    ahb_read(REG_FALLBACK, data);
    $display("FALLBACK %0d %s", data, what);
    if (int'(data) != fallback_total - fallback_base)
      fail($sformatf("%s: FALLBACK reads %0d, the case gives %0d", what, data, fallback_total - fallback_base));
  endtask

  task automatic poll_fields();
    logic [31:0] data;
    ahb_read(REG_FIELD_COUNT, data);
    if (int'(data) < fields_done)
      fail($sformatf("FIELD_COUNT went down from %0d to %0d", fields_done, data));
    fields_done = int'(data);
  endtask

  // PIXELS read during traffic
  task automatic read_pixels_register();
    logic [31:0] data;
    longint lower;
    lower = longint'(pixel_total) - pixels_base;
    ahb_read(REG_PIXELS, data);
    if (longint'(data) < lower || longint'(data) > longint'(pixel_total) - pixels_base)
      fail($sformatf("PIXELS reads %0d while %0d to %0d pixels were sent", data, lower,
                     longint'(pixel_total) - pixels_base));
  endtask

  // PIXELS read with the port quiet
  task automatic check_pixels_register(input string what);
    logic [31:0] data;
    ahb_read(REG_PIXELS, data);
    if (longint'(data) != longint'(pixel_total) - pixels_base)
      fail($sformatf("%s: PIXELS reads %0d, %0d pixels were sent", what, data, longint'(pixel_total) - pixels_base));
  endtask

  // Group g is sent once FIELD_COUNT reaches g or the number of fields in the case.
  function automatic int groups_open(input int checked_limit);
    int open;
    if (group_count == 0)
      return 1 << 30;
    open = fields_done >= luma_fields ? group_count : fields_done;
    if (open > checked_limit)
      open = checked_limit;
    return open;
  endfunction

  function automatic bit streams_done();
    return pixel_next >= pixel_count && luma_next >= luma_count && ref_next >= ref_count &&
           tile_next >= tile_count && address_next >= address_count;
  endfunction

  task automatic start_streams(input int checked_limit);
    group_allowed = groups_open(checked_limit);
    stream_hold = 1'b0;
  endtask

  // Case run to its last pixel
  task automatic run_streams(input int checked_limit);
    start_streams(checked_limit);
    while (!streams_done()) begin
      if (group_count != 0 && group_allowed < group_count)
        poll_fields();
      else
        wait_clk(32);
      group_allowed = groups_open(checked_limit);
    end
  endtask

  task automatic check_all_pixels_seen();
    wait_clk(64);
    if (pixel_next != pixel_count)
      fail($sformatf("%0d of %0d pixels delivered", pixel_next, pixel_count));
  endtask

  task automatic print_rate(input string figure);
    real    rate;
    longint span;
    span = last_pixel_cycle - first_address_cycle + 1;
    rate = span > 0 ? real'(pixel_count) / real'(span) : 0.0;
    $display("FIGURE %s %0.3f", figure, rate);
    $display("%0d pixels in %0d cycles", pixel_count, span);
  endtask

  // hresetn cut into a data phase, returning at the first edge after the cut
  task automatic cut_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int cut, output int status);
    logic [31:0] unused;
    fork
      ahb_access(write, address, data, unused, status);
      begin
        @(posedge hclk);
        repeat (cut) @(posedge hclk);
        #1.7;
        hresetn = 1'b0;
      end
    join
    if (status == AHB_CUT)
      @(posedge hclk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Whole case at full rate
  task automatic test_workload(input string name, input string figure);
    load_case(name);
    if (pixel_count == 0)
      fail({"case ", name, " has no pixels"});
    power_on_reset();
    apply_settings();
    clear_counters();
    ready_mode = 1;
    run_streams(1 << 30);
    check_all_pixels_seen();
    if (figure != "")
      print_rate(figure);
    check_pixels_register("after the case");
    check_fallback_register("after the case");
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    int status;
    int settle;

    load_case("workload");
    if (pixel_count == 0)
      fail("case workload has no pixels");
    power_on_reset();
    apply_settings();
    clear_counters();
    ahb_write(REG_SCRATCH, 32'h600D_CAFE);
    ready_mode = 1;
    start_streams(1 << 30);

    // Reset partway through a tile
    wait (pixel_next >= pixel_count / 3);
    settle = 0;
    while (!(tile_tvalid && !tile_tuser[0] && !tile_tlast) && settle < 4000) begin
      @(posedge clk);
      settle++;
    end
    #1.3;
    $display("[%0t] rst_n asserted after %0d pixels, at tile beat %0d", $time, pixel_next, tile_next);
    assert_core_reset();

    // AHB during the core reset
    wait_hclk(6);
    ahb_access(1'b0, REG_ID, 32'h0, data, status);
    if (status != AHB_ERROR)
      fail($sformatf("read during core reset: %s, expected ERROR", status_name(status)));
    ahb_access(1'b1, REG_SCRATCH, 32'h1234_5678, data, status);
    if (status != AHB_ERROR)
      fail($sformatf("write during core reset: %s, expected ERROR", status_name(status)));
    wait_clk(20);

    // First-cycle read after release
    fork
      release_core_reset();
      begin
        @(posedge rst_n);
        ahb_near_release(1'b0, REG_SCRATCH, 32'h0, 32'h0, {release_offset(0), " in mid-traffic"});
      end
    join
    if (setting_count != 0)
      apply_settings();
    run_streams(1 << 30);
    check_all_pixels_seen();
    check_pixels_register("after the restart");

    // Transfer cut by rst_n
    fork
      begin
        ahb_access(1'b0, REG_SCRATCH, 32'h0, data, status);
        if (status != AHB_ERROR)
          fail($sformatf("read cut off by a core reset: %s, expected ERROR", status_name(status)));
      end
      begin
        @(posedge hclk);
        #1.1;
        rst_n = 1'b0;
      end
    join
    wait_clk(10);

    // Write one cycle after release
    fork
      release_core_reset();
      begin
        @(posedge rst_n);
        wait_hclk(1);
        ahb_near_release(1'b1, REG_SCRATCH, 32'h0FF5_E701, 32'h0, release_offset(1));
      end
    join
    ahb_expect(REG_SCRATCH, 32'h0FF5_E701, {"SCRATCH written ", release_offset(1)});
    ahb_expect(REG_ID, ID_VALUE, "ID after core reset");

    // rst_n after the first reference beat and before the first luma beat.
    // The estimator takes the first beats of both streams in one cycle when
    // both are offered, so luma is held back until the reset.
    load_case("straddle");
    stream_hold = 1'b1;
    wait_clk(2);
    apply_settings();
    clear_counters();
    luma_hold = 1'b1;
    start_streams(0);
    wait (ref_next >= 1);
    #1.3;
    if (luma_next != 0)
      fail("a luma beat was taken before the reset");
    $display("[%0t] rst_n asserted after reference beat %0d, luma beat %0d", $time, ref_next, luma_next);
    assert_core_reset();
    luma_hold = 1'b0;
    wait_clk(20);

    restart_field("after the restart");

    // rst_n while a whole luma block waits for the held reference band
    stream_hold = 1'b1;
    wait_clk(2);
    apply_settings();
    clear_counters();
    ref_hold = 1'b1;
    start_streams(0);
    wait (luma_next >= 16);
    wait_clk(8);
    #1.3;
    if (ref_next != 0)
      fail("a reference beat was taken before the reset");
    $display("[%0t] rst_n asserted after luma beat %0d, reference beat %0d", $time, luma_next, ref_next);
    assert_core_reset();
    ref_hold = 1'b0;
    wait_clk(20);
    restart_field("after a reset with a luma block waiting");

    test_mode_resets();
  endtask

  // Both streams restart at luma field 1 and its reference field
  task automatic restart_field(input string what);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    wait_clk(4);
    apply_settings();
    clear_counters();
    run_streams(1 << 30);
    check_all_pixels_seen();
    poll_fields();
    if (fields_done != luma_fields)
      fail($sformatf("FIELD_COUNT reads %0d %s, %0d fields sent", fields_done, what, luma_fields));
    check_fallback_register(what);
    check_vectors(what);
  endtask

  // Counts the clk edges from a release of rst_n, just after an edge, to the
  // first edge after which each stream ready is high. The producers stay held.
  task automatic ready_delays(output int delay [4]);
    logic [3:0] ready;

    for (int i = 0; i < 4; i++)
      delay[i] = 0;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    for (int edges = 1; edges <= 32; edges++) begin
      @(posedge clk);
      #1;
      ready = {addr_ready, luma_tready, ref_tready, tile_tready};
      for (int i = 0; i < 4; i++)
        if (delay[i] == 0 && ready[i] === 1'b1)
          delay[i] = edges;
    end
  endtask

  // Both resets in test mode, then traffic
  task automatic test_mode_resets();
    string ready_name [4];
    int    functional [4];
    int    bypassed [4];
    int    status;
    logic [31:0] data;

    ready_name[0] = "tile_tready";
    ready_name[1] = "ref_tready";
    ready_name[2] = "luma_tready";
    ready_name[3] = "addr_ready";

    // Release timing in functional mode
    ahb_write(REG_SCRATCH, 32'h7E57_0DE5);
    ahb_write(REG_MARGIN, 32'd5);
    #1.3;
    assert_core_reset();
    wait_clk(8);
    ready_delays(functional);

    // Both resets asserted in test mode
    wait_clk(4);
    test_mode = 1'b1;
    wait_clk(4);
    #1.3;
    assert_core_reset();
    hresetn = 1'b0;
    wait_clk(4);
    wait_hclk(2);
    if (tile_tready !== 1'b0 || ref_tready !== 1'b0 || luma_tready !== 1'b0 || addr_ready !== 1'b0 ||
        pix_valid !== 1'b0)
      fail($sformatf("test mode reset: readies tile %b reference %b luma %b address %b, pix_valid %b",
                     tile_tready, ref_tready, luma_tready, addr_ready, pix_valid));
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("test mode reset: hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));

    release_ahb_reset();
    ahb_access(1'b0, REG_ID, 32'h0, data, status);
    if (status != AHB_ERROR)
      fail($sformatf("test mode, read during core reset: %s, expected ERROR", status_name(status)));
    wait_clk(4);

    // The two synchronizer flops are bypassed, so every ready rises two
    // edges sooner than after a release in functional mode.
    fork
      ready_delays(bypassed);
      begin
        @(posedge rst_n);
        ahb_near_release(1'b0, REG_SCRATCH, 32'h0, 32'h0, {release_offset(0), " in test mode"});
      end
    join
    for (int i = 0; i < 4; i++) begin
      $display("%s rises %0d clk edges after rst_n in functional mode, %0d in test mode",
               ready_name[i], functional[i], bypassed[i]);
      if (functional[i] == 0 || bypassed[i] == 0)
        fail($sformatf("%s still low 32 clk edges after rst_n rose", ready_name[i]));
      else if (bypassed[i] != functional[i] - 2)
        fail($sformatf("test mode: %s rises %0d clk edges after rst_n, expected %0d", ready_name[i],
                       bypassed[i], functional[i] - 2));
    end

    // Registers and first transfers after hresetn in test mode
    test_registers_at_reset();
    first_after_ahb_reset(1'b1, 32'h7E57_1F57);
    ahb_expect(REG_SCRATCH, 32'h7E57_1F57, "test mode, SCRATCH written in the first hclk cycle after hresetn");
    first_after_ahb_reset(1'b0, 32'h7E57_1F57);

    // Traffic in test mode
    load_case("mixed_tiles");
    apply_settings();
    clear_counters();
    run_streams(1 << 30);
    check_all_pixels_seen();
    check_pixels_register("after the case in test mode");
    check_fallback_register("after the case in test mode");
  endtask

  // AHB reset in mid-traffic
  task automatic test_ahb_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] attempt;
    logic [31:0] second;
    int status;
    int steps;

    load_case("workload");
    if (pixel_count == 0)
      fail("case workload has no pixels");
    power_on_reset();
    apply_settings();
    clear_counters();
    ready_mode = 1;
    start_streams(1 << 30);

    // A pulse with no transfer open must not replay the held write that cleared PIXELS.
    wait (pixel_next >= pixel_count / 5);
    read_pixels_register();
    pixel_freeze = 1'b1;
    wait_clk(4);
    ahb_write(REG_PIXELS, 32'h0);
    pixels_base = pixel_total;
    pixel_freeze = 1'b0;
    wait_clk(100);
    #3.3;
    hresetn = 1'b0;
    wait_hclk(3);
    release_ahb_reset();
    read_pixels_register();

    previous = 32'hA5A5_0000;
    ahb_write(REG_SCRATCH, previous);
    ahb_expect(REG_SCRATCH, previous, "SCRATCH before the cut transfers");
    ahb_write(REG_SCRATCH, previous);
    steps = ahb_last_waits + 3;

    // Writes cut at every data-phase cycle
    for (int cut = 0; cut <= steps; cut++) begin
      attempt = 32'h5A5A_0000 + cut;
      cut_transfer(1'b1, REG_SCRATCH, attempt, cut, status);
      wait_hclk(2);
      release_ahb_reset();
      ahb_read(REG_SCRATCH, data);
      ahb_read(REG_SCRATCH, second);
      if (data !== previous && data !== attempt)
        fail($sformatf("write cut at hclk %0d: the first read after release gives 0x%08h, expected 0x%08h or 0x%08h",
                       cut, data, previous, attempt));
      else if (second !== data)
        fail($sformatf("write cut at hclk %0d took effect late: 0x%08h then 0x%08h", cut, data, second));
      if (status == AHB_OKAY && second !== attempt)
        fail($sformatf("write completed before hresetn at hclk %0d is lost", cut));
      previous = second;
      ahb_expect(REG_MARGIN, margin, "MARGIN after an AHB reset");
      read_pixels_register();
    end

    // Reads cut the same way
    for (int cut = 0; cut <= steps; cut++) begin
      cut_transfer(1'b0, REG_SCRATCH, 32'h0, cut, status);
      wait_hclk(1);
      release_ahb_reset();
      ahb_expect(REG_SCRATCH, previous, "SCRATCH after a cut read");
      read_pixels_register();
    end

    // First transfer after hresetn, its address phase ending at the first edge
    first_after_ahb_reset(1'b1, 32'h1F57_0B17);
    ahb_expect(REG_SCRATCH, 32'h1F57_0B17, "SCRATCH written in the first hclk cycle after hresetn");
    first_after_ahb_reset(1'b0, 32'h1F57_0B17);

    run_streams(1 << 30);
    check_all_pixels_seen();
    check_pixels_register("after the AHB resets");
  endtask

  // hresetn rises just after hclk edge 0 and the master, on the same reset,
  // drives its address phase at once, so the phase ends at edge 1 with hready
  // high from the default slave.
  task automatic first_after_ahb_reset(input bit write, input logic [31:0] value);
    logic [31:0] data;
    int status;
    string kind;

    kind = write ? "write" : "read";
    wait_hclk(2);
    #1.3;
    hresetn = 1'b0;
    wait_hclk(3);
    release_ahb_reset();
    ahb_address_waits = -1;
    ahb_access(write, REG_SCRATCH, value, data, status);
    if (ahb_address_waits != 0)
      fail($sformatf("first %s after hresetn: address phase took %0d extra cycles", kind, ahb_address_waits));
    if (status != AHB_OKAY)
      fail($sformatf("first %s after hresetn: %s, expected OKAY", kind, status_name(status)));
    else if (!write && data !== value)
      fail($sformatf("first read after hresetn: 0x%08h, expected 0x%08h", data, value));
    $display("first %s after hresetn: %s after %0d wait states", kind, status_name(status), ahb_last_waits);
  endtask

  // Register handshake across single-domain resets
  task automatic test_handshake();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] attempt;
    logic [31:0] second;
    int status;
    int steps;

    power_on_reset();
    ahb_expect(REG_ID, ID_VALUE, "ID after power-on reset");

    // rst_n after odd and even transfer counts
    for (int parity = 1; parity <= 2; parity++) begin
      if ((ahb_transfers + 1) % 2 != parity % 2)
        ahb_expect(REG_ID, ID_VALUE, "ID before rst_n");
      ahb_write(REG_SCRATCH, 32'hC0DE_0000 + parity);
      $display("rst_n pulse after %0d transfers", ahb_transfers);
      wait_hclk(3);
      #2.2;
      assert_core_reset();
      wait_clk(8);
      fork
        release_core_reset();
        begin
          @(posedge rst_n);
          ahb_near_release(1'b0, REG_SCRATCH, 32'h0, 32'h0,
                           $sformatf("%s after %0d transfers", release_offset(0), ahb_transfers));
        end
      join
      ahb_expect(REG_MARGIN, 32'd2, "MARGIN after rst_n");
      ahb_write(REG_SCRATCH, 32'h0BAD_0000 + parity);
      ahb_expect(REG_SCRATCH, 32'h0BAD_0000 + parity, "SCRATCH written after rst_n");
      ahb_expect(REG_ID, ID_VALUE, "ID after rst_n");
    end

    // rst_n during an open read
    fork
      begin
        ahb_access(1'b0, REG_SCRATCH, 32'h0, data, status);
        if (status != AHB_ERROR)
          fail($sformatf("read cut off by rst_n: %s, expected ERROR", status_name(status)));
      end
      begin
        @(posedge hclk);
        #1.1;
        assert_core_reset();
      end
    join
    wait_clk(6);
    release_core_reset();
    ahb_near_release(1'b0, REG_SCRATCH, 32'h0, 32'h0, {release_offset(0), " after a cut read"});

    // First transfer at each offset from the release
    for (int offset = -1; offset <= 3; offset++) begin
      for (int write = 0; write <= 1; write++) begin
        attempt = 32'h7E57_0000 + 32'(offset + 1) * 2 + 32'(write);
        ahb_write(REG_SCRATCH, 32'h5C0F_F5E7);
        ahb_write(REG_MARGIN, 32'd6);
        wait_hclk(2);
        assert_core_reset();
        wait_clk(8);
        if (offset < 0) begin
          @(posedge hclk);
          fork
            ahb_near_release(1'(write), REG_SCRATCH, attempt, 32'h0, release_offset(offset));
            begin
              #6.3;
              rst_n = 1'b1;
              stream_hold = 1'b0;
            end
          join
        end else begin
          fork
            release_core_reset();
            begin
              @(posedge rst_n);
              wait_hclk(offset);
              ahb_near_release(1'(write), REG_SCRATCH, attempt, 32'h0, release_offset(offset));
            end
          join
        end
        if (write)
          ahb_expect(REG_SCRATCH, attempt, {"SCRATCH written ", release_offset(offset)});
        else
          ahb_expect(REG_SCRATCH, 32'h0, {"SCRATCH read again after a read ", release_offset(offset)});
        ahb_expect(REG_MARGIN, 32'd2, {"MARGIN after a transfer ", release_offset(offset)});
      end
    end

    // hresetn at every cycle of a write
    previous = 32'h1357_0000;
    ahb_write(REG_SCRATCH, previous);
    steps = ahb_last_waits + 3;
    $display("a register write takes %0d wait states", ahb_last_waits);
    for (int cut = 0; cut <= steps; cut++) begin
      attempt = 32'h2468_0000 + cut;
      cut_transfer(1'b1, REG_SCRATCH, attempt, cut, status);
      release_ahb_reset();
      ahb_read(REG_SCRATCH, data);
      ahb_read(REG_SCRATCH, second);
      if (data !== previous && data !== attempt)
        fail($sformatf("write cut at hclk %0d: the first read after release gives 0x%08h, expected 0x%08h or 0x%08h",
                       cut, data, previous, attempt));
      else if (second !== data)
        fail($sformatf("write cut at hclk %0d took effect late: 0x%08h then 0x%08h", cut, data, second));
      if (status == AHB_OKAY && second !== attempt)
        fail($sformatf("write completed before hresetn at hclk %0d is lost", cut));
      previous = 32'h3579_0000 + cut;
      ahb_write(REG_SCRATCH, previous);
      ahb_expect(REG_SCRATCH, previous, "SCRATCH after an AHB reset");
    end

    // Written values seen exactly once
    for (int i = 0; i < 8; i++) begin
      ahb_write(REG_SCRATCH, 32'hFACE_0000 + i);
      if (i % 3 == 1) begin
        #1.3;
        hresetn = 1'b0;
        release_ahb_reset();
      end
      ahb_expect(REG_SCRATCH, 32'hFACE_0000 + i, "SCRATCH sequence");
      ahb_expect(REG_MARGIN, 32'd2, "MARGIN in the sequence");
    end
    ahb_expect(REG_ID, ID_VALUE, "ID at the end");
  endtask

  // ==========================================================================
  // One-sided reset cases
  // ==========================================================================

  // Each case runs once at every phase step of hclk against clk, from a
  // power-on reset, with no stream traffic.

  function automatic string hex_list(input logic [31:0] values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("0x%08h", values[i])};
    return text;
  endfunction

  // AHB reset while a VECTOR_DATA read waits for the vector store
  task automatic test_ahb_reset_diag();
    logic [11:0] address [5];
    logic [31:0] expected [5];
    logic [31:0] data [$];
    logic [31:0] value;
    int status [5];
    int diag_status;
    int failed;
    int step;
    int fall_edge;
    int low_edges;
    bit wrong;
    string answers;
    string ending;

    address[0] = REG_SCRATCH;
    address[1] = REG_ID;
    address[2] = REG_SCRATCH;
    address[3] = REG_MARGIN;
    address[4] = REG_ID;
    expected[0] = 32'hAAAA_0003;
    expected[1] = ID_VALUE;
    expected[2] = 32'hAAAA_0003;
    expected[3] = 32'd2;
    expected[4] = ID_VALUE;

    // The case of the fall 3.3 ns after data-phase edge 3 and the release 0.5 ns
    // after the second edge that follows comes first, then falls after edges
    // 4, 5 and 2, then all four with the release after the first edge.
    failed = 0;
    for (int trial = 0; trial < 8 * PHASE_STEPS; trial++) begin
      step = trial % PHASE_STEPS;
      fall_edge = 2 + (trial / PHASE_STEPS + 1) % 4;
      low_edges = 2 - trial / (4 * PHASE_STEPS);
      power_on_reset();
      wait_phase(step);
      ahb_write(REG_SCRATCH, 32'h5C00_0003);
      ahb_write(REG_VECTOR_INDEX, 32'h0000_0323);

      fork
        ahb_access(1'b0, REG_VECTOR_DATA, 32'h0, value, diag_status);
        begin
          @(posedge hclk);
          wait_hclk(fall_edge);
          #3.3;
          hresetn = 1'b0;
          wait_hclk(low_edges - 1);
          release_ahb_reset();
        end
      join

      // Back to back from the first cycle after the release
      data = {};
      wrong = 1'b0;
      answers = "";
      for (int i = 0; i < 5; i++) begin
        ahb_access(i == 0, address[i], expected[i], value, status[i]);
        if (i > 0)
          data.push_back(value);
        if (status[i] != AHB_OKAY)
          answers = {answers, $sformatf(" transfer %0d %s", i + 1, status_name(status[i]))};
        if (status[i] != AHB_OKAY || (i > 0 && value !== expected[i]))
          wrong = 1'b1;
      end
      if (wrong) begin
        failed++;
        ending = diag_status == AHB_CUT ? "cut off" : "ended before";
        fail($sformatf("phase step %0d, hresetn after edge %0d for %0d edges, VECTOR_DATA read %s: reads give %s%s, expected 0x%08h, 0x%08h, 0x%08h, 0x%08h, all OKAY",
                       step, fall_edge, low_edges, ending, hex_list(data),
                       answers, expected[1], expected[2], expected[3], expected[4]));
      end
    end
    $display("%0d of %0d cases failed", failed, 8 * PHASE_STEPS);
  endtask

  // Two short AHB resets around a cut-off write and the write after it
  task automatic test_ahb_reset_short();
    logic [31:0] index_value;
    logic [31:0] scratch_value;
    logic [31:0] id_value;
    logic [31:0] unused;
    int status [5];
    int failed;
    int step;
    int gap;

    failed = 0;
    for (int trial = 0; trial < 3 * PHASE_STEPS; trial++) begin
      step = trial % PHASE_STEPS;
      gap = trial / PHASE_STEPS;
      power_on_reset();
      wait_phase(step);
      ahb_write(REG_SCRATCH, 32'h1111_0000);
      ahb_write(REG_VECTOR_INDEX, 32'h0000_0123);
      wait_hclk(gap);

      // 0.7 ns pulse 1.5 ns after data-phase edge 2, and a 2 ns pulse 2 ns
      // after the third edge that follows. The master leaves its own reset
      // with the first pulse and offers the next write at once.
      fork
        begin
          ahb_access(1'b1, REG_SCRATCH, 32'h2222_ABCD, unused, status[0]);
          wait (hresetn === 1'b1);
          ahb_access(1'b1, REG_VECTOR_INDEX, 32'h0000_0456, unused, status[1]);
        end
        begin
          @(posedge hclk);
          wait_hclk(2);
          #1.5;
          hresetn = 1'b0;
          #0.7;
          hresetn = 1'b1;
          wait_hclk(4);
          #2;
          hresetn = 1'b0;
          #2;
          hresetn = 1'b1;
        end
      join

      wait (hresetn === 1'b1);
      ahb_access(1'b0, REG_VECTOR_INDEX, 32'h0, index_value, status[2]);
      ahb_access(1'b0, REG_SCRATCH, 32'h0, scratch_value, status[3]);
      ahb_access(1'b0, REG_ID, 32'h0, id_value, status[4]);

      // A cut-off write leaves the old value or its own, a completed one its own
      if (status[2] != AHB_OKAY || status[3] != AHB_OKAY || status[4] != AHB_OKAY ||
          (index_value !== 32'h123 && index_value !== 32'h456) ||
          (scratch_value !== 32'h1111_0000 && scratch_value !== 32'h2222_ABCD) || id_value !== ID_VALUE ||
          (status[0] == AHB_OKAY && scratch_value !== 32'h2222_ABCD) ||
          (status[1] == AHB_OKAY && index_value !== 32'h456)) begin
        failed++;
        fail($sformatf("phase step %0d, %0d idle cycles, writes %s and %s by hresetn: VECTOR_INDEX %s 0x%08h, SCRATCH %s 0x%08h, ID %s 0x%08h, expected 0x123 or 0x456, 0x11110000 or 0x2222abcd, 0x%08h",
                       step, gap, status_name(status[0]), status_name(status[1]),
                       status_name(status[2]), index_value, status_name(status[3]), scratch_value,
                       status_name(status[4]), id_value, ID_VALUE));
      end
    end
    $display("%0d of %0d cases failed", failed, 3 * PHASE_STEPS);
  endtask

  // An AHB reset just after a write's request rises, with other data on
  // hwdata at once. The core may still perform the cut-off write, and then
  // only with its own data.
  task automatic test_ahb_reset_data();
    logic [31:0] scratch_value;
    logic [31:0] unused;
    real offsets [3] = '{5.0, 9.7, 14.0};
    int status;
    int read_status;
    int failed;
    int step;

    failed = 0;
    for (int trial = 0; trial < 3 * PHASE_STEPS; trial++) begin
      step = trial % PHASE_STEPS;
      power_on_reset();
      wait_phase(step);
      ahb_write(REG_SCRATCH, 32'h1111_0000);
      wait_hclk(12);

      // The request rises one edge after the address phase
      fork
        ahb_access(1'b1, REG_SCRATCH, 32'h2222_ABCD, unused, status);
        begin
          @(posedge hclk);
          wait_hclk(1);
          #(offsets[trial / PHASE_STEPS]);
          hresetn = 1'b0;
          hwdata = 32'h5A5A_0F0F;
          #0.5;
          hresetn = 1'b1;
        end
      join

      wait_hclk(40);
      ahb_access(1'b0, REG_SCRATCH, 32'h0, scratch_value, read_status);
      if (read_status != AHB_OKAY ||
          (scratch_value !== 32'h1111_0000 && scratch_value !== 32'h2222_ABCD)) begin
        failed++;
        fail($sformatf("phase step %0d, hresetn %.1f ns after the request edge, hwdata changed: SCRATCH %s 0x%08h, expected 0x11110000 or 0x2222abcd",
                       step, offsets[trial / PHASE_STEPS], status_name(read_status), scratch_value));
      end
    end
    $display("%0d of %0d cases failed", failed, 3 * PHASE_STEPS);
  endtask

  // A core reset one clk cycle long, shortly after a long one, cuts a transfer off
  task automatic test_core_reset_short();
    logic [31:0] data;
    logic [31:0] index_value;
    int status;
    int index_status;
    int failed;
    bit write;
    bit wrong;
    real pulse;
    string first;

    // The read of ID with a 0.3 ns pulse comes first, then longer pulses up
    // to 1.2 ns, then the same for a write of VECTOR_INDEX.
    failed = 0;
    for (int variant = 0; variant < 8; variant++) begin
      for (int step = 0; step < PHASE_STEPS; step++) begin
        write = variant >= 4;
        pulse = 0.3 * real'(variant % 4 + 1);
        power_on_reset();
        wait_phase(step);

        // rst_n low for 217 ns, rising 14 ns before the address phase ends
        #9;
        rst_n = 1'b0;
        #217;
        rst_n = 1'b1;
        @(posedge hclk);

        // rst_n falls again at data-phase edge 4 of the read of ID or the write
        // of VECTOR_INDEX. A read of VECTOR_INDEX follows in the next address phase.
        fork
          ahb_pipelined_pair(write, write ? REG_VECTOR_INDEX : REG_ID, 32'h0000_0907, REG_VECTOR_INDEX,
                             data, status, index_value, index_status);
          begin
            wait_hclk(5);
            rst_n = 1'b0;
            #(pulse);
            rst_n = 1'b1;
          end
        join

        // Answered ERROR, the transfer has no effect after the reset. Answered OKAY,
        // a write may have been performed before or after it.
        wrong = 1'b0;
        if (status != AHB_OKAY && status != AHB_ERROR)
          wrong = 1'b1;
        if (!write && status == AHB_OKAY && data !== ID_VALUE)
          wrong = 1'b1;
        if (index_status != AHB_OKAY)
          wrong = 1'b1;
        if (index_value !== 32'h0 && !(write && status == AHB_OKAY && index_value === 32'h907))
          wrong = 1'b1;
        if (wrong) begin
          failed++;
          first = write ? "VECTOR_INDEX write 0x907" : $sformatf("ID read 0x%08h", data);
          fail($sformatf("phase step %0d, %0.1f ns rst_n pulse: %s %s, then VECTOR_INDEX read %s 0x%08h after %0d wait states, expected OKAY 0x00000000",
                         step, pulse, first,
                         status_name(status), status_name(index_status), index_value, ahb_last_waits));
        end
      end
    end
    $display("%0d of %0d cases failed", failed, 8 * PHASE_STEPS);
  endtask

  // hreadyout and hresp from the moment hresetn falls
  task automatic test_ahb_reset_ready();
    logic [31:0] data;
    int status;

    // Every variable starts at 0 in this simulator, so a fall of hresetn
    // before the first hclk edge stands for power-up with flops unset.
    watch_reset_outputs = 1'b1;
    hresetn = 1'b1;
    #0.2;
    hresetn = 1'b0;
    #0.1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("hresetn low before the first hclk edge: hreadyout %b hresp %b", hreadyout, hresp));
    power_on_reset();
    ahb_write(REG_SCRATCH, 32'h7E57_4EAD);

    // hresetn falls 5, 13 and 21 ns into the data phase of a read
    for (int cut = 5; cut <= 21; cut += 8) begin
      fork
        ahb_access(1'b0, REG_SCRATCH, 32'h0, data, status);
        begin
          @(posedge hclk);
          #(cut);
          hresetn = 1'b0;
          #0.001;
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("hresetn fell %0d ns into a read: hreadyout %b hresp %b", cut, hreadyout, hresp));
          wait_hclk(2);
          release_ahb_reset();
        end
      join
      if (status != AHB_CUT)
        fail($sformatf("read %s before hresetn fell %0d ns into it", status_name(status), cut));

      // The first transfer after the release is still held and performed
      ahb_address_waits = -1;
      ahb_access(1'b0, REG_SCRATCH, 32'h0, data, status);
      if (ahb_address_waits != 0 || status != AHB_OKAY || data !== 32'h7E57_4EAD)
        fail($sformatf("first read after hresetn: address phase %0d extra cycles, %s 0x%08h, expected OKAY 0x7e574ead",
                       ahb_address_waits, status_name(status), data));
    end
  endtask

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  localparam int SWEEP_TRIALS   = 1500;
  localparam int SWEEP_SEQUENCE = 3;
  localparam int SWEEP_SCRATCH  = 0;
  localparam int SWEEP_INDEX    = 1;
  localparam int SWEEP_MARGIN   = 2;
  localparam int SWEEP_ID       = 3;
  localparam int SWEEP_VECTOR   = 4;

  // Core reset windows of the slave, in hclk periods
  localparam real HCLK_NS        = 2.0 * HCLK_HALF_NS;
  localparam real END_CYCLES     = 5.0;
  localparam real RELEASE_CYCLES = 6.0;

  // rst_n moves at any time but reaches the bench and the slave only at hclk
  // edges, so a reset edge within 0.5 ns of a bound may count on either side.
  // Every bound is widened by that much.
  localparam real WINDOW_SLACK_NS = 0.5;

  // Window categories of a transfer
  localparam int WINDOW_LOW_LONG     = 0;
  localparam int WINDOW_LOW_SHORT    = 1;
  localparam int WINDOW_CUT_END      = 2;
  localparam int WINDOW_CUT_RELEASE  = 3;
  localparam int WINDOW_CUT_LONG     = 4;
  localparam int WINDOW_AFTER        = 5;
  localparam int WINDOW_HRESETN      = 6;
  localparam int WINDOW_CATEGORIES   = 7;

  // Bounds counted when a transfer comes within one hclk period of them
  localparam int BOUND_RELEASE = 0;
  localparam int BOUND_END     = 1;
  localparam int BOUND_START   = 2;

  typedef logic [31:0] value_list_t [$];

  // Values that each register may hold, with the vector store as read at the start
  value_list_t allowed [4];
  logic [31:0] vector_at [logic [12:0]];
  logic [12:0] index_pool [6];
  int          core_falls_seen;
  int          ahb_pulses_low = 0;
  int          core_pulses_low = 0;
  int          response_faults;
  int          data_faults;
  int          window_faults;
  int          hangs;
  int          sweep_offered;
  int          window_okay [WINDOW_CATEGORIES];
  int          window_error [WINDOW_CATEGORIES];
  int          bound_okay [3];
  int          bound_error [3];

  real         okay_end_most;
  real         okay_release_most;

  // Reset edges of the trial in progress
  realtime core_low_from [$];
  realtime core_low_until [$];
  realtime ahb_low_from [$];
  realtime ahb_low_until [$];

  function automatic logic [11:0] sweep_address(input int target);
    case (target)
      SWEEP_SCRATCH: return REG_SCRATCH;
      SWEEP_INDEX:   return REG_VECTOR_INDEX;
      SWEEP_MARGIN:  return REG_MARGIN;
      SWEEP_ID:      return REG_ID;
      default:       return REG_VECTOR_DATA;
    endcase
  endfunction

  function automatic string sweep_name(input int target);
    case (target)
      SWEEP_SCRATCH: return "SCRATCH";
      SWEEP_INDEX:   return "VECTOR_INDEX";
      SWEEP_MARGIN:  return "MARGIN";
      SWEEP_ID:      return "ID";
      default:       return "VECTOR_DATA";
    endcase
  endfunction

  function automatic logic [31:0] sweep_mask(input int target);
    case (target)
      SWEEP_SCRATCH: return 32'hFFFF_FFFF;
      SWEEP_INDEX:   return 32'h0000_1FFF;
      SWEEP_MARGIN:  return 32'h0000_0007;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] sweep_reset_value(input int target);
    case (target)
      SWEEP_MARGIN: return 32'd2;
      SWEEP_ID:     return ID_VALUE;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic bit listed(input value_list_t values, input logic [31:0] value);
    foreach (values[i])
      if (values[i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic allow(input int target, input logic [31:0] value);
    if (!listed(allowed[target], value))
      allowed[target].push_back(value);
  endtask

  task automatic model_core_reset();
    for (int target = 0; target < 4; target++)
      allowed[target] = {sweep_reset_value(target)};
  endtask

  function automatic value_list_t vectors_allowed(input bit index_reset);
    value_list_t indices;
    value_list_t values;
    indices = allowed[SWEEP_INDEX];
    if (index_reset)
      indices.push_back(32'h0);
    foreach (indices[i])
      if (vector_at.exists(indices[i][12:0]) && !listed(values, vector_at[indices[i][12:0]]))
        values.push_back(vector_at[indices[i][12:0]]);
    return values;
  endfunction

  // One transfer judged against the model. It accepts:
  //  - ERROR only when rst_n was low at some time between the start of the
  //    address phase and the response, and OKAY unless rst_n was low all that time
  //  - after OKAY, read data that the register may hold, or its reset value
  //    when rst_n was low meanwhile, and for VECTOR_DATA the vector at any
  //    index that VECTOR_INDEX may hold
  //  - an OKAY write, then exactly its value, or the reset value as well
  //    when rst_n was low meanwhile
  //  - a write cut off by hresetn, then the old value or its own
  //  - a write answered ERROR, then the reset value alone
  //  - any low pulse of rst_n, then every register at its reset value
  // A read answered OKAY with rst_n high throughout settles the register on
  // the value read, because a cut-off write is performed before the next
  // transfer or never.
  task automatic sweep_transfer(input bit write, input int target, input logic [31:0] value,
                                output int status, output string note);
    logic [31:0] data;
    value_list_t expected;
    int falls;
    int rises;
    bit low_at_start;
    bit core_reset;
    bit low_throughout;
    string kind;

    if (core_reset_falls != core_falls_seen)
      model_core_reset();
    falls = core_reset_falls;
    rises = core_reset_rises;
    low_at_start = !rst_n;

    ahb_access(write, sweep_address(target), value, data, status);
    core_reset = low_at_start || core_reset_falls != falls;
    low_throughout = low_at_start && core_reset_rises == rises;
    core_falls_seen = core_reset_falls;

    kind = write ? "write" : "read";
    note = {kind, " ", sweep_name(target)};
    if (write)
      note = {note, $sformatf(" 0x%0h", value)};
    note = {note, " ", status_name(status)};
    if (!write && status == AHB_OKAY)
      note = {note, $sformatf(" 0x%0h", data)};
    if (core_reset)
      note = {note, " (rst_n low)"};

    // Response
    if (status == AHB_TIMEOUT) begin
      hangs++;
      fail($sformatf("%s %s: no response in %0d hclk cycles", kind, sweep_name(target), AHB_WAIT_LIMIT));
    end else if (status == AHB_ERROR && !core_reset) begin
      response_faults++;
      fail($sformatf("%s %s: ERROR with rst_n high throughout", kind, sweep_name(target)));
    end else if (status == AHB_OKAY && low_throughout) begin
      response_faults++;
      fail($sformatf("%s %s: OKAY with rst_n low throughout", kind, sweep_name(target)));
    end

    // Read data
    if (!write && status == AHB_OKAY) begin
      if (target == SWEEP_VECTOR) begin
        expected = vectors_allowed(core_reset);
      end else begin
        expected = allowed[target];
        if (core_reset && !listed(expected, sweep_reset_value(target)))
          expected.push_back(sweep_reset_value(target));
      end
      if (!listed(expected, data)) begin
        data_faults++;
        fail($sformatf("read %s gives 0x%08h, allowed %s", sweep_name(target), data, hex_list(expected)));
      end else if (!core_reset && target != SWEEP_VECTOR) begin
        allowed[target] = {data};
      end
    end

    // Contents after the transfer
    if (core_reset)
      model_core_reset();
    if (write && target <= SWEEP_MARGIN) begin
      if (status == AHB_OKAY && !core_reset)
        allowed[target] = {value & sweep_mask(target)};
      else if (status != AHB_ERROR || !core_reset)
        allow(target, value & sweep_mask(target));
    end
  endtask

  function automatic string core_pulse_list();
    string text;
    text = "rst_n low";
    foreach (core_low_from[j])
      text = {text, j == 0 ? " " : ", ", $sformatf("%0.2f to %0.2f ns", core_low_from[j], core_low_until[j])};
    return text;
  endfunction

  // Judged once every pulse of the trial has ended. An OKAY transfer that an
  // rst_n pulse reaches must fit one of the two windows, and ERROR needs a
  // pulse that is still low at the address phase or later. Transfers near an
  // hresetn pulse are counted and left to sweep_transfer.
  task automatic judge_windows(input int trial, input string note, input int status,
                               input realtime start, input realtime finish);
    int      category;
    bit      exposed;
    bit      must_error;
    bit      near [3];
    realtime fall;
    realtime rise;
    realtime first;
    realtime last;
    bit      release_window;
    bit      end_window;
    string   reason;

    if (status != AHB_OKAY && status != AHB_ERROR)
      return;
    if (core_low_from.size() != core_low_until.size() || ahb_low_from.size() != ahb_low_until.size()) begin
      fail($sformatf("trial %0d: reset edges unpaired after every pulse ended", trial));
      return;
    end

    category = -1;
    exposed = 1'b0;
    must_error = 1'b0;
    foreach (near[b])
      near[b] = 1'b0;
    reason = "";
    foreach (core_low_from[j]) begin
      fall = core_low_from[j];
      rise = core_low_until[j];
      if (fall >= finish + WINDOW_SLACK_NS)
        continue;

      // hresetn quiet from the fall or the address phase to the rise or the response
      first = fall < start ? fall : start;
      last = rise > finish ? rise : finish;
      foreach (ahb_low_from[k])
        if (ahb_low_from[k] <= last && ahb_low_until[k] >= first)
          category = WINDOW_HRESETN;
      if (category == WINDOW_HRESETN)
        break;

      // Released before the address phase
      if (rise <= start - WINDOW_SLACK_NS) begin
        if (start - rise < RELEASE_CYCLES * HCLK_NS && category < 0)
          category = WINDOW_AFTER;
        if (start - rise <= HCLK_NS)
          near[BOUND_START] = 1'b1;
        continue;
      end

      // Low at the address phase or falling before the response
      exposed = 1'b1;
      release_window = rise - start < RELEASE_CYCLES * HCLK_NS + WINDOW_SLACK_NS;
      end_window = fall > start - WINDOW_SLACK_NS && finish - fall < END_CYCLES * HCLK_NS + WINDOW_SLACK_NS;
      if (rise - start - RELEASE_CYCLES * HCLK_NS <= HCLK_NS && RELEASE_CYCLES * HCLK_NS - (rise - start) <= HCLK_NS)
        near[BOUND_RELEASE] = 1'b1;
      if (fall > start - WINDOW_SLACK_NS &&
          finish - fall - END_CYCLES * HCLK_NS <= HCLK_NS && END_CYCLES * HCLK_NS - (finish - fall) <= HCLK_NS)
        near[BOUND_END] = 1'b1;
      if (start - rise <= HCLK_NS && rise - start <= HCLK_NS)
        near[BOUND_START] = 1'b1;

      if (status == AHB_OKAY && !release_window && fall > start - WINDOW_SLACK_NS &&
          finish - fall > okay_end_most * HCLK_NS)
        okay_end_most = (finish - fall) / HCLK_NS;
      if (status == AHB_OKAY && !end_window && rise - start > okay_release_most * HCLK_NS)
        okay_release_most = (rise - start) / HCLK_NS;

      if (!release_window && !end_window) begin
        if (!must_error) begin
          category = fall <= start ? WINDOW_LOW_LONG : WINDOW_CUT_LONG;
          if (fall <= start)
            reason = $sformatf("rst_n low at the address phase and rising %0.2f cycles after it",
                               (rise - start) / HCLK_NS);
          else
            reason = $sformatf("rst_n falling %0.2f cycles before the response and rising %0.2f cycles after the address phase",
                               (finish - fall) / HCLK_NS, (rise - start) / HCLK_NS);
        end
        must_error = 1'b1;
      end else if (!must_error && (category < 0 || category == WINDOW_AFTER)) begin
        if (fall <= start)
          category = WINDOW_LOW_SHORT;
        else if (end_window)
          category = WINDOW_CUT_END;
        else
          category = WINDOW_CUT_RELEASE;
      end
    end

    // Counts
    if (category >= 0) begin
      if (status == AHB_OKAY)
        window_okay[category]++;
      else
        window_error[category]++;
    end
    if (category == WINDOW_HRESETN)
      return;
    for (int b = 0; b < 3; b++)
      if (near[b]) begin
        if (status == AHB_OKAY)
          bound_okay[b]++;
        else
          bound_error[b]++;
      end

    // Response
    if (status == AHB_OKAY && must_error) begin
      window_faults++;
      fail($sformatf("trial %0d: %s, address phase edge %0.2f ns, response edge %0.2f ns, %s: OKAY with %s",
                     trial, note, start, finish, core_pulse_list(), reason));
    end else if (status == AHB_ERROR && !exposed) begin
      window_faults++;
      fail($sformatf("trial %0d: %s, address phase edge %0.2f ns, response edge %0.2f ns, %s: ERROR with rst_n high from the address phase to the response",
                     trial, note, start, finish, core_pulse_list()));
    end
  endtask

  // A pulse starts at a time after one of the trial's transfers is offered
  task automatic sweep_pulse(input bit ahb, input bit core, input int anchor, input real start, input real length);
    if (!ahb && !core)
      return;
    wait (sweep_offered > anchor);
    #(start);
    if (ahb) begin
      if (ahb_pulses_low == 0)
        ahb_low_from.push_back($realtime);
      ahb_pulses_low++;
      hresetn = 1'b0;
    end
    if (core) begin
      if (core_pulses_low == 0)
        core_low_from.push_back($realtime);
      core_pulses_low++;
      rst_n = 1'b0;
    end
    #(length);
    if (ahb) begin
      ahb_pulses_low--;
      if (ahb_pulses_low == 0) begin
        ahb_low_until.push_back($realtime);
        hresetn = 1'b1;
      end
    end
    if (core) begin
      core_pulses_low--;
      if (core_pulses_low == 0) begin
        core_low_until.push_back($realtime);
        rst_n = 1'b1;
      end
    end
  endtask

  function automatic string pulse_name(input bit ahb, input bit core, input int anchor, input real start,
                                       input real length);
    string name;
    name = ahb && core ? "hresetn and rst_n" : ahb ? "hresetn" : "rst_n";
    return $sformatf("%s %0.2f ns at +%0.2f ns from transfer %0d", name, length, start, anchor);
  endfunction

  // Random resets against register transfers in flight
  task automatic test_reset_sweep();
    bit          write [SWEEP_SEQUENCE];
    int          target [SWEEP_SEQUENCE];
    logic [31:0] value [SWEEP_SEQUENCE];
    string       note [SWEEP_SEQUENCE + 10];
    int          status [SWEEP_SEQUENCE + 10];
    realtime     address_time [SWEEP_SEQUENCE];
    realtime     response_time [SWEEP_SEQUENCE];
    bit          pulse_ahb [2];
    bit          pulse_core [2];
    int          pulse_anchor [2];
    real         pulse_start [2];
    real         pulse_length [2];
    logic [31:0] data;
    int          failed;
    int          earlier_failures;
    int          kind;
    int          chosen;
    int          trial_failures [5];
    int          symptom [5];
    int          stories;
    int          quiet;
    bit          told;
    string       story;

    power_on_reset();
    watch_reset_outputs = 1'b1;

    // Vector store at a few indices, which no traffic changes
    index_pool[0] = '0;
    for (int i = 1; i < 6; i++)
      index_pool[i] = {1'($urandom_range(1, 0)), 12'($urandom_range(4079, 0))};
    foreach (index_pool[i]) begin
      ahb_write(REG_VECTOR_INDEX, {19'h0, index_pool[i]});
      ahb_read(REG_VECTOR_DATA, data);
      vector_at[index_pool[i]] = data;
    end
    ahb_write(REG_VECTOR_INDEX, 32'h0);
    model_core_reset();
    core_falls_seen = core_reset_falls;

    failed = 0;
    stories = 0;
    quiet = 0;
    for (int i = 0; i < 5; i++)
      symptom[i] = 0;
    for (int c = 0; c < WINDOW_CATEGORIES; c++) begin
      window_okay[c] = 0;
      window_error[c] = 0;
    end
    for (int b = 0; b < 3; b++) begin
      bound_okay[b] = 0;
      bound_error[b] = 0;
    end
    okay_end_most = 0.0;
    okay_release_most = 0.0;
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin

      // Transfers and pulses
      for (int i = 0; i < SWEEP_SEQUENCE; i++) begin
        kind = $urandom_range(8, 0);
        target[i] = kind < 8 ? kind / 2 : SWEEP_VECTOR;
        write[i] = kind < 8 && kind % 2 == 1;
        value[i] = $urandom;
        if (target[i] == SWEEP_INDEX)
          value[i] = {19'h0, index_pool[$urandom_range(5, 0)]};
      end
      // A pulse starts up to 110 ns after its transfer is offered, so from
      // before the address phase to the end of a 9-cycle transfer, and lasts
      // up to 120 ns, which reaches past the release bound of six cycles.
      for (int p = 0; p < 2; p++) begin
        kind = $urandom_range(99, 0);
        pulse_ahb[p] = kind < 30 || kind >= 85;
        pulse_core[p] = kind >= 30;
        if (p == 1 && $urandom_range(1, 0) == 0) begin
          pulse_ahb[p] = 1'b0;
          pulse_core[p] = 1'b0;
        end
        pulse_anchor[p] = $urandom_range(SWEEP_SEQUENCE - 1, 0);
        pulse_start[p] = real'($urandom_range(11000, 0)) / 100.0;
        kind = $urandom_range(99, 0);
        if (kind < 25)
          pulse_length[p] = 0.2 + real'($urandom_range(130, 0)) / 100.0;
        else if (kind < 40)
          pulse_length[p] = 1.5 + real'($urandom_range(850, 0)) / 100.0;
        else
          pulse_length[p] = 10.0 + real'($urandom_range(11000, 0)) / 100.0;
      end

      earlier_failures = failures;
      trial_failures[0] = reset_output_faults;
      trial_failures[1] = response_faults;
      trial_failures[2] = data_faults;
      trial_failures[3] = hangs;
      trial_failures[4] = window_faults;
      wait_hclk($urandom_range(3, 0));
      core_low_from.delete();
      core_low_until.delete();
      ahb_low_from.delete();
      ahb_low_until.delete();
      sweep_offered = 0;

      // After a cut the master waits for hresetn and offers the next transfer at once
      fork
        for (int i = 0; i < SWEEP_SEQUENCE; i++) begin
          wait (hresetn === 1'b1);
          sweep_offered++;
          sweep_transfer(write[i], target[i], value[i], status[i], note[i]);
          address_time[i] = ahb_address_time;
          response_time[i] = ahb_response_time;
        end
        sweep_pulse(pulse_ahb[0], pulse_core[0], pulse_anchor[0], pulse_start[0], pulse_length[0]);
        sweep_pulse(pulse_ahb[1], pulse_core[1], pulse_anchor[1], pulse_start[1], pulse_length[1]);
      join

      // Core reset windows
      for (int i = 0; i < SWEEP_SEQUENCE; i++)
        judge_windows(trial, note[i], status[i], address_time[i], response_time[i]);

      // Both resets over: two rounds of reads, then a write and its read
      for (int round = 0; round < 2; round++)
        for (int check = 0; check < 4; check++)
          sweep_transfer(1'b0, check, 32'h0, status[SWEEP_SEQUENCE + 4 * round + check],
                         note[SWEEP_SEQUENCE + 4 * round + check]);
      chosen = $urandom_range(2, 0);
      data = chosen == SWEEP_INDEX ? {19'h0, index_pool[$urandom_range(5, 0)]} : $urandom;
      sweep_transfer(1'b1, chosen, data, status[SWEEP_SEQUENCE + 8], note[SWEEP_SEQUENCE + 8]);
      sweep_transfer(1'b0, chosen, 32'h0, status[SWEEP_SEQUENCE + 9], note[SWEEP_SEQUENCE + 9]);
      for (int i = SWEEP_SEQUENCE; i < SWEEP_SEQUENCE + 10; i++)
        if (status[i] != AHB_OKAY)
          fail($sformatf("trial %0d: %s after both resets ended", trial, note[i]));

      // A failed trial starts the next one from a power-on reset
      if (failures != earlier_failures) begin
        failed++;
        if (reset_output_faults != trial_failures[0])
          symptom[0]++;
        if (response_faults != trial_failures[1])
          symptom[1]++;
        if (data_faults != trial_failures[2])
          symptom[2]++;
        if (hangs != trial_failures[3])
          symptom[3]++;
        if (window_faults != trial_failures[4])
          symptom[4]++;
        // Trials that fail on the reset outputs alone are told twice at most
        if (failures - earlier_failures > reset_output_faults - trial_failures[0]) begin
          stories++;
          told = stories <= 12;
        end else begin
          quiet++;
          told = quiet <= 2;
        end
        if (told) begin
          story = "";
          for (int i = 0; i < SWEEP_SEQUENCE; i++)
            story = {story, i == 0 ? "" : ", ", note[i]};
          for (int p = 0; p < 2; p++)
            if (pulse_ahb[p] || pulse_core[p])
              story = {story, "; ", pulse_name(pulse_ahb[p], pulse_core[p], pulse_anchor[p], pulse_start[p],
                                               pulse_length[p])};
          $display("trial %0d failed: %s", trial, story);
        end
        power_on_reset();
        model_core_reset();
        core_falls_seen = core_reset_falls;
      end
    end
    $display("reset_sweep: %0d of %0d trials failed, with hreadyout or hresp wrong in reset %0d, a wrong response %0d, wrong data %0d, no response %0d, outside the core reset windows %0d",
             failed, SWEEP_TRIALS, symptom[0], symptom[1], symptom[2], symptom[3], symptom[4]);
    $display("reset_sweep windows, transfers OKAY/ERROR: low at start, release 6+ %0d/%0d, <6 %0d/%0d; cut, end <5 %0d/%0d, release <6 %0d/%0d, neither %0d/%0d; start <6 after release %0d/%0d; near hresetn, not judged %0d/%0d",
             window_okay[WINDOW_LOW_LONG], window_error[WINDOW_LOW_LONG],
             window_okay[WINDOW_LOW_SHORT], window_error[WINDOW_LOW_SHORT],
             window_okay[WINDOW_CUT_END], window_error[WINDOW_CUT_END],
             window_okay[WINDOW_CUT_RELEASE], window_error[WINDOW_CUT_RELEASE],
             window_okay[WINDOW_CUT_LONG], window_error[WINDOW_CUT_LONG],
             window_okay[WINDOW_AFTER], window_error[WINDOW_AFTER],
             window_okay[WINDOW_HRESETN], window_error[WINDOW_HRESETN]);
    $display("reset_sweep within one cycle of a bound, transfers OKAY/ERROR: release 6 after start %0d/%0d, end 5 after fall %0d/%0d, start at release %0d/%0d; OKAY at most %0.2f cycles after the fall, release at most %0.2f after the start",
             bound_okay[BOUND_RELEASE], bound_error[BOUND_RELEASE], bound_okay[BOUND_END], bound_error[BOUND_END],
             bound_okay[BOUND_START], bound_error[BOUND_START], okay_end_most, okay_release_most);
  endtask

  // Group g follows field g and is checked before the next one opens. Only
  // the last group names the buffer under write.
  task automatic run_groups();
    logic [31:0] status_value;
    logic [31:0] zero_tiles;
    int checked;

    checked = 0;
    start_streams(1);
    while (checked < group_count) begin
      if (address_group_end[checked + 1] != 0 && pixel_next >= address_group_end[checked + 1]) begin
        wait_clk(16);
        checked++;
        ahb_read(REG_STATUS, status_value);
        ahb_read(REG_ZERO_TILES, zero_tiles);
        $display("group %0d out at cycle %0d, STATUS 0x%0h, ZERO_TILES %0d", checked, cycle, status_value, zero_tiles);
        check_fallback_register($sformatf("after group %0d", checked));
        if (checked < group_count) begin
          if (status_value[0] !== 1'b0)
            fail($sformatf("STATUS.zero_vectors set after group %0d", checked));
          if (zero_tiles !== 32'h0)
            fail($sformatf("ZERO_TILES reads %0d after group %0d", zero_tiles, checked));
        end else begin
          if (status_value[0] !== 1'b1)
            fail($sformatf("STATUS.zero_vectors clear after group %0d", checked));
          if (zero_tiles !== group_headers[checked])
            fail($sformatf("ZERO_TILES reads %0d after group %0d of %0d tiles", zero_tiles, checked,
                           group_headers[checked]));
        end
      end else begin
        poll_fields();
      end
      group_allowed = groups_open(checked + 1);
    end

    run_streams(1 << 30);
    check_all_pixels_seen();
    if (fields_done != luma_fields)
      fail($sformatf("FIELD_COUNT reads %0d, %0d fields sent", fields_done, luma_fields));
  endtask

  // Output phase and vector buffers
  task automatic test_phase();
    logic [31:0] status_value;

    load_case("phase");
    power_on_reset();
    apply_settings();
    clear_counters();
    ready_mode = 1;
    if (group_count < 2)
      fail("the phase case has fewer than two groups");
    run_groups();
    ahb_expect(REG_STATUS, {29'h0, 1'b1, 1'(luma_fields % 2), 1'b1}, "STATUS after the case");

    // STATUS write-one-to-clear
    ahb_write(REG_STATUS, 32'h0000_0006);
    ahb_read(REG_STATUS, status_value);
    if (status_value[0] !== 1'b1)
      fail("STATUS.zero_vectors cleared by a write of zero to it");
    ahb_write(REG_STATUS, 32'h0000_0001);
    ahb_expect(REG_STATUS, {29'h0, 1'b1, 1'(luma_fields % 2), 1'b0}, "STATUS after a write of one");
  endtask

  // Every vector of the case read back through VECTOR_DATA
  task automatic check_vectors(input string what);
    logic [31:0] data;
    for (int i = 0; i < vector_count; i++) begin
      ahb_write(REG_VECTOR_INDEX, {19'h0, vector_entry[i][28], vector_entry[i][27:16]});
      ahb_read(REG_VECTOR_DATA, data);
      if (data !== {16'h0, vector_entry[i][15:0]})
        fail($sformatf("%s: vector of buffer %0d block (%0d, %0d) reads 0x%08h, expected 0x%04h", what,
                       vector_entry[i][28], int'(vector_entry[i][27:16]) % 120, int'(vector_entry[i][27:16]) / 120,
                       data, vector_entry[i][15:0]));
    end
    $display("%0d vectors compared %s", vector_count, what);
  endtask

  // Estimator over four fields
  task automatic test_motion();
    logic [31:0] data;
    bit     row_seen [4];
    int     row;
    longint settle;

    load_case("motion");
    power_on_reset();
    apply_settings();
    clear_counters();
    ready_mode = 1;
    run_streams(1 << 30);

    settle = cycle;
    while (fields_done < luma_fields && cycle - settle < 200000) begin
      poll_fields();
      wait_clk(64);
    end
    wait_clk(2000);
    poll_fields();
    if (fields_done != 4 || luma_fields != 4)
      fail($sformatf("FIELD_COUNT reads %0d after %0d fields, expected 4", fields_done, luma_fields));
    ahb_expect(REG_STATUS, 32'h0000_0004, "STATUS after four fields");

    for (int i = 0; i < 4; i++)
      row_seen[i] = 1'b0;
    for (int i = 0; i < vector_count; i++) begin
      ahb_write(REG_VECTOR_INDEX, {19'h0, vector_entry[i][28], vector_entry[i][27:16]});
      ahb_read(REG_VECTOR_DATA, data);
      row = int'(vector_entry[i][27:16]) / 120;
      if (data !== {16'h0, vector_entry[i][15:0]})
        fail($sformatf("vector of buffer %0d block (%0d, %0d): read 0x%08h, expected 0x%04h",
                       vector_entry[i][28], int'(vector_entry[i][27:16]) % 120, row, data, vector_entry[i][15:0]));
      if (row == 0) row_seen[0] = 1'b1;
      if (row == 1) row_seen[1] = 1'b1;
      if (row == 32) row_seen[2] = 1'b1;
      if (row == 33) row_seen[3] = 1'b1;
    end
    if (!(row_seen[0] && row_seen[1] && row_seen[2] && row_seen[3]))
      fail("the expected vectors do not cover block rows 0, 1, 32 and 33");
    $display("%0d vectors compared", vector_count);

    if (luma_row_intervals > 0) begin
      $display("FIGURE cycles_per_block_row %0d", luma_row_sum / luma_row_intervals);
      $display("longest block row %0d cycles", luma_row_max);
    end else begin
      fail("no block row was timed");
    end

    // Pan of 8 samples per field. Vectors of 8 lie beyond the margin of 2,
    // so only tiles whose base vector moves window B keep field B.
    load_case("pan");
    if (group_count != luma_fields + 1)
      fail("the pan case needs a group after each field and one naming the buffer under write");
    power_on_reset();
    apply_settings();
    clear_counters();
    run_groups();
  endtask

  // Every vector read back while the dispatcher fetches tiles
  task automatic test_vectors();
    logic [31:0] data;
    longint settle;
    int waits [$];
    int quickest;

    load_case("vectors");
    if (group_count != 1 || luma_fields != 1)
      fail("the vectors case needs one estimated field and one tile group");
    power_on_reset();
    apply_settings();
    clear_counters();
    ready_mode = 1;
    start_streams(0);

    settle = cycle;
    while (fields_done < 1 && cycle - settle < 300000)
      poll_fields();
    if (fields_done != 1)
      fail($sformatf("FIELD_COUNT reads %0d, expected 1", fields_done));
    group_allowed = 1;

    for (int i = 0; i < vector_count; i++) begin
      ahb_write(REG_VECTOR_INDEX, {19'h0, vector_entry[i][28], vector_entry[i][27:16]});
      ahb_read(REG_VECTOR_DATA, data);
      waits.push_back(ahb_last_waits);
      if (data !== {16'h0, vector_entry[i][15:0]})
        fail($sformatf("vector of buffer %0d block (%0d, %0d): read 0x%08h, expected 0x%04h",
                       vector_entry[i][28], int'(vector_entry[i][27:16]) % 120, int'(vector_entry[i][27:16]) / 120,
                       data, vector_entry[i][15:0]));
    end
    $display("%0d vectors compared, %0d of %0d pixels out meanwhile", vector_count, pixel_next, pixel_count);

    // Store arbitration
    quickest = AHB_WAIT_LIMIT;
    foreach (waits[i])
      if (waits[i] < quickest)
        quickest = waits[i];
    foreach (waits[i])
      assert (waits[i] <= quickest + VECTOR_WAIT_SPREAD)
        else fail($sformatf("VECTOR_DATA read %0d took %0d wait states, the quickest %0d", i, waits[i], quickest));
    $display("VECTOR_DATA wait states %0d to %0d", quickest, waits.max()[0]);

    run_streams(1 << 30);
    check_all_pixels_seen();
    check_pixels_register("after the case");
  endtask

  // Register map and access types
  task automatic test_registers_at_reset();
    logic [31:0] data;
    logic [11:0] address;
    int status;

    ahb_expect(REG_ID, ID_VALUE, "ID reset value");
    ahb_expect(REG_MARGIN, 32'd2, "MARGIN reset value");
    ahb_expect(REG_ME_COLUMNS, 32'd120, "ME_COLUMNS reset value");
    ahb_expect(REG_STATUS, 32'h0, "STATUS reset value");
    ahb_expect(REG_FALLBACK, 32'h0, "FALLBACK reset value");
    ahb_expect(REG_ZERO_TILES, 32'h0, "ZERO_TILES reset value");
    ahb_expect(REG_PIXELS, 32'h0, "PIXELS reset value");
    ahb_expect(REG_FIELD_COUNT, 32'h0, "FIELD_COUNT reset value");
    ahb_expect(REG_SCRATCH, 32'h0, "SCRATCH reset value");
    ahb_expect(REG_VECTOR_INDEX, 32'h0, "VECTOR_INDEX reset value");

    // Writable fields and read-only registers
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(REG_MARGIN, 32'hFFFF_FFFF);
    ahb_expect(REG_MARGIN, 32'h7, "MARGIN after a write of ones");
    ahb_write(REG_MARGIN, 32'h0000_0005);
    ahb_expect(REG_MARGIN, 32'h5, "MARGIN");
    ahb_write(REG_ME_COLUMNS, 32'hFFFF_FF85);
    ahb_expect(REG_ME_COLUMNS, 32'h05, "ME_COLUMNS");
    ahb_write(REG_SCRATCH, 32'hDEAD_BEEF);
    ahb_expect(REG_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    ahb_write(REG_SCRATCH, 32'h2152_4110);
    ahb_expect(REG_SCRATCH, 32'h2152_4110, "SCRATCH");
    ahb_write(REG_VECTOR_INDEX, 32'hFFFF_FFFF);
    ahb_expect(REG_VECTOR_INDEX, 32'h1FFF, "VECTOR_INDEX after a write of ones");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after a write of ones");
    ahb_write(REG_FIELD_COUNT, 32'hFFFF_FFFF);
    ahb_expect(REG_FIELD_COUNT, 32'h0, "FIELD_COUNT after a write");

    // Unmapped addresses read zero with OKAY
    for (int i = 0; i < 5; i++) begin
      address = i == 0 ? 12'h02C : i == 1 ? 12'h030 : i == 2 ? 12'h100 : i == 3 ? 12'h800 : 12'hFFC;
      ahb_access(1'b1, address, 32'hFFFF_FFFF, data, status);
      if (status != AHB_OKAY)
        fail($sformatf("write to unmapped 0x%03h: %s", address, status_name(status)));
      ahb_access(1'b0, address, 32'h0, data, status);
      if (status != AHB_OKAY || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: %s 0x%08h", address, status_name(status), data));
    end
    ahb_expect(REG_SCRATCH, 32'h2152_4110, "SCRATCH after unmapped writes");
    ahb_expect(REG_MARGIN, 32'h5, "MARGIN after unmapped writes");

    // Restore reset values
    ahb_write(REG_MARGIN, 32'd2);
    ahb_write(REG_ME_COLUMNS, 32'd120);
    ahb_write(REG_SCRATCH, 32'h0);
    ahb_write(REG_VECTOR_INDEX, 32'h0);
  endtask

  // Back-pressure and counters
  task automatic test_backpressure();
    logic [31:0] data;

    load_case("workload");
    if (pixel_count == 0)
      fail("case workload has no pixels");
    power_on_reset();
    test_registers_at_reset();
    apply_settings();
    clear_counters();
    ready_mode = 2;
    tile_gap_percent = 30;
    address_gap_percent = 40;
    start_streams(1 << 30);

    // Counters with a frozen sink
    wait (pixel_next >= pixel_count / 3);
    pixel_freeze = 1'b1;
    wait_clk(4);
    check_pixels_register("frozen sink");
    check_pixels_register("frozen sink read again");
    ahb_write(REG_PIXELS, 32'hFFFF_FFFF);
    pixels_base = pixel_total;
    ahb_expect(REG_PIXELS, 32'h0, "PIXELS after a write");
    pixel_freeze = 1'b0;
    repeat (6) begin
      wait_clk(150);
      read_pixels_register();
    end

    run_streams(1 << 30);
    check_all_pixels_seen();
    check_pixels_register("after the case");

    ahb_read(REG_STATUS, data);
    if (data[0] === 1'b1) begin
      ahb_write(REG_STATUS, 32'h0);
      ahb_read(REG_STATUS, data);
      if (data[0] !== 1'b1)
        fail("STATUS.zero_vectors cleared by a write of zero");
      ahb_write(REG_STATUS, 32'h1);
      ahb_read(REG_STATUS, data);
      if (data[0] !== 1'b0)
        fail("STATUS.zero_vectors not cleared by a write of one");
    end
    ahb_read(REG_ZERO_TILES, data);
    $display("ZERO_TILES %0d", data);
    ahb_expect(REG_ZERO_TILES, data, "ZERO_TILES read again");
    ahb_write(REG_ZERO_TILES, 32'h5);
    ahb_expect(REG_ZERO_TILES, 32'h0, "ZERO_TILES after a write");
    check_fallback_register("after the case");
    ahb_write(REG_FALLBACK, 32'h1);
    ahb_expect(REG_FALLBACK, 32'h0, "FALLBACK after a write");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int seed;
    failures = 0;
    reported = 0;
    judge = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    stream_hold = 1'b1;
    group_allowed = 0;
    tile_gap_percent = 0;
    address_gap_percent = 0;
    address_space_min = 0;
    address_space_max = 0;
    luma_gap_percent = 0;
    luma_hold = 1'b0;
    ref_hold = 1'b0;
    ready_mode = 0;
    pixel_freeze = 1'b0;
    ahb_transfers = 0;
    ahb_last_waits = 0;
    fields_done = 0;
    pixels_base = 0;
    tile_count = 0;
    address_count = 0;
    pixel_count = 0;
    luma_count = 0;
    ref_count = 0;
    group_count = 0;
    me_columns = 120;
    margin = 2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'b010;
    hwdata = '0;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": begin
        cycle_limit = 400_000;
        test_workload("workload", "pixels_per_cycle");
      end
      "spin30": begin
        cycle_limit = 300_000;
        test_workload("spin30", "spin30_pixels_per_cycle");
      end
      "mixed_tiles": begin
        cycle_limit = 300_000;
        test_workload("mixed_tiles", "mixed_tiles_pixels_per_cycle");
        test_workload("mixed_vectors", "");
      end
      "straddle": begin
        cycle_limit = 600_000;
        test_workload("straddle", "straddle_pixels_per_cycle");
      end
      "slow_address": begin
        cycle_limit = 1_500_000;
        address_space_min = 8;
        address_space_max = 20;
        test_workload("mixed_tiles", "slow_address_pixels_per_cycle");
      end
      "core_reset": begin
        cycle_limit = 600_000;
        test_core_reset();
      end
      // The sign-off bench takes at most twelve runs, so the reset cases
      // of the register crossing join these two.
      "ahb_reset": begin
        cycle_limit = 800_000;
        test_ahb_reset();
        test_ahb_reset_diag();
        test_ahb_reset_short();
        test_ahb_reset_ready();
        test_ahb_reset_data();
      end
      "handshake": begin
        cycle_limit = 600_000;
        test_handshake();
        test_core_reset_short();
        test_reset_sweep();
      end
      "phase": begin
        cycle_limit = 1_500_000;
        test_phase();
      end
      "vectors": begin
        cycle_limit = 600_000;
        test_vectors();
      end
      "motion": begin
        cycle_limit = 1_500_000;
        test_motion();
      end
      "backpressure": begin
        cycle_limit = 800_000;
        test_backpressure();
      end
      "ahb_reset_diag": begin
        cycle_limit = 100_000;
        test_ahb_reset_diag();
      end
      "ahb_reset_short": begin
        cycle_limit = 100_000;
        test_ahb_reset_short();
      end
      "core_reset_short": begin
        cycle_limit = 100_000;
        test_core_reset_short();
      end
      "ahb_reset_ready": begin
        cycle_limit = 20_000;
        test_ahb_reset_ready();
      end
      "ahb_reset_data": begin
        cycle_limit = 100_000;
        test_ahb_reset_data();
      end
      "reset_sweep": begin
        cycle_limit = 400_000;
        test_reset_sweep();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
