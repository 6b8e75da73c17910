// Self-checking top-level testbench of pea_top
`timescale 1ns/1ps

module pea_tb;

  // Register map
  localparam logic [15:0] ID = 16'h00;
  localparam logic [15:0] STATUS = 16'h04;
  localparam logic [15:0] COMMAND = 16'h08;
  localparam logic [15:0] IRQ_STATUS = 16'h0C;
  localparam logic [15:0] IRQ_ENABLE = 16'h10;
  localparam logic [15:0] RUN_RANGE = 16'h14;
  localparam logic [15:0] RUN_REPEAT = 16'h18;
  localparam logic [15:0] LOAD_ADDR = 16'h1C;
  localparam logic [15:0] LOAD_DATA_LO = 16'h20;
  localparam logic [15:0] LOAD_DATA_HI = 16'h24;
  localparam logic [15:0] OFFLOAD_ADDR = 16'h28;
  localparam logic [15:0] OFFLOAD_COUNT = 16'h2C;
  localparam logic [15:0] OFFLOAD_DATA = 16'h30;
  localparam logic [15:0] RUN_SLOTS = 16'h44;
  localparam logic [15:0] RUN_HOLDS = 16'h48;
  localparam logic [31:0] ID_VALUE = 32'h5045_4131;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Script operations, as model/make_cases.py writes them
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ_ERROR = 3;
  localparam int OP_LOAD_HI = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_POLL = 6;
  localparam int OP_STREAM = 7;
  localparam int OP_RUN_WAIT = 9;
  localparam int OP_OFFLOAD = 10;
  localparam int OP_OFFLOAD_READ = 11;
  localparam int OP_MARK = 12;
  localparam int OP_MODE = 13;
  localparam int OP_IRQ = 14;
  localparam int OP_READ_MIN = 15;
  localparam int OP_FRAMES = 16;
  localparam int OP_STALL = 17;
  localparam int OP_OFFLOAD_EITHER = 18;
  localparam logic [31:0] NO_CHECK = 32'hFFFF_FFFF;

  localparam int SCRIPT_SIZE = 4096;
  localparam int BEAT_SIZE = 4096;
  localparam int SAMPLE_SIZE = 1024;

  // A load reaches its memory within this many core cycles of the write response
  localparam int LOAD_SETTLE = 20;
  localparam int POLL_LIMIT = 20000;
  localparam int CORE_RESET_HOLD = 30;
  localparam int RESET_PULSE = 16;
  localparam longint WATCHDOG_CYCLES = 100000;

  // Clocks and resets
  real period_ns = 1.111;
  real sample_delay;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Ports
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic cfg_irq;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic [31:0] scan_out;

  pea_top dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Case data
  logic [127:0] script [SCRIPT_SIZE];
  logic [128:0] ingress_beats [BEAT_SIZE];
  logic [128:0] egress_beats [BEAT_SIZE];
  logic [15:0] offload_samples [SAMPLE_SIZE];

  string test_name = "";
  string case_files [4] = '{".script.hex", ".ingress.hex", ".egress.hex", ".offload.hex"};
  string activity = "starting";
  int errors = 0;
  int checks = 0;
  longint core_cycle = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // Core clock with the register clock at half its rate, rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    sample_delay = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns, core cycle %0d (%s): %s", $realtime, core_cycle, activity, message);
  endfunction

  function automatic void expect_true(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1)
      fail(message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return (limit == 0) ? 0 : next_random() % limit;
  endfunction

  task automatic finish_bench();
    if (errors == 0 && checks > 0)
      $display("%s: %0d checks passed in %0d core cycles", test_name, checks, core_cycle);
    else
      $display("%s: %0d errors in %0d checks", test_name, errors, checks);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    forever begin
      @(posedge core_clk);
      if (core_cycle > WATCHDOG_CYCLES) begin
        fail("watchdog: the test did not finish");
        finish_bench();
      end
    end
  end

  // Timing helpers: inputs change at a core falling edge, outputs are sampled
  // a little later in the same half cycle, so both settle before the next
  // rising edge.

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic cfg_sample_point();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
    #(sample_delay);
  endtask

  task automatic cfg_drive_point();
    do @(negedge core_clk); while (cfg_clk !== 1'b1);
  endtask

  // Ingress source and egress sink

  int in_next = 0;
  int in_avail = 0;
  int in_count = 0;
  logic in_fire = 1'b0;
  int gap_left = 0;
  int out_next = 0;
  int out_limit = 0;
  logic out_fire = 1'b0;
  int stall_left = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  int burst_limit = 1;
  logic source_jump = 1'b0;
  int source_jump_to = 0;

  // Frames: the source sends frame_beats beats and then waits until
  // frame_results egress beats for each frame sent have arrived. Waiting
  // frame_quiet cycles with no egress beat is a stall, which fails unless
  // the script expects it; the script then lets the next frame go.
  int frame_beats = 0;
  int frame_results = 0;
  int frame_quiet = 0;
  int frame_in_base = 0;
  int frame_out_base = 0;
  int frames_open = 0;
  int frame_wait = 0;
  int frame_last_out = 0;
  logic frame_request = 1'b0;
  int frame_request_beats = 0;
  int frame_request_results = 0;
  int frame_request_quiet = 0;
  logic frame_stall_expected = 1'b0;
  logic frame_stalled = 1'b0;
  logic frame_release = 1'b0;

  function automatic logic frame_allows();
    return frame_beats == 0 || in_next - frame_in_base < frames_open * frame_beats;
  endfunction

  always @(negedge core_clk) begin
    logic offering;
    if (in_fire) begin
      in_next++;
      in_count++;
    end
    offering = s_axis_tvalid && !in_fire;
    in_fire = 1'b0;
    out_fire = 1'b0;

    if (frame_request) begin
      frame_beats = frame_request_beats;
      frame_results = frame_request_results;
      frame_quiet = frame_request_quiet;
      frame_in_base = in_next;
      frame_out_base = out_next;
      frame_last_out = out_next;
      frames_open = 1;
      frame_wait = 0;
      frame_stalled = 1'b0;
      frame_request = 1'b0;
    end
    if (frame_release) begin
      frames_open++;
      frame_wait = 0;
      frame_stalled = 1'b0;
      frame_release = 1'b0;
    end
    if (frame_beats > 0 && !frame_stalled && in_next - frame_in_base == frames_open * frame_beats) begin
      if (out_next - frame_out_base >= frames_open * frame_results) begin
        frames_open++;
        frame_wait = 0;
      end else if (out_next != frame_last_out) begin
        frame_wait = 0;
      end else if (++frame_wait > frame_quiet) begin
        if (frame_stall_expected) begin
          frame_stalled = 1'b1;
        end else begin
          fail($sformatf("source waits for results: %0d of %0d egress beats of %0d frames after %0d quiet cycles",
                         out_next - frame_out_base, frames_open * frame_results, frames_open, frame_quiet));
          frames_open++;
          frame_wait = 0;
        end
      end
    end
    frame_last_out = out_next;

    if (source_jump) begin
      in_next = source_jump_to;
      in_avail = source_jump_to + 1;
      source_jump = 1'b0;
      gap_left = 0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = ingress_beats[in_next][127:0];
      s_axis_tlast = ingress_beats[in_next][128];
    end else if (!offering) begin
      s_axis_tvalid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end else if (in_next < in_avail && frame_allows()) begin
        if (gap_percent > 0 && random_below(100) < gap_percent) begin
          gap_left = random_below(burst_limit);
        end else begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = ingress_beats[in_next][127:0];
          s_axis_tlast = ingress_beats[in_next][128];
        end
      end
    end

    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (stall_percent > 0 && random_below(100) < stall_percent) begin
      stall_left = random_below(burst_limit);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = 1'b1;
    end

    #(sample_delay);
    in_fire = s_axis_tvalid && s_axis_tready;
    out_fire = m_axis_tvalid && m_axis_tready;
    if (out_fire) begin
      checks++;
      if (out_next >= out_limit) begin
        fail($sformatf("egress beat %0d not expected: %h last %b", out_next, m_axis_tdata, m_axis_tlast));
      end else if ({m_axis_tlast, m_axis_tdata} !== egress_beats[out_next]) begin
        fail($sformatf("egress beat %0d is %h last %b, expected %h last %b", out_next,
                       m_axis_tdata, m_axis_tlast, egress_beats[out_next][127:0], egress_beats[out_next][128]));
      end
      out_next++;
    end
  end

  // Core-side protocol checks

  logic core_rst_seen = 1'b0;
  int core_release_window = 0;
  logic last_rst_n_core = 1'b0;
  logic held_m_valid = 1'b0;
  logic [128:0] held_m_beat;

  always @(negedge core_rst_n) core_rst_seen = 1'b1;

  always @(negedge core_clk) begin
    #(sample_delay);
    if (core_rst_n && !last_rst_n_core)
      core_release_window = 2;
    if (!core_rst_n || core_release_window > 0) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while core_rst_n is asserted or within two edges of its release");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while core_rst_n is asserted or within two edges of its release");
    end
    if (!core_rst_n && {s_axil_awready, s_axil_wready} !== 2'b00)
      fail("awready or wready not low while core_rst_n is asserted");
    if (core_rst_n && core_release_window > 0)
      core_release_window--;
    if (core_rst_n && last_rst_n_core) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail("stream handshake outputs unknown after reset");
      if (held_m_valid && !core_rst_seen) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_m_beat)
          fail("m_axis_tvalid, tdata or tlast changed before the beat was accepted");
      end
    end
    held_m_valid = m_axis_tvalid && !m_axis_tready && core_rst_n;
    held_m_beat = {m_axis_tlast, m_axis_tdata};
    core_rst_seen = 1'b0;
    last_rst_n_core = core_rst_n;
  end

  // Register-side protocol checks, once a cfg_clk cycle

  logic cfg_rst_seen = 1'b0;
  int cfg_release_window = 0;
  logic last_rst_n_cfg = 1'b0;
  logic held_b = 1'b0;
  logic [1:0] held_bresp;
  logic held_r = 1'b0;
  logic [33:0] held_rbeat;
  int b_count = 0;
  int r_count = 0;
  longint last_ar_cycle = 0;
  int last_ar_ingress = 0;

  always @(negedge cfg_rst_n) cfg_rst_seen = 1'b1;

  always @(negedge core_clk) begin
    if (cfg_clk === 1'b0) begin
      #(sample_delay);
      if (cfg_rst_n && !last_rst_n_cfg)
        cfg_release_window = 2;
      if (!cfg_rst_n || cfg_release_window > 0) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
          fail("awready, wready or arready not low while cfg_rst_n is asserted or within two edges of its release");
      end
      if (!cfg_rst_n && {s_axil_bvalid, s_axil_rvalid} !== 2'b00)
        fail("bvalid or rvalid not low while cfg_rst_n is asserted");
      if (cfg_rst_n && cfg_release_window > 0)
        cfg_release_window--;
      if (cfg_rst_n && last_rst_n_cfg) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, cfg_irq}))
          fail("AXI4-Lite outputs or cfg_irq unknown after reset");
        if (s_axil_awready !== s_axil_wready)
          fail("awready and wready differ");
        if ((s_axil_awvalid && s_axil_awready) !== (s_axil_wvalid && s_axil_wready))
          fail("write address and write data not accepted in the same cycle");
        if (s_axil_awvalid && s_axil_awready && s_axil_bvalid && !s_axil_bready)
          fail("write accepted while a write response is waiting");
        if (held_b && !cfg_rst_seen && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
          fail("bvalid or bresp changed before the response was taken");
        if (held_r && !cfg_rst_seen && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_rbeat))
          fail("rvalid, rresp or rdata changed before the data was taken");
        if (s_axil_bvalid && s_axil_bready)
          b_count++;
        if (s_axil_rvalid && s_axil_rready)
          r_count++;
        if (s_axil_arvalid && s_axil_arready) begin
          last_ar_cycle = core_cycle;
          last_ar_ingress = in_count;
        end
      end
      held_b = s_axil_bvalid && !s_axil_bready && cfg_rst_n;
      held_bresp = s_axil_bresp;
      held_r = s_axil_rvalid && !s_axil_rready && cfg_rst_n;
      held_rbeat = {s_axil_rresp, s_axil_rdata};
      cfg_rst_seen = 1'b0;
      last_rst_n_cfg = cfg_rst_n;
    end
  end

  // AXI4-Lite master; each task starts and ends at a drive point

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic response_done;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    do begin
      cfg_sample_point();
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      cfg_drive_point();
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
    end while (!(address_done && data_done));
    response_done = 1'b0;
    do begin
      cfg_sample_point();
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        response = s_axil_bresp;
      end
      cfg_drive_point();
    end while (!response_done);
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic done;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    done = 1'b0;
    do begin
      cfg_sample_point();
      done = s_axil_arvalid && s_axil_arready;
      cfg_drive_point();
    end while (!done);
    s_axil_arvalid = 1'b0;
    done = 1'b0;
    do begin
      cfg_sample_point();
      if (s_axil_rvalid && s_axil_rready) begin
        done = 1'b1;
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      cfg_drive_point();
    end while (!done);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    expect_true(response === expected, $sformatf("write of %h to %h answered %0d, expected %0d",
                                                 data, address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    expect_true(response === OKAY && (data & mask) === (value & mask),
                $sformatf("read of %h gave %h response %0d, expected %h under mask %h",
                          address, data, response, value, mask));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    expect_true(response === OKAY, $sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      read_value(address, data);
      count++;
    end while ((data & mask) !== (value & mask) && count < POLL_LIMIT);
    expect_true((data & mask) === (value & mask),
                $sformatf("register %h never read %h under mask %h (last %h)", address, value, mask, data));
  endtask

  // Script steps

  task automatic wait_streams();
    int count;
    count = 0;
    while (out_next < out_limit && count < 50000) begin
      @(negedge core_clk);
      count++;
    end
    expect_true(out_next == out_limit, $sformatf("%0d of %0d egress beats arrived", out_next, out_limit));
    expect_true(in_next == in_avail, $sformatf("%0d of %0d ingress beats were taken", in_next, in_avail));
  endtask

  task automatic run_wait(input logic [31:0] slots, input logic [31:0] flags);
    poll(IRQ_STATUS, 32'h1, 32'h1);
    wait_streams();
    if (slots != NO_CHECK)
      read_expect(RUN_SLOTS, slots, 32'hFFFF_FFFF);
    if (flags[1])
      read_expect(IRQ_STATUS, {28'd0, flags[0], 3'b001}, 32'h9);
    write_expect(IRQ_STATUS, 32'h9, OKAY);
  endtask

  task automatic offload_read(input int count, input int first);
    logic [31:0] data;
    int received;
    int reads;
    received = 0;
    reads = 0;
    while (received < count && reads < POLL_LIMIT) begin
      read_value(OFFLOAD_DATA, data);
      reads++;
      if (data[31]) begin
        expect_true(data[15:0] === offload_samples[first + received] && data[30:16] === 15'd0,
                    $sformatf("offload word %0d is %h, expected %h", received, data, offload_samples[first + received]));
        received++;
      end else begin
        expect_true(data === 32'd0, $sformatf("empty OFFLOAD_DATA read gave %h", data));
      end
    end
    expect_true(received == count, $sformatf("%0d of %0d offload words arrived", received, count));
    poll(IRQ_STATUS, 32'h2, 32'h2);
    write_expect(IRQ_STATUS, 32'h2, OKAY);
    read_expect(OFFLOAD_DATA, 32'd0, 32'hFFFF_FFFF);
  endtask

  // offload words that may each be either of two samples, kept in pairs
  task automatic offload_either(input int count, input int first);
    logic [31:0] data;
    logic [15:0] first_choice;
    logic [15:0] second_choice;
    int received;
    int reads;
    int seconds;
    received = 0;
    reads = 0;
    seconds = 0;
    while (received < count && reads < POLL_LIMIT) begin
      read_value(OFFLOAD_DATA, data);
      reads++;
      if (data[31]) begin
        first_choice = offload_samples[first + 2 * received];
        second_choice = offload_samples[first + 2 * received + 1];
        expect_true((data[15:0] === first_choice || data[15:0] === second_choice) && data[30:16] === 15'd0,
                    $sformatf("offload word %0d is %h, expected %h or %h", received, data, first_choice, second_choice));
        if (data[15:0] === second_choice && second_choice !== first_choice)
          seconds++;
        received++;
      end else begin
        expect_true(data === 32'd0, $sformatf("empty OFFLOAD_DATA read gave %h", data));
      end
    end
    expect_true(received == count, $sformatf("%0d of %0d offload words arrived", received, count));
    $display("offload: %0d of %0d words hold the second choice", seconds, received);
    poll(IRQ_STATUS, 32'h2, 32'h2);
    write_expect(IRQ_STATUS, 32'h2, OKAY);
    read_expect(OFFLOAD_DATA, 32'd0, 32'hFFFF_FFFF);
  endtask

  task automatic set_frames(input int beats, input int results, input int quiet);
    frame_request_beats = beats;
    frame_request_results = results;
    frame_request_quiet = quiet;
    frame_request = 1'b1;
    wait_core(2);
    cfg_drive_point();
  endtask

  // The source has stopped for results that stay in the array: exactly the
  // expected egress beats are out, nothing more comes, and the slot counter
  // issues hold items. The next frame then goes.
  task automatic frame_stall(input int expected_out);
    logic [31:0] first_holds;
    logic [31:0] last_holds;
    int count;
    int out_seen;
    frame_stall_expected = 1'b1;
    count = 0;
    while (!frame_stalled && count < 20000) begin
      @(negedge core_clk);
      count++;
    end
    expect_true(frame_stalled, $sformatf("no stall of the source after %0d ingress beats", in_next - frame_in_base));
    if (frame_stalled) begin
      out_seen = out_next;
      cfg_drive_point();
      read_value(RUN_HOLDS, first_holds);
      wait_core(200);
      cfg_drive_point();
      read_value(RUN_HOLDS, last_holds);
      read_expect(STATUS, 32'h3, 32'h3);
      expect_true(out_next == out_seen, $sformatf("%0d egress beats came out after the stall was seen",
                                                  out_next - out_seen));
      expect_true(last_holds > first_holds, "the slot counter issues no hold items in the stall");
      @(negedge core_clk);
      #(sample_delay);
      expect_true(m_axis_tvalid === 1'b0, "m_axis_tvalid high in the stall");
      expect_true(out_next - frame_out_base == expected_out,
                  $sformatf("stall after %0d ingress beats with %0d egress beats out, expected %0d",
                            in_next - frame_in_base, out_next - frame_out_base, expected_out));
      $display("stall after %0d ingress beats: %0d egress beats out, %0d in the array",
               in_next - frame_in_base, out_next - frame_out_base,
               frames_open * frame_results - (out_next - frame_out_base));
    end
    frame_stall_expected = 1'b0;
    frame_release = 1'b1;
    wait_core(2);
    cfg_drive_point();
  endtask

  task automatic run_script();
    int pc;
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    logic [1:0] response;
    if ($isunknown(script[0]) || script[0][127:96] == OP_END) begin
      fail("the script is empty");
      return;
    end
    for (pc = 0; pc < SCRIPT_SIZE; pc++) begin
      if ($isunknown(script[pc])) begin
        fail($sformatf("script step %0d is missing", pc));
        return;
      end
      op = int'(script[pc][127:96]);
      a = script[pc][95:64];
      b = script[pc][63:32];
      c = script[pc][31:0];
      activity = $sformatf("step %0d, operation %0d", pc, op);
      case (op)
        OP_END: return;
        OP_WRITE: begin
          axil_write(a[15:0], b, c[3:0], response);
          expect_true(response === c[5:4], $sformatf("write of %h to %h answered %0d, expected %0d",
                                                     b, a[15:0], response, c[5:4]));
        end
        OP_READ: read_expect(a[15:0], b, c);
        OP_READ_ERROR: begin
          axil_read(a[15:0], data, response);
          expect_true(response === SLVERR && data === 32'd0,
                      $sformatf("read of unmapped %h gave %h response %0d", a[15:0], data, response));
        end
        OP_LOAD_HI: begin
          write_expect(LOAD_DATA_HI, a, OKAY);
          wait_core(LOAD_SETTLE);
          cfg_drive_point();
        end
        OP_WAIT: begin
          wait_core(a);
          cfg_drive_point();
        end
        OP_POLL: poll(a[15:0], b, c);
        OP_STREAM: begin
          in_avail += a;
          out_limit += b;
        end
        OP_RUN_WAIT: run_wait(a, b);
        OP_OFFLOAD: begin
          write_expect(OFFLOAD_ADDR, a, OKAY);
          write_expect(OFFLOAD_COUNT, b, OKAY);
          write_expect(COMMAND, 32'd2, OKAY);
        end
        OP_OFFLOAD_READ: offload_read(a, b);
        OP_MARK: mark(a, b, c);
        OP_MODE: begin
          gap_percent = a;
          stall_percent = b;
          burst_limit = (c == 0) ? 1 : c;
        end
        OP_IRQ: begin
          repeat (2) cfg_drive_point();
          cfg_sample_point();
          expect_true(cfg_irq === a[0], $sformatf("cfg_irq is %b, expected %b", cfg_irq, a[0]));
          cfg_drive_point();
        end
        OP_FRAMES: set_frames(a, b, c);
        OP_STALL: frame_stall(a);
        OP_OFFLOAD_EITHER: offload_either(a, b);
        OP_READ_MIN: begin
          read_value(a[15:0], data);
          $display("register %h reads %0d (at least %0d expected)", a[15:0], data, b);
          expect_true(data >= b, $sformatf("register %h reads %0d, expected at least %0d", a[15:0], data, b));
        end
        default: begin
          fail($sformatf("unknown script operation %0d at step %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  // A write and a read of one register, the read offered some cycles after
  // the write; returns the cycles in which each was accepted.
  task automatic axil_exchange(input logic [15:0] address, input logic [31:0] value, input int read_delay,
                               output longint write_cycle, output longint read_cycle, output logic [31:0] data);
    logic write_done;
    logic read_done;
    logic response_done;
    logic data_done;
    int step;
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = (read_delay == 0);
    write_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    data_done = 1'b0;
    step = 0;
    while (!(response_done && data_done) && step < 100) begin
      cfg_sample_point();
      if (!write_done && s_axil_awvalid && s_axil_awready && s_axil_wready) begin
        write_done = 1'b1;
        write_cycle = core_cycle;
      end
      if (!read_done && s_axil_arvalid && s_axil_arready) begin
        read_done = 1'b1;
        read_cycle = core_cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        expect_true(s_axil_bresp === OKAY, "write answered SLVERR");
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data_done = 1'b1;
        data = s_axil_rdata;
        expect_true(s_axil_rresp === OKAY, "read answered SLVERR");
      end
      cfg_drive_point();
      step++;
      if (write_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (read_done)
        s_axil_arvalid = 1'b0;
      else if (step >= read_delay)
        s_axil_arvalid = 1'b1;
    end
    expect_true(response_done && data_done, "a write and a read offered together did not both complete");
  endtask

  // Test hooks at the script's marks

  task automatic mark(input int number, input logic [31:0] a, input logic [31:0] b);
    if (test_name == "core_reset" && number == 1)
      core_reset_in_run();
    else if (test_name == "cfg_reset" && number == 1)
      cfg_reset_in_run();
    else if (test_name == "registers" && number == 2)
      fifo_fill(a);
    else if (test_name == "registers" && number == 3)
      write_channel_rules();
    else if (test_name == "workload" && number == 1)
      measure_workload(a, b);
    else if (test_name == "reset_writes" && number == 1)
      load_in_core_reset(a, 1'b0);
    else if (test_name == "reset_writes" && number == 2)
      load_in_core_reset(a, 1'b1);
    else if (test_name == "reset_writes" && number == 3)
      load_across_cfg_reset(a, int'(signed'(b)));
    else
      fail($sformatf("no action for mark %0d", number));
  endtask

  // core_rst_n alone, asserted and released in mid-cycle during a run
  task automatic core_reset_in_run();
    int base_out;
    base_out = out_next;
    wait_core(300);
    expect_true(out_next > base_out && out_next < out_limit && in_next < in_avail,
                "core reset not in mid-traffic");

    // unknown ops while the run is busy: SLVERR, and IRQ_STATUS.error stays clear
    cfg_drive_point();
    write_expect(COMMAND, 32'd0, SLVERR);
    write_expect(COMMAND, 32'd3, SLVERR);
    read_expect(IRQ_STATUS, 32'd0, 32'h4);

    @(negedge core_clk);
    #(sample_delay / 2.0);
    core_rst_n = 1'b0;
    $display("core_rst_n asserted at %0.3f ns after %0d egress beats", $realtime, out_next);

    // reads are answered once the register side sees the reset; writes wait
    repeat (4) cfg_drive_point();
    read_expect(STATUS, 32'd0, 32'h8);
    read_expect(OFFLOAD_DATA, 32'd0, 32'hFFFF_FFFF);
    read_expect(IRQ_STATUS, 32'd0, 32'h5);
    wait_core(20);

    // drop what is left of the run and offer the next beat from before the release
    out_next = out_limit;
    source_jump_to = in_avail;
    source_jump = 1'b1;
    wait_core(2);
    #(sample_delay / 2.0);
    core_rst_n = 1'b1;

    wait_core(200);
    expect_true(in_next == in_avail, "the beat offered at the core reset release was not taken");
    read_expect(IRQ_STATUS, 32'd0, 32'h1);
    cfg_drive_point();
  endtask

  // cfg_rst_n alone during a run, with transfers offered through it
  task automatic cfg_reset_in_run();
    logic [31:0] data;
    logic [1:0] response;
    int base_out;
    int b_before;
    int r_before;
    logic address_done;
    logic read_done;
    logic response_done;
    logic data_done;
    logic read_data_done;
    int count;
    base_out = out_next;
    wait_core(300);
    expect_true(out_next > base_out && out_next < out_limit, "cfg reset not in mid-traffic");

    // a first write whose response is left waiting, then a second write and a read
    cfg_drive_point();
    s_axil_bready = 1'b0;
    s_axil_awaddr = IRQ_ENABLE;
    s_axil_wdata = 32'h4;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      cfg_sample_point();
      address_done = s_axil_awvalid && s_axil_awready;
      cfg_drive_point();
    end while (!address_done);
    s_axil_wdata = 32'h1;
    s_axil_araddr = ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    repeat (3) cfg_drive_point();

    do @(negedge core_clk); while (cfg_clk !== 1'b0);
    #(sample_delay / 2.0);
    cfg_rst_n = 1'b0;
    $display("cfg_rst_n asserted at %0.3f ns after %0d egress beats", $realtime, out_next);
    cfg_drive_point();
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    repeat (10) cfg_drive_point();
    b_before = b_count;
    r_before = r_count;

    do @(negedge core_clk); while (cfg_clk !== 1'b0);
    #(sample_delay / 2.0);
    cfg_rst_n = 1'b1;

    // the transfers offered across the release are each accepted once
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    read_data_done = 1'b0;
    count = 0;
    do begin
      cfg_sample_point();
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (s_axil_arvalid && s_axil_arready)
        read_done = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        expect_true(s_axil_bresp === OKAY, "write after the cfg reset not OKAY");
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_data_done = 1'b1;
        expect_true(s_axil_rresp === OKAY && s_axil_rdata === ID_VALUE, "read of ID after the cfg reset is wrong");
      end
      cfg_drive_point();
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (read_done)
        s_axil_arvalid = 1'b0;
      count++;
    end while (!(address_done && data_done && read_done && response_done && read_data_done) && count < 100);
    expect_true(address_done && data_done && read_done && response_done && read_data_done,
                "transfers offered at the cfg reset release not completed");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (10) cfg_drive_point();
    expect_true(b_count == b_before + 1, $sformatf("%0d write responses after the cfg reset, expected 1",
                                                   b_count - b_before));
    expect_true(r_count == r_before + 1, $sformatf("%0d read responses after the cfg reset, expected 1",
                                                   r_count - r_before));
  endtask

  // Release of core_rst_n and the first cycle after it with s_axis_tready high
  longint core_release_cycle = 0;
  longint tready_rise_cycle = 0;

  always @(posedge core_rst_n) begin
    core_release_cycle = core_cycle;
    tready_rise_cycle = 0;
  end

  always @(negedge core_clk) begin
    #(sample_delay);
    if (core_rst_n && tready_rise_cycle == 0 && s_axis_tready === 1'b1)
      tready_rise_cycle = core_cycle;
  end

  // A LOAD_DATA_HI write offered while core_rst_n is held low, or in the
  // first cycle after it rises, with STATUS read back to back meanwhile.
  // The write must wait until core_ready is 1 and then be taken at once:
  // a STATUS read taken a cfg_clk cycle before the write or later reads
  // core_ready 1, and every earlier one reads 0.
  task automatic load_in_core_reset(input logic [31:0] high, input logic at_release);
    longint write_cycle;
    longint read_cycle;
    longint ready_reads [$];
    longint waiting_reads [$];
    logic write_done;
    logic response_done;
    logic read_taken;
    int count;

    @(negedge core_clk);
    #(sample_delay / 2.0);
    core_rst_n = 1'b0;
    repeat (4) cfg_drive_point();
    read_expect(STATUS, 32'd0, 32'h8);
    read_expect(OFFLOAD_DATA, 32'd0, 32'hFFFF_FFFF);

    s_axil_awaddr = LOAD_DATA_HI;
    s_axil_wdata = high;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = STATUS;
    s_axil_awvalid = !at_release;
    s_axil_wvalid = !at_release;
    s_axil_arvalid = 1'b1;
    write_done = 1'b0;
    response_done = 1'b0;
    read_taken = 1'b0;
    write_cycle = 0;
    read_cycle = 0;
    count = 0;
    while (!(response_done && ready_reads.size() >= 2) && count < 400) begin
      cfg_sample_point();
      if (!core_rst_n)
        expect_true(s_axil_awready === 1'b0 && s_axil_wready === 1'b0,
                    "awready or wready high while core_rst_n is asserted");
      if (s_axil_awvalid && (s_axil_awready || s_axil_wready)) begin
        write_done = 1'b1;
        write_cycle = core_cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        expect_true(s_axil_bresp === OKAY, $sformatf("load held through the core reset answered %0d", s_axil_bresp));
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_taken = 1'b1;
        read_cycle = core_cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        expect_true(s_axil_rresp === OKAY, "STATUS read in the core reset not answered OKAY");
        if (s_axil_rdata[3])
          ready_reads.push_back(read_cycle);
        else
          waiting_reads.push_back(read_cycle);
        read_taken = 1'b0;
      end
      cfg_drive_point();
      if (write_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      s_axil_arvalid = !read_taken;
      count++;
      if (count == CORE_RESET_HOLD) begin
        #(sample_delay / 2.0);
        core_rst_n = 1'b1;
        s_axil_awvalid = !write_done;
        s_axil_wvalid = !write_done;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (2) cfg_drive_point();

    expect_true(write_done && response_done, "load held through the core reset not completed");
    if (waiting_reads.size() == 0) begin
      fail("no STATUS read with core_ready 0");
      return;
    end
    foreach (waiting_reads[i])
      expect_true(waiting_reads[i] < write_cycle - 2,
                  $sformatf("STATUS read %0d core cycles before the write was taken reads core_ready 0",
                            write_cycle - waiting_reads[i]));
    foreach (ready_reads[i])
      expect_true(ready_reads[i] >= write_cycle - 2,
                  $sformatf("STATUS reads core_ready 1 %0d core cycles before the write was taken",
                            write_cycle - ready_reads[i]));
    $display("core reset release to s_axis_tready %0d, to the last STATUS read of core_ready 0 %0d, to the write %0d core cycles",
             tready_rise_cycle - core_release_cycle, waiting_reads[$] - core_release_cycle,
             write_cycle - core_release_cycle);
  endtask

  // cfg_rst_n asserted between cfg_clk edges, a number of quarter core
  // periods after the edge at which a LOAD_DATA_HI write is taken; at -1
  // it falls in the cycle in which awready is high, so that the pins take
  // nothing. The load reaches the core whole or not at all, as the offload
  // of its result shows later.
  task automatic load_across_cfg_reset(input logic [31:0] high, input int quarters);
    logic taken;
    int count;
    s_axil_awaddr = LOAD_DATA_HI;
    s_axil_wdata = high;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    taken = 1'b0;
    count = 0;
    while (!taken && count < 100) begin
      cfg_sample_point();
      taken = s_axil_awready && s_axil_wready;
      if (!taken)
        cfg_drive_point();
      count++;
    end
    expect_true(taken, "load write before the cfg reset not taken");

    // from the sample point, the cfg_clk edge is half a core period less the sample delay away
    #(period_ns / 2.0 - sample_delay + quarters * period_ns / 4.0);
    cfg_rst_n = 1'b0;
    if (quarters < 0) begin
      #(period_ns / 8.0);
      expect_true(s_axil_awready === 1'b0 && s_axil_wready === 1'b0,
                  "awready or wready still high after cfg_rst_n fell");
    end
    $display("cfg_rst_n asserted %0d quarter core periods after the edge that takes the load", quarters);
    cfg_drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (8) cfg_drive_point();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
    #(sample_delay / 2.0);
    cfg_rst_n = 1'b1;
    repeat (10) cfg_drive_point();
  endtask

  // Slot 255 as a run that does nothing: NOP on every PE of every cluster,
  // no lanes, no beats
  task automatic quiet_slot();
    for (int pe = 0; pe < 4; pe++) begin
      write_expect(LOAD_ADDR, 32'h8000 | 32'(pe << 8) | 32'd255, OKAY);
      write_expect(LOAD_DATA_LO, 32'd0, OKAY);
      write_expect(LOAD_DATA_HI, 32'd0, OKAY);
    end
    write_expect(LOAD_ADDR, 32'h8000 | 32'(2 << 10) | 32'd255, OKAY);
    write_expect(LOAD_DATA_HI, 32'd0, OKAY);
    write_expect(LOAD_ADDR, 32'(3 << 10) | 32'd255, OKAY);
    write_expect(LOAD_DATA_HI, 32'd0, OKAY);
    write_expect(RUN_RANGE, 32'h0000_FFFF, OKAY);
    write_expect(RUN_REPEAT, 32'd0, OKAY);
    wait_core(LOAD_SETTLE);
    cfg_drive_point();
  endtask

  // A RUN or LOAD_DATA_HI write whose readies are already high when
  // core_rst_n falls, half or one and a half core cycles before the edge that
  // takes it. It may be refused, or wait for core_ready, but a write that the
  // pins take and answer OKAY must be carried out: the run sets run_done, and
  // the row (cluster 5, PE 2, row 120) offloads as loaded.
  task automatic write_at_core_reset(input logic run, input logic late);
    logic [31:0] target;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    logic [63:0] row;
    logic [1:0] response;
    logic taken;
    logic response_done;
    int words;
    int count;

    target = 32'd120 | 32'(2 << 8) | 32'(1 << 10) | 32'(5 << 12);
    low = next_random();
    high = next_random();
    if (run) begin
      write_expect(IRQ_STATUS, 32'hF, OKAY);
    end else begin
      write_expect(LOAD_ADDR, target, OKAY);
      write_expect(LOAD_DATA_LO, 32'd0, OKAY);
      write_expect(LOAD_DATA_HI, 32'd0, OKAY);
      write_expect(LOAD_ADDR, target, OKAY);
      write_expect(LOAD_DATA_LO, low, OKAY);
      wait_core(LOAD_SETTLE);
      cfg_drive_point();
    end

    s_axil_awaddr = run ? COMMAND : LOAD_DATA_HI;
    s_axil_wdata = run ? 32'd1 : high;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    count = 0;
    while (s_axil_awready !== 1'b1 && count < 100) begin
      cfg_drive_point();
      count++;
    end
    expect_true(s_axil_awready === 1'b1, "write before the core reset not offered awready");

    // awready rose at the last cfg_clk edge, and the next one takes the write
    if (late)
      do @(negedge core_clk); while (cfg_clk !== 1'b0);
    #(sample_delay / 2.0);
    core_rst_n = 1'b0;
    taken = 1'b0;
    response_done = 1'b0;
    count = 0;
    while (!(response_done && count >= CORE_RESET_HOLD) && count < 400) begin
      if (late && count == 0)
        #(sample_delay / 2.0);
      else
        cfg_sample_point();
      if (s_axil_awvalid && s_axil_awready)
        taken = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        response = s_axil_bresp;
      end
      cfg_drive_point();
      if (taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      count++;
      if (count == CORE_RESET_HOLD) begin
        #(sample_delay / 2.0);
        core_rst_n = 1'b1;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    expect_true(response_done, "write across the core reset not answered");
    poll(STATUS, 32'h8, 32'h8);
    $display("%0s met by core_rst_n %0s core cycles before the edge that takes it: response %0d",
             run ? "RUN" : "LOAD_DATA_HI", late ? "0.5" : "1.5", response);

    if (run) begin
      wait_core(200);
      cfg_drive_point();
      read_value(IRQ_STATUS, data);
      if (response === OKAY)
        expect_true(data[0] === 1'b1, "RUN taken after core_rst_n fell was answered OKAY, and no run followed");
    end else begin
      write_expect(OFFLOAD_ADDR, 32'd480 | 32'(2 << 12) | 32'(5 << 16), OKAY);
      write_expect(OFFLOAD_COUNT, 32'd4, OKAY);
      write_expect(COMMAND, 32'd2, OKAY);
      row = '0;
      words = 0;
      count = 0;
      while (words < 4 && count < 200) begin
        read_value(OFFLOAD_DATA, data);
        if (data[31]) begin
          row[16 * words +: 16] = data[15:0];
          words++;
        end
        count++;
      end
      expect_true(words == 4, "offload of the loaded row incomplete");
      expect_true(row === 64'd0 || row === {high, low}, $sformatf("row reads %h, neither the old 0 nor the load", row));
      if (response === OKAY)
        expect_true(row === {high, low}, "LOAD_DATA_HI taken after core_rst_n fell was answered OKAY, and its row was not written");
      poll(IRQ_STATUS, 32'h2, 32'h2);
    end
    write_expect(IRQ_STATUS, 32'hF, OKAY);
  endtask

  // with no run, the ingress FIFO takes four beats and then drops tready
  task automatic fifo_fill(input int left_over);
    wait_core(60);
    expect_true(in_avail - in_next == left_over,
                $sformatf("%0d beats left at the source with no run, expected %0d", in_avail - in_next, left_over));
    @(negedge core_clk);
    #(sample_delay);
    expect_true(s_axis_tvalid && !s_axis_tready, "s_axis_tready high with a full ingress FIFO");
    cfg_drive_point();
  endtask

  // write and read of one register together; write address and data together; one write response at a time
  task automatic write_channel_rules();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic address_done;
    logic response_done;
    logic early;
    longint write_cycle;
    longint read_cycle;
    int same_cycle;
    int count;

    // write and read of IRQ_ENABLE, the read offered 0 to 3 cycles after the write
    old_value = 32'd0;
    same_cycle = 0;
    for (int delay = 0; delay < 4; delay++) begin
      new_value = 32'(delay + 5);
      axil_exchange(IRQ_ENABLE, new_value, delay, write_cycle, read_cycle, data);
      if (read_cycle <= write_cycle)
        expect_true(data[3:0] === old_value[3:0],
                    $sformatf("read accepted %0s the write of one register gave %h, expected the old %h",
                              (read_cycle == write_cycle) ? "with" : "before", data, old_value));
      if (read_cycle == write_cycle)
        same_cycle++;
      read_expect(IRQ_ENABLE, new_value, 32'hF);
      old_value = new_value;
    end
    expect_true(same_cycle > 0, "no write and read of one register were accepted in the same cycle");

    // write address alone, then write data alone: nothing moves until both are there
    for (int order = 0; order < 2; order++) begin
      s_axil_awaddr = IRQ_ENABLE;
      s_axil_wdata = (order == 0) ? 32'h3 : 32'h6;
      s_axil_awvalid = (order == 0);
      s_axil_wvalid = (order == 1);
      early = 1'b0;
      repeat (4) begin
        cfg_sample_point();
        if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready))
          early = 1'b1;
        cfg_drive_point();
      end
      expect_true(!early, "write address or data accepted without the other");
      if (early) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        repeat (4) cfg_drive_point();
        continue;
      end
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      address_done = 1'b0;
      count = 0;
      do begin
        cfg_sample_point();
        address_done = s_axil_awvalid && s_axil_awready && s_axil_wready;
        cfg_drive_point();
        count++;
      end while (!address_done && count < 100);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      do begin
        cfg_sample_point();
        response_done = s_axil_bvalid && s_axil_bready;
        cfg_drive_point();
      end while (!response_done);
      read_expect(IRQ_ENABLE, (order == 0) ? 32'h3 : 32'h6, 32'hF);
    end

    // a second write waits while the first one's response is not taken
    s_axil_bready = 1'b0;
    s_axil_awaddr = IRQ_ENABLE;
    s_axil_wdata = 32'h9;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      cfg_sample_point();
      address_done = s_axil_awvalid && s_axil_awready;
      cfg_drive_point();
    end while (!address_done);
    s_axil_wdata = 32'hA;
    early = 1'b0;
    repeat (5) begin
      cfg_sample_point();
      if (s_axil_awvalid && s_axil_awready)
        early = 1'b1;
      cfg_drive_point();
    end
    expect_true(!early, "second write accepted while the first response was waiting");
    s_axil_bready = 1'b1;
    address_done = early;
    count = 0;
    while (!address_done && count < 100) begin
      cfg_sample_point();
      address_done = s_axil_awvalid && s_axil_awready;
      cfg_drive_point();
      count++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (6) cfg_drive_point();
    read_expect(IRQ_ENABLE, 32'hA, 32'hF);
    write_expect(IRQ_ENABLE, 32'h0, OKAY);
  endtask

  // steady window of the sustained workload
  task automatic measure_workload(input logic [31:0] macs, input logic [31:0] pe_slots);
    logic [31:0] first_slots;
    logic [31:0] last_slots;
    logic [31:0] first_holds;
    logic [31:0] last_holds;
    longint first_cycle;
    longint last_cycle;
    int first_ingress;
    int last_ingress;
    real mac_rate;
    real ingress_rate;

    wait_core(200);
    cfg_drive_point();
    read_value(RUN_SLOTS, first_slots);
    first_cycle = last_ar_cycle;
    first_ingress = last_ar_ingress;
    read_value(RUN_HOLDS, first_holds);
    wait_core(1200);
    cfg_drive_point();
    read_value(RUN_SLOTS, last_slots);
    last_cycle = last_ar_cycle;
    last_ingress = last_ar_ingress;
    read_value(RUN_HOLDS, last_holds);

    expect_true(last_slots * 32 < pe_slots && first_slots > 0, "measurement window not inside the run");
    mac_rate = real'(last_slots - first_slots) * real'(macs) / real'(pe_slots) / real'(last_cycle - first_cycle);
    ingress_rate = real'(last_ingress - first_ingress) / real'(last_cycle - first_cycle);
    $display("steady window: %0d core cycles, %0d slots, %0d holds, %0d ingress beats",
             last_cycle - first_cycle, last_slots - first_slots, last_holds - first_holds, last_ingress - first_ingress);
    $display("FIGURE mac_per_pe_cycle %.4f", mac_rate);
    $display("FIGURE ingress_beats_per_cycle %.4f", ingress_rate);
  endtask

  // Main sequence

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h9E37_79B9;
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state * 33) ^ 32'(test_name[i]);
    if (random_state == 0)
      random_state = 1;

    foreach (case_files[i]) begin
      int handle;
      handle = $fopen({"tests/cases/", test_name, case_files[i]}, "r");
      if (handle == 0) begin
        $display("ERROR: tests/cases/%s%s cannot be read", test_name, case_files[i]);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
    $readmemh({"tests/cases/", test_name, ".ingress.hex"}, ingress_beats);
    $readmemh({"tests/cases/", test_name, ".egress.hex"}, egress_beats);
    $readmemh({"tests/cases/", test_name, ".offload.hex"}, offload_samples);

    repeat (RESET_PULSE) @(negedge core_clk);
    #(sample_delay / 2.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    cfg_drive_point();

    run_script();
    activity = "end of script";
    wait_core(100);
    expect_true(out_next == out_limit && in_next == in_avail,
                $sformatf("streams incomplete at the end: %0d/%0d egress, %0d/%0d ingress",
                          out_next, out_limit, in_next, in_avail));
    if (test_name == "reset_writes") begin
      activity = "writes at a core reset";
      quiet_slot();
      for (int kind = 0; kind < 4; kind++)
        write_at_core_reset(kind[1], kind[0]);
    end
    finish_bench();
  end

endmodule
