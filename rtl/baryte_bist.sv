// BIST engine
//
// A rise of the synchronized bist_mode holds the functional core in reset,
// raises bist_en and runs March C- over addresses 0 to 511 on the broadcast
// bus. Port A reads an address and port B writes it one cycle later, with an
// idle cycle between elements. The results are latched when the last compare
// has settled and are kept until the next run. The sequencer runs on a gated
// clock, so it is still while bist_mode is low.
module baryte_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_mode,
    output logic       functional_hold,
    output logic       bist_en,
    output logic       bist_read,
    output logic [8:0] bist_raddr,
    output logic       bist_write,
    output logic [8:0] bist_waddr,
    output logic [1:0] bist_wdata,
    output logic [1:0] bist_expect,
    output logic       bist_clear,
    input  wire  [7:0] bist_fail,
    output logic       bist_done,
    output logic [7:0] bist_result
);

    localparam logic [3:0] STATE_IDLE     = 4'd0;
    localparam logic [3:0] STATE_HOLD     = 4'd1;
    localparam logic [3:0] STATE_WAIT     = 4'd2;
    localparam logic [3:0] STATE_CLEAR    = 4'd3;
    localparam logic [3:0] STATE_RUN      = 4'd4;
    localparam logic [3:0] STATE_DRAIN    = 4'd5;
    localparam logic [3:0] STATE_FINISHED = 4'd6;
    localparam logic [3:0] STATE_DISABLED = 4'd7;
    localparam logic [3:0] STATE_RELEASE  = 4'd8;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    // Cycles from the last read to the result latch. The fan-out needs four
    // (bus register, macro read, DOUT capture, sticky flag), the rest is margin.
    localparam logic [2:0] DRAIN_LAST = 3'd7;

    // bist_mode into core_clk
    logic mode_synced;

    baryte_sync #(
        .WIDTH (1)
    ) u_sync_mode (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_mode),
        .q     (mode_synced)
    );

    // sequencer clock
    logic [3:0] state;
    logic       sequencer_clk;
    logic       sequencer_enable;

    assign sequencer_enable = mode_synced || (state != STATE_IDLE);

    baryte_clock_gate u_gate_sequencer (
        .clk       (clk),
        .enable    (sequencer_enable),
        .scan_en   (scan_en),
        .gated_clk (sequencer_clk)
    );

    // March C- elements
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    logic [2:0] element;
    logic       element_reads;
    logic       element_writes;
    logic       element_down;
    logic       next_down;
    logic [1:0] read_pattern;
    logic [1:0] write_pattern;

    assign element_reads  = (element != 3'd0);
    assign element_writes = (element != LAST_ELEMENT);
    assign element_down   = (element == 3'd3) || (element == 3'd4);
    assign next_down      = (element == 3'd2) || (element == 3'd3);
    assign read_pattern   = ((element == 3'd2) || (element == 3'd4)) ? 2'b11 : 2'b00;
    assign write_pattern  = ((element == 3'd1) || (element == 3'd3)) ? 2'b11 : 2'b00;

    // address sweep
    logic [8:0] address;
    logic       issuing;
    logic       gap;
    logic [2:0] drain_count;
    logic       last_address;

    assign last_address = element_down ? (address == 9'd0) : (address == 9'd511);

    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            functional_hold <= 1'b0;
            bist_en         <= 1'b0;
            bist_read       <= 1'b0;
            bist_raddr      <= 9'd0;
            bist_write      <= 1'b0;
            bist_waddr      <= 9'd0;
            bist_wdata      <= 2'b00;
            bist_expect     <= 2'b00;
            bist_clear      <= 1'b0;
            bist_done       <= 1'b0;
            bist_result     <= 8'd0;
            element         <= 3'd0;
            address         <= 9'd0;
            issuing         <= 1'b0;
            gap             <= 1'b0;
            drain_count     <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (mode_synced) begin
                        functional_hold <= 1'b1;
                        state           <= STATE_HOLD;
                    end
                end

                STATE_HOLD: begin
                    if (!mode_synced) begin
                        state <= STATE_FINISHED;
                    end else begin
                        bist_en <= 1'b1;
                        state   <= STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    if (!mode_synced) begin
                        state <= STATE_FINISHED;
                    end else begin
                        bist_clear  <= 1'b1;
                        bist_done   <= 1'b0;
                        bist_result <= 8'd0;
                        element     <= 3'd0;
                        address     <= 9'd0;
                        issuing     <= 1'b1;
                        gap         <= 1'b0;
                        state       <= STATE_CLEAR;
                    end
                end

                STATE_CLEAR: begin
                    bist_clear <= 1'b0;
                    if (!mode_synced) begin
                        state <= STATE_FINISHED;
                    end else begin
                        state <= STATE_RUN;
                    end
                end

                STATE_RUN: begin
                    bist_read  <= 1'b0;
                    bist_write <= 1'b0;
                    if (!mode_synced) begin
                        state <= STATE_FINISHED;
                    end else begin
                        bist_wdata  <= write_pattern;
                        bist_expect <= read_pattern;

                        // port B follows port A one cycle later
                        if (bist_read && element_writes) begin
                            bist_write <= 1'b1;
                            bist_waddr <= bist_raddr;
                        end

                        if (issuing) begin
                            if (element_reads) begin
                                bist_read  <= 1'b1;
                                bist_raddr <= address;
                            end else begin
                                bist_write <= 1'b1;
                                bist_waddr <= address;
                            end
                            if (last_address) begin
                                issuing <= 1'b0;
                                gap     <= element_reads && element_writes;
                            end else if (element_down) begin
                                address <= address - 9'd1;
                            end else begin
                                address <= address + 9'd1;
                            end
                        end else if (gap) begin
                            gap <= 1'b0;
                        end else if (element == LAST_ELEMENT) begin
                            drain_count <= 3'd0;
                            state       <= STATE_DRAIN;
                        end else begin
                            element <= element + 3'd1;
                            address <= next_down ? 9'd511 : 9'd0;
                            issuing <= 1'b1;
                        end
                    end
                end

                STATE_DRAIN: begin
                    if (!mode_synced) begin
                        state <= STATE_FINISHED;
                    end else if (drain_count == DRAIN_LAST) begin
                        bist_result <= bist_fail;
                        bist_done   <= 1'b1;
                        state       <= STATE_FINISHED;
                    end else begin
                        drain_count <= drain_count + 3'd1;
                    end
                end

                STATE_FINISHED: begin
                    if (!mode_synced) begin
                        bist_en <= 1'b0;
                        state   <= STATE_DISABLED;
                    end
                end

                // The fan-out registers bist_en once, so the macros see BIST_EN
                // fall a cycle later. The hold is released after one more cycle.
                STATE_DISABLED: begin
                    state <= STATE_RELEASE;
                end

                STATE_RELEASE: begin
                    functional_hold <= 1'b0;
                    state           <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ports never meet on one word
    always @(posedge sequencer_clk) begin
        if (bist_read && bist_write) begin
            assert (bist_raddr != bist_waddr);
        end
    end

endmodule
