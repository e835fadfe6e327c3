// ============================================================================
// ece_enc_output.sv  Memory-side beat sequencer and output register
// ============================================================================

module ece_enc_output #(
  parameter int ROWS = 16
) (
  input  logic                    clk,
  input  logic                    clk_wr,
  input  logic                    rst,
  input  logic                    rst_ports,

  // FIFO
  input  logic [$clog2(ROWS):0]   write_row,
  output logic [$clog2(ROWS)-1:0] read_row,
  output logic [$clog2(ROWS):0]   read_row_next,
  input  logic [255:0]            read_data,

  // End of block
  input  logic                    marker_valid,
  input  logic [$clog2(ROWS):0]   marker_row,
  input  logic                    marker_raw,
  input  logic [2:0]              marker_pad,
  output logic                    marker_clear,
  input  logic [7:0]              header_tmax,
  input  logic [10:0]             header_total,
  input  logic [2:0]              header_pad,
  input  logic [1279:0]           start_bits,
  input  logic [111:0]            start_fills,
  input  logic [95:0]             start_taken,

  // Memory-controller port
  output logic [255:0]            mc_wr_tdata,
  output logic                    mc_wr_tvalid,
  output logic                    mc_wr_tlast,
  input  logic                    mc_wr_tready,

  output logic                    evt_coded,
  output logic                    evt_raw,
  output logic                    busy
);

  localparam int RB = $clog2(ROWS);

  // --------------------------------------------------------------------------
  // Trailer rows of starting words and the header
  // --------------------------------------------------------------------------

  logic [31:0]  start_word [48];
  logic [191:0] lane_lengths;
  logic [31:0]  header_word [8];

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [79:0] bits;
      logic        three;
      logic [31:0] slot [3];
      bits  = start_bits[80 * l +: 80];
      three = start_fills[7 * l +: 7] > 7'd64;
      slot[0] = three ? {16'd0, bits[79:64]} : bits[63:32];
      slot[1] = three ? bits[63:32] : bits[31:0];
      slot[2] = three ? bits[31:0] : 32'd0;
      for (int j = 0; j < 3; j++) begin
        start_word[3 * (15 - l) + 2 - j] = slot[j];
      end
      lane_lengths[12 * l +: 12] = {start_taken[6 * l +: 6], 5'd0} + 12'(start_fills[7 * l +: 7]);
    end
    header_word[0] = {10'd0, header_pad, header_total, header_tmax};
    for (int m = 0; m < 6; m++) begin
      header_word[1 + m] = lane_lengths[32 * m +: 32];
    end
    header_word[7] = 32'd0;
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [RB:0]   head;
  logic [2:0]    trailer;
  logic          rows_ready;
  logic          marker_hit;
  logic          source_valid;
  logic [255:0]  source_data;
  logic          source_last;
  logic          source_raw;
  logic          push;
  logic          room;
  logic          consumed;

  assign read_row     = head[RB-1:0];
  assign rows_ready   = write_row != head;
  assign marker_hit   = marker_valid && marker_row == head;
  assign source_valid = trailer != 3'd0 || rows_ready;

  logic [255:0] trailer_row [7];
  logic [255:0] fifo_row;

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      for (int k = 0; k < 8; k++) begin
        trailer_row[r][32 * k +: 32] = start_word[8 * r + k];
      end
    end
    for (int k = 0; k < 8; k++) begin
      trailer_row[6][32 * k +: 32] = header_word[7 - k];
    end

    // Pad words of the last step row are never written, so they read as zero here
    for (int k = 0; k < 8; k++) begin
      if (marker_hit && !marker_raw && marker_pad != 3'd0 && 4'(k) >= 4'd8 - {1'b0, marker_pad}) begin
        fifo_row[32 * k +: 32] = 32'd0;
      end else begin
        fifo_row[32 * k +: 32] = read_data[32 * k +: 32];
      end
    end
  end

  always_comb begin
    source_last = 1'b0;
    source_raw  = 1'b0;
    case (trailer)
      3'd1:    source_data = trailer_row[0];
      3'd2:    source_data = trailer_row[1];
      3'd3:    source_data = trailer_row[2];
      3'd4:    source_data = trailer_row[3];
      3'd5:    source_data = trailer_row[4];
      3'd6:    source_data = trailer_row[5];
      3'd7: begin
        source_data = trailer_row[6];
        source_last = 1'b1;
      end
      default: begin
        source_data = fifo_row;
        source_last = marker_hit && marker_raw;
        source_raw  = 1'b1;
      end
    endcase
  end

  assign push          = room && source_valid;
  assign marker_clear  = push && trailer == 3'd0 && marker_hit;
  assign read_row_next = head + (RB+1)'(push && trailer == 3'd0);

  always_ff @(posedge clk_wr) begin
    if (rst) begin
      head    <= '0;
      trailer <= 3'd0;
    end else if (push) begin
      head <= read_row_next;
      if (trailer == 3'd7) begin
        trailer <= 3'd0;
      end else if (trailer != 3'd0) begin
        trailer <= trailer + 3'd1;
      end else if (marker_hit && !marker_raw) begin
        trailer <= 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Two-entry queue and output register
  // --------------------------------------------------------------------------

  // tready reaches only the output register's enable. The rest of the logic
  // learns of a transfer a cycle later, so the queue keeps the beat that the
  // output register may have taken until then.
  logic [255:0] queue_data [2];
  logic         queue_last [2];
  logic         queue_raw [2];
  logic [1:0]   queue_count;
  logic [1:0]   queue_left;
  logic         output_raw;
  logic         ready_seen;
  logic         valid_seen;
  logic         offer_seen;
  logic         last_seen;
  logic         raw_seen;
  logic         load;

  assign consumed   = (ready_seen || !valid_seen) && offer_seen;
  assign queue_left = queue_count - 2'(consumed);
  assign room       = queue_left < 2'd2;
  assign load       = mc_wr_tready || !mc_wr_tvalid;

  always_ff @(posedge clk_wr) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_left + 2'(push);
    end
  end

  always_ff @(posedge clk_wr) begin
    if (consumed) begin
      queue_data[0] <= queue_data[1];
    end
    if (push) begin
      if (queue_left == 2'd0) begin
        queue_data[0] <= source_data;
      end else begin
        queue_data[1] <= source_data;
      end
    end
  end

  // Entry flags are reset, because an empty entry still loads the output
  // register while tvalid is low
  always_ff @(posedge clk_wr) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        queue_last[i] <= 1'b0;
        queue_raw[i]  <= 1'b0;
      end
    end else begin
      if (consumed) begin
        queue_last[0] <= queue_last[1];
        queue_raw[0]  <= queue_raw[1];
      end
      if (push) begin
        if (queue_left == 2'd0) begin
          queue_last[0] <= source_last;
          queue_raw[0]  <= source_raw;
        end else begin
          queue_last[1] <= source_last;
          queue_raw[1]  <= source_raw;
        end
      end
    end
  end

  // The port register runs on the free clock, so that reset clears it on the
  // same edge as the other handshake outputs, before the root gate's enable
  // is known. The gate closes only with tvalid low and the queue empty, so
  // it then stays low.
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      mc_wr_tvalid <= 1'b0;
    end else begin
      mc_wr_tvalid <= queue_count > 2'(consumed) || (mc_wr_tvalid && !mc_wr_tready);
    end
  end

  always_ff @(posedge clk_wr) begin
    if (load) begin
      mc_wr_tdata <= consumed ? queue_data[1] : queue_data[0];
    end
  end

  always_ff @(posedge clk_wr) begin
    if (rst_ports) begin
      mc_wr_tlast <= 1'b0;
      output_raw  <= 1'b0;
    end else if (load) begin
      mc_wr_tlast <= consumed ? queue_last[1] : queue_last[0];
      output_raw  <= consumed ? queue_raw[1] : queue_raw[0];
    end
  end

  // tready port register
  always_ff @(posedge clk_wr) begin
    ready_seen <= mc_wr_tready;
  end

  always_ff @(posedge clk_wr) begin
    if (rst) begin
      valid_seen <= 1'b0;
      offer_seen <= 1'b0;
      last_seen  <= 1'b0;
      raw_seen   <= 1'b0;
      evt_coded  <= 1'b0;
      evt_raw    <= 1'b0;
    end else begin
      valid_seen <= mc_wr_tvalid;
      offer_seen <= queue_count > 2'(consumed);
      last_seen  <= mc_wr_tlast;
      raw_seen   <= output_raw;
      evt_coded  <= valid_seen && ready_seen && last_seen && !raw_seen;
      evt_raw    <= valid_seen && ready_seen && last_seen && raw_seen;
    end
  end

  assign busy = queue_count != 2'd0 || mc_wr_tvalid || valid_seen || offer_seen || rows_ready
             || trailer != 3'd0 || evt_coded || evt_raw;

endmodule
