// Lane head buffer, horizons and watchdog
//
// A lane's oldest hits wait here in a small flop FIFO whose entry 0 is the head
// seen by the merge. Entry 0 drives the head outputs with no logic in between,
// and a pop shifts the entries down while a push fills the first free entry, both
// in one cycle. The lane also keeps the period of its latest word event as its
// event horizon, the period after its last popped hit as its refill horizon, and
// a watchdog that declares the lane dead when its events stop. A lane that dies
// loses both horizons.
module baryte_lane_head #(
    parameter int HEAD_DEPTH = 2,
    parameter bit WIDE_POP_ENABLES = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire  [7:0] watchdog_reload,
    input  wire        wd_event,
    input  wire        push_valid,
    input  wire  [5:0] push_channel,
    input  wire  [6:0] push_tag,
    input  wire        event_valid,
    input  wire  [3:0] event_period,
    input  wire        pop,
    output logic       head_valid,
    output logic [5:0] head_channel,
    output logic [6:0] head_tag,
    output logic       horizon_valid,
    output logic [6:0] horizon_tag,
    output logic       refill_horizon_valid,
    output logic [6:0] refill_horizon_tag,
    output logic       live,
    output logic [2:0] head_free
);

    localparam int ENTRY_WIDTH = 13;

    // entries, occupied from entry 0 upwards
    logic [HEAD_DEPTH-1:0]  entry_valid;
    logic [ENTRY_WIDTH-1:0] entry_data [HEAD_DEPTH];
    logic [2:0]             next_free;

    logic [HEAD_DEPTH:0]    valid_above;
    logic [HEAD_DEPTH:0]    valid_below;
    logic [ENTRY_WIDTH-1:0] push_data;
    logic [HEAD_DEPTH-1:0]  take_new;
    logic [ENTRY_WIDTH-1:0] new_data [HEAD_DEPTH];
    logic [HEAD_DEPTH-1:0]  next_valid;

    assign valid_above = {1'b0, entry_valid};
    assign valid_below = {entry_valid, 1'b1};
    assign push_data = {push_tag, push_channel};

    // An entry reloads on a pop or on a push while it is empty, from the entry above it
    // or else from the push data. Loading push data into an empty entry above the fill
    // level is harmless, and it leaves pop, which arrives late from the merge compare,
    // one gate in front of each entry's load select.
    always_comb begin
        for (int i = 0; i < HEAD_DEPTH; i++) begin
            take_new[i] = pop || (push_valid && !entry_valid[i]);
            if (i + 1 < HEAD_DEPTH && valid_above[i+1]) begin
                new_data[i] = entry_data[(i+1) % HEAD_DEPTH];
            end else begin
                new_data[i] = push_data;
            end
            if (pop) begin
                next_valid[i] = valid_above[i+1] || (push_valid && entry_valid[i]);
            end else begin
                next_valid[i] = entry_valid[i] || (push_valid && valid_below[i]);
            end
        end
    end

    // free entries after this cycle
    always_comb begin
        next_free = 3'(HEAD_DEPTH);
        for (int i = 0; i < HEAD_DEPTH; i++) begin
            next_free = next_free - {2'b00, next_valid[i]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            head_free <= 3'(HEAD_DEPTH);
        end else begin
            assert (!(push_valid && entry_valid[HEAD_DEPTH-1]))
                else $error("push into a full head buffer");
            assert (!(pop && !entry_valid[0]))
                else $error("pop of an empty head buffer");
            entry_valid <= next_valid;
            head_free <= next_free;
        end
    end

    // Entry gates. Pop comes from the merge compare late in the cycle, so with
    // WIDE_POP_ENABLES an entry's gate opens on a push or any valid entry, which
    // covers every pop, and the entry keeps its load select on pop.
    logic [HEAD_DEPTH-1:0]  entry_enable;
    logic [ENTRY_WIDTH-1:0] entry_next [HEAD_DEPTH];

    always_comb begin
        for (int i = 0; i < HEAD_DEPTH; i++) begin
            if (WIDE_POP_ENABLES) begin
                entry_enable[i] = push_valid || (entry_valid != '0);
                entry_next[i] = take_new[i] ? new_data[i] : entry_data[i];
            end else begin
                entry_enable[i] = take_new[i];
                entry_next[i] = new_data[i];
            end
        end
    end

    for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_entry
        logic                   entry_clk;
        logic [ENTRY_WIDTH-1:0] data;

        baryte_clock_gate u_gate_entry (
            .clk       (clk),
            .enable    (entry_enable[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= entry_next[i];
            end
        end

        assign entry_data[i] = data;
    end

    assign head_valid = entry_valid[0];
    assign head_channel = entry_data[0][5:0];
    assign head_tag = entry_data[0][12:6];

    // watchdog
    logic [7:0] watchdog_count;
    logic       next_live;
    logic       dying;

    always_comb begin
        if (wd_event) begin
            next_live = watchdog_reload != 8'd0;
        end else if (watchdog_count != 8'd0) begin
            next_live = watchdog_count[7:1] != 7'd0;
        end else begin
            next_live = live;
        end
    end

    assign dying = live && !next_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watchdog_count <= '0;
            live <= 1'b0;
        end else begin
            if (wd_event) begin
                watchdog_count <= watchdog_reload;
            end else if (watchdog_count != 8'd0) begin
                watchdog_count <= watchdog_count - 8'd1;
            end
            live <= next_live;
        end
    end

    // Horizons. Both are dropped when the lane dies, because a horizon from before a
    // long silence can look past new tags modulo 128, and a revived lane must hold the
    // merge until its own new event arrives. An event in the cycle of death still counts,
    // a pop does not.
    logic [3:0] latest_period;
    logic       event_seen;
    logic       event_horizon_enable;
    logic       event_horizon_clk;

    // A lane that dies takes its event period as well, which is unseen while
    // event_seen is low and replaced by its next event.
    assign event_horizon_enable = event_valid || dying;

    baryte_clock_gate u_gate_event_horizon (
        .clk       (clk),
        .enable    (event_horizon_enable),
        .scan_en   (scan_en),
        .gated_clk (event_horizon_clk)
    );

    always_ff @(posedge event_horizon_clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_period <= '0;
            event_seen <= 1'b0;
        end else begin
            latest_period <= event_period;
            event_seen <= event_valid;
        end
    end

    assign horizon_valid = event_seen;
    assign horizon_tag = {latest_period, 3'b000};

    // A lane takes at most one hit a word period, in period order, so every hit still
    // queued or in flight is at least one period younger than the one just popped.
    // Like the event horizon, the period may take any value while popped_seen is low.
    logic [3:0] popped_period;
    logic       popped_seen;
    logic       refill_horizon_enable;
    logic       refill_horizon_clk;
    logic [3:0] popped_period_next;
    logic       popped_seen_next;

    always_comb begin
        if (WIDE_POP_ENABLES) begin
            refill_horizon_enable = entry_valid[0] || dying;
            popped_period_next = pop ? entry_data[0][12:9] + 4'd1 : popped_period;
            popped_seen_next = !dying && (pop || popped_seen);
        end else begin
            refill_horizon_enable = pop || dying;
            popped_period_next = entry_data[0][12:9] + 4'd1;
            popped_seen_next = !dying;
        end
    end

    baryte_clock_gate u_gate_refill_horizon (
        .clk       (clk),
        .enable    (refill_horizon_enable),
        .scan_en   (scan_en),
        .gated_clk (refill_horizon_clk)
    );

    always_ff @(posedge refill_horizon_clk or negedge rst_n) begin
        if (!rst_n) begin
            popped_period <= '0;
            popped_seen <= 1'b0;
        end else begin
            popped_period <= popped_period_next;
            popped_seen <= popped_seen_next;
        end
    end

    assign refill_horizon_valid = popped_seen;
    assign refill_horizon_tag = {popped_period, 3'b000};

endmodule
