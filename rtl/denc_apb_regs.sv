module denc_apb_regs (
  input  logic             pclk,
  input  logic             presetn,

  // apb
  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // core domain
  output logic             enable,
  output logic             clear_request,
  input  logic             clear_ack,
  output logic             count_clear_request,
  input  logic             count_clear_ack,
  output logic             snapshot_request,
  input  logic             snapshot_ack,
  input  logic             core_busy,
  input  logic [4:0][31:0] snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h4445_4E43;

  logic        clear_ack_synced;
  logic        count_clear_ack_synced;
  logic        snapshot_ack_synced;
  logic        core_busy_synced;
  logic        clear_pending;
  logic        count_clear_pending;
  logic        select_control;
  logic        select_status;
  logic        select_id;
  logic        select_counter;
  logic [2:0]  counter_index;
  logic [31:0] register_value;
  logic        waiting;
  logic        complete;
  logic        control_write;
  logic        clear_raise;
  logic        count_clear_raise;
  logic        snapshot_ready;

  denc_sync u_clear_ack_sync (
    .clk       (pclk),
    .level_in  (clear_ack),
    .level_out (clear_ack_synced)
  );

  denc_sync u_count_clear_ack_sync (
    .clk       (pclk),
    .level_in  (count_clear_ack),
    .level_out (count_clear_ack_synced)
  );

  denc_sync u_snapshot_ack_sync (
    .clk       (pclk),
    .level_in  (snapshot_ack),
    .level_out (snapshot_ack_synced)
  );

  denc_sync u_core_busy_sync (
    .clk       (pclk),
    .level_in  (core_busy),
    .level_out (core_busy_synced)
  );

  // address decode
  assign select_control = paddr == 12'h000;
  assign select_status = paddr == 12'h004;
  assign select_id = paddr == 12'h008;
  assign select_counter = (paddr[11:6] == 6'd0) & (paddr[1:0] == 2'd0) & (paddr[5:2] >= 4'd4) & (paddr[5:2] <= 4'd8);
  assign counter_index = paddr[4:2] - 3'd4;

  always_comb begin
    register_value = 32'd0;
    if (select_control) begin
      register_value = {31'd0, enable};
    end else if (select_status) begin
      register_value = {30'd0, count_clear_pending | count_clear_request, clear_pending | clear_request | clear_ack_synced | core_busy_synced};
    end else if (select_id) begin
      register_value = ID_VALUE;
    end
  end

  // transfer phases
  assign waiting = psel & !pready;
  assign complete = psel & penable & pready;
  assign control_write = complete & pwrite & select_control;
  assign snapshot_ready = snapshot_request & snapshot_ack_synced;

  // registered answer, at once for control, status and id and after a snapshot for a counter
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      snapshot_request <= 1'b0;
    end else if (complete) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (waiting) begin
      if (select_counter & !pwrite) begin
        if (snapshot_ready) begin
          pready <= 1'b1;
          prdata <= snapshot[counter_index];
          snapshot_request <= 1'b0;
        end else if (!snapshot_request & !snapshot_ack_synced) begin
          snapshot_request <= 1'b1;
        end
      end else begin
        pready <= 1'b1;
        pslverr <= !(select_control | select_status | select_id | select_counter);
        prdata <= register_value;
      end
    end
  end

  // control
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      enable <= 1'b1;
    end else if (control_write) begin
      enable <= pwdata[0];
    end
  end

  // clear and counter-clear requests, raised only while the ack is low
  assign clear_raise = clear_pending & !clear_request & !clear_ack_synced;
  assign count_clear_raise = count_clear_pending & !count_clear_request & !count_clear_ack_synced;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      clear_pending <= 1'b0;
      clear_request <= 1'b0;
      count_clear_pending <= 1'b0;
      count_clear_request <= 1'b0;
    end else begin
      if (control_write & pwdata[1]) begin
        clear_pending <= 1'b1;
      end else if (clear_raise) begin
        clear_pending <= 1'b0;
      end
      if (clear_raise) begin
        clear_request <= 1'b1;
      end else if (clear_ack_synced) begin
        clear_request <= 1'b0;
      end
      if (control_write & pwdata[2]) begin
        count_clear_pending <= 1'b1;
      end else if (count_clear_raise) begin
        count_clear_pending <= 1'b0;
      end
      if (count_clear_raise) begin
        count_clear_request <= 1'b1;
      end else if (count_clear_ack_synced) begin
        count_clear_request <= 1'b0;
      end
    end
  end

endmodule
