// Four-state run of the chip RTL: no unknown control output after reset
`timescale 1ns / 1ps

module four_state_tb;

    localparam real CORE_NS = 8.3167;
    localparam real RING_NS = 100.0;
    localparam int CHAIN = 450;
    localparam int REPORT_LIMIT = 10;
    localparam int BIST_TIMEOUT = 5000;
    localparam logic [47:0] CONFIG_RESET = {3'd4, 14'd255, 16'd1024, 5'd13, 8'd27, 2'b00};

    logic [31:0] lane_d;
    wire  [12:0] frame_d;
    wire         frame_clk;
    logic        core_clk;
    logic        xing_clk;
    logic        ring_clk;
    logic        rst_n;
    logic        ring_din;
    wire         ring_dout;
    logic        ring_load;
    logic        test_mode;
    logic        scan_en;
    logic        bist_mode;

    baryte_chip dut (
        .lane_d    (lane_d),
        .frame_d   (frame_d),
        .frame_clk (frame_clk),
        .core_clk  (core_clk),
        .xing_clk  (xing_clk),
        .ring_clk  (ring_clk),
        .rst_n     (rst_n),
        .ring_din  (ring_din),
        .ring_dout (ring_dout),
        .ring_load (ring_load),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .bist_mode (bist_mode)
    );

    // clocks
    // xing_clk rises a third of a core cycle after every third core_clk rise
    // and stays high for one and a half core cycles, as in the system.
    integer core_cycle = 0;

    // Clocks stay unknown for the first nanosecond, so that no process sees a
    // falling clock edge at time zero ahead of the reset.
    initial begin
        #1.0 core_clk = 1'b0;
        forever begin
            #(CORE_NS / 2.0) core_clk = 1'b1;
            #(CORE_NS / 2.0) core_clk = 1'b0;
        end
    end

    initial begin
        #1.0 xing_clk = 1'b0;
    end

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (core_cycle % 3 == 0) begin
            xing_clk <= #(0.3 * CORE_NS) 1'b1;
            xing_clk <= #(1.8 * CORE_NS) 1'b0;
        end
    end

    // Every ring_clk edge without a load shifts the chain, so the ring clock
    // runs only in reset and for each access, and each access ends on a whole
    // pass that puts the configuration back in place.
    reg ring_run = 1'b1;

    initial begin
        #1.0 ring_clk = 1'b0;
        forever begin
            #(RING_NS / 2.0) ring_clk = ring_run;
            #(RING_NS / 2.0) ring_clk = 1'b0;
        end
    end

    // lane words
    // Every lane reports a hit in every word period, but lanes 14 and 15 send
    // a time marker in every fourth period, so both word types pass.
    integer crossing = 0;

    function automatic [15:0] lane_word(input integer period, input integer lane);
        reg [1:0] kind;
        reg [5:0] channel;
        reg [6:0] tag;
        reg [15:0] word;
        begin
            if (lane >= 14 && period % 4 == 0) begin
                kind = 2'b10;
                channel = 6'd0;
                tag = 7'((8 * period) % 128);
            end else begin
                kind = 2'b01;
                channel = 6'((7 * lane + 3 * period) % 64);
                tag = 7'((8 * (period - 1) + (lane + period) % 8 + 128) % 128);
            end
            word = {kind, channel, tag, 1'b0};
            word[0] = ~^word[15:1];
            lane_word = word;
        end
    endfunction

    always @(negedge xing_clk) begin
        integer lane;
        reg [15:0] word;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            word = lane_word(crossing / 8, lane);
            lane_d[2*lane+1] <= word[15 - crossing % 8];
            lane_d[2*lane] <= word[7 - crossing % 8];
        end
        crossing = crossing + 1;
    end

    // unknown values
    // Checks start once rst_n has been low for two ring_clk cycles, when every
    // domain has seen its reset, and run through reset, BIST and traffic alike.
    reg     armed = 1'b0;
    integer failures = 0;
    integer reported = 0;
    integer checks = 0;
    integer valid_slots = 0;
    integer frame_clk_rises = 0;

    task automatic fail(input string message);
        begin
            failures = failures + 1;
            if (reported < REPORT_LIMIT) begin
                $display("FAIL at %0.3f ns: %0s", $realtime, message);
                reported = reported + 1;
            end
        end
    endtask

    task automatic check_outputs;
        begin
            checks = checks + 1;
            if ($isunknown(frame_d)) begin
                fail($sformatf("frame_d %b", frame_d));
            end
            if ($isunknown(frame_clk)) begin
                fail($sformatf("frame_clk %b", frame_clk));
            end
            if ($isunknown(ring_dout)) begin
                fail($sformatf("ring_dout %b", ring_dout));
            end
        end
    endtask

    // gated clocks and unit controls
    // The gate list is written from a compile of the chip, so a new gate is
    // checked without an edit here. A gated clock can be unknown only while its
    // clock is high, so it is sampled 1 ns after each rising edge. Both checks
    // run from the end of the first reset.
    `include "four_state_gates.svh"

    reg controls_armed = 1'b0;

    wire [5:0]  domain_resets = {dut.u_core.core_hard_rst_n, dut.u_core.xing_hard_rst_n, dut.u_core.ring_rst_n,
                                 dut.u_core.core_rst_n, dut.u_core.xing_rst_n, dut.u_core.functional_hold};
    wire [47:0] lane_events = {dut.u_core.lane_event_valid, dut.u_core.queue_event_valid, dut.u_core.push_valid};
    wire [79:0] lane_heads = {dut.u_core.head_valid, dut.u_core.horizon_valid, dut.u_core.refill_horizon_valid,
                              dut.u_core.live, dut.u_core.horizon_hold};
    wire [47:0] head_free = dut.u_core.head_free;
    wire [16:0] merge_pops = {dut.u_core.pop, dut.u_core.hit_valid};
    wire [4:0]  bist_controls = {dut.u_core.bist_en, dut.u_core.bist_read, dut.u_core.bist_write,
                                 dut.u_core.bist_clear, dut.u_core.bist_done};

    task automatic check_controls;
        begin
            if ($isunknown(domain_resets)) begin
                fail($sformatf("domain resets %b (core, xing, ring hard, core, xing, functional hold)", domain_resets));
            end
            if ($isunknown(lane_events)) begin
                fail($sformatf("lane events, queue events and pushes %h", lane_events));
            end
            if ($isunknown(lane_heads) || $isunknown(head_free)) begin
                fail($sformatf("head valid, horizon valid, refill horizon valid, live and hold %h, free %h",
                               lane_heads, head_free));
            end
            if ($isunknown(merge_pops)) begin
                fail($sformatf("pops and merged hit valid %h", merge_pops));
            end
            if ($isunknown(bist_controls)) begin
                fail($sformatf("BIST enable, read, write, clear and done %b", bist_controls));
            end
        end
    endtask

    always @(posedge rst_n) begin
        controls_armed = 1'b1;
    end

    always @(posedge core_clk) begin
        #1.0;
        if (controls_armed) begin
            check_gated_clocks();
            check_controls();
        end
    end

    always @(posedge xing_clk) begin
        #1.0;
        if (controls_armed) begin
            check_gated_clocks();
        end
    end

    // SRAM enables, seen from inside
    wire [7:0] sram_enables [0:7];

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_enables
            assign sram_enables[group] = {
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.A_MEN,
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.A_WEN,
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.A_REN,
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.A_BIST_EN,
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.A_BIST_MEN,
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.B_MEN,
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.B_WEN,
                dut.u_core.g_group[group].u_rate.u_sram.u_macro.B_BIST_MEN};
            assign sram_enables[4 + group] = {
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.A_MEN,
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.A_WEN,
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.A_REN,
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.A_BIST_EN,
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.A_BIST_MEN,
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.B_MEN,
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.B_WEN,
                dut.u_core.g_group[group].u_queue.u_sram.u_macro.B_BIST_MEN};
        end
    endgenerate

    wire [7:0] sram_bist_write_enables;
    wire [7:0] sram_bist_read_enables;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_bist_enables
            assign sram_bist_write_enables[group] = dut.u_core.g_group[group].u_rate.u_sram.u_macro.B_BIST_WEN;
            assign sram_bist_write_enables[4 + group] = dut.u_core.g_group[group].u_queue.u_sram.u_macro.B_BIST_WEN;
            assign sram_bist_read_enables[group] = dut.u_core.g_group[group].u_rate.u_sram.u_macro.A_BIST_REN;
            assign sram_bist_read_enables[4 + group] = dut.u_core.g_group[group].u_queue.u_sram.u_macro.A_BIST_REN;
        end
    endgenerate

    task automatic check_enables;
        integer macro;
        begin
            for (macro = 0; macro < 8; macro = macro + 1) begin
                if ($isunknown(sram_enables[macro]) || $isunknown(sram_bist_write_enables[macro])
                    || $isunknown(sram_bist_read_enables[macro])) begin
                    fail($sformatf("macro %0d enables %b (A_MEN A_WEN A_REN BIST_EN A_BIST_MEN B_MEN B_WEN B_BIST_MEN)",
                                   macro, sram_enables[macro]));
                end
            end
        end
    endtask

    always @(core_clk) begin
        #1.0;
        if (armed) begin
            check_outputs();
            check_enables();
        end
    end

    always @(posedge ring_clk) begin
        #1.0;
        if (armed) begin
            check_outputs();
        end
    end

    always @(posedge frame_clk) begin
        if (armed) begin
            frame_clk_rises = frame_clk_rises + 1;
            if (frame_d[12] === 1'b1) begin
                valid_slots = valid_slots + 1;
            end
        end
    end

    // register ring
    reg [CHAIN-1:0] readout;

    // The ring clock starts with the load held high. The first edges may only
    // end its reset, the next request a snapshot and change nothing while it
    // is pending (about four cycles), and a later one puts it into the status
    // bits. A whole pass with ring_din looped back then reads the chain and
    // restores it.
    task automatic ring_read;
        integer index;
        begin
            ring_load = 1'b1;
            ring_run = 1'b1;
            repeat (10) @(posedge ring_clk);
            for (index = 0; index < CHAIN; index = index + 1) begin
                @(negedge ring_clk);
                readout[index] = ring_dout;
                ring_din = ring_dout;
                ring_load = 1'b0;
            end
            @(posedge ring_clk);
            ring_run = 1'b0;
        end
    endtask

    task automatic wait_periods(input integer periods);
        integer target;
        begin
            target = crossing + 8 * periods;
            wait (crossing >= target);
        end
    endtask

    task automatic read_status(input string when);
        begin
            ring_read();
            if ($isunknown(readout)) begin
                fail($sformatf("ring readout %0s has unknown bits", when));
            end
            if (readout[47:0] !== CONFIG_RESET) begin
                fail($sformatf("configuration %h %0s, reset value %h", readout[47:0], when, CONFIG_RESET));
            end
            if (readout[449] !== 1'b1) begin
                fail($sformatf("schedule not set %0s", when));
            end
            if (readout[319:304] !== 16'h0000) begin
                fail($sformatf("dead lanes %h %0s", readout[319:304], when));
            end
            $display("ring %0s: late %0d, excess %0d, window errors %0d, bist_done %b, fails %b",
                     when, readout[423:416], readout[431:424], readout[439:432], readout[448], readout[447:440]);
        end
    endtask

    // sequence
    integer waited;
    integer slots_before;

    initial begin
        lane_d = 32'h0;
        rst_n = 1'b0;
        ring_din = 1'b0;
        ring_load = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        bist_mode = 1'b0;

        #(2.5 * RING_NS);
        armed = 1'b1;
        #(1.5 * RING_NS);
        rst_n = 1'b1;
        ring_run = 1'b0;

        // lock, schedule and traffic
        wait_periods(40);
        if (valid_slots == 0) begin
            fail("no valid frame slot after 40 word periods");
        end
        read_status("after traffic");

        // BIST on all macros
        bist_mode = 1'b1;
        waited = 0;
        while (dut.u_core.bist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (dut.u_core.bist_done !== 1'b1) begin
            fail("BIST did not finish");
        end
        $display("BIST finished after %0d core cycles, fails %b", waited, dut.u_core.bist_result);
        wait_periods(2);
        bist_mode = 1'b0;

        // traffic after BIST, then rst_n in mid-traffic
        slots_before = valid_slots;
        wait_periods(30);
        if (valid_slots == slots_before) begin
            fail("no valid frame slot after BIST");
        end
        #(3.3 * CORE_NS);
        ring_run = 1'b1;
        rst_n = 1'b0;
        #(3.0 * RING_NS);
        rst_n = 1'b1;
        ring_run = 1'b0;
        slots_before = valid_slots;
        wait_periods(40);
        if (valid_slots == slots_before) begin
            fail("no valid frame slot after the second reset");
        end
        read_status("after the second reset");

        if (failures == 0) begin
            $display("FOUR STATE PASS: %0d checks, %0d gated clocks, %0d frame_clk rises, %0d valid slot 0, %0d core cycles",
                     checks, GATED_CLOCKS, frame_clk_rises, valid_slots, core_cycle);
        end else begin
            $display("FOUR STATE FAIL: %0d unknown or missing values", failures);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(400_000.0);
        $display("FOUR STATE FAIL: watchdog expired");
        $finish;
    end

endmodule
