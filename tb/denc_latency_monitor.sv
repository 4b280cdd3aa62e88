`timescale 1ns/1ps

// bound into the bench by scripts/latency_report.py. It reads ports only,
// because the partitions' port names are all that the final netlists keep.
module denc_latency_monitor (
  input logic             clk,
  input logic             started,
  input logic [31:0]      latency_count,

  // block ports
  input logic [7:0]       key_valid,
  input logic [511:0]     key_data,
  input logic [7:0]       key_ready,
  input logic [7:0]       code_valid,
  input logic [7:0]       code_overflow,

  // partition ports, lane or shard i at index i
  input logic [7:0]       lane_key_valid,
  input logic [7:0]       lane_ready,
  input logic [7:0]       hit_event,
  input logic [7:0]       miss_event,
  input logic [7:0]       lreq_valid,
  input logic [7:0][63:0] lreq_hash,
  input logic [7:0][3:0]  lreq_pmt,
  input logic [7:0]       lreq_refused,
  input logic [7:0][3:0]  lreq_refused_pmt,
  input logic [7:0]       lrsp_valid,
  input logic [7:0][3:0]  lrsp_pmt,
  input logic [7:0]       sreq_valid,
  input logic [7:0][2:0]  sreq_lane,
  input logic [7:0][3:0]  sreq_pmt,
  input logic [7:0]       sreq_credit,
  input logic [7:0]       srsp_valid,
  input logic [7:0][2:0]  srsp_lane,
  input logic [7:0][3:0]  srsp_pmt
);

  int file;
  int cycle;
  int last_count;
  logic [7:0] last_ready;
  string path;

  initial begin
    file = 0;
    cycle = 0;
    last_count = 0;
    last_ready = 8'h00;
    if ($value$plusargs("latency_log=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $display("ERROR latency monitor: cannot open %s", path);
    end
  end

  // a drop of the scoreboard's count marks a latency reset of the bench, made a quarter period after a falling edge
  always @(posedge clk) begin
    cycle++;
    if (file != 0 && started && int'(latency_count) < last_count)
      $fwrite(file, "Z %0d\n", cycle);
    last_count = int'(latency_count);
  end

  // sampled at the falling edge and named by the rising edge that takes the value, as the scoreboard does
  always @(negedge clk) begin
    int edge_number;
    edge_number = cycle + 1;
    if (file != 0 && started) begin
      if (lane_ready !== last_ready) begin
        $fwrite(file, "S %0d %h\n", edge_number, lane_ready);
        last_ready = lane_ready;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (key_valid[lane] && key_ready[lane] === 1'b1)
          $fwrite(file, "K %0d %0d %h\n", edge_number, lane, key_data[64 * lane +: 64]);
        if (code_valid[lane] === 1'b1)
          $fwrite(file, "R %0d %0d %0d\n", edge_number, lane, code_overflow[lane]);
        if (lane_key_valid[lane] === 1'b1)
          $fwrite(file, "I %0d %0d\n", edge_number, lane);
        if (hit_event[lane] === 1'b1)
          $fwrite(file, "E %0d %0d 1\n", edge_number, lane);
        if (miss_event[lane] === 1'b1)
          $fwrite(file, "E %0d %0d 0\n", edge_number, lane);
        if (lreq_valid[lane] === 1'b1)
          $fwrite(file, "Q %0d %0d %0d %h\n", edge_number, lane, lreq_pmt[lane], lreq_hash[lane]);
        if (lreq_refused[lane] === 1'b1)
          $fwrite(file, "F %0d %0d %0d\n", edge_number, lane, lreq_refused_pmt[lane]);
        if (lrsp_valid[lane] === 1'b1)
          $fwrite(file, "P %0d %0d %0d\n", edge_number, lane, lrsp_pmt[lane]);
      end
      for (int shard = 0; shard < 8; shard++) begin
        if (sreq_valid[shard] === 1'b1)
          $fwrite(file, "G %0d %0d %0d %0d\n", edge_number, shard, sreq_lane[shard], sreq_pmt[shard]);
        if (sreq_credit[shard] === 1'b1)
          $fwrite(file, "C %0d %0d\n", edge_number, shard);
        if (srsp_valid[shard] === 1'b1)
          $fwrite(file, "H %0d %0d %0d %0d\n", edge_number, shard, srsp_lane[shard], srsp_pmt[shard]);
      end
    end
  end

  final
    if (file != 0)
      $fclose(file);

endmodule
