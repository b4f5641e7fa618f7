// S3 issue stage, the one place where the pipeline can be refused.
module coniston_issue #(
  parameter int HOST_CREDITS = 64
) (
  input  logic         clk,
  input  logic         reset_n,                 // core, synchronous, active low
  input  logic         scan_en,
  output logic         advance,                 // S0 to S3 move on

  // S2 RESULT
  input  logic         s2_valid,
  input  logic         s2_completion,
  input  logic         s2_device,
  input  logic         s2_host,
  input  logic         s2_path,
  input  logic [45:0]  s2_address,
  input  logic [11:0]  s2_line,
  input  logic [63:0]  s2_be,
  input  logic [511:0] s2_data,
  input  logic [8:0]   s2_domain,
  input  logic [15:0]  s2_stag,
  input  logic         s2_cf,
  input  logic         s2_invalid_class,
  input  logic         s2_range_error,

  // S3 BEAT AND ITS DOMAIN STATE
  output logic         s3_valid,
  output logic [8:0]   s3_domain,
  output logic         s3_completion,
  output logic         s3_device,
  output logic         s3_host,
  output logic         s3_path,
  output logic         s3_cf,
  output logic [11:0]  s3_line,
  output logic [8:0]   s3_tag,
  input  logic [2:0]   s3_touched,
  input  logic [8:0]   s3_last_tag0,
  input  logic [8:0]   s3_last_tag1,

  // HOST CREDITS
  input  logic [1:0]   hst_credit,
  output logic [6:0]   credits0,
  output logic [6:0]   credits1,
  output logic         credit_overflow,         // pulse: a return above HOST_CREDITS was dropped

  // TRACKERS
  input  logic [1:0]   tracker_space,
  input  logic [1:0]   tracker_refuse,
  input  logic [8:0]   tail0,
  input  logic [8:0]   tail1,
  output logic [1:0]   allocate,
  output logic [8:0]   allocate_domain0,
  output logic [8:0]   allocate_domain1,
  output logic [24:0]  allocate_address0,
  output logic [24:0]  allocate_address1,

  // COMPLETION GATE
  input  logic         gate_space,
  input  logic         gate_force_slot,
  input  logic         gate_read_first,
  input  logic         release_ready,
  input  logic [24:0]  release_line,            // release_address[24:0]
  input  logic [8:0]   release_domain,
  output logic         release_take,
  output logic         enqueue,
  output logic [511:0] enqueue_data,
  output logic [63:0]  enqueue_be,
  output logic [45:0]  enqueue_address,
  output logic [15:0]  enqueue_stag,
  output logic [8:0]   enqueue_domain,
  output logic [2:0]   enqueue_touched,
  output logic [8:0]   enqueue_tag0,
  output logic [8:0]   enqueue_tag1,
  output logic [6:0]   enqueue_flush,

  // DEVICE QUEUE
  input  logic         devq_space,
  input  logic         devq_rate_ok,
  input  logic [6:0]   flush_issued,
  output logic         push,
  output logic         push_flush,
  output logic [45:0]  push_address,
  output logic [63:0]  push_be,
  output logic [511:0] push_data,

  // HOST OUTPUT
  output logic         send_write,
  output logic         send_release,
  output logic [7:0]   send_tag,
  output logic         write_path,
  output logic [45:0]  write_address,
  output logic [63:0]  write_be,
  output logic [511:0] write_data,
  output logic [15:0]  write_stag,

  // EVENTS
  output logic         invalid_class_event,
  output logic         range_error_event
);

  logic [45:0]  s3_address;
  logic [63:0]  s3_be;
  logic [511:0] s3_data;
  logic [15:0]  s3_stag;
  logic         s3_invalid_class;
  logic         s3_range_error;
  logic         s3_clk;

  logic [1:0]   credit_return;
  logic [6:0]   credit_count [2];
  logic [1:0]   credit_ok;
  logic [1:0]   overflow;
  logic [1:0]   path_ok;
  logic         host_go;
  logic         device_go;
  logic         completion_go;
  logic         refuse;
  logic         issue;
  logic         host_issue;
  logic         needs_flush;

  // S3 REGISTER
  coniston_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_completion <= 1'b0;
      s3_device <= 1'b0;
      s3_host <= 1'b0;
      s3_path <= 1'b0;
      s3_address <= '0;
      s3_line <= '0;
      s3_be <= '0;
      s3_data <= '0;
      s3_domain <= '0;
      s3_stag <= '0;
      s3_cf <= 1'b0;
      s3_invalid_class <= 1'b0;
      s3_range_error <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_completion <= s2_completion;
      s3_device <= s2_device;
      s3_host <= s2_host;
      s3_path <= s2_path;
      s3_address <= s2_address;
      s3_line <= s2_line;
      s3_be <= s2_be;
      s3_data <= s2_data;
      s3_domain <= s2_domain;
      s3_stag <= s2_stag;
      s3_cf <= s2_cf;
      s3_invalid_class <= s2_invalid_class;
      s3_range_error <= s2_range_error;
    end
  end

  // REFUSAL
  // Every term is a register or one gate from one, because advance drives the stage gates of S0 to S3.
  assign path_ok = credit_ok & tracker_space & ~tracker_refuse;
  assign host_go = path_ok[s3_path] && !(gate_force_slot && path_ok[0]);
  assign device_go = devq_space && devq_rate_ok;
  assign needs_flush = s3_touched[2];
  assign completion_go = gate_space && !gate_read_first && (devq_space || !needs_flush);

  assign refuse = s3_valid && ((s3_host && !host_go) || (s3_device && !device_go) || (s3_completion && !completion_go));
  assign advance = !refuse;
  assign issue = s3_valid && !refuse;

  // Beat kinds exclude each other, so the tag allocation waits only for host_go
  assign host_issue = s3_valid && s3_host && host_go;

  // RELEASE SLOT
  // A ready completion goes out in any cycle that S3 leaves the host port free, with its own path-0 tag and credit.
  assign release_take = release_ready && path_ok[0] && !host_issue;

  // TAGS AND TRACKERS
  assign s3_tag = s3_path ? tail1 : tail0;
  assign allocate[0] = (host_issue && !s3_path) || release_take;
  assign allocate[1] = host_issue && s3_path;
  assign allocate_domain0 = release_take ? release_domain : s3_domain;
  assign allocate_domain1 = s3_domain;
  assign allocate_address0 = release_take ? release_line : s3_address[24:0];
  assign allocate_address1 = s3_address[24:0];

  // HOST CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= hst_credit;
    end
  end

  // The counter's next values are prepared from flops, so the late allocate only selects among them
  for (genvar p = 0; p < 2; p++) begin : credit
    logic [6:0] count_up;
    logic [6:0] count_down;
    logic       count_full;

    assign count_up = credit_count[p] + 7'd1;
    assign count_down = credit_count[p] - 7'd1;
    assign count_full = credit_count[p] == 7'(HOST_CREDITS);
    assign overflow[p] = credit_return[p] && !allocate[p] && count_full;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[p] <= 7'(HOST_CREDITS);
        credit_ok[p] <= 1'b1;
      end else if (allocate[p] && !credit_return[p]) begin
        credit_count[p] <= count_down;
        credit_ok[p] <= credit_count[p] != 7'd1;
      end else if (!allocate[p] && credit_return[p] && !count_full) begin
        credit_count[p] <= count_up;
        credit_ok[p] <= 1'b1;
      end
    end
  end

  assign credit_overflow = |overflow;
  assign credits0 = credit_count[0];
  assign credits1 = credit_count[1];

  // COMPLETION GATE
  assign enqueue = issue && s3_completion;
  assign enqueue_data = s3_data;
  assign enqueue_be = s3_be;
  assign enqueue_address = s3_address;
  assign enqueue_stag = s3_stag;
  assign enqueue_domain = s3_domain;
  assign enqueue_touched = s3_touched;
  assign enqueue_tag0 = s3_last_tag0;
  assign enqueue_tag1 = s3_last_tag1;
  assign enqueue_flush = flush_issued;

  // DEVICE QUEUE
  assign push = issue && (s3_device || (s3_completion && needs_flush));
  assign push_flush = s3_completion;
  assign push_address = s3_address;
  assign push_be = s3_be;
  assign push_data = s3_data;

  // HOST OUTPUT
  assign send_write = host_issue;
  assign send_release = release_take;
  assign send_tag = (release_take || !s3_path) ? tail0[7:0] : tail1[7:0];
  assign write_path = s3_path;
  assign write_address = s3_address;
  assign write_be = s3_be;
  assign write_data = s3_data;
  assign write_stag = s3_stag;

  // EVENTS
  assign invalid_class_event = issue && s3_invalid_class;
  assign range_error_event = issue && s3_range_error;

endmodule
