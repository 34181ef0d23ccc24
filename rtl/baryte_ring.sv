// Register ring
//
// A 450-bit chain shifts from ring_din to ring_dout on ring_clk. A load copies
// the configuration bits to shadow registers, fills the status bits from the
// counter snapshot of the previous load and requests a new snapshot. The
// configuration reaches the core and crossing domains with a synchronized
// update toggle, and the snapshot comes back under a request and acknowledge
// toggle pair.
module baryte_ring (
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire          ring_din,
    input  wire          ring_load,
    output logic         ring_dout,
    input  wire          core_clk,
    input  wire          core_hard_rst_n,
    input  wire          core_in_reset,
    input  wire          scan_en,
    input  wire  [401:0] status,
    output logic         core_soft_reset,
    output logic [7:0]   watchdog_reload,
    output logic [4:0]   group_offset,
    output logic [15:0]  rate_window,
    output logic [13:0]  rate_threshold,
    input  wire          xing_clk,
    input  wire          xing_hard_rst_n,
    input  wire          xing_in_reset,
    output logic         xing_soft_reset,
    output logic [2:0]   align_drop
);

    // configuration reset values
    localparam logic [7:0]  WATCHDOG_RESET  = 8'd27;
    localparam logic [4:0]  OFFSET_RESET    = 5'd13;
    localparam logic [15:0] WINDOW_RESET    = 16'd1024;
    localparam logic [13:0] THRESHOLD_RESET = 14'd255;
    localparam logic [2:0]  DROP_RESET      = 3'd4;
    localparam logic [47:0] CONFIG_RESET    = {DROP_RESET, THRESHOLD_RESET, WINDOW_RESET,
                                               OFFSET_RESET, WATCHDOG_RESET, 2'b00};

    // chain and shadows
    logic [449:0] chain;
    logic [47:0]  shadow;
    logic         config_toggle;
    logic         snapshot_request;
    logic         snapshot_request_synced;
    logic         snapshot_acknowledge;
    logic         snapshot_acknowledge_synced;
    logic         snapshot_pending;
    logic [401:0] snapshot;

    assign snapshot_pending = snapshot_request ^ snapshot_acknowledge_synced;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            chain            <= {402'd0, CONFIG_RESET};
            shadow           <= CONFIG_RESET;
            config_toggle    <= 1'b0;
            snapshot_request <= 1'b0;
        end else if (ring_load) begin
            shadow        <= chain[47:0];
            config_toggle <= !config_toggle;
            // A load with a snapshot still on its way keeps the status bits and
            // asks for nothing, because the snapshot register may be changing.
            if (!snapshot_pending) begin
                chain[449:48]    <= snapshot;
                snapshot_request <= !snapshot_request;
            end
        end else begin
            chain <= {ring_din, chain[449:1]};
        end
    end

    assign ring_dout = chain[0];

    baryte_sync #(
        .WIDTH (1)
    ) u_sync_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (snapshot_acknowledge),
        .q     (snapshot_acknowledge_synced)
    );

    // core side snapshot
    // Reset by rst_n alone, so a snapshot is answered during a core soft
    // reset, when the counters read zero.
    baryte_sync #(
        .WIDTH (1)
    ) u_sync_request (
        .clk   (core_clk),
        .rst_n (core_hard_rst_n),
        .d     (snapshot_request),
        .q     (snapshot_request_synced)
    );

    logic snapshot_take;

    assign snapshot_take = snapshot_request_synced != snapshot_acknowledge;

    // The snapshot is split over several gates, because one gate's subtree
    // over all 402 flops led them by over a nanosecond and came out late
    // against the rest of the core_clk tree.
    localparam int SNAPSHOT_SLICES = 8;
    localparam int SLICE_WIDTH = (402 + SNAPSHOT_SLICES - 1) / SNAPSHOT_SLICES;

    for (genvar slice = 0; slice < SNAPSHOT_SLICES; slice++) begin : g_snapshot
        localparam int LOW = slice * SLICE_WIDTH;
        localparam int HIGH = (LOW + SLICE_WIDTH < 402 ? LOW + SLICE_WIDTH : 402) - 1;

        logic slice_clk;

        baryte_clock_gate u_gate_snapshot (
            .clk       (core_clk),
            .enable    (snapshot_take),
            .scan_en   (scan_en),
            .gated_clk (slice_clk)
        );

        always @(posedge slice_clk or negedge core_hard_rst_n) begin
            if (!core_hard_rst_n) begin
                snapshot[HIGH:LOW] <= '0;
            end else begin
                snapshot[HIGH:LOW] <= status[HIGH:LOW];
            end
        end

        if (slice == 0) begin : g_acknowledge
            always @(posedge slice_clk or negedge core_hard_rst_n) begin
                if (!core_hard_rst_n) begin
                    snapshot_acknowledge <= 1'b0;
                end else begin
                    snapshot_acknowledge <= snapshot_request_synced;
                end
            end
        end
    end

    // core configuration copies
    logic core_update_synced;
    logic core_update_last;
    logic core_update;
    logic core_take;
    logic [15:0] shadow_window;

    baryte_sync #(
        .WIDTH (1)
    ) u_sync_core_update (
        .clk   (core_clk),
        .rst_n (core_hard_rst_n),
        .d     (config_toggle),
        .q     (core_update_synced)
    );

    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            core_update_last <= 1'b0;
        end else begin
            core_update_last <= core_update_synced;
        end
    end

    assign core_update = core_update_synced ^ core_update_last;
    assign core_take   = core_update || core_in_reset;

    // rate window floor of 128 crossings
    assign shadow_window = (shadow[30:22] == 9'd0) ? 16'd128 : shadow[30:15];

    // watchdog reload within 26 to 190 cycles
    logic [7:0] reload_bounded;

    baryte_reload_bound u_reload_bound (
        .written (shadow[9:2]),
        .bounded (reload_bounded)
    );

    logic copies_clk;

    baryte_clock_gate u_gate_core_copies (
        .clk       (core_clk),
        .enable    (core_take),
        .scan_en   (scan_en),
        .gated_clk (copies_clk)
    );

    always_ff @(posedge copies_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            watchdog_reload <= WATCHDOG_RESET;
            group_offset    <= OFFSET_RESET;
            rate_window     <= WINDOW_RESET;
            rate_threshold  <= THRESHOLD_RESET;
        end else begin
            watchdog_reload <= reload_bounded;
            group_offset    <= shadow[14:10];
            rate_window     <= shadow_window;
            rate_threshold  <= shadow[44:31];
        end
    end

    baryte_sync #(
        .WIDTH (1)
    ) u_sync_core_soft_reset (
        .clk   (core_clk),
        .rst_n (core_hard_rst_n),
        .d     (shadow[0]),
        .q     (core_soft_reset)
    );

    // crossing configuration copies
    logic xing_update_synced;
    logic xing_update_last;
    logic xing_update;
    logic xing_take;

    baryte_sync #(
        .WIDTH (1)
    ) u_sync_xing_update (
        .clk   (xing_clk),
        .rst_n (xing_hard_rst_n),
        .d     (config_toggle),
        .q     (xing_update_synced)
    );

    always_ff @(posedge xing_clk or negedge xing_hard_rst_n) begin
        if (!xing_hard_rst_n) begin
            xing_update_last <= 1'b0;
        end else begin
            xing_update_last <= xing_update_synced;
        end
    end

    assign xing_update = xing_update_synced ^ xing_update_last;
    assign xing_take   = xing_update || xing_in_reset;

    always_ff @(posedge xing_clk or negedge xing_hard_rst_n) begin
        if (!xing_hard_rst_n) begin
            align_drop <= DROP_RESET;
        end else if (xing_take) begin
            align_drop <= shadow[47:45];
        end
    end

    baryte_sync #(
        .WIDTH (1)
    ) u_sync_xing_soft_reset (
        .clk   (xing_clk),
        .rst_n (xing_hard_rst_n),
        .d     (shadow[1]),
        .q     (xing_soft_reset)
    );

endmodule
