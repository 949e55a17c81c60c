// =============================================================================
// prach_sync.sv : two-flop synchronizer
// =============================================================================

module prach_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // The first stage takes only the foreign signal and feeds only the second
  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= '0;
      data_out    <= '0;
    end
    else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule
