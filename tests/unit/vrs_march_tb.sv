// Unit testbench of vrs_march against a reference DDA in plain integers.
module vrs_march_tb #(
  parameter int LANES   = 8,
  parameter int BATCHES = 4,
  parameter int RAYS    = 200                  // per batch, at most 256
);

  localparam longint TMAX        = 2097151;
  localparam int     MAX_SAMPLES = 160;        // longer rays are drawn again
  localparam int     WATCHDOG    = 400 * BATCHES * RAYS + 1000;   // cycles

  logic         clk = 1'b0;
  int           cycle = 0;
  logic         rst_n;
  logic         launch_valid;
  logic [127:0] launch_desc;
  logic         launch_take;
  logic [1:0]   occ_we;
  logic [127:0] occ_wdata;
  logic         issue_allow;
  logic         g0_sample;
  logic         g0_end;
  logic [47:0]  g0_origin;
  logic [47:0]  g0_dir;
  logic [11:0]  g0_step;
  logic [7:0]   g0_ray;
  logic [7:0]   g0_end_ray;
  logic         march_idle;
  logic         stat_busy;
  logic         stat_active;
  logic [3:0]   stat_live;
  logic         stat_sample;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  vrs_march #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .launch_valid (launch_valid),
    .launch_desc  (launch_desc),
    .launch_take  (launch_take),
    .occ_we       (occ_we),
    .occ_wdata    (occ_wdata),
    .issue_allow  (issue_allow),
    .g0_sample    (g0_sample),
    .g0_end       (g0_end),
    .g0_origin    (g0_origin),
    .g0_dir       (g0_dir),
    .g0_step      (g0_step),
    .g0_ray       (g0_ray),
    .g0_end_ray   (g0_end_ray),
    .march_idle   (march_idle),
    .stat_busy    (stat_busy),
    .stat_active  (stat_active),
    .stat_live    (stat_live),
    .stat_sample  (stat_sample)
  );

  // REFERENCE DDA
  // Sample steps of one ray by the setup and DDA rules, in 64-bit integers.
  function automatic void reference_ray(input logic [127:0] desc, input logic [255:0] occ, ref int steps[$]);
    longint origin [3];
    longint dir [3];
    longint grid [3];
    longint sign [3];
    longint tdelta [3];
    longint tmax [3];
    longint start;
    longint rest;
    longint distance;
    longint k;
    longint k0;
    longint k1;
    longint tm;
    int     m;

    steps.delete();
    k0 = longint'(desc[107:96]);
    k1 = longint'(desc[119:108]);
    if (k0 > k1) begin
      return;
    end

    for (int a = 0; a < 3; a++) begin
      origin[a] = longint'(desc[16*a +: 16]);
      dir[a]    = longint'($signed(desc[48+16*a +: 16]));
      start     = origin[a] + k0 * dir[a];
      grid[a]   = start >>> 13;
      sign[a]   = (dir[a] > 0) ? 1 : (dir[a] < 0) ? -1 : 0;
      if (dir[a] == 0) begin
        tdelta[a] = TMAX;
        tmax[a]   = TMAX;
      end else begin
        tdelta[a] = 2097152 / ((dir[a] < 0) ? -dir[a] : dir[a]);
        if (tdelta[a] > TMAX) begin
          tdelta[a] = TMAX;
        end
        rest = start & 8191;
        distance = (dir[a] > 0) ? 8192 - rest : rest + 1;
        tmax[a] = k0 * 256 + ((distance * tdelta[a]) >> 13);
        if (tmax[a] > TMAX) begin
          tmax[a] = TMAX;
        end
      end
    end

    k = k0;
    forever begin
      if (k > k1 || grid[0] < 0 || grid[0] > 7 || grid[1] < 0 || grid[1] > 7 || grid[2] < 0 || grid[2] > 3) begin
        break;
      end
      m = 0;
      if (tmax[1] < tmax[m]) begin
        m = 1;
      end
      if (tmax[2] < tmax[m]) begin
        m = 2;
      end
      tm = tmax[m];
      if (occ[grid[0] + 8 * grid[1] + 64 * grid[2]] && k * 256 < tm) begin
        steps.push_back(int'(k));
        k = k + 1;
        if (k * 256 < tm) begin
          continue;
        end
      end
      grid[m] = grid[m] + sign[m];
      tmax[m] = (tm + tdelta[m] > TMAX) ? TMAX : tm + tdelta[m];
      if ((tm + 255) / 256 > k) begin
        k = (tm + 255) / 256;
      end
    end
  endfunction

  // STIMULUS
  // Most rays march at 1/32 to 1/2 voxel a step; the rest mix zero, tiny
  // and extreme components.
  function automatic logic [15:0] random_dir(input bit special);
    int pick;
    int size;

    pick = special ? $urandom_range(99) : 99;
    if (pick < 25) begin
      return 16'd0;
    end else if (pick < 40) begin
      return (pick < 30) ? 16'h8000 : (pick < 33) ? 16'h7fff : (pick < 36) ? 16'h8001 : (pick < 38) ? 16'h0001 : 16'hffff;
    end else if (pick < 60) begin
      size = $urandom_range(255, 1);
    end else if (pick < 80) begin
      size = $urandom_range(32767, 1);
    end else begin
      size = $urandom_range(2048, 128);
    end
    return ($urandom_range(1) == 1) ? 16'(-size) : 16'(size);
  endfunction

  // A fifth of the rays start on half-voxel corners and move by powers of
  // two, so that boundaries of two or three axes often meet exactly.
  function automatic logic [15:0] aligned_dir();
    int size;

    size = 128 << $urandom_range(5);
    case ($urandom_range(3))
      0: return 16'd0;
      1: return 16'(-size);
      default: return 16'(size);
    endcase
  endfunction

  function automatic logic [127:0] random_ray(input logic [7:0] id);
    logic [15:0] origin [3];
    logic [15:0] dir [3];
    logic [11:0] k0;
    logic [11:0] k1;
    int          pick;
    bit          special;
    bit          aligned;
    int          size;

    pick    = $urandom_range(99);
    aligned = $urandom_range(99) < 20;
    special = !aligned && $urandom_range(99) < 25;
    for (int a = 0; a < 3; a++) begin
      origin[a] = aligned ? 16'($urandom_range(31) * 2048) : 16'($urandom);
      dir[a]    = aligned ? aligned_dir() : random_dir(special);
    end
    origin[2][15] = 1'b0;
    if (pick < 70) begin
      k0 = 12'd0;
      k1 = 12'($urandom_range(200, 40));
    end else if (pick < 80) begin
      k0 = 12'($urandom_range(40));
      k1 = k0 + 12'($urandom_range(150));
    end else if (pick < 88) begin
      k0 = 12'($urandom_range(30, 1));
      k1 = k0 - 12'($urandom_range(int'(k0), 1));
    end else begin
      // Late starts with slow components, so that the first boundary step
      // often saturates at TMAX.
      k0 = 12'($urandom_range(4095, 1));
      k1 = (k0 > 12'd3995) ? 12'd4095 : k0 + 12'($urandom_range(100));
      for (int a = 0; a < 3; a++) begin
        size   = ($urandom_range(1) == 1) ? $urandom_range(2) : $urandom_range(64);
        dir[a] = ($urandom_range(3) == 0) ? dir[a] : ($urandom_range(1) == 1) ? 16'(-size) : 16'(size);
      end
      if ($urandom_range(1) == 1) begin
        k0     = 12'($urandom_range(4095, 2048));
        k1     = (k0 > 12'd3995) ? 12'd4095 : k0 + 12'($urandom_range(100));
        dir[0] = ($urandom_range(1) == 1) ? 16'hffff : 16'h0001;
      end
    end
    return {id, k1, k0, dir[2], dir[1], dir[0], origin[2], origin[1], origin[0]};
  endfunction

  // BOOKKEEPING
  logic [127:0] descs [256];                   // by ray ID
  int           expected [256][$];
  bit           in_batch [256];
  bit           closed [256];
  int           errors;
  int           total_samples;
  int           total_ends;
  int           total_rays;
  int           full_cycles;                   // every lane holds a ray
  int           stall_cycles;                  // a descriptor waits for the setup
  logic [255:0] occ;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // MONITOR AND ISSUE ALLOW
  // The bench samples and drives at the falling edge, away from the edge at
  // which the core registers. issue_allow is mostly high, with runs of low
  // cycles of random length.
  int hold_left;

  always @(negedge clk) begin
    if (!rst_n) begin
      issue_allow = 1'b0;
      hold_left   = 0;
    end else begin
      if ($isunknown({g0_sample, g0_end, march_idle, launch_take, stat_busy, stat_active, stat_live, stat_sample})) begin
        fail("control output unknown");
      end
      if ((g0_sample || g0_end) && !issue_allow) begin
        fail("G0 loaded while issue_allow was low");
      end
      if (stat_busy && issue_allow && !g0_sample) begin
        fail("busy cycle with issue_allow high issued no sample");
      end
      if (g0_sample && !stat_busy) begin
        fail("sample without a busy cycle");
      end
      if (stat_live > 4'(LANES) || stat_active != (stat_live != 0)) begin
        fail($sformatf("lane counts inconsistent: live %0d active %0d", stat_live, stat_active));
      end
      full_cycles  += int'(stat_live == 4'(LANES));
      if (g0_sample) begin
        total_samples++;
        if (!in_batch[g0_ray] || closed[g0_ray]) begin
          fail($sformatf("sample of ray %0d that is not open", g0_ray));
        end else if (expected[g0_ray].size() == 0) begin
          fail($sformatf("extra sample ray %0d step %0d", g0_ray, g0_step));
        end else if (expected[g0_ray][0] != int'(g0_step)) begin
          fail($sformatf("ray %0d sampled step %0d, expected %0d", g0_ray, g0_step, expected[g0_ray][0]));
          void'(expected[g0_ray].pop_front());
        end else begin
          void'(expected[g0_ray].pop_front());
        end
        if (in_batch[g0_ray] && (g0_origin != descs[g0_ray][47:0] || g0_dir != descs[g0_ray][95:48])) begin
          fail($sformatf("ray %0d origin or direction wrong in G0", g0_ray));
        end
      end
      if (g0_end) begin
        total_ends++;
        if (!in_batch[g0_end_ray] || closed[g0_end_ray]) begin
          fail($sformatf("end of ray %0d that is not open", g0_end_ray));
        end else if (expected[g0_end_ray].size() != 0) begin
          fail($sformatf("ray %0d ended with %0d samples missing", g0_end_ray, expected[g0_end_ray].size()));
        end
        closed[g0_end_ray] = 1'b1;
      end

      if (hold_left > 0) begin
        issue_allow = 1'b0;
        hold_left   = hold_left - 1;
      end else if ($urandom_range(99) < 4) begin
        issue_allow = 1'b0;
        hold_left   = $urandom_range(20);
      end else begin
        issue_allow = ($urandom_range(99) < 85);
      end
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG) @(negedge clk);
    fail("watchdog expired");
    $display("TEST FAIL errors %0d", errors);
    $error("vrs_march_tb hung");
    $finish;
  end

  // SEQUENCE
  initial begin
    int id;
    int steps[$];

    errors        = 0;
    full_cycles   = 0;
    stall_cycles  = 0;
    total_samples = 0;
    total_ends    = 0;
    total_rays    = 0;
    rst_n         = 1'b0;
    launch_valid  = 1'b0;
    launch_desc   = '0;
    occ_we        = 2'b00;
    occ_wdata     = '0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int batch = 0; batch < BATCHES; batch++) begin
      // Bitmap, written while the core is idle.
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < 4; w++) begin
          case (batch % 3)
            0: occ[128*h + 32*w +: 32] = $urandom & $urandom;
            1: occ[128*h + 32*w +: 32] = $urandom | $urandom;
            default: occ[128*h + 32*w +: 32] = $urandom;
          endcase
        end
        occ_we    = 2'b01 << h;
        occ_wdata = occ[128*h +: 128];
        @(negedge clk);
      end
      occ_we = 2'b00;

      // Rays, each drawn until its sample count is small.
      for (int r = 0; r < 256; r++) begin
        in_batch[r] = 1'b0;
        closed[r]   = 1'b0;
        expected[r].delete();
      end
      for (int r = 0; r < RAYS; r++) begin
        id = (r * 97 + batch * 31) % 256;
        do begin
          descs[id] = random_ray(8'(id));
          reference_ray(descs[id], occ, steps);
        end while (steps.size() > MAX_SAMPLES);
        expected[id] = steps;
        in_batch[id] = 1'b1;
      end

      // Launch with random gaps. launch_take is read once the inputs have settled.
      for (int r = 0; r < RAYS; r++) begin
        id = (r * 97 + batch * 31) % 256;
        while ($urandom_range(99) < 20) begin
          @(negedge clk);
        end
        launch_valid = 1'b1;
        launch_desc  = descs[id];
        #1;
        while (!launch_take) begin
          stall_cycles++;
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        launch_valid = 1'b0;
      end

      // Drain.
      @(negedge clk);
      while (!march_idle) begin
        @(negedge clk);
      end
      repeat (2) @(negedge clk);

      for (int r = 0; r < 256; r++) begin
        if (in_batch[r] && !closed[r]) begin
          fail($sformatf("ray %0d never closed", r));
        end
        if (expected[r].size() != 0) begin
          fail($sformatf("ray %0d missed %0d samples", r, expected[r].size()));
        end
      end
      total_rays += RAYS;
    end

    $display("LANES %0d rays %0d samples %0d ends %0d cycles %0d full %0d stalled %0d", LANES, total_rays, total_samples, total_ends, cycle, full_cycles, stall_cycles);
    if (total_ends != total_rays) begin
      fail($sformatf("%0d ray ends for %0d rays", total_ends, total_rays));
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL errors %0d", errors);
      $error("vrs_march_tb failed");
    end
    $finish;
  end

endmodule
