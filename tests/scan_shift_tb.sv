// Scan shift: a pattern flushed through every chain of a netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, LENGTH and ON_PCLK, written from the netlist's chains
  `include "chains.svh"

  localparam real CLK_PERIOD = 10.0;
  // pclk runs at another rate, so that a chain that mixes clocks fails
  localparam real PCLK_PERIOD = 13.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[index]) if (LENGTH[index] > result) result = LENGTH[index];
    return result;
  endfunction

  // schedule in shift cycles of SPAN each: zeros, a walking one, zeros,
  // alternating ones and zeros, a pseudo-random stretch, zeros
  localparam int SPAN = longest() + 16;
  localparam int WALK = SPAN + 1;
  localparam int ALTERNATE = 2 * SPAN + 1;
  localparam int RANDOM = 3 * SPAN + 1;
  localparam int CYCLES = 5 * SPAN;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // the bit that enters a chain at shift cycle n (from 1)
  function automatic logic stream(int chain, int n);
    int unsigned state;
    if (n < WALK) return 1'b0;
    if (n == WALK) return 1'b1;
    if (n < ALTERNATE) return 1'b0;
    if (n < RANDOM) return ((n + chain) % 2) == 0;
    if (n < 4 * SPAN + 1) begin
      state = 32'h9e3779b9 * (n + 1) ^ 32'h85ebca6b * (chain + 1);
      state = state ^ (state >> 15);
      state = state * 32'h2c1b3c6d;
      return state[17];
    end
    return 1'b0;
  endfunction

  // device
`ifdef SCAN_TOP
  fal_top device (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .in_eof    (1'b0),
    .in_sol    (1'b0),
    .in_eol    (1'b0),
    .in_data   ('0),
    .out_valid (),
    .out_sof   (),
    .out_eof   (),
    .out_sol   (),
    .out_eol   (),
    .out_luma  (),
    .rec_valid (),
    .rec_data  (),
    .pclk      (pclk),
    .presetn   (1'b1),
    .paddr     ('0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    ('0),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  fal_lane device (
    .clk           (clk),
    .rst_n         (1'b1),
    .pix_valid     (1'b0),
    .pix_sof       (1'b0),
    .pix_eof       (1'b0),
    .pix_sol       (1'b0),
    .pix_eol       (1'b0),
    .pix_data      ('0),
    .lum_valid     (),
    .lum_sof       (),
    .lum_eof       (),
    .lum_sol       (),
    .lum_eol       (),
    .lum_data      (),
    .cnt_valid     (),
    .cnt_inc       (),
    .cnt_dec       (),
    .cnt_sof       (),
    .cnt_eof       (),
    .cnt_err       (),
    .cfg_cell_w    ('0),
    .cfg_cell_h    ('0),
    .cfg_delta_min ('0),
    .cfg_dark_max  ('0),
    .cfg_tab_we    (1'b0),
    .cfg_tab_index ('0),
    .cfg_tab_entry ('0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // per chain: shift cycles seen, bits wrong, first fault, measured length
  int cycles [CHAINS];
  int errors [CHAINS];
  int measured [CHAINS];
  string first [CHAINS];
  bit done [2];

  // After shift cycle n the chain's last flop holds the bit that entered
  // at cycle n - LENGTH + 1. Inputs change and outputs are read on the
  // falling edge of the chain's clock.
  task automatic step(input bit on_pclk);
    logic expected;
    int n;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] != on_pclk) continue;
      n = cycles[chain];
      if (n >= LENGTH[chain]) begin
        expected = stream(chain, n - LENGTH[chain] + 1);
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0)
            first[chain] = $sformatf("cycle %0d: %b for %b", n, scan_out[chain], expected);
          errors[chain]++;
        end
      end
      if (n > WALK && measured[chain] < 0 && scan_out[chain] === 1'b1)
        measured[chain] = n - WALK + 1;
      if (n < CYCLES) scan_in[chain] = stream(chain, n + 1);
      cycles[chain] = n + 1;
    end
  endtask

  initial begin
    foreach (measured[chain]) measured[chain] = -1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, 1);
  end

  // the first shift edge is cycle 1; the step before it reads cycle 0
  always @(negedge clk) if (!done[0]) begin
    step(1'b0);
    if (cycles_done(1'b0)) done[0] = 1'b1;
  end

  always @(negedge pclk) if (!done[1]) begin
    step(1'b1);
    if (cycles_done(1'b1)) done[1] = 1'b1;
  end

  function automatic bit cycles_done(input bit on_pclk);
    for (int chain = 0; chain < CHAINS; chain++)
      if (ON_PCLK[chain] == on_pclk && cycles[chain] <= CYCLES) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    automatic int failed = 0;
    wait (done[0] && done[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d %s length %0d measured %0d errors %0d %s", chain,
               ON_PCLK[chain] ? "pclk" : "clk", LENGTH[chain], measured[chain], errors[chain], first[chain]);
      if (errors[chain] != 0 || measured[chain] != LENGTH[chain]) failed++;
    end
    $display("scan_shift: end");
    if (failed != 0) $error("scan_shift: %0d chains fail", failed);
    $finish;
  end

  // watchdog
  initial begin
    #(CYCLES * PCLK_PERIOD * 2 + 1000);
    $display("scan_shift: watchdog");
    $fatal(1, "scan_shift: chains did not finish");
  end

endmodule
