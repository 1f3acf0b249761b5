// Single-path delay-feedback radix-2 butterfly with its delay line and output rounding.
module srsce_sdf_butterfly #(
  parameter DELAY = 32
) (
  input  wire        clk,
  input  wire        clear,
  input  wire        combine,   // x pairs with the sample DELAY positions earlier
  input  wire        rotate,    // x is multiplied by -j before it is combined
  input  wire [35:0] x_data,    // Q [35:18], I [17:0]
  input  wire [1:0]  x_tag,     // [0] forward, [1] inverse
  output reg  [35:0] y_data,
  output reg  [1:0]  y_tag
);

  // DELAY LINE
  // Stored differences are kept unrounded; they only leave through the output
  // rounding, so the sum and difference need no rounding inside the loop.
  // Each step of the line stores its sample inverted. The scan flops have only
  // an inverted output, so a copy between them then needs no inverter, and the
  // last position is inverted back when DELAY - 1 is odd.
  localparam INVERTED = (DELAY - 1) % 2;

  reg [DELAY*38-1:0] line_data;
  reg [DELAY*2-1:0]  line_tag;

  wire [37:0] line_last = line_data[DELAY*38-1 -: 38];
  wire [37:0] feedback = INVERTED ? ~line_last : line_last;
  wire [1:0]  feedback_tag = line_tag[DELAY*2-1 -: 2];

  wire signed [18:0] feedback_real = feedback[18:0];
  wire signed [18:0] feedback_imag = feedback[37:19];
  wire signed [18:0] x_real = {x_data[17], x_data[17:0]};
  wire signed [18:0] x_imag = {x_data[35], x_data[35:18]};

  wire signed [18:0] operand_real = rotate ? x_imag : x_real;
  wire signed [18:0] operand_imag = rotate ? -x_real : x_imag;

  wire signed [18:0] sum_real = feedback_real + operand_real;
  wire signed [18:0] sum_imag = feedback_imag + operand_imag;
  wire signed [18:0] difference_real = feedback_real - operand_real;
  wire signed [18:0] difference_imag = feedback_imag - operand_imag;

  wire [37:0] line_in = combine ? {difference_imag, difference_real} : {x_imag, x_real};

  reg [37:0] raw;
  reg [1:0]  raw_tag;

  generate
    if (DELAY == 1) begin : g_single
      always @(posedge clk) begin
        line_data <= line_in;
        if (clear) begin
          line_tag <= 2'b00;
        end else begin
          line_tag <= x_tag;
        end
      end
    end else begin : g_shift
      always @(posedge clk) begin
        line_data <= {~line_data[(DELAY-1)*38-1:0], line_in};
        if (clear) begin
          line_tag <= {(DELAY*2){1'b0}};
        end else begin
          line_tag <= {line_tag[(DELAY-1)*2-1:0], x_tag};
        end
      end
    end
  endgenerate

  // OUTPUT
  wire [17:0] round_real;
  wire [17:0] round_imag;

  srsce_butterfly_round u_round_real (
    .value  (raw[18:0]),
    .shift  (raw_tag[0]),
    .result (round_real)
  );

  srsce_butterfly_round u_round_imag (
    .value  (raw[37:19]),
    .shift  (raw_tag[0]),
    .result (round_imag)
  );

  always @(posedge clk) begin
    raw <= combine ? {sum_imag, sum_real} : feedback;
    y_data <= {round_imag, round_real};
    if (clear) begin
      raw_tag <= 2'b00;
      y_tag <= 2'b00;
    end else begin
      raw_tag <= combine ? x_tag : feedback_tag;
      y_tag <= raw_tag;
    end
  end

endmodule
