module denc_lane #(
  parameter int CACHE_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // keys
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        lane_ready,

  // codes
  output logic        code_valid,
  output logic [12:0] code_value,
  output logic        code_first,
  output logic        code_overflow,
  output logic        hit_event,
  output logic        miss_event,

  // requests
  output logic        lreq_valid,
  output logic [2:0]  lreq_shard,
  output logic [7:0]  lreq_set,
  output logic [52:0] lreq_tag,
  output logic [3:0]  lreq_pmt,
  input  logic        lreq_refused,
  input  logic [2:0]  lreq_refused_shard,
  input  logic [3:0]  lreq_refused_pmt,

  // replies
  input  logic        lrsp_valid,
  input  logic [12:0] lrsp_code,
  input  logic        lrsp_first,
  input  logic        lrsp_overflow,
  input  logic [3:0]  lrsp_pmt,

  // sweep
  input  logic        sweep_start,
  input  logic        sweep_busy
);

  localparam int LANE_STOP_THRESHOLD = 6;

  logic        key_valid_q;
  logic [63:0] key_q;
  logic [63:0] key_hash;
  logic        hash_valid;
  logic [63:0] hash_q;

  logic        rsp_valid_q;
  logic [12:0] rsp_code_q;
  logic        rsp_first_q;
  logic        rsp_overflow_q;
  logic [3:0]  rsp_pmt_q;
  logic [15:0] rsp_onehot_q;
  logic        rsp_clk;

  logic        refused_q;
  logic [2:0]  refused_shard_q;
  logic [3:0]  refused_pmt_q;

  logic        cache_hit;
  logic [1:0]  cache_way;
  logic        merge;
  logic [3:0]  merge_idx;
  logic        bypass_match;
  logic [3:0]  free_idx;
  logic [4:0]  pmt_free_count;
  logic [5:0]  rob_free_count;
  logic [63:0] rsp_hash;

  logic        bypass_hit;
  logic        lookup_hit;
  logic        alloc;
  logic [1:0]  hit_way;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid) begin
      key_q <= key_data;
    end
  end

  // hash register
  denc_hash u_hash (
    .key  (key_q),
    .hash (key_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= key_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid_q) begin
      hash_q <= key_hash;
    end
  end

  // reply flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= lrsp_valid;
    end
  end

  // the pmt index is also kept decoded, because it selects the hash that the fill port searches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_onehot_q <= '0;
    end else begin
      rsp_onehot_q <= lrsp_valid ? 16'd1 << lrsp_pmt : 16'd0;
    end
  end

  // the reply data is clocked only in a cycle with a reply
  denc_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (lrsp_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_code_q <= lrsp_code;
    rsp_first_q <= lrsp_first;
    rsp_overflow_q <= lrsp_overflow;
    rsp_pmt_q <= lrsp_pmt;
  end

  // refusal register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else begin
      refused_q <= lreq_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (lreq_refused) begin
      refused_shard_q <= lreq_refused_shard;
      refused_pmt_q <= lreq_refused_pmt;
    end
  end

  // search
  denc_local_cache #(
    .DEPTH (CACHE_DEPTH)
  ) u_cache (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (sweep_start),
    .lookup_hash (hash_q),
    .lookup_hit  (cache_hit),
    .lookup_way  (cache_way),
    .fill_valid  (rsp_valid_q && !rsp_overflow_q),
    .fill_hash   (rsp_hash),
    .fill_way    (rsp_code_q[1:0])
  );

  denc_pmt u_pmt (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (sweep_start),
    .lookup_valid  (hash_valid),
    .lookup_hash   (hash_q),
    .alloc         (alloc),
    .merge         (merge),
    .merge_idx     (merge_idx),
    .bypass_match  (bypass_match),
    .free_idx      (free_idx),
    .free_count    (pmt_free_count),
    .rsp_onehot    (rsp_onehot_q),
    .rsp_hash      (rsp_hash),
    .refused_valid (refused_q),
    .refused_shard (refused_shard_q),
    .refused_pmt   (refused_pmt_q),
    .lreq_valid    (lreq_valid),
    .lreq_shard    (lreq_shard),
    .lreq_set      (lreq_set),
    .lreq_tag      (lreq_tag),
    .lreq_pmt      (lreq_pmt)
  );

  // a key whose pmt entry is replied in this cycle takes the reply, because that entry is freed at the edge
  always_comb begin
    bypass_hit = bypass_match && !rsp_overflow_q;
    lookup_hit = cache_hit || bypass_hit;
    alloc = hash_valid && !lookup_hit && !merge;
    hit_way = cache_way | ({2{bypass_hit}} & rsp_code_q[1:0]);
  end

  // reorder buffer
  denc_rob u_rob (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (hash_valid),
    .write_done    (lookup_hit),
    .write_code    ({hash_q[2:0], hash_q[10:3], hit_way}),
    .write_pmt     (merge ? merge_idx : free_idx),
    .write_owner   (!merge),
    .fill_valid    (rsp_valid_q),
    .fill_pmt      (rsp_pmt_q),
    .fill_code     (rsp_code_q),
    .fill_first    (rsp_first_q),
    .fill_overflow (rsp_overflow_q),
    .free_count    (rob_free_count),
    .code_valid    (code_valid),
    .code_value    (code_value),
    .code_first    (code_first),
    .code_overflow (code_overflow)
  );

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      hit_event <= hash_valid && lookup_hit;
      miss_event <= hash_valid && !lookup_hit;
    end
  end

  // lane stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= pmt_free_count >= 5'(LANE_STOP_THRESHOLD) && rob_free_count >= 6'(LANE_STOP_THRESHOLD) && !sweep_start && !sweep_busy;
    end
  end

  // invariants, simulation only: they hold from the first full reset on. From
  // a random start the synchronizer and the reset pipeline (four registers)
  // can pass up to four low cycles and a high one ahead of the real reset, so
  // the checks arm at the fifth low cycle in a row
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 4) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      hit_not_pending: assert (!hash_valid || !cache_hit || !(merge || bypass_match));
    end
  end
`endif

endmodule
