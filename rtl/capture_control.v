module capture_control (
    input  wire        clk,
    input  wire        rst,

    input  wire [47:0] count,
    input  wire [38:0] pd_word,
    input  wire [31:0] lb_data,
    input  wire        lb_valid,

    input  wire        pd_pending,
    input  wire [47:0] pd_match,
    output reg         pd_start,
    input  wire        lb_pending,
    input  wire [47:0] lb_match,
    output reg         lb_start,

    output wire        search_start,
    input  wire        search_running,
    input  wire        search_read,
    input  wire [10:0] search_pd_address,
    input  wire [10:0] search_lb_address,

    output wire        pd_owned,
    output wire        lb_owned,
    input  wire        readout_read,
    input  wire        readout_memory,
    input  wire [10:0] readout_address,

    output wire        pd_enable,
    output wire        pd_write,
    output wire [10:0] pd_address,
    output wire [38:0] pd_write_data,
    output wire        lb_enable,
    output wire        lb_write,
    output wire [10:0] lb_address,
    output wire [38:0] lb_write_data,

    output wire [7:0]  status
);

    // loopback pin register
    reg [31:0] lb_pin_data;
    reg        lb_pin_valid;

    always @(posedge clk) begin
        lb_pin_data <= lb_data;
        lb_pin_valid <= lb_valid;
    end

    // the predistorted capture starts in the cycle C = T_pd and writes
    // pd_word directly, the loopback capture one cycle after C = T_lb, when
    // its sample has passed the pin register. Each start is registered from
    // the cycle in which the count equals its match.
    always @(posedge clk) begin
        if (rst) begin
            pd_start <= 1'b0;
            lb_start <= 1'b0;
        end
        else begin
            pd_start <= pd_pending && count == pd_match;
            lb_start <= lb_pending && count == lb_match;
        end
    end

    // capture counters
    reg        pd_running;
    reg        lb_running;
    reg        pd_complete;
    reg        lb_complete;
    reg [10:0] pd_index;
    reg [10:0] lb_index;
    reg [3:0]  epoch;

    assign search_start = pd_complete && lb_complete && !pd_start && !lb_start;

    always @(posedge clk) begin
        if (rst) begin
            pd_running <= 1'b0;
            pd_complete <= 1'b0;
            pd_index <= 11'd0;
        end
        else if (pd_start) begin
            pd_running <= 1'b1;
            pd_complete <= 1'b0;
            pd_index <= 11'd1;
        end
        else if (pd_running) begin
            pd_index <= pd_index + 11'd1;
            if (pd_index == 11'd2047) begin
                pd_running <= 1'b0;
                pd_complete <= 1'b1;
            end
        end
        else if (search_start) begin
            pd_complete <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            lb_running <= 1'b0;
            lb_complete <= 1'b0;
            lb_index <= 11'd0;
        end
        else if (lb_start) begin
            lb_running <= 1'b1;
            lb_complete <= 1'b0;
            lb_index <= 11'd1;
        end
        else if (lb_running) begin
            lb_index <= lb_index + 11'd1;
            if (lb_index == 11'd2047) begin
                lb_running <= 1'b0;
                lb_complete <= 1'b1;
            end
        end
        else if (search_start) begin
            lb_complete <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            epoch <= 4'd0;
        else
            epoch <= epoch + {3'd0, pd_start} + {3'd0, lb_start};
    end

    assign status = {epoch, lb_running, pd_running, lb_complete, pd_complete};

    // memory ports, owned by a capture, then the search, then readout
    wire pd_capture = pd_start || pd_running;
    wire lb_capture = lb_start || lb_running;

    assign pd_owned = pd_capture || search_running;
    assign lb_owned = lb_capture || search_running;

    assign pd_enable = pd_capture || search_read || (readout_read && !readout_memory);
    assign pd_write = pd_capture;
    assign pd_address = pd_capture ? (pd_start ? 11'd0 : pd_index) : (search_read ? search_pd_address : readout_address);
    assign pd_write_data = pd_word;

    assign lb_enable = lb_capture || search_read || (readout_read && readout_memory);
    assign lb_write = lb_capture;
    assign lb_address = lb_capture ? (lb_start ? 11'd0 : lb_index) : (search_read ? search_lb_address : readout_address);
    wire [17:0] lb_i = {{2{lb_pin_data[15]}}, lb_pin_data[15:0]};
    wire [17:0] lb_q = {{2{lb_pin_data[31]}}, lb_pin_data[31:16]};

    assign lb_write_data = lb_pin_valid ? {3'b100, lb_q, lb_i} : {3'b100, 36'd0};

endmodule
