// Tile of one output channel: kernel table, 64 accumulator cells on a 16-stage event chain, fire-and-leak
// and the port registers of the tile's own membrane macro. Events and markers enter the input register,
// pick their three weights, and walk the chain four cells a stage. Each end-of-row marker hands the row's
// currents to the holding registers, and the membrane port then reads, updates and writes the row's four
// words at fixed cycles after the marker.
module sce_tile #(
    parameter COLUMNS = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         ev_valid,
    input  wire         ev_last,
    input  wire [5:0]   ev_column,
    input  wire [3:0]   ev_channel,
    input  wire [1:0]   ev_krow,
    input  wire         cfg_valid,
    input  wire [5:0]   cfg_addr,
    input  wire [23:0]  cfg_data,
    output wire         mem_ce,
    output wire         mem_we,
    output wire [7:0]   mem_addr,
    output wire [255:0] mem_wdata,
    input  wire [255:0] mem_rdata,
    output wire         fire_valid,
    output wire [15:0]  fire_data
);

    localparam STAGES = COLUMNS / 4;

    // A marker in stage 10 is in cycle 11, so the read of word 0 reaches the macro in cycle 12.
    localparam READ_STAGE = 10;

    generate
        if (COLUMNS != 64) begin : unsupported_columns
            $fatal(1, "sce_tile supports COLUMNS = 64 only, because the membrane schedule assumes four words a row");
        end
    endgenerate

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Reset register
    // The top's reset leg ends at this register, so the fan-out to the tile's registers gets a whole
    // cycle. Only the input valid registers keep rst_n itself, so that an event or a configuration
    // beat in the first cycle after reset ends is still taken.
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // Input registers
    reg        event_valid;
    reg        event_last;
    reg [5:0]  event_column;
    reg [3:0]  event_channel;
    reg [1:0]  event_krow;
    reg        config_valid;
    reg [5:0]  config_addr;
    reg [23:0] config_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid  <= 1'b0;
            event_last   <= 1'b0;
            config_valid <= 1'b0;
        end else begin
            event_valid  <= ev_valid;
            event_last   <= ev_last;
            config_valid <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        event_column  <= ev_column;
        event_channel <= ev_channel;
        event_krow    <= ev_krow;
        config_addr   <= cfg_addr;
        config_data   <= cfg_data;
    end

    // Configuration registers
    wire kernel_write = config_valid && config_addr < 6'd48;
    wire neuron_write = config_valid && config_addr == 6'd48;
    wire width_write  = config_valid && config_addr == 6'd49;
    wire clear_start  = config_valid && config_addr == 6'd50;

    reg [3:0]  leak_shift;
    reg [15:0] threshold;
    reg [5:0]  last_column;

    always @(posedge clk) begin
        if (!reset_n) begin
            leak_shift  <= 4'd0;
            threshold   <= 16'h7fff;
            last_column <= 6'd63;
        end else begin
            if (neuron_write) begin
                leak_shift <= config_data[19:16];
                threshold  <= config_data[15:0];
            end
            if (width_write)
                last_column <= config_data[5:0];
        end
    end

    // Weight select into chain stage 0
    wire [23:0] selected_weights;

    sce_kernel_table kernel_table (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .write_valid(kernel_write),
        .write_entry(config_addr),
        .write_data(config_data),
        .read_channel(event_channel),
        .read_krow(event_krow),
        .read_weights(selected_weights)
    );

    wire        chain_valid   [0:STAGES];
    wire        chain_last    [0:STAGES];
    wire [5:0]  chain_column  [0:STAGES];
    wire [23:0] chain_weights [0:STAGES];

    reg        first_valid;
    reg        first_last;
    reg [5:0]  first_column;
    reg [23:0] first_weights;

    always @(posedge clk) begin
        if (!reset_n) begin
            first_valid <= 1'b0;
            first_last  <= 1'b0;
        end else begin
            first_valid <= event_valid;
            first_last  <= event_last;
        end
    end

    always @(posedge clk) begin
        first_column  <= event_column;
        first_weights <= selected_weights;
    end

    assign chain_valid[0]   = first_valid;
    assign chain_last[0]    = first_last;
    assign chain_column[0]  = first_column;
    assign chain_weights[0] = first_weights;

    // Event chain
    wire [COLUMNS*12-1:0] current;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : groups
            sce_accumulator_group #(
                .FIRST_COLUMN(4 * stage),
                .PASS_ON(stage < STAGES - 1)
            ) group (
                .clk(clk),
                .rst_n(reset_n),
                .scan_en(scan_en),
                .event_valid(chain_valid[stage]),
                .event_last(chain_last[stage]),
                .event_column(chain_column[stage]),
                .event_weights(chain_weights[stage]),
                .next_valid(chain_valid[stage + 1]),
                .next_last(chain_last[stage + 1]),
                .next_column(chain_column[stage + 1]),
                .next_weights(chain_weights[stage + 1]),
                .holding(current[stage*48 +: 48])
            );
        end
    endgenerate

    // Membrane schedule
    wire       pipeline_enable;
    wire [3:0] current_select;
    wire       result_valid;
    wire [1:0] result_word;

    sce_membrane_port membrane_port (
        .clk(clk),
        .rst_n(reset_n),
        .marker_valid(chain_last[READ_STAGE]),
        .marker_row(chain_column[READ_STAGE]),
        .clear_start(clear_start),
        .mem_ce(mem_ce),
        .mem_we(mem_we),
        .mem_addr(mem_addr),
        .fire_valid(fire_valid),
        .pipeline_enable(pipeline_enable),
        .current_select(current_select),
        .result_valid(result_valid),
        .result_word(result_word)
    );

    // Fire and leak
    sce_fire_leak fire_leak (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .enable(pipeline_enable),
        .read_data(mem_rdata),
        .current(current),
        .current_select(current_select),
        .result_valid(result_valid),
        .result_word(result_word),
        .leak_shift(leak_shift),
        .threshold(threshold),
        .last_column(last_column),
        .write_data(mem_wdata),
        .fire(fire_data)
    );

