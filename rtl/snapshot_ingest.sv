module snapshot_ingest (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  output logic         s_axis_tready,

  output logic         snap_valid,
  output logic [511:0] snap_data,
  output logic [15:0]  snap_tag,
  input  logic         snap_pop,

  output logic         evt_framing_error
);

  // port registers, loaded every cycle with no logic in front
  logic [127:0] beat_data_q;
  logic         beat_valid_q;
  logic         beat_last_q;
  logic [15:0]  beat_tag_q;

  always_ff @(posedge clk) begin
    beat_data_q <= s_axis_tdata;
    beat_valid_q <= s_axis_tvalid;
    beat_last_q <= s_axis_tlast;
    beat_tag_q <= s_axis_tuser;
  end

  // tready as the source saw it in the cycle the beat was captured
  logic ready_q;
  logic ready_seen_q;

  assign s_axis_tready = ready_q;

  // framing
  logic       accept;
  logic       store;
  logic       fourth_beat;
  logic       complete;
  logic       framing_error;
  logic [1:0] beat_index_q;
  logic [1:0] beat_index_next;
  logic       dropping_q;
  logic       dropping_next;

  assign accept = beat_valid_q & ready_seen_q;
  assign store = accept & ~dropping_q;
  assign fourth_beat = beat_index_q == 2'd3;
  assign complete = store & fourth_beat & beat_last_q;
  assign framing_error = store & (fourth_beat ^ beat_last_q);

  // a missing tlast on the fourth beat drops everything up to the next tlast
  always_comb begin
    beat_index_next = beat_index_q;
    dropping_next = dropping_q;
    if (accept & dropping_q) begin
      dropping_next = ~beat_last_q;
    end else if (store & (fourth_beat | beat_last_q)) begin
      beat_index_next = 2'd0;
      dropping_next = ~beat_last_q;
    end else if (store) begin
      beat_index_next = beat_index_q + 2'd1;
    end
  end

  // buffer occupancy
  logic       write_buffer_q;
  logic       read_buffer_q;
  logic [1:0] full_q;
  logic [1:0] full_next;
  logic       ready_next;

  always_comb begin
    full_next = full_q;
    if (complete) begin
      full_next[write_buffer_q] = 1'b1;
    end
    if (snap_pop) begin
      full_next[read_buffer_q] = 1'b0;
    end
  end

  // tready is decided before the beat now on the port is seen, so room is
  // kept for that beat too whenever tready is 1 in this cycle
  always_comb begin
    if (full_next == 2'b11) begin
      ready_next = 1'b0;
    end else if (full_next == 2'b00) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ~(ready_q & (beat_index_next == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
      beat_index_q <= 2'd0;
      dropping_q <= 1'b0;
      write_buffer_q <= 1'b0;
      read_buffer_q <= 1'b0;
      full_q <= 2'b00;
      evt_framing_error <= 1'b0;
    end else begin
      ready_q <= ready_next;
      ready_seen_q <= ready_q;
      beat_index_q <= beat_index_next;
      dropping_q <= dropping_next;
      write_buffer_q <= write_buffer_q ^ complete;
      read_buffer_q <= read_buffer_q ^ snap_pop;
      full_q <= full_next;
      evt_framing_error <= framing_error;
    end
  end

  // Snapshot buffers, one clock gate per beat slot. A slot stores the
  // complement of its port register, so that each takes the port register's
  // inverted output with no inverter between them.
  logic [511:0] buffer_data [2];
  logic [15:0]  buffer_tag [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic         slot_write;
      logic         slot_clk;
      logic [127:0] slot_q_n;

      assign slot_write = store & (write_buffer_q == b) & (beat_index_q == k);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q_n <= ~beat_data_q;
      end

      assign buffer_data[b][128*k +: 128] = ~slot_q_n;

      // the cell tag travels with the first beat
      if (k == 0) begin : g_tag
        logic [15:0] tag_q_n;

        always_ff @(posedge slot_clk) begin
          tag_q_n <= ~beat_tag_q;
        end

        assign buffer_tag[b] = ~tag_q_n;
      end
    end
  end

  // to the core
  assign snap_valid = full_q[read_buffer_q];
  assign snap_data = buffer_data[read_buffer_q];
  assign snap_tag = buffer_tag[read_buffer_q];

endmodule
