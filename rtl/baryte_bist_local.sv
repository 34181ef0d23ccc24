// We register the broadcast BIST bus once and drive the macro's BIST pins from
// those flops. Port A reads, and port B writes the two-bit pattern repeated over
// the word with every mask bit set. Reads and their expected pattern are delayed
// to the captured port A data, and a mismatch sets a sticky fail flag until the
// next clear. A 256-word macro (ADDR_WIDTH 8) ignores the upper half of the
// 512-word sweep, so that no word is visited twice.
module baryte_bist_local #(
    parameter int ADDR_WIDTH = 9
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   bist_en,
    input  wire                   bist_read,
    input  wire [8:0]             bist_raddr,
    input  wire                   bist_write,
    input  wire [8:0]             bist_waddr,
    input  wire [1:0]             bist_wdata,
    input  wire [1:0]             bist_expect,
    input  wire                   bist_clear,
    input  wire [31:0]            read_data,
    output logic                  macro_bist_en,
    output logic                  macro_read,
    output logic [ADDR_WIDTH-1:0] macro_read_address,
    output logic                  macro_write,
    output logic [ADDR_WIDTH-1:0] macro_write_address,
    output logic [31:0]           macro_write_data,
    output logic                  bist_fail
);

    localparam bit HALF_SWEEP = (ADDR_WIDTH < 9);

    logic       read_in_range;
    logic       write_in_range;
    logic [1:0] write_pattern;
    logic       clear;
    logic       read_late1;
    logic       read_late2;
    logic [1:0] expect_pattern;
    logic [1:0] expect_late1;
    logic [1:0] expect_late2;
    logic       mismatch;

    // upper half of the sweep on a 256-word macro
    assign read_in_range = !(HALF_SWEEP && bist_raddr[8]);
    assign write_in_range = !(HALF_SWEEP && bist_waddr[8]);

    // bus register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_bist_en <= 1'b0;
            macro_read <= 1'b0;
            macro_read_address <= '0;
            macro_write <= 1'b0;
            macro_write_address <= '0;
            write_pattern <= 2'b00;
            expect_pattern <= 2'b00;
            clear <= 1'b0;
        end else begin
            macro_bist_en <= bist_en;
            macro_read <= bist_read && read_in_range;
            macro_read_address <= bist_raddr[ADDR_WIDTH-1:0];
            macro_write <= bist_write && write_in_range;
            macro_write_address <= bist_waddr[ADDR_WIDTH-1:0];
            write_pattern <= bist_wdata;
            expect_pattern <= bist_expect;
            clear <= bist_clear;
        end
    end

    assign macro_write_data = {16{write_pattern}};

    // align with the captured read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_late1 <= 1'b0;
            read_late2 <= 1'b0;
            expect_late1 <= 2'b00;
            expect_late2 <= 2'b00;
        end else begin
            read_late1 <= macro_read;
            read_late2 <= read_late1;
            expect_late1 <= expect_pattern;
            expect_late2 <= expect_late1;
        end
    end

    // sticky compare
    assign mismatch = read_late2 && (read_data != {16{expect_late2}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
