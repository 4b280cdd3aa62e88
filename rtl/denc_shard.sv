module denc_shard #(
  parameter int CACHE_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  shard_index,

  // lane keys
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        lane_ready,

  // lane codes
  output logic        code_valid,
  output logic [12:0] code_value,
  output logic        code_first,
  output logic        code_overflow,
  output logic        hit_event,
  output logic        miss_event,

  // lane requests to the request crossbar
  output logic        lreq_valid,
  output logic [2:0]  lreq_shard,
  output logic [7:0]  lreq_set,
  output logic [52:0] lreq_tag,
  output logic [3:0]  lreq_pmt,
  input  logic        lreq_refused,
  input  logic [2:0]  lreq_refused_shard,
  input  logic [3:0]  lreq_refused_pmt,

  // lane replies from the reply crossbar
  input  logic        lrsp_valid,
  input  logic [12:0] lrsp_code,
  input  logic        lrsp_first,
  input  logic        lrsp_overflow,
  input  logic [3:0]  lrsp_pmt,

  // shard requests from the request crossbar
  input  logic        sreq_valid,
  input  logic [2:0]  sreq_lane,
  input  logic [7:0]  sreq_set,
  input  logic [52:0] sreq_tag,
  input  logic [3:0]  sreq_pmt,
  output logic        sreq_credit,

  // shard replies, reply crossbar stage 1
  output logic        srsp_valid,
  output logic [2:0]  srsp_lane,
  output logic [12:0] srsp_code,
  output logic        srsp_first,
  output logic        srsp_overflow,
  output logic [3:0]  srsp_pmt,
  input  logic [7:0]  srsp_head_valid,
  input  logic [23:0] srsp_head_lane,

  // clear
  input  logic        clear_start,
  output logic        clear_busy
);

  logic core_rst_n;
  logic clear_start_q;
  logic sweep_busy;

  // boundary registers
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_start_q <= 1'b0;
      clear_busy <= 1'b0;
    end else begin
      clear_start_q <= clear_start;
      clear_busy <= sweep_busy || clear_start_q;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = scan_in;

  denc_lane #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_lane (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .key_valid          (key_valid),
    .key_data           (key_data),
    .lane_ready         (lane_ready),
    .code_valid         (code_valid),
    .code_value         (code_value),
    .code_first         (code_first),
    .code_overflow      (code_overflow),
    .hit_event          (hit_event),
    .miss_event         (miss_event),
    .lreq_valid         (lreq_valid),
    .lreq_shard         (lreq_shard),
    .lreq_set           (lreq_set),
    .lreq_tag           (lreq_tag),
    .lreq_pmt           (lreq_pmt),
    .lreq_refused       (lreq_refused),
    .lreq_refused_shard (lreq_refused_shard),
    .lreq_refused_pmt   (lreq_refused_pmt),
    .lrsp_valid         (lrsp_valid),
    .lrsp_code          (lrsp_code),
    .lrsp_first         (lrsp_first),
    .lrsp_overflow      (lrsp_overflow),
    .lrsp_pmt           (lrsp_pmt),
    .sweep_start        (clear_start_q),
    .sweep_busy         (sweep_busy)
  );

  denc_shard_table u_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .shard_index     (shard_index),
    .sweep_start     (clear_start_q),
    .sweep_busy      (sweep_busy),
    .sreq_valid      (sreq_valid),
    .sreq_lane       (sreq_lane),
    .sreq_set        (sreq_set),
    .sreq_tag        (sreq_tag),
    .sreq_pmt        (sreq_pmt),
    .sreq_credit     (sreq_credit),
    .srsp_valid      (srsp_valid),
    .srsp_lane       (srsp_lane),
    .srsp_code       (srsp_code),
    .srsp_first      (srsp_first),
    .srsp_overflow   (srsp_overflow),
    .srsp_pmt        (srsp_pmt),
    .srsp_head_valid (srsp_head_valid),
    .srsp_head_lane  (srsp_head_lane)
  );

endmodule
