`timescale 1ns/1ps

module springbok_denc_tb;

  localparam int LANES = 8;
  localparam int QUEUE = 1024;
  localparam int STREAM = 64;
  localparam int SETS = 2048;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ID = 12'h008;
  localparam logic [11:0] KEYS = 12'h010;
  localparam logic [11:0] HITS = 12'h014;
  localparam logic [11:0] MISSES = 12'h018;
  localparam logic [11:0] FIRSTS = 12'h01C;
  localparam logic [11:0] OVERFLOWS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4445_4E43;

  localparam int HIT_BOUND = 7;
  localparam int MISS_BOUND = 18;
  localparam int MISS_LATENCY = 17;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int CORE_RESET_EDGES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int COUNT_HISTORY = 512;
  localparam int SWEEP_LIMIT = 256 + 32;

  // clocks and resets
  real clk_period;
  real pclk_period;
  real pclk_phase;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // design ports
  logic [16:0]  scan_out;
  logic [7:0]   key_valid;
  logic [511:0] key_data;
  logic [7:0]   key_ready;
  logic [7:0]   code_valid;
  logic [103:0] code_value;
  logic [7:0]   code_first;
  logic [7:0]   code_overflow;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  string test_name;
  int seed;
  int cycle_limit;
  int unsigned random_state;
  int unsigned tag_serial;

  springbok_denc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_ready     (key_ready),
    .code_valid    (code_valid),
    .code_value    (code_value),
    .code_first    (code_first),
    .code_overflow (code_overflow),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr)
  );

  denc_tb_scoreboard scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_ready     (key_ready),
    .code_valid    (code_valid),
    .code_value    (code_value),
    .code_first    (code_first),
    .code_overflow (code_overflow)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    clk = 0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk is offset so that its edges never meet those of clk
  initial begin
    pclk_period = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_phase = 0.37 + 0.11 * (seed % 7);
    pclk = 0;
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // bench random numbers, the same on every simulator
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return random32() % limit;
  endfunction

  // lane stimulus
  logic [63:0] queue_key [0:LANES-1][0:QUEUE-1];
  int queue_gap [0:LANES-1][0:QUEUE-1];
  int queue_start [0:LANES-1][0:QUEUE-1];
  int queue_head [0:LANES-1];
  int queue_tail [0:LANES-1];
  int idle_edges [0:LANES-1];
  int lane_period [0:LANES-1];
  int lane_phase [0:LANES-1];
  logic [63:0] stream_key [0:LANES-1][0:STREAM-1];
  int stream_length [0:LANES-1];
  int stream_index [0:LANES-1];
  bit from_queue [0:LANES-1];

  task automatic present();
    int next_edge;
    int slot;
    bit timed;
    next_edge = scoreboard.cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = queue_head[lane] % QUEUE;
      timed = (next_edge % lane_period[lane]) == lane_phase[lane];
      from_queue[lane] = 0;
      if (queue_head[lane] != queue_tail[lane] && idle_edges[lane] >= queue_gap[lane][slot]
          && next_edge >= queue_start[lane][slot] && timed) begin
        key_valid[lane] = 1;
        key_data[64 * lane +: 64] = queue_key[lane][slot];
        from_queue[lane] = 1;
      end else if (queue_head[lane] == queue_tail[lane] && stream_length[lane] > 0 && timed) begin
        key_valid[lane] = 1;
        key_data[64 * lane +: 64] = stream_key[lane][stream_index[lane] % stream_length[lane]];
      end else begin
        key_valid[lane] = 0;
        key_data[64 * lane +: 64] = {$urandom, $urandom};
      end
    end
  endtask

  always @(posedge clk) begin
    #(clk_period / 4.0);
    present();
  end

  always @(negedge clk)
    for (int lane = 0; lane < LANES; lane++)
      if (key_valid[lane] && key_ready[lane] === 1'b1) begin
        if (from_queue[lane])
          queue_head[lane]++;
        else if (stream_length[lane] > 0)
          stream_index[lane] = (stream_index[lane] + 1) % stream_length[lane];
        idle_edges[lane] = 0;
      end else if (idle_edges[lane] < 1000000)
        idle_edges[lane]++;

  // a quarter period after the falling edge, away from every event of the design and the scoreboard
  task automatic tick();
    @(negedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic run(input int edges);
    repeat (edges)
      tick();
  endtask

  function automatic int edge_now();
    return scoreboard.cycle;
  endfunction

  task automatic fail(input string message);
    scoreboard.fail(message);
  endtask

  task automatic send_timed(input int lane, input logic [63:0] key, input int gap, input int start);
    int slot;
    if (queue_tail[lane] - queue_head[lane] >= QUEUE) begin
      fail($sformatf("bench: lane %0d stimulus queue is full", lane));
      return;
    end
    slot = queue_tail[lane] % QUEUE;
    queue_key[lane][slot] = key;
    queue_gap[lane][slot] = gap;
    queue_start[lane][slot] = start;
    queue_tail[lane]++;
  endtask

  task automatic send(input int lane, input logic [63:0] key);
    send_timed(lane, key, 0, 0);
  endtask

  task automatic send_gap(input int lane, input logic [63:0] key, input int gap);
    send_timed(lane, key, gap, 0);
  endtask

  function automatic int queued(input int lane);
    return queue_tail[lane] - queue_head[lane];
  endfunction

  task automatic stream_stop();
    for (int lane = 0; lane < LANES; lane++)
      stream_length[lane] = 0;
  endtask

  task automatic lane_timing_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = 1;
      lane_phase[lane] = 0;
    end
  endtask

  // keys
  int set_keys [0:SETS-1];

  function automatic logic [52:0] fresh_tag();
    logic [31:0] high;
    tag_serial++;
    high = random32();
    return {high[20:0], tag_serial};
  endfunction

  function automatic logic [63:0] key_in_set(input int set_number);
    return scoreboard.make_key(set_number / 256, set_number % 256, fresh_tag());
  endfunction

  // random keys share a set with at most one other, so directed sets stay separate
  function automatic logic [63:0] random_key_in_shard(input int shard);
    int set_number;
    int tries;
    tries = 0;
    do begin
      set_number = shard * 256 + random_below(256);
      tries++;
    end while (set_keys[set_number] >= 2 && tries < 10000);
    set_keys[set_number]++;
    return key_in_set(set_number);
  endfunction

  function automatic logic [63:0] random_key();
    return random_key_in_shard(random_below(8));
  endfunction

  function automatic int claim_set_in_shard(input int shard);
    int set_number;
    int tries;
    tries = 0;
    do begin
      set_number = shard * 256 + random_below(256);
      tries++;
    end while (set_keys[set_number] != 0 && tries < 10000);
    set_keys[set_number] = 99;
    return set_number;
  endfunction

  function automatic int claim_set();
    return claim_set_in_shard(random_below(8));
  endfunction

  task automatic forget_sets();
    for (int s = 0; s < SETS; s++)
      set_keys[s] = 0;
  endtask

  // waits
  function automatic bit lanes_idle();
    bit idle;
    idle = scoreboard.inflight == 0;
    for (int lane = 0; lane < LANES; lane++)
      if (queued(lane) != 0 || stream_length[lane] != 0)
        idle = 0;
    return idle;
  endfunction

  task automatic wait_idle(input int limit);
    int edges;
    edges = 0;
    while (!lanes_idle()) begin
      tick();
      edges++;
      if (edges == limit) begin
        fail($sformatf("keys still in flight after %0d cycles (%0d in flight)", limit, scoreboard.inflight));
        return;
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int edges;
    edges = 0;
    while (scoreboard.inflight != 0) begin
      tick();
      edges++;
      if (edges == limit) begin
        fail($sformatf("%0d keys still in flight after %0d cycles", scoreboard.inflight, limit));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit);
    int edges;
    edges = 0;
    while (key_ready !== 8'hff) begin
      tick();
      edges++;
      if (edges == limit) begin
        fail($sformatf("key_ready %b after %0d cycles, expected all lanes ready", key_ready, limit));
        return;
      end
    end
  endtask

  task automatic wait_not_ready(input int limit);
    int edges;
    edges = 0;
    while (key_ready !== 8'h00) begin
      tick();
      edges++;
      if (edges == limit) begin
        fail($sformatf("key_ready %b after %0d cycles, expected every lane stopped", key_ready, limit));
        return;
      end
    end
  endtask

  task automatic wait_results(input int lane, input int count, input int limit);
    int edges;
    edges = 0;
    while (scoreboard.lane_results[lane] < count) begin
      tick();
      edges++;
      if (edges == limit) begin
        fail($sformatf("lane %0d: %0d results after %0d cycles, expected %0d",
                       lane, scoreboard.lane_results[lane], limit, count));
        return;
      end
    end
  endtask

  // results, counted back from the newest on a lane
  function automatic logic [12:0] result_code(input int lane, input int back);
    return scoreboard.log_code[lane][scoreboard.log_index(lane, back)];
  endfunction

  function automatic bit result_first(input int lane, input int back);
    return scoreboard.log_first[lane][scoreboard.log_index(lane, back)];
  endfunction

  function automatic bit result_overflow(input int lane, input int back);
    return scoreboard.log_overflow[lane][scoreboard.log_index(lane, back)];
  endfunction

  function automatic int result_latency(input int lane, input int back);
    return scoreboard.log_latency[lane][scoreboard.log_index(lane, back)];
  endfunction

  function automatic logic [63:0] result_key(input int lane, input int back);
    return scoreboard.log_key[lane][scoreboard.log_index(lane, back)];
  endfunction

  task automatic expect_result(input int lane, input int back, input logic [63:0] key, input int first,
                               input int overflow);
    int index;
    index = scoreboard.log_index(lane, back);
    if (scoreboard.log_key[lane][index] != key
        || (first >= 0 && scoreboard.log_first[lane][index] != first[0])
        || (overflow >= 0 && scoreboard.log_overflow[lane][index] != overflow[0]))
      fail($sformatf("lane %0d result %0d back: key %h first %0d overflow %0d, expected key %h first %0d overflow %0d",
                     lane, back, scoreboard.log_key[lane][index], scoreboard.log_first[lane][index],
                     scoreboard.log_overflow[lane][index], key, first, overflow));
  endtask

  // apb master, one transfer at a time, driven at falling edges of pclk
  event apb_go;
  event apb_done;
  bit apb_busy;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_request_immediate;
  bit apb_request_checked;
  logic [31:0] apb_read_data;
  bit apb_error;
  int apb_waits;
  bit apb_aborted;
  int apb_starts;

  initial begin
    apb_busy = 0;
    apb_starts = 0;
    forever begin
      @(apb_go);
      apb_busy = 1;
      apb_read_data = 0;
      apb_error = 0;
      apb_waits = 0;
      apb_aborted = 0;
      if (!apb_request_immediate)
        @(negedge pclk);
      psel = 1;
      penable = 0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_data;
      apb_starts++;

      @(posedge pclk);
      if (!presetn)
        apb_aborted = 1;
      @(negedge pclk);
      if (!presetn)
        apb_aborted = 1;
      if (!apb_aborted) begin
        penable = 1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_aborted = 1;
            break;
          end
          if (pready === 1'b1)
            break;
          apb_waits++;
          if (apb_waits == APB_WAIT_LIMIT) begin
            fail($sformatf("apb access to %h has no pready after %0d wait states", apb_request_address, apb_waits));
            apb_aborted = 1;
            break;
          end
        end
        if (!apb_aborted) begin
          apb_read_data = prdata;
          apb_error = pslverr;
          if (!apb_request_write && scoreboard.has_unknown({prdata, pslverr}))
            fail($sformatf("apb read of %h returned unknown bits: prdata %b pslverr %b", apb_request_address,
                           prdata, pslverr));
        end
        @(negedge pclk);
      end
      psel = 0;
      penable = 0;
      pwrite = 0;

      // outside any reset: no error, no wait state on CONTROL, STATUS and ID, and some on a counter read
      if (apb_request_checked) begin
        if (apb_aborted || apb_error)
          fail($sformatf("apb %s of %h: aborted %0d pslverr %0d", apb_request_write ? "write" : "read",
                         apb_request_address, apb_aborted, apb_error));
        else if (apb_request_address < KEYS ? apb_waits != 0 : !apb_request_write && apb_waits == 0)
          fail($sformatf("apb %s of %h took %0d wait states", apb_request_write ? "write" : "read",
                         apb_request_address, apb_waits));
      end
      apb_busy = 0;
      -> apb_done;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, input bit checked);
    while (apb_busy)
      @(apb_done);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_immediate = immediate;
    apb_request_checked = checked;
    -> apb_go;
    @(apb_done);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    apb_transfer(0, address, 0, 0, 1);
    read_data = apb_read_data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1, address, data, 0, 1);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    apb_transfer(0, address, 0, 0, 1);
    if (apb_read_data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, apb_read_data, expected));
  endtask

  task automatic write_control(input logic [31:0] value);
    if (value[1])
      scoreboard.clear_written();
    apb_transfer(1, CONTROL, value, 0, 1);
  endtask

  task automatic wait_status_clear(input int bit_index, input int limit);
    int reads;
    reads = 0;
    do begin
      apb_transfer(0, STATUS, 0, 0, 1);
      reads++;
      if (reads == limit) begin
        fail($sformatf("STATUS bit %0d still set after %0d reads", bit_index, limit));
        return;
      end
    end while (apb_read_data[bit_index]);
  endtask

  task automatic count_clear();
    write_control(32'h5);
    wait_status_clear(1, 50);
    scoreboard.zero_counts();
  endtask

  // counters against the bench's own counts, with nothing in flight
  event counters_go;
  event counters_done;
  int counters_expected_hits;

  initial
    forever begin
      logic [31:0] keys;
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] firsts;
      logic [31:0] overflows;
      @(counters_go);
      apb_read(KEYS, keys);
      apb_read(HITS, hits);
      apb_read(MISSES, misses);
      apb_read(FIRSTS, firsts);
      apb_read(OVERFLOWS, overflows);
      if (keys != scoreboard.keys_count || firsts != scoreboard.firsts_count
          || overflows != scoreboard.overflows_count)
        fail($sformatf("KEYS %0d FIRSTS %0d OVERFLOWS %0d, the bench counted %0d, %0d and %0d",
                       keys, firsts, overflows, scoreboard.keys_count, scoreboard.firsts_count,
                       scoreboard.overflows_count));
      if (hits + misses != keys)
        fail($sformatf("HITS %0d plus MISSES %0d differ from KEYS %0d", hits, misses, keys));
      if (counters_expected_hits >= 0 && hits != counters_expected_hits)
        fail($sformatf("HITS %0d, expected %0d", hits, counters_expected_hits));
      -> counters_done;
    end

  task automatic check_counters(input int expected_hits);
    counters_expected_hits = expected_hits;
    -> counters_go;
    @(counters_done);
  endtask

  // a counter read during traffic lies between the counts at its start and its end
  task automatic check_counter_in_flight(input logic [11:0] address);
    int start_edge;
    int low;
    int high;
    start_edge = edge_now();
    apb_transfer(0, address, 0, 0, 1);
    run(4);
    if (edge_now() - start_edge > COUNT_HISTORY - 8) begin
      fail("bench: counter read outlasted the count history");
      return;
    end
    low = 0;
    high = scoreboard.keys_count;
    if (address == KEYS)
      low = scoreboard.keys_history[scoreboard.history_index(start_edge - 4)];
    if (address == FIRSTS) begin
      low = scoreboard.firsts_history[scoreboard.history_index(start_edge - 4)];
      high = scoreboard.firsts_count;
    end
    if (address == OVERFLOWS) begin
      low = scoreboard.overflows_history[scoreboard.history_index(start_edge - 4)];
      high = scoreboard.overflows_count;
    end
    if (apb_read_data < low || apb_read_data > high)
      fail($sformatf("counter %h reads %0d during traffic, the bench counted %0d to %0d",
                     address, apb_read_data, low, high));
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    apb_transfer(0, address, 0, 0, 1);
    value = apb_read_data;
  endtask

  // resets
  task automatic core_reset(input int edges);
    rst_n = 0;
    repeat (edges)
      @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
  endtask

  // released at a falling edge of pclk, so that an access can start in the first cycle after it
  task automatic apb_reset(input int cycles);
    presetn = 0;
    repeat (cycles)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
  endtask

  task automatic first_access_after_apb_reset(input logic [11:0] address, input logic [31:0] expected);
    apb_transfer(0, address, 0, 1, 0);
    if (apb_aborted || apb_error || apb_read_data !== expected)
      fail($sformatf("access to %h in the first cycle after presetn: data %h error %0d aborted %0d, expected %h",
                     address, apb_read_data, apb_error, apb_aborted, expected));
  endtask

  task automatic wait_core_ready();
    wait_ready(1000);
  endtask

  // random traffic from a pool of keys
  localparam int POOL = 128;
  logic [63:0] pool [0:POOL-1];
  int pool_size;
  bit traffic_on;
  int traffic_gap_percent [0:LANES-1];
  int traffic_fresh_percent;

  task automatic build_pool(input int overflow_sets, input int spread);
    int set_number;
    pool_size = 0;
    for (int s = 0; s < overflow_sets; s++) begin
      set_number = claim_set();
      for (int k = 0; k < 6; k++) begin
        pool[pool_size] = key_in_set(set_number);
        pool_size++;
      end
    end
    for (int k = 0; k < spread && pool_size < POOL; k++) begin
      pool[pool_size] = random_key();
      pool_size++;
    end
  endtask

  task automatic traffic_profile();
    for (int lane = 0; lane < LANES; lane++)
      case (random_below(6))
        0: traffic_gap_percent[lane] = 0;
        1: traffic_gap_percent[lane] = 10;
        2: traffic_gap_percent[lane] = 50;
        3: traffic_gap_percent[lane] = 80;
        4: traffic_gap_percent[lane] = 100;
        default: traffic_gap_percent[lane] = 0;
      endcase
  endtask

  function automatic logic [63:0] traffic_key();
    if (random_below(100) < traffic_fresh_percent)
      return random_key();
    return pool[random_below(pool_size)];
  endfunction

  always @(negedge clk) begin
    #(clk_period / 4.0 + clk_period / 8.0);
    if (traffic_on)
      for (int lane = 0; lane < LANES; lane++)
        if (queued(lane) < 2 && traffic_gap_percent[lane] < 100)
          send_gap(lane, traffic_key(), random_below(100) < traffic_gap_percent[lane] ? 1 + random_below(4) : 0);
  end

  task automatic traffic_stop();
    traffic_on = 0;
    tick();
  endtask

  // run: workload
  logic [63:0] lane_keys [0:LANES-1][0:63];

  task automatic stream_from_keys(input int lane, input int first_key, input int count, input int start);
    for (int k = 0; k < count; k++)
      stream_key[lane][k] = lane_keys[lane][first_key + k];
    stream_index[lane] = start;
    stream_length[lane] = count;
  endtask

  task automatic report_latency(input string name);
    real mean;
    mean = scoreboard.latency_count == 0 ? 0.0 : 1.0 * scoreboard.latency_sum / scoreboard.latency_count;
    $display("FIGURE %s_mean_latency_cycles %0.2f", name, mean);
    $display("FIGURE %s_max_latency_cycles %0d", name, scoreboard.latency_max);
  endtask

  task automatic test_workload();
    int hits_before;
    int hits_after;
    int keys_before;
    int accepted_before;
    int stalls_before;
    int window;
    int pick;

    $display("FIGURE workload_start_ns %0.1f", $realtime);

    // hit phase: four cached keys per lane, valid in every cycle
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4; k++) begin
        lane_keys[lane][k] = random_key();
        send(lane, lane_keys[lane][k]);
      end
    wait_idle(500);
    read_counter(HITS, hits_before);
    keys_before = scoreboard.keys_count;
    for (int lane = 0; lane < LANES; lane++)
      stream_from_keys(lane, 0, 4, lane);
    run(200);
    accepted_before = scoreboard.accepted_total;
    scoreboard.latency_reset();
    window = 8000;
    run(window);
    $display("FIGURE hit_keys_per_cycle %0.3f", 1.0 * (scoreboard.accepted_total - accepted_before) / window);
    stream_stop();
    wait_idle(500);
    report_latency("workload_hit");
    read_counter(HITS, hits_after);
    if (hits_after - hits_before != scoreboard.keys_count - keys_before)
      fail($sformatf("hit phase: HITS rose by %0d for %0d keys that were all cached",
                     hits_after - hits_before, scoreboard.keys_count - keys_before));

    // review R2, R3, R5: miss phase, every lane valid in every cycle with full PMTs, every key retiring once
    // and in order. 56 keys per lane are held in the tables, far more than any local cache holds, so a key
    // comes back only after its reply has long been processed.
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 4; k < 60; k++) begin
        lane_keys[lane][k] = random_key();
        send((lane + 4) % LANES, lane_keys[lane][k]);
      end
    wait_idle(2000);
    read_counter(HITS, hits_before);
    for (int lane = 0; lane < LANES; lane++)
      stream_from_keys(lane, 4, 56, random_below(56));
    run(300);
    accepted_before = scoreboard.accepted_total;
    scoreboard.latency_reset();
    window = 20000;
    stalls_before = scoreboard.stalls_total;
    run(window);
    $display("FIGURE miss_keys_per_cycle %0.3f", 1.0 * (scoreboard.accepted_total - accepted_before) / window);
    $display("FIGURE workload_miss_stalled_lane_cycles_percent %0.1f",
             100.0 * (scoreboard.stalls_total - stalls_before) / (LANES * window));
    stream_stop();
    wait_idle(1000);
    report_latency("workload_miss");
    read_counter(HITS, hits_after);
    $display("FIGURE workload_miss_phase_cache_hits %0d", hits_after - hits_before);

    // mixed phase: cached keys, table hits and new keys
    scoreboard.latency_reset();
    for (int edge_count = 0; edge_count < 20000; edge_count++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (queued(lane) < 2) begin
          pick = random_below(100);
          if (pick < 55)
            send(lane, lane_keys[lane][random_below(4)]);
          else if (pick < 95)
            send(lane, lane_keys[random_below(LANES)][4 + random_below(56)]);
          else
            send(lane, random_key());
        end
      tick();
    end
    wait_idle(1000);
    report_latency("workload_mixed");
    check_counters(-1);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
  endtask

  // run: latency
  task automatic test_latency();
    logic [63:0] key;
    logic [63:0] later_key;
    int later_lane;
    int start;
    int hit_max;
    int miss_max;
    int latency;
    int accepted_before;
    hit_max = 0;
    miss_max = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int shard = 0; shard < 8; shard++) begin
        // review R3: new key, then the same key again from the cache
        key = random_key_in_shard(shard);
        send(lane, key);
        wait_idle(100);
        latency = result_latency(lane, 0);
        if (latency > miss_max)
          miss_max = latency;
        if (latency > MISS_BOUND)
          fail($sformatf("lane %0d shard %0d: new key took %0d cycles, bound %0d", lane, shard, latency, MISS_BOUND));
        send(lane, key);
        wait_idle(100);
        latency = result_latency(lane, 0);
        expect_result(lane, 0, key, 0, 0);
        if (latency > hit_max)
          hit_max = latency;
        if (latency > HIT_BOUND)
          fail($sformatf("lane %0d: cache hit took %0d cycles, bound %0d", lane, latency, HIT_BOUND));

        // key already in the table, new to this lane
        key = random_key_in_shard(shard);
        send((lane + 1) % LANES, key);
        wait_idle(100);
        send(lane, key);
        wait_idle(100);
        latency = result_latency(lane, 0);
        expect_result(lane, 0, key, 0, 0);
        if (latency > miss_max)
          miss_max = latency;
        if (latency > MISS_BOUND)
          fail($sformatf("lane %0d shard %0d: table hit took %0d cycles, bound %0d", lane, shard, latency, MISS_BOUND));
      end
    $display("FIGURE hit_latency_cycles %0d", hit_max);
    $display("FIGURE miss_latency_cycles %0d", miss_max);
    check_counters(64);

    // A miss read two cycles after a new key of its shard finds that key's insert in the result register and
    // the insert buffer empty. That is no drain stall, so both keys take the uncontended 17 cycles.
    for (int lane = 0; lane < LANES; lane++)
      for (int shard = 0; shard < 8; shard++) begin
        later_lane = (lane + 1 + shard % 7) % LANES;
        key = random_key_in_shard(shard);
        later_key = random_key_in_shard(shard);
        start = edge_now() + 3;
        send_timed(lane, key, 0, start);
        send_timed(later_lane, later_key, 0, start + 2);
        wait_idle(100);
        expect_result(lane, 0, key, 1, 0);
        expect_result(later_lane, 0, later_key, 1, 0);
        if (result_latency(lane, 0) != MISS_LATENCY || result_latency(later_lane, 0) != MISS_LATENCY)
          fail($sformatf("shard %0d: new keys on lanes %0d and %0d, two cycles apart, took %0d and %0d cycles, not %0d",
                         shard, lane, later_lane, result_latency(lane, 0), result_latency(later_lane, 0),
                         MISS_LATENCY));
      end

    // every lane alone on its own shard, with a key held in the table in every cycle. A PMT entry is held
    // from edge 4 to edge 14, so ten entries are in use and six are free, lane_ready stays set, and every
    // lane takes one key per cycle. None of the 48 keys of a lane is still cached when it comes round.
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 48; k++) begin
        lane_keys[lane][k] = random_key_in_shard(lane);
        send(lane, lane_keys[lane][k]);
      end
    wait_idle(1000);
    for (int lane = 0; lane < LANES; lane++)
      stream_from_keys(lane, 0, 48, 0);
    run(100);
    accepted_before = scoreboard.accepted_total;
    run(400);
    if (scoreboard.accepted_total - accepted_before != LANES * 400)
      fail($sformatf("table hits without contention: %0d keys accepted in 400 cycles, expected %0d",
                     scoreboard.accepted_total - accepted_before, LANES * 400));
    stream_stop();
    wait_idle(500);
    check_counters(64);
  endtask

  // run: collide
  task automatic expect_one_first(input logic [63:0] key, input int lanes_mask, input int back);
    int firsts;
    logic [12:0] code;
    bit have_code;
    firsts = 0;
    have_code = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane]) begin
        if (result_key(lane, back) != key)
          fail($sformatf("bench: lane %0d has no result for key %h", lane, key));
        firsts += result_first(lane, back);
        if (have_code && result_code(lane, back) != code)
          fail($sformatf("key %h: lane %0d code %h, another lane %h", key, lane, result_code(lane, back), code));
        code = result_code(lane, back);
        have_code = 1;
      end
    if (firsts != 1)
      fail($sformatf("key %h on lanes %b: %0d results with first = 1, expected one", key, lanes_mask[7:0], firsts));
  endtask

  // a repeat that merges into the first key's PMT entry, or takes its reply in the reply's cycle, retires in
  // the cycle after the first key, and a later one hits the cache
  task automatic check_repeat(input int lane, input int gap);
    int bound;
    bound = result_latency(lane, 1) - gap;
    if (bound < HIT_BOUND)
      bound = HIT_BOUND;
    if (result_latency(lane, 0) > bound)
      fail($sformatf("lane %0d: a key repeated %0d cycles after the first took %0d cycles, the first %0d, bound %0d",
                     lane, gap + 1, result_latency(lane, 0), result_latency(lane, 1), bound));
  endtask

  // Three new keys from other lanes into a shard just ahead of the lane's request hold the shard's request
  // flop for two cycles (the drain stall), so that reply comes two cycles late and meets a later one.
  localparam int HELD_KEYS = 48;
  logic [63:0] held_keys [0:7][0:HELD_KEYS-1];
  int held_used [0:7];

  function automatic logic [63:0] held_key(input int shard);
    held_used[shard] = (held_used[shard] + 1) % HELD_KEYS;
    return held_keys[shard][held_used[shard]];
  endfunction

  // a lone reply from shard p - 1 sets the lane's pointer to p, so shard p - 1 loses to shard p - 1 + distance
  // and then waits beside the winner's successor and shard p - 2
  task automatic reply_order(input int lane, input int pointer, input int distance);
    int behind;
    int further_behind;
    int winner;
    int start;
    behind = (pointer + 7) % 8;
    further_behind = (pointer + 6) % 8;
    winner = (behind + distance) % 8;
    start = edge_now() + 2;
    send_timed(lane, held_key(behind), 0, start);
    for (int k = 0; k < 3; k++) begin
      send_timed((lane + 1 + k) % LANES, random_key_in_shard(behind), 0, start + 2 + k);
      send_timed((lane + 4 + k) % LANES, random_key_in_shard(further_behind), 0, start + 3 + k);
    end
    send_timed(lane, held_key(behind), 0, start + 5);
    send_timed(lane, held_key(further_behind), 0, start + 6);
    send_timed(lane, held_key(winner), 0, start + 7);
    send_timed(lane, held_key((winner + 1) % 8), 0, start + 8);
    wait_idle(100);
  endtask

  // A lone reply from the shard before first points the lane at first. Three new keys from other lanes hold
  // second for two cycles, so its reply meets first's, which wins, and first's next reply to the lane comes in
  // the following cycle, when second must win. Every partition's copy of the arbiter has to agree with the top.
  // The held reply takes 17 cycles, 2 more for the drain stall and 1 for the lost cycle.
  localparam int PAIR_HELD_LATENCY = 20;

  task automatic reply_pair(input int lane, input int first, input int second);
    logic [63:0] held;
    int start;
    start = edge_now() + 2;
    send_timed(lane, random_key_in_shard((first + 7) % 8), 0, start);
    for (int k = 0; k < 3; k++)
      send_timed((lane + 1 + k) % LANES, random_key_in_shard(second), 0, start + 6 + k);
    held = random_key_in_shard(second);
    send_timed(lane, held, 0, start + 9);
    send_timed(lane, random_key_in_shard(first), 0, start + 11);
    send_timed(lane, random_key_in_shard(first), 0, start + 12);
    wait_idle(100);
    expect_result(lane, 2, held, 1, 0);
    if (result_latency(lane, 2) != PAIR_HELD_LATENCY)
      fail($sformatf("bench: lane %0d, shards %0d and %0d: the held reply took %0d cycles, planned %0d", lane, first,
                     second, result_latency(lane, 2), PAIR_HELD_LATENCY));
  endtask

  // The lane before the shard sends it one key, then two more that three new keys from other lanes hold for
  // two cycles, and then one key to each other shard, twice round. The shard's reply to the lane waits for
  // seven replies from the other shards, wins once, and its next reply waits for seven more. The other six
  // lanes send to the shard all the while, so its reply queue fills, its reads stop and its request queue
  // stands full for several cycles. The first held key takes 17 cycles, 2 more for the drain stall and 7 for
  // the other shards' replies, and the second, sent a cycle later, 7 more again.
  localparam int HEAD_FLOOD_KEYS = 16;
  localparam int HEAD_FIRST_LATENCY = 26;
  localparam int HEAD_SECOND_LATENCY = 33;

  task automatic head_blocked(input int shard);
    logic [63:0] own_keys [0:2];
    logic [63:0] other_keys [0:13];
    logic [63:0] flood_keys [0:5][0:HEAD_FLOOD_KEYS-1];
    int lane;
    int start;
    lane = (shard + 7) % 8;

    // keys held in the tables, each stored by a lane that does not send it later
    for (int k = 0; k < 3; k++) begin
      own_keys[k] = random_key_in_shard(shard);
      send((lane + 4) % LANES, own_keys[k]);
    end
    for (int k = 0; k < 14; k++) begin
      other_keys[k] = random_key_in_shard((shard + 1 + k % 7) % 8);
      send((lane + 4) % LANES, other_keys[k]);
    end
    for (int f = 0; f < 6; f++)
      for (int k = 0; k < HEAD_FLOOD_KEYS; k++) begin
        flood_keys[f][k] = random_key_in_shard(shard);
        send((lane + 2 + f) % LANES, flood_keys[f][k]);
      end
    wait_idle(1000);

    start = edge_now() + 4;
    send_timed(lane, own_keys[0], 0, start);
    for (int k = 0; k < 3; k++)
      send_timed((lane + 5 + k) % LANES, random_key_in_shard(shard), 0, start + 2 + k);
    send_timed(lane, own_keys[1], 0, start + 5);
    send_timed(lane, own_keys[2], 0, start + 6);
    for (int k = 0; k < 14; k++)
      send_timed(lane, other_keys[k], 0, start + 7 + k);
    for (int f = 0; f < 6; f++)
      for (int k = 0; k < HEAD_FLOOD_KEYS; k++)
        send_timed((lane + 1 + f) % LANES, flood_keys[f][k], 0, start + 7 + k);
    wait_idle(500);
    expect_result(lane, 15, own_keys[1], 0, 0);
    expect_result(lane, 14, own_keys[2], 0, 0);
    if (result_latency(lane, 15) != HEAD_FIRST_LATENCY || result_latency(lane, 14) != HEAD_SECOND_LATENCY)
      fail($sformatf("bench: shard %0d, lane %0d: the held replies took %0d and %0d cycles, planned %0d and %0d",
                     shard, lane, result_latency(lane, 15), result_latency(lane, 14), HEAD_FIRST_LATENCY,
                     HEAD_SECOND_LATENCY));
    for (int f = 0; f < 6; f++)
      expect_result((lane + 1 + f) % LANES, 0, flood_keys[f][HEAD_FLOOD_KEYS - 1], 0, 0);
  endtask

  task automatic reply_orders();
    for (int shard = 0; shard < 8; shard++) begin
      held_used[shard] = 0;
      for (int k = 0; k < HELD_KEYS; k++) begin
        held_keys[shard][k] = random_key_in_shard(shard);
        send((shard + k) % LANES, held_keys[shard][k]);
      end
    end
    wait_idle(1000);
    for (int lane = 0; lane < LANES; lane++)
      for (int pointer = 0; pointer < 8; pointer++)
        for (int distance = 1; distance <= 5; distance++)
          reply_order(lane, pointer, distance);
  endtask

  task automatic test_collide();
    logic [63:0] key;
    logic [63:0] other [0:1];
    logic [63:0] lane_key [0:LANES-1];
    int mask;
    int base;
    int lane_a;
    int lane_b;
    int start;
    int full_sets [0:LANES-1];
    int hits_before;
    int hits_after;

    // merges on one lane, the same new key repeated before its reply
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[lane] = random_key();
      other[0] = random_key();
      other[1] = random_key();
      send(lane, lane_key[lane]);
      send(lane, lane_key[lane]);
      send(lane, lane_key[lane]);
      send(lane, other[0]);
      send(lane, lane_key[lane]);
      send(lane, other[1]);
      send(lane, lane_key[lane]);
    end
    wait_idle(300);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_result(lane, 6, lane_key[lane], 1, 0);
      expect_result(lane, 5, lane_key[lane], 0, 0);
      expect_result(lane, 4, lane_key[lane], 0, 0);
      expect_result(lane, 2, lane_key[lane], 0, 0);
      expect_result(lane, 0, lane_key[lane], 0, 0);
    end

    // one new key on two to eight lanes in one cycle
    for (int count = 2; count <= LANES; count++)
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        key = random_key();
        base = random_below(LANES);
        mask = 0;
        for (int k = 0; k < count; k++)
          mask |= 1 << ((base + k * (2 * repeat_index + 1)) % LANES);
        for (int lane = 0; lane < LANES; lane++)
          if (mask[lane])
            send(lane, key);
        wait_idle(200);
        expect_one_first(key, mask, 0);
      end

    // one new key on two or three lanes in nearby cycles
    for (int delay = 1; delay <= 8; delay++) begin
      key = random_key();
      lane_a = random_below(LANES);
      lane_b = (lane_a + 1 + random_below(LANES - 1)) % LANES;
      start = edge_now() + 3;
      send_timed(lane_a, key, 0, start);
      send_timed(lane_b, key, 0, start + delay);
      mask = (1 << lane_a) | (1 << lane_b);
      if (delay % 2 == 0) begin
        base = (lane_b + 1) % LANES;
        if (base == lane_a)
          base = (base + 1) % LANES;
        send_timed(base, key, 0, start + 2 * delay);
        mask |= 1 << base;
      end
      wait_idle(200);
      expect_one_first(key, mask, 0);
    end

    // a key repeated in the cycle its reply comes back, one lane at a time
    for (int gap = 0; gap <= 24; gap++) begin
      base = gap % LANES;
      key = random_key();
      send(base, key);
      send_gap(base, key, gap);
      wait_idle(200);
      expect_result(base, 1, key, 1, 0);
      expect_result(base, 0, key, 0, 0);
      check_repeat(base, gap);
      if (result_code(base, 0) != result_code(base, 1))
        fail($sformatf("lane %0d key %h repeated after %0d cycles: code %h then %h",
                       base, key, gap, result_code(base, 1), result_code(base, 0)));
    end

    // the same on every lane at once, each lane on its own shard so that no request is refused. A repeat
    // accepted ten or more cycles after the first key looks up at or after the first key's reply (edges 4
    // and 14) and counts as a hit, and an earlier one merges and counts as a miss.
    read_counter(HITS, hits_before);
    for (int gap = 0; gap <= 24; gap++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_key[lane] = random_key_in_shard(lane);
        send(lane, lane_key[lane]);
        send_gap(lane, lane_key[lane], gap);
      end
      wait_idle(300);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_result(lane, 1, lane_key[lane], 1, 0);
        expect_result(lane, 0, lane_key[lane], 0, 0);
        check_repeat(lane, gap);
      end
    end
    read_counter(HITS, hits_after);
    if (hits_after - hits_before != LANES * 16)
      fail($sformatf("repeats after 1 to 25 cycles on every lane: HITS rose by %0d, expected %0d",
                     hits_after - hits_before, LANES * 16));

    // an overflow reply in the cycle of the repeat: the repeat is a new request. Every lane has a full set
    // in its own shard, so no request is refused and each gap meets the same cycle of the reply.
    for (int lane = 0; lane < LANES; lane++) begin
      full_sets[lane] = claim_set_in_shard(lane);
      for (int k = 0; k < 4; k++)
        send((lane + 1 + k) % LANES, key_in_set(full_sets[lane]));
    end
    wait_idle(300);
    for (int gap = 0; gap <= 24; gap++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_key[lane] = key_in_set(full_sets[lane]);
        send(lane, lane_key[lane]);
        send_gap(lane, lane_key[lane], gap);
      end
      wait_idle(300);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_result(lane, 1, lane_key[lane], 0, 1);
        expect_result(lane, 0, lane_key[lane], 0, 1);
      end
    end

    // several shards reply to one lane in one cycle
    reply_orders();

    // after a clear, so that every set has room again: a head held through two rounds, then every pair of
    // shards
    write_control(32'h3);
    wait_not_ready(200);
    wait_ready(1000);
    forget_sets();
    for (int shard = 0; shard < 8; shard++)
      head_blocked(shard);
    for (int lane = 0; lane < LANES; lane++)
      for (int first = 0; first < 7; first++)
        for (int second = first + 1; second < 8; second++)
          reply_pair(lane, first, second);
    check_counters(-1);
  endtask

  // run: inserts
  task automatic test_inserts();
    logic [63:0] hit_key;
    logic [63:0] new_keys [0:3];
    logic [63:0] extra_key;
    int set_number;
    int hit_set;
    int lane;
    int helper;
    int reader;
    int shard;
    int spacing;
    int start;

    // review R4: two and three inserts to one set back to back, each group followed by a hit in the shard
    for (int count = 2; count <= 3; count++)
      for (int variant = 0; variant < 8; variant++) begin
        lane = variant % LANES;
        helper = (lane + 4) % LANES;
        shard = (variant + count) % 8;
        set_number = claim_set_in_shard(shard);
        hit_set = variant % 2 == 0 ? set_number : claim_set_in_shard(shard);
        hit_key = key_in_set(hit_set);
        send(helper, hit_key);
        if (hit_set != set_number)
          send(helper, key_in_set(set_number));
        wait_idle(100);
        for (int k = 0; k < count; k++) begin
          new_keys[k] = key_in_set(set_number);
          send(lane, new_keys[k]);
        end
        send(lane, hit_key);
        wait_idle(200);
        for (int k = 0; k < count; k++) begin
          expect_result(lane, count - k, new_keys[k], 1, 0);
          if (result_code(lane, count - k) != set_number * 4 + 1 + k)
            fail($sformatf("lane %0d insert %0d of %0d into shard %0d set %0d: code %h, expected way %0d",
                           lane, k, count, set_number / 256, set_number % 256, result_code(lane, count - k), k + 1));
        end
        expect_result(lane, 0, hit_key, 0, 0);

        // the stored keys from another lane, and one more key into the set
        extra_key = key_in_set(set_number);
        for (int k = 0; k < count; k++)
          send(helper, new_keys[k]);
        send(helper, extra_key);
        wait_idle(200);
        expect_result(helper, 0, extra_key, count == 3 ? 0 : 1, count == 3 ? 1 : 0);
      end

    // review R4: insert, hit, insert, hit in one set of every shard
    for (int variant = 0; variant < 8; variant++) begin
      lane = (variant * 3) % LANES;
      helper = (lane + 1) % LANES;
      set_number = claim_set_in_shard(variant);
      hit_key = key_in_set(set_number);
      send(helper, hit_key);
      wait_idle(100);
      for (int k = 0; k < 3; k++) begin
        new_keys[k] = key_in_set(set_number);
        send(lane, new_keys[k]);
        send(lane, hit_key);
      end
      wait_idle(200);
      for (int k = 0; k < 3; k++)
        expect_result(lane, 5 - 2 * k, new_keys[k], 1, 0);
    end

    // review R4: three lanes insert into one set of every shard in one cycle while a fourth hits it
    for (int variant = 0; variant < 8; variant++) begin
      set_number = claim_set_in_shard(variant);
      hit_key = key_in_set(set_number);
      send((variant + 3) % 4, hit_key);
      wait_idle(100);
      for (int k = 0; k < 3; k++) begin
        new_keys[k] = key_in_set(set_number);
        send((variant + k) % 4, new_keys[k]);
      end
      send(4 + (variant + 1) % 4, hit_key);
      wait_idle(200);
      for (int k = 0; k < 3; k++)
        expect_result((variant + k) % 4, 0, new_keys[k], 1, 0);
      expect_result(4 + (variant + 1) % 4, 0, hit_key, 0, 0);
    end

    // review R4: four new keys fill an empty set of every shard, one to three cycles apart, each looked up
    // from a second lane while its insert may still be unwritten, then a fifth key and lookups from a third
    for (int variant = 0; variant < 24; variant++) begin
      shard = variant % 8;
      spacing = 1 + variant / 8;
      lane = (shard + spacing) % LANES;
      helper = (lane + 3) % LANES;
      reader = (lane + 5) % LANES;
      set_number = claim_set_in_shard(shard);
      start = edge_now() + 2;
      for (int k = 0; k < 4; k++) begin
        new_keys[k] = key_in_set(set_number);
        send_timed(lane, new_keys[k], 0, start + k * spacing);
        send_timed(helper, new_keys[k], 0, start + (spacing == 1 ? 4 + k : k * spacing + 1));
      end
      extra_key = key_in_set(set_number);
      send_timed(lane, extra_key, 0, start + 4 * spacing + 4);
      wait_idle(200);
      for (int k = 0; k < 4; k++) begin
        expect_result(lane, 4 - k, new_keys[k], 1, 0);
        expect_result(helper, 3 - k, new_keys[k], 0, 0);
        if (result_code(lane, 4 - k) != set_number * 4 + k || result_code(helper, 3 - k) != set_number * 4 + k)
          fail($sformatf("shard %0d set %0d: new key %0d, %0d cycles apart, has code %h on lane %0d and %h on lane %0d",
                         shard, set_number % 256, k, spacing, result_code(lane, 4 - k), lane,
                         result_code(helper, 3 - k), helper));
      end
      expect_result(lane, 0, extra_key, 0, 1);
      for (int k = 0; k < 4; k++)
        send(reader, new_keys[k]);
      send(reader, extra_key);
      wait_idle(200);
      for (int k = 0; k < 4; k++)
        if (result_code(reader, 4 - k) != set_number * 4 + k)
          fail($sformatf("shard %0d set %0d: key %0d later returns code %h on lane %0d, expected way %0d",
                         shard, set_number % 256, k, result_code(reader, 4 - k), reader, k));
      expect_result(reader, 0, extra_key, 0, 1);
    end

    // keys into many sets at once, then looked up from other lanes
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 24; k++) begin
        lane_keys[l][k] = random_key();
        send(l, lane_keys[l][k]);
      end
    wait_idle(1000);
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 24; k++)
        send((l + 3) % LANES, lane_keys[l][k]);
    wait_idle(1000);
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 24; k++)
        expect_result((l + 3) % LANES, 23 - k, lane_keys[l][k], 0, 0);
    check_counters(-1);
  endtask

  // run: burst
  task automatic burst(input int lanes_mask, input bit one_shard, input int size);
    int hits_before;
    int hits_after;
    int lanes;
    int shard;
    lanes = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane]) begin
        lanes++;
        shard = random_below(8);
        for (int k = 0; k < size; k++) begin
          lane_keys[lane][k] = one_shard ? random_key_in_shard(shard) : random_key();
          send(lane, lane_keys[lane][k]);
        end
      end
    wait_idle(500);
    read_counter(HITS, hits_before);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane]) begin
        scoreboard.latency_limit[lane] = HIT_BOUND;
        for (int k = 0; k < size; k++)
          send(lane, lane_keys[lane][k]);
      end
    wait_idle(500);
    for (int lane = 0; lane < LANES; lane++) begin
      scoreboard.latency_limit[lane] = 0;
      if (lanes_mask[lane])
        for (int k = 0; k < size; k++)
          expect_result(lane, size - 1 - k, lane_keys[lane][k], 0, 0);
    end
    read_counter(HITS, hits_after);
    if (hits_after - hits_before != size * lanes)
      fail($sformatf("burst on lanes %b: HITS rose by %0d, expected %0d",
                     lanes_mask[7:0], hits_after - hits_before, size * lanes));
  endtask

  // a key with a chosen hash bit, and a key whose hash differs from it in that bit alone, in sets with room
  task automatic near_pair(input int bit_index, input bit bit_value, input int shard, output logic [63:0] key,
                           output logic [63:0] near);
    logic [63:0] value;
    logic [10:0] set_bits;
    int key_set;
    int near_set;
    int tries;
    tries = 0;
    do begin
      set_bits = shard * 256 + random_below(256);
      value = {fresh_tag(), set_bits[7:0], set_bits[10:8]};
      value[bit_index] = bit_value;
      key_set = {value[2:0], value[10:3]};
      value[bit_index] = !bit_value;
      near_set = {value[2:0], value[10:3]};
      tries++;
    end while ((key_set == near_set ? set_keys[key_set] != 0 : set_keys[key_set] >= 2 || set_keys[near_set] >= 2)
               && tries < 10000);
    near = scoreboard.key_of_hash(value);
    value[bit_index] = bit_value;
    key = scoreboard.key_of_hash(value);
    set_keys[key_set]++;
    set_keys[near_set]++;
  endtask

  logic [63:0] order_keys [0:LANES-1][0:71];
  int cached [0:LANES-1];

  // probe from the newest key back until one misses, one key per lane at a time
  task automatic count_cached(input int newest, input logic [7:0] lanes_mask);
    bit done [0:LANES-1];
    int index;
    for (int lane = 0; lane < LANES; lane++) begin
      cached[lane] = 0;
      done[lane] = !lanes_mask[lane];
    end
    for (int probe = 0; probe <= 24 && probe <= newest; probe++) begin
      index = newest - probe;
      for (int lane = 0; lane < LANES; lane++)
        if (!done[lane])
          send(lane, order_keys[lane][index]);
      wait_idle(200);
      for (int lane = 0; lane < LANES; lane++)
        if (!done[lane]) begin
          if (result_latency(lane, 0) <= HIT_BOUND)
            cached[lane]++;
          else
            done[lane] = 1;
        end
    end
  endtask

  logic [63:0] pair_key [0:LANES-1][0:127];
  logic [63:0] pair_near [0:LANES-1][0:127];

  // each pass is an extra key, then every pair's key and its near key. The fills go in blocks of the
  // cache depth, and the near keys of a block are looked up again before they can be evicted.
  task automatic fill_pairs(input int depth, input int passes);
    logic [63:0] fill_key [0:LANES-1];
    logic [63:0] near_keys [0:LANES-1][0:23];
    int near_count;
    int item;
    int in_block;
    near_count = 0;
    in_block = 0;
    for (int position = 0; position < passes * 257; position++) begin
      item = position % 257;
      for (int lane = 0; lane < LANES; lane++) begin
        if (item == 0)
          fill_key[lane] = random_key_in_shard(lane);
        else if (item % 2 == 1)
          fill_key[lane] = pair_key[lane][(item - 1) / 2];
        else begin
          fill_key[lane] = pair_near[lane][(item - 1) / 2];
          near_keys[lane][near_count] = fill_key[lane];
        end
        send(lane, fill_key[lane]);
      end
      if (item != 0 && item % 2 == 0)
        near_count++;
      in_block++;
      if (in_block == depth || position == passes * 257 - 1) begin
        wait_idle(300);
        for (int lane = 0; lane < LANES; lane++) begin
          scoreboard.latency_limit[lane] = HIT_BOUND;
          for (int k = 0; k < near_count; k++)
            send(lane, near_keys[lane][k]);
        end
        wait_idle(300);
        for (int lane = 0; lane < LANES; lane++)
          scoreboard.latency_limit[lane] = 0;
        near_count = 0;
        in_block = 0;
      end
    end
  endtask

  // review M2: after a clear, four lanes miss keys that the other four hold in the tables, with overflow
  // replies among the fills (each a further key of a full set). An overflow reply fills no entry and leaves
  // the victim pointer alone, so exactly the newest keys, as many as the cache holds, are cached afterwards
  // and hit. Variant 0 puts an overflow after each fill until the cache is one fill short of full. Variants
  // 1 and 2 miss A and E back to back and then B and C back to back, as the cache becomes full and once it
  // is full.
  task automatic overflow_fills(input int variant, input int tested_base, input int depth);
    logic [63:0] full_keys [0:LANES-1][0:23];
    logic [7:0] tested;
    int fills;
    int helper;
    int set_number;
    int hits_before;
    int hits_after;
    int hits_expected;
    fills = variant == 2 ? depth + 3 : depth + 1;
    tested = 8'h0f << tested_base;
    write_control(32'h3);
    wait_not_ready(200);
    wait_ready(1000);
    for (int lane = tested_base; lane < tested_base + 4; lane++) begin
      helper = (lane + 4) % LANES;
      set_number = claim_set_in_shard(lane);
      for (int k = 0; k < 4; k++)
        send(helper, key_in_set(set_number));
      for (int k = 0; k < depth; k++)
        full_keys[lane][k] = key_in_set(set_number);
      for (int k = 0; k < fills; k++) begin
        order_keys[lane][k] = random_key_in_shard(lane);
        send(helper, order_keys[lane][k]);
      end
    end
    wait_idle(500);
    for (int lane = tested_base; lane < tested_base + 4; lane++)
      for (int k = 0; k < fills; k++) begin
        send(lane, order_keys[lane][k]);
        if (variant == 0 && k < depth - 1)
          send(lane, full_keys[lane][k]);
        if (variant != 0 && k == fills - 3)
          send(lane, full_keys[lane][0]);
      end
    wait_idle(500);
    for (int lane = tested_base; lane < tested_base + 4; lane++)
      if (result_overflow(lane, 2) != 1)
        fail($sformatf("bench: lane %0d has no overflow result among its fills", lane));
    read_counter(HITS, hits_before);
    count_cached(fills - 1, tested);
    read_counter(HITS, hits_after);
    hits_expected = 0;
    for (int lane = tested_base; lane < tested_base + 4; lane++) begin
      hits_expected += cached[lane];
      if (cached[lane] != depth)
        fail($sformatf("lane %0d: %0d fills and overflows (variant %0d) left %0d newest keys cached, expected %0d",
                       lane, fills, variant, cached[lane], depth));
    end
    if (hits_after - hits_before != hits_expected)
      fail($sformatf("HITS rose by %0d over lookups of %0d cached keys", hits_after - hits_before, hits_expected));
  endtask

  task automatic test_burst();
    logic [63:0] pair [0:1];
    int depth;
    int size;

    // the cache depth, from the newest keys held after three times the largest depth in fills. Each lane
    // sends to its own shard and leaves three cycles between keys, so that no request is refused and the
    // fills come in the order of the keys.
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 72; k++) begin
        order_keys[lane][k] = random_key_in_shard(lane);
        send_gap(lane, order_keys[lane][k], 3);
      end
    wait_idle(2000);
    count_cached(71, 8'hff);
    depth = cached[0];
    $display("FIGURE cache_depth_entries %0d", depth);
    for (int lane = 0; lane < LANES; lane++)
      if (cached[lane] != depth || depth < 8 || depth > 24)
        fail($sformatf("lane %0d holds its %0d newest keys, lane 0 holds %0d, expected 8 to 24 on every lane",
                       lane, cached[lane], depth));

    // review R7: distinct misses on one lane after a reset, as many as the cache holds up to 16, then the
    // same keys again, all hits
    core_reset(CORE_RESET_EDGES);
    after_core_reset(1);
    forget_sets();
    size = depth < 16 ? depth : 16;
    burst(8'b0000_0001, 1, size);
    burst(8'b0000_0001, 0, size);
    burst(8'b0100_1000, 0, size);
    burst(8'b1111_1111, 1, size);

    // fill search: a key is filled while the key whose hash differs from it in one bit is cached, for every
    // bit and both of its values, and the filled key must hit. Each pass over the 128 pairs starts with one
    // extra fill, so the 257 fills of a pass move the cached key of a pair by five of the 12 entries, and in
    // 12 passes it meets every entry.
    for (int lane = 0; lane < LANES; lane++)
      for (int pair_index = 0; pair_index < 128; pair_index++) begin
        near_pair(pair_index / 2, pair_index % 2, lane, pair[0], pair[1]);
        pair_key[lane][pair_index] = pair[0];
        pair_near[lane][pair_index] = pair[1];
      end
    fill_pairs(depth, 12);

    for (int variant = 0; variant < 3; variant++) begin
      overflow_fills(variant, 0, depth);
      overflow_fills(variant, 4, depth);
    end

    // after a clear the victim pointer starts again at the first entry, so one fill more than the depth
    // leaves exactly the newest keys
    write_control(32'h3);
    wait_not_ready(200);
    wait_ready(1000);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k <= depth; k++) begin
        order_keys[lane][k] = random_key_in_shard(lane);
        send_gap(lane, order_keys[lane][k], 3);
      end
    wait_idle(500);
    count_cached(depth, 8'hff);
    for (int lane = 0; lane < LANES; lane++)
      if (cached[lane] != depth)
        fail($sformatf("lane %0d: %0d fills after a clear left %0d of the newest keys cached, expected %0d",
                       lane, depth + 1, cached[lane], depth));
    check_counters(-1);
  endtask

  // run: overflow
  localparam int OVERFLOW_VECTORS = 96;
  logic [95:0] overflow_vectors [0:OVERFLOW_VECTORS-1];

  task automatic test_overflow();
    logic [63:0] key;
    logic [12:0] code;
    logic [63:0] set_keys_list [0:5];
    int set_number;
    int lane;
    int firsts;
    int overflows;

    // review R8: sets filled to four keys one key at a time, then further keys, as the reference model gives
    scoreboard.require_file("tests/cases/overflow_keys.hex");
    $readmemh("tests/cases/overflow_keys.hex", overflow_vectors);
    for (int i = 0; i < OVERFLOW_VECTORS; i++)
      set_keys[scoreboard.set_of_key(overflow_vectors[i][95:32])] = 99;
    for (int i = 0; i < OVERFLOW_VECTORS; i++) begin
      lane = i % LANES;
      key = overflow_vectors[i][95:32];
      send(lane, key);
      wait_idle(100);
      expect_result(lane, 0, key, overflow_vectors[i][28], overflow_vectors[i][24]);
      code = overflow_vectors[i][12:0];
      if (result_code(lane, 0) != code)
        fail($sformatf("overflow vector %0d key %h: code %h, the reference model gives %h",
                       i, key, result_code(lane, 0), code));
    end

    // review R8: six new keys into one set from six lanes in one cycle, then again from other lanes
    for (int variant = 0; variant < 4; variant++) begin
      set_number = claim_set();
      for (int k = 0; k < 6; k++) begin
        set_keys_list[k] = key_in_set(set_number);
        send((variant + k) % LANES, set_keys_list[k]);
      end
      wait_idle(200);
      firsts = 0;
      overflows = 0;
      for (int k = 0; k < 6; k++) begin
        firsts += result_first((variant + k) % LANES, 0);
        overflows += result_overflow((variant + k) % LANES, 0);
      end
      if (firsts != 4 || overflows != 2)
        fail($sformatf("six new keys into one set: %0d first and %0d overflow results, expected 4 and 2",
                       firsts, overflows));
      for (int k = 0; k < 6; k++)
        send((variant + k + 2) % LANES, set_keys_list[k]);
      wait_idle(200);

      // an overflowed key repeated on one lane before its reply
      for (int k = 0; k < 6; k++)
        if (result_overflow((variant + k + 2) % LANES, 0)) begin
          for (int r = 0; r < 4; r++)
            send(variant, set_keys_list[k]);
          wait_idle(200);
          for (int r = 0; r < 4; r++)
            expect_result(variant, r, set_keys_list[k], 0, 1);
        end
    end
    check_counters(-1);
  endtask

  // run: clear
  // the sweep starts once the last key in flight has returned, so the lanes stay stopped for a sweep
  // and a few cycles more
  task automatic check_clear_length();
    wait_ready(1000);
    run(2);
    if (scoreboard.quiet_run_length > SWEEP_LIMIT)
      fail($sformatf("every lane stopped with no key in flight for %0d cycles of a clear, limit %0d",
                     scoreboard.quiet_run_length, SWEEP_LIMIT));
  endtask

  // eight keys per lane, few enough to stay cached, so no lane is held back by its misses
  task automatic clear_streams(input int shared_count);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 8; k++)
        stream_key[lane][k] = k < shared_count ? lane_keys[0][k] : lane_keys[lane][k];
      stream_index[lane] = random_below(8);
      stream_length[lane] = 8;
    end
  endtask

  // a clear written from idle with its setup phase at a falling edge of pclk, and the clear keys queued for
  // the edge key_offset after the first edge that follows the write's completion
  int clear_setup_edge;
  int clear_done_edges;
  int clear_fall_edges;
  logic [63:0] clear_keys [0:2];
  int clear_lanes [0:2];
  int clear_key_count;

  task automatic clear_with_keys(input int key_offset);
    int starts;
    @(negedge pclk);
    clear_setup_edge = edge_now();
    for (int k = 0; k < clear_key_count; k++)
      send_timed(clear_lanes[k], clear_keys[k], 0, clear_setup_edge + clear_done_edges + key_offset);
    starts = apb_starts;
    scoreboard.clear_written();
    fork
      apb_transfer(1, CONTROL, 32'h3, 1, 1);
      begin
        wait (apb_starts != starts);
        @(posedge pclk);
        @(posedge pclk);
        clear_done_edges = edge_now() + 1 - clear_setup_edge;
        while (key_ready !== 8'h00)
          tick();
        clear_fall_edges = edge_now() + 1 - clear_setup_edge;
      end
    join
  endtask

  task automatic test_clear();
    logic [31:0] status;
    logic [63:0] probe [0:LANES-1];
    int clears_before;
    int fall_edge;
    int done_edges;
    int fall_edges;
    int first_lane;
    bit early;

    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 24; k++)
        lane_keys[lane][k] = random_key();

    // review R6: a clear in mid-traffic, every lane valid in every cycle until key_ready falls
    // review R1: the same keys again after the clear, with first = 1 once more
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      clears_before = scoreboard.clears_applied;
      clear_streams(4);
      run(150 + random_below(60));
      #(random_below(100) * pclk_period / 100.0);
      write_control(32'h3);
      wait_not_ready(200);
      for (int lane = 0; lane < LANES; lane++)
        if (scoreboard.accept_streak[lane] < 4 || edge_now() - scoreboard.last_accept_edge[lane] > 3)
          fail($sformatf("bench: lane %0d did not accept a key in each of the last cycles before the clear",
                         lane));
      check_clear_length();
      run(200);
      stream_stop();
      wait_idle(500);
      if (scoreboard.clears_applied != clears_before + 1)
        fail($sformatf("clear %0d: the bench saw %0d clears", repeat_index,
                       scoreboard.clears_applied - clears_before));
    end

    // review R6: a clear while only one lane has misses in flight, for every lane in turn. The keys are in
    // the tables but not in the lane's cache, so a key encoded after the clear would return first = 1.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 40; k++) begin
        stream_key[lane][k] = random_key();
        send((lane + 1) % LANES, stream_key[lane][k]);
      end
      wait_idle(500);
      stream_index[lane] = 0;
      stream_length[lane] = 40;
      run(20 + random_below(20));
      write_control(32'h3);
      wait_not_ready(200);
      if (scoreboard.flight_count(lane) == 0)
        fail($sformatf("bench: no key in flight on lane %0d when key_ready fell", lane));
      stream_stop();
      wait_idle(1000);
      check_clear_length();
    end

    // review R1: keys cached and stored before a clear are new after it
    for (int lane = 0; lane < LANES; lane++) begin
      probe[lane] = lane_keys[lane][23];
      send(lane, probe[lane]);
    end
    wait_idle(200);
    write_control(32'h3);
    wait_not_ready(200);
    wait_ready(1000);
    for (int lane = 0; lane < LANES; lane++)
      send(lane, probe[lane]);
    wait_idle(200);
    for (int lane = 0; lane < LANES; lane++)
      expect_result(lane, 0, probe[lane], 1, 0);

    // review M1: a clear written while idle, with a key on three lanes in one cycle that moves from the first
    // edge after the write's completion to three edges after key_ready falls. A key accepted before the fall
    // returns against the old dictionary (one cached on its lane, one held in the table only, one new), and
    // after the clear each of the three is new again.
    clear_key_count = 0;
    wait_idle(200);
    clear_with_keys(0);
    wait_ready(1000);
    done_edges = clear_done_edges;
    fall_edges = clear_fall_edges;
    if (fall_edges <= done_edges)
      fail($sformatf("key_ready fell %0d edges after the clear was written, before the write completed", fall_edges));
    for (int offset = 0; offset <= fall_edges - done_edges + 3; offset++) begin
      first_lane = offset % LANES;
      clear_lanes[0] = first_lane;
      clear_lanes[1] = (first_lane + 3) % LANES;
      clear_lanes[2] = (first_lane + 5) % LANES;
      for (int k = 0; k < 3; k++)
        clear_keys[k] = random_key();
      send(clear_lanes[0], clear_keys[0]);
      send((first_lane + 6) % LANES, clear_keys[1]);
      wait_idle(200);
      clear_key_count = 3;
      clear_with_keys(offset);
      clear_key_count = 0;
      early = done_edges + offset < fall_edges;
      if (clear_done_edges != done_edges || clear_fall_edges != fall_edges)
        fail($sformatf("bench: write done after %0d and key_ready low after %0d edges, first %0d and %0d",
                       clear_done_edges, clear_fall_edges, done_edges, fall_edges));
      for (int k = 0; k < 3 && early; k++)
        if (scoreboard.last_accept_edge[clear_lanes[k]] != clear_setup_edge + done_edges + offset)
          fail($sformatf("bench: lane %0d took its key at edge %0d, not at edge %0d", clear_lanes[k],
                         scoreboard.last_accept_edge[clear_lanes[k]], clear_setup_edge + done_edges + offset));
      wait_ready(1000);
      wait_idle(300);
      expect_result(clear_lanes[0], 0, clear_keys[0], early ? 0 : 1, 0);
      expect_result(clear_lanes[1], 0, clear_keys[1], early ? 0 : 1, 0);
      expect_result(clear_lanes[2], 0, clear_keys[2], 1, 0);
      for (int k = 0; k < 3; k++)
        send(clear_lanes[k], clear_keys[k]);
      wait_idle(200);
      for (int k = 0; k < 3; k++)
        expect_result(clear_lanes[k], 0, clear_keys[k], early ? 1 : 0, 0);
    end

    // a second clear written during a clear
    clears_before = scoreboard.clears_applied;
    clear_streams(2);
    run(100);
    write_control(32'h3);
    wait_not_ready(200);
    fall_edge = edge_now();
    run(60);
    write_control(32'h3);
    wait_status_clear(0, 200);
    wait_ready(1000);
    if (edge_now() - fall_edge < 2 * 256)
      fail($sformatf("two clears held key_ready low for %0d cycles, less than two sweeps", edge_now() - fall_edge));
    stream_stop();
    wait_idle(500);
    if (scoreboard.clears_applied != clears_before + 2)
      fail($sformatf("two clears: the bench saw %0d", scoreboard.clears_applied - clears_before));

    // a clear written with enable 0 is performed, and key_ready stays low
    for (int lane = 0; lane < LANES; lane++) begin
      probe[lane] = lane_keys[lane][5];
      send(lane, probe[lane]);
    end
    wait_idle(200);
    write_control(32'h0);
    wait_not_ready(50);
    write_control(32'h2);
    apb_read(STATUS, status);
    if (!status[0])
      fail("STATUS.busy clear right after a clear was written");
    wait_status_clear(0, 200);
    run(100);
    if (key_ready !== 8'h00)
      fail($sformatf("key_ready %b after a clear with enable 0", key_ready));
    read_expect(CONTROL, 32'h0);
    write_control(32'h1);
    wait_ready(50);
    for (int lane = 0; lane < LANES; lane++)
      send(lane, probe[lane]);
    wait_idle(200);
    for (int lane = 0; lane < LANES; lane++)
      expect_result(lane, 0, probe[lane], 1, 0);

    // STATUS.busy and counter reads during a clear
    clear_streams(0);
    run(100);
    write_control(32'h3);
    wait_not_ready(200);
    stream_stop();
    apb_read(STATUS, status);
    if (!status[0])
      fail("STATUS.busy clear while key_ready is low for a clear");
    wait_drained(200);
    check_counters(-1);
    wait_ready(1000);

    // CONTROL written during a clear: enable 0 holds key_ready low after it
    clear_streams(4);
    run(100);
    write_control(32'h3);
    wait_not_ready(200);
    write_control(32'h0);
    wait_status_clear(0, 200);
    repeat (100) begin
      tick();
      if (key_ready !== 8'h00)
        fail($sformatf("key_ready %b after a clear during which enable was written 0", key_ready));
    end
    write_control(32'h1);
    wait_ready(50);
    run(100);
    stream_stop();
    wait_idle(500);
    check_counters(-1);
  endtask

  // run: registers
  task automatic unmapped_access(input logic [11:0] address);
    apb_transfer(0, address, 0, 0, 0);
    if (!apb_error || apb_read_data !== 0 || apb_aborted)
      fail($sformatf("read of unmapped %h: pslverr %0d data %h, expected 1 and 0", address, apb_error, apb_read_data));
    apb_transfer(1, address, 32'h0, 0, 0);
    if (!apb_error || apb_aborted)
      fail($sformatf("write of unmapped %h: no pslverr", address));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [63:0] overflow_keys [0:5];
    int set_number;
    int keys_before;
    int hits_before;

    // reset values and the fixed register
    read_expect(ID, ID_VALUE);
    read_expect(CONTROL, 32'h1);
    read_expect(STATUS, 32'h0);
    count_clear();
    read_expect(KEYS, 0);
    read_expect(HITS, 0);
    read_expect(MISSES, 0);
    read_expect(FIRSTS, 0);
    read_expect(OVERFLOWS, 0);

    // read-only registers ignore writes without an error
    apb_write(ID, 32'h0);
    apb_write(STATUS, 32'hffff_ffff);
    apb_write(KEYS, 32'h1234);
    apb_write(HITS, 32'h1234);
    apb_write(MISSES, 32'h1234);
    apb_write(FIRSTS, 32'h1234);
    apb_write(OVERFLOWS, 32'h1234);
    read_expect(ID, ID_VALUE);
    read_expect(STATUS, 32'h0);
    read_expect(KEYS, 0);
    read_expect(OVERFLOWS, 0);

    // unmapped addresses
    unmapped_access(12'h00C);
    unmapped_access(12'h024);
    unmapped_access(12'h028);
    unmapped_access(12'h03C);
    unmapped_access(12'h040);
    unmapped_access(12'h100);
    unmapped_access(12'h800);
    unmapped_access(12'hFFC);
    read_expect(CONTROL, 32'h1);
    if (key_ready !== 8'hff)
      fail("key_ready fell after writes to unmapped addresses");

    // clear and count_clear read 0
    write_control(32'h5);
    read_expect(CONTROL, 32'h1);
    wait_status_clear(1, 50);
    scoreboard.zero_counts();

    // counters against known hits, misses and overflows
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 3; k++) begin
        lane_keys[lane][k] = random_key();
        send(lane, lane_keys[lane][k]);
      end
    wait_idle(200);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 3; k++)
        send(lane, lane_keys[lane][k]);
    wait_idle(200);
    set_number = claim_set();
    for (int k = 0; k < 6; k++) begin
      overflow_keys[k] = key_in_set(set_number);
      send(k, overflow_keys[k]);
      wait_idle(100);
    end
    check_counters(24);
    read_expect(KEYS, 54);
    read_expect(MISSES, 30);
    read_expect(FIRSTS, 28);
    read_expect(OVERFLOWS, 2);

    // enable 0 stops every lane, and accepted keys complete
    for (int lane = 0; lane < LANES; lane++) begin
      stream_key[lane][0] = lane_keys[lane][0];
      stream_key[lane][1] = random_key();
      stream_key[lane][2] = lane_keys[(lane + 1) % LANES][1];
      stream_index[lane] = 0;
      stream_length[lane] = 3;
    end
    run(50);
    write_control(32'h0);
    read_expect(CONTROL, 32'h0);
    wait_not_ready(50);
    wait_drained(200);
    keys_before = scoreboard.keys_count;
    run(100);
    if (key_ready !== 8'h00 || scoreboard.keys_count != keys_before)
      fail("keys accepted while enable is 0");
    check_counters(-1);
    write_control(32'h1);
    wait_ready(50);
    run(50);

    // counter reads during traffic
    check_counter_in_flight(KEYS);
    check_counter_in_flight(FIRSTS);
    check_counter_in_flight(OVERFLOWS);
    check_counter_in_flight(HITS);
    check_counter_in_flight(MISSES);

    // count_clear during traffic, then exact counts again from an idle clear
    write_control(32'h5);
    wait_status_clear(1, 50);
    apb_read(KEYS, value);
    if (value > 8 * 200)
      fail($sformatf("KEYS reads %0d soon after a count_clear", value));
    stream_stop();
    wait_idle(300);
    count_clear();
    read_counter(HITS, hits_before);
    if (hits_before != 0)
      fail($sformatf("HITS reads %0d after count_clear", hits_before));
    for (int lane = 0; lane < LANES; lane++)
      send(lane, lane_keys[lane][0]);
    wait_idle(200);
    check_counters(8);

    // a dictionary clear leaves the counters alone
    write_control(32'h3);
    wait_status_clear(0, 200);
    check_counters(8);
  endtask

  // run: resets
  task automatic traffic_start(input int fresh_percent);
    traffic_fresh_percent = fresh_percent;
    traffic_profile();
    traffic_on = 1;
  endtask

  task automatic after_core_reset(input bit timed);
    wait_core_ready();
    if (timed && scoreboard.sweep_length > SWEEP_LIMIT)
      fail($sformatf("key_ready rose %0d cycles after the core reset, limit %0d", scoreboard.sweep_length,
                     SWEEP_LIMIT));
    wait_status_clear(0, 200);
    scoreboard.settle();
  endtask

  task automatic send_pool_keys();
    for (int lane = 0; lane < LANES; lane++)
      send(lane, pool[random_below(pool_size)]);
  endtask

  task automatic sweep_core_reset_over_read(input int offset);
    logic [31:0] value;
    bit error;
    bit aborted;
    int expected;
    int starts;
    if (scoreboard.keys_count == 0)
      send_pool_keys();
    wait_idle(200);
    expected = scoreboard.keys_count;
    starts = apb_starts;
    fork
      begin
        apb_transfer(0, KEYS, 0, 0, 0);
        value = apb_read_data;
        error = apb_error;
        aborted = apb_aborted;
      end
      begin
        wait (apb_starts != starts);
        repeat (offset)
          @(posedge clk);
        #(clk_period * 0.6);
        core_reset(CORE_RESET_EDGES);
        send_pool_keys();
      end
    join
    if (aborted || error || (value != 0 && value != expected))
      fail($sformatf("KEYS read with a core reset %0d cycles into it: %0d, expected 0 or %0d",
                     offset, value, expected));
    after_core_reset(1);
    wait_idle(200);
    if (scoreboard.keys_count != 8)
      fail($sformatf("bench: %0d keys after the core reset", scoreboard.keys_count));
  endtask

  task automatic sweep_core_reset_over_clear(input int offset);
    int starts;
    if (scoreboard.keys_count == 0)
      send_pool_keys();
    wait_idle(200);
    starts = apb_starts;
    fork
      write_control(32'h3);
      begin
        wait (apb_starts != starts);
        repeat (offset)
          @(posedge clk);
        #(clk_period * 0.6);
        core_reset(CORE_RESET_EDGES);
      end
    join
    after_core_reset(0);
    send_pool_keys();
    wait_idle(200);
  endtask

  task automatic apb_reset_after(input int starts, input int offset, input logic [11:0] address,
                                 input logic [31:0] expected);
    wait (apb_starts != starts);
    #(offset * pclk_period / 2.0 + 1.3);
    apb_reset(APB_RESET_CYCLES);
    first_access_after_apb_reset(address, expected);
  endtask

  task automatic sweep_apb_reset_over_read(input int offset);
    logic [31:0] value;
    bit error;
    bit aborted;
    int starts;
    send_pool_keys();
    wait_idle(200);
    starts = apb_starts;
    fork
      begin
        apb_transfer(0, KEYS, 0, 0, 0);
        value = apb_read_data;
        error = apb_error;
        aborted = apb_aborted;
      end
      apb_reset_after(starts, offset, KEYS, scoreboard.keys_count);
    join
    if (!aborted && (error || value != scoreboard.keys_count))
      fail($sformatf("KEYS read with presetn %0d half cycles into it: %0d, expected %0d",
                     offset, value, scoreboard.keys_count));
  endtask

  logic [63:0] probe_key;

  task automatic sweep_apb_reset_over_clear(input int offset);
    int starts;
    send(0, probe_key);
    wait_idle(200);
    starts = apb_starts;
    scoreboard.clear_written();
    fork
      apb_transfer(1, CONTROL, 32'h3, 0, 0);
      apb_reset_after(starts, offset, CONTROL, 32'h1);
    join
    wait_status_clear(0, 200);
    wait_core_ready();

    // the probe tells the scoreboard whether the clear was taken
    send(0, probe_key);
    wait_idle(200);
    scoreboard.settle();
  endtask

  task automatic test_resets();
    int read_length;
    int start_edge;
    int starts;
    int keys_before;
    int results_before;
    logic [31:0] value;

    build_pool(2, 60);

    // core reset alone in mid-traffic, at its minimum length, from a random start
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      traffic_start(5);
      run(100 + random_below(400));
      #(random_below(100) * clk_period / 100.0);
      core_reset(CORE_RESET_EDGES);
      after_core_reset(1);
      run(100);
      traffic_stop();
      wait_idle(500);
      check_counters(-1);
    end

    // presetn alone in mid-traffic: the core keeps encoding and counting
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      traffic_start(5);
      traffic_gap_percent[0] = 0;
      run(100 + random_below(300));
      #(random_below(100) * pclk_period / 100.0);
      if (repeat_index == 2)
        write_control(32'h0);
      @(negedge pclk);
      keys_before = scoreboard.keys_count;
      results_before = scoreboard.results_count;
      apb_reset(APB_RESET_CYCLES);
      if (repeat_index < 2 && (scoreboard.keys_count == keys_before || scoreboard.results_count == results_before))
        fail($sformatf("%0d keys accepted and %0d results returned during presetn",
                       scoreboard.keys_count - keys_before, scoreboard.results_count - results_before));
      first_access_after_apb_reset(CONTROL, 32'h1);
      wait_ready(100);
      run(100);
      traffic_stop();
      wait_idle(500);
      check_counters(-1);
    end

    // both resets together, each at its minimum length
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      traffic_start(5);
      run(100 + random_below(300));
      #(random_below(100) * clk_period / 100.0);
      fork
        core_reset(CORE_RESET_EDGES);
        begin
          apb_reset(APB_RESET_CYCLES);
          first_access_after_apb_reset(ID, ID_VALUE);
        end
      join
      after_core_reset(1);
      run(100);
      traffic_stop();
      wait_idle(500);
      check_counters(-1);
    end

    // the length of a counter read, from its setup phase to its completion
    starts = apb_starts;
    fork
      apb_read(KEYS, value);
      begin
        wait (apb_starts != starts);
        start_edge = edge_now();
      end
    join
    read_length = edge_now() - start_edge;
    $display("FIGURE counter_read_cycles %0d", read_length);

    // core reset started in each clk cycle of a counter read and of the 20 after it, then over a clear
    // request, in each of its first 25 cycles and every fifth cycle after
    for (int offset = 0; offset <= read_length + 20; offset++)
      sweep_core_reset_over_read(offset);
    for (int offset = 0; offset <= read_length + 20; offset += offset < 25 ? 1 : 5)
      sweep_core_reset_over_clear(offset);

    // presetn started in each half cycle of a counter read, then of a clear request
    for (int offset = 0; offset <= 2 * (read_length / 10) + 4; offset++)
      sweep_apb_reset_over_read(offset);
    probe_key = random_key();
    for (int offset = 0; offset <= 2 * (read_length / 10) + 4; offset++)
      sweep_apb_reset_over_clear(offset);

    check_counters(-1);
  endtask

  // run: starve
  // the lane under test has one key in flight at a time. Its miss is taken at edge 17, each refusal moves
  // its request from the request register at edge 5 to a retry at edge 10, and the fairness rule allows
  // one refusal plus one more for each of the two other lanes that ask, so the bound is 17 + 3 * 5 cycles.
  localparam int STARVE_BOUND = 32;
  localparam int STARVE_KEYS = 114;
  logic [63:0] starve_keys [0:STARVE_KEYS-1];

  // a key of the reference model's list moved to another shard, with its set and tag kept
  function automatic logic [63:0] starve_key(input int index, input int shard);
    logic [63:0] value;
    logic [2:0] shard_bits;
    shard_bits = shard[2:0];
    value = scoreboard.key_hash(starve_keys[index]);
    value[2:0] = shard_bits;
    return scoreboard.key_of_hash(value);
  endfunction

  // the two lanes before the lane under test miss on the shard in turn, with a key every period cycles and
  // the second offset cycles after the first, and the shard has last granted the first of them
  task automatic starve_case(input int shard, input int lane, input int period, input int offset,
                             input int first_key, input int keys);
    int results;
    int rival [0:1];
    rival[0] = (lane + 6) % LANES;
    rival[1] = (lane + 7) % LANES;
    send(rival[0], starve_key(112 + first_key % 2, shard));
    wait_idle(100);
    for (int k = 0; k < 40; k++) begin
      stream_key[rival[0]][k] = starve_key(k, shard);
      stream_key[rival[1]][k] = starve_key(40 + k, shard);
    end
    lane_period[rival[0]] = period;
    lane_phase[rival[0]] = 0;
    lane_period[rival[1]] = period;
    lane_phase[rival[1]] = offset;
    stream_length[rival[0]] = 40;
    stream_length[rival[1]] = 40;
    run(40);
    scoreboard.latency_reset();
    scoreboard.latency_limit[lane] = STARVE_BOUND;
    results = scoreboard.lane_results[lane];
    for (int k = 0; k < keys; k++) begin
      send(lane, starve_key(first_key + k, shard));
      wait_results(lane, results + k + 1, 4 * STARVE_BOUND);
    end
    stream_stop();
    wait_idle(500);
    scoreboard.latency_limit[lane] = 0;
    lane_timing_reset();
  endtask

  task automatic test_starve();
    int starve_period [6] = '{2, 3, 5, 5, 5, 5};
    int starve_offset [6] = '{1, 1, 1, 2, 3, 4};
    scoreboard.require_file("tests/cases/starve_keys.hex");
    $readmemh("tests/cases/starve_keys.hex", starve_keys);

    // every shard holds the keys, each shard's stored by a lane that plays no part in its cases
    for (int k = 0; k < STARVE_KEYS; k++)
      for (int shard = 0; shard < 8; shard++)
        send((shard + 4) % LANES, starve_key(k, shard));
    wait_idle(2000);

    // review S1: lane 0 on shard 5 against lanes 6 and 7. A refused lane asks again five cycles later, so
    // streams with a key every fifth cycle, lane 7 one to four cycles after lane 6, meet a retry of lane 0
    // in the same cycle as lane 7 after a grant to lane 6.
    for (int variant = 0; variant < 6; variant++) begin
      starve_case(5, 0, starve_period[variant], starve_offset[variant], 80 + 16 * (variant % 2), 16);
      if (variant < 2)
        $display("FIGURE starve_every_%0d_lane0_max_latency_cycles %0d", starve_period[variant],
                 scoreboard.lane_latency_max[0]);
      else
        $display("FIGURE starve_every_5_offset_%0d_lane0_max_latency_cycles %0d", starve_offset[variant],
                 scoreboard.lane_latency_max[0]);
    end

    // the same with every lane under test on the shard of its own number, at the two offsets at which a
    // lane that never joins the waiting set is starved
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 1; offset <= 4; offset += 3)
        starve_case(lane, lane, 5, offset, 80 + 4 * offset, 4);
    check_counters(-1);
  endtask

  // run: random
  task automatic test_random();
    int event_kind;
    int phases;
    logic [63:0] key;

    build_pool(4, 72);
    phases = 24;
    for (int phase = 0; phase < phases; phase++) begin
      traffic_start(random_below(3) == 0 ? 20 : 3);
      run(150 + random_below(450));
      event_kind = random_below(14);
      case (event_kind)
        0, 1: begin
          write_control(32'h3);
        end
        2: begin
          write_control(32'h0);
          run(50 + random_below(150));
          write_control(32'h1);
        end
        3: begin
          check_counter_in_flight(KEYS);
          check_counter_in_flight(FIRSTS);
          check_counter_in_flight(OVERFLOWS);
        end
        4: begin
          traffic_stop();
          wait_idle(1000);
          check_counters(-1);
        end
        5: begin
          traffic_stop();
          wait_idle(1000);
          count_clear();
        end
        6: begin
          wait (scoreboard.pending_clears == 0);
          #(random_below(100) * clk_period / 100.0);
          core_reset(CORE_RESET_EDGES + random_below(8));
          after_core_reset(1);
        end
        7: begin
          wait (scoreboard.pending_clears == 0);
          #(random_below(100) * pclk_period / 100.0);
          @(negedge pclk);
          apb_reset(APB_RESET_CYCLES + random_below(3));
          first_access_after_apb_reset(CONTROL, 32'h1);
        end
        8: begin
          traffic_stop();
          wait_idle(1000);
          write_control(32'h0);
          write_control(32'h2);
          wait_status_clear(0, 200);
          write_control(32'h1);
          wait_ready(100);
        end
        9: begin
          traffic_stop();
          wait_idle(1000);
          key = random_key();
          for (int lane = 0; lane < LANES; lane++)
            if (random_below(2) == 0)
              send(lane, key);
        end
        10: begin
          write_control(32'h3);
          run(random_below(300));
          write_control(32'h3);
        end
        11: begin
          write_control(32'h3);
          run(20 + random_below(200));
          write_control(32'h0);
          run(100 + random_below(300));
          write_control(32'h1);
        end
        default: ;
      endcase
    end
    traffic_stop();
    wait (scoreboard.pending_clears == 0);
    wait_idle(2000);
    wait_status_clear(0, 200);
    check_counters(-1);
  endtask

  // run: merge
  // Edges from the plan's hit and miss tables. A key accepted at port edge e searches the local cache and
  // the PMT in the cycle that ends at edge e + 4. The reply of a new key K accepted at edge 0 is in the
  // lane's reply flop at edge 13 and fills the ROB and the cache in the cycle that ends at edge 14. A repeat
  // of K at edge 8 or before therefore merges into K's PMT entry and waits, one at edge 9 merges and is
  // completed as the write register writes it, one at edge 10 searches in the reply's cycle (a bypass hit)
  // and one at edge 11 or later hits the cache. After an overflow reply the repeats from edge 10 on request
  // again, and the repeat at edge 11 of the first pass merges into the entry of the one at edge 10.
  // Each group caches four new hit keys just before K, so K's fill, which evicts the oldest cache entry,
  // never evicts one of them, and HITS counts every hit key and, after a reply that is not an overflow,
  // every repeat from edge 10 on.
  localparam int MERGE_SPAN = 14;
  localparam int MERGE_FIRST_LATENCY = 17;
  localparam int MERGE_HIT_KEYS = 4;
  localparam int MERGE_LIMIT = 300;
  localparam int MERGE_ROB_ENTRIES = 32;

  logic [63:0] merge_hit_keys [0:LANES-1][0:MERGE_HIT_KEYS-1];
  int merge_full_sets [0:LANES-1];
  int merge_hits;

  function automatic int result_accept(input int lane, input int back);
    return scoreboard.log_accept[lane][scoreboard.log_index(lane, back)];
  endfunction

  task automatic merge_wait();
    int edges;
    edges = 0;
    while (!lanes_idle()) begin
      tick();
      edges++;
      if (edges == MERGE_LIMIT)
        scoreboard.hang($sformatf("merge: %0d keys still in flight after %0d cycles", scoreboard.inflight, edges));
    end
  endtask

  // K at offset 0 and at the offsets of repeat_mask, cached keys at the other offsets, one key per edge
  task automatic merge_group(input logic [7:0] lanes_mask, input int repeat_mask, input bit overflow);
    logic [63:0] key [0:LANES-1];
    logic [63:0] sent_key [0:LANES-1][0:MERGE_SPAN-1];
    bit is_key;
    int start;
    int sent;
    int back;
    int hit_index;
    int hits;
    int hits_expected;

    // new hit keys, cached
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane])
        for (int k = 0; k < MERGE_HIT_KEYS; k++) begin
          merge_hit_keys[lane][k] = random_key();
          send(lane, merge_hit_keys[lane][k]);
        end
    merge_wait();

    // one key per edge on every lane of the mask
    scoreboard.mark_counts();
    start = edge_now() + 4;
    sent = 0;
    hits_expected = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane]) begin
        key[lane] = overflow ? key_in_set(merge_full_sets[lane]) : random_key_in_shard(lane);
        hit_index = 0;
        for (int offset = 0; offset < MERGE_SPAN; offset++) begin
          if (offset == 0 || repeat_mask[offset]) begin
            sent_key[lane][offset] = key[lane];
            if (offset >= 10 && !overflow)
              hits_expected++;
          end else begin
            sent_key[lane][offset] = merge_hit_keys[lane][hit_index % MERGE_HIT_KEYS];
            hit_index++;
            hits_expected++;
          end
          send_timed(lane, sent_key[lane][offset], 0, start + offset);
          sent++;
        end
      end
    merge_wait();
    run(8);
    scoreboard.check_counts(sent);
    read_counter(HITS, hits);
    if (hits - merge_hits != hits_expected)
      fail($sformatf("lanes %b, repeats %b, overflow %0d: HITS rose by %0d, expected %0d", lanes_mask,
                     repeat_mask[MERGE_SPAN-1:0], overflow, hits - merge_hits, hits_expected));
    merge_hits = hits;

    // results in order, K and its repeats with one code
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane]) begin
        for (int offset = 0; offset < MERGE_SPAN; offset++) begin
          back = MERGE_SPAN - 1 - offset;
          is_key = offset == 0 || repeat_mask[offset];
          if (result_accept(lane, back) != start + offset)
            fail($sformatf("bench: lane %0d key %0d accepted at edge %0d, planned %0d",
                           lane, offset, result_accept(lane, back), start + offset));
          if (!is_key)
            expect_result(lane, back, sent_key[lane][offset], 0, 0);
          else if (overflow)
            expect_result(lane, back, key[lane], 0, 1);
          else begin
            expect_result(lane, back, key[lane], offset == 0, 0);
            if (result_code(lane, back) != result_code(lane, MERGE_SPAN - 1))
              fail($sformatf("lane %0d key %h at offset %0d: code %h, the first occurrence %h", lane, key[lane],
                             offset, result_code(lane, back), result_code(lane, MERGE_SPAN - 1)));
          end
        end

        // the edges above hold only for a reply on time
        if (result_latency(lane, MERGE_SPAN - 1) != MERGE_FIRST_LATENCY)
          fail($sformatf("lane %0d key %h: new key took %0d cycles, the plan gives %0d without contention",
                         lane, key[lane], result_latency(lane, MERGE_SPAN - 1), MERGE_FIRST_LATENCY));
      end
  endtask

  task automatic test_merge();
    logic [7:0] lanes_mask;

    // a full set in every lane's own shard
    for (int lane = 0; lane < LANES; lane++) begin
      merge_full_sets[lane] = claim_set_in_shard(lane);
      for (int k = 0; k < 4; k++)
        send((lane + 1 + k) % LANES, key_in_set(merge_full_sets[lane]));
    end
    merge_wait();
    read_counter(HITS, merge_hits);

    // each lane alone, then all lanes at once, each on its own shard
    for (int overflow = 0; overflow < 2; overflow++)
      for (int mode = 0; mode <= LANES; mode++) begin
        lanes_mask = mode < LANES ? 8'h01 << mode : 8'hff;
        merge_group(lanes_mask, (1 << 8) | (1 << 9) | (1 << 10) | (1 << 11), overflow[0]);
        for (int repeat_edge = 6; repeat_edge <= 13; repeat_edge++)
          merge_group(lanes_mask, 1 << repeat_edge, overflow[0]);
      end

    // the overflow reply meets the write register at every ROB slot of every lane, since each slot has its
    // own write logic. One new key before each group makes 19 keys a group, which steps edge 9 through all 32.
    for (int shift = 0; shift < MERGE_ROB_ENTRIES; shift++) begin
      for (int lane = 0; lane < LANES; lane++)
        send(lane, random_key_in_shard(lane));
      merge_group(8'hff, (1 << 8) | (1 << 9) | (1 << 10) | (1 << 11), 1);
    end
    check_counters(-1);
  endtask

  // the hash of the bench against the reference model
  localparam int HASH_VECTORS = 64;
  logic [127:0] hash_vectors [0:HASH_VECTORS-1];

  task automatic check_hash();
    scoreboard.require_file("tests/cases/hash_check.hex");
    $readmemh("tests/cases/hash_check.hex", hash_vectors);
    for (int i = 0; i < HASH_VECTORS; i++) begin
      if (scoreboard.key_hash(hash_vectors[i][127:64]) != hash_vectors[i][63:0])
        fail($sformatf("bench hash of %h differs from the reference model", hash_vectors[i][127:64]));
      if (scoreboard.key_of_hash(hash_vectors[i][63:0]) != hash_vectors[i][127:64])
        fail($sformatf("bench inverse of %h differs from the reference model", hash_vectors[i][63:0]));
    end
  endtask

  // each run in its own process, which keeps every generated function small
  bit test_started = 0;
  bit test_done = 0;

  // a number, since a string compare in a wait or a case statement is mistranslated by some simulators
  int run_index = 0;

  function automatic int run_number(input string name);
    if (name == "workload")
      return 1;
    if (name == "latency")
      return 2;
    if (name == "collide")
      return 3;
    if (name == "inserts")
      return 4;
    if (name == "burst")
      return 5;
    if (name == "overflow")
      return 6;
    if (name == "clear")
      return 7;
    if (name == "registers")
      return 8;
    if (name == "resets")
      return 9;
    if (name == "starve")
      return 10;
    if (name == "random")
      return 11;
    if (name == "merge")
      return 12;
    return 0;
  endfunction

  initial begin
    wait (test_started && run_index == 1);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 2);
    test_latency();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 3);
    test_collide();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 4);
    test_inserts();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 5);
    test_burst();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 6);
    test_overflow();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 7);
    test_clear();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 8);
    test_registers();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 9);
    test_resets();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 10);
    test_starve();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 11);
    test_random();
    test_done = 1;
  end

  initial begin
    wait (test_started && run_index == 12);
    test_merge();
    test_done = 1;
  end

  // watchdog, in cycles of clk
  always @(negedge clk)
    if (scoreboard.cycle > cycle_limit) begin
      $display("ERROR watchdog: run %s passed %0d cycles", test_name, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    rst_n = 0;
    presetn = 0;
    key_valid = 0;
    key_data = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    tag_serial = 0;
    traffic_on = 0;
    traffic_fresh_percent = 0;
    pool_size = 0;
    test_started = 0;
    test_done = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      queue_head[lane] = 0;
      queue_tail[lane] = 0;
      idle_edges[lane] = 0;
      stream_length[lane] = 0;
      stream_index[lane] = 0;
      from_queue[lane] = 0;
      traffic_gap_percent[lane] = 100;
    end
    lane_timing_reset();
    forget_sets();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    if (random_state == 0)
      random_state = 1;
    run_index = run_number(test_name);
    cycle_limit = 15000;
    if (run_index == 1 || run_index == 9)
      cycle_limit = 70000;
    if (run_index == 11)
      cycle_limit = 40000;
    if (run_index == 5 || run_index == 7)
      cycle_limit = 25000;
    if (run_index == 3)
      cycle_limit = 40000;
    if (run_index == 12)
      cycle_limit = 40000;

    // both resets from time zero, longer than their minimums
    #(clk_period * 20.3);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    check_hash();
    wait_core_ready();
    run(10);

    if (run_index == 0) begin
      fail($sformatf("unknown run %s", test_name));
      test_done = 1;
    end
    test_started = 1;
    wait (test_done);

    traffic_stop();
    stream_stop();
    wait_idle(2000);
    run(20);
    $display("FIGURE cycles %0d", scoreboard.cycle);
    if (scoreboard.errors != 0)
      $display("BENCH FAIL with %0d errors", scoreboard.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
