// -----------------------------------------------------------------------------
// kr_tb_model.sv  Reference model of words, responses and events
// -----------------------------------------------------------------------------
class kr_tb_model;

  typedef struct {
    bit [42:0]   word;
    bit [39:0]   line;
    bit          in_window;
    bit [63:0]   old_word;
    int unsigned word_sequence;
    int unsigned line_sequence;
    int unsigned error_sequence;
    longint      cycle;
  } operation_t;

  // ===========================================================================
  // State
  // ===========================================================================
  bit [63:0]   salt;
  bit [63:0]   fabric_memory[bit [42:0]];
  kr_tb_word   words[bit [42:0]];
  operation_t  operations[int];
  int unsigned line_accepted[bit [39:0]];
  int unsigned line_answered[bit [39:0]];
  int unsigned line_inside[bit [39:0]];
  int unsigned errors_accepted;
  int unsigned errors_answered;
  longint      error_cycles[$];
  longint      last_error_answered;
  bit [39:0]   answered_line;
  string       message;

  // edges of stray fills and excess credits, and the last counter clear
  longint      fabric_errors[$];
  longint      fabric_clear_low;
  longint      fabric_clear_high;
  longint      fabric_count_read;
  longint      fabric_flag_read;
  bit          stray_zero_read;
  bit          excess_zero_read;

  function new(bit [63:0] salt);
    this.salt = salt;
    errors_accepted = 0;
    errors_answered = 0;
    last_error_answered = -1;
    answered_line = 40'd0;
    message = "";
    fabric_reset();
  endfunction

  // ===========================================================================
  // Fabric copy
  // ===========================================================================
  function bit [63:0] initial_word(bit [42:0] word);
    bit [63:0] mixed;
    mixed = {21'd0, word} ^ salt;
    mixed = mixed + 64'h9E3779B97F4A7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function bit [63:0] fabric_word(bit [42:0] word);
    if (fabric_memory.exists(word)) return fabric_memory[word];
    return initial_word(word);
  endfunction

  function bit [511:0] fabric_line(bit [39:0] line);
    bit [511:0] data;
    for (int bank = 0; bank < 8; bank++) begin
      data[64*bank +: 64] = fabric_word({line, bank[2:0]});
    end
    return data;
  endfunction

  function kr_tb_word word_state(bit [42:0] word);
    bit [63:0] value;
    if (!words.exists(word)) begin
      value = fabric_word(word);
      words[word] = new(value);
    end
    return words[word];
  endfunction

  // current value as the block must hold it
  function bit [63:0] current_word(bit [42:0] word);
    if (words.exists(word)) return words[word].value;
    return fabric_word(word);
  endfunction

  // ===========================================================================
  // Requests and responses
  // ===========================================================================
  function bit accept(int identifier, bit [1:0] opcode, bit [42:0] word, bit [63:0] operand,
                      bit [63:0] mask, bit in_window, longint cycle);
    operation_t operation;
    kr_tb_word  state;
    if (operations.exists(identifier)) begin
      $sformat(message, "identifier %04h reused while outstanding", identifier);
      return 1'b0;
    end
    operation.word = word;
    operation.line = word[42:3];
    operation.in_window = in_window;
    operation.cycle = cycle;
    operation.old_word = 64'd0;
    operation.word_sequence = 0;
    operation.line_sequence = 0;
    operation.error_sequence = 0;
    // Responses of one line leave in acceptance order, window errors included
    if (!line_accepted.exists(word[42:3])) begin
      line_accepted[word[42:3]] = 0;
      line_answered[word[42:3]] = 0;
      line_inside[word[42:3]] = 0;
    end
    operation.line_sequence = line_accepted[word[42:3]];
    line_accepted[word[42:3]]++;
    if (in_window) begin
      state = word_state(word);
      operation.word_sequence = state.accepted;
      operation.old_word = state.apply(opcode, operand, mask, cycle);
      line_inside[word[42:3]]++;
    end else begin
      operation.error_sequence = errors_accepted;
      errors_accepted++;
      error_cycles.push_back(cycle);
    end
    operations[identifier] = operation;
    return 1'b1;
  endfunction

  function bit respond(int identifier, bit [1:0] status, bit [63:0] old_word,
                       output longint accept_cycle, output bit in_window);
    operation_t operation;
    kr_tb_word  state;
    accept_cycle = 0;
    in_window = 1'b0;
    if (!operations.exists(identifier)) begin
      $sformat(message, "response with identifier %04h that no outstanding request holds",
               identifier);
      return 1'b0;
    end
    operation = operations[identifier];
    operations.delete(identifier);
    accept_cycle = operation.cycle;
    in_window = operation.in_window;
    answered_line = operation.line;
    if (operation.line_sequence != line_answered[operation.line]) begin
      $sformat(message, "identifier %04h line %010h answered out of order (request %0d, next %0d)",
               identifier, operation.line, operation.line_sequence, line_answered[operation.line]);
      return 1'b0;
    end
    line_answered[operation.line]++;
    if (!operation.in_window) begin
      if (status != 2'd1) begin
        $sformat(message, "identifier %04h word %011h outside the window answered with status %0d",
                 identifier, operation.word, status);
        return 1'b0;
      end
      if (operation.error_sequence != errors_answered) begin
        $sformat(message, "window error %04h answered out of order", identifier);
        return 1'b0;
      end
      errors_answered++;
      void'(error_cycles.pop_front());
      last_error_answered = operation.cycle;
      return 1'b1;
    end
    if (status != 2'd0) begin
      $sformat(message, "identifier %04h word %011h in_window the window answered with status %0d",
               identifier, operation.word, status);
      return 1'b0;
    end
    state = words[operation.word];
    if (operation.word_sequence != state.answered) begin
      $sformat(message, "identifier %04h word %011h answered out of order (operation %0d, next %0d)",
               identifier, operation.word, operation.word_sequence, state.answered);
      return 1'b0;
    end
    if (old_word != operation.old_word) begin
      $sformat(message, "identifier %04h word %011h old word %016h, expected %016h",
               identifier, operation.word, old_word, operation.old_word);
      return 1'b0;
    end
    state.answer();
    line_inside[operation.line]--;
    return 1'b1;
  endfunction

  // accept cycle of the oldest window error not yet answered, -1 if none
  function longint oldest_error();
    if (error_cycles.size() == 0) return -1;
    return error_cycles[0];
  endfunction

  function int outstanding();
    return operations.num();
  endfunction

  // some outstanding request in_window the window waits for this line
  function bit line_wanted(bit [39:0] line);
    if (!line_inside.exists(line)) return 1'b0;
    return line_inside[line] != 0;
  endfunction

  // accept cycle of the oldest outstanding request, -1 if none
  function longint oldest_outstanding();
    longint oldest;
    oldest = -1;
    foreach (operations[identifier]) begin
      if (oldest < 0 || operations[identifier].cycle < oldest) oldest = operations[identifier].cycle;
    end
    return oldest;
  endfunction

  // ===========================================================================
  // Events and writebacks
  // ===========================================================================
  function bit take_event(bit [42:0] word, bit [63:0] bits, longint cycle);
    if (!words.exists(word)) begin
      $sformat(message, "event for word %011h that no operation touched", word);
      return 1'b0;
    end
    if (!words[word].take_event(bits, cycle)) begin
      $sformat(message, "event for word %011h bits %016h agrees with no run of its newly set bits",
               word, bits);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function bit events_complete();
    foreach (words[word]) begin
      if (!words[word].events_complete()) begin
        $sformat(message, "word %011h has newly set bits that no event reported", word);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function longint oldest_unreported();
    longint oldest;
    longint cycle;
    oldest = -1;
    foreach (words[word]) begin
      cycle = words[word].oldest_unreported();
      if (cycle >= 0 && (oldest < 0 || cycle < oldest)) oldest = cycle;
    end
    return oldest;
  endfunction

  function bit take_writeback(bit [39:0] line, bit [511:0] data);
    bit [42:0] word;
    for (int bank = 0; bank < 8; bank++) begin
      word = {line, bank[2:0]};
      if (words.exists(word)) begin
        if (!words[word].take_writeback(data[64*bank +: 64])) begin
          $sformat(message, "writeback of word %011h carries %016h, no version since the last answer",
                   word, data[64*bank +: 64]);
          return 1'b0;
        end
      end else if (data[64*bank +: 64] != fabric_word(word)) begin
        $sformat(message, "writeback of untouched word %011h carries %016h, expected %016h",
                 word, data[64*bank +: 64], fabric_word(word));
        return 1'b0;
      end
      fabric_memory[word] = data[64*bank +: 64];
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // STATUS.FABRIC_ERROR
  // ===========================================================================
  // The flag is set at the edge at which STRAY_FILLS or EXCESS_CREDITS counts,
  // so it follows the same counting delay and clear edge as the counters.
  function void fabric_reset();
    fabric_errors.delete();
    fabric_clear_low = -1;
    fabric_clear_high = -1;
    fabric_count_read = -1;
    fabric_flag_read = -1;
    stray_zero_read = 1'b0;
    excess_zero_read = 1'b0;
  endfunction

  function void fabric_error(longint cycle);
    fabric_errors.push_back(cycle);
  endfunction

  // A counter clear in progress forgets what earlier reads have shown.
  function void fabric_clear_started();
    fabric_count_read = -1;
    fabric_flag_read = -1;
    stray_zero_read = 1'b0;
    excess_zero_read = 1'b0;
  endfunction

  // Counts up to edge low are cleared for certain, and counts after edge
  // high are kept for certain.
  function void fabric_clear(longint low, longint high);
    while (fabric_errors.size() > 0 && fabric_errors[0] <= low) void'(fabric_errors.pop_front());
    fabric_clear_low = low;
    fabric_clear_high = high;
  endfunction

  // the flag for a read taken at edge taken: 1 must, 0 must not, -1 either
  function int fabric_flag(longint taken, bit clear_overlaps);
    if (fabric_errors.size() == 0) return 0;
    if (clear_overlaps) return -1;
    if (fabric_count_read >= 0 && taken > fabric_count_read) return 1;
    foreach (fabric_errors[index]) begin
      if (fabric_errors[index] > fabric_clear_high && fabric_errors[index] <= taken - 4) return 1;
    end
    return -1;
  endfunction

  // The flag and the two counters change at one edge, so a counter read
  // nonzero sets the flag for every later read, and a flag read 1 rules out
  // two later counter reads of 0 until the next clear.
  function bit fabric_counter_read(bit stray, bit [31:0] value, longint taken, longint answered);
    if (value != 32'd0) begin
      if (fabric_count_read < 0) fabric_count_read = answered;
      return 1'b1;
    end
    if (fabric_flag_read < 0 || taken <= fabric_flag_read) return 1'b1;
    if (stray) stray_zero_read = 1'b1;
    else excess_zero_read = 1'b1;
    if (stray_zero_read && excess_zero_read) begin
      message = "STRAY_FILLS and EXCESS_CREDITS read 0 after STATUS.FABRIC_ERROR read 1";
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function void fabric_flag_seen(longint answered);
    if (fabric_flag_read < 0) fabric_flag_read = answered;
  endfunction

  // Core reset: the cache and every request in flight are lost, and each
  // word falls back to the fabric's copy.
  function void reset();
    words.delete();
    operations.delete();
    line_accepted.delete();
    line_answered.delete();
    line_inside.delete();
    errors_accepted = 0;
    errors_answered = 0;
    error_cycles.delete();
    last_error_answered = -1;
    fabric_reset();
  endfunction

endclass
