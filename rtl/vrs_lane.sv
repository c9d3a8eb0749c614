// One DDA lane: the ray it holds, its step in this cycle and its compaction input.
module vrs_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [255:0]     occ_map,
  input  logic             shift,              // take the ray of the lane above
  input  logic             take,               // the gather takes this lane's step
  input  logic             accept,             // the terminator queue takes this lane's ray ID

  // RAY OF THE LANE ABOVE AFTER THIS CYCLE
  input  logic             above_live,
  input  logic [47:0]      above_origin,
  input  logic [47:0]      above_dir,
  input  logic [7:0]       above_ray,
  input  logic [11:0]      above_last_step,
  input  logic [2:0][20:0] above_delta,
  input  logic [2:0]       above_step_nz,
  input  logic [7:0]       above_cell,
  input  logic [13:0]      above_step,
  input  logic [2:0][20:0] above_tmax,
  input  logic [2:0]       above_axis,
  input  logic [2:0]       above_order,
  input  logic [13:0]      above_exit_step,
  input  logic             above_in_cell,
  input  logic             above_leaving,
  input  logic             above_request,
  input  logic             above_ended,

  // OWN RAY NOW
  output logic             live,
  output logic             request,
  output logic             ended,
  output logic [47:0]      origin,
  output logic [47:0]      dir,
  output logic [7:0]       ray,
  output logic [11:0]      last_step,
  output logic [2:0][20:0] delta,
  output logic [2:0]       step_nz,
  output logic [13:0]      step,

  // OWN RAY AFTER THIS CYCLE
  output logic             next_live,
  output logic [7:0]       next_cell,
  output logic [13:0]      next_step,
  output logic [2:0][20:0] next_tmax,
  output logic [2:0]       next_axis,
  output logic [2:0]       next_order,
  output logic [13:0]      next_exit_step,
  output logic             next_in_cell,
  output logic             next_leaving,
  output logic             next_request,
  output logic             next_ended
);

  localparam logic [20:0] TMAX = 21'h1f_ffff;

  // DDA STATE
  logic [7:0]       coarse_cell;               // {z, y, x}, the occupancy bit index
  logic [2:0][20:0] tmax;
  logic [2:0]       axis;                      // exit axis, one-hot
  logic [2:0]       order;                     // x <= y, x <= z, y <= z with ties to the lower axis
  logic [13:0]      exit_step;                 // ceil(tmax[axis] / 256)
  logic             in_cell;                   // step < exit_step
  logic             leaving;                   // step + 1 >= exit_step

  // GRANTED STEP THAT STAYS IN THE CELL
  logic [13:0] step_stay;
  logic        ended_stay;
  logic        leaving_stay;

  assign step_stay    = step + 14'd1;
  assign ended_stay   = step >= {2'd0, last_step};
  assign leaving_stay = step + 14'd2 >= exit_step;

  // CROSSING: EXIT AXIS
  logic [20:0] exit_tmax;
  logic [20:0] exit_delta;

  always_comb begin
    exit_tmax  = '0;
    exit_delta = '0;
    for (int a = 0; a < 3; a++) begin
      exit_tmax  = exit_tmax | (tmax[a] & {21{axis[a]}});
      exit_delta = exit_delta | (delta[a] & {21{axis[a]}});
    end
  end

  // CROSSING: NEW BOUNDARY ON THE EXIT AXIS
  // The sum is compared before it is saturated. A saturated boundary only
  // changes the outcome against another boundary that is itself TMAX.
  logic [21:0] head_sum;
  logic        head_full;
  logic [20:0] head;
  logic        before_x;                       // new boundary < tmax[x]
  logic        before_y;
  logic        until_y;                        // new boundary <= tmax[y]
  logic        until_z;

  assign head_sum  = {1'b0, exit_tmax} + {1'b0, exit_delta};
  assign head_full = head_sum >= {1'b0, TMAX};
  assign head      = head_full ? TMAX : head_sum[20:0];
  assign before_x  = head_sum < {1'b0, tmax[0]};
  assign before_y  = head_sum < {1'b0, tmax[1]};
  assign until_y   = head_sum <= {1'b0, tmax[1]} || (head_full && tmax[1] == TMAX);
  assign until_z   = head_sum <= {1'b0, tmax[2]} || (head_full && tmax[2] == TMAX);

  // CROSSING: ORDER OF THE BOUNDARIES AFTERWARDS
  logic [2:0] order_cross;
  logic [2:0] axis_cross;

  always_comb begin
    order_cross = order;
    if (axis[0]) begin
      order_cross[0] = until_y;
      order_cross[1] = until_z;
    end
    if (axis[1]) begin
      order_cross[0] = !before_x;
      order_cross[2] = until_z;
    end
    if (axis[2]) begin
      order_cross[1] = !before_x;
      order_cross[2] = !before_y;
    end
  end

  assign axis_cross[0] = order_cross[0] && order_cross[1];
  assign axis_cross[1] = !order_cross[0] && order_cross[2];
  assign axis_cross[2] = !order_cross[1] && !order_cross[2];

  // CROSSING: NEW CELL
  logic [7:0] cell_cross;
  logic       outside;

  always_comb begin
    logic [2:0] coord [3];
    logic [2:0] limit [3];

    coord[0] = coarse_cell[2:0];
    coord[1] = coarse_cell[5:3];
    coord[2] = {1'b0, coarse_cell[7:6]};
    limit[0] = 3'd7;
    limit[1] = 3'd7;
    limit[2] = 3'd3;
    outside = 1'b0;
    for (int a = 0; a < 3; a++) begin
      if (axis[a] && step_nz[a]) begin
        outside = dir[16*a+15] ? coord[a] == 3'd0 : coord[a] == limit[a];
        coord[a] = dir[16*a+15] ? coord[a] - 3'd1 : coord[a] + 3'd1;
      end
    end
    cell_cross = {coord[2][1:0], coord[1], coord[0]};
  end

  // CROSSING: STEP AND DECISION IN THE NEW CELL
  // The step moves up to the boundary that was crossed. Every candidate for
  // the next boundary is tested against it, and the new exit axis picks one.
  logic [13:0]      step_cross;
  logic [2:0][13:0] exit_candidate;
  logic [2:0]       in_candidate;
  logic [2:0]       leaving_candidate;
  logic [13:0]      exit_cross;
  logic             in_cross;
  logic             leaving_cross;
  logic             ended_cross;
  logic             request_cross;

  assign step_cross = in_cell ? exit_step : step;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [20:0] bound;

      bound = axis[a] ? head : tmax[a];
      exit_candidate[a]    = {1'b0, bound[20:8]} + 14'(|bound[7:0]);
      in_candidate[a]      = {step_cross, 8'd0} < {1'b0, bound};
      leaving_candidate[a] = {step_cross, 8'd0} + 22'd256 >= {1'b0, bound};
    end
  end

  always_comb begin
    exit_cross = '0;
    for (int a = 0; a < 3; a++) begin
      exit_cross = exit_cross | (exit_candidate[a] & {14{axis_cross[a]}});
    end
  end

  assign in_cross      = |(in_candidate & axis_cross);
  assign leaving_cross = |(leaving_candidate & axis_cross);
  assign ended_cross   = outside || step_cross > {2'd0, last_step};
  assign request_cross = !ended_cross && occ_map[cell_cross] && in_cross;

  // STEP OF THIS CYCLE
  // A lane that requests and is not taken holds. The update itself does not
  // depend on the grant, so the late grant only drives enables and the copy
  // handed to the lane below.
  logic             stay;
  logic             step_enable;
  logic [7:0]       cell_update;
  logic [13:0]      step_update;
  logic [2:0][20:0] tmax_update;
  logic [2:0]       axis_update;
  logic [2:0]       order_update;
  logic [13:0]      exit_update;
  logic             in_cell_update;
  logic             leaving_update;
  logic             request_update;
  logic             ended_update;

  assign stay        = request && !leaving;
  assign step_enable = live && !ended && (!request || take);

  assign cell_update    = stay ? coarse_cell : cell_cross;
  assign step_update    = stay ? step_stay : step_cross;
  assign axis_update    = stay ? axis : axis_cross;
  assign order_update   = stay ? order : order_cross;
  assign exit_update    = stay ? exit_step : exit_cross;
  assign in_cell_update = stay || in_cross;
  assign leaving_update = stay ? leaving_stay : leaving_cross;
  assign request_update = stay ? !ended_stay : request_cross;
  assign ended_update   = stay ? ended_stay : ended_cross;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      tmax_update[a] = (!stay && axis[a]) ? head : tmax[a];
    end
  end

  assign next_live      = live && !accept;
  assign next_cell      = step_enable ? cell_update : coarse_cell;
  assign next_step      = step_enable ? step_update : step;
  assign next_tmax      = step_enable ? tmax_update : tmax;
  assign next_axis      = step_enable ? axis_update : axis;
  assign next_order     = step_enable ? order_update : order;
  assign next_exit_step = step_enable ? exit_update : exit_step;
  assign next_in_cell   = step_enable ? in_cell_update : in_cell;
  assign next_leaving   = step_enable ? leaving_update : leaving;
  assign next_request   = step_enable ? request_update : request;
  assign next_ended     = step_enable ? ended_update : ended;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live    <= 1'b0;
      request <= 1'b0;
      ended   <= 1'b0;
    end else if (shift) begin
      live    <= above_live;
      request <= above_live && above_request;
      ended   <= above_live && above_ended;
    end else begin
      live    <= next_live;
      request <= next_request;
      ended   <= next_ended;
    end
  end

  // DDA REGISTERS
  logic dynamic_load;
  logic dynamic_gclk;

  assign dynamic_load = shift ? above_live : step_enable;

  vrs_clock_gate u_dynamic_gate (
    .clk     (clk),
    .enable  (dynamic_load),
    .scan_en (scan_en),
    .gclk    (dynamic_gclk)
  );

  always_ff @(posedge dynamic_gclk) begin
    coarse_cell <= shift ? above_cell : cell_update;
    step        <= shift ? above_step : step_update;
    tmax        <= shift ? above_tmax : tmax_update;
    axis        <= shift ? above_axis : axis_update;
    order       <= shift ? above_order : order_update;
    exit_step   <= shift ? above_exit_step : exit_update;
    in_cell     <= shift ? above_in_cell : in_cell_update;
    leaving     <= shift ? above_leaving : leaving_update;
  end

  // RAY REGISTERS
  logic static_load;
  logic static_gclk;

  assign static_load = shift && above_live;

  vrs_clock_gate u_static_gate (
    .clk     (clk),
    .enable  (static_load),
    .scan_en (scan_en),
    .gclk    (static_gclk)
  );

  always_ff @(posedge static_gclk) begin
    origin    <= above_origin;
    dir       <= above_dir;
    ray       <= above_ray;
    last_step <= above_last_step;
    delta     <= above_delta;
    step_nz   <= above_step_nz;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!take || (live && request));
      assert (!accept || (live && ended));
      assert (!(live && request) || (in_cell && !ended && step <= {2'd0, last_step}));
      assert (!(live && !ended) || $onehot(axis));
    end
  end

endmodule
