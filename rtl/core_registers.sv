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
      // Fields by constant index: a variable part-select on the left is read wrongly by one front end
      for (int subband = 0; subband < 8; subband++) begin
        if (copy_write && copy_address[4:3] == 2'b01 && field == 3'(subband)) begin
          delay_copy[6*subband +: 6] <= copy_data[5:0];
        end
        if (copy_write && copy_address[4:3] == 2'b10 && field == 3'(subband)) begin
          step_copy[24*subband +: 24] <= copy_data;
        end
      end
      if (map_final) begin
        map_valid <= 1'b1;
      end
    end
  end

endmodule
