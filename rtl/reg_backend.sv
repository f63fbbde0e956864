module reg_backend #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        handshake_rst_sync_n,
  input  logic        scan_en,

  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [13:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic        cross_err,
  output logic [31:0] cross_rdata,

  output logic        cfg_enable,
  output logic        cfg_dict_lock,
  output logic [3:0]  cfg_iterations,
  output logic [15:0] cfg_loading,
  output logic [15:0] cfg_pivot_floor,

  input  logic        core_busy,
  input  logic        dict_loaded,
  input  logic [15:0] dict_peak,
  input  logic        result_pending,
  input  logic        evt_cell_done,
  input  logic        evt_framing_error,
  input  logic        evt_pivot_clamped,
  input  logic        evt_saturated,

  output logic        dict_req,
  output logic        dict_we,
  output logic [10:0] dict_addr,
  output logic [31:0] dict_wdata,
  input  logic        dict_ack,
  input  logic        dict_err,
  input  logic [31:0] dict_rdata,

  output logic        irq
);

  localparam logic [13:0] ADDR_ID          = 14'h0000;
  localparam logic [13:0] ADDR_CTRL        = 14'h0001;
  localparam logic [13:0] ADDR_STATUS      = 14'h0002;
  localparam logic [13:0] ADDR_IRQ_ENABLE  = 14'h0003;
  localparam logic [13:0] ADDR_ITERATIONS  = 14'h0004;
  localparam logic [13:0] ADDR_LOADING     = 14'h0005;
  localparam logic [13:0] ADDR_PIVOT_FLOOR = 14'h0006;
  localparam logic [13:0] ADDR_CELL_COUNT  = 14'h0007;
  localparam logic [13:0] ADDR_DICT_PEAK   = 14'h0008;
  localparam logic [13:0] ADDR_BATCH       = 14'h0009;
  localparam logic [7:0]  LANE_COUNT       = 8'(LANES);

  logic        write;
  logic [1:0]  ctrl_q;
  logic [4:0]  irq_enable_q;
  logic        irq_test_q;
  logic        irq_key;
  logic [3:0]  iterations_q;
  logic [15:0] loading_q;
  logic [15:0] pivot_floor_q;
  logic [15:0] cell_count_q;
  logic [7:0]  batch_q;
  logic [7:0]  batch_count_q;
  logic        batch_write;
  logic        batch_counting;
  logic        batch_done;
  logic [4:0]  sticky_q;
  logic [4:0]  events;
  logic [4:0]  clear;
  logic [31:0] status;
  logic [31:0] read_value;

  // the handshake half below is reset from reg_rst_n alone. It executes a
  // request only while the core is out of reset, and once executed the request
  // is answered with its own data whatever happens to rst_n afterwards.

  // request from the reg_clk domain, without reset because the four-cycle
  // minimum of reg_rst_n flushes it
  logic req_sync;

  sync2 #(
    .RESET (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_req),
    .q     (req_sync)
  );

  logic        captured_q;
  logic        waiting_q;
  logic        command_we_q;
  logic [13:0] command_addr_q;
  logic [31:0] command_wdata_q;
  logic        dict_outstanding_q;

  logic capture;
  logic execute;
  logic register_hit;
  logic dict_hit;
  logic dict_done;
  logic dict_abandoned;
  logic answer;

  assign capture = req_sync & ~captured_q & ~waiting_q & ~cross_ack & ~dict_outstanding_q & ~dict_req;
  assign execute = captured_q & rst_sync_n;
  assign register_hit = command_addr_q <= ADDR_BATCH;
  assign dict_hit = command_addr_q[13:11] == 3'b010;
  assign dict_done = waiting_q & dict_ack;
  assign dict_abandoned = waiting_q & ~dict_ack & ~rst_sync_n;
  assign answer = (execute & ~dict_hit) | dict_done | dict_abandoned;

  // address and data cross here, qualified by the synchronized request
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we_q <= cross_we;
    command_addr_q <= cross_addr;
    command_wdata_q <= cross_wdata;
  end

  // register file read
  always_comb begin
    case (command_addr_q)
      ADDR_ID:          read_value = {24'h444F41, LANE_COUNT};
      ADDR_CTRL:        read_value = {30'd0, cfg_dict_lock, cfg_enable};
      ADDR_STATUS:      read_value = status;
      ADDR_IRQ_ENABLE:  read_value = {16'd0, irq_test_q, 2'd0, irq_enable_q, 8'd0};
      ADDR_ITERATIONS:  read_value = {28'd0, cfg_iterations};
      ADDR_LOADING:     read_value = {16'd0, cfg_loading};
      ADDR_PIVOT_FLOOR: read_value = {16'd0, cfg_pivot_floor};
      ADDR_CELL_COUNT:  read_value = {16'd0, cell_count_q};
      ADDR_DICT_PEAK:   read_value = {16'd0, dict_peak};
      ADDR_BATCH:       read_value = {24'd0, batch_q};
      default:          read_value = 32'd0;
    endcase
  end

  // handshake state
  always_ff @(posedge clk) begin
    if (!handshake_rst_sync_n) begin
      captured_q <= 1'b0;
      waiting_q <= 1'b0;
      dict_req <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      if (capture) begin
        captured_q <= 1'b1;
      end else if (execute) begin
        captured_q <= 1'b0;
      end

      if (execute & dict_hit) begin
        waiting_q <= 1'b1;
      end else if (dict_done | dict_abandoned) begin
        waiting_q <= 1'b0;
      end

      dict_req <= execute & dict_hit;

      if (answer) begin
        cross_ack <= 1'b1;
      end else if (~req_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // answer registers
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer | ~handshake_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!handshake_rst_sync_n) begin
      cross_err <= 1'b0;
      cross_rdata <= 32'd0;
    end else if (execute & ~dict_hit) begin
      cross_err <= ~register_hit;
      cross_rdata <= read_value;
    end else if (dict_done) begin
      cross_err <= dict_err;
      cross_rdata <= dict_rdata;
    end else begin
      cross_err <= 1'b1;
      cross_rdata <= 32'd0;
    end
  end

  // dictionary window, held until the core answers
  assign dict_we = command_we_q;
  assign dict_addr = command_addr_q[10:0];
  assign dict_wdata = command_wdata_q;

  // a dictionary access stays outstanding in the core across a reset of the
  // handshake alone. No new request is captured until its answer is back,
  // because the command registers drive the dictionary request.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dict_outstanding_q <= 1'b0;
    end else if (dict_req) begin
      dict_outstanding_q <= 1'b1;
    end else if (dict_ack) begin
      dict_outstanding_q <= 1'b0;
    end
  end

  // configuration and status registers, reset with the core
  assign write = execute & command_we_q;
  assign events = {batch_done, evt_saturated, evt_pivot_clamped, evt_framing_error, evt_cell_done};
  assign clear = (write & (command_addr_q == ADDR_STATUS)) ? command_wdata_q[12:8] : 5'd0;
  assign status = {19'd0, sticky_q, 5'd0, result_pending, dict_loaded, core_busy};

  // irq_test has a writer of its own: a write to IRQ_ENABLE with the key 0xA5 in bits 31:24 loads it and leaves the
  // enables, and any other write loads the enables and leaves it
  assign irq_key = command_wdata_q[31:24] == 8'hA5;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ctrl_q <= 2'd0;
      irq_enable_q <= 5'd0;
      irq_test_q <= 1'b0;
      iterations_q <= 4'd4;
    end else if (write) begin
      case (command_addr_q)
        ADDR_CTRL:        ctrl_q <= command_wdata_q[1:0];
        ADDR_IRQ_ENABLE: begin
          if (irq_key) begin
            irq_test_q <= command_wdata_q[15];
          end else begin
            irq_enable_q <= command_wdata_q[12:8];
          end
        end
        ADDR_ITERATIONS:  iterations_q <= command_wdata_q[3:0];
        default:          ;
      endcase
    end
  end

  // the two 16-bit settings, each under a clock gate that also opens in reset
  logic loading_clk;
  logic pivot_floor_clk;

  clock_gate u_loading_gate (
    .clk         (clk),
    .enable      ((write & (command_addr_q == ADDR_LOADING)) | ~rst_sync_n),
    .test_enable (scan_en),
    .gclk        (loading_clk)
  );

  always_ff @(posedge loading_clk) begin
    if (!rst_sync_n) begin
      loading_q <= 16'h0040;
    end else begin
      loading_q <= command_wdata_q[15:0];
    end
  end

  clock_gate u_pivot_floor_gate (
    .clk         (clk),
    .enable      ((write & (command_addr_q == ADDR_PIVOT_FLOOR)) | ~rst_sync_n),
    .test_enable (scan_en),
    .gclk        (pivot_floor_clk)
  );

  always_ff @(posedge pivot_floor_clk) begin
    if (!rst_sync_n) begin
      pivot_floor_q <= 16'h0004;
    end else begin
      pivot_floor_q <= command_wdata_q[15:0];
    end
  end

  // an event in the cycle of its write-one-to-clear keeps the bit set
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sticky_q <= 5'd0;
      irq <= 1'b0;
    end else begin
      sticky_q <= (sticky_q & ~clear) | events;
      irq <= |(sticky_q & irq_enable_q) | irq_test_q;
    end
  end

  // cell counter
  logic cell_count_clk;

  clock_gate u_cell_count_gate (
    .clk         (clk),
    .enable      (evt_cell_done | ~rst_sync_n),
    .test_enable (scan_en),
    .gclk        (cell_count_clk)
  );

  always_ff @(posedge cell_count_clk) begin
    if (!rst_sync_n) begin
      cell_count_q <= 16'd0;
    end else begin
      cell_count_q <= cell_count_q + 16'd1;
    end
  end

  // batch count
  // A write to BATCH in the cycle of a cell's event still judges that cell
  // against the old batch, then restarts the count without it.
  assign batch_write = write & (command_addr_q == ADDR_BATCH);
  assign batch_counting = evt_cell_done & (batch_q != 8'd0);
  assign batch_done = batch_counting & (batch_count_q + 8'd1 == batch_q);

  // BATCH loads on its write and the count on a write, a counted cell or a batch's end, each under a clock gate
  // that also opens in reset
  logic batch_clk;
  logic batch_count_clk;

  clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (batch_write | ~rst_sync_n),
    .test_enable (scan_en),
    .gclk        (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (!rst_sync_n) begin
      batch_q <= 8'd0;
    end else begin
      batch_q <= command_wdata_q[7:0];
    end
  end

  clock_gate u_batch_count_gate (
    .clk         (clk),
    .enable      (batch_write | batch_counting | ~rst_sync_n),
    .test_enable (scan_en),
    .gclk        (batch_count_clk)
  );

  always_ff @(posedge batch_count_clk) begin
    if (!rst_sync_n) begin
      batch_count_q <= 8'd0;
    end else if (batch_write | batch_done) begin
      batch_count_q <= 8'd0;
    end else begin
      batch_count_q <= batch_count_q + 8'd1;
    end
  end

  assign cfg_enable = ctrl_q[0];
  assign cfg_dict_lock = ctrl_q[1];
  assign cfg_iterations = iterations_q;
  assign cfg_loading = loading_q;
  assign cfg_pivot_floor = pivot_floor_q;

endmodule
