// Both releases of the measurement unit side by side, on the same inputs and
// the same queue pushes, with the clock drawn from the formal time step
module measure_miter (
  input logic        reset_request,
  input logic        cnt_valid,
  input logic        cnt_sof,
  input logic        cnt_eof,
  input logic        cnt_err,
  input logic [35:0] cnt_inc,
  input logic [35:0] cnt_dec,
  input logic        enable,
  input logic        abort,
  input logic [20:0] area_min,
  input logic [6:0]  frame_rate,
  input logic        push,
  input logic [41:0] push_above,
  input logic [41:0] push_partial
);

  (* gclk *) logic step;

  logic       clk = 1'b0;
  logic [1:0] started = 2'd0;
  logic       rst_n;

  always @(posedge step) begin
    clk <= !clk;
    if (started != 2'd3) started <= started + 2'd1;
  end

  // reset for the first clock, then as the input asks, at a falling clock
  assign rst_n = started == 2'd3 && !reset_request;

  logic        release_active;
  logic        release_rec_valid;
  logic [63:0] release_rec_data;
  logic        release_taken;
  logic        release_pop;
  logic [2:0]  release_count;
  logic        release_write_valid;
  logic [5:0]  release_write_row;
  logic [6:0]  release_write_column;
  logic [41:0] release_write_data;
  logic        release_window_valid;
  logic [41:0] release_window_area;
  logic [5:0]  release_window_x;
  logic [4:0]  release_window_y;

  logic        candidate_active;
  logic        candidate_rec_valid;
  logic [63:0] candidate_rec_data;
  logic        candidate_taken;
  logic        candidate_pop;
  logic [2:0]  candidate_count;
  logic        candidate_write_valid;
  logic [5:0]  candidate_write_row;
  logic [6:0]  candidate_write_column;
  logic [41:0] candidate_write_data;
  logic        candidate_window_valid;
  logic [41:0] candidate_window_area;
  logic [5:0]  candidate_window_x;
  logic [4:0]  candidate_window_y;


  // internal state, for the invariants of the induction
  logic        release_in_valid, release_in_sof, release_in_eof, release_in_err, release_in_enable, release_in_abort;
  logic        release_open, release_measure;
  logic [35:0] release_in_increase, release_in_decrease;
  logic [5:0]  release_row, release_sum_row;
  logic [6:0]  release_column, release_sum_column;
  logic        release_sum_valid, release_sum_window, release_sum_first_row, release_sum_first_column;
  logic [10:0] release_sum_increase, release_sum_decrease;
  logic [17:0] release_prefix_increase, release_prefix_decrease;
  logic [1:0]  release_read_pointer, release_write_pointer;
  logic [3:0][41:0] release_above, release_partial;

  logic        candidate_in_valid, candidate_in_sof, candidate_in_eof, candidate_in_err, candidate_in_enable, candidate_in_abort;
  logic        candidate_open, candidate_measure;
  logic [19:0] candidate_in_increase, candidate_in_decrease;
  logic [5:0]  candidate_row, candidate_sum_row;
  logic [6:0]  candidate_column, candidate_sum_column;
  logic        candidate_sum_valid, candidate_sum_window;
  logic [17:0] candidate_prefix_increase, candidate_prefix_decrease;
  logic [41:0] candidate_entry_above, candidate_entry_partial;
  logic [1:0]  candidate_read_pointer, candidate_write_pointer;
  logic [3:0][41:0] candidate_above, candidate_partial;

  fal_measure_release21 u_release (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .cnt_valid               (cnt_valid),
    .cnt_sof                 (cnt_sof),
    .cnt_eof                 (cnt_eof),
    .cnt_err                 (cnt_err),
    .cnt_inc                 (cnt_inc),
    .cnt_dec                 (cnt_dec),
    .enable                  (enable),
    .abort                   (abort),
    .area_min                (area_min),
    .frame_rate              (frame_rate),
    .active                  (release_active),
    .rec_valid               (release_rec_valid),
    .rec_data                (release_rec_data),
    .\u_ring.push            (push),
    .\u_ring.push_above      (push_above),
    .\u_ring.push_partial    (push_partial),
    .taken                   (release_taken),
    .pop                     (release_pop),
    .\u_ring.u_queue.count   (release_count),
    .write_valid             (release_write_valid),
    .write_row               (release_write_row),
    .write_column            (release_write_column),
    .write_data              (release_write_data),
    .window_valid            (release_window_valid),
    .window_area             (release_window_area),
    .window_x                (release_window_x),
    .window_y                (release_window_y),
    .in_valid                (release_in_valid),
    .in_sof                  (release_in_sof),
    .in_eof                  (release_in_eof),
    .in_err                  (release_in_err),
    .in_enable               (release_in_enable),
    .in_abort                (release_in_abort),
    .open                    (release_open),
    .measure                 (release_measure),
    .in_increase             (release_in_increase),
    .in_decrease             (release_in_decrease),
    .\u_window.row           (release_row),
    .\u_window.column        (release_column),
    .\u_window.sum_valid     (release_sum_valid),
    .\u_window.sum_row       (release_sum_row),
    .\u_window.sum_column    (release_sum_column),
    .\u_window.sum_window    (release_sum_window),
    .\u_window.prefix_increase (release_prefix_increase),
    .\u_window.prefix_decrease (release_prefix_decrease),
    .\u_ring.u_queue.read_pointer (release_read_pointer),
    .\u_ring.u_queue.write_pointer (release_write_pointer),
    .\u_ring.u_queue.above   (release_above),
    .\u_ring.u_queue.partial (release_partial),
    .\u_window.sum_first_row (release_sum_first_row),
    .\u_window.sum_first_column (release_sum_first_column),
    .\u_window.sum_increase  (release_sum_increase),
    .\u_window.sum_decrease  (release_sum_decrease)
  );

  fal_measure u_candidate (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .cnt_valid               (cnt_valid),
    .cnt_sof                 (cnt_sof),
    .cnt_eof                 (cnt_eof),
    .cnt_err                 (cnt_err),
    .cnt_inc                 (cnt_inc),
    .cnt_dec                 (cnt_dec),
    .enable                  (enable),
    .abort                   (abort),
    .area_min                (area_min),
    .frame_rate              (frame_rate),
    .active                  (candidate_active),
    .rec_valid               (candidate_rec_valid),
    .rec_data                (candidate_rec_data),
    .\u_ring.push            (push),
    .\u_ring.push_above      (push_above),
    .\u_ring.push_partial    (push_partial),
    .taken                   (candidate_taken),
    .pop                     (candidate_pop),
    .\u_ring.u_queue.count   (candidate_count),
    .write_valid             (candidate_write_valid),
    .write_row               (candidate_write_row),
    .write_column            (candidate_write_column),
    .write_data              (candidate_write_data),
    .window_valid            (candidate_window_valid),
    .window_area             (candidate_window_area),
    .window_x                (candidate_window_x),
    .window_y                (candidate_window_y),
    .in_valid                (candidate_in_valid),
    .in_sof                  (candidate_in_sof),
    .in_eof                  (candidate_in_eof),
    .in_err                  (candidate_in_err),
    .in_enable               (candidate_in_enable),
    .in_abort                (candidate_in_abort),
    .open                    (candidate_open),
    .measure                 (candidate_measure),
    .in_increase             (candidate_in_increase),
    .in_decrease             (candidate_in_decrease),
    .\u_window.row           (candidate_row),
    .\u_window.column        (candidate_column),
    .\u_window.sum_valid     (candidate_sum_valid),
    .\u_window.sum_row       (candidate_sum_row),
    .\u_window.sum_column    (candidate_sum_column),
    .\u_window.sum_window    (candidate_sum_window),
    .\u_window.prefix_increase (candidate_prefix_increase),
    .\u_window.prefix_decrease (candidate_prefix_decrease),
    .\u_ring.u_queue.read_pointer (candidate_read_pointer),
    .\u_ring.u_queue.write_pointer (candidate_write_pointer),
    .\u_ring.u_queue.above   (candidate_above),
    .\u_ring.u_queue.partial (candidate_partial),
    .\u_window.entry_above   (candidate_entry_above),
    .\u_window.entry_partial (candidate_entry_partial)
  );

  // A lane never sends a cell in the cycle of its frame start.
  always @* assume (!(cnt_valid && cnt_sof));

  // The ring's scheduler has each cell's entry in the queue one cycle ahead
  // of the window's take (specification, Integral ring), which the queue
  // alone cannot show.
  always @* assume (!candidate_pop || candidate_count != 3'd0);

  // ports, ring writes and window sums, each word while it is valid
  always @* begin
    if (started == 2'd3) begin
      assert (release_active == candidate_active);
      assert (release_rec_valid == candidate_rec_valid);
      assert (release_rec_data == candidate_rec_data);
      assert (release_taken == candidate_taken);
      assert (release_write_valid == candidate_write_valid);
      if (release_write_valid) begin
        assert (release_write_row == candidate_write_row);
        assert (release_write_column == candidate_write_column);
        assert (release_write_data == candidate_write_data);
      end
      assert (release_window_valid == candidate_window_valid);
      if (release_window_valid) begin
        assert (release_window_area == candidate_window_area);
        assert (release_window_x == candidate_window_x);
        assert (release_window_y == candidate_window_y);
      end
    end
  end

`ifdef INVARIANTS
  // Invariants that tie the two releases' state together, for k-induction.
  // The candidate holds a cell's row prefix and queue entry one cycle before
  // release 2.1 does, and has popped that entry one cycle before.
  logic        release_pending;
  logic [17:0] release_last_increase;
  logic [17:0] release_last_decrease;
  logic [2:0]  release_depth;

  assign release_pending = release_sum_valid && !release_sum_first_row;
  assign release_last_increase = release_sum_first_column ? 18'd0 : release_prefix_increase;
  assign release_last_decrease = release_sum_first_column ? 18'd0 : release_prefix_decrease;

  always @* begin
    if (started == 2'd3) begin
      assert ({release_in_valid, release_in_sof, release_in_eof, release_in_err, release_in_enable, release_in_abort,
               release_open, release_measure} ==
              {candidate_in_valid, candidate_in_sof, candidate_in_eof, candidate_in_err, candidate_in_enable, candidate_in_abort,
               candidate_open, candidate_measure});
      assert (candidate_in_increase == {10'(release_in_increase[26:18]) + 10'(release_in_increase[35:27]),
                                        10'(release_in_increase[8:0]) + 10'(release_in_increase[17:9])});
      assert (candidate_in_decrease == {10'(release_in_decrease[26:18]) + 10'(release_in_decrease[35:27]),
                                        10'(release_in_decrease[8:0]) + 10'(release_in_decrease[17:9])});
      assert ({release_row, release_column, release_sum_valid, release_sum_row, release_sum_column, release_sum_window} ==
              {candidate_row, candidate_column, candidate_sum_valid, candidate_sum_row, candidate_sum_column, candidate_sum_window});
      assert (release_sum_first_row == (release_sum_row == 6'd0));
      assert (release_sum_first_column == (release_sum_column == 7'd0));
      assert (release_write_row == candidate_write_row && release_write_column == candidate_write_column);
      assert (release_window_x == candidate_window_x && release_window_y == candidate_window_y);

      // Row prefix. The candidate keeps S(r,c) in 18 bits where release 2.1
      // adds its parts at 21 bits, so the invariants also bound the prefix
      // by 2044 (four lanes of 511) per cell of the row so far.
      assert (release_sum_increase <= 11'd2044 && release_sum_decrease <= 11'd2044);
      if (release_sum_valid && !release_sum_first_column) begin
        assert (21'(release_prefix_increase) <= 21'd2044 * 21'(release_sum_column));
        assert (21'(release_prefix_decrease) <= 21'd2044 * 21'(release_sum_column));
      end else if (!release_sum_valid && release_column != 7'd0) begin
        assert (21'(release_prefix_increase) <= 21'd2044 * 21'(release_column));
        assert (21'(release_prefix_decrease) <= 21'd2044 * 21'(release_column));
      end
      if (release_sum_valid) begin
        assert (candidate_prefix_increase == release_last_increase + 18'(release_sum_increase));
        assert (candidate_prefix_decrease == release_last_decrease + 18'(release_sum_decrease));
      end else if (release_column != 7'd0) begin
        assert (candidate_prefix_increase == release_prefix_increase);
        assert (candidate_prefix_decrease == release_prefix_decrease);
      end

      // queue head taken early
      if (release_pending) begin
        assert (candidate_entry_above == release_above[release_read_pointer]);
        assert (candidate_entry_partial == release_partial[release_read_pointer]);
      end
      if (release_sum_valid && release_sum_first_row) assert (candidate_entry_above == 42'd0);

      // queue pointers and the entries in use
      assert (release_count <= 3'd4);
      assert (release_write_pointer == release_read_pointer + release_count[1:0]);
      assert (candidate_write_pointer == release_write_pointer);
      assert (candidate_read_pointer == release_read_pointer + 2'(release_pending));
      assert (candidate_count == release_count - 3'(release_pending));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [1:0] offset;

    assign offset = 2'(i) - release_read_pointer;

    always @* begin
      if (started == 2'd3 && {1'b0, offset} < release_count) begin
        assert (release_above[i] == candidate_above[i]);
        assert (release_partial[i] == candidate_partial[i]);
      end
    end
  end
`endif

endmodule
