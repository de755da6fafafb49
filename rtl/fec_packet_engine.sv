module fec_packet_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ingress_word,
  input  logic        ingress_header,
  input  logic        word_header,
  output logic        check_read,
  output logic        check_clear,
  output logic        check_rejected,
  output logic [7:0]  threshold_write,
  output logic [1:0]  threshold_value,
  output logic [15:0] frame_length
);

  logic [63:0] packet;
  logic [15:0] crc;
  logic [3:0]  opcode;
  logic [3:0]  address;
  logic [15:0] value;
  logic        crc_match;
  logic        opcode_known;
  logic        address_bad;
  logic        length_bad;
  logic        accepted;
  logic [7:0]  address_select;
  logic        length_write;
  logic [15:0] check_value;

  // packet word to the middle, loaded by headers alone
  always_ff @(posedge clk) begin
    if (ingress_header) begin
      packet <= ingress_word;
    end
  end

  // crc-16 0x1021, bit 47 first
  function automatic logic [15:0] crc16(input logic [47:0] payload);
    logic [15:0] remainder;
    remainder = 16'hffff;
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      remainder = {remainder[14:0], 1'b0} ^ ({16{remainder[15] ^ payload[bit_index]}} & 16'h1021);
    end
    return remainder;
  endfunction

  assign crc = crc16(packet[47:0]);

  // field decode
  assign opcode = packet[3:0];
  assign address = packet[7:4];
  assign value = packet[23:8];
  assign crc_match = crc == packet[63:48];
  assign opcode_known = opcode <= 4'd4;
  assign address_bad = (opcode == 4'd1) & (address >= 4'd8) & (address != 4'd15);
  assign length_bad = (opcode == 4'd2) & (value < 16'd16);
  assign accepted = word_header & crc_match & opcode_known & ~address_bad & ~length_bad;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      address_select[lane] = (address == 4'(lane)) | (address == 4'd15);
    end
  end

  // check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_clear <= 1'b0;
      check_rejected <= 1'b0;
      threshold_write <= '0;
      length_write <= 1'b0;
    end else begin
      check_read <= accepted & ((opcode == 4'd3) | (opcode == 4'd4));
      check_clear <= accepted & (opcode == 4'd4);
      check_rejected <= word_header & ~accepted;
      threshold_write <= {8{accepted & (opcode == 4'd1)}} & address_select;
      length_write <= accepted & (opcode == 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    check_value <= value;
  end

  assign threshold_value = check_value[1:0];

  // frame length
  // The aligner compares against a new length from the third word after its header. That is early
  // enough, because no count below 16 can match a legal length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_length <= 16'd1024;
    end else if (length_write) begin
      frame_length <= check_value;
    end
  end

endmodule
