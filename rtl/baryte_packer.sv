// Frame packer and double data rate output
//
// The first word event after reset sets a free-running group schedule of eight
// frames (24 cycles) a group, and later events are checked against it. Merged hits
// are stored by slot for the group being sent and for the next one, and each slot
// decision takes the stored hit or, if none is waiting, the hit arriving in that
// cycle. Each frame_d bit and frame_clk is the XOR of a rising-edge and a
// falling-edge register, and only one of the two changes at each edge, so the pins
// change only at their own edges and never glitch.
module baryte_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_rst_n,
    input  wire         scan_en,
    input  wire  [4:0]  group_offset,
    input  wire  [15:0] lane_event_valid,
    input  wire  [63:0] lane_event_period,
    input  wire         hit_valid,
    input  wire         hit_stale,
    input  wire  [3:0]  hit_lane,
    input  wire  [5:0]  hit_channel,
    // verilator lint_off UNUSEDSIGNAL
    // the crossing within the period plays no part in slot order
    input  wire  [6:0]  hit_tag,
    // verilator lint_on UNUSEDSIGNAL
    output wire  [12:0] frame_d,
    output wire         frame_clk,
    output logic [7:0]  late_hits,
    output logic [7:0]  excess_hits,
    output logic [7:0]  window_errors,
    output logic        schedule_set,
    output wire  [3:0]  send_group,
    output wire         group_tick
);

    localparam int LANES = 16;
    localparam int SLOTS = 16;

    // Frame divider. Slot 0 is launched at the end of phase 0, frame_clk rises at the
    // end of phase 1, slot 1 is launched on the falling edge inside phase 2 and
    // frame_clk falls on the falling edge inside phase 0.
    //
    // The divider and the output stage are cleared by frame_rst_n alone, so a core
    // reset, which comes from a register, lets the frame in progress finish. The
    // divider then waits in phase 0 while the core reset is held, and each rising
    // edge there launches an empty slot 0. A frame whose slot 1 falls in the reset
    // is not clocked, so its slot 0 never reaches the receiver.
    logic [1:0] frame_phase;

    always_ff @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            frame_phase <= 2'd0;
        end else if (frame_phase == 2'd2) begin
            frame_phase <= 2'd0;
        end else if (frame_phase == 2'd1 || rst_n) begin
            frame_phase <= frame_phase + 2'd1;
        end
    end

    // first word event
    logic       first_event;
    logic [3:0] first_period;

    assign first_event = !schedule_set && (lane_event_valid != 16'd0);

    always_comb begin
        first_period = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (lane_event_valid[l]) begin
                first_period = lane_event_period[4*l +: 4];
            end
        end
    end

    // Group schedule. start_count holds the cycles left until t + group_offset, where
    // t is the cycle of the first event, and the group starts on the first frame_clk
    // rising edge at or after that point, with its slot 0 decided one cycle earlier.
    logic       running;
    logic [4:0] start_count;
    logic [3:0] active_group;
    logic [2:0] frame_index;
    logic       start_now;
    logic       decide_slot0;
    logic       decide_slot1;
    logic       group_end;
    logic [3:0] next_slot;

    assign start_now = schedule_set && !running && frame_phase == 2'd0 && start_count <= 5'd2;
    assign decide_slot0 = frame_phase == 2'd0 && (running || start_now);
    assign decide_slot1 = frame_phase == 2'd1 && running;
    assign group_end = decide_slot1 && frame_index == 3'd7;
    assign next_slot = {frame_index, decide_slot1};
    assign send_group = active_group;
    assign group_tick = group_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            schedule_set <= 1'b0;
            running <= 1'b0;
            start_count <= '0;
            active_group <= '0;
            frame_index <= '0;
        end else begin
            if (first_event) begin
                schedule_set <= 1'b1;
                active_group <= first_period - 4'd1;
                start_count <= (group_offset == 5'd0) ? 5'd0 : group_offset - 5'd1;
            end else if (!running && start_count != 5'd0) begin
                start_count <= start_count - 5'd1;
            end
            if (start_now) begin
                running <= 1'b1;
            end
            if (decide_slot1) begin
                frame_index <= frame_index + 3'd1;
            end
            if (group_end) begin
                active_group <= active_group + 4'd1;
            end
        end
    end

    // Hit sorting. A hit for the group being sent takes the next slot that is neither
    // filled nor decided, and a hit for the next group the next free slot of that
    // group. The next group's slots move to the group being sent at the group end.
    logic [9:0]       hit_address;
    logic             hit_active;
    logic             hit_waiting;
    logic             hit_late;
    logic [4:0]       active_position;
    logic             active_excess;
    logic             waiting_excess;
    logic             active_accept;
    logic             waiting_accept;
    logic [SLOTS-1:0] active_write;
    logic [SLOTS-1:0] waiting_write;

    logic [4:0]       active_fill;
    logic [4:0]       waiting_fill;
    logic [9:0]       active_address [SLOTS];
    logic [9:0]       waiting_address [SLOTS];

    assign hit_address = {hit_lane, hit_channel};
    assign hit_active = hit_valid && !hit_stale && schedule_set && hit_tag[6:3] == active_group;
    assign hit_waiting = hit_valid && !hit_stale && schedule_set && hit_tag[6:3] == active_group + 4'd1;
    assign hit_late = hit_valid && !hit_active && !hit_waiting;
    assign active_position = (active_fill > {1'b0, next_slot}) ? active_fill : {1'b0, next_slot};
    assign active_excess = hit_active && active_position == 5'd16;
    assign waiting_excess = hit_waiting && waiting_fill == 5'd16;
    assign active_accept = hit_active && !active_excess;
    assign waiting_accept = hit_waiting && !waiting_excess;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            active_write[s] = active_accept && active_position[3:0] == 4'(s);
            waiting_write[s] = waiting_accept && waiting_fill[3:0] == 4'(s);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_fill <= '0;
            waiting_fill <= '0;
        end else begin
            if (group_end) begin
                active_fill <= waiting_accept ? waiting_fill + 5'd1 : waiting_fill;
                waiting_fill <= '0;
            end else begin
                if (active_accept) begin
                    active_fill <= active_position + 5'd1;
                end
                if (waiting_accept) begin
                    waiting_fill <= waiting_fill + 5'd1;
                end
            end
        end
    end

    // Slot addresses, a gate for each slot of each group. The merged hit is
    // registered, so these enables do not wait for the merge's pop.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic       active_clk;
        logic       waiting_clk;
        logic [9:0] active;
        logic [9:0] waiting;

        baryte_clock_gate u_gate_active (
            .clk       (clk),
            .enable    (group_end || active_write[slot]),
            .scan_en   (scan_en),
            .gated_clk (active_clk)
        );

        baryte_clock_gate u_gate_waiting (
            .clk       (clk),
            .enable    (waiting_write[slot]),
            .scan_en   (scan_en),
            .gated_clk (waiting_clk)
        );

        always_ff @(posedge active_clk or negedge rst_n) begin
            if (!rst_n) begin
                active <= '0;
            end else if (group_end && !waiting_write[slot]) begin
                active <= waiting_address[slot];
            end else begin
                active <= hit_address;
            end
        end

        always_ff @(posedge waiting_clk or negedge rst_n) begin
            if (!rst_n) begin
                waiting <= '0;
            end else begin
                waiting <= hit_address;
            end
        end

        assign active_address[slot] = active;
        assign waiting_address[slot] = waiting;
    end

    // slot decision
    logic        slot_stored;
    logic        slot_bypass;
    logic [9:0]  slot_address;
    logic        slot_group_start;
    logic [12:1] slot_body;
    logic [12:0] slot_word;
    logic [12:0] slot0_word;
    logic [12:0] slot1_word;

    assign slot_stored = active_fill > {1'b0, next_slot};
    assign slot_bypass = hit_active && !slot_stored;
    assign slot_address = slot_stored ? active_address[next_slot] : hit_address;
    assign slot_group_start = frame_index == 3'd0;

    assign slot_body[12] = slot_stored || slot_bypass;
    assign slot_body[11:2] = slot_body[12] ? slot_address : 10'd0;
    assign slot_body[1] = slot_group_start;
    assign slot_word = {slot_body, ^slot_body};

    assign slot0_word = decide_slot0 ? slot_word : 13'd0;

    always_ff @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            slot1_word <= '0;
        end else if (frame_phase == 2'd1) begin
            slot1_word <= decide_slot1 ? slot_word : 13'd0;
        end
    end

    // Output stage. The pin value is launch_rise ^ launch_fall, so each register
    // loads the new value XORed with the other one, which is stable at that edge.
    logic [12:0] launch_rise;
    logic [12:0] launch_fall;
    logic        clock_rise;
    logic        clock_fall;

    // The output multicycle paths hold only if each register changes at its own edge
    // of the frame. The previous values and phases serve the assertions alone, and
    // synthesis drops them with the assertions. A register that differs from its
    // previous value changed at the last edge of its clock, and the phase recorded
    // there is the one that edge ended or lay inside.
    logic [12:0] previous_launch_rise;
    logic [12:0] previous_launch_fall;
    logic        previous_clock_rise;
    logic        previous_clock_fall;
    logic [1:0]  previous_rise_phase;
    logic [1:0]  previous_fall_phase;

    always_ff @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            launch_rise <= '0;
            clock_rise <= 1'b0;
            previous_launch_rise <= '0;
            previous_clock_rise <= 1'b0;
            previous_rise_phase <= 2'd0;
        end else begin
            assert (launch_rise == previous_launch_rise || previous_rise_phase == 2'd0)
                else $error("launch_rise changed at a rising edge that did not end frame phase 0");
            assert (clock_rise == previous_clock_rise || previous_rise_phase == 2'd1)
                else $error("clock_rise changed at a rising edge that did not end frame phase 1");
            previous_launch_rise <= launch_rise;
            previous_clock_rise <= clock_rise;
            previous_rise_phase <= frame_phase;
            if (frame_phase == 2'd0) begin
                launch_rise <= slot0_word ^ launch_fall;
            end
            if (frame_phase == 2'd1 && rst_n) begin
                clock_rise <= !clock_fall;
            end
        end
    end

    always_ff @(negedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            launch_fall <= '0;
            clock_fall <= 1'b0;
            previous_launch_fall <= '0;
            previous_clock_fall <= 1'b0;
            previous_fall_phase <= 2'd0;
        end else begin
            assert (launch_fall == previous_launch_fall || previous_fall_phase == 2'd2)
                else $error("launch_fall changed at a falling edge outside frame phase 2");
            assert (clock_fall == previous_clock_fall || previous_fall_phase == 2'd0)
                else $error("clock_fall changed at a falling edge outside frame phase 0");
            previous_launch_fall <= launch_fall;
            previous_clock_fall <= clock_fall;
            previous_fall_phase <= frame_phase;
            if (frame_phase == 2'd2) begin
                launch_fall <= slot1_word ^ launch_rise;
            end
            if (frame_phase == 2'd0) begin
                clock_fall <= clock_rise;
            end
        end
    end

    assign frame_d = launch_rise ^ launch_fall;
    assign frame_clk = clock_rise ^ clock_fall;

    // Window check. window_position is the cycle within the 24-cycle window centred
    // on the expected arrival of expected_period, 12 at the first event.
    logic [4:0]       window_position;
    logic [3:0]       expected_period;
    logic [LANES-1:0] window_miss;
    logic [4:0]       window_miss_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_position <= '0;
            expected_period <= '0;
        end else if (first_event) begin
            window_position <= 5'd13;
            expected_period <= first_period;
        end else if (schedule_set) begin
            if (window_position == 5'd23) begin
                window_position <= 5'd0;
                expected_period <= expected_period + 4'd1;
            end else begin
                window_position <= window_position + 5'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_miss <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                window_miss[l] <= schedule_set && lane_event_valid[l] && lane_event_period[4*l +: 4] != expected_period;
            end
        end
    end

    always_comb begin
        window_miss_count = '0;
        for (int l = 0; l < LANES; l++) begin
            window_miss_count = window_miss_count + {4'd0, window_miss[l]};
        end
    end

    // counters
    logic [8:0] window_sum;

    assign window_sum = {1'b0, window_errors} + {4'd0, window_miss_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_hits <= '0;
            excess_hits <= '0;
            window_errors <= '0;
        end else begin
            if (hit_late && late_hits != 8'hff) begin
                late_hits <= late_hits + 8'd1;
            end
            if ((active_excess || waiting_excess) && excess_hits != 8'hff) begin
                excess_hits <= excess_hits + 8'd1;
            end
            window_errors <= window_sum[8] ? 8'hff : window_sum[7:0];
        end
    end

endmodule
