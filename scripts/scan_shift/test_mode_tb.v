`timescale 1ns/1ps

module test_mode_tb;

    // both clocks at 10 ns, in phase
    reg clock = 1'b0;

    always #5.0 clock = ~clock;

    reg          core_rst_n = 1'b1;
    wire         car0_tready;
    wire         car1_tready;
    wire         lb_tready;
    wire [31:0]  dac_tdata;
    wire         dac_tvalid;
    wire         ring_out_valid;
    wire [63:0]  ring_out_data;
    wire [255:0] tbus_out;
    wire [15:0]  scan_out;

    amboseli_dpd dut (
        .core_clk       (clock),
        .core_rst_n     (core_rst_n),
        .ring_clk       (clock),
        .ring_rst_n     (1'b1),
        .car0_tdata     (32'd0),
        .car0_tvalid    (1'b0),
        .car0_tready    (car0_tready),
        .car1_tdata     (32'd0),
        .car1_tvalid    (1'b0),
        .car1_tready    (car1_tready),
        .lb_tdata       (32'd0),
        .lb_tvalid      (1'b0),
        .lb_tready      (lb_tready),
        .dac_tdata      (dac_tdata),
        .dac_tvalid     (dac_tvalid),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tbus_in        (256'd0),
        .tbus_out       (tbus_out),
        .scan_en        (1'b0),
        .test_mode      (1'b1),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    integer failures = 0;

    task check(input expected, input [8*72-1:0] when);
        begin
            if (car0_tready !== expected || car1_tready !== expected || lb_tready !== expected) begin
                $display("TEST_MODE FAIL: car0_tready=%b car1_tready=%b lb_tready=%b %0s, expected %b",
                         car0_tready, car1_tready, lb_tready, when, expected);
                failures = failures + 1;
            end
        end
    endtask

    // core_rst_n moves 1 ns after a rising edge and 1 ns before one, and the
    // ready outputs are read 0.5 ns later, before any register can follow
    real offset;
    integer phase;

    initial begin
        repeat (3) @(posedge clock);
        #1.0;
        check(1'b1, "with core_rst_n high for three edges");
        for (phase = 0; phase < 2; phase = phase + 1) begin
            offset = phase == 0 ? 1.0 : 9.0;
            @(posedge clock);
            #(offset);
            core_rst_n = 1'b0;
            #0.5;
            check(1'b0, phase == 0 ? "0.5 ns after core_rst_n fell 1 ns after a rising edge"
                                   : "0.5 ns after core_rst_n fell 1 ns before a rising edge");
            repeat (2) @(posedge clock);
            #1.0;
            check(1'b0, "two edges after core_rst_n fell");
            @(posedge clock);
            #(offset);
            core_rst_n = 1'b1;
            #0.5;
            check(1'b1, phase == 0 ? "0.5 ns after core_rst_n rose 1 ns after a rising edge"
                                   : "0.5 ns after core_rst_n rose 1 ns before a rising edge");
            repeat (2) @(posedge clock);
            #1.0;
            check(1'b1, "two edges after core_rst_n rose");
        end
        if (failures == 0)
            $display("TEST_MODE PASS");
        $finish;
    end

endmodule
