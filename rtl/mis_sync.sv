module mis_sync #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end

endmodule
