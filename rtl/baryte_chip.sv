// Baryte-Concentrator die: pad ring around baryte_core
module baryte_chip (
    input  wire [31:0] lane_d,
    output wire [12:0] frame_d,
    output wire        frame_clk,
    input  wire        core_clk,
    input  wire        xing_clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_din,
    output wire        ring_dout,
    input  wire        ring_load,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_mode
);

    wire [31:0] lane_d_core;
    wire [12:0] frame_d_core;
    wire        frame_clk_core;
    wire        core_clk_core;
    wire        xing_clk_core;
    wire        ring_clk_core;
    wire        rst_n_core;
    wire        ring_din_core;
    wire        ring_dout_core;
    wire        ring_load_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire        bist_mode_core;

    // lane inputs, west, south and north
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_lane_pad
            sg13g2_IOPadIn u_pad (
                .pad (lane_d[bit_index]),
                .p2c (lane_d_core[bit_index])
            );
        end
    endgenerate

    // frame outputs, east
    generate
        for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : g_frame_pad
            sg13g2_IOPadOut30mA u_pad (
                .pad (frame_d[bit_index]),
                .c2p (frame_d_core[bit_index])
            );
        end
    endgenerate

    sg13g2_IOPadOut30mA u_pad_frame_clk (
        .pad (frame_clk),
        .c2p (frame_clk_core)
    );

    // clocks, reset, ring and mode pins, north
    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_core)
    );

    sg13g2_IOPadIn u_pad_xing_clk (
        .pad (xing_clk),
        .p2c (xing_clk_core)
    );

    sg13g2_IOPadIn u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (ring_clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_ring_din (
        .pad (ring_din),
        .p2c (ring_din_core)
    );

    sg13g2_IOPadOut30mA u_pad_ring_dout (
        .pad (ring_dout),
        .c2p (ring_dout_core)
    );

    sg13g2_IOPadIn u_pad_ring_load (
        .pad (ring_load),
        .p2c (ring_load_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    sg13g2_IOPadIn u_pad_bist_mode (
        .pad (bist_mode),
        .p2c (bist_mode_core)
    );

    // supply pads: five core pairs, three I/O pairs
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    baryte_core u_core (
        .core_clk  (core_clk_core),
        .xing_clk  (xing_clk_core),
        .ring_clk  (ring_clk_core),
        .rst_n     (rst_n_core),
        .test_mode (test_mode_core),
        .scan_en   (scan_en_core),
        .bist_mode (bist_mode_core),
        .lane_d    (lane_d_core),
        .ring_din  (ring_din_core),
        .ring_load (ring_load_core),
        .ring_dout (ring_dout_core),
        .frame_d   (frame_d_core),
        .frame_clk (frame_clk_core)
    );

endmodule
