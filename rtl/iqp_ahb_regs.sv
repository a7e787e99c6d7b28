// AHB-Lite register file

module iqp_ahb_regs #(
  parameter int TAPS = 2
) (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  output logic        f_req,
  output logic        f_write,
  output logic [11:0] f_addr,
  output logic [31:0] f_wdata,
  input  logic        f_ack,
  input  logic        f_err,
  input  logic [31:0] f_rdata,
  output logic        f_trigger,
  output logic        f_stop,
  output logic        f_swap,
  output logic [5:0]  f_offset,
  output logic [2:0]  f_step,
  output logic [7:0]  f_iterations,
  input  logic        f_ev_iter_done,
  input  logic        f_ev_run_done,
  input  logic        f_ev_capture_error,
  input  logic        f_core_busy,
  input  logic        f_core_in_reset,
  input  logic        f_link_up
);

  typedef enum logic [2:0] {
    IDLE,
    CONTROL_WAIT,
    CORE_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_CTRL,
    READ_OFFSET,
    READ_STEP,
    READ_STATUS,
    READ_IRQ_STATUS,
    READ_IRQ_ENABLE,
    READ_CORE
  } read_source_t;

  phase_t       phase;
  phase_t       phase_next;
  read_source_t read_source;
  read_source_t read_source_next;

  logic        transfer;
  logic        word_access;
  logic        low_page;
  logic        tap_present;
  logic        hit_ctrl;
  logic        hit_offset;
  logic        hit_step;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_core_status;
  logic        hit_active_tap;
  logic        hit_shadow_tap;
  logic        hit_core;
  logic        hit_any;
  logic        address_error;
  logic        accepting;
  logic        fabric_write;

  logic        write_offset;
  logic        write_step;
  logic        write_irq_status;
  logic        write_irq_enable;

  logic        busy;
  logic        trigger_bit;
  logic        stop_bit;
  logic        swap_bit;
  logic        stop_effective;
  logic        control_error;
  logic        control_done;

  logic        core_write;
  logic [11:0] core_addr;
  logic        core_issued;
  logic        core_refused;
  logic        core_done;
  logic [31:0] core_rdata;

  logic [7:0]  iterations;
  logic [5:0]  offset;
  logic [2:0]  step;
  logic [7:0]  run_iterations;
  logic [5:0]  run_offset;
  logic [2:0]  run_step;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [2:0]  irq_clear;
  logic [2:0]  event_bits;
  logic        trigger_pending;
  logic        capture_error;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign low_page = ahb_haddr[11:5] == 7'd0;
  assign tap_present = int'(ahb_haddr[3:2]) < TAPS;

  assign hit_ctrl = low_page & (ahb_haddr[4:2] == 3'd0);
  assign hit_offset = low_page & (ahb_haddr[4:2] == 3'd1);
  assign hit_step = low_page & (ahb_haddr[4:2] == 3'd2);
  assign hit_status = low_page & (ahb_haddr[4:2] == 3'd3);
  assign hit_irq_status = low_page & (ahb_haddr[4:2] == 3'd4);
  assign hit_irq_enable = low_page & (ahb_haddr[4:2] == 3'd5);
  assign hit_core_status = low_page & (ahb_haddr[4:2] == 3'd6);
  assign hit_active_tap = (ahb_haddr[11:7] == 5'b00010) & tap_present;
  assign hit_shadow_tap = (ahb_haddr[11:7] == 5'b00011) & tap_present;
  assign hit_core = hit_core_status | hit_active_tap | hit_shadow_tap;
  assign hit_any = hit_ctrl | hit_offset | hit_step | hit_status | hit_irq_status | hit_irq_enable | hit_core;

  assign busy = trigger_pending | f_core_busy;

  // Reject what can be judged from the address alone
  assign address_error = !word_access
                       | !hit_any
                       | ahb_hwrite & (hit_status | hit_core_status | hit_active_tap)
                       | ahb_hwrite & busy & (hit_offset | hit_step | hit_shadow_tap)
                       | hit_core & f_core_in_reset;

  assign accepting = (phase == IDLE) | (phase == ERROR_SECOND);
  assign fabric_write = accepting & transfer & !address_error & ahb_hwrite;

  // Judge a CTRL write from its data
  // CTRL writes take one wait state because the response depends on HWDATA, which arrives too late to drive HRESP
  // from a register in the same cycle.
  assign trigger_bit = ahb_hwdata[0];
  assign stop_bit = ahb_hwdata[1];
  assign swap_bit = ahb_hwdata[2];
  assign stop_effective = stop_bit & busy & !f_core_in_reset;

  assign control_error = trigger_bit & (stop_bit | swap_bit | busy | f_core_in_reset)
                       | swap_bit & (busy | f_core_in_reset);

  // Hold a command in wait states until the link is up
  assign control_done = (phase == CONTROL_WAIT)
                      & !control_error
                      & (f_link_up | !(trigger_bit | swap_bit | stop_effective));

  assign f_trigger = control_done & trigger_bit;
  assign f_swap = control_done & swap_bit;
  assign f_stop = control_done & stop_effective;

  // Issue a core-side access once the link is up
  // For a few clocks after hresetn rises the core still sees the fabric reset and clears its end of the handshake, so
  // a request or command sent at once would be lost. Both wait for the link instead.
  assign f_req = (phase == CORE_WAIT) & !core_issued & f_link_up;
  assign core_refused = (phase == CORE_WAIT) & !core_issued & f_core_in_reset;
  assign core_done = (phase == CORE_WAIT) & core_issued & f_ack;
  assign f_write = core_write;
  assign f_addr = core_addr;
  assign f_wdata = ahb_hwdata;

  // Sequence the data phase
  always_comb begin
    phase_next = phase;
    read_source_next = read_source;
    case (phase)
      IDLE, ERROR_SECOND: begin
        phase_next = IDLE;
        read_source_next = READ_NONE;
        if (transfer) begin
          if (address_error)
            phase_next = ERROR_FIRST;
          else if (hit_ctrl & ahb_hwrite)
            phase_next = CONTROL_WAIT;
          else if (hit_core)
            phase_next = CORE_WAIT;
          else if (ahb_hwrite)
            read_source_next = READ_NONE;
          else if (hit_ctrl)
            read_source_next = READ_CTRL;
          else if (hit_offset)
            read_source_next = READ_OFFSET;
          else if (hit_step)
            read_source_next = READ_STEP;
          else if (hit_status)
            read_source_next = READ_STATUS;
          else if (hit_irq_status)
            read_source_next = READ_IRQ_STATUS;
          else
            read_source_next = READ_IRQ_ENABLE;
        end
      end
      CONTROL_WAIT: begin
        if (control_error)
          phase_next = ERROR_FIRST;
        else if (control_done)
          phase_next = IDLE;
      end
      CORE_WAIT: begin
        if (core_refused)
          phase_next = ERROR_FIRST;
        else if (core_done && f_err)
          phase_next = ERROR_FIRST;
        else if (core_done && core_write)
          phase_next = IDLE;
        else if (core_done) begin
          phase_next = IDLE;
          read_source_next = READ_CORE;
        end
      end
      ERROR_FIRST: begin
        phase_next = ERROR_SECOND;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      phase <= IDLE;
      read_source <= READ_NONE;
    end else begin
      phase <= phase_next;
      read_source <= read_source_next;
    end
  end

  // Drive the response
  assign ahb_hreadyout = (phase == IDLE) | (phase == ERROR_SECOND);
  assign ahb_hresp = (phase == ERROR_FIRST) | (phase == ERROR_SECOND);

  always_comb begin
    ahb_hrdata = '0;
    case (read_source)
      READ_CTRL: ahb_hrdata[15:8] = iterations;
      READ_OFFSET: ahb_hrdata[5:0] = offset;
      READ_STEP: ahb_hrdata[2:0] = step;
      READ_STATUS: ahb_hrdata[2:0] = {capture_error, f_core_in_reset, busy};
      READ_IRQ_STATUS: ahb_hrdata[2:0] = irq_status;
      READ_IRQ_ENABLE: ahb_hrdata[2:0] = irq_enable;
      READ_CORE: ahb_hrdata = core_rdata;
      default: ahb_hrdata = '0;
    endcase
  end

  // Mark the zero-wait fabric writes
  always_ff @(posedge hclk) begin
    write_offset <= !hrst & fabric_write & hit_offset;
    write_step <= !hrst & fabric_write & hit_step;
    write_irq_status <= !hrst & fabric_write & hit_irq_status;
    write_irq_enable <= !hrst & fabric_write & hit_irq_enable;
  end

  // Capture the core-side access
  always_ff @(posedge hclk) begin
    if (accepting && transfer) begin
      core_write <= ahb_hwrite;
      core_addr <= ahb_haddr;
    end
  end

  always_ff @(posedge hclk) begin
    if (f_req || f_ack || hrst)
      core_issued <= !hrst & f_req;
  end

  always_ff @(posedge hclk) begin
    if (core_done)
      core_rdata <= f_rdata;
  end

  // Update the fabric registers
  always_ff @(posedge hclk) begin
    if ((control_done && !busy) || hrst)
      iterations <= hrst ? 8'd0 : ahb_hwdata[15:8];
  end

  always_ff @(posedge hclk) begin
    if (write_offset || hrst)
      offset <= hrst ? 6'd0 : ahb_hwdata[5:0];
  end

  always_ff @(posedge hclk) begin
    if (write_step || hrst)
      step <= hrst ? 3'd0 : ahb_hwdata[2:0];
  end

  always_ff @(posedge hclk) begin
    if (write_irq_enable || hrst)
      irq_enable <= hrst ? 3'd0 : ahb_hwdata[2:0];
  end

  // Copy the run settings as the trigger leaves
  // The copy has no reset. The core samples it two to three clocks after the trigger toggle, and a fabric reset
  // just after the sending edge would otherwise clear the settings before then.
  always_ff @(posedge hclk) begin
    if (f_trigger && !hrst) begin
      run_offset <= offset;
      run_step <= step;
      run_iterations <= ahb_hwdata[15:8];
    end
  end

  assign f_offset = run_offset;
  assign f_step = run_step;
  assign f_iterations = run_iterations;

  // Track the trigger until the core answers
  always_ff @(posedge hclk) begin
    if (f_trigger || f_ev_iter_done || f_ev_run_done || f_ev_capture_error || f_core_busy || f_core_in_reset || hrst)
      trigger_pending <= !hrst & f_trigger;
  end

  always_ff @(posedge hclk) begin
    if (f_ev_capture_error || f_trigger || hrst)
      capture_error <= !hrst & f_ev_capture_error;
  end

  // Collect interrupts
  // An event in the same cycle as a write-one-to-clear of its bit wins.
  assign event_bits = {f_ev_capture_error, f_ev_run_done, f_ev_iter_done};
  assign irq_clear = write_irq_status ? ahb_hwdata[2:0] : 3'b000;

  always_ff @(posedge hclk) begin
    if (write_irq_status || (|event_bits) || hrst)
      irq_status <= hrst ? 3'b000 : (irq_status & ~irq_clear) | event_bits;
  end

  always_ff @(posedge hclk) begin
    irq <= !hrst & (|(irq_status & irq_enable));
  end

endmodule
