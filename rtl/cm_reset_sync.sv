// Two-stage reset synchronizer with an active-high output.
module cm_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_n_raw,
  output logic reset
);

  logic stage_q;
  logic reset_q;

  if (ASYNC_ASSERT) begin : g_async_assert
    // Both stages preset from the pin, so the reset asserts at once and
    // only its release waits for the clock.
    always_ff @(posedge clk or negedge reset_n_raw) begin
      if (!reset_n_raw) begin
        stage_q <= 1'b1;
        reset_q <= 1'b1;
      end else begin
        stage_q <= 1'b0;
        reset_q <= stage_q;
      end
    end
  end else begin : g_sync_assert
    // Assertion is synchronized too, so logic driven by this reset changes
    // only on clock edges.
    always_ff @(posedge clk) begin
      stage_q <= ~reset_n_raw;
      reset_q <= stage_q;
    end
  end

  assign reset = reset_q;

endmodule
