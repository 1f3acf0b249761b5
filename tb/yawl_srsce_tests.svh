  // WORKLOAD
  // Two full-load symbols back to back from an armed block with its clock stopped.
  task automatic test_workload();
    longint wake;
    longint symbol;
    longint worst;
    watchdog_cycles = 300000;
    power_up();
    write_register(IRQ_ENABLE, 32'h1);
    load_case("workload_a", 0);
    load_case("workload_b", 1);
    program_job(0);
    arm_job(0);
    st6_move(job_st6_start[0], job_st6_end[0]);
    wait_armed(256);

    print_time_figure("workload_start_ns");
    srs_chain_stop = job_srs_end[1];
    srs_move(job_srs_start[0], job_srs_end[0]);
    while (!job_started[0]) @(posedge clk);
    wake = job_first_accept[0] - job_first_offer[0];

    // the next job's registers are written while this one runs
    program_job(1);
    wait_complete(0);

    // the second symbol is already on offer
    st6_move(job_st6_start[1], job_st6_end[1]);
    check_job(0);
    arm_job(1);
    wait_complete(1);
    print_time_figure("workload_end_ns");
    check_job(1);

    worst = 0;
    for (int j = 0; j < 2; j++) begin
      symbol = job_last_weight[j] - job_first_offer[j];
      $display("%s: %0d cycles from the first SRS beat offered to the last weight accepted", case_name[j], symbol);
      if (symbol > worst)
        worst = symbol;
    end
    $display("FIGURE symbol_cycles %0d", worst);
    $display("FIGURE wake_cycles %0d", wake);
    if (worst > 75000)
      fail($sformatf("a 64-PRB symbol at full load took %0d cycles, more than 75000", worst));
    if (wake > 4)
      fail($sformatf("wake took %0d cycles, more than 4", wake));
  endtask

  // PARTIAL LOAD AND IDLE
  // The partial job, idle to the end of a full-load symbol's time, then a long armed wait.
  task automatic test_partial();
    longint window;
    longint start;
    longint wake;
    if (!$value$plusargs("window=%d", window))
      window = 50000;
    watchdog_cycles = window + 60000;
    power_up();
    write_register(IRQ_ENABLE, 32'h1);
    load_case("partial", 0);
    program_job(0);
    arm_job(0);
    wait_armed(256);

    start = cycle;
    print_time_figure("partial_start_ns");
    offer_job(0);
    wait_complete(0);
    check_job(0);
    if (cycle > start + window)
      fail($sformatf("the partial job took longer than the %0d-cycle window", window));
    while (cycle < start + window) @(posedge clk);
    print_time_figure("partial_end_ns");

    // idle, then armed and waiting
    print_time_figure("idle_start_ns");
    repeat (5000) @(posedge clk);
    load_case("partial", 1);
    program_job(1);
    arm_job(1);
    wait_armed(20000);
    print_time_figure("idle_end_ns");
    offer_job(1);
    while (!job_started[1]) @(posedge clk);
    wake = job_first_accept[1] - job_first_offer[1];
    if (wake > 4)
      fail($sformatf("wake after the armed wait took %0d cycles, more than 4", wake));
    wait_complete(1);
    check_job(1);
  endtask

  // 256 PRBS
  task automatic test_prb256();
    longint symbol;
    watchdog_cycles = 560000;
    power_up();
    write_register(IRQ_ENABLE, 32'h7);
    load_case("prb256", 0);
    run_job(0);
    symbol = job_last_weight[0] - job_first_offer[0];
    $display("FIGURE symbol256_cycles %0d", symbol);
    if (symbol > 531250)
      fail($sformatf("a 256-PRB symbol took %0d cycles, longer than the 500 us slot", symbol));
  endtask

  // ODD SIZES AND FEW ANTENNAS
  // Copies the last taken section three times ahead of the later-symbol section: with sectionType 5 and with compMeth
  // 2, which must both be dropped, and with compMeth 0, which must be taken. The compMeth 0 copy carries the
  // expanded samples in whole containers and a junk exponent, so the estimates and weights do not change. With
  // cut_tlast the taken section also loses its st6_tlast, so the sectionType 5 copy is consumed as its tail.
  task automatic add_section_copies(input int job, input bit cut_tlast);
    logic [64:0] later [ST6_FILE_DEPTH];
    logic [15:0] container;
    logic signed [31:0] sample;
    int later_count;
    int taken_start;
    int taken_count;
    int slot;
    int prbs;
    int width;
    int exponent;
    int beats_per_prb;
    int beat;
    slot = job_slot[job];
    if (st6_length != job_st6_end[job])
      fatal("add_section_copies needs the job's sections at the end of the tape");
    later_count = job_st6_end[job] - job_st6_accept_end[job];
    for (int i = 0; i < later_count; i++)
      later[i] = st6_tape[job_st6_accept_end[job] + i];
    taken_start = job_st6_accept_end[job] - 1;
    while (taken_start > job_st6_start[job] && !st6_tape[taken_start - 1][64])
      taken_start = taken_start - 1;
    taken_count = job_st6_accept_end[job] - taken_start;
    st6_length = job_st6_accept_end[job];
    for (int copy = 0; copy < 3; copy++) begin
      for (int i = 0; i < taken_count; i++) begin
        st6_tape[st6_length] = st6_tape[taken_start + i];
        st6_owner[st6_length] = job;
        st6_length = st6_length + 1;
      end
      beat = st6_length - taken_count;
      if (copy == 0)
        st6_tape[beat][27:24] = 4'd5;
      else if (copy == 1)
        st6_tape[beat + 1][23:20] = 4'd2;
      else begin
        prbs = int'(st6_tape[beat][61:54]);
        width = int'(st6_tape[beat + 1][19:16]);
        if (width == 0)
          width = 16;
        st6_tape[beat + 1][23:16] = 8'h00;
        beats_per_prb = (case_antennas[slot] + 1) / 2;
        for (int prb = 0; prb < prbs; prb++) begin
          beat = st6_length - taken_count + 2 + prb * (1 + beats_per_prb);
          exponent = int'(st6_tape[beat][3:0]);
          st6_tape[beat][3:0] = 4'hF;
          for (int k = 1; k <= beats_per_prb; k++)
            for (int part = 0; part < 4; part++) begin
              container = st6_tape[beat + k][16 * part +: 16] << (16 - width);
              sample = 32'($signed(container));
              sample = (sample >>> (16 - width)) <<< exponent;
              if (sample > 32767)
                sample = 32767;
              if (sample < -32768)
                sample = -32768;
              st6_tape[beat + k][16 * part +: 16] = sample[15:0];
            end
        end
      end
    end
    job_st6_accept_end[job] = st6_length;
    for (int i = 0; i < later_count; i++) begin
      st6_tape[st6_length] = later[i];
      st6_owner[st6_length] = job;
      st6_length = st6_length + 1;
    end
    job_st6_end[job] = st6_length;
    case_expect[slot][3] = case_expect[slot][3] + 32'h0002_0001;
    case_expect[slot][6] = case_expect[slot][6] + 3 * taken_count;
    if (cut_tlast) begin
      st6_tape[taken_start + taken_count - 1][64] = 1'b0;
      case_expect[slot][3] = case_expect[slot][3] - 32'h0001_0000;
      case_expect[slot][4] = case_expect[slot][4] + 32'h0001_0000;
    end
  endtask

  // 52 PRBs from START_PRB 24 with stale, unknown and later sections, then 4 antennas on two lanes' banks.
  task automatic test_odd();
    watchdog_cycles = 60000;
    power_up();
    write_register(IRQ_ENABLE, 32'h7);
    load_case("odd", 0);
    add_section_copies(0, 1'b0);
    run_job(0);
    load_case("lanes", 1);
    run_job(1);
    if (paced_intervals == 0)
      fail("no subband interval was checked against the solver's period");
  endtask

  // WEIGHT SCALE
  // A weak channel gives weight shifts below 22, and full-scale estimates on 32 antennas give shifts above it.
  task automatic test_scale();
    watchdog_cycles = 60000;
    power_up();
    write_register(IRQ_ENABLE, 32'h1);
    load_case("weak", 0);
    run_job(0);
    load_case("strong", 1);
    run_job(1);
  endtask

  // RANDOM BACKPRESSURE
  task automatic test_stalls();
    int mark;
    logic [31:0] value;
    logic [31:0] status;
    watchdog_cycles = 120000;
    srs_stall = 30;
    st6_stall = 30;
    st6_random_keep = 1'b1;
    wgt_ready_mode = 1;
    wgt_stall = 50;
    power_up();
    write_register(IRQ_ENABLE, 32'h7);
    load_case("lanes", 0);
    load_case("odd", 1);

    // srs_tuser inside the symbol, which the estimate phase ignores
    mark = job_srs_first[0] + 1 + int'(random_next() % (job_srs_end[0] - job_srs_first[0] - 1));
    srs_tape[mark][33] = 1'b1;

    program_job(0);
    arm_job(0);
    write_expect(COMMAND, ARM, SLVERR);
    read_status(status, "after a second arm");
    if (status_phase(status) != PHASE_ARMED)
      fail($sformatf("STATUS 0x%08h after a second arm, the job is no longer armed", status));

    // the armed job keeps its copy whatever is written now
    for (int i = 0; i < JOB_REGISTERS; i++) begin
      value = random_next();
      write_register(JOB_ADDRESS[i], value);
      expect_register(JOB_ADDRESS[i], value & JOB_MASK[i], "job register written while armed");
    end

    poll_enable = 1'b1;
    offer_job(0);
    while (!job_started[0]) @(posedge clk);
    write_expect(COMMAND, ARM, SLVERR);
    program_job(1);

    // the next symbol is offered as soon as this one is taken, and must wait for its arm
    while (!job_srs_all_taken(0)) @(posedge clk);
    srs_stop = job_srs_end[1];
    wait_complete(0);
    check_job(0);
    st6_move(job_st6_start[1], job_st6_end[1]);
    arm_job(1);
    wait_complete(1);
    check_job(1);
    poll_enable = 1'b0;
  endtask

  // Waits for the drop state to take the srs_tuser beat at index, then checks that it is held and nothing after it
  // is taken.
  task automatic expect_held(input int index, input string what);
    longint start;
    start = cycle;
    while (srs_index <= index && cycle - start < 4000) @(posedge clk);
    repeat (200) @(posedge clk);
    if (srs_index <= index)
      fail($sformatf("%s: the srs_tuser beat was not taken in the drop state", what));
    else if (srs_index != index + 1 || srs_held != index)
      fail($sformatf("%s: %0d beats taken from the srs_tuser beat on, expected it alone", what, srs_index - index));
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] layout;
    int index;
    watchdog_cycles = 80000;
    power_up();
    write_register(IRQ_ENABLE, 32'h7);
    load_case("lanes", 0);
    run_job(0);

    // in idle: the reset clears DONE
    core_reset_begin();
    read_status(status, "in the core reset");
    if (!status[5] || status[4:2] !== 3'b000)
      fail($sformatf("STATUS 0x%08h in the core reset, expected CORE_RESET and no levels", status));
    core_reset_end();
    read_status(status, "after the core reset");
    if (status !== 32'h0000_1000)
      fail($sformatf("STATUS 0x%08h after the core reset in idle, expected only SRS_DROP", status));
    expect_irq(1'b0, "after the core reset in idle");

    // an armed job is dropped by the reset
    load_case("lanes", 7);
    program_job(7);
    arm_job(7);
    wait_armed(100);

    // the refusal must come from the core, which answers only once its stopped clock has woken
    write_expect(COMMAND, ARM, SLVERR);
    read_status(status, "after a second arm with the clock stopped");
    if (status_phase(status) != PHASE_ARMED)
      fail($sformatf("STATUS 0x%08h after a second arm, the job is no longer armed", status));
    wait_armed(100);
    core_reset_begin();
    cut_jobs();
    core_reset_end();
    read_status(status, "after the core reset of an armed job");
    if (status !== 32'h0000_1000)
      fail($sformatf("STATUS 0x%08h after the core reset of an armed job, expected only SRS_DROP", status));

    // cut in the estimate phase with a beat on offer, the symbol's tail and the next symbol following
    load_case("lanes", 1);
    load_case("partial", 2);
    program_job(1);
    arm_job(1);
    srs_move(job_srs_start[1], job_srs_end[2]);
    while (job_srs_accepted[1] < 300) @(posedge clk);
    @(negedge clk);
    if (!srs_tvalid)
      fatal("no SRS beat on offer when the core reset should assert");
    core_reset_begin();
    cut_jobs();
    read_status(status, "in the core reset");
    if (!status[5] || status[4:2] !== 3'b000)
      fail($sformatf("STATUS 0x%08h in the core reset, expected CORE_RESET and no levels", status));
    write_expect(COMMAND, ARM, SLVERR);
    write_expect(COMMAND, ABORT, SLVERR);
    read_register(LAYOUT, layout);
    repeat (4) @(posedge clk);
    core_reset_end();
    read_status(status, "after the core reset");
    if (status !== 32'h0000_1000)
      fail($sformatf("STATUS 0x%08h after the core reset, expected only SRS_DROP", status));
    expect_irq(1'b0, "after the core reset");
    expect_register(LAYOUT, layout, "job register kept through the core reset");
    expect_register(IRQ_ENABLE, 32'h7, "IRQ_ENABLE kept through the core reset");

    // the tail is dropped, the next symbol's first beat is held and its second waits for the arm
    expect_held(job_srs_first[2], "next symbol after the core reset");
    read_status(status, "with the next symbol's first beat held");
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS 0x%08h with the next symbol's first beat held, expected idle with the input holding",
                     status));
    program_job(2);
    arm_job(2);
    wait_complete(2);
    check_job(2);

    // cut with a weight beat on offer and wgt_ready low
    load_case("lanes", 3);
    load_case("lanes", 4);
    program_job(3);
    arm_job(3);
    wgt_ready_mode = 2;
    offer_job(3);
    while (!job_weights_seen[3]) @(posedge clk);
    repeat (20) @(posedge clk);
    @(negedge clk);
    if (!wgt_valid)
      fatal("no weight beat on offer when the core reset should assert");
    core_reset_begin();
    cut_jobs();
    write_expect(COMMAND, ARM, SLVERR);
    program_job(4);
    core_reset_end();

    // arm in the first fabric cycle after the reset
    arm_job(4);
    wgt_ready_mode = 0;
    repeat (64) @(posedge clk);
    offer_job(4);
    wait_complete(4);
    check_job(4);

    // cut in the override phase with a section beat on offer
    load_case("odd", 5);
    load_case("lanes", 6);
    program_job(5);
    arm_job(5);
    offer_job(5);
    while (job_st6_accepted[5] < 10) @(posedge clk);
    @(negedge clk);
    if (!st6_tvalid)
      fatal("no section type 6 beat on offer when the core reset should assert");
    core_reset_begin();
    cut_jobs();
    repeat (8) @(posedge clk);
    core_reset_end();
    read_status(status, "after the core reset in the override phase");
    if (status !== 32'h0000_1000)
      fail($sformatf("STATUS 0x%08h after the core reset, expected only SRS_DROP", status));
    repeat (200) @(posedge clk);
    @(negedge clk);
    st6_move(job_st6_end[5], job_st6_end[5]);

    // a beat held in the drop state is discarded by a core reset, and the next job starts from its own first beat
    index = srs_length;
    srs_tape[srs_length] = {2'b10, random_next()};
    srs_owner[srs_length] = -1;
    srs_length = srs_length + 1;
    for (int i = 0; i < 3; i++) begin
      srs_tape[srs_length] = {2'b00, random_next()};
      srs_owner[srs_length] = -1;
      srs_length = srs_length + 1;
    end
    load_case("lanes", 6);
    srs_move(index, job_srs_end[6]);
    expect_held(index, "stray srs_tuser beat");
    read_status(status, "with a beat held");
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS 0x%08h with a beat held, expected idle with the input holding", status));
    core_reset_begin();
    core_reset_end();
    expect_held(job_srs_first[6], "next symbol after the held beat was discarded");
    program_job(6);
    arm_job(6);
    st6_move(job_st6_start[6], job_st6_end[6]);
    wait_complete(6);
    check_job(6);
  endtask

  // FABRIC RESET ALONE
  // Holds a write response, then a read response, across a fabric reset.
  task automatic axil_hold_response(input bit do_write, input logic [11:0] address, input logic [31:0] data);
    int edges;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    axil_acquire();
    fabric_step();
    if (do_write) begin
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
      writes_open = writes_open + 1;
    end else begin
      axil_araddr = address;
      axil_arvalid = 1'b1;
      reads_open = reads_open + 1;
    end
    edges = 0;
    while (!(do_write ? axil_bvalid : axil_rvalid)) begin
      @(posedge fabric_clk);
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      read_taken = axil_arvalid && axil_arready;
      edges = edges + 1;
      if (edges > 2000)
        fatal("no AXI4-Lite response to hold");
      @(negedge clk);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
      if (read_taken)
        axil_arvalid = 1'b0;
    end
    repeat (2) fabric_step();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    watchdog_cycles = 60000;
    power_up();
    write_register(IRQ_ENABLE, 32'h7);
    load_case("lanes", 0);
    program_job(0);
    arm_job(0);

    // reset while armed, with a write response on offer
    axil_hold_response(1'b1, IRQ_ENABLE, 32'h7);
    fabric_reset_begin();
    repeat (8) @(posedge fabric_clk);
    fabric_reset_end();
    axil_release();
    write_register(NOISE_VAR, 32'h0000_1234);
    read_status(status, "after the fabric reset");
    if (status_phase(status) != PHASE_ARMED || status[4:2] !== 3'b000)
      fail($sformatf("STATUS 0x%08h after the fabric reset, the armed job was lost", status));
    for (int i = 0; i < JOB_REGISTERS; i++)
      expect_register(JOB_ADDRESS[i], JOB_ADDRESS[i] == NOISE_VAR ? 32'h0000_1234 : 32'h0,
                      "job register after the fabric reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the fabric reset");

    // reset in the weights phase, held until the job is over
    wgt_ready_mode = 1;
    wgt_stall = 70;
    offer_job(0);
    while (!job_weights_seen[0]) @(posedge clk);
    axil_hold_response(1'b0, STATUS, 32'h0);
    if (job_complete[0])
      fatal("the job completed before the fabric reset could assert in its weights phase");
    fabric_reset_begin();
    wait_complete(0);
    repeat (32) @(posedge clk);
    fabric_reset_end();
    axil_release();
    read_status(status, "in the first fabric cycle after the reset");
    if (status_phase(status) != PHASE_IDLE || status[4:2] !== 3'b001)
      fail($sformatf("STATUS 0x%08h after the fabric reset, expected DONE and idle", status));
    repeat (4) @(posedge fabric_clk);
    if (irq !== 1'b0)
      fail("irq high after the fabric reset with IRQ_ENABLE at its reset value");
    write_register(IRQ_ENABLE, 32'h1);
    check_job(0);
    wgt_ready_mode = 0;

    // a normal job after both resets
    load_case("odd", 1);
    run_job(1);

    // in idle with DONE held, a command is the first access after the reset
    fabric_reset_begin();
    repeat (4) @(posedge fabric_clk);
    fabric_reset_end();
    write_register(COMMAND, CLEAR);
    read_status(status, "after CLEAR as the first access after the fabric reset");
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS 0x%08h after CLEAR following the fabric reset, expected idle with no levels", status));
    load_case("lanes", 2);
    run_job(2);
  endtask

  // AXI4-LITE ACCESS AND ERRORS
  task automatic test_axil();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] base [JOB_REGISTERS];
    logic [31:0] previous;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [5];
    int prbs;
    int length;
    int root;
    bit held;
    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    read_only = '{ID_ADDRESS, STATUS, ST6_COUNTS, ERRORS, JOB_CYCLES};
    watchdog_cycles = 60000;
    power_up();

    // identity and reset values
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(12'h001, ID_VALUE, "ID at byte address 1");
    expect_register(12'h003, ID_VALUE, "ID at byte address 3");
    expect_register(COMMAND, 32'h0, "COMMAND");

    // a CLEAR waits for the core while the last response, an error, stays on axil_bresp
    write_expect(ID_ADDRESS, 32'h0, SLVERR);
    write_register(COMMAND, 32'h4);
    expect_register(STATUS, 32'h0000_1000, "STATUS after power-up");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after power-up");
    for (int i = 0; i < JOB_REGISTERS; i++)
      expect_register(JOB_ADDRESS[i], 32'h0, "job register after power-up");

    // read-back of every read-write register
    for (int i = 0; i < JOB_REGISTERS; i++) begin
      write_register(JOB_ADDRESS[i], 32'hFFFF_FFFF);
      expect_register(JOB_ADDRESS[i], JOB_MASK[i], "job register written with ones");
      write_register(JOB_ADDRESS[i] + 12'h2, 32'h5A5A_A5A5);
      expect_register(JOB_ADDRESS[i], 32'h5A5A_A5A5 & JOB_MASK[i], "job register written at byte address 2");
      write_with(JOB_ADDRESS[i], 32'hA5A5_5A5A, OKAY, 4'h0, 0, 0, 0);
      expect_register(JOB_ADDRESS[i], 32'hA5A5_5A5A & JOB_MASK[i], "job register written with no strobe");
    end
    write_register(IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with its unused bits");
    write_register(IRQ_ENABLE, 32'h5);
    expect_register(IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    write_register(IRQ_ENABLE, 32'h0);

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      read_with(unmapped[i], 0, value, read_response);
      if (read_response !== DECERR)
        fail($sformatf("read of unmapped 0x%03h answered %0d", unmapped[i], read_response));
      write_expect(unmapped[i], 32'hFFFF_FFFF, DECERR);
    end
    foreach (read_only[i])
      write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR);
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_register(STATUS, 32'h0000_1000, "STATUS after a write");

    // address and data apart, and late response handshakes
    write_with(NOISE_VAR, 32'h0102_0304, OKAY, 4'hF, 3, 0, 5);
    write_with(JOB_ID, 32'h0005_0607, OKAY, 4'hF, 0, 4, 0);
    read_with(NOISE_VAR, 6, value, read_response);
    if (read_response !== OKAY || value !== 32'h0102_0304)
      fail($sformatf("late read of NOISE_VAR gave 0x%08h, response %0d", value, read_response));
    expect_register(JOB_ID, 32'h0005_0607, "JOB_ID written with the address late");

    // a read and a write offered in one cycle: the read sees the old value
    write_register(NOISE_VAR, 32'h1111_1111);
    axil_acquire();
    axil_call(1'b1, NOISE_VAR, 32'h2222_2222, 4'hF, 0, 0, 0, 1'b1, NOISE_VAR, 0);
    write_response = answer_write_response;
    value = answer_read_data;
    read_response = answer_read_response;
    axil_release();
    if (write_response !== OKAY || read_response !== OKAY || value !== 32'h1111_1111)
      fail($sformatf("read beside a write gave 0x%08h (responses %0d, %0d), expected the old 0x11111111", value,
                     write_response, read_response));
    expect_register(NOISE_VAR, 32'h2222_2222, "NOISE_VAR after the write beside a read");

    // 8 PRBs: configuration error, and of the symbol only the first beat is taken, by the drop state of power-up
    write_register(IRQ_ENABLE, 32'h2);
    load_case("config_error", 0);
    program_job(0);
    arm_job(0);
    expect_irq(1'b1, "CONFIG_ERROR");
    srs_move(job_srs_start[0], job_srs_end[0]);
    repeat (400) @(posedge clk);
    if (job_srs_accepted[0] != job_srs_first[0] - job_srs_start[0] + 1 || srs_held != job_srs_first[0])
      fail($sformatf("%0d SRS beats of a rejected job were accepted, expected those up to its first alone",
                     job_srs_accepted[0]));
    srs_move(job_srs_end[0], job_srs_end[0]);
    write_register(COMMAND, CLEAR);
    read_status(status, "after CLEAR");
    if (status[4:2] !== 3'b000)
      fail($sformatf("STATUS 0x%08h after CLEAR", status));
    expect_irq(1'b0, "after CLEAR");

    // every arm check, on the timeout case's registers
    load_case("timeout", 1);
    for (int i = 0; i < JOB_REGISTERS; i++)
      base[i] = 32'h0;
    for (int i = 0; i < case_register_count[1]; i++)
      for (int k = 0; k < JOB_REGISTERS; k++)
        if (case_registers[1][i][43:32] == JOB_ADDRESS[k])
          base[k] = case_registers[1][i][31:0];
    prbs = int'(base[0][8:0]);
    length = int'(base[2][25:16]);
    root = int'(base[2][9:0]);
    for (int trial = 0; trial < 16; trial++) begin
      logic [11:0] address;
      logic [31:0] data;
      string what;
      program_job(1);
      case (trial)
        0: begin address = PRB; data = {base[0][31:9], 9'd26}; what = "PRB_COUNT 26"; end
        1: begin address = PRB; data = {base[0][31:9], 9'd8}; what = "PRB_COUNT 8"; end
        2: begin address = PRB; data = {base[0][31:9], 9'd4}; what = "PRB_COUNT 4"; end
        3: begin address = PRB; data = {base[0][31:9], 9'd260}; what = "PRB_COUNT 260"; end
        4: begin address = LAYOUT; data = {base[1][31:6], 6'd0}; what = "ANTENNAS 0"; end
        5: begin address = LAYOUT; data = {base[1][31:6], 6'd33}; what = "ANTENNAS 33"; end
        6: begin address = LAYOUT; data = {base[1][31:11], 3'd0, base[1][7:0]}; what = "UES 0"; end
        7: begin address = LAYOUT; data = {base[1][31:11], 3'd5, base[1][7:0]}; what = "UES 5"; end
        8: begin address = 12'h048; data = {6'd0, 10'd1, 6'd0, 10'd0}; what = "LENGTH 1"; end
        9: begin address = 12'h048; data = {6'd0, 10'(3 * prbs + 1), 6'd0, 10'(root)}; what = "LENGTH above 3 PRBs"; end
        10: begin address = 12'h048; data = {6'd0, 10'(length), 6'd0, 10'd0}; what = "ROOT 0"; end
        11: begin address = 12'h048; data = {6'd0, 10'(length), 6'd0, 10'(length)}; what = "ROOT equal to LENGTH"; end
        12: begin address = 12'h050; data = {base[4][31:4], 4'd12}; what = "UE 0 CYCLIC_SHIFT 12"; end
        13: begin address = 12'h054; data = {base[5][31:21], 5'd17, base[5][15:0]}; what = "UE 1 WINDOW_LENGTH 17"; end
        14: begin address = 12'h05C; data = {base[7][31:21], 5'd17, base[7][15:4], 4'd12}; what = "inactive UE 3 out of range"; end
        default: begin address = 12'h048; data = {6'd0, 10'(3 * prbs), 6'd0, 10'(3 * prbs - 1)}; what = "LENGTH 3 PRBs, ROOT LENGTH-1"; end
      endcase
      write_register(address, data);

      // the first accepted arm starts from the beat still held from the rejected job
      held = srs_held >= 0;
      if (trial >= 14) begin
        srs_hold_expected = 1'b0;
        srs_dropping = 1'b0;
        srs_held = -1;
      end
      write_register(COMMAND, ARM);
      read_status(status, what);
      if (trial < 14) begin
        if (status[3:0] !== 4'b1000 || status_phase(status) != PHASE_IDLE)
          fail($sformatf("%s: STATUS 0x%08h after the arm, expected CONFIG_ERROR and idle", what, status));
      end else if (held) begin
        if (status[3] !== 1'b0 || status_phase(status) == PHASE_IDLE || status_phase(status) > PHASE_ESTIMATE)
          fail($sformatf("%s: STATUS 0x%08h after the arm with a beat held, expected armed or estimate", what,
                         status));
      end else begin
        if (status[3:0] !== 4'b0001 || status_phase(status) != PHASE_ARMED)
          fail($sformatf("%s: STATUS 0x%08h after the arm, expected armed", what, status));
      end

      // commands while armed, or busy with the held beat
      if (trial >= 14) begin
        write_expect(COMMAND, ARM, SLVERR);
        read_status(status, "after a second arm");
        if (status_phase(status) != (held ? PHASE_ESTIMATE : PHASE_ARMED))
          fail($sformatf("STATUS 0x%08h after a second arm, expected PHASE %0d", status,
                         held ? PHASE_ESTIMATE : PHASE_ARMED));
        write_register(COMMAND, ARM | ABORT);
        srs_dropping = 1'b1;
        read_status(status, "after ARM and ABORT");
        if (status !== 32'h0000_1000)
          fail($sformatf("STATUS 0x%08h after ARM and ABORT while %s, expected idle and SRS_DROP", status,
                         held ? "busy" : "armed"));
      end
    end

    // commands in idle
    write_register(COMMAND, ARM | ABORT);
    read_status(status, "after ARM and ABORT in idle");
    if (status !== 32'h0000_1000)
      fail($sformatf("STATUS 0x%08h after ARM and ABORT in idle, expected idle and SRS_DROP", status));

    // section type 6 timeout
    write_register(IRQ_ENABLE, 32'h4);
    program_job(1);
    arm_job(1);
    offer_job(1);
    while (!job_started[1]) @(posedge clk);
    write_expect(COMMAND, ARM, SLVERR);
    wait_complete(1);
    check_job(1);
    read_status(previous, "before ABORT in idle");
    write_register(COMMAND, ABORT);
    read_status(status, "after ABORT in idle");
    if (status !== previous)
      fail($sformatf("STATUS 0x%08h after ABORT in idle, was 0x%08h", status, previous));
    write_register(COMMAND, CLEAR);
    read_status(status, "after CLEAR");
    if (status[4:2] !== 3'b000)
      fail($sformatf("STATUS 0x%08h after CLEAR", status));
    expect_irq(1'b0, "after CLEAR");

    // ST6_TIMEOUT 0 sets no limit, then ABORT in the override phase
    load_case("timeout", 4);
    program_job(4);
    write_register(12'h07C, 32'h0);
    arm_job(4);
    offer_job(4);
    while (job_st6_accepted[4] < int'(case_expect[job_slot[4]][6])) @(posedge clk);
    repeat (4000) @(posedge clk);
    read_status(status, "in the override phase with no timeout");
    if (status !== 32'h0000_0302)
      fail($sformatf("STATUS 0x%08h with ST6_TIMEOUT 0 after the sections ran out, expected BUSY in the override phase",
                     status));
    if (irq !== 1'b0)
      fail("irq high in the override phase with no timeout");
    cut_jobs();
    write_register(COMMAND, ABORT);
    read_status(status, "after ABORT in the override phase");
    if (status !== 32'h0000_1000)
      fail($sformatf("STATUS 0x%08h after ABORT in the override phase, expected idle and SRS_DROP", status));

    // abort in the weights phase with a weight beat on offer
    write_register(IRQ_ENABLE, 32'h7);
    load_case("lanes", 2);
    program_job(2);
    arm_job(2);
    wgt_ready_mode = 2;
    offer_job(2);
    while (!job_weights_seen[2]) @(posedge clk);
    repeat (20) @(posedge clk);
    wgt_grace = 1'b1;
    cut_jobs();
    write_register(COMMAND, ABORT);
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (wgt_valid)
      fail("wgt_valid still high after ABORT");
    wgt_grace = 1'b0;
    read_status(status, "after ABORT in the weights phase");
    if (status !== 32'h0000_1000)
      fail($sformatf("STATUS 0x%08h after ABORT in the weights phase, expected idle and SRS_DROP", status));
    wgt_ready_mode = 0;
    repeat (100) @(posedge clk);

    // drop state: stray beats are taken, and the next symbol's first beat is held, while its second waits
    for (int i = 0; i < 5; i++) begin
      srs_tape[srs_length] = {2'b00, random_next()};
      srs_owner[srs_length] = -1;
      srs_length = srs_length + 1;
    end
    load_case("lanes", 3);
    srs_move(job_srs_start[3] - 5, job_srs_end[3]);
    expect_held(job_srs_first[3], "next symbol after the abort");
    read_status(status, "with the next symbol's first beat held");
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS 0x%08h with the next symbol's first beat held, expected idle with the input holding",
                     status));
    program_job(3);
    arm_job(3);
    st6_move(job_st6_start[3], job_st6_end[3]);
    wait_complete(3);
    check_job(3);
  endtask

  // MALFORMED STREAMS
  task automatic test_malformed();
    watchdog_cycles = 60000;
    power_up();
    write_register(IRQ_ENABLE, 32'h1);
    load_case("malformed", 0);
    run_job(0);
    load_case("lanes", 1);
    run_job(1);

    // a section whose st6_tlast is missing at its end
    load_case("odd", 2);
    add_section_copies(2, 1'b1);
    run_job(2);
  endtask

  // COLLISIONS
  // Stops the streams and forgets the last test's jobs, so that another test can power the block up again.
  task automatic settle_bench();
    srs_move(srs_length, srs_length);
    st6_move(st6_length, st6_length);
    wgt_ready_mode = 0;
    poll_enable = 1'b0;
    active_job = -1;
    weight_job = -1;
    srs_hold_expected = 1'b0;
    srs_dropping = 1'b0;
    srs_held = -1;
    irq_enable_written = 3'b000;
  endtask

  task automatic test_collisions();
    watchdog_cycles = 400000;
    test_st6_cut();
    settle_bench();
    test_abort_last();
    settle_bench();
    test_fabric_withdrawn();
  endtask

  // SECTION CUT BY THE TIMEOUT OR AN ABORT
  // Sections start above the weak case's 16 PRBs, so their samples are read and ignored and the case's weights stand.
  localparam int SECTION_START_PRB = 200;
  localparam int CUT_PRBS = 6;
  localparam int NEXT_PRBS = 3;

  function automatic logic [21:0] section_key(input logic [21:0] identifiers);
    return {identifiers[7:0], identifiers[11:8], identifiers[17:12], identifiers[21:18]};
  endfunction

  function automatic logic [21:0] section_identifiers(input logic [21:0] key);
    return {key[3:0], key[9:4], key[13:10], key[21:14]};
  endfunction

  function automatic logic [31:0] case_register(input int job, input logic [11:0] address);
    for (int i = 0; i < case_register_count[job_slot[job]]; i++)
      if (case_registers[job_slot[job]][i][43:32] == address)
        return case_registers[job_slot[job]][i][31:0];
    return 32'h0;
  endfunction

  // Changes one register of the job's case before program_job writes them.
  task automatic set_case_register(input int job, input logic [11:0] address, input logic [31:0] value);
    int slot;
    int line;
    slot = job_slot[job];
    line = 0;
    while (line < case_register_count[slot] && case_registers[slot][line][43:32] != address)
      line = line + 1;
    if (line == case_register_count[slot]) begin
      if (line == REGISTER_LINES)
        fatal($sformatf("%s: no room for register 0x%03h", case_name[slot], address));
      case_register_count[slot] = line + 1;
    end
    case_registers[slot][line] = {address, value};
    if (address == ST6_SECTIONS)
      case_sections[slot] = int'(value[7:0]);
  endtask

  // Appends a block floating point section for the job to the section type 6 tape.
  task automatic append_section(input int job, input logic [21:0] key, input logic [14:0] ue_id, input int prbs,
                                input bit random_body, input logic [63:0] body);
    int beats;
    logic [63:0] data;
    beats = 2 + prbs * (1 + (case_antennas[job_slot[job]] + 1) / 2);
    for (int i = 0; i < beats; i++) begin
      if (i == 0)
        data = {2'b00, 8'(prbs), 10'(SECTION_START_PRB), 12'd0, 4'd0, 4'd6, 2'b00, section_identifiers(key)};
      else if (i == 1)
        data = {32'd0, 8'd0, 4'd1, 4'd0, 1'b0, ue_id};
      else if (random_body)
        data = {random_next(), random_next()};
      else
        data = body;
      st6_tape[st6_length] = {i == beats - 1, data};
      st6_owner[st6_length] = job;
      st6_length = st6_length + 1;
    end
    job_st6_end[job] = st6_length;
  endtask

  // Job A takes its section up to the cut, where the timeout or an ABORT ends its override phase. Job B, for the next
  // symbol, must accept and drop the rest of that section without counting it, take its own section behind it, and
  // leave the stream drained. Cut 0 offers the whole section and lets ST6_TIMEOUT 16 end the phase, and a negative
  // cut is drawn at random.
  task automatic st6_cut_trial(input int first, input bit by_abort, input int cut, input bit random_body);
    int a;
    int b;
    int section;
    int length;
    int taken;
    int rest;
    logic [31:0] identifiers;
    logic [21:0] key;
    logic [63:0] body;
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] errors;
    string what;
    a = first;
    b = first + 1;

    // job A and its section for UE 1
    load_case("weak", a);
    identifiers = case_register(a, JOB_ID);
    key = section_key(identifiers[21:0]);
    set_case_register(a, ST6_SECTIONS, 32'd1);
    set_case_register(a, ST6_TIMEOUT, by_abort ? 32'd0 : (cut == 0 ? 32'd16 : 32'd64));

    // the body reads as beat 0 of a section for a later symbol, with sectionType 15
    body = {32'd0, 4'd0, 4'hF, 2'b00, section_identifiers(key + 22'd1001)};
    section = st6_length;
    append_section(a, key, case_register(a, UE_ID + 12'h4), CUT_PRBS, random_body, body);
    length = st6_length - section;
    if (cut < 0)
      cut = 1 + int'(random_next() % (length - 1));
    job_st6_accept_end[a] = cut == 0 ? job_st6_end[a] : section + cut;

    // job B for the next symbol and its section for UE 0
    load_case("weak", b);
    set_case_register(b, JOB_ID, {10'd0, section_identifiers(key + 22'd1)});
    set_case_register(b, ST6_SECTIONS, 32'd1);
    set_case_register(b, ST6_TIMEOUT, 32'd5000);
    append_section(b, key + 22'd1, case_register(b, UE_ID), NEXT_PRBS, 1'b1, 64'd0);
    job_st6_accept_end[b] = job_st6_end[b];

    // job A up to the cut
    program_job(a);
    arm_job(a);
    st6_move(section, job_st6_accept_end[a]);
    srs_move(job_srs_start[a], job_srs_end[a]);
    if (by_abort) begin
      while (job_st6_accepted[a] < cut) @(posedge clk);
      repeat (32) @(posedge clk);

      // st6_tready stays high inside the open section, so the job counts as cut only once the abort has acted
      fork
        begin
          while (st6_tready) @(negedge clk);
          cut_jobs();
        end
      join_none
      write_register(COMMAND, ABORT);
      read_status(status, "after ABORT inside a section");
      if (status !== 32'h0000_1000)
        fail($sformatf("STATUS 0x%08h after ABORT inside a section, expected idle and SRS_DROP", status));
    end else begin
      wait_complete(a);
    end
    taken = job_st6_accepted[a];
    rest = length - taken;
    what = $sformatf("section cut by the timeout after %0d of %0d beats", taken, length);
    if (by_abort)
      what = $sformatf("section cut by ABORT after %0d of %0d beats", taken, length);
    if (taken == 0 || rest == 0 || (cut > 0 && taken != cut))
      fatal($sformatf("%s, where the bench meant to cut it at beat %0d", what, cut));
    if (st6_index != section + taken)
      fatal($sformatf("%s: the stream stands at beat %0d", what, st6_index - section));
    if (!by_abort) begin
      case_expect[job_slot[a]][3] = 32'h0;
      case_expect[job_slot[a]][4] = 32'h0;
      case_expect[job_slot[a]][5] = 32'h5;
      case_expect[job_slot[a]][6] = taken;
      check_job(a);
    end

    $display("%s", what);

    // the rest of the cut section goes to job B's override phase
    for (int i = st6_index; i < section + length; i++)
      st6_owner[i] = b;
    case_expect[job_slot[b]][3] = 32'h1;
    case_expect[job_slot[b]][4] = 32'h0;
    case_expect[job_slot[b]][5] = 32'h1;
    case_expect[job_slot[b]][6] = rest + job_st6_end[b] - (section + length);
    st6_stop = job_st6_end[b];
    program_job(b);
    arm_job(b);
    srs_move(job_srs_start[b], job_srs_end[b]);
    wait_complete(b);
    repeat (16) @(posedge clk);
    read_register(ST6_COUNTS, counts);
    read_register(ERRORS, errors);
    if (counts !== 32'h0000_0001 || errors[31:16] !== 16'd0 || st6_index != st6_length)
      fail($sformatf("%s: the next job took %0d sections, dropped %0d and counted %0d length errors, expected its own section alone, and %0d beats stay on the section type 6 stream",
                     what, counts[15:0], counts[31:16], errors[31:16], st6_length - st6_index));
    else
      check_job(b);
  endtask

  task automatic test_st6_cut();
    if (watchdog_cycles == 0)
      watchdog_cycles = 150000;
    power_up();
    write_register(IRQ_ENABLE, 32'h7);
    st6_cut_trial(0, 1'b0, 0, 1'b0);
    st6_cut_trial(2, 1'b1, 4, 1'b0);

    // random cut points and random body data
    for (int trial = 0; trial < 6; trial++)
      st6_cut_trial(2 * (trial % 2), trial % 2 == 1, -1, 1'b1);
  endtask

  // ABORT AND ARM AGAINST THE LAST WEIGHT BEAT
  localparam int ABORT_EARLIEST = -10;
  localparam int ABORT_LATEST = 6;
  localparam int ARM_EARLIEST = -7;
  localparam int ARM_LATEST = 4;

  longint collision_offer_delay;   // first SRS offer after a fabric edge
  longint collision_weights_delay; // last weight beat after the first SRS offer
  bit collision_open;              // the test judges the SRS input itself
  int collision_job;
  bit collision_srs_ready;         // srs_tready seen high after the last weight beat

  // Until the outcome is known the bench cannot tell the SRS monitor whether the input is to hold or drop, so the
  // test hides the job from it while the command meets the last beat, and judges srs_tready itself.
  always @(negedge clk) begin : collision_guard
    if (collision_open) begin
      srs_hold_expected = 1'b0;
      active_job = -1;
    end
  end

  always @(posedge clk) begin : collision_watch
    if (collision_open && srs_tready && job_complete[collision_job])
      collision_srs_ready = 1'b1;
  end

  // Runs the weak case with wgt_ready high and writes a command whose W handshake falls offset clk cycles after the
  // job's last weight beat, as timed by the calibration run.
  task automatic command_against_last(input int job, input logic [31:0] code, input int offset,
                                      output logic [1:0] response);
    longint reference;
    longint handshake;
    int shift;
    load_case("weak", job);
    program_job(job);
    arm_job(job);
    wait_armed(100);

    // fabric_clk rises at odd cycles only, so the job starts a cycle later to reach every offset
    fabric_step();
    reference = cycle;
    shift = int'((collision_offer_delay + collision_weights_delay + longint'(offset)) & 1);
    repeat (shift) @(negedge clk);
    srs_move(job_srs_start[job], job_srs_end[job]);
    while (job_first_offer[job] < 0) @(posedge clk);
    if (job_first_offer[job] != reference + shift + collision_offer_delay)
      fatal($sformatf("the first SRS beat was offered at cycle %0d, not at %0d", job_first_offer[job],
                      reference + shift + collision_offer_delay));
    handshake = job_first_offer[job] + collision_weights_delay + offset;

    // the master drives at the falling edge after the next fabric edge, and W is taken at the second fabric edge
    axil_acquire();
    @(negedge clk);
    while (cycle < handshake - 5) @(negedge clk);
    if (cycle != handshake - 5)
      fatal($sformatf("offset %0d: too late to write the command", offset));
    collision_job = job;
    collision_srs_ready = 1'b0;
    collision_open = 1'b1;
    active_job = -1;
    srs_hold_expected = 1'b0;
    wgt_grace = 1'b1;
    axil_call(1'b1, COMMAND, code, 4'hF, 0, 0, 0, 1'b0, 12'h0, 0);
    response = answer_write_response;
    axil_release();
    if (write_data_cycle != handshake)
      fatal($sformatf("offset %0d: the W handshake fell at cycle %0d, not at %0d", offset, write_data_cycle, handshake));
    repeat (16) @(posedge clk);
    @(negedge clk);
    collision_open = 1'b0;
    active_job = job;
    wgt_grace = 1'b0;
    if (job_complete[job] && job_last_weight[job] != handshake - offset)
      fatal($sformatf("offset %0d: the last weight beat came at cycle %0d, the calibration run gave %0d", offset,
                      job_last_weight[job], handshake - offset));
  endtask

  function automatic string offset_text(input int offset);
    string cycles;
    cycles = offset == 1 || offset == -1 ? "1 cycle" : $sformatf("%0d cycles", offset < 0 ? -offset : offset);
    if (offset == 0)
      return "at the last weight beat";
    else if (offset < 0)
      return {cycles, " before the last weight beat"};
    return {cycles, " after the last weight beat"};
  endfunction

  task automatic test_abort_last();
    longint reference;
    logic [31:0] status;
    logic [1:0] response;
    int job;
    int next;
    int total;
    int abort_passed;              // first offset at which an ABORT let the last beat through
    int arm_passed;                // first offset at which an ARM was accepted
    string what;
    string reason;
    if (watchdog_cycles == 0)
      watchdog_cycles = 150000;
    collision_open = 1'b0;
    power_up();

    // calibration: the same job with nothing against it
    load_case("weak", 0);
    program_job(0);
    arm_job(0);
    wait_armed(100);
    fabric_step();
    reference = cycle;
    srs_move(job_srs_start[0], job_srs_end[0]);
    wait_complete(0);
    check_job(0);
    collision_offer_delay = job_first_offer[0] - reference;
    collision_weights_delay = job_last_weight[0] - job_first_offer[0];
    total = int'(case_expect[job_slot[0]][2]);

    // ABORT from before to after the last beat, cycle by cycle
    abort_passed = ABORT_LATEST + 1;
    for (int offset = ABORT_EARLIEST; offset <= ABORT_LATEST; offset++) begin
      job = (offset - ABORT_EARLIEST + 1) % 2;
      command_against_last(job, ABORT, offset, response);
      read_status(status, "after ABORT against the last weight beat");
      what = $sformatf("ABORT with its W handshake %s", offset_text(offset));
      if (response !== OKAY)
        fail($sformatf("%s answered %0d", what, response));
      if (job_complete[job]) begin
        $display("%s: the last beat came first", what);
        if (abort_passed > offset)
          abort_passed = offset;

        // the bench follows the input's state as STATUS gives it, so the sweep goes on after a failure
        srs_hold_expected = !status[12];
        srs_dropping = status[12];
        if (status !== 32'h0000_0004 || collision_srs_ready) begin
          reason = "";
          if (collision_srs_ready)
            reason = " and srs_tready high";
          fail($sformatf("%s: all %0d beats given with wgt_last, but STATUS 0x%08h%s, expected 0x00000004 (DONE, idle, the input in hold)",
                         what, total, status, reason));
        end
      end else begin
        $display("%s: the abort came first, %0d of %0d beats given", what, weight_count, total);
        cut_jobs();
        if (offset > 0)
          fail($sformatf("%s stopped that beat, although the beat was due before it", what));
        else if (offset > abort_passed)
          fail($sformatf("%s stopped that beat, although an earlier ABORT did not", what));
        if (status !== 32'h0000_1000)
          fail($sformatf("%s: %0d of %0d beats given, but STATUS 0x%08h, expected 0x00001000 (no DONE, idle, SRS_DROP)",
                         what, weight_count, total, status));
        if (wgt_valid)
          fail($sformatf("%s: wgt_valid still high after the abort", what));
      end
    end
    if (abort_passed == ABORT_EARLIEST)
      fail($sformatf("no ABORT from %s on came first, so the sweep misses the collision", offset_text(ABORT_EARLIEST)));

    // ARM against the last beat. ARM and ABORT are writes of one register and reach the core alike, so an ARM one
    // cycle later than the first ABORT that let the last beat through must find the core idle.
    arm_passed = ARM_LATEST + 1;
    for (int offset = ARM_EARLIEST; offset <= ARM_LATEST; offset++) begin
      job = 2 * ((offset - ARM_EARLIEST) % 2);
      next = job + 1;
      load_case("weak", next);
      command_against_last(job, ARM, offset, response);
      read_status(status, "after ARM against the last weight beat");
      what = $sformatf("ARM with its W handshake %s", offset_text(offset));
      if (response === OKAY) begin
        $display("%s: accepted", what);
        if (arm_passed > offset)
          arm_passed = offset;
        if (!job_complete[job])
          fail($sformatf("%s was accepted before the last beat was given", what));
        if (status !== 32'h0000_0101)
          fail($sformatf("%s: STATUS 0x%08h after it was accepted, expected 0x00000101 (armed)", what, status));
        job_armed[next] = 1'b1;
        job_arm_done[next] = 1'b1;
        active_job = next;
        cut_jobs();
        write_register(COMMAND, ABORT);
        read_status(status, "after ABORT of the armed job");
        if (status !== 32'h0000_1000)
          fail($sformatf("STATUS 0x%08h after ABORT of the armed job, expected idle and SRS_DROP", status));
      end else begin
        $display("%s: answered %0d", what, response);
        srs_hold_expected = 1'b1;
        if (response !== SLVERR)
          fail($sformatf("%s answered %0d", what, response));
        else if (offset > 0 || offset > abort_passed || offset > arm_passed) begin
          reason = $sformatf("an ABORT %s already came after that beat", offset_text(abort_passed));
          if (offset > arm_passed)
            reason = "an earlier ARM was accepted";
          if (offset > 0)
            reason = "the last beat was given before it";
          fail($sformatf("%s was refused as if the job still ran, although %s (STATUS 0x%08h)", what, reason, status));
        end else if (status !== 32'h0000_0004)
          fail($sformatf("%s: STATUS 0x%08h after it was refused, expected 0x00000004 (DONE, idle, the input in hold)",
                         what, status));
      end
    end
  endtask

  // WRITES AND READS WITHDRAWN BY A FABRIC RESET
  bit withdrawn_watch;
  int withdrawn_edges;             // fabric edges since the transfer was offered
  string withdrawn_response;       // first response seen, empty for none

  always @(posedge fabric_clk) begin : withdrawn_monitor
    if (withdrawn_watch) begin
      withdrawn_edges = withdrawn_edges + 1;
      if (withdrawn_response == "" && axil_bvalid)
        withdrawn_response = $sformatf("axil_bvalid high at fabric edge %0d after the offer", withdrawn_edges);
      if (withdrawn_response == "" && axil_rvalid)
        withdrawn_response = $sformatf("axil_rvalid high at fabric edge %0d after the offer", withdrawn_edges);
    end
  end

  // Offers a write or a read, and after the next clk edge asserts fabric_rst_n, with which the master lowers its
  // valids before the slave has taken anything.
  task automatic withdraw_by_fabric_reset(input bit do_write, input logic [11:0] address, input logic [31:0] data,
                                          input string what);
    axil_acquire();
    fabric_step();
    if (do_write) begin
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
    end else begin
      axil_araddr = address;
      axil_arvalid = 1'b1;
    end
    withdrawn_edges = 0;
    withdrawn_response = "";
    withdrawn_watch = 1'b1;
    @(posedge fabric_clk);
    if (axil_awready || axil_wready || axil_arready)
      fatal($sformatf("%s: the slave was ready at the first fabric edge, so nothing could be withdrawn", what));
    @(posedge clk);
    fabric_reset_begin();
    repeat (3) @(posedge fabric_clk);
    fabric_reset_end();
    repeat (16) @(posedge fabric_clk);
    @(negedge clk);
    withdrawn_watch = 1'b0;
    axil_release();
    if (withdrawn_response != "")
      fail($sformatf("%s: %s, with no handshake taken", what, withdrawn_response));
  endtask

  task automatic test_fabric_withdrawn();
    logic [31:0] previous;
    logic [31:0] status;
    if (watchdog_cycles == 0)
      watchdog_cycles = 60000;
    withdrawn_watch = 1'b0;
    power_up();
    load_case("weak", 0);
    run_job(0);

    // CLEAR with DONE set
    read_status(previous, "before the CLEAR");
    withdraw_by_fabric_reset(1'b1, COMMAND, CLEAR, "CLEAR withdrawn by the fabric reset");
    read_status(status, "after the withdrawn CLEAR");
    if (status !== previous)
      fail($sformatf("CLEAR withdrawn by the fabric reset before its handshake was carried out: STATUS 0x%08h, expected 0x%08h with DONE kept",
                     status, previous));

    // ARM with the job registers written
    load_case("weak", 1);
    program_job(1);
    read_status(previous, "before the ARM");
    withdraw_by_fabric_reset(1'b1, COMMAND, ARM, "ARM withdrawn by the fabric reset");
    read_status(status, "after the withdrawn ARM");
    if (status !== previous)
      fail($sformatf("ARM withdrawn by the fabric reset before its handshake was carried out: STATUS 0x%08h, expected 0x%08h and the block not armed",
                     status, previous));

    // the symbol waits on the stream in the hold state, and the job runs only once it is armed
    srs_move(job_srs_start[1], job_srs_end[1]);
    repeat (4000) @(posedge clk);
    if (job_srs_accepted[1] != 0)
      fail($sformatf("%0d SRS beats accepted after the withdrawn ARM, expected the input to hold", job_srs_accepted[1]));
    program_job(1);
    arm_job(1);
    wait_complete(1);
    check_job(1);

    // a read of STATUS
    withdraw_by_fabric_reset(1'b0, STATUS, 32'h0, "read withdrawn by the fabric reset");
    read_status(status, "after the withdrawn read");
    if (status !== 32'h0000_0004)
      fail($sformatf("STATUS 0x%08h after the withdrawn read, expected 0x00000004", status));
  endtask
