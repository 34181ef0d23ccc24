// Watchdog reload held to the supported range
module baryte_reload_bound (
    input  wire  [7:0] written,
    output logic [7:0] bounded
);

    localparam logic [7:0] RELOAD_MIN = 8'd26;
    localparam logic [7:0] RELOAD_MAX = 8'd190;

    always_comb begin
        if (written < RELOAD_MIN) begin
            bounded = RELOAD_MIN;
        end else if (written > RELOAD_MAX) begin
            bounded = RELOAD_MAX;
        end else begin
            bounded = written;
        end
    end

endmodule
