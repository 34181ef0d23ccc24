// Merge throughput probe, bound into the core for make merge-probe
module merge_probe (
    input wire        clk,
    input wire [15:0] head_valid,
    input wire [15:0] pop,
    input wire [15:0] horizon_hold
);

    // 2,400 cycles are 100 word periods
    localparam int WINDOW = 2400;

    int cycles;
    int pops;
    int stalled;
    int held;

    always @(posedge clk) begin
        cycles++;
        if (pop != 16'd0) begin
            pops++;
        end else if (head_valid != 16'd0) begin
            stalled++;
            if ((~head_valid & horizon_hold) != 16'd0) begin
                held++;
            end
        end
        if (cycles % WINDOW == 0) begin
            $display("PROBE %0d us: %0d pops, %0d cycles with heads and no pop, %0d of them held by a busy lane with no head, queue 0 of each group %0d %0d %0d %0d",
                $time / 1000, pops, stalled, held,
                baryte_tb.dut.u_core.g_group[0].u_queue.stored[0],
                baryte_tb.dut.u_core.g_group[1].u_queue.stored[0],
                baryte_tb.dut.u_core.g_group[2].u_queue.stored[0],
                baryte_tb.dut.u_core.g_group[3].u_queue.stored[0]);
            pops = 0;
            stalled = 0;
            held = 0;
        end
    end

endmodule

bind baryte_core merge_probe u_merge_probe (
    .clk          (core_clk),
    .head_valid   (head_valid),
    .pop          (pop),
    .horizon_hold (horizon_hold)
);
