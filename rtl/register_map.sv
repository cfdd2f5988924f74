// Register map on the ring side: CONTROL, DELAY and STEP, the STATUS view, and the path to the chirp table.
// Every accepted write to CONTROL, DELAY or STEP is also queued as a copy update for the core, and chirp
// accesses go through the ring crossing one at a time, ring requests first, then the resend of the whole map
// that follows either reset. Reads are answered into one of four reply entries named by the ring node, a
// local register at once and a chirp phase when the crossing brings it back.
module register_map (
  input  logic        clk,
  input  logic        rst,

  // Ring node
  input  logic [15:0] request_address,
  input  logic        request_write,
  output logic        request_refused,
  input  logic        read_request,
  input  logic [1:0]  read_id,
  input  logic [1:0]  reply_id,
  output logic [31:0] reply_word,
  input  logic        write_commit,
  input  logic        write_refused,
  input  logic [23:0] write_data,

  // Status from other domains, synchronized here
  input  logic        overflow,
  input  logic        sync_error,
  input  logic        locked,
  input  logic        map_valid,

  // Ring crossing, ring side
  input  logic        crossing_reset,
  input  logic        send_ready,
  output logic        send_valid,
  output logic [2:0]  send_op,
  output logic [10:0] send_address,
  output logic [23:0] send_data,
  output logic [2:0]  send_tag,
  input  logic        done_valid,
  input  logic [2:0]  done_tag,
  input  logic [15:0] done_data
);

  // Crossing operations
  localparam logic [2:0] OP_COPY = 3'd1;
  localparam logic [2:0] OP_FINAL = 3'd2;
  localparam logic [2:0] OP_CHIRP_WRITE = 3'd3;
  localparam logic [2:0] OP_CHIRP_READ = 3'd4;

  localparam logic [4:0] RESEND_LAST = 5'd17;

  // Registers
  logic        control_enable;
  logic [5:0]  delay [0:7];
  logic [23:0] step [0:7];

  // Status view
  logic overflow_sync;
  logic sync_error_sync;
  logic locked_sync;
  logic map_valid_sync;
  logic [3:0] status;

  sync_bit overflow_meta (
    .clk(clk),
    .d(overflow),
    .q(overflow_sync)
  );

  sync_bit sync_error_meta (
    .clk(clk),
    .d(sync_error),
    .q(sync_error_sync)
  );

  sync_bit locked_meta (
    .clk(clk),
    .d(locked),
    .q(locked_sync)
  );

  sync_bit map_valid_meta (
    .clk(clk),
    .d(map_valid),
    .q(map_valid_sync)
  );

  assign status = {map_valid_sync, locked_sync, sync_error_sync, overflow_sync};

  // Address decode
  logic is_control;
  logic is_status;
  logic is_delay;
  logic is_step;
  logic is_chirp;
  logic is_mapped;
  logic chirp_allowed;
  logic [2:0] field;
  logic [23:0] local_value;

  assign is_control = request_address == 16'h0000;
  assign is_status = request_address == 16'h0001;
  assign is_delay = request_address[15:3] == 13'h0001;
  assign is_step = request_address[15:3] == 13'h0002;
  assign is_chirp = request_address[15:11] == 5'b00001;
  assign is_mapped = is_control || is_status || is_delay || is_step || is_chirp;
  assign field = request_address[2:0];
  assign chirp_allowed = map_valid_sync && !crossing_reset;

  always_comb begin
    local_value = 24'd0;
    if (is_control) begin
      local_value = {23'd0, control_enable};
    end else if (is_status) begin
      local_value = {20'd0, status};
    end else if (is_delay) begin
      local_value = {18'd0, delay[field]};
    end else if (is_step) begin
      local_value = step[field];
    end
  end

  // Pending work for the crossing
  logic        write_valid;
  logic [2:0]  write_op;
  logic [10:0] write_address;
  logic [23:0] write_value;
  logic        wait_valid;
  logic [10:0] wait_address;
  logic [1:0]  wait_id;
  logic        resend_active;
  logic [4:0]  resend_index;

  // A chirp write is refused while the previous write still waits for the crossing, because it has no room
  always_comb begin
    request_refused = 1'b0;
    if (!is_mapped) begin
      request_refused = 1'b1;
    end else if (is_status && request_write) begin
      request_refused = 1'b1;
    end else if (is_chirp) begin
      request_refused = !chirp_allowed || (request_write && write_valid);
    end
  end

  // Arbitration: the ring's write, then its read, then the resend
  // Budget of a chirp read: its first data byte leaves 12 ring cycles after the header, so the reply entry must
  // be written within 11 cycles of the address byte. A copy update holds the crossing for 3 ring cycles and a
  // chirp access for 4 (handshake and spectral access within about 18 core cycles). A read behind one resend
  // entry and the previous message's chirp write is thus sent 5 cycles after its address byte, answered 4
  // cycles later and written to its entry at cycle 10, one cycle to spare.
  logic take_write;
  logic take_read;
  logic take_resend;
  logic [2:0]  resend_op;
  logic [10:0] resend_address;
  logic [23:0] resend_value;

  assign take_write = send_ready && write_valid;
  assign take_read = send_ready && !write_valid && wait_valid;
  assign take_resend = send_ready && !write_valid && !wait_valid && resend_active;

  always_comb begin
    resend_op = OP_COPY;
    resend_address = 11'd0;
    resend_value = {23'd0, control_enable};
    if (resend_index == RESEND_LAST) begin
      resend_op = OP_FINAL;
    end else if (resend_index >= 5'd9) begin
      resend_address = {6'd0, 2'b10, resend_index[2:0] - 3'd1};
      resend_value = step[resend_index[2:0] - 3'd1];
    end else if (resend_index >= 5'd1) begin
      resend_address = {6'd0, 2'b01, resend_index[2:0] - 3'd1};
      resend_value = {18'd0, delay[resend_index[2:0] - 3'd1]};
    end
  end

  always_comb begin
    send_valid = take_write || take_read || take_resend;
    send_op = resend_op;
    send_address = resend_address;
    send_data = resend_value;
    send_tag = 3'd0;
    if (take_write) begin
      send_op = write_op;
      send_address = write_address;
      send_data = write_value;
    end else if (take_read) begin
      send_op = OP_CHIRP_READ;
      send_address = wait_address;
      send_data = 24'd0;
      send_tag = {1'b1, wait_id};
    end
  end

  // Writes from the ring
  logic accept_write;
  logic copy_lost;

  assign accept_write = write_commit && !write_refused;
  assign copy_lost = accept_write && !is_chirp && write_valid && !take_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        delay[s] <= 6'd0;
        step[s] <= 24'd0;
      end
    end else if (accept_write) begin
      if (is_control) begin
        control_enable <= write_data[0];
      end
      if (is_delay) begin
        delay[field] <= write_data[5:0];
      end
      if (is_step) begin
        step[field] <= write_data[23:0];
      end
    end
  end

  // Queue for the crossing, dropped while the crossing is in reset because the resend covers it
  always_ff @(posedge clk) begin
    if (rst || crossing_reset) begin
      write_valid <= 1'b0;
      write_op <= OP_COPY;
      write_address <= 11'd0;
      write_value <= 24'd0;
      wait_valid <= 1'b0;
      wait_address <= 11'd0;
      wait_id <= 2'd0;
    end else begin
      if (take_write) begin
        write_valid <= 1'b0;
      end
      if (accept_write && (!write_valid || take_write)) begin
        write_valid <= 1'b1;
        write_op <= is_chirp ? OP_CHIRP_WRITE : OP_COPY;
        write_address <= request_address[10:0];
        write_value <= is_chirp ? {8'd0, write_data[15:0]} : write_data[23:0];
      end

      // A newer read replaces one that still waits: that one's message was cut short
      if (take_read) begin
        wait_valid <= 1'b0;
      end
      if (read_request && is_chirp && !request_refused) begin
        wait_valid <= 1'b1;
        wait_address <= request_address[10:0];
        wait_id <= read_id;
      end
    end
  end

  // Resend after either reset, again from the start if a copy update found no room
  always_ff @(posedge clk) begin
    if (rst || crossing_reset || copy_lost) begin
      resend_active <= 1'b1;
      resend_index <= 5'd0;
    end else if (take_resend) begin
      resend_index <= resend_index + 5'd1;
      if (resend_index == RESEND_LAST) begin
        resend_active <= 1'b0;
      end
    end
  end

  // Reply entries
  logic [23:0] reply [0:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 4; e++) begin
        reply[e] <= 24'd0;
      end
    end else begin
      if (done_valid && done_tag[2]) begin
        reply[done_tag[1:0]] <= {8'd0, done_data};
      end
      if (read_request) begin
        reply[read_id] <= (request_refused || is_chirp) ? 24'd0 : local_value;
      end
    end
  end

  assign reply_word = {8'd0, reply[reply_id]};

endmodule
