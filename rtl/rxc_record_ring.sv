// Record slots of one stream, in order; a spill record follows its main record.
// The reader selects from every slot, so all of them are outputs.
module rxc_record_ring #(
  parameter int DEPTH = 6,
  parameter int POINTER_BITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_main,
  input  logic         push_spill,
  input  logic [511:0] main_line,
  input  logic [127:0] spill_entry,
  input  logic [50:0]  main_header,
  input  logic [50:0]  spill_header,

  input  logic                    pop,
  output logic [POINTER_BITS-1:0]  head,
  output logic [DEPTH*51-1:0]      header,
  output logic [DEPTH*512-1:0]     data
);

  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] tail_after;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_next;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign tail_after = advance(tail);
  assign head_next = advance(head);
  assign tail_next = push_spill ? advance(tail_after) : tail_after;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (push_main) begin
        tail <= tail_next;
      end
    end
  end

  // slots

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         main_here;
    logic         spill_here;
    logic         first_clk;
    logic         rest_clk;
    logic [50:0]  slot_header;
    logic [127:0] slot_first;
    logic [383:0] slot_rest;

    assign main_here = push_main & (tail == slot);
    assign spill_here = push_spill & (tail_after == slot);

    rxc_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (main_here | spill_here),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    rxc_clock_gate u_rest_gate (
      .clk       (clk),
      .enable    (main_here),
      .scan_en   (scan_en),
      .gated_clk (rest_clk)
    );

    always_ff @(posedge first_clk) begin
      slot_header <= main_here ? main_header : spill_header;
      slot_first <= main_here ? main_line[127:0] : spill_entry;
    end

    always_ff @(posedge rest_clk) begin
      slot_rest <= main_line[511:128];
    end

    assign header[51*slot +: 51] = slot_header;
    assign data[512*slot +: 512] = {slot_rest, slot_first};
  end

endmodule
