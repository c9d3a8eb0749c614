// Lane arbiter: sample grant, terminator acceptance and compaction shifts.
module vrs_lane_arbiter #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0] live,
  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0] ended,
  input  logic             issue_allow,
  input  logic             queue_room,
  output logic [LANES-1:0] first,              // lowest requesting lane
  output logic [LANES-1:0] take,
  output logic [LANES-1:0] accept,
  output logic [LANES-1:0] shift,
  output logic             any_request,
  output logic             any_accept
);

  // GRANT
  // issue_allow arrives late in the cycle, so it is applied last.
  logic [LANES-1:0] request_below;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      request_below[i] = seen;
      seen = seen || request[i];
    end
  end

  assign first       = request & ~request_below;
  assign take        = first & {LANES{issue_allow}};
  assign any_request = |request;

  // TERMINATOR ACCEPTANCE
  logic [LANES-1:0] done;
  logic [LANES-1:0] done_below;

  assign done = live & ended;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      done_below[i] = seen;
      seen = seen || done[i];
    end
  end

  assign accept     = done & ~done_below & {LANES{queue_room}};
  assign any_accept = |accept;

  // COMPACTION
  // Every lane at or above the lowest free lane moves down by one. The free
  // lanes come from registers, so the shifts are ready early in the cycle.
  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      seen = seen || !live[i];
      shift[i] = seen;
    end
  end

endmodule
