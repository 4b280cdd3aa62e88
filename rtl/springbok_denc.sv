module springbok_denc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // keys, west edge
  input  logic [7:0]   key_valid,
  input  logic [511:0] key_data,
  output logic [7:0]   key_ready,

  // codes, east edge
  output logic [7:0]   code_valid,
  output logic [103:0] code_value,
  output logic [7:0]   code_first,
  output logic [7:0]   code_overflow,

  // apb, north edge
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // core reset through the synchronizer, a distribution register for the partitions and a second one for the top
  logic core_reset_synced_n;
  logic core_reset_source_n;
  logic shard_rst_n;
  logic rst_core_n;

  denc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_synced_n)
  );

  assign core_reset_source_n = test_mode ? rst_n : core_reset_synced_n;

  // partitions register their reset once more, so every core register leaves reset at one edge,
  // apart from the lanes' key_ready registers, which take core_reset_source_n (denc_ingress)
  always_ff @(posedge clk) begin
    shard_rst_n <= core_reset_source_n;
    rst_core_n <= shard_rst_n;
  end

  // apb reset
  logic apb_reset_synced_n;
  logic apb_rst_n;

  denc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_reset_synced_n)
  );

  assign apb_rst_n = test_mode ? presetn : apb_reset_synced_n;

  // partition signals, lane or shard i at index i
  logic [7:0]        lane_key_valid;
  logic [7:0][63:0]  lane_key_data;
  logic [7:0]        lane_ready;
  logic [7:0]        lane_code_valid;
  logic [7:0][12:0]  lane_code_value;
  logic [7:0]        lane_code_first;
  logic [7:0]        lane_code_overflow;
  logic [7:0]        hit_event;
  logic [7:0]        miss_event;
  logic [7:0]        lreq_valid;
  logic [7:0][2:0]   lreq_shard;
  logic [7:0][7:0]   lreq_set;
  logic [7:0][52:0]  lreq_tag;
  logic [7:0][3:0]   lreq_pmt;
  logic [7:0]        lreq_refused;
  logic [7:0][2:0]   lreq_refused_shard;
  logic [7:0][3:0]   lreq_refused_pmt;
  logic [7:0]        lrsp_valid;
  logic [7:0][12:0]  lrsp_code;
  logic [7:0]        lrsp_first;
  logic [7:0]        lrsp_overflow;
  logic [7:0][3:0]   lrsp_pmt;
  logic [7:0]        sreq_valid;
  logic [7:0][2:0]   sreq_lane;
  logic [7:0][7:0]   sreq_set;
  logic [7:0][52:0]  sreq_tag;
  logic [7:0][3:0]   sreq_pmt;
  logic [7:0]        sreq_credit;
  logic [7:0]        srsp_valid;
  logic [7:0][2:0]   srsp_lane;
  logic [7:0][12:0]  srsp_code;
  logic [7:0]        srsp_first;
  logic [7:0]        srsp_overflow;
  logic [7:0][3:0]   srsp_pmt;
  logic              clear_start;
  logic [7:0]        clear_busy;

  // lane ingress and egress
  logic       lanes_open;
  logic [7:0] key_accepted;
  logic [7:0] lane_drained;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    denc_ingress u_ingress (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .ready_rst_n    (core_reset_source_n),
      .intake_open    (lanes_open),
      .key_valid      (key_valid[i]),
      .key_data       (key_data[64*i +: 64]),
      .key_ready      (key_ready[i]),
      .key_accepted   (key_accepted[i]),
      .lane_ready     (lane_ready[i]),
      .lane_key_valid (lane_key_valid[i]),
      .lane_key_data  (lane_key_data[i]),
      .code_valid     (code_valid[i]),
      .drained        (lane_drained[i])
    );

    denc_egress u_egress (
      .clk                (clk),
      .rst_n              (rst_core_n),
      .lane_code_valid    (lane_code_valid[i]),
      .lane_code_value    (lane_code_value[i]),
      .lane_code_first    (lane_code_first[i]),
      .lane_code_overflow (lane_code_overflow[i]),
      .code_valid         (code_valid[i]),
      .code_value         (code_value[13*i +: 13]),
      .code_first         (code_first[i]),
      .code_overflow      (code_overflow[i])
    );
  end

  // crossbars
  denc_request_xbar u_request_xbar (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .lreq_valid         (lreq_valid),
    .lreq_shard         (lreq_shard),
    .lreq_set           (lreq_set),
    .lreq_tag           (lreq_tag),
    .lreq_pmt           (lreq_pmt),
    .lreq_refused       (lreq_refused),
    .lreq_refused_shard (lreq_refused_shard),
    .lreq_refused_pmt   (lreq_refused_pmt),
    .sreq_valid         (sreq_valid),
    .sreq_lane          (sreq_lane),
    .sreq_set           (sreq_set),
    .sreq_tag           (sreq_tag),
    .sreq_pmt           (sreq_pmt),
    .sreq_credit        (sreq_credit)
  );

  denc_reply_xbar u_reply_xbar (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .srsp_valid    (srsp_valid),
    .srsp_lane     (srsp_lane),
    .srsp_code     (srsp_code),
    .srsp_first    (srsp_first),
    .srsp_overflow (srsp_overflow),
    .srsp_pmt      (srsp_pmt),
    .lrsp_valid    (lrsp_valid),
    .lrsp_code     (lrsp_code),
    .lrsp_first    (lrsp_first),
    .lrsp_overflow (lrsp_overflow),
    .lrsp_pmt      (lrsp_pmt)
  );

  // clear sequencer
  logic enable;
  logic clear_request;
  logic clear_ack;
  logic core_busy;

  denc_clear_ctrl u_clear_ctrl (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .enable        (enable),
    .clear_request (clear_request),
    .clear_ack     (clear_ack),
    .core_busy     (core_busy),
    .lane_drained  (lane_drained),
    .intake_open   (lanes_open),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy)
  );

  // event counters
  logic             count_clear_request;
  logic             count_clear_ack;
  logic             snapshot_request;
  logic             snapshot_ack;
  logic [4:0][31:0] snapshot;

  denc_counters u_counters (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .key_events          (key_accepted),
    .hit_events          (hit_event),
    .miss_events         (miss_event),
    .first_events        (code_first),
    .overflow_events     (code_overflow),
    .count_clear_request (count_clear_request),
    .count_clear_ack     (count_clear_ack),
    .snapshot_request    (snapshot_request),
    .snapshot_ack        (snapshot_ack),
    .snapshot            (snapshot)
  );

  // register file
  denc_apb_regs u_apb_regs (
    .pclk                (pclk),
    .presetn             (apb_rst_n),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .enable              (enable),
    .clear_request       (clear_request),
    .clear_ack           (clear_ack),
    .count_clear_request (count_clear_request),
    .count_clear_ack     (count_clear_ack),
    .snapshot_request    (snapshot_request),
    .snapshot_ack        (snapshot_ack),
    .core_busy           (core_busy),
    .snapshot            (snapshot)
  );

  // the flow stitches the top's own registers into chain 16
  assign scan_out[16] = scan_in[16];

  // partitions

  denc_shard u_shard0 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .shard_index        (3'd0),
    .key_valid          (lane_key_valid[0]),
    .key_data           (lane_key_data[0]),
    .lane_ready         (lane_ready[0]),
    .code_valid         (lane_code_valid[0]),
    .code_value         (lane_code_value[0]),
    .code_first         (lane_code_first[0]),
    .code_overflow      (lane_code_overflow[0]),
    .hit_event          (hit_event[0]),
    .miss_event         (miss_event[0]),
    .lreq_valid         (lreq_valid[0]),
    .lreq_shard         (lreq_shard[0]),
    .lreq_set           (lreq_set[0]),
    .lreq_tag           (lreq_tag[0]),
    .lreq_pmt           (lreq_pmt[0]),
    .lreq_refused       (lreq_refused[0]),
    .lreq_refused_shard (lreq_refused_shard[0]),
    .lreq_refused_pmt   (lreq_refused_pmt[0]),
    .lrsp_valid         (lrsp_valid[0]),
    .lrsp_code          (lrsp_code[0]),
    .lrsp_first         (lrsp_first[0]),
    .lrsp_overflow      (lrsp_overflow[0]),
    .lrsp_pmt           (lrsp_pmt[0]),
    .sreq_valid         (sreq_valid[0]),
    .sreq_lane          (sreq_lane[0]),
    .sreq_set           (sreq_set[0]),
    .sreq_tag           (sreq_tag[0]),
    .sreq_pmt           (sreq_pmt[0]),
    .sreq_credit        (sreq_credit[0]),
    .srsp_valid         (srsp_valid[0]),
    .srsp_lane          (srsp_lane[0]),
    .srsp_code          (srsp_code[0]),
    .srsp_first         (srsp_first[0]),
    .srsp_overflow      (srsp_overflow[0]),
    .srsp_pmt           (srsp_pmt[0]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[0])
  );

  denc_shard u_shard1 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .shard_index        (3'd1),
    .key_valid          (lane_key_valid[1]),
    .key_data           (lane_key_data[1]),
    .lane_ready         (lane_ready[1]),
    .code_valid         (lane_code_valid[1]),
    .code_value         (lane_code_value[1]),
    .code_first         (lane_code_first[1]),
    .code_overflow      (lane_code_overflow[1]),
    .hit_event          (hit_event[1]),
    .miss_event         (miss_event[1]),
    .lreq_valid         (lreq_valid[1]),
    .lreq_shard         (lreq_shard[1]),
    .lreq_set           (lreq_set[1]),
    .lreq_tag           (lreq_tag[1]),
    .lreq_pmt           (lreq_pmt[1]),
    .lreq_refused       (lreq_refused[1]),
    .lreq_refused_shard (lreq_refused_shard[1]),
    .lreq_refused_pmt   (lreq_refused_pmt[1]),
    .lrsp_valid         (lrsp_valid[1]),
    .lrsp_code          (lrsp_code[1]),
    .lrsp_first         (lrsp_first[1]),
    .lrsp_overflow      (lrsp_overflow[1]),
    .lrsp_pmt           (lrsp_pmt[1]),
    .sreq_valid         (sreq_valid[1]),
    .sreq_lane          (sreq_lane[1]),
    .sreq_set           (sreq_set[1]),
    .sreq_tag           (sreq_tag[1]),
    .sreq_pmt           (sreq_pmt[1]),
    .sreq_credit        (sreq_credit[1]),
    .srsp_valid         (srsp_valid[1]),
    .srsp_lane          (srsp_lane[1]),
    .srsp_code          (srsp_code[1]),
    .srsp_first         (srsp_first[1]),
    .srsp_overflow      (srsp_overflow[1]),
    .srsp_pmt           (srsp_pmt[1]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[1])
  );

  denc_shard u_shard2 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .shard_index        (3'd2),
    .key_valid          (lane_key_valid[2]),
    .key_data           (lane_key_data[2]),
    .lane_ready         (lane_ready[2]),
    .code_valid         (lane_code_valid[2]),
    .code_value         (lane_code_value[2]),
    .code_first         (lane_code_first[2]),
    .code_overflow      (lane_code_overflow[2]),
    .hit_event          (hit_event[2]),
    .miss_event         (miss_event[2]),
    .lreq_valid         (lreq_valid[2]),
    .lreq_shard         (lreq_shard[2]),
    .lreq_set           (lreq_set[2]),
    .lreq_tag           (lreq_tag[2]),
    .lreq_pmt           (lreq_pmt[2]),
    .lreq_refused       (lreq_refused[2]),
    .lreq_refused_shard (lreq_refused_shard[2]),
    .lreq_refused_pmt   (lreq_refused_pmt[2]),
    .lrsp_valid         (lrsp_valid[2]),
    .lrsp_code          (lrsp_code[2]),
    .lrsp_first         (lrsp_first[2]),
    .lrsp_overflow      (lrsp_overflow[2]),
    .lrsp_pmt           (lrsp_pmt[2]),
    .sreq_valid         (sreq_valid[2]),
    .sreq_lane          (sreq_lane[2]),
    .sreq_set           (sreq_set[2]),
    .sreq_tag           (sreq_tag[2]),
    .sreq_pmt           (sreq_pmt[2]),
    .sreq_credit        (sreq_credit[2]),
    .srsp_valid         (srsp_valid[2]),
    .srsp_lane          (srsp_lane[2]),
    .srsp_code          (srsp_code[2]),
    .srsp_first         (srsp_first[2]),
    .srsp_overflow      (srsp_overflow[2]),
    .srsp_pmt           (srsp_pmt[2]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[2])
  );

  denc_shard u_shard3 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .shard_index        (3'd3),
    .key_valid          (lane_key_valid[3]),
    .key_data           (lane_key_data[3]),
    .lane_ready         (lane_ready[3]),
    .code_valid         (lane_code_valid[3]),
    .code_value         (lane_code_value[3]),
    .code_first         (lane_code_first[3]),
    .code_overflow      (lane_code_overflow[3]),
    .hit_event          (hit_event[3]),
    .miss_event         (miss_event[3]),
    .lreq_valid         (lreq_valid[3]),
    .lreq_shard         (lreq_shard[3]),
    .lreq_set           (lreq_set[3]),
    .lreq_tag           (lreq_tag[3]),
    .lreq_pmt           (lreq_pmt[3]),
    .lreq_refused       (lreq_refused[3]),
    .lreq_refused_shard (lreq_refused_shard[3]),
    .lreq_refused_pmt   (lreq_refused_pmt[3]),
    .lrsp_valid         (lrsp_valid[3]),
    .lrsp_code          (lrsp_code[3]),
    .lrsp_first         (lrsp_first[3]),
    .lrsp_overflow      (lrsp_overflow[3]),
    .lrsp_pmt           (lrsp_pmt[3]),
    .sreq_valid         (sreq_valid[3]),
    .sreq_lane          (sreq_lane[3]),
    .sreq_set           (sreq_set[3]),
    .sreq_tag           (sreq_tag[3]),
    .sreq_pmt           (sreq_pmt[3]),
    .sreq_credit        (sreq_credit[3]),
    .srsp_valid         (srsp_valid[3]),
    .srsp_lane          (srsp_lane[3]),
    .srsp_code          (srsp_code[3]),
    .srsp_first         (srsp_first[3]),
    .srsp_overflow      (srsp_overflow[3]),
    .srsp_pmt           (srsp_pmt[3]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[3])
  );

  denc_shard u_shard4 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
    .shard_index        (3'd4),
    .key_valid          (lane_key_valid[4]),
    .key_data           (lane_key_data[4]),
    .lane_ready         (lane_ready[4]),
    .code_valid         (lane_code_valid[4]),
    .code_value         (lane_code_value[4]),
    .code_first         (lane_code_first[4]),
    .code_overflow      (lane_code_overflow[4]),
    .hit_event          (hit_event[4]),
    .miss_event         (miss_event[4]),
    .lreq_valid         (lreq_valid[4]),
    .lreq_shard         (lreq_shard[4]),
    .lreq_set           (lreq_set[4]),
    .lreq_tag           (lreq_tag[4]),
    .lreq_pmt           (lreq_pmt[4]),
    .lreq_refused       (lreq_refused[4]),
    .lreq_refused_shard (lreq_refused_shard[4]),
    .lreq_refused_pmt   (lreq_refused_pmt[4]),
    .lrsp_valid         (lrsp_valid[4]),
    .lrsp_code          (lrsp_code[4]),
    .lrsp_first         (lrsp_first[4]),
    .lrsp_overflow      (lrsp_overflow[4]),
    .lrsp_pmt           (lrsp_pmt[4]),
    .sreq_valid         (sreq_valid[4]),
    .sreq_lane          (sreq_lane[4]),
    .sreq_set           (sreq_set[4]),
    .sreq_tag           (sreq_tag[4]),
    .sreq_pmt           (sreq_pmt[4]),
    .sreq_credit        (sreq_credit[4]),
    .srsp_valid         (srsp_valid[4]),
    .srsp_lane          (srsp_lane[4]),
    .srsp_code          (srsp_code[4]),
    .srsp_first         (srsp_first[4]),
    .srsp_overflow      (srsp_overflow[4]),
    .srsp_pmt           (srsp_pmt[4]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[4])
  );

  denc_shard u_shard5 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:10]),
    .scan_out           (scan_out[11:10]),
    .shard_index        (3'd5),
    .key_valid          (lane_key_valid[5]),
    .key_data           (lane_key_data[5]),
    .lane_ready         (lane_ready[5]),
    .code_valid         (lane_code_valid[5]),
    .code_value         (lane_code_value[5]),
    .code_first         (lane_code_first[5]),
    .code_overflow      (lane_code_overflow[5]),
    .hit_event          (hit_event[5]),
    .miss_event         (miss_event[5]),
    .lreq_valid         (lreq_valid[5]),
    .lreq_shard         (lreq_shard[5]),
    .lreq_set           (lreq_set[5]),
    .lreq_tag           (lreq_tag[5]),
    .lreq_pmt           (lreq_pmt[5]),
    .lreq_refused       (lreq_refused[5]),
    .lreq_refused_shard (lreq_refused_shard[5]),
    .lreq_refused_pmt   (lreq_refused_pmt[5]),
    .lrsp_valid         (lrsp_valid[5]),
    .lrsp_code          (lrsp_code[5]),
    .lrsp_first         (lrsp_first[5]),
    .lrsp_overflow      (lrsp_overflow[5]),
    .lrsp_pmt           (lrsp_pmt[5]),
    .sreq_valid         (sreq_valid[5]),
    .sreq_lane          (sreq_lane[5]),
    .sreq_set           (sreq_set[5]),
    .sreq_tag           (sreq_tag[5]),
    .sreq_pmt           (sreq_pmt[5]),
    .sreq_credit        (sreq_credit[5]),
    .srsp_valid         (srsp_valid[5]),
    .srsp_lane          (srsp_lane[5]),
    .srsp_code          (srsp_code[5]),
    .srsp_first         (srsp_first[5]),
    .srsp_overflow      (srsp_overflow[5]),
    .srsp_pmt           (srsp_pmt[5]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[5])
  );

  denc_shard u_shard6 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[13:12]),
    .scan_out           (scan_out[13:12]),
    .shard_index        (3'd6),
    .key_valid          (lane_key_valid[6]),
    .key_data           (lane_key_data[6]),
    .lane_ready         (lane_ready[6]),
    .code_valid         (lane_code_valid[6]),
    .code_value         (lane_code_value[6]),
    .code_first         (lane_code_first[6]),
    .code_overflow      (lane_code_overflow[6]),
    .hit_event          (hit_event[6]),
    .miss_event         (miss_event[6]),
    .lreq_valid         (lreq_valid[6]),
    .lreq_shard         (lreq_shard[6]),
    .lreq_set           (lreq_set[6]),
    .lreq_tag           (lreq_tag[6]),
    .lreq_pmt           (lreq_pmt[6]),
    .lreq_refused       (lreq_refused[6]),
    .lreq_refused_shard (lreq_refused_shard[6]),
    .lreq_refused_pmt   (lreq_refused_pmt[6]),
    .lrsp_valid         (lrsp_valid[6]),
    .lrsp_code          (lrsp_code[6]),
    .lrsp_first         (lrsp_first[6]),
    .lrsp_overflow      (lrsp_overflow[6]),
    .lrsp_pmt           (lrsp_pmt[6]),
    .sreq_valid         (sreq_valid[6]),
    .sreq_lane          (sreq_lane[6]),
    .sreq_set           (sreq_set[6]),
    .sreq_tag           (sreq_tag[6]),
    .sreq_pmt           (sreq_pmt[6]),
    .sreq_credit        (sreq_credit[6]),
    .srsp_valid         (srsp_valid[6]),
    .srsp_lane          (srsp_lane[6]),
    .srsp_code          (srsp_code[6]),
    .srsp_first         (srsp_first[6]),
    .srsp_overflow      (srsp_overflow[6]),
    .srsp_pmt           (srsp_pmt[6]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[6])
  );

  denc_shard u_shard7 (
    .clk                (clk),
    .rst_n              (shard_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:14]),
    .scan_out           (scan_out[15:14]),
    .shard_index        (3'd7),
    .key_valid          (lane_key_valid[7]),
    .key_data           (lane_key_data[7]),
    .lane_ready         (lane_ready[7]),
    .code_valid         (lane_code_valid[7]),
    .code_value         (lane_code_value[7]),
    .code_first         (lane_code_first[7]),
    .code_overflow      (lane_code_overflow[7]),
    .hit_event          (hit_event[7]),
    .miss_event         (miss_event[7]),
    .lreq_valid         (lreq_valid[7]),
    .lreq_shard         (lreq_shard[7]),
    .lreq_set           (lreq_set[7]),
    .lreq_tag           (lreq_tag[7]),
    .lreq_pmt           (lreq_pmt[7]),
    .lreq_refused       (lreq_refused[7]),
    .lreq_refused_shard (lreq_refused_shard[7]),
    .lreq_refused_pmt   (lreq_refused_pmt[7]),
    .lrsp_valid         (lrsp_valid[7]),
    .lrsp_code          (lrsp_code[7]),
    .lrsp_first         (lrsp_first[7]),
    .lrsp_overflow      (lrsp_overflow[7]),
    .lrsp_pmt           (lrsp_pmt[7]),
    .sreq_valid         (sreq_valid[7]),
    .sreq_lane          (sreq_lane[7]),
    .sreq_set           (sreq_set[7]),
    .sreq_tag           (sreq_tag[7]),
    .sreq_pmt           (sreq_pmt[7]),
    .sreq_credit        (sreq_credit[7]),
    .srsp_valid         (srsp_valid[7]),
    .srsp_lane          (srsp_lane[7]),
    .srsp_code          (srsp_code[7]),
    .srsp_first         (srsp_first[7]),
    .srsp_overflow      (srsp_overflow[7]),
    .srsp_pmt           (srsp_pmt[7]),
    .srsp_head_valid    (srsp_valid),
    .srsp_head_lane     (srsp_lane),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy[7])
  );

endmodule
