module denc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic capture_n;

  always_ff @(posedge clk) begin
    capture_n <= rst_in_n;
    rst_out_n <= capture_n;
  end

endmodule
