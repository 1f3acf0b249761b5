`timescale 1ns/1ps

module yawl_srsce_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ST6_COUNTS = 12'h010;
  localparam logic [11:0] ERRORS = 12'h014;
  localparam logic [11:0] JOB_CYCLES = 12'h018;
  localparam logic [11:0] PRB = 12'h040;
  localparam logic [11:0] LAYOUT = 12'h044;
  localparam logic [11:0] UE_ID = 12'h060;
  localparam logic [11:0] NOISE_VAR = 12'h070;
  localparam logic [11:0] JOB_ID = 12'h074;
  localparam logic [11:0] ST6_SECTIONS = 12'h078;
  localparam logic [11:0] ST6_TIMEOUT = 12'h07C;
  localparam logic [31:0] ID_VALUE = 32'h5352_4345;
  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ARMED = 1;
  localparam int PHASE_ESTIMATE = 2;
  localparam int PHASE_OVERRIDE = 3;
  localparam int PHASE_WEIGHTS = 4;

  // job registers and the bits that they keep
  localparam int JOB_REGISTERS = 16;
  localparam logic [11:0] JOB_ADDRESS [JOB_REGISTERS] = '{
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C,
    12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C};
  localparam logic [31:0] JOB_MASK [JOB_REGISTERS] = '{
    32'h01FF_01FF, 32'h0000_073F, 32'h03FF_03FF, 32'h01FF_FFFF, 32'h001F_3F0F, 32'h001F_3F0F, 32'h001F_3F0F,
    32'h001F_3F0F, 32'h0000_7FFF, 32'h0000_7FFF, 32'h0000_7FFF, 32'h0000_7FFF, 32'hFFFF_FFFF, 32'h003F_FFFF,
    32'h0000_00FF, 32'hFFFF_FFFF};

  // CLOCKS AND RESETS
  real period_ns;
  real high_ns;
  logic clk;
  logic fabric_clk;
  logic rst_n;
  logic fabric_rst_n;
  longint cycle;                 // rising clk edges so far
  bit clocks_running;

  initial begin
    clk = 1'b0;
    fabric_clk = 1'b0;
    cycle = 0;
    clocks_running = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    clocks_running = 1'b1;

    // fabric_clk toggles on every rising clk edge, so the two are edge-aligned
    forever begin
      #(period_ns - high_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      fabric_clk = ~fabric_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // DUT
  logic srs_tvalid;
  wire srs_tready;
  logic [31:0] srs_tdata;
  logic srs_tuser;
  logic srs_tlast;
  logic st6_tvalid;
  wire st6_tready;
  logic [63:0] st6_tdata;
  logic [7:0] st6_tkeep;
  logic st6_tlast;
  wire wgt_valid;
  logic wgt_ready;
  wire [127:0] wgt_data;
  wire [3:0] wgt_exponent;
  wire [5:0] wgt_subband;
  wire [4:0] wgt_antenna;
  wire wgt_last;
  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  wire axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  wire axil_wready;
  wire axil_bvalid;
  logic axil_bready;
  wire [1:0] axil_bresp;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  wire axil_arready;
  wire axil_rvalid;
  logic axil_rready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;
  logic scan_en;
  logic [11:0] scan_in;
  wire [11:0] scan_out;

  yawl_srsce dut (
    .clk(clk),
    .fabric_clk(fabric_clk),
    .rst_n(rst_n),
    .fabric_rst_n(fabric_rst_n),
    .srs_tvalid(srs_tvalid),
    .srs_tready(srs_tready),
    .srs_tdata(srs_tdata),
    .srs_tuser(srs_tuser),
    .srs_tlast(srs_tlast),
    .st6_tvalid(st6_tvalid),
    .st6_tready(st6_tready),
    .st6_tdata(st6_tdata),
    .st6_tkeep(st6_tkeep),
    .st6_tlast(st6_tlast),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_exponent(wgt_exponent),
    .wgt_subband(wgt_subband),
    .wgt_antenna(wgt_antenna),
    .wgt_last(wgt_last),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULT
  string test_name;
  int error_count;
  string first_error;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    error_count = error_count + 1;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, reason);
    if (first_error == "")
      first_error = reason;
    if (error_count >= 8)
      finish_run();
  endtask

  // one failure ends the run when the bench can no longer keep step with the design
  task automatic fatal(input string reason);
    fail(reason);
    finish_run();
  endtask

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator, so a seed gives the same stalls in every simulator.
  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // CHECK WINDOWS
  bit checking;                  // outputs are judged once reset has acted
  bit core_quiet;                // core in reset: no ready or valid may be high
  bit fabric_quiet;
  bit srs_hold_expected;         // SRS input in the hold state after a job or a held beat
  bit srs_dropping;              // SRS input in the drop state after a core reset or an abort
  int srs_held;                  // tape index of the beat held for the next job, -1 for none

  // SRS TAPE
  localparam int TAPE_DEPTH = 65536;
  logic [33:0] srs_tape [TAPE_DEPTH];
  int srs_owner [TAPE_DEPTH];
  int srs_length;                // beats on the tape
  int srs_index;                 // beat on offer, or the next one
  int srs_stop;                  // beats below this index are offered
  int srs_chain_stop;            // srs_stop taken when the active job completes, 0 for none
  int srs_stall;                 // percent of cycles without a beat
  bit srs_fired;
  bit srs_jump;
  int srs_jump_to;
  longint last_progress;         // cycle of the last transfer on any stream

  // SECTION TYPE 6 TAPE
  logic [64:0] st6_tape [TAPE_DEPTH];
  int st6_owner [TAPE_DEPTH];
  int st6_length;
  int st6_index;
  int st6_stop;
  int st6_stall;
  bit st6_random_keep;
  bit st6_fired;
  bit st6_jump;
  int st6_jump_to;

  // CASE DATA
  localparam int SLOTS = 2;
  localparam int REGISTER_LINES = 64;
  localparam int SRS_FILE_DEPTH = 32768;
  localparam int ST6_FILE_DEPTH = 16384;
  localparam int WEIGHT_DEPTH = 2048;

  logic [43:0] register_file [REGISTER_LINES];
  logic [33:0] srs_file [SRS_FILE_DEPTH];
  logic [64:0] st6_file [ST6_FILE_DEPTH];
  logic [143:0] weight_file [WEIGHT_DEPTH];
  logic [31:0] expect_file [8];

  string case_name [SLOTS];
  logic [43:0] case_registers [SLOTS][REGISTER_LINES];
  int case_register_count [SLOTS];
  logic [31:0] case_expect [SLOTS][8];
  logic [143:0] case_weights [SLOTS][WEIGHT_DEPTH];
  int case_antennas [SLOTS];
  int case_subbands [SLOTS];
  int case_sections [SLOTS];

  // JOBS
  localparam int JOBS = 32;
  int job_count;
  int job_slot [JOBS];
  int job_srs_start [JOBS];
  int job_srs_first [JOBS];      // tape index of the beat with srs_tuser
  int job_srs_end [JOBS];
  int job_st6_start [JOBS];
  int job_st6_end [JOBS];
  int job_st6_accept_end [JOBS];
  bit job_armed [JOBS];          // arm command issued
  bit job_arm_done [JOBS];       // arm command answered
  bit job_started [JOBS];        // srs_tuser beat accepted
  bit job_cut [JOBS];            // aborted or cut by a core reset
  bit job_complete [JOBS];       // last weight beat accepted
  bit job_st6_seen [JOBS];
  bit job_weights_seen [JOBS];
  longint job_first_offer [JOBS];
  longint job_first_accept [JOBS];
  longint job_arm_cycle [JOBS];  // arm command issued
  bit job_held [JOBS];           // started from the beat held in the drop state
  longint job_last_weight [JOBS];
  int job_srs_accepted [JOBS];
  int job_st6_accepted [JOBS];
  int active_job;                // last armed job, -1 before the first

  function automatic bit job_srs_all_taken(input int job);
    return job_srs_accepted[job] == job_srs_end[job] - job_srs_start[job];
  endfunction

  function automatic bit job_running(input int job);
    return job >= 0 && job_armed[job] && !job_complete[job] && !job_cut[job];
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Loads a case into the job's slot and appends its streams to the tapes.
  task automatic serve_load_case(input string name, input int job);
    string base;
    int slot;
    int count;
    slot = job % SLOTS;
    base = {"tests/cases/", name, "/"};
    foreach (expect_file[i]) expect_file[i] = '0;
    if (!file_exists({base, "expect.hex"}) || !file_exists({base, "regs.hex"}) || !file_exists({base, "srs.hex"})
        || !file_exists({base, "st6.hex"}) || !file_exists({base, "weights.hex"}))
      fatal($sformatf("case %s is missing a file", name));
    $readmemh({base, "expect.hex"}, expect_file);
    $readmemh({base, "regs.hex"}, register_file);
    $readmemh({base, "srs.hex"}, srs_file);
    $readmemh({base, "st6.hex"}, st6_file);
    $readmemh({base, "weights.hex"}, weight_file);
    case_name[slot] = name;
    foreach (expect_file[i]) case_expect[slot][i] = expect_file[i];

    // register writes up to the end marker
    count = 0;
    case_antennas[slot] = 0;
    case_subbands[slot] = 0;
    case_sections[slot] = 0;
    while (count < REGISTER_LINES && register_file[count] !== 44'hFFF_FFFF_FFFF) begin
      case_registers[slot][count] = register_file[count];
      if (register_file[count][43:32] == LAYOUT)
        case_antennas[slot] = int'(register_file[count][5:0]);
      if (register_file[count][43:32] == PRB)
        case_subbands[slot] = int'(register_file[count][8:0]) / 4;
      if (register_file[count][43:32] == ST6_SECTIONS)
        case_sections[slot] = int'(register_file[count][7:0]);
      count = count + 1;
    end
    if (count == REGISTER_LINES)
      fatal($sformatf("case %s: regs.hex has no end marker", name));
    case_register_count[slot] = count;
    if (expect_file[2] > WEIGHT_DEPTH || expect_file[0] > SRS_FILE_DEPTH || expect_file[1] > ST6_FILE_DEPTH)
      fatal($sformatf("case %s: counts exceed the bench's arrays", name));
    if (expect_file[2] != 0 && expect_file[2] != case_antennas[slot] * case_subbands[slot])
      fatal($sformatf("case %s: %0d weight beats for %0d antennas and %0d subbands", name, expect_file[2],
                      case_antennas[slot], case_subbands[slot]));
    for (int i = 0; i < int'(expect_file[2]); i++) begin
      case_weights[slot][i] = weight_file[i];
      if (int'(weight_file[i][137:132]) * case_antennas[slot] + int'(weight_file[i][142:138]) != i)
        fatal($sformatf("case %s: weights.hex line %0d is out of order", name, i));
    end

    job_slot[job] = slot;
    job_armed[job] = 1'b0;
    job_arm_done[job] = 1'b0;
    job_started[job] = 1'b0;
    job_cut[job] = 1'b0;
    job_complete[job] = 1'b0;
    job_st6_seen[job] = 1'b0;
    job_weights_seen[job] = 1'b0;
    job_first_offer[job] = -1;
    job_first_accept[job] = -1;
    job_arm_cycle[job] = -1;
    job_held[job] = 1'b0;
    job_last_weight[job] = -1;
    job_srs_accepted[job] = 0;
    job_st6_accepted[job] = 0;

    // SRS beats, the symbol starting at the first srs_tuser
    job_srs_start[job] = srs_length;
    job_srs_first[job] = -1;
    for (int i = 0; i < int'(expect_file[0]); i++) begin
      srs_tape[srs_length] = srs_file[i];
      srs_owner[srs_length] = job;
      if (job_srs_first[job] < 0 && srs_file[i][33])
        job_srs_first[job] = srs_length;
      srs_length = srs_length + 1;
    end
    if (job_srs_first[job] < 0)
      job_srs_first[job] = job_srs_start[job];
    job_srs_end[job] = srs_length;

    // section type 6 beats
    job_st6_start[job] = st6_length;
    for (int i = 0; i < int'(expect_file[1]); i++) begin
      st6_tape[st6_length] = st6_file[i];
      st6_owner[st6_length] = job;
      st6_length = st6_length + 1;
    end
    job_st6_end[job] = st6_length;
    job_st6_accept_end[job] = job_st6_start[job] + int'(expect_file[6]);
    if (job >= job_count)
      job_count = job + 1;
  endtask

  // SRS STREAM
  always @(posedge clk) begin : srs_monitor
    int owner;
    if (srs_tready && srs_hold_expected && srs_held >= 0)
      fail("srs_tready high with a beat held and before the next arm");
    if (srs_tready && srs_hold_expected && srs_held < 0)
      fail("srs_tready high after a job ended and before the next arm");
    if (srs_tready && active_job >= 0 && job_running(active_job)
        && (job_st6_seen[active_job] || job_weights_seen[active_job]))
      fail("srs_tready high in the override or weights phase");

    if (srs_tvalid && srs_tready) begin
      owner = srs_owner[srs_index];
      srs_fired = 1'b1;
      last_progress = cycle;
      if (core_quiet)
        fail($sformatf("SRS beat %0d accepted while the core is in reset", srs_index));
      if (owner >= 0) begin
        if (!job_armed[owner] && !srs_dropping)
          fail($sformatf("SRS beat %0d of job %0d (%s) accepted before the job was armed", srs_index, owner,
                         case_name[job_slot[owner]]));
        else if (job_armed[owner] && job_complete[owner])
          fail($sformatf("SRS beat %0d accepted after job %0d completed", srs_index, owner));
        job_srs_accepted[owner] = job_srs_accepted[owner] + 1;
        if (srs_index == job_srs_first[owner] && job_armed[owner] && !job_cut[owner]) begin
          job_started[owner] = 1'b1;
          job_first_accept[owner] = cycle;
        end
      end

      // the beat that ends the drop state is held for the next job
      if (srs_dropping && srs_tuser) begin
        srs_dropping = 1'b0;
        srs_held = srs_index;
        srs_hold_expected = 1'b1;
      end
      srs_index = srs_index + 1;
    end
  end

  always @(negedge clk) begin : srs_driver
    if (srs_jump) begin
      srs_tvalid = 1'b0;
      srs_index = srs_jump_to;
      srs_jump = 1'b0;
    end else if (!srs_tvalid || srs_fired) begin
      if (srs_index < srs_stop && srs_index < srs_length && !(srs_stall > 0 && random_percent(srs_stall))) begin
        {srs_tuser, srs_tlast, srs_tdata} = srs_tape[srs_index];
        srs_tvalid = 1'b1;
        if (srs_owner[srs_index] >= 0 && srs_index == job_srs_first[srs_owner[srs_index]]
            && job_first_offer[srs_owner[srs_index]] < 0)
          job_first_offer[srs_owner[srs_index]] = cycle;
      end else begin
        srs_tvalid = 1'b0;
      end
    end
    srs_fired = 1'b0;
  end

  // Withdraws the beat on offer and moves the stream to another place on the tape.
  task automatic srs_move(input int index, input int stop);
    srs_jump_to = index;
    srs_stop = stop;
    srs_jump = 1'b1;
    while (srs_jump) @(negedge clk);
  endtask

  // SECTION TYPE 6 STREAM
  always @(posedge clk) begin : st6_monitor
    int owner;
    if (st6_tvalid && st6_tready) begin
      owner = st6_owner[st6_index];
      st6_fired = 1'b1;
      last_progress = cycle;
      if (core_quiet)
        fail($sformatf("section type 6 beat %0d accepted while the core is in reset", st6_index));
      if (owner != active_job || !job_running(owner)) begin
        fail($sformatf("section type 6 beat %0d of job %0d accepted outside that job", st6_index, owner));
      end else begin
        if (!job_srs_all_taken(owner))
          fail($sformatf("section type 6 beat %0d accepted before the symbol's SRS was all taken", st6_index));
        if (job_weights_seen[owner])
          fail($sformatf("section type 6 beat %0d accepted in the weights phase", st6_index));
        if (st6_index >= job_st6_accept_end[owner])
          fail($sformatf("section type 6 beat %0d accepted, but only %0d of the job's %0d beats may be taken",
                         st6_index - job_st6_start[owner], job_st6_accept_end[owner] - job_st6_start[owner],
                         job_st6_end[owner] - job_st6_start[owner]));
        job_st6_accepted[owner] = job_st6_accepted[owner] + 1;
        job_st6_seen[owner] = 1'b1;
      end
      st6_index = st6_index + 1;
    end
    if (st6_tready && checking && !core_quiet) begin
      if (!job_running(active_job))
        fail("st6_tready high with no job running");
      else if (case_sections[job_slot[active_job]] == 0)
        fail("st6_tready high in a job without section type 6");
      else if (!job_srs_all_taken(active_job) || job_weights_seen[active_job])
        fail("st6_tready high outside the override phase");
    end
  end

  always @(negedge clk) begin : st6_driver
    if (st6_jump) begin
      st6_tvalid = 1'b0;
      st6_index = st6_jump_to;
      st6_jump = 1'b0;
    end else if (!st6_tvalid || st6_fired) begin
      if (st6_index < st6_stop && st6_index < st6_length && !(st6_stall > 0 && random_percent(st6_stall))) begin
        {st6_tlast, st6_tdata} = st6_tape[st6_index];
        st6_tkeep = 8'hFF;
        if (st6_random_keep)
          st6_tkeep = 8'(random_next() >> 24);
        st6_tvalid = 1'b1;
      end else begin
        st6_tvalid = 1'b0;
      end
    end
    st6_fired = 1'b0;
  end

  task automatic st6_move(input int index, input int stop);
    st6_jump_to = index;
    st6_stop = stop;
    st6_jump = 1'b1;
    while (st6_jump) @(negedge clk);
  endtask

  // WEIGHT STREAM
  int weight_job;                // job whose weights are expected, -1 for none
  int weight_count;
  int weight_subband;
  int weight_in_subband;
  logic [31:0] weight_antennas_seen;
  int wgt_ready_mode;            // 0 always ready, 1 random, 2 held low
  int wgt_stall;
  bit wgt_grace;                 // a reset or abort may withdraw the beat on offer
  bit wgt_was_stalled;
  logic [143:0] wgt_stalled_beat;

  // SOLVER PACE
  // With at most eight antennas and wgt_ready held high, the lanes form the next Gram matrix and apply the last Im
  // while the solver runs, so the solver sets the pace. A run takes two cycles from the pending Gram matrix to the
  // first issue, END's issue cycle as the program generator replays the interlock, seven cycles from END's issue to
  // the publish of Im, and one more before the next run starts. Each subband's first weight beat must follow the
  // previous one's by exactly that period, so a stall that the interlock adds is seen at the ports.
  `include "yawl_srsce_solver_schedule.svh"

  localparam int SOLVER_PERIOD = 2 + SOLVER_END_ISSUE + 7 + 1;
  localparam int PACED_ANTENNAS = 8;

  longint weight_subband_cycle;  // cycle of the current subband's first beat
  bit weight_paced;              // wgt_ready high since the job was armed
  int paced_intervals;           // subband intervals checked against SOLVER_PERIOD

  always @(posedge clk) begin : weight_monitor
    int slot;
    int antennas;
    int total;
    logic [143:0] expected;
    logic [143:0] beat;
    beat = {wgt_last, wgt_antenna, wgt_subband, wgt_exponent, wgt_data};
    if (!wgt_ready)
      weight_paced = 1'b0;
    if (checking && !core_quiet) begin
      if (wgt_was_stalled && !wgt_grace && (!wgt_valid || beat !== wgt_stalled_beat))
        fail("weight beat withdrawn or changed before it was accepted");
      if (wgt_valid && !wgt_grace && !(weight_job >= 0 && job_running(weight_job)))
        fail("wgt_valid high with no job in its weights phase");
    end
    if (wgt_valid && core_quiet)
      fail("wgt_valid high while the core is in reset");
    if (wgt_valid && weight_job >= 0 && job_running(weight_job)) begin
      if (!job_weights_seen[weight_job] && !job_srs_all_taken(weight_job))
        fail("weight beat offered before the symbol's SRS was all taken");
      job_weights_seen[weight_job] = 1'b1;
    end
    if (wgt_valid && wgt_ready && !core_quiet && weight_job >= 0 && job_running(weight_job)) begin
      last_progress = cycle;
      slot = job_slot[weight_job];
      antennas = case_antennas[slot];
      total = int'(case_expect[slot][2]);
      if (int'(wgt_subband) >= case_subbands[slot] || int'(wgt_antenna) >= antennas) begin
        fail($sformatf("weight beat for subband %0d antenna %0d outside the job", wgt_subband, wgt_antenna));
      end else if (weight_in_subband > 0 && int'(wgt_subband) != weight_subband) begin
        fail($sformatf("weight beat of subband %0d before subband %0d was finished", wgt_subband, weight_subband));
      end else if (weight_in_subband == 0 && int'(wgt_subband) != weight_subband) begin
        fail($sformatf("weight beat of subband %0d where subband %0d was due", wgt_subband, weight_subband));
      end else if (weight_antennas_seen[wgt_antenna]) begin
        fail($sformatf("second weight beat for subband %0d antenna %0d", wgt_subband, wgt_antenna));
      end else begin
        expected = case_weights[slot][int'(wgt_subband) * antennas + int'(wgt_antenna)];
        if (wgt_data !== expected[127:0] || wgt_exponent !== expected[131:128])
          fail($sformatf("%s subband %0d antenna %0d: got exponent %0d data %h, expected exponent %0d data %h",
                         case_name[slot], wgt_subband, wgt_antenna, wgt_exponent, wgt_data, expected[131:128],
                         expected[127:0]));
        if (wgt_last !== (weight_count == total - 1))
          fail($sformatf("wgt_last is %b on beat %0d of %0d", wgt_last, weight_count + 1, total));
        if (weight_in_subband == 0) begin
          if (weight_paced && antennas <= PACED_ANTENNAS && wgt_subband != 0) begin
            paced_intervals = paced_intervals + 1;
            if (cycle - weight_subband_cycle != SOLVER_PERIOD)
              fail($sformatf("%s: subband %0d began %0d cycles after subband %0d, expected the solver's %0d",
                             case_name[slot], wgt_subband, cycle - weight_subband_cycle, wgt_subband - 1,
                             SOLVER_PERIOD));
          end
          weight_subband_cycle = cycle;
        end
        weight_antennas_seen[wgt_antenna] = 1'b1;
        weight_in_subband = weight_in_subband + 1;
      end
      weight_count = weight_count + 1;
      if (weight_in_subband == antennas) begin
        weight_in_subband = 0;
        weight_antennas_seen = '0;
        weight_subband = weight_subband + 1;
      end
      if (weight_count == total) begin
        job_complete[weight_job] = 1'b1;
        job_last_weight[weight_job] = cycle;
        srs_hold_expected = 1'b1;
        if (srs_chain_stop > 0) begin
          srs_stop = srs_chain_stop;
          srs_chain_stop = 0;
        end
        weight_job = -1;
      end
    end else if (wgt_valid && wgt_ready && !core_quiet && checking && !wgt_grace) begin
      fail("weight beat accepted with no job in its weights phase");
    end
    wgt_was_stalled = wgt_valid && !wgt_ready && !core_quiet;
    wgt_stalled_beat = beat;
  end

  always @(negedge clk) begin : wgt_ready_driver
    case (wgt_ready_mode)
      0: wgt_ready = 1'b1;
      1: wgt_ready = !random_percent(wgt_stall);
      default: wgt_ready = 1'b0;
    endcase
  end

  // RESET WINDOWS
  always @(posedge clk) begin : core_reset_window
    if (checking && $isunknown({srs_tready, st6_tready, wgt_valid}))
      fail("srs_tready, st6_tready or wgt_valid unknown");
    if (checking && wgt_valid === 1'b1 && $isunknown({wgt_last, wgt_antenna, wgt_subband, wgt_exponent, wgt_data}))
      fail("weight beat with unknown bits");
    if (core_quiet && srs_tready)
      fail("srs_tready high while the core is in reset");
    if (core_quiet && st6_tready)
      fail("st6_tready high while the core is in reset");
  end

  always @(posedge fabric_clk) begin : fabric_reset_window
    if (checking && $isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq}))
      fail("an AXI4-Lite ready or valid, or irq, unknown");
    if (checking && axil_bvalid === 1'b1 && $isunknown(axil_bresp))
      fail("write response with unknown bits");
    if (checking && axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata}))
      fail("read response with unknown bits");
    if (fabric_quiet && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail("AXI4-Lite ready or valid high while the fabric is in reset");
  end

  // AXI4-LITE PROTOCOL
  bit axil_grace;                // a fabric reset may withdraw a response
  int writes_open;
  int reads_open;
  bit bvalid_was_stalled;
  bit rvalid_was_stalled;
  logic [1:0] stalled_bresp;
  logic [33:0] stalled_read;

  always @(posedge fabric_clk) begin : axil_monitor
    if (checking && !fabric_quiet && !axil_grace) begin
      if (bvalid_was_stalled && (!axil_bvalid || axil_bresp !== stalled_bresp))
        fail("write response withdrawn or changed before it was accepted");
      if (rvalid_was_stalled && (!axil_rvalid || {axil_rresp, axil_rdata} !== stalled_read))
        fail("read response withdrawn or changed before it was accepted");
      if (axil_bvalid && writes_open == 0)
        fail("write response with no write outstanding");
      if (axil_rvalid && reads_open == 0)
        fail("read response with no read outstanding");
    end
    bvalid_was_stalled = axil_bvalid && !axil_bready;
    rvalid_was_stalled = axil_rvalid && !axil_rready;
    stalled_bresp = axil_bresp;
    stalled_read = {axil_rresp, axil_rdata};
  end

  // Between responses the response outputs keep the last response given
  bit write_response_seen;
  bit read_response_seen;
  logic [1:0] last_bresp;
  logic [33:0] last_read;

  always @(posedge fabric_clk) begin : axil_response_hold
    if (checking && !fabric_quiet && !axil_grace) begin
      if (write_response_seen && !axil_bvalid && axil_bresp !== last_bresp)
        fail("axil_bresp changed between write responses");
      if (read_response_seen && !axil_rvalid && {axil_rresp, axil_rdata} !== last_read)
        fail("axil_rresp or axil_rdata changed between read responses");
    end
    if (fabric_quiet || axil_grace) begin
      write_response_seen = 0;
      read_response_seen = 0;
    end else begin
      if (axil_bvalid && axil_bready) begin
        write_response_seen = 1;
        last_bresp = axil_bresp;
      end
      if (axil_rvalid && axil_rready) begin
        read_response_seen = 1;
        last_read = {axil_rresp, axil_rdata};
      end
    end
  end

  // W handshakes, so that a test can place a command against the streams
  longint write_data_cycle;      // clk cycle of the last W handshake

  always @(posedge fabric_clk) begin : write_data_monitor
    if (axil_wvalid && axil_wready)
      write_data_cycle = cycle;
  end

  // IRQ
  logic [2:0] irq_enable_written;  // what the bench last wrote to IRQ_ENABLE
  logic [2:0] irq_enable_history [3];

  // irq may lag the IRQ_ENABLE write by a register stage or two
  always @(posedge fabric_clk) begin : irq_monitor
    if (checking && !fabric_quiet && irq && irq_enable_written == 3'b000 && irq_enable_history[0] == 3'b000
        && irq_enable_history[1] == 3'b000 && irq_enable_history[2] == 3'b000)
      fail("irq high with IRQ_ENABLE clear");
    irq_enable_history[2] = irq_enable_history[1];
    irq_enable_history[1] = irq_enable_history[0];
    irq_enable_history[0] = irq_enable_written;
  end

  // AXI4-LITE MASTER
  // Inputs change at the falling clk edge after a rising fabric_clk edge, so nothing races a sampling edge.
  bit axil_lock;

  task automatic fabric_step();
    @(posedge fabric_clk);
    @(negedge clk);
  endtask

  task automatic axil_acquire();
    while (axil_lock) @(negedge clk);
    axil_lock = 1'b1;
  endtask

  task automatic axil_release();
    axil_lock = 1'b0;
  endtask

  // read address held back until the fabric cycle after the write response is taken
  bit request_read_after_write;

  // Runs a write, a read or both from the current drive point; the delays are in fabric cycles.
  task automatic axil_transfer(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                               input logic [3:0] strobe, input int address_delay, input int data_delay,
                               input int response_delay, output logic [1:0] write_response,
                               input bit do_read, input logic [11:0] read_address, input int read_delay,
                               output logic [31:0] read_data, output logic [1:0] read_response);
    bit address_done;
    bit data_done;
    bit write_done;
    bit read_address_done;
    bit read_done;
    int edges;
    int write_wait;
    int read_wait;
    address_done = !do_write;
    data_done = !do_write;
    write_done = !do_write;
    read_address_done = !do_read;
    read_done = !do_read;
    edges = 0;
    write_wait = 0;
    read_wait = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    if (do_write)
      writes_open = writes_open + 1;
    if (do_read)
      reads_open = reads_open + 1;
    forever begin
      if (!address_done && edges >= address_delay) begin
        axil_awaddr = write_address;
        axil_awvalid = 1'b1;
      end
      if (!data_done && edges >= data_delay) begin
        axil_wdata = write_data;
        axil_wstrb = strobe;
        axil_wvalid = 1'b1;
      end
      axil_bready = address_done && data_done && !write_done && write_wait >= response_delay;
      if (!read_address_done && (!request_read_after_write || write_done)) begin
        axil_araddr = read_address;
        axil_arvalid = 1'b1;
      end
      axil_rready = read_address_done && !read_done && read_wait >= read_delay;
      @(posedge fabric_clk);
      edges = edges + 1;
      if (axil_bvalid && !(address_done && data_done))
        fail("write response before the address and data were taken");
      if (axil_rvalid && !read_address_done)
        fail("read response before the address was taken");
      if (axil_bvalid && axil_bready) begin
        write_response = axil_bresp;
        write_done = 1'b1;
      end
      if (axil_rvalid && axil_rready) begin
        read_response = axil_rresp;
        read_data = axil_rdata;
        read_done = 1'b1;
      end
      if (axil_awvalid && axil_awready)
        address_done = 1'b1;
      if (axil_wvalid && axil_wready)
        data_done = 1'b1;
      if (axil_arvalid && axil_arready)
        read_address_done = 1'b1;
      if (address_done && data_done && !write_done)
        write_wait = write_wait + 1;
      if (read_address_done && !read_done)
        read_wait = read_wait + 1;
      @(negedge clk);
      if (axil_bready && write_done)
        writes_open = writes_open - 1;
      if (axil_rready && read_done)
        reads_open = reads_open - 1;
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
      if (read_address_done)
        axil_arvalid = 1'b0;
      axil_bready = 1'b0;
      axil_rready = 1'b0;
      if (write_done && read_done)
        break;
      if (edges > 20000)
        fatal($sformatf("AXI4-Lite transfer (write 0x%03h, read 0x%03h) got no response", write_address,
                        read_address));
    end
  endtask

  // Transfers are run by one process, which keeps the inlined code of every caller small.
  bit axil_pending;
  bit request_write;
  logic [11:0] request_write_address;
  logic [31:0] request_write_data;
  logic [3:0] request_strobe;
  int request_address_delay;
  int request_data_delay;
  int request_response_delay;
  bit request_read;
  logic [11:0] request_read_address;
  int request_read_delay;
  logic [1:0] answer_write_response;
  logic [31:0] answer_read_data;
  logic [1:0] answer_read_response;

  initial begin : axil_master
    axil_pending = 1'b0;
    forever begin
      wait (axil_pending);
      fabric_step();
      axil_transfer(request_write, request_write_address, request_write_data, request_strobe, request_address_delay,
                    request_data_delay, request_response_delay, answer_write_response, request_read,
                    request_read_address, request_read_delay, answer_read_data, answer_read_response);
      axil_pending = 1'b0;
    end
  end

  // The caller holds the lock; the transfer starts in the next fabric cycle.
  task automatic axil_call(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                           input logic [3:0] strobe, input int address_delay, input int data_delay,
                           input int response_delay, input bit do_read, input logic [11:0] read_address,
                           input int read_delay);
    request_write = do_write;
    request_write_address = write_address;
    request_write_data = write_data;
    request_strobe = strobe;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    request_response_delay = response_delay;
    request_read = do_read;
    request_read_address = read_address;
    request_read_delay = read_delay;
    axil_pending = 1'b1;
    wait (!axil_pending);
  endtask

  task automatic serve_write_with(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                            input logic [3:0] strobe, input int address_delay, input int data_delay,
                            input int response_delay);
    axil_acquire();
    if (address == IRQ_ENABLE && expected == OKAY)
      irq_enable_written = data[2:0] | irq_enable_written;
    axil_call(1'b1, address, data, strobe, address_delay, data_delay, response_delay, 1'b0, 12'h0, 0);
    if (address == IRQ_ENABLE && answer_write_response == OKAY)
      irq_enable_written = data[2:0];
    axil_release();
    if (answer_write_response !== expected)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, answer_write_response,
                     expected));
  endtask

  task automatic serve_write_register(input logic [11:0] address, input logic [31:0] data);
    serve_write_with(address, data, OKAY, 4'hF, 0, 0, 0);
  endtask

  task automatic serve_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    serve_write_with(address, data, expected, 4'hF, 0, 0, 0);
  endtask

  task automatic serve_read_with(input logic [11:0] address, input int read_delay, output logic [31:0] data,
                           output logic [1:0] response);
    axil_acquire();
    axil_call(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 0, 1'b1, address, read_delay);
    data = answer_read_data;
    response = answer_read_response;
    axil_release();
  endtask

  task automatic serve_read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    serve_read_with(address, 0, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic serve_expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    serve_read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, expected));
  endtask

  // STATUS
  function automatic int status_phase(input logic [31:0] status);
    return int'(status[10:8]);
  endfunction

  // ARMED and BUSY must agree with PHASE, and nothing outside the fields may be set.
  task automatic check_status_form(input logic [31:0] status, input string what);
    if ((status & ~32'h0000_173F) != 0)
      fail($sformatf("%s: STATUS 0x%08h has unused bits set", what, status));
    if (status_phase(status) > PHASE_WEIGHTS)
      fail($sformatf("%s: STATUS 0x%08h has PHASE %0d", what, status, status_phase(status)));
    if (status[0] !== (status_phase(status) == PHASE_ARMED))
      fail($sformatf("%s: STATUS 0x%08h, ARMED disagrees with PHASE", what, status));
    if (status[1] !== (status_phase(status) >= PHASE_ESTIMATE && status_phase(status) <= PHASE_WEIGHTS))
      fail($sformatf("%s: STATUS 0x%08h, BUSY disagrees with PHASE", what, status));
  endtask

  task automatic serve_read_status(output logic [31:0] status, input string what);
    serve_read_register(STATUS, status);
    check_status_form(status, what);
  endtask

  // Waits for irq to follow the status levels through IRQ_ENABLE.
  task automatic serve_expect_irq(input bit level, input string what);
    int edges;
    edges = 0;
    while (irq !== level && edges < 16) begin
      @(posedge fabric_clk);
      edges = edges + 1;
    end
    if (irq !== level)
      fail($sformatf("%s: irq stays %b", what, irq));
  endtask

  // RESETS
  realtime core_reset_fall;
  realtime fabric_reset_fall;

  task automatic power_up();
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    checking = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    core_quiet = 1'b1;
    repeat (2) @(posedge fabric_clk);
    @(negedge clk);
    fabric_quiet = 1'b1;
    repeat (8) @(posedge fabric_clk);

    // release both resets just before a fabric edge
    @(negedge clk);
    if (fabric_clk)
      @(negedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (2) @(posedge fabric_clk);
    @(negedge clk);
    core_quiet = 1'b0;
    fabric_quiet = 1'b0;
    srs_dropping = 1'b1;
    srs_held = -1;
    checking = 1'b1;
    fabric_step();
  endtask

  // Asserts rst_n between edges and checks that the ports behind it fall at the second edge.
  task automatic core_reset_begin();
    wgt_grace = 1'b1;
    srs_hold_expected = 1'b0;
    srs_dropping = 1'b1;
    srs_held = -1;
    #(period_ns / 8.0);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    core_quiet = 1'b1;
    @(posedge clk);
    if (srs_tready || st6_tready || wgt_valid)
      fail("a ready or valid output did not fall at the second clk edge after rst_n fell");
    @(negedge clk);
  endtask

  // Releases rst_n just before a rising fabric edge, so the next fabric cycle is the first after the reset.
  task automatic core_reset_end();
    @(negedge clk);
    while ($realtime - core_reset_fall < 4.5 * period_ns || fabric_clk)
      @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        core_quiet = 1'b0;
        wgt_grace = 1'b0;
      end
    join_none
  endtask

  // Cuts every job that is armed or running: a core reset or an abort ends it and sends the SRS input to drop.
  task automatic cut_jobs();
    for (int j = 0; j < job_count; j++)
      if (job_armed[j] && !job_complete[j])
        job_cut[j] = 1'b1;
    weight_job = -1;
    srs_hold_expected = 1'b0;
    srs_dropping = 1'b1;
    srs_held = -1;
  endtask

  // The master is reset with the slave: its valids and readies drop and open transfers are forgotten.
  task automatic fabric_reset_begin();
    axil_grace = 1'b1;
    #(period_ns / 8.0);
    fabric_rst_n = 1'b0;
    fabric_reset_fall = $realtime;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    writes_open = 0;
    reads_open = 0;
    irq_enable_written = 3'b000;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    @(negedge clk);
    fabric_quiet = 1'b1;
    @(posedge fabric_clk);
    @(negedge clk);
  endtask

  task automatic fabric_reset_end();
    @(negedge clk);
    while ($realtime - fabric_reset_fall < 9.0 * period_ns || fabric_clk)
      @(negedge clk);
    fabric_rst_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge fabric_clk);
        @(negedge clk);
        fabric_quiet = 1'b0;
        axil_grace = 1'b0;
      end
    join_none
  endtask

  // JOB CONTROL
  task automatic serve_program_job(input int job);
    int slot;
    slot = job_slot[job];
    for (int i = 0; i < case_register_count[slot]; i++)
      serve_write_register(case_registers[slot][i][43:32], case_registers[slot][i][31:0]);
  endtask

  // Arms the job and checks STATUS after the response.
  task automatic serve_arm_job(input int job);
    int slot;
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit rejected;
    slot = job_slot[job];
    rejected = case_expect[slot][5][1];
    job_armed[job] = 1'b1;
    job_arm_cycle[job] = cycle;
    active_job = job;

    // a rejected job leaves the input as it was, so a held beat still keeps srs_tready low
    if (!rejected) begin
      srs_hold_expected = 1'b0;
      weight_job = job;
      weight_count = 0;
      weight_subband = 0;
      weight_in_subband = 0;
      weight_antennas_seen = '0;
      weight_paced = 1'b1;
    end

    // STATUS is read in the first fabric cycle after the response, which must already show the outcome
    axil_acquire();
    request_read_after_write = 1'b1;
    axil_call(1'b1, COMMAND, ARM, 4'hF, 0, 0, 0, 1'b1, STATUS, 0);
    request_read_after_write = 1'b0;
    write_response = answer_write_response;
    status = answer_read_data;
    read_response = answer_read_response;
    axil_release();
    job_arm_done[job] = 1'b1;

    // a held beat is the job's first RE and starts it at once
    if (!rejected) begin
      srs_dropping = 1'b0;
      if (srs_held >= 0) begin
        if (srs_held != job_srs_first[job])
          fatal($sformatf("%s armed with beat %0d held, which is not its first", case_name[slot], srs_held));
        job_held[job] = 1'b1;
        job_started[job] = 1'b1;
        job_first_accept[job] = cycle;
        srs_held = -1;
      end
    end
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("%s: ARM answered %0d and the STATUS read after it %0d", case_name[slot], write_response,
                     read_response));
    check_status_form(status, $sformatf("after arming %s", case_name[slot]));
    if (rejected) begin
      job_cut[job] = 1'b1;
      if (status[3:0] !== 4'b1000 || status_phase(status) != PHASE_IDLE)
        fail($sformatf("%s: STATUS 0x%08h after the arm, expected CONFIG_ERROR and idle", case_name[slot], status));
    end else begin
      if (status[4:2] !== 3'b000)
        fail($sformatf("%s: STATUS 0x%08h after the arm, the levels were not cleared", case_name[slot], status));
      if (status_phase(status) == PHASE_IDLE)
        fail($sformatf("%s: STATUS 0x%08h after the arm, the job is not armed", case_name[slot], status));
      if (status_phase(status) > PHASE_ARMED && srs_index <= job_srs_first[job] && !job_held[job])
        fail($sformatf("%s: STATUS 0x%08h before the first SRS beat", case_name[slot], status));
      serve_expect_irq(1'b0, $sformatf("after arming %s", case_name[slot]));
    end
  endtask

  // Starts the job's streams at their beginning on the tapes.
  task automatic offer_job(input int job);
    srs_move(job_srs_start[job], job_srs_end[job]);
    st6_move(job_st6_start[job], job_st6_end[job]);
  endtask

  task automatic serve_wait_complete(input int job);
    while (!job_complete[job]) begin
      @(posedge clk);
      if (cycle - last_progress > 200000)
        fatal($sformatf("%s: no transfer for 200000 cycles (SRS %0d of %0d beats, section type 6 %0d, weights %0d)",
                        case_name[job_slot[job]], job_srs_accepted[job], job_srs_end[job] - job_srs_start[job],
                        job_st6_accepted[job], weight_count));
    end
  endtask

  // Checks the counts, STATUS, JOB_CYCLES and irq of a completed job.
  task automatic serve_check_job(input int job);
    int slot;
    logic [31:0] status;
    logic [31:0] value;
    longint from_offer;
    longint from_accept;
    slot = job_slot[job];
    if (job_srs_accepted[job] != job_srs_end[job] - job_srs_start[job])
      fail($sformatf("%s: %0d SRS beats accepted, expected %0d", case_name[slot], job_srs_accepted[job],
                     job_srs_end[job] - job_srs_start[job]));
    if (job_st6_accepted[job] != int'(case_expect[slot][6]))
      fail($sformatf("%s: %0d section type 6 beats accepted, expected %0d", case_name[slot], job_st6_accepted[job],
                     case_expect[slot][6]));
    serve_expect_irq((case_expect[slot][5][2:0] & irq_enable_written) != 0, $sformatf("%s completed", case_name[slot]));
    serve_read_status(status, $sformatf("after %s", case_name[slot]));
    if (status !== {27'd0, case_expect[slot][5][2:0], 2'b00})
      fail($sformatf("%s: STATUS 0x%08h after the job, expected levels %03b, idle and the input holding",
                     case_name[slot], status, case_expect[slot][5][2:0]));
    serve_expect_register(ST6_COUNTS, case_expect[slot][3], $sformatf("%s ST6_COUNTS", case_name[slot]));
    serve_expect_register(ERRORS, case_expect[slot][4], $sformatf("%s ERRORS", case_name[slot]));
    serve_read_register(JOB_CYCLES, value);
    from_offer = job_last_weight[job] - job_first_offer[job];
    from_accept = job_last_weight[job] - job_first_accept[job];

    // a job started from a held beat counts from its arm, between the command and its answer
    if (job_held[job])
      from_offer = job_last_weight[job] - job_arm_cycle[job];
    $display("job %0d (%s): %0d SRS beats, %0d section beats, %0d weight beats checked, %0d cycles, JOB_CYCLES %0d",
             job, case_name[slot], job_srs_accepted[job], job_st6_accepted[job], case_expect[slot][2], from_offer,
             value);
    if (longint'(value) < from_accept - 2 || longint'(value) > from_offer + 2)
      fail($sformatf("%s: JOB_CYCLES %0d, the bench saw %0d cycles from the first beat's acceptance and %0d from its offer",
                     case_name[slot], value, from_accept, from_offer));
  endtask

  // Holds an armed job with no beat offered, and checks that srs_tready stays low once the tree has stopped.
  task automatic serve_wait_armed(input int cycles);
    repeat (64) @(posedge clk);
    for (int i = 64; i < cycles; i++) begin
      @(posedge clk);
      if (srs_tready) begin
        fail("srs_tready high while armed with no beat offered (the core clock should be stopped)");
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic print_time_figure(input string name);
    $display("FIGURE %s %0d", name, longint'($realtime));
  endtask

  // COMMANDS
  // Tests call the thin wrappers below and one process does the work, because Verilator copies a timed task into
  // every place that calls it.
  localparam int DO_WRITE = 0;
  localparam int DO_READ = 1;
  localparam int DO_READ_REGISTER = 2;
  localparam int DO_EXPECT_REGISTER = 3;
  localparam int DO_READ_STATUS = 4;
  localparam int DO_EXPECT_IRQ = 5;
  localparam int DO_LOAD_CASE = 6;
  localparam int DO_PROGRAM_JOB = 7;
  localparam int DO_ARM_JOB = 8;
  localparam int DO_WAIT_COMPLETE = 9;
  localparam int DO_CHECK_JOB = 10;
  localparam int DO_WAIT_ARMED = 11;

  bit command_pending;
  int command_code;
  int command_job;
  int command_count;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [1:0] command_response;
  logic [3:0] command_strobe;
  int command_delay [4];
  string command_text;
  logic [31:0] command_result;
  logic [1:0] command_result_response;

  initial begin : command_server
    command_pending = 1'b0;
    forever begin
      wait (command_pending);
      case (command_code)
        DO_WRITE: serve_write_with(command_address, command_data, command_response, command_strobe, command_delay[0],
                                   command_delay[1], command_delay[2]);
        DO_READ: serve_read_with(command_address, command_delay[3], command_result, command_result_response);
        DO_READ_REGISTER: serve_read_register(command_address, command_result);
        DO_EXPECT_REGISTER: serve_expect_register(command_address, command_data, command_text);
        DO_READ_STATUS: serve_read_status(command_result, command_text);
        DO_EXPECT_IRQ: serve_expect_irq(command_data[0], command_text);
        DO_LOAD_CASE: serve_load_case(command_text, command_job);
        DO_PROGRAM_JOB: serve_program_job(command_job);
        DO_ARM_JOB: serve_arm_job(command_job);
        DO_WAIT_COMPLETE: serve_wait_complete(command_job);
        DO_CHECK_JOB: serve_check_job(command_job);
        DO_WAIT_ARMED: serve_wait_armed(command_count);
        default: fatal($sformatf("unknown command %0d", command_code));
      endcase
      command_pending = 1'b0;
    end
  end

  task automatic command(input int code);
    command_code = code;
    command_pending = 1'b1;
    wait (!command_pending);
  endtask

  task automatic write_with(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                            input logic [3:0] strobe, input int address_delay, input int data_delay,
                            input int response_delay);
    command_address = address;
    command_data = data;
    command_response = expected;
    command_strobe = strobe;
    command_delay[0] = address_delay;
    command_delay[1] = data_delay;
    command_delay[2] = response_delay;
    command(DO_WRITE);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_with(address, data, OKAY, 4'hF, 0, 0, 0);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    write_with(address, data, expected, 4'hF, 0, 0, 0);
  endtask

  task automatic read_with(input logic [11:0] address, input int read_delay, output logic [31:0] data,
                           output logic [1:0] response);
    command_address = address;
    command_delay[3] = read_delay;
    command(DO_READ);
    data = command_result;
    response = command_result_response;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    command_address = address;
    command(DO_READ_REGISTER);
    data = command_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    command_address = address;
    command_data = expected;
    command_text = what;
    command(DO_EXPECT_REGISTER);
  endtask

  task automatic read_status(output logic [31:0] status, input string what);
    command_text = what;
    command(DO_READ_STATUS);
    status = command_result;
  endtask

  task automatic expect_irq(input bit level, input string what);
    command_data = {31'd0, level};
    command_text = what;
    command(DO_EXPECT_IRQ);
  endtask

  task automatic load_case(input string name, input int job);
    command_text = name;
    command_job = job;
    command(DO_LOAD_CASE);
  endtask

  task automatic program_job(input int job);
    command_job = job;
    command(DO_PROGRAM_JOB);
  endtask

  task automatic arm_job(input int job);
    command_job = job;
    command(DO_ARM_JOB);
  endtask

  task automatic wait_complete(input int job);
    command_job = job;
    command(DO_WAIT_COMPLETE);
  endtask

  task automatic check_job(input int job);
    command_job = job;
    command(DO_CHECK_JOB);
  endtask

  task automatic wait_armed(input int cycles);
    command_count = cycles;
    command(DO_WAIT_ARMED);
  endtask

  task automatic run_job(input int job);
    program_job(job);
    arm_job(job);
    offer_job(job);
    wait_complete(job);
    check_job(job);
  endtask

  // STATUS POLLING
  // Reads STATUS while streams run and checks PHASE against what the streams have shown.
  bit poll_enable;
  int poll_job;
  int poll_last_phase;

  initial begin : status_poller
    logic [31:0] status;
    logic [1:0] response;
    int job;
    int low;
    bit complete_before;
    poll_enable = 1'b0;
    poll_last_phase = 0;
    forever begin
      wait (poll_enable);
      axil_acquire();
      job = active_job;
      if (job < 0 || !job_arm_done[job] || job_cut[job]) begin
        axil_release();
        repeat (8) @(posedge fabric_clk);
        continue;
      end
      low = PHASE_ARMED;
      if (job_started[job])
        low = PHASE_ESTIMATE;
      if (job_st6_seen[job])
        low = PHASE_OVERRIDE;
      if (job_weights_seen[job])
        low = PHASE_WEIGHTS;
      if (job != poll_job) begin
        poll_job = job;
        poll_last_phase = PHASE_ARMED;
      end
      complete_before = job_complete[job];
      axil_call(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 0, 1'b1, STATUS, 0);
      status = answer_read_data;
      response = answer_read_response;
      axil_release();
      if (response !== OKAY)
        fail("STATUS read answered an error");
      check_status_form(status, "polled");
      if (complete_before) begin
        if (status_phase(status) != PHASE_IDLE || !status[2])
          fail($sformatf("polled STATUS 0x%08h after the last weight, expected DONE and idle", status));
      end else if (status_phase(status) == PHASE_IDLE) begin
        if (!job_complete[job] || !status[2])
          fail($sformatf("polled STATUS 0x%08h idle while the job runs", status));
      end else begin
        if (status_phase(status) < low || status_phase(status) < poll_last_phase)
          fail($sformatf("polled STATUS 0x%08h, PHASE below %0d", status, low > poll_last_phase ? low : poll_last_phase));
        if (job_first_offer[job] < 0 && status_phase(status) > PHASE_ARMED)
          fail($sformatf("polled STATUS 0x%08h before the first SRS beat was offered", status));
        if (!job_srs_all_taken(job) && status_phase(status) > PHASE_ESTIMATE)
          fail($sformatf("polled STATUS 0x%08h before the SRS was all taken", status));
        poll_last_phase = status_phase(status);
      end
      repeat (8 + random_next() % 32) @(posedge fabric_clk);
    end
  end

  // WATCHDOG
  longint watchdog_cycles;

  initial begin : watchdog
    watchdog_cycles = 0;
    wait (watchdog_cycles > 0);
    #(real'(watchdog_cycles) * period_ns);
    fatal($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
  end

  // TESTS
  `include "yawl_srsce_tests.svh"

  initial begin : main
    int seed;
    error_count = 0;
    first_error = "";
    srs_length = 0;
    srs_index = 0;
    srs_stop = 0;
    srs_chain_stop = 0;
    srs_stall = 0;
    srs_fired = 1'b0;
    srs_jump = 1'b0;
    srs_jump_to = 0;
    st6_length = 0;
    st6_index = 0;
    st6_stop = 0;
    st6_stall = 0;
    st6_random_keep = 1'b0;
    st6_fired = 1'b0;
    st6_jump = 1'b0;
    st6_jump_to = 0;
    weight_job = -1;
    weight_count = 0;
    weight_subband = 0;
    weight_in_subband = 0;
    weight_antennas_seen = '0;
    weight_subband_cycle = 0;
    weight_paced = 1'b0;
    paced_intervals = 0;
    wgt_ready_mode = 0;
    wgt_stall = 0;
    wgt_grace = 1'b0;
    wgt_was_stalled = 1'b0;
    wgt_stalled_beat = '0;
    checking = 1'b0;
    core_quiet = 1'b0;
    fabric_quiet = 1'b0;
    srs_hold_expected = 1'b0;
    srs_dropping = 1'b0;
    srs_held = -1;
    axil_grace = 1'b0;
    writes_open = 0;
    reads_open = 0;
    bvalid_was_stalled = 1'b0;
    rvalid_was_stalled = 1'b0;
    stalled_bresp = '0;
    stalled_read = '0;
    irq_enable_written = 3'b000;
    foreach (irq_enable_history[i]) irq_enable_history[i] = 3'b000;
    axil_lock = 1'b0;
    request_read_after_write = 1'b0;
    poll_job = -1;
    job_count = 0;
    active_job = -1;
    last_progress = 0;
    foreach (job_armed[j]) begin
      job_armed[j] = 1'b0;
      job_cut[j] = 1'b0;
      job_complete[j] = 1'b0;
    end

    srs_tvalid = 1'b0;
    srs_tdata = '0;
    srs_tuser = 1'b0;
    srs_tlast = 1'b0;
    st6_tvalid = 1'b0;
    st6_tdata = '0;
    st6_tkeep = '0;
    st6_tlast = 1'b0;
    wgt_ready = 1'b1;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    wait (clocks_running);

    case (test_name)
      "workload": test_workload();
      "partial": test_partial();
      "prb256": test_prb256();
      "odd": test_odd();
      "scale": test_scale();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "axil": test_axil();
      "malformed": test_malformed();
      "st6_cut": test_st6_cut();
      "abort_last": test_abort_last();
      "fabric_withdrawn": test_fabric_withdrawn();
      "collisions": test_collisions();
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (16) @(posedge clk);
    $display("%0d subband intervals checked against the solver's period of %0d cycles", paced_intervals,
             SOLVER_PERIOD);
    finish_run();
  end

endmodule
