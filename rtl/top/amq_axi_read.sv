// ============================================================================
// amq_axi_read.sv  AXI4 read slave over the payload banks
// ============================================================================

module amq_axi_read
  import amq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      init_done,

  input  logic [3:0]                axi_arid,
  input  logic [14:0]               axi_araddr,
  input  logic [7:0]                axi_arlen,
  input  logic [2:0]                axi_arsize,
  input  logic [1:0]                axi_arburst,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,

  input  logic                      axi_rready,
  output logic [3:0]                axi_rid,
  output logic [BEAT_BITS-1:0]      axi_rdata,
  output logic [1:0]                axi_rresp,
  output logic                      axi_rlast,
  output logic                      axi_rvalid,

  output logic                      read_valid,
  output logic [BEAT_ADDR_BITS-1:0] read_beat,
  input  logic                      read_grant,
  input  logic [BEAT_BITS-1:0]      read_data,

  output logic                      axi_err_pulse
);

  logic                      ar_accept;
  logic                      ar_bad;

  logic                      busy;
  logic                      burst_fixed;
  logic                      burst_error;
  logic [3:0]                burst_id;
  logic [7:0]                remaining;
  logic [BEAT_ADDR_BITS-1:0] beat;

  logic                      two_valid;
  logic                      space;
  logic                      issue;
  logic                      issue_last;

  logic                      flight_valid;
  logic                      flight_last;
  logic                      flight_error;
  logic [3:0]                flight_id;

  logic [BEAT_BITS-1:0]      in_data;

  logic                      load_r;
  logic                      fill_r;
  logic                      skid_any;
  logic                      from_skid;
  logic                      to_skid;
  logic [1:0]                skid_valid;
  logic                      skid_write;
  logic                      skid_read;
  logic [BEAT_BITS-1:0]      skid_data  [2];
  logic                      skid_last  [2];
  logic                      skid_error [2];
  logic [3:0]                skid_id    [2];

  // ==========================================================================
  // Address channel
  // ==========================================================================

  assign ar_accept = axi_arvalid && axi_arready;
  assign ar_bad    = (axi_arsize != AXI_SIZE_BEAT) || axi_arburst[1] || (axi_araddr[4:0] != 5'd0);

  // Ready again in the cycle after the last beat of a burst leaves for the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
    end else if (ar_accept) begin
      axi_arready <= 1'b0;
    end else if (busy) begin
      axi_arready <= issue_last;
    end else begin
      axi_arready <= init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_err_pulse <= 1'b0;
    end else begin
      axi_err_pulse <= ar_accept && ar_bad;
    end
  end

  // ==========================================================================
  // Burst sequencer
  // ==========================================================================

  // The R register and two skid slots cover the beat on the bus and two
  // beats still in flight when rready falls, because the issue decision
  // uses registered state only.
  assign two_valid  = (axi_rvalid && skid_valid[0]) || (axi_rvalid && skid_valid[1]) || (&skid_valid);
  assign space      = !two_valid || (!flight_valid && !(axi_rvalid && (&skid_valid)));
  assign read_valid = busy && space && !burst_error;
  assign read_beat  = beat;
  assign issue      = busy && space && (burst_error || read_grant);
  assign issue_last = issue && (remaining == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (ar_accept) begin
      busy <= 1'b1;
    end else if (issue_last) begin
      busy <= 1'b0;
    end
  end

  // The burst fields follow the bus while axi_arready is high and freeze at
  // the accept, so the late axi_arvalid does not steer these registers.
  always_ff @(posedge clk) begin
    if (axi_arready) begin
      beat        <= axi_araddr[14:5];
      remaining   <= axi_arlen;
      burst_fixed <= !axi_arburst[0];
      burst_error <= ar_bad;
      burst_id    <= axi_arid;
    end else if (issue) begin
      remaining <= remaining - 8'd1;
      if (!burst_fixed) begin
        beat <= beat + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bank read in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_last  <= issue_last;
      flight_error <= burst_error;
      flight_id    <= burst_id;
    end
  end

  assign in_data = flight_error ? '0 : read_data;

  // ==========================================================================
  // R channel register and skid
  // ==========================================================================

  // A beat from the banks is always written into the free skid slot, and the
  // R register loads from the skid or straight from the banks. axi_rready
  // only enables the R register and moves the skid flags, so the late input
  // never selects data.
  assign skid_any  = |skid_valid;
  assign load_r    = !axi_rvalid || axi_rready;
  assign fill_r    = skid_any || flight_valid;
  assign from_skid = load_r && skid_any;
  assign to_skid   = flight_valid && !(load_r && !skid_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (load_r) begin
      axi_rvalid <= fill_r;
    end
  end

  always_ff @(posedge clk) begin
    if (load_r && fill_r) begin
      axi_rdata <= skid_any ? skid_data[skid_read] : in_data;
    end
  end

  // Status fields reset so that the R channel is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rlast <= 1'b0;
      axi_rresp <= AXI_RESP_OKAY;
      axi_rid   <= 4'd0;
    end else if (load_r && fill_r) begin
      axi_rlast <= skid_any ? skid_last[skid_read] : flight_last;
      axi_rresp <= (skid_any ? skid_error[skid_read] : flight_error) ? AXI_RESP_SLVERR : AXI_RESP_OKAY;
      axi_rid   <= skid_any ? skid_id[skid_read] : flight_id;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid) begin
      skid_data[skid_write]  <= in_data;
      skid_last[skid_write]  <= flight_last;
      skid_error[skid_write] <= flight_error;
      skid_id[skid_write]    <= flight_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      if (to_skid) begin
        skid_write <= !skid_write;
      end
      if (from_skid) begin
        skid_read <= !skid_read;
      end
      skid_valid <= (skid_valid & ~(from_skid ? (2'b01 << skid_read) : 2'b00)) | (to_skid ? (2'b01 << skid_write) : 2'b00);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) axi_arready |-> !busy)
    else $error("address accepted during a burst");

  assert property (@(posedge clk) disable iff (!rst_n) ar_accept |=> busy && (remaining == $past(axi_arlen)))
    else $error("burst length not loaded");

  assert property (@(posedge clk) disable iff (!rst_n) issue && !issue_last |=> busy && (remaining == $past(remaining) - 8'd1))
    else $error("burst ended before its last beat");

  assert property (@(posedge clk) disable iff (!rst_n) issue_last |=> !busy)
    else $error("burst continued after its last beat");

  assert property (@(posedge clk) disable iff (!rst_n) flight_valid |-> !skid_valid[skid_write])
    else $error("beat from the banks overwrote a waiting beat");

  assert property (@(posedge clk) disable iff (!rst_n) !axi_rvalid |-> !skid_any)
    else $error("skid holds a beat while the R channel is idle");

  assert property (@(posedge clk) disable iff (!rst_n) axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rlast) && $stable(axi_rresp) && $stable(axi_rid))
    else $error("R channel changed while stalled");

endmodule
