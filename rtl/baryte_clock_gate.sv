// Clock gate on the kit's latch-based gating cell, held open by scan_en
module baryte_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
