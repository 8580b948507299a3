module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    wire rst_n_synced;

    sync_2ff u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_synced)
    );

    // the tester drives reset straight from the port in test mode
    assign rst = test_mode ? ~rst_n : ~rst_n_synced;

endmodule
