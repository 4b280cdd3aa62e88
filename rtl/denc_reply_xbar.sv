module denc_reply_xbar (
  input  logic             clk,
  input  logic             rst_n,

  // reply heads of the shards, stage 1
  input  logic [7:0]       srsp_valid,
  input  logic [7:0][2:0]  srsp_lane,
  input  logic [7:0][12:0] srsp_code,
  input  logic [7:0]       srsp_first,
  input  logic [7:0]       srsp_overflow,
  input  logic [7:0][3:0]  srsp_pmt,

  // replies to the lanes, stage 2
  output logic [7:0]       lrsp_valid,
  output logic [7:0][12:0] lrsp_code,
  output logic [7:0]       lrsp_first,
  output logic [7:0]       lrsp_overflow,
  output logic [7:0][3:0]  lrsp_pmt
);

  logic [63:0] lane_grant;

  // arbiter copy, in step with the copies in the partitions, with the
  // pointers and winners of all eight lanes
  denc_reply_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (srsp_valid),
    .head_lane  (srsp_lane),
    .grant      (),
    .lane_grant (lane_grant),
    .pointer    ()
  );

  for (genvar d = 0; d < 8; d++) begin : g_lane
    logic [7:0]  win;
    logic [12:0] code;
    logic        first;
    logic        overflow;
    logic [3:0]  pmt;

    // winner select
    always_comb begin
      code = 13'd0;
      first = 1'b0;
      overflow = 1'b0;
      pmt = 4'd0;
      for (int s = 0; s < 8; s++) begin
        win[s] = lane_grant[8*d + s];
        code = code | ({13{win[s]}} & srsp_code[s]);
        first = first | (win[s] & srsp_first[s]);
        overflow = overflow | (win[s] & srsp_overflow[s]);
        pmt = pmt | ({4{win[s]}} & srsp_pmt[s]);
      end
    end

    // stage 2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lrsp_valid[d] <= 1'b0;
      end else begin
        lrsp_valid[d] <= |win;
      end
    end

    always_ff @(posedge clk) begin
      lrsp_code[d] <= code;
      lrsp_first[d] <= first;
      lrsp_overflow[d] <= overflow;
      lrsp_pmt[d] <= pmt;
    end
  end

endmodule
