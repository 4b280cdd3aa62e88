`timescale 1ns/1ps

module denc_tb_scoreboard (
  input logic         clk,
  input logic         rst_n,
  input logic         presetn,
  input logic [7:0]   key_valid,
  input logic [511:0] key_data,
  input logic [7:0]   key_ready,
  input logic [7:0]   code_valid,
  input logic [103:0] code_value,
  input logic [7:0]   code_first,
  input logic [7:0]   code_overflow
);

  localparam int LANES = 8;
  localparam int FLIGHT = 128;
  localparam int CODES = 8192;
  localparam int SETS = 2048;
  localparam int OVERFLOW_RECORDS = 4096;
  localparam int LOG = 64;
  localparam int HISTORY = 512;
  localparam int ERROR_LIMIT = 10;

  // edges counted from the first edge at which rst_n is seen low
  localparam int READY_LOW_EDGE = 4;
  localparam int FLUSH_EDGE = 8;
  localparam int SWEEP_EDGES = 256;

  // first clear seen after this many quiet edges, each further one after a whole sweep more
  localparam int QUIET_FIRST = 200;
  localparam int QUIET_NEXT = 256;

  logic [63:0] matrix [0:127];

  // a variable bound keeps the hash loops rolled where the functions are inlined
  int hash_bits;

  int cycle;
  bit started;
  int errors;

  // keys in flight, per lane in order of acceptance
  logic [63:0] flight_key [0:LANES-1][0:FLIGHT-1];
  int flight_edge [0:LANES-1][0:FLIGHT-1];
  int flight_head [0:LANES-1];
  int flight_tail [0:LANES-1];
  int inflight;

  // dictionary since the last clear or core reset, indexed by code
  logic [63:0] entry_key [0:CODES-1];
  bit entry_valid [0:CODES-1];
  int entry_firsts [0:CODES-1];
  bit set_touched [0:SETS-1];
  int touched_list [0:SETS-1];
  int touched_count;

  // overflow results waiting for the drained check
  logic [63:0] overflow_key [0:OVERFLOW_RECORDS-1];
  int overflow_set [0:OVERFLOW_RECORDS-1];
  int overflow_count;

  // counts since the counters were last cleared
  int keys_count;
  int firsts_count;
  int overflows_count;
  int results_count;
  int keys_history [0:HISTORY-1];
  int firsts_history [0:HISTORY-1];
  int overflows_history [0:HISTORY-1];

  // totals of the run
  int accepted_total;
  int stalls_total;
  int last_accept_edge [0:LANES-1];
  int accept_streak [0:LANES-1];
  int lane_results [0:LANES-1];

  // recent results of each lane
  logic [63:0] log_key [0:LANES-1][0:LOG-1];
  logic [12:0] log_code [0:LANES-1][0:LOG-1];
  bit log_first [0:LANES-1][0:LOG-1];
  bit log_overflow [0:LANES-1][0:LOG-1];
  int log_latency [0:LANES-1][0:LOG-1];
  int log_accept [0:LANES-1][0:LOG-1];

  // latency statistics and limits
  int latency_limit [0:LANES-1];
  longint latency_sum;
  int latency_count;
  int latency_max;
  int lane_latency_max [0:LANES-1];

  // clears and resets
  int pending_clears;
  int quiet_edges;
  int quiet_target;
  int clears_applied;
  bit dictionary_unknown;
  int reset_edges;
  int release_edges;
  bit sweeping;
  int sweep_length;
  int quiet_run;
  int quiet_run_length;

  function automatic logic [63:0] key_hash(input logic [63:0] key);
    logic [63:0] value;
    value = 0;
    for (int r = 0; r < hash_bits; r++)
      value[r] = ^(matrix[r] & key);
    return value;
  endfunction

  function automatic logic [63:0] key_of_hash(input logic [63:0] value);
    logic [63:0] key;
    key = 0;
    for (int r = 0; r < hash_bits; r++)
      key[r] = ^(matrix[64 + r] & value);
    return key;
  endfunction

  function automatic logic [63:0] make_key(input int shard, input int set_index, input logic [52:0] tag);
    logic [2:0] shard_bits;
    logic [7:0] set_bits;
    shard_bits = shard[2:0];
    set_bits = set_index[7:0];
    return key_of_hash({tag, set_bits, shard_bits});
  endfunction

  function automatic int set_of_key(input logic [63:0] key);
    logic [63:0] value;
    value = key_hash(key);
    return {value[2:0], value[10:3]};
  endfunction

  // a reduction, since some simulators mistake a part select or a concatenation for unknown in $isunknown
  function automatic bit has_unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, cycle + 1, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // vectors are read relative to the project's root, so a run from elsewhere fails here
  task automatic require_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("bench: cannot read %s", path));
    else
      $fclose(file);
  endtask

  // a hang ends the run at once, since every later step would wait on the same keys
  task automatic hang(input string message);
    errors++;
    $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, cycle + 1, message);
    $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endtask

  // keys and results counted from a mark
  int accepted_mark;
  int results_mark;

  task automatic mark_counts();
    accepted_mark = accepted_total;
    results_mark = results_count;
  endtask

  task automatic check_counts(input int sent);
    if (accepted_total - accepted_mark != sent || results_count - results_mark != sent)
      fail($sformatf("%0d keys sent, %0d accepted and %0d results returned", sent, accepted_total - accepted_mark,
                     results_count - results_mark));
  endtask

  task automatic clear_model();
    for (int code = 0; code < CODES; code++) begin
      entry_valid[code] = 0;
      entry_firsts[code] = 0;
    end
    for (int s = 0; s < SETS; s++)
      set_touched[s] = 0;
    touched_count = 0;
    overflow_count = 0;
  endtask

  task automatic zero_counts();
    keys_count = 0;
    firsts_count = 0;
    overflows_count = 0;
    for (int i = 0; i < HISTORY; i++) begin
      keys_history[i] = 0;
      firsts_history[i] = 0;
      overflows_history[i] = 0;
    end
  endtask

  task automatic clear_written();
    if (pending_clears == 0) begin
      quiet_edges = 0;
      quiet_target = QUIET_FIRST;
    end
    pending_clears++;
  endtask

  // called once every request has been seen through, with nothing in flight
  task automatic settle();
    pending_clears = 0;
    quiet_edges = 0;
    quiet_target = QUIET_FIRST;
  endtask

  task automatic latency_reset();
    latency_sum = 0;
    latency_count = 0;
    latency_max = 0;
    for (int lane = 0; lane < LANES; lane++)
      lane_latency_max[lane] = 0;
  endtask

  function automatic int flight_count(input int lane);
    return flight_tail[lane] - flight_head[lane];
  endfunction

  function automatic int log_index(input int lane, input int back);
    return (lane_results[lane] - 1 - back) % LOG;
  endfunction

  function automatic int history_index(input int edge_number);
    return edge_number % HISTORY;
  endfunction

  task automatic touch(input int set_number);
    if (!set_touched[set_number]) begin
      set_touched[set_number] = 1;
      touched_list[touched_count] = set_number;
      touched_count++;
    end
  endtask

  // rules that hold once every accepted key has its result
  task automatic check_drained();
    int set_number;
    int base;
    int held;
    logic [12:0] code;
    for (int i = 0; i < touched_count; i++) begin
      set_number = touched_list[i];
      base = set_number * 4;
      for (int way = 1; way < 4; way++)
        if (entry_valid[base + way] && !entry_valid[base + way - 1])
          fail($sformatf("shard %0d set %0d: way %0d holds key %h while way %0d is empty",
                         set_number / 256, set_number % 256, way, entry_key[base + way], way - 1));
      for (int way = 0; way < 4; way++)
        if (entry_valid[base + way] && entry_firsts[base + way] != 1) begin
          code = base + way;
          fail($sformatf("key %h with code %h had %0d results with first = 1, expected exactly one",
                         entry_key[base + way], code, entry_firsts[base + way]));
        end
      set_touched[set_number] = 0;
    end
    touched_count = 0;
    for (int i = 0; i < overflow_count; i++) begin
      base = overflow_set[i] * 4;
      held = 0;
      for (int way = 0; way < 4; way++) begin
        if (entry_valid[base + way])
          held++;
        if (entry_valid[base + way] && entry_key[base + way] == overflow_key[i]) begin
          code = base + way;
          fail($sformatf("key %h overflowed but holds code %h", overflow_key[i], code));
        end
      end
      if (held < 4)
        fail($sformatf("key %h overflowed while shard %0d set %0d holds %0d keys",
                       overflow_key[i], overflow_set[i] / 256, overflow_set[i] % 256, held));
    end
    overflow_count = 0;
  endtask

  task automatic apply_clear();
    check_drained();
    clear_model();
    clears_applied++;
  endtask

  task automatic flush();
    for (int lane = 0; lane < LANES; lane++)
      flight_head[lane] = flight_tail[lane];
    inflight = 0;
    clear_model();
    zero_counts();
    pending_clears = 0;
    dictionary_unknown = 0;
  endtask

  task automatic take_result(input int lane, input logic [12:0] code, input bit first, input bit overflow,
                             input int edge_number);
    logic [63:0] key;
    logic [63:0] value;
    int slot;
    int latency;
    int set_number;
    int base;
    int found;
    int index;

    if (flight_head[lane] == flight_tail[lane]) begin
      fail($sformatf("lane %0d returned code %h first %0d overflow %0d with no key in flight",
                     lane, code, first, overflow));
      return;
    end
    slot = flight_head[lane] % FLIGHT;
    key = flight_key[lane][slot];
    latency = edge_number - flight_edge[lane][slot];
    flight_head[lane]++;
    inflight--;
    results_count++;

    index = lane_results[lane] % LOG;
    log_key[lane][index] = key;
    log_code[lane][index] = code;
    log_first[lane][index] = first;
    log_overflow[lane][index] = overflow;
    log_latency[lane][index] = latency;
    log_accept[lane][index] = flight_edge[lane][slot];
    lane_results[lane]++;

    latency_sum += latency;
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > lane_latency_max[lane])
      lane_latency_max[lane] = latency;
    if (latency_limit[lane] > 0 && latency > latency_limit[lane])
      fail($sformatf("lane %0d key %h took %0d cycles, limit %0d", lane, key, latency, latency_limit[lane]));

    if (first)
      firsts_count++;
    if (overflow)
      overflows_count++;

    value = key_hash(key);
    set_number = {value[2:0], value[10:3]};
    base = set_number * 4;
    touch(set_number);
    found = -1;
    for (int way = 0; way < 4; way++)
      if (entry_valid[base + way] && entry_key[base + way] == key)
        found = way;

    // a probe after an uncertain clear decides whether the dictionary was cleared
    if (dictionary_unknown && !overflow) begin
      dictionary_unknown = 0;
      if (found < 0)
        fail($sformatf("bench: probe key %h is not in the dictionary", key));
      else if (first) begin
        clear_model();
        touch(set_number);
        found = -1;
        clears_applied++;
      end
    end

    if (overflow) begin
      if (code != 0 || first)
        fail($sformatf("lane %0d key %h: overflow result with code %h first %0d, expected code 0 first 0",
                       lane, key, code, first));
      if (found >= 0)
        fail($sformatf("lane %0d key %h: overflow although the key holds way %0d of its set", lane, key, found));
      if (overflow_count < OVERFLOW_RECORDS) begin
        overflow_key[overflow_count] = key;
        overflow_set[overflow_count] = set_number;
        overflow_count++;
      end
      return;
    end

    if (code[12:2] != set_number[10:0]) begin
      fail($sformatf("lane %0d key %h: code %h names shard %0d set %0d, the hash gives shard %0d set %0d",
                     lane, key, code, code[12:10], code[9:2], value[2:0], value[10:3]));
      return;
    end
    if (found >= 0 && found != code[1:0]) begin
      fail($sformatf("lane %0d key %h: code %h, earlier way %0d of the same set", lane, key, code, found));
      return;
    end
    if (found < 0) begin
      if (entry_valid[code]) begin
        fail($sformatf("lane %0d key %h: code %h already belongs to key %h", lane, key, code, entry_key[code]));
        return;
      end
      entry_valid[code] = 1;
      entry_key[code] = key;
    end
    if (first) begin
      if (entry_firsts[code] > 0)
        fail($sformatf("lane %0d key %h: second result with first = 1 (code %h)", lane, key, code));
      entry_firsts[code]++;
    end
  endtask

  task automatic take_key(input int lane, input logic [63:0] key, input int edge_number);
    int slot;
    if (flight_count(lane) >= FLIGHT) begin
      fail($sformatf("lane %0d accepted %0d keys without a result", lane, FLIGHT));
      return;
    end
    slot = flight_tail[lane] % FLIGHT;
    flight_key[lane][slot] = key;
    flight_edge[lane][slot] = edge_number;
    flight_tail[lane]++;
    inflight++;
    keys_count++;
    accepted_total++;
    accept_streak[lane] = last_accept_edge[lane] == edge_number - 1 ? accept_streak[lane] + 1 : 1;
    last_accept_edge[lane] = edge_number;
  endtask

  initial begin
    $readmemh("tests/cases/hash_matrix.hex", matrix);
    hash_bits = 64;
    cycle = 0;
    started = 0;
    errors = 0;
    require_file("tests/cases/hash_matrix.hex");
    inflight = 0;
    accepted_total = 0;
    stalls_total = 0;
    results_count = 0;
    pending_clears = 0;
    quiet_edges = 0;
    quiet_target = QUIET_FIRST;
    clears_applied = 0;
    dictionary_unknown = 0;
    reset_edges = 0;
    release_edges = 0;
    sweeping = 0;
    sweep_length = 0;
    quiet_run = 0;
    quiet_run_length = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      flight_head[lane] = 0;
      flight_tail[lane] = 0;
      last_accept_edge[lane] = -10;
      accept_streak[lane] = 0;
      lane_results[lane] = 0;
      latency_limit[lane] = 0;
    end
    clear_model();
    zero_counts();
    latency_reset();
  end

  always @(posedge clk)
    cycle++;

  // outputs change only at rising edges, so the falling edge sees what the next rising edge takes
  always @(negedge clk) begin
    int edge_number;
    int accepted;
    edge_number = cycle + 1;
    accepted = 0;

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      sweeping = 0;
      if (started && reset_edges >= READY_LOW_EDGE && key_ready !== 8'h00)
        fail($sformatf("key_ready %b at edge %0d of the core reset", key_ready, reset_edges));
      if (started && reset_edges > FLUSH_EDGE && code_valid !== 8'h00)
        fail($sformatf("code_valid %b at edge %0d of the core reset", code_valid, reset_edges));
    end else begin
      if (reset_edges > 0) begin
        if (reset_edges >= FLUSH_EDGE)
          sweeping = 1;
        reset_edges = 0;
      end
      if (sweeping) begin
        release_edges++;
        if (release_edges <= SWEEP_EDGES && key_ready !== 8'h00)
          fail($sformatf("key_ready %b at edge %0d after the core reset, before the sweep can end",
                         key_ready, release_edges));
        if (key_ready !== 8'h00) begin
          sweeping = 0;
          sweep_length = release_edges;
        end
      end
    end

    if (started) begin
      if (has_unknown({key_ready, code_valid}))
        fail($sformatf("unknown key_ready %b or code_valid %b", key_ready, code_valid));
      for (int lane = 0; lane < LANES; lane++)
        if (code_valid[lane] === 1'b1) begin
          if (has_unknown({code_value[13 * lane +: 13], code_first[lane], code_overflow[lane]}))
            fail($sformatf("lane %0d result has unknown bits", lane));
          take_result(lane, code_value[13 * lane +: 13], code_first[lane], code_overflow[lane], edge_number);
        end
      for (int lane = 0; lane < LANES; lane++)
        if (key_valid[lane] && key_ready[lane] === 1'b1) begin
          take_key(lane, key_data[64 * lane +: 64], edge_number);
          accepted++;
        end else if (key_valid[lane])
          stalls_total++;
    end

    // the last stretch with every lane stopped and nothing in flight, as a clear's sweep gives
    if (started && key_ready === 8'h00 && accepted == 0 && inflight == 0)
      quiet_run++;
    else if (quiet_run > 0) begin
      quiet_run_length = quiet_run;
      quiet_run = 0;
    end

    if (!rst_n && reset_edges == FLUSH_EDGE) begin
      flush();
      started = 1;
    end

    if (!presetn && pending_clears > 0) begin
      pending_clears = 0;
      dictionary_unknown = 1;
    end

    // a written clear is applied to the model once every lane has been stopped with nothing in flight for
    // most of a sweep, since keys accepted before key_ready fell still complete against the old dictionary
    if (pending_clears > 0) begin
      if (key_ready === 8'h00 && accepted == 0 && inflight == 0)
        quiet_edges++;
      else begin
        quiet_edges = 0;
        quiet_target = QUIET_FIRST;
      end
      if (quiet_edges >= quiet_target) begin
        apply_clear();
        pending_clears--;
        quiet_target += QUIET_NEXT;
      end
    end

    if (started && inflight == 0 && touched_count + overflow_count > 0)
      check_drained();

    keys_history[history_index(edge_number)] = keys_count;
    firsts_history[history_index(edge_number)] = firsts_count;
    overflows_history[history_index(edge_number)] = overflows_count;
  end

endmodule
