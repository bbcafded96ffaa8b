// -----------------------------------------------------------------------------
// kr_tag.sv  Tag lookup, way compare, dirty bits and pseudo-LRU
// -----------------------------------------------------------------------------

module kr_tag (
  input  logic        clk,
  input  logic        rst_n,
  // lookup for the operation entering T
  input  logic        lookup_enable,
  input  logic [7:0]  lookup_set,
  // T stage
  input  logic        t_cache,
  input  logic        t_new,
  input  logic [31:0] t_tag,
  input  logic [7:0]  t_set,
  input  logic [7:0]  t_bank_select,
  output logic [7:0]  op_valid,
  output logic [1:0]  op_way,
  output logic        t_miss,
  input  logic [3:0]  t_reserved_ways,
  output logic [1:0]  victim_way,
  output logic        dirty_pending,
  output logic        init_done,
  output logic        cnt_hit,
  // fill sequence
  input  logic        fill_access,
  input  logic [7:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic        fill_invalidate,
  input  logic        fill_install,
  input  logic [31:0] fill_tag,
  output logic        victim_valid,
  output logic        victim_dirty,
  output logic [31:0] victim_tag
);

  localparam int Ways = 4;

  // ---------------------------------------------------------------------------
  // Tag clear after reset
  // ---------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_set <= '0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255) begin
        clearing  <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag port
  // ---------------------------------------------------------------------------

  logic [7:0]       dirty_set;
  logic [1:0]       dirty_way;
  logic [31:0]      dirty_tag;
  logic [7:0]       port_set;
  logic [33:0]      port_data;
  logic [Ways-1:0]  port_enable;
  logic [Ways-1:0]  port_write;
  logic [Ways-1:0][33:0] entry;

  // Entry bits: dirty 33, valid 32, tag 31:0. Clear, dirty-bit write and
  // fill sequence own the port before lookups.
  always_comb begin
    if (clearing) begin
      port_set = clear_set;
    end else if (dirty_pending) begin
      port_set = dirty_set;
    end else if (fill_access) begin
      port_set = fill_set;
    end else begin
      port_set = lookup_set;
    end
  end

  always_comb begin
    if (dirty_pending) begin
      port_data = {1'b1, 1'b1, dirty_tag};
    end else if (fill_install) begin
      port_data = {1'b0, 1'b1, fill_tag};
    end else begin
      port_data = '0;
    end
  end

  for (genvar way = 0; way < Ways; way++) begin : g_way
    logic dirty_write;
    logic fill_write;

    assign dirty_write = dirty_pending && dirty_way == 2'(way);
    assign fill_write  = (fill_invalidate || fill_install) && fill_way == 2'(way);

    always_comb begin
      if (clearing) begin
        port_enable[way] = 1'b1;
        port_write[way]  = 1'b1;
      end else if (dirty_pending) begin
        port_enable[way] = dirty_write;
        port_write[way]  = dirty_write;
      end else if (fill_access) begin
        port_enable[way] = fill_way == 2'(way);
        port_write[way]  = fill_write;
      end else begin
        port_enable[way] = lookup_enable;
        port_write[way]  = 1'b0;
      end
    end

    kr_ram_256x34 u_tag (
      .clk          (clk),
      .chip_enable  (port_enable[way]),
      .write_enable (port_write[way]),
      .address      (port_set),
      .write_data   (port_data),
      .read_data    (entry[way])
    );
  end

  // ---------------------------------------------------------------------------
  // Way compare
  // ---------------------------------------------------------------------------

  // Kept to compare, encode and AND: this feeds the farthest bank.
  logic [Ways-1:0] hit_way;
  logic            hit;

  always_comb begin
    for (int way = 0; way < Ways; way++) begin
      hit_way[way] = entry[way][32] && entry[way][31:0] == t_tag;
    end
  end

  assign hit      = hit_way != '0;
  assign op_valid = t_bank_select & {8{hit}};
  assign op_way   = {hit_way[2] || hit_way[3], hit_way[1] || hit_way[3]};
  assign t_miss   = t_new && !hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_hit <= 1'b0;
    end else begin
      cnt_hit <= t_cache && hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Dirty bit
  // ---------------------------------------------------------------------------

  // The first hit on a clean line rewrites its entry with the dirty bit in
  // the next cycle, while A holds back. The operation right behind it has
  // read the entry before that write, so it skips a write already pending.
  logic [Ways-1:0] clean_hit;
  logic            pending_same_set;

  assign pending_same_set = dirty_pending && dirty_set == t_set;

  always_comb begin
    for (int way = 0; way < Ways; way++) begin
      clean_hit[way] = hit_way[way]
                    && !entry[way][33]
                    && !(pending_same_set && dirty_way == 2'(way));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_pending <= 1'b0;
    end else begin
      dirty_pending <= t_cache && clean_hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    dirty_set <= t_set;
    dirty_way <= op_way;
    dirty_tag <= t_tag;
  end

  // ---------------------------------------------------------------------------
  // Pseudo-LRU
  // ---------------------------------------------------------------------------

  // Bit 0 names the older pair, bit 1 the older way of ways 0 and 1, bit 2
  // the older way of ways 2 and 3. The sweep after reset clears them.
  logic [2:0] lru [256];
  logic [2:0] lru_set;
  logic [2:0] lru_touched;
  logic       lru_write;
  logic [7:0] lru_index;
  logic [2:0] lru_data;

  assign lru_set = lru[t_set];

  always_comb begin
    lru_touched = lru_set;
    if (op_way[1]) begin
      lru_touched[0] = 1'b0;
      lru_touched[2] = !op_way[0];
    end else begin
      lru_touched[0] = 1'b1;
      lru_touched[1] = !op_way[0];
    end
  end

  assign lru_write = clearing || (t_cache && hit);
  assign lru_index = clearing ? clear_set : t_set;
  assign lru_data  = clearing ? 3'b000 : lru_touched;

  always_ff @(posedge clk) begin
    if (lru_write) begin
      lru[lru_index] <= lru_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------

  // An invalid free way first, else the pseudo-LRU walk over free ways.
  logic [Ways-1:0] free_way;
  logic [Ways-1:0] empty_way;
  logic            low_pair_free;
  logic            high_pair_free;
  logic            take_high_pair;
  logic [1:0]      lru_choice;

  always_comb begin
    for (int way = 0; way < Ways; way++) begin
      free_way[way]  = !t_reserved_ways[way];
      empty_way[way] = free_way[way] && !entry[way][32];
    end
  end

  assign low_pair_free  = free_way[0] || free_way[1];
  assign high_pair_free = free_way[2] || free_way[3];
  assign take_high_pair = lru_set[0] ? high_pair_free : !low_pair_free;

  always_comb begin
    if (take_high_pair) begin
      lru_choice = {1'b1, free_way[3] && (lru_set[2] || !free_way[2])};
    end else begin
      lru_choice = {1'b0, free_way[1] && (lru_set[1] || !free_way[0])};
    end
  end

  always_comb begin
    if (empty_way[0]) begin
      victim_way = 2'd0;
    end else if (empty_way[1]) begin
      victim_way = 2'd1;
    end else if (empty_way[2]) begin
      victim_way = 2'd2;
    end else if (empty_way[3]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = lru_choice;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill sequence read
  // ---------------------------------------------------------------------------

  assign victim_tag   = entry[fill_way][31:0];
  assign victim_valid = entry[fill_way][32];
  assign victim_dirty = entry[fill_way][33];

endmodule
