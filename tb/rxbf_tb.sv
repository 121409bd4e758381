// ============================================================================
// rxbf_tb.sv : self-checking top-level testbench of the beamformer
// ============================================================================

`timescale 1ns/1ps

// The design is built with its own parameters, because sign-off's mutant and
// netlist runs replace it by a flat model that has none. DUT_LANES is the lane
// count that a run expects, and a run fails when CONFIG reports another. The
// eight-lane derivative is chosen by the define RXBF8 of its design
// description.
`ifdef RXBF8
`define RXBF_DUT       rxbf8
`define RXBF_DUT_LANES 8
`else
`define RXBF_DUT       rxbf
`define RXBF_DUT_LANES 4
`endif

module rxbf_tb #(
    parameter int DUT_LANES = `RXBF_DUT_LANES
);

    import rxbf_model_pkg::*;
    import rxbf_image_pkg::rxbf_image;
    import rxbf_image_pkg::register_mask;
    import rxbf_image_pkg::status_word;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam bit [5:0]  RING_NODE       = 6'h05;
    localparam bit [7:0]  RESPONSE_HEADER = {2'b11, RING_NODE};

    localparam bit [15:0] CONFIG               = 16'h0000;
    localparam bit [15:0] CONTROL              = 16'h0001;
    localparam bit [15:0] LINE_LENGTH          = 16'h0002;
    localparam bit [15:0] LINE_LATENCY         = 16'h0003;
    localparam bit [15:0] APERTURE_OFFSET      = 16'h0004;
    localparam bit [15:0] OUTPUT_SHIFT         = 16'h0005;
    localparam bit [15:0] STATUS               = 16'h0008;
    localparam bit [15:0] LINE_COUNT           = 16'h0009;
    localparam bit [15:0] ABORT_COUNT          = 16'h000A;
    localparam bit [15:0] VALID_ERROR_COUNT    = 16'h000B;
    localparam bit [15:0] STALE_COUNT          = 16'h000C;
    localparam bit [15:0] POSITION_ERROR_COUNT = 16'h000D;
    localparam bit [15:0] PROFILE_BASE         = 16'h1000;
    localparam bit [15:0] APOD_BASE            = 16'h2000;

    localparam int PROFILE = 0;
    localparam int APOD    = 1;

    localparam int CORE = 1;
    localparam int RING = 2;
    localparam int BOTH = 3;

    localparam real RESET_MIN_NS = 500.0;

    // Runs that program many entries clock the ring at 10 ns, because a
    // frame there and back takes about 25 ring cycles
    localparam real PROGRAMMING_RING_NS = 10.0;

    localparam int SAMPLES_RANDOM  = 0;
    localparam int SAMPLES_HIGH    = 1;
    localparam int SAMPLES_LOW     = 2;
    localparam int SAMPLES_EXTREME = 3;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic         clk           = 1'b0;
    logic         rst_n         = 1'b1;
    logic [383:0] smp_data      = '0;
    logic         smp_valid     = 1'b0;
    logic         line_start    = 1'b0;
    wire  [23:0]  beam_data;
    wire          beam_valid;
    wire  [12:0]  beam_depth;
    logic         ring_clk      = 1'b0;
    logic         ring_rst_n    = 1'b1;
    logic [7:0]   ring_in_data  = '0;
    logic         ring_in_valid = 1'b0;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;
    wire  [8:0]   scan_out;

    `RXBF_DUT dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .line_start     (line_start),
        .beam_data      (beam_data),
        .beam_valid     (beam_valid),
        .beam_depth     (beam_depth),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    // Run
    string test_name = "workload";
    int    seed      = 1;
    int    errors    = 0;
    int    lanes     = 8;
    int    step      = 1;
    int    period    = 4;

    // Clocks
    real    clk_period  = 7.35;
    real    ring_period = 100.0;
    real    ring_delay  = 0.0;
    longint core_edges  = 0;
    longint ring_edges  = 0;
    real    core_edge_time = 0.0;
    real    ring_edge_time = 0.0;

    // Register and table image
    rxbf_image image = new();

    // Counter expectations
    int expected_lines;
    int expected_aborts;
    int expected_valid_errors;
    int expected_position_errors;
    int lines_since_clear;

    // STATUS bit 1 as the expected counts give it, and its last change
    bit  error_flag      = 0;
    real error_flag_time = 0.0;
    bit  counters_open   = 0;

    // Reset history
    real    core_asserts  [$];
    real    core_releases [$];
    real    ring_asserts  [$];
    real    ring_releases [$];
    longint ring_release_edge = -100;
    bit     core_checking     = 0;
    bit     ring_checking     = 0;

    // Line scoreboard
    rxbf_line_model line_model;
    longint         line_begin;
    longint         line_last;
    bit             line_measured;
    bit             line_jumps;
    bit             line_closed = 1;

    // Sample stream
    longint     stream_phase   = 0;
    bit         stream_on      = 1;
    bit         all_valid      = 0;
    bit         inverted_valid = 0;
    bit         junk_between   = 1;
    int         sample_mode    = SAMPLES_RANDOM;
    bit [383:0] held_data      = '0;
    bit         drop_at  [longint];
    bit         extra_at [longint];

    // Line start requests
    bit     start_request      = 0;
    longint start_cycle        = 0;
    longint started_cycle      = 0;
    bit     started_taken      = 0;
    bit     next_line_measured = 0;
    bit     next_line_jumps    = 0;
    int     burst_left         = 0;
    bit     burst_line_open    = 0;

    // Workload figures and coverage
    longint measured_samples = 0;
    longint measured_cycles  = 0;
    longint line_first_valid;
    longint line_last_valid;
    longint line_valid_count = 0;
    int     word_changes [32][4];

    // Ring requests
    typedef struct {
        bit        write;
        bit [15:0] address;
        bit [31:0] data;
        bit [7:0]  status;
        bit [31:0] read_data;
        real       arrival;
        real       answer_time;
        longint    first_edge;
        longint    last_edge;
        bit        sent;
        bit        arrived;
        bit        answered;
        bit        dropped;
        bit        may_vanish;
        bit        expect_busy;
        bit        overlap;
        bit        quiet;
        bit        core_hit;
    } request_t;

    typedef struct {
        bit [63:0] bytes;
        int        id;
    } frame_t;

    typedef struct {
        bit [63:0] bytes;
        longint    first_edge;
        bit        timed;
        bit        optional;
    } forward_t;

    request_t requests [int];
    int       next_id = 0;

    // Ring driver
    frame_t   tx_queue [$];
    frame_t   tx_frame;
    int       tx_byte       = 8;
    int       tx_idle       = 8;
    bit       tx_hold       = 0;
    longint   tx_not_before = 0;
    int       arrival_id    = -1;

    // Ring monitor
    forward_t forwards [$];
    bit [7:0] rx_bytes [8];
    int       rx_count         = 0;
    longint   rx_first_edge    = 0;
    bit       rx_need_idle     = 0;
    int       forwarded_frames = 0;
    int       responses        = 0;
    int       foreign_on_reply = 0;
    longint   outputs_checked  = 0;

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void fail(string text);
        errors++;
        if (errors <= 25)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic void bench_fault(string text);
        fail({"testbench: ", text});
    endfunction

    // ========================================================================
    // Register and table image
    // ========================================================================

    function automatic bit is_register(bit [15:0] address);
        return address >= CONTROL && address <= OUTPUT_SHIFT;
    endfunction

    function automatic bit is_table(bit [15:0] address);
        return address[15:12] == 4'h1 || address[15:12] == 4'h2;
    endfunction

    function automatic bit is_mapped(bit [15:0] address);
        return address <= 16'h0005
            || (address >= STATUS && address <= POSITION_ERROR_COUNT)
            || (address >= PROFILE_BASE && address <= PROFILE_BASE + 16'h01ff)
            || (address >= APOD_BASE && address <= APOD_BASE + 16'h01ff);
    endfunction

    function automatic int table_of(bit [15:0] address);
        return (address[15:12] == 4'h2) ? APOD : PROFILE;
    endfunction

    function automatic bit [15:0] entry_address(int which, int entry);
        return (which == APOD ? APOD_BASE : PROFILE_BASE) + 16'(2 * entry);
    endfunction

    function automatic bit [31:0] config_value();
        return {8'h00, 8'd16, 8'd32, 8'(lanes)};
    endfunction

    function automatic void clear_counters();
        expected_lines           = 0;
        expected_aborts          = 0;
        expected_valid_errors    = 0;
        expected_position_errors = 0;
        lines_since_clear        = 0;
        void'(expected_error_flag());
    endfunction

    function automatic bit expected_error_flag();
        bit [31:0] word;
        word = status_word(0, expected_valid_errors, expected_position_errors);
        if (word[1] != error_flag) begin
            error_flag      = word[1];
            error_flag_time = $realtime;
        end
        return error_flag;
    endfunction

    function automatic int saturated(int count);
        return (count > 65535) ? 65535 : count;
    endfunction

    // ========================================================================
    // Reset history
    // ========================================================================

    // Time t lies inside a reset or less than the given time after its release
    function automatic bit in_window(real asserts [$], real releases [$], real t, real after);
        foreach (asserts[k]) begin
            if (t >= asserts[k]) begin
                if (k >= releases.size())
                    return 1;
                if (t <= releases[k] + after)
                    return 1;
            end
        end
        return 0;
    endfunction

    function automatic bit asserted_between(real asserts [$], real t0, real t1);
        foreach (asserts[k])
            if (asserts[k] >= t0 && asserts[k] <= t1)
                return 1;
        return 0;
    endfunction

    // Requests are served again at most 16 ring cycles after a reset at the
    // nominal clocks; a faster ring clock adds the core's share in clk cycles
    function automatic real settle_ns();
        if (ring_period >= 99.0)
            return 16.0 * ring_period;
        return 16.0 * ring_period + 24.0 * clk_period;
    endfunction

    // ========================================================================
    // Line scoreboard
    // ========================================================================

    function automatic longint current_cycle();
        return core_edges + 1;
    endfunction

    // Index of the first rising clk edge after time t
    function automatic longint core_edge_after(real t);
        return longint'($floor(t / clk_period + 0.5)) + 1;
    endfunction

    // Time of a rising clk edge, and the first rising ring_clk edge after a
    // time, while the ring clock keeps its period
    function automatic real core_edge_at(longint cycle);
        return core_edge_time + (cycle - core_edges) * clk_period;
    endfunction

    function automatic longint ring_edge_after(real t);
        if (t < ring_edge_time)
            return ring_edges;
        return ring_edges + longint'($floor((t - ring_edge_time) / ring_period)) + 1;
    endfunction

    function automatic real ring_edge_at(longint index);
        return ring_edge_time + (index - ring_edges) * ring_period;
    endfunction

    // Each function tests the handle on its own, because the simulator may
    // evaluate both sides of a logical and
    function automatic bit line_active(longint cycle);
        if (line_model == null)
            return 0;
        return cycle >= line_begin && cycle <= line_last;
    endfunction

    function automatic bit line_running();
        if (line_model == null)
            return 0;
        return !line_model.done();
    endfunction

    function automatic void close_line();
        if (line_model == null || line_closed)
            return;
        line_closed = 1;
        if (line_measured && line_valid_count > 0) begin
            measured_samples += line_valid_count;
            measured_cycles  += line_last_valid - line_first_valid + period;
        end
        line_valid_count = 0;
        foreach (word_changes[c, phase])
            word_changes[c][phase] += line_model.word_changes[c][phase];
        if (line_jumps)
            expected_position_errors += line_model.position_errors;
        else if (line_model.position_errors != 0)
            bench_fault("position error in a valid program");
        void'(expected_error_flag());
    endfunction

    function automatic bit [383:0] new_samples();
        bit [383:0] data;
        for (int c = 0; c < 32; c++) begin
            case (sample_mode)
                SAMPLES_HIGH:    data[12*c +: 12] = 12'h7ff;
                SAMPLES_LOW:     data[12*c +: 12] = 12'h800;
                SAMPLES_EXTREME: data[12*c +: 12] = ($urandom_range(1, 0) == 1) ? 12'h7ff : 12'h800;
                default:         data[12*c +: 12] = 12'($urandom);
            endcase
        end
        return data;
    endfunction

    function automatic bit [383:0] junk();
        bit [383:0] data;
        for (int w = 0; w < 12; w++)
            data[32*w +: 32] = $urandom;
        return data;
    endfunction

    function automatic void begin_line(longint cycle);
        rxbf_line_model model;

        if (image.registers_open())
            bench_fault("line start while a line register is open");

        if (line_active(cycle) || burst_line_open)
            expected_aborts++;
        close_line();
        burst_line_open = 0;

        model             = image.new_line(step);
        model.allow_jumps = next_line_jumps;
        line_model        = model;
        line_begin        = cycle;
        line_measured     = next_line_measured;
        line_jumps        = next_line_jumps;
        line_closed       = 0;
        if (model.length == 0)
            line_last = cycle;
        else
            line_last = cycle + output_time(model.latency, (model.length - 1) / step * step);
        expected_lines++;
        lines_since_clear++;
    endfunction

    // A line of a burst has no model, because the next cycle aborts it
    function automatic void begin_burst_line(longint cycle);
        if (line_active(cycle) || burst_line_open)
            expected_aborts++;
        close_line();
        line_model      = null;
        burst_line_open = image.register[LINE_LENGTH] != 0;
        expected_lines++;
        lines_since_clear++;
    endfunction

    // Beam outputs of this cycle, before a line start of the same cycle
    function automatic void check_beam(longint cycle);
        bit     due;
        int     depth;
        int     value;
        longint sum;

        if (beam_valid !== 1'b0 && beam_valid !== 1'b1) begin
            fail($sformatf("cycle %0d: beam_valid unknown", cycle));
            return;
        end

        due = 0;
        if (line_running())
            due = line_begin + line_model.next_time() == cycle;
        if (!due) begin
            if (beam_valid === 1'b1)
                fail($sformatf("cycle %0d: unexpected beam_valid, depth %0d data %0d",
                               cycle, beam_depth, $signed(beam_data)));
            else if (beam_data !== 24'd0 || beam_depth !== 13'd0)
                fail($sformatf("cycle %0d: beam_data %h and beam_depth %h while not valid",
                               cycle, beam_data, beam_depth));
            return;
        end

        line_model.next_output(depth, value, sum);
        outputs_checked++;
        if (line_model.fault != "") begin
            bench_fault({"program outside the valid range: ", line_model.fault});
            line_model.fault = "";
        end

        if (beam_valid !== 1'b1)
            fail($sformatf("cycle %0d (line cycle %0d): no output, expected depth %0d data %0d",
                           cycle, cycle - line_begin, depth, value));
        else if (beam_depth !== 13'(depth) || beam_data !== 24'(value))
            fail($sformatf("cycle %0d (line cycle %0d): expected depth %0d data %0d, got depth %0d data %0d",
                           cycle, cycle - line_begin, depth, value, beam_depth, $signed(beam_data)));

        if (beam_valid === 1'b1 && line_measured) begin
            if (line_valid_count == 0)
                line_first_valid = cycle;
            line_last_valid = cycle;
            line_valid_count++;
        end
    endfunction

    // Line start, samples and valid for this cycle
    function automatic void drive_core(longint cycle);
        bit         take;
        bit         valid;
        bit [383:0] data;

        take       = start_request && cycle >= start_cycle;
        line_start = take || burst_left > 0;
        if (burst_left > 0) begin
            burst_left--;
            if (rst_n !== 1'b1 || !image.register[CONTROL][0] || image.register_open[CONTROL])
                bench_fault("line start burst while lines cannot start");
            begin_burst_line(cycle);
            stream_phase = cycle;
        end
        else if (take) begin
            start_request = 0;
            started_cycle = cycle;
            started_taken = rst_n === 1'b1 && image.register[CONTROL][0]
                            && !image.register_open[CONTROL];
            if (started_taken) begin
                begin_line(cycle);
                stream_phase = cycle;
            end
        end

        valid = all_valid || (stream_on && (cycle - stream_phase) % 4 == 0);
        if (inverted_valid)
            valid = (cycle - stream_phase) % 4 != 0;
        if (drop_at.exists(cycle)) begin
            valid = 0;
            drop_at.delete(cycle);
        end
        if (extra_at.exists(cycle)) begin
            valid = 1;
            extra_at.delete(cycle);
        end

        if (valid) begin
            data      = new_samples();
            held_data = data;
        end
        else
            data = junk_between ? junk() : held_data;

        smp_valid = valid;
        smp_data  = data;

        if (line_model != null && (cycle - line_begin) % 4 == 0)
            line_model.add_sample(data, valid);
        if (line_active(cycle) && valid != ((cycle - line_begin) % 4 == 0))
            expected_valid_errors++;
    endfunction

    // ========================================================================
    // Ring requests and responses
    // ========================================================================

    function automatic bit request_open(int id);
        return requests[id].sent && !requests[id].answered && !requests[id].dropped;
    endfunction

    function automatic bit any_request_open();
        foreach (requests[id])
            if (request_open(id))
                return 1;
        return 0;
    endfunction

    // A request that arrived before a ring reset was done once or not at all
    function automatic void request_lost(int id);
        request_t request;
        int       which;
        int       entry;

        request = requests[id];
        requests[id].dropped = 1;
        if (!request.write || !request.arrived)
            return;
        which = table_of(request.address);
        entry = int'(request.address[8:1]);
        if (is_register(request.address))
            image.open_register(request.address, request.data);
        else if (is_table(request.address) && is_mapped(request.address)) begin
            if (!request.address[0])
                image.staging_known = 0;
            else if (image.staging_known)
                image.open_entry(which, entry, {request.data[15:0], image.staging});
            else
                image.forget_entry(which, entry);
        end
    endfunction

    function automatic void apply_write(int id, bit [7:0] status, bit hit);
        request_t request;
        bit       reset_since;
        int       which;
        int       entry;

        request     = requests[id];
        reset_since = asserted_between(core_asserts, request.arrival, $realtime);
        which       = table_of(request.address);
        entry       = int'(request.address[8:1]);

        if (status == 8'h00) begin
            if (is_register(request.address)) begin
                if (!reset_since) begin
                    image.write_register(request.address, request.data);
                    if (request.address == CONTROL && request.data[1])
                        clear_counters();
                end
            end
            else if (is_table(request.address) && is_mapped(request.address)) begin
                if (!request.address[0]) begin
                    if (!reset_since) begin
                        image.staging       = request.data;
                        image.staging_known = 1;
                    end
                end
                else if (reset_since ? image.staging_prior_known : image.staging_known)
                    image.set_entry(which, entry, {request.data[15:0],
                                    reset_since ? image.staging_prior : image.staging});
                else
                    image.forget_entry(which, entry);
            end
        end
        else if (status == 8'h01 && hit && is_table(request.address) && is_mapped(request.address)
                 && request.address[0]) begin
            if (image.staging_prior_known)
                image.open_entry(which, entry, {request.data[15:0], image.staging_prior});
            else
                image.forget_entry(which, entry);
        end
    endfunction

    // Bit 1 of every STATUS read that is done. The design counts a valid
    // error two cycles after the bench, and the bench adds the position
    // errors of a line with jumps only when the line ends. Bit 1 may
    // therefore take either value for a request that arrives less than eight
    // cycles after the expected flag changes, or before, while a line with
    // jumps runs, and while a test leaves the counts open. Bit 0 is judged
    // where a test knows the line state.
    function automatic void check_status_read(real arrival, bit [31:0] data);
        bit flag;
        bit either;

        flag   = expected_error_flag();
        either = counters_open || (line_jumps && !line_closed)
                 || error_flag_time >= arrival - 8.0 * clk_period;
        if (data[31:2] != 30'd0 || (!either && data[1] != flag))
            fail($sformatf("STATUS reads %h, bit 1 expected %0d with %0d valid and %0d position errors",
                           data, flag, saturated(expected_valid_errors),
                           saturated(expected_position_errors)));
    endfunction

    function automatic void judge_response(int id, bit [7:0] status, bit [31:0] data,
                                           longint edge_index);
        request_t request;
        bit       core_reset;
        bit       core_settle;
        bit       ring_settle;
        bit       hit;
        bit       ok;
        string    kind;
        string    text;

        request     = requests[id];
        core_reset  = in_window(core_asserts, core_releases, request.arrival, 0.0);
        core_settle = in_window(core_asserts, core_releases, request.arrival, settle_ns());
        ring_settle = in_window(ring_asserts, ring_releases, request.arrival, settle_ns());
        hit         = request.core_hit || asserted_between(core_asserts, request.arrival, $realtime);

        // A request whose frame met another request pending may be answered busy
        if (request.overlap && !request.expect_busy && status == 8'h03)
            ok = 1;
        else if (!request.write && request.address == CONFIG)
            ok = status == 8'h00;
        else if (request.expect_busy)
            ok = status == 8'h03;
        else if (!is_mapped(request.address))
            ok = status == 8'h02 || ((core_settle || ring_settle || hit) && status == 8'h01);
        else if (core_reset)
            ok = status == 8'h01;
        else if (core_settle || ring_settle || hit)
            ok = status == 8'h00 || status == 8'h01;
        else
            ok = status == 8'h00;

        kind = request.write ? "write" : "read";
        if (!ok) begin
            text = $sformatf("%s of %h: status %h", kind, request.address, status);
            if (request.expect_busy)
                text = {text, ", expected busy"};
            if (core_reset)
                text = {text, ", arrived in core reset"};
            else if (core_settle)
                text = {text, ", arrived after a core reset"};
            if (ring_settle)
                text = {text, ", arrived after a ring reset"};
            if (hit)
                text = {text, ", core reset while pending"};
            fail(text);
        end

        if (request.write && data !== request.data)
            fail($sformatf("write of %h: echo %h, sent %h", request.address, data, request.data));
        if (!request.write && status != 8'h00 && data !== 32'h0)
            fail($sformatf("read of %h: status %h with data %h", request.address, status, data));
        if (!request.write && request.address == CONFIG && status == 8'h00 && lanes != 0
            && data !== config_value())
            fail($sformatf("CONFIG reads %h", data));
        if (!request.write && request.address == STATUS && status == 8'h00)
            check_status_read(request.arrival, data);

        if (request.quiet && ring_period >= 99.0 && !hit && !core_settle && !ring_settle
            && edge_index > request.last_edge + 16)
            fail($sformatf("response to %h starts %0d ring cycles after the request",
                           request.address, edge_index - request.last_edge));

        responses++;
        requests[id].status      = status;
        requests[id].read_data   = data;
        requests[id].answered    = 1;
        requests[id].answer_time = $realtime;

        if (request.write)
            apply_write(id, status, hit);
    endfunction

    function automatic void dispatch_frame();
        bit [63:0] bytes;
        int        found;

        bytes = {rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3],
                 rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]};

        // Response of this node
        if (rx_bytes[0] == RESPONSE_HEADER) begin
            found = -1;
            foreach (requests[id])
                if (found < 0 && request_open(id) && requests[id].arrived
                    && requests[id].address == {rx_bytes[2], rx_bytes[3]})
                    found = id;
            if (found < 0) begin
                fail($sformatf("response %h with no request pending", bytes));
                return;
            end
            if (rx_bytes[1] > 8'h03)
                fail($sformatf("response %h: status %h", bytes, rx_bytes[1]));
            judge_response(found, rx_bytes[1], bytes[31:0], rx_first_edge);
            return;
        end

        // Forwarded frame
        while (forwards.size() > 0 && forwards[0].optional && forwards[0].bytes != bytes)
            void'(forwards.pop_front());
        if (forwards.size() == 0) begin
            fail($sformatf("forwarded frame %h was never sent", bytes));
            return;
        end
        if (forwards[0].bytes != bytes)
            fail($sformatf("forwarded frame %h, expected %h", bytes, forwards[0].bytes));
        else if (forwards[0].timed && rx_first_edge != forwards[0].first_edge + 2)
            fail($sformatf("frame %h forwarded %0d ring cycles after it arrived, expected 2",
                           bytes, rx_first_edge - forwards[0].first_edge));
        void'(forwards.pop_front());
        forwarded_frames++;
    endfunction

    function automatic void ring_monitor(longint edge_index);
        if (!ring_checking)
            return;
        if (ring_rst_n !== 1'b1) begin
            if (ring_out_valid !== 1'b0)
                fail("ring_out_valid not 0 during ring reset");
            rx_count     = 0;
            rx_need_idle = 0;
            return;
        end
        if (ring_out_valid === 1'b1) begin
            if (rx_need_idle)
                fail("no idle cycle after a frame on ring_out");
            rx_need_idle = 0;
            if (rx_count == 0)
                rx_first_edge = edge_index;

            // Frames sent as a response begins must wait in the forward FIFO
            if (rx_count == 0 && ring_out_data == RESPONSE_HEADER)
                for (; foreign_on_reply > 0; foreign_on_reply--)
                    post_foreign();

            rx_bytes[rx_count] = ring_out_data;
            rx_count++;
            if (rx_count == 8) begin
                dispatch_frame();
                rx_count     = 0;
                rx_need_idle = 1;
            end
        end
        else if (ring_out_valid === 1'b0) begin
            if (ring_out_data !== 8'h00)
                fail($sformatf("ring_out_data %h while idle", ring_out_data));
            if (rx_count != 0)
                fail($sformatf("frame of %0d bytes on ring_out", rx_count));
            rx_count     = 0;
            rx_need_idle = 0;
        end
        else
            fail("ring_out_valid unknown");
    endfunction

    function automatic void frame_started(frame_t frame, longint edge_index);
        bit       in_reset;
        bit       early;
        forward_t expected;

        in_reset = ring_rst_n !== 1'b1;
        early    = edge_index - ring_release_edge < 4;

        if (frame.id >= 0) begin
            foreach (requests[id])
                if (request_open(id) && requests[id].arrived)
                    requests[frame.id].overlap = 1;
            requests[frame.id].sent       = 1;
            requests[frame.id].first_edge = edge_index;
            requests[frame.id].quiet      = forwards.size() == 0;
            requests[frame.id].dropped    = in_reset;
            requests[frame.id].may_vanish = early;
            return;
        end

        foreach (requests[id])
            if (request_open(id))
                requests[id].quiet = 0;
        if (in_reset)
            return;
        expected.bytes      = frame.bytes;
        expected.first_edge = edge_index;
        expected.timed      = forwards.size() == 0 && !any_request_open() && !early;
        expected.optional   = early;
        forwards.push_back(expected);
    endfunction

    // ========================================================================
    // Processes
    // ========================================================================

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 7.35;
        forever begin
            #(clk_period / 2.0) clk = 1'b1;
            #(clk_period / 2.0) clk = 1'b0;
        end
    end

    // A test moves the ring phase against clk by lengthening one low phase
    initial begin
        if (!$value$plusargs("ring_period_ns=%f", ring_period))
            ring_period = 100.0;
        forever begin
            #(ring_period / 2.0 + ring_delay) ring_clk = 1'b1;
            ring_delay = 0.0;
            #(ring_period / 2.0) ring_clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        core_edges++;
        core_edge_time = $realtime;
    end

    // At the falling edge the outputs on the ports are those that a receiver
    // samples at the next rising edge, where the inputs driven now are sampled
    // too, so both belong to the same cycle
    always @(negedge clk) begin
        longint cycle;
        cycle = core_edges + 1;
        if (core_checking)
            check_beam(cycle);
        drive_core(cycle);
        void'(expected_error_flag());
    end

    always @(negedge rst_n) begin
        core_asserts.push_back($realtime);
        core_checking = 1;
        close_line();
        line_model      = null;
        burst_line_open = 0;
        image.core_reset();
        clear_counters();
        foreach (requests[id])
            if (request_open(id))
                requests[id].core_hit = 1;
    end

    always @(posedge rst_n)
        core_releases.push_back($realtime);

    always @(negedge ring_clk) begin
        longint edge_index;
        edge_index = ring_edges + 1;
        ring_monitor(edge_index);

        if (tx_byte == 8 && tx_queue.size() > 0 && !tx_hold && tx_idle >= 1
            && edge_index >= tx_not_before) begin
            tx_frame = tx_queue.pop_front();
            tx_byte  = 0;
            frame_started(tx_frame, edge_index);
        end

        if (tx_byte < 8) begin
            ring_in_valid = 1'b1;
            ring_in_data  = tx_frame.bytes[63 - 8 * tx_byte -: 8];
            if (tx_byte == 7 && tx_frame.id >= 0)
                arrival_id = tx_frame.id;
            tx_byte++;
            tx_idle = 0;
        end
        else begin
            ring_in_valid = 1'b0;
            ring_in_data  = junk_between ? 8'($urandom) : 8'h00;
            tx_idle++;
        end
    end

    always @(posedge ring_clk) begin
        ring_edges++;
        ring_edge_time = $realtime;
        if (arrival_id >= 0) begin
            if (!requests[arrival_id].dropped) begin
                foreach (requests[id])
                    if (id != arrival_id && request_open(id) && requests[id].arrived)
                        requests[arrival_id].overlap = 1;
                requests[arrival_id].arrived   = 1;
                requests[arrival_id].arrival   = $realtime;
                requests[arrival_id].last_edge = ring_edges;
            end
            arrival_id = -1;
        end
    end

    // A frame cut by the reset is ignored whole; an arrived request may have been done
    always @(negedge ring_rst_n) begin
        ring_asserts.push_back($realtime);
        ring_checking = 1;
        forwards.delete();
        foreach (requests[id])
            if (request_open(id))
                request_lost(id);
    end

    always @(posedge ring_rst_n) begin
        ring_releases.push_back($realtime);
        ring_release_edge = ring_edges;
    end

    // ========================================================================
    // Ring access
    // ========================================================================

    function automatic int post_request(bit write, bit [15:0] address, bit [31:0] data);
        frame_t   frame;
        request_t request;
        int       id;

        id              = next_id++;
        request         = '{default: 0};
        request.write   = write;
        request.address = address;
        request.data    = data;
        requests[id]    = request;

        frame.id    = id;
        frame.bytes = {write ? 2'b01 : 2'b10, RING_NODE, 8'($urandom), address,
                       write ? data : $urandom};
        tx_queue.push_back(frame);
        return id;
    endfunction

    function automatic void post_foreign();
        frame_t   frame;
        bit [7:0] header;
        do
            header = 8'($urandom);
        while (header == RESPONSE_HEADER || header == {2'b01, RING_NODE}
               || header == {2'b10, RING_NODE});
        frame.id    = -1;
        frame.bytes = {header, 24'($urandom), $urandom};
        tx_queue.push_back(frame);
    endfunction

    task automatic wait_ring(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_arrival(int id);
        while (!requests[id].arrived && !requests[id].dropped) begin
            @(posedge ring_clk);
            #(0.001);
        end
    endtask

    // Waits for the answer; false when the request was dropped or never answered
    task automatic wait_answer(int id, output bit answered);
        real limit;
        limit = 100.0 * ring_period + 100.0 * clk_period + settle_ns();
        while (!requests[id].answered && !requests[id].dropped) begin
            @(negedge ring_clk);
            if (requests[id].arrived && $realtime > requests[id].arrival + limit)
                break;
        end
        answered = requests[id].answered;
    endtask

    // One frame there and back
    task automatic exchange(bit write, bit [15:0] address, bit [31:0] data,
                            output bit answered, output bit [7:0] status,
                            output bit [31:0] read_data);
        int id;
        id = post_request(write, address, data);
        wait_answer(id, answered);
        status    = answered ? requests[id].status : 8'hff;
        read_data = answered ? requests[id].read_data : 32'h0;
        requests.delete(id);
    endtask

    // One frame there and back, with its last byte sampled at the first ring
    // edge after time t. The ring must be idle when it is asked for.
    task automatic exchange_after(real t, bit write, bit [15:0] address, bit [31:0] data,
                                  output bit answered, output bit [7:0] status,
                                  output bit [31:0] read_data);
        int     id;
        longint last_edge;

        tx_hold = 1;
        id = post_request(write, address, data);
        @(posedge ring_clk);
        #(0.01);
        last_edge = ring_edge_after(t);
        if (tx_byte != 8 || tx_queue.size() != 1 || last_edge - 7 <= ring_edges + 1)
            bench_fault($sformatf("frame to %h cannot end at ring edge %0d", address, last_edge));
        tx_not_before = last_edge - 7;
        tx_hold       = 0;

        wait_answer(id, answered);
        if (requests[id].arrived && requests[id].last_edge != last_edge)
            bench_fault($sformatf("frame to %h ended at ring edge %0d, asked for %0d", address,
                                  requests[id].last_edge, last_edge));
        status    = answered ? requests[id].status : 8'hff;
        read_data = answered ? requests[id].read_data : 32'h0;
        requests.delete(id);
    endtask

    // ------------------------------------------------------------------------
    // Ring operations. One process serves them in order, which keeps every
    // call small; the simulator otherwise copies each access into every caller.
    // ------------------------------------------------------------------------

    localparam int OPERATION_ACCESS      = 0;
    localparam int OPERATION_CHECK       = 1;
    localparam int OPERATION_IMAGE       = 2;
    localparam int OPERATION_WRITE_ENTRY = 3;
    localparam int OPERATION_READ_ENTRY  = 4;
    localparam int OPERATION_CHECK_ENTRY = 5;
    localparam int OPERATION_STATUS      = 6;

    typedef struct {
        int        kind;
        bit        write;
        bit        optional;
        bit [15:0] address;
        int        which;
        int        index;
        bit [47:0] value;
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        bit        done;
    } operation_t;

    operation_t operations [int];
    int         operation_queue [$];
    int         next_operation = 0;
    event       operation_posted;
    event       operation_done;

    task automatic serve(int id);
        operation_t operation;
        bit         answered;
        bit [7:0]   status;
        bit [31:0]  low;
        bit [31:0]  high;
        string      text;

        operation = operations[id];
        high      = 32'h0;
        case (operation.kind)
            OPERATION_WRITE_ENTRY: begin
                exchange(1, entry_address(operation.which, operation.index),
                         operation.value[31:0], answered, status, low);
                if (answered)
                    exchange(1, entry_address(operation.which, operation.index) + 16'd1,
                             {16'($urandom), operation.value[47:32]}, answered, status, high);
                if (answered && (image.entry[operation.which][operation.index] !== operation.value
                                 || !image.entry_written[operation.which][operation.index]))
                    fail($sformatf("table %0d entry %0d not written", operation.which,
                                   operation.index));
            end
            OPERATION_READ_ENTRY, OPERATION_CHECK_ENTRY: begin
                exchange(0, entry_address(operation.which, operation.index), $urandom,
                         answered, status, low);
                if (answered)
                    exchange(0, entry_address(operation.which, operation.index) + 16'd1,
                             $urandom, answered, status, high);
                if (answered && high[31:16] != 16'h0)
                    fail($sformatf("table %0d entry %0d: high half reads %h", operation.which,
                                   operation.index, high));
                if (answered && operation.kind == OPERATION_CHECK_ENTRY) begin
                    text = image.check_entry(operation.which, operation.index, {high[15:0], low});
                    if (text != "")
                        fail(text);
                end
            end
            default: begin
                exchange(operation.write, operation.address, operation.value[31:0], answered,
                         status, low);
                if (answered && operation.kind == OPERATION_CHECK && low !== operation.value[31:0])
                    fail($sformatf("register %h reads %h, expected %h", operation.address, low,
                                   operation.value[31:0]));
                if (answered && operation.kind == OPERATION_STATUS && low[0] !== operation.value[0])
                    fail($sformatf("STATUS reads %h, line active expected %0d", low,
                                   operation.value[0]));
                if (answered && operation.kind == OPERATION_IMAGE) begin
                    text = image.check_register(operation.address, low);
                    if (text != "")
                        fail(text);
                end
            end
        endcase
        if (!answered && !operation.optional)
            fail($sformatf("access to %h: no response", operation.kind >= OPERATION_WRITE_ENTRY
                           ? entry_address(operation.which, operation.index) : operation.address));

        operations[id].answered = answered;
        operations[id].status   = status;
        operations[id].result   = {high[15:0], low};
        operations[id].done     = 1;
    endtask

    initial
        forever begin
            while (operation_queue.size() == 0)
                @(operation_posted);
            serve(operation_queue.pop_front());
            ->operation_done;
        end

    task automatic operate(int kind, bit write, bit optional, bit [15:0] address, int which,
                           int index, bit [47:0] value, output bit answered,
                           output bit [7:0] status, output bit [47:0] result);
        operation_t operation;
        int         id;
        operation          = '{default: 0};
        operation.kind     = kind;
        operation.write    = write;
        operation.optional = optional;
        operation.address  = address;
        operation.which    = which;
        operation.index    = index;
        operation.value    = value;
        operation.done     = 0;
        id = next_operation++;
        operations[id] = operation;
        operation_queue.push_back(id);
        ->operation_posted;
        while (!operations[id].done)
            @(operation_done);
        answered = operations[id].answered;
        status   = operations[id].status;
        result   = operations[id].result;
        operations.delete(id);
    endtask

    task automatic try_access(bit write, bit [15:0] address, bit [31:0] data,
                              output bit answered, output bit [7:0] status,
                              output bit [31:0] read_data);
        bit [47:0] result;
        operate(OPERATION_ACCESS, write, 1, address, 0, 0, data, answered, status, result);
        read_data = result[31:0];
    endtask

    task automatic write_reg(bit [15:0] address, bit [31:0] data);
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        operate(OPERATION_ACCESS, 1, 0, address, 0, 0, data, answered, status, result);
    endtask

    task automatic read_reg(bit [15:0] address, output bit [31:0] data);
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        operate(OPERATION_ACCESS, 0, 0, address, 0, 0, $urandom, answered, status, result);
        data = result[31:0];
    endtask

    task automatic check_reg(bit [15:0] address, bit [31:0] expected);
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        operate(OPERATION_CHECK, 0, 0, address, 0, 0, expected, answered, status, result);
    endtask

    // Reads STATUS where the line state is known. Its other bits are judged
    // with the response.
    task automatic check_status(bit active);
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        operate(OPERATION_STATUS, 0, 0, STATUS, 0, 0, 48'(active), answered, status, result);
    endtask

    // Reads a read-write register, and settles a value that a reset left open
    task automatic check_image(bit [15:0] address);
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        operate(OPERATION_IMAGE, 0, 0, address, 0, 0, 0, answered, status, result);
    endtask

    task automatic write_entry(int which, int entry, bit [47:0] value);
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        operate(OPERATION_WRITE_ENTRY, 1, 0, 0, which, entry, value, answered, status, result);
    endtask

    task automatic read_entry(int which, int entry, output bit [47:0] value);
        bit        answered;
        bit [7:0]  status;
        operate(OPERATION_READ_ENTRY, 0, 0, 0, which, entry, 0, answered, status, value);
    endtask

    // Reads an entry back, and settles a value that a reset left open
    task automatic check_entry(int which, int entry);
        bit        answered;
        bit [7:0]  status;
        bit [47:0] result;
        operate(OPERATION_CHECK_ENTRY, 0, 0, 0, which, entry, 0, answered, status, result);
    endtask

    task automatic check_counters(bit stale_zero);
        bit [31:0] data;
        read_reg(STATUS, data);
        check_reg(LINE_COUNT, saturated(expected_lines));
        check_reg(ABORT_COUNT, saturated(expected_aborts));
        check_reg(VALID_ERROR_COUNT, saturated(expected_valid_errors));
        check_reg(POSITION_ERROR_COUNT, saturated(expected_position_errors));
        read_reg(STALE_COUNT, data);
        if ((stale_zero || lines_since_clear < 2) && data != 0)
            fail($sformatf("STALE_COUNT reads %0d, expected 0", data));
    endtask

    // ========================================================================
    // Line control
    // ========================================================================

    task automatic set_line(int length, int latency, int offset, int shift);
        if (image.register[LINE_LENGTH] != 32'(length) || image.register_open[LINE_LENGTH])
            write_reg(LINE_LENGTH, length);
        if (image.register[LINE_LATENCY] != 32'(latency) || image.register_open[LINE_LATENCY])
            write_reg(LINE_LATENCY, latency);
        if (image.register[APERTURE_OFFSET] != 32'(offset) || image.register_open[APERTURE_OFFSET])
            write_reg(APERTURE_OFFSET, offset);
        if (image.register[OUTPUT_SHIFT] != 32'(shift) || image.register_open[OUTPUT_SHIFT])
            write_reg(OUTPUT_SHIFT, shift);
    endtask

    task automatic enable_lines();
        if (image.register[CONTROL] != 32'd1 || image.register_open[CONTROL])
            write_reg(CONTROL, 32'd1);
    endtask

    // Line start in the given cycle, or in the next one for cycle 0
    task automatic start_line_at(longint cycle);
        if (cycle != 0 && cycle < current_cycle())
            bench_fault($sformatf("line start asked for cycle %0d in cycle %0d", cycle,
                                  current_cycle()));
        start_cycle   = cycle;
        start_request = 1;
        while (start_request)
            @(posedge clk);
        #(0.01);
        if (cycle != 0 && started_cycle != cycle)
            bench_fault($sformatf("line start in cycle %0d, asked for %0d", started_cycle, cycle));
    endtask

    task automatic start_line();
        start_line_at(0);
    endtask

    task automatic finish_line();
        while (line_running())
            @(negedge clk);
        wait_core(4);
    endtask

    // ========================================================================
    // Programs
    // ========================================================================

    // Sends the first entries of every position. A frame takes about 25 ring
    // cycles there and back, so a run programs only the entries it uses.
    task automatic program_entries(int which, int per_position);
        for (int p = 0; p < 32; p++)
            for (int j = 0; j < per_position; j++)
                write_entry(which, 8 * p + j, image.entry[which][8 * p + j]);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic pulse_reset(int which, real width);
        if ((which & CORE) != 0)
            rst_n = 1'b0;
        if ((which & RING) != 0)
            ring_rst_n = 1'b0;
        #(width);
        if ((which & CORE) != 0)
            rst_n = 1'b1;
        if ((which & RING) != 0)
            ring_rst_n = 1'b1;
    endtask

    // Releases resets just before a rising ring edge, and starts a queued
    // frame at that edge and a line in the first clk cycle after the release
    task automatic release_resets(int which, bit ring_access, bit core_access);
        real    release_time;
        longint first_cycle;
        @(posedge ring_clk);
        #(0.1);
        release_time = $realtime - 0.1 + ring_period / 2.0 + 0.01;
        if (ring_access) begin
            tx_not_before = ring_edges + 1;
            tx_hold       = 0;
        end
        if (core_access) begin
            first_cycle   = core_edge_after(release_time);
            start_cycle   = first_cycle;
            start_request = 1;
        end
        @(negedge ring_clk);
        #(0.01);
        if ((which & CORE) != 0)
            rst_n = 1'b1;
        if ((which & RING) != 0)
            ring_rst_n = 1'b1;
        if (core_access) begin
            while (start_request)
                @(posedge clk);
            if (started_cycle != first_cycle)
                bench_fault($sformatf("line start in cycle %0d, asked for %0d", started_cycle,
                                      first_cycle));
        end
    endtask

    // Waits until requests are served again after a reset
    task automatic settle();
        #(settle_ns() + 4.0 * ring_period);
        wait_ring(1);
    endtask

    task automatic power_on();
        bit [31:0] data;
        #(1.0);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_MIN_NS + 100.0);
        ring_rst_n = 1'b1;
        #($urandom_range(100, 0) * 1.0);
        rst_n = 1'b1;
        settle();

        lanes = 0;
        read_reg(CONFIG, data);
        lanes = int'(data[7:0]);
        if (data[31:8] !== 24'h0010_20 || (lanes != 8 && lanes != 4)) begin
            fail($sformatf("CONFIG reads %h", data));
            lanes = 8;
        end
        else if (lanes != DUT_LANES)
            fail($sformatf("the design has %0d lanes, the run expects %0d", lanes, DUT_LANES));
        step   = 8 / lanes;
        period = 32 / lanes;
    endtask

    // Makes the next rising ring edge come a random part of a period later
    task automatic shift_ring_phase();
        @(negedge ring_clk);
        ring_delay = $urandom_range(1000, 0) * ring_period / 1000.0;
        @(negedge ring_clk);
    endtask

    // ========================================================================
    // Test: sustained workload
    // ========================================================================

    task automatic test_workload();
        int     length;
        int     latency;
        int     lines;
        longint begin_cycle;
        real    first_ns;

        junk_between = 0;
        power_on();

        latency = 100;
        length  = 1024;
        lines   = 4;
        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 1, 0, 0, 2, latency - 18, length, 0, step);
            image.make_zones(p, 1, 0, 0, 4096, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
        set_line(length, latency, 0, 12);
        enable_lines();

        // Lines at the shortest lossless spacing; each offset write reaches the next line
        next_line_measured = 1;
        wait_core(4);
        begin_cycle = current_cycle() + 4;
        first_ns    = $realtime;
        for (int k = 0; k < lines; k++) begin
            start_line_at(begin_cycle);
            if (k < lines - 1)
                write_reg(APERTURE_OFFSET, $urandom_range(31, 0));
            begin_cycle += output_time(latency, 0) + 4 * length;
        end
        finish_line();
        close_line();
        next_line_measured = 0;

        $display("FIGURE beam_samples %0d", measured_samples);
        $display("FIGURE beam_cycles %0d", measured_cycles);
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE workload_from_ns %0d", longint'(first_ns));
        $display("FIGURE workload_to_ns %0d", longint'($realtime));
        if (measured_samples != lines * outputs_of(length))
            fail($sformatf("%0d beam samples measured, expected %0d", measured_samples,
                           lines * outputs_of(length)));
        check_counters(0);
    endtask

    function automatic int outputs_of(int length);
        return (length + step - 1) / step;
    endfunction

    // ========================================================================
    // Test: word boundaries and steepest slopes
    // ========================================================================

    task automatic test_boundary();
        int latency;
        int length;
        int missing;

        ring_period = PROGRAMMING_RING_NS;
        power_on();

        latency = 255;
        length  = 600;
        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 8, SHORTEST_SEGMENT, 90, 40, 220, length, 1, step);
            image.make_zones(p, 8, SHORTEST_SEGMENT, 90, 1, 65535);
        end
        program_entries(PROFILE, 8);
        program_entries(APOD, 8);
        enable_lines();

        foreach (word_changes[c, phase])
            word_changes[c][phase] = 0;
        for (int k = 0; k < 3; k++) begin
            set_line(length, latency, (13 * k) % 32, 9 + k);
            start_line();
            finish_line();
        end
        close_line();

        // Every channel must change words in all four outputs of a frame
        missing = 0;
        foreach (word_changes[c, phase])
            if (word_changes[c][phase] == 0)
                missing++;
        if (missing != 0)
            bench_fault($sformatf("%0d channel and phase pairs without a word change", missing));
        check_counters(0);

        // Position jumps of 8 to 12 samples at the second segment, as the cache rule defines
        for (int p = 0; p < 32; p += 3) begin
            bit [47:0] entry;
            int        start;
            entry = image.entry[PROFILE][8 * p + 1];
            start = int'(entry[13:0]);
            start = ($urandom_range(1, 0) == 1) ? start + ($urandom_range(12, 8) << 6)
                                                : start - ($urandom_range(12, 8) << 6);
            entry[13:0] = 14'(start);
            write_entry(PROFILE, 8 * p + 1, entry);
        end
        next_line_jumps = 1;
        set_line(length, latency, 0, 9);
        start_line();
        finish_line();
        close_line();
        next_line_jumps = 0;
        if (expected_position_errors == 0)
            bench_fault("the jumps gave no position error");
        check_counters(0);
    endtask

    // ========================================================================
    // Test: crossings under resets
    // ========================================================================

    function automatic int random_length();
        int value;
        do
            value = $urandom_range(8191, 1);
        while (value == int'(image.register[LINE_LENGTH]));
        return value;
    endfunction

    task automatic random_transfer();
        case ($urandom_range(4, 0))
            0: write_reg(LINE_LENGTH, random_length());
            1: write_reg(LINE_LATENCY, $urandom_range(255, 32));
            2: check_image(LINE_LENGTH);
            3: write_reg(entry_address(APOD, 248 + $urandom_range(7, 0)), $urandom);
            default: begin
                bit [31:0] data;
                read_reg(CONFIG, data);
            end
        endcase
    endtask

    // Core reset after completed writes: the held request must not be done again
    task automatic crossing_core_case(int writes);
        for (int k = 0; k < writes; k++)
            write_reg(LINE_LENGTH, random_length());
        wait_ring($urandom_range(8, 1));
        #($urandom_range(1000, 0) * clk_period / 1000.0);
        pulse_reset(CORE, RESET_MIN_NS);
        settle();
        check_reg(LINE_LENGTH, 32'd0);
        wait_ring(40);
        check_reg(LINE_LENGTH, 32'd0);
        check_reg(LINE_LATENCY, 32'd64);
    endtask

    // Ring reset after completed transfers: the first later read must be fresh
    task automatic crossing_ring_case(int transfers, bit last_write);
        write_reg(LINE_LATENCY, $urandom_range(255, 32));
        for (int k = 0; k < transfers; k++) begin
            if (last_write && k == transfers - 1)
                write_reg(LINE_LENGTH, random_length());
            else
                check_image(LINE_LENGTH);
        end
        wait_ring($urandom_range(8, 1));
        #($urandom_range(1000, 0) * clk_period / 1000.0);
        pulse_reset(RING, RESET_MIN_NS);
        settle();
        check_image(LINE_LATENCY);
        check_image(LINE_LENGTH);
    endtask

    task automatic crossing_trial(int which, real offset);
        int        target;
        int        entry;
        int        id;
        bit        answered;
        bit [31:0] latency;

        // Random start state
        if ($urandom_range(1, 0) == 1)
            random_transfer();
        target = $urandom_range(2, 0);
        entry  = 248 + $urandom_range(7, 0);
        if (target == 1)
            write_reg(entry_address(APOD, entry), $urandom);
        latency = image.register[LINE_LATENCY];
        shift_ring_phase();

        // Transfer, and the reset at the offset from the request's last byte
        case (target)
            0:       id = post_request(1, LINE_LENGTH, random_length());
            1:       id = post_request(1, entry_address(APOD, entry) + 16'd1, $urandom);
            default: id = post_request(0, LINE_LATENCY, $urandom);
        endcase
        if (offset >= 0.0) begin
            wait_arrival(id);
            #(requests[id].arrival + offset - $realtime);
        end
        else begin
            while (!requests[id].sent)
                @(posedge ring_clk);
            #(7.0 * ring_period + offset);
        end
        pulse_reset(which, RESET_MIN_NS);

        // A core reset alone never loses the answer
        wait_answer(id, answered);
        if (!answered && which == CORE)
            fail($sformatf("request to %h lost at a core reset", requests[id].address));
        if (answered && target == 2 && requests[id].status == 8'h00
            && requests[id].read_data !== latency)
            fail($sformatf("read of LINE_LATENCY returned %h, expected %h",
                           requests[id].read_data, latency));
        requests.delete(id);
        settle();

        // Nothing replayed, and fresh data after a ring reset
        check_image(LINE_LENGTH);
        if (target == 1)
            check_entry(APOD, entry);
        if ((which & RING) != 0)
            check_image(LINE_LATENCY);
    endtask

    task automatic test_crossing();
        int  id;
        bit  answered;
        real window;
        real first;
        real middle;
        real last;
        real offset;
        bit  every_cycle;

        every_cycle = $test$plusargs("every_cycle");
        power_on();

        // Known contents of the entries that the trials write
        for (int entry = 248; entry < 256; entry++)
            write_entry(APOD, entry, {$urandom, $urandom});

        for (int writes = 1; writes <= 3; writes++)
            crossing_core_case(writes);
        for (int transfers = 1; transfers <= 3; transfers++) begin
            crossing_ring_case(transfers, 0);
            crossing_ring_case(transfers, 1);
        end

        // Length of a transfer, from the request's last byte to the end of the response
        id = post_request(1, LINE_LENGTH, random_length());
        wait_arrival(id);
        wait_answer(id, answered);
        window = requests[id].answer_time - requests[id].arrival;
        requests.delete(id);

        // Resets in every clk cycle while the request crosses to the core and
        // the acknowledge leaves it, and once in every ring cycle, at a random
        // phase, before and after that
        first  = -2.0 * ring_period;
        middle = 3.0 * ring_period + 8.0 * clk_period;
        last   = window + ring_period;
        offset = first;
        while (offset <= last) begin
            for (int which = CORE; which <= BOTH; which++)
                crossing_trial(which, offset + $urandom_range(1000, 0) * clk_period / 1000.0);
            if (every_cycle || (offset >= 0.5 * ring_period && offset < middle))
                offset += clk_period;
            else
                offset += ring_period;
        end
    endtask

    // ========================================================================
    // Test: line starts across the table preload, and aborts
    // ========================================================================

    bit reads_stop = 0;
    bit reads_done = 1;

    task automatic table_reads();
        while (!reads_stop)
            check_entry($urandom_range(1, 0), $urandom_range(255, 0));
        reads_done = 1;
    endtask

    task automatic test_preload();
        int        latency;
        int        length;
        int        offset;
        int        id;
        int        gap;
        bit        answered;
        longint    first;
        bit [31:0] stale;

        ring_period = PROGRAMMING_RING_NS;
        power_on();

        // Every channel changes segment and zone in the same output, seven
        // times at the shortest length, which is the heaviest load on the
        // table ports
        latency = 32;
        length  = 8 * SHORTEST_SEGMENT + 8;
        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 8, SHORTEST_SEGMENT, SHORTEST_SEGMENT, 1, 15, 200, 1, step);
            image.make_zones(p, 8, SHORTEST_SEGMENT, SHORTEST_SEGMENT, 1, 65535);
        end
        program_entries(PROFILE, 8);
        program_entries(APOD, 8);
        enable_lines();

        // Clean lines through all the changes, at several aperture offsets
        // and in each phase of the table ports' 4-cycle frame. Table reads
        // cross the ring at its nominal rate meanwhile, and each response must
        // start within 16 ring cycles of its request.
        ring_period = 100.0;
        reads_stop  = 0;
        reads_done  = 0;
        fork
            table_reads();
        join_none
        for (int k = 0; k < 8; k++) begin
            offset = $urandom_range(31, 0);
            set_line(length, latency, offset, 9);
            first = current_cycle() + 8;
            start_line_at(first + (k + 4 - first % 4) % 4);
            finish_line();
            check_counters(k == 0);
        end
        reads_stop = 1;
        while (!reads_done)
            @(negedge ring_clk);
        ring_period = PROGRAMMING_RING_NS;
        wait_ring(4);

        // Line start at every cycle offset across the preload
        length = 40;
        set_line(length, latency, offset, 9);

        // From 64 cycles on, the aborted line and the new one have different
        // aperture offsets
        for (int k = 1; k <= 100; k++) begin
            start_line();
            first = started_cycle;
            if (k >= 64) begin
                offset = (offset + $urandom_range(31, 1)) % 32;
                id     = post_request(1, APERTURE_OFFSET, offset);
                wait_answer(id, answered);
                requests.delete(id);
                if (current_cycle() >= first + k)
                    bench_fault($sformatf("offset write too slow for a start after %0d cycles", k));
            end
            start_line_at(first + k);
            finish_line();
        end
        check_counters(0);

        // Aborts in steady state, also in the cycle of an old output and of the last one
        set_line(200, latency, offset, 9);
        for (int trial = 0; trial < 10; trial++) begin
            start_line();
            first = started_cycle;
            case (trial)
                0:       gap = output_time(latency, outputs_of(200) * step - step);
                1:       gap = output_time(latency, outputs_of(200) * step - step) + 1;
                2:       gap = output_time(latency, 0);
                default: gap = output_time(latency, 0) + $urandom_range(200 * 4, 0);
            endcase
            if (trial >= 3 && trial < 8)
                gap = gap - gap % period;
            start_line_at(first + gap);
            finish_line();
        end
        check_counters(0);
        read_reg(STALE_COUNT, stale);
        if (stale == 0)
            fail("STALE_COUNT stays 0 although lines started during the preload");
    endtask

    // ========================================================================
    // Test: longest line
    // ========================================================================

    // New contents for entry j of every position, the first one written by a
    // frame whose last byte is sampled at the first ring edge after the given
    // cycle, or as soon as the ring is free for cycle 0. Starts move by one
    // sample and weights change, so that a line that used the new contents
    // would show it.
    task automatic rewrite_entries_after(longint cycle, int which, int index);
        bit        answered;
        bit [7:0]  status;
        bit [31:0] data;

        for (int p = 0; p < 32; p++) begin
            bit [47:0] value;
            value = image.entry[which][8 * p + index];
            if (which == APOD)
                value[15:0] = value[15:0] ^ 16'($urandom_range(65535, 1));
            else if (value[13:6] < 8'd72)
                value[13:6] = value[13:6] + 8'd1;
            else
                value[13:6] = value[13:6] - 8'd1;

            if (p > 0 || cycle == 0) begin
                write_entry(which, 8 * p + index, value);
                continue;
            end
            write_reg(entry_address(which, 8 * p + index), value[31:0]);
            if (current_cycle() + 40 > cycle)
                bench_fault($sformatf("entry %0d rewritten too late for cycle %0d", index, cycle));
            exchange_after(core_edge_at(cycle), 1, entry_address(which, 8 * p + index) + 16'd1,
                           {16'($urandom), value[47:32]}, answered, status, data);
            if (!answered || image.entry[which][8 * p + index] !== value)
                fail($sformatf("table %0d entry %0d not written", which, 8 * p + index));
        end
    endtask

    task automatic test_longline();
        int     latency;
        int     length;
        int     first;
        longint begin_cycle;

        ring_period = PROGRAMMING_RING_NS;
        power_on();

        // Every position changes segment and zone at the same depths, so
        // that all channels fetch their next entries after the same output
        latency = 160;
        length  = 8191;
        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 4, 2000, 2000, 4, 140, length, 0, step);
            image.make_zones(p, 3, 3000, 3000, 1, 65535);
        end
        program_entries(PROFILE, 4);
        program_entries(APOD, 3);
        set_line(length, latency, $urandom_range(31, 0), 11);
        enable_lines();
        start_line();
        begin_cycle = line_begin;

        // Entries that the line has read already change: entry 1 after cycle
        // 90, and entry j + 1 after cycle T(n) + 31 - C of the output n at
        // which the channels move to entry j. The line keeps the old contents.
        first = $urandom_range(APOD, PROFILE);
        rewrite_entries_after(begin_cycle + 90, first, 1);
        rewrite_entries_after(0, 1 - first, 1);
        rewrite_entries_after(begin_cycle + output_time(latency, 2000) + 31 - period, PROFILE, 2);
        rewrite_entries_after(begin_cycle + output_time(latency, 3000) + 31 - period, APOD, 2);
        rewrite_entries_after(begin_cycle + output_time(latency, 4000) + 31 - period, PROFILE, 3);

        finish_line();
        if (line_model.next_depth != outputs_of(length) * step)
            fail($sformatf("line ended at depth %0d", line_model.next_depth));
        close_line();
        check_counters(1);
    endtask

    // ========================================================================
    // Test: core reset during table writes
    // ========================================================================

    // Writes one entry; a core reset may hit the high half, and the entry is
    // then read back as old or new before it is written again
    task automatic robust_write_entry(int which, int entry, bit [47:0] value, bit hit);
        bit        answered;
        bit [7:0]  status;
        bit [31:0] data;
        int        id;
        real       offset;

        for (int attempt = 0; attempt < 4; attempt++) begin
            try_access(1, entry_address(which, entry), value[31:0], answered, status, data);
            if (status != 8'h00 || !image.staging_known) begin
                settle();
                continue;
            end

            id = post_request(1, entry_address(which, entry) + 16'd1, {16'($urandom), value[47:32]});
            if (hit && attempt == 0) begin
                wait_arrival(id);
                offset = $urandom_range(1000, 0) * (12.0 * ring_period + 20.0 * clk_period) / 1000.0;
                #(offset);
                pulse_reset(CORE, RESET_MIN_NS);
            end
            wait_answer(id, answered);
            status = requests[id].status;
            requests.delete(id);
            if (!answered)
                fail($sformatf("table %0d entry %0d: high half not answered", which, entry));
            if (answered && status == 8'h00 && image.entry[which][entry] == value
                && image.entry_written[which][entry])
                return;
            settle();
            check_entry(which, entry);
        end
        fail($sformatf("table %0d entry %0d not written after four attempts", which, entry));
    endtask

    task automatic test_tablereset();
        int hits;

        ring_period = PROGRAMMING_RING_NS;
        power_on();

        // Known contents
        for (int which = PROFILE; which <= APOD; which++)
            for (int entry = 0; entry < 256; entry++)
                write_entry(which, entry, {$urandom, $urandom});

        // New contents, with core resets during writes
        hits = 0;
        for (int which = PROFILE; which <= APOD; which++)
            for (int entry = 0; entry < 256; entry++) begin
                bit hit;
                hit = $urandom_range(11, 0) == 0;
                if (hit)
                    hits++;
                robust_write_entry(which, entry, {$urandom, $urandom}, hit);
            end

        // Every entry back
        for (int which = PROFILE; which <= APOD; which++)
            for (int entry = 0; entry < 256; entry++)
                check_entry(which, entry);
        if (hits < 20)
            bench_fault($sformatf("only %0d resets during table writes", hits));
    endtask

    // ========================================================================
    // Test: resets alone and together
    // ========================================================================

    int reset_latency = 48;
    int reset_length  = 300;
    int reset_offset  = 0;

    task automatic reset_line_setup();
        set_line(reset_length, reset_latency, reset_offset, 10);
        enable_lines();
    endtask

    task automatic check_after_core_reset();
        for (int a = 1; a <= 5; a++)
            check_image(16'(a));
        check_status(0);
        check_counters(1);
        for (int k = 0; k < 2; k++)
            check_entry(PROFILE, 8 * $urandom_range(31, 0));
        check_entry(APOD, 8 * $urandom_range(31, 0));
    endtask

    task automatic core_reset_mid_traffic();
        int        ids [$];
        bit        answered;
        bit [31:0] data;

        reset_line_setup();
        start_line();
        wait_core(output_time(reset_latency, 0) + 40 * period);
        post_foreign();
        post_foreign();
        wait_ring($urandom_range(20, 2));
        #($urandom_range(1000, 0) * clk_period / 1000.0);

        // Requests while the core is in reset; forwarding goes on
        rst_n = 1'b0;
        wait_ring(1);
        check_reg(CONFIG, config_value());
        check_reg(LINE_LENGTH, 32'd0);
        post_foreign();
        write_reg(LINE_LENGTH, 32'd77);
        check_reg(entry_address(PROFILE, 0), 32'd0);
        read_reg(16'h0007, data);
        if (!in_window(core_asserts, core_releases, $realtime, 0.0))
            bench_fault("core reset ended before the requests");

        // Line start and ring frame in the first cycle after the release
        tx_hold = 1;
        ids.delete();
        ids.push_back(post_request(1, LINE_LATENCY, 99));
        release_resets(CORE, 1, 1);
        wait_answer(ids[0], answered);
        requests.delete(ids[0]);
        if (started_taken)
            bench_fault("line start taken right after a core reset");
        settle();
        check_after_core_reset();

        reset_line_setup();
        start_line();
        finish_line();
        check_counters(1);
    endtask

    task automatic ring_reset_mid_traffic();
        int id;
        int late;
        bit answered;

        reset_line_setup();
        write_reg(entry_address(APOD, 255), $urandom);
        start_line();
        wait_core(output_time(reset_latency, 0) + 20 * period);

        // Table write in flight and frames on the ring when the reset comes
        id = post_request(1, entry_address(APOD, 255) + 16'd1, $urandom);
        post_foreign();
        wait_arrival(id);
        #($urandom_range(1000, 0) * 6.0 * ring_period / 1000.0);
        ring_rst_n = 1'b0;

        // Frames during the reset are ignored
        wait_ring(2);
        void'(post_request(1, OUTPUT_SHIFT, image.register[OUTPUT_SHIFT] ^ 32'h7));
        post_foreign();
        #(RESET_MIN_NS);

        // Ring frame and line start in the first cycle after the release
        tx_hold = 1;
        late = post_request(0, LINE_LATENCY, 0);
        release_resets(RING, 1, 1);
        if (!started_taken)
            fail("line start refused right after a ring reset");
        wait_answer(late, answered);
        requests.delete(late);
        settle();
        check_image(OUTPUT_SHIFT);
        check_image(LINE_LENGTH);
        check_image(LINE_LATENCY);
        check_entry(APOD, 255);
        finish_line();
        check_counters(0);
    endtask

    // Random traffic until the stop flag
    bit traffic_stop = 0;
    bit traffic_done = 1;

    task automatic ring_traffic();
        bit        answered;
        bit [7:0]  status;
        bit [31:0] data;
        while (!traffic_stop) begin
            case ($urandom_range(4, 0))
                0: post_foreign();
                1: try_access(1, entry_address(APOD, 255), $urandom, answered, status, data);
                2: if (image.staging_known)
                       try_access(1, entry_address(APOD, 255) + 16'd1, $urandom, answered, status, data);
                3: try_access(0, 16'($urandom_range(13, 0)), 0, answered, status, data);
                default: try_access(0, entry_address(PROFILE, $urandom_range(255, 0)), 0,
                                    answered, status, data);
            endcase
            wait_ring($urandom_range(6, 1));
        end
        traffic_done = 1;
    endtask

    task automatic min_reset_trial(int which);
        bit line;
        int late;
        bit answered;

        // Random start state
        if (image.register[CONTROL] != 32'd1)
            reset_line_setup();
        line = $urandom_range(1, 0) == 1;
        if (line)
            start_line();
        traffic_stop = 0;
        traffic_done = 0;
        fork
            ring_traffic();
        join_none
        shift_ring_phase();
        wait_core($urandom_range(line ? output_time(reset_latency, 0) + 300 : 300, 1));
        traffic_stop = 1;
        #($urandom_range(300, 0) * 1.0);

        // Reset of the minimum length, and accesses in the first cycle after it
        if ((which & CORE) != 0)
            rst_n = 1'b0;
        if ((which & RING) != 0)
            ring_rst_n = 1'b0;
        #(RESET_MIN_NS - ring_period);
        tx_hold = 1;
        late = post_request(0, (which == RING) ? 16'(LINE_LENGTH) : 16'(CONFIG), 0);
        release_resets(which, 1, 1);
        wait_answer(late, answered);
        requests.delete(late);
        while (!traffic_done)
            @(negedge ring_clk);
        if (which == RING && !started_taken)
            fail("line start refused right after a ring reset");
        if (which != RING && started_taken)
            bench_fault("line start taken right after a core reset");
        settle();

        if ((which & CORE) != 0) begin
            check_after_core_reset();
            reset_line_setup();
            start_line();
        end
        else begin
            check_image(LINE_LENGTH);
            check_image(OUTPUT_SHIFT);
        end
        finish_line();
        if (image.entry_written[APOD][255] || image.entry_open[APOD][255])
            check_entry(APOD, 255);
    endtask

    // Core reset released so that e, the second clk edge that samples rst_n
    // high, is the chosen clk edge between two ring edges. A request whose
    // last byte is sampled at the third ring edge after e is done, and one
    // whose last byte comes a ring edge earlier is answered with status 01.
    // After a done request, CONTROL.enable is written and a line starts in
    // the first cycle after the write's response has begun on ring_out. With
    // enable_first the request at the boundary is that write itself, and the
    // line runs on the reset values of the shadows.
    task automatic core_release_trial(bit expect_done, int choice, int frame_place,
                                      bit enable_first = 0);
        int        id;
        bit        answered;
        longint    last_edge;
        longint    release_edge;
        real       margin;
        real       window_start;
        real       first_time;
        int        choices;

        // A clk edge within the margin of a ring edge could be counted on
        // either side by the synchronizer, so e keeps clear of it
        margin  = 0.3;
        tx_hold = 1;
        rst_n   = 1'b0;
        if (enable_first)
            id = post_request(1, CONTROL, 32'd1);
        else
            id = post_request(0, LINE_LATENCY, 0);
        #(RESET_MIN_NS);

        // Request frame on ring edges last - 7 to last, and e between ring
        // edges last - 3 and last - 2, or last - 2 and last - 1
        @(posedge ring_clk);
        #(0.01);
        last_edge    = ring_edges + 10;
        window_start = ring_edge_at(last_edge - (expect_done ? 3 : 2)) + margin;
        release_edge = core_edges + longint'($ceil((window_start - core_edge_time) / clk_period));
        first_time   = core_edge_at(release_edge);
        choices      = int'($floor((ring_period - 2.0 * margin - (first_time - window_start))
                                   / clk_period)) + 1;
        release_edge += choice % choices;
        tx_not_before = last_edge - 7;
        tx_hold       = 0;

        // The sample stream keeps its 4-cycle frame, and e falls in each of
        // its cycles over the trials
        stream_phase = release_edge - frame_place;
        #(core_edge_at(release_edge) - 1.5 * clk_period - $realtime);
        rst_n = 1'b1;

        // Line start as early as the ring allows, while a preload begun at the
        // release would still be running
        if (enable_first) begin
            do
                @(negedge ring_clk);
            while (!(requests[id].arrived && ring_out_valid === 1'b1
                     && ring_out_data === RESPONSE_HEADER));
            image.write_register(CONTROL, 32'd1);
            start_line_at(core_edge_after($realtime + ring_period / 2.0));
            if (!started_taken)
                bench_fault("line start after the enable was not asked for");
            wait_answer(id, answered);
            if (!answered || requests[id].status != 8'h00)
                fail("enable at the third ring edge after release not done");
            requests.delete(id);
            finish_line();
            check_counters(1);
            return;
        end

        wait_answer(id, answered);
        if (!answered)
            fail("request after a core reset not answered");
        else if (requests[id].status != (expect_done ? 8'h00 : 8'h01))
            fail($sformatf("status %h for a request ending %0s the third ring edge after release",
                           requests[id].status, expect_done ? "at" : "before"));
        else if (expect_done && requests[id].read_data !== image.register[LINE_LATENCY])
            fail($sformatf("LINE_LATENCY reads %h after a core reset", requests[id].read_data));
        requests.delete(id);
        if (!expect_done)
            return;

        set_line(24, reset_latency, reset_offset, 10);
        id = post_request(1, CONTROL, 32'd1);
        do
            @(negedge ring_clk);
        while (!(requests[id].arrived && ring_out_valid === 1'b1 && ring_out_data === RESPONSE_HEADER));
        image.write_register(CONTROL, 32'd1);
        start_line_at(core_edge_after($realtime + ring_period / 2.0));
        if (!started_taken)
            bench_fault("line start after the enable was not asked for");
        wait_answer(id, answered);
        requests.delete(id);
        finish_line();
    endtask

    task automatic test_resets();
        // At 25 ns a whole frame fits inside a ring reset of the minimum length
        ring_period = 25.0;
        power_on();

        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 1, 0, 0, 4, reset_latency - 18, reset_length, 0, step);
            image.make_zones(p, 1, 0, 0, 1, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
        reset_offset = $urandom_range(31, 0);

        core_reset_mid_traffic();
        ring_reset_mid_traffic();
        for (int trial = 0; trial < 12; trial++)
            min_reset_trial(trial % 3 + 1);

        // Core reset releases at every clk edge between two ring edges
        for (int choice = 0; choice < 4; choice++)
            for (int done = 0; done < 2; done++)
                core_release_trial(done, choice, (2 * choice + done) % 4);

        // Core reset asserted early in the cycle of a nonzero beam sample,
        // whose data must fall with beam_valid
        reset_line_setup();
        start_line();
        do begin
            @(posedge clk);
            #(0.25 * clk_period);
        end while (line_running() && !(beam_valid === 1'b1 && beam_data !== 24'd0));
        if (!line_running())
            bench_fault("no nonzero beam sample to reset in");
        core_release_trial(1, 0, 0, 1);
    endtask

    // ========================================================================
    // Test: registers, tables and ring frames
    // ========================================================================

    task automatic test_registers();
        bit [31:0] data;
        bit [15:0] unmapped [$];
        int        corner_entries [5] = '{0, 1, 127, 254, 255};
        int        ids [$];
        int        id;
        int        first;
        int        second;
        bit        answered;

        power_on();

        // Reset values
        for (int a = 1; a <= 5; a++)
            check_image(16'(a));
        check_status(0);
        check_counters(1);

        // Read-write registers keep only their own bits
        for (int a = 1; a <= 5; a++)
            repeat (3) begin
                write_reg(16'(a), $urandom);
                check_image(16'(a));
            end
        write_reg(CONTROL, 32'hffff_fffe);
        check_image(CONTROL);
        write_reg(CONTROL, 32'h0000_0003);
        check_image(CONTROL);
        write_reg(CONTROL, 32'h0);

        // Read-only registers take writes without effect
        write_reg(CONFIG, $urandom);
        check_reg(CONFIG, config_value());
        for (bit [15:0] a = STATUS; a <= POSITION_ERROR_COUNT; a++) begin
            write_reg(a, $urandom);
            check_reg(a, 32'd0);
        end

        // Unmapped addresses
        unmapped = {16'h0006, 16'h0007, 16'h000E, 16'h000F, 16'h0010, 16'h0FFF, 16'h1200,
                    16'h13FF, 16'h1FFF, 16'h2200, 16'h3000, 16'h8000, 16'hFFFF};
        foreach (unmapped[k]) begin
            write_reg(unmapped[k], $urandom);
            read_reg(unmapped[k], data);
        end
        for (int a = 1; a <= 5; a++)
            check_image(16'(a));

        // Table entries, and the staging register that both tables share
        for (int which = PROFILE; which <= APOD; which++)
            foreach (corner_entries[k]) begin
                write_entry(which, corner_entries[k], {$urandom, $urandom});
                check_entry(which, corner_entries[k]);
            end
        first  = $urandom_range(255, 0);
        second = $urandom_range(255, 0);
        write_reg(entry_address(PROFILE, first), $urandom);
        check_entry(PROFILE, second);
        check_image(LINE_LATENCY);
        write_reg(entry_address(APOD, second) + 16'd1, $urandom);
        check_entry(APOD, second);
        check_entry(PROFILE, first);

        // Forwarded frames, alone and around responses
        for (int k = 0; k < 6; k++) begin
            post_foreign();
            wait_ring($urandom_range(12, 9));
        end
        for (int k = 0; k < 4; k++) begin
            repeat ($urandom_range(2, 0))
                post_foreign();
            id = post_request(0, 16'($urandom_range(5, 0)), 0);
            repeat ($urandom_range(3, 1))
                post_foreign();
            wait_answer(id, answered);
            if (!answered)
                fail("request among forwarded frames not answered");
            requests.delete(id);
        end
        for (int k = 1; k <= 3; k++) begin
            foreign_on_reply = k;
            check_image(16'($urandom_range(5, 1)));
            wait_ring(12 * k);
        end
        wait_ring(40);
        if (forwards.size() != 0)
            fail($sformatf("%0d frames not forwarded", forwards.size()));

        // Busy. The second request must arrive while the first one is still
        // crossing, which at 100 ns takes less than a frame, so the ring runs at 4 ns.
        ring_period = 4.0;
        wait_ring(4);
        for (int k = 0; k < 3; k++) begin
            ids.delete();
            ids.push_back(post_request(1, LINE_LATENCY, $urandom_range(255, 32)));
            ids.push_back(post_request(1, LINE_LENGTH, random_length()));
            requests[ids[1]].expect_busy = 1;
            foreach (ids[j])
                wait_answer(ids[j], answered);
            foreach (ids[j])
                requests.delete(ids[j]);
            check_image(LINE_LENGTH);
            check_image(LINE_LATENCY);
        end

        // Line activity and counters
        ring_period = PROGRAMMING_RING_NS;
        wait_ring(4);
        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 1, 0, 0, 2, 46, 2000, 0, step);
            image.make_zones(p, 1, 0, 0, 1, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
        set_line(0, 64, 3, 10);
        enable_lines();
        start_line();
        wait_core(20);
        check_status(0);
        set_line(2000, 64, 3, 10);
        start_line();
        wait_core(100);
        check_status(1);
        finish_line();
        check_status(0);
        check_counters(0);

        // A valid error and an abort, then a clear
        start_line();
        wait_core(500);
        extra_at[current_cycle() + 5 - (current_cycle() - started_cycle) % 4] = 1;
        wait_core(20);
        start_line();
        finish_line();
        check_counters(0);
        write_reg(CONTROL, 32'h3);
        check_counters(1);
        check_image(CONTROL);

        // A line start in every cycle aborts the line before it, so the line
        // and abort counts both pass 65,535 and must stay there
        set_line(100, 64, 3, 10);
        burst_left = 65540;
        while (burst_left > 0)
            @(negedge clk);
        start_line();
        finish_line();
        if (expected_lines <= 65536 || expected_aborts <= 65536)
            bench_fault("the line and abort counts did not pass saturation");
        check_counters(0);
        write_reg(CONTROL, 32'h3);
        check_counters(1);
    endtask

    // ========================================================================
    // Test: missing and misplaced valids
    // ========================================================================

    task automatic test_valid();
        int     latency;
        int     length;
        longint first;
        longint cycle;

        ring_period = PROGRAMMING_RING_NS;
        power_on();

        latency = 40;
        length  = 240;
        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 1, 0, 0, 17, 23, 8191, 0, step);
            image.make_zones(p, 1, 0, 0, 1, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
        set_line(length, latency, $urandom_range(31, 0), 10);
        enable_lines();

        // Outside a line nothing counts
        cycle = current_cycle() + 10;
        for (int k = 0; k < 40; k++) begin
            extra_at[cycle + $urandom_range(200, 0)] = 1;
            drop_at[cycle + $urandom_range(200, 0)]  = 1;
        end
        wait_core(220);
        check_counters(1);

        // Missing samples, the first one included, and misplaced valids
        first = current_cycle() + 6;
        drop_at[first] = 1;
        for (int k = 0; k < 12; k++) begin
            drop_at[first + 4 * $urandom_range(latency + length - 2, 1)] = 1;
            extra_at[first + 4 * $urandom_range(latency + length - 2, 0) + $urandom_range(3, 1)] = 1;
        end
        start_line_at(first);
        finish_line();
        check_counters(0);

        // A stretch without samples, and one with a valid in every cycle
        start_line();
        first = started_cycle;
        wait_core(4 * 50);
        stream_on = 0;
        wait_core(4 * 30 + 1);
        stream_on = 1;
        wait_core(4 * 20);
        all_valid = 1;
        wait_core(4 * 20);
        all_valid = 0;
        finish_line();
        check_counters(0);

        // Line start while lines are disabled
        write_reg(CONTROL, 32'h0);
        start_line();
        if (started_taken)
            bench_fault("line start taken while disabled");
        for (int k = 0; k < 10; k++)
            extra_at[current_cycle() + 4 + $urandom_range(100, 0)] = 1;
        wait_core(output_time(latency, length) + 20);
        check_counters(0);
        enable_lines();

        // Every valid wrong in two longest lines, so the error count saturates
        set_line(8191, 255, $urandom_range(31, 0), 10);
        for (int k = 0; k < 2; k++) begin
            start_line();
            inverted_valid = 1;
            finish_line();
            inverted_valid = 0;
        end
        check_counters(0);
        if (expected_valid_errors < 65535)
            bench_fault("the valid error count did not reach saturation");
    endtask

    // ========================================================================
    // Test: rounding, shift and saturation
    // ========================================================================

    task automatic test_saturate();
        int latency;
        int length;
        int shifts [12] = '{0, 1, 2, 5, 11, 12, 13, 14, 16, 20, 24, 31};
        int modes [3]   = '{SAMPLES_HIGH, SAMPLES_LOW, SAMPLES_EXTREME};

        ring_period = PROGRAMMING_RING_NS;
        power_on();

        latency = 32;
        length  = 24;
        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 1, 0, 0, 2, 14, length, 0, step);
            image.make_zones(p, 1, 0, 0, 65535, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
        enable_lines();

        // Largest weights and samples of both signs
        foreach (shifts[k])
            foreach (modes[m]) begin
                sample_mode = modes[m];
                set_line(length, latency, $urandom_range(31, 0), shifts[k]);
                start_line();
                finish_line();
            end

        // Random weights and samples at every shift
        for (int p = 0; p < 32; p++)
            image.make_zones(p, 1, 0, 0, 1, 65535);
        program_entries(APOD, 1);
        sample_mode = SAMPLES_RANDOM;
        for (int shift = 0; shift < 32; shift++) begin
            set_line(length, latency, $urandom_range(31, 0), shift);
            start_line();
            finish_line();
        end
        check_counters(0);
    endtask

    // ========================================================================
    // Test: first outputs of a line, from idle and after an abort
    // ========================================================================

    // Position p starts with a whole delay of top - 3 + p mod 4 and a
    // fraction of at least 1/16, so that the first read position of every
    // channel takes each place in its word as the aperture offset moves, and
    // both samples count. The slope keeps the whole delay inside [1, top]
    // over the line and moves the read position by 0 to 2 STEP per output.
    task automatic program_first_positions(int top, int length);
        for (int p = 0; p < 32; p++) begin
            int     whole;
            int     fraction;
            longint rise;
            longint fall;
            int     slope;

            whole    = top - 3 + p % 4;
            fraction = (p % 8 < 2) ? 63 : $urandom_range(63, 4);
            rise     = ((longint'(top - whole + 1) << 20) - (longint'(fraction) << 14) - 1) / length;
            fall     = ((longint'(whole - 1) << 20) + (longint'(fraction) << 14)) / length;
            if (rise > (1 << 20) - 1)
                rise = (1 << 20) - 1;
            if (fall > (1 << 20))
                fall = 1 << 20;
            case ($urandom_range(3, 0))
                0:       slope = -int'(fall);
                1:       slope = int'(rise);
                default: slope = $urandom_range(int'(rise + fall), 0) - int'(fall);
            endcase
            image.set_entry(PROFILE, 8 * p, profile_entry(8191, slope, (whole << 6) | fraction));
            image.make_zones(p, 1, 0, 0, 1, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
    endtask

    task automatic test_priming();
        int        latency;
        int        length;
        int        tops [2];
        int        gap;
        int        expected_stale;
        bit [31:0] stale;

        ring_period = PROGRAMMING_RING_NS;
        power_on();
        enable_lines();

        // Lowest latency of a valid program: L = 32 with whole delays up to
        // 16, then L = max(di) + 16 above 32. Each aperture offset modulo 4
        // puts every channel's first sample at another place in its word, the
        // last place included, where output 0 needs the word after it too.
        length = 16;
        tops   = '{16, $urandom_range(120, 40)};
        foreach (tops[t]) begin
            latency = tops[t] + 16;
            program_first_positions(tops[t], length);
            for (int place = 0; place < 4; place++) begin
                set_line(length, latency, place + 4 * $urandom_range(7, 0), 12);
                start_line();
                finish_line();
            end
        end
        check_counters(0);

        // Aborts in steady state in every cycle of two output periods, while
        // every lane accumulates with weights and samples at full scale. The
        // read position moves by nearly 2 STEP per output, so that most
        // outputs read a word, and STALE_COUNT must add exactly the reads
        // issued in cycle 1 of the new line and the two cycles before it.
        latency = 160;
        length  = 100;
        for (int p = 0; p < 32; p++) begin
            int start;
            int slope;
            start = ($urandom_range(40, 20) << 6) | $urandom_range(63, 1);
            slope = (p % 4 == 3) ? $urandom_range((1 << 20) - 1, 0) : (1 << 20) - 1;
            image.set_entry(PROFILE, 8 * p, profile_entry(8191, slope, start));
            image.make_zones(p, 1, 0, 0, 65535, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
        sample_mode = SAMPLES_EXTREME;
        set_line(length, latency, $urandom_range(31, 0), 13);
        write_reg(CONTROL, 32'h3);
        expected_stale = 0;

        start_line();
        for (int k = 0; k < 2 * period + 4; k++) begin
            gap = output_time(latency, step * $urandom_range(24, 2)) + k;
            expected_stale += line_model.reads_between(gap - 1, gap + 1);
            start_line_at(line_begin + gap);
            wait_core(8);
            read_reg(STALE_COUNT, stale);
            if (stale != expected_stale)
                fail($sformatf("STALE_COUNT reads %0d after an abort in line cycle %0d, expected %0d",
                               stale, gap, expected_stale));
        end
        finish_line();
        sample_mode = SAMPLES_RANDOM;
        check_counters(0);
        if (expected_stale == 0)
            bench_fault("the aborts met no read in flight");
    endtask

    // ========================================================================
    // Test: error flag
    // ========================================================================

    // STATUS, both error counts and STATUS again, with no error in flight.
    // Bit 1 must be set exactly while a count is nonzero.
    task automatic read_error_state(bit active, output int valid_count,
                                    output int position_count);
        bit [31:0] first;
        bit [31:0] last;
        bit [31:0] valid_data;
        bit [31:0] position_data;
        bit [31:0] expected;

        read_reg(STATUS, first);
        read_reg(VALID_ERROR_COUNT, valid_data);
        read_reg(POSITION_ERROR_COUNT, position_data);
        read_reg(STATUS, last);
        expected = status_word(active, int'(valid_data), int'(position_data));
        if (first !== expected || last !== expected)
            fail($sformatf("STATUS reads %h and %h around %0d valid and %0d position errors, expected %h",
                           first, last, valid_data, position_data, expected));
        valid_count    = int'(valid_data);
        position_count = int'(position_data);
    endtask

    // Counter clear with one valid error at the given offset in clk cycles
    // from the first clk edge after the ring edge that samples the clear's
    // last byte. Which errors near a clear are counted is free, so the counts
    // stay open until they are read back.
    task automatic clear_trial(int offset, output int counted);
        longint    last_edge;
        longint    cycle;
        real       phase;
        bit        answered;
        bit [7:0]  status;
        bit [31:0] data;
        int        position_count;

        // That ring edge comes 0.1 to 0.2 clk periods after a clk edge, and
        // the next four ring edges keep clear of clk edges too, so that the
        // clear falls in the same cycle after it in every trial
        wait_ring(2);
        last_edge = ring_edge_after($realtime + 20.0 * ring_period);
        for (int k = 0; k < 100; k++) begin
            phase = ring_edge_at(last_edge) - core_edge_at(core_edge_after(ring_edge_at(last_edge)) - 1);
            if (phase >= 0.1 * clk_period && phase <= 0.2 * clk_period)
                break;
            last_edge++;
        end
        if (phase < 0.1 * clk_period || phase > 0.2 * clk_period)
            bench_fault("no ring edge at the phase of the clear trials");
        cycle = core_edge_after(ring_edge_at(last_edge)) + offset;
        if ((cycle - line_begin) % 4 == 0)
            drop_at[cycle] = 1;
        else
            extra_at[cycle] = 1;

        counters_open = 1;
        exchange_after(ring_edge_at(last_edge) - 0.5 * ring_period, 1, CONTROL, 32'h3,
                       answered, status, data);
        if (!answered || status != 8'h00)
            fail($sformatf("counter clear: status %h", status));
        while (current_cycle() < cycle + 16)
            @(negedge clk);

        read_error_state(1, counted, position_count);
        if (counted > 1 || position_count != 0)
            fail($sformatf("%0d valid and %0d position errors after a clear near one valid error",
                           counted, position_count));
        expected_valid_errors    = counted;
        expected_position_errors = position_count;
        counters_open            = 0;
    endtask

    task automatic test_errorflag();
        int        jumps [4] = '{0, 8, 16, 24};
        bit [47:0] saved [4];
        int        valid_count;
        int        position_count;
        int        counted;
        int        first_counted;
        int        last_cleared;
        bit [31:0] data;

        ring_period = PROGRAMMING_RING_NS;
        power_on();
        check_status(0);
        check_counters(1);

        for (int p = 0; p < 32; p++) begin
            image.make_profile(p, 1, 0, 0, 17, 23, 8191, 0, step);
            image.make_zones(p, 1, 0, 0, 1, 65535);
        end
        program_entries(PROFILE, 1);
        program_entries(APOD, 1);
        enable_lines();

        // One valid error
        set_line(240, 40, $urandom_range(31, 0), 10);
        check_status(0);
        start_line();
        extra_at[line_begin + 4 * 30 + 2] = 1;
        wait_core(4 * 30 + 20);
        check_status(1);
        finish_line();
        check_status(0);
        check_counters(0);
        read_error_state(0, valid_count, position_count);
        if (valid_count != 1 || position_count != 0)
            bench_fault("the valid error step gave another count");

        // Writes without bit 1 of CONTROL leave the flag set
        write_reg(CONTROL, 32'h1);
        write_reg(OUTPUT_SHIFT, 32'd11);
        check_status(0);

        write_reg(CONTROL, 32'h3);
        check_status(0);
        check_counters(1);

        // Position errors. Positions move to a second segment at depth 40
        // whose start lies 10 samples further on: one position, then two and
        // then four. Their channels share a phase, so that the count takes
        // 1, 2 and 4 in one cycle.
        set_line(80, 64, $urandom_range(31, 0), 10);
        foreach (jumps[k]) begin
            bit [47:0] entry;
            entry    = image.entry[PROFILE][8 * jumps[k]];
            saved[k] = entry;
            write_entry(PROFILE, 8 * jumps[k],
                        profile_entry(40, entry_slope(entry), entry_start(entry)));
            write_entry(PROFILE, 8 * jumps[k] + 1,
                        profile_entry(8191, 0, entry_start(entry) + (10 << 6)));
            if (k == 2)
                continue;

            check_status(0);
            next_line_jumps = 1;
            start_line();
            finish_line();
            close_line();
            next_line_jumps = 0;
            check_status(0);
            check_counters(0);
            read_error_state(0, valid_count, position_count);
            if (valid_count != 0 || position_count != k + 1)
                bench_fault($sformatf("%0d jumping positions gave %0d position errors", k + 1,
                                      position_count));

            write_reg(CONTROL, 32'h3);
            check_status(0);
        end
        foreach (jumps[k])
            write_entry(PROFILE, 8 * jumps[k], saved[k]);
        check_counters(1);

        // Clears around one valid error, in every cycle from well before the
        // clear to well after it, so that one error meets the clear in its
        // own cycle
        set_line(8191, 255, $urandom_range(31, 0), 10);
        start_line();
        first_counted = 99;
        last_cleared  = -99;
        for (int offset = 0; offset <= 13; offset++) begin
            clear_trial(offset, counted);
            if (counted != 0 && offset < first_counted)
                first_counted = offset;
            if (counted == 0)
                last_cleared = offset;
        end
        $display("clear trials: last error cleared at offset %0d, first counted at %0d",
                 last_cleared, first_counted);
        if (first_counted != last_cleared + 1)
            bench_fault("the trials did not find the cycle of the clear");

        // A valid error in every cycle takes the count to saturation, where
        // it stays with the flag set
        inverted_valid = 1;
        while (expected_valid_errors < 65535 + 64) begin
            if (!line_running())
                start_line();
            wait_core(16);
        end
        check_reg(VALID_ERROR_COUNT, 32'hffff);
        read_reg(STATUS, data);
        wait_core(64);
        check_reg(VALID_ERROR_COUNT, 32'hffff);
        read_reg(STATUS, data);
        inverted_valid = 0;

        // Core reset with the flag set
        pulse_reset(CORE, RESET_MIN_NS);
        settle();
        check_status(0);
        check_counters(1);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        string tests [$];
        int    from;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        clear_counters();

        // A run may name several tests, separated by commas, which run in
        // order, each from its own power-on
        from = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                tests.push_back(test_name.substr(from, i - 1));
                from = i + 1;
            end

        foreach (tests[k])
            case (tests[k])
                "workload":   test_workload();
                "boundary":   test_boundary();
                "crossing":   test_crossing();
                "preload":    test_preload();
                "longline":   test_longline();
                "tablereset": test_tablereset();
                "resets":     test_resets();
                "registers":  test_registers();
                "valid":      test_valid();
                "saturate":   test_saturate();
                "priming":    test_priming();
                "errorflag":  test_errorflag();
                default:      fail({"unknown test ", tests[k]});
            endcase

        wait_ring(4);
        foreach (requests[id])
            if (request_open(id) && !requests[id].may_vanish)
                fail($sformatf("request to %h never answered", requests[id].address));
        $display("Checked %0d beam outputs, %0d responses and %0d forwarded frames",
                 outputs_checked, responses, forwarded_frames);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        real limit_us;
        if (!$value$plusargs("watchdog_us=%f", limit_us))
            limit_us = 6000.0;
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0.0f us", limit_us);
        $finish;
    end

endmodule
