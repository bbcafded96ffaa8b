// -----------------------------------------------------------------------------
// kr_event_queue.sv  Event arbiter and 256-entry event FIFO
// -----------------------------------------------------------------------------

module kr_event_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        dep_valid,
  input  logic [7:0]        dep_forced,
  input  logic [7:0]        dep_candidate,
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

  logic [7:0]           rotation_mask;
  logic [7:0]           rotation_above;
  logic [7:0]           rotation_pick;
  logic [7:0]           rotation_lower;
  logic [7:0]           rotation_grant;
  logic                 rotation_found;
  logic                 forced_waiting;
  logic [EventBits-1:0] rotation_event;
  logic [EventBits-1:0] forced_event;
  logic                 push;

  // Round-robin over the voluntary requests
  // rotation_mask holds the windows above the last voluntary grant. The
  // lowest request inside the mask wins, else the lowest request. The
  // requests are registered in the windows, so the rotation settles before
  // any forced departure is known.
  assign rotation_above = dep_valid & rotation_mask;
  assign rotation_pick  = rotation_above != '0 ? rotation_above : dep_valid;
  assign rotation_found = dep_valid != '0;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      rotation_lower[entry] = 1'b0;
      for (int lower = 0; lower < entry; lower++) begin
        rotation_lower[entry] = rotation_lower[entry] | rotation_pick[lower];
      end
    end
  end

  assign rotation_grant = rotation_pick & ~rotation_lower;

  // A forced departure comes late from its window's address match and takes
  // only the final selects, which withhold the voluntary grant of its cycle.
  assign forced_waiting = dep_forced != '0;
  assign dep_grant      = forced_waiting ? dep_forced : rotation_grant;
  assign push           = forced_waiting || rotation_found;

  // Departing words
  // A forced departure can only come from the window that takes an event
  // in this cycle, so the registered dep_candidate selects its word early.
  always_comb begin
    rotation_event = '0;
    forced_event   = '0;
    for (int entry = 0; entry < 8; entry++) begin
      rotation_event = rotation_event | ({dep_word_addr[entry], dep_bits[entry]} & {EventBits{rotation_grant[entry]}});
      forced_event   = forced_event | ({dep_word_addr[entry], dep_bits[entry]} & {EventBits{dep_candidate[entry]}});
    end
  end

  // Forced grants leave the rotation alone, so that they never delay the
  // voluntary departures by more than their own cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_mask <= '1;
    end else if (rotation_found && !forced_waiting) begin
      rotation_mask <= rotation_lower;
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
      write_event <= forced_waiting ? forced_event : rotation_event;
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

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // At most one operation per cycle reaches the windows
  assert property (@(posedge clk) disable iff (!rst_n) dep_candidate != '0 |-> $onehot(dep_candidate));
  assert property (@(posedge clk) disable iff (!rst_n) dep_forced != '0 |-> dep_forced == dep_candidate);

  // Admission keeps room for every grant
  assert property (@(posedge clk) disable iff (!rst_n) push |-> free_count != '0);

endmodule
