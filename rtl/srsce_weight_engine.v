// Weight engine: MAC lanes, Gram reduction, LDL solver and weight output of the weights phase.
module srsce_weight_engine #(
  parameter MAC_LANES = 2
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire          active,
  input  wire          open_next,         // weight phase without a unit clear, at the next edge
  input  wire          start,
  input  wire [8:0]    prb_count,
  input  wire [5:0]    antennas,
  input  wire [2:0]    ues,
  input  wire [31:0]   noise_var,

  output wire [7:0]    bank_read,
  output wire [63:0]   bank_address,
  input  wire [1023:0] bank_read_data,

  output wire          wgt_valid,
  input  wire          wgt_ready,
  output wire [127:0]  wgt_data,
  output wire [3:0]    wgt_exponent,
  output wire [5:0]    wgt_subband,
  output wire [4:0]    wgt_antenna,
  output wire          wgt_last,
  output wire          done
);

  localparam L = MAC_LANES;

  // CONTROL SIGNALS
  wire          stall;
  wire          gram_taken;
  wire          im_publish;
  wire          gram_pending;
  wire          im_full;
  wire          solver_busy;
  wire [5:0]    solver_shift;
  wire [3:0]    solver_exponent;
  wire [767:0]  im_values;
  wire [9:0]    gram_select;
  wire [80*L-1:0] lane_values;
  wire [32*L-1:0] lane_weights;
  wire [L-1:0]  beat_full;

  wire [7:0]    read_select;
  wire          word_load;
  wire [L-1:0]  word_lanes;
  wire          op_load;
  wire [L-1:0]  op_lanes;
  wire          op_apply;
  wire [1:0]    op_ue_a;
  wire [1:0]    op_ue_b;
  wire [3:0]    coefficient_index;
  wire [3:0]    select_entry;
  wire          select_first;
  wire          select_apply;
  wire          acc_valid;
  wire [L-1:0]  acc_lanes;
  wire          acc_apply;
  wire [3:0]    acc_entry;
  wire          round_valid;
  wire [L-1:0]  round_lanes;
  wire [5:0]    round_shift;
  wire          beat_valid;
  wire [L-1:0]  beat_lanes;
  wire [1:0]    beat_ue;
  wire [4:0]    beat_antenna;
  wire [5:0]    beat_subband;
  wire [3:0]    beat_exponent;
  wire          lanes_busy;

  // A lane whose beat register is still full stops every lane and the sequencer for a cycle.
  assign stall = beat_valid & (|(beat_lanes & beat_full));

  // CLOCK GATES
  wire          control_clk;
  wire          solver_clk;
  wire          output_clk;

  srsce_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | start | active),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  srsce_clock_gate u_solver_gate (
    .clk       (clk),
    .enable    (rst | start | (active & (solver_busy | gram_pending))),
    .scan_en   (scan_en),
    .gated_clk (solver_clk)
  );

  srsce_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (rst | start | (active & ((|beat_full) | wgt_valid | beat_valid))),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // SEQUENCER
  srsce_weight_control #(
    .MAC_LANES (L)
  ) u_control (
    .clk               (control_clk),
    .rst               (rst),
    .active            (active),
    .start             (start),
    .prb_count         (prb_count),
    .antennas          (antennas),
    .stall             (stall),
    .gram_taken        (gram_taken),
    .im_publish        (im_publish),
    .solver_shift      (solver_shift),
    .solver_exponent   (solver_exponent),
    .gram_pending      (gram_pending),
    .im_full           (im_full),
    .beats_empty       (~(|beat_full)),
    .bank_read         (bank_read),
    .bank_address      (bank_address),
    .read_select       (read_select),
    .word_load         (word_load),
    .word_lanes        (word_lanes),
    .op_load           (op_load),
    .op_lanes          (op_lanes),
    .op_apply          (op_apply),
    .op_ue_a           (op_ue_a),
    .op_ue_b           (op_ue_b),
    .coefficient_index (coefficient_index),
    .select_entry      (select_entry),
    .select_first      (select_first),
    .select_apply      (select_apply),
    .acc_valid         (acc_valid),
    .acc_lanes         (acc_lanes),
    .acc_apply         (acc_apply),
    .acc_entry         (acc_entry),
    .round_valid       (round_valid),
    .round_lanes       (round_lanes),
    .round_shift       (round_shift),
    .beat_valid        (beat_valid),
    .beat_lanes        (beat_lanes),
    .beat_ue           (beat_ue),
    .beat_antenna      (beat_antenna),
    .beat_subband      (beat_subband),
    .beat_exponent     (beat_exponent),
    .lanes_busy        (lanes_busy)
  );

  // COEFFICIENT OF THE APPLY PHASE
  // Every lane takes the same Im(v, u) in the same cycle, so one mux serves them all.
  reg  [47:0] coefficient;
  integer m;

  always @(*) begin
    coefficient = 48'd0;
    for (m = 0; m < 16; m = m + 1) begin
      coefficient = coefficient | ({48{coefficient_index == m}} & im_values[48*m +: 48]);
    end
  end

  // LANES
  genvar k;
  generate
    for (k = 0; k < L; k = k + 1) begin : lanes
      wire lane_clk;

      srsce_clock_gate u_gate (
        .clk       (clk),
        .enable    (rst | (active & ~stall & lanes_busy & (antennas > k))),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      srsce_mac_lane #(
        .LANE      (k),
        .MAC_LANES (L)
      ) u_lane (
        .clk            (lane_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .bank_read_data (bank_read_data),
        .read_select    (read_select),
        .word_load      (word_load & word_lanes[k]),
        .op_load        (op_load & op_lanes[k]),
        .op_apply       (op_apply),
        .op_ue_a        (op_ue_a),
        .op_ue_b        (op_ue_b),
        .coefficient    (coefficient),
        .select_entry   (select_entry),
        .select_first   (select_first),
        .select_apply   (select_apply),
        .acc_enable     (acc_valid & acc_lanes[k]),
        .acc_apply      (acc_apply),
        .acc_entry      (acc_entry),
        .round_load     (round_valid & round_lanes[k]),
        .round_shift    (round_shift),
        .weight         (lane_weights[32*k +: 32]),
        .gram_select    (gram_select),
        .gram_value     (lane_values[80*k +: 80])
      );
    end
  endgenerate

  // SOLVER
  srsce_solver #(
    .MAC_LANES (L)
  ) u_solver (
    .clk            (solver_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .ues            (ues),
    .noise_var      (noise_var),
    .antennas       (antennas),
    .gram_pending   (gram_pending),
    .im_free        (~im_full),
    .gram_taken     (gram_taken),
    .im_publish     (im_publish),
    .busy           (solver_busy),
    .gram_select    (gram_select),
    .lane_values    (lane_values),
    .im_values      (im_values),
    .apply_shift    (solver_shift),
    .apply_exponent (solver_exponent)
  );

  // OUTPUT
  srsce_weight_out #(
    .MAC_LANES (L)
  ) u_output (
    .clk           (output_clk),
    .rst           (rst),
    .start         (start),
    .open_next     (open_next),
    .prb_count     (prb_count),
    .antennas      (antennas),
    .beat_write    (beat_valid & ~stall),
    .beat_lanes    (beat_lanes),
    .beat_ue       (beat_ue),
    .beat_antenna  (beat_antenna),
    .beat_subband  (beat_subband),
    .beat_exponent (beat_exponent),
    .lane_weights  (lane_weights),
    .beat_full     (beat_full),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .wgt_exponent  (wgt_exponent),
    .wgt_subband   (wgt_subband),
    .wgt_antenna   (wgt_antenna),
    .wgt_last      (wgt_last),
    .done          (done)
  );

endmodule
