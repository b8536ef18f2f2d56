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
    .window_y                (release_window_y)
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
    .window_y                (candidate_window_y)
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

endmodule
