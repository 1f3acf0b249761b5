// Unit testbench of the weight engine against the reference model's weight beats.
`timescale 1ns / 1ps

module tb_weight_engine;

  parameter MAC_LANES = 2;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          active = 1'b0;
  reg          open_next = 1'b0;          // phase at the next edge, as the sequencer gives it
  reg          start = 1'b0;
  reg  [8:0]   prb_count;
  reg  [5:0]   antennas;
  reg  [2:0]   ues;
  reg  [31:0]  noise_var;
  reg          wgt_ready = 1'b0;

  wire [7:0]    bank_read;
  wire [63:0]   bank_address;
  wire [1023:0] bank_read_data;
  wire          wgt_valid;
  wire [127:0]  wgt_data;
  wire [3:0]    wgt_exponent;
  wire [5:0]    wgt_subband;
  wire [4:0]    wgt_antenna;
  wire          wgt_last;
  wire          done;

  always #0.5 clk = ~clk;

  // BANKS
  reg          load_write = 1'b0;
  reg  [2:0]   load_bank;
  reg  [7:0]   load_address;
  reg  [127:0] load_data;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : banks
      wire       own_load = load_write & (load_bank == b);
      srsce_bank_ram u_bank (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .access     (own_load | bank_read[b]),
        .write      (own_load),
        .address    (own_load ? load_address : bank_address[8*b +: 8]),
        .write_data (load_data),
        .read_data  (bank_read_data[128*b +: 128])
      );
    end
  endgenerate

  // DEVICE UNDER TEST
  srsce_weight_engine #(
    .MAC_LANES (MAC_LANES)
  ) u_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .active         (active),
    .open_next      (open_next),
    .start          (start),
    .prb_count      (prb_count),
    .antennas       (antennas),
    .ues            (ues),
    .noise_var      (noise_var),
    .bank_read      (bank_read),
    .bank_address   (bank_address),
    .bank_read_data (bank_read_data),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .wgt_exponent   (wgt_exponent),
    .wgt_subband    (wgt_subband),
    .wgt_antenna    (wgt_antenna),
    .wgt_last       (wgt_last),
    .done           (done)
  );

  // VECTORS
  reg  [139:0] words [0:2047];
  reg  [143:0] expected [0:2047];
  reg  [2047:0] seen;
  integer      word_count;
  integer      beat_count;
  integer      ready_percent;
  integer      seed;
  integer      errors;
  integer      received;
  integer      current_subband;
  integer      subband_beats;
  integer      cycles;
  integer      done_count;
  integer      index;
  integer      n;
  reg  [1023:0] words_file;
  reg  [1023:0] weights_file;

  initial begin
    if (!$value$plusargs("words=%s", words_file) || !$value$plusargs("weights=%s", weights_file) ||
        !$value$plusargs("word_count=%d", word_count) || !$value$plusargs("beat_count=%d", beat_count) ||
        !$value$plusargs("prb=%d", prb_count) || !$value$plusargs("antennas=%d", antennas) ||
        !$value$plusargs("ues=%d", ues) || !$value$plusargs("noise=%d", noise_var)) begin
      $display("FAIL missing plusargs");
      $finish;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(words_file, words);
    $readmemh(weights_file, expected);
    seen = 0;
    errors = 0;
    received = 0;
    current_subband = 0;
    subband_beats = 0;
    done_count = 0;

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // fill the banks through their write ports
    for (n = 0; n < word_count; n = n + 1) begin
      load_write <= 1'b1;
      load_bank <= words[n][138:136];
      load_address <= words[n][135:128];
      load_data <= words[n][127:0];
      @(posedge clk);
    end
    load_write <= 1'b0;
    repeat (3) @(posedge clk);

    // weights phase
    open_next <= 1'b1;
    @(posedge clk);
    start <= 1'b1;
    active <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    while (done_count == 0 && cycles < 200000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    open_next <= 1'b0;
    @(posedge clk);
    active <= 1'b0;
    repeat (5) @(posedge clk);

    if (done_count != 1) begin
      $display("ERROR done seen %0d times", done_count);
      errors = errors + 1;
    end
    if (received != beat_count) begin
      $display("ERROR %0d beats received, %0d expected", received, beat_count);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS %0d beats, weights phase %0d cycles", received, cycles);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // BACKPRESSURE
  always @(posedge clk) begin
    wgt_ready <= ($unsigned($random(seed)) % 100) < ready_percent;
  end

  // CHECK EVERY BEAT
  always @(posedge clk) begin
    if (done) begin
      done_count = done_count + 1;
      if (!(wgt_valid && wgt_ready && wgt_last) || received + 1 != beat_count) begin
        $display("ERROR done apart from the handshake of the last beat");
        errors = errors + 1;
      end
    end
    if (!rst && bank_read != 8'd0 && load_write) begin
      $display("ERROR bank read during the load");
      errors = errors + 1;
    end
    if (wgt_valid && wgt_ready) begin
      received = received + 1;
      index = wgt_subband * antennas + wgt_antenna;
      if (wgt_subband != current_subband) begin
        if (wgt_subband != current_subband + 1 || subband_beats != antennas) begin
          $display("ERROR subband %0d starts after %0d beats of subband %0d", wgt_subband, subband_beats,
                   current_subband);
          errors = errors + 1;
        end
        current_subband = wgt_subband;
        subband_beats = 0;
      end
      subband_beats = subband_beats + 1;
      if (wgt_antenna >= antennas || index >= beat_count) begin
        $display("ERROR beat for antenna %0d subband %0d out of range", wgt_antenna, wgt_subband);
        errors = errors + 1;
      end else if (seen[index]) begin
        $display("ERROR beat for antenna %0d subband %0d repeated", wgt_antenna, wgt_subband);
        errors = errors + 1;
      end else begin
        seen[index] = 1'b1;
        if ({wgt_exponent, wgt_data} != expected[index][131:0] || wgt_last != (received == beat_count)) begin
          if (errors < 10) begin
            $display("ERROR subband %0d antenna %0d: got %x %x last %0d, expected %x %x", wgt_subband,
                     wgt_antenna, wgt_exponent, wgt_data, wgt_last, expected[index][131:128],
                     expected[index][127:0]);
          end
          errors = errors + 1;
        end
      end
    end
  end

endmodule
