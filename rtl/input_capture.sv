// West input registers on clk_smp

module input_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sync,
  output logic        sample_valid,
  output logic [24:0] sample_word
);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // Data needs no reset because it is read only with sample_valid
  always_ff @(posedge clk) begin
    sample_word <= {smp_sync, smp_data};
  end

endmodule
