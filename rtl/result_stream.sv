module result_stream (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        res_valid,
  input  logic [63:0] res_header,
  input  logic [15:0] res_tag,
  output logic        res_rd_en,
  output logic [6:0]  res_rd_addr,
  input  logic [63:0] res_rd_data,
  output logic        res_done,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [15:0] m_axis_tuser,
  input  logic        m_axis_tready
);

  // beat 0 is the header and beat n is bin n-1. Every beat carries its number
  // through the two-cycle read, and only the next beat in order enters the
  // skid buffer. A beat that meets a full skid buffer is read again, so the
  // reads in flight need no storage.
  localparam logic [7:0] LAST_BEAT = 8'd128;

  logic        active_q;
  logic [7:0]  fetch_beat_q;
  logic [7:0]  deliver_beat_q;
  logic        fetch_valid_q;
  logic [7:0]  fetch_number_q;
  logic        wait_valid_q;
  logic [7:0]  wait_number_q;
  logic        return_valid_q;
  logic [7:0]  return_number_q;
  logic [15:0] tag_q_n;

  logic        start;
  logic        in_order;
  logic        push;
  logic        rewind;
  logic        fetch;
  logic        skid_ready;
  logic        taken_last;

  assign start = ~active_q & res_valid & ~res_done;
  assign in_order = return_valid_q & (return_number_q == deliver_beat_q);
  assign push = in_order & skid_ready;
  assign rewind = in_order & ~skid_ready;
  assign fetch = active_q & skid_ready & ~rewind & (fetch_beat_q <= LAST_BEAT);
  assign taken_last = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  // beat sequencing
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      wait_valid_q <= 1'b0;
      return_valid_q <= 1'b0;
      res_rd_en <= 1'b0;
      res_done <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
      end else if (taken_last) begin
        active_q <= 1'b0;
      end
      fetch_valid_q <= fetch;
      wait_valid_q <= fetch_valid_q;
      return_valid_q <= wait_valid_q;
      res_rd_en <= fetch & (fetch_beat_q != 8'd0);
      res_done <= taken_last;
    end
  end

  // beat counters and tag, each under its own clock gate
  logic fetch_load;
  logic deliver_load;
  logic fetch_clk;
  logic deliver_clk;
  logic tag_clk;

  assign fetch_load = start | rewind | fetch;
  assign deliver_load = start | push;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (start) begin
      fetch_beat_q <= 8'd0;
    end else if (rewind) begin
      fetch_beat_q <= deliver_beat_q;
    end else begin
      fetch_beat_q <= fetch_beat_q + 8'd1;
    end
  end

  clock_gate u_deliver_gate (
    .clk         (clk),
    .enable      (deliver_load),
    .test_enable (scan_en),
    .gclk        (deliver_clk)
  );

  always_ff @(posedge deliver_clk) begin
    if (start) begin
      deliver_beat_q <= 8'd0;
    end else begin
      deliver_beat_q <= deliver_beat_q + 8'd1;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q_n <= ~res_tag;
  end

  // read pipeline
  always_ff @(posedge clk) begin
    fetch_number_q <= fetch_beat_q;
    wait_number_q <= fetch_number_q;
    return_number_q <= wait_number_q;
    res_rd_addr <= fetch_beat_q[6:0] - 7'd1;
  end

  // output registers
  logic [64:0] beat;
  logic [64:0] beat_out;

  assign beat[63:0] = (return_number_q == 8'd0) ? res_header : res_rd_data;
  // tlast is known from reset on, also while no beat is valid
  assign beat[64] = return_valid_q & (return_number_q == LAST_BEAT);

  skid_buffer #(
    .WIDTH (65)
  ) u_skid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .in_valid   (push),
    .in_ready   (skid_ready),
    .in_data    (beat),
    .out_valid  (m_axis_tvalid),
    .out_ready  (m_axis_tready),
    .out_data   (beat_out)
  );

  assign m_axis_tdata = beat_out[63:0];
  assign m_axis_tlast = beat_out[64];
  assign m_axis_tuser = ~tag_q_n;

endmodule
