// ============================================================================
// ece_status_source.sv  Status crossing, core side, with block counters
// ============================================================================

module ece_status_source (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ready,
  input  logic        wr_evt_coded,
  input  logic        wr_evt_raw,
  input  logic        wr_evt_frame,
  input  logic        rd_evt_coded,
  input  logic        rd_evt_raw,
  input  logic        rd_evt_frame,
  input  logic [10:0] rd_words_taken,
  input  logic [10:0] rd_words_header,
  input  logic        acknowledge,
  output logic        request,
  output logic [15:0] held_wr_coded,
  output logic [15:0] held_wr_raw,
  output logic [15:0] held_rd_coded,
  output logic [15:0] held_rd_raw,
  output logic [10:0] held_words_taken,
  output logic [10:0] held_words_header,
  output logic        held_ready,
  output logic [1:0]  held_frame
);

  logic        acknowledge_sync;
  logic        load;
  logic [15:0] wr_coded_count;
  logic [15:0] wr_raw_count;
  logic [15:0] rd_coded_count;
  logic [15:0] rd_raw_count;
  logic [1:0]  frame_event;
  logic [1:0]  frame_pending;

  ece_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Block counters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wr_coded_count <= '0;
      wr_raw_count   <= '0;
      rd_coded_count <= '0;
      rd_raw_count   <= '0;
    end else begin
      if (wr_evt_coded) begin
        wr_coded_count <= wr_coded_count + 16'd1;
      end
      if (wr_evt_raw) begin
        wr_raw_count <= wr_raw_count + 16'd1;
      end
      if (rd_evt_coded) begin
        rd_coded_count <= rd_coded_count + 16'd1;
      end
      if (rd_evt_raw) begin
        rd_raw_count <= rd_raw_count + 16'd1;
      end
    end
  end

  // Load only while the handshake is idle
  assign load = ~request & ~acknowledge_sync & ~core_rst;

  // Frame errors since the last load, in STATUS bit order. An event in the
  // load cycle goes straight into the held data, so none is lost.
  assign frame_event = {rd_evt_frame, wr_evt_frame};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_pending <= 2'b00;
    end else if (load) begin
      frame_pending <= 2'b00;
    end else begin
      frame_pending <= frame_pending | frame_event;
    end
  end

  // Held data, not reset, changes only while the register side is idle
  always_ff @(posedge clk) begin
    if (load) begin
      held_wr_coded     <= wr_coded_count;
      held_wr_raw       <= wr_raw_count;
      held_rd_coded     <= rd_coded_count;
      held_rd_raw       <= rd_raw_count;
      held_words_taken  <= rd_words_taken;
      held_words_header <= rd_words_header;
      held_ready        <= ready;
      held_frame        <= frame_pending | frame_event;
    end
  end

  // Four-phase request
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

endmodule
