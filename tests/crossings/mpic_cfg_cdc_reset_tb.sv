// Reset synchronizers and crossings together: no presetn pulse may change a crossing bus near a copy of it
module mpic_cfg_cdc_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import mpic_pkg::*;

  localparam int CORE_PERIOD = 941;
  localparam int CORE_HIGH = 470;
  localparam int APB_PERIOD = 5000;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {FREEZE_RESET, GAIN_RESET, LEAK_RESET, NOMINAL_RESET};

  // sweeps
  localparam int PHASES = 21;
  localparam int PHASE_STEP = 47;
  localparam int CONFIG_OFFSETS = 22;
  localparam int CONFIG_OFFSET_CENTRE = 900;
  localparam int SNAPSHOT_OFFSETS = 61;
  localparam int SNAPSHOT_OFFSET_STEP = 50;
  localparam int CONFIG_WIDTHS = 7;
  localparam int CONFIG_WIDTH[CONFIG_WIDTHS] = '{10000, 10500, 11000, 11500, 15000, 25000, 50000};
  localparam int SNAPSHOT_WIDTHS = 2;
  localparam int SNAPSHOT_WIDTH[SNAPSHOT_WIDTHS] = '{2 * APB_PERIOD, 3 * APB_PERIOD};
  localparam int RANDOM_PULSES = 2000;

  // clocks
  // clk_core runs at exactly 941 ps (470 ps high, 471 ps low). A sweep point moves its next rising
  // edge to a chosen time by stretching one low phase, which never shortens a cycle.
  logic pclk = 1'b0;
  logic clk_core = 1'b0;
  longint core_rise = 1000;
  longint core_align = 0;

  always #(APB_PERIOD / 2) pclk = !pclk;

  initial begin
    forever begin
      #(core_rise - $time) clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
      core_rise += CORE_PERIOD;
      if (core_align >= core_rise && core_align < core_rise + CORE_PERIOD) begin
        core_rise = core_align;
        core_align = 0;
      end
    end
  end

  // design
  logic presetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic bank_reset;
  logic pcore_reset;
  logic [LANES-1:0] hub_rst_n;
  logic [LANES*TILES_PER_LANE-1:0] tile_rst_n;

  logic [CONFIG_W-1:0] config_value;
  logic config_write;
  logic snapshot_write;
  logic config_busy;
  logic snapshot_busy;
  logic snapshot_valid;
  logic core_reset_status;
  logic [SNAPSHOT_W-1:0] snapshot;
  logic [SNAP_EST_W-1:0] core_estimate;
  logic [SNAP_COUNT_W-1:0] core_count;
  logic [CONFIG_W-1:0] core_config;

  mpic_reset_sync u_reset_sync (
    .clk_core(clk_core),
    .pclk(pclk),
    .core_rst_n(core_rst_n),
    .presetn(presetn),
    .hub_rst_n(hub_rst_n),
    .tile_rst_n(tile_rst_n),
    .bank_reset(bank_reset),
    .pcore_reset(pcore_reset)
  );

  mpic_cfg_cdc u_cfg_cdc (
    .pclk(pclk),
    .bank_reset(bank_reset),
    .scan_en(1'b0),
    .config_value(config_value),
    .config_write(config_write),
    .snapshot_write(snapshot_write),
    .config_busy(config_busy),
    .snapshot_busy(snapshot_busy),
    .snapshot_valid(snapshot_valid),
    .core_reset_status(core_reset_status),
    .snapshot(snapshot),
    .clk_core(clk_core),
    .pcore_reset(pcore_reset),
    .core_rst_n(hub_rst_n[0]),
    .core_estimate(core_estimate),
    .core_count(core_count),
    .core_config(core_config)
  );

  // register bank
  // The bank's CTRL and NOMINAL registers return to the reset configuration at every bank reset
  // edge and keep it until the next write, and no write completes before PREADY is back.
  logic pready;
  logic config_strobe = 1'b0;
  logic snapshot_strobe = 1'b0;
  logic [CONFIG_W-1:0] write_data = '0;
  logic [CONFIG_W-1:0] bank_config;

  always_ff @(posedge pclk) begin
    pready <= !bank_reset;
    if (bank_reset) begin
      bank_config <= CONFIG_RESET;
    end else if (config_write) begin
      bank_config <= write_data;
    end
  end

  assign config_value = bank_config;
  assign config_write = config_strobe & pready;
  assign snapshot_write = snapshot_strobe & pready;

  // core estimates and counts
  // Every cycle gives a new nonzero pattern, so a capture and a cleared register always differ.
  logic [15:0] stamp = 16'h0001;

  always_ff @(posedge clk_core) begin
    stamp <= (stamp == 16'hFFFF) ? 16'h0001 : stamp + 16'h0001;
  end

  assign {core_count, core_estimate} = {(SNAPSHOT_W / 16){stamp}};

  // sweep point being run
  string scene = "power-up";
  int scene_case = 0;
  int point_hits = 0;
  int point_wrong = 0;

  // bus changes and copy edges
  localparam int CONFIG_BUS = 0;
  localparam int SNAPSHOT_BUS = 1;
  localparam string BUS_NAME[2] = '{"config_bus", "snapshot_hold"};
  bit checking = 1'b0;
  int hits = 0;
  int wrong_copies = 0;
  int unknown_controls = 0;
  int copies = 0;
  int pulses = 0;
  int case_hits[4] = '{default: 0};
  int case_wrong[4] = '{default: 0};
  longint least_before[4][2] = '{default: -1};
  longint least_after[4][2] = '{default: -1};
  longint config_changed = -1;
  longint config_copied = -1;
  longint snapshot_changed = -1;
  longint snapshot_copied = -1;
  logic [CONFIG_W-1:0] config_sent;
  logic [SNAPSHOT_W-1:0] snapshot_sent;

  function automatic void distance(int bus, bit after, longint gap, longint copy_time);
    if (after) begin
      if (least_after[scene_case][bus] < 0 || gap < least_after[scene_case][bus]) least_after[scene_case][bus] = gap;
    end else begin
      if (least_before[scene_case][bus] < 0 || gap < least_before[scene_case][bus]) least_before[scene_case][bus] = gap;
    end
    if (gap < CORE_PERIOD) begin
      hits++;
      case_hits[scene_case]++;
      point_hits++;
      $display("HIT %s: %s changed %0d ps %s the copy edge at %0d ps", scene, BUS_NAME[bus], gap,
               after ? "after" : "before", copy_time);
    end
  endfunction

  // A copy must take the value that the launch or capture behind its handshake loaded.
  function automatic void wrong_copy(int bus);
    wrong_copies++;
    case_wrong[scene_case]++;
    point_wrong++;
    $display("WRONG COPY %s: %s at %0d ps holds a value that no launch or capture loaded", scene, BUS_NAME[bus], $time);
  endfunction

  always @(u_cfg_cdc.config_bus) begin
    if (checking && config_copied >= 0) begin
      distance(CONFIG_BUS, 1'b1, $time - config_copied, config_copied);
    end
    config_changed = $time;
  end

  always @(u_cfg_cdc.snapshot_hold) begin
    if (checking && snapshot_copied >= 0) begin
      distance(SNAPSHOT_BUS, 1'b1, $time - snapshot_copied, snapshot_copied);
    end
    snapshot_changed = $time;
  end

  // The pre-edge values of the controls are read here, ahead of the design's nonblocking updates.
  always @(posedge clk_core) begin
    if (checking && $isunknown({u_cfg_cdc.config_capture, u_cfg_cdc.snapshot_capture, u_cfg_cdc.pcore_reset})) begin
      unknown_controls++;
      $display("UNKNOWN %s: a clk_core control is unknown at %0d ps", scene, $time);
    end
    if (u_cfg_cdc.config_capture === 1'b1 && u_cfg_cdc.pcore_reset === 1'b0) begin
      config_copied = $time;
      if (checking) begin
        copies++;
        distance(CONFIG_BUS, 1'b0, $time - config_changed, $time);
        if (u_cfg_cdc.config_bus !== config_sent) wrong_copy(CONFIG_BUS);
      end
    end
    if (u_cfg_cdc.snapshot_capture === 1'b1 && u_cfg_cdc.pcore_reset === 1'b0) begin
      snapshot_sent <= {core_count, core_estimate};
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({u_cfg_cdc.config_launch, u_cfg_cdc.snapshot_finish, u_cfg_cdc.bank_reset})) begin
      unknown_controls++;
      $display("UNKNOWN %s: a pclk control is unknown at %0d ps", scene, $time);
    end
    if (u_cfg_cdc.snapshot_finish === 1'b1 && u_cfg_cdc.bank_reset === 1'b0) begin
      snapshot_copied = $time;
      if (checking) begin
        copies++;
        distance(SNAPSHOT_BUS, 1'b0, $time - snapshot_changed, $time);
        if (u_cfg_cdc.snapshot_hold !== snapshot_sent) wrong_copy(SNAPSHOT_BUS);
      end
    end
    if (u_cfg_cdc.config_launch === 1'b1 && u_cfg_cdc.bank_reset === 1'b0) begin
      config_sent <= config_value;
    end
  end

  // stimulus
  int stuck = 0;
  int setup_misses = 0;
  int config_mismatches = 0;
  int points_run[2][CONFIG_WIDTHS] = '{default: 0};
  int points_hit[2][CONFIG_WIDTHS] = '{default: 0};
  int points_wrong[2][CONFIG_WIDTHS] = '{default: 0};
  bit phase_hit[2][CONFIG_WIDTHS][PHASES];
  bit offset_hit[2][CONFIG_WIDTHS][SNAPSHOT_OFFSETS];

  function automatic bit idle();
    return presetn === 1'b1 && bank_reset === 1'b0 && pcore_reset === 1'b0 && config_busy === 1'b0
      && snapshot_busy === 1'b0 && u_cfg_cdc.config_acknowledge === 1'b0 && u_cfg_cdc.snapshot_done === 1'b0
      && u_cfg_cdc.config_request_sync === 1'b0 && u_cfg_cdc.snapshot_request_sync === 1'b0;
  endfunction

  task automatic quiet();
    int cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!idle() && cycles < 400);
    if (!idle()) begin
      stuck++;
      $display("STUCK %s: the handshakes did not return to idle by %0d ps", scene, $time);
    end
    repeat (2) @(posedge pclk);
  endtask

  function automatic logic [CONFIG_W-1:0] random_config();
    logic [CONFIG_W-1:0] value = {$urandom(), $urandom()};
    return (value == CONFIG_RESET) ? ~value : value;
  endfunction

  task automatic write_config(logic [CONFIG_W-1:0] value);
    write_data <= value;
    config_strobe <= 1'b1;
    @(posedge pclk);
    config_strobe <= 1'b0;
  endtask

  task automatic request_snapshot();
    snapshot_strobe <= 1'b1;
    @(posedge pclk);
    snapshot_strobe <= 1'b0;
  endtask

  task automatic reset_pulse(longint width);
    presetn = 1'b0;
    pulses++;
    #(width) presetn = 1'b1;
  endtask

  // After each sweep point the core must hold the bank's configuration again.
  task automatic close_point(int sweep, int width_index, int phase_index, int offset_index);
    quiet();
    if (core_config !== bank_config) begin
      config_mismatches++;
      $display("MISMATCH %s: core configuration %h, bank %h", scene, core_config, bank_config);
    end
    points_run[sweep][width_index]++;
    if (point_hits != 0) begin
      points_hit[sweep][width_index]++;
      phase_hit[sweep][width_index][phase_index] = 1'b1;
      offset_hit[sweep][width_index][offset_index] = 1'b1;
    end
    if (point_wrong != 0) begin
      points_wrong[sweep][width_index]++;
    end
    point_hits = 0;
    point_wrong = 0;
  endtask

  // Case 1: presetn falls just after the configuration launch at W + 1
  task automatic config_point(int width_index, int phase_index, int offset_index);
    int width = CONFIG_WIDTH[width_index];
    int phase = phase_index * PHASE_STEP;
    int offset = CONFIG_OFFSET_CENTRE + (offset_index - CONFIG_OFFSETS / 2) * PHASE_STEP;
    longint launch;

    scene = $sformatf("case 1 phase %0d ps offset %0d ps pulse %.1f ns", phase, offset, width / 1000.0);
    scene_case = 1;
    @(posedge pclk);
    launch = $time + 3 * APB_PERIOD;
    core_align = launch + phase - 11 * CORE_PERIOD;
    @(posedge pclk);
    write_config(random_config());
    #(launch + offset - $time);
    if (u_cfg_cdc.config_request !== 1'b1 || u_cfg_cdc.config_bus !== config_value) begin
      setup_misses++;
      $display("SETUP %s: no transfer in flight when presetn falls", scene);
    end
    reset_pulse(width);
    close_point(0, width_index, phase_index, offset_index);
  endtask

  // Case 2: presetn falls just after the synchronized done is 1 at W + 2
  task automatic snapshot_point(int width_index, int phase_index, int offset_index);
    int width = SNAPSHOT_WIDTH[width_index];
    int phase = phase_index * PHASE_STEP;
    int offset = offset_index * SNAPSHOT_OFFSET_STEP;
    longint done_edge;

    scene = $sformatf("case 2 phase %0d ps offset %0d ps pulse %.1f ns", phase, offset, width / 1000.0);
    scene_case = 2;
    @(posedge pclk);
    done_edge = $time + 4 * APB_PERIOD;
    core_align = done_edge + phase - 16 * CORE_PERIOD;
    @(posedge pclk);
    request_snapshot();
    #(done_edge + offset - $time);
    if (u_cfg_cdc.snapshot_request !== 1'b1 || u_cfg_cdc.snapshot_done !== 1'b1) begin
      setup_misses++;
      $display("SETUP %s: no snapshot done when presetn falls", scene);
    end
    reset_pulse(width);
    close_point(1, width_index, phase_index, offset_index);
  endtask

  // random traffic with short and long pulses
  task automatic random_run();
    scene = "random traffic";
    scene_case = 3;
    fork
      forever begin
        repeat ($urandom_range(12)) @(posedge pclk);
        if ($urandom_range(2) == 0) begin
          request_snapshot();
        end else begin
          write_config(random_config());
        end
      end
      for (int pulse = 0; pulse < RANDOM_PULSES; pulse++) begin
        longint width = $urandom_range(1) ? $urandom_range(12500, 10000) : $urandom_range(400000, 12500);
        #($urandom_range(1000000, 5000));
        scene = $sformatf("random pulse %0d at %0d ps, %0d ps long", pulse, $time, width);
        reset_pulse(width);
      end
    join_any
    disable fork;
    config_strobe <= 1'b0;
    snapshot_strobe <= 1'b0;
    quiet();
    if (core_config !== bank_config) begin
      config_mismatches++;
      $display("MISMATCH %s: core configuration %h, bank %h", scene, core_config, bank_config);
    end
  endtask

  // summary
  function automatic string least(longint gap);
    return (gap < 0) ? "none" : $sformatf("%0d ps", gap);
  endfunction

  function automatic longint smallest(longint gaps[4][2]);
    longint result = -1;
    foreach (gaps[n, bus]) begin
      if (gaps[n][bus] >= 0 && (result < 0 || gaps[n][bus] < result)) result = gaps[n][bus];
    end
    return result;
  endfunction

  task automatic report_sweep(int sweep, int widths, int offsets);
    for (int w = 0; w < widths; w++) begin
      int phases_hit = 0;
      int offsets_hit = 0;
      for (int p = 0; p < PHASES; p++) phases_hit += phase_hit[sweep][w][p];
      for (int o = 0; o < offsets; o++) offsets_hit += offset_hit[sweep][w][o];
      $display("case %0d pulse %.1f ns: %0d of %0d points hit (%0d of %0d clock phases, %0d of %0d offsets), %0d with a wrong copy",
               sweep + 1, (sweep == 0 ? CONFIG_WIDTH[w] : SNAPSHOT_WIDTH[w]) / 1000.0,
               points_hit[sweep][w], points_run[sweep][w], phases_hit, PHASES, offsets_hit, offsets,
               points_wrong[sweep][w]);
    end
  endtask

  initial begin
    int seed;
    int failures;
    longint before_all;
    longint after_all;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // power-up
    #40300 core_rst_n = 1'b1;
    #4700 presetn = 1'b1;
    quiet();
    checking = 1'b1;

    for (int w = 0; w < CONFIG_WIDTHS; w++) begin
      for (int p = 0; p < PHASES; p++) begin
        for (int o = 0; o < CONFIG_OFFSETS; o++) begin
          config_point(w, p, o);
        end
      end
    end

    for (int w = 0; w < SNAPSHOT_WIDTHS; w++) begin
      for (int p = 0; p < PHASES; p++) begin
        for (int o = 0; o < SNAPSHOT_OFFSETS; o++) begin
          snapshot_point(w, p, o);
        end
      end
    end

    random_run();

    report_sweep(0, CONFIG_WIDTHS, CONFIG_OFFSETS);
    report_sweep(1, SNAPSHOT_WIDTHS, SNAPSHOT_OFFSETS);
    for (int n = 1; n < 4; n++) begin
      $display("%s: %0d hits, %0d wrong copies, least distance config_bus %s before and %s after, snapshot_hold %s before and %s after",
               n == 3 ? "random" : $sformatf("case %0d", n), case_hits[n], case_wrong[n],
               least(least_before[n][CONFIG_BUS]), least(least_after[n][CONFIG_BUS]),
               least(least_before[n][SNAPSHOT_BUS]), least(least_after[n][SNAPSHOT_BUS]));
    end

    before_all = smallest(least_before);
    after_all = smallest(least_after);
    failures = hits + wrong_copies + unknown_controls + stuck + setup_misses + config_mismatches;
    if (failures == 0) begin
      $display("CROSSING RESET PASS: %0d pulses, %0d copies, least distance %s before and %s after a copy (seed %0d)",
               pulses, copies, least(before_all), least(after_all), seed);
    end else begin
      $display("CROSSING RESET FAIL: %0d hits within %0d ps of a copy, %0d wrong copies, %0d unknown controls, %0d stuck, %0d setup misses, %0d configuration mismatches in %0d pulses and %0d copies, least distance %s before and %s after a copy (seed %0d)",
               hits, CORE_PERIOD, wrong_copies, unknown_controls, stuck, setup_misses, config_mismatches,
               pulses, copies, least(before_all), least(after_all), seed);
      $error("crossing reset simulation failed");
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("CROSSING RESET FAIL: the run did not finish");
    $fatal(1, "watchdog");
  end

endmodule
