module event_bridge (
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         scan_en,

    input  wire         command_launch,
    input  wire [114:0] command_in,
    output wire         command_busy,
    output wire         ring_open,
    output wire         core_resync_seen,
    output wire         command_dropped,
    output reg  [148:0] mirror_copy,
    output reg          mirror_fresh,

    output wire         command_take,
    output wire [114:0] command_out,
    input  wire         command_done,
    input  wire [144:0] mirror_state
);

    // resync levels
    wire ring_request;
    wire ring_acknowledge;
    wire ring_clear;
    wire core_open;
    wire core_request;
    wire core_acknowledge;
    wire core_clear;
    wire ring_request_seen;
    wire ring_acknowledge_seen;
    wire core_acknowledge_seen;

    // channel toggles
    reg  command_request;
    reg  command_acknowledge;
    reg  mirror_request;
    reg  mirror_acknowledge;
    wire command_request_seen;
    wire command_acknowledge_seen;
    wire mirror_request_seen;
    wire mirror_acknowledge_seen;

    // ring side
    sync_2ff u_sync_core_request (
        .clk (ring_clk),
        .d   (core_request),
        .q   (core_resync_seen)
    );

    sync_2ff u_sync_core_acknowledge (
        .clk (ring_clk),
        .d   (core_acknowledge),
        .q   (core_acknowledge_seen)
    );

    sync_2ff u_sync_command_acknowledge (
        .clk (ring_clk),
        .d   (command_acknowledge),
        .q   (command_acknowledge_seen)
    );

    sync_2ff u_sync_mirror_request (
        .clk (ring_clk),
        .d   (mirror_request),
        .q   (mirror_request_seen)
    );

    resync_control u_ring_resync (
        .clk             (ring_clk),
        .rst             (ring_rst),
        .far_request     (core_resync_seen),
        .far_acknowledge (core_acknowledge_seen),
        .request         (ring_request),
        .acknowledge     (ring_acknowledge),
        .clear           (ring_clear),
        .open            (ring_open)
    );

    assign command_busy = command_request != command_acknowledge_seen;

    // counted once, in the first cycle that the core's resync is seen. While
    // the ring's own request is up, whatever was in flight went with its reset.
    assign command_dropped = core_resync_seen && !ring_acknowledge && !ring_request && command_busy;

    wire launch = command_launch && !ring_open && !command_busy;

    always @(posedge ring_clk) begin
        if (ring_clear)
            command_request <= 1'b0;
        else if (launch)
            command_request <= ~command_request;
    end

    // held command, stable until the core has taken it
    wire       command_clk;
    reg  [114:0] command_hold;

    clock_gate u_command_gate (
        .clk         (ring_clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_hold <= command_in;
    end

    wire mirror_take = !ring_open && mirror_request_seen != mirror_acknowledge;

    always @(posedge ring_clk) begin
        if (ring_clear)
            mirror_acknowledge <= 1'b0;
        else if (mirror_take)
            mirror_acknowledge <= ~mirror_acknowledge;
    end

    wire mirror_copy_clk;
    reg  [148:0] mirror_hold;

    clock_gate u_mirror_copy_gate (
        .clk         (ring_clk),
        .enable      (mirror_take || ring_rst),
        .test_enable (scan_en),
        .gated_clk   (mirror_copy_clk)
    );

    always @(posedge mirror_copy_clk) begin
        if (ring_rst)
            mirror_copy <= 149'd0;
        else
            mirror_copy <= mirror_hold;
    end

    always @(posedge ring_clk) begin
        if (ring_rst)
            mirror_fresh <= 1'b0;
        else
            mirror_fresh <= mirror_take;
    end

    // core side
    sync_2ff u_sync_ring_request (
        .clk (core_clk),
        .d   (ring_request),
        .q   (ring_request_seen)
    );

    sync_2ff u_sync_ring_acknowledge (
        .clk (core_clk),
        .d   (ring_acknowledge),
        .q   (ring_acknowledge_seen)
    );

    sync_2ff u_sync_command_request (
        .clk (core_clk),
        .d   (command_request),
        .q   (command_request_seen)
    );

    sync_2ff u_sync_mirror_acknowledge (
        .clk (core_clk),
        .d   (mirror_acknowledge),
        .q   (mirror_acknowledge_seen)
    );

    resync_control u_core_resync (
        .clk             (core_clk),
        .rst             (core_rst),
        .far_request     (ring_request_seen),
        .far_acknowledge (ring_acknowledge_seen),
        .request         (core_request),
        .acknowledge     (core_acknowledge),
        .clear           (core_clear),
        .open            (core_open)
    );

    assign command_take = !core_open && command_request_seen != command_acknowledge;
    assign command_out = command_hold;

    always @(posedge core_clk) begin
        if (core_clear)
            command_acknowledge <= 1'b0;
        else if (command_take)
            command_acknowledge <= ~command_acknowledge;
    end

    // finished commands, so that the ring can tell a mirror taken after them
    reg [3:0] done_count;

    always @(posedge core_clk) begin
        if (core_rst)
            done_count <= 4'd0;
        else if (command_done)
            done_count <= done_count + 4'd1;
    end

    wire mirror_launch = !core_open && mirror_request == mirror_acknowledge_seen;

    always @(posedge core_clk) begin
        if (core_clear)
            mirror_request <= 1'b0;
        else if (mirror_launch)
            mirror_request <= ~mirror_request;
    end

    wire mirror_hold_clk;

    clock_gate u_mirror_hold_gate (
        .clk         (core_clk),
        .enable      (mirror_launch),
        .test_enable (scan_en),
        .gated_clk   (mirror_hold_clk)
    );

    always @(posedge mirror_hold_clk) begin
        mirror_hold <= {done_count, mirror_state};
    end

endmodule
