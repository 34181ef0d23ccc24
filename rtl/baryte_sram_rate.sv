// Rate table macro: port A reads, port B writes, BIST fan-out beside it
module baryte_sram_rate (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read_enable,
    input  wire  [7:0]  read_address,
    output logic [31:0] read_data,
    input  wire         write_enable,
    input  wire  [7:0]  write_address,
    input  wire  [31:0] write_data,
    input  wire         bist_en,
    input  wire         bist_read,
    input  wire  [8:0]  bist_raddr,
    input  wire         bist_write,
    input  wire  [8:0]  bist_waddr,
    input  wire  [1:0]  bist_wdata,
    input  wire  [1:0]  bist_expect,
    input  wire         bist_clear,
    output logic        bist_fail
);

    wire        macro_bist_en;
    wire        macro_bist_read;
    wire [7:0]  macro_bist_read_address;
    wire        macro_bist_write;
    wire [7:0]  macro_bist_write_address;
    wire [31:0] macro_bist_write_data;
    wire [31:0] port_a_dout;
    wire [31:0] port_b_dout_unused;

    baryte_bist_local #(
        .ADDR_WIDTH (8)
    ) u_bist (
        .clk                 (clk),
        .rst_n               (rst_n),
        .bist_en             (bist_en),
        .bist_read           (bist_read),
        .bist_raddr          (bist_raddr),
        .bist_write          (bist_write),
        .bist_waddr          (bist_waddr),
        .bist_wdata          (bist_wdata),
        .bist_expect         (bist_expect),
        .bist_clear          (bist_clear),
        .read_data           (read_data),
        .macro_bist_en       (macro_bist_en),
        .macro_read          (macro_bist_read),
        .macro_read_address  (macro_bist_read_address),
        .macro_write         (macro_bist_write),
        .macro_write_address (macro_bist_write_address),
        .macro_write_data    (macro_bist_write_data),
        .bist_fail           (bist_fail)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'h0000_0000),
        .A_DLY       (1'b1),
        .A_DOUT      (port_a_dout),
        .A_BM        (32'h0000_0000),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_read),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (macro_bist_read),
        .A_BIST_ADDR (macro_bist_read_address),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (port_b_dout_unused),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (macro_bist_en),
        .B_BIST_MEN  (macro_bist_write),
        .B_BIST_WEN  (macro_bist_write),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (macro_bist_write_address),
        .B_BIST_DIN  (macro_bist_write_data),
        .B_BIST_BM   (32'hffff_ffff)
    );

    // Read capture, nothing between pin and flop. The gate opens in the cycle
    // after port A reads, functional or BIST, as the macro's own BIST_EN selects.
    logic read_taken;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
        end else begin
            read_taken <= macro_bist_en ? macro_bist_read : read_enable;
        end
    end

    baryte_clock_gate u_gate_capture (
        .clk       (clk),
        .enable    (read_taken),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= port_a_dout;
        end
    end

    // ports apart
    function_ports_apart: assert property (@(posedge clk)
        !(read_enable && write_enable && (read_address == write_address)));
    bist_ports_apart: assert property (@(posedge clk)
        !(macro_bist_read && macro_bist_write && (macro_bist_read_address == macro_bist_write_address)));
    function_idle_in_bist: assert property (@(posedge clk)
        !(macro_bist_en && (read_enable || write_enable)));

endmodule
