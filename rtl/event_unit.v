module event_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        command_take,
    input  wire [2:0]  command_kind,
    input  wire [31:0] command_word0,
    input  wire [31:0] command_word1,
    input  wire [47:0] command_target,
    output wire        event_done,

    output reg  [47:0] count,
    output wire        ready,

    output wire        trk0_pending,
    output wire [31:0] trk0_freq,
    output wire [31:0] trk0_rate,
    output wire [47:0] trk0_match,
    input  wire        trk0_taken,
    output wire        trk1_pending,
    output wire [31:0] trk1_freq,
    output wire [31:0] trk1_rate,
    output wire [47:0] trk1_match,
    input  wire        trk1_taken,
    output wire        dly_pending,
    output wire [31:0] dly_delay,
    output wire [31:0] dly_rate,
    output wire [47:0] dly_match,
    input  wire        dly_taken,
    output wire        tbl_pending,
    output wire        tbl_bank,
    output wire        tbl_pd_on,
    output wire [4:0]  tbl_shift,
    output wire [47:0] tbl_match,
    input  wire        tbl_taken,
    output wire        capture_pd_pending,
    output wire [47:0] capture_pd_match,
    input  wire        capture_pd_start,
    output wire        capture_lb_pending,
    output wire [47:0] capture_lb_match,
    input  wire        capture_lb_start,

    output reg  [5:0]  pending,
    output reg  [5:0]  late,
    output reg  [7:0]  refused
);

    localparam [47:0] LEAD = 48'd64;

    // sample count
    always @(posedge clk) begin
        if (rst)
            count <= 48'd0;
        else
            count <= count + 48'd1;
    end

    // the ports are not ready while the synchronous reset is asserted, so no
    // transfer meets the edge at which it acts
    assign ready = !rst;

    // arrival register
    reg        arrival_valid;
    reg [2:0]  arrival_kind;
    reg [31:0] arrival_word0;
    reg [31:0] arrival_word1;
    reg [47:0] arrival_target;
    wire       arrival_clk;
    wire       is_event = command_kind < 3'd6;

    always @(posedge clk) begin
        if (rst)
            arrival_valid <= 1'b0;
        else
            arrival_valid <= command_take && is_event;
    end

    clock_gate u_arrival_gate (
        .clk         (clk),
        .enable      (command_take),
        .test_enable (scan_en),
        .gated_clk   (arrival_clk)
    );

    always @(posedge arrival_clk) begin
        arrival_kind <= command_kind;
        arrival_word0 <= command_word0;
        arrival_word1 <= command_word1;
        arrival_target <= command_target;
    end

    // lead rule over two cycles, the distance to the count first and then
    // the test: on time only from 64 to 2^47 - 1 cycles ahead
    reg        decide;
    reg [47:6] ahead;
    reg [47:0] arrival_match;
    reg [47:0] lead_match;
    wire       decide_clk;

    always @(posedge clk) begin
        if (rst)
            decide <= 1'b0;
        else
            decide <= arrival_valid;
    end

    clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (arrival_valid),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] distance = arrival_target - count;
    /* verilator lint_on UNUSEDSIGNAL */

    // each kind keeps its target as the count in which its unit sets a due
    // register, one cycle before the unit acts, so the units compare for
    // equality and need no subtract of the count. The oscillators load an
    // update at C = N - 4, the delay at N + 5 and the table settings at
    // N + 12, and the captures start at N and N + 1. A pending target is less
    // than 2^47 ahead, so the count meets its match exactly once.
    reg [47:0] match_offset;
    reg [47:0] lead_offset;

    always @(*) begin
        case (arrival_kind)
            3'd0, 3'd1: match_offset = -48'd5;
            3'd2: match_offset = 48'd4;
            3'd3: match_offset = 48'd11;
            3'd4: match_offset = -48'd1;
            default: match_offset = 48'd0;
        endcase
    end

    always @(*) begin
        case (arrival_kind)
            3'd0, 3'd1: lead_offset = LEAD - 48'd5;
            3'd2: lead_offset = LEAD + 48'd4;
            3'd3: lead_offset = LEAD + 48'd11;
            3'd4: lead_offset = LEAD - 48'd1;
            default: lead_offset = LEAD;
        endcase
    end

    always @(posedge decide_clk) begin
        ahead <= distance[47:6];
        arrival_match <= arrival_target + match_offset;
        lead_match <= count + lead_offset;
    end

    wire        late_arrival = ahead[47:6] == 42'd0 || ahead[47];
    wire [47:0] applied_match = late_arrival ? lead_match : arrival_match;

    wire [5:0] kind_select = 6'd1 << arrival_kind;
    wire [5:0] arriving = decide ? kind_select : 6'd0;
    wire [5:0] accept = arriving & ~pending;
    wire       refuse = (arriving & pending) != 6'd0;
    wire [5:0] taken = {capture_lb_start, capture_pd_start, tbl_taken, dly_taken, trk1_taken, trk0_taken};

    assign event_done = decide;

    always @(posedge clk) begin
        if (rst)
            pending <= 6'd0;
        else
            pending <= accept | (pending & ~taken);
    end

    always @(posedge clk) begin
        if (rst)
            late <= 6'd0;
        else if (late_arrival)
            late <= late | accept;
    end

    always @(posedge clk) begin
        if (rst)
            refused <= 8'd0;
        else if (refuse && refused != 8'hff)
            refused <= refused + 8'd1;
    end

    // payload and match count of each kind
    wire [5:0] kind_clk;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : u_kind
            reg [47:0] match;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (accept[k]),
                .test_enable (scan_en),
                .gated_clk   (kind_clk[k])
            );

            always @(posedge kind_clk[k]) begin
                match <= applied_match;
            end
        end

        for (k = 0; k < 3; k = k + 1) begin : u_payload
            reg [31:0] word0;
            reg [31:0] word1;

            always @(posedge kind_clk[k]) begin
                word0 <= arrival_word0;
                word1 <= arrival_word1;
            end
        end
    endgenerate

    reg [6:0] table_setting;

    always @(posedge kind_clk[3]) begin
        table_setting <= {arrival_word0[12:8], arrival_word0[1:0]};
    end

    assign trk0_pending = pending[0];
    assign trk0_freq = u_payload[0].word0;
    assign trk0_rate = u_payload[0].word1;
    assign trk0_match = u_kind[0].match;
    assign trk1_pending = pending[1];
    assign trk1_freq = u_payload[1].word0;
    assign trk1_rate = u_payload[1].word1;
    assign trk1_match = u_kind[1].match;
    assign dly_pending = pending[2];
    assign dly_delay = u_payload[2].word0;
    assign dly_rate = u_payload[2].word1;
    assign dly_match = u_kind[2].match;
    assign tbl_pending = pending[3];
    assign tbl_bank = table_setting[0];
    assign tbl_pd_on = table_setting[1];
    assign tbl_shift = table_setting[6:2];
    assign tbl_match = u_kind[3].match;
    assign capture_pd_pending = pending[4];
    assign capture_pd_match = u_kind[4].match;
    assign capture_lb_pending = pending[5];
    assign capture_lb_match = u_kind[5].match;

endmodule
