`timescale 1ns/1ps
// Unit testbench of srsce_st6 with srsce_bank_array, one case directory per run.
module tb_st6;

  localparam WORDS     = 2048;
  localparam MAX_BEATS = 70000;
  localparam TAIL      = 40;      // cycles watched after done

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg           rst;
  reg           start;
  reg  [7:0]    st6_sections;
  reg  [31:0]   st6_timeout;
  reg  [21:0]   job_id;
  reg  [8:0]    prb_count;
  reg  [8:0]    start_prb;
  reg  [5:0]    antennas;
  reg  [2:0]    ues;
  reg  [59:0]   ue_ids;
  reg           st6_tvalid;
  reg  [63:0]   st6_tdata;
  reg           st6_tlast;

  wire          st6_tready;
  wire [7:0]    bank_access;
  wire [7:0]    bank_write;
  wire [63:0]   bank_address;
  wire [1023:0] bank_write_data;
  wire [1023:0] read_data;
  wire          done;
  wire          timeout;
  wire [15:0]   taken_count;
  wire [15:0]   dropped_count;
  wire [15:0]   length_errors;
  wire          busy;

  // DESIGN
  srsce_st6 u_st6 (
    .clk             (clk),
    .rst             (rst),
    .core_rst        (rst),
    .scan_en         (1'b0),
    .start           (start),
    .st6_sections    (st6_sections),
    .st6_timeout     (st6_timeout),
    .job_id          (job_id),
    .prb_count       (prb_count),
    .start_prb       (start_prb),
    .antennas        (antennas),
    .ues             (ues),
    .ue_ids          (ue_ids),
    .st6_tvalid      (st6_tvalid),
    .st6_tready      (st6_tready),
    .st6_tdata       (st6_tdata),
    .st6_tlast       (st6_tlast),
    .bank_access     (bank_access),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .read_data       (read_data),
    .done            (done),
    .timeout         (timeout),
    .taken_count     (taken_count),
    .dropped_count   (dropped_count),
    .length_errors   (length_errors),
    .busy            (busy)
  );

  srsce_bank_array u_banks (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .est_write      (1'b0),
    .est_bank       (3'd0),
    .est_address    (8'd0),
    .est_data       (128'd0),
    .st6_access     (bank_access),
    .st6_write      (bank_write),
    .st6_address    (bank_address),
    .st6_write_data (bank_write_data),
    .lane_read      (8'd0),
    .lane_address   (64'd0),
    .read_data      (read_data)
  );

  // CASE FILES
  reg [8*512-1:0] case_directory;
  reg [8*600-1:0] path;
  reg [63:0]      case_config [0:14];
  reg [75:0]      stream [0:MAX_BEATS-1];
  reg [127:0]     banks_in [0:WORDS-1];
  reg [127:0]     banks_out [0:WORDS-1];

  integer beat_count;
  integer limit;
  integer errors;
  integer cycle;

  // STREAM DRIVER
  reg     driving;
  integer index;
  integer gap_left;
  integer accepted;

  always @(posedge clk) begin
    if (!driving) begin
      st6_tvalid <= 1'b0;
    end else begin
      if (st6_tvalid && st6_tready) begin
        accepted = accepted + 1;
        index = index + 1;
        gap_left = (index < beat_count) ? stream[index][75:68] : 0;
      end
      if (!(st6_tvalid && !st6_tready)) begin
        if (index < beat_count && gap_left == 0) begin
          st6_tvalid <= 1'b1;
          st6_tdata  <= stream[index][63:0];
          st6_tlast  <= stream[index][64];
        end else begin
          st6_tvalid <= 1'b0;
          st6_tdata  <= 64'hx;
          st6_tlast  <= 1'bx;
          if (gap_left > 0) begin
            gap_left = gap_left - 1;
          end
        end
      end
    end
  end

  // MONITORS
  // Every override read must be written back to the same bank and word in the next cycle.
  reg     [7:0]  read_pending;
  reg     [63:0] read_address;
  reg            inside_section;
  integer        done_count;
  integer        timeout_count;
  integer        stall_cycles;
  integer        peek_cycles;
  integer        peek_longest;
  integer        peek_run;
  integer        b;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst) begin
      for (b = 0; b < 8; b = b + 1) begin
        if (bank_write[b] && !bank_access[b]) begin
          $display("ERROR cycle %0d: bank %0d written without access", cycle, b);
          errors = errors + 1;
        end
        if (bank_write[b] && !(read_pending[b] && read_address[8*b+:8] == bank_address[8*b+:8])) begin
          $display("ERROR cycle %0d: bank %0d written at %0d without a read in the cycle before", cycle, b,
                   bank_address[8*b+:8]);
          errors = errors + 1;
        end
        if (read_pending[b] && !(bank_write[b] && read_address[8*b+:8] == bank_address[8*b+:8])) begin
          $display("ERROR cycle %0d: bank %0d read at %0d is not written back", cycle, b, read_address[8*b+:8]);
          errors = errors + 1;
        end
      end
      read_pending <= bank_access & ~bank_write;
      read_address <= bank_address;
      if (!busy && (bank_access != 8'd0 || st6_tready)) begin
        $display("ERROR cycle %0d: access or st6_tready while not busy", cycle);
        errors = errors + 1;
      end
      if (^{st6_tready, bank_access, bank_write, done, timeout, busy} === 1'bx) begin
        $display("ERROR cycle %0d: control output unknown", cycle);
        errors = errors + 1;
      end
      if (done) begin
        done_count = done_count + 1;
      end
      if (timeout) begin
        timeout_count = timeout_count + 1;
        if (!done) begin
          $display("ERROR cycle %0d: timeout without done", cycle);
          errors = errors + 1;
        end
      end
      if (st6_tvalid && !st6_tready) begin
        if (inside_section) begin
          stall_cycles = stall_cycles + 1;
        end else if (busy) begin
          peek_cycles = peek_cycles + 1;
          peek_run = peek_run + 1;
          if (peek_run > peek_longest) begin
            peek_longest = peek_run;
          end
        end
      end else begin
        peek_run = 0;
      end
      if (st6_tvalid && st6_tready) begin
        inside_section = !st6_tlast;
      end
    end
  end

  // BANK ACCESS
  task load_banks;
    integer i;
    begin
      for (i = 0; i < 256; i = i + 1) begin
        u_banks.u_bank0.u_macro.memory[i] = banks_in[0 * 256 + i];
        u_banks.u_bank1.u_macro.memory[i] = banks_in[1 * 256 + i];
        u_banks.u_bank2.u_macro.memory[i] = banks_in[2 * 256 + i];
        u_banks.u_bank3.u_macro.memory[i] = banks_in[3 * 256 + i];
        u_banks.u_bank4.u_macro.memory[i] = banks_in[4 * 256 + i];
        u_banks.u_bank5.u_macro.memory[i] = banks_in[5 * 256 + i];
        u_banks.u_bank6.u_macro.memory[i] = banks_in[6 * 256 + i];
        u_banks.u_bank7.u_macro.memory[i] = banks_in[7 * 256 + i];
      end
    end
  endtask

  task check_banks;
    integer i;
    integer k;
    integer shown;
    reg [127:0] word;
    begin
      shown = 0;
      for (k = 0; k < 8; k = k + 1) begin
        for (i = 0; i < 256; i = i + 1) begin
          case (k)
            0: word = u_banks.u_bank0.u_macro.memory[i];
            1: word = u_banks.u_bank1.u_macro.memory[i];
            2: word = u_banks.u_bank2.u_macro.memory[i];
            3: word = u_banks.u_bank3.u_macro.memory[i];
            4: word = u_banks.u_bank4.u_macro.memory[i];
            5: word = u_banks.u_bank5.u_macro.memory[i];
            6: word = u_banks.u_bank6.u_macro.memory[i];
            default: word = u_banks.u_bank7.u_macro.memory[i];
          endcase
          if (word !== banks_out[k * 256 + i]) begin
            errors = errors + 1;
            if (shown < 8) begin
              $display("ERROR bank %0d word %0d: %h, expected %h", k, i, word, banks_out[k * 256 + i]);
              shown = shown + 1;
            end
          end
        end
      end
    end
  endtask

  task expect_value;
    input [8*16-1:0] name;
    input [63:0]     value;
    input [63:0]     expected;
    begin
      if (value !== expected) begin
        $display("ERROR %0s: %0d, expected %0d", name, value, expected);
        errors = errors + 1;
      end
    end
  endtask

  // RUN
  integer start_cycle;
  integer done_cycle;
  integer first_accept;

  initial begin
    errors        = 0;
    cycle         = 0;
    driving       = 1'b0;
    index         = 0;
    gap_left      = 0;
    accepted      = 0;
    done_count    = 0;
    timeout_count = 0;
    stall_cycles  = 0;
    peek_cycles   = 0;
    peek_longest  = 0;
    peek_run      = 0;
    inside_section = 1'b0;
    read_pending  = 8'd0;
    read_address  = 64'd0;
    rst           = 1'b1;
    start         = 1'b0;
    st6_tvalid    = 1'b0;
    st6_tdata     = 64'd0;
    st6_tlast     = 1'b0;

    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("FAIL no +case=DIRECTORY given");
      $finish;
    end
    $sformat(path, "%0s/config.hex", case_directory);
    $readmemh(path, case_config);
    $sformat(path, "%0s/stream.hex", case_directory);
    $readmemh(path, stream);
    $sformat(path, "%0s/banks_in.hex", case_directory);
    $readmemh(path, banks_in);
    $sformat(path, "%0s/banks_out.hex", case_directory);
    $readmemh(path, banks_out);
    if (^case_config[14] === 1'bx || ^banks_out[WORDS - 1] === 1'bx) begin
      $display("FAIL %0s: case files missing or short", case_directory);
      $finish;
    end

    st6_sections = case_config[0];
    st6_timeout  = case_config[1];
    job_id       = case_config[2];
    prb_count    = case_config[3];
    start_prb    = case_config[4];
    antennas     = case_config[5];
    ues          = case_config[6];
    ue_ids       = case_config[7];
    beat_count   = case_config[13];
    limit        = case_config[14];
    load_banks;

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    start <= 1'b1;
    driving <= 1'b1;
    gap_left = stream[0][75:68];
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycle;

    while (done_count == 0 && cycle - start_cycle < limit) begin
      @(posedge clk);
    end
    done_cycle = cycle;
    if (done_count == 0) begin
      $display("ERROR no done within %0d cycles", limit);
      errors = errors + 1;
    end
    repeat (TAIL) @(posedge clk);

    expect_value("accepted beats", accepted, case_config[12]);
    expect_value("taken", taken_count, case_config[8]);
    expect_value("dropped", dropped_count, case_config[9]);
    expect_value("length errors", length_errors, case_config[10]);
    expect_value("timeout", timeout_count, case_config[11]);
    expect_value("done pulses", done_count, 1);
    expect_value("busy after done", busy, 0);
    expect_value("stall cycles", stall_cycles, 0);
    // With no write in flight, done follows two cycles after the timeout count is reached
    if (case_config[11]) begin
      expect_value("timeout cycles", done_cycle - start_cycle, st6_timeout + 2);
    end
    check_banks;

    $display("%0s %0s: %0d beats accepted in %0d cycles, %0d stall cycles inside sections, %0d cycles waiting at section starts (longest %0d)",
             errors ? "FAIL" : "PASS", case_directory, accepted, done_cycle - start_cycle, stall_cycles, peek_cycles,
             peek_longest);
    $finish;
  end

endmodule
