`timescale 1ns/1ps

module fourstate_tb;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always begin
        #0.470 core_clk = 1'b1;
        #0.471 core_clk = 1'b0;
    end

    always #4.0 ring_clk = ~ring_clk;

    reg          core_rst_n;
    reg          ring_rst_n;
    reg  [31:0]  car0_tdata;
    reg          car0_tvalid;
    reg  [31:0]  car1_tdata;
    reg          car1_tvalid;
    reg  [31:0]  lb_tdata;
    reg          lb_tvalid;
    reg          ring_in_valid;
    reg  [63:0]  ring_in_data;
    reg  [255:0] tbus_in;
    reg          scan_en;
    reg          test_mode;
    reg  [15:0]  scan_in;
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
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .car0_tdata     (car0_tdata),
        .car0_tvalid    (car0_tvalid),
        .car0_tready    (car0_tready),
        .car1_tdata     (car1_tdata),
        .car1_tvalid    (car1_tvalid),
        .car1_tready    (car1_tready),
        .lb_tdata       (lb_tdata),
        .lb_tvalid      (lb_tvalid),
        .lb_tready      (lb_tready),
        .dac_tdata      (dac_tdata),
        .dac_tvalid     (dac_tvalid),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tbus_in        (tbus_in),
        .tbus_out       (tbus_out),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    integer first_seed;
    integer seed;
    integer violations = 0;
    integer core_checks = 0;
    integer ring_checks = 0;
    integer dac_valid_cycles = 0;
    integer ring_responses = 0;
    integer unknown_read_data = 0;

    // stimulus phase, 0 while every input is unknown
    integer phase = 0;

    // input drive
    // a sender may put anything on a port while its tready or its tvalid is
    // low, so those cycles carry X. An unknown at the DAC then shows a
    // transfer taken in reset or an invalid sample that was not zeroed.
    function [31:0] sample_or_x(input ready, input valid);
        begin
            if (ready === 1'b1 && valid === 1'b1)
                sample_or_x = $random(seed);
            else
                sample_or_x = 32'bx;
        end
    endfunction

    always @(negedge core_clk) begin
        if (phase == 0) begin
            {car0_tvalid, car1_tvalid, lb_tvalid} = 3'bxxx;
            {car0_tdata, car1_tdata, lb_tdata} = 96'bx;
            tbus_in = 256'bx;
            scan_in = 16'bx;
        end else if (phase == 1) begin
            {car0_tvalid, car1_tvalid, lb_tvalid} = $random(seed);
            car0_tdata = $random(seed);
            car1_tdata = $random(seed);
            lb_tdata = $random(seed);
            tbus_in = {8{$random(seed)}};
            scan_in = $random(seed);
        end else begin
            car0_tvalid = car0_tready === 1'b1 ? ($random(seed) & 3) != 0 : 1'bx;
            car1_tvalid = car1_tready === 1'b1 ? ($random(seed) & 3) != 0 : 1'bx;
            lb_tvalid = lb_tready === 1'b1 ? $random(seed) : 1'bx;
            car0_tdata = sample_or_x(car0_tready, car0_tvalid);
            car1_tdata = sample_or_x(car1_tready, car1_tvalid);
            lb_tdata = sample_or_x(lb_tready, lb_tvalid);
            tbus_in = {8{$random(seed)}};
            scan_in = 16'bx;
        end
    end

    // ring traffic
    // only reads reach this node, so no event is armed and the tables stay
    // unwritten. Other flits pass through as responses or with a hop count.
    reg [15:0] read_address;
    reg [15:0] sweep_address = 16'd0;

    always @(negedge ring_clk) begin
        if (phase == 0) begin
            ring_in_valid = 1'bx;
            ring_in_data = 64'bx;
        end else if (phase == 1) begin
            ring_in_valid = $random(seed);
            ring_in_data = {$random(seed), $random(seed)};
        end else begin
            ring_in_valid = $random(seed);
            if (ring_in_valid) begin
                if ($random(seed) & 1) begin
                    read_address = sweep_address;
                    sweep_address = sweep_address == 16'h002f ? 16'h0000 : sweep_address + 16'd1;
                end else begin
                    read_address = $random(seed);
                end
                case ($random(seed) & 3)
                    0: ring_in_data = {1'b1, 1'b0, 6'd0, 8'd0, 16'h0001, 32'hcafe0001};
                    1: ring_in_data = {1'b0, 1'b1, 6'd3, 8'd0, 16'h0012, 32'h00005000};
                    default: ring_in_data = {1'b0, 1'b0, 6'd0, 8'd0, read_address, 32'h0};
                endcase
            end else begin
                ring_in_data = 64'bx;
            end
        end
    end

    // checking
    // each domain's outputs are checked from a few of its own cycles after its
    // reset first ends, and from then on in every cycle, later resets included.
    // Read data is counted, not failed, because a register may show core state
    // that no reset defines, such as the capture word before the first fetch.
    reg core_watch = 1'b0;
    reg ring_watch = 1'b0;

    task report(input [8*24-1:0] name, input [63:0] value);
        begin
            violations = violations + 1;
            if (violations <= 20)
                $display("FOURSTATE: %0t ps phase %0d: %0s is %0h", $time, phase, name, value);
        end
    endtask

    always @(negedge core_clk) begin
        if (core_watch) begin
            core_checks = core_checks + 1;
            if (^car0_tready === 1'bx)
                report("car0_tready", car0_tready);
            if (^car1_tready === 1'bx)
                report("car1_tready", car1_tready);
            if (^lb_tready === 1'bx)
                report("lb_tready", lb_tready);
            if (^dac_tvalid === 1'bx)
                report("dac_tvalid", dac_tvalid);
            if (^scan_out === 1'bx)
                report("scan_out", scan_out);
            if (dac_tvalid === 1'b1) begin
                dac_valid_cycles = dac_valid_cycles + 1;
                if (^dac_tdata === 1'bx)
                    report("dac_tdata", dac_tdata);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_watch) begin
            ring_checks = ring_checks + 1;
            if (^ring_out_valid === 1'bx)
                report("ring_out_valid", ring_out_valid);
            if (^scan_out === 1'bx)
                report("scan_out", scan_out);
            if (ring_out_valid === 1'b1) begin
                if (ring_out_data[63] === 1'b1)
                    ring_responses = ring_responses + 1;
                if (^ring_out_data[63:32] === 1'bx)
                    report("ring_out_data", ring_out_data);
                else if (^ring_out_data[31:0] === 1'bx) begin
                    unknown_read_data = unknown_read_data + 1;
                    if (unknown_read_data <= 5)
                        $display("FOURSTATE: note: %0t ps phase %0d: read data of address 0x%h is unknown", $time, phase, ring_out_data[47:32]);
                end
            end
        end
    end

    // reset control
    task core_cycles(input integer count);
        repeat (count) @(negedge core_clk);
    endtask

    task ring_cycles(input integer count);
        repeat (count) @(negedge ring_clk);
    endtask

    task release_core;
        begin
            core_rst_n = 1'b1;
            fork
                begin
                    core_cycles(8);
                    core_watch = 1'b1;
                end
            join_none
        end
    endtask

    task release_ring;
        begin
            ring_rst_n = 1'b1;
            fork
                begin
                    ring_cycles(4);
                    ring_watch = 1'b1;
                end
            join_none
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", first_seed))
            first_seed = 1;
        seed = first_seed;
        core_rst_n = 1'bx;
        ring_rst_n = 1'bx;
        scan_en = 1'bx;
        test_mode = 1'bx;

        // unknown, then random, inputs before any reset
        core_cycles(24);
        phase = 1;
        core_cycles(24);

        // both resets, core released while the ring is still in reset
        scan_en = 1'b0;
        test_mode = 1'b0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        phase = 2;
        ring_cycles(4);
        release_core;
        ring_cycles(6);
        release_ring;
        core_cycles(600);

        // core reset alone, mid-traffic
        phase = 3;
        core_rst_n = 1'b0;
        core_cycles(6);
        release_core;
        core_cycles(400);

        // ring reset alone
        phase = 4;
        ring_rst_n = 1'b0;
        ring_cycles(3);
        release_ring;
        core_cycles(400);

        // both resets, ring released while the core is still in reset
        phase = 5;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_cycles(3);
        release_ring;
        ring_cycles(5);
        release_core;
        core_cycles(400);

        // short core reset, then a short ring reset
        phase = 6;
        core_rst_n = 1'b0;
        core_cycles(3);
        release_core;
        core_cycles(200);
        ring_rst_n = 1'b0;
        ring_cycles(1);
        release_ring;
        core_cycles(400);

        $display("FIGURE fourstate_core_cycles_checked %0d", core_checks);
        $display("FIGURE fourstate_ring_cycles_checked %0d", ring_checks);
        $display("FIGURE fourstate_dac_valid_cycles %0d", dac_valid_cycles);
        $display("FIGURE fourstate_ring_responses %0d", ring_responses);
        $display("FIGURE fourstate_unknown_read_data %0d", unknown_read_data);
        $display("FIGURE fourstate_violations %0d", violations);

        // a run that never saw the DAC or the ring respond checked nothing
        if (dac_valid_cycles == 0 || ring_responses == 0) begin
            $display("FOURSTATE FAIL: no DAC output or ring response was seen");
            $fatal(1);
        end
        if (violations != 0) begin
            $display("FOURSTATE FAIL: %0d unknown control outputs after reset", violations);
            $fatal(1);
        end
        $display("FOURSTATE PASS: no control output unknown after either reset (seed %0d)", first_seed);
        $finish;
    end

endmodule
