// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern shift through every scan chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int MAX_FLUSH    = 16384;
  localparam int MAX_PATTERN  = 1024;
  localparam int REPORT_LIMIT = 5;

  // Shift mode: both clocks from the tester at 100 MHz
  localparam real PERIOD_NS = 10.0;

  // ----------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------

  logic                core_clk;
  logic                core_rst_n;
  logic [127:0]        s0_axis_tdata;
  logic                s0_axis_tvalid;
  logic                s0_axis_tready;
  logic                s0_axis_tlast;
  logic [0:0]          s0_axis_tuser;
  logic [127:0]        s1_axis_tdata;
  logic                s1_axis_tvalid;
  logic                s1_axis_tready;
  logic                s1_axis_tlast;
  logic [0:0]          s1_axis_tuser;
  logic                frame_start;
  logic                handoff;
  logic [31:0]         m_axis_tdata;
  logic                m_axis_tvalid;
  logic                m_axis_tready;
  logic                m_axis_tlast;
  logic [0:0]          m_axis_tuser;
  logic                pclk;
  logic                presetn;
  logic [11:0]         paddr;
  logic                psel;
  logic                penable;
  logic                pwrite;
  logic [31:0]         pwdata;
  logic [3:0]          pstrb;
  logic [2:0]          pprot;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  zcr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s0_axis_tlast  (s0_axis_tlast),
    .s0_axis_tuser  (s0_axis_tuser),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tready (s1_axis_tready),
    .s1_axis_tlast  (s1_axis_tlast),
    .s1_axis_tuser  (s1_axis_tuser),
    .frame_start    (frame_start),
    .handoff        (handoff),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .pprot          (pprot),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  // flush: zeros shifted before and after the pattern, longer than any chain
  // pattern: random bits shifted after the first flush, the first one set
  int seed = 1;
  int flush = 4096;
  int pattern_bits = 256;

  // ----------------------------------------------------------------------
  // Recorded shift
  // ----------------------------------------------------------------------

  logic [CHAINS-1:0] pattern [MAX_PATTERN];
  logic [CHAINS-1:0] flushed_out;
  logic [CHAINS-1:0] observed [MAX_PATTERN + MAX_FLUSH];
  int                errors = 0;

  task automatic fail(input int chain, input string message);
    errors++;
    if (errors <= REPORT_LIMIT * CHAINS) begin
      $display("ERROR chain %0d: %s", chain, message);
    end
  endtask

  // One shift cycle: the value goes in at the falling edge, the flops
  // take it at the rising edge, and scan_out is read before the next
  // falling edge changes scan_in.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    scan_in = value;
    #(PERIOD_NS / 2);
    core_clk = 1'b1;
    pclk = 1'b1;
    #(PERIOD_NS / 4);
    seen = scan_out;
    #(PERIOD_NS / 4);
    core_clk = 1'b0;
    pclk = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    logic [CHAINS-1:0] seen;
    int                length [CHAINS];
    logic              invert [CHAINS];
    int                total;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flush=%d", flush));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    if (flush < 2 || flush > MAX_FLUSH || pattern_bits < 16 || pattern_bits > MAX_PATTERN) begin
      $display("ERROR settings out of range: flush %0d, pattern_bits %0d", flush, pattern_bits);
      $display("SCAN FAIL");
      $finish;
    end
    void'($urandom(seed));

    // Shift mode, every functional input idle
    core_clk       = 1'b0;
    pclk           = 1'b0;
    core_rst_n     = 1'b1;
    presetn        = 1'b1;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    s0_axis_tdata  = '0;
    s0_axis_tvalid = 1'b0;
    s0_axis_tlast  = 1'b0;
    s0_axis_tuser  = '0;
    s1_axis_tdata  = '0;
    s1_axis_tvalid = 1'b0;
    s1_axis_tlast  = 1'b0;
    s1_axis_tuser  = '0;
    frame_start    = 1'b0;
    handoff        = 1'b0;
    m_axis_tready  = 1'b0;
    paddr          = '0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    pwdata         = '0;
    pstrb          = '0;
    pprot          = '0;

    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[bit_index][chain] = (bit_index == 0) ? 1'b1 : 1'(($urandom() >> 7) & 1);
      end
    end

    // Zeros fill every chain
    #(PERIOD_NS);
    for (int step = 0; step < flush; step++) begin
      shift('0, seen);
    end
    flushed_out = seen;

    // Pattern, then zeros until it has left every chain
    for (int step = 0; step < pattern_bits + flush; step++) begin
      shift(step < pattern_bits ? pattern[step] : '0, seen);
      observed[step] = seen;
    end

    // Each chain: its polarity from the flushed value, its length from
    // the pattern's first bit, then every bit of the pattern and the
    // zeros behind it
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int wrong;

      length[chain] = 0;
      invert[chain] = flushed_out[chain];
      if ($isunknown(flushed_out[chain])) begin
        fail(chain, $sformatf("scan_out is %b after %0d zeros", flushed_out[chain], flush));
        continue;
      end

      first = -1;
      for (int step = 0; step < flush && first < 0; step++) begin
        if (observed[step][chain] !== flushed_out[chain]) begin
          first = step;
        end
      end
      if (first < 0) begin
        fail(chain, $sformatf("the pattern never reached scan_out within %0d shifts, which stayed %b",
                              flush, flushed_out[chain]));
        continue;
      end
      if ($isunknown(observed[first][chain])) begin
        fail(chain, $sformatf("scan_out went unknown after %0d shifts", first));
        continue;
      end
      length[chain] = first + 1;

      wrong = 0;
      for (int step = first; step < pattern_bits + flush; step++) begin
        logic expected;
        expected = ((step - first < pattern_bits) ? pattern[step - first][chain] : 1'b0) ^ invert[chain];
        if (observed[step][chain] !== expected) begin
          wrong++;
          if (wrong <= REPORT_LIMIT) begin
            fail(chain, $sformatf("bit %0d left as %b, expected %b", step - first, observed[step][chain], expected));
          end
        end
      end
      if (wrong > 0) begin
        fail(chain, $sformatf("%0d of %0d bits wrong behind a length of %0d", wrong, pattern_bits + flush - first, length[chain]));
        continue;
      end
      total += length[chain];
    end

    // Figures read by the check script
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d invert %0d", chain, length[chain], invert[chain]);
    end
    $display("SCAN FLOPS %0d", total);
    $display("SCAN SHIFTS %0d, pattern %0d bits, seed %0d, errors %0d", 2 * flush + pattern_bits, pattern_bits, seed, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
