module capture_memory (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [10:0] address,
    input  wire [38:0] write_data,
    output wire [38:0] read_data
);

    fakeram7_2048x39 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
