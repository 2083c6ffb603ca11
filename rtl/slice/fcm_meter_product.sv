// Rate times elapsed time, carry-save

module fcm_meter_product #(
  parameter int ELAPSED_BITS = 22
) (
  input  logic [15:0]              rate,
  input  logic [ELAPSED_BITS-1:0]  elapsed,
  output logic [ELAPSED_BITS+15:0] sum,
  output logic [ELAPSED_BITS+15:0] carry
);

  localparam int WIDTH = ELAPSED_BITS + 16;

  typedef logic [WIDTH-1:0] row_t;

  function automatic row_t majority(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Form one partial product per rate bit
  row_t partial [16];

  always_comb begin
    for (int i = 0; i < 16; i++)
      partial[i] = rate[i] ? (row_t'(elapsed) << i) : '0;
  end

  // Reduce 16 rows to 11
  row_t layer1 [11];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      layer1[2*g] = partial[3*g] ^ partial[3*g+1] ^ partial[3*g+2];
      layer1[2*g+1] = majority(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    layer1[10] = partial[15];
  end

  // Reduce 11 rows to 8
  row_t layer2 [8];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      layer2[2*g] = layer1[3*g] ^ layer1[3*g+1] ^ layer1[3*g+2];
      layer2[2*g+1] = majority(layer1[3*g], layer1[3*g+1], layer1[3*g+2]);
    end
    layer2[6] = layer1[9];
    layer2[7] = layer1[10];
  end

  // Reduce 8 rows to 6
  row_t layer3 [6];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      layer3[2*g] = layer2[3*g] ^ layer2[3*g+1] ^ layer2[3*g+2];
      layer3[2*g+1] = majority(layer2[3*g], layer2[3*g+1], layer2[3*g+2]);
    end
    layer3[4] = layer2[6];
    layer3[5] = layer2[7];
  end

  // Reduce 6 rows to 4
  row_t layer4 [4];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      layer4[2*g] = layer3[3*g] ^ layer3[3*g+1] ^ layer3[3*g+2];
      layer4[2*g+1] = majority(layer3[3*g], layer3[3*g+1], layer3[3*g+2]);
    end
  end

  // Reduce 4 rows to 3, then to 2
  row_t layer5 [3];

  always_comb begin
    layer5[0] = layer4[0] ^ layer4[1] ^ layer4[2];
    layer5[1] = majority(layer4[0], layer4[1], layer4[2]);
    layer5[2] = layer4[3];
  end

  assign sum = layer5[0] ^ layer5[1] ^ layer5[2];
  assign carry = majority(layer5[0], layer5[1], layer5[2]);

endmodule
