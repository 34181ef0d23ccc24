// Baryte core: input units, rate monitors, queues, merge, packer, ring and BIST
module baryte_core #(
    parameter bit WIDE_POP_ENABLES = 0,
    parameter int HEAD_DEPTH = 3
) (
    input  wire        core_clk,
    input  wire        xing_clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_mode,
    input  wire [31:0] lane_d,
    input  wire        ring_din,
    input  wire        ring_load,
    output wire        ring_dout,
    output wire [12:0] frame_d,
    output wire        frame_clk
);

    // resets
    wire core_hard_rst_n;
    wire xing_hard_rst_n;
    wire ring_rst_n;
    wire core_soft_reset;
    wire xing_soft_reset;
    wire functional_hold;
    logic core_run;
    logic xing_run;
    wire core_rst_n;
    wire xing_rst_n;

    baryte_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_hard_rst_n)
    );

    baryte_reset_sync u_xing_reset_sync (
        .clk       (xing_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (xing_hard_rst_n)
    );

    baryte_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    // A soft reset or BIST holds the functional reset from a register, so the
    // release stays synchronous to its own clock.
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            core_run <= 1'b0;
        end else begin
            core_run <= !core_soft_reset && !functional_hold;
        end
    end

    always_ff @(posedge xing_clk or negedge xing_hard_rst_n) begin
        if (!xing_hard_rst_n) begin
            xing_run <= 1'b0;
        end else begin
            xing_run <= !xing_soft_reset;
        end
    end

    // scan takes every reset straight from the pin
    assign core_rst_n = test_mode ? rst_n : core_run;
    assign xing_rst_n = test_mode ? rst_n : xing_run;

    // configuration from the ring
    wire [7:0]  watchdog_reload;
    wire [4:0]  group_offset;
    wire [15:0] rate_window;
    wire [13:0] rate_threshold;
    wire [2:0]  align_drop;

    // input units
    wire [15:0]  lane_event_valid;
    wire [31:0]  lane_event_status;
    wire [95:0]  lane_event_channel;
    wire [111:0] lane_event_tag;
    wire [63:0]  lane_event_period;
    wire [127:0] parity_errors;
    wire [127:0] tag_errors;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_input
            baryte_input u_input (
                .xing_clk        (xing_clk),
                .xing_rst_n      (xing_rst_n),
                .xing_hard_rst_n (xing_hard_rst_n),
                .pins            (lane_d[2*lane +: 2]),
                .align_drop      (align_drop),
                .core_clk        (core_clk),
                .core_rst_n      (core_rst_n),
                .core_hard_rst_n (core_hard_rst_n),
                .scan_en         (scan_en),
                .event_valid     (lane_event_valid[lane]),
                .event_status    (lane_event_status[2*lane +: 2]),
                .event_channel   (lane_event_channel[6*lane +: 6]),
                .event_tag       (lane_event_tag[7*lane +: 7]),
                .event_period    (lane_event_period[4*lane +: 4]),
                .parity_errors   (parity_errors[8*lane +: 8]),
                .tag_errors      (tag_errors[8*lane +: 8])
            );
        end
    endgenerate

    // BIST broadcast bus
    wire       bist_en;
    wire       bist_read;
    wire [8:0] bist_raddr;
    wire       bist_write;
    wire [8:0] bist_waddr;
    wire [1:0] bist_wdata;
    wire [1:0] bist_expect;
    wire       bist_clear;
    wire [7:0] bist_fail;
    wire       bist_done;
    wire [7:0] bist_result;

    // rate monitors and lane queues, one pair per group of four lanes
    wire [15:0]  head_valid;
    wire [95:0]  head_channel;
    wire [111:0] head_tag;
    wire [15:0]  horizon_valid;
    wire [111:0] horizon_tag;
    wire [15:0]  refill_horizon_valid;
    wire [111:0] refill_horizon_tag;
    wire [15:0]  live;
    wire [47:0]  head_free;
    wire [15:0]  pop;
    wire [15:0]  push_valid;
    wire [95:0]  push_channel;
    wire [111:0] push_tag;
    wire [15:0]  queue_event_valid;
    wire [63:0]  queue_event_period;
    wire [15:0]  horizon_hold;
    wire [15:0]  stale_held;
    wire [15:0]  stale_popped;
    wire [15:0]  aged_held;
    wire [15:0]  aged_popped;
    wire         group_tick;
    wire [31:0]  masked_hits;
    wire [31:0]  clear_drops;
    wire [31:0]  queue_drops;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            wire       rate_valid;
            wire [1:0] rate_lane;
            wire       rate_hit;
            wire [5:0] rate_channel;
            wire [6:0] rate_tag;
            wire [3:0] rate_period;

            baryte_rate_monitor #(
                .GROUP (group)
            ) u_rate (
                .clk            (core_clk),
                .rst_n          (core_rst_n),
                .bist_rst_n     (core_hard_rst_n),
                .scan_en        (scan_en),
                .rate_window    (rate_window),
                .rate_threshold (rate_threshold),
                .in_valid       (lane_event_valid[4*group +: 4]),
                .in_status      (lane_event_status[8*group +: 8]),
                .in_channel     (lane_event_channel[24*group +: 24]),
                .in_tag         (lane_event_tag[28*group +: 28]),
                .in_period      (lane_event_period[16*group +: 16]),
                .out_valid      (rate_valid),
                .out_lane       (rate_lane),
                .out_hit        (rate_hit),
                .out_channel    (rate_channel),
                .out_tag        (rate_tag),
                .out_period     (rate_period),
                .masked_hits    (masked_hits[8*group +: 8]),
                .clear_drops    (clear_drops[8*group +: 8]),
                .bist_en        (bist_en),
                .bist_read      (bist_read),
                .bist_raddr     (bist_raddr),
                .bist_write     (bist_write),
                .bist_waddr     (bist_waddr),
                .bist_wdata     (bist_wdata),
                .bist_expect    (bist_expect),
                .bist_clear     (bist_clear),
                .bist_fail      (bist_fail[group])
            );

            baryte_lane_queue #(
                .HEAD_DEPTH (HEAD_DEPTH)
            ) u_queue (
                .clk          (core_clk),
                .rst_n        (core_rst_n),
                .bist_rst_n   (core_hard_rst_n),
                .scan_en      (scan_en),
                .in_valid     (rate_valid),
                .in_lane      (rate_lane),
                .in_hit       (rate_hit),
                .in_channel   (rate_channel),
                .in_tag       (rate_tag),
                .in_period    (rate_period),
                .head_free    (head_free[12*group +: 12]),
                .group_tick   (group_tick),
                .push_valid   (push_valid[4*group +: 4]),
                .push_channel (push_channel[24*group +: 24]),
                .push_tag     (push_tag[28*group +: 28]),
                .event_valid  (queue_event_valid[4*group +: 4]),
                .event_period (queue_event_period[16*group +: 16]),
                .horizon_hold (horizon_hold[4*group +: 4]),
                .stale_held   (stale_held[4*group +: 4]),
                .stale_popped (stale_popped[4*group +: 4]),
                .aged_held    (aged_held[4*group +: 4]),
                .aged_popped  (aged_popped[4*group +: 4]),
                .queue_drops  (queue_drops[8*group +: 8]),
                .bist_en      (bist_en),
                .bist_read    (bist_read),
                .bist_raddr   (bist_raddr),
                .bist_write   (bist_write),
                .bist_waddr   (bist_waddr),
                .bist_wdata   (bist_wdata),
                .bist_expect  (bist_expect),
                .bist_clear   (bist_clear),
                .bist_fail    (bist_fail[4 + group])
            );
        end
    endgenerate

    // head buffers and watchdogs
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_head
            baryte_lane_head #(
                .HEAD_DEPTH       (HEAD_DEPTH),
                .WIDE_POP_ENABLES (WIDE_POP_ENABLES)
            ) u_head (
                .clk             (core_clk),
                .rst_n           (core_rst_n),
                .scan_en         (scan_en),
                .watchdog_reload (watchdog_reload),
                .wd_event        (lane_event_valid[lane]),
                .push_valid      (push_valid[lane]),
                .push_channel    (push_channel[6*lane +: 6]),
                .push_tag        (push_tag[7*lane +: 7]),
                .event_valid     (queue_event_valid[lane]),
                .event_period    (queue_event_period[4*lane +: 4]),
                .pop             (pop[lane]),
                .head_valid      (head_valid[lane]),
                .head_channel    (head_channel[6*lane +: 6]),
                .head_tag        (head_tag[7*lane +: 7]),
                .horizon_valid   (horizon_valid[lane]),
                .horizon_tag     (horizon_tag[7*lane +: 7]),
                .refill_horizon_valid (refill_horizon_valid[lane]),
                .refill_horizon_tag   (refill_horizon_tag[7*lane +: 7]),
                .live            (live[lane]),
                .head_free       (head_free[3*lane +: 3])
            );
        end
    endgenerate

    // merge
    wire       hit_valid;
    wire       hit_stale;
    wire       schedule_set;
    wire [3:0] hit_lane;
    wire [5:0] hit_channel;
    wire [6:0] hit_tag;
    wire [3:0] send_group;

    baryte_merge u_merge (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .head_valid    (head_valid),
        .head_tag      (head_tag),
        .head_channel  (head_channel),
        .horizon_valid (horizon_valid),
        .horizon_tag   (horizon_tag),
        .horizon_hold  (horizon_hold),
        .refill_horizon_valid (refill_horizon_valid),
        .refill_horizon_tag   (refill_horizon_tag),
        .live          (live),
        .stale_held    (stale_held),
        .stale_popped  (stale_popped),
        .aged_held     (aged_held),
        .aged_popped   (aged_popped),
        .schedule_set  (schedule_set),
        .send_group    (send_group),
        .watchdog_reload (watchdog_reload),
        .pop           (pop),
        .hit_valid     (hit_valid),
        .hit_stale     (hit_stale),
        .hit_lane      (hit_lane),
        .hit_channel   (hit_channel),
        .hit_tag       (hit_tag)
    );

    // packer and frame output
    wire [12:0] frame_data;
    wire [7:0]  late_hits;
    wire [7:0]  excess_hits;
    wire [7:0]  window_errors;

    baryte_packer u_packer (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .frame_rst_n       (core_hard_rst_n),
        .scan_en           (scan_en),
        .group_offset      (group_offset),
        .lane_event_valid  (lane_event_valid),
        .lane_event_period (lane_event_period),
        .hit_valid         (hit_valid),
        .hit_stale         (hit_stale),
        .hit_lane          (hit_lane),
        .hit_channel       (hit_channel),
        .hit_tag           (hit_tag),
        .frame_d           (frame_data),
        .frame_clk         (frame_clk),
        .late_hits         (late_hits),
        .excess_hits       (excess_hits),
        .window_errors     (window_errors),
        .schedule_set      (schedule_set),
        .send_group        (send_group),
        .group_tick        (group_tick)
    );

    // Scan chains are stitched between scan_in and scan_out after placement.
    // Until then each chain is empty, so in test mode frame_d[7:0] follows
    // lane_d[7:0] and the multiplexer exists from the first synthesis.
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    assign scan_in = lane_d[7:0];
    assign scan_out = scan_in;
    assign frame_d[7:0] = test_mode ? scan_out : frame_data[7:0];
    assign frame_d[12:8] = frame_data[12:8];

    // BIST engine
    baryte_bist u_bist (
        .clk             (core_clk),
        .rst_n           (core_hard_rst_n),
        .scan_en         (scan_en),
        .bist_mode       (bist_mode),
        .functional_hold (functional_hold),
        .bist_en         (bist_en),
        .bist_read       (bist_read),
        .bist_raddr      (bist_raddr),
        .bist_write      (bist_write),
        .bist_waddr      (bist_waddr),
        .bist_wdata      (bist_wdata),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail),
        .bist_done       (bist_done),
        .bist_result     (bist_result)
    );

    // ring status, chain bits 449:48
    wire [401:0] status;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane_status
            assign status[16*lane +: 8] = parity_errors[8*lane +: 8];
            assign status[16*lane + 8 +: 8] = tag_errors[8*lane +: 8];
        end
        for (group = 0; group < 4; group = group + 1) begin : g_group_status
            assign status[272 + 24*group +: 8] = masked_hits[8*group +: 8];
            assign status[280 + 24*group +: 8] = clear_drops[8*group +: 8];
            assign status[288 + 24*group +: 8] = queue_drops[8*group +: 8];
        end
    endgenerate

    assign status[271:256] = ~live;
    assign status[375:368] = late_hits;
    assign status[383:376] = excess_hits;
    assign status[391:384] = window_errors;
    assign status[399:392] = bist_result;
    assign status[400] = bist_done;
    assign status[401] = schedule_set;

    // register ring
    baryte_ring u_ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_din        (ring_din),
        .ring_load       (ring_load),
        .ring_dout       (ring_dout),
        .core_clk        (core_clk),
        .core_hard_rst_n (core_hard_rst_n),
        .core_in_reset   (!core_rst_n),
        .scan_en         (scan_en),
        .status          (status),
        .core_soft_reset (core_soft_reset),
        .watchdog_reload (watchdog_reload),
        .group_offset    (group_offset),
        .rate_window     (rate_window),
        .rate_threshold  (rate_threshold),
        .xing_clk        (xing_clk),
        .xing_hard_rst_n (xing_hard_rst_n),
        .xing_in_reset   (!xing_rst_n),
        .xing_soft_reset (xing_soft_reset),
        .align_drop      (align_drop)
    );

endmodule
