// Holds the encoded output words in a 512-word FIFO and sends them on the output stream.
// Word p lives in macro p mod 2, so a write and a read usually fall on different macros. A small
// queue of step ends tells the transmitter which word closes each packet and how many of its
// lanes are kept. A step that fired nothing has a queue entry and no word.
module sce_output_list (
    input  wire        clk,
    input  wire        rst_n,
    // One cycle ahead of rst_n, so that m_axis_tvalid is low from the list's first reset cycle
    input  wire        port_rst_n,

    input  wire        write_valid,
    input  wire [63:0] write_data,
    input  wire        write_last,
    input  wire [2:0]  write_lanes,
    input  wire        write_empty,
    output reg         write_ready,

    output reg         end_queue_free,

    output reg  [63:0] m_axis_tdata,
    output reg  [7:0]  m_axis_tkeep,
    output reg         m_axis_tvalid,
    output reg         m_axis_tlast,
    input  wire        m_axis_tready
);

    // List pointers
    reg [9:0] write_position;
    reg [9:0] read_position;
    reg [9:0] word_count;

    wire write_take = write_valid && write_ready;
    wire word_write = write_take && !write_empty;
    wire entry_push = write_take && (write_last || write_empty);

    // Step end queue
    reg [8:0] entry_position [0:3];
    reg [2:0] entry_lanes [0:3];
    reg [3:0] entry_empty;
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    reg [2:0] queue_count;

    wire       head_present = queue_count != 3'd0;
    wire       head_empty = head_present && entry_empty[queue_head];
    wire       head_last = head_present && !entry_empty[queue_head]
                           && entry_position[queue_head] == read_position[8:0];
    wire [2:0] head_lanes = entry_lanes[queue_head];

    // Read issue. A write wins a macro conflict and the read goes again in the next cycle, so
    // the encoder never waits on the transmitter. An entry leaves the queue when its last word
    // is read, and up to six beats of ended steps can still wait in the transmitter then.
    reg  [2:0] reserved;
    wire       space = reserved != 3'd4;
    wire       read_conflict = word_write && write_position[0] == read_position[0];
    wire       issue_blank = head_empty && space;
    wire       issue_read = !head_empty && space && word_count != 10'd0 && !read_conflict;
    wire       entry_pop = issue_blank || (issue_read && head_last);

    wire [7:0] last_keep = {head_lanes == 3'd4 ? 2'b11 : 2'b00,
                            head_lanes >= 3'd3 ? 2'b11 : 2'b00,
                            head_lanes >= 3'd2 ? 2'b11 : 2'b00,
                            2'b11};

    // Macros
    wire [63:0] macro_rdata [0:1];

    genvar macro;
    generate
        for (macro = 0; macro < 2; macro = macro + 1) begin : g_macro
            wire macro_write = word_write && write_position[0] == macro;
            wire macro_read = issue_read && read_position[0] == macro;

            sce_sram_256x64 u_sram (
                .clk   (clk),
                .ce    (macro_write || macro_read),
                .we    (macro_write),
                .addr  (macro_write ? write_position[8:1] : read_position[8:1]),
                .wdata (write_data),
                .rdata (macro_rdata[macro])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_position <= 10'd0;
            read_position <= 10'd0;
            word_count <= 10'd0;
            write_ready <= 1'b0;
        end else begin
            if (word_write)
                write_position <= write_position + 10'd1;
            if (issue_read)
                read_position <= read_position + 10'd1;
            word_count <= word_count + {9'd0, word_write} - {9'd0, issue_read};
            write_ready <= word_count + {9'd0, word_write} - {9'd0, issue_read} != 10'd512;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            end_queue_free <= 1'b0;
        end else begin
            if (entry_push)
                queue_tail <= queue_tail + 2'd1;
            if (entry_pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, entry_push} - {2'd0, entry_pop};
            end_queue_free <= queue_count + {2'd0, entry_push} - {2'd0, entry_pop} != 3'd4;
        end
        if (entry_push) begin
            entry_position[queue_tail] <= write_position[8:0];
            entry_lanes[queue_tail] <= write_lanes;
            entry_empty[queue_tail] <= write_empty;
        end
    end

    // Read in flight
    reg       flight_valid;
    reg       flight_blank;
    reg       flight_macro;
    reg       flight_last;
    reg [7:0] flight_keep;

    always @(posedge clk) begin
        if (!rst_n)
            flight_valid <= 1'b0;
        else
            flight_valid <= issue_read || issue_blank;
        flight_blank <= issue_blank;
        flight_macro <= read_position[0];
        flight_last <= issue_blank || head_last;
        flight_keep <= issue_blank ? 8'h00 : head_last ? last_keep : 8'hff;
    end

    // Prefetch buffer, which takes the macro data as it arrives. Reads are issued only while
    // the buffer and the reads in flight leave a free entry.
    reg [63:0] prefetch_data [0:3];
    reg [7:0]  prefetch_keep [0:3];
    reg [3:0]  prefetch_last;
    reg [1:0]  prefetch_head;
    reg [1:0]  prefetch_tail;
    reg [2:0]  prefetch_count;

    reg  skid_valid;
    wire prefetch_pop = prefetch_count != 3'd0 && !skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefetch_head <= 2'd0;
            prefetch_tail <= 2'd0;
            prefetch_count <= 3'd0;
            reserved <= 3'd0;
        end else begin
            if (flight_valid)
                prefetch_tail <= prefetch_tail + 2'd1;
            if (prefetch_pop)
                prefetch_head <= prefetch_head + 2'd1;
            prefetch_count <= prefetch_count + {2'd0, flight_valid} - {2'd0, prefetch_pop};
            reserved <= reserved + {2'd0, issue_read || issue_blank} - {2'd0, prefetch_pop};
        end
        if (flight_valid) begin
            prefetch_data[prefetch_tail] <= flight_blank ? 64'd0 : macro_rdata[flight_macro];
            prefetch_keep[prefetch_tail] <= flight_keep;
            prefetch_last[prefetch_tail] <= flight_last;
        end
    end

    // Output skid buffer. The skid register loads on every pop, whether or not it is needed, so
    // m_axis_tready reaches only the output register and the two valid flags.
    reg [63:0] skid_data;
    reg [7:0]  skid_keep;
    reg        skid_last;

    wire output_free = !m_axis_tvalid || m_axis_tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 64'd0;
            m_axis_tkeep <= 8'd0;
            m_axis_tlast <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            if (skid_valid) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tdata <= skid_data;
                m_axis_tkeep <= skid_keep;
                m_axis_tlast <= skid_last;
                skid_valid <= 1'b0;
            end else if (prefetch_pop) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tdata <= prefetch_data[prefetch_head];
                m_axis_tkeep <= prefetch_keep[prefetch_head];
                m_axis_tlast <= prefetch_last[prefetch_head];
            end else begin
                m_axis_tvalid <= 1'b0;
            end
        end else if (prefetch_pop) begin
            skid_valid <= 1'b1;
        end
        if (!port_rst_n)
            m_axis_tvalid <= 1'b0;
        if (prefetch_pop) begin
            skid_data <= prefetch_data[prefetch_head];
            skid_keep <= prefetch_keep[prefetch_head];
            skid_last <= prefetch_last[prefetch_head];
        end
    end

`ifndef SYNTHESIS
    // Simulation starts from random state, so checks wait for the first reset.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (reset_seen && rst_n) begin
            assert (!(entry_push && queue_count == 3'd4 && !entry_pop))
                else $error("sce_output_list: step end queue overflow");
            assert (!(word_write && word_count == 10'd512))
                else $error("sce_output_list: write to a full list");
        end
    end
`endif

endmodule
