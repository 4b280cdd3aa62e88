module denc_counters (
  input  logic             clk,
  input  logic             rst_n,

  // events of the eight lanes
  input  logic [7:0]       key_events,
  input  logic [7:0]       hit_events,
  input  logic [7:0]       miss_events,
  input  logic [7:0]       first_events,
  input  logic [7:0]       overflow_events,

  // apb domain handshakes
  input  logic             count_clear_request,
  output logic             count_clear_ack,
  input  logic             snapshot_request,
  output logic             snapshot_ack,
  output logic [4:0][31:0] snapshot
);

  logic [4:0][7:0]  events_q;
  logic [4:0][3:0]  tally;
  logic [4:0][31:0] total;
  logic             clear_synced;
  logic             snapshot_synced;
  logic             clear_take;
  logic             snapshot_take;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'd0, bits[i]};
    end
  endfunction

  denc_sync u_clear_sync (
    .clk       (clk),
    .level_in  (count_clear_request),
    .level_out (clear_synced)
  );

  denc_sync u_snapshot_sync (
    .clk       (clk),
    .level_in  (snapshot_request),
    .level_out (snapshot_synced)
  );

  // both requests are taken as soon as they are seen, so each ack copies its request
  assign clear_take = clear_synced & !count_clear_ack;
  assign snapshot_take = snapshot_synced & !snapshot_ack;

  always_ff @(posedge clk) begin
    count_clear_ack <= clear_synced;
    snapshot_ack <= snapshot_synced;
  end

  // event capture and per-cycle tallies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      tally <= '0;
    end else begin
      events_q <= {overflow_events, first_events, miss_events, hit_events, key_events};
      for (int c = 0; c < 5; c++) begin
        tally[c] <= ones(events_q[c]);
      end
    end
  end

  // totals, wrapping at 2^32
  always_ff @(posedge clk) begin
    if (!rst_n || clear_take) begin
      total <= '0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        total[c] <= total[c] + {28'd0, tally[c]};
      end
    end
  end

  // snapshot, loaded only at the edge at which the ack rises, so it never
  // changes while the ack is high. A take during core reset loads zeros
  // instead of the reset clearing the snapshot under the apb domain's load
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot <= rst_n ? total : '0;
    end
  end

  // simulation only: the snapshot does not change at an edge with the ack high
  // on both sides of it
`ifndef SYNTHESIS
  logic             ack_before = 1'b0;
  logic [4:0][31:0] snapshot_before;

  always @(posedge clk) begin
    if (ack_before && snapshot_ack) begin
      snapshot_held: assert (snapshot === snapshot_before);
    end
    ack_before <= snapshot_ack;
    snapshot_before <= snapshot;
  end
`endif

endmodule
