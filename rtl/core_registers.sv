// Core copies of CONTROL, DELAY and STEP, loaded by the ring crossing, and map_valid after a full resend
module core_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         copy_write,
  input  logic         map_final,
  input  logic [4:0]   copy_address,
  input  logic [23:0]  copy_data,
  output logic         enable_copy,
  output logic [47:0]  delay_copy,
  output logic [191:0] step_copy,
  output logic         map_valid
);

  logic [2:0] field;

  assign field = copy_address[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_copy <= 1'b0;
      delay_copy <= '0;
      step_copy <= '0;
      map_valid <= 1'b0;
    end else begin
      if (copy_write && copy_address == 5'd0) begin
        enable_copy <= copy_data[0];
      end
      if (copy_write && copy_address[4:3] == 2'b01) begin
        delay_copy[6*field +: 6] <= copy_data[5:0];
      end
      if (copy_write && copy_address[4:3] == 2'b10) begin
        step_copy[24*field +: 24] <= copy_data;
      end
      if (map_final) begin
        map_valid <= 1'b1;
      end
    end
  end

endmodule
