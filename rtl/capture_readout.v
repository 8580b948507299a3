module capture_readout (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        command_take,
    input  wire [2:0]  command_kind,
    input  wire [11:0] command_address,
    output wire        fetch_done,

    input  wire        pd_owned,
    input  wire        lb_owned,
    input  wire        pd_start,
    input  wire        lb_start,
    output wire        read,
    output reg         read_memory,
    output reg  [10:0] read_address,
    input  wire [38:0] pd_data,
    input  wire [38:0] lb_data,

    output reg  [38:0] word,
    output reg         word_valid,
    output reg         word_busy
);

    localparam [2:0] KIND_FETCH = 3'd6;

    reg fetch;
    reg reading;
    reg interrupted;
    reg interrupted_own;

    always @(posedge clk) begin
        if (command_take && command_kind == KIND_FETCH) begin
            read_memory <= command_address[11];
            read_address <= command_address[10:0];
        end
    end

    wire owned = read_memory ? lb_owned : pd_owned;
    wire capture_start = pd_start || lb_start;
    wire own_start = read_memory ? lb_start : pd_start;

    assign read = fetch && !owned;

    always @(posedge clk) begin
        if (rst) begin
            fetch <= 1'b0;
            reading <= 1'b0;
            interrupted <= 1'b0;
            interrupted_own <= 1'b0;
        end
        else begin
            fetch <= command_take && command_kind == KIND_FETCH;
            reading <= read;
            interrupted <= capture_start;
            interrupted_own <= own_start;
        end
    end

    // a capture start while the word is on its way makes it stale, and
    // busy only when that capture is on the fetched memory
    wire stale = interrupted || capture_start;
    wire stale_busy = interrupted_own || own_start;

    assign fetch_done = (fetch && owned) || reading;

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            word_busy <= 1'b0;
        end
        else if (fetch && owned) begin
            word_valid <= 1'b0;
            word_busy <= 1'b1;
        end
        else if (reading) begin
            word_valid <= !stale;
            word_busy <= stale_busy;
        end
        else if (capture_start) begin
            word_valid <= 1'b0;
        end
    end

    wire word_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (reading | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    // the word reaches the ring through the mirror, so it starts at zero
    always @(posedge word_clk) begin
        if (rst)
            word <= 39'd0;
        else
            word <= read_memory ? lb_data : pd_data;
    end

endmodule
