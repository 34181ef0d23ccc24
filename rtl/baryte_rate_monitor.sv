// We count the hits of every strip of a group in a rate table and drop hits on
// strips that were over threshold in the last window. Word events wait one per
// lane and enter a three-stage pipeline in lane order, one a cycle. A hit reads
// its table word on port A, raises the count two cycles later and writes it back
// on port B in the third cycle, and events without a hit pass without an access.
// Window sweeps take the read slots that no event uses, and after reset the table
// is cleared through port B before any hit is counted.
module baryte_rate_monitor #(
    parameter int GROUP = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_rst_n,
    input  wire         scan_en,
    input  wire  [15:0] rate_window,
    input  wire  [13:0] rate_threshold,
    input  wire  [3:0]  in_valid,
    input  wire  [7:0]  in_status,
    input  wire  [23:0] in_channel,
    input  wire  [27:0] in_tag,
    input  wire  [15:0] in_period,
    output logic        out_valid,
    output logic [1:0]  out_lane,
    output logic        out_hit,
    output logic [5:0]  out_channel,
    output logic [6:0]  out_tag,
    output logic [3:0]  out_period,
    output logic [7:0]  masked_hits,
    output logic [7:0]  clear_drops,
    input  wire         bist_en,
    input  wire         bist_read,
    input  wire  [8:0]  bist_raddr,
    input  wire         bist_write,
    input  wire  [8:0]  bist_waddr,
    input  wire  [1:0]  bist_wdata,
    input  wire  [1:0]  bist_expect,
    input  wire         bist_clear,
    output logic        bist_fail
);

    localparam logic [1:0] STATUS_HIT = 2'b01;
    localparam logic [15:0] WINDOW_MIN = 16'd128;

    // lane events waiting for port A
    logic [3:0]  wait_valid;
    logic [3:0]  wait_hit;
    logic [23:0] wait_channel;
    logic [27:0] wait_tag;
    logic [15:0] wait_period;

    logic [3:0]  pending;
    logic [3:0]  lane_hit;
    logic [23:0] lane_channel;
    logic [27:0] lane_tag;
    logic [15:0] lane_period;
    logic [1:0]  issue_lane;
    logic [3:0]  grant;

    // issue
    logic        event_issue;
    logic        hit_issue;
    logic        hit_read;
    logic        sweep_issue;
    logic        table_read;
    logic [7:0]  read_address;
    logic        read_enable;

    // pipeline
    logic        stage1_event;
    logic        stage1_hit;
    logic        stage1_sweep;
    logic [7:0]  stage1_address;
    logic [6:0]  stage1_tag;
    logic [3:0]  stage1_period;
    logic        stage2_event;
    logic        stage2_hit;
    logic        stage2_sweep;
    logic [7:0]  stage2_address;
    logic [6:0]  stage2_tag;
    logic [3:0]  stage2_period;

    // table word and its update
    wire  [28:0] read_word;
    logic [28:0] table_word;
    logic [13:0] current_count;
    logic [13:0] previous_count;
    logic        mask;
    logic [13:0] raised_count;
    logic [28:0] new_word;

    // port B write and the two writes before it
    logic        write_valid;
    logic [7:0]  write_address;
    logic [28:0] write_word;
    logic        history1_valid;
    logic [7:0]  history1_address;
    logic [28:0] history1_word;
    logic        history2_valid;
    logic [7:0]  history2_address;
    logic [28:0] history2_word;

    // clear, window and sweep
    logic        clearing;
    logic [7:0]  walk_address;
    logic        sweep_active;
    logic [1:0]  crossing_phase;
    logic [15:0] crossing_count;
    logic [15:0] window_length;
    logic        window_end;

    wire  [2:0]  read_data_unused;

    // lane events
    assign pending = wait_valid | in_valid;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (wait_valid[lane]) begin
                lane_hit[lane] = wait_hit[lane];
                lane_channel[6*lane +: 6] = wait_channel[6*lane +: 6];
                lane_tag[7*lane +: 7] = wait_tag[7*lane +: 7];
                lane_period[4*lane +: 4] = wait_period[4*lane +: 4];
            end else begin
                lane_hit[lane] = (in_status[2*lane +: 2] == STATUS_HIT);
                lane_channel[6*lane +: 6] = in_channel[6*lane +: 6];
                lane_tag[7*lane +: 7] = in_tag[7*lane +: 7];
                lane_period[4*lane +: 4] = in_period[4*lane +: 4];
            end
        end
    end

    // lowest lane first
    always_comb begin
        issue_lane = 2'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (pending[lane]) begin
                issue_lane = 2'(lane);
            end
        end
    end

    assign event_issue = |pending;
    assign grant = event_issue ? (4'b0001 << issue_lane) : 4'b0000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 4'b0000;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (in_valid[lane] && !(grant[lane] && !wait_valid[lane])) begin
                    wait_valid[lane] <= 1'b1;
                end else if (grant[lane]) begin
                    wait_valid[lane] <= 1'b0;
                end
            end
        end
    end

    // waiting events, a gate per lane
    for (genvar lane = 0; lane < 4; lane++) begin : g_wait
        logic       wait_enable;
        logic       wait_clk;
        logic       hit;
        logic [5:0] channel;
        logic [6:0] tag;
        logic [3:0] period;

        assign wait_enable = in_valid[lane] && !(grant[lane] && !wait_valid[lane]);

        baryte_clock_gate u_gate_wait (
            .clk       (clk),
            .enable    (wait_enable),
            .scan_en   (scan_en),
            .gated_clk (wait_clk)
        );

        always_ff @(posedge wait_clk or negedge rst_n) begin
            if (!rst_n) begin
                hit <= 1'b0;
                channel <= 6'd0;
                tag <= 7'd0;
                period <= 4'd0;
            end else begin
                hit <= in_status[2*lane +: 2] == STATUS_HIT;
                channel <= in_channel[6*lane +: 6];
                tag <= in_tag[7*lane +: 7];
                period <= in_period[4*lane +: 4];
            end
        end

        assign wait_hit[lane] = hit;
        assign wait_channel[6*lane +: 6] = channel;
        assign wait_tag[7*lane +: 7] = tag;
        assign wait_period[4*lane +: 4] = period;
    end

    // port A issue
    assign hit_issue = event_issue && lane_hit[issue_lane];
    assign hit_read = hit_issue && !clearing;
    assign sweep_issue = !event_issue && sweep_active;
    assign table_read = hit_read || sweep_issue;
    assign read_address = event_issue ? {issue_lane, lane_channel[6*issue_lane +: 6]} : walk_address;

    // A read of the word that port B writes in the same cycle is left out,
    // because the macro has no conflict handling. The forwarded write gives its data.
    assign read_enable = table_read && !(write_valid && (write_address == read_address));

    // Pipeline. The valid bits run every cycle, and each stage's address, tag
    // and period load only behind a valid stage, since nothing reads them
    // otherwise.
    logic stage1_clk;
    logic stage2_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_event <= 1'b0;
            stage1_hit <= 1'b0;
            stage1_sweep <= 1'b0;
            stage2_event <= 1'b0;
            stage2_hit <= 1'b0;
            stage2_sweep <= 1'b0;
        end else begin
            stage1_event <= event_issue;
            stage1_hit <= hit_read;
            stage1_sweep <= sweep_issue;
            stage2_event <= stage1_event;
            stage2_hit <= stage1_hit;
            stage2_sweep <= stage1_sweep;
        end
    end

    baryte_clock_gate u_gate_stage1 (
        .clk       (clk),
        .enable    (event_issue || sweep_issue),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_address <= 8'd0;
            stage1_tag <= 7'd0;
            stage1_period <= 4'd0;
        end else begin
            stage1_address <= read_address;
            stage1_tag <= lane_tag[7*issue_lane +: 7];
            stage1_period <= lane_period[4*issue_lane +: 4];
        end
    end

    baryte_clock_gate u_gate_stage2 (
        .clk       (clk),
        .enable    (stage1_event || stage1_sweep),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_address <= 8'd0;
            stage2_tag <= 7'd0;
            stage2_period <= 4'd0;
        end else begin
            stage2_address <= stage1_address;
            stage2_tag <= stage1_tag;
            stage2_period <= stage1_period;
        end
    end

    // forward writes not yet in the macro when the read was made
    always_comb begin
        if (write_valid && (write_address == stage2_address)) begin
            table_word = write_word;
        end else if (history1_valid && (history1_address == stage2_address)) begin
            table_word = history1_word;
        end else if (history2_valid && (history2_address == stage2_address)) begin
            table_word = history2_word;
        end else begin
            table_word = read_word;
        end
    end

    assign current_count = table_word[13:0];
    assign previous_count = table_word[27:14];
    assign mask = table_word[28];
    assign raised_count = (&current_count) ? current_count : current_count + 14'd1;

    always_comb begin
        if (stage2_sweep) begin
            new_word = {current_count > rate_threshold, current_count, 14'd0};
        end else begin
            new_word = {mask, previous_count, raised_count};
        end
    end

    // Port B write, clear first. As in the pipeline, the valid bits run every
    // cycle and the address and word load only with a write.
    logic write_clk;
    logic history1_clk;
    logic history2_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            history1_valid <= 1'b0;
            history2_valid <= 1'b0;
        end else begin
            write_valid <= clearing || stage2_hit || stage2_sweep;
            history1_valid <= write_valid;
            history2_valid <= history1_valid;
        end
    end

    baryte_clock_gate u_gate_write_back (
        .clk       (clk),
        .enable    (clearing || stage2_hit || stage2_sweep),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 8'd0;
            write_word <= '0;
        end else if (clearing) begin
            write_address <= walk_address;
            write_word <= '0;
        end else begin
            write_address <= stage2_address;
            write_word <= new_word;
        end
    end

    baryte_clock_gate u_gate_history1 (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (history1_clk)
    );

    always_ff @(posedge history1_clk or negedge rst_n) begin
        if (!rst_n) begin
            history1_address <= 8'd0;
            history1_word <= '0;
        end else begin
            history1_address <= write_address;
            history1_word <= write_word;
        end
    end

    baryte_clock_gate u_gate_history2 (
        .clk       (clk),
        .enable    (history1_valid),
        .scan_en   (scan_en),
        .gated_clk (history2_clk)
    );

    always_ff @(posedge history2_clk or negedge rst_n) begin
        if (!rst_n) begin
            history2_address <= 8'd0;
            history2_word <= '0;
        end else begin
            history2_address <= history1_address;
            history2_word <= history1_word;
        end
    end

    // events out in read order
    logic out_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage2_event;
        end
    end

    baryte_clock_gate u_gate_out (
        .clk       (clk),
        .enable    (stage2_event),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_lane <= 2'd0;
            out_hit <= 1'b0;
            out_channel <= 6'd0;
            out_tag <= 7'd0;
            out_period <= 4'd0;
        end else begin
            out_lane <= stage2_address[7:6];
            out_hit <= stage2_hit && !mask;
            out_channel <= stage2_address[5:0];
            out_tag <= stage2_tag;
            out_period <= stage2_period;
        end
    end

    // drop counters
    logic masked_clk;
    logic clear_drops_clk;

    baryte_clock_gate u_gate_masked_hits (
        .clk       (clk),
        .enable    (stage2_hit && mask && !(&masked_hits)),
        .scan_en   (scan_en),
        .gated_clk (masked_clk)
    );

    baryte_clock_gate u_gate_clear_drops (
        .clk       (clk),
        .enable    (hit_issue && clearing && !(&clear_drops)),
        .scan_en   (scan_en),
        .gated_clk (clear_drops_clk)
    );

    always_ff @(posedge masked_clk or negedge rst_n) begin
        if (!rst_n) begin
            masked_hits <= 8'd0;
        end else begin
            masked_hits <= masked_hits + 8'd1;
        end
    end

    always_ff @(posedge clear_drops_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_drops <= 8'd0;
        end else begin
            clear_drops <= clear_drops + 8'd1;
        end
    end

    // rate window in crossings
    assign window_length = (rate_window < WINDOW_MIN) ? WINDOW_MIN : rate_window;
    assign window_end = (crossing_phase == 2'd2) && (crossing_count >= window_length - 16'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing_phase <= 2'd0;
            crossing_count <= 16'd0;
        end else begin
            if (crossing_phase == 2'd2) begin
                crossing_phase <= 2'd0;
            end else begin
                crossing_phase <= crossing_phase + 2'd1;
            end
            if (window_end) begin
                crossing_count <= 16'd0;
            end else if (crossing_phase == 2'd2) begin
                crossing_count <= crossing_count + 16'd1;
            end
        end
    end

    // clear after reset, then sweeps, on one address counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            sweep_active <= 1'b0;
            walk_address <= 8'd0;
        end else begin
            if (clearing || sweep_issue) begin
                walk_address <= walk_address + 8'd1;
            end
            if (clearing && (&walk_address)) begin
                clearing <= 1'b0;
            end
            if (sweep_issue && (&walk_address)) begin
                sweep_active <= 1'b0;
            end else if (window_end) begin
                sweep_active <= 1'b1;
            end
        end
    end

    baryte_sram_rate u_sram (
        .clk           (clk),
        .rst_n         (bist_rst_n),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     ({read_data_unused, read_word}),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    ({3'b000, write_word}),
        .bist_en       (bist_en),
        .bist_read     (bist_read),
        .bist_raddr    (bist_raddr),
        .bist_write    (bist_write),
        .bist_waddr    (bist_waddr),
        .bist_wdata    (bist_wdata),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail)
    );

    // A lane sends a word event every 24 cycles and waits at most three, so a
    // waiting event is never overwritten.
    wait_never_overwritten: assert property (@(posedge clk)
        !(|(in_valid & wait_valid & ~grant)))
        else $error("rate monitor %0d: waiting event overwritten", GROUP);
    no_sweep_in_clear: assert property (@(posedge clk)
        !(sweep_issue && clearing));

endmodule
