// Oldest-of-sixteen merge
//
// Every cycle the merge pops the lane head with the oldest tag, the lowest lane on a
// tie, once every live lane without a head, and every lane whose queue is busy, has a
// horizon past that tag. All 120 lane
// pairs are compared in parallel on the registered heads, and every horizon is
// checked against every tag period in parallel, so each pop is a shallow AND and the
// lane heads update in the same cycle. The popped hit is registered for the packer.
// When the heads spread too far for any to be oldest, the head of the oldest period
// counted back from the group being sent is popped in the next cycle, and so is a
// head that has fallen behind that group, however far.
module baryte_merge (
    input  wire           clk,
    input  wire           rst_n,
    input  wire  [15:0]   head_valid,
    input  wire  [111:0]  head_tag,
    input  wire  [95:0]   head_channel,
    input  wire  [15:0]   horizon_valid,
    input  wire  [111:0]  horizon_tag,
    input  wire  [15:0]   horizon_hold,
    input  wire  [15:0]   refill_horizon_valid,
    input  wire  [111:0]  refill_horizon_tag,
    input  wire  [15:0]   live,
    input  wire  [15:0]   stale_held,
    input  wire  [15:0]   stale_popped,
    input  wire  [15:0]   aged_held,
    input  wire  [15:0]   aged_popped,
    input  wire           schedule_set,
    input  wire  [3:0]    send_group,
    input  wire  [7:0]    watchdog_reload,
    output logic [15:0]   pop,
    output logic          hit_valid,
    output logic          hit_stale,
    output logic [3:0]    hit_lane,
    output logic [5:0]    hit_channel,
    output logic [6:0]    hit_tag
);

    localparam int LANES = 16;

    logic [6:0] tag [LANES];
    logic [3:0] horizon_period [LANES];
    logic [3:0] refill_period [LANES];

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            tag[i] = head_tag[7*i +: 7];
            horizon_period[i] = horizon_tag[7*i+3 +: 4];
            refill_period[i] = refill_horizon_tag[7*i+3 +: 4];
        end
    end

    // Pair order. One bit per pair decides both directions, so a tie or a distance of
    // exactly 64 still leaves a single winner. later_older[i][j] (i < j) says that
    // lane j's tag is older than lane i's: bit 6 of (tag j - tag i) mod 128.
    logic [LANES-1:0] later_older [LANES];

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            later_older[i] = '0;
            for (int j = i + 1; j < LANES; j++) begin
                later_older[i][j] = tag[j][6] ^ tag[i][6] ^ (tag[j][5:0] < tag[i][5:0]);
            end
        end
    end

    logic [LANES-1:0] oldest;

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            oldest[i] = 1'b1;
            for (int j = 0; j < LANES; j++) begin
                if (j < i && head_valid[j] && !later_older[j][i]) begin
                    oldest[i] = 1'b0;
                end
                if (j > i && head_valid[j] && later_older[i][j]) begin
                    oldest[i] = 1'b0;
                end
            end
        end
    end

    // Horizon against head. Because a horizon sits on a period boundary, horizon minus
    // tag is in 1..63 exactly when the period difference is in 1..7, or in 1..8 for a
    // tag inside its period. Each lane's event and refill horizons are decoded into
    // both masks over the sixteen tag periods, away from the head registers, and the
    // queue's registered hold only selects between them. The masks of all lanes that
    // could block are then ANDed per period. A lane that pops has a head and blocks
    // nothing, so its own horizon may stay in the AND.
    logic [LANES-1:0] blocking;
    logic [15:0]      pass_boundary [LANES];
    logic [15:0]      pass_inside [LANES];
    logic [15:0]      clear_boundary;
    logic [15:0]      clear_inside;
    logic [LANES-1:0] horizon_ok;

    // A dead lane blocks only while its queue is busy, so a refill it has in flight
    // is never overtaken.
    assign blocking = (live | horizon_hold) & ~head_valid;

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            for (int q = 0; q < 16; q++) begin
                logic [3:0] event_difference;
                logic [3:0] refill_difference;
                logic       event_boundary;
                logic       event_inside;
                logic       refill_boundary;
                logic       refill_inside;
                event_difference = horizon_period[j] - 4'(q);
                refill_difference = refill_period[j] - 4'(q);
                event_boundary = horizon_valid[j] && event_difference != 4'd0 && !event_difference[3];
                event_inside = horizon_valid[j] && event_difference != 4'd0
                    && (!event_difference[3] || event_difference == 4'd8);
                refill_boundary = refill_horizon_valid[j] && refill_difference != 4'd0 && !refill_difference[3];
                refill_inside = refill_horizon_valid[j] && refill_difference != 4'd0
                    && (!refill_difference[3] || refill_difference == 4'd8);
                pass_boundary[j][q] = horizon_hold[j] ? refill_boundary : event_boundary;
                pass_inside[j][q] = horizon_hold[j] ? refill_inside : event_inside;
            end
        end
    end

    always_comb begin
        clear_boundary = '1;
        clear_inside = '1;
        for (int j = 0; j < LANES; j++) begin
            clear_boundary = clear_boundary & (pass_boundary[j] | {16{!blocking[j]}});
            clear_inside = clear_inside & (pass_inside[j] | {16{!blocking[j]}});
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            if (tag[i][2:0] == 3'd0) begin
                horizon_ok[i] = clear_boundary[tag[i][6:3]];
            end else begin
                horizon_ok[i] = clear_inside[tag[i][6:3]];
            end
        end
    end

    // Deadlock breaker. Modular order is not transitive once the heads spread over
    // more than half the tag range, and then no valid head is oldest. We then pop one
    // head in the next cycle without waiting for horizons. Registering the condition
    // and the choice keeps them out of the pop loop. It is safe because the condition
    // holds while nothing pops, as an arriving head can never be older than every
    // head of a set with no oldest, so the chosen head is still there. After a forced
    // pop we look again for a cycle.
    //
    // The choice is the lowest lane of the oldest tag period present, counted from the
    // packer's group being sent less the periods of one watchdog reload and two more.
    // A hold by a stopped lane lasts at most one reload, so no held head is older, and
    // the rest of the tag range is left to a lane whose count runs ahead.
    logic [15:0]      period_present;
    logic [3:0]       search_start;
    logic [15:0]      from_start;
    logic [15:0]      later_present;
    logic [15:0]      oldest_period;
    logic [LANES-1:0] choice;
    logic [LANES-1:0] forced_choice;
    logic [LANES-1:0] drain_lane;
    logic             no_oldest;
    logic             deadlock;

    always_comb begin
        period_present = '0;
        for (int i = 0; i < LANES; i++) begin
            if (head_valid[i]) begin
                period_present[tag[i][6:3]] = 1'b1;
            end
        end
    end

    logic [3:0]       late_periods;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_periods <= 4'd4;
        end else begin
            late_periods <= 4'd2;
            for (int k = 0; k < 11; k++) begin
                if (watchdog_reload > 8'(24 * k)) begin
                    late_periods <= 4'(k + 3);
                end
            end
        end
    end

    assign search_start = send_group - late_periods;

    // The oldest period present is the first one at or after the search start,
    // else the first one from period 0. Both searches run side by side on a mask,
    // and the result is one-hot, so each lane only looks up its own period.
    always_comb begin
        for (int q = 0; q < 16; q++) begin
            from_start[q] = 4'(q) >= search_start;
        end
    end

    assign later_present = period_present & from_start;
    assign oldest_period = (later_present != 16'd0)
        ? later_present & (~later_present + 16'd1)
        : period_present & (~period_present + 16'd1);

    always_comb begin
        choice = '0;
        for (int i = LANES - 1; i >= 0; i--) begin
            if (head_valid[i] && oldest_period[tag[i][6:3]]) begin
                choice = '0;
                choice[i] = 1'b1;
            end
        end
    end

    assign no_oldest = (head_valid != 16'd0) && ((head_valid & oldest) == 16'd0);

    // Late heads. A head is behind the schedule when its tag period lies one to seven
    // periods before the group being sent, or eight to eleven before it and its lane
    // has held it for more than six frame groups, and stale when its lane has held it
    // for more than ten, however far its tag has wrapped. A lane in step takes each
    // hit by the time its group is sent, so a head k periods behind has waited k group
    // ends, one less counting the carry of the queue's age count, and the three tests
    // together cover every head behind the group being sent. A head of a lane whose
    // count runs up to seven periods ahead has waited at most four groups when its
    // period lies eight to eleven before the group being sent, and at most nine when
    // its group comes, so it waits for its group. Any late head is late at the packer,
    // so it is popped in its turn without waiting for horizons, and a stale hit is
    // counted late whatever its tag.
    // Only a live lane without a head, with an idle queue and with its event horizon
    // off the schedule, or none at all, holds these pops back. That is a lane that
    // has stopped or whose count runs away from the others, and then the merge
    // waits as it does for any other head.
    logic [LANES-1:0] popped;
    logic [LANES-1:0] stale;
    logic [15:0]      behind_period;
    logic [15:0]      far_period;
    logic [LANES-1:0] aged;
    logic [LANES-1:0] far;
    logic [15:0]      step_period;
    logic [LANES-1:0] behind;
    logic [LANES-1:0] drainable;
    logic [LANES-1:0] drain_choice;
    logic             drain_hold;
    logic             drain_next;
    logic             drain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            behind_period <= '0;
            far_period <= '0;
            step_period <= '0;
        end else begin
            for (int q = 0; q < 16; q++) begin
                logic [3:0] past;
                logic [3:0] ahead;
                past = send_group - 4'(q);
                ahead = 4'(q) - send_group;
                behind_period[q] <= schedule_set && past != 4'd0 && past <= 4'd7;
                far_period[q] <= schedule_set && past >= 4'd8 && past <= 4'd11;
                step_period[q] <= ahead <= 4'd3;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            behind[i] = behind_period[tag[i][6:3]];
            far[i] = far_period[tag[i][6:3]];
        end
    end

    assign stale = (popped & stale_popped) | (~popped & stale_held);
    assign aged = (popped & aged_popped) | (~popped & aged_held);

    assign drainable = head_valid & (behind | (far & aged) | stale);

    always_comb begin
        drain_hold = 1'b0;
        for (int j = 0; j < LANES; j++) begin
            if (live[j] && !head_valid[j] && !horizon_hold[j]
                    && !(horizon_valid[j] && step_period[horizon_period[j]])) begin
                drain_hold = 1'b1;
            end
        end
    end

    // Drain order. The lane that the registered choice pops in this cycle is left
    // out of the next choice, since its next head may still be on its way, and the
    // choice goes round the lanes from there, so one lane's backlog does not keep
    // the others waiting.
    logic [LANES-1:0] draining;
    logic [LANES-1:0] drain_after;
    logic [LANES-1:0] drain_candidates;
    logic [LANES-1:0] drain_wrapped;

    assign draining = drain_lane & {LANES{drain && !drain_hold}} & drainable;
    assign drain_after = ~(drain_lane | (drain_lane - 16'd1));
    assign drain_candidates = drainable & ~draining;

    always_comb begin
        drain_wrapped = '0;
        for (int i = LANES - 1; i >= 0; i--) begin
            if (drain_candidates[i]) begin
                drain_wrapped = '0;
                drain_wrapped[i] = 1'b1;
            end
        end
        drain_choice = drain_wrapped;
        for (int i = LANES - 1; i >= 0; i--) begin
            if (drain_candidates[i] && drain_after[i]) begin
                drain_choice = '0;
                drain_choice[i] = 1'b1;
            end
        end
    end

    assign drain_next = (drainable != 16'd0) && !drain_hold;

    // A registered choice is popped only if that lane's head is still late, since
    // the lane may have popped in between.
    logic [LANES-1:0] winner;
    logic [LANES-1:0] forced;
    logic             forcing;
    logic [LANES-1:0] select;

    assign winner = head_valid & oldest;
    assign forced = (forced_choice & {LANES{deadlock}}) | draining;
    assign forcing = forced != 16'd0;
    assign pop = (winner & horizon_ok & {LANES{!forcing}}) | forced;
    assign select = (winner & {LANES{!forcing}}) | forced;

    logic [3:0] winner_lane;
    logic [5:0] winner_channel;
    logic [6:0] winner_tag;

    always_comb begin
        winner_lane = '0;
        winner_channel = '0;
        winner_tag = '0;
        for (int i = 0; i < LANES; i++) begin
            winner_lane = winner_lane | ({4{select[i]}} & 4'(i));
            winner_channel = winner_channel | ({6{select[i]}} & head_channel[6*i +: 6]);
            winner_tag = winner_tag | ({7{select[i]}} & tag[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deadlock <= 1'b0;
            drain <= 1'b0;
            popped <= '0;
            forced_choice <= '0;
            drain_lane <= '0;
            hit_valid <= 1'b0;
            hit_stale <= 1'b0;
            hit_lane <= '0;
            hit_channel <= '0;
            hit_tag <= '0;
        end else begin
            assert ((winner & (winner - 16'd1)) == 16'd0)
                else $error("more than one oldest head");
            assert (!deadlock || (winner == 16'd0 && head_valid != 16'd0))
                else $error("a head is oldest in a forced pop");
            assert ((forced & ~head_valid) == 16'd0)
                else $error("a forced pop of an empty head");
            assert (!(deadlock && drain))
                else $error("a breaker pop and a late pop in one cycle");
            deadlock <= no_oldest && !deadlock && !drain_next;
            drain <= drain_next;
            popped <= pop;
            forced_choice <= choice;
            drain_lane <= drain_choice;
            hit_valid <= |pop;
            hit_stale <= (pop & stale) != 16'd0;
            hit_lane <= winner_lane;
            hit_channel <= winner_channel;
            hit_tag <= winner_tag;
        end
    end

endmodule
