// ===========================================================================
// power_cycle_tb.v   Four-state east power-off and power-on bench
// ===========================================================================

`timescale 1ns/1ps

module bench;

    `include "quad_harness.vh"

    // load_image, sample_vdd, sample_east, corrupt_east, open_clamps (generated)
    `include "quad_refs.vh"

    localparam CASE_WORDS   = 18;
    localparam CASE_LIMIT   = 1200;
    localparam OFF_CYCLES   = 32;
    localparam HOLD_CYCLES  = 40;
    localparam RESET_CYCLES = 6;

    reg [31:0] case_info [0:3];
    reg [31:0] case_stim [0:CASE_LIMIT*CASE_WORDS-1];
    reg [31:0] case_expect [0:CASE_LIMIT*CASE_WORDS-1];
    integer    rows;
    integer    slots;
    integer    start_row;
    integer    case_base;
    reg        case_on;
    reg        traffic;
    integer    seed;
    integer    mismatches;
    integer    run_number;
    string     scenario;

    reg [VDD_FLOPS-1:0]  vdd_now;
    reg [VDD_FLOPS-1:0]  vdd_known;
    bit [VDD_FLOPS-1:0]  vdd_seen;
    reg [EAST_FLOPS-1:0] east_now;
    reg                  checking;
    reg                  rail_down;
    integer              index;
    string               path;

    // =======================================================================
    // Stimulus and comparison, in the middle of each cycle
    // =======================================================================
    // Cluster words are registered by the models, so the word for row r is
    // set a cycle ahead; next_*_in are sampled by the link registers.
    function automatic [31:0] observed(input integer word);
        case (word)
            0:       observed = dut.u_cluster_west0.from_tile;
            1:       observed = dut.u_cluster_middle0.west_from_tile;
            2:       observed = dut.u_cluster_west1.from_tile;
            3:       observed = dut.u_cluster_middle1.west_from_tile;
            4:       observed = dut.u_cluster_west2.from_tile;
            5:       observed = dut.u_cluster_middle2.west_from_tile;
            6:       observed = dut.u_cluster_west3.from_tile;
            7:       observed = dut.u_cluster_middle3.west_from_tile;
            8:       observed = dut.u_cluster_middle0.east_from_tile;
            9:       observed = dut.u_cluster_east0.from_tile;
            10:      observed = dut.u_cluster_middle1.east_from_tile;
            11:      observed = dut.u_cluster_east1.from_tile;
            12:      observed = dut.u_cluster_middle2.east_from_tile;
            13:      observed = dut.u_cluster_east2.from_tile;
            14:      observed = dut.u_cluster_middle3.east_from_tile;
            15:      observed = dut.u_cluster_east3.from_tile;
            16:      observed = next_west_out;
            default: observed = next_east_out;
        endcase
    endfunction

    always @(negedge clk_core) begin : stimulus
        integer row;
        integer word;
        row = cycle + 1 - case_base;
        for (word = 0; word < 16; word = word + 1) begin
            if (case_on && row >= 0 && row < rows) cluster_word[word] = case_stim[row * CASE_WORDS + word];
            else if (traffic) cluster_word[word] = $random(seed);
            else cluster_word[word] = 32'd0;
        end
        row = cycle - case_base;
        if (case_on && row >= 0 && row < rows) begin
            next_west_in = case_stim[row * CASE_WORDS + 16];
            next_east_in = case_stim[row * CASE_WORDS + 17];
        end else if (traffic) begin
            next_west_in = $random(seed);
            next_east_in = $random(seed);
        end else begin
            next_west_in = 32'd0;
            next_east_in = 32'd0;
        end

        if (case_on && row >= 0 && row < rows) begin
            for (word = 0; word < CASE_WORDS; word = word + 1) begin
                if (observed(word) !== case_expect[row * CASE_WORDS + word]) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 12) begin
                        $display("MISMATCH run %0d row %0d word %0d: %h, expected %h", run_number, row, word,
                                 observed(word), case_expect[row * CASE_WORDS + word]);
                    end
                end
            end
        end
    end

    // =======================================================================
    // X checks of every cycle
    // =======================================================================
    // VDD flops from the end of the first LOAD. vdd_known marks those seen
    // known; a 2-state copy of v ^ v has a 1 exactly where v is known.
    task automatic check_vdd;
        integer index;
        integer count;
        begin
            sample_vdd(vdd_now);
            if ((^(vdd_now & vdd_known)) === 1'bx) begin
                count = 0;
                for (index = 0; index < VDD_FLOPS; index = index + 1) begin
                    if (vdd_known[index] && vdd_now[index] !== 1'b0 && vdd_now[index] !== 1'b1) begin
                        $display("VDD_X %0d cycle %0d", index, cycle);
                        vdd_known[index] = 1'b0;
                        count = count + 1;
                    end
                end
                error($sformatf("%0d VDD flops went unknown", count));
            end
            vdd_seen = ~(vdd_now ^ vdd_now);
            vdd_known = vdd_known | vdd_seen;
        end
    endtask

    // Top outputs from the cycle in which reset has acted (as in reset_x),
    // reported once per group with the cycles in which it was unknown
    localparam ACTED = 10;

    reg [6:0] output_unknown;
    integer   output_cycles [0:6];
    integer   output_first [0:6];

    function automatic string output_group(input integer group);
        case (group)
            0:       output_group = "power_off_ack";
            1:       output_group = "s_axi_*";
            2:       output_group = "next_west_out";
            3:       output_group = "next_east_out";
            4:       output_group = "scan_out_west";
            5:       output_group = "scan_out_east";
            default: output_group = "scan_out_top";
        endcase
    endfunction

    always @(negedge clk_core) begin : outputs
        integer group;
        output_unknown[0] = (^power_off_ack) === 1'bx;
        output_unknown[1] = (^{s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                               s_axi_rresp, s_axi_rdata}) === 1'bx;
        output_unknown[2] = (^next_west_out) === 1'bx;
        output_unknown[3] = (^next_east_out) === 1'bx;
        output_unknown[4] = (^scan_out_west) === 1'bx;
        output_unknown[5] = (^scan_out_east) === 1'bx;
        output_unknown[6] = (^scan_out_top) === 1'bx;
        if (cycle >= ACTED) begin
            for (group = 0; group < 7; group = group + 1) begin
                if (output_unknown[group]) begin
                    if (output_cycles[group] == 0) output_first[group] = cycle;
                    output_cycles[group] = output_cycles[group] + 1;
                end
            end
        end
    end

    task automatic report_outputs;
        integer group;
        begin
            for (group = 0; group < 7; group = group + 1) begin
                if (output_cycles[group] != 0) begin
                    error($sformatf("%s unknown in %0d cycles, first in cycle %0d", output_group(group),
                                    output_cycles[group], output_first[group]));
                end
            end
        end
    endtask

    // Clamped outputs are 0 whenever power_off_ack is 1, with the rail on or
    // off, since the clamps close before the ack rises and open only after
    // the on state.
    wire [167:0] clamped = {next_east_out, dut.u_cluster_middle0.east_from_tile,
                            dut.u_cluster_middle1.east_from_tile, dut.u_cluster_middle2.east_from_tile,
                            dut.u_cluster_middle3.east_from_tile, scan_out_east};

    wire [123:0] top_outputs = {power_off_ack, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata, next_west_out, next_east_out,
                                scan_out_west, scan_out_east, scan_out_top};

    always @(negedge clk_core) begin
        if (checking) begin
            check_vdd;
            if ((^{dut.u_cluster_west0.from_tile, dut.u_cluster_west1.from_tile, dut.u_cluster_west2.from_tile,
                   dut.u_cluster_west3.from_tile, dut.u_cluster_middle0.west_from_tile,
                   dut.u_cluster_middle1.west_from_tile, dut.u_cluster_middle2.west_from_tile,
                   dut.u_cluster_middle3.west_from_tile, dut.u_cluster_middle0.east_from_tile,
                   dut.u_cluster_middle1.east_from_tile, dut.u_cluster_middle2.east_from_tile,
                   dut.u_cluster_middle3.east_from_tile}) === 1'bx) begin
                error("a VDD cluster input is unknown");
            end
            if (power_off_ack === 1'b1 && clamped !== 168'd0) begin
                error($sformatf("power_off_ack 1 with a clamped output not 0: next_east_out %h scan_out_east %b",
                                next_east_out, scan_out_east));
            end
        end
        if (rail_down) begin
            if (next_east_out !== 32'd0 || scan_out_east !== 8'd0 || power_off_ack !== 1'b1) begin
                error($sformatf("rail off: next_east_out %h scan_out_east %b power_off_ack %b", next_east_out,
                                scan_out_east, power_off_ack));
            end
            if ((^top_outputs) === 1'bx) error("rail off: a top output is unknown");
            if ({dut.u_tile_e0.north_out, dut.u_tile_e0.south_out, dut.u_tile_e0.west_out, dut.u_tile_e0.east_out,
                 dut.u_tile_e1.north_out, dut.u_tile_e1.south_out, dut.u_tile_e1.west_out, dut.u_tile_e1.east_out,
                 dut.u_tile_e2.north_out, dut.u_tile_e2.south_out, dut.u_tile_e2.west_out, dut.u_tile_e2.east_out,
                 dut.u_tile_e3.north_out, dut.u_tile_e3.south_out, dut.u_tile_e3.west_out, dut.u_tile_e3.east_out,
                 dut.u_tile_e0.scan_out, dut.u_tile_e1.scan_out, dut.u_tile_e2.scan_out, dut.u_tile_e3.scan_out,
                 dut.u_cluster_east0.to_tile, dut.u_cluster_east1.to_tile, dut.u_cluster_east2.to_tile,
                 dut.u_cluster_east3.to_tile} !== {672{1'bx}}) begin
                error("an east output is known while the rail is off");
            end
        end
    end

    // =======================================================================
    // Starts, joins, power_off_ack and AXI readiness as seen at the ports
    // =======================================================================
    integer west_start;
    integer east_start;
    integer west_starts;
    integer east_starts;
    integer east_down_starts;
    reg     ack_last;
    integer ack_rise;
    integer ack_fall;

    always @(negedge clk_core) begin : starts
        reg [3:0] west;
        reg [3:0] east;
        west = {dut.u_tile_w3.sync_start, dut.u_tile_w2.sync_start, dut.u_tile_w1.sync_start,
                dut.u_tile_w0.sync_start};
        east = {dut.u_tile_e3.sync_start, dut.u_tile_e2.sync_start, dut.u_tile_e1.sync_start,
                dut.u_tile_e0.sync_start};
        if (checking) begin
            if (west !== 4'b0000 && west !== 4'b1111) error($sformatf("west sync_start %b", west));
            if (east !== 4'b0000 && east !== 4'b1111) error($sformatf("east sync_start %b", east));
            if (west === 4'b1111) begin
                west_start = cycle;
                west_starts = west_starts + 1;
            end
            if (east === 4'b1111) begin
                east_start = cycle;
                east_starts = east_starts + 1;
            end
        end
        if (power_off_ack === 1'b1 && ack_last === 1'b0) ack_rise = cycle;
        if (power_off_ack === 1'b0 && ack_last === 1'b1) ack_fall = cycle;
        ack_last = power_off_ack;
    end

    reg     awready_last;
    integer awready_back;
    integer address_accept;

    always @(posedge master_clk_axi) begin
        if (s_axi_awready === 1'b1 && awready_last === 1'b0) awready_back = cycle;
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_accept = cycle;
        awready_last = s_axi_awready;
    end

    // =======================================================================
    // Sequence tasks
    // =======================================================================
    task automatic east_rail_off;
        begin
            force_east_outputs;
            corrupt_east;
            #(period * 0.05);
            rail_down = 1'b1;
            $display("RAIL off cycle %0d", cycle);
        end
    endtask

    task automatic east_rail_on;
        begin
            rail_down = 1'b0;
            release_east_outputs;
            $display("RAIL on cycle %0d", cycle);
        end
    endtask

    // East starts are counted from here until the join after the restore.
    task automatic east_down;
        begin
            east_down_starts = east_starts;
        end
    endtask

    task automatic count_east(input string when);
        bit [EAST_FLOPS-1:0] east_seen;
        begin
            sample_east(east_now);
            east_seen = ~(east_now ^ east_now);
            $display("EAST %s: %0d of %0d east flops known", when, $countones(east_seen), EAST_FLOPS);
        end
    endtask

    task automatic wait_ack(input reg value, input integer limit, input string what);
        integer waited;
        begin
            waited = 0;
            while (power_off_ack !== value && waited < limit) begin
                wait_cycles(1);
                waited = waited + 1;
            end
            if (power_off_ack !== value) error($sformatf("power_off_ack not %b within %0d cycles: %s", value, limit,
                                                         what));
            else $display("cycle %0d: power_off_ack %b, %s", cycle, value, what);
        end
    endtask

    task automatic expect_status(input [31:0] mask, input [31:0] value, input string what);
        reg [31:0] status;
        begin
            axi_read(ADDRESS_STATUS, status);
            if ((status & mask) !== value) error($sformatf("%s: STATUS %08h, expected %08h under %08h", what, status,
                                                           value, mask));
            else $display("cycle %0d: %s, STATUS %08h", cycle, what, status);
        end
    endtask

    task automatic expect_register(input [15:0] address, input [31:0] value, input string what);
        reg [31:0] data;
        begin
            axi_read(address, data);
            if (data !== value) error($sformatf("%s reads %08h, expected %08h", what, data, value));
        end
    endtask

    task automatic sync_pulse;
        begin
            @(posedge clk_core);
            #(period * 0.1);
            sync_in = 1'b1;
            @(posedge clk_core);
            #(period * 0.1);
            sync_in = 1'b0;
        end
    endtask

    // One run of the case rows from a sync_in pulse
    task automatic run_case(input integer number);
        integer first;
        begin
            run_number = number;
            axi_write(ADDRESS_COMMAND, COMMAND_ARM);
            wait_cycles(6);
            #(period * 0.1);
            first = cycle + 1;
            case_base = first + 3 - start_row;
            case_on = 1'b1;
            sync_pulse;
            wait_cycles(case_base + rows - cycle + 1);
            case_on = 1'b0;
            $display("RUN %0d: rows %0d to %0d compared, %0d mismatches so far", number, 0, rows - 1, mismatches);
        end
    endtask

    task automatic stop_columns;
        begin
            axi_write(ADDRESS_COMMAND, COMMAND_STOP);
            wait_status(32'h3, 32'h0, 200, "columns stopped");
        end
    endtask

    // A common start while the east half is not on: the west alone starts.
    task automatic start_west_alone;
        integer west_before;
        integer east_before;
        integer waited;
        begin
            west_before = west_starts;
            east_before = east_starts;
            sync_pulse;
            waited = 0;
            while (west_starts == west_before && waited < 12) begin
                wait_cycles(1);
                waited = waited + 1;
            end
            if (west_starts == west_before) error("the west column did not start");
            if (east_starts != east_before) error("the east column started before the on state");
            $display("cycle %0d: west started, sync_start in cycle %0d", cycle, west_start);
        end
    endtask

    // Polls STATUS until the on state. left is the cycle in which the last
    // read that still showed another state was issued.
    task automatic await_on(input integer limit, output integer left, output integer reached);
        reg [31:0] status;
        integer    start;
        integer    issued;
        begin
            start = cycle;
            status = 32'bx;
            left = cycle;
            while (status[10:8] !== 3'd4 && cycle - start < limit) begin
                issued = cycle;
                axi_read(ADDRESS_STATUS, status);
                if (status[10:8] !== 3'd4) begin
                    left = issued;
                    if (status[1] !== 1'b0) error($sformatf("east_running before the on state, STATUS %08h", status));
                end
            end
            reached = cycle;
            if (status[10:8] !== 3'd4) error($sformatf("on state not reached in %0d cycles, STATUS %08h", limit,
                                                       status));
            else $display("cycle %0d: power_state 4, STATUS %08h", cycle, status);
        end
    endtask

    // With the west running, the east column joins it at the first step
    // boundary after the on state, so its sync_start is a whole number of
    // steps after the west one.
    task automatic expect_join(input string what);
        integer left;
        integer reached;
        integer previous;
        integer waited;
        begin
            previous = east_down_starts;
            await_on(3000, left, reached);
            count_east("after the reload");
            if (east_starts != previous && east_start <= left) begin
                error($sformatf("%s: east started in cycle %0d, before the on state", what, east_start));
            end
            waited = 0;
            while (east_starts == previous && waited < slots + 8) begin
                wait_cycles(1);
                waited = waited + 1;
            end
            if (east_starts == previous) begin
                error($sformatf("%s: east column did not join within %0d cycles of the on state", what, slots + 8));
            end else if (east_starts != previous + 1 || east_start <= left || east_start > reached + slots + 8 ||
                         (east_start - west_start) % slots != 0) begin
                error($sformatf("%s: east sync_start in cycle %0d (%0d starts), west in %0d, on between %0d and %0d",
                                what, east_start, east_starts - previous, west_start, left, reached));
            end else begin
                $display("JOIN %s: east sync_start in cycle %0d, %0d steps after the west, on between %0d and %0d",
                         what, east_start, (east_start - west_start) / slots, left, reached);
            end
            wait_cycles(8);
            expect_status(32'h72F, 32'h403, "both columns running, east_join clear");
        end
    endtask

    task automatic case_done(input string number, input integer errors_before);
        begin
            $display("CASE %s %s, %0d errors", number, errors == errors_before ? "passed" : "failed",
                     errors - errors_before);
        end
    endtask

    // =======================================================================
    // Scenarios
    // =======================================================================
    // Removal with both columns running, rail off with the west running
    task automatic rail_off;
        begin
            wait_cycles(8);
            #(period * 0.37);
            power_off_request = 1'b1;
            east_down;
            wait_cycles(16);
            if (power_off_ack !== 1'b1) error("power_off_ack not 1 sixteen cycles after the request");
            wait_status(32'h703, 32'h001, 200, "east removed, west running");

            east_rail_off;
            count_east("with the rail off");
            wait_cycles(2);
            #(period * 0.21);
            power_good = 1'b0;
            `ifdef OPEN_CLAMPS
            if ($test$plusargs("open_clamps")) open_clamps;
            `endif
            wait_cycles(OFF_CYCLES);
            axi_write(ADDRESS_COMMAND, COMMAND_STOP);
            wait_status(32'h3, 32'h0, 200, "west stopped");
            traffic = 1'b0;
        end
    endtask

    // Rail and power_good back with the request still high (case 1)
    task automatic request_held;
        integer held;
        integer mark;
        begin
            $display("CASE 1: power_good back with power_off_request high");
            mark = errors;
            east_rail_on;
            wait_cycles(4);
            #(period * 0.43);
            power_good = 1'b1;
            held = 0;
            repeat (HOLD_CYCLES) begin
                wait_cycles(1);
                if (power_off_ack !== 1'b1 || dut.u_tile_e0.rst_n !== 1'b0) held = held + 1;
            end
            if (held != 0) error($sformatf("restore began in %0d of %0d cycles with the request high", held,
                                           HOLD_CYCLES));
            expect_status(32'h70F, 32'h000, "removed while the request is high");
            #(period * 0.17);
            power_off_request = 1'b0;
            wait_ack(1'b0, 8, "restore after the request fell");
            wait_power_state(3'd3, 200);
            case_done("1", mark);
        end
    endtask

    // Common start during the east reload (case 4)
    task automatic start_in_reload;
        integer mark;
        begin
            $display("CASE 4: common start during the east reload");
            mark = errors;
            wait_cycles(60);
            traffic = 1'b1;
            axi_write(ADDRESS_COMMAND, COMMAND_ARM);
            expect_status(32'h72F, 32'h30C, "armed during the east reload");
            start_west_alone;
            wait_cycles(8);
            expect_status(32'h72F, 32'h309, "west running during the east reload");
            expect_join("after the reload");
            wait_cycles(2 * slots);
            stop_columns;
            traffic = 1'b0;
            run_case(2);
            case_done("4", mark);
        end
    endtask

    // Removal withdrawn with the rail on, first before power_off_ack rises,
    // then after it (case 2). The west column runs throughout.
    task automatic withdrawn;
        integer mark;
        begin
            $display("CASE 2a: request withdrawn before power_off_ack rises");
            mark = errors;
            wait_cycles(8);
            #(period * 0.37);
            power_off_request = 1'b1;
            east_down;
            wait_cycles(2);
            #(period * 0.29);
            if (power_off_ack !== 1'b0) error("power_off_ack rose within two cycles of the request");
            power_off_request = 1'b0;
            wait_ack(1'b1, 16, "removal completed after the request fell");
            wait_ack(1'b0, 12, "restore with the rail on");
            expect_join("after the short removal");
            wait_cycles(2 * slots);
            stop_columns;
            traffic = 1'b0;
            run_case(2);
            case_done("2a", mark);

            $display("CASE 2b: request withdrawn after power_off_ack, power_good high throughout");
            mark = errors;
            traffic = 1'b1;
            wait_cycles(8);
            #(period * 0.37);
            power_off_request = 1'b1;
            east_down;
            wait_ack(1'b1, 16, "east removed");
            wait_status(32'h703, 32'h001, 200, "east removed, west running");
            wait_cycles(12);
            #(period * 0.29);
            power_off_request = 1'b0;
            wait_ack(1'b0, 8, "restore after the withdrawn removal");
            expect_join("after the long removal");
            wait_cycles(2 * slots);
            stop_columns;
            traffic = 1'b0;
            run_case(3);
            case_done("2b", mark);
        end
    endtask

    // rst_core_n alone in mid-traffic, with an ARM write presented while the
    // ready outputs are low, then a common start (case 3)
    task automatic core_reset;
        integer mark;
        integer reset_cycle;
        integer waited;
        begin
            $display("CASE 3: rst_core_n alone with the rail on");
            mark = errors;
            wait_cycles(11);
            #(period * 0.3);
            rst_core_n = 1'b0;
            reset_cycle = cycle;
            east_down;
            fork
                begin
                    wait_cycles(RESET_CYCLES);
                    #(period * 0.3);
                    rst_core_n = 1'b1;
                end
                begin
                    waited = 0;
                    while (s_axi_awready !== 1'b0 && waited < 8) begin
                        wait_cycles(1);
                        waited = waited + 1;
                    end
                    if (s_axi_awready !== 1'b0) error("awready still high 8 cycles into the core reset");
                    axi_write(ADDRESS_COMMAND, COMMAND_ARM);
                end
            join
            if (address_accept != awready_back) begin
                error($sformatf("ARM accepted in cycle %0d, ready outputs back in cycle %0d", address_accept,
                                awready_back));
            end else begin
                $display("cycle %0d: ARM accepted in the first clk_axi cycle with the ready outputs high",
                         address_accept);
            end
            if (ack_rise < reset_cycle || ack_rise > reset_cycle + 10) begin
                error($sformatf("power_off_ack rose in cycle %0d after the core reset in cycle %0d", ack_rise,
                                reset_cycle));
            end else begin
                $display("cycle %0d: power_off_ack 1, %0d cycles after rst_core_n fell", ack_rise,
                         ack_rise - reset_cycle);
            end
            expect_status(32'h27, 32'h04, "armed, both columns stopped by the core reset");
            start_west_alone;
            if (ack_fall < ack_rise) wait_ack(1'b0, 40, "restore after the core reset");
            else $display("cycle %0d: power_off_ack 0, restore after the core reset", ack_fall);
            expect_register(ADDRESS_MASK, 32'h0F, "LOAD_MASK after the core reset");
            expect_register(ADDRESS_COMPLETE, 32'h1, "IMAGE_COMPLETE after the core reset");
            expect_join("after the core reset");
            wait_cycles(2 * slots);
            stop_columns;
            traffic = 1'b0;
            run_case(2);
            case_done("3", mark);
        end
    endtask

    // =======================================================================
    // Bring-up and the chosen scenario
    // =======================================================================
    initial begin
        quiet_inputs;
        for (index = 0; index < 7; index = index + 1) begin
            output_cycles[index] = 0;
            output_first[index] = 0;
        end
        mismatches = 0;
        case_on = 1'b0;
        case_base = 0;
        traffic = 1'b0;
        checking = 1'b0;
        rail_down = 1'b0;
        seed = 11;
        west_start = 0;
        east_start = 0;
        west_starts = 0;
        east_starts = 0;
        east_down_starts = 0;
        ack_last = 1'bx;
        ack_rise = -1;
        ack_fall = -1;
        awready_last = 1'bx;
        awready_back = -1;
        address_accept = -1;
        vdd_known = {VDD_FLOPS{1'b0}};
        if (!$value$plusargs("rows=%d", rows)) rows = 0;
        if (!$value$plusargs("case=%s", path)) path = "";
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "cycle";
        $readmemh({path, "_info.hex"}, case_info);
        $readmemh({path, "_stim.hex"}, case_stim);
        $readmemh({path, "_expect.hex"}, case_expect);
        slots = case_info[0];
        start_row = case_info[2];
        if (rows <= 0 || rows > case_info[1] || case_info[1] > CASE_LIMIT || ^case_info[2] === 1'bx || slots < 2) begin
            error($sformatf("case %s unusable: %0d rows of %0d", path, rows, case_info[1]));
            end_bench;
        end
        if (scenario != "cycle" && scenario != "withdrawn" && scenario != "core_reset") begin
            error($sformatf("no scenario %s", scenario));
            end_bench;
        end
        $display("SCENARIO %s", scenario);

        // Bring-up: restore with the first reload, then a LOAD of the west
        apply_resets(8);
        wait_cycles(16);
        load_image({path, "_image.hex"});
        axi_write(ADDRESS_COMPLETE, 32'h1);
        wait_power_state(3'd4, 3000);
        axi_write(ADDRESS_MASK, 32'h0F);
        axi_write(ADDRESS_COMMAND, COMMAND_LOAD);
        wait_status(32'h18, 32'h0, 3000, "west load done");
        if (errors != 0) end_bench;

        check_vdd;
        checking = 1'b1;
        count_east("after the first reload");

        // First run, then traffic with both columns running
        run_case(1);
        traffic = 1'b1;
        if (scenario == "cycle") begin
            rail_off;
            if ($test$plusargs("stop_after_off")) begin
                report_outputs;
                end_bench;
            end
            request_held;
            start_in_reload;
        end else if (scenario == "withdrawn") begin
            withdrawn;
        end else begin
            core_reset;
        end

        wait_cycles(4);
        count_east("at the end");
        checking = 1'b0;
        $display("VDD %0d of %0d VDD flops known at the end", $countones(vdd_known), VDD_FLOPS);
        for (index = 0; index < VDD_FLOPS; index = index + 1) begin
            if (vdd_known[index] !== 1'b1) $display("VDD_NEVER %0d", index);
        end
        if (mismatches != 0) error($sformatf("%0d case words differ from the model", mismatches));
        report_outputs;
        end_bench;
    end

    // watchdog
    initial begin
        wait_cycles(40000);
        error("watchdog");
        report_outputs;
        end_bench;
    end

endmodule
