// Ring node: every byte passes a 12-stage pipeline, so it leaves exactly 12 clk_ring cycles after it entered.
// Bytes on consecutive valid cycles are framed into 7-byte messages, and only a complete message is changed on
// its way: its header is rewritten as it moves into stage 7, and the data bytes of a read for this slice are
// replaced as they move into the output stage. A read is started as soon as its address is in, and its answer
// is taken from the register map's reply entry of that read when the first data byte leaves.
module ring_node (
  input  logic        clk,
  input  logic        rst,

  // North ring ports
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,

  // Current message, for the register map's decode
  output logic [15:0] request_address,
  output logic        request_write,
  input  logic        request_refused,

  // Reads: started after the address byte, answered in the register map's entry read_id
  output logic        read_request,
  output logic [1:0]  read_id,
  output logic [1:0]  reply_id,
  input  logic [31:0] reply_word,

  // Writes: committed after the last byte
  output logic        write_commit,
  output logic        write_refused,
  output logic [23:0] write_data
);

  localparam int STAGES = 12;

  // Pipeline
  logic [7:0] stage_data [1:STAGES];
  logic       stage_valid [1:STAGES];
  logic       stage_reply [1:STAGES];
  logic [1:0] stage_id [1:STAGES-1];
  logic [23:0] reply_rest;

  // Framing
  logic [2:0]  byte_count;
  logic [7:0]  header;
  logic [7:0]  address_high;
  logic [7:0]  address_low;
  logic [15:0] data_head;
  logic        read_refused;
  logic [1:0]  next_id;

  logic       is_header;
  logic       is_last;
  logic       for_us;
  logic       is_request;
  logic       header_read;
  logic       header_write;
  logic [7:0] edited_header;
  logic       edited_error;
  logic       first_reply;

  assign is_header = in_valid && (byte_count == 3'd0 || byte_count == 3'd7);
  assign is_last = in_valid && byte_count == 3'd6;
  assign is_request = ~header[7];
  assign for_us = is_request && header[3:0] == 4'd0;
  assign header_read = for_us && header[6];
  assign header_write = for_us && ~header[6];

  assign request_address = {address_high, address_low};
  assign request_write = ~header[6];

  // Header of a finished message: a request for us becomes its reply, any other request loses a hop
  assign edited_error = header_write ? request_refused : read_refused;

  always_comb begin
    edited_header = header;
    if (for_us) begin
      edited_header[7] = 1'b1;
      edited_header[5] = edited_error;
    end else if (is_request) begin
      edited_header[3:0] = header[3:0] - 4'd1;
    end
  end

  // Byte framing and capture
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= 3'd0;
      header <= 8'd0;
      address_high <= 8'd0;
      address_low <= 8'd0;
      data_head <= 16'd0;
      read_request <= 1'b0;
      read_id <= 2'd0;
      next_id <= 2'd0;
      read_refused <= 1'b0;
      write_commit <= 1'b0;
      write_refused <= 1'b0;
      write_data <= 24'd0;
    end else begin
      read_request <= 1'b0;
      write_commit <= 1'b0;

      if (!in_valid) begin
        byte_count <= 3'd0;
      end else if (is_header) begin
        byte_count <= 3'd1;
        header <= in_data;
      end else begin
        byte_count <= byte_count + 3'd1;
      end

      if (in_valid && byte_count == 3'd1) begin
        address_high <= in_data;
      end

      // Hand out a fresh reply entry with each read
      if (in_valid && byte_count == 3'd2) begin
        address_low <= in_data;
        read_request <= header_read;
        if (header_read) begin
          read_id <= next_id;
          next_id <= next_id + 2'd1;
        end
      end

      // Byte 3 holds no register bit
      if (in_valid && (byte_count == 3'd4 || byte_count == 3'd5)) begin
        data_head <= {data_head[7:0], in_data};
      end

      if (read_request) begin
        read_refused <= request_refused;
      end

      if (is_last && header_write) begin
        write_commit <= 1'b1;
        write_refused <= request_refused;
        write_data <= {data_head, in_data};
      end
    end
  end

  // Byte pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        stage_valid[k] <= 1'b0;
        stage_data[k] <= 8'd0;
        stage_reply[k] <= 1'b0;
      end
      for (int k = 1; k < STAGES; k++) begin
        stage_id[k] <= 2'd0;
      end
      reply_rest <= 24'd0;
    end else begin
      stage_valid[1] <= in_valid;
      stage_data[1] <= in_valid ? in_data : 8'd0;
      stage_reply[1] <= 1'b0;
      stage_id[1] <= 2'd0;
      for (int k = 2; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_data[k] <= stage_data[k-1];
        stage_reply[k] <= stage_reply[k-1];
        stage_id[k] <= stage_id[k-1];
      end

      // The last byte is in: the header moves into stage 7 and data bytes 3 to 6 into stages 4 to 1
      if (is_last) begin
        stage_data[7] <= edited_header;
        for (int k = 1; k <= 4; k++) begin
          stage_reply[k] <= header_read;
          stage_id[k] <= read_id;
        end
      end

      // Output stage
      stage_valid[STAGES] <= stage_valid[STAGES-1];
      stage_reply[STAGES] <= stage_reply[STAGES-1];
      if (first_reply) begin
        stage_data[STAGES] <= reply_word[31:24];
        reply_rest <= reply_word[23:0];
      end else if (stage_reply[STAGES-1]) begin
        stage_data[STAGES] <= reply_rest[23:16];
        reply_rest <= {reply_rest[15:0], 8'd0};
      end else begin
        stage_data[STAGES] <= stage_data[STAGES-1];
      end
    end
  end

  assign first_reply = stage_reply[STAGES-1] && !stage_reply[STAGES];
  assign reply_id = stage_id[STAGES-1];

  assign out_data = stage_data[STAGES];
  assign out_valid = stage_valid[STAGES];

endmodule
