// Signed by unsigned product split into two partial products for a two-stage multiply.
module partial_products (
  input  logic signed [12:0] value,
  input  logic        [9:0]  factor,
  output logic signed [17:0] low_product,   // value * factor[4:0]
  output logic signed [17:0] high_product   // value * factor[9:5]
);

  logic signed [17:0] value_wide;
  logic signed [17:0] factor_low;
  logic signed [17:0] factor_high;

  assign value_wide = 18'(value);
  assign factor_low = 18'(factor[4:0]);
  assign factor_high = 18'(factor[9:5]);

  // PRODUCTS
  assign low_product = value_wide * factor_low;
  assign high_product = value_wide * factor_high;

endmodule
