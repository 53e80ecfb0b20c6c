// Receiver of the input stream. Beats wait in a two-entry skid buffer until their packet may
// go on: a spike packet needs an open fill bank, a configuration packet an idle sequencer.
// Spike lanes are prechecked in the cycle they are taken, kept or dropped against the last kept
// address and the bank capacity in the next, and then compacted and packed into bank words.
// Configuration beats are decoded straight into tile writes and the map size registers.
module sce_receiver (
    input  wire        clk,
    input  wire        rst_n,
    // One cycle ahead of rst_n, so that s_axis_tready is low from the receiver's first reset cycle
    input  wire        port_rst_n,

    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,

    input  wire        step_begin,
    input  wire        config_hold,
    input  wire        clear_active,

    output reg         fill_write,
    output reg  [8:0]  fill_address,
    output reg  [63:0] fill_data,
    output reg         fill_valid,
    output reg  [2:0]  fill_count,
    output reg  [23:0] fill_rows,
    output reg  [11:0] fill_index,
    output reg         fill_close,
    output reg         fill_overflow,
    output reg         fill_error,

    output reg         command_valid,
    output reg         command_all,
    output reg  [3:0]  command_tile,
    output reg  [5:0]  command_addr,
    output reg  [23:0] command_data,
    output reg         config_open,
    output reg         config_error,
    output reg         map_changed,
    output reg  [5:0]  map_rows_m1,
    output reg  [5:0]  map_columns_m1
);

    // Skid buffer, head entry first
    reg [73:0] head_beat;
    reg [73:0] spare_beat;
    reg        head_full;
    reg        spare_full;

    wire [73:0] in_beat = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
    wire        push = s_axis_tvalid & s_axis_tready;

    wire        head_user = head_beat[73];
    wire        head_last = head_beat[72];
    wire [7:0]  head_keep = head_beat[71:64];
    wire [63:0] head_data = head_beat[63:0];

    // Packet state
    reg  in_packet;
    reg  packet_config;
    reg  bank_taken;

    wire is_config = in_packet ? packet_config : head_user;
    wire config_blocked = clear_active | map_changed;

    reg  may_take;

    always @* begin
        if (in_packet)
            may_take = !packet_config | !config_blocked;
        else if (head_user)
            may_take = !config_hold & !bank_taken & !config_blocked;
        else
            may_take = !bank_taken;
    end

    wire take = head_full & may_take;
    wire take_spike = take & !is_config;
    wire take_config = take & is_config;

    wire spare_full_next = take ? (spare_full & push) : (spare_full | (push & head_full));

    always @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            spare_full <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            if (take)
                head_full <= spare_full | push;
            else if (push)
                head_full <= 1'b1;
            spare_full <= spare_full_next;
            s_axis_tready <= !spare_full_next;
        end
        if (!port_rst_n)
            s_axis_tready <= 1'b0;
    end

    always @(posedge clk) begin
        if (take & spare_full)
            head_beat <= spare_beat;
        else if (push & (take | !head_full))
            head_beat <= in_beat;
        if (push & (head_full & !take | take & spare_full))
            spare_beat <= in_beat;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            packet_config <= 1'b0;
            bank_taken <= 1'b0;
            config_open <= 1'b0;
        end else begin
            if (take) begin
                in_packet <= !head_last;
                if (!in_packet)
                    packet_config <= head_user;
            end
            if (take_spike & head_last)
                bank_taken <= 1'b1;
            else if (step_begin)
                bank_taken <= 1'b0;
            // Held for one cycle after the last beat, so that its tile write is on the
            // configuration bus before a step can begin.
            config_open <= take_config | (in_packet & packet_config);
        end
    end

    // Configuration decode
    wire [3:0] command_kind = head_data[63:60];
    wire [3:0] input_channel = head_data[55:52];
    wire [1:0] kernel_row = head_data[49:48];
    wire [5:0] new_rows_m1 = head_data[13:8];
    wire [5:0] new_columns_m1 = head_data[5:0];

    wire beat_whole = (head_keep == 8'hff) & head_user;
    wire is_kernel = (command_kind == 4'd1) & (kernel_row != 2'd3);
    wire is_neuron = command_kind == 4'd2;
    wire is_map = command_kind == 4'd3;
    wire command_good = beat_whole & (is_kernel | is_neuron | is_map);
    wire rows_differ = new_rows_m1 != map_rows_m1;
    wire columns_differ = new_columns_m1 != map_columns_m1;
    wire map_update = take_config & command_good & is_map;

    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            config_error <= 1'b0;
            map_changed <= 1'b0;
            map_rows_m1 <= 6'd63;
            map_columns_m1 <= 6'd63;
        end else begin
            command_valid <= take_config & command_good & (is_kernel | is_neuron | columns_differ);
            config_error <= take_config & !command_good;
            map_changed <= map_update & (rows_differ | columns_differ);
            if (map_update) begin
                map_rows_m1 <= new_rows_m1;
                map_columns_m1 <= new_columns_m1;
            end
        end
    end

    always @(posedge clk) begin
        if (take_config) begin
            command_all <= is_map;
            command_tile <= head_data[59:56];
            if (is_kernel) begin
                command_addr <= {input_channel, 1'b0} + {2'b00, input_channel} + {4'b0000, kernel_row};
                command_data <= head_data[23:0];
            end else if (is_neuron) begin
                command_addr <= 6'd48;
                command_data <= {4'b0000, head_data[19:0]};
            end else begin
                command_addr <= 6'd49;
                command_data <= {18'd0, new_columns_m1};
            end
        end
    end

    // Lane precheck
    reg [3:0] lane_present;
    reg [3:0] lane_candidate;
    reg       lane_error;
    reg [15:0] lane_greater;

    wire user_dropped = in_packet & head_user;

    always @* begin
        lane_error = user_dropped;
        for (int j = 0; j < 4; j = j + 1) begin
            lane_present[j] = head_keep[2 * j] & head_keep[2 * j + 1];
            lane_candidate[j] = !user_dropped & lane_present[j]
                & (head_data[16 * j + 10 +: 6] <= map_rows_m1)
                & (head_data[16 * j + 4 +: 6] <= map_columns_m1);
            if (!user_dropped & (head_keep[2 * j] ^ head_keep[2 * j + 1]))
                lane_error = 1'b1;
            if (!user_dropped & lane_present[j] & !lane_candidate[j])
                lane_error = 1'b1;
            for (int i = 0; i < 4; i = i + 1)
                lane_greater[4 * j + i] = (i < j) && (head_data[16 * j +: 16] > head_data[16 * i +: 16]);
        end
    end

    reg        check_valid;
    reg        check_last;
    reg [63:0] check_data;
    reg [3:0]  check_candidate;
    reg [15:0] check_greater;
    reg        check_error;

    always @(posedge clk) begin
        if (!rst_n)
            check_valid <= 1'b0;
        else
            check_valid <= take_spike;
        if (take_spike) begin
            check_last <= head_last;
            check_data <= head_data;
            check_candidate <= lane_candidate;
            check_greater <= lane_greater;
            check_error <= lane_error;
        end
    end

    // Order and capacity checks
    // Lanes are compared with each other a cycle earlier, so only the compare against the last
    // kept address and a short select chain sit in this cycle's loop.
    reg [15:0] last_kept;
    reg        have_last;
    reg [11:0] kept_count;
    reg        packet_error;
    reg        packet_overflow;

    reg [3:0]  lane_keep;
    reg        order_error;
    reg        capacity_error;
    reg [2:0]  keep_total;
    reg [15:0] newest_kept;
    reg        lane_order;
    reg        lane_room;
    reg [3:0]  room;
    reg [11:0] count_next;

    // The sums are formed from the register alone, so the keep decision only selects one.
    always @* begin
        room[0] = kept_count <= 12'd2047;
        room[1] = kept_count <= 12'd2046;
        room[2] = kept_count <= 12'd2045;
        room[3] = kept_count <= 12'd2044;
        keep_total = 3'd0;
        order_error = 1'b0;
        capacity_error = 1'b0;
        newest_kept = last_kept;
        for (int j = 0; j < 4; j = j + 1) begin
            lane_order = !have_last | (check_data[16 * j +: 16] > last_kept);
            for (int i = 0; i < 4; i = i + 1)
                if (i < j && lane_keep[i])
                    lane_order = check_greater[4 * j + i];
            lane_room = room[keep_total[1:0]];
            lane_keep[j] = check_candidate[j] & lane_order & lane_room;
            if (check_candidate[j] & !lane_order)
                order_error = 1'b1;
            if (check_candidate[j] & lane_order & !lane_room)
                capacity_error = 1'b1;
            if (lane_keep[j])
                newest_kept = check_data[16 * j +: 16];
            keep_total = keep_total + {2'b00, lane_keep[j]};
        end
        case (keep_total)
            3'd0: count_next = kept_count;
            3'd1: count_next = kept_count + 12'd1;
            3'd2: count_next = kept_count + 12'd2;
            3'd3: count_next = kept_count + 12'd3;
            default: count_next = kept_count + 12'd4;
        endcase
    end

    wire beat_error = packet_error | check_error | order_error;
    wire beat_overflow = packet_overflow | capacity_error;

    reg        pack_valid;
    reg        pack_last;
    reg [63:0] pack_data;
    reg [3:0]  pack_keep;
    reg [11:0] pack_base;
    reg        pack_error;
    reg        pack_overflow;

    always @(posedge clk) begin
        if (!rst_n) begin
            have_last <= 1'b0;
            kept_count <= 12'd0;
            packet_error <= 1'b0;
            packet_overflow <= 1'b0;
            pack_valid <= 1'b0;
        end else begin
            pack_valid <= check_valid;
            if (check_valid) begin
                if (check_last) begin
                    have_last <= 1'b0;
                    kept_count <= 12'd0;
                    packet_error <= 1'b0;
                    packet_overflow <= 1'b0;
                end else begin
                    have_last <= have_last | (|lane_keep);
                    kept_count <= count_next;
                    packet_error <= beat_error;
                    packet_overflow <= beat_overflow;
                end
            end
        end
        if (check_valid) begin
            last_kept <= newest_kept;
            pack_last <= check_last;
            pack_data <= check_data;
            pack_keep <= lane_keep;
            pack_base <= kept_count;
            pack_error <= beat_error;
            pack_overflow <= beat_overflow;
        end
    end

    // Compaction and packing
    reg [63:0] held_word;
    reg        closing;
    reg [11:0] close_total;
    reg        close_error;
    reg        close_overflow;

    reg [63:0] compact;
    reg [23:0] compact_rows;
    reg [2:0]  pack_total;
    reg [63:0] rotated;
    reg [63:0] merged;

    reg [7:0]  lane_place;

    // Compaction and rotation use constant lane indices only, because Yosys and Verilator read the
    // variable part-select form of this block differently.
    always @* begin
        pack_total = 3'd0;
        for (int j = 0; j < 4; j = j + 1) begin
            lane_place[2 * j +: 2] = pack_total[1:0];
            pack_total = pack_total + {2'b00, pack_keep[j]};
        end
        for (int k = 0; k < 4; k = k + 1) begin
            compact[16 * k +: 16] = 16'd0;
            for (int j = 0; j < 4; j = j + 1)
                if (pack_keep[j] && lane_place[2 * j +: 2] == k[1:0])
                    compact[16 * k +: 16] = pack_data[16 * j +: 16];
        end
        for (int j = 0; j < 4; j = j + 1) begin
            compact_rows[6 * j +: 6] = compact[16 * j + 10 +: 6];
            rotated[16 * j +: 16] = 16'd0;
            for (int k = 0; k < 4; k = k + 1)
                if (k[1:0] == j[1:0] - pack_base[1:0])
                    rotated[16 * j +: 16] = compact[16 * k +: 16];
            merged[16 * j +: 16] = (j < pack_base[1:0]) ? held_word[16 * j +: 16] : rotated[16 * j +: 16];
        end
    end

    wire word_full = {1'b0, pack_base[1:0]} + pack_total >= 3'd4;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_write <= 1'b0;
            fill_valid <= 1'b0;
            fill_close <= 1'b0;
            closing <= 1'b0;
        end else begin
            fill_write <= pack_valid ? word_full : closing & (close_total[1:0] != 2'd0);
            fill_valid <= pack_valid & (pack_total != 3'd0);
            fill_close <= closing;
            closing <= pack_valid & pack_last;
        end
        if (pack_valid) begin
            fill_address <= pack_base[10:2];
            fill_data <= merged;
            fill_count <= pack_total;
            fill_rows <= compact_rows;
            fill_index <= pack_base;
            held_word <= word_full ? rotated : merged;
        end else if (closing) begin
            fill_address <= close_total[10:2];
            fill_data <= held_word;
            fill_index <= close_total;
            fill_overflow <= close_overflow;
            fill_error <= close_error;
        end
        if (pack_valid & pack_last) begin
            close_total <= pack_base + {9'd0, pack_total};
            close_error <= pack_error;
            close_overflow <= pack_overflow;
        end
    end

endmodule
