module denc_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        intake_open,

  // block port
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        key_ready,
  output logic        key_accepted,

  // lane partition
  input  logic        lane_ready,
  output logic        lane_key_valid,
  output logic [63:0] lane_key_data,

  // keys in flight
  input  logic        code_valid,
  output logic        drained
);

  logic [1:0][63:0] entries;
  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic             write_ptr;
  logic             read_ptr;
  logic             lane_go;
  logic             release_key;
  logic             retired;
  logic [5:0]       in_flight;

  assign key_accepted = key_valid & key_ready;
  assign release_key = lane_go & (fill != 2'd0);

  // two-entry buffer
  always_comb begin
    fill_next = fill;
    if (key_accepted & !release_key) begin
      fill_next = fill + 2'd1;
    end else if (!key_accepted & release_key) begin
      fill_next = fill - 2'd1;
    end
  end

  // a free entry takes the port data every cycle, so key_valid reaches only the pointers
  always_ff @(posedge clk) begin
    if (fill != 2'd2) begin
      entries[write_ptr] <= key_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      lane_go <= 1'b0;
      lane_key_valid <= 1'b0;
    end else begin
      fill <= fill_next;
      if (key_accepted) begin
        write_ptr <= !write_ptr;
      end
      if (release_key) begin
        read_ptr <= !read_ptr;
      end
      lane_go <= lane_ready;
      lane_key_valid <= release_key;
    end
  end

  // ingress register
  always_ff @(posedge clk) begin
    lane_key_data <= entries[read_ptr];
  end

  // key_ready takes the synchronizer's reset so that it falls by the third edge of a core reset
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= (fill_next != 2'd2) & intake_open;
    end
  end

  // keys accepted and not yet returned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
      in_flight <= 6'd0;
    end else begin
      retired <= code_valid;
      if (key_accepted & !retired) begin
        in_flight <= in_flight + 6'd1;
      end else if (!key_accepted & retired) begin
        in_flight <= in_flight - 6'd1;
      end
    end
  end

  assign drained = in_flight == 6'd0;

endmodule
