// Section type 6 override: section matching, block floating point expansion and read-modify-write of the banks.
module srsce_st6 (
  input  wire          clk,
  input  wire          rst,
  input  wire          core_rst,
  input  wire          scan_en,
  input  wire          start,
  input  wire [7:0]    st6_sections,
  input  wire [31:0]   st6_timeout,
  input  wire [21:0]   job_id,
  input  wire [8:0]    prb_count,
  input  wire [8:0]    start_prb,
  input  wire [5:0]    antennas,
  input  wire [2:0]    ues,
  input  wire [59:0]   ue_ids,
  input  wire          st6_tvalid,
  output wire          st6_tready,
  input  wire [63:0]   st6_tdata,
  input  wire          st6_tlast,
  output wire [7:0]    bank_access,
  output wire [7:0]    bank_write,
  output wire [63:0]   bank_address,
  output wire [1023:0] bank_write_data,
  input  wire [1023:0] read_data,
  output wire          done,
  output wire          timeout,
  output wire [15:0]   taken_count,
  output wire [15:0]   dropped_count,
  output wire [15:0]   length_errors,
  output wire          busy
);

  localparam [2:0] PARSE_HEADER0  = 3'd0;
  localparam [2:0] PARSE_HEADER1  = 3'd1;
  localparam [2:0] PARSE_EXPONENT = 3'd2;
  localparam [2:0] PARSE_SAMPLE   = 3'd3;
  localparam [2:0] PARSE_FLUSH    = 3'd4;
  localparam [2:0] PARSE_REST     = 3'd5;

  // PHASE STATE
  reg         busy_reg;
  reg         stream_reg;            // st6_tready
  reg         ending_reg;            // no more beats, pipeline drains
  reg         timed_out;
  reg         done_reg;
  reg         timeout_reg;
  reg         section_open;          // a beat without st6_tlast was the last one accepted

  reg         peek_full;
  reg  [21:0] peek_key;
  reg         peek_type_ok;
  reg         class_full;
  reg         class_later;
  reg         class_keep;
  reg         section_match;

  reg  [31:0] elapsed;
  reg  [7:0]  taken_reg;             // never passes st6_sections
  reg  [15:0] dropped_reg;
  reg  [7:0]  length_reg;

  // INPUT BEAT REGISTER
  reg         beat_valid;
  reg         beat_last;
  reg  [63:0] beat_data;

  // SECTION PARSER
  reg  [2:0]  parse_state;
  reg         flush_error;
  reg  [11:0] prb_offset;            // startPrbc + i - start_prb, two's complement
  reg  [7:0]  prbs_left;
  reg  [3:0]  pair;
  reg         prb_selected;
  reg  [5:0]  subband;
  reg  [3:0]  exponent;
  reg  [14:0] reach;                 // bit k set when a shift by exponent moves bit k past bit 14
  reg         compressed;
  reg  [15:0] sample_mask;
  reg  [15:0] sign_select;
  reg  [3:0]  ue_select;
  reg  [3:0]  ue_keep;               // complement of ue_select, so the field merge maps to AND-OR cells

  // READ STAGE
  reg         read_valid;
  reg  [7:0]  read_banks;
  reg  [63:0] read_sample;
  reg  [7:0]  read_address;

  // WRITE STAGE
  reg         write_valid;
  reg  [7:0]  write_banks;
  reg  [63:0] write_sample;
  reg  [7:0]  write_address;

  // CLOCK GATES
  wire beat_clk;
  wire peek_clk;
  wire timer_clk;
  wire count_clk;
  wire header_clk;
  wire read_clk;
  wire write_clk;

  wire peeking      = busy_reg & ~stream_reg & ~ending_reg;
  wire peek_load    = peeking & ~peek_full;
  wire timer_enable = |st6_timeout;

  wire section_end  = beat_valid & beat_last;
  wire header1_beat = beat_valid & (parse_state == PARSE_HEADER1);
  wire sample_beat  = beat_valid & (parse_state == PARSE_SAMPLE);
  wire issue        = sample_beat & prb_selected;

  srsce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (stream_reg | rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  srsce_clock_gate u_peek_gate (
    .clk       (clk),
    .enable    (peek_load | rst),
    .scan_en   (scan_en),
    .gated_clk (peek_clk)
  );

  srsce_clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (start | (busy_reg & timer_enable) | rst),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  srsce_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (start | section_end | rst),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  srsce_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header1_beat | rst),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  srsce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  srsce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (read_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // SECTION KEY
  // The key is compared on a registered copy of beat 0 while st6_tready is low, so a section for a later
  // symbol is never accepted.
  wire [21:0] job_key      = {job_id[7:0], job_id[11:8], job_id[17:12], job_id[21:18]};
  wire [21:0] stream_key   = {st6_tdata[7:0], st6_tdata[11:8], st6_tdata[17:12], st6_tdata[21:18]};
  wire [21:0] key_distance = peek_key - job_key;
  wire        key_match    = (key_distance == 22'd0);
  wire        key_later    = ~key_match & ~key_distance[21];

  always @(posedge peek_clk) begin
    peek_key     <= stream_key;
    peek_type_ok <= (st6_tdata[27:24] == 4'd6);
  end

  // PHASE CONTROL
  wire count_reached = (taken_reg == st6_sections);
  wire go_end        = peeking & (count_reached | (class_full & class_later));
  wire go_stream     = peeking & ~count_reached & class_full & ~class_later;
  wire leave_peek    = go_end | go_stream;
  wire expire        = busy_reg & ~ending_reg & timer_enable & (elapsed == st6_timeout);
  wire pipeline_idle = ~beat_valid & ~read_valid & ~write_valid;
  wire finish        = busy_reg & ending_reg & pipeline_idle;

  always @(posedge clk) begin
    if (rst) begin
      busy_reg   <= 1'b0;
      stream_reg <= 1'b0;
      ending_reg <= 1'b0;
      timed_out  <= 1'b0;
    end else if (start) begin
      busy_reg   <= 1'b1;
      stream_reg <= section_open;
      ending_reg <= 1'b0;
      timed_out  <= 1'b0;
    end else if (finish) begin
      busy_reg   <= 1'b0;
      ending_reg <= 1'b0;
    end else if (expire) begin
      stream_reg <= 1'b0;
      ending_reg <= 1'b1;
      timed_out  <= 1'b1;
    end else if (go_end) begin
      ending_reg <= 1'b1;
    end else if (go_stream) begin
      stream_reg <= 1'b1;
    end else if (stream_reg & st6_tvalid & st6_tlast) begin
      stream_reg <= 1'b0;
    end
  end

  // OPEN SECTION
  // A phase that ends by the timeout or an abort can leave the rest of a section on the stream. The flag survives
  // the next start and the unit clear, so that the next phase accepts that rest up to st6_tlast and drops it
  // uncounted instead of reading its beats as section starts.
  always @(posedge clk) begin
    if (core_rst) begin
      section_open <= 1'b0;
    end else if (stream_reg & st6_tvalid) begin
      section_open <= ~st6_tlast;
    end
  end

  always @(posedge clk) begin
    if (rst | start) begin
      done_reg    <= 1'b0;
      timeout_reg <= 1'b0;
    end else begin
      done_reg    <= finish;
      timeout_reg <= finish & timed_out;
    end
  end

  always @(posedge clk) begin
    if (rst | start | leave_peek | expire) begin
      peek_full  <= 1'b0;
      class_full <= 1'b0;
    end else begin
      if (peek_load) begin
        peek_full <= st6_tvalid;
      end
      class_full <= peek_full;
    end
  end

  always @(posedge clk) begin
    class_later <= key_later;
    class_keep  <= key_match & peek_type_ok;
  end

  always @(posedge clk) begin
    if (go_stream) begin
      section_match <= class_keep;
    end
  end

  // TIMEOUT COUNTER
  always @(posedge timer_clk) begin
    if (start) begin
      elapsed <= 32'd1;
    end else begin
      elapsed <= elapsed + 32'd1;
    end
  end

  // INPUT BEAT
  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= st6_tvalid & stream_reg;
    end
  end

  always @(posedge beat_clk) begin
    beat_last <= st6_tlast;
    beat_data <= st6_tdata;
  end

  // HEADER FIELDS
  wire [7:0]  header_prbs   = beat_data[61:54];
  wire [9:0]  header_start  = beat_data[53:44];
  wire [14:0] header_ue     = beat_data[14:0];
  wire [3:0]  header_width  = beat_data[19:16];
  wire [3:0]  header_method = beat_data[23:20];

  wire [3:0] ue_active = {ues > 3'd3, ues > 3'd2, ues > 3'd1, ues > 3'd0};
  wire [3:0] ue_equal;

  genvar u;
  generate
    for (u = 0; u < 4; u = u + 1) begin : g_ue
      assign ue_equal[u] = ue_active[u] & (ue_ids[15*u+14:15*u] == header_ue);
    end
  endgenerate

  wire [3:0] ue_first;
  assign ue_first[0] = ue_equal[0];
  assign ue_first[1] = ue_equal[1] & ~ue_equal[0];
  assign ue_first[2] = ue_equal[2] & ~ue_equal[1] & ~ue_equal[0];
  assign ue_first[3] = ue_equal[3] & ~ue_equal[2] & ~ue_equal[1] & ~ue_equal[0];

  wire header_take = (|ue_equal) & (header_method[3:1] == 3'd0);

  // Without compression the container is a plain 16-bit sample, whatever iqWidth says
  wire [4:0] sample_width = (header_method[0] & (header_width != 4'd0)) ? {1'b0, header_width} : 5'd16;

  always @(posedge header_clk) begin
    compressed <= header_method[0];
    ue_select  <= ue_first;
    ue_keep    <= ~ue_first;
  end

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_mask
      always @(posedge header_clk) begin
        sample_mask[k] <= (sample_width > k);
        sign_select[k] <= (sample_width == k + 1);
      end
    end
  endgenerate

  // PARSER
  wire [5:0] antennas_less = antennas - 6'd1;
  wire [3:0] pair_limit    = antennas_less[4:1];
  wire       pair_final    = (pair == pair_limit);
  wire       prbs_done     = (prbs_left == 8'd0);
  wire       in_allocation = ~prb_offset[11] & (prb_offset[10:0] < {2'b00, prb_count}) & (prb_offset[1:0] == 2'b00);

  // A taken section counts toward st6_sections whatever its length, and a length error is counted besides.
  // A section cut inside its header is taken with a length error if what arrived of it (key, then ueId and
  // compMeth) would have been taken.
  reg [2:0] parse_next;
  reg       flush_next;
  reg       end_taken;
  reg       end_length;

  always @(*) begin
    parse_next = parse_state;
    flush_next = flush_error;
    end_taken  = 1'b1;
    end_length = 1'b1;
    case (parse_state)
      PARSE_HEADER0: begin
        end_taken  = section_match;
        end_length = section_match;
        flush_next = 1'b0;
        parse_next = section_match ? PARSE_HEADER1 : PARSE_FLUSH;
      end
      PARSE_HEADER1: begin
        end_taken  = header_take;
        end_length = header_take & ~prbs_done;
        flush_next = header_take;
        if (header_take & ~prbs_done) begin
          parse_next = PARSE_EXPONENT;
        end else begin
          parse_next = PARSE_FLUSH;
        end
      end
      PARSE_EXPONENT: begin
        parse_next = PARSE_SAMPLE;
      end
      PARSE_SAMPLE: begin
        end_length = ~(pair_final & prbs_done);
        flush_next = 1'b1;
        if (pair_final & prbs_done) begin
          parse_next = PARSE_FLUSH;
        end else if (pair_final) begin
          parse_next = PARSE_EXPONENT;
        end
      end
      default: begin
        end_taken  = flush_error;
        end_length = flush_error;
      end
    endcase
    if (beat_last) begin
      parse_next = PARSE_HEADER0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_HEADER0;
    end else if (start) begin
      parse_state <= section_open ? PARSE_REST : PARSE_HEADER0;
    end else if (beat_valid) begin
      parse_state <= parse_next;
      flush_error <= flush_next;
    end
  end

  always @(posedge clk) begin
    if (beat_valid & (parse_state == PARSE_HEADER0)) begin
      prb_offset <= {2'b00, header_start} - {3'b000, start_prb};
      prbs_left  <= header_prbs;
    end else if (beat_valid & (parse_state == PARSE_EXPONENT)) begin
      prb_offset <= prb_offset + 12'd1;
      prbs_left  <= prbs_left - 8'd1;
    end
  end

  wire [3:0] prb_exponent = compressed ? beat_data[3:0] : 4'd0;

  always @(posedge clk) begin
    if (beat_valid & (parse_state == PARSE_EXPONENT)) begin
      prb_selected <= in_allocation;
      subband      <= prb_offset[7:2];
      exponent     <= prb_exponent;
      pair         <= 4'd0;
    end else if (sample_beat) begin
      pair         <= pair + 4'd1;
    end
  end

  generate
    for (k = 0; k < 15; k = k + 1) begin : g_reach
      always @(posedge clk) begin
        if (beat_valid & (parse_state == PARSE_EXPONENT)) begin
          reach[k] <= (prb_exponent >= 15 - k);
        end
      end
    end
  endgenerate

  // SECTION COUNTERS
  // Taken sections and their length errors stop at st6_sections, so only the dropped count saturates
  always @(posedge count_clk) begin
    if (rst | start) begin
      taken_reg   <= 8'd0;
      dropped_reg <= 16'd0;
      length_reg  <= 8'd0;
    end else if (section_end & (parse_state != PARSE_REST)) begin
      if (end_taken) begin
        taken_reg <= taken_reg + 8'd1;
      end
      if (end_taken & end_length) begin
        length_reg <= length_reg + 8'd1;
      end
      if (~end_taken & ~&dropped_reg) begin
        dropped_reg <= dropped_reg + 16'd1;
      end
    end
  end

  // SIGN EXTENSION
  wire [63:0] extended;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_extend
      wire [15:0] container = beat_data[16*p+15:16*p];
      wire        sign      = |(container & sign_select);

      assign extended[16*p+15:16*p] = (container & sample_mask) | ({16{sign}} & ~sample_mask);
    end
  endgenerate

  // READ STAGE
  // Antennas 2i and 2i+1 sit in banks 2i mod 8 and 2i+1 mod 8, at word (i div 4) x 64 + subband. The banks
  // are decoded into flops here, so the macro enables and their clock gates see one OR gate per source.
  wire [3:0] pair_banks = 4'd1 << pair[1:0];
  wire       odd_used   = ~pair_final | ~antennas[0];

  always @(posedge clk) begin
    if (rst | start | ~issue) begin
      read_valid <= 1'b0;
      read_banks <= 8'd0;
    end else begin
      read_valid <= 1'b1;
      read_banks <= {pair_banks[3] & odd_used, pair_banks[3], pair_banks[2] & odd_used, pair_banks[2],
                     pair_banks[1] & odd_used, pair_banks[1], pair_banks[0] & odd_used, pair_banks[0]};
    end
  end

  always @(posedge read_clk) begin
    read_sample  <= extended;
    read_address <= {pair[3:2], subband};
  end

  // EXPONENT SHIFT AND SATURATION
  // This stage reads the PRB's exponent and reach registers directly. The next exponent beat loads them at the
  // end of the cycle in which the PRB's last sample is here at the earliest. Overflow is found from the
  // mantissa's top bits beside the shifter, not from its output, to keep the stage short.
  wire [63:0] saturated;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_shift
      wire [15:0] mantissa = read_sample[16*p+15:16*p];
      wire [15:0] shifted  = mantissa << exponent;
      wire        overflow = |((mantissa[14:0] ^ {15{mantissa[15]}}) & reach);

      assign saturated[16*p+15:16*p] = overflow ? {mantissa[15], {15{~mantissa[15]}}} : shifted;
    end
  endgenerate

  // WRITE STAGE
  always @(posedge clk) begin
    if (rst | start) begin
      write_valid <= 1'b0;
      write_banks <= 8'd0;
    end else begin
      write_valid <= read_valid;
      write_banks <= read_banks;
    end
  end

  always @(posedge write_clk) begin
    write_sample  <= saturated;
    write_address <= read_address;
  end

  // BANK REQUESTS
  // A beat reads banks 2i mod 8 and 2i+1 mod 8 and writes them back in the next cycle. The next beat that
  // reaches the banks is the next pair of the same PRB (two banks on) or comes after an exponent beat, so a read
  // never meets the pending write of its bank and the stream needs no stall.
  genvar b;
  genvar f;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam integer ODD = b % 2;

      wire read_select  = read_banks[b];
      wire write_select = write_banks[b];

      assign bank_access[b]           = read_select | write_select;
      assign bank_write[b]            = write_select;
      assign bank_address[8*b+7:8*b]  = ({8{read_select}} & read_address) | ({8{write_select}} & write_address);

      // The merged word is zero unless the bank is written, so the bank array's AND-OR adds no gate to it
      for (f = 0; f < 4; f = f + 1) begin : g_field
        wire replace = write_select & ue_select[f];
        wire keep    = write_select & ue_keep[f];

        assign bank_write_data[128*b+32*f+31:128*b+32*f] = ({32{replace}} & write_sample[32*ODD+31:32*ODD])
                                                         | ({32{keep}} & read_data[128*b+32*f+31:128*b+32*f]);
      end
    end
  endgenerate

  // OUTPUTS
  assign st6_tready    = stream_reg;
  assign done          = done_reg;
  assign timeout       = timeout_reg;
  assign taken_count   = {8'd0, taken_reg};
  assign dropped_count = dropped_reg;
  assign length_errors = {8'd0, length_reg};
  assign busy          = busy_reg;

endmodule
