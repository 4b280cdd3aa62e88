// Release 1.1 logic of the request crossbar as an addition to the release 1.0
// netlist. Inputs are the nets of existing flops as they stand in the
// netlist, outputs replace the D nets of the changed flops. A flop that
// stores its register inverted (D and QN carry the inverted value) has its
// bit set in the matching *_INVERTED parameter.
module eco1_patch #(
  parameter logic [63:0] TARGET_INVERTED = '0,
  parameter logic [63:0] GRANT_INVERTED = '0,
  parameter logic [63:0] WAITING_INVERTED = '0,
  parameter logic [63:0] GRANTED_ONCE_INVERTED = '0,
  parameter logic [31:0] STAGE_PMT_INVERTED = '0,
  parameter logic [23:0] HELD_SHARD_INVERTED = '0,
  parameter logic [7:0]  HELD_VALID_INVERTED = '0
) (
  input  logic            clk,
  input  logic            rst_n,

  // existing flops, lane-major [l][s] for target, shard-major [s][l] for the arbiters
  input  logic [7:0][7:0] target_d,
  input  logic [7:0][7:0] target_qn,
  input  logic [7:0][7:0] grant_d,
  input  logic [7:0][7:0] waiting_d,
  input  logic [7:0][7:0] waiting_qn,
  input  logic [7:0][7:0] granted_once_d,
  input  logic [7:0][7:0] granted_once_qn,
  input  logic [7:0][3:0] stage_pmt_d,
  input  logic [7:0][3:0] stage_pmt_qn,
  input  logic [7:0][2:0] held_shard_d,
  input  logic [7:0]      held_valid_d,

  // new D nets of the changed flops
  output logic [7:0][7:0] target_d_new,
  output logic [7:0][7:0] waiting_d_new,
  output logic [7:0][7:0] granted_once_d_new,
  output logic [7:0][2:0] held_shard_d_new,
  output logic [7:0]      held_valid_d_new
);

  // register values and next states in true polarity
  logic [7:0][7:0] arriving;
  logic [7:0][7:0] target;
  logic [7:0][7:0] grant;
  logic [7:0][7:0] waiting;
  logic [7:0][7:0] waiting_next;
  logic [7:0][7:0] granted_once;
  logic [7:0][7:0] granted_once_next;
  logic [7:0][3:0] lreq_pmt;
  logic [7:0][3:0] stage_pmt;
  logic [7:0][2:0] held_shard_next;
  logic [7:0]      held_valid_next;

  // target's D holds the reset and the shard decode, and grant_q's D is grant & rst_n
  assign arriving = target_d ^ TARGET_INVERTED;
  assign target = ~(target_qn ^ TARGET_INVERTED);
  assign grant = grant_d ^ GRANT_INVERTED;
  assign waiting = ~(waiting_qn ^ WAITING_INVERTED);
  assign waiting_next = waiting_d ^ WAITING_INVERTED;
  assign granted_once = ~(granted_once_qn ^ GRANTED_ONCE_INVERTED);
  assign granted_once_next = granted_once_d ^ GRANTED_ONCE_INVERTED;
  assign lreq_pmt = stage_pmt_d ^ STAGE_PMT_INVERTED;
  assign stage_pmt = ~(stage_pmt_qn ^ STAGE_PMT_INVERTED);
  assign held_shard_next = held_shard_d ^ HELD_SHARD_INVERTED;
  assign held_valid_next = held_valid_d ^ HELD_VALID_INVERTED;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lowest[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
  endfunction

  logic [7:0][7:0] admit;
  logic [7:0][7:0] refused;
  logic [7:0][7:0] target_next;
  logic [7:0][7:0] waiting_added;
  logic [7:0][7:0] granted_once_added;

  // held_out[l][s]
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [7:0] held_out;
    logic [2:0] held_out_shard;

    for (genvar s = 0; s < 8; s++) begin : g_pair
      assign target_next[l][s] = arriving[l][s] & admit[s][l];
      assign refused[s][l] = held_out[s];
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < 8; s++) begin
        held_out[s] <= arriving[l][s] & ~admit[s][l];
      end
    end

    always_comb begin
      held_out_shard = 3'd0;
      for (int s = 0; s < 8; s++) begin
        held_out_shard = held_out_shard | ({3{held_out[s]}} & 3'(s));
      end
    end

    assign held_valid_d_new[l] = (held_valid_next[l] | (rst_n & |held_out)) ^ HELD_VALID_INVERTED[l];
    assign held_shard_d_new[l] = (held_shard_next[l] | held_out_shard) ^ HELD_SHARD_INVERTED[l*3 +: 3];
  end

  // admission, retry round robin and refused-request index at each shard
  for (genvar s = 0; s < 8; s++) begin : g_shard
    logic [7:0][3:0] wait_pmt;
    logic [7:0]      candidate;
    logic [7:0]      candidate_upper;
    logic [7:0]      pick;
    logic [7:0]      picked;
    logic [7:0]      retry_mask;
    logic [7:0]      retry_mask_next;
    logic            retry_below;
    logic [7:0]      wait_match;
    logic [7:0]      stage_match;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign wait_match[l] = lreq_pmt[l] == wait_pmt[l];
      assign stage_match[l] = lreq_pmt[l] == stage_pmt[l];
      assign candidate[l] = waiting[s][l] & arriving[l][s] & wait_match[l];
    end

    always_comb begin
      candidate_upper = candidate & retry_mask;
      if (candidate_upper != 8'd0) begin
        pick = lowest(candidate_upper);
      end else begin
        pick = lowest(candidate);
      end
      retry_below = 1'b0;
      for (int l = 0; l < 8; l++) begin
        retry_mask_next[l] = retry_below;
        retry_below = retry_below | picked[l];
      end
    end

    for (genvar l = 0; l < 8; l++) begin : g_admit
      always_comb begin
        if (pick != 8'd0 && !pick[l]) begin
          admit[s][l] = 1'b0;
        end else if (grant[s][l]) begin
          admit[s][l] = 1'b1;
        end else if (waiting[s][l]) begin
          admit[s][l] = wait_match[l];
        end else if (target[l][s] || refused[s][l]) begin
          admit[s][l] = stage_match[l];
        end else begin
          admit[s][l] = 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n && (target[l][s] || refused[s][l]) && !waiting[s][l] && !grant[s][l]) begin
          wait_pmt[l] <= stage_pmt[l];
        end
      end

      assign waiting_added[s][l] = refused[s][l] & rst_n & ~grant[s][l];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        picked <= 8'd0;
        retry_mask <= 8'd0;
      end else begin
        picked <= pick;
        if ((grant[s] & picked) != 8'd0) begin
          retry_mask <= retry_mask_next;
        end
      end
    end

    assign granted_once_added[s] = {8{rst_n & |(refused[s] & ~grant[s])}} & (granted_once[s] | grant[s]);
  end

  assign target_d_new = target_next ^ TARGET_INVERTED;
  assign waiting_d_new = (waiting_next | waiting_added) ^ WAITING_INVERTED;
  assign granted_once_d_new = (granted_once_next | granted_once_added) ^ GRANTED_ONCE_INVERTED;

endmodule
