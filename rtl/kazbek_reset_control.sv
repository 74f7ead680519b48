// Reset synchronizers, delayed main core reset and the link reset handshake
//
// Both reset pins are synchronized into clk_fabric and the main pin into clk_main. The main core reset follows the
// synchronized pin by 16 cycles, so the fabric side has long closed s_axis_tready before any main
// logic is reset. Either reset then runs a link reset on both sides of the packet FIFOs: the main
// side holds its own for at least 8 cycles after its cause ends and until it has seen the fabric
// side in link reset, and the fabric side holds its own until it has seen the main side enter and
// leave. The main core reset and the main link reset never wait for clk_fabric to assert.
module kazbek_reset_control (
  input  logic clk_main,
  input  logic clk_fabric,
  input  logic rst_main_n,
  input  logic rst_fabric_n,

  output logic main_reset,
  output logic main_link_reset,

  output logic fabric_reset,
  output logic fabric_link_reset,
  output logic fabric_stop_next
);

  // main pin and fabric state into clk_main
  // The main side follows the fabric reset register rather than the fabric pin, so it never
  // enters link reset before the fabric side has closed s_axis_tready.
  logic main_pin_main_n;
  logic fabric_reset_seen;
  logic fabric_link_seen;

  kazbek_synchronizer u_main_pin_main (
    .clk (clk_main),
    .rst (1'b0),
    .d   (rst_main_n),
    .q   (main_pin_main_n)
  );

  kazbek_synchronizer #(
    .WIDTH (2)
  ) u_fabric_state_main (
    .clk (clk_main),
    .rst (1'b0),
    .d   ({fabric_reset, fabric_link_reset}),
    .q   ({fabric_reset_seen, fabric_link_seen})
  );

  // delayed core reset
  // A shift register rather than a counter keeps the reset as long as the pin was low.
  logic [14:0] main_delay;

  always_ff @(posedge clk_main) begin
    main_delay <= {main_delay[13:0], ~main_pin_main_n};
    main_reset <= main_delay[14];
  end

  // main link reset
  logic       main_trigger;
  logic       main_pending;
  logic       main_link_next;
  logic [2:0] main_hold_count;
  logic       main_hold_done;
  logic       fabric_entered;

  // A main reset still in the delay line keeps a link reset from ending, so that the fabric side never
  // sees a gap between the link reset it is in and the one that this reset will start.
  assign main_trigger   = main_delay[14] | fabric_reset_seen;
  assign main_pending   = ~main_pin_main_n | (|main_delay[13:0]);
  assign main_hold_done = (main_hold_count == 3'd7);
  assign main_link_next = main_trigger | (main_link_reset & (main_pending | ~(fabric_entered & main_hold_done)));

  always_ff @(posedge clk_main) begin
    main_link_reset <= main_link_next;
    fabric_entered  <= main_link_next & (fabric_entered | fabric_link_seen);

    if (main_trigger) begin
      main_hold_count <= '0;
    end else if (!main_hold_done) begin
      main_hold_count <= main_hold_count + 3'd1;
    end
  end

  // pins and main link state into clk_fabric
  logic main_pin_fabric_n;
  logic fabric_pin_fabric_n;
  logic main_link_seen;

  kazbek_synchronizer #(
    .WIDTH (2)
  ) u_pins_fabric (
    .clk (clk_fabric),
    .rst (1'b0),
    .d   ({rst_main_n, rst_fabric_n}),
    .q   ({main_pin_fabric_n, fabric_pin_fabric_n})
  );

  kazbek_synchronizer u_main_link_fabric (
    .clk (clk_fabric),
    .rst (1'b0),
    .d   (main_link_reset),
    .q   (main_link_seen)
  );

  // fabric link reset
  // The port stays stopped from the moment the main pin is seen low, but the fabric pointers are
  // only reset once the main side is in link reset, because the main side still reads them until then.
  // A main link reset seen while either pin is low may belong to an earlier reset, so only one seen
  // after both pins are high counts as entered.
  logic fabric_reset_next;
  logic reset_cause;
  logic main_wait;
  logic main_entered;
  logic main_cycle_done;
  logic fabric_link_next;

  assign fabric_reset_next = ~fabric_pin_fabric_n;
  assign reset_cause       = fabric_reset_next | ~main_pin_fabric_n;
  assign main_cycle_done   = main_entered & ~main_link_seen;
  assign fabric_stop_next  = reset_cause | main_link_seen | (main_wait & ~main_cycle_done);
  assign fabric_link_next  = fabric_reset_next | main_link_seen | (fabric_link_reset & ~main_cycle_done);

  always_ff @(posedge clk_fabric) begin
    fabric_reset      <= fabric_reset_next;
    fabric_link_reset <= fabric_link_next;
    main_wait         <= fabric_stop_next;
    main_entered      <= fabric_stop_next & ~reset_cause & (main_entered | main_link_seen);
  end

endmodule
