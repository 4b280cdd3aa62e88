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

  logic [ENTRIES-1:0] write_onehot;
  logic [ENTRIES-1:0] fill_onehot;
  logic [ENTRIES-1:0] retire_onehot;
  logic               retire;

  always_comb begin
    write_onehot = '0;
    if (write_valid) begin
      write_onehot[tail] = 1'b1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      fill_onehot[i] = fill_valid && entry_waiting[i] && entry_pmt[i] == fill_pmt;
    end
    retire = entry_done[head];
    retire_onehot = '0;
    retire_onehot[head] = retire;
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
      entry_done <= '0;
    end else begin
      entry_waiting <= (entry_waiting & ~fill_onehot) | (write_onehot & {ENTRIES{!write_done}});
      entry_done <= (entry_done & ~retire_onehot) | fill_onehot | (write_onehot & {ENTRIES{write_done}});
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_onehot[i]) begin
        entry_code[i] <= write_code;
        entry_first[i] <= 1'b0;
        entry_overflow[i] <= 1'b0;
        entry_pmt[i] <= write_pmt;
        entry_owner[i] <= write_owner;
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

  always_ff @(posedge clk) begin
    code_value <= retire ? entry_code[head] : 13'd0;
    code_first <= retire && entry_first[head];
    code_overflow <= retire && entry_overflow[head];
  end

  // invariants, simulation only: they hold from the first reset on, since a
  // simulation from a random start has no state that they can judge before it
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      rob_no_overflow: assert (!write_valid || (free_count != 6'd0 && !entry_waiting[tail] && !entry_done[tail]));
    end
  end
`endif

endmodule
