// Activity of each unit in a bench run, for the register gating table
//
// Bound into the testbench, so the locked bench stays as it is. A unit counts as active in a cycle of
// its clock when the enable that gates (or would gate) its registers is high; for the lane data path
// that is the lane being enabled or a word being compared. Lane units add up over every lane. Cycles
// count from the first release of each domain's reset. One line a unit is printed at the end.
module kazbek_gating_probe;

  localparam int LANES = 8;

  typedef enum int {
    TOP,
    RESET_CONTROL,
    FABRIC_PORT,
    INBOUND_WRITE,
    INBOUND_READ,
    OUTBOUND_WRITE,
    OUTBOUND_READ,
    PARSER,
    PARSER_GLOBALS,
    READ_ENGINE,
    ARBITER,
    FIT_ENGINE,
    LANE_STATUS,
    FRONT,
    SYNC_MONITOR,
    COUNTERS,
    SNAPSHOTS,
    SEQUENCER,
    SEQUENCER_SPOILED,
    ACCUMULATOR,
    ACCUMULATOR_DWELL,
    STOP_READ,
    STOP_REQUEST,
    UNITS
  } unit_t;

  string  names [UNITS];
  string  enables [UNITS];
  bit     fabric_side [UNITS];
  longint active [UNITS];
  longint main_cycles;
  longint fabric_cycles;
  bit     main_on;
  bit     fabric_on;

  initial begin
    names[TOP]               = "(top)";
    enables[TOP]             = "main_reset";
    names[RESET_CONTROL]     = "u_reset_control";
    enables[RESET_CONTROL]   = "main_reset | main_link_reset";
    names[FABRIC_PORT]       = "u_fabric_port";
    enables[FABRIC_PORT]     = "beat taken | m_axis_tvalid";
    names[INBOUND_WRITE]     = "u_inbound_fifo (write side)";
    enables[INBOUND_WRITE]   = "write_take";
    names[INBOUND_READ]      = "u_inbound_fifo (read side)";
    enables[INBOUND_READ]    = "read_load";
    names[OUTBOUND_WRITE]    = "u_outbound_fifo (write side)";
    enables[OUTBOUND_WRITE]  = "write_take";
    names[OUTBOUND_READ]     = "u_outbound_fifo (read side)";
    enables[OUTBOUND_READ]   = "read_load";
    names[PARSER]            = "u_packet_parser";
    enables[PARSER]          = "link_reset | state != HEADER | take | table_write | fit_start";
    names[PARSER_GLOBALS]    = "u_packet_parser (global registers)";
    enables[PARSER_GLOBALS]  = "main_reset | global write | command accepted";
    names[READ_ENGINE]       = "u_read_engine";
    enables[READ_ENGINE]     = "link_reset | state != IDLE | job_valid | buffer_valid";
    names[ARBITER]           = "u_lane_bus_arbiter";
    enables[ARBITER]         = "request accepted | response merged";
    names[FIT_ENGINE]        = "u_fit_engine";
    enables[FIT_ENGINE]      = "start | busy | solver, divider or multiplier busy | job or contour word held";
    names[LANE_STATUS]       = "g_lane[*].u_lane";
    enables[LANE_STATUS]     = "a status flop changes";
    names[FRONT]             = "g_lane[*].u_lane.u_front (input stage to detectors)";
    enables[FRONT]           = "front gate open (lane enabled | rst)";
    names[SYNC_MONITOR]      = "g_lane[*].u_lane.u_front.u_sync_monitor";
    enables[SYNC_MONITOR]    = "lane enabled";
    names[COUNTERS]          = "g_lane[*].u_lane.u_front.u_counters";
    enables[COUNTERS]        = "word_compared";
    names[SNAPSHOTS]         = "g_lane[*].u_lane.u_front.u_counters (snapshots)";
    enables[SNAPSHOTS]       = "snapshot | rst";
    names[SEQUENCER]         = "g_lane[*].u_lane.u_sequencer";
    enables[SEQUENCER]       = "sweep_active";
    names[SEQUENCER_SPOILED] = "g_lane[*].u_lane.u_sequencer (rewind point)";
    enables[SEQUENCER_SPOILED] = "rst | tag_dwell & tag_last";
    names[ACCUMULATOR]       = "g_lane[*].u_lane.u_accumulator";
    enables[ACCUMULATOR]     = "tag_dwell";
    names[ACCUMULATOR_DWELL] = "g_lane[*].u_lane.u_accumulator (dwell end to bin add)";
    enables[ACCUMULATOR_DWELL] = "rst | dwell_end | read_stage | add_stage";
    names[STOP_READ]         = "g_lane[*].u_lane.u_stop (read register)";
    enables[STOP_READ]       = "select_valid";
    names[STOP_REQUEST]      = "g_lane[*].u_lane.u_stop (request and response path)";
    enables[STOP_REQUEST]    = "request_out.valid | response_out.valid";
    foreach (active[unit]) begin
      active[unit] = 0;
      fabric_side[unit] = 0;
    end
    fabric_side[FABRIC_PORT]    = 1;
    fabric_side[INBOUND_WRITE]  = 1;
    fabric_side[OUTBOUND_READ]  = 1;
    main_cycles = 0;
    fabric_cycles = 0;
    main_on = 0;
    fabric_on = 0;
  end

  // middle units, clk_main
  always @(posedge kazbek_ed_tb.dut.clk_main) begin
    if (!main_on && kazbek_ed_tb.dut.main_reset === 1'b0 && kazbek_ed_tb.dut.main_link_reset === 1'b0) begin
      main_on = 1;
    end
    if (main_on) begin
      main_cycles++;
      active[TOP]            += (kazbek_ed_tb.dut.main_reset === 1'b1);
      active[RESET_CONTROL]  += (kazbek_ed_tb.dut.main_reset === 1'b1) || (kazbek_ed_tb.dut.main_link_reset === 1'b1);
      active[INBOUND_READ]   += (kazbek_ed_tb.dut.u_inbound_fifo.read_load === 1'b1);
      active[OUTBOUND_WRITE] += (kazbek_ed_tb.dut.u_outbound_fifo.write_take === 1'b1);
      active[PARSER]         += (kazbek_ed_tb.dut.u_packet_parser.link_reset === 1'b1)
                             || (kazbek_ed_tb.dut.u_packet_parser.state !== 0)
                             || (kazbek_ed_tb.dut.u_packet_parser.take === 1'b1)
                             || (kazbek_ed_tb.dut.u_packet_parser.table_write === 1'b1)
                             || (kazbek_ed_tb.dut.u_packet_parser.fit_start === 1'b1);
      active[PARSER_GLOBALS] += (kazbek_ed_tb.dut.u_packet_parser.main_reset === 1'b1)
                             || (kazbek_ed_tb.dut.u_packet_parser.command_accept === 1'b1)
                             || ((kazbek_ed_tb.dut.u_packet_parser.state == 4)
                                 && (kazbek_ed_tb.dut.u_packet_parser.config_last === 1'b1)
                                 && (kazbek_ed_tb.dut.u_packet_parser.decode_error == 0)
                                 && (kazbek_ed_tb.dut.u_packet_parser.target == kazbek_pkg::TARGET_GLOBAL));
      active[READ_ENGINE]    += (kazbek_ed_tb.dut.u_read_engine.link_reset === 1'b1)
                             || (kazbek_ed_tb.dut.u_read_engine.state !== 0)
                             || (kazbek_ed_tb.dut.u_read_engine.job_valid === 1'b1)
                             || (kazbek_ed_tb.dut.u_read_engine.buffer_valid === 1'b1);
      active[ARBITER]        += (kazbek_ed_tb.dut.u_lane_bus_arbiter.accept === 1'b1)
                             || (kazbek_ed_tb.dut.u_lane_bus_arbiter.merged.valid === 1'b1);
      active[FIT_ENGINE]     += (kazbek_ed_tb.dut.u_fit_engine.start === 1'b1)
                             || (kazbek_ed_tb.dut.u_fit_engine.busy === 1'b1)
                             || (kazbek_ed_tb.dut.u_fit_engine.solve_state !== 0)
                             || (kazbek_ed_tb.dut.u_fit_engine.back_state !== 0)
                             || (kazbek_ed_tb.dut.u_fit_engine.mul_busy === 1'b1)
                             || (kazbek_ed_tb.dut.u_fit_engine.div_busy === 1'b1)
                             || (kazbek_ed_tb.dut.u_fit_engine.job_valid === 1'b1)
                             || (kazbek_ed_tb.dut.u_fit_engine.holding_valid === 1'b1);
    end
  end

  // fabric side
  always @(posedge kazbek_ed_tb.dut.clk_fabric) begin
    if (!fabric_on && kazbek_ed_tb.dut.fabric_reset === 1'b0 && kazbek_ed_tb.dut.fabric_link_reset === 1'b0) begin
      fabric_on = 1;
    end
    if (fabric_on) begin
      fabric_cycles++;
      active[FABRIC_PORT]   += (kazbek_ed_tb.dut.u_fabric_port.inbound_accept === 1'b1)
                            || (kazbek_ed_tb.dut.m_axis_tvalid === 1'b1);
      active[INBOUND_WRITE] += (kazbek_ed_tb.dut.u_inbound_fifo.write_take === 1'b1);
      active[OUTBOUND_READ] += (kazbek_ed_tb.dut.u_outbound_fifo.read_load === 1'b1);
    end
  end

  // lanes
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [3:0] status_last;

    always @(posedge kazbek_ed_tb.dut.clk_main) begin
      if (main_on) begin
        active[LANE_STATUS]       += ({kazbek_ed_tb.dut.g_lane[n].u_lane.status_locked,
                                       kazbek_ed_tb.dut.g_lane[n].u_lane.status_enabled,
                                       kazbek_ed_tb.dut.g_lane[n].u_lane.status_sweep_active,
                                       kazbek_ed_tb.dut.g_lane[n].u_lane.status_sweep_done} !== status_last);
        active[FRONT]             += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_front.enable === 1'b1)
                                  || (kazbek_ed_tb.dut.g_lane[n].u_lane.rst === 1'b1);
        active[SYNC_MONITOR]      += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_front.enable === 1'b1);
        active[COUNTERS]          += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_front.word_compared === 1'b1);
        active[SNAPSHOTS]         += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_front.snapshot === 1'b1)
                                  || (kazbek_ed_tb.dut.g_lane[n].u_lane.rst === 1'b1);
        active[SEQUENCER]         += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_sequencer.sweep_active === 1'b1);
        active[SEQUENCER_SPOILED] += (kazbek_ed_tb.dut.g_lane[n].u_lane.rst === 1'b1)
                                  || (kazbek_ed_tb.dut.g_lane[n].u_lane.u_sequencer.tag_dwell === 1'b1
                                      && kazbek_ed_tb.dut.g_lane[n].u_lane.u_sequencer.tag_last === 1'b1);
        active[ACCUMULATOR]       += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_accumulator.tag_dwell === 1'b1);
        active[ACCUMULATOR_DWELL] += (kazbek_ed_tb.dut.g_lane[n].u_lane.rst === 1'b1)
                                  || (kazbek_ed_tb.dut.g_lane[n].u_lane.u_accumulator.dwell_end === 1'b1)
                                  || (kazbek_ed_tb.dut.g_lane[n].u_lane.u_accumulator.read_stage === 1'b1)
                                  || (kazbek_ed_tb.dut.g_lane[n].u_lane.u_accumulator.add_stage === 1'b1);
        active[STOP_READ]         += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_stop.select_valid === 1'b1);
        active[STOP_REQUEST]      += (kazbek_ed_tb.dut.g_lane[n].u_lane.u_stop.request_out.valid === 1'b1)
                                  || (kazbek_ed_tb.dut.g_lane[n].u_lane.u_stop.response_out.valid === 1'b1);
      end
      status_last <= {kazbek_ed_tb.dut.g_lane[n].u_lane.status_locked,
                      kazbek_ed_tb.dut.g_lane[n].u_lane.status_enabled,
                      kazbek_ed_tb.dut.g_lane[n].u_lane.status_sweep_active,
                      kazbek_ed_tb.dut.g_lane[n].u_lane.status_sweep_done};
    end
  end

  final begin
    for (int unit = 0; unit < UNITS; unit++) begin
      longint cycles;
      cycles = fabric_side[unit] ? fabric_cycles : main_cycles;
      if (unit >= LANE_STATUS) begin
        cycles *= LANES;
      end
      $display("gating: %s | %s | %0d of %0d cycles | %0.2f %% | %s", names[unit],
               fabric_side[unit] ? "clk_fabric" : "clk_main", active[unit], cycles,
               cycles == 0 ? 0.0 : 100.0 * active[unit] / cycles, enables[unit]);
    end
  end

endmodule

bind kazbek_ed_tb kazbek_gating_probe u_gating_probe ();
