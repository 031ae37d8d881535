// ----------------------------------------------------------------------------
// sampler_registers.sv    Core-side register file and crossing
// ----------------------------------------------------------------------------

module sampler_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the AHB side
  input  logic        request,
  input  logic        ahb_active,
  input  logic [9:0]  access_address,
  input  logic        access_write,
  input  logic [31:0] access_data,
  output logic        acknowledge,
  output logic        core_active,
  output logic        core_armed,
  output logic        core_seen,
  output logic [31:0] read_data,

  // Settings
  output logic [2:0]  margin,
  output logic [6:0]  me_columns,

  // Events
  input  logic [3:0]  fallback_count,
  input  logic        pixel_sent,
  input  logic        zero_tile,
  input  logic        field_done,
  input  logic        write_buffer,
  input  logic        other_valid,

  // Vector store diagnostic read
  output logic        diag_request,
  output logic        diag_buffer,
  output logic [11:0] diag_index,
  input  logic        diag_grant,
  input  logic        diag_data_valid,
  input  logic [15:0] diag_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  ADDRESS_ID           = 10'h000;
  localparam logic [9:0]  ADDRESS_MARGIN       = 10'h001;
  localparam logic [9:0]  ADDRESS_ME_COLUMNS   = 10'h002;
  localparam logic [9:0]  ADDRESS_STATUS       = 10'h003;
  localparam logic [9:0]  ADDRESS_FALLBACK     = 10'h004;
  localparam logic [9:0]  ADDRESS_ZERO_TILES   = 10'h005;
  localparam logic [9:0]  ADDRESS_PIXELS       = 10'h006;
  localparam logic [9:0]  ADDRESS_FIELD_COUNT  = 10'h007;
  localparam logic [9:0]  ADDRESS_SCRATCH      = 10'h008;
  localparam logic [9:0]  ADDRESS_VECTOR_INDEX = 10'h009;
  localparam logic [9:0]  ADDRESS_VECTOR_DATA  = 10'h00A;

  localparam logic [31:0] ID_VALUE             = 32'h5350_0100;

  typedef enum logic [1:0] {
    IDLE,
    DIAG_REQUEST,
    DIAG_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        ahb_active_sync;
  logic        primed;
  logic        act;
  logic        write_access;
  logic [31:0] register_value;

  logic        zero_vectors;
  logic [31:0] fallback;
  logic [31:0] zero_tiles;
  logic [31:0] pixels;
  logic [31:0] field_count;
  logic [31:0] scratch;
  logic [11:0] vector_index;
  logic        vector_index_buffer;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  sampler_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sampler_sync u_ahb_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_active),
    .q     (ahb_active_sync)
  );

  // The synchronizers read zero for two edges after reset, and a request
  // held across the reset must not look new, so arming waits for them to
  // fill.
  logic [1:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'b00;
    end else begin
      fill <= {fill[0], 1'b1};
    end
  end

  assign primed = fill[1];

  assign act          = state == IDLE && core_armed && request_sync && ahb_active_sync;
  assign write_access = act && access_write;

  // Arming
  // core_seen tells the slave that the core has seen its active low since
  // the core's own reset. The core disarms whenever active is low, and arms
  // again only when it is idle and sees active high and the request low, so
  // neither an old request nor an access still running after an AHB reset
  // can meet a new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_seen  <= 1'b0;
      core_armed <= 1'b0;
    end else if (primed && !ahb_active_sync) begin
      core_seen  <= 1'b1;
      core_armed <= 1'b0;
    end else if (primed && core_seen && !request_sync && state == IDLE) begin
      core_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      acknowledge  <= 1'b0;
      core_active  <= 1'b0;
      diag_request <= 1'b0;
    end else begin
      core_active <= 1'b1;

      case (state)
        IDLE: begin
          if (act) begin
            if (!access_write && access_address == ADDRESS_VECTOR_DATA) begin
              diag_request <= 1'b1;
              state        <= DIAG_REQUEST;
            end else begin
              acknowledge <= 1'b1;
              state       <= DONE;
            end
          end
        end

        DIAG_REQUEST: begin
          if (diag_grant) begin
            diag_request <= 1'b0;
            state        <= DIAG_WAIT;
          end
        end

        DIAG_WAIT: begin
          if (diag_data_valid) begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_address)
      ADDRESS_ID:           register_value = ID_VALUE;
      ADDRESS_MARGIN:       register_value = {29'd0, margin};
      ADDRESS_ME_COLUMNS:   register_value = {25'd0, me_columns};
      ADDRESS_STATUS:       register_value = {29'd0, other_valid, write_buffer, zero_vectors};
      ADDRESS_FALLBACK:     register_value = fallback;
      ADDRESS_ZERO_TILES:   register_value = zero_tiles;
      ADDRESS_PIXELS:       register_value = pixels;
      ADDRESS_FIELD_COUNT:  register_value = field_count;
      ADDRESS_SCRATCH:      register_value = scratch;
      ADDRESS_VECTOR_INDEX: register_value = {19'd0, vector_index_buffer, vector_index};
      default:              register_value = '0;
    endcase
  end

  // Held while the acknowledge is high, so it carries no reset
  always_ff @(posedge clk) begin
    if (act) begin
      read_data <= register_value;
    end else if (state == DIAG_WAIT && diag_data_valid) begin
      read_data <= {16'd0, diag_data};
    end
  end

  // ==========================================================================
  // Settings and status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin              <= 3'd2;
      me_columns          <= 7'd120;
      scratch             <= '0;
      vector_index        <= '0;
      vector_index_buffer <= 1'b0;
      zero_vectors        <= 1'b0;
    end else begin
      if (write_access && access_address == ADDRESS_MARGIN) begin
        margin <= access_data[2:0];
      end
      if (write_access && access_address == ADDRESS_ME_COLUMNS) begin
        me_columns <= access_data[6:0];
      end
      if (write_access && access_address == ADDRESS_SCRATCH) begin
        scratch <= access_data;
      end
      if (write_access && access_address == ADDRESS_VECTOR_INDEX) begin
        vector_index        <= access_data[11:0];
        vector_index_buffer <= access_data[12];
      end

      // A new zero-vector tile wins over a clear in the same cycle
      if (zero_tile) begin
        zero_vectors <= 1'b1;
      end else if (write_access && access_address == ADDRESS_STATUS && access_data[0]) begin
        zero_vectors <= 1'b0;
      end
    end
  end

  assign diag_buffer = vector_index_buffer;
  assign diag_index  = vector_index;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // A write clears the counter, and an event in the same cycle is counted
  // after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fallback    <= '0;
      zero_tiles  <= '0;
      pixels      <= '0;
      field_count <= '0;
    end else begin
      if (write_access && access_address == ADDRESS_FALLBACK) begin
        fallback <= {28'd0, fallback_count};
      end else begin
        fallback <= fallback + {28'd0, fallback_count};
      end

      if (write_access && access_address == ADDRESS_ZERO_TILES) begin
        zero_tiles <= {31'd0, zero_tile};
      end else begin
        zero_tiles <= zero_tiles + {31'd0, zero_tile};
      end

      if (write_access && access_address == ADDRESS_PIXELS) begin
        pixels <= {31'd0, pixel_sent};
      end else begin
        pixels <= pixels + {31'd0, pixel_sent};
      end

      if (write_access && access_address == ADDRESS_FIELD_COUNT) begin
        field_count <= {31'd0, field_done};
      end else begin
        field_count <= field_count + {31'd0, field_done};
      end
    end
  end

endmodule
