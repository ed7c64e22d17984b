// ===========================================================================
// mnr_quad_tests.svh   Test sequences of the quadrant bench
// ===========================================================================

  localparam int KIND_FULL  = 0;
  localparam int KIND_MIXED = 1;
  localparam int KIND_FORK  = 2;
  localparam int KIND_RELAY = 3;

  localparam int STATUS_WEST_RUNNING = 0;
  localparam int STATUS_EAST_RUNNING = 1;
  localparam int STATUS_ARMED        = 2;
  localparam int STATUS_LOAD_BUSY    = 3;
  localparam int STATUS_LOAD_ERROR   = 4;

  localparam int STATE_RELOADING = 3;
  localparam int STATE_ON        = 4;

  // =========================================================================
  // Schedules
  // =========================================================================

  // A relay entry sends the north and south input lanes on to the cluster
  // ports, where the bench sees the bytes that the tiles pass to each other.
  function automatic logic [135:0] random_entry(input int kind);
    logic [135:0] entry;
    int           select;
    int           fork_source;
    entry       = '0;
    fork_source = $urandom_range(0, 23);
    for (int lane = 0; lane < lane_count; lane++) begin
      case (kind)
        KIND_MIXED: select = $urandom_range(0, 5) == 0 ? $urandom_range(24, 31) : $urandom_range(0, 23);
        KIND_FORK:  select = fork_source;
        KIND_RELAY: select = lane < 8 ? $urandom_range(0, 31) : lane < 12 ? lane - 4 : lane - 12;
        default:    select = $urandom_range(0, 23);
      endcase
      entry[5 * lane +: 5] = 5'(select);
    end
    for (int lane = 0; lane < delay_count; lane++) begin
      entry[80 + 7 * lane +: 4] = 4'($urandom_range(0, 15));
      entry[84 + 7 * lane +: 3] = 3'($urandom_range(0, 7));
    end
    return entry;
  endfunction

  task automatic write_word(input int index, input logic [31:0] value);
    axi_write(word_address(index), value);
    image_shadow[index] = value;
  endtask

  // Word 4 carries noise above bit 7, which the tiles must not store.
  task automatic write_entry(input int tile, input int slot, input logic [135:0] entry);
    logic [159:0] words;
    words = {24'($urandom), entry};
    for (int word = 0; word < word_count; word++) write_word(image_index(tile, slot, word), words[32 * word +: 32]);
  endtask

  task automatic write_schedules(input logic [7:0] mask, input int kind);
    int slot_kind;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (mask[tile]) begin
        for (int slot = 0; slot < slot_count; slot++) begin
          slot_kind = kind;
          if (kind == KIND_MIXED && slot % 5 == 4) slot_kind = KIND_FORK;
          write_entry(tile, slot, random_entry(slot_kind));
        end
      end
    end
  endtask

  // =========================================================================
  // Register and command tasks
  // =========================================================================

  task automatic check_id();
    read_expect(ADDRESS_ID, {16'h4D4E, 8'h00, 8'(SLOTS)});
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, expected, mask));
  endtask

  // last STATUS read before the awaited power state, and the first in it
  int state_left_cycle;
  int state_reached_cycle;

  // Polls STATUS for a power state, checking the order of the states seen.
  task automatic wait_power_state(input int state, input int limit, output int reached);
    logic [31:0] status;
    int          start;
    int          last;
    start            = cycle;
    last             = NONE;
    reached          = NONE;
    state_left_cycle = 0;
    forever begin
      read_status(status);
      if (status[10:8] > 5) fail($sformatf("power_state %0d is not a state", status[10:8]));
      if (last != NONE && int'(status[10:8]) < last && status[10:8] != 0 && last != 5)
        fail($sformatf("power_state went from %0d back to %0d", last, status[10:8]));
      last = status[10:8];
      if (status[10:8] == state) begin
        reached             = read_accept_cycle;
        state_reached_cycle = reached;
        return;
      end
      state_left_cycle = read_accept_cycle;
      if (cycle - start > limit) begin
        fail($sformatf("power_state %0d not reached in %0d cycles (now %0d)", state, limit, status[10:8]));
        return;
      end
    end
  endtask

  // Waits for the east half to reach the on state after a restore, whose
  // reload gives the east tables.
  // A timed restore has IMAGE_COMPLETE set and no load or image access in
  // its way: 16 cycles of clock, 4 of reset, then one word a cycle.
  task automatic wait_east_on(input bit timed = 1'b0);
    int reached;
    int shortest;
    wait_power_state(STATE_ON, 3 * LOAD_CYCLES, reached);
    tables_from_image(8'hF0);
    shortest = 16 + 4 + 4 * SLOTS * 5;
    if (timed && (reached - ack_fall_cycle < shortest || reached - ack_fall_cycle > shortest + 40))
      fail($sformatf("restore took %0d cycles from power_off_ack falling to the on state, expected %0d and a few",
                     reached - ack_fall_cycle, shortest));
  endtask

  task automatic wait_load_done(input int started, input int words, input bit exact);
    logic [31:0] status;
    int          finished;
    forever begin
      read_status(status);
      if (!status[STATUS_LOAD_BUSY]) break;
      if (cycle - started > 3 * LOAD_CYCLES) begin
        fail("load_busy did not clear");
        return;
      end
    end
    finished = read_accept_cycle;
    if (exact && (finished - started < words - 8 || finished - started > words + 64))
      fail($sformatf("load of %0d words took %0d cycles", words, finished - started));
  endtask

  function automatic int tiles_in(input logic [7:0] mask);
    int count;
    count = 0;
    for (int tile = 0; tile < tile_count; tile++) count += mask[tile];
    return count;
  endfunction

  task automatic load_tiles(input logic [7:0] mask);
    logic [31:0] status;
    int          started;
    axi_write(ADDRESS_MASK, {24'($urandom), mask}, 4'b0001);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    read_status(status);
    if (!status[STATUS_LOAD_BUSY] || status[STATUS_LOAD_ERROR])
      fail($sformatf("LOAD of mask %02h: STATUS %08h, expected load_busy and no load_error", mask, status));
    wait_load_done(started, tiles_in(mask) * SLOTS * 5, 1'b1);
    tables_from_image(mask);
    expect_status(32'h0, 32'h1 << STATUS_LOAD_ERROR, "after an accepted LOAD");
  endtask

  task automatic load_refused(input logic [7:0] mask, input bit busy_before = 1'b0);
    logic [31:0] status;
    axi_write(ADDRESS_MASK, {24'h0, mask});
    command(COMMAND_LOAD);
    read_status(status);
    if (!status[STATUS_LOAD_ERROR] || status[STATUS_LOAD_BUSY] != busy_before)
      fail($sformatf("LOAD of mask %02h should be refused: STATUS %08h", mask, status));
  endtask

  task automatic start_run(input bit west, input bit east, output int first);
    logic [31:0] status;
    command(COMMAND_ARM);
    read_status(status);
    if (!status[STATUS_ARMED]) fail($sformatf("ARM did not set armed: STATUS %08h", status));
    tick($urandom_range(2, 24));
    sync_pulse($urandom_range(1, 3), first);
    expect_start(west, east, first);
    tick(8);
    read_status(status);
    if (status[STATUS_ARMED] || status[STATUS_WEST_RUNNING] != west || status[STATUS_EAST_RUNNING] != east)
      fail($sformatf("after the start: STATUS %08h, west %0d east %0d", status, west, east));
  endtask

  task automatic stop_run();
    int start;
    start = cycle;
    expect_stop(cycle, cycle + SLOTS + 40);
    command(COMMAND_STOP);
    stop_to = write_response_cycle + SLOTS + 12;
    while (stop_cycle == NONE) begin
      tick();
      if (cycle - start > 4 * SLOTS + 80) begin
        fail("stop not seen");
        break;
      end
    end
    if (stop_cycle != NONE && stop_cycle < write_accept_cycle)
      fail($sformatf("run ended in cycle %0d before the STOP write was accepted in %0d", stop_cycle, write_accept_cycle));
    tick(4);
    expect_status(32'h0, 32'h0000_0027, "after STOP");
  endtask

  task automatic run_steps(input int steps);
    tick(steps * SLOTS);
  endtask

  // Reset, whole image, east restore and a LOAD of every tile.
  task automatic bring_up(input int kind);
    power_up();
    check_id();
    write_schedules(8'hFF, kind);
    axi_write(ADDRESS_COMPLETE, 32'h1);
    wait_east_on();
    load_tiles(8'hFF);
  endtask

  // =========================================================================
  // Workload: every lane of every tile in every slot, against the model
  // =========================================================================

  task automatic test_workload();
    int first;
    int bits_whole;
    int lags [PROBES];
    int hops [5];
    int hop_worst;
    string hop_names [5];
    real window_start_ns;
    real window_end_ns;

    $readmemh("tests/cases/quad_workload_info.hex", case_info);
    if (case_info[0] !== 32'(SLOTS) || case_info[1] > CASE_ROWS) begin
      fail($sformatf("workload case missing or made for %0d slots, %0d rows; run model/gen_quad_cases.py",
                     case_info[0], case_info[1]));
      return;
    end
    case_rows = case_info[1];
    $readmemh("tests/cases/quad_workload_image.hex", case_image);
    $readmemh("tests/cases/quad_workload_stim.hex", case_stim, 0, case_rows * CASE_WORDS - 1);
    $readmemh("tests/cases/quad_workload_expect.hex", case_expect, 0, case_rows * CASE_WORDS - 1);

    power_up();
    check_id();
    for (int tile = 0; tile < tile_count; tile++)
      for (int slot = 0; slot < slot_count; slot++)
        for (int word = 0; word < word_count; word++)
          write_word(image_index(tile, slot, word), case_image[image_index(tile, slot, word)]);
    axi_write(ADDRESS_COMPLETE, 32'h1);
    wait_east_on();
    load_tiles(8'hFF);

    // Cycle case_info[2] of the case is the tiles' sync_start, three cycles
    // after sync_in.
    command(COMMAND_ARM);
    tick($urandom_range(4, 30));
    case_base   = cycle + 2 + 3 - int'(case_info[2]);
    case_active = 1'b1;
    tick(2);
    sync_pulse(1, first);
    if (first + 3 - case_base != case_info[2]) fail("bench: workload case not aligned to sync_in");
    expect_start(1'b1, 1'b1, first);

    tick(first + 7 - cycle);
    measure_on = 1'b1;
    window_start_ns = $realtime;
    tick(case_base + case_rows - cycle);
    measure_on    = 1'b0;
    case_active   = 1'b0;
    window_end_ns = $realtime;
    stop_run();

    // figures
    bits_whole = measured_cycles > 0 ? int'(measured_bits / measured_cycles) : 0;
    note($sformatf("workload: %0d cycles measured, %0d with mismatches, %0d reference model mismatches",
                   measured_cycles, measured_bad_cycles, case_mismatches));
    $display("FIGURE bits_per_cycle %0d", bits_whole);
    $display("FIGURE workload_start_ns %0d", int'(window_start_ns));
    $display("FIGURE workload_end_ns %0d", int'(window_end_ns));
    if (bits_whole < 1024) fail($sformatf("throughput %0d bits a cycle, 1024 expected", bits_whole));

    for (int probe = 0; probe < PROBES; probe++) lags[probe] = probe_lag(probe);
    hop_names = '{"within a column", "west to east column", "east to west column",
                  "quadrant boundary, west", "quadrant boundary, east"};
    hops[0] = lags[1] - lags[0];
    hops[1] = lags[2] - lags[0];
    hops[2] = lags[3] - lags[4];
    hops[3] = lags[5] + lags[7] - lags[8];
    hops[4] = lags[6] + lags[9] - lags[10];
    hop_worst = 0;
    for (int hop = 0; hop < 5; hop++) begin
      note($sformatf("hop latency %s: %0d cycles", hop_names[hop], hops[hop]));
      if (hops[hop] > hop_worst) hop_worst = hops[hop];
      if (hops[hop] != 3) fail($sformatf("hop latency %s is %0d cycles", hop_names[hop], hops[hop]));
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      if (lags[probe] == NONE) begin
        fail($sformatf("probe %0d: no single lag carries the byte", probe));
        hop_worst = 99;
      end
    end
    $display("FIGURE hop_latency_cycles %0d", hop_worst);
  endtask

  // =========================================================================
  // Register map, AXI ordering and the other clk_axi phase
  // =========================================================================

  task automatic test_registers();
    logic [15:0] unmapped [16];
    int          window_ends [5];
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          index;
    int          first;

    power_up();
    ready_backpressure = 1'b0;

    note("ID, bits [1:0] of the address ignored, writes to read-only registers");
    check_id();
    read_expect(16'h0003, {16'h4D4E, 8'h00, 8'(SLOTS)});
    axi_write(ADDRESS_ID, 32'hFFFF_FFFF);
    check_id();
    read_expect(ADDRESS_COMMAND, 32'h0);
    tick(40);
    expect_status(32'h0000_0300, 32'hFFFF_FFFF, "STATUS after reset, waiting for IMAGE_COMPLETE");
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_status(32'h0000_0300, 32'hFFFF_FFFF, "STATUS after a write to it");

    note("LOAD_MASK");
    read_expect(ADDRESS_MASK, 32'h0);
    axi_write(ADDRESS_MASK, 32'hFFFF_FFA5);
    read_expect(ADDRESS_MASK, 32'hA5);
    axi_write(ADDRESS_MASK, 32'h0000_005A, 4'b1110);
    read_expect(ADDRESS_MASK, 32'hA5);
    axi_write(ADDRESS_MASK, 32'h0000_003C, 4'b0001);
    read_expect(ADDRESS_MASK, 32'h3C);
    axi_write(ADDRESS_MASK, 32'h0000_00FF, 4'b0000);
    read_expect(ADDRESS_MASK, 32'h3C);
    axi_write(16'h000A, 32'h0000_0081, 4'b0001);
    read_expect(16'h0009, 32'h81);

    note("image words, full and partial strobes, window limits");
    write_schedules(8'hF0, KIND_FULL);
    window_ends = '{0, 31, 255, 256, IMAGE_WORDS - 1};
    for (int round = 0; round < 24; round++) begin
      index = round < 5 ? window_ends[round] : $urandom_range(0, IMAGE_WORDS - 1);
      value = $urandom;
      write_word(index, value);
      read_expect(word_address(index), value);
      axi_write(word_address(index), ~value, 4'($urandom_range(0, 14)), SLVERR);
      read_expect(word_address(index) + 16'($urandom_range(0, 3)), value);
    end

    note("IMAGE_COMPLETE bit 0 alone, by strobe; setting it starts the east reload");
    read_expect(ADDRESS_COMPLETE, 32'h0);
    axi_write(ADDRESS_COMPLETE, 32'hFFFF_FFFE);
    read_expect(ADDRESS_COMPLETE, 32'h0);
    axi_write(ADDRESS_COMPLETE, 32'h0000_0001, 4'b1110);
    read_expect(ADDRESS_COMPLETE, 32'h0);
    tick(20);
    expect_status(32'h0000_0300, 32'h0000_0708, "no reload before IMAGE_COMPLETE");
    axi_write(ADDRESS_COMPLETE, 32'hFFFF_FFFF, 4'b0001);
    read_expect(ADDRESS_COMPLETE, 32'h1);
    wait_east_on();
    expect_status(32'h0000_0400, 32'hFFFF_FFFF, "STATUS with the east half on and idle");

    note("addresses outside the map");
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0108, 16'h0400, 16'h1000, 16'h2004,
                 16'h4008, 16'h7FFC, 16'h9400, 16'h9FFC, 16'hA000, 16'hB3FC, 16'hC00C, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
      axi_write(unmapped[i], 32'h0000_0000, 4'hF, SLVERR);
    end
    read_expect(ADDRESS_MASK, 32'h81);
    read_expect(ADDRESS_COMPLETE, 32'h1);
    axi_write(16'hFFFC, COMMAND_ARM, 4'hF, SLVERR);
    expect_status(32'h0, 32'h0000_0004, "ARM written outside the map");
    axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'b1110);
    expect_status(32'h0, 32'h0000_0004, "COMMAND without strobe 0");

    note("write and read in one clk_axi cycle: the write is served first");
    for (int round = 0; round < 6; round++) begin
      value = $urandom;
      if (round % 2 == 0) begin
        write_begin(ADDRESS_MASK, value, 4'hF);
        read_begin(ADDRESS_MASK);
        write_end(response, dropped);
        read_end(data, response, dropped);
        if (data !== {24'h0, value[7:0]}) fail($sformatf("read beside a write of LOAD_MASK: %08h, expected %02h", data, value[7:0]));
      end else begin
        index = $urandom_range(0, IMAGE_WORDS - 1);
        write_begin(word_address(index), value, 4'hF);
        read_begin(word_address(index));
        write_end(response, dropped);
        read_end(data, response, dropped);
        image_shadow[index] = value;
        if (data !== value) fail($sformatf("read beside a write of image word %0d: %08h, expected %08h", index, data, value));
      end
    end

    note("address and data in either order, with response backpressure");
    ready_backpressure = 1'b1;
    for (int round = 0; round < 16; round++) begin
      value = {24'h0, 8'($urandom)};
      if (round % 2 == 0) write_begin(ADDRESS_MASK, value, 4'b0001, 0, $urandom_range(1, 4));
      else write_begin(ADDRESS_MASK, value, 4'b0001, $urandom_range(1, 4), 0);
      if (round % 4 == 3) read_begin(ADDRESS_ID, $urandom_range(0, 2));
      write_end(response, dropped);
      if (response !== OKAY) fail($sformatf("LOAD_MASK write with split address and data: bresp %b", response));
      if (round % 4 == 3) begin
        read_end(data, response, dropped);
        if (data !== {16'h4D4E, 8'h00, 8'(SLOTS)} || response !== OKAY) fail("ID read beside a write");
      end
      read_expect(ADDRESS_MASK, value);
    end
    ready_backpressure = 1'b0;

    note("the quadrant runs with this clk_axi phase");
    write_schedules(8'h0F, KIND_MIXED);
    load_tiles(8'hFF);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();
  endtask

  // =========================================================================
  // Common start on sync_in, and reload of a changed image
  // =========================================================================

  task automatic test_start();
    int first;
    int ignored;
    int started;

    bring_up(KIND_FULL);

    note("sync_in without ARM starts nothing");
    sync_pulse(2, ignored);
    expect_no_start(ignored);
    tick(3 * SLOTS);

    note("ARM, then sync_in much later: the start follows sync_in");
    command(COMMAND_ARM);
    tick($urandom_range(80, 200));
    expect_status(32'h0000_0004, 32'h0000_0007, "armed and waiting");
    sync_pulse(1, first);
    expect_start(1'b1, 1'b1, first);
    tick(6);
    expect_status(32'h0000_0003, 32'h0000_0027, "both columns started");
    run_steps(3);

    note("STOP and ARM in one write: the run stops and armed stays");
    expect_stop(cycle, cycle + SLOTS + 40);
    command(COMMAND_STOP | COMMAND_ARM);
    while (stop_cycle == NONE) tick();
    tick(4);
    expect_status(32'h0000_0004, 32'h0000_0027, "STOP with ARM");
    sync_pulse(3, first);
    expect_start(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("sync_in already high at ARM: only a new rising edge starts");
    sync_in = 1'b1;
    tick(3);
    command(COMMAND_ARM);
    tick(30);
    sync_in = 1'b0;
    tick(5);
    expect_status(32'h0000_0004, 32'h0000_0007, "sync_in high through ARM");
    sync_pulse(2, first);
    expect_start(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("a different image, loaded over the first");
    write_schedules(8'hFF, KIND_MIXED);
    load_tiles(8'hFF);
    start_run(1'b1, 1'b1, first);
    run_steps(3);
    stop_run();

    note("ARM and sync_in during a load: the start waits for the next sync_in");
    write_schedules(8'h24, KIND_FORK);
    axi_write(ADDRESS_MASK, 32'h24);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    command(COMMAND_ARM);
    tick(10);
    sync_pulse(1, ignored);
    expect_no_start(ignored);
    tick(20);
    expect_status(32'h0000_000C, 32'h0000_000F, "sync_in during a load");
    wait_load_done(started, 2 * SLOTS * 5, 1'b1);
    tables_from_image(8'h24);
    tick(30);
    sync_pulse(1, first);
    expect_start(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("one tile loaded alone");
    write_schedules(8'h80, KIND_FULL);
    load_tiles(8'h80);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("north and south outputs of every tile relayed to the cluster ports");
    write_schedules(8'hFF, KIND_RELAY);
    load_tiles(8'hFF);
    start_run(1'b1, 1'b1, first);
    run_steps(3);
    stop_run();
  endtask

  // =========================================================================
  // STOP, refused loads and load collisions
  // =========================================================================

  task automatic test_control();
    int          first;
    int          started;
    int          index;
    int          ignored;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    logic [31:0] status;

    bring_up(KIND_MIXED);
    start_run(1'b1, 1'b1, first);
    run_steps(1);

    note("LOAD of a running tile is refused and changes nothing");
    write_schedules(8'h81, KIND_FULL);
    load_refused(8'h01);
    load_refused(8'h80);
    run_steps(1);

    note("STOP ends the run at a step boundary, and a LOAD after it works");
    stop_run();
    load_tiles(8'h81);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("LOAD during a load is refused and the first load completes");
    write_schedules(8'h3C, KIND_MIXED);
    axi_write(ADDRESS_MASK, 32'h3C);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    command(COMMAND_LOAD);
    read_status(status);
    if (!status[STATUS_LOAD_ERROR] || !status[STATUS_LOAD_BUSY])
      fail($sformatf("LOAD during a load: STATUS %08h", status));
    wait_load_done(started, 4 * SLOTS * 5, 1'b1);
    tables_from_image(8'h3C);
    expect_status(32'h0000_0010, 32'h0000_0018, "load_error stays after the load");
    load_tiles(8'h02);

    note("ARM then STOP: nothing starts");
    command(COMMAND_ARM);
    expect_status(32'h0000_0004, 32'h0000_0004, "armed");
    command(COMMAND_STOP);
    expect_status(32'h0000_0000, 32'h0000_0027, "STOP clears armed");
    sync_pulse(1, ignored);
    expect_no_start(ignored);
    tick(2 * SLOTS);

    note("AXI image write and read during a load wait for it");
    axi_write(ADDRESS_MASK, 32'hFF);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    tick($urandom_range(20, 200));
    tables_from_image(8'hFF);
    index = image_index(7, SLOTS - 1, 0);
    value = image_shadow[index] ^ 32'h0000_7C1F;
    write_begin(word_address(index), value, 4'hF);
    read_begin(image_address(7, SLOTS - 2, 1));
    write_end(response, dropped);
    if (response !== OKAY) fail($sformatf("image write during a load: bresp %b", response));
    if (write_response_cycle < started + LOAD_CYCLES - 8)
      fail($sformatf("image write during a load answered in cycle %0d, load began in %0d", write_response_cycle, started));
    image_shadow[index] = value;
    read_end(data, response, dropped);
    if (data !== image_shadow[image_index(7, SLOTS - 2, 1)] || response !== OKAY)
      fail($sformatf("image read during a load: %08h, resp %b", data, response));
    wait_load_done(started, LOAD_CYCLES, 1'b1);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();
    load_tiles(8'h80);

    note("LOAD beside an image read: the load waits for the access");
    index = image_index(3, 5, 2);
    fork
      read_begin(word_address(index));
      begin
        axi_write(ADDRESS_MASK, 32'h08);
        write_begin(ADDRESS_COMMAND, COMMAND_LOAD, 4'hF);
      end
    join
    read_end(data, response, dropped);
    if (data !== image_shadow[index]) fail("image read beside a LOAD");
    write_end(response, dropped);
    wait_load_done(write_accept_cycle, SLOTS * 5, 1'b1);
    tables_from_image(8'h08);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("STOP while stopped changes nothing");
    command(COMMAND_STOP);
    expect_status(32'h0000_0400, 32'h0000_07EF, "STOP while stopped");
  endtask

  // =========================================================================
  // Power sequences: removal, restore and their collisions
  // =========================================================================

  task automatic east_join_after_restore(input int restore_cycle);
    tables_from_image(8'hF0);
    expect_join(restore_cycle + 20, restore_cycle + 3 * LOAD_CYCLES);
  endtask

  // The east column joins at the first west step boundary after the on
  // state, which the STATUS reads place between two cycles.
  task automatic east_joins();
    wait_east_on(1'b1);
    if (join_cycle == NONE) join_to = state_reached_cycle + SLOTS + 8;
    while (join_cycle == NONE) tick();
    if (join_cycle < state_left_cycle - 2 || join_cycle > state_reached_cycle + SLOTS + 8)
      fail($sformatf("east column joined in cycle %0d, on state between cycles %0d and %0d",
                     join_cycle, state_left_cycle, state_reached_cycle));
  endtask

  task automatic test_power();
    int          first;
    int          reached;
    logic [31:0] status;

    bring_up(KIND_FULL);
    start_run(1'b1, 1'b1, first);
    run_steps(1);

    note("removal with both columns running: the west runs on");
    remove_east();
    run_steps(2);
    load_refused(8'h10);
    write_schedules(8'hF0, KIND_MIXED);
    expect_status(32'h0000_0001, 32'h0000_0703, "west alone with the east removed");

    note("power_off_request during the reload");
    rail_up();
    tick(3);
    set_request(1'b0);
    wait_ack(1'b0, 8);
    wait_power_state(STATE_RELOADING, 200, reached);
    tick($urandom_range(10, 200));
    expect_status(32'h0000_0308, 32'h0000_0708, "reloading");
    set_request(1'b1);
    for (int tile = 4; tile < tile_count; tile++) table_known[tile] = 1'b0;
    wait_ack(1'b1, 16);
    tick(20);
    expect_status(32'h0000_0001, 32'h0000_070B, "reload abandoned");

    note("removal withdrawn with the rail on: the restore completes and the east joins");
    set_request(1'b0);
    wait_ack(1'b0, 8);
    east_join_after_restore(cycle);
    east_joins();
    tick(8);
    expect_status(32'h0000_0403, 32'h0000_0723, "east joined the west");
    run_steps(2);

    note("power_good falling during a restore");
    remove_east();
    run_steps(1);
    rail_up();
    tick(2);
    set_request(1'b0);
    wait_ack(1'b0, 8);
    tick($urandom_range(2, 14));
    set_good(1'b0);
    wait_ack(1'b1, 16);
    rail_on = 1'b0;
    tick(10);
    rail_up();
    wait_ack(1'b0, 12);
    east_join_after_restore(cycle);
    east_joins();
    run_steps(2);

    note("request and power_good changing at once");
    set_power(1'b1, 1'b0);
    wait_ack(1'b1, 16);
    rail_on = 1'b0;
    run_steps(1);
    set_power(1'b0, 1'b0);
    tick(40);
    rail_on = 1'b1;
    tick(4);
    set_power(1'b1, 1'b1);
    tick(40);
    set_power(1'b0, 1'b1);
    wait_ack(1'b0, 12);
    east_join_after_restore(cycle);
    east_joins();
    run_steps(1);

    note("a drop of power_good in the on state, and back with the request low");
    set_power(1'b0, 1'b0);
    wait_ack(1'b1, 16);
    tick(6);
    set_power(1'b0, 1'b1);
    wait_ack(1'b0, 12);
    east_join_after_restore(cycle);
    east_joins();
    run_steps(1);
    stop_run();
  endtask

  // =========================================================================
  // Restore by levels, start during a reload, IMAGE_COMPLETE and the window
  // =========================================================================

  task automatic test_restore();
    int          first;
    int          reached;
    int          index;
    int          started;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    bring_up(KIND_FULL);

    note("power_good back before the request is lowered");
    remove_east();
    tick(10);
    rail_up();
    tick(40);
    if (power_off_ack !== 1'b1) fail("restore began with power_off_request still high");
    set_request(1'b0);
    wait_ack(1'b0, 8);
    wait_east_on(1'b1);

    note("removal withdrawn with the rail on, short and long");
    set_request(1'b1);
    tick(1);
    set_request(1'b0);
    wait_ack(1'b1, 16);
    wait_ack(1'b0, 12);
    wait_east_on(1'b1);
    set_request(1'b1);
    wait_ack(1'b1, 16);
    tick(12);
    set_request(1'b0);
    wait_ack(1'b0, 8);
    wait_east_on(1'b1);

    note("core reset alone with the rail on: the east half comes back");
    read_expect(ADDRESS_COMPLETE, 32'h1);
    axi_write(ADDRESS_MASK, 32'h5A);
    pulse_core_reset($urandom_range(3, 12));
    tick(20);
    wait_east_on();
    read_expect(ADDRESS_MASK, 32'h5A);
    read_expect(ADDRESS_COMPLETE, 32'h1);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("during the east reload: LOAD refused, a common start starts the west, the east joins later");
    remove_east();
    write_schedules(8'hF0, KIND_MIXED);
    restore_east();
    wait_power_state(STATE_RELOADING, 100, reached);
    load_refused(8'h0F, 1'b1);
    command(COMMAND_ARM);
    expect_status(32'h0000_031C, 32'h0000_073F, "armed during the east reload");
    sync_pulse($urandom_range(1, 3), first);
    expect_start(1'b1, 1'b0, first);
    east_join_after_restore(first);
    tick(20);
    expect_status(32'h0000_0319, 32'h0000_073F, "west started during the east reload");
    east_joins();
    tick(8);
    expect_status(32'h0000_0413, 32'h0000_073F, "east joined after the reload");
    run_steps(2);
    stop_run();

    note("the restore waits for IMAGE_COMPLETE");
    axi_write(ADDRESS_COMPLETE, 32'h0);
    remove_east();
    restore_east();
    wait_power_state(STATE_RELOADING, 100, reached);
    tick(300);
    expect_status(32'h0000_0300, 32'h0000_0708, "reload waiting for IMAGE_COMPLETE");
    axi_write(ADDRESS_COMPLETE, 32'h1);
    wait_east_on();

    note("image accesses during the reload wait, and the reload reads the old words");
    remove_east();
    write_schedules(8'hF0, KIND_FULL);
    restore_east();
    wait_power_state(STATE_RELOADING, 100, reached);
    tables_from_image(8'hF0);
    index = image_index(7, SLOTS - 1, 1);
    value = image_shadow[index] ^ 32'h0000_03E0;
    started = cycle;
    write_begin(word_address(index), value, 4'hF);
    read_begin(image_address(6, 3, 2));
    write_end(response, dropped);
    if (response !== OKAY) fail($sformatf("image write during the reload: bresp %b", response));
    read_end(data, response, dropped);
    if (data !== image_shadow[image_index(6, 3, 2)] || response !== OKAY)
      fail($sformatf("image read during the reload: %08h, resp %b", data, response));
    image_shadow[index] = value;
    wait_power_state(STATE_ON, 3 * LOAD_CYCLES, reached);
    if (write_response_cycle < started + 4 * SLOTS * 5 / 2 || reached - write_response_cycle > 60)
      fail($sformatf("image write during the reload answered in cycle %0d, on state in cycle %0d",
                     write_response_cycle, reached));
    read_expect(word_address(index), value);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();
    load_tiles(8'h80);

    note("restore reaching the reload during a west load");
    remove_east();
    write_schedules(8'h0F, KIND_MIXED);
    rail_up();
    tick(2);
    axi_write(ADDRESS_MASK, 32'h0F);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    set_request(1'b0);
    wait_ack(1'b0, 8);
    wait_load_done(started, 4 * SLOTS * 5, 1'b0);
    tables_from_image(8'h0F);
    wait_power_state(STATE_ON, 3 * LOAD_CYCLES, reached);
    if (reached - started < 8 * SLOTS * 5 - 16)
      fail($sformatf("east reload did not wait for the load: on in cycle %0d, load began in %0d", reached, started));
    tables_from_image(8'hF0);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();
  endtask

  // =========================================================================
  // Each reset alone in mid-traffic
  // =========================================================================

  task automatic test_reset();
    int          first;
    int          index;
    int          started;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    bit          accepted;

    bring_up(KIND_FULL);
    start_run(1'b1, 1'b1, first);
    run_steps(1);

    note("AXI reset alone during a write, with both columns running");
    write_begin(ADDRESS_MASK, 32'h33, 4'hF, 0, 3);
    tick(2);
    pulse_axi_reset($urandom_range(6, 20));
    write_end(response, dropped);
    if (!dropped) fail("write across the AXI reset was not dropped by the master");
    read_begin(ADDRESS_ID);
    read_end(data, response, dropped);
    if (dropped || response !== OKAY || data !== {16'h4D4E, 8'h00, 8'(SLOTS)})
      fail($sformatf("first read after the AXI reset: %08h resp %b", data, response));
    read_expect(ADDRESS_MASK, 32'h0);
    read_expect(ADDRESS_COMPLETE, 32'h0);
    expect_status(32'h0000_0403, 32'h0000_0707, "run continues through the AXI reset");
    axi_write(ADDRESS_COMPLETE, 32'h1);
    run_steps(1);
    stop_run();

    note("AXI reset alone during a load and an image write waiting for it");
    write_schedules(8'hC3, KIND_MIXED);
    axi_write(ADDRESS_MASK, 32'hC3);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    tick(30);
    index = image_index(1, 2, 3);
    old_value = image_shadow[index];
    write_begin(word_address(index), ~old_value, 4'hF);
    tick(12);
    pulse_axi_reset($urandom_range(4, 12));
    write_end(response, dropped);
    if (!dropped) fail("image write across the AXI reset was answered");
    wait_load_done(started, 4 * SLOTS * 5, 1'b0);
    tables_from_image(8'hC3);
    axi_read(word_address(index), data);
    if (data !== old_value && data !== ~old_value) fail("image word after an AXI reset during its write");
    image_shadow[index] = data;
    axi_write(ADDRESS_COMPLETE, 32'h1);
    start_run(1'b1, 1'b1, first);
    run_steps(2);

    note("core reset alone with both columns running and reads in flight");
    read_begin(ADDRESS_STATUS, 1);
    tick(2);
    assert_core_reset();
    read_end(data, response, dropped);
    write_begin(ADDRESS_MASK, 32'h6C, 4'b0001);
    tick($urandom_range(6, 16));
    release_core_reset();
    write_end(response, dropped);
    if (response !== OKAY || write_accept_cycle != ready_return() + 2)
      fail($sformatf("write held through the core reset: bresp %b, accepted in cycle %0d, expected %0d (rst_core_n rose in cycle %0d)",
                     response, write_accept_cycle, ready_return() + 2, core_reset_rise));
    read_expect(ADDRESS_MASK, 32'h6C);
    read_expect(ADDRESS_COMPLETE, 32'h1);
    wait_east_on();

    note("short core reset pulses: ready outputs low until the core leaves reset");
    for (int width = 1; width <= 2; width++) begin
      pulse_core_reset(width);
      tick(3);
      read_begin(ADDRESS_MASK);
      read_end(data, response, dropped);
      if (response !== OKAY || data !== 32'h6C || read_accept_cycle != ready_return() + 2)
        fail($sformatf("read after a core reset pulse: %08h resp %b, accepted in cycle %0d, expected %0d (rst_core_n rose in cycle %0d)",
                       data, response, read_accept_cycle, ready_return() + 2, core_reset_rise));
      wait_east_on();
    end

    note("core reset alone during an image write and read held by a load");
    axi_write(ADDRESS_MASK, 32'hFF);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    tick(40);
    index = image_index(6, 1, 0);
    old_value = image_shadow[index];
    write_begin(word_address(index), ~old_value, 4'hF);
    read_begin(image_address(2, 7, 4));
    while (write_accept_cycle == NONE && cycle < started + 3 * LOAD_CYCLES) tick();
    tick(4);
    accepted = read_accept_cycle != NONE;
    pulse_core_reset($urandom_range(3, 10));
    write_end(response, dropped);
    if (response !== SLVERR) fail($sformatf("image write cut by the core reset: bresp %b, expected SLVERR", response));
    read_end(data, response, dropped);
    if (accepted && response !== SLVERR) fail($sformatf("image read cut by the core reset: rresp %b, expected SLVERR", response));
    for (int tile = 0; tile < tile_count; tile++) table_known[tile] = 1'b0;
    read_expect(word_address(index), old_value);
    wait_east_on();

    note("core reset alone during an image read held by a load");
    axi_write(ADDRESS_MASK, 32'h0F);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    tick($urandom_range(20, 100));
    read_begin(image_address(5, 4, 3));
    while (read_accept_cycle == NONE && cycle < started + 3 * LOAD_CYCLES) tick();
    tick(4);
    pulse_core_reset($urandom_range(3, 10));
    read_end(data, response, dropped);
    if (response !== SLVERR) fail($sformatf("image read cut by the core reset: rresp %b, expected SLVERR", response));
    wait_east_on();
    load_tiles(8'hFF);
    start_run(1'b1, 1'b1, first);
    run_steps(2);
    stop_run();

    note("register writes with one half taken before a core reset and the other after it");
    straddle_write(ADDRESS_MASK, 32'hFF, 32'h5A, 1'b1);
    straddle_write(ADDRESS_COMPLETE, 32'h1, 32'h0, 1'b0);

    note("register accesses taken around the edge that drops the ready outputs");
    for (int on_edge = 0; on_edge < 2; on_edge++) begin
      for (int offset = -4; offset <= 0; offset += 2) begin
        register_near_drop(1'b1, on_edge, offset);
        register_near_drop(1'b0, on_edge, offset);
      end
    end

    note("a write and a read presented in the first cycle of the ready outputs high again");
    for (int round = 0; round < 4; round++) first_after_reset(round % 2, 4 + round / 2);

    note("core reset with a register access waiting behind an image access held by a LOAD");
    reset_behind_image(1'b0);
    reset_behind_image(1'b1);
  endtask

  // =========================================================================
  // Register accesses across a core reset
  // =========================================================================

  // A cycle at least ahead cycles away for rst_core_n to fall in, with
  // cycle n+4 beginning with a clk_axi edge when on_edge is 1.
  function automatic int core_reset_cycle(input int ahead, input bit on_edge);
    int number;
    number = cycle + ahead;
    if ((axi_edge_from(number + 4) == number + 4) != on_edge) number++;
    return number;
  endfunction

  task automatic straddle_write(input logic [15:0] address, input logic [31:0] old_value, input logic [31:0] value,
                                input bit address_first);
    logic [1:0] response;
    bit         dropped;
    string      what;

    if (address_first) begin
      what = $sformatf("write to %04h, address taken before a core reset and data after it", address);
      write_begin(address, value, 4'hF, 0, 40);
    end else begin
      what = $sformatf("write to %04h, data taken before a core reset and address after it", address);
      write_begin(address, value, 4'hF, 40, 0);
    end
    while (!write_address_done && !write_data_done) tick();
    tick(2);
    pulse_core_reset($urandom_range(3, 8));

    write_end(response, dropped);
    check_count++;
    if (write_accept_cycle <= ready_return()) fail({"bench: ", what, ", completed before the ready outputs returned"});
    if (dropped || response !== SLVERR) fail($sformatf("%s: bresp %b, expected SLVERR", what, response));
    read_expect(address, old_value);
  endtask

  // A register access answered from the edge that drops the ready outputs
  // on gets SLVERR with no effect, and one answered earlier completes.
  task automatic register_near_drop(input bit write, input bit on_edge, input int offset);
    int          reset_cycle;
    int          drop;
    int          handshake;
    int          answered;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    string       what;

    axi_read(ADDRESS_MASK, old_value);
    value       = {24'h0, ~old_value[7:0]};
    reset_cycle = core_reset_cycle(12, on_edge);
    drop        = axi_edge_from(reset_cycle + 4);
    handshake   = drop + offset;
    what        = $sformatf("LOAD_MASK %s taken in cycle %0d, rst_core_n falling in cycle %0d, ready outputs low from cycle %0d",
                            access_name(write), handshake, reset_cycle, drop);

    fork
      if (write) begin_write_at(ADDRESS_MASK, value, handshake);
      else begin_read_at(ADDRESS_MASK, handshake);
      begin
        wait_until(reset_cycle);
        pulse_core_reset($urandom_range(3, 8));
      end
    join

    // bready and rready stay high, so a response was presented two cycles before it was taken
    check_count++;
    if (write) begin
      write_end(response, dropped);
      check_aim(what, write_accept_cycle, handshake);
      answered = write_response_cycle - 2;
      axi_read(ADDRESS_MASK, data);
      if (dropped) fail({what, ": no response"});
      else if (answered >= drop && response !== SLVERR)
        fail($sformatf("%s: bresp %b in cycle %0d, expected SLVERR", what, response, answered));
      else if (answered < drop && response !== OKAY)
        fail($sformatf("%s: bresp %b in cycle %0d, expected OKAY", what, response, answered));
      else if (response === OKAY && data !== value)
        fail($sformatf("%s: OKAY, but LOAD_MASK reads %08h, expected %08h", what, data, value));
      else if (response === SLVERR && data !== old_value)
        fail($sformatf("%s: SLVERR, but LOAD_MASK reads %08h, expected %08h", what, data, old_value));
      else if (response !== OKAY && response !== SLVERR) fail($sformatf("%s: bresp %b", what, response));
    end else begin
      read_end(data, response, dropped);
      check_aim(what, read_accept_cycle, handshake);
      answered = read_response_cycle - 2;
      if (dropped) fail({what, ": no response"});
      else if (answered >= drop && response !== SLVERR)
        fail($sformatf("%s: rresp %b in cycle %0d, expected SLVERR", what, response, answered));
      else if (answered < drop && response !== OKAY)
        fail($sformatf("%s: rresp %b in cycle %0d, expected OKAY", what, response, answered));
      else judge_read(what, old_value, data, response, dropped);
    end
  endtask

  // rst_core_n falls with the slave idle, and a write and a read of
  // LOAD_MASK are presented together as the ready outputs return.
  task automatic first_after_reset(input bit on_edge, input int width);
    int          handshake;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    wait_until(core_reset_cycle(8, on_edge));
    pulse_core_reset(width);
    handshake = ready_return() + 2;
    value     = {24'h0, 8'($urandom)};
    begin_write_at(ADDRESS_MASK, value, handshake);
    begin_read_at(ADDRESS_MASK, handshake);

    write_end(response, dropped);
    check_count++;
    if (dropped || response !== OKAY || write_accept_cycle != handshake)
      fail($sformatf("first write after a core reset: bresp %b, accepted in cycle %0d, expected OKAY and cycle %0d",
                     response, write_accept_cycle, handshake));
    read_end(data, response, dropped);
    check_count++;
    if (dropped || response !== OKAY || data !== value || read_accept_cycle != handshake)
      fail($sformatf("first read after a core reset, beside the write: %08h, rresp %b, accepted in cycle %0d, expected %08h, OKAY and cycle %0d",
                     data, response, read_accept_cycle, value, handshake));
  endtask

  // The LOAD holds the RAM port, so the image access waits and the register
  // access waits behind it in the slave.
  task automatic reset_behind_image(input bit image_write);
    int          index;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    wait_east_on();
    axi_write(ADDRESS_MASK, 32'h0F);
    command(COMMAND_LOAD);
    tick(20);
    index     = image_index(3, 9, 2);
    old_value = image_shadow[index];
    if (image_write) begin
      write_begin(word_address(index), ~old_value, 4'hF);
      while (write_accept_cycle == NONE) tick();
      read_begin(ADDRESS_MASK);
      while (read_accept_cycle == NONE) tick();
    end else begin
      read_begin(word_address(index));
      while (read_accept_cycle == NONE) tick();
      write_begin(ADDRESS_MASK, 32'hC3, 4'hF);
      while (write_accept_cycle == NONE) tick();
    end
    tick(4);
    if (!write_busy || !read_busy) fail("bench: an access was answered before the core reset");
    pulse_core_reset($urandom_range(3, 8));

    write_end(response, dropped);
    check_count++;
    if (dropped || response !== SLVERR)
      fail($sformatf("%s cut by the core reset: bresp %b, expected SLVERR",
                     image_write ? "image write held by a LOAD" : "LOAD_MASK write behind an image read", response));
    read_end(data, response, dropped);
    check_count++;
    if (dropped || response !== SLVERR || data !== 32'h0)
      fail($sformatf("%s cut by the core reset: %08h, rresp %b, expected 0 and SLVERR",
                     image_write ? "LOAD_MASK read behind an image write" : "image read held by a LOAD", data, response));
    if (image_write) read_expect(word_address(index), old_value);
    else read_expect(ADDRESS_MASK, 32'h0F);
    for (int tile = 0; tile < 4; tile++) table_known[tile] = 1'b0;
  endtask

  // =========================================================================
  // Collisions: a LOAD in the join window, a core reset beside an image
  // access, a reload beside an image access
  // =========================================================================

  localparam int STATUS_EAST_JOIN = 5;
  localparam int JOIN_SLOT        = SLOTS - 4;
  localparam int COMMAND_LATENCY  = 2;
  localparam int WAIT_BOUND       = LOAD_CYCLES + 8;

  // cycles from the IMAGE_COMPLETE handshake that releases a waiting
  // reload to the answer of an image write queued behind that reload
  int reload_answer;

  function automatic bit part_selected(input string name);
    for (int i = 0; i < parts.len(); i++) if (parts.substr(i, i) == name) return 1'b1;
    return 1'b0;
  endfunction

  // The join is decided four cycles before the step boundary, when the
  // west tiles are in slot SLOTS-4.
  function automatic int join_decision_from(input int number);
    return number + (JOIN_SLOT - slot_at(0, number) + SLOTS) % SLOTS;
  endfunction

  // Both columns start with the clk_axi edges on odd or even west slots.
  task automatic start_aligned(input bit odd_slots, output int first);
    logic [31:0] status;
    command(COMMAND_ARM);
    tick(4);
    if (clk_axi !== odd_slots) tick();
    sync_pulse(1, first);
    expect_start(1'b1, 1'b1, first);
    tick(8);
    read_status(status);
    if (status[2:0] !== 3'b011) fail($sformatf("after the start: STATUS %08h", status));
  endtask

  task automatic collisions_bring_up();
    int reached;
    int complete_edge;
    int index;

    power_up();
    check_id();
    write_schedules(8'hFF, KIND_FULL);

    // IMAGE_COMPLETE releases the waiting reload, and an image write waits behind it
    wait_power_state(STATE_RELOADING, 100, reached);
    complete_edge = axi_edge_from(cycle + 4);
    write_at(ADDRESS_COMPLETE, 32'h1, complete_edge);
    index = image_index(4, SLOTS - 1, 1);
    write_word(index, image_shadow[index]);
    reload_answer = write_response_cycle - complete_edge;
    if (reload_answer < 4 * SLOTS * 5)
      fail($sformatf("image write behind the reload answered %0d cycles after IMAGE_COMPLETE", reload_answer));
    wait_east_on();
    load_tiles(8'h0F);
  endtask

  // =========================================================================
  // LOAD of E0 while east_join waits
  // =========================================================================

  // The restore waits in reloading until IMAGE_COMPLETE, which is written
  // so that an image write queued behind the reload is answered in west
  // slot 3 or 4. That write changes word 1 of E0's last slot after the
  // reload has copied it, and the LOAD then copies the new word. The on
  // state, and east_join, come a few cycles before the answer.
  task automatic join_round(input int slot, input bit arm);
    logic [31:0]  status;
    logic [31:0]  value;
    logic [135:0] entry;
    int           reached;
    int           index;
    int           complete_edge;
    int           answered;
    int           decided;
    int           busy_seen;
    int           clear_seen;
    int           earliest;
    int           latest;
    int           start;
    bit           refused;
    bit           reported;

    refused = slot == JOIN_SLOT;
    if (arm) note($sformatf("LOAD of E0 decided in west slot %0d, then ARM", slot));
    else note($sformatf("LOAD of E0 decided in west slot %0d", slot));

    // east half out and back, held in reloading
    axi_write(ADDRESS_COMPLETE, 32'h0);
    set_request(1'b1);
    wait_ack(1'b1, 16);
    tick(4);
    set_request(1'b0);
    wait_ack(1'b0, 8);
    wait_power_state(STATE_RELOADING, 100, reached);
    tables_from_image(8'hF0);

    complete_edge = axi_edge_from(cycle + 4);
    while (slot_at(0, complete_edge + reload_answer) < 3 || slot_at(0, complete_edge + reload_answer) > 4)
      complete_edge += 2;
    write_at(ADDRESS_COMPLETE, 32'h1, complete_edge);

    // word 1 of E0's last slot: lanes 6 to 11 driving zero, or a new random entry
    index = image_index(4, SLOTS - 1, 1);
    entry = random_entry(KIND_FULL);
    value = image_shadow[index] == 32'hFFFF_FFFF ? entry[63:32] : 32'hFFFF_FFFF;
    write_word(index, value);
    answered = write_response_cycle;
    if (answered - complete_edge < 4 * SLOTS * 5)
      fail($sformatf("image write behind the reload answered %0d cycles after IMAGE_COMPLETE", answered - complete_edge));

    decided = answered + 5;
    while (slot_at(0, decided) != slot) decided++;
    if (axi_edge_from(decided) != decided || join_decision_from(answered - 2) < decided) begin
      fail($sformatf("bench: west slot %0d cannot be reached between the image write answered in cycle %0d and the join",
                     slot, answered));
      return;
    end

    write_at(ADDRESS_COMMAND, COMMAND_LOAD, decided - COMMAND_LATENCY);

    // decided in the cycle of the join: refused, and E0 runs its old table
    if (refused) begin
      expect_join(decided + 4, decided + 4);
      read_status(status);
      if (!status[STATUS_LOAD_ERROR] || status[STATUS_LOAD_BUSY] || !status[STATUS_EAST_RUNNING] ||
          status[STATUS_EAST_JOIN])
        fail($sformatf("LOAD decided in the cycle of the join: STATUS %08h, expected load_error with the east column running",
                       status));
      while (join_cycle == NONE && cycle < decided + 12) tick();
      run_steps(2);
      return;
    end

    // accepted: the join waits for the last word
    tables_from_image(8'h10);
    expect_join(decided + SLOTS * 5, decided + 3 * LOAD_CYCLES);
    if (arm) command(COMMAND_ARM);
    busy_seen  = decided;
    clear_seen = NONE;
    reported   = 1'b0;
    start      = cycle;
    while (clear_seen == NONE) begin
      read_status(status);
      if (!reported && status[STATUS_LOAD_BUSY] && status[STATUS_EAST_RUNNING]) begin
        fail($sformatf("LOAD of E0 in the join window: STATUS %08h shows load_busy with east_running", status));
        reported = 1'b1;
      end else if (!reported && (status[STATUS_LOAD_ERROR] || !status[STATUS_EAST_JOIN] || status[STATUS_ARMED])) begin
        fail($sformatf("LOAD of E0 in the join window: STATUS %08h, expected east_join, no load_error and no armed",
                       status));
        reported = 1'b1;
      end
      // a register read returns STATUS of the cycle after its handshake
      if (status[STATUS_LOAD_BUSY]) busy_seen = read_accept_cycle + 1;
      else clear_seen = read_accept_cycle + 1;
      if (cycle - start > 3 * LOAD_CYCLES) begin
        fail("load_busy did not clear");
        return;
      end
    end

    // first step boundary after load_busy clears
    while (join_cycle == NONE && cycle < clear_seen + 2 * SLOTS + 8) tick();
    earliest = join_decision_from(busy_seen + 1) + 4;
    latest   = join_decision_from(clear_seen) + 4;
    if (join_cycle < earliest || join_cycle > latest)
      fail($sformatf("east column joined in cycle %0d, expected from %0d to %0d (load_busy in cycle %0d, clear in %0d)",
                     join_cycle, earliest, latest, busy_seen, clear_seen));
    run_steps(2);
    expect_status(32'h0000_0403, 32'h0000_073F, "after the join that waited for the LOAD");
  endtask

  task automatic collide_join();
    int first;

    axi_write(ADDRESS_MASK, 32'h10);
    start_aligned(1'b1, first);
    run_steps(1);
    for (int slot = 9; slot < JOIN_SLOT; slot += 4) join_round(slot, slot == 17);
    stop_run();

    start_aligned(1'b0, first);
    run_steps(1);
    for (int slot = 10; slot < JOIN_SLOT; slot += 6) join_round(slot, 1'b0);
    join_round(JOIN_SLOT, 1'b0);
    stop_run();
  endtask

  // =========================================================================
  // Core reset just after an image handshake
  // =========================================================================

  // rst_core_n falls gap cycles after the handshake. An OKAY write must be
  // in the image and an SLVERR one must not. An OKAY read returns the word
  // and an SLVERR one returns 0.
  task automatic collide_reset();
    int          index;
    int          handshake;
    int          hold;
    int          started;
    int          writes_okay;
    int          writes_refused;
    int          reads_okay;
    int          reads_refused;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    bit          written;
    string       what;

    note("core reset 0 to 7 cycles after an image handshake");
    axi_write(ADDRESS_COMPLETE, 32'h0);
    writes_okay    = 0;
    writes_refused = 0;
    reads_okay     = 0;
    reads_refused  = 0;
    for (int gap = 0; gap < 8; gap++) begin
      for (int arrangement = 0; arrangement < 4; arrangement++) begin
        index     = $urandom_range(0, IMAGE_WORDS - 1);
        old_value = $urandom;
        write_word(index, old_value);
        handshake = axi_edge_from(cycle + 8);
        hold = 1 + gap % 2;
        case (arrangement)
          0:       begin_write_at(word_address(index), ~old_value, handshake);
          1:       begin_write_at(word_address(index), ~old_value, handshake, 0, hold);
          2:       begin_write_at(word_address(index), ~old_value, handshake, hold, 0);
          default: begin_read_at(word_address(index), handshake);
        endcase
        wait_until(handshake + gap);
        pulse_core_reset(4);
        case (arrangement)
          0:       what = "image write";
          1:       what = "image write, address first";
          2:       what = "image write, data first";
          default: what = "image read";
        endcase
        what = $sformatf("%s, reset %0d cycles after the handshake", what, gap);

        if (arrangement < 3) begin
          write_end(response, dropped);
          check_aim(what, write_accept_cycle, handshake);
          judge_write(what, index, old_value, response, dropped, written);
          if (response === OKAY) writes_okay++;
          else writes_refused++;
        end else begin
          read_end(data, response, dropped);
          check_aim(what, read_accept_cycle, handshake);
          judge_read(what, old_value, data, response, dropped);
          if (response === OKAY) reads_okay++;
          else reads_refused++;
        end
      end
    end
    note($sformatf("image writes: %0d OKAY, %0d SLVERR; image reads: %0d OKAY, %0d SLVERR",
                   writes_okay, writes_refused, reads_okay, reads_refused));
    if (writes_okay == 0 || writes_refused == 0 || reads_okay == 0 || reads_refused == 0)
      fail("the core reset sweep did not give both answers for writes and for reads");

    note("core reset while an image write waits behind a LOAD");
    axi_write(ADDRESS_MASK, 32'h0F);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    index = image_index(2, 3, 4);
    old_value = image_shadow[index];
    wait_until(started + 20);
    write_begin(word_address(index), ~old_value, 4'hF);
    while (write_accept_cycle == NONE) tick();
    tick(6);
    pulse_core_reset(4);
    write_end(response, dropped);
    check_count++;
    if (dropped || response !== SLVERR)
      fail($sformatf("image write waiting behind a LOAD at the core reset: bresp %b, expected SLVERR", response));
    read_expect(word_address(index), old_value);
    for (int tile = 0; tile < 4; tile++) table_known[tile] = 1'b0;

    collide_reset_waiting();

    axi_write(ADDRESS_COMPLETE, 32'h1);
    wait_east_on();
    load_tiles(8'h0F);
  endtask

  // =========================================================================
  // Core reset beside an image access waiting at the RAM port
  // =========================================================================

  // reached is 1 when the word reads back with the new value
  task automatic judge_write(input string what, input int index, input logic [31:0] old_value,
                             input logic [1:0] response, input bit dropped, output bit reached);
    logic [31:0] data;
    axi_read(word_address(index), data);
    check_count++;
    reached = data === ~old_value;
    if (dropped) fail({what, ": no response"});
    else if (response === OKAY && data !== ~old_value)
      fail($sformatf("%s: OKAY, but the word reads %08h, expected %08h", what, data, ~old_value));
    else if (response === SLVERR && data !== old_value)
      fail($sformatf("%s: SLVERR, but the word reads %08h, expected %08h", what, data, old_value));
    else if (response !== OKAY && response !== SLVERR) fail($sformatf("%s: bresp %b", what, response));
    image_shadow[index] = data;
  endtask

  task automatic judge_read(input string what, input logic [31:0] value, input logic [31:0] data,
                            input logic [1:0] response, input bit dropped);
    check_count++;
    if (dropped) fail({what, ": no response"});
    else if (response === OKAY && data !== value)
      fail($sformatf("%s: OKAY with %08h, expected %08h", what, data, value));
    else if (response === SLVERR && data !== 32'h0)
      fail($sformatf("%s: SLVERR with %08h, expected 0", what, data));
    else if (response !== OKAY && response !== SLVERR) fail($sformatf("%s: rresp %b", what, response));
  endtask

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // A read repeats the timing of the write before it (twin_written), so it
  // must be answered OKAY when that write reached the RAMs. The wait past
  // power_quiet_to lets the monitor check the next restore.
  task automatic end_cut_access(input bit write, input string what, input int index, input logic [31:0] old_value,
                                input int handshake, input bit twin_written, output bit reached);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    if (write) begin
      write_end(response, dropped);
      check_aim(what, write_accept_cycle, handshake);
      judge_write(what, index, old_value, response, dropped, reached);
    end else begin
      read_end(data, response, dropped);
      check_aim(what, read_accept_cycle, handshake);
      judge_read(what, old_value, data, response, dropped);
      reached = response === OKAY;
      check_count++;
      if (twin_written && !reached) fail({what, ": SLVERR, but the write with the same timing was written"});
    end
    if (cycle <= power_quiet_to) wait_until(power_quiet_to + 1);
  endtask

  // The access is taken while the reload copies and waits for it at the
  // port. The removal abandons the reload and frees the port in its third
  // cycle, which phase 1 moves to the other clk_core cycle of clk_axi.
  task automatic cut_behind_reload(input bit write, input int phase, input int spacing, input bit twin_written,
                                   output bit reached);
    int          index;
    int          restored;
    int          handshake;
    int          requested;
    logic [31:0] old_value;
    string       what;

    index     = image_index(0, 31, 0);
    old_value = image_shadow[index];

    // restore up to the reload
    set_request(1'b0);
    wait_ack(1'b0, 8);
    restored = cycle;
    wait_until(restored + 22);
    expect_status(32'h0000_0308, 32'h0000_0708, "reload before the image access");

    handshake = axi_edge_from(cycle + 4);
    requested = handshake + 16 + phase;
    what      = $sformatf("image %s waiting for a reload, rst_core_n falling in cycle %0d, power_off_request rising in %0d",
                          access_name(write), requested + spacing, requested);
    if (write) begin_write_at(word_address(index), ~old_value, handshake);
    else begin_read_at(word_address(index), handshake);

    // removal and core reset
    fork
      begin
        wait_until(requested);
        set_request(1'b1);
      end
      begin
        wait_until(requested + spacing);
        pulse_core_reset(4);
      end
    join
    end_cut_access(write, what, index, old_value, handshake, twin_written, reached);
  endtask

  // cycles from the LOAD handshake to the answer of an image write that
  // waits for the load, with no reset
  int load_answer;

  task automatic cut_behind_load(input bit write, input bit cut, input int spacing, input bit twin_written,
                                 output bit reached);
    int          index;
    int          started;
    int          handshake;
    logic [31:0] old_value;
    string       what;

    index     = image_index(7, 16, 4);
    old_value = image_shadow[index];

    command(COMMAND_LOAD);
    started   = write_accept_cycle;
    handshake = axi_edge_from(started + 20);
    what      = $sformatf("image %s waiting for a LOAD, rst_core_n falling in cycle %0d, the answer with no reset due in %0d",
                          access_name(write), started + load_answer + spacing, started + load_answer);
    if (!cut) what = "image write waiting for a LOAD";
    if (write) begin_write_at(word_address(index), ~old_value, handshake);
    else begin_read_at(word_address(index), handshake);

    if (cut) begin
      wait_until(started + load_answer + spacing);
      pulse_core_reset(4);
    end
    end_cut_access(write, what, index, old_value, handshake, twin_written, reached);
    if (!cut) load_answer = write_response_cycle - started;
    table_known[0] = 1'b0;
  endtask

  task automatic report_cut_sweep(input string where, input int writes_okay, input int writes_refused,
                                  input int reads_okay, input int reads_refused);
    note($sformatf("image writes: %0d written, %0d not; image reads: %0d OKAY, %0d SLVERR",
                   writes_okay, writes_refused, reads_okay, reads_refused));
    if (writes_okay == 0 || writes_refused == 0 || reads_okay == 0 || reads_refused == 0)
      fail({"the core reset sweep ", where, " did not give both answers for writes and for reads"});
  endtask

  // With an odd number of words in the load (odd SLOTS, one tile), the port
  // frees in the second clk_core cycle of a clk_axi cycle.
  task automatic collide_reset_waiting();
    int writes_okay;
    int writes_refused;
    int reads_okay;
    int reads_refused;
    bit written;
    bit read_okay;

    // Slot 31 lies beyond the loaded schedule, so the word is written first
    // to give it a known value.
    write_word(image_index(0, 31, 0), 32'h5A0F_C3E1);
    note("core reset around a removal that abandons the reload an image access waits for");
    set_request(1'b1);
    wait_ack(1'b1, 16);
    axi_write(ADDRESS_COMPLETE, 32'h1);
    writes_okay    = 0;
    writes_refused = 0;
    reads_okay     = 0;
    reads_refused  = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int spacing = -8; spacing <= 11; spacing++) begin
        cut_behind_reload(1'b1, phase, spacing, 1'b0, written);
        cut_behind_reload(1'b0, phase, spacing, written, read_okay);
        if (written) writes_okay++;
        else writes_refused++;
        if (read_okay) reads_okay++;
        else reads_refused++;
      end
    end
    report_cut_sweep("around the abandoned reload", writes_okay, writes_refused, reads_okay, reads_refused);

    // The east half stays removed, so that no reload follows a core reset.
    note("core reset around the end of a LOAD that an image access waits for");
    axi_write(ADDRESS_MASK, 32'h01);
    cut_behind_load(1'b1, 1'b0, 0, 1'b0, written);
    if (!written || load_answer < SLOTS * 5)
      fail($sformatf("image write behind a LOAD of %0d words answered %0d cycles after the LOAD", SLOTS * 5, load_answer));
    writes_okay    = 0;
    writes_refused = 0;
    reads_okay     = 0;
    reads_refused  = 0;
    for (int spacing = -20; spacing <= 5; spacing++) begin
      cut_behind_load(1'b1, 1'b1, spacing, 1'b0, written);
      cut_behind_load(1'b0, 1'b1, spacing, written, read_okay);
      if (written) writes_okay++;
      else writes_refused++;
      if (read_okay) reads_okay++;
      else reads_refused++;
    end
    report_cut_sweep("around the end of a LOAD", writes_okay, writes_refused, reads_okay, reads_refused);
    set_request(1'b0);
  endtask

  // =========================================================================
  // Reload beside an image access
  // =========================================================================

  task automatic collide_reload();
    int          first;
    int          started;
    int          reached;
    int          requested;
    int          index;
    int          usual;
    int          handshake;
    int          reload_first;
    int          waited;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    note("restore during a LOAD of every tile, with an image write and read behind the LOAD");
    axi_write(ADDRESS_MASK, 32'hFF);
    command(COMMAND_LOAD);
    started = write_accept_cycle;
    wait_until(started + 20);
    set_request(1'b1);
    requested = cycle;
    wait_ack(1'b1, 16);
    wait_until(requested + 12);
    set_request(1'b0);
    wait_ack(1'b0, 8);
    wait_power_state(STATE_RELOADING, 100, reached);
    if (reached > started + LOAD_CYCLES / 2) fail("bench: reloading reached late in the LOAD");

    index = image_index(5, 7, 2);
    value = ~image_shadow[index];
    write_begin(word_address(index), value, 4'hF);
    while (write_accept_cycle == NONE) tick();
    begin_read_at(word_address(index), write_accept_cycle + 6);
    write_end(response, dropped);
    check_count++;
    if (dropped || response !== OKAY) fail($sformatf("image write behind the LOAD: bresp %b", response));
    image_shadow[index] = value;
    read_end(data, response, dropped);
    check_count++;
    waited = read_response_cycle - read_accept_cycle;
    if (dropped || response !== OKAY || data !== value)
      fail($sformatf("image read behind the LOAD: %08h, rresp %b, expected %08h", data, response, value));
    if (waited > WAIT_BOUND)
      fail($sformatf("image read behind the LOAD answered %0d cycles after its handshake, bound %0d", waited, WAIT_BOUND));
    if (write_response_cycle - write_accept_cycle > WAIT_BOUND)
      fail($sformatf("image write behind the LOAD answered %0d cycles after its handshake, bound %0d",
                     write_response_cycle - write_accept_cycle, WAIT_BOUND));
    wait_load_done(started, LOAD_CYCLES, 1'b0);
    tables_from_image(8'h0F);
    wait_east_on();
    start_run(1'b1, 1'b1, first);
    run_steps(1);
    stop_run();

    // The reload's first cycle is 20 cycles after power_off_ack falls. A
    // read taken up to that cycle holds the reload back; a later one
    // waits for the reload.
    note("image reads taken around the first cycle of a restore's reload");
    index = image_index(6, 11, 3);
    axi_read(word_address(index), data);
    usual = read_response_cycle - read_accept_cycle;
    for (int offset = -3; offset <= 4; offset++) begin
      set_request(1'b1);
      wait_ack(1'b1, 16);
      tick(4);
      if (axi_edge_from(cycle + 23 + offset) != cycle + 23 + offset) tick();
      set_request(1'b0);
      wait_ack(1'b0, 8);
      reload_first = ack_fall_cycle + 20;
      handshake = axi_edge_from(reload_first + offset);
      begin_read_at(word_address(index), handshake);
      read_end(data, response, dropped);
      check_aim("image read", read_accept_cycle, handshake);
      check_count++;
      waited = read_response_cycle - read_accept_cycle;
      if (dropped || response !== OKAY || data !== image_shadow[index])
        fail($sformatf("image read at the reload's start: %08h, rresp %b, expected %08h", data, response,
                       image_shadow[index]));
      else if (handshake <= reload_first && waited != usual)
        fail($sformatf("image read taken %0d cycles before the reload's first cycle answered after %0d cycles, usually %0d",
                       reload_first - handshake, waited, usual));
      else if (handshake > reload_first && (read_response_cycle < reload_first + 4 * SLOTS * 5 || waited > WAIT_BOUND))
        fail($sformatf("image read taken %0d cycles after the reload's first cycle answered after %0d cycles",
                       handshake - reload_first, waited));
      wait_east_on(1'b1);
    end
  endtask

  task automatic test_collisions();
    collisions_bring_up();
    if (part_selected("a")) collide_join();
    if (part_selected("b")) collide_reset();
    if (part_selected("c")) collide_reload();
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  initial begin
    void'($urandom(seed));
    tick(1);
    if (test_name == "workload") test_workload();
    else if (test_name == "registers") test_registers();
    else if (test_name == "start") test_start();
    else if (test_name == "control") test_control();
    else if (test_name == "power") test_power();
    else if (test_name == "restore") test_restore();
    else if (test_name == "reset") test_reset();
    else if (test_name == "collisions") test_collisions();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end
