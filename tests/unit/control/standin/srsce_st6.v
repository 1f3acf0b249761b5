// Bench stand-in for the section type 6 unit: takes whole sections until the count or the timeout.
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
  output reg           done,
  output reg           timeout,
  output reg  [15:0]   taken_count,
  output reg  [15:0]   dropped_count,
  output reg  [15:0]   length_errors,
  output reg           busy
);

  reg [31:0] elapsed;

  assign st6_tready = busy;
  assign bank_access = 8'd0;
  assign bank_write = 8'd0;
  assign bank_address = 64'd0;
  assign bank_write_data = 1024'd0;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      timeout <= 1'b0;
      taken_count <= 16'd0;
      dropped_count <= 16'd0;
      length_errors <= 16'd0;
      elapsed <= 32'd0;
    end else begin
      done <= 1'b0;
      timeout <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        taken_count <= 16'd0;
        dropped_count <= 16'd0;
        length_errors <= 16'd0;
        elapsed <= 32'd0;
      end else if (busy) begin
        elapsed <= elapsed + 32'd1;
        if (st6_tvalid & st6_tready & st6_tlast) begin
          if (st6_tdata[63]) begin
            dropped_count <= dropped_count + 16'd1;
          end else begin
            taken_count <= taken_count + 16'd1;
            if (taken_count + 16'd1 == {8'd0, st6_sections}) begin
              busy <= 1'b0;
              done <= 1'b1;
            end
          end
        end else if ((st6_timeout != 32'd0) && (elapsed + 32'd1 >= st6_timeout)) begin
          busy <= 1'b0;
          done <= 1'b1;
          timeout <= 1'b1;
        end
      end
    end
  end

endmodule
