// ============================================================================
// rxbf_delay_gen.v : focus-delay states of the 32 channels
// ============================================================================

module rxbf_delay_gen #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                core_srst_n,
    input  wire                scan_en,
    input  wire                line_begin,
    input  wire                step_valid,
    input  wire                step_first,
    input  wire                step_hold,
    input  wire [2:0]          step_phase,
    input  wire [2:0]          step_phase_next,
    input  wire [12:0]         step_depth,
    input  wire                fill_valid,
    input  wire [4:0]          fill_channel,
    input  wire [47:0]         fill_data,
    output wire [31:0]         fetch_want,
    output wire [95:0]         fetch_index,
    output wire [LANES*12-1:0] lane_delay
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam CHANNELS   = 32 / LANES;
    localparam STEP       = 8 / LANES;
    localparam PHASE_BITS = (CHANNELS == 8) ? 3 : 2;

    // ------------------------------------------------------------------------
    // Profile entry fields
    // ------------------------------------------------------------------------

    wire [12:0] fill_length = fill_data[47:35];
    wire [20:0] fill_slope  = fill_data[34:14];
    wire [13:0] fill_start  = fill_data[13:0];

    wire [PHASE_BITS-1:0] phase      = step_phase[PHASE_BITS-1:0];
    wire [PHASE_BITS-1:0] phase_next = step_phase_next[PHASE_BITS-1:0];
    wire [4-PHASE_BITS:0] fill_lane  = fill_channel[4:PHASE_BITS];
    wire [PHASE_BITS-1:0] fill_phase = fill_channel[PHASE_BITS-1:0];

    genvar lane;
    genvar member;

    // The checks below start once the core reset has been applied. Before
    // that the registers hold whatever power-up left in them, and the
    // synchronous reset reaches them only while core_srst_n is low. The flag
    // feeds the assertions alone, so synthesis removes it.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            reset_seen <= 1'b1;
        end
    end

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

            // ----------------------------------------------------------------
            // Channel states of the lane, gathered for the phase select
            // ----------------------------------------------------------------

            wire [28*CHANNELS-1:0] acc_all;
            wire [21*CHANNELS-1:0] slope_all;
            wire [14*CHANNELS-1:0] end_all;
            wire [3*CHANNELS-1:0]  segment_all;
            wire [CHANNELS-1:0]    current_valid_all;
            wire [CHANNELS-1:0]    next_valid_all;
            wire [14*CHANNELS-1:0] next_start_all;
            wire [21*CHANNELS-1:0] next_slope_all;
            wire [13*CHANNELS-1:0] next_length_all;
            wire [CHANNELS-1:0]    fill_current_all;
            wire [CHANNELS-1:0]    end_load_all;
            wire [CHANNELS-1:0]    length_load_all;

            wire lane_fill         = fill_valid && (fill_lane == lane);
            wire lane_fill_current = |fill_current_all;

            // ----------------------------------------------------------------
            // Segment end, selected a cycle ahead
            // ----------------------------------------------------------------

            // Both registers load at each edge what the next phase's own
            // registers load, a fill or a write-back included, so they hold
            // the step's segment end and next length in every cycle.
            wire [13:0] current_end;
            wire [13:0] end_ahead    = end_load_all[phase_next] ? current_end :
                                       end_all[14*phase_next +: 14];
            wire [12:0] length_ahead = length_load_all[phase_next] ? fill_length :
                                       next_length_all[13*phase_next +: 13];

            reg  [13:0] step_end;
            reg  [12:0] step_length;

            always @(posedge clk) begin
                step_end    <= end_ahead;
                step_length <= length_ahead;
            end

            // ----------------------------------------------------------------
            // Step select
            // ----------------------------------------------------------------

            wire [27:0] acc_sel         = acc_all[28*phase +: 28];
            wire [20:0] slope_sel       = slope_all[21*phase +: 21];
            wire [2:0]  segment_sel     = segment_all[3*phase +: 3];
            wire        current_sel     = current_valid_all[phase];
            wire        next_sel        = next_valid_all[phase];
            wire [13:0] next_start_sel  = next_start_all[14*phase +: 14];
            wire [20:0] next_slope_sel  = next_slope_all[21*phase +: 21];

            wire change = !step_first && current_sel && next_sel && (segment_sel != 3'd7) &&
                          ({1'b0, step_depth} >= step_end);
            wire commit = step_valid && !step_hold && current_sel;

            wire [27:0] present = change ? {next_start_sel, 14'd0} : acc_sel;

            // ----------------------------------------------------------------
            // Lane output
            // ----------------------------------------------------------------

            reg [11:0] delay_out;

            always @(posedge clk) begin
                if (step_valid) begin
                    delay_out <= present[27:16];
                end
            end

            assign lane_delay[12*lane +: 12] = delay_out;

            // ----------------------------------------------------------------
            // Write-back, one cycle behind the step
            // ----------------------------------------------------------------

            reg                  writeback_valid;
            reg [PHASE_BITS-1:0] writeback_phase;
            reg [27:0]           writeback_base;
            reg [20:0]           writeback_slope;
            reg [13:0]           writeback_end;

            always @(posedge clk) begin
                if (!core_srst_n) begin
                    writeback_valid <= 1'b0;
                end else begin
                    writeback_valid <= commit;
                end
            end

            always @(posedge clk) begin
                writeback_phase <= phase;
                writeback_base  <= present;
                writeback_slope <= change ? next_slope_sel : slope_sel;
                writeback_end   <= change ? step_end + {1'b0, step_length} : step_end;
            end

            wire [27:0] slope_step;

            if (STEP == 2) begin : g_double
                assign slope_step = {{6{writeback_slope[20]}}, writeback_slope, 1'b0};
            end else begin : g_single
                assign slope_step = {{7{writeback_slope[20]}}, writeback_slope};
            end

            // A commit lands one cycle after its step, so the next step of the
            // same channel must not come in that cycle.
            always @(posedge clk) begin
                if (reset_seen && core_srst_n && step_valid && writeback_valid) begin
                    assert (writeback_phase != phase);
                end
            end

            // ----------------------------------------------------------------
            // Current segment bus
            // ----------------------------------------------------------------

            // The preload shares this bus with the write-back. Steps start well
            // after the preload has ended, so the two never meet.
            wire [27:0] current_acc   = lane_fill_current ? {fill_start, 14'd0} : writeback_base + slope_step;
            wire [20:0] current_slope = lane_fill_current ? fill_slope : writeback_slope;
            assign current_end = lane_fill_current ? {1'b0, fill_length} : writeback_end;

            always @(posedge clk) begin
                if (reset_seen && core_srst_n && lane_fill_current) begin
                    assert (!writeback_valid);
                end
            end

            // ----------------------------------------------------------------
            // Channel states
            // ----------------------------------------------------------------

            // Flag clock of the lane
            wire flag_clk;

            rxbf_clock_gate u_flag_gate (
                .clk         (clk),
                .enable      (!core_srst_n | line_begin | lane_fill | (commit & change)),
                .test_enable (scan_en),
                .gated_clk   (flag_clk)
            );

            for (member = 0; member < CHANNELS; member = member + 1) begin : g_channel

                localparam CHANNEL = lane * CHANNELS + member;

                reg [27:0] acc;
                reg [20:0] slope;
                reg [13:0] segment_end;
                reg [2:0]  segment;
                reg        current_valid;
                reg        next_valid;
                reg [13:0] next_start;
                reg [20:0] next_slope;
                reg [12:0] next_length;

                wire fill_here    = lane_fill && (fill_phase == member);
                wire fill_current = fill_here && !current_valid;
                wire fill_next    = fill_here && current_valid;
                wire change_here  = commit && change && (phase == member);
                wire write_here   = writeback_valid && (writeback_phase == member);
                wire current_clk;
                wire next_clk;

                assign fill_current_all[member] = fill_current;
                assign end_load_all[member]     = fill_current || write_here;
                assign length_load_all[member]  = fill_next;

                // Flags
                always @(posedge flag_clk) begin
                    if (!core_srst_n || line_begin) begin
                        current_valid <= 1'b0;
                        next_valid    <= 1'b0;
                        segment       <= 3'd0;
                    end else begin
                        if (fill_current) begin
                            current_valid <= 1'b1;
                        end
                        if (fill_next) begin
                            next_valid <= 1'b1;
                        end else if (change_here) begin
                            next_valid <= 1'b0;
                        end
                        if (change_here) begin
                            segment <= segment + 3'd1;
                        end
                    end
                end

                // Current segment
                rxbf_clock_gate u_current_gate (
                    .clk         (clk),
                    .enable      (fill_current || write_here),
                    .test_enable (scan_en),
                    .gated_clk   (current_clk)
                );

                always @(posedge current_clk) begin
                    acc         <= current_acc;
                    slope       <= current_slope;
                    segment_end <= current_end;
                end

                // Next segment
                rxbf_clock_gate u_next_gate (
                    .clk         (clk),
                    .enable      (fill_next),
                    .test_enable (scan_en),
                    .gated_clk   (next_clk)
                );

                always @(posedge next_clk) begin
                    next_start  <= fill_start;
                    next_slope  <= fill_slope;
                    next_length <= fill_length;
                end

                assign acc_all[28*member +: 28]         = acc;
                assign slope_all[21*member +: 21]       = slope;
                assign end_all[14*member +: 14]         = segment_end;
                assign segment_all[3*member +: 3]       = segment;
                assign current_valid_all[member]        = current_valid;
                assign next_valid_all[member]           = next_valid;
                assign next_start_all[14*member +: 14]  = next_start;
                assign next_slope_all[21*member +: 21]  = next_slope;
                assign next_length_all[13*member +: 13] = next_length;

                // Fetch request
                assign fetch_want[CHANNEL]         = !current_valid || (!next_valid && (segment != 3'd7));
                assign fetch_index[3*CHANNEL +: 3] = current_valid ? segment + 3'd1 : 3'd0;

            end
        end
    endgenerate

endmodule
