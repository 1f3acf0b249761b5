// Bench stand-in for the weight engine: one beat per antenna and subband, done with the last beat.
module srsce_weight_engine #(
  parameter MAC_LANES = 2
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire          active,
  input  wire          open_next,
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
  output reg  [5:0]    wgt_subband,
  output reg  [4:0]    wgt_antenna,
  output wire          wgt_last,
  output wire          done
);

  reg [7:0] lead_in;
  reg       beat_valid;
  reg       open_q;

  // As in the real unit, the port's valid carries the phase and the unit clear through a register
  always @(posedge clk) begin
    open_q <= open_next;
  end

  assign wgt_valid = beat_valid & open_q;

  assign bank_read = 8'd0;
  assign bank_address = 64'd0;
  assign wgt_data = {122'd0, wgt_subband};
  assign wgt_exponent = 4'd3;
  assign done = ~rst & wgt_valid & wgt_ready & wgt_last;

  assign wgt_last = wgt_valid & ({1'b0, wgt_antenna} == antennas - 6'd1) & ({1'b0, wgt_subband} == (prb_count >> 2) - 7'd1);

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      wgt_subband <= 6'd0;
      wgt_antenna <= 5'd0;
      lead_in <= 8'd0;
    end else begin
      if (start) begin
        lead_in <= 8'd30;
        wgt_subband <= 6'd0;
        wgt_antenna <= 5'd0;
      end
      if (lead_in != 8'd0) begin
        lead_in <= lead_in - 8'd1;
        if (lead_in == 8'd1) beat_valid <= 1'b1;
      end
      if (wgt_valid & wgt_ready) begin
        if (wgt_last) begin
          beat_valid <= 1'b0;
        end else if ({1'b0, wgt_antenna} == antennas - 6'd1) begin
          wgt_antenna <= 5'd0;
          wgt_subband <= wgt_subband + 6'd1;
        end else begin
          wgt_antenna <= wgt_antenna + 5'd1;
        end
      end
    end
  end

endmodule
