// -----------------------------------------------------------------------------
// kr_ingress.sv  Request capture, replay merge and admission
// -----------------------------------------------------------------------------

module kr_ingress (
  input  logic                 clk,
  input  logic                 rst_n,
  // request link
  input  logic                 req_valid,
  // Reserved request bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 req_ready,
  // window
  input  logic [39:0]          window_base,
  input  logic [39:0]          window_limit,
  // tag stage
  input  logic                 init_done,
  input  logic                 dirty_pending,
  input  logic [7:0]           op_valid,
  input  logic                 t_miss,
  // miss unit
  input  logic                 fill_closed,
  input  logic                 fill_tag_busy,
  input  logic                 mshr_room_one,
  input  logic                 mshr_room_two,
  input  logic                 slot_room_one,
  input  logic                 slot_room_two,
  output logic [7:0]           a_set,
  output logic [31:0]          a_tag,
  input  logic                 a_line_busy,
  input  logic [3:0]           a_reserved_ways,
  output logic [7:0]           s_set,
  output logic                 claim_a,
  output logic                 claim_s,
  output logic [7:0]           port_set,
  input  logic                 set_full,
  input  logic                 port_set_near,
  input  logic [4:0]           entries_free,
  input  logic [6:0]           slots_free,
  input  logic                 replay_valid,
  input  logic [188:0]         replay_request,
  output logic                 replay_ready,
  output logic                 replay_pending,
  // banks
  input  logic [7:0][2:0]      wbuf_count,
  // event queue
  input  logic [8:0]           event_free_count,
  output logic                 allow_voluntary,
  // response queue
  input  logic                 response_room,
  // T stage
  output logic                 lookup_enable,
  output logic [7:0]           lookup_set,
  output logic                 admit,
  output logic                 t_valid,
  output logic                 t_cache,
  output logic                 t_new,
  output logic [7:0]           t_bank_select,
  output logic [188:0]         t_request,
  // state
  output logic                 pipe_empty,
  output logic                 front_empty,
  output logic                 cnt_request
);

  // Packed request: mask, operand, word address, identifier, opcode
  localparam int RequestBits = 189;

  typedef logic [RequestBits-1:0] request_t;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  request_t port_request;
  logic     accept;

  assign port_request = {req_data[191:64], req_data[60:0]};
  assign accept       = req_valid && req_ready;

  // Skid and A registers
  logic     s_valid;
  request_t s_request;
  logic     a_valid;
  request_t a_request;
  logic     a_leaving;
  logic     a_free;
  logic     s_valid_next;
  logic     s_fresh;
  logic     a_fresh;
  logic     input_room;
  logic     replay_admit;

  assign a_free       = !a_valid || a_leaving;
  assign s_valid_next = !a_free && (s_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid   <= 1'b0;
      a_valid   <= 1'b0;
      s_fresh   <= 1'b0;
      a_fresh   <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      s_valid   <= s_valid_next;
      s_fresh   <= !s_valid && !a_free && accept;
      a_fresh   <= a_free && !s_valid && accept;
      req_ready <= init_done && !s_valid_next && input_room;
      if (a_free) begin
        a_valid <= s_valid || accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!s_valid) begin
      s_request <= port_request;
    end
    if (a_free) begin
      a_request <= s_valid ? s_request : port_request;
    end
  end

  assign a_set    = a_request[28:21];
  assign a_tag    = a_request[60:29];
  assign s_set    = s_request[28:21];
  assign port_set = req_data[28:21];

  // Input room
  // A request is taken only when an entry, a replay slot and a way of its
  // set would be left for it even if it and every request taken before it
  // missed. Requests in T, A and the skid register and the one taken at
  // this edge are such claims. Any set could come next, so no set may be
  // full with its claims, and the request taken now must not find its set
  // nearly full.
  logic       claim_t;
  logic [2:0] claims;
  logic       claims_alike;
  logic       port_full;

  assign claim_t      = t_new;
  assign claim_a      = a_valid;
  assign claim_s      = s_valid;
  assign claims       = 3'(claim_t) + 3'(claim_a) + 3'(claim_s) + 3'(accept);
  assign claims_alike = claim_t && claim_a && claim_s
                     && t_request[28:21] == a_set
                     && s_set == a_set;
  assign port_full    = accept && (port_set_near || (claims_alike && port_set == a_set));
  assign input_room   = 5'(claims) < entries_free
                     && 7'(claims) < slots_free
                     && !set_full
                     && !port_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_request <= 1'b0;
    end else begin
      cnt_request <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  // The request taken at the last edge is checked in this cycle, against
  // the window of this cycle, and the result stays with it. This keeps the
  // compare off the port path.
  function automatic logic at_least(input logic [39:0] value, input logic [39:0] bound);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {24'd0, value & ~bound};
    equal   = {{24{1'b1}}, ~(value ^ bound)};
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        greater[index] = greater[2*index+1] | (equal[2*index+1] & greater[2*index]);
        equal[index]   = equal[2*index+1] & equal[2*index];
      end
    end
    return greater[0] | equal[0];
  endfunction

  logic [39:0] fresh_line;
  logic        fresh_in_window;
  logic        s_in_window;
  logic        a_in_window;
  logic        s_window_kept;
  logic        a_window_kept;

  assign fresh_line      = s_fresh ? s_request[60:21] : a_request[60:21];
  assign fresh_in_window = at_least(fresh_line, window_base) && at_least(window_limit, fresh_line);
  assign s_in_window     = s_fresh ? fresh_in_window : s_window_kept;
  assign a_in_window     = a_fresh ? fresh_in_window : a_window_kept;

  always_ff @(posedge clk) begin
    s_window_kept <= s_in_window;
    a_window_kept <= a_free ? s_in_window : a_in_window;
  end


  // ---------------------------------------------------------------------------
  // Replay register
  // ---------------------------------------------------------------------------

  logic     p_valid;
  request_t p_request;

  // A replay arrives only when the previous one has left P.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= replay_valid || (p_valid && !admit);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      p_request <= replay_request;
    end
  end

  assign replay_ready   = !p_valid || replay_admit;
  assign replay_pending = p_valid;

  // ---------------------------------------------------------------------------
  // Candidate for T
  // ---------------------------------------------------------------------------

  // Replays go ahead of new requests.
  request_t   candidate;
  logic [7:0] candidate_bank;
  logic       admit_cache;

  assign candidate      = p_valid ? p_request : a_request;
  assign candidate_bank = 8'b1 << candidate[20:18];
  assign lookup_set     = candidate[28:21];
  assign lookup_enable  = p_valid || a_valid;

  // ---------------------------------------------------------------------------
  // Claims of the operations in T to W
  // ---------------------------------------------------------------------------

  // Bank operations in H, R and M, following the one-hot broadcast
  logic [7:0] h_bank;
  logic [7:0] r_bank;
  logic [7:0] m_bank;
  logic       w_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_bank <= '0;
      r_bank <= '0;
      m_bank <= '0;
      w_live <= 1'b0;
    end else begin
      h_bank <= op_valid;
      r_bank <= h_bank;
      m_bank <= r_bank;
      w_live <= m_bank != '0;
    end
  end

  // Write-buffer room per bank
  // Buffered words plus operations in H to M, plus the one in T when it
  // may go to that bank, must leave an entry for one more.
  logic [7:0] bank_room;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_room[bank] = 4'(wbuf_count[bank])
                      + 4'(h_bank[bank])
                      + 4'(r_bank[bank])
                      + 4'(m_bank[bank])
                      + 4'(t_bank_select[bank]) <= 4'd5;
    end
  end

  // Event-queue reservation
  // Every cache operation from T until its event reaches the coalescer may
  // force one departure. event_need holds the reservation plus two, for a
  // same-cycle admission and a same-cycle voluntary departure. Admission
  // and park come late in the cycle, so they only select among sums formed
  // early.
  logic [3:0] event_need;
  logic [3:0] event_kept;
  logic       event_room;

  assign event_kept = event_need - 4'(w_live);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_need <= 4'd2;
    end else if (admit_cache && !t_miss) begin
      event_need <= event_kept + 4'd1;
    end else if (!admit_cache && t_miss) begin
      event_need <= event_kept - 4'd1;
    end else begin
      event_need <= event_kept;
    end
  end

  assign event_room = event_free_count >= 9'(event_need);

  // Voluntary departures use a registered grant, one cycle old. Two more
  // entries cover the admission and departure of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow_voluntary <= 1'b0;
    end else begin
      allow_voluntary <= event_free_count >= 9'(event_need) + 9'd2;
    end
  end

  // Ways of the A set
  // The new request in T may still reserve a way of the same set.
  logic       same_set;
  logic [2:0] reserved_count;
  logic       way_room;

  assign same_set       = t_new && t_request[28:21] == a_set;
  assign reserved_count = 3'(a_reserved_ways[0])
                        + 3'(a_reserved_ways[1])
                        + 3'(a_reserved_ways[2])
                        + 3'(a_reserved_ways[3]);
  assign way_room       = reserved_count + 3'(same_set) <= 3'd3;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  // A window error keeps the order of its line, so it waits at A while a
  // miss entry or the new request in T holds the line. Once the entry is
  // idle its replays have left P, and A is closed while they do.
  logic line_waits;

  assign line_waits = a_line_busy || (t_new && t_request[60:21] == a_request[60:21]);

  logic bank_ok;
  logic cache_ok;
  logic miss_ok;
  logic replay_ok;
  logic new_ok;

  assign bank_ok   = (bank_room & candidate_bank) != '0;
  assign cache_ok  = bank_ok && event_room;
  assign miss_ok   = (t_new ? mshr_room_two : mshr_room_one)
                  && (t_new ? slot_room_two : slot_room_one)
                  && way_room;
  assign replay_ok = cache_ok && !fill_tag_busy;
  assign new_ok    = a_valid && !fill_closed && (a_in_window ? cache_ok && miss_ok : !line_waits);

  // The replay path alone feeds the replay buffer's read, not the longer
  // checks of A.
  assign replay_admit = !dirty_pending && response_room && replay_ok;
  assign admit        = p_valid ? replay_admit : !dirty_pending && response_room && new_ok;
  assign admit_cache  = admit && (p_valid || a_in_window);
  assign a_leaving    = admit && !p_valid;

  // ---------------------------------------------------------------------------
  // T register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid       <= 1'b0;
      t_cache       <= 1'b0;
      t_new         <= 1'b0;
      t_bank_select <= '0;
    end else begin
      t_valid       <= admit;
      t_cache       <= admit_cache;
      t_new         <= admit_cache && !p_valid;
      t_bank_select <= candidate_bank & {8{admit_cache}};
    end
  end

  always_ff @(posedge clk) begin
    t_request <= candidate;
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  assign pipe_empty  = !t_valid && h_bank == '0 && r_bank == '0 && m_bank == '0;
  assign front_empty = !s_valid && !a_valid && !p_valid;

endmodule
