// ============================================================================
// ece_rd_output.sv  Exponent and sign-mantissa join to fabric beats
// ============================================================================

module ece_rd_output (
  input  logic          clk,
  input  logic          clk_rd,
  input  logic          rst_ports,
  input  logic          rst,

  // Exponents of one step or raw beat
  input  logic          exponent_push,
  input  logic [127:0]  exponents,
  input  logic          exponent_last,
  output logic [2:0]    exponent_space,

  // Sign-mantissa groups
  input  logic          group_push_first,
  input  logic [127:0]  group_first,
  input  logic          group_push_second,
  input  logic [127:0]  group_second,
  input  logic          group_push_raw,
  input  logic [127:0]  group_raw,
  output logic [2:0]    group_space,

  // Fabric read stream
  output logic [255:0]  fab_rd_tdata,
  output logic          fab_rd_tvalid,
  output logic          fab_rd_tlast,
  input  logic          fab_rd_tready,
  output logic          busy
);

  localparam int DEPTH = 5;

  function automatic logic [2:0] following(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic load;
  logic both;

  // --------------------------------------------------------------------------
  // Exponent FIFO
  // --------------------------------------------------------------------------

  // Both counts are formed before fab_rd_tready picks one
  logic [2:0]   exponent_more;
  logic [2:0]   exponent_less;
  logic [127:0] exponent_entry [DEPTH];
  logic         last_entry [DEPTH];
  logic [2:0]   exponent_head;
  logic [2:0]   exponent_tail;
  logic [2:0]   exponent_count;

  always_ff @(posedge clk_rd) begin
    if (rst) begin
      exponent_head  <= '0;
      exponent_tail  <= '0;
      exponent_count <= '0;
    end else begin
      if (exponent_push) begin
        exponent_tail <= following(exponent_tail);
      end
      if (load && both) begin
        exponent_head <= following(exponent_head);
      end
      exponent_count <= (load && both) ? exponent_less : exponent_more;
    end
  end

  always_ff @(posedge clk_rd) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (exponent_push && exponent_tail == 3'(e)) begin
        exponent_entry[e] <= exponents;
        last_entry[e]     <= exponent_last;
      end
    end
  end

  assign exponent_more  = exponent_count + 3'(exponent_push);
  assign exponent_less  = exponent_more - 3'd1;
  assign exponent_space = 3'(DEPTH) - exponent_count;

  // --------------------------------------------------------------------------
  // Sign-mantissa FIFO, up to two groups a cycle
  // --------------------------------------------------------------------------

  logic [127:0] group_entry [DEPTH];
  logic [2:0]   group_head;
  logic [2:0]   group_tail;
  logic [2:0]   group_count;
  logic         push_one;
  logic [127:0] one_data;
  logic [2:0]   pushes;

  assign push_one = group_push_first | group_push_raw;
  assign one_data = group_push_raw ? group_raw : group_first;
  assign pushes   = 3'(push_one) + 3'(group_push_second);

  logic [2:0] group_more;
  logic [2:0] group_less;

  assign group_more = group_count + pushes;
  assign group_less = group_more - 3'd1;

  always_ff @(posedge clk_rd) begin
    if (rst) begin
      group_head  <= '0;
      group_tail  <= '0;
      group_count <= '0;
    end else begin
      group_tail <= group_push_second ? following(following(group_tail)) :
                    push_one ? following(group_tail) : group_tail;
      if (load && both) begin
        group_head <= following(group_head);
      end
      group_count <= (load && both) ? group_less : group_more;
    end
  end

  always_ff @(posedge clk_rd) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_one && group_tail == 3'(e)) begin
        group_entry[e] <= one_data;
      end else if (group_push_second && following(group_tail) == 3'(e)) begin
        group_entry[e] <= group_second;
      end
    end
  end

  assign group_space = 3'(DEPTH) - group_count;

  // --------------------------------------------------------------------------
  // Fabric beat register
  // --------------------------------------------------------------------------

  // The beat register must change on the edge that takes its beat, so
  // fab_rd_tready enables it directly instead of through a port register
  assign load = ~fab_rd_tvalid | fab_rd_tready;
  assign both = (exponent_count != 3'd0) & (group_count != 3'd0) & ~rst_ports;

  logic [127:0] head_exponents;
  logic [127:0] head_groups;
  logic [255:0] joined;

  assign head_exponents = exponent_entry[exponent_head];
  assign head_groups    = group_entry[group_head];

  for (genvar i = 0; i < 16; i++) begin : g_join
    assign joined[16 * i +: 16] = {head_groups[8 * i + 7], head_exponents[8 * i +: 8],
                                   head_groups[8 * i +: 7]};
  end

  always_ff @(posedge clk) begin
    if (rst_ports) begin
      fab_rd_tvalid <= 1'b0;
    end else if (load) begin
      fab_rd_tvalid <= both;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (rst) begin
      fab_rd_tlast <= 1'b0;
    end else if (load && both) begin
      fab_rd_tdata <= joined;
      fab_rd_tlast <= last_entry[exponent_head];
    end
  end

  assign busy = fab_rd_tvalid | (exponent_count != 3'd0) | (group_count != 3'd0);

endmodule
