module denc_hash (
  input  logic [63:0] key,
  output logic [63:0] hash
);

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      hash[r] = ^(key & denc_hash_pkg::HASH_ROWS[64*r +: 64]);
    end
  end

endmodule
