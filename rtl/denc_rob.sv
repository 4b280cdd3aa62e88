module denc_rob (
  input  logic        clk,
  input  logic        rst_n,

  // write at the search edge
  input  logic        write_valid,
  input  logic        write_done,
  input  logic [12:0] write_code,
  input  logic [3:0]  write_pmt,
  input  logic        write_owner,

  // reply
  input  logic        fill_valid,
  input  logic [3:0]  fill_pmt,
  input  logic [12:0] fill_code,
  input  logic        fill_first,
  input  logic        fill_overflow,

  output logic [5:0]  free_count,

  // output register
  output logic        code_valid,
  output logic [12:0] code_value,
  output logic        code_first,
  output logic        code_overflow
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]       entry_waiting;
  logic [ENTRIES-1:0]       entry_done;
  logic [ENTRIES-1:0][12:0] entry_code;
  logic [ENTRIES-1:0]       entry_first;
  logic [ENTRIES-1:0]       entry_overflow;
  logic [ENTRIES-1:0][3:0]  entry_pmt;
  logic [ENTRIES-1:0]       entry_owner;
  logic [4:0]               head;
  logic [4:0]               tail;

  // write register
  logic               stage_valid;
  logic               stage_done;
  logic [12:0]        stage_code;
  logic [3:0]         stage_pmt;
  logic               stage_owner;
  logic [4:0]         stage_slot;
  logic               stage_fill;
  logic               stage_retire;

  logic [ENTRIES-1:0] write_onehot;
  logic [ENTRIES-1:0] fill_onehot;
  logic [ENTRIES-1:0] retire_onehot;
  logic               retire;

  // The search result is taken into the write register at the search edge and
  // written into its entry at the next edge, so that the search logic ends at a
  // register beside it. A done entry at the head retires straight from the
  // write register, and a reply in the cycle after the search completes the
  // entry as it is written, so no latency changes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_done <= write_done;
    stage_code <= write_code;
    stage_pmt <= write_pmt;
    stage_owner <= write_owner;
    stage_slot <= tail;
  end

  always_comb begin
    stage_fill = stage_valid && !stage_done && fill_valid && stage_pmt == fill_pmt;
    stage_retire = stage_valid && stage_done && stage_slot == head;
    write_onehot = '0;
    if (stage_valid) begin
      write_onehot[stage_slot] = 1'b1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      fill_onehot[i] = fill_valid && entry_waiting[i] && entry_pmt[i] == fill_pmt;
    end
    retire = entry_done[head] || stage_retire;
    retire_onehot = '0;
    retire_onehot[head] = entry_done[head];
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
      entry_done <= '0;
    end else begin
      entry_waiting <= (entry_waiting & ~fill_onehot) | (write_onehot & {ENTRIES{!stage_done && !stage_fill}});
      entry_done <= (entry_done & ~retire_onehot) | fill_onehot | (write_onehot & {ENTRIES{(stage_done && !stage_retire) || stage_fill}});
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_onehot[i]) begin
        entry_code[i] <= stage_fill ? fill_code : stage_code;
        entry_first[i] <= stage_fill && fill_first && stage_owner;
        entry_overflow[i] <= stage_fill && fill_overflow;
        entry_pmt[i] <= stage_pmt;
        entry_owner[i] <= stage_owner;
      end else if (fill_onehot[i]) begin
        entry_code[i] <= fill_code;
        entry_first[i] <= fill_first && entry_owner[i];
        entry_overflow[i] <= fill_overflow;
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      free_count <= 6'd32;
    end else begin
      head <= head + {4'd0, retire};
      tail <= tail + {4'd0, write_valid};
      free_count <= free_count - {5'd0, write_valid} + {5'd0, retire};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= retire;
    end
  end

  // an entry that retires from the write register is a hit, with first and overflow clear
  always_ff @(posedge clk) begin
    if (stage_retire) begin
      code_value <= stage_code;
    end else begin
      code_value <= entry_done[head] ? entry_code[head] : 13'd0;
    end
    code_first <= entry_done[head] && entry_first[head];
    code_overflow <= entry_done[head] && entry_overflow[head];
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
      rob_no_overflow: assert (!write_valid || (free_count != 6'd0 && !entry_waiting[tail] && !entry_done[tail]));
      stage_slot_free: assert (!stage_valid || (!entry_waiting[stage_slot] && !entry_done[stage_slot]));
      no_reply_at_search: assert (!(write_valid && !write_done && fill_valid && fill_pmt == write_pmt));
      stage_fill_merged: assert (!stage_fill || !stage_owner);
      waiting_or_done: assert ((entry_waiting & entry_done) == '0);
      free_count_held: assert (free_count == 6'd32 - 6'($countones(entry_waiting | entry_done)) - 6'(stage_valid));
    end
  end
`endif

endmodule
