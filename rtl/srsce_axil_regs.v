// AXI4-Lite slave and job register file on the fabric clock.
module srsce_axil_regs (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         axil_awvalid,
  output wire         axil_awready,
  input  wire [31:0]  axil_wdata,
  input  wire         axil_wvalid,
  output wire         axil_wready,
  output wire         axil_bvalid,
  input  wire         axil_bready,
  output wire [1:0]   axil_bresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         axil_arvalid,
  output wire         axil_arready,
  output wire         axil_rvalid,
  input  wire         axil_rready,
  output wire [31:0]  axil_rdata,
  output wire [1:0]   axil_rresp,
  output wire         irq,

  // command crossing
  input  wire         core_rst,
  output reg          command_toggle,
  output reg  [2:0]   command_code,          // [2] clear, [1] abort, [0] arm
  input  wire         command_ack,
  input  wire         command_busy,
  input  wire         command_error,

  // job registers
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

  // core status, read directly
  input  wire [2:0]   phase,
  input  wire         done_level,
  input  wire         config_error_level,
  input  wire         timeout_level,
  input  wire         srs_drop,
  input  wire         st6_ran,
  input  wire [15:0]  st6_taken,
  input  wire [15:0]  st6_dropped,
  input  wire [15:0]  st6_length_errors,
  input  wire [15:0]  srs_length_errors,
  input  wire [31:0]  job_cycles
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;
  localparam [1:0] RESP_DECERR = 2'b11;

  localparam [9:0] ADDR_ID = 10'h000;
  localparam [9:0] ADDR_COMMAND = 10'h001;
  localparam [9:0] ADDR_STATUS = 10'h002;
  localparam [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam [9:0] ADDR_ST6_COUNTS = 10'h004;
  localparam [9:0] ADDR_ERRORS = 10'h005;
  localparam [9:0] ADDR_JOB_CYCLES = 10'h006;
  localparam [9:0] ADDR_PRB = 10'h010;
  localparam [9:0] ADDR_LAYOUT = 10'h011;
  localparam [9:0] ADDR_ZC = 10'h012;
  localparam [9:0] ADDR_ZC_RECIP = 10'h013;
  localparam [9:0] ADDR_UE_CFG = 10'h014;      // four words
  localparam [9:0] ADDR_UE_ID = 10'h018;       // four words
  localparam [9:0] ADDR_NOISE_VAR = 10'h01C;
  localparam [9:0] ADDR_JOB_ID = 10'h01D;
  localparam [9:0] ADDR_ST6_SECTIONS = 10'h01E;
  localparam [9:0] ADDR_ST6_TIMEOUT = 10'h01F;

  // WRITE CHANNEL STATE
  reg write_accept_q;
  reg write_execute_q;
  reg write_command_q;
  reg write_response_q;
  reg [1:0] bresp_q;
  reg command_reset_seen;

  // READ CHANNEL STATE
  reg read_accept_q;
  reg read_response_q;
  reg irq_q;

  wire write_idle = ~(write_accept_q | write_execute_q | write_command_q | write_response_q);
  wire read_idle = ~(read_accept_q | read_response_q);

  // A master in reset withdraws its valids, so a request is carried out only on its handshake
  wire write_handshake = write_accept_q & axil_awvalid & axil_wvalid;

  assign axil_awready = write_accept_q & ~rst;
  assign axil_wready = write_accept_q & ~rst;
  assign axil_bvalid = write_response_q & ~rst;
  assign axil_bresp = bresp_q;
  assign axil_arready = read_accept_q & ~rst;
  assign axil_rvalid = read_response_q & ~rst;

  // WRITE CAPTURE
  wire [41:0] write_request;

  srsce_gated_register #(
    .WIDTH          (42),
    .CLEAR_ON_RESET (0)
  ) u_write_request (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_accept_q),
    .load_data ({axil_awaddr[11:2], axil_wdata}),
    .q         (write_request)
  );

  wire [9:0]  write_address = write_request[41:32];
  wire [31:0] write_data = write_request[31:0];

  // WRITE DECODE
  wire write_job_register = (write_address == ADDR_IRQ_ENABLE) |
                            ((write_address >= ADDR_PRB) & (write_address <= ADDR_ST6_TIMEOUT));
  wire write_read_only = (write_address == ADDR_ID) | (write_address == ADDR_STATUS) |
                         ((write_address >= ADDR_ST6_COUNTS) & (write_address <= ADDR_JOB_CYCLES));
  wire write_command = (write_address == ADDR_COMMAND);
  wire [2:0] issued_code = {write_data[2], write_data[1], write_data[0] & ~write_data[1]};
  wire launch_command = write_execute_q & write_command & ~core_rst & (issued_code != 3'b000);
  wire command_answered = (command_toggle == command_ack) & ~command_busy;

  always @(posedge clk) begin
    if (rst) begin
      write_accept_q <= 1'b0;
      write_execute_q <= 1'b0;
      write_command_q <= 1'b0;
      write_response_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      command_reset_seen <= 1'b0;
    end else begin
      write_accept_q <= 1'b0;
      if (write_idle & axil_awvalid & axil_wvalid & (~axil_arvalid | read_idle)) begin
        write_accept_q <= 1'b1;
      end
      write_execute_q <= write_handshake;
      if (write_execute_q) begin
        if (launch_command) begin
          write_command_q <= 1'b1;
          command_reset_seen <= 1'b0;
        end else begin
          write_response_q <= 1'b1;
          if (write_job_register | (write_command & ~core_rst)) begin
            bresp_q <= RESP_OKAY;
          end else if (write_command | write_read_only) begin
            bresp_q <= RESP_SLVERR;
          end else begin
            bresp_q <= RESP_DECERR;
          end
        end
      end
      if (write_command_q) begin
        if (core_rst) begin
          command_reset_seen <= 1'b1;
        end
        if (command_answered) begin
          write_command_q <= 1'b0;
          write_response_q <= 1'b1;
          bresp_q <= (command_reset_seen | core_rst | command_error) ? RESP_SLVERR : RESP_OKAY;
        end
      end
      if (write_response_q & axil_bready) begin
        write_response_q <= 1'b0;
      end
    end
  end

  // COMMAND TOGGLE
  // In a fabric reset the toggle takes the acknowledge, so the core sees no command that was never answered
  always @(posedge clk) begin
    if (rst) begin
      command_toggle <= core_rst ? 1'b0 : command_ack;
      command_code <= 3'b000;
    end else if (launch_command) begin
      command_toggle <= ~command_toggle;
      command_code <= issued_code;
    end
  end

  // JOB REGISTERS
  wire [17:0] prb_register;
  wire [8:0]  layout_register;
  wire [19:0] zc_register;
  wire [2:0]  irq_enable;

  srsce_gated_register #(
    .WIDTH (3)
  ) u_irq_enable (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_IRQ_ENABLE)),
    .load_data (write_data[2:0]),
    .q         (irq_enable)
  );

  srsce_gated_register #(
    .WIDTH (18)
  ) u_prb (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_PRB)),
    .load_data ({write_data[24:16], write_data[8:0]}),
    .q         (prb_register)
  );

  srsce_gated_register #(
    .WIDTH (9)
  ) u_layout (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_LAYOUT)),
    .load_data ({write_data[10:8], write_data[5:0]}),
    .q         (layout_register)
  );

  srsce_gated_register #(
    .WIDTH (20)
  ) u_zc (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_ZC)),
    .load_data ({write_data[25:16], write_data[9:0]}),
    .q         (zc_register)
  );

  srsce_gated_register #(
    .WIDTH (25)
  ) u_zc_recip (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_ZC_RECIP)),
    .load_data (write_data[24:0]),
    .q         (zc_recip)
  );

  srsce_gated_register #(
    .WIDTH (32)
  ) u_noise_var (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_NOISE_VAR)),
    .load_data (write_data),
    .q         (noise_var)
  );

  srsce_gated_register #(
    .WIDTH (22)
  ) u_job_id (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_JOB_ID)),
    .load_data (write_data[21:0]),
    .q         (job_id)
  );

  srsce_gated_register #(
    .WIDTH (8)
  ) u_st6_sections (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_ST6_SECTIONS)),
    .load_data (write_data[7:0]),
    .q         (st6_sections)
  );

  srsce_gated_register #(
    .WIDTH (32)
  ) u_st6_timeout (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (write_execute_q & (write_address == ADDR_ST6_TIMEOUT)),
    .load_data (write_data),
    .q         (st6_timeout)
  );

  assign {start_prb, prb_count} = prb_register;
  assign {ues, antennas} = layout_register;
  assign {zc_length, zc_root} = zc_register;

  // PER-UE REGISTERS
  wire [59:0] ue_cfg_registers;        // UE u in [15u+14:15u]: {window length, window start, cyclic shift}

  genvar ue;
  generate
    for (ue = 0; ue < 4; ue = ue + 1) begin : g_ue
      srsce_gated_register #(
        .WIDTH (15)
      ) u_ue_cfg (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .load      (write_execute_q & (write_address == ADDR_UE_CFG + ue)),
        .load_data ({write_data[20:16], write_data[13:8], write_data[3:0]}),
        .q         (ue_cfg_registers[15*ue +: 15])
      );

      srsce_gated_register #(
        .WIDTH (15)
      ) u_ue_id (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .load      (write_execute_q & (write_address == ADDR_UE_ID + ue)),
        .load_data (write_data[14:0]),
        .q         (ue_ids[15*ue +: 15])
      );

      assign cyclic_shift[4*ue +: 4] = ue_cfg_registers[15*ue +: 4];
      assign window_start[6*ue +: 6] = ue_cfg_registers[15*ue+4 +: 6];
      assign window_length[5*ue +: 5] = ue_cfg_registers[15*ue+10 +: 5];
    end
  endgenerate

  // READ CHANNEL
  // Read data is taken at the address handshake, so a write committed in the same cycle is not yet visible
  wire [9:0] read_address = axil_araddr[11:2];
  wire       read_take = read_accept_q & axil_arvalid & ~rst;
  wire [2:0] status_levels = {timeout_level, config_error_level, done_level};
  wire       phase_armed = (phase == 3'd1);
  wire       phase_busy = (phase >= 3'd2);
  wire [31:0] status_word = {19'd0, srs_drop, 1'b0, phase, 2'b00, core_rst, status_levels, phase_busy, phase_armed};
  wire [15:0] shown_taken = st6_ran ? st6_taken : 16'd0;
  wire [15:0] shown_dropped = st6_ran ? st6_dropped : 16'd0;
  wire [15:0] shown_st6_length = st6_ran ? st6_length_errors : 16'd0;
  reg  [31:0] read_value;
  reg  [1:0]  read_resp;

  always @(*) begin
    read_value = 32'd0;
    read_resp = RESP_OKAY;
    case (read_address)
      ADDR_ID:           read_value = 32'h5352_4345;
      ADDR_COMMAND:      read_value = 32'd0;
      ADDR_STATUS:       read_value = status_word;
      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
      ADDR_ST6_COUNTS:   read_value = {shown_dropped, shown_taken};
      ADDR_ERRORS:       read_value = {shown_st6_length, srs_length_errors};
      ADDR_JOB_CYCLES:   read_value = job_cycles;
      ADDR_PRB:          read_value = {7'd0, start_prb, 7'd0, prb_count};
      ADDR_LAYOUT:       read_value = {21'd0, ues, 2'd0, antennas};
      ADDR_ZC:           read_value = {6'd0, zc_length, 6'd0, zc_root};
      ADDR_ZC_RECIP:     read_value = {7'd0, zc_recip};
      ADDR_UE_CFG:       read_value = {11'd0, ue_cfg_registers[14:10], 2'd0, ue_cfg_registers[9:4], 4'd0, ue_cfg_registers[3:0]};
      ADDR_UE_CFG + 1:   read_value = {11'd0, ue_cfg_registers[29:25], 2'd0, ue_cfg_registers[24:19], 4'd0, ue_cfg_registers[18:15]};
      ADDR_UE_CFG + 2:   read_value = {11'd0, ue_cfg_registers[44:40], 2'd0, ue_cfg_registers[39:34], 4'd0, ue_cfg_registers[33:30]};
      ADDR_UE_CFG + 3:   read_value = {11'd0, ue_cfg_registers[59:55], 2'd0, ue_cfg_registers[54:49], 4'd0, ue_cfg_registers[48:45]};
      ADDR_UE_ID:        read_value = {17'd0, ue_ids[14:0]};
      ADDR_UE_ID + 1:    read_value = {17'd0, ue_ids[29:15]};
      ADDR_UE_ID + 2:    read_value = {17'd0, ue_ids[44:30]};
      ADDR_UE_ID + 3:    read_value = {17'd0, ue_ids[59:45]};
      ADDR_NOISE_VAR:    read_value = noise_var;
      ADDR_JOB_ID:       read_value = {10'd0, job_id};
      ADDR_ST6_SECTIONS: read_value = {24'd0, st6_sections};
      ADDR_ST6_TIMEOUT:  read_value = st6_timeout;
      default:           read_resp = RESP_DECERR;
    endcase
  end

  wire [33:0] read_response;

  srsce_gated_register #(
    .WIDTH (34)
  ) u_read_response (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (read_take),
    .load_data ({read_resp, read_value}),
    .q         (read_response)
  );

  assign axil_rresp = read_response[33:32];
  assign axil_rdata = read_response[31:0];

  always @(posedge clk) begin
    if (rst) begin
      read_accept_q <= 1'b0;
      read_response_q <= 1'b0;
    end else begin
      read_accept_q <= read_idle & axil_arvalid;
      if (read_take) begin
        read_response_q <= 1'b1;
      end else if (read_response_q & axil_rready) begin
        read_response_q <= 1'b0;
      end
    end
  end

  // INTERRUPT
  always @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status_levels & irq_enable);
    end
  end

  assign irq = irq_q;

endmodule
