// -----------------------------------------------------------------------------
// kr_tb_stimulus.sv  Request generator with directed and random traffic
// -----------------------------------------------------------------------------
class kr_tb_stimulus;

  typedef struct {
    bit [1:0]  opcode;
    bit [42:0] word;
    bit [63:0] operand;
    bit [63:0] mask;
    longint    not_before;
  } request_t;

  // ===========================================================================
  // Settings
  // ===========================================================================
  request_t    directed[$];
  bit          directed_exclusive;
  bit          traffic_on;
  int          traffic_rate;
  bit [39:0]   work_lines[$];
  int          bank_focus;
  int          outside_rate;
  int          opcode_style;
  int          mask_style;

  // ===========================================================================
  // Window as the register model holds it
  // ===========================================================================
  bit [39:0]   window_base;
  bit [39:0]   window_limit;
  bit          window_changing;
  bit [39:0]   next_base;
  bit [39:0]   next_limit;

  bit          used_line[bit [39:0]];
  bit [63:0]   random_state;

  function new(bit [63:0] seed);
    random_state = seed | 64'd1;
    directed_exclusive = 1'b1;
    traffic_on = 1'b0;
    traffic_rate = 100;
    bank_focus = -1;
    outside_rate = 0;
    opcode_style = 0;
    mask_style = 0;
    window_base = 40'h00_0000_0000;
    window_limit = 40'hFF_FFFF_FFFF;
    window_changing = 1'b0;
    next_base = 40'd0;
    next_limit = 40'd0;
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  function bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function int below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ===========================================================================
  // Addresses
  // ===========================================================================
  static function bit inside_window(bit [39:0] line, bit [39:0] base, bit [39:0] limit);
    return line >= base && line <= limit;
  endfunction

  function bit in_window(bit [39:0] line);
    return inside_window(line, window_base, window_limit);
  endfunction

  // a request whose window check cannot depend on a register write in progress
  function bit unambiguous(bit [39:0] line);
    if (!window_changing) return 1'b1;
    return inside_window(line, window_base, window_limit) == inside_window(line, next_base, next_limit);
  endfunction

  // A line not used before in this run, inside the window, in the given set
  // (-1: any). The loop calls no method with an argument, because the
  // simulator's optimizer then loses locals assigned in the loop.
  function bit [39:0] fresh_line(int set);
    bit [63:0] bits;
    bit [39:0] line;
    bit        found;
    found = 1'b0;
    while (!found) begin
      bits = random64();
      line = {bits[31:0], (set < 0) ? bits[47:40] : 8'(set)};
      found = !used_line.exists(line) && line >= window_base && line <= window_limit;
    end
    used_line[line] = 1'b1;
    return line;
  endfunction

  function bit [42:0] random_word(bit [39:0] line);
    return {line, 3'(below(8))};
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================
  function bit [63:0] random_mask();
    bit [63:0] mask;
    bit [63:0] bits;
    case (below(10))
      0, 1, 2, 3: mask = random64();
      4, 5:       begin
                    bits = random64();
                    mask = 64'd0;
                    mask[bits[5:0]] = 1'b1;
                    if (bits[12]) mask[bits[11:6]] = 1'b1;
                    if (bits[19]) mask[bits[18:13]] = 1'b1;
                  end
      6:          mask = random64() & random64() & random64();
      7:          mask = '1;
      8:          begin
                    bits = random64();
                    mask = 64'd0;
                    for (int index = 0; index < 8; index++) begin
                      if (bits[index]) mask[8*index +: 8] = 8'hFF;
                    end
                  end
      default:    mask = 64'd0;
    endcase
    if (mask_style == 1) mask = random64() & random64() & random64() & random64();
    return mask;
  endfunction

  function bit [1:0] random_opcode();
    case (opcode_style)
      1:       return (below(5) == 0) ? 2'd0 : 2'(1 + below(3));
      2:       return 2'd0;
      default: return 2'(below(4));
    endcase
  endfunction

  function request_t make_request(bit [42:0] word, longint not_before);
    request_t request;
    request.opcode = random_opcode();
    request.word = word;
    request.operand = random64();
    request.mask = random_mask();
    request.not_before = not_before;
    return request;
  endfunction

  function void queue_word(bit [42:0] word, longint not_before);
    directed.push_back(make_request(word, not_before));
  endfunction

  function void queue_exact(bit [1:0] opcode, bit [42:0] word, bit [63:0] operand, bit [63:0] mask,
                            longint not_before);
    request_t request;
    request.opcode = opcode;
    request.word = word;
    request.operand = operand;
    request.mask = mask;
    request.not_before = not_before;
    directed.push_back(request);
  endfunction

  // A random request on the working set; some land just outside the window.
  function request_t generate_request();
    bit [39:0] line;
    bit [63:0] bits;
    line = work_lines[below(work_lines.size())];
    if (outside_rate > 0 && chance(outside_rate)) begin
      bits = random64();
      if (window_limit != '1 && (window_base == 40'd0 || bits[63]))
        line = window_limit + 40'd1 + 40'(bits[15:0]);
      else if (window_base != 40'd0)
        line = window_base - 40'd1 - 40'(bits[15:0]);
      if (line < window_base && window_base - line > 40'h1_0000) line = window_base - 40'd1;
      if (line > window_limit && line - window_limit > 40'h1_0000) line = window_limit + 40'd1;
    end
    return make_request({line, (bank_focus >= 0) ? 3'(bank_focus) : 3'(below(8))}, 0);
  endfunction

  // Next request to present at the given edge. Directed requests come first
  // and, while they are queued, hold back random traffic unless told not to.
  function bit next_request(longint edge_number, output request_t request);
    request = '{default: 0};
    if (directed.size() > 0) begin
      if (directed[0].not_before <= edge_number && unambiguous(directed[0].word[42:3])) begin
        request = directed.pop_front();
        return 1'b1;
      end
      if (directed_exclusive) return 1'b0;
    end
    if (traffic_on && work_lines.size() > 0 && chance(traffic_rate)) begin
      request = generate_request();
      return unambiguous(request.word[42:3]);
    end
    return 1'b0;
  endfunction

endclass
