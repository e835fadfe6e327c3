// ============================================================================
// ece_rd_reader.sv  Stream reader and row buffer
// ============================================================================

module ece_rd_reader (
  input  logic          clk,
  input  logic          rst,

  // Complete blocks
  input  logic [1:0]    block_full,
  input  logic [1:0]    block_read,
  input  logic [1:0]    block_raw,
  input  logic [13:0]   block_last,
  input  logic [5:0]    block_pad,
  output logic          reader_start,
  output logic          reader_slot,
  output logic          ram_release,
  output logic          ram_release_slot,
  output logic          raw_table_release,
  output logic          raw_table_slot,

  // Staging
  output logic          read_valid,
  output logic          read_slot,
  output logic [6:0]    read_row,
  output logic [1:0]    capture,
  input  logic [511:0]  rows,
  input  logic [511:0]  table_beats,

  // The next three rows in stream order of blocks
  output logic [2:0]    rows_valid,
  output logic [767:0]  rows_data,
  output logic [2:0]    rows_last,
  output logic          row_first,
  output logic          row_raw,
  output logic [2:0]    row_pad,
  input  logic [1:0]    row_pops,
  output logic          busy
);

  localparam int DEPTH = 6;

  // Row flags, {first, last, raw, pad}
  localparam int FLAGS = 6;

  // --------------------------------------------------------------------------
  // Block sequence
  // --------------------------------------------------------------------------

  logic       active;
  logic       slot;
  logic       raw;
  logic       table_pending;
  logic       first_pending;
  logic [6:0] row;
  logic [2:0] pad;

  logic [1:0] q_valid;
  logic [1:0] l_valid;
  logic [1:0] r_valid;
  logic [1:0] r_table;
  logic [2:0] fifo_count;
  logic [3:0] occupancy;

  logic       start_idle;
  logic       start_now;
  logic       start_slot;
  logic       start_raw;
  logic [6:0] start_row;
  logic [2:0] start_pad;
  logic       other_ready;

  // A block found while the reader is idle issues its first row at once
  logic       live;
  logic       now_raw;
  logic       now_table;
  logic       now_first;
  logic [6:0] now_row;
  logic [2:0] now_pad;
  logic       can_issue;
  logic       table_issue;
  logic       ram_issue;
  logic       last_issue;

  assign start_idle = ~active & block_full[slot] & ~block_read[slot];
  assign start_slot = active ? ~slot : slot;
  assign start_raw  = block_raw[start_slot];
  assign start_row  = start_raw ? 7'd1 : block_last[7 * start_slot +: 7] - 7'd7;
  assign start_pad  = block_pad[3 * start_slot +: 3];

  assign live      = active | start_idle;
  assign now_raw   = start_idle ? start_raw : raw;
  assign now_table = start_idle ? start_raw : table_pending;
  assign now_first = start_idle ? ~start_raw : first_pending;
  assign now_row   = start_idle ? start_row : row;
  assign now_pad   = start_idle ? start_pad : pad;

  // Eight rows in flight: three in view, three on their way over the
  // four-cycle loop from a pop to a visible row, and two for the parse, which
  // can take two rows a step for two steps running as it catches up.
  assign occupancy = 4'(q_valid[0]) + 4'(q_valid[1]) + 4'(l_valid[0]) + 4'(l_valid[1]) +
                     4'(r_valid[0]) + 4'(r_valid[1]) + 4'(fifo_count);
  assign can_issue = live & (occupancy <= 4'd7);

  assign table_issue = can_issue & now_table & ~q_valid[slot] & ~l_valid[slot] & ~r_valid[slot];
  assign ram_issue   = can_issue & ~now_table;
  assign last_issue  = ram_issue & (now_raw ? (now_row == 7'd127) : (now_row == 7'd1));
  assign other_ready = block_full[~slot] & ~block_read[~slot];
  assign start_now   = start_idle | (last_issue & other_ready);

  assign reader_start     = start_now;
  assign reader_slot      = start_slot;
  assign ram_release      = last_issue;
  assign ram_release_slot = slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot   <= 1'b0;
    end else if (start_now) begin
      active <= 1'b1;
      slot   <= start_slot;
    end else if (last_issue) begin
      active <= 1'b0;
      slot   <= ~slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now && !start_idle) begin
      raw           <= start_raw;
      table_pending <= start_raw;
      first_pending <= ~start_raw;
      row           <= start_row;
      pad           <= start_pad;
    end else if (live) begin
      raw           <= now_raw;
      pad           <= now_pad;
      table_pending <= now_table & ~table_issue;
      first_pending <= now_first & ~ram_issue;
      row           <= !ram_issue ? now_row : now_raw ? now_row + 7'd1 : now_row - 7'd1;
    end
  end

  assign read_valid = ram_issue;
  assign read_slot  = slot;
  assign read_row   = now_row;

  // --------------------------------------------------------------------------
  // Rows on their way, per slot
  // --------------------------------------------------------------------------

  logic [FLAGS-1:0] issue_flags;
  logic [FLAGS-1:0] q_flags [2];
  logic [FLAGS-1:0] l_flags [2];
  logic [FLAGS-1:0] r_flags [2];
  logic             r_head;
  logic [1:0]       r_move;

  assign issue_flags = {now_first, last_issue, now_raw, now_pad};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic table_set;

    assign r_move[s]  = (r_head == 1'(s)) & r_valid[s] & (fifo_count != 3'(DEPTH));
    assign capture[s] = l_valid[s] & (~r_valid[s] | r_move[s]);
    assign table_set  = table_issue & (slot == 1'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        q_valid[s] <= 1'b0;
        l_valid[s] <= 1'b0;
        r_valid[s] <= 1'b0;
      end else begin
        q_valid[s] <= ram_issue & (slot == 1'(s));
        l_valid[s] <= q_valid[s] | (l_valid[s] & ~capture[s]);
        r_valid[s] <= (r_valid[s] & ~r_move[s]) | capture[s] | table_set;
      end
    end

    always_ff @(posedge clk) begin
      if (ram_issue && slot == 1'(s)) begin
        q_flags[s] <= issue_flags;
      end
      if (q_valid[s]) begin
        l_flags[s] <= q_flags[s];
      end
      if (capture[s]) begin
        r_flags[s] <= l_flags[s];
        r_table[s] <= 1'b0;
      end else if (table_set) begin
        r_flags[s] <= {1'b1, 1'b0, 1'b1, 3'd0};
        r_table[s] <= 1'b1;
      end
    end

    // A new read must not replace a row that has not left the RAM outputs
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(q_valid[s] && l_valid[s] && !capture[s]));
      end
    end
  end

  logic [255:0]     head_data;
  logic [FLAGS-1:0] head_flags;

  assign head_data  = r_table[r_head] ? table_beats[256 * r_head +: 256] : rows[256 * r_head +: 256];
  assign head_flags = r_flags[r_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      r_head <= 1'b0;
    end else if (r_move[r_head] && head_flags[4]) begin
      r_head <= ~r_head;
    end
  end

  assign raw_table_release = r_move[r_head] & r_table[r_head];
  assign raw_table_slot    = r_head;

  // --------------------------------------------------------------------------
  // Row buffer
  // --------------------------------------------------------------------------

  logic [255:0]     fifo_data [DEPTH];
  logic [FLAGS-1:0] fifo_flags [DEPTH];
  logic [2:0]       fifo_head;
  logic [2:0]       fifo_tail;
  logic             push;

  // Pointers count modulo the depth, which is not a power of two
  function automatic logic [2:0] wrap(logic [2:0] pointer, logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(step);
    return sum >= 4'(DEPTH) ? 3'(sum - 4'(DEPTH)) : 3'(sum);
  endfunction

  assign push = r_move[r_head];

  // The counts after each number of rows taken are formed before the parse
  // picks one. Every value of row_pops has an entry, so that no read falls
  // past the array and the next count is defined for each input.
  logic [2:0] count_after [4];

  for (genvar n = 0; n < 4; n++) begin : g_after
    assign count_after[n] = fifo_count + 3'(push) - 3'(n);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_tail  <= wrap(fifo_tail, 2'(push));
      fifo_head  <= wrap(fifo_head, row_pops);
      fifo_count <= count_after[row_pops];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && fifo_tail == 3'(e)) begin
        fifo_data[e]  <= head_data;
        fifo_flags[e] <= head_flags;
      end
    end
  end

  // Rows past the buffer are read from the output register
  logic [FLAGS-1:0] view_flags [3];

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      if (fifo_count > 3'(v)) begin
        rows_valid[v]          = 1'b1;
        rows_data[256 * v +: 256] = fifo_data[wrap(fifo_head, 2'(v))];
        view_flags[v]          = fifo_flags[wrap(fifo_head, 2'(v))];
      end else begin
        rows_valid[v]          = (fifo_count == 3'(v)) & r_valid[r_head];
        rows_data[256 * v +: 256] = head_data;
        view_flags[v]          = head_flags;
      end
      rows_last[v] = view_flags[v][4];
    end
  end

  assign row_first = view_flags[0][5];
  assign row_raw   = view_flags[0][3];
  assign row_pad   = view_flags[0][2:0];

  assign busy = active | (|q_valid) | (|l_valid) | (|r_valid) | (fifo_count != 3'd0);

endmodule
