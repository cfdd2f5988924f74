// East output registers: each readout beat is loaded as it comes, and the sideband holds between bursts.
module output_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         readout_valid,
  input  logic [127:0] readout_data,
  input  logic [7:0]   readout_offset,
  input  logic [2:0]   readout_subband,
  input  logic [15:0]  readout_frame,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [2:0]   out_subband,
  output logic [15:0]  out_frame,
  output logic [7:0]   out_offset
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_subband <= '0;
      out_frame <= '0;
      out_offset <= '0;
    end else begin
      out_valid <= readout_valid;
      if (readout_valid) begin
        out_data <= readout_data;
        out_subband <= readout_subband;
        out_frame <= readout_frame;
        out_offset <= readout_offset;
      end
    end
  end

endmodule
