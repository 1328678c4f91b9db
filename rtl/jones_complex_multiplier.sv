// ------------------------------------------------------------------
// jones_complex_multiplier.sv
// Three-stage 12-bit complex multiplier
// ------------------------------------------------------------------

module jones_complex_multiplier (
  input  logic               clk,
  input  logic [2:0]         enable,
  input  logic [23:0]        a,
  input  logic [23:0]        b,
  output logic signed [24:0] real_part,
  output logic signed [24:0] imaginary_part
);

  logic signed [11:0] a_real;
  logic signed [11:0] a_imaginary;
  logic signed [11:0] b_real;
  logic signed [11:0] b_imaginary;

  assign a_real      = a[11:0];
  assign a_imaginary = a[23:12];
  assign b_real      = b[11:0];
  assign b_imaginary = b[23:12];

  // Real products
  logic signed [23:0] real_real;
  logic signed [23:0] imaginary_imaginary;
  logic signed [23:0] real_imaginary;
  logic signed [23:0] imaginary_real;

  jones_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_real_real (
    .clk     (clk),
    .enable  (enable[1:0]),
    .a       (a_real),
    .b       (b_real),
    .product (real_real)
  );

  jones_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_imaginary_imaginary (
    .clk     (clk),
    .enable  (enable[1:0]),
    .a       (a_imaginary),
    .b       (b_imaginary),
    .product (imaginary_imaginary)
  );

  jones_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_real_imaginary (
    .clk     (clk),
    .enable  (enable[1:0]),
    .a       (a_real),
    .b       (b_imaginary),
    .product (real_imaginary)
  );

  jones_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_imaginary_real (
    .clk     (clk),
    .enable  (enable[1:0]),
    .a       (a_imaginary),
    .b       (b_real),
    .product (imaginary_real)
  );

  // Combine
  always_ff @(posedge clk) begin
    if (enable[2]) begin
      real_part      <= 25'(real_real) - 25'(imaginary_imaginary);
      imaginary_part <= 25'(real_imaginary) + 25'(imaginary_real);
    end
  end

endmodule
