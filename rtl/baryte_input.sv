// Input unit of one lane
//
// The two lane pins are sampled by xing_clk and shifted in, and an alignment
// state machine finds the word boundary and the period count from the data.
// Every word that a locked lane completes is written to a held word register
// and announced by flipping a toggle. In core_clk the synchronized toggle
// qualifies the held word, which is captured as a one-cycle word event.
module baryte_input (
    input  wire        xing_clk,
    input  wire        xing_rst_n,
    input  wire        xing_hard_rst_n,
    input  wire [1:0]  pins,
    input  wire [2:0]  align_drop,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        core_hard_rst_n,
    input  wire        scan_en,
    output logic       event_valid,
    output logic [1:0] event_status,
    output logic [5:0] event_channel,
    output logic [6:0] event_tag,
    output logic [3:0] event_period,
    output logic [7:0] parity_errors,
    output logic [7:0] tag_errors
);

    localparam logic [1:0] STATUS_PARITY = 2'b00;
    localparam logic [1:0] STATUS_HIT    = 2'b01;
    localparam logic [1:0] STATUS_MARKER = 2'b10;
    localparam logic [1:0] STATUS_TAG    = 2'b11;

    // pin sampling and shift registers
    logic [1:0] pin_sample;
    logic [6:0] shift_high;
    logic [6:0] shift_low;

    always_ff @(posedge xing_clk or negedge xing_rst_n) begin
        if (!xing_rst_n) begin
            pin_sample <= 2'b00;
            shift_high <= 7'd0;
            shift_low  <= 7'd0;
        end else begin
            pin_sample <= pins;
            shift_high <= {shift_high[5:0], pin_sample[1]};
            shift_low  <= {shift_low[5:0], pin_sample[0]};
        end
    end

    // candidate word
    // The pin flops hold bits 8 and 0, so the word is complete in the crossing
    // after its last bit is sampled and is taken at the following edge.
    logic [15:0] word;
    logic [6:0]  word_tag;
    logic [3:0]  tag_period;
    logic        parity_ok;
    logic        is_hit;
    logic        is_marker;
    logic        parity_error;
    logic        word_good;
    logic [3:0]  word_period;

    assign word         = {shift_high, pin_sample[1], shift_low, pin_sample[0]};
    assign word_tag     = word[7:1];
    assign tag_period   = word_tag[6:3];
    assign parity_ok    = ^word;
    assign is_hit       = (word[15:14] == STATUS_HIT);
    assign is_marker    = (word[15:14] == STATUS_MARKER);
    assign parity_error = !parity_ok || !(is_hit || is_marker);
    assign word_good    = !parity_error && (is_hit || (word_tag[2:0] == 3'd0));
    assign word_period  = is_hit ? tag_period + 4'd1 : tag_period;

    // alignment state
    logic [2:0] bit_count;
    logic       locked;
    logic [2:0] run_length;
    logic [2:0] bad_run;
    logic [3:0] period_count;

    logic       word_end;
    logic [3:0] expected_period;
    logic       word_steps;
    logic       search_accept;
    logic       lock_now;
    logic [3:0] bad_run_next;
    logic [3:0] drop_limit;
    logic       drop_now;
    logic       slip;
    logic       word_event;

    assign word_end        = (bit_count == 3'd7);
    assign expected_period = period_count + 4'd1;
    assign word_steps      = word_good && (word_period == expected_period);
    assign search_accept   = word_good && ((run_length == 3'd0) || (word_period == expected_period));
    assign lock_now        = word_end && !locked && (run_length == 3'd7) && word_steps;
    assign bad_run_next    = {1'b0, bad_run} + 4'd1;
    assign drop_limit      = (align_drop == 3'd0) ? 4'd1 : {1'b0, align_drop};
    assign drop_now        = word_end && locked && !word_steps && (bad_run_next >= drop_limit);
    assign slip            = (word_end && !locked && !search_accept) || drop_now;
    assign word_event      = word_end && (locked || lock_now);

    // bit counter, held for one crossing to slip the boundary
    always_ff @(posedge xing_clk or negedge xing_rst_n) begin
        if (!xing_rst_n) begin
            bit_count <= 3'd0;
        end else if (!slip) begin
            bit_count <= bit_count + 3'd1;
        end
    end

    // search and lock
    always_ff @(posedge xing_clk or negedge xing_rst_n) begin
        if (!xing_rst_n) begin
            locked       <= 1'b0;
            run_length   <= 3'd0;
            bad_run      <= 3'd0;
            period_count <= 4'd0;
        end else if (word_end) begin
            if (locked) begin
                period_count <= expected_period;
                if (word_steps) begin
                    bad_run <= 3'd0;
                end else if (drop_now) begin
                    locked     <= 1'b0;
                    run_length <= 3'd0;
                    bad_run    <= 3'd0;
                end else begin
                    bad_run <= bad_run_next[2:0];
                end
            end else if (lock_now) begin
                locked       <= 1'b1;
                bad_run      <= 3'd0;
                period_count <= word_period;
            end else if (search_accept) begin
                run_length   <= run_length + 3'd1;
                period_count <= word_period;
            end else begin
                run_length <= 3'd0;
            end
        end
    end

    // held word and toggle
    // These are reset by rst_n alone, so a crossing soft reset never flips the
    // toggle and the core side sees no event from it.
    logic [1:0] held_status;
    logic [5:0] held_channel;
    logic [6:0] held_tag;
    logic [3:0] held_period;
    logic       held_toggle;
    logic [1:0] word_status;

    assign word_status = parity_error ? STATUS_PARITY : (word_steps ? word[15:14] : STATUS_TAG);

    logic       held_clk;

    baryte_clock_gate u_gate_held (
        .clk       (xing_clk),
        .enable    (word_event),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk or negedge xing_hard_rst_n) begin
        if (!xing_hard_rst_n) begin
            held_status  <= STATUS_PARITY;
            held_channel <= 6'd0;
            held_tag     <= 7'd0;
            held_period  <= 4'd0;
            held_toggle  <= 1'b0;
        end else begin
            held_status  <= word_status;
            held_channel <= word[13:8];
            held_tag     <= word_tag;
            held_period  <= expected_period;
            held_toggle  <= !held_toggle;
        end
    end

    // toggle into core_clk
    logic toggle_synced;
    logic toggle_last;
    logic toggle_change;

    baryte_sync #(
        .WIDTH (1)
    ) u_sync_toggle (
        .clk   (core_clk),
        .rst_n (core_hard_rst_n),
        .d     (held_toggle),
        .q     (toggle_synced)
    );

    // The last value follows the synchronizer in every cycle, during a core
    // reset too, so a toggle that stays at 1 across a core reset is no event.
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            toggle_last <= 1'b0;
        end else begin
            toggle_last <= toggle_synced;
        end
    end

    assign toggle_change = toggle_synced ^ toggle_last;

    // word event capture
    logic event_clk;

    baryte_clock_gate u_gate_event (
        .clk       (core_clk),
        .enable    (toggle_change),
        .scan_en   (scan_en),
        .gated_clk (event_clk)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= toggle_change;
        end
    end

    always_ff @(posedge event_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_status  <= STATUS_PARITY;
            event_channel <= 6'd0;
            event_tag     <= 7'd0;
            event_period  <= 4'd0;
        end else begin
            event_status  <= held_status;
            event_channel <= held_channel;
            event_tag     <= held_tag;
            event_period  <= held_period;
        end
    end

    // error counters
    // The gate opens only for an event that counts, so a saturated counter
    // sees no edge and the other counter adds zero.
    logic parity_event;
    logic tag_event;
    logic errors_enable;
    logic errors_clk;

    assign parity_event  = event_status == STATUS_PARITY;
    assign tag_event     = event_status == STATUS_TAG;
    assign errors_enable = event_valid && ((parity_event && parity_errors != 8'hff) || (tag_event && tag_errors != 8'hff));

    baryte_clock_gate u_gate_errors (
        .clk       (core_clk),
        .enable    (errors_enable),
        .scan_en   (scan_en),
        .gated_clk (errors_clk)
    );

    always_ff @(posedge errors_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            parity_errors <= 8'd0;
            tag_errors    <= 8'd0;
        end else begin
            parity_errors <= parity_errors + 8'(parity_event);
            tag_errors    <= tag_errors + 8'(tag_event);
        end
    end

endmodule
