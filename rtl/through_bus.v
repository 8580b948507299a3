module through_bus (
    input  wire         clk,
    input  wire [255:0] bus_in,
    output wire [255:0] bus_out
);

    reg [255:0] north_stage;
    reg [255:0] south_stage;

    always @(posedge clk) begin
        north_stage <= bus_in;
        south_stage <= north_stage;
    end

    assign bus_out = south_stage;

endmodule
