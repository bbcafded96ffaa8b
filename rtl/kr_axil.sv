// -----------------------------------------------------------------------------
// kr_axil.sv  AXI4-Lite slave on the CSR clock
// -----------------------------------------------------------------------------

module kr_axil (
  input  logic        csr_clk,
  input  logic        csr_rst_sync_n,
  input  logic        core_in_reset,

  // AXI4-Lite slave
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Access toward the core clock domain
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [2:0] {
    Idle,
    ReadAccept,
    WriteAccept,
    Request,
    Respond
  } state_t;

  state_t state;
  logic   accepting;
  logic   address_done;
  logic   data_done;
  logic   address_now;
  logic   data_now;
  logic   last_write;
  logic   choose_read;
  logic   ack_seen;
  logic   complete;

  // Nothing is accepted while either domain is in reset
  assign accepting = csr_rst_sync_n && !core_in_reset;

  // Alternate when a read and a write wait together
  assign choose_read = axil_arvalid && (!(axil_awvalid || axil_wvalid) || last_write);

  assign address_now = axil_awvalid && axil_awready;
  assign data_now    = axil_wvalid && axil_wready;

  // An access that the core reset drops is acknowledged with an error
  assign complete = ack_toggle != ack_seen;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_sync_n) begin
      state        <= Idle;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
      axil_bvalid  <= 1'b0;
      axil_rvalid  <= 1'b0;
      address_done <= 1'b0;
      data_done    <= 1'b0;
      last_write   <= 1'b0;
      req_toggle   <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (accepting && choose_read) begin
            state        <= ReadAccept;
            axil_arready <= 1'b1;
          end else if (accepting && (axil_awvalid || axil_wvalid)) begin
            state        <= WriteAccept;
            axil_awready <= 1'b1;
            axil_wready  <= 1'b1;
            address_done <= 1'b0;
            data_done    <= 1'b0;
          end
        end

        // Drop the read if arvalid fell, as when the master was reset first
        ReadAccept: begin
          axil_arready <= 1'b0;
          if (axil_arvalid) begin
            state      <= Request;
            last_write <= 1'b0;
            req_toggle <= !req_toggle;
          end else begin
            state <= Idle;
          end
        end

        WriteAccept: begin
          axil_awready <= accepting && !(address_done || address_now);
          axil_wready  <= accepting && !(data_done || data_now);
          if (address_now) begin
            address_done <= 1'b1;
          end
          if (data_now) begin
            data_done <= 1'b1;
          end
          if ((address_done || address_now) && (data_done || data_now)) begin
            state      <= Request;
            last_write <= 1'b1;
            req_toggle <= !req_toggle;
          end
        end

        Request: begin
          if (complete) begin
            state       <= Respond;
            axil_bvalid <= req_write;
            axil_rvalid <= !req_write;
          end
        end

        Respond: begin
          if (axil_bvalid && axil_bready) begin
            axil_bvalid <= 1'b0;
            state       <= Idle;
          end
          if (axil_rvalid && axil_rready) begin
            axil_rvalid <= 1'b0;
            state       <= Idle;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Follows the core side except while an access waits for its answer, so a
  // reset of either domain leaves no stale acknowledge behind.
  always_ff @(posedge csr_clk) begin
    if (state != Request || complete) begin
      ack_seen <= ack_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Access registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge csr_clk) begin
    if (state == ReadAccept) begin
      req_write <= 1'b0;
      req_addr  <= axil_araddr;
    end else if (address_now) begin
      req_write <= 1'b1;
      req_addr  <= axil_awaddr;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (data_now) begin
      req_wdata <= axil_wdata;
      req_wstrb <= axil_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic response_error;

  always_ff @(posedge csr_clk) begin
    if (state == Request && complete) begin
      response_error <= ack_error;
      axil_rdata     <= ack_rdata;
    end
  end

  // OKAY or SLVERR only, so the low bit is a constant
  assign axil_bresp = {response_error, 1'b0};
  assign axil_rresp = {response_error, 1'b0};

endmodule
