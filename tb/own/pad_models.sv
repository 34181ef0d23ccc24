// Behavioral kit cells for the head depth runs of the RTL bench: an input pad
// passes its pin to the core and an output pad drives its pin, supply pads
// have no ports, and the clock gate holds its enable (GATE or SCE) in a
// latch that is open while CLK is low. Delays and electrical behaviour are
// left out.
`timescale 1ns/1ps
module sg13g2_IOPadIn (output wire p2c, input wire pad);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic enabled;
    always_latch begin
        if (!CLK) begin
            enabled = GATE | SCE;
        end
    end
    assign GCLK = CLK & enabled;
endmodule
