// Lane-bus arbiter of the parser, the read engine and the fit engine
//
// One master at a time owns the bus, granted round robin and held while its bus_request is high.
// Its requests go through one register into the west chain (lanes below LANES/2), the east chain or
// both for a broadcast, with at most STOP_DEPTH answered requests outstanding. The responses of
// both chains are merged through one register and go to the owner. The grant only moves once every
// response is back, so a master that drops its request early (a link reset) still has its answers
// drained before the next master starts.
module kazbek_lane_bus_arbiter
  import kazbek_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [2:0]           bus_request,
  output logic [2:0]           bus_grant,
  input  lane_request_t [2:0]  requests,
  output logic [2:0]           request_ready,
  output lane_response_t [2:0] responses,

  output lane_request_t        west_request,
  output lane_request_t        east_request,
  input  lane_response_t       west_response,
  input  lane_response_t       east_response
);

  localparam int WEST_LANES = LANES / 2;

  // outstanding count
  logic [2:0]     outstanding;
  logic           room;
  logic           accept;
  lane_request_t  selected;
  lane_response_t merged;

  assign room = (outstanding < 3'(STOP_DEPTH));

  always_comb begin
    selected = '0;
    for (int m = 0; m < 3; m++) begin
      if (bus_grant[m]) begin
        selected = requests[m];
      end
    end
  end

  assign accept        = selected.valid & room;
  assign request_ready = bus_grant & {3{room}};

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'd0, accept & ~selected.broadcast} - {2'd0, merged.valid};
    end
  end

  // round robin grant
  logic       release_bus;
  logic [1:0] last_owner;
  logic [2:0] pick;

  assign release_bus = ((bus_grant & bus_request) == 3'b000) & (outstanding == 3'd0);

  always_comb begin
    pick = '0;
    case (last_owner)
      2'd0: begin
        if (bus_request[1]) pick = 3'b010;
        else if (bus_request[2]) pick = 3'b100;
        else if (bus_request[0]) pick = 3'b001;
      end
      2'd1: begin
        if (bus_request[2]) pick = 3'b100;
        else if (bus_request[0]) pick = 3'b001;
        else if (bus_request[1]) pick = 3'b010;
      end
      default: begin
        if (bus_request[0]) pick = 3'b001;
        else if (bus_request[1]) pick = 3'b010;
        else if (bus_request[2]) pick = 3'b100;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_grant  <= '0;
      last_owner <= 2'd2;
    end else if (release_bus) begin
      bus_grant <= pick;
      for (int m = 0; m < 3; m++) begin
        if (pick[m]) begin
          last_owner <= 2'(m);
        end
      end
    end
  end

  // first hop
  always_ff @(posedge clk) begin
    west_request       <= selected;
    east_request       <= selected;
    west_request.valid <= accept & (selected.broadcast | (int'(selected.lane) < WEST_LANES));
    east_request.valid <= accept & (selected.broadcast | (int'(selected.lane) >= WEST_LANES));
    if (reset) begin
      west_request.valid <= 1'b0;
      east_request.valid <= 1'b0;
    end
  end

  // response merge
  always_ff @(posedge clk) begin
    merged <= west_response.valid ? west_response : east_response;
    if (reset) begin
      merged.valid <= 1'b0;
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      responses[m]       = merged;
      responses[m].valid = merged.valid & bus_grant[m];
    end
  end

  // one transfer talks to one lane, so both chains never answer together
  assert property (@(posedge clk) disable iff (reset) ((west_response.valid && east_response.valid) !== 1'b1));
  assert property (@(posedge clk) disable iff (reset) ((merged.valid && outstanding == 3'd0) !== 1'b1));

endmodule
