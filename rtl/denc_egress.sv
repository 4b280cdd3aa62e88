module denc_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_code_valid,
  input  logic [12:0] lane_code_value,
  input  logic        lane_code_first,
  input  logic        lane_code_overflow,
  output logic        code_valid,
  output logic [12:0] code_value,
  output logic        code_first,
  output logic        code_overflow
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= lane_code_valid;
    end
  end

  // result fields read 0 between results
  always_ff @(posedge clk) begin
    code_value <= lane_code_valid ? lane_code_value : 13'd0;
    code_first <= lane_code_valid & lane_code_first;
    code_overflow <= lane_code_valid & lane_code_overflow;
  end

endmodule
