module correlator (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        start,
    input  wire        abort,
    output reg         running,
    output reg         reading,
    output reg  [10:0] pd_address,
    output reg  [10:0] lb_address,
    input  wire [1:0]  pd_signs,
    input  wire [1:0]  lb_signs,

    output reg         result_valid,
    output reg         result_aborted,
    output reg  [9:0]  result_lag,
    output reg  [11:0] result_peak
);

    localparam [10:0] FIRST_TERM = 11'd256;
    localparam [10:0] LAST_TERM = 11'd1791;
    localparam [9:0]  LAST_LAG = 10'd512;

    wire search_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (running || start || rst),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    wire stop = rst || abort;

    // lag l reads pd[n] and lb[n + l] for n = 256 to 1791
    reg  [9:0] lag_index;
    wire       last_term = pd_address == LAST_TERM;
    wire       last_lag = lag_index == LAST_LAG;

    always @(posedge search_clk) begin
        if (stop) begin
            reading <= 1'b0;
        end
        else if (start) begin
            reading <= 1'b1;
            pd_address <= FIRST_TERM;
            lb_address <= 11'd0;
            lag_index <= 10'd0;
        end
        else if (reading) begin
            if (last_term) begin
                reading <= !last_lag;
                pd_address <= FIRST_TERM;
                lb_address <= {1'b0, lag_index} + 11'd1;
                lag_index <= lag_index + 10'd1;
            end
            else begin
                pd_address <= pd_address + 11'd1;
                lb_address <= lb_address + 11'd1;
            end
        end
    end

    // flags follow the read through the memory and its output register
    reg        read_valid;
    reg        read_first;
    reg        read_last;
    reg        read_final;
    reg        sign_valid;
    reg        sign_first;
    reg        sign_last;
    reg        sign_final;
    reg  [3:0] signs;

    always @(posedge search_clk) begin
        if (stop) begin
            read_valid <= 1'b0;
            sign_valid <= 1'b0;
        end
        else begin
            read_valid <= reading;
            read_first <= pd_address == FIRST_TERM;
            read_last <= last_term;
            read_final <= last_term && last_lag;
            sign_valid <= read_valid;
            sign_first <= read_first;
            sign_last <= read_last;
            sign_final <= read_final;
        end
        signs <= {pd_signs, lb_signs};
    end

    // one term, halved, Re = (ac + bd) / 2 and Im = (bc - ad) / 2, with
    // a and b the signs of pd, c and d those of lb
    wire pd_i = signs[2];
    wire pd_q = signs[3];
    wire lb_i = signs[0];
    wire lb_q = signs[1];
    wire ac = pd_i == lb_i;
    wire bd = pd_q == lb_q;
    wire bc = pd_q == lb_i;
    wire ad = pd_i == lb_q;
    wire [11:0] term_re = (ac && bd) ? 12'd1 : ((!ac && !bd) ? 12'hfff : 12'd0);
    wire [11:0] term_im = (bc && !ad) ? 12'd1 : ((!bc && ad) ? 12'hfff : 12'd0);

    reg [11:0] sum_re;
    reg [11:0] sum_im;
    reg        sum_done;
    reg        sum_final;

    always @(posedge search_clk) begin
        if (stop) begin
            sum_done <= 1'b0;
        end
        else begin
            sum_done <= sign_valid && sign_last;
            sum_final <= sign_final;
        end
        if (sign_valid) begin
            sum_re <= (sign_first ? 12'd0 : sum_re) + term_re;
            sum_im <= (sign_first ? 12'd0 : sum_im) + term_im;
        end
    end

    // |Re c| + |Im c| of the finished lag, then the comparison. A strict
    // comparison keeps the lowest lag on a tie.
    wire [11:0] magnitude_re = sum_re[11] ? -sum_re : sum_re;
    wire [11:0] magnitude_im = sum_im[11] ? -sum_im : sum_im;

    reg        metric_valid;
    reg        metric_final;
    reg [11:0] metric;
    reg [9:0]  metric_lag;
    reg [11:0] best_peak;
    reg [9:0]  best_lag;

    always @(posedge search_clk) begin
        if (stop) begin
            metric_valid <= 1'b0;
        end
        else if (start) begin
            metric_valid <= 1'b0;
            metric_lag <= 10'd0;
        end
        else begin
            metric_valid <= sum_done;
            metric_final <= sum_final;
            metric <= magnitude_re + magnitude_im;
            if (metric_valid)
                metric_lag <= metric_lag + 10'd1;
        end
    end

    always @(posedge search_clk) begin
        if (start) begin
            best_peak <= 12'd0;
            best_lag <= 10'd0;
        end
        else if (metric_valid && metric > best_peak) begin
            best_peak <= metric;
            best_lag <= metric_lag;
        end
    end

    // result registers
    wire finish = metric_valid && metric_final;
    wire        final_better = metric > best_peak;
    wire [11:0] final_peak = final_better ? metric : best_peak;
    wire [9:0]  final_lag = final_better ? metric_lag : best_lag;

    always @(posedge search_clk) begin
        if (rst) begin
            running <= 1'b0;
            result_valid <= 1'b0;
            result_aborted <= 1'b0;
            result_lag <= 10'd0;
            result_peak <= 12'd0;
        end
        else if (abort) begin
            result_aborted <= result_aborted || running;
            running <= 1'b0;
        end
        else if (start) begin
            running <= 1'b1;
            result_valid <= 1'b0;
            result_aborted <= 1'b0;
        end
        else if (finish) begin
            running <= 1'b0;
            result_valid <= 1'b1;
            result_lag <= final_lag - 10'd256;
            result_peak <= final_peak + final_peak;
        end
    end

endmodule
