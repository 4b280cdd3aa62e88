module denc_request_xbar (
  input  logic             clk,
  input  logic             rst_n,

  // lane requests and refusals
  input  logic [7:0]       lreq_valid,
  input  logic [7:0][2:0]  lreq_shard,
  input  logic [7:0][7:0]  lreq_set,
  input  logic [7:0][52:0] lreq_tag,
  input  logic [7:0][3:0]  lreq_pmt,
  output logic [7:0]       lreq_refused,
  output logic [7:0][2:0]  lreq_refused_shard,
  output logic [7:0][3:0]  lreq_refused_pmt,

  // shard requests and credits
  output logic [7:0]       sreq_valid,
  output logic [7:0][2:0]  sreq_lane,
  output logic [7:0][7:0]  sreq_set,
  output logic [7:0][52:0] sreq_tag,
  output logic [7:0][3:0]  sreq_pmt,
  input  logic [7:0]       sreq_credit
);

  localparam logic [2:0] CREDITS = 3'd6;

  // stage 1, with the shard one-hot (target[l][s])
  logic [7:0][7:0]  target;
  logic [7:0][7:0]  stage_set;
  logic [7:0][52:0] stage_tag;
  logic [7:0][3:0]  stage_pmt;

  // grants of the last edge (grant_q[s][l]) and the copy of each stage 1 request
  logic [7:0][7:0]  grant_q;
  logic [7:0]       held_valid;
  logic [7:0][2:0]  held_shard;
  logic [7:0][3:0]  held_pmt;

  // the same bits by shard and by lane
  logic [7:0][7:0]  offer;
  logic [7:0][7:0]  taken;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lowest[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
  endfunction

  for (genvar l = 0; l < 8; l++) begin : g_transpose
    for (genvar s = 0; s < 8; s++) begin : g_shard
      assign offer[s][l] = target[l][s];
      assign taken[l][s] = grant_q[s][l];
    end
  end

  // stage 1 and the refusal at each lane
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [2:0] shard;
    logic       granted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        target[l] <= 8'd0;
        held_valid[l] <= 1'b0;
      end else begin
        target[l] <= {7'd0, lreq_valid[l]} << lreq_shard[l];
        held_valid[l] <= |target[l];
      end
    end

    always_comb begin
      shard = 3'd0;
      for (int s = 0; s < 8; s++) begin
        shard = shard | ({3{target[l][s]}} & 3'(s));
      end
    end

    assign granted = |taken[l];

    always_ff @(posedge clk) begin
      stage_set[l] <= lreq_set[l];
      stage_tag[l] <= lreq_tag[l];
      stage_pmt[l] <= lreq_pmt[l];
      held_shard[l] <= shard;
      held_pmt[l] <= stage_pmt[l];
    end

    // a request that its shard did not take at the last edge
    assign lreq_refused[l] = held_valid[l] & !granted;
    assign lreq_refused_shard[l] = held_shard[l];
    assign lreq_refused_pmt[l] = held_pmt[l];
  end

  // arbitration, credits and stage 2 at each shard
  for (genvar s = 0; s < 8; s++) begin : g_shard
    logic [7:0]  request;
    logic [7:0]  eligible;
    logic [7:0]  eligible_upper;
    logic [7:0]  request_upper;
    logic [7:0]  grant;
    logic [7:0]  waiting;
    logic [7:0]  waiting_next;
    logic [7:0]  granted_once;
    logic [7:0]  priority_mask;
    logic [7:0]  mask_next;
    logic        below;
    logic [2:0]  credits;
    logic [2:0]  lane;
    logic [7:0]  set;
    logic [52:0] tag;
    logic [3:0]  pmt;

    assign request = offer[s];

    // fair round robin over four candidate sets, found side by side to keep the spine path short
    // a lane barred by the fairness rule is still granted when no eligible lane asks, so no grant is lost
    always_comb begin
      eligible = request & (waiting | ~granted_once);
      eligible_upper = eligible & priority_mask;
      request_upper = request & priority_mask;
      if (credits == 3'd0) begin
        grant = 8'd0;
      end else if (eligible_upper != 8'd0) begin
        grant = lowest(eligible_upper);
      end else if (eligible != 8'd0) begin
        grant = lowest(eligible);
      end else if (request_upper != 8'd0) begin
        grant = lowest(request_upper);
      end else begin
        grant = lowest(request);
      end
      waiting_next = (waiting | request) & ~grant;
      below = 1'b0;
      for (int l = 0; l < 8; l++) begin
        mask_next[l] = below;
        below = below | grant[l];
      end
    end

    // granted_once is empty whenever waiting is, so an empty waiting set leaves every request eligible
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDITS;
        waiting <= 8'd0;
        granted_once <= 8'd0;
        priority_mask <= 8'd0;
        grant_q[s] <= 8'd0;
        sreq_valid[s] <= 1'b0;
      end else begin
        credits <= credits - {2'd0, grant != 8'd0} + {2'd0, sreq_credit[s]};
        waiting <= waiting_next;
        if (waiting_next == 8'd0) begin
          granted_once <= 8'd0;
        end else begin
          granted_once <= granted_once | grant;
        end
        if (grant != 8'd0) begin
          priority_mask <= mask_next;
        end
        grant_q[s] <= grant;
        sreq_valid[s] <= grant != 8'd0;
      end
    end

    // winner select
    always_comb begin
      lane = 3'd0;
      set = 8'd0;
      tag = 53'd0;
      pmt = 4'd0;
      for (int l = 0; l < 8; l++) begin
        lane = lane | ({3{grant[l]}} & 3'(l));
        set = set | ({8{grant[l]}} & stage_set[l]);
        tag = tag | ({53{grant[l]}} & stage_tag[l]);
        pmt = pmt | ({4{grant[l]}} & stage_pmt[l]);
      end
    end

    always_ff @(posedge clk) begin
      sreq_lane[s] <= lane;
      sreq_set[s] <= set;
      sreq_tag[s] <= tag;
      sreq_pmt[s] <= pmt;
    end
  end

endmodule
