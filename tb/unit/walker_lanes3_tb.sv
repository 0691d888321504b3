module walker_lanes3_tb;
  import bie_pkg::*;

  localparam int LANES = 3;
  localparam int LIST_ROWS = 224;       // set lists live below, table traffic above
  localparam int TIMEOUT_CYCLES = 40000;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    mbist_mode = 1'b0;
  logic                    in_valid;
  walk_t                   in_walk;
  logic                    bift_read;
  logic [7:0]              bift_subdomain;
  logic [19:0]             bift_base;
  logic [11:0]             bift_bfir;
  logic [LANES-1:0]        lane_valid;
  lane_entry_t [LANES-1:0] lane_entry;
  logic [LANES-1:0]        lane_second;
  logic [LANES-1:0]        lane_pop = '0;
  logic [1:0]              packet_done;
  logic                    table_req = 1'b0;
  logic                    table_write = 1'b0;
  logic [7:0]              table_addr = '0;
  logic [63:0]             table_wdata = '0;
  logic                    table_grant;
  logic                    bist_enable = 1'b0;
  logic                    bist_write = 1'b0;
  logic [7:0]              bist_addr = '0;
  logic                    bist_data = 1'b0;
  logic [63:0]             ram_rdata;

  bie_set_walker #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_mode    (mbist_mode),
    .in_valid      (in_valid),
    .in_walk       (in_walk),
    .bift_read     (bift_read),
    .bift_subdomain(bift_subdomain),
    .bift_base     (bift_base),
    .bift_bfir     (bift_bfir),
    .lane_valid    (lane_valid),
    .lane_entry    (lane_entry),
    .lane_second   (lane_second),
    .lane_pop      (lane_pop),
    .packet_done   (packet_done),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_grant   (table_grant),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .ram_rdata     (ram_rdata)
  );

  always #5 clk = ~clk;

  // Every process samples and drives on the rising edge, the queue checks run on the falling edge.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // KNOBS
  bit traffic_on;
  int desc_percent = 100;
  bit bursty;
  int drop_percent = 10;
  int min_sets = 1;
  int max_sets = 6;
  int long_percent;
  int long_max = 64;
  int pop_percent = 100;
  bit stalls_on;
  bit [LANES-1:0] lane_held;
  int table_percent;

  // TABLES
  logic [63:0] list_table [256];
  logic [31:0] bift_table [256];

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // DESCRIPTOR LINK AND FLOW LOOKUP
  // The pipe's slot count and its three cycles from handshake to walker, so that the walker
  // never holds more than PACKET_SLOTS packets that it has not finished.
  typedef struct packed {
    logic  valid;
    logic  drop;
    walk_t walk;
  } stage_t;

  stage_t     front [3];
  logic       desc_valid;
  logic       ready_q;
  int         free_slots;
  logic [1:0] done_q;
  int         burst_left;
  bit         burst_gap;
  int         packets_accepted;
  int         packets_dropped;

  assign in_valid = front[2].valid & ~front[2].drop;
  assign in_walk = front[2].walk;

  function automatic walk_t new_walk(input int number);
    walk_t walk;
    int    sets;
    sets = $urandom_range(max_sets, min_sets);
    if ($urandom_range(99) < long_percent) begin
      sets = $urandom_range(long_max, 17);
    end
    walk.packet.entropy = 20'($urandom);
    walk.packet.ttl = 8'($urandom_range(255, 1));
    walk.packet.tc = 3'($urandom);
    walk.packet.handle = 32'(number);
    walk.packet.dscp = 6'($urandom);
    walk.packet.proto = 6'($urandom);
    walk.packet.oam = 2'($urandom);
    walk.count = 8'(sets);
    walk.list = 8'($urandom_range(LIST_ROWS - (sets + 3) / 4));
    walk.subdomain = 8'($urandom);
    return walk;
  endfunction

  always @(posedge clk) begin
    bit accept;
    bit release_drop;
    if (!rst_n) begin
      desc_valid <= 1'b0;
      ready_q <= 1'b0;
      free_slots <= PACKET_SLOTS;
      done_q <= '0;
      front <= '{default: '0};
    end else begin
      accept = desc_valid & ready_q;
      release_drop = front[2].valid & front[2].drop;
      free_slots <= free_slots + int'(release_drop) + int'(done_q[0]) + int'(done_q[1]) - int'(accept);
      done_q <= packet_done;
      ready_q <= ~accept & (free_slots != 0 || release_drop || done_q != '0);

      front[0] <= '0;
      if (accept) begin
        front[0].valid <= 1'b1;
        front[0].drop <= $urandom_range(99) < drop_percent;
        front[0].walk <= new_walk(packets_accepted);
        packets_accepted++;
      end
      front[1] <= front[0];
      front[2] <= front[1];
      if (release_drop) begin
        packets_dropped++;
      end

      // Classifier, holding a descriptor until it is taken
      if (burst_left == 0) begin
        burst_gap = bursty & ~burst_gap;
        burst_left = burst_gap ? $urandom_range(80, 10) : $urandom_range(40, 4);
      end
      burst_left--;
      if (!(desc_valid && !accept)) begin
        desc_valid <= traffic_on && !burst_gap && $urandom_range(99) < desc_percent;
      end
    end
  end

  // BIFT BASE
  // The word of the last read stays on the output, as bie_bift holds it.
  always @(posedge clk) begin
    if (bift_read) begin
      {bift_bfir, bift_base} <= bift_table[bift_subdomain];
    end
  end

  // SET-LIST TABLE PORT
  // A request waits for its grant. The list load goes first, then random accesses above the lists.
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [63:0] data;
  } access_t;

  access_t     table_jobs [$];
  int          request_cycle;
  logic        read_check;
  logic [63:0] read_expected;
  int          table_reads;
  int          table_writes;
  int          table_wait_max;

  always @(posedge clk) begin
    access_t job;
    if (read_check && ram_rdata !== read_expected) begin
      fail($sformatf("table read returned %h, expected %h", ram_rdata, read_expected));
    end
    read_check <= 1'b0;

    if (table_req && table_grant) begin
      if (cycle - request_cycle > 2) begin
        fail($sformatf("table access waited %0d cycles", cycle - request_cycle));
      end
      table_wait_max = (cycle - request_cycle > table_wait_max) ? cycle - request_cycle : table_wait_max;
      if (table_write) begin
        list_table[table_addr] = table_wdata;
        table_writes++;
      end else begin
        read_check <= 1'b1;
        read_expected <= list_table[table_addr];
        table_reads++;
      end
      table_req <= 1'b0;
    end

    if (rst_n && (!table_req || table_grant)) begin
      job.write = 1'b0;
      if (table_jobs.size() > 0) begin
        job = table_jobs.pop_front();
        table_req <= 1'b1;
      end else if ($urandom_range(99) < table_percent) begin
        job.write = 1'($urandom_range(1));
        job.addr = 8'($urandom_range(255, LIST_ROWS));
        job.data = random_word();
        table_req <= 1'b1;
      end
      table_write <= job.write;
      table_addr <= job.addr;
      table_wdata <= job.data;
      request_cycle = cycle + 1;
    end
  end

  // LANES AND SCOREBOARD
  // A lane takes every set the walker offers and pops its entry queue at random from the next
  // cycle on. Sets of one lane must come out in list order, packet after packet.
  typedef struct packed {
    logic [31:0] handle;
    logic [7:0]  si;
    logic [7:0]  row;
    logic [19:0] base;
    logic [11:0] bfir;
  } set_t;

  set_t  expected_0 [$];
  set_t  expected_1 [$];
  set_t  expected_2 [$];
  walk_t waiting [$];                   // given to the walker, not started
  int    open_handle [$];               // given to the walker, not finished
  int    open_left [$];
  int    held [LANES];
  int    stall_left;
  int    run_left;
  bit    stalled;
  int    packets_given;
  int    packets_done;
  int    sets_given;
  int    sets_handed;
  int    stall_cycles;

  function automatic set_t expected_front(input int lane);
    set_t set = '0;
    if (lane == 0 && expected_0.size() > 0) begin
      set = expected_0.pop_front();
    end else if (lane == 1 && expected_1.size() > 0) begin
      set = expected_1.pop_front();
    end else if (lane == 2 && expected_2.size() > 0) begin
      set = expected_2.pop_front();
    end
    return set;
  endfunction

  function automatic int expected_count();
    return expected_0.size() + expected_1.size() + expected_2.size();
  endfunction

  task automatic give(input walk_t walk);
    logic [63:0] word;
    set_t        set;
    int          lane;
    for (int i = 0; i < int'(walk.count); i++) begin
      word = list_table[8'(int'(walk.list) + i / 4)];
      set.handle = walk.packet.handle;
      set.si = word[16 * (i % 4) + 8 +: 8];
      set.row = word[16 * (i % 4) +: 8];
      {set.bfir, set.base} = bift_table[walk.subdomain];
      lane = int'(set.si) % LANES;
      case (lane)
        0: expected_0.push_back(set);
        1: expected_1.push_back(set);
        default: expected_2.push_back(set);
      endcase
    end
    waiting.push_back(walk);
    open_handle.push_back(int'(walk.packet.handle));
    open_left.push_back(int'(walk.count));
    packets_given++;
    sets_given += int'(walk.count);
  endtask

  always @(posedge clk) begin
    set_t got;
    set_t want;
    int   index;
    if (!rst_n) begin
      lane_pop <= '0;
      held = '{default: 0};
    end else begin
      // Hand-offs
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k]) begin
          got.handle = lane_entry[k].packet.handle;
          got.si = lane_entry[k].si;
          got.row = lane_entry[k].row;
          got.base = lane_entry[k].base;
          got.bfir = lane_entry[k].bfir;
          want = expected_front(k);
          if (got !== want) begin
            fail($sformatf("lane %0d took packet %0d SI %0d row %0d, expected packet %0d SI %0d row %0d",
                           k, got.handle, got.si, got.row, want.handle, want.si, want.row));
          end
          index = -1;
          foreach (open_handle[p]) begin
            if (open_handle[p] == int'(got.handle)) begin
              index = p;
            end
          end
          if (index < 0) begin
            fail($sformatf("lane %0d took a set of packet %0d, which is not open", k, got.handle));
          end else begin
            open_left[index]--;
            if (index != int'(lane_second[k])) begin
              fail($sformatf("lane %0d took a set of open packet %0d with lane_second %0d", k, index, lane_second[k]));
            end
          end
          held[k]++;
          sets_handed++;
        end
        if (lane_pop[k]) begin
          held[k]--;
        end
        if (held[k] > ENTRY_DEPTH) begin
          fail($sformatf("lane %0d holds %0d sets", k, held[k]));
        end
      end

      // Packet ends, second oldest first
      if (packet_done[1]) begin
        if (open_left.size() < 2 || open_left[1] != 0) begin
          fail("second oldest packet ended with sets left");
        end else begin
          open_handle.delete(1);
          open_left.delete(1);
          packets_done++;
        end
      end
      if (packet_done[0]) begin
        if (open_left.size() < 1 || open_left[0] != 0) begin
          fail("oldest packet ended with sets left");
        end else begin
          open_handle.delete(0);
          open_left.delete(0);
          packets_done++;
        end
      end

      // Arrival and start
      if (in_valid) begin
        give(in_walk);
      end
      if (bift_read) begin
        if (waiting.size() == 0) begin
          fail("packet started with none given");
        end else if (dut.next_packet !== waiting[0]) begin
          fail($sformatf("packet %0d started, expected packet %0d", dut.next_packet.packet.handle,
                         waiting[0].packet.handle));
          void'(waiting.pop_front());
        end else begin
          void'(waiting.pop_front());
        end
      end
      if (open_handle.size() > PACKET_SLOTS) begin
        fail($sformatf("bench gave %0d packets to the walker at once", open_handle.size()));
      end

      // Back-pressure, with stalls of every lane at once
      if (stalls_on && !stalled && run_left == 0) begin
        stalled = 1'b1;
        stall_left = $urandom_range(300, 60);
      end else if (stalled && stall_left == 0) begin
        stalled = 1'b0;
        run_left = $urandom_range(100, 20);
      end
      if (stalled) begin
        stall_left--;
        stall_cycles++;
      end else if (run_left > 0) begin
        run_left--;
      end
      for (int k = 0; k < LANES; k++) begin
        lane_pop[k] <= held[k] > 0 && !stalled && !lane_held[k] && $urandom_range(99) < pop_percent;
      end
    end
  end

  // QUEUE BOUNDS
  int depth;

  initial begin
    depth = $size(dut.queue);
  end

  int full_times;
  int full_cycles;
  int count_max;
  int phase_max;
  bit was_full;

  always @(negedge clk) begin
    if (rst_n) begin
      assert (int'(dut.write_pointer) < depth)
      else begin
        errors++;
        $error("cycle %0d: write_pointer %0d is past the queue's last place %0d", cycle, dut.write_pointer, depth - 1);
      end
      assert (int'(dut.read_pointer) < depth)
      else begin
        errors++;
        $error("cycle %0d: read_pointer %0d is past the queue's last place %0d", cycle, dut.read_pointer, depth - 1);
      end
      assert (int'(dut.queue_count) <= depth)
      else begin
        errors++;
        $error("cycle %0d: queue_count %0d is above the queue depth %0d", cycle, dut.queue_count, depth);
      end
      if (int'(dut.queue_count) != waiting.size()) begin
        fail($sformatf("queue_count %0d with %0d packets waiting", dut.queue_count, waiting.size()));
      end

      count_max = (int'(dut.queue_count) > count_max) ? int'(dut.queue_count) : count_max;
      phase_max = (int'(dut.queue_count) > phase_max) ? int'(dut.queue_count) : phase_max;
      if (int'(dut.queue_count) == depth) begin
        full_cycles++;
        if (!was_full) begin
          full_times++;
        end
      end
      was_full = int'(dut.queue_count) == depth;
    end
  end

  // STEPS
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic run_phase(input string name, input int cycles);
    int start_given = packets_given;
    int start_full = full_times;
    phase_max = 0;
    traffic_on = 1'b1;
    step(cycles);
    $display("%s: %0d packets in %0d cycles, queue full %0d times, at most %0d queued", name,
             packets_given - start_given, cycles, full_times - start_full, phase_max);
  endtask

  task automatic drain();
    int waited = 0;
    traffic_on = 1'b0;
    stalls_on = 1'b0;
    lane_held = '0;
    pop_percent = 100;
    table_percent = 0;
    while ((open_handle.size() > 0 || expected_count() > 0 || front[0].valid || front[1].valid || front[2].valid
            || desc_valid || table_req) && waited < 3000) begin
      step();
      waited++;
    end
    step(4);
    if (open_handle.size() > 0 || expected_count() > 0 || waiting.size() > 0) begin
      fail($sformatf("walker did not drain: %0d packets and %0d sets left", open_handle.size(), expected_count()));
    end
  endtask

  // TESTS
  initial begin
    int run_start;

    foreach (bift_table[s]) begin
      bift_table[s] = $urandom;
    end

    // Reset and list load through the table port
    step(4);
    rst_n = 1'b1;
    step(2);
    for (int r = 0; r < 256; r++) begin
      table_jobs.push_back('{write: 1'b1, addr: 8'(r), data: random_word()});
    end
    while (table_jobs.size() > 0 || table_req) begin
      step();
    end
    step(2);
    run_start = cycle;

    // Short lists at line rate
    min_sets = 1;
    max_sets = 6;
    run_phase("line rate, 1 to 6 sets", 1000);

    // Mixed lists, bursts, random pops and table traffic
    bursty = 1'b1;
    max_sets = 16;
    long_percent = 5;
    pop_percent = 60;
    table_percent = 10;
    run_phase("bursts, 1 to 16 sets", 2000);

    // Long lists under stalls of every lane
    bursty = 1'b0;
    min_sets = 1;
    max_sets = 24;
    long_percent = 40;
    pop_percent = 80;
    stalls_on = 1'b1;
    table_percent = 5;
    run_phase("stalls, long lists", 3000);

    // One lane held at a time
    stalls_on = 1'b0;
    long_percent = 10;
    pop_percent = 90;
    for (int k = 0; k < LANES; k++) begin
      lane_held = '0;
      lane_held[k] = 1'b1;
      run_phase($sformatf("lane %0d held", k), 400);
      lane_held = '0;
      run_phase("release", 100);
    end
    drain();

    // Lists up to 255 sets with frequent table accesses
    long_max = 255;
    long_percent = 20;
    pop_percent = 50;
    drop_percent = 30;
    table_percent = 40;
    bursty = 1'b1;
    run_phase("long lists and table accesses", 2000);
    drain();

    // Everything at random
    long_max = 64;
    long_percent = 15;
    drop_percent = 10;
    table_percent = 15;
    stalls_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      desc_percent = $urandom_range(100, 40);
      pop_percent = $urandom_range(100, 20);
      max_sets = $urandom_range(30, 2);
      run_phase($sformatf("random %0d", p), 800);
    end
    drain();

    if (packets_done != packets_given || sets_handed != sets_given) begin
      fail($sformatf("%0d of %0d packets finished, %0d of %0d sets handed", packets_done, packets_given,
                     sets_handed, sets_given));
    end
    if (full_times == 0) begin
      fail("packet queue never full");
    end
    if (errors != 0) begin
      $fatal(1, "walker_lanes3_tb FAIL: %0d errors", errors);
    end
    $display("walker_lanes3_tb PASS: %0d cycles, %0d packets, %0d dropped, %0d sets, queue of %0d full %0d times (%0d cycles), at most %0d queued, %0d table reads and %0d writes waiting at most %0d cycles, %0d stall cycles",
             cycle - run_start, packets_given, packets_dropped, sets_handed, depth, full_times, full_cycles, count_max,
             table_reads, table_writes, table_wait_max, stall_cycles);
    $finish;
  end

  initial begin
    #(10 * TIMEOUT_CYCLES);
    $fatal(1, "walker_lanes3_tb FAIL: time out");
  end

endmodule
