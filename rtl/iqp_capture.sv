// Capture and read-back

module iqp_capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         capture_start,
    input  logic         capture_abort,
    input  logic [5:0]   offset,
    input  logic [127:0] ref_data,
    input  logic         ref_valid,
    input  logic [127:0] lb_in_data,
    input  logic         lb_in_valid,

    output logic         capture_started,
    output logic         capture_error,
    output logic         rb_valid,
    output logic [9:0]   rb_index,
    output logic [127:0] rb_ref,
    output logic [127:0] rb_lb
);

    localparam int BANKS = 3;

    // Loopback input register
    logic [127:0] lb_data;
    logic         lb_valid;

    always_ff @(posedge clk) begin
        lb_data <= lb_in_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lb_valid <= 1'b0;
        end else begin
            lb_valid <= lb_in_valid;
        end
    end

    // Capture state
    logic       waiting;
    logic       ref_active;
    logic [9:0] ref_count;
    logic       lb_active;
    logic [9:0] lb_count;
    logic       busy;
    logic       ref_first;
    logic       ref_take;
    logic       ref_last;
    logic       lb_first;
    logic       lb_take;
    logic       lb_last;
    logic       lb_write;
    logic       read_request;
    logic       ref_drop;
    logic       lb_drop;
    logic       drop;
    logic       clear;

    assign busy = waiting | ref_active | lb_active;

    // Find reference block 0
    // Refuse block 0 in the clock of capture_abort, because adapt decided on capture_started one clock earlier.
    assign ref_first = (waiting | (capture_start & ~busy)) & ref_valid & ~capture_abort;

    // ref_count and lb_count rest at zero, so each names the block held in its input register
    assign ref_take = ref_first | ref_active;
    assign ref_last = ref_count == 10'd767;
    assign lb_first = ref_take & (ref_count == {4'd0, offset});
    assign lb_take = lb_first | lb_active;
    assign lb_last = lb_count == 10'd1023;

    // Write loopback blocks 0 to 767, read back from count 256 on
    assign lb_write = lb_take & ~(lb_count[9] & lb_count[8]);
    assign read_request = lb_active & (lb_count[9] | lb_count[8]);

    // Detect a valid drop in either window
    assign ref_drop = ref_active & ~ref_valid;
    assign lb_drop = lb_write & ~lb_valid;
    assign drop = ref_drop | lb_drop;

    assign clear = rst | drop;

    // Report block 0 taken
    assign capture_started = ref_take | lb_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting <= 1'b0;
        end else begin
            waiting <= (waiting | (capture_start & ~busy)) & ~ref_valid & ~capture_abort;
        end
    end

    // Count blocks in each window
    always_ff @(posedge clk) begin
        if (ref_take || clear) begin
            ref_active <= clear ? 1'b0 : ~ref_last;
            ref_count <= (clear || ref_last) ? '0 : ref_count + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (lb_take || clear) begin
            lb_active <= clear ? 1'b0 : ~lb_last;
            lb_count <= clear ? '0 : lb_count + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_error <= 1'b0;
        end else begin
            capture_error <= drop;
        end
    end

    // Register write data near the SRAMs
    logic [127:0] ref_wdata;
    logic [127:0] lb_wdata;

    always_ff @(posedge clk) begin
        if (ref_take) begin
            ref_wdata <= ref_data;
        end
    end

    always_ff @(posedge clk) begin
        if (lb_write) begin
            lb_wdata <= lb_data;
        end
    end

    // SRAM requests per bank
    logic [BANKS-1:0] ref_write_bank;
    logic [BANKS-1:0] lb_write_bank;
    logic [BANKS-1:0] read_bank;

    // Bank b is read while bank b+1 is written, so lb_count[9:8] is b+1 during its read.
    for (genvar b = 0; b < BANKS; b++) begin : g_request
        assign ref_write_bank[b] = ref_take & (ref_count[9:8] == b);
        assign lb_write_bank[b] = lb_take & (lb_count[9:8] == b);
        assign read_bank[b] = lb_active & (lb_count[9:8] == b + 1);
    end

    // SRAM control registers
    logic [BANKS-1:0] ref_ce;
    logic [BANKS-1:0] ref_we;
    logic [7:0]       ref_addr [BANKS];
    logic [BANKS-1:0] lb_ce;
    logic [BANKS-1:0] lb_we;
    logic [7:0]       lb_addr [BANKS];
    logic [127:0]     ref_rdata [BANKS];
    logic [127:0]     lb_rdata [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        always_ff @(posedge clk) begin
            if (rst) begin
                ref_ce[b] <= 1'b0;
                lb_ce[b] <= 1'b0;
            end else begin
                ref_ce[b] <= ref_write_bank[b] | read_bank[b];
                lb_ce[b] <= lb_write_bank[b] | read_bank[b];
            end
        end

        always_ff @(posedge clk) begin
            if (ref_write_bank[b] || read_bank[b]) begin
                ref_we[b] <= ref_write_bank[b];
                ref_addr[b] <= ref_write_bank[b] ? ref_count[7:0] : lb_count[7:0];
            end
        end

        always_ff @(posedge clk) begin
            if (lb_write_bank[b] || read_bank[b]) begin
                lb_we[b] <= lb_write_bank[b];
                lb_addr[b] <= lb_count[7:0];
            end
        end
    end

    // Reference SRAMs
    iqp_sram_256x128 u_ref_sram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ref_ce[0]),
        .we      (ref_we[0]),
        .addr    (ref_addr[0]),
        .wdata   (ref_wdata),
        .rdata   (ref_rdata[0])
    );

    iqp_sram_256x128 u_ref_sram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ref_ce[1]),
        .we      (ref_we[1]),
        .addr    (ref_addr[1]),
        .wdata   (ref_wdata),
        .rdata   (ref_rdata[1])
    );

    iqp_sram_256x128 u_ref_sram2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ref_ce[2]),
        .we      (ref_we[2]),
        .addr    (ref_addr[2]),
        .wdata   (ref_wdata),
        .rdata   (ref_rdata[2])
    );

    // Loopback SRAMs
    iqp_sram_256x128 u_lb_sram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (lb_ce[0]),
        .we      (lb_we[0]),
        .addr    (lb_addr[0]),
        .wdata   (lb_wdata),
        .rdata   (lb_rdata[0])
    );

    iqp_sram_256x128 u_lb_sram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (lb_ce[1]),
        .we      (lb_we[1]),
        .addr    (lb_addr[1]),
        .wdata   (lb_wdata),
        .rdata   (lb_rdata[1])
    );

    iqp_sram_256x128 u_lb_sram2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (lb_ce[2]),
        .we      (lb_we[2]),
        .addr    (lb_addr[2]),
        .wdata   (lb_wdata),
        .rdata   (lb_rdata[2])
    );

    // Read pipeline: control register, macro access, read register, bank multiplexer
    logic             issue_valid;
    logic [BANKS-1:0] issue_bank;
    logic [9:0]       issue_index;
    logic             access_valid;
    logic [BANKS-1:0] access_bank;
    logic [9:0]       access_index;
    logic             fetch_valid;
    logic [BANKS-1:0] fetch_bank;
    logic [9:0]       fetch_index;

    // Flush reads in flight on a drop, so that no rb_valid follows capture_error.
    always_ff @(posedge clk) begin
        if (clear) begin
            issue_valid <= 1'b0;
            access_valid <= 1'b0;
            fetch_valid <= 1'b0;
            rb_valid <= 1'b0;
        end else begin
            issue_valid <= read_request;
            access_valid <= issue_valid;
            fetch_valid <= access_valid;
            rb_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_request) begin
            issue_bank <= read_bank;
            issue_index <= {lb_count[9:8] - 2'd1, lb_count[7:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            access_bank <= issue_bank;
            access_index <= issue_index;
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid) begin
            fetch_bank <= access_bank;
            fetch_index <= access_index;
        end
    end

    // Select the bank being read
    logic [127:0] ref_selected;
    logic [127:0] lb_selected;

    always_comb begin
        ref_selected = '0;
        lb_selected = '0;
        for (int b = 0; b < BANKS; b++) begin
            ref_selected = ref_selected | ({128{fetch_bank[b]}} & ref_rdata[b]);
            lb_selected = lb_selected | ({128{fetch_bank[b]}} & lb_rdata[b]);
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid) begin
            rb_index <= fetch_index;
            rb_ref <= ref_selected;
            rb_lb <= lb_selected;
        end
    end

`ifndef SYNTHESIS
    // Check that no SRAM is read and written in one clock
    for (genvar b = 0; b < BANKS; b++) begin : g_check
        always @(posedge clk) begin
            if (!rst) begin
                assert (!(read_bank[b] && (ref_write_bank[b] || lb_write_bank[b])));
            end
        end
    end
`endif

endmodule
