`timescale 1ns/1ps

module amboseli_dpd_tb;

  localparam int unsigned MAGIC = 32'hA3B0D9D0;
  localparam int unsigned SENTINEL = 32'hE0F0E0F0;
  localparam int unsigned NO_WAIT = 32'hFFFFFFFF;
  localparam int DAC_STAGE = 22;
  localparam int LOOP_DEPTH = 4096;
  localparam int CONFIG_WORDS = 512;
  localparam int EPOCH_TABLE = 16;
  localparam int WINDOW_TABLE = 144;
  localparam int SPAN_TABLE = 256;
  localparam int SEGMENT_WORDS = 8 * 256;
  localparam int OP_WORDS = 10;
  localparam int RING_WORDS = OP_WORDS * 4096;
  localparam int DAC_WORDS = 1 << 21;
  localparam int ALT_WORDS = 16384;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 6;
  localparam int OVERRUN_CYCLES = 16;

  // ring ops, as model/cases.py writes them
  localparam int OP_END = 0;
  localparam int OP_SEND = 1;
  localparam int OP_POLL = 2;
  localparam int OP_CORE_RESET = 3;
  localparam int OP_RING_RESET = 4;
  localparam int OP_PROBE = 5;
  localparam int OP_PROBE_CHECK = 6;
  localparam int OP_COUNT = 7;
  localparam int OP_WAIT = 8;
  localparam int OP_STORM = 9;
  localparam int OP_DROPS = 10;
  localparam int FLAG_VALID = 1 << 8;
  localparam int FLAG_ALIGN = 1 << 9;
  localparam int FLAG_TIMED = 1 << 10;
  localparam int FLAG_ANY = 1 << 12;

  localparam int IDLE = 0;
  localparam int NOISE = 1;
  localparam int CONST = 2;
  localparam int LOOP = 3;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [31:0] car0_tdata;
  logic car0_tvalid;
  wire car0_tready;
  logic [31:0] car1_tdata;
  logic car1_tvalid;
  wire car1_tready;
  logic [31:0] lb_tdata;
  logic lb_tvalid;
  wire lb_tready;
  wire [31:0] dac_tdata;
  wire dac_tvalid;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic [255:0] tbus_in;
  wire [255:0] tbus_out;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  amboseli_dpd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .car0_tdata(car0_tdata),
    .car0_tvalid(car0_tvalid),
    .car0_tready(car0_tready),
    .car1_tdata(car1_tdata),
    .car1_tvalid(car1_tvalid),
    .car1_tready(car1_tready),
    .lb_tdata(lb_tdata),
    .lb_tvalid(lb_tvalid),
    .lb_tready(lb_tready),
    .dac_tdata(dac_tdata),
    .dac_tvalid(dac_tvalid),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tbus_in(tbus_in),
    .tbus_out(tbus_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cases
  string test;
  real period_ns;
  logic [31:0] config_words [0:CONFIG_WORDS];
  logic [31:0] segments [0:SEGMENT_WORDS];
  logic [31:0] ring_ops [0:RING_WORDS];
  logic [31:0] dac_expected [0:DAC_WORDS];
  logic [31:0] dac_alternate [0:ALT_WORDS];
  logic loaded;
  int segment_count;
  int op_count;
  int epoch_count;
  int window_count;

  // core side state
  int unsigned cycle;
  int epoch;
  int unsigned count;
  logic ready_seen;
  int segment_index;
  int span_index;
  int core_reset_left;
  logic core_reset_request;
  int core_reset_length;
  logic [31:0] loop_history [0:LOOP_DEPTH-1];
  logic [255:0] tbus_history [0:2];
  logic window_switched [0:15];
  int latency;
  longint unsigned stream_cycles;
  longint unsigned stream_samples;
  logic streaming;
  realtime stream_start;

  // ring side state
  int unsigned ring_cycles;
  logic ring_checks;
  logic got_valid;
  logic [63:0] got_data;
  logic [15:0] probe_ok_address;
  logic [31:0] probe_ok_data;
  logic [15:0] probe_reset_address;
  logic [31:0] probe_reset_data;
  int storm_taken;
  int storm_refused;

  task automatic fail(input string message);
    $display("BENCH FAIL test=%0s time=%0.3f ns cycle=%0d epoch=%0d C=%0d ring_cycle=%0d: %0s",
             test, $realtime, cycle, epoch, count, ring_cycles, message);
    $finish;
    forever #1000;
  endtask

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [31:0] noise(input logic [15:0] seed, input logic [31:0] index, input int lane);
    logic [31:0] base;
    base = {16'b0, seed} * 32'h9E3779B1 + lane * 32'hC2B2AE3D;
    return mix32(index * 32'h85EBCA77 + base);
  endfunction

  // valid and word of one input, LOOP comes from the DAC history instead
  function automatic logic [32:0] source(input int mode, input logic [31:0] param, input logic [31:0] index, input int lane);
    logic [31:0] hash;
    logic [15:0] i;
    logic [15:0] q;
    logic valid;
    hash = noise(param[15:0], index, lane);
    valid = 1'b1;
    case (mode)
      IDLE: valid = 1'b0;
      NOISE: begin
        i = $signed(hash[15:0]) >>> param[19:16];
        q = $signed(hash[31:16]) >>> param[19:16];
        hash = {q, i};
        if (param[20])
          valid = (noise(param[15:0], index, lane + 4) & 32'd3) != 0;
      end
      CONST: hash = param;
      default: ;
    endcase
    return {valid, hash};
  endfunction

  function automatic string flit_text(input logic valid, input logic [63:0] flit);
    return $sformatf("valid=%0d resp=%0d wr=%0d hop=%0d status=%0d addr=%04h data=%08h",
                     valid, flit[63], flit[62], flit[61:56], flit[55:48], flit[47:32], flit[31:0]);
  endfunction

  // load
  initial begin
    string folder;
    loaded = 1'b0;
    test = "";
    if (!$value$plusargs("test=%s", test))
      fail("no +test= given");
    folder = {"tests/cases/", test, "/"};
    for (int k = 0; k <= CONFIG_WORDS; k++) config_words[k] = 32'h0;
    $readmemh({folder, "cfg.hex"}, config_words);
    if (config_words[0] != MAGIC || config_words[CONFIG_WORDS] != SENTINEL)
      fail({"missing or short ", folder, "cfg.hex (make cases writes it)"});
    epoch_count = config_words[2];
    window_count = config_words[3];
    segment_count = config_words[4];
    op_count = config_words[5];
    $readmemh({folder, "stim.hex"}, segments);
    $readmemh({folder, "ring.hex"}, ring_ops);
    $readmemh({folder, "dac.hex"}, dac_expected);
    $readmemh({folder, "alt.hex"}, dac_alternate);
    if (segments[8 * segment_count] != SENTINEL)
      fail({"short ", folder, "stim.hex"});
    if (ring_ops[OP_WORDS * op_count] != SENTINEL)
      fail({"short ", folder, "ring.hex"});
    if (dac_expected[config_words[7]] != SENTINEL)
      fail({"short ", folder, "dac.hex (make cases writes it)"});
    if (dac_alternate[config_words[8]] != SENTINEL)
      fail({"short ", folder, "alt.hex"});
    loaded = 1'b1;
  end

  // clocks
  initial begin
    int unsigned period_ps;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_clk = 1'b0;
    forever begin
      #((period_ps / 2) * 0.001);
      core_clk = 1'b1;
      #((period_ps - period_ps / 2) * 0.001);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #4.0;
      ring_clk = 1'b1;
      #4.0;
      ring_clk = 1'b0;
    end
  end

  // core side: inputs, DAC, through-bus
  // the expected stream of an epoch is a list of spans, stored or of one value
  function automatic logic [31:0] expected_dac(input int unsigned slot);
    int last;
    int base;
    last = config_words[EPOCH_TABLE + 4 * epoch] + config_words[EPOCH_TABLE + 4 * epoch + 1] - 1;
    while (span_index < last && slot >= config_words[SPAN_TABLE + 4 * (span_index + 1)])
      span_index++;
    base = SPAN_TABLE + 4 * span_index;
    if (config_words[base + 1] != 0)
      return config_words[base + 2];
    return dac_expected[config_words[base + 2] + slot - config_words[base]];
  endfunction

  task automatic check_dac();
    logic [31:0] expected;
    logic [31:0] alternate;
    int unsigned slot;
    int base;
    if (count < DAC_STAGE) begin
      if (dac_tvalid !== 1'b0 || dac_tdata !== 32'h0)
        fail($sformatf("dac before C=%0d: expected tvalid=0 tdata=00000000, got tvalid=%b tdata=%08h", DAC_STAGE, dac_tvalid, dac_tdata));
      return;
    end
    slot = count - DAC_STAGE;
    if (count >= config_words[EPOCH_TABLE + 4 * epoch + 2])
      fail("epoch runs past its cases: the core reset that should end it was not seen");
    expected = expected_dac(slot);
    for (int w = 0; w < window_count; w++) begin
      base = WINDOW_TABLE + 4 * w;
      if (config_words[base] == epoch && slot >= config_words[base + 1] && slot < config_words[base + 2]) begin
        alternate = dac_alternate[config_words[base + 3] + slot - config_words[base + 1]];
        if (!window_switched[w] && dac_tdata === alternate && dac_tvalid === 1'b1)
          return;
        if (!window_switched[w] && dac_tdata === expected && dac_tvalid === 1'b1) begin
          window_switched[w] = 1'b1;
          $display("note: late event %0d applied at slot %0d of epoch %0d", w, slot, epoch);
        end
        if (!window_switched[w])
          fail($sformatf("dac slot %0d in a late window: expected %08h (before) or %08h (after), got tvalid=%b tdata=%08h",
                         slot, alternate, expected, dac_tvalid, dac_tdata));
      end
    end
    if (dac_tvalid !== 1'b1 || dac_tdata !== expected)
      fail($sformatf("dac slot %0d: expected tvalid=1 tdata=%08h, got tvalid=%b tdata=%08h", slot, expected, dac_tvalid, dac_tdata));
    if (epoch == 0 && latency < 0 && dac_tdata != 32'h0) begin
      latency = count;
      $display("FIGURE latency_cycles %0d", latency);
    end
  endtask

  task automatic drive_inputs();
    logic [32:0] value [0:2];
    int base;
    int mode;
    int unsigned delay;
    while (segment_index + 1 < segment_count &&
           (segments[8 * (segment_index + 1)] < epoch ||
            (segments[8 * (segment_index + 1)] == epoch && segments[8 * (segment_index + 1) + 1] <= count)))
      segment_index++;
    base = 8 * segment_index;
    if (segments[base] != epoch)
      fail("no stimulus segment for this epoch");
    for (int lane = 0; lane < 3; lane++) begin
      mode = segments[base + 2 + 2 * lane];
      value[lane] = source(mode, segments[base + 3 + 2 * lane], count, lane);
      if (mode == LOOP) begin
        delay = segments[base + 3 + 2 * lane];
        value[lane] = {1'b1, count >= delay ? loop_history[(count - delay) % LOOP_DEPTH] : 32'h0};
      end
    end
    car0_tvalid = value[0][32];
    car0_tdata = value[0][31:0];
    car1_tvalid = value[1][32];
    car1_tdata = value[1][31:0];
    lb_tvalid = value[2][32];
    lb_tdata = value[2][31:0];
  endtask

  initial begin
    logic ready;
    cycle = 0;
    epoch = -1;
    count = 0;
    ready_seen = 1'b0;
    segment_index = 0;
    span_index = 0;
    core_reset_left = 0;
    core_reset_request = 1'b0;
    core_reset_length = 0;
    latency = -1;
    stream_cycles = 0;
    stream_samples = 0;
    streaming = 1'b0;
    stream_start = 0;
    for (int w = 0; w < 16; w++) window_switched[w] = 1'b0;
    for (int k = 0; k < LOOP_DEPTH; k++) loop_history[k] = 32'h0;
    for (int k = 0; k < 3; k++) tbus_history[k] = 256'h0;
    core_rst_n = 1'b0;
    car0_tvalid = 1'b0;
    car0_tdata = 32'h0;
    car1_tvalid = 1'b0;
    car1_tdata = 32'h0;
    lb_tvalid = 1'b0;
    lb_tdata = 32'h0;
    tbus_in = 256'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    wait (loaded);
    forever begin
      @(negedge core_clk);
      cycle++;
      if (cycle > config_words[1])
        fail("watchdog: the run did not reach its end");

      // resets
      if (cycle == CORE_RESET_CYCLES)
        core_rst_n = 1'b1;
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0)
          core_rst_n = 1'b1;
      end
      if (core_reset_request) begin
        core_reset_request = 1'b0;
        core_rst_n = 1'b0;
        core_reset_left = core_reset_length;
      end

      // the count follows tready, judged once the reset has acted
      ready = cycle > 4 ? car0_tready : 1'b0;
      if (cycle > 4 && (car1_tready !== ready || lb_tready !== ready || ready === 1'bx))
        fail($sformatf("tready differ: car0=%b car1=%b lb=%b", car0_tready, car1_tready, lb_tready));
      if (cycle > 4 && cycle <= CORE_RESET_CYCLES && ready)
        fail("tready high while the core reset is asserted");
      if (ready) begin
        if (!ready_seen) begin
          epoch++;
          count = 0;
          if (epoch >= epoch_count)
            fail("more core epochs than the cases have");
          span_index = config_words[EPOCH_TABLE + 4 * epoch];
        end else begin
          count++;
        end
        check_dac();
        loop_history[count % LOOP_DEPTH] = dac_tdata;
        drive_inputs();
        if (epoch == 0 && dac_tvalid) begin
          if (!streaming) stream_start = $realtime;
          streaming = 1'b1;
        end
        if (streaming) begin
          stream_cycles++;
          if (dac_tvalid) stream_samples++;
        end
      end else begin
        // no port takes a transfer while the logic behind it is in reset, so tready is low from the cycle in
        // which the synchronised reset is asserted; the reset acts at the end of that cycle, and until then
        // the count and the DAC output run on
        if (cycle > 4 && ready_seen && count + 1 >= DAC_STAGE) begin
          if (dac_tvalid !== 1'b1)
            fail("tready fell only with dac_tvalid, so a transfer was taken in the cycle in which the core reset was asserted");
          count++;
          check_dac();
          loop_history[count % LOOP_DEPTH] = dac_tdata;
        end else if (cycle > 4 && (dac_tvalid !== 1'b0 || dac_tdata !== 32'h0))
          fail($sformatf("dac during core reset: expected tvalid=0 tdata=00000000, got tvalid=%b tdata=%08h", dac_tvalid, dac_tdata));
        car0_tvalid = 1'b1;
        car0_tdata = noise(16'hC0DE, cycle, 0);
        car1_tvalid = 1'b1;
        car1_tdata = noise(16'hC0DE, cycle, 1);
        lb_tvalid = 1'b1;
        lb_tdata = noise(16'hC0DE, cycle, 2);
      end
      ready_seen = ready;

      // through-bus: two core cycles, no reset
      if (cycle > 3 && tbus_out !== tbus_history[(cycle - 2) % 3])
        fail($sformatf("tbus_out: expected %064h, got %064h", tbus_history[(cycle - 2) % 3], tbus_out));
      for (int k = 0; k < 8; k++)
        tbus_in[32 * k +: 32] = noise(16'hB05, cycle, 8 + k);
      tbus_history[cycle % 3] = tbus_in;
    end
  end

  // ring side: the bench is the host
  task automatic ring_cycle(input logic valid, input logic [63:0] data);
    ring_in_valid = valid;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_cycles++;
    got_valid = ring_out_valid;
    got_data = ring_out_data;
    if (!valid && ring_checks && (got_valid !== 1'b0 || got_data !== data))
      fail($sformatf("idle flit not passed: expected %0s, got %0s", flit_text(1'b0, data), flit_text(got_valid, got_data)));
  endtask

  function automatic logic [63:0] idle_data();
    return {noise(16'h1D1E, ring_cycles, 20), noise(16'h1D1E, ring_cycles, 21)};
  endfunction

  task automatic wait_until(input logic [31:0] wait_epoch, input logic [31:0] wait_count);
    if (wait_epoch == NO_WAIT)
      return;
    while (!(epoch > $signed(wait_epoch) || (epoch == $signed(wait_epoch) && count >= wait_count)))
      ring_cycle(1'b0, idle_data());
  endtask

  task automatic expect_response(input logic out_valid, input logic [63:0] expected, input logic [63:0] mask, input string what);
    if (got_valid !== out_valid || ((got_data ^ expected) & mask) != 64'h0)
      fail($sformatf("%0s: expected %0s under mask %016h, got %0s", what, flit_text(out_valid, expected), mask,
                     flit_text(got_valid, got_data)));
  endtask

  function automatic logic [63:0] read_flit(input logic [15:0] address);
    return {1'b0, 1'b0, 6'd0, 8'd0, address, 32'h0};
  endfunction

  function automatic logic [15:0] probe_address(input int index);
    return 16'h10 + 16'(4 * (index / 3) + index % 3);
  endfunction

  task automatic run_op(input int index);
    logic [31:0] word [0:OP_WORDS-1];
    int code;
    logic [63:0] flit;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [31:0] data;
    logic done;
    logic seen_reset;
    for (int k = 0; k < OP_WORDS; k++) word[k] = ring_ops[OP_WORDS * index + k];
    code = word[0] & 255;
    flit = {word[3], word[4]};
    expected = {word[5], word[6]};
    mask = {word[7], word[8]};
    wait_until(word[1], word[2]);
    if ((word[0] & FLAG_TIMED) != 0 && (epoch != $signed(word[1]) || count > word[2] + OVERRUN_CYCLES))
      fail($sformatf("ring op %0d meant for C=%0d of epoch %0d started late: the run's schedule is broken", index, word[2], word[1]));
    case (code)
      OP_END: begin
        if (latency < 0)
          fail("no latency measured");
        if (config_words[6] != 0) begin
          $display("FIGURE samples_per_cycle %0.4f", real'(stream_samples) / real'(stream_cycles));
          $display("note: streaming from %0t ns to %0t ns", stream_start, $realtime);
        end
        $display("BENCH PASS");
        $finish;
        forever #1000;
      end
      OP_SEND: begin
        if ((word[0] & FLAG_ALIGN) != 0)
          fork
            begin
              // assert the core reset about two core cycles before the ring edge that takes this flit
              #(4.0 - 2.5 * period_ns);
              core_reset_length = word[9];
              core_reset_request = 1'b1;
            end
          join_none
        ring_cycle(1'b1, flit);
        expect_response(1'b1, expected, mask, $sformatf("ring op %0d, %0s", index, flit_text(1'b1, flit)));
      end
      OP_POLL: begin
        done = 1'b0;
        for (int k = 0; k < word[9] && !done; k++) begin
          ring_cycle(1'b1, flit);
          expect_response(1'b1, {1'b1, 1'b0, 6'd0, 8'd0, flit[47:32], 32'h0}, 64'hFFFFFFFF_00000000,
                          $sformatf("ring op %0d, poll of %04h", index, flit[47:32]));
          data = got_data[31:0] & mask[31:0];
          done = (word[0] & FLAG_ANY) != 0 ? data != 0 : data == expected[31:0];
        end
        if (!done)
          fail($sformatf("ring op %0d: poll of %04h timed out, last data %08h, waiting for %08h under %08h",
                         index, flit[47:32], got_data[31:0], expected[31:0], mask[31:0]));
      end
      OP_CORE_RESET: begin
        core_reset_length = word[9];
        core_reset_request = 1'b1;
      end
      OP_RING_RESET: ring_rst_n = word[9] == 0;
      OP_PROBE: begin
        done = 1'b0;
        seen_reset = 1'b0;
        for (int k = 0; k < word[9] && !done; k++) begin
          data = 32'hA5000000 | (k << 8) | (ring_cycles & 255);
          flit = {1'b0, 1'b1, 6'd0, 8'd0, probe_address(k), data};
          ring_cycle(1'b1, flit);
          expect_response(1'b1, {1'b1, 1'b1, 6'd0, 8'd0, probe_address(k), 32'h0}, 64'hFF00FFFF_00000000,
                          $sformatf("ring op %0d, probe write %0d", index, k));
          if (got_data[55:48] == 8'd2) begin
            seen_reset = 1'b1;
            probe_reset_address = probe_address(k);
            probe_reset_data = data;
          end else if (got_data[55:48] == 8'd0) begin
            if (!seen_reset)
              fail("probe: the first write was already taken, so the ring reset was not seen");
            if (got_data[31:0] != data)
              fail($sformatf("probe: write response data %08h, expected %08h", got_data[31:0], data));
            probe_ok_address = probe_address(k);
            probe_ok_data = data;
            done = 1'b1;
          end else begin
            fail($sformatf("probe: status %0d while leaving the ring reset", got_data[55:48]));
          end
        end
        if (!done)
          fail("probe: no write was taken after the ring reset");
        $display("note: first ring request out of reset at ring cycle %0d", ring_cycles);
      end
      OP_PROBE_CHECK: begin
        ring_cycle(1'b1, read_flit(probe_ok_address));
        expect_response(1'b1, {1'b1, 1'b0, 6'd0, 8'd0, probe_ok_address, probe_ok_data}, 64'hFFFFFFFF_FFFFFFFF,
                        "the write in the first ring cycle out of reset");
        ring_cycle(1'b1, read_flit(probe_reset_address));
        expect_response(1'b1, {1'b1, 1'b0, 6'd0, 8'd0, probe_reset_address, 32'h0}, 64'hFFFFFFFF_00000000,
                        "a write answered RESET");
        if (got_data[31:0] == probe_reset_data)
          fail($sformatf("a write answered RESET was executed: %04h holds %08h", probe_reset_address, got_data[31:0]));
      end
      OP_COUNT: begin
        ring_cycle(1'b1, flit);
        expect_response(1'b1, {1'b1, 1'b0, 6'd0, 8'd0, flit[47:32], 32'h0}, 64'hFFFFFFFF_00000000, "count read");
        if (got_data[31:0] > count || got_data[31:0] + word[9] < count)
          fail($sformatf("COUNT0 %0d is not within %0d cycles before C=%0d", got_data[31:0], word[9], count));
      end
      OP_WAIT: begin
        for (int k = 0; k < word[9]; k++)
          ring_cycle(1'b0, idle_data());
      end
      OP_STORM: begin
        for (int k = 0; k < word[9]; k++) begin
          ring_cycle(1'b1, flit);
          expect_response(1'b1, {1'b1, flit[62:0]}, 64'hFF00FFFF_FFFFFFFF, $sformatf("ring op %0d, arm %0d of a burst", index, k));
          if (got_data[55:48] == 8'd0)
            storm_taken++;
          else if (got_data[55:48] == 8'd1)
            storm_refused++;
          else
            fail($sformatf("arm burst: status %0d", got_data[55:48]));
          if (k == 0 && storm_taken != 1)
            fail("arm burst: the first arm was not taken");
        end
        $display("note: arm burst of %0d: %0d taken, %0d refused", word[9], storm_taken, storm_refused);
      end
      OP_DROPS: begin
        // every arm of a burst after the first that was taken reaches the core while its kind is pending
        expected[15:8] = expected[15:8] + storm_refused > 255 ? 8'd255 : expected[15:8] + 8'(storm_refused);
        expected[23:16] = expected[23:16] + storm_taken - 1 > 255 ? 8'd255 : expected[23:16] + 8'(storm_taken - 1);
        ring_cycle(1'b1, flit);
        expect_response(1'b1, {1'b1, 1'b0, 6'd0, 8'd0, flit[47:32], expected[31:0]}, 64'hFFFFFFFF_FFFFFFFF, "DROPS after an arm burst");
      end
      default: fail($sformatf("unknown ring op code %0d", code));
    endcase
  endtask

  initial begin
    ring_cycles = 0;
    ring_checks = 1'b0;
    got_valid = 1'b0;
    got_data = 64'h0;
    probe_ok_address = 16'h0;
    probe_ok_data = 32'h0;
    probe_reset_address = 16'h0;
    probe_reset_data = 32'h0;
    storm_taken = 0;
    storm_refused = 0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 64'h0;
    wait (loaded);
    @(negedge ring_clk);
    ring_cycle(1'b0, idle_data());
    ring_checks = 1'b1;
    for (int k = 0; k < RING_RESET_CYCLES; k++)
      ring_cycle(1'b0, idle_data());
    ring_rst_n = 1'b1;
    ring_cycle(1'b0, idle_data());
    ring_cycle(1'b0, idle_data());
    for (int k = 0; k < op_count; k++)
      run_op(k);
    fail("the ring script has no end");
  end

endmodule
