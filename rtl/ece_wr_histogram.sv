// ============================================================================
// ece_wr_histogram.sv  Per-block bin counts in two stages
// ============================================================================

module ece_wr_histogram (
  input  logic         clk,
  input  logic         rst,

  // Bins of one beat
  input  logic [95:0]  beat_bins,
  input  logic         beat_bins_valid,
  input  logic         beat_bins_last,
  input  logic         beat_bins_keep,

  // Counts of the last complete block
  output logic [767:0] counts,
  output logic         counts_valid,
  input  logic         counts_release,

  output logic         busy
);

  import ece_pkg::*;

  // --------------------------------------------------------------------------
  // Column counts
  // --------------------------------------------------------------------------

  logic [4:0]  column [BINS];
  logic [4:0]  column_next [BINS];
  logic        column_valid;
  logic        column_last;
  logic        column_keep;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      logic [15:0] hits;
      logic [2:0]  quarter [4];
      for (int i = 0; i < LANES; i++) begin
        hits[i] = beat_bins[6 * i +: 6] == 6'(b);
      end
      for (int q = 0; q < 4; q++) begin
        quarter[q] = 3'(hits[4 * q]) + 3'(hits[4 * q + 1]) + 3'(hits[4 * q + 2]) + 3'(hits[4 * q + 3]);
      end
      column_next[b] = (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= beat_bins_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_bins_valid) begin
      column_last <= beat_bins_last;
      column_keep <= beat_bins_keep;
    end
  end

  // A group of four bins is loaded only where a count is or becomes nonzero,
  // because most beats hit a few bins and a zero column stays zero. This
  // saves the clock of the other groups. The reset clears the columns, so
  // that the compare with zero reads known values.
  logic [BINS/4-1:0] group_load;

  always_comb begin
    for (int g = 0; g < BINS / 4; g++) begin
      logic busy_group;
      busy_group = 1'b0;
      for (int b = 4 * g; b < 4 * g + 4; b++) begin
        for (int i = 0; i < LANES; i++) begin
          busy_group |= beat_bins[6 * i +: 6] == 6'(b);
        end
        busy_group |= column[b] != 5'd0;
      end
      group_load[g] = beat_bins_valid && busy_group;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (rst) begin
        column[b] <= 5'd0;
      end else if (group_load[b / 4]) begin
        column[b] <= column_next[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [11:0] count [BINS];
  logic [11:0] count_sum [BINS];

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      count_sum[b] = count[b] + 12'(column[b]);
    end
  end

  // A block's last beat hands its counts over and clears the counters, so the
  // next block can count from its first beat on. A counter whose column is
  // zero keeps its value, and is not clocked.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (rst) begin
        count[b] <= 12'd0;
      end else if (column_valid && (column_last || column[b] != 5'd0)) begin
        count[b] <= column_last ? 12'd0 : count_sum[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid && column_last && column_keep) begin
      for (int b = 0; b < BINS; b++) begin
        counts[12 * b +: 12] <= count_sum[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counts_valid <= 1'b0;
    end else if (column_valid && column_last && column_keep) begin
      counts_valid <= 1'b1;
    end else if (counts_release) begin
      counts_valid <= 1'b0;
    end
  end

  assign busy = column_valid;

endmodule
