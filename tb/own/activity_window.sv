// Activity dump of the testbench's netlist run over a window, for power
`timescale 1ns / 10ps

module activity_window;

    string  vcd_file;
    real    from_ns;
    real    to_ns;
    reg     counting = 1'b0;
    integer slots = 0;
    integer valid_slots = 0;

    // The bench's own pin checks expect the launch on the core_clk edge
    // itself, which the flop delays of this netlist run move by 0.1 ns, so the
    // window counts its valid frame slots instead, 2 ns after each edge.
    always @(baryte_tb.dut.frame_clk) begin
        #2.0;
        if (counting) begin
            slots = slots + 1;
            if (baryte_tb.dut.frame_d[12] === 1'b1) begin
                valid_slots = valid_slots + 1;
            end
        end
    end

    initial begin
        $sdf_annotate("flops.sdf", baryte_tb.dut);
        if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("from_ns=%f", from_ns)
            || !$value$plusargs("to_ns=%f", to_ns)) begin
            $display("ACTIVITY FAIL: +vcd, +from_ns and +to_ns are needed");
            $finish;
        end
        #(from_ns);
        $dumpfile(vcd_file);
        $dumpvars(2, baryte_tb.dut);
        counting = 1'b1;
        #(to_ns - from_ns);
        counting = 1'b0;
        $display("ACTIVITY WINDOW: %0.1f to %0.1f ns in %0s, %0d of %0d frame slots valid",
                 from_ns, to_ns, vcd_file, valid_slots, slots);
        if (slots == 0 || 10 * valid_slots < 9 * slots) begin
            $display("ACTIVITY FAIL: under 90%% of the slots carry a hit, so the window is not at full rate");
        end
        $finish;
    end

endmodule
