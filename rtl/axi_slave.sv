// AXI4-Lite slave

module axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [17:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [17:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_reset_n,
  input  logic        hub_busy,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   core_ready;
  logic   write_pending;
  logic   core_done;
  logic   core_failed;
  logic   unused_address_bits;
  logic   write_handshake;
  logic   read_handshake;

  // Accesses are 32-bit, so the byte offset is ignored
  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Take a new access only while the core domain runs and its hub is idle
  assign core_ready = core_reset_n && !hub_busy;
  assign write_pending = s_axi_awvalid || s_axi_wvalid;

  // The readies are high throughout ACCEPT_WRITE and ACCEPT_READ, so the transfer happens at
  // the edge that leaves the state only if its valids are still high. A master that is reset
  // in between drops them: that access never happened and is not forwarded.
  assign write_handshake = s_axi_awvalid && s_axi_wvalid;
  assign read_handshake = s_axi_arvalid;

  // End the wait on a core response, or with an error if the core domain is reset
  assign core_done = response_valid || !core_reset_n;
  assign core_failed = response_error || !core_reset_n;

  // Handshake and response sequence
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      request_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_ready && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= ACCEPT_WRITE;
          end else if (core_ready && !write_pending && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= ACCEPT_READ;
          end
        end

        ACCEPT_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (!write_handshake) begin
            state <= IDLE;
          end else if (!core_reset_n || s_axi_wstrb != 4'hF) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= SLVERR;
            state <= WRITE_RESPONSE;
          end else begin
            request_valid <= 1'b1;
            state <= WAIT_CORE;
          end
        end

        ACCEPT_READ: begin
          s_axi_arready <= 1'b0;
          if (!read_handshake) begin
            state <= IDLE;
          end else if (!core_reset_n) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
            state <= READ_RESPONSE;
          end else begin
            request_valid <= 1'b1;
            state <= WAIT_CORE;
          end
        end

        WAIT_CORE: begin
          request_valid <= 1'b0;
          if (core_done && request_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= core_failed ? SLVERR : OKAY;
            state <= WRITE_RESPONSE;
          end else if (core_done) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= core_failed ? SLVERR : OKAY;
            s_axi_rdata <= core_reset_n ? response_rdata : '0;
            state <= READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the accepted address and data
  always_ff @(posedge axi_clk) begin
    if (state == ACCEPT_WRITE && write_handshake) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[17:2];
      request_wdata <= s_axi_wdata;
    end else if (state == ACCEPT_READ && read_handshake) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[17:2];
    end
  end

endmodule
