// Dedispersion slice
module dedispersion_slice #(
  parameter int TAPS = 12
) (
  // South
  input  logic         clk_core,
  input  logic         rst_core_n,

  // West
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [23:0]  smp_data,
  input  logic         smp_valid,
  input  logic         smp_sync,

  // East
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [2:0]   out_subband,
  output logic [15:0]  out_frame,
  output logic [7:0]   out_offset,

  // North
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         clk_scan,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement, so scan_in has no load here and scan_out is tied low
  assign scan_out = 8'd0;

  // Clocks and resets
  logic core_clk;
  logic smp_clk;
  logic ring_clk;
  logic core_rst;
  logic smp_rst;
  logic ring_rst;

  clock_mux u_clock_mux_core (
    .clk_func(clk_core),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(core_clk)
  );

  clock_mux u_clock_mux_smp (
    .clk_func(clk_smp),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(smp_clk)
  );

  clock_mux u_clock_mux_ring (
    .clk_func(clk_ring),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(ring_clk)
  );

  reset_sync u_reset_sync_core (
    .clk(core_clk),
    .rst_async_n(rst_core_n),
    .rst(core_rst)
  );

  reset_sync u_reset_sync_smp (
    .clk(smp_clk),
    .rst_async_n(rst_smp_n),
    .rst(smp_rst)
  );

  reset_sync u_reset_sync_ring (
    .clk(ring_clk),
    .rst_async_n(rst_ring_n),
    .rst(ring_rst)
  );

  // Regional clock gates
  logic pfb_clk;
  logic subband_clk;
  logic transform_clk;
  logic output_clk;
  logic pfb_enable;
  logic subband_enable;
  logic transform_enable;
  logic output_enable;

  clock_gate u_gate_pfb (
    .clk(core_clk),
    .enable_next(pfb_enable),
    .scan_en(scan_en),
    .gated_clk(pfb_clk)
  );

  clock_gate u_gate_subband (
    .clk(core_clk),
    .enable_next(subband_enable),
    .scan_en(scan_en),
    .gated_clk(subband_clk)
  );

  clock_gate u_gate_transform (
    .clk(core_clk),
    .enable_next(transform_enable),
    .scan_en(scan_en),
    .gated_clk(transform_clk)
  );

  clock_gate u_gate_output (
    .clk(core_clk),
    .enable_next(output_enable),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // Input and sample FIFO
  logic        sample_valid;
  logic [24:0] sample_word;
  logic        overflow;
  logic [25:0] fifo_word;
  logic        fifo_valid;
  logic        fifo_pop;
  logic        smp_in_reset;

  input_capture u_capture (
    .clk(smp_clk),
    .rst(smp_rst),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_sync(smp_sync),
    .sample_valid(sample_valid),
    .sample_word(sample_word)
  );

  sample_fifo u_fifo (
    .write_clk(smp_clk),
    .smp_rst(smp_rst),
    .sample_valid(sample_valid),
    .sample_word(sample_word),
    .overflow(overflow),
    .read_clk(core_clk),
    .core_rst(core_rst),
    .fifo_word(fifo_word),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .smp_in_reset(smp_in_reset)
  );

  // Filter bank
  logic         dp_reset;
  logic         stream_enable;
  logic         restart_request;
  logic         sync_error_pulse;
  logic         locked;
  logic         vector_valid;
  logic [303:0] vector;
  logic         subband_valid;
  logic [223:0] subband_samples;

  polyphase_filter #(
    .TAPS(TAPS)
  ) u_pfb (
    .clk(pfb_clk),
    .rst(dp_reset),
    .stream_enable(stream_enable),
    .fifo_word(fifo_word),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .restart_request(restart_request),
    .sync_error_pulse(sync_error_pulse),
    .locked(locked),
    .vector_valid(vector_valid),
    .vector(vector)
  );

  dft8 u_dft (
    .clk(pfb_clk),
    .rst(dp_reset),
    .vector_valid(vector_valid),
    .vector(vector),
    .subband_valid(subband_valid),
    .subband_samples(subband_samples)
  );

  // Subband buffer
  logic         vector_written;
  logic         sb_read;
  logic [2:0]   sb_read_subband;
  logic [8:0]   sb_read_time;
  logic [111:0] sb_data;

  subband_buffer u_subband (
    .clk(subband_clk),
    .rst(dp_reset),
    .subband_valid(subband_valid),
    .subband_samples(subband_samples),
    .vector_written(vector_written),
    .sb_read(sb_read),
    .sb_read_subband(sb_read_subband),
    .sb_read_time(sb_read_time),
    .sb_data(sb_data)
  );

  // Transform, spectral multiply and output
  logic         frame_start;
  logic [2:0]   frame_subband;
  logic [15:0]  frame_number;
  logic         enable_copy;
  logic [47:0]  delay_copy;
  logic [191:0] step_copy;
  logic         map_valid;
  logic         spectral_start;
  logic [2:0]   spectral_subband;
  logic [23:0]  spectral_step;
  logic [63:0]  bin_data;
  logic [63:0]  rotated_data;
  logic         readout_valid;
  logic [127:0] readout_data;
  logic [7:0]   readout_offset;
  logic [2:0]   readout_subband;
  logic [15:0]  readout_frame;
  logic         chirp_request;
  logic         chirp_write;
  logic [10:0]  chirp_index;
  logic [15:0]  chirp_wdata;
  logic         chirp_done;
  logic [15:0]  chirp_rdata;
  logic         chirp_clearing;
  logic         chirp_pending;

  transform_engine u_engine (
    .clk(transform_clk),
    .rst(dp_reset),
    .frame_start(frame_start),
    .frame_subband(frame_subband),
    .frame_number(frame_number),
    .delay_copy(delay_copy),
    .step_copy(step_copy),
    .sb_read(sb_read),
    .sb_read_subband(sb_read_subband),
    .sb_read_time(sb_read_time),
    .sb_data(sb_data),
    .spectral_start(spectral_start),
    .spectral_subband(spectral_subband),
    .spectral_step(spectral_step),
    .bin_data(bin_data),
    .rotated_data(rotated_data),
    .readout_valid(readout_valid),
    .readout_data(readout_data),
    .readout_offset(readout_offset),
    .readout_subband(readout_subband),
    .readout_frame(readout_frame)
  );

  spectral_unit u_spectral (
    .clk(transform_clk),
    .rst(dp_reset),
    .core_rst(core_rst),
    .spectral_start(spectral_start),
    .spectral_subband(spectral_subband),
    .spectral_step(spectral_step),
    .bin_data(bin_data),
    .rotated_data(rotated_data),
    .chirp_request(chirp_request),
    .chirp_write(chirp_write),
    .chirp_index(chirp_index),
    .chirp_wdata(chirp_wdata),
    .chirp_done(chirp_done),
    .chirp_rdata(chirp_rdata),
    .chirp_clearing(chirp_clearing)
  );

  output_stage u_output (
    .clk(output_clk),
    .rst(dp_reset),
    .readout_valid(readout_valid),
    .readout_data(readout_data),
    .readout_offset(readout_offset),
    .readout_subband(readout_subband),
    .readout_frame(readout_frame),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_subband(out_subband),
    .out_frame(out_frame),
    .out_offset(out_offset)
  );

  // Register ring
  logic [15:0] request_address;
  logic        request_write;
  logic        request_refused;
  logic        read_request;
  logic [1:0]  read_id;
  logic [1:0]  reply_id;
  logic [31:0] reply_word;
  logic        write_commit;
  logic        write_refused;
  logic [23:0] write_data;

  ring_node u_ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .request_address(request_address),
    .request_write(request_write),
    .request_refused(request_refused),
    .read_request(read_request),
    .read_id(read_id),
    .reply_id(reply_id),
    .reply_word(reply_word),
    .write_commit(write_commit),
    .write_refused(write_refused),
    .write_data(write_data)
  );

  logic        crossing_reset;
  logic        send_ready;
  logic        send_valid;
  logic [2:0]  send_op;
  logic [10:0] send_address;
  logic [23:0] send_data;
  logic [2:0]  send_tag;
  logic        done_valid;
  logic [2:0]  done_tag;
  logic [15:0] done_data;
  logic        status_sync_error;
  logic        status_locked;

  register_map u_regmap (
    .clk(ring_clk),
    .rst(ring_rst),
    .request_address(request_address),
    .request_write(request_write),
    .request_refused(request_refused),
    .read_request(read_request),
    .read_id(read_id),
    .reply_id(reply_id),
    .reply_word(reply_word),
    .write_commit(write_commit),
    .write_refused(write_refused),
    .write_data(write_data),
    .overflow(overflow),
    .sync_error(status_sync_error),
    .locked(status_locked),
    .map_valid(map_valid),
    .crossing_reset(crossing_reset),
    .send_ready(send_ready),
    .send_valid(send_valid),
    .send_op(send_op),
    .send_address(send_address),
    .send_data(send_data),
    .send_tag(send_tag),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_data(done_data)
  );

  logic        copy_write;
  logic        map_final;
  logic [4:0]  copy_address;
  logic [23:0] copy_data;

  ring_crossing u_crossing (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_side_reset(crossing_reset),
    .send_valid(send_valid),
    .send_op(send_op),
    .send_address(send_address),
    .send_data(send_data),
    .send_tag(send_tag),
    .send_ready(send_ready),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_data(done_data),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .copy_write(copy_write),
    .map_final(map_final),
    .copy_address(copy_address),
    .copy_data(copy_data),
    .chirp_request(chirp_request),
    .chirp_write(chirp_write),
    .chirp_index(chirp_index),
    .chirp_wdata(chirp_wdata),
    .chirp_pending(chirp_pending),
    .chirp_done(chirp_done),
    .chirp_rdata(chirp_rdata)
  );

  core_registers u_copies (
    .clk(core_clk),
    .rst(core_rst),
    .copy_write(copy_write),
    .map_final(map_final),
    .copy_address(copy_address),
    .copy_data(copy_data),
    .enable_copy(enable_copy),
    .delay_copy(delay_copy),
    .step_copy(step_copy),
    .map_valid(map_valid)
  );

  frame_scheduler u_scheduler (
    .clk(core_clk),
    .rst(core_rst),
    .vector_written(vector_written),
    .restart_request(restart_request),
    .sync_error_pulse(sync_error_pulse),
    .locked(locked),
    .smp_in_reset(smp_in_reset),
    .chirp_pending(chirp_pending),
    .chirp_clearing(chirp_clearing),
    .enable_copy(enable_copy),
    .map_valid(map_valid),
    .dp_reset(dp_reset),
    .stream_enable(stream_enable),
    .frame_start(frame_start),
    .frame_subband(frame_subband),
    .frame_number(frame_number),
    .pfb_enable(pfb_enable),
    .subband_enable(subband_enable),
    .transform_enable(transform_enable),
    .output_enable(output_enable),
    .status_sync_error(status_sync_error),
    .status_locked(status_locked)
  );

endmodule
