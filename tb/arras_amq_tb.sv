// ============================================================================
// arras_amq_tb.sv  Self-checking top-level testbench of arras_amq
// ============================================================================

`timescale 1ns / 1ps

module arras_amq_tb;

  import amq_ref_pkg::*;
  import amq_tb_pkg::*;
  import amq_tb_runs_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Clocks and test inputs start at fixed levels, so that a random start
  // state gives no clock edge before the resets have been asserted
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] port_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [3:0] port_rst_n;

  int  scan_period_ps;
  int  port_phase_ps [NUM_PORTS];
  int  core_phase_ps;
  int  ring_phase_ps;

  bit  clocks_configured = 0;

  function automatic realtime ps(int value);
    return real'(value) / 1000.0;
  endfunction

  initial begin
    core_clk = 1'b0;
    wait (clocks_configured);
    #(ps(core_phase_ps));
    forever begin
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(ps(core_period_ps / 2));
      core_clk = 1'b0;
      #(ps(core_period_ps - core_period_ps / 2));
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_configured);
    #(ps(ring_phase_ps));
    forever begin
      ring_rise_time = $realtime;
      ring_clk = 1'b1;
      #(ps(ring_period_ps / 2));
      ring_clk = 1'b0;
      #(ps(ring_period_ps - ring_period_ps / 2));
    end
  end

  // The scan clock runs in every run; test_mode keeps it away from the flops
  // except in the capture step of the resets run
  initial begin
    scan_clk = 1'b0;
    wait (clocks_configured);
    forever begin
      #(ps(scan_period_ps / 2));
      scan_clk = ~scan_clk;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_clock
    logic clock = 1'b0;

    initial begin
      clock = 1'b0;
      port_rise_time[p] = 0.0;
      wait (clocks_configured);
      #(ps(port_phase_ps[p]));
      forever begin
        port_rise_time[p] = $realtime;
        clock = 1'b1;
        #(ps(port_period_ps[p] / 2));
        clock = 1'b0;
        #(ps(port_period_ps[p] - port_period_ps[p] / 2));
      end
    end

    assign port_clk[p] = clock;
  end

  always @(posedge core_clk)
    core_cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         scan_en = 1'b0;
  logic         test_mode;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  logic [255:0] tdata [NUM_PORTS];
  logic [31:0]  tkeep [NUM_PORTS];
  logic [3:0]   tlast;
  logic [3:0]   tvalid;
  logic [3:0]   credit;

  logic         db_valid;
  logic [63:0]  db_data;
  logic         db_ready;

  logic [3:0]   axi_arid;
  logic [14:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;

  logic         cons_valid;
  logic [31:0]  cons_data;
  logic         cons_ready;

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

`ifdef AMQ_RINGS
  arras_amq #(
    .NUM_RINGS (`AMQ_RINGS)
  ) dut (
`else
  arras_amq dut (
`endif
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .port_clk0         (port_clk[0]),
    .port_clk1         (port_clk[1]),
    .port_clk2         (port_clk[2]),
    .port_clk3         (port_clk[3]),
    .port_rst_n0       (port_rst_n[0]),
    .port_rst_n1       (port_rst_n[1]),
    .port_rst_n2       (port_rst_n[2]),
    .port_rst_n3       (port_rst_n[3]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .port0_axis_tdata  (tdata[0]),
    .port0_axis_tkeep  (tkeep[0]),
    .port0_axis_tlast  (tlast[0]),
    .port0_axis_tvalid (tvalid[0]),
    .port0_credit      (credit[0]),
    .port1_axis_tdata  (tdata[1]),
    .port1_axis_tkeep  (tkeep[1]),
    .port1_axis_tlast  (tlast[1]),
    .port1_axis_tvalid (tvalid[1]),
    .port1_credit      (credit[1]),
    .port2_axis_tdata  (tdata[2]),
    .port2_axis_tkeep  (tkeep[2]),
    .port2_axis_tlast  (tlast[2]),
    .port2_axis_tvalid (tvalid[2]),
    .port2_credit      (credit[2]),
    .port3_axis_tdata  (tdata[3]),
    .port3_axis_tkeep  (tkeep[3]),
    .port3_axis_tlast  (tlast[3]),
    .port3_axis_tvalid (tvalid[3]),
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
    .axi_rready        (axi_rready),
    .axi_arready       (axi_arready),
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
  // Output timing
  // ==========================================================================

  // Every output comes from a flop on the rising edge of its own clock, so in
  // this zero-delay simulation it changes only at that edge. A change half a
  // cycle later would already miss its output budget. Test mode runs every
  // flop on scan_clk and is left out.
  always @(db_valid or db_data or axi_arready or axi_rid or axi_rdata or axi_rresp or axi_rlast or axi_rvalid or
           cons_ready)
    if (!test_mode_drive && $realtime != core_rise_time)
      fail("a core_clk output changed away from the rising edge of core_clk");

  always @(ring_out_valid or ring_out_data)
    if (!test_mode_drive && $realtime != ring_rise_time)
      fail("a ring_clk output changed away from the rising edge of ring_clk");

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_credit_timing
    always @(credit[p])
      if (!test_mode_drive && $realtime != port_rise_time[p])
        fail($sformatf("port %0d credit changed away from the rising edge of its port clock", p));
  end

  // ==========================================================================
  // Agents
  // ==========================================================================

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_mac
    amq_tb_mac #(
      .PORT (p)
    ) mac (
      .port_clk    (port_clk[p]),
      .port_rst_n  (port_rst_n[p]),
      .axis_credit (credit[p]),
      .axis_tdata  (tdata[p]),
      .axis_tkeep  (tkeep[p]),
      .axis_tlast  (tlast[p]),
      .axis_tvalid (tvalid[p])
    );
  end

  amq_tb_core cores (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .db_valid    (db_valid),
    .db_data     (db_data),
    .db_ready    (db_ready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_rready  (axi_rready),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .cons_valid  (cons_valid),
    .cons_data   (cons_data),
    .cons_ready  (cons_ready)
  );

  amq_tb_ring_host host (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Reset drives and clock edges for the runs
  // ==========================================================================

  assign core_rst_n = core_reset_drive;
  assign ring_rst_n = ring_reset_drive;
  assign test_mode  = test_mode_drive;
  assign port_rst_n = port_reset_drive;

  always @(negedge core_clk) begin
    core_falls++;
    -> core_tick;
  end

  always @(negedge ring_clk) begin
    ring_falls++;
    -> ring_tick;
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_tick
    always @(negedge port_clk[p]) begin
      port_falls[p]++;
      -> port_tick[p];
    end
  end

  // ==========================================================================
  // Handler map enable
  // ==========================================================================

  always @(negedge core_rst_n)
    hmap_check.core_reset_asserted();

  always @(posedge core_rst_n)
    hmap_check.core_reset_released(test_mode_drive);

  always @(negedge core_clk)
    hmap_check.process();

  // ==========================================================================
  // Run selection
  // ==========================================================================

  amq_tb_runs runs;
  string      test_name;
  real        period_ns;
  int         seed;
  int         watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed));
    runs = new();

    core_period_ps = 1111;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    ring_period_ps = 10000;
    scan_period_ps = 10000;
    core_phase_ps = 230;
    ring_phase_ps = 4100;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_period_ps[p] = (test_name == "saturate") ? 1250 : 5120;
      port_phase_ps[p] = 370 + p * port_period_ps[p] * 2 / 7;
      mac_gap_percent[p] = 0;
      force_overrun[p] = 0;
      overrun_beats[p] = 0;
    end
    for (int r = 0; r < NUM_RINGS; r++) begin
      hold_head[r] = 0;
      read_one_in[r] = 1;
    end

    check(crc32_self_test(), "reference CRC-32 fails its known answer");
    check(NUM_RINGS >= MIN_RINGS && NUM_RINGS <= MAX_RINGS,
          $sformatf("ring count %0d is outside %0d to %0d", NUM_RINGS, MIN_RINGS, MAX_RINGS));
    watchdog_us = 400;

    // Every reset falls before the first clock edge, so the synchronizers
    // assert at once from any start state
    #0.05;
    core_reset_drive = 1'b0;
    ring_reset_drive = 1'b0;
    port_reset_drive = 4'b0000;
    core_in_reset = 1;
    #0.05;
    clocks_configured = 1;

    case (test_name)
      "workload":  runs.run_workload();
      "saturate":  runs.run_saturate();
      "errors":    runs.run_errors();
      "ring_full": runs.run_ring_full();
      "regs":      runs.run_regs();
      "axi":       runs.run_axi();
      "seals":     runs.run_seals();
      "resets":    runs.run_resets();
      "reset_min": runs.run_reset_min();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase
    runs.finish_run(test_name);
  end

  // Watchdog in simulated time
  initial begin
    wait (clocks_configured);
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
    runs.finish_run(test_name);
  end

endmodule
