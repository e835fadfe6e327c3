// ============================================================================
// ece_wr_slots.sv  Staging slot rotation through ingest, build, encode
// ============================================================================

module ece_wr_slots (
  input  logic       clk,
  input  logic       rst,

  // Ingest
  input  logic       ingest_done,
  input  logic [7:0] ingest_tmax,
  output logic [1:0] ingest_slot,
  output logic [2:0] filled,

  // Build
  input  logic       build_done,
  input  logic       build_coded,
  input  logic       build_half,

  // Encode
  input  logic       encode_start,
  input  logic       encode_release,
  input  logic [1:0] release_slot,
  output logic       encode_ready,
  output logic [1:0] encode_slot,
  output logic       encode_coded,
  output logic       encode_half,
  output logic [7:0] encode_tmax,

  output logic       busy
);

  logic [1:0] build_slot;
  logic [2:0] built;
  logic [2:0] coded;
  logic [2:0] half;
  logic [7:0] tmax [3];

  function automatic logic [1:0] following(input logic [1:0] slot);
    return slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_slot <= 2'd0;
      build_slot  <= 2'd0;
      encode_slot <= 2'd0;
      filled      <= 3'b000;
      built       <= 3'b000;
    end else begin
      if (ingest_done) begin
        ingest_slot <= following(ingest_slot);
      end
      if (build_done) begin
        build_slot <= following(build_slot);
      end
      if (encode_start) begin
        encode_slot <= following(encode_slot);
      end
      for (int s = 0; s < 3; s++) begin
        if (ingest_done && ingest_slot == 2'(s)) begin
          filled[s] <= 1'b1;
        end else if (encode_release && release_slot == 2'(s)) begin
          filled[s] <= 1'b0;
        end
        if (build_done && build_slot == 2'(s)) begin
          built[s] <= 1'b1;
        end else if (encode_start && encode_slot == 2'(s)) begin
          built[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (ingest_done && ingest_slot == 2'(s)) begin
        tmax[s] <= ingest_tmax;
      end
      if (build_done && build_slot == 2'(s)) begin
        coded[s] <= build_coded;
        half[s]  <= build_half;
      end
    end
  end

  // Slot 3 does not exist, so the selects go by bit rather than by index
  assign encode_ready = encode_slot[1] ? built[2] : encode_slot[0] ? built[1] : built[0];
  assign encode_coded = encode_slot[1] ? coded[2] : encode_slot[0] ? coded[1] : coded[0];
  assign encode_half  = encode_slot[1] ? half[2] : encode_slot[0] ? half[1] : half[0];
  assign encode_tmax  = encode_slot[1] ? tmax[2] : encode_slot[0] ? tmax[1] : tmax[0];
  assign busy         = |filled;

endmodule
