// Scan shift of all eight chains at 20 MHz on the chip netlist
`timescale 1ns/10ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int PATTERN = 64;
    localparam int TAIL = 16;
    localparam int MAX_CYCLES = 4096;
    localparam real PERIOD = 50.0;

    reg         clock = 1'b0;
    reg         rst_n = 1'b0;
    reg  [7:0]  scan_in = 8'h00;
    wire [12:0] frame_d;
    wire        frame_clk;
    wire        ring_dout;

    baryte_chip dut (
        .lane_d    ({24'h000000, scan_in}),
        .frame_d   (frame_d),
        .frame_clk (frame_clk),
        .core_clk  (clock),
        .xing_clk  (clock),
        .ring_clk  (clock),
        .rst_n     (rst_n),
        .ring_din  (1'b0),
        .ring_dout (ring_dout),
        .ring_load (1'b0),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .bist_mode (1'b0)
    );

    initial begin
        $sdf_annotate("flops.sdf", dut);
    end

    reg sent [0:CHAINS-1][0:MAX_CYCLES-1];
    reg received [0:CHAINS-1][0:MAX_CYCLES-1];
    integer expected [0:CHAINS-1];
    integer scan_flops;
    integer longest;
    integer cycles;
    integer seed;
    integer chain;
    integer cycle;
    integer lag;
    integer measured;
    integer total;
    integer length;
    integer failures;
    reg     found;
    reg [7:0] bits;

    // output equals the input delayed by shift cycles
    function automatic reg intact(input integer which, input integer shift);
        integer t;
        begin
            intact = 1'b1;
            for (t = shift; t < cycles; t = t + 1) begin
                if (received[which][t] !== sent[which][t - shift]) begin
                    intact = 1'b0;
                end
            end
        end
    endfunction

    initial begin
        failures = 0;
        if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
            $display("SCAN SHIFT FAIL: no +scan_flops");
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = 0;
            found = $value$plusargs($sformatf("chain_length%0d=%%d", chain), length);
            expected[chain] = length;
            if (expected[chain] > longest) begin
                longest = expected[chain];
            end
        end
        cycles = longest + PATTERN + TAIL;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles exceed the %0d recorded", cycles, MAX_CYCLES);
            $finish;
        end

        // reset through the test-mode bypass, then shift
        // A random pattern goes in first and zeros follow it, which keeps the
        // logic quiet and the run short. Inputs change at the start of each
        // period, the clock rises at 20 ns and falls at 45 ns, and frame_d is
        // strobed at 15 ns, before the rise.
        seed = 32'h5ca7_0001;
        repeat (2) begin
            #20 clock = 1'b1;
            #25 clock = 1'b0;
            #5;
        end
        rst_n = 1'b1;
        #PERIOD;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            bits = cycle < PATTERN ? $random(seed) : 8'h00;
            scan_in = bits;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sent[chain][cycle] = bits[chain];
            end
            #15;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                received[chain][cycle] = frame_d[chain];
            end
            #5 clock = 1'b1;
            #25 clock = 1'b0;
            #5;
        end

        // lengths and patterns
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured = -1;
            if (expected[chain] > 0 && intact(chain, expected[chain])) begin
                measured = expected[chain];
            end
            for (lag = 1; measured < 0 && lag <= cycles - PATTERN; lag = lag + 1) begin
                if (intact(chain, lag)) begin
                    measured = lag;
                end
            end
            if (measured < 0) begin
                $display("chain %0d: broken, no shift of the input pattern reaches frame_d[%0d]", chain, chain);
                failures = failures + 1;
            end else if (measured != expected[chain]) begin
                $display("chain %0d: %0d flops, %0d stitched", chain, measured, expected[chain]);
                failures = failures + 1;
            end else begin
                $display("chain %0d: %0d flops, %0d bits out intact", chain, measured, cycles - measured);
            end
            if (measured > 0) begin
                total = total + measured;
            end
        end
        if (total != scan_flops) begin
            $display("chains hold %0d flops of %0d scan flops", total, scan_flops);
            failures = failures + 1;
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles at 20 MHz", CHAINS, total, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d errors", failures);
        end
        $finish;
    end

endmodule
