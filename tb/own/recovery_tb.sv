// Merge recovery runs: every hit in its own frame group, in merge order and within the latency bound
`timescale 1ns / 1ps

module recovery_tb;

    localparam int PERIODS = 1024;
    localparam int OPS = 64;
    localparam int CHAIN = 450;
    localparam int LANES = 16;

    localparam int OP_SHIFT = 1;
    localparam int OP_LOAD = 2;
    localparam int OP_READ = 4;
    localparam int OP_RSTN = 6;
    localparam int OP_HITS = 9;
    localparam int OP_WINDOW = 11;
    localparam int OP_END = 15;

    // A lone hit leaves at most 8 crossings after its last pin bit, and slot i of a
    // group is sampled 1.5 i core cycles after slot 0.
    localparam real BOUND_CROSSINGS = 8.0;
    localparam real SLOT_CROSSINGS = 0.5;

    // pins
    // rst_n starts high so that its fall at time 0 is an edge.
    logic [31:0] lane_d;
    wire [12:0] frame_d;
    wire frame_clk;
    logic core_clk = 1'b0;
    logic xing_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_din;
    wire ring_dout;
    logic ring_load;

    baryte_chip dut (
        .lane_d(lane_d),
        .frame_d(frame_d),
        .frame_clk(frame_clk),
        .core_clk(core_clk),
        .xing_clk(xing_clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_din(ring_din),
        .ring_dout(ring_dout),
        .ring_load(ring_load),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .bist_mode(1'b0)
    );

    // run data
    logic [319:0] stimulus [0:PERIODS-1];
    logic [119:0] script [0:OPS-1];
    string episode;
    real core_ns = 8.3167;
    real start_ns = 20.0;
    int errors;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endtask

    // clocks
    longint cycle = -1;

    initial begin
        #(start_ns);
        forever begin
            cycle = cycle + 1;
            core_clk = 1;
            #(start_ns + (real'(cycle) + 0.5) * core_ns - $realtime);
            core_clk = 0;
            #(start_ns + real'(cycle + 1) * core_ns - $realtime);
        end
    end

    always @(posedge core_clk) begin
        if (cycle % 3 == 0) begin
            #(0.3 * core_ns);
            xing_clk = 1;
        end
    end

    always @(negedge core_clk) begin
        if (cycle % 3 == 1) begin
            #(0.3 * core_ns);
            xing_clk = 0;
        end
    end

    always begin
        #50.0;
        ring_clk = 1;
        #50.0;
        ring_clk = 0;
    end

    // lane pins, one bit per pin and crossing, most significant bit first
    longint crossing = 0;
    int current_period = 0;
    real word_end [0:PERIODS-1];

    always @(negedge xing_clk) begin
        int period;
        period = int'(crossing / 8) < PERIODS ? int'(crossing / 8) : PERIODS - 1;
        for (int lane = 0; lane < LANES; lane++) begin
            longint shifted;
            logic [15:0] word;
            shifted = crossing - longint'(stimulus[period][256 + 4*lane +: 4]);
            word = '0;
            if (shifted >= 0 && shifted / 8 < PERIODS) begin
                word = stimulus[int'(shifted / 8)][16*lane +: 16];
            end
            lane_d[2*lane+1] <= shifted < 0 ? 1'b0 : word[15 - int'(shifted % 8)];
            lane_d[2*lane] <= shifted < 0 ? 1'b0 : word[7 - int'(shifted % 8)];
        end
        crossing = crossing + 1;
        current_period = int'(crossing / 8);
    end

    // time of the crossing edge that samples the last bit of each period's words
    always @(posedge xing_clk) begin
        longint sampled;
        sampled = crossing - 1;
        if (sampled >= 0 && sampled % 8 == 7 && sampled / 8 < PERIODS) begin
            word_end[int'(sampled / 8)] = $realtime;
        end
    end

    function automatic real place_time(int period);
        return start_ns + real'(24 * period + 36) * core_ns + 0.5 * core_ns;
    endfunction

    // hits sent at the pins
    // Every good hit word is a hit sent. Its tag period is taken nearest the period
    // before the word's own, so a chip that runs ahead keeps its own period.
    logic sent [0:PERIODS-1][LANES];
    logic [5:0] sent_channel [0:PERIODS-1][LANES];
    logic [6:0] sent_tag [0:PERIODS-1][LANES];
    int sent_tag_period [0:PERIODS-1][LANES];
    logic taken [0:PERIODS-1][LANES];
    real taken_latency [0:PERIODS-1][LANES];
    real taken_bound [0:PERIODS-1][LANES];
    int first_off_schedule;

    task automatic read_hits();
        first_off_schedule = PERIODS;
        for (int period = 0; period < PERIODS; period++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                logic [15:0] word;
                int offset;
                word = stimulus[period][16*lane +: 16];
                sent[period][lane] = word[15:14] == 2'b01 && ^word == 1'b1;
                sent_channel[period][lane] = word[13:8];
                sent_tag[period][lane] = word[7:1];
                offset = (int'(word[7:4]) - (period - 1)) % 16;
                if (offset < 0) begin
                    offset += 16;
                end
                if (offset >= 8) begin
                    offset -= 16;
                end
                sent_tag_period[period][lane] = period - 1 + offset;
                taken[period][lane] = 0;
                if (sent[period][lane] && offset != 0 && period < first_off_schedule) begin
                    first_off_schedule = period;
                end
            end
        end
    endtask

    // frame groups at the receiver
    // A group is labelled with the period whose words ended 16 to 24 core cycles
    // before its start, around the 18 to 22 of the latency budget.
    logic [12:0] slot0;
    real rise_time;
    logic group_open;
    int group_frames;
    int group_label;
    int last_label = -1;
    logic [12:0] group_slots [0:15];
    real slot_times [0:15];
    int groups_seen;
    int wrong_group;
    int turns_late;
    logic [LANES-1:0] wrong_lanes;
    int notes;
    real worst_wrong;
    int order_faults [0:PERIODS-1];
    string order_notes [$];
    int order_note_groups [$];

    always @(posedge frame_clk) begin
        slot0 = frame_d;
        rise_time = $realtime;
    end

    always @(negedge frame_clk) begin
        if (rst_n) begin
            take_frame(slot0, frame_d);
        end
    end

    task automatic take_frame(input logic [12:0] first, input logic [12:0] second);
        if (first[1] || second[1]) begin
            if (first[1] !== second[1]) begin
                fail($sformatf("group start in one slot only: %h %h", first, second));
            end
            if (group_open) begin
                fail($sformatf("group %0d restarted after %0d frames", group_label, group_frames));
            end
            open_group();
        end
        if (!group_open) begin
            if (first[12] || second[12]) begin
                fail($sformatf("hit outside any frame group: %h %h", first, second));
            end
            return;
        end
        group_slots[2*group_frames] = first;
        group_slots[2*group_frames+1] = second;
        slot_times[2*group_frames] = rise_time;
        slot_times[2*group_frames+1] = $realtime;
        group_frames++;
        if (group_frames == 8) begin
            close_group();
        end
    endtask

    task automatic open_group();
        group_label = -1;
        for (int period = current_period; period >= 0 && period > current_period - 4; period--) begin
            real delta;
            delta = (rise_time - word_end[period]) / core_ns;
            if (word_end[period] > 0.0 && delta >= 16.0 && delta <= 24.0) begin
                group_label = period - 1;
            end
        end
        if (group_label < 0) begin
            fail("frame group starts off the word schedule");
        end else if (last_label >= 0 && group_label != last_label + 1) begin
            fail($sformatf("group %0d follows group %0d", group_label, last_label));
        end
        last_label = group_label;
        group_open = group_label >= 0;
        group_frames = 0;
        groups_seen++;
    endtask

    // Channels step with the period, so lane and channel name one hit over 64 periods.
    // The hits that leave in their own group must leave in merge order, oldest tag
    // first and the lower lane first on equal tags, since a hit that arrives while
    // its group is being sent takes a slot after every slot already filled.
    task automatic close_group();
        int previous_slot;
        int previous_lane;
        logic [6:0] previous_tag;
        previous_slot = -1;
        previous_lane = 0;
        previous_tag = '0;
        for (int slot = 0; slot < 16; slot++) begin
            logic [12:0] value;
            int lane;
            int found;
            value = group_slots[slot];
            if (!value[12]) begin
                continue;
            end
            lane = int'(value[11:8]);
            found = -1;
            for (int period = group_label + 8; period > group_label - 55; period--) begin
                if (period >= 0 && period < PERIODS && found < 0 && sent[period][lane] && !taken[period][lane]
                        && sent_channel[period][lane] == value[7:2]) begin
                    found = period;
                end
            end
            if (found < 0) begin
                fail($sformatf("group %0d slot %0d holds lane %0d channel %0d, never sent or sent twice",
                               group_label, slot, lane, value[7:2]));
            end else begin
                int tag_period;
                real latency;
                tag_period = sent_tag_period[found][lane];
                latency = (slot_times[slot] - word_end[found]) / (3.0 * core_ns);
                taken[found][lane] = 1;
                taken_latency[found][lane] = latency;
                taken_bound[found][lane] = BOUND_CROSSINGS + SLOT_CROSSINGS * real'(slot);
                if (tag_period != group_label) begin
                    wrong_group++;
                    wrong_lanes[lane] = 1;
                    if ((group_label - tag_period) % 16 == 0) begin
                        turns_late++;
                    end
                    if (latency > worst_wrong) begin
                        worst_wrong = latency;
                    end
                    if (wrong_group <= notes) begin
                        $display("note: lane %0d channel %0d of tag period %0d left in group %0d, %0.1f crossings after its last pin bit",
                                 lane, value[7:2], tag_period, group_label, latency);
                    end
                end else begin
                    logic [6:0] tag;
                    tag = sent_tag[found][lane];
                    if (previous_slot >= 0 && (tag[2:0] < previous_tag[2:0]
                            || (tag[2:0] == previous_tag[2:0] && lane < previous_lane))) begin
                        string note;
                        note = $sformatf("note: group %0d slot %0d holds lane %0d tag %0d after lane %0d tag %0d in slot %0d",
                                         group_label, slot, lane, tag, previous_lane, previous_tag, previous_slot);
                        order_faults[group_label]++;
                        order_notes.push_back(note);
                        order_note_groups.push_back(group_label);
                    end
                    previous_slot = slot;
                    previous_lane = lane;
                    previous_tag = tag;
                end
            end
        end
        group_open = 0;
    endtask

    // check windows, by the period in which a hit is sent
    int window_reference [0:1];
    int window_first [0:1];
    int window_last [0:1];
    string window_names [0:1] = '{"before the fault", "after the drain"};
    int windows;
    logic read_done;

    // Returns the verdict of one window and prints its figures.
    function automatic logic judge_window(int which);
        int count;
        int delivered;
        int late;
        real worst;
        logic [LANES-1:0] missing_lanes;
        count = 0;
        delivered = 0;
        late = 0;
        worst = 0.0;
        missing_lanes = '0;
        for (int period = window_first[which]; period < window_last[which]; period++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (!sent[period][lane]) begin
                    continue;
                end
                count++;
                if (!taken[period][lane]) begin
                    if (count - delivered <= notes) begin
                        $display("note: lane %0d channel %0d of period %0d never left",
                                 lane, sent_channel[period][lane], period);
                    end
                    missing_lanes[lane] = 1;
                    continue;
                end
                delivered++;
                if (taken_latency[period][lane] > taken_bound[period][lane]) begin
                    late++;
                end
                if (taken_latency[period][lane] > worst) begin
                    worst = taken_latency[period][lane];
                end
            end
        end
        $display("%s %s, periods %0d to %0d: %0d hits sent, %0d left, %0d later than the bound, worst %0.2f crossings, %0d lanes lost hits",
                 episode, window_names[which], window_first[which], window_last[which] - 1, count, delivered, late, worst,
                 $countones(missing_lanes));
        return late == 0 && delivered > 0 && delivered == count;
    endfunction

    // register ring
    // The chain shifts on every ring_clk edge without a load, so each load follows a
    // whole pass that puts the configuration back in place.
    logic [47:0] config_shifted;
    logic [CHAIN-1:0] readout;

    task automatic ring_pass(output logic [CHAIN-1:0] data_out);
        logic [CHAIN-1:0] data_in;
        data_in = '0;
        data_in[47:0] = config_shifted;
        for (int index = 0; index < CHAIN; index++) begin
            @(negedge ring_clk);
            ring_load = 0;
            data_out[index] = ring_dout;
            ring_din = data_in[index];
        end
        @(negedge ring_clk);
        ring_load = 1;
    endtask

    task automatic ring_start(input real target);
        if (target - $realtime < real'(CHAIN + 2) * 100.0) begin
            fail("script late: ring load");
        end else begin
            #(target - $realtime - real'(CHAIN + 2) * 100.0);
        end
    endtask

    function automatic int field(int lsb, int width);
        int value;
        value = 0;
        for (int index = 0; index < width; index++) begin
            value |= int'(readout[lsb + index]) << index;
        end
        return value;
    endfunction

    // Hits that the core took must have left or be counted in a drop counter.
    int hits_low;
    int hits_high;

    function automatic logic judge_balance();
        int delivered;
        int dropped;
        int late;
        logic saturated;
        delivered = 0;
        for (int period = 0; period < PERIODS; period++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                delivered += int'(taken[period][lane]);
            end
        end
        late = field(416, 8);
        dropped = late + field(424, 8);
        saturated = late == 255 || field(424, 8) == 255;
        for (int group = 0; group < 4; group++) begin
            for (int offset = 0; offset < 24; offset += 8) begin
                dropped += field(320 + 24 * group + offset, 8);
                saturated |= field(320 + 24 * group + offset, 8) == 255;
            end
        end
        $display("%s ring readout: late_hits %0d, excess_hits %0d, all drops %0d, window_errors %0d",
                 episode, late, field(424, 8), dropped, field(432, 8));
        if (saturated) begin
            $display("%s a drop counter saturated, so only the upper bound is checked", episode);
        end
        $display("%s the core took %0d to %0d hits, %0d left and %0d were counted dropped",
                 episode, hits_low, hits_high, delivered, dropped);
        if (saturated) begin
            return delivered + dropped <= hits_high;
        end
        return delivered + dropped >= hits_low && delivered + dropped <= hits_high;
    endfunction

    // The breaker pops without waiting for horizons and takes the lowest lane of the
    // oldest period, so while it may act a group promises no order. We allow that
    // from the first hit sent off its chip's schedule up to the checked window.
    function automatic int judge_order();
        int faults;
        int groups;
        int free_faults;
        int free_first;
        int free_last;
        int shown;
        free_first = first_off_schedule - 1;
        free_last = window_first[1] - 2;
        faults = 0;
        groups = 0;
        free_faults = 0;
        for (int group = 0; group < PERIODS; group++) begin
            if (group >= free_first && group <= free_last) begin
                free_faults += order_faults[group];
            end else begin
                faults += order_faults[group];
                groups += int'(order_faults[group] > 0);
            end
        end
        shown = 0;
        foreach (order_notes[index]) begin
            if ((order_note_groups[index] < free_first || order_note_groups[index] > free_last) && shown < notes) begin
                $display("%s", order_notes[index]);
                shown++;
            end
        end
        $display("%s %0d hits left after a younger hit, or a higher lane's of equal tag, of their group, in %0d groups",
                 episode, faults, groups);
        if (free_first <= free_last) begin
            $display("%s groups %0d to %0d, where the breaker may act, not judged: %0d hits out of merge order",
                     episode, free_first, free_last, free_faults);
        end
        return faults;
    endfunction

    // script
    task automatic run_script();
        for (int index = 0; index < OPS; index++) begin
            logic [119:0] line;
            int period;
            int code;
            logic [63:0] a;
            logic [31:0] b;
            line = script[index];
            period = int'(line[119:104]);
            code = int'(line[103:96]);
            a = line[95:32];
            b = line[31:0];
            case (code)
                OP_SHIFT: begin
                    config_shifted = a[47:0];
                end
                OP_LOAD: begin
                    logic [CHAIN-1:0] ignored;
                    ring_start(place_time(period));
                    ring_pass(ignored);
                    @(negedge ring_clk);
                    ring_load = 0;
                end
                OP_READ: begin
                    logic [CHAIN-1:0] ignored;
                    ring_start(place_time(period));
                    ring_pass(ignored);
                    ring_pass(ignored);
                    ring_pass(readout);
                    ring_load = 0;
                    read_done = 1;
                end
                OP_HITS: begin
                    hits_low = int'(a);
                    hits_high = int'(b);
                end
                OP_RSTN: begin
                    wait (current_period >= period);
                    #(place_time(period) - $realtime);
                    rst_n = 0;
                    #(place_time(period + int'(a)) - $realtime);
                    rst_n = 1;
                end
                OP_WINDOW: begin
                    if (windows < 2) begin
                        window_reference[windows] = period;
                        window_first[windows] = int'(a);
                        window_last[windows] = int'(b);
                    end
                    windows++;
                end
                OP_END: begin
                    wait (current_period >= period);
                    finish_run();
                    return;
                end
                default: begin
                    fail($sformatf("unknown script operation %0d", code));
                    finish_run();
                    return;
                end
            endcase
        end
        fail("script without an end");
        finish_run();
    endtask

    task automatic finish_run();
        logic fault_free;
        logic recovered;
        logic balanced;
        int out_of_order;
        if (windows != 2) begin
            fail($sformatf("%0d check windows in the script, not 2", windows));
        end
        fault_free = judge_window(0);
        recovered = judge_window(1);
        balanced = read_done && judge_balance();
        $display("%s fault from period %0d, cleared in period %0d, %0d frame groups seen",
                 episode, window_reference[0], window_reference[1], groups_seen);
        $display("%s %0d hits left outside their own group on %0d lanes, %0d of them a whole number of tag turns late, worst %0.1f crossings",
                 episode, wrong_group, $countones(wrong_lanes), turns_late, worst_wrong);
        out_of_order = judge_order();
        if (fault_free && recovered && balanced && wrong_group == 0 && out_of_order == 0 && errors == 0) begin
            $display("RECOVERY %s PASS", episode);
        end else begin
            string causes;
            causes = $sformatf("%0d hits outside their own group (%0d a tag turn late), %0d out of merge order",
                               wrong_group, turns_late, out_of_order);
            if (!recovered) begin
                causes = {causes, ", late or lost hits after the drain allowance"};
            end
            if (!fault_free) begin
                causes = {causes, ", late or lost hits before the fault"};
            end
            if (!balanced) begin
                causes = {causes, ", hits neither sent nor counted"};
            end
            if (errors != 0) begin
                causes = {causes, $sformatf(", %0d errors", errors)};
            end
            $display("RECOVERY %s FAIL: %s", episode, causes);
        end
        $finish;
    endtask

    initial begin
        string path;
        if (!$value$plusargs("episode=%s", episode)) begin
            episode = "case_a";
        end
        if (!$value$plusargs("notes=%d", notes)) begin
            notes = 5;
        end
        if (!$value$plusargs("cases=%s", path)) begin
            path = ".";
        end
        errors = 0;
        windows = 0;
        read_done = 0;
        hits_low = -1;
        hits_high = -1;
        groups_seen = 0;
        wrong_group = 0;
        turns_late = 0;
        wrong_lanes = '0;
        worst_wrong = 0.0;
        for (int period = 0; period < PERIODS; period++) begin
            order_faults[period] = 0;
        end
        group_open = 0;
        config_shifted = '0;
        for (int period = 0; period < PERIODS; period++) begin
            stimulus[period] = '0;
            word_end[period] = 0.0;
        end
        for (int index = 0; index < OPS; index++) begin
            script[index] = '0;
        end
        lane_d = '0;
        rst_n = 0;
        ring_din = 0;
        ring_load = 0;
        $readmemh({path, "/", episode, ".stim"}, stimulus);
        $readmemh({path, "/", episode, ".script"}, script);
        read_hits();
        fork
            run_script();
            begin
                #(real'(PERIODS) * 24.0 * core_ns);
                fail($sformatf("run still going in period %0d", current_period));
                finish_run();
            end
        join_none
    end

endmodule
