// ============================================================================
// amq_tb_core.sv  Handler cores: doorbells, AXI4 reads, head returns
// ============================================================================

`timescale 1ns / 1ps

module amq_tb_core (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         db_valid,
  input  logic [63:0]  db_data,
  output logic         db_ready,

  output logic [3:0]   axi_arid,
  output logic [14:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  output logic         axi_rready,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,

  output logic         cons_valid,
  output logic [31:0]  cons_data,
  input  logic         cons_ready
);

  import amq_ref_pkg::*;
  import amq_tb_pkg::*;

  int           cycles_in_reset;
  bit           address_taken;
  bit           head_return_taken;
  bit           previous_db_stall;
  logic [63:0]  previous_db_data;
  bit           previous_r_stall;
  logic [255:0] previous_rdata;
  bit           beat_follows;
  int           first_beat_wait;
  int           rready_phase;
  realtime      release_time;
  int           edges_since_release;

  // Outputs must be idle from the first edge after the reset is asserted
  function void check_idle_in_reset();
    if (cycles_in_reset < 2)
      return;
    if (db_valid !== 1'b0)
      fail("db_valid is not low during core reset");
    if (axi_arready !== 1'b0)
      fail("axi_arready is not low during core reset");
    if (axi_rvalid !== 1'b0)
      fail("axi_rvalid is not low during core reset");
    if (cons_ready !== 1'b0)
      fail("cons_ready is not low during core reset");
  endfunction

  // Inputs change at the falling edge and are judged with the outputs just
  // after it, so a transfer seen here takes place at the next rising edge.
  task automatic cycle();
    @(negedge core_clk);
    core_ready = (cons_ready === 1'b1) && (axi_arready === 1'b1);

    if (!core_rst_n) begin
      cycles_in_reset++;
      if (cycles_in_reset == 1) begin
        core_agent.reset();
        cons_valid = 1'b0;
        axi_arvalid = 1'b0;
        address_taken = 0;
        head_return_taken = 0;
        previous_db_stall = 0;
        previous_r_stall = 0;
        beat_follows = 0;
        first_beat_wait = 0;
      end
      check_idle_in_reset();
      db_ready = rng.chance(50);
      axi_rready = rng.chance(50);
      return;
    end
    cycles_in_reset = 0;

    // First edges since the release with cons_ready and axi_arready high
    if (core_rise_time > release_time && edges_since_release < 1000) begin
      edges_since_release++;
      if (cons_ready === 1'b1 && cons_ready_edge == 0)
        cons_ready_edge = edges_since_release;
      if (axi_arready === 1'b1 && arready_edge == 0)
        arready_edge = edges_since_release;
    end

    // Valids taken at the last rising edge fall now
    if (address_taken)
      axi_arvalid = 1'b0;
    if (head_return_taken)
      cons_valid = 1'b0;
    address_taken = 0;
    head_return_taken = 0;

    // Drive
    db_ready = !db_hold && rng.chance(db_ready_percent);
    if (rready_period > 0) begin
      axi_rready = (rready_phase % rready_period) >= rready_stall;
      rready_phase++;
    end else begin
      axi_rready = rng.chance(rready_percent);
    end
    if (core_agent.address_phase == null && core_agent.read_queue.size() > 0) begin
      core_agent.address_phase = core_agent.read_queue.pop_front();
      axi_arvalid = 1'b1;
      axi_arid = core_agent.address_phase.id;
      axi_araddr = core_agent.address_phase.address;
      axi_arlen = 8'(core_agent.address_phase.length);
      axi_arsize = 3'(core_agent.address_phase.size);
      axi_arburst = 2'(core_agent.address_phase.burst);
    end
    if (!cons_valid)
      cons_valid = core_agent.choose_head_return(cons_data);

    #0.001;

    // A reset asserted since the falling edge acts at the next rising edge,
    // which then transfers nothing
    if (!core_rst_n)
      return;

    // Read data rate. Without commits to contend for the banks, the first
    // beat rises at the second edge after the address handshake and each
    // later beat follows the transfer of the one before in the next cycle.
    if (first_beat_wait > 0) begin
      first_beat_wait--;
      if (first_beat_wait == 0 && axi_rate_check && axi_rvalid !== 1'b1)
        fail("first R beat not valid at the second edge after its address");
    end
    if (beat_follows && axi_rate_check && axi_rvalid !== 1'b1)
      fail("R beat missing in the cycle after a transfer inside its burst");

    // Doorbell
    if (previous_db_stall && (db_valid !== 1'b1 || db_data !== previous_db_data))
      fail("doorbell changed while db_ready was low");
    if (db_valid === 1'b1 && db_ready)
      core_agent.doorbell_taken(db_data);
    previous_db_stall = (db_valid === 1'b1) && !db_ready;
    previous_db_data = db_data;

    // Read address
    if (axi_arvalid && axi_arready === 1'b1) begin
      if (core_agent.in_flight.size() == 0 && axi_rvalid !== 1'b1)
        first_beat_wait = 3;
      core_agent.in_flight.push_back(core_agent.address_phase);
      core_agent.address_phase = null;
      address_taken = 1;
    end

    // Read data
    if (previous_r_stall && (axi_rvalid !== 1'b1 || axi_rdata !== previous_rdata))
      fail("R beat changed while axi_rready was low");
    if (axi_rvalid === 1'b1 && axi_rready)
      core_agent.beat_taken(axi_rid, axi_rdata, axi_rresp, axi_rlast);
    beat_follows = (axi_rvalid === 1'b1) && axi_rready && (axi_rlast !== 1'b1);
    previous_r_stall = (axi_rvalid === 1'b1) && !axi_rready;
    previous_rdata = axi_rdata;

    // Head return
    if (cons_valid && cons_ready === 1'b1) begin
      core_agent.head_taken(cons_data);
      head_return_taken = 1;
    end

    core_agent.resolve_batches();
    core_agent.cons_busy = cons_valid && !head_return_taken;
  endtask

  always @(posedge core_rst_n) begin
    release_time = $realtime;
    edges_since_release = 0;
    cons_ready_edge = 0;
    arready_edge = 0;
  end

  initial begin
    release_time = 0.0;
    edges_since_release = 1000;
    db_ready = 1'b0;
    axi_arvalid = 1'b0;
    axi_arid = '0;
    axi_araddr = '0;
    axi_arlen = '0;
    axi_arsize = '0;
    axi_arburst = '0;
    axi_rready = 1'b0;
    cons_valid = 1'b0;
    cons_data = '0;
    cycles_in_reset = 0;
    address_taken = 0;
    head_return_taken = 0;
    previous_db_stall = 0;
    previous_db_data = '0;
    previous_r_stall = 0;
    previous_rdata = '0;
    beat_follows = 0;
    first_beat_wait = 0;
    rready_phase = 0;
    forever
      cycle();
  end

endmodule
