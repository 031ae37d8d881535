// ----------------------------------------------------------------------------
// sampler_ahb_slave.sv    AHB-Lite front end of the register file
// ----------------------------------------------------------------------------

module sampler_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Crossing to the core clock
  output logic        request,
  output logic        active,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  input  logic        acknowledge,
  input  logic        core_active,
  input  logic        core_armed,
  input  logic        core_seen,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    OPEN,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_RAISED,
    LINK_UP
  } link_t;

  localparam int unsigned RELEASE_EDGES = 8;
  localparam int unsigned COUNT_WIDTH   = $clog2(RELEASE_EDGES);
  localparam int unsigned GUARD_EDGES   = 5;

  state_t                 state;
  link_t                  link;
  logic [COUNT_WIDTH-1:0] settle_count;
  logic                   settled;
  logic [2:0]             guard_count;
  logic                   guarded;
  logic                   linked;
  logic                   acknowledge_sync;
  logic                   core_active_sync;
  logic                   core_armed_sync;
  logic                   core_seen_sync;
  logic                   start;
  logic [9:0]             phase_address;
  logic                   phase_write;

  // Synchronizers from the core side
  sampler_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sampler_sync u_core_active_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (core_active_sync)
  );

  sampler_sync u_core_armed_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_armed),
    .q     (core_armed_sync)
  );

  sampler_sync u_core_seen_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_seen),
    .q     (core_seen_sync)
  );

  assign start = hsel && htrans[1] && hready;

  // First transfer after an AHB reset
  // The master may start a transfer in the first cycle after hresetn rises,
  // while the synchronizer still holds this slave in reset. Such a transfer
  // is remembered for two edges, which covers the synchronizer, and answered
  // with wait states. hreadyout and the two flags are reset by the hresetn
  // pin itself, so hreadyout is high from the moment it falls. Their release
  // is not synchronized, which is safe because the master drives IDLE during
  // its reset, so at the releasing edge each takes its reset value again.
  logic pending_first;
  logic pending_second;
  logic pending;
  logic hreadyout_next;

  assign pending = pending_first || pending_second;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending_first  <= 1'b0;
      pending_second <= 1'b0;
      hreadyout      <= 1'b1;
    end else if (!rst_n) begin
      pending_first  <= start;
      pending_second <= pending_first;
      hreadyout      <= !(start || pending_first);
    end else begin
      pending_first  <= 1'b0;
      pending_second <= 1'b0;
      hreadyout      <= hreadyout_next;
    end
  end

  always_comb begin
    case (state)
      IDLE, ERROR_LAST: hreadyout_next = !(start || pending);
      WAIT:             hreadyout_next = 1'b0;
      OPEN:             hreadyout_next = core_armed_sync && acknowledge_sync;
      default:          hreadyout_next = 1'b1;
    endcase
  end

  // Link to the core
  // After a reset of either side the two synchronizers can still show the
  // other side's old levels, and the core can still act on a request that
  // was open. The slave therefore holds active low for GUARD_EDGES edges,
  // which outlasts the core's view of the old active (four clk edges) and of
  // the old request, and raises it only when the core shows that it has seen
  // active low. The core arms once it is idle and sees active high again, so
  // an armed core seen while the link is raised is never an old level.
  assign guarded = guard_count == 3'(GUARD_EDGES);
  assign linked  = link == LINK_UP && core_armed_sync;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      link        <= LINK_DOWN;
      guard_count <= '0;
      active      <= 1'b0;
    end else begin
      case (link)
        LINK_DOWN: begin
          if (!guarded) begin
            guard_count <= guard_count + 1'b1;
          end else if (core_seen_sync) begin
            active <= 1'b1;
            link   <= LINK_RAISED;
          end
        end

        LINK_RAISED: begin
          if (core_armed_sync) begin
            link <= LINK_UP;
          end else if (!core_seen_sync) begin
            active      <= 1'b0;
            guard_count <= '0;
            link        <= LINK_DOWN;
          end
        end

        default: begin
          // The core disarms only in its own reset
          if (!core_armed_sync) begin
            active      <= 1'b0;
            guard_count <= '0;
            link        <= LINK_DOWN;
          end
        end
      endcase
    end
  end

  // Core reset release
  // ERROR waits eight hclk edges, so that a release of rst_n by the end of
  // the address phase has reached core_active_sync. The release takes three
  // clk edges (reset synchronizer, core_active) and three hclk edges
  // (synchronizer, state register), one more at each crossing for a
  // metastable first flop, and a clk cycle is never longer than an hclk
  // cycle. The count also covers the two edges after an AHB reset in which
  // the synchronizers read zero.
  assign settled = settle_count == COUNT_WIDTH'(RELEASE_EDGES - 1);

  // Transfer sequence
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= '0;
      request      <= 1'b0;
      hresp        <= 1'b0;
      hrdata       <= '0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          hresp        <= 1'b0;
          settle_count <= '0;
          if (start || pending) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end

        WAIT: begin
          if (!settled) begin
            settle_count <= settle_count + 1'b1;
          end
          if (!core_active_sync) begin
            if (settled) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end
          end else if (linked && !acknowledge_sync) begin
            request <= 1'b1;
            state   <= OPEN;
          end
        end

        OPEN: begin
          if (!settled) begin
            settle_count <= settle_count + 1'b1;
          end

          // A core reset withdraws the request. Before the ERROR point the
          // transfer waits for the core again, so that one which started
          // just after a short reset, on an old view of the core, is not
          // answered with ERROR.
          if (!core_armed_sync) begin
            request <= 1'b0;
            if (settled) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= WAIT;
            end
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            hrdata  <= read_data;
            state   <= IDLE;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held transfer registers
  // The address phase is kept aside, and the registers that the core reads
  // are loaded only as the request rises, when the core is armed and idle.
  always_ff @(posedge hclk) begin
    if (start) begin
      phase_address <= haddr[11:2];
      phase_write   <= hwrite;
    end
    if (state == WAIT && linked && !acknowledge_sync && core_active_sync) begin
      access_address <= phase_address;
      access_write   <= phase_write;
      access_data    <= hwdata;
    end
  end

  logic unused_inputs;
  assign unused_inputs = &{1'b0, haddr[1:0], htrans[0], hsize};

endmodule
