// The ring cut down to its queue. The queue's inputs are left undriven here
// and become inputs of the flattened unit, which both releases share.
module fal_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        run,
  input  logic        write_valid,
  input  logic [5:0]  write_row,
  input  logic [6:0]  write_column,
  input  logic [41:0] write_data,
  input  logic        taken,
  input  logic        pop,
  output logic [41:0] head_above,
  output logic [41:0] head_partial
);

  logic        push;
  logic [41:0] push_above;
  logic [41:0] push_partial;

  fal_ring_queue #(
    .POINTER (2)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (start),
    .push         (push),
    .push_above   (push_above),
    .push_partial (push_partial),
    .pop          (pop),
    .head_above   (head_above),
    .head_partial (head_partial)
  );

endmodule
