module pipe (input logic clk, input logic [7:0] d, input logic [7:0] m, output logic [7:0] y);
  logic [7:0] s1, s2, s3;
  always_ff @(posedge clk) begin
    s1 <= d;
    s2 <= s1;
    s3 <= s2 ^ m;
  end
  assign y = s3 & m;
endmodule
