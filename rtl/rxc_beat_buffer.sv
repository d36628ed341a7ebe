// Released beats waiting for the column update. The front still sends up to
// ten beats after it sees asm_hold, so the hold rises while fewer than ten
// places are free.
module rxc_beat_buffer #(
  parameter int DEPTH = 11,
  parameter int POINTER_BITS = 4,
  parameter int IN_FLIGHT = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rel_valid,
  input  logic         rel_first,
  input  logic         rel_last,
  input  logic [127:0] rel_data,
  output logic         asm_hold,

  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic [127:0] head_data,
  input  logic         take
);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    head_free;
  logic                    bypass;
  logic                    push;
  logic                    pop;
  logic [POINTER_BITS:0]   count_next;
  logic                    head_valid_next;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign head_free = ~head_valid | take;
  assign bypass = head_free & (count == '0);
  assign push = rel_valid & ~bypass;
  assign pop = head_free & (count != '0);
  assign count_next = count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
  assign head_valid_next = head_free ? (pop | rel_valid) : 1'b1;

  // storage
  logic [DEPTH*130-1:0] entry;
  logic [129:0]         oldest;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic         write_here;
    logic         gated_clk;
    logic [129:0] stored;

    // The slot under the write pointer is free whenever a beat arrives, so
    // a bypassed beat may be written there too. That keeps take, which
    // comes late from the column update, off the clock gate's enable.
    assign write_here = rel_valid & (write_pointer == slot);

    rxc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {rel_first, rel_last, rel_data};
    end

    assign entry[130*slot +: 130] = stored;
  end

  assign oldest = entry[130*read_pointer +: 130];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last <= 1'b0;
      asm_hold <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      head_valid <= head_valid_next;
      if (pop) begin
        head_first <= oldest[129];
        head_last <= oldest[128];
      end else if (head_free) begin
        head_first <= rel_valid & rel_first;
        head_last <= rel_valid & rel_last;
      end
      asm_hold <= ({1'b0, count_next} + {{POINTER_BITS+1{1'b0}}, head_valid_next}) > (POINTER_BITS+2)'(DEPTH + 1 - IN_FLIGHT);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= oldest[127:0];
    end else if (head_free) begin
      head_data <= rel_data;
    end
  end

endmodule
