// -----------------------------------------------------------------------------
// kr_bank.sv  Data bank read-modify-write pipeline
// -----------------------------------------------------------------------------

module kr_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_expected,
  input  logic [1:0]  op_code,
  input  logic [7:0]  op_set,
  input  logic [1:0]  op_way,
  input  logic [42:0] op_word_addr,
  input  logic [63:0] op_operand,
  input  logic [63:0] op_mask,
  output logic        old_valid,
  output logic [63:0] old_word,
  output logic        evt_valid,
  output logic [42:0] evt_word_addr,
  output logic [63:0] evt_bits,
  output logic [2:0]  wbuf_count,
  input  logic [7:0]  query_set,
  input  logic [1:0]  query_way,
  output logic        query_match,
  output logic        busy,
  input  logic [7:0]  line_set,
  input  logic [1:0]  line_way,
  input  logic        victim_read,
  output logic [63:0] victim_word,
  input  logic        fill_write,
  input  logic [63:0] fill_word
);

  localparam int Ways    = 4;
  localparam int Entries = 6;

  // A word of the bank is named by its set and way
  typedef logic [9:0] key_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic                  bank_clk;
  logic                  bank_enable;

  logic                  h_valid;
  logic [1:0]            h_code;
  key_t                  h_key;
  logic [31:0]           h_tag;
  logic [63:0]           h_operand;
  logic [63:0]           h_mask;

  logic                  r_valid;
  key_t                  r_key;
  logic [31:0]           r_tag;
  logic                  r_forward_m;
  logic [Ways-1:0]       r_read_way;
  logic [Entries-1:0]    r_slot;
  logic [63:0]           r_new_if_one;
  logic [63:0]           r_new_if_zero;

  logic                  m_valid;
  key_t                  m_key;
  logic [31:0]           m_tag;
  logic [63:0]           m_old;
  logic [63:0]           m_new;

  logic [Entries-1:0]    entry_valid;
  key_t                  entry_key [Entries];
  logic [63:0]           entry_data [Entries];
  logic [Entries-1:0]    head;
  logic [Entries-1:0]    tail;

  logic                  victim_pending;
  logic [1:0]            victim_way;

  logic [Ways-1:0][63:0] read_data;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Every register below changes only while an operation, a buffered word
  // or a line access is present, or in reset. The event register needs no
  // term of its own: its word enters the buffer at the same edge, so the
  // clock runs in the cycle that clears it. The bank select of the request
  // in T stands in for op_valid, because op_valid settles only after the way
  // compare, too late for the gate's setup. The clock then also runs for a
  // request that misses, and loads H with h_valid low.
  assign bank_enable = !rst_n
                     || op_expected
                     || h_valid
                     || r_valid
                     || m_valid
                     || entry_valid != '0
                     || victim_read
                     || victim_pending
                     || fill_write;

  kr_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ---------------------------------------------------------------------------
  // H stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= op_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    h_code    <= op_code;
    h_key     <= {op_set, op_way};
    h_tag     <= op_word_addr[42:11];
    h_operand <= op_operand;
    h_mask    <= op_mask;
  end

  // Forwarding compare
  logic               r_match;
  logic               m_match;
  logic [Entries-1:0] entry_match;
  logic               buffer_match;
  logic               h_read;

  assign r_match = r_valid && r_key == h_key;
  assign m_match = m_valid && m_key == h_key;

  always_comb begin
    for (int entry = 0; entry < Entries; entry++) begin
      entry_match[entry] = entry_valid[entry] && entry_key[entry] == h_key;
    end
  end

  assign buffer_match = entry_match != '0;
  assign h_read       = h_valid && !r_match && !m_match && !buffer_match;

  // Operation as a choice per bit
  // The new bit is new_if_one where the old bit is set, else new_if_zero.
  logic [63:0] new_if_one;
  logic [63:0] new_if_zero;

  always_comb begin
    case (h_code)
      2'd0: begin
        new_if_one  = ~h_mask | h_operand;
        new_if_zero = '0;
      end
      2'd1: begin
        new_if_one  = '1;
        new_if_zero = h_operand & h_mask;
      end
      2'd2: begin
        new_if_one  = ~(h_operand & h_mask);
        new_if_zero = h_operand & h_mask;
      end
      default: begin
        new_if_one  = '1;
        new_if_zero = h_mask;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Macro access
  // ---------------------------------------------------------------------------

  // Write buffer head
  logic [1:0]  head_way;
  logic [7:0]  head_set;
  logic [63:0] head_data;
  logic        head_valid;

  always_comb begin
    head_way   = '0;
    head_set   = '0;
    head_data  = '0;
    head_valid = 1'b0;
    for (int entry = 0; entry < Entries; entry++) begin
      head_way   = head_way | (entry_key[entry][1:0] & {2{head[entry]}});
      head_set   = head_set | (entry_key[entry][9:2] & {8{head[entry]}});
      head_data  = head_data | (entry_data[entry] & {64{head[entry]}});
      head_valid = head_valid | (entry_valid[entry] & head[entry]);
    end
  end

  // Merge into the buffer
  logic [Entries-1:0] push_match;
  logic               push_merge;
  logic               head_merge;
  logic               append;
  logic [Entries-1:0] entry_write;

  always_comb begin
    for (int entry = 0; entry < Entries; entry++) begin
      push_match[entry] = entry_valid[entry] && entry_key[entry] == m_key;
    end
  end

  assign push_merge  = push_match != '0;
  assign head_merge  = m_valid && (push_match & head) != '0;
  assign append      = m_valid && !push_merge;
  assign entry_write = {Entries{m_valid}} & (push_match | (tail & {Entries{!push_merge}}));

  // Access per way macro
  // Victim read and fill come first, then the op in H. The head drains only
  // into a macro that no op in H targets, even one that forwards and skips
  // its read, which keeps the forwarding compare off the drain. It never
  // drains while the word in M merges into it, so a merge is never lost, and
  // never in a fill cycle, so the four macros share one write data mux.
  logic              drain_ready;
  logic [Ways-1:0]   line_access;
  logic [Ways-1:0]   fill_access;
  logic [Ways-1:0]   h_access;
  logic [Ways-1:0]   read_access;
  logic [Ways-1:0]   drain_access;
  logic              drain;
  logic [Ways-1:0]   macro_enable;
  logic [Ways-1:0]   macro_write;
  logic [7:0]        macro_address [Ways];
  logic [63:0]       macro_data;

  assign drain_ready = head_valid && !head_merge && !fill_write;
  assign macro_data  = fill_write ? fill_word : head_data;

  for (genvar way = 0; way < Ways; way++) begin : g_way
    assign line_access[way]  = (victim_read || fill_write) && line_way == 2'(way);
    assign fill_access[way]  = fill_write && line_way == 2'(way);
    assign h_access[way]     = h_valid && h_key[1:0] == 2'(way);
    assign read_access[way]  = h_read && h_key[1:0] == 2'(way);
    assign drain_access[way] = drain_ready && head_way == 2'(way) && !line_access[way] && !h_access[way];

    assign macro_enable[way] = line_access[way] || read_access[way] || drain_access[way];
    assign macro_write[way]  = fill_access[way] || drain_access[way];

    always_comb begin
      if (h_access[way]) begin
        macro_address[way] = h_key[9:2];
      end else if (line_access[way]) begin
        macro_address[way] = line_set;
      end else begin
        macro_address[way] = head_set;
      end
    end

    kr_ram_256x64 u_way (
      .clk          (bank_clk),
      .chip_enable  (macro_enable[way]),
      .write_enable (macro_write[way]),
      .address      (macro_address[way]),
      .write_data   (macro_data),
      .read_data    (read_data[way])
    );
  end

  assign drain = drain_access != '0;

  // ---------------------------------------------------------------------------
  // R stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= h_valid;
    end
  end

  // Buffer slot of the forwarded word
  // The buffer holds at most one entry per word, and R reads the word from
  // its slot. The word in M enters its slot at the R edge. No other slot of
  // the word changes at that edge, because the head never drains into the
  // macro that the op in H targets.
  logic [Entries-1:0] slot_next;

  assign slot_next = m_match ? entry_write : entry_match;

  always_ff @(posedge bank_clk) begin
    r_key         <= h_key;
    r_tag         <= h_tag;
    r_forward_m   <= r_match;
    r_read_way    <= {Ways{h_read}} & (Ways'(1) << h_key[1:0]);
    r_slot        <= {Entries{!r_match}} & slot_next;
    r_new_if_one  <= new_if_one;
    r_new_if_zero <= new_if_zero;
  end

  // Old word source
  // The word of the op one ahead comes straight from M (single-cycle loop).
  logic [63:0] base_word;
  logic [63:0] old_next;
  logic [63:0] new_next;

  always_comb begin
    base_word = '0;
    for (int way = 0; way < Ways; way++) begin
      base_word = base_word | (read_data[way] & {64{r_read_way[way]}});
    end
    for (int entry = 0; entry < Entries; entry++) begin
      base_word = base_word | (entry_data[entry] & {64{r_slot[entry]}});
    end
  end

  assign old_next = r_forward_m ? m_new : base_word;
  assign new_next = (old_next & r_new_if_one) | (~old_next & r_new_if_zero);

  // ---------------------------------------------------------------------------
  // M stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    m_key <= r_key;
    m_tag <= r_tag;
    m_old <= old_next;
    m_new <= new_next;
  end

  assign old_valid = m_valid;
  assign old_word  = m_old;

  // ---------------------------------------------------------------------------
  // W stage
  // ---------------------------------------------------------------------------

  logic [63:0] set_bits;

  assign set_bits = m_new & ~m_old;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= m_valid && set_bits != '0;
    end
  end

  always_ff @(posedge bank_clk) begin
    evt_word_addr <= {m_tag, m_key[9:2], 3'(BANK)};
    evt_bits      <= set_bits;
  end

  // Entry count
  logic [2:0] count_kept;
  logic [2:0] count_after_drain;

  assign count_kept        = wbuf_count + 3'(append);
  assign count_after_drain = count_kept - 3'd1;

  // Write buffer control
  // Entries form a ring from head to tail. A merge rewrites its entry in
  // place, so the ring keeps one entry per word.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= Entries'(1);
      tail        <= Entries'(1);
      wbuf_count  <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(head & {Entries{drain}})) | (tail & {Entries{append}});
      wbuf_count  <= drain ? count_after_drain : count_kept;
      if (drain) begin
        head <= {head[Entries-2:0], head[Entries-1]};
      end
      if (append) begin
        tail <= {tail[Entries-2:0], tail[Entries-1]};
      end
    end
  end

  // Write buffer storage
  always_ff @(posedge bank_clk) begin
    for (int entry = 0; entry < Entries; entry++) begin
      if (entry_write[entry]) begin
        entry_key[entry]  <= m_key;
        entry_data[entry] <= m_new;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line access and state
  // ---------------------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      victim_pending <= 1'b0;
    end else begin
      victim_pending <= victim_read;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (victim_read) begin
      victim_way <= line_way;
    end
    if (victim_pending) begin
      victim_word <= read_data[victim_way];
    end
  end

  // Buffer query
  always_comb begin
    query_match = 1'b0;
    for (int entry = 0; entry < Entries; entry++) begin
      query_match = query_match | (entry_valid[entry] && entry_key[entry] == {query_set, query_way});
    end
  end

  assign busy = h_valid || r_valid || m_valid || entry_valid != '0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The gate enable covers every operation
  assert property (@(posedge clk) disable iff (!rst_n) op_valid |-> op_expected);

  // Only the tag of the word address is carried, so the rest must agree
  assert property (@(posedge clk) disable iff (!rst_n) op_valid |-> op_word_addr[10:0] == {op_set, 3'(BANK)});

  // Admission keeps a free entry for every word in flight
  assert property (@(posedge clk) disable iff (!rst_n) append |-> !(&entry_valid));

endmodule
