// Job sequencer: commands, arm check, shadow copy, phases and status levels.
module srsce_sequencer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // commands from the fabric
  input  wire         command_toggle,
  input  wire [2:0]   command_code,            // [2] clear, [1] abort, [0] arm
  output reg          command_ack,
  output reg          command_busy,
  output reg          command_error,

  // job registers of the fabric
  input  wire [8:0]   reg_prb_count,
  input  wire [8:0]   reg_start_prb,
  input  wire [5:0]   reg_antennas,
  input  wire [2:0]   reg_ues,
  input  wire [9:0]   reg_zc_root,
  input  wire [9:0]   reg_zc_length,
  input  wire [24:0]  reg_zc_recip,
  input  wire [15:0]  reg_cyclic_shift,
  input  wire [23:0]  reg_window_start,
  input  wire [19:0]  reg_window_length,
  input  wire [59:0]  reg_ue_ids,
  input  wire [31:0]  reg_noise_var,
  input  wire [21:0]  reg_job_id,
  input  wire [7:0]   reg_st6_sections,
  input  wire [31:0]  reg_st6_timeout,

  // shadow copy of the running job
  output wire [8:0]   prb_count,
  output wire [8:0]   start_prb,
  output wire [5:0]   antennas,
  output wire [2:0]   ues,
  output wire [9:0]   zc_root,
  output wire [9:0]   zc_length,
  output wire [24:0]  zc_recip,
  output wire [15:0]  cyclic_shift,
  output wire [23:0]  window_start,
  output wire [19:0]  window_length,
  output wire [59:0]  ue_ids,
  output wire [31:0]  noise_var,
  output wire [21:0]  job_id,
  output wire [7:0]   st6_sections,
  output wire [31:0]  st6_timeout,

  // SRS input
  input  wire         job_start,
  output wire         input_arm,
  output wire         input_abort,
  output wire         stream_open,

  // units
  output reg          front_start,
  input  wire         front_done,
  input  wire         front_length_error,
  output reg          st6_start,
  output wire         st6_active,              // section type 6 stream open
  input  wire         st6_done,
  input  wire         st6_timeout_hit,
  output reg          weight_start,
  output wire         weight_active,
  output wire         weight_open_next,        // next value of the weight phase without a unit clear
  input  wire         weight_done,             // last beat of the job accepted at the port
  output wire         unit_clear,
  output wire         front_enable,
  output wire         st6_enable,
  output wire         bank_enable,
  output wire         keep_running,

  // status
  output wire [2:0]   phase,
  output reg          done_level,
  output reg          config_error_level,
  output reg          timeout_level,
  output reg          st6_ran,
  output reg  [15:0]  srs_length_errors,
  output reg  [31:0]  job_cycles
);

  localparam SHADOW_WIDTH = 286;

  // PHASES
  reg armed_q;
  reg estimate_q;
  reg override_q;
  reg weights_q;
  reg front_tail_q;
  reg st6_tail_q;
  reg bank_tail_q;
  reg clear_first_q;
  reg clear_second_q;
  reg input_abort_q;                           // the SRS input takes an abort one edge after the phases

  wire idle = ~(armed_q | estimate_q | override_q | weights_q);
  wire running = estimate_q | override_q | weights_q;

  // COMMAND DECODE
  wire command_new = (command_toggle ^ command_ack) & ~command_busy;
  wire weights_finished;
  wire abort_command = command_new & command_code[1] & ~idle;
  wire do_abort = abort_command & ~weights_finished;
  wire do_clear = command_new & command_code[2];
  wire do_arm = command_new & command_code[0] & idle;
  wire refuse_arm = command_new & command_code[0] & ~idle;

  // SHADOW COPY
  wire [SHADOW_WIDTH-1:0] shadow;

  // The gate is open in reset, so the shadow then takes the register file rather than a cleared value
  srsce_gated_register #(
    .WIDTH          (SHADOW_WIDTH),
    .CLEAR_ON_RESET (0)
  ) u_shadow (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (do_arm),
    .load_data ({reg_prb_count, reg_start_prb, reg_antennas, reg_ues, reg_zc_root, reg_zc_length,
                 reg_zc_recip, reg_cyclic_shift, reg_window_start, reg_window_length, reg_ue_ids,
                 reg_noise_var, reg_job_id, reg_st6_sections, reg_st6_timeout}),
    .q         (shadow)
  );

  assign {prb_count, start_prb, antennas, ues, zc_root, zc_length,
          zc_recip, cyclic_shift, window_start, window_length, ue_ids,
          noise_var, job_id, st6_sections, st6_timeout} = shadow;

  // ARM CHECK
  // Taken from the shadow in the cycle after the copy, which keeps the compare chain off the crossing path
  wire [10:0] re_count = {2'b00, prb_count} + {1'b0, prb_count, 1'b0};
  wire prb_ok = (prb_count[1:0] == 2'b00) & (prb_count >= 9'd12) & (prb_count <= 9'd256);
  wire antennas_ok = (antennas != 6'd0) & (antennas <= 6'd32);
  wire ues_ok = (ues != 3'd0) & (ues <= 3'd4);
  wire length_ok = (zc_length >= 10'd2) & ({1'b0, zc_length} <= re_count);
  wire root_ok = (zc_root != 10'd0) & (zc_root < zc_length);
  reg  ue_ok;
  integer u;

  always @(*) begin
    ue_ok = 1'b1;
    for (u = 0; u < 4; u = u + 1) begin
      if (u < ues) begin
        if ((cyclic_shift[4*u +: 4] > 4'd11) | (window_length[5*u +: 5] > 5'd16)) begin
          ue_ok = 1'b0;
        end
      end
    end
  end

  wire check_ok = prb_ok & antennas_ok & ues_ok & length_ok & root_ok & ue_ok;

  assign input_arm = command_busy & check_ok;

  // COMMAND HANDSHAKE
  // In reset the acknowledge follows the toggle, so a command issued around a core reset completes as SLVERR
  always @(posedge clk) begin
    if (rst) begin
      command_ack <= command_toggle;
      command_busy <= 1'b0;
      command_error <= 1'b0;
    end else begin
      if (command_new) begin
        command_ack <= command_toggle;
        command_error <= refuse_arm;
      end
      command_busy <= do_arm;
    end
  end

  // UNIT EVENTS
  // A stopped unit keeps its last outputs, so its done pulses count only after its start has been taken
  wire front_finished = estimate_q & ~front_start & front_done;
  wire st6_finished = override_q & ~st6_start & st6_done;
  assign weights_finished = weights_q & ~weight_start & weight_done;

  // PHASE UPDATE
  // An abort that meets the last weight beat finds the job done. The phases end the same way in that edge, so
  // they take the abort command without the beat's handshake, and wgt_ready reaches only the done level, the
  // weights phase, the unit clear and the input's abort register.
  always @(posedge clk) begin
    if (rst | abort_command) begin
      armed_q <= 1'b0;
      estimate_q <= 1'b0;
      override_q <= 1'b0;
      weights_q <= 1'b0;
      front_start <= 1'b0;
      st6_start <= 1'b0;
      weight_start <= 1'b0;
    end else begin
      front_start <= 1'b0;
      st6_start <= 1'b0;
      weight_start <= 1'b0;
      if (input_arm) begin
        armed_q <= 1'b1;
      end
      if (armed_q & job_start) begin
        armed_q <= 1'b0;
        estimate_q <= 1'b1;
        front_start <= 1'b1;
      end
      if (front_finished) begin
        estimate_q <= 1'b0;
        if (st6_sections == 8'd0) begin
          weights_q <= 1'b1;
          weight_start <= 1'b1;
        end else begin
          override_q <= 1'b1;
          st6_start <= 1'b1;
        end
      end
      if (st6_finished) begin
        override_q <= 1'b0;
        weights_q <= 1'b1;
        weight_start <= 1'b1;
      end
      if (weights_finished) begin
        weights_q <= 1'b0;
      end
    end
  end

  // Each unit gate stays open one cycle after its phase so the unit can drop its last pulses
  always @(posedge clk) begin
    if (rst) begin
      front_tail_q <= 1'b0;
      st6_tail_q <= 1'b0;
      bank_tail_q <= 1'b0;
      clear_first_q <= 1'b0;
      clear_second_q <= 1'b0;
      input_abort_q <= 1'b0;
    end else begin
      front_tail_q <= estimate_q;
      st6_tail_q <= override_q;
      bank_tail_q <= running;
      clear_first_q <= do_abort;
      clear_second_q <= clear_first_q;
      input_abort_q <= do_abort;
    end
  end

  assign input_abort = input_abort_q;

  // NEXT WEIGHT PHASE
  // The weight stream's valid register is loaded from the next phase and clear state, so that the port comes
  // straight from a register. The order of the conditions follows the phase update above, except that the end of
  // the phase is left out: the last beat's handshake leaves no beat stored, so the valid register falls without it.
  reg weights_next;

  always @(*) begin
    weights_next = weights_q;
    if (front_finished & (st6_sections == 8'd0)) begin
      weights_next = 1'b1;
    end
    if (st6_finished) begin
      weights_next = 1'b1;
    end
    if (rst | abort_command) begin
      weights_next = 1'b0;
    end
  end

  assign weight_open_next = weights_next & ~clear_first_q;

  assign unit_clear = clear_first_q | clear_second_q;
  assign front_enable = estimate_q | front_tail_q;
  assign st6_enable = override_q | st6_tail_q;
  assign bank_enable = running | bank_tail_q;
  assign weight_active = weights_q;
  assign st6_active = override_q & ~st6_start;
  assign stream_open = estimate_q & ~front_start;
  assign keep_running = running | command_busy | unit_clear | front_tail_q | st6_tail_q | bank_tail_q;

  // STATUS LEVELS
  always @(posedge clk) begin
    if (rst | do_clear | do_arm) begin
      done_level <= 1'b0;
      config_error_level <= 1'b0;
      timeout_level <= 1'b0;
    end else begin
      if (weights_finished) begin
        done_level <= 1'b1;
      end
      if (command_busy & ~check_ok) begin
        config_error_level <= 1'b1;
      end
      if (st6_finished & st6_timeout_hit) begin
        timeout_level <= 1'b1;
      end
    end
  end

  // JOB COUNTERS
  always @(posedge clk) begin
    if (rst) begin
      st6_ran <= 1'b0;
      srs_length_errors <= 16'd0;
      job_cycles <= 32'd0;
    end else if (armed_q & job_start & ~abort_command) begin
      st6_ran <= 1'b0;
      srs_length_errors <= 16'd0;
      job_cycles <= 32'd0;
    end else begin
      if (st6_start) begin
        st6_ran <= 1'b1;
      end
      if ((estimate_q | front_tail_q) & ~front_start & front_length_error) begin
        srs_length_errors <= srs_length_errors + 16'd1;
      end
      if (running) begin
        job_cycles <= job_cycles + 32'd1;
      end
    end
  end

  assign phase = weights_q ? 3'd4 : override_q ? 3'd3 : estimate_q ? 3'd2 : armed_q ? 3'd1 : 3'd0;

endmodule
