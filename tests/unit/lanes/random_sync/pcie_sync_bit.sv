// Synchronizer model for the lane testbench: a bit that changes is taken one cycle late at random,
// as a metastable first stage may resolve to the old value
module pcie_sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== meta[i] && $urandom_range(1, 0) == 1) begin
        meta[i] <= meta[i];
      end else begin
        meta[i] <= d[i];
      end
    end
    q <= meta;
  end

endmodule
