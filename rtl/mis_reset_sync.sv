module mis_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic async_rst_n
);

  logic sync_first;
  logic sync_second;
  logic async_first;
  logic async_second;

  // synchronous in both edges, for logic near the macro pins
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // asserted at once, released on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_first <= 1'b0;
      async_second <= 1'b0;
    end else begin
      async_first <= 1'b1;
      async_second <= async_first;
    end
  end

  // test mode hands the pin straight through
  assign sync_rst_n = test_mode ? rst_n : sync_second;
  assign async_rst_n = test_mode ? rst_n : async_second;

endmodule
