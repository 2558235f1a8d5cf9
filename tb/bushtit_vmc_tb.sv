// Self-checking top-level testbench of the viewport multicast unit.
module bushtit_vmc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vmc_pkg::*;
  import vmc_model_pkg::*;
  import vmc_tb_stim_pkg::*;

  // DESIGN PORTS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [415:0] in_prim = '0;
  logic         rast_valid;
  logic [3:0]   rast_view;
  logic [255:0] rast_record;
  logic [15:0]  rast_credit = '0;
  logic         clip_valid;
  logic         clip_ready = 1'b1;
  logic [3:0]   clip_view;
  logic [1:0]   clip_version;
  logic [15:0]  clip_handle;
  logic [383:0] clip_vertex;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // BUS AROUND THE SLAVE
  // Without bus_interconnect the block is the only slave and drives HREADY itself. With it, a small
  // interconnect gives HREADY from the block only in the block's own data phases, and from a default
  // slave that is always ready otherwise.
  logic         other_slave_stall = 1'b0;   // another slave's wait state on the shared HREADY
  logic         bus_interconnect = 1'b0;
  logic         master_on_fab_reset = 1'b1; // master and interconnect are reset by fab_rst_n too
  logic         bus_select_block = 1'b0;    // the interconnect's data-phase select
  logic         bus_reset;
  logic [31:0]  bus_hwdata;                 // HWDATA as the slave sees it

  assign bus_reset = master_on_fab_reset && fab_rst_n !== 1'b1;

  assign ahb_hready = bus_interconnect ? ((bus_select_block && !bus_reset) ? ahb_hreadyout : 1'b1)
                                       : (other_slave_stall ? 1'b0 : ahb_hreadyout);

  always @(posedge fab_clk) begin
    if (bus_reset) bus_select_block <= 1'b0;
    else if (ahb_hready === 1'b1) bus_select_block <= ahb_hsel && ahb_htrans[1];
  end

  // A master on the fabric reset clears its write data as soon as the reset asserts, so a word the
  // bridge loads after that point differs from the one written.
  assign bus_hwdata = bus_reset ? 32'h0 : ahb_hwdata;

  bushtit_vmc dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_prim       (in_prim),
    .rast_valid    (rast_valid),
    .rast_view     (rast_view),
    .rast_record   (rast_record),
    .rast_credit   (rast_credit),
    .clip_valid    (clip_valid),
    .clip_ready    (clip_ready),
    .clip_view     (clip_view),
    .clip_version  (clip_version),
    .clip_handle   (clip_handle),
    .clip_vertex   (clip_vertex),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (bus_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // core_clk toggles every half period, rounded to 1 ps. The rising edges of fab_clk are 2.5 ns apart plus an
  // offset that sweeps up and down over one core period in steps of a hundredth of it, so that the bridge's
  // crossings meet every phase of core_clk at any core period while fab_clk keeps 400 MHz on average.
  // +fab_offset_ns moves the first rising edge and +fab_sweep=0 holds the offset.
  realtime core_period = 1.0;
  longint  core_half_ps = 0;
  localparam longint  FAB_PERIOD_PS = 2500;
  localparam longint  EDGE_GUARD_PS = 3;       // no edge of one clock closer than this to an edge of the other
  localparam longint  SWEEP_STEPS   = 100;     // fab_clk cycles to move over one core period

  realtime fab_offset = 0.37;
  logic    fab_sweep = 1'b1;
  realtime fab_cycle_request = 0.0;            // a step's length for the cycle that starts on the next rising edge
  realtime fab_last_toggle = 0.0;
  realtime fab_next_toggle = 0.0;
  realtime fab_next_rise = 0.0;
  longint  fab_edge_count = 0;                 // rising edges so far, counted before each edge is seen

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    core_half_ps = $rtoi(core_period * 500.0 + 0.500001);
    forever #(core_half_ps / 1000.0) core_clk = ~core_clk;
  end

  // Moves a time of fab_clk past the core edge that it would come too close to.
  function automatic longint clear_of_core_edges(input longint time_ps);
    longint into;
    into = time_ps % core_half_ps;
    if (into < EDGE_GUARD_PS) return time_ps + EDGE_GUARD_PS - into;
    if (into > core_half_ps - EDGE_GUARD_PS) return time_ps + core_half_ps - into + EDGE_GUARD_PS;
    return time_ps;
  endfunction

  function automatic longint sweep_ps(input longint cycle_number);
    longint span;
    longint place;
    span = 2 * core_half_ps;
    place = (cycle_number * ((span + SWEEP_STEPS - 1) / SWEEP_STEPS)) % (2 * span);
    return place <= span ? place : 2 * span - place;
  endfunction

  // A requested cycle replaces one of the schedule, and the next edge returns to the schedule.
  initial begin
    real    offset_ns;
    int     sweep;
    longint first_ps;
    longint rise_ps;
    longint fall_ps;
    longint next_ps;
    longint cycle_number;
    if ($value$plusargs("fab_offset_ns=%f", offset_ns)) fab_offset = offset_ns;
    if ($value$plusargs("fab_sweep=%d", sweep)) fab_sweep = sweep != 0;
    wait (core_half_ps > 0);
    first_ps = $rtoi(fab_offset * 1000.0 + 0.5) + FAB_PERIOD_PS / 2;
    rise_ps = clear_of_core_edges(first_ps);
    fab_next_rise = rise_ps / 1000.0;
    fab_next_toggle = fab_next_rise;
    #(rise_ps / 1000.0);
    cycle_number = 0;
    forever begin
      cycle_number++;
      if (fab_cycle_request > 0.0)
        next_ps = rise_ps + $rtoi(fab_cycle_request * 1000.0 + 0.5);
      else
        next_ps = first_ps + cycle_number * FAB_PERIOD_PS + (fab_sweep ? sweep_ps(cycle_number) : 0);
      fab_cycle_request = 0.0;
      next_ps = clear_of_core_edges(next_ps);
      fall_ps = clear_of_core_edges(rise_ps + (next_ps - rise_ps) / 2);
      fab_edge_count++;
      fab_last_toggle = $realtime;
      fab_next_toggle = fall_ps / 1000.0;
      fab_next_rise = next_ps / 1000.0;
      fab_clk = 1'b1;
      #((fall_ps - rise_ps) / 1000.0);
      fab_last_toggle = $realtime;
      fab_next_toggle = fab_next_rise;
      fab_clk = 1'b0;
      #((next_ps - fall_ps) / 1000.0);
      rise_ps = next_ps;
    end
  end

  // A change of core_rst_n, which both domains sample, is moved off a fab_clk edge. Callers time it at least
  // 2% of a core period from a core edge, so the move never reaches that edge.
  task automatic clear_of_fab_edges();
    if ($realtime - fab_last_toggle < EDGE_GUARD_PS / 1000.0 || fab_next_toggle - $realtime < EDGE_GUARD_PS / 1000.0)
      #(2 * EDGE_GUARD_PS / 1000.0);
  endtask

  // Place of a time in the core cycle that starts on a rising edge of core_clk, from 0 to 1.
  function automatic real core_phase(input realtime at);
    longint into;
    into = ($rtoi(at * 1000.0 + 0.5) + core_half_ps) % (2 * core_half_ps);
    return real'(into) / real'(2 * core_half_ps);
  endfunction

  realtime core_edge_time = 0.0;
  realtime fab_edge_time = 0.0;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge fab_clk) fab_edge_time = $realtime;

  // REGISTER MAP
  localparam logic [11:0] CURRENT_VERSION = 12'h800;
  localparam logic [11:0] CULL_BACK       = 12'h804;
  localparam logic [11:0] STATUS          = 12'h808;
  localparam logic [11:0] CREDIT_ERROR    = 12'h80C;
  localparam logic [11:0] VERSION_COUNT   = 12'h810;

  function automatic logic [11:0] vstate_address(input logic [1:0] version, input logic [3:0] view, input int word);
    return {1'b0, version, view, 3'(word), 2'b00};
  endfunction

  // RESULTS
  int      errors = 0;
  string   test_name = "";
  realtime watchdog_ns = 100000.0;

  int      fail_limit = 40;

  function automatic void fail(input string message);
    errors++;
    if (errors <= fail_limit) $display("BENCH FAIL %t %s", $realtime, message);
  endfunction

  function automatic string record_text(input logic [255:0] r);
    string edges;
    string rest;
    edges = $sformatf("x0 %06h y0 %06h a0 %07h b0 %07h a1 %07h b1 %07h", r[23:0], r[47:24], r[72:48], r[97:73],
                      r[122:98], r[147:123]);
    rest = $sformatf(" area %08h box %0d %0d %0d %0d handle %04h front %b version %0d reserved %b", r[179:148],
                     r[193:180], r[207:194], r[221:208], r[235:222], r[251:236], r[252], r[254:253], r[255]);
    return {edges, rest};
  endfunction

  // BENCH STATE
  longint       cycle = 0;
  logic         core_reset_seen = 1'b0;
  logic         fab_reset_seen = 1'b0;

  // Each domain enters reset on the second or third rising edge after its reset port falls and leaves
  // it on the fourth or fifth after the port rises. The later edge is taken when the ports show that
  // the earlier one passed without it: a port still active after the second edge, or in_ready still
  // low after the fourth. With nominal synchronizers only the earlier edges occur.
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  logic         core_domain_reset = 1'b0;   // the core is in reset after the last edge
  logic         core_just_released = 1'b0;  // the last edge took the core out of reset
  logic         core_entry_open = 1'b0;     // the last edge was the second after the fall
  logic         core_entry_known = 1'b0;    // the ports would show a core still running after it
  logic         core_leave_open = 1'b0;     // the last edge was the fourth after the rise
  logic         core_reset_reported = 1'b0;
  int           core_entry_edges [2:3];     // resets that entered on each edge
  int           core_entry_unknown = 0;     // and those whose ports left the edge open
  int           core_leave_edges [4:5];
  int           core_leave_edge = 4;        // edge of the last release
  int           handshake_high_edges = 0;   // edges since core_rst_n rose, at the last intake handshake
  int           core_entry_handshakes = 0;  // transfers on the edges between a fall and the entry
  int           core_entry_records = 0;
  int           core_entry_clips = 0;

  // view state, version and culls as the design should hold them
  logic [255:0] state_model [4][VIEWS];
  logic         state_written [4][VIEWS];
  logic [1:0]   version_model = 2'd0;
  logic [15:0]  cull_back_model = '0;
  logic         cull_back_known = 1'b1;     // cleared by a write whose effect is open
  logic [15:0]  credit_error_model = '0;

  // staging word of the view-state writes
  logic         stage_valid = 1'b0;
  logic [5:0]   stage_tag = '0;
  logic [6:0]   stage_mask = '0;
  logic [255:0] stage_data = '0;

  // expected outputs in per-view order
  logic [255:0] expect_record [VIEWS][$];
  int           expect_record_serial [VIEWS][$];
  logic [383:0] expect_clip_vertex [VIEWS][$];
  logic [17:0]  expect_clip_tag [VIEWS][$];
  int           expect_clip_serial [VIEWS][$];

  // counts
  int           serial = 0;
  int           prims_accepted = 0;
  int           records_seen = 0;
  int           clips_seen = 0;
  int           records_by_view [VIEWS];
  int           clips_by_view [VIEWS];
  int           outcome_count [VIEWS][4];
  int           version_copies [4];
  int           version_seen [4];
  int           version_dropped [4];        // rejected or culled in the model
  int           records_by_version [4];
  int           clips_by_version [4];
  longint       record_cycles [$];
  longint       clip_cycles [$];
  longint       handshake_cycles [$];
  logic         keep_cycles = 1'b0;
  longint       first_handshake_cycle = -1;
  longint       first_record_cycle = -1;

  // intake driver
  logic [415:0] intake_queue [$];
  int           intake_intent [$];
  int           presented_intent = ANY;
  int           intake_spacing = 1;
  int           intake_wait = 0;
  logic         intake_hold = 1'b0;
  logic         intake_noise = 1'b0;
  logic         intake_flush = 1'b0;
  int           next_handle = 1;

  // rasterizer model
  logic [15:0]  raster_hold = '0;
  int           raster_delay = 4;
  int           raster_jitter = 0;
  longint       credit_due [VIEWS][$];
  int           raster_occupancy [VIEWS];
  logic [15:0]  raster_release_one = '0;
  logic [15:0]  extra_credit = '0;

  // clip port
  logic         clip_ready_random = 1'b0;
  int           clip_ready_percent = 100;
  int           clip_ready_period = 0;      // clip_ready high one cycle in this many, when not 0
  int           clip_ready_phase = 0;
  logic         clip_pending = 1'b0;
  logic [405:0] clip_pending_payload = '0;

  // round-robin check
  logic         rr_check = 1'b0;
  logic [15:0]  rr_set = '1;
  int           rr_last = -1;

  initial begin
    for (int v = 0; v < VIEWS; v++) begin
      records_by_view[v] = 0;
      clips_by_view[v] = 0;
      raster_occupancy[v] = 0;
      for (int n = 0; n < 4; n++) outcome_count[v][n] = 0;
      for (int n = 0; n < 4; n++) state_model[n][v] = 'x;
      for (int n = 0; n < 4; n++) state_written[n][v] = 1'b0;
    end
    for (int n = 0; n < 4; n++) begin
      version_copies[n] = 0;
      version_seen[n] = 0;
      version_dropped[n] = 0;
      records_by_version[n] = 0;
      clips_by_version[n] = 0;
    end
  end

  // EXPECTATIONS
  function automatic void expect_copies(input logic [415:0] prim, input int intent);
    logic [1:0]   outcome;
    logic [255:0] record;
    logic [383:0] vertices;
    for (int v = 0; v < VIEWS; v++) begin
      if (prim[384+v]) begin
        if (!state_written[version_model][v])
          fail($sformatf("bench: view %0d of version %0d used before it was programmed", v, version_model));
        outcome = model_copy(prim, state_model[version_model][v], 4'(v), version_model, cull_back_model[v], record,
                             vertices);
        outcome_count[v][outcome]++;
        version_copies[version_model]++;
        if (outcome >= 2'd2) version_dropped[version_model]++;
        if (intent != ANY && int'(outcome) != intent)
          fail($sformatf("stimulus: handle %04h view %0d has outcome %0d in the model, %0d intended", prim[415:400], v,
                         outcome, intent));
        case (outcome)
          2'd0: begin
            expect_record[v].push_back(record);
            expect_record_serial[v].push_back(serial);
          end
          2'd1: begin
            expect_clip_vertex[v].push_back(vertices);
            expect_clip_tag[v].push_back({version_model, prim[415:400]});
            expect_clip_serial[v].push_back(serial);
          end
          default: ;
        endcase
      end
    end
    serial++;
  endfunction

  function automatic void flush_expectations();
    for (int v = 0; v < VIEWS; v++) begin
      expect_record[v].delete();
      expect_record_serial[v].delete();
      expect_clip_vertex[v].delete();
      expect_clip_tag[v].delete();
      expect_clip_serial[v].delete();
    end
    for (int n = 0; n < 4; n++) begin
      version_copies[n] = 0;
      version_seen[n] = 0;
      version_dropped[n] = 0;
    end
  endfunction

  function automatic int expectations_left();
    int total;
    total = 0;
    for (int v = 0; v < VIEWS; v++) total += expect_record[v].size() + expect_clip_vertex[v].size();
    return total;
  endfunction

  // CORE-SIDE CHECKS, RASTERIZER MODEL AND INTAKE DRIVER
  always @(posedge core_clk) begin
    logic        handshake;
    logic        presenting;
    logic        in_reset;
    logic        released;
    logic        active;
    logic [15:0] pulses;
    int          view;
    int          number;
    logic [255:0] expected;
    cycle++;
    handshake = 1'b0;

    // core domain reset from the edge counts and the ports
    in_reset = core_domain_reset;
    released = core_just_released;
    core_just_released = 1'b0;
    active = in_ready === 1'b1 || rast_valid === 1'b1 || clip_valid === 1'b1;
    if (core_entry_open) begin
      core_entry_open = 1'b0;
      if (core_entry_known && in_ready === 1'b0 && active)
        fail($sformatf("ports entered reset on different edges: in_ready 0 rast_valid %b clip_valid %b", rast_valid,
                       clip_valid));
      if (active) begin
        in_reset = 1'b0;
        core_entry_edges[3]++;
      end else if (core_entry_known) begin
        core_entry_edges[2]++;
      end else begin
        core_entry_unknown++;
      end
    end
    if (core_leave_open) begin
      core_leave_open = 1'b0;
      if (active) begin
        core_leave_edges[4]++;
      end else begin
        in_reset = 1'b1;
        released = 1'b0;
        core_just_released = 1'b1;
        core_leave_edge = 5;
        core_leave_edges[5]++;
      end
    end
    if (core_rst_n === 1'b1) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
    if (core_low_edges == 2 && !core_domain_reset) begin
      // With in_ready high before this edge and nothing taken on it, only the reset can hold it low after it.
      core_domain_reset = 1'b1;
      core_entry_open = 1'b1;
      core_entry_known = in_ready === 1'b1 && !in_valid;
      core_reset_reported = 1'b0;
    end
    if (core_domain_reset && core_high_edges == 4) begin
      core_domain_reset = 1'b0;
      core_just_released = 1'b1;
      core_leave_edge = 4;
      core_leave_open = 1'b1;
    end

    if (in_reset) begin
      // no transfer while the core is in reset, reported once a reset
      if (core_reset_seen && !core_reset_reported &&
          (in_ready !== 1'b0 || rast_valid !== 1'b0 || clip_valid !== 1'b0)) begin
        fail($sformatf("port active with the core in reset: in_ready %b rast_valid %b clip_valid %b", in_ready,
                       rast_valid, clip_valid));
        core_reset_reported = 1'b1;
      end
      core_reset_seen = 1'b1;
      flush_expectations();
      for (int v = 0; v < VIEWS; v++) begin
        credit_due[v].delete();
        raster_occupancy[v] = 0;
      end
      clip_pending = 1'b0;
      stage_valid = 1'b0;
      version_model = 2'd0;
      cull_back_model = '0;
      cull_back_known = 1'b1;
      credit_error_model = '0;
      rast_credit <= extra_credit;
      extra_credit = '0;
      raster_release_one = '0;
    end else if (core_reset_seen) begin
      if ($isunknown({in_ready, rast_valid, clip_valid}))
        fail($sformatf("unknown control output: in_ready %b rast_valid %b clip_valid %b", in_ready, rast_valid,
                       clip_valid));
      if (released && in_ready !== 1'b1)
        fail("in_ready low on the first edge after the core left reset, with the intake empty");
      if (core_rst_n !== 1'b1) begin
        core_entry_handshakes += int'(in_valid && in_ready === 1'b1);
        core_entry_records += int'(rast_valid === 1'b1);
        core_entry_clips += int'(clip_valid === 1'b1 && clip_ready);
      end

      // intake
      if (in_valid && in_ready === 1'b1) begin
        handshake = 1'b1;
        handshake_high_edges = core_high_edges;
        if ($isunknown(in_prim)) fail("bench: unknown primitive presented");
        expect_copies(in_prim, presented_intent);
        prims_accepted++;
        if (first_handshake_cycle < 0) first_handshake_cycle = cycle;
        if (keep_cycles) handshake_cycles.push_back(cycle);
      end

      // raster records
      if (rast_valid === 1'b1) begin
        view = int'(rast_view);
        if ($isunknown(rast_view)) begin
          fail("unknown rast_view with rast_valid");
        end else if (expect_record[view].size() == 0) begin
          fail($sformatf("unexpected record on view %0d: %s", view, record_text(rast_record)));
        end else begin
          expected = expect_record[view].pop_front();
          number = expect_record_serial[view].pop_front();
          if (rast_record !== expected)
            fail($sformatf("record of primitive %0d on view %0d\n    expected %s\n    observed %s", number, view,
                           record_text(expected), record_text(rast_record)));
          version_seen[expected[254:253]]++;
          records_by_version[expected[254:253]]++;
        end
        if (!$isunknown(rast_view)) begin
          records_by_view[view]++;
          raster_occupancy[view]++;
          if (raster_occupancy[view] > CREDITS)
            fail($sformatf("view %0d sent a record to a full rasterizer queue (%0d held)", view,
                           raster_occupancy[view]));
          credit_due[view].push_back(cycle + raster_delay + random_int(0, raster_jitter));
          if (credit_due[view].size() > 1 && credit_due[view][$] < credit_due[view][$-1])
            credit_due[view][$] = credit_due[view][$-1];
        end
        records_seen++;
        if (first_record_cycle < 0) first_record_cycle = cycle;
        if (keep_cycles) record_cycles.push_back(cycle);
        if (rr_check) begin
          if (rr_last >= 0) begin
            int next_view;
            next_view = -1;
            for (int k = 1; k <= VIEWS; k++) begin
              if (rr_set[(rr_last + k) % VIEWS]) begin
                next_view = (rr_last + k) % VIEWS;
                break;
              end
            end
            if (view != next_view)
              fail($sformatf("round robin: view %0d issued after view %0d, view %0d expected", view, rr_last,
                             next_view));
          end
          rr_last = view;
        end
      end

      // clip port, which holds an offered copy until it is taken
      if (clip_pending && (clip_valid !== 1'b1 ||
                           {clip_view, clip_version, clip_handle, clip_vertex} !== clip_pending_payload))
        fail("clip port withdrew or changed an offered copy before clip_ready");
      clip_pending = (clip_valid === 1'b1) && !clip_ready;
      clip_pending_payload = {clip_view, clip_version, clip_handle, clip_vertex};
      if (clip_valid === 1'b1 && clip_ready) begin
        view = int'(clip_view);
        if ($isunknown(clip_view)) begin
          fail("unknown clip_view with clip_valid");
        end else if (expect_clip_vertex[view].size() == 0) begin
          fail($sformatf("unexpected clip transfer on view %0d, handle %04h", view, clip_handle));
        end else begin
          logic [383:0] vertices;
          logic [17:0]  tag;
          vertices = expect_clip_vertex[view].pop_front();
          tag = expect_clip_tag[view].pop_front();
          number = expect_clip_serial[view].pop_front();
          if ({clip_version, clip_handle} !== tag || clip_vertex !== vertices)
            fail({$sformatf("clip transfer of primitive %0d on view %0d\n", number, view),
                  $sformatf("    expected version %0d handle %04h vertices %096h\n", tag[17:16], tag[15:0], vertices),
                  $sformatf("    observed version %0d handle %04h vertices %096h", clip_version, clip_handle,
                            clip_vertex)});
          version_seen[tag[17:16]]++;
          clips_by_version[tag[17:16]]++;
          clips_by_view[view]++;
        end
        clips_seen++;
        if (keep_cycles) clip_cycles.push_back(cycle);
      end

      // credits back from the rasterizers
      pulses = extra_credit;
      extra_credit = '0;
      for (int v = 0; v < VIEWS; v++) begin
        if (credit_due[v].size() > 0 && (raster_release_one[v] || (!raster_hold[v] && credit_due[v][0] <= cycle)))
        begin
          void'(credit_due[v].pop_front());
          raster_occupancy[v]--;
          pulses[v] = 1'b1;
        end
      end
      raster_release_one = '0;
      rast_credit <= pulses;
    end

    // intake driver
    if (intake_flush) begin
      intake_queue.delete();
      intake_intent.delete();
      in_valid <= 1'b0;
      intake_wait = 0;
      intake_flush = 1'b0;
    end else begin
      presenting = in_valid && !handshake;
      if (handshake) intake_wait = intake_spacing - 1;
      if (!presenting) begin
        if (intake_wait == 0 && intake_queue.size() > 0 && !intake_hold) begin
          in_valid <= 1'b1;
          in_prim <= intake_queue.pop_front();
          presented_intent = intake_intent.pop_front();
        end else begin
          if (intake_wait > 0) intake_wait--;
          in_valid <= 1'b0;
          if (intake_noise) in_prim <= {13{32'($urandom)}};
        end
      end
    end

    if (clip_ready_random) clip_ready <= random_int(0, 99) < clip_ready_percent;
    else if (clip_ready_period > 0) clip_ready <= (cycle % clip_ready_period) == clip_ready_phase;
  end

  // PORT TIMING
  // A control output may change only in the time step of a rising edge of its own clock.
  always @(in_ready or rast_valid or clip_valid)
    if ($realtime != core_edge_time)
      fail($sformatf("in_ready %b rast_valid %b clip_valid %b changed %.3f ns after a rising edge of core_clk", in_ready,
                     rast_valid, clip_valid, $realtime - core_edge_time));

  always @(ahb_hreadyout or ahb_hresp)
    if ($realtime != fab_edge_time)
      fail($sformatf("hreadyout %b hresp %b changed %.3f ns after a rising edge of fab_clk", ahb_hreadyout, ahb_hresp,
                     $realtime - fab_edge_time));

  // AHB RESPONSE CHECKS
  // The bridge's own view of its data phase is followed, since it owes a response to the one it held
  // when it entered reset, or whose address phase the bus completed while it was in reset, unless the
  // core was in reset as well.
  logic    ahb_error_first = 1'b0;
  int      fab_low_edges = 0;
  int      fab_high_edges = 0;
  logic    fab_domain_reset = 1'b0;
  logic    fab_reset_reported = 1'b0;
  int      fab_after_release = 0;         // 1 on the first edge after the bridge left reset
  logic    bridge_data_phase = 1'b0;
  logic    bridge_owed = 1'b0;
  logic    bus_whole_reset = 1'b0;
  logic    owed_while_deselected = 1'b0;
  realtime fab_fall_edge_time [1:3];
  realtime fab_rise_edge_time [1:7];

  // The entry and release edges of the bridge, as for the core. Out of reset the bridge answers with
  // OKAY or ERROR after the release edge, never with a wait state. After the second edge, a response
  // shows the bridge still running, and so does the lack of one where it has no data phase or owes the
  // second ERROR cycle.
  logic    fab_entry_open = 1'b0;
  logic    fab_entry_known = 1'b0;
  logic    fab_entry_late = 1'b0;
  logic    fab_leave_open = 1'b0;
  int      fab_entry_edge = 2;            // edges of the last reset
  int      fab_leave_edge = 4;
  int      fab_entry_edges [2:3];
  int      fab_entry_unknown = 0;
  int      fab_leave_edges [4:5];

  // Edges of fab_clk after the last fall and rise of core_rst_n, which bound the bridge's own view of the
  // core reset. Times of edges still to come read as far in the future.
  localparam realtime LATER = 1.0e9;

  int      core_low_fab_edges = 0;
  int      core_high_fab_edges = 0;
  realtime core_fall_fab_time [1:3] = '{LATER, LATER, LATER};
  realtime core_rise_fab_time [1:5] = '{LATER, LATER, LATER, LATER, LATER};

  always @(posedge fab_clk) begin
    if (core_rst_n === 1'b1) begin
      if (core_high_fab_edges == 0) core_rise_fab_time = '{LATER, LATER, LATER, LATER, LATER};
      core_high_fab_edges++;
      core_low_fab_edges = 0;
      if (core_high_fab_edges <= 5) core_rise_fab_time[core_high_fab_edges] = $realtime;
    end else begin
      if (core_low_fab_edges == 0) core_fall_fab_time = '{LATER, LATER, LATER};
      core_low_fab_edges++;
      core_high_fab_edges = 0;
      if (core_low_fab_edges <= 3) core_fall_fab_time[core_low_fab_edges] = $realtime;
    end
  end

  always @(posedge fab_clk) begin
    logic in_reset;
    logic taken;
    logic active;
    int   after;
    in_reset = fab_domain_reset;
    after = fab_after_release;
    fab_after_release = (fab_after_release == 0 || fab_after_release >= 2) ? 0 : fab_after_release + 1;
    taken = ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
    active = ahb_hreadyout === 1'b1 || ahb_hresp === 1'b1;

    // bridge reset from the edge counts and the responses
    if (fab_entry_open) begin
      fab_entry_open = 1'b0;
      fab_entry_edge = 2;
      if (active) begin
        in_reset = 1'b0;
        fab_entry_late = 1'b1;
        fab_entry_edge = 3;
        fab_entry_edges[3]++;
      end else if (fab_entry_known) begin
        fab_entry_edges[2]++;
      end else begin
        fab_entry_unknown++;
      end
    end
    if (fab_leave_open) begin
      fab_leave_open = 1'b0;
      fab_leave_edge = 4;
      if (active) begin
        fab_leave_edges[4]++;
      end else begin
        in_reset = 1'b1;
        after = 0;
        fab_after_release = 1;
        fab_leave_edge = 5;
        fab_leave_edges[5]++;
      end
    end

    if (in_reset) begin
      if (fab_reset_seen && !fab_reset_reported && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("AHB response with the bridge in reset: hreadyout %b hresp %b, an OKAY wait state expected",
                       ahb_hreadyout, ahb_hresp));
        fab_reset_reported = 1'b1;
      end
      fab_reset_seen = 1'b1;
      ahb_error_first = 1'b0;
      if (taken) bridge_owed = 1'b1;
      if (core_rst_n !== 1'b1) bus_whole_reset = 1'b1;
    end else if (fab_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("unknown AHB response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));

      if (after == 1) begin
        // first cycle after the reset
        if (bridge_owed && !bus_whole_reset) begin
          if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
            fail($sformatf("first edge after a fabric reset: hreadyout %b hresp %b, the first ERROR cycle expected",
                           ahb_hreadyout, ahb_hresp));
          owed_while_deselected = ahb_hready === 1'b1;
          ahb_error_first = !owed_while_deselected;
          bridge_data_phase = owed_while_deselected ? taken : 1'b1;
        end else begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("first edge after a fabric reset that owes nothing: hreadyout %b hresp %b, OKAY expected",
                           ahb_hreadyout, ahb_hresp));
          owed_while_deselected = 1'b0;
          ahb_error_first = 1'b0;
          bridge_data_phase = taken;
        end
      end else begin
        if (after == 2 && owed_while_deselected) begin
          // no second ERROR cycle: the bridge took the address phase of that cycle or went idle
          if (ahb_hresp !== 1'b0 || ahb_hreadyout !== !bridge_data_phase)
            fail($sformatf("after an ERROR cycle with another slave ready: hreadyout %b hresp %b, %s expected",
                           ahb_hreadyout, ahb_hresp, bridge_data_phase ? "a wait state" : "idle"));
          ahb_error_first = 1'b0;
        end else begin
          if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
            fail("AHB ERROR response without its second cycle");
          if (!ahb_error_first && ahb_hresp && ahb_hreadyout)
            fail("AHB ERROR response without its first, waited cycle");
          ahb_error_first = ahb_hresp && !ahb_hreadyout;
        end
        if (bridge_data_phase && ahb_hreadyout === 1'b1) bridge_data_phase = 1'b0;
        if (!bridge_data_phase && taken) bridge_data_phase = 1'b1;
      end
    end

    // fabric domain reset from the edge counts
    if (fab_rst_n === 1'b1) begin
      fab_high_edges++;
      fab_low_edges = 0;
      if (fab_high_edges <= 7) fab_rise_edge_time[fab_high_edges] = $realtime;
    end else begin
      fab_low_edges++;
      fab_high_edges = 0;
      if (fab_low_edges <= 3) fab_fall_edge_time[fab_low_edges] = $realtime;
    end
    if ((fab_low_edges == 2 && !fab_domain_reset) || fab_entry_late) begin
      fab_domain_reset = 1'b1;
      fab_entry_open = !fab_entry_late;
      fab_entry_known = !bridge_data_phase || ahb_error_first;
      fab_entry_late = 1'b0;
      fab_reset_reported = 1'b0;
      bridge_owed = bridge_data_phase;
      bus_whole_reset = core_rst_n !== 1'b1;
    end
    if (fab_domain_reset && fab_high_edges == 4) begin
      fab_domain_reset = 1'b0;
      fab_after_release = 1;
      fab_leave_open = 1'b1;
    end
  end

  // WAITING
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge fab_clk);
  endtask

  // Waits for a rising fab_clk edge in the first or the second half of a core cycle.
  task automatic fab_edge_in_half(input int half);
    do @(posedge fab_clk);
    while (int'(core_phase($realtime) >= 0.5) != half);
  endtask

  // Waits for a rising fab_clk edge in an eighth of a core cycle. With the offset held only some eighths come,
  // so the wait ends after 400 edges in any case.
  task automatic fab_edge_in_eighth(input int eighth);
    int waited;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while ($rtoi(core_phase($realtime) * 8.0) != eighth && waited < 400);
  endtask

  task automatic send(input logic [415:0] prim, input int intent);
    intake_queue.push_back(prim);
    intake_intent.push_back(intent);
  endtask

  function automatic logic [15:0] take_handle();
    next_handle = (next_handle + 1) % 65536;
    return 16'(next_handle);
  endfunction

  task automatic wait_intake_idle(input int limit);
    int count;
    count = 0;
    while ((intake_queue.size() > 0 || in_valid) && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (intake_queue.size() > 0 || in_valid)
      fail($sformatf("intake stalled: %0d primitives not accepted after %0d cycles", intake_queue.size() + 1, limit));
  endtask

  task automatic wait_view_records(input int view, input int count, input int limit);
    int waited;
    waited = 0;
    while (records_by_view[view] < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (records_by_view[view] < count)
      fail($sformatf("view %0d: %0d records after %0d cycles, %0d expected", view, records_by_view[view], limit,
                     count));
  endtask

  task automatic pause_intake();
    intake_hold = 1'b1;
    wait_intake_idle_presented(20000);
  endtask

  task automatic wait_intake_idle_presented(input int limit);
    int count;
    count = 0;
    while (in_valid && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (in_valid) fail("intake stalled with a primitive presented");
  endtask

  task automatic resume_intake();
    intake_hold = 1'b0;
  endtask

  // AHB MASTER
  // One process drives the bus, so that the many callers share a single copy of the transfer.
  // Transfers are single, with an idle cycle between them. A fabric reset ends one at once only when
  // the master is on that reset; otherwise the master waits through it like any wait state.
  // Write data outside its data phase, and the address and direction of idle cycles, are random.
  logic        ahb_request = 1'b0;
  logic        ahb_request_write = 1'b0;
  logic        ahb_request_immediate = 1'b0;
  logic [11:0] ahb_request_address = '0;
  logic [31:0] ahb_request_wdata = '0;
  logic [2:0]  ahb_request_size = 3'd2;
  logic [1:0]  ahb_request_trans = 2'b10;
  logic [31:0] ahb_result_rdata = '0;
  logic        ahb_result_error = 1'b0;
  logic        ahb_result_aborted = 1'b0;
  logic        ahb_data_phase = 1'b0;
  int          ahb_wait_states [0:31];    // OKAY word transfers by their wait states
  realtime     ahb_address_time = 0.0;    // edge that completed the address phase
  realtime     ahb_end_time = 0.0;        // edge that completed the data phase
  longint      ahb_address_edge = 0;      // the same edges by their count
  longint      ahb_end_edge = 0;
  int          address_eighths [8];       // address phases by eighth of the core cycle

  // A nonblocking assignment in an initial block runs as a blocking one under Verilator, so the
  // bus is driven from an always process.
  always begin
    int waits;
    wait (ahb_request === 1'b1);
    ahb_result_aborted = 1'b0;
    ahb_result_error = 1'b0;
    ahb_result_rdata = '0;
    if (!ahb_request_immediate) @(posedge fab_clk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= ahb_request_address;
    ahb_htrans <= ahb_request_trans;
    ahb_hwrite <= ahb_request_write;
    ahb_hsize  <= ahb_request_size;

    // address phase
    waits = 0;
    do begin
      @(posedge fab_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && !bus_reset && waits < 2000);
    ahb_address_time = $realtime;
    ahb_address_edge = fab_edge_count;
    if (!bus_reset) address_eighths[$rtoi(core_phase($realtime) * 8.0)]++;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    if (bus_reset) begin
      ahb_hwdata <= 32'($urandom);
      ahb_result_aborted = 1'b1;
    end else if (waits >= 2000) begin
      fail($sformatf("AHB address phase at %03h never accepted", ahb_request_address));
    end else if (!ahb_request_trans[1]) begin
      // IDLE and BUSY take no wait state and answer OKAY
      ahb_hwdata <= 32'h0000_5A5A;
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%s transfer answered hreadyout %b hresp %b, a zero-wait OKAY expected",
                       ahb_request_trans == 2'b00 ? "IDLE" : "BUSY", ahb_hreadyout, ahb_hresp));
    end else begin
      ahb_hwdata <= ahb_request_wdata;

      // data phase
      ahb_data_phase = 1'b1;
      waits = 0;
      do begin
        @(posedge fab_clk);
        waits++;
      end while (ahb_hready !== 1'b1 && !bus_reset && waits < 2000);
      ahb_data_phase = 1'b0;
      ahb_end_time = $realtime;
      ahb_end_edge = fab_edge_count;
      if (bus_reset) begin
        ahb_hwdata <= 32'($urandom);
        ahb_result_aborted = 1'b1;
      end else if (waits >= 2000) begin
        fail($sformatf("AHB transfer at %03h never completed", ahb_request_address));
      end else begin
        ahb_result_error = ahb_hresp;
        if (!ahb_hresp && waits <= 32) ahb_wait_states[waits - 1]++;
        ahb_result_rdata = ahb_hrdata;
        ahb_hwdata <= 32'($urandom);
        if ($isunknown(ahb_hresp))
          fail($sformatf("AHB transfer at %03h ended with an unknown response", ahb_request_address));
      end
    end
    ahb_request = 1'b0;
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input logic immediate, output logic [31:0] rdata,
                              output logic error, output logic aborted);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_wdata = wdata;
    ahb_request_size = size;
    ahb_request_immediate = immediate;
    ahb_request_trans = 2'b10;
    ahb_request = 1'b1;
    wait (ahb_request === 1'b0);
    rdata = ahb_result_rdata;
    error = ahb_result_error;
    aborted = ahb_result_aborted;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error,
                           input string what);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, rdata, error, aborted);
    if (error !== expect_error)
      fail($sformatf("%s: write of %08h to %03h answered %s, %s expected", what, data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, rdata, error, aborted);
    if (error !== 1'b0) fail($sformatf("%s: read of %03h answered ERROR", what, address));
    else if (rdata !== expected)
      fail($sformatf("%s: read of %03h gave %08h, %08h expected", what, address, rdata, expected));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    logic aborted;
    ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, rdata, error, aborted);
    if (error !== 1'b0) fail($sformatf("read of %03h answered ERROR", address));
  endtask

  task automatic ahb_expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                                  input string what);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, rdata, error, aborted);
    if (error !== 1'b1)
      fail($sformatf("%s: %s of %03h with size %0d answered OKAY, ERROR expected", what, write ? "write" : "read",
                     address, size));
  endtask

  task automatic ahb_idle_transfer(input logic [1:0] trans);
    ahb_request_write = 1'b1;
    ahb_request_address = CULL_BACK;
    ahb_request_size = 3'd2;
    ahb_request_immediate = 1'b0;
    ahb_request_trans = trans;
    ahb_request = 1'b1;
    wait (ahb_request === 1'b0);
  endtask

  // REGISTERS
  task automatic set_version(input logic [1:0] version);
    pause_intake();
    ahb_write(CURRENT_VERSION, {30'h0, version}, 1'b0, "CURRENT_VERSION");
    version_model = version;
    resume_intake();
  endtask

  // The cull flags are read in setup, so the caller must have drained copies whose facing matters.
  task automatic set_cull_back(input logic [15:0] mask);
    ahb_write(CULL_BACK, {16'h0, mask}, 1'b0, "CULL_BACK");
    cull_back_model = mask;
  endtask

  // One view-state word, with the response predicted from the staging rules. The caller states
  // whether the version still has copies in the block.
  task automatic vstate_write_now(input logic [1:0] version, input logic [3:0] view, input int word,
                              input logic [31:0] data, input logic busy, input string what);
    logic expect_error;
    if (version == version_model || busy) expect_error = 1'b1;
    else if (word < 7) expect_error = 1'b0;
    else expect_error = !(stage_valid && stage_tag == {version, view} && stage_mask == 7'h7F) ||
                        scissor_out_of_range({data, stage_data[223:192]});
    ahb_write(vstate_address(version, view, word), data, expect_error,
              $sformatf("%s, view state (%0d, %0d) word %0d", what, version, view, word));
    if (!expect_error) begin
      if (word < 7) begin
        if (!stage_valid || stage_tag != {version, view}) begin
          stage_valid = 1'b1;
          stage_tag = {version, view};
          stage_mask = '0;
        end
        stage_mask[word] = 1'b1;
        stage_data[32*word +: 32] = data;
      end else begin
        state_model[version][view] = {data, stage_data[223:0]};
        state_written[version][view] = 1'b1;
        stage_mask = '0;
      end
    end
  endtask


  // Any scissor bound above 16383 in words 6 and 7.
  function automatic logic scissor_out_of_range(input logic [63:0] words);
    return |{words[63:62], words[47:46], words[31:30], words[15:14]};
  endfunction

  // A screen view for every view, with lens coefficients within 0.1.
  task automatic program_screens(input logic [1:0] version);
    for (int v = 0; v < VIEWS; v++)
      program_entry(version, 4'(v), screen_state(random_real(-0.1, 0.1), random_real(-0.1, 0.1)));
  endtask

  task automatic check_registers(input string what);
    ahb_read_check(CURRENT_VERSION, {30'h0, version_model}, what);
    ahb_read_check(CULL_BACK, {16'h0, cull_back_model}, what);
    check_credit_error(what);
  endtask

  task automatic check_credit_error(input string what);
    logic [31:0] value;
    ahb_read(CREDIT_ERROR, value);
    if (value !== {16'h0, credit_error_model})
      fail($sformatf("%s: CREDIT_ERROR reads %08h, %04h expected", what, value, credit_error_model));
  endtask

  task automatic check_counts_zero(input string what);
    ahb_read_check(STATUS, 32'h0, what);
    for (int n = 0; n < 4; n++) ahb_read_check(VERSION_COUNT + 12'(4 * n), 32'h0, what);
  endtask

  // DRAINING
  // Waits for every expected output, then for STATUS to clear, then for the lane and setup to empty.
  task automatic drain_now(input string what);
    int          waited;
    logic [31:0] status;
    wait_intake_idle(40000);
    waited = 0;
    while (expectations_left() > 0 && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (expectations_left() > 0) begin
      fail($sformatf("%s: %0d outputs missing", what, expectations_left()));
      for (int v = 0; v < VIEWS; v++)
        if (expect_record[v].size() > 0 || expect_clip_vertex[v].size() > 0)
          $display("    view %0d: %0d records and %0d clip transfers missing, %0d held by the rasterizer", v,
                   expect_record[v].size(), expect_clip_vertex[v].size(), raster_occupancy[v]);
      flush_expectations();
    end
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(STATUS, status);
      if (status == 32'h0) break;
    end
    if (status != 32'h0) fail($sformatf("%s: STATUS stays %08h with nothing queued", what, status));
    core_cycles(LANE_DEPTH + SETUP_LAT + 24);
    for (int n = 0; n < 4; n++) begin
      version_copies[n] = 0;
      version_seen[n] = 0;
      version_dropped[n] = 0;
    end
  endtask

  // Holds every credit of the views, sends 17 visible copies to each and expects exactly 16 records.
  task automatic credit_audit_now(input logic [15:0] views, input string what);
    int base [VIEWS];
    drain_now({what, ", before the credit audit"});
    for (int v = 0; v < VIEWS; v++) base[v] = records_by_view[v];
    raster_hold = views;
    for (int i = 0; i < CREDITS + 1; i++) send(visible_triangle(1'b1, views, take_handle()), RECORD);
    for (int v = 0; v < VIEWS; v++)
      if (views[v]) wait_view_records(v, base[v] + CREDITS, 4000);
    core_cycles(200);
    for (int v = 0; v < VIEWS; v++)
      if (views[v] && records_by_view[v] != base[v] + CREDITS)
        fail($sformatf("%s: view %0d sent %0d records on %0d credits", what, v, records_by_view[v] - base[v],
                       CREDITS));
    raster_hold = '0;
    drain_now({what, ", after the credit audit"});
  endtask

  // SHARED OPERATIONS
  // The long helpers run in one process and the tests call them through short requests. This
  // keeps a single copy of each in the compiled bench.
  typedef enum {OP_NONE, OP_DRAIN, OP_AUDIT, OP_VSTATE, OP_PROGRAM} operation_t;

  operation_t   operation = OP_NONE;
  string        operation_text = "";
  logic [1:0]   operation_version = '0;
  logic [3:0]   operation_view = '0;
  int           operation_word = 0;
  logic [31:0]  operation_data = '0;
  logic         operation_flag = 1'b0;
  logic [255:0] operation_state = '0;
  logic [15:0]  operation_views = '0;

  initial begin
    forever begin
      wait (operation != OP_NONE);
      case (operation)
        OP_DRAIN: drain_now(operation_text);
        OP_AUDIT: credit_audit_now(operation_views, operation_text);
        OP_VSTATE: vstate_write_now(operation_version, operation_view, operation_word, operation_data, operation_flag,
                                    operation_text);
        OP_PROGRAM:
          for (int word = 0; word < 8; word++)
            vstate_write_now(operation_version, operation_view, word, operation_state[32*word +: 32], 1'b0, "program");
        default: ;
      endcase
      operation = OP_NONE;
    end
  end

  task automatic run_operation(input operation_t code);
    operation = code;
    wait (operation == OP_NONE);
  endtask

  task automatic drain(input string what);
    operation_text = what;
    run_operation(OP_DRAIN);
  endtask

  task automatic credit_audit(input logic [15:0] views, input string what);
    operation_views = views;
    operation_text = what;
    run_operation(OP_AUDIT);
  endtask

  task automatic vstate_write(input logic [1:0] version, input logic [3:0] view, input int word,
                              input logic [31:0] data, input logic busy, input string what);
    operation_version = version;
    operation_view = view;
    operation_word = word;
    operation_data = data;
    operation_flag = busy;
    operation_text = what;
    run_operation(OP_VSTATE);
  endtask

  task automatic program_entry(input logic [1:0] version, input logic [3:0] view, input logic [255:0] state);
    operation_version = version;
    operation_view = view;
    operation_state = state;
    run_operation(OP_PROGRAM);
  endtask

  // The reset sequences with forks run in processes of their own. Inlined into the reset run, their
  // forks were split across generated functions and the bench did not compile.
  logic core_resets_running = 1'b0;
  logic fabric_resets_running = 1'b0;

  initial forever begin
    wait (core_resets_running);
    core_reset_on_transfers();
    core_resets_running = 1'b0;
  end

  initial forever begin
    wait (fabric_resets_running);
    fabric_resets();
    fabric_resets_running = 1'b0;
  end

  // RESETS
  // At power-up both reset ports fall together. They rise in the order that +reset_order gives: fab_first (the
  // default), core_first or together. Each domain gets an access on its first edge out of reset.
  string   reset_order = "fab_first";
  realtime core_rise_time = 0.0;

  initial void'($value$plusargs("reset_order=%s", reset_order));

  task automatic power_on();
    int taken;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #40.0;
    taken = prims_accepted;
    case (reset_order)
      "fab_first": begin
        @(negedge fab_clk);
        #0.3;
        fab_rst_n = 1'b1;
        bridge_first_access();
        core_release();
        core_first_access(taken);
      end
      "core_first": begin
        core_release();
        core_first_access(taken);
        core_cycles(12);
        @(negedge fab_clk);
        #0.3;
        fab_rst_n = 1'b1;
        bridge_first_access();
      end
      "together": begin
        send(power_on_triangle(), ANY);
        @(negedge core_clk);
        #(0.2 * core_period);
        clear_of_fab_edges();
        fab_rst_n = 1'b1;
        core_rst_n = 1'b1;
        core_rise_time = $realtime;
        fork
          core_first_access(taken);
          bridge_first_access();
        join
      end
      default: fail($sformatf("bench: no reset order named %s", reset_order));
    endcase
    core_cycles(10);
    if (in_ready !== 1'b1) fail("in_ready low 10 cycles after reset with the design empty");

    // the bridge serves transfers from the fifth or sixth fab_clk edge after the core's release
    fab_cycles(6);
  endtask

  // A primitive with an empty mask, which leaves nothing to expect, waits at the intake through the reset.
  function automatic logic [415:0] power_on_triangle();
    return triangle(vertex(0.0, 0.0, 0.5, 1.0), vertex(0.25, 0.0, 0.5, 1.0), vertex(0.0, 0.25, 0.5, 1.0), 16'h0000,
                    take_handle());
  endfunction

  task automatic core_release();
    send(power_on_triangle(), ANY);
    @(negedge core_clk);
    #(0.2 * core_period);
    clear_of_fab_edges();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // The primitive must be taken on the first edge after the core leaves reset.
  task automatic core_first_access(input int taken);
    for (int waited = 0; waited < 12 && prims_accepted == taken; waited++) @(negedge core_clk);
    if (prims_accepted == taken)
      fail("primitive offered through the reset not taken in the 12 cycles after core_rst_n rose");
    else if (handshake_high_edges != core_leave_edge + 1)
      fail($sformatf("primitive offered through the reset taken on edge %0d after core_rst_n rose, %0d expected",
                     handshake_high_edges, core_leave_edge + 1));
  endtask

  // A read offered so that the bridge takes it on the first edge after it leaves reset. The bridge answers ERROR
  // while it sees the core in reset, up to the third fab_clk edge after core_rst_n rises, and serves the read
  // from the fifth edge on.
  task automatic bridge_first_access();
    logic [31:0] value;
    logic        error;
    logic        aborted;
    logic        core_low;
    wait_fab_release();
    ahb_transfer(1'b0, CULL_BACK, '0, 3'd2, 1'b1, value, error, aborted);
    core_low = core_rst_n !== 1'b1 || ahb_address_time < core_rise_time;
    if (ahb_address_time != fab_rise_edge_time[fab_leave_edge + 1])
      fail("bench: read not offered on the first edge after the bridge left reset at power-up");
    else if (aborted)
      fail("bench: read at power-up aborted");
    else if ((core_low || ahb_address_time <= core_rise_fab_time[3]) && !error)
      fail($sformatf("read on the first edge after the bridge left reset answered OKAY, %s, ERROR expected",
                     core_low ? "the core in reset" : "core_rst_n up for 3 fab_clk edges or less"));
    else if (!core_low && ahb_address_time >= core_rise_fab_time[5] && (error || value !== 32'h0))
      fail($sformatf("read on the first edge after the bridge left reset answered %s %08h, OKAY 00000000 expected",
                     error ? "ERROR" : "OKAY", value));
  endtask

  // Asserts core_rst_n at a fraction of a core cycle after a rising edge and releases it at another.
  task automatic core_reset(input real assert_phase, input real release_phase, input realtime width);
    @(posedge core_clk);
    #(assert_phase * core_period);
    clear_of_fab_edges();
    core_rst_n = 1'b0;
    #(width);
    @(posedge core_clk);
    #(release_phase * core_period);
    clear_of_fab_edges();
    core_rst_n = 1'b1;
  endtask

  // RATES
  function automatic real span_rate(input longint first, input longint last, input int count);
    return real'(last - first) / real'(count);
  endfunction

  task automatic check_rate(input string name, input real rate);
    $display("RATE %s %.3f", name, rate);
    if (rate > real'(COPY_CYCLES) + 0.005)
      fail($sformatf("%s: %.3f cycles a copy, %0d expected", name, rate, COPY_CYCLES));
  endtask

  // TESTS
  // Sixteen views at full load, for throughput, latency and power.
  task automatic test_workload();
    int   first;
    int   count;
    real  cycles_per_copy;
    power_on();
    program_screens(2'd1);
    set_version(2'd1);
    raster_delay = 4;
    first_handshake_cycle = -1;
    first_record_cycle = -1;
    record_cycles.delete();
    keep_cycles = 1'b1;
    for (int i = 0; i < 160; i++) send(visible_triangle(1'b1, 16'hFFFF, take_handle()), RECORD);
    drain("workload");
    keep_cycles = 1'b0;

    first = 25 * VIEWS;
    count = 100 * VIEWS;
    if (record_cycles.size() < first + count + 1) begin
      fail($sformatf("workload: %0d records, %0d expected", record_cycles.size(), 160 * VIEWS));
      cycles_per_copy = 0.0;
    end else begin
      cycles_per_copy = span_rate(record_cycles[first], record_cycles[first + count], count);
    end
    // Sustained load starts with the record counted first; power is averaged from there.
    if (record_cycles.size() > first)
      $display("FIGURE window_from_ns %0d", int'((record_cycles[first] - 1) * core_period));
    $display("FIGURE latency_cycles %0d", first_record_cycle - first_handshake_cycle);
    $display("FIGURE cycles_per_copy %.4f", cycles_per_copy);
    $display("FIGURE multiplier_share %0d", MUL_SHARE);
    if (first_record_cycle - first_handshake_cycle > 40)
      fail($sformatf("latency %0d cycles, 40 at most", first_record_cycle - first_handshake_cycle));
    if (cycles_per_copy / MUL_SHARE > 3.0 + 0.0005)
      fail($sformatf("%.4f cycles a copy with MUL_SHARE %0d, 3.0 a share at most", cycles_per_copy, MUL_SHARE));
    check_credit_error("workload");
  endtask

  // One view, one primitive every 12 cycles.
  task automatic test_partial();
    int  count;
    real spacing;
    power_on();
    program_entry(2'd1, 4'd5, screen_state(0.05, -0.03));
    set_version(2'd1);
    raster_delay = 4;
    intake_spacing = 12;
    handshake_cycles.delete();
    keep_cycles = 1'b1;
    for (int i = 0; i < 300; i++) send(visible_triangle(random_int(0, 3) != 0, 16'h0020, take_handle()), RECORD);
    drain("partial");
    keep_cycles = 1'b0;
    count = handshake_cycles.size() - 1;
    spacing = span_rate(handshake_cycles[0], handshake_cycles[count], count);
    $display("RATE partial_spacing %.3f", spacing);
    if (count > 10)
      $display("FIGURE window_from_ns %0d", int'((handshake_cycles[10] - 1) * core_period));
    if (spacing != 12.0) fail($sformatf("partial load ran at one primitive every %.3f cycles, 12 expected", spacing));
    if (records_by_view[5] != 300) fail($sformatf("partial load: %0d records, 300 expected", records_by_view[5]));
  endtask

  // Reset, then clocks alone. No output may move.
  task automatic test_idle();
    logic [710:0] snapshot;
    power_on();
    core_cycles(50);
    $display("FIGURE window_from_ns %0d", int'($realtime));
    snapshot = {in_ready, rast_valid, rast_view, rast_record, clip_valid, clip_view, clip_version, clip_handle,
                clip_vertex, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out};
    if (in_ready !== 1'b1 || rast_valid !== 1'b0 || clip_valid !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("idle outputs: in_ready %b rast_valid %b clip_valid %b hreadyout %b hresp %b", in_ready,
                     rast_valid, clip_valid, ahb_hreadyout, ahb_hresp));
    for (int i = 0; i < 3000; i++) begin
      @(negedge core_clk);
      if ({in_ready, rast_valid, rast_view, rast_record, clip_valid, clip_view, clip_version, clip_handle, clip_vertex,
           ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out} !== snapshot) begin
        fail($sformatf("an output moved in cycle %0d of the idle run", i));
        break;
      end
    end
  endtask

  // Round robin, starvation, saturation, W1C and returns that meet an issue.
  task automatic test_credits();
    int base;
    int other_base;
    int released;
    power_on();
    program_screens(2'd1);
    set_version(2'd1);
    raster_delay = 4;

    // round robin over sixteen backlogged views
    for (int i = 0; i < 30; i++) send(visible_triangle(1'b1, 16'hFFFF, take_handle()), RECORD);
    wait (records_seen >= 4 * VIEWS);
    @(negedge core_clk);
    rr_set = 16'hFFFF;
    rr_last = -1;
    rr_check = 1'b1;
    wait (records_seen >= 27 * VIEWS);
    @(negedge core_clk);
    rr_check = 1'b0;
    drain("round robin");

    // views 3 and 9 starve, the other fourteen go on at full rate
    raster_hold = 16'h0208;
    base = records_by_view[3];
    other_base = records_by_view[9];
    for (int i = 0; i < 20; i++) send(visible_triangle(1'b1, 16'hFFFF, take_handle()), RECORD);
    wait_view_records(3, base + CREDITS, 4000);
    wait_view_records(9, other_base + CREDITS, 4000);
    wait_intake_idle(4000);
    base = records_by_view[3];
    for (int i = 0; i < 40; i++) send(visible_triangle(1'b1, 16'hFDF7, take_handle()), RECORD);
    core_cycles(300);
    rr_set = 16'hFDF7;
    rr_last = -1;
    rr_check = 1'b1;
    record_cycles.delete();
    keep_cycles = 1'b1;
    core_cycles(800);
    rr_check = 1'b0;
    keep_cycles = 1'b0;
    check_rate("starved_neighbours", span_rate(record_cycles[0], record_cycles[$], record_cycles.size() - 1));
    if (records_by_view[3] != base || raster_occupancy[9] != CREDITS)
      fail($sformatf("starved views sent records without credit: view 3 %0d, view 9 %0d held",
                     records_by_view[3] - base, raster_occupancy[9]));

    // more than half the store passes the copies still queued for views 3 and 9
    for (int i = 0; i < 200; i++) begin
      int view;
      view = random_int(0, 13);
      view = view + (view >= 3) + (view >= 8);
      send(visible_triangle(1'b1, 16'(1 << view), take_handle()), RECORD);
    end
    wait_intake_idle(8000);
    raster_hold[3] = 1'b0;
    core_cycles(100);
    raster_hold[9] = 1'b0;
    drain("starvation");

    // A primitive queued for starved view 3 holds the tail of the store. Younger primitives of other
    // views, with a few empty masks among them, fill the rest of it and the two intake entries.
    raster_hold[3] = 1'b1;
    base = records_by_view[3];
    for (int i = 0; i < CREDITS + 1; i++) send(visible_triangle(1'b1, 16'h0008, take_handle()), RECORD);
    wait_view_records(3, base + CREDITS, 3000);
    wait_intake_idle(1000);
    base = prims_accepted;
    other_base = records_seen;
    for (int i = 0; i < STORE_DEPTH + 20; i++) begin
      int view;
      if (i % 10 == 5 && i < 60) send(visible_triangle(1'b1, 16'h0000, take_handle()), ANY);
      view = random_int(4, 15);
      send(visible_triangle(1'b1, 16'(1 << view), take_handle()), RECORD);
    end
    core_cycles(4000);
    if (prims_accepted - base != STORE_DEPTH - 1 + 6 + 2 || records_seen - other_base != STORE_DEPTH - 1)
      fail($sformatf("store full behind one entry: %0d primitives taken and %0d records, %0d and %0d expected",
                     prims_accepted - base, records_seen - other_base, STORE_DEPTH - 1 + 6 + 2, STORE_DEPTH - 1));
    raster_hold[3] = 1'b0;
    drain("store full");

    // empty masks into an idle intake while the store is full
    raster_hold[3] = 1'b1;
    base = records_by_view[3];
    for (int i = 0; i < CREDITS + 1; i++) send(visible_triangle(1'b1, 16'h0008, take_handle()), RECORD);
    wait_view_records(3, base + CREDITS, 3000);
    wait_intake_idle(1000);
    other_base = records_seen;
    for (int i = 0; i < STORE_DEPTH - 1; i++) begin
      int view;
      view = random_int(4, 15);
      send(visible_triangle(1'b1, 16'(1 << view), take_handle()), RECORD);
    end
    wait_intake_idle(3000);
    for (int waited = 0; waited < 3000 && records_seen - other_base < STORE_DEPTH - 1; waited++) core_cycles(1);
    core_cycles(20);
    base = prims_accepted;
    for (int i = 0; i < 8; i++) send(visible_triangle(1'b1, 16'h0000, take_handle()), ANY);
    core_cycles(12);
    if (prims_accepted - base != 8)
      fail($sformatf("store full: %0d of 8 empty-mask primitives taken in 12 cycles, all expected",
                     prims_accepted - base));

    // A visible primitive behind them waits for an entry, which shows the store was full.
    other_base = records_seen;
    send(visible_triangle(1'b1, 16'h0010, take_handle()), RECORD);
    core_cycles(200);
    if (records_seen != other_base)
      fail($sformatf("store full: %0d records from a primitive with no free entry", records_seen - other_base));
    raster_hold[3] = 1'b0;
    drain("empty masks with the store full");

    // saturation at 16 with the sticky error bit, and write-one-to-clear
    extra_credit[6] = 1'b1;
    core_cycles(10);
    credit_error_model[6] = 1'b1;
    check_credit_error("one credit above 16");
    extra_credit[0] = 1'b1;
    extra_credit[15] = 1'b1;
    core_cycles(1);
    extra_credit[6] = 1'b1;
    core_cycles(1);
    extra_credit[6] = 1'b1;
    core_cycles(10);
    credit_error_model[0] = 1'b1;
    credit_error_model[15] = 1'b1;
    check_credit_error("credits above 16 on three views");
    ahb_write(CREDIT_ERROR, 32'h0000_0040, 1'b0, "CREDIT_ERROR clear");
    credit_error_model[6] = 1'b0;
    check_credit_error("CREDIT_ERROR after clearing bit 6");
    ahb_write(CREDIT_ERROR, 32'h0000_0000, 1'b0, "CREDIT_ERROR write of zero");
    check_credit_error("CREDIT_ERROR after writing zero");
    ahb_write(CREDIT_ERROR, 32'hFFFF_FFFF, 1'b0, "CREDIT_ERROR clear all");
    credit_error_model = '0;
    check_credit_error("CREDIT_ERROR after clearing all");
    credit_audit(16'h8041, "saturated views");

    // returns spaced 1 to 8 cycles apart on a view with no credit, one of them in the cycle of an issue
    raster_hold[11] = 1'b1;
    base = records_by_view[11];
    for (int i = 0; i < CREDITS; i++) send(visible_triangle(1'b1, 16'h0800, take_handle()), RECORD);
    wait_view_records(11, base + CREDITS, 2000);
    for (int i = 0; i < CREDITS; i++) send(visible_triangle(1'b1, 16'h0800, take_handle()), RECORD);
    wait_intake_idle(2000);
    core_cycles(50);
    released = 0;
    for (int spacing = 1; spacing <= 8; spacing++) begin
      raster_release_one[11] = 1'b1;
      core_cycles(spacing);
      raster_release_one[11] = 1'b1;
      core_cycles(60);
      released += 2;
      if (records_by_view[11] != base + CREDITS + released)
        fail($sformatf("view 11 returns %0d cycles apart: %0d records for %0d credits returned", spacing,
                       records_by_view[11] - base - CREDITS, released));
    end

    // returns on several views in one cycle, with issues under way
    raster_hold = 16'h0F0F;
    for (int i = 0; i < 40; i++) send(visible_triangle(1'b1, 16'h0F0F, take_handle()), RECORD);
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      if (random_int(0, 2) == 0) raster_release_one = 16'($urandom) & 16'h0F0F;
    end
    raster_hold = '0;
    drain("returns meeting issues");
    credit_audit(16'hFFFF, "credits");
    check_credit_error("credits");
  endtask

  // Clip backpressure.
  task automatic test_clip();
    int  base;
    power_on();
    program_screens(2'd1);
    set_version(2'd1);
    raster_delay = 4;

    // one clipped copy waits, the other fifteen views keep full rate
    clip_ready = 1'b0;
    send(clipped_triangle(PLANE_NEAR, 16'h0001, take_handle()), CLIPPED);
    wait (clip_valid === 1'b1);
    for (int i = 0; i < 100; i++) send(visible_triangle(1'b1, 16'hFFFE, take_handle()), RECORD);
    core_cycles(300);
    record_cycles.delete();
    keep_cycles = 1'b1;
    core_cycles(900);
    keep_cycles = 1'b0;
    check_rate("one_clip_waiting", span_rate(record_cycles[0], record_cycles[$], record_cycles.size() - 1));
    if (clips_seen != 0) fail("clip transfer with clip_ready low");
    @(negedge core_clk);
    clip_ready = 1'b1;
    drain("one clipped copy waiting");

    // the clip buffer fills and stops issue, and nothing is lost once clip_ready rises
    clip_ready = 1'b0;
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) send(clipped_triangle(random_int(0, 5), 16'hFFFF, take_handle()), CLIPPED);
      else send(visible_triangle(1'b1, 16'hFFFF, take_handle()), RECORD);
    end
    core_cycles(600);
    base = records_seen;
    core_cycles(200);
    if (records_seen != base) fail("records still leave with the clip buffer full and clip_ready low");
    @(negedge core_clk);
    clip_ready = 1'b1;
    drain("clip buffer full");

    // clip_ready high one cycle in N at every phase, against clipped copies at full rate
    for (int period = 2; period <= 7; period++) begin
      for (int phase = 0; phase < period; phase++) begin
        clip_ready_phase = phase;
        clip_ready_period = period;
        for (int i = 0; i < 8; i++) begin
          send(clipped_triangle(random_int(0, 5), 16'h0004, take_handle()), CLIPPED);
          if (i % 4 == 0) send(visible_triangle(1'b1, 16'h0008, take_handle()), RECORD);
        end
        drain("periodic clip_ready");
      end
    end
    clip_ready_period = 0;

    // clip_ready at random, mixed traffic on random views
    clip_ready_random = 1'b1;
    for (int percent = 20; percent <= 80; percent += 30) begin
      clip_ready_percent = percent;
      for (int i = 0; i < 100; i++) begin
        logic [15:0] mask;
        mask = 16'($urandom) | 16'(1 << random_int(0, 15));
        case (random_int(0, 3))
          0: send(visible_triangle(1'b1, mask, take_handle()), RECORD);
          1: send(visible_triangle(1'b0, mask, take_handle()), RECORD);
          2: send(clipped_triangle(random_int(0, 5), mask, take_handle()), CLIPPED);
          default: send(rejected_triangle(random_int(0, 5), mask, take_handle()), REJECTED);
        endcase
      end
      drain("random clip_ready");
    end
    clip_ready_random = 1'b0;
    @(negedge core_clk);
    clip_ready = 1'b1;
    credit_audit(16'hFFFF, "clip");
  endtask

  // A small triangle over the scissor window [800, 1000] x [400, 600] of a 1920x1080 view.
  function automatic logic [415:0] window_triangle(input logic [15:0] mask, input logic [15:0] handle);
    logic [415:0] prim;
    real          cx;
    real          cy;
    cx = random_real(-0.12, 0.0);
    cy = random_real(-0.2, 0.05);
    prim = triangle(vertex(cx - 0.04, cy - 0.04, 0.5, 1.0), vertex(cx + 0.04, cy - 0.03, 0.5, 1.0),
                    vertex(cx, cy + 0.05, 0.5, 1.0), mask, handle);
    return prim;
  endfunction

  // With w' = 1, vertex 0 lies beyond -2 and vertices 1 and 2 beyond +2 on one axis.
  function automatic logic [415:0] straddle_triangle(input logic on_y, input logic [15:0] mask,
                                                     input logic [15:0] handle);
    if (on_y)
      return triangle(vertex(0.0, -3.0, 0.5, 1.0), vertex(-1.0, 3.0, 0.5, 1.0), vertex(1.0, 3.0, 0.5, 1.0), mask,
                      handle);
    return triangle(vertex(-3.0, 0.0, 0.5, 1.0), vertex(3.0, -1.0, 0.5, 1.0), vertex(3.0, 1.0, 0.5, 1.0), mask, handle);
  endfunction

  // Culls, trivial rejects, the clip decision and empty masks.
  task automatic test_culls();
    logic [127:0] point;
    logic [255:0] edge_state;
    logic [1:0]   outcome;
    logic [255:0] record;
    logic [383:0] vertices;
    int           base [VIEWS];
    power_on();
    program_entry(2'd1, 4'd0, screen_state(0.0, 0.0));
    program_entry(2'd1, 4'd1, view_state(0.0, 0.0, 960.0, 540.0, 960.0, 540.0, 16'd800, 16'd400, 16'd1000, 16'd600));
    program_entry(2'd1, 4'd2, screen_state(0.05, -0.05));
    program_entry(2'd1, 4'd3, view_state(0.0, 0.0, 960.0, 540.0, 960.0, 540.0, 16'd1000, 16'd0, 16'd999, 16'd1079));

    // view 4 has bounds of exactly 16383 over a viewport of 32000 by 18000 pixels
    edge_state = view_state(0.02, 0.0, 16000.0, 9000.0, 16000.0, 9000.0, 16'd0, 16'd0, 16'd16383, 16'd16383);
    program_entry(2'd1, 4'd4, edge_state);
    for (int v = 5; v < VIEWS; v++)
      program_entry(2'd1, 4'(v), screen_state(random_real(-0.1, 0.1), random_real(-0.1, 0.1)));
    set_version(2'd1);
    raster_delay = 4;

    // zero area: one point, and three points on a line
    point = vertex(0.125, -0.25, 0.5, 1.0);
    send(triangle(point, point, point, 16'h0001, take_handle()), CULLED);
    send(triangle(vertex(0.0, 0.0, 0.5, 1.0), vertex(0.25, 0.25, 0.5, 1.0), vertex(0.5, 0.5, 0.5, 1.0), 16'h0001,
                  take_handle()), CULLED);
    send(triangle(vertex(-0.5, 0.25, 0.1, 1.0), vertex(0.5, 0.25, 0.2, 1.0), vertex(0.0, 0.25, 0.9, 1.0), 16'h0001,
                  take_handle()), CULLED);

    // back faces with the flag of the view set and clear
    drain("zero area");
    set_cull_back(16'h5555);
    for (int i = 0; i < 20; i++) send(visible_triangle(1'b0, 16'hFFE4, take_handle()), ANY);
    for (int i = 0; i < 10; i++) send(visible_triangle(1'b1, 16'hFFE4, take_handle()), RECORD);
    drain("back faces");
    for (int v = 5; v < VIEWS; v++)
      if (outcome_count[v][v % 2 == 0 ? CULLED : RECORD] < 20)
        fail($sformatf("view %0d: back faces were not %s", v, v % 2 == 0 ? "culled" : "kept"));
    set_cull_back(16'h0000);

    // scissor: outside the window, over it, an empty box and bounds above 16383
    for (int i = 0; i < 6; i++)
      send(triangle(vertex(0.3, 0.3, 0.5, 1.0), vertex(0.6, 0.35, 0.5, 1.0), vertex(0.4, 0.7, 0.5, 1.0), 16'h0002,
                    take_handle()), CULLED);
    for (int i = 0; i < 10; i++) send(window_triangle(16'h0002, take_handle()), RECORD);
    for (int i = 0; i < 10; i++) send(visible_triangle(1'b1, 16'h0008, take_handle()), CULLED);
    for (int i = 0; i < 20; i++) send(visible_triangle(1'b1, 16'h0010, take_handle()), ANY);

    // view 4: a box reaching past pixel 16383 ends there, and one wholly beyond it is empty
    send(triangle(vertex(-0.1, 0.7, 0.5, 1.0), vertex(0.15, 0.7, 0.5, 1.0), vertex(0.02, 0.95, 0.5, 1.0), 16'h0010,
                  take_handle()), RECORD);
    outcome = model_copy(triangle(vertex(-0.1, 0.7, 0.5, 1.0), vertex(0.15, 0.7, 0.5, 1.0),
                                  vertex(0.02, 0.95, 0.5, 1.0), 16'h0010, 16'h0), edge_state, 4'd4, 2'd1, 1'b0, record,
                         vertices);
    if (outcome != 2'(RECORD) || record[221:208] != 14'd16383 || record[235:222] != 14'd16383 ||
        record[193:180] < 14'd14000)
      fail($sformatf("model: box across pixel 16383 is %0d %0d %0d %0d", record[193:180], record[207:194],
                     record[221:208], record[235:222]));
    send(triangle(vertex(0.1, 0.0, 0.5, 1.0), vertex(0.3, 0.0, 0.5, 1.0), vertex(0.2, 0.5, 0.5, 1.0), 16'h0010,
                  take_handle()), CULLED);

    // trivial rejects on each plane, and the x/w' of 30, 35 and 40 in a 1920-pixel view
    for (int plane = 0; plane < 6; plane++)
      for (int i = 0; i < 4; i++) send(rejected_triangle(plane, 16'hFFE5, take_handle()), REJECTED);
    send(triangle(vertex(30.0, 0.1, 0.5, 1.0), vertex(35.0, 0.3, 0.5, 1.0), vertex(40.0, 0.2, 0.5, 1.0), 16'h0001,
                  take_handle()), REJECTED);
    send(triangle(vertex(0.1, 0.1, -0.5, 1.0), vertex(0.3, 0.1, -0.25, 1.0), vertex(0.2, 0.4, -1.0, 1.0), 16'h0001,
                  take_handle()), REJECTED);

    // straddling each plane, and outside on different planes
    for (int plane = 0; plane < 6; plane++)
      for (int i = 0; i < 4; i++) send(clipped_triangle(plane, 16'hFFE5, take_handle()), CLIPPED);
    send(triangle(vertex(30.0, 0.1, 0.5, 1.0), vertex(0.5, 0.3, 0.5, 1.0), vertex(40.0, 0.2, 0.5, 1.0), 16'h0001,
                  take_handle()), CLIPPED);
    send(triangle(vertex(0.1, 0.1, -0.5, 1.0), vertex(0.3, 0.1, 0.25, 1.0), vertex(0.2, 0.4, 0.5, 1.0), 16'h0001,
                  take_handle()), CLIPPED);
    send(triangle(outside_vertex(PLANE_RIGHT, 2.0), outside_vertex(PLANE_LEFT, 2.0), outside_vertex(PLANE_NEAR, 2.0),
                  16'hFFE5, take_handle()), CLIPPED);
    send(triangle(outside_vertex(PLANE_TOP, 2.0), outside_vertex(PLANE_BOTTOM, 2.0), outside_vertex(PLANE_EYE, 2.0),
                  16'hFFE5, take_handle()), CLIPPED);

    // every vertex outside a guard band, on opposite sides, in x and in y
    send(straddle_triangle(1'b0, 16'h0001, take_handle()), CLIPPED);
    send(straddle_triangle(1'b1, 16'h0001, take_handle()), CLIPPED);
    drain("culls and rejects");

    // Culled, rejected and clipped copies give back exactly their own credit. They come between
    // visible copies, so that a credit lost or returned twice changes the count of records.
    set_cull_back(16'h0004);
    for (int v = 0; v < VIEWS; v++) base[v] = records_by_view[v];
    raster_hold = '1;
    for (int i = 0; i < CREDITS / 2; i++) begin
      send(visible_triangle(1'b1, 16'hFFE5, take_handle()), RECORD);
      send(window_triangle(16'h0002, take_handle()), RECORD);
    end
    for (int i = 0; i < 20; i++) begin
      send(triangle(point, point, point, 16'h0001, take_handle()), CULLED);
      send(triangle(vertex(0.3, 0.3, 0.5, 1.0), vertex(0.6, 0.35, 0.5, 1.0), vertex(0.4, 0.7, 0.5, 1.0), 16'h0002,
                    take_handle()), CULLED);
      send(visible_triangle(1'b0, 16'h0004, take_handle()), CULLED);
      for (int plane = 0; plane < 6; plane++)
        send(rejected_triangle(plane, 16'(1 << (5 + plane)), take_handle()), REJECTED);
      for (int plane = 0; plane < 3; plane++)
        send(clipped_triangle(2 * plane + 1, 16'(1 << (11 + plane)), take_handle()), CLIPPED);
      send(straddle_triangle(i[0], 16'h0001, take_handle()), CLIPPED);
    end
    for (int i = 0; i < CREDITS / 2 + 1; i++) begin
      send(visible_triangle(1'b1, 16'hFFE5, take_handle()), RECORD);
      send(window_triangle(16'h0002, take_handle()), RECORD);
    end
    for (int v = 0; v < VIEWS; v++)
      if (v != 3 && v != 4) wait_view_records(v, base[v] + CREDITS, 6000);
    core_cycles(200);
    for (int v = 0; v < VIEWS; v++)
      if (v != 3 && v != 4 && records_by_view[v] != base[v] + CREDITS)
        fail($sformatf("view %0d: %0d records after 20 copies that were culled, rejected or clipped, %0d expected", v,
                       records_by_view[v] - base[v], CREDITS));
    raster_hold = '0;
    drain("credits of culled copies");
    set_cull_back(16'h0000);

    // an empty mask, then more primitives than the store holds
    send(triangle(point, point, point, 16'h0000, take_handle()), ANY);
    base[0] = records_seen;
    for (int i = 0; i < 300; i++) begin
      int view;
      view = random_int(5, 15);
      if (i % 50 == 25) send(visible_triangle(1'b1, 16'h0000, take_handle()), ANY);
      send(visible_triangle(1'b1, 16'(1 << view), take_handle()), RECORD);
    end
    drain("empty masks");
    if (records_seen - base[0] != 300) fail($sformatf("empty masks: %0d records of 300", records_seen - base[0]));
    credit_audit(16'hFFE5, "culls");

    // A commit with any bound above 16383 gets ERROR and leaves the entry as it was. Each refused entry
    // differs from the committed one beyond its scissor, so a write would show in the records.
    program_entry(2'd2, 4'd4, edge_state);
    for (int v = 12; v < 15; v++) program_entry(2'd2, 4'(v), screen_state(0.0, 0.0));
    program_entry(2'd2, 4'd5, screen_state(0.0, 0.0));
    program_entry(2'd2, 4'd4, view_state(0.03, 0.0, 16000.0, 9000.0, 15000.0, 9000.0, 16'h4E20, 16'd0, 16'd16383,
                                         16'd16383));
    vstate_write(2'd2, 4'd4, 7, edge_state[255:224], 1'b0, "word 7 with xmin above 16383 staged");
    program_entry(2'd2, 4'd12, view_state(0.0, 0.0, 960.0, 540.0, 900.0, 540.0, 16'd0, 16'hC064, 16'd1919, 16'd1079));
    program_entry(2'd2, 4'd13, view_state(0.0, 0.0, 960.0, 540.0, 900.0, 540.0, 16'd0, 16'd0, 16'h8005, 16'd1079));
    program_entry(2'd2, 4'd14, view_state(0.0, 0.0, 960.0, 540.0, 900.0, 540.0, 16'd0, 16'd0, 16'd1919, 16'h4000));
    program_entry(2'd2, 4'd5, view_state(0.0, 0.0, 10000.0, 540.0, 10000.0, 540.0, 16'd0, 16'd0, 16'd19999,
                                         16'd1079));
    set_version(2'd2);
    for (int i = 0; i < 10; i++) begin
      send(visible_triangle(1'b1, 16'h7020, take_handle()), RECORD);
      send(visible_triangle(1'b1, 16'h0010, take_handle()), ANY);
    end
    send(triangle(vertex(-0.1, 0.7, 0.5, 1.0), vertex(0.15, 0.7, 0.5, 1.0), vertex(0.02, 0.95, 0.5, 1.0), 16'h0010,
                  take_handle()), RECORD);
    drain("entries kept after refused commits");
  endtask

  // The reciprocal's bound, on the model, over random and boundary inputs.
  task automatic check_recip_bound();
    logic [31:0] v;
    logic [31:0] r;
    real         exact;
    real         ulp;
    int          misses;
    misses = 0;
    for (int i = 0; i < 6000 + 128 * 6; i++) begin
      if (i < 128 * 6) begin
        case (i % 6)
          0: v = {1'b0, 8'd127, 7'(i / 6), 16'h0000};
          1: v = {1'b1, 8'd127, 7'(i / 6), 16'hFFFF};
          2: v = {1'b0, 8'd1, 7'(i / 6), 16'h0000};
          3: v = {1'b1, 8'd252, 7'(i / 6), 16'hFFFF};
          4: v = {1'b0, 8'd252, 7'(i / 6), 16'h8000};
          default: v = {1'b0, 8'd1, 7'(i / 6), 16'(16'h7FFF + i)};
        endcase
      end else begin
        v = {1'($urandom), 8'(random_int(1, 252)), 23'($urandom)};
      end
      r = model_recip(v);
      exact = 1.0 / fp_real({1'b0, v[30:0]});
      ulp = fp_real({1'b0, r[30:23], 23'h1}) - fp_real({1'b0, r[30:23], 23'h0});
      if (!model_recip_within_bound(v, r) || r[31] != v[31] || (fp_real({1'b0, r[30:0]}) - exact > ulp * 0.0146) ||
          (exact - fp_real({1'b0, r[30:0]}) > ulp * 1.0040)) begin
        misses++;
        if (misses <= 5) fail($sformatf("reciprocal of %08h is %08h, outside the stated bound", v, r));
      end
    end
    if (model_recip(FP_QNAN) != FP_QNAN || model_recip(FP_NEG_ZERO) != FP_NEG_INF ||
        model_recip(FP_DENORMAL) != FP_INF || model_recip(FP_NEG_INF) != FP_NEG_ZERO ||
        model_recip(32'h7E80_0000) != FP_ZERO)
      fail("reciprocal of a special value differs from the table");
    $display("RECIP %0d inputs checked, %0d outside the bound", 6000 + 128 * 6, misses);
  endtask

  function automatic logic [15:0] random_bound();
    return (random_int(0, 3) == 0) ? 16'($urandom) : 16'($urandom % 16384);
  endfunction

  // FP special values in every vertex slot, then random encodings.
  task automatic test_fpspecial();
    logic [127:0] specials [$];
    logic [415:0] prim;
    check_recip_bound();
    power_on();
    program_entry(2'd1, 4'd0, screen_state(0.0, 0.0));
    program_entry(2'd1, 4'd1, screen_state(0.25, 0.0));
    program_entry(2'd1, 4'd2, screen_state(-0.3, 0.2));
    program_entry(2'd1, 4'd3, screen_state(0.0, 0.5));

    // viewports whose product or offset passes the clamp at 2^20 pixels, and offsets far above
    // and below the product
    program_entry(2'd1, 4'd4, view_state(0.0, 0.0, 4.0e6, 3.0e6, 0.0, 0.0, 16'd0, 16'd0, 16'd16383, 16'd16383));
    program_entry(2'd1, 4'd5, view_state(0.0, 0.0, 960.0, 540.0, 3.0e6, -3.0e6, 16'd0, 16'd0, 16'd16383, 16'd16383));
    program_entry(2'd1, 4'd6, {16'd16383, 16'd16383, 16'd0, 16'd0, fp32(540.0), fp32(960.0), FP_NEG_INF, FP_INF,
                               FP_ZERO, FP_ZERO});
    program_entry(2'd1, 4'd7, view_state(0.0, 0.0, 3.0e6, 540.0, -1048000.0, 540.0, 16'd0, 16'd0, 16'd16383,
                                         16'd16383));
    program_entry(2'd1, 4'd8, view_state(0.01, 0.0, 1.0e5, 3.0e3, 1.0e-9, 1.0e-4, 16'd0, 16'd0, 16'd16383,
                                         16'd16383));
    program_entry(2'd1, 4'd9, view_state(0.0, 0.02, 1.0e-2, 1.0e6, 3.0, 1.0e4, 16'd0, 16'd0, 16'd16383, 16'd16383));
    program_entry(2'd1, 4'd10, view_state(0.0, 0.0, 2.0e6, 540.0, 3.0e6, 540.0, 16'd0, 16'd0, 16'd16383, 16'd16383));
    program_entry(2'd1, 4'd11, view_state(0.0, 0.0, 960.0, 3.0e6, 960.0, -1048000.0, 16'd0, 16'd0, 16'd16383,
                                          16'd16383));
    program_entry(2'd1, 4'd12, view_state(0.0, 0.0, 3.0e38, 540.0, -1048000.0, 540.0, 16'd0, 16'd0, 16'd16383,
                                          16'd16383));
    program_entry(2'd1, 4'd13, view_state(0.0, 0.0, 960.0, -3.0e38, 960.0, 1048000.0, 16'd0, 16'd0, 16'd16383,
                                          16'd16383));
    for (int v = 14; v < VIEWS; v++)
      program_entry(2'd1, 4'(v), screen_state(random_real(-0.1, 0.1), random_real(-0.1, 0.1)));
    set_version(2'd1);
    for (int i = 0; i < 60; i++) send(visible_triangle(random_int(0, 1) == 1, 16'h0FF0, take_handle()), ANY);

    // A clamped product plus an offset near the opposite bound lands inside the 16.8 range, next
    // to a vertex whose product is not clamped (views 7, 10 and 11).
    for (int i = 0; i < 12; i++) begin
      real low;
      real high;
      real far;
      low = random_real(0.33, 0.345);
      high = random_real(0.36, 0.95);
      far = random_real(0.6, 0.95);
      send(triangle(vertex(low, -0.2, 0.5, 1.0), vertex(high, 0.1, 0.5, 1.0), vertex(far, 0.3, 0.5, 1.0), 16'h0080,
                    take_handle()), ANY);
      send(triangle(vertex(-0.2, low, 0.5, 1.0), vertex(0.1, high, 0.5, 1.0), vertex(0.3, far, 0.5, 1.0), 16'h0800,
                    take_handle()), ANY);
      send(triangle(vertex(-0.52 - low / 100.0, -0.2, 0.5, 1.0), vertex(-0.516, 0.1, 0.5, 1.0),
                    vertex(-far, 0.3, 0.5, 1.0), 16'h0400, take_handle()), ANY);

      // products beyond the largest FP32 value, between the screen edge and the guard band
      send(triangle(vertex(1.0 + far, -0.2, 0.5, 1.0), vertex(1.0 + high, 0.3, 0.5, 1.0), vertex(0.0, 0.1, 0.5, 1.0),
                    16'h1000, take_handle()), ANY);
      send(triangle(vertex(-0.2, 1.0 + far, 0.5, 1.0), vertex(0.3, 1.0 + high, 0.5, 1.0), vertex(0.1, 0.0, 0.5, 1.0),
                    16'h2000, take_handle()), ANY);
    end
    drain("viewport clamps");
    if (outcome_count[7][RECORD] < 6 || outcome_count[10][RECORD] < 6 || outcome_count[11][RECORD] < 6 ||
        outcome_count[12][RECORD] < 6 || outcome_count[13][RECORD] < 6)
      fail("too few records across the viewport clamp");
    set_cull_back(16'h0000);
    raster_delay = 4;

    specials.push_back(vertex_bits(FP_ZERO, FP_ZERO, FP_ZERO, FP_ZERO));
    specials.push_back(vertex_bits(FP_ZERO, FP_ZERO, fp32(0.5), FP_DENORMAL));
    specials.push_back(vertex_bits(fp32(0.1), fp32(-0.1), fp32(0.5), FP_DENORMAL));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.2), fp32(0.5), 32'h807F_FFFF));
    specials.push_back(vertex_bits(FP_ZERO, FP_ZERO, fp32(0.5), FP_NEG_ZERO));
    specials.push_back(vertex_bits(fp32(-0.5), FP_NEG_ZERO, fp32(0.5), FP_NEG_ZERO));
    specials.push_back(vertex_bits(fp32(-2.0), FP_ZERO, fp32(0.5), fp32(0.5)));
    specials.push_back(vertex_bits(fp32(2.0), fp32(-1.0), fp32(0.5), fp32(-0.5)));
    specials.push_back(vertex_bits(FP_QNAN, fp32(0.1), fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(32'h7F80_0001, fp32(0.1), fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(32'hFFC0_0001, fp32(0.1), fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), FP_QNAN, fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), FP_QNAN, FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), fp32(0.5), FP_QNAN));
    specials.push_back(vertex_bits(FP_INF, fp32(0.1), fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(FP_NEG_INF, fp32(0.1), fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), FP_INF, fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), fp32(0.5), FP_INF));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), fp32(0.5), FP_NEG_INF));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), FP_INF, FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), FP_NEG_INF, FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), FP_NEG_ZERO, FP_ONE));
    specials.push_back(vertex_bits(fp32(0.1), fp32(0.1), 32'h8000_0010, FP_ONE));
    specials.push_back(vertex_bits(fp32(1.0e38), fp32(1.0e38), fp32(0.5), fp32(3.0e38)));
    specials.push_back(vertex_bits(fp32(3.0e38), fp32(-3.0e38), FP_ONE, FP_MAX));
    specials.push_back(vertex_bits(FP_MAX, FP_ZERO, FP_ZERO, FP_MAX));
    specials.push_back(vertex_bits(fp32(0.5), fp32(0.5), fp32(0.5), fp32(1.0e38)));
    specials.push_back(vertex_bits(fp32(1.0e-37), fp32(-1.0e-37), fp32(0.5), FP_MIN_NORM));
    specials.push_back(vertex_bits(FP_MIN_NORM, FP_MIN_NORM, FP_MIN_NORM, FP_MIN_NORM));
    specials.push_back(vertex_bits(FP_DENORMAL, 32'h8000_0100, fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(fp32(2.0), fp32(-2.0), fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(32'h4000_0001, fp32(0.25), fp32(0.5), FP_ONE));
    specials.push_back(vertex_bits(fp32(1.0e20), fp32(1.0e20), fp32(0.5), fp32(1.0e20)));
    specials.push_back(vertex_bits(fp32(1.0e-20), fp32(-1.0e-20), fp32(0.5), fp32(1.0e-20)));

    // each special value in each vertex slot, then in all three
    foreach (specials[s]) begin
      for (int slot = 0; slot < 4; slot++) begin
        prim = visible_triangle(1'b1, 16'h00FF, take_handle());
        for (int k = 0; k < 3; k++) if (slot == k || slot == 3) prim[128*k +: 128] = specials[s];
        send(prim, ANY);
      end
    end

    // the named cases, checked against their expected outcome in view 0 (A = B = 0)
    send(triangle(specials[0], vertex(0.1, 0.1, 0.5, 1.0), vertex(0.3, 0.2, 0.5, 1.0), 16'h0001, take_handle()),
         CLIPPED);
    send(triangle(specials[0], specials[0], specials[0], 16'h0001, take_handle()), REJECTED);
    send(triangle(vertex(0.1, 0.1, 0.5, 1.0), specials[1], vertex(0.3, 0.2, 0.5, 1.0), 16'h0001, take_handle()),
         CLIPPED);
    send(triangle(vertex(0.1, 0.1, 0.5, 1.0), vertex(0.3, 0.2, 0.5, 1.0), specials[4], 16'h0001, take_handle()),
         CLIPPED);
    send(triangle(specials[8], vertex(0.1, 0.1, 0.5, 1.0), vertex(0.3, 0.2, 0.5, 1.0), 16'h0001, take_handle()),
         CLIPPED);
    send(triangle(vertex(0.1, 0.1, 0.5, 1.0), specials[14], vertex(0.3, 0.2, 0.5, 1.0), 16'h0001, take_handle()),
         CLIPPED);
    drain("special values");

    // Random encodings in every field, with wild view states in version 2. About one upper scissor
    // bound in five lies above 16383, and a view whose commit is refused gets a screen entry.
    for (int v = 0; v < 8; v++)
      program_entry(2'd2, 4'(v), {random_bound(), random_bound(), 16'($urandom % 2048), 16'($urandom % 2048),
                                  random_fp32(), random_fp32(), random_fp32(), random_fp32(), random_fp32(),
                                  random_fp32()});
    for (int v = 8; v < VIEWS; v++)
      program_entry(2'd2, 4'(v), view_state(random_real(-0.5, 0.5), random_real(-0.5, 0.5), random_real(1.0, 9000.0),
                                            random_real(1.0, 9000.0), random_real(-9000.0, 9000.0),
                                            random_real(-9000.0, 9000.0), 16'($urandom % 4096), 16'($urandom % 4096),
                                            random_bound(), random_bound()));
    for (int v = 0; v < VIEWS; v++)
      if (!state_written[2][v]) program_entry(2'd2, 4'(v), screen_state(0.0, 0.0));
    set_version(2'd2);
    set_cull_back(16'($urandom));
    clip_ready_random = 1'b1;
    clip_ready_percent = 60;
    for (int i = 0; i < 400; i++) begin
      prim = visible_triangle(random_int(0, 1) == 1, 16'($urandom) | 16'h0100, take_handle());
      case (random_int(0, 2))
        0: for (int k = 0; k < 12; k++) prim[32*k +: 32] = random_fp32();
        1: prim[32*random_int(0, 11) +: 32] = random_fp32();
        default: for (int k = 0; k < 12; k++) if (random_int(0, 3) == 0) prim[32*k +: 32] = random_fp32();
      endcase
      send(prim, ANY);
    end
    drain("random encodings");
    clip_ready_random = 1'b0;
    @(negedge core_clk);
    clip_ready = 1'b1;
    $display("OUTCOMES records %0d clips %0d", records_seen, clips_seen);
  endtask

  // Register map, bus errors and the staging rules of the view-state writes.
  task automatic test_ahb();
    logic [255:0] old_state [VIEWS];
    logic [255:0] state;
    int           base;
    power_on();

    // values after reset
    check_registers("after reset");
    check_counts_zero("after reset");
    ahb_read_check(vstate_address(2'd1, 4'd3, 2), 32'h0, "view-state read");
    ahb_read_check(12'h7FC, 32'h0, "view-state read");

    // IDLE and BUSY
    ahb_idle_transfer(2'b00);
    ahb_idle_transfer(2'b01);
    ahb_read_check(CULL_BACK, 32'h0, "CULL_BACK after IDLE and BUSY transfers");

    // another slave's transfers and wait states
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_haddr  = CULL_BACK;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hwdata = 32'h0000_FFFF;
    for (int i = 0; i < 12; i++) begin
      @(negedge fab_clk);
      other_slave_stall = random_int(0, 1) == 1;
    end
    ahb_htrans = 2'b00;
    other_slave_stall = 1'b0;
    ahb_read_check(CULL_BACK, 32'h0, "CULL_BACK after another slave's writes");

    // bad addresses and sizes
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h820 : (i == 1) ? 12'h824 : (i == 2) ? 12'h83C : (i == 3) ? 12'h900 :
                (i == 4) ? 12'hA04 : 12'hFFC;
      ahb_expect_error(1'b1, address, 3'd2, "unmapped address");
      ahb_expect_error(1'b0, address, 3'd2, "unmapped address");
    end
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h801 : (i == 1) ? 12'h806 : (i == 2) ? 12'h80F : 12'h002;
      ahb_expect_error(1'b1, address, 3'd2, "unaligned address");
      ahb_expect_error(1'b0, address, 3'd2, "unaligned address");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_expect_error(1'b1, CULL_BACK, 3'(size), "wrong size");
      ahb_expect_error(1'b0, CURRENT_VERSION, 3'(size), "wrong size");
      ahb_expect_error(1'b1, vstate_address(2'd1, 4'd0, 0), 3'(size), "wrong size");
    end
    ahb_expect_error(1'b1, STATUS, 3'd2, "write to STATUS");
    for (int n = 0; n < 4; n++) ahb_expect_error(1'b1, VERSION_COUNT + 12'(4 * n), 3'd2, "write to VERSION_COUNT");
    check_registers("after bus errors");
    check_counts_zero("after bus errors");

    // read and write registers
    set_cull_back(16'hA5C3);
    ahb_read_check(CULL_BACK, 32'h0000_A5C3, "CULL_BACK");
    ahb_write(CULL_BACK, 32'hFFFF_FFFF, 1'b0, "CULL_BACK");
    cull_back_model = 16'hFFFF;
    ahb_read_check(CULL_BACK, 32'h0000_FFFF, "CULL_BACK upper bits");
    set_cull_back(16'h0000);
    for (int n = 3; n >= 0; n--) begin
      ahb_write(CURRENT_VERSION, 32'hFFFF_FFFC | 32'(n), 1'b0, "CURRENT_VERSION");
      ahb_read_check(CURRENT_VERSION, 32'(n), "CURRENT_VERSION");
    end
    ahb_write(CREDIT_ERROR, 32'hFFFF_FFFF, 1'b0, "CREDIT_ERROR");
    check_registers("register writes");

    // full entries of version 1 and 2
    for (int v = 0; v < VIEWS; v++) begin
      old_state[v] = screen_state(random_real(-0.1, 0.1), random_real(-0.1, 0.1));
      program_entry(2'd1, 4'(v), old_state[v]);
      program_entry(2'd2, 4'(v), old_state[v] ^ {16'h0, 16'h0, 16'h0, 16'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                                  32'h0000_0001});
    end

    // words 6 and 7 of (1, 3) after all of (1, 15): ERROR, old entry kept
    program_entry(2'd1, 4'd15, screen_state(0.09, 0.09));
    vstate_write(2'd1, 4'd3, 6, 32'h0010_0010, 1'b0, "partial entry");
    vstate_write(2'd1, 4'd3, 7, 32'h0020_0020, 1'b0, "partial entry");

    // field by field across views: every word 7 gets ERROR
    for (int word = 0; word < 8; word++)
      for (int v = 0; v < 4; v++)
        vstate_write(2'd2, 4'(v), word, 32'h3E80_0000 + 32'(v), 1'b0, "field by field");

    // word 7 first, then a word 7 of another entry between the staging and the commit
    state = screen_state(-0.07, 0.04);
    vstate_write(2'd2, 4'd5, 7, state[255:224], 1'b0, "word 7 first");
    for (int word = 0; word < 7; word++) vstate_write(2'd2, 4'd5, word, state[32*word +: 32], 1'b0, "word 7 first");
    vstate_write(2'd2, 4'd6, 7, state[255:224], 1'b0, "word 7 of another entry");
    vstate_write(2'd2, 4'd5, 7, state[255:224], 1'b0, "word 7 first");
    vstate_write(2'd2, 4'd5, 7, state[255:224], 1'b0, "word 7 again after the commit");

    // words in reverse order, one of them twice
    state = screen_state(0.03, -0.08);
    for (int word = 6; word >= 0; word--) vstate_write(2'd2, 4'd7, word, state[32*word +: 32] ^ 32'h1, 1'b0, "reverse");
    vstate_write(2'd2, 4'd7, 0, state[31:0], 1'b0, "reverse");
    vstate_write(2'd2, 4'd7, 7, state[255:224], 1'b0, "reverse");

    // the current version refuses writes and keeps the staging word of another entry
    state = screen_state(0.01, 0.02);
    for (int word = 0; word < 7; word++) vstate_write(2'd3, 4'd1, word, state[32*word +: 32], 1'b0, "staging");
    vstate_write(2'd0, 4'd1, 0, 32'h1234_5678, 1'b0, "current version");
    vstate_write(2'd0, 4'd1, 7, 32'h1234_5678, 1'b0, "current version");
    vstate_write(2'd3, 4'd1, 7, state[255:224], 1'b0, "commit after refused writes");

    // records from the old entries
    set_version(2'd1);
    raster_delay = 4;
    for (int i = 0; i < 10; i++) send(visible_triangle(1'b1, 16'hFFFF, take_handle()), RECORD);
    drain("version 1 after partial writes");
    set_version(2'd2);
    for (int i = 0; i < 10; i++) send(visible_triangle(1'b1, 16'h00FF, take_handle()), RECORD);
    drain("version 2 after field-by-field writes");
    set_version(2'd3);
    for (int i = 0; i < 4; i++) send(visible_triangle(1'b1, 16'h0002, take_handle()), RECORD);
    drain("version 3");

    // A primitive of version 1 waits in the intake behind a full FIFO of view 5. It keeps its
    // state through a switch to version 2 and a rewrite of (1, 5).
    set_version(2'd1);
    raster_hold[5] = 1'b1;
    base = records_by_view[5];
    for (int i = 0; i < CREDITS; i++) send(visible_triangle(1'b1, 16'h0020, take_handle()), RECORD);
    wait_view_records(5, base + CREDITS, 3000);
    for (int i = 0; i < FIFO_DEPTH + 1; i++) send(visible_triangle(1'b1, 16'h0020, take_handle()), RECORD);
    wait_intake_idle(1000);
    core_cycles(20);
    set_version(2'd2);
    state = screen_state(-0.09, -0.09);
    for (int word = 0; word < 8; word++) vstate_write(2'd1, 4'd5, word, state[32*word +: 32], 1'b1, "busy version");
    ahb_read_check(STATUS, 32'h0000_0002, "STATUS with copies of version 1 queued");
    ahb_read_check(VERSION_COUNT + 12'd4, 32'(FIFO_DEPTH + 1), "VERSION_COUNT of version 1 with copies queued");
    ahb_read_check(VERSION_COUNT + 12'd8, 32'd0, "VERSION_COUNT of version 2");
    raster_hold[5] = 1'b0;
    drain("busy version");
    program_entry(2'd1, 4'd5, state);
    check_counts_zero("after the busy version");
    version_counts();
    check_registers("end of the AHB run");
  endtask

  // Version counts as copies leave the block, read where the bench knows them exactly.
  task automatic version_counts();
    logic [127:0] point;
    logic [255:0] old_state;
    logic [255:0] state;
    int           base;
    int           other;
    point = vertex(0.125, -0.25, 0.5, 1.0);
    set_version(2'd1);

    // two clipped copies at the clip port, four copies of view 2 without credit
    @(negedge core_clk);
    clip_ready = 1'b0;
    raster_hold[2] = 1'b1;
    base = records_by_view[2];
    other = records_by_view[3];
    for (int i = 0; i < 2; i++) send(clipped_triangle(random_int(0, 5), 16'h0001, take_handle()), CLIPPED);
    for (int i = 0; i < 4; i++) begin
      send(rejected_triangle(random_int(0, 5), 16'h0002, take_handle()), REJECTED);
      send(triangle(point, point, point, 16'h0002, take_handle()), CULLED);
    end
    for (int i = 0; i < CREDITS + 4; i++) send(visible_triangle(1'b1, 16'h0004, take_handle()), RECORD);
    for (int i = 0; i < 6; i++) send(visible_triangle(1'b1, 16'h0008, take_handle()), RECORD);
    wait_view_records(2, base + CREDITS, 3000);
    wait_view_records(3, other + 6, 3000);
    core_cycles(100);
    ahb_read_check(VERSION_COUNT + 12'd4, 32'd6, "VERSION_COUNT 1 with two copies at the clip port and four held");
    ahb_read_check(STATUS, 32'h0000_0002, "STATUS with copies of version 1 held");

    // one credit back, one record out
    raster_release_one[2] = 1'b1;
    wait_view_records(2, base + CREDITS + 1, 200);
    ahb_read_check(VERSION_COUNT + 12'd4, 32'd5, "VERSION_COUNT 1 read just after a record");

    // clip_ready for one edge, one copy out
    other = clips_seen;
    @(negedge core_clk);
    clip_ready = 1'b1;
    @(negedge core_clk);
    clip_ready = 1'b0;
    if (clips_seen != other + 1) fail($sformatf("%0d clip transfers for one edge of clip_ready", clips_seen - other));
    ahb_read_check(VERSION_COUNT + 12'd4, 32'd4, "VERSION_COUNT 1 read just after a clip transfer");

    // one more primitive for view 2 counts at once
    other = prims_accepted;
    send(visible_triangle(1'b1, 16'h0004, take_handle()), RECORD);
    wait_intake_idle(200);
    if (prims_accepted != other + 1) fail("a primitive for view 2 with room in its FIFO was not taken");
    ahb_read_check(VERSION_COUNT + 12'd4, 32'd5, "VERSION_COUNT 1 read just after an intake handshake");
    @(negedge core_clk);
    clip_ready = 1'b1;
    raster_hold[2] = 1'b0;
    drain("counts with copies held");
    check_counts_zero("after copies held at both ports");

    // rejected and culled copies alone, read without polling STATUS
    set_cull_back(16'h0002);
    for (int i = 0; i < 6; i++) begin
      send(rejected_triangle(random_int(0, 5), 16'h0003, take_handle()), REJECTED);
      send(triangle(point, point, point, 16'h0001, take_handle()), CULLED);
      send(visible_triangle(1'b0, 16'h0002, take_handle()), CULLED);
    end
    wait_intake_idle(2000);
    core_cycles(200);
    check_counts_zero("after rejected and culled copies");
    set_cull_back(16'h0000);

    // The last copy of version 0 is clipped and waits at the clip port while version 1 is current.
    // A commit to version 0 is refused until it leaves.
    old_state = screen_state(0.0, 0.0);
    state = view_state(0.0, 0.0, 960.0, 540.0, 900.0, 500.0, 16'd100, 16'd50, 16'd1800, 16'd1000);
    program_entry(2'd0, 4'd6, old_state);
    for (int word = 0; word < 7; word++)
      vstate_write(2'd0, 4'd6, word, state[32*word +: 32], 1'b0, "staging for version 0");
    set_version(2'd0);
    @(negedge core_clk);
    clip_ready = 1'b0;
    base = records_by_view[6];
    for (int i = 0; i < 4; i++) send(visible_triangle(1'b1, 16'h0040, take_handle()), RECORD);
    send(clipped_triangle(PLANE_NEAR, 16'h0040, take_handle()), CLIPPED);
    wait_intake_idle(1000);
    set_version(2'd1);
    wait_view_records(6, base + 4, 1000);
    wait (clip_valid === 1'b1);
    core_cycles(40);
    ahb_read_check(VERSION_COUNT, 32'd1, "VERSION_COUNT 0 with its last copy at the clip port");
    ahb_read_check(STATUS, 32'h0000_0001, "STATUS with the last copy of version 0 at the clip port");
    vstate_write(2'd0, 4'd6, 7, state[255:224], 1'b1, "commit to version 0 with a copy at the clip port");
    other = clips_seen;
    @(negedge core_clk);
    clip_ready = 1'b1;
    wait (clips_seen == other + 1);
    ahb_read_check(VERSION_COUNT, 32'd0, "VERSION_COUNT 0 read just after its last copy left");
    ahb_read_check(STATUS, 32'h0000_0000, "STATUS after the last copy of version 0 left");

    // entry and staging kept by the refused commit
    set_version(2'd0);
    for (int i = 0; i < 4; i++) send(visible_triangle(1'b1, 16'h0040, take_handle()), RECORD);
    drain("version 0 after a refused commit");
    set_version(2'd1);
    vstate_write(2'd0, 4'd6, 7, state[255:224], 1'b0, "commit to version 0 once its copies have left");
    set_version(2'd0);
    for (int i = 0; i < 4; i++) send(visible_triangle(1'b1, 16'h0040, take_handle()), RECORD);
    drain("version 0 after the commit");
    set_version(2'd1);
    check_counts_zero("after the version counts");
  endtask

  // Core and fabric resets alone, in traffic, at several phases.
  task automatic test_reset();
    logic [15:0] old_cull_back;
    logic [31:0] value;
    logic        error;
    logic        aborted;
    logic        cleared_allowed;
    longint      previous_end;
    longint      fall_edge;
    int          base;
    real         phases [5];
    string       kind_name [2];
    phases = '{0.7, 0.98, 0.02, 0.3, 0.5};
    power_on();
    ahb_read_check(CULL_BACK, 32'h0, "first transfer after power-up");
    program_screens(2'd1);
    set_version(2'd1);
    program_screens(2'd0);
    raster_delay = 4;

    for (int round = 0; round < 5; round++) begin
      // full load with clipped copies and a slow clip port on even rounds, one view every 12 cycles
      // on odd ones
      intake_spacing = (round % 2 == 0) ? 1 : 12;
      clip_ready_random = round % 2 == 0;
      clip_ready_percent = 30;
      base = records_seen;
      for (int i = 0; i < 60; i++) begin
        if (round % 2 == 0)
          send((i % 3 == 0) ? clipped_triangle(random_int(0, 5), 16'hFFFF, take_handle())
                            : visible_triangle(1'b1, 16'hFFFF, take_handle()), ANY);
        else
          send(visible_triangle(1'b1, 16'h0010, take_handle()), RECORD);
      end
      wait (records_seen > base + 40);
      core_cycles(random_int(0, 5));

      // a register read that arrives while the core is in reset gets ERROR
      fork
        begin
          logic [31:0] rdata;
          logic        rerror;
          logic        raborted;
          #(3.0 + round);
          ahb_transfer(1'b0, CULL_BACK, '0, 3'd2, 1'b0, rdata, rerror, raborted);
          if (rerror !== 1'b1) fail("register read during a core reset answered OKAY, ERROR expected");
        end
        core_reset(phases[round], phases[(round + 2) % 5], 24.0);
        begin
          #12.0;
          intake_flush = 1'b1;
        end
      join
      stage_valid = 1'b0;

      // no record or clip transfer for 200 cycles after the release
      clip_ready_random = 1'b0;
      clip_ready = 1'b1;
      base = records_seen + clips_seen;
      core_cycles(200);
      if (records_seen + clips_seen != base)
        fail($sformatf("round %0d: %0d outputs in the 200 cycles after a core reset", round,
                       records_seen + clips_seen - base));
      intake_spacing = 1;
      check_registers("after a core reset");
      check_counts_zero("after a core reset");
      set_version(2'd1);
    end
    core_resets_running = 1'b1;
    wait (!core_resets_running);
    credit_audit(16'hFFFF, "after core resets");

    // credits across a reset with records held by the rasterizer, and accesses right after it
    raster_hold = 16'h0090;
    for (int i = 0; i < 10; i++) send(visible_triangle(1'b1, 16'h0090, take_handle()), RECORD);
    for (int i = 0; i < 20; i++) send(visible_triangle(1'b1, 16'h0F00, take_handle()), RECORD);
    wait_view_records(4, records_by_view[4] + 10, 2000);
    core_cycles(10);
    @(posedge core_clk);
    #(0.4 * core_period);
    clear_of_fab_edges();
    core_rst_n = 1'b0;
    intake_flush = 1'b1;
    raster_hold = '0;

    // View 8 pulses on every edge while core_rst_n is low and on the first edge after it rises, and
    // view 4 pulses at the release. The core is in reset for all of them. An AHB write starts at the
    // release, and a primitive is already offered.
    fork
      while (core_rst_n !== 1'b1) begin
        @(negedge core_clk);
        if (core_rst_n !== 1'b1) extra_credit[8] = 1'b1;
      end
      begin
        core_cycles(24);
        send(visible_triangle(1'b1, 16'h0004, take_handle()), RECORD);
        core_cycles(4);
        @(posedge core_clk);
        #(0.4 * core_period);
        clear_of_fab_edges();
        core_rst_n = 1'b1;
        rast_credit[4] = 1'b1;
        fork
          begin
            ahb_transfer(1'b1, CULL_BACK, 32'h0000_1234, 3'd2, 1'b1, value, error, aborted);
            if (!error) fail("write in the first fab_clk cycle after a core reset answered OKAY, ERROR expected");
            ahb_write(CULL_BACK, 32'h0000_0013, 1'b0, "CULL_BACK once the bridge sees the core out of reset");
            cull_back_model = 16'h0013;
          end
          begin
            wait (in_ready === 1'b1);
            @(negedge core_clk);
            extra_credit[7] = 1'b1;
          end
        join
      end
    join
    credit_error_model[7] = 1'b1;
    core_cycles(20);
    check_registers("after a core reset with records held");
    set_version(2'd1);
    credit_audit(16'h0090, "credits across a core reset");
    ahb_write(CREDIT_ERROR, 32'h0000_FFFF, 1'b0, "CREDIT_ERROR");
    credit_error_model = '0;

    // staging word cleared by a core reset
    staging_across_reset();

    // staging word cleared by a core reset
    staging_across_reset();

    fabric_resets_running = 1'b1;
    wait (!fabric_resets_running);

    // A fabric reset at each point of a register write and of a view-state commit, started in either
    // half of a core cycle, because the core takes a request before the next fab_clk edge in one half and
    // after it in the other. On even delays the master waits through the reset on a single-slave bus, on
    // odd ones the master and the interconnect are reset with the bridge. Either way the write may have
    // taken effect, so the register is written again and the entry is programmed again.
    kind_name = '{"register write", "commit"};
    for (int delay = 0; delay < 8; delay++) begin
      for (int step = 0; step < 4; step++) begin
        logic [255:0] state;
        int           kind;
        logic         alone;
        kind = step % 2;
        alone = delay % 2 == 0;
        state = screen_state(0.01 * delay, -0.01 * kind);
        if (kind == 1)
          for (int word = 0; word < 7; word++)
            vstate_write(2'd3, 4'd15, word, state[32*word +: 32], 1'b0, "staging before a fabric reset");
        old_cull_back = cull_back_model;
        master_on_fab_reset = !alone;
        bus_interconnect = !alone;
        fab_edge_in_half(step / 2);
        previous_end = ahb_end_edge;
        fork
          if (kind == 0) ahb_transfer(1'b1, CULL_BACK, 32'h0100 + 32'(delay), 3'd2, 1'b0, value, error, aborted);
          else ahb_transfer(1'b1, vstate_address(2'd3, 4'd15, 7), state[255:224], 3'd2, 1'b0, value, error, aborted);
          begin
            @(posedge fab_clk);
            repeat (delay) @(posedge fab_clk);
            #0.8;
            fab_rst_n = 1'b0;
            fall_edge = fab_edge_count;
            #24.0;
            @(posedge fab_clk);
            #0.6;
            fab_rst_n = 1'b1;
          end
        join
        if (alone)
          check_interrupted($sformatf("%s, fab_rst_n falling %0d edges after its request, in half %0d of a core cycle",
                                      kind_name[kind], delay + 1, step / 2), error, aborted, 1'b0);
        else if (!aborted && error) fail("transfer ended with ERROR before the fabric reset reached the master");
        stage_valid = 1'b0;

        // with the master reset, a read offered in the first cycle after the release is taken there
        if (!alone && step == 1) begin
          wait_fab_release();
          ahb_transfer(1'b0, CULL_BACK, '0, 3'd2, 1'b1, value, error, aborted);
          if (ahb_address_time != fab_rise_edge_time[fab_leave_edge + 1])
            fail("bench: read not offered on the first edge after the bridge left reset");
          if (error || aborted) fail("read offered on the first edge after a fabric reset was not served");
        end else begin
          fab_cycles(6);
          ahb_read(CULL_BACK, value);
        end

        // The bridge takes the write data at the end of the first data-phase cycle, or later when the address
        // phase came less than two cycles after the previous data phase and that acknowledge is still up. Only
        // a master reset before the bridge takes the word can put the cleared HWDATA into the register.
        cleared_allowed = kind == 0 && !alone && (fall_edge <= ahb_address_edge ||
                                                  ahb_address_edge < previous_end + 2);
        if (value !== {16'h0, old_cull_back} && !(kind == 0 && value === 32'h0100 + 32'(delay)) &&
            !(cleared_allowed && value === 32'h0))
          fail($sformatf("CULL_BACK reads %08h after a fabric reset in a transfer", value));
        set_cull_back(16'h0200 + 16'(delay));
        ahb_read_check(CULL_BACK, 32'h0200 + 32'(delay), "CULL_BACK after a fabric reset in a transfer");
      end
    end

    // The master and the interconnect on the fabric reset, which falls just after the first data-phase
    // cycle of a register write: four times with full cycles, in either half of a core cycle, and once in
    // each eighth of a core cycle with the next cycle cut.
    master_on_fab_reset = 1'b1;
    bus_interconnect = 1'b1;
    for (int step = 0; step < 4; step++) begin
      fab_cycles(4);
      fab_edge_in_half(step % 2);
      write_across_master_reset(16'hA5C0 + 16'(step), step < 2 ? 0.1 : 0.5, 1'b0);
      set_cull_back(16'h0300 + 16'(step));
    end
    for (int eighth = 0; eighth < 8; eighth++) begin
      fab_cycles(4);
      fab_edge_in_eighth(eighth);
      write_across_master_reset(16'hB7C0 + 16'(eighth), eighth % 2 == 0 ? 0.1 : 0.6 * core_period, 1'b1);
      set_cull_back(16'h0310 + 16'(eighth));
    end
    master_on_fab_reset = 1'b1;
    bus_interconnect = 1'b0;
    state_written[3][15] = 1'b0;
    program_entry(2'd3, 4'd15, screen_state(0.02, 0.02));

    drain("fabric resets");
    set_cull_back(16'h0000);
    program_entry(2'd2, 4'd0, screen_state(0.0, 0.0));
    credit_audit(16'hFFFF, "after fabric resets");
    check_registers("end of the reset run");
  endtask

  // A register write whose master and interconnect are reset just after the first data-phase cycle. The bridge
  // has taken the word on that edge, so the master's cleared HWDATA must not reach the register. With cut set,
  // the next cycle lasts 1.5 core cycles. The core takes the word two or three core cycles after the edge, so a
  // bridge that loaded HWDATA on the next edge would then write the cleared word at any phase. A full cycle of
  // 2.5 ns ends after the core has taken the word at 833 ps, unless a synchronizer adds a cycle, as in silicon.
  task automatic write_across_master_reset(input logic [15:0] written, input real offset, input logic cut);
    logic [15:0] old_cull_back;
    logic [31:0] value;
    logic        error;
    logic        aborted;
    longint      previous_end;
    longint      fall_edge;
    real         phase;
    old_cull_back = cull_back_model;
    previous_end = ahb_end_edge;
    fork
      ahb_transfer(1'b1, CULL_BACK, {16'h0, written}, 3'd2, 1'b1, value, error, aborted);
      begin
        wait (ahb_data_phase === 1'b1);
        if (cut) fab_cycle_request = 1.5 * core_period;
        @(posedge fab_clk);
        phase = core_phase($realtime);
        #(offset);
        fab_rst_n = 1'b0;
        fall_edge = fab_edge_count;
        #24.0;
        @(posedge fab_clk);
        #0.6;
        fab_rst_n = 1'b1;
      end
    join
    if (!aborted) fail("bench: write ended before the fabric reset reached the master");
    if (fall_edge <= ahb_address_edge || ahb_address_edge < previous_end + 2)
      fail("bench: fabric reset not after the first data-phase cycle of a write that waits for no acknowledge");
    fab_cycles(6);
    ahb_read(CULL_BACK, value);
    if (value !== {16'h0, old_cull_back} && value !== {16'h0, written})
      fail($sformatf("CULL_BACK reads %08h after its master was reset %.2f ns into the second data-phase cycle %s",
                     value, offset, $sformatf("(%s, started %.2f core cycles after core_clk), %04h or %04h expected",
                                              cut ? "cut" : "full", phase, old_cull_back, written)));
  endtask

  // A primitive, and a record where one is due, on the first edge after core_rst_n falls 700 ps and
  // 980 ps after an edge. Both transfers complete, and the core enters reset on the second edge.
  task automatic core_reset_on_transfers();
    int   accepted;
    int   sent;
    logic record_due;
    logic found;
    for (int shot = 0; shot < 2; shot++) begin
      for (int i = 0; i < 100; i++) send(visible_triangle(1'b1, 16'(1 << random_int(0, 15)), take_handle()), RECORD);
      sent = records_seen;
      wait (records_seen > sent + 10);
      found = 1'b0;
      for (int tries = 0; tries < 200 && !found; tries++) begin
        @(posedge core_clk);
        #0.05;
        found = in_valid && in_ready === 1'b1 && rast_valid === 1'b1;
      end
      if (!found) fail("bench: no edge with a primitive and a record both due");
      accepted = prims_accepted;
      sent = records_seen;
      record_due = rast_valid === 1'b1;
      #((shot == 0 ? 0.7 : 0.98) * core_period - 0.05);
      clear_of_fab_edges();
      core_rst_n = 1'b0;
      @(negedge core_clk);
      if (prims_accepted != accepted + 1)
        fail("primitive due on the first edge after core_rst_n fell was not taken");
      if (records_seen != sent + int'(record_due))
        fail("record due on the first edge after core_rst_n fell was not sent");
      intake_flush = 1'b1;
      #24.0;
      @(posedge core_clk);
      #((shot == 0 ? 0.02 : 0.98) * core_period);
      clear_of_fab_edges();
      core_rst_n = 1'b1;
      stage_valid = 1'b0;
      core_cycles(200);
      check_registers("after a core reset on transfers");
      check_counts_zero("after a core reset on transfers");
      set_version(2'd1);
    end
    $display("NOTE transfers on the edges before the core entered reset: %0d primitives, %0d records, %0d clipped",
             core_entry_handshakes, core_entry_records, core_entry_clips);
  endtask

  // A transfer of a master that is not reset, with a fabric reset in its data phase. OKAY is allowed only
  // on an edge before the bridge entered reset, and ERROR comes otherwise, ending on the second edge after
  // the one on which the bridge left reset.
  task automatic check_interrupted(input string what, input logic error, input logic aborted, input logic error_due);
    wait (fab_high_edges >= 7);
    if (aborted) begin
      fail($sformatf("%s: the master was reset", what));
    end else if (ahb_end_time <= fab_fall_edge_time[fab_entry_edge]) begin
      if (error !== error_due) fail($sformatf("%s: %s before the bridge entered reset", what, error ? "ERROR" : "OKAY"));
    end else if (!error) begin
      fail($sformatf("%s: OKAY at %t, after the bridge entered reset at %t", what, ahb_end_time,
                     fab_fall_edge_time[fab_entry_edge]));
    end else if (ahb_end_time != fab_rise_edge_time[fab_leave_edge + 2]) begin
      fail($sformatf("%s: ERROR ended at %t, on edge %0d after the release (%t) expected", what, ahb_end_time,
                     fab_leave_edge + 2, fab_rise_edge_time[fab_leave_edge + 2]));
    end
  endtask

  // Returns just after the edge on which the bridge leaves reset. Out of reset it answers at once, so a
  // wait state after the fourth edge means that it leaves on the fifth.
  task automatic wait_fab_release();
    wait (fab_high_edges >= 4);
    #0.1;
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
      @(posedge fab_clk);
      #0.1;
    end
  endtask

  // Fabric resets alone against each kind of bus, and both resets together.
  task automatic fabric_resets();
    logic [31:0] value;
    logic        error;
    logic        aborted;
    realtime     released;

    // The master is not reset and waits through a fabric reset that falls 700 ps into the data phase
    // of its write. It sees ERROR after the release, though the core may have taken the write.
    set_cull_back(16'h0000);
    for (int i = 0; i < 80; i++) send(visible_triangle(1'b1, 16'($urandom) | 16'h1, take_handle()), RECORD);
    core_cycles(100);
    master_on_fab_reset = 1'b0;
    fork
      ahb_transfer(1'b1, CULL_BACK, 32'h0000_00F0, 3'd2, 1'b0, value, error, aborted);
      begin
        wait (ahb_data_phase === 1'b1);
        #0.7;
        fab_rst_n = 1'b0;
        #24.0;
        @(posedge fab_clk);
        #0.6;
        fab_rst_n = 1'b1;
      end
    join
    if (!aborted && !error)
      fail($sformatf("write with a fabric reset in its data phase answered OKAY at %t, ERROR expected", ahb_end_time));
    check_interrupted("write in its data phase at a fabric reset", error, aborted, 1'b0);
    ahb_read(CULL_BACK, value);
    if (value !== 32'h0 && value !== 32'h0000_00F0) fail($sformatf("CULL_BACK reads %08h after a fabric reset", value));
    set_cull_back(16'h0F00);
    ahb_read_check(CULL_BACK, 32'h0000_0F00, "CULL_BACK written first after a fabric reset");

    // A fall 30 ps before an edge, and a write of the wrong size whose address phase is taken on the
    // second edge: the bridge enters reset in the first cycle of the ERROR and owes that ERROR.
    @(posedge fab_clk);
    #(fab_next_rise - $realtime - 0.03);
    fab_rst_n = 1'b0;
    @(posedge fab_clk);
    #0.1;
    fork
      ahb_transfer(1'b1, CULL_BACK, 32'h0000_0077, 3'd1, 1'b1, value, error, aborted);
      begin
        #24.0;
        @(posedge fab_clk);
        #2.2;
        fab_rst_n = 1'b1;
      end
    join
    if (ahb_address_time != fab_fall_edge_time[2]) fail("bench: address phase not on the second edge after the fall");
    check_interrupted("wrong size taken as the bridge entered reset", error, aborted, 1'b1);

    // With the interconnect, an address phase to the block completes on the default slave's HREADY while
    // the bridge is in reset. The bridge takes nothing in reset, but owes that data phase an ERROR.
    bus_interconnect = 1'b1;
    @(posedge fab_clk);
    #0.7;
    fab_rst_n = 1'b0;
    fork
      begin
        fab_cycles(4);
        ahb_transfer(1'b1, CULL_BACK, 32'h0000_0A0A, 3'd2, 1'b1, value, error, aborted);
      end
      begin
        #24.0;
        @(posedge fab_clk);
        #1.9;
        fab_rst_n = 1'b1;
        released = $realtime;
      end
    join
    if (!(ahb_address_time > fab_fall_edge_time[fab_entry_edge] && ahb_address_time < released))
      fail($sformatf("bench: address phase at %t not taken while the bridge was in reset (%t to %t)",
                     ahb_address_time, fab_fall_edge_time[fab_entry_edge], released));
    wait (fab_high_edges >= 7);
    if (aborted || !error) fail("write whose address phase met the bridge in reset answered OKAY, ERROR expected");
    else if (ahb_end_time != fab_rise_edge_time[fab_leave_edge + 2])
      fail($sformatf("ERROR for an address phase taken in reset ended at %t, %t expected", ahb_end_time,
                     fab_rise_edge_time[fab_leave_edge + 2]));
    ahb_read_check(CULL_BACK, 32'h0000_0F00, "CULL_BACK after a write whose address phase met the bridge in reset");

    // The master and the interconnect are on the fabric reset too. The bridge owes an ERROR, but the
    // default slave holds HREADY high in its first cycle, so the bridge takes the read offered there.
    // The core may have taken the write with the data the master cleared.
    master_on_fab_reset = 1'b1;
    fork
      ahb_transfer(1'b1, CULL_BACK, 32'h0000_0B0B, 3'd2, 1'b0, value, error, aborted);
      begin
        wait (ahb_data_phase === 1'b1);
        #0.7;
        fab_rst_n = 1'b0;
        #24.0;
        @(posedge fab_clk);
        #0.6;
        fab_rst_n = 1'b1;
      end
    join
    if (!aborted) fail("bench: write ended before the fabric reset reached the master");
    wait_fab_release();
    ahb_transfer(1'b0, CULL_BACK, '0, 3'd2, 1'b1, value, error, aborted);
    if (ahb_address_time != fab_rise_edge_time[fab_leave_edge + 1])
      fail("bench: read not offered on the first edge after the release");
    if (error || aborted || (value !== 32'h0000_0F00 && value !== 32'h0000_0B0B && value !== 32'h0))
      fail($sformatf("read in the first cycle after a fabric reset, another slave ready: %08h, error %b", value, error));
    set_cull_back(16'h0F00);

    // With the bus idle and a single slave, a fall 30 ps before an edge owes nothing. A read presented
    // during the reset waits on HREADY and is taken on the first edge after the bridge leaves reset.
    bus_interconnect = 1'b0;
    master_on_fab_reset = 1'b0;
    @(posedge fab_clk);
    #(fab_next_rise - $realtime - 0.03);
    fab_rst_n = 1'b0;
    fork
      begin
        fab_cycles(3);
        ahb_transfer(1'b0, CULL_BACK, '0, 3'd2, 1'b1, value, error, aborted);
      end
      begin
        #22.0;
        @(posedge fab_clk);
        #1.7;
        fab_rst_n = 1'b1;
      end
    join
    if (error || aborted || value !== 32'h0000_0F00)
      fail($sformatf("read presented during an idle fabric reset gave %08h, error %b", value, error));
    if (ahb_address_time != fab_rise_edge_time[fab_leave_edge + 1])
      fail($sformatf("first address phase after a fabric reset taken at %t, %s (%t) expected", ahb_address_time,
                     "the first edge after the bridge left reset", fab_rise_edge_time[fab_leave_edge + 1]));

    // Both resets together, as at power-up, in the data phase of a write and in core traffic, with the
    // master on the fabric reset. Nothing is owed and the first transfer is served as usual.
    master_on_fab_reset = 1'b1;
    for (int i = 0; i < 40; i++) send(visible_triangle(1'b1, 16'($urandom) | 16'h1, take_handle()), RECORD);
    core_cycles(60);
    fork
      ahb_transfer(1'b1, CULL_BACK, 32'h0000_0C0C, 3'd2, 1'b0, value, error, aborted);
      begin
        wait (ahb_data_phase === 1'b1);
        #0.7;
        intake_flush = 1'b1;
        power_on();
      end
    join
    stage_valid = 1'b0;
    ahb_read_check(CULL_BACK, 32'h0, "first transfer after both resets");
    set_version(2'd1);
  endtask

  // Staging (2, 4) up to word 6, then a core reset: word 7 alone must not commit.
  task automatic staging_across_reset();
    logic [255:0] state;
    drain("before the staging reset");
    state = screen_state(0.06, 0.06);
    for (int word = 0; word < 7; word++) vstate_write(2'd2, 4'd4, word, state[32*word +: 32], 1'b0, "staging");
    core_reset(0.5, 0.5, 24.0);
    core_cycles(10);
    vstate_write(2'd2, 4'd4, 7, state[255:224], 1'b0, "word 7 after a core reset");
    set_version(2'd1);
  endtask

  // Version switches in the stream with different A.
  task automatic test_version();
    real a [4];
    a = '{0.35, 0.25, 0.30, 0.20};
    power_on();
    for (int n = 1; n < 4; n++)
      for (int v = 0; v < VIEWS; v++) program_entry(2'(n), 4'(v), screen_state(a[n], 0.05));
    set_version(2'd1);
    for (int v = 0; v < VIEWS; v++) program_entry(2'd0, 4'(v), screen_state(a[0], -0.05));
    set_cull_back(16'h00FF);
    raster_delay = 6;
    raster_jitter = 20;
    clip_ready_random = 1'b1;
    clip_ready_percent = 70;
    for (int step = 0; step < 8; step++) begin
      logic [1:0] next_version;
      logic [1:0] old_version;
      for (int i = 0; i < 50; i++) begin
        logic [15:0] mask;
        mask = (random_int(0, 3) == 0) ? 16'hFFFF : 16'($urandom) | 16'(1 << random_int(0, 15));
        case (random_int(0, 9))
          0, 1: send(clipped_triangle(random_int(0, 5), mask, take_handle()), ANY);
          2: send(rejected_triangle(random_int(0, 5), mask, take_handle()), ANY);
          default: send(visible_triangle(random_int(0, 2) != 0, mask, take_handle()), ANY);
        endcase
      end
      core_cycles(random_int(50, 400));
      old_version = version_model;
      next_version = version_model + 2'd1;
      set_version(next_version);

      // once the old version has drained, give it another A
      if (step >= 2) begin
        logic [31:0] status;
        for (int poll = 0; poll < 400; poll++) begin
          ahb_read(STATUS, status);
          if (!status[old_version]) break;
        end
        a[old_version] = a[old_version] + 0.01;
        for (int v = 0; v < 4; v++)
          program_entry(old_version, 4'(random_int(0, 15)), screen_state(a[old_version], 0.02));
      end
    end
    drain("version switches");
    clip_ready_random = 1'b0;
    @(negedge core_clk);
    clip_ready = 1'b1;
    for (int n = 0; n < 4; n++) begin
      $display("VERSION %0d records %0d clip transfers %0d", n, records_by_version[n], clips_by_version[n]);
      if (records_by_version[n] == 0 || clips_by_version[n] == 0)
        fail($sformatf("version %0d never seen in both records and clip transfers", n));
    end
    check_counts_zero("after version switches");
  endtask

  // One view sustained: visible, back-facing and culled, clipped. Then the intake with the view stalled.
  task automatic test_rates();
    int  base;
    real rate;
    power_on();
    program_entry(2'd1, 4'd7, screen_state(0.05, 0.02));
    set_version(2'd1);
    set_cull_back(16'h0080);
    raster_delay = 4;

    keep_cycles = 1'b1;
    record_cycles.delete();
    for (int i = 0; i < 400; i++) send(visible_triangle(1'b1, 16'h0080, take_handle()), RECORD);
    drain("one view, visible");
    check_rate("one_view_visible", span_rate(record_cycles[50], record_cycles[350], 300));

    handshake_cycles.delete();
    for (int i = 0; i < 400; i++) send(visible_triangle(1'b0, 16'h0080, take_handle()), CULLED);
    drain("one view, back faces");
    check_rate("one_view_backface", span_rate(handshake_cycles[50], handshake_cycles[350], 300));

    clip_cycles.delete();
    for (int i = 0; i < 400; i++) send(clipped_triangle(random_int(0, 5), 16'h0080, take_handle()), CLIPPED);
    drain("one view, clipped");
    check_rate("one_view_clipped", span_rate(clip_cycles[50], clip_cycles[350], 300));

    // Intake behind a view without credit. With no copy issued the macros are free in every cycle, so
    // each primitive needs one cycle for its store write and one for its push into the FIFO macro.
    raster_hold[7] = 1'b1;
    base = records_by_view[7];
    for (int i = 0; i < CREDITS; i++) send(visible_triangle(1'b1, 16'h0080, take_handle()), RECORD);
    wait_view_records(7, base + CREDITS, 2000);
    core_cycles(50);
    handshake_cycles.delete();
    for (int i = 0; i < FIFO_DEPTH; i++) send(visible_triangle(1'b1, 16'h0080, take_handle()), RECORD);
    wait_intake_idle(200);
    if (handshake_cycles.size() != FIFO_DEPTH) begin
      fail($sformatf("intake behind a stalled view: %0d primitives taken, %0d expected", handshake_cycles.size(),
                     FIFO_DEPTH));
    end else begin
      rate = span_rate(handshake_cycles[0], handshake_cycles[$], FIFO_DEPTH - 1);
      $display("RATE intake_stalled_view %.3f", rate);
      if (rate > 2.0) fail($sformatf("intake behind a stalled view: %.3f cycles a primitive, 2.0 expected", rate));
    end
    raster_hold[7] = 1'b0;
    drain("intake behind a stalled view");
    keep_cycles = 1'b0;
  endtask

  // Random traffic, credits, backpressure, version switches and register reads.
  task automatic test_random();
    logic [31:0] value;
    int          seen_before;
    int          copies_before;
    power_on();
    program_screens(2'd1);
    program_screens(2'd2);
    program_entry(2'd2, 4'd9, view_state(0.0, 0.0, 960.0, 540.0, 960.0, 540.0, 16'd800, 16'd400, 16'd1000, 16'd600));
    set_version(2'd1);
    set_cull_back(16'($urandom));
    intake_noise = 1'b1;
    clip_ready_random = 1'b1;
    for (int epoch = 0; epoch < 6; epoch++) begin
      raster_delay = random_int(1, 12);
      raster_jitter = random_int(0, 30);
      clip_ready_percent = random_int(20, 100);
      intake_spacing = random_int(1, 4);
      raster_hold = 16'($urandom) & 16'($urandom);
      for (int i = 0; i < 120; i++) begin
        logic [15:0]  mask;
        logic [415:0] prim;
        case (random_int(0, 9))
          0: mask = 16'h0000;
          1, 2, 3: mask = 16'(1 << random_int(0, 15));
          4: mask = 16'hFFFF;
          default: mask = 16'($urandom);
        endcase
        case (random_int(0, 19))
          0, 1, 2, 3: prim = clipped_triangle(random_int(0, 5), mask, take_handle());
          4, 5: prim = rejected_triangle(random_int(0, 5), mask, take_handle());
          6: prim = triangle(vertex(0.0, 0.0, 0.5, 1.0), vertex(0.25, 0.25, 0.5, 1.0), vertex(0.5, 0.5, 0.5, 1.0),
                             mask, take_handle());
          7: begin
            prim = visible_triangle(1'b1, mask, take_handle());
            prim[32*random_int(0, 11) +: 32] = random_fp32();
          end
          default: prim = visible_triangle(random_int(0, 1) == 1, mask, take_handle());
        endcase
        send(prim, ANY);
      end
      for (int k = 0; k < 6; k++) begin
        core_cycles(random_int(20, 200));
        raster_hold = raster_hold & 16'($urandom);
        ahb_read(CREDIT_ERROR, value);
        if (value !== 32'h0) fail($sformatf("CREDIT_ERROR %08h in random traffic", value));
        // Between the copies not yet sent and those that can't have left, since every copy that
        // leaves is sent, rejected or culled.
        seen_before = version_seen[version_model];
        copies_before = version_copies[version_model];
        ahb_read(VERSION_COUNT + 12'(4 * version_model), value);
        if (value > 32'(version_copies[version_model] - seen_before))
          fail($sformatf("VERSION_COUNT %0d above the %0d copies not yet out", value,
                         version_copies[version_model] - seen_before));
        if (int'(value) < copies_before - version_seen[version_model] - version_dropped[version_model])
          fail($sformatf("VERSION_COUNT %0d below the %0d copies that cannot have left", value,
                         copies_before - version_seen[version_model] - version_dropped[version_model]));
      end
      raster_hold = '0;
      if (epoch % 2 == 1) begin
        set_version(version_model == 2'd1 ? 2'd2 : 2'd1);
      end else begin
        drain("random epoch");
        set_cull_back(16'($urandom));
      end
    end
    drain("random");
    clip_ready_random = 1'b0;
    intake_noise = 1'b0;
    intake_spacing = 1;
    @(negedge core_clk);
    clip_ready = 1'b1;
    credit_audit(16'hFDFF, "random");
    check_registers("end of the random run");
  endtask

  // Core and fabric resets alone at random points while primitives, records, clipped copies, credits and
  // AHB transfers flow. Each reset is followed by a drain and a check of the registers, and a core reset
  // that held credits by a credit audit of those views.
  logic    pulse_done = 1'b0;
  logic    pulse_core = 1'b0;
  realtime pulse_fell = LATER;           // the reset port of the pulse falls and rises
  realtime pulse_rose = LATER;
  int      pulse_transfers [4];          // ERROR due, usual answer, either, master reset

  // Response due to an AHB transfer around a core reset: 0 for the usual answer with its data known, 1
  // for the usual answer, 2 for ERROR and 3 where both may come. The bridge sees the core in reset from
  // the second fab_clk edge after the fall, or the third, to the fourth or fifth after the rise.
  function automatic int core_pulse_rule(input realtime address, input realtime finish);
    if (finish < pulse_fell) return 0;
    if (finish <= core_fall_fab_time[2]) return 1;
    if (address >= core_fall_fab_time[2] && (pulse_rose == LATER || address <= core_rise_fab_time[3])) return 2;
    if (pulse_rose != LATER && address >= core_rise_fab_time[5]) return 0;
    return 3;
  endfunction

  // The same for a fabric reset. The monitor checks ERROR and its owed responses; here a transfer away
  // from the reset must get the usual answer.
  function automatic int fab_pulse_rule(input realtime address, input realtime finish);
    if (finish < pulse_fell) return 0;
    if (pulse_rose != LATER && fab_high_edges > fab_leave_edge && address >= fab_rise_edge_time[fab_leave_edge + 1])
      return 0;
    return 3;
  endfunction

  // Register transfers until the pulse is over, each checked against the rule of its timing.
  task automatic pulse_transfers_run();
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic [11:0] address;
    logic        write;
    int          rule;
    while (!pulse_done) begin
      fab_cycles(random_int(0, 4));
      write = 1'b0;
      value = '0;
      case (random_int(0, 3))
        0: begin
          address = CULL_BACK;
          write = 1'b1;
          value = $urandom;
        end
        1: address = CULL_BACK;
        2: address = CREDIT_ERROR;
        default: address = CURRENT_VERSION;
      endcase
      ahb_transfer(write, address, value, 3'd2, 1'b0, rdata, error, aborted);
      rule = pulse_core ? core_pulse_rule(ahb_address_time, ahb_end_time)
                        : fab_pulse_rule(ahb_address_time, ahb_end_time);
      if (aborted) begin
        pulse_transfers[3]++;
        rule = 3;
      end else begin
        pulse_transfers[rule == 3 ? 2 : rule == 2 ? 0 : 1]++;
      end
      if (rule == 2 && !error)
        fail($sformatf("%s of %03h taken at %t answered OKAY inside the core reset (%t to %t), ERROR expected",
                       write ? "write" : "read", address, ahb_address_time, pulse_fell, pulse_rose));
      if (rule < 2 && error)
        fail($sformatf("%s of %03h taken at %t answered ERROR away from a %s reset (%t to %t)",
                       write ? "write" : "read", address, ahb_address_time, pulse_core ? "core" : "fabric",
                       pulse_fell, pulse_rose));

      // A write whose effect is open leaves CULL_BACK unknown until the next core reset or a known write.
      if (write) begin
        if (rule == 0 && !error) begin
          cull_back_model = value[15:0];
          cull_back_known = 1'b1;
        end else if (rule != 2) begin
          cull_back_known = 1'b0;
        end
      end else if (rule == 0 && !error) begin
        if (address == CREDIT_ERROR && rdata !== 32'h0)
          fail($sformatf("CREDIT_ERROR reads %08h around a reset, 0 expected", rdata));
        if (address == CURRENT_VERSION && rdata !== {30'h0, version_model})
          fail($sformatf("CURRENT_VERSION reads %08h around a reset, %0d expected", rdata, version_model));
        if (address == CULL_BACK && cull_back_known && rdata !== {16'h0, cull_back_model})
          fail($sformatf("CULL_BACK reads %08h around a reset, %04h expected", rdata, cull_back_model));
      end
    end
  endtask

  // One reset pulse at a random point and phase, 20.5 to 40 ns wide. Before a core reset with no credits
  // held the intake stops offering and the reset waits for in_ready, which then shows the edge on which
  // the core enters reset. Records and clipped copies still flow.
  task automatic pulse_reset();
    core_cycles(random_int(10, 300));
    if (pulse_core && raster_hold == '0) begin
      intake_hold = 1'b1;
      for (int waited = 0; waited < 3000 && (in_ready !== 1'b1 || in_valid); waited++) core_cycles(1);
    end
    if (pulse_core) begin
      @(posedge core_clk);
      #(random_real(0.02, 0.98) * core_period);
      clear_of_fab_edges();
      core_rst_n = 1'b0;
    end else begin
      @(posedge fab_clk);
      #(random_real(0.05, fab_next_rise - $realtime - 0.05));
      fab_rst_n = 1'b0;
    end
    pulse_fell = $realtime;
    #(random_real(20.5, 40.0));
    if (pulse_core) begin
      clear_of_fab_edges();
      core_rst_n = 1'b1;
    end else begin
      fab_rst_n = 1'b1;
    end
    pulse_rose = $realtime;
    intake_hold = 1'b0;
    fab_cycles(12);
    pulse_done = 1'b1;
  endtask

  task automatic reset_pulse_in_traffic(input logic core);
    logic [15:0] held;
    logic        alone;
    pulse_core = core;
    pulse_fell = LATER;
    pulse_rose = LATER;
    pulse_done = 1'b0;
    intake_spacing = random_int(1, 3);
    raster_delay = random_int(2, 10);
    raster_jitter = random_int(0, 10);
    clip_ready_random = 1'b1;
    clip_ready_percent = random_int(30, 90);
    for (int i = 0; i < 80; i++) begin
      logic [15:0] mask;
      mask = 16'($urandom) | 16'(1 << random_int(0, 15));
      if (random_int(0, 3) == 0) send(clipped_triangle(random_int(0, 5), mask, take_handle()), ANY);
      else send(visible_triangle(1'b1, mask, take_handle()), RECORD);
    end

    // A draw decides whether the credits of two views are held across a core reset, so that they restart
    // from a low count, and whether the master and the interconnect are reset with the fabric.
    held = '0;
    if (core && random_int(0, 1) == 1) begin
      held[random_int(0, 7)] = 1'b1;
      held[random_int(8, 15)] = 1'b1;
      raster_hold = held;
    end else if (!core) begin
      alone = random_int(0, 1) == 1;
      master_on_fab_reset = !alone;
      bus_interconnect = !alone;
    end

    fork
      pulse_transfers_run();
      pulse_reset();
    join
    raster_hold = '0;
    master_on_fab_reset = 1'b1;
    bus_interconnect = 1'b0;
    clip_ready_random = 1'b0;
    @(negedge core_clk);
    clip_ready = 1'b1;

    // records of the primitives taken after the reset, then the registers
    drain(core ? "after a core reset in traffic" : "after a fabric reset in traffic");
    if (held != '0) credit_audit(held, "credits after a core reset in traffic");
    set_cull_back(16'($urandom));
    check_registers(core ? "after a core reset in traffic" : "after a fabric reset in traffic");
    if (core) set_version(2'(random_int(0, 1)));
  endtask

  task automatic test_reset_traffic();
    int core_left;
    int fab_left;
    power_on();
    program_screens(2'd1);
    set_version(2'd1);
    program_screens(2'd0);
    core_left = 8;
    fab_left = 8;
    while (core_left + fab_left > 0) begin
      if (random_int(1, core_left + fab_left) <= core_left) begin
        reset_pulse_in_traffic(1'b1);
        core_left--;
      end else begin
        reset_pulse_in_traffic(1'b0);
        fab_left--;
      end
    end
    $display("NOTE AHB transfers around the resets: %0d ERROR due, %0d usual answers, %0d either, %0d master reset",
             pulse_transfers[0], pulse_transfers[1], pulse_transfers[2], pulse_transfers[3]);
    check_counts_zero("end of the reset traffic run");
  endtask

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // RUN
  // Each test is a process of its own, which keeps every compiled function of the bench small.
  int   test_index = -1;
  int   seed = 1;
  logic seed_given = 1'b0;
  logic test_done = 1'b0;

  initial begin
    wait (test_index == 0);
    if (seed_given) void'($urandom(seed));
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 1);
    if (seed_given) void'($urandom(seed));
    test_partial();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 2);
    if (seed_given) void'($urandom(seed));
    test_idle();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 3);
    if (seed_given) void'($urandom(seed));
    test_credits();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 4);
    if (seed_given) void'($urandom(seed));
    test_clip();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 5);
    if (seed_given) void'($urandom(seed));
    test_culls();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 6);
    if (seed_given) void'($urandom(seed));
    test_fpspecial();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 7);
    if (seed_given) void'($urandom(seed));
    test_ahb();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 8);
    if (seed_given) void'($urandom(seed));
    test_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 9);
    if (seed_given) void'($urandom(seed));
    test_version();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 10);
    if (seed_given) void'($urandom(seed));
    test_rates();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 11);
    if (seed_given) void'($urandom(seed));
    test_random();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 12);
    if (seed_given) void'($urandom(seed));
    test_reset_traffic();
    test_done = 1'b1;
  end

  // The seed is applied in the test's own process, since each process draws its own numbers.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("fail_limit=%d", fail_limit));
    seed_given = $value$plusargs("seed=%d", seed);
    $display("TEST %s", test_name);
    case (test_name)
      "workload":  begin watchdog_ns = 60000.0; test_index = 0; end
      "partial":   begin watchdog_ns = 30000.0; test_index = 1; end
      "idle":      begin watchdog_ns = 20000.0; test_index = 2; end
      "credits":   begin watchdog_ns = 80000.0; test_index = 3; end
      "clip":      begin watchdog_ns = 80000.0; test_index = 4; end
      "culls":     begin watchdog_ns = 80000.0; test_index = 5; end
      "fpspecial": begin watchdog_ns = 80000.0; test_index = 6; end
      "ahb":       begin watchdog_ns = 80000.0; test_index = 7; end
      "reset":     begin watchdog_ns = 120000.0; test_index = 8; end
      "version":   begin watchdog_ns = 120000.0; test_index = 9; end
      "rates":     begin watchdog_ns = 40000.0; test_index = 10; end
      "random":    begin watchdog_ns = 120000.0; test_index = 11; end
      "reset_traffic": begin watchdog_ns = 200000.0; test_index = 12; end
      default: begin
        fail($sformatf("no test named %s", test_name));
        test_done = 1'b1;
      end
    endcase
    wait (test_done);
    $display("SUMMARY test %s: %0d primitives, %0d records, %0d clip transfers, %0d errors, %0d cycles", test_name,
             prims_accepted, records_seen, clips_seen, errors, cycle);
    $display("WINDOW core_entry 2:%0d 3:%0d open:%0d", core_entry_edges[2], core_entry_edges[3], core_entry_unknown);
    $display("WINDOW core_leave 4:%0d 5:%0d open:0", core_leave_edges[4], core_leave_edges[5]);
    $display("WINDOW fab_entry 2:%0d 3:%0d open:%0d", fab_entry_edges[2], fab_entry_edges[3], fab_entry_unknown);
    $display("WINDOW fab_leave 4:%0d 5:%0d open:0", fab_leave_edges[4], fab_leave_edges[5]);
    $display("PHASES %0d %0d %0d %0d %0d %0d %0d %0d", address_eighths[0], address_eighths[1], address_eighths[2],
             address_eighths[3], address_eighths[4], address_eighths[5], address_eighths[6], address_eighths[7]);
    for (int n = 0; n < 32; n++)
      if (ahb_wait_states[n] > 0) $display("NOTE %0d OKAY transfers with %0d wait states", ahb_wait_states[n], n);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
