module amboseli_dpd (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire [31:0]  car0_tdata,
    input  wire         car0_tvalid,
    output wire         car0_tready,
    input  wire [31:0]  car1_tdata,
    input  wire         car1_tvalid,
    output wire         car1_tready,
    input  wire [31:0]  lb_tdata,
    input  wire         lb_tvalid,
    output wire         lb_tready,

    output wire [31:0]  dac_tdata,
    output wire         dac_tvalid,

    input  wire         ring_in_valid,
    input  wire [63:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [63:0]  ring_out_data,

    input  wire [255:0] tbus_in,
    output wire [255:0] tbus_out,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam TAPS = 3;

    // resets
    wire core_rst;
    wire ring_rst;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // scan_in and scan_out are connected when the chains are stitched after placement
    assign scan_out = 16'd0;

    // register ring
    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire [7:0]  response_status;
    wire [31:0] response_data;

    ring_node u_ring_node (
        .clk             (ring_clk),
        .node_reset      (ring_rst),
        .in_valid        (ring_in_valid),
        .in_data         (ring_in_data),
        .out_valid       (ring_out_valid),
        .out_data        (ring_out_data),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .response_status (response_status),
        .response_data   (response_data)
    );

    wire            ring_open;
    wire            core_resync_seen;
    wire            command_busy;
    wire            command_dropped;
    wire            command_launch;
    wire [114:0]    command_in;
    wire [148:0]    mirror_copy;
    wire            mirror_fresh;
    wire [TAPS-1:0] table_we;
    wire [6:0]      table_waddr;
    wire [31:0]     table_wdata;
    wire            table_wbank;

    // mirror fields, core state as the ring last saw it
    wire [3:0]  seen_done;
    wire [47:0] seen_count;
    wire [5:0]  seen_pending;
    wire [5:0]  seen_late;
    wire        seen_active_bank;
    wire        seen_pd_on;
    wire        seen_delay_clamp;
    wire [7:0]  seen_refused;
    wire [24:0] seen_search;
    wire [7:0]  seen_capture;
    wire [38:0] seen_word;
    wire        seen_word_valid;
    wire        seen_word_busy;

    assign {seen_done, seen_count, seen_pending, seen_late, seen_active_bank, seen_pd_on, seen_delay_clamp, seen_refused, seen_search, seen_capture, seen_word, seen_word_valid, seen_word_busy} = mirror_copy;

    ring_registers u_ring_registers (
        .clk                (ring_clk),
        .rst                (ring_rst),
        .scan_en            (scan_en),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .response_status    (response_status),
        .response_data      (response_data),
        .ring_open          (ring_open),
        .core_resync_seen   (core_resync_seen),
        .command_busy       (command_busy),
        .command_dropped    (command_dropped),
        .command_launch     (command_launch),
        .command_out        (command_in),
        .mirror_fresh       (mirror_fresh),
        .mirror_done        (seen_done),
        .mirror_count       (seen_count),
        .mirror_pending     (seen_pending),
        .mirror_late        (seen_late),
        .mirror_active_bank (seen_active_bank),
        .mirror_pd_on       (seen_pd_on),
        .mirror_delay_clamp (seen_delay_clamp),
        .mirror_refused     (seen_refused),
        .mirror_search      (seen_search),
        .mirror_capture     (seen_capture),
        .mirror_word        (seen_word),
        .mirror_word_valid  (seen_word_valid),
        .mirror_word_busy   (seen_word_busy),
        .table_we           (table_we),
        .table_waddr        (table_waddr),
        .table_wdata        (table_wdata),
        .table_wbank        (table_wbank)
    );

    // clock-domain crossing
    wire         command_take;
    wire [114:0] command;
    wire         command_done;
    wire [144:0] mirror_state;

    event_bridge u_event_bridge (
        .ring_clk         (ring_clk),
        .ring_rst         (ring_rst),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .command_launch   (command_launch),
        .command_in       (command_in),
        .command_busy     (command_busy),
        .ring_open        (ring_open),
        .core_resync_seen (core_resync_seen),
        .command_dropped  (command_dropped),
        .mirror_copy      (mirror_copy),
        .mirror_fresh     (mirror_fresh),
        .command_take     (command_take),
        .command_out      (command),
        .command_done     (command_done),
        .mirror_state     (mirror_state)
    );

    wire [2:0]  command_kind = command[114:112];
    wire [31:0] command_word0 = command[111:80];
    wire [31:0] command_word1 = command[79:48];
    wire [47:0] command_target = command[47:0];

    // timed events
    wire [47:0] count;
    wire        ready;
    wire        event_done;
    wire        trk0_pending;
    wire [31:0] trk0_freq;
    wire [31:0] trk0_rate;
    wire [47:0] trk0_match;
    wire        trk0_taken;
    wire        trk1_pending;
    wire [31:0] trk1_freq;
    wire [31:0] trk1_rate;
    wire [47:0] trk1_match;
    wire        trk1_taken;
    wire        dly_pending;
    wire [31:0] dly_delay;
    wire [31:0] dly_rate;
    wire [47:0] dly_match;
    wire        dly_taken;
    wire        tbl_pending;
    wire        tbl_bank;
    wire        tbl_pd_on;
    wire [4:0]  tbl_shift;
    wire [47:0] tbl_match;
    wire        tbl_taken;
    wire        capture_pd_pending;
    wire [47:0] capture_pd_match;
    wire        capture_pd_start;
    wire        capture_lb_pending;
    wire [47:0] capture_lb_match;
    wire        capture_lb_start;
    wire [5:0]  pending;
    wire [5:0]  late;
    wire [7:0]  refused;

    event_unit u_event_unit (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .command_take       (command_take),
        .command_kind       (command_kind),
        .command_word0      (command_word0),
        .command_word1      (command_word1),
        .command_target     (command_target),
        .event_done         (event_done),
        .count              (count),
        .ready              (ready),
        .trk0_pending       (trk0_pending),
        .trk0_freq          (trk0_freq),
        .trk0_rate          (trk0_rate),
        .trk0_match         (trk0_match),
        .trk0_taken         (trk0_taken),
        .trk1_pending       (trk1_pending),
        .trk1_freq          (trk1_freq),
        .trk1_rate          (trk1_rate),
        .trk1_match         (trk1_match),
        .trk1_taken         (trk1_taken),
        .dly_pending        (dly_pending),
        .dly_delay          (dly_delay),
        .dly_rate           (dly_rate),
        .dly_match          (dly_match),
        .dly_taken          (dly_taken),
        .tbl_pending        (tbl_pending),
        .tbl_bank           (tbl_bank),
        .tbl_pd_on          (tbl_pd_on),
        .tbl_shift          (tbl_shift),
        .tbl_match          (tbl_match),
        .tbl_taken          (tbl_taken),
        .capture_pd_pending (capture_pd_pending),
        .capture_pd_match   (capture_pd_match),
        .capture_pd_start   (capture_pd_start),
        .capture_lb_pending (capture_lb_pending),
        .capture_lb_match   (capture_lb_match),
        .capture_lb_start   (capture_lb_start),
        .pending            (pending),
        .late               (late),
        .refused            (refused)
    );

    assign car0_tready = ready;
    assign car1_tready = ready;
    assign lb_tready = ready;

    // datapath
    wire [38:0] pd_word;
    wire        active_bank;
    wire        pd_on;
    wire        delay_clamp;

    dpd_datapath u_datapath (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .car0_data    (car0_tdata),
        .car0_valid   (car0_tvalid),
        .car1_data    (car1_tdata),
        .car1_valid   (car1_tvalid),
        .count        (count),
        .trk0_pending (trk0_pending),
        .trk0_freq    (trk0_freq),
        .trk0_rate    (trk0_rate),
        .trk0_match   (trk0_match),
        .trk0_taken   (trk0_taken),
        .trk1_pending (trk1_pending),
        .trk1_freq    (trk1_freq),
        .trk1_rate    (trk1_rate),
        .trk1_match   (trk1_match),
        .trk1_taken   (trk1_taken),
        .dly_pending  (dly_pending),
        .dly_delay    (dly_delay),
        .dly_rate     (dly_rate),
        .dly_match    (dly_match),
        .dly_taken    (dly_taken),
        .tbl_pending  (tbl_pending),
        .tbl_bank     (tbl_bank),
        .tbl_pd_on    (tbl_pd_on),
        .tbl_shift    (tbl_shift),
        .tbl_match    (tbl_match),
        .tbl_taken    (tbl_taken),
        .ring_clk     (ring_clk),
        .table_we     (table_we),
        .table_waddr  (table_waddr),
        .table_wdata  (table_wdata),
        .table_wbank  (table_wbank),
        .dac_data     (dac_tdata),
        .dac_valid    (dac_tvalid),
        .pd_word      (pd_word),
        .active_bank  (active_bank),
        .pd_on        (pd_on),
        .delay_clamp  (delay_clamp)
    );

    // capture, search and readout
    wire        search_start;
    wire        search_running;
    wire        search_read;
    wire [10:0] search_pd_address;
    wire [10:0] search_lb_address;
    wire        pd_owned;
    wire        lb_owned;
    wire        readout_read;
    wire        readout_memory;
    wire [10:0] readout_address;
    wire        pd_enable;
    wire        pd_write;
    wire [10:0] pd_address;
    wire [38:0] pd_write_data;
    wire [38:0] pd_read_data;
    wire        lb_enable;
    wire        lb_write;
    wire [10:0] lb_address;
    wire [38:0] lb_write_data;
    wire [38:0] lb_read_data;
    wire [7:0]  capture_status;

    capture_control u_capture_control (
        .clk               (core_clk),
        .rst               (core_rst),
        .count             (count),
        .pd_word           (pd_word),
        .lb_data           (lb_tdata),
        .lb_valid          (lb_tvalid),
        .pd_pending        (capture_pd_pending),
        .pd_match          (capture_pd_match),
        .pd_start          (capture_pd_start),
        .lb_pending        (capture_lb_pending),
        .lb_match          (capture_lb_match),
        .lb_start          (capture_lb_start),
        .search_start      (search_start),
        .search_running    (search_running),
        .search_read       (search_read),
        .search_pd_address (search_pd_address),
        .search_lb_address (search_lb_address),
        .pd_owned          (pd_owned),
        .lb_owned          (lb_owned),
        .readout_read      (readout_read),
        .readout_memory    (readout_memory),
        .readout_address   (readout_address),
        .pd_enable         (pd_enable),
        .pd_write          (pd_write),
        .pd_address        (pd_address),
        .pd_write_data     (pd_write_data),
        .lb_enable         (lb_enable),
        .lb_write          (lb_write),
        .lb_address        (lb_address),
        .lb_write_data     (lb_write_data),
        .status            (capture_status)
    );

    capture_memory u_capture_pd (
        .clk        (core_clk),
        .enable     (pd_enable),
        .write      (pd_write),
        .address    (pd_address),
        .write_data (pd_write_data),
        .read_data  (pd_read_data)
    );

    capture_memory u_capture_lb (
        .clk        (core_clk),
        .enable     (lb_enable),
        .write      (lb_write),
        .address    (lb_address),
        .write_data (lb_write_data),
        .read_data  (lb_read_data)
    );

    wire        result_valid;
    wire        result_aborted;
    wire [9:0]  result_lag;
    wire [11:0] result_peak;

    correlator u_correlator (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .start          (search_start),
        .abort          (capture_pd_start || capture_lb_start),
        .running        (search_running),
        .reading        (search_read),
        .pd_address     (search_pd_address),
        .lb_address     (search_lb_address),
        .pd_signs       ({pd_read_data[35], pd_read_data[17]}),
        .lb_signs       ({lb_read_data[35], lb_read_data[17]}),
        .result_valid   (result_valid),
        .result_aborted (result_aborted),
        .result_lag     (result_lag),
        .result_peak    (result_peak)
    );

    wire        fetch_done;
    wire [38:0] word;
    wire        word_valid;
    wire        word_busy;

    capture_readout u_capture_readout (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .command_take    (command_take),
        .command_kind    (command_kind),
        .command_address (command_word0[11:0]),
        .fetch_done      (fetch_done),
        .pd_owned        (pd_owned),
        .lb_owned        (lb_owned),
        .pd_start        (capture_pd_start),
        .lb_start        (capture_lb_start),
        .read            (readout_read),
        .read_memory     (readout_memory),
        .read_address    (readout_address),
        .pd_data         (pd_read_data),
        .lb_data         (lb_read_data),
        .word            (word),
        .word_valid      (word_valid),
        .word_busy       (word_busy)
    );

    assign command_done = event_done || fetch_done;

    assign mirror_state = {count, pending, late, active_bank, pd_on, delay_clamp, refused, search_running, result_aborted, result_valid, result_peak, result_lag, capture_status, word, word_valid, word_busy};

    // through-bus
    through_bus u_through_bus (
        .clk     (core_clk),
        .bus_in  (tbus_in),
        .bus_out (tbus_out)
    );

endmodule
