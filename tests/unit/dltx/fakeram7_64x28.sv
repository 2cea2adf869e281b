// Behavioural 64x28 SRAM for the unit testbench: write on ce & we, registered read on ce
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 28'hBAD_BEEF;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
