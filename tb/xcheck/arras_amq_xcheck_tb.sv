// ============================================================================
// arras_amq_xcheck_tb.sv  Unknown control outputs after each reset
// ============================================================================

`timescale 1ns / 1ps

module arras_amq_xcheck_tb;

  import amq_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      NUM_RINGS      = 32;
  localparam int      RING_WORDS     = 64;
  localparam realtime CORE_PERIOD    = 1.111;
  localparam realtime PORT_PERIOD    = 5.12;
  localparam realtime RING_PERIOD    = 10.0;
  localparam realtime SCAN_PERIOD    = 10.0;
  localparam realtime RESET_LENGTH   = 100.0;
  localparam int      SETTLE_CYCLES  = 4;
  localparam int      REPORTS_EACH   = 4;
  localparam realtime RUN_LIMIT      = 40000.0;

  // Reset indices
  localparam int CORE  = 0;
  localparam int RING  = 5;
  localparam int RESETS = 6;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic                  core_clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  scan_clk = 1'b0;
  logic [NUM_PORTS-1:0]  port_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Port clocks start apart, so no two domains share an edge
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_clock
    initial begin
      #(0.37 + 0.83 * port);
      forever begin
        port_clk[port] = 1'b1;
        #(PORT_PERIOD / 2);
        port_clk[port] = 1'b0;
        #(PORT_PERIOD / 2);
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [RESETS-1:0]                    reset_n;
  logic                                 scan_en   = 1'b0;
  logic                                 test_mode = 1'b0;
  logic [7:0]                           scan_in   = '0;
  logic [7:0]                           scan_out;

  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]  axis_tdata;
  logic [NUM_PORTS-1:0][31:0]           axis_tkeep;
  logic [NUM_PORTS-1:0]                 axis_tlast;
  logic [NUM_PORTS-1:0]                 axis_tvalid;
  logic [NUM_PORTS-1:0]                 credit;

  logic                                 db_valid;
  logic [63:0]                          db_data;
  logic                                 db_ready = 1'b1;

  logic [3:0]                           axi_arid    = '0;
  logic [14:0]                          axi_araddr  = '0;
  logic [7:0]                           axi_arlen   = '0;
  logic [2:0]                           axi_arsize  = 3'd5;
  logic [1:0]                           axi_arburst = 2'd1;
  logic                                 axi_arvalid = 1'b0;
  logic                                 axi_arready;
  logic                                 axi_rready  = 1'b1;
  logic [3:0]                           axi_rid;
  logic [BEAT_BITS-1:0]                 axi_rdata;
  logic [1:0]                           axi_rresp;
  logic                                 axi_rlast;
  logic                                 axi_rvalid;

  logic                                 cons_valid = 1'b0;
  logic [31:0]                          cons_data  = '0;
  logic                                 cons_ready;

  logic                                 ring_in_valid = 1'b0;
  logic [7:0]                           ring_in_data  = '0;
  logic                                 ring_out_valid;
  logic [7:0]                           ring_out_data;

  arras_amq #(
    .NUM_RINGS (NUM_RINGS)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (reset_n[CORE]),
    .port_clk0         (port_clk[0]),
    .port_clk1         (port_clk[1]),
    .port_clk2         (port_clk[2]),
    .port_clk3         (port_clk[3]),
    .port_rst_n0       (reset_n[1]),
    .port_rst_n1       (reset_n[2]),
    .port_rst_n2       (reset_n[3]),
    .port_rst_n3       (reset_n[4]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (reset_n[RING]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .port0_axis_tdata  (axis_tdata[0]),
    .port0_axis_tkeep  (axis_tkeep[0]),
    .port0_axis_tlast  (axis_tlast[0]),
    .port0_axis_tvalid (axis_tvalid[0]),
    .port0_credit      (credit[0]),
    .port1_axis_tdata  (axis_tdata[1]),
    .port1_axis_tkeep  (axis_tkeep[1]),
    .port1_axis_tlast  (axis_tlast[1]),
    .port1_axis_tvalid (axis_tvalid[1]),
    .port1_credit      (credit[1]),
    .port2_axis_tdata  (axis_tdata[2]),
    .port2_axis_tkeep  (axis_tkeep[2]),
    .port2_axis_tlast  (axis_tlast[2]),
    .port2_axis_tvalid (axis_tvalid[2]),
    .port2_credit      (credit[2]),
    .port3_axis_tdata  (axis_tdata[3]),
    .port3_axis_tkeep  (axis_tkeep[3]),
    .port3_axis_tlast  (axis_tlast[3]),
    .port3_axis_tvalid (axis_tvalid[3]),
    .port3_credit      (credit[3]),
    .db_valid          (db_valid),
    .db_data           (db_data),
    .db_ready          (db_ready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .cons_valid        (cons_valid),
    .cons_data         (cons_data),
    .cons_ready        (cons_ready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial $timeformat(-9, 1, " ns", 0);

  string reset_name [RESETS] = '{"core", "port0", "port1", "port2", "port3", "ring"};
  string skipped_reset = "";
  bit    released = 1'b0;

  // A reset named by +skip_reset=NAME is never asserted. That is the
  // negative test of this bench, which must then fail.
  initial begin
    void'($value$plusargs("skip_reset=%s", skipped_reset));
    reset_n = '0;
    for (int index = 0; index < RESETS; index++) begin
      if (reset_name[index] == skipped_reset) begin
        reset_n[index] = 1'b1;
        $display("xcheck: reset %s is skipped", skipped_reset);
      end
    end
  end

  task automatic pulse_reset(int index);
    if (reset_name[index] == skipped_reset) begin
      return;
    end
    $display("xcheck: %0t reset %s asserted", $realtime, reset_name[index]);
    reset_n[index] = 1'b0;
    #(RESET_LENGTH);
    reset_n[index] = 1'b1;
  endtask

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  int samples [string];
  int unknowns [string];
  int errors = 0;

  function automatic void check(string name, bit unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknowns[name] = 0;
    end
    samples[name]++;
    if (unknown) begin
      unknowns[name]++;
      if (unknowns[name] <= REPORTS_EACH) begin
        $error("xcheck: %s unknown after reset at %0t", name, $realtime);
      end
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("xcheck: %s", message);
  endfunction

  // Each domain's outputs are checked at its own edges, from a few cycles
  // after the first release of every reset onward.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;

  initial begin
    wait (released);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (released);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_armed = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_armed) begin
      check("db_valid",    $isunknown(db_valid));
      check("axi_arready", $isunknown(axi_arready));
      check("axi_rvalid",  $isunknown(axi_rvalid));
      check("cons_ready",  $isunknown(cons_ready));
      check("scan_out",    $isunknown(scan_out));
      if (db_valid === 1'b1) begin
        check("db_data", $isunknown(db_data));
      end
      if (axi_rvalid === 1'b1) begin
        check("axi_rid",   $isunknown(axi_rid));
        check("axi_rresp", $isunknown(axi_rresp));
        check("axi_rlast", $isunknown(axi_rlast));
      end
    end
  end

  // Word interface inside the top, both directions
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_word_check
    always @(posedge core_clk) begin
      if (core_armed) begin
        check($sformatf("u_port%0d.word_valid", port), $isunknown(dut.word_valid[port]));
        check($sformatf("u_port%0d.word_ready", port), $isunknown(dut.word_ready[port]));
        if (dut.word_valid[port] === 1'b1) begin
          check($sformatf("u_port%0d.word_first", port), $isunknown(dut.word_first[port]));
          check($sformatf("u_port%0d.word_last", port),  $isunknown(dut.word_last[port]));
          check($sformatf("u_port%0d.word_data", port),  $isunknown(dut.word_data[port]));
          if (dut.word_first[port] === 1'b1) begin
            check($sformatf("u_port%0d.word_desc", port), $isunknown(dut.word_desc[port]));
          end
        end
      end
    end
  end

  // Credits on their own port clocks
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_credit_check
    bit armed = 1'b0;

    initial begin
      wait (released);
      repeat (SETTLE_CYCLES) @(posedge port_clk[port]);
      armed = 1'b1;
    end

    always @(posedge port_clk[port]) begin
      if (armed) begin
        check($sformatf("port%0d_credit", port), $isunknown(credit[port]));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      check("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        check("ring_out_data", $isunknown(ring_out_data));
      end
    end
  end

  // ==========================================================================
  // Port MACs
  // ==========================================================================

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic [31:0]          keep;
    logic                 last;
  } beat_t;

  beat_t beat_queue [NUM_PORTS][$];
  int    credits_held [NUM_PORTS];

  // A MAC holds no credit in its port reset and sends only on a credit
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_mac
    initial begin
      axis_tdata[port]  = '0;
      axis_tkeep[port]  = '0;
      axis_tlast[port]  = 1'b0;
      axis_tvalid[port] = 1'b0;
      credits_held[port] = 0;
    end

    always @(posedge port_clk[port]) begin
      beat_t beat;
      if (reset_n[1 + port] !== 1'b1) begin
        credits_held[port] = 0;
        axis_tvalid[port] <= 1'b0;
      end
      else begin
        if (credit[port] === 1'b1) begin
          credits_held[port]++;
        end
        if (beat_queue[port].size() > 0 && credits_held[port] > 0) begin
          beat = beat_queue[port].pop_front();
          credits_held[port]--;
          axis_tdata[port]  <= beat.data;
          axis_tkeep[port]  <= beat.keep;
          axis_tlast[port]  <= beat.last;
          axis_tvalid[port] <= 1'b1;
        end
        else begin
          axis_tvalid[port] <= 1'b0;
          axis_tlast[port]  <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Messages
  // ==========================================================================

  function automatic logic [31:0] crc_add(logic [31:0] crc, logic [127:0] word);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < 16; index++) begin
      value = value ^ {24'd0, word[8*index +: 8]};
      for (int step = 0; step < 8; step++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
    end
    return value;
  endfunction

  // Two-word message: header and word 0, then word 1 alone
  task automatic send_message(int port, logic [7:0] handler, logic [WORD_BITS-1:0] word0,
                              logic [WORD_BITS-1:0] word1);
    logic [127:0] header;
    logic [31:0]  crc;
    beat_t        beat;
    header = '0;
    header[HDR_HANDLER_LSB +: 8] = handler;
    header[HDR_VERSION_LSB +: 4] = HDR_VERSION;
    header[HDR_WCOUNT_LSB +: 3]  = 3'd2;
    header[HDR_BYTES_LSB +: 7]   = 7'd32;
    crc = crc_add(32'hFFFF_FFFF, header);
    crc = crc_add(crc, word0);
    crc = crc_add(crc, word1);
    header[HDR_CRC_LSB +: 32] = ~crc;
    beat.data = {word0, header};
    beat.keep = '1;
    beat.last = 1'b0;
    beat_queue[port].push_back(beat);
    beat.data = {{WORD_BITS{1'b0}}, word1};
    beat.keep = 32'h0000_FFFF;
    beat.last = 1'b1;
    beat_queue[port].push_back(beat);
  endtask

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  task automatic ring_access(int node, bit write, logic [15:0] address, logic [31:0] write_data,
                             output logic [31:0] read_data);
    logic [7:0] frame [7];
    logic [7:0] response [7];
    int         count;
    int         waited;
    frame = '{{write, ~write, 2'b00, node[3:0]}, address[15:8], address[7:0],
              write_data[7:0], write_data[15:8], write_data[23:16], write_data[31:24]};
    for (int index = 0; index < 7; index++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= frame[index];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;

    count = 0;
    waited = 0;
    while (count < 7 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1 && (count > 0 || ring_out_data[5] === 1'b1)) begin
        response[count] = ring_out_data;
        count++;
      end
    end
    read_data = {response[6], response[5], response[4], response[3]};
    if (count < 7) begin
      fail($sformatf("no response from node %0d to address %h", node, address));
    end
    else if (response[0][4] !== 1'b0) begin
      fail($sformatf("error response from node %0d to address %h", node, address));
    end
  endtask

  task automatic ring_write(int node, logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(node, 1'b1, address, data, ignored);
  endtask

  task automatic ring_read_expect(int node, logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    ring_access(node, 1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("node %0d address %h read %h, expected %h", node, address, value, expected));
    end
  endtask

  // ==========================================================================
  // Doorbell, read and consume
  // ==========================================================================

  int          doorbells = 0;
  logic [63:0] last_doorbell;

  always @(posedge core_clk) begin
    if (db_valid === 1'b1 && db_ready === 1'b1) begin
      doorbells++;
      last_doorbell = db_data;
    end
  end

  task automatic wait_core(string what, int limit, ref logic signal);
    int waited;
    waited = 0;
    while (signal !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (signal !== 1'b1) begin
      fail($sformatf("%s not seen within %0d core cycles", what, limit));
    end
  endtask

  task automatic read_beat(logic [14:0] address, logic [BEAT_BITS-1:0] expected);
    int waited;
    @(posedge core_clk);
    axi_arid    <= 4'd5;
    axi_araddr  <= address;
    axi_arlen   <= 8'd0;
    axi_arsize  <= 3'd5;
    axi_arburst <= 2'd1;
    axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 1000);
    axi_arvalid <= 1'b0;
    waited = 0;
    while (!(axi_rvalid === 1'b1 && axi_rready === 1'b1) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (axi_rvalid !== 1'b1) begin
      fail($sformatf("no read beat for address %h", address));
      return;
    end
    check("axi_rdata", $isunknown(axi_rdata));
    if (axi_rdata !== expected || axi_rlast !== 1'b1 || axi_rresp !== 2'd0 || axi_rid !== 4'd5) begin
      fail($sformatf("read of %h gave %h resp %b last %b", address, axi_rdata, axi_rresp, axi_rlast));
    end
  endtask

  task automatic consume(logic [7:0] ring, logic [10:0] head);
    int waited;
    @(posedge core_clk);
    cons_data  <= {13'd0, head, ring};
    cons_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cons_ready !== 1'b1 && waited < 1000);
    cons_valid <= 1'b0;
  endtask

  // One message through a handler with a count limit of one, its doorbell,
  // a read of its words and the head return
  task automatic exercise(int port, logic [7:0] handler, int ring);
    logic [WORD_BITS-1:0] word0;
    logic [WORD_BITS-1:0] word1;
    logic [31:0]          entry;
    int                   doorbells_seen;
    int                   waited;
    int                   start;
    int                   address;

    ring_read_expect(0, 16'h0000, 32'h414D_5101);
    ring_read_expect(1 + port, 16'h0000, 32'h414D_5001);

    entry = '0;
    entry[HMAP_RING_LSB +: 6]  = ring[5:0];
    entry[HMAP_PORTS_LSB +: 4] = 4'hF;
    entry[HMAP_LIMIT_LSB +: 7] = 7'd64;
    entry[HMAP_VALID_BIT]      = 1'b1;
    ring_write(0, 16'h000C, {24'd0, handler});
    ring_write(0, 16'h0010, entry);
    ring_write(0, 16'h0100 + 16 * ring, 32'd1);

    word0 = {4{$urandom()}};
    word1 = {4{$urandom()}};
    doorbells_seen = doorbells;
    send_message(port, handler, word0, word1);
    waited = 0;
    while (doorbells == doorbells_seen && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (doorbells == doorbells_seen) begin
      fail($sformatf("no doorbell for the message on port %0d", port));
      return;
    end
    if (last_doorbell[DB_RING_LSB +: 8] !== ring) begin
      fail($sformatf("doorbell %h is not for ring %0d", last_doorbell, ring));
      return;
    end

    start = last_doorbell[DB_START_LSB +: 11];
    address = 16 * (ring * RING_WORDS + start % RING_WORDS);
    read_beat(address[14:0], {word1, word0});
    consume(ring[7:0], 11'(start + 2));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(RESET_LENGTH);
    reset_n = '1;
    released = 1'b1;
    $display("xcheck: %0t every reset released", $realtime);

    wait_core("cons_ready after the first reset", 2000, cons_ready);
    exercise(1, 8'h21, 3);

    // Each reset alone, with time to recover
    for (int index = 0; index < RESETS; index++) begin
      #(200.0);
      pulse_reset(index);
      #(500.0);
    end
    wait_core("cons_ready after the single resets", 2000, cons_ready);
    exercise(2, 8'h42, 5);

    // All together once more
    for (int index = 0; index < RESETS; index++) begin
      if (reset_name[index] != skipped_reset) begin
        reset_n[index] = 1'b0;
      end
    end
    #(RESET_LENGTH);
    reset_n = '1;
    wait_core("cons_ready after the joint reset", 2000, cons_ready);
    exercise(0, 8'h63, 7);

    report();
    $finish;
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT);
    fail($sformatf("run did not end within %0t", RUN_LIMIT));
    report();
    $finish;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // Signals that every run must have sampled
  string required [] = '{
    "db_valid", "db_data", "axi_arready", "axi_rvalid", "axi_rid", "axi_rresp", "axi_rlast", "axi_rdata",
    "cons_ready", "scan_out", "ring_out_valid", "ring_out_data",
    "port0_credit", "port1_credit", "port2_credit", "port3_credit",
    "u_port0.word_valid", "u_port1.word_valid", "u_port2.word_valid", "u_port3.word_valid",
    "u_port0.word_ready", "u_port1.word_ready", "u_port2.word_ready", "u_port3.word_ready",
    "u_port0.word_desc", "u_port1.word_desc", "u_port2.word_desc"
  };

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic void report();
    int total_samples;
    int total_unknowns;
    total_samples = 0;
    total_unknowns = 0;
    $display("xcheck: %s    samples    unknown", pad("signal", 24));
    foreach (samples[name]) begin
      $display("xcheck: %s %10d %10d", pad(name, 24), samples[name], unknowns[name]);
      total_samples += samples[name];
      total_unknowns += unknowns[name];
    end
    foreach (required[index]) begin
      if (!samples.exists(required[index])) begin
        fail($sformatf("%s was never sampled", required[index]));
      end
    end
    $display("xcheck: %0d samples, %0d unknown, %0d other errors, doorbells %0d",
             total_samples, total_unknowns, errors, doorbells);
    if (total_unknowns == 0 && errors == 0) begin
      $display("xcheck: PASS");
    end
    else begin
      $error("xcheck: FAIL");
    end
  endfunction

endmodule
