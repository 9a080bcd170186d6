module mis_listen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [23:0] write_data,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic [11:0] read_i,
  output logic [11:0] read_q
);

  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [7:0]  pin_address;
  logic [31:0] pin_data;
  logic [31:0] read_word;

  // macro pin flops, a write before a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
      pin_address <= 8'd0;
      pin_data <= 32'd0;
    end else begin
      pin_enable <= write_request | read_request;
      pin_write <= write_request;
      pin_read <= read_request & !write_request;
      pin_address <= write_request ? write_address : read_address;
      if (write_request)
        pin_data <= {8'd0, write_data};
    end
  end

  mis_sram_1p256x32 u_buffer (
    .clk          (clk),
    .enable       (pin_enable),
    .write_enable (pin_write),
    .read_enable  (pin_read),
    .address      (pin_address),
    .write_data   (pin_data),
    .read_data    (read_word)
  );

  assign read_i = read_word[11:0];
  assign read_q = read_word[23:12];

  // The synchronized reset reads high until the reset has reached it, so the
  // check waits for a flop that the reset sets. Its initial value serves
  // simulation alone, and synthesis drops the flop with the assertion.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  write_read_exclusive : assert property (@(posedge clk) disable iff (!rst_n || !checking) !(write_request && read_request));

endmodule
