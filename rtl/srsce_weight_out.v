// Weight output: one beat register per lane, filled UE by UE, and the output register slice.
module srsce_weight_out #(
  parameter MAC_LANES = 2
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    start,
  input  wire                    open_next,       // weight phase without a unit clear, at the next edge
  input  wire [8:0]              prb_count,
  input  wire [5:0]              antennas,

  // from the lanes
  input  wire                    beat_write,
  input  wire [MAC_LANES-1:0]    beat_lanes,
  input  wire [1:0]              beat_ue,
  input  wire [4:0]              beat_antenna,    // antenna of lane 0 at this position
  input  wire [5:0]              beat_subband,
  input  wire [3:0]              beat_exponent,
  input  wire [32*MAC_LANES-1:0] lane_weights,
  output wire [MAC_LANES-1:0]    beat_full,

  // weight stream
  output wire                    wgt_valid,
  input  wire                    wgt_ready,
  output wire [127:0]            wgt_data,
  output wire [3:0]              wgt_exponent,
  output wire [5:0]              wgt_subband,
  output wire [4:0]              wgt_antenna,
  output wire                    wgt_last,
  output wire                    done
);

  localparam L = MAC_LANES;

  // BEAT REGISTERS
  reg  [128*L-1:0] beat_data;
  reg  [5*L-1:0]   beat_antennas;
  reg  [6*L-1:0]   beat_subbands;
  reg  [4*L-1:0]   beat_exponents;
  reg  [L-1:0] full;

  reg  [1:0]   stored;
  wire         take = (|full) & ~stored[1];

  // lowest full lane goes first
  reg  [L-1:0] pick;
  integer k;

  always @(*) begin
    pick = {L{1'b0}};
    for (k = L - 1; k >= 0; k = k - 1) begin
      if (full[k]) begin
        pick = {L{1'b0}};
        pick[k] = 1'b1;
      end
    end
  end

  integer n;
  integer u;

  // The UE field is chosen by compare, not by a part-select with a variable base, which Verilator
  // mis-simulates once Yosys has written it as a shift by a negative amount.
  always @(posedge clk) begin
    for (n = 0; n < L; n = n + 1) begin
      for (u = 0; u < 4; u = u + 1) begin
        if (beat_write & beat_lanes[n] & (beat_ue == u)) begin
          beat_data[128*n+32*u +: 32] <= lane_weights[32*n +: 32];
        end
      end
      if (beat_write & beat_lanes[n]) begin
        beat_antennas[5*n +: 5] <= beat_antenna + n;
        beat_subbands[6*n +: 6] <= beat_subband;
        beat_exponents[4*n +: 4] <= beat_exponent;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | start) begin
      full <= {L{1'b0}};
    end else begin
      full <= (full & ~(pick & {L{take}})) | (beat_lanes & {L{beat_write & (beat_ue == 2'd3)}});
    end
  end

  assign beat_full = full;

  // OUTPUT SLICE
  // The head entry drives the ports and the tail entry holds a second beat. A beat is taken only while fewer
  // than two are stored, as seen at the last edge.
  reg  [5:0]   count_antennas;
  reg  [6:0]   count_subbands;
  wire [6:0]   subbands = prb_count[8:2];
  wire         final_beat = (count_antennas == antennas - 6'd1) & (count_subbands == subbands - 7'd1);
  reg          valid_q;
  wire         accept = valid_q & wgt_ready;
  wire [1:0]   stored_next = (rst | start) ? 2'd0 : stored + {1'b0, take} - {1'b0, accept};

  // The valid register follows the count and the phase that the port was qualified by
  always @(posedge clk) begin
    stored <= stored_next;
    valid_q <= (stored_next != 2'd0) & open_next;
  end

  always @(posedge clk) begin
    if (rst | start) begin
      count_antennas <= 6'd0;
      count_subbands <= 7'd0;
    end else if (take) begin
      if (count_antennas == antennas - 6'd1) begin
        count_antennas <= 6'd0;
        count_subbands <= count_subbands + 7'd1;
      end else begin
        count_antennas <= count_antennas + 6'd1;
      end
    end
  end

  reg  [127:0] pick_data;
  reg  [4:0]   pick_antenna;
  reg  [5:0]   pick_subband;
  reg  [3:0]   pick_exponent;
  integer j;

  always @(*) begin
    pick_data = 128'd0;
    pick_antenna = 5'd0;
    pick_subband = 6'd0;
    pick_exponent = 4'd0;
    for (j = 0; j < L; j = j + 1) begin
      pick_data = pick_data | ({128{pick[j]}} & beat_data[128*j +: 128]);
      pick_antenna = pick_antenna | ({5{pick[j]}} & beat_antennas[5*j +: 5]);
      pick_subband = pick_subband | ({6{pick[j]}} & beat_subbands[6*j +: 6]);
      pick_exponent = pick_exponent | ({4{pick[j]}} & beat_exponents[4*j +: 4]);
    end
  end

  // entry: last [143], antenna [142:138], subband [137:132], exponent [131:128], data [127:0]
  reg  [143:0] head;
  reg  [143:0] tail;
  wire [143:0] picked = {final_beat, pick_antenna, pick_subband, pick_exponent, pick_data};

  // Every beat taken is also written to the tail, so that the head's source is chosen by the count alone and
  // wgt_ready reaches only the head's load enable, which is its shortest path from the port.
  always @(posedge clk) begin
    if (take) begin
      tail <= picked;
    end
    if (accept | (take & (stored == 2'd0))) begin
      head <= stored[1] ? tail : picked;
    end
  end

  assign wgt_data = head[127:0];
  assign wgt_exponent = head[131:128];
  assign wgt_subband = head[137:132];
  assign wgt_antenna = head[142:138];
  assign wgt_last = head[143];
  assign wgt_valid = valid_q;

  // The job ends at the edge that accepts its last beat, so that every command after it finds the core idle
  assign done = accept & wgt_last;

endmodule
