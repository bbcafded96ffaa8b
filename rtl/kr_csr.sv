// -----------------------------------------------------------------------------
// kr_csr.sv  Configuration registers and event counters
// -----------------------------------------------------------------------------

module kr_csr (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        csr_in_reset,

  // Access from the CSR clock domain
  input  logic        req_toggle,
  input  logic        req_write,
  // Registers are decoded by word, so the byte offset is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // Configuration
  output logic [39:0] window_base,
  output logic [39:0] window_limit,
  output logic [15:0] age_threshold,

  // Status
  input  logic        init_done,
  input  logic        idle,

  // Counter pulses
  input  logic        cnt_request,
  input  logic        cnt_hit,
  input  logic        cnt_miss,
  input  logic        cnt_window_error,
  input  logic        cnt_event,
  input  logic        cnt_writeback,
  input  logic        cnt_stray_fill,
  input  logic [1:0]  cnt_excess_credit
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  AddrId            = 10'h000;
  localparam logic [9:0]  AddrStatus        = 10'h001;
  localparam logic [9:0]  AddrWindowBaseLo  = 10'h004;
  localparam logic [9:0]  AddrWindowBaseHi  = 10'h005;
  localparam logic [9:0]  AddrWindowLimitLo = 10'h006;
  localparam logic [9:0]  AddrWindowLimitHi = 10'h007;
  localparam logic [9:0]  AddrEventAge      = 10'h008;
  localparam logic [9:0]  AddrCounterClear  = 10'h00C;
  localparam logic [9:0]  AddrCounterFirst  = 10'h010;
  localparam logic [9:0]  AddrCounterLast   = 10'h017;

  localparam logic [31:0] BlockId           = 32'h4B52_0002;
  localparam logic [39:0] LimitReset        = 40'hFF_FFFF_FFFF;
  localparam logic [15:0] AgeReset          = 16'h0100;

  localparam int          Counters          = 8;

  // ---------------------------------------------------------------------------
  // Access from the CSR domain
  // ---------------------------------------------------------------------------

  logic       csr_reset_delayed;
  logic       either_in_reset;
  logic       req_seen;
  logic       perform;
  logic [9:0] word;
  logic       counter_word;
  logic       mapped;

  // The CSR reset is stretched by one clk cycle so that the last copy below
  // sees the reset value of req_toggle even for a one-cycle CSR reset.
  always_ff @(posedge clk) begin
    csr_reset_delayed <= csr_in_reset;
  end

  assign either_in_reset = !core_rst_n || csr_in_reset || csr_reset_delayed;
  assign perform         = !either_in_reset && (req_toggle != req_seen);

  // In reset the toggle is copied without an access
  always_ff @(posedge clk) begin
    if (either_in_reset || perform) begin
      req_seen <= req_toggle;
    end
  end

  assign ack_toggle = req_seen;

  assign word         = req_addr[11:2];
  assign counter_word = word >= AddrCounterFirst && word <= AddrCounterLast;
  assign mapped       = word == AddrId
                     || word == AddrStatus
                     || word == AddrWindowBaseLo
                     || word == AddrWindowBaseHi
                     || word == AddrWindowLimitLo
                     || word == AddrWindowLimitHi
                     || word == AddrEventAge
                     || word == AddrCounterClear
                     || counter_word;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [Counters-1:0][31:0] counter;
  logic [31:0]               read_value;
  logic                      fabric_error;

  always_comb begin
    case (word)
      AddrId:            read_value = BlockId;
      AddrStatus:        read_value = {29'd0, fabric_error, idle, init_done};
      AddrWindowBaseLo:  read_value = window_base[31:0];
      AddrWindowBaseHi:  read_value = {24'd0, window_base[39:32]};
      AddrWindowLimitLo: read_value = window_limit[31:0];
      AddrWindowLimitHi: read_value = {24'd0, window_limit[39:32]};
      AddrEventAge:      read_value = {16'd0, age_threshold};
      default:           read_value = counter_word ? counter[word[2:0]] : 32'd0;
    endcase
  end

  // An access dropped by a reset is answered with an error
  always_ff @(posedge clk) begin
    if (perform) begin
      ack_rdata <= (mapped && !req_write) ? read_value : 32'd0;
      ack_error <= !mapped;
    end else if (either_in_reset) begin
      ack_rdata <= 32'd0;
      ack_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Gated configuration and counters
  // ---------------------------------------------------------------------------

  logic [Counters-2:0]      count_pulse;
  logic [1:0]               excess_step;
  logic [Counters-1:0][1:0] count_step;
  logic                     write_now;
  logic                     block_enable;
  logic                     block_clk;

  // Counts are registered first so that the gate enable comes from flops
  always_ff @(posedge clk) begin
    count_pulse <= {cnt_stray_fill,
                    cnt_writeback,
                    cnt_event,
                    cnt_window_error,
                    cnt_miss,
                    cnt_hit,
                    cnt_request};
    excess_step <= cnt_excess_credit;
  end

  // Steps of 0 or 1, and 0 to 2 for EXCESS_CREDITS
  always_comb begin
    for (int index = 0; index < Counters - 1; index++) begin
      count_step[index] = {1'b0, count_pulse[index]};
    end
    count_step[Counters-1] = excess_step;
  end

  assign write_now    = perform && req_write;
  assign block_enable = !core_rst_n || write_now || count_pulse != '0 || excess_step != '0;

  kr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // Byte-wise update of a register word
  function automatic logic [31:0] merge(input logic [31:0] current,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return result;
  endfunction

  // Configuration
  always_ff @(posedge block_clk) begin
    if (!core_rst_n) begin
      window_base   <= 40'd0;
      window_limit  <= LimitReset;
      age_threshold <= AgeReset;
    end else if (write_now) begin
      case (word)
        AddrWindowBaseLo:  window_base[31:0]   <= merge(window_base[31:0], req_wdata, req_wstrb);
        AddrWindowBaseHi:  window_base[39:32]  <= 8'(merge({24'd0, window_base[39:32]}, req_wdata, req_wstrb));
        AddrWindowLimitLo: window_limit[31:0]  <= merge(window_limit[31:0], req_wdata, req_wstrb);
        AddrWindowLimitHi: window_limit[39:32] <= 8'(merge({24'd0, window_limit[39:32]}, req_wdata, req_wstrb));
        AddrEventAge:      age_threshold       <= 16'(merge({16'd0, age_threshold}, req_wdata, req_wstrb));
        default:           ;
      endcase
    end
  end

  // Counters. A step in the cycle of a clear is counted after the clear.
  logic clear_now;
  logic fabric_count;

  assign clear_now = write_now && word == AddrCounterClear && req_wstrb[0] && req_wdata[0];

  always_ff @(posedge block_clk) begin
    for (int index = 0; index < Counters; index++) begin
      if (!core_rst_n) begin
        counter[index] <= 32'd0;
      end else if (clear_now) begin
        counter[index] <= 32'(count_step[index]);
      end else if (count_step[index] != '0) begin
        counter[index] <= counter[index] + 32'(count_step[index]);
      end
    end
  end

  // Fabric error flag: set at the edge at which STRAY_FILLS or EXCESS_CREDITS
  // counts, cleared with the counters, so a count at the clear edge leaves it
  // set. It is clocked by clk, not by the gated block clock, and updates at
  // the same edges: it changes only where the gate is enabled.
  assign fabric_count = count_pulse[Counters-2] || excess_step != '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fabric_error <= 1'b0;
    end else if (clear_now) begin
      fabric_error <= fabric_count;
    end else if (fabric_count) begin
      fabric_error <= 1'b1;
    end
  end

endmodule
