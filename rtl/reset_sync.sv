// Reset synchronizer with an asynchronously cleared first stage.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  // Only the first stage clears asynchronously, because the kit's scan flops have no reset pin
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      first_stage_n <= 1'b0;
    else
      first_stage_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    second_stage_n <= first_stage_n;
  end

  // test_mode hands the pin straight to the logic for scan capture
  assign rst_out_n = test_mode ? rst_in_n : second_stage_n;

endmodule
