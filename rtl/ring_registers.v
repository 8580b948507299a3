module ring_registers #(
    parameter TAPS = 3
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,

    input  wire            request,
    input  wire            request_write,
    input  wire [15:0]     request_address,
    input  wire [31:0]     request_data,
    output reg  [7:0]      response_status,
    output wire [31:0]     response_data,

    input  wire            ring_open,
    input  wire            core_resync_seen,
    input  wire            command_busy,
    input  wire            command_dropped,
    output wire            command_launch,
    output wire [114:0]    command_out,

    input  wire            mirror_fresh,
    input  wire [3:0]      mirror_done,
    input  wire [47:0]     mirror_count,
    input  wire [5:0]      mirror_pending,
    input  wire [5:0]      mirror_late,
    input  wire            mirror_active_bank,
    input  wire            mirror_pd_on,
    input  wire            mirror_delay_clamp,
    input  wire [7:0]      mirror_refused,
    input  wire [24:0]     mirror_search,
    input  wire [7:0]      mirror_capture,
    input  wire [38:0]     mirror_word,
    input  wire            mirror_word_valid,
    input  wire            mirror_word_busy,

    output reg  [TAPS-1:0] table_we,
    output reg  [6:0]      table_waddr,
    output reg  [31:0]     table_wdata,
    output reg             table_wbank
);

    localparam [7:0] STATUS_OK = 8'h00;
    localparam [7:0] STATUS_REFUSED = 8'h01;
    localparam [7:0] STATUS_UNMAPPED = 8'h03;

    localparam [15:0] ADDRESS_ID = 16'h0000;
    localparam [15:0] ADDRESS_STATUS = 16'h0001;
    localparam [15:0] ADDRESS_COUNT0 = 16'h0002;
    localparam [15:0] ADDRESS_COUNT1 = 16'h0003;
    localparam [15:0] ADDRESS_DROPS = 16'h0004;
    localparam [15:0] ADDRESS_SEARCH = 16'h0005;
    localparam [15:0] ADDRESS_CAPTURE = 16'h0006;
    localparam [15:0] ADDRESS_WORD0 = 16'h0008;
    localparam [15:0] ADDRESS_WORD1 = 16'h0009;
    localparam [15:0] ADDRESS_FETCH = 16'h000A;
    localparam [15:0] ADDRESS_ARM = 16'h000B;

    localparam [31:0] IDENTITY = 32'h41445044;
    localparam [2:0]  KIND_FETCH = 3'd6;

    // decode
    wire       write = request && request_write;
    wire       is_arm = request_address == ADDRESS_ARM;
    wire       is_fetch = request_address == ADDRESS_FETCH;
    wire [3:0] event_slot = request_address[5:2];
    wire       is_event = request_address[15:6] == 10'd0 && event_slot >= 4'd4 && event_slot <= 4'd9;
    wire [2:0] event_kind = event_slot[2:0] - 3'd4;
    wire [4:0] table_index = request_address[11:7];
    wire       is_table = request_address[15:12] == 4'h1 && table_index < TAPS;

    // event payload and target registers
    wire [31:0] event_word0 [0:5];
    wire [31:0] event_word1 [0:5];
    wire [47:0] event_target [0:5];

    genvar k;
    genvar w;
    generate
        for (k = 0; k < 6; k = k + 1) begin : u_event
            wire [31:0] value [0:3];

            for (w = 0; w < 4; w = w + 1) begin : u_word
                localparam WIDTH = w == 3 ? 16 : 32;

                reg  [WIDTH-1:0] data;
                wire             word_clk;
                wire             hit = write && is_event && event_kind == k && request_address[1:0] == w;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (hit || rst),
                    .test_enable (scan_en),
                    .gated_clk   (word_clk)
                );

                always @(posedge word_clk) begin
                    if (rst)
                        data <= {WIDTH{1'b0}};
                    else
                        data <= request_data[WIDTH-1:0];
                end

                assign value[w] = {{(32-WIDTH){1'b0}}, data};
            end

            assign event_word0[k] = value[0];
            assign event_word1[k] = value[1];
            assign event_target[k] = {value[3][15:0], value[2]};
        end
    endgenerate

    // mirror state
    reg        mirror_valid;
    reg  [3:0] sent;
    reg        table_wait;
    reg        fetch_in_flight;
    reg  [38:0] word;
    reg        word_valid;
    reg        word_busy;
    reg  [7:0] table_refused;
    reg  [7:0] command_refused;
    reg  [7:0] resync_dropped;

    // the mirror register clears one edge after a resync opens, so the
    // accept tests also look at ring_open to refuse in that first cycle
    wire       mirror_open = mirror_valid && !ring_open;

    // commands
    wire [2:0] arm_kind = request_data[2:0];
    wire       arm_ok = arm_kind <= 3'd5 && mirror_open && !command_busy && !mirror_pending[arm_kind];
    wire       fetch_ok = mirror_open && !command_busy;
    wire       arm = write && is_arm && arm_ok;
    wire       fetch = write && is_fetch && fetch_ok;
    wire       command_refuse = write && ((is_arm && !arm_ok) || (is_fetch && !fetch_ok));

    assign command_launch = arm || fetch;
    assign command_out = is_fetch ? {KIND_FETCH, request_data, 32'd0, 48'd0} : {arm_kind, event_word0[arm_kind], event_word1[arm_kind], event_target[arm_kind]};

    // a mirror settles the ring's view once it has seen every command finish
    wire mirror_current = mirror_fresh && !ring_open;
    wire mirror_settled = mirror_current && (!mirror_valid || (mirror_done == sent && !command_launch));

    always @(posedge clk) begin
        if (rst || ring_open)
            mirror_valid <= 1'b0;
        else if (mirror_current)
            mirror_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            sent <= 4'd0;
        else if (mirror_current && !mirror_valid)
            sent <= mirror_done;
        else if (command_launch)
            sent <= sent + 4'd1;
    end

    always @(posedge clk) begin
        if (rst || ring_open)
            fetch_in_flight <= 1'b0;
        else if (command_launch)
            fetch_in_flight <= fetch_in_flight || fetch;
        else if (mirror_settled)
            fetch_in_flight <= 1'b0;
    end

    // table wait: from a table ARM until a mirror whose done count has
    // reached that ARM's place shows the table kind not pending; later
    // commands do not hold it, so it does not need a settled mirror
    reg  [3:0] table_place;
    reg        table_taken;
    wire [3:0] table_ahead = sent - table_place;
    wire [3:0] table_behind = sent - mirror_done;
    wire       table_seen = mirror_current && mirror_valid && (table_taken || table_behind <= table_ahead);
    wire       table_arm = arm && arm_kind == 3'd3;

    always @(posedge clk) begin
        if (rst || ring_open) begin
            table_wait <= 1'b0;
            table_taken <= 1'b0;
        end
        else if (table_arm) begin
            table_wait <= 1'b1;
            table_taken <= 1'b0;
        end
        else if (table_wait && table_seen) begin
            table_wait <= mirror_pending[3];
            table_taken <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (table_arm)
            table_place <= sent + 4'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            word_busy <= 1'b0;
        end
        else if (fetch) begin
            word_valid <= 1'b0;
            word_busy <= 1'b0;
        end
        else if (mirror_settled) begin
            word_valid <= mirror_word_valid;
            word_busy <= mirror_word_busy;
        end
    end

    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (mirror_settled || rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        if (rst)
            word <= 39'd0;
        else
            word <= mirror_word;
    end

    // table writes go to the shadow bank, the one that the mirror shows inactive
    wire table_ok = mirror_open && !table_wait && !mirror_pending[3];
    wire table_write = write && is_table && table_ok;
    wire table_refuse = write && is_table && !table_ok;

    always @(posedge clk) begin
        if (rst)
            table_we <= {TAPS{1'b0}};
        else if (table_write)
            table_we <= {{(TAPS-1){1'b0}}, 1'b1} << table_index;
        else
            table_we <= {TAPS{1'b0}};
    end

    always @(posedge clk) begin
        if (table_write) begin
            table_waddr <= request_address[6:0];
            table_wdata <= request_data;
            table_wbank <= !mirror_active_bank;
        end
    end

    // refusal counters, saturating
    always @(posedge clk) begin
        if (rst)
            table_refused <= 8'd0;
        else if (table_refuse && table_refused != 8'hff)
            table_refused <= table_refused + 8'd1;
    end

    always @(posedge clk) begin
        if (rst)
            command_refused <= 8'd0;
        else if (command_refuse && command_refused != 8'hff)
            command_refused <= command_refused + 8'd1;
    end

    always @(posedge clk) begin
        if (rst)
            resync_dropped <= 8'd0;
        else if (command_dropped && resync_dropped != 8'hff)
            resync_dropped <= resync_dropped + 8'd1;
    end

    // register reads
    wire [31:0] status = {table_wait, 1'b0, mirror_late, 5'd0, mirror_delay_clamp, mirror_pd_on, mirror_active_bank, 2'd0, mirror_pending, 6'd0, core_resync_seen, mirror_open};
    wire [31:0] drops = {resync_dropped, mirror_refused, command_refused, table_refused};
    wire [31:0] search = {1'b0, mirror_search[24:22], 4'd0, mirror_search[21:10], 2'd0, mirror_search[9:0]};

    reg [31:0] read_data;
    reg        readable;
    reg        writable;

    always @(*) begin
        read_data = 32'd0;
        readable = 1'b1;
        writable = 1'b0;
        case (request_address)
            ADDRESS_ID: read_data = IDENTITY;
            ADDRESS_STATUS: read_data = status;
            ADDRESS_COUNT0: read_data = mirror_count[31:0];
            ADDRESS_COUNT1: read_data = {16'd0, mirror_count[47:32]};
            ADDRESS_DROPS: read_data = drops;
            ADDRESS_SEARCH: read_data = search;
            ADDRESS_CAPTURE: read_data = {24'd0, mirror_capture};
            ADDRESS_WORD0: read_data = word[31:0];
            ADDRESS_WORD1: read_data = {13'd0, fetch_in_flight, word_busy, word_valid, 9'd0, word[38:32]};
            ADDRESS_FETCH: begin
                readable = 1'b0;
                writable = 1'b1;
            end
            ADDRESS_ARM: begin
                readable = 1'b0;
                writable = 1'b1;
            end
            default: begin
                if (is_event) begin
                    writable = 1'b1;
                    case (request_address[1:0])
                        2'd0: read_data = event_word0[event_kind];
                        2'd1: read_data = event_word1[event_kind];
                        2'd2: read_data = event_target[event_kind][31:0];
                        default: read_data = {16'd0, event_target[event_kind][47:32]};
                    endcase
                end
                else begin
                    readable = 1'b0;
                    writable = is_table;
                end
            end
        endcase
    end

    always @(*) begin
        if (request_write ? !writable : !readable)
            response_status = STATUS_UNMAPPED;
        else if (command_refuse || table_refuse)
            response_status = STATUS_REFUSED;
        else
            response_status = STATUS_OK;
    end

    assign response_data = request_write ? request_data : (readable ? read_data : 32'd0);

endmodule
