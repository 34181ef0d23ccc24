// We hold the surviving hits of a group's four lanes in four 128-entry queues of
// one macro and refill the lane head buffers from them. A hit goes straight to
// its head only when its lane has nothing queued or in flight and the head has
// room, otherwise it is written through port B. Port A reads one refill a cycle,
// lanes in turn, and every word event is passed to its lane in order with its hit.
module baryte_lane_queue #(
    parameter int HEAD_DEPTH = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire  [1:0]  in_lane,
    input  wire         in_hit,
    input  wire  [5:0]  in_channel,
    input  wire  [6:0]  in_tag,
    input  wire  [3:0]  in_period,
    input  wire  [11:0] head_free,
    input  wire         group_tick,
    output logic [3:0]  push_valid,
    output logic [23:0] push_channel,
    output logic [27:0] push_tag,
    output logic [3:0]  event_valid,
    output logic [15:0] event_period,
    output logic [3:0]  horizon_hold,
    output logic [3:0]  stale_held,
    output logic [3:0]  stale_popped,
    output logic [3:0]  aged_held,
    output logic [3:0]  aged_popped,
    output logic [7:0]  queue_drops,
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

    // queue pointers, one bit wider than the 128 entries
    logic [7:0]  write_pointer [4];
    logic [7:0]  read_pointer [4];
    logic [7:0]  stored [4];

    // port B write
    logic        queue_write_valid;
    logic [8:0]  queue_write_address;
    logic [12:0] queue_write_data;

    // bypass to the head
    logic        bypass_valid;
    logic [1:0]  bypass_lane;
    logic [5:0]  bypass_channel;
    logic [6:0]  bypass_tag;

    // refills in flight
    logic        refill1_valid;
    logic [1:0]  refill1_lane;
    logic        refill2_valid;
    logic [1:0]  refill2_lane;
    logic [1:0]  last_refill_lane;

    // word event
    logic        word_event_valid;
    logic [1:0]  word_event_lane;
    logic [3:0]  word_event_period;

    logic [3:0]  queue_empty;
    logic [3:0]  writing;
    logic [3:0]  refill1_here;
    logic [3:0]  refill2_here;
    logic [3:0]  bypass_here;
    logic [1:0]  reserved [4];
    logic [3:0]  room;
    logic [3:0]  eligible;

    logic        bypass;
    logic        enqueue;
    logic        drop;
    logic        refill_issue;
    logic [1:0]  refill_lane;
    logic [8:0]  read_address;

    wire  [12:0] read_entry;
    wire  [18:0] read_data_unused;

    // lane state
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            stored[lane] = write_pointer[lane] - read_pointer[lane];
            writing[lane] = queue_write_valid && (queue_write_address[8:7] == 2'(lane));
            refill1_here[lane] = refill1_valid && (refill1_lane == 2'(lane));
            refill2_here[lane] = refill2_valid && (refill2_lane == 2'(lane));
            bypass_here[lane] = bypass_valid && (bypass_lane == 2'(lane));
            reserved[lane] = 2'(refill1_here[lane]) + 2'(refill2_here[lane]) + 2'(bypass_here[lane]);
            room[lane] = head_free[3*lane +: 3] > {1'b0, reserved[lane]};
            eligible[lane] = (stored[lane] > {7'd0, writing[lane]}) && room[lane];
            queue_empty[lane] = (write_pointer[lane] == read_pointer[lane]);
        end
    end

    // hit in: bypass, queue or drop
    assign bypass = in_valid && in_hit && queue_empty[in_lane] && !refill1_here[in_lane] && !refill2_here[in_lane] && room[in_lane];
    assign enqueue = in_valid && in_hit && !bypass && !stored[in_lane][7];
    assign drop = in_valid && in_hit && !bypass && stored[in_lane][7];

    // refill, round robin after the last lane served
    always_comb begin
        refill_issue = 1'b0;
        refill_lane = last_refill_lane;
        for (int step = 4; step >= 1; step--) begin
            if (eligible[last_refill_lane + 2'(step)]) begin
                refill_issue = 1'b1;
                refill_lane = last_refill_lane + 2'(step);
            end
        end
    end

    assign read_address = {refill_lane, read_pointer[refill_lane][6:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_valid <= 1'b0;
            queue_write_address <= 9'd0;
            queue_write_data <= 13'd0;
            bypass_valid <= 1'b0;
            bypass_lane <= 2'd0;
            bypass_channel <= 6'd0;
            bypass_tag <= 7'd0;
            refill1_valid <= 1'b0;
            refill1_lane <= 2'd0;
            refill2_valid <= 1'b0;
            refill2_lane <= 2'd0;
            last_refill_lane <= 2'd3;
            word_event_valid <= 1'b0;
            word_event_lane <= 2'd0;
            word_event_period <= 4'd0;
        end else begin
            if (refill_issue) begin
                last_refill_lane <= refill_lane;
            end
            queue_write_valid <= enqueue;
            queue_write_address <= {in_lane, write_pointer[in_lane][6:0]};
            queue_write_data <= {in_tag, in_channel};
            bypass_valid <= bypass;
            bypass_lane <= in_lane;
            bypass_channel <= in_channel;
            bypass_tag <= in_tag;
            refill1_valid <= refill_issue;
            refill1_lane <= refill_lane;
            refill2_valid <= refill1_valid;
            refill2_lane <= refill1_lane;
            word_event_valid <= in_valid;
            word_event_lane <= in_lane;
            word_event_period <= in_period;
        end
    end

    // pointers, each on its own gate
    for (genvar lane = 0; lane < 4; lane++) begin : g_pointer
        logic       write_enable;
        logic       read_enable;
        logic       write_clk;
        logic       read_clk;
        logic [7:0] write_count;
        logic [7:0] read_count;

        assign write_enable = enqueue && (in_lane == 2'(lane));
        assign read_enable = refill_issue && (refill_lane == 2'(lane));

        baryte_clock_gate u_gate_write_pointer (
            .clk       (clk),
            .enable    (write_enable),
            .scan_en   (scan_en),
            .gated_clk (write_clk)
        );

        baryte_clock_gate u_gate_read_pointer (
            .clk       (clk),
            .enable    (read_enable),
            .scan_en   (scan_en),
            .gated_clk (read_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_count <= 8'd0;
            end else begin
                write_count <= write_count + 8'd1;
            end
        end

        always_ff @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_count <= 8'd0;
            end else begin
                read_count <= read_count + 8'd1;
            end
        end

        assign write_pointer[lane] = write_count;
        assign read_pointer[lane] = read_count;
    end

    // Horizon hold. The merge needs it early in the cycle, so it is computed a cycle
    // ahead from the next pointers and refills and registered. It is exactly the
    // hold of the current queue state, which the assertion below checks.
    logic [3:0] next_hold;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic [7:0] next_write;
            logic [7:0] next_read;
            next_write = write_pointer[lane] + 8'(enqueue && in_lane == 2'(lane));
            next_read = read_pointer[lane] + 8'(refill_issue && refill_lane == 2'(lane));
            next_hold[lane] = (next_write != next_read) || (refill_issue && refill_lane == 2'(lane))
                || refill1_here[lane];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horizon_hold <= 4'd0;
        end else begin
            horizon_hold <= next_hold;
        end
    end

    // pushes and events to the heads
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            push_valid[lane] = bypass_here[lane] || refill2_here[lane];
            if (bypass_here[lane]) begin
                push_channel[6*lane +: 6] = bypass_channel;
                push_tag[7*lane +: 7] = bypass_tag;
            end else begin
                push_channel[6*lane +: 6] = read_entry[5:0];
                push_tag[7*lane +: 7] = read_entry[12:6];
            end
            event_valid[lane] = word_event_valid && (word_event_lane == 2'(lane));
            event_period[4*lane +: 4] = word_event_period;
        end
    end

    // Hit ages. A lane's hits leave in the order they came, so its head is older
    // than AGE_GROUPS frame groups when the lane holds more hits than it took in the
    // current group and the AGE_GROUPS before it. One group's bit counts one hit, and
    // the rare second hit of a group, one cycle short of a word period after the
    // first, is carried into the next group, which only makes that hit look younger.
    // The merge also takes a head as aged when it is older than AGED_GROUPS groups.
    // The lane's hits are its queue, its refills and bypass in flight and its head
    // entries. Both flags are registered with this cycle's accept, one for a lane
    // that keeps its head and one for a lane that pops it, and the merge, which
    // knows its own pop, takes the one that applies. That keeps the late pop off
    // the long wires to the queues.
    localparam int AGE_GROUPS = 10;
    localparam int AGED_GROUPS = 6;

    logic [3:0]            accept;
    logic [AGE_GROUPS-1:0] taken [4];
    logic [3:0]            taken_now;
    logic [3:0]            taken_carry;
    logic                  age_enable;
    logic                  age_clk;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            accept[lane] = (bypass || enqueue) && in_lane == 2'(lane);
        end
    end

    assign age_enable = group_tick || bypass || enqueue;

    baryte_clock_gate u_gate_age (
        .clk       (clk),
        .enable    (age_enable),
        .scan_en   (scan_en),
        .gated_clk (age_clk)
    );

    logic [AGE_GROUPS-1:0] taken_next [4];
    logic [3:0]            taken_now_next;
    logic [3:0]            taken_carry_next;
    logic [3:0]            stale_held_next;
    logic [3:0]            stale_popped_next;
    logic [3:0]            aged_held_next;
    logic [3:0]            aged_popped_next;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic [8:0] held;
            logic [8:0] young;
            logic [8:0] recent;
            if (group_tick) begin
                taken_next[lane] = {taken[lane][AGE_GROUPS-2:0], taken_now[lane]};
                taken_now_next[lane] = taken_carry[lane] || accept[lane];
                taken_carry_next[lane] = taken_carry[lane] && accept[lane];
            end else begin
                taken_next[lane] = taken[lane];
                taken_now_next[lane] = taken_now[lane] || accept[lane];
                taken_carry_next[lane] = taken_carry[lane] || (taken_now[lane] && accept[lane]);
            end
            held = 9'(stored[lane]) + 9'(refill1_here[lane]) + 9'(refill2_here[lane])
                + 9'(bypass_here[lane]) + 9'(3'(HEAD_DEPTH) - head_free[3*lane +: 3])
                + 9'(accept[lane]);
            young = 9'($countones(taken_next[lane])) + 9'(taken_now_next[lane])
                + 9'(taken_carry_next[lane]);
            recent = 9'($countones(taken_next[lane][AGED_GROUPS-1:0])) + 9'(taken_now_next[lane])
                + 9'(taken_carry_next[lane]);
            stale_held_next[lane] = held > young;
            stale_popped_next[lane] = held > young + 9'd1;
            aged_held_next[lane] = held > recent;
            aged_popped_next[lane] = held > recent + 9'd1;
        end
    end

    always_ff @(posedge age_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                taken[lane] <= '0;
            end
            taken_now <= '0;
            taken_carry <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                taken[lane] <= taken_next[lane];
            end
            taken_now <= taken_now_next;
            taken_carry <= taken_carry_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_held <= '0;
            stale_popped <= '0;
            aged_held <= '0;
            aged_popped <= '0;
        end else begin
            stale_held <= stale_held_next;
            stale_popped <= stale_popped_next;
            aged_held <= aged_held_next;
            aged_popped <= aged_popped_next;
        end
    end

    // drop counter
    logic drops_enable;
    logic drops_clk;

    assign drops_enable = drop && !(&queue_drops);

    baryte_clock_gate u_gate_drops (
        .clk       (clk),
        .enable    (drops_enable),
        .scan_en   (scan_en),
        .gated_clk (drops_clk)
    );

    always_ff @(posedge drops_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_drops <= 8'd0;
        end else begin
            queue_drops <= queue_drops + 8'd1;
        end
    end

    baryte_sram_queue u_sram (
        .clk           (clk),
        .rst_n         (bist_rst_n),
        .scan_en       (scan_en),
        .read_enable   (refill_issue),
        .read_address  (read_address),
        .read_data     ({read_data_unused, read_entry}),
        .write_enable  (queue_write_valid),
        .write_address (queue_write_address),
        .write_data    ({19'd0, queue_write_data}),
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

    // head credit
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_check
        hold_matches_queue: assert property (@(posedge clk) disable iff (!rst_n)
            horizon_hold[lane] == (!queue_empty[lane] || refill1_here[lane] || refill2_here[lane]));
        head_free_in_range: assert property (@(posedge clk)
            head_free[3*lane +: 3] <= 3'(HEAD_DEPTH));
        push_has_room: assert property (@(posedge clk)
            !(push_valid[lane] && (head_free[3*lane +: 3] == 3'd0)));
        one_push_source: assert property (@(posedge clk)
            !(bypass_here[lane] && refill2_here[lane]));
    end

endmodule
