module denc_local_cache #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // lookup port
  input  logic [63:0] lookup_hash,
  output logic        lookup_hit,
  output logic [1:0]  lookup_way,

  // fill port
  input  logic        fill_valid,
  input  logic [63:0] fill_hash,
  input  logic [1:0]  fill_way
);

  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam logic [PTR_WIDTH-1:0] LAST = PTR_WIDTH'(DEPTH - 1);
  localparam logic [DEPTH-1:0] FIRST_ENTRY = {{(DEPTH - 1){1'b0}}, 1'b1};

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][63:0] entry_hash;
  logic [DEPTH-1:0][1:0]  entry_way;
  logic [DEPTH-1:0]       victim;
  logic [PTR_WIDTH-1:0]   round_robin_ptr;

  logic [DEPTH-1:0]     lookup_match;
  logic [DEPTH-1:0]     fill_match;
  logic                 fill_write;
  logic [DEPTH-1:0]     valid_after_fill;
  logic [DEPTH-1:0]     lowest_invalid;
  logic [PTR_WIDTH-1:0] ptr_after_fill;
  logic [DEPTH-1:0]     next_victim;

  // lookup search
  always_comb begin
    lookup_way = 2'b00;
    for (int e = 0; e < DEPTH; e++) begin
      lookup_match[e] = entry_valid[e] && entry_hash[e] == lookup_hash;
      lookup_way = lookup_way | ({2{lookup_match[e]}} & entry_way[e]);
    end
    lookup_hit = |lookup_match;
  end

  // fill search
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      fill_match[e] = entry_valid[e] && entry_hash[e] == fill_hash;
    end
    fill_write = fill_valid && !(|fill_match);
  end

  // the next victim is chosen from the valid bits after this fill, so back-to-back fills never share an entry
  always_comb begin
    valid_after_fill = entry_valid | victim;
    lowest_invalid = ~valid_after_fill & (valid_after_fill + 1'b1);
    ptr_after_fill = (round_robin_ptr == LAST) ? '0 : round_robin_ptr + 1'b1;
    next_victim = lowest_invalid;
    if (lowest_invalid == '0) begin
      next_victim = FIRST_ENTRY << ptr_after_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      victim <= FIRST_ENTRY;
      round_robin_ptr <= '0;
    end else if (fill_write) begin
      entry_valid <= valid_after_fill;
      victim <= next_victim;
      round_robin_ptr <= ptr_after_fill;
    end
  end

  // entry write
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (fill_write && victim[e]) begin
        entry_hash[e] <= fill_hash;
        entry_way[e] <= fill_way;
      end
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
      lookup_hit_unique: assert ((lookup_match & (lookup_match - 1'b1)) == '0);
      fill_hash_new: assert (!fill_valid || fill_match == '0);
      victim_one_hot: assert (victim != '0 && (victim & (victim - 1'b1)) == '0);
    end
  end
`endif

endmodule
