module fakeram7_2048x39 (
    output reg  [38:0] rd_out,
    input  wire [10:0] addr_in,
    input  wire        we_in,
    input  wire [38:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [38:0] mem [0:2047];

    // a write replaces the word, where the kit's own model ORs it into the old one
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
