// ============================================================================
// amq_tb_mac.sv  Credit-driven port MAC of the testbench
// ============================================================================

`timescale 1ns / 1ps

module amq_tb_mac #(
  parameter int PORT = 0
) (
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         axis_credit,
  output logic [255:0] axis_tdata,
  output logic [31:0]  axis_tkeep,
  output logic         axis_tlast,
  output logic         axis_tvalid
);

  import amq_ref_pkg::*;
  import amq_tb_pkg::*;

  int          credits;
  int          pulses_since_release;
  int          core_reset_cycles;
  bit          core_reset_after_release;
  int          cycles_in_reset;
  int          cycles_since_release;
  int          gap;
  int          beat_index;
  amq_message  current;
  realtime     release_time;
  int          edges_since_release;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The MAC's credit count shares port_rst_n. Credits may arrive from the
  // sixteenth cycle after release; earlier ones, or any during reset, are
  // errors of the partition.
  function void take_credit();
    if (core_in_reset)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;

    if (!port_rst_n) begin
      credits = 0;
      cycles_since_release = 0;
      pulses_since_release = 0;
      core_reset_after_release = 0;
      cycles_in_reset++;
      if (axis_credit === 1'b1 && cycles_in_reset > 2)
        fail($sformatf("port %0d returned a credit during its reset", PORT));
      return;
    end
    cycles_in_reset = 0;
    if (cycles_since_release < 1000000)
      cycles_since_release++;

    // Credit pulses by port_clk edge since the release, for the release timing
    if (port_rise_time[PORT] > release_time && edges_since_release < 64) begin
      edges_since_release++;
      if (axis_credit === 1'b1)
        credit_edges[PORT].push_back(edges_since_release);
    end

    if (core_in_reset)
      core_reset_after_release = 1;
    if (axis_credit !== 1'b0 && axis_credit !== 1'b1)
      fail($sformatf("port %0d credit is unknown out of reset", PORT));

    // Initial credits: none before the sixteenth cycle, all 16 by the fortieth
    if (cycles_since_release == 42 && !core_reset_after_release)
      check(pulses_since_release >= PORT_CREDITS,
            $sformatf("port %0d returned %0d initial credits within 40 cycles of its reset, expected %0d", PORT,
                      pulses_since_release, PORT_CREDITS));
    if (axis_credit !== 1'b1)
      return;
    pulses_since_release++;
    if (cycles_since_release < CREDIT_WAIT)
      fail($sformatf("port %0d returned a credit %0d cycles after its reset, before the MAC's ready time", PORT,
                     cycles_since_release));
    if (core_reset_cycles > 3)
      fail($sformatf("port %0d returned a credit during core reset", PORT));
    credits++;
    if (credits > PORT_CREDITS)
      fail($sformatf("port %0d holds %0d credits, more than %0d", PORT, credits, PORT_CREDITS));
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  function void idle();
    axis_tvalid = 1'b0;
    axis_tlast = rng.chance(50);
    axis_tkeep = 32'(rng.next64());
    axis_tdata = {rng.word(), rng.word()};
  endfunction

  function void send_beat();
    bit last;
    axis_tvalid = 1'b1;
    axis_tdata = current.frame.data[beat_index];
    axis_tkeep = current.frame.keep[beat_index];
    axis_tlast = current.frame.last[beat_index];
    last = (beat_index == current.frame.beats() - 1);
    if (!port_rst_n) begin
      current.in_reset = 1;
    end else if (credits == 0) begin
      current.overrun = 1;
    end else begin
      credits--;
      if (line_window)
        current.window_beats++;
    end
    if (beat_index == 0) begin
      current.first_beat_time = $realtime;
    end
    beat_index++;
    if (last) begin
      current.last_beat_time = $realtime;
      scoreboard.message_sent(current);
      current = null;
    end
  endfunction

  function void step();
    take_credit();

    // A reset of the port also resets the MAC, which abandons its message
    if (!port_rst_n && current != null) begin
      if (!current.ignore_credit)
        current = null;
    end

    if (current == null && send_queue[PORT].size() > 0) begin
      if (port_rst_n || send_queue[PORT][0].ignore_credit) begin
        current = send_queue[PORT].pop_front();
        beat_index = 0;
        gap = current.gap_before;
      end
    end

    mac_credits[PORT] = credits;
    mac_busy[PORT] = (current != null) || (send_queue[PORT].size() > 0);

    if (current == null) begin
      idle();
      return;
    end

    if (gap > 0) begin
      gap--;
      idle();
      return;
    end
    if (mac_gap_percent[PORT] > 0 && rng.chance(mac_gap_percent[PORT])) begin
      idle();
      return;
    end
    if (credits == 0 && force_overrun[PORT] && port_rst_n) begin
      force_overrun[PORT] = 0;
      send_beat();
      mac_busy[PORT] = (current != null) || (send_queue[PORT].size() > 0);
      return;
    end
    if (credits == 0 && overrun_beats[PORT] > 0 && port_rst_n) begin
      overrun_beats[PORT]--;
      send_beat();
      mac_busy[PORT] = (current != null) || (send_queue[PORT].size() > 0);
      return;
    end

    if (credits > 0 || current.ignore_credit) begin
      send_beat();
      mac_busy[PORT] = (current != null) || (send_queue[PORT].size() > 0);
      return;
    end
    idle();
  endfunction

  always @(posedge port_rst_n) begin
    release_time = $realtime;
    edges_since_release = 0;
    credit_edges[PORT].delete();
  end

  initial begin
    release_time = 0.0;
    edges_since_release = 64;
    credits = 0;
    pulses_since_release = 0;
    core_reset_cycles = 0;
    core_reset_after_release = 0;
    cycles_in_reset = 0;
    cycles_since_release = 0;
    gap = 0;
    beat_index = 0;
    current = null;
    axis_tvalid = 1'b0;
    axis_tlast = 1'b0;
    axis_tkeep = '0;
    axis_tdata = '0;
    forever begin
      @(negedge port_clk);
      step();
    end
  end

endmodule
