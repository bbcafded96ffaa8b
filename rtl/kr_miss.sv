// -----------------------------------------------------------------------------
// kr_miss.sv  Miss entries, replay buffer, fill and writeback
// -----------------------------------------------------------------------------

module kr_miss (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // T stage
  input  logic             t_miss,
  input  logic [188:0]     t_request,
  input  logic [1:0]       victim_way,
  output logic [3:0]       t_reserved_ways,
  // A stage and request input
  input  logic [7:0]       a_set,
  input  logic [31:0]      a_tag,
  output logic             a_line_busy,
  output logic [3:0]       a_reserved_ways,
  input  logic [7:0]       s_set,
  input  logic             claim_t,
  input  logic             claim_a,
  input  logic             claim_s,
  input  logic [7:0]       port_set,
  output logic             set_full,
  output logic             port_set_near,
  output logic [4:0]       entries_free,
  output logic [6:0]       slots_free,
  output logic             mshr_room_one,
  output logic             mshr_room_two,
  output logic             slot_room_one,
  output logic             slot_room_two,
  // replay
  input  logic             replay_ready,
  input  logic             replay_pending,
  output logic             replay_valid,
  output logic [188:0]     replay_request,
  // fill sequence
  input  logic             pipe_empty,
  input  logic             dirty_pending,
  output logic             fill_closed,
  output logic             fill_tag_busy,
  output logic             fill_access,
  output logic             fill_invalidate,
  output logic             fill_install,
  output logic [7:0]       fill_set,
  output logic [1:0]       fill_way,
  output logic [31:0]      fill_tag,
  input  logic             victim_valid,
  input  logic             victim_dirty,
  input  logic [31:0]      victim_tag,
  // banks
  input  logic [7:0]       query_match,
  output logic             victim_read,
  output logic             fill_write,
  output logic [7:0][63:0] fill_word,
  input  logic [7:0][63:0] victim_word,
  // miss link
  output logic             miss_valid,
  output logic [39:0]      miss_addr,
  output logic [3:0]       miss_id,
  input  logic             miss_credit,
  // fill link
  input  logic             fill_valid,
  input  logic [3:0]       fill_id,
  input  logic [511:0]     fill_data,
  output logic             fill_credit,
  // writeback link
  output logic             wb_valid,
  output logic [39:0]      wb_addr,
  output logic [511:0]     wb_data,
  input  logic             wb_credit,
  // state and counts
  output logic             empty,
  output logic             cnt_miss,
  output logic             cnt_stray_fill,
  output logic [1:0]       cnt_excess_credit
);

  localparam int Entries     = 16;
  localparam int Slots       = 64;
  localparam int RequestBits = 189;

  typedef enum logic [1:0] {
    EntryIdle,
    EntrySend,
    EntryWait,
    EntryFill
  } entry_state_t;

  typedef enum logic [2:0] {
    SequenceIdle,
    SequenceDrain,
    SequenceInvalidate,
    SequenceInstall,
    SequenceReplay
  } sequence_state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  entry_state_t    entry_state [Entries];
  logic [39:0]     entry_line  [Entries];
  logic [1:0]      entry_way   [Entries];
  logic [5:0]      entry_head  [Entries];
  logic [5:0]      entry_tail  [Entries];
  logic [Entries-1:0] entry_busy;
  logic [2:0]      entry_peers [Entries];

  logic [Slots-1:0] slot_free;
  logic [5:0]       slot_low;
  logic [5:0]       slot_link [Slots];

  sequence_state_t sequence_state;
  logic [3:0]      sequence_entry;
  logic [5:0]      sequence_tail;
  logic            sequence_end;

  logic            park_valid;
  logic            park_append;
  logic [5:0]      park_slot;
  logic [5:0]      park_after;
  logic [RequestBits-1:0] park_request;

  logic            replay_read;
  logic            replay_more;
  logic [5:0]      replay_pointer;
  logic [5:0]      replay_slot;
  // Bits 255:189 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]    replay_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]      fill_entry_valid;
  logic [1:0][3:0] fill_entry_id;
  logic [1:0][511:0] fill_entry_data;
  logic            fill_pop;
  logic            stray;
  logic            fill_accept;
  logic            fresh_valid;
  logic            fresh_slot;
  logic [3:0]      fresh_id;
  logic            fresh_legit;

  logic [1:0]      wb_entry_valid;
  logic [1:0][39:0]  wb_entry_line;
  logic [1:0][511:0] wb_entry_data;
  logic            wb_push;
  logic            wb_room;

  logic            candidate_valid;
  logic [3:0]      candidate_entry;
  logic [39:0]     candidate_line;
  logic            miss_send;

  // ---------------------------------------------------------------------------
  // Entry lookups
  // ---------------------------------------------------------------------------

  logic [39:0]        t_line;
  logic [7:0]         t_set;
  logic [Entries-1:0] t_match;
  logic               t_match_any;
  logic [5:0]         t_match_tail;
  logic [3:0]         free_entry;

  assign t_line = t_request[60:21];
  assign t_set  = t_request[28:21];

  logic [Entries-1:0] t_set_match;
  logic [Entries-1:0] a_set_match;
  logic [Entries-1:0] a_line_match;
  logic [Entries-1:0] s_set_match;

  always_comb begin
    t_reserved_ways = '0;
    a_reserved_ways = '0;
    t_match_tail    = '0;
    for (int entry = 0; entry < Entries; entry++) begin
      entry_busy[entry]  = entry_state[entry] != EntryIdle;
      t_match[entry]     = entry_busy[entry] && entry_line[entry] == t_line;
      t_set_match[entry] = entry_busy[entry] && entry_line[entry][7:0] == t_set;
      a_set_match[entry] = entry_busy[entry] && entry_line[entry][7:0] == a_set;
      a_line_match[entry] = a_set_match[entry] && entry_line[entry][39:8] == a_tag;
      s_set_match[entry] = entry_busy[entry] && entry_line[entry][7:0] == s_set;
      if (t_set_match[entry]) begin
        t_reserved_ways = t_reserved_ways | (4'b0001 << entry_way[entry]);
      end
      if (a_set_match[entry]) begin
        a_reserved_ways = a_reserved_ways | (4'b0001 << entry_way[entry]);
      end
      t_match_tail = t_match_tail | (entry_tail[entry] & {6{t_match[entry]}});
    end
  end

  assign t_match_any = t_match != '0;
  assign a_line_busy = a_line_match != '0;

  // Lowest idle entry
  always_comb begin
    free_entry = '0;
    for (int entry = Entries - 1; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        free_entry = 4'(entry);
      end
    end
  end

  // Lowest free replay slot
  // The slot taken at the last edge is marked used only now, from the park
  // register, so it is masked here.
  logic [Slots-1:0] slot_open;

  always_comb begin
    slot_open = slot_free;
    if (park_valid) begin
      slot_open[park_slot] = 1'b0;
    end
    slot_low = '0;
    for (int slot = Slots - 1; slot >= 0; slot--) begin
      if (slot_open[slot]) begin
        slot_low = 6'(slot);
      end
    end
  end

  assign mshr_room_one = entries_free != '0;
  assign mshr_room_two = entries_free >= 5'd2;
  assign slot_room_one = slots_free != '0;
  assign slot_room_two = slots_free >= 7'd2;

  // ---------------------------------------------------------------------------
  // Park at H
  // ---------------------------------------------------------------------------

  // Every park takes one slot. The list links are flops, so that a park
  // writes only its own slot of the buffer.
  logic allocate;

  assign allocate = t_miss && !t_match_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= t_miss;
    end
  end

  always_ff @(posedge clk) begin
    park_append  <= t_match_any;
    park_slot    <= slot_low;
    park_after   <= t_match_tail;
    park_request <= t_request;
  end

  // A link is read only by a replay, long after the park register has
  // drained, so it is written from there.
  always_ff @(posedge clk) begin
    if (park_valid && park_append) begin
      slot_link[park_after] <= park_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_miss <= 1'b0;
    end else begin
      cnt_miss <= t_miss;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry table
  // ---------------------------------------------------------------------------

  logic [3:0] fill_head_id;

  assign fill_head_id = fill_entry_id[0];

  // The park comes late in the cycle, so it is the last select of every
  // write below.
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic target;

    assign target = !t_match_any && free_entry == 4'(entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[entry] <= EntryIdle;
      end else if (miss_send && candidate_entry == 4'(entry)) begin
        entry_state[entry] <= EntryWait;
      end else if (fresh_valid && fresh_legit && fresh_id == 4'(entry)) begin
        entry_state[entry] <= EntryFill;
      end else if (sequence_end && sequence_entry == 4'(entry)) begin
        entry_state[entry] <= EntryIdle;
      end else if (t_miss && target) begin
        entry_state[entry] <= EntrySend;
      end
    end

    always_ff @(posedge clk) begin
      if (t_miss && target) begin
        entry_line[entry] <= t_line;
        entry_way[entry]  <= victim_way;
        entry_head[entry] <= slot_low;
        entry_tail[entry] <= slot_low;
      end else if (t_miss && t_match[entry]) begin
        entry_tail[entry] <= slot_low;
      end
    end
  end

  // Set occupancy
  // Each busy entry counts the busy entries of its set, itself included.
  // With the requests taken but not yet parked (claims), a set is full at
  // four and nearly full at three. Allocations stop during a fill
  // sequence, so an allocation and a release never meet.
  logic [2:0]         taken_ways;
  logic [Entries-1:0] end_set_match;
  logic [Entries-1:0] set_near;
  logic [Entries-1:0] set_at_four;
  logic [Entries-1:0] port_match;

  assign taken_ways = 3'(t_reserved_ways[0])
                    + 3'(t_reserved_ways[1])
                    + 3'(t_reserved_ways[2])
                    + 3'(t_reserved_ways[3]);

  always_comb begin
    for (int entry = 0; entry < Entries; entry++) begin
      logic [2:0] claimed;
      claimed = 3'(claim_t && t_set_match[entry])
              + 3'(claim_a && a_set_match[entry])
              + 3'(claim_s && s_set_match[entry]);
      end_set_match[entry] = entry_busy[entry] && entry_line[entry][7:0] == fill_set;
      set_near[entry]      = entry_busy[entry] && 4'(entry_peers[entry]) + 4'(claimed) >= 4'd3;
      set_at_four[entry]   = entry_busy[entry] && 4'(entry_peers[entry]) + 4'(claimed) >= 4'd4;
      port_match[entry]    = entry_line[entry][7:0] == port_set;
    end
  end

  // The allocation is the last select, as in the table.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < Entries; entry++) begin
      if (sequence_end && end_set_match[entry]) begin
        entry_peers[entry] <= entry_peers[entry] - 3'd1;
      end else if (allocate) begin
        if (free_entry == 4'(entry)) begin
          entry_peers[entry] <= taken_ways + 3'd1;
        end else if (t_set_match[entry]) begin
          entry_peers[entry] <= entry_peers[entry] + 3'd1;
        end
      end
    end
  end

  assign set_full      = set_at_four != '0;
  assign port_set_near = (set_near & port_match) != '0;

  // Entry count, with the park as the last select
  logic [4:0] entries_kept;

  assign entries_kept = entries_free + 5'(sequence_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_free <= 5'(Entries);
    end else begin
      entries_free <= allocate ? entries_kept - 5'd1 : entries_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay slots
  // ---------------------------------------------------------------------------

  logic       replay_arrival;
  logic [6:0] slots_kept;

  assign replay_arrival = replay_valid;
  assign slots_kept     = slots_free + 7'(replay_arrival);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free  <= '1;
      slots_free <= 7'(Slots);
    end else begin
      for (int slot = 0; slot < Slots; slot++) begin
        if (replay_arrival && replay_slot == 6'(slot)) begin
          slot_free[slot] <= 1'b1;
        end else if (park_valid && park_slot == 6'(slot)) begin
          slot_free[slot] <= 1'b0;
        end
      end
      slots_free <= t_miss ? slots_kept - 7'd1 : slots_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay buffer
  // ---------------------------------------------------------------------------

  // Parks and replays never meet: replays run only after the pipeline and
  // the park register have drained.
  kr_ram_64x256 u_replay (
    .clk          (clk),
    .chip_enable  (park_valid || replay_read),
    .write_enable (park_valid),
    .address      (park_valid ? park_slot : replay_pointer),
    .write_data   ({67'd0, park_request}),
    .read_data    (replay_entry)
  );

  // One replay every two cycles: a read is issued only when P can take its
  // word at the next edge, and the word is valid only then.
  logic replay_active;

  assign replay_active = sequence_state == SequenceInvalidate
                      || sequence_state == SequenceInstall
                      || sequence_state == SequenceReplay;
  assign replay_read   = replay_active
                      && replay_more
                      && !replay_valid
                      && replay_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_more  <= 1'b0;
    end else begin
      replay_valid <= replay_read;
      if (sequence_state == SequenceDrain) begin
        replay_more <= 1'b1;
      end else if (replay_read && replay_pointer == sequence_tail) begin
        replay_more <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_state == SequenceDrain) begin
      replay_pointer <= entry_head[sequence_entry];
    end else if (replay_read) begin
      replay_pointer <= slot_link[replay_pointer];
    end
    if (replay_read) begin
      replay_slot <= replay_pointer;
    end
  end

  assign replay_request = replay_entry[RequestBits-1:0];

  // ---------------------------------------------------------------------------
  // Fill buffer
  // ---------------------------------------------------------------------------

  // Two entries, oldest in entry 0. A free entry samples the port every
  // cycle, so the port is registered before any use.
  logic [1:0] kept_valid;

  assign kept_valid = fill_pop ? {1'b0, fill_entry_valid[1]} : fill_entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry_valid <= '0;
    end else begin
      fill_entry_valid[0] <= kept_valid[0] || fill_valid;
      fill_entry_valid[1] <= kept_valid[1] || (kept_valid[0] && fill_valid);
    end
  end

  // Line storage, clocked only when an entry loads
  logic [1:0] fill_load;
  logic [1:0] fill_clk;
  logic       fill_shift;

  assign fill_shift   = fill_pop && fill_entry_valid[1];
  assign fill_load[0] = fill_shift || !kept_valid[0];
  assign fill_load[1] = !kept_valid[1];

  for (genvar entry = 0; entry < 2; entry++) begin : g_fill_gate
    kr_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[entry])
    );
  end

  always_ff @(posedge fill_clk[0]) begin
    fill_entry_id[0]   <= fill_shift ? fill_entry_id[1] : fill_id;
    fill_entry_data[0] <= fill_shift ? fill_entry_data[1] : fill_data;
  end

  always_ff @(posedge fill_clk[1]) begin
    fill_entry_id[1]   <= fill_id;
    fill_entry_data[1] <= fill_data;
  end

  // Fill check
  // A fill is checked against its entry in the cycle after it lands, and
  // the entry then counts it as received. The result moves with the fill.
  // A stray fill is counted at once but leaves only from the head.
  logic [1:0] fill_checked;
  logic [1:0] fill_legit;
  logic [1:0] kept_checked;
  logic [1:0] kept_legit;
  logic       fresh_position;

  assign fresh_id       = fresh_slot ? fill_entry_id[1] : fill_entry_id[0];
  assign fresh_legit    = entry_state[fresh_id] == EntryWait;
  assign fresh_position = fresh_slot && !fill_pop;
  assign kept_checked   = fill_pop ? {1'b0, fill_checked[1]} : fill_checked;
  assign kept_legit     = fill_pop ? {1'b0, fill_legit[1]} : fill_legit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid  <= 1'b0;
      fresh_slot   <= 1'b0;
      fill_checked <= '0;
      fill_legit   <= '0;
    end else begin
      fresh_valid  <= fill_valid;
      fresh_slot   <= kept_valid[0];
      fill_checked <= kept_checked;
      fill_legit   <= kept_legit;
      if (fresh_valid) begin
        fill_checked[fresh_position] <= 1'b1;
        fill_legit[fresh_position]   <= fresh_legit;
      end
    end
  end

  // Head of the buffer
  // A fill starts its sequence only with a writeback entry free, so that
  // A stays open while writeback credits are withheld. Until the victim
  // is captured only writebacks leave, so the entry stays free.
  assign stray       = sequence_state == SequenceIdle
                    && fill_entry_valid[0]
                    && fill_checked[0]
                    && !fill_legit[0];
  assign fill_accept = sequence_state == SequenceIdle
                    && fill_entry_valid[0]
                    && fill_checked[0]
                    && fill_legit[0]
                    && wb_room;
  assign fill_pop    = stray || sequence_state == SequenceInstall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit    <= 1'b0;
      cnt_stray_fill <= 1'b0;
    end else begin
      fill_credit    <= fill_pop;
      cnt_stray_fill <= fresh_valid && !fresh_legit;
    end
  end

  assign fill_word = fill_entry_data[0];

  // ---------------------------------------------------------------------------
  // Fill sequence
  // ---------------------------------------------------------------------------

  logic        drain_done;
  logic        victim_keep;
  logic [39:0] victim_line;
  logic        capture_pending;

  assign sequence_end  = sequence_state == SequenceReplay
                      && !replay_more
                      && !replay_valid
                      && !replay_pending;

  // The drain check takes two registered steps to keep the bank query off
  // a long path. With A closed, a quiet pipeline stays quiet and the banks
  // gain no word of the line, so the samples stay true.
  logic quiet_sample;
  logic query_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_sample <= 1'b0;
      query_sample <= 1'b0;
      drain_done   <= 1'b0;
    end else begin
      quiet_sample <= sequence_state == SequenceDrain
                   && pipe_empty
                   && !dirty_pending
                   && !park_valid;
      query_sample <= sequence_state == SequenceDrain && query_match == '0;
      drain_done   <= sequence_state == SequenceDrain
                   && quiet_sample
                   && query_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SequenceIdle;
    end else begin
      case (sequence_state)
        SequenceIdle: begin
          if (fill_accept) begin
            sequence_state <= SequenceDrain;
          end
        end
        SequenceDrain: begin
          if (drain_done) begin
            sequence_state <= SequenceInvalidate;
          end
        end
        SequenceInvalidate: begin
          sequence_state <= SequenceInstall;
        end
        SequenceInstall: begin
          sequence_state <= SequenceReplay;
        end
        default: begin
          if (sequence_end) begin
            sequence_state <= SequenceIdle;
          end
        end
      endcase
    end
  end

  // Line and way of the entry, copied so that the banks and tags see flops.
  // The tail is copied while draining, after the last park to the entry.
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      sequence_entry <= fill_head_id;
      fill_set       <= entry_line[fill_head_id][7:0];
      fill_tag       <= entry_line[fill_head_id][39:8];
      fill_way       <= entry_way[fill_head_id];
    end
    if (sequence_state == SequenceDrain) begin
      sequence_tail <= entry_tail[sequence_entry];
    end
  end

  // Victim of the line, read in the cycle after the drain
  always_ff @(posedge clk) begin
    if (sequence_state == SequenceInvalidate) begin
      victim_keep <= victim_valid && victim_dirty;
      victim_line <= {victim_tag, fill_set};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= sequence_state == SequenceInstall && victim_keep;
    end
  end

  assign fill_closed     = sequence_state != SequenceIdle;
  assign fill_access     = sequence_state == SequenceDrain
                        || sequence_state == SequenceInvalidate
                        || sequence_state == SequenceInstall;
  assign fill_tag_busy   = fill_access;
  assign fill_invalidate = sequence_state == SequenceInvalidate;
  assign fill_install    = sequence_state == SequenceInstall;
  assign victim_read     = sequence_state == SequenceInvalidate;
  assign fill_write      = sequence_state == SequenceInstall;

  // ---------------------------------------------------------------------------
  // Writeback buffer
  // ---------------------------------------------------------------------------

  // Two entries, oldest in entry 0, which drives the port while it is sent.
  logic       wb_pop;
  logic [1:0] wb_kept;
  logic [2:0] wb_credits;
  logic       wb_credit_in;
  logic       wb_send;
  logic       wb_excess;

  assign wb_push = capture_pending;
  assign wb_pop  = wb_valid;
  assign wb_kept = wb_pop ? {1'b0, wb_entry_valid[1]} : wb_entry_valid;
  assign wb_room = !wb_entry_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_entry_valid <= '0;
    end else begin
      wb_entry_valid[0] <= wb_kept[0] || wb_push;
      wb_entry_valid[1] <= wb_kept[1] || (wb_kept[0] && wb_push);
    end
  end

  // Line storage, clocked only when an entry loads
  logic [1:0] wb_load;
  logic [1:0] wb_clk;
  logic       wb_shift;

  assign wb_shift   = wb_pop && wb_entry_valid[1];
  assign wb_load[0] = wb_shift || (!wb_kept[0] && wb_push);
  assign wb_load[1] = wb_kept[0] && wb_push;

  for (genvar entry = 0; entry < 2; entry++) begin : g_wb_gate
    kr_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (wb_clk[entry])
    );
  end

  always_ff @(posedge wb_clk[0]) begin
    wb_entry_line[0] <= wb_shift ? wb_entry_line[1] : victim_line;
    wb_entry_data[0] <= wb_shift ? wb_entry_data[1] : victim_word;
  end

  always_ff @(posedge wb_clk[1]) begin
    wb_entry_line[1] <= victim_line;
    wb_entry_data[1] <= victim_word;
  end

  assign wb_send = wb_entry_valid[0] && !wb_valid && wb_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid     <= 1'b0;
      wb_credit_in <= 1'b0;
      wb_credits   <= 3'd2;
    end else begin
      wb_valid     <= wb_send;
      wb_credit_in <= wb_credit;
      wb_credits   <= wb_credits - 3'(wb_send) + 3'(wb_credit_in && !wb_excess);
    end
  end

  assign wb_excess = wb_credit_in && wb_credits - 3'(wb_send) == 3'd2;
  assign wb_addr   = wb_entry_line[0];
  assign wb_data   = wb_entry_data[0];

  // ---------------------------------------------------------------------------
  // Miss link
  // ---------------------------------------------------------------------------

  // A picked entry waits in the candidate register until a credit is there
  // and no writeback of its line is still waiting to be sent.
  logic [Entries-1:0] send_ready;
  logic               pick_valid;
  logic [3:0]         pick_entry;
  logic               wb_conflict;
  logic [2:0]         miss_credits;
  logic               miss_credit_in;
  logic               miss_excess;

  always_comb begin
    pick_valid = 1'b0;
    pick_entry = '0;
    for (int entry = Entries - 1; entry >= 0; entry--) begin
      send_ready[entry] = entry_state[entry] == EntrySend
                       && !(candidate_valid && candidate_entry == 4'(entry));
      if (send_ready[entry]) begin
        pick_valid = 1'b1;
        pick_entry = 4'(entry);
      end
    end
  end

  assign wb_conflict = (wb_entry_valid[0] && !wb_valid && wb_entry_line[0] == candidate_line)
                    || (wb_entry_valid[1] && wb_entry_line[1] == candidate_line);
  assign miss_send   = candidate_valid && !wb_conflict && miss_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_valid || miss_send) begin
      candidate_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid || miss_send) begin
      candidate_entry <= pick_entry;
      candidate_line  <= entry_line[pick_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid     <= 1'b0;
      miss_credit_in <= 1'b0;
      miss_credits   <= 3'd4;
    end else begin
      miss_valid     <= miss_send;
      miss_credit_in <= miss_credit;
      miss_credits   <= miss_credits - 3'(miss_send) + 3'(miss_credit_in && !miss_excess);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_send) begin
      miss_addr <= candidate_line;
      miss_id   <= candidate_entry;
    end
  end

  assign miss_excess = miss_credit_in && miss_credits - 3'(miss_send) == 3'd4;

  // ---------------------------------------------------------------------------
  // Excess credits
  // ---------------------------------------------------------------------------

  // Both links can bring an excess credit in one cycle, so the count
  // carries 0 to 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_excess_credit <= '0;
    end else begin
      cnt_excess_credit <= 2'(miss_excess) + 2'(wb_excess);
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  assign empty = entries_free == 5'(Entries)
              && fill_entry_valid == '0
              && wb_entry_valid == '0
              && !park_valid
              && sequence_state == SequenceIdle;

endmodule
