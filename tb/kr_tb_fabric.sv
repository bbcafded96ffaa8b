// -----------------------------------------------------------------------------
// kr_tb_fabric.sv  Fabric model of the miss, fill and writeback links
// -----------------------------------------------------------------------------
class kr_tb_fabric;

  typedef struct {
    bit [3:0]   identifier;
    bit [39:0]  line;
    bit [511:0] data;
    longint     due;
  } read_t;

  typedef struct {
    bit [3:0]   identifier;
    bit [511:0] data;
    longint     latest;
  } stray_t;

  // ===========================================================================
  // Settings
  // ===========================================================================
  int          fill_delay_min;
  int          fill_delay_max;
  int          miss_credit_delay_min;
  int          miss_credit_delay_max;
  int          wb_credit_delay_min;
  int          wb_credit_delay_max;
  bit          hold_fills;
  bit          hold_wb_credits;
  int          duplicate_rate;
  bit          held_lines[bit [39:0]];

  // ===========================================================================
  // Link state
  // ===========================================================================
  read_t       reads[$];
  stray_t      strays[$];
  longint      miss_credit_due[$];
  longint      wb_credit_due[$];
  int          fill_credits;
  int          block_miss_credits;
  int          block_wb_credits;
  bit          waiting[16];
  bit [39:0]   waiting_line[16];
  longint      last_miss[bit [39:0]];
  longint      last_fill[bit [39:0]];
  bit          filled[bit [39:0]];
  longint      last_activity;
  bit [63:0]   random_state;
  string       message;

  function new(bit [63:0] seed);
    random_state = seed | 64'd1;
    fill_delay_min = 8;
    fill_delay_max = 40;
    miss_credit_delay_min = 1;
    miss_credit_delay_max = 6;
    wb_credit_delay_min = 1;
    wb_credit_delay_max = 8;
    hold_fills = 1'b0;
    hold_wb_credits = 1'b0;
    duplicate_rate = 0;
    last_activity = 0;
    message = "";
    reset();
  endfunction

  function bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function int between(int low, int high);
    if (high <= low) return low;
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  // The fabric's link logic resets with the core: reads and owed credits
  // are dropped and every credit count restarts.
  function void reset();
    reads.delete();
    strays.delete();
    miss_credit_due.delete();
    wb_credit_due.delete();
    fill_credits = 2;
    block_miss_credits = 4;
    block_wb_credits = 2;
    for (int index = 0; index < 16; index++) begin
      waiting[index] = 1'b0;
      waiting_line[index] = 40'd0;
    end
    last_miss.delete();
    last_fill.delete();
    filled.delete();
  endfunction

  // ===========================================================================
  // Transfers from the block
  // ===========================================================================
  function bit take_miss(bit [3:0] identifier, bit [39:0] line, bit [511:0] data, longint cycle);
    read_t read;
    if (block_miss_credits <= 0) begin
      $sformat(message, "miss for line %010h sent without a miss credit", line);
      return 1'b0;
    end
    block_miss_credits--;
    if (waiting[identifier]) begin
      $sformat(message, "miss %0d for line %010h sent while its miss for line %010h waits for a fill",
               identifier, line, waiting_line[identifier]);
      return 1'b0;
    end
    if (last_miss.exists(line) && (!last_fill.exists(line) || last_fill[line] < last_miss[line])) begin
      $sformat(message, "second miss for line %010h while the first waits for its fill", line);
      return 1'b0;
    end
    waiting[identifier] = 1'b1;
    waiting_line[identifier] = line;
    last_miss[line] = cycle;
    read.identifier = identifier;
    read.line = line;
    read.data = data;
    if (held_lines.exists(line)) read.due = 64'sh7FFF_FFFF_FFFF_FFFF;
    else read.due = cycle + between(fill_delay_min, fill_delay_max);
    reads.push_back(read);
    miss_credit_due.push_back(cycle + between(miss_credit_delay_min, miss_credit_delay_max));
    last_activity = cycle;
    return 1'b1;
  endfunction

  function bit take_writeback(bit [39:0] line, longint cycle);
    if (block_wb_credits <= 0) begin
      $sformat(message, "writeback of line %010h sent without a writeback credit", line);
      return 1'b0;
    end
    block_wb_credits--;
    if (!filled.exists(line)) begin
      $sformat(message, "writeback of line %010h that was not filled since its last writeback", line);
      return 1'b0;
    end
    if (last_miss.exists(line) && last_miss[line] > last_fill[line]) begin
      $sformat(message, "writeback of line %010h after a new miss for it was sent", line);
      return 1'b0;
    end
    filled.delete(line);
    wb_credit_due.push_back(cycle + between(wb_credit_delay_min, wb_credit_delay_max));
    last_activity = cycle;
    return 1'b1;
  endfunction

  function bit take_fill_credit();
    fill_credits++;
    if (fill_credits > 2) begin
      message = "fill credit returned beyond the two fill-buffer entries";
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // credit pulses at the block's inputs; 1 when the pulse is excess
  function bit miss_credit_pulse();
    if (block_miss_credits >= 4) return 1'b1;
    block_miss_credits++;
    return 1'b0;
  endfunction

  function bit wb_credit_pulse();
    if (block_wb_credits >= 2) return 1'b1;
    block_wb_credits++;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Transfers to the block
  // ===========================================================================
  function void add_stray(bit [3:0] identifier, longint latest);
    stray_t stray;
    stray.identifier = identifier;
    for (int bank = 0; bank < 8; bank++) stray.data[64*bank +: 64] = random64();
    stray.latest = latest;
    strays.push_back(stray);
  endfunction

  function void release_line(bit [39:0] line, longint due);
    held_lines.delete(line);
    foreach (reads[index]) begin
      if (reads[index].line == line) reads[index].due = due;
    end
  endfunction

  function bit line_read(bit [39:0] line);
    foreach (reads[index]) begin
      if (reads[index].line == line) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Drive for the coming edge. A stray waits at most until its latest edge,
  // because after that its miss entry could be busy again.
  function void drive(longint edge_number, output bit fill_valid, output bit [3:0] fill_id,
                      output bit [511:0] fill_data, output bit fill_stray,
                      output bit miss_credit, output bit wb_credit);
    int chosen;
    fill_valid = 1'b0;
    fill_id = 4'd0;
    fill_data = '0;
    fill_stray = 1'b0;
    miss_credit = 1'b0;
    wb_credit = 1'b0;

    while (strays.size() > 0 && strays[0].latest < edge_number) void'(strays.pop_front());
    if (fill_credits > 0 && strays.size() > 0) begin
      fill_valid = 1'b1;
      fill_id = strays[0].identifier;
      fill_data = strays[0].data;
      fill_stray = 1'b1;
      void'(strays.pop_front());
      fill_credits--;
    end else if (fill_credits > 0 && !hold_fills) begin
      chosen = -1;
      foreach (reads[index]) begin
        if (reads[index].due <= edge_number && (chosen < 0 || reads[index].due < reads[chosen].due))
          chosen = index;
      end
      if (chosen >= 0) begin
        fill_valid = 1'b1;
        fill_id = reads[chosen].identifier;
        fill_data = reads[chosen].data;
        waiting[fill_id] = 1'b0;
        last_fill[reads[chosen].line] = edge_number;
        filled[reads[chosen].line] = 1'b1;
        reads.delete(chosen);
        fill_credits--;
        last_activity = edge_number;
        if (int'(random64() % 64'd100) < duplicate_rate) add_stray(fill_id, edge_number + 2);
      end
    end

    if (miss_credit_due.size() > 0 && miss_credit_due[0] <= edge_number) begin
      miss_credit = 1'b1;
      void'(miss_credit_due.pop_front());
    end
    if (!hold_wb_credits && wb_credit_due.size() > 0 && wb_credit_due[0] <= edge_number) begin
      wb_credit = 1'b1;
      void'(wb_credit_due.pop_front());
      last_activity = edge_number;
    end
  endfunction

  function bit busy();
    return reads.size() > 0 || strays.size() > 0 || miss_credit_due.size() > 0 ||
           wb_credit_due.size() > 0;
  endfunction

endclass
