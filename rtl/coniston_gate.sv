// Completion gate that releases completion entries in arrival order.
module coniston_gate (
  input  logic         clk,
  input  logic         rst_n,            // synchronous, active low
  input  logic         scan_en,

  // ENQUEUE
  output logic         space,            // fewer than 64 entries
  input  logic         enqueue,
  input  logic [511:0] enqueue_data,
  input  logic [63:0]  enqueue_be,
  input  logic [45:0]  enqueue_address,
  input  logic [15:0]  enqueue_stag,
  input  logic [8:0]   enqueue_domain,   // folded
  input  logic [2:0]   enqueue_touched,  // path 0, path 1, device
  input  logic [8:0]   enqueue_tag0,
  input  logic [8:0]   enqueue_tag1,
  input  logic [6:0]   enqueue_flush,    // sequence number of the flush read enqueued with this entry
  output logic         ragged,           // pulse: enqueue_be has a partly enabled quarter

  // HEAD STATUS
  output logic [8:0]   required_tag0,    // to the query of tracker 0
  output logic [8:0]   required_tag1,    // to the query of tracker 1
  input  logic         passed0,
  input  logic         passed1,
  output logic [8:0]   next_tag0,        // entry behind the head, else the entry written, to the second queries
  output logic [8:0]   next_tag1,
  input  logic         next_passed0,
  input  logic         next_passed1,
  input  logic [6:0]   flush_issued,
  input  logic [6:0]   flush_answered,

  // RELEASE
  output logic         release_ready,
  input  logic         release_take,     // only while release_ready
  output logic [511:0] release_data,
  output logic [63:0]  release_be,       // quarter mask expanded
  output logic [45:0]  release_address,
  output logic [15:0]  release_stag,
  output logic [8:0]   release_domain,
  output logic         force_slot,       // refuse S3 for one cycle to give the ready release a slot
  output logic         read_first,       // refuse a completion entry at S3 so the macros can read
  output logic [6:0]   occupancy
);

  localparam int SIDE = 75;               // address, steering tag, domain, quarter mask
  localparam int SLOT = 6 + 28 + SIDE;    // macro index, required watermarks, sideband

  logic [5:0]      write_index;
  logic [5:0]      fetch_index;
  logic [63:0]     fetch_select;          // one-hot copy of fetch_index
  logic [6:0]      stored;                // entries in the macros and not yet in the front slots
  logic            reading;               // required-macro read of the entry at read_address this cycle
  logic            read_pending;          // that entry on the macro outputs this cycle
  logic [5:0]      read_address;          // fetch_index, or the entry after it while a read lands
  logic [63:0]     read_select;
  logic            read_taken;            // and a front register takes it
  logic            release_ready_next;
  logic [5:0]      read_index;
  logic            data_read;             // data-macro read for the head or the entry behind it
  logic [5:0]      data_index;
  logic            data_pending;          // that data on the macro outputs this cycle
  logic [5:0]      data_pending_index;
  logic            data_enable;
  logic [5:0]      data_address;
  logic            bypass;                // entry written this cycle goes straight to a front slot
  logic [6:0]      stored_next;
  logic            head_valid_next;
  logic            next_valid_next;
  logic            required_enable;
  logic [5:0]      required_address;
  logic [3:0]      quarter_full;
  logic [3:0]      quarter_any;
  logic [27:0]     required_write;
  logic [255:0]    data_low;
  logic [255:0]    data_high;
  logic [27:0]     required_read;
  logic [SIDE-1:0] entry_side [64];
  logic [SIDE-1:0] fetch_side;
  logic [SIDE-1:0] read_side;             // sideband of the entry on the macro outputs
  logic [SLOT-1:0] enqueue_slot;
  logic [SLOT-1:0] read_slot;
  logic [6:0]      occupancy_up;
  logic [6:0]      occupancy_down;
  logic [6:0]      occupancy_next;
  logic            crowded;               // 48 entries or more
  logic            crowded_next;
  logic            space_next;
  logic [7:0]      wait_count;
  logic            waited;

  // FRONT SLOTS
  logic            head_valid;
  logic            head_stays;
  logic            head_load;
  logic            head_clk;
  logic [SLOT-1:0] head_slot;
  logic [SLOT-1:0] head_slot_next;
  logic [5:0]      head_index;
  logic [27:0]     head_required;         // touched[2:0], tag0, tag1, flush sequence
  logic            head_data_valid;
  logic            head_data_valid_next;
  logic            head_data_landing;     // head's data on the macro outputs
  logic            head_data_load;
  logic            head_data_clk;
  logic            head_from_enqueue;
  logic            head_bypass;           // entry written this cycle goes straight to the head
  logic            enqueue_ok;            // its conditions hold as it is written
  logic [511:0]    head_data;
  logic [3:0]      head_quarters;
  logic            head_sticky0;
  logic            head_sticky1;
  logic            head_ok;
  logic            next_valid;
  logic            next_load;
  logic            next_clk;
  logic [SLOT-1:0] next_slot;
  logic [SLOT-1:0] next_slot_next;
  logic [5:0]      next_index;
  logic [27:0]     next_required;
  logic            next_data_landing;     // data of the entry behind the head on the macro outputs
  logic            read_data_landing;     // data of the entry on the required-macro outputs
  logic            next_sticky0;
  logic            next_sticky1;
  logic            next_ok;
  logic [6:0]      flush_outstanding;

  // QUARTER MASK
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_full[q] = &enqueue_be[16*q +: 16];
      quarter_any[q] = |enqueue_be[16*q +: 16];
    end
  end

  assign ragged = enqueue && |(quarter_any & ~quarter_full);

  // ENTRY SIDEBAND
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic            entry_clk;
    logic            entry_enable;
    logic [SIDE-1:0] side;

    // Enable forced on in reset so the gated flops take their reset
    assign entry_enable = (enqueue && write_index == 6'(i)) || !rst_n;

    coniston_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        side <= '0;
      end else begin
        side <= {enqueue_address, enqueue_stag, enqueue_domain, quarter_full};
      end
    end

    assign entry_side[i] = side;
  end

  // The sideband of the entry read from the macros is selected with a one-hot pointer and registered
  // beside the read, so the front slots load it with the macro outputs.
  always_comb begin
    fetch_side = '0;
    for (int i = 0; i < 64; i++) begin
      fetch_side = fetch_side | (entry_side[i] & {SIDE{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_side <= '0;
    end else if (reading) begin
      read_side <= fetch_side;
    end
  end

  // ENTRY MEMORIES
  // Every entry is written to all three macros. The required-watermark macro reads an entry that missed the
  // front registers in any cycle without an entry write while a front register is free, and also while
  // both are taken and the head is ready, so that the entry lands as the head leaves. The entry leaves the
  // macro queue only when a front register takes it as it lands. While a read lands, the next read is of
  // the entry after it, and it counts only if the landing entry is taken, so the macros can read on
  // consecutive clocks without waiting for the late release_take. When a read has waited behind an entry
  // write, read_first refuses the next completion entry at S3, so a queue in the macros moves up even
  // while entries are written on every clock.
  assign read_address = read_pending ? fetch_index + 6'd1 : fetch_index;
  assign read_select = read_pending ? {fetch_select[62:0], fetch_select[63]} : fetch_select;
  assign reading = !enqueue && stored > 7'(read_pending) && (!(head_valid && next_valid) || release_ready);
  assign read_taken = read_pending && !(head_stays && next_valid);
  assign required_enable = enqueue || reading;
  assign required_address = enqueue ? write_index : read_address;
  assign required_write = {enqueue_touched, enqueue_tag0, enqueue_tag1, enqueue_flush};

  // The front registers keep the CQE data of the head only. In a cycle without an entry write the data
  // macros read the head's data if it is missing and not landing, else the data of the entry behind the
  // head, so that it lands in the cycle in which the head may be released, else that of the entry landing
  // from the required-watermark macro, else that of the entry read from it in this cycle.
  assign data_read = !enqueue && (head_valid && !head_data_valid && !head_data_landing || next_valid || read_pending || reading);

  always_comb begin
    if (head_valid && !head_data_valid && !head_data_landing) begin
      data_index = head_index;
    end else if (next_valid) begin
      data_index = next_index;
    end else if (read_pending) begin
      data_index = read_index;
    end else begin
      data_index = read_address;
    end
  end
  assign data_enable = enqueue || data_read;
  assign data_address = enqueue ? write_index : data_index;

  coniston_ram_64x256 u_data_low (
    .clk        (clk),
    .enable     (data_enable),
    .write      (enqueue),
    .address    (data_address),
    .write_data (enqueue_data[255:0]),
    .read_data  (data_low)
  );

  coniston_ram_64x256 u_data_high (
    .clk        (clk),
    .enable     (data_enable),
    .write      (enqueue),
    .address    (data_address),
    .write_data (enqueue_data[511:256]),
    .read_data  (data_high)
  );

  coniston_ram_64x28 u_required (
    .clk        (clk),
    .enable     (required_enable),
    .write      (enqueue),
    .address    (required_address),
    .write_data (required_write),
    .read_data  (required_read)
  );

  // FRONT FILL
  // The head and the entry behind it are held in registers without their data. They fill in order from the
  // slot that stays, the entry behind the head, the entry on the required-macro outputs, and the entry
  // written this cycle, which bypasses the macros when nothing older waits in them and a slot is free.
  assign enqueue_slot = {write_index, required_write, enqueue_address, enqueue_stag, enqueue_domain, quarter_full};
  assign read_slot = {read_index, required_read, read_side};

  assign head_stays = head_valid && !release_take;
  // A bypass waits while a read lands, so the next slot's data select comes from flops alone
  assign bypass = enqueue && stored == 7'd0 && !read_pending && !(head_stays && next_valid);
  assign head_load = !head_stays && (next_valid || read_pending || bypass);
  assign next_load = (head_stays || next_valid) ? (read_pending || bypass) && !(head_stays && next_valid)
                                                : read_pending && bypass;

  always_comb begin
    if (next_valid) begin
      head_slot_next = next_slot;
    end else if (read_pending) begin
      head_slot_next = read_slot;
    end else begin
      head_slot_next = enqueue_slot;
    end
  end

  assign next_slot_next = read_pending ? read_slot : enqueue_slot;

  coniston_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  coniston_clock_gate u_next_clock_gate (
    .clk         (clk),
    .enable      (next_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_slot <= '0;
    end else begin
      head_slot <= head_slot_next;
    end
  end

  always_ff @(posedge next_clk) begin
    if (!rst_n) begin
      next_slot <= '0;
    end else begin
      next_slot <= next_slot_next;
    end
  end

  assign {head_index, head_required, release_address, release_stag, release_domain, head_quarters} = head_slot;
  assign next_index = next_slot[SLOT-1 -: 6];
  assign next_required = next_slot[SIDE +: 28];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      release_be[16*q +: 16] = {16{head_quarters[q]}};
    end
  end

  // HEAD DATA
  // A head that comes from the entry behind it takes the data landing for that entry, and one that
  // bypasses the macros takes the written data. A head still without data takes it when its own read lands.
  assign head_data_landing = data_pending && data_pending_index == head_index;
  assign next_data_landing = data_pending && data_pending_index == next_index;
  assign head_from_enqueue = !next_valid && !read_pending;
  assign read_data_landing = data_pending && data_pending_index == read_index;

  always_comb begin
    if (head_load) begin
      head_data_valid_next = next_valid ? next_data_landing : read_pending ? read_data_landing : 1'b1;
    end else begin
      head_data_valid_next = head_stays && (head_data_valid || head_data_landing);
    end
  end

  assign head_data_load = head_load ? (next_valid ? next_data_landing : read_pending ? read_data_landing : 1'b1)
                                    : head_stays && !head_data_valid && head_data_landing;

  coniston_clock_gate u_head_data_clock_gate (
    .clk         (clk),
    .enable      (head_data_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_load && head_from_enqueue) begin
      head_data <= enqueue_data;
    end else begin
      head_data <= {data_high, data_low};
    end
  end

  assign release_data = head_data;

  // POINTERS AND OCCUPANCY
  // The next count and both flags are prepared from the flop, so the late release_take only selects
  assign occupancy_up = occupancy + 7'd1;
  assign occupancy_down = occupancy - 7'd1;

  always_comb begin
    case ({enqueue, release_take})
      2'b10: begin
        occupancy_next = occupancy_up;
        crowded_next = occupancy >= 7'd47;
        space_next = occupancy < 7'd63;
      end
      2'b01: begin
        occupancy_next = occupancy_down;
        crowded_next = occupancy >= 7'd49;
        space_next = 1'b1;
      end
      default: begin
        occupancy_next = occupancy;
        crowded_next = occupancy >= 7'd48;
        space_next = occupancy < 7'd64;
      end
    endcase
  end

  assign stored_next = stored + 7'(enqueue && !bypass) - 7'(read_taken);
  assign head_valid_next = head_stays || next_valid || read_pending || bypass;
  assign next_valid_next = 3'(head_stays) + 3'(next_valid) + 3'(read_pending) + 3'(bypass) >= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      fetch_index <= '0;
      fetch_select <= 64'd1;
      stored <= '0;
      read_first <= 1'b0;
      occupancy <= '0;
      crowded <= 1'b0;
      space <= 1'b1;
      read_pending <= 1'b0;
      read_index <= '0;
      data_pending <= 1'b0;
      data_pending_index <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_data_valid <= 1'b0;
    end else begin
      if (enqueue) begin
        write_index <= write_index + 6'd1;
      end
      if (read_taken || bypass) begin
        fetch_index <= fetch_index + 6'd1;
        fetch_select <= {fetch_select[62:0], fetch_select[63]};
      end
      stored <= stored_next;
      read_first <= enqueue && (stored_next != 7'd0 && (!(head_valid_next && next_valid_next) || release_ready_next)
                                || head_valid_next && !head_data_valid_next);
      occupancy <= occupancy_next;
      crowded <= crowded_next;
      space <= space_next;
      read_pending <= reading && (!read_pending || read_taken);
      read_index <= read_address;
      data_pending <= data_read;
      data_pending_index <= data_index;
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
      head_data_valid <= head_data_valid_next;
    end
  end

  // RELEASE CONDITION
  // Both front slots are judged in every clock, so an entry is judged from the clock after it enters
  // a slot, and the entry behind a release is ready in the next clock if its CQE lands then. A passed
  // path stays passed for its entry, because its tag can come round into the window again.
  assign required_tag0 = head_required[24:16];
  assign required_tag1 = head_required[15:7];
  assign flush_outstanding = flush_issued - flush_answered;

  // With no entry behind the head, the second queries judge the entry being written, so one that
  // bypasses into the head with its CQE is ready at once. Its flush read is pushed in the same cycle,
  // so an entry that touched the device waits in the head.
  assign next_tag0 = next_valid ? next_required[24:16] : enqueue_tag0;
  assign next_tag1 = next_valid ? next_required[15:7] : enqueue_tag1;
  assign head_bypass = head_load && head_from_enqueue;
  assign enqueue_ok = !enqueue_touched[2] && (!enqueue_touched[0] || next_passed0)
                   && (!enqueue_touched[1] || next_passed1);

  always_comb begin
    if (head_stays) begin
      release_ready_next = head_ok && head_data_valid_next;
    end else if (next_valid) begin
      release_ready_next = next_ok && head_data_valid_next;
    end else begin
      release_ready_next = head_bypass && enqueue_ok;
    end
  end

  assign head_ok = (!head_required[25] || head_sticky0 || passed0)
                && (!head_required[26] || head_sticky1 || passed1)
                && (!head_required[27] || 7'(head_required[6:0] - flush_answered) >= flush_outstanding);
  assign next_ok = (!next_required[25] || next_sticky0 || next_passed0)
                && (!next_required[26] || next_sticky1 || next_passed1)
                && (!next_required[27] || 7'(next_required[6:0] - flush_answered) >= flush_outstanding);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sticky0 <= 1'b0;
      head_sticky1 <= 1'b0;
      next_sticky0 <= 1'b0;
      next_sticky1 <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      release_ready <= release_ready_next;
      if (head_stays) begin
        head_sticky0 <= head_sticky0 || passed0;
        head_sticky1 <= head_sticky1 || passed1;
      end else begin
        head_sticky0 <= next_valid && next_sticky0 || (next_valid || head_bypass) && next_passed0;
        head_sticky1 <= next_valid && next_sticky1 || (next_valid || head_bypass) && next_passed1;
      end
      next_sticky0 <= next_valid && !next_load && head_stays && (next_sticky0 || next_passed0);
      next_sticky1 <= next_valid && !next_load && head_stays && (next_sticky1 || next_passed1);
    end
  end

  // FORCED SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      waited <= 1'b0;
    end else if (!release_ready || release_take) begin
      wait_count <= '0;
      waited <= 1'b0;
    end else begin
      wait_count <= wait_count + 8'd1;
      if (wait_count == 8'd255) begin
        waited <= 1'b1;
      end
    end
  end

  assign force_slot = release_ready && (crowded || waited);

endmodule
