// Outstanding-write tracker of one host path.
module coniston_tracker (
  input  logic        clk,
  input  logic        rst_n,             // synchronous, active low

  // ALLOCATION
  output logic        space,             // fewer than 256 tags outstanding
  output logic        refuse,            // error read holds the macro this cycle: allocate nothing on this path
  input  logic        allocate,
  input  logic [8:0]  allocate_domain,
  input  logic [24:0] allocate_address,  // line address bits 24:0
  output logic [8:0]  tail,              // tag of the next allocation (index and phase)

  // ACKNOWLEDGEMENT
  input  logic        ack_valid,         // straight from the port, registered here
  input  logic [7:0]  ack_tag,
  input  logic        ack_err,
  output logic        ack_dropped,       // pulse: tag outside the window or already acknowledged

  // WATERMARK
  output logic [8:0]  watermark,
  input  logic [8:0]  query_tag,         // head of the gate
  output logic        query_passed,      // query_tag lies outside watermark..tail
  input  logic [8:0]  next_tag,          // entry behind the head
  output logic        next_passed,

  // ERROR CAPTURE
  input  logic        capture_allow,     // no capture held or pending on either path, and path 0 not taking this cycle
  input  logic        capture_clear,
  output logic        capture_take,      // pulse: this path starts a capture
  output logic        capture_busy,      // capture pending or held
  output logic        capture_valid,
  output logic [7:0]  capture_tag,       // capture fields read zero while capture_valid is low
  output logic [8:0]  capture_domain,
  output logic [24:0] capture_address,
  output logic        error_counted      // pulse: accepted error acknowledgement that was not captured
);

  logic         ack_valid_q;
  logic [7:0]   ack_tag_q;
  logic         ack_err_q;
  logic [255:0] acked;                   // one bit per tag index
  logic [8:0]   count;                   // tags outstanding, 0 to 256
  logic [255:0] tail_select;             // one-hot copy of tail[7:0]
  logic [63:0]  group;                   // one-hot copy of watermark[7:2]
  logic [3:0]   group_bits;
  logic [3:0]   next_group_bits;
  logic [7:0]   window_pair;
  logic [3:0]   window;
  logic [3:0]   window_limit;
  logic [3:0]   retire_bits;
  logic [2:0]   retire;
  logic [3:0]   rest_of_group;           // group bits at and above the watermark
  logic         group_carry;
  logic [8:0]   count_plus;
  logic [8:0]   count_minus [5];
  logic [8:0]   count_retired;
  logic [8:0]   count_allocated;
  logic [8:0]   count_next;
  logic [7:0]   ack_offset;
  logic         ack_inside;
  logic         ack_seen;
  logic         accept;
  logic         error_accept;
  logic [255:0] set_bits;
  logic [255:0] clear_bits;
  logic [8:0]   query_offset;
  logic [8:0]   next_offset;
  logic         reading;                 // error read on the macro this cycle
  logic [7:0]   read_tag;
  logic         landing;                 // error read data on read_data this cycle
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [33:0]  ram_write_data;
  logic [33:0]  read_data;

  // ACKNOWLEDGEMENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_tag_q <= '0;
      ack_err_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_tag_q <= ack_tag;
      ack_err_q <= ack_err;
    end
  end

  // ACCEPTANCE
  assign ack_offset = ack_tag_q - watermark[7:0];
  assign ack_inside = {1'b0, ack_offset} < count;
  assign ack_seen = acked[ack_tag_q];
  assign accept = ack_valid_q && ack_inside && !ack_seen;
  assign ack_dropped = ack_valid_q && !accept;

  // Setting a bit that is already set changes nothing, so the 256:1 lookup stays off the bit update
  assign set_bits = ack_valid_q && ack_inside ? (256'd1 << ack_tag_q) : '0;
  assign clear_bits = tail_select & {256{allocate}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= '0;
    end else begin
      acked <= (acked | set_bits) & ~clear_bits;
    end
  end

  // WINDOW OF FOUR
  // The watermark loop selects its group with a one-hot register, so no 256-bit shift or binary decode sits on the loop.
  always_comb begin
    group_bits = '0;
    next_group_bits = '0;
    for (int g = 0; g < 64; g++) begin
      group_bits = group_bits | (acked[4*g +: 4] & {4{group[g]}});
      next_group_bits = next_group_bits | (acked[4*((g+1)%64) +: 4] & {4{group[g]}});
    end
  end

  assign window_pair = {next_group_bits, group_bits};
  assign window = window_pair[{1'b0, watermark[1:0]} +: 4];

  // Bits beyond the tail still hold acknowledgements of the previous lap
  assign window_limit[0] = count > 9'd0;
  assign window_limit[1] = count > 9'd1;
  assign window_limit[2] = count > 9'd2;
  assign window_limit[3] = count > 9'd3;
  assign retire_bits = window & window_limit;

  always_comb begin
    if (!retire_bits[0]) begin
      retire = 3'd0;
    end else if (!retire_bits[1]) begin
      retire = 3'd1;
    end else if (!retire_bits[2]) begin
      retire = 3'd2;
    end else if (!retire_bits[3]) begin
      retire = 3'd3;
    end else begin
      retire = 3'd4;
    end
  end

  // Carry into the next group straight from the group bits, to keep it off the retire count
  assign rest_of_group = 4'b1111 << watermark[1:0];
  assign group_carry = &(group_bits | ~rest_of_group) && count > {7'd0, ~watermark[1:0]};

  // Every count the update can give is prepared from the flop, so retire and the late allocate only select
  assign count_plus = count + 9'd1;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      count_minus[k] = count - 9'(k);
    end
  end

  always_comb begin
    case (retire)
      3'd1: count_retired = count_minus[1];
      3'd2: count_retired = count_minus[2];
      3'd3: count_retired = count_minus[3];
      3'd4: count_retired = count_minus[4];
      default: count_retired = count_minus[0];
    endcase
  end

  always_comb begin
    case (retire)
      3'd1: count_allocated = count_minus[0];
      3'd2: count_allocated = count_minus[1];
      3'd3: count_allocated = count_minus[2];
      3'd4: count_allocated = count_minus[3];
      default: count_allocated = count_plus;
    endcase
  end

  assign count_next = allocate ? count_allocated : count_retired;

  // WATERMARK, TAIL AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark <= '0;
      group <= 64'd1;
      tail <= '0;
      tail_select <= 256'd1;
      count <= '0;
    end else begin
      watermark[1:0] <= watermark[1:0] + retire[1:0];
      if (group_carry) begin
        watermark[8:2] <= watermark[8:2] + 7'd1;
        group <= {group[62:0], group[63]};
      end
      if (allocate) begin
        tail <= tail + 9'd1;
        tail_select <= {tail_select[254:0], tail_select[255]};
      end
      count <= count_next;
    end
  end

  assign space = !count[8];

  // PASSED QUERY
  assign query_offset = query_tag - watermark;
  assign query_passed = query_offset >= count;
  assign next_offset = next_tag - watermark;
  assign next_passed = next_offset >= count;

  // ERROR CAPTURE
  assign error_accept = accept && ack_err_q;
  assign capture_take = error_accept && capture_allow;
  assign error_counted = error_accept && !capture_allow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      landing <= 1'b0;
      read_tag <= '0;
    end else begin
      reading <= capture_take;
      landing <= reading;
      if (capture_take) begin
        read_tag <= ack_tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_tag <= '0;
      capture_domain <= '0;
      capture_address <= '0;
    end else if (landing) begin
      capture_valid <= 1'b1;
      capture_tag <= read_tag;
      capture_domain <= read_data[33:25];
      capture_address <= read_data[24:0];
    end else if (capture_clear) begin
      capture_valid <= 1'b0;
      capture_tag <= '0;
      capture_domain <= '0;
      capture_address <= '0;
    end
  end

  assign capture_busy = reading || landing || capture_valid;
  assign refuse = reading;

  // DOMAIN AND ADDRESS MEMORY
  assign ram_enable = allocate || reading;
  assign ram_address = reading ? read_tag : tail[7:0];
  assign ram_write_data = {allocate_domain, allocate_address};

  coniston_ram_256x34 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (!reading),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

endmodule
