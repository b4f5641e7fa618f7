// Cache-injection write steerer of one host interface.
module coniston #(
  parameter int DOMAINS = 128,
  parameter int HOST_CREDITS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // RECEIVE STREAM
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_cmpl,
  input  logic [45:0]  rx_addr,
  input  logic [63:0]  rx_be,
  input  logic [511:0] rx_data,
  input  logic [8:0]   rx_domain,
  input  logic [7:0]   rx_class,
  input  logic         rx_cf,

  // HOST PORT
  output logic         hst_valid,
  output logic         hst_path,
  output logic [7:0]   hst_tag,
  output logic         hst_cmpl,
  output logic [45:0]  hst_addr,
  output logic [63:0]  hst_be,
  output logic [511:0] hst_data,
  output logic [15:0]  hst_stag,
  input  logic [1:0]   hst_credit,
  input  logic [1:0]   hst_ack_valid,
  input  logic [15:0]  hst_ack_tag,
  input  logic [1:0]   hst_ack_err,

  // DEVICE PORT
  output logic         dev_valid,
  input  logic         dev_ready,
  output logic         dev_flush,
  output logic [45:0]  dev_addr,
  output logic [63:0]  dev_be,
  output logic [511:0] dev_data,
  input  logic         dev_flush_done,

  // REGISTER PORT
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic register_reset_n;
  logic reg_reset_n;

  // PIPELINE
  logic               advance;
  logic               s0_take;
  logic               s0_valid;
  logic               s0_cmpl;
  logic [45:0]        s0_addr;
  logic [63:0]        s0_be;
  logic [511:0]       s0_data;
  logic [8:0]         s0_domain;
  logic [DOMAINS-1:0] s0_onehot;
  logic [7:0]         s0_class;
  logic               s0_cf;
  logic               s0_range_error;
  logic [8:0]         s1_domain;
  logic [8:0]         s2_domain;
  logic               s2_valid;
  logic               s2_completion;
  logic               s2_device;
  logic               s2_host;
  logic               s2_path;
  logic [45:0]        s2_address;
  logic [11:0]        s2_line;
  logic [63:0]        s2_be;
  logic [511:0]       s2_data;
  logic [15:0]        s2_stag;
  logic               s2_cf;
  logic               s2_invalid_class;
  logic               s2_range_error;
  logic               s2_end_valid;
  logic               s2_end_from_s3;
  logic [11:0]        s2_end;
  logic               s3_valid;
  logic [8:0]         s3_domain;
  logic               s3_completion;
  logic               s3_device;
  logic               s3_host;
  logic               s3_path;
  logic               s3_cf;
  logic [11:0]        s3_line;
  logic [8:0]         s3_tag;
  logic [2:0]         s3_touched;
  logic [8:0]         s3_last_tag0;
  logic [8:0]         s3_last_tag1;

  // HOST OUTPUT
  logic               send_write;
  logic               send_release;
  logic [7:0]         send_tag;
  logic               write_path;
  logic [45:0]        write_address;
  logic [63:0]        write_be;
  logic [511:0]       write_data;
  logic [15:0]        write_stag;

  // TRACKERS
  logic [1:0]         tracker_space;
  logic [1:0]         tracker_refuse;
  logic [1:0]         allocate;
  logic [8:0]         allocate_domain0;
  logic [8:0]         allocate_domain1;
  logic [24:0]        allocate_address0;
  logic [24:0]        allocate_address1;
  logic [8:0]         tail0;
  logic [8:0]         tail1;
  logic [8:0]         watermark0;
  logic [8:0]         watermark1;
  logic [1:0]         ack_dropped;
  logic [1:0]         capture_allow;
  logic               capture_clear;
  logic [1:0]         capture_take;
  logic [1:0]         capture_busy;
  logic [1:0]         capture_valid;
  logic [7:0]         capture_tag0;
  logic [7:0]         capture_tag1;
  logic [8:0]         capture_domain0;
  logic [8:0]         capture_domain1;
  logic [24:0]        capture_address0;
  logic [24:0]        capture_address1;
  logic [1:0]         error_counted;

  // COMPLETION GATE
  logic               gate_space;
  logic               gate_force_slot;
  logic               gate_read_first;
  logic               enqueue;
  logic [511:0]       enqueue_data;
  logic [63:0]        enqueue_be;
  logic [45:0]        enqueue_address;
  logic [15:0]        enqueue_stag;
  logic [8:0]         enqueue_domain;
  logic [2:0]         enqueue_touched;
  logic [8:0]         enqueue_tag0;
  logic [8:0]         enqueue_tag1;
  logic [6:0]         enqueue_flush;
  logic               ragged;
  logic [8:0]         required_tag0;
  logic [8:0]         required_tag1;
  logic               passed0;
  logic               passed1;
  logic [8:0]         next_tag0;
  logic [8:0]         next_tag1;
  logic               next_passed0;
  logic               next_passed1;
  logic               release_ready;
  logic               release_take;
  logic [511:0]       release_data;
  logic [63:0]        release_be;
  logic [45:0]        release_address;
  logic [15:0]        release_stag;
  logic [8:0]         release_domain;
  logic [6:0]         gate_occupancy;

  // DEVICE QUEUE
  logic               devq_valid;
  logic               devq_space;
  logic               devq_rate_ok;
  logic               push;
  logic               push_flush;
  logic [45:0]        push_address;
  logic [63:0]        push_be;
  logic [511:0]       push_data;
  logic [6:0]         devq_occupancy;
  logic [6:0]         flush_issued;
  logic [6:0]         flush_answered;
  logic               flush_spurious;

  // STATUS
  logic [6:0]         credits0;
  logic [6:0]         credits1;
  logic               credit_overflow;
  logic               invalid_class_event;
  logic               range_error_event;

  // CLASS TABLE ACCESS
  logic               class_write;
  logic               class_clear;
  logic [7:0]         class_index;
  logic [127:0]       class_data;
  logic               class_valid_read;

  // RESET SYNCHRONIZERS
  coniston_reset_sync u_core_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  coniston_reset_sync u_register_reset_core (
    .clk       (clk),
    .pin_rst_n (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (register_reset_n)
  );

  coniston_reset_sync u_register_reset (
    .clk       (reg_clk),
    .pin_rst_n (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_reset_n)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // S0 INTAKE
  coniston_intake #(
    .DOMAINS (DOMAINS)
  ) u_intake (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_cmpl        (rx_cmpl),
    .rx_addr        (rx_addr),
    .rx_be          (rx_be),
    .rx_data        (rx_data),
    .rx_domain      (rx_domain),
    .rx_class       (rx_class),
    .rx_cf          (rx_cf),
    .s0_take        (s0_take),
    .s0_valid       (s0_valid),
    .s0_cmpl        (s0_cmpl),
    .s0_addr        (s0_addr),
    .s0_be          (s0_be),
    .s0_data        (s0_data),
    .s0_domain      (s0_domain),
    .s0_onehot      (s0_onehot),
    .s0_class       (s0_class),
    .s0_cf          (s0_cf),
    .s0_range_error (s0_range_error)
  );

  // S1 AND S2 CLASSIFIER
  coniston_classify u_classify (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .s0_valid         (s0_valid),
    .s0_cmpl          (s0_cmpl),
    .s0_addr          (s0_addr),
    .s0_be            (s0_be),
    .s0_data          (s0_data),
    .s0_domain        (s0_domain),
    .s0_class         (s0_class),
    .s0_cf            (s0_cf),
    .s0_range_error   (s0_range_error),
    .s0_take          (s0_take),
    .class_write      (class_write),
    .class_clear      (class_clear),
    .class_index      (class_index),
    .class_data       (class_data),
    .class_valid_read (class_valid_read),
    .s2_end_valid     (s2_end_valid),
    .s2_end_from_s3   (s2_end_from_s3),
    .s2_end           (s2_end),
    .s3_line          (s3_line),
    .s1_domain        (s1_domain),
    .s2_domain        (s2_domain),
    .s2_valid         (s2_valid),
    .s2_completion    (s2_completion),
    .s2_device        (s2_device),
    .s2_host          (s2_host),
    .s2_path          (s2_path),
    .s2_address       (s2_address),
    .s2_line          (s2_line),
    .s2_be            (s2_be),
    .s2_data          (s2_data),
    .s2_stag          (s2_stag),
    .s2_cf            (s2_cf),
    .s2_invalid_class (s2_invalid_class),
    .s2_range_error   (s2_range_error)
  );

  // DOMAIN STATE
  coniston_domain_state #(
    .DOMAINS (DOMAINS)
  ) u_domain_state (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .s0_onehot      (s0_onehot),
    .s0_domain      (s0_domain),
    .s1_domain      (s1_domain),
    .s2_valid       (s2_valid),
    .s2_domain      (s2_domain),
    .s3_valid       (s3_valid),
    .s3_domain      (s3_domain),
    .s3_completion  (s3_completion),
    .s3_device      (s3_device),
    .s3_host        (s3_host),
    .s3_path        (s3_path),
    .s3_cf          (s3_cf),
    .s3_line        (s3_line),
    .s3_tag         (s3_tag),
    .s2_end_valid   (s2_end_valid),
    .s2_end_from_s3 (s2_end_from_s3),
    .s2_end         (s2_end),
    .s3_touched     (s3_touched),
    .s3_last_tag0   (s3_last_tag0),
    .s3_last_tag1   (s3_last_tag1)
  );

  // S3 ISSUE
  coniston_issue #(
    .HOST_CREDITS (HOST_CREDITS)
  ) u_issue (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .s2_valid            (s2_valid),
    .s2_completion       (s2_completion),
    .s2_device           (s2_device),
    .s2_host             (s2_host),
    .s2_path             (s2_path),
    .s2_address          (s2_address),
    .s2_line             (s2_line),
    .s2_be               (s2_be),
    .s2_data             (s2_data),
    .s2_domain           (s2_domain),
    .s2_stag             (s2_stag),
    .s2_cf               (s2_cf),
    .s2_invalid_class    (s2_invalid_class),
    .s2_range_error      (s2_range_error),
    .s3_valid            (s3_valid),
    .s3_domain           (s3_domain),
    .s3_completion       (s3_completion),
    .s3_device           (s3_device),
    .s3_host             (s3_host),
    .s3_path             (s3_path),
    .s3_cf               (s3_cf),
    .s3_line             (s3_line),
    .s3_tag              (s3_tag),
    .s3_touched          (s3_touched),
    .s3_last_tag0        (s3_last_tag0),
    .s3_last_tag1        (s3_last_tag1),
    .hst_credit          (hst_credit),
    .credits0            (credits0),
    .credits1            (credits1),
    .credit_overflow     (credit_overflow),
    .tracker_space       (tracker_space),
    .tracker_refuse      (tracker_refuse),
    .tail0               (tail0),
    .tail1               (tail1),
    .allocate            (allocate),
    .allocate_domain0    (allocate_domain0),
    .allocate_domain1    (allocate_domain1),
    .allocate_address0   (allocate_address0),
    .allocate_address1   (allocate_address1),
    .gate_space          (gate_space),
    .gate_force_slot     (gate_force_slot),
    .gate_read_first     (gate_read_first),
    .release_ready       (release_ready),
    .release_line        (release_address[24:0]),
    .release_domain      (release_domain),
    .release_take        (release_take),
    .enqueue             (enqueue),
    .enqueue_data        (enqueue_data),
    .enqueue_be          (enqueue_be),
    .enqueue_address     (enqueue_address),
    .enqueue_stag        (enqueue_stag),
    .enqueue_domain      (enqueue_domain),
    .enqueue_touched     (enqueue_touched),
    .enqueue_tag0        (enqueue_tag0),
    .enqueue_tag1        (enqueue_tag1),
    .enqueue_flush       (enqueue_flush),
    .devq_space          (devq_space),
    .devq_rate_ok        (devq_rate_ok),
    .flush_issued        (flush_issued),
    .push                (push),
    .push_flush          (push_flush),
    .push_address        (push_address),
    .push_be             (push_be),
    .push_data           (push_data),
    .send_write          (send_write),
    .send_release        (send_release),
    .send_tag            (send_tag),
    .write_path          (write_path),
    .write_address       (write_address),
    .write_be            (write_be),
    .write_data          (write_data),
    .write_stag          (write_stag),
    .invalid_class_event (invalid_class_event),
    .range_error_event   (range_error_event)
  );

  // S4 HOST OUTPUT
  coniston_host_out u_host_out (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .send_write      (send_write),
    .send_release    (send_release),
    .send_tag        (send_tag),
    .write_path      (write_path),
    .write_address   (write_address),
    .write_be        (write_be),
    .write_data      (write_data),
    .write_stag      (write_stag),
    .release_address (release_address),
    .release_be      (release_be),
    .release_data    (release_data),
    .release_stag    (release_stag),
    .hst_valid       (hst_valid),
    .hst_path        (hst_path),
    .hst_tag         (hst_tag),
    .hst_cmpl        (hst_cmpl),
    .hst_addr        (hst_addr),
    .hst_be          (hst_be),
    .hst_data        (hst_data),
    .hst_stag        (hst_stag)
  );

  // TRACKERS
  coniston_tracker u_tracker0 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .space            (tracker_space[0]),
    .refuse           (tracker_refuse[0]),
    .allocate         (allocate[0]),
    .allocate_domain  (allocate_domain0),
    .allocate_address (allocate_address0),
    .tail             (tail0),
    .ack_valid        (hst_ack_valid[0]),
    .ack_tag          (hst_ack_tag[7:0]),
    .ack_err          (hst_ack_err[0]),
    .ack_dropped      (ack_dropped[0]),
    .watermark        (watermark0),
    .query_tag        (required_tag0),
    .query_passed     (passed0),
    .next_tag         (next_tag0),
    .next_passed      (next_passed0),
    .capture_allow    (capture_allow[0]),
    .capture_clear    (capture_clear),
    .capture_take     (capture_take[0]),
    .capture_busy     (capture_busy[0]),
    .capture_valid    (capture_valid[0]),
    .capture_tag      (capture_tag0),
    .capture_domain   (capture_domain0),
    .capture_address  (capture_address0),
    .error_counted    (error_counted[0])
  );

  coniston_tracker u_tracker1 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .space            (tracker_space[1]),
    .refuse           (tracker_refuse[1]),
    .allocate         (allocate[1]),
    .allocate_domain  (allocate_domain1),
    .allocate_address (allocate_address1),
    .tail             (tail1),
    .ack_valid        (hst_ack_valid[1]),
    .ack_tag          (hst_ack_tag[15:8]),
    .ack_err          (hst_ack_err[1]),
    .ack_dropped      (ack_dropped[1]),
    .watermark        (watermark1),
    .query_tag        (required_tag1),
    .query_passed     (passed1),
    .next_tag         (next_tag1),
    .next_passed      (next_passed1),
    .capture_allow    (capture_allow[1]),
    .capture_clear    (capture_clear),
    .capture_take     (capture_take[1]),
    .capture_busy     (capture_busy[1]),
    .capture_valid    (capture_valid[1]),
    .capture_tag      (capture_tag1),
    .capture_domain   (capture_domain1),
    .capture_address  (capture_address1),
    .error_counted    (error_counted[1])
  );

  // COMPLETION GATE
  coniston_gate u_gate (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .space           (gate_space),
    .enqueue         (enqueue),
    .enqueue_data    (enqueue_data),
    .enqueue_be      (enqueue_be),
    .enqueue_address (enqueue_address),
    .enqueue_stag    (enqueue_stag),
    .enqueue_domain  (enqueue_domain),
    .enqueue_touched (enqueue_touched),
    .enqueue_tag0    (enqueue_tag0),
    .enqueue_tag1    (enqueue_tag1),
    .enqueue_flush   (enqueue_flush),
    .ragged          (ragged),
    .required_tag0   (required_tag0),
    .required_tag1   (required_tag1),
    .passed0         (passed0),
    .passed1         (passed1),
    .next_tag0       (next_tag0),
    .next_tag1       (next_tag1),
    .next_passed0    (next_passed0),
    .next_passed1    (next_passed1),
    .flush_issued    (flush_issued),
    .flush_answered  (flush_answered),
    .release_ready   (release_ready),
    .release_take    (release_take),
    .release_data    (release_data),
    .release_be      (release_be),
    .release_address (release_address),
    .release_stag    (release_stag),
    .release_domain  (release_domain),
    .force_slot      (gate_force_slot),
    .read_first      (gate_read_first),
    .occupancy       (gate_occupancy)
  );

  // DEVICE PATH
  coniston_devq u_devq (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .space          (devq_space),
    .rate_ok        (devq_rate_ok),
    .push           (push),
    .push_flush     (push_flush),
    .push_address   (push_address),
    .push_be        (push_be),
    .push_data      (push_data),
    .occupancy      (devq_occupancy),
    .dev_valid      (devq_valid),
    .dev_ready      (dev_ready),
    .dev_flush      (dev_flush),
    .dev_addr       (dev_addr),
    .dev_be         (dev_be),
    .dev_data       (dev_data),
    .dev_flush_done (dev_flush_done),
    .flush_issued   (flush_issued),
    .flush_answered (flush_answered),
    .flush_spurious (flush_spurious)
  );

  // dev_valid drops with the asynchronous edge of the synchronized reset
  assign dev_valid = devq_valid && core_reset_n;

  // REGISTER PORT
  coniston_csr #(
    .DOMAINS      (DOMAINS),
    .HOST_CREDITS (HOST_CREDITS)
  ) u_csr (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .register_reset_n    (register_reset_n),
    .reg_clk             (reg_clk),
    .reg_reset_n         (reg_reset_n),
    .csr_req             (csr_req),
    .csr_ack             (csr_ack),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_rdata           (csr_rdata),
    .class_write         (class_write),
    .class_clear         (class_clear),
    .class_index         (class_index),
    .class_data          (class_data),
    .class_valid_read    (class_valid_read),
    .capture_busy        (capture_busy),
    .capture_take0       (capture_take[0]),
    .capture_allow       (capture_allow),
    .capture_clear       (capture_clear),
    .capture_valid       (capture_valid),
    .capture_tag0        (capture_tag0),
    .capture_tag1        (capture_tag1),
    .capture_domain0     (capture_domain0),
    .capture_domain1     (capture_domain1),
    .capture_address0    (capture_address0),
    .capture_address1    (capture_address1),
    .error_counted       (error_counted),
    .watermark0          (watermark0),
    .watermark1          (watermark1),
    .tail0               (tail0),
    .tail1               (tail1),
    .gate_occupancy      (gate_occupancy),
    .devq_occupancy      (devq_occupancy),
    .credits0            (credits0),
    .credits1            (credits1),
    .flush_issued        (flush_issued),
    .flush_answered      (flush_answered),
    .ack_dropped         (ack_dropped),
    .flush_spurious      (flush_spurious),
    .range_error_event   (range_error_event),
    .ragged              (ragged),
    .credit_overflow     (credit_overflow),
    .invalid_class_event (invalid_class_event)
  );

endmodule
