module mis_code_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stage1_request,
  input  logic [7:0]  stage1_address,
  input  logic        stage2_request,
  input  logic [7:0]  stage2_address,
  input  logic        stage3_request,
  input  logic [7:0]  stage3_address,
  input  logic        search_request,
  input  logic [7:0]  search_address,

  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,

  output logic [15:0] read_data
);

  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [7:0]  pin_address;
  logic [15:0] pin_data;

  logic        stage_request;
  logic        read_request;
  logic [7:0]  read_address;
  logic [4:0]  users;

  // the users never overlap, so the order below only settles a fault
  assign stage_request = stage1_request | stage2_request | stage3_request;
  assign read_request = stage_request | search_request;

  always_comb begin
    if (stage1_request)
      read_address = stage1_address;
    else if (stage2_request)
      read_address = stage2_address;
    else if (stage3_request)
      read_address = stage3_address;
    else
      read_address = search_address;
  end

  // macro pin flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
      pin_address <= 8'd0;
      pin_data <= 16'd0;
    end else begin
      pin_enable <= write_request | read_request;
      pin_write <= write_request;
      pin_read <= read_request & !write_request;
      pin_address <= write_request ? write_address : read_address;
      if (write_request)
        pin_data <= write_data;
    end
  end

  mis_sram_1p256x16 u_bank (
    .clk          (clk),
    .enable       (pin_enable),
    .write_enable (pin_write),
    .read_enable  (pin_read),
    .address      (pin_address),
    .write_data   (pin_data),
    .read_data    (read_data)
  );

  assign users = {stage1_request, stage2_request, stage3_request, search_request, write_request};

  // The synchronized reset reads high until the reset has reached it, so the
  // check waits for a flop that the reset sets. Its initial value serves
  // simulation alone, and synthesis drops the flop with the assertion.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  one_user : assert property (@(posedge clk) disable iff (!rst_n || !checking) (users & (users - 5'd1)) == 5'd0);

endmodule
