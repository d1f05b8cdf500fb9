// Gold sequence of the PUCCH scrambling, two bits a cycle
module demap_gold (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [30:0] c_init,
  input  logic        step_one,
  input  logic        step_two,
  output logic [1:0]  bits
);

  // x1 and x2 are loaded as they stand after the 1,600 discarded steps, so the
  // first bit out is c(0). Row b of X2_ADVANCE selects the bits of c_init whose
  // sum is bit b of that x2 state.
  localparam logic [30:0] X1_START = 31'h5e485840;
  localparam logic [30:0] X2_ADVANCE [31] = '{
    31'h0099110e, 31'h0132221c, 31'h02644438, 31'h04c88870,
    31'h099110e0, 31'h132221c0, 31'h26444380, 31'h4c888700,
    31'h19110e0f, 31'h32221c1e, 31'h6444383c, 31'h48887077,
    31'h1110e0e1, 31'h2221c1c2, 31'h44438384, 31'h08870707,
    31'h110e0e0e, 31'h221c1c1c, 31'h44383838, 31'h0870707f,
    31'h10e0e0fe, 31'h21c1c1fc, 31'h438383f8, 31'h070707ff,
    31'h0e0e0ffe, 31'h1c1c1ffc, 31'h38383ff8, 31'h70707ff0,
    31'h60e0ffef, 31'h41c1ffd1, 31'h0383ffad
  };

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x2_start;
  logic [30:0] x1_one;
  logic [30:0] x2_one;
  logic [30:0] x1_two;
  logic [30:0] x2_two;
  logic        advance;
  logic        advance_clk;

  always_comb begin
    for (int b = 0; b < 31; b++) begin
      x2_start[b] = ^(c_init & X2_ADVANCE[b]);
    end
  end

  // one and two steps ahead
  assign x1_one = {x1[3] ^ x1[0], x1[30:1]};
  assign x2_one = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
  assign x1_two = {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
  assign x2_two = {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};

  assign advance = load || step_one || step_two;

  clock_gate u_cg (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    if (load) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (step_two) begin
      x1 <= x1_two;
      x2 <= x2_two;
    end else begin
      x1 <= x1_one;
      x2 <= x2_one;
    end
  end

  assign bits = x1[1:0] ^ x2[1:0];

endmodule
