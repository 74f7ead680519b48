// AXI4-Stream slave and master of the packet path, on clk_fabric
//
// Inbound beats go straight into the inbound FIFO, and outbound beats leave through one output
// register. Both packet-open flags live through a main reset, which only reaches this side as a link
// reset: the rest of a cut inbound packet is then taken and dropped up to its tlast, and a cut
// outbound packet is ended with one aborted beat. A fabric reset clears both flags with the stream
// ends, so it neither drops nor aborts.
module kazbek_fabric_port
  import kazbek_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        fabric_reset,
  input  logic        fabric_link_reset,
  input  logic        fabric_stop_next,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        inbound_write,
  output logic [64:0] inbound_data,
  input  logic        inbound_full_next,

  input  logic        outbound_valid,
  input  logic [64:0] outbound_data,
  output logic        outbound_ready
);

  // inbound
  logic inbound_accept;
  logic inbound_open;
  logic inbound_drop;

  assign inbound_accept = s_axis_tvalid & s_axis_tready;
  assign inbound_write  = inbound_accept & ~inbound_drop;
  assign inbound_data   = {s_axis_tlast, s_axis_tdata};

  always_ff @(posedge clk_fabric) begin
    if (fabric_reset) begin
      s_axis_tready <= 1'b0;
      inbound_open  <= 1'b0;
      inbound_drop  <= 1'b0;
    end else begin
      s_axis_tready <= ~fabric_stop_next & ~inbound_full_next;
      if (fabric_link_reset) begin
        inbound_drop <= inbound_drop | inbound_open;
      end else if (inbound_accept) begin
        inbound_open <= ~s_axis_tlast;
        if (s_axis_tlast) begin
          inbound_drop <= 1'b0;
        end
      end
    end
  end

  // outbound
  logic outbound_free;
  logic outbound_load;
  logic outbound_open;
  logic abort_pending;
  logic abort_load;

  assign outbound_free  = ~m_axis_tvalid | m_axis_tready;
  assign abort_load     = outbound_free & abort_pending;
  assign outbound_ready = outbound_free & ~abort_pending & ~fabric_link_reset;
  assign outbound_load  = outbound_ready & outbound_valid;

  always_ff @(posedge clk_fabric) begin
    if (fabric_reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      outbound_open <= 1'b0;
    end else if (abort_load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= {OP_ABORTED, 56'd0};
      m_axis_tlast  <= 1'b1;
      outbound_open <= 1'b0;
    end else if (outbound_load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= outbound_data[63:0];
      m_axis_tlast  <= outbound_data[64];
      outbound_open <= ~outbound_data[64];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_reset) begin
      abort_pending <= 1'b0;
    end else if (abort_load) begin
      abort_pending <= 1'b0;
    end else if (fabric_link_reset && outbound_open) begin
      abort_pending <= 1'b1;
    end
  end

  // no beat taken while the path behind the port is in reset
  assert property (@(posedge clk_fabric) disable iff (fabric_reset) ((s_axis_tready && fabric_link_reset) !== 1'b1));

endmodule
