// Yawl-SRSCE top: SRS channel estimator and MMSE uplink-weight engine.
module yawl_srsce #(
  parameter MAC_LANES = 1
) (
  input  wire         clk,
  input  wire         fabric_clk,
  input  wire         rst_n,
  input  wire         fabric_rst_n,

  input  wire         srs_tvalid,
  output wire         srs_tready,
  input  wire [31:0]  srs_tdata,
  input  wire         srs_tuser,
  input  wire         srs_tlast,

  input  wire         st6_tvalid,
  output wire         st6_tready,
  input  wire [63:0]  st6_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   st6_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         st6_tlast,

  output wire         wgt_valid,
  input  wire         wgt_ready,
  output wire [127:0] wgt_data,
  output wire [3:0]   wgt_exponent,
  output wire [5:0]   wgt_subband,
  output wire [4:0]   wgt_antenna,
  output wire         wgt_last,

  input  wire [11:0]  axil_awaddr,
  input  wire         axil_awvalid,
  output wire         axil_awready,
  input  wire [31:0]  axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         axil_wvalid,
  output wire         axil_wready,
  output wire         axil_bvalid,
  input  wire         axil_bready,
  output wire [1:0]   axil_bresp,
  input  wire [11:0]  axil_araddr,
  input  wire         axil_arvalid,
  output wire         axil_arready,
  output wire         axil_rvalid,
  input  wire         axil_rready,
  output wire [31:0]  axil_rdata,
  output wire [1:0]   axil_rresp,
  output wire         irq,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0]  scan_out
);

  // Chains are stitched by the flow after placement
  assign scan_out = 12'd0;

  // RESETS
  wire core_rst;
  wire fabric_rst;

  srsce_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .rst        (core_rst)
  );

  srsce_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .reset_n_in (fabric_rst_n),
    .rst        (fabric_rst)
  );

  // COMMAND CROSSING AND JOB REGISTERS
  wire         command_toggle;
  wire [2:0]   command_code;
  wire         command_ack;
  wire         command_busy;
  wire         command_error;

  wire [8:0]   reg_prb_count;
  wire [8:0]   reg_start_prb;
  wire [5:0]   reg_antennas;
  wire [2:0]   reg_ues;
  wire [9:0]   reg_zc_root;
  wire [9:0]   reg_zc_length;
  wire [24:0]  reg_zc_recip;
  wire [15:0]  reg_cyclic_shift;
  wire [23:0]  reg_window_start;
  wire [19:0]  reg_window_length;
  wire [59:0]  reg_ue_ids;
  wire [31:0]  reg_noise_var;
  wire [21:0]  reg_job_id;
  wire [7:0]   reg_st6_sections;
  wire [31:0]  reg_st6_timeout;

  // SHADOW COPY
  wire [8:0]   prb_count;
  wire [8:0]   start_prb;
  wire [5:0]   antennas;
  wire [2:0]   ues;
  wire [9:0]   zc_root;
  wire [9:0]   zc_length;
  wire [24:0]  zc_recip;
  wire [15:0]  cyclic_shift;
  wire [23:0]  window_start;
  wire [19:0]  window_length;
  wire [59:0]  ue_ids;
  wire [31:0]  noise_var;
  wire [21:0]  job_id;
  wire [7:0]   st6_sections;
  wire [31:0]  st6_timeout;

  // CORE STATUS
  wire [2:0]   phase;
  wire         done_level;
  wire         config_error_level;
  wire         timeout_level;
  wire         st6_ran;
  wire [15:0]  srs_length_errors;
  wire [31:0]  job_cycles;
  wire         srs_drop;
  wire [15:0]  st6_taken;
  wire [15:0]  st6_dropped;
  wire [15:0]  st6_length_errors;

  srsce_axil_regs u_regs (
    .clk                (fabric_clk),
    .rst                (fabric_rst),
    .scan_en            (scan_en),
    .axil_awaddr        (axil_awaddr),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_wdata         (axil_wdata),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_araddr        (axil_araddr),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .irq                (irq),
    .core_rst           (core_rst),
    .command_toggle     (command_toggle),
    .command_code       (command_code),
    .command_ack        (command_ack),
    .command_busy       (command_busy),
    .command_error      (command_error),
    .prb_count          (reg_prb_count),
    .start_prb          (reg_start_prb),
    .antennas           (reg_antennas),
    .ues                (reg_ues),
    .zc_root            (reg_zc_root),
    .zc_length          (reg_zc_length),
    .zc_recip           (reg_zc_recip),
    .cyclic_shift       (reg_cyclic_shift),
    .window_start       (reg_window_start),
    .window_length      (reg_window_length),
    .ue_ids             (reg_ue_ids),
    .noise_var          (reg_noise_var),
    .job_id             (reg_job_id),
    .st6_sections       (reg_st6_sections),
    .st6_timeout        (reg_st6_timeout),
    .phase              (phase),
    .done_level         (done_level),
    .config_error_level (config_error_level),
    .timeout_level      (timeout_level),
    .srs_drop           (srs_drop),
    .st6_ran            (st6_ran),
    .st6_taken          (st6_taken),
    .st6_dropped        (st6_dropped),
    .st6_length_errors  (st6_length_errors),
    .srs_length_errors  (srs_length_errors),
    .job_cycles         (job_cycles)
  );

  // ROOT CLOCK GATE
  wire root_enable;
  wire clock_running;
  wire input_open;
  wire sequencer_keep;
  wire input_keep;
  wire front_busy;
  wire st6_busy;
  wire root_clk;

  srsce_power_ctrl u_power (
    .clk            (clk),
    .rst            (core_rst),
    .srs_tvalid     (srs_tvalid),
    .input_open     (input_open),
    .command_toggle (command_toggle),
    .command_ack    (command_ack),
    .keep_running   (sequencer_keep | input_keep | front_busy | st6_busy),
    .root_enable    (root_enable),
    .clock_running  (clock_running)
  );

  srsce_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // SEQUENCER
  wire job_start;
  wire input_arm;
  wire input_abort;
  wire stream_open;
  wire front_start;
  wire front_done;
  wire front_length_error;
  wire st6_start;
  wire st6_active;
  wire st6_done;
  wire st6_timeout_hit;
  wire weight_start;
  wire weight_active;
  wire weight_open_next;
  wire weight_done;
  wire unit_clear;
  wire front_enable;
  wire st6_enable;
  wire bank_enable;

  srsce_sequencer u_sequencer (
    .clk                (root_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .command_toggle     (command_toggle),
    .command_code       (command_code),
    .command_ack        (command_ack),
    .command_busy       (command_busy),
    .command_error      (command_error),
    .reg_prb_count      (reg_prb_count),
    .reg_start_prb      (reg_start_prb),
    .reg_antennas       (reg_antennas),
    .reg_ues            (reg_ues),
    .reg_zc_root        (reg_zc_root),
    .reg_zc_length      (reg_zc_length),
    .reg_zc_recip       (reg_zc_recip),
    .reg_cyclic_shift   (reg_cyclic_shift),
    .reg_window_start   (reg_window_start),
    .reg_window_length  (reg_window_length),
    .reg_ue_ids         (reg_ue_ids),
    .reg_noise_var      (reg_noise_var),
    .reg_job_id         (reg_job_id),
    .reg_st6_sections   (reg_st6_sections),
    .reg_st6_timeout    (reg_st6_timeout),
    .prb_count          (prb_count),
    .start_prb          (start_prb),
    .antennas           (antennas),
    .ues                (ues),
    .zc_root            (zc_root),
    .zc_length          (zc_length),
    .zc_recip           (zc_recip),
    .cyclic_shift       (cyclic_shift),
    .window_start       (window_start),
    .window_length      (window_length),
    .ue_ids             (ue_ids),
    .noise_var          (noise_var),
    .job_id             (job_id),
    .st6_sections       (st6_sections),
    .st6_timeout        (st6_timeout),
    .job_start          (job_start),
    .input_arm          (input_arm),
    .input_abort        (input_abort),
    .stream_open        (stream_open),
    .front_start        (front_start),
    .front_done         (front_done),
    .front_length_error (front_length_error),
    .st6_start          (st6_start),
    .st6_active         (st6_active),
    .st6_done           (st6_done),
    .st6_timeout_hit    (st6_timeout_hit),
    .weight_start       (weight_start),
    .weight_active      (weight_active),
    .weight_open_next   (weight_open_next),
    .weight_done        (weight_done),
    .unit_clear         (unit_clear),
    .front_enable       (front_enable),
    .st6_enable         (st6_enable),
    .bank_enable        (bank_enable),
    .keep_running       (sequencer_keep),
    .phase              (phase),
    .done_level         (done_level),
    .config_error_level (config_error_level),
    .timeout_level      (timeout_level),
    .st6_ran            (st6_ran),
    .srs_length_errors  (srs_length_errors),
    .job_cycles         (job_cycles)
  );

  // SRS INPUT
  wire        re_valid;
  wire        re_ready;
  wire [31:0] re_data;
  wire        re_last;

  srsce_srs_input u_srs_input (
    .clk           (root_clk),
    .rst           (core_rst),
    .srs_tvalid    (srs_tvalid),
    .srs_tready    (srs_tready),
    .srs_tdata     (srs_tdata),
    .srs_tuser     (srs_tuser),
    .srs_tlast     (srs_tlast),
    .clock_running (clock_running),
    .arm           (input_arm),
    .abort         (input_abort),
    .antennas      (antennas),
    .stream_open   (stream_open),
    .job_start     (job_start),
    .input_open    (input_open),
    .input_drop    (srs_drop),
    .keep_running  (input_keep),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_last       (re_last)
  );

  // UNIT CLOCK GATES
  // Units are also cleared after an abort, so their gates open for the clear as for the core reset
  wire unit_rst = core_rst | unit_clear;
  wire front_clk;
  wire st6_clk;
  wire bank_clk;

  srsce_clock_gate u_front_gate (
    .clk       (root_clk),
    .enable    (front_enable | front_busy | unit_rst),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  srsce_clock_gate u_st6_gate (
    .clk       (root_clk),
    .enable    (st6_enable | st6_busy | unit_rst),
    .scan_en   (scan_en),
    .gated_clk (st6_clk)
  );

  srsce_clock_gate u_bank_gate (
    .clk       (root_clk),
    .enable    (bank_enable | unit_rst),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // FRONT
  wire         est_write;
  wire [2:0]   est_bank;
  wire [7:0]   est_address;
  wire [127:0] est_data;

  srsce_front u_front (
    .clk              (front_clk),
    .rst              (unit_rst),
    .scan_en          (scan_en),
    .start            (front_start),
    .prb_count        (prb_count),
    .antennas         (antennas),
    .ues              (ues),
    .zc_root          (zc_root),
    .zc_length        (zc_length),
    .zc_recip         (zc_recip),
    .cyclic_shift     (cyclic_shift),
    .window_start     (window_start),
    .window_length    (window_length),
    .re_valid         (re_valid),
    .re_ready         (re_ready),
    .re_data          (re_data),
    .re_last          (re_last),
    .est_write        (est_write),
    .est_bank         (est_bank),
    .est_address      (est_address),
    .est_data         (est_data),
    .srs_length_error (front_length_error),
    .done             (front_done),
    .busy             (front_busy)
  );

  // SECTION TYPE 6
  wire [7:0]    st6_access;
  wire [7:0]    st6_write;
  wire [63:0]   st6_address;
  wire [1023:0] st6_write_data;
  wire [1023:0] bank_read_data;
  wire          st6_ready_unit;

  // The unit is clocked only in its phase, so both handshake signals are qualified by the phase
  wire st6_open = st6_active & ~unit_rst;

  srsce_st6 u_st6 (
    .clk             (st6_clk),
    .rst             (unit_rst),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .start           (st6_start),
    .st6_sections    (st6_sections),
    .st6_timeout     (st6_timeout),
    .job_id          (job_id),
    .prb_count       (prb_count),
    .start_prb       (start_prb),
    .antennas        (antennas),
    .ues             (ues),
    .ue_ids          (ue_ids),
    .st6_tvalid      (st6_tvalid & st6_open),
    .st6_tready      (st6_ready_unit),
    .st6_tdata       (st6_tdata),
    .st6_tlast       (st6_tlast),
    .bank_access     (st6_access),
    .bank_write      (st6_write),
    .bank_address    (st6_address),
    .bank_write_data (st6_write_data),
    .read_data       (bank_read_data),
    .done            (st6_done),
    .timeout         (st6_timeout_hit),
    .taken_count     (st6_taken),
    .dropped_count   (st6_dropped),
    .length_errors   (st6_length_errors),
    .busy            (st6_busy)
  );

  assign st6_tready = st6_ready_unit & st6_open;

  // ESTIMATE BANKS
  wire [7:0]  lane_read;
  wire [63:0] lane_address;

  srsce_bank_array u_bank_array (
    .clk            (bank_clk),
    .rst            (unit_rst),
    .scan_en        (scan_en),
    .est_write      (est_write),
    .est_bank       (est_bank),
    .est_address    (est_address),
    .est_data       (est_data),
    .st6_access     (st6_access),
    .st6_write      (st6_write),
    .st6_address    (st6_address),
    .st6_write_data (st6_write_data),
    .lane_read      (lane_read),
    .lane_address   (lane_address),
    .read_data      (bank_read_data)
  );

  // WEIGHT ENGINE
  // The unit's valid register already carries the phase and the unit clear. Only the core reset is applied
  // here, because its next value would come from the synchronizer's first stage.
  wire wgt_valid_unit;

  srsce_weight_engine #(
    .MAC_LANES (MAC_LANES)
  ) u_weight_engine (
    .clk            (root_clk),
    .rst            (unit_rst),
    .scan_en        (scan_en),
    .active         (weight_active),
    .open_next      (weight_open_next),
    .start          (weight_start),
    .prb_count      (prb_count),
    .antennas       (antennas),
    .ues            (ues),
    .noise_var      (noise_var),
    .bank_read      (lane_read),
    .bank_address   (lane_address),
    .bank_read_data (bank_read_data),
    .wgt_valid      (wgt_valid_unit),
    .wgt_ready      (wgt_ready & ~core_rst),
    .wgt_data       (wgt_data),
    .wgt_exponent   (wgt_exponent),
    .wgt_subband    (wgt_subband),
    .wgt_antenna    (wgt_antenna),
    .wgt_last       (wgt_last),
    .done           (weight_done)
  );

  assign wgt_valid = wgt_valid_unit & ~core_rst;

endmodule
