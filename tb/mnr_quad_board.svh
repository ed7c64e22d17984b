// ===========================================================================
// mnr_quad_board.svh   Resets, rail, power handshake and start pulse
// ===========================================================================

  // reset windows, in clk_core cycles
  int core_reset_fall;
  int core_reset_rise;
  int axi_reset_fall;
  int axi_reset_rise;
  int ready_low_from;
  int ready_low_to;
  int core_release_last;
  bit core_reset_driven;
  int ready_idle_cycle;
  int slave_waiting_cycle;
  int axi_quiet_from;
  int axi_quiet_to;
  int power_quiet_to;

  // power handshake levels as driven, by cycle
  int   good_since;
  int   bad_since;
  int   bad_start;
  int   ack_rise_cycle;
  int   ack_fall_cycle;
  logic ack_before;
  int   east_edge_last;

  initial begin
    rst_core_n        = 1'b0;
    rst_axi_n         = 1'b0;
    sync_in           = 1'b0;
    axi_phase         = 1'b0;
    power_off_request = 1'b0;
    power_good        = 1'b1;
    next_west_in      = '0;
    next_east_in      = '0;
    rail_on           = 1'b1;
    rail_noise        = '0;
    cluster_unknown   = 0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int side = 0; side < 2; side++) begin
        cluster_drive[tile][side]  = '0;
        cluster_driven[tile][side] = '0;
        cluster_seen[tile][side]   = '0;
        cluster_edges[tile][side]  = 0;
        edges_before[tile][side]   = 0;
      end
    end
    core_reset_fall = 0;
    core_reset_rise = FOREVER;
    axi_reset_fall  = 0;
    axi_reset_rise  = FOREVER;
    ready_low_from  = 6;
    ready_low_to    = FOREVER;
    core_release_last   = NONE;
    core_reset_driven   = 1'b0;
    ready_idle_cycle    = NONE;
    slave_waiting_cycle = NONE;
    // The register of axi_phase starts unknown, so the slave can miss the
    // master's first clk_axi edge after power-up. The AXI outputs are then
    // low from the fourth master edge after rst_axi_n falls: cycle 8, or 7
    // when the master rises on odd edges (parity 1, set below).
    axi_quiet_from  = 8;
    axi_quiet_to    = FOREVER;
    power_quiet_to  = FOREVER;
    good_since      = 0;
    bad_since       = NONE;
    bad_start       = NONE;
    ack_rise_cycle  = NONE;
    ack_fall_cycle  = NONE;
    ack_before      = 1'bx;
    east_edge_last  = NONE;
  end

  initial begin
    @(posedge clk_core);
    if (parity[0]) axi_quiet_from = 7;
  end

  // A fraction of a period after the current step, so still in this cycle,
  // for the asynchronous inputs.
  task automatic off_grid();
    #(period_ns * real'($urandom_range(5, 40)) / 100.0);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic power_up();
    tick(10);
    if ($urandom_range(0, 1)) begin
      release_core_reset();
      tick($urandom_range(1, 4));
      release_axi_reset();
    end else begin
      release_axi_reset();
      tick($urandom_range(1, 4));
      release_core_reset();
    end
    tick(20);
    score_on        = 1'b1;
    cluster_unknown = 0;
    for (int tile = 0; tile < 8; tile++)
      for (int side = 0; side < 2; side++)
        if (!cluster_placed[tile][side]) fail($sformatf("no cluster model faces side %0d of tile %0d", side, tile));
    for (int tile = 0; tile < 8; tile++) edges_before[tile][0] = cluster_edges[tile][0];
  endtask

  // off_grid() moves each edge of rst_core_n into the second half of the
  // current cycle, clear of both clk_core edges, so cycle is n or m of the
  // reset timing as it stands.
  task automatic assert_core_reset();
    off_grid();
    rst_core_n        = 1'b0;
    core_release_last = core_reset_rise;
    core_reset_fall   = cycle;
    core_reset_rise   = FOREVER;
    core_reset_driven = 1'b1;
    ready_low_from    = axi_edge_from(cycle + 4);
    ready_low_to      = FOREVER;
    power_quiet_to    = FOREVER;
    east_checked      = 1'b0;
    expect_core_reset(cycle + 8, cycle + 8);
    expect_clamp(cycle + 8, cycle + 8);
  endtask

  task automatic release_core_reset();
    off_grid();
    rst_core_n      = 1'b1;
    core_reset_rise = cycle;
    ready_low_to    = axi_edge_from(cycle + 9) - 1;
    power_quiet_to  = cycle + 16;
  endtask

  // first cycle of the ready outputs high again after the last core reset
  function automatic int ready_return();
    return ready_low_to + 1;
  endfunction

  task automatic assert_axi_reset();
    off_grid();
    rst_axi_n      = 1'b0;
    axi_reset_fall = cycle;
    axi_reset_rise = FOREVER;
    axi_quiet_from = cycle + 6;
    axi_quiet_to   = FOREVER;
  endtask

  task automatic release_axi_reset();
    off_grid();
    rst_axi_n      = 1'b1;
    axi_reset_rise = cycle;
    axi_quiet_to   = cycle + 2;
  endtask

  task automatic pulse_core_reset(input int width);
    assert_core_reset();
    tick(width);
    release_core_reset();
  endtask

  task automatic pulse_axi_reset(input int width);
    assert_axi_reset();
    tick(width);
    release_axi_reset();
  endtask

  // =========================================================================
  // Rail and power handshake
  // =========================================================================

  task automatic power_levels_changed();
    bit good;
    good = power_off_request == 1'b0 && power_good == 1'b1;
    if (good) begin
      if (good_since == NONE) good_since = cycle;
      bad_since = NONE;
    end else begin
      if (bad_since == NONE) begin
        bad_since = cycle;
        bad_start = cycle;
      end
      good_since   = NONE;
      east_checked = 1'b0;
      expect_clamp(cycle, cycle + 8);
    end
  endtask

  task automatic set_power(input bit request, input bit good);
    off_grid();
    power_off_request = request;
    power_good        = good;
    power_levels_changed();
  endtask

  task automatic set_request(input bit request);
    set_power(request, power_good);
  endtask

  task automatic set_good(input bit good);
    set_power(power_off_request, good);
  endtask

  task automatic wait_ack(input bit level, input int limit);
    int start;
    start = cycle;
    while (power_off_ack !== level) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("power_off_ack did not become %0d within %0d cycles", level, limit));
        return;
      end
    end
  endtask

  // The board takes VDD_SW away only while power_off_ack is 1.
  task automatic rail_off();
    if (power_off_ack !== 1'b1) fail("bench: rail removed without power_off_ack");
    rail_on = 1'b0;
    tick($urandom_range(1, 3));
    set_good(1'b0);
  endtask

  task automatic rail_up();
    rail_on = 1'b1;
    tick($urandom_range(2, 6));
    set_good(1'b1);
  endtask

  task automatic remove_east();
    set_request(1'b1);
    wait_ack(1'b1, 16);
    tick($urandom_range(1, 4));
    rail_off();
  endtask

  task automatic restore_east();
    rail_up();
    tick($urandom_range(1, 5));
    set_request(1'b0);
    wait_ack(1'b0, 8);
  endtask

  // =========================================================================
  // Start pulse, synchronous to clk_core as from the die
  // =========================================================================

  task automatic sync_pulse(input int width, output int first);
    sync_in = 1'b1;
    first   = cycle;
    tick(width);
    sync_in = 1'b0;
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic drive_stimulus();
    int row;
    row = cycle + 1 - case_base;
    for (int tile = 0; tile < 8; tile++) begin
      for (int side = 0; side < 2; side++) begin
        if (case_active && row >= 0 && row < case_rows) cluster_drive[tile][side] = case_stim[row * CASE_WORDS + 2 * tile + side];
        else cluster_drive[tile][side] = $urandom;
      end
    end
    row = cycle - case_base;
    if (case_active && row >= 0 && row < case_rows) begin
      next_west_in = case_stim[row * CASE_WORDS + 16];
      next_east_in = case_stim[row * CASE_WORDS + 17];
    end else begin
      next_west_in = $urandom;
      next_east_in = $urandom;
    end
    next_history[0][at(cycle)] = next_west_in;
    next_history[1][at(cycle)] = next_east_in;
    rail_noise = $urandom;
  endtask

  // =========================================================================
  // Monitors of every cycle
  // =========================================================================

  task automatic monitor_cycle();
    logic       ack;
    logic [2:0] ready;
    bit         power_steady;
    ack   = power_off_ack;
    ready = {s_axi_awready, s_axi_wready, s_axi_arready};

    // AXI ready outputs across a core reset
    if (cycle >= ready_low_from && cycle <= ready_low_to && ready !== 3'b000)
      fail($sformatf("AXI ready %b in cycle %0d, expected low from cycle %0d to %0d (rst_core_n low from cycle %0d to %0d)",
                     ready, cycle, ready_low_from, ready_low_to, core_reset_fall, core_reset_rise));

    // An idle slave keeps its ready outputs high up to the edge that drops them.
    if (core_reset_driven && cycle == ready_low_from - 1 && ready_idle_cycle == cycle - 2 &&
        rst_axi_n === 1'b1 && axi_reset_rise <= core_reset_fall - 8) begin
      check_count++;
      if (ready !== 3'b111)
        fail($sformatf("AXI ready %b in cycle %0d with the slave idle, expected high until cycle %0d (rst_core_n fell in cycle %0d)",
                       ready, cycle, ready_low_from, core_reset_fall));
    end

    // high again, with nothing waiting in the slave and the AXI reset over
    if (cycle == ready_low_to + 1 && slave_waiting_cycle < core_reset_rise && rst_axi_n === 1'b1 &&
        axi_reset_rise <= core_reset_rise) begin
      check_count++;
      if (ready !== 3'b111)
        fail($sformatf("AXI ready %b in cycle %0d, expected high again from that cycle (rst_core_n rose in cycle %0d)",
                       ready, cycle, core_reset_rise));
    end

    if (ready === 3'b111 && !write_busy && !read_busy) ready_idle_cycle = cycle;
    if ((write_busy && (write_address_done || write_data_done)) || (read_busy && read_address_done))
      slave_waiting_cycle = cycle;

    // power_off_ack across a core reset
    power_steady = good_since != NONE && good_since <= core_reset_fall - 16 && core_release_last + 8 < core_reset_fall;
    if (core_reset_driven && cycle > core_reset_fall && cycle < core_reset_fall + 8 && power_steady) begin
      check_count++;
      if (ack !== ack_before)
        fail($sformatf("power_off_ack changed to %b in cycle %0d, expected no change before cycle %0d (rst_core_n fell in cycle %0d)",
                       ack, cycle, core_reset_fall + 8, core_reset_fall));
    end
    if (core_reset_driven && cycle >= core_reset_fall + 8 && cycle <= core_reset_rise + 7) begin
      check_count++;
      if (ack !== 1'b1)
        fail($sformatf("power_off_ack %b in cycle %0d, expected 1 from cycle %0d to %0d (rst_core_n low from cycle %0d to %0d)",
                       ack, cycle, core_reset_fall + 8, core_reset_rise + 7, core_reset_fall, core_reset_rise));
    end
    if (cycle == core_reset_rise + 8 && good_since != NONE && good_since <= core_reset_rise + 2) begin
      check_count++;
      if (ack_before !== 1'b1 || ack !== 1'b0)
        fail($sformatf("power_off_ack %b in cycle %0d and %b in cycle %0d, expected to fall in cycle %0d (rst_core_n rose in cycle %0d)",
                       ack_before, cycle - 1, ack, cycle, cycle, core_reset_rise));
    end
    if (cycle >= axi_quiet_from && cycle <= axi_quiet_to) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
           s_axi_rdata} !== '0)
        fail($sformatf("AXI outputs not low during the AXI reset (rst_axi_n fell in cycle %0d)", axi_reset_fall));
    end

    if (!score_on) begin
      ack_before = ack;
      return;
    end

    // nothing in the VDD half unknown, and the clamped outputs low without the rail
    // A reduction is unknown when any bit is.
    if ((^{next_west_out, next_east_out, scan_out_west, scan_out_east, scan_out_top, power_off_ack}) === 1'bx)
      fail($sformatf("unknown value: next_west_out %h, next_east_out %h, scan_out_west %h, scan_out_east %h, scan_out_top %h, power_off_ack %b",
                     next_west_out, next_east_out, scan_out_west, scan_out_east, scan_out_top, power_off_ack));
    if ((^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
           s_axi_rdata}) === 1'bx)
      fail("unknown value on an AXI output");
    if (cluster_unknown != 0) begin
      fail("unknown value at a VDD cluster input");
      cluster_unknown = 0;
    end
    if (!rail_on && (next_east_out !== 32'h0 || scan_out_east !== 8'h0))
      fail("next_east_out or scan_out_east not clamped while VDD_SW is off");
    if (ack === 1'b1 && scan_out_east !== 8'h0) fail("scan_out_east not clamped while power_off_ack is 1");

    for (int row = 0; row < 4; row++) if (seen_valid[4 + row][1][at(cycle - 1)]) east_edge_last = cycle;

    // power handshake by levels
    if (cycle > power_quiet_to) begin
      if (ack === 1'b1 && good_since != NONE && cycle - good_since > 12)
        fail("power_off_ack still 1 with power_good high and no request: east half not restored");
      if (ack === 1'b0 && bad_since != NONE && cycle - bad_since > 12)
        fail("power_off_ack still 0 with power_off_request high or power_good low");
      if (ack_before === 1'b0 && ack === 1'b1) begin
        ack_rise_cycle = cycle;
        if (bad_start == NONE || cycle - bad_start < 5 || cycle - bad_start > 14)
          fail($sformatf("power_off_ack rose in cycle %0d, removal asked in cycle %0d", cycle, bad_start));
        if (clamp_cycle != NONE && clamp_cycle > cycle - 16) begin
          if (cycle - clamp_cycle != 3 || east_edge_last <= clamp_cycle || east_edge_last >= cycle)
            fail($sformatf("removal order: clamps set in cycle %0d, last east clock edge %0d, power_off_ack in cycle %0d; expected the clock to stop one cycle after the clamps and power_off_ack in the fourth cycle",
                           clamp_cycle, east_edge_last, cycle));
        end
      end
      if (ack_before === 1'b1 && ack === 1'b0) begin
        ack_fall_cycle = cycle;
        if (good_since == NONE || cycle - good_since < 3)
          fail("power_off_ack fell before power_good high and request low had passed the synchronizers");
      end
    end
    if (ack_before === 1'b1 && ack === 1'b0) check_east_from(cycle + 8);
    ack_before = ack;
  endtask
