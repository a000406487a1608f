module lanark_atx #(
    parameter int LUT_DEPTH = 8
) (
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic [7:0]   up_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,
    input  logic [7:0]   up_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [17:0]  scan_in,
    output logic [17:0]  scan_out,

    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic [3:0]   s_axis_tdest,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic [8:0]   s_axis_dest_ready,

    output logic [31:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    output logic [127:0] tx_data,
    output logic [7:0]   tx_valid,
    output logic [7:0]   tx_fclk,

    input  logic [31:0]  up_data,
    input  logic [7:0]   up_valid
);

    // clock roots
    logic       core_clock;
    logic       fab_clock;
    logic [7:0] up_clock;

    // synchronized resets, named by reset and domain
    logic       core_rst_core_n;
    logic       rst_fifo_n;
    logic       rst_dispatch_n;
    logic       rst_cfg_n;
    logic       rst_readback_n;
    logic       rst_shadow_n;
    logic       rst_up_0_n;
    logic       rst_up_1_n;
    logic       rst_up_2_n;
    logic       rst_up_3_n;
    logic       rst_up_4_n;
    logic       rst_up_5_n;
    logic       rst_up_6_n;
    logic       rst_up_7_n;
    logic       rst_lane_0_n;
    logic       rst_lane_1_n;
    logic       rst_lane_2_n;
    logic       rst_lane_3_n;
    logic       rst_lane_4_n;
    logic       rst_lane_5_n;
    logic       rst_lane_6_n;
    logic       rst_lane_7_n;
    logic       core_rst_fab_n;
    logic       fab_rst_fab_n;
    logic       fab_rst_core_n;
    logic [7:0] up_rst_up_n;
    logic [7:0] up_rst_core_n;

    // ingest
    logic             ingest_wr_valid;
    logic [3:0]       ingest_wr_dest;
    logic [127:0]     ingest_wr_data;
    logic [4:0]       ingest_wr_bytes;
    logic [7:0][4:0]  ingest_free_lane;
    logic [2:0]       ingest_free_cfg;
    logic             ingest_clearing;
    logic [7:0]       cnt_dropped_gray;
    logic [7:0]       cnt_bad_dest_gray;
    logic [7:0]       cnt_format_gray;
    logic [7:0]       lane_nonempty;
    logic             cfg_nonempty;
    logic             queue_rd_valid;
    logic [3:0]       queue_rd_queue;
    logic [127:0]     queue_rd_data;
    logic [4:0]       queue_rd_bytes;
    logic [63:0]      queue_cfg_data;

    // broadcast bus and commands
    logic         bus_valid;
    logic [2:0]   bus_lane;
    logic [127:0] bus_data;
    logic [4:0]   bus_bytes;
    logic [7:0]   beat_free;
    logic         cmd_valid;
    logic [63:0]  cmd_data;
    logic         cmd_ready;

    // read-back
    logic        readback_push;
    logic [31:0] readback_word0;
    logic [31:0] readback_word1;
    logic        readback_ready;

    // host shadow access
    logic        host_valid;
    logic        host_write;
    logic [2:0]  host_lane;
    logic [5:0]  host_addr;
    logic [31:0] host_wdata;
    logic        host_ready;
    logic        host_rvalid;
    logic [31:0] host_rdata;

    // lane settings and status
    logic [7:0]   set_enable;
    logic [55:0]  set_line_length;
    logic [127:0] set_line_period;
    logic [63:0]  set_data_type;
    logic [127:0] set_frame_lines;
    logic [7:0]   act_enable;
    logic [55:0]  act_line_length;
    logic [127:0] act_line_period;
    logic [63:0]  act_data_type;
    logic [127:0] act_frame_lines;
    logic [127:0] frame_count;
    logic [7:0]   replay_active;
    logic [7:0]   ev_underrun;
    logic [7:0]   ev_packet_sent;
    logic [7:0]   ev_retx_request;
    logic [7:0]   ev_retx_miss;
    logic [7:0]   ev_crc_error;
    logic [7:0]   ev_frame_error;
    logic [7:0]   up_alive;

    // upstream messages
    // the words are unpacked, because Icarus rejects a second select after a variable index
    logic [7:0]       msg_valid;
    logic [7:0][1:0]  msg_type;
    logic [7:0]       msg_arg [8];
    logic [31:0]      msg_data [8];
    logic [7:0]       msg_ready;
    logic [7:0]       req_valid;
    logic [7:0]       req_ready;
    logic [7:0]       tun_valid;
    logic [7:0]       tun_write;
    logic [47:0]      tun_addr;
    logic [255:0]     tun_data;
    logic [7:0]       tun_ready;
    logic [7:0]       gpio_valid;
    logic [63:0]      gpio_data;
    logic [7:0]       read_waiting;
    logic [7:0]       rd_resp_valid;
    logic [47:0]      rd_resp_addr;
    logic [255:0]     rd_resp_data;
    logic [7:0]       rd_resp_ready;

    assign scan_out = '0;

    // clock roots
    clock_mux u_core_clk_mux (
        .clk_func (core_clk),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (core_clock)
    );

    clock_mux u_fab_clk_mux (
        .clk_func (fab_clk),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (fab_clock)
    );

    clock_mux u_up_clk_mux_0 (
        .clk_func (up_clk[0]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[0])
    );

    clock_mux u_up_clk_mux_1 (
        .clk_func (up_clk[1]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[1])
    );

    clock_mux u_up_clk_mux_2 (
        .clk_func (up_clk[2]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[2])
    );

    clock_mux u_up_clk_mux_3 (
        .clk_func (up_clk[3]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[3])
    );

    clock_mux u_up_clk_mux_4 (
        .clk_func (up_clk[4]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[4])
    );

    clock_mux u_up_clk_mux_5 (
        .clk_func (up_clk[5]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[5])
    );

    clock_mux u_up_clk_mux_6 (
        .clk_func (up_clk[6]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[6])
    );

    clock_mux u_up_clk_mux_7 (
        .clk_func (up_clk[7]),
        .clk_test (scan_clk),
        .test_mode(test_mode),
        .clk      (up_clock[7])
    );

    // reset synchronizers
    reset_sync u_core_rst_sync (
        .clk        (core_clock),
        .rst_n_async(core_rst_n),
        .test_mode  (test_mode),
        .rst_n      (core_rst_core_n)
    );

    // core reset fanout
    // one registered copy per unit, so each unit's reset tree is local to it
    reset_stage u_rst_fifo (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_fifo_n)
    );

    reset_stage u_rst_dispatch (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_dispatch_n)
    );

    reset_stage u_rst_cfg (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_cfg_n)
    );

    reset_stage u_rst_readback (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_readback_n)
    );

    reset_stage u_rst_shadow (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_shadow_n)
    );

    reset_stage u_rst_up_0 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_0_n)
    );

    reset_stage u_rst_up_1 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_1_n)
    );

    reset_stage u_rst_up_2 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_2_n)
    );

    reset_stage u_rst_up_3 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_3_n)
    );

    reset_stage u_rst_up_4 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_4_n)
    );

    reset_stage u_rst_up_5 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_5_n)
    );

    reset_stage u_rst_up_6 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_6_n)
    );

    reset_stage u_rst_up_7 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_up_7_n)
    );

    reset_stage u_rst_lane_0 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_0_n)
    );

    reset_stage u_rst_lane_1 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_1_n)
    );

    reset_stage u_rst_lane_2 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_2_n)
    );

    reset_stage u_rst_lane_3 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_3_n)
    );

    reset_stage u_rst_lane_4 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_4_n)
    );

    reset_stage u_rst_lane_5 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_5_n)
    );

    reset_stage u_rst_lane_6 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_6_n)
    );

    reset_stage u_rst_lane_7 (
        .clk      (core_clock),
        .rst_n_in (core_rst_core_n),
        .test_mode(test_mode),
        .rst_n    (rst_lane_7_n)
    );

    reset_sync u_core_rst_fab_sync (
        .clk        (fab_clock),
        .rst_n_async(core_rst_n),
        .test_mode  (test_mode),
        .rst_n      (core_rst_fab_n)
    );

    reset_sync u_fab_rst_sync (
        .clk        (fab_clock),
        .rst_n_async(fab_rst_n),
        .test_mode  (test_mode),
        .rst_n      (fab_rst_fab_n)
    );

    reset_sync u_fab_rst_core_sync (
        .clk        (core_clock),
        .rst_n_async(fab_rst_n),
        .test_mode  (test_mode),
        .rst_n      (fab_rst_core_n)
    );

    reset_sync u_up_rst_sync_0 (
        .clk        (up_clock[0]),
        .rst_n_async(up_rst_n[0]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[0])
    );

    reset_sync u_up_rst_core_sync_0 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[0]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[0])
    );

    reset_sync u_up_rst_sync_1 (
        .clk        (up_clock[1]),
        .rst_n_async(up_rst_n[1]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[1])
    );

    reset_sync u_up_rst_core_sync_1 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[1]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[1])
    );

    reset_sync u_up_rst_sync_2 (
        .clk        (up_clock[2]),
        .rst_n_async(up_rst_n[2]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[2])
    );

    reset_sync u_up_rst_core_sync_2 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[2]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[2])
    );

    reset_sync u_up_rst_sync_3 (
        .clk        (up_clock[3]),
        .rst_n_async(up_rst_n[3]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[3])
    );

    reset_sync u_up_rst_core_sync_3 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[3]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[3])
    );

    reset_sync u_up_rst_sync_4 (
        .clk        (up_clock[4]),
        .rst_n_async(up_rst_n[4]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[4])
    );

    reset_sync u_up_rst_core_sync_4 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[4]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[4])
    );

    reset_sync u_up_rst_sync_5 (
        .clk        (up_clock[5]),
        .rst_n_async(up_rst_n[5]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[5])
    );

    reset_sync u_up_rst_core_sync_5 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[5]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[5])
    );

    reset_sync u_up_rst_sync_6 (
        .clk        (up_clock[6]),
        .rst_n_async(up_rst_n[6]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[6])
    );

    reset_sync u_up_rst_core_sync_6 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[6]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[6])
    );

    reset_sync u_up_rst_sync_7 (
        .clk        (up_clock[7]),
        .rst_n_async(up_rst_n[7]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_up_n[7])
    );

    reset_sync u_up_rst_core_sync_7 (
        .clk        (core_clock),
        .rst_n_async(up_rst_n[7]),
        .test_mode  (test_mode),
        .rst_n      (up_rst_core_n[7])
    );

    // ingest
    ingest_rx u_ingest_rx (
        .clk              (fab_clock),
        .rst_n            (fab_rst_fab_n),
        .core_rst_seen_n  (core_rst_fab_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tdest     (s_axis_tdest),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .s_axis_dest_ready(s_axis_dest_ready),
        .free_lane        (ingest_free_lane),
        .free_cfg         (ingest_free_cfg),
        .clearing         (ingest_clearing),
        .wr_valid         (ingest_wr_valid),
        .wr_dest          (ingest_wr_dest),
        .wr_data          (ingest_wr_data),
        .wr_bytes         (ingest_wr_bytes),
        .cnt_dropped_gray (cnt_dropped_gray),
        .cnt_bad_dest_gray(cnt_bad_dest_gray),
        .cnt_format_gray  (cnt_format_gray)
    );

    ingest_fifo u_ingest_fifo (
        .wclk          (fab_clock),
        .wrst_n        (fab_rst_fab_n),
        .wr_valid      (ingest_wr_valid),
        .wr_dest       (ingest_wr_dest),
        .wr_data       (ingest_wr_data),
        .wr_bytes      (ingest_wr_bytes),
        .free_lane     (ingest_free_lane),
        .free_cfg      (ingest_free_cfg),
        .clearing      (ingest_clearing),
        .rclk          (core_clock),
        .rrst_n        (rst_fifo_n),
        .fab_rst_seen_n(fab_rst_core_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .lane_nonempty (lane_nonempty),
        .cfg_nonempty  (cfg_nonempty),
        .rd_valid      (queue_rd_valid),
        .rd_queue      (queue_rd_queue),
        .rd_data       (queue_rd_data),
        .rd_bytes      (queue_rd_bytes),
        .cfg_data      (queue_cfg_data)
    );

    ingest_dispatch u_ingest_dispatch (
        .clk            (core_clock),
        .rst_n          (rst_dispatch_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .fab_rst_seen_n (fab_rst_core_n),
        .lane_nonempty  (lane_nonempty),
        .cfg_nonempty   (cfg_nonempty),
        .rd_valid       (queue_rd_valid),
        .rd_queue       (queue_rd_queue),
        .rd_data        (queue_rd_data),
        .rd_bytes       (queue_rd_bytes),
        .cfg_data       (queue_cfg_data),
        .beat_free      (beat_free),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .cmd_valid      (cmd_valid),
        .cmd_data       (cmd_data),
        .cmd_ready      (cmd_ready)
    );

    // configuration and read-back
    cfg_ctrl #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_cfg_ctrl (
        .clk              (core_clock),
        .rst_n            (rst_cfg_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .fab_rst_seen_n   (fab_rst_core_n),
        .cmd_valid        (cmd_valid),
        .cmd_data         (cmd_data),
        .cmd_ready        (cmd_ready),
        .readback_push    (readback_push),
        .readback_word0   (readback_word0),
        .readback_word1   (readback_word1),
        .readback_ready   (readback_ready),
        .host_valid       (host_valid),
        .host_write       (host_write),
        .host_lane        (host_lane),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_ready       (host_ready),
        .host_rvalid      (host_rvalid),
        .host_rdata       (host_rdata),
        .cnt_dropped_gray (cnt_dropped_gray),
        .cnt_bad_dest_gray(cnt_bad_dest_gray),
        .cnt_format_gray  (cnt_format_gray),
        .set_enable       (set_enable),
        .set_line_length  (set_line_length),
        .set_line_period  (set_line_period),
        .set_data_type    (set_data_type),
        .set_frame_lines  (set_frame_lines),
        .act_enable       (act_enable),
        .act_line_length  (act_line_length),
        .act_line_period  (act_line_period),
        .act_data_type    (act_data_type),
        .act_frame_lines  (act_frame_lines),
        .frame_count      (frame_count),
        .replay_active    (replay_active),
        .up_alive         (up_alive),
        .ev_underrun      (ev_underrun),
        .ev_packet_sent   (ev_packet_sent),
        .ev_retx_request  (ev_retx_request),
        .ev_retx_miss     (ev_retx_miss),
        .ev_crc_error     (ev_crc_error),
        .ev_frame_error   (ev_frame_error),
        .gpio_valid       (gpio_valid),
        .gpio_data        (gpio_data)
    );

    readback_tx u_readback_tx (
        .clk            (core_clock),
        .rst_n          (rst_readback_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .push           (readback_push),
        .word0          (readback_word0),
        .word1          (readback_word1),
        .ready          (readback_ready),
        .fab_clk        (fab_clock),
        .fab_rst_n      (fab_rst_fab_n),
        .core_rst_seen_n(core_rst_fab_n),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready)
    );

    // shadow registers
    shadow_engine u_shadow (
        .clk          (core_clock),
        .rst_n        (rst_shadow_n),
        .scan_en      (scan_en),
        .tun_valid    (tun_valid),
        .tun_write    (tun_write),
        .tun_addr     (tun_addr),
        .tun_data     (tun_data),
        .tun_ready    (tun_ready),
        .read_waiting (read_waiting),
        .rd_resp_valid(rd_resp_valid),
        .rd_resp_addr (rd_resp_addr),
        .rd_resp_data (rd_resp_data),
        .rd_resp_ready(rd_resp_ready),
        .host_valid   (host_valid),
        .host_write   (host_write),
        .host_lane    (host_lane),
        .host_addr    (host_addr),
        .host_wdata   (host_wdata),
        .host_ready   (host_ready),
        .host_rvalid  (host_rvalid),
        .host_rdata   (host_rdata)
    );

    // upstream message routing: 0 request, 1 and 2 shadow access, 3 GPIO
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            req_valid[lane]            = msg_valid[lane] && (msg_type[lane] == 2'd0);
            tun_valid[lane]            = msg_valid[lane] && ((msg_type[lane] == 2'd1) || (msg_type[lane] == 2'd2));
            tun_write[lane]            = (msg_type[lane] == 2'd1);
            tun_addr[6*lane+:6]        = msg_arg[lane][5:0];
            tun_data[32*lane+:32]      = msg_data[lane];
            gpio_valid[lane]           = msg_valid[lane] && (msg_type[lane] == 2'd3);
            gpio_data[8*lane+:8]       = msg_data[lane][7:0];
            if (msg_type[lane] == 2'd0) begin
                msg_ready[lane] = req_ready[lane];
            end else if (msg_type[lane] == 2'd3) begin
                msg_ready[lane] = 1'b1;
            end else begin
                msg_ready[lane] = tun_ready[lane];
            end
        end
    end

    up_receiver u_up_rx_0 (
        .up_clk        (up_clock[0]),
        .up_rst_n      (up_rst_up_n[0]),
        .up_data       (up_data[3:0]),
        .up_valid      (up_valid[0]),
        .clk           (core_clock),
        .rst_n         (rst_up_0_n),
        .up_rst_seen_n (up_rst_core_n[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[0]),
        .msg_type      (msg_type[0]),
        .msg_arg       (msg_arg[0]),
        .msg_data      (msg_data[0]),
        .msg_ready     (msg_ready[0]),
        .ev_crc_error  (ev_crc_error[0]),
        .ev_frame_error(ev_frame_error[0]),
        .up_alive      (up_alive[0])
    );

    up_receiver u_up_rx_1 (
        .up_clk        (up_clock[1]),
        .up_rst_n      (up_rst_up_n[1]),
        .up_data       (up_data[7:4]),
        .up_valid      (up_valid[1]),
        .clk           (core_clock),
        .rst_n         (rst_up_1_n),
        .up_rst_seen_n (up_rst_core_n[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[1]),
        .msg_type      (msg_type[1]),
        .msg_arg       (msg_arg[1]),
        .msg_data      (msg_data[1]),
        .msg_ready     (msg_ready[1]),
        .ev_crc_error  (ev_crc_error[1]),
        .ev_frame_error(ev_frame_error[1]),
        .up_alive      (up_alive[1])
    );

    up_receiver u_up_rx_2 (
        .up_clk        (up_clock[2]),
        .up_rst_n      (up_rst_up_n[2]),
        .up_data       (up_data[11:8]),
        .up_valid      (up_valid[2]),
        .clk           (core_clock),
        .rst_n         (rst_up_2_n),
        .up_rst_seen_n (up_rst_core_n[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[2]),
        .msg_type      (msg_type[2]),
        .msg_arg       (msg_arg[2]),
        .msg_data      (msg_data[2]),
        .msg_ready     (msg_ready[2]),
        .ev_crc_error  (ev_crc_error[2]),
        .ev_frame_error(ev_frame_error[2]),
        .up_alive      (up_alive[2])
    );

    up_receiver u_up_rx_3 (
        .up_clk        (up_clock[3]),
        .up_rst_n      (up_rst_up_n[3]),
        .up_data       (up_data[15:12]),
        .up_valid      (up_valid[3]),
        .clk           (core_clock),
        .rst_n         (rst_up_3_n),
        .up_rst_seen_n (up_rst_core_n[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[3]),
        .msg_type      (msg_type[3]),
        .msg_arg       (msg_arg[3]),
        .msg_data      (msg_data[3]),
        .msg_ready     (msg_ready[3]),
        .ev_crc_error  (ev_crc_error[3]),
        .ev_frame_error(ev_frame_error[3]),
        .up_alive      (up_alive[3])
    );

    up_receiver u_up_rx_4 (
        .up_clk        (up_clock[4]),
        .up_rst_n      (up_rst_up_n[4]),
        .up_data       (up_data[19:16]),
        .up_valid      (up_valid[4]),
        .clk           (core_clock),
        .rst_n         (rst_up_4_n),
        .up_rst_seen_n (up_rst_core_n[4]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[4]),
        .msg_type      (msg_type[4]),
        .msg_arg       (msg_arg[4]),
        .msg_data      (msg_data[4]),
        .msg_ready     (msg_ready[4]),
        .ev_crc_error  (ev_crc_error[4]),
        .ev_frame_error(ev_frame_error[4]),
        .up_alive      (up_alive[4])
    );

    up_receiver u_up_rx_5 (
        .up_clk        (up_clock[5]),
        .up_rst_n      (up_rst_up_n[5]),
        .up_data       (up_data[23:20]),
        .up_valid      (up_valid[5]),
        .clk           (core_clock),
        .rst_n         (rst_up_5_n),
        .up_rst_seen_n (up_rst_core_n[5]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[5]),
        .msg_type      (msg_type[5]),
        .msg_arg       (msg_arg[5]),
        .msg_data      (msg_data[5]),
        .msg_ready     (msg_ready[5]),
        .ev_crc_error  (ev_crc_error[5]),
        .ev_frame_error(ev_frame_error[5]),
        .up_alive      (up_alive[5])
    );

    up_receiver u_up_rx_6 (
        .up_clk        (up_clock[6]),
        .up_rst_n      (up_rst_up_n[6]),
        .up_data       (up_data[27:24]),
        .up_valid      (up_valid[6]),
        .clk           (core_clock),
        .rst_n         (rst_up_6_n),
        .up_rst_seen_n (up_rst_core_n[6]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[6]),
        .msg_type      (msg_type[6]),
        .msg_arg       (msg_arg[6]),
        .msg_data      (msg_data[6]),
        .msg_ready     (msg_ready[6]),
        .ev_crc_error  (ev_crc_error[6]),
        .ev_frame_error(ev_frame_error[6]),
        .up_alive      (up_alive[6])
    );

    up_receiver u_up_rx_7 (
        .up_clk        (up_clock[7]),
        .up_rst_n      (up_rst_up_n[7]),
        .up_data       (up_data[31:28]),
        .up_valid      (up_valid[7]),
        .clk           (core_clock),
        .rst_n         (rst_up_7_n),
        .up_rst_seen_n (up_rst_core_n[7]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .msg_valid     (msg_valid[7]),
        .msg_type      (msg_type[7]),
        .msg_arg       (msg_arg[7]),
        .msg_data      (msg_data[7]),
        .msg_ready     (msg_ready[7]),
        .ev_crc_error  (ev_crc_error[7]),
        .ev_frame_error(ev_frame_error[7]),
        .up_alive      (up_alive[7])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_0 (
        .clk            (core_clock),
        .rst_n          (rst_lane_0_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd0),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[0]),
        .set_enable     (set_enable[0]),
        .set_line_length(set_line_length[6:0]),
        .set_line_period(set_line_period[15:0]),
        .set_data_type  (set_data_type[7:0]),
        .set_frame_lines(set_frame_lines[15:0]),
        .act_enable     (act_enable[0]),
        .act_line_length(act_line_length[6:0]),
        .act_line_period(act_line_period[15:0]),
        .act_data_type  (act_data_type[7:0]),
        .act_frame_lines(act_frame_lines[15:0]),
        .frame_count    (frame_count[15:0]),
        .replay_active  (replay_active[0]),
        .ev_underrun    (ev_underrun[0]),
        .ev_packet_sent (ev_packet_sent[0]),
        .ev_retx_request(ev_retx_request[0]),
        .ev_retx_miss   (ev_retx_miss[0]),
        .req_valid      (req_valid[0]),
        .req_seq        (msg_arg[0]),
        .req_ready      (req_ready[0]),
        .read_waiting   (read_waiting[0]),
        .rd_resp_valid  (rd_resp_valid[0]),
        .rd_resp_addr   (rd_resp_addr[5:0]),
        .rd_resp_data   (rd_resp_data[31:0]),
        .rd_resp_ready  (rd_resp_ready[0]),
        .tx_data        (tx_data[15:0]),
        .tx_valid       (tx_valid[0]),
        .tx_fclk        (tx_fclk[0])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_1 (
        .clk            (core_clock),
        .rst_n          (rst_lane_1_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd1),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[1]),
        .set_enable     (set_enable[1]),
        .set_line_length(set_line_length[13:7]),
        .set_line_period(set_line_period[31:16]),
        .set_data_type  (set_data_type[15:8]),
        .set_frame_lines(set_frame_lines[31:16]),
        .act_enable     (act_enable[1]),
        .act_line_length(act_line_length[13:7]),
        .act_line_period(act_line_period[31:16]),
        .act_data_type  (act_data_type[15:8]),
        .act_frame_lines(act_frame_lines[31:16]),
        .frame_count    (frame_count[31:16]),
        .replay_active  (replay_active[1]),
        .ev_underrun    (ev_underrun[1]),
        .ev_packet_sent (ev_packet_sent[1]),
        .ev_retx_request(ev_retx_request[1]),
        .ev_retx_miss   (ev_retx_miss[1]),
        .req_valid      (req_valid[1]),
        .req_seq        (msg_arg[1]),
        .req_ready      (req_ready[1]),
        .read_waiting   (read_waiting[1]),
        .rd_resp_valid  (rd_resp_valid[1]),
        .rd_resp_addr   (rd_resp_addr[11:6]),
        .rd_resp_data   (rd_resp_data[63:32]),
        .rd_resp_ready  (rd_resp_ready[1]),
        .tx_data        (tx_data[31:16]),
        .tx_valid       (tx_valid[1]),
        .tx_fclk        (tx_fclk[1])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_2 (
        .clk            (core_clock),
        .rst_n          (rst_lane_2_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd2),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[2]),
        .set_enable     (set_enable[2]),
        .set_line_length(set_line_length[20:14]),
        .set_line_period(set_line_period[47:32]),
        .set_data_type  (set_data_type[23:16]),
        .set_frame_lines(set_frame_lines[47:32]),
        .act_enable     (act_enable[2]),
        .act_line_length(act_line_length[20:14]),
        .act_line_period(act_line_period[47:32]),
        .act_data_type  (act_data_type[23:16]),
        .act_frame_lines(act_frame_lines[47:32]),
        .frame_count    (frame_count[47:32]),
        .replay_active  (replay_active[2]),
        .ev_underrun    (ev_underrun[2]),
        .ev_packet_sent (ev_packet_sent[2]),
        .ev_retx_request(ev_retx_request[2]),
        .ev_retx_miss   (ev_retx_miss[2]),
        .req_valid      (req_valid[2]),
        .req_seq        (msg_arg[2]),
        .req_ready      (req_ready[2]),
        .read_waiting   (read_waiting[2]),
        .rd_resp_valid  (rd_resp_valid[2]),
        .rd_resp_addr   (rd_resp_addr[17:12]),
        .rd_resp_data   (rd_resp_data[95:64]),
        .rd_resp_ready  (rd_resp_ready[2]),
        .tx_data        (tx_data[47:32]),
        .tx_valid       (tx_valid[2]),
        .tx_fclk        (tx_fclk[2])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_3 (
        .clk            (core_clock),
        .rst_n          (rst_lane_3_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd3),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[3]),
        .set_enable     (set_enable[3]),
        .set_line_length(set_line_length[27:21]),
        .set_line_period(set_line_period[63:48]),
        .set_data_type  (set_data_type[31:24]),
        .set_frame_lines(set_frame_lines[63:48]),
        .act_enable     (act_enable[3]),
        .act_line_length(act_line_length[27:21]),
        .act_line_period(act_line_period[63:48]),
        .act_data_type  (act_data_type[31:24]),
        .act_frame_lines(act_frame_lines[63:48]),
        .frame_count    (frame_count[63:48]),
        .replay_active  (replay_active[3]),
        .ev_underrun    (ev_underrun[3]),
        .ev_packet_sent (ev_packet_sent[3]),
        .ev_retx_request(ev_retx_request[3]),
        .ev_retx_miss   (ev_retx_miss[3]),
        .req_valid      (req_valid[3]),
        .req_seq        (msg_arg[3]),
        .req_ready      (req_ready[3]),
        .read_waiting   (read_waiting[3]),
        .rd_resp_valid  (rd_resp_valid[3]),
        .rd_resp_addr   (rd_resp_addr[23:18]),
        .rd_resp_data   (rd_resp_data[127:96]),
        .rd_resp_ready  (rd_resp_ready[3]),
        .tx_data        (tx_data[63:48]),
        .tx_valid       (tx_valid[3]),
        .tx_fclk        (tx_fclk[3])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_4 (
        .clk            (core_clock),
        .rst_n          (rst_lane_4_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd4),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[4]),
        .set_enable     (set_enable[4]),
        .set_line_length(set_line_length[34:28]),
        .set_line_period(set_line_period[79:64]),
        .set_data_type  (set_data_type[39:32]),
        .set_frame_lines(set_frame_lines[79:64]),
        .act_enable     (act_enable[4]),
        .act_line_length(act_line_length[34:28]),
        .act_line_period(act_line_period[79:64]),
        .act_data_type  (act_data_type[39:32]),
        .act_frame_lines(act_frame_lines[79:64]),
        .frame_count    (frame_count[79:64]),
        .replay_active  (replay_active[4]),
        .ev_underrun    (ev_underrun[4]),
        .ev_packet_sent (ev_packet_sent[4]),
        .ev_retx_request(ev_retx_request[4]),
        .ev_retx_miss   (ev_retx_miss[4]),
        .req_valid      (req_valid[4]),
        .req_seq        (msg_arg[4]),
        .req_ready      (req_ready[4]),
        .read_waiting   (read_waiting[4]),
        .rd_resp_valid  (rd_resp_valid[4]),
        .rd_resp_addr   (rd_resp_addr[29:24]),
        .rd_resp_data   (rd_resp_data[159:128]),
        .rd_resp_ready  (rd_resp_ready[4]),
        .tx_data        (tx_data[79:64]),
        .tx_valid       (tx_valid[4]),
        .tx_fclk        (tx_fclk[4])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_5 (
        .clk            (core_clock),
        .rst_n          (rst_lane_5_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd5),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[5]),
        .set_enable     (set_enable[5]),
        .set_line_length(set_line_length[41:35]),
        .set_line_period(set_line_period[95:80]),
        .set_data_type  (set_data_type[47:40]),
        .set_frame_lines(set_frame_lines[95:80]),
        .act_enable     (act_enable[5]),
        .act_line_length(act_line_length[41:35]),
        .act_line_period(act_line_period[95:80]),
        .act_data_type  (act_data_type[47:40]),
        .act_frame_lines(act_frame_lines[95:80]),
        .frame_count    (frame_count[95:80]),
        .replay_active  (replay_active[5]),
        .ev_underrun    (ev_underrun[5]),
        .ev_packet_sent (ev_packet_sent[5]),
        .ev_retx_request(ev_retx_request[5]),
        .ev_retx_miss   (ev_retx_miss[5]),
        .req_valid      (req_valid[5]),
        .req_seq        (msg_arg[5]),
        .req_ready      (req_ready[5]),
        .read_waiting   (read_waiting[5]),
        .rd_resp_valid  (rd_resp_valid[5]),
        .rd_resp_addr   (rd_resp_addr[35:30]),
        .rd_resp_data   (rd_resp_data[191:160]),
        .rd_resp_ready  (rd_resp_ready[5]),
        .tx_data        (tx_data[95:80]),
        .tx_valid       (tx_valid[5]),
        .tx_fclk        (tx_fclk[5])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_6 (
        .clk            (core_clock),
        .rst_n          (rst_lane_6_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd6),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[6]),
        .set_enable     (set_enable[6]),
        .set_line_length(set_line_length[48:42]),
        .set_line_period(set_line_period[111:96]),
        .set_data_type  (set_data_type[55:48]),
        .set_frame_lines(set_frame_lines[111:96]),
        .act_enable     (act_enable[6]),
        .act_line_length(act_line_length[48:42]),
        .act_line_period(act_line_period[111:96]),
        .act_data_type  (act_data_type[55:48]),
        .act_frame_lines(act_frame_lines[111:96]),
        .frame_count    (frame_count[111:96]),
        .replay_active  (replay_active[6]),
        .ev_underrun    (ev_underrun[6]),
        .ev_packet_sent (ev_packet_sent[6]),
        .ev_retx_request(ev_retx_request[6]),
        .ev_retx_miss   (ev_retx_miss[6]),
        .req_valid      (req_valid[6]),
        .req_seq        (msg_arg[6]),
        .req_ready      (req_ready[6]),
        .read_waiting   (read_waiting[6]),
        .rd_resp_valid  (rd_resp_valid[6]),
        .rd_resp_addr   (rd_resp_addr[41:36]),
        .rd_resp_data   (rd_resp_data[223:192]),
        .rd_resp_ready  (rd_resp_ready[6]),
        .tx_data        (tx_data[111:96]),
        .tx_valid       (tx_valid[6]),
        .tx_fclk        (tx_fclk[6])
    );

    lane #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_lane_7 (
        .clk            (core_clock),
        .rst_n          (rst_lane_7_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .lane_id        (3'd7),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_data       (bus_data),
        .bus_bytes      (bus_bytes),
        .beat_free      (beat_free[7]),
        .set_enable     (set_enable[7]),
        .set_line_length(set_line_length[55:49]),
        .set_line_period(set_line_period[127:112]),
        .set_data_type  (set_data_type[63:56]),
        .set_frame_lines(set_frame_lines[127:112]),
        .act_enable     (act_enable[7]),
        .act_line_length(act_line_length[55:49]),
        .act_line_period(act_line_period[127:112]),
        .act_data_type  (act_data_type[63:56]),
        .act_frame_lines(act_frame_lines[127:112]),
        .frame_count    (frame_count[127:112]),
        .replay_active  (replay_active[7]),
        .ev_underrun    (ev_underrun[7]),
        .ev_packet_sent (ev_packet_sent[7]),
        .ev_retx_request(ev_retx_request[7]),
        .ev_retx_miss   (ev_retx_miss[7]),
        .req_valid      (req_valid[7]),
        .req_seq        (msg_arg[7]),
        .req_ready      (req_ready[7]),
        .read_waiting   (read_waiting[7]),
        .rd_resp_valid  (rd_resp_valid[7]),
        .rd_resp_addr   (rd_resp_addr[47:42]),
        .rd_resp_data   (rd_resp_data[255:224]),
        .rd_resp_ready  (rd_resp_ready[7]),
        .tx_data        (tx_data[127:112]),
        .tx_valid       (tx_valid[7]),
        .tx_fclk        (tx_fclk[7])
    );

endmodule
