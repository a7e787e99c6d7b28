// Shadow and active taps

module iqp_taps #(
    parameter int TAPS = 2
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 tap_copy,
    input  logic                 tap_swap,
    input  logic                 tap_read,
    input  logic [4:0]           tap_raddr,
    output logic [29:0]          tap_rdata,
    input  logic                 tap_we,
    input  logic [4:0]           tap_waddr,
    input  logic [29:0]          tap_wdata,
    input  logic                 core_busy,
    input  logic [7:0]           low_signal,
    input  logic [15:0]          iterations_done,
    input  logic                 cs_req,
    input  logic                 cs_write,
    input  logic [11:0]          cs_addr,
    input  logic [31:0]          cs_wdata,
    output logic                 cs_ack,
    output logic                 cs_err,
    output logic [31:0]          cs_rdata,
    output logic [8*TAPS*16-1:0] active_taps,
    output logic                 taps_loaded
);

    localparam logic [11:0] CORE_STATUS = 12'h018;

    logic [14:0] shadow_re [8][TAPS];
    logic [14:0] shadow_im [8][TAPS];
    logic [7:0]  active_re [8][TAPS];
    logic [7:0]  active_im [8][TAPS];

    logic        waiting;
    logic        serve;
    logic        is_status;
    logic        is_active;
    logic        is_shadow;
    logic [2:0]  lane;
    logic [1:0]  tap;
    logic        tap_exists;
    logic        access_err;
    logic        write_en;
    logic [4:0]  write_addr;
    logic [29:0] write_data;
    logic [4:0]  read_addr;
    logic [29:0] read_data;
    logic [15:0] active_value;
    logic [31:0] read_value;

    // Round a shadow component to a tap, half to even, and saturate
    function automatic logic [7:0] round_tap(input logic [14:0] shadow);
        logic       round_up;
        logic [8:0] rounded;

        round_up = shadow[6] & ((|shadow[5:0]) | shadow[7]);
        rounded = 9'($signed(shadow[14:7])) + 9'(round_up);
        if ($signed(rounded) > 9'sd127) begin
            round_tap = 8'd127;
        end else begin
            round_tap = rounded[7:0];
        end
    endfunction

    // Decode core-side accesses
    assign is_status = cs_addr == CORE_STATUS;
    assign is_active = cs_addr[11:7] == 5'b00010;
    assign is_shadow = cs_addr[11:7] == 5'b00011;
    assign lane = cs_addr[6:4];
    assign tap = cs_addr[3:2];
    assign tap_exists = 32'(tap) < TAPS && cs_addr[1:0] == 2'b00;
    assign access_err = ~(is_status | ((is_active | is_shadow) & tap_exists)) | (cs_write & (is_status | is_active)) | (cs_write & is_shadow & core_busy);

    // The update unit has the read port first, so a register access may wait one clock
    assign serve = (cs_req | waiting) & ~tap_read;

    always_ff @(posedge clk) begin
        waiting <= ~rst & (cs_req | waiting) & tap_read;
    end

    // Share one write port between the update unit and register writes, which never overlap
    assign write_en = tap_we | (serve & cs_write & is_shadow & tap_exists & ~core_busy);
    assign write_addr = tap_we ? tap_waddr : {lane, tap};
    assign write_data = tap_we ? tap_wdata : {cs_wdata[30:16], cs_wdata[14:0]};

    // Store the taps
    for (genvar k = 0; k < 8; k++) begin : g_lane
        for (genvar t = 0; t < TAPS; t++) begin : g_tap
            logic        write_hit;
            logic [14:0] next_re;
            logic [14:0] next_im;

            assign write_hit = write_en && write_addr == {3'(k), 2'(t)};
            assign next_re = tap_copy ? {active_re[k][t], 7'd0} : write_data[14:0];
            assign next_im = tap_copy ? {active_im[k][t], 7'd0} : write_data[29:15];

            always_ff @(posedge clk) begin
                if (tap_copy || write_hit || rst) begin
                    shadow_re[k][t] <= rst ? '0 : next_re;
                    shadow_im[k][t] <= rst ? '0 : next_im;
                end
                if (tap_swap || rst) begin
                    active_re[k][t] <= rst ? '0 : round_tap(shadow_re[k][t]);
                    active_im[k][t] <= rst ? '0 : round_tap(shadow_im[k][t]);
                end
            end

            assign active_taps[(k*TAPS+t)*16 +: 16] = {active_im[k][t], active_re[k][t]};
        end
    end

    // Reload the pre-filter after a swap and after reset
    always_ff @(posedge clk) begin
        taps_loaded <= rst | tap_swap;
    end

    // Read the shadow and active taps
    assign read_addr = tap_read ? tap_raddr : {lane, tap};

    always_comb begin
        read_data = '0;
        active_value = '0;
        for (int k = 0; k < 8; k++) begin
            for (int t = 0; t < TAPS; t++) begin
                if (read_addr == {3'(k), 2'(t)}) begin
                    read_data = {shadow_im[k][t], shadow_re[k][t]};
                    active_value = {active_im[k][t], active_re[k][t]};
                end
            end
        end
    end

    assign tap_rdata = read_data;

    always_comb begin
        read_value = '0;
        if (is_status) begin
            read_value = {iterations_done, 7'b0, core_busy, low_signal};
        end else if (is_active) begin
            read_value = {16'b0, active_value};
        end else if (is_shadow) begin
            read_value = {read_data[29], read_data[29:15], read_data[14], read_data[14:0]};
        end
    end

    // Answer one clock after the request is served
    always_ff @(posedge clk) begin
        cs_ack <= ~rst & serve;
        if (serve) begin
            cs_err <= access_err;
            cs_rdata <= (cs_write || access_err) ? 32'b0 : read_value;
        end
    end

endmodule
