module denc_clear_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // apb domain levels
  input  logic       enable,
  input  logic       clear_request,
  output logic       clear_ack,
  output logic       core_busy,

  // lanes
  input  logic [7:0] lane_drained,
  output logic       intake_open,

  // partitions
  output logic       clear_start,
  input  logic [7:0] clear_busy
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP
  } state_t;

  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  state_t     state;
  state_t     state_next;
  logic [2:0] settle;
  logic       settled;
  logic       enable_synced;
  logic       request_synced;
  logic       take;
  logic       drained_all;
  logic [7:0] sweeping;

  denc_sync u_enable_sync (
    .clk       (clk),
    .level_in  (enable),
    .level_out (enable_synced)
  );

  denc_sync u_request_sync (
    .clk       (clk),
    .level_in  (clear_request),
    .level_out (request_synced)
  );

  // lane and partition status
  always_ff @(posedge clk) begin
    drained_all <= &lane_drained;
    sweeping <= clear_busy;
  end

  assign take = (state == IDLE) & request_synced & !clear_ack;
  assign settled = settle == 3'd0;

  // a reset enters the drain with nothing in flight, so the sweep follows at once
  always_comb begin
    state_next = state;
    if (state == IDLE) begin
      if (take) begin
        state_next = DRAIN;
      end
    end else if (state == DRAIN) begin
      if (settled & drained_all) begin
        state_next = SWEEP;
      end
    end else begin
      if (settled & !(|sweeping)) begin
        state_next = IDLE;
      end
    end
  end

  // the settle time covers the last key accepted after a take and the rise of clear_busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN;
      settle <= SETTLE_CYCLES;
      clear_start <= 1'b0;
      intake_open <= 1'b0;
      core_busy <= 1'b1;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        settle <= SETTLE_CYCLES;
      end else if (!settled) begin
        settle <= settle - 3'd1;
      end
      clear_start <= (state == DRAIN) & (state_next == SWEEP);
      intake_open <= (state_next == IDLE) & enable_synced;
      core_busy <= state_next != IDLE;
    end
  end

  // four-phase handshake, absorbed while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= request_synced;
    end else begin
      clear_ack <= request_synced & (clear_ack | take);
    end
  end

endmodule
