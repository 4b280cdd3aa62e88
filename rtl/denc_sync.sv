module denc_sync (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic capture;

  always_ff @(posedge clk) begin
    capture <= level_in;
    level_out <= capture;
  end

endmodule
