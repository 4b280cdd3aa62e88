module denc_pmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // lookup and allocation
  input  logic        lookup_valid,
  input  logic [63:0] lookup_hash,
  input  logic        alloc,
  output logic        merge,
  output logic [3:0]  merge_idx,
  output logic        bypass_match,
  output logic [3:0]  free_idx,
  output logic [4:0]  free_count,

  // reply
  input  logic [15:0] rsp_onehot,
  output logic [63:0] rsp_hash,

  // refusal
  input  logic        refused_valid,
  input  logic [2:0]  refused_shard,
  input  logic [3:0]  refused_pmt,

  // request register
  output logic        lreq_valid,
  output logic [2:0]  lreq_shard,
  output logic [7:0]  lreq_set,
  output logic [52:0] lreq_tag,
  output logic [3:0]  lreq_pmt
);

  localparam int ENTRIES = 16;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // older[pair(i, j)] with i < j is set when entry i was allocated before entry j
  function automatic int pair(int i, int j);
    return i * (ENTRIES - 1) - i * (i - 1) / 2 + j - i - 1;
  endfunction

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_issued;
  logic [ENTRIES-1:0][63:0] entry_hash;
  logic [PAIRS-1:0]         older;

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] merge_lines;
  logic [ENTRIES-1:0] free_onehot;
  logic [ENTRIES-1:0] claim_onehot;
  logic [ENTRIES-1:0] refused_onehot;
  logic [ENTRIES-1:0] barred;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] ahead [ENTRIES];
  logic [ENTRIES-1:0] issue_onehot;
  logic [3:0]         issue_idx;
  logic [63:0]        issue_hash;

  // search
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_hash[i] == lookup_hash;
    end
    bypass_match = |(match & rsp_onehot);
    merge_lines = match & ~rsp_onehot;
    merge = |merge_lines;
    merge_idx = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      merge_idx = merge_idx | ({4{merge_lines[i]}} & 4'(i));
    end
  end

  // free entry
  always_comb begin
    free_onehot = ~entry_valid & (entry_valid + 1'b1);
    free_idx = 4'd0;
    free_count = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_idx = free_idx | ({4{free_onehot[i]}} & 4'(i));
      free_count = free_count + {4'd0, !entry_valid[i]};
    end
    claim_onehot = lookup_valid ? free_onehot : '0;
  end

  always_comb begin
    rsp_hash = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      rsp_hash = rsp_hash | ({64{rsp_onehot[i]}} & entry_hash[i]);
    end
  end

  // oldest request that can be sent
  for (genvar i = 0; i < ENTRIES; i++) begin : g_barred
    assign barred[i] = refused_valid && entry_hash[i][2:0] == refused_shard;
  end

  always_comb begin
    refused_onehot = '0;
    if (refused_valid) begin
      refused_onehot[refused_pmt] = 1'b1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = entry_valid[i] && !entry_issued[i] && !barred[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          ahead[i][j] = older[pair(j, i)];
        end else if (j > i) begin
          ahead[i][j] = !older[pair(i, j)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
    issue_idx = 4'd0;
    issue_hash = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      issue_onehot[i] = candidate[i] && !(|(candidate & ahead[i]));
      issue_idx = issue_idx | ({4{issue_onehot[i]}} & 4'(i));
      issue_hash = issue_hash | ({64{issue_onehot[i]}} & entry_hash[i]);
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~rsp_onehot) | (alloc ? free_onehot : '0);
    end
  end

  // the free entry is written on every lookup, so that only its valid bit waits for the search result
  always_ff @(posedge clk) begin
    entry_issued <= (entry_issued | issue_onehot) & ~refused_onehot & ~claim_onehot;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (claim_onehot[i]) begin
        entry_hash[i] <= lookup_hash;
      end
    end
  end

  // age matrix
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i && claim_onehot[i]) begin
          older[pair(i, j)] <= 1'b0;
        end else if (j > i && claim_onehot[j]) begin
          older[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lreq_valid <= 1'b0;
    end else begin
      lreq_valid <= |candidate;
    end
  end

  always_ff @(posedge clk) begin
    lreq_shard <= issue_hash[2:0];
    lreq_set <= issue_hash[10:3];
    lreq_tag <= issue_hash[63:11];
    lreq_pmt <= issue_idx;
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
      pmt_match_unique: assert ((match & (match - 1'b1)) == '0);
      issue_unique: assert ((issue_onehot & (issue_onehot - 1'b1)) == '0);
      pmt_no_overflow: assert (!alloc || (lookup_valid && free_onehot != '0));
      rsp_entry_valid: assert ((rsp_onehot & ~(entry_valid & entry_issued)) == '0);
      refused_entry_issued: assert (!refused_valid || (entry_valid[refused_pmt] && entry_issued[refused_pmt]));
    end
  end
`endif

endmodule
