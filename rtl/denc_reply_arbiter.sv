module denc_reply_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  head_valid,
  input  logic [23:0] head_lane,
  output logic [7:0]  grant,
  output logic [63:0] lane_grant,
  output logic [23:0] pointer
);

  logic [2:0] ptr [8];
  logic [2:0] ptr_next [8];
  logic [7:0] request [8];
  logic [7:0] winner [8];
  logic [7:0] ahead [8][8];

  // order of the shards from the pointers
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 8; k++) begin
          ahead[d][s][k] = (3'(k) - ptr[d]) < (3'(s) - ptr[d]);
        end
      end
    end
  end

  // round robin per destination lane
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++) begin
        request[d][s] = head_valid[s] && (head_lane[3*s +: 3] == 3'(d));
      end
      ptr_next[d] = 3'd0;
      for (int s = 0; s < 8; s++) begin
        winner[d][s] = request[d][s] && ((request[d] & ahead[d][s]) == 8'd0);
        ptr_next[d] = ptr_next[d] | ({3{winner[d][s]}} & 3'(s + 1));
      end
    end
  end

  // a head asks for one lane only
  always_comb begin
    grant = 8'd0;
    for (int d = 0; d < 8; d++) begin
      grant = grant | winner[d];
      lane_grant[8*d +: 8] = winner[d];
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      pointer[3*d +: 3] = ptr[d];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (!rst_n) begin
        ptr[d] <= 3'd0;
      end else if (request[d] != 8'd0) begin
        ptr[d] <= ptr_next[d];
      end
    end
  end

endmodule
