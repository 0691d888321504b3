`timescale 1ns/1ps
module netsim_tb;

  localparam int LANES = 2;
  localparam int COPY_BITS = 384;

  // ADDRESS MAP
  localparam bit [17:0] ID = 18'h00000;
  localparam bit [17:0] PIPE_ENABLE = 18'h00004;
  localparam bit [17:0] POWER_CTRL = 18'h00008;
  localparam bit [17:0] POWER_STATUS = 18'h0000C;
  localparam bit [17:0] FORCED_DROPS = 18'h00010;
  localparam bit [17:0] BIST_CTRL = 18'h00014;
  localparam bit [17:0] BIST_STATUS = 18'h00018;
  localparam bit [17:0] PIPE_A = 18'h10000;
  localparam bit [17:0] PIPE_B = 18'h20000;
  localparam bit [17:0] SNAPSHOT = 18'h0000;
  localparam bit [17:0] STATUS = 18'h0008;
  localparam bit [17:0] ACCEPTED = 18'h0020;
  localparam bit [17:0] DROPPED_INVALID = 18'h0024;
  localparam bit [17:0] DROPPED_EMPTY = 18'h0028;
  localparam bit [17:0] PACKETS_DONE = 18'h002C;
  localparam bit [17:0] COPIES = 18'h0040;
  localparam bit [31:0] ID_VALUE = 32'h5B1E0100 + LANES;

  // PORTS
  logic                     clk = 0;
  logic                     rst_n = 0;
  logic                     hclk = 0;
  logic                     hresetn = 0;
  logic                     test_mode = 0;
  logic                     scan_en = 0;
  logic                     mbist_mode = 0;
  logic                     test_b_open = 0;
  logic [11:0]              scan_ao_in = '0;
  wire  [11:0]              scan_ao_out;
  logic [10:0]              scan_b_in = '0;
  wire  [10:0]              scan_b_out;
  logic                     scan_h_in = 0;
  wire                      scan_h_out;
  logic                     desc_a_valid = 0;
  wire                      desc_a_ready;
  logic [10:0]              desc_a_flow = '0;
  logic [19:0]              desc_a_entropy = '0;
  logic [7:0]               desc_a_ttl = '0;
  logic [2:0]               desc_a_tc = '0;
  logic [31:0]              desc_a_handle = '0;
  logic                     desc_b_valid = 0;
  wire                      desc_b_ready;
  logic [10:0]              desc_b_flow = '0;
  logic [19:0]              desc_b_entropy = '0;
  logic [7:0]               desc_b_ttl = '0;
  logic [2:0]               desc_b_tc = '0;
  logic [31:0]              desc_b_handle = '0;
  wire  [LANES-1:0]         copy_a_valid;
  logic [LANES-1:0]         copy_a_ready = '1;
  wire  [LANES*384-1:0]     copy_a_data;
  wire  [LANES-1:0]         copy_b_valid;
  logic [LANES-1:0]         copy_b_ready = '1;
  wire  [LANES*384-1:0]     copy_b_data;
  logic                     hsel = 0;
  logic [17:0]              haddr = '0;
  logic [1:0]               htrans = '0;
  logic                     hwrite = 0;
  logic [2:0]               hsize = 3'd2;
  logic [2:0]               hburst = '0;
  logic [3:0]               hprot = '0;
  logic [31:0]              hwdata = '0;
  wire                      hready;
  wire                      hreadyout;
  wire  [31:0]              hrdata;
  wire                      hresp;

  // The interconnect drives hready from the subordinate only during its data phase.
  logic data_phase = 0;
  assign hready = data_phase ? hreadyout : 1'b1;

  smilax_bie dut (.*);

  // REFERENCE
  // A second netlist sees the same inputs with pipe B's outputs forced to 0
  // instead of unknown, so any difference on the always-on side comes from pipe B.
  wire [11:0]          reference_scan_ao_out;
  wire [10:0]          reference_scan_b_out;
  wire                 reference_scan_h_out;
  wire                 reference_desc_a_ready;
  wire                 reference_desc_b_ready;
  wire [LANES-1:0]     reference_copy_a_valid;
  wire [LANES*384-1:0] reference_copy_a_data;
  wire [LANES-1:0]     reference_copy_b_valid;
  wire [LANES*384-1:0] reference_copy_b_data;
  wire                 reference_hreadyout;
  wire [31:0]          reference_hrdata;
  wire                 reference_hresp;

  // Its clocks stay stopped in the runs that do not compare with it.
  bit  reference_clocks = 0;
  wire reference_clk = clk & reference_clocks;
  wire reference_hclk = hclk & reference_clocks;

  smilax_bie reference (
    .clk         (reference_clk),
    .hclk        (reference_hclk),
    .scan_ao_out (reference_scan_ao_out),
    .scan_b_out  (reference_scan_b_out),
    .scan_h_out  (reference_scan_h_out),
    .desc_a_ready(reference_desc_a_ready),
    .desc_b_ready(reference_desc_b_ready),
    .copy_a_valid(reference_copy_a_valid),
    .copy_a_data (reference_copy_a_data),
    .copy_b_valid(reference_copy_b_valid),
    .copy_b_data (reference_copy_b_data),
    .hreadyout   (reference_hreadyout),
    .hrdata      (reference_hrdata),
    .hresp       (reference_hresp),
    .*
  );

  // LAYOUT FACTS
  // Sequencer state flops and their chain positions, and the clamp enables.
  `include "design.svh"

  // CLOCKS
  realtime clk_half = 0.42;
  realtime hclk_half = 1.25;
  bit      clocks_on = 0;
  longint  core_cycle = 0;
  longint  hclk_align_cycle = -1;

  always begin
    wait (clocks_on);
    #(clk_half) clk = 1'b1;
    #(clk_half) clk = 1'b0;
  end

  always @(posedge clk) begin
    core_cycle++;
  end

  // A low phase of hclk may be stretched so that hclk rises 0.6 of a half period
  // after a chosen clk edge. The clocks are asynchronous, so the phase is legal,
  // and a transfer started there reaches the core a fixed number of cycles later.
  always begin
    wait (clocks_on);
    #(hclk_half);
    if (hclk_align_cycle >= 0) begin
      if (core_cycle >= hclk_align_cycle) begin
        fail($sformatf("hclk alignment to core cycle %0d missed", hclk_align_cycle));
      end
      wait (core_cycle >= hclk_align_cycle);
      #(clk_half * 0.6);
      hclk_align_cycle = -1;
    end
    hclk = 1'b1;
    #(hclk_half) hclk = 1'b0;
  end

  // PIPE-B SUPPLY
  // With VDD_SW off, every output net of a cell on VDD_SW is unknown.
  logic pipe_b_level = 1'bx;
  logic pipe_b_reference = 1'b0;
  bit   pipe_b_off = 1;

  initial begin
    pipe_b_off = !$test$plusargs("pipe_b_on");
    if (pipe_b_off) begin
      `include "pipe_b_outputs.svh"
    end
  end

  // REPORTING
  int    errors = 0;
  string test = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("netsim: FAIL %0.2f ns: %s", $realtime, message);
    end
  endfunction

  int unknown_flops;
  int differing_flops;

  function automatic void unknown_flop(string name);
    unknown_flops++;
    if (unknown_flops <= 5) begin
      fail($sformatf("always-on flop %s is unknown", name));
    end
  endfunction

  function automatic void differing_flop(string name);
    differing_flops++;
    if (differing_flops <= 5) begin
      fail($sformatf("always-on flop %s differs from the reference", name));
    end
  endfunction

  function automatic int check_always_on_known();
    unknown_flops = 0;
    `include "always_on_flops.svh"
    return unknown_flops;
  endfunction

  function automatic int compare_always_on();
    differing_flops = 0;
    `include "always_on_compare.svh"
    return differing_flops;
  endfunction

  // Bits known in the reference must match in the netlist under test.
  function automatic int differing_bits(logic [LANES*384-1:0] value, logic [LANES*384-1:0] expected);
    int count = 0;
    for (int bit_index = 0; bit_index < LANES * 384; bit_index++) begin
      if (!$isunknown(expected[bit_index]) && value[bit_index] !== expected[bit_index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // WATCHES
  // Pipe-B outputs and the clamp enables hold 0 while pipe B is off.
  bit watch_pipe_b = 0;
  bit watch_control = 0;
  bit watch_reference = 0;
  int pipe_b_faults = 0;

  function automatic string set_bits(logic [LANES*384-1:0] value);
    string bits = "";

    for (int bit_index = 0; bit_index < LANES * 384; bit_index++) begin
      if (value[bit_index] !== 1'b0) begin
        bits = {bits, $sformatf(" %0d=%b", bit_index, value[bit_index])};
      end
    end
    return bits;
  endfunction

  function automatic void check_pipe_b();
    if (copy_b_valid !== '0 || copy_b_data !== '0 || desc_b_ready !== 1'b0 || scan_b_out !== '0) begin
      pipe_b_faults++;
      if (pipe_b_faults <= 5) begin
        fail($sformatf("pipe-B outputs not 0: desc_b_ready %b copy_b_valid %b scan_b_out %b copy_b_data bits%s",
                       desc_b_ready, copy_b_valid, scan_b_out, set_bits(copy_b_data)));
      end
    end
    if (data_clamp_enable !== '0 || scan_clamp_enable !== '0) begin
      pipe_b_faults++;
      if (pipe_b_faults <= 5) begin
        fail($sformatf("clamps not closed: data enables %b, scan enables %b", data_clamp_enable, scan_clamp_enable));
      end
    end
  endfunction

  always @(copy_b_valid, copy_b_data, desc_b_ready, scan_b_out, data_clamp_enable, scan_clamp_enable) begin
    if (watch_pipe_b) begin
      check_pipe_b();
    end
  end

  int control_faults = 0;

  function automatic void check_control();
    if ($isunknown({desc_a_ready, desc_b_ready, copy_a_valid, copy_b_valid, hreadyout, hresp})) begin
      control_faults++;
      if (control_faults <= 5) begin
        fail($sformatf("control output unknown: desc ready %b %b, copy valid %b %b, hreadyout %b, hresp %b",
                       desc_a_ready, desc_b_ready, copy_a_valid, copy_b_valid, hreadyout, hresp));
      end
    end
  endfunction

  int reference_faults = 0;

  function automatic void check_reference();
    int ports;
    int flops;

    ports = differing_bits(copy_a_data, reference_copy_a_data)
          + differing_bits(768'({copy_a_valid, desc_a_ready, hreadyout, hresp, hrdata, scan_ao_out, scan_h_out}),
                           768'({reference_copy_a_valid, reference_desc_a_ready, reference_hreadyout,
                                 reference_hresp, reference_hrdata, reference_scan_ao_out, reference_scan_h_out}));
    flops = compare_always_on();
    if (ports > 0 || flops > 0) begin
      reference_faults++;
      if (reference_faults <= 5) begin
        fail($sformatf("%0d output bits and %0d always-on flops differ from the reference", ports, flops));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (watch_pipe_b) begin
      check_pipe_b();
    end
    if (watch_control) begin
      check_control();
    end
    if (watch_reference) begin
      check_reference();
    end
  end

  // AHB MANAGER
  // Inputs change 0.2 ns after a rising edge and outputs are sampled at the
  // falling edge, so no sample races the netlist's zero-delay flops.
  task automatic ahb(input bit write, input bit [17:0] address, input bit [31:0] data,
                     output logic [31:0] rdata, output bit error);
    int waits = 0;
    logic ready;
    logic response;

    @(posedge hclk);
    #0.2;
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #0.2;
    hsel = 0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEADBEEF;
    data_phase = 1;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      rdata = hrdata;
      if ($isunknown({ready, response})) begin
        fail($sformatf("AHB %s %h: hreadyout %b hresp %b", write ? "write" : "read", address, ready, response));
      end
      @(posedge hclk);
      #0.2;
      if (ready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB %s %h: no response in 200 cycles", write ? "write" : "read", address));
        break;
      end
    end
    data_phase = 0;
    error = response === 1'b1;
    if (!write && !error && $isunknown(rdata)) begin
      fail($sformatf("AHB read %h: data %h unknown", address, rdata));
    end
  endtask

  task automatic write_expect(bit [17:0] address, bit [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;

    ahb(1, address, data, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("write %h = %h answered %s", address, data, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_word(bit [17:0] address, output logic [31:0] data, output bit error);
    ahb(0, address, 32'd0, data, error);
  endtask

  task automatic read_expect(bit [17:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    logic [31:0] data;
    bit error;

    read_word(address, data, error);
    if (error || (data & mask) !== (expected & mask)) begin
      fail($sformatf("read %h: %s %h, expected %h under mask %h", address, error ? "ERROR" : "OKAY", data,
                     expected, mask));
    end
  endtask

  task automatic read_error(bit [17:0] address);
    logic [31:0] data;
    bit error;

    read_word(address, data, error);
    if (!error) begin
      fail($sformatf("read %h answered OKAY, expected ERROR", address));
    end
  endtask

  // TABLES OF PIPE A
  bit [38:0]  flows [int];
  bit [15:0]  sets [int];
  bit [31:0]  bift [int];
  bit [255:0] rows [int];

  function automatic bit [17:0] flow_address(int entry, int word);
    return PIPE_A | 18'(16'h4000 + 8 * entry + 4 * word);
  endfunction

  function automatic bit [17:0] list_address(int entry, int word);
    return PIPE_A | 18'(16'h8000 + 8 * entry + 4 * word);
  endfunction

  function automatic bit [17:0] bift_address(int entry);
    return PIPE_A | 18'(16'h8800 + 4 * entry);
  endfunction

  function automatic bit [17:0] row_address(int bank, int row, int word);
    return PIPE_A | 18'(16'hC000 + 16'h2000 * bank + 32 * row + 4 * word);
  endfunction

  task automatic load_flow(int entry, bit valid, int list, int count, int subdomain);
    bit [38:0] value;

    value = {valid, 8'(list), 8'(count), 8'(subdomain), 6'($urandom), 6'($urandom), 2'($urandom)};
    flows[entry] = value;
    write_expect(flow_address(entry, 0), value[31:0]);
    write_expect(flow_address(entry, 1), {25'd0, value[38:32]});
  endtask

  // Four sets a word, entry 0 in the low half of word 0.
  task automatic load_sets(int word, bit [15:0] entries [4]);
    for (int entry = 0; entry < 4; entry++) begin
      sets[4 * word + entry] = entries[entry];
    end
    write_expect(list_address(word, 0), {entries[1], entries[0]});
    write_expect(list_address(word, 1), {entries[3], entries[2]});
  endtask

  task automatic load_bift(int subdomain, bit [11:0] bfir, bit [19:0] base);
    bift[subdomain] = {bfir, base};
    write_expect(bift_address(subdomain), {bfir, base});
  endtask

  task automatic load_row(int bank, int row);
    bit [255:0] value;

    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    rows[256 * bank + row] = value;
    for (int word = 0; word < 8; word++) begin
      write_expect(row_address(bank, row, word), value[32 * word +: 32]);
    end
  endtask

  // COPIES
  bit [383:0] expected_copies [LANES][$];
  int         copies_seen [LANES];

  function automatic void expect_packet(bit [10:0] flow, bit [19:0] entropy, bit [7:0] ttl, bit [2:0] tc,
                                        bit [31:0] handle);
    bit [38:0] entry;
    bit [31:0] base_word;
    bit [15:0] set;
    bit [383:0] copy;
    int list;
    int lane;

    entry = flows[flow];
    if (!entry[38] || entry[29:22] == 0) begin
      return;
    end
    base_word = bift[entry[21:14]];
    list = entry[37:30];
    for (int index = 0; index < entry[29:22]; index++) begin
      set = sets[4 * ((list + index / 4) % 256) + index % 4];
      lane = set[15:8] % LANES;
      copy = '0;
      copy[383:364] = base_word[19:0] + 20'(set[15:8]);
      copy[363:361] = tc;
      copy[360] = 1'b1;
      copy[359:352] = ttl;
      copy[351:348] = 4'b0101;
      copy[343:340] = 4'd3;
      copy[339:320] = entropy;
      copy[319:318] = entry[1:0];
      copy[315:310] = entry[13:8];
      copy[309:304] = entry[7:2];
      copy[303:288] = {4'd0, base_word[31:20]};
      copy[287:32] = rows[256 * lane + set[7:0]];
      copy[31:0] = handle;
      expected_copies[lane].push_back(copy);
    end
  endfunction

  bit watch_copies = 0;

  always @(negedge clk) begin
    if (watch_copies) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (copy_a_valid[lane] === 1'b1 && copy_a_ready[lane] === 1'b1) begin
          if (expected_copies[lane].size() == 0) begin
            fail($sformatf("lane %0d: unexpected copy %h", lane, copy_a_data[384 * lane +: 384]));
          end else begin
            if (copy_a_data[384 * lane +: 384] !== expected_copies[lane][0]) begin
              fail($sformatf("lane %0d copy %0d: %h, expected %h", lane, copies_seen[lane],
                             copy_a_data[384 * lane +: 384], expected_copies[lane][0]));
            end
            void'(expected_copies[lane].pop_front());
          end
          copies_seen[lane]++;
        end
      end
    end
  end

  // The buffer manager pauses now and then.
  always @(posedge clk) begin
    #0.1;
    copy_a_ready = ($urandom_range(3) != 0) ? '1 : 2'($urandom);
  end

  task automatic send_descriptor(bit [10:0] flow);
    int waits = 0;

    @(posedge clk);
    #0.1;
    desc_a_valid = 1;
    desc_a_flow = flow;
    desc_a_entropy = 20'($urandom);
    desc_a_ttl = 8'($urandom);
    desc_a_tc = 3'($urandom);
    desc_a_handle = $urandom;
    forever begin
      @(negedge clk);
      if (desc_a_ready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("descriptor of flow %0d not taken in 100 cycles", flow));
        break;
      end
    end
    expect_packet(desc_a_flow, desc_a_entropy, desc_a_ttl, desc_a_tc, desc_a_handle);
    @(posedge clk);
    #0.1;
    desc_a_valid = 0;
  endtask

  // RESET
  task automatic reset_and_start(int cycles = 8);
    rst_n = 0;
    hresetn = 0;
    clocks_on = 1;
    repeat (cycles) @(posedge hclk);
    #0.2;
    rst_n = 1;
    hresetn = 1;
    repeat (8) @(posedge hclk);
  endtask

  // RUNS
  // Functional traffic on pipe A with pipe B off.
  task automatic run_functional();
    bit [15:0] word_10 [4] = '{{8'd0, 8'd1}, {8'd1, 8'd4}, {8'd2, 8'd2}, {8'd3, 8'd5}};
    bit [15:0] word_11 [4] = '{{8'd4, 8'd3}, {8'd7, 8'd6}, {8'd9, 8'd7}, {8'd6, 8'd8}};
    int packets [$] = '{5, 6, 7, 8, 5, 6, 5};
    int waits = 0;
    logic [31:0] status;
    bit error;

    watch_pipe_b = 1;
    reference_clocks = 1;
    reset_and_start();
    watch_control = 1;
    watch_reference = 1;

    read_expect(ID, ID_VALUE);
    read_expect(POWER_STATUS, 32'h0);
    read_error(PIPE_B | STATUS);

    load_bift(3, 12'h5A5, 20'hFFFFD);
    load_bift(9, 12'h001, 20'h00100);
    for (int row = 1; row <= 3; row++) begin
      load_row(0, row);
    end
    for (int row = 4; row <= 6; row++) begin
      load_row(1, row);
    end
    load_sets(10, word_10);
    load_sets(11, word_11);
    load_flow(5, 1, 10, 6, 3);
    load_flow(6, 1, 11, 2, 9);
    load_flow(7, 0, 10, 4, 3);
    load_flow(8, 1, 10, 0, 3);
    read_expect(flow_address(5, 0), flows[5][31:0]);
    read_expect(flow_address(5, 1), {25'd0, flows[5][38:32]});
    read_expect(row_address(1, 5, 3), rows[256 + 5][127:96]);

    write_expect(PIPE_ENABLE, 32'h1);
    read_expect(PIPE_ENABLE, 32'h1);
    ahb(1, PIPE_ENABLE, 32'h3, status, error);
    read_expect(PIPE_ENABLE, 32'h1);
    watch_copies = 1;
    foreach (packets[index]) begin
      send_descriptor(11'(packets[index]));
    end
    while ((expected_copies[0].size() > 0 || expected_copies[1].size() > 0) && waits < 400) begin
      @(posedge clk);
      waits++;
    end
    if (expected_copies[0].size() > 0 || expected_copies[1].size() > 0) begin
      fail($sformatf("copies missing after 400 cycles: %0d on lane 0, %0d on lane 1",
                     expected_copies[0].size(), expected_copies[1].size()));
    end
    repeat (20) @(posedge clk);

    write_expect(PIPE_A | SNAPSHOT, 32'h0);
    read_expect(PIPE_A | ACCEPTED, 32'd7);
    read_expect(PIPE_A | DROPPED_INVALID, 32'd1);
    read_expect(PIPE_A | DROPPED_EMPTY, 32'd1);
    read_expect(PIPE_A | PACKETS_DONE, 32'd5);
    read_expect(PIPE_A | COPIES, 32'(copies_seen[0]));
    read_expect(PIPE_A | COPIES + 4, 32'(copies_seen[1]));
    read_expect(PIPE_A | STATUS, 32'h1, 32'h1);
    read_expect(FORCED_DROPS, 32'h0);
    read_expect(BIST_STATUS, 32'h0, 32'h4);
    $display("netsim: %0d and %0d copies on lanes 0 and 1, %0d control faults, %0d reference faults",
             copies_seen[0], copies_seen[1], control_faults, reference_faults);
  endtask

  // Always-on shift with pipe B off: the sequencer's state flops pass through
  // every code while the clamps stay closed.
  task automatic run_shift();
    int loads = 1 << STATE_BITS;
    int shifts = AO_LENGTH + 3 * loads + 8;
    bit stream [$];
    bit [STATE_BITS-1:0] code;
    bit seen [int];
    int unknown_edges = 0;
    int load_edge;
    int position;

    clk_half = 5.0;
    hclk_half = 5.0;
    test_mode = 1;
    scan_en = 1;
    test_b_open = 0;
    watch_pipe_b = 1;
    reset_and_start(4);

    // Bit s enters at edge s; after edge t, position p holds bit t - p + 1,
    // inverted once for every flop before it.
    for (int shift = 0; shift < shifts; shift++) begin
      stream.push_back(1'($urandom));
    end
    for (int load = 0; load < loads; load++) begin
      load_edge = AO_LENGTH + 2 + 3 * load;
      code = STATE_BITS'(load);
      for (int state_bit = 0; state_bit < STATE_BITS; state_bit++) begin
        position = STATE_POSITION[state_bit];
        stream[load_edge - position + 1] = code[state_bit] ^ 1'((position - 1) % 2);
      end
    end

    for (int shift = 0; shift < shifts; shift++) begin
      @(posedge clk);
      #1;
      if (shift > 0) begin
        for (int load = 0; load < loads; load++) begin
          if (shift - 1 == AO_LENGTH + 2 + 3 * load) begin
            if (state_flops === STATE_BITS'(load)) begin
              seen[load] = 1;
            end else begin
              fail($sformatf("sequencer state %b after edge %0d, loaded %0d", state_flops, shift - 1, load));
            end
          end
        end
        if (shift - 1 >= AO_LENGTH + 2) begin
          if (check_always_on_known() > 0 || $isunknown({scan_ao_out, scan_h_out})) begin
            unknown_edges++;
            if (unknown_edges <= 3) begin
              fail($sformatf("after edge %0d: %0d always-on flops unknown, scan_ao_out %b, scan_h_out %b",
                             shift - 1, unknown_flops, scan_ao_out, scan_h_out));
            end
          end
        end
      end
      for (int chain = 0; chain < 12; chain++) begin
        scan_ao_in[chain] = chain == STATE_CHAIN ? stream[shift] : 1'($urandom);
      end
      scan_b_in = 11'($urandom);
      scan_h_in = 1'($urandom);
    end
    @(posedge clk);
    #1;
    if (seen.size() != loads) begin
      fail($sformatf("%0d of %0d sequencer codes loaded", seen.size(), loads));
    end
    $display("netsim: %0d shifts, %0d of %0d sequencer codes loaded, %0d edges with unknowns, %0d pipe-B faults",
             shifts, seen.size(), loads, unknown_edges, pipe_b_faults);
  endtask

  // Power-on with the clocks stopped: only the asynchronous resets act.
  task automatic run_power_on();
    rst_n = 0;
    hresetn = 0;
    #5;
    watch_pipe_b = 1;
    check_pipe_b();
    if (desc_a_ready !== 1'b0 || copy_a_valid !== '0 || hreadyout !== 1'b0) begin
      fail($sformatf("in reset with clocks stopped: desc_a_ready %b copy_a_valid %b hreadyout %b",
                     desc_a_ready, copy_a_valid, hreadyout));
    end
    #20;
    test_mode = 1;
    #20;
    check_pipe_b();
    $display("netsim: clamp enables %b %b, desc_a_ready %b, copy_a_valid %b, hreadyout %b with the clocks stopped",
             data_clamp_enable, scan_clamp_enable, desc_a_ready, copy_a_valid, hreadyout);
  endtask

  // Control outputs after both resets, functional mode.
  task automatic run_reset_outputs();
    logic [31:0] scan_outputs;

    reset_and_start();
    watch_pipe_b = 1;
    watch_control = 1;
    repeat (50) @(posedge clk);
    #0.42;
    scan_outputs = {scan_ao_out, scan_b_out, scan_h_out};
    if ($isunknown(scan_outputs)) begin
      fail($sformatf("scan outputs unknown after reset: scan_ao_out %b, scan_b_out %b, scan_h_out %b",
                     scan_ao_out, scan_b_out, scan_h_out));
    end
    $display("netsim: %0d control faults, scan_ao_out %b scan_h_out %b", control_faults, scan_ao_out, scan_h_out);
  endtask

  // Memory test of both pipes, pipe B powered from reset in memory-test mode.
  // Cycles are counted between transfers that start at aligned hclk edges and so
  // reach the core after one fixed delay. March C- makes ten SRAM cycles at each
  // of 2048 addresses. After a start command in cycle c, a read in cycle
  // c + BIST_DONE_SEEN is the first to see done, and a restart command in cycle
  // c + BIST_OPERATIONS + d restarts the test d cycles after its last read. Each
  // pipe's test is restarted one cycle after its last read, then in that cycle,
  // then one cycle before it, and the last test runs to its end, where done is
  // checked to the cycle. Done and pass must read 0 from each restart on.
  localparam int BIST_OPERATIONS = 10 * 2048;
  localparam int BIST_DONE_SEEN = BIST_OPERATIONS + 4;
  localparam int BIST_PIPE_GAP = 160;        // pipe B's commands follow pipe A's
  localparam int BIST_MARGIN = 300;          // bus left idle before an aligned command

  // Starts a transfer at the hclk edge that follows the one aligned to the given core cycle
  task automatic aligned(bit write, bit [17:0] address, bit [31:0] data, longint at_cycle,
                         output logic [31:0] rdata, output bit error);
    repeat (8) @(posedge hclk);
    if (core_cycle + 6 > at_cycle) begin
      fail($sformatf("transfer aligned to core cycle %0d asked for too late", at_cycle));
    end
    wait (core_cycle + 20 >= at_cycle);
    hclk_align_cycle = at_cycle;
    wait (hclk_align_cycle < 0);
    #0.1;
    ahb(write, address, data, rdata, error);
  endtask

  task automatic bist_command(bit [1:0] pipes, longint at_cycle);
    logic [31:0] rdata;
    bit error;

    aligned(1, BIST_CTRL, 32'(pipes), at_cycle, rdata, error);
    if (error) begin
      fail($sformatf("BIST_CTRL = %0d in core cycle %0d answered ERROR", pipes, at_cycle));
    end
  endtask

  task automatic bist_read(longint at_cycle, bit [31:0] expected, string what);
    logic [31:0] status;
    bit error;

    aligned(0, BIST_STATUS, 32'd0, at_cycle, status, error);
    if (error || status !== expected) begin
      fail($sformatf("BIST_STATUS %h %s, expected %h", status, what, expected));
    end
  endtask

  // Reads BIST_STATUS until the bus must stay idle for a command in the given cycle
  task automatic bist_polls(longint until_cycle, bit [31:0] expected, string what);
    logic [31:0] status;
    bit error;

    while (core_cycle + BIST_MARGIN < until_cycle && errors == 0) begin
      read_word(BIST_STATUS, status, error);
      if (error || status !== expected) begin
        fail($sformatf("BIST_STATUS %h %s, expected %h", status, what, expected));
      end
      repeat (100) @(posedge hclk);
    end
  endtask

  task automatic run_mbist();
    int offsets [3] = '{1, 0, -1};
    logic [31:0] status;
    bit error;
    int polls = 0;
    longint start;
    longint restart;

    mbist_mode = 1;
    reset_and_start();
    watch_control = 1;

    read_expect(BIST_STATUS, 32'h0, 32'h5);
    write_expect(BIST_CTRL, 32'h2, 1);
    read_error(PIPE_A | STATUS);
    write_expect(POWER_CTRL, 32'h1);
    do begin
      read_word(POWER_STATUS, status, error);
      polls++;
    end while (!error && status[0] !== 1'b1 && polls < 100);
    if (error || status[0] !== 1'b1 || status[7:4] !== 4'd3) begin
      fail($sformatf("pipe B not on after %0d polls: POWER_STATUS %h", polls, status));
    end

    // RESTARTS
    start = core_cycle + 100;
    bist_command(2'b01, start);
    bist_command(2'b10, start + BIST_PIPE_GAP);
    foreach (offsets[index]) begin
      restart = start + BIST_OPERATIONS + offsets[index];
      bist_polls(restart, 32'h0,
                 index == 0 ? "while the tests run" : $sformatf("after the restarts %0d from the last read", offsets[index - 1]));
      if (errors > 0) begin
        break;
      end
      bist_command(2'b01, restart);
      bist_command(2'b10, restart + BIST_PIPE_GAP);
      $display("netsim: BIST restarted %0d cycles from the last read in core cycles %0d and %0d", offsets[index],
               restart, restart + BIST_PIPE_GAP);
      start = restart;
    end

    // LAST TEST TO ITS END
    bist_polls(start + BIST_DONE_SEEN, 32'h0, "after the restarts -1 from the last read");
    if (errors == 0) begin
      bist_read(start + BIST_DONE_SEEN, 32'h3, "in the cycle where pipe A's last test is done");
      bist_read(start + BIST_PIPE_GAP + BIST_DONE_SEEN - 1, 32'h3, "one cycle before pipe B's last test is done");
      repeat (10) @(posedge hclk);
      read_word(BIST_STATUS, status, error);
      $display("netsim: BIST_STATUS %h after the last test", status);
      if (error || status !== 32'hF) begin
        fail($sformatf("BIST_STATUS %h, expected both pipes done and passed", status));
      end
    end
  endtask

  initial begin
    realtime limit;

    void'($value$plusargs("test=%s", test));
    limit = test == "mbist" ? 100000 : test == "shift" ? 8000 : 5000;
    fork
      begin
        case (test)
          "functional": run_functional();
          "shift": run_shift();
          "power_on": run_power_on();
          "reset_outputs": run_reset_outputs();
          "mbist": run_mbist();
          default: fail($sformatf("no run '%s'", test));
        endcase
      end
      begin
        #(limit);
        fail($sformatf("time-out after %0.0f ns", limit));
      end
    join_any
    if (errors > 0) begin
      $error("netsim: %s FAILED with %0d errors", test, errors);
    end else begin
      $display("netsim: %s passed", test);
    end
    $finish;
  end

endmodule
