// Scan shift through every chain of a stitched sce_tile netlist, or of sce_top with SCAN_TOP defined
`timescale 1ns/1ps

module sce_scan_shift_tb;

`ifdef SCAN_TOP
    localparam CHAINS = 36;
`else
    localparam CHAINS = 4;
`endif
    localparam CHECKED_BITS = 128;
    localparam MAX_LENGTH   = 8192;

    // The clock starts high, so the first edge is a falling one that opens every clock gate latch.
    reg clk = 1'b1;

    always #5 clk = ~clk;

    reg               rst_n = 1'b1;
    reg               scan_en = 1'b1;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Functional inputs idle, and rst_n high, so that a clock gate passes the clock only through its SE pin
`ifdef SCAN_TOP
    wire [63:0] m_axis_tdata;
    wire [7:0]  m_axis_tkeep;

    sce_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .step_start(1'b0),
        .step_busy(),
        .step_done(),
        .step_overflow(),
        .step_error(),
        .s_axis_tdata(64'd0),
        .s_axis_tkeep(8'd0),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(),
        .s_axis_tlast(1'b0),
        .s_axis_tuser(1'b0),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tvalid(),
        .m_axis_tready(1'b0),
        .m_axis_tlast(),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    wire [7:0]   mem_addr;
    wire [255:0] mem_wdata;
    wire [15:0]  fire_data;

    sce_tile dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .ev_valid(1'b0),
        .ev_last(1'b0),
        .ev_column(6'd0),
        .ev_channel(4'd0),
        .ev_krow(2'd0),
        .cfg_valid(1'b0),
        .cfg_addr(6'd0),
        .cfg_data(24'd0),
        .mem_ce(),
        .mem_we(),
        .mem_addr(mem_addr),
        .mem_wdata(mem_wdata),
        .mem_rdata(256'd0),
        .fire_valid(),
        .fire_data(fire_data)
    );
`endif

    // Chains as traced from the netlist, one word a chain: inverted in bit 31, length below
    reg [31:0] chain_word [0:CHAINS-1];
    reg [1023:0] chain_file;

    reg         pattern [0:CHAINS*MAX_LENGTH-1];
    integer     errors [0:CHAINS-1];
    integer     first_error [0:CHAINS-1];
    integer     chain;
    integer     cycle;
    integer     cycles;
    integer     length;
    integer     seed = 1;
    reg         expected;
    reg         any_failed;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "no +chains=FILE");
        $readmemh(chain_file, chain_word);

        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^chain_word[chain] === 1'bx)
                $fatal(1, "chain %0d: no length traced", chain);
            length = chain_word[chain][30:0];
            if (length < 1 || length + CHECKED_BITS > MAX_LENGTH)
                $fatal(1, "chain %0d: length %0d out of range", chain, length);
            if (length + CHECKED_BITS > cycles)
                cycles = length + CHECKED_BITS;
            errors[chain] = 0;
            first_error[chain] = -1;
        end

        // Only the checked bits are random, and zeros follow them in, because each toggling flop also
        // toggles the functional logic behind it. Random bits all the way through doubled the run time.
        for (cycle = 0; cycle < CHAINS * MAX_LENGTH; cycle = cycle + 1)
            pattern[cycle] = cycle % MAX_LENGTH < CHECKED_BITS ? $random(seed) : 1'b0;

        // Bit n enters before rising edge n + 1 and leaves a chain of length L after rising edge n + L.
        @(negedge clk);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_word[chain][30:0];
                if (cycle >= length && cycle < length + CHECKED_BITS) begin
                    expected = pattern[chain * MAX_LENGTH + cycle - length] ^ chain_word[chain][31];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0)
                            first_error[chain] = cycle - length;
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = pattern[chain * MAX_LENGTH + cycle];
            end
            @(negedge clk);
        end

        any_failed = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = chain_word[chain][30:0];
            if (errors[chain] == 0) begin
                $display("PASS chain %0d: %0d flops, %0d bits shifted through", chain, length, CHECKED_BITS);
            end else begin
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first bit %0d", chain, length,
                         errors[chain], CHECKED_BITS, first_error[chain]);
                any_failed = 1'b1;
            end
        end
        $display("SCAN SHIFT %0s", any_failed ? "FAIL" : "PASS");
        $finish;
    end

endmodule
