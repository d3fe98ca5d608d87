module link_receiver (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] link_word,
  input  logic        link_marker,
  input  logic [3:0]  half_slot,
  input  logic [3:0]  half_frame,
  output logic [17:0] frame_towers,
  output logic [7:0]  frame_write,
  output logic        marker_missing,
  output logic        marker_event,
  output logic        hamming_event,
  output logic        packet_event,
  output logic [31:0] record
);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    HEADER_SEEN,
    ADDRESS_SEEN,
    DATA_SEEN
  } packet_state_t;

  logic [3:0]       slot;
  logic [3:0]       frame_code;
  logic [15:0]      word_q;
  logic             marker_q;
  logic [3:0][15:0] word_history;
  logic [4:0][15:0] taps;
  logic [4:0]       tap_select;
  logic [15:0]      released;
  logic             last_top;
  logic [9:0]       last_low;
  logic [4:0]       partial_even;
  logic [4:0]       partial_odd;
  logic [4:0]       syndrome;
  logic             marker_seen;
  logic [2:0]       marker_skew;
  logic             marker_found;
  logic [2:0]       skew_final;
  logic             link_ok;
  logic             decode_now;
  logic [2:0]       frame_index;
  logic             frame_control;
  logic [17:0]      frame_payload;
  logic             frame_failed;
  logic             frame_valid;
  logic [2:0]       frame_number;
  logic             frame_is_control;
  logic [17:0]      frame_data;
  packet_state_t    packet_state;
  packet_state_t    state_now;
  packet_state_t    state_next;
  logic             packet_error;
  logic             packet_complete;
  logic [7:0]       packet_crc;
  logic [4:0]       packet_target;
  logic [7:0]       packet_address;
  logic [17:0]      packet_data;
  logic             header_ok;
  logic             check_ok;
  logic             target_ok;
  logic             record_taken;
  logic             have_record;
  logic [30:0]      record_fields;

  // data bit j sits at the j-th position of 3..23 that is not a power of two
  function automatic logic [17:0] hamming_mask(input logic [2:0] code_bit);
    int data_bit;
    hamming_mask = '0;
    data_bit = 0;
    for (int position = 3; position <= 23; position++) begin
      if ((position & (position - 1)) != 0) begin
        hamming_mask[data_bit] = 1'((position >> code_bit) & 1);
        data_bit++;
      end
    end
  endfunction

  function automatic logic [4:0] code_of(input logic [17:0] data);
    for (int code_bit = 0; code_bit < 5; code_bit++) begin
      code_of[code_bit] = ^(data & hamming_mask(3'(code_bit)));
    end
  endfunction

  function automatic logic [7:0] crc_step(input logic [7:0] crc_in, input logic [17:0] payload);
    logic [7:0] value;
    logic       feedback;
    value = crc_in;
    for (int index = 17; index >= 0; index--) begin
      feedback = value[7] ^ payload[index];
      value = {value[6:0], 1'b0} ^ {5'b00000, feedback, feedback, feedback};
    end
    crc_step = value;
  endfunction

  // port registers and deskew buffer
  always_ff @(posedge clock) begin
    slot <= half_slot;
    frame_code <= half_frame;
    word_q <= link_word;
    marker_q <= link_marker;
    word_history <= {word_history[2:0], word_q};
    last_top <= released[15];
    last_low <= released[9:0];
    partial_even <= released[14:10] ^ code_of({released[9:0], 8'd0});
    partial_odd <= released[6:2] ^ code_of({released[1:0], 16'd0});
  end

  assign taps = {word_history, word_q};

  always_comb begin
    released = '0;
    for (int tap = 0; tap < 5; tap++) begin
      released = released | (taps[tap] & {16{tap_select[tap]}});
    end
  end

  // marker search over slots 0 to 4
  assign marker_found = marker_seen || marker_q;
  assign skew_final = marker_seen ? marker_skew : 3'd4;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      marker_seen <= 1'b0;
      marker_skew <= 3'd0;
      link_ok <= 1'b0;
      tap_select <= 5'b00001;
      marker_missing <= 1'b0;
      marker_event <= 1'b0;
    end else begin
      if (slot == 4'd1) begin
        marker_seen <= marker_q;
        marker_skew <= 3'd0;
      end else if (marker_q && !marker_seen && slot >= 4'd2 && slot <= 4'd4) begin
        marker_seen <= 1'b1;
        marker_skew <= 3'(slot - 4'd1);
      end
      marker_event <= slot == 4'd5 && !marker_found;
      if (slot == 4'd5) begin
        link_ok <= marker_found;
        marker_missing <= !marker_found;
        tap_select <= 5'b10000 >> skew_final;
      end
    end
  end

  // frame decode slots, decoded in the core domain
  assign decode_now = frame_code[3];
  assign frame_index = frame_code[2:0];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      frame_write[index] = reset_n && decode_now && frame_index == 3'(index);
    end
  end

  // frame 2k takes a whole word and the top byte of the next, frame 2k+1 the rest
  assign frame_control = frame_index[0] ? last_low[7] : last_top;
  assign frame_payload = frame_index[0] ? {last_low[1:0], released} : {last_low, released[15:8]};

  // the older word's share of the syndrome is computed as it is released, which shortens the decode
  assign syndrome = frame_index[0] ? partial_odd ^ code_of({2'b00, released}) : partial_even ^ code_of({10'd0, released[15:8]});
  assign frame_failed = syndrome != 5'd0;
  assign frame_towers = (frame_control || frame_failed || !link_ok) ? 18'd0 : frame_payload;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
      hamming_event <= 1'b0;
    end else begin
      frame_valid <= decode_now && link_ok;
      hamming_event <= decode_now && link_ok && frame_failed;
    end
  end

  always_ff @(posedge clock) begin
    frame_number <= frame_index;
    frame_is_control <= frame_control && !frame_failed;
    frame_data <= frame_payload;
  end

  // packet decoder, one frame behind the decode
  assign header_ok = frame_data[17:12] == 6'b101101 && frame_data[11:10] == 2'd2;
  assign check_ok = frame_data[17:10] == packet_crc;
  assign target_ok = packet_target <= 5'd21
                     || (packet_target == 5'd22 && packet_address < 8'd160)
                     || (packet_target == 5'd23 && packet_address < 8'd2)
                     || (packet_target == 5'd24 && packet_address < 8'd3);

  // the record of the previous crossing is kept until frame 3 of this one is processed
  assign record_taken = have_record && slot != 4'd12;

  always_comb begin
    state_now = (frame_number == 3'd0) ? PACKET_IDLE : packet_state;
    state_next = PACKET_IDLE;
    packet_error = 1'b0;
    packet_complete = 1'b0;
    case (state_now)
      PACKET_IDLE: begin
        if (frame_is_control && header_ok) begin
          state_next = HEADER_SEEN;
        end else begin
          packet_error = frame_is_control;
        end
      end
      HEADER_SEEN: begin
        if (frame_is_control) begin
          state_next = ADDRESS_SEEN;
        end else begin
          packet_error = 1'b1;
        end
      end
      ADDRESS_SEEN: begin
        if (frame_is_control) begin
          state_next = DATA_SEEN;
        end else begin
          packet_error = 1'b1;
        end
      end
      DATA_SEEN: begin
        packet_complete = frame_is_control && check_ok && target_ok && !record_taken;
        packet_error = !packet_complete;
      end
    endcase
    if (frame_number == 3'd7 && state_next != PACKET_IDLE) begin
      state_next = PACKET_IDLE;
      packet_error = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      packet_state <= PACKET_IDLE;
      packet_event <= 1'b0;
      have_record <= 1'b0;
    end else begin
      packet_event <= frame_valid && packet_error;
      if (frame_valid) begin
        packet_state <= state_next;
      end
      if (slot == 4'd12) begin
        have_record <= frame_valid && packet_complete;
      end else if (frame_valid && packet_complete) begin
        have_record <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (frame_valid) begin
      packet_crc <= crc_step((state_now == PACKET_IDLE) ? 8'd0 : packet_crc, frame_data);
    end
    if (frame_valid && state_now == HEADER_SEEN) begin
      packet_target <= frame_data[17:13];
      packet_address <= frame_data[12:5];
    end
    if (frame_valid && state_now == ADDRESS_SEEN) begin
      packet_data <= frame_data;
    end
    if (frame_valid && packet_complete) begin
      record_fields <= {packet_target, packet_address, packet_data};
    end
  end

  assign record = {have_record, record_fields};

endmodule
