`timescale 1ns/1ps

// Scan shift through the eight chains of the stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_SHIFTS = 256;
  localparam real SCAN_PERIOD = 10.0;

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_smp;
  logic         rst_smp_n;
  logic [23:0]  smp_data;
  logic         smp_valid;
  logic         smp_sync;
  logic [127:0] out_data;
  logic         out_valid;
  logic [2:0]   out_subband;
  logic [15:0]  out_frame;
  logic [7:0]   out_offset;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         clk_scan;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dedispersion_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_sync       (smp_sync),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_subband    (out_subband),
    .out_frame      (out_frame),
    .out_offset     (out_offset),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_scan       (clk_scan),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int   length [0:CHAINS-1];
  logic inverted [0:CHAINS-1];
  logic pattern [0:CHAINS-1][0:MAX_LENGTH+EXTRA_SHIFTS];
  int   compared [0:CHAINS-1];
  int   mismatches [0:CHAINS-1];
  int   longest;
  int   faults;

  // Chain lengths and inversion counts come from the stitching step, as +length_N and +inversions_N
  initial begin
    longest = 0;
    faults = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int inversions;
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("inversions_%0d=%%d", i), inversions)) begin
        $display("no length or inversion count for chain %0d", i);
        length[i] = 0;
        inversions = 0;
        faults++;
      end
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("chain %0d: length %0d out of range", i, length[i]);
        faults++;
        length[i] = 1;
      end
      inverted[i] = inversions[0];
      if (length[i] > longest)
        longest = length[i];
      compared[i] = 0;
      mismatches[i] = 0;
      for (int n = 0; n <= MAX_LENGTH + EXTRA_SHIFTS; n++)
        pattern[i][n] = 1'($urandom());
    end
  end

  // Functional clocks held high, so a clock mux that let one through would stop its flops, then resets
  // released and shift mode
  initial begin
    clk_core = 1'b1;
    clk_smp = 1'b1;
    clk_ring = 1'b1;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    smp_data = '0;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    clk_scan = 1'b0;
  end

  // Bit n enters on shift edge n and leaves scan_out after edge n + length - 1
  initial begin
    #1;
    for (int n = 1; n <= longest + EXTRA_SHIFTS; n++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern[i][n];
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i]) begin
          logic expected;
          expected = pattern[i][n - length[i] + 1] ^ inverted[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= 3)
              $display("chain %0d, shift %0d: scan_out %b, expected %b", i, n, scan_out[i], expected);
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches", i, length[i],
               inverted[i], compared[i], mismatches[i]);
      if (compared[i] < EXTRA_SHIFTS || mismatches[i] != 0)
        faults++;
    end
    $display("FIGURE scan_chain_faults %0d", faults);
    if (faults == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
