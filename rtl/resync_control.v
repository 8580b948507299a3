module resync_control (
    input  wire clk,
    input  wire rst,
    input  wire far_request,
    input  wire far_acknowledge,
    output reg  request,
    output reg  acknowledge,
    output wire clear,
    output wire open
);

    localparam [1:0] RUN = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] CLEAR = 2'd2;
    localparam [1:0] RELEASE = 2'd3;

    reg [1:0] state;
    reg [1:0] next_state;
    reg       again;

    // a new request waits until the far side has seen the last one fall,
    // because an acknowledge still high from it would close the new one at once
    always @(*) begin
        if (rst) begin
            if (state == RELEASE && far_acknowledge)
                next_state = RELEASE;
            else
                next_state = REQUEST;
        end
        else begin
            case (state)
                RUN: next_state = RUN;
                REQUEST: next_state = far_acknowledge ? CLEAR : REQUEST;
                CLEAR: next_state = RELEASE;
                default: begin
                    if (far_acknowledge)
                        next_state = RELEASE;
                    else if (again)
                        next_state = REQUEST;
                    else
                        next_state = RUN;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        state <= next_state;
        request <= next_state == REQUEST || next_state == CLEAR;
        again <= next_state == RELEASE && (again || rst);
        acknowledge <= far_request;
    end

    // own toggles are cleared while the far side resyncs, and once more
    // before our own request falls
    assign clear = far_request || (state == REQUEST && far_acknowledge && !rst) || state == CLEAR;

    // one cycle past the far request, so that its toggles are seen cleared
    assign open = rst || state != RUN || far_request || acknowledge;

endmodule
