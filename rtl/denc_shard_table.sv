module denc_shard_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  shard_index,
  input  logic        sweep_start,
  output logic        sweep_busy,
  input  logic        sreq_valid,
  input  logic [2:0]  sreq_lane,
  input  logic [7:0]  sreq_set,
  input  logic [52:0] sreq_tag,
  input  logic [3:0]  sreq_pmt,
  output logic        sreq_credit,
  output logic        srsp_valid,
  output logic [2:0]  srsp_lane,
  output logic [12:0] srsp_code,
  output logic        srsp_first,
  output logic        srsp_overflow,
  output logic [3:0]  srsp_pmt,
  input  logic [7:0]  srsp_head_valid,
  input  logic [23:0] srsp_head_lane
);

  typedef struct packed {
    logic [2:0]  lane;
    logic [7:0]  set;
    logic [52:0] tag;
    logic [3:0]  pmt;
  } request_t;

  typedef struct packed {
    logic [2:0]  lane;
    logic [12:0] code;
    logic        first;
    logic        overflow;
    logic [3:0]  pmt;
  } reply_t;

  request_t    incoming;
  request_t    request_queue [6];
  logic [2:0]  queue_read_ptr;
  logic [2:0]  queue_write_ptr;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;

  logic        request_valid;
  request_t    request;
  logic        request_take;
  logic        request_load;

  logic [2:0]  slot_count;
  logic        drain_stall;
  logic        read;
  logic        write;

  logic [7:0]  sweep_set;

  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [3:0]  ram_enable;
  logic [3:0]  ram_write;
  logic [63:0] read_data [4];

  logic        lookup_valid;
  request_t    lookup;
  logic [3:0]  stored_valid;
  logic [3:0]  stored_hit;
  logic        result_same_set;
  logic        result_same_tag;
  logic        insert_same_set;
  logic        insert_same_tag;
  logic [3:0]  claimed;
  logic [3:0]  taken;
  logic [3:0]  hit_way;
  logic        hit;
  logic        full;
  logic [1:0]  way;
  reply_t      outcome;

  logic        result_valid;
  reply_t      result;
  logic [52:0] result_tag;
  logic        result_insert;
  reply_t      reply;

  logic        insert_valid;
  logic [7:0]  insert_set;
  logic [1:0]  insert_way;
  logic [52:0] insert_tag;

  logic        head_valid;
  reply_t      head;
  reply_t      reply_buffer [5];
  logic [2:0]  buffer_read_ptr;
  logic [2:0]  buffer_write_ptr;
  logic [2:0]  buffer_count;
  logic        buffer_empty;
  logic [2:0]  buffer_read_step;
  logic [2:0]  buffer_write_step;
  logic [7:0]  grant;
  logic [23:0] pointer;
  logic [2:0]  own_index;
  logic [2:0]  own_pointer;
  logic [7:0]  own_ahead;
  logic [7:0]  own_rivals;
  logic        pop;
  logic        head_take;
  logic [10:0] queue_popped;
  logic [10:0] queue_held;
  logic [10:0] queue_next;

  logic        request_clk;
  logic        lookup_clk;
  logic        result_clk;
  logic        head_clk;

  // request queue and request flop
  assign incoming.lane = sreq_lane;
  assign incoming.set = sreq_set;
  assign incoming.tag = sreq_tag;
  assign incoming.pmt = sreq_pmt;
  assign queue_empty = (queue_count == 3'd0);
  assign request_take = read || (!request_valid && !sweep_busy);
  assign request_load = request_take && (sreq_valid || !queue_empty);
  assign queue_pop = request_take && !queue_empty;
  assign queue_push = sreq_valid && !(request_take && queue_empty);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (queue_push && (queue_write_ptr == 3'(i))) begin
        request_queue[i] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_ptr <= 3'd0;
      queue_write_ptr <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == 3'd5) ? 3'd0 : queue_read_ptr + 3'd1;
      end
      if (queue_push) begin
        queue_write_ptr <= (queue_write_ptr == 3'd5) ? 3'd0 : queue_write_ptr + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      sreq_credit <= 1'b0;
    end else begin
      request_valid <= request_load || (request_valid && !read);
      sreq_credit <= request_load;
    end
  end

  // the request flop is clocked only when it loads
  denc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= queue_empty ? incoming : request_queue[queue_read_ptr];
  end

  // read or write, from registered state
  assign slot_count = 3'(lookup_valid) + 3'(result_valid) + 3'(head_valid) + buffer_count;
  assign result_insert = result_valid && result.first;
  assign drain_stall = insert_valid && result_insert;
  assign read = request_valid && (slot_count < 3'd6) && !drain_stall && !sweep_busy;
  assign write = insert_valid && !read;

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
    end else begin
      sweep_busy <= sweep_start || (sweep_busy && (sweep_set != 8'd255));
    end
  end

  always_ff @(posedge clk) begin
    sweep_set <= sweep_busy ? sweep_set + 8'd1 : 8'd0;
  end

  // macros
  assign ram_address = sweep_busy ? sweep_set : (read ? request.set : insert_set);
  assign ram_write_data = {10'd0, !sweep_busy, sweep_busy ? 53'd0 : insert_tag};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ram_write[w] = sweep_busy || (write && (insert_way == 2'(w)));
      ram_enable[w] = read || ram_write[w];
    end
  end

  denc_sram_way u_way0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data[0])
  );

  denc_sram_way u_way1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data[1])
  );

  denc_sram_way u_way2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data[2])
  );

  denc_sram_way u_way3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data[3])
  );

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read;
    end
  end

  // the lookup register is clocked only by a read
  denc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup <= request;
  end

  // compare and free-way select
  assign result_same_set = result_insert && (result.code[9:2] == lookup.set);
  assign result_same_tag = (result_tag == lookup.tag);
  assign insert_same_set = insert_valid && (insert_set == lookup.set);
  assign insert_same_tag = (insert_tag == lookup.tag);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic result_way;
      logic insert_way_match;
      result_way = result_same_set && (result.code[1:0] == 2'(w));
      insert_way_match = insert_same_set && (insert_way == 2'(w));
      stored_valid[w] = read_data[w][53];
      stored_hit[w] = stored_valid[w] && (read_data[w][52:0] == lookup.tag);
      claimed[w] = result_way || insert_way_match;
      taken[w] = stored_valid[w] || claimed[w];
      hit_way[w] = stored_hit[w] || (result_way && result_same_tag) || (insert_way_match && insert_same_tag);
    end
  end

  assign hit = (hit_way != 4'd0);
  assign full = (taken == 4'b1111);

  always_comb begin
    if (hit) begin
      way = {hit_way[3] || hit_way[2], hit_way[3] || hit_way[1]};
    end else if (!taken[0]) begin
      way = 2'd0;
    end else if (!taken[1]) begin
      way = 2'd1;
    end else if (!taken[2]) begin
      way = 2'd2;
    end else begin
      way = 2'd3;
    end
  end

  assign outcome.lane = lookup.lane;
  assign outcome.code = {shard_index, lookup.set, way};
  assign outcome.first = !hit && !full;
  assign outcome.overflow = !hit && full;
  assign outcome.pmt = lookup.pmt;

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
    end
  end

  // the result register is clocked only in a compare cycle
  denc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= outcome;
    result_tag <= lookup.tag;
  end

  // an overflow returns code 0, cleared here to keep it off the compare path
  always_comb begin
    reply = result;
    if (result.overflow) begin
      reply.code = 13'd0;
    end
  end

  // insert buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= result_insert || (insert_valid && !write);
    end
  end

  always_ff @(posedge clk) begin
    if (result_insert) begin
      insert_set <= result.code[9:2];
      insert_way <= result.code[1:0];
      insert_tag <= result_tag;
    end
  end

  // reply arbiter copy
  denc_reply_arbiter u_reply_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (srsp_head_valid),
    .head_lane  (srsp_head_lane),
    .grant      (grant),
    .lane_grant (),
    .pointer    (pointer)
  );

  // own grant from early state
  // the heads arrive late from the other partitions, so the pop compares them with the own head's
  // lane and an order computed from registers only, rather than decoding all eight lanes
  always_ff @(posedge clk) begin
    own_index <= shard_index;
  end

  assign own_pointer = pointer[3*head.lane +: 3];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      own_ahead[s] = (3'(s) - own_pointer) < (own_index - own_pointer);
      own_rivals[s] = srsp_head_valid[s] && (srsp_head_lane[3*s +: 3] == head.lane);
    end
  end

  assign pop = head_valid && ((own_rivals & own_ahead) == 8'd0);

  // reply queue
  assign buffer_empty = (buffer_count == 3'd0);
  assign buffer_read_step = (buffer_read_ptr == 3'd4) ? 3'd0 : buffer_read_ptr + 3'd1;
  assign buffer_write_step = (buffer_write_ptr == 3'd4) ? 3'd0 : buffer_write_ptr + 3'd1;

  // the head register is clocked only when it takes a reply
  denc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= buffer_empty ? reply : reply_buffer[buffer_read_ptr];
  end

  // the buffer slot is written from registered state, so the grant moves only the pointers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (result_valid && head_valid && (buffer_write_ptr == 3'(i))) begin
        reply_buffer[i] <= reply;
      end
    end
  end

  // Both outcomes come from registered state and the late grant picks one.
  // The pick sits in a module of its own, because synthesis otherwise folds
  // the grant into the next-state logic and the heads' path grows by half.
  always_comb begin
    queue_popped = {1'b1, !buffer_empty || result_valid,
                    buffer_empty ? buffer_read_ptr : buffer_read_step,
                    (result_valid && !buffer_empty) ? buffer_write_step : buffer_write_ptr,
                    (!result_valid && !buffer_empty) ? buffer_count - 3'd1 : buffer_count};
    queue_held = {!head_valid, head_valid || result_valid,
                  buffer_read_ptr,
                  (result_valid && head_valid) ? buffer_write_step : buffer_write_ptr,
                  (result_valid && head_valid) ? buffer_count + 3'd1 : buffer_count};
    if (!rst_n) begin
      queue_popped[9:0] = 10'd0;
      queue_held[9:0] = 10'd0;
    end
  end

  denc_late_select #(.WIDTH(11)) u_pop_select (
    .select     (pop),
    .when_set   (queue_popped),
    .when_clear (queue_held),
    .result     (queue_next)
  );

  assign head_take = queue_next[10];

  always_ff @(posedge clk) begin
    {head_valid, buffer_read_ptr, buffer_write_ptr, buffer_count} <= queue_next[9:0];
  end

  assign srsp_valid = head_valid;
  assign srsp_lane = head.lane;
  assign srsp_code = head.code;
  assign srsp_first = head.first;
  assign srsp_overflow = head.overflow;
  assign srsp_pmt = head.pmt;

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
      hit_unique: assert (!lookup_valid || ((hit_way & (hit_way - 4'd1)) == 4'd0));
      claim_unwritten: assert (!lookup_valid || ((stored_valid & claimed) == 4'd0));
      ways_in_order: assert (!lookup_valid || (taken == 4'b0000) || (taken == 4'b0001) || (taken == 4'b0011) || (taken == 4'b0111) || (taken == 4'b1111));
      read_alone: assert (!read || (!write && !sweep_busy));
      insert_room: assert (!result_insert || !insert_valid || write);
      slot_limit: assert (slot_count <= 3'd6);
      reply_room: assert (!result_valid || !head_valid || pop || (buffer_count < 3'd5));
      request_room: assert (!queue_push || queue_pop || (queue_count < 3'd6));
      pop_valid: assert (!pop || head_valid);
      own_head: assert (srsp_head_valid[shard_index] == head_valid);
      own_grant: assert (pop == grant[shard_index]);
      sweep_idle: assert (!sweep_start || (queue_empty && !request_valid && !lookup_valid && !result_valid && !insert_valid && !head_valid));
    end
  end
`endif

endmodule
