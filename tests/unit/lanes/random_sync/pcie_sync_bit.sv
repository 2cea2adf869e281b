// Synchronizer model for the lane testbench: a bit that changed within the last 300 ps before a
// clock edge is taken at random as its old or its new value, as a metastable first stage may resolve
module pcie_sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam time WINDOW = 300;

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] previous;
  time              changed [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      changed[i] = 0;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== previous[i]) begin
        changed[i] = $time;
      end
    end
    previous = d;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if ($time - changed[i] < WINDOW && $urandom_range(1, 0) == 1) begin
        meta[i] <= !d[i];
      end else begin
        meta[i] <= d[i];
      end
    end
    q <= meta;
  end

endmodule
