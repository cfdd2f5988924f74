// Register ring driver, reply monitor and register model of the slice
module ring_agent (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic       rst_core_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int LATENCY = 12;
  localparam int MESSAGE_BYTES = 7;
  localparam int HISTORY = 64;
  localparam int MAX_MESSAGES = 65536;
  localparam int FIRST_CYCLE = 100;

  // Chirp reads that start this many clk_ring cycles before to after a core reset falls may read 0
  localparam int CUT_BEFORE = 10;
  localparam int CUT_AFTER = 5;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE_DONE = 2;
  localparam int KIND_READ_DATA = 3;

  localparam int AREA_CONTROL = 0;
  localparam int AREA_STATUS = 1;
  localparam int AREA_DELAY = 2;
  localparam int AREA_STEP = 3;
  localparam int AREA_CHIRP = 4;
  localparam int AREA_NONE = 5;

  localparam int REPLY_PENDING = 0;
  localparam int REPLY_DONE = 1;
  localparam int REPLY_LOST = 2;
  localparam int REPLY_PARTIAL = 3;

  localparam int FILL_IDLE = 0;
  localparam int FILL_TRAFFIC = 1;

  // Register model
  logic        model_control;
  logic [5:0]  model_delay [0:7];
  logic [23:0] model_step [0:7];
  logic [15:0] chirp_value [0:2047];
  logic [15:0] chirp_other [0:2047][0:2];
  int          chirp_others [0:2047];

  // The chirp model when the last core reset fell, for reads that started before it
  logic [15:0] fall_value [0:2047];
  logic [15:0] fall_other [0:2047][0:2];
  int          fall_others [0:2047];

  // Values of the latest writes queued, for background writes that change nothing
  logic        queued_control;
  logic [5:0]  queued_delay [0:7];
  logic [23:0] queued_step [0:7];

  // Expected STATUS bits 2:0 (overflow, sync_error, locked) where cared for
  logic [2:0]  status_expect;
  logic [2:0]  status_care;

  // map_valid seen as 1 since the last core reset
  logic        map_valid_known;

  // Test controls
  int          fill_mode;
  logic        trace;
  logic        garbage_in_reset;
  int          errors;
  int          checked_bytes;
  int          max_errors;

  // Results by message id
  logic [1:0]  reply_state [0:MAX_MESSAGES-1];
  logic        reply_error [0:MAX_MESSAGES-1];
  logic [31:0] reply_data [0:MAX_MESSAGES-1];
  int          next_id;

  // Transmit queue: bit 31 valid, bit 30 garbage, bits 29:27 position, bits 26:8 id, bits 7:0 byte
  int unsigned transmit [$];

  // Cycle history of what entered the node
  logic        history_valid [0:HISTORY-1];
  logic [7:0]  history_byte [0:HISTORY-1];
  int          history_id [0:HISTORY-1];
  int          history_epoch [0:HISTORY-1];
  logic        history_accepted [0:HISTORY-1];
  int          history_position [0:HISTORY-1];

  int          cycle;
  int          epoch;
  int          edges_since_rise;
  int          edges_since_fall;
  int          previous_position;
  logic        previous_accepted;

  // Core reset as seen on clk_ring
  int          core_fall_cycle;
  int          core_rise_cycle;
  logic        core_low;

  // Recent chirp writes, for the ones that a reset may cut
  int          recent_index [0:15];
  logic [15:0] recent_data [0:15];
  logic [15:0] recent_old [0:15];
  int          recent_cycle [0:15];
  int          recent_next;

  // Message in flight at the output
  logic [7:0]  out_expect [0:6];
  logic [7:0]  out_care [0:6];
  logic        out_complete;
  int          out_id;
  int          out_start;
  logic        out_read_check;
  logic        out_read_chirp;
  logic [31:0] out_read_value;
  logic [31:0] out_read_mask;
  logic [31:0] out_collected;
  int          out_chirp_index;
  logic        out_chirp_write;
  logic        out_chirp_pending;
  logic [15:0] out_chirp_data;
  logic        out_status_read;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    model_control = 1'b0;
    queued_control = 1'b0;
    for (int s = 0; s < 8; s++) begin
      model_delay[s] = '0;
      model_step[s] = '0;
      queued_delay[s] = '0;
      queued_step[s] = '0;
    end
    for (int i = 0; i < 2048; i++) begin
      chirp_value[i] = '0;
      for (int a = 0; a < 3; a++)
        chirp_other[i][a] = '0;
      chirp_others[i] = 0;
    end
    for (int i = 0; i < MAX_MESSAGES; i++) begin
      reply_state[i] = REPLY_PENDING;
      reply_error[i] = 1'b0;
      reply_data[i] = '0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = 1'b0;
      history_byte[i] = '0;
      history_id[i] = 0;
      history_epoch[i] = -1;
      history_accepted[i] = 1'b0;
      history_position[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      recent_index[i] = 0;
      recent_data[i] = '0;
      recent_old[i] = '0;
      recent_cycle[i] = -1000;
    end
    for (int i = 0; i < 7; i++) begin
      out_expect[i] = '0;
      out_care[i] = '0;
    end
    recent_next = 0;
    status_expect = '0;
    status_care = '0;
    map_valid_known = 1'b0;
    fill_mode = FILL_IDLE;
    trace = $test$plusargs("ring_trace");
    garbage_in_reset = 1'b0;
    errors = 0;
    checked_bytes = 0;
    max_errors = 20;
    next_id = 1;
    cycle = FIRST_CYCLE;
    epoch = 0;
    edges_since_rise = 0;
    edges_since_fall = 0;
    previous_position = 0;
    previous_accepted = 1'b0;
    core_fall_cycle = -1000;
    core_rise_cycle = -1000;
    core_low = 1'b1;
    out_complete = 1'b0;
    out_id = 0;
    out_start = 0;
    out_read_check = 1'b0;
    out_read_chirp = 1'b0;
    out_read_value = '0;
    out_read_mask = '0;
    out_collected = '0;
    out_chirp_index = 0;
    out_chirp_write = 1'b0;
    out_chirp_pending = 1'b0;
    out_chirp_data = '0;
    out_status_read = 1'b0;
  end

  function automatic int area_of(input logic [15:0] address);
    if (address == 16'h0000)
      return AREA_CONTROL;
    if (address == 16'h0001)
      return AREA_STATUS;
    if (address >= 16'h0008 && address < 16'h0010)
      return AREA_DELAY;
    if (address >= 16'h0010 && address < 16'h0018)
      return AREA_STEP;
    if (address >= 16'h0800 && address < 16'h1000)
      return AREA_CHIRP;
    return AREA_NONE;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0.1f ns: ring: %s", $realtime, message);
  endtask

  // Reset pin tracking
  always @(posedge clk_ring) begin
    if (rst_ring_n) begin
      edges_since_rise = (edges_since_rise < 1000) ? edges_since_rise + 1 : edges_since_rise;
      edges_since_fall = 0;
    end else begin
      edges_since_fall = (edges_since_fall < 1000) ? edges_since_fall + 1 : edges_since_fall;
      edges_since_rise = 0;
    end
  end

  always @(negedge rst_ring_n)
    epoch++;

  // Queue access
  task automatic push_byte(input logic [7:0] value, input int id, input int position);
    transmit.push_back({1'b1, 1'b0, position[2:0], id[18:0], value});
  endtask

  task automatic push_gap();
    transmit.push_back(32'h38000000);
  endtask

  task automatic send_message(input logic [55:0] message, output int id);
    if (message[55:54] == 2'(KIND_WRITE) && message[51:48] == 4'd0)
      case (area_of(message[47:32]))
        AREA_CONTROL: queued_control = message[0];
        AREA_DELAY: queued_delay[message[34:32]] = message[5:0];
        AREA_STEP: queued_step[message[34:32]] = message[23:0];
        default: ;
      endcase
    id = next_id;
    next_id = (next_id + 1 < MAX_MESSAGES) ? next_id + 1 : 1;
    reply_state[id] = REPLY_PENDING;
    for (int b = 0; b < MESSAGE_BYTES; b++)
      push_byte(message[55 - 8 * b -: 8], id, b);
  endtask

  task automatic send_partial(input logic [55:0] message, input int bytes, output int id);
    id = next_id;
    next_id = (next_id + 1 < MAX_MESSAGES) ? next_id + 1 : 1;
    reply_state[id] = REPLY_PENDING;
    for (int b = 0; b < bytes; b++)
      push_byte(message[55 - 8 * b -: 8], id, b);
    push_gap();
  endtask

  function automatic logic [55:0] request(input int kind, input int hops, input logic [15:0] address,
                                          input logic [31:0] data);
    logic [7:0] header;
    header = {kind[1:0], 1'b0, 1'b0, hops[3:0]};
    return {header, address, data};
  endfunction

  task automatic flush();
    transmit.delete();
  endtask

  task automatic wait_reply(input int id);
    int waited;
    int limit;
    waited = 0;
    limit = 400 + MESSAGE_BYTES * transmit.size();
    while (reply_state[id] == REPLY_PENDING && waited < limit) begin
      @(posedge clk_ring);
      waited++;
    end
    if (reply_state[id] == REPLY_PENDING)
      fail($sformatf("no reply to message %0d", id));
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (transmit.size() != 0 && waited < 200000) begin
      @(posedge clk_ring);
      waited++;
    end
    repeat (LATENCY + MESSAGE_BYTES + 2)
      @(posedge clk_ring);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int id;
    send_message(request(KIND_WRITE, 0, address, data), id);
    wait_reply(id);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int id;
    send_message(request(KIND_READ, 0, address, 32'h0), id);
    wait_reply(id);
    data = reply_data[id];
    error = (reply_state[id] == REPLY_DONE) ? reply_error[id] : 1'b1;
  endtask

  // STATUS is polled until (value & mask) == want, for at most a number of tries
  task automatic poll_status(input logic [3:0] mask, input logic [3:0] want, input int tries,
                             output logic [3:0] value);
    logic [31:0] data;
    logic error;
    int attempt;
    attempt = 0;
    value = '0;
    do begin
      read(16'h0001, data, error);
      value = data[3:0];
      attempt++;
    end while (((value & mask) != want || error) && attempt < tries);
    if ((value & mask) != want || error)
      fail($sformatf("STATUS stayed 0x%01h, waiting for 0x%01h under mask 0x%01h", value, want, mask));
  endtask

  // Register model helpers for tests
  function automatic logic [31:0] model_value(input logic [15:0] address);
    case (area_of(address))
      AREA_CONTROL: return {31'b0, model_control};
      AREA_DELAY: return {26'b0, model_delay[address[2:0]]};
      AREA_STEP: return {8'b0, model_step[address[2:0]]};
      AREA_CHIRP: return {16'b0, chirp_value[address[10:0]]};
      default: return 32'h0;
    endcase
  endfunction

  task automatic clear_chirp_model();
    for (int i = 0; i < 2048; i++) begin
      chirp_value[i] = '0;
      chirp_others[i] = 0;
    end
  endtask

  // A chirp phase that a reset may have left at one of a few values; past three, any value goes
  task automatic add_other(input int index, input logic [15:0] data);
    if (data == chirp_value[index] || chirp_others[index] > 3)
      return;
    for (int a = 0; a < chirp_others[index]; a++)
      if (chirp_other[index][a] == data)
        return;
    if (chirp_others[index] == 3)
      chirp_others[index] = 4;
    else begin
      chirp_other[index][chirp_others[index]] = data;
      chirp_others[index]++;
    end
  endtask

  function automatic logic chirp_allowed(input int index, input logic [15:0] data);
    if (data == chirp_value[index] || chirp_others[index] > 3)
      return 1'b1;
    for (int a = 0; a < chirp_others[index]; a++)
      if (chirp_other[index][a] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  // A core reset that reaches the crossing before the phase does cuts the read, which then returns 0
  function automatic logic cut_by_core_reset(input int start);
    return start >= core_fall_cycle - CUT_BEFORE && start < core_fall_cycle + CUT_AFTER;
  endfunction

  // A read that started before the last core reset fell returns the phase of that time, or 0 if cut
  function automatic logic chirp_read_allowed(input int start, input int index, input logic [15:0] data);
    if (start >= core_fall_cycle + CUT_AFTER)
      return chirp_allowed(index, data);
    if (data == 16'h0 && cut_by_core_reset(start))
      return 1'b1;
    if (data == fall_value[index] || fall_others[index] > 3)
      return 1'b1;
    for (int a = 0; a < fall_others[index]; a++)
      if (fall_other[index][a] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  // A reset can cut chirp writes that were acknowledged shortly before it
  task automatic note_cut_writes(input int since, input logic cleared);
    for (int r = 0; r < 16; r++) begin
      if (recent_cycle[r] >= since)
        add_other(recent_index[r], cleared ? recent_data[r] : recent_old[r]);
    end
  endtask

  // Chirp writes that entered just before a ring reset may or may not be carried out
  task automatic note_entered_writes(input int since, input int last);
    for (int c = since; c <= last; c++) begin
      int k;
      logic [55:0] message;
      k = c % HISTORY;
      if (history_valid[k] && history_accepted[k] && history_position[k] == 0) begin
        for (int b = 0; b < MESSAGE_BYTES; b++)
          message[55 - 8 * b -: 8] = history_byte[(c + b) % HISTORY];
        if (message[55:54] == 2'(KIND_WRITE) && message[51:48] == 4'd0 &&
            area_of(message[47:32]) == AREA_CHIRP)
          add_other(message[42:32], message[15:0]);
      end
    end
  endtask

  // Decide the expected reply of a complete message whose header leaves now
  task automatic start_message(input int start);
    logic [7:0] header;
    logic [15:0] address;
    logic [31:0] data;
    int kind;
    int hops;
    int area;
    logic error_expected;
    logic error_care;
    logic chirp_inside;
    logic chirp_clean;

    header = history_byte[start % HISTORY];
    if (trace)
      $display("%0.1f ring: message %0d from cycle %0d: %02h %02h%02h %02h%02h%02h%02h", $realtime, out_id, start,
               history_byte[start % HISTORY], history_byte[(start + 1) % HISTORY], history_byte[(start + 2) % HISTORY],
               history_byte[(start + 3) % HISTORY], history_byte[(start + 4) % HISTORY],
               history_byte[(start + 5) % HISTORY], history_byte[(start + 6) % HISTORY]);
    address = {history_byte[(start + 1) % HISTORY], history_byte[(start + 2) % HISTORY]};
    data = {history_byte[(start + 3) % HISTORY], history_byte[(start + 4) % HISTORY],
            history_byte[(start + 5) % HISTORY], history_byte[(start + 6) % HISTORY]};
    kind = header[7:6];
    hops = header[3:0];
    area = area_of(address);

    for (int b = 0; b < 7; b++) begin
      out_expect[b] = history_byte[(start + b) % HISTORY];
      out_care[b] = 8'hff;
    end
    out_read_check = 1'b0;
    out_read_chirp = 1'b0;
    out_read_mask = 32'h0;
    out_chirp_pending = 1'b0;
    out_status_read = 1'b0;

    // Forwarded requests and replies
    if (kind >= KIND_WRITE_DONE)
      return;
    if (hops != 0) begin
      out_expect[0] = {header[7:4], 4'(hops - 1)};
      return;
    end

    // Requests for this slice
    out_expect[0][7:6] = (kind == KIND_WRITE) ? 2'd2 : 2'd3;
    chirp_inside = (start >= core_fall_cycle + CUT_AFTER) && (core_low || cycle <= core_rise_cycle + 2);
    chirp_clean = map_valid_known && !core_low;
    error_care = 1'b1;
    case (area)
      AREA_CONTROL, AREA_DELAY, AREA_STEP: error_expected = 1'b0;
      AREA_STATUS: error_expected = (kind == KIND_WRITE);
      AREA_CHIRP: begin
        error_expected = chirp_inside;
        error_care = chirp_inside || chirp_clean;
      end
      default: error_expected = 1'b1;
    endcase
    out_expect[0][5] = error_expected;
    out_care[0][5] = error_care;

    if (kind == KIND_WRITE) begin
      if (error_expected && error_care)
        return;
      case (area)
        AREA_CONTROL: model_control = data[0];
        AREA_DELAY: model_delay[address[2:0]] = data[5:0];
        AREA_STEP: model_step[address[2:0]] = data[23:0];
        AREA_CHIRP: begin
          out_chirp_pending = 1'b1;
          out_chirp_write = 1'b1;
          out_chirp_index = address[10:0];
          out_chirp_data = data[15:0];
        end
        default: ;
      endcase
      return;
    end

    // Read data replaced
    for (int b = 3; b < 7; b++)
      out_care[b] = 8'h00;
    if (error_expected && error_care)
      return;
    out_read_check = 1'b1;
    out_read_mask = 32'hffffffff;
    case (area)
      AREA_CONTROL, AREA_DELAY, AREA_STEP: out_read_value = model_value(address);
      AREA_STATUS: begin
        out_status_read = 1'b1;
        out_read_value = {28'h0, 1'b0, status_expect};
        out_read_mask = {28'hfffffff, 1'b0, status_care};
        if (map_valid_known && !core_low) begin
          out_read_value[3] = 1'b1;
          out_read_mask[3] = 1'b1;
        end else if (chirp_inside) begin
          out_read_value[3] = 1'b0;
          out_read_mask[3] = 1'b1;
        end
      end
      AREA_CHIRP: begin
        out_read_value = {16'h0, chirp_value[address[10:0]]};
        out_read_chirp = 1'b1;
        out_chirp_index = address[10:0];
        out_chirp_pending = 1'b1;
        out_chirp_write = 1'b0;
      end
      default: ;
    endcase
  endtask

  // Background traffic that changes nothing
  task automatic queue_traffic();
    int choice;
    int id;
    logic [15:0] address;
    choice = $urandom_range(0, 9);
    case (choice)
      0, 1: address = 16'h0008 + 16'($urandom_range(0, 7));
      2: address = 16'h0010 + 16'($urandom_range(0, 7));
      3: address = 16'h0000;
      4: address = 16'h0001;
      default: address = 16'h0800 + 16'($urandom_range(0, 2047));
    endcase
    if (choice == 0)
      send_message(request(KIND_WRITE, 0, address, {26'h0, queued_delay[address[2:0]]}), id);
    else if (choice == 3)
      send_message(request(KIND_WRITE, 0, address, {31'h0, queued_control}), id);
    else
      send_message(request(KIND_READ, 0, address, $urandom()), id);
  endtask

  task automatic queue_garbage();
    int id;
    logic [15:0] address;
    address = ($urandom_range(0, 1) == 0) ? 16'h0000 + 16'($urandom_range(0, 23)) :
              16'h0800 + 16'($urandom_range(0, 2047));
    id = next_id;
    next_id = (next_id + 1 < MAX_MESSAGES) ? next_id + 1 : 1;
    reply_state[id] = REPLY_PENDING;
    for (int b = 0; b < MESSAGE_BYTES; b++) begin
      logic [55:0] message;
      message = request(KIND_WRITE, 0, address, $urandom());
      transmit.push_back({1'b1, 1'b1, 3'(b), 19'(id), message[55 - 8 * b -: 8]});
    end
  endtask

  // Output check and input drive, once a cycle
  always @(negedge clk_ring) begin
    int index;
    int start;
    logic expect_valid;
    logic dont_care;
    logic [7:0] expected;
    logic [7:0] care;
    int position;
    int unsigned entry;
    logic drive_valid;
    logic [7:0] drive_byte;
    int drive_id;
    logic accepted;

    cycle++;

    // Core reset seen on this clock
    if (!rst_core_n && !core_low) begin
      core_low = 1'b1;
      core_fall_cycle = cycle;
      fall_value = chirp_value;
      fall_other = chirp_other;
      fall_others = chirp_others;
      if (trace)
        $display("%0.1f ring: core reset falls at cycle %0d", $realtime, cycle);
      map_valid_known = 1'b0;
    end else if (rst_core_n && core_low) begin
      core_low = 1'b0;
      core_rise_cycle = cycle;
      if (trace)
        $display("%0.1f ring: core reset rises at cycle %0d", $realtime, cycle);
      clear_chirp_model();
      note_cut_writes(core_fall_cycle - 40, 1'b1);
    end

    // Output of the byte that entered LATENCY cycles ago
    index = (cycle - LATENCY) % HISTORY;
    dont_care = !rst_ring_n && edges_since_fall < 4;
    if (cycle <= FIRST_CYCLE + LATENCY + 1)
      dont_care = 1'b1;
    expect_valid = rst_ring_n && history_valid[index] && history_accepted[index] &&
                   history_epoch[index] == epoch;
    position = history_position[index];

    if (!dont_care && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (dont_care) begin
      if (history_valid[index] && reply_state[history_id[index]] == REPLY_PENDING)
        reply_state[history_id[index]] = REPLY_LOST;
    end else if (!expect_valid) begin
      if (ring_out_valid === 1'b1)
        fail($sformatf("ring_out_valid high with no byte due (byte 0x%02h)", ring_out_data));
      if (history_valid[index] && reply_state[history_id[index]] == REPLY_PENDING)
        reply_state[history_id[index]] = REPLY_LOST;
    end else begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("byte %0d of message %0d did not leave 12 cycles after it entered",
                       position, history_id[index]));
      else if ($isunknown(ring_out_data))
        fail("ring_out_data is unknown while valid");

      // Header: classify the whole message from the history
      if (position == 0) begin
        start = cycle - LATENCY;
        out_complete = 1'b1;
        for (int b = 1; b < MESSAGE_BYTES; b++) begin
          int k;
          k = (start + b) % HISTORY;
          if (!(history_valid[k] && history_accepted[k] && history_epoch[k] == epoch &&
                history_position[k] == b))
            out_complete = 1'b0;
        end
        out_id = history_id[index];
        out_start = start;
        out_collected = '0;
        if (out_complete)
          start_message(start);
        else begin
          for (int b = 0; b < 7; b++) begin
            out_expect[b] = history_byte[(start + b) % HISTORY];
            out_care[b] = 8'hff;
          end
          out_read_check = 1'b0;
          out_chirp_pending = 1'b0;
          out_status_read = 1'b0;
        end
      end

      expected = out_expect[position];
      care = out_care[position];
      if (ring_out_valid === 1'b1 && ((ring_out_data ^ expected) & care) != 8'h00)
        fail($sformatf("message %0d byte %0d: got 0x%02h, expected 0x%02h (care 0x%02h)",
                       out_id, position, ring_out_data, expected, care));
      checked_bytes++;

      if (position == 0) begin
        if (!out_complete)
          reply_state[out_id] = REPLY_PARTIAL;
        reply_error[out_id] = ring_out_data[5];

        // Outcomes left free follow the observed error bit
        if (ring_out_data[5])
          out_read_check = 1'b0;
        if (out_complete && out_chirp_pending && out_chirp_write) begin
          if (!ring_out_data[5]) begin
            recent_index[recent_next] = out_chirp_index;
            recent_data[recent_next] = out_chirp_data;
            recent_old[recent_next] = chirp_value[out_chirp_index];
            recent_cycle[recent_next] = cycle;
            recent_next = (recent_next + 1) % 16;
            chirp_value[out_chirp_index] = out_chirp_data;
            chirp_others[out_chirp_index] = 0;
          end
          out_chirp_pending = 1'b0;
        end
      end

      if (position >= 3)
        out_collected[8 * (6 - position) +: 8] = ring_out_data;
      if (position == 6 && out_complete) begin
        reply_data[out_id] = out_collected;
        reply_state[out_id] = REPLY_DONE;
        if (out_read_check) begin
          if (((out_collected ^ out_read_value) & out_read_mask) != 0 &&
              !(out_read_chirp && out_collected[31:16] == 16'h0 &&
                chirp_read_allowed(out_start, out_chirp_index, out_collected[15:0])))
            fail($sformatf("message %0d read 0x%08h, expected 0x%08h (mask 0x%08h)",
                           out_id, out_collected, out_read_value, out_read_mask));
          if (out_chirp_pending) begin
            chirp_value[out_chirp_index] = out_collected[15:0];
            chirp_others[out_chirp_index] = 0;
          end
          // Only a read that entered after the last core reset ended tells that the map is back
          if (out_status_read && out_collected[3] && !core_low && out_start > core_rise_cycle + 2)
            map_valid_known = 1'b1;
        end
        out_read_check = 1'b0;
        out_chirp_pending = 1'b0;
      end
    end

    // Ring reset: registers return to 0 and chirp writes in flight may be lost
    if (!rst_ring_n && edges_since_fall == 4) begin
      model_control = 1'b0;
      queued_control = 1'b0;
      for (int s = 0; s < 8; s++) begin
        model_delay[s] = '0;
        model_step[s] = '0;
        queued_delay[s] = '0;
        queued_step[s] = '0;
      end
      note_cut_writes(cycle - 44, 1'b0);
      note_entered_writes(cycle - 44, cycle - 7);
    end

    // Input for the next rising edge
    drive_valid = 1'b0;
    drive_byte = 8'($urandom());
    drive_id = 0;
    position = 0;
    if (!rst_ring_n) begin
      if (garbage_in_reset && edges_since_fall >= 4 && transmit.size() == 0)
        queue_garbage();
    end
    if (rst_ring_n && edges_since_rise < 2) begin
      // First two edges after the release stay idle, and a cut message is dropped
      while (transmit.size() != 0 && (transmit[0][30] || transmit[0][29:27] != 3'd0))
        void'(transmit.pop_front());
    end else begin
      if (transmit.size() == 0 && fill_mode == FILL_TRAFFIC && rst_ring_n)
        queue_traffic();
      if (transmit.size() != 0) begin
        entry = transmit.pop_front();
        drive_valid = entry[31];
        drive_byte = entry[31] ? entry[7:0] : drive_byte;
        drive_id = entry[26:8];
      end
    end
    accepted = rst_ring_n && edges_since_rise >= 2;
    ring_in_valid <= drive_valid;
    ring_in_data <= drive_byte;

    index = cycle % HISTORY;
    history_valid[index] = drive_valid;
    history_byte[index] = drive_byte;
    history_id[index] = drive_id;
    history_epoch[index] = epoch;
    history_accepted[index] = accepted;
    if (drive_valid && accepted)
      history_position[index] = (previous_accepted && previous_position < 6) ? previous_position + 1 : 0;
    else
      history_position[index] = 0;
    previous_accepted = drive_valid && accepted;
    previous_position = history_position[index];
  end

endmodule
