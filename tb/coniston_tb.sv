// Self-checking top-level testbench of the cache-injection write steerer.
module coniston_tb;
  import coniston_ref_pkg::*;

  // CLASSES AND ADDRESS REGIONS
  localparam int CLASS_ALLOC   = 1;
  localparam int CLASS_NEAR8   = 2;
  localparam int CLASS_NEAR0   = 3;
  localparam int CLASS_NEAR63  = 4;
  localparam int CLASS_DEV12   = 5;
  localparam int CLASS_DEV0    = 6;
  localparam int CLASS_DEV50   = 7;
  localparam int CLASS_INVALID = 9;
  localparam int CLASS_WIDE    = 10;


  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_n_request = 1'b0;        // written by the run steps
  logic reg_rst_n_request = 1'b0;
  real  rst_n_moved_ns;              // last change of rst_n

  // PORTS
  logic         rx_valid;
  logic         rx_ready;
  logic         rx_cmpl;
  logic [45:0]  rx_addr;
  logic [63:0]  rx_be;
  logic [511:0] rx_data;
  logic [8:0]   rx_domain;
  logic [7:0]   rx_class;
  logic         rx_cf;
  logic         hst_valid;
  logic         hst_path;
  logic [7:0]   hst_tag;
  logic         hst_cmpl;
  logic [45:0]  hst_addr;
  logic [63:0]  hst_be;
  logic [511:0] hst_data;
  logic [15:0]  hst_stag;
  logic [1:0]   hst_credit;
  logic [1:0]   hst_ack_valid;
  logic [15:0]  hst_ack_tag;
  logic [1:0]   hst_ack_err;
  logic         dev_valid;
  logic         dev_ready;
  logic         dev_flush;
  logic [45:0]  dev_addr;
  logic [63:0]  dev_be;
  logic [511:0] dev_data;
  logic         dev_flush_done;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [9:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_mode = 1'b0;
  logic         scan_mode_request = 1'b0;  // written by the run steps
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  coniston dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_cmpl        (rx_cmpl),
    .rx_addr        (rx_addr),
    .rx_be          (rx_be),
    .rx_data        (rx_data),
    .rx_domain      (rx_domain),
    .rx_class       (rx_class),
    .rx_cf          (rx_cf),
    .hst_valid      (hst_valid),
    .hst_path       (hst_path),
    .hst_tag        (hst_tag),
    .hst_cmpl       (hst_cmpl),
    .hst_addr       (hst_addr),
    .hst_be         (hst_be),
    .hst_data       (hst_data),
    .hst_stag       (hst_stag),
    .hst_credit     (hst_credit),
    .hst_ack_valid  (hst_ack_valid),
    .hst_ack_tag    (hst_ack_tag),
    .hst_ack_err    (hst_ack_err),
    .dev_valid      (dev_valid),
    .dev_ready      (dev_ready),
    .dev_flush      (dev_flush),
    .dev_addr       (dev_addr),
    .dev_be         (dev_be),
    .dev_data       (dev_data),
    .dev_flush_done (dev_flush_done),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  coniston_ref model;
  bit [45:0]   data_base;       // writes, bit 45 clear
  bit [45:0]   cq_base;         // completion entries, bit 45 set
  bit [45:0]   peer_base;
  string       test;
  int          domains;
  int          host_credits;
  longint      cycle;
  longint      cycle_limit;
  bit          checking;
  bit          finished;
  int          release_bound;
  longint      release_wait_worst;
  logic        held_ready;
  real         held_ns;
  logic [136:0] held_host;
  logic [111:0] held_device;
  bit          held_reset;
  bit          reset_seen;
  longint      release_edge;    // first edge after core reset release
  longint      ready_edge;      // first edge after it that samples rx_ready high
  string       run_name;        // the plusarg, one test or several joined by commas
  string       test_list [$];

  // EDGE LOGS AND MISSES
  bit          log_edges;
  longint      accept_edges [$];
  longint      release_edges [$];   // launch edges of released completion entries
  int          watch_tag0;          // path-0 tag whose acknowledgement is logged, -1 for none
  longint      watch_ack_edge;      // edge that sampled it
  longint      accepted_total;
  int          misses;
  string       first_miss;
  real         read_edge_phase_ns;

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [511:0] random_data();
    bit [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = random32();
    end
    return value;
  endfunction

  // FAILURE AND PASS
  task automatic fail(string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test, message, cycle, $realtime);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1;
      $display("worst ready-to-release wait %0d clocks", release_wait_worst);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // A missed figure is printed at once and fails the run at its end, so every check of a run reports.
  task automatic miss(string message);
    $display("MISS %s: %s (cycle %0d)", test, message, cycle);
    if (misses == 0) begin
      first_miss = {test, ": ", message};
    end
    misses++;
  endtask

  // RECEIVE SOURCE
  typedef struct {
    beat_t beat;
    int    idle;       // clocks without rx_valid ahead of this beat
  } offer_t;

  offer_t rx_queue [$];
  bit     rx_presenting;
  int     rx_idle_percent;
  bit     measure;
  longint measured_beats;
  real    measure_first_ns;
  real    measure_last_ns;
  longint max_latency;
  longint latency_count;

  // HOST PARTNER
  typedef struct {
    bit        path;
    bit [7:0]  tag;
    longint    seq;
    bit [45:0] addr;
    longint    due;
    bit        hold;
    bit        error;
  } pending_ack_t;

  typedef struct {
    bit [7:0] tag;
    bit       error;
  } injected_ack_t;

  pending_ack_t  pending_acks [$];
  injected_ack_t inject0 [$];
  injected_ack_t inject1 [$];
  int            ack_delay_min;
  int            ack_delay_max;
  bit            ack_stop [2];
  bit            ack_lifo;
  bit            hold_addr [bit [45:0]];
  bit            error_addr [bit [45:0]];
  bit            hold_seq0 [longint];
  bit            hold_seq1 [longint];
  longint        host_seq [2];
  longint        seq_of_addr [bit [45:0]];
  bit [7:0]      tag_of_addr [bit [45:0]];
  int            credit_owed [2];
  int            credit_interval [2];
  longint        credit_next [2];
  int            credit_extra [2];
  int            credit_delay_min [2];
  int            credit_delay_max [2];  // below 0: credits follow credit_interval
  longint        credit_due0 [$];
  longint        credit_due1 [$];
  bit [511:0]    host_memory [bit [45:0]];
  longint        host_releases;

  // DEVICE PARTNER
  int         dev_ready_percent;
  bit         dev_stop;
  longint     flush_due [$];
  int         flush_delay_min;
  int         flush_delay_max;
  bit         flush_stop;
  int         flush_inject;
  bit [511:0] device_memory [bit [45:0]];
  bit         dev_waiting;
  logic [45:0]  dev_last_addr;
  logic [63:0]  dev_last_be;
  logic [511:0] dev_last_data;
  logic         dev_last_flush;
  longint     device_transfers;

  // GENERATOR
  typedef struct {
    int        domain;
    int        cls;
    bit        device;
    bit [45:0] base;
    int        length;
    int        next;
    int        early;
  } message_t;

  bit        class_device [256];
  int        traffic_classes [$];
  bit        domain_busy [512];
  int        pool_low;
  int        pool_high;
  int        cq_pointer [512];
  int        domain_class [512];

  // CLOCKS
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts at an odd offset so that its edges drift against clk.
  initial begin
    reg_clk = 0;
    #3.37;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // RESET PINS
  // Class methods write only the requests, and module code copies each to its pin. Verilator 5.046 does not
  // wake the logic behind a pin written from a class method until the next clock edge, and it does not run an
  // always @(request) block for such a write either, so each copy is a waiting loop.
  initial begin
    forever begin
      @(rst_n_request);
      rst_n = rst_n_request;
      rst_n_moved_ns = $realtime;
    end
  end

  initial begin
    forever begin
      @(reg_rst_n_request);
      reg_rst_n = reg_rst_n_request;
    end
  end

  // scan_mode has the same copy. Gate-level runs showed a decomposed reset bypass mux left half
  // updated for a whole cycle after a write from a class method, which cleared every register.
  initial begin
    forever begin
      @(scan_mode_request);
      scan_mode = scan_mode_request;
    end
  end

  // CORE CYCLE
  // Inputs change on the falling edge, which already is a time step of its own, to keep the simulation fast.
  always @(posedge clk) begin
    cycle++;
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail("watchdog: run exceeded its cycle budget");
    end
    sample();
  end

  always @(negedge clk) begin
    held_ready = rx_ready;
    held_ns = $realtime;
    held_host = {hst_valid, hst_path, hst_tag, hst_cmpl, hst_addr, hst_be, hst_stag};
    held_device = {dev_valid, dev_flush, dev_addr, dev_be};
    held_reset = !rst_n;
    drive();
  end

  // Outputs come from registers, so new inputs at the falling edge must not move them before the next edge.
  task automatic check_registered();
    if (held_reset || !rst_n) begin
      return;
    end
    // With scan_mode the pin drives rx_ready directly, so a release at the falling edge races the sample.
    if (rx_ready !== held_ready && !(scan_mode && rst_n_moved_ns >= held_ns)) begin
      fail("rx_ready changed between clock edges");
    end
    if ({hst_valid, hst_path, hst_tag, hst_cmpl, hst_addr, hst_be, hst_stag} !== held_host) begin
      fail("host port outputs changed between clock edges");
    end
    if ({dev_valid, dev_flush, dev_addr, dev_be} !== held_device) begin
      fail("device port outputs changed between clock edges");
    end
  endtask

  task automatic sample();
    string  problem;
    longint latency;

    if (!checking || finished) begin
      return;
    end

    if (rst_n && reset_seen) begin
      reset_seen = 0;
      release_edge = cycle;
      ready_edge = -1;
    end
    if (rst_n && ready_edge < 0 && rx_ready === 1'b1) begin
      ready_edge = cycle;
      if (!scan_mode && (ready_edge - release_edge < 2 || ready_edge - release_edge > 3)) begin
        fail($sformatf("rx_ready rose %0d edges after the first edge that follows core reset release", ready_edge - release_edge));
      end
    end
    if (!rst_n) begin
      reset_seen = 1;
      release_edge = -1;
      ready_edge = -1;

      // A reset that falls in the time step of this edge races the gating of the outputs in zero-delay
      // simulation, so they are judged from the next edge on.
      if (rst_n_moved_ns != $realtime) begin
        if (rx_ready !== 1'b0) begin
          fail("rx_ready high during core reset");
        end
        if (hst_valid !== 1'b0) begin
          fail("hst_valid high during core reset");
        end
        if (dev_valid !== 1'b0) begin
          fail("dev_valid high during core reset");
        end
      end
      dev_waiting = 0;
      return;
    end
    if (model == null) begin
      return;
    end
    check_registered();

    // scan_out is not judged: the interface specification (Scan) defines it only in shift mode. The
    // RTL ties it low, but in a netlist with the chains stitched each bit shows the last flop of its
    // chain in functional mode.

    // receive stream
    if (rx_valid && rx_ready) begin
      void'(model.accept(rx_queue[0].beat, cycle));
      void'(rx_queue.pop_front());
      rx_presenting = 0;
      accepted_total++;
      if (log_edges) begin
        accept_edges.push_back(cycle);
      end
      if (measure) begin
        if (measured_beats == 0) begin
          measure_first_ns = $realtime;
        end
        measure_last_ns = $realtime;
        measured_beats++;
      end
    end

    // host port
    if (hst_valid === 1'b1) begin
      problem = model.host_transfer(hst_path, hst_tag, hst_cmpl, hst_addr, hst_be, hst_data, hst_stag, cycle, latency);
      if (problem != "") begin
        fail(problem);
      end
      host_receive();
      if (hst_cmpl && log_edges) begin
        release_edges.push_back(cycle - 1);
      end
      if (!hst_cmpl && measure && latency > max_latency) begin
        max_latency = latency;
      end
      if (!hst_cmpl) begin
        latency_count++;
      end
    end else if (hst_valid !== 1'b0) begin
      fail("hst_valid unknown");
    end

    // device port
    if (dev_valid === 1'b1 && dev_ready) begin
      problem = model.device_transfer(dev_flush, dev_addr, dev_be, dev_data);
      if (problem != "") begin
        fail(problem);
      end
      device_receive();
    end
    if (dev_waiting) begin
      if (dev_valid !== 1'b1) begin
        fail("dev_valid dropped before dev_ready");
      end else if (dev_flush !== dev_last_flush || dev_addr !== dev_last_addr || dev_be !== dev_last_be ||
                   (!dev_flush && dev_data !== dev_last_data)) begin
        fail("device payload changed before dev_ready");
      end
    end
    dev_waiting = (dev_valid === 1'b1) && !dev_ready;
    dev_last_flush = dev_flush;
    dev_last_addr = dev_addr;
    dev_last_be = dev_be;
    dev_last_data = dev_data;

    // acknowledgements, credits and flush answers
    for (int p = 0; p < 2; p++) begin
      if (hst_ack_valid[p]) begin
        void'(model.ack(p[0], hst_ack_tag[8*p +: 8], hst_ack_err[p]));
        if (p == 0 && watch_tag0 >= 0 && hst_ack_tag[7:0] == 8'(watch_tag0)) begin
          watch_ack_edge = cycle;
          watch_tag0 = -1;
        end
      end
      if (hst_credit[p]) begin
        void'(model.credit(p[0]));
      end
    end
    if (dev_flush_done) begin
      void'(model.flush_done());
    end

    // release liveness
    model.update_ready(cycle);
    if (model.ready_since >= 0) begin
      if (cycle - model.ready_since > release_wait_worst && release_bound <= 300) begin
        release_wait_worst = cycle - model.ready_since;
      end
      if (cycle - model.ready_since > release_bound) begin
        fail($sformatf("completion %0d ready since cycle %0d and not released within %0d clocks",
                       model.gate[0].number, model.ready_since, release_bound));
      end
    end
  endtask

  task automatic host_receive();
    pending_ack_t entry;
    bit [511:0]   line;
    bit [511:0]   mask;
    longint       due;
    entry.path = hst_path;
    entry.tag = hst_tag;
    entry.seq = host_seq[hst_path];
    entry.addr = hst_addr;
    entry.due = cycle + random_range(ack_delay_min, ack_delay_max);
    entry.hold = 0;
    entry.error = 0;
    if (hold_addr.exists(hst_addr)) begin
      entry.hold = 1;
      hold_addr.delete(hst_addr);
    end
    if (error_addr.exists(hst_addr)) begin
      entry.error = 1;
      error_addr.delete(hst_addr);
    end
    if (hst_path == 0 && hold_seq0.exists(entry.seq)) begin
      entry.hold = 1;
    end
    if (hst_path == 1 && hold_seq1.exists(entry.seq)) begin
      entry.hold = 1;
    end
    pending_acks.push_back(entry);
    seq_of_addr[hst_addr] = entry.seq;
    tag_of_addr[hst_addr] = hst_tag;
    host_seq[hst_path]++;
    if (credit_delay_max[hst_path] >= 0) begin
      due = cycle + random_range(credit_delay_min[hst_path], credit_delay_max[hst_path]);
      if (hst_path) begin
        credit_due1.push_back(due);
      end else begin
        credit_due0.push_back(due);
      end
    end else begin
      credit_owed[hst_path]++;
    end
    if (hst_cmpl) begin
      host_releases++;
    end

    // writes are applied in issue order
    line = host_memory.exists(hst_addr) ? host_memory[hst_addr] : '0;
    mask = byte_mask(hst_be);
    host_memory[hst_addr] = (line & ~mask) | (hst_data & mask);
  endtask

  task automatic device_receive();
    bit [511:0] line;
    bit [511:0] mask;
    longint     due;
    device_transfers++;
    if (dev_flush) begin
      due = cycle + random_range(flush_delay_min, flush_delay_max);
      if (flush_due.size() > 0 && due <= flush_due[flush_due.size() - 1]) begin
        due = flush_due[flush_due.size() - 1] + 1;
      end
      flush_due.push_back(due);
    end else begin
      line = device_memory.exists(dev_addr) ? device_memory[dev_addr] : '0;
      mask = byte_mask(dev_be);
      device_memory[dev_addr] = (line & ~mask) | (dev_data & mask);
    end
  endtask

  // DRIVE
  task automatic drive();
    int chosen;
    hst_ack_valid = '0;
    hst_ack_tag = '0;
    hst_ack_err = '0;
    hst_credit = '0;
    dev_flush_done = 0;

    // receive stream
    if (!rx_presenting && rx_queue.size() > 0) begin
      if (rx_queue[0].idle > 0) begin
        rx_queue[0].idle--;
      end else if (random_range(1, 100) > rx_idle_percent) begin
        rx_presenting = 1;
      end
    end
    if (rx_presenting) begin
      rx_valid = 1;
      rx_cmpl = rx_queue[0].beat.cmpl;
      rx_addr = rx_queue[0].beat.addr;
      rx_be = rx_queue[0].beat.be;
      rx_data = rx_queue[0].beat.data;
      rx_domain = rx_queue[0].beat.domain;
      rx_class = rx_queue[0].beat.cls;
      rx_cf = rx_queue[0].beat.cf;
    end else begin
      rx_valid = 0;
      rx_cmpl = random32() % 2;
      rx_addr = {random32(), random32()};
      rx_domain = random32();
      rx_class = random32();
      rx_cf = random32() % 2;
    end

    // device ready
    dev_ready = !dev_stop && (random_range(1, 100) <= dev_ready_percent);

    // partners are reset with the core
    if (!rst_n) begin
      return;
    end

    // acknowledgements
    for (int p = 0; p < 2; p++) begin
      if (p == 0 && inject0.size() > 0) begin
        hst_ack_valid[0] = 1;
        hst_ack_tag[7:0] = inject0[0].tag;
        hst_ack_err[0] = inject0[0].error;
        void'(inject0.pop_front());
      end else if (p == 1 && inject1.size() > 0) begin
        hst_ack_valid[1] = 1;
        hst_ack_tag[15:8] = inject1[0].tag;
        hst_ack_err[1] = inject1[0].error;
        void'(inject1.pop_front());
      end else if (!ack_stop[p]) begin
        chosen = -1;
        if (ack_lifo) begin
          for (int i = pending_acks.size() - 1; i >= 0; i--) begin
            if (pending_acks[i].path == p && !pending_acks[i].hold && pending_acks[i].due <= cycle) begin
              chosen = i;
              break;
            end
          end
        end else begin
          for (int i = 0; i < pending_acks.size(); i++) begin
            if (pending_acks[i].path == p && !pending_acks[i].hold && pending_acks[i].due <= cycle) begin
              chosen = i;
              break;
            end
          end
        end
        if (chosen >= 0) begin
          hst_ack_valid[p] = 1;
          hst_ack_tag[8*p +: 8] = pending_acks[chosen].tag;
          hst_ack_err[p] = pending_acks[chosen].error;
          pending_acks.delete(chosen);
        end
      end
    end

    // credits
    for (int p = 0; p < 2; p++) begin
      if (credit_extra[p] > 0) begin
        hst_credit[p] = 1;
        credit_extra[p]--;
      end else if (take_due_credit(p)) begin
        hst_credit[p] = 1;
      end else if (credit_owed[p] > 0 && credit_interval[p] >= 0 && cycle >= credit_next[p]) begin
        hst_credit[p] = 1;
        credit_owed[p]--;
        credit_next[p] = cycle + credit_interval[p];
      end
    end

    // flush answers, in order
    if (flush_inject > 0) begin
      dev_flush_done = 1;
      flush_inject--;
    end else if (!flush_stop && flush_due.size() > 0 && flush_due[0] <= cycle) begin
      dev_flush_done = 1;
      void'(flush_due.pop_front());
    end
  endtask

  // One credit pulse per clock, for any write whose return is due
  function automatic bit take_due_credit(int p);
    if (p == 0) begin
      foreach (credit_due0[i]) begin
        if (credit_due0[i] <= cycle) begin
          credit_due0.delete(i);
          return 1;
        end
      end
    end else begin
      foreach (credit_due1[i]) begin
        if (credit_due1[i] <= cycle) begin
          credit_due1.delete(i);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // PARTNER RESET
  task automatic reset_partners();
    pending_acks.delete();
    inject0.delete();
    inject1.delete();
    hold_addr.delete();
    error_addr.delete();
    hold_seq0.delete();
    hold_seq1.delete();
    seq_of_addr.delete();
    tag_of_addr.delete();
    flush_due.delete();
    flush_inject = 0;
    credit_due0.delete();
    credit_due1.delete();
    for (int p = 0; p < 2; p++) begin
      host_seq[p] = 0;
      credit_owed[p] = 0;
      credit_extra[p] = 0;
      credit_next[p] = 0;
    end
    dev_waiting = 0;
  endtask

  task automatic default_policies();
    ack_delay_min = 3;
    ack_delay_max = 24;
    ack_stop[0] = 0;
    ack_stop[1] = 0;
    ack_lifo = 0;
    credit_interval[0] = 0;
    credit_interval[1] = 0;
    credit_delay_min[0] = 0;
    credit_delay_min[1] = 0;
    credit_delay_max[0] = -1;
    credit_delay_max[1] = -1;
    dev_ready_percent = 100;
    dev_stop = 0;
    flush_delay_min = 6;
    flush_delay_max = 30;
    flush_stop = 0;
    rx_idle_percent = 0;
    release_bound = 300;
    if (model != null) begin
      model.ready_since = -1;
    end
  endtask

  // REGISTER PORT
  typedef struct {
    bit        write;
    bit [9:0]  addr;
    bit [31:0] data;
  } csr_request_t;

  csr_request_t csr_queue [$];
  csr_request_t csr_current;
  int           csr_state;
  int           csr_tickets;
  int           csr_started;
  int           csr_finished;
  bit [31:0]    csr_result [int];
  bit           csr_aborted [int];
  int           csr_edges;
  real          csr_late_ns;
  real          csr_req_rise_ns;
  real          csr_ack_rise_ns;
  bit           csr_checking;
  bit           csr_timed;     // the answer-time limit applies
  bit           csr_core_reset;
  longint       reg_cycle;

  always @(posedge reg_clk) begin
    logic        ack_now;
    logic [31:0] data_now;
    reg_cycle++;
    ack_now = csr_ack;
    data_now = csr_rdata;
    if (csr_checking && !finished) begin
      if (!reg_rst_n) begin
        if (ack_now !== 1'b0) begin
          fail("csr_ack high during register reset");
        end
        if (csr_state != 0) begin
          csr_aborted[csr_finished] = 1;
          csr_result[csr_finished] = 'x;
          csr_finished++;
        end
        csr_state = 0;
        csr_req <= 0;
      end else begin
        case (csr_state)
          0: begin
            if (ack_now !== 1'b0) begin
              fail("csr_ack high with no request");
            end
            if (csr_queue.size() > 0) begin
              csr_current = csr_queue.pop_front();
              csr_req <= 1;
              csr_state = 1;
              csr_edges = 0;
              csr_core_reset = !rst_n;
              csr_started++;
              csr_req_rise_ns = $realtime;
              #(csr_late_ns);
              csr_write = csr_current.write;
              csr_addr = csr_current.addr;
              csr_wdata = csr_current.data;
            end
          end
          1: begin
            if (ack_now === 1'b1) begin
              csr_ack_rise_ns = $realtime;
              csr_result[csr_finished] = data_now;
              if (csr_current.write && data_now !== 32'h0) begin
                fail($sformatf("csr_rdata %h after a write", data_now));
              end
              if (csr_timed && csr_edges > 5 && !csr_core_reset) begin
                fail($sformatf("csr_ack first seen high %0d register edges after csr_req rose", csr_edges + 1));
              end
              if (csr_current.write && model != null) begin
                model.register_write(csr_current.addr, csr_current.data);
              end
              csr_req <= 0;
              csr_state = 2;
              csr_edges = 0;
              #(csr_late_ns);
              csr_write = random32() % 2;
              csr_addr = random32();
              csr_wdata = random32();
            end else begin
              csr_edges++;
              if (!rst_n) begin
                csr_core_reset = 1;
              end
              if (csr_edges > (csr_core_reset ? 400 : 40)) begin
                fail($sformatf("no csr_ack for %s of %h", csr_current.write ? "write" : "read", csr_current.addr));
              end
            end
          end
          default: begin
            if (ack_now === 1'b0) begin
              if (csr_timed && csr_edges > 5 && !csr_core_reset) begin
                fail($sformatf("csr_ack first seen low %0d register edges after csr_req fell", csr_edges + 1));
              end
              csr_aborted[csr_finished] = 0;
              csr_finished++;
              csr_state = 0;
            end else begin
              csr_edges++;
              if (!rst_n) begin
                csr_core_reset = 1;
              end
              if (data_now !== csr_result[csr_finished]) begin
                fail("csr_rdata changed while csr_ack high");
              end
            end
          end
        endcase
      end
    end
  end

  // RUN STEPS
  // Sequences live in a class because Verilator copies a module task into every call site.
  class scenario;

    function automatic int csr_enqueue(bit write, bit [9:0] addr, bit [31:0] data);
      csr_request_t request;
      request.write = write;
      request.addr = addr;
      request.data = data;
      csr_queue.push_back(request);
      csr_tickets++;
      return csr_tickets - 1;
    endfunction

    task automatic csr_wait(int ticket, output bit [31:0] result, output bit aborted);
      wait (csr_finished > ticket);
      result = csr_result[ticket];
      aborted = csr_aborted[ticket];
    endtask

    task automatic csr_access(bit write, bit [9:0] addr, bit [31:0] data, output bit [31:0] result, output bit aborted);
      csr_wait(csr_enqueue(write, addr, data), result, aborted);
    endtask

    task automatic csr_write_register(bit [9:0] addr, bit [31:0] data);
      bit [31:0] result;
      bit        aborted;
      csr_access(1, addr, data, result, aborted);
      if (aborted) begin
        fail($sformatf("register write to %h aborted", addr));
      end
    endtask

    task automatic csr_read_register(bit [9:0] addr, output bit [31:0] data);
      bit aborted;
      csr_access(0, addr, '0, data, aborted);
      if (aborted) begin
        fail($sformatf("register read of %h aborted", addr));
      end
    endtask

    task automatic expect_register(bit [9:0] addr, bit [31:0] value, bit [31:0] mask, string what);
      bit [31:0] data;
      csr_read_register(addr, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
      end
    endtask

    task automatic check_register(bit [9:0] addr, string what);
      bit [31:0] value;
      bit [31:0] mask;
      value = model.register_read(addr, mask);
      expect_register(addr, value, mask, what);
    endtask

    // RESETS
    task automatic core_reset(real assert_fraction, int clocks, real release_fraction);
      @(posedge clk);
      #(assert_fraction * period_ns);
      rst_n_request = 0;
      model.reset_core();
      model.host_memory = host_memory;
      model.device_memory = device_memory;
      reset_partners();
      repeat (clocks) @(posedge clk);
      #(release_fraction * period_ns);
      rst_n_request = 1;
    endtask

    task automatic register_reset(real assert_ns, int clocks, real release_ns);
      @(posedge reg_clk);
      #(assert_ns);
      reg_rst_n_request = 0;
      repeat (clocks) @(posedge reg_clk);
      #(release_ns);
      reg_rst_n_request = 1;
    endtask

    // BEATS
    function automatic beat_t make_write(int domain, int cls, bit [45:0] addr, bit cf, bit [63:0] be);
      beat_t beat;
      beat.cmpl = 0;
      beat.addr = addr;
      beat.be = be;
      beat.data = random_data();
      beat.domain = 9'(domain);
      beat.cls = 8'(cls);
      beat.cf = cf;
      return beat;
    endfunction

    function automatic beat_t make_cqe(int domain, int cls, bit [45:0] addr, bit [63:0] be);
      beat_t beat;
      beat.cmpl = 1;
      beat.addr = addr;
      beat.be = be;
      beat.data = random_data();
      beat.domain = 9'(domain);
      beat.cls = 8'(cls);
      beat.cf = 0;
      return beat;
    endfunction

    task automatic send(beat_t beat, int idle = 0);
      offer_t offer;
      offer.beat = beat;
      offer.idle = idle;
      rx_queue.push_back(offer);
    endtask

    task automatic send_write(int domain, int cls, bit [45:0] addr, bit cf = 0);
      send(make_write(domain, cls, addr, cf, '1));
    endtask

    function automatic bit [45:0] cq_line(int domain);
      return cq_base + 46'(domain) * 46'd256 + 46'((cq_pointer[domain] / 4) % 256);
    endfunction

    // Sends a completion entry of 1, 2 or 4 quarters at the domain's next queue slot.
    task automatic send_cqe(int domain, int cls, int quarters = 2, int idle = 0);
      int        slot;
      bit [3:0]  mask;
      if (cq_pointer[domain] % quarters != 0) begin
        cq_pointer[domain] += quarters - (cq_pointer[domain] % quarters);
      end
      slot = cq_pointer[domain] % 4;
      mask = 4'(((1 << quarters) - 1) << slot);
      send(make_cqe(domain, cls, cq_line(domain), quarter_enables(mask)), idle);
      cq_pointer[domain] += quarters;
    endtask

    // A tighter bound counts from now, not from when the head became ready under starvation.
    task automatic tight_release();
      release_bound = 300;
      model.ready_since = -1;
    endtask

    task automatic phase(string name);
      $display("cycle %0d: %s", cycle, name);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_sent(int limit = 100000);
      longint start;
      start = cycle;
      while (rx_queue.size() > 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("receive stream stuck with %0d beats offered", rx_queue.size()));
        end
      end
    endtask

    task automatic wait_transferred(bit [45:0] addr, int limit = 5000);
      longint start;
      start = cycle;
      while (!seq_of_addr.exists(addr)) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("write to %h never reached the host port", addr));
        end
      end
    endtask

    task automatic wait_released(int count, int limit = 5000);
      longint start;
      start = cycle;
      while (model.releases < count) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%0d completions released, %0d expected", model.releases, count));
        end
      end
    endtask

    // Waits until every offered beat has left and every acknowledgement, credit and flush answer is back.
    task automatic wait_quiet(int limit = 20000);
      longint start;
      start = cycle;
      forever begin
        @(posedge clk);
        if (rx_queue.size() == 0 && !rx_presenting && model.idle() && pending_acks.size() == 0 &&
            inject0.size() == 0 && inject1.size() == 0 && credit_owed[0] == 0 && credit_owed[1] == 0 &&
            flush_due.size() == 0 && flush_inject == 0 && credit_extra[0] == 0 && credit_extra[1] == 0 &&
            credit_due0.size() == 0 && credit_due1.size() == 0) begin
          break;
        end
        if (cycle - start > limit) begin
          fail($sformatf("not quiet after %0d clocks: offered %0d, host %0d, device %0d, gate %0d, acks %0d, marks %0d/%0d tails %0d/%0d, flushes %0d/%0d",
                         limit, rx_queue.size(), model.host_queue.size(), model.device_queue.size(), model.gate.size(),
                         pending_acks.size(), model.mark[0], model.mark[1], model.tail[0], model.tail[1],
                         model.flushes_answered, model.flushes_made));
        end
      end
      wait_cycles(16);
    endtask

    task automatic release_all_holds();
      for (int i = 0; i < pending_acks.size(); i++) begin
        if (pending_acks[i].hold) begin
          pending_acks[i].hold = 0;
          pending_acks[i].due = cycle;
        end
      end
      hold_addr.delete();
      hold_seq0.delete();
      hold_seq1.delete();
    endtask

    task automatic release_addr(bit [45:0] addr, bit error = 0);
      bit found;
      found = 0;
      for (int i = 0; i < pending_acks.size(); i++) begin
        if (pending_acks[i].addr == addr && pending_acks[i].hold) begin
          pending_acks[i].hold = 0;
          pending_acks[i].due = cycle;
          pending_acks[i].error = error;
          found = 1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("bench: no held acknowledgement for %h", addr));
      end
    endtask

    task automatic release_seq(bit path, longint seq);
      for (int i = 0; i < pending_acks.size(); i++) begin
        if (pending_acks[i].path == path && pending_acks[i].seq == seq) begin
          pending_acks[i].hold = 0;
          pending_acks[i].due = cycle;
        end
      end
      if (path) begin
        hold_seq1.delete(seq);
      end else begin
        hold_seq0.delete(seq);
      end
    endtask

    // Ends a run by draining all traffic and checking status registers and final memory against the model.
    task automatic drain_and_check();
      default_policies();
      release_all_holds();
      wait_quiet();
      check_status("drained");
      compare_memories();
    endtask

    task automatic check_status(string what);
      check_register(REG_TRK0, what);
      check_register(REG_TRK1, what);
      check_register(REG_OCC, what);
      check_register(REG_CREDITS, what);
      check_register(REG_FLUSH, what);
      check_register(REG_ERR_STICKY, what);
      check_register(REG_CNT_INVALID_CLASS, what);
      check_register(REG_CNT_DOMAIN_RANGE, what);
      check_register(REG_CNT_ERR_ACK, what);
      check_register(REG_ERRCAP_STATUS, what);
      check_register(REG_ERRCAP_DOMAIN, what);
      check_register(REG_ERRCAP_ADDR, what);
    endtask

    task automatic compare_memories();
      int lines;
      lines = 0;
      foreach (model.host_memory[addr]) begin
        if (!host_memory.exists(addr) && model.host_memory[addr] != '0) begin
          fail($sformatf("host line %h never written", addr));
        end else if (host_memory.exists(addr) && host_memory[addr] != model.host_memory[addr]) begin
          fail($sformatf("host line %h holds other data than the writes in issue order give", addr));
        end
        lines++;
      end
      foreach (host_memory[addr]) begin
        if (!model.host_memory.exists(addr) && host_memory[addr] != '0) begin
          fail($sformatf("host line %h written but no accepted write targets it", addr));
        end
      end
      foreach (model.device_memory[addr]) begin
        if (!device_memory.exists(addr) || device_memory[addr] != model.device_memory[addr]) begin
          fail($sformatf("device line %h differs", addr));
        end
        lines++;
      end
      $display("final memory compared: %0d lines", lines);
    endtask

    // CLASSES
    task automatic program_class_raw(int index, bit [63:0] entry0, bit [63:0] entry1);
      csr_write_register(REG_CLS_INDEX, 32'(index));
      csr_write_register(REG_CLS_DATA0, entry0[31:0]);
      csr_write_register(REG_CLS_DATA1, entry0[63:32]);
      csr_write_register(REG_CLS_DATA2, entry1[31:0]);
      csr_write_register(REG_CLS_DATA3, entry1[63:32]);
      csr_write_register(REG_CLS_CMD, 32'd1);
      class_device[index] = entry0[0];
    endtask

    // Reserved bits are filled with random values because they must have no effect.
    task automatic program_class(int index, bit device, bit allocate, bit [15:0] stag, int window,
                                 bit [45:0] base = '0, int size = 0);
      bit [63:0] entry0;
      bit [63:0] entry1;
      entry0 = {random32(), random32()};
      entry0[0] = device;
      entry0[1] = allocate;
      entry0[17:2] = stag;
      entry0[23:18] = 6'(window);
      entry1 = {random32(), random32()};
      entry1[45:0] = base;
      entry1[51:46] = 6'(size);
      program_class_raw(index, entry0, entry1);
    endtask

    task automatic program_standard_classes();
      program_class(CLASS_ALLOC, 0, 1, 16'h1111, 0);
      program_class(CLASS_NEAR8, 0, 0, 16'h2222, 8);
      program_class(CLASS_NEAR0, 0, 0, 16'h3333, 0);
      program_class(CLASS_NEAR63, 0, 0, 16'h4444, 63);
      program_class(CLASS_DEV12, 1, 0, 16'h5555, 3, peer_base, 12);
      program_class(CLASS_DEV0, 1, 1, 16'h6666, 0, peer_base + 46'h1234, 0);
      program_class(CLASS_DEV50, 1, 0, 16'h7777, 0, peer_base, 50);
      program_class(CLASS_WIDE, 0, 1, 16'hBEEF, 40);
      traffic_classes = '{CLASS_ALLOC, CLASS_NEAR8, CLASS_NEAR0, CLASS_NEAR63, CLASS_DEV12, CLASS_DEV0, CLASS_WIDE};
    endtask

    // TRAFFIC GENERATOR
    function automatic int claim_domain();
      int d;
      for (int tries = 0; tries < 1000; tries++) begin
        d = random_range(pool_low, pool_high - 1);
        if (!domain_busy[d]) begin
          domain_busy[d] = 1;
          return d;
        end
      end
      for (d = pool_low; d < pool_high; d++) begin
        if (!domain_busy[d]) begin
          domain_busy[d] = 1;
          return d;
        end
      end
      return -1;
    endfunction

    function automatic int pick_class(bit host_only);
      int c;
      for (int tries = 0; tries < 100; tries++) begin
        c = traffic_classes[random_range(0, traffic_classes.size() - 1)];
        if (!host_only || !class_device[c]) begin
          return c;
        end
      end
      return CLASS_ALLOC;
    endfunction

    // Messages of several domains interleave. Each ends with its completion-follows write and later a
    // completion entry, and its last line may move up to three beats earlier, as transport reordering does.
    task automatic generate_traffic(int total, int device_percent, int gap_min, int gap_max, int max_active);
      message_t active [$];
      int       waiting [$];
      int       since;
      int       gap;
      int       emitted;
      bit       last_device;
      int       pick;
      int       candidates [$];
      message_t message;
      int       line;
      bit [63:0] be;
      bit       closing;

      since = 0;
      emitted = 0;
      last_device = 0;
      gap = random_range(gap_min, gap_max);
      while (emitted < total || active.size() > 0) begin
        // completion entry
        if (since >= gap) begin
          int d;
          if (waiting.size() > 0) begin
            d = waiting.pop_front();
          end else begin
            d = claim_domain();
            domain_class[d] = pick_class(1);
          end
          send_cqe(d, domain_class[d], (random_range(0, 3) == 0) ? 4 : ((random_range(0, 1) == 0) ? 1 : 2));
          domain_busy[d] = 0;
          since = 0;
          gap = random_range(gap_min, gap_max);
          emitted++;
          last_device = 0;
          continue;
        end

        // candidate messages
        candidates.delete();
        foreach (active[i]) begin
          if (!(last_device && active[i].device)) begin
            candidates.push_back(i);
          end
        end
        // while closing, a one-line host message goes between two device beats
        closing = emitted >= total && candidates.size() == 0;
        if (closing || (emitted < total && active.size() < max_active &&
                        (candidates.size() == 0 || (waiting.size() < 3 && random_range(0, 3) == 0)))) begin
          message.domain = claim_domain();
          if (message.domain < 0) begin
            message.domain = pool_low;
          end
          if (!last_device && !closing && random_range(1, 100) <= device_percent * 2) begin
            message.cls = CLASS_DEV12;
            for (int tries = 0; tries < 20; tries++) begin
              message.cls = pick_class(0);
              if (class_device[message.cls]) begin
                break;
              end
            end
          end else begin
            message.cls = pick_class(1);
          end
          message.device = class_device[message.cls];
          message.base = {1'b0, 13'(random32()), random32()};
          message.length = closing ? 1 : random_range(1, 2 * gap_min + gap_max - 8);
          message.next = 0;
          message.early = random_range(0, (message.length > 4) ? 3 : message.length - 1);
          domain_class[message.domain] = message.cls;
          active.push_back(message);
          candidates.push_back(active.size() - 1);
        end
        if (candidates.size() == 0) begin
          last_device = 0;
          continue;
        end

        // next beat of one message
        pick = candidates[random_range(0, candidates.size() - 1)];
        message = active[pick];
        if (message.next < message.length - 1 - message.early) begin
          line = message.next;
        end else if (message.next == message.length - 1 - message.early) begin
          line = message.length - 1;
        end else begin
          line = message.next - 1;
        end
        be = (random_range(0, 9) == 0) ? {random32(), random32()} : '1;
        if (be == '0) begin
          be = '1;
        end
        send(make_write(message.domain, message.cls, message.base + 46'(line), line == message.length - 1, be));
        message.next++;
        last_device = message.device;
        since++;
        emitted++;
        if (message.next == message.length) begin
          waiting.push_back(message.domain);
          active.delete(pick);
        end else begin
          active[pick] = message;
        end
      end

      // completions of the finished messages
      foreach (waiting[i]) begin
        send_cqe(waiting[i], domain_class[waiting[i]], 2);
        domain_busy[waiting[i]] = 0;
      end
    endtask

    // START OF EVERY RUN
    task automatic start_run();
      bit [31:0] config_value;
      bit [31:0] id_value;

      rst_n_request = 0;
      reg_rst_n_request = 0;
      rx_valid = 0;
      rx_cmpl = 0;
      rx_addr = '0;
      rx_be = '0;
      rx_data = '0;
      rx_domain = '0;
      rx_class = '0;
      rx_cf = 0;
      hst_credit = '0;
      hst_ack_valid = '0;
      hst_ack_tag = '0;
      hst_ack_err = '0;
      dev_ready = 0;
      dev_flush_done = 0;
      csr_req = 0;
      csr_write = 0;
      csr_addr = '0;
      csr_wdata = '0;
      scan_mode_request = 0;
      scan_en = 0;
      scan_in = '0;

      repeat (3) @(posedge clk);
      checking = 1;
      repeat (5) @(posedge reg_clk);
      csr_checking = 1;
      @(posedge clk);
      #(0.4 * period_ns);
      rst_n_request = 1;
      @(posedge reg_clk);
      #3.1;
      reg_rst_n_request = 1;

      // the model exists once CONFIG gives its sizes
      csr_read_register(REG_ID, id_value);
      if (id_value !== ID_VALUE) begin
        fail($sformatf("ID reads %h", id_value));
      end
      csr_read_register(REG_CONFIG, config_value);
      domains = int'(config_value[9:0]);
      host_credits = int'(config_value[23:16]);
      if (domains < 128 || domains > 512 || host_credits < 1 || host_credits > 127 ||
          config_value[15:10] != 0 || config_value[31:24] != 0) begin
        fail($sformatf("CONFIG reads %h", config_value));
      end
      $display("DOMAINS %0d HOST_CREDITS %0d", domains, host_credits);
      model = new(domains, host_credits);
      pool_low = 100;
      pool_high = domains;
    endtask

    // WORKLOAD
    task automatic test_workload();
      real gbps;
      for (int c = 16; c < 40; c++) begin
        case (c % 5)
          0, 1: program_class(c, 0, 1, 16'(random32()), random_range(0, 63));
          2, 3: program_class(c, 0, 0, 16'(random32()), random_range(0, 63));
          default: program_class(c, 1, 0, 16'(random32()), 0, {random32(), random32()}, random_range(6, 20));
        endcase
        traffic_classes.push_back(c);
      end
      pool_low = 0;
      pool_high = domains;
      ack_delay_min = 4;
      ack_delay_max = 40;
      flush_delay_min = 8;
      flush_delay_max = 30;
      generate_traffic(20400, 15, 8, 64, 6);
      $display("workload offered %0d beats", rx_queue.size());
      measure = 1;
      wait_sent(200000);
      measure = 0;
      drain_and_check();
      gbps = real'(measured_beats) * 64.0 / (measure_last_ns - measure_first_ns);
      $display("workload accepted %0d beats, %0d host writes, %0d releases, %0d device transfers",
               measured_beats, latency_count, host_releases, device_transfers);
      $display("routes: path 0 by policy %0d, by completion-follows %0d, by proximity window %0d, path 1 %0d, device %0d",
               model.by_policy, model.by_follows, model.by_window, model.to_path1, model.to_device);
      $display("FIGURE rx_gbps %.2f", gbps);
      $display("FIGURE rx_to_host_cycles %0d", max_latency);
      if (measured_beats < 20000) begin
        fail("workload accepted fewer than 20000 beats");
      end
      if (gbps < 54.0) begin
        fail($sformatf("receive rate %.2f GB/s below 54.0", gbps));
      end
      if (max_latency > 6) begin
        fail($sformatf("receive-to-host latency %0d cycles above 6", max_latency));
      end
    endtask

    // ACKNOWLEDGEMENTS
    task automatic test_acks();
      bit [45:0] line;
      bit [45:0] first;
      bit [45:0] second;
      longint    seq;
      bit [7:0]  tag;
      int        fillers;
      int        count;
      program_standard_classes();

      // out of order, tracker full on path 1
      ack_stop[1] = 1;
      release_bound = 1000000;
      for (int i = 0; i < 300; i++) begin
        send_write(10 + i % 10, CLASS_NEAR0, data_base + 46'h1000 + 46'(i));
      end
      for (int d = 10; d < 20; d++) begin
        send_cqe(d, CLASS_NEAR0);
      end
      wait_cycles(600);
      if (model.outstanding(1) != 256) begin
        fail($sformatf("%0d path-1 writes outstanding, expected the tracker to fill at 256", model.outstanding(1)));
      end
      check_register(REG_TRK1, "tracker full");
      ack_lifo = 1;
      ack_stop[1] = 0;
      tight_release();
      wait_quiet();
      ack_lifo = 0;
      check_register(REG_TRK1, "tracker drained");

      // duplicate of an acknowledged tag still in the window
      first = data_base + 46'h2000;
      second = data_base + 46'h2001;
      hold_addr[first] = 1;
      hold_addr[second] = 1;
      send_write(20, CLASS_NEAR0, first);
      send_write(21, CLASS_NEAR0, second);
      send_cqe(21, CLASS_NEAR0);
      wait_transferred(second);
      wait_cycles(10);
      release_addr(second);
      wait_cycles(10);
      inject1.push_back('{tag_of_addr[second], 1'b0});
      wait_cycles(150);
      expect_register(REG_ERR_STICKY, 32'h2, 32'hFFFF_FFFF, "duplicate path-1 acknowledgement");
      release_addr(first);
      wait_quiet();
      csr_write_register(REG_ERR_STICKY, 32'h2);
      check_register(REG_ERR_STICKY, "sticky cleared");

      // duplicate of a retired tag, then the same tag given to a held write
      line = data_base + 46'h3000;
      send_write(22, CLASS_ALLOC, line);
      wait_quiet();
      seq = seq_of_addr[line];
      tag = tag_of_addr[line];
      inject0.push_back('{tag, 1'b0});
      wait_cycles(20);
      fillers = int'(seq + 256 - model.tail[0]);
      for (int i = 0; i < fillers; i++) begin
        send_write(23, CLASS_ALLOC, data_base + 46'h3100 + 46'(i));
      end
      line = data_base + 46'h3400;
      hold_addr[line] = 1;
      send_write(24, CLASS_ALLOC, line);
      send_cqe(24, CLASS_ALLOC);
      wait_transferred(line);
      if (tag_of_addr[line] != tag) begin
        fail($sformatf("bench: reused tag %0d, expected %0d", tag_of_addr[line], tag));
      end
      wait_cycles(200);
      release_addr(line);
      wait_quiet();

      // acknowledgement ahead of the tail, then that tag given to a held write
      tag = 8'(model.tail[1] + 100);
      inject1.push_back('{tag, 1'b0});
      wait_cycles(20);
      for (int i = 0; i < 100; i++) begin
        send_write(25, CLASS_NEAR0, data_base + 46'h3500 + 46'(i));
      end
      line = data_base + 46'h3700;
      hold_addr[line] = 1;
      send_write(26, CLASS_NEAR0, line);
      send_cqe(26, CLASS_NEAR0);
      wait_transferred(line);
      if (tag_of_addr[line] != tag) begin
        fail($sformatf("bench: tag %0d, expected %0d", tag_of_addr[line], tag));
      end
      wait_cycles(200);
      release_addr(line);
      wait_quiet();
      expect_register(REG_ERR_STICKY, 32'h3, 32'hFFFF_FFFF, "dropped acknowledgements on both paths");
      csr_write_register(REG_ERR_STICKY, 32'h3);
      check_register(REG_ERR_STICKY, "sticky cleared");

      // spurious flush answer, then a flush that must really be answered
      flush_inject = 1;
      wait_cycles(10);
      flush_stop = 1;
      send_write(27, CLASS_DEV12, data_base + 46'h3800);
      send_cqe(27, CLASS_DEV12);
      wait_cycles(250);
      flush_stop = 0;
      wait_quiet();
      expect_register(REG_ERR_STICKY, 32'h4, 32'hFFFF_FFFF, "spurious flush answer");
      csr_write_register(REG_ERR_STICKY, 32'h4);

      // flush answer while the flush read waits behind a device write, then on the port itself
      for (int presented = 0; presented < 2; presented++) begin
        phase(presented ? "flush answer while the flush read waits on the device port" :
                          "flush answer while the flush read waits in the device queue");
        line = data_base + 46'h3810 + 46'(presented);
        release_bound = 1000000;
        count = int'(model.releases);
        flush_stop = 1;
        dev_stop = !presented;
        send_write(28 + presented, CLASS_DEV12, line);
        wait_sent();
        wait_cycles(20);
        dev_stop = 1;
        send_cqe(28 + presented, CLASS_DEV12);
        wait_sent();
        wait_cycles(40);
        if (dev_valid !== 1'b1 || dev_flush !== presented[0] || model.device_queue.size() != 2 - presented) begin
          fail("bench: the flush read is not waiting untransferred");
        end
        flush_inject = 1;
        wait_cycles(60);
        if (model.releases != count) begin
          fail("completion released on a flush answer that came before its flush read was transferred");
        end
        check_register(REG_FLUSH, "flush answer ahead of the flush transfer");
        expect_register(REG_ERR_STICKY, 32'h4, 32'hFFFF_FFFF, "flush answer ahead of the flush transfer");
        expect_register(REG_OCC, 32'h1, 32'h7F, "flush answer ahead of the flush transfer");
        csr_write_register(REG_ERR_STICKY, 32'h4);
        dev_stop = 0;
        wait_cycles(40);
        if (model.flushes_sent != model.flushes_made) begin
          fail("bench: the flush read did not leave the device queue");
        end
        tight_release();
        flush_stop = 0;
        wait_released(count + 1, 400);
        wait_quiet();
        check_register(REG_ERR_STICKY, "flush answered after its transfer");
        check_register(REG_FLUSH, "flush answered after its transfer");
      end

      // error capture under a saturated path 1
      ack_delay_min = 1;
      ack_delay_max = 2;
      for (int i = 0; i < 1200; i++) begin
        line = data_base + 46'h10000 + 46'(i * 7);
        if (i == 300) begin
          error_addr[line] = 1;
        end
        send_write(i % domains, CLASS_NEAR0, line);
      end
      wait_quiet();
      check_register(REG_ERRCAP_STATUS, "capture under saturated path 1");
      check_register(REG_ERRCAP_DOMAIN, "capture under saturated path 1");
      check_register(REG_ERRCAP_ADDR, "capture under saturated path 1");

      // later errors are counted and leave the capture alone
      for (int i = 0; i < 600; i++) begin
        line = data_base + 46'h20000 + 46'(i * 5);
        if (i % 100 == 50) begin
          error_addr[line] = 1;
        end
        send_write((i * 3) % domains, CLASS_ALLOC, line);
      end
      wait_quiet();
      expect_register(REG_CNT_ERR_ACK, 32'd6, 32'hFFFF_FFFF, "errors while the capture is full");
      check_register(REG_ERRCAP_STATUS, "capture kept");
      check_register(REG_ERRCAP_ADDR, "capture kept");
      csr_write_register(REG_ERRCAP_STATUS, 32'h0);
      check_register(REG_ERRCAP_STATUS, "capture kept after writing 0");
      csr_write_register(REG_ERRCAP_STATUS, 32'h1);
      check_register(REG_ERRCAP_STATUS, "capture cleared");
      csr_write_register(REG_CNT_ERR_ACK, 32'h0);
      check_register(REG_CNT_ERR_ACK, "error counter cleared");

      // errors on both paths in one cycle
      first = data_base + 46'h30000;
      second = data_base + 46'h30001;
      hold_addr[first] = 1;
      hold_addr[second] = 1;
      send_write(40, CLASS_ALLOC, first);
      send_write(41, CLASS_NEAR0, second);
      wait_transferred(second);
      wait_cycles(30);
      release_addr(first, 1);
      release_addr(second, 1);
      wait_quiet();
      check_register(REG_ERRCAP_STATUS, "errors on both paths");
      check_register(REG_ERRCAP_DOMAIN, "errors on both paths");
      check_register(REG_ERRCAP_ADDR, "errors on both paths");
      expect_register(REG_CNT_ERR_ACK, 32'd1, 32'hFFFF_FFFF, "path-1 error counted");
      csr_write_register(REG_ERRCAP_STATUS, 32'h1);
      csr_write_register(REG_CNT_ERR_ACK, 32'h0);

      // error capture under a saturated path 0 with completions in flight
      for (int i = 0; i < 800; i++) begin
        line = data_base + 46'h40000 + 46'(i * 3);
        if (i == 200) begin
          error_addr[line] = 1;
        end
        send_write(50 + i % 20, CLASS_ALLOC, line);
        if (i % 40 == 39) begin
          send_cqe(50 + i % 20, CLASS_ALLOC);
        end
      end
      wait_quiet();
      check_register(REG_ERRCAP_STATUS, "capture under saturated path 0");
      check_register(REG_ERRCAP_DOMAIN, "capture under saturated path 0");
      check_register(REG_ERRCAP_ADDR, "capture under saturated path 0");
      csr_write_register(REG_ERRCAP_STATUS, 32'h1);

      // error answered only once the tracker is full, so every other row has been rewritten
      for (int path = 0; path < 2; path++) begin
        phase($sformatf("late error on path %0d with the tracker full", path));
        line = data_base + 46'h5_0000 + 46'(path * 4096);
        hold_addr[line] = 1;
        release_bound = 1000000;
        send_write(77 + path, path ? CLASS_NEAR0 : CLASS_ALLOC, line);
        for (int i = 1; i < 300; i++) begin
          send_write(79 + path, path ? CLASS_NEAR0 : CLASS_ALLOC, line + 46'(i));
        end
        wait_cycles(450);
        if (model.outstanding(path[0]) != 256) begin
          fail($sformatf("%0d tags outstanding on path %0d, expected a full tracker", model.outstanding(path[0]), path));
        end
        release_addr(line, 1);
        tight_release();
        wait_quiet();
        check_register(REG_ERRCAP_STATUS, "late error with the tracker full");
        check_register(REG_ERRCAP_DOMAIN, "late error with the tracker full");
        check_register(REG_ERRCAP_ADDR, "late error with the tracker full");
        csr_write_register(REG_ERRCAP_STATUS, 32'h1);
      end
      drain_and_check();
    endtask

    // ORDERING
    task automatic test_ordering();
      bit [45:0] line;
      bit [45:0] other;
      bit [45:0] cq;
      beat_t     beat;
      beat_t     later;
      bit [511:0] expected;
      int        folded;
      int        outside;
      program_standard_classes();

      // completion directly behind its last write, on each path and on the device
      line = data_base + 46'h100;
      hold_addr[line] = 1;
      send_write(30, CLASS_ALLOC, line, 1);
      send_cqe(30, CLASS_ALLOC);
      wait_transferred(line);
      wait_cycles(150);
      release_addr(line);
      line = data_base + 46'h101;
      hold_addr[line] = 1;
      send_write(31, CLASS_NEAR0, line);
      send_cqe(31, CLASS_NEAR0);
      wait_transferred(line);
      wait_cycles(150);
      release_addr(line);
      flush_stop = 1;
      send_write(32, CLASS_DEV12, data_base + 46'h102, 1);
      send_cqe(32, CLASS_DEV12);
      wait_cycles(150);
      flush_stop = 0;
      wait_quiet();

      // one domain on both paths and the device
      line = data_base + 46'h110;
      other = data_base + 46'h111;
      hold_addr[line] = 1;
      hold_addr[other] = 1;
      flush_stop = 1;
      send_write(33, CLASS_ALLOC, line);
      send_write(33, CLASS_NEAR0, other);
      send_write(33, CLASS_DEV12, data_base + 46'h112);
      send_cqe(33, CLASS_DEV12);
      send_cqe(34, CLASS_ALLOC);
      wait_transferred(other);
      wait_cycles(100);
      release_addr(other);
      wait_cycles(50);
      flush_stop = 0;
      wait_cycles(50);
      release_addr(line);
      wait_quiet();

      // completion behind its write under a credit stall, each path
      for (int path = 0; path < 2; path++) begin
        credit_interval[path] = -1;
        release_bound = 1000000;
        for (int i = 0; i < host_credits + 6; i++) begin
          send_write(35, path ? CLASS_NEAR0 : CLASS_ALLOC, data_base + 46'h200 + 46'(i));
        end
        line = data_base + 46'h300 + 46'(path);
        hold_addr[line] = 1;
        send_write(36 + path, path ? CLASS_NEAR0 : CLASS_ALLOC, line);
        send_cqe(36 + path, path ? CLASS_NEAR0 : CLASS_ALLOC);
        wait_cycles(120);
        credit_interval[path] = 0;
        tight_release();
        wait_transferred(line);
        wait_cycles(150);
        release_addr(line);
        wait_quiet();
      end

      // message end carried by the bypass from older beats
      line = data_base + 46'h4000;
      send_write(38, CLASS_NEAR8, line, 1);
      send_write(38, CLASS_NEAR8, line - 46'd3);
      send_write(38, CLASS_NEAR8, line - 46'd9);
      send_write(38, CLASS_NEAR8, line - 46'd8);
      send_cqe(38, CLASS_NEAR8);
      send_write(38, CLASS_NEAR8, line - 46'd1);
      send_write(39, CLASS_NEAR8, line + 46'd20, 1);
      send_write(39, CLASS_NEAR8, line + 46'd12, 1);
      send_write(39, CLASS_NEAR8, line + 46'd19);
      send_write(39, CLASS_NEAR8, line + 46'd11);
      send_write(39, CLASS_DEV12, line + 46'd40, 1);
      send_write(39, CLASS_NEAR8, line + 46'd35);
      send_write(39, CLASS_INVALID, line + 46'd60, 1);
      send_write(39, CLASS_NEAR63, line + 46'd0);
      send_write(39, CLASS_NEAR63, line - 46'd4);
      send_cqe(39, CLASS_NEAR8);
      wait_quiet();

      // proximity window edges, wrap and alias of the 12-bit end
      line = data_base + 46'h5100;
      send_write(40, CLASS_NEAR63, line, 1);
      send_write(40, CLASS_NEAR0, line);
      send_write(40, CLASS_NEAR0, line - 46'd1);
      send_write(40, CLASS_NEAR63, line - 46'd63);
      send_write(40, CLASS_NEAR63, line - 46'd64);
      send_write(40, CLASS_NEAR63, line + 46'd1);
      send_write(40, CLASS_NEAR63, line + 46'd4096);
      send_write(40, CLASS_NEAR8, line + 46'h10_0000 - 46'd8);
      send_cqe(40, CLASS_NEAR8);
      beat = make_cqe(40, CLASS_NEAR8, data_base + 46'h5200, quarter_enables(4'b0001));
      beat.cf = 1;
      send(beat);
      send_write(40, CLASS_NEAR63, data_base + 46'h51FF);
      send_cqe(40, CLASS_NEAR8);
      line = data_base + 46'h6005;
      send_write(41, CLASS_NEAR8, line, 1);
      send_write(41, CLASS_NEAR8, line - 46'd7);
      send_write(41, CLASS_NEAR8, line - 46'd9);
      send_write(41, CLASS_NEAR8, line - 46'd8);
      send_write(41, CLASS_ALLOC, line - 46'd100);
      send_write(41, CLASS_WIDE, line - 46'd100);
      send_cqe(41, CLASS_NEAR8);
      send_write(41, CLASS_NEAR8, line - 46'd2);
      wait_quiet();

      // completion of an invalid class behind outstanding writes
      program_class(CLASS_INVALID, 0, 1, 16'h9999, 0);
      csr_write_register(REG_CLS_INDEX, CLASS_INVALID);
      csr_write_register(REG_CLS_CMD, 32'd2);
      line = data_base + 46'h7000;
      other = data_base + 46'h7001;
      hold_addr[line] = 1;
      hold_addr[other] = 1;
      send_write(42, CLASS_ALLOC, line);
      send_write(42, CLASS_NEAR0, other);
      send_cqe(42, CLASS_INVALID);
      send_write(43, CLASS_INVALID, data_base + 46'h7002, 1);
      send_write(43, CLASS_NEAR8, data_base + 46'h7001);
      send_cqe(43, CLASS_INVALID);
      wait_transferred(other);
      wait_cycles(150);
      release_addr(other);
      wait_cycles(60);
      release_addr(line);
      wait_quiet();
      expect_register(REG_CNT_INVALID_CLASS, 32'(model.count_invalid), 32'hFFFF_FFFF, "invalid-class writes");

      // two 32-byte entries in one line, a ragged mask and an entry with no full quarter
      cq = cq_base + 46'h7_0000;
      beat = make_cqe(44, CLASS_ALLOC, cq, quarter_enables(4'b0011));
      later = make_cqe(44, CLASS_ALLOC, cq, quarter_enables(4'b1100));
      line = data_base + 46'h7100;
      hold_addr[line] = 1;
      send_write(44, CLASS_ALLOC, line);
      send(beat);
      send(later);
      wait_transferred(line);
      wait_cycles(40);
      release_addr(line);
      wait_quiet();
      expected = (beat.data & byte_mask(quarter_enables(4'b0011))) | (later.data & byte_mask(quarter_enables(4'b1100)));
      if (host_memory[cq] !== expected) begin
        fail("line with two 32-byte completion entries lost one of them");
      end
      send(make_cqe(45, CLASS_ALLOC, cq + 46'd1, 64'h0000_0000_00FF_FFFF));
      send(make_cqe(45, CLASS_ALLOC, cq + 46'd2, 64'h0000_0000_0000_7FFF));
      send(make_cqe(45, CLASS_ALLOC, cq + 46'd3, '1));
      wait_quiet();
      expect_register(REG_ERR_STICKY, 32'h10, 32'hFFFF_FFFF, "ragged completion byte enables");
      csr_write_register(REG_ERR_STICKY, 32'h10);

      // two writes to one line on different paths are applied in issue order
      line = data_base + 46'h8000;
      beat = make_write(46, CLASS_ALLOC, line, 0, '1);
      later = make_write(47, CLASS_NEAR0, line, 0, 64'h0000_0000_FFFF_FFFF);
      send(beat);
      send(later);
      other = data_base + 46'h8001;
      send(make_write(47, CLASS_NEAR0, other, 0, '1));
      send(make_write(46, CLASS_ALLOC, other, 0, 64'hFFFF_0000_0000_FFFF));
      ack_lifo = 1;
      wait_quiet();
      ack_lifo = 0;
      expected = (beat.data & ~byte_mask(64'h0000_0000_FFFF_FFFF)) | (later.data & byte_mask(64'h0000_0000_FFFF_FFFF));
      if (host_memory[line] !== expected) begin
        fail("line written on path 0 then path 1 does not hold the later write's bytes");
      end

      // folded domains
      if (domains < 512) begin
        outside = (domains + 48 <= 511) ? domains + 48 : 511;
        folded = outside % domains;
        line = data_base + 46'h9000;
        other = data_base + 46'h8FFE;
        hold_addr[other] = 1;
        send_write(outside, CLASS_NEAR8, line, 1);
        send_write(folded, CLASS_NEAR8, other);
        send_cqe(outside, CLASS_NEAR8);
        wait_transferred(other);
        wait_cycles(100);
        release_addr(other);
        wait_quiet();
        expect_register(REG_ERR_STICKY, 32'h8, 32'hFFFF_FFFF, "domain out of range");
        expect_register(REG_CNT_DOMAIN_RANGE, 32'd2, 32'hFFFF_FFFF, "domain out of range");
      end else begin
        $display("DOMAINS is 512: no domain lies out of range");
      end

      // device address translation
      for (int i = 0; i < 40; i++) begin
        send_write(48, (i % 3 == 0) ? CLASS_DEV12 : ((i % 3 == 1) ? CLASS_DEV0 : CLASS_DEV50),
                   {random32(), random32()}, 0);
        send_write(48, CLASS_ALLOC, data_base + 46'hA000 + 46'(i));
      end
      send_cqe(48, CLASS_ALLOC);
      drain_and_check();
    endtask

    // EVERY DOMAIN
    // A lone outstanding write per path makes any wrong stored tag resolve as passed and release early.
    // Completions trail their writes by four idle clocks, so they read the stored state, not the bypass.
    task automatic test_domains();
      bit [11:0] ends [];
      bit [11:0] end_line;
      bit [45:0] line;
      bit [45:0] held0;
      bit [45:0] held1;
      bit [45:0] later1;
      int        released;
      program_standard_classes();
      ack_delay_min = 1;
      ack_delay_max = 3;
      flush_delay_min = 2;
      flush_delay_max = 5;

      // message ends of every domain, then their complements
      ends = new[domains];
      foreach (ends[d]) begin
        ends[d] = 12'(random32());
      end
      for (int pass = 0; pass < 2; pass++) begin
        phase(pass ? "complemented message ends of every domain" : "message ends of every domain");
        for (int d = 0; d < domains; d++) begin
          end_line = pass ? ~ends[d] : ends[d];
          line = {data_base[45:24], 12'(d), end_line};
          send_write(d, CLASS_NEAR0, line, 1);
        end
        for (int d = 0; d < domains; d++) begin
          end_line = pass ? ~ends[d] : ends[d];
          send_write(d, CLASS_NEAR0, {data_base[45:25], 1'b1, 12'(d), end_line});
          send_write(d, CLASS_NEAR0, {data_base[45:24], 12'(d), 12'(end_line + 12'd1)});
        end
        for (int d = 0; d < domains; d++) begin
          send_cqe(d, CLASS_NEAR0, 1);
        end
        for (int d = 0; d < domains; d++) begin
          end_line = pass ? ~ends[d] : ends[d];
          send_write(d, CLASS_NEAR0, {data_base[45:25], 1'b1, 12'(d), end_line});
        end
        wait_quiet(100000);
      end

      // last tags and touched bits of every domain
      phase("last tags and touched bits of every domain");
      for (int d = 0; d < domains; d++) begin
        held0 = {data_base[45:24], 12'(d), 12'h0};
        held1 = held0 + 46'd1;
        later1 = held0 + 46'd2;
        hold_addr[held0] = 1;
        hold_addr[later1] = 1;
        released = int'(model.releases);
        send_write(d, CLASS_ALLOC, held0);
        send_write(d, CLASS_NEAR0, held1);
        send_write(d, CLASS_DEV12, held0 + 46'd3);
        send_cqe(d, CLASS_NEAR0, 1, 4);
        send_write(d, CLASS_NEAR0, later1);
        send_cqe(d, CLASS_ALLOC, 1, 4);
        wait_transferred(later1);
        wait_cycles(25);
        release_addr(held0);
        wait_released(released + 1, 1000);
        wait_cycles(25);
        release_addr(later1);
        wait_released(released + 2, 1000);
      end
      drain_and_check();
    endtask

    // STALLS AND BACK-PRESSURE
    task automatic test_stalls();
      int device_beats;
      bit [31:0] value;
      bit [45:0] line;
      longint    start;
      int        count;
      program_standard_classes();

      // credit starvation on each path
      for (int path = 0; path < 2; path++) begin
        credit_interval[path] = -1;
        release_bound = 1000000;
        generate_traffic(600, 15, 10, 30, 4);
        wait_cycles(800);
        if (model.credits[path] != 0) begin
          fail($sformatf("path %0d still holds %0d credits after starvation", path, model.credits[path]));
        end
        check_register(REG_CREDITS, "credit starvation");
        credit_interval[path] = 3;
        wait_cycles(600);
        credit_interval[path] = 0;
        tight_release();
        wait_quiet(40000);
      end

      // returned credit beyond HOST_CREDITS
      credit_extra[1] = 1;
      wait_cycles(10);
      check_register(REG_ERR_STICKY, "credit overflow");
      check_register(REG_CREDITS, "credit overflow");
      csr_write_register(REG_ERR_STICKY, 32'h20);

      // device back-pressure with slow flush answers and a gappy receive stream
      rx_idle_percent = 20;
      dev_ready_percent = 30;
      flush_delay_min = 50;
      flush_delay_max = 200;
      release_bound = 1000000;
      generate_traffic(1500, 30, 10, 30, 4);
      wait_sent(100000);
      dev_ready_percent = 100;
      wait_quiet(40000);
      tight_release();
      default_policies();

      // device queue full
      dev_stop = 1;
      release_bound = 1000000;
      device_beats = 0;
      for (int i = 0; i < 100; i++) begin
        send_write(60 + i % 8, (i % 2) ? CLASS_DEV12 : CLASS_DEV0, data_base + 46'hB000 + 46'(i));
        send_write(70 + i % 8, CLASS_ALLOC, data_base + 46'hC000 + 46'(i));
        if (i % 25 == 24) begin
          send_cqe(60 + i % 8, CLASS_DEV12);
        end
      end
      wait_cycles(600);
      csr_read_register(REG_OCC, value);
      $display("device queue holds %0d entries with dev_ready low", value[14:8]);
      if (value[14:8] != 64) begin
        fail($sformatf("device queue holds %0d entries with dev_ready low, expected it full", value[14:8]));
      end
      dev_stop = 0;
      tight_release();
      wait_quiet();

      // completion gate full behind a waiting head
      hold_addr[data_base + 46'hD000] = 1;
      release_bound = 1000000;
      send_write(80, CLASS_NEAR0, data_base + 46'hD000);
      send_cqe(80, CLASS_NEAR0);
      for (int i = 0; i < 70; i++) begin
        send_cqe(81 + i % 16, CLASS_ALLOC, 1);
      end
      send_write(99, CLASS_ALLOC, data_base + 46'hD001);
      wait_cycles(400);
      expect_register(REG_OCC, 32'd64, 32'h7F, "completion gate full");
      if (seq_of_addr.exists(data_base + 46'hD001)) begin
        fail("write behind a refused completion entry overtook it");
      end
      release_addr(data_base + 46'hD000);
      tight_release();
      wait_quiet();

      // path-0 tracker full holds back a ready release
      ack_stop[0] = 1;
      release_bound = 1000000;
      for (int i = 0; i < 300; i++) begin
        send_write(90 + i % 4, CLASS_ALLOC, data_base + 46'hE000 + 46'(i));
        if (i == 10) begin
          send_cqe(95, CLASS_ALLOC);
        end
      end
      wait_cycles(600);
      if (model.outstanding(0) != 256) begin
        fail($sformatf("%0d path-0 tags outstanding, expected 256", model.outstanding(0)));
      end
      check_register(REG_TRK0, "path-0 tracker full");
      ack_stop[0] = 0;
      tight_release();
      wait_quiet();

      // crowded gate with a ready head while path-0 credits are withheld
      phase("path-1 stream past a crowded gate without path-0 credits");
      line = data_base + 46'hF000;
      hold_addr[line] = 1;
      credit_interval[0] = -1;
      release_bound = 1000000;
      count = int'(model.releases);
      send_write(100, CLASS_NEAR0, line);
      send_cqe(100, CLASS_NEAR0);
      for (int i = 0; i < 56; i++) begin
        send_cqe(101 + i % 8, CLASS_ALLOC, 1);
      end
      for (int i = 0; i < host_credits; i++) begin
        send_write(110, CLASS_ALLOC, data_base + 46'hF100 + 46'(i));
      end
      wait_sent();
      wait_cycles(100);
      if (model.credits[0] != 0 || model.gate.size() != 57) begin
        fail($sformatf("bench: %0d path-0 credits and %0d waiting entries, expected 0 and 57", model.credits[0], model.gate.size()));
      end
      release_addr(line);
      wait_cycles(40);
      if (model.ready_since < 0) begin
        fail("bench: the head of the crowded gate is not ready");
      end
      expect_register(REG_OCC, 32'd57, 32'h7F, "crowded gate");
      for (int i = 0; i < 300; i++) begin
        send_write(111, CLASS_NEAR0, data_base + 46'hF200 + 46'(i));
      end
      start = cycle;
      wait_transferred(data_base + 46'hF200 + 46'd299, 2000);
      $display("300 path-1 writes past a crowded gate without path-0 credits in %0d clocks", cycle - start);
      if (cycle - start > 340) begin
        fail($sformatf("300 path-1 writes took %0d clocks while a release waited for a path-0 credit", cycle - start));
      end
      if (model.gate.size() != 57) begin
        fail("bench: a completion left without a path-0 credit");
      end
      credit_interval[0] = 0;
      tight_release();
      wait_released(count + 57, 2000);
      drain_and_check();
    endtask

    // RELEASE SCHEDULING
    task automatic test_release();
      longint    seq0;
      longint    seq1;
      longint    start;
      longint    crowded_end;
      int        count;
      real       gbps;
      bit [45:0] line0;
      bit [45:0] line1;
      program_standard_classes();

      // a ready completion under a path-0 stream with one credit every two clocks
      credit_interval[0] = 2;
      ack_delay_min = 2;
      ack_delay_max = 6;
      for (int i = 0; i < 200; i++) begin
        send_write(60, CLASS_ALLOC, data_base + 46'h1_0000 + 46'(i));
      end
      send_cqe(61, CLASS_ALLOC);
      for (int i = 0; i < 1500; i++) begin
        send_write(60, CLASS_ALLOC, data_base + 46'h1_1000 + 46'(i));
      end
      release_wait_worst = 0;
      wait_released(1, 20000);
      $display("release under a credit-limited path-0 stream waited %0d clocks", release_wait_worst);
      wait_sent(20000);
      credit_interval[0] = 0;
      wait_quiet();

      // head waiting through more than 512 issues on both paths
      line0 = data_base + 46'h2_0000;
      line1 = data_base + 46'h2_0001;
      flush_stop = 1;
      release_bound = 1000000;
      send_write(62, CLASS_ALLOC, line0);
      send_write(62, CLASS_NEAR0, line1);
      send_write(62, CLASS_DEV12, data_base + 46'h2_0002);
      send_cqe(62, CLASS_ALLOC);
      wait_transferred(line1);
      wait_cycles(80);
      seq0 = seq_of_addr[line0];
      seq1 = seq_of_addr[line1];
      hold_seq0[seq0 + 512] = 1;
      hold_seq1[seq1 + 512] = 1;
      count = int'(seq1 + 520 - model.tail[1]);
      for (int i = 0; i < count; i++) begin
        send_write(63, CLASS_NEAR0, data_base + 46'h2_1000 + 46'(i));
        send_write(63, CLASS_ALLOC, data_base + 46'h2_2000 + 46'(i));
      end
      wait_quiet_except_held(2);
      if (model.tail[0] <= seq0 + 512 || model.tail[1] <= seq1 + 512) begin
        fail("bench: the stream did not pass the wrapped tags");
      end
      tight_release();
      flush_stop = 0;
      wait_released(2, 1000);
      release_all_holds();
      wait_quiet();

      // four completions in every 32 beats at full rate
      ack_delay_min = 3;
      ack_delay_max = 10;
      for (int block = 0; block < 100; block++) begin
        for (int i = 0; i < 32; i++) begin
          if (i % 8 == 7) begin
            send_cqe(64 + (block * 4 + i / 8) % 32, (i / 8) % 2 ? CLASS_NEAR0 : CLASS_ALLOC);
          end else begin
            send_write(64 + (block * 4 + i / 8) % 32, (i % 2) ? CLASS_NEAR0 : CLASS_ALLOC,
                       data_base + 46'h3_0000 + 46'(block * 32 + i));
          end
        end
      end
      measure = 1;
      measured_beats = 0;
      wait_sent();
      measure = 0;
      gbps = real'(measured_beats) * 64.0 / (measure_last_ns - measure_first_ns);
      $display("four completions in 32 beats: %0d beats at %.2f GB/s", measured_beats, gbps);
      if (gbps < 54.0) begin
        fail($sformatf("four completions in 32 beats run at %.2f GB/s, below 54.0", gbps));
      end
      wait_quiet();

      // bursts of back-to-back completions
      for (int burst = 0; burst < 4; burst++) begin
        for (int i = 0; i < 16; i++) begin
          send_write(100 + i, (i % 2) ? CLASS_NEAR0 : CLASS_ALLOC, data_base + 46'h4_0000 + 46'(burst * 16 + i));
        end
        for (int i = 0; i < 16; i++) begin
          send_cqe(100 + i, CLASS_ALLOC, 1);
        end
        for (int i = 0; i < 64; i++) begin
          send_write(120, CLASS_NEAR0, data_base + 46'h4_1000 + 46'(burst * 64 + i));
        end
      end
      wait_quiet();

      // many waiting entries under a stream with no free slot
      line1 = data_base + 46'h5_0000;
      hold_addr[line1] = 1;
      release_bound = 1000000;
      send_write(130, CLASS_NEAR0, line1);
      send_cqe(130, CLASS_NEAR0);
      for (int i = 0; i < 56; i++) begin
        send_cqe(131 + i % 8, CLASS_ALLOC, 1);
      end
      for (int i = 0; i < 3000; i++) begin
        send_write(140, CLASS_NEAR0, data_base + 46'h5_1000 + 46'(i));
      end
      wait_cycles(300);
      tight_release();
      release_addr(line1);
      start = cycle;
      count = int'(model.releases);

      // forced slots while 48 or more entries wait, then the 256-clock bound
      wait_released(count + 10, 256);
      $display("10 releases from a gate of 57 entries in %0d clocks under the stream", cycle - start);
      crowded_end = cycle;
      wait_released(count + 11, 600);
      if (cycle - crowded_end < 200) begin
        fail($sformatf("release from a gate of 47 entries took a slot %0d clocks after the previous one, with no free slot",
                       cycle - crowded_end));
      end
      wait_released(count + 57, 20000);
      $display("57 waiting entries released in %0d clocks under the stream", cycle - start);
      drain_and_check();
    endtask

    // Waits until only the given number of held acknowledgements is outstanding.
    task automatic wait_quiet_except_held(int held, int limit = 20000);
      longint start;
      start = cycle;
      while (!(rx_queue.size() == 0 && !rx_presenting && model.host_queue.size() == 0 &&
               pending_acks.size() == held && credit_owed[0] == 0 && credit_owed[1] == 0 &&
               credit_due0.size() == 0 && credit_due1.size() == 0)) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail("traffic did not settle around the held acknowledgements");
        end
      end
      wait_cycles(20);
    endtask

    // ERROR CAPTURE AGAINST A RELEASE
    task automatic test_errcap();
      bit [45:0] held;
      bit [45:0] wrong;
      bit [45:0] side;
      bit [45:0] contender;
      bit [45:0] cq;
      int        d;
      int        released;
      program_standard_classes();
      for (int k = -3; k <= 12; k++) begin
        d = 150 + (k + 3) * 4;
        held = data_base + 46'h10_0000 + 46'((k + 3) * 16);
        wrong = held + 46'd1;
        side = held + 46'd2;
        contender = held + 46'd3;
        cq = cq_line(d);
        hold_addr[held] = 1;
        hold_addr[wrong] = 1;
        hold_addr[cq] = 1;
        send_write(d, CLASS_ALLOC, held);
        send_cqe(d, CLASS_ALLOC);
        send_write(d + 1, CLASS_ALLOC, wrong);
        send_write(d + 2, CLASS_NEAR0, side);
        send_cqe(d + 2, CLASS_NEAR0);
        wait_sent();
        wait_transferred(side);
        wait_cycles(40);
        released = int'(model.releases);

        // acknowledge the last write and the error k clocks apart
        for (int j = -3; j <= 12; j++) begin
          if (j == 0) begin
            release_addr(held);
          end
          if (j == k) begin
            release_addr(wrong, 1);
          end
          if ((k % 2) != 0 && j == k - 4) begin
            send_write(d + 3, CLASS_ALLOC, contender);
          end
          @(posedge clk);
        end
        wait_released(released + 2, 2000);
        wait_cycles(40);
        check_register(REG_ERRCAP_STATUS, "error next to a release");
        check_register(REG_ERRCAP_DOMAIN, "error next to a release");
        check_register(REG_ERRCAP_ADDR, "error next to a release");
        csr_write_register(REG_ERRCAP_STATUS, 32'h1);

        // the release's own tracker entry
        release_addr(cq, 1);
        wait_cycles(40);
        check_register(REG_ERRCAP_STATUS, "error on a released completion");
        check_register(REG_ERRCAP_DOMAIN, "error on a released completion");
        check_register(REG_ERRCAP_ADDR, "error on a released completion");
        csr_write_register(REG_ERRCAP_STATUS, 32'h1);
        wait_quiet();
      end
      check_register(REG_CNT_ERR_ACK, "no error counted");
      drain_and_check();
    endtask

    // CORE RESET
    task automatic test_core_reset();
      bit [45:0] line;
      longint    first_tail;
      bit [31:0] value;
      bit        aborted;
      program_standard_classes();

      // reset while path 1 is starved and the pipeline, device queue and gate are full of work
      credit_interval[1] = -1;
      dev_stop = 1;
      release_bound = 1000000;
      line = data_base + 46'h100;
      hold_addr[line] = 1;
      send_write(90, CLASS_NEAR8, line, 1);
      send_cqe(90, CLASS_NEAR8);
      for (int i = 0; i < 90; i++) begin
        send_write(91 + i % 5, CLASS_NEAR0, data_base + 46'h1000 + 46'(i));
        if (i % 3 == 0) begin
          send_write(96 + i % 3, CLASS_DEV12, data_base + 46'h2000 + 46'(i));
        end
        if (i % 10 == 0) begin
          send_cqe(91 + i % 5, CLASS_NEAR0);
        end
      end
      for (int i = 0; i < 20; i++) begin
        send_write(98, CLASS_ALLOC, data_base + 46'h3000 + 46'(i));
      end
      wait_cycles(400);
      if (rx_queue.size() == 0) begin
        fail("bench: starvation did not back up the receive stream");
      end
      fork
        core_reset(0.37, 5, 0.61);
      join_none
      wait_cycles(3);
      default_policies();
      release_bound = 1000000;
      wait (rst_n === 1'b1);
      wait_quiet();
      tight_release();
      if (model.count_invalid == 0) begin
        fail("bench: no beat was offered across the reset");
      end
      check_status("after core reset");
      for (int c = 0; c < 12; c++) begin
        csr_write_register(REG_CLS_INDEX, 32'(c));
        check_register(REG_CLS_CMD, "class valid bits after core reset");
      end
      check_register(REG_CLS_INDEX, "after core reset");
      check_register(REG_CLS_DATA0, "after core reset");

      // domain state and credits start again
      program_standard_classes();
      send_write(90, CLASS_NEAR8, line - 46'd1);
      send_cqe(90, CLASS_NEAR8);
      wait_quiet();
      first_tail = model.tail[1];
      credit_interval[1] = -1;
      release_bound = 1000000;
      for (int i = 0; i < host_credits + 6; i++) begin
        send_write(92, CLASS_NEAR0, data_base + 46'h4000 + 46'(i));
      end
      wait_cycles(300);
      if (model.tail[1] - first_tail != host_credits) begin
        fail($sformatf("%0d path-1 writes issued on a fresh credit count, expected HOST_CREDITS", model.tail[1] - first_tail));
      end
      check_register(REG_CREDITS, "credits after core reset");
      credit_interval[1] = 0;
      tight_release();
      wait_quiet();

      // resets in mid-traffic with transfers offered in the reset cycle and right after
      for (int round = 0; round < 3; round++) begin
        generate_traffic(1500, 20, 8, 40, 5);
        wait_cycles(300 + round * 77);
        fork
          begin
            bit [31:0] data;
            csr_access(0, REG_ID, '0, data, aborted);
            if (!aborted && data !== ID_VALUE) begin
              fail($sformatf("ID read across a core reset gives %h", data));
            end
          end
        join_none
        wait_cycles(2 + round);
        core_reset(0.1 + 0.4 * round, 3 + 2 * round, 0.9 - 0.35 * round);
        csr_read_register(REG_ID, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read right after a core reset gives %h", value));
        end
        release_bound = 1000000;
        wait_quiet(40000);
        tight_release();
        check_status("after a core reset in mid-traffic");
        program_standard_classes();
      end
      wait_quiet();
      class_write_reset();
      drain_and_check();
    endtask

    // A CLS_CMD write cut by a core reset is performed once, before the reset or after it on the reset
    // configuration, which sets class 0 with an all-zero entry. The reset is held for 60 clocks so that the
    // answer to an access performed before it crosses while the core is still in reset.
    task automatic class_write_reset();
      real       answer_ns;
      real       offset;
      real       release_ns;
      bit [31:0] value;
      bit [31:0] entry0_low;
      bit        aborted;
      bit        answered_in_reset;
      bit        performed_after;
      int        ticket;
      int        earlier;
      int        later;
      bit [45:0] line;

      phase("class write caught by a core reset");
      program_class(12, 0, 1, 16'hC1C1, 0);
      answer_ns = csr_ack_rise_ns - csr_req_rise_ns;
      $display("class write answered %.1f ns after the request", answer_ns);
      earlier = 0;
      later = 0;
      for (int i = 0; i < 16; i++) begin
        offset = 2.0 + i * (answer_ns - 2.0) / 16.0;
        if (i > 0) begin
          program_class(12, 0, 1, 16'hC1C1, 0);
        end
        entry0_low = 32'h0003_0B0B;
        csr_write_register(REG_CLS_DATA0, entry0_low);
        csr_write_register(REG_CLS_DATA1, random32());
        csr_write_register(REG_CLS_DATA2, random32());
        csr_write_register(REG_CLS_DATA3, random32());

        // the command, and a core reset at the offset from its request
        ticket = csr_enqueue(1, REG_CLS_CMD, 32'd1);
        wait (csr_started > ticket);
        #(offset - ($realtime - csr_req_rise_ns));
        rst_n_request = 0;
        model.reset_core();
        model.host_memory = host_memory;
        model.device_memory = device_memory;
        reset_partners();
        repeat (60) @(posedge clk);
        #(0.5 * period_ns);
        rst_n_request = 1;
        release_ns = $realtime;
        csr_wait(ticket, value, aborted);
        if (aborted) begin
          fail($sformatf("class write cut by a core reset %.1f ns after its request was not answered", offset));
        end
        answered_in_reset = csr_ack_rise_ns < release_ns;
        wait_cycles(8);

        // CLS_INDEX is 0 after the reset, so a command performed after it sets class 0
        csr_read_register(REG_CLS_CMD, value);
        performed_after = value[0];
        if (performed_after) begin
          later++;
        end else begin
          earlier++;
        end
        if (answered_in_reset && performed_after) begin
          fail($sformatf("class write answered during a core reset %.1f ns after its request was performed again after it", offset));
        end
        if (!answered_in_reset && !performed_after) begin
          fail($sformatf("class write cut by a core reset %.1f ns after its request was answered after the reset but never performed", offset));
        end
        if (offset < 9.0 && !performed_after) begin
          fail($sformatf("class write not yet performed when a core reset began %.1f ns after its request was lost", offset));
        end
        if (offset >= answer_ns - 9.0 && !answered_in_reset) begin
          fail($sformatf("class write already performed when a core reset began %.1f ns after its request was not answered during the reset", offset));
        end
        model.valid[0] = performed_after;
        model.entry0[0] = '0;
        model.entry1[0] = '0;
        check_register(REG_CLS_DATA0, "class write caught by a core reset");
        csr_write_register(REG_CLS_INDEX, 32'd12);
        check_register(REG_CLS_CMD, "class valid bit after a core reset");

        // neither the old nor the new entry of class 12 steers a beat
        line = data_base + 46'h6000 + 46'(i * 4);
        send_write(120, 12, line, 1);
        send_write(121, 12, line + 46'd1);
        send_write(122, 0, line + 46'd2, 1);
        send_cqe(120, 12);
        wait_quiet();
        check_register(REG_CNT_INVALID_CLASS, "beats after a class write caught by a core reset");
        if (performed_after) begin
          csr_write_register(REG_CLS_INDEX, 32'd0);
          csr_write_register(REG_CLS_CMD, 32'd2);
        end
      end
      $display("class writes cut by a core reset: %0d performed before it, %0d after it", earlier, later);
      if (earlier == 0 || later == 0) begin
        fail("bench: the reset offsets do not span the performance of the class write");
      end
      program_standard_classes();
    endtask

    // REGISTER RESET
    task automatic test_reg_reset();
      bit [31:0] value;
      bit [31:0] first_value;
      bit [31:0] second_value;
      bit [31:0] third_value;
      bit [31:0] old_value;
      bit        aborted;
      int        ticket;
      int        next;
      int        completed;
      program_standard_classes();
      first_value = 32'h1357_9BDF;
      second_value = 32'h2468_ACE0;
      csr_write_register(REG_CLS_DATA0, first_value);
      csr_write_register(REG_CLS_DATA1, second_value);

      // register resets across reads while traffic runs in the core
      phase("register resets during reads");
      generate_traffic(3000, 15, 8, 50, 5);
      completed = 0;
      for (int i = 0; i < 12; i++) begin
        ticket = csr_enqueue(0, REG_CLS_DATA0, '0);
        wait (csr_started > ticket);
        #(1.0 + 6.3 * i);
        reg_rst_n_request = 0;
        repeat (3 + i % 3) @(posedge reg_clk);
        #(3.3);
        next = csr_enqueue(0, REG_CLS_DATA1, '0);
        reg_rst_n_request = 1;
        csr_wait(ticket, value, aborted);
        if (!aborted) begin
          completed++;
          if (value !== first_value) begin
            fail($sformatf("read finished before a register reset returned %h", value));
          end
        end
        csr_wait(next, value, aborted);
        if (aborted || value !== second_value) begin
          fail($sformatf("read offered in the first cycle after a register reset returned %h", value));
        end
        repeat (4) @(posedge reg_clk);
      end
      $display("%0d of 12 reads finished before their register reset", completed);

      // register reset during a write
      phase("register reset during a write");
      third_value = 32'hCAFE_F00D;
      old_value = model.class_data[2];
      ticket = csr_enqueue(1, REG_CLS_DATA2, third_value);
      wait (csr_started > ticket);
      #(14.0);
      reg_rst_n_request = 0;
      repeat (3) @(posedge reg_clk);
      #(2.0);
      reg_rst_n_request = 1;
      csr_wait(ticket, value, aborted);
      csr_read_register(REG_CLS_DATA2, value);
      if (value !== third_value && value !== old_value) begin
        fail($sformatf("write cut by a register reset left %h", value));
      end
      model.class_data[2] = value;
      wait_sent(100000);
      drain_and_check();
    endtask

    // CORE RESET JUST AFTER THE CORE ANSWERED A READ
    task automatic test_read_reset();
      real       answer_ns;
      real       offset;
      bit [31:0] value;
      bit        aborted;
      bit        seen_in_reset;
      bit [31:0] data_in_reset;
      int        ticket;
      int        earlier;
      int        later;
      int        during;

      // sticky bits 5 and 2 give a value that a core reset clears
      credit_extra[0] = 1;
      flush_inject = 1;
      wait_cycles(10);
      csr_read_register(REG_ERR_STICKY, value);
      answer_ns = csr_ack_rise_ns - csr_req_rise_ns;
      if (value !== 32'h24) begin
        fail($sformatf("ERR_STICKY reads %h, expected 24", value));
      end
      $display("register read answered %.1f ns after the request", answer_ns);
      earlier = 0;
      later = 0;
      during = 0;
      for (int i = 0; i < 18; i++) begin
        if (i == 0) begin
          offset = 2.0;
        end else if (i == 1) begin
          offset = 7.0;
        end else begin
          offset = answer_ns - 2.0 - (i - 2) * 2.1;
        end
        credit_extra[0] = 1;
        flush_inject = 1;
        wait_cycles(10);
        expect_register(REG_ERR_STICKY, 32'h24, 32'hFFFF_FFFF, "sticky value before the reset");

        // the read, and a core reset at the offset from its request
        ticket = csr_enqueue(0, REG_ERR_STICKY, '0);
        wait (csr_started > ticket);
        #(offset - ($realtime - csr_req_rise_ns));
        rst_n_request = 0;
        model.reset_core();
        reset_partners();
        seen_in_reset = 0;
        repeat (6) begin
          @(posedge reg_clk);
          if (csr_finished > ticket || csr_state == 2) begin
            if (!seen_in_reset) begin
              data_in_reset = csr_result[ticket];
            end
            seen_in_reset = 1;
          end
        end
        @(posedge clk);
        #(0.5 * period_ns);
        rst_n_request = 1;
        csr_wait(ticket, value, aborted);
        wait_cycles(8);

        // an answer during the reset must carry the value read before it
        if (seen_in_reset) begin
          during++;
          if (data_in_reset !== 32'h24) begin
            fail($sformatf("read answered during a core reset that began %.1f ns after the request gave %h, expected 24",
                           offset, data_in_reset));
          end
        end else if (value === 32'h24) begin
          earlier++;
        end else begin
          later++;
        end
        if (offset >= answer_ns - 9.0 && !seen_in_reset) begin
          fail($sformatf("read already performed when a core reset began %.1f ns after the request was not answered during the reset",
                         offset));
        end
        if (offset < 9.0 && (seen_in_reset || value !== 32'h0)) begin
          fail($sformatf("read not yet performed when a core reset began %.1f ns after the request answered %h", offset, value));
        end
        if (value !== 32'h24 && value !== 32'h0) begin
          fail($sformatf("read across a core reset returned %h", value));
        end
      end
      $display("reads cut by a core reset: %0d answered during the reset, %0d after it with the old value, %0d with the new",
               during, earlier, later);
      csr_write_register(REG_ERR_STICKY, 32'h3F);
      program_standard_classes();
      generate_traffic(400, 15, 8, 40, 4);
      drain_and_check();
    endtask

    // REGISTER MAP
    task automatic test_registers();
      bit [31:0] value;
      bit [31:0] pattern;
      bit [9:0]  addr;
      bit [45:0] line;
      bit [45:0] peer;
      bit [9:0]  writable [$];
      bit [9:0]  read_only [$];
      bit [9:0]  high [$];
      bit [31:0] patterns [$];

      // every word of the low map and a spread of high addresses
      phase("reset values");
      for (int a = 0; a < 32; a++) begin
        check_register(10'(a), "reset value");
      end
      high = '{10'h020, 10'h03F, 10'h0FF, 10'h201, 10'h204, 10'h2A5, 10'h3FF};
      foreach (high[i]) begin
        check_register(high[i], "unmapped");
      end

      // staging registers, written with address and data arriving 4 ns after the request
      phase("staging registers");
      writable = '{REG_CLS_INDEX, REG_CLS_DATA0, REG_CLS_DATA1, REG_CLS_DATA2, REG_CLS_DATA3};
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      foreach (patterns[i]) begin
        pattern = patterns[i];
        foreach (writable[w]) begin
          csr_write_register(writable[w], pattern ^ 32'(w));
        end
        foreach (writable[w]) begin
          check_register(writable[w], "pattern");
        end
      end
      for (int i = 0; i < 16; i++) begin
        addr = writable[random_range(0, writable.size() - 1)];
        csr_write_register(addr, random32());
        if (i % 4 == 3) begin
          foreach (writable[w]) begin
            check_register(writable[w], "random writes");
          end
        end
      end

      // read-only and unmapped registers ignore writes, and no decode aliases
      phase("read-only registers");
      read_only = '{REG_ID, REG_CONFIG, REG_ERRCAP_DOMAIN, REG_ERRCAP_ADDR, REG_TRK0, REG_TRK1,
                    REG_OCC, REG_CREDITS, REG_FLUSH, 10'h002, 10'h00A, 10'h00F, 10'h017, 10'h01D};
      foreach (read_only[r]) begin
        csr_write_register(read_only[r], 32'hFFFF_FFFF);
        check_register(read_only[r], "after a write");
      end
      csr_write_register(REG_CLS_INDEX, 32'h12);
      high = '{10'h204, 10'h206, 10'h105, 10'h305};
      foreach (high[i]) begin
        csr_write_register(high[i], 32'h1);
      end
      check_register(REG_CLS_INDEX, "after writes to unmapped aliases");
      check_register(REG_CLS_DATA0, "after writes to unmapped aliases");
      check_register(REG_CLS_CMD, "after writes to unmapped aliases");

      // class command on every index
      phase("class command on every index");
      for (int c = 0; c < 256; c++) begin
        csr_write_register(REG_CLS_INDEX, 32'(c));
        csr_write_register(REG_CLS_CMD, 32'd1);
        csr_write_register(REG_CLS_CMD, 32'd2);
        check_register(REG_CLS_CMD, "class set and cleared");
      end

      // class command
      phase("class command");
      csr_write_register(REG_CLS_INDEX, 32'd200);
      csr_write_register(REG_CLS_CMD, 32'd1);
      check_register(REG_CLS_CMD, "class set valid");
      csr_write_register(REG_CLS_CMD, 32'd0);
      csr_write_register(REG_CLS_CMD, 32'd3);
      csr_write_register(REG_CLS_CMD, 32'h1_0002);
      check_register(REG_CLS_CMD, "class commands 0, 3 and 10002");
      csr_write_register(REG_CLS_INDEX, 32'd201);
      check_register(REG_CLS_CMD, "neighbour class");
      csr_write_register(REG_CLS_INDEX, 32'd200);
      csr_write_register(REG_CLS_CMD, 32'd2);
      check_register(REG_CLS_CMD, "class cleared");

      // random class entries, checked by traffic
      phase("random class entries");
      program_standard_classes();
      for (int c = 0; c < 8; c++) begin
        int index;
        index = (c == 0) ? 0 : ((c == 1) ? 255 : random_range(11, 254));
        program_class_raw(index, {random32(), random32()}, {random32(), random32()});
        for (int i = 0; i < 6; i++) begin
          send(make_write(random_range(0, domains - 1), index, {random32(), random32()}, random32() % 2, '1));
          send_write(20, CLASS_NEAR0, data_base + 46'(c * 8 + i));
        end
        send_cqe(21 + c % 8, index);
      end
      wait_quiet();

      // every sticky bit, then clear one at a time
      phase("sticky bits");
      inject0.push_back('{8'(model.tail[0] + 40), 1'b0});
      wait_cycles(5);
      inject1.push_back('{8'(model.tail[1] + 40), 1'b0});
      flush_inject = 1;
      credit_extra[0] = 1;
      if (domains < 512) begin
        send_write(511, CLASS_NEAR0, data_base + 46'h9_0000);
      end
      send(make_cqe(22, CLASS_ALLOC, cq_base + 46'h9_0000, 64'h0000_0000_0000_0FFF));
      wait_quiet();
      check_register(REG_ERR_STICKY, "all sticky bits");
      csr_write_register(REG_ERR_STICKY, 32'h0);
      check_register(REG_ERR_STICKY, "write of 0");
      for (int b = 0; b < 6; b++) begin
        csr_write_register(REG_ERR_STICKY, 32'(1 << b));
        check_register(REG_ERR_STICKY, "one bit cleared");
      end

      // counters clear on any write
      phase("counters");
      program_class(CLASS_INVALID, 0, 0, 16'h9999, 0);
      csr_write_register(REG_CLS_CMD, 32'd2);
      for (int i = 0; i < 5; i++) begin
        send_write(23, CLASS_INVALID, data_base + 46'h9_1000 + 46'(i), i == 2);
      end
      if (domains < 512) begin
        send_write(domains, CLASS_NEAR0, data_base + 46'h9_2000);
        send_cqe((domains + 1 <= 511) ? domains + 1 : domains, CLASS_NEAR0);
      end
      wait_quiet();
      check_register(REG_CNT_INVALID_CLASS, "invalid-class count");
      check_register(REG_CNT_DOMAIN_RANGE, "domain range count");
      csr_write_register(REG_CNT_INVALID_CLASS, 32'h0);
      check_register(REG_CNT_INVALID_CLASS, "count cleared");
      check_register(REG_CNT_DOMAIN_RANGE, "other count kept");
      csr_write_register(REG_CNT_DOMAIN_RANGE, 32'hFFFF_FFFF);
      check_register(REG_CNT_DOMAIN_RANGE, "count cleared");
      csr_write_register(REG_ERR_STICKY, 32'h3F);

      // counters stop at FFFF, with each beat counted twice where a domain lies out of range
      phase("counters stop at FFFF");
      for (int i = 0; i < 65540; i++) begin
        send_write((domains < 512) ? domains + i % (512 - domains) : i % domains, CLASS_INVALID,
                   data_base + 46'h9_8000 + 46'(i % 64), i % 97 == 0);
      end
      wait_quiet(200000);
      expect_register(REG_CNT_INVALID_CLASS, 32'hFFFF, 32'hFFFF_FFFF, "invalid-class count stops");
      check_register(REG_CNT_INVALID_CLASS, "invalid-class count stops");
      check_register(REG_CNT_DOMAIN_RANGE, "domain range count stops");
      csr_write_register(REG_CNT_INVALID_CLASS, 32'h0);
      csr_write_register(REG_CNT_DOMAIN_RANGE, 32'h0);
      check_register(REG_CNT_INVALID_CLASS, "count cleared after saturation");
      csr_write_register(REG_ERR_STICKY, 32'h3F);

      // error capture and its counter
      phase("error capture");
      line = data_base + 46'h9_3000;
      error_addr[line] = 1;
      error_addr[line + 46'd1] = 1;
      error_addr[line + 46'd2] = 1;
      send_write(300 % domains, CLASS_NEAR0, line);
      send_write(301 % domains, CLASS_ALLOC, line + 46'd1);
      send_write(302 % domains, CLASS_NEAR0, line + 46'd2);
      wait_quiet();
      check_register(REG_ERRCAP_STATUS, "capture");
      check_register(REG_ERRCAP_DOMAIN, "capture");
      check_register(REG_ERRCAP_ADDR, "capture");
      check_register(REG_CNT_ERR_ACK, "errors counted");
      csr_write_register(REG_ERRCAP_STATUS, 32'h2);
      check_register(REG_ERRCAP_STATUS, "capture kept");
      csr_write_register(REG_ERRCAP_STATUS, 32'h1);
      check_register(REG_ERRCAP_STATUS, "capture cleared");
      csr_write_register(REG_CNT_ERR_ACK, 32'h5);
      check_register(REG_CNT_ERR_ACK, "count cleared");

      // status registers in held states
      phase("status in held states");
      hold_addr[data_base + 46'h9_4000] = 1;
      hold_addr[data_base + 46'h9_4010] = 1;
      credit_interval[0] = -1;
      flush_stop = 1;
      release_bound = 1000000;
      send_write(30, CLASS_ALLOC, data_base + 46'h9_4000);
      for (int i = 1; i < 7; i++) begin
        send_write(31, CLASS_ALLOC, data_base + 46'h9_4000 + 46'(i));
      end
      send_write(32, CLASS_NEAR0, data_base + 46'h9_4010);
      send_write(32, CLASS_NEAR0, data_base + 46'h9_4011);
      send_write(33, CLASS_DEV12, data_base + 46'h9_4020);
      send_cqe(30, CLASS_ALLOC);
      send_cqe(33, CLASS_DEV12);
      send_cqe(32, CLASS_NEAR0);
      send_cqe(34, CLASS_DEV0);
      wait_cycles(200);
      check_register(REG_TRK0, "held state");
      check_register(REG_TRK1, "held state");
      check_register(REG_CREDITS, "held state");
      check_register(REG_FLUSH, "held state");
      expect_register(REG_OCC, 32'd4, 32'h7F, "held state");
      flush_stop = 0;
      credit_interval[0] = 0;
      tight_release();
      release_all_holds();
      wait_quiet();

      // class-table write while a device beat waits in S2, then in S1, behind a credit stall
      for (int gap = 0; gap < 2; gap++) begin
        phase(gap ? "class write with a device beat held in S1" : "class write with a device beat held in S2");
        peer = peer_base + 46'h77_0000;
        program_class(12, 1, 0, 16'hD0D0, 0, peer, 10);
        credit_interval[1] = -1;
        release_bound = 1000000;
        for (int i = 0; i < host_credits; i++) begin
          send_write(40, CLASS_NEAR0, data_base + 46'hA_0000 + 46'(i));
        end
        wait_sent();
        wait_cycles(20);
        send_write(41, CLASS_NEAR0, data_base + 46'hA_1000);
        send(make_write(42, 12, data_base + 46'hA_2000, 0, '1), gap);
        wait_sent();
        wait_cycles(30);
        program_class(12, 0, 0, 16'hE0E0, 5, peer_base + 46'h99_0000, 4);
        wait_cycles(30);
        credit_interval[1] = 0;
        tight_release();
        send_write(42, 12, data_base + 46'hA_2001);
        wait_quiet();
      end
      drain_and_check();
    endtask

    // SCAN MODE RESET BYPASS
    // Only the reset paths are judged with scan_mode raised, and traffic runs after a functional reset.
    task automatic test_scan();
      int        functional;
      int        bypass;
      int        reg_functional;
      int        reg_bypass;
      int        ticket;
      longint    start;
      bit [31:0] value;
      bit        aborted;
      bit [11:0] ends [];
      program_standard_classes();
      generate_traffic(300, 15, 8, 40, 4);
      wait_quiet();

      // core reset release seen at rx_ready
      phase("core reset without scan_mode");
      core_reset(0.3, 4, 0.5);
      count_ready(functional);
      wait_cycles(10);
      phase("core reset with scan_mode");
      scan_mode_request = 1;
      wait_cycles(4);
      core_reset(0.3, 4, 0.5);
      count_ready(bypass);
      wait_cycles(10);

      // reset pulse across a falling edge
      // Every flop loads on the rising clk edge and resets synchronously, so with scan_mode a pulse on rst_n
      // that spans only a falling edge must change nothing. A flop or clock gate on the falling edge would
      // load or reset there. Every domain holds a message end across the pulse, checked by traffic once
      // scan_mode is low again.
      phase("core reset pulse across a falling edge with scan_mode");
      scan_mode_request = 0;
      wait_cycles(4);
      core_reset(0.3, 4, 0.5);
      wait_cycles(10);
      program_standard_classes();
      ends = new[domains];
      for (int d = 0; d < domains; d++) begin
        ends[d] = 12'(random32());
        send_write(d, CLASS_NEAR0, {data_base[45:24], 12'(d), ends[d]}, 1);
      end
      wait_quiet();
      scan_mode_request = 1;
      wait_cycles(4);
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n_request = 0;
      #(0.4 * period_ns);
      rst_n_request = 1;
      wait_cycles(4);
      scan_mode_request = 0;
      wait_cycles(4);
      for (int d = 0; d < domains; d++) begin
        send_write(d, CLASS_NEAR0, {data_base[45:25], 1'b1, 12'(d), ends[d]});
        send_write(d, CLASS_NEAR0, {data_base[45:24], 12'(d), 12'(ends[d] + 12'd1)});
        send_cqe(d, CLASS_NEAR0, 1);
      end
      wait_quiet();
      check_status("after a reset pulse across a falling edge");

      // register reset release seen at csr_ack
      for (int mode = 0; mode < 2; mode++) begin
        phase(mode ? "register reset with scan_mode" : "register reset without scan_mode");
        scan_mode_request = mode[0];
        csr_timed = 0;
        repeat (3) @(posedge reg_clk);
        #(2.0);
        reg_rst_n_request = 0;
        ticket = csr_enqueue(0, REG_ID, '0);
        repeat (4) @(posedge reg_clk);
        #(2.0);
        reg_rst_n_request = 1;
        start = reg_cycle;
        wait (csr_state == 2);
        if (mode) begin
          reg_bypass = int'(reg_cycle - start);
        end else begin
          reg_functional = int'(reg_cycle - start);
        end
        csr_wait(ticket, value, aborted);
        if (aborted || value !== ID_VALUE) begin
          fail("read after register reset release returned the wrong value");
        end
        csr_timed = 1;
      end
      $display("rx_ready high %0d clocks after core reset release, %0d with scan_mode", functional, bypass);
      $display("csr_ack seen %0d register clocks after register reset release, %0d with scan_mode", reg_functional, reg_bypass);
      if (functional - bypass != 2 || reg_functional - reg_bypass < 1) begin
        fail($sformatf("scan_mode must take each reset around its two-flop synchronizer: core release %0d clocks, %0d with scan_mode; register release %0d register clocks, %0d with scan_mode",
                       functional, bypass, reg_functional, reg_bypass));
      end

      // functional reset, then traffic
      phase("traffic after a functional reset");
      scan_mode_request = 0;
      wait_cycles(4);
      core_reset(0.3, 4, 0.5);
      wait_cycles(10);
      program_standard_classes();
      generate_traffic(600, 15, 8, 40, 4);
      drain_and_check();
    endtask

    // Clocks from the first edge after rst_n rises to the first edge that samples rx_ready high.
    task automatic count_ready(output int clocks);
      longint start;
      start = cycle;
      while (release_edge < 0 || ready_edge < 0) begin
        @(posedge clk);
        if (cycle - start > 50) begin
          fail("rx_ready did not rise after core reset");
        end
      end
      clocks = int'(ready_edge - release_edge);
    endtask

    // LATER TESTS OF A RUN
    // A later test starts from both resets with a fresh model, as the first one does.
    task automatic restart_run();
      wait_cycles(20);
      if (rx_queue.size() != 0 || rx_presenting || pending_acks.size() != 0 || !model.idle()) begin
        fail("bench: traffic left over from the previous test");
      end
      reset_partners();
      default_policies();
      log_edges = 0;
      watch_tag0 = -1;
      accept_edges.delete();
      release_edges.delete();
      host_memory.delete();
      device_memory.delete();
      traffic_classes.delete();
      foreach (domain_busy[d]) begin
        domain_busy[d] = 0;
        cq_pointer[d] = 0;
        domain_class[d] = CLASS_ALLOC;
      end
      foreach (class_device[c]) begin
        class_device[c] = 0;
      end
      csr_late_ns = 4.0;
      csr_timed = 1;
      start_run();
    endtask

    // Beats accepted and device transfers per clock over a window in which rx_valid stays high
    task automatic measure_rates(int clocks, output real stream, output real device);
      longint beats;
      longint transfers;
      beats = accepted_total;
      transfers = device_transfers;
      wait_cycles(clocks);
      if (rx_queue.size() == 0) begin
        fail("bench: the receive stream ran dry inside a measured window");
      end
      stream = real'(accepted_total - beats) / real'(clocks);
      device = real'(device_transfers - transfers) / real'(clocks);
    endtask

    // BACK-TO-BACK COMPLETION ENTRIES
    // An entry accepted at edge N issues from S3 into the gate at edge N+4, where a write would launch. The
    // bound of 4 clocks from there to its release is the latency of a lone entry, checked at the end, which
    // entry writes behind it must not change (Coniston-CIS interface, Where requests meet).
    task automatic test_release_burst();
      longint entered;
      longint first;
      longint last;
      longint lone;
      program_class(2, 0, 0, 16'h2222, 8);
      wait_cycles(20);

      // 40 entries of untouched domains on consecutive clocks
      phase("40 completion entries on consecutive clocks");
      log_edges = 1;
      for (int d = 0; d < 40; d++) begin
        send_cqe(d, 2, 4);
      end
      wait_released(40, 2000);
      entered = accept_edges[0] + 4;
      first = release_edges[0] - entered;
      last = release_edges[39] - entered;
      $display("40 entries accepted at edges %0d to %0d, the first in the gate at edge %0d",
               accept_edges[0], accept_edges[39], entered);
      $display("releases launched %0d to %0d clocks after that edge, one every %.2f clocks",
               first, last, real'(last - first) / 39.0);
      if (accept_edges[39] - accept_edges[0] != 39) begin
        miss($sformatf("40 completion entries took %0d clocks to be accepted with the gate never full",
                       accept_edges[39] - accept_edges[0] + 1));
      end
      if (first > 4) begin
        miss($sformatf("first release launched %0d clocks after its entry entered the gate, expected at most 4", first));
      end

      // Each entry may leave the lone latency after it enters, and the burst as a whole 4 clocks more.
      if (last > 39 + 4 + 4) begin
        miss($sformatf("40th release launched %0d clocks after the first entry entered the gate, expected at most 47 (%.3f releases per clock)",
                       last, 40.0 / real'(last - first + 1)));
      end
      wait_quiet();

      // a lone entry
      phase("lone completion entry");
      accept_edges.delete();
      release_edges.delete();
      send_cqe(100, 2, 4);
      wait_released(41, 200);
      lone = release_edges[0] - (accept_edges[0] + 4);
      $display("lone entry released %0d clocks after it entered the gate", lone);
      if (lone > 4) begin
        miss($sformatf("lone release launched %0d clocks after its entry entered the gate, expected at most 4", lone));
      end
      log_edges = 0;
      drain_and_check();
    endtask

    // COMPLETIONS ON EVERY OTHER BEAT
    // Each completion entry leaves the host slot that a release needs, so the stream keeps one beat per clock.
    task automatic test_release_mix();
      real stream;
      real device;
      program_class(1, 0, 1, 16'h1111, 0);
      program_class(2, 0, 0, 16'h2222, 8);

      // acknowledged 4 and credited 2 clocks after launch, as the partner sees a launch one edge later
      ack_delay_min = 2;
      ack_delay_max = 2;
      for (int i = 0; i < 4600; i++) begin
        if (i % 2 == 0) begin
          send_write((i / 2) % 64, 1, data_base + 46'(i));
        end else begin
          send_cqe(64 + (i / 2) % 64, 2, 4);
        end
      end
      wait_cycles(300);
      measure_rates(4000, stream, device);
      $display("writes and completion entries alternating: %.3f beats per clock (%.1f GB/s) over 4000 clocks, %0d entries waiting",
               stream, stream * 64.0 / period_ns, model.gate.size());
      if (stream < 0.99) begin
        miss($sformatf("writes alternating with completion entries run at %.3f beats per clock (%.1f GB/s), expected at least 0.99",
                       stream, stream * 64.0 / period_ns));
      end
      drain_and_check();
    endtask

    // HEAD JUDGED FROM ITS FIRST CLOCK
    // Class 0 stays invalid, so its writes go to path 1. Each round leaves a domain's last path-1 tag
    // outside an empty window with its index at the tail, then sends its completion entry and right behind it
    // a write that takes that index again and is held. The entry must not wait for that write. In the first
    // round nothing follows, so the lone latency of 4 clocks applies. In the second 400 writes follow on
    // consecutive clocks and leave no free slot, so the bound adds the 256 clocks after which a ready release
    // takes a forced slot, and 4 clocks for that slot.
    task automatic test_stale_tag();
      bit [45:0] first;
      bit [45:0] held;
      longint    entered;
      longint    start;
      int        count;
      int        bound;
      program_class(2, 0, 0, 16'h2222, 8);

      // acknowledged 2 clocks after launch; credits come back 2 clocks after it, the earliest this partner can
      ack_delay_min = 0;
      ack_delay_max = 0;
      for (int round = 0; round < 2; round++) begin
        phase(round ? "stale path-1 tag under a stream of writes" : "stale path-1 tag with one write behind");
        first = data_base + 46'h1_0000 * 46'(round + 1);
        send_write(5 + round, 0, first);
        for (int i = 0; i < 511; i++) begin
          send_write(10 + i % 90, 0, first + 46'd1 + 46'(i));
        end
        wait_quiet();
        check_register(REG_TRK1, "every path-1 tag retired");
        if (seq_of_addr[first] + 512 != model.tail[1] || model.mark[1] != model.tail[1]) begin
          fail("bench: the stored path-1 tag is not at the tail of an empty window");
        end

        // the entry and a held write that takes the stale tag's index
        held = first + 46'h800;
        hold_addr[held] = 1;
        release_bound = 1000000;
        log_edges = 1;
        accept_edges.delete();
        release_edges.delete();
        count = int'(model.releases);
        send_cqe(5 + round, 2, 4);
        send_write(5 + round + 1, 0, held);
        if (round == 1) begin
          for (int i = 0; i < 399; i++) begin
            send_write(20 + i % 60, 0, held + 46'd1 + 46'(i));
          end
        end
        bound = round ? 4 + 256 + 4 : 4;
        start = cycle;
        while (model.releases == count && cycle - start < 320) begin
          @(posedge clk);
        end
        entered = accept_edges[0] + 4;
        if (accept_edges[1] != accept_edges[0] + 1 || !tag_of_addr.exists(held) ||
            tag_of_addr[held] != 8'(seq_of_addr[first])) begin
          fail("bench: the write behind the entry did not follow it or did not take the stale tag's index");
        end
        if (release_edges.size() == 0) begin
          miss($sformatf("no release %0d clocks after the entry entered the gate with its path-1 tag %0d outside an empty window; the write that reused index %0d after it became head is still unacknowledged",
                         cycle - entered, seq_of_addr[first] % 512, tag_of_addr[held]));
        end else begin
          $display("release launched %0d clocks after its entry entered the gate", release_edges[0] - entered);
          if (release_edges[0] - entered > bound) begin
            miss($sformatf("release launched %0d clocks after its entry entered the gate, expected at most %0d",
                           release_edges[0] - entered, bound));
          end
        end
        release_addr(held);
        wait_released(count + 1, 2000);
        log_edges = 0;
        tight_release();
        wait_quiet();
      end
      drain_and_check();
    endtask

    // ONE HELD ACKNOWLEDGEMENT AHEAD OF A COMPLETION STREAM
    // A path-0 write of domain 0 is held about 25 clocks after it reaches the host, with its domain's entry and
    // 300 entries of untouched domains behind it. Those that arrive while the head waits queue in the entry
    // macros, which must keep moving up while entries arrive on every clock, and must cost the stream nothing
    // once host writes come between the entries. The first round sends the entries on consecutive clocks, the
    // second alternates them with path-0 writes of other domains, acknowledged 4 clocks after launch.
    task automatic test_release_hiccup();
      bit [45:0] held;
      longint    acked;
      longint    start;
      longint    first;
      int        taken;
      longint    gap;
      longint    widest;
      int        widest_after;
      int        count;
      int        bound;
      real       rate;
      real       stream;
      real       device;
      program_class(1, 0, 1, 16'h1111, 0);
      program_class(2, 0, 0, 16'h2222, 8);
      wait_cycles(20);

      // A head whose last acknowledgement is sampled at edge N launches at N+4 at the earliest (Coniston-CIS
      // interface, Completion release), and 3 clocks more allow for a host slot and a path-0 credit.
      bound = 4 + 3;

      for (int round = 0; round < 2; round++) begin
        phase(round ? "held path-0 write, its entry, then 300 entries alternating with path-0 writes" :
                      "held path-0 write, its entry, then 300 entries on consecutive clocks");
        if (round == 1) begin
          ack_delay_min = 2;
          ack_delay_max = 2;
        end
        held = data_base + 46'h1_0000 * 46'(round + 1);
        hold_addr[held] = 1;
        release_bound = 1000000;
        log_edges = 1;
        accept_edges.delete();
        release_edges.delete();
        count = int'(model.releases);
        send_write(0, 1, held);
        send_cqe(0, 2, 4);
        for (int i = 0; i < 300; i++) begin
          if (round == 1) begin
            send_write(64 + i % 64, 1, held + 46'd1 + 46'(i));
            send_cqe(1 + i % 63, 2, 4);
          end else begin
            send_cqe(1 + i % 120, 2, 4);
          end
        end
        wait_transferred(held, 100);
        wait_cycles(25);
        watch_tag0 = int'(tag_of_addr[held]);
        watch_ack_edge = -1;
        release_addr(held);

        // first release after the acknowledgement
        start = cycle;
        while (watch_ack_edge < 0 || release_edges.size() == 0) begin
          @(posedge clk);
          if (cycle - start > 300) begin
            break;
          end
        end
        if (watch_ack_edge < 0) begin
          fail("bench: the held acknowledgement was not given");
        end
        acked = watch_ack_edge;
        taken = 0;
        foreach (accept_edges[i]) begin
          if (accept_edges[i] <= acked) begin
            taken++;
          end
        end
        if (taken != acked - accept_edges[0] + 1) begin
          miss($sformatf("round %0d: %0d beats accepted in the %0d clocks from the first beat to the held acknowledgement, with the gate far from full and both front entries waiting",
                         round, taken, acked - accept_edges[0] + 1));
        end
        if (release_edges.size() == 0) begin
          miss($sformatf("round %0d: no release within 300 clocks of the held acknowledgement at edge %0d", round, acked));
        end else begin
          first = release_edges[0] - acked;
          $display("round %0d: held acknowledgement sampled at edge %0d with %0d beats accepted, first release launched %0d clocks later",
                   round, acked, taken, first);
          if (first > bound) begin
            miss($sformatf("round %0d: first release launched %0d clocks after the held acknowledgement was sampled, expected at most %0d",
                           round, first, bound));
          end
        end

        if (round == 0) begin
          // pace of the backlog
          wait_released(count + 301, 2000);
          widest = 0;
          widest_after = 0;
          for (int i = 1; i < 301; i++) begin
            gap = release_edges[i] - release_edges[i - 1];
            if (gap > widest) begin
              widest = gap;
              widest_after = i - 1;
            end
          end
          rate = 300.0 / real'(release_edges[300] - release_edges[0]);
          $display("round 0: 301 releases from edge %0d to %0d, %.3f per clock, widest gap %0d clocks after release %0d; last entry accepted at edge %0d",
                   release_edges[0], release_edges[300], rate, widest, widest_after, accept_edges[301]);
          if (widest > 4) begin
            miss($sformatf("%0d clocks between releases %0d and %0d with entries waiting, expected at most 4",
                           widest, widest_after, widest_after + 1));
          end
          if (rate < 0.49) begin
            miss($sformatf("301 releases after the held acknowledgement leave at %.3f per clock, expected at least 0.49", rate));
          end
        end else begin
          // Every host slot is taken at this rate, so the entries of the hold stay in the gate until the stream
          // ends. The window starts once those kept in the macros have had 100 clocks to move up.
          while (cycle - acked < 100) begin
            @(posedge clk);
          end
          taken = 0;
          foreach (accept_edges[i]) begin
            if (accept_edges[i] > acked) begin
              taken++;
            end
          end
          $display("round 1: %0d beats accepted in the 100 clocks after the acknowledgement, %0d entries waiting",
                   taken, model.gate.size());
          measure_rates(400, stream, device);
          $display("round 1: %.3f beats per clock (%.1f GB/s) over the next 400 clocks, %0d entries waiting",
                   stream, stream * 64.0 / period_ns, model.gate.size());
          if (stream < 0.99) begin
            miss($sformatf("after the held acknowledgement, writes alternating with completion entries run at %.3f beats per clock over 400 clocks, expected at least 0.99",
                           stream));
          end
          wait_released(count + 301, 2000);
        end
        log_edges = 0;
        tight_release();
        wait_quiet();
      end
      drain_and_check();
    endtask

    // COMPLETION ENTRIES BEHIND A FULL GATE
    // A held path-0 write keeps its domain's entry at the head until the gate is full and rx_ready is low, and
    // it is acknowledged 260 clocks after that entry was accepted. Each later entry then takes one write and
    // one read of the entry macros, so with a share c above one half of the beats being entries the stream
    // must run at 1/(2c) beats per clock or more (Coniston-CIS interface, Completion release). The floors
    // allow for rounding over the window.
    task automatic test_release_full();
      int        entries [3];
      int        group [3];
      real       floor [3];
      bit [45:0] held;
      longint    accepted;
      longint    start;
      longint    gap;
      longint    widest;
      longint    releases;
      int        queued;
      int        written;
      real       rate;
      real       stream;
      real       device;
      bit [31:0] value;
      program_class(1, 0, 1, 16'h1111, 0);
      program_class(2, 0, 0, 16'h2222, 8);
      wait_cycles(20);

      // acknowledged 4 and credited 2 clocks after launch
      ack_delay_min = 2;
      ack_delay_max = 2;

      // entries in each group of beats
      entries = '{1, 3, 2};
      group = '{1, 4, 3};
      floor = '{0.495, 0.660, 0.745};

      for (int s = 0; s < 3; s++) begin
        phase($sformatf("held path-0 write, its entry, then completion entries on %0d of %0d beats", entries[s], group[s]));
        held = data_base + 46'h10_0000 * 46'(s + 1);
        hold_addr[held] = 1;
        release_bound = 1000000;
        log_edges = 1;
        accept_edges.delete();
        release_edges.delete();
        send_write(60, 1, held);
        send_cqe(60, 2, 4);
        queued = 0;
        written = 0;
        for (int i = 0; i < 3600; i++) begin
          if (i % group[s] < entries[s]) begin
            send_cqe(64 + queued % 64, 2, 4);
            queued++;
          end else begin
            send_write(written % 60, 1, held + 46'd1 + 46'(written));
            written++;
          end
        end
        wait_transferred(held, 100);
        if (accept_edges.size() < 2) begin
          fail("bench: the entry of domain 60 was not accepted behind its write");
        end
        accepted = accept_edges[1];

        // full gate ahead of the acknowledgement
        while (cycle - accepted < 130) begin
          @(posedge clk);
        end
        csr_read_register(REG_OCC, value);
        if (value[6:0] != 7'd64 || rx_ready !== 1'b0 || cycle - accepted >= 260) begin
          fail($sformatf("bench: %0d clocks after the entry of domain 60 the gate holds %0d entries with rx_ready at %b, expected 64 and low within 260 clocks",
                         cycle - accepted, value[6:0], rx_ready));
        end
        $display("gate at 64 entries with rx_ready low %0d clocks after the entry of domain 60 was accepted", cycle - accepted);
        while (cycle - accepted < 260) begin
          @(posedge clk);
        end
        release_addr(held);

        // rates after settling
        wait_cycles(200);
        releases = host_releases;
        start = cycle;
        measure_rates(3000, stream, device);
        rate = real'(host_releases - releases) / 3000.0;
        widest = 0;
        for (int i = 1; i < release_edges.size(); i++) begin
          if (release_edges[i - 1] >= start && release_edges[i] < cycle) begin
            gap = release_edges[i] - release_edges[i - 1];
            if (gap > widest) begin
              widest = gap;
            end
          end
        end
        $display("entries on %0d of %0d beats behind a full gate: %.3f beats per clock (%.1f GB/s) and %.3f releases per clock over 3000 clocks, widest gap %0d clocks, %0d entries accepted and not released",
                 entries[s], group[s], stream, stream * 64.0 / period_ns, rate, widest, model.gate.size());
        if (stream < floor[s]) begin
          miss($sformatf("completion entries on %0d of %0d beats behind a full gate run at %.3f beats per clock, expected at least %.3f",
                         entries[s], group[s], stream, real'(group[s]) / real'(2 * entries[s])));
        end
        if (s == 0 && rate < 0.495) begin
          miss($sformatf("completion entries on every beat behind a full gate leave at %.3f releases per clock, expected at least 0.500",
                         rate));
        end
        log_edges = 0;
        tight_release();
        wait_quiet();
      end
      drain_and_check();
    endtask

    // Sends completion entries of domains 0 to 99 on consecutive beats, each ready as soon as it is judged,
    // and checks that they are taken and released at one per clock after the first.
    task automatic completion_burst(string what);
      longint count;
      longint gap;
      longint widest;
      int     widest_after;
      real    stream;
      real    rate;
      log_edges = 1;
      accept_edges.delete();
      release_edges.delete();
      count = model.releases;
      for (int d = 0; d < 100; d++) begin
        send_cqe(d, 2, 4);
      end
      wait_released(int'(count) + 100, 1000);
      stream = 100.0 / real'(accept_edges[99] - accept_edges[0] + 1);
      rate = 99.0 / real'(release_edges[99] - release_edges[0]);
      widest = 0;
      widest_after = 0;
      for (int i = 1; i < 100; i++) begin
        gap = release_edges[i] - release_edges[i - 1];
        if (gap > widest) begin
          widest = gap;
          widest_after = i - 1;
        end
      end
      $display("100 entries of %s: accepted at edges %0d to %0d, %.3f beats per clock; released at edges %0d to %0d, %.3f per clock, widest gap %0d clocks after release %0d",
               what, accept_edges[0], accept_edges[99], stream, release_edges[0], release_edges[99], rate,
               widest, widest_after);
      if (stream < 0.98) begin
        miss($sformatf("100 completion entries of %s on consecutive beats are taken at %.3f beats per clock, expected at least 0.98",
                       what, stream));
      end
      if (rate < 0.98) begin
        miss($sformatf("100 completion entries of %s are released at %.3f per clock with a widest gap of %0d clocks, expected at least 0.98",
                       what, rate, widest));
      end
      log_edges = 0;
      wait_quiet();
    endtask

    // COMPLETIONS OF ACKNOWLEDGED DOMAINS
    // Domains 0 to 99 each write once, on path 0 (class 1) or path 1 (class 0, left invalid), and every write
    // is acknowledged before their entries arrive. Such an entry is ready as soon as it is judged, as one of an
    // untouched domain is, so a burst of them must keep one beat per clock. The second part sends four entries
    // and then four writes, each entry of the domain written 64 writes earlier, and half the beats being
    // entries must run at one beat per clock (Coniston-CIS interface, Completion release). The untouched
    // burst after a core reset is the reference.
    task automatic test_release_acked();
      longint start_releases;
      longint releases;
      int     queued;
      int     written;
      real    stream;
      real    device;
      real    rate;
      program_class(1, 0, 1, 16'h1111, 0);
      program_class(2, 0, 0, 16'h2222, 8);
      wait_cycles(20);
      start_releases = host_releases;

      // acknowledged 4 and credited 2 clocks after launch
      ack_delay_min = 2;
      ack_delay_max = 2;

      // one acknowledged write per domain
      phase("one write in each of domains 0 to 99, all acknowledged");
      for (int d = 0; d < 100; d++) begin
        send_write(d, d % 2 ? 0 : 1, data_base + 46'(d));
      end
      wait_quiet();
      wait_cycles(50);
      for (int d = 0; d < 100; d++) begin
        if (model.touched[d] != 3'(d % 2 ? 2 : 1)) begin
          fail($sformatf("bench: domain %0d touched %b after its write", d, model.touched[d]));
        end
      end

      phase("100 completion entries of acknowledged domains on consecutive beats");
      completion_burst("acknowledged domains");

      // four entries, then four writes
      phase("four completion entries and four writes, repeated");
      queued = 0;
      written = 0;
      for (int group = 0; group < 128; group++) begin
        for (int i = 0; i < 4; i++) begin
          send_cqe(queued % domains, 2, 4);
          queued++;
        end
        for (int i = 0; i < 4; i++) begin
          send_write((64 + written) % domains, written % 2 ? 0 : 1, data_base + 46'h1000 + 46'(written));
          written++;
        end
      end
      wait_cycles(200);
      releases = host_releases;
      measure_rates(600, stream, device);
      rate = real'(host_releases - releases) / 600.0;
      $display("four entries then four writes: %.3f beats per clock (%.1f GB/s) and %.3f releases per clock over 600 clocks, %0d entries waiting",
               stream, stream * 64.0 / period_ns, rate, model.gate.size());
      if (stream < 0.98) begin
        miss($sformatf("four completion entries alternating with four writes run at %.3f beats per clock, expected at least 0.98",
                       stream));
      end
      wait_quiet();

      // untouched domains after a core reset
      phase("core reset, then 100 completion entries of untouched domains");
      core_reset(0.37, 3, 0.61);
      wait (rst_n === 1'b1);
      program_class(2, 0, 0, 16'h2222, 8);
      wait_cycles(20);
      completion_burst("untouched domains");

      if (host_releases - start_releases != 100 + queued + 100) begin
        fail($sformatf("%0d completion entries released, %0d sent", host_releases - start_releases, 100 + queued + 100));
      end
      drain_and_check();
    endtask

    // DEVICE QUEUE AFTER A STALL
    // Device writes on every other beat fill the queue while dev_ready is low, and the port may then present a
    // beat on every clock, so the stream goes back to one beat per clock.
    task automatic test_device_restart();
      real       stream;
      real       device;
      bit [31:0] value;
      longint    start;
      program_class(1, 0, 1, 16'h1111, 0);
      program_class(3, 1, 0, 16'h3333, 0, peer_base, 20);

      // acknowledged within 20 and credited within 10 clocks of launch
      ack_delay_min = 0;
      ack_delay_max = 18;
      credit_delay_max[0] = 8;
      credit_delay_max[1] = 8;
      for (int i = 0; i < 9800; i++) begin
        if (i % 2 == 0) begin
          send_write((i / 2) % 32, 3, data_base + 46'(i));
        end else begin
          send_write(32 + (i / 2) % 32, 1, data_base + 46'(i));
        end
      end
      wait_cycles(200);
      measure_rates(3000, stream, device);
      $display("before the stall: %.3f beats and %.3f device transfers per clock over 3000 clocks", stream, device);
      if (stream < 0.99) begin
        miss($sformatf("device and host writes alternating run at %.3f beats per clock before any stall, expected at least 0.99", stream));
      end

      // dev_ready low for 300 clocks
      dev_stop = 1;
      start = cycle;
      wait_cycles(240);
      csr_read_register(REG_OCC, value);
      if (value[14:8] != 7'd64 || dev_valid !== 1'b1) begin
        fail($sformatf("bench: the device queue holds %0d entries behind dev_ready low, expected it full with a beat on the port",
                       value[14:8]));
      end
      while (cycle - start < 300) begin
        @(posedge clk);
      end
      dev_stop = 0;
      measure_rates(6000, stream, device);
      csr_read_register(REG_OCC, value);
      $display("after the stall: %.3f beats and %.3f device transfers per clock over 6000 clocks, device queue at %0d",
               stream, device, value[14:8]);
      if (stream < 0.99) begin
        miss($sformatf("after dev_ready returns the stream runs at %.3f beats per clock and the device port at %.3f over 6000 clocks, expected at least 0.99 beats",
                       stream, device));
      end
      drain_and_check();
    endtask

    // FLUSH READS AT FULL RATE
    // In each group of beats the last, in place of a host write, is the completion entry of the domain that made
    // the group's device writes, so a flush read joins the device queue. A flush read carries no data.
    task automatic test_device_flush();
      int        spacing [3];
      real       stream;
      real       device;
      bit [45:0] line;
      program_class(1, 0, 1, 16'h1111, 0);
      program_class(3, 1, 0, 16'h3333, 0, peer_base, 20);
      ack_delay_min = 0;
      ack_delay_max = 18;
      credit_delay_max[0] = 8;
      credit_delay_max[1] = 8;

      // answered 4 clocks after the transfer
      flush_delay_min = 3;
      flush_delay_max = 3;
      spacing = '{4, 8, 16};
      foreach (spacing[s]) begin
        phase($sformatf("completion entry every %0d beats", spacing[s]));
        for (int g = 0; g < 3400 / spacing[s] + 1; g++) begin
          for (int b = 0; b < spacing[s]; b++) begin
            line = data_base + 46'h10_0000 * 46'(s) + 46'(g * spacing[s] + b);
            if (b == spacing[s] - 1) begin
              send_cqe(g % 32, 1, 4);
            end else if (b % 2 == 0) begin
              send_write(g % 32, 3, line);
            end else begin
              send_write(32 + g % 32, 1, line);
            end
          end
        end
        wait_cycles(200);
        measure_rates(3000, stream, device);
        $display("completion every %0d beats: %.3f beats and %.3f device transfers per clock over 3000 clocks",
                 spacing[s], stream, device);
        if (stream < 0.99) begin
          miss($sformatf("with a completion and its flush read every %0d beats the stream runs at %.3f beats per clock and the device port at %.3f, expected at least 0.99 beats",
                         spacing[s], stream, device));
        end
        wait_quiet();
      end
      drain_and_check();
    endtask

    // READ PERFORMED AT THE EDGE OF A CORE RESET
    // Zero-delay simulation cannot give the acknowledge and read-data flops different views of the reset, so
    // this test does not fail on the RTL. It sweeps the fall of rst_n across the clk edge at which a read of
    // ERR_STICKY (24) is performed, with csr_rdata at 0 from a write before it, and accepts only the whole
    // value, or 0 from a read performed after the reset.
    task automatic test_read_edge();
      int low;
      int high;
      int middle;
      int half_ps;
      int earlier;
      int later;
      bit performed;

      // the perform edge, from resets half a clock after candidate edges
      half_ps = int'(period_ns * 500.0);
      read_edge_phase_ns = -1.0;
      low = 0;
      high = 40;
      read_edge_probe(low, half_ps, performed);
      if (performed) begin
        fail("bench: a read was performed within one clock of its request");
      end
      read_edge_probe(high, half_ps, performed);
      if (!performed) begin
        fail("bench: a read was not performed within 40 clocks of its request");
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        read_edge_probe(middle, half_ps, performed);
        if (performed) begin
          high = middle;
        end else begin
          low = middle;
        end
      end
      $display("read performed at the clk edge %0d clocks after the first edge behind the request", high);

      // the sweep
      earlier = 0;
      later = 0;
      for (int offset = -200; offset <= 200; offset += 25) begin
        read_edge_probe(high, offset, performed);
        if (performed) begin
          $display("rst_n falling %0d ps from the edge: read performed before the reset", offset);
          earlier++;
        end else begin
          $display("rst_n falling %0d ps from the edge: read performed after the reset", offset);
          later++;
        end
      end
      $display("sweep: %0d reads performed before the reset, %0d after it", earlier, later);
      if (earlier == 0 || later == 0) begin
        fail("bench: the sweep of rst_n does not span the edge at which the read is performed");
      end
      program_standard_classes();
      generate_traffic(200, 15, 8, 40, 4);
      drain_and_check();
    endtask

    // One read of ERR_STICKY with rst_n falling offset_ps from the given clk edge, counted from the first edge
    // after the request rises.
    task automatic read_edge_probe(int edge_number, int offset_ps, output bit performed);
      real       first_edge_ns;
      real       target_ns;
      real       release_ns;
      bit [31:0] value;
      bit        aborted;
      int        ticket;

      // ERR_STICKY at 24 (credit overflow and a spurious flush answer), then a write leaves csr_rdata at 0
      credit_extra[0] = 1;
      flush_inject = 1;
      wait_cycles(10);
      expect_register(REG_ERR_STICKY, 32'h24, 32'hFFFF_FFFF, "sticky value before the reset");
      csr_write_register(REG_CLS_DATA0, 32'h0);

      // the request, in the same phase against clk every time
      align_register_edge();
      ticket = csr_enqueue(0, REG_ERR_STICKY, '0);
      wait (csr_started > ticket);
      @(posedge clk);
      first_edge_ns = $realtime;
      if (read_edge_phase_ns < 0.0) begin
        read_edge_phase_ns = first_edge_ns - csr_req_rise_ns;
      end else if (first_edge_ns - csr_req_rise_ns > read_edge_phase_ns + 0.0005 ||
                   first_edge_ns - csr_req_rise_ns < read_edge_phase_ns - 0.0005) begin
        fail("bench: the register request moved against clk");
      end
      target_ns = first_edge_ns + real'(edge_number) * period_ns + real'(offset_ps) / 1000.0;
      if (target_ns < $realtime) begin
        fail("bench: reset time already past");
      end
      #(target_ns - $realtime);
      rst_n_request = 0;
      model.reset_core();
      model.host_memory = host_memory;
      model.device_memory = device_memory;
      reset_partners();
      repeat (40) @(posedge clk);
      #(0.5 * period_ns);
      rst_n_request = 1;
      release_ns = $realtime;
      csr_wait(ticket, value, aborted);
      wait_cycles(8);

      // the whole old value, or the reset value from a read performed after the reset
      performed = value === 32'h24;
      if (aborted) begin
        fail("register read aborted by a core reset");
      end else if (value === 32'h0) begin
        if (csr_ack_rise_ns < release_ns) begin
          miss($sformatf("read with rst_n falling %0d ps from edge %0d answered 0 during the core reset", offset_ps, edge_number));
        end
      end else if (!performed) begin
        miss($sformatf("read with rst_n falling %0d ps from edge %0d answered %h, neither the whole value 24 nor 0 after the reset",
                       offset_ps, edge_number, value));
      end
    endtask

    // The clocks come back to one phase every 147 register clocks (1.47 us, 1,250 periods of clk), so a request
    // that starts on such an edge meets clk the same way each time.
    task automatic align_register_edge();
      wait (csr_state == 0 && csr_queue.size() == 0);
      forever begin
        @(posedge reg_clk);
        #1.0;
        if ((reg_cycle + 1) % 147 == 0) begin
          break;
        end
      end
    endtask

  endclass

  // MAIN
  scenario steps;

  initial begin
    cycle = 0;
    cycle_limit = 0;
    checking = 0;
    finished = 0;
    csr_checking = 0;
    csr_state = 0;
    csr_tickets = 0;
    csr_started = 0;
    csr_finished = 0;
    csr_late_ns = 4.0;
    csr_timed = 1;
    csr_core_reset = 0;
    reg_cycle = 0;
    rx_presenting = 0;
    measure = 0;
    measured_beats = 0;
    max_latency = 0;
    latency_count = 0;
    host_releases = 0;
    device_transfers = 0;
    release_wait_worst = 0;
    dev_waiting = 0;
    reset_seen = 0;
    release_edge = -1;
    ready_edge = -1;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    foreach (domain_busy[d]) begin
      domain_busy[d] = 0;
      cq_pointer[d] = 0;
      domain_class[d] = CLASS_ALLOC;
    end
    foreach (class_device[c]) begin
      class_device[c] = 0;
    end
    reset_partners();
    default_policies();
    log_edges = 0;
    watch_tag0 = -1;
    accepted_total = 0;
    misses = 0;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end

    // a run holds one test or several joined by commas, each from both resets
    test = "";
    for (int i = 0; i < run_name.len(); i++) begin
      if (run_name[i] == ",") begin
        test_list.push_back(test);
        test = "";
      end else begin
        test = {test, run_name.substr(i, i)};
      end
    end
    test_list.push_back(test);

    steps = new;
    foreach (test_list[t]) begin
      choose_numbers(test_list[t]);
      if (t == 0) begin
        steps.start_run();
      end else begin
        steps.restart_run();
      end
      case (test)
        "workload": steps.test_workload();
        "acks": steps.test_acks();
        "ordering": steps.test_ordering();
        "stalls": steps.test_stalls();
        "release": steps.test_release();
        "errcap": steps.test_errcap();
        "core_reset": steps.test_core_reset();
        "reg_reset": steps.test_reg_reset();
        "read_reset": steps.test_read_reset();
        "registers": steps.test_registers();
        "scan": steps.test_scan();
        "domains": steps.test_domains();
        "release_burst": steps.test_release_burst();
        "release_mix": steps.test_release_mix();
        "stale_tag": steps.test_stale_tag();
        "release_hiccup": steps.test_release_hiccup();
        "release_full": steps.test_release_full();
        "release_acked": steps.test_release_acked();
        "device_restart": steps.test_device_restart();
        "device_flush": steps.test_device_flush();
        "read_edge": steps.test_read_edge();
        default: fail("unknown test");
      endcase
      $display("cycle %0d: test %s ended", cycle, test);
    end
    test = run_name;
    if (misses > 0) begin
      fail($sformatf("%0d checks missed, the first in %s", misses, first_miss));
    end
    pass();
  end

  // Each test draws its own numbers and address regions, and has its own cycle budget.
  task automatic choose_numbers(string name);
    test = name;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < test.len(); i++) begin
      random_state = (random_state ^ 64'(test[i])) * 64'd1099511628211;
    end
    data_base = {1'b0, 21'(random32()), 24'h0};
    cq_base = {1'b1, 21'(random32()), 24'h0};
    peer_base = {2'b01, 20'(random32()), 24'h0};
    case (test)
      "workload": cycle_limit = cycle + 200000;
      "registers": cycle_limit = cycle + 400000;
      default: cycle_limit = cycle + 300000;
    endcase
  endtask

endmodule
