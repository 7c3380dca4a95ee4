// Forward-difference evaluator of one range polynomial. The third
// difference is constant over a line, so it is read from the seeds.
module coreg_poly_eval #(
  parameter int WIDTH = 40,
  parameter int LOW = 0
) (
  input  logic                   clk,
  input  logic [3:0][WIDTH-1:0]  seeds,
  input  logic                   beat,
  input  logic                   first,
  output logic [WIDTH-1:LOW]     value
);

  logic [2:0][WIDTH-1:0] acc;
  logic [2:0][WIDTH-1:0] current;

  // Reseed at bin 0
  assign current = first ? seeds[2:0] : acc;
  assign value = current[0][WIDTH-1:LOW];

  always_ff @(posedge clk) begin
    if (beat) begin
      acc[0] <= current[0] + current[1];
      acc[1] <= current[1] + current[2];
      acc[2] <= current[2] + seeds[3];
    end
  end

endmodule
