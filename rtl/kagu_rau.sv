// -----------------------------------------------------------------------------
// kagu_rau.sv  Remote masked-atomic unit, top level
// -----------------------------------------------------------------------------

module kagu_rau #(
  parameter int COALESCE_ENTRIES = 1
) (
  input  logic         clk,
  input  logic         csr_clk,
  input  logic         rst_n,
  input  logic         csr_rst_n,
  input  logic         req_valid,
  input  logic [255:0] req_data,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  input  logic         rsp_ready,
  output logic         evt_valid,
  output logic [127:0] evt_data,
  input  logic         evt_ready,
  output logic         miss_valid,
  output logic [39:0]  miss_addr,
  output logic [3:0]   miss_id,
  input  logic         miss_credit,
  input  logic         fill_valid,
  input  logic [3:0]   fill_id,
  input  logic [511:0] fill_data,
  output logic         fill_credit,
  output logic         wb_valid,
  output logic [39:0]  wb_addr,
  output logic [511:0] wb_data,
  input  logic         wb_credit,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         scan_en,
  // Scan inputs reach the flops only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic              core_rst_n;
  logic              csr_rst_sync_n;

  // register access
  logic              access_toggle;
  logic              access_write;
  logic [11:0]       access_addr;
  logic [31:0]       access_wdata;
  logic [3:0]        access_wstrb;
  logic              access_ack_toggle;
  logic [31:0]       access_ack_rdata;
  logic              access_ack_error;
  logic [39:0]       window_base;
  logic [39:0]       window_limit;
  logic [15:0]       age_threshold;

  // admission
  logic [7:0]        a_set;
  logic [31:0]       a_tag;
  logic              a_line_busy;
  logic [3:0]        a_reserved_ways;
  logic [7:0]        s_set;
  logic              claim_a;
  logic              claim_s;
  logic [7:0]        port_set;
  logic              set_full;
  logic              port_set_near;
  logic [4:0]        entries_free;
  logic [6:0]        slots_free;
  logic              mshr_room_one;
  logic              mshr_room_two;
  logic              slot_room_one;
  logic              slot_room_two;
  logic              response_room;
  logic              allow_voluntary;
  logic              admit;
  logic              lookup_enable;
  logic [7:0]        lookup_set;

  // T stage
  logic              t_valid;
  logic              t_cache;
  logic              t_new;
  logic [7:0]        t_bank_select;
  logic [188:0]      t_request;
  logic              t_miss;
  logic [3:0]        t_reserved_ways;
  logic [1:0]        victim_way;
  logic [7:0]        op_valid;
  logic [1:0]        op_way;
  logic              dirty_pending;
  logic              init_done;

  // replay
  logic              replay_valid;
  logic [188:0]      replay_request;
  logic              replay_ready;
  logic              replay_pending;

  // fill sequence
  logic              fill_closed;
  logic              fill_tag_busy;
  logic              fill_access;
  logic              fill_invalidate;
  logic              fill_install;
  logic [7:0]        fill_set;
  logic [1:0]        fill_way;
  logic [31:0]       fill_tag;
  logic              victim_valid;
  logic              victim_dirty;
  logic [31:0]       victim_tag;
  logic              victim_read;
  logic              fill_write;
  logic [7:0][63:0]  fill_word;
  logic [7:0][63:0]  victim_word;

  // banks
  // The response pipeline knows which operations reach M
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]        old_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][63:0]  old_word;
  logic [7:0]        bank_evt_valid;
  logic [7:0][42:0]  bank_evt_word_addr;
  logic [7:0][63:0]  bank_evt_bits;
  logic [7:0][2:0]   wbuf_count;
  logic [7:0]        query_match;
  logic [7:0]        bank_busy;

  // events
  logic [7:0]        dep_valid;
  logic [7:0]        dep_forced;
  logic [7:0][42:0]  dep_word_addr;
  logic [7:0][63:0]  dep_bits;
  logic [7:0]        dep_grant;
  logic [7:0]        window_empty;
  logic [8:0]        event_free_count;
  logic              event_queue_empty;

  // state and counts
  logic              pipe_empty;
  logic              front_empty;
  logic              response_empty;
  logic              miss_empty;
  logic              flush;
  logic              idle;
  logic              cnt_request;
  logic              cnt_hit;
  logic              cnt_miss;
  logic              cnt_window_error;
  logic              cnt_event;
  logic              cnt_stray_fill;
  logic [1:0]        cnt_excess_credit;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  kr_sync2 u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  kr_sync2 u_csr_reset (
    .clk (csr_clk),
    .d   (csr_rst_n),
    .q   (csr_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  kr_axil u_axil (
    .csr_clk        (csr_clk),
    .csr_rst_sync_n (csr_rst_sync_n),
    .core_in_reset  (!core_rst_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .req_toggle     (access_toggle),
    .req_write      (access_write),
    .req_addr       (access_addr),
    .req_wdata      (access_wdata),
    .req_wstrb      (access_wstrb),
    .ack_toggle     (access_ack_toggle),
    .ack_rdata      (access_ack_rdata),
    .ack_error      (access_ack_error)
  );

  kr_csr u_csr (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .csr_in_reset      (!csr_rst_sync_n),
    .req_toggle        (access_toggle),
    .req_write         (access_write),
    .req_addr          (access_addr),
    .req_wdata         (access_wdata),
    .req_wstrb         (access_wstrb),
    .ack_toggle        (access_ack_toggle),
    .ack_rdata         (access_ack_rdata),
    .ack_error         (access_ack_error),
    .window_base       (window_base),
    .window_limit      (window_limit),
    .age_threshold     (age_threshold),
    .init_done         (init_done),
    .idle              (idle),
    .cnt_request       (cnt_request),
    .cnt_hit           (cnt_hit),
    .cnt_miss          (cnt_miss),
    .cnt_window_error  (cnt_window_error),
    .cnt_event         (cnt_event),
    .cnt_writeback     (wb_valid),
    .cnt_stray_fill    (cnt_stray_fill),
    .cnt_excess_credit (cnt_excess_credit)
  );

  // ---------------------------------------------------------------------------
  // Ingress and admission
  // ---------------------------------------------------------------------------

  kr_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_ready        (req_ready),
    .window_base      (window_base),
    .window_limit     (window_limit),
    .init_done        (init_done),
    .dirty_pending    (dirty_pending),
    .op_valid         (op_valid),
    .t_miss           (t_miss),
    .fill_closed      (fill_closed),
    .fill_tag_busy    (fill_tag_busy),
    .mshr_room_one    (mshr_room_one),
    .mshr_room_two    (mshr_room_two),
    .slot_room_one    (slot_room_one),
    .slot_room_two    (slot_room_two),
    .a_set            (a_set),
    .a_tag            (a_tag),
    .a_line_busy      (a_line_busy),
    .a_reserved_ways  (a_reserved_ways),
    .s_set            (s_set),
    .claim_a          (claim_a),
    .claim_s          (claim_s),
    .port_set         (port_set),
    .set_full         (set_full),
    .port_set_near    (port_set_near),
    .entries_free     (entries_free),
    .slots_free       (slots_free),
    .replay_valid     (replay_valid),
    .replay_request   (replay_request),
    .replay_ready     (replay_ready),
    .replay_pending   (replay_pending),
    .wbuf_count       (wbuf_count),
    .event_free_count (event_free_count),
    .allow_voluntary  (allow_voluntary),
    .response_room    (response_room),
    .lookup_enable    (lookup_enable),
    .lookup_set       (lookup_set),
    .admit            (admit),
    .t_valid          (t_valid),
    .t_cache          (t_cache),
    .t_new            (t_new),
    .t_bank_select    (t_bank_select),
    .t_request        (t_request),
    .pipe_empty       (pipe_empty),
    .front_empty      (front_empty),
    .cnt_request      (cnt_request)
  );

  // ---------------------------------------------------------------------------
  // Tag stage
  // ---------------------------------------------------------------------------

  kr_tag u_tag (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lookup_enable   (lookup_enable),
    .lookup_set      (lookup_set),
    .t_cache         (t_cache),
    .t_new           (t_new),
    .t_tag           (t_request[60:29]),
    .t_set           (t_request[28:21]),
    .t_bank_select   (t_bank_select),
    .op_valid        (op_valid),
    .op_way          (op_way),
    .t_miss          (t_miss),
    .t_reserved_ways (t_reserved_ways),
    .victim_way      (victim_way),
    .dirty_pending   (dirty_pending),
    .init_done       (init_done),
    .cnt_hit         (cnt_hit),
    .fill_access     (fill_access),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_invalidate (fill_invalidate),
    .fill_install    (fill_install),
    .fill_tag        (fill_tag),
    .victim_valid    (victim_valid),
    .victim_dirty    (victim_dirty),
    .victim_tag      (victim_tag)
  );

  // ---------------------------------------------------------------------------
  // Miss unit
  // ---------------------------------------------------------------------------

  kr_miss u_miss (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .t_miss            (t_miss),
    .t_request         (t_request),
    .victim_way        (victim_way),
    .t_reserved_ways   (t_reserved_ways),
    .a_set             (a_set),
    .a_tag             (a_tag),
    .a_line_busy       (a_line_busy),
    .a_reserved_ways   (a_reserved_ways),
    .s_set             (s_set),
    .claim_t           (t_new),
    .claim_a           (claim_a),
    .claim_s           (claim_s),
    .port_set          (port_set),
    .set_full          (set_full),
    .port_set_near     (port_set_near),
    .entries_free      (entries_free),
    .slots_free        (slots_free),
    .mshr_room_one     (mshr_room_one),
    .mshr_room_two     (mshr_room_two),
    .slot_room_one     (slot_room_one),
    .slot_room_two     (slot_room_two),
    .replay_ready      (replay_ready),
    .replay_pending    (replay_pending),
    .replay_valid      (replay_valid),
    .replay_request    (replay_request),
    .pipe_empty        (pipe_empty),
    .dirty_pending     (dirty_pending),
    .fill_closed       (fill_closed),
    .fill_tag_busy     (fill_tag_busy),
    .fill_access       (fill_access),
    .fill_invalidate   (fill_invalidate),
    .fill_install      (fill_install),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_tag          (fill_tag),
    .victim_valid      (victim_valid),
    .victim_dirty      (victim_dirty),
    .victim_tag        (victim_tag),
    .query_match       (query_match),
    .victim_read       (victim_read),
    .fill_write        (fill_write),
    .fill_word         (fill_word),
    .victim_word       (victim_word),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_id           (miss_id),
    .miss_credit       (miss_credit),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .wb_valid          (wb_valid),
    .wb_addr           (wb_addr),
    .wb_data           (wb_data),
    .wb_credit         (wb_credit),
    .empty             (miss_empty),
    .cnt_miss          (cnt_miss),
    .cnt_stray_fill    (cnt_stray_fill),
    .cnt_excess_credit (cnt_excess_credit)
  );

  // ---------------------------------------------------------------------------
  // Data banks and coalescing windows
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    kr_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .op_valid      (op_valid[bank]),
      .op_expected   (t_bank_select[bank]),
      .op_code       (t_request[1:0]),
      .op_set        (t_request[28:21]),
      .op_way        (op_way),
      .op_word_addr  (t_request[60:18]),
      .op_operand    (t_request[124:61]),
      .op_mask       (t_request[188:125]),
      .old_valid     (old_valid[bank]),
      .old_word      (old_word[bank]),
      .evt_valid     (bank_evt_valid[bank]),
      .evt_word_addr (bank_evt_word_addr[bank]),
      .evt_bits      (bank_evt_bits[bank]),
      .wbuf_count    (wbuf_count[bank]),
      .query_set     (fill_set),
      .query_way     (fill_way),
      .query_match   (query_match[bank]),
      .busy          (bank_busy[bank]),
      .line_set      (fill_set),
      .line_way      (fill_way),
      .victim_read   (victim_read),
      .victim_word   (victim_word[bank]),
      .fill_write    (fill_write),
      .fill_word     (fill_word[bank])
    );

    kr_coalescer #(
      .ENTRIES (COALESCE_ENTRIES)
    ) u_coalescer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .evt_valid       (bank_evt_valid[bank]),
      .evt_word_addr   (bank_evt_word_addr[bank]),
      .evt_bits        (bank_evt_bits[bank]),
      .age_threshold   (age_threshold),
      .flush           (flush),
      .allow_voluntary (allow_voluntary),
      .dep_valid       (dep_valid[bank]),
      .dep_forced      (dep_forced[bank]),
      .dep_word_addr   (dep_word_addr[bank]),
      .dep_bits        (dep_bits[bank]),
      .dep_grant       (dep_grant[bank]),
      .empty           (window_empty[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  kr_event_queue u_event_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dep_valid     (dep_valid),
    .dep_forced    (dep_forced),
    .dep_candidate (bank_evt_valid),
    .dep_word_addr (dep_word_addr),
    .dep_bits      (dep_bits),
    .dep_grant     (dep_grant),
    .free_count    (event_free_count),
    .empty         (event_queue_empty),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready)
  );

  // ---------------------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------------------

  kr_response u_response (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .admit            (admit),
    .t_valid          (t_valid),
    .t_cache          (t_cache),
    .t_id             (t_request[17:2]),
    .t_bank           (t_request[20:18]),
    .t_miss           (t_miss),
    .old_word         (old_word),
    .response_room    (response_room),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_ready        (rsp_ready),
    .empty            (response_empty),
    .cnt_window_error (cnt_window_error)
  );

  // ---------------------------------------------------------------------------
  // Idle and event count
  // ---------------------------------------------------------------------------

  // No operation in progress: the windows may empty themselves.
  logic quiet;

  assign quiet = front_empty
              && pipe_empty
              && !dirty_pending
              && response_empty
              && miss_empty
              && bank_busy == '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush     <= 1'b0;
      idle      <= 1'b0;
      cnt_event <= 1'b0;
    end else begin
      flush     <= quiet;
      idle      <= quiet && init_done && &window_empty && event_queue_empty;
      cnt_event <= evt_valid && evt_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout.
  assign scan_out = '0;

endmodule
