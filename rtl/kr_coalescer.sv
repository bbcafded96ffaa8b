// -----------------------------------------------------------------------------
// kr_coalescer.sv  Event coalescing window of one bank
// -----------------------------------------------------------------------------

module kr_coalescer #(
  parameter int ENTRIES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_valid,
  input  logic [42:0] evt_word_addr,
  input  logic [63:0] evt_bits,
  input  logic [15:0] age_threshold,
  input  logic        flush,
  input  logic        allow_voluntary,
  output logic        dep_valid,
  output logic        dep_forced,
  output logic [42:0] dep_word_addr,
  output logic [63:0] dep_bits,
  input  logic        dep_grant,
  output logic        empty
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [42:0]        entry_word_addr [ENTRIES];
  logic [63:0]        entry_bits [ENTRIES];
  logic [15:0]        entry_age [ENTRIES];
  logic [ENTRIES-1:0] entry_aged;

  // older[i][j] is set when entry i was allocated before entry j
  logic [ENTRIES-1:0] older [ENTRIES];

  // One-hot pointer to the oldest valid entry, zero when the window is empty
  logic [ENTRIES-1:0] oldest;

  logic               storage_clk;

  // ---------------------------------------------------------------------------
  // Order and room
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] second;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] target;
  logic               full;

  // Oldest entry once the current oldest has left
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      second[entry] = entry_valid[entry] & !oldest[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          second[entry] = second[entry] & (!entry_valid[other] | oldest[other] | older[entry][other]);
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_free[entry] = !entry_valid[entry];
      for (int lower = 0; lower < entry; lower++) begin
        first_free[entry] = first_free[entry] & entry_valid[lower];
      end
    end
  end

  assign full   = &entry_valid;
  assign target = full ? oldest : first_free;

  // ---------------------------------------------------------------------------
  // Address match
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] match;
  logic               any_match;
  logic               oldest_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] && entry_word_addr[entry] == evt_word_addr;
    end
  end

  assign any_match    = match != '0;
  assign oldest_match = (match & oldest) != '0;

  // ---------------------------------------------------------------------------
  // Departure
  // ---------------------------------------------------------------------------

  // Only the oldest entry is offered. An aged entry makes every older entry
  // aged too, so the oldest aged entry is the oldest entry. The voluntary
  // request comes from registers alone, which keeps the address match off
  // the arbiter's rotation.
  logic voluntary;
  logic forced;
  logic leaving;

  assign voluntary = allow_voluntary
                  && oldest != '0
                  && (flush || (oldest & entry_aged) != '0);

  // An event for the offered entry would merge into a leaving entry. The
  // departure is forced instead, so it never waits for the grant, and the
  // event takes the freed place as a new entry.
  assign forced = evt_valid && ((full && !any_match) || (oldest_match && voluntary));

  assign dep_valid  = voluntary;
  assign dep_forced = forced;

  // The arbiter grants every forced departure, so the window does not wait
  // for the grant to free its own entry.
  assign leaving = forced || (voluntary && dep_grant);

  always_comb begin
    dep_word_addr = '0;
    dep_bits      = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      dep_word_addr = dep_word_addr | (entry_word_addr[entry] & {43{oldest[entry]}});
      dep_bits      = dep_bits | (entry_bits[entry] & {64{oldest[entry]}});
    end
  end

  assign empty = entry_valid == '0;

  // ---------------------------------------------------------------------------
  // Placement
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] renew;
  logic [ENTRIES-1:0] fresh;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] leave;
  logic [ENTRIES-1:0] oldest_if_leaving;
  logic [ENTRIES-1:0] oldest_if_staying;

  assign allocate = {ENTRIES{evt_valid && !any_match}} & target;
  assign renew    = {ENTRIES{evt_valid && voluntary}} & match & oldest;
  assign fresh    = allocate | renew;
  assign merge    = {ENTRIES{evt_valid}} & match & ~renew;
  assign leave    = oldest & {ENTRIES{leaving}};

  // A fresh entry is the youngest, so it becomes the oldest only in an
  // otherwise empty window. Both choices are formed before the late grant
  // selects one.
  assign oldest_if_leaving = second | (fresh & {ENTRIES{second == '0}});
  assign oldest_if_staying = oldest | (fresh & {ENTRIES{oldest == '0}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      oldest      <= '0;
    end else begin
      entry_valid <= fresh | (entry_valid & ~leave);
      oldest      <= leaving ? oldest_if_leaving : oldest_if_staying;
    end
  end

  // Allocation order
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && fresh[other]) begin
          older[entry][other] <= 1'b1;
        end else if (other != entry && fresh[entry]) begin
          older[entry][other] <= 1'b0;
        end
      end
    end
  end

  // Age since allocation
  // entry_age holds the age of the next cycle, so that the aged flag of the
  // next cycle compares registers only. It saturates at its largest value.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fresh[entry]) begin
        entry_age[entry]  <= 16'd1;
        entry_aged[entry] <= age_threshold == '0;
      end else begin
        entry_age[entry]  <= entry_age[entry] + 16'(!(&entry_age[entry]));
        entry_aged[entry] <= entry_age[entry] >= age_threshold;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Only an event writes the storage. A departure clears just its valid bit.
  kr_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (evt_valid),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[entry]) begin
        entry_word_addr[entry] <= evt_word_addr;
      end
      if (fresh[entry] || merge[entry]) begin
        entry_bits[entry] <= evt_bits | (entry_bits[entry] & {64{merge[entry]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The pointer names exactly one valid entry unless the window is empty
  assert property (@(posedge clk) disable iff (!rst_n) entry_valid != '0 |-> $onehot(oldest) && (oldest & ~entry_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) entry_valid == '0 |-> oldest == '0);

endmodule
