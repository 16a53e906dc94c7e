// Reset synchronizer

module llr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic [STAGES-1:0] stage;

  // assert at once, release after the stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign sync_reset_n = stage[STAGES-1];

endmodule
