`timescale 1ns/1ps

module scan_tb;

    // both clocks at 10 ns, in phase
    reg clock = 1'b0;

    always #5.0 clock = ~clock;

    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;
    wire         car0_tready;
    wire         car1_tready;
    wire         lb_tready;
    wire [31:0]  dac_tdata;
    wire         dac_tvalid;
    wire         ring_out_valid;
    wire [63:0]  ring_out_data;
    wire [255:0] tbus_out;

    // every functional input is unknown, so a bit that does not come from
    // scan_in through the chain shows as X
    amboseli_dpd dut (
        .core_clk       (clock),
        .core_rst_n     (1'bx),
        .ring_clk       (clock),
        .ring_rst_n     (1'bx),
        .car0_tdata     (32'bx),
        .car0_tvalid    (1'bx),
        .car0_tready    (car0_tready),
        .car1_tdata     (32'bx),
        .car1_tvalid    (1'bx),
        .car1_tready    (car1_tready),
        .lb_tdata       (32'bx),
        .lb_tvalid      (1'bx),
        .lb_tready      (lb_tready),
        .dac_tdata      (dac_tdata),
        .dac_tvalid     (dac_tvalid),
        .ring_in_valid  (1'bx),
        .ring_in_data   (64'bx),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tbus_in        (256'bx),
        .tbus_out       (tbus_out),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    reg [15:0] stimulus [0:65535];
    reg [1023:0] stimulus_file;
    integer cycles;
    integer cycle;

    // scan_in changes on the falling edge, scan_out is read just before the
    // rising edge
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN_TB: +stimulus and +cycles are needed");
            $fatal(1);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        scan_in = 16'bx;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #4.0;
            $display("SCAN_OUT %0d %b", cycle, scan_out);
            #6.0;
        end
        $finish;
    end

endmodule
