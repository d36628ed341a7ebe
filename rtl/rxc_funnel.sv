// Left rotator in whole units, one mux level per bit of the amount
module rxc_funnel #(
  parameter int UNIT = 8,
  parameter int COUNT = 16,
  parameter int AMOUNT_BITS = 4
) (
  input  logic [UNIT*COUNT-1:0] data_in,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [UNIT*COUNT-1:0] data_out
);

  localparam int WIDTH = UNIT * COUNT;

  logic [WIDTH-1:0] level [AMOUNT_BITS+1];

  assign level[0] = data_in;

  for (genvar stage = 0; stage < AMOUNT_BITS; stage++) begin : g_stage
    localparam int SHIFT = UNIT << stage;
    assign level[stage+1] = amount[stage] ? {level[stage][WIDTH-SHIFT-1:0], level[stage][WIDTH-1:WIDTH-SHIFT]} : level[stage];
  end

  assign data_out = level[AMOUNT_BITS];

endmodule
