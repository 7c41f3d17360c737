// Bit-serial check lane for one row of every layer.
module citadelle_lane
  import citadelle_pkg::*;
(
  input  logic       clk,
  input  logic       sign_clk,                       // gated to the sign planes
  input  logic       record_clk,                     // gated to the boundaries
  input  logic       head_clk,                       // gated to the boundaries and head shifts

  // STROBES
  input  logic [5:0] plane,                          // one-hot, subtract plane of the lane cycle
  input  logic       subtract_valid,
  input  logic [4:0] subtract_slot,
  input  logic       first_iteration,
  input  logic       search_valid,
  input  logic [4:0] search_slot,
  input  logic       add_valid,
  input  logic [4:0] add_slot,
  input  logic       head_shift,
  input  logic       head_write,
  input  logic       boundary,
  input  logic       record_odd,

  // DATA IN
  input  logic       posterior_bit,
  input  logic       fifo_bit,
  input  logic       record_even_bit,
  input  logic       record_odd_bit,

  // DATA OUT
  output logic       fifo_write_bit,
  output logic       record_write_bit,
  output logic       posterior_write_bit,
  output logic       dirty
);

  localparam int HEAD_BITS = RECORD_HEAD_PLANES;
  localparam int SIGN_DELAY = 29;                    // slots from the P sign read to the flip test

  // INPUT REGISTERS
  logic posterior_in;
  logic fifo_in;
  logic record_even_in;
  logic record_odd_in;

  always_ff @(posedge clk) begin
    posterior_in <= posterior_bit;
    fifo_in <= fifo_bit;
    record_even_in <= record_even_bit;
    record_odd_in <= record_odd_bit;
  end

  // OLD RECORD
  // The edge signs of the layer being subtracted come from the pair of its parity, while the
  // head of the next layer is read from the other pair.
  logic                       sign_in;
  logic                       head_in;
  logic [HEAD_BITS-1:0]       head_shadow;
  logic [HEAD_BITS-1:0]       head_active;
  logic                       old_sign;
  logic [MAGNITUDE_WIDTH-1:0] old_min1;
  logic [MAGNITUDE_WIDTH-1:0] old_min2;
  logic [INDEX_WIDTH-1:0]     old_index;

  assign sign_in = record_odd ? record_odd_in : record_even_in;
  assign head_in = record_odd ? record_even_in : record_odd_in;
  assign old_min1 = head_active[RECORD_MIN1_PLANE +: MAGNITUDE_WIDTH];
  assign old_min2 = head_active[RECORD_MIN2_PLANE +: MAGNITUDE_WIDTH];
  assign old_index = head_active[RECORD_INDEX_PLANE +: INDEX_WIDTH];

  always_ff @(posedge sign_clk) begin
    if (plane[5]) begin
      old_sign <= sign_in;
    end
  end

  // SUBTRACT
  logic [MAGNITUDE_WIDTH-1:0] old_magnitude;
  logic                       old_magnitude_bit;
  logic                       subtract_invert;
  logic                       subtract_operand;
  logic                       subtract_carry_in;
  logic                       subtract_sum;
  logic                       subtract_carry_out;
  logic                       subtract_carry;
  logic                       subtract_top_sum;
  logic                       subtract_top_carry;
  logic                       subtract_overflow;
  logic [POSTERIOR_WIDTH-1:0] q_value;
  logic [POSTERIOR_WIDTH-1:0] q_shift;               // sign at bit 0, then bits 0..4

  always_comb begin
    if (first_iteration) begin
      old_magnitude = '0;
    end else if (subtract_slot == old_index) begin
      old_magnitude = old_min2;
    end else begin
      old_magnitude = old_min1;
    end
  end

  assign old_magnitude_bit = |(plane[3:0] & old_magnitude);
  assign subtract_invert = !first_iteration && !old_sign;
  assign subtract_operand = old_magnitude_bit ^ subtract_invert;
  assign subtract_carry_in = plane[0] ? subtract_invert : subtract_carry;
  assign subtract_sum = posterior_in ^ subtract_operand ^ subtract_carry_in;
  assign subtract_carry_out = (posterior_in & subtract_operand) | (subtract_carry_in & (posterior_in ^ subtract_operand));

  // The sign plane is added apart, with the magnitude bit known to be 0, so that the saturation
  // starts from registers and not from the plane strobes.
  assign subtract_top_sum = posterior_in ^ subtract_invert ^ subtract_carry;
  assign subtract_top_carry = (posterior_in & subtract_invert) | (subtract_carry & (posterior_in ^ subtract_invert));
  assign subtract_overflow = subtract_carry ^ subtract_top_carry;

  always_comb begin
    if (subtract_overflow) begin
      q_value = posterior_in ? 6'b100000 : 6'b011111;
    end else begin
      q_value = {subtract_top_sum, q_shift[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    subtract_carry <= subtract_carry_out;
    if (plane[5]) begin
      q_shift <= {q_value[4:0], q_value[5]};
    end else begin
      q_shift <= {subtract_sum, q_shift[5:1]};
    end
  end

  assign fifo_write_bit = q_shift[0];

  // MAGNITUDE
  logic                       q_sign;
  logic [4:0]                 q_bits;
  logic [MAGNITUDE_WIDTH-1:0] q_magnitude;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;

  assign q_sign = q_shift[0];
  assign q_bits = q_shift[5:1];

  always_comb begin
    if (!q_sign) begin
      q_magnitude = q_bits[4] ? 4'(MAGNITUDE_MAX) : q_bits[3:0];
    end else if (!q_bits[4] || q_bits[3:0] == '0) begin
      q_magnitude = 4'(MAGNITUDE_MAX);
    end else begin
      q_magnitude = ~q_bits[3:0] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (plane[0]) begin
      magnitude <= q_magnitude;
    end
  end

  // TWO-MINIMUM SEARCH
  // Bit 3 is compared straight from the Q register, so the search of slot k ends at 6k + 13
  // and the record of the layer is complete when the boundary strobe comes.
  logic                       search_bit;
  logic                       min1_bit;
  logic                       min2_bit;
  logic                       decided1;
  logic                       less1;
  logic                       decided2;
  logic                       less2;
  logic                       decided1_next;
  logic                       less1_next;
  logic                       decided2_next;
  logic                       less2_next;
  logic                       less1_final;
  logic                       less2_final;
  logic [MAGNITUDE_WIDTH-1:0] min1;
  logic [MAGNITUDE_WIDTH-1:0] min2;
  logic [INDEX_WIDTH-1:0]     index;
  logic                       sign_product;

  assign search_bit = plane[0] ? q_magnitude[3] : |(plane[3:1] & {magnitude[0], magnitude[1], magnitude[2]});
  assign min1_bit = |(plane[3:0] & {min1[0], min1[1], min1[2], min1[3]});
  assign min2_bit = |(plane[3:0] & {min2[0], min2[1], min2[2], min2[3]});
  assign less1_next = (!plane[0] && less1) || ((plane[0] || !decided1) && !search_bit && min1_bit);
  assign decided1_next = (!plane[0] && decided1) || (search_bit != min1_bit);
  assign less2_next = (!plane[0] && less2) || ((plane[0] || !decided2) && !search_bit && min2_bit);
  assign decided2_next = (!plane[0] && decided2) || (search_bit != min2_bit);

  // The last bit is compared again from registers alone for the update.
  assign less1_final = less1 || (!decided1 && !magnitude[0] && min1[0]);
  assign less2_final = less2 || (!decided2 && !magnitude[0] && min2[0]);

  always_ff @(posedge clk) begin
    decided1 <= decided1_next;
    less1 <= less1_next;
    decided2 <= decided2_next;
    less2 <= less2_next;
  end

  // RECORD OF THE LAYER
  logic [MAGNITUDE_WIDTH-1:0] min1_offset;
  logic [MAGNITUDE_WIDTH-1:0] min2_offset;
  logic [MAGNITUDE_WIDTH-1:0] new_min1;
  logic [MAGNITUDE_WIDTH-1:0] new_min2;
  logic [INDEX_WIDTH-1:0]     new_index;
  logic                       new_sign_product;

  assign min1_offset = min1 > 4'(MESSAGE_OFFSET) ? min1 - 4'(MESSAGE_OFFSET) : '0;
  assign min2_offset = min2 > 4'(MESSAGE_OFFSET) ? min2 - 4'(MESSAGE_OFFSET) : '0;

  always_ff @(posedge clk) begin
    if (boundary) begin
      min1 <= 4'(MAGNITUDE_MAX);
      min2 <= 4'(MAGNITUDE_MAX);
      index <= '0;
      sign_product <= 1'b0;
    end else if (search_valid) begin
      if (plane[0]) begin
        sign_product <= sign_product ^ q_sign;
      end
      if (plane[3]) begin
        if (less1_final) begin
          min2 <= min1;
          min1 <= magnitude;
          index <= search_slot;
        end else if (less2_final) begin
          min2 <= magnitude;
        end
      end
    end
  end

  always_ff @(posedge record_clk) begin
    if (boundary) begin
      new_min1 <= min1_offset;
      new_min2 <= min2_offset;
      new_index <= index;
      new_sign_product <= sign_product;
      head_active <= head_shadow;
    end
  end

  always_ff @(posedge head_clk) begin
    if (boundary) begin
      head_shadow[RECORD_MIN1_PLANE +: MAGNITUDE_WIDTH] <= min1_offset;
      head_shadow[RECORD_MIN2_PLANE +: MAGNITUDE_WIDTH] <= min2_offset;
      head_shadow[RECORD_INDEX_PLANE +: INDEX_WIDTH] <= index;
    end else if (head_shift) begin
      head_shadow <= {head_in, head_shadow[HEAD_BITS-1:1]};
    end
  end

  // ADD
  logic [MAGNITUDE_WIDTH-1:0] add_magnitude;
  logic                       add_magnitude_bit;
  logic                       q_sign_hold;
  logic                       message_sign;
  logic                       add_operand;
  logic                       add_carry_in;
  logic                       add_sum;
  logic                       add_carry_out;
  logic                       add_carry;
  logic                       last_sum;
  logic                       last_carry;
  logic                       top_sum;
  logic                       top_carry_out;
  logic                       add_overflow;
  logic [POSTERIOR_WIDTH-1:0] p_value;
  logic [POSTERIOR_WIDTH-1:0] p_shift;               // bit 0 leaves first

  assign add_magnitude = add_slot == new_index ? new_min2 : new_min1;
  assign add_magnitude_bit = |({plane[2:0], plane[5]} & add_magnitude);
  assign add_operand = add_magnitude_bit ^ message_sign;
  assign add_carry_in = plane[5] ? message_sign : add_carry;
  assign add_sum = fifo_in ^ add_operand ^ add_carry_in;
  assign add_carry_out = (fifo_in & add_operand) | (add_carry_in & (fifo_in ^ add_operand));

  // Bits 4 and 5 of the sum are formed apart, with the magnitude bit known to be 0, so that the
  // saturation and the flip test start from registers.
  assign last_sum = fifo_in ^ message_sign ^ add_carry;
  assign last_carry = (fifo_in & message_sign) | (add_carry & (fifo_in ^ message_sign));
  assign top_sum = q_sign_hold ^ message_sign ^ last_carry;
  assign top_carry_out = (q_sign_hold & message_sign) | (last_carry & (q_sign_hold ^ message_sign));
  assign add_overflow = last_carry ^ top_carry_out;

  always_comb begin
    if (add_overflow) begin
      p_value = q_sign_hold ? 6'b100000 : 6'b011111;
    end else begin
      p_value = {top_sum, last_sum, p_shift[5:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (plane[4]) begin
      q_sign_hold <= fifo_in;
      message_sign <= new_sign_product ^ fifo_in;
    end
    add_carry <= add_carry_out;
    if (plane[3]) begin
      p_shift <= p_value;
    end else begin
      p_shift <= {add_sum, p_shift[5:1]};
    end
  end

  // WRITE-BACK
  // The extra register makes the write delay a whole number of slots.
  logic pad;

  always_ff @(posedge clk) begin
    pad <= p_shift[0];
  end

  assign posterior_write_bit = pad;
  assign record_write_bit = head_write ? head_shadow[0] : message_sign;

  // PARITY AND FLIPS
  logic [SIGN_DELAY-1:0] old_signs;
  logic                  parity;
  logic                  parity_hold;
  logic                  flip;

  always_ff @(posedge sign_clk) begin
    if (plane[5]) begin
      old_signs <= {old_signs[SIGN_DELAY-2:0], posterior_in};
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      parity <= 1'b0;
      parity_hold <= parity;
      flip <= 1'b0;
    end else begin
      if (subtract_valid && plane[5]) begin
        parity <= parity ^ posterior_in;
      end
      if (add_valid && plane[3]) begin
        flip <= flip | (p_value[5] ^ old_signs[SIGN_DELAY-1]);
      end
    end
  end

  assign dirty = parity_hold || flip;

endmodule
