// 12-bit floating conversion

module whb_float12 #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [11:0]      result
);

  logic [3:0] exponent;
  logic       overflow;

  // find the exponent from the leading one
  always_comb begin
    exponent = 4'd0;
    overflow = 1'b0;
    for (int bit_index = 8; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        if (bit_index >= 23) begin
          overflow = 1'b1;
        end else begin
          exponent = 4'(bit_index - 7);
        end
      end
    end
  end

  assign result = overflow ? 12'hFFF : {exponent, 8'(value >> exponent)};

endmodule
