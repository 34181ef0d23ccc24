// BIST run on the chip netlist, results read through the register ring
`timescale 1ns / 10ps

module bist_netlist_tb;

    localparam real CORE_NS = 8.3167;
    localparam real RING_NS = 100.0;
    localparam int CHAIN = 450;
    localparam int BIST_CYCLES = 3500;
    localparam int ACTIVITY_START = 20;
    localparam int ACTIVITY_CYCLES = 3000;
    localparam logic [47:0] CONFIG_RESET = {3'd4, 14'd255, 16'd1024, 5'd13, 8'd27, 2'b00};

    reg  [31:0] lane_d = 32'h0;
    wire [12:0] frame_d;
    wire        frame_clk;
    reg         core_clk;
    reg         xing_clk;
    reg         ring_clk;
    reg         rst_n = 1'b0;
    reg         ring_din = 1'b0;
    wire        ring_dout;
    reg         ring_load = 1'b0;
    reg         bist_mode = 1'b0;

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
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .bist_mode (bist_mode)
    );

    initial begin
        $sdf_annotate("flops.sdf", dut);
    end

    // clocks
    integer core_cycle = 0;

    // Clocks stay unknown for the first nanosecond, so that the reset acts
    // ahead of any clock edge.
    initial begin
        #1.0;
        core_clk = 1'b0;
        xing_clk = 1'b0;
        forever begin
            #(CORE_NS / 2.0) core_clk = 1'b1;
            #(CORE_NS / 2.0) core_clk = 1'b0;
        end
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

    // run
    // With +vcd=FILE the bench dumps the netlist's activity over 3,000 cycles
    // of the March run and stops there, for the power of the BIST load.
    string  vcd_file;
    integer failures = 0;

    initial begin
        #(4.0 * RING_NS);
        rst_n = 1'b1;
        ring_run = 1'b0;
        repeat (20) @(posedge core_clk);
        bist_mode = 1'b1;

        if ($value$plusargs("vcd=%s", vcd_file)) begin
            repeat (ACTIVITY_START) @(posedge core_clk);
            $dumpfile(vcd_file);
            $dumpvars(2, dut);
            repeat (ACTIVITY_CYCLES) @(posedge core_clk);
            $display("BIST ACTIVITY: %0d core cycles from cycle %0d of the run in %0s",
                     ACTIVITY_CYCLES, ACTIVITY_START, vcd_file);
            $finish;
        end

        repeat (BIST_CYCLES) @(posedge core_clk);
        bist_mode = 1'b0;
        repeat (20) @(posedge core_clk);

        ring_read();

        if ($isunknown(readout)) begin
            $display("unknown bits in the ring readout: %b", readout);
            failures = failures + 1;
        end
        if (readout[47:0] !== CONFIG_RESET) begin
            $display("configuration reads %h, reset value %h", readout[47:0], CONFIG_RESET);
            failures = failures + 1;
        end
        if (readout[448] !== 1'b1) begin
            $display("bist_done is %b after %0d cycles", readout[448], BIST_CYCLES);
            failures = failures + 1;
        end
        if (readout[447:440] !== 8'h00) begin
            $display("fail flags %b (queue 3..0, rate 3..0)", readout[447:440]);
            failures = failures + 1;
        end
        if (failures == 0) begin
            $display("BIST NETLIST PASS: done %b, fails %b, %0d core cycles in BIST", readout[448], readout[447:440],
                     BIST_CYCLES);
        end else begin
            $display("BIST NETLIST FAIL: %0d errors", failures);
        end
        $finish;
    end

    initial begin
        #(300_000.0);
        $display("BIST NETLIST FAIL: watchdog expired");
        $finish;
    end

endmodule
