module mcv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 9;
  localparam int CREDITS = 16;
  localparam int MAX_TABLE_LINES = 8192;
  localparam int MAX_CHUNKS = 131072;
  localparam int MAX_EVENTS = 8192;
  localparam int QUEUE_DEPTH = 64;
  localparam int RING = 256;
  localparam int REPORT_LIMIT = 8;
  localparam int STALL_LIMIT = 60000;
  localparam int CYCLE_LIMIT = 4000000;
  localparam int AXI_TIMEOUT = 1000;
  localparam int BIST_TIMEOUT = 40000;
  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;
  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;
  localparam int RESET_BOTH = 3;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] NO_RESPONSE = 2'd3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h018;
  localparam logic [11:0] ADDR_TABLE_SELECT = 12'h020;
  localparam logic [11:0] ADDR_TABLE_ADDRESS = 12'h024;
  localparam logic [11:0] ADDR_TABLE_COMMAND = 12'h028;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h040;
  localparam logic [11:0] ADDR_COUNTER = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h4D435601;

  localparam logic [7:0] VERDICT_UNCHECKED = 8'h20;
  localparam logic [7:0] VERDICT_FRAMING = 8'h10;
  localparam int CORE_REGISTERS = 11;

  // ports
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         ing_valid;
  logic [255:0] ing_data;
  logic [31:0]  ing_keep;
  logic [47:0]  ing_user;
  logic         crd_return;
  logic         egr_valid;
  logic [255:0] egr_data;
  logic [31:0]  egr_keep;
  logic [47:0]  egr_user;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         bist_mode;
  logic         bist_done;
  logic         bist_fail;

  mcv dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_keep     (ing_keep),
    .ing_user     (ing_user),
    .crd_return   (crd_return),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_keep     (egr_keep),
    .egr_user     (egr_user),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_mode    (bist_mode),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // run setup
  string test_name;
  string case_folder;
  int    seed;
  real   period_ns;
  int    period_ps;
  int    high_ps;
  int    low_ps;
  int    check_lanes;

  // case files
  logic [31:0]  count_lines [0:2];
  logic [287:0] table_lines [0:MAX_TABLE_LINES-1];
  logic [351:0] chunk_lines [0:MAX_CHUNKS-1];
  logic [31:0]  expect_lines [0:MAX_CHUNKS-1];
  logic [95:0]  event_lines [0:MAX_EVENTS-1];
  int table_count;
  int chunk_count;
  int event_count;
  int events_through [0:MAX_CHUNKS];

  // per-chunk record
  int         send_cycle [0:MAX_CHUNKS-1];
  int         egress_cycle [0:MAX_CHUNKS-1];
  logic [7:0] egress_verdict [0:MAX_CHUNKS-1];

  // table contents as written
  logic [255:0] shadow [0:2][0:1023];
  bit           shadow_known [0:2][0:1023];

  // time and state
  logic sample_clk;
  int   cycle;
  bit   started = 1'b0;
  bit   failed = 1'b0;
  bit   cfg_reset_driven;
  bit   edge_core_reset;
  int   core_reset_run;
  int   core_reset_edge;
  int   last_progress;
  int   mismatches;
  int   alternatives_taken;
  int   release_cycle;
  int   traffic_start_cycle;
  int   traffic_end_cycle;
  int   idle_window_start;
  int   idle_window_end;

  // scoreboard
  logic [255:0] queue_data [0:QUEUE_DEPTH-1];
  logic [31:0]  queue_keep [0:QUEUE_DEPTH-1];
  logic [47:0]  queue_user [0:QUEUE_DEPTH-1];
  logic [7:0]   queue_verdict [0:QUEUE_DEPTH-1];
  logic [7:0]   queue_alternative [0:QUEUE_DEPTH-1];
  bit           queue_alternative_ok [0:QUEUE_DEPTH-1];
  bit           queue_may_lose [0:QUEUE_DEPTH-1];
  int           queue_index [0:QUEUE_DEPTH-1];
  int           queue_due [0:QUEUE_DEPTH-1];
  int           queue_head;
  int           queue_tail;
  int           queue_count;
  bit           have_last;
  logic [255:0] last_data;
  logic [31:0]  last_keep;
  logic [47:0]  last_user;

  // parser
  bit           send_pending;
  logic [255:0] send_data;
  logic [31:0]  send_keep;
  logic [47:0]  send_user;
  logic [7:0]   send_verdict;
  logic [7:0]   send_alternative;
  bit           send_alternative_ok;
  bit           send_may_lose;
  int           send_index;
  int           send_earliest;
  int           last_send_cycle;
  int           credits;
  int           credit_returns;
  int           first_credit_cycle;
  int           procedural_serial;
  bit           burst_on;
  bit           burst_may_lose;
  logic [9:0]   burst_descriptor;

  // event threads
  bit clocks_on = 1'b0;
  bit events_on = 1'b0;
  bit events_done = 1'b0;
  int traffic_at;
  int events_released;

  // checking off: chunks sampled at an edge from disabled_from up to, not including, disabled_until
  int disabled_from;
  int disabled_until;

  // live table writes: chunks that may see either entry, command acceptance and response edges
  localparam int MAX_LIVE = 16;
  int live_count;
  int live_first [0:MAX_LIVE-1];
  int live_last [0:MAX_LIVE-1];
  int live_accept [0:MAX_LIVE-1];
  int live_response [0:MAX_LIVE-1];

  // counters and interrupt: cumulative event counts (0 to 7 as the counters, 8 BIST done), and for each
  // counter (0 to 7) and IRQ_STATUS bit (8 to 13) the range of counts at which it was last cleared
  int cumulative [0:8];
  int ring [0:RING-1][0:8];
  int base_min [0:13];
  int base_max [0:13];
  bit clear_open [0:13];
  int close_at [0:13];
  int irq_hold_until;
  bit last_bist_done;
  int bist_mode_low_cycles;
  int bist_done_cycle;

  // register models
  bit         control_model;
  logic [5:0] enable_model;
  bit         bist_done_model;
  bit         bist_fail_model;
  bit         select_known;
  logic [1:0] select_cache;
  bit         address_known;
  logic [9:0] address_cache;
  bit         data_known [0:7];
  logic [31:0] data_cache [0:7];

  // AXI monitor
  int         aw_count;
  int         b_count;
  int         ar_count;
  int         r_count;
  int         cfg_reset_count;
  int         writes_open;
  int         reads_open;
  int         last_aw_edge;
  int         last_b_edge;
  int         last_ar_edge;
  int         last_r_edge;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;

  // reporting
  // $finish takes effect at the end of the time step, so the verdict is latched here
  function automatic void fail_now(input string text);
    if (!failed) $display("BENCH FAIL: %s (cycle %0d, %0d mismatches)", text, cycle, mismatches);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
    end
    if (mismatches >= REPORT_LIMIT) begin
      fail_now("too many mismatches");
    end
  endfunction

  function automatic string chunk_name(input int index);
    if (index >= 0) begin
      return $sformatf("chunk %0d", index);
    end
    return $sformatf("bench chunk %0d", -index - 1);
  endfunction

  // case files
  task automatic read_case();
    string path;
    int previous;
    int index;
    int kind;
    count_lines[0] = '1;
    count_lines[1] = '1;
    count_lines[2] = '1;
    path = {case_folder, "/counts.hex"};
    $readmemh(path, count_lines);
    if (count_lines[2] === '1) begin
      fail_now({"cannot read ", path});
    end
    table_count = int'(count_lines[0]);
    chunk_count = int'(count_lines[1]);
    event_count = int'(count_lines[2]);
    if (table_count > MAX_TABLE_LINES || chunk_count > MAX_CHUNKS || event_count > MAX_EVENTS) begin
      fail_now($sformatf("case too large: %0d table lines, %0d chunks, %0d events", table_count, chunk_count, event_count));
    end

    // fill with an impossible pattern, so a short file shows
    for (int i = 0; i < MAX_TABLE_LINES; i++) table_lines[i] = '1;
    for (int i = 0; i < MAX_CHUNKS; i++) begin
      chunk_lines[i] = '1;
      expect_lines[i] = '1;
      send_cycle[i] = -1;
      egress_cycle[i] = -1;
      egress_verdict[i] = '0;
    end
    for (int i = 0; i < MAX_EVENTS; i++) event_lines[i] = '1;
    if (table_count > 0) $readmemh({case_folder, "/tables.hex"}, table_lines, 0, table_count - 1);
    if (chunk_count > 0) begin
      $readmemh({case_folder, "/chunks.hex"}, chunk_lines, 0, chunk_count - 1);
      $readmemh({case_folder, "/expect.hex"}, expect_lines, 0, chunk_count - 1);
    end
    if (event_count > 0) $readmemh({case_folder, "/events.hex"}, event_lines, 0, event_count - 1);

    for (int i = 0; i < table_count; i++) begin
      if (table_lines[i][287:280] > 2 || table_lines[i][279:256] > (table_lines[i][287:280] == 0 ? 1023 : 255)) begin
        fail_now($sformatf("tables.hex line %0d is not a table entry", i));
      end
    end
    for (int i = 0; i < chunk_count; i++) begin
      if (chunk_lines[i] === '1 || expect_lines[i][31:18] != 0) begin
        fail_now($sformatf("chunks.hex or expect.hex short or bad at line %0d", i));
      end
    end
    previous = 0;
    for (int i = 0; i < event_count; i++) begin
      index = int'(event_lines[i][95:64]);
      kind = int'(event_lines[i][63:56]);
      if (kind < 1 || kind > 12 || index < previous || index > chunk_count) begin
        fail_now($sformatf("events.hex line %0d is not an event in order", i));
      end
      previous = index;
    end
    index = 0;
    for (int n = 0; n <= chunk_count; n++) begin
      while (index < event_count && int'(event_lines[index][95:64]) <= n) index++;
      events_through[n] = index;
    end
    $display("case %s: %0d table lines, %0d chunks, %0d events", case_folder, table_count, chunk_count, event_count);
  endtask

  // clocks: cfg_clk rises on every other core_clk rise, and the bench samples 100 ps ahead of each core edge
  task automatic run_clocks();
    forever begin
      #((low_ps - 100) / 1000.0);
      sample_clk = 1'b1;
      #(0.1);
      sample_clk = 1'b0;
      edge_core_reset = !core_rst_n;
      cycle = cycle + 1;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic watchdog();
    forever begin
      @(posedge sample_clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail_now($sformatf("watchdog: nothing moved for %0d cycles", STALL_LIMIT));
      end
      if (cycle > CYCLE_LIMIT) begin
        fail_now("watchdog: run too long");
      end
    end
  endtask

  // the next negedge of core_clk that is followed by a rising edge of cfg_clk
  task automatic cfg_step();
    @(negedge core_clk);
    if (cfg_clk) @(negedge core_clk);
  endtask

  function automatic int ring_value(input int at, input int which);
    if (at < 0 || at <= cycle - RING) begin
      return 0;
    end
    return ring[at % RING][which];
  endfunction

  function automatic int source_of(input int tracked);
    if (tracked < 8) return tracked;
    if (tracked < 13) return tracked - 8;
    return 8;
  endfunction

  function automatic void queue_push(input int due);
    if (queue_count == QUEUE_DEPTH) begin
      fail_now("scoreboard overflow");
    end
    queue_data[queue_tail] = send_data;
    queue_keep[queue_tail] = send_keep;
    queue_user[queue_tail] = send_user;
    queue_verdict[queue_tail] = send_verdict;
    queue_alternative[queue_tail] = send_alternative;
    queue_alternative_ok[queue_tail] = send_alternative_ok;
    queue_may_lose[queue_tail] = send_may_lose;
    queue_index[queue_tail] = send_index;
    queue_due[queue_tail] = due;
    queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
    queue_count++;
  endfunction

  function automatic void queue_pop();
    queue_head = (queue_head + 1) % QUEUE_DEPTH;
    queue_count--;
  endfunction

  // parser: one chunk per cycle at most, and only against a credit
  always @(negedge core_clk) begin
    ing_valid <= 1'b0;
    if (send_pending && cycle >= send_earliest && credits > 0 && core_rst_n) begin
      ing_valid <= 1'b1;
      ing_data <= send_data;
      ing_keep <= send_keep;
      ing_user <= send_user;
      credits = credits - 1;
      queue_push(cycle + LATENCY);
      if (send_index >= 0) send_cycle[send_index] = cycle;
      last_send_cycle = cycle;
      last_progress = cycle;
      send_pending = 1'b0;
    end
  end

  // egress, credits, counters and interrupt as seen at the pins
  function automatic void compare_egress();
    int index;
    logic [7:0] verdict;
    index = queue_index[queue_head];
    verdict = egr_user[47:40];
    if (egr_data !== queue_data[queue_head] || egr_keep !== queue_keep[queue_head]
        || egr_user[39:0] !== queue_user[queue_head][39:0]) begin
      mismatch($sformatf("%s egress differs: expected keep %h user %h data %h, seen keep %h user %h data %h",
                         chunk_name(index), queue_keep[queue_head], queue_user[queue_head][39:0],
                         queue_data[queue_head][63:0], egr_keep, egr_user[39:0], egr_data[63:0]));
    end
    if (verdict !== queue_verdict[queue_head]
        && !(queue_alternative_ok[queue_head] && verdict === queue_alternative[queue_head])) begin
      if (queue_alternative_ok[queue_head]) begin
        mismatch($sformatf("%s verdict: expected %h or %h, seen %h", chunk_name(index),
                           queue_verdict[queue_head], queue_alternative[queue_head], verdict));
      end else begin
        mismatch($sformatf("%s verdict: expected %h, seen %h", chunk_name(index), queue_verdict[queue_head], verdict));
      end
    end
    if (verdict !== queue_verdict[queue_head] && queue_alternative_ok[queue_head]) alternatives_taken++;
    if (index >= 0 && send_cycle[index] + 1 >= disabled_from && send_cycle[index] + 1 < disabled_until
        && verdict !== VERDICT_UNCHECKED) begin
      mismatch($sformatf("%s sampled at cycle %0d while checking was off (from cycle %0d): verdict %h",
                         chunk_name(index), send_cycle[index] + 1, disabled_from, verdict));
    end
    if (index >= 0) begin
      egress_cycle[index] = cycle;
      egress_verdict[index] = verdict;
    end
  endfunction

  function automatic void core_sample();
    logic [7:0] verdict;
    bit must;
    bit may;
    bit exact;
    logic [5:0] status_must;
    if (edge_core_reset) begin
      if (egr_valid) mismatch("egr_valid high while core_rst_n is low");
      if (crd_return) mismatch("crd_return high while core_rst_n is low");
      credits = 0;
      credit_returns = 0;
      first_credit_cycle = -1;
      while (queue_count > 0) begin
        if (!queue_may_lose[queue_head]) begin
          mismatch($sformatf("%s lost in a core reset, and not marked as one that may be lost",
                             chunk_name(queue_index[queue_head])));
        end
        queue_pop();
      end
      have_last = 1'b0;
      for (int t = 0; t < 14; t++) begin
        base_min[t] = cumulative[source_of(t)];
        base_max[t] = cumulative[source_of(t)];
        clear_open[t] = 1'b0;
        close_at[t] = -1;
      end
      bist_done_model = 1'b0;
      bist_fail_model = 1'b0;
      if (core_reset_run == 0) core_reset_edge = cycle;
      core_reset_run++;
      irq_hold_until = cycle + 12;
      if (core_reset_run >= 3 && bist_done) mismatch("bist_done high while core_rst_n is low");
    end else begin
      core_reset_run = 0;
      while (queue_count > 0 && queue_due[queue_head] < cycle) begin
        mismatch($sformatf("%s never left", chunk_name(queue_index[queue_head])));
        queue_pop();
      end
      if (egr_valid) begin
        if (queue_count > 0 && queue_due[queue_head] == cycle) begin
          compare_egress();
          queue_pop();
        end else begin
          mismatch($sformatf("egress chunk with tag %h and no chunk due in this cycle", egr_user[39:22]));
        end
        verdict = egr_user[47:40];
        for (int b = 0; b < 6; b++) cumulative[b] += int'(verdict[b]);
        cumulative[6] += int'(|verdict[4:0]);
        cumulative[7] += 1;
        if (|verdict[4:0]) irq_hold_until = cycle + 10;
        have_last = 1'b1;
        last_data = egr_data;
        last_keep = egr_keep;
        last_user = egr_user;
        last_progress = cycle;
      end else begin
        if (queue_count > 0 && queue_due[queue_head] == cycle) begin
          mismatch($sformatf("%s did not leave %0d cycles after it was driven (egr_valid low)",
                             chunk_name(queue_index[queue_head]), LATENCY));
          queue_pop();
        end
        if (have_last && (egr_data !== last_data || egr_keep !== last_keep || egr_user !== last_user)) begin
          mismatch($sformatf("egress outputs changed while egr_valid was low: user %h to %h", last_user, egr_user));
          last_data = egr_data;
          last_keep = egr_keep;
          last_user = egr_user;
        end
      end
      if (crd_return) begin
        credits = credits + 1;
        credit_returns++;
        if (first_credit_cycle < 0) first_credit_cycle = cycle;
        if (credits > CREDITS) begin
          mismatch($sformatf("parser holds %0d credits, more than %0d", credits, CREDITS));
          credits = CREDITS;
        end
      end
    end

    // BIST outputs
    if (!edge_core_reset && bist_done && !last_bist_done) begin
      cumulative[8] += 1;
      irq_hold_until = cycle + 12;
    end
    last_bist_done = bist_done;
    bist_mode_low_cycles = bist_mode ? 0 : bist_mode_low_cycles + 1;
    if (bist_mode_low_cycles >= 8 && !edge_core_reset && (bist_done || bist_fail)) begin
      mismatch($sformatf("bist_done %b bist_fail %b with bist_mode low", bist_done, bist_fail));
    end

    for (int k = 0; k < 9; k++) ring[cycle % RING][k] = cumulative[k];
    for (int t = 0; t < 14; t++) begin
      if (clear_open[t]) base_max[t] = cumulative[source_of(t)];
      if (close_at[t] == cycle) begin
        clear_open[t] = 1'b0;
        close_at[t] = -1;
      end
    end

    // irq follows IRQ_STATUS and IRQ_ENABLE once nothing is changing
    if (!cfg_rst_n) irq_hold_until = cycle + 12;
    exact = 1'b1;
    for (int b = 0; b < 6; b++) begin
      must = cumulative[source_of(8 + b)] - base_max[8 + b] > 0;
      may = cumulative[source_of(8 + b)] - base_min[8 + b] > 0;
      status_must[b] = must;
      if (must != may || clear_open[8 + b]) exact = 1'b0;
    end
    if (exact && cycle >= irq_hold_until && irq !== |(status_must & enable_model)) begin
      mismatch($sformatf("irq %b, expected %b from status %h and enable %h", irq, |(status_must & enable_model),
                         status_must, enable_model));
      irq_hold_until = cycle + 64;
    end
  endfunction

  // AXI4-Lite handshakes, sampled ahead of each cfg_clk edge
  int cfg_edges_core_low = 0;

  function automatic void axi_sample();
    int core_low_before;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    int edge_cycle;
    edge_cycle = cycle + 1;
    core_low_before = cfg_edges_core_low;
    if (core_rst_n) begin
      cfg_edges_core_low = 0;
    end else begin
      cfg_edges_core_low++;
    end
    if (!cfg_rst_n) begin
      writes_open = 0;
      reads_open = 0;
      cfg_reset_count++;
      return;
    end
    aw_taken = axil_awvalid && axil_awready;
    w_taken = axil_wvalid && axil_wready;
    ar_taken = axil_arvalid && axil_arready;
    b_taken = axil_bvalid && axil_bready;
    r_taken = axil_rvalid && axil_rready;
    if (aw_taken != w_taken) begin
      mismatch($sformatf("awready %b and wready %b taken apart", axil_awready, axil_wready));
    end
    // the ready outputs follow core_rst_n through a register, so the first cfg
    // edge of a core reset may still take a transfer, which is then served as
    // one caught by the reset
    if ((aw_taken || ar_taken) && !core_rst_n && core_low_before > 0) begin
      mismatch($sformatf("AXI4-Lite %s of %h accepted at the cfg edge of cycle %0d, with core_rst_n low since the edge of cycle %0d",
                         aw_taken ? "write" : "read", aw_taken ? axil_awaddr : axil_araddr, edge_cycle,
                         edge_core_reset ? cycle - core_reset_run + 1 : edge_cycle));
    end
    if (b_taken) begin
      if (writes_open == 0) begin
        mismatch($sformatf("write response %0d with no write open", axil_bresp));
      end else begin
        writes_open--;
        b_count++;
        last_bresp = axil_bresp;
        last_b_edge = edge_cycle;
      end
    end
    if (r_taken) begin
      if (reads_open == 0) begin
        mismatch($sformatf("read response %0d with no read open", axil_rresp));
      end else begin
        reads_open--;
        r_count++;
        last_rresp = axil_rresp;
        last_rdata = axil_rdata;
        last_r_edge = edge_cycle;
      end
    end
    if (aw_taken) begin
      if (writes_open > 0 || reads_open > 0) mismatch("write accepted while another transfer is open");
      writes_open++;
      aw_count++;
      last_aw_edge = edge_cycle;
    end
    if (ar_taken) begin
      if (writes_open > 0 || reads_open > 0) mismatch("read accepted while another transfer is open");
      reads_open++;
      ar_count++;
      last_ar_edge = edge_cycle;
    end
    if (aw_taken || ar_taken || b_taken || r_taken) last_progress = cycle;
  endfunction

  always @(posedge sample_clk) begin
    if (started) begin
      core_sample();
      if (!cfg_clk) axi_sample();
    end
  end

  // register models
  function automatic void clear_cfg_models();
    control_model = 1'b0;
    enable_model = '0;
    select_known = 1'b1;
    select_cache = '0;
    address_known = 1'b1;
    address_cache = '0;
    for (int w = 0; w < 8; w++) begin
      data_known[w] = 1'b1;
      data_cache[w] = '0;
    end
    irq_hold_until = cycle + 12;
  endfunction

  function automatic bit is_counter(input logic [11:0] address);
    return address >= ADDR_COUNTER && address <= ADDR_COUNTER + 12'h1C && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_listed(input logic [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address <= ADDR_BIST_STATUS) return 1'b1;
    if (address >= ADDR_TABLE_SELECT && address <= ADDR_TABLE_COMMAND) return 1'b1;
    if (address >= ADDR_TABLE_DATA && address <= ADDR_TABLE_DATA + 12'h1C) return 1'b1;
    return is_counter(address);
  endfunction

  // which registers a write clears: counters as 0 to 7, IRQ_STATUS bits as 8 to 13
  function automatic logic [13:0] cleared_by(input logic [11:0] address, input logic [31:0] data);
    logic [13:0] mask;
    mask = '0;
    if (is_counter(address)) mask[address[4:2]] = 1'b1;
    if (address == ADDR_IRQ_STATUS) mask[13:8] = data[5:0];
    return mask;
  endfunction

  // a clear takes effect somewhere between its acceptance and its response
  // checking stops for chunks sampled after the response of a write of 0 or from the rise of
  // bist_mode, and may resume for chunks sampled once a write of 1 outside BIST is accepted
  function automatic void note_check_off(input int edge_cycle);
    if (disabled_until != 32'h7FFF_FFFF || edge_cycle < disabled_from) begin
      disabled_from = edge_cycle;
      disabled_until = 32'h7FFF_FFFF;
    end
  endfunction

  function automatic void note_accept(input logic [11:0] address, input logic [31:0] data);
    logic [13:0] mask;
    if (address == ADDR_CONTROL && data[0] && !bist_mode && disabled_until == 32'h7FFF_FFFF) begin
      disabled_until = last_aw_edge;
    end
    mask = cleared_by(address, data);
    for (int t = 0; t < 14; t++) begin
      if (mask[t]) clear_open[t] = 1'b1;
    end
  endfunction

  function automatic void note_end(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                                   input int accept_edge, input int response_edge);
    logic [13:0] mask;
    mask = cleared_by(address, data);
    for (int t = 0; t < 14; t++) begin
      if (mask[t] && response == OKAY) begin
        if (ring_value(accept_edge - 3, source_of(t)) > base_min[t]) base_min[t] = ring_value(accept_edge - 3, source_of(t));
        close_at[t] = response_edge + 2;
      end else if (mask[t]) begin
        close_at[t] = cycle + 1;
      end
    end
  endfunction

  function automatic void note_response(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    if (response != OKAY) return;
    if (address == ADDR_CONTROL && !data[0]) note_check_off(last_b_edge + 1);
    if (address == ADDR_IRQ_ENABLE) enable_model = data[5:0];
    if (address == ADDR_CONTROL) control_model = data[0];
    if (address == ADDR_TABLE_SELECT) begin
      select_known = 1'b1;
      select_cache = data[1:0];
    end
    if (address == ADDR_TABLE_ADDRESS) begin
      address_known = 1'b1;
      address_cache = data[9:0];
    end
    if (address >= ADDR_TABLE_DATA && address <= ADDR_TABLE_DATA + 12'h1C) begin
      data_known[address[4:2]] = 1'b1;
      data_cache[address[4:2]] = data;
    end
    if (address == ADDR_TABLE_COMMAND && data[1]) begin
      for (int w = 0; w < 8; w++) data_known[w] = 1'b0;
    end
  endfunction

  // AXI4-Lite master; with now set, the caller stands at a cfg drive point already
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit now,
                           output logic [1:0] response, output bit dropped);
    int aw_before;
    int b_before;
    int resets_before;
    int waited;
    int accept_edge;
    bit touches_irq;
    response = NO_RESPONSE;
    dropped = 1'b0;
    touches_irq = address == ADDR_IRQ_STATUS || address == ADDR_IRQ_ENABLE;
    if (!now) cfg_step();
    while (cfg_reset_driven) cfg_step();
    if (touches_irq) irq_hold_until = 32'h7FFFFFFF;
    resets_before = cfg_reset_count;
    aw_before = aw_count;
    b_before = b_count;
    axil_awaddr <= address;
    axil_wdata <= data;
    axil_wstrb <= strobe;
    axil_awvalid <= 1'b1;
    axil_wvalid <= 1'b1;
    waited = 0;
    forever begin
      cfg_step();
      if (aw_count != aw_before) break;
      if (cfg_reset_count != resets_before) begin
        dropped = 1'b1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("write to %h not accepted in %0d cfg cycles", address, AXI_TIMEOUT));
        dropped = 1'b1;
        break;
      end
    end
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    if (!dropped) begin
      accept_edge = last_aw_edge;
      note_accept(address, data);
      forever begin
        if (b_count != b_before) begin
          response = last_bresp;
          break;
        end
        if (cfg_reset_count != resets_before) begin
          dropped = 1'b1;
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          mismatch($sformatf("no write response from %h in %0d cfg cycles", address, AXI_TIMEOUT));
          dropped = 1'b1;
          break;
        end
        cfg_step();
      end
    end
    note_end(address, data, dropped ? NO_RESPONSE : response, accept_edge, last_b_edge);
    if (!dropped) note_response(address, data, response);
    if (touches_irq) irq_hold_until = cycle + 12;
    last_progress = cycle;
  endtask

  task automatic axi_read(input logic [11:0] address, input bit now, output logic [31:0] data,
                          output logic [1:0] response, output bit dropped);
    int ar_before;
    int r_before;
    int resets_before;
    int waited;
    response = NO_RESPONSE;
    data = '0;
    dropped = 1'b0;
    if (!now) cfg_step();
    while (cfg_reset_driven) cfg_step();
    resets_before = cfg_reset_count;
    ar_before = ar_count;
    r_before = r_count;
    axil_araddr <= address;
    axil_arvalid <= 1'b1;
    waited = 0;
    forever begin
      cfg_step();
      if (ar_count != ar_before) break;
      if (cfg_reset_count != resets_before) begin
        dropped = 1'b1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("read of %h not accepted in %0d cfg cycles", address, AXI_TIMEOUT));
        dropped = 1'b1;
        break;
      end
    end
    axil_arvalid <= 1'b0;
    if (!dropped) begin
      forever begin
        if (r_count != r_before) begin
          response = last_rresp;
          data = last_rdata;
          break;
        end
        if (cfg_reset_count != resets_before) begin
          dropped = 1'b1;
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          mismatch($sformatf("no read response from %h in %0d cfg cycles", address, AXI_TIMEOUT));
          dropped = 1'b1;
          break;
        end
        cfg_step();
      end
    end
    if (!dropped && !is_listed(address) && (response != SLVERR || data != 0)) begin
      mismatch($sformatf("read of unlisted address %h: response %0d data %h, expected SLVERR and 0", address, response, data));
    end
    last_progress = cycle;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit dropped;
    axi_write(address, data, 4'hF, 1'b0, response, dropped);
    if (dropped || response != expected) begin
      mismatch($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    axi_read(address, 1'b0, data, response, dropped);
    if (dropped || response != OKAY) begin
      mismatch($sformatf("read of %h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      mismatch($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
    end
  endtask

  // tables
  task automatic point_table(input logic [1:0] select, input logic [9:0] index);
    if (!select_known || select_cache != select) write_register(ADDR_TABLE_SELECT, 32'(select));
    if (!address_known || address_cache != index) write_register(ADDR_TABLE_ADDRESS, 32'(index));
  endtask

  task automatic write_entry(input logic [1:0] select, input logic [9:0] index, input logic [255:0] entry,
                             output logic [1:0] response);
    bit dropped;
    point_table(select, index);
    for (int w = 0; w < (select == 2 ? 8 : 2); w++) begin
      if (!data_known[w] || data_cache[w] != entry[32 * w +: 32]) begin
        write_register(ADDR_TABLE_DATA + 12'(4 * w), entry[32 * w +: 32]);
      end
    end
    axi_write(ADDR_TABLE_COMMAND, 32'd1, 4'hF, 1'b0, response, dropped);
    if (dropped) response = NO_RESPONSE;
  endtask

  task automatic write_table_line(input int line);
    logic [1:0] select;
    logic [9:0] index;
    logic [255:0] entry;
    logic [1:0] response;
    select = table_lines[line][281:280];
    index = table_lines[line][265:256];
    entry = table_lines[line][255:0];
    if (select != 2) entry[255:64] = '0;
    write_entry(select, index, entry, response);
    if (response != OKAY) begin
      mismatch($sformatf("table line %0d: command response %0d, expected OKAY", line, response));
    end else begin
      shadow[select][index] = entry;
      shadow_known[select][index] = 1'b1;
    end
  endtask

  task automatic read_entry(input logic [1:0] select, input logic [9:0] index, output logic [255:0] entry);
    logic [31:0] word;
    entry = '0;
    point_table(select, index);
    write_register(ADDR_TABLE_COMMAND, 32'd2);
    for (int w = 0; w < (select == 2 ? 8 : 2); w++) begin
      read_register(ADDR_TABLE_DATA + 12'(4 * w), word);
      entry[32 * w +: 32] = word;
      data_known[w] = 1'b1;
      data_cache[w] = word;
    end
  endtask

  task automatic check_entry(input logic [1:0] select, input logic [9:0] index);
    logic [255:0] entry;
    if (!shadow_known[select][index]) return;
    read_entry(select, index, entry);
    if (entry != shadow[select][index]) begin
      mismatch($sformatf("table %0d entry %0d reads back %h, written %h", select, index, entry, shadow[select][index]));
    end
  endtask

  task automatic load_tables();
    for (int i = 0; i < table_count; i++) write_table_line(i);
  endtask

  task automatic check_loaded_tables();
    int last [0:2];
    last[0] = -1;
    last[1] = -1;
    last[2] = -1;
    for (int i = 0; i < table_count; i++) last[table_lines[i][281:280]] = i;
    for (int s = 0; s < 3; s++) begin
      if (last[s] >= 0) check_entry(2'(s), table_lines[last[s]][265:256]);
    end
    if (table_count > 0) check_entry(table_lines[0][281:280], table_lines[0][265:256]);
  endtask

  // traffic
  task automatic offer(input logic [255:0] data, input logic [31:0] keep, input logic [47:0] user,
                       input logic [7:0] verdict, input logic [7:0] alternative, input bit alternative_ok,
                       input bit may_lose, input int index, input int earliest);
    wait (!send_pending);
    send_data = data;
    send_keep = keep;
    send_user = user;
    send_verdict = verdict;
    send_alternative = alternative;
    send_alternative_ok = alternative_ok;
    send_may_lose = may_lose;
    send_index = index;
    send_earliest = earliest;
    send_pending = 1'b1;
  endtask

  // a chunk of context 0 at level 0 without flags, which never arms its context
  task automatic offer_bench_chunk(input bit may_lose, input int earliest);
    logic [255:0] data;
    logic [47:0] user;
    procedural_serial++;
    for (int w = 0; w < 8; w++) data[32 * w +: 32] = 32'(procedural_serial * 32'h9E3779B1 + w * 32'h01000193);
    user = '0;
    user[13:4] = burst_descriptor;
    user[39:22] = 18'h30000 + 18'(procedural_serial);
    user[47:40] = 8'(procedural_serial);
    offer(data, 32'hFFFF_FFFF, user, VERDICT_UNCHECKED, 8'h00, 1'b0, may_lose, -procedural_serial, earliest);
  endtask

  task automatic send_bench_chunks(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge sample_clk);
      offer_bench_chunk(1'b0, cycle + 1);
      wait (!send_pending);
    end
  endtask

  task automatic run_burst();
    while (burst_on) begin
      @(posedge sample_clk);
      offer_bench_chunk(burst_may_lose, cycle + 1);
      wait (!send_pending);
    end
  endtask

  task automatic run_traffic();
    int gap;
    traffic_start_cycle = cycle;
    for (int i = 0; i <= chunk_count; i++) begin
      traffic_at = i;
      wait (events_released >= events_through[i]);
      if (i == chunk_count) break;
      @(posedge sample_clk);
      gap = int'(chunk_lines[i][351:336]);
      offer(chunk_lines[i][255:0], chunk_lines[i][335:304], chunk_lines[i][303:256], expect_lines[i][7:0],
            expect_lines[i][15:8], expect_lines[i][16], expect_lines[i][17], i,
            (last_send_cycle + 1 + gap > cycle + 1) ? last_send_cycle + 1 + gap : cycle + 1);
      wait (!send_pending);
    end
    traffic_end_cycle = cycle;
  endtask

  task automatic wait_quiet();
    wait (queue_count == 0 && !send_pending);
    repeat (4) @(posedge sample_clk);
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (credits != CREDITS && waited < 48) begin
      @(posedge sample_clk);
      waited++;
    end
    if (credits != CREDITS) begin
      mismatch($sformatf("parser holds %0d credits at rest, expected %0d", credits, CREDITS));
    end
  endtask

  // resets, asserted at a negedge of core_clk
  task automatic pulse_reset(input int kind, input int core_cycles);
    if ((kind & RESET_CORE) != 0) core_rst_n <= 1'b0;
    if ((kind & RESET_CFG) != 0) begin
      cfg_rst_n <= 1'b0;
      cfg_reset_driven = 1'b1;
      clear_cfg_models();
    end
    repeat (core_cycles) @(negedge core_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    cfg_reset_driven = 1'b0;
    release_cycle = cycle;
    last_progress = cycle;
  endtask

  task automatic cfg_reset(input int cfg_cycles);
    cfg_step();
    cfg_rst_n <= 1'b0;
    cfg_reset_driven = 1'b1;
    clear_cfg_models();
    repeat (cfg_cycles) cfg_step();
    cfg_rst_n <= 1'b1;
    cfg_reset_driven = 1'b0;
    last_progress = cycle;
  endtask

  // called at the negedge that releases a reset: ID is read from the first cfg cycle after it
  task automatic access_after_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    axi_read(ADDR_ID, !cfg_clk, value, response, dropped);
    if (dropped || response != OKAY || value != ID_VALUE) begin
      mismatch($sformatf("ID read in the first cfg cycle after a reset gives %h response %0d", value, response));
    end
  endtask

  // register checks
  task automatic check_counters();
    logic [31:0] value;
    int low;
    int high;
    for (int k = 0; k < 8; k++) begin
      read_register(ADDR_COUNTER + 12'(4 * k), value);
      low = cumulative[k] - base_max[k];
      high = cumulative[k] - base_min[k];
      if (int'(value) < low || int'(value) > high) begin
        if (low == high) begin
          mismatch($sformatf("COUNTER%0d reads %0d, expected %0d from the verdicts seen", k, value, low));
        end else begin
          mismatch($sformatf("COUNTER%0d reads %0d, expected %0d to %0d from the verdicts seen", k, value, low, high));
        end
      end
    end
  endtask

  task automatic check_irq_status(output logic [31:0] value);
    bit must;
    bit may;
    read_register(ADDR_IRQ_STATUS, value);
    for (int b = 0; b < 6; b++) begin
      must = cumulative[source_of(8 + b)] - base_max[8 + b] > 0;
      may = cumulative[source_of(8 + b)] - base_min[8 + b] > 0;
      if ((must && !value[b]) || (!may && value[b])) begin
        mismatch($sformatf("IRQ_STATUS bit %0d reads %b, expected %b from the verdicts seen", b, value[b], must));
      end
    end
    if (value[31:6] != 0) mismatch($sformatf("IRQ_STATUS unused bits set: %h", value));
  endtask

  task automatic check_rest();
    logic [31:0] value;
    logic [31:0] status;
    wait_quiet();
    wait_credits();
    check_counters();
    check_irq_status(status);
    expect_register(ADDR_IRQ_ENABLE, 32'(enable_model), '1, "IRQ_ENABLE");
    repeat (3) cfg_step();
    if (irq !== |(status[5:0] & enable_model)) begin
      mismatch($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, enable_model));
    end
    expect_register(ADDR_CONTROL, 32'(control_model), '1, "CONTROL");
    read_register(ADDR_STATUS, value);
    if (value[31:5] != 0 || value[1] != 0 || (!bist_mode && value[2] != 0)
        || (!bist_mode && value[0] != control_model)) begin
      mismatch($sformatf("STATUS reads %h with check_en %b and bist_mode %b", value, control_model, bist_mode));
    end
    read_register(ADDR_BIST_STATUS, value);
    if (value[16] != bist_done_model || (|value[10:0]) != (bist_done_model && bist_fail_model)
        || value[31:17] != 0 || value[15:11] != 0) begin
      mismatch($sformatf("BIST_STATUS reads %h, expected done %b fail %b", value, bist_done_model, bist_fail_model));
    end
  endtask

  task automatic check_reset_values(input int kind);
    logic [31:0] value;
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    read_register(ADDR_CAPABILITY, value);
    if (value[3:0] != 4'(check_lanes) || value[12:8] != 5'd16 || value[20:16] != 5'd16 || value[31:21] != 0
        || value[15:13] != 0 || value[7:4] != 0) begin
      mismatch($sformatf("CAPABILITY reads %h", value));
    end
    if ((kind & RESET_CORE) != 0) begin
      for (int k = 0; k < 8; k++) expect_register(ADDR_COUNTER + 12'(4 * k), 32'd0, '1, "COUNTER after core reset");
      expect_register(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after core reset");
      expect_register(ADDR_BIST_STATUS, 32'd0, '1, "BIST_STATUS after core reset");
      expect_register(ADDR_STATUS, 32'd0, 32'hFFFF_FFFE, "STATUS after core reset");
    end
    if ((kind & RESET_CFG) != 0) begin
      expect_register(ADDR_CONTROL, 32'd0, '1, "CONTROL after cfg reset");
      expect_register(ADDR_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after cfg reset");
      expect_register(ADDR_TABLE_SELECT, 32'd0, '1, "TABLE_SELECT after cfg reset");
      expect_register(ADDR_TABLE_ADDRESS, 32'd0, '1, "TABLE_ADDRESS after cfg reset");
      for (int w = 0; w < 8; w++) expect_register(ADDR_TABLE_DATA + 12'(4 * w), 32'd0, '1, "TABLE_DATA after cfg reset");
      expect_register(ADDR_STATUS, 32'd0, 32'h0000_0001, "STATUS.check_en after cfg reset");
    end else begin
      expect_register(ADDR_CONTROL, 32'(control_model), '1, "CONTROL across core reset");
      expect_register(ADDR_IRQ_ENABLE, 32'(enable_model), '1, "IRQ_ENABLE across core reset");
      if (select_known) expect_register(ADDR_TABLE_SELECT, 32'(select_cache), '1, "TABLE_SELECT across core reset");
      if (address_known) expect_register(ADDR_TABLE_ADDRESS, 32'(address_cache), '1, "TABLE_ADDRESS across core reset");
      for (int w = 0; w < 8; w++) begin
        if (data_known[w]) begin
          expect_register(ADDR_TABLE_DATA + 12'(4 * w), data_cache[w], '1, "TABLE_DATA across core reset");
        end
      end
    end
    expect_register(ADDR_TABLE_COMMAND, 32'd0, '1, "TABLE_COMMAND");
  endtask

  task automatic check_slave_errors();
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit dropped;
    int write_edge;

    // a read writes nothing, even with all ones left from the last write
    write_register(ADDR_IRQ_ENABLE, 32'h9);
    write_register(ADDR_TABLE_SELECT, 32'h1);
    write_register(ADDR_TABLE_ADDRESS, 32'h5);
    for (int w = 0; w < 8; w++) write_register(ADDR_TABLE_DATA + 12'(4 * w), 32'(w + 1));
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    repeat (2) begin
      expect_register(ADDR_CONTROL, 32'd0, '1, "CONTROL after reads");
      expect_register(ADDR_IRQ_ENABLE, 32'h9, '1, "IRQ_ENABLE after reads");
      expect_register(ADDR_TABLE_SELECT, 32'h1, '1, "TABLE_SELECT after reads");
      expect_register(ADDR_TABLE_ADDRESS, 32'h5, '1, "TABLE_ADDRESS after reads");
      for (int w = 0; w < 8; w++) expect_register(ADDR_TABLE_DATA + 12'(4 * w), 32'(w + 1), '1, "TABLE_DATA after reads");
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    for (int w = 0; w < 8; w++) write_register(ADDR_TABLE_DATA + 12'(4 * w), 32'h0);

    // unlisted addresses, strobes and commands
    axi_read(12'h01C, 1'b0, value, response, dropped);
    axi_read(12'h0FC, 1'b0, value, response, dropped);
    write_expect(12'h030, 32'hFFFF_FFFF, SLVERR);
    write_expect(12'h00A, 32'h1, SLVERR);
    axi_write(ADDR_CONTROL, 32'h1, 4'h1, 1'b0, response, dropped);
    if (response != SLVERR) mismatch($sformatf("write with strobe 1: response %0d, expected SLVERR", response));
    expect_register(ADDR_CONTROL, 32'd0, '1, "CONTROL after a write with a partial strobe");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h3F, '1, "IRQ_ENABLE unused bits");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_TABLE_SELECT, 32'hFFFF_FFFF);
    expect_register(ADDR_TABLE_SELECT, 32'h3, '1, "TABLE_SELECT unused bits");
    write_register(ADDR_TABLE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(ADDR_TABLE_ADDRESS, 32'h3FF, '1, "TABLE_ADDRESS unused bits");
    write_expect(ADDR_TABLE_COMMAND, 32'd2, SLVERR);
    write_register(ADDR_TABLE_SELECT, 32'd1);
    write_register(ADDR_TABLE_ADDRESS, 32'd256);
    write_expect(ADDR_TABLE_COMMAND, 32'd2, SLVERR);
    write_register(ADDR_TABLE_SELECT, 32'd2);
    write_expect(ADDR_TABLE_COMMAND, 32'd1, SLVERR);
    write_register(ADDR_TABLE_ADDRESS, 32'd0);
    write_expect(ADDR_TABLE_COMMAND, 32'd3, SLVERR);
    write_expect(ADDR_TABLE_COMMAND, 32'd0, SLVERR);
    for (int w = 0; w < 8; w++) expect_register(ADDR_TABLE_DATA + 12'(4 * w), 32'd0, '1, "TABLE_DATA after refused commands");

    // a write and a read offered together: the write goes first
    cfg_step();
    axil_awaddr <= ADDR_IRQ_ENABLE;
    axil_wdata <= 32'h0;
    axil_wstrb <= 4'hF;
    axil_awvalid <= 1'b1;
    axil_wvalid <= 1'b1;
    axil_araddr <= ADDR_ID;
    axil_arvalid <= 1'b1;
    fork
      begin
        int previous;
        int waited;
        previous = aw_count;
        waited = 0;
        while (aw_count == previous && waited < AXI_TIMEOUT) begin
          cfg_step();
          waited++;
        end
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        write_edge = last_aw_edge;
      end
      begin
        int previous;
        int waited;
        previous = ar_count;
        waited = 0;
        while (ar_count == previous && waited < AXI_TIMEOUT) begin
          cfg_step();
          waited++;
        end
        axil_arvalid <= 1'b0;
      end
    join
    repeat (8) cfg_step();
    read_response = last_rresp;
    if (!(last_ar_edge > write_edge) || last_rdata != ID_VALUE || read_response != OKAY || last_bresp != OKAY) begin
      mismatch($sformatf("write and read offered together: write taken at %0d, read at %0d, read %h", write_edge,
                         last_ar_edge, last_rdata));
    end
  endtask

  // BIST
  task automatic wait_bist(input bit expect_fail);
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    bit running;
    int waited;

    // table commands are refused while BIST runs
    running = 1'b0;
    for (int tries = 0; tries < 40 && !bist_done; tries++) begin
      read_register(ADDR_STATUS, value);
      if (value[2]) begin
        running = 1'b1;
        break;
      end
    end
    if (running) begin
      axi_write(ADDR_TABLE_COMMAND, 32'd2, 4'hF, 1'b0, response, dropped);
      read_register(ADDR_STATUS, value);
      if (value[2] && response != SLVERR) mismatch($sformatf("table read during BIST: response %0d", response));
      axi_write(ADDR_TABLE_COMMAND, 32'd1, 4'hF, 1'b0, response, dropped);
      read_register(ADDR_STATUS, value);
      if (value[2] && response != SLVERR) mismatch($sformatf("table write during BIST: response %0d", response));
      for (int w = 0; w < 8; w++) data_known[w] = 1'b0;
    end else if (!bist_done) begin
      mismatch("STATUS never showed BIST running while bist_mode was high");
    end

    waited = 0;
    while (!bist_done && waited < BIST_TIMEOUT) begin
      @(posedge sample_clk);
      waited++;
    end
    if (!bist_done) begin
      mismatch($sformatf("bist_done not seen within %0d cycles", BIST_TIMEOUT));
      return;
    end
    last_progress = cycle;
    $display("BIST done at cycle %0d, fail %b", cycle, bist_fail);
    if (bist_fail != expect_fail) mismatch($sformatf("bist_fail %b, expected %b", bist_fail, expect_fail));
    bist_done_model = 1'b1;
    bist_fail_model = expect_fail;
    read_register(ADDR_BIST_STATUS, value);
    if (!value[16] || (|value[10:0]) != expect_fail || value[31:17] != 0 || value[15:11] != 0) begin
      mismatch($sformatf("BIST_STATUS reads %h after BIST, fail expected %b", value, expect_fail));
    end
    read_register(ADDR_STATUS, value);
    if (!value[3] || value[4] != expect_fail) mismatch($sformatf("STATUS reads %h after BIST", value));
    expect_register(ADDR_CONTROL, 32'(control_model), '1, "CONTROL after BIST start");
  endtask

  // case events
  task automatic live_write(input int number);
    int at;
    int first;
    int last;
    at = int'(event_lines[number][95:64]);
    first = at;
    while (first > 0 && expect_lines[first - 1][16]) first--;
    last = at;
    while (last + 1 < chunk_count && expect_lines[last + 1][16]) last++;
    write_table_line(int'(event_lines[number][55:32]));
    if (live_count == MAX_LIVE) fail_now("too many live table writes");
    live_first[live_count] = first;
    live_last[live_count] = last;
    live_accept[live_count] = last_aw_edge;
    live_response[live_count] = last_b_edge;
    live_count++;
  endtask

  // a chunk sampled before the command was accepted sees the old entry, one sampled after
  // the response the new entry
  function automatic void check_live_writes();
    for (int k = 0; k < live_count; k++) begin
      for (int i = live_first[k]; i <= live_last[k]; i++) begin
        if (egress_cycle[i] < 0) continue;
        if (send_cycle[i] + 1 < live_accept[k] && egress_verdict[i] !== expect_lines[i][7:0]) begin
          mismatch($sformatf("chunk %0d sampled before the live write accepted at cycle %0d: verdict %h, old entry gives %h",
                             i, live_accept[k], egress_verdict[i], expect_lines[i][7:0]));
        end
        if (send_cycle[i] + 1 > live_response[k] && egress_verdict[i] !== expect_lines[i][15:8]) begin
          mismatch($sformatf("chunk %0d sampled after the live write response at cycle %0d: verdict %h, new entry gives %h",
                             i, live_response[k], egress_verdict[i], expect_lines[i][15:8]));
        end
      end
    end
  endfunction

  task automatic run_event(input int number);
    int kind;
    logic [23:0] first;
    logic [31:0] second;
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    int start;
    kind = int'(event_lines[number][63:56]);
    first = event_lines[number][55:32];
    second = event_lines[number][31:0];
    case (kind)
      1: begin
        @(negedge core_clk);
        pulse_reset(RESET_CORE, int'(first));
        access_after_reset();
      end
      2: begin
        cfg_reset(int'(first));
        access_after_reset();
      end
      3: begin
        cfg_step();
        pulse_reset(RESET_BOTH, int'(first));
        access_after_reset();
      end
      4: begin
        axi_write(first[11:0], second, 4'hF, 1'b0, response, dropped);
        if (dropped || response != (first[23] ? SLVERR : OKAY)) begin
          mismatch($sformatf("event %0d: write %h to %h, response %0d, expected %0d", number, second, first[11:0],
                             response, first[23] ? SLVERR : OKAY));
        end
      end
      5: begin
        axi_read(first[11:0], 1'b0, value, response, dropped);
        if (dropped || response != (first[23] ? SLVERR : OKAY) || value != second) begin
          mismatch($sformatf("event %0d: read of %h gives %h response %0d, expected %h response %0d", number,
                             first[11:0], value, response, second, first[23] ? SLVERR : OKAY));
        end
      end
      6: begin
        @(negedge core_clk);
        if (first[0] && !bist_mode) begin
          note_check_off(cycle + 1);
          control_model = 1'b0;
          bist_done_model = 1'b0;
          bist_fail_model = 1'b0;
        end
        bist_mode <= first[0];
      end
      7: wait_bist(first[0]);
      8: begin
        check_rest();
        load_tables();
        write_register(ADDR_CONTROL, 32'd1);
      end
      9: check_rest();
      10: begin
        start = cycle;
        repeat (int'(first)) @(negedge core_clk);
        if (cycle - start > idle_window_end - idle_window_start) begin
          idle_window_start = start;
          idle_window_end = cycle;
        end
        last_progress = cycle;
      end
      11: live_write(number);
      12: write_register(ADDR_CONTROL, 32'(first[0]));
      default: fail_now($sformatf("unknown event kind %0d", kind));
    endcase
  endtask

  task automatic run_events();
    int kind;
    for (int e = 0; e < event_count; e++) begin
      wait (traffic_at >= int'(event_lines[e][95:64]));
      kind = int'(event_lines[e][63:56]);
      if (kind == 2 || kind == 6 || kind == 11 || kind == 12) events_released = e + 1;
      run_event(e);
      events_released = e + 1;
    end
  endtask

  // resets in each cycle of a transfer between the clocks
  task automatic sweep_counter_clear(input int kind);
    logic [1:0] response;
    logic [31:0] value;
    bit dropped;
    int start;
    int length;
    int reset_at;
    int response_at;
    string outcomes;

    outcomes = "";
    send_bench_chunks(2);
    wait_quiet();
    cfg_step();
    start = cycle;
    axi_write(ADDR_COUNTER + 12'h1C, 32'h0, 4'hF, 1'b1, response, dropped);
    length = cycle - start;
    if (dropped || response != OKAY) mismatch("counter clear without reset failed");
    $display("reset sweep over counter clear, %0d core cycles from valid to response", length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      send_bench_chunks(1);
      wait_quiet();
      cfg_step();
      reset_at = -1;
      fork
        begin
          axi_write(ADDR_COUNTER + 12'h1C, 32'h0, 4'hF, 1'b1, response, dropped);
          response_at = last_b_edge;
        end
        begin
          // just after the negedge, so that the master has raised its valid at offset 0
          repeat (offset) @(negedge core_clk);
          #0.001;
          reset_at = cycle + 1;
          pulse_reset(kind, CORE_RESET_MIN);
        end
      join
      outcomes = {outcomes, dropped ? "D" : response == OKAY ? "O" : response == SLVERR ? "S" : "?"};
      if (dropped && (kind & RESET_CFG) == 0) begin
        mismatch($sformatf("offset %0d: counter clear dropped by a core reset alone", offset));
      end
      if (!dropped && response == SLVERR && ((kind & RESET_CORE) == 0 || response_at <= reset_at)) begin
        mismatch($sformatf("offset %0d: counter clear SLVERR without a core reset before its response", offset));
      end
      if (!dropped && response != OKAY && response != SLVERR) begin
        mismatch($sformatf("offset %0d: counter clear response %0d", offset, response));
      end
      axi_read(ADDR_ID, 1'b0, value, response, dropped);
      if (dropped || response != OKAY || value != ID_VALUE) begin
        mismatch($sformatf("offset %0d: ID read after the reset gives %h response %0d", offset, value, response));
      end
      wait_quiet();
      wait_credits();
      read_register(ADDR_COUNTER + 12'h1C, value);
      if (int'(value) < cumulative[7] - base_max[7] || int'(value) > cumulative[7] - base_min[7]) begin
        mismatch($sformatf("offset %0d: COUNTER7 reads %0d, expected %0d to %0d", offset, value,
                           cumulative[7] - base_max[7], cumulative[7] - base_min[7]));
      end
    end
    $display("counter clear by reset offset (O okay, S slverr, D dropped): %s", outcomes);
  endtask

  task automatic sweep_table_write(input int kind);
    logic [1:0] response;
    logic [31:0] value;
    logic [255:0] original;
    logic [255:0] previous;
    logic [255:0] target;
    logic [255:0] seen;
    logic [9:0] index;
    logic [1:0] write_response;
    bit dropped;
    bit write_dropped;
    int start;
    int length;
    int reset_at;
    string outcomes;

    outcomes = "";
    // an entry in the bank that the burst reads
    index = 10'h3FF;
    for (int i = 0; i < table_count; i++) begin
      if (table_lines[i][281:280] == 0) index = table_lines[i][265:256];
    end
    burst_descriptor = index;
    read_entry(2'd0, index, original);
    previous = original;
    target = original ^ (256'h1 << 25);
    burst_may_lose = (kind & RESET_CORE) != 0;
    burst_on = 1'b1;
    fork
      run_burst();
    join_none
    point_table(2'd0, index);
    write_register(ADDR_TABLE_DATA, target[31:0]);
    write_register(ADDR_TABLE_DATA + 12'h4, target[63:32]);
    cfg_step();
    start = cycle;
    axi_write(ADDR_TABLE_COMMAND, 32'd1, 4'hF, 1'b1, response, dropped);
    length = cycle - start;
    if (dropped || response != OKAY) mismatch("table write under traffic without reset failed");
    $display("reset sweep over table write under traffic, %0d core cycles from valid to response", length);
    previous = target;
    for (int offset = 0; offset <= length + 2; offset++) begin
      target = previous ^ (256'h1 << 25);
      point_table(2'd0, index);
      write_register(ADDR_TABLE_DATA, target[31:0]);
      write_register(ADDR_TABLE_DATA + 12'h4, target[63:32]);
      cfg_step();
      reset_at = -1;
      fork
        axi_write(ADDR_TABLE_COMMAND, 32'd1, 4'hF, 1'b1, write_response, write_dropped);
        begin
          // just after the negedge, so that the master has raised its valid at offset 0
          repeat (offset) @(negedge core_clk);
          #0.001;
          reset_at = cycle + 1;
          pulse_reset(kind, CORE_RESET_MIN);
        end
      join
      outcomes = {outcomes, write_dropped ? "D" : write_response == OKAY ? "O" : write_response == SLVERR ? "S" : "?"};
      if (write_dropped && (kind & RESET_CFG) == 0) begin
        mismatch($sformatf("offset %0d: table write dropped by a core reset alone", offset));
      end
      if (!write_dropped && write_response == SLVERR && ((kind & RESET_CORE) == 0 || last_b_edge <= reset_at)) begin
        mismatch($sformatf("offset %0d: table write SLVERR without a core reset before its response", offset));
      end
      axi_read(ADDR_ID, 1'b0, value, response, dropped);
      if (dropped || response != OKAY || value != ID_VALUE) begin
        mismatch($sformatf("offset %0d: ID read after the reset gives %h response %0d", offset, value, response));
      end
      read_entry(2'd0, index, seen);
      if (!write_dropped && write_response == OKAY ? seen != target : seen != target && seen != previous) begin
        mismatch($sformatf("offset %0d: entry %0d reads %h after response %0d dropped %b, expected %h or %h", offset, index,
                           seen[63:0], write_response, write_dropped, previous[63:0], target[63:0]));
      end
      previous = seen;
    end
    burst_on = 1'b0;
    $display("table write by reset offset (O okay, S slverr, D dropped): %s", outcomes);
    wait_quiet();
    point_table(2'd0, index);
    write_register(ADDR_TABLE_DATA, original[31:0]);
    write_register(ADDR_TABLE_DATA + 12'h4, original[63:32]);
    write_register(ADDR_TABLE_COMMAND, 32'd1);
    check_entry(2'd0, index);
  endtask

  task automatic reset_procedures(input int kind);
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    int sent_at;

    $display("reset checks, kind %0d, from cycle %0d", kind, cycle);
    write_register(ADDR_CONTROL, 32'd0);
    wait_quiet();

    // values that the reset clears or keeps
    write_register(ADDR_IRQ_ENABLE, 32'h3F);
    write_register(ADDR_CONTROL, 32'd1);
    point_table(2'd2, 10'h0A5);
    write_register(ADDR_TABLE_DATA + 12'hC, 32'h5A5A_1234);
    send_bench_chunks(3);
    wait_quiet();

    // minimum length, then an access in the first cfg cycle after it
    cfg_step();
    if (kind == RESET_CORE) begin
      fork
        pulse_reset(kind, CORE_RESET_MIN);
        begin
          repeat (2) cfg_step();
          axi_read(ADDR_ID, 1'b1, value, response, dropped);
        end
      join
    end else begin
      pulse_reset(kind, CORE_RESET_MIN);
      axi_read(ADDR_ID, 1'b1, value, response, dropped);
    end
    if (dropped || response != OKAY || value != ID_VALUE) begin
      mismatch($sformatf("ID read at reset release gives %h response %0d", value, response));
    end
    if ((kind & RESET_CORE) != 0) begin
      repeat (40) @(posedge sample_clk);
      if (credit_returns != CREDITS) begin
        mismatch($sformatf("%0d credits returned after core reset without traffic, expected %0d", credit_returns, CREDITS));
      end
    end
    check_reset_values(kind);
    check_rest();

    // a chunk waiting in the first cycle after core reset goes with the first credit
    if ((kind & RESET_CORE) != 0) begin
      cfg_step();
      fork
        pulse_reset(kind, CORE_RESET_MIN);
        begin
          repeat (CORE_RESET_MIN - 1) @(posedge sample_clk);
          offer_bench_chunk(1'b0, 0);
        end
      join
      wait (!send_pending);
      sent_at = last_send_cycle;
      $display("first credit %0d cycles after core reset release, chunk sent at cycle %0d", first_credit_cycle - release_cycle,
               sent_at);
      if (first_credit_cycle <= release_cycle || sent_at != first_credit_cycle + 1) begin
        mismatch($sformatf("chunk after reset: released at %0d, first credit at %0d, sent at %0d", release_cycle,
                           first_credit_cycle, sent_at));
      end
      check_rest();
    end else begin
      // traffic goes on through a cfg reset
      fork
        send_bench_chunks(24);
        begin
          repeat (6) @(negedge core_clk);
          cfg_reset(CFG_RESET_MIN);
        end
      join
      check_rest();
    end

    sweep_counter_clear(kind);
    check_rest();
    sweep_table_write(kind);
    check_rest();
  endtask

  // core-side read registers: STATUS, IRQ_STATUS, BIST_STATUS, COUNTER0 to COUNTER7
  function automatic logic [11:0] core_register(input int n);
    if (n == 0) return ADDR_STATUS;
    if (n == 1) return ADDR_IRQ_STATUS;
    if (n == 2) return ADDR_BIST_STATUS;
    return ADDR_COUNTER + 12'(4 * (n - 3));
  endfunction

  function automatic string core_register_name(input int n);
    if (n == 0) return "STATUS";
    if (n == 1) return "IRQ_STATUS";
    if (n == 2) return "BIST_STATUS";
    return $sformatf("COUNTER%0d", n - 3);
  endfunction

  // a level-0 som with eom on context 15 arms the context and breaks the first framing rule
  task automatic offer_framing_chunk();
    logic [255:0] data;
    logic [47:0] user;
    procedural_serial++;
    for (int w = 0; w < 8; w++) data[32 * w +: 32] = 32'(procedural_serial * 32'h85EB_CA6B + w * 32'h0100_0193);
    user = '0;
    user[3:0] = 4'd15;
    user[20] = 1'b1;
    user[21] = 1'b1;
    user[39:22] = 18'h30000 + 18'(procedural_serial);
    user[47:40] = 8'(procedural_serial);
    offer(data, 32'h0, user, VERDICT_FRAMING, 8'h00, 1'b0, 1'b0, -procedural_serial, cycle + 1);
  endtask

  // framing causes and counts that a core reset clears
  task automatic set_core_values();
    for (int i = 0; i < 3; i++) begin
      @(posedge sample_clk);
      offer_framing_chunk();
      wait (!send_pending);
    end
    send_bench_chunks(2);
    wait_quiet();
  endtask

  // offset counts core edges from the read's acceptance to the first edge that samples core_rst_n low
  task automatic read_across_reset(input logic [11:0] address, input int offset, output logic [31:0] value,
                                   output logic [1:0] response);
    bit dropped;
    bit seen;
    int accept_edge;
    accept_edge = -1;
    fork
      axi_read(address, 1'b0, value, response, dropped);
      begin
        // arready is registered, so one seen high after a cfg edge takes the read at the next
        seen = 1'b0;
        for (int waited = 0; waited < 2 * AXI_TIMEOUT && !seen; waited++) begin
          @(negedge core_clk);
          seen = cfg_clk && axil_arvalid && axil_arready;
        end
        if (seen) begin
          accept_edge = cycle + 2;
          repeat (offset + 1) @(negedge core_clk);
          pulse_reset(RESET_CORE, CORE_RESET_MIN);
        end
      end
    join
    if (dropped) mismatch($sformatf("read of %h dropped by a core reset alone", address));
    if (last_ar_edge != accept_edge || core_reset_edge != accept_edge + offset) begin
      mismatch($sformatf("read of %h taken at the cfg edge of cycle %0d with core_rst_n low from %0d, expected %0d and %0d",
                         address, last_ar_edge, core_reset_edge, accept_edge, accept_edge + offset));
    end
  endtask

  task automatic reset_reads();
    logic [31:0] expected;
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] address;
    string name;
    string outcomes;
    string allowed;
    int length;
    int formed;
    bit good;

    $display("reads caught by core reset, from cycle %0d", cycle);
    write_register(ADDR_CONTROL, 32'd0);
    wait_quiet();
    write_register(ADDR_CONTROL, 32'd1);

    for (int n = 0; n < CORE_REGISTERS; n++) begin
      address = core_register(n);
      name = core_register_name(n);
      outcomes = "";

      // taken at the first cfg edge with core_rst_n low, under traffic
      for (int offset = -1; offset <= 0; offset++) begin
        set_core_values();
        burst_may_lose = 1'b1;
        burst_on = 1'b1;
        fork
          run_burst();
        join_none
        repeat (6) @(negedge core_clk);
        read_across_reset(address, offset, value, response);
        burst_on = 1'b0;
        outcomes = {outcomes, response == OKAY ? "O" : response == SLVERR ? "S" : "?"};
        if (response != SLVERR) begin
          mismatch($sformatf("%s read taken at the cfg edge of cycle %0d with core_rst_n low from cycle %0d: response %0d data %h, expected SLVERR",
                             name, last_ar_edge, last_ar_edge + offset, response, value));
        end
        wait_quiet();
        wait_credits();
      end
      outcomes = {outcomes, "|"};

      // taken before the reset, with the value standing still
      set_core_values();
      read_register(address, expected);
      length = last_r_edge - last_ar_edge;

      // rready stays high, so rvalid rose at the cfg edge before the one that took the response; a reset
      // first sampled by then may have caught the read as it took its value
      formed = length - 2;
      for (int offset = 1; offset <= length + 1; offset++) begin
        set_core_values();
        read_register(address, expected);
        if ((address == ADDR_IRQ_STATUS || address == ADDR_COUNTER + 12'h1C) && expected == 0) begin
          mismatch($sformatf("%s reads 0 before the reset", name));
        end
        read_across_reset(address, offset, value, response);
        outcomes = {outcomes, response == OKAY ? "O" : response == SLVERR ? "S" : "?"};
        good = response == OKAY && value == expected;
        allowed = "OKAY with";
        if (offset <= formed) begin
          good = good || response == SLVERR;
          allowed = "SLVERR, or OKAY with";
        end
        if (!good) begin
          mismatch($sformatf("%s read with core_rst_n first low %0d core edges after its acceptance: response %0d data %h, expected %s %h",
                             name, offset, response, value, allowed, expected));
        end
        wait_quiet();
        wait_credits();
      end
      $display("%s read by reset offset -1 to %0d (O okay, S slverr): %s", name, length + 1, outcomes);
    end
    check_rest();
  endtask

  // BIST rising while a table write waits for a free slot under traffic
  task automatic bist_procedures();
    logic [1:0] response;
    bit dropped;
    logic [9:0] index;
    int start;
    int length;
    int offsets [0:2];
    string outcomes;

    outcomes = "";
    write_register(ADDR_CONTROL, 32'd0);
    wait_quiet();
    index = 10'h3FF;
    for (int i = 0; i < table_count; i++) begin
      if (table_lines[i][281:280] == 0) index = table_lines[i][265:256];
    end
    burst_descriptor = index;
    burst_may_lose = 1'b0;
    point_table(2'd0, index);
    burst_on = 1'b1;
    fork
      run_burst();
    join_none
    cfg_step();
    start = cycle;
    axi_write(ADDR_TABLE_COMMAND, 32'd1, 4'hF, 1'b1, response, dropped);
    length = cycle - start;
    burst_on = 1'b0;
    if (dropped || response != OKAY) mismatch("table write under traffic before BIST failed");

    // before the write is accepted, while it waits, and after its commit
    offsets[0] = 0;
    offsets[1] = length / 2;
    offsets[2] = length + 2;
    for (int n = 0; n < 3; n++) begin
      wait_quiet();
      burst_on = 1'b1;
      fork
        run_burst();
      join_none
      cfg_step();
      fork
        axi_write(ADDR_TABLE_COMMAND, 32'd1, 4'hF, 1'b1, response, dropped);
        begin
          repeat (offsets[n]) @(negedge core_clk);
          note_check_off(cycle + 1);
          control_model = 1'b0;
          bist_done_model = 1'b0;
          bist_fail_model = 1'b0;
          bist_mode <= 1'b1;
        end
      join
      burst_on = 1'b0;
      outcomes = {outcomes, dropped ? "D" : response == OKAY ? "O" : response == SLVERR ? "S" : "?"};
      if (dropped || (response != OKAY && response != SLVERR)) begin
        mismatch($sformatf("offset %0d: table write at BIST start, response %0d dropped %b", offsets[n], response, dropped));
      end
      // a write that slipped into a macro under test would fail BIST
      wait_bist(1'b0);
      @(negedge core_clk);
      bist_mode <= 1'b0;
      check_rest();
    end
    $display("table write by BIST start offset, %0d cycles to commit (O okay, S slverr): %s", length, outcomes);
  endtask

  // BIST with one read-data bit of one macro stuck (macro -1 for none)
  task automatic faulted_bist(input int macro, input int bit_index, input bit value);
    logic [31:0] status;
    logic [10:0] fails;
    bit expect_fail;
    int rise_cycle;

    expect_fail = macro >= 0;
    fails = expect_fail ? 11'(1 << macro) : 11'd0;
    mcv_fault_pkg::stuck_on = expect_fail;
    mcv_fault_pkg::stuck_macro = macro;
    mcv_fault_pkg::stuck_bit = bit_index;
    mcv_fault_pkg::stuck_value = value;
    if (expect_fail) $display("BIST with macro %0d read bit %0d stuck at %b", macro, bit_index, value);
    else $display("BIST with no fault");

    @(negedge core_clk);
    note_check_off(cycle + 1);
    control_model = 1'b0;
    bist_done_model = 1'b0;
    bist_fail_model = 1'b0;
    bist_mode <= 1'b1;
    rise_cycle = cycle + 1;
    bist_done_cycle = -1;
    fork
      begin
        wait (bist_done);
        bist_done_cycle = cycle;
      end
    join_none
    wait_bist(expect_fail);
    if (bist_done_cycle < 0 || bist_done_cycle - rise_cycle > 16384) begin
      mismatch($sformatf("bist_done at cycle %0d, bist_mode rose at %0d", bist_done_cycle, rise_cycle));
    end
    read_register(ADDR_BIST_STATUS, status);
    if (status[10:0] != fails || !status[16]) begin
      mismatch($sformatf("BIST_STATUS reads %h, expected fail bits %h and done", status, fails));
    end

    // both outputs hold until bist_mode falls, and BIST_STATUS keeps its value after
    repeat (20) @(posedge sample_clk);
    if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
      mismatch($sformatf("bist_done %b bist_fail %b 20 cycles after the end", bist_done, bist_fail));
    end
    mcv_fault_pkg::stuck_on = 1'b0;
    @(negedge core_clk);
    bist_mode <= 1'b0;
    repeat (8) @(posedge sample_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      mismatch($sformatf("bist_done %b bist_fail %b after bist_mode fell", bist_done, bist_fail));
    end
    expect_register(ADDR_BIST_STATUS, {15'd0, 1'b1, 5'd0, fails}, '1, "BIST_STATUS after bist_mode fell");
    check_rest();
    $display("BIST done %0d cycles after bist_mode rose, BIST_STATUS %h", bist_done_cycle - rise_cycle, status);
  endtask

  // a stuck bit in one macro of each BIST group in turn, then a clean BIST that clears the fail bits
  task automatic memory_faults();
    faulted_bist(1, 5, 1'b1);
    faulted_bist(6, 36, 1'b0);
    faulted_bist(7, 63, 1'b1);
    faulted_bist(-1, 0, 1'b0);
  endtask

  // BIST start, with the models updated as for a case event
  task automatic raise_bist(output int rise_edge);
    @(negedge core_clk);
    note_check_off(cycle + 1);
    control_model = 1'b0;
    bist_done_model = 1'b0;
    bist_fail_model = 1'b0;
    bist_mode <= 1'b1;
    rise_edge = cycle + 1;
  endtask

  // bist_mode falls from a few cycles before the end of BIST to just after it
  task automatic bist_stops();
    logic [31:0] bist_status;
    logic [31:0] irq_status;
    logic [31:0] status;
    int rise_edge;
    int length;
    bit done_seen;
    bit fail_seen;
    bit completed;
    string outcomes;
    string ending;

    // length of a whole test
    raise_bist(rise_edge);
    while (!bist_done && cycle - rise_edge < BIST_TIMEOUT) @(posedge sample_clk);
    length = cycle - rise_edge;
    last_progress = cycle;
    $display("bist_done rises %0d cycles after the first edge that samples bist_mode high", length);
    @(negedge core_clk);
    bist_mode <= 1'b0;
    if (!bist_done || length < 12800 || length > 16384) begin
      mismatch($sformatf("bist_done %b after %0d cycles, expected to rise after 12800 to 16384", bist_done, length));
      return;
    end
    bist_done_model = 1'b1;
    repeat (8) @(posedge sample_clk);
    write_register(ADDR_IRQ_STATUS, 32'h20);

    outcomes = "";
    for (int fall = length - 4; fall <= length + 1; fall++) begin
      completed = fall >= length;
      ending = completed ? "complete" : "stop";
      raise_bist(rise_edge);
      done_seen = 1'b0;
      fail_seen = 1'b0;
      fork
        begin
          repeat (fall) begin
            @(negedge core_clk);
            done_seen |= bist_done;
            fail_seen |= bist_fail;
          end
          bist_mode <= 1'b0;
          repeat (16) begin
            @(negedge core_clk);
            done_seen |= bist_done;
            fail_seen |= bist_fail;
          end
        end
        begin
          // the result of the last trial is gone once BIST runs
          repeat (64) @(negedge core_clk);
          read_register(ADDR_BIST_STATUS, bist_status);
          read_register(ADDR_STATUS, status);
          if (bist_status != 0 || !status[2] || status[3]) begin
            mismatch($sformatf("BIST_STATUS %h and STATUS %h while BIST runs, expected 0 and running", bist_status, status));
          end
        end
      join
      last_progress = cycle;

      read_register(ADDR_BIST_STATUS, bist_status);
      read_register(ADDR_IRQ_STATUS, irq_status);
      read_register(ADDR_STATUS, status);
      if (done_seen == completed && bist_status[16] == completed && irq_status[5] == completed && status[3] == completed) begin
        outcomes = {outcomes, completed ? "C" : "S"};
      end else begin
        outcomes = {outcomes, "X"};
        mismatch($sformatf("bist_mode first low %0d cycles after its rise, BIST length %0d: bist_done seen %b, BIST_STATUS %h, IRQ_STATUS %h, STATUS %h, expected the test to %s",
                           fall, length, done_seen, bist_status, irq_status, status, ending));
      end
      if (fail_seen || bist_status[10:0] != 0 || status[4] || status[2]) begin
        mismatch($sformatf("bist_mode first low %0d cycles after its rise: bist_fail seen %b, BIST_STATUS %h, STATUS %h",
                           fall, fail_seen, bist_status, status));
      end
      bist_done_model = completed;
      write_register(ADDR_IRQ_STATUS, 32'h20);
    end
    $display("BIST by fall %0d to %0d cycles after the rise (C completed, S stopped, X neither): %s", length - 4,
             length + 1, outcomes);
    check_rest();
  endtask

  // every register at an address that is not word aligned: SLVERR, read data 0, nothing changes
  task automatic check_unaligned();
    logic [11:0] address;
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    for (int base = 0; base < 12'h0A0; base += 4) begin
      if (!is_listed(12'(base))) continue;
      for (int offset = 1; offset < 4; offset++) begin
        address = 12'(base + offset);
        write_expect(address, base == int'(ADDR_TABLE_COMMAND) ? 32'd2 : 32'hFFFF_FFFF, SLVERR);
        axi_read(address, 1'b0, value, response, dropped);
      end
    end
    check_rest();
    if (select_known) expect_register(ADDR_TABLE_SELECT, 32'(select_cache), '1, "TABLE_SELECT after unaligned writes");
    if (address_known) expect_register(ADDR_TABLE_ADDRESS, 32'(address_cache), '1, "TABLE_ADDRESS after unaligned writes");
    for (int w = 0; w < 8; w++) begin
      if (data_known[w]) expect_register(ADDR_TABLE_DATA + 12'(4 * w), data_cache[w], '1, "TABLE_DATA after unaligned writes");
    end
  endtask

  // a table write to one macro while the pipeline reads a descriptor bank every cycle
  // must leave that bank as it was
  task automatic cross_writes();
    int mask_line;
    int bank_line;
    mask_line = -1;
    for (int i = 0; i < table_count; i++) begin
      if (table_lines[i][281:280] == 1) mask_line = i;
    end
    write_register(ADDR_CONTROL, 32'd0);
    wait_quiet();
    for (int bank = 0; bank < 4; bank++) begin
      bank_line = -1;
      for (int i = 0; i < table_count; i++) begin
        if (table_lines[i][281:280] == 0 && table_lines[i][265:264] == 2'(bank)) bank_line = i;
      end
      if (bank_line < 0 || mask_line < 0) continue;
      burst_descriptor = table_lines[bank_line][265:256];
      burst_may_lose = 1'b0;
      burst_on = 1'b1;
      fork
        run_burst();
      join_none
      repeat (4) @(negedge core_clk);
      write_table_line(mask_line);
      burst_on = 1'b0;
      wait_quiet();
      check_entry(2'd0, table_lines[bank_line][265:256]);
    end
    check_entry(2'd1, table_lines[mask_line][265:256]);
  endtask

  // end of run: interrupt per enable bit and counter clears
  task automatic final_checks();
    logic [31:0] status;
    check_rest();
    check_live_writes();
    if (test_name == "errors") check_unaligned();
    check_irq_status(status);
    for (int b = 0; b < 6; b++) begin
      write_register(ADDR_IRQ_ENABLE, 32'(1 << b));
      repeat (3) cfg_step();
      if (irq !== status[b]) mismatch($sformatf("irq %b with IRQ_STATUS %h and only enable bit %0d", irq, status, b));
    end
    write_register(ADDR_IRQ_ENABLE, 32'h3F);
    write_register(ADDR_IRQ_STATUS, 32'h3F);
    expect_register(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after clearing every bit");
    repeat (3) cfg_step();
    if (irq !== 1'b0) mismatch("irq high after IRQ_STATUS was cleared");
    for (int k = 0; k < 8; k++) write_register(ADDR_COUNTER + 12'(4 * k), 32'hFFFF_FFFF);
    check_rest();
  endtask

  // figures
  function automatic real cycle_ns(input int at);
    return (low_ps + real'(at - 1) * period_ps) / 1000.0;
  endfunction

  task automatic report_figures();
    int latency;
    int best_start;
    int best_end;
    int run_start;
    int run_gap;
    bit joins;
    int enum_best_start;
    int enum_best_end;
    int enum_start;
    logic [31:0] full_keep;
    logic [9:0] descriptor;
    bit qualifies;
    real rate;

    latency = 0;
    for (int i = 0; i < chunk_count; i++) begin
      if (egress_cycle[i] >= 0 && egress_cycle[i] - send_cycle[i] > latency) latency = egress_cycle[i] - send_cycle[i];
    end

    // the longest stretch of chunks at one gap, with no event between them
    best_start = 0;
    best_end = -1;
    run_start = 0;
    run_gap = -1;
    for (int i = 0; i < chunk_count; i++) begin
      joins = i > run_start && egress_cycle[i] >= 0 && egress_cycle[i - 1] >= 0
              && events_through[i] == events_through[i - 1]
              && (run_gap < 0 || int'(chunk_lines[i][351:336]) == run_gap);
      if (test_name == "workload" && int'(chunk_lines[i][351:336]) != 0) joins = 1'b0;
      if (!joins) begin
        run_start = i;
        run_gap = -1;
      end else if (run_gap < 0) begin
        run_gap = int'(chunk_lines[i][351:336]);
      end
      if (egress_cycle[i] >= 0 && i - run_start > best_end - best_start) begin
        best_start = run_start;
        best_end = i;
      end
    end

    if (test_name == "workload") begin
      $display("FIGURE check_lanes %0d", check_lanes);
      $display("FIGURE latency_cycles %0d", latency);
      if (best_end - best_start < 1) begin
        mismatch("no sustained window of back-to-back chunks in the workload");
      end else begin
        rate = real'(best_end - best_start + 1) / real'(egress_cycle[best_end] - egress_cycle[best_start] + 1);
        $display("FIGURE chunk_rate %0.3f", rate);
      end

      // longest run of checked packed-enum chunks that keep CHECK_LANES words each
      full_keep = check_lanes >= 8 ? 32'hFFFF_FFFF : (32'd1 << (4 * check_lanes)) - 1;
      enum_best_start = 0;
      enum_best_end = -1;
      enum_start = -1;
      for (int i = 0; i < chunk_count; i++) begin
        descriptor = chunk_lines[i][269:260];
        qualifies = egress_cycle[i] >= 0 && shadow_known[0][descriptor] && shadow[0][descriptor][2:0] == 3'd2
                    && chunk_lines[i][335:304] == full_keep && !egress_verdict[i][5];
        if (!qualifies) begin
          enum_start = -1;
        end else begin
          if (enum_start < 0) enum_start = i;
          if (i - enum_start > enum_best_end - enum_best_start) begin
            enum_best_start = enum_start;
            enum_best_end = i;
          end
        end
      end
      if (enum_best_end - enum_best_start < 1) begin
        mismatch("no back-to-back packed-enum phase in the workload");
      end else begin
        rate = real'((enum_best_end - enum_best_start + 1) * check_lanes)
               / real'(egress_cycle[enum_best_end] - egress_cycle[enum_best_start] + 1);
        $display("packed-enum phase: chunks %0d to %0d", enum_best_start, enum_best_end);
        $display("FIGURE enum_values_per_cycle %0.3f", rate);
      end
    end

    if (test_name == "workload" || test_name == "quarter") begin
      if (best_end - best_start >= 1) begin
        $display("sustained window: chunks %0d to %0d", best_start, best_end);
        $display("FIGURE window_start_ns %0.3f", cycle_ns(send_cycle[best_start]));
        $display("FIGURE window_end_ns %0.3f", cycle_ns(egress_cycle[best_end] + 1));
      end
    end
    if (test_name == "idle") begin
      if (idle_window_end > idle_window_start) begin
        $display("FIGURE window_start_ns %0.3f", cycle_ns(idle_window_start));
        $display("FIGURE window_end_ns %0.3f", cycle_ns(idle_window_end));
      end else begin
        $display("FIGURE window_start_ns %0.3f", cycle_ns(traffic_start_cycle));
        $display("FIGURE window_end_ns %0.3f", cycle_ns(traffic_end_cycle));
      end
    end
  endtask

  // main sequence
  task automatic initialise();
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    sample_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_reset_driven = 1'b1;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_keep = '0;
    ing_user = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    mcv_fault_pkg::stuck_on = 1'b0;

    cycle = 0;
    started = 1'b0;
    edge_core_reset = 1'b1;
    core_reset_run = 0;
    core_reset_edge = -1;
    last_progress = 0;
    mismatches = 0;
    alternatives_taken = 0;
    release_cycle = 0;
    traffic_start_cycle = 0;
    traffic_end_cycle = 0;
    idle_window_start = 0;
    idle_window_end = 0;
    queue_head = 0;
    queue_tail = 0;
    queue_count = 0;
    have_last = 1'b0;
    last_data = '0;
    last_keep = '0;
    last_user = '0;
    send_pending = 1'b0;
    send_data = '0;
    send_keep = '0;
    send_user = '0;
    send_verdict = '0;
    send_alternative = '0;
    send_alternative_ok = 1'b0;
    send_may_lose = 1'b0;
    send_index = 0;
    send_earliest = 0;
    last_send_cycle = -100;
    credits = 0;
    credit_returns = 0;
    first_credit_cycle = -1;
    procedural_serial = 0;
    burst_on = 1'b0;
    burst_may_lose = 1'b0;
    burst_descriptor = '0;
    traffic_at = 0;
    events_released = 0;
    live_count = 0;
    disabled_from = 32'h7FFF_FFFF;
    disabled_until = 32'h7FFF_FFFF;
    events_on = 1'b0;
    events_done = 1'b0;
    for (int k = 0; k < 9; k++) cumulative[k] = 0;
    for (int c = 0; c < RING; c++) begin
      for (int k = 0; k < 9; k++) ring[c][k] = 0;
    end
    for (int t = 0; t < 14; t++) begin
      base_min[t] = 0;
      base_max[t] = 0;
      clear_open[t] = 1'b0;
      close_at[t] = -1;
    end
    irq_hold_until = 32'h7FFF_FFFF;
    last_bist_done = 1'b0;
    bist_mode_low_cycles = 0;
    control_model = 1'b0;
    enable_model = '0;
    bist_done_model = 1'b0;
    bist_fail_model = 1'b0;
    select_known = 1'b0;
    select_cache = '0;
    address_known = 1'b0;
    address_cache = '0;
    for (int w = 0; w < 8; w++) begin
      data_known[w] = 1'b0;
      data_cache[w] = '0;
    end
    aw_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    cfg_reset_count = 0;
    writes_open = 0;
    reads_open = 0;
    last_aw_edge = 0;
    last_b_edge = 0;
    last_ar_edge = 0;
    last_r_edge = 0;
    last_bresp = '0;
    last_rresp = '0;
    last_rdata = '0;
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 1024; i++) begin
        shadow[s][i] = '0;
        shadow_known[s][i] = 1'b0;
      end
    end
    check_lanes = 0;
  endtask

  initial begin
    wait (clocks_on);
    run_clocks();
  end

  initial begin
    wait (started);
    watchdog();
  end

  initial begin
    wait (events_on);
    run_events();
    events_done = 1'b1;
  end

  initial begin
    string text;
    logic [31:0] value;
    initialise();

    test_name = "workload";
    seed = 1;
    period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name)) $display("no +test given, running workload");
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 400) fail_now($sformatf("period %0d ps is too short for the bench's sampling", period_ps));
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    case_folder = test_name == "random" ? $sformatf("tests/cases/random%0d", seed) : {"tests/cases/", test_name};
    $display("run %s, core period %0d ps, cfg period %0d ps", test_name, period_ps, 2 * period_ps);
    // BIST overwrites every macro, so the memory fault run loads no table and sends no chunk
    if (test_name == "memory_fault") begin
      table_count = 0;
      chunk_count = 0;
      event_count = 0;
      events_through[0] = 0;
    end else begin
      read_case();
    end
    clocks_on = 1'b1;

    // both resets from the first edge, released together at a cfg edge
    repeat (2) @(negedge core_clk);
    started = 1'b1;
    repeat (14) @(negedge core_clk);
    cfg_step();
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    cfg_reset_driven = 1'b0;
    clear_cfg_models();
    release_cycle = cycle;
    repeat (40) @(posedge sample_clk);
    if (credits != CREDITS || credit_returns != CREDITS) begin
      mismatch($sformatf("%0d credits returned after reset, expected %0d", credit_returns, CREDITS));
    end

    read_register(ADDR_CAPABILITY, value);
    check_lanes = int'(value[3:0]);
    if (check_lanes < 4 || check_lanes > 8) mismatch($sformatf("CHECK_LANES %0d outside 4 to 8", check_lanes));
    $display("CHECK_LANES %0d", check_lanes);
    check_reset_values(RESET_BOTH);
    check_slave_errors();
    check_rest();

    load_tables();
    check_loaded_tables();
    write_register(ADDR_CONTROL, 32'd1);
    $display("tables loaded at cycle %0d", cycle);

    events_on = 1'b1;
    run_traffic();
    wait (events_done);
    $display("case done at cycle %0d, %0d chunks left with their alternative verdict", cycle, alternatives_taken);
    final_checks();

    if (test_name == "bist") bist_procedures();
    if (test_name == "memory_fault") begin
      memory_faults();
      bist_stops();
    end
    if (test_name == "table_live") cross_writes();
    if (test_name == "reset_core") begin
      reset_procedures(RESET_CORE);
      reset_reads();
    end
    if (test_name == "reset_cfg") reset_procedures(RESET_CFG);
    if (test_name == "reset_both") reset_procedures(RESET_BOTH);

    report_figures();
    $display("FIGURE cycles %0d", cycle);
    if (mismatches > 0) fail_now("mismatches seen");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
