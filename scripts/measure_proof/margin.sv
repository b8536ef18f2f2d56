// The candidate's measurement unit with its whole ring, the banks' read data
// free, driven as the lanes drive it, for its own assertions: the queue entry
// there when the window takes it, no fetch into a full queue, no write lost
module margin_check (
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
  input logic [6:0]  frame_rate
);

  (* gclk *) logic step;

  logic       clk = 1'b0;
  logic [1:0] started = 2'd0;
  logic       rst_n;

  always @(posedge step) begin
    clk <= !clk;
    if (started != 2'd3) started <= started + 2'd1;
  end

  assign rst_n = started == 2'd3 && !reset_request;

  logic       active;
  logic       rec_valid;
  logic [63:0] rec_data;
  logic       in_valid;
  logic       in_sof;
  logic       in_eof;
  logic       open;
  logic       cell_valid;
  logic [5:0] row;
  logic       last_in_valid = 1'b0;

  fal_measure u_measure (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cnt_valid       (cnt_valid),
    .cnt_sof         (cnt_sof),
    .cnt_eof         (cnt_eof),
    .cnt_err         (cnt_err),
    .cnt_inc         (cnt_inc),
    .cnt_dec         (cnt_dec),
    .enable          (enable),
    .abort           (abort),
    .area_min        (area_min),
    .frame_rate      (frame_rate),
    .active          (active),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_eof          (in_eof),
    .open            (open),
    .cell_valid      (cell_valid),
    .\u_window.row   (row)
  );

  always @(posedge clk) last_in_valid <= in_valid;

  // The lanes send at most one cell every two cycles, none with a frame
  // start, end an open frame before the next starts, and send at most 60
  // rows of counted cells in a frame (specification, Top pipeline).
  always @* begin
    if (started == 2'd3) begin
      assume (!(in_valid && last_in_valid));
      assume (!(in_valid && in_sof));
      assume (!(in_sof && open) || in_eof);
      assume (!(cell_valid && row >= 6'd60));
    end
  end

endmodule
