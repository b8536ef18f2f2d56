// Four-state reset check: no unknown output after both resets
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 6.73;
  localparam real PCLK_PERIOD = 20.0;
  localparam real CORE_RESET_START = 31.0;
  localparam real APB_RESET_START = 47.0;
  // minimum lengths (Changwon-FAL interface, Resets)
  localparam real CORE_RESET_LENGTH = 80.0;
  localparam real APB_RESET_LENGTH = 40.0;
  localparam real RELEASE = CORE_RESET_START + CORE_RESET_LENGTH > APB_RESET_START + APB_RESET_LENGTH
                             ? CORE_RESET_START + CORE_RESET_LENGTH : APB_RESET_START + APB_RESET_LENGTH;
  localparam real WATCH = 5000.0;
  localparam logic [11:0] STATUS = 12'h004;
  localparam int READ_LIMIT = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  wire out_valid, out_sof, out_eof, out_sol, out_eol;
  wire [95:0] out_luma;
  wire rec_valid;
  wire [63:0] rec_data;
  wire [31:0] prdata;
  wire pready, pslverr;
  wire [19:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(PCLK_PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // device, lanes linked from their own netlist
  fal_top device (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .in_eof    (1'b0),
    .in_sol    (1'b0),
    .in_eol    (1'b0),
    .in_data   ('0),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eof   (out_eof),
    .out_sol   (out_sol),
    .out_eol   (out_eol),
    .out_luma  (out_luma),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // faults by output
  int faults [string];
  string first [string];
  bit watching = 1'b0;
  bit in_read = 1'b0;
  int clk_cycles = 0;
  int pclk_cycles = 0;

  function automatic logic [127:0] low_bits(logic [127:0] value, int width);
    return value & ((128'd1 << width) - 128'd1);
  endfunction

  function automatic string shown(logic [127:0] value, int width);
    string digits = $sformatf("%h", low_bits(value, width));
    return $sformatf("%0d'h%s", width, digits.substr(32 - (width + 3) / 4, 31));
  endfunction

  function automatic void expect_known(string name, logic [127:0] value, int width);
    if ($isunknown(low_bits(value, width))) fault(name, shown(value, width));
  endfunction

  function automatic void expect_zero(string name, logic [127:0] value, int width);
    if (low_bits(value, width) !== '0) fault(name, {shown(value, width), " while its valid is low"});
  endfunction

  function automatic void fault(string name, string seen);
    if (!faults.exists(name)) begin
      faults[name] = 0;
      first[name] = $sformatf("%0t: %s", $realtime, seen);
    end
    faults[name]++;
  endfunction

  // core outputs, once a clk cycle
  always @(negedge clk) if (watching) begin
    clk_cycles++;
    expect_known("out_valid", out_valid, 1);
    expect_known("out_sof", out_sof, 1);
    expect_known("out_eof", out_eof, 1);
    expect_known("out_sol", out_sol, 1);
    expect_known("out_eol", out_eol, 1);
    expect_known("rec_valid", rec_valid, 1);
    // no beat comes in, so nothing is valid
    if (out_valid !== 1'b1) begin
      expect_zero("out_luma", out_luma, 96);
      expect_zero("out_sof", out_sof, 1);
      expect_zero("out_eof", out_eof, 1);
      expect_zero("out_sol", out_sol, 1);
      expect_zero("out_eol", out_eol, 1);
    end else begin
      expect_known("out_luma", out_luma, 96);
    end
    if (rec_valid !== 1'b1) expect_zero("rec_data", rec_data, 64);
    else expect_known("rec_data", rec_data, 64);
    expect_zero("out_valid", out_valid, 1);
    expect_zero("rec_valid", rec_valid, 1);
  end

  // APB outputs, once a pclk cycle
  always @(negedge pclk) if (watching) begin
    pclk_cycles++;
    expect_known("pready", pready, 1);
    expect_known("pslverr", pslverr, 1);
    if (pready !== 1'b1) expect_zero("prdata", prdata, 32);
    else expect_known("prdata", prdata, 32);
    if (!in_read) begin
      expect_zero("pready", pready, 1);
      expect_zero("pslverr", pslverr, 1);
    end
  end

  // one read of STATUS, which reads 0 with ENABLE never set
  task automatic read_status();
    int cycles = 0;
    @(posedge pclk);
    in_read = 1'b1;
    paddr <= STATUS;
    pwrite <= 1'b0;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < READ_LIMIT);
    if (pready !== 1'b1) fault("pready", $sformatf("no pready in %0d cycles of a STATUS read", READ_LIMIT));
    else begin
      if (pslverr !== 1'b0) fault("pslverr", $sformatf("%b on the STATUS read", pslverr));
      if (prdata !== 32'd0) fault("prdata", $sformatf("32'h%h for STATUS", prdata));
      $display("four_state: STATUS read in %0d pclk cycles, pslverr %b, prdata %h", cycles + 1, pslverr, prdata);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= '0;
    repeat (4) @(posedge pclk);
    in_read = 1'b0;
  endtask

  // resets asserted by a falling edge, each for its minimum length
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #(CORE_RESET_START) rst_n = 1'b0;
    #(CORE_RESET_LENGTH) rst_n = 1'b1;
  end

  initial begin
    #(APB_RESET_START) presetn = 1'b0;
    #(APB_RESET_LENGTH) presetn = 1'b1;
  end

  // unknown from power-up, as a sign that the run starts from X
  initial begin
    #(CORE_RESET_START - 1.0);
    $display("four_state: before reset: out_valid %b, rec_valid %b, pready %b, pslverr %b, out_luma %0d bits X, prdata %0d bits X",
             out_valid, rec_valid, pready, pslverr, $countbits(out_luma, 1'bx), $countbits(prdata, 1'bx));
  end

  localparam string OUTPUTS [11] = '{"out_valid", "out_sof", "out_eof", "out_sol", "out_eol", "out_luma",
                                     "rec_valid", "rec_data", "pready", "pslverr", "prdata"};

  initial begin
    automatic int failed = 0;
    #(RELEASE + 1.0);
    if (rst_n !== 1'b1 || presetn !== 1'b1) $fatal(1, "four_state: resets not released");
    $display("four_state: both resets released by %0t", $realtime);
    watching = 1'b1;
    #(WATCH);
    read_status();
    repeat (20) @(posedge clk);
    watching = 1'b0;
    $display("four_state: watched %0d clk and %0d pclk cycles", clk_cycles, pclk_cycles);
    foreach (OUTPUTS[index]) begin
      if (faults.exists(OUTPUTS[index])) begin
        $display("four_state: %s FAIL %0d cycles, first at %s", OUTPUTS[index], faults[OUTPUTS[index]],
                 first[OUTPUTS[index]]);
        failed++;
      end else begin
        $display("four_state: %s pass", OUTPUTS[index]);
      end
    end
    $display("four_state: end");
    if (failed != 0) $error("four_state: %0d outputs fail", failed);
    $finish;
  end

  // watchdog
  initial begin
    #(WATCH * 2 + 10000);
    $display("four_state: watchdog");
    $fatal(1, "four_state: the bench did not finish");
  end

endmodule
