// ----------------------------------------------------------------------
// chroma_read_check.sv
// No chroma bank read of a word already held
// ----------------------------------------------------------------------

// The chroma reader holds Cb and Cr words of three chroma rows and two
// word index parities, twelve slots in all, and a bank word lands in the
// slot of its component, row mod 3 and index parity. A read of the word
// that its slot already holds, with no row start, reset, lane gating or
// write of that word since, fetches nothing new and takes a cycle from
// the tile writer.
module chroma_read_check #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       clear,
  input  logic       row_start,
  input  logic       chip_enable,
  input  logic       write_enable,
  input  logic [7:0] address
);

  localparam int SLOTS = 12;

  logic       held_valid [SLOTS];
  logic [7:0] held_address [SLOTS];
  logic       row_start_read;
  int         reads;
  int         repeats;

  // Slot of a word at 128 buffer + 3 (2 row + component) + index
  function automatic int slot_of(input logic [7:0] word);
    int offset;
    int row;
    int component;
    int index;
    offset    = int'(word[6:0]);
    row       = offset / 6;
    component = (offset / 3) % 2;
    index     = offset % 3;
    return 6 * component + 2 * (row % 3) + (index % 2);
  endfunction

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_valid[slot] = 1'b0;
    end
    reads   = 0;
    repeats = 0;
  end

  // The bank port is registered, so a row start read reaches the bank
  // one cycle after the row start.
  always @(posedge clk) begin
    row_start_read <= row_start;
  end

  always @(posedge clk) begin
    int slot;
    slot = slot_of(address);

    if (clear) begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        held_valid[entry] = 1'b0;
      end
    end else if (chip_enable && write_enable) begin
      if (held_valid[slot] && (held_address[slot] == address)) begin
        held_valid[slot] = 1'b0;
      end
    end else if (chip_enable) begin
      reads++;
      if (row_start_read) begin
        for (int entry = 0; entry < SLOTS; entry++) begin
          held_valid[entry] = 1'b0;
        end
      end else if (held_valid[slot] && (held_address[slot] == address)) begin
        repeats++;
        $error("lane %0d: chroma word %0d read again while slot %0d holds it", LANE, address, slot);
      end
      held_valid[slot]   = 1'b1;
      held_address[slot] = address;
    end
  end

  final begin
    $display("CHROMA READS lane %0d: %0d reads, %0d of a held word", LANE, reads, repeats);
  end

endmodule
