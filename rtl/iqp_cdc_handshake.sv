// Fabric and core domain crossing

module iqp_cdc_handshake (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        f_req,
  input  logic        f_write,
  input  logic [11:0] f_addr,
  input  logic [31:0] f_wdata,
  output logic        f_ack,
  output logic        f_err,
  output logic [31:0] f_rdata,
  input  logic        f_trigger,
  input  logic        f_stop,
  input  logic        f_swap,
  input  logic [5:0]  f_offset,
  input  logic [2:0]  f_step,
  input  logic [7:0]  f_iterations,
  output logic        f_ev_iter_done,
  output logic        f_ev_run_done,
  output logic        f_ev_capture_error,
  output logic        f_core_busy,
  output logic        f_core_in_reset,
  output logic        f_link_up,

  input  logic        clk,
  input  logic        rst,
  output logic        cs_req,
  output logic        cs_write,
  output logic [11:0] cs_addr,
  output logic [31:0] cs_wdata,
  input  logic        cs_ack,
  input  logic        cs_err,
  input  logic [31:0] cs_rdata,
  output logic        cmd_trigger,
  output logic        cmd_stop,
  output logic        cmd_swap,
  output logic [5:0]  cfg_offset,
  output logic [2:0]  cfg_step,
  output logic [7:0]  cfg_iterations,
  output logic        fabric_in_reset,
  input  logic        ev_iter_done,
  input  logic        ev_run_done,
  input  logic        ev_capture_error,
  input  logic        core_busy
);

  // Fabric side state
  logic        clear_request;
  logic [1:0]  clear_trail;
  logic        fabric_clear;
  logic        fabric_down;
  logic        link_sync;
  logic        link_drop_seen;
  logic        request_toggle;
  logic        ack_seen;
  logic        request_open;
  logic        request_start;
  logic        ack_sync;
  logic        ack_arrived;
  logic        request_abort;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        command_issue;
  logic [2:0]  command_toggle;
  logic [2:0]  event_sync;
  logic [2:0]  event_seen;
  logic [2:0]  event_flag;

  // Core side state
  logic        echo_seen;
  logic        core_down;
  logic        core_link_up;
  logic        request_sync;
  logic        request_seen;
  logic        serving;
  logic        ack_accept;
  logic        ack_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic [2:0]  command_sync;
  logic [2:0]  command_seen;
  logic [2:0]  command_new;
  logic [2:0]  event_pulse;
  logic [2:0]  event_toggle;
  logic [2:0]  busy_trail;
  logic        busy_level;

  // Synchronize core levels and toggles into hclk
  iqp_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(hclk),
    .d(rst),
    .q(f_core_in_reset)
  );

  iqp_sync #(
    .WIDTH(1)
  ) u_link_sync (
    .clk(hclk),
    .d(core_link_up),
    .q(link_sync)
  );

  iqp_sync #(
    .WIDTH(1)
  ) u_busy_sync (
    .clk(hclk),
    .d(busy_level),
    .q(f_core_busy)
  );

  iqp_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .d(ack_toggle),
    .q(ack_sync)
  );

  iqp_sync #(
    .WIDTH(3)
  ) u_event_sync (
    .clk(hclk),
    .d(event_toggle),
    .q(event_sync)
  );

  // Register the clear level sent to the core
  // Stretch it to at least three hclk periods, however short the reset that raised it. It then outlasts the clearing
  // of the fabric toggles by a full period, the link drop it causes is long enough for the fabric to see, and the core
  // toggles it clears settle at the fabric at least two hclk periods before the link comes back.
  assign clear_request = hrst | f_core_in_reset;

  always_ff @(posedge hclk) begin
    clear_trail <= {clear_trail[0], clear_request};
    fabric_clear <= clear_request | (|clear_trail);
  end

  assign fabric_down = hrst | fabric_clear;

  // Track the link from the fabric side
  // After a fabric reset the synchronized link level can still show the core's old state, so the link counts as up only
  // once it has been seen low and then high again.
  always_ff @(posedge hclk) begin
    if (!link_sync || hrst)
      link_drop_seen <= !hrst;
  end

  assign f_link_up = link_drop_seen & link_sync & !f_core_in_reset & !fabric_down;

  // Start a core-side access
  assign request_open = request_toggle != ack_seen;
  assign request_start = f_req & !request_open & !fabric_down;

  // Clear the fabric toggles with the registered clear level, one hclk after it is launched, so that the core always
  // sees the clear before it sees a toggle move.
  always_ff @(posedge hclk) begin
    if (request_start || fabric_clear)
      request_toggle <= fabric_clear ? 1'b0 : !request_toggle;
  end

  always_ff @(posedge hclk) begin
    if (request_start) begin
      hold_write <= f_write;
      hold_addr <= f_addr;
      hold_wdata <= f_wdata;
    end
  end

  // Finish or abort the access
  assign ack_arrived = request_open & (ack_sync == request_toggle);
  assign request_abort = request_open & !f_link_up;

  always_ff @(posedge hclk) begin
    if (ack_arrived || request_abort || fabric_clear)
      ack_seen <= fabric_clear ? 1'b0 : request_toggle;
  end

  assign f_ack = ack_arrived | request_abort;
  assign f_err = request_abort | response_error;
  assign f_rdata = response_data;

  // Toggle the run commands
  assign command_issue = (f_trigger | f_stop | f_swap) & !hrst;

  always_ff @(posedge hclk) begin
    if (command_issue || fabric_clear)
      command_toggle <= fabric_clear ? 3'b000 : command_toggle ^ {f_swap, f_stop, f_trigger};
  end

  // Detect events
  always_ff @(posedge hclk) begin
    event_seen <= event_sync;
  end

  assign event_flag = (event_sync ^ event_seen) & {3{f_link_up}};
  assign f_ev_iter_done = event_flag[0];
  assign f_ev_run_done = event_flag[1];
  assign f_ev_capture_error = event_flag[2];

  // Synchronize fabric levels and toggles into clk
  iqp_sync #(
    .WIDTH(1)
  ) u_fabric_clear_sync (
    .clk(clk),
    .d(fabric_clear),
    .q(fabric_in_reset)
  );

  iqp_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_sync)
  );

  iqp_sync #(
    .WIDTH(3)
  ) u_command_sync (
    .clk(clk),
    .d(command_toggle),
    .q(command_sync)
  );

  // Wait for the fabric to echo a core reset
  // A core reset can be shorter than the round trip through the fabric, so the core stays down until it has seen the
  // fabric's clear level rise and fall again. The core toggles are cleared by that echo and not by rst, because the
  // fabric could otherwise see a cleared acknowledge toggle before it sees the core reset and take it for an answer.
  always_ff @(posedge clk) begin
    if (fabric_in_reset || rst)
      echo_seen <= !rst;
  end

  assign core_down = rst | fabric_in_reset | !echo_seen;

  always_ff @(posedge clk) begin
    core_link_up <= !core_down;
  end

  // Accept a core-side access
  assign cs_req = (request_sync != request_seen) & !core_down;

  always_ff @(posedge clk) begin
    if (cs_req || fabric_in_reset)
      request_seen <= fabric_in_reset ? 1'b0 : request_sync;
  end

  assign cs_write = hold_write;
  assign cs_addr = hold_addr;
  assign cs_wdata = hold_wdata;

  // Return the response
  assign ack_accept = cs_ack & (serving | cs_req) & !core_down;

  always_ff @(posedge clk) begin
    if (cs_req || cs_ack || core_down)
      serving <= !core_down & !cs_ack;
  end

  always_ff @(posedge clk) begin
    if (ack_accept || fabric_in_reset)
      ack_toggle <= fabric_in_reset ? 1'b0 : !ack_toggle;
  end

  always_ff @(posedge clk) begin
    if (ack_accept) begin
      response_error <= cs_err;
      response_data <= cs_rdata;
    end
  end

  // Decode the run commands
  always_ff @(posedge clk) begin
    command_seen <= command_sync;
  end

  assign command_new = (command_sync ^ command_seen) & {3{!core_down}};
  assign cmd_trigger = command_new[0];
  assign cmd_stop = command_new[1];
  assign cmd_swap = command_new[2];

  // Pass the configuration as held data
  assign cfg_offset = f_offset;
  assign cfg_step = f_step;
  assign cfg_iterations = f_iterations;

  // Toggle the events
  assign event_pulse = {ev_capture_error, ev_run_done, ev_iter_done} & {3{!core_down}};

  always_ff @(posedge clk) begin
    if ((|event_pulse) || fabric_in_reset)
      event_toggle <= fabric_in_reset ? 3'b000 : event_toggle ^ event_pulse;
  end

  // Launch the busy level
  // Hold busy three clocks past its fall, longer than one hclk period, so that the fabric never sees the core idle
  // before the run's last event.
  always_ff @(posedge clk) begin
    busy_trail <= {busy_trail[1:0], core_busy} & {3{!rst}};
    busy_level <= (core_busy | (|busy_trail)) & !rst;
  end

`ifndef SYNTHESIS
  // Check the holding registers
  fabric_hold_stable: assert property (@(posedge hclk) disable iff (fabric_down)
    !$past(request_open) || !request_open || $stable({hold_write, hold_addr, hold_wdata}));

  fabric_request_legal: assert property (@(posedge hclk) disable iff (hrst)
    !f_req || (f_link_up && !request_open));

  response_stable_at_fabric: assert property (@(posedge hclk) disable iff (fabric_down)
    !ack_arrived || $stable({response_error, response_data}));

  request_stable_at_core: assert property (@(posedge clk) disable iff (core_down)
    !cs_req || $stable({hold_write, hold_addr, hold_wdata}));

  core_hold_stable: assert property (@(posedge clk) disable iff (core_down)
    !$past(serving) || !serving || $stable({hold_write, hold_addr, hold_wdata}));

  settings_stable_at_core: assert property (@(posedge clk)
    !cmd_trigger || $stable({f_offset, f_step, f_iterations}));
`endif

endmodule
