// -----------------------------------------------------------------------------
// kr_tb_word.sv  Reference state of one memory word
// -----------------------------------------------------------------------------
class kr_tb_word;

  // ===========================================================================
  // Data versions
  // ===========================================================================
  bit [63:0]   value;
  bit [63:0]   history[$];
  int unsigned first_version;
  int unsigned accepted;
  int unsigned answered;
  int unsigned written_back;

  // ===========================================================================
  // Event cut points
  // ===========================================================================
  bit [63:0]   newly[$];
  longint      newly_cycle[$];
  int unsigned first_newly;
  int unsigned cuts[$];

  function new(bit [63:0] value);
    this.value = value;
    history.push_back(value);
    first_version = 0;
    accepted = 0;
    answered = 0;
    written_back = 0;
    first_newly = 0;
    cuts.push_back(0);
  endfunction

  // new word of one operation
  static function bit [63:0] operate(bit [1:0] opcode, bit [63:0] old_word, bit [63:0] operand,
                                     bit [63:0] mask);
    case (opcode)
      2'd0:    return (old_word & ~mask) | (old_word & operand & mask);
      2'd1:    return (old_word & ~mask) | ((old_word | operand) & mask);
      2'd2:    return (old_word & ~mask) | ((old_word ^ operand) & mask);
      default: return old_word | mask;
    endcase
  endfunction

  function bit [63:0] apply(bit [1:0] opcode, bit [63:0] operand, bit [63:0] mask, longint cycle);
    bit [63:0] old_word;
    bit [63:0] new_word;
    old_word = value;
    new_word = operate(opcode, old_word, operand, mask);
    value = new_word;
    history.push_back(new_word);
    accepted++;
    if ((new_word & ~old_word) != 64'd0) begin
      newly.push_back(new_word & ~old_word);
      newly_cycle.push_back(cycle);
    end
    return old_word;
  endfunction

  function int unsigned newly_total();
    return first_newly + newly.size();
  endfunction

  // Versions below the last answer or the last writeback can no longer
  // appear on the writeback link, so they are dropped.
  function void trim();
    int unsigned lowest;
    lowest = (answered > written_back) ? answered : written_back;
    while (first_version < lowest) begin
      void'(history.pop_front());
      first_version++;
    end
  endfunction

  function void answer();
    answered++;
    trim();
  endfunction

  function bit take_writeback(bit [63:0] data);
    int unsigned lowest;
    lowest = (answered > written_back) ? answered : written_back;
    for (int unsigned version = lowest; version <= accepted; version++) begin
      if (history[version - first_version] == data) begin
        written_back = version;
        trim();
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each cut point moves to every later cut whose merged bits equal the
  // event, counting only operations accepted before the transfer edge.
  function bit take_event(bit [63:0] bits, longint cycle);
    int unsigned next_cuts[$];
    int unsigned lowest;
    bit          known;
    bit [63:0]   merged;
    int unsigned slot;
    foreach (cuts[i]) begin
      merged = 64'd0;
      for (int unsigned index = cuts[i]; index < newly_total(); index++) begin
        slot = index - first_newly;
        if (newly_cycle[slot] >= cycle) break;
        merged |= newly[slot];
        if ((merged & ~bits) != 64'd0) break;
        if (merged == bits) begin
          known = 1'b0;
          foreach (next_cuts[j]) begin
            if (next_cuts[j] == index + 1) known = 1'b1;
          end
          if (!known) next_cuts.push_back(index + 1);
        end
      end
    end
    if (next_cuts.size() == 0) return 1'b0;
    cuts = next_cuts;

    lowest = cuts[0];
    foreach (cuts[i]) begin
      if (cuts[i] < lowest) lowest = cuts[i];
    end
    while (first_newly < lowest) begin
      void'(newly.pop_front());
      void'(newly_cycle.pop_front());
      first_newly++;
    end
    return 1'b1;
  endfunction

  function bit events_complete();
    foreach (cuts[i]) begin
      if (cuts[i] == newly_total()) return 1'b1;
    end
    return 1'b0;
  endfunction

  // accept cycle of the oldest operation that no agreeing cut covers, -1 if none
  function longint oldest_unreported();
    int unsigned highest;
    highest = 0;
    foreach (cuts[i]) begin
      if (cuts[i] > highest) highest = cuts[i];
    end
    if (highest >= newly_total()) return -1;
    return newly_cycle[highest - first_newly];
  endfunction

endclass
