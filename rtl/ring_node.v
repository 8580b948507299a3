module ring_node (
    input  wire        clk,
    input  wire        node_reset,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    output reg         out_valid,
    output reg  [63:0] out_data,
    output wire        request,
    output wire        request_write,
    output wire [15:0] request_address,
    output wire [31:0] request_data,
    input  wire [7:0]  response_status,
    input  wire [31:0] response_data
);

    localparam [7:0] STATUS_RESET = 8'h02;

    wire       is_response = in_data[63];
    wire [5:0] hop = in_data[61:56];
    wire       for_this_node = in_valid && !is_response && hop == 6'd0;

    assign request = for_this_node && !node_reset;
    assign request_write = in_data[62];
    assign request_address = in_data[47:32];
    assign request_data = in_data[31:0];

    // the forwarding stage has no reset, so traffic passes while this node is in reset
    always @(posedge clk) begin
        out_valid <= in_valid;
        if (!in_valid || is_response)
            out_data <= in_data;
        else if (hop != 6'd0)
            out_data <= {in_data[63:62], hop - 6'd1, in_data[55:0]};
        else if (node_reset)
            out_data <= {1'b1, in_data[62:56], STATUS_RESET, in_data[47:0]};
        else
            out_data <= {1'b1, in_data[62:56], response_status, in_data[47:32], response_data};
    end

endmodule
