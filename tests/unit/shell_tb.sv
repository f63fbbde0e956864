module shell_tb;

  timeunit 1ps;
  timeprecision 1ps;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR at %0t ps: %s", $time, message);
      end
    end
  endtask

  // clocks, asynchronous to each other
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #469 clk = ~clk;

  initial begin
    #1317;
    forever #2500 reg_clk = ~reg_clk;
  end

  // clock gates follow their enables
  logic scan_en = 1'b0;

  // resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_sync_n;
  logic reg_rst_sync_n;
  logic handshake_rst_sync_n;
  logic bypass_in_n = 1'b0;
  logic bypass_out_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_sync_n)
  );

  reset_sync u_handshake_rst_sync (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (handshake_rst_sync_n)
  );

  reset_sync u_bypass_rst_sync (
    .clk       (clk),
    .rst_in_n  (bypass_in_n),
    .test_mode (1'b1),
    .rst_out_n (bypass_out_n)
  );

  // the reset took effect at the last clk edge
  logic rst_effect;

  logic reg_rst_effect;

  always @(posedge clk) begin
    rst_effect <= ~rst_sync_n;
  end

  always @(posedge reg_clk) begin
    reg_rst_effect <= ~reg_rst_sync_n;
  end

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        cross_req;
  logic        cross_we;
  logic [13:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_err;
  logic [31:0] cross_rdata;

  reg_frontend u_reg_frontend (
    .reg_clk        (reg_clk),
    .scan_en        (scan_en),
    .reg_rst_sync_n (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_err      (cross_err),
    .cross_rdata    (cross_rdata)
  );

  logic        cfg_enable;
  logic        cfg_dict_lock;
  logic [3:0]  cfg_iterations;
  logic [15:0] cfg_loading;
  logic [15:0] cfg_pivot_floor;
  logic        core_busy = 1'b0;
  logic        dict_loaded = 1'b0;
  logic [15:0] dict_peak = 16'h1234;
  logic        result_pending = 1'b0;
  logic        evt_cell_done;
  logic        cell_done_pulse = 1'b0;
  logic        collide_pulse = 1'b0;
  logic        evt_pivot_clamped = 1'b0;
  logic        evt_saturated = 1'b0;
  logic        evt_framing_error;
  logic        dict_req;
  logic        dict_we;
  logic [10:0] dict_addr;
  logic [31:0] dict_wdata;
  logic        dict_ack = 1'b0;
  logic        dict_err = 1'b0;
  logic [31:0] dict_rdata = '0;
  logic        irq;

  reg_backend #(
    .LANES (4)
  ) u_reg_backend (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_sync_n           (rst_sync_n),
    .handshake_rst_sync_n (handshake_rst_sync_n),
    .cross_req            (cross_req),
    .cross_we             (cross_we),
    .cross_addr           (cross_addr),
    .cross_wdata          (cross_wdata),
    .cross_ack            (cross_ack),
    .cross_err            (cross_err),
    .cross_rdata          (cross_rdata),
    .cfg_enable           (cfg_enable),
    .cfg_dict_lock        (cfg_dict_lock),
    .cfg_iterations       (cfg_iterations),
    .cfg_loading          (cfg_loading),
    .cfg_pivot_floor      (cfg_pivot_floor),
    .core_busy            (core_busy),
    .dict_loaded          (dict_loaded),
    .dict_peak            (dict_peak),
    .result_pending       (result_pending),
    .evt_cell_done        (evt_cell_done),
    .evt_framing_error    (evt_framing_error),
    .evt_pivot_clamped    (evt_pivot_clamped),
    .evt_saturated        (evt_saturated),
    .dict_req             (dict_req),
    .dict_we              (dict_we),
    .dict_addr            (dict_addr),
    .dict_wdata           (dict_wdata),
    .dict_ack             (dict_ack),
    .dict_err             (dict_err),
    .dict_rdata           (dict_rdata),
    .irq                  (irq)
  );

  // snapshot ingest
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [15:0]  s_axis_tuser = '0;
  logic         s_axis_tready;
  logic         snap_valid;
  logic [511:0] snap_data;
  logic [15:0]  snap_tag;
  logic         snap_pop = 1'b0;

  snapshot_ingest u_ingest (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .snap_valid        (snap_valid),
    .snap_data         (snap_data),
    .snap_tag          (snap_tag),
    .snap_pop          (snap_pop),
    .evt_framing_error (evt_framing_error)
  );

  // result stream, reading a real bin bank wrapper
  logic        res_valid = 1'b0;
  logic [63:0] res_header = '0;
  logic [15:0] res_tag = '0;
  logic        res_rd_en;
  logic [6:0]  res_rd_addr;
  logic [63:0] res_rd_data;
  logic        res_done;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tready = 1'b0;
  logic        fill_ce = 1'b0;
  logic [6:0]  fill_addr = '0;
  logic [63:0] fill_data = '0;

  result_stream u_result (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_sync_n    (rst_sync_n),
    .res_valid     (res_valid),
    .res_header    (res_header),
    .res_tag       (res_tag),
    .res_rd_en     (res_rd_en),
    .res_rd_addr   (res_rd_addr),
    .res_rd_data   (res_rd_data),
    .res_done      (res_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  sram_1rw_128x64 u_bin (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fill_ce | res_rd_en),
    .we      (fill_ce),
    .addr    (fill_ce ? fill_addr : res_rd_addr),
    .wdata   (fill_data),
    .rdata   (res_rd_data)
  );

  // skid buffer alone
  logic        skid_in_valid = 1'b0;
  logic        skid_in_ready;
  logic [15:0] skid_in_data = '0;
  logic        skid_out_valid;
  logic        skid_out_ready = 1'b0;
  logic [15:0] skid_out_data;

  skid_buffer #(
    .WIDTH (16)
  ) u_skid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .in_valid   (skid_in_valid),
    .in_ready   (skid_in_ready),
    .in_data    (skid_in_data),
    .out_valid  (skid_out_valid),
    .out_ready  (skid_out_ready),
    .out_data   (skid_out_data)
  );

  // memory wrappers alone
  logic         dict_ce = 1'b0;
  logic         dict_mem_we = 1'b0;
  logic [7:0]   dict_mem_addr = '0;
  logic [127:0] dict_mem_wdata = '0;
  logic [127:0] dict_mem_rdata;
  logic         rf_we = 1'b0;
  logic [6:0]   rf_waddr = '0;
  logic [63:0]  rf_wdata = '0;
  logic         rf_re = 1'b0;
  logic [6:0]   rf_raddr = '0;
  logic [63:0]  rf_rdata;

  sram_1rw_256x128 u_dict (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dict_ce),
    .we      (dict_mem_we),
    .addr    (dict_mem_addr),
    .wdata   (dict_mem_wdata),
    .rdata   (dict_mem_rdata)
  );

  rf_1r1w_128x64 u_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (rf_we),
    .waddr   (rf_waddr),
    .wdata   (rf_wdata),
    .re      (rf_re),
    .raddr   (rf_raddr),
    .rdata   (rf_rdata)
  );

  // core model of the dictionary window

  int          dict_latency = 3;
  logic [31:0] dict_memory [2048];
  logic        responder_busy = 1'b0;
  int          responder_count = 0;
  logic        responder_we;
  logic [10:0] responder_addr;
  logic [31:0] responder_wdata;
  int          responder_answers = 0;
  int          responder_drops = 0;
  logic        answer_err;
  logic [31:0] answer_data;

  always @(posedge clk) begin
    dict_ack <= 1'b0;
    if (!rst_sync_n) begin
      if (responder_busy) begin
        responder_drops++;
      end
      responder_busy <= 1'b0;
    end else if (dict_req) begin
      check(!responder_busy, "dict_req while an access is outstanding");
      responder_busy <= 1'b1;
      responder_count <= dict_latency;
      responder_we <= dict_we;
      responder_addr <= dict_addr;
      responder_wdata <= dict_wdata;
    end else if (responder_busy) begin
      check(dict_we == responder_we && dict_addr == responder_addr && dict_wdata == responder_wdata,
            "dictionary request changed before its acknowledge");
      if (responder_count <= 1) begin
        responder_busy <= 1'b0;
        responder_answers++;
        dict_ack <= 1'b1;
        if (cfg_dict_lock && !core_busy) begin
          dict_err <= 1'b0;
          answer_err = 1'b0;
          if (responder_we) begin
            dict_memory[responder_addr] <= responder_wdata;
            dict_rdata <= 32'd0;
            answer_data = 32'd0;
          end else begin
            dict_rdata <= dict_memory[responder_addr];
            answer_data = dict_memory[responder_addr];
          end
        end else begin
          dict_err <= 1'b1;
          dict_rdata <= 32'd0;
          answer_err = 1'b1;
          answer_data = 32'd0;
        end
      end else begin
        responder_count <= responder_count - 1;
      end
    end
  end

  // shadow of the writable registers, advanced at the backend's own
  // execution edges, and the value each read must return

  logic [31:0] shadow [10];
  int          executions = 0;
  logic [31:0] executed_value;

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0: return 32'h444F4104;
      4: return 32'd4;
      5: return 32'h0040;
      6: return 32'h0004;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input int index);
    case (index)
      1: return 32'h0000_0003;
      3: return 32'h0000_1F00;
      4: return 32'h0000_000F;
      5: return 32'h0000_FFFF;
      6: return 32'h0000_FFFF;
      9: return 32'h0000_00FF;
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 10; i++) begin
        shadow[i] = reset_value(i);
      end
    end else if (u_reg_backend.execute && u_reg_backend.command_addr_q[13:11] != 3'b010) begin
      executions++;
      if (u_reg_backend.command_addr_q < 14'd10) begin
        executed_value = shadow[u_reg_backend.command_addr_q[3:0]];
        if (u_reg_backend.command_we_q && write_mask(int'(u_reg_backend.command_addr_q)) != 0) begin
          shadow[u_reg_backend.command_addr_q[3:0]] = u_reg_backend.command_wdata_q & write_mask(int'(u_reg_backend.command_addr_q));
        end
      end
    end
  end

  // register host, four-phase on reg_clk

  logic [31:0] host_rdata;
  logic        host_err;
  logic        host_done;
  logic        host_active = 1'b0;

  task automatic reg_access(input logic we, input logic [13:0] addr, input logic [31:0] wdata);
    int n;
    @(negedge reg_clk);
    host_active = 1'b1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    host_done = 1'b0;
    n = 0;
    while (!reg_ack && reg_rst_n && n < 2000) begin
      @(negedge reg_clk);
      n++;
    end
    if (reg_ack) begin
      host_done = 1'b1;
      host_rdata = reg_rdata;
      host_err = reg_err;
    end else begin
      check(!reg_rst_n, $sformatf("no acknowledge for address %h", addr));
    end
    reg_req = 1'b0;
    n = 0;
    while (reg_ack && n < 2000) begin
      @(negedge reg_clk);
      n++;
    end
    check(!reg_ack, "acknowledge stuck high");
    host_active = 1'b0;
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] wdata);
    reg_access(1'b1, addr, wdata);
    check(host_done && !host_err, $sformatf("write to %h refused", addr));
  endtask

  task automatic reg_expect(input logic [13:0] addr, input logic [31:0] expected);
    reg_access(1'b0, addr, 32'd0);
    check(host_done && !host_err, $sformatf("read of %h refused", addr));
    check(host_rdata == expected, $sformatf("read %h gave %h, expected %h", addr, host_rdata, expected));
  endtask

  task automatic reg_expect_error(input logic we, input logic [13:0] addr);
    reg_access(we, addr, 32'hFFFF_FFFF);
    check(host_done && host_err, $sformatf("access to %h not refused", addr));
    check(we || host_rdata == 32'd0, $sformatf("refused read of %h gave %h", addr, host_rdata));
  endtask

  // reg_ack only answers a request, and its data hold while it is high
  logic        ack_seen = 1'b0;
  logic        req_seen = 1'b0;
  logic [31:0] ack_rdata;
  logic        ack_err;

  always @(posedge reg_clk) begin
    if (reg_ack && reg_rst_n && reg_rst_sync_n) begin
      check(req_seen || ack_seen, "reg_ack without a request");
      if (ack_seen) begin
        check(reg_rdata == ack_rdata && reg_err == ack_err, "reg_rdata or reg_err changed under reg_ack");
      end
      check(!reg_rst_effect, "reg_ack during the register reset");
    end
    ack_seen = reg_ack;
    req_seen = reg_req;
    ack_rdata = reg_rdata;
    ack_err = reg_err;
  end

  // access time from reg_req to reg_ack for register addresses, in reg_clk
  // cycles, over accesses that met no reset
  int   access_cycles = 0;
  int   access_fastest = 1000;
  int   access_slowest = 0;
  logic access_disturbed = 1'b0;

  always @(posedge reg_clk) begin
    if (!rst_sync_n || !reg_rst_sync_n || !handshake_rst_sync_n || !rst_n || !reg_rst_n) begin
      access_disturbed = 1'b1;
    end
    if (reg_req && !reg_ack) begin
      access_cycles++;
    end else if (reg_ack && access_cycles != 0) begin
      if (!access_disturbed && reg_addr < 14'h1000) begin
        access_fastest = (access_cycles < access_fastest) ? access_cycles : access_fastest;
        access_slowest = (access_cycles > access_slowest) ? access_cycles : access_slowest;
      end
      access_cycles = 0;
    end else if (!reg_req) begin
      access_cycles = 0;
      access_disturbed = 1'b0;
    end
  end

  // snapshot source and core-side consumer

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [15:0]  tag;
  } beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic [15:0]  tag;
  } snapshot_t;

  beat_t     source_queue [$];
  snapshot_t expected_snapshots [$];
  int        source_gap_percent = 30;
  int        beats_sent = 0;
  logic      source_transfer = 1'b0;
  logic      pop_enable = 1'b1;
  int        pop_wait_percent = 50;
  int        snapshots_popped = 0;
  int        framing_events = 0;
  int        beats_at_reset = 0;
  int        traffic_done = 0;
  logic      mid_packet_cuts [5] = '{default: 1'b0};
  logic      reset_seen = 1'b0;

  always @(negedge clk) begin
    if (source_transfer) begin
      void'(source_queue.pop_front());
      beats_sent++;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && source_queue.size() != 0 && $urandom_range(99) >= source_gap_percent) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = source_queue[0].data;
      s_axis_tlast = source_queue[0].last;
      s_axis_tuser = source_queue[0].tag;
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = {4{$urandom()}};
      s_axis_tlast = 1'($urandom());
      s_axis_tuser = 16'($urandom());
    end
    source_transfer = s_axis_tvalid & s_axis_tready;
    if (rst_effect) begin
      check(!s_axis_tready, "s_axis_tready high during the core reset");
    end
    if (rst_effect && !reset_seen) begin
      beats_at_reset = beats_sent;
    end
    reset_seen = rst_effect;
  end

  always @(negedge clk) begin
    snap_pop = 1'b0;
    if (evt_framing_error) begin
      framing_events++;
    end
    if (snap_valid && rst_sync_n && pop_enable) begin
      check(expected_snapshots.size() != 0, "snapshot that was never sent");
      if (expected_snapshots.size() != 0) begin
        check(snap_data == expected_snapshots[0].data && snap_tag == expected_snapshots[0].tag,
              $sformatf("snapshot data or tag wrong, tag %h expected %h", snap_tag, expected_snapshots[0].tag));
        if ($urandom_range(99) >= pop_wait_percent) begin
          void'(expected_snapshots.pop_front());
          snap_pop = 1'b1;
          snapshots_popped++;
        end
      end
    end
  end

  int tag_counter = 256;

  task automatic send_packet(input int beats, input logic expect_good);
    logic [511:0] data;
    logic [15:0]  tag;
    beat_t        beat;
    tag = 16'(tag_counter);
    tag_counter++;
    data = {16{$urandom()}};
    for (int i = 0; i < beats; i++) begin
      beat.data = (i < 4) ? data[128*i +: 128] : {4{$urandom()}};
      beat.last = (i == beats - 1);
      beat.tag = (i == 0) ? tag : 16'($urandom());
      source_queue.push_back(beat);
    end
    if (expect_good) begin
      expected_snapshots.push_back({data, tag});
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain_snapshots();
    int n;
    n = 0;
    while ((source_queue.size() != 0 || expected_snapshots.size() != 0 || s_axis_tvalid) && n < 20000) begin
      @(negedge clk);
      n++;
    end
    check(n < 20000, "snapshot traffic did not drain");
    wait_clk(10);
  endtask

  // result consumer

  logic [63:0] bin_memory [128];
  int          ready_percent = 100;
  int          beat_number = 0;
  int          results_checked = 0;
  int          first_beat_cycle;
  int          last_beat_cycle;
  int          cycle = 0;
  logic        result_transfer = 1'b0;
  logic        result_last_taken = 1'b0;
  logic        held = 1'b0;
  logic [80:0] held_beat;
  logic        done_seen = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (rst_effect) begin
      check(!m_axis_tvalid, "m_axis_tvalid high during the core reset");
      beat_number = 0;
      res_valid = 1'b0;
      held = 1'b0;
    end else begin
      check(res_done == result_last_taken, "res_done is not the cycle after the last beat");
    end
    if (done_seen) begin
      res_valid = 1'b0;
    end
    done_seen = res_done;
    if (res_rd_en) begin
      check(res_valid, "result read without a pending result");
    end
    if (held) begin
      check(m_axis_tvalid && {m_axis_tdata, m_axis_tlast, m_axis_tuser} == held_beat, "m_axis beat changed before it was taken");
    end
    if (result_transfer) begin
      beat_number++;
    end
    m_axis_tready = ($urandom_range(99) < ready_percent);
    result_transfer = m_axis_tvalid & m_axis_tready;
    result_last_taken = 1'b0;
    held = m_axis_tvalid & ~m_axis_tready;
    held_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
    if (result_transfer) begin
      check(m_axis_tuser == res_tag, "m_axis_tuser is not the cell tag");
      check(m_axis_tlast == (beat_number == 128), $sformatf("tlast wrong on beat %0d", beat_number));
      if (beat_number == 0) begin
        check(m_axis_tdata == res_header, "header beat wrong");
        first_beat_cycle = cycle;
      end else if (beat_number <= 128) begin
        check(m_axis_tdata == bin_memory[beat_number - 1], $sformatf("bin beat %0d wrong", beat_number));
      end else begin
        check(1'b0, "beat after the last");
      end
      if (m_axis_tlast) begin
        result_last_taken = 1'b1;
        last_beat_cycle = cycle;
        results_checked++;
      end
    end
  end

  task automatic fill_bank();
    for (int i = 0; i < 128; i++) begin
      @(negedge clk);
      bin_memory[i] = {$urandom(), $urandom()};
      fill_ce = 1'b1;
      fill_addr = 7'(i);
      fill_data = bin_memory[i];
    end
    @(negedge clk);
    fill_ce = 1'b0;
  endtask

  task automatic start_result();
    @(negedge clk);
    beat_number = 0;
    res_header = {$urandom(), $urandom()};
    res_tag = 16'($urandom());
    res_valid = 1'b1;
  endtask

  task automatic wait_result_done();
    int n;
    n = 0;
    while (res_valid && n < 50000) begin
      @(negedge clk);
      n++;
    end
    check(!res_valid, "result stream did not finish");
    @(negedge clk);
  endtask

  // test sequence

  task automatic release_resets();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
  endtask

  task automatic test_reset_sync();
    int edges;
    // test mode passes the reset pin straight through
    bypass_in_n = 1'b0;
    #100;
    check(bypass_out_n == 1'b0, "test-mode reset bypass low");
    bypass_in_n = 1'b1;
    #100;
    check(bypass_out_n == 1'b1, "test-mode reset bypass high");

    // functional mode: asserted within two edges, released on the fourth
    @(negedge clk);
    #200;
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    check(!rst_sync_n, "reset not asserted within two clk edges");
    wait_clk(4);
    #200;
    rst_n = 1'b1;
    edges = 0;
    while (!rst_sync_n && edges < 10) begin
      @(posedge clk);
      #1;
      edges++;
    end
    check(edges == 4, $sformatf("reset released after %0d edges, expected 4", edges));
    wait_clk(4);
  endtask

  task automatic test_registers();
    // reset values
    reg_expect(14'h0000, 32'h444F4104);
    reg_expect(14'h0001, 32'd0);
    reg_expect(14'h0002, 32'd0);
    reg_expect(14'h0003, 32'd0);
    reg_expect(14'h0004, 32'd4);
    reg_expect(14'h0005, 32'h0040);
    reg_expect(14'h0006, 32'h0004);
    reg_expect(14'h0007, 32'd0);
    reg_expect(14'h0008, 32'h1234);
    reg_expect(14'h0009, 32'd0);
    check(cfg_iterations == 4 && cfg_loading == 16'h0040 && cfg_pivot_floor == 16'h0004 && !cfg_enable && !cfg_dict_lock,
          "configuration outputs not at reset values");

    // writable fields and masks
    reg_write(14'h0001, 32'hFFFF_FFFF);
    reg_expect(14'h0001, 32'h3);
    check(cfg_enable && cfg_dict_lock, "CTRL not driving the core");
    reg_write(14'h0001, 32'h0);
    reg_write(14'h0003, 32'hFFFF_FFFF);
    reg_expect(14'h0003, 32'h1F00);
    reg_write(14'h0003, 32'h0);
    reg_write(14'h0009, 32'hFFFF_FFFF);
    reg_expect(14'h0009, 32'hFF);
    reg_write(14'h0009, 32'h0);
    reg_write(14'h0004, 32'hFFFF_FFF9);
    reg_expect(14'h0004, 32'h9);
    check(cfg_iterations == 9, "ITERATIONS not driving the core");
    reg_write(14'h0005, 32'hABCD_1357);
    reg_expect(14'h0005, 32'h1357);
    check(cfg_loading == 16'h1357, "LOADING not driving the core");
    reg_write(14'h0006, 32'h5555_0000);
    reg_expect(14'h0006, 32'h0);
    check(cfg_pivot_floor == 16'h0, "PIVOT_FLOOR not driving the core");

    // read-only registers ignore writes without an error
    reg_write(14'h0000, 32'h0);
    reg_expect(14'h0000, 32'h444F4104);
    reg_write(14'h0007, 32'hFFFF);
    reg_expect(14'h0007, 32'd0);
    reg_write(14'h0008, 32'h0);
    reg_expect(14'h0008, 32'h1234);

    // addresses outside the map
    reg_expect_error(1'b0, 14'h000A);
    reg_expect_error(1'b1, 14'h000A);
    reg_expect_error(1'b0, 14'h0010);
    reg_expect_error(1'b0, 14'h0800);
    reg_expect_error(1'b1, 14'h0FFF);
    reg_expect_error(1'b0, 14'h1800);
    reg_expect_error(1'b1, 14'h3FFF);
    reg_expect(14'h0004, 32'h9);

    // live status bits
    core_busy = 1'b1;
    dict_loaded = 1'b1;
    result_pending = 1'b1;
    reg_expect(14'h0002, 32'h7);
    core_busy = 1'b0;
    dict_loaded = 1'b0;
    result_pending = 1'b0;
    reg_expect(14'h0002, 32'h0);
  endtask

  task automatic pulse_event(input int which);
    @(negedge clk);
    case (which)
      0: cell_done_pulse = 1'b1;
      2: evt_pivot_clamped = 1'b1;
      3: evt_saturated = 1'b1;
      default: ;
    endcase
    @(negedge clk);
    cell_done_pulse = 1'b0;
    evt_pivot_clamped = 1'b0;
    evt_saturated = 1'b0;
  endtask

  // an event arriving in the same cycle as the write-one-to-clear
  logic collide_armed = 1'b0;

  assign evt_cell_done = cell_done_pulse | collide_pulse;

  always @(negedge clk) begin
    collide_pulse = 1'b0;
    if (collide_armed && u_reg_backend.execute && u_reg_backend.command_we_q
        && u_reg_backend.command_addr_q == 14'h0002) begin
      collide_pulse = 1'b1;
      collide_armed = 1'b0;
    end
  end

  task automatic test_status_and_irq();
    pulse_event(0);
    pulse_event(0);
    pulse_event(2);
    reg_expect(14'h0002, 32'h500);
    reg_expect(14'h0007, 32'd2);
    check(!irq, "irq while no enable is set");
    reg_write(14'h0003, 32'h0400);
    wait_clk(3);
    check(irq, "irq missing for an enabled sticky bit");
    reg_write(14'h0002, 32'h0400);
    wait_clk(3);
    check(!irq, "irq still high after its bit was cleared");
    reg_expect(14'h0002, 32'h100);
    pulse_event(3);
    reg_expect(14'h0002, 32'h900);
    reg_write(14'h0002, 32'hFFFF_FFFF);
    reg_expect(14'h0002, 32'h0);

    // event and clear meet: the event wins
    pulse_event(0);
    collide_armed = 1'b1;
    reg_write(14'h0002, 32'h0100);
    check(!collide_armed, "collision case did not run");
    wait_clk(2);
    reg_expect(14'h0002, 32'h100);
    reg_expect(14'h0007, 32'd4);

    // irq and the sticky bits fall with the core reset
    reg_write(14'h0003, 32'h0100);
    wait_clk(3);
    check(irq, "irq missing before the core reset");
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(4);
    check(!irq, "irq still high in the core reset");
    rst_n = 1'b1;
    wait_clk(6);
    reg_expect(14'h0002, 32'h0);
    reg_expect(14'h0007, 32'd0);
  endtask

  task automatic test_dictionary();
    // refused while unlocked or busy
    reg_expect_error(1'b1, 14'h1000);
    reg_expect_error(1'b0, 14'h17FF);
    reg_write(14'h0001, 32'h2);
    for (int k = 0; k < 8; k++) begin
      reg_write(14'h1000 + 14'(k * 37), 32'hC0DE_0000 + 32'(k));
    end
    for (int k = 0; k < 8; k++) begin
      reg_expect(14'h1000 + 14'(k * 37), 32'hC0DE_0000 + 32'(k));
    end
    check(dict_memory[11'(37 * 3)] == 32'hC0DE_0003, "dictionary address not forwarded as bin and channel");
    core_busy = 1'b1;
    reg_expect_error(1'b0, 14'h1000);
    core_busy = 1'b0;

    // a slow core answer
    dict_latency = 40;
    reg_expect(14'h1000 + 14'(37), 32'hC0DE_0001);
    dict_latency = 3;
  endtask

  // rst_n asserted in every cycle of a register read, write and dictionary read
  task automatic test_core_reset_sweep();
    int offset;
    int executions_before;
    int answers_before;
    int taken_before_reset;
    int taken_after_reset;
    taken_before_reset = 0;
    taken_after_reset = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 44; offset++) begin
        reg_write(14'h0001, 32'h2);
        reg_write(14'h0005, 32'h7000 + 32'(offset));
        if (kind == 2) begin
          reg_write(14'h1000 + 14'(offset), 32'hD1C7_0000 + 32'(offset));
          dict_latency = 1 + offset % 5;
        end
        executions_before = executions;
        answers_before = responder_answers;
        fork
          begin
            case (kind)
              0: reg_access(1'b0, 14'h0005, 32'd0);
              1: reg_access(1'b1, 14'h0005, 32'h0BAD + 32'(offset));
              default: reg_access(1'b0, 14'h1000 + 14'(offset), 32'd0);
            endcase
          end
          begin
            @(posedge reg_req);
            @(negedge clk);
            repeat (offset) @(negedge clk);
            #100;
            repeat (offset % 7) #37;
            rst_n = 1'b0;
            repeat (3 + offset % 4) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        check(host_done, $sformatf("core reset at offset %0d lost the access", offset));
        if (kind == 0) begin
          check(executions == executions_before + 1, $sformatf("read executed %0d times", executions - executions_before));
          check(!host_err && host_rdata == executed_value,
                $sformatf("read at offset %0d gave %h, the register held %h when taken", offset, host_rdata, executed_value));
          if (host_rdata == 32'h7000 + 32'(offset)) begin
            taken_before_reset++;
          end else if (host_rdata == 32'h0040) begin
            taken_after_reset++;
          end
        end else if (kind == 1) begin
          check(executions == executions_before + 1, $sformatf("write executed %0d times", executions - executions_before));
          check(!host_err, "write refused");
          reg_expect(14'h0005, shadow[5]);
        end else begin
          if (responder_answers == answers_before) begin
            check(host_err && host_rdata == 32'd0, "dictionary read cut by the core reset not refused");
          end else begin
            check(responder_answers == answers_before + 1, "dictionary read answered twice");
            check(host_err == answer_err && host_rdata == answer_data,
                  $sformatf("dictionary read at offset %0d gave %h/%0d, the core answered %h/%0d",
                            offset, host_rdata, host_err, answer_data, answer_err));
          end
        end
        wait_clk(6);
      end
    end
    dict_latency = 3;
    $display("core reset sweep: %0d reads taken before the reset, %0d after", taken_before_reset, taken_after_reset);
    check(taken_before_reset > 0 && taken_after_reset > 0, "core reset sweep missed one side of the take");
    check(responder_drops > 0, "no dictionary access was cut by a core reset");

    // a request arriving during the core reset waits for its release
    @(negedge clk);
    reg_write(14'h0004, 32'h3);
    rst_n = 1'b0;
    wait_clk(3);
    fork
      reg_expect(14'h0004, 32'h4);
      begin
        repeat (20) @(negedge reg_clk);
        check(!reg_ack && host_active, "acknowledge during the core reset");
        rst_n = 1'b1;
      end
    join

    // an access in the first cycle after the core reset ends
    reg_write(14'h0004, 32'h6);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(5);
    rst_n = 1'b1;
    @(posedge rst_sync_n);
    reg_expect(14'h0004, 32'h4);
  endtask

  // reg_rst_n alone, at every offset of a write, with stream traffic running
  task automatic test_register_reset_sweep();
    int executions_before;
    int result_count;
    logic [31:0] loading_before;
    result_count = results_checked;
    traffic_done = 0;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send_packet(4, 1'b1);
        end
        traffic_done++;
      end
      begin
        fill_bank();
        for (int r = 0; r < 3; r++) begin
          start_result();
          wait_result_done();
        end
        traffic_done++;
      end
    join_none
    reg_write(14'h0001, 32'h0);
    for (int offset = 0; offset < 40; offset++) begin
      loading_before = shadow[5];
      executions_before = executions;
      fork
        reg_access(1'b1, 14'h0005, 32'h4000 + 32'(offset));
        begin
          @(posedge reg_req);
          @(negedge clk);
          repeat (offset) @(negedge clk);
          #50;
          repeat (offset % 5) #61;
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          repeat (4 + offset % 3) @(negedge reg_clk);
          check(!reg_ack, "reg_ack during the register reset");
          repeat (offset % 4) #333;
          reg_rst_n = 1'b1;
        end
      join
      check(executions - executions_before <= 1, "write executed twice across the register reset");
      check(rst_sync_n, "register reset reached the core");
      // an access raised at the release of the pin, or in the first reg_clk
      // cycle after the register reset ends
      if (offset % 2 == 1) begin
        @(posedge reg_rst_sync_n);
      end
      reg_expect(14'h0005, shadow[5]);
      check(shadow[5] == loading_before || shadow[5] == 32'h4000 + 32'(offset), "LOADING changed to a value never written");
      reg_expect(14'h0004, shadow[4]);
    end

    // a dictionary access in the core across a register reset
    reg_write(14'h0001, 32'h2);
    reg_write(14'h1234, 32'h1111_2222);
    reg_write(14'h1235, 32'h3333_4444);
    dict_latency = 60;
    fork
      reg_access(1'b0, 14'h1234, 32'd0);
      begin
        @(posedge dict_req);
        wait_clk(3);
        reg_rst_n = 1'b0;
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    @(posedge reg_rst_sync_n);
    dict_latency = 3;
    reg_expect(14'h1235, 32'h3333_4444);
    reg_write(14'h0001, 32'h0);
    while (traffic_done < 2) begin
      @(negedge clk);
    end
    drain_snapshots();
    check(results_checked == result_count + 3, "results lost while the register port was reset");
  endtask

  // both resets, in either order of release
  task automatic test_both_resets();
    for (int order = 0; order < 2; order++) begin
      reg_write(14'h0004, 32'hE);
      reg_write(14'h0001, 32'h1);
      @(negedge clk);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (5) @(negedge reg_clk);
      if (order == 0) begin
        rst_n = 1'b1;
        repeat (7) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end else begin
        reg_rst_n = 1'b1;
        repeat (7) @(negedge reg_clk);
        rst_n = 1'b1;
      end
      @(posedge reg_rst_sync_n or posedge rst_sync_n);
      reg_expect(14'h0004, 32'h4);
      reg_expect(14'h0001, 32'h0);
      reg_expect(14'h0002, 32'h0);
    end
  endtask

  task automatic test_framing();
    int errors_before;
    int expected_errors;
    errors_before = framing_events;
    expected_errors = 0;

    // every kind of packet, at random
    for (int i = 0; i < 120; i++) begin
      int kind;
      kind = $urandom_range(9);
      if (kind < 5) begin
        send_packet(4, 1'b1);
      end else if (kind < 8) begin
        send_packet(1 + $urandom_range(2), 1'b0);
        expected_errors++;
      end else begin
        send_packet(5 + $urandom_range(3), 1'b0);
        expected_errors++;
      end
    end
    drain_snapshots();
    check(framing_events - errors_before == expected_errors,
          $sformatf("%0d framing errors flagged, %0d sent", framing_events - errors_before, expected_errors));

    // both buffers full: exactly two snapshots are taken
    pop_enable = 1'b0;
    source_gap_percent = 0;
    beats_sent = 0;
    for (int i = 0; i < 3; i++) begin
      send_packet(4, 1'b1);
    end
    wait_clk(100);
    check(beats_sent == 8, $sformatf("%0d beats taken with both buffers full", beats_sent));
    check(!s_axis_tready, "s_axis_tready high with both buffers full");
    pop_enable = 1'b1;
    drain_snapshots();

    // the buffers empty on a core reset
    pop_enable = 1'b0;
    send_packet(4, 1'b1);
    send_packet(4, 1'b1);
    wait_clk(30);
    check(snap_valid, "no snapshot buffered");
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(4);
    check(!snap_valid, "snapshot survived the core reset");
    expected_snapshots.delete();
    rst_n = 1'b1;
    wait_clk(6);
    pop_enable = 1'b1;

    // a core reset after exactly j beats of a packet, the rest waiting on
    // the port through the reset
    for (int j = 0; j < 4; j++) begin
      beat_t        beat;
      logic [511:0] data;
      logic [15:0]  tag;
      send_packet(4, 1'b1);
      drain_snapshots();
      errors_before = framing_events;
      tag = 16'(tag_counter);
      tag_counter++;
      data = {16{$urandom()}};
      for (int i = 0; i < 4; i++) begin
        beat.data = data[128*i +: 128];
        beat.last = (i == 3);
        beat.tag = tag;
        if (i == j) begin
          while (source_queue.size() != 0 || s_axis_tvalid) begin
            @(negedge clk);
          end
          rst_n = 1'b0;
          @(posedge rst_effect);
        end
        source_queue.push_back(beat);
      end
      wait_clk(5);
      check(!s_axis_tready && s_axis_tvalid, "beat not held on the port through the reset");
      rst_n = 1'b1;
      if (j == 0) begin
        expected_snapshots.push_back({data, tag});
      end
      send_packet(4, 1'b1);
      send_packet(4, 1'b1);
      drain_snapshots();
      check(framing_events - errors_before == ((j == 0) ? 0 : 1),
            $sformatf("reset after beat %0d: %0d framing errors", j, framing_events - errors_before));
    end

    // a core reset at any cycle of a packet sent back to back, where beats taken
    // up to the reset edge are lost with it
    for (int trigger = -3; trigger < 6; trigger++) begin
      int taken;
      logic [511:0] data;
      logic [15:0]  tag;
      drain_snapshots();
      errors_before = framing_events;
      pop_enable = 1'b0;
      source_gap_percent = 0;
      beats_sent = 0;
      if (trigger < 0) begin
        rst_n = 1'b0;
        wait_clk(-trigger);
      end
      tag = 16'(tag_counter);
      send_packet(4, 1'b0);
      data = {source_queue[3].data, source_queue[2].data, source_queue[1].data, source_queue[0].data};
      if (trigger >= 0) begin
        wait_clk(trigger);
        rst_n = 1'b0;
      end
      wait (rst_effect);
      @(negedge clk);
      #1;
      taken = beats_at_reset;
      mid_packet_cuts[taken] = 1'b1;
      if (taken == 0) begin
        expected_snapshots.push_back({data, tag});
      end
      wait_clk(3);
      rst_n = 1'b1;
      pop_enable = 1'b1;
      source_gap_percent = 30;
      send_packet(4, 1'b1);
      send_packet(4, 1'b1);
      drain_snapshots();
      check(framing_events - errors_before == ((taken > 0 && taken < 4) ? 1 : 0),
            $sformatf("%0d beats taken before the reset: %0d framing errors", taken, framing_events - errors_before));
    end
    check(mid_packet_cuts[1] && mid_packet_cuts[2] && mid_packet_cuts[3], "reset never fell inside a packet");
  endtask

  task automatic test_results();
    int percents [5] = '{100, 70, 30, 5, 100};
    fill_bank();
    for (int r = 0; r < 5; r++) begin
      ready_percent = percents[r];
      start_result();
      wait_result_done();
      if (r == 0) begin
        check(last_beat_cycle - first_beat_cycle == 128, $sformatf("129 beats took %0d cycles", last_beat_cycle - first_beat_cycle + 1));
      end
      if (r == 2) begin
        fill_bank();
      end
    end
    check(results_checked >= 5, "results not checked");

    // back to back, the next result raised the cycle after res_valid falls
    ready_percent = 60;
    start_result();
    wait_result_done();
    start_result();
    wait_result_done();

    // a core reset in the middle of a result
    ready_percent = 50;
    for (int cut = 3; cut < 140; cut += 17) begin
      start_result();
      wait_clk(cut);
      rst_n = 1'b0;
      wait_clk(4);
      rst_n = 1'b1;
      wait_clk(6);
      check(!m_axis_tvalid, "beats after the core reset");
      start_result();
      wait_result_done();
    end
    ready_percent = 100;
  endtask

  task automatic test_skid();
    int sent;
    int received;
    logic transfer_in;
    logic transfer_out;
    logic stalled;
    logic [15:0] stalled_data;
    sent = 0;
    received = 0;
    transfer_in = 1'b0;
    transfer_out = 1'b0;
    stalled = 1'b0;
    for (int n = 0; n < 6010; n++) begin
      int in_percent;
      int out_percent;
      in_percent = (n < 2000) ? 90 : ((n < 4000) ? 40 : ((n < 6000) ? 70 : 0));
      out_percent = (n < 2000) ? 40 : ((n < 4000) ? 90 : ((n < 6000) ? 70 : 100));
      @(negedge clk);
      if (transfer_in) begin
        sent++;
      end
      if (transfer_out) begin
        check(stalled_data == 16'(received), $sformatf("skid buffer gave %0d, expected %0d", stalled_data, received));
        received++;
      end
      if (stalled) begin
        check(skid_out_valid && skid_out_data == stalled_data, "skid output changed while stalled");
      end
      skid_in_valid = ($urandom_range(99) < in_percent);
      skid_in_data = 16'(sent);
      skid_out_ready = ($urandom_range(99) < out_percent);
      transfer_in = skid_in_valid & skid_in_ready;
      transfer_out = skid_out_valid & skid_out_ready;
      stalled = skid_out_valid & ~skid_out_ready;
      stalled_data = skid_out_data;
    end
    check(received > 2000 && received == sent, $sformatf("skid buffer passed %0d of %0d", received, sent));
  endtask

  task automatic test_wrappers();
    logic [127:0] words [8];
    logic [63:0]  rf_words [8];
    for (int i = 0; i < 8; i++) begin
      words[i] = {4{$urandom()}};
      rf_words[i] = {2{$urandom()}};
      @(negedge clk);
      dict_ce = 1'b1;
      dict_mem_we = 1'b1;
      dict_mem_addr = 8'(i * 31);
      dict_mem_wdata = words[i];
      rf_we = 1'b1;
      rf_waddr = 7'(i * 9);
      rf_wdata = rf_words[i];
    end
    @(negedge clk);
    dict_ce = 1'b0;
    dict_mem_we = 1'b0;
    rf_we = 1'b0;

    // read in cycle t, data in t+2, held until the next read's data
    for (int i = 0; i < 8; i++) begin
      logic [127:0] previous;
      logic [63:0]  rf_previous;
      previous = dict_mem_rdata;
      rf_previous = rf_rdata;
      @(negedge clk);
      dict_ce = 1'b1;
      dict_mem_addr = 8'(i * 31);
      rf_re = 1'b1;
      rf_raddr = 7'(i * 9);
      @(negedge clk);
      dict_ce = 1'b0;
      rf_re = 1'b0;
      check(dict_mem_rdata == previous && rf_rdata == rf_previous, "read data arrived after one cycle");
      @(negedge clk);
      check(dict_mem_rdata == words[i], "256x128 read data wrong at two cycles");
      check(rf_rdata == rf_words[i], "register file read data wrong at two cycles");
      dict_ce = 1'b1;
      dict_mem_we = 1'b1;
      dict_mem_addr = 8'(255);
      @(negedge clk);
      dict_ce = 1'b0;
      dict_mem_we = 1'b0;
      wait_clk(2);
      check(dict_mem_rdata == words[i] && rf_rdata == rf_words[i], "read data not held");
    end

    // a write in cycle t is seen by a read in t+1
    @(negedge clk);
    rf_we = 1'b1;
    rf_waddr = 7'd100;
    rf_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    rf_we = 1'b0;
    rf_re = 1'b1;
    rf_raddr = 7'd100;
    @(negedge clk);
    rf_re = 1'b0;
    @(negedge clk);
    check(rf_rdata == 64'h0123_4567_89AB_CDEF, "register file write not seen by the next read");
  endtask

  initial begin
    repeat (6) @(negedge reg_clk);
    release_resets();

    test_reset_sync();
    test_wrappers();
    test_skid();
    test_registers();
    test_status_and_irq();
    test_dictionary();
    test_core_reset_sweep();
    test_register_reset_sweep();
    test_both_resets();
    test_framing();
    test_results();

    $display("register access: %0d to %0d reg_clk cycles from reg_req to reg_ack", access_fastest, access_slowest);
    $display("registers: %0d executions, %0d dictionary answers, %0d cut by reset", executions, responder_answers, responder_drops);
    $display("snapshots: %0d popped, %0d framing errors; results: %0d", snapshots_popped, framing_events, results_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "shell bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL: timeout");
  end

endmodule
