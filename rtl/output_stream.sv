// ----------------------------------------------------------------------
// output_stream.sv
// Credit FIFO and AXI4-Stream output register
// ----------------------------------------------------------------------

module output_stream
  import zcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_pending,
  input  logic        scan_en,

  // Blended beat
  input  logic        beat_valid,
  input  logic [9:0]  beat_luma,
  input  logic [9:0]  beat_chroma,
  input  logic        beat_row_even,
  input  logic        beat_tile_last,
  input  logic        beat_frame_first,

  // Output port
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [0:0]  m_axis_tuser,
  input  logic        m_axis_tready,

  // Credit back to the sequencer
  output logic        credit_return
);

  localparam int ENTRIES = OUTPUT_CREDITS;
  localparam int WIDTH   = 22;

  typedef logic [5:0] pointer_t;

  // ----------------------------------------------------------------------
  // Entry storage, every beat written; reset opens every gate
  // ----------------------------------------------------------------------
  logic [WIDTH-1:0] entry [ENTRIES];
  logic [WIDTH-1:0] beat_word;
  pointer_t         write_pointer;
  pointer_t         read_pointer;
  logic [5:0]       count;

  // Chroma is 0 on odd rows
  assign beat_word = {beat_frame_first,
                      beat_tile_last,
                      beat_chroma & {10{beat_row_even}},
                      beat_luma};

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (beat_valid && (write_pointer == pointer_t'(index)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= beat_word;
    end

    assign entry[index] = word;
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------
  logic             output_free;
  logic             head_valid;
  logic [WIDTH-1:0] head_word;
  logic [19:0]      output_word;

  // An empty FIFO passes the arriving beat straight through
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign head_valid  = (count != 6'd0) || beat_valid;

  always_comb begin
    head_word = beat_word;
    if (count != 6'd0) begin
      head_word = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (read_pointer == pointer_t'(index)) begin
          head_word = entry[index];
        end
      end
    end
  end

  // The pending reset clears the port flags at the edge at which the
  // internal reset asserts, so no beat is offered once the registers
  // behind the port are held in reset
  always_ff @(posedge clk) begin
    if (rst || rst_pending) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= head_valid;
      m_axis_tlast  <= head_word[20];
      m_axis_tuser  <= head_word[21];
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_word <= head_word[19:0];
    end
  end

  assign m_axis_tdata = {6'd0, output_word[19:10], 6'd0, output_word[9:0]};

  // ----------------------------------------------------------------------
  // Pointers and credits
  // ----------------------------------------------------------------------
  logic pop;

  assign pop = output_free && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= 6'd0;
    end else begin
      if (beat_valid) begin
        write_pointer <= (write_pointer == pointer_t'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == pointer_t'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (beat_valid && !pop) begin
        count <= count + 6'd1;
      end else if (!beat_valid && pop) begin
        count <= count - 6'd1;
      end
    end
  end

  // Returned one cycle after the beat leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= m_axis_tvalid && m_axis_tready;
    end
  end

endmodule
