// -----------------------------------------------------------------------------
// kr_event_queue.sv  Event arbiter and 256-entry event FIFO
// -----------------------------------------------------------------------------

module kr_event_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        dep_valid,
  input  logic [7:0]        dep_forced,
  input  logic [7:0][42:0]  dep_word_addr,
  input  logic [7:0][63:0]  dep_bits,
  output logic [7:0]        dep_grant,
  output logic [8:0]        free_count,
  output logic              empty,
  output logic              evt_valid,
  output logic [127:0]      evt_data,
  input  logic              evt_ready
);

  localparam int EventBits = 107;
  localparam int Depth     = 256;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  logic [2:0]           last_grant;
  logic [7:0]           requests;
  logic [7:0]           forced_requests;
  logic                 forced_waiting;
  logic                 grant_found;
  logic [2:0]           grant_index;
  logic [EventBits-1:0] grant_event;
  logic                 push;

  // Forced departures first, then every valid entry
  assign forced_requests = dep_valid & dep_forced;
  assign forced_waiting  = forced_requests != '0;
  assign requests        = forced_waiting ? forced_requests : dep_valid;

  // Round-robin from the entry after the last grant
  always_comb begin
    grant_found = 1'b0;
    grant_index = last_grant;
    for (int step = 1; step <= 8; step++) begin
      if (!grant_found && requests[3'(last_grant + 3'(step))]) begin
        grant_found = 1'b1;
        grant_index = 3'(last_grant + 3'(step));
      end
    end
  end

  always_comb begin
    dep_grant = '0;
    dep_grant[grant_index] = grant_found;
  end

  assign push = grant_found;

  // One-hot select of the granted entry
  always_comb begin
    grant_event = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (dep_grant[entry]) begin
        grant_event = grant_event | {dep_word_addr[entry], dep_bits[entry]};
      end
    end
  end

  // Forced grants leave the rotation alone, so that they never delay the
  // voluntary departures by more than their own cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'd7;
    end else if (push && !forced_waiting) begin
      last_grant <= grant_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic       pop;
  logic [8:0] free_count_less;
  logic [8:0] free_count_more;

  assign pop = evt_valid & evt_ready;

  // Both neighbours come from the register alone, which keeps evt_ready and
  // the grant off the adder.
  assign free_count_less = free_count - 9'd1;
  assign free_count_more = free_count + 9'd1;

  // Counts every entry from grant to transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'(Depth);
      empty      <= 1'b1;
    end else begin
      if (push && !pop) begin
        free_count <= free_count_less;
      end else if (pop && !push) begin
        free_count <= free_count_more;
      end
      empty <= !push && (pop ? free_count == 9'(Depth - 1) : empty);
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  // The granted event is registered before the macros, which sit apart from
  // the coalescers.
  logic                 write_valid;
  logic [EventBits-1:0] write_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_event <= grant_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Nothing below changes while the queue is empty, so its clock stops then.
  logic queue_clk;

  kr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (!empty || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  logic [8:0]        write_pointer;
  logic [8:0]        read_pointer;
  logic              storage_ready;
  logic              read;
  logic [1:0][63:0]  low_data;
  // Bits 63:43 of the high macros are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0]  high_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Two halves of 128 addresses, each two macros wide
  for (genvar half = 0; half < 2; half++) begin : g_half
    kr_regfile_128x64 u_low (
      .clk           (queue_clk),
      .read_enable   (read && read_pointer[7] == 1'(half)),
      .read_address  (read_pointer[6:0]),
      .read_data     (low_data[half]),
      .write_enable  (write_valid && write_pointer[7] == 1'(half)),
      .write_address (write_pointer[6:0]),
      .write_data    (write_event[63:0])
    );

    kr_regfile_128x64 u_high (
      .clk           (queue_clk),
      .read_enable   (read && read_pointer[7] == 1'(half)),
      .read_address  (read_pointer[6:0]),
      .read_data     (high_data[half]),
      .write_enable  (write_valid && write_pointer[7] == 1'(half)),
      .write_address (write_pointer[6:0]),
      .write_data    ({21'd0, write_event[EventBits-1:64]})
    );
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and output stages
  // ---------------------------------------------------------------------------

  // A read is issued only when the output register and two skid registers
  // can take it without counting on evt_ready, which keeps the port off the
  // macro inputs. The read word is valid only in the cycle after the read.
  logic                      read_pending;
  logic                      read_half;
  logic [EventBits-1:0]      read_event;
  logic                      output_valid;
  logic [EventBits-1:0]      output_event;
  logic [1:0]                skid_valid;
  logic [1:0][EventBits-1:0] skid_event;
  logic [1:0]                stage_count;
  logic                      load_output;

  assign storage_ready = write_pointer != read_pointer;
  assign stage_count   = 2'(output_valid) + 2'(skid_valid[0]) + 2'(skid_valid[1]) + 2'(read_pending);
  assign read          = storage_ready && stage_count != 2'd3;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 9'(read);
      read_pending <= read;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (read) begin
      read_half <= read_pointer[7];
    end
  end

  assign read_event = {high_data[read_half][EventBits-65:0], low_data[read_half]};

  assign load_output = pop || !output_valid;

  // Output register
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (load_output) begin
      output_valid <= skid_valid[0] || read_pending;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (load_output) begin
      output_event <= skid_valid[0] ? skid_event[0] : read_event;
    end
  end

  // Skid registers, oldest in entry 0
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else if (load_output && skid_valid[0]) begin
      skid_valid[0] <= skid_valid[1] || read_pending;
      skid_valid[1] <= skid_valid[1] && read_pending;
    end else if (!load_output && read_pending) begin
      skid_valid[0] <= 1'b1;
      skid_valid[1] <= skid_valid[0];
    end
  end

  always_ff @(posedge queue_clk) begin
    if (load_output && skid_valid[0]) begin
      skid_event[0] <= skid_valid[1] ? skid_event[1] : read_event;
      skid_event[1] <= read_event;
    end else if (!load_output && read_pending && !skid_valid[0]) begin
      skid_event[0] <= read_event;
    end else if (!load_output && read_pending) begin
      skid_event[1] <= read_event;
    end
  end

  assign evt_valid = output_valid;
  assign evt_data  = {21'd0, output_event};

endmodule
