// Refill limits of one bucket

module fcm_meter_bound #(
  parameter int PRODUCT_BITS = 38
) (
  input  logic [PRODUCT_BITS-1:0] sum,
  input  logic [PRODUCT_BITS-1:0] carry,
  input  logic [20:0]             burst,
  input  logic [15:0]             bytes,
  input  logic                    full,
  output logic                    force_cap,
  output logic [20:0]             refill,
  output logic [20:0]             ceiling_gap,
  output logic [20:0]             short_limit,
  output logic [20:0]             debit_offset
);

  logic [PRODUCT_BITS-1:0] product;
  logic                    overflow;
  logic [21:0]             burst_minus_product;
  logic [21:0]             bytes_minus_product;

  // Resolve the product and its distances to the burst size and the byte count
  assign product = sum + carry;
  assign overflow = |product[PRODUCT_BITS-1:21];
  assign burst_minus_product = {1'b0, burst} - sum[21:0] - carry[21:0];
  assign bytes_minus_product = {6'b0, bytes} - sum[21:0] - carry[21:0];

  // A refill that reaches the burst size fills the bucket whatever its level
  assign force_cap = full | overflow | burst_minus_product[21];

  assign refill = product[20:0];
  assign ceiling_gap = burst_minus_product[20:0];
  assign short_limit = bytes_minus_product[21] ? '0 : bytes_minus_product[20:0];
  assign debit_offset = sum[20:0] + carry[20:0] - {5'b0, bytes};

endmodule
