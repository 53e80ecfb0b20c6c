// Top of the engine: the input hub, the broadcast and return pipelines, the 16 tiles with their
// membrane macros, the encoder and the output list. Every port is served by a unit register
// next to its pin, and the tiles are instantiated without parameter overrides.
module sce_top (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        step_start,
    output wire        step_busy,
    output wire        step_done,
    output wire        step_overflow,
    output wire        step_error,

    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,

    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,

    input  wire        scan_en,
    input  wire [35:0] scan_in,
    output wire [35:0] scan_out
);

    // Scan chains
    // The tiles of each double row share a column, and each chain of the upper tile runs on into the
    // same chain of the lower one. Pairs take the scan ports from 0 up, west to east, the arm's
    // before the band's in each column. The top's own flops are stitched onto the last four chains
    // after placement.
    wire [31:0] tile_scan_link;
    wire [31:0] tile_scan_out;

    assign scan_out = {4'd0, tile_scan_out};

    // Reset
    wire rst_sync_n;
    reg  hub_rst_n;
    reg  broadcast_rst_n;
    reg  encoder_rst_n;
    reg  list_rst_n;

    sce_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    // One reset register per unit, kept apart in synthesis so each can sit in its own unit
    (* keep *)
    always @(posedge clk) begin
        hub_rst_n <= rst_sync_n;
        broadcast_rst_n <= rst_sync_n;
        encoder_rst_n <= rst_sync_n;
        list_rst_n <= rst_sync_n;
    end

    // Input hub
    wire        step_begin;
    wire        step_end;
    wire        end_queue_free;
    wire        row_credit;
    wire        config_hold;
    wire        clear_active;
    wire        config_open;
    wire        config_error;
    wire        map_changed;
    wire [5:0]  map_rows_m1;
    wire [5:0]  map_columns_m1;

    wire        fill_write;
    wire [8:0]  fill_address;
    wire [63:0] fill_data;
    wire        fill_valid;
    wire [2:0]  fill_count;
    wire [23:0] fill_rows;
    wire [11:0] fill_index;
    wire        fill_close;
    wire        fill_overflow;
    wire        fill_error;
    wire        fill_closed;
    wire        closed_overflow;
    wire        closed_error;

    wire        command_valid;
    wire        command_all;
    wire [3:0]  command_tile;
    wire [5:0]  command_addr;
    wire [23:0] command_data;

    wire        read_enable;
    wire [8:0]  read_address;
    wire [63:0] read_data;
    wire [6:0]  table_index;
    wire [11:0] table_start;

    wire        hub_cfg_valid;
    wire        hub_cfg_all;
    wire [3:0]  hub_cfg_tile;
    wire [5:0]  hub_cfg_addr;
    wire [23:0] hub_cfg_data;

    wire        gather_ev_valid;
    wire        gather_ev_last;
    wire [5:0]  gather_ev_column;
    wire [3:0]  gather_ev_channel;
    wire [1:0]  gather_ev_krow;

    sce_receiver u_receiver (
        .clk            (clk),
        .rst_n          (hub_rst_n),
        .port_rst_n     (rst_sync_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tkeep   (s_axis_tkeep),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .step_begin     (step_begin),
        .config_hold    (config_hold),
        .clear_active   (clear_active),
        .fill_write     (fill_write),
        .fill_address   (fill_address),
        .fill_data      (fill_data),
        .fill_valid     (fill_valid),
        .fill_count     (fill_count),
        .fill_rows      (fill_rows),
        .fill_index     (fill_index),
        .fill_close     (fill_close),
        .fill_overflow  (fill_overflow),
        .fill_error     (fill_error),
        .command_valid  (command_valid),
        .command_all    (command_all),
        .command_tile   (command_tile),
        .command_addr   (command_addr),
        .command_data   (command_data),
        .config_open    (config_open),
        .config_error   (config_error),
        .map_changed    (map_changed),
        .map_rows_m1    (map_rows_m1),
        .map_columns_m1 (map_columns_m1)
    );

    sce_spike_buffer u_spike_buffer (
        .clk             (clk),
        .rst_n           (hub_rst_n),
        .scan_en         (scan_en),
        .swap            (step_begin),
        .fill_write      (fill_write),
        .fill_address    (fill_address),
        .fill_data       (fill_data),
        .fill_valid      (fill_valid),
        .fill_count      (fill_count),
        .fill_rows       (fill_rows),
        .fill_index      (fill_index),
        .fill_close      (fill_close),
        .fill_overflow   (fill_overflow),
        .fill_error      (fill_error),
        .fill_closed     (fill_closed),
        .closed_overflow (closed_overflow),
        .closed_error    (closed_error),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .read_data       (read_data),
        .table_index     (table_index),
        .table_start     (table_start)
    );

    sce_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (hub_rst_n),
        .step_start      (step_start),
        .step_busy       (step_busy),
        .step_done       (step_done),
        .step_overflow   (step_overflow),
        .step_error      (step_error),
        .step_begin      (step_begin),
        .step_end        (step_end),
        .end_queue_free  (end_queue_free),
        .fill_closed     (fill_closed),
        .closed_overflow (closed_overflow),
        .closed_error    (closed_error),
        .config_open     (config_open),
        .config_error    (config_error),
        .map_changed     (map_changed),
        .config_hold     (config_hold),
        .clear_active    (clear_active),
        .command_valid   (command_valid),
        .command_all     (command_all),
        .command_tile    (command_tile),
        .command_addr    (command_addr),
        .command_data    (command_data),
        .hub_cfg_valid   (hub_cfg_valid),
        .hub_cfg_all     (hub_cfg_all),
        .hub_cfg_tile    (hub_cfg_tile),
        .hub_cfg_addr    (hub_cfg_addr),
        .hub_cfg_data    (hub_cfg_data)
    );

    sce_gather u_gather (
        .clk               (clk),
        .rst_n             (hub_rst_n),
        .step_begin        (step_begin),
        .map_rows_m1       (map_rows_m1),
        .row_credit        (row_credit),
        .table_index       (table_index),
        .table_start       (table_start),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_data         (read_data),
        .gather_ev_valid   (gather_ev_valid),
        .gather_ev_last    (gather_ev_last),
        .gather_ev_column  (gather_ev_column),
        .gather_ev_channel (gather_ev_channel),
        .gather_ev_krow    (gather_ev_krow)
    );

    // Broadcast and fire return
    wire [15:0]  tile_rst_n;
    wire [15:0]  tile_ev_valid;
    wire [15:0]  tile_ev_last;
    wire [95:0]  tile_ev_column;
    wire [63:0]  tile_ev_channel;
    wire [31:0]  tile_ev_krow;
    wire [15:0]  tile_cfg_valid;
    wire [95:0]  tile_cfg_addr;
    wire [383:0] tile_cfg_data;
    wire [15:0]  tile_fire_valid;
    wire [255:0] tile_fire_data;
    wire         fire_valid;
    wire [255:0] fire_data;

    sce_broadcast u_broadcast (
        .clk               (clk),
        .rst_n             (broadcast_rst_n),
        .gather_ev_valid   (gather_ev_valid),
        .gather_ev_last    (gather_ev_last),
        .gather_ev_column  (gather_ev_column),
        .gather_ev_channel (gather_ev_channel),
        .gather_ev_krow    (gather_ev_krow),
        .hub_cfg_valid     (hub_cfg_valid),
        .hub_cfg_all       (hub_cfg_all),
        .hub_cfg_tile      (hub_cfg_tile),
        .hub_cfg_addr      (hub_cfg_addr),
        .hub_cfg_data      (hub_cfg_data),
        .tile_rst_n        (tile_rst_n),
        .tile_ev_valid     (tile_ev_valid),
        .tile_ev_last      (tile_ev_last),
        .tile_ev_column    (tile_ev_column),
        .tile_ev_channel   (tile_ev_channel),
        .tile_ev_krow      (tile_ev_krow),
        .tile_cfg_valid    (tile_cfg_valid),
        .tile_cfg_addr     (tile_cfg_addr),
        .tile_cfg_data     (tile_cfg_data),
        .tile_fire_valid   (tile_fire_valid),
        .tile_fire_data    (tile_fire_data),
        .fire_valid        (fire_valid),
        .fire_data         (fire_data)
    );

    // Tiles and their membrane macros
    wire [15:0]   mem_ce;
    wire [15:0]   mem_we;
    wire [127:0]  mem_addr;
    wire [4095:0] mem_wdata;
    wire [4095:0] mem_rdata;

    sce_tile u_tile_0 (
        .clk        (clk),
        .rst_n      (tile_rst_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (tile_scan_link[7:4]),
        .ev_valid   (tile_ev_valid[0]),
        .ev_last    (tile_ev_last[0]),
        .ev_column  (tile_ev_column[5:0]),
        .ev_channel (tile_ev_channel[3:0]),
        .ev_krow    (tile_ev_krow[1:0]),
        .cfg_valid  (tile_cfg_valid[0]),
        .cfg_addr   (tile_cfg_addr[5:0]),
        .cfg_data   (tile_cfg_data[23:0]),
        .mem_ce     (mem_ce[0]),
        .mem_we     (mem_we[0]),
        .mem_addr   (mem_addr[7:0]),
        .mem_wdata  (mem_wdata[255:0]),
        .mem_rdata  (mem_rdata[255:0]),
        .fire_valid (tile_fire_valid[0]),
        .fire_data  (tile_fire_data[15:0])
    );

    sce_sram_256x256 u_membrane_0 (
        .clk   (clk),
        .ce    (mem_ce[0]),
        .we    (mem_we[0]),
        .addr  (mem_addr[7:0]),
        .wdata (mem_wdata[255:0]),
        .rdata (mem_rdata[255:0])
    );

    sce_tile u_tile_1 (
        .clk        (clk),
        .rst_n      (tile_rst_n[1]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[7:4]),
        .scan_out   (tile_scan_out[7:4]),
        .ev_valid   (tile_ev_valid[1]),
        .ev_last    (tile_ev_last[1]),
        .ev_column  (tile_ev_column[11:6]),
        .ev_channel (tile_ev_channel[7:4]),
        .ev_krow    (tile_ev_krow[3:2]),
        .cfg_valid  (tile_cfg_valid[1]),
        .cfg_addr   (tile_cfg_addr[11:6]),
        .cfg_data   (tile_cfg_data[47:24]),
        .mem_ce     (mem_ce[1]),
        .mem_we     (mem_we[1]),
        .mem_addr   (mem_addr[15:8]),
        .mem_wdata  (mem_wdata[511:256]),
        .mem_rdata  (mem_rdata[511:256]),
        .fire_valid (tile_fire_valid[1]),
        .fire_data  (tile_fire_data[31:16])
    );

    sce_sram_256x256 u_membrane_1 (
        .clk   (clk),
        .ce    (mem_ce[1]),
        .we    (mem_we[1]),
        .addr  (mem_addr[15:8]),
        .wdata (mem_wdata[511:256]),
        .rdata (mem_rdata[511:256])
    );

    sce_tile u_tile_2 (
        .clk        (clk),
        .rst_n      (tile_rst_n[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (tile_scan_link[15:12]),
        .ev_valid   (tile_ev_valid[2]),
        .ev_last    (tile_ev_last[2]),
        .ev_column  (tile_ev_column[17:12]),
        .ev_channel (tile_ev_channel[11:8]),
        .ev_krow    (tile_ev_krow[5:4]),
        .cfg_valid  (tile_cfg_valid[2]),
        .cfg_addr   (tile_cfg_addr[17:12]),
        .cfg_data   (tile_cfg_data[71:48]),
        .mem_ce     (mem_ce[2]),
        .mem_we     (mem_we[2]),
        .mem_addr   (mem_addr[23:16]),
        .mem_wdata  (mem_wdata[767:512]),
        .mem_rdata  (mem_rdata[767:512]),
        .fire_valid (tile_fire_valid[2]),
        .fire_data  (tile_fire_data[47:32])
    );

    sce_sram_256x256 u_membrane_2 (
        .clk   (clk),
        .ce    (mem_ce[2]),
        .we    (mem_we[2]),
        .addr  (mem_addr[23:16]),
        .wdata (mem_wdata[767:512]),
        .rdata (mem_rdata[767:512])
    );

    sce_tile u_tile_3 (
        .clk        (clk),
        .rst_n      (tile_rst_n[3]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[15:12]),
        .scan_out   (tile_scan_out[15:12]),
        .ev_valid   (tile_ev_valid[3]),
        .ev_last    (tile_ev_last[3]),
        .ev_column  (tile_ev_column[23:18]),
        .ev_channel (tile_ev_channel[15:12]),
        .ev_krow    (tile_ev_krow[7:6]),
        .cfg_valid  (tile_cfg_valid[3]),
        .cfg_addr   (tile_cfg_addr[23:18]),
        .cfg_data   (tile_cfg_data[95:72]),
        .mem_ce     (mem_ce[3]),
        .mem_we     (mem_we[3]),
        .mem_addr   (mem_addr[31:24]),
        .mem_wdata  (mem_wdata[1023:768]),
        .mem_rdata  (mem_rdata[1023:768]),
        .fire_valid (tile_fire_valid[3]),
        .fire_data  (tile_fire_data[63:48])
    );

    sce_sram_256x256 u_membrane_3 (
        .clk   (clk),
        .ce    (mem_ce[3]),
        .we    (mem_we[3]),
        .addr  (mem_addr[31:24]),
        .wdata (mem_wdata[1023:768]),
        .rdata (mem_rdata[1023:768])
    );

    sce_tile u_tile_4 (
        .clk        (clk),
        .rst_n      (tile_rst_n[4]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:20]),
        .scan_out   (tile_scan_link[23:20]),
        .ev_valid   (tile_ev_valid[4]),
        .ev_last    (tile_ev_last[4]),
        .ev_column  (tile_ev_column[29:24]),
        .ev_channel (tile_ev_channel[19:16]),
        .ev_krow    (tile_ev_krow[9:8]),
        .cfg_valid  (tile_cfg_valid[4]),
        .cfg_addr   (tile_cfg_addr[29:24]),
        .cfg_data   (tile_cfg_data[119:96]),
        .mem_ce     (mem_ce[4]),
        .mem_we     (mem_we[4]),
        .mem_addr   (mem_addr[39:32]),
        .mem_wdata  (mem_wdata[1279:1024]),
        .mem_rdata  (mem_rdata[1279:1024]),
        .fire_valid (tile_fire_valid[4]),
        .fire_data  (tile_fire_data[79:64])
    );

    sce_sram_256x256 u_membrane_4 (
        .clk   (clk),
        .ce    (mem_ce[4]),
        .we    (mem_we[4]),
        .addr  (mem_addr[39:32]),
        .wdata (mem_wdata[1279:1024]),
        .rdata (mem_rdata[1279:1024])
    );

    sce_tile u_tile_5 (
        .clk        (clk),
        .rst_n      (tile_rst_n[5]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[23:20]),
        .scan_out   (tile_scan_out[23:20]),
        .ev_valid   (tile_ev_valid[5]),
        .ev_last    (tile_ev_last[5]),
        .ev_column  (tile_ev_column[35:30]),
        .ev_channel (tile_ev_channel[23:20]),
        .ev_krow    (tile_ev_krow[11:10]),
        .cfg_valid  (tile_cfg_valid[5]),
        .cfg_addr   (tile_cfg_addr[35:30]),
        .cfg_data   (tile_cfg_data[143:120]),
        .mem_ce     (mem_ce[5]),
        .mem_we     (mem_we[5]),
        .mem_addr   (mem_addr[47:40]),
        .mem_wdata  (mem_wdata[1535:1280]),
        .mem_rdata  (mem_rdata[1535:1280]),
        .fire_valid (tile_fire_valid[5]),
        .fire_data  (tile_fire_data[95:80])
    );

    sce_sram_256x256 u_membrane_5 (
        .clk   (clk),
        .ce    (mem_ce[5]),
        .we    (mem_we[5]),
        .addr  (mem_addr[47:40]),
        .wdata (mem_wdata[1535:1280]),
        .rdata (mem_rdata[1535:1280])
    );

    sce_tile u_tile_6 (
        .clk        (clk),
        .rst_n      (tile_rst_n[6]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[27:24]),
        .scan_out   (tile_scan_link[27:24]),
        .ev_valid   (tile_ev_valid[6]),
        .ev_last    (tile_ev_last[6]),
        .ev_column  (tile_ev_column[41:36]),
        .ev_channel (tile_ev_channel[27:24]),
        .ev_krow    (tile_ev_krow[13:12]),
        .cfg_valid  (tile_cfg_valid[6]),
        .cfg_addr   (tile_cfg_addr[41:36]),
        .cfg_data   (tile_cfg_data[167:144]),
        .mem_ce     (mem_ce[6]),
        .mem_we     (mem_we[6]),
        .mem_addr   (mem_addr[55:48]),
        .mem_wdata  (mem_wdata[1791:1536]),
        .mem_rdata  (mem_rdata[1791:1536]),
        .fire_valid (tile_fire_valid[6]),
        .fire_data  (tile_fire_data[111:96])
    );

    sce_sram_256x256 u_membrane_6 (
        .clk   (clk),
        .ce    (mem_ce[6]),
        .we    (mem_we[6]),
        .addr  (mem_addr[55:48]),
        .wdata (mem_wdata[1791:1536]),
        .rdata (mem_rdata[1791:1536])
    );

    sce_tile u_tile_7 (
        .clk        (clk),
        .rst_n      (tile_rst_n[7]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[27:24]),
        .scan_out   (tile_scan_out[27:24]),
        .ev_valid   (tile_ev_valid[7]),
        .ev_last    (tile_ev_last[7]),
        .ev_column  (tile_ev_column[47:42]),
        .ev_channel (tile_ev_channel[31:28]),
        .ev_krow    (tile_ev_krow[15:14]),
        .cfg_valid  (tile_cfg_valid[7]),
        .cfg_addr   (tile_cfg_addr[47:42]),
        .cfg_data   (tile_cfg_data[191:168]),
        .mem_ce     (mem_ce[7]),
        .mem_we     (mem_we[7]),
        .mem_addr   (mem_addr[63:56]),
        .mem_wdata  (mem_wdata[2047:1792]),
        .mem_rdata  (mem_rdata[2047:1792]),
        .fire_valid (tile_fire_valid[7]),
        .fire_data  (tile_fire_data[127:112])
    );

    sce_sram_256x256 u_membrane_7 (
        .clk   (clk),
        .ce    (mem_ce[7]),
        .we    (mem_we[7]),
        .addr  (mem_addr[63:56]),
        .wdata (mem_wdata[2047:1792]),
        .rdata (mem_rdata[2047:1792])
    );

    sce_tile u_tile_8 (
        .clk        (clk),
        .rst_n      (tile_rst_n[8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[31:28]),
        .scan_out   (tile_scan_link[31:28]),
        .ev_valid   (tile_ev_valid[8]),
        .ev_last    (tile_ev_last[8]),
        .ev_column  (tile_ev_column[53:48]),
        .ev_channel (tile_ev_channel[35:32]),
        .ev_krow    (tile_ev_krow[17:16]),
        .cfg_valid  (tile_cfg_valid[8]),
        .cfg_addr   (tile_cfg_addr[53:48]),
        .cfg_data   (tile_cfg_data[215:192]),
        .mem_ce     (mem_ce[8]),
        .mem_we     (mem_we[8]),
        .mem_addr   (mem_addr[71:64]),
        .mem_wdata  (mem_wdata[2303:2048]),
        .mem_rdata  (mem_rdata[2303:2048]),
        .fire_valid (tile_fire_valid[8]),
        .fire_data  (tile_fire_data[143:128])
    );

    sce_sram_256x256 u_membrane_8 (
        .clk   (clk),
        .ce    (mem_ce[8]),
        .we    (mem_we[8]),
        .addr  (mem_addr[71:64]),
        .wdata (mem_wdata[2303:2048]),
        .rdata (mem_rdata[2303:2048])
    );

    sce_tile u_tile_9 (
        .clk        (clk),
        .rst_n      (tile_rst_n[9]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[31:28]),
        .scan_out   (tile_scan_out[31:28]),
        .ev_valid   (tile_ev_valid[9]),
        .ev_last    (tile_ev_last[9]),
        .ev_column  (tile_ev_column[59:54]),
        .ev_channel (tile_ev_channel[39:36]),
        .ev_krow    (tile_ev_krow[19:18]),
        .cfg_valid  (tile_cfg_valid[9]),
        .cfg_addr   (tile_cfg_addr[59:54]),
        .cfg_data   (tile_cfg_data[239:216]),
        .mem_ce     (mem_ce[9]),
        .mem_we     (mem_we[9]),
        .mem_addr   (mem_addr[79:72]),
        .mem_wdata  (mem_wdata[2559:2304]),
        .mem_rdata  (mem_rdata[2559:2304]),
        .fire_valid (tile_fire_valid[9]),
        .fire_data  (tile_fire_data[159:144])
    );

    sce_sram_256x256 u_membrane_9 (
        .clk   (clk),
        .ce    (mem_ce[9]),
        .we    (mem_we[9]),
        .addr  (mem_addr[79:72]),
        .wdata (mem_wdata[2559:2304]),
        .rdata (mem_rdata[2559:2304])
    );

    sce_tile u_tile_10 (
        .clk        (clk),
        .rst_n      (tile_rst_n[10]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (tile_scan_link[3:0]),
        .ev_valid   (tile_ev_valid[10]),
        .ev_last    (tile_ev_last[10]),
        .ev_column  (tile_ev_column[65:60]),
        .ev_channel (tile_ev_channel[43:40]),
        .ev_krow    (tile_ev_krow[21:20]),
        .cfg_valid  (tile_cfg_valid[10]),
        .cfg_addr   (tile_cfg_addr[65:60]),
        .cfg_data   (tile_cfg_data[263:240]),
        .mem_ce     (mem_ce[10]),
        .mem_we     (mem_we[10]),
        .mem_addr   (mem_addr[87:80]),
        .mem_wdata  (mem_wdata[2815:2560]),
        .mem_rdata  (mem_rdata[2815:2560]),
        .fire_valid (tile_fire_valid[10]),
        .fire_data  (tile_fire_data[175:160])
    );

    sce_sram_256x256 u_membrane_10 (
        .clk   (clk),
        .ce    (mem_ce[10]),
        .we    (mem_we[10]),
        .addr  (mem_addr[87:80]),
        .wdata (mem_wdata[2815:2560]),
        .rdata (mem_rdata[2815:2560])
    );

    sce_tile u_tile_11 (
        .clk        (clk),
        .rst_n      (tile_rst_n[11]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[3:0]),
        .scan_out   (tile_scan_out[3:0]),
        .ev_valid   (tile_ev_valid[11]),
        .ev_last    (tile_ev_last[11]),
        .ev_column  (tile_ev_column[71:66]),
        .ev_channel (tile_ev_channel[47:44]),
        .ev_krow    (tile_ev_krow[23:22]),
        .cfg_valid  (tile_cfg_valid[11]),
        .cfg_addr   (tile_cfg_addr[71:66]),
        .cfg_data   (tile_cfg_data[287:264]),
        .mem_ce     (mem_ce[11]),
        .mem_we     (mem_we[11]),
        .mem_addr   (mem_addr[95:88]),
        .mem_wdata  (mem_wdata[3071:2816]),
        .mem_rdata  (mem_rdata[3071:2816]),
        .fire_valid (tile_fire_valid[11]),
        .fire_data  (tile_fire_data[191:176])
    );

    sce_sram_256x256 u_membrane_11 (
        .clk   (clk),
        .ce    (mem_ce[11]),
        .we    (mem_we[11]),
        .addr  (mem_addr[95:88]),
        .wdata (mem_wdata[3071:2816]),
        .rdata (mem_rdata[3071:2816])
    );

    sce_tile u_tile_12 (
        .clk        (clk),
        .rst_n      (tile_rst_n[12]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (tile_scan_link[11:8]),
        .ev_valid   (tile_ev_valid[12]),
        .ev_last    (tile_ev_last[12]),
        .ev_column  (tile_ev_column[77:72]),
        .ev_channel (tile_ev_channel[51:48]),
        .ev_krow    (tile_ev_krow[25:24]),
        .cfg_valid  (tile_cfg_valid[12]),
        .cfg_addr   (tile_cfg_addr[77:72]),
        .cfg_data   (tile_cfg_data[311:288]),
        .mem_ce     (mem_ce[12]),
        .mem_we     (mem_we[12]),
        .mem_addr   (mem_addr[103:96]),
        .mem_wdata  (mem_wdata[3327:3072]),
        .mem_rdata  (mem_rdata[3327:3072]),
        .fire_valid (tile_fire_valid[12]),
        .fire_data  (tile_fire_data[207:192])
    );

    sce_sram_256x256 u_membrane_12 (
        .clk   (clk),
        .ce    (mem_ce[12]),
        .we    (mem_we[12]),
        .addr  (mem_addr[103:96]),
        .wdata (mem_wdata[3327:3072]),
        .rdata (mem_rdata[3327:3072])
    );

    sce_tile u_tile_13 (
        .clk        (clk),
        .rst_n      (tile_rst_n[13]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[11:8]),
        .scan_out   (tile_scan_out[11:8]),
        .ev_valid   (tile_ev_valid[13]),
        .ev_last    (tile_ev_last[13]),
        .ev_column  (tile_ev_column[83:78]),
        .ev_channel (tile_ev_channel[55:52]),
        .ev_krow    (tile_ev_krow[27:26]),
        .cfg_valid  (tile_cfg_valid[13]),
        .cfg_addr   (tile_cfg_addr[83:78]),
        .cfg_data   (tile_cfg_data[335:312]),
        .mem_ce     (mem_ce[13]),
        .mem_we     (mem_we[13]),
        .mem_addr   (mem_addr[111:104]),
        .mem_wdata  (mem_wdata[3583:3328]),
        .mem_rdata  (mem_rdata[3583:3328]),
        .fire_valid (tile_fire_valid[13]),
        .fire_data  (tile_fire_data[223:208])
    );

    sce_sram_256x256 u_membrane_13 (
        .clk   (clk),
        .ce    (mem_ce[13]),
        .we    (mem_we[13]),
        .addr  (mem_addr[111:104]),
        .wdata (mem_wdata[3583:3328]),
        .rdata (mem_rdata[3583:3328])
    );

    sce_tile u_tile_14 (
        .clk        (clk),
        .rst_n      (tile_rst_n[14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[19:16]),
        .scan_out   (tile_scan_link[19:16]),
        .ev_valid   (tile_ev_valid[14]),
        .ev_last    (tile_ev_last[14]),
        .ev_column  (tile_ev_column[89:84]),
        .ev_channel (tile_ev_channel[59:56]),
        .ev_krow    (tile_ev_krow[29:28]),
        .cfg_valid  (tile_cfg_valid[14]),
        .cfg_addr   (tile_cfg_addr[89:84]),
        .cfg_data   (tile_cfg_data[359:336]),
        .mem_ce     (mem_ce[14]),
        .mem_we     (mem_we[14]),
        .mem_addr   (mem_addr[119:112]),
        .mem_wdata  (mem_wdata[3839:3584]),
        .mem_rdata  (mem_rdata[3839:3584]),
        .fire_valid (tile_fire_valid[14]),
        .fire_data  (tile_fire_data[239:224])
    );

    sce_sram_256x256 u_membrane_14 (
        .clk   (clk),
        .ce    (mem_ce[14]),
        .we    (mem_we[14]),
        .addr  (mem_addr[119:112]),
        .wdata (mem_wdata[3839:3584]),
        .rdata (mem_rdata[3839:3584])
    );

    sce_tile u_tile_15 (
        .clk        (clk),
        .rst_n      (tile_rst_n[15]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_link[19:16]),
        .scan_out   (tile_scan_out[19:16]),
        .ev_valid   (tile_ev_valid[15]),
        .ev_last    (tile_ev_last[15]),
        .ev_column  (tile_ev_column[95:90]),
        .ev_channel (tile_ev_channel[63:60]),
        .ev_krow    (tile_ev_krow[31:30]),
        .cfg_valid  (tile_cfg_valid[15]),
        .cfg_addr   (tile_cfg_addr[95:90]),
        .cfg_data   (tile_cfg_data[383:360]),
        .mem_ce     (mem_ce[15]),
        .mem_we     (mem_we[15]),
        .mem_addr   (mem_addr[127:120]),
        .mem_wdata  (mem_wdata[4095:3840]),
        .mem_rdata  (mem_rdata[4095:3840]),
        .fire_valid (tile_fire_valid[15]),
        .fire_data  (tile_fire_data[255:240])
    );

    sce_sram_256x256 u_membrane_15 (
        .clk   (clk),
        .ce    (mem_ce[15]),
        .we    (mem_we[15]),
        .addr  (mem_addr[127:120]),
        .wdata (mem_wdata[4095:3840]),
        .rdata (mem_rdata[4095:3840])
    );

    // Encoder and output list
    wire        list_valid;
    wire [63:0] list_data;
    wire        list_last;
    wire [2:0]  list_lanes;
    wire        list_empty;
    wire        list_ready;

    sce_encoder u_encoder (
        .clk         (clk),
        .rst_n       (encoder_rst_n),
        .scan_en     (scan_en),
        .fire_valid  (fire_valid),
        .fire_data   (fire_data),
        .step_begin  (step_begin),
        .map_rows_m1 (map_rows_m1),
        .row_credit  (row_credit),
        .step_end    (step_end),
        .list_valid  (list_valid),
        .list_data   (list_data),
        .list_last   (list_last),
        .list_lanes  (list_lanes),
        .list_empty  (list_empty),
        .list_ready  (list_ready)
    );

    sce_output_list u_output_list (
        .clk            (clk),
        .rst_n          (list_rst_n),
        .port_rst_n     (rst_sync_n),
        .write_valid    (list_valid),
        .write_data     (list_data),
        .write_last     (list_last),
        .write_lanes    (list_lanes),
        .write_empty    (list_empty),
        .write_ready    (list_ready),
        .end_queue_free (end_queue_free),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready)
    );

`ifndef SYNTHESIS
    // Broadcast part of the 24-cycle bound. An event in the gather output register in cycle t
    // must be at every tile's ev_ port in cycle t + 3, so the tile input register holds it in
    // cycle t + 4.
    reg [13:0] sent_event [0:2];
    reg [2:0]  sent_known;
    integer    check_tile;

    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (!broadcast_rst_n)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        sent_event[0] <= {gather_ev_valid, gather_ev_last, gather_ev_column, gather_ev_channel, gather_ev_krow};
        sent_event[1] <= sent_event[0];
        sent_event[2] <= sent_event[1];
        if (!broadcast_rst_n)
            sent_known <= 3'b000;
        else
            sent_known <= {sent_known[1:0], 1'b1};
        if (reset_seen && broadcast_rst_n && sent_known[2]) begin
            for (check_tile = 0; check_tile < 16; check_tile = check_tile + 1) begin
                assert (tile_ev_valid[check_tile] == sent_event[2][13]
                        && tile_ev_last[check_tile] == sent_event[2][12])
                    else $error("sce_top: tile %0d event valid or marker out of step with the gather", check_tile);
                if (sent_event[2][13] || sent_event[2][12])
                    assert ({tile_ev_column[6*check_tile +: 6], tile_ev_channel[4*check_tile +: 4],
                             tile_ev_krow[2*check_tile +: 2]} == sent_event[2][11:0])
                        else $error("sce_top: tile %0d event fields differ from the gather's", check_tile);
            end
        end
    end
`endif

endmodule