`ifndef SYNTHESIS
    // Simulation starts from random state, so checks wait for the first reset. In a netlist of the
    // top the tile's rst_n comes through registers that start random as well and can pulse low before
    // the real reset arrives, so a reset counts only after eight cycles low.
    reg [3:0] reset_cycles = 4'd0;
    wire      reset_seen = reset_cycles == 4'd8;

    always @(posedge clk)
        if (reset_cycles != 4'd8)
            reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;

    // Broadcast bound and marker spacing
    reg [7:0] sent [0:15];
    reg [4:0] since_marker;
    integer   step;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (step = 0; step < 16; step = step + 1)
                sent[step] <= 8'd0;
            since_marker <= 5'd16;
        end else begin
            sent[0] <= {event_valid, event_last, event_column};
            for (step = 1; step < 16; step = step + 1)
                sent[step] <= sent[step - 1];
            if (event_last)
                since_marker <= 5'd1;
            else if (since_marker != 5'd16)
                since_marker <= since_marker + 5'd1;
        end
    end

    // An event in the input register must reach chain stage 15 sixteen cycles later, which puts the last
    // accumulator 21 cycles after the gather, within the bound of 24.
    always @(posedge clk) begin
        if (reset_seen && rst_n) begin
            assert (sent[15][7:6] == {chain_valid[15], chain_last[15]})
                else $error("sce_tile: event did not reach chain stage 15 in 16 cycles");
            assert (sent[15][7:6] == 2'b00 || sent[15][5:0] == chain_column[15])
                else $error("sce_tile: wrong column in chain stage 15");
            assert (!(event_last && since_marker != 5'd16))
                else $error("sce_tile: end-of-row markers closer than 16 cycles");
        end
    end
`endif

endmodule
