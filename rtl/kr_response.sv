// -----------------------------------------------------------------------------
// kr_response.sv  Response pipeline and response queue
// -----------------------------------------------------------------------------

module kr_response (
  input  logic             clk,
  input  logic             rst_n,
  // T stage
  input  logic             admit,
  input  logic             t_valid,
  input  logic             t_cache,
  input  logic [15:0]      t_id,
  input  logic [2:0]       t_bank,
  input  logic             t_miss,
  // banks, registered at M
  input  logic [7:0][63:0] old_word,
  // admission
  output logic             response_room,
  // response link
  output logic             rsp_valid,
  output logic [127:0]     rsp_data,
  input  logic             rsp_ready,
  // state
  output logic             empty,
  output logic             cnt_window_error
);

  // Entry: window error, identifier, old word
  localparam int EntryBits = 81;
  localparam int Depth     = 7;

  typedef logic [EntryBits-1:0] entry_t;

  // ---------------------------------------------------------------------------
  // Entry reservation
  // ---------------------------------------------------------------------------

  // Eight entries in all: the output register and the queue behind it.
  // An entry is claimed at admission and given back when its request parks.
  logic [3:0] claimed;
  logic       pop;

  assign pop = rsp_valid && rsp_ready;

  // Admission, park and rsp_ready come late, so they only select among
  // sums formed early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      case ({admit, t_miss, pop})
        3'b001,
        3'b010:  claimed <= claimed - 4'd1;
        3'b011:  claimed <= claimed - 4'd2;
        3'b100:  claimed <= claimed + 4'd1;
        3'b111:  claimed <= claimed - 4'd1;
        default: claimed <= claimed;
      endcase
    end
  end

  assign response_room = !claimed[3];

  // ---------------------------------------------------------------------------
  // H, R and M stages
  // ---------------------------------------------------------------------------

  logic        h_valid;
  logic        r_valid;
  logic        m_valid;
  logic        h_error;
  logic        r_error;
  logic        m_error;
  logic [15:0] h_id;
  logic [15:0] r_id;
  logic [15:0] m_id;
  logic [2:0]  h_bank;
  logic [2:0]  r_bank;
  logic [2:0]  m_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      r_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      h_valid <= t_valid && !t_miss;
      r_valid <= h_valid;
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    h_error <= !t_cache;
    h_id    <= t_id;
    h_bank  <= t_bank;
    r_error <= h_error;
    r_id    <= h_id;
    r_bank  <= h_bank;
    m_error <= r_error;
    m_id    <= r_id;
    m_bank  <= r_bank;
  end

  // W: old word of the operation's bank
  entry_t w_entry;

  assign w_entry = {m_error, m_id, m_error ? 64'd0 : old_word[m_bank]};

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  entry_t     queue [Depth];
  logic [2:0] queue_count;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  entry_t     output_entry;
  entry_t     next_entry;
  entry_t     queue_head;
  logic       load_output;

  // rsp_ready only picks between the next state for a loaded and for a
  // held output register. A response goes straight to the output register
  // when nothing waits.
  logic       queue_waiting;
  logic [2:0] read_step;
  logic [2:0] write_step;
  logic [2:0] count_if_load;
  logic [2:0] count_if_hold;
  logic [2:0] write_if_load;
  logic [2:0] write_if_hold;

  assign load_output   = !rsp_valid || pop;
  assign queue_waiting = queue_count != '0;
  assign next_entry    = queue_waiting ? queue_head : w_entry;
  assign read_step     = read_pointer == 3'(Depth - 1) ? 3'd0 : read_pointer + 3'd1;
  assign write_step    = write_pointer == 3'(Depth - 1) ? 3'd0 : write_pointer + 3'd1;
  assign count_if_load = queue_waiting ? queue_count - 3'd1 + 3'(m_valid) : 3'd0;
  assign count_if_hold = queue_count + 3'(m_valid);
  assign write_if_load = queue_waiting && m_valid ? write_step : write_pointer;
  assign write_if_hold = m_valid ? write_step : write_pointer;

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < Depth; entry++) begin
      if (read_pointer == 3'(entry)) begin
        queue_head = queue[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid     <= 1'b0;
      queue_count   <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else if (load_output) begin
      rsp_valid     <= queue_waiting || m_valid;
      queue_count   <= count_if_load;
      read_pointer  <= queue_waiting ? read_step : read_pointer;
      write_pointer <= write_if_load;
    end else begin
      queue_count   <= count_if_hold;
      write_pointer <= write_if_hold;
    end
  end

  // The free entry at the write pointer takes every response; the pointer
  // moves on only when the response stays in the queue.
  always_ff @(posedge clk) begin
    if (m_valid) begin
      queue[write_pointer] <= w_entry;
    end
    if (load_output) begin
      output_entry <= next_entry;
    end
  end

  assign rsp_data = {46'd0, 1'b0, output_entry};

  // ---------------------------------------------------------------------------
  // State and count
  // ---------------------------------------------------------------------------

  assign empty = !rsp_valid && queue_count == '0 && !h_valid && !r_valid && !m_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_window_error <= 1'b0;
    end else begin
      cnt_window_error <= pop && output_entry[EntryBits-1];
    end
  end

endmodule
